# Pinios-CPR

Pinios-CPR is a frequency-domain pilot-tone carrier-phase recovery slice for a coherent subcarrier-multiplexed
optical transceiver DSP. It takes two lanes of 10-bit complex samples, transforms overlapping 64-sample blocks with a
radix-4 FFT, measures the phase of two pilot tones, smooths it with a 16-tap LMS-adapted filter that looks four
blocks ahead, rotates every bin by the smoothed phase and transforms back to a 12-bit output stream. Four two-port
64 x 64 register files hold the blocks between the transforms. It is hardened on ASAP7 at 1.125 GHz as one hard
macro of 249.588 x 126.900 um, which the chip places sixteen times in one column.

![Routed block](runs/img/route_small.png)

## Release 1.1

Release 1.1 is commit fb5e38b, built from a clean checkout to GDS and the hand-off views by
`make signoff SIGNOFF_FLAGS=--record` (the clone was moved forward from 64c7f78 on the way; every stage from routing
on ran at fb5e38b, and no input of the earlier ones differs), which gave **SIGNOFF PASS** (29 checks passed) and
every own check PASS, then `signoff run --release` on the same build, which gave **SIGNOFF PASS** with the release
bars (30 checks passed). On the same build the two abutted sites' timing passes: the views agree with flat timing within 6.9 ps on
every link, mode and corner (`make column-timing`). The design is signed off: no target is open
(`runs/2026-12-22-port-cells-release.rst`).

Release 1.0 (commit 77fbf6a) had left that comparison open at 25.5 ps on the `ring_valid` link, against 10 ps. Release
1.1 gives every signal pin one port cell beside it, which the later repairs leave alone. Later commits change only
the README, documents, run records, and the script that measures the integration notes' clock table.

## Main after release 1.1: release 1.2 under way, not signed off

Main now changes the base layers for release 1.2, which is not yet built or signed off. The figures in this README
stay those of release 1.1, which remains buildable from fb5e38b (`git checkout fb5e38b && make signoff`).

* Spare cells for metal-only changes (`flow/scripts/spares.tcl`, plan in `flow/scripts/spare_plan.tcl`): 110
  clusters of 13 cells each (1,430 cells, 1.3% of the placed cells), inserted after global placement on a diamond
  lattice, each with an SDFHx1 and a DFFASRHQNx1 flop, NAND2x1, NOR2x1, INVx1, INVx2, two BUFx2, AOI22x1, OAI22x1,
  XOR2x1 and a TIELO/TIEHI pair that holds every spare input; outputs open. The combinational spares and the tie
  nets are dont_touch; the flops are not (the clock tree builder stops on a dont_touch flop) and join no scan chain.
  The spare check (`scripts/check_spares.tcl`, in `make own-checks`) passed on the placed database of this flow:
  control logic within 8.78 um of a cluster (limit 10), every row position within 19.04 um (limit 20). It was seen
  failing on a copy with cluster 005 removed and on one with a spare connected (`make spare-check-faults`). A used
  spare must be named in `flow/spares_used.txt`.
* Supply grid (`flow/scripts/pdn.tcl`): M8 and M9 straps at the rules' largest width of 2.0 um, the M8 pitch of
  6.345 um dividing the site height; M5 strap pairs at the row ends beside the register files; the register files'
  macro grid gets its own M6 and M7. On the release 1.1 layout with only the grid rebuilt, the sign-off drop scripts
  read 3.34 mV (0.48%) on VDD and 3.56 mV (0.51%) on VSS, against 10.8 and 12.0 mV; these are prototype figures, not
  a sign-off run. The configuration adds a goal of at most 1.0% drop per rail, under the limits' 2%.
* A bump-fed drop estimate (`signoff/pinios_cpr_bumps.toml`, written by `scripts/make_bump_config.py` for an assumed
  bump pattern) is kept out of the sign-off configuration.

A CI rehearsal on a clean clone of 7c8ee5c with an empty environment passed all six steps (1,205 s, beside a
clock-tree run). Not yet done for release 1.2: the routed layout, the sign-off run with the new grid and spares, the views, the run
record and the integration notes' spare map and drop figures.

## Targets and results

Figures are from the release 1.1 build (`runs/2026-12-22-port-cells-release.rst`): its
`make signoff SIGNOFF_FLAGS=--record` at commit fb5e38b, that is the full `signoff run` (S) and the own checks (O),
the testbench in that run (B), and the column checks (C): the two-site timing on the same build and the column
simulation of the frozen RTL (`runs/column.txt`). Figures near the register files rest on their typical-only model
and are estimates.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | setup +17.3 ps worst over both modes and all corners, TNS 0 | S |
| hold, all modes and corners | no violation | +2.9 ps worst (func, FF, `ring_in_data[1]` into the ring's packet address, with the -60 ps neighbour allowance) | S |
| throughput per lane | at least 0.75 samples a cycle | 0.75 | B, run `workload` |
| latency, sample in to corrected sample out | at most 384 cycles, equal for every sample | 338, equal in every phase of the rate pattern | B, runs `workload`, `rate_phases` |
| starting utilization | 54% | 53.5% for the frozen RTL in the frozen outline | floorplan at RTL freeze |
| die area, frozen outline | at most 31,672.72 um2 | 31,672.7 um2 (249.588 x 126.900 um) | S |
| clock insertion and skew at SS | at most 350 ps and 80 ps | clk 286.2 ps and 45.6 ps, ring_clk 111.3 ps and 11.4 ps | O |
| SLVT share of cells | at most 28% | 0.9% | O |
| static IR drop per rail, SRAMs at 2 mW | at most 2% | 1.71% (12.0 mV) on VSS, 1.54% on VDD, fed at every M9 pin | S |
| Liberty views against flat timing | within 10 ps | 0.0 ps on every arc of the early and late views at SS, TT and FF against derated flat timing; 6.9 ps worst on the links between two abutted sites | O; C, `make column-timing` |
| hold between abutted sites, 34 ps of chip skew | no violation | +107.6 ps (chain 0 at FF); met up to 141.6 ps of skew | C, `make column-timing` |
| opposite-edge pin offsets, keep-out | exactly equal; no cell or M1 to M4 metal | equal; keep-out empty | O |
| scan | every chain shifts | 8 chains, 14,425 flops, 2,244 bits each without error | O |
| clock gating on idle lanes | gates shut while idle | 16 gates shut while idle and pulsing while busy in all 11 runs | O, `make clock-gates` |
| column of sixteen | ring, resets and streams work across the column | every site bit-exact with its own configuration, hop addressing, resets | C, `make column` |
| DRC, routing | no marker | 0 router markers; 0 deck violations on the default draw and on seeds 1, 2 and 3 | S; `--only drc --seed` |
| mutants | 85% of 30 and 70% of 20 | 90% and 80% | S |
| coverage | 90% of lines and branches | 99.6% and 99.4% | S |
| power at TT on the workload | no limit | 76.3 mW (register files 32.8, clock 8.0, leakage 0.6) | S |

## What is closed and what is open

Closed, each with a passing run or check in the release 1.1 build:

* the specification, the design review (every case of both rounds names a passing test or run), the reference model
  and its vectors, the full RTL at two lanes (frozen at e16e60d), the self-checking testbench, coverage, mutants,
  the four-state reset check and the clock-gate check;
* constraints for both modes and the crossings; the flow from synthesis to GDS with a designed clock tree, scan
  chains ordered along it, one protected port cell beside every signal pin, hold repaired after global route and an
  ECO stage on the routed wires;
* the own checks: clock insertion and skew, SLVT share, the Liberty views against derated flat timing, the scan
  flush, the floorplan and keep-out, four-state reset and clock gates;
* the column: two abutted sites timed flat and through the views (`make column-timing`), and the sixteen-site
  column simulation (`make column`);
* the hand-off views by make, committed in `views/` and compared by the sign-off run, and the integration notes;
* CI: rehearsals on clean clones with an empty environment passed all six steps on fb5e38b (1,333 s, while a
  routing run shared the machine) and on 09a92ec (1,299 s, beside three DRC runs); on e2097cf, with the machine to
  itself, 1,190 s, within the 20-minute aim.

Open items and known weaknesses (none is a target that is missed):

* The ECO's detailed route stops with DRT-1231 on the scan-enable pin of one assembler flop, on a net that the ECO
  does not touch. The make rule then routes that pin's net again from its guides in a new session, which gives 0
  violations; it happened on both builds of this layout. The router raises DRT-1231 when the window that takes a net
  holds the pin but none of its access points; why it does so only in the ECO's pass was not found.
* The Liberty check measures the views at the conditions that the derate step used, so it shows that the files are
  right rather than measuring them independently; the two-site timing is the independent test.
* Seven mutants survive the command's draw. None changes a port under legal input (`runs/2026-12-21-function.rst`),
  and the three that hold a clock gate open fail the own clock-gate check.
* The static drop of 1.71% leaves 0.29% of the 2% per rail to the chip's grid. The run counts each register file at
  8.2 mW (its Liberty power and the 2 mW that the limits add), where the requirements take 2 mW.
* Hold at FF is +2.9 ps on a ring input path, which the -60 ps neighbour allowance sets, and +6.8 ps in shift mode
  on a path into a register file, whose timing rests on its typical-only view.
* The register comparison with the RTL proves all but 15 of 43,893 points, which rest on 20,000 random cycles. The
  DRC deck checks 65 of the 325 windows a run; four draws were run on this layout.

## Size

The planned size is the frozen RTL's 113,468 synthesized cells at two lanes (16,066.8 um2 with the register files);
the first estimate was 50,000. The `cells` setting of the specification's limits (100,000) is the base of the
command's size check, not the plan. The routed block has 112,568 cells (16,265 um2 of cells, 57.6% utilization
with taps and register files) in the frozen outline of 249.588 x 126.900 um.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog and Python 3 with pytest and numpy.

| command | what it does |
| --- | --- |
| `make ci` | the landing checks, side by side: model tests, function checks with coverage and mutants, four-state check, clock-gate check, flow through global placement with its placement and floorplan checks, early sign-off (this is the test command that CI runs) |
| `make model` | regenerates the vectors in `tests/cases` from the reference model |
| `make test-model` | the model's own tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make clock-gates` | every testbench run with a watcher in each clock gate: shut while idle, pulsing while busy |
| `make column` | sixteen sites chained by ring and scan, report in `runs/column.txt` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make views` | the flow, stage by stage, into `build/pinios_cpr` |
| `make own-checks` | the own checks on the final database: clock tree, SLVT share, Liberty views, scan flush, floorplan and keep-out, four-state check, clock gates |
| `make column-timing` | two abutted sites timed flat and through the views |
| `make picture` | the layout pictures of the routed block in `runs/img` |
| `make signoff` | every stage to GDS and the views, then the full `signoff run` and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`build/` is the only output folder. Every result is rebuilt from the committed files. The hand-off views of the
release (LEF abstract, late and early Liberty at SS, TT and FF) are also committed in `views/`, and the sign-off run
compares them with the ones just built. The chip team's notes are in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, verification, integration notes |
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the register file and the clock gate |
| `tb/` | the top-level testbench, the clock-gate watcher and the column simulation |
| `model/` | the reference model, its vector generator and tests |
| `tests/` | generated vectors in `cases/`, the four-state check in `xcheck/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configuration, locked limits, and the pending list when an item is open (none at release 1.1) |
| `views/` | the release's hand-off LEF and Liberty views, generated by `make views` |
| `runs/` | the run table and records |
| `scripts/` | own checks and the CI driver |
