Closure pass and release build
==============================

The frozen RTL (commit e16e60d) was taken from synthesis to GDS and the hand-off views in a clean clone of commit
7862c17, with the build folder empty at the start. As the ECO stage, the views and the checks were mended on the way
(below), the clone was moved forward to the commit that mended them and make redid only the stages whose inputs had
changed in content: the ECO stage and everything after it. No input of the stages up to routing differs between
7862c17 and the release commit 77fbf6a. Against the frozen-RTL pass the flow changed in six places, each
from a report of that pass:

* the synthesized buffers are removed at the floorplan, where timing-driven placement had taken them out one at a
  time;
* once the clock tree is built, each scan chain is ordered along it (``flow/scripts/restitch.tcl``);
* hold is no longer repaired in the tree stage but after global route, with a margin of 13 ps in place of 25;
* an ECO stage on the routed database repairs what misses 3 ps of hold on the extracted wires, in a session apart
  from the extraction;
* every output gets a buffer beside its pin;
* each corner gets an early view beside the late one, and both views carry the block's OCV.

The picture (``make picture``) is this run's routed block.

.. image:: img/route_release_1_0.png

Stages
------

==================  =========  ==========  ===========================================================================
stage               time       peak memory what it did
==================  =========  ==========  ===========================================================================
synthesis           358 s      0.6 GB      113,468 cells, as at the freeze
floorplan to scan   129 s      1.2 GB      frozen outline, 53.5% starting utilization, 8,392 synthesized buffers
                                           removed, grid, 8 chains
global placement    957 s      1.7 GB      timing-driven, stitching; -37.9 ps at SS before repair
detailed placement  257 s      1.8 GB      ties per load, repair: +1.5 ps at SS, TNS 0
clock tree          581 s      2.4 GB      tree, scan order along it (4,833 leaf changes in the chains to 654),
                                           setup repair; no hold repair
shift-mode hold     110 s      1.8 GB      226 hold buffers
routing             2,962 s    19.4 GB     83 port buffers, global route, repair (434 hold buffers), fill,
                                           detailed route
ECO                 44 + 662 s 19.2 GB     extraction; 57 output buffers and 1 hold buffer, 116 nets routed again
final               148 s      3.3 GB      final database, GDS, netlist, extraction, SDC
views               60 to 67 s 2.0 GB      abstract, late and early timing models at SS, TT and FF, then 75 to 79 s
                                           each to move them onto the derated block timing
==================  =========  ==========  ===========================================================================

The stages ran one after another, except the three corners of the views, while other jobs shared the machine. The
ECO stage first stopped after 38 s: the build had been started with the commit before the ECO stage was split in
two, and the new ECO script found no extraction of the routed wires. ``make views`` was then started again on the
new commit and went on from the routed database, whose inputs had not changed.

Hold repair at its cause
------------------------

``scripts/classify_hold.tcl`` follows each hold buffer to the driver before and the loads after it, through other
hold buffers, and counts it under every kind of load that it serves.

=====================================  =====================  =====================
hold buffers by what they fix          frozen-RTL pass        this run
=====================================  =====================  =====================
scan link within one clock leaf        6,294                  22
scan link across leaves or gates       5,291                  51
scan link and a functional load        3,901                  8
scan link from ``scan_in``             86                     65
functional                             603                    368
register file                          88                     14
input port                             199                    139
total                                  16,462                 667
=====================================  =====================  =====================

The largest class was the scan links, and they had two causes. Chains stitched by location before the tree existed
changed clock leaf at every fourth link or so, often into another gate's branch with 30 ps more insertion (the
frozen pass's 5,207 leaf changes in the chains). Links within one leaf have 10 to 15 ps of hold slack at FF without a
buffer, which the 25 ps margin turned into a miss. The chains are now ordered along the tree: flops of one leaf stay
together, leaves of one branch stay together, and every group keeps the place that its flops held in the old order.
On this layout that left 654 leaf changes of 14,425 links and 146 hold buffers on scan links.

The margin was derived from the frozen pass. At the 6,019 endpoints within 30 ps of failing at FF after global route,
the extracted hold slack was up to 12.9 ps lower (median 1.1 ps, 1% beyond 5.5 ps), so hold is repaired after global
route with 13 ps. In this run the fast corner read +10.6 ps after global-route repair (the repair stopped short of
its margin) and +0.9 ps on the extracted wires, a drop of 9.7 ps, within the 13 ps. The ECO stage then added one
buffer to reach its 3 ps:

::

   global route, repaired timing (ps)
     slow  setup WNS     -2.6 TNS       -6.0
     slow  hold  WNS     34.8 TNS        0.0
     fast  hold  WNS     10.6 TNS        0.0
   extracted worst slack: setup 18.0 ps, hold 0.9 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   final timing (ps)
     slow  setup WNS     18.0 TNS        0.0
     fast  hold  WNS      5.6 TNS        0.0

The ECO stage was first tried on the frozen pass's routed database with its hold margin raised to 16 ps, so that it
had something to repair: it added 7 hold buffers and 65 output buffers and routed 145 nets again with 0 violations.
In a first version the extraction ran in the same session, and the router then reported connectivity breaks on 70
nets that the ECO had not touched and stopped with a segmentation fault; with the extraction in a session of its
own the same edits routed clean.

Global route had no overflow (M2 36.8%, M3 32.5%, M4 6.6%). Detailed routing converged in seven iterations
(28,406, 3,198, 1,734, 62, 2, 2, 0 violations) with 405,101 um of wire and 1,072,289 vias, and the ECO's routing of
116 nets ended with 0 violations.

Output buffers
--------------

The routing stage buffered 83 ports, but its buffer for an output takes every load of the net, so for the 57 outputs
whose register also feeds logic inside the block the pin buffer drove that logic as well. The ECO stage found them
(an output's pin net must have the buffer as its only cell) and gave each a buffer that drives the port alone
(``insert_buffer -load_pins`` on the port). The routing stage's buffers of those outputs still drive the internal
loads from near the east edge; that detour stands in this layout and is listed below.

Liberty views
-------------

The frozen pass's views missed 10 ps for three reasons, which the run's paths showed:

* the early clock-to-output was the late one, up to 22.0 ps too late at SS, because the timing model keeps one arc
  per edge and early paths read the smaller pin capacitances of the cells' capacitance ranges;
* ``ring_out_data[3]`` and ``in_ready`` left through 20 um and 15 um of wire after their last cell, whose resistance
  against the chip's load the lumped table misses (14.0 ps late at SS);
* a chip that derates the macro's lumped arcs cannot reproduce the block's OCV, which acts on its data paths and its
  clock insertion apart (up to 35 ps on hold at SS between two abutted sites).

The arcs that failed, at SS in the frozen pass (ps, rising output edge; the view held one value for both):

====================  ===========  ============  ======  ==================================================================
arc                   flat early   flat late     view    cause
====================  ===========  ============  ======  ==================================================================
``in_ready``          397.5        425.1         418.3   early: smaller pin capacitances along the tree and the path (20.8);
                                                         late: 15 ps of wire after the INVx3 that drives the pin (6.8)
``out_valid``         430.6        451.6         448.2   early: smaller pin capacitances (17.6)
``out_data[0]``       377.2        395.9         395.6   early: smaller pin capacitances (18.4); the other 47 bits alike
``ring_out_data[3]``  381.2        390.7         378.8   late: 20 um of wire after a BUFx2 (22.3 ps of wire delay, 11.9);
                                                         early alike
====================  ===========  ============  ======  ==================================================================

Each output now leaves from a buffer beside its pin, each corner has an early view, and both views are moved onto
flat timing with the sign-off derates (``flow/scripts/derate_views.py``), so the chip reads them without derating.
The Liberty check compares both views with derated flat timing at the same port conditions that the move used, so it
shows that the tables and files are right but is not an independent measurement:

::

   PASS liberty: worst arc error 0.0 ps over 1506 arc edges at SS, TT and FF (limit 10 ps)

The independent test is the two-site timing below, with a real neighbour driving each input.

Two abutted sites
-----------------

``make column-timing`` links two copies of the final netlist, each with its own SPEF, the link nets joined at the
abutted pins, and times every path between them in both modes at SS, TT and FF with the south site's clock 34 ps
late and 34 ps early; then again with the views in place of the netlists. All 282 paths between the sites are timed
in every case.

::

   corner  mode   direction     setup ps   hold ps   view-flat ps   nominal ps   paths
   SS      func   south_late       366.6     248.0           25.5        -48.2     282
   TT      func   south_late       537.2     161.2           16.6        -36.1     282
   FF      func   south_late       629.1     104.8           10.6        -29.6     282
   skew allowance: 60 ps less 24.4 ps of OCV (scan[1] at SS in func, insertions 238.7 and 249.9 ps) leaves 35.6 ps;
   timed with 34 ps each way
   hold between the sites with the south clock late: worst 104.8 ps (scan[5] at FF in func), so hold is met up to
   138.8 ps of skew
   FAIL column timing: worst slack 104.8 ps (FF func south_late hold scan[5]), worst view against flat 25.5 ps (SS
   shift south_late setup ring_valid, limit 10), skew 34 ps, 24 problems, 305 s

Flat timing passes with over 100 ps of hold between the sites. The views agree with it within 10 ps on every link but
``ring_valid``, which misses at every corner (25.5 ps at SS, 16.6 at TT, 10.6 at FF). Its net in the receiving site
carries a hold buffer 35 um from the pin besides the port buffer, and the sending site's ``ring_out_valid`` leaves
from an INVx1, so the slew at the receiving pin is far from the ideal edge at which the views' scalar check arcs were
measured. The check was seen failing with 150 ps of skew (hold at FF -9.9 ps on chain 2) and with ``scan_en`` held at
the port in the shift mode, which leaves the chains behind clock gates untimed. With the frozen pass's views
(nominal, no early view) the same script read up to 64.9 ps.

CI
--

CI (``.ci/run`` on a clean clone of 7ddffdf, with an empty environment) passed all six steps in 1,160 s, and in
1,190 s on e2097cf, against 3,250 s for the last landing, with the function checks, the flow through global placement and the short checks side by side
on 8, 6 and 1 threads. Another flow and its own checks shared the machine during that run. Global placement took
957 s in the release build against 2,077 s in the frozen pass; in the frozen pass's log 22 of its 30 minutes went to
the first timing-driven iteration's repair, which removed 7,675 synthesized buffers one at a time, each with a timing
update (timestamps of a repeat of that stage).

Sign-off runs
-------------

The first full ``signoff run`` on this build (``make signoff SIGNOFF_FLAGS=--record`` at commit 43c369d) failed one
check:

::

   FAIL  electrical   11 of 13 items passed, 310 s
           fail slew/func/FF: 13 pins over; worst u_smoother/_17305_/A 0.3299 ns (at most 0.32)
   SIGNOFF FAIL pinios_cpr (not signed off): 28 passed; failed: electrical

The net is an 88-load select in the smoother, 314.5 ps at SS and 329.9 ps at FF on the sign-off extraction against
Liberty's 320 ps, which global-route repair had judged on estimated wires. The ECO stage now counts slew and
capacitance misses on the extracted wires and runs ``repair_design`` with a 5% margin where there are any (commit
02e9a04). On this build it found the 13 pins, buffered the one net, added the same one hold buffer as before and
routed 118 nets again with 0 violations. ``make views`` went on from the routed database, and ``make signoff
SIGNOFF_FLAGS=--record`` at commit d7eee13 then gave:

::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 401 s
   PASS  slack        42 of 42 items passed, 408 s
   PASS  power        4 of 4 items passed, 492 s
   PASS  rtl          7 of 7 items passed, 634 s
           note: not a full proof: 15 of 43893 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 698 s
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 769 s
   PASS  ir           2 of 2 items passed, 810 s
   SIGNOFF PASS pinios_cpr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS clock tree clk: insertion 287.0 ps (limit 350), skew 45.0 ps (limit 80) at SS
   PASS clock tree ring_clk: insertion 114.8 ps (limit 350), skew 11.1 ps (limit 80) at SS
   PASS vt share: SLVT 0.9% of 112594 cells (limit 28%)
   PASS liberty: worst arc error 0.0 ps over 1506 arc edges at SS, TT and FF (limit 10 ps)
   PASS scan: 8 chains, 14425 of 14425 scan flops, every chain shifted 2244 bits to scan_out without error
   FLOORPLAN CHECK PASS
   XCHECK PASS 775 cycles checked, 569 beats accepted, 315 delivered
   PASS clock gates: 11 runs

==================================  ==============================  ==============================
figure                              frozen-RTL pass                 this run
==================================  ==============================  ==============================
setup slack, worst                  +13.0 ps (func, SS)             +18.0 ps (func, SS)
hold slack, worst                   +13.6 ps (FF)                   +5.4 ps (func, FF)
hold buffers                        16,462                          667
placed cells, cell area             128,027, 17,424 um2             112,594, 16,267 um2
utilization (cells, taps, macros)   61.4%                           57.6%
power at TT, workload               78.2 mW (clock 7.7)             76.3 mW (clock 8.0, leakage 0.6)
static drop                         1.55% (10.87 mV)                1.71% (12.0 mV)
clk mean insertion at SS            253.0 ps                        244.4 ps
clock skew (the command's figure)   37.0 ps                         32.8 ps
wire length, vias                   421,039 um, 1,139,258           405,126 um, 1,072,564
router and DRC violations           0 and 0                         0 and 0
mutants, all and control            90% and 80%                     90% and 80%
coverage, lines and branches        99.6% and 99.4%                 99.6% and 99.4%
==================================  ==============================  ==============================

The hold repair at its cause took 15,795 buffers and 1,157 um2 of cells out of the block, 1.9 mW at TT and 3.8 points
of utilization, and setup gained 5 ps. The hold margin left at FF is smaller, 5.4 ps against 13.6, as the lower
margin intends; its worst paths end at a register file's pins, whose timing rests on the typical-only view. The static
drop rose from 1.55% to 1.71%, with the same grid and a different placement; it is still within the 2% per rail but
leaves 0.29% to the chip's grid. ``runs/signoff.csv`` holds this run's figures.

Release run
-----------

``signoff run signoff/pinios_cpr.toml --release -j 12`` on the same build, at commit 77fbf6a (the views and
``runs/signoff.csv`` of this build committed), took 814 s:

::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pinios_cpr: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of ``make signoff`` passed on this build. The own timing of two abutted sites fails on the
``ring_valid`` link (above), which stays in ``signoff/pending``, so the design as a whole is not signed off; the
release goes on from this build.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each clock, as the command's reports list them (the path
groups of the crossings, at 568 ps and more, are left out). The branch is the clock gate or tap that the launching
and the capturing register hang on.

=========  =====  ======  ==============================================  ===========================================  ==============================================
mode       check  slack   start                                           end                                          branches
=========  =====  ======  ==============================================  ===========================================  ==============================================
func       setup  18.0    ``u_rotator/lanes[0].u_multiply/rotated[23]``   ``u_ifft/u_stage1/lanes[0].late[34]``        rotator lane 0 gate to IFFT stage 1 lane 0
func       setup  18.3    ``u_smoother/product_b[12]``                    ``u_smoother/pair_sum[35]``                  tap 1 to tap 1
func       setup  20.1    ``u_smoother/history_phase[64]``                ``u_smoother/difference[3][15]``             tap 0 to tap 0
func       setup  20.4    ``u_smoother/step_weight_a[7]``                 ``u_smoother/weight[9][10]``                 tap 1 to tap 1
func       setup  20.7    ``u_smoother/history_phase[64]``                ``u_smoother/difference[0][15]``             tap 0 to tap 0
func       hold   7.0     ``u_fft/u_stage3/lanes[1].result[0]``           ``u_delay_buffer/u_bank3/u_macro``           FFT stage 3 lane 1 gate to a register file
func       hold   7.7     ``u_ifft/u_stage3/lanes[1].line[652]``          ``u_ifft/u_stage3/lanes[1].line[616]``       IFFT stage 3 lane 1 gate, both
func       hold   8.3     ``u_fft/u_stage3/lanes[0].result[31]``          ``u_delay_buffer/u_bank3/u_macro``           FFT stage 3 lane 0 gate to a register file
func       hold   9.0     ``u_fft/u_stage1/lanes[1].result[18]``          ``u_fft/u_stage1/lanes[1].result[19]``       FFT stage 1 lane 1 gate, both (scan link)
func       hold   9.2     ``u_fft/u_stage3/out_valid``                    ``u_delay_buffer/u_bank0/u_macro``           tap 1 to a register file
func       hold   5.4     ``ring_in_valid``                               ``u_ring/ring_out_valid``                    ring root (input with the -60 ps allowance)
func       hold   5.6     ``ring_in_data[0]``                             ``u_ring/packet_data[0]``                    ring root
func       hold   5.7     ``ring_in_data[4]``                             ``u_ring/packet_data[4]``                    ring root
shift      setup  4505.1  ``in_valid``                                    ``u_assembler/store[23][35]``                input to tap 0 (10 ns shift clock)
shift      hold   7.0     as in func                                      as in func                                   the same five ``clk`` paths
shift      hold   15.2    ``u_ring/control[1]``                           ``u_ring/control[0]``                        ring root (scan link)
=========  =====  ======  ==============================================  ===========================================  ==============================================

The ``ring_clk`` setup paths have two microseconds or more in both modes. On the inputs that a neighbouring site
drives, with their -60 ps allowance, hold at FF in the functional mode is +5.4 ps on ``ring_in_*`` (``ring_in_valid``)
and +11.3 ps on ``scan_in`` (``scan_in[5]``), measured with OpenSTA on the final netlist and its SPEF with the
functional constraints. The full reports are
``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt`` in the command's output folder. The worst setup path, with
its clock lines (ns):

::

   Startpoint: u_rotator/lanes[0].u_multiply/rotated[23]$_DFF_P_
   Endpoint: u_ifft/u_stage1/lanes[0].late[34]$_DFF_P_
        1    3.0548    0.0140    0.0207    0.1861 ^ u_rotator/lanes[0].u_gate/u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0422    0.0017    0.2625 ^ u_rotator/lanes[0].u_multiply/rotated[23]$_DFF_P_/CLK
        2    7.2742    0.1003    0.1062    0.3687 ^ u_rotator/lanes[0].u_multiply/rotated[23]$_DFF_P_/QN
                                           1.0556   data arrival time
        1    2.0026    0.0112    0.0166    1.0580 ^ u_ifft/u_stage1/lanes[0].u_gate/u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0145    0.0008    1.1075 ^ u_ifft/u_stage1/lanes[0].late[34]$_DFF_P_/CLK
                                -0.0270    1.0805   clock uncertainty
                                 0.0173    1.0978   clock reconvergence pessimism
                                -0.0242    1.0736   library setup time
                                           0.0180   slack (MET)

DRC on further windows
----------------------

The deck samples 65 of the die's 325 windows of 10 um, drawn by a seed. On the final GDS, ``signoff run --only drc``
ran with three more seeds, each with its own ``--out``:

==========  ========================================  ===========================
seed        result                                    markers in stock rules
==========  ========================================  ===========================
default     PASS, 0 violations (in the sign-off run)  39,515 in 18 rules
1           PASS, 0 violations, 1,131 s               40,160 in 16 rules
2           PASS, 0 violations, 1,149 s               39,135 in 17 rules
3           PASS, 0 violations, 1,122 s               41,598 in 16 rules
==========  ========================================  ===========================

Draws may overlap, so the four runs checked at most 260 of the 325 windows. Seeds 1 and 2 had also passed on the
GDS before the slew ECO.

Weaknesses of this run
----------------------

* The routing stage's output buffers keep the internal loads of 57 outputs, which now reach their logic through a
  buffer near the east edge (``flow/scripts/ports.tcl``, ``buffer_port``). The ECO stage buffers those ports again
  for the port alone. Changing the routing stage's procedure reruns routing, which was not done in this run.
* Hold repair put a buffer on the ``ring_in_valid`` pin net itself, 35 um from the pin, and the neighbour's
  ``ring_out_valid`` leaves from an INVx1: the cause of the ``ring_valid`` link's view error.
* Global-route repair stopped 2.4 ps short of its 13 ps hold margin at FF, and the ECO stage had to add a buffer.
