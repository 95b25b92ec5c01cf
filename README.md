# todorokite-trs

todorokite-trs is the any-hit texture request stager of a GPU shader core. It takes two ray hits a cycle from
the ray-traversal unit, computes an isotropic texture gradient for each in two six-stage lanes, packs lanes
that share a texture handle into four-slot sampler messages, and scatters the sampler's RGBA returns into
four per-warp context banks, which drain to the register file four lanes a beat. Settings and counters sit
behind an AHB-Lite subordinate on the 400 MHz fabric clock. It is hardened as one flat ASAP7 macro,
`todorokite_trs`, at 1.10 GHz, with 20 staging entries and five register-file macros.

![Routed layout, run P19](runs/p19-routed.png)

**Status: release 1.0, signed off at P19.** Release 1.0 is tag `v1.0`, commit `458cfbe` (RTL frozen
at `f082466`). P19 built it in the project's checkout after `git clean -xdf`, with an empty build
folder: `make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record --release"` built every stage and the
views in 1 h 26 min and passed every own check, but sign-off refuses those two flags together
("CI and releases compare figures with the record; write it in a run of your own") and ran nothing.
`make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` in the same checkout and build folder then
found every stage up to date and ran sign-off and the own checks in 21 min: **SIGNOFF PASS** with
`--release` (30 passed; not applicable: frozen, antenna, levels, faults), the lock, the die-area
goal, the record of P17 and the rebuilt views included, and every own check passed. A separate
`signoff run --record` on P19's build wrote `runs/signoff.csv`. Figures below are P19's unless a
row names another run; later commits change only documents and records.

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
`make signoff NUM_THREADS=8` (about 1 h 50 min and 21 GB at eight threads), or `make views` for the
views alone. `make check-views` holds them to each other and to the flat block's timing.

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

Closed: the specification, interface and review tables (the review of the landed design included),
the reference model, the RTL (frozen), the testbench, constraints by mode, the flow to GDS with scan,
clock tree, routing, ECO and final views, the fixed outline, coverage, mutants, the scan shift
simulation, the own checks with their failure tests, the hand-off views with their check and the
integration notes, and release 1.0 (P19, sign-off with `--release`). The whole flow now repeats at
eight threads: the detailed route runs in a process of its own, and P19 gave P18's final layout and
views byte for byte. CI passed on `3af3d00` (with a Python that refuses pip, through the fallback)
and on `458cfbe`, 11 checks each.

Open, and weaknesses:

- Hold at FF is +0.8 ps at sign-off on P19 (P17's route gave +1.5 ps). It is met, on top of 8 ps of
  hold uncertainty and the 5% derates, but leaves no margin for a parent that times the block flat.
  The ECO adds hold buffers only on a miss, since its buffer round routes every net again.
- Setup at SS is +19.0 ps on P19, against +28.3 ps on P17: the same placement and clock tree, routed
  again once the route was made to repeat.
- The release run took two invocations, because sign-off does not accept `--record` with
  `--release`; the second found every stage up to date and only ran the checks.
- Two mutants survive and are listed here as not caught. Mutant 28 (the width sum's `count2[7]`
  stuck at 0) is proved by a formal test in CI to leave the cone width unchanged for every lane
  input, so no bench can catch it. Its literal case does occur, on a carry out of the sum, where
  the rounding ignores the zero count. Mutant 105 (in the counter crossing) is argued unreachable
  at the specified clocks, with no run behind the argument.
- `scan_en` is timed against `clk` in the shift mode. Its 89 loads on `hclk` (chain 20) have the
  crossing bound for setup and no hold check.
- The register files have only a typical view: every timing, power and IR figure through them is
  an estimate.

## Using the repository

Tools that the project needs, all installed on the build machine: OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest and docutils, and the machine's `signoff` command,
which is the project's sign-off. The ASAP7 platform is used in place under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, document markup, unit testbenches, the formal test of mutant 28, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make` | Synthesis, floorplan, power grid and placement into `build/` |
| `make check-floorplan` | Utilization, aspect, pin edges, macro placement and layers on the placed database |
| `make views` | Hand-off views of the final database into `build/views/`; `make check-views` holds them to each other and to the flat block's timing, and `make clock-report` gives insertion delay and skew |
| `make integration-figures` | Writes doc/integration_figures.rst, the integration notes' tables, from a finished `make signoff`'s build folder |
| `make signoff` | Rebuilds to GDS and the views, then runs `signoff run signoff/todorokite_trs.toml` and the own checks (utilization, Vt mix, gating, four-state reset, scan shift, views) and the clock report; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` holds the release bars |

`build/` should be a link to a folder outside the checkout. A stage reruns when the content of its inputs
changes. Runs use four threads unless `NUM_THREADS` is given. At eight threads every stage repeated exactly from P18 to P19, the detailed route included (see above).
