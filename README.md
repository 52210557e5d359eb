# Paracas-TRR

Paracas-TRR is the tile region-array and pointer-table reader of a mobile GPU. It takes tile jobs from the binning front end, reads each tile's region header and its four object lists through a shared pointer cache, and feeds four raster pipes with one primitive descriptor a cycle each, together with the vertex parameters of those primitives. The block is a top level `trr` with four copies of the hardened slice `trr_slice` and 18 `fakeram_256x64` macros, built on ASAP7 for 800 MHz.

![Routed top level: four slices (grey) along the south edge, the two cache macros (red) in the spine, the two fenced pass-through regions (green), standard cells shaded by density](doc/images/trr_routed.png)

The picture is the routed top of run r17 (commit b645014), drawn by `make picture`, which also draws the routed slice ([doc/images/trr_slice_routed.png](doc/images/trr_slice_routed.png): bank 0 on the west edge, bank 1 on the east edge, the read-side region at the south).

**Status: not signed off.** Both levels are routed to GDS at full size with no router violations. The slice's last whole sign-off run passed every check but `record` (run r12). The top has passed every check that has run on its final layout but DRC, which fails on four rules, with `levels` and `record` still open, and flat timing of both levels together fails (run r13). RTL freeze is declared at commit c7344cb: coverage and mutants pass at both levels, and later changes are to the layout, constraints and documents.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 800 MHz at SS, 0.63 V, 100 C, 40 ps setup uncertainty, 5% OCV | sign-off setup slack: slice +124.6 ps, top +198.0 ps | r12 (1c43198) |
| hold | 8 ps uncertainty, at FF and SS | sign-off hold slack: slice +8.1 ps, top +10.0 ps (FF) | r12 |
| flat timing | both levels together | fails: setup -175.0 ps, hold -312.0 ps at SS; open | r13 (dafb403) |
| parameter read | at most 5 cycles without contention | 5 cycles in every bench run | bench at be885fa |
| throughput | four primitives a cycle | 4.000 | `+test=workload` at be885fa |
| cells | 24,000 a slice, 12,000 at the top (ceilings 48,000 and 24,000) | routed: slice 24,806, top 28,178 (synthesis 19,226 and 15,554); top over its ceiling, open | r10, r11 |
| SLVT share | at most 25% | slice 0.8%, top 0.7%, block 0.8% | `make check-targets` at dafb403 |
| outline | 2:1, long side west to east | die 415.152 x 207.576 um | r11 |
| slice utilization | 52% | sized at 52%, placed 52.7%, routed 56.4%; open | r02, r10 |
| channels | at most 12 um | 12.000, 12.000, 11.952 um | r03 |
| edges and layers | pass-through west to east, AXI, job and APB north, raster ports south; slices M1 to M5, top M1 to M7, M8 and M9 power | floorplan check passes at both levels | r03 |
| pass-through | exactly two flop stages | all 320 bits cross exactly two flops | `make check-targets` |
| static IR drop | 3% a rail: 1% slice, 2% top | slice 0.44%, top VDD 0.42% and VSS 0.29% | r12 |
| withdrawn shape | no `fakeram_256x128` in any sign-off netlist | none in the synthesized, placed and routed netlists | `make check-withdrawn`, and `make check-withdrawn-signoff` after sign-off |
| function | testbench, gate level, coverage, mutants | bench 11 of 11 runs, gate level 22 of 22, coverage slice 100% lines and 99.35% branches, top 99.05% and 98.14%, mutants slice 27 of 30, top 26 of 30 | be885fa, c7344cb |
| scan | full scan, every chain shifts | all 8 slice chains and 40 top chains shift | `make scan-shift` |
| reset | no control output unknown after reset | passes, 3 seeds (40 seeds in the fix's run) | `make four-state` |
| DRC, LVS | the sign-off command | slice DRC and LVS pass; top LVS passes, top DRC fails on 4 rules (77,159 V6 spacing markers in the grid's via arrays, M6 width and V4 spacing at the edges); open | r12 |

The runs and their records are in [runs/](runs/index.rst). Every open item stands in `signoff/pending` with its figure.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, formats, ordering, registers and resets.
- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking and the derived sizes and budgets.
- [doc/integration.rst](doc/integration.rst): placement, pins, power, clocks, resets and the hand-off views, for the chip that takes the block.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what covers each.
- [doc/model_checking.rst](doc/model_checking.rst): the two Murphi models of the pointer cache and the rules they fixed.

## Building and testing

You need the tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. `make ci` is the test command: it runs the specification lock, design rules, testbench and mutants at both levels, the slice flow through global placement with its checks, the equivalence of that netlist with the RTL, the floorplan and withdrawn-shape checks, the top floorplan's pins against the pin table, and the early sign-off checks of both levels.

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it |
| `make final-top` | every stage of both levels through routing, fill and GDS |
| `make model` | the two cache models (installs the Debian package `rumur`) |
| `make bench` | the testbench through the sign-off command at both levels |
| `make picture` | the layout picture above |
| `make views` | the hand-off views of both levels under `build/LEVEL/views`, and `make check-views` reads them back |
| `make signoff` | every stage of both levels to GDS, then the whole sign-off of each level and the own checks |
| `make own-checks` | scan shift, four-state reset, flat timing and target checks |

Build results go under `build/`, which can be a link to a larger disk.
