Specification
=============

The server processor uses its stacked DRAM as a memory-side cache in front of
DDR5. The die carries 32 slices of this controller, one per stacked-DRAM
channel, and ``msc_slice`` is one of them. It takes line requests from the
mesh stop on its north edge, keeps a 2-way set-associative cache in the
channel on its south edge, and goes to backing memory over the east edge on a
double miss. The slice runs at 1.0 GHz, the channel's pin rate of 8.0 Gb/s
divided by eight, and the channel moves one 72-byte unit per cycle.

The cache stores its tags with the data. Each way of a set is one unit, the
64-byte line followed by 8 bytes of tag, valid and dirty, so one channel
access reads a whole way with its tag. We predict the way so that a hit costs
one access, and we steer installs so that the prediction is usually right. The
scheme is that of the ACCORD paper ("ACCORD: Associativity for DRAM Caches by
Coordinating Way-Install and Way-Prediction", ISCA 2018, sections on
probabilistic and ganged way-steering), with an 85% bias towards the preferred
way.

The slice is built flat in ASAP7 as one level, with 19 SRAM macros. The plan
put it at about 50,000 placed cells, and as built it has about 86,000, as
section Size explains. Cell counts in this document that are not taken from
a run are estimates. The ports, the registers and every rule that the
testbench checks are in the interface specification. The internal design as
built is in the microarchitecture description.

Addresses and capacity
----------------------

A request carries a 35-bit line address, from which the mesh has removed the
6-bit line offset and the 5 slice-select bits (32 slices). The physical
address is therefore 35 + 5 + 6 = 46 bits. The low 21 bits are the set and the
upper 14 bits the tag. One slice holds 2^21 sets of two 64-byte lines, which
is 256 MiB of data, and the 32 slices hold 8 GiB. In the channel the same
slice takes 2^22 units of 72 bytes, or 288 MiB. The unit address is
``{set, way}``, 22 bits.

A region is 4 KB, which is 64 lines, so the region number is the line address
without its low 6 bits (29 bits). The two predictor tables have 256 entries
indexed by the low 8 region bits, and each entry holds the other 21 region
bits, the way and a valid bit. These 23 bits fit twice in a 64-bit row, so
each table is one 128x64 macro.

The fields that the neighbours see are listed in the interface specification,
section Addresses and units.

Units
-----

.. csv-table::
   :header: "Unit", "Job"
   :widths: 22, 78

   ``msc_mesh_port``, "North request and response registers, and the registered ``mesh_req_ready``"
   ``msc_tracker``, "Entry state, the 16-bit set hash of each entry in flops, the conflict check, allocation and release, and the payload macro"
   ``msc_predictor``, "Lookup and install tables (one 128x64 macro each), the 8-entry recent-install buffer, the preferred way and the LFSR-biased install choice"
   ``msc_sequencer``, "Issue arbiter, tag compare, reissue, miss and victim handling, install and response scheduling"
   ``msc_line_buffer``, "Eight 64x64 macros as 64 lines of 512 bits, with a free list. One instance holds the write lines and one the return lines."
   ``msc_chan_port``, "South command, credit counter, write data and read data registers"
   ``msc_mem_port``, "East request and fill registers"
   ``msc_apb_regs``, "APB registers in the ``apb_pclk`` domain and the handshakes to the core"
   ``msc_counters``, "Hit and mispredict counters in the core domain, with a snapshot register for the APB side"
   wrappers, "``msc_sram_64x64``, ``msc_sram_128x64``, ``msc_clock_gate``, ``msc_sync``, ``msc_reset_sync``"

The tracker sets the size. ``TRACKER_ENTRIES`` is 139, accepted from 96 to
160. Throughput scales with it, as the section Throughput shows. An entry's
payload is the address bits that its hash does not give (``set[20:16]`` and
the 14-bit tag), the 10-bit ID and the 2-bit opcode, 5 + 14 + 10 + 2 = 31
bits. Two entries share a 64-bit row of the payload macro, and a write mask
writes one half. Its 128 rows hold up to 256 entries, so every legal value of
the parameter fits.

The hash is ``set[15:0] ^ {set[20:16], set[20:16], set[20:16], set[16]}``,
which depends on the set alone, because the conflict check guards sets and
not lines. The set is recovered from the hash and the five stored bits.

Pipeline
--------

Cycles are counted at the ports, and cycle 0 is the cycle in which the
transfer is on its port. Every port is registered next to its pins. The table
gives the stages that we plan and the margin to the specification's bound.
How each figure is measured is stated in the interface specification, section
Bounds.

.. csv-table::
   :header: "Path", "Stages", "Planned", "Bound", "Margin"
   :widths: 20, 56, 8, 8, 8

   "Request accepted to way read issued", "north register (1), set hash and table read address registered (2), conflict check, table compare and free-entry select (3), allocate and arbitrate (4), south command register (5)", 5, 7, 2
   "Read unit in to reissue out", "south register (1), payload read (2), tag compare (3), south command register (4)", 4, 5, 1
   "Read unit in to hit line out", "south register (1), middle station (2), upper station with the compare result (3), north output register (4)", 4, 7, 3
   "Fill in to line out", "east register (1), return-line write or bypass (2), north output register (3, or 4 through the buffer)", "3 or 4", 6, "3 or 2"

The reissue path has the smallest margin, and we keep it at one cycle because
every added cycle there lands on every mispredicted hit. The hit path's three
steps carry the line up the full height of the slice, about 230 um from the
south to the north registers, and the stations are placed so that each step
is a wire of under 140 um. The bus plan gives their positions.

A hit line goes straight north. It has the first claim on the north response
port, and the mesh stop never refuses a response, so a hit needs no line
buffer and never waits.

Memories
--------

.. csv-table::
   :header: "Group", "Macro", "Count", "Rows x bits", "Content"
   :widths: 14, 20, 8, 12, 46

   write lines, ``fakeregfile_64x64``, 8, 64 x 64, "one 64-bit lane of 64 lines each, request write data and dirty victims"
   return lines, ``fakeregfile_64x64``, 8, 64 x 64, "one lane each, fill data for the north response and the install"
   tracker payload, ``fakeregfile_128x64``, 1, 128 x 64, "two 31-bit entries a row"
   lookup table, ``fakeregfile_128x64``, 1, 128 x 64, "two 23-bit entries a row"
   install table, ``fakeregfile_128x64``, 1, 128 x 64, "two 23-bit entries a row"

The kit's LEF gives 8.36 x 28.0 um for the 64x64 macro and 8.36 x 33.6 um for
the 128x64 macro. The macro area is therefore

   16 x 8.36 x 28.0 + 3 x 8.36 x 33.6 = 3,745.3 + 842.7 = 4,588.0 um2.

Each macro has one read port and one write port, on ``rclk`` and ``wclk``,
both tied to ``clk``. Its signal pins are on M4 along its west side, and it
blocks M1 to M4 over its whole area. Read data appears 218 ps after the clock
in the kit's typical view. The kit has no slow or fast view of these macros,
so we derate the typical one by 10%, to 240 ps, and every macro timing figure
here is an estimate on that basis. The kit ships no usable simulation model of
the macros either, so we write our own, with a read and a write of one row at
one edge returning the old row. The line-buffer write masks are tied high.

Ordering
--------

Requests to one set are served in acceptance order. The tracker keeps the
16-bit set hash of every live entry in flops. A new request's hash is compared
with every live entry and with the request ahead of it in the allocate stage,
whose entry is not yet written when the check runs. The plan compared with two
requests ahead, but our check reads the entry flops in the same cycle as they
are written, so one is enough (the pipeline model shows this, and shows that
a check reading the flops a cycle late would need two). A
request that matches is accepted anyway and waits in its own entry until the
older one releases, so a conflict never stalls the north port. A read hit
releases its entry at its tag compare. Every other entry releases only when
its last south write has been issued, so a later read of the line cannot reach
the channel ahead of that write.

Two hashes can match for different sets, which only delays the later request.
Responses carry their ID and may leave in any order, also within one set.

This rule is enough only because the neighbours keep their own order. The
channel serves commands to one unit, and backing memory commands to one line
address, in acceptance order. Without that, a read issued after a released
write could overtake the write inside the channel and return the old unit.
Both rules are part of the interface specification, and the testbench's
models reorder everything else.

The ordering protocol is checked with three small Murphi models, one of the
messages, one of the issue arbiter and its ports, and one of the request
pipeline. What they cover, what they leave out and
what they found are described in the protocol model description.

Reservations
------------

Read units from the south can never be stalled, so any buffer space that a
returning unit needs is reserved when its read is issued. Only a read that may
return a dirty victim needs a write line. We reserve one for a reissue or a
victim read, never for a first read. Sixteen of the 64 write lines are kept
for these reservations, and request data may never take them. Without that
floor, a stream of 64 write misses at one per cycle would take every write
line, and each would then wait for a reissue that needs one. A dirty victim
that was not captured on an earlier read is read again.

Units from the south also have the first claim on the write-line write port.
Request write data waits in a short holding queue in front of the write
lines, and ``mesh_req_ready`` counts both the queue and the 48 write lines
that request data may use.

A return line is reserved when a miss goes east, so every fill has its line
and ``mem_fill_ready`` is high whenever the core is out of reset. Fill
acceptance therefore never depends on the victim path, and backing memory may
make its own request acceptance depend on fills without a deadlock. An install
is written south only after its dirty victim has been accepted east, so a
reset at any point never loses a dirty line that the channel held.

Prediction and install
----------------------

A request's predicted way comes from the lookup table (the last hit way of
its region) if that has the region. Otherwise it comes from the recent-install
buffer or the install table (the last install way of the region), and
otherwise it is the preferred way, the parity of the tag. A hit in the way
that was not predicted costs one reissue, and the mispredict counter counts
it.

A double miss installs in the region's install way if one is known, which
gangs the lines of a region into one way. Otherwise it draws an LFSR and
picks the preferred way with probability ``BIAS``/256. The reset value of 218
gives 218/256 = 85.2%, the 85% bias of the requirements (section Context).
Because the preferred way
is a function of the tag, a line usually lands where a cold lookup would look
first.

The recent-install buffer holds the last 8 install decisions in flops, and it
is checked before the install-table entry that the request read on arrival. We
need it because of the stream rate. A new region streamed at one line per
cycle reads the install table 64 times before its first install decision is
made, roughly two round trips later. Without the buffer every line of the
region would find no install way and draw the LFSR on its own, which steers
per line rather than per region.

The exact rules, and the tolerances to which the testbench checks them, are in
the interface specification, section Prediction and install way.

Throughput
----------

The targets are one request per cycle and, on a correctly predicted hit
stream, one line per cycle while the channel round trip stays within 128
cycles. The round trip is the channel's own latency, from a command leaving
the south port to its read unit arriving there.

A tracker entry is allocated in cycle 4 and its first read leaves in cycle 5.
At a round trip of R cycles the read unit arrives in cycle 5 + R, and a hit
releases the entry at its compare two cycles after the south register, in
cycle 8 + R. The entry therefore lives R + 4 cycles. The registered
``mesh_req_ready`` must also cover the three requests that can arrive before
it falls, so one request per cycle needs R + 7 entries, which is 135 at R =
128 by this count. The testbench's workload run measured the need directly,
with the parameter set to each value in turn:

.. csv-table::
   :header: "TRACKER_ENTRIES", "requests per cycle at R = 128"
   :widths: 20, 30

   136, 0.978
   137, 0.986
   138, 0.993
   139, 1.0
   140, 1.0
   144, 1.0

Each missing entry costs 1/139 of the rate, so the occupancy is 139 entries,
four more than the count above (the compare and release take two cycles more
than counted, and the request pipeline holds two more). The placed cell count
lies above 50,000 at every legal size, so the size rule (no lower than the
occupancy, otherwise nearest 50,000 placed cells) gives 139. With N entries
the hit rate is about N / 139 per cycle at R = 128, so the lowest accepted
size of 96 gives 0.69.

Credits bound the channel's command queue, not the reads in flight. With 32
credits, one command per cycle is sustained while a credit returns within
about 30 cycles of its command.

Writes are slower, for two reasons that we state here because the target
does not cover them:

* Each write holds a write line from acceptance in cycle 0 to its south
  write, which follows its compare in cycle 8 + R, about 136 cycles at
  R = 128. The 48 write lines open to request data then carry
  48 / 136 = 0.35 writes per cycle.
* Each write takes two channel commands, the read that finds its way and the
  write. With a fraction w of writes, the single command slot per cycle limits
  the request rate to 1 / (1 + w).

A write hit stream therefore runs at about 0.35 requests per cycle. A write
that misses both ways holds its line for about three round trips (its first
read, its reissue and its install), so a stream of write misses to a fresh
region runs near 48 / (3 x 136), and the testbench measured 0.14 writes per
cycle (the stress run, figure ``write_stream_requests_per_cycle``). A
stream with a third writes at 1 / (1 + 1/3) = 0.75, below the write-line
limit of 0.35 / (1/3) = 1.06. One request per cycle holds on read streams
only. Mispredicts and misses take further commands (a reissue, and for a miss
an install write), so a read stream with a fraction m of mispredicted hits
runs at 1 / (1 + m).

Waits behind the hit stream
---------------------------

Hit lines always take the north response port first. Fill lines and write or
reserved completions wait their turn. A waiting response makes the issue
arbiter leave one read slot empty at once, so that after one round trip a
cycle without a read unit reaches the response port. When the channel queues
its commands, an empty issue slot does not always give an empty cycle at the
response port, so a response still waiting after 192 cycles makes the arbiter
hold back all new reads until it has gone. The reads already in flight still
return within R, so the wait is bounded by 192 + R + 32 cycles. The last 32
cycles allow for the issue pipeline and for other waiting responses that leave
ahead of it. We have not derived that allowance from the design, so the bound
stands only as far as the pipeline model and the testbench show it.

The payload read port has the same problem. Installs, victim reads and
requests woken from a conflict need it, and read units take it in every cycle
of a busy stream. The arbiter leaves one read slot empty for each waiting
reader, the reader takes the first cycle without a read unit, and a reader
still waiting after 192 cycles holds back all new reads until it is served.
Reissues that were already decided still go out during the hold, so the gap
can be taken again and the reader may need a second round trip. Its bound is
therefore 192 + 2R + 32 cycles. The arbiter model finds H + 2R + 5 the tight
bound for a hold threshold H when reissues are never held, and one cycle less
fails. The testbench measured every reader within the tighter 192 + R + 32
plus its port allowance.

Both bounds are stated in the interface specification, section Bounds. They
are checked in the pipeline model and by the testbench, with a channel model
that queues and pauses. The threshold of 192 cycles lies above the 128-cycle
round trip plus the issue and return pipelines, so the empty slot normally
comes back first and the hold-back acts only when the channel has absorbed
the gap in a queue. With a threshold equal to the round trip, every waiting
response would also stop all issue for a few cycles.

Clocks and modes
----------------

.. csv-table::
   :header: "Clock", "Port", "func", "shift"
   :widths: 14, 18, 34, 18

   ``clk``, ``clk``, "1.0 ns", "10 ns"
   ``pclk``, ``apb_pclk``, "10 ns, asynchronous to ``clk``", "10 ns"

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps. The port budgets are
450 ps north, 350 ps south, 550 ps east and 5 ns on APB. In ``shift``,
``scan_en`` and ``test_mode`` are held at 1 by case analysis, both clocks run
from their own ports at 100 MHz, and every port is held to 5 ns. There is no
test clock mux.

Signals between the domains cross only through two-flop synchronizers or
handshakes whose data is held stable. Each crossing path is bounded to one
core period with a maximum delay that ignores clock latency, and has no hold
check. The crossings are described in APB crossings.

The 38 macro clock pins (19 macros, ``rclk`` and ``wclk``) hang on the
register tree about 50 ps early. That pays the macros' 50 ps hold time
without buffer chains and gives the same 50 ps to the macro read paths, so a
read result is at the register inputs about 190 ps after the register clock
(an estimate on the derated typical view). The pins come off the tree before
clock tree synthesis and go back on afterwards.

Resets
------

Core logic is reset from ``rst_n`` and the APB side from ``apb_presetn``.
Each goes through its own synchronizer, and every other flop has a
synchronous reset, because ASAP7 scan flops have no asynchronous reset. Every
clock gate's enable includes its domain's synchronized reset, so a gated
register still sees the reset. With ``test_mode`` = 1 the synchronized resets
follow the inputs directly.

While a domain is in reset, no port of that domain accepts a transfer. The
mesh, channel and backing-memory neighbours are reset with ``rst_n``, since
credits and tags cannot be recovered otherwise. Backing memory completes every
victim write that it has accepted, across ``rst_n``, and resets only its read
tags and handshake state. Without that, a reset could destroy a dirty line
that had already left the cache. The channel likewise completes the writes it
has accepted. A core reset clears both predictor tables, which takes 128
cycles, one row a cycle.

Configuration (``CTRL`` and ``BIAS``) lives in the ``pclk`` domain and
reaches the core through a toggle handshake that loads a core-side copy.
Counter reads go the other way through a request and acknowledge handshake and
a snapshot register. The core keeps a "configuration needed" level, which its
reset sets and which a new load clears. This level crosses into ``pclk``,
where it makes the APB side send the configuration again and ends any counter
read with an error. A level is used, rather than a pulse or the reset itself,
because a core reset can be as short as 3 ``clk`` cycles, well under one
``pclk`` period, and a pulse that short can be missed. Until the load arrives,
the core accepts no request. A reset of the APB domain alone returns the core
to the default configuration, with ``ENABLE`` at 0, once the resend arrives.

The behaviour at the ports during and after each reset is given in the
interface specification, section Resets.

Enable and DRAM initialization
------------------------------

The cache state lives in the channel, and a reset does not clear it. After
power-up the channel's own initialization must zero every unit's metadata
before software sets ``ENABLE``. Until then, about half the units would read
as valid and dirty with random tags. ``ENABLE`` resets to 0, and the slice
accepts no request while it is 0. The sequence at power-up is:

#. Release both resets.
#. Let the channel's initialization zero the metadata.
#. Write ``BIAS`` and ``CTRL`` if other values are wanted, and set
   ``ENABLE``.
#. Wait for ``STATUS.CONFIG_LOADED`` before relying on the configuration.

DFT
---

Every flop is scanned, in 17 chains ordered by placement. Sixteen chains are
on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``pclk`` (bit
16), with ``scan_en`` and ``test_mode``. Registers with an enable get a clock
gate (``ICGx1``) whose test enable is ``scan_en``, so every flop shifts.
Scan flops and chains are added after global placement, and the RTL leaves
the scan ports unconnected. No chain ends on the first stage of a
synchronizer.

We estimate about 11,000 flops on ``clk``: 3,380 port registers, about 3,500
in the tracker, about 1,100 in the hit stations, about 1,500 in the write-data
queue and the rest in the sequencer and predictor. That gives chains of about
690 flops, and 6.9 us of shift at 100 MHz. The built design has 16,450 flops,
as section Size gives.

Size
----

The plan put the slice at about 50,000 placed cells. The final database of
run route_13 holds 86,081 standard cells besides the 19 macros and the taps
and fill, so the size of the slice is about 86,000 cells. ``make
cell_census`` counts them and puts each cell in exactly one group. Flops are
grouped by their unit's name, except port registers, which are found by
their connection to a port through buffers and inverters alone. Buffers are
grouped by where they sit: on a clock tree, behind a scan control port, on a
scan chain connection (hold buffers), or at a port.

.. csv-table:: Placed standard cells of route_13's final database
   :header: "Group", "Cells", "Share"
   :widths: 50, 14, 14

   "flops of the tracker, 139 entries", "8,105", 9.4%
   "flops of the holding queue (three 518-bit slots)", "1,564", 1.8%
   "flops of the request, hit and install stations", "2,071", 2.4%
   "port registers", "3,287", 3.8%
   "other flops (sequencer, predictor, counters, APB, synchronizers)", "1,423", 1.7%
   "clock gates", 326, 0.4%
   "clock tree buffers", "2,836", 3.3%
   "hold buffers, functional paths", "5,743", 6.7%
   "hold buffers, scan chain connections", "1,426", 1.7%
   "scan enable and test mode buffers", 638, 0.7%
   "port buffers", "3,372", 3.9%
   "timing and slew repair buffers", "7,176", 8.3%
   "synthesized logic", "48,114", 55.9%
   "all", "86,081", 100.0%

The plan's 50,000 cells assumed about 11,000 flops and 39,000 other cells.
The built design has 16,450 flops. The tracker alone has 8,105, about 58 an
entry, where the plan counted 3,500 for 128 entries (27 an entry). Each
entry holds its 16-bit hash, an 8-bit wait pointer, its 6-bit line, a 4-bit
phase, a 4-bit age and ten state bits, and has one bit in each of nine
vectors of the request pipeline. The port registers (3,287 against 3,380),
the hit stations (1,040 against 1,100) and the holding queue (1,564 against
1,500) came out as planned, but the request and install stations, 1,031
flops, were not counted. The kit's flop has only an inverted output, so
synthesis adds an inverter behind about half of the flops (7,711 of the
synthesized cells). The remaining synthesized logic and the clock gates,
about 40,700 cells, are close to the plan's 39,000.

The rest of the growth, 21,191 cells, comes from the implementation, which
the plan did not count: 7,169 hold buffers, 7,176 buffers of timing and slew
repair, 3,372 port buffers, 2,836 clock tree buffers and 638 buffers of
``scan_en`` and ``test_mode``. Scan swaps each flop for its scan twin and
adds no cell by itself. Its cost is those 638 buffers and the 1,426 hold
buffers on the chains, 2,064 cells in all (2.4%). The count grew through the
flow as below (run record of route_13).

.. csv-table::
   :header: "Stage", "Cells"
   :widths: 40, 20

   synthesis, "69,073"
   placement, "75,811"
   clock tree and hold repair, "85,303"
   global route, "86,053"
   final, "86,081"

Floorplan
---------

The RTL is frozen at the state of the first full pass, and the outline with
it. Later RTL changes need a reason from a report, a review or a failing test.
The frozen outline is 107.676 x 269.190 um, an area of 28,985 um2. At that size
the synthesized RTL (9,486 um2 of cells with scan flops and 4,588 um2 of
macros) fills 49.95% of the 28,176 um2 core, as the floorplan of run place_08 measured,
and the ratio is 1 : 2.500. The die is 1,994 placement sites wide and 997 rows
high. The estimate below, from the plan's cell count, gave a smaller
outline, and its band and lane figures scale with the width.

Outline estimate
~~~~~~~~~~~~~~~~

The cell area estimate is 7,100 um2, about 0.14 um2 a cell for 50,000 cells.
The scan flop ``SDFHx1`` takes 1.35 x 0.27 = 0.36 um2, so the estimated
11,000 flops alone are about 4,000 um2 of it. With the 4,588 um2 of macros the
placed area is about 11,690 um2, and 50% starting utilization needs a core of
about 23,380 um2. At a width-to-height ratio of 1 : 2.5 the width W satisfies
2.5 W^2 = 23,380, so W = 96.7 um and the height is 241.8 um.

We round to 97.2 x 243.0 um. The width is 1,800 placement sites of 0.054 um,
the height is 900 rows of 0.27 um, and the ratio is exactly 2.5. The area is
23,620 um2, and the utilization 11,690 / 23,620 = 49.5%. The outline and the
core are the same rectangle.

Bands
~~~~~

The floorplan follows the data. The 512-bit paths are eight 64-bit lanes, and
lane i keeps one column of 97.2 / 8 = 12.15 um from its south pins to its
north pins. Each line-buffer macro sits in its lane's column.

.. csv-table::
   :header: "Band", "y (um)", "Contents"
   :widths: 16, 14, 70

   south edge, 0 to 11, "channel port registers, lane-ordered under the write lines"
   south band, 11 to 39, "write-line row of eight macros, mirrored in pairs so that each pair's pins face a shared channel"
   middle band, 39 to 204, "hit-path stations, tracker, sequencer, predictor, the three 128x64 macros, the APB block against the west edge, and the keep-out"
   north band, 204 to 232, "return-line row of eight macros, mirrored in pairs like the write lines"
   north edge, 232 to 243, "mesh port registers, lane-ordered over the return lines"

The edge bands are sized by their port registers. The south edge holds 1,194
registers of 0.36 um2, which is 435 um2. At about 45% local density that
needs 10 um of height across 97.2 um, and we give it 11 um for the command
and data selection. The north edge holds 1,085 registers and the response
select, and gets the same 11 um.
A macro row of eight 8.36 um macros takes 66.9 um of the width and leaves
30.3 um for the four shared pin channels and the edges.

Keep-out
~~~~~~~~

The 15 x 15 um keep-out for the thermal diode and process monitor is centred
10 um east of the centre line and a third of the way up. Its centre is at

   x = 97.2 / 2 + 10 = 58.6 um,  y = 243.0 / 3 = 81.0 um,

so it spans x 51.1 to 66.1 um and y 73.5 to 88.5 um. It lies in the middle
band, 34.5 um above the write-line row, and meets lane 4 (x 48.6 to 60.75) and
lane 5 (x 60.75 to 72.9). It gets a placement blockage and a routing blockage
on M1 to M5, and its rows and rails are cut.

Pins
~~~~

The north and south edges need more pins than one layer holds at a usable
pitch, so their pins are shared between M5 and M7. East and west pins use M4
and M6. We space pins two tracks apart, which is 0.096 um on M4 and M5 and
0.128 um on M6 and M7. Each layer is filled at its own spacing, so a pair of
layers gives 1 / 0.096 + 1 / 0.128 = 18.2 pins per um of edge.

.. csv-table::
   :header: "Edge", "Group", "Pins", "Edge needed (um)", "Placed"
   :widths: 10, 30, 10, 16, 34

   north, "request 561, response 524", "1,085", 59.5, "centred, lanes in order"
   south, "command 609, read 585", "1,194", 65.5, "centred, lanes in order"
   east, fill (``mem_fill_*``), 532, 29.2, "about 50 um centred on the return-line row"
   east, miss and victim (``mem_req_*``), 568, 31.2, "about 50 um centred on the write-line row"
   west, "APB 83, clock, reset and scan 38", 121, 6.6, "mid-height"

The power grid's via stack columns take 176 pin sites out of the 1,771 that
the two layers give across the south edge (44 columns, two tracks each of M5
and M7, see the bus plan), leaving 1,595 for 1,194 pins. Each east group needs a little more than its 28 um macro row. The plan
spread it over about 35 um, but a global route then overflowed by 1,790 at the
east pins, whose wires had to cross the macro row on M6 alone. Each group is
therefore spread over 50 um centred on its row, so that part of it lies above
and below the row where M4 is open, and the last lane's macros stand 3.24 um
clear of the east edge (run record of the seventh placement).

Power
-----

The estimate at the typical corner is about 80 mW. The macros take 41 mW, at
the 2 mW of each 64x64 macro and 3 mW of each 128x64 macro budgeted here
(16 x 2 + 3 x 3). The cells take about 39 mW, which is the plan's estimate
until the workload run gives the activity. A row of eight line-buffer macros
puts 16 mW into about 97 x 28 um, which is 16 mW / 2,716 um2 = 5.9 W/mm2, so
the rows are where the drop is largest. Each macro's Liberty view gives about
5.5 mW under the workload, 104.9 mW for the 19 macros. Sign-off's IR and
power checks take that figure, and they cannot be given the budget in its
place, so the grid is sized for the Liberty's power. Both figures are
estimates, since the macros have typical-only views.

Power grid
~~~~~~~~~~

The grid is the cells' M1 and M2 rails and straps on M8 and M9 only. M3 to
M7 belong to signals, apart from the via stacks below. The M9 straps are
1.6 um wide, with one VDD and one VSS strap in every 4.8 um, so that a strap
of one net or the other stands every 2.4 um across the die, 44 in all. The
plan had 16, a VDD and a VSS strap over each lane's macros, but the static IR
estimates of the placed design needed the closer pitch (runs place_03b and
place_04). The M8 straps, 0.4 um wide, lie over every third rail of their net
and run across the whole core, over the macros too, so that they carry the
current sideways over the macro rows as well as between them.

Under each M9 strap a single-cut via stack drops to every rail of its net that
it crosses, 17,001 stacks in all. Each stack takes one track of M7 and one or
two of M3 and M5, and its pads cut the M4 and M6 tracks that they meet. A stack
that meets an M8 strap of its own net ends on it, since pdngen's via array
joins that strap to M9, and elsewhere its M8 pad is lengthened to 0.2 um, over
the layer's minimum area (run route_06). In the two pin corners at the east
edge, 8 um deep and 15 um high, the power grid stage lays no rail stack (156
stacks), so that the signals of both edges can turn there (run route_12). The
rails there reach the straps further in on M2.

A macro cuts the rails of its rows short, and in the channel between two
macros the straps of one net may stand only in the middle. Each rail end that
lies more than 2.4 um from the rail's nearest stack, other than at the core's
edge, gets a stack 0.3 um inside the end, up to the nearest M8 strap of its
net, so that these rails are fed from both ends (1,142 stacks).

Macro feed
~~~~~~~~~~

Each macro has horizontal supply stripes on M4, 0.096 um wide and 8.17 um
long. Every stripe is joined to the nearest M8 strap of its net by five
single-cut stacks (VIA45 to VIA78), spread evenly from 0.3 um inside one end to
0.3 um inside the other, about 1.9 um apart. Where the strap does not lie over
the stripe, the stack runs along its M7 track to it, at most 0.64 um. There are
4,280 such stacks. A macro's current thus leaves its stripes at five points
each and spreads on M8 to the M9 straps, instead of through one two-cut stack
under the one M9 strap of its net that crosses the macro, as before.

.. csv-table:: Macro current at the Liberty power (5.5 mW a macro) and, in brackets, at the budget
   :header: "Macro", "Stripes a net", "Current a net (mA)", "A stripe (mA)", "A stack (mA)"
   :widths: 14, 18, 22, 22, 22

   64x64, "18 VDD, 19 VSS", 7.9 (2.9), 0.44 (0.16), 0.09 (0.03)
   128x64, "44 VDD, 44 VSS", 7.9 (4.3), 0.18 (0.10), 0.04 (0.02)

With sign-off's cut resistances (11.8 ohm for V4 and V5, 8.2 ohm for V6 and
V7) and at most 0.64 um of M7, a stack has at most 50 ohm, and the five stacks
of a stripe about 10 ohm. A 64x64 stripe therefore loses at most 4.4 mV in its
stacks at the Liberty power and 1.6 mV at the budget. Between two stacks the
M4 stripe, at about 5 ohm/um, adds about 0.1 mV.

Drop budget
~~~~~~~~~~~

Static IR drop must stay within 3% on each rail, 21 mV of the 0.7 V nominal
supply. We share it out as follows, at the Liberty power of the macros.

.. csv-table:: Drop budget of each rail
   :header: "Part", "Budget (mV)", "Basis"
   :widths: 40, 15, 45

   "M9 and M8 straps, from the feed points", 12, "M8 and M9 over the macro rows"
   "macro stacks and M4 stripes", 5, "10 ohm a stripe at 0.44 mA"
   "rail stacks and M1 and M2 rails", 3, "30 uA through a rail stack's 98 ohm"
   margin, 1, ""

The static IR estimate of the placed design (``make place_ir``) read these
worst drops on this grid, with 101.6 mW in the cells at a 20% input toggle
rate (run record pdn_01). Every figure in this section is an estimate.

.. csv-table:: Static IR estimate at placement, worst drop in % of 0.7 V
   :header: "Macro power", "VDD cells", "VDD macros", "VSS cells", "VSS macros"
   :widths: 28, 18, 18, 18, 18

   "Liberty, 104.9 mW", 2.30, 1.66, 2.10, 1.76
   "budget, 41 mW", 2.09, 0.82, 1.73, 0.77

Tracks taken
~~~~~~~~~~~~

Each macro has ten columns of macro stacks, five for VDD and five for VSS, two
M7 tracks apart. Each column takes one track of M7 and one or two of M5 over
the macro's height, so a lane column loses ten of its M7 tracks and up to
twenty of its M5 tracks where it crosses a macro row. The earlier two-cut
stacks took three to four columns a macro with 0.17 um pads, about three M7
and four M5 tracks each, so the buses over the macro rows keep about as many
tracks as before. The pads on M6 lie at the stripes' heights, on the M6 tracks
that the earlier stacks already cut. The rail end stacks stand 1.3 um from the
macros' edges in the channels, a column at each end, one M3, M5 and M7 track
each.

Feed points and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The supply is fed at points that model the chip's bumps, spread over each
bump's landing pad and not along every strap, at the 50 um pitch that we
assume until the chip team gives its bump map (integration notes, IR drop
between the levels). A static IR estimate on the placed floorplan comes before
the outline is fixed, so that the strap widths and pitch are set by it rather
than found at sign-off.

Sign-off's IR check takes each macro's power from its Liberty view alone. On
route_13's routed database, whose grid fed each stripe through one two-cut
stack, it read 6.75% on VDD and 5.49% on VSS, both at macros, and its cells
2.72% and 2.29%. ``make place_ir_budget`` gives the same estimate as
``make place_ir`` at the budget of 2 and 3 mW a macro and fails above 3%, so
that it stands for the specification's own figure.

The chip's own drop, from its bumps to our feed points, adds to ours. The
integration notes say how the limit is shared between the levels.

Vt plan
-------

Flops, clock buffers and most logic are LVT, which has no limit. SLVT is
allowed on at most 28% of the cells, and we use it only where a path misses at
SS. We expect that on the hash check's fan-out into the request path, the tag
compare and reissue path, and the macro read paths. We aim at no more than
20% SLVT at the first routed run, so that 8 points remain for later fixes.
RVT may replace LVT on paths with slack to save leakage. The share is counted
on the routed netlist.
