First placement
===============

The netlist of the first synthesis went through the floorplan, macro, pin, power-grid and scan stages and then
timing-driven global placement, chain stitching, repair and detailed placement, with both corners loaded, scan
flip-flops, clock gates, 5% derates (10% on the register files) and the specification's uncertainty.

Floorplan
---------

The core was sized from the measured area: 15,951 um2 of cells and macros divided by 0.54 gives 29,538 um2, and at
2:1 with an even number of rows that is 243.378 x 121.500 um (die 247.698 x 125.820 um with a 2.16 um margin).
Starting utilization was 54.0%. The macros sit flush with the south edge at x = 120.636 um (MY) and 142.996 um (R0),
pins facing a 14 um channel.

Results
-------

From the global placement stage, after stitching::

   worst slack max -161.37
   tns max -6002.25

and after repair and detailed placement::

   worst slack max 1.59
   worst slack min -69.72
   tns max 0.00
   Design area 16799 um^2 57% utilization.
   SLVT cells 235 of 108846 (0.2%)

===================================  ================  ==================
figure                               global placement  detailed placement
===================================  ================  ==================
setup WNS at SS                      -161.4 ps         +1.6 ps
setup TNS                            -6,002 ps         0
hold at FF (ideal clocks)            \-                -69.7 ps
SLVT share                           \-                0.2%
===================================  ================  ==================

The paths closest to the limit were the smoother's LMS weight update (``step_weight_b`` to ``weight``, 1.6 ps), the
pilot's vectoring CORDIC and the rotator's rotation CORDIC (3 to 9 ps). The CORDICs were since unrolled into
pipelines with fixed shifts, which gave about 165 ps of slack in unplaced checks, and the transforms' twiddle
registers are being replicated; the placement will be repeated on that RTL.

Hold was not repaired because the clocks are still ideal. The worst hold figures are the eight scan chain inputs
(-70 ps, which includes the -60 ps allowance between abutted sites) and one register-file write-data pin (-0.8 ps).
The clock-tree stage must pad them.

Faults found
------------

* The floorplan check failed on the global placement database: the global placer had left 8 cells inside the
  north-east keep-out, since it treats a placement blockage only as density. ``global_place.tcl`` now legalizes
  before stitching; a scratch legalization of the same database passed the check. The stage has not yet been re-run
  as a whole with that edit.
* The placement check found 10,922 supply pins with no net, on buffers that the placer inserted. The stage now runs
  ``global_connect`` after placement and repair.

The two own checks of this stage were each seen to fail on a bad input: the placement check on an SDC that names a
port that does not exist (``'get_ports in_sample' matches nothing``), and the floorplan check on a database with one
macro rotated and ``scan_out[3]`` moved by 48 nm, on a missing database and on one without the recorded starting
utilization.

Not checked: routing, the clock tree and parasitics. The SRAM timing rests on its typical-only model, so the slack
near the macros is an estimate.

.. image:: img/place.png
