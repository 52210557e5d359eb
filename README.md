# Paracas-TRR

Paracas-TRR is the tile region-array and pointer-table reader of a mobile GPU. It takes tile jobs from the binning front end, reads each tile's region header and its four object lists through a shared pointer cache, and feeds four raster pipes with one primitive descriptor a cycle each, together with the vertex parameters of those primitives. The block is a top level `trr` with four copies of the hardened slice `trr_slice` and 18 `fakeram_256x64` macros, built on ASAP7 for 800 MHz.

![Routed top level: four slices (grey) along the south edge, the two cache macros (red) in the spine, the two fenced pass-through regions (green), standard cells shaded by density](doc/images/trr_routed.png)

The picture is the routed top of run r17 (commit b645014), drawn by `make picture`, which also draws the routed slice ([doc/images/trr_slice_routed.png](doc/images/trr_slice_routed.png): bank 0 on the west edge, bank 1 on the east edge, the read-side region at the south).

**Release 1.1** adds the `ERROR_CLEAR` register to the released top as a functional change on its routed layout. Its status and figures are in [Release 1.1](#release-11) below. The rest of this page up to that section describes release 1.0.

**Status of release 1.0: signed off.** The sign-off command gives SIGNOFF PASS for `trr_slice` and for `trr` (run r18, `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 331bbd1), and every own check passes in that run. `signoff/pending` is empty. The clone stood outside the project's usual folder, where the command finds no specification lock, so `lock` was not applicable in that run; it passes in the working checkout and in CI. This is release 1.0: the layouts and sign-off inputs of commit 331bbd1, which run r18 signed off; later commits change only the records and documents. Both levels are routed to GDS at full size, with no router violations. RTL freeze is declared at commit c7344cb; later changes are to the testbench, the layout, the constraints and the documents. The figures below are from that run, unless a row names another.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 800 MHz at SS, 0.63 V, 100 C, 40 ps setup uncertainty, 5% OCV | sign-off setup slack: slice +120.0 ps, top +231.0 ps | r18 |
| hold | 8 ps uncertainty, at FF, TT and SS | sign-off hold slack: slice +4.3 ps, top +1.3 ps (FF) | r18 |
| flat timing | both levels together | passes at SS and FF in both modes; hold +3.4 ps (FF), setup +111.9 ps (SS) | r18 (`make flat-timing`), r14 |
| parameter read | at most 5 cycles without contention | 5 to 5 cycles without contention and 5 to 5 in the workload's contention, on RTL and on the final netlists of both levels; up to 16 (RTL) and 20 (top netlist) in `+test=contention` | r15 |
| throughput | four primitives a cycle | 4.000 | r18 (`+test=workload`) |
| cells | 24,000 a slice, 12,000 at the top (ceilings 48,000 and 24,000) | routed: slice 22,857, top 23,003; placed: slice 20,774, top 20,897; block 114,431 routed, 103,993 placed | r16, r17 |
| SLVT share | at most 25% | slice 0.9%, top 0.2%, block 0.7% | r18 (`make check-targets`) |
| outline | slice at most 13,470 um2, top at most 86,180 um2, 2:1 | slice 13,465.6 um2 (92.016 x 146.340 um), die 86,175.6 um2 (415.152 x 207.576 um) | r18 |
| slice utilization | 52% at the floorplan | placed 53.0% (within a point, `make check-utilization`), routed 55.1% | r16 |
| channels | at most 12 um | 12.000, 12.000, 11.952 um | r03 |
| edges and layers | pass-through west to east, AXI, job and APB north, raster ports south; slices M1 to M5, top M1 to M7, M8 and M9 power | pins from `constraints/trr_pins.csv`, 25 pin checks pass; floorplan checks pass at both levels | r17 |
| pass-through | exactly two flop stages | all 320 bits cross exactly two flops | r18 (`make check-targets`) |
| long routes at the references' copper resistivity | keep positive slack | return bus +221.2 ps, pass-through +159.6 ps (global route, SS) | r17 |
| static IR drop | 3% a rail: 1% slice, 2% top | slice 0.25%, top 1.30% (estimates, typical-only SRAM view) | r18 |
| withdrawn shape | no `fakeram_256x128` in any sign-off netlist | none in the synthesized and final netlists of the flow and the four netlists of each sign-off run | r18 (`make check-withdrawn-signoff`) |
| function | testbench, gate level, coverage, mutants | bench 11 of 11 runs, gate level 22 of 22 at each level, coverage slice 100% lines and 99.38% branches, top 99.07% and 98.18%, mutants slice 28 of 30, top 27 of 30 | r15, r18 |
| scan | full scan, every chain shifts | all 8 slice chains and 40 top chains shift | r18 (`make scan-shift`) |
| reset | no control output unknown after reset | passes | r18 (`make four-state`) |
| DRC, LVS | the sign-off command | both pass at both levels (the top's deck on 177 of 882 windows) | r18 |

The runs and their records are in [runs/](runs/index.rst). Every open item stands in `signoff/pending` with its figure.

Known weaknesses, not failing any check: the top's hold slack at FF is +1.3 ps at sign-off and +3.4 ps in flat timing, which leaves little for the chip's own clock; the top's gate-level runs ended some bench runs at other cycle counts than the RTL (run r15), which run r19 traced to the order in which the simulator runs the testbench's processes, and which release 1.1's testbench removes; the top's abstract script repeats the slice's pin-merging code.

## Release 1.1

Release 1.1 lets software re-arm the error capture without a `clk` reset. A write to `ERROR_CLEAR` (0x028) sets `ERROR_COUNT`, the captured error address, or both to 0 through the handshake that reads of `clk` registers use, and `ID` reads 0x54525202 ([doc/interface.rst](doc/interface.rst), Registers and "Error clear and failed reads"). The change is an ECO on the released top's routed database: the patches under `eco/` change `trr_apb_regs`, `trr_cdc_handshake`, `trr_axi_read` and `trr`, and the testbench. The slices are those of release 1.0, and `make final-top` still rebuilds the released top. The change copies the input cones of the 100 changed registers (449 gates) into the routed top, removes the 384 gates that then drive nothing, places the new cells with every released cell held, and routes and repairs only the touched nets (run r20). Its own sign-off configuration is `signoff/trr_error_clear.toml`, with a `[frozen]` table against the released top.

The testbench of release 1.1 adds `+test=error_clear` and gives each process its own random stream, so the gate-level runs now end at the RTL's cycle counts (run r19: the difference came from the order in which the simulator ran the testbench's processes, not from the design).

**Status of release 1.1: signed off.** `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit bc5535e gave SIGNOFF PASS for `trr_slice` (28 checks), `trr` (29 checks) and `trr_error_clear` (30 checks, `frozen` and `levels` among them), and every own check passed on both tops, in 56 min 35 s (run r21). `signoff/pending` is empty. Later commits change only the records and documents. Open and weak points: the top's hold slack at FF stays thin (+1.3 ps in 1.0, +3.6 ps in 1.1), the change re-routes 2,073 nets of which 942 are its own (the router moves neighbours), and four mutants of the 1.1 configuration survive with their reasons in run r21.

| figure (run r21) | 1.0 top `trr` | 1.1 top `trr_error_clear` |
|---|---|---|
| setup slack, SS func | +231.0 ps | +226.4 ps |
| hold slack, FF / SS | +1.3 / +4.4 ps | +3.6 / +5.3 ps |
| flat timing hold, FF | +3.4 ps | +2.6 ps |
| routed cells | 23,003 | 23,135 |
| static IR drop (estimate) | 1.30% | 1.30% |
| coverage, lines and branches | 99.07%, 98.18% | 99.79%, 98.97% |
| mutants, all and control | 27 of 30, 19 of 20 | 29 of 30, 17 of 20 |
| cells added, removed, resized, moved | | 516, 384, 0, 0 (goal at most 562 added) |
| nets rerouted | | 2,073 (goal at most 2,541) |
| parameter read, uncontended and contended | 5 and 5 cycles | 5 and 5 cycles |
| pins, pin order, outline, placement, clock tree, V7 to M9 | | unchanged (`[frozen]`) |

Not checked: sign-off does not time crosstalk, and the flow's crosstalk buffering is off, so the long parallel buses (the 320-bit pass-through and the 256-bit return bus in the 12 um channels) have had no noise analysis.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, formats, ordering, registers and resets.
- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking and the derived sizes and budgets.
- [doc/integration.rst](doc/integration.rst): placement, pins, power, clocks, resets and the hand-off views, for the chip that takes the block.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what covers each.
- [doc/model_checking.rst](doc/model_checking.rst): the two Murphi models of the pointer cache and the rules they fixed.

## Building and testing

You need the tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. `make ci` is the test command: it runs the specification lock, design rules, testbench, mutants and coverage at both levels, the slice flow through global placement with its checks, the equivalence of that netlist with the RTL, the floorplan and withdrawn-shape checks, the top floorplan's pins against the pin table, and the early sign-off checks of both levels, and the lock, design rules, testbench, mutants, coverage and early checks of the release 1.1 top.

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it |
| `make final-top` | every stage of both levels through routing, fill and GDS |
| `make model` | the two cache models (installs the Debian package `rumur`) |
| `make bench` | the testbench through the sign-off command at both levels |
| `make picture` | the layout picture above |
| `make views` | the hand-off views of both levels under `build/LEVEL/views`, and `make check-views` reads them back |
| `make final-eco` | release 1.1: the patched RTL's synthesis, the changed registers, their cones and the ECO stage on the released top, to GDS |
| `make signoff` | every stage of both levels and the release 1.1 change to GDS, then the whole sign-off of `trr_slice`, `trr` and `trr_error_clear` in that order, the withdrawn-shape check on every sign-off netlist and the own checks of both tops; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | scan shift, four-state reset, flat timing, target and slice utilization checks |
| `make own-checks-eco` | the same checks on the release 1.1 top |
| `make frozen-except` | rewrites the removed cells of the change into the `[frozen]` table, after a change to the ECO's layout |

Build results go under `build/`, which can be a link to a larger disk.
