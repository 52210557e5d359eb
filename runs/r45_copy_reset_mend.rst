r45: configuration copy across rst_n, mended in releases 1.2 and 1.5
====================================================================

After ``rst_n`` alone, the configuration copy of every released top could land with values from before or during the reset. The ``pclk`` side of ``trr_cdc_handshake`` kept its copy request up until it saw an acknowledge, started a copy while it saw the ``clk`` side in reset (``configured_p`` low), and the ``clk`` side took any request that was high when it left reset. A copy in flight at a 2-cycle pulse was taken twice, and one started during a long reset carried the values of that moment. The status handshake had the same shape, and ``stat_data_q`` reset while the ``pclk`` side could be taking it.

Mend
----

The mend (``eco/copy_reset_rtl.patch``) changes ``trr_cdc_handshake`` alone and is applied after the own patches of release 1.2 and release 1.5. Three versions were run against the locked bench of release 1.5 (``signoff run signoff/trr_error_overflow.toml --only design,bench``):

.. list-table::
   :header-rows: 1

   * - version
     - rule after ``rst_n``
     - locked bench
   * - 1 (75d71af)
     - the ``clk`` side drops the first copy request and the first status request, whatever they are
     - 0 of 12 runs: the first status read after every reset took one more round trip, ``APB read of 010 took 9 wait states, more than 8``
   * - 2
     - the ``clk`` side arms only once it has seen the synchronized request low; a status request seen before that is dropped and the ``pclk`` side asks again
     - 11 of 12: ``+test=error_clear`` ``rst_n before the clear can act: clear write took 10 wait states, more than 8`` and ``completed 105.48 ns after rst_n rose``
   * - 3 (34903fb)
     - as 2, but the dropped status request ends its access with ``apb_pslverr`` = 1, without answer or clear
     - 12 of 12, and 12 of 12 on release 1.2's sources

The arming point is two ``clk`` edges after the request synchronizers leave reset, when their outputs first show the ``pclk`` side's request. A request already high then was raised before or during the reset, and one that rises later carries a snapshot taken after the ``clk`` side left reset. ``stat_armed_q`` crosses to ``pclk`` in the acknowledge synchronizer and rises only while the acknowledge is low or falling, so it is settled whenever the ``pclk`` side can take an answer. ``stat_data_q`` no longer resets.

Test
----

``eco/copy_reset_tb.patch`` extends ``+test=reset_clk`` with sweeps of ``rst_n`` over configuration copies in flight and over cut status accesses, one trial for each ``clk`` cycle of offset. It checks ``job_ready`` on every ``clk`` edge from R0 against the APB registers at R2, the header line of the first job after the reset, and the wait states, completion time and data of cut reads of ``TILES_DONE`` and writes to ``ERROR_CLEAR``.

.. list-table::
   :header-rows: 1

   * - sweep
     - ``rst_n``
     - failing trials without the mend, 800 MHz / 1 GHz
   * - ``RET_WAIT`` then ``CTRL`` = 0 with the copy in flight
     - 2 cycles
     - 9 of 33 / 13 of 41
   * - ``CTRL`` = 0 inside the reset, after a ``RET_WAIT`` write
     - 40 cycles
     - 17 of 17 / 21 of 21
   * - ``CTRL`` = 0 or a new base inside the reset
     - 80 cycles
     - 23 of 26 / 22 of 26
   * - ``REGION_BASE`` written in halves
     - 2 cycles
     - 9 of 49 / 13 of 61

.. code-block:: text

   disable during a copy, rst_n of 2 cycles falling at 1.40 ns from the completion: job_ready 1 on 17 edges from R7 with CTRL.enable 0
   region base in halves, rst_n of 2 cycles falling at 1.40 ns ...: header line read from 0073303040, expected 9873303040

With the mend all twelve runs pass on both sources. The first copy lands at most 7.19 ``pclk`` cycles after ``rst_n`` rises (R2 + 55 ``clk`` edges) at 800 MHz and 6.95 at 1 GHz, against the bound of 9 cycles derived in *Paracas-TRR interface*, Resets. Cut accesses took at most 4 wait states and ended at most 4.73 ``pclk`` cycles after ``rst_n`` rose. A copy of the mended RTL with ``copy_armed_q`` held at 1 fails all four copy sweeps. The cut-access checks pass on the released handshake too, so they hold the mend's status behaviour but do not catch the fault. The 80-cycle sweep takes every third cycle of the reset, and ``+test=reset_clk`` now runs for 2.4 to 4.2 s (all twelve runs 7 to 11 s).

Layouts
-------

The mend adds six flops to the top (``request_valid_q``, ``copy_armed_q``, ``stat_armed_q`` and a fifth bit of the acknowledge synchronizer), so both tops were laid out again from their RTL.

Release 1.5's top is now built by ``trr_error_overflow_route`` (the released top stages with release 1.4's floorplan, pins and settings on release 1.4's slices) and ``trr_error_overflow`` (the crosstalk repair of release 1.3 and the spares of release 1.4). A preliminary sign-off of its first layout, without the function checks, failed ``electrical`` alone:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst u_return_bus.ret_valid_q[1]$_SDFF_PP0_/SE 0.336 ns (at most 0.32)

As on release 1.6's top, the scan enable tree had a kept BUFx12f driving scan enables spread far from it. The top's clock stage now keeps the tree through its inverters and buffers its far loads (``flow/scan_enable.tcl``, shared with release 1.6), after the released stage, whose own walk had already kept 110 buffers; the shared walk now leaves those alone. Rebuilt from the clock stage twice, the layout came out identical. The recorded sign-off of that second layout failed ``electrical`` on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst scan_enable_split11431/A 0.3516 ns (at most 0.32)

That buffer drove five scan enables in the strip south of the slices, 155 um from its driver north of them. Release 1.5's setting ``scan_enable_repeat`` now drives every far-load buffer more than 80 um from its driver through a repeater halfway (ten repeaters), release 1.6 keeps its layout, and ``electrical`` passed on the third layout. The run was stopped at that failure and restarted on the third layout, while a separate run of ``bench``, ``coverage``, ``mutants`` and ``faults`` passed on the RTL.

Release 1.2's top ran its released stages again on the mended sources, with the grade slices unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5, metal-only (r40)
     - 1.5, mended
     - 1.2 (r27, r28)
     - 1.2, mended
   * - flow setup SS / hold FF after spares or routing
     - +230.8 / +8.0 ps (sign-off)
     - +209.8 / +8.9 ps
     - +112.2 / +7.4 ps (sign-off)
     - +113.5 / +6.1 ps
   * - coupling estimate, setup SS / hold SS / hold FF, func
     - +20.5 / +4.4 / +3.0 ps
     - +16.2 / +4.1 / +3.0 ps
     - 
     - +7.6 / +2.1 / +0.2 ps
   * - flat timing, setup SS / hold FF
     - +111.7 / +8.4 ps
     - +111.7 / +8.6 ps
     -
     - +75.3 / +6.1 ps
   * - long routes at the references' resistivity, worst
     - pass-through +206.5 ps
     - pass-through +193.5 ps
     -
     - pass-through +117.2 ps
   * - top cells (targets check), SLVT share
     - 24,356
     - 24,601, 3.2%
     -
     - 25,799, 12.6%

The coupling and flow figures are the layout tool's; sign-off's figures follow.

Sign-off
--------

Each sign-off ran alone in the working build, on CPUs 0 to 3 or 8 to 11 at four threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - slice 1.4
     - 97c4607
     - ``signoff run signoff/trr_slice_spare.toml``
     - SIGNOFF PASS, 30 checks, record compared
   * - slice 1.2
     - 34903fb
     - ``signoff run signoff/trr_slice_1g.toml``
     - SIGNOFF PASS, 29 checks, record compared
   * - 1.5 top, first layout
     - bfb443e
     - preliminary, every check but the function checks, own ``--out``
     - ``electrical`` failed, 17 scan enable pins
   * - 1.5 top, second layout
     - db022e6
     - ``make signoff-overflow SIGNOFF_ARGS=--record``
     - stopped at ``electrical``, one pin
   * - 1.5 top
     - 57b4f21
     - the same
     - SIGNOFF PASS, 31 checks; withdrawn shape and every own check pass; row in 017b53f
   * - 1.2 top
     - 017b53f
     - ``signoff run signoff/trr_1g.toml --record``, the withdrawn-shape check and ``make own-checks-1g``
     - SIGNOFF PASS, 29 checks; withdrawn shape and every own check pass; row in 21f8270

.. code-block:: text

   SIGNOFF PASS trr_error_overflow: 31 passed; not applicable: antenna, rebuilt, record
   figures: ... power_mw=111.08 period_ns=1.25 setup_slack_ns=0.22986 hold_slack_ns=0.008362 ...
   SIGNOFF PASS trr_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=139.46 period_ns=1 setup_slack_ns=0.11726 hold_slack_ns=0.005784 ...
   scan: PASS  trr, every one of 40 chains shifts
   flat: pass  setup WNS 111.7 ps, TNS 0.0 ps
   flat: pass  hold WNS 8.6 ps, TNS 0.0 ps
   route: PASS every long route keeps setup slack at reference wires, worst 193.5 ps (7 s)
   spare: pass  every logic cell within 50 um of each spare type, late-change cells within 30 um

Release 1.5's views were written and read back (``make check-views-overflow``: block, func and shift pass). ``make equivalence-grade`` proves the grade top against release 1.1's RTL with the mend, and the metal-only change trial of release 1.4 still passes its ``frozen`` check.

Not run: the release run of all twelve configurations from a clean clone, and the gate-level runs of the new test outside sign-off's ``gatesim``.
