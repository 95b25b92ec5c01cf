# todorokite-trs

todorokite-trs is the any-hit texture request stager of a GPU shader core. It takes two ray hits a cycle from
the ray-traversal unit, computes an isotropic texture gradient for each in two six-stage lanes, packs lanes
that share a texture handle into four-slot sampler messages, and scatters the sampler's RGBA returns into
four per-warp context banks, which drain to the register file four lanes a beat. Settings and counters sit
behind an AHB-Lite subordinate on the 400 MHz fabric clock. It is hardened as one flat ASAP7 macro,
`todorokite_trs`, at 1.10 GHz, with 20 staging entries and five register-file macros.

![Routed layout, run P19](runs/p19-routed.png)

**Status: release 1.1 is released: tag `v1.1`, commit `19356cc`, signed off with `--release` in the release run P25.**
Release 1.1 adds the AHB ERROR response for unmapped offsets (doc/interface.rst, "An access to an
unmapped address") as an ECO on release 1.0's final database, with a hold repair to +5 ps at FF
and the fixes of the review of release 1.0 (doc/design_review.rst, R4-1 to R4-3). Release 1.0's
RTL, bench and flow stay as they were, so `make` still rebuilds its database, and P20 did so on a
new build machine with views equal to `views/` byte for byte. The ECO is a script stage on that
database (eco/), with its RTL and bench changes as patches in eco/ and a sign-off configuration of
its own, `signoff/todorokite_trs_eco.toml`. `make -j2 signoff` builds and signs off both releases, and release 1.2 beside them (below).
P22 ran the ECO stages on P20's database in the project's checkout, routing only the nets that the
ECO changed. The release run P25 (`make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` at `19356cc`,
after `git clean -xdf` and from an empty build folder) gave SIGNOFF PASS for release 1.0 (30 passed)
and for release 1.1 (31 passed) in one run of 2 h 44 min, with every own check of both passing and
the record check holding every figure to release 1.0's rows from P20 and release 1.1's from P22
([runs/p25-release-1-1.rst](runs/p25-release-1-1.rst)).
Figures below name their run.

**Release 1.2, the 1.20 GHz speed grade, is in progress and not signed off.** It is release 1.1's
RTL implemented again from synthesis at 833 ps in release 1.1's outline, pins, pin order, macro
places and supply pins (doc/spec.rst, "Speed grade 1.20 GHz"). Its section below says what has
run and what is open.

Release 1.0 is tag `v1.0`, commit `458cfbe` (RTL frozen at `f082466`), signed off at P19 with
`--release` (30 passed), in two invocations, because sign-off refuses `--record` together with
`--release`. Its figures below are P19's unless a row names another run.

## Release 1.2 (in progress)

The grade is built by release 1.0's stage scripts with the grade's settings (flow/grade.mk) into
`build/release_1_2/`, closed by a route-preserving ECO built from release 1.1's ECO steps, and signed
off twice on one database: `signoff/todorokite_trs_1200.toml` at 833 ps with the grade's locked
limits, and `signoff/todorokite_trs_1200_sheet.toml` against the sheet's 1.10 GHz limits.
`make -j2 signoff` builds it at seven threads beside release 1.0's and 1.1's flow and sign-off, each
branch to its end whatever the other does, and then signs it off where its flow finished; P36 and
P37 ran it ([record](runs/p36-p37-signoff-branches.rst)).

| Run | What it showed |
|---|---|
| P26 | Release 1.1's routed database at 833 ps: -56.6 ps worst (`drn_ready` into the drain's head beat), 1,068 failing endpoints, -17.8 ns ([record](runs/p26-grade-gap.rst)) |
| P27 | Release 1.0's settings at 833 ps: placed +0.4 ps, -10.0 ps after the tree, 0 DRC after routing, but 56.5% utilization at the tree and 56.9% at the end, and -12.2 ps / -10.5 ps after release 1.0's ECO, which lays every net again ([record](runs/p27-p32-grade-area.rst)) |
| P28 to P31 | `BUFx2` port buffers (-39 um2) and `HB1xp67` hold cells (-39 um2 of hold repair) are taken into the grade. Global placement without its kept buffers saved 36 um2 but lengthened the wires by 30%, and P31, which had it, did not finish its detailed route in 2 h 50 min, so it was dropped |
| P32 | The grade with `BUFx2` port buffers and `HB1xp67` hold cells, at seven threads: placed -0.1 ps, -10.2 ps after the tree at 56.2% utilization (release 1.0: 55.8%), +11.7 ps of setup at global route; its detailed route was stopped in its first iteration when the session's time ran out |
| P34 | P32's settings again: placed as P32. Before hold repair on its tree, 773 scan inputs missed 5 ps of hold at FF, each on a chain link between two clock leaf nets, and none of the 4,022 links within one leaf did ([record](runs/p34-p35-scan-order.rst)) |
| P35 | The grade as `flow/grade.mk` now builds it, with the scan chains taken one clock leaf at a time after the tree: 8,079.4 um2 and 55.5% after the tree (118 um2 and 0.7 points under P32), -7.6 ps; routed with 0 violations in 2 h 18 min; the closing ECO's first round took setup from -12.7 to +3.3 ps and hold from -3.1 to +7.0 ps on the extracted wires. Its route of the changed nets, the second round, the final stage, the views and sign-off had not finished |
| P36 | `make -j2 signoff` at `38fb700`: release 1.0 signed off while the grade's closing ECO stopped in its second round with RSZ-0074, raised while the setup repair tried to remove a buffer whose net's global route reached one of its three loads ([record](runs/p36-p37-signoff-branches.rst)) |
| P37 | `make -j2 signoff` at `a18f965` in P36's build folder, with the closing ECO's setup repair by threshold and pin swaps only: releases 1.0 and 1.1 signed off again; both closing rounds of the grade ran through (+1.4 ps of setup and +7.0 ps of hold after the second round's timing step), and its final stage read -3.5 ps of setup and +5.4 ps of hold at 55.8% utilization. Its own checks and the drop-in check passed; sign-off at 833 ps failed on setup (-3.3 ps at SS on 4 of 20,310 endpoints, 10.5 ps in all) and on the missing committed views and record rows, and against the sheet's 1.10 GHz limits only on the missing record rows (setup +72.7 ps). Make ended with status 2 after 2 h 50 min ([record](runs/p36-p37-signoff-branches.rst)) |

CI now also checks the grade's lock and design description in both configurations and the drop-in check's failure test; `.ci/run` from a fresh clone of `952f816`, with an empty home folder and a plain PATH, passed 18 checks in 19 min 13 s.

![The grade's routed layout, run P35](runs/p35-routed.png)

Open for release 1.2, so `make -j2 signoff` still ends with status 2: its setup at 833 ps, which
sign-off read at -3.3 ps at SS on P37's views (4 of 20,310 endpoints, from `msg_ready`), since the
closing ECO's setup repair, limited to threshold and pin swaps, stopped at +1.4 ps before its second
route; the views in `views/release_1_2/`, whose absence fails sign-off's `rebuilt` check; its rows in
`runs/signoff.csv`, whose absence fails the `record` check in both configurations; and the release
run. On P37 its own checks and the drop-in check passed, utilization 55.8% among them. The
leaf-ordered chains lengthened the scan wires from 16,244 um to 25,710 um; P36's detailed route of
the grade took 1 h 24 min beside release 1.0's, and P35's 2 h 18 min with a CI run beside it for
its first 80 minutes, where P27's took 61 min.

## Release 1.1

![Release 1.1's cells on P22's final layout: the ERROR logic in green by the south edge, hold buffers in yellow](runs/p22-eco.png)

The ECO runs as make stages in `build/release_1_1/` after release 1.0's final stage. On P22 they
took 47 min at eight threads, most of it in the detailed route:

| Stage | What it does | P22 |
|---|---|---|
| Sources | Copies the RTL and bench and applies `eco/trs_ahb_regs.patch` and `eco/tb.patch`; the patched RTL is synthesized with release 1.0's settings as equiv's reference | 47,681 cells |
| Functional (eco/functional.tcl) | Removes the tie of `ahb_hresp`, adds two scan flops at the end of chain 20 on an existing `hclk` leaf and seven gates by the south edge, legalized with every start cell locked | 9 added, 1 removed, 23 nets changed |
| Timing (eco/timing.tcl) | Hold repair at FF to 7 ps on release 1.0's extracted wires, setup kept above 20 ps, then fill | 413 buffers, 822 nets changed, 1 min |
| Route (eco/route.sh) | Detailed route of the changed nets with every other wire kept; a net whose pin stops the router (DRT-1231) loses its wire too and the route starts again | 847 nets cleared, first attempt, 0 violations, 30 min |
| Retouch | Hold repair to 6 ps on the route's extracted wires, routed the same way if it adds buffers | none needed (+6.5 ps) |
| Final and views | Release 1.0's final stage and view recipes on the ECO's database; LEF and Liberty committed in `views/release_1_1/` | 3 min, 7 min |

| Release 1.1 figure (P22, sign-off unless named) | Limit or goal | Result |
|---|---|---|
| Setup at SS, func / shift | at least +19.0 ps (release 1.0's) | +19.4 ps / +2,328.5 ps |
| Hold at FF, func / shift | at least +5 ps | +6.5 ps / +6.5 ps |
| Setup and hold at TT, func | | +96.4 ps, +11.2 ps |
| ECO size (`frozen`) | goals in the configuration | 422 cells added, 1 removed, 0 resized, 0 moved, 1,045 nets rerouted |
| Start cells moved or removed, ports, pins, pin order, outline (`frozen`) | none but the tie | none but the tie |
| Utilization | 55.5% to 56.5% (own check) | 56.3% |
| Equivalence to the patched RTL's synthesis, and RTL check | | pass, pass |
| Patched bench, coverage, mutants | | 12 runs pass, 100% of lines and branches, 29 of 30 and 19 of 20 |
| IR drop, power at TT | 2% per rail | 0.80%, 54.8 mW (estimates) |
| Routing, DRC, LVS | no violation | 0, 0, pass |

Sign-off of release 1.1 on P22 (`make eco-signoff SIGNOFF_FLAGS=--record`, which wrote its rows of
`runs/signoff.csv`) gave **SIGNOFF PASS todorokite_trs_eco: 30 passed**, and every own check on the
ECO's database and netlist passed. The goal on rerouted nets was then set to 1,700, twice the nets
whose wires the route clears. The worst hold path at FF moved from `u_intake.beat[0][28]_reg/SI`
(+0.8 ps, release 1.0) to `u_stage_rf.g_entry[3].stored[84]_reg/SI` (+6.5 ps); the worst setup
path, `drn_ready` into `u_drain.head_beat[110]_reg`, keeps its wires and its slack. P21 routed every
signal net again and is recorded in [runs/p20-p21-release-1-1.rst](runs/p20-p21-release-1-1.rst),
P22 in [runs/p22-eco-route.rst](runs/p22-eco-route.rst). P24, and then the release run P25, repeated
every one of these figures with `--release`, and the record check held them to P22's rows
([runs/p23-p24-release-1-1.rst](runs/p23-p24-release-1-1.rst), [runs/p25-release-1-1.rst](runs/p25-release-1-1.rst)).
In P25 the ECO's stages took 1 h 11 min: 24 s functional, 1 min 10 s timing, 26 min 46 s route
(first attempt, 0 violations), 3 min 13 s retouch (nothing added), 4 min final, and 35 min 30 s for
views, reference synthesis, sign-off and own checks.

## Release 1.0

`make views` builds the hand-off views from the final database into `build/views/`, and
`make signoff` builds them too. The LEF and both Liberty models are committed in `views/`; they come
from P18, and P19 rebuilt them byte for byte (sign-off's rebuilt check). GDS, netlists, SPEF and SDC
are built, never committed. doc/integration.rst tells how to place, power, clock and time the
block, with its figures from P19 (`make integration-figures`).

| View (P19) | What it is | Size |
|---|---|---|
| `build/views/todorokite_trs.gds` | Layout with the kit's cell layouts; register files as empty cells | 93.2 MB |
| `views/todorokite_trs.lef` | Abstract: die size, signal pins, M9 supply pins, obstructions | 216 kB |
| `build/views/todorokite_trs.v`, `.pg.v` | Final netlist, and with supplies for the parent's LVS | 16.8 MB, 24.5 MB |
| `build/views/todorokite_trs.max.spef`, `.min.spef` | Extracted parasitics (one rule set, so the same extraction) | 103 MB each |
| `build/views/todorokite_trs.{func,shift}.{ss,ff}.sdc` | Stand-alone constraints by mode and corner | 4 to 5 kB each |
| `views/todorokite_trs_ss.lib`, `_ff.lib` | Liberty timing models (no internal paths, no power; register-file figures are estimates) | 1.15 MB each |

To build them from a clean checkout: link `build/` to an empty folder outside the checkout and run
`make -j2 signoff NUM_THREADS=8`, or `make views` for the views alone. That builds and signs off
release 1.2 as well, beside releases 1.0 and 1.1; before release 1.2 was added, `make signoff
NUM_THREADS=8` took 2 h 44 min and 21.4 GB in P25 (1 h 33 min for release 1.0 with its sign-off and
own checks, then 1 h 11 min for release 1.1's ECO, its sign-off and own checks). With release 1.2's
flow beside them, two detailed routes of about 20 GB each can run at once. `make check-views` holds them to each other and to the flat block's timing.

## Targets and results

Figures come from the run named. Runs are listed in [runs/README.rst](runs/README.rst), and P18 and
P19 are recorded in [runs/p18-p19-release.rst](runs/p18-p19-release.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 909 ps, slack at least 0 | +19.0 ps (sign-off) | P19 |
| Hold at FF | slack at least 0 | +0.8 ps (sign-off, register-file paths are estimates) | P19 |
| Fabric clock, 400 MHz | 2.5 ns | met (sign-off) | P19 |
| Scan shift, 200 MHz | 5 ns | setup +2.33 ns at SS, hold +0.8 ps at FF (sign-off, `scan_en` timed) | P19 |
| Slew and capacitance | library limits (0.32 ns) | no pin over (sign-off) | P19 |
| Throughput, 32-lane warp accepted | at most 16 cycles | 16 (`warp_accept_cycles`) | sign-off bench, P19 |
| Drain of a 32-lane warp | at most 8 beats | 8 (`drain_cycles`) | sign-off bench, P19 |
| Return to context bank | at most 4 cycles | 3 edges, RTL assertion held in every bench run | sign-off bench, P19 |
| SLVT share of cells | at most 28% | 2.08% of 53,204 cells (own check) | P19 |
| Utilization | 56% of the core | 56.07% (sign-off), inside the own check's 55.5% to 56.5% | P19 |
| Outline | 1.3 : 1, fixed at freeze | 154.440 x 118.800 um die, 18,347.5 um², at the die-area goal (sign-off) | P19 |
| Static IR drop | 2% per rail | 0.80% (5.6 mV, sign-off, estimate: SRAM power from Liberty and the sheet's 1.5 mW) | P19 |
| Power at TT, workload | reported | 54.8 mW, 19.9 mW of it in the macros (sign-off, estimate) | P19 |
| Routing and DRC | no violation | 0 router, 0 deck violations (sign-off) | P19 |
| LVS | clean | pass (sign-off) | P19 |
| Staging-file clock gates | one per entry | 20 entries, 20 gates (own check on the final database) | P19 |
| Scan shift simulation | every chain | 21 of 21 chains (own check on the final netlist) | P19 |
| Four-state reset simulation | no unknown control output | 26 of 26 (own check) | P19 |
| Hand-off views | agree with each other and the block | all 70 items (own check); rebuilt equal to `views/` (sign-off) | P19 |
| Placed standard cells | about 50,000 | 53,204 (taps and fill apart) | P19 |
| Coverage | 90% lines and branches | 100% and 100% (sign-off) | P19 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (sign-off) | P19 |

## Closed and open

Closed: the specification, interface and review tables (the reviews of the landed design and of
release 1.0 included), the reference model, the RTL (frozen), the testbench, constraints by mode,
the flow to GDS with scan, clock tree, routing, ECO and final views, the fixed outline, coverage,
mutants, the scan shift simulation, the own checks with their failure tests, the hand-off views with
their check and the integration notes, and release 1.0 (P19, sign-off with `--release`). For release
1.1: the ERROR response specified and patched into the RTL and bench (eco/), the ECO stages on
release 1.0's database with a route of the changed nets alone, the configuration
`signoff/todorokite_trs_eco.toml` with its `[frozen]` table and goals, `make signoff` building and
signing off both releases, the view and own checks on the ECO's database, `scan_en` timed against
`hclk` in shift (R4-1), hold at FF to +6.5 ps with setup +19.4 ps (R4-2), and a formal test of
mutant 105 (R4-3), in P20 and P22, and the release run P25 at `19356cc` (tag `v1.1`), in which both
configurations passed with `--release`. CI, with release 1.1's bench and the mutant 105 proof, passed 14
checks on `c24a124` in 25 min (beside P23), from a fresh clone with an empty home folder and a
plain PATH, with the new bench cases and the width-sum formal test; the project's CI on the landing
of `19356cc` passed in 1,467 s, and `.ci/run` from a fresh clone of `9c6540c` (after P25) passed 14
checks in 27 min 32 s.

Open, and weaknesses:

- The route clears, besides the ECO's own nets, two nets that stopped the router on DRT-1231 in
  P21. Which kept wires will stop it is not known ahead of a route: the script clears each net that
  the router names and starts again, at up to 30 minutes an attempt.
- `make eco-signoff` runs the ECO's own checks after sign-off; P22 ran them so.
- Mutant 28 (the width sum) and mutant 105 (106 in release 1.1's draw, the counter crossing) survive
  sign-off's mutant check. Formal tests in CI prove that neither changes an output: 28 for every
  lane input, 105 by induction while `clk` makes at least two edges in each `hclk` period, with
  zero-delay crossing paths and one-cycle synchronizer resolution, and not in the shift mode.
- A second draw of release 1.1's mutants (`--seed 2`) left five survivors in release 1.0's logic.
  New bench cases now catch two of them (the drain order after a stall, and operands at the range
  edges of the scale product), and the formal width-sum test proves a third, the `count4` select of
  `trs_grad_width_sum.sv` line 46, changes no width. Two remain, and no port test can catch them:
  bank 2's read clock gate enable stuck at 1 (`trs_clock_gate.sv` line 9) only lets the read clock
  run with the read enable low, which the register file ignores, so only power changes; bank 1's
  write enable stuck at 1 at its macro pin (`trs_sram_64x64.sv` line 31) changes nothing while
  `scan_en` is low, because the write clock is gated by the real enable. A bench may not probe the
  gated clocks inside the block, so these two stay listed.
- The register files have only a typical view: every timing, power and IR figure through them is
  an estimate.

## Using the repository

Tools that the project needs, all installed on the build machine: OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest and docutils, and the machine's `signoff` command,
which is the project's sign-off. The ASAP7 platform is used in place under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, document markup, unit testbenches, the formal tests of mutants 28 and 105 (and 17 of the `--seed 2` draw), `signoff run --only lock,design,bench,coverage,mutants`, release 1.1's patched bench and coverage, the flow through global placement, `signoff run --early` on that database, the test of `make signoff`'s two branches (`tests/signoff_branches/run.sh`), and the floorplan check, which holds that database to 50.8% to 51.8% utilization (doc/spec.rst, "Utilization windows") and must reject a copy with a fifth more cell area; `.ci/run` from a fresh clone of `a18f965`, with an empty home folder and a plain PATH, printed 51.4% there, rejected the copy and passed 20 checks in 30 min 6 s, beside P37's flow at eight and seven threads |
| `make` | Synthesis, floorplan, power grid and placement into `build/` |
| `make check-floorplan` | Utilization (50.8% to 51.8%), aspect, pin edges, macro placement and layers on the place stage's global placement database |
| `make views` | Hand-off views of the final database into `build/views/`; `make check-views` holds them to each other and to the flat block's timing, and `make clock-report` gives insertion delay and skew |
| `make integration-figures` | Writes doc/integration_figures.rst, the integration notes' tables, from a finished `make signoff`'s build folder |
| `make signoff` | Rebuilds release 1.0 to GDS and the views, runs `signoff run signoff/todorokite_trs.toml`, the own checks (utilization, Vt mix, gating, four-state reset, scan shift, views) and the clock report, then builds release 1.1's ECO and does the same for it (`make eco-signoff`), all of which `make signoff-release` runs alone; beside that branch it runs the 1.20 GHz grade's flow to its views, and then, where that flow finished, the grade's two configurations, own checks and drop-in check (`make grade-signoff`). With `-j2` the two branches run side by side; each runs to its end whatever the other does, and a failure in either fails the run. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` holds the release bars |
| `make eco-final`, `make eco-views`, `make eco-checks` | Release 1.1's ECO stages to the final database, its views, and its own checks, in `build/release_1_1/` |
| `make grade-views`, `make grade-checks`, `make grade-signoff` | Release 1.2's flow to its views, its own checks and drop-in check, and its sign-off, in `build/release_1_2/`; `make grade-STAGE` runs one of release 1.0's stages (place, cts, route) for the grade |
| `make endpoint-groups` | Failing setup endpoints at 833 ps by register group, of any database (`GROUPS_DB`, `GROUPS_SPEF`) |

`build/` should be a link to a folder outside the checkout. A stage reruns when the content of its inputs
changes. Runs use four threads unless `NUM_THREADS` is given. At eight threads every stage repeated exactly from P18 to P19, the detailed route included (see above).
