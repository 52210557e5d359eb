r42: release 1.6 layouts, the macro gates on the tree
======================================================

Release 1.6 builds release 1.5's function from RTL with a clock gate in each ``trr_sram_256x64`` wrapper (``lp/01_macro_clock_gate.patch``). This run took both levels from synthesis to GDS several times, on CPUs 0 to 7 at four threads, and settled how the macro gates go onto the tree, where they stand, which pins the slice keeps and how the slice stays inside its utilization check. The figures of the macro clocks come from ``scripts/macro_clocks.tcl`` (``make macro-clocks-lp``), which reads each macro's clock arrival at both corners and the worst hold of its inputs at FF on the extracted layout.

Macro clock arrival
-------------------

The released clock stage hangs each SRAM clock pin on the nearest register leaf of its old net. Behind a gate that net is the gate's output, with no register below it, so that step stops, and the bare-gate buffering would put a buffer behind each gate. The revision's clock step (``flow/lp_clock.tcl``, sourced by the revision's settings in its clock stage alone) takes each macro gate off the tree instead, hangs it a set number of levels above the register leaf nearest its macro, and leaves it out of the bare-gate buffering.

.. list-table:: Clock arrival at the macro clock pins (ps) and worst input hold at FF (ps)
   :header-rows: 1

   * - attempt
     - gate
     - level above the leaf
     - slice SS / FF
     - cache SS / FF
     - result
   * - release 1.5 (final layouts)
     - none
     - on the leaf
     - 258 to 262 / 135 to 139, hold +18.5 to +24.8
     - 391 to 396 / 203 to 208, hold +31.5 to +32.6
     -
   * - 1 (clock-stage estimate)
     - ICGx1 as written
     - 1
     - 359 to 360 / 172 to 174
     -
     - about 100 ps late at SS: the ICGx1 takes that long to drive the macro's 25 fF clock pin, and hold repair added 377 cells at the clock stage against the released slice
   * - 2 (clock-stage estimate)
     - swapped to ICGx4
     - 1
     - 268 to 269 / 137 to 139
     -
     - as the released slice at the same stage (271 to 280 / 143 to 152), and 11 fewer cells than it
   * - 3 (final)
     - ICGx4
     - 1 in the slice, 1 at the top
     - 255 to 260 / 129 to 132, hold +17.5 to +22.9
     - 447 to 448 / 227 to 229, hold +23.0 to +25.3
     - the cache's clocks 51 to 56 ps late at SS
   * - 4 (final)
     - ICGx4
     - 1 in the slice, 2 at the top
     - as 3
     - 405 to 409 / 206 to 211, hold +17.3 to +20.7
     - taken
   * - released (final, commit 4c4e9c8)
     - ICGx4, placed at the floorplan
     - 1 in the slice, 2 at the top
     - see run r43
     - see run r43
     -

Pins
----

The first sign-off of the slice (attempt 3's layout, ``--out build/signoff/trr_slice_lp.a1``) failed ``frozen``: the released floorplan's pin placer orders the pins by the netlist, which the gates change, so 764 pins moved and 743 changed order against release 1.4's slice. Every other check passed, ``power_mw`` 15.104.

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 90 s
           fail pins: 764 changes: creq_addr[0] (was M5 69.744 146.256 69.768 146.34, is M5 59.952 146.256 59.976 146.34) ...
           fail pin_order: 743 changes: clk (was top edge after ret_data[71], is top edge after ret_data[11]) ...

The revision's slice floorplan (``flow/trr_slice_lp_route/floorplan.tcl``) now runs the released floorplan and then places every pin from ``constraints/trr_slice_pins.csv``, written by ``constraints/write_slice_pins.py`` from release 1.4's routed slice. ``frozen`` then passed at both levels (``--only frozen``).

Utilization
-----------

The released slice places at 53.048% (``make check-utilization`` reads the summary's 53.0%, within one point of 52%). The revision adds four ICGx1 cells (1.05 um2) to a slice at that edge.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - placed
     - check
   * - A
     - gates placed at their macro pins by the clock step
     - 53.088%
     - fails (53.1%)
   * - B
     - gates placed at their macro pins in the floorplan and held through placement (``flow/lp_gates.tcl``), as the plan asks
     - 53.051%
     - fails (53.1%): the cells outside the gates came out 0.57 um2 smaller than the released slice's, and the gates add 1.05 um2
   * - C
     - as B, with the slice synthesized for area at high effort, as the 1 GHz slice is
     - 53.011%
     - passes (53.0%)

Equivalence
-----------

With the macros compared at their pins, the synthesized netlists do not prove against release 1.5's RTL: the checker reports the four gated ``u_macro.clk`` pins of the slice as the points that differ, with the gates as registers without a partner, both with the default settings and with clock gates taken as enables. No choice of the checker's makes a macro's clock pin equal to a gated one. ``make equivalence-lp`` therefore first checks in each netlist that every macro's clock comes from a gate enabled by that macro's own ``ce_in`` with ``scan_en`` on its test enable, then proves a copy in which each macro is clocked from its gate's input and the gates are gone. Both levels pass. The gate check fails on a copy whose first gate takes the write enable (``make macro-gates-bad``).

.. code-block:: text

   eqcheck: Found difference for PO: u_param_buffer.u_bank0_low.u_macro.clk (index 0)
   eqcheck: Verdict: NOT-EQUIVALENT (exit 1)
   macro gates: 4 macros clocked by a gate on their own ce_in with scan_en on its test enable, bypassed in build/trr_slice_lp_route/bypass/synth.v
   equivalence: PASS
   macro gates: 2 macros clocked by a gate on their own ce_in with scan_en on its test enable, bypassed in build/trr_lp_route/bypass/synth.v
   equivalence: PASS
   macro gates: FAIL  \u_param_buffer.u_bank0_low.u_macro: gate \u_param_buffer.u_bank0_low.u_gate.u_icg is enabled by _08456_, not by ce_in _08458_

First recorded sign-off
-----------------------

``make signoff-lp SIGNOFF_ARGS=--record`` on the layouts of commit 5ee4a25 (gates placed by the clock step, default synthesis) gave SIGNOFF PASS for ``trr_slice_lp`` (29 checks, ``power_mw`` 15.104) and ``trr_lp`` (31 checks, ``power_mw`` 78.032, setup +209.4 ps, hold +8.0 ps). Its own checks stopped at the utilization check (53.1%), and its rows were not kept. The top's power outside its slices was 17.62 mW against the bound of 18.4 mW.

Not checked here: the whole sign-off of attempts B and C before the recorded run of r43.
