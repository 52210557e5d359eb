# Paracas-TRR

Paracas-TRR is the tile region-array and pointer-table reader of a mobile GPU. It takes tile jobs from the binning front end, reads each tile's region header and its four object lists through a shared pointer cache, and feeds four raster pipes with one primitive descriptor a cycle each, together with the vertex parameters of those primitives. The block is a top level `trr` with four copies of the hardened slice `trr_slice` and 18 `fakeram_256x64` macros, built on ASAP7 for 800 MHz, and since release 1.2 also as a 1 GHz speed grade of the same function and outline.

<img src="doc/images/trr_error_overflow_routed.png" width="450" alt="Routed 800 MHz top of release 1.5 with its spares in magenta">

The routed top of release 1.5, the 800 MHz hand-off, drawn by `make picture-overflow` from the top of run r45. The four slices are grey along the south edge, the cache macros red, and the 952 spare cells and ties magenta.

## Releases

| release | parts | commit | run | state | what it is for |
|---|---|---|---|---|---|
| 1.0 | `trr_slice`, `trr` | 331bbd1 | r18 | signed off | the first 800 MHz block |
| 1.1 | `trr_slice`, `trr_error_clear` | bc5535e | r21 | signed off | adds the `ERROR_CLEAR` register |
| 1.2 | `trr_slice_1g`, `trr_1g` | 01d5c1c | r28, r45, r46 | signed off | the 1 GHz speed grade of release 1.1's function, with the configuration copy mend and its top laid out again (r45) |
| 1.3 | `trr_slice_si`, `trr_si` | 48ae9f5 | r32 | signed off | release 1.1 at 800 MHz, repaired against crosstalk |
| 1.4 | `trr_slice_spare`, `trr_spare` | f2dfecd | r35 | signed off | release 1.3 with spare cells for metal-only fixes |
| 1.5 | `trr_slice_spare`, `trr_error_overflow` | 01d5c1c | r45, r46 | signed off | release 1.4 with the `overflow` flag, ID 0x54525203 and the configuration copy mend, its top laid out from RTL on release 1.4's floorplan, pins and slices: **the 800 MHz hand-off to take** |
| 1.6 | `trr_slice_lp`, `trr_lp` | 59c2f06 | r43, r44 | not signed off: recorded sign-off passed (r43), release run r44 stopped at 11 of 12 | release 1.5's function without the configuration copy mend, from RTL with each SRAM's clock gated by its enable: 78.3 mW against 111.3 mW on the workload, same abstract, pins and ID |

Take release 1.5 for an 800 MHz chip and release 1.2 for a 1 GHz chip. Both carry the configuration copy mend: after `rst_n` alone the first configuration to land in `clk` holds the APB registers as they stand after the reset (*Paracas-TRR interface*, Resets). Their tops were laid out again from the mended RTL and signed off in run r45, `make signoff-overflow SIGNOFF_ARGS=--record` and the same for the grade top, with every own check passing. Run r46 signed off the four configurations that the mend touches (`trr_slice_spare`, `trr_error_overflow`, `trr_slice_1g`, `trr_1g`) again from a clean clone of commit 01d5c1c with an empty build folder, each with its record compared and every own check passing. The release run of all twelve configurations has not been made since. Releases 1.0, 1.1, 1.3, 1.4 and 1.6, and release 1.5's metal-only layout of commit e685e4d (run r40), keep the fault, and in a chip built from one of them no configuration register may be written while `rst_n` is low or in the 8 `pclk` cycles before it falls. That metal-only layout is the one that a chip already built from release 1.4 takes by a re-spin of V1, M2, V2, M3, V3 and M4 alone, and its scripts (`flow/trr_error_overflow/overflow.change` and `overflow.stubs`, `scripts/mask_list.py`, `scripts/compare_slacks.py`, `scripts/leaf_sinks.tcl` and two test cases under `tests/cases/`) stay in the tree outside the build and CI and run at commit e685e4d. Release 1.6 is not signed off: its recorded sign-off passed at both levels (r43), and the release run r44 was stopped at eleven of twelve. Only SIGNOFF PASS is signed off. Each release's changes, status, figures, pictures and commands are in [*Paracas-TRR release notes*](doc/release_notes.rst).

## Targets of the 800 MHz hand-off

The figures are those of release 1.5: its top of run r45 and release 1.4's slice, which it keeps (runs r33 and r35, signed off again in run r45 with its record compared). A row that names an earlier run gives that run's figure of release 1.0 or 1.1. Release 1.5's `[frozen]` table keeps release 1.4's ports, pins, pin order and outline.

| target | specification | release 1.5 | run |
|---|---|---|---|
| clock | 800 MHz at SS, 0.63 V, 100 C, 40 ps setup uncertainty, 5% OCV | sign-off setup slack: slice +120.0 ps, top +229.9 ps | r33, r45 |
| hold | 8 ps uncertainty, at FF, TT and SS | sign-off hold slack at FF: slice +7.7 ps, top +8.4 ps; at SS: slice +22.7 ps, top +21.7 ps | r33, r45 |
| flat timing | both levels together | passes at SS and FF in both modes; setup +111.7 ps (SS), hold +8.6 ps (FF) | r45 (`make flat-timing-overflow`) |
| coupling | not timed by sign-off; the repair's own hold target of 3 ps | the layout tool's estimate: setup at SS slice +16.1 ps, top +16.2 ps; hold at FF slice +3.3 ps, top +3.0 ps | r33, r45 (`make crosstalk-overflow`) |
| parameter read | at most 5 cycles without contention | 5 and 5 cycles, uncontended and contended | r45 |
| throughput | four primitives a cycle | 4 | r45 |
| cells | 24,000 a slice, 12,000 at the top (ceilings 48,000 and 24,000) | routed: slice 23,339, top 24,601, of which 392 and 952 are spares and ties | r33, r45 |
| SLVT share | at most 25% | top 3.2%, block 1.4% (`make check-targets-overflow`) | r45 |
| outline | slice at most 13,470 um2, top at most 86,180 um2, 2:1 | slice 13,465.6 um2 (92.016 x 146.340 um), die 86,175.6 um2 (415.152 x 207.576 um) | r18 |
| slice utilization | 52% at the floorplan | placed 53.0%, routed before fill 55.5% | r33, r35 |
| channels | at most 12 um | 12.000, 12.000, 11.952 um | r03 |
| edges and layers | pass-through west to east, AXI, job and APB north, raster ports south; slices M1 to M5, top M1 to M7, M8 and M9 power | pins from `constraints/trr_pins.csv`, 25 pin checks pass; floorplan checks pass at both levels; `frozen` holds release 1.4's ports, pins, pin order and outline | r17, r45 |
| pass-through | exactly two flop stages | passes (`make check-targets-overflow`) | r45 |
| long routes at the references' copper resistivity | keep positive slack | return bus to slice 0 +344.0 ps, pass-through +193.5 ps | r45 |
| static IR drop | 3% a rail: 1% slice, 2% top | slice 0.25%, top 1.30% (estimates, typical-only SRAM view) | r33, r45 |
| spares | every logic cell within 50 um of a spare of each type, late-change cells within 30 um | slice 37.0 um, top 38.2 um; late-change cells 26.5 um and 21.6 um | r33, r45 |
| withdrawn shape | no `fakeram_256x128` in any sign-off netlist | none | r45 |
| function | testbench, gate level, coverage, mutants | bench, gate level, mutants and coverage pass in sign-off; top coverage 99.80% lines, 99.51% branches | r45 |
| scan | full scan, every chain shifts | all 40 top chains shift, chain 32 with 1,008 flops; spare flops on no chain | r45 |
| reset | no control output unknown after reset | passes | r45 |
| DRC, LVS | the sign-off command | SIGNOFF PASS at both levels | r45 |

Release 1.0's figures against the same targets are in *Paracas-TRR release notes*, Release 1.0.

## Open items

Releases 1.5 and 1.2 with the configuration copy mend, none of them failing a check in run r45:

- The release run of all twelve configurations from a clean clone has not been made since the mend. The four configurations that it touches were signed off from a clean clone with their records compared (run r46), and the other eight are unchanged.
- Release 1.5's top is a new layout, so every one of its masks differs from release 1.4's, and a chip built on release 1.4's base masks gets the mend only by a full re-spin.
- The top holds 24,601 routed cells, above the 24,000 ceiling of the targets when its 952 spares and ties count, and 23,649 without them.
- The testbench's 80-cycle sweep takes every third cycle of the reset. Its cut-access checks pass on the released handshake too, so no test catches a status word that resets under a capture (*Paracas-TRR design review*, CC-05), and its window of 12 `pclk` cycles for `job_ready` is its own choice.
- The grade top's coupling estimate keeps its hold at FF of +0.2 ps, as before the mend.
- `duplicates` finds the scan enable walk of `flow/scan_enable.tcl` alike with the released one in `flow/trr/cts.tcl`, which stays as it is.

Release 1.6, none of them failing a check in run r43:

- It is built on release 1.5's sources without the configuration copy mend, and keeps that fault.
- The netlists prove against release 1.5's RTL only with the macro gates bypassed, after a check that each gate takes its macro's own `ce_in` and `scan_en`. No bench test or mutant sees a gate held open; the power goals and the top's own power check hold them closed.
- The plan's further power measures (enable registers, `err_addr_q`, `ret_data_q`) were not made, because the proof against release 1.5 with slices and macros compared at their pins cannot show them harmless.
- The slice is synthesized for area to place at 53.011%, inside its utilization check's rounding; its macro clocks arrive 11 to 19 ps later than release 1.5's at SS, with input hold of +18.5 ps or more.
- The top's sign-off hold at FF is +6.6 ps (release 1.5 +8.0 ps), and the top holds 24,494 routed cells with 966 spares and ties, above the 24,000 ceiling when they count.
- `duplicates` finds the revision's clock step alike with the released clock scripts, which stay unchanged, and `scripts/macro_enables.sh` alike with `scripts/overflow_reach.sh`.

Release 1.5's metal-only layout (commit e685e4d), none of them failing a check there:

- The splice of the change's branches relies on sign-off's extraction, routing and LVS checks to show that every joined net is one net. The project's wiring comparison checks shapes, not connectivity (run r39).
- The scratch layout of the splice reports about 260 violations of its own, from the pins that it takes off the branch nets; the joined layout has none.
- The branch to `eco_14364` is 44.2 um long, because that net's nearest wire on M2 to M4 lies 33.8 um from the mux.
- The layout tool's coupling estimate of shift setup at SS falls by 7.4 ps to +274.8 ps, through `eco_14366`.
- RTL simulation shows only one end of each range of the reset table, and the 4-edge clear latency arises in RTL only when the bench stretches one `pclk` low phase (run r38). The locked benches of releases 1.0 to 1.4 don't check the table of accesses after `presetn` in *Paracas-TRR interface*, Resets; release 1.5's bench checks it at the ports with `presetn` alone and with `rst_n` released before, with and after it.
- `duplicates` finds a few lines of `scripts/compare_slacks.py` alike with `scripts/spare_map.py`.

Release 1.4, whose slices release 1.5 keeps, none of them failing a check:

- The top holds 24,356 routed cells, above the 24,000 ceiling of the targets when its 938 spares and ties count, and 23,418 without them.
- The spare flops are on no scan chain, and no bench test reaches a spare. A metal change that uses a flop must join it to a clock leaf and a chain.
- The metal-only change stage has been tried once, at the top only, and only sign-off's `frozen` check ran on its result.
- The first insertion (run r33, attempt A1) missed the top's rerouted-net goal (312 against 268). The released insertion meets every goal.
- The own scan shift check passes scan flops on no chain when they are tied off, and a spare flop on a clock still fails it.
- `duplicates` finds the insertion's and the change stage's steps alike with each other and with the crosstalk repair's, and release 1.4's own-check targets alike with release 1.3's. `tests/cases/scan_spare_clocked.v` repeats most of `tests/cases/scan_chain_held_flop.v` on purpose.

Release 1.3, none of them failing a check:

- Hold with coupling ends at +3.2 ps in the slice and +3.0 ps at the top, the repair's own 3 ps target, by the layout tool's estimate.
- One delay cell stands on the reset pin of `u_clk_reset_sync.stage2`, the only change on a reset path.
- The estimate charges a net its whole coupling without naming the aggressor. No net needed a non-default rule.
- The `+test=cache` phase checks a design choice, the spacing of `m_axi_rready` drops, not an interface rule. The cache's invariant that a read never meets a full response buffer can be reached by no test.
- The goals were written after a first trial of the repair script on both levels (run r29).
- `duplicates` finds the repair's fill-and-save steps alike with the final stages of both levels and release 1.1's change.

Release 1.2, the 1 GHz grade, none of them failing a check:

- Hold with coupling is +0.6 ps in the slice and +0.2 ps at the top by the layout tool's estimate, because the routed hold margin is 0.
- The grade top holds 24,471 routed cells, over twice the plan's estimate of 12,000.
- The slices' clock delays are buffer counts from one measurement, and flat timing checks the balance on every build.
- Seven mutants survive (slice 18 and 95, top 10, 15, 93, 101 and 108), each with its reason in run r27. One of the cache's invariants is never reached (run r26), and the list-order check rests on the RTL's rotation between lists.
- `make equivalence-grade` proves the netlists in the equivalence tool's replace mode, because its pairing of registers by name ended without an answer (run r26).
- The flow's print of the long routes at global routing takes the first path rather than the worst (run r26), so `make long-routes*` is the record.
- `duplicates` finds the Makefile's slice and top stage templates alike in shape, besides release 1.1's repeats in `flow/` and `tools/`.

Releases 1.0 and 1.1:

- The top's hold slack at FF is thin: +1.3 ps in 1.0 and +3.6 ps in 1.1 at sign-off, +3.4 ps in release 1.0's flat timing.
- Release 1.0's gate-level runs of the top ended some bench runs at other cycle counts than the RTL (run r15), from the order in which the simulator runs the testbench's processes (run r19). Release 1.1's testbench removes it.
- The top's abstract script repeats the slice's pin-merging code.
- The top's RTL checks in `trr_ptr_cache` and `trr_axi_read` are not armed at reset, so a simulation that clocks the top from an unknown state before or in the instant of its reset can stop on them. The grade and release 1.3 arm them.
- Release 1.1's change reroutes 2,073 nets for 942 of its own, because the router moves neighbours.
- Four mutants of the 1.1 configuration survive, with their reasons in run r21.

## Documents

- [*Paracas-TRR interface*](doc/interface.rst): ports, formats, ordering, registers and resets.
- [*Paracas-TRR plan*](doc/plan.rst): the plan, with the floorplan, clocking and the derived sizes and budgets.
- [*Paracas-TRR integration notes*](doc/integration.rst): placement, pins, power, clocks, resets and the hand-off views, for the chip that takes the block.
- [*Paracas-TRR release notes*](doc/release_notes.rst): each release's changes, status, figures, pictures, open items and commands.
- [*Paracas-TRR design review*](doc/design_review.rst): the review cases and what covers each.
- [*Pointer cache model checking*](doc/model_checking.rst): the two Murphi models of the pointer cache and the rules they fixed.
- [*Runs*](runs/index.rst): the runs and their records.

## Building and testing

You need the tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. `make ci` is the test command: it runs the specification lock, design rules, testbench, mutants and coverage at both levels, the slice flow through global placement with its checks, the equivalence of that netlist with the RTL, the floorplan and withdrawn-shape checks, the top floorplan's pins against the pin table, and the early sign-off checks of both levels, the lock, design rules, testbench, mutants, coverage and early checks of the release 1.1 top, and the lock, design rules, placed slice and early checks of both levels of the 1 GHz grade with its top's testbench, with the equivalence of the grade's synthesized netlists with release 1.1's RTL, the lock and design rules of both release 1.3 and both release 1.4 configurations, the lock, design rules and testbench of release 1.5 with the bench's reach of its same-edge cases, and release 1.6's lock, design rules, testbench, mutants and coverage, its slice flow through scan stitching with that netlist proved against its RTL, its early checks at both levels and its gate check's failing input. The testbench, mutant and coverage checks run in the background beside the make steps.

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it |
| `make final-top` | every stage of both levels through routing, fill and GDS |
| `make model` | the two cache models (installs the Debian package `rumur`) |
| `make bench` | the testbench through the sign-off command at both levels |
| `make own-checks` | scan shift, four-state reset, flat timing, target, slice utilization and long-route checks |
| `make long-routes`, `make long-routes-eco`, `make long-routes-1g` | times the return bus to each slice and the pass-through of a routed top at the kit's and at the references' wire resistance; a negative slack at the latter fails |
| `make views` | the hand-off views of both levels under `build/LEVEL/views`, and `make check-views` reads them back |
| `make picture` | the layout pictures of release 1.0's top and slice |
| `make signoff` | every stage of both levels, the release 1.1 change, the release 1.3 repair, the release 1.4 spares, release 1.5's top, the 1 GHz grade and release 1.6 to GDS, then the whole sign-off of `trr_slice`, `trr`, `trr_error_clear`, `trr_slice_si`, `trr_si`, `trr_slice_spare`, `trr_spare`, `trr_error_overflow`, `trr_slice_1g`, `trr_1g`, `trr_slice_lp` and `trr_lp` in that order, the withdrawn-shape check on every sign-off netlist and the own checks of the seven tops; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final-eco`, `make own-checks-eco`, `make frozen-except` | release 1.1 |
| `make final-1g`, `make signoff-1g`, `make own-checks-1g`, `make views-1g`, `make check-views-1g`, `make crosstalk`, `make equivalence-grade` | release 1.2 |
| `make final-si`, `make signoff-si`, `make crosstalk-start`, `make crosstalk-si`, `make views-si`, `make check-views-si`, `make picture-si`, `make own-checks-si`, `make frozen-except-si` | release 1.3 |
| `make final-spare`, `make signoff-spare`, `make views-spare`, `make check-views-spare`, `make picture-spare`, `make crosstalk-spare`, `make check-spares`, `make own-checks-spare`, `make frozen-except-spare`, `make metal-change-trial` | release 1.4 |
| `make final-overflow`, `make signoff-overflow`, `make views-overflow`, `make check-views-overflow`, `make picture-overflow`, `make crosstalk-overflow`, `make check-spares-overflow`, `make overflow-reach`, `make own-checks-overflow` | release 1.5 |
| `make final-lp`, `make signoff-lp`, `make views-lp`, `make check-views-lp`, `make picture-lp`, `make crosstalk-lp`, `make check-spares-lp`, `make power-lp`, `make own-power-lp`, `make equivalence-lp`, `make macro-clocks-lp`, `make own-checks-lp` | release 1.6 |

The release notes describe each release's commands under its own Commands heading. Every `make signoff-*` target takes `SIGNOFF_ARGS=--record` to record its rows. Only SIGNOFF PASS is signed off. Build results go under `build/`, which can be a link to a larger disk.
