Protocol model
==============

The slice's main job is to keep requests to one set in order while it
predicts, reissues, evicts and fills. We checked those rules with rumur, an
explicit-state model checker for Murphi, before the sequencer RTL was written.
There are three small models in ``model/murphi``. The message model follows
requests, DRAM units and backing-memory lines from message to message, and
treats any message that a state does not expect as an error. The other two
follow the sequencer cycle by cycle: the arbiter model covers the issue
arbiter, the read-unit path and the two shared ports behind it, and the
pipeline model covers the request pipeline, the tracker and the write-line
write port. We split the cycle-level part in two because one model with a
solid hit stream and per-entry tracker state did not finish within five
minutes.

Each model has its rules as constants at the top of the file. ``make -C
model/murphi`` (or ``make model`` at the top) runs every model with all
rules in place and fails unless every run ends without an error.
``make -C model/murphi counterexamples`` takes the rules out one at a time
and fails unless each of those runs reports the error named in the Makefile,
so every check has been seen to fail on a bad input. Runs use three threads
and are cut off after 300 s, which counts as a failure.

Message model
-------------

``msc_messages.m`` holds tracker entries, write lines, return lines, channel
credits, the channel's command queue, the east output register, the backing
memory's queue and store, the DRAM units and a core reset. A request finds its
way by a first read of any way, a reissue to the other way and, on a double
miss, an install way chosen freely, so every choice of the predictor and the
LFSR is covered. The start state puts any metadata in every way (invalid,
clean or dirty, any tag), and a line that is dirty in DRAM has a stale copy in
backing memory.

.. csv-table::
   :header: "Item", "Size in the runs"
   :widths: 40, 60

   "sets, tags per set, ways", "1 x 3 or 2 x 2, 2 ways"
   "tracker entries, requests", "2 entries, 3 requests (2 with two sets)"
   "write lines", "2, one of them kept for victim capture"
   "return lines", "1"
   "channel credits", "2"
   "backing-memory queue", "1 (2 for the reordering check)"
   "core resets", "0 or 1"

A write that misses both ways installs its own data, dirty, and does not fetch
the line. Data values are small numbers, one per write. The model checks:

* every read returns the data of the last write to its line accepted before it
  (after a reset, a dropped write may or may not have reached the cache),
* at most one entry per set is past its conflict wait, and a line is never
  valid in both ways of a set,
* a victim read again is unchanged since its first read,
* write-line, return-line and credit counts balance,
* no state is stuck, and from every state every accepted request can complete
  (a rumur liveness property). We check these two without a reset, because a
  reset frees every entry.

It leaves out the cycle timing, the payload port, the predictor tables,
reserved opcodes and the APB side.

Arbiter model
-------------

``msc_arbiter.m`` is one rule per clock cycle. It holds the south command
register, the channel as a shift register of reads in flight, the south
register, payload stage and compare stage of the read-unit path, the waiting
fill responses and write completions (north port), the waiting payload readers
and the empty-slot count. Each cycle the inputs choose whether a new read is
offered, which read returns (any age from the shortest to the longest round
trip, at most one a cycle), whether a first read hits or mispredicts, and
whether a response or a payload reader starts to wait. A channel with any
latency in that range can queue, pause and then stream, and one run fixes the
latency instead.

Hit lines take the north output register first, and a read unit at the
payload stage takes the payload port first. The arbiter issues, in this order,
a reissue from the compare stage, the command of a payload reader that has had
its payload cycle, and then a new read. A waiting response or payload reader
owes one empty read slot at once. A slot with no command or a write pays it,
and the debt is dropped if the waiter leaves first. While any waiter has
waited ``HOLD_AFTER`` cycles, no new read is issued. Reissues are never held.

The runs use a round trip of 2 to 4 cycles and a hold threshold of 13, which
stands for a threshold above the 128-cycle round trip plus the issue and return
pipelines. The pipeline stages keep their real lengths. One response and one
payload reader may wait at a time. The model checks the wait of each against a
bound and the longest stretch of held-back reads against a limit. It leaves
out credits, the request pipeline, tracker entries and data.

Pipeline model
--------------

``msc_pipeline.m`` is also one rule per clock cycle, with the north register,
hash, check and allocate stages, the tracker entries (state, set, follow
pointer, ``live`` bit), the read-unit path with its payload stage, the issue
arbiter, the write-line write port with its holding queue, the registered
``mesh_req_ready``, the recent-install buffer and the install table. The
conflict check compares the new set with the live entries and with the
requests ahead that are not yet allocated, and the new entry follows the
youngest match. A read hit releases at its compare and every other entry at
its last south write. The install way of a double miss is chosen at the
compare of the second read, from the recent-install buffer, then the
install-table value read on arrival, then the LFSR.

.. csv-table::
   :header: "Item", "Size in the runs"
   :widths: 40, 60

   "sets, regions", "2 sets, 1 region"
   "tracker entries, requests", "3 entries, 3 requests"
   "round trip", "1 to 2 cycles"
   "holding queue", "2"

The model checks that south commands of one set leave in acceptance order,
that at most one entry per set is past its wait, that the free-entry select
always finds an entry under the ready rule, that the holding queue never
overflows, that no write leaves south before its data has left the holding
queue, that the write-line write port never has two writers, and that one
region gets one install way. The liveness property is the same as in the
message model. It leaves out victims and the east side (a fill arrives at any
time), the empty-slot and hold rules, credits and data values.

Results
-------

All figures come from ``make -C model/murphi check counterexamples`` on the
development machine with three threads.

.. csv-table::
   :header: "Run (target check)", "Model and setting", "States", "Time"
   :widths: 30, 40, 15, 15

   ``messages_one_set``, "messages, 1 set x 3 tags, no reset", "305,245", "5 s"
   ``messages_reset``, "messages, 1 set x 2 tags, 1 reset", "106,132", "2 s"
   ``messages_two_sets``, "messages, 2 sets x 2 tags, 2 requests", "1,322,289", "24 s"
   ``arbiter_queueing_channel``, "arbiter, round trip 2 to 4", "1,304,140", "37 s"
   ``arbiter_fixed_latency_hits``, "arbiter, round trip 4, hits only", "43,795", "1 s"
   ``pipeline``, "pipeline, check on current flops, two ahead", "190,240", "83 s"
   ``pipeline_registered_check``, "pipeline, check one cycle late, two ahead", "192,916", "76 s"

Every run under ``counterexamples`` reported the error it should. The
counterexample of each is described below.

What the models found
---------------------

Ordering at the interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker releases an entry when its last south write is issued, not when
the write is done. That is only safe because the channel serves commands to
one unit in acceptance order, and the backing memory commands to one address.
Without the channel rule, a write hit to line X followed by a read of X
returns the old X when the channel serves the read first
(``channel_reorders_one_unit``). Without the memory rule, a read of A after A
was evicted as a dirty victim returns the stale copy when the memory serves
the miss before the victim write (``memory_reorders_one_address``). Both rules
are interface rules in the specification. Other commands may be reordered
freely, and the models do so.

Reset
~~~~~

A core reset must not lose data that the slice has handed on. Three rules come
from the runs:

* The backing-memory path completes every accepted victim write across
  ``rst_n``. Otherwise a dirty victim accepted east, whose install has already
  overwritten its DRAM unit, is lost (``reset_drops_accepted_victim``).
* The channel completes every accepted write command across ``rst_n``. A
  write's response leaves when its south write is issued, so a write that has
  been answered would otherwise be lost (``reset_drops_channel_write``). The
  channel returns no credit after the reset for commands accepted before it,
  and still has room for ``CHAN_CREDITS`` new commands.
* An install is written south only after its dirty victim has been accepted
  east (``install_before_victim_accepted``).

Reads and fills in flight are dropped by the channel and the memory at
``rst_n``. A read unit or fill that came back after the reset would reach a
free or reused entry, which the model reports as an unexpected message
(``reads_survive_reset``, ``fills_survive_reset``).

Buffer reservations
~~~~~~~~~~~~~~~~~~~

With no write lines kept for capture, two writes to one set hold both lines
and the first one's reissue waits for a line forever (``no_capture_lines``).
Without a return line reserved when a miss goes east, a fill can take the last
return line while its entry's install waits for a victim that the full memory
will not accept, and the memory cannot deliver the other fill
(``no_return_line_reservation``).

Set order in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

Two requests to one set in consecutive cycles both issue if the check looks
only at the tracker (``pipeline_no_requests_ahead``). With the allocation
visible to the check in the next cycle, comparing the request in the allocate
stage is enough. If the check reads the tracker a cycle late, as with a
registered match vector, two requests ahead are needed
(``pipeline_registered_check_one_ahead``), and a released entry must not be
reallocated until the check has seen it free. Otherwise the new request
follows the stale entry, in the run its own, and a third request to the set
passes it (``pipeline_registered_check_early_reuse``). Releasing every entry
at its compare lets the next request of the set issue before a double miss has
written its install (``pipeline_release_at_compare``).

Request data written straight into the write lines meets a dirty victim from
the south in the same cycle (``pipeline_request_data_unqueued``). Without the
recent-install buffer, two lines of a new region that arrive in consecutive
cycles can be installed in different ways, because both read an empty install
table (``pipeline_no_recent_installs``).

Waits behind the hit stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold after a short wait, with no empty slots, holds back all new reads for
longer than a round trip for one waiting response
(``arbiter_hold_after_16``, with a one-cycle threshold standing for 16 of 128).
With the empty slot taken at once and a fixed channel latency R on a hit
stream, a response leaves within R + 4 cycles and a payload reader within
R + 3, and the hold never acts (``arbiter_fixed_latency_hits``). Without empty
slots and without a hold, a waiter starves (``arbiter_no_empty_slots``). With
empty slots but no hold, a queueing channel closes the gap and a payload
reader waits past any bound (``arbiter_empty_slots_only``).

With both rules, the tight bounds in the model are a wait of H + R + 3 cycles
for a response and H + 2R + 5 cycles for a payload reader, with H the hold
threshold and R the longest round trip. One cycle less fails in each case
(``arbiter_response_bound_tight``, ``arbiter_payload_bound_tight``). We found
the same at R = 3, and the same offset at H = 9. The payload reader pays a
second round trip because reissues are never held. A burst of mispredicted
first reads issued before the hold returns within R, and their reissues keep
the payload stage busy for up to one more round trip. A response does not pay
it, since a mispredicted unit leaves the north port free.

The specification states one bound, the threshold plus R plus 32, for both
kinds of waiter. That covers responses. For payload readers it holds only when
R is below about 27 cycles, so either the specification states H + 2R + 32 for
them, or the hold also holds back reissues. The arbiter model does not cover
the second choice.

Decisions
---------

These were decided for the models and belong in the specification and the
micro-architecture:

* A full-line write that misses both ways installs its own data and fetches
  nothing. Its response leaves with that south write.
* A double miss keeps the write line taken for its reissue until its victim
  has been accepted east, and uses it for the victim read when the install way
  is the first way read. The line is freed when ``mem_req_ready`` takes the
  victim.
* An entry with a dirty victim releases when its install has been issued and
  its victim accepted.
* The install way is chosen at the compare of the second read. The
  recent-install buffer and the install table are updated in that cycle.
* An empty read slot may carry a write, because a write returns no read unit.
* The interface rules above: per-unit and per-address order, completion of
  accepted channel writes and victim writes across ``rst_n``, and dropping of
  reads and fills in flight.

Testbench cases
---------------

Each counterexample is a test in the testbench plan:

.. csv-table::
   :header: "Case", "Requests and neighbour behaviour", "Expected"
   :widths: 25, 50, 25

   "write then read, one unit", "Line X clean in its predicted way. Write X, then read X in the next cycle and two cycles later.", "Read returns the written data, its first read leaves after the write."
   "victim then miss, one address", "A dirty in way 1 of set S. Write B to S with install in way 1, then read A. Memory delays the victim write but keeps per-address order.", "Read returns A's dirty data."
   "reset after victim", "As above, ``rst_n`` after the victim transfer and the install write, then read A after the reset.", "Read returns A's dirty data."
   "reset after answered write", "Write X (hit), ``rst_n`` a few cycles after its response, then read X.", "Read returns the written data."
   "victim held east", "``mem_req_ready`` low, a dirty eviction, then ``rst_n``, then read the victim.", "No install write to the unit before the victim transfer, data kept."
   "write-miss stream", "More than 64 full-line writes at one per cycle to lines not in the cache.", "All complete, ``mesh_req_ready`` falls while 48 lines hold request data."
   "east back-pressure", "Double misses with dirty victims over many sets, ``mem_req_ready`` low for long stretches, memory accepts nothing while a fill waits.", "All complete."
   "release and reuse", "Tracker nearly full. A read hit to S, a second request to S one cycle after the first read unit arrives, a third a few cycles later.", "Answers in order per set."
   "miss then same set", "Read miss of A, then a read of set S while A's fill is out.", "The second read's first command leaves after A's install."
   "writes meet victims", "Writes accepted in the cycles when reissued units with dirty victims arrive.", "Every written line and every victim arrives intact."
   "new region stream", "A new 4 KB region read at one line per cycle, all double misses.", "Every line installed in one way."
   "fill behind hits", "Hit stream at a fixed 128-cycle channel with occasional fills.", "Each fill response within about R + 4 cycles, no hold."
   "install behind mispredicts", "Hit stream with a run of mispredicted first reads, a fill during the run, a channel that pauses and then streams.", "Install write within the stated payload-reader bound."
