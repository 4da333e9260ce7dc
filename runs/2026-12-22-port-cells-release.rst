Port cells and release 1.1
==========================

Release 1.0 (commit 77fbf6a) left one item open: on the ``ring_valid`` link between two abutted sites the views
disagreed with flat timing by 25.5 ps at SS (16.6 at TT, 10.6 at FF) against the specification's 10 ps. This run
finds the cause in the routing stage's handling of the ports, changes it, and builds release 1.1 from a clean
checkout.

Cause
-----

A listing of every signal pin's net on the release 1.0 database (cell origin to pin centre, Manhattan distance):

* ``ring_in_valid`` drove its port buffer 2.4 um from the pin and a hold buffer 53.5 um away, on the same pin net.
  ``ring_in_data[1]``, ``[5]`` and ``[6]`` drove only hold buffers 49 to 54 um away, and 38 of the 41 west inputs
  drove hold buffers 3 to 16 um away. The hold repair after global route had put them on the pin nets, since the
  pin is the first driver on an input path, and moved the port buffers behind them.
* ``ring_out_valid`` left from an INVx1 of the ring, 2.9 um from the pin. The port rule took any buffer or inverter
  beside an output pin as its port buffer.
* The view's input pin capacitance was therefore 7.77 fF on ``ring_in_valid`` at SS (the wire to the far hold
  buffer), against 0.69 fF on ``ring_rst_n``, and the INVx1's edge into that load had a transition of about
  120 ps. At the receiving pin the edge was far from the one at which the view's scalar check arcs hold, which is
  the 25.5 ps.

Change
------

* ``flow/scripts/ports.tcl``: every signal pin has one port cell, a ``BUFx4_ASAP7_75t_L`` (the cell that the
  constraints take as the driver of every input) within 8 um of the pin. An input pin drives its cell alone; an
  output pin is driven by its cell alone, which drives nothing else (``insert_buffer -load_pins`` on the port, so
  the former driver keeps its other loads). Once the cells are placed, their supply pins are tied, and the cells
  and the pin nets are set dont_touch, so that hold and slew repair build behind the cell. ``check_ports`` fails on
  a port without its cell, on a cell or pin net that is not dont_touch, and on a cell supply pin on no net.
* ``flow/scripts/route.tcl`` gives every port its cell before global route and checks the ports after detailed
  route. ``flow/scripts/eco.tcl`` mends any port still without its cell and checks again.
* The ECO's detailed route runs in a session of its own (``flow/scripts/eco_route.tcl``), fails on any violation in
  the router's report, and is run again by make when the router stops with DRT-1231 (below).

Seen failing: ``check_ports`` on the first port-cell routing database (before the supply fix) stopped with
``ports without a protected port cell: in_data[0] (VDD on no net), in_data[0] (VSS on no net), ...``; the violation
count of ``eco_route.tcl`` read 49 from the report of the same-session retry below and 0 from a clean one.

The port-cell build
-------------------

The change was first built from the release 1.0 database at the tree stage (``build/`` pointed at a copy of it), so
only the routing stage and what follows ran. The stages up to the tree are the same in both builds: the tree
databases of this build and of the clean build below are identical to the byte.

* Global route after repair: setup -1.8 ps at SS, hold +34.8 ps at SS and +10.3 ps at FF, no overflow; 128 port
  cells, 416 hold buffers (434 in release 1.0).
* ECO: extracted setup +17.3 ps and hold +1.1 ps, so 5 hold buffers and one slew buffer (15 slew and capacitance
  misses counted without margin, one net missing the 5% margin of the repair); 9 nets routed again.
* The ECO's detailed route stopped in its first pass with
  ``[ERROR DRT-1231] Pin u_assembler/store\[0\]\[27\]$_DFFE_PP_/SE does not have access point``. That pin's
  neighbourhood and its access points in the database were the same as after the routing stage, and its net
  (``net10136``, scan enable of 24 flops) was not among the nets that the ECO touched. The router raises DRT-1231
  when the worker window that takes a net holds the pin but none of its access points. The same database stopped
  the same way in a new session; with the wires of ``net10136`` removed, a new session routed it from its guides to
  0 violations in three iterations (91, 2, 1, 0). A second route in the session that had stopped ran 64 iterations
  and ended with 49 shorts, so the retry starts a new session.
* First sign-off run of this build (``signoff run`` with 5 cores): every check passed that it reached but ``grid``
  (256 supply pins on no net, those of the 128 port cells) and ``ir`` (their current cannot be counted).
  ``global_connect`` leaves a dont_touch cell alone, and the cells had been set dont_touch first. The run was stopped
  there; the supply pins are now tied before the cells are set dont_touch.
* ``make column-timing`` on this build (views at commit 6c492e6): **PASS**, views within 6.9 ps of flat timing on every
  link, mode and corner, hold between the sites +107.6 ps at 34 ps of skew.

::

   corner  mode   direction     setup ps   hold ps   view-flat ps   nominal ps   paths
   SS      func   south_late       343.2     259.1           -6.9        -48.6     282
   SS      func   south_early      275.2     327.1           -6.9        -48.6     282
   TT      func   south_late       522.9     166.2           -4.7        -36.1     282
   FF      func   south_late       621.7     107.6           -3.6        -29.5     282
   FF      func   south_early      553.7     175.6           -3.6        -29.5     282
   skew allowance: 60 ps less 24.3 ps of OCV (scan[1] at SS in func, insertions 237.6 and 248.6 ps) leaves 35.7 ps; timed with 34 ps each way
   problems: 0 missing, 0 unconstrained, 0 slack, 0 view
   PASS column timing: worst slack 107.6 ps (FF func south_late hold scan[0]), worst view against flat -6.9 ps (SS func south_early hold scan[7], limit 10), skew 34 ps, 0 problems, 340 s

Input pins now load 0.68 to 0.70 fF in the SS view, and every output leaves from a BUFx4 (``ring_out_valid`` has a
rise transition of 17.9 ps into 2.9 fF at SS).

Release 1.1 build
-----------------

A clean clone of main started with an empty build folder (``build/`` a link to an empty folder under
``/var/cache``). It ran ``make cts`` at commit 64c7f78, then ``make route`` at c879e0d, and, after the supply fix,
``make views`` from the routing stage at fb5e38b and ``make signoff SIGNOFF_FLAGS=--record`` at fb5e38b. No input of
the stages up to the tree differs between these commits, and make redid every stage from routing on. The databases
of the tree stage are identical to the byte with those of the port-cell build and of release 1.0. The routed
database differs from the port-cell build's in 348 bytes of internal lists, with the same wire length (403,975 um),
via count and violation history, and the views that both builds made are identical, so the committed views
(commit 6c492e6) passed ``rebuilt``.

The picture (``make picture`` on this build, kept as ``img/route_release_1_1.png`` since release 1.2) is the routed block of release 1.1; release 1.0's is kept as
``img/route_release_1_0.png``.

.. image:: img/route_release_1_1.png

==================  ===========  ===========  ======================================================================
stage               time         peak memory  what it did
==================  ===========  ===========  ======================================================================
synthesis           242 s        0.6 GB       113,464 cells
floorplan to scan   69 s         1.2 GB       frozen outline, grid, 8 chains
global placement    588 s        1.8 GB       timing-driven, stitching
detailed placement  177 s        1.8 GB       ties per load, repair
clock tree          390 s        2.5 GB       tree, scan order along it, setup repair
shift-mode hold     65 s         1.8 GB       hold buffers on scan paths
routing             1,872 s      20.3 GB      128 port cells, global route, repair (416 hold buffers), fill,
                                              detailed route (28,859, 3,049, 1,813, 48, 6, 3, 3, 0 violations)
ECO                 54 + 166 s   3.8 GB       extraction; 5 hold buffers and 1 slew buffer, 9 nets to route again
ECO route           455 + 649 s  18.3 GB      stopped with DRT-1231 at the same pin as above; routed again in a new
                                              session with ``net10136`` rerouted: 0 violations, 0 antenna
final               172 s        3.4 GB       final database, GDS, netlist, extraction, SDC
views               63 to 68 s   2.1 GB       abstract, late and early models at SS, TT and FF, then 78 to 94 s
                                              each to move them onto the derated block timing
sign-off run        about 790 s               ``signoff run -j 12 --record``
own checks          about 780 s               clock tree, SLVT, Liberty, scan, floorplan, four-state, clock gates
==================  ===========  ===========  ======================================================================

The routing stage ran while the CI rehearsal shared the machine, and the stages up to the tree while the port-cell
build routed; each stage ran with its own pinned thread count (6 up to placement, 12 from the tree on).

``make signoff SIGNOFF_FLAGS=--record`` (commit fb5e38b)::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  clocks       16 of 16 items passed, 631 s
   PASS  drc          3 of 3 items passed, 644 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  ir           2 of 2 items passed, 786 s
   SIGNOFF PASS pinios_cpr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS clock tree clk: insertion 286.2 ps (limit 350), skew 45.6 ps (limit 80) at SS
   PASS clock tree ring_clk: insertion 111.3 ps (limit 350), skew 11.4 ps (limit 80) at SS
   PASS vt share: SLVT 0.9% of 112568 cells (limit 28%)
   PASS liberty: worst arc error 0.0 ps over 1506 arc edges at SS, TT and FF (limit 10 ps), worst at SS ring_out_data[2] ring_clk late rise (flat 334.9, view 334.9), 0 arcs on one side only
   PASS scan: 8 chains, 14425 of 14425 scan flops, every chain shifted 2244 bits to scan_out without error
   FLOORPLAN CHECK PASS: /work/release11/build/pinios_cpr/final.odb
   XCHECK PASS 775 cycles checked, 569 beats accepted, 315 delivered
   PASS clock gates: 11 runs

``make column-timing`` on the same build gave the same table as the port-cell build above, to 0.1 ps:
``PASS column timing: worst slack 107.6 ps (FF func south_late hold scan[0]), worst view against flat -6.9 ps (SS
func south_early hold scan[7], limit 10), skew 34 ps, 0 problems, 349 s``.

Worst paths of the sign-off run (ns; the command's slack items):

===================  ========  ==========================================================================================
item                 slack     path
===================  ========  ==========================================================================================
setup func SS        0.017293  ``u_rotator/lanes[0].u_multiply/rotated[23]`` to ``u_ifft/u_stage1/lanes[0].late[34]``
hold func FF         0.00287   ``ring_in_data[1]`` to ``u_ring/packet_address[1]``
hold func SS         0.031392  ``u_ifft/u_stage3/lanes[0].result[26]`` to ``u_output/lanes[0].sample[26]``
hold shift FF        0.006784  ``u_fft/u_stage3/lanes[1].result[0]`` to ``u_delay_buffer/u_bank3/u_macro/wdata_in[32]``
output hold func FF  0.051844  ``u_output/lanes[0].data_out[0]`` to ``out_data[0]``
===================  ========  ==========================================================================================

Against release 1.0: setup +18.0 to +17.3 ps, hold +5.4 to +2.9 ps (the worst hold path is now a ring input with its
-60 ps neighbour allowance: the ECO repairs to 3 ps at FF on its own extraction, and the sign-off extraction reads
0.1 ps less), cell area 16,266.9 to 16,264.5 um2, 112,594 to 112,568 placed cells, wire 405,126 to 404,066 um,
power 76.27 mW both, IR drop 1.71% on VSS and 1.54% on VDD both. The DRC deck found 0 violations on the default
draw and on three more (``signoff run --only drc --seed N -j 3`` for N = 1, 2, 3 on the same build, 948 to 960 s
each, run side by side after the release run: ``PASS  drc  3 of 3 items passed``).

Release run
-----------

``signoff run signoff/pinios_cpr.toml --release -j 12`` on the same build and clone, at commit fb5e38b with the
figures that ``--record`` had just written to ``runs/signoff.csv`` (committed afterwards), 890 s::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  slack        42 of 42 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  clocks       16 of 16 items passed, 468 s
   PASS  drc          3 of 3 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 707 s
   PASS  ir           2 of 2 items passed, 879 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pinios_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is commit fb5e38b. Nothing stands in a pending list.
