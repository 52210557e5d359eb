r43: release 1.6's recorded sign-off
====================================

Release 1.6's layouts of run r42 went through the recorded sign-off of both configurations, on CPUs 0 to 3 at four threads. Two of its runs failed on the top, each cured in the revision's own top flow, and the slice's row stands from the first.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - slice
     - c29bf56
     - ``make signoff-lp SIGNOFF_ARGS=--record``, slice part
     - SIGNOFF PASS ``trr_slice_lp``, 29 checks, ``power_mw`` 15.121, setup +180.8 ps, hold at FF +8.8 ps; row kept
   * - top, first
     - c29bf56
     - the same, top part
     - ``electrical`` failed: ``u_axi_read.err_addr_q[144]`` and ``[125]``, slew 333 ps on ``SE`` against 320 ps at SS in both modes; ``power_mw`` 78.275
   * - top, second
     - e04900d
     - ``signoff run signoff/trr_lp.toml --record``, then the withdrawn-shape check and ``make own-checks-lp``
     - SIGNOFF PASS, 31 checks; own check ``flat-timing-lp`` failed, hold at FF -1.3 ps at ``u_passthru.stage1_q[28]`` in both modes
   * - top, released
     - 934a72a
     - as the second
     - SIGNOFF PASS, 31 checks, and every own check passed; row kept (commit 59c2f06)

Slew on the scan enable
-----------------------

Two of the top's ``err_addr_q`` flops were placed in the strip south of the slices, and their ``SE`` pins hung on a net of 45 scan enables spread over 110 x 170 um. The released clock stage strengthens the scan enable tree by walking it from ``scan_en`` through buffers, but placement's repair had started the tree with an inverter pair (``rebuffer1``, INVx1), so the walk kept nothing (``clock: 0 scan enable buffers set to BUFx12f_ASAP7_75t_L and kept``), and ``scan_en`` is constant in both modes, so no repair saw the slew. The revision's top clock stage now walks the tree through inverters too, sizes them to INVx8 and buffers to BUFx12f and keeps them, and gives every scan enable farther than 40 um from its driver a kept buffer for each 40 um square (166 cells kept, 70 buffers added). ``electrical`` then passed.

Flat hold at the pass-through
-----------------------------

Flat timing of both levels together read the pass-through's first stage 7 ps worse in hold at FF than the top alone, at -1.3 ps. The revision's top repairs hold with coupling to 6 ps in place of the release 1.3 target of 3 ps. The repair added 575 cells in place of 401, and flat timing passed.

.. code-block:: text

   flat: FAIL  hold WNS -1.3 ps, TNS -1.3 ps
   u_passthru.stage1_q[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  255.39  254.05   -1.34 (VIOLATED)
   (after)
   flat: pass  hold WNS 3.5 ps, TNS 0.0 ps
   flat: PASS  FF func

Results
-------

.. code-block:: text

   SIGNOFF PASS trr_slice_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trr_lp: 31 passed; not applicable: antenna, rebuilt, record
   figures: ... power_mw=78.312 period_ns=1.25 setup_slack_ns=0.22324 hold_slack_ns=0.006556 ...
   own power: PASS  17.83 mW outside u_slice0 to u_slice3, bound 18.4 mW
   own power: release 1.5's top fails the check, as it must
   utilization: pass  placed 53.0% is within 1.0 points of 52.0%
   scan: PASS  trr, every one of 40 chains shifts
   four_state: PASS  no control output unknown after reset in 3 seeds
   route: PASS every long route keeps setup slack at reference wires, worst 243.0 ps (8 s)
   withdrawn shape check: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r40, r41)
     - release 1.6
   * - power, slice / top / top outside its slices
     - 22.91 / 111.27 / 19.69 mW
     - 15.12 / 78.31 / 17.83 mW
   * - sign-off setup at SS, slice / top
     - +120.0 / +230.8 ps
     - +180.8 / +223.2 ps
   * - sign-off hold at FF, slice / top
     - +7.7 / +8.0 ps
     - +8.8 / +6.6 ps
   * - flat timing, setup SS / hold FF / hold SS
     - +111.7 / +8.4 ps /
     - +200.7 / +3.5 / +2.4 ps
   * - coupling estimate, top: setup SS / hold SS / hold FF
     - +20.5 / +4.3 / +3.0 ps
     - +34.0 / +7.5 / +6.2 ps
   * - coupling estimate, slice: setup SS / hold SS / hold FF
     - +16.1 / +14.3 / +3.3 ps
     - +85.3 / +7.8 / +3.0 ps
   * - static IR drop, slice / top
     - 0.25% / 1.30%
     - 0.15% / 0.86%
   * - routed cells, slice / top (spares and ties)
     - 23,339 (392) / 24,356 (938)
     - 23,033 (434) / 24,494 (966)
   * - SLVT share, slice / top / block
     -
     - 1.0% / 1.5% / 1.1%
   * - long routes at the references' resistivity, return bus to slice 0 / pass-through
     - +377.2 / +206.5 ps
     - +389.9 / +243.0 ps

The views were written and read back (``make check-views-lp``), and the layout tool's coupling estimate met the targets at both levels in both modes (``make crosstalk-lp``). Not run here: the release run from a clean clone, which is run r44.
