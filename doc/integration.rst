Paracas-TRR integration notes
=============================

Paracas-TRR is delivered as one hardened block, ``trr``, that holds four hardened copies of ``trr_slice``. You place it as a 2:1 rectangle with its long side west to east, and you connect its ports as *Paracas-TRR interface* specifies. This page lists what the block expects from the chip around it and which of its views serves each step of your flow.

Placement and pins
------------------

The block is 415.152 um wide and 207.576 um tall. Every signal pin stands on the edge below:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
   * - north
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, the AXI4 read manager (centre), tile jobs, APB (west of centre), scan
     - M5
     - 564
   * - south
     - ``descN_*`` and ``prmN_*`` of slice N, directly under slice N, slice 0 in the west
     - M5
     - 848
   * - west
     - ``pt_in[319:0]``
     - M6
     - 320
   * - east
     - ``pt_out[319:0]``
     - M6
     - 320

Signals inside the block use M1 to M7. In the abstract each pin is a stub at the edge, 24 nm wide on M5 and 32 nm wide on M6, together with the block's own wire that reaches it within 1 um of the edge. No obstruction overlaps a pin on its layer, so your router can reach every pin along its own track.

Every signal pin stands where the pin table ``constraints/trr_pins.csv`` puts it, and the floorplan places the pins from that table, so you can build against the table directly. Each row gives the pin's edge, layer, order along the edge, position and size:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pin size (um)
     - order and position
   * - north, south
     - M5
     - 0.024 wide, 0.084 deep
     - from the west end, x of the pin's centre line
   * - west, east
     - M6
     - 0.032 wide, 0.070 deep
     - from the south end, y of the pin's centre line

Each pin is on a routing track of its layer, at least two tracks from its neighbours (0.096 um on M5, 0.128 um on M6). Bus bits ascend west to east on the north and south edges and south to north on the west and east edges, and bit n of ``pt_out`` stands at the height of bit n of ``pt_in``. ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` stand over slice N, and the top's chains 32 to 39 follow those of slice 3. The raster pins keep the bus order rather than the order of the slice's own pins, and the top's wires in the 5 um strip below the slices reorder them.

The supply pins ``VDD`` and ``VSS`` are on M9 only. Each is 41 straps of 1.6 um, running south to north at a 10 um pitch, with every ``VSS`` strap 2.6 um west of a ``VDD`` strap (the first ones at x = 4.2 um and 6.8 um). Your grid lands on these straps.

Treat M1 to M8 as blocked over the whole block. Within 1 um of the edge the abstract keeps their shapes as drawn, and further in it closes each layer that the block uses. On M9 only the supply straps are obstructions, so M9 between them is open to your routes. The abstract also marks the threshold-voltage implant layers (LVTN, LVTP, SLVTN and SLVTP) as obstructed.

Power grid and IR drop
----------------------

The top's floorplan script builds M1 and M2 rails along the rows, M5 straps in the spine and the south strip, and M6, M7, M8 and M9 straps at a 10 um pitch over the whole die (0.288, 0.544, 1.6 and 1.6 um wide; M6 and M8 west to east, M7 and M9 south to north). Vias join each layer to the next, from M5 up to M9, so the M6 straps land on the M5 straps of each slice, which are the slice's supply pins.

The block may take 3% of the supply as static drop on each rail: 2% in the top's grid, from the M9 straps down to the slices, and 1% inside each slice. The drop of your grid up to the M9 straps comes on top of these shares, so your budget must leave them to the block. Sign-off judges the drop at TT (0.7 V, 25 C).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - measured (sign-off of commit d00f659)
   * - top
     - 2%
     - 14.0 mV
     - 1.30%, 9.1 mV (estimate)
   * - slice
     - 1%
     - 7.0 mV
     - 0.25%, 1.7 mV (estimate)

The measured drops are estimates, because each macro's current is the power of its typical-only view plus the specification's 2.5 mW a macro. The top was fed at its M9 straps, and the slice at the vias where the top's M6 straps land on its M5 straps.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``pclk`` at up to 100 MHz, asynchronous to each other. Each reset asserts asynchronously and is released inside the block, so you can drive it from any domain. Hold ``rst_n`` low for at least 2 ``clk`` cycles and ``presetn`` for at least 2 ``pclk`` cycles, with the clocks running.

Two neighbours must reset with ``rst_n``:

* The L2 port of the AXI4 link, because AXI4 resets both ends of a link together and reads in flight are lost.
* Each raster pipe, which must discard every descriptor, parameter read and pending slot free from before the reset. A free sent after the reset would release the slot of a new block.

The binning front end needs no reset of its own. ``job_ready`` falls with ``rst_n``, and jobs are accepted again once the configuration copy lands after the reset.

The APB registers keep their values over ``rst_n``, and the block copies them into ``clk`` again by itself. *Paracas-TRR interface*, Resets, section ``rst_n`` alone, gives when that copy lands and what becomes of a copy or register access that the reset cuts.

Simulating the block
~~~~~~~~~~~~~~~~~~~~

The RTL carries concurrent assertions. Those of the slices, and in the 1 GHz grade and release 1.3 those of the top as well, are armed by the first ``clk`` edge that sees ``rst_n`` low, so your simulation may clock the block from any state before it asserts the reset.

In releases 1.0 and 1.1 the top's checks in ``trr_ptr_cache`` and ``trr_axi_read`` are active from time zero and are disabled only while ``rst_n`` is low. If your simulation starts from a random or unknown state and clocks ``clk`` before it asserts ``rst_n``, or asserts ``rst_n`` in the same instant as a ``clk`` edge, these checks can fail on that first edge with a message such as ``trr_ptr_cache.sv:828: Assertion failed``. The design is not at fault, because the registers have not yet been reset. Assert ``rst_n`` before the first rising edge of ``clk``, or apply the grade's ``grade_1g/01_armed_checks.patch`` to your copy of release 1.1's RTL. The patch changes only code inside ``ifndef SYNTHESIS``, and the grade's netlists synthesize identically with it.

Raster pipe obligations
-----------------------

A raster pipe must free each slot exactly once, after it has received the block's last-in-block descriptor and the responses to its reads of that slot, and never for an empty-tile descriptor. A slot holds its block from its allocation, before the block's first descriptor, so a raster pipe must never free a slot that it has not been given. A free of a slot that holds no block is ignored. The raster pipe must drop primitives flagged with primitive error and still free their slot. Tile error arrives only on a tile's last descriptor and means that the tile's primitive list may be incomplete. A parameter read returns in exactly 5 cycles when no vertex data contends for its bank. A contended read has no fixed bound. It waits while vertex beats keep its bank's write staging full, and a raster pipe that reads one bank in every cycle while 8-beat blocks arrive has seen reads of 60 cycles.

The testbench measures the parameter read latency from request to data at each level, on the RTL and on the final netlists (run r15, testbench of commit 745c542; the netlist rows are the layouts signed off in run r18). "Contended" counts a read whose slice took a vertex beat in the 16 cycles before the response.

.. list-table::
   :header-rows: 1

   * - level
     - design
     - without contention, min and max (cycles)
     - workload's contention, min and max (cycles)
     - worst contended read in any test (cycles)
   * - slice
     - RTL
     - 5 and 5
     - 5 and 5
     - 16
   * - slice
     - synthesized and final netlists
     - 5 and 5
     - 5 and 5
     - 16 and 16
   * - top
     - RTL
     - 5 and 5
     - 5 and 5
     - 16
   * - top
     - synthesized and final netlists
     - 5 and 5
     - 5 and 5
     - 16 and 20

The worst contended reads come from ``+test=contention``, which keeps a bank busy with vertex data on purpose. They are what the project's tests saw and not a bound, so do not size a wait from them. The SRAM's view is typical only, so these cycle counts hold for the RTL's behaviour and are not timing estimates.

Timing at the ports
-------------------

The block's port budgets are part of the specification: 500 ps for the AXI4 port, 625 ps for tile jobs and the pass-through bus, 560 ps for the descriptor and parameter ports and 5 ns for APB, on a ``BUFx2_ASAP7_75t_L`` driver with a 10 fF load. The pass-through bus has exactly two ``clk`` stages from ``pt_in`` to ``pt_out`` and no reset.

Test
----

Scan shift runs both clocks at 10 ns with ``scan_en`` at 1. Chains 8N to 8N+7 run through slice N and chains 32 to 39 through the top, with the ``pclk`` flops on chain 39. The chains are stitched by location, and their lengths are in the run records. Each scan flop has only an inverted output, so a chain inverts bits in the order of its flops.

Memories
--------

The block uses only the ``fakeram_256x64`` macro: two in the pointer cache and four in each slice. The withdrawn ``fakeram_256x128`` is not in the build's copy of the kit. ``make check-withdrawn`` shows that no netlist of the flow instantiates it, and after the sign-off runs ``make check-withdrawn-signoff`` checks every netlist that sign-off reads at both levels, a missing one included. The macro's Liberty view is typical only, so sign-off derates it by 10% and every timing figure through it is an estimate.

Hand-off views
--------------

``make views`` writes the views of both levels from their final routed layouts into ``build/trr/views`` and ``build/trr_slice/views``, and ``make check-views`` reads each of them back in the timer. They are build results and are not committed. Each step of your flow takes the files below, where ``CORNER`` is ``ss``, ``tt`` or ``ff``:

.. list-table::
   :header-rows: 1

   * - step
     - files
   * - floorplanning and routing of the chip
     - ``trr.lef``
   * - top-level timing at each corner, with the block as one cell
     - ``trr_CORNER.lib``
   * - timing of the block's own netlist
     - ``trr.v`` and ``trr_slice.v``, with ``trr_func.sdc`` or ``trr_shift.sdc``
   * - parasitics for that timing
     - ``trr_CORNER.spef``, and ``trr_slice_CORNER.spef`` for each slice
   * - GDS merge
     - ``trr.gds``
   * - netlist simulation
     - ``trr.v`` and ``trr_slice.v``
   * - equivalence
     - ``trr.v`` and ``trr_slice.v``, against the RTL

The corners are those of the kit's libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Timing at each corner
~~~~~~~~~~~~~~~~~~~~~

Each Liberty view was written in a session with its own corner alone, from the committed constraints without their ``set_driving_cell`` lines, so your drivers are not counted twice. No data path from or to a port passes a macro, so the views' port timing does not rest on the macro's typical-only view. The timer leaves the clock-to-clock exceptions between ``clk`` and ``pclk`` out of the top's views, so arcs between the two clocks' ports can be tighter than the constraints allow.

Inside the block, sign-off measured the slacks below. They are estimates, because paths into and out of the macros are timed from the macro's typical view with a 10% derate. Flat timing of both levels together passes at SS and FF in both modes (``make flat-timing``, runs r14 and r18).

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS / TT / FF
     - hold, SS / TT / FF
   * - slice
     - +124.6 / +239.6 / +290.7 ps (estimates)
     - +25.3 / +15.0 / +8.1 ps (estimates)
   * - top
     - +198.0 / +316.5 / +378.7 ps (estimates)
     - +24.5 / +16.2 / +10.0 ps (estimates)

The SDC files are the committed constraints of each mode as the timer writes them, after extraction and with the clock tree built. Their port delays count from the register clock pin nearest the mean clock arrival (``-reference_pin``). Their ``set_driving_cell`` lines name the slow corner's library (``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``), so a session that reads them must load that library, even at TT or FF.

Parasitics
~~~~~~~~~~

The SPEF files are extracted with the kit's rules, which hold one process corner. The three files of a level, each written in its own corner's session, therefore carry the same wire values to within about 0.1%. The top's files cover its own nets up to the slice pins. To time the whole block, read the slice's file once for each copy with ``read_spef -path u_sliceN``.

GDS merge
~~~~~~~~~

``trr.gds`` holds the top with the four slice layouts merged into it. ``fakeram_256x64`` has no layout in the kit and stays an empty cell, so you must merge the macro's layout from its provider. The top's DRC passes sign-off on the drawn windows (run r18).

Netlist simulation and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Simulate ``trr.v`` with ``trr_slice.v``, the kit's cell models and the project's macro model ``model/fakeram_256x64.sv``. The kit's own model ORs each write into the row, where the macro overwrites it. Hold ``scan_en`` at 0 in functional runs.

Sign-off proves each level's final netlist equal to its synthesized one. To prove a netlist against the RTL yourself, hold ``scan_en`` at 0 and take the scan outputs off both designs, because the RTL ties them off and the chains are stitched after synthesis.

Release 1.1
-----------

Release 1.1 adds the ``ERROR_CLEAR`` register at 0x028 and reads 0x54525202 from ``ID``, as *Paracas-TRR interface* gives them. It was made as a change on the released top's routed layout, so the four slices are the release 1.0 slices and their views do not change. ``make views`` writes the changed top's views into ``build/trr_error_clear/views``, under the same file names as the top's, with the SPEF and SDC files named ``trr_error_clear_CORNER.spef`` and ``trr_error_clear_MODE.sdc``.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.0
   * - register map
     - ``ERROR_CLEAR`` added, ``ID`` changed. A read of 0x028 now completes without error and reads 0, where release 1.0 answered with ``apb_pslverr`` = 1
   * - ports, pins, pin order, outline
     - none. The pin shapes and the size in ``trr.lef`` are the same
   * - ``trr.lef`` obstructions
     - shapes within a micron of the edge move where nets near the edge were routed again
   * - ``trr_CORNER.lib``
     - written again from the changed layout. The port timing moves by the changed routes and cells near the APB and AXI logic
   * - ``trr.v``, ``trr_CORNER.spef``, ``trr.gds``
     - the new gates, their nets and wires, and the removed gates of the old logic
   * - constraints
     - none. The committed SDC files of the release serve both releases

Software that re-arms the error capture writes 3 to ``ERROR_CLEAR`` in place of pulsing ``rst_n``, which keeps the pointer cache and the work in flight.

The 1 GHz grade
---------------

Release 1.2 adds a 1 GHz speed grade of the block, with the function of release 1.1. It is a part of its own beside the 800 MHz part, and both can be built. For your chip the grade differs from release 1.1 in timing and power, and after ``rst_n`` alone as given below. The grade has the same pins, pin table, outline in the LEF (415.152 x 207.576 um), layers and supply pins as the 800 MHz part, and it keeps release 1.1's register map, the raster pipe obligations and the scan ports. After ``rst_n`` alone it drops a configuration copy or status request left over from before the reset, as *Paracas-TRR interface*, Resets, section ``rst_n`` alone, gives. A parameter read still takes 5 cycles without contention, and reset lengths are counted in cycles as before.

The grade's modules keep the names ``trr`` and ``trr_slice``, and its views keep the file names of the 800 MHz part's views (``trr.lef``, ``trr_CORNER.lib``, ``trr.gds``, ``trr_MODE.sdc`` and so on). You therefore choose the part by its view folders:

.. list-table::
   :header-rows: 1

   * - part
     - top views
     - slice views
   * - 800 MHz, release 1.0
     - ``build/trr/views``
     - ``build/trr_slice/views``
   * - 800 MHz, release 1.1
     - ``build/trr_error_clear/views``
     - ``build/trr_slice/views``
   * - 1 GHz grade
     - ``build/trr_1g/views``
     - ``build/trr_slice_1g/views``

Read the top and slice views of one part only. The grade's top is timed and its parasitics are extracted against the grade's slices, and a session that reads two parts' views finds each module defined twice.

``clk`` runs at 1 GHz, and ``pclk`` still runs at up to 100 MHz. The port budgets keep their share of the period, on the same ``BUFx2_ASAP7_75t_L`` driver and 10 fF load:

.. list-table::
   :header-rows: 1

   * - interface
     - 800 MHz
     - 1 GHz
   * - AXI4 read manager
     - 500 ps
     - 400 ps
   * - tile jobs
     - 625 ps
     - 500 ps
   * - ``descN_*`` and ``prmN_*``
     - 560 ps
     - 448 ps
   * - ``pt_in`` and ``pt_out``
     - 625 ps
     - 500 ps
   * - ``rst_n``, ``presetn``, ``scan_en``, ``scan_in`` and ``scan_out`` in ``func``
     - 625 ps
     - 500 ps
   * - APB
     - 5 ns on ``pclk``
     - 5 ns on ``pclk``
   * - every port in ``shift``
     - 2.5 ns
     - 2.5 ns

Scan shift runs both clocks at 10 ns, as in the 800 MHz part. Inside the block the crossings between ``clk`` and ``pclk`` are bounded to 1.0 ns in both modes, where the 800 MHz part bounds them to 1.25 ns. As noted under Timing at each corner, the top's Liberty views leave these exceptions out.

The grade's Liberty views are timed at 1 GHz and written from the grade's own routed layout, so use them in place of the 800 MHz part's. Its netlists, parasitics and GDS come from its own layouts as well. The LEF's outline, pins and supply straps are those of the 800 MHz part, while the shapes that the abstract keeps within 1 um of the edge are those of the grade's routes.

The grade's routed layouts are repaired on the layout tool's coupling-aware timing. Sign-off does not time crosstalk, so any figure from that estimate is the layout tool's and not a sign-off figure.

The grade draws more power than the 800 MHz part, and its figures are in *Paracas-TRR release notes*, Release 1.2. The IR drop shares are those of the 800 MHz part, 2% in the top's grid and 1% inside each slice, judged at TT, with each macro counted at 3.125 mW in place of 2.5 mW. Your grid must still leave the block 3% of the supply on each rail.

Release 1.3: the 800 MHz part with the crosstalk repair
--------------------------------------------------------

Release 1.3 has release 1.1's function, pins, outline and constraints, and its layouts are those of release 1.1's top and the released slice with a repair against crosstalk. On the layout tool's coupling-aware estimate, release 1.1 misses hold by up to 21.4 ps at the pass-through's first stage and setup by up to 16.8 ps at two clock-gate enables, and its slices miss hold by up to 18.4 ps at the bank addresses. A hold miss of that size under coupling is a silicon risk, and sign-off does not time crosstalk, so it would not show in your own sign-off either. Release 1.3 meets setup and hold with coupling at SS and FF in both modes, and keeps or improves the sign-off slacks without coupling. The figures are in *Paracas-TRR release notes*, Release 1.3. Release 1.3 is signed off: the release run of all seven configurations (run r32) gave SIGNOFF PASS for ``trr_slice_si`` and ``trr_si`` beside the other releases' parts.

The repair placed delay cells beside the registers and macro pins whose hold rested on long wires, and stronger drivers or buffers on a few long late nets. Every other cell of the released layouts kept its place and size, and only the nets of the new and resized cells were routed again. The sign-off configurations ``trr_slice_si`` and ``trr_si`` hold the result to the start layouts by their ``[frozen]`` tables, with ``logic`` among the kept items, so the function is release 1.1's.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.1
   * - register map, ports, pins, pin order, outline, constraints
     - none. ``build/trr_si/views/trr_pins.csv`` is a copy of the pin table
   * - ``trr.lef``, ``trr_slice.lef`` obstructions
     - shapes within a micron of the edge move where nets near the edge were routed again
   * - ``trr_CORNER.lib``, ``trr_slice_CORNER.lib``
     - written again from the repaired layouts. The port timing moves where a delay cell now stands behind a port, as at the slice's tile and request inputs
   * - ``trr.v``, ``trr_slice.v``, SPEF, GDS
     - the added cells, the resized cells and the rerouted nets

``make views`` writes the views into ``build/trr_si/views`` and ``build/trr_slice_si/views``, under the file names of the 800 MHz part. Read the two folders together, as for the other parts:

.. list-table::
   :header-rows: 1

   * - part
     - top views
     - slice views
   * - 800 MHz, release 1.3
     - ``build/trr_si/views``
     - ``build/trr_slice_si/views``

The top's RTL checks are armed at reset in release 1.3, as in the grade, by the grade's simulation-only patch applied to release 1.1's sources. The synthesized netlist of those sources is identical byte for byte to release 1.1's.


Release 1.4: spare cells
------------------------

Take release 1.4 for an 800 MHz chip. It is release 1.3 with spare gates and flops in both levels, so that a late fix to this block can be made in the metal layers while the chip's base layers stay. Release 1.4 is signed off: the release run of all nine configurations (run r35) gave SIGNOFF PASS for ``trr_slice_spare`` and ``trr_spare`` beside the other releases' parts. It has release 1.3's function, pins, outline, constraints and timing. The spares were placed into release 1.3's routed layouts in free rows with every other cell and place kept. Only their tie nets were routed, and the router moved the wires of 9 nets in the slice and 35 at the top beside them. The sign-off configurations ``trr_slice_spare`` and ``trr_spare`` hold the result to release 1.3's layouts by their ``[frozen]`` tables.

Each group holds two INVx2, an INVx4, a BUFx4f, a NAND2x2, a NOR2x2, an AO21x2, an OA21x2, an AO22x2 (a multiplexer with one of the inverters as select), an XOR2x2 and two SDFHx1 scan flops, all LVT, with two TIELOx1 of its own. The slice has 28 groups and the top 67, so every logic cell is within 50 um (Manhattan) of a spare of each type, and the cells of the walker, pointer cache, AXI read port, APB registers, list readers, merge and vertex fetch within 30 um. The inputs, scan inputs, enables and clocks of a group are tied low and its outputs are open, so the spares switch nothing and no clock tree or scan chain includes them. *Paracas-TRR plan* (Spare cells) derives the contents and the reach, and describes how a used spare flop joins a clock leaf and a scan chain.

Instances are named ``spare_NNN_TYPE`` with the group's index, for example ``spare_012_nand2`` or ``spare_012_flop1``, and the slice's spares appear under each slice instance of the top (``u_slice2/spare_012_nand2``). Every spare is ``dont_touch`` in the layout databases. Keep them so in your own flow, because a tool that sweeps cells with open outputs removes them.

The spare map of each level lists every spare with its cell, group, type and centre in um, and ``make check-spares`` measures each type's reach on it. ``make views`` writes it beside the other views:

.. list-table::
   :header-rows: 1

   * - part
     - top views
     - slice views
   * - 800 MHz, release 1.4
     - ``build/trr_spare/views`` (spare map ``trr_spare_map.csv``)
     - ``build/trr_slice_spare/views`` (spare map ``trr_slice_spare_map.csv``)

The views of release 1.4 differ from release 1.3's only by the spares. The netlists, SPEF and GDS hold the spares and their tie nets. The abstracts' shapes and the port timing of the Liberty views are written again from the layouts with spares.

Release 1.5: the overflow flag
------------------------------

Release 1.5 is release 1.4 with one register function added: ``ERROR_ADDR_HI[30]``, ``overflow``, is 1 when two or more failed reads have reached the error capture since ``rst_n`` or the last address clear, so that your driver knows that ``ERROR_ADDR`` holds only one of them. Read it with the rest of ``ERROR_ADDR_HI``, with the same handshake and latency. An address clear clears it, a count clear leaves it. *Paracas-TRR interface*, Overflow, gives the rule edge by edge. Like release 1.2, release 1.5 also drops a configuration copy or status request left over from ``rst_n`` (*Paracas-TRR interface*, Resets, section ``rst_n`` alone).

Release 1.5 is the 800 MHz hand-off. Its top is laid out from its RTL on release 1.4's floorplan, pins, pin table, pin order, outline, grid and slices (``trr_slice_spare`` unchanged), with the crosstalk repair of release 1.3 and spares placed as in release 1.4, so a chip planned around release 1.4 takes it without moving anything. Every mask of the top differs from release 1.4's.

Your software tells the two releases apart by ``ID``: release 1.5 reads 0x54525203, release 1.4 reads 0x54525202 and always reads 0 in bit 30 of ``ERROR_ADDR_HI``. Ports, pins, outline, timing budgets, latency and throughput are release 1.4's.

Release 1.5 was first made as a change in six metal masks of release 1.4's top (commit e685e4d, run r40), which a chip built from release 1.4 takes by a re-spin of V1, M2, V2, M3, V3 and M4. That layout does not carry the configuration copy mend and keeps the fault that *Paracas-TRR release notes*, Configuration copy mend, describes. Take it only for a chip that is already built on release 1.4's base masks, and there write no configuration register while ``rst_n`` is low or in the 8 ``pclk`` cycles before it falls.

The views of release 1.5 are in ``build/trr_error_overflow/views``, with the slice views of ``build/trr_slice_spare/views``. Its spare map, ``trr_error_overflow_spare_map.csv``, lists the top's spares. Every spare type reaches every logic cell within 50 um and the late-change units within 30 um.

Release 1.6: the low-power revision
-----------------------------------

Release 1.6 is release 1.5's function built again from RTL, with the clock of each of the 18 SRAM macros gated by the macro's own enable. It is for new chips. A chip planned for release 1.5 takes it without moving anything: the abstract's outline, the pins, the pin table and the pin order are release 1.5's, the slices keep release 1.4's pins, and sign-off's ``frozen`` check holds both levels to them. The register map, ``ID`` (0x54525203), the timing budgets, the 5-cycle parameter read and the throughput do not change. Only after ``rst_n`` alone does your software see a difference, because release 1.6 takes a configuration copy or status request that is still high after the reset, where release 1.5 drops it. Release 1.5 stays the path for chips already built on release 1.4's base masks, because release 1.6 changes every layer.

The views are in ``build/trr_lp/views`` and ``build/trr_slice_lp/views``, under the file names of the 800 MHz part (``trr.lef``, ``trr_CORNER.lib``, ``trr.gds`` and so on), with the spare maps ``trr_lp_spare_map.csv`` and ``trr_slice_lp_spare_map.csv``. Read the top and slice views of one release only. The Liberty views carry the lower power of the gated macros. The block's power on the bench's sustained workload falls from 111.3 mW to 78.3 mW, and the static drop from 1.30% to 0.86% at the top and from 0.25% to 0.15% in a slice, inside the same shares of 2% and 1%. *Paracas-TRR release notes*, Release 1.6, gives the figures.

Inside the block each macro's clock pin is driven by an ``ICGx4_ASAP7_75t_L`` beside it, enabled by the macro's ``ce`` and opened by ``scan_en`` in test. The gate has no reset in its enable, because the macro has no reset and its ``ce`` is 0 once ``rst_n`` has acted. Before that, a netlist simulation from a random state clocks a macro whenever its random ``ce`` is high, so judge no macro output before the reset, as for the rest of the block. After an idle cycle the macro's read data holds instead of going unknown, and the design never reads it then. In scan shift ``scan_en`` opens every macro gate.

