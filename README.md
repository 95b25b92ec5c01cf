# todorokite-trs

todorokite-trs is the any-hit texture request stager of a GPU shader core. It takes two ray hits a cycle from
the ray-traversal unit, computes an isotropic texture gradient for each in two six-stage lanes, packs lanes
that share a texture handle into four-slot sampler messages, and scatters the sampler's RGBA returns into
four per-warp context banks, which drain to the register file four lanes a beat. Settings and counters sit
behind an AHB-Lite subordinate on the 400 MHz fabric clock. It is hardened as one flat ASAP7 macro,
`todorokite_trs`, at 1.10 GHz, with 20 staging entries and five register-file macros.

![Placed layout, run P4](runs/p4-placed.png)

**Status: not signed off.** The first whole sign-off run (P5, commit `676dd10` with `63257d4`) routed
and streamed GDS with no router or DRC deck violation, passed LVS, IR, power, bench, coverage, mutants,
gatesim and equivalence, and missed setup, hold, slew, the rtl pairing, crossings, structure and the
scan ports' budgets. The configuration and flow fixes for the last four are landed. The outline is
fixed at 56% and the RTL is frozen at `f082466` (see the specification's Outline and RTL freeze
sections). P7 is the first run at the fixed outline. Its ECO repairs setup by threshold swaps alone
(133 cells), which keep every wire, and takes setup at SS from -52.9 ps to -39.2 ps in the flow's
extracted timing. On P7's final database the own checks pass: utilization 56.4%, aspect 1.3000, pin
edges, SLVT 1.28% of 53,538 cells, one clock gate per staging entry, 21 of 21 scan chains shifted,
and the four-state reset run. Each open miss stands in `signoff/pending`.

## Targets and results

Figures come from the run named. Runs are listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 909 ps, slack at least 0 | -37.3 ps (sign-off, 43 endpoints) in P5; -38.5 ps (sign-off slack check, 56 endpoints) in P7 | P5, P7 |
| Hold at FF | slack at least 0 | -3.0 ps (sign-off, 15 endpoints) in P5; -9.5 ps (2 endpoints into a macro, estimate) in P7 | P5, P7 |
| Fabric clock, 400 MHz | 2.5 ns | met (sign-off) | P5 |
| Scan shift, 200 MHz | 5 ns | setup +2.41 ns at SS, hold -3.0 ps at FF (sign-off) | P5 |
| Throughput, 32-lane warp accepted | at most 16 cycles | 16 (`warp_accept_cycles`) | sign-off bench, P5 |
| Drain of a 32-lane warp | at most 8 beats | 8 (`drain_cycles`) | sign-off bench, P5 |
| Return to context bank | at most 4 cycles | 3 edges, RTL assertion held in every bench run | sign-off bench, P5 |
| SLVT share of cells | at most 28% | 1.28% of 53,538 cells (own check) | P7 |
| Utilization | 56% of the core | 59.5% in P5 (old outline); 56.4% in P7 at the fixed outline (own check) | P5, P7 |
| Outline | 1.3 : 1, fixed at freeze | 154.440 x 118.800 um die, 18,347.5 um² | from P5 |
| Static IR drop | 2% per rail | 1.29% (9.0 mV, sign-off) | P5 |
| Power at TT, workload | reported | 54.5 mW (sign-off) | P5 |
| Routing and DRC | no violation | 0 router, 0 deck violations (sign-off) | P5 |
| LVS | clean | pass (sign-off) | P5 |
| Staging-file clock gates | one per entry | 20 entries, 20 gates (own check on the final database) | P7 |
| Scan shift simulation | every chain | 21 of 21 chains (own check on the final netlist) | P7 |
| Placed standard cells | about 50,000 | 53,001 routed in P5, 53,538 in P7 (taps apart) | P5, P7 |
| Coverage | 90% lines and branches | 100% and 100% (sign-off) | P5 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (sign-off `--only mutants`) | `8735c2e` |

## Closed and open

Closed: the specification, interface and review table, the reference model, the RTL (frozen), the
testbench, constraints by mode, the flow to GDS with scan, clock tree, routing and final views, the
fixed outline, coverage, mutants, the scan shift simulation and the own checks with their failure
tests.

Open: setup (-38.5 ps in P7's sign-off slack check) and hold (-9.5 ps), which need buffers, and the ECO's
detailed route of added buffers did not finish on P6 or P7; the slew miss on the message queue net; a
whole sign-off run at the fixed outline (P7's was stopped after it found the ECO's lost wires, since
mended); `runs/signoff.csv`; and `make signoff` end to end with its wall time.
Two mutants survive (28 in the gradient width sum, 105 in the counter crossing); both are argued
unreachable at the specified clocks and are listed here as not caught.

## Using the repository

Tools that the project needs, all installed on the build machine: OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest and docutils, and the machine's `signoff` command,
which is the project's sign-off. The ASAP7 platform is used in place under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, document markup, unit testbenches, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make` | Synthesis, floorplan, power grid and placement into `build/` |
| `make check-floorplan` | Utilization, aspect, pin edges, macro placement and layers on the placed database |
| `make signoff` | Rebuilds to GDS, then runs `signoff run signoff/todorokite_trs.toml` and the own checks (utilization, Vt mix, gating, four-state reset, scan shift) |

`build/` should be a link to a folder outside the checkout. A stage reruns when the content of its inputs
changes. Runs use four threads unless `NUM_THREADS` is given, and repeat exactly at a fixed count.
