Design review
=============

The plan was reviewed before any design work, with only the requirements
and the plan as input. Each finding below is a concrete case worked through the plan that
shows a fault. R1 to R13 come from the first review of the plan. S1 to S5 come
from a second review of the revised ordering, reset and arbitration rules, and
W1 was found while working the first review's cases. The fix of each is now
part of the specification or the interface specification.

.. csv-table::
   :header: "Id", "Failing case", "Severity", "Fix, or reason for none", "Covered by"
   :widths: 5, 33, 8, 30, 24

   R1, "A write of line X is accepted in cycle 0 and a read of X in cycle 1. The read's conflict check in its cycle 3 runs before the write is allocated in cycle 4, so both issue and the read returns the old X. Releasing a write's entry at its compare also lets a waiting read reach the channel ahead of the write.", serious, "The hash is also compared with the request in the allocate stage, the one not yet visible in the entry flops (the plan said two; the pipeline model shows one is enough for a check that reads the flops in the cycle they are written). A read hit releases at its compare, every other entry after its last south write.", "testbench run with back-to-back requests to one set and one line (write then read, two misses), and the pipeline model"
   R2, "64 write misses at one per cycle take all 64 write lines. Each first read misses and its reissue needs a write line, so nothing moves. In an east variant, victims fill the write lines while ``mem_req_ready`` is low, fills take the return lines, and installs wait for victim re-reads that need write lines.", serious, "16 write lines are kept for reissues and victim reads and never given to request data. A return line is reserved when a miss goes east, so fill acceptance never depends on the victim path.", "testbench runs with a write-miss stream to a fresh region and with ``mem_req_ready`` held low for a long stretch, and the message model's deadlock check"
   R3, "Request data reaches the write-line write port in the same cycle as a dirty victim from the channel, which cannot wait, and one line is lost.", serious, "Units from the south have the first claim. Request data waits in a short queue that ``mesh_req_ready`` counts.", "testbench run with writes colliding with dirty victims, and an assertion that the write port never has two writers"
   R4, "At one request per cycle with 10% mispredicts, read units use the payload read port in every cycle. An install never reads its payload, the return lines fill and the tracker fills with misses.", serious, "For each waiting reader the issue arbiter leaves one read slot empty. The wait is bounded, and the bound is stated in the interface specification.", "testbench run with a sustained mixed stream and misses, checking every install against the bound, and the pipeline model"
   R5, "A new 4 KB region streamed at one line per cycle reads the install table 64 times before its first install decision, so every line draws the LFSR alone and the steering is per line, not per region.", serious, "An 8-entry buffer of recent install decisions in flops is checked before the table entry.", "testbench run streaming a new region, checking that every line is installed in one way, and the prediction counters"
   R6, "After an even number of configuration writes, ``rst_n`` alone resets the core copy and its toggle to equal values, so the core runs the defaults while APB reads back the programmed values. A counter read during a core reset waits for logic held in reset.", serious, "The core's reset state crosses into ``pclk``. A counter read during or across a core reset ends with ``apb_pslverr``. After either reset the configuration is sent again, and the core accepts no request until it has loaded.", "testbench runs with each reset alone in mid-traffic, an access in the first cycle after each reset, and a counter read during a core reset"
   R7, "A tracker entry waiting for its read unit has its clock gate closed, so the synchronous reset never reaches it. After the reset a request to that set waits for ever on the stale entry.", serious, "Every clock gate's enable includes its domain's synchronized reset.", "testbench run with a core reset in mid-traffic followed by requests to the sets that were live, and the four-state reset simulation"
   R8, "Nothing initializes the metadata in the channel. After power-up about half the units read as valid and dirty with random tags, so reads can return garbage and random victims go east.", serious, "The channel's own initialization zeroes the metadata. ``ENABLE`` resets to 0 and no request is accepted until software sets it. An install is written only after its dirty victim has been accepted east.", "testbench check that no request is accepted before ``ENABLE``, with a channel model that starts with zeroed metadata and a check that no unexpected victim appears"
   R9, "Eight line-buffer macros put 16 mW into about 97 x 28 um, nearly 6 W/mm2. Scaled from the kit's measured case, point feeds at a 50 um bump pitch give about 6% drop against the 3% limit.", serious, "The specification gives a power estimate and an IR budget. Feeds are spread over each bump's pad at a stated pitch, and a static IR estimate on the placed floorplan comes before the outline is fixed.", "static IR estimate on the first placed database, and the sign-off IR check"
   R10, "Via stacks under the full width of the M9 straps, at the coverage the IR limit needs, block about a third of the M3, M5 and M7 tracks over the full height. That leaves about 1,150 pin sites on the south edge for 1,194 pins and over 70% track use over a macro row.", serious, "Stacks are at most two cuts wide and stand in 16 fixed columns. The bus plan subtracts them. They take 64 of the 3,543 M5 and M7 tracks and 32 of the 1,771 south pin sites.", "congestion map at global routing, and the bus plan's track table"
   R11, "A fill response can wait a whole round trip behind a solid hit stream, because holding back new reads does not stop the reads in flight.", minor, "The wait is bounded and the bound is stated in the interface specification (see S4 for the scheme now used).", "testbench run with a fill during a solid hit stream, checking the wait against the bound"
   R12, "The east pin groups (532 and 568 pins) need 29 to 31 um of edge each, more than one 28 um macro row.", minor, "Each group is spread over about 35 um centred on its row.", "floorplan check script (pin sides and spacing)"
   R13, "About 250 bus wires would run through the keep-out's 15 um if the lanes were spread evenly, and M7 there carries only about 165.", minor, "Lanes 4 and 5 cross partly on M7 and step the rest aside on M6 into the lane columns beside the keep-out.", "bus plan figures at global routing, and the keep-out check of the floorplan script"
   S1, "The channel or backing memory serves two commands to one address out of order. A read issued after a released write overtakes the write and returns stale data.", serious, "The interface specification now requires the channel and backing memory each to serve commands to one address in acceptance order. The testbench's models reorder everything else.", "testbench runs with channel and memory models that reorder commands to different addresses, with same-line write-then-read traffic"
   S2, "A core reset arrives after a dirty victim was accepted east and its install written south. If the backing-memory path drops the victim, the line is lost.", serious, "The backing-memory path completes every accepted victim write across ``rst_n`` and resets only its read tags and handshake state.", "testbench run with a core reset while victims are in flight east, then reads of those lines"
   S3, "A core reset shorter than one ``pclk`` period is never seen on the ``pclk`` side, so the configuration is not sent again and the slice refuses requests for good.", serious, "A core-side configuration-needed level is set by the core reset and held until a new load arrives. It crosses into ``pclk``, where it triggers the resend and aborts counter reads.", "testbench run with a 3-cycle core reset in mid-traffic and a counter read across it"
   S4, "Under the earlier rule (hold all reads once a response has waited 16 cycles), one waiting fill stops read issue for most of a round trip, so the hit stream loses about a round trip per fill.", serious, "The arbiter leaves one empty read slot per waiting response at once, and holds all reads only after a response has waited 192 cycles. The bound is 192 + R + 32 cycles.", "workload run with occasional fills, and the fill-during-hit-stream run checking the bound"
   S5, "An empty issue slot does not give a free payload read cycle when the channel queues commands, because queued read units then arrive back to back. A payload reader can wait without limit.", serious, "A payload reader still waiting after 192 cycles holds back all new reads until it is served. The bound is checked with a channel model that queues and pauses.", "testbench run with a queueing, pausing channel model and a mixed stream, and the pipeline model"
   W1, "A write holds a write line for about a round trip, so the 48 lines open to request data carry about 0.35 writes per cycle at a 128-cycle round trip, and a write stream cannot reach one request per cycle.", minor, "No design change. The specification states that one request per cycle holds on read streams, and derives the rate of streams with writes from the write lines and from the channel's single command slot per cycle.", "testbench run with a write stream, reporting writes per cycle (not a pass criterion)"

The first review also worked these through and found them sound: the field
widths (the 35-bit address split, the 31-bit payload, the 23-bit region
entries, the 8-bit channel tag and the 18-bit east tag), the macro area of
4,588 um2, the outline of about 97 x 242 um, the keep-out centre, the pin
counts, the four latency paths (5, 4, 4 and 3 or 4 cycles against 7, 5, 7 and
6), the tracker occupancy of about 136 entries at a 128-cycle round trip, SS
setup of the stated stages, FF hold at the macro inputs with the 50 ps early
macro clock (about +8 ps), and changes of the bias or enables during traffic.
