Paracas-TRR release notes
=========================

Paracas-TRR is the tile region-array and pointer-table reader of a mobile GPU, built on ASAP7 as the top ``trr`` with four hardened ``trr_slice`` blocks and 18 ``fakeram_256x64`` macros. It is released as an 800 MHz part and, from release 1.2, as a 1 GHz speed grade of the same function and outline. Take release 1.5 for an 800 MHz chip and release 1.2 for a 1 GHz chip. Each release below gives what it changes, its status, its figures with the runs that made them, and its open items. The runs and their records are in `runs/ <../runs/index.rst>`_.

Release 1.0
-----------

Release 1.0 is the first 800 MHz block. Both levels are routed to GDS at full size, with no router violations. RTL freeze is declared at commit c7344cb, and later changes are to the testbench, the layout, the constraints and the documents.

.. figure:: images/trr_routed.png
   :alt: Routed top level: four slices (grey) along the south edge, the two cache macros (red) in the spine, the two fenced pass-through regions (green), standard cells shaded by density

   Routed top level: four slices (grey) along the south edge, the two cache macros (red) in the spine, the two fenced pass-through regions (green), standard cells shaded by density. Run r17 (commit b645014), drawn by ``make picture``.

.. figure:: images/trr_slice_routed.png
   :alt: Routed slice: bank 0 on the west edge, bank 1 on the east edge, the read-side region at the south

   Routed slice: bank 0 on the west edge, bank 1 on the east edge, the read-side region at the south. Drawn by ``make picture`` with the top.

Status
~~~~~~

Release 1.0 is signed off. The sign-off command gives SIGNOFF PASS for ``trr_slice`` and for ``trr`` (run r18, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 331bbd1), and every own check passes in that run. ``signoff/pending`` is empty. The clone stood outside the project's usual folder, where the command finds no specification lock, so ``lock`` was not applicable in that run. It passes in the working checkout and in CI. Release 1.0 is the layouts and sign-off inputs of commit 331bbd1, which run r18 signed off, and later commits change only the records and documents.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are from run r18, unless a row names another.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - clock
     - 800 MHz at SS, 0.63 V, 100 C, 40 ps setup uncertainty, 5% OCV
     - sign-off setup slack: slice +120.0 ps, top +231.0 ps
     - r18
   * - hold
     - 8 ps uncertainty, at FF, TT and SS
     - sign-off hold slack: slice +4.3 ps, top +1.3 ps (FF)
     - r18
   * - flat timing
     - both levels together
     - passes at SS and FF in both modes; hold +3.4 ps (FF), setup +111.9 ps (SS)
     - r18 (``make flat-timing``), r14
   * - parameter read
     - at most 5 cycles without contention
     - 5 to 5 cycles without contention and 5 to 5 in the workload's contention, on RTL and on the final netlists of both levels; up to 16 (RTL) and 20 (top netlist) in ``+test=contention``
     - r15
   * - throughput
     - four primitives a cycle
     - 4.000
     - r18 (``+test=workload``)
   * - cells
     - 24,000 a slice, 12,000 at the top (ceilings 48,000 and 24,000)
     - routed: slice 22,857, top 23,003; placed: slice 20,774, top 20,897; block 114,431 routed, 103,993 placed
     - r16, r17
   * - SLVT share
     - at most 25%
     - slice 0.9%, top 0.2%, block 0.7%
     - r18 (``make check-targets``)
   * - outline
     - slice at most 13,470 um2, top at most 86,180 um2, 2:1
     - slice 13,465.6 um2 (92.016 x 146.340 um), die 86,175.6 um2 (415.152 x 207.576 um)
     - r18
   * - slice utilization
     - 52% at the floorplan
     - placed 53.0% (within a point, ``make check-utilization``), routed 55.1%
     - r16
   * - channels
     - at most 12 um
     - 12.000, 12.000, 11.952 um
     - r03
   * - edges and layers
     - pass-through west to east, AXI, job and APB north, raster ports south; slices M1 to M5, top M1 to M7, M8 and M9 power
     - pins from ``constraints/trr_pins.csv``, 25 pin checks pass; floorplan checks pass at both levels
     - r17
   * - pass-through
     - exactly two flop stages
     - all 320 bits cross exactly two flops
     - r18 (``make check-targets``)
   * - long routes at the references' copper resistivity
     - keep positive slack
     - return bus +221.2 ps, pass-through +159.6 ps (global route, SS); on the routed top with extracted wires, return bus +385.0 ps (slice 0), pass-through +206.5 ps (``make long-routes``)
     - r17, r26
   * - static IR drop
     - 3% a rail: 1% slice, 2% top
     - slice 0.25%, top 1.30% (estimates, typical-only SRAM view)
     - r18
   * - withdrawn shape
     - no ``fakeram_256x128`` in any sign-off netlist
     - none in the synthesized and final netlists of the flow and the four netlists of each sign-off run
     - r18 (``make check-withdrawn-signoff``)
   * - function
     - testbench, gate level, coverage, mutants
     - bench 11 of 11 runs, gate level 22 of 22 at each level, coverage slice 100% lines and 99.38% branches, top 99.07% and 98.18%, mutants slice 28 of 30, top 27 of 30
     - r15, r18
   * - scan
     - full scan, every chain shifts
     - all 8 slice chains and 40 top chains shift
     - r18 (``make scan-shift``)
   * - reset
     - no control output unknown after reset
     - passes
     - r18 (``make four-state``)
   * - DRC, LVS
     - the sign-off command
     - both pass at both levels (the top's deck on 177 of 882 windows)
     - r18

Every open item stands in ``signoff/pending`` with its figure.

Open items
~~~~~~~~~~

Known weaknesses, none of them failing a check:

- The top's hold slack at FF is +1.3 ps at sign-off and +3.4 ps in flat timing, which leaves little for the chip's own clock.
- The top's gate-level runs ended some bench runs at other cycle counts than the RTL (run r15). Run r19 traced this to the order in which the simulator runs the testbench's processes, and release 1.1's testbench removes it.
- The top's abstract script repeats the slice's pin-merging code.
- The top's RTL checks in ``trr_ptr_cache`` and ``trr_axi_read`` are not armed at reset in releases 1.0 and 1.1, so a simulation that clocks the top from an unknown state before or in the instant of its reset can stop on them. The 1 GHz grade and release 1.3 arm them (*Paracas-TRR integration notes*, Simulating the block).

Release 1.1
-----------

Release 1.1 lets software re-arm the error capture without a ``clk`` reset. A write to ``ERROR_CLEAR`` (0x028) sets ``ERROR_COUNT``, the captured error address, or both to 0 through the handshake that reads of ``clk`` registers use, and ``ID`` reads 0x54525202 (*Paracas-TRR interface*, Registers, and Error clear and failed reads). The change is an ECO on the released top's routed database: the patches under ``eco/`` change ``trr_apb_regs``, ``trr_cdc_handshake``, ``trr_axi_read`` and ``trr``, and the testbench. The slices are those of release 1.0, and ``make final-top`` still rebuilds the released top. The change copies the input cones of the 100 changed registers (449 gates) into the routed top, removes the 384 gates that then drive nothing, places the new cells with every released cell held, and routes and repairs only the touched nets (run r20). Its own sign-off configuration is ``signoff/trr_error_clear.toml``, with a ``[frozen]`` table against the released top.

The testbench of release 1.1 adds ``+test=error_clear`` and gives each process its own random stream, so the gate-level runs now end at the RTL's cycle counts (run r19: the difference came from the order in which the simulator ran the testbench's processes, not from the design).

Status
~~~~~~

Release 1.1 is signed off. ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit bc5535e gave SIGNOFF PASS for ``trr_slice`` (28 checks), ``trr`` (29 checks) and ``trr_error_clear`` (30 checks, ``frozen`` and ``levels`` among them), and every own check passed on both tops, in 56 min 35 s (run r21). ``signoff/pending`` is empty. Later commits change only the records and documents.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure (run r21)
     - 1.0 top ``trr``
     - 1.1 top ``trr_error_clear``
   * - setup slack, SS func
     - +231.0 ps
     - +226.4 ps
   * - hold slack, FF / SS
     - +1.3 / +4.4 ps
     - +3.6 / +5.3 ps
   * - flat timing hold, FF
     - +3.4 ps
     - +2.6 ps
   * - routed cells
     - 23,003
     - 23,135
   * - static IR drop (estimate)
     - 1.30%
     - 1.30%
   * - coverage, lines and branches
     - 99.07%, 98.18%
     - 99.79%, 98.97%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 17 of 20
   * - cells added, removed, resized, moved
     -
     - 516, 384, 0, 0 (goal at most 562 added)
   * - nets rerouted
     -
     - 2,073 (goal at most 2,541)
   * - parameter read, uncontended and contended
     - 5 and 5 cycles
     - 5 and 5 cycles
   * - pins, pin order, outline, placement, clock tree, V7 to M9
     -
     - unchanged (``[frozen]``)

Coupling estimate
~~~~~~~~~~~~~~~~~

Sign-off does not time crosstalk, and the 800 MHz part's flow buffers no nets against it. Release 1.2 ran the layout tool's coupling estimate once on release 1.1's final top and on the released slice (run r23, the layout tool's estimate, not a sign-off figure, and again in run r29). It reads negative slack on both, which release 1.3 repairs:

.. list-table::
   :header-rows: 1

   * - released layout
     - setup at SS, without / with coupling
     - hold at SS
     - hold at FF
     - worst ends with coupling
   * - top ``trr_error_clear`` (1.1)
     - +208.8 / -16.8 ps
     - +11.9 / -21.4 ps
     - +5.1 / -18.7 ps
     - setup: clock-gate enables of slice 3's vertex-request skid buffer and the cache's ``s_error_q``; hold: pass-through stage 1, cache macro address pins
   * - slice ``trr_slice``
     - +111.9 / +18.2 ps
     - +21.0 / -15.9 ps
     - +6.7 / -18.4 ps
     - hold: bank 0 address pins, a tile port's scan input

Open items
~~~~~~~~~~

Open and weak points:

- The top's hold slack at FF stays thin (+1.3 ps in 1.0, +3.6 ps in 1.1).
- The change re-routes 2,073 nets, of which 942 are its own, because the router moves neighbours.
- Four mutants of the 1.1 configuration survive, with their reasons in run r21.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make final-eco``
     - release 1.1: the patched RTL's synthesis, the changed registers, their cones and the ECO stage on the released top, to GDS
   * - ``make own-checks-eco``
     - the checks of ``make own-checks`` on the release 1.1 top
   * - ``make frozen-except``
     - rewrites the removed cells of the change into the ``[frozen]`` table, after a change to the ECO's layout

Release 1.2
-----------

Release 1.2 adds a 1 GHz speed grade of release 1.1's function: the same RTL (with the error-clear patches), bench, memories, outline, pin table, edges and layers, with ``clk`` at 1.0 ns, the external budgets at their share of the period, the crossings bounded at 1.0 ns in both modes, and 3.125 mW a macro in the IR drop. The grade is built as its own parts, ``trr_slice_1g`` and ``trr_1g`` (``make final-1g``, ``make signoff-1g``, ``make views-1g``), with the released stage scripts and settings of its own under ``flow/trr_slice_1g`` and ``flow/trr_1g``, constraints ``constraints/*_1g_*.sdc`` and sign-off configurations ``signoff/*_1g.toml``. The 800 MHz part stays as released and rebuildable, and its views and figures are unchanged.

.. figure:: images/trr_1g_routed.png
   :alt: Routed 1 GHz top: the same floorplan as the 800 MHz top

   Routed 1 GHz top: the same floorplan as the 800 MHz top. The routed grade top of run r24 (commit c8ce5e9), drawn by ``make picture-1g``.

No RTL was restructured: every path class closes at 1 GHz with the released floorplan, and the merge loop keeps +95.6 ps at SS (run r23). What the grade changes in the flow:

- The slice is synthesized for area at high effort, so that it places at 52.98% within its utilization check (at 1 GHz for speed it placed at 53.2%).
- Routed layouts are repaired on the layout tool's coupling-aware timing, with its cures of nets thrown by their neighbours, a routed setup margin of 10 ps and a hold margin of 0 (run r23). The routed repair added 1,482 cells to each slice and 1,336 to the top.
- Each slice's clock pin gets a short chain of clock buffers after the top's tree, because the top's gated registers arrived up to 46 ps after the slices' and moved the block's mean clock arrival in flat timing.
- The slice's port budgets are split by interface from the grade's flat paths: 620 ps outside the raster ports, 700 ps outside ``tile_ready``, 560 ps elsewhere.

The grade carries the configuration copy mend (section Configuration copy mend below), and its top is laid out again with it. The grade's sources are release 1.1's with two patches of their own under ``grade_1g/``, and then the mend. The first arms the top's eight RTL checks at the first ``clk`` edge that sees ``rst_n`` low, as the slices' are, in simulation code only: at 1.0 ns the testbench's reset falls in the instant of the first ``clk`` edge, and from a random start state the unarmed checks stopped every gate-level run of the grade slice (run r26). Both grade netlists synthesized byte for byte as before, and ``make equivalence-grade`` (a CI step) proves the slice against release 1.1's RTL and the top against release 1.1's RTL with the mend. The second adds checks to the testbench's ``+test=errors`` and ``+test=cache`` that catch four of run r24's mutant survivors (run r27). The 800 MHz part keeps the locked RTL and testbench.

Status
~~~~~~

Release 1.2 is signed off. Its top with the configuration copy mend is signed off in run r45 (section Configuration copy mend), and the rest of this section gives the grade as first released. The release run, ``make signoff`` without ``--record`` from a clean clone of commit 1fb2044 with an empty build folder (run r28, 78 minutes), gave SIGNOFF PASS for ``trr_slice``, ``trr``, ``trr_error_clear``, ``trr_slice_1g`` and ``trr_1g``. ``record`` compared all five configurations with ``runs/signoff.csv`` and passed, and every own check passed on the three tops. ``signoff/pending`` is empty. The grade's rows of ``runs/signoff.csv`` were recorded in run r27 (``make signoff-1g SIGNOFF_ARGS=--record`` at commit 7254530), where both grade levels also gave SIGNOFF PASS. The grade's layouts are those of run r23's attempt A5, unchanged since run r24. Later commits change only the records and documents.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz (run r21)
     - 1 GHz grade (runs r24, r27)
   * - clock, SS
     - 1.25 ns
     - 1.0 ns
   * - setup slack, SS func: slice / top
     - +120.0 / +231.0 ps (1.1 top +226.4)
     - +48.9 / +112.2 ps
   * - setup slack, FF: slice / top
     -
     - +185.0 / +266.3 ps
   * - hold slack, FF: slice / top
     - +4.3 / +1.3 ps (1.1 top +3.6)
     - +8.4 / +7.4 ps
   * - hold slack, SS: slice / top
     - +20.3 / +4.4 ps
     - +22.6 / +22.6 ps
   * - flat timing, setup SS / hold FF / hold SS
     - +111.9 / +3.4 / passes
     - +75.3 / +7.7 / +22.7 ps, both modes pass (``make flat-timing-1g``)
   * - coupling estimate (layout tool), slice setup SS / hold FF
     - +18.2 / -18.4 ps
     - +12.2 / +0.6 ps
   * - coupling estimate (layout tool), top setup SS / hold FF
     - -16.8 / -18.7 ps (1.1 top)
     - +19.4 / +0.2 ps
   * - routed cells: slice / top
     - 22,857 / 23,003
     - 24,211 / 24,471
   * - SLVT share: slice / top / block (at most 25%)
     - 0.9% / 0.2% / 0.7%
     - 3.4% / 7.4% / 4.2%
   * - slice utilization, placed (52% within a point)
     - 53.0%
     - 53.0% (52.98%)
   * - die area: slice / top
     - 13,465.6 / 86,175.6 um2
     - 13,465.6 / 86,175.6 um2
   * - power at TT (estimate): slice / top
     - 22.9 / 111.1 mW
     - 28.5 / 138.9 mW
   * - static IR drop (estimate): slice / top (1% / 2%)
     - 0.25% / 1.30%
     - 0.31% / 1.62%
   * - parameter read, uncontended and contended
     - 5 and 5 cycles
     - 5 and 5 cycles
   * - throughput
     - 4.000
     - 4.000
   * - coverage, lines and branches: slice / top
     - 100%, 99.38% / 99.79%, 98.97% (1.1)
     - 100%, 100% / 99.80%, 99.24% (r27)
   * - mutants, all and control: slice / top
     - 28 of 30, 19 of 20 / 29 of 30, 17 of 20 (1.1)
     - 29 of 30, 19 of 20 / 28 of 30, 17 of 20 (r27)
   * - long routes at the references' resistivity, routed: return bus to slice 0 / pass-through
     - +385.0 / +206.5 ps (1.1 top)
     - +192.3 / +138.9 ps (r26, ``make long-routes-1g``)
   * - gate-level simulation, grade slice
     -
     - 24 of 24 (r27)
   * - scan shift, four-state reset, targets, withdrawn shape
     - pass
     - pass (``make signoff-1g``)
   * - views read back
     - pass
     - pass (``make check-views-1g``)

The coupling figures are the layout tool's estimate, which sign-off does not make. Power and IR drop rest on the macro's typical-only view, so they are estimates.

Open items
~~~~~~~~~~

Open in release 1.2, none of them failing a check:

- Hold with coupling is +0.6 ps in the slice and +0.2 ps at the top by the layout tool's estimate, because the routed hold margin is 0 under coupling-aware timing.
- The grade top holds 24,471 routed cells of its own, over twice the plan's estimate of 12,000 (the sign-off size check counts the 15,596 synthesized cells). The cures and the slices' clock delays cost about 1,600 cells over the trial.
- The slices' clock delays are buffer counts from one measurement; flat timing checks the balance on every build.
- Seven mutants survive in the grade (slice 18 and 95, top 10, 15, 93, 101 and 108), each with its reason from the interface in run r27. The testbench never fills the pointer cache's response buffer with a read in flight, so one of the cache's invariants is never reached (run r26). The new list-order check rests on the RTL's rotation between lists, which the interface does not name.
- The equivalence tool's pairing of registers one to one by name ended without an answer on both grade levels, so ``make equivalence-grade`` proves the netlists in its replace mode, and sign-off's ``rtl`` check does the pairing by name (run r26).
- The flow's print of the long routes at global routing takes the first path that the timer returns rather than the worst (run r26). The routed check ``make long-routes*`` replaces it as the record.
- ``duplicates`` finds the slice and top stage templates of the Makefile alike in shape (they replace the released slice and top rules, which repeated each other the same way); the repeats in ``flow/`` and ``tools/`` are those of release 1.1 (the stage scripts of the two levels, the ECO stage's final steps, the abstracts' pin merging, the LEF reads of the cone script), and the grade added none there.
- From release 1.1: the change reroutes 2,073 nets for 942 of its own, the 800 MHz top's hold at FF is thin, and the 800 MHz top's RTL checks are not armed at reset.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make final-1g``, ``make signoff-1g``
     - release 1.2: the grade's stages to GDS, and its sign-off with its own checks (record its rows with ``SIGNOFF_ARGS=--record``)
   * - ``make own-checks-1g``, ``make views-1g``, ``make check-views-1g``, ``make crosstalk``
     - the grade's own checks, views and their read-back, and the layout tool's coupling estimate of the 1.1 top and the grade
   * - ``make equivalence-grade``
     - proves the grade's synthesized slice against release 1.1's RTL and its top against release 1.1's RTL with the configuration copy mend

Release 1.3
-----------

Release 1.3 repairs the 800 MHz part against crosstalk. Sign-off does not time crosstalk, but the layout tool's coupling-aware estimate read hold misses of up to 21.4 ps on release 1.1's layouts (run r29), which is a silicon risk at hand-off. The repair is a scripted stage on the routed databases of the released slice and release 1.1's top (``flow/crosstalk_repair.tcl``, ``make final-si``), as a block owner makes a late SI fix: it puts a delay cell beside each capture pin whose hold rests on a long wire, strengthens or buffers weak drivers of long late nets, places only those cells with every other cell held, and routes only their nets. Clock nets are left out, and no budget, uncertainty or derate changed. The slice is repaired first, and the top starts from release 1.1's DEF with the repaired slice's abstract, so that a top route that meets the slice's new edge shapes is routed again (runs r29, r30). The parts are ``trr_slice_si`` and ``trr_si``, with the limits of the slice and the 1.1 top and ``[frozen]`` tables that keep logic, ports, pins, pin order, outline, placement and clock tree (and V7 to M9 at the top) against their start layouts.

The top's sources are release 1.1's with the grade's patches, which arm the top's RTL checks at reset and add the grade's bench checks, and ``si/01_credit_fill.patch``, which adds a phase to ``+test=cache`` in which the slices hold off returns while the cache keeps reading. Its synthesized netlist is identical byte for byte to release 1.1's (``make synth-si`` checks it). A copy of the RTL whose pointer cache issues a read with one credit too few in hand (``tests/faults/broken_credit_check.patch``) fails that phase, and sign-off's ``faults`` check plants it on every run. *Paracas-TRR interface* now states the rotation that the bench's list-order and lookup-order checks rest on, and that these checks hold the design to its own choice.

.. figure:: images/trr_si_routed.png
   :alt: Routed 800 MHz top of release 1.3: the repair's added and resized cells in magenta, most of them at the pass-through's first stage (west fence) and around the cache macros

   Routed 800 MHz top of release 1.3: the repair's added and resized cells in magenta, most of them at the pass-through's first stage (west fence) and around the cache macros. The repaired top of run r31 (commit e3a2548), drawn by ``make picture-si``.

Status
~~~~~~

Release 1.3 is signed off. Release 1.4 is release 1.3 with spare cells and replaces it as the 800 MHz hand-off. The release run, ``make signoff`` without ``--record`` from a clean clone of commit 48ae9f5 with an empty build folder (run r32, 113 minutes), gave SIGNOFF PASS for all seven configurations: ``trr_slice``, ``trr``, ``trr_error_clear``, ``trr_slice_si`` (30 checks), ``trr_si`` (32 checks, ``frozen``, ``goals``, ``faults`` and ``levels`` among them), ``trr_slice_1g`` and ``trr_1g``. ``record`` compared each with ``runs/signoff.csv`` and passed, the withdrawn-shape check passed on every sign-off netlist, and every own check passed on the four tops: scan shift, four-state reset, flat timing at SS and FF in both modes, targets, slice utilization and long routes. ``signoff/pending`` is empty. Release 1.3's rows of ``runs/signoff.csv`` were recorded in run r31 (``make signoff-si SIGNOFF_ARGS=--record`` at commit e3a2548), and commits after it change only records, documents and the layout picture, and run r32 rebuilt the same figures. On the same clone after the run, ``make crosstalk-si`` gave the coupling figures below again, and ``make views-si check-views-si`` wrote release 1.3's views and read them back.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run r28)
     - release 1.3 (runs r31 and r32)
   * - sign-off setup slack, SS: slice / top
     - +120.0 / +226.4 ps
     - +119.1 / +231.0 ps
   * - sign-off hold slack, FF: slice / top
     - +4.3 / +3.6 ps
     - +7.0 / +8.0 ps
   * - sign-off hold slack, SS: slice / top
     - +20.3 / +5.3 ps
     - +22.7 / +24.3 ps
   * - coupling estimate, setup SS, func / shift: slice
     - +18.2 / +6985.5 ps
     - +15.9 / +6985.6 ps
   * - coupling estimate, setup SS, func / shift: top
     - -16.8 / +282.3 ps
     - +20.5 / +282.5 ps
   * - coupling estimate, hold SS, both modes: slice / top
     - -15.9 / -21.4 ps
     - +14.2 / +4.4 ps
   * - coupling estimate, hold FF, both modes: slice / top
     - -18.4 / -18.7 ps
     - +3.2 / +3.0 ps
   * - routed cells: slice / top
     - 22,857 / 23,135
     - 22,947 / 23,418
   * - cells added, resized, moved, removed: slice / top
     -
     - 90, 0, 0, 0 / 283, 5, 4, 0 (goals at most 100, 10, 10 / 300, 20, 20)
   * - nets rerouted: slice / top
     -
     - 158 / 1,015 (goals at most 500 / 1,500)
   * - power at TT (estimate): slice / top
     - 22.9 / 111.2 mW
     - 22.9 / 111.3 mW
   * - static IR drop (estimate): slice / top
     - 0.25% / 1.30%
     - 0.25% / 1.30%
   * - flat timing, setup SS / hold FF
     - not recorded / +2.6 ps (r21)
     - +111.9 / +8.6 ps, both modes pass at SS and FF (``make flat-timing-si``)
   * - long routes at the references' resistivity: return bus to slice 0 / pass-through
     - +385.0 / +206.5 ps
     - +377.3 / +206.5 ps (``make long-routes-si``)

The coupling figures are the layout tool's estimate (``make crosstalk-start crosstalk-si``), which sign-off does not make. Power and IR drop rest on the macro's typical-only view, so they are estimates.

Open items
~~~~~~~~~~

Open in release 1.3, none of them failing a check:

- Hold with coupling ends at +3.2 ps in the slice and +3.0 ps at the top, the repair's own 3 ps target, by the layout tool's estimate.
- One delay cell stands on the reset pin of ``u_clk_reset_sync.stage2``, where coupling shortened a removal check; it is the only change on a reset path.
- The estimate charges a net its whole coupling without naming the aggressor, so a long parallel run cannot be told apart from a weak driver on a long net. No net needed a non-default rule.
- The new ``+test=cache`` phase checks the spacing of ``m_axi_rready`` drops, which follows from the cache's three read credits and two-stage read path. It tests that design choice, not an interface rule, and a harmless change to either would make it fail. The good design never fills the fourth entry of the cache's response buffer, so its invariant that a read never meets a full buffer can be reached by no test, the broken copy included.
- The goals were written after a first trial of the repair script on both levels (run r29).
- ``duplicates`` finds the repair's fill-and-save steps alike with the final stages of both levels and release 1.1's change (``flow/trr/final.tcl``, ``flow/trr_slice/final.tcl``, ``flow/trr_error_clear/eco.tcl``). Sharing them would change ``flow/common.tcl``, which every released stage reads, so they stay.
- Releases 1.0 and 1.1 keep their unarmed top checks and the other items listed above.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make final-si``, ``make signoff-si``
     - release 1.3: the crosstalk repair of the released slice and release 1.1's top to GDS, and their sign-off with the top's own checks (record their rows with ``SIGNOFF_ARGS=--record``)
   * - ``make crosstalk-start``, ``make crosstalk-si``
     - the layout tool's coupling estimate of the repair's start and result, in both modes
   * - ``make views-si``, ``make check-views-si``, ``make picture-si``
     - release 1.3's views and their read-back, and its layout picture
   * - ``make own-checks-si``, ``make frozen-except-si``
     - the own checks of release 1.3's top, and the moved and removed start cells written into both ``[frozen]`` tables

Release 1.4
-----------

Release 1.4 adds spare cells to the 800 MHz part, so that a late functional fix to this block can be made in the metal layers alone once the chip's base layers are released. It is a placement change on release 1.3's routed databases (``flow/spare_insert.tcl``, ``make final-spare``): groups of 12 LVT spares (two INVx2, an INVx4, a BUFx4f, a NAND2x2, a NOR2x2, an AO21x2, an OA21x2, an AO22x2 as a multiplexer, an XOR2x2 and two SDFHx1 scan flops) with two tie cells of their own are placed in free rows, each spare where the fewest M2 wires cross it, with every other cell held, and only their tie nets are routed. Inputs, scan inputs, enables and flop clocks are tied low and outputs are open, so the spares switch nothing, the spare flops are on no clock tree and no scan chain, and every spare is ``dont_touch``. The slice has 28 groups and the top 67, so that every logic cell lies within 50 um of a spare of each type, and the cells of the walker, pointer cache, AXI read port, APB registers, list readers, merge and vertex fetch within 30 um. The plan derives the contents and the reach (*Paracas-TRR plan*, Spare cells). Sources, bench and patches are release 1.3's. The parts ``trr_slice_spare`` and ``trr_spare`` have the limits of the slice and the 1.1 top and ``[frozen]`` tables that keep logic, ports, pins, pin order, outline, placement and clock tree (and V7 to M9 at the top) against release 1.3's layouts, with the spare flops listed under ``except`` because the logic and clock-tree checks count them as added registers.

A spare map of each level (``build/trr_slice_spare/views/trr_slice_spare_map.csv``, ``build/trr_spare/views/trr_spare_map.csv``) lists every spare with its cell, group, type and place. ``make check-spares`` measures each type's reach on it and fails when a group is taken out (``tests/cases/spare_map_group_removed.csv``). The metal-only change stage (``flow/spare_change.tcl``) takes a change as cuts and connections between nets and spare pins, keeps every cell, place and fill shape and routes only the changed nets. Its trial put an inverter pair of spares into one top net, and sign-off's ``frozen`` check with ``base_layers`` and ``logic`` kept passed on the result (run r34, ``make metal-change-trial``). The trial is not released.

.. figure:: images/trr_spare_routed.png
   :alt: Routed 800 MHz top of release 1.4: the top's 67 spare groups in magenta, in the north strip around the cache and along the south edge; the slices' own groups lie inside the grey slices

   Routed 800 MHz top of release 1.4: the top's 67 spare groups in magenta, in the north strip around the cache and along the south edge; the slices' own groups lie inside the grey slices. The top of run r33 (commit ffa8b84), drawn by ``make picture-spare``.

Status
~~~~~~

Release 1.4 is signed off, and was the recommended 800 MHz hand-off until release 1.5. The release run, ``make signoff`` without ``--record`` from a clean clone of commit f2dfecd with an empty build folder (run r35, 149 minutes), gave SIGNOFF PASS for all nine configurations: ``trr_slice``, ``trr``, ``trr_error_clear``, ``trr_slice_si``, ``trr_si``, ``trr_slice_spare`` (30 checks), ``trr_spare`` (32 checks, ``frozen``, ``goals``, ``faults``, ``levels`` and ``record`` among them), ``trr_slice_1g`` and ``trr_1g``. ``record`` compared each with ``runs/signoff.csv`` and passed, the withdrawn-shape check passed on every sign-off netlist, and every own check passed on the five tops. ``signoff/pending`` is empty. Release 1.4's rows were recorded in run r33 (``make signoff-spare SIGNOFF_ARGS=--record`` at commit ffa8b84, rows committed in 8a3d827); the commits after it up to f2dfecd change the own scan check and add the change stage, and those after f2dfecd only records and documents. The figures below are from runs r33 and r35; the coupling estimate is ``make crosstalk-spare`` on the same layouts.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs r31 and r32)
     - release 1.4 (runs r33 and r35)
   * - sign-off setup slack, SS: slice / top
     - +119.1 / +231.0 ps
     - +120.0 / +230.8 ps
   * - sign-off hold slack, FF: slice / top
     - +7.0 / +8.0 ps
     - +7.7 / +8.0 ps
   * - sign-off hold slack, SS: slice / top
     - +22.7 / +24.3 ps
     - +22.7 / +24.6 ps
   * - coupling estimate, setup SS, func / shift: slice
     - +15.9 / +6985.6 ps
     - +16.1 / +6985.8 ps
   * - coupling estimate, setup SS, func / shift: top
     - +20.5 / +282.5 ps
     - +20.5 / +282.3 ps
   * - coupling estimate, hold SS, both modes: slice / top
     - +14.2 / +4.4 ps
     - +14.3 / +4.4 ps
   * - coupling estimate, hold FF, both modes: slice / top
     - +3.2 / +3.0 ps
     - +3.3 / +3.0 ps
   * - routed cells: slice / top
     - 22,947 / 23,418
     - 23,339 / 24,356
   * - spares and ties: slice / top
     -
     - 392 / 938 in 28 / 67 groups (goal at most 392 / 938)
   * - spares by type, a slice / the top
     -
     - INVx2 56 / 134, INVx4, BUFx4f, NAND2x2, NOR2x2, AO21x2, OA21x2, AO22x2, XOR2x2 28 / 67 each, SDFHx1 56 / 134, TIELOx1 56 / 134
   * - cells moved, resized, removed
     -
     - 0, 0, 0 at both levels (goals 0)
   * - nets rerouted: slice / top
     - 158 / 1,015
     - 65 / 169, tie nets included (goals at most 112 / 268)
   * - farthest logic cell from a spare of each type: slice / top
     -
     - 37.0 / 40.1 um (reach 50 um); late-change cells 26.5 / 20.8 um (reach 30 um)
   * - routed utilization before fill: slice / top with slices and macros
     - 55.1% / 69.25%
     - 55.5% / 69.4%
   * - slice utilization at placement (its own check)
     - 53.0%
     - 53.0%, unchanged
   * - power at TT (estimate): slice / top
     - 22.9 / 111.3 mW
     - 22.9 / 111.3 mW (spares' leakage 0.64 / 1.53 uW)
   * - static IR drop (estimate): slice / top
     - 0.25% / 1.30%
     - 0.25% / 1.30%
   * - flat timing, setup SS / hold FF
     - +111.9 / +8.6 ps
     - +111.7 / +8.6 ps, both modes pass at SS and FF (``make flat-timing-spare``)
   * - long routes at the references' resistivity: return bus to slice 0 / pass-through
     - +377.3 / +206.5 ps
     - +377.2 / +206.5 ps

Open items
~~~~~~~~~~

Open in release 1.4, none of them failing a check:

- The spare flops are not on the scan chains, and no bench test reaches a spare, whose outputs are open. A metal change that uses a flop must join it to a clock leaf and a chain, as the plan describes; the trial used two inverters only.
- The metal-only change stage has been tried once, at the top, and not on the slice; only sign-off's ``frozen`` check ran on its result.
- The first insertion (run r33, attempt A1) missed the top's goal on nets rerouted (312 against 268), because the placer put spares under M2 wires that the router then moved. The released insertion places spares where the fewest M2 wires cross and meets every goal.
- The own scan shift check now passes scan flops on no chain when they are tied off; a spare flop on a clock still fails it (``tests/cases/scan_spare_clocked.v``).
- ``duplicates`` finds the insertion's and the change stage's opening, rule check and save steps alike with each other and with the crosstalk repair's (``flow/crosstalk_repair.tcl``), and the own-check targets of release 1.4 in the Makefile alike with release 1.3's. Sharing the stage steps would change the released repair stage, and release 1.4's stages were left as the release run built them; the bad-input netlist ``tests/cases/scan_spare_clocked.v`` repeats most of ``tests/cases/scan_chain_held_flop.v`` on purpose.
- Release 1.3's open items stand: hold with coupling ends near 3 ps by the estimate, one delay cell stands on a reset pin, and the ``+test=cache`` phase tests a design choice.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make final-spare``, ``make signoff-spare``
     - release 1.4: the spares' sites, their insertion into release 1.3's slice and top, to GDS, and their sign-off with the top's own checks (record their rows with ``SIGNOFF_ARGS=--record``)
   * - ``make views-spare``, ``make check-views-spare``, ``make picture-spare``, ``make crosstalk-spare``
     - release 1.4's views with the spare maps and their read-back, its layout picture and the layout tool's coupling estimate in both modes
   * - ``make check-spares``, ``make own-checks-spare``, ``make frozen-except-spare``
     - the spare maps' reach against the plan (``SPARE_MAP`` names another slice map), the own checks of release 1.4's top, and the spare flops written into both ``[frozen]`` tables
   * - ``make metal-change-trial``
     - the metal-only change trial on release 1.4's top and sign-off's ``frozen`` check of it (not released)

Release 1.5
-----------

Release 1.5 adds ``ERROR_ADDR_HI[30]``, ``overflow``: 1 when two or more failed reads have reached the error capture since ``rst_n`` or the last address clear, so that at least one of them is not in ``ERROR_ADDR``. It follows the capture's own edge rules, is read with the rest of ``ERROR_ADDR_HI`` and clears with the address. ``ID`` reads 0x54525203 (*Paracas-TRR interface*, Overflow). It also carries the configuration copy mend (section Configuration copy mend below). Ports, pins, timing budgets, latency, throughput and the slices are release 1.4's (``trr_slice_spare``).

The top is laid out from release 1.5's RTL, the patches under ``metal/`` and the mend on release 1.4's sources (``make final-overflow``): the released top stages with release 1.4's floorplan, pins and settings on release 1.4's slices (``trr_error_overflow_route``), then the crosstalk repair of release 1.3 and the spares of release 1.4 (``trr_error_overflow``). The configuration ``trr_error_overflow`` holds ports, pins, pin order and outline to release 1.4's top (``[frozen]``). Run r45 gives the layout and its figures.

.. figure:: images/trr_error_overflow_routed.png
   :alt: Routed top of release 1.5: four slices (grey), the cache macros (red) and the spares (magenta)

   Routed top of release 1.5: four slices (grey), the cache macros (red) and the 952 spare cells and ties (magenta). Drawn by ``make picture-overflow`` from the top of run r45.

Metal-only layout
~~~~~~~~~~~~~~~~~

Release 1.5 was first released as a change in the metal layers of release 1.4's routed top (commit e685e4d, run r40), for chips already built on release 1.4's base masks. That layout does not carry the configuration copy mend. Its scripts stay in the tree but are no longer built or run by CI, and they run at commit e685e4d: ``flow/trr_error_overflow/overflow.change`` and ``overflow.stubs`` through ``flow/spare_change.tcl`` with ``flow/route_branches.tcl`` and ``scripts/route_shapes.py``, and the checks ``scripts/mask_list.py``, ``scripts/compare_slacks.py``, ``scripts/leaf_sinks.tcl``, ``tests/cases/make_moved_cell_gds.py`` and ``tests/cases/make_missing_wire_def.py``. The rest of this section describes that layout.

The change is made as on a chip in production, in the metal layers of release 1.4's routed top and with its spares. The RTL and bench changes are patches under ``metal/`` on release 1.4's sources. The layout change (``flow/trr_error_overflow/overflow.change``, applied by ``flow/spare_change.tcl``, ``make final-overflow``) wires eight spares of groups 9, 11, 12 and 17 into the error capture, status word 4 and the ID bit, hangs the spare flop on the clock leaf of ``error_addr_valid_q`` and stitches it into scan chain 32. It finds every generated net by a walk back from a register pin, and stops on any other cell. Every cell and fill cell keeps its place. Each touched net keeps its wiring except the stubs that served pins leaving it, and each new pin joins its net by a branch on M2 to M4, routed in a scratch layout where every other wire is held and spliced into the net (run r39). The plan gives the gates, spares, clock, scan, stubs and routes (*Paracas-TRR plan*, Metal change of release 1.5). The configuration ``trr_error_overflow`` proves the changed netlist against the patched RTL (``equiv``, ``rtl``) and holds base layers, placement, ports, pins, pin order, outline, clock tree and V4 to M9 to release 1.4's top (``[frozen]``).

Its picture, with the eight spares that the change uses marked, is in the repository at commit e685e4d (``doc/images/trr_error_overflow_routed.png``).

Status
~~~~~~

Release 1.5 is the recommended 800 MHz hand-off. Its layout from RTL with the configuration copy mend is signed off in run r45 (section Configuration copy mend). The metal-only layout was signed off as follows. The release run, ``make signoff`` without ``--record`` from a clean clone of commit e685e4d with an empty build folder (run r40, 152 minutes), gave SIGNOFF PASS for all ten configurations, ``trr_error_overflow`` with 32 checks (``equiv``, ``rtl``, ``frozen``, ``goals``, ``faults``, ``levels`` and ``record`` among them). ``record`` compared each with ``runs/signoff.csv`` and passed, the withdrawn-shape check passed on every sign-off netlist, and every own check passed on the six tops, release 1.5's wiring comparison, slack comparison and mask list among them. ``signoff/pending`` is empty. Release 1.5's row was recorded in run r39 (``make signoff-overflow SIGNOFF_ARGS=--record`` at commit 0b69549, row committed in e685e4d), and the commits after e685e4d change only records, documents and ``tools/README.rst``. Release 1.5's first layout, which routed each touched net again whole (runs r36 and r37), was SIGNOFF OPEN on the rerouted-net goal, 66 against 34.

Figures
~~~~~~~

The figures are those of the metal-only layout. Its first version, which routed each touched net again whole (run r36, ``make whole-overflow`` at commit e685e4d), is given beside the released one.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (runs r33 and r35)
     - release 1.5, whole-net layout (run r36)
     - release 1.5 (run r39)
   * - function
     - overflow not kept
     - ``ERROR_ADDR_HI[30]`` overflow
     - ``ERROR_ADDR_HI[30]`` overflow
   * - ``ID``
     - 0x54525202
     - 0x54525203
     - 0x54525203
   * - sign-off setup slack SS, hold slack FF
     - +230.8, +8.0 ps
     - +230.8, +8.0 ps
     - +230.8, +8.0 ps
   * - coupling estimate, setup SS, func / shift
     - +20.5 / +282.3 ps
     - +20.5 / +282.2 ps
     - +20.5 / +274.8 ps
   * - coupling estimate, hold SS / FF
     - +4.4 / +3.0 ps
     - +4.5 / +3.0 ps
     - +4.3 / +3.0 ps
   * - spares used / left at the top
     - 0 / 938
     - 8 / 930
     - 8 / 930 (1 flop, 2 NAND2, 2 OA21, 2 AO21, 1 AO22)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0 (goals 0)
   * - nets rerouted (goal at most 34)
     -
     - 66
     - 27, all touched by the change
   * - neighbours moved
     -
     - 39
     - 0
   * - changed mask layers
     -
     - 12: V1 to V6, M2 to M7
     - 6: V1, M2, V2, M3, V3, M4; no base layer, M1 and V4 to M9 unchanged
   * - clock leaf's other sinks, worst hold at FF (layout tool)
     - +16.11 ps
     - +16.08 ps
     - +16.04 ps
   * - endpoints whose paths cross no rerouted net, largest shift
     -
     - -3.2 ps, 3 over the 2 ps bound
     - -1.1 ps setup, -0.6 ps hold (17,348 endpoints)
   * - scan chains
     - 40, chain 32 1,007 flops
     - 40, chain 32 1,008 flops
     - 40, chain 32 1,008 flops
   * - reach of the remaining spares, late-change cells (bound 30 um)
     - ao21 19.4, nand2 19.9, oa21 18.7 um
     - ao21 25.9, nand2 24.0, oa21 22.2 um
     - ao21 25.9, nand2 24.0, oa21 22.2 um
   * - flat timing, setup SS / hold FF
     - +111.7 / +8.6 ps
     - +111.7 / +8.5 ps
     - +111.7 / +8.4 ps
   * - coverage, lines and branches
     - 99.80%, 99.24%
     - 99.80%, 99.50%
     - 99.80%, 99.50%

At commit e685e4d, the mask list (``make masks-overflow``, ``trr_mask_list.csv`` beside the views) reads the changed layers by XOR of release 1.4's and release 1.5's GDS and fails on any base layer; a copy of release 1.4's GDS with one cell moved fails it (``make masks-moved-cell``). ``make compare-routes-overflow`` compares the changed DEF with release 1.4's shape by shape: every start shape of a touched net is kept but the plan's stubs, no other net moves beyond the goal's allowance of 7, and it lists the nets that run within one track of a new or removed wire. It fails on the whole-net layout and on a copy with one kept wire taken away (``make compare-routes-bad``). ``make leaf-sinks-overflow`` lists the clock arrival and hold at FF of the clock leaf's sinks before and after. The spare map of release 1.5 marks the used spares, and ``make check-spares-overflow`` measures the reach on the rest. ``make overflow-reach`` runs the bench with a monitor that counts the same-edge cases from register names that every netlist keeps, because the ports can't tell a failure on a clear's own edge from one an edge later.

Open items
~~~~~~~~~~

Open in release 1.5's metal-only layout, none of them failing a check there:

- The splice relies on sign-off's extraction to show that every joined net reads as one net: the project's own wiring comparison checks shapes, not connectivity, and the router's rule check and the comparison don't see an open pin. ``routing``, ``lvs`` and ``parasitics`` in sign-off do.
- The scratch layout of the splice reports about 260 violations of its own, from the staying pins that it takes off the branch nets. They are read only as such, and the joined layout's rule check finds none.
- The branch to ``eco_14364`` is 44.2 um long, because the net's nearest wire on M2 to M4 lies 33.8 um from the mux. Joining it higher up would have touched M5 and V4.
- The layout tool's coupling estimate of shift setup at SS falls by 7.4 ps to +274.8 ps, on the crossing from ``stat_index_q[2]`` through ``eco_14366``.
- RTL simulation shows only one end of each range of the reset table (run r38), and the 4-edge clear latency arises in RTL only when a ``clk`` edge meets the request edge, which the bench makes by stretching one ``pclk`` low phase.
- The locked benches of releases 1.0 to 1.4 don't check the table of accesses after ``presetn`` in *Paracas-TRR interface*, Resets. Release 1.5's bench checks it at the ports with ``presetn`` alone and with ``rst_n`` released before, with and after it (run r38).
- ``duplicates`` finds a few lines of ``scripts/compare_slacks.py`` alike with ``scripts/spare_map.py``. The own-check targets of release 1.4 and 1.5 now share their templates.
- Release 1.4's open items stand.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make final-overflow``, ``make signoff-overflow``
     - release 1.5: the top from the patched sources to GDS on release 1.4's slices, and its sign-off with its own checks (record its row with ``SIGNOFF_ARGS=--record``)
   * - ``make views-overflow``, ``make check-views-overflow``, ``make picture-overflow``, ``make crosstalk-overflow``
     - release 1.5's views with the spare map, their read-back, its layout picture and the layout tool's coupling estimate in both modes
   * - ``make check-spares-overflow``, ``make overflow-reach``, ``make own-checks-overflow``
     - the reach of the top's spares, the bench's reach of the same-edge cases, and all own checks of release 1.5's top

The metal-only layout's commands (``make masks-overflow``, ``make masks-moved-cell``, ``make compare-slacks-overflow``, ``make compare-routes-overflow``, ``make compare-routes-bad``, ``make leaf-sinks-overflow``, ``make whole-overflow``, ``make frozen-except-overflow``) run at commit e685e4d.

Release 1.6
-----------

Release 1.6 is a low-power revision of the 800 MHz part for new chips. It builds release 1.5's function again from RTL, with the clock of each ``fakeram_256x64`` gated by the macro's enable: the ``trr_sram_256x64`` wrapper puts a ``trr_clock_gate`` on the macro's clock, enabled by its ``ce`` and opened by ``scan_en`` (``lp/01_macro_clock_gate.patch`` on release 1.5's sources). The macro's clock pin takes 1.345 pJ on every edge whether the macro is enabled or not, and on the bench's workload a parameter buffer macro is enabled in 10.2% to 10.9% of cycles and a cache macro in 61.3% (run r41). The function, register map, ``ID`` (0x54525203), ports, pin table, pin order, outline, timing budgets and the 5-cycle parameter read are release 1.5's, and the bench is release 1.5's, unchanged. Release 1.6 is built on release 1.5's sources without the configuration copy mend, so it keeps that fault (section Configuration copy mend). The configurations are ``trr_slice_lp`` and ``trr_lp``.

.. figure:: images/trr_lp_routed.png
   :alt: Routed top of release 1.6: four slices (grey), the cache macros (red) and the spares (magenta)

   Routed top of release 1.6, with its spares in magenta. Drawn by ``make picture-lp`` from the top of run r43.

Both levels are laid out by the released stage scripts from synthesis to GDS, then repaired against crosstalk and given spares as releases 1.3 and 1.4 were. The revision adds its own steps where the gates need them (*Paracas-TRR plan*, Clocks, and run r42):

- The slice's floorplan places every pin from a table written from release 1.4's slice, because the released pin placer orders pins by the netlist.
- The floorplan places each macro gate at its macro's clock pin and holds it there through placement.
- The clock stage takes the gates off the tree, swaps each for ``ICGx4_ASAP7_75t_L`` and hangs it one level above the nearest register leaf in a slice and two at the top, and gives it no buffer of its own. Each macro's clock then arrives within 19 ps of release 1.5's at SS and 5 ps at FF, with positive hold on every macro input and no hold buffers added for it.
- The top's clock stage keeps its scan enable tree through inverters and buffers far scan enables, and the top's crosstalk repair holds hold with coupling to 6 ps, so that flat timing of the whole block passes at the pass-through.
- The slice is synthesized for area, like the 1 GHz slice, because its gates put it past the rounding edge of its utilization check.

The gates cannot be proved against release 1.5's RTL with the macros compared at their pins, because a gated macro clock pin is not the ungated one. ``make equivalence-lp`` checks that each gate is enabled by its macro's own ``ce_in`` and opened by ``scan_en``, then proves a copy of each netlist with the gates bypassed against release 1.5's RTL. Both levels pass, and a wrong enable fails the gate check.

Status
~~~~~~

Release 1.6 is not signed off. Its record run (run r43) gave SIGNOFF PASS for ``trr_slice_lp`` (29 checks) and ``trr_lp`` (31 checks, ``power``, ``frozen``, ``levels``, ``faults`` with release 1.5's two planted faults and ``goals`` among them), and every own check of the revision passed. The release run from a clean clone of commit 59c2f06 (run r44) gave SIGNOFF PASS with ``record`` compared for eleven of the twelve configurations, ``trr_slice_lp`` among them, and was stopped at the session's end while it signed off ``trr_lp``, before the withdrawn-shape check and the own checks. Release 1.5 stays the 800 MHz hand-off until a release run of all twelve ends. ``signoff/pending`` is empty.

Figures
~~~~~~~

Release 1.5's figures are those of its release run (r40), with its slice, release 1.4's, measured on release 1.5's bench (run r41). Release 1.6's are those of run r43, and ``trr_slice_lp``'s were met again from the clean clone in run r44.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - slice power (goal at most 16.0 mW)
     - 22.91 mW
     - 15.12 mW
   * - top power (goal at most 82.4 mW)
     - 111.27 mW
     - 78.31 mW
   * - top outside its slices (own check, at most 18.4 mW)
     - 19.69 mW
     - 17.83 mW
   * - slice macros, 2.5 mW each included
     - 19.17 mW
     - 11.44 mW
   * - cache macros, 2.5 mW each included
     - 9.66 mW
     - 7.95 mW
   * - clock tree, slice / top
     - 1.22 / 1.78 mW
     - 1.16 / 1.62 mW
   * - leakage share at the power corner, slice / top
     - 2.4% / 0.27%
     - 3.7% / 0.39%
   * - static IR drop, slice / top (limits 1% / 2%)
     - 0.25% / 1.30%
     - 0.15% / 0.86%
   * - sign-off setup at SS, slice / top
     - +120.0 / +230.8 ps
     - +180.8 / +223.2 ps
   * - sign-off hold at FF, slice / top
     - +7.7 / +8.0 ps
     - +8.8 / +6.6 ps
   * - flat timing, setup SS / hold FF
     - +111.7 / +8.4 ps
     - +200.7 / +3.5 ps
   * - coupling estimate, setup SS / hold SS / hold FF, slice
     - +16.1 / +14.3 / +3.3 ps
     - +85.3 / +7.8 / +3.0 ps
   * - coupling estimate, setup SS / hold SS / hold FF, top
     - +20.5 / +4.3 / +3.0 ps
     - +34.0 / +7.5 / +6.2 ps
   * - routed cells, slice / top, spares and ties included
     - 23,339 / 24,356
     - 23,033 / 24,494
   * - spares and ties, slice / top
     - 392 / 938
     - 434 / 966
   * - slice utilization placed / routed
     - 53.0% / 55.5%
     - 53.0% / 55.6%
   * - scan chains
     - 40, chain 32 with 1,008 flops
     - 40, chain 32 with 1,007 flops

.. list-table:: Measures and their savings
   :header-rows: 1

   * - measure
     - predicted (run r41)
     - measured
   * - macro clock gating, slice
     - 7.70 mW
     - 7.79 mW (22.91 to 15.12 mW)
   * - macro clock gating, top's own
     - 1.67 mW
     - 1.86 mW (19.69 to 17.83 mW)
   * - other measures of *Paracas-TRR plan*, Power of release 1.6
     - 0.1 to 1.35 mW each
     - not made in release 1.6

Each macro's clock arrival and worst input hold at FF, against release 1.5's layouts (``make macro-clocks-lp``, run r43; the slice's four macros stand for their copies in all four slices):

.. list-table::
   :header-rows: 1

   * - macro
     - clock arrival at SS, release 1.5 / 1.6 (ps)
     - clock arrival at FF, release 1.5 / 1.6 (ps)
     - worst input hold at FF, release 1.5 / 1.6 (ps)
   * - ``u_param_buffer.u_bank0_high.u_macro``
     - 259.2 / 273.8
     - 135.0 / 138.3
     - +21.0 / +20.1
   * - ``u_param_buffer.u_bank0_low.u_macro``
     - 261.7 / 277.4
     - 139.3 / 139.8
     - +23.7 / +21.0
   * - ``u_param_buffer.u_bank1_high.u_macro``
     - 261.8 / 272.5
     - 138.9 / 138.3
     - +24.8 / +22.2
   * - ``u_param_buffer.u_bank1_low.u_macro``
     - 258.2 / 277.0
     - 135.2 / 139.6
     - +18.5 / +18.5
   * - ``u_ptr_cache.u_data_hi.u_macro``
     - 396.3 / 394.9
     - 208.1 / 201.1
     - +32.6 / +22.0
   * - ``u_ptr_cache.u_data_lo.u_macro``
     - 391.0 / 396.3
     - 203.3 / 204.1
     - +31.5 / +22.8


The slice's saving came out at 7.79 mW against 7.70 predicted, because its clock tree also draws 0.06 mW less. The top's own fell by 1.86 mW against 1.67 predicted: its cache macros by 1.71 mW and its clock tree by 0.16 mW, while the layout's buffers rose by 0.10 mW. *Paracas-TRR plan*, Power of release 1.6, gives the breakdown by unit, the further measures and their predicted savings.

Open items
~~~~~~~~~~

Open in release 1.6, none of them failing a check:

- The netlists prove against release 1.5's RTL only with the gates bypassed, because the checker compares a macro's clock pin as it stands. The gate check shows that each gate is enabled by its macro's own ``ce_in`` and opened by ``scan_en``, and *Paracas-TRR plan*, Memories, gives why an idle macro's held data changes nothing. The bench runs on both the RTL and the final netlists in sign-off.
- No bench test and no mutant can see a gate held open, since sign-off sets aside a mutant that only changes a RAM's pins while idle. Only the power goals and the own check of the top's power hold the gates closed (*Paracas-TRR design review*, LP-04).
- The further measures of *Paracas-TRR plan*, Power of release 1.6 (the enable registers of the slices and the top, ``err_addr_q`` and ``ret_data_q``), were not made. Each changes what a register or a slice pin holds between transfers, which the proof against release 1.5's RTL with the slices and macros compared at their pins cannot show, and the slices' enable registers would need gates that synthesis infers, with their test enables joined to ``scan_en``.
- The slice is synthesized for area so that it places at 53.011% against the utilization check's rounding edge of 53.05%. The released slice places at 53.048%.
- The slice's macro clocks arrive 11 to 19 ps later than release 1.5's at SS, and their worst input hold at FF is 0 to 2.7 ps smaller, at +18.5 ps or more.
- The top's hold at FF in sign-off is +6.6 ps against release 1.5's +8.0 ps, and its coupling repair adds 575 cells with the hold target of 6 ps.
- The top holds 24,494 routed cells, of which 966 are spares and ties, above the 24,000 ceiling of the targets when they count, and 23,528 without them.
- ``duplicates`` finds the revision's leaf search and its scan enable walk in ``flow/lp_clock.tcl`` alike with the released ones in ``flow/clock.tcl`` and ``flow/trr/cts.tcl``, which stay as they are so that the released parts rebuild unchanged, ``scripts/macro_enables.sh`` alike with ``scripts/overflow_reach.sh``, the two revision settings files alike in shape, and the revision's own-check targets alike in shape with release 1.4's.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make final-lp``, ``make signoff-lp``
     - release 1.6: both levels from the patched sources to GDS, and their sign-off with the own checks (record the rows with ``SIGNOFF_ARGS=--record``)
   * - ``make views-lp``, ``make check-views-lp``, ``make picture-lp``, ``make crosstalk-lp``, ``make check-spares-lp``
     - release 1.6's views with the spare maps, their read-back, its layout picture, the layout tool's coupling estimate in both modes and the spares' reach
   * - ``make power-lp``, ``make power-table POWER_REPORT=folder``, ``make macro-enables``
     - the power figures and the power by unit from sign-off's reports, and each macro's enable share on the workload
   * - ``make own-power-lp``, ``make own-power-bad``
     - the top's power outside its slices against 18.4 mW, and the same check failing on release 1.5's top
   * - ``make equivalence-lp``, ``make macro-gates-bad``, ``make macro-clocks-lp``
     - the gate check and the proof against release 1.5's RTL without the configuration copy mend with the gates bypassed, the gate check failing on a wrong enable, and each macro's clock arrival and input hold against release 1.5
   * - ``make own-checks-lp``
     - every own check of release 1.6

Configuration copy mend
-----------------------

After ``rst_n`` alone, the released handshake that copies the APB configuration into ``clk`` could land a copy with values from before or during the reset. A copy in flight at a short reset was taken a second time, and one that the ``pclk`` side started during a long reset carried the values of that moment. So ``job_ready`` could stay 1 for up to about 50 ``clk`` cycles after a reset in which software cleared ``CTRL.enable``, and a job could be walked at a ``REGION_BASE`` with one half old. Releases 1.2 and 1.5 carry the mend (``eco/copy_reset_rtl.patch``), which changes ``trr_cdc_handshake`` alone: after ``rst_n`` the ``clk`` side arms each handshake only once it has seen the synchronized request low, drops a copy request that is still high then, and ends a status request that is still high with ``apb_pslverr`` = 1. *Paracas-TRR interface*, Resets, ``rst_n`` alone, gives the rule. The test ``eco/copy_reset_tb.patch`` sweeps ``rst_n`` over copies in flight and cut status accesses in ``+test=reset_clk``, and fails on the released handshake. Run r45 gives the cause, the versions of the mend, the tests and the figures.

Releases 1.0, 1.1, 1.3, 1.4, release 1.5's metal-only layout (commit e685e4d) and release 1.6 keep the fault. In a chip built from one of them, write no configuration register while ``rst_n`` is low or in the 8 ``pclk`` cycles before it falls.

Both mended tops are laid out again from their RTL. Release 1.5's top runs the released top stages with release 1.4's floorplan, pins and settings on release 1.4's slices, then the crosstalk repair and the spares, and its clock stage keeps the scan enable tree through its inverters, buffers its far loads and repeats the farthest of them (``flow/scan_enable.tcl``). Release 1.2's top runs its released stages again, with the grade slices unchanged.

Status
~~~~~~

Releases 1.5 and 1.2 with the mend are signed off on their recorded sign-offs of run r45, each in the working build: ``make signoff-overflow SIGNOFF_ARGS=--record`` gave SIGNOFF PASS for ``trr_error_overflow`` (31 checks, ``frozen``, ``levels``, ``faults`` with release 1.5's two planted faults and ``goals`` among them) on the layout of commit 57b4f21, recorded in commit 017b53f, and ``signoff run signoff/trr_1g.toml --record`` gave SIGNOFF PASS for ``trr_1g`` (29 checks), recorded in commit 21f8270. ``trr_slice_spare`` and ``trr_slice_1g`` were signed off again in the same build with their records compared. The withdrawn-shape check and every own check passed on both tops, and release 1.5's views were written and read back. Run r46 then signed off ``trr_slice_spare``, ``trr_error_overflow``, ``trr_slice_1g`` and ``trr_1g`` again from a clean clone of commit 01d5c1c with an empty build folder, without ``--record``: SIGNOFF PASS for all four with ``record`` compared, and the withdrawn-shape check and every own check passed. The release run of all twelve configurations has not been made since. ``signoff/pending`` is empty.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, metal-only (r40)
     - release 1.5, mended (r45)
     - release 1.2 (r27)
     - release 1.2, mended (r45)
   * - sign-off setup slack SS, hold slack FF
     - +230.8, +8.0 ps
     - +229.9, +8.4 ps
     - +112.2, +7.4 ps
     - +117.3, +5.8 ps
   * - hold slack SS
     - +24.6 ps
     - +21.7 ps
     -
     - +19.4 ps
   * - flat timing, setup SS / hold FF
     - +111.7 / +8.4 ps
     - +111.7 / +8.6 ps
     -
     - +75.3 / +6.1 ps
   * - coupling estimate, setup SS / hold SS / hold FF, func
     - +20.5 / +4.4 / +3.0 ps
     - +16.2 / +4.1 / +3.0 ps
     - 
     - +7.6 / +2.1 / +0.2 ps
   * - long routes at the references' resistivity, worst
     - pass-through +206.5 ps
     - pass-through +193.5 ps
     -
     - pass-through +117.2 ps
   * - power on the workload, IR drop at the top
     - 111.27 mW, 1.30%
     - 111.08 mW, 1.30%
     - 138.88 mW
     - 139.46 mW, 1.62%
   * - synthesized cells, routed cells of the top (targets check)
     - 15,532, 24,356
     - 15,652, 24,601 with 952 spares and ties
     - 15,596
     - 15,586, 25,799, SLVT 12.6%
   * - coverage, lines and branches
     - 99.80%, 99.50%
     - 99.80%, 99.51%
     -
     - 99.80%, 99.26%
   * - scan chains
     - 40, chain 32 1,008 flops
     - 40, chain 32 1,008 flops
     - 40
     - 40

Power and IR drop rest on the macro's typical-only view, so they are estimates, and the coupling figures are the layout tool's estimate.

Open items
~~~~~~~~~~

- The release run of all twelve configurations was not made for the mend. The four configurations that it touches passed from a clean clone (run r46).
- Release 1.5's top is a new layout, so every mask of it differs from release 1.4's, and a chip already built on release 1.4's base masks can take the mend only with a full re-spin.
- The testbench's 80-cycle sweep takes every third cycle of the reset, its cut-access checks pass on the released handshake as well, and its ``job_ready`` window of 12 ``pclk`` cycles is the testbench's own choice.
- Release 1.2's top keeps its coupling estimate's hold at FF of +0.2 ps, as before the mend.
- ``duplicates`` finds the scan enable walk of ``flow/scan_enable.tcl`` alike with the released one in ``flow/trr/cts.tcl``, which stays as it is.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make signoff-overflow``, ``make signoff-1g``
     - the sign-off of release 1.5's top and of the grade, with their own checks
   * - ``make equivalence-grade``
     - the grade's top against release 1.1's RTL with the mend

