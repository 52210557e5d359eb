# Paracas-TRR

Paracas-TRR is the tile region-array and pointer-table reader of a mobile GPU. It takes tile jobs from the binning front end, reads each tile's region header and its four object lists through a shared pointer cache, and feeds four raster pipes with one primitive descriptor a cycle each, together with the vertex parameters of those primitives. The block is a top level `trr` with four copies of the hardened slice `trr_slice` and 18 `fakeram_256x64` macros, built on ASAP7 for 800 MHz, and since release 1.2 also as a 1 GHz speed grade of the same function and outline.

| release | parts | commit | run | state | what it is for |
|---|---|---|---|---|---|
| 1.0 | `trr_slice`, `trr` | 331bbd1 | r18 | signed off | the first 800 MHz block |
| 1.1 | `trr_slice`, `trr_error_clear` | bc5535e | r21 | signed off | adds the `ERROR_CLEAR` register |
| 1.2 | `trr_slice_1g`, `trr_1g` | 1fb2044 | r28 | signed off | the 1 GHz speed grade of release 1.1's function |
| 1.3 | `trr_slice_si`, `trr_si` | 48ae9f5 | r32 | signed off | release 1.1 at 800 MHz, repaired against crosstalk |
| 1.4 | `trr_slice_spare`, `trr_spare` | f2dfecd | r35 | signed off | release 1.3 with spare cells for metal-only fixes: **the 800 MHz hand-off to take** |
| 1.5 | `trr_slice_spare`, `trr_error_overflow` | 3fc5f9f | r37 | complete, not signed off: SIGNOFF OPEN on the rerouted-net goal | release 1.4 with the `overflow` flag and ID 0x54525203, as a metal-only change |

Take release 1.4 for an 800 MHz chip and release 1.2 for a 1 GHz chip. Each later section of this page gives a release's status, figures and open items.

![Routed top level: four slices (grey) along the south edge, the two cache macros (red) in the spine, the two fenced pass-through regions (green), standard cells shaded by density](doc/images/trr_routed.png)

The picture is the routed top of run r17 (commit b645014), drawn by `make picture`, which also draws the routed slice ([doc/images/trr_slice_routed.png](doc/images/trr_slice_routed.png): bank 0 on the west edge, bank 1 on the east edge, the read-side region at the south).

**Release 1.1** adds the `ERROR_CLEAR` register to the released top as a functional change on its routed layout. Its status and figures are in [Release 1.1](#release-11) below. **Release 1.2** adds the 1 GHz speed grade as parts of their own, `trr_slice_1g` and `trr_1g`, and is signed off: see [Release 1.2](#release-12). **Release 1.3** repairs the 800 MHz part against crosstalk on its routed layouts, as parts `trr_slice_si` and `trr_si`, is signed off in the release run of all seven configurations (run r32): see [Release 1.3](#release-13). **Release 1.4** adds spare gates and flops to release 1.3's routed layouts, as parts `trr_slice_spare` and `trr_spare`, is signed off in the release run of all nine configurations (run r35) and is the recommended 800 MHz hand-off: see [Release 1.4](#release-14). **Release 1.5** adds the `overflow` flag of `ERROR_ADDR_HI` to release 1.4's top as a metal-only change, as part `trr_error_overflow`: see [Release 1.5](#release-15). The rest of this page up to those sections describes release 1.0.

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
| long routes at the references' copper resistivity | keep positive slack | return bus +221.2 ps, pass-through +159.6 ps (global route, SS); on the routed top with extracted wires, return bus +385.0 ps (slice 0), pass-through +206.5 ps (`make long-routes`) | r17, r26 |
| static IR drop | 3% a rail: 1% slice, 2% top | slice 0.25%, top 1.30% (estimates, typical-only SRAM view) | r18 |
| withdrawn shape | no `fakeram_256x128` in any sign-off netlist | none in the synthesized and final netlists of the flow and the four netlists of each sign-off run | r18 (`make check-withdrawn-signoff`) |
| function | testbench, gate level, coverage, mutants | bench 11 of 11 runs, gate level 22 of 22 at each level, coverage slice 100% lines and 99.38% branches, top 99.07% and 98.18%, mutants slice 28 of 30, top 27 of 30 | r15, r18 |
| scan | full scan, every chain shifts | all 8 slice chains and 40 top chains shift | r18 (`make scan-shift`) |
| reset | no control output unknown after reset | passes | r18 (`make four-state`) |
| DRC, LVS | the sign-off command | both pass at both levels (the top's deck on 177 of 882 windows) | r18 |

The runs and their records are in [runs/](runs/index.rst). Every open item stands in `signoff/pending` with its figure.

Known weaknesses, not failing any check: the top's hold slack at FF is +1.3 ps at sign-off and +3.4 ps in flat timing, which leaves little for the chip's own clock; the top's gate-level runs ended some bench runs at other cycle counts than the RTL (run r15), which run r19 traced to the order in which the simulator runs the testbench's processes, and which release 1.1's testbench removes; the top's abstract script repeats the slice's pin-merging code; the top's RTL checks in `trr_ptr_cache` and `trr_axi_read` are not armed at reset in releases 1.0 and 1.1, so a simulation that clocks the top from an unknown state before or in the instant of its reset can stop on them (the 1 GHz grade and release 1.3 arm them; see *Simulating the block* in [doc/integration.rst](doc/integration.rst)).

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

Sign-off does not time crosstalk, and the 800 MHz part's flow buffers no nets against it. Release 1.2 ran the layout tool's coupling estimate once on release 1.1's final top and on the released slice (run r23, the layout tool's estimate, not a sign-off figure, and again in run r29). It reads negative slack on both, which release 1.3 repairs:

| released layout | setup at SS, without / with coupling | hold at SS | hold at FF | worst ends with coupling |
|---|---|---|---|---|
| top `trr_error_clear` (1.1) | +208.8 / -16.8 ps | +11.9 / -21.4 ps | +5.1 / -18.7 ps | setup: clock-gate enables of slice 3's vertex-request skid buffer and the cache's `s_error_q`; hold: pass-through stage 1, cache macro address pins |
| slice `trr_slice` | +111.9 / +18.2 ps | +21.0 / -15.9 ps | +6.7 / -18.4 ps | hold: bank 0 address pins, a tile port's scan input |

## Release 1.2

Release 1.2 adds a 1 GHz speed grade of release 1.1's function: the same RTL (with the error-clear patches), bench, memories, outline, pin table, edges and layers, with `clk` at 1.0 ns, the external budgets at their share of the period, the crossings bounded at 1.0 ns in both modes, and 3.125 mW a macro in the IR drop. The grade is built as its own parts, `trr_slice_1g` and `trr_1g` (`make final-1g`, `make signoff-1g`, `make views-1g`), with the released stage scripts and settings of its own under `flow/trr_slice_1g` and `flow/trr_1g`, constraints `constraints/*_1g_*.sdc` and sign-off configurations `signoff/*_1g.toml`. The 800 MHz part stays as released and rebuildable, and its views and figures are unchanged.

![Routed 1 GHz top: the same floorplan as the 800 MHz top](doc/images/trr_1g_routed.png)

The picture is the routed grade top of run r24 (commit c8ce5e9), drawn by `make picture-1g`.

No RTL was restructured: every path class closes at 1 GHz with the released floorplan, and the merge loop keeps +95.6 ps at SS (run r23). What the grade changes in the flow:

- The slice is synthesized for area at high effort, so that it places at 52.98% within its utilization check (at 1 GHz for speed it placed at 53.2%).
- Routed layouts are repaired on the layout tool's coupling-aware timing, with its cures of nets thrown by their neighbours, a routed setup margin of 10 ps and a hold margin of 0 (run r23). The routed repair added 1,482 cells to each slice and 1,336 to the top.
- Each slice's clock pin gets a short chain of clock buffers after the top's tree, because the top's gated registers arrived up to 46 ps after the slices' and moved the block's mean clock arrival in flat timing.
- The slice's port budgets are split by interface from the grade's flat paths: 620 ps outside the raster ports, 700 ps outside `tile_ready`, 560 ps elsewhere.

The grade's sources are release 1.1's with two patches of their own under `grade_1g/`. The first arms the top's eight RTL checks at the first `clk` edge that sees `rst_n` low, as the slices' are, in simulation code only: at 1.0 ns the testbench's reset falls in the instant of the first `clk` edge, and from a random start state the unarmed checks stopped every gate-level run of the grade slice (run r26). Both grade netlists synthesize byte for byte as before, and `make equivalence-grade` (a CI step) proves them against release 1.1's RTL. The second adds checks to the testbench's `+test=errors` and `+test=cache` that catch four of run r24's mutant survivors (run r27). The 800 MHz part keeps the locked RTL and testbench.

**Status of release 1.2: signed off.** The release run, `make signoff` without `--record` from a clean clone of commit 1fb2044 with an empty build folder (run r28, 78 minutes), gave SIGNOFF PASS for `trr_slice`, `trr`, `trr_error_clear`, `trr_slice_1g` and `trr_1g`; `record` compared all five configurations with `runs/signoff.csv` and passed, and every own check passed on the three tops. `signoff/pending` is empty. The grade's rows of `runs/signoff.csv` were recorded in run r27 (`make signoff-1g SIGNOFF_ARGS=--record` at commit 7254530), where both grade levels also gave SIGNOFF PASS. The grade's layouts are those of run r23's attempt A5, unchanged since run r24. Later commits change only the records and documents.

| figure | 800 MHz (run r21) | 1 GHz grade (runs r24, r27) |
|---|---|---|
| clock, SS | 1.25 ns | 1.0 ns |
| setup slack, SS func: slice / top | +120.0 / +231.0 ps (1.1 top +226.4) | +48.9 / +112.2 ps |
| setup slack, FF: slice / top | | +185.0 / +266.3 ps |
| hold slack, FF: slice / top | +4.3 / +1.3 ps (1.1 top +3.6) | +8.4 / +7.4 ps |
| hold slack, SS: slice / top | +20.3 / +4.4 ps | +22.6 / +22.6 ps |
| flat timing, setup SS / hold FF / hold SS | +111.9 / +3.4 / passes | +75.3 / +7.7 / +22.7 ps, both modes pass (`make flat-timing-1g`) |
| coupling estimate (layout tool), slice setup SS / hold FF | +18.2 / -18.4 ps | +12.2 / +0.6 ps |
| coupling estimate (layout tool), top setup SS / hold FF | -16.8 / -18.7 ps (1.1 top) | +19.4 / +0.2 ps |
| routed cells: slice / top | 22,857 / 23,003 | 24,211 / 24,471 |
| SLVT share: slice / top / block (at most 25%) | 0.9% / 0.2% / 0.7% | 3.4% / 7.4% / 4.2% |
| slice utilization, placed (52% within a point) | 53.0% | 53.0% (52.98%) |
| die area: slice / top | 13,465.6 / 86,175.6 um2 | 13,465.6 / 86,175.6 um2 |
| power at TT (estimate): slice / top | 22.9 / 111.1 mW | 28.5 / 138.9 mW |
| static IR drop (estimate): slice / top (1% / 2%) | 0.25% / 1.30% | 0.31% / 1.62% |
| parameter read, uncontended and contended | 5 and 5 cycles | 5 and 5 cycles |
| throughput | 4.000 | 4.000 |
| coverage, lines and branches: slice / top | 100%, 99.38% / 99.79%, 98.97% (1.1) | 100%, 100% / 99.80%, 99.24% (r27) |
| mutants, all and control: slice / top | 28 of 30, 19 of 20 / 29 of 30, 17 of 20 (1.1) | 29 of 30, 19 of 20 / 28 of 30, 17 of 20 (r27) |
| long routes at the references' resistivity, routed: return bus to slice 0 / pass-through | +385.0 / +206.5 ps (1.1 top) | +192.3 / +138.9 ps (r26, `make long-routes-1g`) |
| gate-level simulation, grade slice | | 24 of 24 (r27) |
| scan shift, four-state reset, targets, withdrawn shape | pass | pass (`make signoff-1g`) |
| views read back | pass | pass (`make check-views-1g`) |

The coupling figures are the layout tool's estimate, which sign-off does not make. Power and IR drop rest on the macro's typical-only view, so they are estimates.

Open in release 1.2, none of them failing a check:

- Hold with coupling is +0.6 ps in the slice and +0.2 ps at the top by the layout tool's estimate, because the routed hold margin is 0 under coupling-aware timing.
- The grade top holds 24,471 routed cells of its own, over twice the plan's estimate of 12,000 (the sign-off size check counts the 15,596 synthesized cells). The cures and the slices' clock delays cost about 1,600 cells over the trial.
- The slices' clock delays are buffer counts from one measurement; flat timing checks the balance on every build.
- Seven mutants survive in the grade (slice 18 and 95, top 10, 15, 93, 101 and 108), each with its reason from the interface in run r27. The testbench never fills the pointer cache's response buffer with a read in flight, so one of the cache's invariants is never reached (run r26). The new list-order check rests on the RTL's rotation between lists, which the interface does not name.
- The equivalence tool's pairing of registers one to one by name ended without an answer on both grade levels, so `make equivalence-grade` proves the netlists in its replace mode, and sign-off's `rtl` check does the pairing by name (run r26).
- The flow's print of the long routes at global routing takes the first path that the timer returns rather than the worst (run r26). The routed check `make long-routes*` replaces it as the record.
- `duplicates` finds the slice and top stage templates of the Makefile alike in shape (they replace the released slice and top rules, which repeated each other the same way); the repeats in `flow/` and `tools/` are those of release 1.1 (the stage scripts of the two levels, the ECO stage's final steps, the abstracts' pin merging, the LEF reads of the cone script), and the grade added none there.
- From release 1.1: the change reroutes 2,073 nets for 942 of its own, the 800 MHz top's hold at FF is thin, and the 800 MHz top's RTL checks are not armed at reset.

## Release 1.3

Release 1.3 repairs the 800 MHz part against crosstalk. Sign-off does not time crosstalk, but the layout tool's coupling-aware estimate read hold misses of up to 21.4 ps on release 1.1's layouts (run r29), which is a silicon risk at hand-off. The repair is a scripted stage on the routed databases of the released slice and release 1.1's top (`flow/crosstalk_repair.tcl`, `make final-si`), as a block owner makes a late SI fix: it puts a delay cell beside each capture pin whose hold rests on a long wire, strengthens or buffers weak drivers of long late nets, places only those cells with every other cell held, and routes only their nets. Clock nets are left out, and no budget, uncertainty or derate changed. The slice is repaired first, and the top starts from release 1.1's DEF with the repaired slice's abstract, so that a top route that meets the slice's new edge shapes is routed again (runs r29, r30). The parts are `trr_slice_si` and `trr_si`, with the limits of the slice and the 1.1 top and `[frozen]` tables that keep logic, ports, pins, pin order, outline, placement and clock tree (and V7 to M9 at the top) against their start layouts.

The top's sources are release 1.1's with the grade's patches, which arm the top's RTL checks at reset and add the grade's bench checks, and `si/01_credit_fill.patch`, which adds a phase to `+test=cache` in which the slices hold off returns while the cache keeps reading. Its synthesized netlist is identical byte for byte to release 1.1's (`make synth-si` checks it). A copy of the RTL whose pointer cache issues a read with one credit too few in hand (`tests/faults/broken_credit_check.patch`) fails that phase, and sign-off's `faults` check plants it on every run. *Paracas-TRR interface* now states the rotation that the bench's list-order and lookup-order checks rest on, and that these checks hold the design to its own choice.

![Routed 800 MHz top of release 1.3: the repair's added and resized cells in magenta, most of them at the pass-through's first stage (west fence) and around the cache macros](doc/images/trr_si_routed.png)

The picture is the repaired top of run r31 (commit e3a2548), drawn by `make picture-si`.

**Status of release 1.3: signed off.** Release 1.4 is release 1.3 with spare cells and replaces it as the 800 MHz hand-off. The release run, `make signoff` without `--record` from a clean clone of commit 48ae9f5 with an empty build folder (run r32, 113 minutes), gave SIGNOFF PASS for all seven configurations: `trr_slice`, `trr`, `trr_error_clear`, `trr_slice_si` (30 checks), `trr_si` (32 checks, `frozen`, `goals`, `faults` and `levels` among them), `trr_slice_1g` and `trr_1g`. `record` compared each with `runs/signoff.csv` and passed, the withdrawn-shape check passed on every sign-off netlist, and every own check passed on the four tops: scan shift, four-state reset, flat timing at SS and FF in both modes, targets, slice utilization and long routes. `signoff/pending` is empty. Release 1.3's rows of `runs/signoff.csv` were recorded in run r31 (`make signoff-si SIGNOFF_ARGS=--record` at commit e3a2548); commits after it change only records, documents and the layout picture, and run r32 rebuilt the same figures. On the same clone after the run, `make crosstalk-si` gave the coupling figures below again, and `make views-si check-views-si` wrote release 1.3's views and read them back.

| figure | release 1.1 (run r28) | release 1.3 (runs r31 and r32) |
|---|---|---|
| sign-off setup slack, SS: slice / top | +120.0 / +226.4 ps | +119.1 / +231.0 ps |
| sign-off hold slack, FF: slice / top | +4.3 / +3.6 ps | +7.0 / +8.0 ps |
| sign-off hold slack, SS: slice / top | +20.3 / +5.3 ps | +22.7 / +24.3 ps |
| coupling estimate, setup SS, func / shift: slice | +18.2 / +6985.5 ps | +15.9 / +6985.6 ps |
| coupling estimate, setup SS, func / shift: top | -16.8 / +282.3 ps | +20.5 / +282.5 ps |
| coupling estimate, hold SS, both modes: slice / top | -15.9 / -21.4 ps | +14.2 / +4.4 ps |
| coupling estimate, hold FF, both modes: slice / top | -18.4 / -18.7 ps | +3.2 / +3.0 ps |
| routed cells: slice / top | 22,857 / 23,135 | 22,947 / 23,418 |
| cells added, resized, moved, removed: slice / top | | 90, 0, 0, 0 / 283, 5, 4, 0 (goals at most 100, 10, 10 / 300, 20, 20) |
| nets rerouted: slice / top | | 158 / 1,015 (goals at most 500 / 1,500) |
| power at TT (estimate): slice / top | 22.9 / 111.2 mW | 22.9 / 111.3 mW |
| static IR drop (estimate): slice / top | 0.25% / 1.30% | 0.25% / 1.30% |
| flat timing, setup SS / hold FF | not recorded / +2.6 ps (r21) | +111.9 / +8.6 ps, both modes pass at SS and FF (`make flat-timing-si`) |
| long routes at the references' resistivity: return bus to slice 0 / pass-through | +385.0 / +206.5 ps | +377.3 / +206.5 ps (`make long-routes-si`) |

The coupling figures are the layout tool's estimate (`make crosstalk-start crosstalk-si`), which sign-off does not make. Power and IR drop rest on the macro's typical-only view, so they are estimates.

Open in release 1.3, none of them failing a check:

- Hold with coupling ends at +3.2 ps in the slice and +3.0 ps at the top, the repair's own 3 ps target, by the layout tool's estimate.
- One delay cell stands on the reset pin of `u_clk_reset_sync.stage2`, where coupling shortened a removal check; it is the only change on a reset path.
- The estimate charges a net its whole coupling without naming the aggressor, so a long parallel run cannot be told apart from a weak driver on a long net. No net needed a non-default rule.
- The new `+test=cache` phase checks the spacing of `m_axi_rready` drops, which follows from the cache's three read credits and two-stage read path. It tests that design choice, not an interface rule, and a harmless change to either would make it fail. The good design never fills the fourth entry of the cache's response buffer, so its invariant that a read never meets a full buffer can be reached by no test, the broken copy included.
- The goals were written after a first trial of the repair script on both levels (run r29).
- `duplicates` finds the repair's fill-and-save steps alike with the final stages of both levels and release 1.1's change (`flow/trr/final.tcl`, `flow/trr_slice/final.tcl`, `flow/trr_error_clear/eco.tcl`). Sharing them would change `flow/common.tcl`, which every released stage reads, so they stay.
- Releases 1.0 and 1.1 keep their unarmed top checks and the other items listed above.

## Release 1.4

Release 1.4 adds spare cells to the 800 MHz part, so that a late functional fix to this block can be made in the metal layers alone once the chip's base layers are released. It is a placement change on release 1.3's routed databases (`flow/spare_insert.tcl`, `make final-spare`): groups of 12 LVT spares (two INVx2, an INVx4, a BUFx4f, a NAND2x2, a NOR2x2, an AO21x2, an OA21x2, an AO22x2 as a multiplexer, an XOR2x2 and two SDFHx1 scan flops) with two tie cells of their own are placed in free rows, each spare where the fewest M2 wires cross it, with every other cell held, and only their tie nets are routed. Inputs, scan inputs, enables and flop clocks are tied low and outputs are open, so the spares switch nothing, the spare flops are on no clock tree and no scan chain, and every spare is `dont_touch`. The slice has 28 groups and the top 67, so that every logic cell lies within 50 um of a spare of each type, and the cells of the walker, pointer cache, AXI read port, APB registers, list readers, merge and vertex fetch within 30 um. The plan derives the contents and the reach ([doc/plan.rst](doc/plan.rst), Spare cells). Sources, bench and patches are release 1.3's. The parts `trr_slice_spare` and `trr_spare` have the limits of the slice and the 1.1 top and `[frozen]` tables that keep logic, ports, pins, pin order, outline, placement and clock tree (and V7 to M9 at the top) against release 1.3's layouts, with the spare flops listed under `except` because the logic and clock-tree checks count them as added registers.

A spare map of each level (`build/trr_slice_spare/views/trr_slice_spare_map.csv`, `build/trr_spare/views/trr_spare_map.csv`) lists every spare with its cell, group, type and place. `make check-spares` measures each type's reach on it and fails when a group is taken out (`tests/cases/spare_map_group_removed.csv`). The metal-only change stage (`flow/spare_change.tcl`) takes a change as cuts and connections between nets and spare pins, keeps every cell, place and fill shape and routes only the changed nets. Its trial put an inverter pair of spares into one top net, and sign-off's `frozen` check with `base_layers` and `logic` kept passed on the result (run r34, `make metal-change-trial`). The trial is not released.

![Routed 800 MHz top of release 1.4: the top's 67 spare groups in magenta, in the north strip around the cache and along the south edge; the slices' own groups lie inside the grey slices](doc/images/trr_spare_routed.png)

The picture is the top of run r33 (commit ffa8b84), drawn by `make picture-spare`.

**Status of release 1.4: signed off, the recommended 800 MHz hand-off.** The release run, `make signoff` without `--record` from a clean clone of commit f2dfecd with an empty build folder (run r35, 149 minutes), gave SIGNOFF PASS for all nine configurations: `trr_slice`, `trr`, `trr_error_clear`, `trr_slice_si`, `trr_si`, `trr_slice_spare` (30 checks), `trr_spare` (32 checks, `frozen`, `goals`, `faults`, `levels` and `record` among them), `trr_slice_1g` and `trr_1g`. `record` compared each with `runs/signoff.csv` and passed, the withdrawn-shape check passed on every sign-off netlist, and every own check passed on the five tops. `signoff/pending` is empty. Release 1.4's rows were recorded in run r33 (`make signoff-spare SIGNOFF_ARGS=--record` at commit ffa8b84, rows committed in 8a3d827); the commits after it up to f2dfecd change the own scan check and add the change stage, and those after f2dfecd only records and documents. The figures below are from runs r33 and r35; the coupling estimate is `make crosstalk-spare` on the same layouts.

| figure | release 1.3 (runs r31 and r32) | release 1.4 (runs r33 and r35) |
|---|---|---|
| sign-off setup slack, SS: slice / top | +119.1 / +231.0 ps | +120.0 / +230.8 ps |
| sign-off hold slack, FF: slice / top | +7.0 / +8.0 ps | +7.7 / +8.0 ps |
| sign-off hold slack, SS: slice / top | +22.7 / +24.3 ps | +22.7 / +24.6 ps |
| coupling estimate, setup SS, func / shift: slice | +15.9 / +6985.6 ps | +16.1 / +6985.8 ps |
| coupling estimate, setup SS, func / shift: top | +20.5 / +282.5 ps | +20.5 / +282.3 ps |
| coupling estimate, hold SS, both modes: slice / top | +14.2 / +4.4 ps | +14.3 / +4.4 ps |
| coupling estimate, hold FF, both modes: slice / top | +3.2 / +3.0 ps | +3.3 / +3.0 ps |
| routed cells: slice / top | 22,947 / 23,418 | 23,339 / 24,356 |
| spares and ties: slice / top | | 392 / 938 in 28 / 67 groups (goal at most 392 / 938) |
| spares by type, a slice / the top | | INVx2 56 / 134, INVx4, BUFx4f, NAND2x2, NOR2x2, AO21x2, OA21x2, AO22x2, XOR2x2 28 / 67 each, SDFHx1 56 / 134, TIELOx1 56 / 134 |
| cells moved, resized, removed | | 0, 0, 0 at both levels (goals 0) |
| nets rerouted: slice / top | 158 / 1,015 | 65 / 169, tie nets included (goals at most 112 / 268) |
| farthest logic cell from a spare of each type: slice / top | | 37.0 / 40.1 um (reach 50 um); late-change cells 26.5 / 20.8 um (reach 30 um) |
| routed utilization before fill: slice / top with slices and macros | 55.1% / 69.25% | 55.5% / 69.4% |
| slice utilization at placement (its own check) | 53.0% | 53.0%, unchanged |
| power at TT (estimate): slice / top | 22.9 / 111.3 mW | 22.9 / 111.3 mW (spares' leakage 0.64 / 1.53 uW) |
| static IR drop (estimate): slice / top | 0.25% / 1.30% | 0.25% / 1.30% |
| flat timing, setup SS / hold FF | +111.9 / +8.6 ps | +111.7 / +8.6 ps, both modes pass at SS and FF (`make flat-timing-spare`) |
| long routes at the references' resistivity: return bus to slice 0 / pass-through | +377.3 / +206.5 ps | +377.2 / +206.5 ps |

Open in release 1.4, none of them failing a check:

- The spare flops are not on the scan chains, and no bench test reaches a spare, whose outputs are open. A metal change that uses a flop must join it to a clock leaf and a chain, as the plan describes; the trial used two inverters only.
- The metal-only change stage has been tried once, at the top, and not on the slice; only sign-off's `frozen` check ran on its result.
- The first insertion (run r33, attempt A1) missed the top's goal on nets rerouted (312 against 268), because the placer put spares under M2 wires that the router then moved. The released insertion places spares where the fewest M2 wires cross and meets every goal.
- The own scan shift check now passes scan flops on no chain when they are tied off; a spare flop on a clock still fails it (`tests/cases/scan_spare_clocked.v`).
- `duplicates` finds the insertion's and the change stage's opening, rule check and save steps alike with each other and with the crosstalk repair's (`flow/crosstalk_repair.tcl`), and the own-check targets of release 1.4 in the Makefile alike with release 1.3's. Sharing the stage steps would change the released repair stage, and release 1.4's stages were left as the release run built them; the bad-input netlist `tests/cases/scan_spare_clocked.v` repeats most of `tests/cases/scan_chain_held_flop.v` on purpose.
- Release 1.3's open items stand: hold with coupling ends near 3 ps by the estimate, one delay cell stands on a reset pin, and the `+test=cache` phase tests a design choice.

## Release 1.5

Release 1.5 adds `ERROR_ADDR_HI[30]`, `overflow`: 1 when two or more failed reads have reached the error capture since `rst_n` or the last address clear, so that at least one of them is not in `ERROR_ADDR`. It follows the capture's own edge rules, is read with the rest of `ERROR_ADDR_HI` and clears with the address. `ID` reads 0x54525203 ([doc/interface.rst](doc/interface.rst), Overflow). Nothing else changes: ports, pins, timing budgets, latency, throughput and the slices are release 1.4's (`trr_slice_spare`).

The change is made as on a chip in production, in the metal layers of release 1.4's routed top and with its spares. The RTL and bench changes are patches under `metal/` on release 1.4's sources. The layout change (`flow/trr_error_overflow/overflow.change`, applied by `flow/spare_change.tcl`, `make final-overflow`) wires eight spares of groups 9, 11, 12 and 17 into the error capture, status word 4 and the ID bit, hangs the spare flop on the clock leaf of `error_addr_valid_q` and stitches it into scan chain 32. It finds every generated net by a walk back from a register pin, and stops on any other cell. Every cell and fill cell keeps its place. The 27 touched nets are routed again whole. The plan gives the gates, spares, clock, scan and routes ([doc/plan.rst](doc/plan.rst), Metal change of release 1.5), and run r36 gives the four attempts. The configuration `trr_error_overflow` proves the changed netlist against the patched RTL (`equiv`, `rtl`) and holds base layers, placement, ports, pins, pin order, outline, clock tree and V7 to M9 to release 1.4's top (`[frozen]`).

![Routed top of release 1.5: the eight spares that the change uses in magenta, north of slices 0 and 1](doc/images/trr_error_overflow_routed.png)

The picture is the top of run r36 (commit cfeddcb), drawn by `make picture-overflow`.

**Status of release 1.5: complete, not signed off (SIGNOFF OPEN).** The release run, `make signoff` without `--record` from a clean clone of commit 3fc5f9f with an empty build folder (run r37, 167 minutes), gave SIGNOFF PASS for the nine configurations of releases 1.0 to 1.4 and SIGNOFF OPEN for `trr_error_overflow`: 31 checks passed, `equiv`, `rtl`, `frozen`, `faults` and `record` among them, and `goals` fails only on `nets_rerouted` (66, at most 34), which stands in `signoff/pending` after four attempts. `record` compared every configuration with `runs/signoff.csv` and passed. Every own check of the six tops passed, except the slack comparison of release 1.5, which stands open on its row in `signoff/pending`. Only SIGNOFF PASS is signed off, so release 1.4 stays the signed-off 800 MHz hand-off; release 1.5 is the metal-only change for a chip of release 1.4 that needs the flag, with the two open items below. Release 1.5's rows were recorded in run r36 (commit cfeddcb); later commits up to 3fc5f9f change only the own checks, records and documents, and those after it only CI, records and documents.

| figure | release 1.4 (runs r33 and r35) | release 1.5 (run r36) |
|---|---|---|
| function | overflow not kept | `ERROR_ADDR_HI[30]` overflow |
| `ID` | 0x54525202 | 0x54525203 |
| sign-off setup slack, SS | +230.8 ps | +230.8 ps |
| sign-off hold slack, FF | +8.0 ps | +8.0 ps |
| coupling estimate, setup SS, func / shift | +20.5 / +282.3 ps | +20.5 / +282.2 ps |
| coupling estimate, hold SS / FF | +4.4 / +3.0 ps | +4.5 / +3.0 ps |
| spares used / left at the top | 0 / 938 | 8 / 930 (1 flop, 2 NAND2, 2 OA21, 2 AO21, 1 AO22) |
| cells added, removed, resized, moved | | 0, 0, 0, 0 (goals 0) |
| nets rerouted | | 66, of which 27 touched by the change (goal at most 34: missed, pending) |
| changed mask layers | | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; no base layer, M1 and V7 to M9 unchanged |
| endpoints whose paths cross no rerouted net | | 17,236; 3 move by more than 2 ps, at most -3.2 ps (pending) |
| scan chains | 40, chain 32 1,007 flops | 40, chain 32 1,008 flops |
| reach of the remaining spares, late-change cells (bound 30 um) | ao21 19.4, nand2 19.9, oa21 18.7 um | ao21 25.9, nand2 24.0, oa21 22.2 um |
| flat timing, setup SS / hold FF | +111.7 / +8.6 ps | +111.7 / +8.5 ps |
| coverage, lines and branches | 99.80%, 99.24% | 99.80%, 99.50% |

The mask list (`make masks-overflow`, `trr_mask_list.csv` beside the views) reads the changed layers by XOR of release 1.4's and release 1.5's GDS and fails on any base layer; a copy of release 1.4's GDS with one cell moved fails it (`make masks-moved-cell`). The spare map of release 1.5 marks the used spares, and `make check-spares-overflow` measures the reach on the rest. `make overflow-reach` runs the bench with a monitor that counts the same-edge cases from register names that every netlist keeps, because the ports can't tell a failure on a clear's own edge from one an edge later.

Open in release 1.5:

- `nets_rerouted` is 66 against the goal's 34 (`signoff/pending`). The stage routes every touched net again whole, and the router moves 39 neighbours; none of four attempts came near the goal. The stage can't keep a net's old wiring and add only a branch, and splicing a branch onto wiring held as special wiring was not tried.
- Three setup endpoints whose paths cross no rerouted net move by up to -3.2 ps, over the 2 ps bound, because rerouted wires now run beside their nets and add 2 to 3% of capacitance (`signoff/pending`, `make compare-slacks-overflow`).
- The detailed router put the 56.5 um route from group 17 and parts of four touched nets on M7, so M7 and V6 are in the mask list although the touched nets' start wiring ends at M6. Narrowing the layer range stopped the router (attempt 2).
- The bench reaches a clear that meets one failure, and one that meets two, once a run each.
- A read of a `clk` register set up on one of the first `pclk` edges after `presetn` rises ends with `apb_pslverr` = 1 after two wait states, while the interface says such a read completes at once; release 1.5's bench found it and accepts it. The interface's wording is not changed in this release.
- `duplicates` finds the own-check targets of release 1.5 in the Makefile alike with release 1.4's, and a few lines of `scripts/compare_slacks.py` alike with `scripts/spare_map.py`.
- Release 1.4's open items stand.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, formats, ordering, registers and resets.
- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking and the derived sizes and budgets.
- [doc/integration.rst](doc/integration.rst): placement, pins, power, clocks, resets and the hand-off views, for the chip that takes the block.
- [doc/design_review.rst](doc/design_review.rst): the review cases and what covers each.
- [doc/model_checking.rst](doc/model_checking.rst): the two Murphi models of the pointer cache and the rules they fixed.

## Building and testing

You need the tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. `make ci` is the test command: it runs the specification lock, design rules, testbench, mutants and coverage at both levels, the slice flow through global placement with its checks, the equivalence of that netlist with the RTL, the floorplan and withdrawn-shape checks, the top floorplan's pins against the pin table, and the early sign-off checks of both levels, the lock, design rules, testbench, mutants, coverage and early checks of the release 1.1 top, and the lock, design rules, placed slice and early checks of both levels of the 1 GHz grade, with the equivalence of the grade's synthesized netlists with release 1.1's RTL, the lock and design rules of both release 1.3 and both release 1.4 configurations, and the lock and design rules of release 1.5 with the bench's reach of its same-edge cases. The testbench, mutant and coverage checks run in the background beside the make steps.

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it |
| `make final-top` | every stage of both levels through routing, fill and GDS |
| `make model` | the two cache models (installs the Debian package `rumur`) |
| `make bench` | the testbench through the sign-off command at both levels |
| `make picture` | the layout picture above |
| `make views` | the hand-off views of both levels under `build/LEVEL/views`, and `make check-views` reads them back |
| `make final-eco` | release 1.1: the patched RTL's synthesis, the changed registers, their cones and the ECO stage on the released top, to GDS |
| `make signoff` | every stage of both levels, the release 1.1 change, the release 1.3 repair, the release 1.4 spares, the release 1.5 metal change and the 1 GHz grade to GDS, then the whole sign-off of `trr_slice`, `trr`, `trr_error_clear`, `trr_slice_si`, `trr_si`, `trr_slice_spare`, `trr_spare`, `trr_error_overflow`, `trr_slice_1g` and `trr_1g` in that order, the withdrawn-shape check on every sign-off netlist and the own checks of the six tops; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final-1g`, `make signoff-1g` | release 1.2: the grade's stages to GDS, and its sign-off with its own checks (record its rows with `SIGNOFF_ARGS=--record`) |
| `make own-checks-1g`, `make views-1g`, `make check-views-1g`, `make crosstalk` | the grade's own checks, views and their read-back, and the layout tool's coupling estimate of the 1.1 top and the grade |
| `make equivalence-grade` | proves the grade's synthesized netlists against release 1.1's RTL |
| `make long-routes`, `make long-routes-eco`, `make long-routes-1g` | times the return bus to each slice and the pass-through of a routed top at the kit's and at the references' wire resistance; a negative slack at the latter fails |
| `make own-checks` | scan shift, four-state reset, flat timing, target, slice utilization and long-route checks |
| `make own-checks-eco` | the same checks on the release 1.1 top |
| `make frozen-except` | rewrites the removed cells of the change into the `[frozen]` table, after a change to the ECO's layout |
| `make final-si`, `make signoff-si` | release 1.3: the crosstalk repair of the released slice and release 1.1's top to GDS, and their sign-off with the top's own checks (record their rows with `SIGNOFF_ARGS=--record`) |
| `make crosstalk-start`, `make crosstalk-si` | the layout tool's coupling estimate of the repair's start and result, in both modes |
| `make views-si`, `make check-views-si`, `make picture-si` | release 1.3's views and their read-back, and its layout picture |
| `make own-checks-si`, `make frozen-except-si` | the own checks of release 1.3's top, and the moved and removed start cells written into both `[frozen]` tables |
| `make final-spare`, `make signoff-spare` | release 1.4: the spares' sites, their insertion into release 1.3's slice and top, to GDS, and their sign-off with the top's own checks (record their rows with `SIGNOFF_ARGS=--record`) |
| `make views-spare`, `make check-views-spare`, `make picture-spare`, `make crosstalk-spare` | release 1.4's views with the spare maps and their read-back, its layout picture and the layout tool's coupling estimate in both modes |
| `make check-spares`, `make own-checks-spare`, `make frozen-except-spare` | the spare maps' reach against the plan (`SPARE_MAP` names another slice map), the own checks of release 1.4's top, and the spare flops written into both `[frozen]` tables |
| `make final-overflow`, `make signoff-overflow` | release 1.5: the patched sources' synthesis and the metal-only change of release 1.4's top, to GDS, and its sign-off with its own checks (record its row with `SIGNOFF_ARGS=--record`) |
| `make views-overflow`, `make check-views-overflow`, `make picture-overflow`, `make crosstalk-overflow` | release 1.5's views with the marked spare map and the mask list, their read-back, its layout picture and the layout tool's coupling estimate in both modes |
| `make masks-overflow`, `make masks-moved-cell`, `make check-spares-overflow`, `make overflow-reach`, `make compare-slacks-overflow`, `make own-checks-overflow` | the mask list against release 1.4 and its failing case, the reach of the remaining spares, the bench's reach of the same-edge cases, the endpoint slacks against release 1.4's sign-off, and all own checks of release 1.5's top |
| `make metal-change-trial` | the metal-only change trial on release 1.4's top and sign-off's `frozen` check of it (not released) |

Build results go under `build/`, which can be a link to a larger disk.
