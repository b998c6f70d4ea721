Input-port registers on trees of their own (route_09)
======================================================

route_09 repeats route_08 up to the clock tree stage and changes the hold
stage, whose database had overflowed the global route at the north-east
corner (route_08). Synthesis, floorplan, placement and the clock tree stage are
route_08's, and gave the same figures again on a new machine (placement
+1.4 ps with 75,811 cells; clock tree stage -0.8 ps, insertion 459.3 ps,
register spread 108.7 ps, macro clock lead 13.3 to 108.8 ps, 4 threads).

Diagnosis
---------

``flow/trials/clock_map.tcl`` reads a clock-tree database and lists the clk
registers' arrival at SS by the depth of their clock path, by gating, and by
region of the die (quarters across, eighths up), and the input- and
output-port registers' offsets from the register mean. On route_08's clock
tree database:

- All 16,375 clk registers: mean 474.2 ps, 429.1 to 544.5 ps. The north-east
  region (759 registers) averages 22.5 ps after the mean.
- After the hold stage's leaf split as it stood (a buffer for every group of
  a long leaf, one level below the leaf driver): mean 480.9 ps, up to
  563.6 ps. The 284 split leaves' registers pass one more buffer than the
  others.
- Input-port registers after that split: 1,640, from 32.5 ps before to
  58.9 ps after the mean; 1,396 after it, 200 of them more than 50 ps after.
  Against budgets that start at the mean with a minimum delay of 0, each
  such register needs a delay behind its pin, and hold repair put about four
  delay cells behind each ``mem_fill_data`` pin.

Changes in the hold stage
-------------------------

1. **Leaf split by copies.** Where a long leaf's driver is a buffer, each
   group of the split gets a copy of that buffer on the driver's own input
   net, and the driver keeps the first group, so that the registers pass as
   many buffers as before. Behind a clock gate the split stays as it was. On
   route_08's tree: 493 copies in place of 777 buffers, the latest register
   at 553.9 ps in place of 563.6 ps, spread 124.8 ps in place of 134.5 ps.
2. **Input-port registers on trees of their own** (``port_inputs_subtrees``
   in ``flow/lib/clock_ports.tcl``). Input-port registers on the ungated tree
   clocked more than 5 ps after the mean leave their leaves. They get a
   BUFx8 leaf buffer for each group of at most 16 within 30 um, and a
   BUFx12f root for each group of at most 40 leaf buffers within 80 um. Each
   root is driven from the inner tree net, below the first level and within
   100 um, that brings its registers nearest 15 ps before the mean. The
   choice is made from measured arrivals. Each root's own delay is measured
   again after each connection, for up to six rounds, and the best
   connection seen is kept. The constraints are then read again, so that the
   port budgets follow the new mean.

Trials on route_08's tree (``clock_map.tcl``, after the split by copies)
-------------------------------------------------------------------------

Each own-tree trial below gives: registers moved when later than the mean by
(late), target against the mean, registers and span of a root's leaves, the
highest tree level that may drive a root (1 is below the root buffer) and the
farthest parent pin.

============================================================  ===========  ==============  ==============
trial                                                         moved        input ports     output ports
                                                                           over 50 ps      over 50 ps
                                                                           (latest)        (latest)
============================================================  ===========  ==============  ==============
split by copies alone                                         --           200 (+58.9)     0 (+45.5)
late leaf drivers to another parent                           253 drivers  505 (+75.0)     3 (+67.1)
(``balance_leaf_drivers``, 2 rounds, 2 a parent)
the same, 1 round, 1 a parent, within 40 um                   113 drivers  558 (+62.1)     10 (+54.8)
a buffer for each 16 port registers off target,               1,464        1,093 (+143.8)  38 (+122.0)
parent by an estimated delay
(``port_registers_to_mean``)
own trees: late 0, -10 ps, 24 in 60 um, level 2, 60 um        1,392        327 (+119.5)    4 (+50.6)
own trees: late 10, -15 ps, 20 in 60 um, level 2, 80 um       1,254        78 (+81.5)      65 (+60.4)
own trees: late 10, -5 ps, 40 in 80 um, level 2, 80 um        1,254        0 (+45.2)       0 (+48.7)
own trees: late 5, -15 ps, 40 in 80 um, level 1,              1,334        0 (+47.2)       1 (+50.4)
100 um (the flow's settings)
============================================================  ===========  ==============  ==============

Moving single leaf drivers or registers to other parents by an estimated
delay did worse than nothing. Each move loads its new parent and slows every
register below it. A trial that moved late input-port registers to an earlier
leaf within reach (``port_inputs_to_early_leaves``) found none within 30 or
50 um of the north-east corner, where every leaf is late, and moved 48 and 340
registers without changing the worst. Those three procedures are kept in
``flow/trials/clock_trials.tcl`` and are not in the flow. With few roots and
measured arrivals, the own trees brought every input-port register within
50 ps of the mean.

Hold stage (4 threads)
----------------------

In the flow the stage moved 1,246 input-port registers under 13 roots. The
roots' registers came out at 452.9 to 512.9 ps against a mean of 479.0 ps. Two
roots, with 13 and 4 registers, are at about +34 ps, and the rest within
+13 ps. After the leaf split, the port trees and the scan stitching by leaf,
setup read -90.2 ps before repair and +0.2 ps after it. Hold read -91.0 ps on
5,778 endpoints (worst ``read_data[309]``, a gated channel read register),
and hold repair brought the cells from 78,730 to 85,303, ending at +3.6 ps
hold and -0.1 ps setup. On the stage's database (``clock_map.tcl``) the
input-port registers lie from 38.2 ps before to 44.9 ps after the mean, the
output-port registers from 31.1 ps before to 42.4 ps after, none over 50 ps
(these are the flow's estimates, not sign-off's). The north-east region now
averages 6.8 ps before the mean.

Global route (8 threads)
------------------------

The first global route ended without overflow after 7 of the 50 congestion
iterations, in 13 min 23 s: 52.05% of the resources used (M3 68.35%, M5
63.59%, M2 55.28%), WNS -32.5 ps, TNS -0.63 ns, hold -16.8 ps. route_08 had
ended all 50 iterations with an overflow of 8,184.

After the repair at global route (setup, hold with a margin of 8 ps and at most
10% new cells), the stage ended at 85,739 cells, WNS -2.6 ps, TNS -7.7 ps and
hold -2.2 ps.

Detailed route (``make route``, 14 threads)
-------------------------------------------

=========  ==========  ================
iteration  violations  time
=========  ==========  ================
0          39,801      22 min 59 s
1          11,567      31 min 26 s
2          10,516      26 min 12 s
3          1,346       18 min 40 s
4          531         6 min 01 s
5          304         4 min 20 s
6          191         3 min 32 s
7 to 10    121, 69, 40, 29   about 3 min each
11, 12     28, 28
13 to 15   2, 2, 2
=========  ==========  ================

The router ended at its bound of 15 iterations with 2 violations, both metal
spacing against VDD at the north-east corner: on M6 at (100.66, 255.65) um
beside ``net30803``, and on M4 at (100.67, 260.52) um beside the leaf clock net
``clknet_leaf_20_u_mesh_port.response_gated_clk``. route_07 had converged to
none after iteration 5; this route converged more slowly from iteration 2 on.
The session peaked at 35.7 GB.

ECO and final stages
--------------------

The ECO stage ran with ``ECO_EDITS=0`` in the build, so the final database is
the route's with fill. Its extraction, now in a session of its own
(``flow/msc_slice/extract.tcl``), read WNS -53.1 ps, TNS -1.70 ns, hold
-16.7 ps and 282 slew and capacitance misses. The final stage's own
extraction (on the filled database, in its session) read WNS -17.2 ps,
TNS -31.6 ps and hold -8.3 ps. The two readings differ by 36 ps, and why was
not found in this run.

A copy of the routed database went through the ECO stage with its edits on
(``ECO_EDITS=1``, 8 threads, in a folder of its own): the repair changed 392
cells, and 579 nets lost their wires, against 1,021 cells and 2,305 nets on
route_07, whose signature counted a threshold-voltage swap as a change.
The router's first iteration then counted no violation over the first 20% of
the die and 3,515 at 30%, with the session at 34.3 GB after 9 min 17 s
(route_07's ECO: 1,753,478 at 40%). That iteration still works over the whole
die. The run was stopped there, so that the sign-off run below had the
memory; the ECO stage has still not completed a pass with its edits on.

.. image:: msc_slice_route09_final.png
   :width: 160

Sign-off, in part
-----------------

A full ``signoff run`` takes about 1 h 30 min, more than was left in the
session, so ``signoff run signoff/msc_slice.toml -j 8 --only
slack,clocks,electrical,routing`` ran on the final database and GDS. With
``--only`` it is no sign-off. Extraction was sign-off's own.

- **slack** (open, 29 of 36 items passed, 822 s):

  - Setup at SS, func: -17.2 ps on 4 of 34,870 endpoints, TNS -31.6 ps,
    from ``u_tracker.select_onehot[15]`` to ``u_sequencer.p3_east``.
    route_07 had -170.4 ps on 689 endpoints. Setup at TT and FF and in shift
    mode passes.
  - Hold: -5.5, -7.9 and -8.3 ps at SS, TT and FF, on 23, 35 and 89
    endpoints, in func and shift alike. The worst path runs from the channel
    read register ``read_data[346]`` to ``u_data_path.middle_data[346]``.
    route_07's hold misses were on the scan input path, at -1.8 to -2.5 ps.

- **electrical** (open, 7 of 13 items passed, 819 s): slew over the 320 ps
  limit on 23 pins at SS (worst 361 ps at ``place18186/A``) and on 2 at TT
  and FF (335 and 326 ps), in both modes. Capacitance passes. route_07 had 239
  slew and 12 capacitance misses at SS.

The clocks and routing checks of the same run had not finished 38 minutes after
the start, when the session ended; they have no figures here.

The global route's estimate (-2.6 ps) now lies 15 ps from sign-off's setup
figure. On route_07 the gap was about 100 ps.

Full sign-off run
-----------------

``signoff run signoff/msc_slice.toml -j 5 --record`` later ran in full on the
same final database and GDS (5,182 s, 1 h 26 min; figures in
``runs/signoff.csv``). Verdict: **SIGNOFF FAIL**, 15 checks passed (lock, size,
design, placement, coverage, bench, lvs, grid, corners, macros, mutants,
exceptions, constrained, sdc, goals). Failed: gatesim, equiv, rtl, structure,
crossings, routing, power, drc and parasitics. Open: ir, slack, clocks and
electrical.

- **Seven failures have one cause: 166 nets carry an instance's name.** The hold
  stage's port clock trees (``flow/lib/clock_ports.tcl``) name each new buffer
  and its output net alike, ``port_clock_leaf_N`` and ``port_clock_root_N``.
  yosys stops on the final netlist ("Cannot add cell ``\port_clock_leaf_0``
  because a signal with the same name was already created"), so rtl,
  structure, crossings, equiv, power and the final-netlist gate-level run
  ended in errors, and ir, which needs the power run, had no drop figure. In
  the SPEF a node such as ``port_clock_leaf_144:25`` reads as a pin of the
  instance, so parasitics found the 166 nets without parasitics at SS, TT and
  FF. The clock arrivals of the 1,246 registers on those trees, and every
  timing figure of this run that passes through them, were therefore taken
  without the leaf and root wires. The ECO stage's own reading of its
  extraction gave the same warnings (STA-1652).
- **routing** (5 of 7): the route stage's two violations, metal spacing
  against VDD on M4 at (100.688, 260.529) um and on M6 at (100.688, 255.661)
  um.
- **drc** (3 of 4, in 60 of the 297 windows): rule M4.S.1, 2 markers at
  (100.69, 260.52) and (100.69, 260.54) um, the M4 router violation.
- **slack** and **electrical**: as in the partial run above.
- **clocks** (15 of 16): one port register over the bar at SS,
  ``u_tracker.g_entry[74].install_known`` at 50.8 ps from the mean (at most 50).
  route_07 had 176.

Own checks on the same final database
-------------------------------------

- ``make clock_report`` with the final SPEF at every corner (the SPEF has the
  same 166 nets unread):

  ======  ================  ==============  ====================  ================
  corner  clk insertion     register skew   worst port register   macro clock lead
          min/mean/max ps   ps              from the mean, ps     (35 to 65 ps)
  ======  ================  ==============  ====================  ================
  SS      347.6/402.4/473.9 126.3           50.8 (1 over)         13.7 to 124.3,
                                                                  18 of 38 outside
  TT      252.7/294.8/349.2 96.4            34.7                  9.0 to 92.5
                                                                  (not judged)
  FF      199.8/235.5/282.6 82.8            26.1                  6.6 to 75.0
                                                                  (not judged)
  ======  ================  ==============  ====================  ================

  Clock-pin slew at TT: worst 39.9 ps (limit 60). TT and FF: all met.
- ``make scan_shift``: the netlist trace passes on all 17 chains (16,450
  flops, each on one chain), but the simulation did not build: Icarus stops on
  the same names (``'port_clock_root_5' has already been declared``). So the
  shift itself was not simulated on route_09.

The final stage now renames each such net to ``NAME_net``
(``flow/lib/names.tcl``; on this database 166 nets, and a rename onto a name in
use stops the stage, ``flow/trials/names_test.tcl``). The port trees still
create the clash; they are left unchanged until the hold stage runs again.

The 36 ps between the ECO stage's and the final stage's extraction came from
the via resistances: the database carries the fitted, scaled-up values of the
estimate stages (``rc_fitted.tcl``, V1 30.2 Ohm), and the ECO's extraction
session used them, where the final stage and sign-off take the kit's (V1
17.2 Ohm). One net on the worst path had 6,289 Ohm in all against 4,357 Ohm.
``extract.tcl`` now reads the kit's values; on route_09's routed database it
then reads -17.2 ps, hold -8.3 ps and 23 slew misses, sign-off's figures.

Open
----

- The two router violations at the north-east corner.
- Setup on 4 tracker-to-sequencer endpoints, hold at the channel read
  registers (``read_data``, on a port clock tree, to ``middle_data``, behind a
  clock gate) and 23 slew pins at SS.
- The name clash of the port clock trees, at its source in the hold stage.
- The ECO stage with its edits on: see run record route_10.
