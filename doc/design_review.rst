Design review
=============

The plan was reviewed from the requirements and the plan alone, before design work, a second time later from
the same two documents, a third time for release 1.2 and a fourth time for release 1.3. Each row below is a fault
shown with a worked case. The fix is in the specification, the RTL and the reference model, or
for release 1.3 in the patches and scripts of revision B; the last column names the test or run that covers it.
Model tests are in the reference model's test file, testbench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Corner-valued inputs at positions 8, 24, 40 and 56 give 2046+2046j after the first butterfly and 2,893
       after the 45 degree twiddle, beyond a 12-bit stage. A full bin reaches 46,341 and needs 17 bits.
     - high
     - Stages carry 13, 15 and 17 bits and the last rounds by 1/2 into 16 bits, with saturation and a sticky flag at
       every narrowing.
     - model tests ``test_corner_input_stays_within_16_bits`` and ``test_forward_transform_matches_dft``; bench run
       ``review_cases`` on case ``corner`` (bit-exact, no saturation flag in ``STATUS``)
   * - 2
     - With 1/64 in the inverse, a DC input of 511 leaves as 32 after rounding to 12 bits.
     - high
     - The inverse scales by 1/16 in all, so the output is twice the input with one fraction bit.
     - model test ``test_bypass_output_is_twice_the_input``; bench run ``bypass`` on cases ``full_rate_bypass`` and
       ``bypass_signals``
   * - 3
     - Blocks start 48 samples apart, so a pilot on bin 5 ramps by a quarter turn a block and bin 6 sits on the
       unwrap's tie.
     - high
     - The pilot unit removes ``(3km mod 4)`` quarter turns before the unwrap.
     - model test ``test_pilots_off_multiples_of_four_give_a_steady_phase``; bench run ``review_cases`` on cases
       ``hop`` (bins 5 and 6) and ``hop7`` (bins 7 and 57)
   * - 4
     - Block ``m + 8`` overwrites block ``m`` from cycle ``T + 297``, so the pilot-to-read path has about 35 cycles of
       slack; at four lanes every block is overwritten before it is read.
     - high at four lanes, medium at two
     - The latency table carries the buffer bound ``P + S + R < 128`` with the real stage counts. Four lanes are
       refused at elaboration with the reason in the specification.
     - RTL assertions in the delay buffer (no read of a word after it was overwritten, no read and write of one
       address in a cycle, blocks read in order), active in every bench run; the specification's measured latency
       table
   * - 5
     - After an even number of toggle transfers a one-sided reset leaves request equal to acknowledge, so the core
       runs on defaults while the ring reads back the written values.
     - high
     - Four-phase level handshake; the held word is not reset and moves only while request and acknowledge are low;
       the ring re-sends after its reset and whenever the core's configuration-needed level is high.
     - bench runs ``core_reset`` and ``ring_reset`` (after odd and even numbers of writes and in mid-transfer, in
       mid-traffic, checked by ``APPLIED_*`` readback and by the output)
   * - 6
     - Block 0 after a core reset uses overlap samples, an unwrap reference and history taps that were never reset,
       so the weights become unknown.
     - high
     - Overlap, unwrap state and history valid bits are reset; unused taps are left out; the LMS update waits for a
       full window after the reset.
     - bench run ``core_reset`` (bit-exact after a reset in mid-traffic); the four-state Icarus check
       (``make xcheck``)
   * - 7
     - Scan and ring pass between abutted sites through pins with nothing between; at FF with 60 ps of skew the hold
       slack is about -37 ps.
     - high
     - The receiving site takes a minimum input delay of -60 ps on ``ring_in_*`` and ``scan_in`` and pads them.
     - sign-off timing in both modes at SS and FF on the routed block, with the hold slack of ``ring_in_*`` and
       ``scan_in`` in the run record; two abutted sites timed flat (``make column-timing``) in both modes at SS, TT
       and FF with the neighbour skew in both directions

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Averaging two separately unwrapped pilots turns the output by half a turn after one pilot slips by a turn.
     - high
     - The pilots are combined through their wrapped difference from a reference ``d0`` taken at the first block,
       then the combined phase is unwrapped.
     - model test ``test_slip_of_one_pilot_gives_no_half_turn``; bench run ``review_cases`` on case ``slip``
   * - 2
     - Closed clock gates keep the synchronous reset from the transform's counters.
     - high
     - Every gate enable is forced on while the core reset is active, and the reset lasts two edges after the pin
       rises.
     - four-state Icarus check (``make xcheck``); bench run ``core_reset``
   * - 3
     - A short ring reset after an odd number of toggle transfers leaves request equal to acknowledge, so the core
       keeps its old configuration while the ring reads defaults.
     - high
     - Four-phase handshake as in row 5 of the first review.
     - bench run ``ring_reset``
   * - 4
     - A pilot-bin change mixes phases of two pilot pairs in the smoother and turns fifteen blocks by about 97
       degrees.
     - high
     - Each block carries a generation tag; only taps of the same generation are used; the first block with new bins
       restarts the unwrap and the LMS wait.
     - model test ``test_pilot_change_gives_no_phase_error``; bench run ``pilot_change``
   * - 5
     - Leaving out invalid taps scales the phase down after every core reset (500 counts for a phase of 1600).
     - high
     - The smoothed phase is the block's own phase plus the weighted differences of the used taps.
     - model test ``test_steady_phase_after_reset_is_not_scaled_down``; case ``startup``
   * - 6
     - Ring nodes cannot find the start of a packet after one site's ring reset.
     - medium
     - A packet is one unbroken run of valid bytes; after reset a node drops bytes until valid has been low; every
       node ignores writes in packets of the wrong length.
     - bench run ``ring_reset`` (a packet in the first cycle after reset is dropped whole) and ``ring_traffic``
       (packets of two and four bytes change nothing)

Release 1.2 review
------------------

The plan for release 1.2 (spare cells and the block's share of the static drop) was reviewed from the requirements
and the plan alone, in one pass across operation, limits and budgets. The fixes are in the power grid, the spare
cells and the integration notes; the function does not change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The sign-off run feeds every M9 strap as an ideal source, so the drop along the block's own M9 falls in the
       chip's share. At 76 mW in 0.0317 mm2 (2.4 W/mm2), leaving the chip 1.0% does not make 2% in all if M9 stays
       as in release 1.1.
     - medium, high with bumps 50 um apart or coarser
     - M8 and M9, which carry no signals, are 2.0 um wide (the widest that the rules allow) over the whole block, on
       pitches that repeat in every site. A second drop run, fed at a stated bump pattern, gives the chip an
       estimate from bump to cell, with the current per M9 strap.
     - the sign-off run's drop fed at the M9 pins, and the same run fed at the assumed bumps
       (``signoff/pinios_cpr_bumps.toml``) on the release 1.1 and release 1.2 builds, both in the run record
       "Release 1.2" and in the integration notes with the assumption
   * - 2
     - The drop is counted at 8.2 mW per register file (its Liberty power plus the 2 mW of the limits), where the
       requirements take 2 mW: about four times the current at the point that sets the VDD figure, so the grid
       over the register files may be sized for a load nobody set.
     - low to medium
     - The count stays, since the sign-off command adds to the kit's Liberty; it is conservative. The integration
       notes state it beside every drop figure, and the grid was changed where the drop map put the drop, layer by
       layer, not only at the register files.
     - the sign-off run's power report (the register files' counted power) and the drop per rail with its worst
       point, before and after, in the run record "Release 1.2"
   * - 3
     - A spare 20 um away adds about 40 um of wire out and back, about 70 to 80 ps a gate at SS with a small driver,
       and a metal-only change cannot resize cells, so control paths with less slack cannot use the spares.
     - medium
     - Clusters within about 10 um of every row position over the ``clk`` control logic (the delay buffer's
       control in the channel included) and 20 um elsewhere, with two ``BUFx2`` and gates of x1 or x2 drive in each;
       the specification states what a one- and a two-gate fix costs.
     - the own spare check (``make own-checks``: kinds, ties, reach by region), seen failing on faulty databases
       (``make spare-check-faults``); the fix cost on every ``clk`` control register and the count of those that
       keep non-negative slack (``make spare-reach``) in the run record "Release 1.2"; the metal-only change of
       release 1.3 through the nearest spares (release 1.3 review below).

Release 1.3 review
------------------

The plan for release 1.3 was reviewed from the requirements and the plan alone, in one pass across operation,
limits and budgets. Release 1.3 is revision B, which adds the adaptation hold (``hold``, bit 5 of ``CONTROL``) to
the base layout of release 1.2 in metal only, through the spare cells. Ordinary operation showed no fault, because ``hold`` rides with
its block beside the step. The fixes are in the gate-level patch (``eco/hold/gates.tcl``), the patch and routing
stage on the base's final database and revision B's sign-off configuration. No finding eased a requirement.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - \#
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Revision B clocks twelve spare flops that are on no chain. Full scan is required, so revision B's scan checks
       would fail or have to be relaxed, and the smoother's taken ``hold``, which skips the update, would capture an
       uncontrolled value.
     - high
     - Every new register is a spare ``SDFHx1`` stitched in metal into a chain on its own clock, between two
       registers and on the clock leaf of the one after it: the three ``ring_clk`` registers into chain 7, the nine
       ``clk`` registers into chains 1 and 2. Its scan enable is that of the register after it, and its load enable
       is built from logic spares, not from its scan mux. Hold on the new links is mended with spare buffers only.
     - the scan flush (``scripts/check_scan.py``) of revision B's final netlist through all eight chains at the new
       lengths, and the floorplan check on revision B's database, which also traces the chains, both in
       ``make revb-own-checks`` and ``make revb-signoff``; the sign-off command's ``slack`` in the ``shift`` mode
       at SS and FF in revision B's configuration; the clock-gate check on the patched copy (``make revb-clock-gates``)
   * - 2
     - A spare flop's clock pin on an existing leaf, or a tap on an existing data net, adds wire and pin load to
       cells that cannot be resized. A base path that hold repair left a few ps above zero at FF then fails, and a
       stub of 10 to 20 um adds about 12 to 24 ps to every sink of a small driver, while the plan read slack only at
       the update valid.
     - medium
     - Before layout the patch stage lists every tapped net and every clock leaf that gains a flop, with the pin
       load that each gains. After the ECO, setup at SS and hold at FF are read at every existing endpoint of those
       nets and leaves, in the base layout and in revision B. Hold is mended with spare buffers only, on new and existing
       endpoints alike.
     - ``make revb-touched``: setup at SS and hold at FF at every existing load of the tapped nets and joined
       leaves, with the pins that the patch moved off them, on both revisions' final databases and parasitics, one
       corner a session, as a table before and after in the run record "Release 1.3.1: revision B signed off"; ``slack`` in both modes at
       every corner in revision B's sign-off configuration; the clock-tree check (insertion and skew) in
       ``make revb-own-checks``
   * - 3
     - Skipping the update needs valid AND NOT ``hold``, which the spares build only as two stages (NAND2 and
       INV, or INV and NOR2). At 10 um the stated fit gives about 80 to 104 ps at SS, and no cell can be resized if
       the valid's slack is smaller. The plan's cost "per um" was also ambiguous.
     - medium
     - The update valid (``u_smoother/step_valid``) keeps its gates. Only the reset input of its NOR2
       (``u_smoother/_22525_``, pin ``B``) moves from the reset buffer's net to "reset or hold", a spare NAND2 of
       the ``QN`` of the smoother's own ``hold`` flop and an active-low reset net, which has most of a cycle of
       slack. The reset net runs on M6, so it keeps its wires, less the via on the moved pin. The fix cost is stated
       per um from the register to the cluster.
     - ``make revb-touched``, which reads the update valid at SS and FF in both revisions, with its setup slack
       before and after in the run record "Release 1.3.1: revision B signed off"; ``slack`` in revision B's sign-off run; bench run ``hold``
       on cases ``lms_hold`` and ``lms_hold_saturation`` on the patched copy (``make revb-bench``); model tests
       ``test_held_updates_keep_every_weight`` and ``test_release_resumes_adaptation`` (``make revb-test-model``)
   * - 4
     - The frozen comparison kept M6 to M9 only "where the aim holds", so a changed net on M6 beside the
       register files' channel would drop M6 from the comparison and still pass, while the chip plans to cut only
       the lower masks again.
     - low
     - Revision B's ``[frozen]`` table holds placement, the base layers, the pins, the pin order, the outline and
       M6 to M9 with V5 to V8 from the start, and is not widened. The changed nets are routed on M2 to M5, with M1
       and V1 only at pin access, in a scratch session: every other net is special wiring for the global router,
       then a regular net with its own wire for the detailed router, whose incremental mode routes only the nets
       without wires and checks them against every held wire. Only the changed nets' wires are spliced into the
       patched database, and the stage fails if any held net's wire changed.
     - ``frozen`` and ``goals`` in revision B's sign-off run (``make revb-signoff``): M6 to M9 and V5 to V8
       unchanged, 125 nets routed, the 125 that the patch touches; ``routing`` passes;
       ``make revb-compare`` and the run record's list of the layers that the change's wires use. The first
       release 1.3 build kept the held nets special in the detailed router too, which does not weigh a new
       wire's corners against special wiring: 50 corner-spacing errors, and the router pass that cleared them
       moved 45 held nets (run record "Release 1.3")
   * - 5
     - A used spare renamed to its RTL register's name may read, in a comparison by name, as a cell removed and a
       cell added at one place, and the own spare check would find the spare missing and its ties gone.
     - low
     - Decided by a trial of one spare against the frozen comparison: used spares keep their spare names. The
       crossing entries name ``spare_050_sdfh`` (configuration word bit 17) and ``spare_032_sdfh`` (status word
       bit 39) beside the RTL names, and the spare check takes the patch stage's list of used spares and checks
       that every other spare is still tied and open.
     - the naming trial, ``signoff run --only frozen`` with its own ``--out`` on two copies of the patched
       database: with ``spare_041_sdfh`` renamed to its register's name it failed (``fail placement: 1 changes:
       spare_041_sdfh (removed)``), with the spare names kept it passed (13 of 13 items); ``frozen``, ``equiv``,
       ``rtl`` and ``crossings`` in revision B's sign-off run; the spare check in ``make revb-own-checks``
