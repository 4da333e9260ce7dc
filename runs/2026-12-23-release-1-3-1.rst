Release 1.3.1: revision B signed off
====================================

Release 1.3 recorded revision B, the adaptation hold made in metal only on revision A's final database, with one
goal open: its route moved the lower wires of 45 nets that the patch does not touch (run record "Release 1.3").
Release 1.3.1 is the same revision B with a route that leaves every other wire as it is. Its RTL, model, testbench,
vector and gate-level patches are release 1.3's, unchanged, and so are revision A and its layout. This record gives
the route, the timing at every touched endpoint, and the release build of both revisions from one clean clone, in
which ``make signoff SIGNOFF_FLAGS=--record`` ran both revisions at one commit.

The change and the gate-level patch
-----------------------------------

``hold``, bit 5 of ``CONTROL`` and of ``APPLIED_CTRL``, stops the LMS update of the smoother (the specification,
sections Smoother and Block schedule; the interface, section Adaptation hold). An update whose taken ``hold`` is 1
is skipped at the update valid's synchronous reset, rewired to "reset or hold". Revision A's ``rtl/``, ``tb/``,
``model/``, ``tests/`` and flow scripts are unchanged; revision B is the patches in ``eco/``.

The gate-level patch (``eco/hold_patch.tcl``, applied by ``eco/scripts/apply_patch.tcl``) is release 1.3's: the
table of each new or changed register, its next state, the spares used (cluster, kind, distance from the anchor)
and its scan link stands in the run record "Release 1.3", section Gate-level patch, and this build's
``build/revb/layout/patch/spares_used.csv`` and ``scan_links.csv`` equal that build's byte for byte. In short:
12 SDFHx1, 14 AOI22x1 (two as NAND2), 6 NAND2x1, 5 INVx1, 4 INVx2, 2 OAI22x1 and 2 NOR2x1, 45 cells of 14
clusters; 1,165 of the 1,210 logic spares stay tied and open, every DFFASRHQNx1, BUFx2 and XOR2x1 among them. 65
existing nets are tapped (the 9 clock leaves and 10 scan-enable nets among them), each gaining one or two pins of
at most 2.1 fF. No spare buffer was needed for hold.

Route of the changed nets
-------------------------

The patch destroys the wires of the 124 nets whose pins change (45 new, 65 tapped, 14 spare tie nets).
``u_smoother/net6483`` only loses a pin and runs on M6, so it keeps its wires less the one via on the moved pin
(``eco/scripts/trim_pins.py``). ``eco/scripts/route_held.py`` routes the 124 nets on M2 to M5 in a scratch session
read from the DEF:

* for the global router, every other net is special wiring with a copy of its exact shapes, so that only the 124
  nets get guides and the held metal counts as used;
* for the detailed router, every other net is a regular net again, with its own wire and no guides. Since every
  net but the 124 has a route, the router works in its incremental mode: it routes only the nets without wires,
  and checks them against every held wire with all of the layers' rules, corner spacing and line-end keep-outs
  included;
* the stage fails if any held net's wire differs in one shape from what it was before the router ran.

``eco/scripts/splice_wires.py`` then copies the 124 new wires into the patched database opcode for opcode; no
further router pass runs.

Routes tried for revision B (the first five in the release 1.3 build; the held-layer route and the router pass
with every net regular were release 1.3's stage):

=================================================  =====================================================
attempt                                            result
=================================================  =====================================================
held nets special in both routers                  0 router violations, 50 corner-spacing errors at sign-off
same, twice the minimum spacing on changed nets    465 shorts and spacing errors after eight passes, stopped
same, keep-outs 0.06 um square at each error       10 router violations left against the keep-outs
same, keep-outs at each held corner                7 (0.024 um) and 4 (0.012 um) router violations left
same, then one pass with every net regular         0 violations, routing check passes, 45 held nets moved
held nets special for the global router only       0 router violations, routing check passes, 0 held nets moved, 125 nets routed
=================================================  =====================================================

In this build the detailed router of ``route_held.py`` reported 733, 46, 19, 4, 4 and 0 violations after its six
passes (``build/orfs/logs/asap7/pinios_cpr/revb/12_route_held.log``), and the stage's comparison found 0 held nets
with changed wires. The frozen comparison of the sign-off run counts 125 routed nets, the 124 and the trimmed reset
net, against the goal of at most the 125 that the patch touches, and the routing check passes.

The held-wire comparison was seen to fail once on a bad input: with ``ECO_PROBE_HELD_NET=u_pilot/net11020``, which
moves one held net's wire before the comparison, an earlier run of the stage on the same patched database ended
with "route_held failed: 1 held nets have changed wires, first u_pilot/net11020" and exit status 2.

Layers of the routed nets (``make revb-compare``, this build): of the 125 nets, every one has M1 and V1, which the
router reaches only at pins since the route's lowest layer is M2; 125 use M2, 124 M3, 117 M4 and 24 M5. The only M6
and V5 shapes belong to the trimmed reset net, whose upper wires are revision A's. Against revision A: 244,798
instances, 0 added, removed, moved or resized; 687,308 shapes on V5 and above, 0 lost and 0 gained; 125 nets with
different wires, 0 of them outside the patch's list. Revision B has 2,033 um more wire than revision A (408,717
against 406,684 um; release 1.3's route had 2,067 um more).

.. image:: img/revb_change.png

The picture (``make revb-picture``) shows only the 125 routed nets and the 45 used spares (squares) over the
outline.

Timing
------

Worst slack by mode and corner from the two sign-off runs of the release build (ps)::

   mode   corner  check   revision A  revision B
   func   SS      setup         16.1        16.1
   func   SS      hold          31.2        31.2
   func   TT      setup        157.7       157.9
   func   TT      hold          17.6        17.8
   func   FF      setup        221.2       221.1
   func   FF      hold           2.9         3.2
   shift  SS      setup        649.3       623.1
   shift  SS      hold          31.2        31.2
   shift  TT      setup        735.0       707.3
   shift  TT      hold          17.6        17.8
   shift  FF      setup        778.7       753.6
   shift  FF      hold           6.5         6.6

Clock insertion and skew at SS (own check): ``clk`` 302.4 and 47.1 ps in revision A, 302.5 and 46.6 ps in revision B;
``ring_clk`` 113.0 and 10.9 ps, 113.1 and 10.8 ps. No hold repair was needed, so no spare buffer is used.

Touched endpoints (``make revb-touched``): setup at SS and hold at FF, one corner a session with 5% derates, at
every load that revision A's version of the 65 tapped nets had, at every register on the 9 clock leaves that gained
a flop, and at the two registers whose own pins moved (the update valid and the read-back register), in both
revisions. The full table is ``runs/data/revb_touched.csv`` (generated by ``eco/scripts/compare_touched.py``). The
worst of all are setup 24.5 ps before and 24.9 ps after (a smoother weight on leaf 26) and hold 9.2 ps before and
12.7 ps after (the worst before is the read-back register, the worst after a register on ``clk`` leaf 5, 13.5 ps
before). The largest setup loss on the core clock is on ``u_fft/first_start``, whose net now runs to a spare 30.9
um away: 269.1 to 178.8 ps at its worst load. The update valid ``u_smoother/step_valid``, whose reset input moved,
goes from 321.8 to 273.4 ps of setup at SS and stays at 29.3 ps of hold at FF. The read-back register
``u_ring/ring_out_data[5]``, on ``ring_clk``, goes from 2,123.0 to 2,022.4 ps of setup and from 9.2 to 39.7 ps of
hold. Release 1.3's table left that register out; this one has it.

Release build
-------------

One clean clone of main at 9a982e9 (``/work/rel14`` on this machine, ``build/`` a link to a folder under
``/var/cache``), 12 threads for the finishing stages, ran ``make signoff SIGNOFF_FLAGS=--record`` once, from an
empty build folder through both revisions' layouts, sign-off runs and own checks, in 6 h 15 min of wall clock,
and ended with exit status 0. The machine was new, and its
stages ran slower than in earlier builds.

* revision A, stage times (wall clock): synthesis 479 s, floorplan to supply grid 144 s, global placement 1,133 s,
  placement 309 s, clock tree 747 s, shift hold 146 s, route 3,980 s (21.2 GB), extraction 87 s, ECO 219 s, ECO
  route 953 s and, after DRT-1231 on the scan-enable pin of ``u_assembler/store[7][19]``, again 1,623 s, final
  293 s, views 119 + 150, 165 + 184 and 136 + 178 s at SS, TT and FF. Every committed view in ``views/`` equals the
  one just built byte for byte (``rebuilt``, 7 of 7). Sign-off: **SIGNOFF PASS** (29 checks, the lock comparison
  among them); own checks: clock tree (``clk`` 302.4 and 47.1 ps, ``ring_clk`` 113.0 and 10.9 ps), SLVT share
  0.8%, Liberty views 0.0 ps against flat timing, scan flush (8 chains, 14,425 flops, 2,244 bits each without
  error), spare check, floorplan and keep-out, four-state check (775 cycles) and clock gates (11 runs): all PASS.
  ``--record`` left ``runs/signoff.csv``'s revision A rows unchanged.
* revision B, stage times: patch, trim and splice under a minute, route of the changed nets 2,000 s (18.4 GB; the
  detailed router 1,830 s), final 315 s, views 137 + 167, 152 + 155 and 116 + 188 s, synthesis of the patched copy
  558 s. Every committed view in ``views/revb/`` equals the one just built byte for byte. Sign-off: **SIGNOFF PASS** (30 checks, the lock and frozen comparisons among them): 0 cells added,
  removed, moved or resized, 125 nets routed against at most 125, M6 to M9 and V5 to V8 unchanged, drop 0.509%
  against the 1.0% goal. Own checks: clock tree (``clk`` 302.5 and 46.6 ps, ``ring_clk`` 113.1 and 10.8 ps), SLVT
  share 0.8%, Liberty views 0.0 ps against flat timing, scan flush (8 chains, 14,437 flops, 2,251 bits each without
  error), spare check with the patch's list of used spares, floorplan and keep-out, four-state check (775 cycles)
  and clock gates (12 runs): all PASS. ``--record`` changed three of revision B's rows in ``runs/signoff.csv``
  against release 1.3's: hold +3.212 ps (3.355), power 76.3573 mW (76.3581), wire 408,717 um (408,752).
* ``signoff run --release`` from a second clone of the same commit beside the lock, ``build/`` linked to the same
  folder: revision A **SIGNOFF PASS** (30 checks, at 9a982e9),
  revision B **SIGNOFF PASS** (31 checks, the record comparison with the rows above among them, at 3f56da6, which
  adds only those rows to 9a982e9).
* DRC with seeds 1, 2 and 3 on revision B, each with its own ``--out``: each **PASS** (``drc`` 3 of 3 items), about 58 minutes each at 2 threads beside the other runs.
* revision B, further runs on the same build, one make at a time: ``make revb-touched`` (table above),
  ``make revb-compare`` (PASS, figures above), ``make revb-picture``, ``make revb-column-timing`` (PASS: views
  within 7.0 ps of flat timing, hold between sites +106.6 ps, met up to 140.6 ps of skew, 588 s) and
  ``make revb-column`` (COLUMN PASS: sixteen sites of the patched RTL, site 13 on case ``lms_release_20``,
  whose ``hold`` is released at block 20; a simulation of the RTL, not of the release netlist).
* power at TT on the workload: 76.36 mW in revision B (76.32 in revision A); static drop 0.509% on VSS and 0.478% on VDD, as in revision
  A; wire 408,717 um (406,684 in revision A). Mutants on the patched copy: 90% and 80%.
* CI on 9a982e9 from a clean clone with an empty ``HOME``: 7 of 7 steps passed in 2,250 s, over the 20-minute
  aim, with the release build's first stages sharing the machine.

What was not run or stays open
------------------------------

* The ECO route of revision A again stopped with DRT-1231 on the scan-enable pin of ``u_assembler/store[7][19]``,
  a net that the ECO does not touch, and its make rule routed that net again from its guides (0 violations). Why
  the router raises it only in the ECO's pass was not found.
* The held-wire comparison's failure on a bad input (``ECO_PROBE_HELD_NET``) was seen on an earlier run of the
  stage, on a validation build of the same patched database; that build and its log did not survive the move to
  this machine, and the probe was not run again on the release build.
* CI took 2,250 s, over the 20-minute aim, with the release build sharing the machine.
* The items that release 1.3 listed as open apart from the route count stand (README, "What is closed and what is
  open").
