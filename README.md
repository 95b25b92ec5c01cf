# todorokite-trs

todorokite-trs is the any-hit texture request stager of a GPU shader core. It takes two ray hits a cycle from
the ray-traversal unit, computes an isotropic texture gradient for each in two six-stage lanes, packs lanes
that share a texture handle into four-slot sampler messages, and scatters the sampler's RGBA returns into
four per-warp context banks, which drain to the register file four lanes a beat. Settings and counters sit
behind an AHB-Lite subordinate on the 400 MHz fabric clock. It is hardened as one flat ASAP7 macro,
`todorokite_trs`, at 1.10 GHz, with 20 staging entries and five register-file macros.

![Placed layout, run P4](runs/p4-placed.png)

**Status: not signed off.** The design is placed at its clock (milestone 1). Clock tree, routing, GDS and
the whole sign-off run have not been run from this repository yet, so every layout figure below is from
placement with estimated parasitics.

## Targets and results

Figures come from the run named, at the commit named. Runs are listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 909 ps, slack at least 0 | +1.0 ps at placement (ideal clocks) | P4, `859d8ba` |
| Hold at FF | slack at least 0 | -0.3 ps at placement, one endpoint (ideal clocks) | P4, `859d8ba` |
| Fabric clock, 400 MHz | 2.5 ns | met at placement | P4, `859d8ba` |
| Scan shift, 200 MHz | 5 ns | not run | |
| Throughput, 32-lane warp accepted | at most 16 cycles | 16 (`warp_accept_cycles`) | sign-off bench, `d939938` |
| Drain of a 32-lane warp | at most 8 beats | 8 (`drain_cycles`) | sign-off bench, `d939938` |
| Return to context bank | at most 4 cycles | 3 edges, RTL assertion held in every bench run | sign-off bench, `d939938` |
| SLVT share of cells | at most 28% | 0.1% at placement | P4, `859d8ba` |
| Utilization | 56% of the core | 56.0% at placement; the outline is fixed at RTL freeze | P4, `859d8ba` |
| Aspect | 1.3 wide to 1 tall | 1.3000 (148.824 x 114.480 um die) | P4, `859d8ba` |
| Pin edges | west, east, south; none north | floorplan check passes | P4, `859d8ba` |
| Signal layers | M1 to M7, M8 and M9 power | set in the flow; not routed | |
| Static IR drop | 2% per rail | not run | |
| Staging-file clock gates | one per entry | 20 entries, 1,760 flops, 20 gates (own check) | placement after `efcd083` |
| Placed standard cells | about 50,000 | 49,089 (2,804 taps apart) | P4, `859d8ba` |
| Testbench, coverage | 12 runs pass; 90% lines and branches | pass; coverage pass | sign-off bench, `d939938` |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (miss, listed in `signoff/pending`), 17 of 20 | sign-off mutants, `d939938` |

## Closed and open

Closed: the specification, interface and review table (doc/), the reference model (model/), the full RTL at
20 entries, the testbench with its twelve runs, constraints by mode, and the flow through placement.

Open: the clock tree, routing, GDS and the whole sign-off run; three mutants of the gradient lanes and two of
the packer survive; the outline is fixed at RTL freeze from the first routed design. Each miss of the
sign-off command stands in `signoff/pending` once that run exists.

## Using the repository

Tools that the project needs, all installed on the build machine: OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest and docutils, and the machine's `signoff` command,
which is the project's sign-off. The ASAP7 platform is used in place under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, document markup, unit testbenches, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make` | Synthesis, floorplan, power grid and placement into `build/` |
| `make check-floorplan` | Utilization, aspect, pin edges, macro placement and layers on the placed database |
| `signoff run signoff/todorokite_trs.toml` | The whole sign-off (needs the final database and GDS) |

`build/` should be a link to a folder outside the checkout. A stage reruns when the content of its inputs
changes. Runs use four threads unless `NUM_THREADS` is given, and repeat exactly at a fixed count.
