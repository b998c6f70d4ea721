Interface
=========

The slice ``msc_slice`` is the memory-side cache controller of one stacked-DRAM
channel. It takes line requests from the mesh stop on its north edge, keeps a
2-way set-associative cache in the channel on its south edge, and goes to
backing memory over the east edge on a double miss. The APB registers, the
clock and reset inputs and the scan ports are on the west edge. This document
gives everything that can be seen at these ports and registers, and it is the
document that the testbench and the reference model are written from. The
internal design is in the microarchitecture description, and the reasons for
the numbers are in the specification.

The top level has two parameters. ``TRACKER_ENTRIES`` is 139 (legal 96 to
160) and ``CHAN_CREDITS`` is 32. The testbench uses the defaults.

Ports
-----

Every output is driven by a flop next to its pin, except ``scan_out``, which
is tied low until the chains are stitched in the layout. The budget is the
external delay, input or output, that the neighbour takes out of the clock
period. It counts from the mean clock arrival at the port registers. In the
scan shift mode every port is held to 5 ns against its clock instead.

.. csv-table::
   :header: "Port", "Direction", "Width", "Clock", "Budget"
   :widths: 24, 10, 8, 10, 20

   ``clk``, in, 1, , "1.0 GHz core clock"
   ``rst_n``, in, 1, , "asynchronous, active low"
   ``mesh_req_valid``, in, 1, ``clk``, 450 ps
   ``mesh_req_ready``, out, 1, ``clk``, 450 ps
   ``mesh_req_opcode``, in, 2, ``clk``, 450 ps
   ``mesh_req_addr``, in, 35, ``clk``, 450 ps
   ``mesh_req_id``, in, 10, ``clk``, 450 ps
   ``mesh_req_wdata``, in, 512, ``clk``, 450 ps
   ``mesh_rsp_valid``, out, 1, ``clk``, 450 ps
   ``mesh_rsp_write``, out, 1, ``clk``, 450 ps
   ``mesh_rsp_id``, out, 10, ``clk``, 450 ps
   ``mesh_rsp_data``, out, 512, ``clk``, 450 ps
   ``chan_cmd_valid``, out, 1, ``clk``, 350 ps
   ``chan_cmd_write``, out, 1, ``clk``, 350 ps
   ``chan_cmd_unit``, out, 22, ``clk``, 350 ps
   ``chan_cmd_tag``, out, 8, ``clk``, 350 ps
   ``chan_cmd_wdata``, out, 576, ``clk``, 350 ps
   ``chan_cmd_credit``, in, 1, ``clk``, 350 ps
   ``chan_rd_valid``, in, 1, ``clk``, 350 ps
   ``chan_rd_tag``, in, 8, ``clk``, 350 ps
   ``chan_rd_data``, in, 576, ``clk``, 350 ps
   ``mem_req_valid``, out, 1, ``clk``, 550 ps
   ``mem_req_ready``, in, 1, ``clk``, 550 ps
   ``mem_req_victim``, out, 1, ``clk``, 550 ps
   ``mem_req_addr``, out, 35, ``clk``, 550 ps
   ``mem_req_tag``, out, 18, ``clk``, 550 ps
   ``mem_req_data``, out, 512, ``clk``, 550 ps
   ``mem_fill_valid``, in, 1, ``clk``, 550 ps
   ``mem_fill_ready``, out, 1, ``clk``, 550 ps
   ``mem_fill_tag``, in, 18, ``clk``, 550 ps
   ``mem_fill_data``, in, 512, ``clk``, 550 ps
   ``apb_pclk``, in, 1, , "100 MHz or slower, asynchronous to ``clk``"
   ``apb_presetn``, in, 1, , "asynchronous, active low"
   ``apb_psel``, in, 1, ``apb_pclk``, 5 ns
   ``apb_penable``, in, 1, ``apb_pclk``, 5 ns
   ``apb_pwrite``, in, 1, ``apb_pclk``, 5 ns
   ``apb_paddr``, in, 12, ``apb_pclk``, 5 ns
   ``apb_pwdata``, in, 32, ``apb_pclk``, 5 ns
   ``apb_prdata``, out, 32, ``apb_pclk``, 5 ns
   ``apb_pready``, out, 1, ``apb_pclk``, 5 ns
   ``apb_pslverr``, out, 1, ``apb_pclk``, 5 ns
   ``scan_en``, in, 1, ``clk``, "0 in functional use, 5 ns in shift"
   ``test_mode``, in, 1, , "0 in functional use, 1 in shift"
   ``scan_in``, in, 17, "``clk``, bit 16 ``apb_pclk``", "5 ns in shift"
   ``scan_out``, out, 17, "``clk``, bit 16 ``apb_pclk``", "5 ns in shift"

While the core is in reset, ``mesh_req_ready``, ``mesh_rsp_valid``,
``chan_cmd_valid``, ``mem_req_valid`` and ``mem_fill_ready`` are 0. While the
APB side is in reset, ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0.
``mesh_rsp_write`` is 0 whenever ``mesh_rsp_valid`` is 0, also during a core
reset.
Data, address, tag and ID outputs are defined only while their valid signal is
high, and the testbench must not judge them otherwise.

Addresses and units
-------------------

A request carries a 35-bit line address. The mesh has already removed the
64-byte offset and the slice-select bits. The fields are:

.. csv-table::
   :header: "Field", "Bits", "Use"
   :widths: 14, 20, 50

   set, ``addr[20:0]``, "one of 2^21 sets, and the DRAM unit address"
   tag, ``addr[34:21]``, "14 bits, stored in the unit"
   region, ``addr[34:6]``, "29 bits, a 4 KB region of 64 lines"
   preferred way, ``^addr[34:21]``, "parity of the tag"

The channel stores 72-byte units. Unit ``{set, way}`` (way in bit 0) holds one
way of one set, in this format:

.. csv-table::
   :header: "Bits of ``chan_cmd_wdata`` and ``chan_rd_data``", "Content"
   :widths: 30, 50

   ``[511:0]``, line data
   ``[525:512]``, tag
   ``[526]``, valid
   ``[527]``, dirty
   ``[575:528]``, "zero on every write, ignored on reads"

The slice ignores the tag and dirty bits of a unit whose valid bit is 0, and it
never places one line in both ways of a set.

Normal operation
----------------

A read (opcode 0) is looked up by reading the predicted way of its set south.
When that unit holds the line, the line goes north. When it does not, the
other way is read (a reissue). When neither holds it (a double miss), the line
is read from backing memory, sent north and installed south in the install
way.

A write (opcode 1) carries the full 64-byte line. It is looked up in the same
way. On a hit the unit is written with the new data, valid 1 and dirty 1. On a
double miss the line is installed with its own data, valid 1 and dirty 1, in
the install way, and no read goes east.

An install of a fill writes valid 1 and dirty 0. Before any install overwrites
a unit that holds a valid dirty line, that line is sent east as a victim write
(``mem_req_victim`` = 1, address ``{unit tag, set}``), and the install is
written south only after the victim has been accepted east. A clean line is
overwritten without traffic east.

When an install overwrites the unit of the first read and that unit held a
valid dirty line, the slice first reads it again (a victim read), because a
first read is not kept. No other read is made for an install.

Opcodes 2 and 3 are reserved. Such a request is accepted, changes no state of
the cache, the channel or backing memory, takes no part in the set ordering
and is not counted. It is answered by one response with ``mesh_rsp_write`` = 1.

Prediction and install way
~~~~~~~~~~~~~~~~~~~~~~~~~~

The predicted way of a request is taken from the first of these that applies:

#. ``PREDICT_EN`` = 0 gives the preferred way.
#. A hit in the lookup table for the request's region gives its way.
#. An entry for the region in the recent-install buffer gives its way.
#. A hit in the install table for the region gives its way.
#. Otherwise the preferred way.

Both tables have 256 entries indexed by ``region[7:0]``, each holding a valid
bit, a way and ``region[28:8]``. The lookup table is written with the hit way
on every hit, and the install table with the install way on every install. The
recent-install buffer holds the last 8 install decisions as region and way.
Core reset clears both tables and the buffer. The tables are read when the
request arrives, so an update made fewer than 16 cycles before the arrival may
or may not be seen. An update is made by the read unit on ``chan_rd`` that
decides it (the hitting unit, or the second unit of a double miss), and the
arrival is the request's transfer on ``mesh_req``. A prediction never changes data or order, only the number
of south reads and the mispredict count.

The install way of a double miss is the region's install way when it is known
and ``STEER_EN`` = 1. It is looked for first in the recent-install buffer at
the install decision and then in the install-table entry that the request read
on arrival. Otherwise the install way is a pseudo-random choice that picks the
preferred way with probability ``BIAS``/256 and the other way otherwise. Two
consequences can be checked directly:

* While the install decisions of one region follow each other with no decision
  for another region between them, they all take the way of the first.
* Over 1,024 or more random choices, the share of the preferred way is within
  4 percentage points of ``BIAS``/256.

North port (mesh stop)
----------------------

A request transfers at a rising ``clk`` edge with ``mesh_req_valid`` and
``mesh_req_ready`` both high. ``mesh_req_ready`` is a register output and may
fall while ``mesh_req_valid`` is high, in which case the request simply waits.
The slice places no rule on a request before it transfers. ``mesh_req_wdata``
is used only with opcode 1. The ID is not interpreted, and the mesh stop keeps
the IDs of requests in flight distinct.

Every accepted request gets exactly one response, except that a core reset
drops the requests in flight (see Resets). ``mesh_rsp_valid`` is high for one
cycle per response, and the mesh stop takes every response, so there is no
ready. A read response has ``mesh_rsp_write`` = 0, the request's ID and the
line in ``mesh_rsp_data``. A write or reserved response has
``mesh_rsp_write`` = 1 and the request's ID, and its data is undefined. A
write's response leaves only after its last south write has been issued.

``mesh_req_ready`` is low while any of these holds:

* the core is in reset,
* ``ENABLE`` = 0 in the core's copy of the configuration,
* the configuration has not yet been loaded after a core or APB reset,
* the predictor tables are being cleared after a core reset (128 cycles),
* the slice is short of tracker entries, write lines or room in its
  write-data queue for new requests.

With no response leaving, the slice takes exactly ``TRACKER_ENTRIES`` requests,
of which at most 48 writes, before ``mesh_req_ready`` stays low.

South port (channel)
--------------------

``chan_cmd_valid`` is high for one cycle per command. With
``chan_cmd_write`` = 1 the command writes ``chan_cmd_wdata`` to unit
``chan_cmd_unit``, and ``chan_cmd_tag`` is undefined. With
``chan_cmd_write`` = 0 it reads unit ``chan_cmd_unit``, and ``chan_cmd_tag``
names the read. The tags of reads in flight are distinct. The testbench must
not give them any other meaning.

Each command uses one credit. The credit count is ``CHAN_CREDITS`` when the
core reset ends, and every cycle with ``chan_cmd_credit`` = 1 returns one
credit. The slice never sends a command without a credit. A credit returned in
the same cycle as a command is counted, so the count is unchanged.
``chan_cmd_credit`` is ignored while the core is in reset.

The channel returns exactly one read unit per read command, with
``chan_rd_valid`` high for one cycle and ``chan_rd_tag`` equal to the
command's tag. It may do so after any delay and in any order, subject to the
channel rules below. The slice never stalls ``chan_rd``, because it reserves
space for every read before issuing it.

East port (backing memory)
--------------------------

``mem_req`` is a valid and ready handshake. Once ``mem_req_valid`` is high, it
and the other ``mem_req`` outputs hold until the edge at which
``mem_req_ready`` is high, which is the transfer. With ``mem_req_victim`` = 1
the request writes the dirty victim line ``mem_req_data`` to line address
``mem_req_addr`` and nothing returns. With ``mem_req_victim`` = 0 it reads
line ``mem_req_addr``, ``mem_req_data`` is undefined, and ``mem_req_tag`` is an
18-bit value that the memory must echo and not interpret. The tags of misses
in flight are distinct.

Exactly one fill returns for each miss, with ``mem_fill_tag`` equal to the
miss's tag. ``mem_fill`` is also valid and ready, but ``mem_fill_ready`` is
high whenever the core is out of reset, because a return line is reserved for
each miss before it is sent. Fill acceptance therefore never depends on the
progress of ``mem_req``.

APB registers (west)
--------------------

The slave is APB3 on ``apb_pclk``. A transfer completes in its access phase
(``apb_psel`` and ``apb_penable`` high) at the edge where ``apb_pready`` is
high. Writes and register reads complete with no wait state. Counter reads
insert wait states until the core's snapshot has arrived, which takes at most
8 ``apb_pclk`` cycles while the core is out of reset. ``apb_pslverr`` is 1
only in the completing cycle of an aborted counter read. Offsets not in the
table read 0 and ignore writes, with no error, and so do writes to read-only
registers. Unused bits read 0. Only word-aligned addresses are used, and the
result of any other is not specified. A transfer that ``apb_presetn`` cuts off
before it completes has no effect.

.. csv-table::
   :header: "Offset", "Name", "Access", "Bits", "Reset"
   :widths: 8, 18, 8, 44, 18

   0x000, ``CTRL``, rw, "[0] ``ENABLE``, [1] ``PREDICT_EN``, [2] ``STEER_EN``", "0, 1, 1 at APB reset"
   0x004, ``BIAS``, rw, "[7:0] preferred-way install bias in 1/256", "218 at APB reset"
   0x008, ``STATUS``, ro, "[0] ``CORE_RESET``, [1] ``CONFIG_LOADED``", "follows the core"
   0x010, ``HIT_COUNT``, ro, "[31:0] requests found in either way, wrapping", "0 at core reset"
   0x014, ``MISPREDICT_COUNT``, ro, "[31:0] requests found in the way not predicted, wrapping", "0 at core reset"

The default bias of 218 gives the preferred way 85.2% of random install
choices.

Configuration
~~~~~~~~~~~~~

``CTRL`` and ``BIAS`` live on the APB side. Each write to either is carried to
a core-side copy, which is what the core uses. ``STATUS.CONFIG_LOADED`` reads 1
when the core copy has been loaded since the last write to ``CTRL`` or
``BIAS``. It falls with every write to either register, also one that leaves
the value unchanged, and rises again when the copy is loaded,
within 8 ``apb_pclk`` cycles of the write's completion. It also reads 0 from a
core or APB reset until the configuration has been sent again and loaded.
After a core reset of any length, it reads 0 in at least 3 consecutive
``apb_pclk`` cycles before it reads 1 again.
Every request accepted after ``CONFIG_LOADED`` reads 1 uses the new values.
A request accepted while a load is on its way may use the old or the new ones.
The install way of a double miss follows the values in force at its decision
(its second read unit), so a request accepted before a load may use the new
values for it.

Clearing ``ENABLE`` stops the acceptance of new requests. Requests already
accepted complete normally. Changes of ``PREDICT_EN``, ``STEER_EN`` and
``BIAS`` during traffic are safe, because they never change data or order.

Counters
~~~~~~~~

``HIT_COUNT`` counts reads and writes found in either way, and
``MISPREDICT_COUNT`` those found in the way that was not predicted (each of
which cost a reissue). Double misses and reserved requests are not counted.
Each counter read takes its own snapshot of the core counters. The value
includes every hit whose response left north before the read's setup phase
and excludes every request accepted after the read completed. Hits between
those two points may or may not be included.

``STATUS.CORE_RESET`` reads 1 while the core is in reset, as seen through a
synchronizer, so it lags ``rst_n`` by up to 4 ``apb_pclk`` cycles.

A counter read completes at once with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0 when the core is in reset or its configuration is still
needed after a reset, and also when a core reset begins while the read waits.
A read whose snapshot arrived before the reset was seen may instead complete
normally. The order between the two is free.

Where requests meet
-------------------

Requests to one set are served in acceptance order. A read returns the data
of the last write to the same line accepted before it, and otherwise the data
that the cache or backing memory holds. The table gives the outcome, or states
that the order is free, at every place where two requests or transfers can
meet.

.. csv-table::
   :header: "Meeting", "Outcome"
   :widths: 26, 74

   "Two requests to one set", "Served in acceptance order. The later one issues no south command to the set until the earlier one has released. A read hit releases at the compare of its hitting unit, and every other request after its last south write. The later request waits in its own entry, so the north port does not stall. Its latency is then outside the bounds below."
   "Two requests to one line", "As for one set. A read after a write returns the written data, a write after a write leaves the later data. Their responses may leave in either order."
   "Requests to different sets", "Order free, including the order of their south commands and responses."
   "Requests to two sets with one set hash", "The set hash is ``set[15:0] ^ {set[20:16], set[20:16], set[20:16], set[16]}``. Such requests are ordered as one set, and the later one waits under the woken-request bound. No data changes."
   "Victim of line X and a later miss of X", "The miss goes east only after the victim has been accepted east, because both belong to one set. Backing memory then returns the victim's data."
   "Victim and the install that replaces it", "The install is written south only after the victim was accepted east."
   "Misses and victims on ``mem_req``", "Share one port. Order free between different lines."
   "Fills", "One per cycle, always accepted, in any order. A fill's response and install follow the bounds below."
   "Payload read port (installs, victim reads, requests woken from a conflict)", "Read units have the first claim. Each waiting reader gets the payload-reader wait bound below."
   "Write-line write port", "Read units from the south (dirty victims) have the first claim. Request write data waits in a short queue that ``mesh_req_ready`` counts, so no data is lost."
   "Return-line ports", "A fill is written or bypassed in the cycle after it arrives. The fill's north response and its install read share the read port, and their order is free."
   "North response port", "A hit line always leaves at once. Fill lines and write or reserved completions wait behind hits, under the response wait bound below. The order among waiting responses is free."
   "Credits", "A command with no credit left waits. A credit and a command in one cycle cancel out."
   "``chan_rd`` and ``mem_fill`` in one cycle", "Both are taken."
   "Configuration load and traffic", "A request accepted while a load is on its way may use the old or the new values (see Configuration)."

Bounds
------

Cycles are counted at the ports. Cycle 0 is the cycle in which the transfer
is on its port, and the figure is the number of the cycle in which the result
is on its port. The latency figures hold without contention, that is with one
request in flight, credits available and no response waiting. The testbench
prints each figure as ``FIGURE name N``, the largest value seen in its
uncontended latency run.

.. csv-table::
   :header: "Figure", "From", "To", "Bound (cycles)"
   :widths: 26, 30, 30, 14

   ``accept_to_issue_cycles``, "request accepted on ``mesh_req``", "its first read command on ``chan_cmd``", 7
   ``read_to_reissue_cycles``, "mispredicted unit on ``chan_rd``", "the reissue read on ``chan_cmd``", 5
   ``read_to_hit_line_cycles``, "hitting unit on ``chan_rd``", "the response on ``mesh_rsp``", 7
   ``fill_to_line_cycles``, "fill accepted on ``mem_fill``", "the response on ``mesh_rsp``", 6

Throughput is measured in the workload run, a correctly predicted read-hit
stream at a channel round trip of 128 cycles, over at least 2,000 steady
cycles. The testbench preloads the lines valid in their preferred way, so the
first read of each hits.

.. csv-table::
   :header: "Figure", "Meaning", "Bound"
   :widths: 26, 50, 14

   ``requests_per_cycle``, "requests accepted per cycle", at least 1.0
   ``hit_lines_per_cycle``, "hit responses per cycle", at least 1.0

The channel round trip is counted from a command on ``chan_cmd`` to its read
unit on ``chan_rd``. Let R be the longest round trip among the reads in flight
during a wait (a testbench may take the longest of the whole run). Two waits
are bounded. Every response that waits behind hits (a fill line, a write or a
reserved completion) leaves within 192 + R + 32 cycles of being ready. Every
payload-port reader (an install, a victim read or a request woken from a
conflict) is served within 192 + 2R + 32 cycles of being ready. A payload
reader can need a second round trip, because reissues already on their way
can fill the gap that the hold-back opens. At the ports
these bounds are checked between the events below, with an allowance for the
pipeline between the port and the point where the waiter is ready.

.. csv-table::
   :header: "Waiter", "From", "To", "Bound (cycles)"
   :widths: 18, 40, 24, 18

   fill response, "fill accepted on ``mem_fill``", "response on ``mesh_rsp``", "192 + R + 32 + 6"
   write completion, "the write's last south write on ``chan_cmd``", "response on ``mesh_rsp``", "192 + R + 32 + 8"
   reserved completion, "request accepted on ``mesh_req``", "response on ``mesh_rsp``", "192 + R + 32 + 8"
   install, "the latest of its last read unit on ``chan_rd``, its fill's acceptance and its victim's acceptance on ``mem_req``", "install write on ``chan_cmd``", "192 + 2R + 32 + 12"
   woken request, "release of the request ahead in its set or with its set hash (its hitting read unit, or its last south write)", "first read command on ``chan_cmd``", "192 + 2R + 32 + 12"

A victim read is covered through the install that waits for it. Both bounds
must hold with a channel that queues commands and pauses. Streams with writes
have a lower request rate, which the specification derives in its section
Throughput. It is not a pass criterion.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB side. Each is
synchronized by its own synchronizer and must be held low for at least 3
cycles of its own clock. The synchronized reset follows the input three rising
edges later, and the registers take or leave their reset values at the next
edge. A domain's ports are therefore in reset from the fourth rising edge of
its clock after the reset input falls until the fourth after it rises. Before
that edge the ports behave as before, and a transfer made there is an
ordinary transfer. The neighbours, reset by the same ``rst_n``, treat it as
made before their reset. With ``test_mode`` = 1 the synchronized resets follow the
inputs directly.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset drops every request in flight, and none of them gets a response.
It resets the tracker, the line buffers, the credits, the counters and the
port state, and when it ends the predictor tables and the recent-install
buffer are cleared, which takes 128 cycles. The APB registers keep their
values. A write whose response had not left when the reset began may or may
not have taken effect. The cache content stays in the channel, and a dirty
line stays there until its victim write has been accepted east.

During the reset, ``chan_rd``, ``chan_cmd_credit`` and ``mem_fill`` are
ignored and no port accepts a transfer. When it ends, the core's configuration
is still needed. The APB side sees that, sends ``CTRL`` and ``BIAS`` again,
and the core accepts no request until that load has arrived, whatever the
length of the reset (at least 3 ``clk`` cycles, even shorter than an
``apb_pclk`` period).

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns ``CTRL`` and ``BIAS`` to their reset values and abandons
a counter read in progress. The counters and the core keep running. The
default configuration reaches the core during the reset or within 16
``apb_pclk`` cycles after ``apb_presetn`` rises. Until it arrives the core
keeps its old copy, so whether a request is accepted between ``apb_presetn``
falling and that arrival is free. From the arrival on, ``ENABLE`` = 0 holds
``mesh_req_ready`` low until software sets it again. Requests already accepted
complete normally.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A mesh request offered in the first cycle after ``rst_n`` rises is not
accepted. ``mesh_req_ready`` rises only once the tables are cleared, the
configuration has been loaded and ``ENABLE`` is 1, so no earlier than 128
cycles after the core leaves reset.

An APB access begun in the first four ``apb_pclk`` cycles after
``apb_presetn`` rises completes normally against the reset values, after at
most 3 wait states while the synchronized reset ends.

An APB register access in the first ``apb_pclk`` cycle after ``rst_n`` rises
completes normally. A counter read there completes with ``apb_pslverr`` = 1 if
the configuration is still needed, and normally once ``CONFIG_LOADED`` reads 1.

Rules for the neighbours
------------------------

The slice relies on these rules, and the testbench's models must keep them.
Everything that they leave open, such as delays, the order of commands to
different addresses and pauses, the models should vary.

.. csv-table::
   :header: "Neighbour", "Rule"
   :widths: 20, 80

   "Mesh stop", "Takes every response in the cycle it is sent. Keeps the IDs of requests in flight distinct. Is reset with ``rst_n`` and then expects no response for requests it sent before."
   "Channel", "Serves commands to one unit in acceptance order, so a read after a write to a unit returns the written unit. Returns one read unit per read, and never more credits than commands it took."
   "Channel at reset", "Is reset with ``rst_n``. Completes every write command it accepted before the reset and returns no read unit for a read accepted before it. Has room for ``CHAN_CREDITS`` commands when the reset ends."
   "Channel at power-up", "Its own initialization writes every unit's metadata to zero (valid 0) before software sets ``ENABLE``. The testbench's channel model starts that way."
   "Backing memory", "Serves commands to one line address in acceptance order, so a miss after a victim write of the line returns the victim's data. Returns one fill per miss."
   "Backing memory at reset", "Completes every accepted victim write across ``rst_n``. Resets only its outstanding read tags and handshake state, so it returns no fill for a miss accepted before the reset."
   "Software", "Sets ``ENABLE`` only after the channel initialization. Waits for ``CONFIG_LOADED`` before relying on a configuration change."

Test pins
---------

In functional use ``scan_en`` and ``test_mode`` are 0. In the shift mode both
are 1 and the 17 chains shift at 100 MHz, 16 on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``) and one on ``apb_pclk`` (bit 16). The chains exist only in
the netlist after scan insertion, and the RTL leaves ``scan_in`` unread and
``scan_out`` at 0.
