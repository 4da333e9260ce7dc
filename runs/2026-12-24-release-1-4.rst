Release 1.4: the reset gate on in_ready, in metal on both revisions
===================================================================

At the first ``clk`` edge after ``rst_n`` fell, ``in_ready`` was still high in both revisions, so a sender that
offered a beat there saw a handshake while the assembler was in reset, and the beat was lost. The register behind
``in_ready`` is cleared by the synchronised reset, which asserts with the pin, but the register itself falls only
at the next edge, the one that completes the handshake. The testbench allowed that edge as grace and so never
failed; the locked testbench now checks ``in_ready`` at every edge at which ``rst_n`` is low.

The chip has frozen the base layers of release 1.2, so the mend is a change in metal only, made on the base's final
database for both revisions, and the frozen RTL and flow scripts stay as they are. This record gives the change,
its route, the sign-off runs of both revisions on the build in which the change was made, and the release build.

Bench before and after
----------------------

``signoff run --only bench`` (its own ``--out``) with the locked testbench:

========================================  =============================================================
sources                                   result
========================================  =============================================================
base RTL (``rtl/``, no gate)              10 of 11 runs fail: "BENCH FAIL at cycle 2258: in_ready high
                                          while rst_n is low" (``core_reset``), and likewise in every run
                                          with a core reset; ``workload`` has none and passes
revision A's copy (``eco/reset``)         15 of 15 items pass
revision B's copy (``eco/hold``, then     16 of 16 items pass
``eco/reset``)
========================================  =============================================================

No other port takes a transfer while the logic behind it is in reset: ``out_valid`` and the ring have no
handshake, a ring node drops its input during a ring reset, and the configuration and status transfers between the
domains wait for the reset side's acknowledge.

The change
----------

RTL (``eco/reset/rtl.patch``): ``in_ready`` is the AND of the assembler's register and the inverted synchronised
reset, in ``pinios_cpr``. The synchroniser's last stage is set asynchronously by the pin, so the port falls with
``rst_n``; the register is unchanged and still holds ``in_ready`` low for the two edges after the pin rises.

Gates (``eco/reset/gates.tcl``, applied by ``eco/scripts/apply_patch.tcl``). In the base layout the register's QN
drives an INVx3 that feeds the assembler's own logic and the port cell ``port_buffer_4010938``. The patch takes
two spares of cluster 021, beside the synchroniser on the west edge, 7.1 and 6.2 um from it:

=====================  ================================================  ===========================
spare                  inputs                                            output
=====================  ================================================  ===========================
``spare_021_inv_x1``   ``u_reset_sync/_0_``, the last stage's QN          the synchronised reset
``spare_021_nor2``     the in_ready register's QN, the reset above        the port cell's input
=====================  ================================================  ===========================

The INVx3 keeps the assembler's logic. Six nets change: the two new ones, the register's QN, the synchroniser's
output (one load before), the former port-cell net and the cluster's low tie. Revision B applies its hold change
first, so that its 45 spares are those of release 1.3.1, and then the same gate, which takes the same two spares:
131 nets and 47 spares.

Route
-----

The base was built in this tree from the frozen RTL (synthesis to final, 2 h 52 min of wall clock; the ECO route
again stopped with DRT-1231 on the scan-enable pin of ``u_assembler/store[7][19]`` and its net was routed again in
a second session, 701 + 1,211 s). ``eco/scripts/route_held.py`` then routed each revision's changed nets with every
other net held, both revisions side by side at 12 threads each:

=========  ===========  =================  ================  ======================  =================
revision   nets routed  detailed router    peak memory       violations by pass      held nets changed
=========  ===========  =================  ================  ======================  =================
A          6            1,879 s            18.4 GB           21, 1, 0                0
B          130 + 1      1,916 s            18.7 GB           768, 49, 16, 4, 4, 0    0
=========  ===========  =================  ================  ======================  =================

Revision B routes 130 nets and keeps the wires of the trimmed reset net of its hold change, as in release 1.3.1.
``make reva-compare``: 244,798 instances, 0 added, removed, moved or resized; 687,308 shapes on V5 and above, 0
lost and 0 gained; 6 nets with different wires, 0 outside the list. The six use M1 to M3, four of them M4 and
the new port net also M5:

==========================  ===========================
net                         layers
==========================  ===========================
``eco_reset_gate_ready``    M1 to M5, V1 to V4
``eco_reset_gate_reset``    M1 to M3, V1, V2
``port_net_4010937``        M1 to M4, V1 to V3
``spare_021_low``           M1 to M3, V1, V2
``u_assembler/_00017_``     M1 to M4, V1 to V3
``u_reset_sync/_0_``        M1 to M4, V1 to V3
==========================  ===========================

.. image:: img/reva_change.png

The picture (``make reva-picture``) shows only revision A's six routed nets and its two used spares (the square) on
the west edge.

Timing of the change
--------------------

``eco/scripts/check_reset_ready.tcl`` on revision A's final database, SS with the late derate::

   rst_n (in)                                         1.2    1.2 v
   u_reset_sync/port_buffer_11011008/Y (BUFx4)       33.1   34.3 v
   u_reset_sync/reset$_DFF_PN1_/QN (DFFASRHQNx1)     87.5  121.8 v
   spare_021_inv_x1/Y (INVx1)                        26.9  148.7 ^
   spare_021_nor2/Y (NOR2x1)                         39.4  188.1 v
   port_buffer_4010938/Y (BUFx4)                     65.1  253.2 v
   in_ready (out)                                     0.6  253.9 v
   PASS reset to in_ready: 253.9 ps at SS, bound 488.9 ps

So ``in_ready`` is low at a ``clk`` edge that comes at least 0.66 ns after ``rst_n`` falls (253.9 ps and the
sender's 0.4 ns); a fall up to about 235 ps after the previous edge is enough. The check fails on the base's final
database ("no timing path from rst_n to in_ready") and with a bound of 10 ps. The Liberty views have no arc from
``rst_n`` to ``in_ready``, since the view writer, like sign-off's own timing, does not pass through the
synchroniser's set pin; the interface gives the figure instead.

From ``clk``, the register's QN now runs about 38 um to cluster 021: ``in_ready``'s output setup at SS is 193.6 ps in
both revisions' sign-off runs, and its clock-to-output arc in the SS view grows from 483.0 to 515.2 ps at the
smallest load. Touched endpoints (``make reva-touched``, every existing load of the two tapped nets, one corner a
session)::

   net,kind,endpoints,setup_base_ps,setup_revision_ps,hold_base_ps,hold_revision_ps
   u_assembler/_00017_,data,8,241.9,286.2,26.9,38.2
   u_reset_sync/_0_,data,1,86.8,74.1,115.3,120.6

The synchroniser's output, which starts the whole reset tree, loses 12.7 ps of setup at SS and keeps 74.1 ps.

Sign-off runs
-------------

Both revisions on this build, ``SIGNOFF_FLAGS=--record``. The two sign-off runs were started side by side: revision
B's finished, and revision A's was stopped by the kernel's out-of-memory killer after ``crossings`` (the command's
process held about 12 GB, the other run and the touched-endpoint sessions the rest). Revision A's own checks ran on
from the same make; its ``signoff run`` was then run again alone.

* revision A (the rerun): **SIGNOFF PASS** (30 checks; ``antenna``, ``levels``, ``faults`` and ``record`` not
  applicable): frozen 13 of 13, goals 9 of 9 with 0 cells added, removed, moved or resized and 6 nets routed
  against at most 6, drop 0.509% on VSS and 0.478% on VDD, equivalence 14,429 of 14,429 registers and 59 of 59
  outputs, mutants 90% and 80%, coverage 99.6% and 99.4%, power 76.32 mW, rebuilt 7 of 7 against the committed
  views. Own checks: clock tree (``clk`` 302.4 and 47.1 ps, ``ring_clk`` 113.0 and 10.9 ps), SLVT 0.8%, Liberty
  0.0 ps over 1,506 arc edges, scan (8 chains, 14,425 flops, 2,244 bits each), spare check with the two used
  spares, floorplan, reset path 253.9 ps, four-state (775 cycles) and clock gates (11 runs): all PASS.

* revision B: **SIGNOFF PASS** (30 checks; ``antenna``, ``levels``, ``faults`` and ``record`` not applicable):
  frozen 13 of 13, goals 9 of 9 with 0 cells added, removed, moved or resized and 131 nets routed against at most
  131, drop 0.509% on VSS and 0.478% on VDD, equivalence 14,441 of 14,441 registers, mutants 90% and 80%, coverage
  99.6% and 99.4%, power 76.36 mW. Own checks: clock tree (``clk`` 302.5 and 46.6 ps, ``ring_clk`` 113.1 and
  10.8 ps), SLVT 0.8%, Liberty 0.0 ps, scan (8 chains, 14,437 flops, 2,251 bits each), spare check with the 47 used spares,
  floorplan, reset path 248.1 ps, four-state (775 cycles) and clock gates (12 runs): all PASS.
* ``make reva-column`` and ``make revb-column``: COLUMN PASS, sixteen sites of each patched RTL (a simulation of the
  RTL, not of the netlist); revision A's report equals ``runs/column.txt`` but for the run time.

* ``make reva-column-timing`` and ``make revb-column-timing``: PASS on both, views within 7.0 ps of flat timing, hold
  between sites +106.6 ps (chain 0 at FF), met up to 140.6 ps of skew (724 and 686 s).
* The route stage's held-wire comparison, seen to fail on a bad input: ``route_held.py`` run again on revision A's
  patched database in a scratch folder with ``ECO_PROBE_HELD_NET=u_pilot/net11020``, which removes that held net's
  wire before the comparison, ended with "route_held failed: 1 held nets have changed wires, first
  u_pilot/net11020" and a failing exit status.

Worst slack by mode and corner from the two sign-off runs (ps)::

   mode   corner  check   revision A  revision B
   func   SS      setup         16.1        16.1
   func   SS      hold          31.2        31.2
   func   TT      setup        157.7       157.8
   func   TT      hold          17.6        17.8
   func   FF      setup        221.1       221.2
   func   FF      hold           2.9         3.3
   shift  SS      setup        649.3       624.3
   shift  SS      hold          31.2        31.2
   shift  TT      setup        735.0       708.1
   shift  TT      hold          17.6        17.8
   shift  FF      setup        778.7       754.3
   shift  FF      hold           6.5         6.6

``--record`` renewed revision B's rows in ``runs/signoff.csv``: hold +3.305 ps (3.212), power 76.3575 mW
(76.3573), wire 408,744 um (408,717), and the synthesized cells of its patched RTL 115,204 (115,313).
It renewed revision A's rows too: power 76.3224 mW (76.3221), wire 406,712 um (406,684) and the synthesized
cells of its patched RTL 113,354 (113,464, the frozen RTL's); hold +2.876 ps as before.

Release build
-------------

The runs above were made in the tree in which the change was written, over several commits. The release build is
one ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit a68795d beside the lock, with
``build/`` linked to an empty folder. It first stopped at once: the patch's input digest read the base's final
database before anything had built it (``sha256sum: build/pinios_cpr/final.odb: No such file``). Commit 2b86513
makes the digest wait for that database, and a68795d lets ``make signoff`` build both revisions side by side before
it runs the two sign-off runs one at a time.

==============================  ==========================================================================
stage                           release build
==============================  ==========================================================================
base, synthesis to final        2 h 47 min (global placement 1,536 s beside the two revisions' synthesis,
                                route 3,582 s at 21.1 GB, ECO route 748 s, stopped by DRT-1231 on
                                ``u_assembler/store[7][19]`` as before, and 1,228 s again)
revisions, side by side         patch and trim under a minute, route of the changed nets 2,181 s (A) and
                                2,164 s (B) at 19.1 and 18.9 GB, 0 held nets changed in either, final 392
                                and 384 s, views 135 to 169 s a corner
revision A, ``signoff run``     1,957 s, then its own checks
revision B, ``signoff run``     2,026 s
==============================  ==========================================================================

The build is the development build again, bit for bit: the base's and both revisions' DEF and netlists are equal
to those of the runs above, their SPEF equal but for the date line, and the views of both revisions equal the
committed ones (the sign-off runs' ``rebuilt`` check compares them too).

* revision A: **SIGNOFF PASS** with the release bars (31 checks; ``antenna``, ``levels`` and ``faults`` not
  applicable), the record comparison among them (17 of 17 figures within 2% of ``runs/signoff.csv``, every one
  equal). Every figure equals the development build's: setup +16.1 ps, hold +2.9 ps (func, FF), 6 nets routed,
  0 cells changed, drop 0.509%, power 76.32 mW, wire 406,712 um. Own checks, run by the same make after
  the sign-off run: clock tree (``clk`` 302.4 and 47.1 ps, ``ring_clk`` 113.0 and 10.9 ps), SLVT 0.8%, Liberty
  0.0 ps over 1,506 arc edges, scan (8 chains, 14,425 flops, 2,244 bits each), spare check, floorplan, reset
  path 253.9 ps, four-state (775 cycles) and clock gates (11 runs): all PASS, in 38 minutes.
* revision B: **SIGNOFF PASS** with the release bars (31 checks, the record comparison among them, every figure
  equal to the development build's: setup +16.1 ps, hold +3.3 ps, 131 nets routed, 0 cells changed, power 76.36
  mW, wire 408,744 um). Its own checks did not run from the same make: to land within the session, ``make
  revb-own-checks`` was started from the same clone beside revision B's sign-off run, and the make was stopped
  once that run had printed its verdict. A stray stop then ended the own-check make before its clock-gate check,
  which ``make revb-clock-gates`` ran alone afterwards. Clock tree (``clk`` 302.5 and 46.6 ps, ``ring_clk`` 113.1
  and 10.8 ps), SLVT 0.8%, Liberty 0.0 ps, scan (8 chains, 14,437 flops, 2,251 bits each), spare check,
  floorplan, reset path 248.1 ps, four-state (775 cycles) and clock gates (12 runs): all PASS. So the release
  build's make itself exited with an error (terminated), and every check that it runs passed in the runs above.
* DRC on revision A with seeds 1, 2 and 3 (``signoff run --only drc --seed N -j 2``, each with its own ``--out``,
  on the release build beside the sign-off run): each **PASS** (3 of 3 items), 2,433 to 2,526 s. Revision B's
  layout was not drawn with other seeds in this release.

What was not run or stays open
------------------------------

* The column checks (``make reva-column-timing``, ``make revb-column-timing`` and the column simulations), the
  touched-endpoint tables, the wire comparisons and the pictures were run on the development build only, whose
  layouts and views the release build reproduced exactly.
* Running two sign-off runs side by side needs more than this machine's 47 GB, so ``make signoff`` runs them one
  at a time.
* The ECO route of the base again stopped with DRT-1231 on ``u_assembler/store[7][19]``, and its make rule routed
  that net again (0 violations).
* CI from clean clones with an empty ``HOME``: on ffa6f7c 8 of 8 steps passed in 2,378 s with the base build
  sharing the machine, and on 0b1dd94, this record's commit, 8 of 8 in 2,852 s with no other run; both over the
  20-minute aim.
