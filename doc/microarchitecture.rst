Microarchitecture
=================

This is the slice as built in ``rtl/``. The specification says what the slice
does and why. Here we describe how the RTL does it, so that a new colleague
can find a signal, follow a request through the pipeline and see which
counter keeps which resource from running out. Cycle numbers are counted at
the ports, and cycle 0 is the cycle in which a transfer is on its port.

Units and modules
-----------------

.. csv-table::
   :header: "Module", "Instance", "Contents"
   :widths: 20, 22, 58

   ``msc_mesh_port``, ``u_mesh_port``, "North request register, response register, registered ``mesh_req_ready``"
   ``msc_tracker``, ``u_tracker``, "Front stages 2 to 4, entry registers, conflict check, free-entry select, payload macro ``u_payload``, pick of the entry that reads the payload next"
   ``msc_predictor``, ``u_predictor``, "Lookup table, install table, recent-install buffer, LFSR draw, table clear after reset"
   ``msc_sequencer``, ``u_sequencer``, "Payload pipeline P1 to P3, tag compare, entry steps, command and response arbitration, empty-slot count, ``mesh_req_ready`` terms"
   ``msc_data_path``, ``u_data_path``, "The 512-bit stations, the request holding queue and the write-line write-port mux"
   ``msc_line_buffer``, "``u_write_lines``, ``u_return_lines``", "Eight 64x64 macros and a free list of 64 lines"
   ``msc_chan_port``, ``u_chan_port``, "South command, write data, credit count, read unit register"
   ``msc_mem_port``, ``u_mem_port``, "East request register held until taken, fill register, ``mem_fill_ready``"
   ``msc_find_first``, several, "Lowest set bit of a vector as a balanced tree"

Request pipeline
----------------

Every request passes the same four front stages, one request per cycle and
without a stall. ``mesh_req_ready`` guarantees that the entry, write line and
queue slot that a request needs are there when it gets to them.

.. csv-table::
   :header: "Cycle", "Stage", "Work"
   :widths: 8, 22, 70

   0, port, "Transfer on ``mesh_req_*``"
   1, north register (S1), "Request in ``u_mesh_port``. A write takes the lowest free request line. The predictor tables are addressed with ``region[7:0]``."
   2, hash (S2), "Set hash in flops. Write data in the request station. Table rows come out of the macros and the entry half is picked."
   3, check (S3), "Hash compared with every live tail entry and with the request in S4. Table entries and the recent-install buffer compared. Lowest free entry picked, not the one that S4 is taking."
   4, allocate (S4), "Entry written, payload written, first read offered to the command port"
   5, port, "First read on ``chan_cmd``"

S4 holds its entry both as an index and as a one-hot. The free-entry select in
S3 excludes the S4 entry through the one-hot flops and forms the next one-hot
with a prefix OR beside the index tree, so the select starts from flops and
no index is decoded on the way round.

A reserved opcode is allocated like any other request but takes no part in set
order. Its entry starts in ``COMPLETE`` and answers north through the payload
pipeline.

The first read goes out in cycle 5 when the command port is free at the end of
cycle 4 and a credit is there. The compare stage of the payload pipeline has
the first claim on the port. A first read that loses its slot goes into a
two-place deferred queue and leaves in the next slot that the compare stage
leaves free, ahead of later first reads, so the stream slips by one cycle. A
request that finds the deferred queue full, or that was found blocked, waits in
its entry and later issues its read as an entry step.

Payload pipeline
----------------

Read units from the channel and entry steps share one pipeline, because both
need the payload macro. A read unit always takes stage P1. An entry step takes
P1 only in a cycle without a read unit, which the tracker learns one cycle
ahead from ``chan_rd_valid`` and registers as ``action_go``.

.. csv-table::
   :header: "Cycle", "Stage", "Read unit", "Entry step"
   :widths: 8, 16, 38, 38

   0, port, "``chan_rd`` valid", "Grant waits in the second grant stage"
   1, P1, "South register. Payload row addressed by the channel tag, tag decoded", "Payload row and line buffer addressed from the grant registers"
   2, P2, "Middle station. A unit with a capture line is written into it. Entry fields selected", "Line data into the upper or install station. Entry fields selected"
   3, P3, "Upper station. Tag compare", "The step acts"
   4, port, "Hit line on ``mesh_rsp``, or reissue on ``chan_cmd``", "Command, east request or response on its port"

The compare in P3 gives the uncontended figures of 4 cycles from a read unit to
its hit line and 4 cycles from a read unit to its reissue. The hit data runs
south register, middle station, upper station, north register, so each of its
four cycles crosses about a quarter of the slice height.

The entry fields that P3 needs (phase, hash, ways, line) are read in P2 with
an AND-OR select on a registered one-hot, which P1 loads from the decoded
channel tag or from the grant, and are carried into P3 registers. Nothing
else changes an entry while it is in the pipeline, so the copy stays true.
The outcome of P3 reaches the tracker, the free lists and the capture owners
one cycle later (P4), which keeps the compare off their wide fan-out. The
entry stays busy until then. The tracker carries the P2 one-hot on through P3
and P4, so the update selects its entry without a decode of ``update_index``.

Entry phases
------------

Each entry holds a 4-bit phase. The reader phases need a payload read and wait
for a grant. The others wait for an event.

.. csv-table::
   :header: "Phase", "Reader", "Waits for", "Next"
   :widths: 18, 8, 34, 40

   ``BLOCKED``, no, "the entry ahead in its set to release", "``FIRST``"
   ``FIRST``, yes, "a grant", "first read issued, ``WAIT_FIRST``"
   ``WAIT_FIRST``, no, "its read unit", "hit, or reissue (``WAIT_REISSUE`` or ``REISSUE``)"
   ``REISSUE``, yes, "a grant and a capture line", "reissue issued, ``WAIT_REISSUE``"
   ``WAIT_REISSUE``, no, "its read unit", "hit in the other way, or install decision"
   ``VICTIM_READ``, yes, "a grant", "victim read issued, ``WAIT_VICTIM``"
   ``WAIT_VICTIM``, no, "its read unit", "``VICTIM_SEND``"
   ``VICTIM_SEND``, yes, "a grant and an empty east register", "victim loaded east, then ``MISS`` or ``WRITE``"
   ``MISS``, yes, "a grant, an empty east register and a return line", "miss loaded east, ``WAIT_FILL``"
   ``WAIT_FILL``, no, "the fill", "``INSTALL`` when the fill went north by the bypass, else ``FILL_RESPOND``"
   ``FILL_RESPOND``, yes, "a grant", "line north and install south, entry free"
   ``INSTALL``, yes, "a grant", "install south, entry free"
   ``WRITE``, "yes, a write miss with a victim once the victim is accepted", "a grant", "write south, ``COMPLETE``"
   ``COMPLETE``, yes, "a grant", "write response north, entry free"

A read that hits frees its entry at the compare. A step whose command finds no
credit stays in its phase and waits for another grant.

The double miss is handled in a fixed order: victim first, then the miss or
the write. The install way is decided at the compare of the reissue. When the
install way is the way just read, a dirty victim is already in the capture
line and goes east from ``VICTIM_SEND``. When it is the first way, the victim
was not captured and is read again into the same capture line
(``VICTIM_READ``). The miss goes east only after the victim register has
emptied, and the install follows the fill, so an install is never written
before its victim has been accepted east. A write miss has no fill, so its
``WRITE`` step waits for the acceptance itself. ``VICTIM_SEND`` sets
``first_dirty``, and the entry is no reader while it is in ``WRITE`` with
that bit set. The east port registers each victim's acceptance together with
the entry index from the victim's tag (``victim_accepted`` and
``victim_entry``), and one cycle later the tracker clears that entry's
``first_dirty``. The write then waits for its payload slot like any reader,
whatever the east register holds by then. A ``WRITE`` in P3 therefore never
finds ``first_dirty`` set, which an assertion in the sequencer checks. The
empty slot for this reader is still owed when the entry enters ``WRITE``, so
after a long wait for the acceptance the slot may have passed, and the write
is then served by a later gap or by the hold.

Set order
---------

A new request waits for the youngest older entry of its set. Each entry has a
``live`` bit, set at allocation and cleared at release, and a ``tail`` bit that
marks the youngest live entry of its set. In S3 the new hash is compared with
every live tail entry and with the request in S4, which is the only older
request not yet allocated at that time. (The request two ahead was allocated
at the end of cycle 3 and is already among the live entries.) S4 then writes
the index of the matched entry into ``wait_on``, clears that entry's tail bit
and makes itself the tail.

A read that hits releases at its compare. Every other entry releases when its
last south write is loaded into the command register. A release clears
``live`` and ``tail`` and wakes the one entry whose ``wait_on`` names it, which
moves from ``BLOCKED`` to ``FIRST``. Each entry also has a ``waited`` bit, set
when a blocked request starts to wait on it and cleared at its release. The
sequencer learns of a wake from that bit of the releasing entry, which comes
from flops, and not from the compare of every ``wait_on``. When the entry that
S4 matched releases in the same cycle, the new entry starts in ``FIRST`` and
does not issue its read from S4, which keeps the release off the command path.

Two sets can share a hash. That only delays the later request.

Arbitration
-----------

Command port
~~~~~~~~~~~~

At each edge the command register takes the P3 command when there is one,
else the oldest deferred first read, else the first read from S4. All need a
credit (``credit_count`` > 0). One credit is taken per command and one
returned per cycle with ``chan_cmd_credit``, one cycle late through its input
register.

Payload port and empty slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker picks one reader entry a cycle from a registered candidate
vector, so that the pick starts from flops. It starts above the entry picked
two cycles before (a registered round-robin mask) and wraps around. A pick
passes two grant stages. The first holds the pick as a one-hot and reads the
entry's phase and line, and the second holds the grant, with those fields,
until a cycle without a read unit. An entry is busy from its first grant cycle
until its P4 update. Entries that need a resource are only picked when it is
there. A ``MISS`` or ``VICTIM_SEND``
needs an empty east register with no east step in P2 or P3, a ``MISS`` a free
return line and a ``REISSUE`` a free capture line. The east steps in P2 and P3
are flagged in flops one stage ahead. The long-waiting entries are gathered by
the resource they need before these checks come in, so that the checks stay
off the long OR of the hold. These checks are registered with the
candidates and a grant can wait for its slot, so a step can still find the
east register busy, or no line free, when it gets to P3. It then keeps its
phase and waits for another grant. So does a ``WRITE`` whose data was still in
the holding queue when it read its line in P1.

The stream of first reads needs a gap for every extra command and for every
entry that waits for the payload port. The sequencer adds one to
``owed_slots`` for each command from P3 and for each entry that becomes a
reader, and takes one off for every cycle in which S4 offers no first read.
The P3 command is known last, so the count is formed both with and without it
and the command picks one.
While ``owed_slots`` is larger than the number of front stages that will reach
S4 without a first read, ``mesh_req_ready`` is held low for a cycle. A gap
either carries a deferred first read or leaves the command port without a
read, and one round trip later such a cycle has no read unit, so a reader gets
P1. Fill responses and write completions are readers too, so they are served
the same way. In a solid hit stream a reader waits one round trip plus about 7
cycles.

Hold
~~~~

Each entry has a 4-bit wait age that counts 16-cycle epochs while the entry is
a reader and restarts whenever its phase changes. An entry that has seen
twelve epochs has waited between 177 and 192 cycles, so the hold starts no
later than the specification's 192 cycles. While any such entry is
pickable or waits in one of the two grant stages, ``hold_reads`` is set. It
holds new requests back (``mesh_req_ready`` low) and turns reissues from the
compare into ``REISSUE`` readers, and the pick prefers the long-waiting
entries. The first reads already in S1 to S4 and the reads of granted steps
still go out, so no accepted request turns into a reader and a woken request
is not held by its own wait. The reads in flight return within one round
trip, the payload port falls idle and the waiting entry is served.

An entry in a grant stage is busy and no longer pickable, so it is counted
apart. Otherwise a lone reader behind a channel queue would never start the
hold: it is picked at once and then waits in the second grant stage for as
long as a read unit arrives in every cycle. The flop ``old_held`` is set when
an old entry is in the first grant stage, or in the second one without
``action_go``. Being a flop, it keeps another OR over all entries off the
hold's path, so the held entries join the hold one cycle later than the
pickable ones. The 32-cycle allowance of the wait bounds covers that cycle.

The threshold is above the normal wait of one round trip plus about 7 cycles,
so at a 128-cycle round trip the hold only acts when the channel has squeezed
the gaps out.

North port
~~~~~~~~~~

The north response register takes the P3 item whenever that item may answer,
which is a read unit, a ``FILL_RESPOND`` or a ``COMPLETE``. Otherwise it takes
a bypassed fill from the upper station. The bypass is decided one cycle ahead,
in the fill's cycle 1, from the P2 item, so the two never meet. Hits therefore
never wait.

Fill path
---------

.. csv-table::
   :header: "Cycle", "Work"
   :widths: 8, 92

   0, "Fill on ``mem_fill``"
   1, "East register. The entry's return line (``fill_tag[17:10]``) is written. When the P2 item cannot answer north, the fill goes into the upper station, which that item leaves free."
   2, "North register loaded from the upper station"
   3, "Line on ``mesh_rsp``"

A fill that finds P2 busy goes to ``FILL_RESPOND`` instead and waits for a
grant like any reader. Its line is then read from the return line in P1 and
reaches the port one cycle after P3, about 9 cycles after the fill at the
earliest, because the entry first passes the pick and both grant stages. The
east tag is ``{entry, ID}``, so the bypass needs no payload read.

Resources and reservations
--------------------------

.. csv-table::
   :header: "Resource", "Count", "Taken", "Given back"
   :widths: 20, 10, 35, 35

   "tracker entry", "``TRACKER_ENTRIES``", "S4", "read hit at its compare, install issued, completion sent"
   "request line", "48 (write lines 0 to 47)", "S1, by a write", "its south write issued"
   "capture line", "16 (write lines 48 to 63)", "reissue issued", "hit, clean victim, or victim loaded east"
   "return line", "64", "miss loaded east", "install issued"
   "holding queue slot", "3", "S2, by a write", "written into its line"
   "credit", "``CHAN_CREDITS``", "every command", "``chan_cmd_credit``"

Request data can never take a capture line, because the two pools are apart.
The sequencer keeps the owner entry of each capture line (16 x 8 bits), and
P1 finds an item's capture line by comparing its entry with the owners, so the
entries hold no capture field and a read unit knows in P1 whether its data is
to be captured.
A capture line is taken only for a reissue and kept for a victim read of the
same entry, never for a first read, because only a read that may return a
dirty victim needs one. The victim's tag is kept beside its capture line
(``victim_tag``, 16 x 14 bits) until ``VICTIM_SEND``.

The write-line write port takes a capture from the middle station first,
because read units cannot wait. The holding queue writes its head in every
other cycle.

``mesh_req_ready``
~~~~~~~~~~~~~~~~~~

``mesh_req_ready`` is a register. It counts the request that may transfer in
the present cycle (whenever ``mesh_req_ready`` is high) and every request in
S1 to S4 as if each still needed its resources. It is high when all of these
hold:

* the core is out of reset, ``cfg_loaded`` and ``cfg_enable`` are set and the
  table clear is done,
* free entries exceed the requests in S0 to S4,
* free request lines exceed the write in S1 and the request in S0,
* the holding queue plus the writes in S1 and S2 plus the request in S0 leave
  one slot,
* ``owed_slots`` does not exceed the front stages without a first read
  (the present cycle counts when ``mesh_req_ready`` is low),
* ``hold_reads`` is clear.

Predictor
---------

The tables are read in S1 and their entries are in flops in S3, where the
lookup table, the recent-install buffer and the install table give the
predicted way in that order. The install-table result also goes into the entry
(``install_known``, ``install_way``) for the install decision. At the reissue
compare the decision looks in the recent-install buffer first, then at the
entry's copy, and otherwise draws the LFSR (preferred way when
``lfsr[7:0] < BIAS``). Every decision goes in front of the buffer, also
one for a region that is already there, and the newest entry of a region
counts. The buffer thus holds exactly the last eight decisions, and one region
streamed at a line per cycle keeps one way. The lookup table is written on
every hit and the install table on every decision, one half-row with the
write mask, from registers loaded at the compare. The recent-install buffer
is updated in the cycle of the decision itself, so that the next decision of
the region sees it. After a core reset both tables are written with zeros, one row a
cycle, for 128 cycles.

Clock gates and resets
----------------------

Every register bank with an enable sits behind ``msc_clock_gate``, whose
enable includes ``core_reset``. Each tracker entry has two gates, one for the
fields written at allocation and one for the phase and working fields. Only
control bits have a synchronous reset. Data registers are written before they
are read.

The registers that take the data pins (``mesh_req_*``, ``chan_rd_data``,
``mem_fill_data``) are clocked in every cycle and have no gate. The bench
drives its inputs from processes that can change a pin at the same edge, and
in Verilator a flop behind a latch-based gate samples the changed value, while
a flop on ``clk`` samples the old one. Taking the data in every cycle also
needs no enable, because it is used only in the cycle after a valid.
