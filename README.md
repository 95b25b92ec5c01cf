# todorokite-trs

todorokite-trs is the any-hit texture request stager of a GPU shader core. It takes two ray hits a cycle from
the ray-traversal unit, computes an isotropic texture gradient for each in two six-stage lanes, packs lanes
that share a texture handle into four-slot sampler messages, and scatters the sampler's RGBA returns into
four per-warp context banks, which drain to the register file four lanes a beat. Settings and counters sit
behind an AHB-Lite subordinate on the 400 MHz fabric clock. It is hardened as one flat ASAP7 macro,
`todorokite_trs`, at 1.10 GHz, with 20 staging entries and five register-file macros.

![Routed layout, run P17](runs/p17-routed.png)

**Status: signed off at P17.** P17 is `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` of commit
`f3f8c22` (RTL frozen at `f082466`) from a fresh clone with an empty build folder, in one invocation
of 1 h 39 min. Sign-off gave SIGNOFF PASS against the locked limits, the die-area goal included, and
every own check passed. Figures below are P17's unless a row names another run, and
`runs/signoff.csv` holds its recorded figures. Release 1.0 is still open.

## Targets and results

Figures come from the run named. Runs are listed in [runs/README.rst](runs/README.rst), and P17 is
recorded in [runs/p16-p17-clean-runs.rst](runs/p16-p17-clean-runs.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 909 ps, slack at least 0 | +28.3 ps (sign-off) | P17 |
| Hold at FF | slack at least 0 | +1.5 ps (sign-off, register-file paths are estimates) | P17 |
| Fabric clock, 400 MHz | 2.5 ns | met (sign-off) | P17 |
| Scan shift, 200 MHz | 5 ns | setup +2.33 ns at SS, hold +1.5 ps at FF (sign-off, `scan_en` timed) | P17 |
| Slew and capacitance | library limits (0.32 ns) | no pin over (sign-off) | P17 |
| Throughput, 32-lane warp accepted | at most 16 cycles | 16 (`warp_accept_cycles`) | sign-off bench, P17 |
| Drain of a 32-lane warp | at most 8 beats | 8 (`drain_cycles`) | sign-off bench, P17 |
| Return to context bank | at most 4 cycles | 3 edges, RTL assertion held in every bench run | sign-off bench, P17 |
| SLVT share of cells | at most 28% | 2.08% of 53,204 cells (own check) | P17 |
| Utilization | 56% of the core | 56.07% (sign-off), inside the own check's 55.5% to 56.5% | P17 |
| Outline | 1.3 : 1, fixed at freeze | 154.440 x 118.800 um die, 18,347.5 um², at the die-area goal (sign-off) | P17 |
| Static IR drop | 2% per rail | 0.80% (5.6 mV, sign-off, estimate: SRAM power from Liberty and the sheet's 1.5 mW) | P17 |
| Power at TT, workload | reported | 54.8 mW, 19.9 mW of it in the macros (sign-off, estimate) | P17 |
| Routing and DRC | no violation | 0 router, 0 deck violations (sign-off) | P17 |
| LVS | clean | pass (sign-off) | P17 |
| Staging-file clock gates | one per entry | 20 entries, 20 gates (own check on the final database) | P17 |
| Scan shift simulation | every chain | 21 of 21 chains (own check on the final netlist) | P17 |
| Four-state reset simulation | no unknown control output | 26 of 26 (own check) | P17 |
| Placed standard cells | about 50,000 | 53,204 (taps and fill apart) | P17 |
| Coverage | 90% lines and branches | 100% and 100% (sign-off) | P17 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (sign-off) | P17 |

## Closed and open

Closed: the specification, interface and review tables (the review of the landed design included),
the reference model, the RTL (frozen), the testbench, constraints by mode, the flow to GDS with scan,
clock tree, routing, ECO and final views, the fixed outline, coverage, mutants, the scan shift
simulation and the own checks with their failure tests. P17 signs off in one clean invocation.
Synthesis, placement, clock tree and global route repeat exactly from a clean build at eight
threads: five syntheses gave the same netlist, and P16, P17 and a repeat build gave the same
databases through the first global route.

Open:

- Release 1.0. `make views` builds the hand-off views (GDS, LEF, netlists with and without supplies,
  SPEF at both corners, stand-alone SDC by mode and corner, Liberty models at SS and FF), and
  `make check-views` passed all 70 items on P17's final database (views built after P17, not by it).
  `views/` holds P17's LEF and Liberty models, which sign-off's rebuilt check compares with every
  rebuild. No whole run has yet built the views inside `make signoff`. Because the detailed route
  does not repeat exactly, a rebuild may not equal the committed views; the release run will show it.
  doc/integration.rst still quotes P15 for most figures.
- The detailed route does not repeat exactly at eight threads: 1,715 of 53,458 nets were routed
  differently in P16 and P17, with the same violation count (0) and the same extracted setup slack.
- Hold at FF is +1.5 ps on P17, below P15's +3.3 ps. The ECO adds hold buffers only on a miss,
  since its buffer round routes every net again.
- P17 ran in a fresh clone beside the project's checkout (same parent folder, so the lock was
  compared), not in the checkout itself after `git clean -xdf`, because work on the views went on there.
- Two mutants survive and are listed here as not caught. Mutant 28 (the width sum's `count2[7]`
  stuck at 0) is proved by a formal test in CI to leave the cone width unchanged for every lane
  input, so no bench can catch it. Its literal case does occur, on a carry out of the sum, where
  the rounding ignores the zero count. Mutant 105 (in the counter crossing) is argued unreachable
  at the specified clocks, with no run behind the argument.
- `scan_en` is timed against `clk` in the shift mode. Its 89 loads on `hclk` (chain 20) have the
  crossing bound for setup and no hold check.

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
| `make signoff` | Rebuilds to GDS and the views, then runs `signoff run signoff/todorokite_trs.toml` and the own checks (utilization, Vt mix, gating, four-state reset, scan shift); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` should be a link to a folder outside the checkout. A stage reruns when the content of its inputs
changes. Runs use four threads unless `NUM_THREADS` is given. At a fixed thread count every stage up to the global route repeats exactly (see above).
