r23: closure of the 1 GHz grade and the coupling estimate
==========================================================

Run r22 left three things open: coupling-aware timing well below zero at both levels, a flat hold miss on the top's input ports, and the questions that the review of r22's path classes raised (*Paracas-TRR design review*, Release 1.2 change, GR-01 to GR-08). Each attempt below rebuilt both grade levels from synthesis to GDS (``make final-1g``) and was judged on the flow's own final timing, ``make flat-timing-1g`` and the coupling estimate (``make crosstalk-slice-1g crosstalk-top-1g``). The last one is committed as 1f33d20.

Coupling estimate of the released top
-------------------------------------

The same estimate ran once on release 1.1's final top database and on the released slice (``make crosstalk-eco crosstalk-slice``, the layouts of run r21 rebuilt from commit ebc8351). These are the layout tool's figures, not sign-off's:

.. code-block:: text

   trr_error_clear  slow setup without 208.8 ps, with -16.8 ps
   trr_error_clear  slow hold  without  11.9 ps, with -21.4 ps
   trr_error_clear  fast hold  without   5.1 ps, with -18.7 ps
   trr_slice        slow setup without 111.9 ps, with  18.2 ps
   trr_slice        slow hold  without  21.0 ps, with -15.9 ps
   trr_slice        fast hold  without   6.7 ps, with -18.4 ps

At the 1.1 top the worst coupling-aware setup ends are clock-gate enables in the AXI vertex-request skid buffer of slice 3 (-16.8 ps, 323 ps lost to coupling, most of it on two nets ``_06942_`` and ``_10466_`` behind weak drivers) and the pointer cache's ``s_error_q`` (-4.0 ps). The worst hold ends are the pass-through's first stage (about -20 ps each, the hold buffers after ``pt_in`` taking 30 to 63 ps less), and at FF the cache macro's address pin ``u_ptr_cache.u_data_hi.u_macro/addr_in[4]`` (-18.7 ps). In the released slice the worst hold end with coupling is the bank address of ``u_bank0_high`` at FF (-18.4 ps). Sign-off does not time crosstalk, so none of these fails a check, and the README lists them as a known weakness of the 800 MHz part.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - slice: SS setup, FF hold, with coupling
     - top: SS setup, FF hold, with coupling
     - flat hold, FF / SS
     - routed cells, slice / top
   * - r22
     - released settings
     - +73.7, +7.7; -27.9, -9.4
     - +88.0, +5.9; -275.7, -19.0
     - +0.6 / -7.0
     - 23,176 / 22,882
   * - A1
     - routed repair on coupling-aware timing with cures, margins 10 ps setup and 5 ps hold
     - +40.9, +8.7; +13.6, +5.1
     - +76.0, +9.3; +12.8, +5.1
     - not run
     - 24,882 / 26,448
   * - A2
     - routed hold margin 0
     - +52.1, +4.2; +13.6, +0.2
     - +96.1, +3.2; +38.2, +0.1
     - -19.1 / -9.8
     - 24,701 / 25,789
   * - A3
     - A2 with the routed repair's clock-tree moves left out at the top
     - as A2
     - as A2, to the picosecond
     - not run
     - as A2
   * - A4
     - slice synthesized for area at high effort; each slice's clock pin delayed by 1, 3, 3 and 3 buffers
     - +43.4, +9.3; +16.3, +0.6
     - +54.8, +5.5; +20.5, +0.2
     - +5.5 / +24.6
     - 24,129 / 25,014
   * - A5
     - slice budgets split by interface (620 ps for the raster ports, 700 ps for ``tile_ready``)
     - +48.0, +9.0; +12.2, +0.6
     - +99.8, +7.7; +19.4, +0.2
     - +7.7 / +22.7
     - 24,211 / 24,471

Cause and fix
-------------

Coupling. In A1 the routed repair timed with the coupling terms alone and cured the nets that neighbours throw. At the top it found 789 nets into or over the slices that needed sharper edges and buffered 742 of them, put 804 hold buffers on the pass-through and AXI capture ends, and 1,070 buffers on late paths, mostly the return bus and tile pointers to slice 0. The tool reported that 280 of the hold ends met hold and missed only the 5 ps margin, which under coupling-aware timing is paid twice, so A2 set the routed hold margin to 0, which saved about 670 cells at the top and 180 in the slice.

Flat hold. A2 failed flat hold at 457 ends at FF: 246 AXI read-data capture registers, 159 pass-through stage-1 flops and 34 job skid registers. The top's sign-off and its repair count port budgets from the mean clock arrival over the top's own registers, but flat timing counts them over all 39,489 registers, 32,440 of them in the slices. In A2's layout the top's registers, most of them behind clock gates, arrived at 264.2 ps at FF, and the slices' at 218.0 to 248.5 ps, so the flat reference sat 22 ps earlier than the top's own and the input ports' hold moved by that much::

   hold  m_axi_rdata[197] -> u_axi_read.rcap_data_q[197]   (flat, FF)
         input external delay at 203.0 ps, the early arrival of u_slice2/u_param_buffer.joined[10]
         capture clock 264.5 ps, uncertainty 8.0 ps, hold time 6.1 ps, slack -19.1 ps

A3 tested whether the routed repair had moved the slices' clock pins. It had not: with the moves left out the layout came out the same to the picosecond. The tree builder balances each slice pin by the insertion delay of the slice's timing view, but sets the gated registers of the top later than that. A4 delays each slice's clock pin by a chain of clock buffers (one for slice 0, three for the others), which put the slices' registers at 243.9 to 277.6 ps at FF against the top's 263.2 ps, and flat hold passed.

Utilization. The trial placed the slice at 53.2%, 1.2 points above its 52% floorplan, which fails ``make check-utilization-1g`` (GR-01). Area recovery after placement moved it to 53.0% but changed a scan chain's buffering, which the chain ordering could no longer trace, and giving placement's spare slack to area cost 44 ps for 0.1 points. Synthesis with the area goal at high effort placed it at 52.98%, with more setup in hand at placement (+78.7 ps against +70.4 ps).

Slice budgets. The flat paths across the slice edge show how long the top's side takes for each group of ports. The raster ports take up to 576 ps (``prm_rsp_data``, through the south strip to the port budget of 448 ps), ``tile_ready`` takes 663 ps into the walker's dispatch, and every other port at most 503 ps. With a single 560 ps split a slice could use its whole share on these ports and break the top (GR-03). A5 gives the raster ports 620 ps and ``tile_ready`` 700 ps outside the slice, and the slice's own sign-off holds the SDC to these figures.

Figures of A5
-------------

.. code-block:: text

   slice  placed 52.98%, routed 56.2%, 24,211 cells, SLVT 3.4%
   slice  routed repair: 1,482 cells, of which 1,391 buffers for slew and cures, 21 hold buffers
   top    routed 24,471 cells of its own, SLVT 7.4%
   top    routed repair: 1,336 cells, of which 849 buffers on nets into or over the slices, 160 hold buffers, 294 setup buffers
   flat   setup +75.3 ps (SS), hold +7.7 ps (FF), +22.7 ps (SS), across the slice edge +145.5 ps (SS) and +16.0 ps (FF hold)
   coupling estimate (layout tool)
     trr_slice_1g  slow setup without  48.0 ps, with 12.2 ps   (prm_rsp_data[56], 64 ps of coupling)
     trr_slice_1g  fast hold  without   9.0 ps, with  0.6 ps   (u_param_buffer.joined[36])
     trr_1g        slow setup without  99.8 ps, with 19.4 ps   (pt_out[273], 144 ps of coupling)
     trr_1g        fast hold  without   7.7 ps, with  0.2 ps   (u_passthru.stage1_q[279])

Worst setup slack of each class at SS, routed, without coupling (``scripts/path_classes.tcl``):

.. code-block:: text

   slice  merge_loop         95.6 ps  g_list[1].u_list_reader.read_select[3] -> u_merge.next_single[1]
   slice  merge_output      303.2 ps  u_merge.head_valid[1] -> u_desc_port.out_data[49]
   slice  bank_read         159.7 ps  u_param_buffer.g_bank[1].stage_read[0] -> u_bank1_low.u_macro/wd_in[62]
   slice  param_read_port    58.5 ps  prm_req_valid -> u_param_buffer.u_request.count[1]
   slice  list_readers       88.3 ps  g_list[0].u_list_reader.entry_addr[1] -> entry_addr[35]
   slice  vertex_fetch       79.7 ps  u_vertex_fetch.busy[25] -> u_vertex_fetch.crosses
   slice  input_ports        45.5 ps  rst_n -> u_vertex_fetch.g_tag[15].u_gate.u_icg/ENA
   slice  output_ports      107.1 ps  u_param_buffer.rsp_data[56] -> prm_rsp_data[56]
   top    return_fanout     274.2 ps  u_return_bus.ret_data_q[57] -> u_slice0/ret_data[57]
   top    axi_inputs        179.4 ps  m_axi_arready -> u_axi_read.u_ar_skid.u_spare_gate.u_icg/ENA
   top    axi_outputs       216.7 ps  u_clk_reset_sync.stage2 -> m_axi_rready
   top    passthru          181.3 ps  u_passthru.stage2_q[273] -> pt_out[273]
   top    passthru_in       167.7 ps  pt_in[44] -> u_passthru.stage1_q[44]
   top    cache             100.3 ps  u_ptr_cache.u_tag_skid.main_data_q[47] -> u_ptr_cache.u_tag_skid.u_main_gate.u_icg/ENA
   top    walker            108.9 ps  job_valid -> u_walker.u_job_skid.u_spare_gate.u_icg/ENA
   top    to_slices         161.5 ps  desc0_ready -> u_slice0/desc_ready
   top    from_slices       169.8 ps  u_slice2/scan_out[5] -> scan_out[21]

The merge loop class now starts in the list readers as well, since the oldest head's selection reads their FIFO state (GR-05).

Left open
---------

- At global routing the return bus to slice 0 keeps +122.3 ps at the kit's wire resistance and -9.1 ps at the references' resistivity (A2 and A3 read +62.7 ps, A1 -25.5 ps). The routed repair that follows works on the coupling-aware timing of the kit's wires, and the references' figure is not read again after it.
- The top holds 24,471 routed cells of its own, over twice the plan's estimate of 12,000. The size check of sign-off counts the synthesized netlist (15,602 cells), so no check fails, but the cures and the clock delays cost the top about 1,600 cells over the trial.
- The coupling-aware repair can only be bounded by end, not by net: the layout tool cures every net it finds thrown by its neighbours. Hold with coupling keeps 0.2 ps at the top and 0.6 ps in the slice, since the routed hold margin is 0.
- The slices' clock delays are counts of buffers from A2's measurement. Flat timing checks the balance on every build, but a change of the top's tree can move it again.
