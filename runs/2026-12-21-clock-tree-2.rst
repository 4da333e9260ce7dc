Clock tree on the pipelined RTL
===============================

The pipelined RTL (9364ef2) was placed again from a clean checkout and taken through the clock tree stage
(``make place``, ``make cts``) on 4 threads. Placement ended at +3.2 ps of setup slack, 0 TNS and 17,002 um2 of cells
(57%). The committed tree still missed its aim on this placement, and the tree was then redesigned from the
arrivals along its latest paths. All insertion figures below are the latest rising arrival at a register or SRAM
clock pin at SS with the late derate, measured as ``scripts/check_clock_tree.tcl`` measures it but on estimated
wires, because that script needs the routed SPEF.

Cause
-----

The latest sinks of the committed tree were in the IFFT's third stage, lane 0. The arrivals along that path show
that most of the delay was in the trunk, not in the gated tree below the gate:

.. code-block:: text

   clk_root/A                                       arr    4.7 slew  16.6
   clk_trunk_centre/A                               arr   68.7 slew 103.7
   clk_gate_feed_3/A                                arr  137.6 slew  83.0
   u_ifft/u_stage3/lanes\[0\].u_gate/u_icg/CLK      arr  187.9 slew  50.4
   clkbuf_0_clk_gated_5/A                           arr  221.0 slew  37.9
   clkbuf_leaf_40_clk_gated_5/A                     arr  295.5 slew  37.1
   u_ifft/u_stage3/lanes[0].u_multiply/cosine_one[1]$_DFF_P_/CLK  arr  349.6

* The clk pin sits at y = 88 um and the trunk at 64 um, so the root buffer drove 147 um of wire to the centre
  buffer, which saw a 104 ps slew.
* The centre buffer drove one net 183 um long with six loads: both level-1 trunk buffers and all four gate feeds.
  The gates' clock pins were reached at 180 to 190 ps, and the ICG and three levels of gated tree took another
  160 ps.
* The gate's fanout was not the limit. The 1,177-sink gated tree has the same depth below its gate as a free tap
  has below its tap buffer.
* Balancing made things worse. A BUFx2 is worth 25 to 45 ps in LVT, and it was added to branches that were only 9
  to 20 ps early, so the padded branch became the latest. Also, each delay buffer drops the estimated wires of the
  net that it is put on, and the gates share their driver's net, so gated branches measured after such an edit
  read about 45 ps early and were padded without need.

Fix
---

* Every clock cell is SLVT: root, trunk, tap, leaf and delay buffers, and the gates (resized to ``ICGx4``). This
  takes about a fifth off each stage at 0.63 V (ring_clk went from 143 to 124 ps) and adds a few hundred cells to
  an SLVT share of 0.7%.
* The gates are fed straight from the trunk. Each last branch point has a second buffer (BUFx24) on the same net as
  its trunk buffer, and it drives the clock gates of its two strips. The gates are placed beside the taps. The
  gate feeds and the long centre net are gone, and the centre buffer now drives four inputs at two points.
* Balancing measures every branch before it edits any. A delay buffer that leaves its branch more than the
  tolerance past the reference is taken out again, and the ceiling is 290 ps.

Two other changes were tried and dropped. A repeater halfway along the root wire cut the centre's input slew from
104 to 31 ps, but it cost 18 ps itself and left the level-1 buffers 10 ps later. Hanging the gates directly on the
last trunk nets put 12 loads there, so the taps saw 85 ps slews and the free branches came 12 ps later.

The balance now reads as follows:

.. code-block:: text

   balancing clk branches to 290.0 ps
   round 1: clk_tap_1_net 10.4 ps early, a delay buffer would leave it 10.3 ps late
   round 1: u_ifft/u_stage1/lanes\[0\].u_gate/u_icg 48.1 ps early, delayed to -28.9 ps
   ...
   branches balanced after 3 rounds
     clk_tap_1_net                        free    279.6  273.5  285.1   2465
     u_ifft/u_stage3/lanes\[1\].u_gate/u_icg gated   308.2  303.7  313.0   1178

Results
-------

=============================================  ===================  ============  ========  ==================
tree                                           wires                clk latest    clk skew  ring_clk latest
=============================================  ===================  ============  ========  ==================
committed tree, first placement (c662c2a)      placement            360 ps        56 ps     161 ps
committed tree, pipelined placement            placement            349.7 ps      40.3 ps   142.6 ps
new tree, saved stage database                 placement            312.6 ps      39.5 ps   124.2 ps
new tree, after global route and repair        global route         333.6 ps      45.8 ps   125.3 ps
=============================================  ===================  ============  ========  ==================

=============================================  ===================  ============  ==============  ============
stage                                          setup WNS/TNS, SS    hold, SS      setup, FF       hold, FF
=============================================  ===================  ============  ==============  ============
after the tree and repair                      +0.4 / 0 ps          +20.9 ps      +232.8 ps       +14.8 ps
shift mode, after its own hold repair          +674.3 ps            +39.5 ps      +783.6 ps       +15.0 ps
saved stage database, functional mode          -21.1 / -964 ps      +20.9 ps      +219.7 ps       +13.7 ps
global route, before repair                    -56.2 / -17,546 ps   +22.1 ps      +181.7 ps       +9.5 ps
global route, after repair                     +0.1 / 0 ps          +22.1 ps      +214.0 ps       +15.0 ps
=============================================  ===================  ============  ==============  ============

The tree stage added 4,876 hold buffers and global route 334. Global route had no overflow (M2 37.2%, M3 33.6%,
M4 6.9%), 608,146 um of wire and no antenna violation. The SLVT share was 0.7%.

The 1.9 ns slews in the FFT's stage-2 multiply tree are gone with the new RTL, and the tree stage ends with no max
slew violation. After global route, 136 pins break the 320 ps limit (621 ps at worst) for the same kind of reason. One
``TIELOx1`` drives 132 pins of the rotator's lane-0 multiply (net ``u_rotator/lanes\[0\].u_multiply/_0721_``), and
repair leaves tie nets alone.

Open
----

* Insertion is 333.6 ps on global-route wires, under the limit of 350 ps but above the 330 ps aimed at to
  leave room for detailed routing. The latest branch is the IFFT's stage-3 lane-1 gate. The tree builder moves the
  gate 40 um off the trunk toward its registers, and on placement wires the gate driver reaches it at 181 ps with
  a 102 ps slew. The next step is to put the gates back beside the taps once their trees are built, or to give
  each gate driver a short tree of its own.
* The shift-mode hold repair costs functional setup. The saved stage database reads -21.1 ps (TNS -964 ps) on
  paths from ``in_valid`` and ``in_data`` into ``u_assembler``, which the shift session does not report. Repair at
  global route recovers it.
* The tie net above needs one tie cell per few loads (``repair_tie_fanout`` after placement), or the constant
  should be removed from the multiply's input in the RTL.
* ``scripts/check_clock_tree.tcl`` was not run, because there is no routed SPEF yet. Global route was run from the
  stage's script without pin access and stopped before fill and detailed routing, so there is no DRC count.
