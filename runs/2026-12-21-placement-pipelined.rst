Placement of the pipelined RTL
==============================

The RTL of commit 9364ef2 (Booth-select twiddles and carry-save multiplies in the transforms, unrolled CORDICs)
went through the whole CI flow in a clean clone: synthesis, floorplan, macros, pins, grid, scan, global placement
with stitching and legalization, the placement and floorplan checks and the early sign-off run, all passing. The
detailed placement stage was then run on the same database.

Synthesis gave 115,067 cells and 16,216 um2 with the macros, 1.7% more area than the first synthesis, since the
pipelined CORDICs added more than the transforms saved in the flow's hierarchical synthesis. The floorplan follows the
measured area, so the core grew to 245.268 x 122.580 um (die 249.588 x 126.900 um), again at 54.0%.

::

   [INFO GPL-0106] Timing-driven: worst slack -2.5e-09
   worst slack max -36.77
   tns max -225.24
   CHECK PLACE PASS: .../7_1_global.odb
   FLOORPLAN CHECK PASS: .../7_1_global.odb
   worst slack max 3.16
   worst slack min -68.97
   tns max 0.00
   Design area 17002 um^2 57% utilization.
   SLVT cells 8 of 110237 (0.0%)

========================================  ================  ===============
figure                                    first placement   this placement
========================================  ================  ===============
setup WNS at SS after global placement    -161.4 ps         -36.8 ps
setup TNS after global placement          -6,002 ps         -225 ps
setup WNS at SS after detailed            +1.6 ps           +3.2 ps
hold at FF (ideal clocks)                 -69.7 ps          -69.0 ps
SLVT share                                0.2%              0.0%
placed cell area                          15,863 um2        16,065 um2
========================================  ================  ===============

The worst clock paths now end in the rotator's lane multiply and the IFFT's third-stage delay line, no longer in the
CORDICs or the transforms' multiplies. The worst hold figures are again the scan chain heads, which the clock-tree
stage pads. The CI flow took 60 minutes in all, 30 of them in global placement. A second clean-clone run of
the whole CI script on commit 1b20fd9 (same RTL and flow, new testbench case) gave the same global placement figures
to the hundredth of a picosecond (``worst slack max -36.77``, ``tns max -225.24``), with the thread count pinned at 6,
and passed every step (``5 passed, 0 failed``).

.. image:: img/place.png
