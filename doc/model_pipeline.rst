Read pipeline model
===================

The read pipeline takes a scan's buffer reads from the burst-request
generators through the channel arbiters and the two SDRAM controllers and
back into the reorder buffers, where each buffer reader hands the words to its
lane in address order. The pipeline keeps its own state in several tables
(request heads, outstanding counts, channel queues, fill pointers) and reads
that state again many cycles after writing it, so it is model-checked before
its RTL is written. The model is ``model/murphi/pipeline.m``. It follows the
memory system and buffer reader as the specification gives them, with the
formats of ``rd_req_t`` and ``rd_ret_t`` in ``ovf_pkg``.

What is modelled
----------------

Each rule of the model is what one unit does in one cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Rules
     - State
   * - Scheduler
     - scan starts, scan done, abort or scan error, drain ends
     - scan phase (idle, running, draining), epoch
   * - Burst-request generator and arbiter
     - generator issues, fetch port issues
     - one request head per channel, outstanding entries per channel
   * - SDRAM channel
     - channel returns an entry, channel resets, channel leaves reset
     - queue of accepted requests, entries of the head request already sent
   * - Reorder buffer and reader
     - reader takes an entry
     - one fill pointer per half, reader position, reorder entries
   * - Fetch port
     - fetch starts, fetch port issues, fetch ends
     - request heads, expected address per channel, outstanding entries

A generator issues a request of one or more bursts at its head on a channel
when the bursts lie in one chunk, below the end of its range and below its
reader's position plus the reorder window, and while the channel has fewer
bursts queued than the read cap. Any length that meets these limits may be
chosen, so the model covers whatever length the RTL picks. Issue and grant are
one step. A channel returns one 8-byte entry per step from the head of its
queue, in the order it accepted the requests, and may wait any number of steps
between entries. A return that carries a generator's number and the current
epoch is written to the reorder buffer at its address while the scan runs, and
advances that half's fill pointer. The reader takes its next entry when the
fill pointer of the entry's half has passed it. Fetch returns are taken
whatever their epoch.

An abort and a scan error are one rule, because they behave the same. They
stop the generators and readers, and the scan drains until every outstanding
count is zero. A channel reset drops the channel's queue and the entry in
flight, clears every requester's count on that channel and ends a running scan
the same way. The channel then leaves reset at a time of the model's choosing.

When two units act in the same cycle, the model shows them as consecutive
rules in either order. That is exact for this pipeline only while the RTL
follows rules 4 to 6 below, because those are the places where two units
write the same register or one reads what the other writes in that cycle.

Sizes
-----

Sizes are in 8-byte entries. The model keeps the proportions that make
requests collide, at the smallest size where they still do.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Device
     - Model
   * - Burst
     - 4
     - 2
   * - Chunk (one channel)
     - 32 (8 bursts)
     - 4 (2 bursts)
   * - Reorder window and buffer
     - 1,024 (two halves of 512)
     - 8 (two halves of 4)
   * - Read cap per channel
     - 16 KB (512 bursts)
     - 3 bursts
   * - Address space
     - 2^25
     - 16 (four chunks, channels 0, 1, 0, 1)
   * - Epoch
     - 2 bits
     - 2 bits, held as scans since issue, mod 4
   * - Requesters
     - 24 generators, 2 fetch ports
     - 1 generator and 1 fetch port (2 generators in a second run)
   * - Aborts, scan errors and channel resets
     - unbounded
     - 3 in one run

A scan gives the generator one of three ranges, chosen at each start:
entries [1, 11) cross three chunks and are held back by the window, [2, 5)
ends in the middle of a burst on channel 1, and [8, 9) stays on channel 0.
Every range starts or ends in the middle of a burst. The fetch port reads
entries [3, 5), which start in a channel-0 burst and end in the middle of a
channel-1 burst. Scans and fetches start whenever their rules allow, so back-to-back
scans, a new scan in the cycle after a drain ends, and fetches that overlap
scans are all reached.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - reorder entry written by an earlier scan's read
     - assertion
     - every accepted return was issued in the running scan (ownership)
   * - half filled out of address order
     - assertion
     - each accepted return is the entry at its half's fill pointer (order)
   * - return overwrites an entry not yet read
     - assertion
     - the window keeps every needed entry until the reader takes it
   * - reader takes an entry that has not arrived
     - assertion
     - the fill pointer never passes an empty entry (data)
   * - reader takes data read for another address
     - assertion
     - the entry holds the address the reader asks for (data)
   * - fetch port takes data of an earlier fetch
     - assertion
     - fetch data belongs to the fetch in progress (ownership)
   * - fetch data out of address order
     - assertion
     - fetch returns arrive in address order on each channel, each once
   * - fetch ends before all its reads are issued
     - assertion
     - a fetch that was not hit by a reset got every entry it asked for
   * - return with no outstanding read, channel queue overflows
     - assertion
     - counts and queue depth stay within their tables
   * - outstanding counts match the reads in flight
     - invariant
     - each count equals the entries still queued for that requester
   * - fill pointer stays within one half of the reader
     - invariant
     - fill minus reader position, in entries of the half, lies in
       [-(burst - 1), half size] (this sets the counter width of rule 7)
   * - something moves until the pipeline is at rest
     - invariant
     - no state is stuck without an abort or reset to free it (deadlock)
   * - the pipeline can come to rest
     - liveness
     - from every state a state with no scan, no fetch and no read in flight
       can be reached
   * - seven cover properties
     - cover
     - aborts, drains and resets with reads outstanding, a fetch return
       during a later scan, both channels busy, the read cap reached, and a fill
       pointer a whole half ahead are each reached

Rumur counts a cover that is never reached as an error, so a run in which
these cases stop happening fails.

Running the model
-----------------

``make model`` runs every model. You can run this one alone with::

    rumur pipeline.m --output pipeline.c
    cc -O2 -mcx16 -o pipeline pipeline.c -lpthread
    ./pipeline

You select the configuration with the constants at the top of the model.
``GENERATORS : 2`` with ``FETCH_ENABLED : 0`` gives the two-generator run.
``PLAN_START_AT_DONE`` and ``PLAN_FETCH_ENDS_EARLY`` replay the two
counterexamples below, and ``FAULT_FILL_KEPT`` and ``FAULT_FETCH_EPOCH`` plant
faults that the checker must find. All four are 0 in the committed model.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - committed model
     - 195,963
     - 1,000,680
     - 7 s
     - no error
   * - two generators, no fetch port
     - 2,330,131
     - 14,729,800
     - 71 s
     - no error
   * - two generators and the fetch port
     - 61,149,469
     - not reported
     - stopped at 1,150 s
     - no error in the states explored, liveness not proved
   * - ``PLAN_START_AT_DONE``
     - 22,767
     - 76,909
     - under 1 s
     - assertion: reorder entry written by an earlier scan's read
   * - ``PLAN_FETCH_ENDS_EARLY``
     - 1,835
     - 4,121
     - under 1 s
     - assertion: fetch port takes data of an earlier fetch
   * - ``FAULT_FILL_KEPT``
     - 37
     - 42
     - under 1 s
     - invariant: fill pointer stays within one half of the reader
   * - ``FAULT_FETCH_EPOCH``
     - 19,901
     - 68,854
     - 1 s
     - invariant: something moves until the pipeline is at rest

The two plan runs were made with no aborts or resets allowed, which gives the
shortest traces. A failing run stops at its first error, so its state count
changes from run to run. The figures are from the model's run record, which
also lists a copy of the model with one fault for every check, each seen to
fail.

What the model found
--------------------

The plan as first written let a new scan start as soon as the previous scan's
readers had their data. The last burst of a range can end after the range, so
its tail entries may still be queued when the scan ends. In the model, the
tail of a channel-1 burst waited in its queue while three more scans ran on
channel 0 alone. The fifth scan had the same 2-bit epoch as the first, and the
old tail was written into its reorder buffer as new data. In the device a tail
is at most three entries behind data that has already arrived, so it would
need four scans to finish within a few cycles. The rule costs at most those
few cycles and removes the dependence on timing, so it was adopted (rule 1).
The epoch check stays as a second guard.

The plan also said only that fetch ports track their own reads. If a fetch
ends as soon as its bytes are in, or at once when a channel resets, reads of
that fetch can still be queued on a channel. The next fetch on the same port
then takes them, because fetch returns are not checked against an epoch. The
model found the tail case and the reset case (rule 2).

The two planted faults were found as expected. With fill pointers kept across
scans, a scan aborted before its first return left the fill pointer two entries
behind the next scan's first burst. With the epoch check applied to the fetch
port, a fetch whose first read returned after a scan had started lost that
entry and never ended, and the pipeline stopped with the fetch busy.

Testbench cases
---------------

Each counterexample is a testbench case. Addresses are bytes in the device
map, where byte 0x100 is the first byte of channel 1.

Case 1, tail of a scan across four epochs (found in the plan):

1. Start scan A with one values reader over bytes [0x010, 0x128). Its last
   burst, 0x120 to 0x13F, is on channel 1.
2. Hold channel 1's returns after the entry at 0x120 has arrived, so that the
   entries 0x128 to 0x138 stay queued.
3. Let the reader deliver its last word, and queue scans B, C and D over
   bytes [0x010, 0x018) on channel 0 and a scan E equal to scan A.
4. Check that scan B does not start while the reader of scan A is not idle,
   then release channel 1.
5. Check that every scan completes with its own data and that EPOCH advances
   by one per scan.

Case 2, fetch tail and fetch across a channel reset (found in the plan):

1. Fetch 16 bytes from 0x0F8 on port 0. The second word is in a channel-1
   burst whose other three words are a tail.
2. Hold channel 1's returns after the word at 0x100 has arrived.
3. Send a fetch of 16 bytes from 0x1F8 on port 0 at once.
4. Check that the first reply carries the bytes at 0x0F8, that the second
   fetch issues nothing until the tail has returned, and that its reply
   carries the bytes at 0x1F8.
5. Repeat with channel 0 held and channel 1 reset while the first fetch is
   waiting. Check that the first reply is PST_MEM_LOST and is sent only after
   channel 0's reads have returned, and that the second fetch gets its own
   data.

Case 3, abort before the first return and a new scan in the next cycle
(planted fault ``FAULT_FILL_KEPT``):

1. Start a scan whose values reader covers bytes [0x008, 0x058).
2. Abort it before any read returns.
3. When the drain ends, start a scan over bytes [0x048, 0x060) in the next
   cycle. Its first burst starts at 0x040, not at 0x000.
4. Check that the reader waits for the new scan's first burst and delivers
   the words from 0x048 to 0x058.

Case 4, fetch during a scan start (planted fault ``FAULT_FETCH_EPOCH``):

1. Fetch 16 bytes from 0x0F8 on port 0 and hold channel 0's returns before
   the word at 0x0F8 arrives.
2. Start a scan, abort it and let the drain end.
3. Release channel 0.
4. Check that the fetch replies with both words although they return under a
   newer epoch.

Rules for the RTL
-----------------

The plan was silent on the following points. The model follows these rules,
and the RTL must follow them too.

1. The scheduler starts a scan only when every buffer reader reports idle,
   that is, when every generator's outstanding count is zero on both channels.
   This applies after a normal end as well as after a drain.
2. A fetch port takes a new fetch only when its outstanding counts are zero
   on both channels. A fetch in progress when either channel resets waits for
   its reads on the other channel and then replies PST_MEM_LOST.
3. Each requester counts outstanding entries per channel from the cycle a
   request is granted. Every return carrying its number decrements the count,
   whatever the epoch. A request withdrawn by an abort before its grant is
   never counted. The buffer reader keeps the count in simulation only. In
   the netlist a pending flag per channel stands for a nonzero count: a grant
   sets it and the return of the last word granted clears it, because returns
   arrive in grant order and every word in flight has its own address in the
   8 KB window. The simulation checks the flag against the count every cycle.
4. While ``chan_rst`` of a channel is high, its arbiter grants nothing and
   every count on that channel is held at zero. The clear takes priority over
   an increment or decrement in the same cycle.
5. A reader writes its reorder buffer and advances its fill pointers only
   while its scan runs. During a drain and between scans, returns are counted
   and discarded.
6. The reader compares its position with the registered fill pointer, so an
   entry written in one cycle is read no earlier than the next. There is no
   bypass from the return to the reader.
7. Fill pointers and the reader's position in a half are counted in entries
   of that half with one bit more than the half index (10 bits for 512
   entries). An entry has arrived when (fill - position) mod 1024 lies in
   1 to 512. In every reachable state of the model the difference lies
   between -(burst - 1) and the half size, which is -3 to +512 at device
   size, so this compare never wraps.
8. At scan start the fill pointer of the half that holds the first entry is
   set to the start of that entry's burst, and the other half's fill pointer
   to the start of the next chunk.
9. The scheduler does not start a scan, and a fetch port does not start a
   fetch, while either channel is in reset.
10. The read cap counts every burst of a request until its last entry has
    returned. The arbiter grants while fewer bursts than the cap are queued,
    so a channel can hold up to 7 bursts more than the cap.

What is left out
----------------

The model leaves out the following, and no other run covers them yet.

* Two generators together with the fetch port. That configuration explored
  all of its 61 million states in about 15 minutes without a failed
  assertion, invariant or cover, but its liveness proof did not finish, so it
  is not counted as a pass.
* End-address updates. A range is fixed at scan start, so the values reader of
  a string or list column, whose end grows as offsets arrive, is not covered.
* Writes, their priority over reads and the load ports.
* The cycles between a channel's reset in the sdram domain and ``chan_rst`` in
  core_clk. A channel reset is one step, and rule 4 is what makes that exact.
* A reset of core_clk, parity errors as a cause of a scan error, and the
  second fetch port, which behaves like the first.
* Fairness. Liveness is checked as "can come to rest", so a starving arbiter
  would not be found.
