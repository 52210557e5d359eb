Paracas-TRR interface
=====================

Paracas-TRR reads the region headers and object lists that the binning pass has written, and feeds four raster pipes with primitive descriptors and vertex parameters. This page gives everything that can be seen at its ports and registers: the formats in memory and on the wires, the order of results wherever two requests meet, and what each reset does. A testbench can be written from this page and the plan alone.

All multi-byte values in memory are little-endian. Addresses are 40-bit byte addresses. A field written ``[a:b]`` counts bits from 0 at the least significant end.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - frequency
     - use
   * - ``clk``
     - 800 MHz (1.25 ns)
     - every port except APB, every unit, the four slices
   * - ``pclk``
     - 100 MHz (10 ns), asynchronous to ``clk``
     - the APB port and the configuration registers. ``pclk`` may stop, and a configuration copy or an access to a ``clk`` register then waits until it runs again
   * - ``rst_n``
     - active low, asynchronous assertion
     - resets the ``clk`` domain, the slices and the L2 side of the AXI link
   * - ``presetn``
     - active low, asynchronous assertion
     - resets the ``pclk`` domain

In the scan shift mode ``scan_en`` is 1 and both clocks run at 10 ns. ``scan_en`` is 0 in functional operation.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - GPU clock and its reset
   * - ``pclk``, ``presetn``
     - in
     - 1
     - APB clock and its reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan chains. Chains 8N to 8N+7 run through slice N, chains 32 to 39 through the top
   * - ``job_valid``, ``job_ready``, ``job_data``
     - in, out, in
     - 1, 1, 64
     - tile jobs from the binning front end
   * - ``m_axi_ar*``
     - out (``arready`` in)
     - see below
     - AXI4 read address channel to the L2
   * - ``m_axi_r*``
     - in (``rready`` out)
     - see below
     - AXI4 read data channel from the L2
   * - ``apb_*``
     - see below
     -
     - APB configuration port, on ``pclk``
   * - ``descN_valid``, ``descN_ready``, ``descN_data``
     - out, in, out
     - 1, 1, 64
     - primitive descriptors of slice N (N = 0 to 3)
   * - ``prmN_req_valid``, ``prmN_req_ready``, ``prmN_req_addr``
     - in, out, in
     - 1, 1, 9
     - parameter read requests of raster pipe N
   * - ``prmN_rsp_valid``, ``prmN_rsp_data``
     - out, out
     - 1, 128
     - parameter read responses
   * - ``prmN_free_valid``, ``prmN_free_slot``
     - in, in
     - 1, 5
     - slot release from raster pipe N
   * - ``pt_in``, ``pt_out``
     - in, out
     - 320, 320
     - pass-through bus, delayed by exactly two ``clk`` cycles

Every valid/ready port transfers on a rising ``clk`` edge at which both are 1. A valid, once raised, stays raised with its data unchanged until the transfer, except in reset. ``prmN_rsp_valid`` and ``prmN_free_valid`` have no ready and transfer whenever they are 1.

AXI4 read manager
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - value
   * - ``m_axi_araddr``
     - 40
     - burst start address, 32-byte aligned (64-byte aligned for a line fill)
   * - ``m_axi_arid``
     - 8
     - ``{source[2:0], tag[4:0]}``. Source 0 to 3 is slice 0 to 3, source 4 is the pointer cache
   * - ``m_axi_arlen``
     - 8
     - beats minus one, 0 to 7 (bits [7:3] are 0)
   * - ``m_axi_arsize``
     - 3
     - constant 5 (32 bytes a beat)
   * - ``m_axi_arburst``
     - 2
     - constant 1 (INCR)
   * - ``m_axi_rdata``
     - 256
     - beat data, byte k of the beat at bits [8k+7:8k]
   * - ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``
     - 8, 2, 1
     - as AXI4. ``rresp`` of 2 (SLVERR) or 3 (DECERR) marks the beat as failed

No burst crosses a 4 KB boundary. A line fill is two beats at a 64-byte aligned address, with source 4 and tag 0 to 3 (one per miss entry). A vertex read uses tag 0 to ``OUTSTANDING`` - 1 of its slice. The L2 may interleave beats of different IDs in any order and must return the beats of one ID in the order of the requests. The block accepts every beat that it has asked for: no read is issued without room for its data. ``m_axi_rready`` is 1 in every cycle out of reset, except for single cycles in which a pointer-cache response has waited ``RET_WAIT`` cycles for the return bus (see Order where requests meet).

APB port
~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out; AMBA APB with wait states. Accesses are word-wide; ``apb_paddr[1:0]`` is ignored.

Formats
-------

Tile job (``job_data``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - tile index
   * - [16]
     - first of pass: invalidate the pointer cache before this tile's header is read
   * - [63:17]
     - reserved, ignored

Region header
~~~~~~~~~~~~~

The header of tile T is the 32 bytes at ``REGION_BASE + 32 * T``. Bytes 8g to 8g+7 hold the list pointer of geometry core g (g = 0 to 3). Bits [39:4] of the pointer are bits [39:4] of the address of the list's first entry; bits [3:0] and [63:40] are ignored.

Control-stream entry
~~~~~~~~~~~~~~~~~~~~

A list is a run of 16-byte entries at increasing addresses, ending with an end word. An entry is two 64-bit words.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - draw ordinal
   * - [47:16]
     - coverage mask, bit i set when primitive i of the block covers the tile
   * - [50:48]
     - vertex block length in 32-byte beats, minus one (1 to 8 beats)
   * - [62:51]
     - reserved, written as 0
   * - [63]
     - end of list. When 1 the entry is an end word and its other fields are ignored
   * - [103:64]
     - vertex block address. Bits [68:64] are ignored (32-byte aligned)
   * - [127:104]
     - reserved, ignored

An entry whose mask is 0 produces nothing and takes no slot. Ordinals within one tile must span less than 2^15: a is older than b when (b - a) mod 2^16 lies in 1 to 2^15 - 1.

Descriptor (``descN_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - tile index
   * - [17:16]
     - geometry core (list)
   * - [33:18]
     - draw ordinal
   * - [38:34]
     - primitive index in the block (the mask bit)
   * - [43:39]
     - parameter slot holding the block
   * - [44]
     - first of tile
   * - [45]
     - last of tile
   * - [46]
     - last in block: this slot may be freed once its parameters are read
   * - [47]
     - empty tile: the tile has no primitive. Core, ordinal, primitive, slot, last in block and primitive error are 0
   * - [48]
     - primitive error: the vertex block read failed, so drop this primitive (the slot is still freed after last in block)
   * - [49]
     - tile error: only on last of tile. The header read or a list read of this tile failed, so the tile's primitives may be incomplete
   * - [63:50]
     - 0

Parameter address (``prmN_req_addr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``{slot[4:0], word[3:0]}``. Word w of a slot holds bytes 16w to 16w+15 of the vertex block, with byte k of the word at bits [8k+7:8k] of ``prmN_rsp_data``. Words past the block's length return unspecified data.

Operation
---------

Tile jobs and headers
~~~~~~~~~~~~~~~~~~~~~

``job_ready`` is 1 when the ``clk`` side holds a configuration copied from the APB registers, ``CTRL.enable`` is 1 in that copy, and the walker has room. The header address is computed when the job is accepted, from the configuration that the ``clk`` side holds in that cycle, so a later configuration copy never moves a job that is already accepted. The walker reads the job's header and dispatches the tile to the next slice in round-robin order whose tile queue has room. A slice completes its tiles in the order it received them. Tiles on different slices have no order between them.

A job with first of pass set invalidates the whole pointer cache when the walker takes it up, after the header reads of the jobs before it and before its own header is read. Lookups made before that point, including those of earlier tiles, may still hit lines from before the invalidation. A read of a header that fails (any failed beat of a fill covering the header) dispatches the tile with four empty lists and tile error set, which gives one descriptor with empty tile, first of tile, last of tile and tile error set.

Lists and primitives
~~~~~~~~~~~~~~~~~~~~

Each slice reads its tile's four lists and emits one descriptor for every set mask bit of every entry. Among the heads of the four lists the oldest ordinal goes first; equal ordinals go to the lower core. Within an entry the primitives go in ascending bit order. Each slice emits at most one descriptor a cycle. First of tile is set on the tile's first descriptor, last of tile on its last, and last in block on the last primitive of each entry. A tile whose four lists are all empty gives exactly one descriptor, flagged empty tile, first of tile and last of tile.

A list read that fails (a failed fill of a line holding a list entry) ends that list at that entry, as if an end word stood there, and sets tile error on the tile's last descriptor. Entries of the list before the failed one are emitted as usual. A vertex block whose read fails still emits its primitives, each with primitive error set, and its slot is freed as usual.

Parameter buffer and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has 32 slots of 256 bytes. An entry gets a slot when it is the oldest entry of its list without one, taking the list's reserved slot if that is free, else one from the shared pool of the other 28. The slot holds the block from this allocation on, before the block's first descriptor, so a raster pipe must never free a slot that it has not been given. The slot number appears in every descriptor of the block. A descriptor is emitted only once its whole block is in the buffer (resident). The raster pipe must pulse ``prmN_free_valid`` with the slot exactly once after it has received the last in block descriptor of that slot and the responses to its reads of that slot, and never for an empty tile descriptor. A free of a slot that holds no block is ignored. The slot's words keep their values until the slot is given to another block. A slot freed in a cycle can be given to a new block from the next cycle on.

A parameter read is accepted on the edge at which ``prmN_req_valid`` and ``prmN_req_ready`` are 1 (edge 0). Without contention, ``prmN_rsp_valid`` and the data are 1 at the fifth edge after it (edge 5): the latency is 5 cycles. Responses come in request order, one a cycle. A read contends with vertex data when the write staging of its bank is full; the read then waits, and later responses and ``prmN_req_ready`` follow. A slice accepts one read a cycle when there is no contention.

Throughput
~~~~~~~~~~

With ``descN_ready`` held at 1 and every vertex block of a tile resident, each slice emits one descriptor every cycle from the tile's first descriptor to its last, so the block gives four primitives a cycle. This holds for tiles whose lists have at most eight entries each, whose blocks fit the 32 slots together, and whose entries were read ahead of the first descriptor. Between tiles a slice may leave gaps.

The pointer cache answers one lookup a cycle for the five requesters (the walker and four slices), and each lookup gives one 16-byte entry. At one primitive a cycle in each slice, the slices need 4 / d entries a cycle, where d is the mean number of set mask bits per entry. Each tile also costs two header lookups and four end words, so with P primitives per tile the lookups stay within one a cycle when 4 / d + 24 / P <= 1. With P = 128 this needs d of at least 4.9. The throughput workload uses d = 8 (masks a quarter full) and P of about 128 to 200.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - pointer cache lookup
     - walker and four slices in one cycle
     - one lookup a cycle, round robin. The order of responses between requesters is free
   * - pointer cache line
     - a lookup on a line whose fill is pending and open
     - the lookup joins the fill and is answered from its data. It is not looked up again
   * - pointer cache line
     - a lookup after an invalidation on a line whose fill was issued before it
     - the old fill is closed at the invalidation: it answers only the lookups that joined it before, and is not installed. The new lookup starts a new fill
   * - pointer cache set
     - a miss on a set whose two ways both have fills pending
     - the miss waits until one way's fill ends. A way with a fill pending is never replaced
   * - pointer cache miss entries
     - a fifth miss while four fills are pending
     - the miss waits for a free entry
   * - AR channel
     - line fills and four slices' vertex reads
     - round robin over the five sources. Order between sources is free
   * - return bus
     - an R beat and a pointer-cache response
     - the R beat goes first, unless the response has waited ``RET_WAIT`` cycles. Each response counts them from the cycle in which it is ready, also while another response is ahead of it. Then ``m_axi_rready`` is 0 for one cycle and the response takes the bus, so no response waits longer than ``RET_WAIT`` + 2 cycles
   * - parameter bank
     - a raster read and a vertex beat write to the same bank
     - the read goes first, unless the bank's write staging is full. Then the write goes first and the read waits (contention)
   * - slot
     - a free and an allocation of the same slot in one cycle
     - the allocation takes the slot in the next cycle
   * - configuration copy
     - an APB write while a copy to ``clk`` is in flight
     - the copy in flight lands with the values that it started with, and another copy with the new values follows. Every copy lands whole: the ``clk`` side never sees some fields old and some new
   * - tile job
     - a first-of-pass job while earlier tiles are in the slices
     - earlier tiles keep the data that they have already read; their later lookups see the invalidated cache and read memory again

The round robin of the pointer cache is a fixed rotation over the walker and slices 0 to 3, in that order. After each lookup it serves the first waiting requester that follows the one just served. A slice takes the entries of its four lists that wait for a slot in the same way, starting from the list after the one it took last, and reads their blocks in that order. While all four lists wait, their vertex reads therefore go out for lists 0, 1, 2 and 3 in turn. You can see these orders only in the order of reads on AR, and no descriptor depends on them. The testbench checks them to hold the design to its own choice, and you should not rely on them.

Registers
---------

The registers are on the APB port, at the byte addresses below. Configuration registers answer with no wait state. In the first ``pclk`` edges after ``presetn`` every access can take wait states, and the ``clk`` registers answer with ``apb_pslverr`` = 1 (see Resets). A write to a read-only register, or any access to an address not listed, completes with ``apb_pslverr`` = 1, writes nothing and reads 0. Bits that no field names read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0
     - [0] enable: the walker accepts tile jobs
   * - 0x004
     - ``REGION_BASE_LO``
     - rw
     - 0
     - [31:5] region base address bits [31:5]. Bits [4:0] read 0
   * - 0x008
     - ``REGION_BASE_HI``
     - rw
     - 0
     - [7:0] region base address bits [39:32]
   * - 0x00C
     - ``RET_WAIT``
     - rw
     - 8
     - [3:0] cycles a pointer-cache response may wait for the return bus, 1 to 15 (0 acts as 1)
   * - 0x010
     - ``STATUS``
     - r, ``clk``
     - 0
     - [0] configured: the ``clk`` side holds a copy of the configuration. [1] busy: a job, tile or read is in flight. Slots that the raster pipes still hold, and their parameter reads, do not make it busy
   * - 0x014
     - ``TILES_DONE``
     - r, ``clk``
     - 0
     - [31:0] tiles completed since ``rst_n``, wrapping. A tile counts from the third ``clk`` edge after its last-of-tile descriptor is accepted
   * - 0x018
     - ``ERROR_COUNT``
     - r, ``clk``
     - 0
     - [15:0] failed reads since ``rst_n`` or the last count clear of ``ERROR_CLEAR``, saturating at 0xFFFF. A failed read is a vertex block or a line fill with at least one failed beat, counted once
   * - 0x01C
     - ``ERROR_ADDR_LO``
     - r, ``clk``
     - 0
     - [31:0] bits [31:0] of the address of the first failed read since ``rst_n`` or the last address clear of ``ERROR_CLEAR`` (the block or line address)
   * - 0x020
     - ``ERROR_ADDR_HI``
     - r, ``clk``
     - 0
     - [7:0] bits [39:32] of that address. [30] overflow, from release 1.5: two or more failed reads have reached the error capture since ``rst_n`` or the last address clear, so at least one of them is not captured (see Overflow). [31] valid: a read has failed since then. A write completes with ``apb_pslverr`` = 1 and changes nothing
   * - 0x024
     - ``ID``
     - r
     - 0x54525203
     - [31:0] block identifier and version. Release 1.0 reads 0x54525201, releases 1.1 to 1.4 read 0x54525202 and release 1.5 reads 0x54525203
   * - 0x028
     - ``ERROR_CLEAR``
     - w, ``clk``
     - 
     - release 1.1. [0] count: sets ``ERROR_COUNT`` to 0. [1] address: sets ``ERROR_ADDR_LO`` and ``ERROR_ADDR_HI`` to 0, valid included, so that the next failed read is captured again. Other bits are ignored. Reads 0

The registers marked ``clk`` live in the ``clk`` domain. A read of one holds ``apb_pready`` at 0 while the value is fetched from ``clk`` through a four-phase handshake, at most 8 ``pclk`` cycles, and returns a value taken during the access. While the ``pclk`` side sees the ``clk`` side in reset (``rst_n`` synchronized into ``pclk``), such a read completes at once with ``apb_pslverr`` = 1 and reads 0.

A write to ``ERROR_CLEAR`` with bit 0 or 1 set uses the same handshake. It holds ``apb_pready`` at 0 until the clear has taken effect in ``clk``, at most 8 ``pclk`` cycles, and then completes with ``apb_pslverr`` = 0. While the ``pclk`` side sees the ``clk`` side in reset, it completes at once with ``apb_pslverr`` = 1 and clears nothing. A write with bits [1:0] both 0 and a read of ``ERROR_CLEAR`` complete with no wait state and ``apb_pslverr`` = 0, whatever state ``clk`` is in, and change nothing. Shortly after ``rst_n``, a read or a clear can also end with ``apb_pslverr`` = 1 as Resets, ``rst_n`` alone, gives.

The configuration (``CTRL``, ``REGION_BASE``, ``RET_WAIT``) is copied to ``clk`` as a whole through a second four-phase handshake. A copy starts whenever the APB values differ from the last copy, after ``presetn``, and whenever the ``clk`` side holds no configuration (``STATUS.configured`` = 0), as after ``rst_n``. A copy lands within 8 ``pclk`` cycles of its start, unless ``rst_n`` drops it. After ``rst_n`` the first copy to land holds the APB values as they stand after the ``clk`` side has left reset (see Resets, ``rst_n`` alone).

Error clear and failed reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A failed read is dated at the ports by the ``clk`` edge that accepts its last beat (the last beat of the vertex block, or of the line fill). It reaches the error counter 5 or 6 ``clk`` edges later for a vertex block, and 6 to 15 edges later for a line fill, because a fill's error is known only when the fill buffer, which drains one beat every two cycles, has written the fill's last beat. The clear takes effect on the third or fourth ``clk`` edge after the request edge, depending on the synchronizer. The request edge is the ``pclk`` edge at which the write's request to ``clk`` rises. It is the setup edge when the handshake is idle. Directly after another access to a ``clk`` register, that access's acknowledge must first fall in ``pclk``, which moves the request edge one ``pclk`` edge later, and after an access cut by ``rst_n`` it can be up to three edges later. A failed read that reaches the counter on that same edge counts after the clear, and is captured if the address is cleared.

For a write that completes with ``apb_pslverr`` = 0, this gives three outcomes at the ports:

.. list-table::
   :header-rows: 1

   * - last beat of the failed read accepted
     - after the write completes
   * - 16 or more ``clk`` cycles (20 ns) before the setup edge
     - cleared: not in ``ERROR_COUNT`` if bit 0 was set, and not captured in ``ERROR_ADDR`` if bit 1 was set
   * - later, up to the completion of the write (the ``pclk`` edge at which ``apb_pready`` is 1)
     - either
   * - after the completion of the write
     - counted, and captured if it is the first failed read since ``rst_n`` or the last address clear

A clear of the count alone leaves the captured address as it was, and a clear of the address alone leaves the count. The captured address is that of the first failed read to reach the error counter, which is not always the first to be accepted, because the two kinds of read take different times to get there.

Which failed reads can reach the counter on one edge follows from the read port. The port accepts at most one beat a cycle, and the return bus passes the vertex beats on, in order, to one slice a cycle (a beat that waits behind a pointer-cache response stops the port for that cycle). Every slice takes the same number of edges from the bus to its failed-read report, and every report takes the same path to the counter. So the last beats of two vertex blocks leave the bus on different edges and reach the counter on different edges: two vertex blocks never reach it on the same edge. A line fill takes a different and varying time (see above), so a vertex block and a line fill can reach it on one edge; two line fills cannot, since the fill buffer writes one fill's last beat at a time. At most two failed reads therefore reach the counter on one edge, one vertex block and one line fill, and when they do, the vertex block is the one captured. The RTL itself orders any same-edge failures as slices 0 to 3, then the line fill, but only the vertex-block-before-fill case can occur.

Overflow
~~~~~~~~

From release 1.5, ``ERROR_ADDR_HI[30]``, ``overflow``, is 1 when two or more failed reads have reached the error capture since ``rst_n`` or the last address clear, so that at least one of them is not in ``ERROR_ADDR``. It follows the capture's own edge rules, edge by edge in ``clk``:

.. list-table::
   :header-rows: 1

   * - on a ``clk`` edge with
     - ``overflow`` after the edge
   * - ``rst_n`` in effect (the synchronized reset)
     - 0
   * - an address clear taking effect, and no failed read reaching the capture, or one
     - 0. One such failure is captured, as the capture's rules say, and is not an overflow
   * - an address clear taking effect, and two or more failed reads reaching the capture
     - 1. The first is captured and the others are lost
   * - no address clear, two or more failed reads reaching the capture
     - 1, whether an address was held before or not
   * - no address clear, one failed read reaching the capture while an address is held (valid = 1)
     - 1
   * - no address clear, otherwise
     - unchanged

A count clear alone (bit 0 of ``ERROR_CLEAR`` without bit 1) leaves ``overflow`` as it was. A clear of both bits acts as an address clear on ``overflow``. ``overflow`` = 1 always comes with valid = 1. Since at most one vertex block and one line fill reach the capture on one edge, the two-failure rows arise only from that pair.

At the ports, a failed read that reaches the capture on the clear's own edge cannot be told from one that reaches it an edge later: both leave the captured address and ``overflow`` the same. The three outcomes of the table above hold for ``overflow`` as for the address: a failed read whose last beat is accepted 16 or more ``clk`` cycles before the setup edge of an address clear is cleared from it; one accepted after the write completes counts towards it.

``overflow`` lives in the ``clk`` domain with the rest of ``ERROR_ADDR_HI`` and is read through the same status handshake, with the same latency: a read of ``ERROR_ADDR_HI`` returns valid, overflow and address bits from one ``clk`` cycle. ``rst_n`` alone clears it, like the error address; ``presetn`` alone leaves it, as it leaves every ``clk`` register. A write to ``ERROR_ADDR_HI`` completes with ``apb_pslverr`` = 1 and changes nothing, as for every read-only register.

``ID`` reads 0x54525203 in release 1.5, so that software can tell it from release 1.4 (0x54525202), which has no ``overflow`` bit and reads 0 there.

Resets
------

Both resets assert asynchronously and release through a two-stage synchronizer in their own domain. ``rst_n`` reaches the slices through two more pipeline stages. Every other register in ``clk`` and ``pclk`` resets synchronously from the synchronized reset.

``rst_n`` alone
~~~~~~~~~~~~~~~

Edge numbers count rising ``clk`` edges. A0 is the first edge after ``rst_n`` falls, R0 the first edge after it rises.

.. list-table::
   :header-rows: 1

   * - when
     - ports
   * - as ``rst_n`` falls, before A0
     - ``job_ready``, ``m_axi_arvalid``, ``m_axi_rready``, every ``descN_valid``, ``prmN_req_ready`` and ``prmN_rsp_valid`` go to 0, without a clock edge
   * - from A0 until R4
     - those outputs stay 0. ``prmN_free_valid``, ``descN_ready`` and ``m_axi_rvalid`` are ignored. ``pt_out`` keeps shifting
   * - R2
     - the ``clk`` side of the top leaves reset; ``m_axi_rready`` is 1 again from R2
   * - R4
     - the slices leave reset; ``prmN_req_ready`` is 1 again from R4
   * - after the configuration copy lands, within 9 ``pclk`` cycles after ``rst_n`` rises
     - ``job_ready`` follows ``CTRL.enable`` again. It stays 0 until then

``rst_n`` clears every job, tile, lookup, read and slot, and empties the pointer cache. Reads in flight are lost, so the L2 must reset with ``rst_n`` (AXI4 resets both ends of a link together). Each raster pipe must also reset with ``rst_n``: it discards every descriptor, read and pending free from before the reset, because after it every slot is free and a late free would release a new block's slot. ``TILES_DONE``, ``ERROR_COUNT``, the error address and, from release 1.5, ``overflow`` clear. The APB registers keep their values.

The ``clk`` side takes only a configuration copy that the ``pclk`` side started after the ``clk`` side had left reset. The request synchronizers leave reset at R4, and from R6 on the ``clk`` side arms the copy handshake at the first edge at which it sees the synchronized request low. A copy request that is already high then, because the copy was in flight when ``rst_n`` fell or the ``pclk`` side started it while the ``clk`` side was in reset, is acknowledged without being taken. ``STATUS.configured`` stays 0, so the ``pclk`` side starts a new copy of its current values. The first copy to land therefore holds the APB values as they stand after the ``clk`` side has left reset, for every ``rst_n`` length from the minimum up and wherever ``rst_n`` falls in a copy. Of the releases, 1.2 and 1.5 follow this rule, and the others take a request that is still high after the reset.

The status handshake, which carries the reads of ``clk`` registers and the writes to ``ERROR_CLEAR`` with bit 0 or 1 set, arms in the same way. A request that is already high when it arms is acknowledged with neither answer nor clear, and the access ends with ``apb_pslverr`` = 1. Until that acknowledge has fallen in ``pclk``, every such access completes with ``apb_pslverr`` = 1, as while the ``clk`` side is in reset.

A read of a ``clk`` register or a clear that has not completed when ``rst_n`` falls, or whose setup edge comes while ``rst_n`` is low or within two ``pclk`` cycles after it rises, completes within 8 ``pclk`` cycles after ``rst_n`` rises, with ``apb_pslverr`` = 0 or 1. A read then returns unspecified data. A clear that completes with ``apb_pslverr`` = 0 has taken effect, and one that completes with ``apb_pslverr`` = 1 may or may not have. Either way ``ERROR_COUNT``, the error address and ``overflow`` are 0 after the reset. A failed read whose last beat is accepted after ``rst_n`` rises and before the write completes may or may not be cleared.

Accesses to ``clk`` registers after ``rst_n`` alone follow the two ``clk``-register columns of the table under ``presetn`` alone, counted as in Both resets: the first ``pclk`` edge after ``rst_n`` rises behaves as edge 3, and edges 4 to 6 follow from it. The ``pclk`` side sees ``rst_n`` only through its synchronizer and may miss a pulse shorter than about three ``pclk`` cycles, in whole or in part. An access set up on the edges that behave as 3 and 4 may then answer as at edge 6, or with ``apb_pslverr`` = 1 after up to 4 wait states. An access set up within 8 ``pclk`` cycles after ``rst_n`` rises can also meet a request left high by an earlier access, one that ``rst_n`` cut or one of those just named. It then completes with ``apb_pslverr`` = 1 by the rule above, or with ``apb_pslverr`` = 0 after up to 6 wait states, because its request edge moves (see Error clear and failed reads). Later accesses behave as at edge 6 and later.

``presetn`` alone
~~~~~~~~~~~~~~~~~

The APB registers take their reset values and ``apb_pready`` is 0 while ``presetn`` is low. An APB access that the reset cuts is lost. The ``clk`` side keeps working with its last configuration until the copy of the reset values lands, at most 12 ``pclk`` cycles after ``presetn`` rises. ``CTRL.enable`` is then 0, so ``job_ready`` falls. Tiles in flight finish normally.

A write to ``ERROR_CLEAR`` that ``presetn`` cuts never completes, like any other access. Whether its clear takes effect depends on when ``presetn`` falls:

.. list-table::
   :header-rows: 1

   * - ``presetn`` falls
     - outcome in ``clk``
   * - at or before the request edge
     - no clear
   * - less than 2.5 ns (2 ``clk`` cycles) after the request edge
     - the clear may or may not take effect, decided by the synchronizers
   * - 2.5 ns or more after the request edge
     - the clear takes effect

After ``presetn`` rises, the ``pclk`` side leaves reset after two ``pclk`` edges and sees the ``clk`` side running two edges later. Edge 1 is the first rising ``pclk`` edge after ``presetn`` rises. An access behaves as follows by its setup edge:

.. list-table::
   :header-rows: 1

   * - setup edge
     - read of ``CTRL``, ``REGION_BASE``, ``RET_WAIT`` or ``ID``
     - read of ``STATUS``, ``TILES_DONE``, ``ERROR_COUNT`` or ``ERROR_ADDR``
     - write of ``CTRL``, ``REGION_BASE`` or ``RET_WAIT``
     - write of ``ERROR_CLEAR`` with bit 0 or 1 set
   * - 1
     - 2 or 3 wait states, ``apb_pslverr`` = 0, the register's value
     - 2 or 3 wait states, ``apb_pslverr`` = 1, reads 0
     - 2 or 3 wait states, ``apb_pslverr`` = 0, written
     - 2 or 3 wait states, ``apb_pslverr`` = 1, nothing cleared
   * - 2
     - 0 or 2 wait states, ``apb_pslverr`` = 0, the register's value
     - 0 or 2 wait states, ``apb_pslverr`` = 1, reads 0
     - 0 or 2 wait states, ``apb_pslverr`` = 0, written
     - 0 or 2 wait states, ``apb_pslverr`` = 1, nothing cleared
   * - 3 and 4
     - no wait state, ``apb_pslverr`` = 0, the register's value
     - no wait state, ``apb_pslverr`` = 1, reads 0
     - no wait state, ``apb_pslverr`` = 0, written
     - no wait state, ``apb_pslverr`` = 1, nothing cleared
   * - 5
     - no wait state, ``apb_pslverr`` = 0, the register's value
     - as at edge 4, or as at edge 6
     - no wait state, ``apb_pslverr`` = 0, written
     - as at edge 4, or as at edge 6
   * - 6 and later
     - no wait state, ``apb_pslverr`` = 0, the register's value
     - 3 wait states, or 4 directly after another access to a ``clk`` register, ``apb_pslverr`` = 0, the register's value
     - no wait state, ``apb_pslverr`` = 0, written
     - 3 wait states, or 4 directly after another access to a ``clk`` register, ``apb_pslverr`` = 0, cleared

Each range comes from a synchronizer. ``presetn`` can rise inside the sampling window of its synchronizer at edge 1, so that the ``pclk`` side leaves reset one edge later, and the later end of each range at edges 1, 2 and 5 follows from that. An access set up on edge 1, or on edge 2 when the ``pclk`` side leaves reset late, is held with ``apb_pready`` at 0 until the ``pclk`` side leaves reset, and is then answered as if it were set up on the next edge. The 3 wait states are those of the handshake with ``clk`` at its nominal 800 MHz and ``pclk`` at 100 MHz.

Both resets
~~~~~~~~~~~

Each domain behaves as above. The ``clk`` side leaves reset without a configuration and asks for one.

The columns of ``clk`` registers in the table of ``presetn`` alone then depend on when ``rst_n`` rises against ``presetn``. Count them from the later of the two releases as the ``pclk`` side sees it. The ``pclk`` side sees its own release at edge 3, and the release of ``rst_n`` at the first ``pclk`` edge after ``rst_n`` rises. If that edge comes after edge 3, it takes the place of edge 3 in those two columns, every edge between them also behaves as edge 3, and edges 4 to 6 follow from it. ``rst_n`` can rise within the 2 ``clk`` cycles of its synchronizer before that edge, which the range at edge 5 covers. When ``rst_n`` rises before ``presetn``, however long before, or with it, the table holds as given. The other two columns always count from ``presetn``. A write to ``ERROR_CLEAR`` that the resets cut never completes, and ``ERROR_COUNT``, the error address and ``overflow`` are 0 after them. ``job_ready`` stays 0 until a copy lands with ``CTRL.enable`` = 1, which needs an APB write after ``presetn``.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 2 ``clk`` cycles (2.5 ns) with ``clk`` running, and ``presetn`` for at least 2 ``pclk`` cycles (20 ns) with ``pclk`` running. Both synchronizers assert at once, so one edge clears every register behind them, and every handshake between the domains resets from its own side. After ``presetn`` the ``clk`` side sees the request fall and returns to idle. After ``rst_n`` the ``pclk`` side sees a high acknowledge fall, but it keeps a request that is high until the ``clk`` side acknowledges it after the reset, as ``rst_n`` alone gives. The synchronizer then holds each domain in reset for two more edges after the release, and the slices for four. The second cycle of the minimum covers the synchronizer flops' reset pulse width with margin. Each side also ignores the other's request or acknowledge while it sees the other domain in reset, so a register that has not yet had a reset edge cannot start a handshake.

Slice ports
-----------

``trr_slice`` is the hardened slice. Its ports are an internal interface between the top and the slices. Every input is registered next to its pin and every output comes from a register next to its pin, so that each top-level route has nearly a whole cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and reset (active low, synchronous: already synchronized and pipelined by the top)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - 1
     - tile dispatch from the walker
   * - ``tile_index``, ``tile_error``, ``tile_ptr``
     - in
     - 16, 1, 144
     - the tile, its header error flag, and the four list pointers: bits [36g+35:36g] are bits [39:4] of list g's first entry
   * - ``tile_done``
     - out
     - 1
     - one-cycle pulse when the tile's last descriptor is accepted
   * - ``creq_valid``, ``creq_ready``, ``creq_addr``, ``creq_list``
     - out, in, out, out
     - 1, 1, 36, 2
     - pointer-cache lookup of the 16-byte entry at address bits [39:4], for list ``creq_list``. At most one lookup a list is in flight
   * - ``vreq_valid``, ``vreq_ready``, ``vreq_addr``, ``vreq_len``, ``vreq_tag``
     - out, in, out, out, out
     - 1, 1, 35, 3, 5
     - vertex burst: address bits [39:5], beats minus one, tag. The slice splits a block at a 4 KB boundary into two bursts with one tag
   * - ``ret_valid``
     - in
     - 1
     - the return bus carries something for this slice
   * - ``ret_cache``, ``ret_tag``, ``ret_error``, ``ret_data``
     - in
     - 1, 5, 1, 256
     - shared return bus: a lookup response (``ret_cache`` = 1, list in ``ret_tag[1:0]``, entry in ``ret_data[127:0]``) or a vertex beat (``ret_cache`` = 0, tag in ``ret_tag``). ``ret_error`` marks a failed fill or beat
   * - ``err_valid``, ``err_addr``
     - out
     - 1, 35
     - one-cycle pulse for each failed vertex block, with its address bits [39:5]
   * - ``desc_*``, ``prm_*``
     -
     -
     - the descriptor and parameter ports, as ``descN_*`` and ``prmN_*`` above

Every valid/ready pair between top and slice has registered valid and ready, so the receiver holds a two-entry skid buffer. The return bus has no ready: the slice reserves room before it issues a lookup or a vertex read.
