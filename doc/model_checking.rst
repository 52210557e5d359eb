Pointer cache model checking
============================

The pointer cache (``trr_ptr_cache``) is a 4 KB read-only cache of 32 sets of two 64-byte ways with four miss entries. The walker and the four slices share it, and it takes one lookup a cycle. A miss sends a two-beat line fill over AXI4 with its own ID. Beats of different IDs interleave and complete out of order. A fill hands its data to every lookup waiting on it, so no lookup is looked up twice. A first-of-pass job invalidates the whole cache while fills may be in flight. Two Murphi models check this protocol before the RTL is written. The rules that they fixed are listed under `Rules for the RTL`_, and the RTL must follow them.

Running the models
------------------

You run both models with ``make model`` from the top of the repository, or with ``make -C murphi``. They need the Debian package ``rumur``. Each model is translated by rumur for four threads, compiled with ``cc -O2 -mcx16`` and run with a limit of 300 s. The run prints the cases that each model covered, its state count and a verdict of PASS or FAIL. It fails on a failed assertion or invariant, on a liveness violation, on a case that was never covered and on a run that does not finish within the limit. The full log and any counterexample trace are written to ``build/murphi/MODEL.log``. The models are not run in CI.

How a lookup is served
----------------------

A lookup has four outcomes:

* It hits when a valid way holds the line, and the response is read from the data array.
* It joins an open fill of the line that is in flight, and is added to the fill's waiters.
* It misses otherwise. A free miss entry and a way without a pending fill are taken, the way's valid bit is cleared, and a fill is sent with the miss entry as its AXI tag.
* It waits when no miss entry is free or both ways have fills pending, and is tried again later.

A fill writes each beat into the rows of its way as the beat arrives. At the last beat the line is installed when the fill is open and neither beat failed. The fill then answers its waiters one at a time, with the error flag when a beat failed. The way stays pending until the last waiter has been answered.

A first-of-pass job clears every valid bit and closes every fill that still expects a beat. A closed fill answers the lookups that joined it before the invalidation and is never installed. A lookup after the invalidation never joins it and starts a fill of its own in the other way.

The models
----------

``cache_messages.m`` models the block as processes that exchange messages: requesters, the lookup logic, the miss entries, the L2 with its AR requests and R beats, and the responses. The walker's invalidation can happen between any two messages. A message that its receiver does not expect fails an assertion. This covers a beat for a free miss entry or out of order, a response to a requester that has no lookup or already has a response, and a fill request on an AXI ID that is still in flight.

``cache_pipeline.m`` models the lookup pipeline cycle by cycle. One rule is one clock edge, and every stage reads the state from the start of the cycle. The environment picks, for each cycle, which fill beat arrives (with or without an error) and whether the return bus is taken by an R beat. The pipeline has three stages:

* Arbitration picks a waiter's answer if any fill has one, else the next requester in round-robin order.
* The tag stage decides hit, join, miss or wait from the tags, valid bits, pending bits and miss entries, and updates them in the same cycle. An invalidation from the walker is decided here too.
* The data stage captures the rows read for a hit or an answer and sends the response when the return bus is free.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - ``cache_messages.m``
     - ``cache_pipeline.m``
   * - sources of lookups
     - 18 (2 for the walker, 16 slice lists)
     - 3
     - 3 (source 0 is the walker)
   * - sets and ways
     - 32 of 2
     - 1 of 2
     - 1 of 2
   * - lines that map to the set
     - many
     - 3
     - 3
   * - miss entries (AXI tags)
     - 4
     - 2
     - 2
   * - invalidations in one run
     - any
     - 2
     - 2
   * - wait for the return bus
     - ``RET_WAIT`` (default 8)
     - not modelled
     - up to 2 cycles
   * - AR acceptance
     - any delay
     - any delay
     - the cycle after the request

Each model checks the same properties:

* Every response carries its own line, and its data is no older than the memory at the time of the lookup. A lookup after an invalidation therefore never gets data from before it.
* A lookup is never answered by a fill that was sent before the lookup was decided (no stale join).
* A valid line always holds the current memory, so no closed or failed fill is installed.
* A line is in one way at most, a way belongs to one fill at most, and a line has one open fill at most. Every lookup that was decided is held by exactly one waiter list, stage or response. The pipeline model also checks that the pending bits match the miss entries.
* The beats of a fill arrive in order, and an AXI ID is not reused until both beats of its fill are in.
* From every reachable state, the L2 and the return bus can bring the block to a state in which every lookup has been answered, so nothing deadlocks.

What the models leave out
-------------------------

The models are kept small enough to finish within the limit. They leave out the following:

* The other 31 sets. Lines of different sets meet only in the miss entries.
* More than three sources. Every source has at most one lookup in flight, so three sources are enough for two fills and a third lookup to meet in one set.
* Two of the four miss entries. With one set of two ways at most two fills are pending, so the wait for a free miss entry is reached only together with both ways pending. It is the same wait.
* The 16-byte entry within the line. Each beat is modelled as a line and a memory version, and a response checks both beats.
* Port sharing in the single-port data macros. A beat write and a read are allowed in one cycle. The RTL may delay an access for the port, but a fill must not be installed, nor its waiters answered, before both of its beats are in the array.
* Memory writes other than at an invalidation. The binning pass finishes its writes before the first-of-pass job is accepted, so the model changes the memory at the invalidation.
* Resets, and waits on the return bus longer than two cycles.

Rules for the RTL
-----------------

These rules were decided while the models were written, and the checked models follow them.

#. Every miss entry has a closed bit. An invalidation sets it on every fill that still expects a beat. A lookup joins only a fill that is open and still expects a beat.
#. A fill is installed at its last beat only when it is open and neither of its beats failed. An install in the same cycle as an invalidation is dropped.
#. A lookup may join a fill whose first beat has already failed. Every waiter of a failed fill is answered with the error flag.
#. The way of a fill stays pending, and its miss entry stays allocated, until the answer to its last waiter has moved from the tag stage to the data stage.
#. A waiter's bit is cleared in the cycle in which arbitration picks its answer.
#. Answers take the arbitration slot ahead of requesters. The lowest miss entry with waiters is served first, and its lowest waiter first.
#. A miss that finds no free miss entry, or both ways pending, leaves the tag stage in that cycle. Its request stays at the input and is arbitrated again. Only a hit, a join or a miss that takes a miss entry accepts the lookup.
#. The invalidation passes through arbitration and the tag stage as a walker operation. Lookups decided before it are older than it, and lookups decided after it are newer.
#. A lookup in the tag stage in the cycle of its line's last beat sees the state from before the install. It joins the fill and is answered by it. A lookup one cycle later hits.
#. A hit or an answer captures the data-array rows when it enters the data stage and holds them while the response waits for the return bus. While the data stage waits, a hit or an answer in the tag stage stays there and is decided again in the next cycle. Joins, misses and invalidations leave the tag stage during that wait.
#. The victim is the way that the replace bit names unless it is pending, then the other way. A hit or a miss makes the other way the next victim. A pending way is never a victim.
#. A source has at most one lookup in flight, and waiters are recorded as one bit per source. The sources are the two halves of the walker's header read and the four lists of each slice, 18 in all. A slice's response carries the list in ``ret_tag[1:0]``.

Counterexamples
---------------

The first version of each model followed the plan's "Data flow and units" section, and where the plan left a choice it took the simplest reading. That version joined any fill in flight, released a way at its fill's last beat, cleared a waiter's bit when the answer left the tag stage, and held a waiting miss in the tag stage. The checker found the first four counterexamples below one at a time, in this order, and each was fixed by a rule before the next run. The fifth comes from a choice that the plan leaves open. Each one is to become the bench case given with it, written for the top-level testbench. The traces come from runs with one thread, which gives the shortest trace, and cycles are counted from the first arbitration. Line addresses that are a multiple of 2 KB apart map to the same set.

Answer sent twice
~~~~~~~~~~~~~~~~~

The pipeline model found it with the waiter bit cleared in the tag stage. The walker misses line 1, and both beats arrive in cycles 4 and 5. Arbitration picks the answer in cycle 6. In cycle 7 the answer leaves the tag stage and frees the miss entry, but arbitration still sees the waiter's bit and picks the same answer again. The check ``answer from a miss entry with no data`` fails in cycle 8 (4,145 states). With a second waiter on the fill, the first waiter would get two responses. It is fixed by rule 5.

For the bench, slice 0 list 0 and slice 1 list 0 read the same control-stream line with an L2 latency of 50 cycles, so the second lookup joins the first one's fill. The L2 model returns both beats back to back. Each slice must get exactly one response for its lookup (an assertion on ``ret_valid`` and ``ret_cache`` for each slice and list), and the descriptor streams must match the reference model. Repeat this with the walker's header read as the first lookup, and with the walker's two header lookups joining one fill.

Stale join across an invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models found it, and it was the message model's first counterexample. Requester 1 misses line 1, and the L2 accepts the fill and returns beat 0. The walker then invalidates, and requester 2's lookup of line 1 joins the fill, which is still in flight. Beat 1 arrives, and the fill answers requester 2 with beat 0 from before the invalidation. The check ``data older than the lookup`` fails (9,811 states). With the stale-join check in place, that check fails first, in 5,623 states. In the pipeline model, the invalidation is in the tag stage in cycle 3, and the walker's lookup of the same line joins the closed fill in cycle 5 (12,748 states). It is fixed by rules 1 and 2.

For the bench, a tile of pass 1 has a list entry in beat 0 of control-stream line C. The L2 model returns beat 0 of C's fill at once and holds beat 1 for 300 cycles. During that time the testbench rewrites line C with other ordinals and masks and sends a first-of-pass job for a tile whose list 0 pointer is line C. That tile's descriptors must match the new contents. The AR channel must show a second line fill of C after the job is accepted. The pass-1 tile may show either contents.

Answer read from a reused way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models found it with the way released at the last beat. In the pipeline model, source 0 misses line 1 into way 0 and source 1 misses line 0 into way 1. Line 0's fill ends first and its answer goes out. Line 1's last beat arrives in cycle 8, while source 2's lookup of line 2 is granted. In cycle 9 the lookup takes way 0, which is no longer pending, and clears its valid bit. The answer to source 0 reads way 0 in cycle 11, after the way has been given to line 2's fill (123,192 states). The message model shows the same thing with a failed fill in the other way (102,200 states). It is fixed by rule 4.

For the bench, three slices read control-stream lines P, Q and R of one set (2 KB apart). The L2 model returns Q's fill after 40 cycles and P's after a delay swept from 40 to 60 cycles, so that P's last beat lands in every cycle around R's lookup. Every descriptor stream must match the reference model.

Deadlock with both ways pending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model found it with the waiting miss held in the tag stage. Source 1 misses line 2 into way 1, and in the next cycle source 0 misses line 0 into way 0. Source 2's lookup of line 1 enters the tag stage in the cycle after that and finds both ways pending. It stays there. The fills end, but their answers cannot pass the occupied tag stage, so no lookup is ever answered. The liveness property ``every lookup is answered`` fails (130,014 states with no invalidation). It is fixed by rule 7.

For the bench, three slices read lines P, Q and R of one set, with R requested while P's and Q's fills are in flight (L2 latency 100 cycles). Every tile must complete, with a watchdog of 2,000 cycles per tile. Repeat this with all four miss entries held by fills in four sets and a fifth miss in a fifth set.

Install in the invalidation cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan does not say which wins when a fill's last beat and an invalidation meet in one cycle. With the install winning, the pipeline model failed. Source 1 misses line 1, and beat 1 arrives in the cycle in which the walker's invalidation is in the tag stage. The line is installed with data from before the invalidation, and the invariant ``cached lines are current`` fails (997 states). Rule 2 makes the invalidation win.

For the bench, a slice misses control-stream line C. The L2 model returns beat 1 of C's fill at a delay swept over eight cycles around the cycle in which the first-of-pass job's invalidation reaches the cache. After the job, a tile of the new pass reads line C again. It must see the new contents, and the AR channel must show a new fill of C.

Failed fills
~~~~~~~~~~~~

The plan already states that a failed fill is never installed, and neither model found a counterexample for it. To confirm that the checks would catch one, each model was also run with the error test taken out of the install. Both then failed at once, the message model in 516 states and the pipeline model in 291. The bench runs with SLVERR on a header fill and on a control-stream fill cover this rule.

Results
-------

The checked models gave these results with ``make -C murphi`` from a clean build folder, with four threads each. The whole run, with translation and compilation, took 41 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - verdict
   * - ``cache_messages.m``
     - 333,611
     - 1,133,898
     - 8 s
     - PASS
   * - ``cache_pipeline.m``
     - 1,188,978
     - 3,632,456
     - 24 s
     - PASS

Every cover was hit. The covers include a lookup that joins in the cycle of the last beat, a lookup that passes a closed fill of its line, a miss that finds both ways pending, a last beat in the cycle of an invalidation, a closed fill and a failed fill that answer waiters, and a response that waits for the return bus with a lookup behind it.

Two larger sizes of an earlier message model were tried and cut down. With two sets of three lines each it took 706 s (23.7 million states), and with two sets of three lines and one line it still took 325 s (11.7 million states). The models therefore keep one set. The pipeline model with a return-bus wait of one cycle instead of two took 19 s (931,354 states).
