Paracas-TRR design review
=========================

The plan was worked through with concrete cases before design work began: area and pin counts against the floorplan, timing budgets across the slice boundary and the corners, the clock and power plans, and the design's own hazards. Each row below is a case that failed under the plan as first written, with the fix that the plan and *Paracas-TRR interface* now carry.

Every run named in the last column passes at commit fbb6095 or later. Testbench runs are named by their plusarg, and the cache models run under ``make model``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Two passes run back to back. The second pass rewrites the headers, but the walker hits the header line cached in the first pass and dispatches stale list pointers, because nothing invalidated the cache.
     - high
     - A job flagged first of pass invalidates every line before its header is read. A fill in flight across the invalidation answers its waiting lookups and is not installed.
     - ``+test=passes``, ``murphi/cache_messages.m``
   * - DR-02
     - List 0's last entry is taken while its end word is still a cache miss away, so last of tile is never set. A tile whose four lists are empty gives no descriptor at all.
     - high
     - The end word enters the list FIFO, and the merge takes a head's last primitive only when the next entry or the end word is present. An all-empty tile gives one descriptor flagged empty tile.
     - ``+test=lists``
   * - DR-03
     - The kit's model of ``fakeram_256x64`` ORs each write into the row and starts unknown, so every simulation of slot reuse or cache replacement reads corrupt data.
     - high
     - The project's own model overwrites the row and has the LEF's pins, and it is named as the macro's model at both levels.
     - ``+test=workload``, ``+test=random``, ``+test=cache``
   * - DR-04
     - A beat writes both banks at once. With the raster pipe reading every cycle, no beat is written until the staging fills, so blocks stay unwritten and the merge stalls.
     - medium
     - Each bank has its own write staging, and each half of a beat is written when its bank is idle. An entry is resident when both halves of its last beat are in.
     - ``+test=contention``
   * - DR-05
     - An eight-beat block at page offset 0xFE0 is issued as one INCR burst across a 4 KB boundary, which AXI4 forbids.
     - medium
     - The block is split at the boundary into two bursts with the same ID, and both count against ``OUTSTANDING``.
     - ``+test=random``, with the L2 model asserting on any crossing
   * - DR-06
     - 512 vertex beats back to back hold the shared return bus for 640 ns while every control-stream response waits, and the merges run dry.
     - medium
     - A cache response that has waited ``RET_WAIT`` cycles takes the bus, and ``m_axi_rready`` drops for that cycle.
     - ``+test=contention``, with single-cycle drops of ``m_axi_rready`` asserted in every run (the response's own wait cannot be seen at the ports)
   * - DR-07
     - A header fill that returns SLVERR is installed as valid. Its tiles get zero pointers, walk arbitrary memory and never complete.
     - medium-high
     - An error never installs a line. The error ends the list, a failed block's primitives carry the error flag, and APB counts the errors and keeps the first failing address.
     - ``+test=errors``
   * - DR-08
     - An entry with an empty mask gets a slot but never a last-in-block descriptor, so its slot is never freed. Eight such entries block a list for good.
     - medium
     - Entries with empty masks are dropped at decode, before any slot is allocated.
     - ``+test=lists``
   * - DR-09
     - Ordinals 0xFFFE and 0x0002 meet after the 16-bit wrap, and a smallest-value rule emits the newer draw first.
     - medium
     - Ordinals are compared modulo 2^16, and the interface bounds a tile's live ordinals to a span below 2^15.
     - ``+test=lists``
   * - DR-10
     - Four 87 um slices and three 12 um channels take 384 um, but the die was 394 um wide, so either the channels exceed 12 um or the spine shrinks below the 42 um cache macros.
     - low-medium
     - The die is 395 um wide with 5.5 um margins on the west and east edges, fixed slice origins and a spine of about 56 um.
     - ``scripts/check_floorplan``
   * - DR-11
     - (24,000 x 0.14 + 2,809) / (87 x 143) gives 49.6%, not the 52% the slice is sized for.
     - low
     - The core is sized as (cells + macros) / 0.52 = 11,863 um2, giving an outline of 87 x 136.35 um, and is recomputed after the first synthesis.
     - utilization check in ``scripts/check_floorplan``

Cases from the fixes
--------------------

The fixes above changed the merge's look-ahead, slot allocation, cache invalidation and error reporting, so they were worked through in the same way. That gave four more failing cases.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Slots were allocated as entries entered their FIFO. Lists 1 to 3 run ahead and hold 31 slots (their three reserved slots and the whole pool of 28). List 0's head holds list 0's reserved slot, and the merge waits for list 0's next entry before it takes the head's last primitive, but that entry cannot enter its FIFO without a slot. The slice deadlocks.
     - high
     - Entries enter their FIFO without a slot. Slots are allocated from the FIFO in list order, the oldest entry of a list without a slot first, so the look-ahead never waits on allocation.
     - ``+test=lists``
   * - R2-2
     - A raster pipe holds a free of slot 5 from before ``rst_n``. After the reset slot 5 goes to a new block, and the late free releases it while its parameters are still to be read.
     - high
     - The raster pipes reset with ``rst_n`` and discard every earlier descriptor, read and pending free. The interface states this in its Resets section.
     - ``+test=reset_clk``, ``+test=reset_both``
   * - R2-3
     - A lookup made after an invalidation finds a fill that was issued before it still pending on the same line, joins it, and gets the old data.
     - high
     - The invalidation closes every pending miss entry. A closed entry answers only the lookups that joined it before, and a later lookup starts a new fill.
     - ``+test=cache``, ``+test=passes``, ``murphi/cache_messages.m``, ``murphi/cache_pipeline.m``
   * - R2-4
     - A failed header read or list read had no defined meaning at the descriptor port, so the raster pipe could not tell a lost tile from a lost primitive.
     - medium
     - The descriptor has separate primitive-error and tile-error flags. A failed header dispatches the tile as an empty tile with tile error set, and an empty-tile descriptor never frees a slot.
     - ``+test=errors``

Points raised without a failing case
------------------------------------

These were taken into the plan as rules, because each is cheap to prevent and costly to find late.

- The slices' clock pins arrive one insertion delay before the top's mean, so the top's port-skew check would count them as late port registers. They are listed as offset registers with that reason, and the flat timing run holds the slices' own port registers to the window.
- Through the reset pipeline, ports could keep handshaking for up to three cycles after ``rst_n`` fell. The top now gates the valid and ready of every port with its own synchronized reset.
- After ``rst_n`` alone, the ``clk`` copy of the configuration is back at its reset values. The ``clk`` side asks for a new copy, and ``job_ready`` rises only after it lands.
- A clock gate that is closed during reset leaves its flops unreset. Gate enables include the reset.
- A lookup that misses and must look up again after its fill could be starved by replacements. Fills answer their waiting lookups directly, and a line with a fill pending is never replaced.
- A fixed quota of eight slots per list left half of ``OUTSTANDING`` unused on tiles with one list. Allocation reserves one slot per list and shares the rest.
- A slice IR run fed along whole M5 straps misses the drop between the top's via stacks. The slice is fed at the points where the top's M8 straps land.
- The top's 12,000 cells may grow to 13,000 to 15,000. The per-slice return-bus registers were dropped, because one registered route from the centre fits the cycle with margin (see the return-bus budget in the plan).

Points left to the specification
--------------------------------

.. list-table::
   :header-rows: 1

   * - question
     - where the specification settles it
     - covered by
   * - order of primitives when two lists carry equal ordinals
     - *Paracas-TRR interface*, Lists and primitives: equal ordinals go to the lower core, and within an entry primitives go in ascending bit order
     - ``+test=lists``
   * - the mask density at which one cache lookup a cycle keeps four merges fed
     - *Paracas-TRR interface*, Throughput: 4 / d + 24 / P <= 1, so d of at least 4.9 at P = 128, and the workload uses d = 8
     - ``+test=workload``
   * - the cache's behaviour when many streams map to one set
     - *Paracas-TRR interface*, Order where requests meet: a miss on a set whose two ways both have fills pending waits for one fill to end, and a fifth miss waits for a free miss entry
     - ``+test=cache``, ``murphi/cache_pipeline.m``

Release 1.1: error clear
------------------------

The change that adds ``ERROR_CLEAR`` was worked through in the same way before its RTL patch was written: both directions of the handshake, each reset alone in mid-write, the failure window, new flops and scan, and the timing of the new path. The first four rows are the cases that a first reading of the request against the released interface found. The rest came from working the plan of the change through the released RTL, cycle by cycle and in a short simulation of the changed modules. Tests are runs of release 1.1's testbench, and sign-off checks are those of ``signoff/trr_error_clear.toml``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-01
     - A failed read whose last beat is accepted just before the clear is still in the error pipeline (up to 15 ``clk`` cycles for a line fill) when the clear acts, so whether it survives was undefined.
     - high
     - The specification dates a failure by the acceptance of its last beat and gives the window: 16 or more cycles before the setup edge it is cleared, after completion it is counted, in between either. A failure that reaches the counter in the clear's own cycle counts after the clear, which assertions in the RTL check.
     - ``+test=error_clear`` (failures held 18 to 40 cycles before the setup edge and released after completion, in four clears in mid-traffic)
   * - EC-02
     - Release 1.0 answers any access to 0x028 with ``apb_pslverr`` = 1, and the request left a read and a write of bits [1:0] = 0 open.
     - medium
     - Both complete with no wait state and no error, whatever state ``clk`` is in, and change nothing. The read gives 0.
     - ``+test=error_clear`` (register map, and with ``rst_n`` held low)
   * - EC-03
     - ``presetn`` falls just after the setup edge of a clear write. The request may or may not cross into ``clk`` before the ``clk`` side sees the ``pclk`` side in reset.
     - medium
     - The specification gives the window (less than 2.5 ns after the request edge: either, later: the clear takes effect, at or before: no clear) and that the write never completes.
     - ``+test=error_clear`` (``presetn`` falling before, 0.1 to 2.4 ns after and 2.6 to 7.6 ns after the setup edge)
   * - EC-04
     - A clear write just after ``presetn`` alone rises, while the ``pclk`` side does not yet see ``clk`` running.
     - medium
     - Setup on ``pclk`` edges 1 to 4 after the rise: ``apb_pslverr`` = 1 and nothing cleared. Edge 5: either. From edge 6: carried out.
     - ``+test=error_clear`` (clear writes set up on edges 1 to 6)
   * - EC-05
     - A clear directly after a read of a ``clk`` register starts one ``pclk`` edge late, because the read's acknowledge must first fall in ``pclk``. A ``presetn`` falling 5 ns after such a setup edge cleared nothing, though the first draft promised the clear from 2.5 ns after the setup edge.
     - high
     - The specification dates the clear and the ``presetn`` window from the request edge, the edge at which the request rises, and says when it is later than the setup edge. The failure window, dated from the setup edge, still holds, because the clear only comes later.
     - ``+test=error_clear`` (the ``presetn`` cases start from an idle handshake)
   * - EC-06
     - A clear of the count alone left the captured address, which the first draft's table and its "as if never happened" sentence contradicted.
     - high
     - The outcome is given field by field, and the last row names the first failure since ``rst_n`` or the last address clear.
     - ``+test=error_clear`` (isolated failures cleared by count, by address and by both, with exact values)
   * - EC-07
     - The qualified crossing from ``u_cdc.stat_index_q`` named only ``u_cdc.stat_data_q``, but the clear decode now also reaches the error count and address registers, which load in every cycle.
     - medium
     - The change's sign-off configuration names the error registers too, qualified by the answer cycle of the synchronized request.
     - sign-off ``crossings`` on the changed top
   * - EC-08
     - The plan listed the changed registers by hand and left out ``u_cdc.stat_req_q`` and ``u_cdc.owned_q``, whose start term now includes the clear. Copying only the listed cones would raise every clear's request one edge late.
     - medium
     - The changed registers are found by comparing the released and the new synthesized netlists register by register (100 registers), and their cones are copied.
     - sign-off ``equiv`` and ``rtl`` on the changed top
   * - EC-09
     - ``rst_n`` during a clear write can leave the request up after the ``pclk`` side aborts, and the ``clk`` side answers it again after its reset, so a clear can act twice.
     - low
     - None needed. The second clear comes before the configuration copy lands, so no read can have failed yet, and the counts are 0 after ``rst_n`` anyway. The specification gives both completions.
     - ``+test=error_clear`` (``rst_n`` of 2 cycles falling 0.1 to 2.4 ns and 4 to 8.4 ns after the setup edge)
   * - EC-10
     - A short ``rst_n`` just before a clear write's setup edge is seen late by the ``pclk`` side, so the write starts, the clear acts, and the write still completes with ``apb_pslverr`` = 1.
     - low
     - The specification counts a setup edge within two ``pclk`` cycles after ``rst_n`` rises with the writes in flight during the reset, which may complete either way.
     - ``+test=error_clear`` (clear set up on the first ``pclk`` edge after a 2-cycle ``rst_n``)
   * - EC-11
     - The first failed read to be accepted is not always the first to reach the counter, so "first failed read" was ambiguous.
     - low
     - The specification captures the first to reach the counter, with slices 0 to 3 and then the line fill in one cycle.
     - ``+test=error_clear`` (accepts any failure that could have arrived first)
   * - EC-12
     - New flops would need a scan chain, and the new path from ``stat_index_q`` (``pclk``) into 57 error flops (``clk``) lies about 100 um from them under the 1.25 ns crossing bound.
     - low
     - The change adds no flop: the clear pulse is decoded from the existing handshake registers. The path is timed under the existing bound.
     - ``make scan-shift-eco``, sign-off ``slack`` on the changed top

Release 1.2 change: the 1 GHz speed grade
-----------------------------------------

The request for the 1 GHz grade was worked through in the same way. It was read against the requirements, the plan, the released part's constraints, settings, run records and limits, and the grade's own request and limits, and cases were worked against the grade's budgets and its changes to the modes. Four findings changed the request, and a fifth did not hold. The grade's targets and derived budgets are in *Paracas-TRR plan*, 1 GHz grade, and sign-off checks are those of the grade's two configurations.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-01
     - The slice outline is at its die-area goal (13,465.6 of 13,470 um2), and the released slice is placed at 53.0% against its 52% floorplan, which is the edge of the utilization check. At 1.0 ns its +120.0 ps of setup would fall to about -130 ps if nothing else changed, and upsizing or buffering would break either the die-area goal or the utilization check.
     - high
     - Timing is closed first by Vt and placement, because the kit's Vt flavours share footprints. Cells are upsized only where downsizing on paths with slack frees the area, and the placed slice stays within the utilization check.
     - ``make check-utilization-1g`` and the die-area goal in the grade slice's sign-off. With the released settings the trial placed the grade slice at 53.2% (run r22).
   * - SG-02
     - The request would have turned on the crosstalk cures and the padding of every end at both levels, which cost the top 607 and about 2,400 cells in run r16, against 23,003 routed cells of the top's own. It also misread the released margins. These are 15 ps of setup and 10 ps of hold before routing and 5 ps of hold after it, and only the routed setup margin is zero.
     - medium
     - Cures are applied only where the coupling-aware timing misses, the routed margins (10 ps of setup, 5 ps of hold) are kept beyond that estimate, and the cells that the cures add are counted and reported.
     - the grade's crosstalk run (run r23)
   * - SG-03
     - Flat timing "in both modes at 1.0 ns" would time scan shift at 1.0 ns and fail every scan port path by more than 1.5 ns. The released shift constraints also bound the ``clk`` and ``pclk`` crossings at 1.25 ns, while the grade's 1.0 ns crossing bound holds in every mode.
     - medium
     - Shift keeps its 10 ns clocks and 2.5 ns port budgets. The grade has shift constraints of its own that bound the crossings at 1.0 ns, and the released constraints stay as they are.
     - sign-off ``sdc`` on the grade's top, ``make flat-timing-1g`` in ``shift``
   * - SG-04
     - A ``make signoff`` with ``--record`` writes the figures without comparing them. It cannot show that the released parts still rebuild to their figures, and it would renew their rows.
     - medium
     - The grade's rows are recorded in a run of its two configurations alone (``make signoff-1g SIGNOFF_ARGS=--record``). The release run goes without ``--record``, so that ``record`` compares all five configurations with their rows.
     - sign-off ``record`` in the release run (run r25)
   * - SG-05
     - The claim was that a locked pending list holding only the row ``*`` covers no sign-off item.
     - \-
     - Not taken. Tried on a copy of the project, the lock check passed a pending row ``trr_slice:goals:die_area_um2`` under a locked ``*``, and failed the same row under a locked ``trr:*``.
     - \-

Two lesser points changed no budget. The grade's top names the grade slice's own sign-off report in its entry for the slice macro, so ``levels`` and the IR drop read that run and not the 800 MHz slice's. The worst flat path across the slice boundary of the 800 MHz part runs from ``tile_ready`` to the walker's ``in_flight_q`` (+219.8 ps flat in run r14), and it was estimated to come out about 30 ps short at 1.0 ns whatever the split. The trial found +155.4 ps on that path at the grade's top alone and +147.6 ps on the worst flat path across the boundary (run r22).

Review of the trial and the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path classes of the trial (run r22) and the fixes it planned were worked through once more before the closure, independently of the work that wrote them, with the trial's layouts and reports. Eight findings came back. The cases that showed no fault were the crossings under the 1.0 ns bound in scan shift (+334.2 ps at the worst, +215.6 ps with coupling), the SLVT share, the sign-off ``sdc`` rules of the grade's constraints, and the bank join and read port.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GR-01
     - The trial placed the grade slice at 53.2%, 1.2 points from its 52% floorplan, so ``make check-utilization-1g`` fails before any routed repair, and the outline cannot grow (one more site column gives 13,473.5 um2 against the goal of 13,470).
     - high
     - The grade slice is synthesized for area at high effort and places at 52.98%, with more setup in hand at placement (+78.7 ps against +70.4 ps). Area recovery after placement was tried and dropped, because it changed a scan chain's buffering.
     - ``make check-utilization-1g`` (run r23, A4 and A5)
   * - GR-02
     - Coupling-aware hold padding does not mend the flat SS hold miss on ``pt_in[23]``: flat timing counts the top's port budgets from the mean clock arrival over all registers, which lay 22 ps earlier at FF than the mean of the top's own registers that the repair sees. With a routed hold margin of 0 the flat run failed 457 ends, down to -19.1 ps.
     - high
     - Each slice's clock pin is delayed by a chain of clock buffers (1, 3, 3 and 3), so that the slices' registers meet the top's gated registers. Flat hold then passes (+7.7 ps at FF, +22.7 ps at SS).
     - ``make flat-timing-1g`` (run r23, A4 and A5)
   * - GR-03
     - The 560 ps split holds only for today's slice. The top's side of ``tile_ready`` into the walker takes 663 ps and the raster ports up to 576 ps, so a slice that used its whole share there would miss by up to 92 ps.
     - medium
     - The slice's budgets are split by interface from the flat paths: 700 ps outside ``tile_ready``, 620 ps outside the raster ports, 560 ps elsewhere (at most 503 ps used). The slice's sign-off configuration holds the constraints to these figures.
     - sign-off ``sdc`` and ``slack`` of ``trr_slice_1g``, ``make flat-timing-1g`` (run r23, A5)
   * - GR-04
     - The coupling-aware repair takes the top's routed cells over 24,000 (25,789 in A2), while sign-off's size check counts only the synthesized netlist.
     - medium
     - Not removed. The hold margin of 0 and the slice clock delays brought the top back to 24,471 routed cells. The count stands as an open item beside the 800 MHz part's 23,003.
     - run r23, README
   * - GR-05
     - The merge loop class reached only paths from the merge to the merge; the loop's worst path starts in the list readers, and the merge's output was not examined.
     - low
     - The class starts in the list readers as well, and a class from the merge to the descriptor port was added.
     - ``scripts/path_classes.tcl`` (run r23)
   * - GR-06
     - The return bus at the references' copper resistivity was not recorded for the grade (+15.7 ps in the trial, -25.5 ps in A1).
     - medium
     - Recorded for every attempt. It read -9.1 ps at global routing in A5. Timed again on the routed top with extracted wires, it keeps +192.3 ps, and the pass-through +138.9 ps.
     - run r23, ``make long-routes-1g`` in the own checks (run r26)
   * - GR-07
     - The coupling estimate lists only the 20 worst ends, so classes behind them were not examined for coupling.
     - low to medium
     - The routed repair works on every end's coupling-aware slack, so the worst end bounds every class. The estimate's worst ends are recorded with the nets behind them.
     - run r23
   * - GR-08
     - The slice's constraints said the 560 ps budget came from the grade's flat paths, while it was the released split's share.
     - low
     - The budgets now come from the flat paths, and the comment says how.
     - ``constraints`` of the grade slice

Reset at the first edge
~~~~~~~~~~~~~~~~~~~~~~~

The grade's first sign-off (run r24) failed one case that no review had listed. It is kept here with its fix.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-01
     - At 1.0 ns the testbench's ``rst_n`` falls in the instant of the first ``clk`` edge. From a random start state the top's RTL checks in ``trr_ptr_cache`` and ``trr_axi_read``, disabled only by ``!rst_n``, sampled registers before any reset and stopped all 12 gate-level runs of the grade slice from sign-off's second start (line 828, pointer cache). A chip-level simulation that clocks the block before its reset would see the same.
     - high for the grade's sign-off, none in the netlists
     - The grade patch arms the top's eight checks at the first ``clk`` edge that sees ``rst_n`` low, as the slices' are, in simulation code only. The grade netlists synthesize identically, and they are proved against release 1.1's RTL. The 800 MHz part keeps its unarmed checks, which the integration notes describe.
     - sign-off ``gatesim`` of ``trr_slice_1g`` (runs r26 to r28), ``make equivalence-grade`` in CI, and a broken copy in run r26 whose armed check still fires

Release 1.5: overflow flag as a metal-only change
-------------------------------------------------

The request for the ``overflow`` bit and the new ID was worked through against release 1.4's RTL, netlist and routed top before the change file was written. The five cases below were found in the request and the released design. Tests are runs of release 1.5's testbench, and sign-off checks are those of ``signoff/trr_error_overflow.toml``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MO-01
     - A flag register that took the capture's enable would load only when the capture loads, that is while no address is held, so it would never rise on a second failure.
     - high
     - The flag takes the capture's clock and reset but not its enable, and rises on a failure while an address is held or on two failures on one edge.
     - ``+test=error_clear`` (failure while an address is held), the planted fault ``tests/faults/overflow_same_edge.patch`` (sign-off ``faults``), RTL assertions in ``metal/01_overflow_rtl.patch``
   * - MO-02
     - The change stage routes every touched net again whole, so the changed masks, the rerouted-net count and the timing of the clock leaf's other sinks follow from every touched net, not only from the new branches.
     - high
     - The change plan counts all 27 touched nets, reads the layers of their start wiring, and lists the slack through each touched net before and after the change. The goal on rerouted nets counts them with an allowance for neighbours.
     - *Paracas-TRR plan*, Metal change of release 1.5; the mask list (``make masks-overflow``); sign-off ``frozen`` layers and ``goals``
   * - MO-03
     - Two vertex blocks cannot reach the error capture on one edge, because the read port takes one beat a cycle and every slice's path to the capture is alike, so a bench case built on two vertex blocks would never happen.
     - medium
     - The specification states which failures can meet (a vertex block and a line fill), and the bench builds its same-edge cases from that pair.
     - *Paracas-TRR interface*, Error clear and failed reads; ``make overflow-reach`` (two vertex blocks on one edge: 0)
   * - MO-04
     - A failure on a clear's own edge looks at the ports like one an edge later, so a bench that checks only the ports can pass without ever reaching the same-edge cases.
     - medium
     - A monitor beside the bench counts the same-edge cases from registers whose names every netlist keeps (``err_valid_q``, ``stat_index_q``, the request synchronizer) and fails a run that misses one. The RTL assertions judge the clear-edge rule.
     - ``make overflow-reach``, RTL assertions in ``metal/01_overflow_rtl.patch``
   * - MO-05
     - Spares that a change has taken, still counted as available, hide a loss of reach for the next change.
     - medium
     - The spare map of release 1.5 marks the used spares, and the reach check measures only the spares that remain.
     - ``make check-spares-overflow``

Release 1.5: kept wiring and the reset table
--------------------------------------------

Release 1.5's first layout routed every touched net again whole and missed the goal on rerouted nets. Its second layout keeps the touched nets' wiring, and the interface gained the table of accesses after ``presetn``. The five cases below were found in that request and in the first layout's records.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - OC-01
     - A wiring check that asks for every start wire of the touched nets fails the correct change, because 8 of the 19 existing touched nets lose a pin and with it a stub, and a neighbour clause that only lists moved nets can never fail.
     - high
     - The comparison takes off exactly the stubs that served leaving pins, holds them to the plan's list by net, pin and layer, asks for every other start shape, and fails above 7 moved neighbours.
     - ``make compare-routes-overflow``, and ``make compare-routes-bad`` on the whole-net layout and on a copy with one kept wire taken away (run r39)
   * - OC-02
     - Sign-off counts every touched net as rerouted whatever the method, so only 7 neighbours may move, and a method judged only by whether the router rips a net up can still miss the goal.
     - high
     - The plan states the budget of 7 and chooses the splice from the count: the router's incremental route moved 20 neighbours though it kept most of the touched wiring.
     - the plan's budget and the attempts in run r39, sign-off ``goals``
   * - OC-03
     - A frozen layer list taken from the new branches alone fails on the V1 vias of the new pins, which count on M1, on joins and stubs on higher layers, and on moved neighbours.
     - medium
     - The plan derives the changed layers from the new pins' via stacks, the branch and join layers and the stubs, and ``[frozen]`` takes its layers from the released attempt's comparison by layer.
     - sign-off ``frozen`` with V4 to M9, and the comparison's layer list
   * - OC-04
     - An attempt that keeps every wire and leaves a new pin open ranks best on the router's rule check and on the wiring comparison, since neither sees an open.
     - high
     - Each attempt is judged also by sign-off's ``routing`` and ``lvs`` checks alone before its full run.
     - ``signoff run signoff/trr_error_overflow.toml --only routing,lvs`` in run r39
   * - OC-05
     - A reset table that counts one edge a row hides the edges where a synchronizer decides (1, 2 and 5 after ``presetn``), and a both-resets case in which ``rst_n`` rises long before ``presetn`` behaves exactly like ``presetn`` alone.
     - medium
     - *Paracas-TRR interface*, Resets, gives ranges at those edges and counts the ``clk`` columns from the later release.
     - the bench's three release orders of ``rst_n`` against ``presetn`` in ``+test=reset_apb`` and ``+test=reset_both`` (run r38)

Release 1.6: macro clock gates
------------------------------

Release 1.6 builds release 1.5's function again from RTL with each SRAM's clock gated by its enable, for lower power. The five cases below were found in that request.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LP-01
     - The released clock stage hangs each SRAM clock pin on the nearest register leaf of its old net, which behind a gate is the gate's output with no register below it, so the stage stops on all 18 macros. Without that step the bare-gate buffering puts a buffer behind each gate, and the macro's clock arrives a gate and a buffer later against its 50 ps of input hold.
     - high
     - The revision's clock step takes the gates off the tree instead, swaps each for ``ICGx4_ASAP7_75t_L`` and hangs it one level above the nearest register leaf in a slice and two at the top, and leaves it out of the bare-gate buffering. Each macro's clock arrives within 16 ps of release 1.5's at SS, with positive input hold at FF and no hold buffers added for it.
     - ``make macro-clocks-lp`` (each macro's clock arrival and worst input hold before and after), runs r42 and r43
   * - LP-02
     - The top's power includes the slices' own, so slices at their 16.0 mW goal would fail a top goal of 82.0 mW with every saving made, while slices below it would let both cache gates stay open unseen.
     - high
     - The top's goal is 82.4 mW, four slices at 16.0 mW and 18.4 mW of its own, and an own check holds the top's power outside ``u_slice0`` to ``u_slice3`` to 18.4 mW.
     - sign-off ``goals`` of ``trr_lp``, ``make own-power-lp``, and ``make own-power-bad`` on release 1.5's top (19.69 mW, fails)
   * - LP-03
     - The slice's 22.9 mW comes from release 1.0's bench, while release 1.6 is judged on release 1.5's, so a comparison across benches would credit or charge the revision with the workload's difference.
     - medium
     - Release 1.4's slice layout was measured on release 1.5's bench, 22.91 mW against 22.90 mW, and both releases are compared on that bench.
     - run r41
   * - LP-04
     - Sign-off replaces a mutant that only changes a RAM's pins while idle, so a gate held open is no survivor, and no bench test can see an open gate.
     - medium
     - Only the power checks hold the gates closed: an open parameter buffer gate adds about 1.9 mW to a slice against the slice's 0.9 mW of margin, and an open cache gate about 0.8 mW against the top's own 0.8 mW.
     - sign-off ``goals`` of both configurations, ``make own-power-lp``
   * - LP-05
     - The plan says that every clock gate's enable includes the reset, and the macro gates' does not.
     - low
     - *Paracas-TRR plan*, Clocks, states the exception: a macro has no reset and its ``ce`` is 0 once reset has acted.
     - the four-state reset check (``make four-state-lp``) and sign-off's gate-level runs from random starts and from all ones (``gatesim``)

Configuration copy mend of releases 1.2 and 1.5
-----------------------------------------------

The configuration copy could land with values from before or during ``rst_n`` alone. The cases below were found in the fault's three failing cases, in the first two versions of the mend against the locked testbench, and in the first sign-off of release 1.5's new top (run r45). Tests are runs of the mended testbench of releases 1.2 and 1.5.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CC-01
     - A copy in flight when a 2-cycle ``rst_n`` falls is taken again after the reset, with ``CTRL.enable`` = 1 after software wrote 0, so ``job_ready`` is 1 on up to 17 edges after R2.
     - high
     - After ``rst_n`` the ``clk`` side arms the handshake only once it has seen the synchronized request low, and acknowledges without taking a request that is still high then.
     - ``+test=reset_clk``, copy sweeps with ``rst_n`` of 2 cycles
   * - CC-02
     - A copy that the ``pclk`` side starts while it sees the ``clk`` side in reset carries the values of that moment, and writes later in the reset wait for the next copy. With an 80-cycle ``rst_n`` a job is walked at the old ``REGION_BASE``.
     - high
     - As CC-01: that request is high when the ``clk`` side arms, so it is dropped, and ``STATUS.configured`` = 0 makes the ``pclk`` side start a new copy.
     - ``+test=reset_clk``, sweeps with ``rst_n`` of 40 and 80 cycles
   * - CC-03
     - Dropping the first copy and status request after every ``rst_n`` costs the first status read after each reset a round trip: 9 wait states against the interface's 8.
     - medium
     - The ``clk`` side drops only a request that is high when it arms, so nothing is dropped when no request was raised before or during the reset.
     - every run of the locked testbench
   * - CC-04
     - A status request dropped after ``rst_n`` and asked again by the ``pclk`` side makes a clear take 10 wait states and complete 105 ns after ``rst_n`` rises, against 8 ``pclk`` cycles.
     - medium
     - The ``pclk`` side ends an access whose request is acknowledged without an answer with ``apb_pslverr`` = 1, as a read or clear that ``rst_n`` cuts may.
     - ``+test=error_clear``, ``+test=reset_clk`` cut-access sweeps
   * - CC-05
     - ``stat_data_q`` resets while the ``pclk`` side may be taking an answer given just before a short ``rst_n`` that it never sees.
     - medium
     - ``stat_data_q`` has no reset, and the armed flag that tells an answer from a drop crosses with the acknowledge and is settled whenever an answer can be taken.
     - sign-off ``crossings`` and the cut-access sweeps; the sweeps also pass on the released handshake, so no test catches this case
   * - CC-06
     - Release 1.5's top laid out from RTL with the released clock stage breaks the slew limit on 17 scan enable pins (336 ps against 320 ps), and buffering the far loads leaves one buffer 155 um from its driver at 352 ps on its input.
     - medium
     - The top's clock stage keeps the scan enable tree through its inverters, buffers its far loads and drives a buffer more than 80 um from its driver through a repeater halfway.
     - sign-off ``electrical`` of ``trr_error_overflow``
