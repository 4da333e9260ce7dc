Clock tree and global route on the first placement
==================================================

The first placement (RTL c662c2a) was taken through the clock tree, hold repair in both modes and global route with
repair, on 4 threads. Detailed routing was started and stopped during pin access, because at this size it needs well
over an hour; there is no DRC count yet.

=========================================  ===================  ==============  ==============  ==============
stage                                      setup WNS/TNS, SS    hold WNS, SS    setup WNS, FF   hold WNS, FF
=========================================  ===================  ==============  ==============  ==============
after the tree and repair                  0.0 / 0.0 ps         +21.8 ps        +242.8 ps       +12.5 ps
shift mode, after its own hold repair      +665.2 ps            +26.3 ps        +779.0 ps       +15.0 ps
global route, before repair                -56.1 / -4,274 ps    +23.1 ps        +219.4 ps       +10.9 ps
global route, after repair                 -0.7 / -1.4 ps       +23.2 ps        +219.4 ps       +12.5 ps
=========================================  ===================  ==============  ==============  ==============

Global route had no overflow on any layer (M2 37%, M3 34%, M4 7% use), 599,495 um of wire and no antenna violation.
The SLVT share was 0.6%. The tree stage added 4,140 hold buffers, mostly on scan paths into SI pins; the shift-mode
session added 22 and global route 222.

Clock tree
----------

The ``clk`` tree has its root buffer at the west pin, a binary trunk along the horizontal centre line and one tap for
each strip of the core. Each tap feeds a register tree and, one trunk level higher, the clock gates, which are moved
to the centre of their registers. The SRAM clock pins are taken off before the tree and hung on the nearest register
leaf afterwards. Clock wires are estimated on M5.

=========================================================  ============  =======
tree                                                       insertion     skew
=========================================================  ============  =======
40 um strips, gates fed at tap level                       about 424 ps  53 ps
40 um strips, gates fed one level higher, 310 ps ceiling   375 ps        69 ps
60 um strips                                               360 ps        56 ps
=========================================================  ============  =======

The insertion is still about 10 ps over the limit of 350 ps on placement wiring, and routing can only add to it. The
latest branch is the gated tree of the IFFT's third stage (1,183 sinks on one gate). ``ring_clk`` reached 120 to
161 ps with 41 ps of skew.

Open
----

* ``clk`` insertion over 350 ps. The next step is to split the large gated branches, so that no gate drives over
  about 500 sinks, and to feed the gates from the trunk directly.
* About 3,000 pins break the maximum slew inside the FFT's stage-2 multiply tree (1.9 ns after the tree); repair does
  not mend them and the cause is not yet found.
* Detailed route, GDS, views and the own checks on the real layout were not run. The scan flush passed on the
  stitched netlist of the placement (8 chains, 13,329 flops) and failed, as it should, with one flop's SE tied low.
