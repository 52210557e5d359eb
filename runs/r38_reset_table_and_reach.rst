r38: the reset table and the reach of the clear cases
=====================================================

Runs at commit d4d60d9 in the working checkout, on release 1.5's patched sources (``make overflow-sources``). Nothing here changes the RTL or a layout.

Accesses after ``presetn``
--------------------------

Release 1.5's bench found that a read of ``ERROR_ADDR_HI`` set up on the first ``pclk`` edge after ``presetn`` completes with ``apb_pslverr`` = 1 after two wait states, where *Paracas-TRR interface* said that it completes at once. The path is that of every release since 1.1. ``trr_apb_regs`` answers a setup phase at a reset edge, but the port holds ``apb_pready`` at 0 until the synchronized ``presetn`` is released, and the next reset edge then drops the answer. The first edge out of reset takes the waiting access as a new setup. The interface now gives one table in Resets for edges 1 to 6, read from the RTL, with a range wherever a synchronizer decides (edges 1, 2 and 5), and the rule for the ``clk`` columns with both resets.

``metal/02_overflow_tb.patch`` now checks that table at the ports. Each access is set up on a planned edge after its own ``presetn`` pulse: a read of ``ID``, a read of ``ERROR_COUNT`` or ``ERROR_ADDR_HI``, a write of ``RET_WAIT`` (read back) and a count clear, on edges 1 to 6. ``+test=reset_apb`` runs it with ``presetn`` alone (24 accesses, with its 9.97 ns ``pclk``), and ``+test=reset_both`` with ``rst_n`` released 3.75 ns before ``presetn``, with it, and half a ``pclk`` cycle after edge 3, so that the ``clk`` columns count from edge 4 (edges 1 to 7 there). A range is taken only where the table gives one, and each row of each kind must be reached in each order. The clear writes of ``+test=error_clear`` on edges 1 to 6 are checked against the same table.

.. code-block:: text

   [reset_apb] presetn alone: read of ERROR_COUNT on pclk edge 1, row 1: 2 wait states, pslverr 1, data 00000000
   [reset_apb] presetn alone: read of ERROR_COUNT on pclk edge 5, row 5: 3 wait states, pslverr 0, data 00000000
   [reset_both] rst_n after presetn: read of ERROR_ADDR_HI on pclk edge 4, row 3: 0 wait states, pslverr 1, data 00000000
   [reset_both] rst_n after presetn: read of ERROR_ADDR_HI on pclk edge 6, row 5: 3 wait states, pslverr 0, data 00000000

RTL simulation has no metastability, so it shows one end of each range only: 2 wait states at edge 1, none at edge 2, and the normal answer at edge 5. The locked benches of releases 1.0 to 1.4 do not check the table.

A copy of the bench that expects 1 wait state on edge 3 fails ``+test=reset_apb`` on all four kinds, for example:

.. code-block:: text

   ERROR [reset_apb] cycle 5457: reset table: presetn alone: read of ID set up on pclk edge 3 (row 3) took 0 wait states, pslverr 0, data 54525203; the table gives 1 wait states, pslverr 0, data 54525203

Reach of the clear cases
------------------------

The reach run had reached an address clear meeting one failed read, and one meeting two, once each. The error_clear test now sweeps a clear of both fields across held failed reads, a vertex block alone and then a block with a line fill on one edge, one ``clk`` cycle at a time from 8 cycles after the post. The first due time at which the reads survive the clear is the one at which they reach the capture on the clear's own edge, and the test repeats it four more times (``+clear_repeats``). It then moves ``pclk`` onto the ``clk`` edges by stretching one low phase, runs both sweeps again, and moves ``pclk`` back. A request whose edge falls on a ``clk`` edge is taken one edge late, which is the late end of the synchronizer in a simulation without metastability. The monitor counts each case by the number of ``clk`` edges from the request edge to the clear, and fails below 4 (``+reach_min``).

The reach run had another fault. The cell models came first in its file list, and their ```timescale 1ns/10ps`` carried over to the bench, whose 0.625 ns ``clk`` half period became 0.63 ns. ``pclk`` was then not 8 ``clk`` periods. The cell models now come last, and the run is at 1 ps, as the design's bench settings say.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after, 3 edges
     - after, 4 edges
   * - address clear meeting one failure
     - 1
     - 5
     - 5
   * - address clear meeting two failures
     - 1
     - 5
     - 5
   * - two failures, no address held / address held
     - 6 / 3
     - 7 / 4
     -
   * - one failure, address held
     - 28
     - 31
     -

``make overflow-reach`` took 2.2 s of wall time (2.7 s before), against CI's aim of 20 minutes for all of its steps. ``+test=error_clear`` now ends at cycle 23,224 (16,300 before), within the bench's 40 us watchdog. With ``REACH_PLUSARGS=+clear_repeats=2`` the run reaches each case 3 times and fails:

.. code-block:: text

   BENCH FAIL reach: clear-one-3 clear-two-3 clear-one-4 clear-two-4
   overflow_reach: FAIL  (simulator exit 1, see build/trr_error_overflow/reach/sim.log)

It also fails with ``REACH_PLUSARGS=+reach_min=6``.

Checks
------

All 12 runs of the design's bench settings pass with the simulator wrapper, each in at most 1 s of wall time. ``+test=reset_apb`` ends at cycle 8,648 and ``+test=reset_both`` at 14,688. The bench's checks of bit 30 are unchanged. The planted fault ``tests/faults/overflow_same_edge.patch``, applied by hand with its inner patch to a scratch copy of the sources, still fails ``+test=error_clear`` with ``overflow mismatch`` (6 lines).

Not run: the sign-off bench of ``trr_error_overflow``, the sign-off faults check and CI as a whole. Only the ``make overflow-sources overflow-reach`` targets and the simulator wrapper ran.
