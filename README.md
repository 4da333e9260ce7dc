# Pinios-CPR

Pinios-CPR is a frequency-domain pilot-tone carrier-phase recovery slice for a coherent subcarrier-multiplexed
optical transceiver DSP. It takes two lanes of 10-bit complex samples, transforms overlapping 64-sample blocks with a
radix-4 FFT, measures the phase of two pilot tones, smooths it with a 16-tap LMS-adapted filter that looks four
blocks ahead, rotates every bin by the smoothed phase and transforms back to a 12-bit output stream. It is hardened
on ASAP7 at 1.125 GHz as one hard macro, arrayed sixteen times in a column.

![Placed layout](runs/img/place.png)

## Targets and results

Bench figures are from commit 1b20fd9. Layout figures are from the RTL of commit 9364ef2, which is also the RTL of
1b20fd9: placement from the flow of that commit, clock tree and global route from the scripts of commit f07a70b
(the runs are in `runs/`). Figures near the SRAMs rest on their typical-only model and are
estimates. The design is not signed off: the full `signoff run` has not been run yet.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | placed WNS +3.2 ps, TNS 0 (estimate, no clock tree) | placement of the pipelined RTL |
| throughput per lane | at least 0.75 samples a cycle | 0.75 | bench run `workload` |
| latency, sample in to corrected sample out | at most 384 cycles, equal for every sample | 338, equal in every phase of the rate pattern | bench run `workload`, `rate_phases` |
| starting utilization | 54% | 54.0% (core 245.268 x 122.580 um) | floorplan |
| SLVT share of cells | at most 28% | 0.0% after placement, 0.6% after global route | placement; clock tree and global route |
| clock insertion and skew at SS | at most 350 ps and 80 ps | 333.6 ps and 45.8 ps on global-route wiring (estimate, not yet on extracted parasitics) | second clock tree |
| hold at FF | no violation | +15.0 ps after global route; setup at SS +0.1 ps | second clock tree |
| static IR drop per rail | at most 2% | not run | open |
| Liberty models against flat timing | within 10 ps | not built | open |
| opposite-edge pin offsets | exactly equal | equal on the placed database | `scripts/check_floorplan.tcl` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | `make ci`, function step |
| coverage | 90% of lines and branches | 99.6% and 99.4% | `signoff run --only coverage` |

## What is closed and what is open

Closed: the specification and the review table, the bit-exact reference model and its vectors, the full RTL at two
lanes, the self-checking testbench (all eleven runs pass on the RTL), mutants and coverage, the four-state reset
check, the constraints for both modes, and the flow through detailed placement on the designed floorplan with setup
met at SS.

Open:

* the clock tree meets 350 ps insertion only on global-route estimates (333.6 ps), not yet on extracted parasitics,
  and one tie cell in the rotator breaks the slew limit after global route;
* detailed routing, GDS, the hand-off views (LEF, Liberty at SS, TT and FF), the Liberty accuracy check, IR drop and
  the full `signoff run` in both modes have not been run, so nothing is signed off and `signoff/pending` is not yet
  written from a full run;
* six mutants survive that change no port under legal use (clock gates held open and three unreachable conditions);
  the command's own proof did not finish on them;
* the design is 115,000 cells, 2.3 times the estimate, so the core is 245 x 123 um instead of the planned 168 x 84 um;
* CI takes about 65 minutes against an aim of 20, half of it in timing-driven global placement.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, OpenROAD, Verilator, Icarus Verilog
and Python 3 with pytest and numpy.

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: model tests, function checks with coverage and mutants, four-state check, flow through global placement with its placement and floorplan checks, early sign-off (this is the test command that CI runs) |
| `make model` | regenerates the vectors in `tests/cases` from the reference model |
| `make test-model` | the model's own tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make views` | the flow, stage by stage, into `build/pinios_cpr` |
| `make signoff` | every stage to GDS, then the full `signoff run` and the own checks |

`build/` is the only output folder. Every result is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `sim/` | the SRAM macro's behavioural model |
| `tb/` | the top-level testbench |
| `model/` | the reference model, its vector generator and tests |
| `tests/cases` | generated vectors; `tests/xcheck` the four-state check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | the run table and records |
| `scripts/` | own checks and the CI driver |
