r14: flat timing with the port budgets at the mean clock arrival
================================================================

Run r13 found flat timing of the routed top and slices failing by about one clock insertion delay, while each level alone passed sign-off timing. The worst paths of r13 were read end to end with ``report_checks -format full_clock_expanded`` on the same databases (top and slice final layouts of commit e22db1b), at SS and FF in the functional mode.

Cause
-----

The flat script read the mode's constraints without ``::clock_tree_built`` set. The constraints' port budgets then took ``-clock clk`` without a reference pin, so every input and output delay counted from the ideal clock edge at 0 ps, while the registers are clocked one insertion delay later (390 ps mean at SS, 237 ps at FF). The worst paths before the fix, at SS::

   setup  u_clk_reset_sync.stage2 -> job_ready
          launch clock at the register       400.7 ps
          output external delay          -625.0 ps from the ideal edge at 1250.0 ps (network delay 0.0)
          required 585.0 ps, arrival 760.0 ps, slack -175.0 ps
   hold   pt_in[118] -> u_passthru.stage1_q[118]
          input external delay               0.0 ps at the ideal edge (network delay 0.0)
          capture clock at the register      402.3 ps, uncertainty 8.0 ps
          slack -312.0 ps

Neither port delay had a reference pin, which is the ideal-edge case named in the plan's section on port budgets. The slice port register 71.2 ps from the mean was the clock gate ``g_tile[0].u_gate.u_icg``, which the script counted as a register although clock gates are no sinks of the tree.

Fix
---

The script now sets ``::clock_tree_built`` before ``read_sdc``, as the flow does behind the clock tree, so the port delays count from the register nearest the mean arrival. Clock gates are left out of the slice port registers, as they are out of the mean. The script also reports the worst setup and hold path across the slice boundary, which is where a wrong budget between the levels would show. The same paths after the fix, at SS::

   setup  u_slice1/g_list[1].u_list_reader.entry_addr[1] -> entry_addr[35]  (inside the slice)
          launch 384.0 ps, capture 1579.1 ps, uncertainty 40.0 ps, slack +118.5 ps
   hold   pt_in[118] -> u_passthru.stage1_q[118]
          input external delay at 332.9 ps, the early arrival of the reference u_slice2/u_vertex_fetch.g_tag[2].data[3]
          capture clock 402.3 ps, uncertainty 8.0 ps, slack +20.9 ps

and at FF, the worst hold::

   hold   pt_in[142] -> u_passthru.stage1_q[142]
          input external delay at 204.6 ps, the early arrival of the reference u_slice0/u_merge.head_ordinal[11]
          capture clock 252.5 ps, uncertainty 8.0 ps, hold time 5.8 ps, slack +1.5 ps

.. list-table::
   :header-rows: 1

   * - check (func mode)
     - before, SS
     - after, SS
     - before, FF
     - after, FF
   * - setup WNS (ps)
     - -175.0
     - +118.5
     - +348.3
     - +348.3
   * - hold WNS (ps)
     - -312.0
     - +20.9
     - -203.1
     - +1.5
   * - worst slice port register from the mean (ps)
     - -71.2 (a clock gate)
     - -15.9
     - -71.2 (a clock gate)
     - -13.1
   * - setup across the slice boundary (ps)
     - not reported
     - +219.8
     - not reported
     - +445.1
   * - hold across the slice boundary (ps)
     - not reported
     - +31.5
     - not reported
     - +9.7

The shift mode passes at both corners with the same hold figures (commit a3239a3 for the script fix; the boundary report was added after it). The worst setup path across the boundary at SS runs from the slice's tile_ready register to the walker's in_flight_q, and the worst hold path from the prm3_req_addr port into the slice's request buffer. The slice's single 700 ps port budget is confirmed by the paths across the boundary, so no budget between the levels is wrong, and the slice's budgets were not split by interface.

Open after this run: the flat FF hold of +1.5 ps sits on the pass-through's input port, where the flat mean (with 32,000 slice registers) lies about 8 ps later than the top's own mean that sign-off of the top alone uses. It passes, with little to spare.
