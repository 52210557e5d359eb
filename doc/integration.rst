Paracas-TRR integration notes
=============================

Paracas-TRR is delivered as one hardened block, ``trr``, that holds four hardened copies of ``trr_slice``. You place it as a 2:1 rectangle with its long side west to east, and you connect its ports as *Paracas-TRR interface* specifies. This page lists what the block expects from the chip around it.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, the AXI4 read manager (centre), tile jobs, APB (west of centre), scan
   * - south
     - ``descN_*`` and ``prmN_*`` of slice N, directly under slice N, slice 0 in the west
   * - west
     - ``pt_in[319:0]``
   * - east
     - ``pt_out[319:0]``

Signals use M1 to M7. M8 and M9 carry the supply straps, and your grid lands on the M9 straps.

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

The die size and the abstract come from the layout of the current run (``make place-top`` writes them under ``build/trr/``). Until the block is routed and signed off, use them and the pin table as a trial only.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``pclk`` at up to 100 MHz, asynchronous to each other. Each reset asserts asynchronously and is released inside the block, so you can drive it from any domain. Hold ``rst_n`` low for at least 2 ``clk`` cycles and ``presetn`` for at least 2 ``pclk`` cycles, with the clocks running.

Two neighbours must reset with ``rst_n``:

* The L2 port of the AXI4 link, because AXI4 resets both ends of a link together and reads in flight are lost.
* Each raster pipe, which must discard every descriptor, parameter read and pending slot free from before the reset. A free sent after the reset would release the slot of a new block.

The binning front end needs no reset of its own. ``job_ready`` falls with ``rst_n``, and jobs are accepted again once the configuration copy lands after the reset.

The APB registers keep their values over ``rst_n``, and the block copies them into ``clk`` again by itself.

Raster pipe obligations
-----------------------

A raster pipe must free each slot exactly once, after it has received the block's last-in-block descriptor and read the words it needs, and never for an empty-tile descriptor. It must drop primitives flagged with primitive error and still free their slot. Tile error arrives only on a tile's last descriptor and means that the tile's primitive list may be incomplete. A parameter read returns in exactly 5 cycles when no vertex data contends for its bank.

Timing at the ports
-------------------

The block's port budgets are part of the specification: 500 ps for the AXI4 port, 625 ps for tile jobs and the pass-through bus, 560 ps for the descriptor and parameter ports and 5 ns for APB, on a ``BUFx2_ASAP7_75t_L`` driver with a 10 fF load. The pass-through bus has exactly two ``clk`` stages from ``pt_in`` to ``pt_out`` and no reset.

Test
----

Scan shift runs both clocks at 10 ns with ``scan_en`` at 1. Chains 8N to 8N+7 run through slice N and chains 32 to 39 through the top, with the ``pclk`` flops on chain 39. The chains are stitched by location, and their lengths are in the run records. Each scan flop has only an inverted output, so a chain inverts bits in the order of its flops.

Memories
--------

The block uses only the ``fakeram_256x64`` macro: two in the pointer cache and four in each slice. The withdrawn ``fakeram_256x128`` is not in the build's copy of the kit, and ``make check-withdrawn`` shows that no netlist instantiates it. The macro's Liberty view is typical only, so sign-off derates it by 10% and every timing figure through it is an estimate.
