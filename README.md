# todorokite-trs

todorokite-trs is the any-hit texture request stager of a GPU shader core. It takes two ray hits a cycle from
the ray-traversal unit, computes an isotropic texture gradient for each in two six-stage lanes, packs lanes
that share a texture handle into four-slot sampler messages, and scatters the sampler's RGBA returns into
four per-warp context banks, which drain to the register file four lanes a beat. Settings and counters sit
behind an AHB-Lite subordinate on the 400 MHz fabric clock. It is hardened as one flat ASAP7 macro,
`todorokite_trs`, at 1.10 GHz, with 20 staging entries and five register-file macros.

![Routed layout, run P15](runs/p15-routed.png)

**Status: not signed off.** P15 (commit `0b40b0c`, RTL frozen at `f082466`) passes every check of
`signoff run`: setup +21.1 ps at SS, hold +3.3 ps at FF, no slew, capacitance, routing,
DRC or LVS violation. Its run failed only on a pending row that had gone stale (the slew row, now
removed). One own check misses: utilization reads 56.53% of the core against the
allowed 55.5% to 56.5%. P15 did not come from one clean invocation. P12 was `make signoff` from a
clean checkout of `bc09e8b` (2 h 20 min at eight threads), and P13 to P15 ran the later ECO, slew,
final and sign-off stages again in that build folder, so the rest of P15's layout is P12's. That clone sat outside the
project's usual place, so sign-off's lock check had no lock to compare there.

## Targets and results

Figures come from the run named. Runs are listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 909 ps, slack at least 0 | +21.1 ps (sign-off) | P15 |
| Hold at FF | slack at least 0 | +3.3 ps (sign-off, register-file paths are estimates) | P15 |
| Fabric clock, 400 MHz | 2.5 ns | met (sign-off) | P15 |
| Scan shift, 200 MHz | 5 ns | setup +2.47 ns at SS, hold +3.3 ps at FF (sign-off) | P15 |
| Slew and capacitance | library limits (0.32 ns) | no pin over (sign-off) | P15 |
| Throughput, 32-lane warp accepted | at most 16 cycles | 16 (`warp_accept_cycles`) | sign-off bench, P15 |
| Drain of a 32-lane warp | at most 8 beats | 8 (`drain_cycles`) | sign-off bench, P15 |
| Return to context bank | at most 4 cycles | 3 edges, RTL assertion held in every bench run | sign-off bench, P15 |
| SLVT share of cells | at most 28% | 2.41% of 53,705 cells (own check) | P15 |
| Utilization | 56% of the core | 56.53% (sign-off's figure), over the own check's 56.5% ceiling | P15 |
| Outline | 1.3 : 1, fixed at freeze | 154.440 x 118.800 um die, 18,347.5 um² | from P5 |
| Static IR drop | 2% per rail | 0.79% (5.6 mV, sign-off, estimate: SRAM power from Liberty and the sheet's 1.5 mW) | P15 |
| Power at TT, workload | reported | 54.9 mW, 19.9 mW of it in the macros (sign-off, estimate) | P15 |
| Routing and DRC | no violation | 0 router, 0 deck violations (sign-off) | P15 |
| LVS | clean | pass (sign-off) | P15 |
| Staging-file clock gates | one per entry | 20 entries, 20 gates (own check on the final database) | P15 |
| Scan shift simulation | every chain | 21 of 21 chains (own check on the final netlist) | P15 |
| Placed standard cells | about 50,000 | 53,705 (taps and fill apart) | P15 |
| Coverage | 90% lines and branches | 100% and 100% (sign-off) | P15 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (sign-off) | P15 |

## Closed and open

Closed: the specification, interface and review table, the reference model, the RTL (frozen), the
testbench, constraints by mode, the flow to GDS with scan, clock tree, routing, ECO and final views,
the fixed outline, coverage, mutants, the scan shift simulation and the own checks with their failure
tests. `make signoff` has run from a clean checkout in one invocation (P12, 2 h 20 min at eight
threads, 23.9 GB peak), and every check of `signoff run` passes on P15, recorded in `runs/signoff.csv`.

Open:

- Utilization of the final layout, 56.53% on P15 against the allowed 55.5% to 56.5%, listed in `signoff/pending`. The ECO's repair
  and split buffers put the cell area a few um² over the ceiling.
- P15 is not yet one clean invocation. A `make signoff` from a clean checkout of the present flow
  has still to give the same result.
- Synthesis does not repeat from run to run with Yosys 0.69: two runs on the same inputs gave
  netlists with the same statistics and a different order of nets, so each clean build is a new
  layout (P12's placement differed from P8's).
- Two mutants survive and are listed here as not caught. Mutant 28 (the width sum's `count2[7]`
  stuck at 0) is proved by a formal test in CI to leave the cone width unchanged for every lane
  input, so no bench can catch it. Its literal case does occur, on a carry out of the sum, where
  the rounding ignores the zero count. Mutant 105 (in the counter crossing) is argued unreachable
  at the specified clocks, with no run behind the argument.

## Using the repository

Tools that the project needs, all installed on the build machine: OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest and docutils, and the machine's `signoff` command,
which is the project's sign-off. The ASAP7 platform is used in place under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, document markup, unit testbenches, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make` | Synthesis, floorplan, power grid and placement into `build/` |
| `make check-floorplan` | Utilization, aspect, pin edges, macro placement and layers on the placed database |
| `make signoff` | Rebuilds to GDS, then runs `signoff run signoff/todorokite_trs.toml` and the own checks (utilization, Vt mix, gating, four-state reset, scan shift); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` should be a link to a folder outside the checkout. A stage reruns when the content of its inputs
changes. Runs use four threads unless `NUM_THREADS` is given. Synthesis does not repeat exactly from run to run (see above).
