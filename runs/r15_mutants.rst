r15: surviving mutants and parameter read latency
=================================================

The mutants check of both levels at commit a3239a3 left four survivors in the slice and six in the top. Each survivor was read against *Paracas-TRR interface* to find what it changes at the ports. Three of them change defined behaviour in cases that the testbench did not reach, and new or sharper cases in ``tb/`` now catch them. The other seven are not caught: three are equivalent, three change only what the interface leaves free or bounds loosely, and one changes ``m_axi_rready`` in a way that the ports cannot attribute. The design and the sign-off configuration are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - slice mutants, all modules
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - slice mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - top mutants, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - top mutants, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - slice coverage, lines and branches
     - 100% and 99.35%
     - 100% and 99.38%
   * - top coverage, lines and branches
     - 99.05% and 98.14%
     - 99.07% and 98.18%

The runs before are ``build/mut_slice_before`` and ``build/mut_top_before``, and those after are ``build/mutants_slice_after``, ``build/mutants_top_after``, ``build/coverage_slice_after`` and ``build/coverage_top_after``, each ``signoff run ... --only lock,design,bench,mutants`` or ``coverage``. The coverage before is the figure that the README gives for commit be885fa, and was not run again. Every run passes with no mutant on, in Verilator through the sign-off command and in the simulator of ``tools/``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level, mutant
     - where
     - what it changes
     - outcome
   * - slice 19
     - ``trr_vertex_fetch.sv:230``, bit 25 of the record of read tag 26
     - The bit is bit 21 of the block address, which is used only in the failed-block report, so ``ERROR_ADDR`` is wrong when the first failed read since ``rst_n`` holds tag 26.
     - Caught by ``+test=errors``, "SLVERR on the vertex read that holds tag 26". Four tiles hold 32 reads in flight on each slice, the L2 model answers SLVERR on the first burst with tag 26, and ``ERROR_ADDR`` is compared with that block. A ``rst_n`` pulse then must clear the error count and address.
   * - slice 30
     - ``trr_vertex_fetch.sv:151``, ``priority_list[1]`` stuck at 1
     - Slot allocation prefers lists 2 and 3, which changes the order of the slice's vertex reads on AR, their tags and the pool slot of each block. In ``+test=errors`` 48 AR requests differ, and 45 descriptors of slice 1 differ in their slot and the cycle they are sent, in nothing else.
     - Not caught. The interface leaves free the order of reads and which pool slot a block gets, and the reserved slot rule still holds.
   * - slice 18
     - ``trr_list_reader.sv:155``, the reset term of the clock gate of list 3, FIFO position 1
     - Nothing at the ports (equivalent). The gated register holds an entry without reset. The merge loads it only when ``front_ready``, which needs the position's occupied bit, and that bit is set by the same push that loads the register. Allocation reads it only while ``unvisited`` is above 0, which puts the allocation pointer on a pushed entry.
     - Not caught.
   * - slice 95
     - ``trr_param_buffer.sv:102``, the reset term of the clock gate of staging entry 3
     - Nothing at the ports (equivalent). The entry reaches the macros' write port and ``written_last`` only through ``write_go``, which needs the bank's stage count above 0, so the head entry has been written since reset. Otherwise only the idle macro pins see it.
     - Not caught.
   * - top 26
     - ``trr_vertex_fetch.sv:296`` in ``u_slice1``, ``written_last[1]`` stuck at 1 for slot 19
     - Slot 19 counts as written in bank 1 whenever bank 1's staging head names slot 19, so a block in slot 19 is resident, and its descriptors go out, before its bank 1 halves are written.
     - Caught by ``+test=contention``, "reads held on bank 1 while paced vertex blocks arrive". Each slice gets a tile of 32 two-beat blocks, released one every 24 cycles in merge order, so every slot is used. The raster models read bank 1 while beats arrive and read only the odd words of each block, so bank 1 writes wait in the staging. The read of word 3 of slot 19 returned the slot's old contents. Before, every block was read in word order, and each even read let bank 1 write.
   * - top 98
     - ``trr_ptr_cache.sv:115``, the write select of slice 1's failed-header flag for queue entry 1
     - Every tile sent to slice 1 rewrites the flag of entry 1, so a failed tile that arrives while a good tile in entry 1 still reads its lists ends those lists with an error.
     - Caught by ``+test=errors``, "failed and good headers in turn on every slice", now 24 tiles in a period of three: one good tile whose list 0 waits 150 cycles for its second line, then two failed tiles. Before, every second tile failed, which round robin over four slices turned into slices with only failed or only good tiles.
   * - top 10
     - ``trr_return_bus.sv:80``, ``next_dest[1]`` stuck at 1 in the force condition
     - ``m_axi_rready`` also drops for one cycle when the next response in the queue goes to the walker and has waited ``RET_WAIT`` cycles. In ``+test=random +seed=1`` it dropped 11 times instead of 10.
     - Not caught. Such a drop breaks the interface's rule for ``m_axi_rready``, but the rule rests on how long a pointer-cache response has waited inside the block. Neither the response queue nor the lookups that hit the cache appear at the ports, so the testbench cannot tell this drop from a permitted one.
   * - top 15
     - ``trr_sync.sv:15``, bit 2 of ``u_ack_sync.stage1`` (the configured flag) stuck at 0
     - The APB side starts a configuration copy whenever the handshake is idle. The extra copies carry unchanged values, so a changed value can land later, behind a copy in flight. In a copy of the bench that waits 24 ``pclk`` cycles before each enabling write, ``job_ready`` rose 3 to 43 ``clk`` cycles after the write, against 3 without the mutant.
     - Not caught. 43 ``clk`` cycles are 5.4 ``pclk`` cycles, within the 8 ``pclk`` cycles that the interface allows a copy.
   * - top 16
     - ``trr_top_arbiter.sv:18``, ``mask_q[3]`` inverted in the lookup arbiter
     - Slice 2 keeps the lookup port while it asks, and waits while others ask. Every run's cycle count moves and all checks pass.
     - Not caught. The order of lookups does not appear at the ports, and the interface leaves the order of responses between requesters free.
   * - top 93
     - ``trr_fifo.sv:49``, the reset term of the clock gate of entry 1 of slice 1's parameter request FIFO
     - Nothing at the ports (equivalent). The entry is used only while ``request_valid`` is 1, and the read pipeline loads the response only after ``read_go``. In reset the read pointer is 0, so entry 1 is not read there either.
     - Not caught.

Mutants 18, 95 and 93 are of one kind. The reset term of a clock gate opens the gate during reset, but the registers behind these gates have no reset, and no output reads them before a write. The check's own proof did not settle them within its time limit, so they stay survivors. The effects given for mutants 10, 15, 16 and 30 were seen by running the check's mutated netlist in Verilator with one mutant on, outside the check, and comparing each run with the same build with no mutant on.

Parameter read latency
----------------------

The testbench now prints the minimum beside each maximum: ``param_read_min_cycles`` and ``param_read_contended_min``, beside the existing ``param_read_cycles`` and ``param_read_contended_max``. A read counts as contended when a vertex beat of its slice was taken in the 16 cycles before the response. Such a read waits only when its bank's staging is full, so most contended reads still take 5 cycles. The table gives the uncontended figures over all runs, the contended ones of ``+test=workload`` and, for comparison, the largest contended latency of any run, which ``+test=contention`` gives. Gate-level figures cover the three random starts and the start from all ones.

.. list-table::
   :header-rows: 1

   * - level
     - design
     - uncontended min / max
     - contended min / max, workload
     - contended max, any run
     - run
   * - slice
     - RTL
     - 5 / 5
     - 5 / 5
     - 16
     - ``build/mutants_slice_after``
   * - slice
     - synthesized and final netlists
     - 5 / 5
     - 5 / 5
     - 16 and 16
     - ``build/gatesim_slice``
   * - top
     - RTL
     - 5 / 5
     - 5 / 5
     - 16
     - ``build/mutants_top_after``
   * - top
     - synthesized and final netlists
     - 5 / 5
     - 5 / 5
     - 19 and 17
     - ``build/gatesim_top``
   * - slice
     - synthesized and final netlists of the layout at d00f659
     - 5 / 5
     - 5 / 5
     - 16 and 16
     - ``build/gatesim_slice_d00f659``
   * - top
     - synthesized and final netlists of the layout at d00f659
     - 5 / 5
     - 5 / 5
     - 16 and 20
     - ``build/gatesim_top_d00f659``

The first two gate-level rows are the netlists that stood in the build at a3239a3, and the last two those of the layout rebuilt at d00f659, run with the same testbench. Every gate-level run passed all 22 items. The slice's netlists end every run at the same cycle as the RTL, and so does the top's synthesized netlist of d00f659. The other top netlists end most runs at another cycle, for example after 5,345 (synthesized, a3239a3), 5,297 (final, a3239a3) and 5,225 cycles (final, d00f659) in ``+test=contention`` against 5,121 in the RTL, and their contended maxima differ with it. All 11 runs also pass in the simulator of ``tools/``, whose own random stream gives a contended maximum of 15.

Not checked
-----------

The new bench checks were seen to fail only on the mutants above, in the sign-off command's mutants check. No bad input for them stands under ``tests/cases``. Why some of the top's netlists differ from its RTL in cycle count was not looked into.
