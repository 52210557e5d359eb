r11: top from detailed placement to GDS on the routed slice
===========================================================

The top was rebuilt from synthesis on the slice views of run r10, which are now written from the routed slice with extracted wires, and taken through the clock tree, routing and fill to a GDS. The routed views give 174 to 206 ps of insertion delay from the slice clock pin at SS (``max_clock_tree_path``), and the top's tree balances its own registers against it. The top's scan chains and cache macros get the same treatment as the slice's (chains ordered by clock leaf, SRAM clock pins hung on the register tree).

Pins of the slices
------------------

The first detailed route left 12,470 markers, all at the slices' north pins (y = 151.3 um) and south pins (y = 5.0 um): 8,148 on M6, 3,064 on M5 and 1,102 on V6, mostly end-of-line keep-out, spacing and shorts::

   [WARNING DRT-9910] 12470 violations are left after 3 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_slice3) ...

The abstract was written with ``-bloat_occupied_layers``, which closes every layer from 23 nm below the slice to 23 nm above it. No wire could leave a pin along its M5 track, so the router dropped a via onto each pin, and with pins 0.096 um apart the cuts and M6 line ends collided. Kept as drawn within a micron of the edge but merged there, the shapes left 32 markers (eight a slice, M5 spacing between a wire on the track between two pins and the next pin). Holding the top's M5 straps 3 um back from the slices changed nothing, and that change was taken out again. Written shape by shape near the edge (``-bloat_factor 0``), the abstract routed clean.

The sign-off's own router check then still counted 2,224 end-of-line keep-out markers on M5, one or two at every north pin, between the top's net and the slice::

   fail rules/Lef58EolKeepOut/M5: 2224 in .../routing/violations.txt: _07186_ and inst:u_slice1 at 169.008 151.243 um ...

The slice's own wire below each pin was written as an obstruction that overlaps the pin, so the pin's line end seemed to face foreign metal. The abstract stage now moves every drawn obstruction shape near the edge that overlaps a pin, directly or through another moved shape, into that pin's port (904 shapes). The closed interior stays an obstruction.

Buffers over the slices
-----------------------

Design repair on the global routes inserted 4,309 buffers in 3,974 nets, 3,809 of them nets into or over the slices that it judged to need sharper edges against crosstalk. No limit of the specification asks for this, so the top repairs slew and load at placement only and repairs timing alone on the global routes.

Scan enable slew
----------------

The first sign-off timing run of the routed top failed on slew at 50 scan enable pins, 0.426 ns against the 0.32 ns limit at SS, all on one net that a ``BUFx2`` drove. ``scan_en`` is held constant in both modes, so the repairs see no slew on its nets and had shrunk its buffers for area. After the tree, every buffer of the scan enable tree (153 of them) is now a ``BUFx12f`` and is kept from later repairs. Strengthening only the small buffers at global routing was not enough, since the routed repair shrank another one to a ``BUFx2`` driving 43 pins (84 pins over, 0.372 ns).

Scan chain ends
---------------

The first whole sign-off also failed equivalence on one register, ``u_passthru.stage2_q[191]``, whose next state differed from the synthesized netlist. When the chains were ordered by clock leaf, the load that led from a chain's last flop to its ``scan_out`` was moved to the new last flop, and at the top that load was a buffer that also fed a functional input. Only the part of the path that serves the port alone is now moved, found by walking back from the port through buffers with no other load. The slice's chain ends were all of that kind already, and its clock tree database came out unchanged with the fix. Equivalence then passed at the top (6 of 6 items).

Rows beside the slices
----------------------

The first whole sign-off of the top gave no verdict on placement legality, because ``check_placement`` stopped::

   RESULT 1 vector::_M_range_check: __n (which is 668) >= this->size() (which is 219)

The floorplan removes every row beside the slices, so 381 rows were left at 217 heights, and the check indexes rows by height. The placed top of run r03 stops the same way. Each height of the band now keeps a short row under ``u_slice0``, where no cell fits, and the few rows in the slice's halo are covered by placement blockages. The check then passes, and no cell or filler stands within the halo.

Static drop through the upper straps
------------------------------------

The first whole sign-off failed the static drop, 2.39% on VDD and 2.88% on VSS against the top's 2%, both at the slices::

   fail drop/VDD: 2.3873 % (at most 2), 16.7 mV at u_slice3 (363.894, 78.162)
   fail drop/VSS: 2.8826 % (at most 2), 20.2 mV at u_slice2 (259.734, 78.164)

Each slice draws about 33 mA, and it is fed only where the top's M8 straps cross its M5 straps. The M8 and M9 straps now stand 10 um apart instead of 20, which doubles the feed points into each slice and halves the M8 run between them. No signal is routed on M8 or M9, so routing is unchanged in kind.

Long routes at the references' resistivity
------------------------------------------

After global routing the return bus and the pass-through were timed once with the kit's wire values and once with M4 and M5 at 53.2 ohm/um and M6 and M7 at 29.9 ohm/um, as the plan derives.

.. list-table::
   :header-rows: 1

   * - route
     - setup slack, kit wires
     - setup slack, reference wires
   * - return bus, ``ret_data_q`` to the slice pins
     - +433.1 ps
     - +273.4 ps
   * - pass-through, stage 2 to ``pt_out``
     - +265.0 ps
     - +191.6 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - first try
     - final
   * - cells after global route repair
     - 30,963
     - 27,205
   * - global route overflow
     - 0 (576 edges over the adjusted capacity, all with free tracks)
     - 0 (365 edges over the adjusted capacity by 374 tracks, all with free tracks)
   * - detailed route markers
     - 12,470
     - 0
   * - scan enable pins over the slew limit (sign-off)
     - 50
     - 0
   * - cells (without taps and fillers)
     -
     - 28,178
   * - setup WNS, SS / FF (flow, extracted)
     -
     - +179.5 / +372.9 ps
   * - hold WNS, SS / FF (flow, extracted)
     -
     - +25.4 / +10.2 ps

The top holds 28,178 cells, over the plan's ceiling of 24,000. Of the 5,756 cells added after detailed placement, 4,941 are hold buffers, most of them on the pass-through's input stage. Those registers are port registers within 10 ps of the mean clock arrival, but the ports' minimum delay of 0 leaves their short paths from ``pt_in`` the whole hold requirement.

The last build of the whole top, from synthesis to GDS, took 4 minutes 24 seconds on four cores: 38 s for global routing and its repair, 2 minutes 14 seconds for detailed routing and its repair, 21 s for the GDS. Not checked in this run: flat timing of both levels together.
