# Paracas-TRR

Paracas-TRR is the tile region-array and pointer-table reader of a mobile GPU. It takes tile jobs from the binning front end, reads each tile's region header and its four object lists through a shared pointer cache, and feeds four raster pipes with one primitive descriptor a cycle each, together with the vertex parameters of those primitives. The block is a top level `trr` with four copies of the hardened slice `trr_slice` and 18 `fakeram_256x64` macros, built on ASAP7 for 800 MHz.

![Placed top level: four slices along the south edge, the spine with the two cache macros and the two pass-through regions along the north edge](doc/images/trr_placed.png)

The picture is the top after detailed placement in run r03 (commit fbb6095), drawn by `make picture`.

**Status: not signed off.** Both levels are synthesized and placed at full size with positive setup slack. Clock trees, routing and the sign-off runs are still to come. The table says which target is met and which is open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 800 MHz at SS, 0.63 V, 100 C, 40 ps setup uncertainty, 5% OCV | placed, ideal clock: slice +121.0 ps, top +125.8 ps | r02, r03 (ee32625, fbb6095) |
| hold | 8 ps uncertainty, at FF and SS | top -9.6 ps at SS before any hold repair; open | r03 |
| parameter read | at most 5 cycles without contention | 5 cycles in every bench run | bench at fbb6095 |
| throughput | four primitives a cycle | 4.000 | `+test=workload` at fbb6095 |
| cells | 24,000 a slice, 12,000 at the top (ceilings 48,000 and 24,000) | slice 20,707, top 21,085 placed | r02, r03 |
| SLVT share | at most 25% | slice 0.9%, top 2.4% | r02, r03 |
| outline | 2:1, long side west to east | die 415.2 x 207.6 um | r03 |
| slice utilization | 52% | 52.7% (slice core 91.9 x 146.3 um) | r02 |
| channels | at most 12 um | 12.000, 12.000, 11.952 um | r03 |
| edges and layers | pass-through west to east, AXI, job and APB north, raster ports south; slices M1 to M5, top M1 to M7, M8 and M9 power | floorplan check passes at both levels | r03 |
| pass-through | exactly two flop stages | two stages in the RTL and in two placement regions of 320 flops; the own check on every bit is open | r03 |
| static IR drop | 3% a rail (1% slice, 2% top) | not measured; open | |
| withdrawn shape | no `fakeram_256x128` in any sign-off netlist | none in the synthesized and placed netlists | r03 |
| mutants | 85% of 30 drawn, 70% of 20 in control | top 21 of 30; open | fbb6095 |
| coverage, gate-level, equivalence, timing, layout and decks | the sign-off command | not run yet; open | |

The runs and their records are in [runs/](runs/index.rst). Open items with their figures are listed in `signoff/pending`.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, formats, ordering, registers and resets.
- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking and the derived sizes and budgets.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what covers each.
- [doc/model_checking.rst](doc/model_checking.rst): the two Murphi models of the pointer cache and the rules they fixed.

## Building and testing

You need the tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. `make ci` is the test command: it runs the specification lock, design rules, testbench and mutants at both levels, the slice flow through global placement with its checks, the equivalence of that netlist with the RTL, the floorplan and withdrawn-shape checks, and the early sign-off checks of both levels.

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it |
| `make place-top` | every stage of both levels through detailed placement |
| `make model` | the two cache models (installs the Debian package `rumur`) |
| `make bench` | the testbench through the sign-off command at both levels |
| `make picture` | the layout picture above |
| `make signoff` | the whole sign-off of both levels (not yet meaningful: no routed layout) |

Build results go under `build/`, which can be a link to a larger disk.
