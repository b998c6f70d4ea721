Rebuild with the mended RTL and grid, stopped in the ECO (route_15)
===================================================================

route_15 is ``make gds THREADS=8 JOBS=8`` in a fresh clone of commit cb69f11
with an empty build folder, to be followed by ``make signoff``. It carries the
two RTL mends of commit 33bb8e2 (the recent-install buffer takes every install
decision in front, and CTRL and BIAS are written only at the edge that
completes an APB transfer), the grid stage that keeps the VDD and VSS stacks
apart and stops on a short, electrical repair with ``test_mode`` free, the
ECO's 10 ps hold margin and the frozen die width. The detailed route ended
clean, the ECO ended with setup 13.8 ps short at SS on its own extraction,
and the run was stopped in the final stage so that the work could land. It
has no final database, no views and no full sign-off. A sign-off run of a few
checks on the routed database is below.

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
ECO                        22:45     on its own extraction: setup -11.4 ps,
                                     hold +5.4 ps, 2 slew misses at the start;
                                     7 slew nets mended with 4 buffers, 10
                                     cells resized for setup (+6.4 ps before
                                     its route), 33 hold buffers; its route of
                                     82 nets ended clean (587 violations after
                                     iteration 0, 25 min); after it, setup
                                     -13.8 ps and hold +10.0 ps, 86,660 cells
final stage                stopped   
=========================  ========  ============================================

The stages up to global route ran beside CI's function checks and a CI dry
run, so their times are not comparable with route_14's. The detailed router
ran alone and took 111 minutes against route_14's 66, with more violations
after each early iteration (route_14: 35,578 after iteration 0). The ECO's
route of 82 changed nets also took 25 minutes for its first iteration. Why
these routes converge more slowly was not looked into.

Grid short
----------

The grid stage now draws a rail-end or macro stack only in a column where
every shape of the stack keeps the layer's spacing to the other net's supply
shapes, and moves a rail-end stack inward two M7 tracks at a time until it
does. It then counts the places where VDD and VSS shapes touch on M1 to M9
and stops on any. On route_15's floorplan no stack had to move and the count
is 0.

Two floorplans at route_14's die width of 107.892 um, from route_15's
netlist, show both halves of the change (scratch runs, not committed):

=================================  ===============  ==========================
grid                               stacks moved     VDD-VSS contacts
=================================  ===============  ==========================
route_14's stack placement         not counted      18, all on M7 at
                                                    x = 71.888 um, y from
                                                    82.976 um
route_15's stack placement         18               0
=================================  ===============  ==========================

The 18 contacts are route_14's short, which sign-off found at 71.888,
84.510 um: the rail ends beside the monitor keep-out's east edge fall on the
same M7 column for both nets at that width, and not at the frozen width of
107.676 um. ``make grid_short_bad`` draws a VSS box over a VDD shape and the
check finds it.

Slew
----

route_14 ended with 20 pins over the 320 ps slew limit at SS, 14 of them the
loads of one INVx1 at 560 ps. On route_15's placed design the same net is
``_035743_``: ``_083902_`` (AND2x2 of ``test_mode`` and the buffered
``rst_n``) drives ``_083903_`` (INVx1), whose output has 18 loads, the reset
bypass of the register banks. The functional constraints hold ``test_mode``
at 0, so the net is constant, and ``repair_design`` leaves constant nets
alone, while ``report_check_types`` and sign-off's electrical check still
count its slew::

    func as is: slew 19 cap 0
    _085108_/A1     320.00  526.64 -206.64 (VIOLATED)
    ...
    _083903_/Y      320.00  494.51 -174.51 (VIOLATED)
    repair_design:  final | +0.0% | 0 resized | 0 buffers | 0 nets repaired

With ``test_mode`` free, ``repair_design`` resized one cell and added two
buffers, and no slew miss was left, with setup unchanged. The flow now runs
its electrical repair that way in the placement, global-route and ECO stages
(``repair_electrical``), and route_15's placement and global route have no
slew or capacitance miss. The scan-enable pins that route_14 also counted
were not traced, and whether they are gone shows only at sign-off.

Hold
----

route_14's ECO read +4.1 ps hold at FF where sign-off read -2.0 ps. The ECO
now repairs hold to a 10 ps margin, and on route_15 it inserted 33 hold
buffers to reach +10.0 ps on its own extraction before it was stopped.

Sign-off on the routed database
-------------------------------

While the ECO ran, ``signoff run signoff/msc_slice.toml -j 4 -D stage=5_2_route
--only parasitics,routing,electrical,slack`` read the routed database before
the ECO (19 minutes). Its own lines::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/FF: 2 pins over; worst u_tracker.stage2_hash[8]$_DFF_P_/SE
             0.3244 ns (at most 0.32), u_tracker.g_entry[89].u_static_gate.u_cell/SE 0.3203 ns
        fail slew/shift/FF: the same 2 pins
    FAIL  parasitics   0 of 3 items passed
        fail SS: 58 of 89072 loaded nets have no or partial parasitics (unrouted or open?):
             macro_clock_delay_0_0, macro_clock_delay_0_1, ... and 53 more
    OPEN  slack        34 of 36 items passed
        fail setup/func/SS: -0.011412 ns, fill_index[1]$_SDFF_PP0_/QN to
             u_return_lines.g_lane[7].u_sram.u_macro/waddr_in[1]; 5 of 34886 endpoints miss
        fail hold/shift/FF: -0.000158 ns, apb_presetn to
             u_apb_reset_sync.u_sync.stage_first$_DFF_P_/D; 1 of 34865 endpoints miss

The ECO's setup miss after its route is the same path: ``fill_index[1]``
drives the write address of every lane's return-line macro, -13.8 ps to lane
7 and -8.9 ps to lane 6. The ECO's repair warned ``RSZ-0075 makeBufferedNet
failed for driver fill_index\[1\]$_SDFF_PP0_/QN`` and resized cells instead,
and the reroute of the changed nets took back what the resizing gained. The
register needs a buffer tree or copies near the macros before the ECO, which
route_14's placement gave by chance (+6.2 ps).

The reset-bypass net is gone from the slew misses, and SS and TT have none.
Two scan-enable inputs of tracker cells remain at FF, 0.3 and 4.4 ps over the
320 ps limit (route_14: 20, 24 and 17 pins at SS, TT and FF). The setup miss
of -11.4 ps at SS is the one that the ECO's repair met (+6.4 ps on its own
extraction). The hold miss of 0.16 ps at FF is in the shift mode, from
``apb_presetn`` into its synchronizer. The ECO times only the functional
constraints, where that path is false for hold, so it cannot see this miss.
The parasitics check found 58 nets of the hold stage's macro clock chains
without full parasitics on this database. route_14's final database passed
the same check, and whether the ECO and final stages change this was not
seen. The routing check was also started and had not finished when the
run was stopped.

What was not done
-----------------

No final database, no views, no own checks on a final database and no full
sign-off. The RTL mends are covered by the bench (see the verification
document, section Install decisions and cut-off writes), and CI's function
checks passed on them and on the new bench (CI dry run of commit d737fbd):
all 12 bench runs, coverage at 100% of 822 lines and 281 branches, and
mutants at 27 of 30 and 18 of 20, with 15, 17, 23, 92 and 96 surviving. The
next run is ``make signoff`` from a clean checkout of the current commit.
