Design review
=============

The plan was reviewed before any design work, with only the requirements
and the plan as input. Each finding below is a concrete case worked through the plan that
shows a fault. R1 to R13 come from the first review of the plan. S1 to S5 come
from a second review of the revised ordering, reset and arbitration rules,
W1 was found while working the first review's cases, and P1 and P2 were found
by the protocol models. The fix of each is now
part of the specification or the interface specification. V1 to V9 come from
a review of the RTL change that fixed the two interface bounds broken by the
frozen RTL (commit 8e00a0a), worked from the specification, the interface
specification and the change alone before the change was built. Where a
finding turned on a detail that the change does not show, the RTL was read
afterwards and the result is given in the fix column.

.. csv-table::
   :header: "Id", "Failing case", "Severity", "Fix, or reason for none", "Covered by"
   :widths: 5, 33, 8, 30, 24

   R1,"A write of line X is accepted in cycle 0 and a read of X in cycle 1. The read's conflict check in its cycle 3 runs before the write is allocated in cycle 4, so both issue and the read returns the old X. Releasing a write's entry at its compare also lets a waiting read reach the channel ahead of the write.",serious,"The hash is also compared with the request in the allocate stage, the one not yet visible in the entry flops (the plan said two; the pipeline model shows one is enough for a check that reads the flops in the cycle they are written). A read hit releases at its compare, every other entry after its last south write.","bench runs ``ordering`` and ``findings`` (write then read of one line one and two cycles apart, two and three misses to one set), and the pipeline model"
   R2,"64 write misses at one per cycle take all 64 write lines. Each first read misses and its reissue needs a write line, so nothing moves. In an east variant, victims fill the write lines while ``mem_req_ready`` is low, fills take the return lines, and installs wait for victim re-reads that need write lines.",serious,"16 write lines are kept for reissues and victim reads and never given to request data. A return line is reserved when a miss goes east, so fill acceptance never depends on the victim path.","bench run ``stress`` (write-miss stream to a fresh region, ``mem_req_ready`` low for 3,000 and 2,000 cycles with dirty victims), and the message model's deadlock and liveness checks"
   R3,"Request data reaches the write-line write port in the same cycle as a dirty victim from the channel, which cannot wait, and one line is lost.",serious,Units from the south have the first claim. Request data waits in a short queue that ``mesh_req_ready`` counts.,"bench run ``ordering`` (writes timed to meet dirty-victim read units), the holding-queue overflow assertion in the data path, and the pipeline model"
   R4,"At one request per cycle with 10% mispredicts, read units use the payload read port in every cycle. An install never reads its payload, the return lines fill and the tracker fills with misses.",serious,"For each waiting reader the issue arbiter leaves one read slot empty. The wait is bounded, and the bound is stated in the interface specification.","bench runs ``stress`` (3,000 mixed requests, every install checked against the bound) and ``hitstream``, and the arbiter model"
   R5,"A new 4 KB region streamed at one line per cycle reads the install table 64 times before its first install decision, so every line draws the LFSR alone and the steering is per line, not per region.",serious,An 8-entry buffer of recent install decisions in flops is checked before the table entry.,"bench run ``steering`` (install way of every line of a streamed region, seen on ``chan_cmd``, and re-reads without a mispredict)"
   R6,"After an even number of configuration writes, ``rst_n`` alone resets the core copy and its toggle to equal values, so the core runs the defaults while APB reads back the programmed values. A counter read during a core reset waits for logic held in reset.",serious,"The core's reset state crosses into ``pclk``. A counter read during or across a core reset ends with ``apb_pslverr``. After either reset the configuration is sent again, and the core accepts no request until it has loaded.","bench runs ``core_reset`` and ``apb`` (each reset alone in mid-traffic, an access in the first cycle after each, counter reads during and across a core reset)"
   R7,"A tracker entry waiting for its read unit has its clock gate closed, so the synchronous reset never reaches it. After the reset a request to that set waits for ever on the stale entry.",serious,Every clock gate's enable includes its domain's synchronized reset.,"bench runs ``core_reset`` (live sets requested again after the reset) and ``stress`` (every entry reused), and the four-state reset check (``make xcheck``)"
   R8,"Nothing initializes the metadata in the channel. After power-up about half the units read as valid and dirty with random tags, so reads can return garbage and random victims go east.",serious,The channel's own initialization zeroes the metadata. ``ENABLE`` resets to 0 and no request is accepted until software sets it. An install is written only after its dirty victim has been accepted east.,"the start of every bench run (no request accepted before ``ENABLE``), with a channel model whose invalid units carry random tags and dirty bits, and the bench's check that every victim was dirty"
   R9,"Eight line-buffer macros put 16 mW into about 97 x 28 um, nearly 6 W/mm2. Scaled from the kit's measured case, point feeds at a 50 um bump pitch give about 6% drop against the 3% limit.",serious,"The specification gives a power estimate and an IR budget. Feeds are spread over each bump's pad at a stated pitch, and a static IR estimate on the placed floorplan comes before the outline is fixed.","the static IR estimate on the placed database (``make place_ir``, run record on the grid and bumps). Still open: the estimate is above 3% on the macro supply pins (8.7% on VDD), and sign-off read 9.14% on route_13 (9.16% on route_03). Each macro stripe takes its current through the one two-cut stack under its strap. Three separate stacks there gave 4.3% in a trial, and one six-cut stack gave 7.0% and crowded the global route (run route_05)"
   R10,"Via stacks under the full width of the M9 straps, at the coverage the IR limit needs, block about a third of the M3, M5 and M7 tracks over the full height. That leaves about 1,150 pin sites on the south edge for 1,194 pins and over 70% track use over a macro row.",serious,"Rail stacks are one cut wide and stand in fixed columns under the M9 straps. The plan had 16 columns; the IR estimates at placement needed 44, 2.4 um apart. The bus plan subtracts them: they take 160 of the 3,543 M5 and M7 tracks across the lanes.","the bus plan's track table, and the global routes of runs route_01 (no overflow at a 10% layer adjustment, M3 66%, M5 58% and M7 52% used) and route_02 (no overflow with M2 and M3 derated by 0.45 and 0.30, M3 69%, M5 64% and M7 64% used). The router's first iteration of route_03 on route_02's global route left 42,229 violations, densest over the tracker in the middle band. Of the 38,960 in its file, 32% lie within 0.15 um of a stack column, on 12% of the width, and half of those at a rail (``scripts/route_violations.py --columns``), so the columns do crowd the router. Run route_07, with the clock tree's double-spacing rules taken off, routed clean with the columns in place: the router's sixth iteration left no violation (1 h 39 min at 14 threads)"
   R11,"A fill response can wait a whole round trip behind a solid hit stream, because holding back new reads does not stop the reads in flight.",minor,The wait is bounded and the bound is stated in the interface specification (see S4 for the scheme now used).,"bench run ``hitstream`` (fills and write completions during a solid hit stream, waits checked against the bound)"
   R12,"The east pin groups (532 and 568 pins) need 29 to 31 um of edge each, more than one 28 um macro row.",minor,"Each group is spread over about 35 um centred on its row in the plan. Our global route overflowed there, so the groups now spread over 50 um and the last lane's macros stand clear of the east edge.","the floorplan check script (pin sides, layers and spread per group), run in CI"
   R13,"About 250 bus wires would run through the keep-out's 15 um if the lanes were spread evenly, and M7 there carries only about 165.",minor,Lanes 4 and 5 cross partly on M7 and step the rest aside on M6 into the lane columns beside the keep-out.,"the keep-out check of the floorplan script, run in CI, and the global routes of runs route_01 and route_02 with no overflow. The bus plan's measured figures come from the final database of route_13, whose route is clean"
   S1,The channel or backing memory serves two commands to one address out of order. A read issued after a released write overtakes the write and returns stale data.,serious,The interface specification now requires the channel and backing memory each to serve commands to one address in acceptance order. The testbench's models reorder everything else.,"bench runs ``ordering`` and ``findings`` (channel and memory models that reorder commands to different addresses), and the message model (its counterexample without the rule)"
   S2,"A core reset arrives after a dirty victim was accepted east and its install written south. If the backing-memory path drops the victim, the line is lost.",serious,The backing-memory path completes every accepted victim write across ``rst_n`` and resets only its read tags and handshake state.,"bench runs ``core_reset`` and ``findings`` (a core reset just after a dirty victim was accepted east, then a read of that line), and the message model with one reset"
   S3,"A core reset shorter than one ``pclk`` period is never seen on the ``pclk`` side, so the configuration is not sent again and the slice refuses requests for good.",serious,"A core-side configuration-needed level is set by the core reset and held until a new load arrives. It crosses into ``pclk``, where it triggers the resend and aborts counter reads.","bench run ``core_reset`` (a 3-cycle reset between two ``pclk`` edges, ``CONFIG_LOADED`` seen at 0 and then 1, a counter read across it)"
   S4,"Under the earlier rule (hold all reads once a response has waited 16 cycles), one waiting fill stops read issue for most of a round trip, so the hit stream loses about a round trip per fill.",serious,"The arbiter leaves one empty read slot per waiting response at once, and holds all reads only after a response has waited 192 cycles. The bound is 192 + R + 32 cycles.","bench run ``hitstream`` (isolated misses and writes in a hit stream, 0.98 requests per cycle), and the arbiter model with a fixed-latency channel"
   S5,"An empty issue slot does not give a free payload read cycle when the channel queues commands, because queued read units then arrive back to back. A payload reader can wait without limit.",serious,A payload reader still waiting after 192 cycles holds back all new reads until it is served. The bound is checked with a channel model that queues and pauses.,"bench run ``hitstream`` (a channel that pauses with a queue and then streams while installs wait), and the arbiter model with a queueing channel"
   W1,"A write holds a write line for about a round trip, so the 48 lines open to request data carry about 0.35 writes per cycle at a 128-cycle round trip, and a write stream cannot reach one request per cycle.",minor,"No design change. The specification states that one request per cycle holds on read streams, and derives the rate of streams with writes from the write lines and from the channel's single command slot per cycle.","bench run ``stress``, which prints ``write_stream_requests_per_cycle`` (0.14 on a write-miss stream; not a pass criterion)"
   P1, "Found by the message model. A write's response leaves when its south write is issued. A core reset before the channel has carried out that write loses data that the mesh has already seen acknowledged.", serious, "The interface specification requires the channel to complete every accepted write command across ``rst_n``, to return no credit for commands accepted before the reset, and to have room for 32 new commands after it.", "bench runs ``core_reset`` and ``findings`` (a write hit, its response, a core reset a few cycles later, then a read of the line), and the message model's counterexample without the rule"
   P2, "Found by the arbiter model. With reissues never held, a payload reader can find its gap taken once more after the hold-back starts, so it waits up to H + 2R + 5 cycles, above the stated 192 + R + 32 once R exceeds about 27 cycles.", minor, "The interface specification states 192 + 2R + 32 cycles for payload readers. The design holds compare-stage reissues during a hold-back, which the model does not cover.", "the arbiter model (tight bound, and one cycle less fails), and the bench runs ``stress`` and ``hitstream``, which measured every reader within 192 + R + 32 plus the port allowance"
   V1, "``first_dirty`` now means that the entry's victim has not been accepted east. A ``WRITE`` that reaches its grant with the bit set and no victim sent (a write hit to a dirty line, a write miss installing in the clean way behind a dirty first read) would never install, and one cleared too early would overwrite a dirty line in the channel.", "serious if it occurred", "None needed. In the RTL every path into ``WRITE`` writes the bit to 0 except a granted victim send. An assertion in the sequencer holds that no ``WRITE`` reaches its grant with the bit set.", "bench run ``findings`` (``victim_order``: write hits to dirty lines, predicted and mispredicted, a write miss into the clean way, dirty victims with ``mem_req_ready`` high and low), and a check in every run that each channel write over a valid dirty line comes after backing memory took that line (276 checked)"
   V2, "The tracker writes the victim send's update one cycle before the earliest acceptance clears the bit. With one more register on the update path, the update would overwrite the clear and the write would wait for ever.", "serious if the margin were lost", "None needed. The margin is one cycle by construction, and the run below covers every acceptance delay from 0 to 3 cycles.", "bench run ``findings`` (``victim_order``: ``mem_req_ready`` tied high, high only in the first valid cycle, and 1, 2 and 3 cycles late)"
   V3, "The entry index of an accepted victim is taken from the east tag. A wrong index would clear another write's wait, so its install would go before its victim and a core reset would lose the dirty line.", "serious if it occurred", "None needed. The east tag is the entry index and the request ID, so bits 17 to 10 are the entry.", "bench run ``findings`` (``victim_reset``: two victims on entries other than 0, the second held 300 cycles, a core reset during the wait, each line read back)"
   V4, "``first_dirty`` has no reset and no clear at allocation, and a second driver could remain in the gated group.", minor, "None needed. No second driver exists, and every path into ``WRITE`` writes the bit first.", "the four-state reset check (``make xcheck``) and lint in the bench build"
   V5, "If the first grant stage's one-hot kept an index after its entry moved on, ``old_held`` would stay set and new reads would stop for good.", "serious if it occurred", "None needed. The one-hot is cleared when the stage empties.", "bench run ``wait_bounds`` (``hold_release``: 1,000 idle cycles after a hold, then a read issued in 5 cycles against 7)"
   V6, "When an old reader is picked, ``old_held`` sees it only one cycle later, so the hold can drop for one cycle.", minor, "No change. No first read and no acceptance were seen inside 8 hold windows at the ports.", "bench run ``wait_bounds`` (``hold_release`` fails on any read inside a hold, and ``mispredict_backlog`` prints the count), and its ``reader_order`` phase, which lets the first acceptance of each hold window pass for this case (a strict count on seeds 1 to 40 found none)"
   V7, "Reissues that keep arriving during a hold could push reserved and fill responses past 192 + R + 32.", "serious for the interface, not from this change", "No change. Measured 329 cycles against 360 for reserved responses, 70 against 358 for fills and 79 against 492 for installs at R = 128 with about 25% mispredicts and a queueing channel.", "bench run ``wait_bounds`` (``mispredict_backlog``)"
   V8, "If the hold also refused the held reader's own read, the reader could be held again without end.", "serious if it occurred", "None needed. ``hold_reads`` gates only request acceptance and the allocation path's immediate reissue.", "no own test. The hold-window counts of ``wait_bounds`` touch it"
   V9, "The hold stays on while a picked step waits again for a busy east port, which costs throughput.", minor, "No change. The interface bounds no rate in that case.", "bench run ``wait_bounds`` (``east_hold_rate``: 0.97 requests a cycle with the east port blocked, 0.75 with one transfer every 250 cycles, printed only)"

The first review also worked these through and found them sound: the field
widths (the 35-bit address split, the 31-bit payload, the 23-bit region
entries, the 8-bit channel tag and the 18-bit east tag), the macro area of
4,588 um2, the outline of about 97 x 242 um, the keep-out centre, the pin
counts, the four latency paths (5, 4, 4 and 3 or 4 cycles against 7, 5, 7 and
6), the tracker occupancy of about 136 entries at a 128-cycle round trip, SS
setup of the stated stages, FF hold at the macro inputs with the 50 ps early
macro clock (about +8 ps), and changes of the bias or enables during traffic.
