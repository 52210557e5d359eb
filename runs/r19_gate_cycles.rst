r19: why the top's final netlist ends bench runs at other cycles than the RTL
===========================================================================

Run r15 left open why the top's final netlist ends some testbench runs at other cycle counts than the RTL, while the slice's netlists and the top's synthesized netlist do not. The cause is in the testbench, not in the design: the netlist gets other stimulus than the RTL, and behaves the same on the same stimulus.

What was run
------------

``signoff run signoff/trr.toml --only gatesim`` on the released layouts (22 of 22 items pass), then the RTL, synthesized and final benches of that check built again by hand from the check's own command files, with a probe bound to ``trr`` that prints every port at each falling ``clk`` edge. The traces were compared cycle by cycle.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized netlist
     - final netlist
   * - ``+test=contention``
     - 5,121
     - 5,121
     - 5,225
   * - ``+test=errors``
     - 7,949
     - 7,949
     - 8,125
   * - ``+test=cache``
     - 9,721
     - 9,721
     - 9,561
   * - ``+test=random +seed=1``
     - 5,717
     - 5,717
     - 5,557

Each netlist gives the same count from all four start states (three random starts and all ones), and the RTL gives 5,121 in ``+test=contention`` from seeds 1 and 2, all ones and all zeros. The start state therefore does not move the count.

Cause
-----

The four raster models, the L2 model, the job source and the pass-through source all draw from the one ``$urandom`` stream of the simulation. At each ``clk`` edge they run in the order in which the simulator scheduled their processes, which the language leaves free. The simulator's build with the final netlist runs the raster models in the order 1, 3, 0, 2, and the RTL and synthesized builds run them 0, 1, 2, 3, as their generated schedules show. The same random numbers then go to other slices.

In ``+test=contention`` with seed 1, reset ends at cycle 26. At cycle 31, the first cycle in which the raster models draw, ``prmN_req_addr`` and ``prmN_free_slot`` carry the same four pairs of values in both runs, handed to other slices (RTL: 0bc/08, 177/0f, 02a/1f, 0f8/05 on slices 0 to 3; final: 02a/1f, 0bc/08, 0f8/05, 177/0f). From cycle 34 the parameter reads go to other addresses, at cycle 417 ``prm0_req_ready`` is the first output that differs, and from there the draw counts differ, so every other process's stream shifts too. ``+test=errors``, ``+test=cache`` and ``+test=random`` show the same swap at cycle 31. No register without reset, SRAM contents, scan input or clock gate is involved. Before cycle 31 the traces differ only in ``scan_out`` and in ``prmN_rsp_data`` while ``prmN_rsp_valid`` is 0, from SRAM start contents that the simulator draws per instance path.

Verdict and change
------------------

Harmless, and not a fault of the design. The testbench of release 1.1 gives each process its own random stream, drawn from a small generator of its own that is seeded from ``+seed`` and the test name, so the order in which processes run no longer decides what they draw. The change is a testbench patch under ``eco/``, so the released testbench still runs unchanged on the released design. With it, the RTL, the synthesized netlist and the final netlist end every one of the 11 released runs at the same cycle from several start states, and every figure that the runs print is equal between them. The stimulus is new, so the figures move: ``bench_cycles`` goes from 3,483 to 3,374, the largest contended parameter read in ``+test=contention`` from 16 to 18, and the throughput stays at 4.000 primitives a cycle.

Not checked: the slice configuration's gate-level runs with the new streams (they passed before and were not compared cycle by cycle), and other races between bench processes that share variables written with blocking assignments, of which none showed in these builds. The registers without reset were cleared by the evidence above (equal runs from zeros, ones and random starts), not by reasoning through each of them.
