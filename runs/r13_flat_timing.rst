r13: flat timing of both routed levels
======================================

``make flat-timing`` times the routed top with the routed slices linked in flat, each slice's parasitics read with ``read_spef -path``, at SS and FF in both modes, each corner in a session of its own (commit dafb403). It fails, while each level alone passes sign-off timing (run r12).

.. code-block:: text

   flat: FAIL  setup WNS -175.0 ps, TNS -18416.8 ps        (SS, func)
   flat: FAIL  hold WNS -312.0 ps, TNS -318202.3 ps        (SS, func and shift)
   flat: FAIL  hold WNS -203.1 ps, TNS -212396.0 ps        (FF, func and shift)
   flat: clock clk reaches 39489 registers, mean arrival 236.8 ps
   flat: FAIL  u_slice2: 1057 port registers, worst -71.2 ps from the mean at u_slice2/g_tile[0].u_gate.u_icg/CLK, window 62.5 ps

The hold misses are the same in both modes and about 100 ps larger at SS than at FF, which points at paths between the top and the slices where the flat clock arrivals differ from those that the slice's timing views give the top. The worst slice port register is a clock gate of the tile queue, about 70 ps ahead of the flat mean at FF, just outside the 62.5 ps window.

Not yet done: reading the failing paths end to end, and comparing the slice clock latency in the flat run with the 174 to 206 ps that the slice's views give. The item stays open under ``flat_timing`` in ``signoff/pending``.
