Verification
============

The reference model (``model/cpr_model.py``) is the executable form of the specification's arithmetic. Its own
tests hold it to a floating-point DFT, ``atan2``, cosine and sine and to the review cases, and fail on a wrong
twiddle. It writes the vectors in ``tests/cases``, which the testbench reads.

Testbench
---------

The testbench (``tb/pinios_cpr_tb.sv``) drives ``pinios_cpr`` from the model's vectors and acts as the ring
controller. Every output beat is compared with the model, and the latency of every beat is measured from the edge
that accepted it. At full rate all beats must leave after the same ``L`` cycles, and ``L`` must be at most 384. At
lower rates no beat may leave earlier than ``L``. The workload run prints ``lane_samples_per_cycle`` and
``latency_cycles``.

Every run checks that

* ``in_ready`` is low at every ``clk`` edge at which ``rst_n`` is low and at the two edges after it rises,
  ``out_valid`` is low from the first edge after ``rst_n`` falls, and ``in_ready`` stays low while the ring is held
  in reset;
* ``in_ready`` follows the rate rule exactly, and ``out_valid`` is never high four cycles in a row;
* no block leaves before block ``n + 4`` has been accepted in full;
* ``ring_out_valid`` is low during a ring reset.

The testbench runs on each revision's patched copy of the sources (``make reva-bench``, ``make revb-bench``).

The delay buffer's own assertions (no read and write of one address in a cycle, no word read after it was
overwritten, blocks read in the order written) are in the RTL and are active in every run.

No testbench run checks the clock gates themselves, because the testbench does not reach inside the design and a
gate held open changes no port. The registers behind the gates of the third IFFT stage and of the output unit either
load only under a condition that the gate's enable already covers or are refilled within the block before they are
read, so the mutants that hold those gates open pass every run. ``make clock-gates`` checks the gates in a build of
its own (see Own checks).

A configuration change from block ``K`` is applied by pausing the input after exactly ``24K`` beats, writing the
registers and waiting until ``APPLIED_*`` shows them. Where a change is made while samples flow (bypass, ring reset),
every output block must equal the block of one of two cases, and the output must switch once, within four blocks of
the change.

==========================  ====================================================================================
run                         what it does
==========================  ====================================================================================
``workload``                all of ``full_rate`` from a sender that offers every cycle, bit-exact, both figures,
                            one constant latency; the power workload
``rate_phases``             five segments separated by core resets: a three-in-four sender with its gap in each
                            of the four phases, then a sender offering every cycle, also during the reset
``irregular`` (seeds 1, 2)  ``full_rate`` and ``startup`` at random gaps and ``lms`` in bursts, latency never
                            below ``L``
``bypass``                  ``full_rate_bypass`` and ``bypass_signals``, bit-exact
``ring_traffic``            register map, ``STATUS`` write-1-to-clear, ``PHASE`` readback and snapshot, hop and
                            done handling, packets of 1, 2 and 4 bytes, bypass switched on in mid-traffic
``core_reset``              a core reset alone in mid-traffic after 3 and 4 writes and during a transfer, a beat
                            offered in the first cycle after ``rst_n`` rises, restart bit-exact
``ring_reset``              a ring reset alone in mid-traffic after 1 and 2 writes and during a transfer, a packet in
                            the first cycle after ``ring_rst_n`` rises dropped whole, return to the defaults
``review_cases``            ``corner`` (no saturation flag), ``hop`` and ``hop7``, bit-exact
``pilot_change``            ``pilot_change``, ``slip`` and ``controls`` with changes at block boundaries
``lms``                     ``lms``, then ``lms_saturation``, which must raise the LMS flag
==========================  ====================================================================================

Own checks
----------

============================  ====================================================================================
check                         what it does
============================  ====================================================================================
``make test-model``           the model's tests
``make reva-xcheck``          four-state Icarus run from an all-unknown start: no control output unknown after reset
``check_place.tcl``           the flow through global placement: no unconstrained endpoint, no constraint that
                              matches nothing, legal macros, every supply pin on a net
``check_floorplan.tcl``       utilization, the frozen outline, keep-out free of cells and of M1 to M4 wires and supply
                              shapes, pin sides and equal offsets, macro orientation and position, scan chains,
                              routing layers
``check_clock_tree.tcl``      insertion and skew of ``clk`` and ``ring_clk`` at SS over every register and SRAM
                              clock pin, on the routed block's parasitics (350 ps and 80 ps)
``check_vt_share.py``         SLVT share of the final netlist's cells (28%)
``check_liberty.py``          every constrained arc of the SS, TT and FF early and late views against flat timing of
                              the routed block at the same corner with the sign-off derates (10 ps)
``check_scan.py``             a shift simulation of the final netlist that flushes a pattern through every chain and
                              checks it at ``scan_out``
``make reva-clock-gates``     every testbench run with ``tb/clock_gate_check.sv`` bound in: each of the 16 gates is
                              shut after a core reset until the first beat and after 384 idle cycles, and pulses by
                              the first output beat after each reset
``make reva-column``          sixteen sites chained by ring and scan with the chip's ring controller: hop
                              addressing, read-back in hop order, resets of the column and of one site, every site's
                              stream bit-exact with its own configuration
``make reva-column-timing``   two abutted sites timed flat against the views, both modes, SS, TT and FF, with the
                              neighbour skew in both directions
``check_reset_ready.tcl``     the path from a falling ``rst_n`` through the synchroniser's set to ``in_ready`` at SS
                              with the late derate, timed with the preset and clear arcs enabled (one ``clk``
                              period less the sender's 0.4 ns, 488.9 ps)
============================  ====================================================================================

Each ``reva-`` target has a ``revb-`` twin that runs the same check on revision B's patched copy or layout. ``make
reva-own-checks`` and ``make revb-own-checks`` run the floorplan, clock tree, SLVT, Liberty, scan, spare and
reset-path checks on the revision's final database with its four-state and clock-gate checks, and ``make signoff``
runs them after each revision's full ``signoff run``. The column checks run on their own. Each prints one PASS or
FAIL line and was seen failing on a bad input: the floorplan check on a wrong outline and on a wire or supply shape
added in the keep-out, the clock tree check on the routed block with its four trunk buffers swapped for BUFx2 (427.7
ps), the SLVT check on a netlist with two SLVT cells in three, the Liberty check on an SS view with one setup arc
raised by 50 ps (read as 49.9 ps on the frozen pass's views and as 50.0 ps on the release's), the scan flush with
one scan enable tied low, the clock-gate check on the RTL with the output unit's lane enable held at 1, the column
simulation on a wrong expected word and on a controller that addresses the wrong hop, the column timing with 150 ps
of skew between the sites, and the reset-path check on the base's final database, which has no path from ``rst_n``
to ``in_ready``, and with its bound set to 10 ps.
Two guards inside the flow stop a stage rather than report: the port check of the routing and ECO stages
(``check_ports`` in ``flow/scripts/ports.tcl``) failed on the first port-cell routing database, whose 256 port-cell
supply pins were on no net, and the ECO route's violation count read 49 from a router report with 49 shorts and 0
from a clean one (run record "Port cells and release 1.1").
A miss of an own check stands in ``signoff/pending`` under the script's name.
