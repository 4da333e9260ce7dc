Integration notes
=================

Pinios-CPR is one hard macro, ``pinios_cpr``, that the transceiver DSP places sixteen times in one column. Each site
is one band slice. Its samples come from the channelizer on its west side and leave to the combiner on its east
side. Neighbouring sites share only the configuration ring and the scan chains, which pass from site to site through
abutted pins. What the ports and registers do is specified in the Pinios-CPR interface.

Every figure below names the run it comes from. Unless a figure says otherwise it is from the release 1.2 build (run
record "Release 1.2"), either from its sign-off run or measured on its routed database by the scripts named.
Release 1.2 changes the supply grid and adds spare cells; the function, the outline and the signal pins are those
of release 1.1, and placement, the clock tree and routing were run again.

The base layout is release 1.2's, whose base layers the chip freezes for the column. The two revisions of release
1.4 are changes in metal only on it (section Revisions below). Both have the same outline, pins and pin order, and
everything below holds for both unless a revision is named. Figures that name no revision are the base layout's,
which neither change touches.

Revisions (release 1.4)
-----------------------

Both revisions gate ``in_ready`` with the synchronised core reset, so that ``in_ready`` falls with ``rst_n``. The
Pinios-CPR interface, section Sample input, gives how long after a fall of ``rst_n`` the port is low.

Revision B also adds the adaptation hold (``hold``, bit 5 of ``CONTROL``). Firmware sets it during link bring-up
and while it moves a pilot, so that the smoother's weights do not adapt to the transient, and clears it
afterwards. What ``hold`` does at the ports and registers is in the Pinios-CPR interface, section "Adaptation hold
(revision B)".

Each change is made on the base layout through the spare cells. No cell of the base is added, removed, moved or
resized, filler cells included. The chip cuts only the lower masks again, for either revision:

======================================  ==========================
layers                                  revisions A and B
======================================  ==========================
base layers, up to and including V0     as in the base layout
M1 to M5, V1 to V4                      cut again
M6 to M9, V5 to V8                      as in the base layout
V9 and Pad                              as in the base layout
======================================  ==========================

The changed nets are routed on M2 to M5, with M1 and V1 only where they reach a cell pin, and every other net
keeps its wires shape for shape. Each revision's sign-off run compares its final layout with the base's final
database, holding the placement, the base layers, the pins, the pin order, the outline, and M6 to M9 with V5 to
V8. Since M8 and M9 stay as in the base, so do the supply pins, and a chip floorplan and grid drawn for one
revision serve the other.

``ID`` reads 0xC5 in both revisions, so firmware tells them apart by writing ``CONTROL`` and reading it back.
Written as 0x28 (step 8 with ``hold`` set), ``CONTROL`` reads back 0x28 in revision B and 0x08 in revision A,
which keeps only bits 4:0 of a write. In revision B the probe holds the adaptation for a few blocks, so firmware
makes it while a hold is wanted anyway, or writes the intended ``CONTROL`` value straight after the read. The
section "Adaptation hold (revision B)" of the interface has the detail.

For the chip, the revisions differ in three places besides the function:

* the scan chain lengths, and the inversion of chains 2 and 7 within a site (Scan chains);
* the spares left for a later change in metal (Spare cells);
* the timing views and the other hand-off files, which each revision has of its own (Liberty views). A chip with
  revision B sites reads revision B's views, and release 1.2's views no longer describe any site.

Revision B's twelve new flops join nine leaves of the base's clock trees (six on ``clk``, three on
``ring_clk``), so its clock insertion is read from the clock-tree arcs of its own Liberty views, not from the table
under Clocks. ``make revb-column-timing`` checks the allowance S between neighbouring sites on revision B's layout.

Placement
---------

* Every site is the same macro in orientation R0, 249.588 um wide and 126.900 um tall. Sites abut north to south
  with no gap and share one x origin, so the column is 249.588 x 2,030.400 um. The sites are numbered 0 (north) to 15
  (south).
* The shared x origin lines up the M9 supply straps of all sites (see Power).
* The north-east 12 x 12 um of each site (x 237.588 to 249.588 um, y 114.900 to 126.900 um in site coordinates)
  is left for the chip's thermal and process monitor. The macro has no cells, no rows and no M1 to M4 metal there.
  Its M5 to M7 signal wires and its M8 and M9 straps may pass over it.

The LEF abstract is open on M1 to M4 and on the six threshold-voltage implant layers (LVTN to SLVTP) over the
keep-out, and obstructs M5 to M9 over the whole site, so the monitor is placed there and wired on M1 to M4. In sites
1 to 15 it can be reached only across the east edge, because the site to the north obstructs M1 to M4 along its own
south edge. This has not been tried on a chip floorplan.

Pins
----

The LEF abstract (``pinios_cpr.lef``) is the reference for pin geometry. The table gives the lower or left edge of
each pin shape in site coordinates, from the abstract of the release 1.2 build (the signal pins are the same as in
releases 1.0 and 1.1 and the frozen-RTL pass).
West and east pins are M4 shapes 0.192 um deep and 0.024 um tall, north and south pins are M5 shapes 0.024 um wide
and 0.192 um deep. Directions, widths and clocks are in the Ports section of the Pinios-CPR interface.

=====  ==========================================  =====  =====================================================
edge   pins                                        layer  offset (um)
=====  ==========================================  =====  =====================================================
west   ``scan_en``                                 M4     y = 36.576
west   ``rst_n``                                   M4     y = 38.496
west   ``in_valid``, ``in_data[0..39]``,           M4     y = 40.416 + 0.96 s, slot s: ``in_valid`` 0,
       ``in_ready``                                       ``in_data[i]`` i + 1, ``in_ready`` 41
west   ``clk``                                     M4     y = 88.416
west   ``ring_clk``                                M4     y = 92.256
west   ``ring_rst_n``                              M4     y = 94.176
east   ``out_valid``, ``out_data[0..47]``          M4     y = 40.416 + 0.96 s, slot s: ``out_valid`` 0,
                                                          ``out_data[i]`` i + 1
north  ``ring_in_valid``, ``ring_in_data[0..7]``   M5     x = 4.128 + 0.96 j: ``ring_in_valid`` j = 0,
                                                          ``ring_in_data[i]`` j = i + 1
north  ``scan_in[7]``                              M5     x = 12.768
north  ``scan_in[0..6]``                           M5     x = 19.680 + 35.04 k for ``scan_in[k]``
south  ``ring_out_valid``, ``ring_out_data``,      M5     the x of the north partner (``ring_in_*``,
       ``scan_out``                                       ``scan_in[k]``)
=====  ==========================================  =====  =====================================================

The sample band runs from y = 40.416 to 86.520 um, well below the keep-out. Slot 41 holds ``in_ready`` on the west
edge and ``out_data[40]`` on the east edge. The eastmost north pin (``scan_in[6]``, x = 229.920 um) stays clear of
the keep-out's x range. The supply pins are listed under Power.

Port cells
~~~~~~~~~~

Every signal pin, all but ``clk`` and ``ring_clk``, has one port cell inside the macro: a ``BUFx4_ASAP7_75t_L``
within 8 um of the pin (in the release 1.1 build, within 3 um for all but ``scan_out[3]``, whose pin lies below a
register file's keep-out at the south edge, so that its cell sat 7.7 um away; not measured again). An input pin drives its port cell alone, and an output pin is
driven by its port cell alone, which drives nothing else. The flow sets the cells and the pin nets dont_touch once
they are placed, so hold and slew repair build behind them (``flow/scripts/ports.tcl``).

* Input pins therefore load the chip with one BUFx4 input and a short wire: 0.68 to 0.73 fF in the SS view.
* Output pins drive with one BUFx4 in every view. ``ring_out_valid`` at SS, for example, has a rise transition of 17.9 ps
  into 2.9 fF and 74.2 ps into 23.0 fF.
* The sign-off constraints assume the same cell driving every input and 5 fF on every output. An abutted neighbour
  is exactly that: one BUFx4 driving one BUFx4 input over the joined pin wires.

Clocks
------

``clk`` (1.125 GHz) and ``ring_clk`` (200 MHz) enter on the west edge and are asynchronous to each other. Each site
has a separate tree for each clock, and the chip balances the sixteen ``clk`` pins and the sixteen ``ring_clk`` pins
against each other and against the registers of the channelizer and the combiner.

The arrival of the rising edge was measured at every register clock pin and register-file clock pin of the routed
block with OpenSTA, one corner per session, on the final database and its extracted parasitics of the release 1.2
build (``scripts/report_clock_insertion.tcl``). The edge is ideal at the clock pin, with no driving cell, no derate and ``scan_en`` at 0. The sinks are 14,306 registers
and the four register files on ``clk`` (the clock gates are part of the tree) and 123 registers on ``ring_clk``.
Early arrivals are lower than late ones because early paths read the smaller pin capacitance of each cell's range.

Clock insertion in ps, nominal, release 1.2 build:

============  ======  ===========  =============  ===============  ================
clock         corner  mean (late)  latest (late)  earliest (late)  earliest (early)
============  ======  ===========  =============  ===============  ================
``clk``       SS      256.4        280.0          235.2            225.1
``clk``       TT      208.8        227.5          191.4            183.9
``clk``       FF      184.1        199.9          168.9            162.7
``ring_clk``  SS      84.5         89.7           79.4             74.7
``ring_clk``  TT      69.1         73.3           64.2             60.9
``ring_clk``  FF      61.5         65.4           56.7             53.9
============  ======  ===========  =============  ===============  ================

The ``clk`` tree is about 15 ps later than in release 1.1 (mean 241.6 ps at SS); the chip balances against this
table. The register files' clock pins (``wclk`` and ``rclk`` of each macro share one net) see 270.2 to 280.0 ps at
SS, 217.1 to 227.5 ps at TT and 189.3 to 199.9 ps at FF in the late analysis. These are estimates, because the pin
capacitance comes from the register file's typical view at all three corners.

The Liberty views hold the same tree. Their ``max_clock_tree_path`` arc is the latest late arrival and their
``min_clock_tree_path`` arc the earliest early arrival of the rising edge, equal to the table to 0.1 ps. With the
sign-off constraints (5% OCV and a BUFx4 driving the pin) the clock tree check reads 302.4 ps insertion and 47.1 ps
skew for ``clk`` at SS, against the specification's 350 ps and 80 ps.

The port budgets below are set against the clock at the register whose arrival is nearest the mean. The chip should
therefore balance the channelizer's and the combiner's registers against the mean (late) insertion of the table.
All budgets are the specification's, with 27 ps setup and 8 ps hold uncertainty, and they stand in the SDC handed
off with the macro.

===========================================  ============  ================  =================
ports                                        clock         input delay (ps)  output delay (ps)
                                                           min / max         min / max
===========================================  ============  ================  =================
``in_valid``, ``in_data``                    ``clk``       0 / 355
``in_ready``, ``out_valid``, ``out_data``    ``clk``                         0 / 400
``ring_in_*``, ``scan_in[7]``                ``ring_clk``  -60 / 2,500
``ring_out_*``, ``scan_out[7]``              ``ring_clk``                    0 / 2,500
``scan_in[0..6]`` (``func``)                 ``clk``       -60 / 355
``scan_out[0..6]`` (``func``)                ``clk``                         0 / 400
``scan_in`` (``shift``)                      shift clock   -60 / 5,000
other ports (``shift``)                      shift clock   0 / 5,000         0 / 5,000
===========================================  ============  ================  =================

Timing between neighbouring sites
---------------------------------

The ring and the scan chains run from the last register of one site to the first register of the site below it,
through abutted pins with no chip wire or cell between them. The two sites' clock trees share nothing inside the
macros, and the chip adds skew between their clock pins.

Setup across the boundary has nanoseconds to spare, because the ring runs at 5 ns with 2.5 ns budgeted on each side
and scan shifts at 10 ns. The links of chains 0 to 6 are not selected in the functional mode. Only hold limits the
skew between neighbours, and only in one direction: the receiving (southern) site's clock must not lag the sending
site's by more than an allowance S.

S is derived from the receiving site's own constraints, so that it does not depend on one layout's spare margin.

* The receiving site is signed off with the data at its ``ring_in_*`` and ``scan_in`` pins no earlier than 60 ps
  before the clock edge reaches its mean-insertion register (the -60 ps minimum input delay), and pads those inputs
  to meet it.
* The chip's skew between the two sites' clock pins adds one for one to the receiving site's lag. The 5% OCV of
  the two sites' own insertions, which do not share a buffer, takes a further share of the 60 ps.
* The largest pair of insertions on a link was 252.4 ps at the launching site and 259.6 ps at the receiving one
  (chain 0 at SS, frozen-RTL pass), and 5% of each is 25.6 ps, which leaves S = 60 - 25.6 = 34 ps, rounded down.
  At FF the two insertions took 18.4 ps and on ``ring_clk`` 7.7 ps, so SS on ``clk`` sets the figure. In the
  release 1.1 build the largest pair was 237.6 and 248.6 ps (chain 1 at SS), which left 35.7 ps; in the release 1.2
  build it is 252.4 and 263.5 ps (chain 1 at SS), which leaves 34.2 ps, so S stays 34 ps.

S = 34 ps bounds the chip's pin-to-pin skew between neighbouring sites, with the receiving site later, including
the chip's own OCV on the two branches. ``make column-timing`` times two abutted sites flat with the chip skew set to
S in both directions and checks that the rule still gives at least 34 ps on the layout at hand. The hold slack that
it measures between the sites is the real margin of one layout and is reported in the run record, but the chip
should not rely on more than S.

A chip tree that feeds the column from its south end gives each receiving site a clock that is earlier than its
sender's, which keeps the hold margin and costs only setup, of which there is plenty.

Resets and configuration
------------------------

Each reset pin asserts at once and is released through a two-stage synchroniser in the site, which holds the reset
for two more edges of its clock. Every other register is reset synchronously at those edges, so both clocks must
run across the release. ``rst_n`` and ``ring_rst_n`` may be driven in either order, for one site or for the whole
column. What each reset alone does is in the Resets section of the Pinios-CPR interface.

The recommended start-up sequence for the chip:

#. Start ``clk`` and ``ring_clk``, assert ``rst_n`` and ``ring_rst_n``, then release both in either order.
#. Each ring node sends its reset configuration to its core. The core keeps ``in_ready`` low until it has loaded a
   configuration, which needs ``ring_clk`` running and ``ring_rst_n`` high.
#. Write ``PILOT_A``, ``PILOT_B`` and ``CONTROL`` of each site over the ring, and read ``APPLIED_A``, ``APPLIED_B``
   and ``APPLIED_CTRL`` until they show the written values. Keep ``in_valid`` low until then if block 0 must use
   them.
#. Start the sample streams.

A ring reset of a site returns its core to the default configuration at its next block boundary, so the chip must
write that site's configuration again afterwards. A core reset alone keeps the ring's configuration. A new
configuration reaches each site's core at that site's next block boundary after the load, and the sites' block
boundaries are not tied together. A change that must apply at one block across the column therefore needs the
input streams held before that block's last beat until all sites show the new values in ``APPLIED_*``. A change
of pilot bins restarts the unwrap and the smoother's window, while a change of step or bypass does not.

Ring addressing
---------------

* The chip's ring controller drives ``ring_in_*`` of site 0 and receives ``ring_out_*`` of site 15, on
  ``ring_clk`` with the budgets above. Site n is hop n.
* Each site forwards each byte one ``ring_clk`` cycle later, so a byte comes back 16 cycles after it enters the
  column. A packet that has been served comes back with its done bit set.
* A packet with a hop count above 15 comes back with done clear and has changed nothing, which the controller
  should treat as an addressing error.
* Packets are separated by at least one idle cycle. A read of a register in the packet after a write to it returns
  the written value.

The packet format and the register map are in the Ring section of the Pinios-CPR interface.

Scan chains
-----------

In the shift mode ``scan_en`` is 1 and both ``clk`` and ``ring_clk`` carry the 100 MHz shift clock. Each site has
eight chains, with 14,425 scan flops in revision A and 14,437 in revision B. The core flops are split into seven
chains of nearly equal count by position, west to east, and the ring's flops form chain 7. The reset synchronisers
are in no chain, and no chain ends on a register that captures a signal from the other clock domain.

The table gives the chains of one site and of the column. Revision A's are the base's, from the release 1.2 build
(the same as release 1.1), since its change adds no flop. Revision B's are from the scan flush of its final netlist (``make revb-own-checks``), which
shifted every chain without error.

+-------+--------------+-------------------------------------+-------------------------------------+
| chain | clock pin    | revision A                          | revision B                          |
|       |              +----------+-----------+--------------+----------+-----------+--------------+
|       |              | per site | site      | in column    | per site | site      | in column    |
|       |              |          | inverting |              |          | inverting |              |
+=======+==============+==========+===========+==============+==========+===========+==============+
| 0     | ``clk``      | 2,043    | yes       | 32,688       | 2,043    | yes       | 32,688       |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+
| 1     | ``clk``      | 2,043    | yes       | 32,688       | 2,045    | yes       | 32,720       |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+
| 2     | ``clk``      | 2,044    | no        | 32,704       | 2,051    | yes       | 32,816       |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+
| 3     | ``clk``      | 2,043    | yes       | 32,688       | 2,043    | yes       | 32,688       |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+
| 4     | ``clk``      | 2,044    | no        | 32,704       | 2,044    | no        | 32,704       |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+
| 5     | ``clk``      | 2,043    | yes       | 32,688       | 2,043    | yes       | 32,688       |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+
| 6     | ``clk``      | 2,044    | no        | 32,704       | 2,044    | no        | 32,704       |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+
| 7     | ``ring_clk`` | 121      | yes       | 1,936        | 124      | no        | 1,984        |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+
| all   |              | 14,425   |           | 230,800      | 14,437   |           | 230,992      |
+-------+--------------+----------+-----------+--------------+----------+-----------+--------------+

* Within a site the flow orders each chain along the clock tree once the tree is built. The flops of one leaf stay
  together, the leaves of one branch stay together, and each chain keeps its head and its tail. In the release 1.2
  build 655 of the 14,425 links change clock leaf (654 in release 1.1).
* The order is carried in the netlist. From ``scan_in[k]`` each flop's ``QN`` drives the next flop's ``SI``, through
  buffers only, up to ``scan_out[k]``. The DEF has no scan chain section.
* Because each link leaves from ``QN``, a site chain inverts when its length is odd.
* Revision B's twelve new registers are spare ``SDFHx1`` flops, stitched into the chains in metal: the three
  ``ring_clk`` registers into chain 7, and of the nine ``clk`` registers two into chain 1 and seven into chain 2.
  Each goes between two registers of its chain, on the clock leaf of the register after it, and takes that
  register's scan enable, so every chain keeps its head and its tail. Chains 2 and 7 therefore change their
  inversion within a site.
* Across the column ``scan_out[k]`` of one site meets ``scan_in[k]`` of the site below by abutment. Column chain k
  enters at ``scan_in[k]`` of site 0 and leaves at ``scan_out[k]`` of site 15, sixteen site chains long. Sixteen site
  chains invert an even number of times, so no column chain inverts in either revision.
* The longest column chain takes 32,704 flops and 327 us to load at 100 MHz in revision A (chains 2, 4 and 6), and
  32,816 flops and 328 us in revision B (chain 2).

Spare cells
-----------

Each site carries spare cells for logic changes in metal only (the specification, section Floorplan, "Spare
cells"). Counts from the release 1.2 build:

=====================  =====  =========================================================================
kind                   count  cells
=====================  =====  =========================================================================
flops                  220    ``SDFHx1`` (scan flop, one output ``QN``) and ``DFFASRHQNx1`` (asynchronous
                              set and reset, output ``QN``), one each a cluster
logic                  990    ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``INVx2``, two ``BUFx2``, ``AOI22x1``,
                              ``OAI22x1``, ``XOR2x1``, one each a cluster but the buffers
ties                   220    ``TIELOx1`` and ``TIEHIx1``, one each a cluster, holding the cluster's inputs
all                    1,430  110 clusters of 13 cells, all LVT, 1.3% of the placed cells
=====================  =====  =========================================================================

* **Where.** 56 clusters stand on a diamond lattice of 20 um reach over the whole core and 54 more on the points in
  between wherever ``clk`` control logic lies, so that every row position is within about 10 um of a cluster over
  the control logic and within about 20 um elsewhere (the own spare check measures both on the final database).
  ``doc/spare_map.csv`` lists every cluster with its bounding box in site coordinates, generated by
  ``make spare-map`` from the release 1.2 build. Each cluster is two rows high (0.54 um) and 3.3 um wide.
* **Names.** ``spare_<nnn>_<kind>``; the tie nets are ``spare_<nnn>_low`` and ``spare_<nnn>_high``.
* **State.** Every input is on one of the cluster's tie nets (the flops' set and reset high, all else low, the
  clock pins included) and every output is open. The combinational spares, the tie cells and the tie nets are
  dont_touch; the flops are fixed in place and join no scan chain.
* **Using a spare in a metal-only change.** Cut the spare's inputs from its tie net and join them to the new
  function's nets, and join its output to the load; for a spare flop, cut its clock pin from the tie net and join
  it to the nearest leaf net of the clock tree, and time its hold and the leaf's skew again.
  No cell is added, moved or resized, so the base layers stay as released; the sign-off command's comparison of
  the base layers judges that. Name every spare used in ``flow/spares_used.txt``, or the own spare check fails on
  a spare whose output is connected.
* **Cost.** A spare is further from the logic than a cell that placement puts there. At SS, leading a control
  register's D input through the nearest cluster's buffers costs about 28 ps plus 2.4 ps per um of distance for
  one gate and 49 ps plus 2.3 ps per um for two (52 and 72 ps at 10 um), measured on all 736 ``clk`` control
  registers on estimated wires (``make spare-reach``). The specification, section Floorplan, has the table.

Spares used by the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset gate takes two spares of cluster 021, beside the reset synchroniser on the west edge, in both revisions.
Revision B's hold change takes 45 more, 12 flops and 33 gates, from 14 clusters, all in the west half of the core
between x = 34.5 and 117.8 um. The counts come from the list of used spares that each revision's patch stage
writes (``make reva-eco``, ``make revb-eco``), which the revision's spare check reads in place of
``flow/spares_used.txt``. That check still requires every other spare to be tied and open. Two ``AOI22x1`` serve as
NAND2 gates, with ``B1`` and ``B2`` left on the low tie. No spare buffer is used, so all 220 ``BUFx2`` remain.

=================================  ========  ==========  ==========  ============  ============
kind                               per site  revision A  revision B  left in A     left in B
=================================  ========  ==========  ==========  ============  ============
``SDFHx1``                         110       0           12          110           98
``DFFASRHQNx1``                    110       0           0           110           110
``NAND2x1``                        110       0           6           110           104
``NOR2x1``                         110       1           3           109           107
``INVx1``                          110       1           6           109           104
``INVx2``                          110       0           4           110           106
``BUFx2``                          220       0           0           220           220
``AOI22x1``                        110       0           14          110           96
``OAI22x1``                        110       0           2           110           108
``XOR2x1``                         110       0           0           110           110
all but the tie cells              1,210     2           47          1,208         1,163
=================================  ========  ==========  ==========  ============  ============

The tie cells stay in every cluster and hold the inputs of the spares that are left. The used spares keep their
names, so revision B's new registers appear in its netlist, its scan chains and its timing reports as
``spare_<nnn>_sdfh``. The clusters that lost cells, with their lower left corner in site coordinates:

=======  ================  ============================================================  ===============================
cluster  corner (um)       cells taken                                                   spare flop holds
=======  ================  ============================================================  ===============================
021      6.210, 35.910     ``INVx1``, ``NOR2x1`` (the reset gate, both revisions)         none
023      73.710, 35.910    ``SDFHx1``, ``AOI22x1``                                       ``u_fft/out_side[24]``
032      44.496, 45.900    ``SDFHx1``, ``NAND2x1``, ``AOI22x1``                          ``u_control/status_word[39]``
033      64.530, 45.900    ``SDFHx1``, ``INVx1``, ``INVx2``, ``AOI22x1``                 ``u_fft/side_first[24]``
034      84.510, 45.900    ``SDFHx1``, ``AOI22x1``                                       ``u_pilot/side_held[24]``
040      34.506, 55.890    ``NAND2x1``, ``NOR2x1``, ``AOI22x1``                          none
041      54.540, 55.890    ``SDFHx1``, ``NAND2x1``, ``INVx1``, ``INVx2``, ``AOI22x1``    ``u_ring/control[5]``
042      94.500, 55.890    ``SDFHx1``, ``AOI22x1``                                       ``u_pilot/side_work[24]``
043      114.534, 55.890   ``SDFHx1``, ``AOI22x1``                                       ``u_pilot/phase_side[24]``
050      44.496, 65.880    ``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``INVx2``,    ``u_ring/config_word[17]``
                           ``AOI22x1``, ``OAI22x1``
051      64.530, 65.880    ``SDFHx1``, ``NAND2x1``, ``INVx1``, ``INVx2``, ``AOI22x1``,   ``u_ring/applied_control[5]``
                           ``OAI22x1``
059      54.540, 75.870    ``SDFHx1``, ``AOI22x1``                                       ``u_control/hold``
060      73.710, 75.870    ``SDFHx1``, ``INVx1``, ``AOI22x1``                            ``u_fft/side_second[24]``
070      64.530, 85.860    ``AOI22x1``                                                   none
088      84.510, 105.840   ``SDFHx1``, ``NAND2x1``, ``AOI22x1``                          ``u_smoother/hold``
=======  ================  ============================================================  ===============================

Clusters 041, 050 and 051, near the ring node's registers, keep only four to six of their eleven flops and gates
(050 keeps ``DFFASRHQNx1``, ``XOR2x1`` and its two ``BUFx2``). A later change there reaches to clusters further
away, at the cost given above. The other 95 clusters are as in the base layout, and the spare map holds for both
revisions, since no cell moves.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M8 and M9, all 2.0 um wide (the widest that the rules allow), from the
abstract of the release 1.2 build:

=====  =====  ===============================  =================================================
net    layer  direction and extent             position (um, left or lower edge)
=====  =====  ===============================  =================================================
VSS    M9     vertical, full height            x = 2.16 + 6.0 n, n = 0 to 40
VDD    M9     vertical, full height            x = 5.16 + 6.0 n, n = 0 to 40
VSS    M8     horizontal, full width           y = 2.16 + 6.345 n, n = 0 to 19
VDD    M8     horizontal, full width           y = 5.33 + 6.345 n, n = 0 to 18
=====  =====  ===============================  =================================================

The M9 straps of abutted sites join end to end into 41 straps per rail over the whole column; the M8 pitch divides
the site height, so the M8 straps also fall on the same pitch from site to site. The chip's grid connects to the M9
straps in each site. Release 1.1 had 23 M9 straps per rail, 1.6 um wide on a 10.8 um pitch: a chip grid drawn for
release 1.1 must be redrawn.

The specification allows a static drop of 2% per rail, and the drop inside the block adds to the drop of the chip's
grid. The block keeps at most 1.0% per rail, so that 1.0% stays with the chip: the project's sign-off configuration
holds that as a goal beside the limits' 2%.

**Every drop figure below counts each register file at 8.2 mW (its Liberty power plus the 2 mW that the
specification's limits add), about four times the 2 mW that the specification takes for a register file.** The
sign-off command adds to the kit's Liberty, whose files the project does not copy, so the count cannot be lowered
here; the drop at and near the register files, where both worst points lie, is overstated. The register files'
currents come from their typical-only model, so these figures are estimates.

Fed at the M9 pins (the sign-off run of the release 1.2 build, at TT, ideal supplies on all 123 M9 pin shapes of
each rail, on the testbench's workload):

=====  ==============================  ================================================
rail   static drop                     worst point
=====  ==============================  ================================================
VDD    0.478% of 0.7 V (3.34 mV)       register file ``u_delay_buffer/u_bank0/u_macro``
VSS    0.509% of 0.7 V (3.56 mV)       register file ``u_delay_buffer/u_bank3/u_macro``
=====  ==============================  ================================================

Release 1.1 read 1.54% (VDD) and 1.71% (VSS) in the same run, which left the chip 0.29%.

Fed at bumps, an estimate for the chip (the same drop run fed at points on M9, ``signoff/pinios_cpr_bumps.toml``,
not part of sign-off). **Assumption**: each rail's bumps stand 50 um apart in x and y, the two rails offset by
25 um in both, with the site's lower left corner on a VSS bump; each bump is a 16 um pad that feeds every M9 strap
of its rail under it at three points 6 um apart (104 VDD and 84 VSS feed points over one site). The chip's own
grid above M9 and its bump resistance are not included and add to these figures.

=====  ==============================  ================================================  =========================
rail   static drop, release 1.2        worst point                                       release 1.1, same bumps
=====  ==============================  ================================================  =========================
VDD    1.068% (7.48 mV)                register file ``u_delay_buffer/u_bank2/u_macro``  2.852% (20.0 mV)
VSS    1.459% (10.2 mV)                register file ``u_delay_buffer/u_bank0/u_macro``  2.704% (18.9 mV)
=====  ==============================  ================================================  =========================

With these bumps the block's drop from bump to cell already takes 1.1% to 1.5% of the 2%. A finer bump pitch, or
pads that cover more straps, lowers it; the chip should run its own analysis with its real bumps and this
macro's abstract.

Current per M9 strap of one site (``scripts/report_strap_current.py`` on the pin-fed run's branch currents; each
rail carries 109.0 mA in all, counted as above): 2.66 mA per strap on average, from 0.17 mA to 17.6 mA on VDD and
0.21 mA to 18.2 mA on VSS. The straps over the register files (x = 122.16 and 125.16 um) carry the most. With the
bumps above, the largest current in one M9 segment is 1.8 mA on VDD and 7.2 mA on VSS. ASAP7's technology LEF gives
no current density limit, so no electromigration check was made.

Power of one site on the same workload (full rate at two lanes) at TT and 0.7 V, from the same sign-off run:

=================================  ===========
part                               power (mW)
=================================  ===========
total                              76.3
four register files (estimate)     32.8
clock network                      8.0
leakage                            0.6
=================================  ===========

Sixteen sites take 1.22 W, about 109 mA a site at 0.7 V. Power at SS and FF was not run.

Liberty views
-------------

Each revision has its own hand-off views, made from its own routed database: the GDS, the LEF abstract, the final
netlist, the SPEF, the functional SDC and two Liberty views at each of SS, TT and FF. The file names are the same in
both. The abstract and the Liberty views are committed, and each revision's sign-off run compares them with the ones
just built. The GDS, the netlist, the SPEF and the SDC are not committed and are built by make.

========  ===============================  =====================  ===============================
revision  abstract and Liberty, committed  built by               every view, as built
========  ===============================  =====================  ===============================
A         ``views/``                       ``make reva-views``    ``build/reva/layout/views``
B         ``views/revb/``                  ``make revb-views``    ``build/revb/layout/views``
========  ===============================  =====================  ===============================

Both revisions' views are written by the base's view scripts, so everything below holds for both.

* ``pinios_cpr_<corner>.lib`` is the late view and ``pinios_cpr_<corner>_early.lib`` the early view of the same
  cell. In OpenSTA they are read with ``read_liberty -max`` and ``read_liberty -min``. Other STA tools take them as
  the max and min libraries of the cell.
* Both views carry the block's own OCV. The model writer works at nominal delays, and a derate that the chip puts on
  a lumped arc cannot reproduce the block's OCV, which acts on its data paths and its clock insertion apart. Each
  arc is therefore moved onto flat timing of the routed block with the sign-off derates (5% early and late on cells
  and nets, 10% on the register file, which has a single typical view): setup and the late clock to output in the
  late view, hold and the early clock to output in the early view. The chip must not derate the macro's arcs. It
  derates its own cells and wires as usual.
* Both views are written from the functional constraints without the input driving cell, in a session that has
  only that corner's libraries loaded. The model writer keeps only the latest clock-to-output arc of each output
  edge, so the early view's clock-to-output tables are moved by the measured difference between the earliest and
  the latest arrival at that pin.
* The setup, hold and clock-to-output arcs include the macro's clock insertion. A chip analysis with propagated
  clocks must not add it again, and the clock-tree arcs give the insertion against which
  the chip's tree is balanced.
* The views have no arc from ``rst_n`` to ``in_ready``, because the model writer does not time through the reset
  synchroniser's set pin. That path is 253.9 ps at SS in revision A and 248.1 ps in revision B
  (``eco/scripts/check_reset_ready.tcl``, run record "Release 1.4"), and the Pinios-CPR interface, section Sample input, gives what it means for a sender.
* No port arc passes through a register file, so the views do not rest on the typical-only model. The figures
  that do are marked as estimates above: the register files' clock pin arrivals, their share of the power and the
  static drop.

The specification asks for the views to match flat timing of the routed block within 10 ps on every constrained
arc. ``scripts/check_liberty.py`` compares every arc of both views at SS, TT and FF with derated flat timing of the
routed block, for revision A in ``make reva-own-checks`` and for revision B in ``make revb-own-checks``. The figures
are in the README and in the record of the run that made the views.
