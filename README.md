# Pinios-CPR

Pinios-CPR is a frequency-domain pilot-tone carrier-phase recovery slice for a coherent subcarrier-multiplexed
optical transceiver DSP. It takes two lanes of 10-bit complex samples, transforms overlapping 64-sample blocks with a
radix-4 FFT, measures the phase of two pilot tones, smooths it with a 16-tap LMS-adapted filter that looks four
blocks ahead, rotates every bin by the smoothed phase and transforms back to a 12-bit output stream. Four two-port
64 x 64 register files hold the blocks between the transforms. It is hardened on ASAP7 at 1.125 GHz as one hard
macro of 249.588 x 126.900 um, which the chip places sixteen times in one column.

The block has two revisions, both made in metal only on one base layout, release 1.2's, whose base layers the chip
freezes for the column. Revision A is that layout with `in_ready` gated by the core reset. Revision B also adds the
adaptation hold, bit 5 of `CONTROL`; firmware tells the two apart by writing `hold` and reading it back. `make
signoff` builds the base layout from the frozen RTL and both revisions on it.

![Routed block](runs/img/route_small.png)

## Release 1.4

In release 1.4 both revisions gate `in_ready` with the synchronised core reset. The register behind `in_ready`
clears only at the edge after the synchronised reset rises; the port is the AND of that register and the inverted
synchronised reset, which asserts with the pin, so `in_ready` falls with `rst_n`, within 254 ps at SS (the
interface, section Sample input). The locked testbench's reset checks pass in every run on both revisions' copies.

* **Metal only, on the base**: the frozen RTL and flow scripts stay as they are and rebuild the base layout. The gate
  is a change of its own (`eco/reset`): an RTL patch that make applies to each revision's copy, and two spares of
  cluster 021, an INVx1 and a NOR2x1 beside the reset synchroniser, that drive the port cell of `in_ready`
  (`eco/reset/gates.tcl`). Revision A is the base with this change, revision B the base with the hold change
  (`eco/hold`, release 1.3.1's) and then this one. No cell of the base is added, removed, moved or resized, and M6 to
  M9 with V5 to V8 keep every shape. Revision A routes 6 nets, revision B 131 (release 1.3.1's 125 and these 6),
  with every other net held.
* **Status**: signed off. One `make -j2 signoff SIGNOFF_FLAGS=--release` in a clean clone at commit a68795d, from
  an empty build folder, built the base and both revisions to GDS and gave **SIGNOFF PASS** with the release bars
  for both (31 checks each, the record comparison among them), and every own check passed (revision B's own
  checks ran beside its sign-off run from the same clone, not after it in the same make). The DRC deck passed on
  three more draws of revision A's windows (`runs/2026-12-24-release-1-4.rst`, section Release build).

Release 1.3.1 (commit 6430a4e, tag v1.3.1, record `runs/2026-12-23-release-1-3-1.rst`) and release 1.2 (commit
cab9741) stay buildable from their commits; their metal has no reset gate on `in_ready`.

## Targets and results

Revision A's figures come from the release 1.4 release build at commit a68795d (`runs/2026-12-24-release-1-4.rst`):
its `signoff run --release` (S) and own checks (O) and the testbench in that run (B). The column checks (C), the
two-site timing and the column simulation of revision A's patched RTL (`make reva-column`), ran on the development
build of the same release, whose base and revision layouts are identical to the release build's (same DEF and
netlists). Rows marked 1.2 were not run again on release
1.4 and come from the release 1.2 build of the same base (`runs/2026-12-22-release-1-2.rst`). Figures near the
register files rest on their typical-only model and are estimates.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | setup +16.1 ps worst over both modes and all corners, TNS 0 | S |
| hold, all modes and corners | no violation | +2.9 ps worst (func, FF, `ring_in_data[1]` into the ring's packet address, with the -60 ps neighbour allowance) | S |
| no beat accepted at a `clk` edge after `rst_n` falls | every `clk` edge at least 0.66 ns after `rst_n` falls | `in_ready` low at every edge with `rst_n` low in all 11 runs of the RTL; `rst_n` to `in_ready` 253.9 ps at SS against 488.9 ps | B; O, reset path |
| throughput per lane | at least 0.75 samples a cycle | 0.75 | B, run `workload` |
| latency, sample in to corrected sample out | at most 384 cycles, equal for every sample | 338, equal in every phase of the rate pattern | B, runs `workload`, `rate_phases` |
| starting utilization | 54% | 53.5% for the frozen RTL in the frozen outline | floorplan at RTL freeze |
| die area, frozen outline | at most 31,672.72 um2 | 31,672.7 um2 (249.588 x 126.900 um) | S |
| cells of the base added, removed, moved or resized | 0 | 0 | S, frozen, goals |
| M6 to M9 and V5 to V8 | unchanged | unchanged | S, frozen; `make reva-compare` |
| nets routed | at most the 6 that the patch touches | 6, every other net's wire unchanged | S, frozen, goals |
| equivalence with the resynthesized patched RTL | proved | proved | S, equiv |
| clock insertion and skew at SS | at most 350 ps and 80 ps | clk 302.4 ps and 47.1 ps, ring_clk 113.0 ps and 10.9 ps | O |
| SLVT share of cells | at most 28% | 0.8% | O |
| static IR drop per rail, SRAMs at 2 mW | at most 2%; the block keeps at most 1.0% (goal) | 0.509% (3.56 mV) on VSS, 0.478% on VDD, fed at every M9 pin, register files counted at 8.2 mW | S |
| static IR drop from assumed bumps 50 um apart | estimate, not a sign-off figure | 1.459% on VSS, 1.068% on VDD | 1.2, `--only ir` with `signoff/pinios_cpr_bumps.toml` |
| Liberty views against flat timing | within 10 ps | 0.0 ps on every arc of the early and late views at SS, TT and FF against derated flat timing | O |
| two abutted sites | views within 10 ps of flat timing; no hold violation with 34 ps of chip skew | 7.0 ps; +106.6 ps (chain 0 at FF), met up to 140.6 ps of skew | C, `make reva-column-timing` |
| opposite-edge pin offsets, keep-out | exactly equal; no cell or M1 to M4 metal | equal; keep-out empty | O |
| scan | every chain shifts | 8 chains, 14,425 flops, 2,244 bits each without error | O |
| clock gating on idle lanes | gates shut while idle | 16 gates shut while idle and pulsing while busy in all 11 runs | O, `make reva-clock-gates` |
| spare cells | about 1%; within about 10 um of the control logic, 20 um elsewhere | 1.3% (1,430 cells in 110 clusters, 2 used); 8.78 um and 19.04 um | O, spare check |
| column of sixteen | ring, resets and streams work across the column | every site bit-exact with its own configuration, hop addressing, resets | C |
| DRC, routing | no marker | 0 router markers; 0 deck violations on the default draw and on seeds 1 to 3 | S; `--only drc --seed N` |
| mutants | 85% of 30 and 70% of 20 | 90% and 80% | S |
| coverage | 90% of lines and branches | 99.6% and 99.4% | S |
| power at TT on the workload | no limit | 76.32 mW | S |

Revision B's figures, from its `signoff run` and own checks on the same build, where they differ from revision A's
or are its own:

| target | limit | revision B | from |
| --- | --- | --- | --- |
| core clock at SS | 888.9 ps | setup +16.1 ps (func), +624.3 ps (shift) | S |
| hold, all modes and corners | no violation | +3.3 ps worst (func, FF) | S |
| cells of the base added, removed, moved or resized | 0 | 0 | S, frozen, goals |
| nets routed | at most the 131 that the patches touch | 131, every other net's wire unchanged | S, frozen, goals |
| clock insertion and skew at SS | at most 350 ps and 80 ps | clk 302.5 ps and 46.6 ps, ring_clk 113.1 ps and 10.8 ps | O |
| scan | every chain shifts | 8 chains, 14,437 flops, 2,251 bits each without error | O |
| static IR drop | block at most 1.0% | 0.509% (VSS), 0.478% (VDD) | S |
| two abutted sites | as revision A | 7.0 ps, hold between sites +106.6 ps | C, `make revb-column-timing` |
| mutants, coverage | as revision A | 90% and 80%; 99.6% and 99.4% | S |
| power at TT on the workload | no limit | 76.36 mW | S |

## What is closed and what is open

Closed, each with a passing run or check on the release 1.4 build (`runs/2026-12-24-release-1-4.rst`):

* release 1.4: one `make -j2 signoff SIGNOFF_FLAGS=--release` from an empty build folder in a clean clone at
  a68795d, **SIGNOFF PASS** for both revisions with every own check, and DRC on revision A with seeds 1 to 3;
* the base layout, rebuilt from the frozen RTL and scripts: the specification, the design review's four rounds,
  the reference model and vectors, the flow to GDS with its ECO stage, the supply grid and spare cells, as in
  release 1.2;
* the reset gate's function: the locked testbench's check of `in_ready` at every edge with `rst_n` low passes in
  every run on both revisions' patched copies, with coverage, mutants, the four-state and clock-gate checks and the
  sixteen-site column on each copy;
* revision A's layout: **SIGNOFF PASS** (30 checks); the frozen base layers, pins, pin order, outline and M6 to M9 with V5 to V8,
  0 cells added, removed, moved or resized, 6 nets routed, equivalence with the resynthesized patched RTL, and every
  own check (clock tree, SLVT, Liberty, scan, spares, floorplan, the reset path at 253.9 ps, four-state, clock
  gates);
* revision B's layout: **SIGNOFF PASS** (30 checks) with 131 nets routed, and every own check;
* the documents: specification, interface and integration notes for both revisions; CI runs revision A's
  function checks on its patched copy and revision B's bench and model tests on its own.

Open items and known weaknesses:

* `rst_n` is asynchronous: a fall less than 0.66 ns before a `clk` edge may still let a beat be accepted at that
  edge (the interface, section Sample input). The Liberty views carry no arc from `rst_n` to `in_ready`.
* Two sign-off runs side by side overran the machine's 47 GB, so `make signoff` runs them one at a time.
* In the release build, revision B's own checks ran from the same clone beside its sign-off run, and the make was
  stopped after that run's verdict, so the make's own exit status was not a pass; every check it runs passed. Its
  sequential own checks take about 40 minutes a revision.
* CI takes longer than its 20-minute aim: 2,877 s in its last rehearsal (577587f, clean clone, empty `HOME`, no
  other run on the machine), of which the base's flow through global placement took 2,670 s (synthesis beside the
  function groups, the supply grid, then global placement alone 1,605 s) and the early sign-off run at 8 threads
  204 s. CI on 9a97cc2 passed in 2,358 s.
* The base's ECO route stops with DRT-1231 on the scan-enable pin of `u_assembler/store[7][19]`, on a net that the
  ECO does not touch. The make rule then routes that pin's net again from its guides in a new session, which gives
  0 violations; it happened on every build since release 1.2. The router raises DRT-1231 when the window that takes
  a net holds the pin but none of its access points; why it does so only in the ECO's pass was not found.
* The Liberty check measures the views at the conditions that the derate step used, so it shows that the files are
  right rather than measuring them independently; the two-site timing is the independent test.
* Seven mutants survive the command's draw. None changes a port under legal input (`runs/2026-12-21-function.rst`),
  and the three that hold a clock gate open fail the own clock-gate check.
* Every drop figure counts each register file at 8.2 mW (its Liberty power and the 2 mW that the limits add), where
  the requirements take 2 mW; the drop near the register files, where both worst points lie, is overstated.
* The project's configuration cannot tighten the drop bar in its own `[limits]`: the command refuses it ("already
  set, to another value, by an included file"), though its help says that `[limits]` can tighten a bar. A
  `[[goal]]` of at most 1.0% on `ir_drop_pct` stands in, and the `goals` check gates the verdict on it.
* Spare reach: 18 of the 72 hold buffers and port cells that the routing stage adds to the control logic lie 10.1
  to 14.0 um from a cluster (worst `u_ring/hold11071`). The spare check as first written took them in and failed
  on the release 1.2 build; it now gates on the plan's 6,439 control cells and reports these beside them.
* Fix cost: on estimated wires, 2 of the 736 `clk` control registers (`u_output/saturated`,
  `u_smoother/update_saturated`) would miss setup after a two-gate fix through the nearest spares. Both changes
  used clusters whose reach met their paths; neither needed a fix of that cost.
* Hold at FF is +2.9 ps in the functional mode (+3.3 ps in revision B), which the -60 ps neighbour allowance on
  the ring inputs sets, and +6.5 ps in shift mode on a path into a register file, whose timing rests on its typical-only view.
* The register comparison with the RTL proves all but 15 of 43,893 points, which rest on 20,000 random cycles. The
  DRC deck checks 65 of the 325 windows a run; four draws were run on this layout.
* The release 1.2 `clk` tree is about 15 ps later than release 1.1's (302.4 ps against 286.2 ps with the sign-off
  constraints at SS); a chip balanced for release 1.1 must use the new table in the integration notes, and the M9
  straps moved, so the chip's grid over the column must be redrawn.

## Size

The planned size is the frozen RTL's 113,468 synthesized cells at two lanes (16,066.8 um2 with the register files);
the first estimate was 50,000. The `cells` setting of the specification's limits (100,000) is the base of the
command's size check, not the plan. The routed block of release 1.2 has 113,965 cells, 1,430 of them spares (16,452
um2 of cells, 58.2% utilization by the command's figure, 57.6% at release 1.1) in the frozen outline of 249.588 x
126.900 um.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog and Python 3 with pytest and numpy.

| command | what it does |
| --- | --- |
| `make ci` | the landing checks, side by side: the patched copies, model tests, revision A's function checks with coverage and mutants, its four-state and clock-gate checks, revision B's model tests and bench, the base's flow through global placement with its placement and floorplan checks, early sign-off (this is the test command that CI runs) |
| `make model` | regenerates the vectors in `tests/cases` from the reference model |
| `make test-model` | the model's own tests |
| `make bench` | `signoff run --only lock,design,bench` on revision A |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make views` | the base layout from the frozen RTL, stage by stage, into `build/pinios_cpr` |
| `make own-checks` | the own checks on the base's final database: clock tree, SLVT share, Liberty views, scan flush, spare cells, floorplan and keep-out |
| `make spare-check-faults`, `make spare-reach`, `make spare-map` | the spare check on three faulty databases; the fix cost through the nearest spares; the spare map |
| `make picture` | the layout pictures of the base's routed block in `runs/img` |
| `make -j2 signoff` | the base layout, then both revisions side by side to GDS and the views, then the full `signoff run` and the own checks of revision A and then of revision B (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make reva-src`, `make reva-synth`, `make reva-eco`, `make reva-final`, `make reva-views` | revision A (`revb-` for revision B): the patched copy in `build/reva/src`, its synthesis, the patch and route on the base's final database, GDS and views in `build/reva/layout` |
| `make reva-test-model`, `make reva-bench`, `make reva-xcheck`, `make reva-clock-gates`, `make reva-column` | the function checks on the patched copy: model tests, bench, four-state check, clock-gate check, sixteen sites chained by ring and scan |
| `make reva-signoff`, `make reva-own-checks`, `make reva-touched`, `make reva-compare`, `make reva-column-timing`, `make reva-picture` | the sign-off run and own checks (clock tree, SLVT share, Liberty views, scan flush, spare cells, floorplan, reset path, four-state, clock gates), the touched-endpoint table, the wire comparison with the base, two-site timing, the picture of the change |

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
| `eco/` | the metal revisions: each change's patches and spare-cell connections (`reset/`, `hold/`), the revisions' design descriptions, their make rules and the ECO scripts |
| `signoff/` | sign-off configurations of both revisions, locked limits, the bump-fed drop configuration, and the pending list (empty) |
| `views/` | the hand-off LEF and Liberty views, revision A's generated by `make reva-views`, revision B's in `views/revb/` by `make revb-views` |
| `runs/` | the run table and records |
| `scripts/` | own checks and the CI driver |
