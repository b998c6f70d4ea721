Verification
============

The slice is verified at its ports by one self-checking testbench, written
from the interface specification by an engineer who did not write the RTL. A
reference model (``model/msc_model.sv``) gives the expected data of every
read, the unit format, the preferred way and the predictor and steering
rules. Channel and backing-memory models sit on the south and east ports.
They reorder commands freely, except that each serves commands to one address
in acceptance order, and they give random latencies, queues and pauses. The
sign-off command builds the bench with Verilator and runs it once for each
run below.

Testbench runs
--------------

.. csv-table::
   :header: "Run", "What it covers"
   :widths: 18, 70

   ``workload``, "A correctly predicted read-hit stream at a 128-cycle round trip, distinct sets, measured over a 2,500-cycle window. Prints ``requests_per_cycle`` and ``hit_lines_per_cycle``, and is the power workload."
   ``latency``, "One request at a time: a predicted hit, a mispredict, double misses with an empty, clean and dirty victim, write hit, write mispredict and write miss. Prints the four latency figures and fails above 7, 5, 7 and 6 cycles."
   "``mixed`` (seeds 1 and 2)", "Random traffic with reserved opcodes, slow credits, ``mem_req_ready`` low for 2,000 cycles, channel pauses, hot sets and a full tracker, then the phase of readers out of request order from ``wait_bounds`` on the run's own stimulus. Seed 2 is write-heavy."
   ``ordering``, "Back-to-back requests to one set and one line, writes meeting dirty-victim read units, victims followed by a refetch of the same line."
   ``stress``, "A write-miss stream to a fresh region, ``mem_req_ready`` low for long stretches with dirty victims, all return lines in use, credits at zero, 3,000 mixed requests with every wait checked, two passes that reuse every tracker entry, and woken reads and reserved completions filling the tracker while a miss holds the east port for 2,500 cycles, with every wait checked."
   ``hitstream``, "Three reserved completions and a woken read behind a channel queue, which forms when the channel latency drops from 128 to 8 cycles in a solid hit stream. Isolated misses and writes in a hit stream (prints ``mixed_requests_per_cycle``), fills and completions waiting behind hits, and a channel that pauses with a queue and then streams while installs wait."
   ``steering``, "The install way of every line of a streamed new region, the BIAS = 0 way with and without region steering, a burst of second lines in regions with a known install way, installs found in the recent-install buffer's two oldest slots, a region whose newest install decision is the third newest of eight, a region streamed between other new regions, the preferred-way share over 1,100 choices, and ``PREDICT_EN`` = 0."
   ``core_reset``, "``rst_n`` alone in mid-traffic, a 3-cycle reset between two ``pclk`` edges with the reload seen in STATUS, a reset just after a dirty victim was accepted east, counter reads during and across a reset, the first-cycle access after it and the ``test_mode`` reset bypass."
   ``apb``, "Every register and reset value, unmapped addresses, counters against the bench's own count, ENABLE cleared in mid-traffic, ``CONFIG_LOADED`` 8 ``pclk`` cycles after a write, ``apb_presetn`` alone in mid-traffic with an access in the first ``pclk`` cycle after it, and CTRL and BIAS writes cut off by ``apb_presetn`` after their setup phase."
   ``findings``, "Each counterexample of the protocol models as a directed case, then the victim cases of the write install (see Victims and the hold-back below)."
   ``wait_bounds``, "Write installs whose victims were accepted while another request holds the east port, a lone reserved completion behind a channel queue, readers that become ready out of request order, and the hold-back cases of the section below, each against the interface's wait bounds."

Every run checks, in every cycle, that each accepted request gets exactly
one response with its ID, that read data equals the reference model, that
no command leaves without a credit, that channel writes have the unit format,
that every victim was dirty and carries its latest data, that an install
follows its victim's acceptance, that a unit write which replaces another
valid dirty line comes strictly after backing memory took that line as a
victim, that ``mem_req`` holds until taken, that
idle outputs keep their stated values, and that no port accepts a transfer
while its domain is in reset. A watchdog ends a hung run with ``BENCH FAIL``.

Install decisions and cut-off writes
------------------------------------

These cases check how install decisions enter the recent-install buffer and
that only a completed APB transfer writes CTRL or BIAS. Each fails on the RTL
of commit 2cbf835 (the interleaved stream at round trips of 80 and 104 cycles)
and passes on that of commit 33bb8e2.

.. csv-table::
   :header: "Case", "Run", "What it checks"
   :widths: 18, 10, 62

   "newest install decision", ``steering``, "At ``STEER_EN`` = 1 and ``BIAS`` = 0, one request at a time and every unit invalid at first, region A is installed, then six regions on other table entries, a second line of A, a region C on A's install-table entry and one more region. A's newest decision is then the third newest of the last eight, while its first has left the buffer. A third line of A, valid and clean in A's way, must be read in that way first with no mispredict. Four rounds."
   "interleaved region stream", ``steering``, "At ``BIAS`` = 128 and a fixed round trip of 80, 104 and 128 cycles, 64 read misses to the consecutive lines of a new region at one per cycle, with a read miss of another new region after every 4 to 7 of them. Every line arrives before the region's first decision, and all 64 must be installed in one way."
   "cut-off CTRL write", ``apb``, "A read-hit stream at CTRL = 7 whose lines sit in the way that is not preferred and are predicted by the lookup table. The master drives the setup phase of a write of CTRL = 5, ``apb_presetn`` falls before the next edge and stays low for 3 or 10 ``pclk`` cycles, and no access phase follows. Until the defaults stop the stream, no first read may go to the preferred way and no hit may be a mispredict."
   "cut-off BIAS write", ``apb``, "The same cut-off, with ``BIAS`` = 255, in a stream of double misses to new regions at ``BIAS`` = 0, one request every 4 cycles so that installs are not held behind read units. An install written at least 4 cycles before the last cycle with ``mesh_req_ready`` high was decided before the defaults arrived, and it must be in the way that is not preferred."

The ``apb`` run also reads STATUS exactly 8 ``pclk`` edges after each of six
completed writes to CTRL and BIAS, and every such read must give
``CONFIG_LOADED`` = 1.

Victims and the hold-back
-------------------------

A write miss that evicts a dirty line installs only after backing memory has
taken its own victim, and waits for nothing else. The ``findings`` run works
the cases where that wait could be left set or cleared too early:

* write hits to dirty lines, in the predicted way and behind a dirty first way
  (every such write must be a mispredict, and all 12 are),
* write misses whose first read finds a dirty line while the install goes to
  the other, clean way, once through region steering (lookup table on the
  dirty way, install table on the clean one) and once with prediction and
  steering off at ``BIAS`` = 0, with no victim allowed east,
* write misses with dirty victims with ``mem_req_ready`` high, held low for
  500 cycles, high only in a request's first valid cycle, and high after 1, 2
  or 3 cycles, at ``BIAS`` 0 (the captured unit goes east) and 255 (the victim
  is mostly read again),
* two write misses with dirty victims live at once behind leading misses, the
  first victim and a miss taken at once and the second victim held for 300
  cycles, with a core reset 150 cycles into that wait. Every line of both sets
  is read back after the reload, in six rounds.

Every write must get its response, which the bench allows only after its
south write. The hold-back cases are in the ``wait_bounds`` run:

* A lone reserved request behind a channel queue that a latency drop from 128
  to 8 cycles and a 100-cycle pause built. After its response and 1,000 idle
  cycles one read must be taken at once and issue within 7 cycles.
* For every reserved completion that waited past the hold-back threshold, the
  bench counts the first reads and the acceptances on the ports from 208
  cycles after its acceptance (192, its 8-cycle allowance and 8 cycles for
  reads already picked) to 6 cycles before its response. The specification
  allows none, and that run fails on any.
* Reserved requests and double misses in a read stream with a quarter
  mispredicts behind a channel queue at R = 128, in three rounds. Fills,
  installs and completions are checked against the interface's bounds,
  installs with the second round trip that the interface allows.
* Readers that become ready out of the order of their requests, in two rounds
  of 1,500 lines behind a channel queue at R = 128 that pauses for one cycle
  every 40 cycles. A fifth of the lines are writes to a line held in the other
  way, whose write and completion wait about two round trips after
  acceptance. A fifth are read a second time, and that read is woken when the
  first releases the set. One line in 33 carries a reserved request. Younger
  readers can then be served ahead of an older one. For every write
  completion, woken request and reserved completion that waited past the
  hold-back threshold, the bench counts the acceptances from 192 cycles after
  the waiter was ready on its port, plus its port allowance and 8 cycles, to
  the cycle in which it was served, less its path to the port. One acceptance
  in each window is let pass, because a waiter joins the hold one cycle late
  when the pick moves it into the grant stages (see Microarchitecture, section
  Hold). The run fails on any further one. Both ``mixed`` runs end with the
  same phase, which there draws other lines and mixes from the run's own
  stimulus and prints its figures as a plain line.
* A hit stream at a 64-cycle round trip with a dirty-victim miss every 150
  requests while ``mem_req_ready`` is low, first throughout and then with one
  transfer every 250 cycles. Its request rates are printed and are not a pass
  criterion.

Each of these checks was seen to fail on a copy of the RTL in the build folder
with one edit. With the victim-send step leaving ``first_dirty`` at 0, the
``findings`` run reports a unit write that replaces a dirty line before its
victim was taken. With ``old_held`` never cleared, the hold-back case never
drains. With ``hold_reads`` dropped in every 16th cycle, it counts 16 first
reads inside the hold. The acceptance count of the out-of-order readers fails
on mutant 103 of the second draw (``old_plain`` stuck at 0), see Mutants.

That count allows one acceptance in each window because of a case seen on the
current RTL. The phase also runs alone as ``bench +test=reader_order``, and
with ``+seed=12`` and no acceptance allowed it failed with one acceptance in a
window of 3 cycles, 7 cycles before the waiter's response. With one allowed,
the current RTL passes with seeds 1 to 30, where 0 to 11 windows open in each
run. A copy of the RTL with ``old_plain`` tied to 0 in the build folder
fails with 24 of the 30 seeds, with up to 266 further acceptances in a run.
A later count with none allowed, on the phase as committed (a copy of the
bench in the build folder, ``+test=reader_order`` with seeds 1 to 40), found
no acceptance in any window, so the case of ``+seed=12`` came from an earlier
form of the phase and was not seen again. The allowance stays, since the
microarchitecture lets a waiter join the hold one cycle late when it is
picked (design review, V6).

Results
-------

On the RTL of commit 8e00a0a with the bench of commit dd2bcee (``make bench
JOBS=2``), all twelve runs pass in 61 seconds with the build, and 404,546
cycles in all. The runs alone took 25.8 seconds. The figures are the
following. The phase of readers out of request order at the end of the
``mixed`` runs opened 3 hold windows with seed 1 and none with seed 2, and
took no further acceptance.

.. csv-table::
   :header: "Figure", "Measured", "Bound"
   :widths: 30, 12, 12

   ``requests_per_cycle``, 1.0, at least 1.0
   ``hit_lines_per_cycle``, 1.0, at least 1.0
   ``accept_to_issue_cycles``, 5, 7
   ``read_to_reissue_cycles``, 4, 5
   ``read_to_hit_line_cycles``, 4, 7
   ``fill_to_line_cycles``, 3, 6
   ``mixed_requests_per_cycle``, 0.98, "none (the bench fails below 0.95)"
   ``write_stream_requests_per_cycle``, 0.14, "none (printed only)"
   "``east_hold_install_wait_cycles``", 36, 316
   "``lone_reader_wait_cycles``", 333, 360
   "``victim_order_install_wait_cycles``", 29, "636 (R = 200)"
   "``dirty_overwrites_checked``", 276, "none (each one checked)"
   "``hold_release_accept_to_issue_cycles``", 5, 7
   "``lone_reserved_wait_cycles``", 323, "460 (R = 228)"
   "``hold_first_reads``, ``hold_accepts``", "0, 0", "0 (two readers)"
   "``backlog_reserved_wait_cycles``", 329, "360 (R = 128)"
   "``backlog_fill_wait_cycles``", 70, "358 (R = 128)"
   "``backlog_install_wait_cycles``", 79, "492 (R = 128)"
   "``backlog_hold_first_reads``, ``backlog_hold_accepts``", "0, 0", "none (printed only, six readers)"
   "``order_reserved_wait_cycles``, ``order_write_wait_cycles``, ``order_woken_wait_cycles``", "205, 210, 219", "361, 361, 494 (R = 129)"
   "``order_hold_windows``, ``order_hold_extra_accepts``", "1, 0", "0 (one acceptance in each window let pass)"
   "``east_blocked_requests_per_cycle``", 0.97, "none (printed only)"
   "``east_pulsed_requests_per_cycle``", 0.75, "none (printed only)"
   "``east_pulsed_longest_accept_gap``", 76, "none (printed only)"

The last three rows measure the hold-back while a long-waiting miss or victim
needs the east port. With ``mem_req_ready`` low throughout, no such step is
picked and the stream loses only the entries that the misses hold. With one
transfer every 250 cycles, each transfer frees the east port for the oldest
step, the hold-back starts for it, and acceptance stops for up to 76 cycles,
a little more than one round trip. By our reading of the tracker, a picked
step that then finds the east port taken again keeps the hold on until it
leaves the grant stages. At the ports that cannot be told apart from the
hold-back that the step starts itself, and it costs throughput only, so the
rates are printed and not judged.

Coverage of the RTL is 100% of its 827 lines and 283 branches (``make
coverage JOBS=4`` on commit 8e00a0a), with no exclusion.

Mutants
-------

``make mutants`` draws 30 mutants over all modules and 20 more in control
logic. A second draw is the same check with ``--seed 1``. Both draws depend on
the RTL, so a change to the RTL draws partly different mutants under the same
numbers. On the current RTL (commit 33bb8e2) with the bench of commit
91239eb, the first draw catches 27 of 30 and 18 of 20 (CI's check on commit
d737fbd). Mutants 15, 17 and 23 of all modules and 92 and 96 of control logic
survive, each the same change as in the table below, and mutant 91 is now
caught. The second draw was not run on this RTL. On the RTL of commit
8e00a0a, with the bench of commit dd2bcee, the bench caught the following.

.. csv-table::
   :header: "Draw", "Command", "All modules (bar 26)", "Control logic (bar 14)"
   :widths: 14, 40, 20, 20

   first, "``make mutants JOBS=2``", "27 of 30", "17 of 20"
   second, "``signoff run signoff/msc_slice.toml -j 2 --only lock,design,bench,mutants --seed 1 --out build/signoff/mutants_seed1``", "28 of 30", "20 of 20"

With the bench before commit 6bbf2e1 the same RTL gave 27 and 17 in the first
draw and 27 and 18 in the second.

On the RTL before it (commit 303d595) the figures were 28 and 17 of the first
draw and 27 and 18 of the second. Two phases were added to the bench on that
RTL to kill survivors. The ``stress`` run's phase with a miss held at the east
port and the ``steering`` run's phase on the recent-install buffer's oldest
slots raised the first draw from 27 and 16. In the second draw, the burst of
second lines in regions with a known install way in the ``steering`` run
killed ``select_onehot[37]`` stuck at 1 in ``read_install_known``, and the
first phase of the ``hitstream`` run killed ``old_plain`` stuck at 0. In that
phase the channel latency drops from 128 to 8 cycles in a solid hit stream,
so about 120 read units queue up in the channel and an empty issue slot no
longer reaches the payload port. Three reserved completions and a woken read
then wait. The phase used three readers because the RTL of that time started
the hold-back only for a third reader (see Known misses). The hold-back now
serves the completions after 316 to 318 cycles and the woken read 181 cycles
after its wake, within the bench's bound of 224 + R + 8 (about 360).

On the current RTL, mutant 23 of the first draw and mutant 103 of the second
were new survivors. Mutant 103 is the ``old_plain`` mutant above, which the
``hitstream`` phase no longer kills, because the readers in the grant stages
now start the hold-back by themselves. ``old_plain`` still matters when the
pick passes an old reader over for younger ones, which then wait in the grant
stages. A trial phase with reserved requests alone behind a channel queue
that paused for one cycle every 80 cycles did not show it, because those
readers are served in the order of their requests. The ``wait_bounds`` phase
with readers out of request order (see Victims and the hold-back) kills the
mutant. Its older woken reads and completions get passed over and no hold
starts for them, so 105 requests beyond the first of each window are accepted
in 21 hold windows, against none beyond the first in the one window that
opens on the RTL. The same phase also kills mutant 20 of the second draw,
entry 55's wait age held in reset, with 26 such acceptances in 2 windows.
Mutant 104 of the second draw, in which entry 39's wait age skips 12, survived
that run, and the same phase run alone (``bench +test=reader_order`` on a copy
of the RTL with the edit in the build folder) killed it with 5 of the seeds 1
to 16. Since commit dd2bcee both ``mixed`` runs end with the phase on their
own stimulus, and the ``mixed`` run with seed 2 kills it with 18 such
acceptances in 2 windows. With the bench of commit 6bbf2e1 the second draw
gave 28 and 19.

Eight mutants survive, six in the first draw and two in the second. None of
them is caught by a test that fits the bench's time budget, for the reasons
in the table. The mutants that we take for equivalent were given a proof
where one could be set up (see Mutant proofs below).

.. csv-table::
   :header: "Mutant", "Draw", "Change", "Outcome"
   :widths: 7, 7, 34, 52

   15, first, "bit 20 of the hit counter's increment stuck at 0", "Not testable in the budget. The counters reset to 0 with the core and only count up, and the APB side can only read them, so no register write, preload or snapshot reaches bit 20 early. It first sets after 2^20 = 1,048,576 hits, at most one a cycle. A hit stream simulates at about 8,800 cycles a second (the ``workload`` run, 4,464 cycles in 0.51 s), so a direct test would take about two minutes, three times the 40 seconds that all runs together may take."
   10, second, "bit 25 of the mispredict snapshot stuck at 0", "Not testable in the budget, as for mutant 15. It needs 2^25 (about 34 million) mispredicts, each of which costs a reissue."
   1, second, "the data path's station clock-gate enable stuck at 1", "Proved equal where the slice reads the data path. The gate only saves power. A bench check that it stays closed while the station is idle would have to look inside the slice, which the bench may not do, and nothing changes at the ports."
   17, first, "entry 68's ``live`` bit resets to 1", "Undecided. We take it for equivalent, because ``live`` is read only together with ``tail`` in the conflict match, ``tail`` resets to 0, and both are written when the entry is allocated. Neither proof on the tracker (see Mutant proofs) finished."
   92, first, "entry 90's ``successor_here`` fires in a cycle with no allocation", "Unproved. Without an allocation the allocate stage still holds the last allocated request, whose tail clears were applied when it was allocated. The argument needs the sequencer's rule that an entry is released no later than it is freed, so by our reading a proof on the tracker alone cannot hold, and one on the tracker with the sequencer was not set up."
   91, first, "``~p1_unit`` stuck at 0 in the sequencer's ``p2_east`` flag", "Changes timing only, by our reading. Without the flag an east step can be granted behind another one in P2, finds the east register busy in P3 and is picked again later, which the compare stage already handles. The interface bounds no east step, and the install bound starts at the victim's acceptance, so there is no expected value to test."
   23, first, "``grant_phase[1]`` stuck at 0 in the ``VICTIM_SEND`` compare of ``east_available``", "Changes timing only, by our reading, as for mutant 91, and no test that the interface supports was found. A ``VICTIM_SEND`` in the cycle of its ``action_go`` no longer makes the east port unavailable, so a second east step can be picked behind it. That step finds the east register busy in P3 and is picked again later, or loads it if backing memory has taken the victim by then. We built the mutant in the build folder and compared the runs with the RTL, and every run passes with it, as the mutant check finds too. In the ``wait_bounds`` run the install wait behind a held east port goes from 36 to 46 cycles (bound 316) and the pulsed east port's longest acceptance gap from 76 to 77 cycles. A probe on the compare stage, which was not kept, counted the east steps that met a busy east register: 50 with the RTL and 75 with the mutant in ``wait_bounds``, 307 and 384 in ``findings``, 320 and 323 in ``mixed`` with seed 1. The RTL itself repeats east steps, because a step granted in the cycle before meets the same busy register, so the repeats are no error. Each costs a payload slot and a gap in the first-read stream, which no bounded wait notices, and on ``mem_req`` both put two requests as close as two cycles apart. A test would need a bound on east steps, which the interface does not give."
   96, first, "``send_reload`` not reset by ``apb_presetn``", "The interface leaves the difference open, by our reading. During an APB reset the bit then follows the inverted ``config_loaded`` as seen on ``pclk`` instead of 0. That matters only when the APB reset overlaps a core reset whose reload has not arrived and the toggle was 1 before the APB reset. The clearing flip then marks the core's configuration loaded during the APB reset, with the reset values that ``CTRL`` and ``BIAS`` hold. ``STATUS.CONFIG_LOADED`` still rises at the same edge, because the dirty flag holds it at 0 until the send after the reset is echoed. A counter read just after the APB reset completes normally instead of with ``apb_pslverr``. The interface states each reset alone and gives no outcome for that overlap."

Mutant proofs
~~~~~~~~~~~~~

``tests/proofs/prove.sh NAME`` compares a module with its mutant under shared
inputs, from a start of zeros as in the sign-off check, with SymbiYosys. The
mutant is the RTL file with the one edit that the check reports, made by
``sed`` in the build folder. Every kit clock gate is turned into a clock enable
first, so that the proof runs on one clock, and ``scan_en`` is held at 0 as
the sign-off configuration holds it in functional mode. A proof that does not
finish counts as undecided. The proofs were run on the RTL before commit
8e00a0a, which leaves the data path as it was but changes the tracker.

.. csv-table::
   :header: "Name", "Mutant", "Compare", "Engine", "Result"
   :widths: 16, 8, 40, 12, 24

   ``station_gate``, 1, "The data path's outputs, with a queue slot's line compared only while the slot is valid, and the write-line address and data only while the write enable is high", "abc pdr", "PASS in 19 to 26 min"
   ``station_gate_bad``, "", "The same, with the gate enabled only by reset, so the station never loads", "abc pdr", "FAIL in 7 s, as it must (a counterexample of 3 cycles)"
   ``tracker_live``, 17, "Every register of both copies, except entry 68's ``live`` bit, which may differ only while the entry's ``tail`` bit is 0 and S4 holds no valid match on the entry, and each entry's ``wait_on``, which may differ only while the entry is not valid", "smtbmc yices, induction of 1 step", "undecided: base case passed, induction still in the solver when the 100 min time-out stopped it"
   ``tracker_live_bad``, "", "The same, with entry 68's ``tail`` bit reset to 1 as well, so that the entry looks like a live tail after a reset", "smtbmc yices", "FAIL in 13 min with the first invariant, as it must (``stage4_match`` differs in step 2)"

Compared bit for bit at its ports, mutant 1 differs. A reset opens every slot
gate, so all three slots load the station register, which in the mutant holds
the request data of the cycle before. The stale line then shows on
``queue_lines`` and ``write_line_address`` while no slot is valid (a
counterexample of 3 cycles). The sequencer reads ``queue_lines`` only for valid
slots, and the write-line macros ignore their address and data while the write
enable is low, so the comparison above is the one that the slice sees. With
``scan_en`` free the mutant differs as well, because every gate is then open.

A comparison at the tracker's ports alone gives the solver nothing to exclude
the unreachable states in which entry 68 is a live tail in one copy only. The
abc pdr engine on that miter (32,902 flops with the payload macro's rows) was
stopped after 45 minutes without a result. The ``tracker_live`` miter therefore
exposes every register of both copies and asserts them equal, except the
mutated bit, which one invariant ties to ``tail`` and the S4 match. A first run
with only that invariant failed its induction step after 46 minutes on the
``wait_on`` fields of 139 entries. A reset of two cycles or more loads
``wait_on`` in every entry from S4, whose live match can still show entry 68
from before the reset, so the field differs in entries that are not valid,
where nothing reads it. The second invariant covers that. A first attempt with
both invariants compared entry 68's ``live`` bit as well, because the script
read the index in a skipped port's name as a character class, and it was
stopped. The script now takes the name as written. The run with both
invariants (``timeout 6000 tests/proofs/prove.sh tracker_live``) built its
model in about 10 minutes and passed the base case, but its induction step was
still in the solver when the time-out stopped it after 100 minutes, so the
proof is undecided. The run with its two solvers needs about 14 GB of
memory.

Mutants 92 and 98 were not set up, because by our reading their argument needs
the sequencer's rules as well. At the tracker's ports an entry can be freed
before it is released, and any entry's ``first_dirty`` can be selected onto
``p2_first_dirty``.

Known misses
------------

No test is listed as a known miss. ``make known-misses`` then says that none
is listed and passes, and it still fails when a listed test passes (checked
with ``make known-misses KNOWN_MISSES=east_hold_write``). Two misses were
listed until the RTL change that fixed them, and both cases now run in the
bench as ``wait_bounds``.

The first was a write miss whose dirty victim had already been accepted east.
Its install still waited for the east register to empty, because the tracker
counted a ``WRITE`` with ``first_dirty`` set as a step that needs the east
port (``needs_east``), and the sequencer's P3 refused its grant while
``east_busy`` was set. With another request loaded east and ``mem_req_ready``
held low, the install waited 1,539 cycles, against the interface's 316 at a
40-cycle round trip. The east port now registers each victim's acceptance
together with its entry, and one cycle later the tracker clears that entry's
``first_dirty``. A ``WRITE`` with the bit set is no reader, and the P3 grant
no longer looks at ``east_busy`` (see Microarchitecture, section Entry
phases).

The second was a lone payload reader behind a channel queue, which was never
held back. The channel latency drops from 128 to 8 cycles in a solid hit
stream, so about 120 read units are due at once and one reaches the slice in
every cycle. A reserved request that arrives then is picked at once and waits
in the tracker's second grant stage for a cycle without a read unit. An entry
held there is busy, so it was not among the long-waiting readers
(``old_pickable``) that start the hold. Only a third waiting reader, which
stayed pickable, started it. The response left after 1,187 cycles, when the
stream ended, against the interface's 192 + R + 32 + 8 = 360 at R = 128. A
registered flag, ``old_held``, now counts old entries in either grant stage
into the hold (see Microarchitecture, section Hold).

Neither bound had to change. The same bench was run on the RTL before and
after the change (commits a632a22 and 8e00a0a, ``bench +test=wait_bounds
+trace``, whose trace prints each install wait and each reserved completion).
Before, the run fails with both errors. After, it passes with the figures
below, and ``make bench`` passes with it in all twelve runs.

.. csv-table::
   :header: "Case", "Bound (cycles)", "Before", "After"
   :widths: 34, 18, 12, 12

   "install wait, write miss with its victim accepted", "316 (the bench's 276)", "1,539", 36
   "reserved completion behind a channel queue", 360, "1,187", 333

The bench's own bound on installs and woken requests (224 + R + 12 cycles) is
tighter than the interface's (192 + 2R + 32 + 12), so it could fail a design
that meets the interface. The victim and hold-back cases of the section above
check the interface's bound instead. On commit 303d595 the kill of the first draw's
mutant 28 by the ``stress`` run rested on the tracker filling, and three
entries (0, 29 and 89) got no woken read in the run we looked at.

Own checks
----------

The sign-off command does not trace scan chains, simulate in four states or
measure the floorplan's own targets, so short checks of our own stand beside
it. Each is seen to fail on a bad input.

.. csv-table::
   :header: "Check", "Command", "What it holds", "Bad input"
   :widths: 16, 20, 40, 24

   "four-state reset", ``make xcheck``, "Icarus with unknown data on every idle input. No control output is unknown once reset has acted, through both resets alone, and the slice accepts requests after ENABLE.", "``make xcheck-bad`` runs without reset and must fail"
   "floorplan and scan", ``make check_floorplan``, "Utilization, outline aspect, the keep-out, pin sides and layers, macro orientation and the 17 scan chains of the placed database. The flow's signal and clock routing layers and layer adjustments are held to the limits' top layers and to what the database records, the keep-out's blockage to the layers below M6, and the supply wires by layer to rails on M1 and M2 and straps on M8 and M9. Routed signal wires are left to sign-off's routing check. It takes 10 s on route_13's placed database and 18 s on its final one.", "``make check_floorplan_bad`` uses settings with a wrong aspect, ``make check_floorplan_layers_bad`` settings that route signals up to M8 and settings that put the grid on M7 and M8, and each must fail"
   "scan shift", ``make scan_shift``, "Traces the 17 chains in a netlist (by default the final one) and shifts a pseudo-random stream through all of them in Icarus with ``scan_en`` and ``test_mode`` at 1, checking every bit at each ``scan_out``.", "``make scan_shift_bad`` moves one flop's scan input to another flop and must fail"
   "protocol models", ``make model``, "The Murphi models of the ordering protocol (outside CI, about ten minutes).", "``make -C model/murphi counterexamples`` takes each rule out and must find its error"
   "mutant proofs", "``tests/proofs/prove.sh NAME``", "A mutant equal to its module at the ports that the slice reads (see Mutant proofs). Outside CI, about 20 min for ``station_gate``.", "``station_gate_bad`` must fail"

Scan shift
----------

The flow stitches every flop into 17 chains by placement, chains 0 to 15 on
``clk`` and chain 16 on ``apb_pclk``. The SDFH cell has only a QN output, so
each stage inverts the data. ``scripts/scan_shift.sh`` first traces each chain
in the netlist, from ``scan_out[i]`` back through buffers and each flop's SI to
the QN of the flop before it, until it reaches ``scan_in[i]``. Each flop must be
clocked from its chain's clock port and have its SE on ``scan_en``, every scan
flop must be on exactly one chain, and the traced lengths must equal the
``scan_chain_lengths`` that the flow reports at placement.

The testbench then holds ``scan_en`` and ``test_mode`` at 1 and shifts its own
pseudo-random stream into all 17 chains at once. After the flush each bit at
``scan_out[i]`` must equal the bit that entered ``scan_in[i]`` exactly L cycles
earlier, inverted when the length L is odd, and an unknown value counts as a
miss. The kit's cell models are renamed for the LVT and SLVT cells in the build
folder, and their flops get a 50 ps clock-to-output delay, because in a
zero-delay simulation a flop behind clock buffers can otherwise take its
neighbour's new value. ``apb_pclk`` runs at 14 ns rather than 10 ns, so that a
flop on the wrong clock would drop or repeat bits. The simulation has no
timing. Shift timing is left to the sign-off timing in the ``shift`` mode.

On the netlist of the clock-tree database after hold repair (93,158 instances)
all 16,450 scan flops were on exactly one chain, chains 0 to 15 of 1,023 or
1,024 flops and chain 16 of 75, and 256 bits on every chain came out with no
miss and no unknown, in 4 min 45 s on one thread. The broken copy fails in both
parts: the trace finds chain 14 starting at ``scan_in[13]`` with 474 flops on
no chain, and the simulation counts 139 misses in 256 bits on that chain. The
check covers shift only: no capture cycle and no ``scan_en`` = 0 case.

On the final netlist of run route_03 (387,831 instances with fill), whose
chains are still those of placement, all 16,450 scan flops were on exactly one
chain and 256 bits on every chain came out with no miss (4 min 47 s of
simulation). Its broken copy fails the same way as above. ``make
scan_shift_bad`` had first failed there for a wrong reason: the broken
netlist lay in the folder that the shift script empties before it starts, so
the script removed its own input. The grep for the two expected messages
caught it, and the bad case now runs in a folder of its own.

The hold stage now orders the chains again by clock leaf (run route_04). On
trial cts_02b's netlist, ordered the same way, the check passed, and so it
did on the flow's own netlist of route_04 at global route (90,702 instances):
every chain traced, and 256 bits on every chain came out with no miss.

Netlist checks
--------------

The full sign-off run of route_03 ran the netlist checks on the final
netlist, with ``scan_en`` and ``test_mode`` at 0. Every bench run passes at
gate level (1,162 s), the equivalence check passes on it (six items,
305 s), and it matches the RTL in the comparison run (2,065 s). The structure and crossing checks pass, with the unused ports and
the six crossing entries listed in the sign-off configuration. The testbench
was being edited when that run started (the ``hitstream`` phase above), so the
gate-level runs may have read part of the edit.
