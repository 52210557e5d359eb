r29: coupling culprits of the 800 MHz layouts
==============================================

Release 1.3 starts from the released slice (``build/trr_slice/final``) and release 1.1's top (``build/trr_error_clear/eco``), rebuilt at commit 4d2852c. ``make crosstalk-start`` timed both in both modes with the layout tool's coupling terms and listed the worst 50 ends of each check, each with the nets that cost its path most. These are the layout tool's figures; sign-off does not time crosstalk. The figures match run r23's to the tenth of a picosecond.

.. code-block:: text

   level              mode   setup SS without / with   hold SS without / with   hold FF without / with
   trr_slice          func   +111.9 / +18.2 ps          +21.0 / -15.9 ps          +6.7 / -18.4 ps
   trr_slice          shift  (7.06 ns slack)            +21.0 / -15.9 ps          +6.7 / -18.4 ps
   trr_error_clear    func   +208.8 / -16.8 ps          +11.9 / -21.4 ps          +5.1 / -18.7 ps
   trr_error_clear    shift  +503.6 / +282.3 ps         +11.9 / -21.4 ps          +5.1 / -18.7 ps

Shift mode adds no end of its own: its 50 worst hold ends are func's, and its setup has over 280 ps in hand with coupling. Under 0 ps with coupling stand 60 hold ends and no setup end in the slice, and 193 hold ends and 2 setup ends at the top.

Classes
-------

Each culprit net was read back from the routed database (driver, loads, routed length). Four classes cover every end of the four lists.

Weak driver on a long net, at the top's setup ends. The two failing ends and the next 48 share a handful of nets:

.. code-block:: text

   setup 1 slow u_axi_read.g_vreq[3].u_vreq_skid.u_spare_gate.u_icg/ENA with -16.8 ps, without 306.0 ps, coupling -322.8 ps;
           most: _06942_ -140.6 ps, _10466_ -100.6 ps, _10470_ -31.6 ps
   setup 2 slow u_ptr_cache.s_error_q$_DFF_P_/D with -4.0 ps, without 336.4 ps, coupling -340.4 ps;
           most: _10484_ -178.8 ps, _07006_ -108.8 ps, _15832_ -17.8 ps
   net _06942_: driver u_axi_read.g_vreq[3].u_vreq_skid.main_valid_q SDFHx1, loads 4, 85.9 um
   net _10466_: driver _18758_ INVx1, loads 6, 78.2 um
   net _10484_: driver _18775_ FAx1, loads 1, 32.4 um
   net _07006_: driver u_ptr_cache.s_read_q SDFHx1, loads 4, 70.2 um

The slice's setup ends keep at least 18.2 ps with coupling. Its worst, ``prm_rsp_data[46]``, is of the same class (an SDFHx1 register on 98.5 um), but has the room, so the slice gets no setup change.

Hold path whose delay is mostly wire. Every pass-through stage-1 end of the top (179 of its 193 failing hold ends) is fed by a hold or repair buffer that drives 50 to 135 um of wire to the register, so the hold delay lies in the wire that a neighbour hastens:

.. code-block:: text

   hold 1 slow u_passthru.stage1_q[189]$_DFF_P_/D with -21.4 ps, without 46.2 ps, coupling -67.6 ps; most: net246 -63.0 ps
   net net246: driver rebuffer246 HB1xp67, loads 1, 102.4 um
   net net5212: driver input5212 BUFx2, loads 1, 135.5 um

The slice's tile and request ports are alike: each port's input buffer, which is an HB1xp67 delay cell (``input1125``), drives 58 to 76 um to the two tile registers of a bit, and 28 of the slice's 60 failing ends are these registers' D or scan inputs.

Hold into a macro through logic on long wires, at FF. The slice's bank addresses and enables (20 ends) come through OA331x1 and OA21x2 gates on 49 to 92 um of wire; the top's cache macros (9 ends) through an INVx2 and a hold buffer on 40 to 50 um. Their coupling costs 27 to 39 ps at FF.

Scan and short internal paths. The rest are scan inputs (``g_tile[1].data[152]/SI``, ``u_creq_port.out_data[26]/SI``, five in the cache's tag words and skid at the top) and a few slice registers (``free_slot_q``, ``tile_done``, ``free_valid_q``, six request entries), each with one culprit net.

No clock net is among the nets that cost any listed path, so the repair keeps clock nets out. The estimate charges a net its whole coupling without naming the aggressor, so a long parallel run beside a same-direction neighbour shows up as a long net: the four setup culprits above are that or a weak driver, and are fixed at the driver. No net needed wider spacing or another layer once those drivers were fixed (run r30), so no non-default rule was set.

Goals
-----

The goals of the configurations follow from these lists: one delay cell for each hold end under the 3 ps target (the ends under 0 ps and about a quarter more), a second cell for up to a tenth of them, and one buffer or size change for each setup culprit driver. Each change touches about two nets, and the router moved about 2.5 nets for each touched net in release 1.1's change (2,073 for 847), so nets rerouted are bounded at that rate with some room.

.. list-table::
   :header-rows: 1

   * - goal
     - ``trr_slice_si``
     - ``trr_si``
   * - cells added, at most
     - 100 (60 ends)
     - 300 (193 ends, 2 setup ends with up to 10 culprit drivers)
   * - cells resized, at most
     - 10
     - 20
   * - cells moved, at most
     - 10
     - 20
   * - nets rerouted, at most
     - 500
     - 1,500

Note that the repair script ran once on both levels (run r30, trial T0) before these goals were written, so the goals were not set blind to its first counts (61 and 207 cells); they are derived from the lists above, not from those counts.
