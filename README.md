# Pinios-CPR

Pinios-CPR is a frequency-domain pilot-tone carrier-phase recovery slice for a coherent subcarrier-multiplexed
optical transceiver DSP. It takes two lanes of 10-bit complex samples, transforms overlapping 64-sample blocks with a
radix-4 FFT, measures the phase of two pilot tones, smooths it with a 16-tap LMS-adapted filter that looks four
blocks ahead, rotates every bin by the smoothed phase and transforms back to a 12-bit output stream. It is hardened
on ASAP7 at 1.125 GHz as one hard macro, arrayed sixteen times in a column.

![Placed layout](runs/img/place.png)

## Targets and results

Figures are from commit FIGURES_COMMIT unless a row says otherwise. "Estimate" marks figures that rest on the SRAM's
typical-only model.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | placed WNS +1.6 ps (estimate) | run 2026-12-21 placement |
| throughput per lane | at least 0.75 samples a cycle | 0.75 | bench run ``workload`` |
| latency, sample in to corrected sample out | at most 384 cycles, equal for every sample | 340, equal at full rate | bench run ``workload`` |
| starting utilization | 54% | 54.0% | floorplan |
| SLVT share of cells | at most 28% | 0.2% after placement | run 2026-12-21 placement |
| hold at FF | no violation | not yet timed on a clock tree | open |
| clock insertion and skew at SS | at most 350 ps and 80 ps | not yet built | open |
| static IR drop per rail | at most 2% | not yet run | open |
| Liberty models against flat timing | within 10 ps | not yet built | open |
| opposite-edge pin offsets | exactly equal | equal on the placed database | ``scripts/check_floorplan.tcl`` |

## What is closed and what is open

Closed: the specification and the review table, the bit-exact reference model and its vectors, the full RTL at two
lanes, the self-checking testbench (all eleven runs pass on the RTL), the four-state reset check, the constraints for
both modes and the flow through detailed placement on the designed floorplan.

Open: the clock tree, routing, GDS, the full sign-off run, the hand-off views and the Liberty accuracy check. The
design is not signed off. Items that the sign-off command reports as failing stand in ``signoff/pending``.

## Using the repository

The project needs these installed tools: the ``signoff`` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, OpenROAD, Verilator, Icarus Verilog
and Python 3 with pytest and numpy.

| command | what it does |
| --- | --- |
| ``make ci`` | the landing checks: model tests, function checks with mutants, four-state check, flow through global placement, early sign-off (this is the test command that CI runs) |
| ``make model`` | regenerates the vectors in ``tests/cases`` from the reference model |
| ``make test-model`` | the model's own tests |
| ``make bench`` | ``signoff run --only lock,design,bench`` |
| ``make xcheck`` | four-state Icarus run: no control output unknown after reset |
| ``make synth``, ``make floorplan``, ``make place`` | the flow, stage by stage, into ``build/pinios_cpr`` |

``build/`` is the only output folder. Every result is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| ``doc/`` | specification, interface, design review, integration notes |
| ``rtl/`` | the RTL, one module per file |
| ``sim/`` | the SRAM macro's behavioural model |
| ``tb/`` | the top-level testbench |
| ``model/`` | the reference model, its vector generator and tests |
| ``tests/cases`` | generated vectors; ``tests/xcheck`` the four-state check |
| ``constraints/`` | SDC for the ``func`` and ``shift`` modes |
| ``flow/`` | synthesis settings and the flow's own Tcl stages |
| ``signoff/`` | sign-off configuration, locked limits, pending items |
| ``runs/`` | the run table and records |
| ``scripts/`` | own checks and the CI driver |
