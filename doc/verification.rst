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
   "``mixed`` (seeds 1 and 2)", "Random traffic with reserved opcodes, slow credits, ``mem_req_ready`` low for 2,000 cycles, channel pauses, hot sets and a full tracker. Seed 2 is write-heavy."
   ``ordering``, "Back-to-back requests to one set and one line, writes meeting dirty-victim read units, victims followed by a refetch of the same line."
   ``stress``, "A write-miss stream to a fresh region, ``mem_req_ready`` low for long stretches with dirty victims, all return lines in use, credits at zero, 3,000 mixed requests with every wait checked, and two passes that reuse every tracker entry."
   ``hitstream``, "Isolated misses and writes in a hit stream (prints ``mixed_requests_per_cycle``), fills and completions waiting behind hits, and a channel that pauses with a queue and then streams while installs wait."
   ``steering``, "The install way of every line of a streamed new region, the BIAS = 0 way with and without region steering, the preferred-way share over 1,100 choices, and ``PREDICT_EN`` = 0."
   ``core_reset``, "``rst_n`` alone in mid-traffic, a 3-cycle reset between two ``pclk`` edges with the reload seen in STATUS, a reset just after a dirty victim was accepted east, counter reads during and across a reset, the first-cycle access after it and the ``test_mode`` reset bypass."
   ``apb``, "Every register and reset value, unmapped addresses, counters against the bench's own count, ENABLE cleared in mid-traffic, and ``apb_presetn`` alone in mid-traffic with an access in the first ``pclk`` cycle after it."
   ``findings``, "Each counterexample of the protocol models as a directed case."

Every run checks, in every cycle, that each accepted request gets exactly
one response with its ID, that read data equals the reference model, that
no command leaves without a credit, that channel writes have the unit format,
that every victim was dirty and carries its latest data, that an install
follows its victim's acceptance, that ``mem_req`` holds until taken, that
idle outputs keep their stated values, and that no port accepts a transfer
while its domain is in reset. A watchdog ends a hung run with ``BENCH FAIL``.

Results
-------

On the RTL of the trial netlist (``make bench``), all eleven runs pass in
about 32 seconds of simulation. The figures are the following.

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

Coverage of the RTL is 100% of its 812 lines and 276 branches (``make
coverage``), with no exclusion.

Mutants
-------

``make mutants`` draws 30 mutants over all modules and 20 more in control
logic. On the current RTL (commit 303d595), the bench catches 27 of 30 (the bar
is 26) and 16 of 20 (the bar is 14). The survivors and what we know of each:

.. csv-table::
   :header: "Mutant", "Change", "Why it survives"
   :widths: 8, 40, 45

   15, "bit 20 of the hit counter's increment stuck at 0", "The counter would need about a million hits, far beyond the bench's time budget."
   17, "entry 68's ``live`` bit resets to 1", "We believe it equivalent. ``live`` matters only together with ``tail``, which resets to 0, and both are written when the entry is first allocated. The tool's proof did not finish."
   28, "an entry's ``needs_east`` term true in the victim-send phase", "Not yet analysed. It changes only which entries compete for the east port while a victim waits there."
   91, "``~p1_unit`` stuck at 0 in the sequencer's ``p2_east`` flag", "Not yet analysed. It changes when a second-stage step is flagged as an east step."
   92, "``successor_here`` fires in a cycle with no allocation", "We believe it equivalent. Without an allocation the request in the allocate stage can only clear tail bits that it already cleared."
   95, "the APB-side send register not reset by ``apb_presetn``", "It changes only whether the default configuration reaches the core during the APB reset or just after it, which depends on the toggle's parity. The interface leaves both outcomes open."
   108, "the recent-install buffer's match of slot 5 stuck at 1", "The ``steering`` run's BIAS = 0 phase was added for it, yet it still survives. Not yet explained."

A second draw (``--seed 1``) on an earlier revision caught 26 of 30 and 18
of 20.

Own checks
----------

The sign-off command does not trace scan chains, simulate in four states or
measure the floorplan's own targets, so three short checks of our own stand
beside it. Each is seen to fail on a bad input.

.. csv-table::
   :header: "Check", "Command", "What it holds", "Bad input"
   :widths: 16, 20, 40, 24

   "four-state reset", ``make xcheck``, "Icarus with unknown data on every idle input. No control output is unknown once reset has acted, through both resets alone, and the slice accepts requests after ENABLE.", "``make xcheck-bad`` runs without reset and must fail"
   "floorplan and scan", ``make check_floorplan``, "Utilization, outline aspect, the keep-out, pin sides and layers, macro orientation, the 17 scan chains and the routing layers of the placed database.", "``make check_floorplan_bad`` uses settings with a wrong aspect and must fail"
   "protocol models", ``make model``, "The Murphi models of the ordering protocol (outside CI, about ten minutes).", "``make -C model/murphi counterexamples`` takes each rule out and must find its error"

Not yet run
-----------

Gate-level simulation, equivalence, clock-domain crossings and the scan
shift simulation need the final netlist, and the flow stops at placement.
They belong to the first full pass.
