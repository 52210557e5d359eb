r26: the grade's reset race, and the long routes after routing
==============================================================

Runs at commits 89f861a to 783c2fd in the working checkout, on the grade layouts of run r23's attempt A5, which run r24 signed off apart from the slice's gate-level simulation. Nothing here rebuilt a layout.

Reset at the first edge
-----------------------

The testbench drops ``rst_n`` at 0.5 ns and starts ``clk`` low, so at the grade's 1.0 ns period its first rising edge comes in the same instant as the reset. The reset synchronizer asserts ``clk_rst_n`` asynchronously, but the simulator may take the clock edge first. The slices' assertions were armed at the first edge that sees reset since the RTL freeze. The top's were not: the four invariants of ``trr_ptr_cache`` and the four checks of ``trr_axi_read`` (one from release 1.0, three from the release 1.1 change) were disabled only by ``!rst_n``. From a random start state they sampled registers that no reset had touched yet. The top's own gate-level runs did not see this, because its netlist holds no assertions and the slices' RTL checks are armed.

The fix is ``grade_1g/01_armed_checks.patch``. It arms all eight top checks as the slices' are, inside ``ifndef SYNTHESIS``: a bit that the first ``clk`` edge with ``rst_n`` low sets, added to each ``disable iff``. The slice's gate-level bench, synthesized netlist, rebuilt from sign-off's command lines, at ``+verilator+seed+2``:

.. list-table::
   :header-rows: 1

   * - binary
     - period 1.0 ns
     - period 1.01 ns
     - period 1.25 ns
   * - before the patch (sign-off's r24 build)
     - 12 of 12 runs fail, ``[1000] %Error: trr_ptr_cache.sv:828: Assertion failed in trr_tb.dut.u_ptr_cache``
     - ``+test=cache`` passes
     - ``+test=cache`` passes
   * - after the patch
     - 12 of 12 runs pass
     - ``+test=cache`` passes from seeds 1, 2 and 3
     - ``+test=cache`` passes from seeds 1, 2 and 3

Sign-off's ``gatesim`` alone on the patched sources then passed all 24 items (12 runs on each netlist, each from three random starts and from all ones) in 261 s, and reported that nothing failed under the pending row ``trr_slice_1g:gatesim``. Both grade rows were removed from ``signoff/pending``.

Armed checks still fire
~~~~~~~~~~~~~~~~~~~~~~~

A broken copy of ``trr_axi_read`` that keeps ``rready_q`` high (``rready_q <= 1'b1`` in place of ``!rready_drop``) lets a held beat meet a new one. In the same gate-level bench at 1.0 ns from seed 2, the armed check fired well after reset in 11 of 12 runs, for example::

   +test=contention: [504000] %Error: trr_axi_read.sv:271: Assertion failed in trr_tb.dut.u_axi_read: 'assert' failed.
   +test=workload:   [2244000] %Error: trr_axi_read.sv:271: Assertion failed in trr_tb.dut.u_axi_read: 'assert' failed.

Only ``+test=cache`` passed. A first broken copy was less useful: it let the pointer cache issue a read with its response buffer one entry fuller (``<=`` in place of ``<`` in ``credit_ok``), and all 12 runs passed. The benches never fill the cache's four-entry response buffer with a read in flight, so the invariant at line 839 of the patched file is not reached by any run. This is listed as a weakness of the testbench.

No logic changed
~~~~~~~~~~~~~~~~

Synthesis of both grade levels from the patched sources wrote netlists identical byte for byte to those of run r24 (SHA-256 ``2ee285b3...`` for the slice, ``b1cbd85e...`` for the top), so no later stage ran again. ``make equivalence-grade``, now a CI step, proves both grade netlists against release 1.1's RTL (the released sources with the error-clear patches), the top with its slices as boxes, on ``clk`` and ``pclk``. Both pass. Against a copy of that RTL with the failed-tile write inverted (``<= !tile_error``), the top's proof ends NOT-EQUIVALENT. The equivalence tool's one-to-one pairing of registers by name ended without an answer on both levels (``creq_addr[0]`` in the slice, with registers that no name pairs), so the proofs run in the tool's replace mode, with registers matched through synthesis's stage hints. Sign-off's ``rtl`` check pairs the same netlists' registers by name with the patched RTL.

Long routes after routing
-------------------------

``make long-routes``, ``long-routes-eco`` and ``long-routes-1g`` time the routed tops at SS on extracted wires, once with the kit's extraction rules and once with a run-time copy whose M4 to M7 resistance tables hold the plan's figures (53.2 ohm/um on M4 and M5, 29.9 ohm/um on M6 and M7). Each of 220 table rows changes and no other line does. The return bus is timed to each slice on its own, since one register bank feeds all four. Setup slack in ps:

.. list-table::
   :header-rows: 1

   * - route
     - 1.0 top, kit
     - 1.0 top, references
     - 1.1 top, references
     - grade top, kit
     - grade top, references
   * - return bus to slice 0
     - +444.8
     - +385.0
     - +385.0
     - +273.9
     - +192.3
   * - return bus to slice 1
     - +535.3
     - +494.0
     - +487.5
     - +414.7
     - +338.9
   * - return bus to slice 2
     - +740.8
     - +719.7
     - +719.7
     - +449.3
     - +434.1
   * - return bus to slice 3
     - +645.5
     - +599.5
     - +599.4
     - +410.6
     - +362.9
   * - pass-through, stage 2 to ``pt_out``
     - +223.2
     - +206.5
     - +206.5
     - +163.5
     - +138.9

Every route keeps its slack at the references' resistivity, and the three own checks pass. The grade's return bus to slice 0, which read -9.1 ps at global routing in run r23, keeps +192.3 ps. The routed repair added three of the nine repeaters on its worst path (241.8 um from ``ret_data_q[57]`` to ``u_slice0/ret_data[57]``), which were not in the global-route database. The global-route print in the flow picks the first path that the timer returns, not the worst, and its report file disagrees with it (+15.7 ps in the report for the -9.1 ps line), so that figure was not a reliable reading either. The routed check sorts by slack and fails if its report disagrees with its line.

With the reference resistance scaled by 4 (``LONG_ROUTE_SCALE=4``), the grade check fails as it should: return bus to slice 0 -388.4 ps, to slice 1 -234.3 ps, pass-through -125.9 ps.

Not checked
-----------

The seed-2 runs at 1.01 and 1.25 ns covered ``+test=cache`` only. The broken-copy runs used one seed. The global-route print in ``flow/trr/global_route.tcl`` was left as it is, because changing it would rerun the released tops' global routing.
