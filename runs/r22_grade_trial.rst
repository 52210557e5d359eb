r22: trial of the 1 GHz grade with the released settings
========================================================

Both grade levels were synthesized at 1.0 ns and laid out to GDS with the released flow's settings, at commit 84a27c3 with the grade's parts of the Makefile (``make final-1g``). The only setting of the grade's own was the slice's fixed outline (``core_size``, 91.908 x 146.340 um), which the released floorplan would otherwise derive from the netlist's area. The slice port budgets were 560 ps on each side, the released split's share of the period. The worst paths were then read at SS by class at each level (``scripts/path_classes.tcl`` on the final DEF and SPEF, in OpenROAD), flat across the hierarchy (``make flat-timing-1g``), and with the layout tool's coupling terms (``make crosstalk-slice-1g crosstalk-top-1g``).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placed (ideal clocks)
     - routed, SS setup
     - routed, FF hold
     - routed cells
     - SLVT
     - utilization, placed
   * - ``trr_slice`` (800 MHz, r21)
     - -70.0 ps, 19,230 cells
     - +125.7 ps
     - +111.9 ps
     - +6.7 ps
     - 22,857
     - 0.9%
     - 53.0%
   * - ``trr_slice_1g``
     - -141.6 ps, 19,312 cells
     - +70.4 ps
     - +73.7 ps
     - +7.7 ps
     - 23,176
     - 0.9%
     - 53.2%
   * - ``trr`` (800 MHz, r21)
     - -1.1 ps, 15,616 cells
     - +162.6 ps
     - +208.8 ps
     - +5.1 ps
     - 23,003
     - 0.2%
     - 68.8%
   * - ``trr_1g``
     - -121.5 ps, 15,536 cells
     - +39.7 ps
     - +88.0 ps
     - +5.9 ps
     - 22,882
     - 5.8%
     - 68.8%

Synthesis slack is by ideal clocks and fan-out wires, before any repair. Placed figures are after design repair and legalization, with ideal clocks; routed figures are the flow's final stage, with extracted parasitics.

Path classes
------------

Worst setup slack at SS of each class, routed, without coupling:

.. code-block:: text

   slice  merge_loop         86.0 ps  u_merge.head_valid[3] -> u_merge.older_pair[4]
   slice  bank_read         194.4 ps  u_param_buffer.u_request.read_pointer -> u_bank0_high.u_macro/addr_in[4]
   slice  param_read_port   105.1 ps  prm_req_valid -> u_param_buffer.u_request.count[1]
   slice  list_readers       76.2 ps  g_list[0].u_list_reader.entry_addr[1] -> entry_addr[35]
   slice  vertex_fetch       96.7 ps  u_vertex_fetch.busy[25] -> u_vertex_fetch.failed[27]
   slice  input_ports        71.7 ps  vreq_ready -> u_vreq_port.skid_data[30]
   slice  output_ports      149.4 ps  u_param_buffer.rsp_data[18] -> prm_rsp_data[18]
   top    return_fanout     178.1 ps  u_return_bus.ret_data_q[75] -> u_slice0/ret_data[75]
   top    axi_inputs        218.6 ps  m_axi_arready -> u_axi_read.u_ar_skid.u_main_gate.u_icg/ENA
   top    axi_outputs       159.3 ps  u_clk_reset_sync.stage2 -> m_axi_arvalid
   top    passthru          152.8 ps  u_passthru.stage2_q[54] -> pt_out[54]
   top    passthru_in       174.4 ps  pt_in[7] -> u_passthru.stage1_q[7]
   top    cache             114.7 ps  u_ptr_cache.ent_done_q[0] -> u_ptr_cache.s_row_q[6]
   top    walker             84.2 ps  job_valid -> u_walker.u_job_skid.u_main_gate.u_icg/ENA
   top    to_slices         133.5 ps  desc3_ready -> u_slice3/desc_ready
   top    from_slices       155.4 ps  u_slice0/tile_ready -> u_walker.in_flight_q[7]

Flat timing (both levels' netlists and parasitics, the grade's constraints): setup +76.1 ps at SS and +255.7 ps at FF in the functional mode, worst path across the slice boundary +147.6 ps at SS (``desc3_ready`` into slice 3's descriptor port); hold +0.6 ps at FF and -7.0 ps at SS in both modes, on ``pt_in[23]`` to ``u_passthru.stage1_q[23]``. The slices' port registers stand within 16 ps of the mean clock arrival. The top alone read +6.4 ps of hold at SS on the same layout. In the flat run the port delays count from the mean over all 39,489 registers, whose clock arrives at 373.7 ps at SS, so the stage-1 flops at a third of the die's width see their input's hold reference move by the difference.

Coupling estimate
-----------------

The layout tool's coupling terms (no sign-off figure, since sign-off does not time crosstalk) took the trial's routed layouts well below zero:

.. code-block:: text

   trr_slice_1g  slow setup without  73.7 ps, with  -27.9 ps
   trr_slice_1g  fast hold  without   7.7 ps, with   -9.4 ps
   trr_slice_1g  slow hold  without  25.5 ps, with  -16.5 ps
   trr_1g        slow setup without  88.0 ps, with -275.7 ps
   trr_1g        slow hold  without   6.4 ps, with  -24.5 ps
   trr_1g        fast hold  without   5.9 ps, with  -19.0 ps

In the slice the worst coupling-aware ends are the merge's age order (``u_merge.older_pair[2]``, coupling -106 ps) and the list readers' counters and clock-gate enables (up to -188 ps), each behind one or two weak drivers whose nets run beside busy neighbours. At the top the return bus to slice 0, the furthest slice from the root in the spine's centre, loses about 450 ps on each bit (``ret_data[75]``, ``ret_data[3]``) and the tile pointers to slice 0 about 430 ps: the 256 return bits and the tile pointers run side by side in the spine and down the first channel, buffered every 60 to 80 um. Hold with coupling misses on the pass-through's first stage (about -20 ps on each of the 20 worst bits, -55 to -64 ps of coupling on the hold buffers after ``pt_in``) and on the slice's bank address pins.

Limits and plan
---------------

Without coupling, every class closes at both levels with the released floorplan, Vt rules and margins, and SLVT stays at 0.9% in the slice and 5.8% at the top against the 25% cap. The merge loop, the grade's main risk, has +86 ps at SS. Nothing in the trial asks for a restructuring of the RTL, a new floorplan or more SLVT, so none is planned.

What limits the grade is crosstalk and one flat hold end:

- Return fan-out and tile pointers to slice 0, list readers and merge age order: repair the routed layouts on coupling-aware timing, with the layout tool's cures of the nets that neighbours throw, and count the cells that this costs (SG-02).
- Pass-through stage-1 and bank-address hold: the same coupling-aware repair pads these ends, which also moves the flat SS hold end on ``pt_in[23]``.
- Slice boundary: the split stays at 560 ps outside each slice port. The flat boundary paths keep +147.6 ps at SS, so neither side needs a larger share.

Not run in this trial: sign-off, the own checks other than flat timing, and the coupling estimate of the released top (run separately on release 1.1's final database, run r23).
