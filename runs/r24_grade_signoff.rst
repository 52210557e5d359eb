r24: sign-off of the 1 GHz grade, recorded
==========================================

``make signoff-1g SIGNOFF_ARGS=--record`` ran in the working checkout at commit c8ce5e9 on the layouts of run r23's attempt A5. It ran the whole sign-off of ``trr_slice_1g`` and then ``trr_1g``, the withdrawn-shape check on the grade's flow and sign-off netlists, and the grade's own checks. With ``--record`` the ``record`` check wrote the grade's 37 rows of ``runs/signoff.csv`` without comparing them, so that a release run without ``--record`` compares all five configurations (*Paracas-TRR design review*, Release 1.2 change, SG-04). It took 44 minutes, beside a local run of the CI script.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN trr_slice_1g (not signed off): 27 passed; open: gatesim
   SIGNOFF OPEN trr_1g (not signed off): 28 passed; open: levels
   withdrawn shape check: PASS
   scan: PASS  trr_slice, every one of 8 chains shifts
   scan: PASS  trr, every one of 40 chains shifts
   four_state: PASS  no control output unknown after reset in 3 seeds
   flat: PASS  SS func, SS shift, FF func, FF shift
   targets: PASS   (SLVT top 7.4%, slice 3.4%, block 4.2%; 320 of 320 pass-through bits cross exactly two flops)
   utilization: pass  placed 53.0% is within 1.0 points of 52.0%

Every check of both levels passes but ``gatesim`` of the grade slice, and the top's ``levels``, which needs the slice's run to say PASS.

The testbench's reset at 1.0 ns
-------------------------------

``gatesim`` of the slice fails every run from the sign-off's second random start state, on the synthesized and on the final netlist alike::

   fail synth/test=cache: fails from seed2: %Error: trr_ptr_cache.sv:828: Assertion failed in trr_tb.dut.u_ptr_cache

The slice's testbench is the top's, with the slice as a netlist and the rest of the top as RTL. The testbench, locked since release 1.1, sets ``rst_n`` high at 0 ns and low at 0.5 ns, and starts ``clk`` low with its first rising edge after half a period. At the grade's 1.0 ns that edge falls at 0.5 ns, in the same instant as the reset, and the pointer cache's assertion (line 828, not armed at reset as the slices' own assertions are) samples the random state of ``m_read_q`` and ``rf_count_q`` with ``rst_n`` still high. The same binary passes the same run at a period of 1.01 ns and of 1.25 ns, and from the first and third random starts and all ones at 1.0 ns. The top's own ``gatesim`` passes all 24 runs, since its netlist carries no assertions and the slices' RTL assertions are armed at reset. The failure depends on neither layout, and closing it takes a testbench or RTL assertion change, which this release may not make, so both rows stand in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trr_slice_1g``
     - ``trr_1g``
   * - setup slack, SS / TT / FF, func (ps)
     - +48.9 / +143.3 / +185.0
     - +112.2 / +211.5 / +266.3
   * - hold slack, FF / TT / SS (ps)
     - +8.4 / +15.1 / +22.6
     - +7.4 / +13.4 / +22.6
   * - setup slack in shift, SS (ps)
     - +7,108.9
     - +436.0
   * - clock skew, latency (ps)
     - 27.8, 218.5
     - 22.8, 348.4
   * - placed cells, routed, utilization
     - 24,211, 56.2%
     - 24,471, 69.4%
   * - synthesized cells
     - 18,764
     - 15,596
   * - power at TT (mW, estimate)
     - 28.5 (macros 23.8)
     - 138.9 (macros 125.9)
   * - static IR drop (estimate)
     - 0.31%
     - 1.62%
   * - coverage, lines and branches
     - 100% and 99.38%
     - 99.79% and 98.97%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 16 of 20
   * - bench cycles (workload), throughput
     - 3,548, 4.000
     - 3,548, 4.000
   * - parameter read, uncontended and workload's contended maximum
     - 5, 5
     - 5, 5

Power and IR drop rest on the macro's typical-only view at the grade's 3.125 mW a macro, so they are estimates. The slice's drop is fed at the points where the top's M6 straps land on its M5 straps; the grade's top has the same grid as the 800 MHz top, so the slice's feed points are those of the released slice, which both slice configurations include.

Mutant survivors
----------------

The slice's survivors are 18 (a list reader's reset term in a clock gate's enable), 30 (``u_vertex_fetch.priority_list[1]`` stuck at 1), 95 (the reset term in a parameter-buffer staging gate's enable) and 107 (``tag_hit[15]`` stuck at 0 in the vertex fetch's error tag). The top's are 10 (an extra ``m_axi_rready`` drop, as in run r21), 15 and 16 (the configured flag in a synchronizer's reset term, and one mask bit of the lookup arbiter's round robin), 93 (a clock gate's reset term over registers without reset, as in run r21), 98 (a failed-tile bit of the pointer cache), and 101 and 108 (the cache's replacement choice, which the interface leaves free). Each rate passes its bar; no test was added in this release, since the testbench is locked.

Not run here
------------

The 800 MHz configurations were not run in this record run; the release run (run r25) runs all five.
