Paracas-TRR plan
================

Paracas-TRR is the tile region-array and pointer-table reader of the GPU. It takes tile jobs from the binning front end, reads each tile's region header and the four object lists that the header names, and feeds four raster pipes with primitive descriptors and vertex parameters. It is built on ASAP7 at 800 MHz as one top level, ``trr``, with four copies of one hardened slice, ``trr_slice`` (instances ``u_slice0`` to ``u_slice3``, west to east). The block holds 18 ``fakeram_256x64`` macros and about 108,000 cells. Ports, formats, ordering, registers and resets are specified in *Paracas-TRR interface*, and this page does not repeat them.

Figures on this page are of three kinds. Derived figures are computed from the targets and the kit, with the arithmetic shown. Estimates rest on an assumed cell area, a simple wire model or the macro's typical-only timing view, and are marked as estimates. Measured figures come from runs and name their run in ``runs/``.

Data flow
---------

A tile job names one screen tile. The walker forms the header address (``REGION_BASE`` plus 32 times the tile index), reads the 32-byte header through the pointer cache as two 16-byte lookups, and dispatches the tile with its four list pointers to the next slice in round-robin order whose tile queue has room. The slice then works on that tile alone and reports completion with ``tile_done``. A job flagged first of pass invalidates the whole pointer cache before its header is read, because the binning pass rewrites headers and control streams between passes.

In each slice, four list readers fetch control-stream entries through the pointer cache and decode them into block entries: a 16-bit draw ordinal, a 32-bit coverage mask, and the address and length of a packed vertex block. An entry with an empty mask is dropped at decode. Every other entry, and the list's end word, enters the list's FIFO without a slot. The vertex fetch unit allocates slots from the FIFOs in list order. The oldest entry of a list that has no slot takes the list's reserved slot if it is free, and otherwise one from the shared pool of 28, so the oldest entry of every list can always get a slot. The unit then reads the block over AXI (one to eight 32-byte beats, split into two bursts with one tag where it crosses a 4 KB boundary). An entry is resident when both halves of its last beat are written.

The merge unit looks at the four list heads. When every list that has not ended has a head, it selects the oldest head, takes the next covered bit of its mask and emits one descriptor, all in one cycle and with no bubble when a head pops. It takes a head's last primitive only when the next FIFO entry or the end word is present, so last of tile always lands on the true last descriptor. A head that is not resident stalls the merge. The raster pipe reads 128-bit parameter words by slot and word, and frees the slot after it has read the block's last primitive.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``trr_walker``
     - top
     - tile jobs, header lookups, dispatch, completion, tile counters
   * - ``trr_ptr_cache``
     - top
     - 4 KB read-only cache, 64-byte lines, 2 ways of 32 sets, tags in flops, four miss entries, one lookup a cycle for five requesters, 128-bit responses
   * - ``trr_axi_read``
     - top
     - arbitration of line fills and four slices' vertex bursts onto AR, ID assignment, R routing by ID
   * - ``trr_return_bus``
     - top
     - one 256-bit bus registered once at the centre and broadcast to the four slices' input registers, with a valid per slice
   * - ``trr_apb_regs``
     - top
     - configuration and status registers in ``pclk``
   * - ``trr_cdc_handshake``
     - top
     - four-phase handshakes between ``pclk`` and ``clk`` for the configuration copy and status reads
   * - ``trr_passthru``
     - top
     - two flop stages per bit from ``pt_in`` to ``pt_out``
   * - ``trr_list_reader`` (four)
     - slice
     - control-stream lookups and decode into block entries
   * - ``trr_merge``
     - slice
     - oldest-head selection and mask expansion, one primitive a cycle
   * - ``trr_vertex_fetch``
     - slice
     - slot allocation from the FIFOs, up to ``OUTSTANDING`` AXI reads, 4 KB splits, beat writes, residency
   * - ``trr_param_buffer``
     - slice
     - two interleaved banks of two macros, write staging per bank, raster read port, bank join
   * - ``trr_sram_256x64``, ``trr_clock_gate``, ``trr_sync``, ``trr_reset_sync``
     - both
     - wrappers for the macro, the ICG cell, data synchronizers and reset synchronizers

The pointer cache answers a fill's waiting lookups straight from the fill data, so no lookup is made twice, and a line with a fill pending is never chosen for replacement. An invalidation closes every pending miss entry. A closed entry still answers the lookups that joined it before the invalidation, but its line is not installed, and a later lookup on the same line starts a new fill. An error response never installs a line. The cache's fill and return messages and its lookup pipeline are model-checked by ``make model`` (``murphi/cache_messages.m`` and ``murphi/cache_pipeline.m``), and each counterexample becomes a bench case.

The AXI ID is the source (slice 0 to 3, or the cache) and a five-bit tag. Beats of different IDs may interleave, so every receiver tracks beats by ID, and no read is issued without room reserved for its data. The return bus takes an R beat every cycle, except when a cache response has waited ``RET_WAIT`` cycles. ``m_axi_rready`` then drops for one cycle and the response takes the bus, so control-stream responses are never starved by vertex data.

A failed header read dispatches the tile as an empty tile with the tile error flag. A failed list read ends that list and sets tile error on the tile's last descriptor. The primitives of a failed vertex block carry the primitive error flag, and the raster pipe still frees their slot. The descriptor fields are given in the interface.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organisation
   * - pointer cache data
     - 2 x ``fakeram_256x64``, side by side
     - 256 rows of 128 bits, one 64-byte line in four rows
   * - parameter buffer, each slice
     - 4 x ``fakeram_256x64``
     - bank 0 holds the even 16-byte words and bank 1 the odd ones. A bank is two macros (low and high 64 bits). Row = slot x 8 + beat, so one 32-byte beat writes both banks in one cycle

The sizes follow from the organisation (derived): 2 ways x 32 sets x 64 bytes = 4 KB = 256 rows x 16 bytes for the cache, and 32 slots x 256 bytes = 8 KB = 2 banks x 256 rows x 16 bytes for each parameter buffer.

The macro's read data is valid for one cycle after a read and unknown after any cycle without ``ce_in``, so every read is captured in a register at once. In release 1.6 the macro's clock is gated by ``ce``, so after an idle cycle the read data holds instead of going unknown. This changes nothing that the design reads. The parameter buffer captures a bank's data only in the cycle after a read of that bank (``read_valid_1`` with ``read_bank_1``), and the cache captures only in the cycle after ``s_read_q``, which implies ``s_ce_q``. No other logic reads ``rd_out``. The macro has no write mask. The kit's simulation model ORs each write into the row, so the project names its own model (``model/fakeram_256x64.sv``, which overwrites, returns unknown data after a cycle without ``ce_in`` and has the LEF's pins) as the macro's model at both levels. The macro's Liberty view is typical only, so sign-off derates it by 10%, and every figure that rests on it is an estimate. Its view gives 218 ps from clock to read data and 50 ps of setup and of hold on every input. This page uses 240 ps for the read with the derate, and allows 55 ps for setup and for hold (estimates).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - clocks
   * - ``clk``
     - 1.25 ns
     - north edge, centre
     - every unit, both cache macros, the four slices
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - north edge, beside the APB pins west of centre
     - the APB registers and their side of the two handshakes

``clk`` enters at the middle of the north edge (x = 197.5 um). Its trunk runs along the spine and splits at x = 98.5 um and x = 296.5 um, and each branch drops to the clock pins of two slices at the middle of their north edges (x = 49.0, 148.0, 247.0 and 346.0 um, y = 141.35 um, from the floorplan below). The slice centres are symmetric about the die centre within 0.05 um, so every drop is 49.5 um from its branch point and every slice clock pin is 148.5 um of trunk plus one drop from the root (derived). The four pins are therefore balanced by structure, and the tree builder only trims them.

Each slice builds its own tree from that pin. The slice's timing view gives the insertion delay from its clock pin to its registers, and the top's tree uses it as the sink delay of each slice clock pin. The top's own registers are balanced so that they see the edge at the same time as the slices' registers, which means the slice clock pins arrive one insertion delay before the top's mean. The top's sign-off configuration therefore lists the four slice clock pins as offset registers, with that reason. A flat timing run of the whole hierarchy (each level's routed netlist and parasitics) confirms the balance, and it holds the slices' own port registers to the sign-off's port-skew window.

Clock gates are ``trr_clock_gate`` wrappers around an ICG cell. The gate's enable includes the reset, so no flop behind a closed gate misses its reset, and ``scan_en`` drives the test enable.

The macro clock gates of release 1.6 are the exception. Each sits in the ``trr_sram_256x64`` wrapper and is enabled by the macro's ``ce`` alone, because a macro has no reset and its ``ce`` is 0 once reset has acted (the parameter buffer's from its reset staging and request queue, the cache's from the reset of ``s_ce_q``). The revision's clock step finds each macro gate by its load, places it at the macro's clock pin, swaps it for ``ICGx4_ASAP7_75t_L`` (the wrapper's ``ICGx1`` takes about 100 ps at the slow corner to drive the macro's 25 fF clock pin), and hangs it on the net one tree level above the nearest register leaf in a slice and two levels above at the top. The gate's delay then stands in for the tree's last buffers, so the macro's clock arrives where release 1.5's did and its inputs need no extra hold buffers. The gate output gets no buffer of its own.

Resets
------

What each reset does at the ports, cycle by cycle, and each reset's minimum length are specified in the Resets section of *Paracas-TRR interface*. The implementation follows these rules:

- ``rst_n`` and ``presetn`` each pass through a ``trr_reset_sync`` in their own domain. Its flops are the only ones left out of scan.
- Every other flop uses a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.
- The synchronized ``clk`` reset reaches each slice through two pipeline flops, and the slice's ``rst_n`` port is synchronous.
- The top gates the valid and ready of every port with its own synchronized reset, so the ports stop while the slices' reset is still in its pipeline.
- The pass-through stages have no reset.
- The testbench resets its L2 model and its raster pipe models with ``rst_n``.

Scan and modes
--------------

Full scan uses 40 chains. Flops are swapped for scan flops after the floorplan, and the chains are stitched by location after global placement, so a chain follows the placement rather than the hierarchy. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
   * - 8N to 8N+7
     - slice N (its ``scan_in[7:0]`` and ``scan_out[7:0]``)
     - ``clk``
   * - 32 to 38
     - the top's own flops
     - ``clk``
   * - 39
     - the top's ``pclk`` flops
     - ``pclk``

The ``pclk`` flops stand on a chain of their own, so that no chain crosses between the two clocks. Chain lengths follow from the flop counts of the first synthesis: about 1,014 flops on each slice chain, 1,003 to 1,007 on top chains 32 to 38 and 133 on chain 39 (run r03).

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - port budgets
   * - ``func``
     - 0
     - ``clk`` 1.25 ns, ``pclk`` 10 ns
     - as in the port table below
   * - ``shift``
     - 1
     - ``clk`` and ``pclk`` both 10 ns
     - 2.5 ns on every port

Floorplan
---------

Slice
~~~~~

The slice core is sized at 52% utilization, counting standard cells (taps included) and macros over the core, with no halo. At about 0.14 um2 a cell after scan insertion and repair (estimate), 24,000 cells take 3,360 um2, and the four macros take 4 x 16.72 x 42 = 2,808.96 um2:

   core = (3,360 + 2,809) / 0.52 = 11,863 um2 (derived)

The width is fixed by the die below. The slice origins are 99 um apart, so a channel is 99 um less the slice width, and it must not exceed 12 um. The slice must therefore be at least 87 um wide, and on the 0.054 um site grid that is 1,612 sites, 87.048 um, which leaves channels of 11.952 um (derived). The height is 11,863 / 87.048 = 136.28 um, which rounds up to 505 rows of 0.27 um, 136.35 um. The slice outline is 87.048 x 136.35 um, and (3,360 + 2,809) / (87.048 x 136.35) = 52.0% (derived).

The 52% is the slice's floorplan utilization. The placed slice, after design repair and before the clock tree, must stay within one point of it, and ``make check-utilization`` checks that figure and reports the routed one beside it. The clock tree and hold repair add the rest: the slice is placed at 53.0% and routed at 55.1% (run r16).

The floorplan script computes the height from the synthesized netlist instead, and it adds the taps. At a 25 um tap pitch, 505 rows take about 3,030 taps of 0.029 um2, 88 um2, which adds about 7 rows and gives about 138.24 um (estimate). If you change the cell estimate, recompute the height from the same formula and keep the width.

Bank 0 stands on the west edge, mirrored (MY) so that its pins face east. Bank 1 stands on the east edge unmirrored (R0), since the macro's pins are on its left edge and so face west. Each bank is a stack of its low and high macro, so both stacks take the southern 84 um, within the 88 um allowed. In slice coordinates:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - upper right (um)
   * - bank 0, low
     - MY
     - (0, 0)
     - (16.72, 42)
   * - bank 0, high
     - MY
     - (0, 42)
     - (16.72, 84)
   * - bank 1, low
     - R0
     - (70.328, 0)
     - (87.048, 42)
   * - bank 1, high
     - R0
     - (70.328, 42)
     - (87.048, 84)

Every macro gets a 1 um halo. In front of each bank's pins a further 4 um strip is kept free during global placement, so that hold buffers for the macro inputs can later stand right at the pins. The centre column between the halos is 87.048 - 2 x (16.72 + 1) = 51.6 um wide, 43.6 um without the two strips. It holds the write staging, the read port and the bank join, next to the raster pins on the south edge. List readers, merge and vertex fetch sit in the northern band (y = 85 to 136.35 um, 51 um by 87 um), next to the north pins. Outside the macros and their halos, 11,869 - 2 x (17.72 x 85) = 8,857 um2 is left for 3,360 um2 of cells, a local density of 38% (estimate).

The slice's pins are on M5. The north edge carries the interface to the top, and the south edge the raster port:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - pins
   * - clock and reset
     - ``clk``, ``rst_n``
     - north
     - 2
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - 17
   * - tile dispatch
     - ``tile_valid``, ``tile_ready``, ``tile_index``, ``tile_error``, ``tile_ptr``, ``tile_done``
     - north
     - 164
   * - cache lookup
     - ``creq_valid``, ``creq_ready``, ``creq_addr``, ``creq_list``
     - north
     - 40
   * - vertex request
     - ``vreq_valid``, ``vreq_ready``, ``vreq_addr``, ``vreq_len``, ``vreq_tag``
     - north
     - 45
   * - return bus
     - ``ret_valid``, ``ret_cache``, ``ret_tag``, ``ret_error``, ``ret_data``
     - north
     - 264
   * - error report
     - ``err_valid``, ``err_addr``
     - north
     - 36
   * - descriptor
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - south
     - 66
   * - parameter port
     - ``prm_req_*``, ``prm_rsp_*``, ``prm_free_*``
     - south
     - 146

The north edge therefore carries 568 pins and the south edge 212 (counted from the Slice ports table of the interface). The technology LEF gives M5 a pitch of 0.048 um, so the 87.048 um edge has 1,813 M5 tracks (derived). The slice's M5 supply straps reach the edge and take some of them. The slice grid places a pair of 0.12 um straps, 0.072 um apart, every 2.976 um. With its spacing to signals a pair covers about 0.36 um, 8 tracks, so 29 pairs take 232 tracks and 1,581 remain (derived). Placing pins on every second track between the straps gives about 780 places for 568 pins, 73% of them used. The clock pin sits at the middle of the north edge. The 212 south pins need 424 tracks, about 23 um with the straps, so they stay within the centre column next to the read port.

Die
~~~

The die is a 2:1 rectangle with its long side west to east. Its width is set by the slices and channels:

   width = 5.5 + 4 x 87 + 3 x 12 + 5.5 = 395 um, height = 395 / 2 = 197.5 um (derived)

The slice origins stay at x = 5.5, 104.5, 203.5 and 302.5 um. The slices' 87.048 um on the site grid take 0.048 um from each channel and from the east margin. The 5.5 um margins on the west and east edges hold the pass-through port buffers. The slices stand in a row along the south edge, above a 5 um strip that holds the port buffers of the raster ports.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - ``u_slice0``
     - 5.5 to 92.548
     - 5 to 141.35
   * - ``u_slice1``
     - 104.5 to 191.548
     - 5 to 141.35
   * - ``u_slice2``
     - 203.5 to 290.548
     - 5 to 141.35
   * - ``u_slice3``
     - 302.5 to 389.548
     - 5 to 141.35
   * - channels (11.952 um)
     - 92.548 to 104.5, 191.548 to 203.5, 290.548 to 302.5
     - 5 to 141.35
   * - south strip
     - 0 to 395
     - 0 to 5
   * - spine
     - 0 to 395
     - 141.35 to 197.5

The spine is 197.5 - 5 - 136.35 = 56.15 um tall (derived), 207 rows. If the taps raise the slices to about 138.24 um, the spine becomes 54.26 um, 200 rows (estimate). It holds all the top's logic. The AXI interface, the arbiter, the return-bus root, the walker and the two cache macros are at the centre under the AXI pins. The APB registers and handshakes are west of the centre under the APB pins. The two pass-through stages stand in placement regions near a third and two thirds of the width.

With the slice area fixed by the utilization and the die fixed at 2:1, a wider slice makes the die wider and therefore taller, and the spine with it. A narrower or taller slice does the opposite, so you need to check that the spine still keeps the cache macros. Each macro is 42 um tall, and with a 1 um halo above and below it takes 44 um. That leaves 12.15 um (45 rows) of the 56.15 um spine, or 10.26 um (38 rows) of the 54.26 um spine with taps, for the rows above and below the pair (derived). The pair is mirrored to face each other across a 10 um column for the cache's data path (west macro MY, east macro R0), which makes it 2 x 16.72 + 10 + 2 x 1 = 45.4 um wide. At 0.14 um2 a cell, the top's 12,000 cells take 1,680 um2 of the spine's 22,179 um2 (estimates), so the spine is limited by wires, not by area.

The long buses compete for horizontal tracks west and east of the centre. A cut at x = 150 um crosses about 1,190 wires: 320 of the pass-through bus, 267 of the return bus, 328 of tile dispatch and 242 of lookups, vertex requests and error reports for two slices, and 32 scan wires (estimate). The spine offers 877 M6 tracks and 1,169 M4 tracks at that cut, and the slices, which stop at M5, leave 2,130 M6 tracks over them. The pass-through bus therefore runs on M6 over the slices' northern band where the spine is crowded, and its repeaters stand in the spine, the channels and the margins, because nothing of the top can be placed inside a slice.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - budget (``func``)
   * - AXI4 read manager
     - north, centre
     - M5
     - 500 ps
   * - tile job
     - north
     - M5
     - 625 ps
   * - APB, ``pclk``, ``presetn``
     - north, west of centre
     - M5
     - 5 ns on ``pclk``
   * - ``clk``
     - north, centre
     - M5
     -
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5
     - 625 ps
   * - ``descN_*``, ``prmN_*``
     - south, under slice N
     - M5
     - 560 ps
   * - ``pt_in`` and ``pt_out``
     - west and east
     - M6
     - 625 ps

The north edge carries 564 top-level pins, of which the 332 AXI pins take 31.9 um at every second M5 track. The 320 pass-through pins take 41 um of each side edge at every second M6 track, which fits the spine's 56.15 um. In ``shift`` every port has 2.5 ns. The constant AXI fields ``m_axi_arsize`` and ``m_axi_arburst`` stay ports, and the constraints list them as constant outputs with that reason.

Floorplan from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts recompute the outlines from the synthesized netlists by the formulas above. The first synthesis with ``OUTSTANDING`` at 32 (run r01) gave 19,230 slice cells, which take 4,120.8 um2 after the scan swap, 0.21 um2 a cell rather than the 0.14 um2 assumed above. The measured outlines therefore exceed the first estimate:

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
     - from the synthesized netlist
   * - slice core
     - 87.048 x 136.35 um
     - 91.908 x 146.340 um (52.7% after placement, run r02)
   * - die
     - 395 x 197.5 um
     - 415.152 x 207.576 um (2:1)
   * - slice origins (x)
     - 5.5, 104.5, 203.5, 302.5 um
     - 5.520, 109.536, 213.552, 317.520 um
   * - channels
     - 11.952 um
     - 12.000, 12.000 and 11.952 um
   * - south strip
     - 5 um
     - 4.992 um
   * - spine
     - 56.15 um
     - 55.244 um, from y = 152.332 um
   * - cache macros (lower left)
     - centre of the spine
     - (190.880, 159.840) R0 and (207.600, 159.840) MY
   * - pass-through regions
     - near a third and two thirds
     - x = 132.4 to 144.4 um and 270.8 to 282.8 um

The spine keeps the two 42 um cache macros with their 1 um halos and 11.2 um of rows. The clock trunk and the wire budgets above keep their method, and their distances grow by the ratio of the widths, 415.2 / 395 = 1.05 (estimate).

Changes from the layout runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routing both levels changed four details of the floorplan above (runs r10 to r12):

* The slice's placement region holds only the read side of the parameter buffer (read capture, bank join, response and request queue, 544 cells) in the lowest 24 um, next to the raster pins. With the whole buffer fenced, global routing overflowed along the fence's top edge.
* The high macro of each bank stands 0.48 um (ten M4 tracks) above the low one, because a wire to the low macro's top pins broke M4 spacing at the high macro's edge.
* The top's M8 and M9 straps stand 10 um apart instead of 20 um, which brought the top's static drop from 2.39% (VDD) and 2.88% (VSS) to 0.42% and 0.29%.
* The slice's scan chains are ordered by clock leaf after the tree, which cut the hold buffers from 4,582 to 3,056.
* Hold repair uses the kit's delay cells and pads only the ends that miss its margin, and the router buffers no nets against crosstalk, which sign-off does not time (run r16). The routed top fell from 28,178 to 23,003 cells and the routed slice from 24,806 to 22,857.
* The top's grid joins M5 to M8 through M6 and M7 straps, layer by layer, and the top's M4 keeps 1 um off the slices' pin edges, which cleared the M6 width, V6 and V4 spacing markers of the first top (run r17).
* The top's pins stand where the pin table ``constraints/trr_pins.csv`` puts them (run r17).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The slice's grid is M1 and M2 rails and M5 straps. The straps are also its supply pins, and they cross the macros' M4 supply pins. The spine and the strips get the same rails and M5 straps. The top adds M6, M7, M8 and M9 straps over the whole die at a 10 um pitch (0.288, 0.544, 1.6 and 1.6 um wide), joined layer by layer to the slices' and its own M5 straps. A stacked via from M5 to M8 would leave M6 pads as tall as the M8 strap, which the M6 width rules forbid.

The specification allows a static drop of 3% per rail for the block, with 2.5 mW per SRAM macro. The drops of the two levels add, so the 3% is shared: 1.0% inside a slice and 2.0% at the top. The sign-off judges static IR drop at the typical corner, 0.7 V (TT, 25 C), and not at the 0.63 V of the setup corner. The limits are therefore:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V (used)
     - at 0.63 V (for comparison)
   * - slice
     - 1.0%
     - 7.0 mV
     - 6.3 mV
   * - top
     - 2.0%
     - 14.0 mV
     - 12.6 mV
   * - block
     - 3.0%
     - 21.0 mV
     - 18.9 mV

At 0.7 V a macro draws 2.5 / 0.7 = 3.6 mA, so a slice's four macros draw 14.3 mA and the cache's two draw 7.1 mA (derived from the specification's macro power). The slice's IR run is fed at the points where the top's M6 straps land on its M5 straps, not along whole straps, so that the two levels' drops add up honestly. ``scripts/slice_power_sources.py`` writes these points into the slice's sign-off configuration from the top's final DEF.

Timing budgets
--------------

Every path is timed at SS, 0.63 V, 100 C against 1.25 ns, less 40 ps of setup uncertainty and a 5% derate on cells and nets (10% on the macro). Hold is checked at FF and SS with 8 ps of uncertainty. The wire budgets below use a simple repeater model, and all their figures are estimates:

- A scan flop (``SDFHx2``) at SS has about 90 ps from clock to output and 30 ps of setup.
- A ``BUFx8`` repeater at SS has about 27 ps of intrinsic delay, 0.66 kohm of drive resistance and 0.82 fF of input capacitance.
- M6 has 11.86 ohm/um and 0.176 fF/um (the kit's layer RC settings).
- Each stage is the repeater's intrinsic delay, plus its drive resistance times the stage load, plus the Elmore delay of its wire segment.
- 30 ps is allowed for skew between the two ends of a route.

Slice ports
~~~~~~~~~~~

Every functional slice port is registered next to its pin. The slice's constraints therefore put 700 ps of external delay on every input and output. The scan ports are the exception. ``scan_en`` fans out to every scan flop and clock gate and is held at 0 in ``func``, and ``scan_in`` and ``scan_out`` reach the ends of chains stitched by location, so all three are timed in ``shift`` at 10 ns. Inside the slice that leaves 1,250 - 700 - 40 = 510 ps from pin to register, less setup, where a register next to the pin needs a few tens of picoseconds. At the top, a route between a slice pin and a top register must fit the same 700 ps, including the far register's clock-to-output or setup. The return bus, the longest of these routes, needs about 265 ps of it (below).

The raster ports pass the 5 um strip with one buffer (about 30 ps, estimate). An input then takes at most 560 + 30 + 510 = 1,100 ps of the 1,210 ps, so the top's 560 ps budget holds even if the slice used its whole internal share (derived).

Parameter read
~~~~~~~~~~~~~~

A parameter read takes five cycles without contention, as it did before the memory release. Edge 0 is the edge at which the request is accepted.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - path into it
     - delay (estimate)
   * - 0
     - request register at the port
     - raster pipe
     - 560 ps port budget
   * - 1
     - the bank's macros (address, ``ce_in``)
     - port register, read or write choice at the bank, up to 90 um to the high macro, 55 ps setup
     - 230 ps
   * - 2
     - macro output register, beside each macro
     - macro access (240 ps), 30 ps setup
     - 270 ps
   * - 3
     - bank join register, 128 bits, centre column
     - four 64-bit macro registers, up to 90 um of wire, one two-input mux per bit
     - 205 ps
   * - 4
     - response register at the port
     - join register, short wire
     - 150 ps
   * - 5
     - raster pipe samples the response
     - port register, 560 ps port budget
     -

Before the release each bank was one 128-bit macro, and the join chose between two 128-bit registers. Now a bank's 128-bit word comes from two 64-bit macros stacked on the bank's edge, so the join gathers 256 bits from four registers, and the high halves come from as far as 84 um up the bank's edge. The logic depth is unchanged (one two-input mux per bit, with the bank select registered alongside the request), and the macro's own access time stays in cycle 2 because its output is registered beside the macro. The join therefore needs about 205 ps of the (1,250 - 40) / 1.05 = 1,152 ps that a register-to-register cycle allows (estimate).

Each bank has its own write staging, and each half of a beat is written whenever its bank is not being read. A write takes a bank from a read only when that bank's staging is full. The testbench reports such reads as contention and prints the largest uncontended latency as ``FIGURE param_read_cycles``.

Return bus
~~~~~~~~~~

The return bus is registered once at the centre (x = 197.5 um) and broadcast to the four slices' input registers. The farthest sink is a north pin of ``u_slice0`` or ``u_slice3``. From the centre to the slice's far corner is 197.5 - 5.5 = 192 um across, and at most the spine's 56 um down, so no route is longer than 248 um (derived bound). The route is cut into four M6 segments of about 62 um, each driven by a ``BUFx8``, and a branch to the nearer slice adds about 4 ps.

.. list-table::
   :header-rows: 1

   * - item
     - kit resistance
     - references' resistance
   * - four repeater stages and branch
     - 161 ps
     - 190 ps
   * - arrival at the slice pin, with clock-to-output and 5% derate
     - 264 ps
     - 293 ps
   * - margin against the slice's 700 ps
     - 436 ps
     - 407 ps
   * - slack against the whole cycle (1,250 - 40 - 30 setup - 30 skew)
     - 886 ps
     - 857 ps

All figures in this table are estimates. One registered route fits with room to spare, so the top needs no second register stage on the return bus.

Pass-through bus
~~~~~~~~~~~~~~~~

The pass-through bus has exactly two flop stages from the west edge to the east edge, 395 um, with a 625 ps port budget on each side. Stage 1 stands near a third of the width (x = 132 um) and stage 2 near two thirds (x = 263 um). The outer segments run over a slice on M6 to a repeater in a channel, then into the spine, about 95 um and 44 um. The middle segment has a repeater in the central channel. The input port is driven by ``BUFx2`` (about 28 ps), and the output port buffer drives the 10 fF load (about 34 ps).

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - slack, kit resistance
     - slack, references' resistance
   * - ``pt_in`` to stage 1
     - 1,250 - 625 input delay - 40 - 30 setup - 30 skew
     - 407 ps
     - 387 ps
   * - stage 1 to stage 2
     - 1,250 - 40 - 30 setup - 30 skew
     - 971 ps
     - 955 ps
   * - stage 2 to ``pt_out``
     - 1,250 - 625 output delay - 40 - 30 skew
     - 337 ps
     - 316 ps

All slacks in this table are estimates. The outer segments are the tighter ones because each loses 625 ps to the port budget. Stages nearer the edges would shorten the outer segments, but at a third and two thirds every segment already keeps more than 300 ps.

Wire resistance against the copper references
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's technology LEF gives each layer's width and pitch, but no resistance and no thickness. The kit's resistance per micron is in its layer RC settings (``setRC.tcl`` of the platform, in the Liberty's units of kilo-ohm per micron). Sheet resistance is that figure times the width. For the thickness this page assumes twice the drawn width (aspect ratio 2), close to the 1.6 to 1.9 of the lines in Table 1 of *Quantum theory of resistivity of nanoscale Cu wires*. The resistivity is then R x W x T, and it is an estimate through T.

.. list-table::
   :header-rows: 1

   * - layer
     - width (LEF)
     - resistance (kit)
     - sheet resistance
     - thickness (assumed)
     - resistivity (estimate)
   * - M4
     - 24 nm
     - 20.31 ohm/um
     - 0.487 ohm/sq
     - 48 nm
     - 2.34 µΩ·cm
   * - M5
     - 24 nm
     - 19.30 ohm/um
     - 0.463 ohm/sq
     - 48 nm
     - 2.22 µΩ·cm
   * - M6
     - 32 nm
     - 11.86 ohm/um
     - 0.380 ohm/sq
     - 64 nm
     - 2.43 µΩ·cm
   * - M7
     - 32 nm
     - 12.53 ohm/um
     - 0.401 ohm/sq
     - 64 nm
     - 2.57 µΩ·cm

The two references report higher values for copper lines of these widths:

- *Quantum theory of resistivity of nanoscale Cu wires*, Table 1 (Section 2) and Section 6, gives the room-temperature resistivity of rectangular copper lines as 61.3 nΩ·m (6.13 µΩ·cm) at 22.5 nm x 36 nm and 40 nΩ·m (4.0 µΩ·cm) at 37.8 nm x 69.9 nm. The kit's 24 nm and 32 nm lines fall between these rows. Interpolated linearly in width they come to about 5.9 and 4.8 µΩ·cm (estimates).
- *Resistivity of thin Cu films with surface roughness*, Section I, states that the size effect becomes severe below 50 nm and raises the resistivity by about 100%, and Section III takes the bulk value as 1.67 µΩ·cm. That puts lines of these widths near 3.3 µΩ·cm.

The kit's 2.2 to 2.6 µΩ·cm is 1.3 to 1.5 times bulk copper. That is about 0.65 to 0.8 of the thin-film figure, and 0.4 to 0.55 of the line figure interpolated to the same width. For the margin, this page takes the line figure of the narrower row, 6.13 µΩ·cm, for every layer from M4 to M7, which bounds both widths from above. With the same assumed thickness, M4 and M5 then have 53.2 ohm/um (2.6 and 2.8 times the kit) and M6 and M7 have 29.9 ohm/um (2.5 and 2.4 times).

With that resistance the return bus keeps about 407 ps of its 700 ps at the slice pins, and the tightest pass-through segment (stage 2 to ``pt_out``) keeps about 316 ps (estimates, from the tables above). On the final top the flow measured, after global routing at SS (runs r16 and r17, commit b645014):

.. list-table::
   :header-rows: 1

   * - route
     - setup slack, kit resistance
     - setup slack, references' resistivity
   * - return bus, register to the farthest slice pin
     - +324.9 ps
     - +221.2 ps
   * - pass-through, stage 2 to ``pt_out``
     - +200.1 ps
     - +159.6 ps

The long top-level routes therefore keep most of their margin even at the references' resistivity, because the repeaters hold each segment short. The top's flow times these routes a second time with that resistance. After global routing it sets M4 to M7 to the values above with a second ``set_layer_rc``, estimates the parasitics again and reports the return-bus and pass-through paths, and the run record in ``runs/`` gives both slacks. Sign-off itself extracts with the kit's extraction rules, which agree with the layer RC settings within about 12% (18.0 ohm/um for M4 and 11.9 ohm/um for M6).

Throughput
----------

With raster ready held high and a tile's blocks resident, each slice emits one descriptor a cycle from the tile's first descriptor to its last, so the block gives four primitives a cycle. The testbench measures it in ``+test=workload`` and prints ``FIGURE prims_per_cycle``.

The pointer cache answers one lookup a cycle, and that bounds the mask density at which it keeps four merges fed. The Throughput section of *Paracas-TRR interface* gives the condition 4 / d + 24 / P <= 1, where d is the mean number of set mask bits per entry and P the primitives per tile, and it requires d of at least 4.9 at P = 128. The workload uses d = 8 and P of about 128 to 200. At d = 8 and P = 128 the cache is busy 4 / 8 + 24 / 128 = 0.69 of its cycles (derived), which leaves room for misses.

Vt mix, cells and sizing
------------------------

LVT is the base flavour, for flops, the clock tree and most logic. SLVT is allowed on at most 25% of the cells of each level and of the whole block. The loop that selects the oldest list head and takes its next covered primitive in one cycle is the path expected to need SLVT.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - ceiling
     - measured
   * - cells, each slice
     - 24,000 (3,360 um2 at 0.14 um2, estimate)
     - 48,000
     - 20,774 placed, 22,857 routed (run r16)
   * - cells, top
     - 12,000 (1,680 um2, estimate)
     - 24,000
     - 20,897 placed, 23,003 routed (runs r16 and r17)
   * - cells, whole block
     - 4 x 24,000 + 12,000 = 108,000
     - 216,000 (derived)
     - 103,993 placed, 114,431 routed (runs r16 and r17)
   * - SLVT share, each level and block
     -
     - 25%
     - slice 0.9%, top 2.4% (runs r02 and r03)
   * - ``OUTSTANDING``
     - 16 (accepted range 8 to 32)
     -
     - 32 (run r01)

``OUTSTANDING`` is the number of vertex reads in flight per slice, and it moves the slice's size more than any other parameter. The five-bit tag bounds it at 32, and a block split at a 4 KB boundary counts two bursts against it. The first synthesis gave 17,865 cells at 16 and 19,562 at 32 (run r01), about 1,700 cells for each 16 reads, so no legal value reaches 24,000 cells and 32 comes nearest. ``OUTSTANDING`` is therefore 32.

1 GHz grade
-----------

Release 1.2 adds a 1 GHz speed grade of the block. It is built as parts of its own, ``trr_slice_1g`` and ``trr_1g``, beside the 800 MHz part, which stays as released and can still be rebuilt. The grade's modules keep the names ``trr_slice`` and ``trr``. The grade has the function of release 1.1, error clear included, and keeps the memories, the outlines (slice 92.016 x 146.340 um, top 415.152 x 207.576 um), the pin table and edges, the layers, full scan and clock gating. ``make final-1g`` builds both grade levels to GDS, and ``make signoff-1g`` signs them off.

The grade takes release 1.1's RTL without restructuring. The trial of both levels at 1.0 ns with the released settings needed none, because every path class closed without coupling, and the merge loop, the grade's main risk, keeps +95.6 ps at SS after routing from the list readers' state to the merge's registers (runs r22 and r23).

The 1 GHz grade's targets differ from those of the 800 MHz part in the clock and in what follows from it:

.. list-table::
   :header-rows: 1

   * - item
     - 800 MHz part
     - 1 GHz grade
   * - ``clk`` period at SS
     - 1.25 ns
     - 1.0 ns
   * - ``pclk`` period
     - 10 ns
     - 10 ns
   * - setup and hold uncertainty
     - 40 ps and 8 ps
     - 40 ps and 8 ps
   * - scan shift, clocks and port budgets
     - 10 ns and 2.5 ns
     - 10 ns and 2.5 ns
   * - bound on ``clk`` and ``pclk`` crossings, both modes
     - 1.25 ns
     - 1.0 ns
   * - AXI4 read manager
     - 500 ps
     - 400 ps
   * - tile job
     - 625 ps
     - 500 ps
   * - descriptor and parameter ports
     - 560 ps
     - 448 ps
   * - pass-through, each side
     - 625 ps
     - 500 ps
   * - other functional ports
     - 625 ps
     - 500 ps
   * - APB
     - 5 ns
     - 5 ns
   * - static IR drop, slice and top
     - 1% and 2%
     - 1% and 2%
   * - power of a ``fakeram_256x64``
     - 2.5 mW
     - 3.125 mW
   * - cell ceilings, slice and top's own
     - 48,000 and 24,000
     - 48,000 and 24,000
   * - die area, slice and top
     - at most 13,470 and 86,180 um2
     - at most 13,470 and 86,180 um2
   * - parameter read without contention
     - at most 5 cycles
     - at most 5 cycles
   * - throughput
     - four primitives a cycle
     - four primitives a cycle
   * - layers
     - slice M1 to M5, top M1 to M7, M8 and M9 power
     - slice M1 to M5, top M1 to M7, M8 and M9 power

The blocks around this one move to the same grade, so each external budget keeps its share of the period. AXI4 keeps 40% (400 ps), tile jobs 50% (500 ps), the descriptor and parameter ports 44.8% (448 ps), the pass-through bus 50% (500 ps) on each side and the other functional ports 50% (500 ps). APB keeps its 5 ns on ``pclk``, and scan shift keeps its 10 ns clocks and 2.5 ns on every port.

Every crossing between ``clk`` and ``pclk`` passes a synchronizer or a four-phase handshake and is bounded to one ``clk`` period, 1.0 ns. The bound holds in shift too, where both clocks run at 10 ns. The grade therefore has shift constraints of its own, because the released ones bound the crossings at 1.25 ns and stay as they are.

The slice budgets are split by interface, from the time that the grade's flat paths take on the top's side of each group of slice ports (run r23). The raster ports (``desc_*``, ``prm_*``) take up to 576 ps outside the slice, through the south strip to the block's 448 ps port budget, and get 620 ps. ``tile_ready`` takes 663 ps into the walker's dispatch logic and gets 700 ps. Every other port takes at most 503 ps and keeps the released share, 56% of the period or 560 ps. Each port is registered next to its pin, so the slice's side needs far less than what is left: 1,000 - 700 - 40 = 260 ps on ``tile_ready``, against about 150 ps used. Flat timing checks the split on every build.

The block keeps its 3% a rail of static drop, shared as before: 1% inside a slice and 2% at the top. The specification's 2.5 mW a macro is the figure at 800 MHz. A macro's power scales with its access rate, so the grade counts 2.5 mW x 1.0 GHz / 0.8 GHz = 3.125 mW a macro, 3.125 / 0.7 = 4.5 mA at the typical corner (derived).

LVT stays the base flavour, and SLVT is allowed on at most 25% of the cells of each level and of the block. Close timing first by Vt and placement. The kit's Vt flavours share footprints, so a swap costs no area, while the slice outline is at its die-area goal and its placed utilization at the edge of its check (*Paracas-TRR design review*, Release 1.2 change, SG-01). Synthesized at 1 GHz for speed, the slice placed at 53.2%, past the check. It is synthesized for area instead and places at 52.98%, and its setup is closed after placement by sizing and Vt, which do not count against the placed figure. In run r23 SLVT is 3.4% of the slice's cells and 7.4% of the top's.

The top's clock tree balances each slice's clock pin by the insertion delay of the slice's timing view, but its own registers, most of them behind clock gates, arrive later. Flat timing counts the block's port budgets from the mean clock arrival over all registers, four fifths of them in the slices, so the imbalance moves the input ports' hold reference. Each slice's clock pin therefore gets a short chain of clock buffers after the tree is built (one for slice 0, three for the others), which puts the slices' registers within about 20 ps of the top's own.

The grade's routed layouts are repaired on the layout tool's coupling-aware timing. Only the routed layouts are repaired this way, because sign-off does not time crosstalk. A routed setup margin of 10 ps is kept beyond that estimate. The routed hold margin is 0, because coupling-aware hold already holds what the neighbours take, and a margin of 5 ps padded 280 ends that met hold once more. The repair can be bounded by end, not by net: it cures every net that it finds thrown by its neighbours, and the cells it adds are counted in run r23 (1,482 in the slice and 1,336 at the top). Figures from the coupling estimate are the layout tool's estimate and not sign-off figures. The 800 MHz part keeps its released repair, without crosstalk cures and with no routed setup margin.

Spare cells
-----------

Release 1.4 puts groups of spare gates and flops into release 1.3's routed slice and top, so that a late functional fix can be made in the metal layers alone once the base layers of a chip are released. The spares are added on the routed databases with every other cell held, so nothing that release 1.3 signed off moves. A later release that uses them changes only wires and vias.

Group contents
~~~~~~~~~~~~~~

A late change in this design most often gates or qualifies a control signal, inverts or delays one, picks between two sources, or adds a state bit. Each group therefore holds the cells below, all LVT, so the SLVT share of either level stays as it is.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - in a group
     - use
   * - ``inv``
     - INVx2_ASAP7_75t_L
     - 2
     - inversion, an inverter pair as a delay or buffer, the select of a multiplexer
   * - ``invx4``
     - INVx4_ASAP7_75t_L
     - 1
     - an inverting driver of a long ECO route
   * - ``buf``
     - BUFx4f_ASAP7_75t_L
     - 1
     - a buffer for a long ECO route
   * - ``nand2``, ``nor2``
     - NAND2x2_ASAP7_75t_L, NOR2x2_ASAP7_75t_L
     - 1 each
     - gating and qualifying a signal
   * - ``ao21``, ``oa21``
     - AO21x2_ASAP7_75t_L, OA21x2_ASAP7_75t_L
     - 1 each
     - an AND-OR and an OR-AND term of a next-state function
   * - ``mux2``
     - AO22x2_ASAP7_75t_L
     - 1
     - a two-input multiplexer with one ``inv`` as its select, because the kit has no multiplexer cell
   * - ``xor2``
     - XOR2x2_ASAP7_75t_L
     - 1
     - a parity or compare bit
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 2
     - a new state or pipeline bit, the scan flop that the design's chains use
   * - ``tie``
     - TIELOx1_ASAP7_75t_L
     - 2
     - the group's own ties, one for the gates and one for the flops

A group is 12 spares and 2 tie cells, 7.2 um of row. The gates drive x2 or more so that each carries an ECO route of the reach below. The tie cell of the gates drives every gate input of its group, and that of the flops drives the flops' D, SI, SE and CLK, so no clock tree gains a sink and no scan chain changes. Outputs are left open. Every spare is marked ``dont_touch`` in the database. Its name is ``spare_NNN_TYPE`` with the group's index (for example ``spare_012_nand2``, ``spare_012_flop1``), and its ties are ``spare_NNN_tie_logic`` and ``spare_NNN_tie_flop`` on nets ``spare_NNN_low_logic`` and ``spare_NNN_low_flop``. In the top's netlist the slice's spares sit under each slice instance (``u_slice2/spare_012_nand2``).

Reach
~~~~~

A change that takes a spare routes a wire from the changed logic to the spare and back, so a spare at a distance d costs an ECO route of about 2d. At SS that route adds R x c x L + r x c x L\ :sup:`2` / 2, with the kit's average signal wire (r = 32.3 ohm/um, c = 0.173 fF/um) and the BUFx4f's drive at SS (R = 1.28 ps/fF, from its Liberty table between 23 and 46 fF at a 10 ps input slew). For a 100 um route this is 22.2 + 28.0 = 50.2 ps, 4.0% of the 1.25 ns period, and for a 60 um route 13.3 + 10.1 = 23.4 ps, 1.9%.

The reach is therefore 50 um (Manhattan) from every logic cell to the nearest spare of each type, so the route of a change and one spare gate (25 to 35 ps at SS) fit in the slice's worst setup slack of release 1.3 (+119.1 ps) with about a quarter of it left. Late control changes are most likely in the units that sequence the work: the walker, the pointer cache, the AXI read port and the APB registers at the top, and the list readers, the merge and the vertex fetch in the slice. Their cells get a reach of 30 um, so that a change there costs at most 2% of the period in wire.

Groups are placed on a grid. Each 40 um square that holds logic cells gets a group at the middle of those cells' bounding box, and a square where at least 10% of the logic cells belong to the late-change units is split into four squares of 20 um, each with a group. A cell is then at most one square's pitch from its group's site, which leaves 10 um of each reach for the spread of a group's cells around the site. Each spare takes the free sites within 5 um (Manhattan) of its site that the fewest M2 wires of the routed layout cross, so that the router reaches its pins without moving the wires of other nets (run r33).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - groups (at the 20 um pitch)
     - 28 (24)
     - 67 (44)
   * - spares and ties
     - 392
     - 938
   * - area of spares and ties
     - 54.3 um2, 1.19% of the logic cells' 4,552.8 um2
     - 129.9 um2, 3.04% of the logic cells' 4,279.4 um2
   * - leakage of spares and ties at TT / SS
     - 0.64 / 6.17 uW
     - 1.53 / 14.76 uW
   * - tie nets
     - 56
     - 134

The block holds 4 x 392 + 938 = 2,506 spare and tie cells. The leakage is the mean over each cell's input states in the kit's Liberty, and against the slice's 22.9 mW and the top's 111.3 mW at TT it is too small to show in the power figure. The counts come from the plan run on release 1.3's layouts before the first insertion (run r33), and ``scripts/spare_map.py`` plans the sites and measures area, leakage and reach on the result.

Using a spare flop
~~~~~~~~~~~~~~~~~~

A spare flop stays off the scan chains while it is unused, so scan shift, the chains' lengths and the test patterns are those of release 1.3. A metal change that uses one cuts its CLK from the tie net and joins it to the nearest clock leaf net of the same gating, whose buffer then drives one more flop input (about 0.6 fF). To keep full scan, the change also stitches the flop into the chain that passes nearest: the link into the next flop's SI is cut and routed through the spare's SI and QN, and SE joins that chain's scan enable. ASAP7's scan flop has only QN, so the chain gains one bit and one inversion, which the scan shift check of that release reads from its netlist.

Utilization
~~~~~~~~~~~

The slice's 52% floorplan figure and its own check judge the placed design (53.0%), which release 1.4 does not change, so that check passes on the same placed figure. With spares, the routed slice before fill is at 55.5% (release 1.3: 55.1%), and the routed top at 69.4% with its slices and macros (release 1.3: 69.25%). The outline, the channels and the floorplan stay as they are.

Goals
~~~~~

The configurations ``trr_slice_spare`` and ``trr_spare`` bound the change by the plan: cells added at most 392 and 938, no start cell moved, resized or removed, and nets routed at most four a group (the two tie nets and up to two neighbours that the router moves to reach the new pins), 112 and 268.

Metal change of release 1.5
---------------------------

Release 1.5 adds the ``overflow`` bit of ``ERROR_ADDR_HI`` and ID 0x54525203 (*Paracas-TRR interface*, Overflow) to release 1.4's routed top, in the metal layers alone. The RTL change is a patch under ``metal/`` on release 1.4's sources. The layout change is a change file that ``flow/spare_change.tcl`` applies to ``build/trr_spare/final``, and the slices stay release 1.4's. This section plans that metal-only layout, which ``make final-overflow`` builds at commit e685e4d. Release 1.5's top with the configuration copy mend is laid out from its RTL instead (*Paracas-TRR release notes*, Configuration copy mend).

Gates
~~~~~

The new register's next state is reset ? 0 : clear ? two : (flag | two | held & failed), where two means two or more failures on the edge, held means an address is held and failed means any failure reaches the capture. Every term already exists as a net of release 1.4's netlist or as a register output:

.. list-table::
   :header-rows: 1

   * - term
     - net in release 1.4
     - found from
   * - not clear (address clear taking effect, inverted)
     - ``eco_14366`` (OR4 of the answer and the status index)
     - ``error_addr_valid_q``'s D, back through its OAI21, INV and AND3
   * - not in reset
     - ``net7335``
     - D of ``slice_rst_stage1_q[0]``
   * - no slice failure / no fill failure
     - ``eco_14364`` / ``_04146_``
     - ``error_addr_valid_q``'s D through OAI21, OR2, AO32 / QN of ``err_valid_q[4]``
   * - held, inverted
     - ``_07123_``
     - QN of ``error_addr_valid_q``
   * - carries of the failure count, inverted
     - ``net10242``, ``net10244``
     - ``error_count_q[1]``'s D, back through OA331, INV, BUF and AO21

The failure count is a sum of five bits in two full adders, and two or more failures is exactly a carry out of either, so NAND2 of the inverted carries gives it. The flop stores the flag itself and drives only its QN, ``overflow_n``, so the gates take the inverted flag where they need it and no inverter is added.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - output net
   * - ``spare_017_nand2``
     - two = NAND(carry low n, carry high n)
     - ``failures_two``
   * - ``spare_011_mux2`` (AO22)
     - not held-and-failed = no slice & no fill | held n
     - ``failure_not_held``
   * - ``spare_011_nand2``
     - kept = NAND(overflow n, not held-and-failed)
     - ``overflow_kept``
   * - ``spare_011_ao21``
     - set = not clear & kept | two
     - ``overflow_set``
   * - ``spare_011_oa21`` (both A inputs on one net)
     - next = set & not in reset
     - ``overflow_next``
   * - ``spare_011_flop0``
     - the flag, QN only
     - ``overflow_n``
   * - ``spare_009_oa21``
     - bit 30 of the status word: (not word 4 | overflow n) & the bit's old term, ahead of the bit's existing inverter
     - ``status_bit30``
   * - ``spare_012_ao21`` (both A inputs on one net)
     - bit 0 of the local read data: is ID | the bit's old term
     - ``eco_14020``, with the old gate moved onto ``local_bit0_stored``

Status word 4 is loaded by ``stat_data_q`` when the synchronized request is answered with index 4. The old bit-30 term of ``stat_data_q[30]`` (``_14220_``) is 0 there, and the select of word 4 already exists inverted as ``_14146_``, which bit 31 uses for ``valid``. ID bit 0 is bit 0 of the local read data, which both the setup and the reset branch of ``prdata_q`` read. The ID decode (``eco_14028``, word 9) already feeds bit 1.

Clock and scan
~~~~~~~~~~~~~~

The flop joins ``clknet_leaf_46_clk``, the ungated leaf of ``error_addr_valid_q`` (BUFx12f ``clkbuf_leaf_46_clk``, 26 sinks before, 27 after). It adds one SDFHx1 clock pin, about 0.6 fF, and 7.9 um of wire to the leaf (30.3 to 38.2 um). The flop enters the scan chain ahead of ``error_addr_valid_q``: QN of ``error_addr_q[1]`` now drives the spare's SI, and the spare's QN drives ``error_addr_valid_q``'s SI. That chain gains one bit and one inversion. SE joins ``net99``, the scan enable of ``stat_data_q[30]`` (33 loads, 13 x 6 um), because its span holds the group and it is short, while the scan enable of ``error_addr_valid_q`` has 59 loads.

Groups 11, 9, 12 and 17 lie 4, 9, 10 and 3 um from the registers and gates that they serve. Taking spares from them leaves each type's reach on the remaining spares within the bounds above: the late-change reach of ``ao21`` rises from 19.4 to 25.9 um, ``nand2`` from 19.9 to 24.0 um and ``oa21`` from 18.7 to 22.2 um, under 30 um.

Routing and masks
~~~~~~~~~~~~~~~~~

The change keeps the wiring of every existing net that it touches, as a chip team does for a change in production. A touched net loses only the wiring that served pins leaving it, back to the junction with wiring that still serves a remaining pin, and each new pin is joined to the net by a short branch. The stubs are found by the change stage from release 1.4's DEF and listed in ``flow/trr_error_overflow/overflow.stubs``, which the wiring comparison below holds the layout to:

.. list-table::
   :header-rows: 1

   * - net
     - pins leaving it
     - layers of the stub
   * - ``spare_011_low_flop``, ``spare_011_low_logic``, ``spare_009_low_logic``, ``spare_012_low_logic``, ``spare_017_low_logic`` (tie nets)
     - the 24 inputs of the freed spares
     - M1 to M3, V1 and V2. Where a tie stub fed several pins of one cell, the list gives it with the first of them and ``-`` with the others
   * - ``_04068_``
     - SI of ``error_addr_valid_q``
     - M2 (the flop's SI pin has an M2 shape)
   * - ``_14220_``
     - A of the inverter of ``stat_data_q[30]``
     - M1 to M3, V1 and V2
   * - ``eco_14020``
     - Y of the old ID-bit gate
     - M1 to M3, V1 and V2

Sign-off counts a net as rerouted when its shapes differ on any layer, vias included. Every one of the 27 touched nets gains or loses a pin, so all 27 count whatever the method, and the goal of 34 leaves room for 7 neighbours and no more. The method has to follow from that count, not only from whether the router rips a net up.

The router was tried first as it is: the stubs taken off, the kept wiring left in place and only the changed nets given to the incremental global route. Its detailed route loads sound wiring and completes what is missing, but it routed ``_07123_`` and ``eco_14028`` again whole (61 and 25 start shapes gone), cut into three more touched nets, grew one stub again and moved 20 neighbours on M1 to M7 (run r39). So the change joins its branches by a splice. The stage writes the trimmed layout as DEF, and a scratch session of the router (``flow/route_branches.tcl``) reads it, holds every net's wiring as special wiring of its own net, which the router neither moves nor routes, and routes only the new nets and one branch a touched net. For a branch it takes the staying pins off the net and puts a temporary port on the net's kept wire nearest the joining pins, on M2 to M4. The stage then writes each branch into its net's wiring in the layout's database and runs the router's rule check on the joined layout. The extraction builds a net's resistance network from segment ends and vias, so a branch that lands in the middle of a kept wire, or a branch wire that doubles a kept one, reads as an open there (the first sign-off of attempt 6 failed ``parasitics`` on ``clknet_leaf_46_clk`` and ``eco_14364`` so). The splice therefore cuts each kept wire at its joins and drops the doubled branch wires, and sign-off's extraction reads each joined net as one net. The scratch session's own count of about 260 violations comes from the staying pins that it takes off, whose held wiring it then reads as touching pins of no net. None of them is in the joined layout.

Branches and new nets use M2 to M4 and ask for twice each layer's spacing, which the router gives up where the tracks are full. ``failures_two`` stays on group 17's NAND2, because a NAND2 nearer group 11 would need two carry branches of the same length. So the layers that the change must touch are, by its own shapes:

* the vias onto the new pins (V1, which sign-off's ``frozen`` check counts on M1 too, so M1 and V1 are never frozen),
* M2, M3 and M4 with V2 and V3 for the branches, their joins and the new nets,
* M1, M2, M3, V1 and V2 of the stubs listed above.

Every other layer of the start DEF, V4 to M9, is predicted untouched. ``[frozen]`` ``layers`` holds V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9, set from the released attempt's comparison by layer. ``make masks-overflow`` reads the changed masks from the GDS: M2, M3, M4, V1, V2 and V3, six against the twelve of release 1.5's first layout (V1 to V6 and M2 to M7). M1 is among the changed layers of the DEF but not of the GDS, because each new V1 via's M1 enclosure lies inside the cell pin that it lands on and the stubs' M1 shapes are such enclosures too.

``make compare-routes-overflow`` compares the changed DEF with release 1.4's shape by shape: every start wire, via and patch of each touched net must be there after the change, except the listed stubs, which must be gone, and every other net must keep its shapes or count as a moved neighbour, listed by net and layer, with at most 7. A wire joined in mid-segment splits the segment, so wires are compared as covered lengths on their tracks, not as DEF text. The comparison fails on release 1.5's first layout (``ROUTE_METHOD=whole``, 39 neighbours) and on a copy of the new layout with one kept wire of ``net99`` taken away (``make compare-routes-bad``). Neither it nor the router's rule check sees a new pin left open, so each attempt is also judged with sign-off's ``routing`` and ``lvs`` checks alone before its full run.

The new wires of the released attempt, with the slack through each net from the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - net
     - wire
     - setup at SS
     - hold at FF
   * - ``failures_two`` (group 17 to group 11)
     - 80.1 um
     - +760.3 ps
     - +104.1 ps
   * - ``overflow_n`` (flop to NAND2, OA21 of group 9, chain)
     - 40.5 um
     - +984.7 ps
     - +35.8 ps
   * - ``status_bit30``, ``local_bit0_stored``
     - 19.1, 22.1 um
     - +579.0, +4490.4 ps
     - +59.2, +90.0 ps
   * - ``overflow_kept``, ``overflow_set``, ``overflow_next``, ``failure_not_held``
     - 6.1, 3.1, 1.5, 0.1 um
     - +748.7 ps
     - +67.8 ps
   * - branches of the 13 touched nets that gain pins
     - 0.6 um (``net99``) to 44.2 um (``eco_14364``, whose nearest wire on M2 to M4 is 33.8 um from the mux)
     - +311.6 ps or more
     - +35.8 ps or more

The clock leaf keeps its 152 shapes and gains a 14.1 um branch to the flop. Its 26 other sinks' clock arrival at FF moves by +0.4 to +1.3 ps and their worst hold at FF from +16.11 to +16.04 ps (``make leaf-sinks-overflow``, table in run r39).

Before each sign-off run, ``make compare-routes-overflow`` also lists each net that was not rerouted but runs within one track of a wire that the change added or took off, with the parallel length (``beside.txt``). For the released attempt that is 149 net and layer pairs with 47.9 um in all, the longest 4.7 um (``clknet_leaf_65_clk`` on M4, beside ``net10244``'s branch). Single spacing gave 309 pairs and 288.7 um, with 12.9 um beside ``net5223`` and 11.2 um beside the trunk ``clknet_3_0_0_clk``. At about 0.1 fF a micron on one track, the longest run adds under 0.5 fF to a net of 10 fF or more, which predicts a shift of well under 1 ps on every endpoint whose paths cross no rerouted net, within the 2 ps bound.

Change file and attempts
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/trr_error_overflow/overflow.change`` names nets by register pins, ports and spare pins. Where a net has only a generated name, it is found by a walk back from a register's D pin through the named input of each driver, with the driver's cell type given, and the stage stops on any other cell or a name that it can't find. It then frees the spares from their tie nets, connects them, moves the inverter of ``stat_data_q[30]`` and the old ID-bit gate onto the new nets, and checks that every touched net has one driver. ``make final-overflow`` gives the same layout at four and at eight threads.

Every attempt used the same gates and spares and left every cell and fill cell as it was. Attempts 1 to 4 routed each touched net again whole (``ROUTE_METHOD=whole``). The trial and attempts 5 and 6 keep the wiring:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - neighbours moved, changed layers
   * - 1
     - not-in-reset taken from ``eco_07969``, layers M2 to M7
     - 91 nets changed by a comparison of the DEFs
   * - 2
     - the router's layer range narrowed to M2 to M6 for the change
     - stopped: the range holds for every net of the layout, so every existing M7 wire became illegal (161,078 violations)
   * - 3
     - ``net7335`` for not-in-reset, M7 and above taken out of the incremental global route's capacity
     - 71 rerouted by sign-off, M7 still used
   * - 4, release 1.5's first layout
     - ``net7335``, with the global route's full layer range
     - 39, M1 to M7 and V1 to V6 (66 rerouted by sign-off, run r36)
   * - trial
     - stubs taken off, kept wiring left to the router's incremental route
     - 20, M1 to M7 and V1 to V6, and five touched nets cut or routed again
   * - 5
     - splice, branches on M2 to M4 at the layers' own spacing
     - 0, M1 to M4 and V1 to V3, with 288.7 um of new wire within one track of other nets
   * - 6, released
     - splice, branches on M2 to M4 asking for twice the spacing
     - 0, M1 to M4 and V1 to V3, with 47.9 um within one track

The whole-net attempts moved neighbours along the new routes and south-west of them, where the detailed router's repair spread from net to net. The splice moves none, because no wire but the branches is open to the router.

Goals
~~~~~

``trr_error_overflow`` bounds the change by the plan: no cell added, removed, resized or moved, and at most 34 nets rerouted, the 27 touched nets and one neighbour for every four of them, the rate of the inverter-pair trial on this top (run r34).

Power of release 1.6
--------------------

Release 1.6 keeps release 1.5's function and bench and gates the clock of each SRAM macro with its enable (``ce``), so that a macro's clock pin sees only the edges of cycles in which it is used. Its sign-off configurations are ``trr_slice_lp`` and ``trr_lp``. Sign-off's power check runs ``+test=workload`` on the final netlist at 1.25 ns at the typical corner, adds 2.5 mW to each ``fakeram_256x64`` and counts each slice in the top with its own run's ``power_mw``. Note that ``power/instances.tsv`` holds only each instance's Liberty power, so the 2.5 mW of each macro and the slices' figures appear in ``power_mw`` and ``macro_power_mw`` but not in the instance list.

Reading the figures
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - prints
   * - ``make power-lp``
     - the figures and the power by unit of ``build/signoff/trr_slice_lp`` and ``build/signoff/trr_lp``
   * - ``make power-table POWER_REPORT=folder``
     - the same for any sign-off output folder
   * - ``make own-power-lp``
     - the top's power outside ``u_slice0`` to ``u_slice3`` against 18.4 mW, PASS or FAIL (exit 1)
   * - ``make own-power-bad``
     - the same check on release 1.5's top, which must fail at 19.69 mW
   * - ``make macro-enables``
     - each macro's share of enabled cycles on the workload and the saving of gating its clock

The table puts each macro's 2.5 mW and each slice's figure into the unit that holds the instance, and prints the sum of the units against ``power_mw``. Clock buffers and clock gates count as clock tree in whatever unit they sit. The tables stop with an error on a missing report or an unreadable line, and you should then read the sign-off log before any figure.

Budget
~~~~~~

Release 1.5's figures are those of its release run, read in run r41. Both releases are compared on release 1.5's bench, on which release 1.4's slice layout draws 22.91 mW (22.90 mW on release 1.0's bench). The predictions take macro clock gating alone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run r41)
     - predicted for release 1.6
     - bound
     - measured
   * - slice, ``power_mw``
     - 22.91 mW
     - 15.21 mW
     - the goal of ``trr_slice_lp``
     - 15.12 mW (run r43)
   * - top outside the slices
     - 19.69 mW
     - 18.02 mW
     - 18.4 mW
     - 17.83 mW (run r43)
   * - top, ``power_mw``
     - 111.27 mW
     - 78.9 mW
     -
     - 78.31 mW (run r43)
   * - leakage share of the slice, typical corner
     - 2.4%
     - 3.7%
     -
     - 3.7% (run r43)

Breakdown of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Slice on release 1.5's bench (run r41)
   :header-rows: 1

   * - unit
     - cells
     - release 1.5 (mW)
     - release 1.6 (mW), measured in run r43
   * - parameter buffer macros, 2.5 mW each included
     - 4
     - 19.165
     - 11.440
   * - clock tree
     - 578
     - 1.220
     - 1.158
   * - list readers
     - 3,440
     - 0.756
     - 0.753
   * - merge
     - 936
     - 0.600
     - 0.595
   * - vertex fetch
     - 1,911
     - 0.503
     - 0.503
   * - parameter buffer
     - 1,635
     - 0.202
     - 0.203
   * - return bus registers
     - 264
     - 0.079
     - 0.079
   * - other, mostly buffers of the layout (fill and taps left out)
     - 14,183
     - 0.385
     - 0.388

.. list-table:: Top (run r41)
   :header-rows: 1

   * - unit
     - cells
     - release 1.5 (mW)
     - release 1.6 (mW), measured in run r43
   * - four slices, 22.895 mW each
     - 4
     - 91.581
     - 60.484 (15.121 each)
   * - pointer cache macros, 2.5 mW each included
     - 2
     - 9.658
     - 7.947
   * - buffers of the layout
     - 7,368
     - 3.926
     - 4.021
   * - clock tree
     - 658
     - 1.778
     - 1.623
   * - pass-through
     - 640
     - 1.423
     - 1.353
   * - logic outside any unit
     - 8,064
     - 0.980
     - 0.964
   * - pointer cache
     - 4,724
     - 0.793
     - 0.798
   * - AXI read
     - 1,048
     - 0.548
     - 0.548
   * - return bus
     - 268
     - 0.358
     - 0.353
   * - walker
     - 418
     - 0.111
     - 0.111
   * - APB registers, clock-domain crossing and reset synchronizers
     - 230
     - 0.109
     - 0.109

The macros take 84% of the slice and 78% of the block. The clock pin of ``fakeram_256x64`` takes 1.345 pJ on every edge whether ``ce_in`` is high or not, which is 2.152 mW a macro at 800 MHz and 38.7 mW for the block's 18 macros. The rest of a macro's figure is the specification's 2.5 mW, which gating does not change.

Measures
~~~~~~~~

Release 1.6 makes the first measure. The others are the next largest consumers that the breakdown shows, in order of predicted saving, for release 1.6 where the schedule allows and otherwise for a later release.

.. list-table::
   :header-rows: 1

   * - measure
     - cause
     - predicted saving
   * - gate each macro's clock with ``ce``
     - the parameter buffer's macros are enabled in 10.2% to 10.9% of cycles and the cache's in 61.3%, but every macro's clock pin takes both edges of every cycle
     - 7.70 mW a slice (30.78 mW for four), 1.67 mW at the top, 32.44 mW in all
   * - gate the slices' enable registers
     - 1,621 flops a slice load through a feedback multiplexer, so they are clocked every cycle (0.98 uW a flop, 1.59 mW), while their outputs change in 0.5% of cycles. Most are in the merge (489), the list readers (552) and the vertex fetch (376), the three port buffers included
     - 1.35 mW a slice (5.4 mW for four), at 0.12 uW a gated flop and a gate of 0.4 uW for every 16 flops
   * - gate the top's enable registers
     - 465 flops of the pointer cache, the clock-domain crossing, the AXI read and the walker are clocked every cycle for the same reason (0.47 mW), with outputs changing in 2.3% of cycles
     - 0.40 mW
   * - load ``u_axi_read.err_addr_q`` only with a failed read
     - its 226 flops load every cycle (0.20 mW) although no bit changes on the workload, because only a failed read uses them
     - 0.17 mW
   * - load ``u_return_bus.ret_data_q`` only with a transfer
     - its 256 flops load every cycle (0.34 mW) and drive the data to all four slices through 0.65 mW of buffers, while the bus carries a transfer in 46% of cycles (each slice's ``ret_valid`` 11.1% to 11.8%). The slices' own ``ret_data_q``, gated by ``ret_valid``, draw 0.07 mW for the same width
     - 0.12 mW for the clock pins, and up to 0.65 mW more if the bus's toggles between transfers stop too (not separated by the workload's activity)

The clock tree draws 1.22 mW in a slice and 1.78 mW at the top. The subtrees behind the existing clock gates draw 0.10 mW in a slice, so buffers behind a gate cost little once the gate is off. After the first two measures about 1,620 more sinks of each slice sit behind gates, and the leaf buffers that then drive only gates should be moved behind them or removed by the clock tree's rebuild. Their saving is not predicted, because it depends on release 1.6's tree.

The pass-through's two stages (1.42 mW) and their 1.29 mW of buffers carry a bus that changes on about half of the cycles in the workload, and the interface gives it no qualifier. It can't be gated without an interface change, so it stays as it is.

Leakage is 2.4% of the slice's power at the typical corner and 0.27% of the top's. The macros leak 0.129 mW each, which no cell choice changes, and all standard cells of the block leak 0.22 mW (0.19% of the block). A move of cells from LVT to RVT could save no more than that, and it would cost setup margin on the merge loop (Vt mix, cells and sizing), so it does not pay and release 1.6 keeps the Vt mix.

With all five measures the slice is predicted at 13.9 mW, the top outside its slices at 17.3 mW and the block at 72.8 mW on release 1.5's bench.

Release 1.6 made the first measure alone, and measured 7.79 mW a slice and 1.86 mW at the top against 7.70 and 1.67 mW predicted (run r43). The other four change what a register, or a slice's input pin, holds between transfers. Release 1.6 is proved against release 1.5's RTL with the slices and macros compared at their pins, which cannot show such a change to be harmless, and the slices' enable registers would need gates inferred by synthesis with their test enables joined to ``scan_en``. They are left for a later release.
