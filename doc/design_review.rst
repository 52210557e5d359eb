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
