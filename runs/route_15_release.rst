Rebuild with the mended RTL and grid, and the last ECO (route_15)
=================================================================

route_15 is ``make gds THREADS=8`` in a fresh clone of commit cb69f11 with an
empty build folder (stages to the ECO), then ``make fix`` and ``make gds`` in the
same clone at commit 50cdfeb, which adds the last ECO stages 5_4_fix and
5_5_shift and changes the final stage to read their database, and then
``make signoff THREADS=8 JOBS=8`` at that commit. Every stage is redone only
when the content of its inputs changes, so the stages up to the ECO were not run
again; the floorplan stage ran again on a comment change in
``flow/lib/power.tcl`` and wrote a database with the same MD5 sum.

It carries the two RTL mends of commit 33bb8e2 (the recent-install buffer
takes every install decision in front, and CTRL and BIAS are written only at
the edge that completes an APB transfer), the grid stage that keeps the VDD and
VSS stacks apart and stops on a short, electrical repair with ``test_mode``
free, the ECO's 10 ps hold margin and the frozen die width.

Verdict: **SIGNOFF PASS**, 28 checks passed and none failed or open (frozen,
antenna, rebuilt, levels, faults and record not applicable). The views of
this run are handed off.

Stages
------

=========================  ========  ============================================
stage                      ended     figures
=========================  ========  ============================================
synthesis, floorplan       17:44     69,541 cells; die 107.676 x 269.190 um,
                                     50.14% starting utilization; no supply
                                     short
placement                  17:53     77,374 cells, +0.6 ps, hold +12.4 ps,
                                     no slew or capacitance miss
clock tree                 18:05     macro clock lead 39.2 to 82.8 ps before
                                     the hold stage's trim
hold stage                 18:33     86,035 cells, setup -0.7 ps, hold +3.3 ps
global route               19:27     86,623 cells, +15.2 ps with the 15 ps
                                     margin, hold +8.3 ps, no overflow, no slew
                                     miss, 54.24% of the resources used
detailed route             21:18     0 violations (41,962 after iteration 0,
                                     13,052 after 1, 11,686 after 2, 1,150
                                     after 3, 0 after 10), 111 min
ECO                        22:48     on its own extraction: setup -11.4 ps,
                                     hold +5.4 ps, 2 slew misses at the start;
                                     7 slew nets mended with 4 buffers, 10
                                     cells resized for setup, 33 hold buffers;
                                     its route of 82 nets ended clean (587
                                     violations after iteration 0); after it,
                                     setup -13.8 ps and hold +10.0 ps on its
                                     own extraction, 86,660 cells
final stage before fix     22:55     setup -0.5 ps at SS, hold +2.2 ps
                                     (see Extraction of the ECO below)
last ECO (5_4_fix)         02:16     setup -0.5 to +3.6 ps (one cell to SLVT),
                                     74 min; 2 slew buffers, 4 nets routed again,
                                     0 violations (499 after iteration 0);
                                     no pin over 300 ps of slew; hold +2.2 ps
shift hold (5_5_shift)     02:29     shift hold at FF +0.3 to +2.2 ps on this
                                     stage's reading, 2 min (one cell to RVT)
final stage and GDS        02:37     86,662 cells, setup +3.6 ps, hold +2.2
                                     ps, SLVT 0.45%
make signoff               03:57     SIGNOFF PASS; views, view checks,
                                     own checks and IR per rail passed
=========================  ========  ============================================

The stages up to global route ran beside CI's function checks and a CI dry
run, so their times are not comparable with route_14's. The detailed router
ran alone and took 111 minutes against route_14's 66, with more violations
after each early iteration (route_14: 35,578 after iteration 0). The ECO's and
the last ECO's routes of a few nets took 25 and about 20 minutes for their
first iteration. Why these routes converge more slowly was not looked into.

The first ``make signoff`` on the final database before the last ECO (sign-off
run of 23:20 to 00:51) read SIGNOFF FAIL: 23 checks passed; lvs, routing and
goals failed only because their pending rows had nothing left to fail under;
slack read setup -0.48 ps at SS in func (one endpoint, ``fill_index[1]`` to
lane 7's ``waddr_in[4]``) and hold -0.16 ps at FF in shift (``apb_presetn``
into its synchronizer); electrical read two scan-enable pins at FF over 320 ps
(324.4 and 320.3 ps, net ``net5640``). Its views, view checks and own checks
all passed, with every one of the 38 macro clock pins 40.8 to 53.6 ps ahead of
the register mean at SS. The last ECO stages were written for these three
misses.

Extraction of the ECO
---------------------

The ECO extracts its database in a session of its own and reads the SPEF back.
The hold stage names each macro clock chain buffer and its output net alike
(``macro_clock_delay_N_M``), and a SPEF node such as ``macro_clock_delay_9_0:3``
is taken for a pin of the instance of that name, so that the 58 chain nets lose
their parasitics when the SPEF is read. The return-line macros' clocks then
arrive early: a session that reads the ECO's database and its SPEF reads setup
-13.8 ps, and the final stage, which renames those nets first
(``flow/lib/names.tcl``), reads -0.5 ps on the same layout, as sign-off does.
Sign-off's parasitics check on the routed database found the same 58 nets. The
ECO stage itself is not changed (a change would redo it); the last ECO stage
renames the nets before it extracts.

Last ECO
--------

``flow/msc_slice/fix.tcl`` (stage 5_4_fix) reads the ECO's database, renames
the nets named as instances, extracts the renamed database in a session of its
own and reads it at SS and FF, with ``scan_en`` free as in the ECO.

- Slew: every pin over 300 ps on that extraction (10 pins on two scan-enable
  nets, ``net5627`` with 27 loads and ``net5640`` with 33) gets a BUFx12f in
  front of the half of its net's loads furthest from the driver, at their
  centre. The ECO's ``repair_design`` had left these nets, since it reads a
  routed net by the global router's estimate.
- Setup: the worst path's LVT cells are tried one at a time as their SLVT twin,
  and the swap that gains most is kept, while hold stays at or above its value
  or zero (``flow/lib/vt_swap.tcl``). One swap, ``place14880`` (BUFx6f, the
  last buffer before lane 7's write address), took setup from -0.48 to +6.87
  ps; the new buffers then left +3.6 ps.
- The two buffers are legalised with every other cell locked, and the four
  nets whose pins changed are routed again (0 violations).

``flow/msc_slice/shift_hold.tcl`` (stage 5_5_shift) reads that database with
the shift constraints and the FF corner alone, and the RVT LEF as a library.
The worst hold path's cells are tried as their slower twin (SLVT to LVT, LVT
to RVT) with a LEF master; ``_113869_`` (INVx1, between ``apb_presetn``'s input
buffer and the synchronizer's first stage) went to RVT, from +0.3 to +2.2 ps on
this stage's reading. Sign-off read the same path at -0.16 ps before the
swap; the 0.47 ps between the two readings was not traced, so the stage's
margin is 1 ps.

A first version ran the shift session inside stage 5_4_fix with both corners
loaded; it stopped with a crash in ``swapMaster`` on an RVT twin that had no
LEF master, after the functional session had written its database. The
functional session keeps its stage, with ``fix_shift.tcl`` still listed among
its inputs and not run, so that its 74 minutes were not spent again.

The extraction subprocess of 5_4_fix writes its log to ``5_4_fix.log``, the
name of the stage's own log, so the stage log lost its middle (the router's
iteration lines); the figures above come from the stage's metrics files and
reports, and from the log while it ran.

Sign-off
--------

``make signoff THREADS=8 JOBS=8`` at commit 50cdfeb, 02:37 to 03:57 (79
minutes), with ``make views``, ``make views-checks``, ``make own-checks`` and
``make ir_rails`` beside or after the sign-off run; every part passed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 82 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  bench        16 of 16 items passed, 204 s
    PASS  crossings    8 of 8 items passed, 240 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 655 s
    PASS  macros       11 of 11 items passed, 1023 s
    PASS  electrical   13 of 13 items passed, 1037 s
    PASS  parasitics   3 of 3 items passed, 1045 s
    PASS  corners      11 of 11 items passed, 1050 s
    PASS  slack        36 of 36 items passed, 1051 s
    PASS  power        4 of 4 items passed, 1459 s
    PASS  ir           2 of 2 items passed, 2037 s
    PASS  gatesim      24 of 24 items passed, 2232 s
    PASS  drc          3 of 3 items passed, 2323 s
    PASS  routing      6 of 6 items passed, 2504 s
    PASS  mutants      2 of 2 items passed, 2806 s
    PASS  rtl          6 of 6 items passed, 2933 s
    PASS  exceptions   3 of 3 items passed, 4733 s
    PASS  clocks       16 of 16 items passed, 4733 s
    PASS  constrained  19 of 19 items passed, 4734 s
    PASS  sdc          23 of 23 items passed, 4738 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       48 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views' manifest notes the tree as dirty with ``runs/signoff.csv``
changed: the sign-off run beside it writes that file (``--record``), which the
views do not read. The figures file is committed with this record.

The views checks passed: the Liberty models within 0.33 ps of the block at
every corner, the pin order on all four edges, and the keep-out on M1 to M9;
each bad case failed. The own checks passed: scan shift through all 17
chains, the clock report, the bus plan, the pin order, the cell census, the
SLVT share, the floorplan check, the four-state reset check and the known
misses (none listed); each bad case failed.

Grid short
----------

The grid stage draws a rail-end or macro stack only in a column where every
shape of the stack keeps the layer's spacing to the other net's supply shapes,
and moves a rail-end stack inward two M7 tracks at a time until it does. It
then counts the places where VDD and VSS shapes touch on M1 to M9 and stops on
any. On route_15's floorplan no stack had to move and the count is 0. At
route_14's die width of 107.892 um, route_15's netlist gives 18 contacts on M7
at x = 71.888 um with route_14's stack placement, route_14's short, and none
with the new one, which moves those 18 stacks (scratch floorplans, not
committed). ``make grid_short_bad`` draws a VSS box over a VDD shape and the
check finds it.

Slew at placement
-----------------

route_14 ended with 20 pins over the 320 ps slew limit at SS, 14 of them the
loads of one INVx1 of the reset bypass (``test_mode`` AND ``rst_n``) at 560 ps.
The functional constraints hold ``test_mode`` at 0, so the net is constant, and
``repair_design`` leaves constant nets alone, while sign-off's electrical check
still counts its slew. The flow now runs its electrical repair with
``test_mode`` free in the placement, global-route and ECO stages, and route_15
has no such miss.

Figures
-------

==============================  ==============================================
item                            route_15 (sign-off and own checks at 50cdfeb)
==============================  ==============================================
setup, func                     +3.6 ps at SS, +167.3 at TT, +234.4 at FF
setup, shift                    +796.9 ps at SS
hold, func                      +2.2 ps at FF, +14.0 at SS, +13.1 at TT
hold, shift                     +1.9 ps at FF, +14.0 at SS, +10.8 at TT
slew                            no pin over 320 ps
IR drop (estimate)              VDD 1.81%, VSS 1.86% (``make ir_rails``)
power (estimate)                130.11 mW, 104.67 of it in the 19 macros
LVS, routing, DRC               clean; DRC in the deck's 60 of 297 windows
cells                           86,662 logic cells, 391 SLVT (0.45%), one
                                RVT; 13,086.7 um2 without fill
utilization                     50.14% at the floorplan; global route used
                                54.24% of its resources, no overflow
clock report                    macro lead 40.6 to 53.6 ps at SS on all 38
                                pins; port registers within 33.1 ps of the
                                mean at SS; clock-pin slew 38.7 ps at TT
bus plan                        every station within 3.2 um of its planned
                                rows; tightest step +58.5 ps (fill ports to
                                the fill register)
mutants, coverage               27 of 30 and 18 of 20; no line or branch
                                uncovered
views checks                    Liberty within 0.33 ps at every corner, pin
                                order, keep-out; each bad case fails
==============================  ==============================================

Worst setup path at SS (func), from sign-off's report: ``fill_index[1]`` to
lane 7's return-line ``waddr_in[4]``, +3.6 ps::

    v fill_index[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)        0.4764
    v place22487/Y (BUFx5_ASAP7_75t_L)                        0.5201
    v _065536_/Y (AND2x4_ASAP7_75t_SL)                        0.6042
    ...
    v _065713_/Y (OR5x1_ASAP7_75t_L)                          0.9537
    v _065749_/Y (OR5x1_ASAP7_75t_SL)                         1.0502
    v _065963_/Y (OR5x1_ASAP7_75t_L)                          1.1253
    v place14881/Y (BUFx6f_ASAP7_75t_L)                       1.1578
    v place14880/Y (BUFx6f_ASAP7_75t_SL)                      1.2234
    v u_return_lines.g_lane[7].u_sram.u_macro/waddr_in[4]

The write address of every lane's return-line macro decodes ``fill_index``
through three OR5 levels, and the macro's clock leads the registers by about
45 ps, so this is the block's critical path; it rests on the macro's
typical-only view and is an estimate. The worst hold paths are the fill
register's write data into lane 7's return-line macro (+2.2 ps at FF) and,
in shift, ``apb_presetn`` into its synchronizer (+1.9 ps at FF).

The layout picture is ``msc_slice_route15_final.png``.
