A clean detailed route and its sign-off (route_07)
==================================================

route_07 is the flow of commit aef3618, with the clock tree's double-spacing
rules taken off in the clock stage (``runs/route_06_grid_rules.rst``). Its
first route stage ran the router's first iteration only. With 34,048
violations left after 24 minutes, we ran the route stage again from the same
global route with a bound of 15 iterations (``ROUTE_END_ITERATION``, now the
make file's default), 14 threads as always.

Detailed route
--------------

The router converged by itself and stopped at iteration 5 with no violation:

.. code-block:: text

    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:03:09, elapsed time = 01:39:09, memory = 28736.46 (MB), peak = 34615.16 (MB)
    metric route_violations             0

=========  ==========  ============
iteration  violations  elapsed time
=========  ==========  ============
0          34,048      28 min 11 s
1          7,030       33 min 07 s
2          5,689       23 min 18 s
3          315         11 min 32 s
4          3           2 min 46 s
5          0           8 s
=========  ==========  ============

The count after iteration 0 is the first pass's exactly, so the router
repeats at 14 threads. The route has 1,261,348 um of wire (M3 329,722 um, M5
298,854 um, M7 235,948 um, M4 196,554 um, M2 117,526 um, M6 82,742 um) and
1,081,664 vias. The stack columns that held 38% of the first iteration's
violations did not stop the router, so the grid stays as it is.

ECO stage
---------

The ECO stage then read the routed database with the kit's extraction:

.. code-block:: text

    metric eco_start_wns_ps             -170.4
    metric eco_start_tns_ps             -22468.4
    metric eco_start_hold_wns_ps        -3.3
    metric eco_route_violations_before  0
    metric eco_start_electrical_misses  263

Global route had read -73.0 ps for the same design, so the estimate that the
placement, clock and global-route repairs work against is about 100 ps more
optimistic than the extraction. Setup repair in the ECO session took the worst
slack to -86.1 ps (873 cells resized, 742 of them to another threshold
voltage, and 42 buffers), and hold repair added 54 buffers. 1,021 cells were
new or resized and 2,305 nets lost their wires. The router's first iteration
over them then counted 1,753,478 violations at 40% of the die and 2,846,971 at
70%, with the session at 44.7 GB, so the stage was stopped after 22 minutes.
Why is not known. The extraction at the start of the stage had taken the
router's patches off every wire (see below), which may be part of it. Until
that is understood, the ECO stage makes no edits
(``eco_edits`` in ``flow/msc_slice/eco.tcl``) and writes the routed database
with its extracted timing. The final database is therefore the route stage's,
with fill.

Sign-off
--------

The final database and GDS were copied into the build folder that the
configuration names, and ``make signoff-run JOBS=6`` ran the full sign-off on
them: SIGNOFF OPEN, 21 checks passed, routing, ir, drc, lvs, slack, clocks
and electrical open (1 h 34 min at 6 jobs). By class:

=============  ===================================================================
check          route_07 (full run)
=============  ===================================================================
routing        no short and no open; Min_Area 18,032 (M2 14,286), Corner_Spacing
               12,079 (M3 6,760, M4 3,703), 25 end-of-line and spacing
               markers (route_04: 60,489 in 46 of 50 items)
drc            6 rules in 60 of 297 windows: V1.M2.EN.2 16,061, M3.S.6 1,376,
               M2.S.6 249, V1.S.3 6, M4.S.2 2, M2.S.2 1; 8 database wires
               missing from the GDS (route_04: 26,666 markers in 24 items)
lvs            6 of 7 items: no short, open or port miss; the same 8 wires
               (route_04: 1,778 shorts)
slack          func SS setup -170.4 ps, 689 endpoints, TNS -22.47 ns; TT +27.0,
               FF +127.1; shift SS +642.3, TT +782.8, FF +853.1; hold -1.8,
               -2.3 and -2.5 ps at SS, TT and FF in both modes (1, 1, 6
               endpoints, all from ``scan_in[0]``)
electrical     SS 239 slew and 12 capacitance pins, TT 8 and 12, FF 13 and 12
clocks         port registers over 50 ps: 176, 158, 91 at SS, TT, FF, worst
               109.7 ps
ir             VDD 9.16%, VSS 7.44%, at macros; cells 4.06% and 2.69%, 125
               cells over 3% on VDD
=============  ===================================================================

The grid's own rules on M8, V8 and M9 pass, so the rail stacks of route_06
are right in the GDS. V1.M2.EN.2, M3.S.6 and M2.S.6 came in nearly the same
numbers on route_04's dirty route. They are gone once the router's patches
are kept (below). The eight missing wires are 3 nm stubs with no end
extension beside a via, as in::

    NEW M2 ( 59949 2241 ) ( 60597 * ) VIA23 ( * 2220 ) VIA34 ( 60885 * ) VIA34 ( * 2205 ) VIA23 ( 60990 * ) ( 60993 * 0 )

The worst setup path at SS (sign-off's ``timing/func/SS/setup.rpt``, cut):

.. code-block:: text

    Startpoint: u_sequencer.p2_unit$_SDFF_PP0_
    Endpoint: response_data[335]$_DFF_P_
         2    1.8974    0.0371    0.0735    0.5145 ^ u_sequencer.p2_unit$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         2   17.3082    0.1021    0.0489    0.6453 ^ _062353_/Y (OA21x2_ASAP7_75t_SL)
        32   23.0250    0.0262    0.0180    0.8253 v _062361_/Y (INVx11_ASAP7_75t_SL)
        61   58.5497    0.0207    0.0386    0.8639 v load_slew3881/Y (BUFx24_ASAP7_75t_SL)
         2   27.4752    0.0309    0.1307    0.9947 v wire3874/Y (BUFx16f_ASAP7_75t_SL)
        41   38.1789    0.0186    0.0378    1.1135 v wire3872/Y (BUFx24_ASAP7_75t_SL)
         1    6.5737    0.0452    0.1365    1.2500 v _063648_/Y (OA211x2_ASAP7_75t_SL)
         1   46.4978    0.0198    0.0400    1.2901 v wire3852/Y (BUFx12_ASAP7_75t_SL)
         1    5.9486    0.0425    0.1757    1.4658 v _063649_/Y (AO21x2_ASAP7_75t_SL)
                                            1.4678   data arrival time
                                           -0.1704   slack (VIOLATED)

The select from the sequencer's second stage fans out to about 300 loads
over the die, and its long nets carry many router vias, which the estimate
before routing does not see (``runs/rc_01_parasitic_correlation.rst``).

The hand-off views were written from this database (``make views``), and our
own checks ran on it (``make own-checks``): scan shift passes through all 17
chains of the final netlist and fails on a broken chain, and ``make
clock_report`` gives TT clock-pin slew 53.9 ps (met), SS
insertion 324.3, 401.5 and 511.1 ps (minimum, mean, maximum) with a register
skew of 186.8 ps, the same port-register figures as sign-off, and 18 of the 38
macro clock pins outside 35 to 65 ps of lead. The bus plan's measured figures
(bus plan, Measured figures) now come from this route. The layout picture is
``runs/msc_slice_route07_final.png``. The floorplan check on the final
database passed every item up to the layer settings, and its pass over the
wires of 88,130 nets had not ended after 1 h 50 min, so it has no verdict
here, nor have the checks that ``make own-checks`` runs after it.

A detailed route of the unchanged routed database from its stored guides, in
a session of its own at 8 threads, found no violation over 70% of the die in 15 minutes and then stopped
with DRT-1231 on a macro pin that it could not reach
(``u_return_lines.g_lane[5].u_sram.u_macro/rdata_out[18]``), a net that
nobody had touched. So the router does not by itself break a routed
database. What differs in the ECO stage is the
in-session incremental global route, and the next ECO will write its
database and guides and route them in a session of its own.

The comment on the iteration bound in ``flow/msc_slice/drt.tcl`` was
corrected after this run, so a rebuild from the repository runs the route
stage again; at 14 threads it repeats exactly.


The router's patches
--------------------

Sign-off noted that no wire of the final database had a patch, and its
routing check found 18,032 wires under the minimum area. The route stage's
database has 155,458 patch rectangles (its DEF), and the final DEF had none.
The ECO stage extracts parasitics on the routed database and wrote that same
database afterwards, and the extraction takes the patches off. The ECO stage
now writes the database before it extracts, when its edits are off, and
route_07's ECO, final and GDS stages were run again (155,458 patches in the
final DEF, timing unchanged). On that GDS:

=============  ====================================================
check          route_07 with patches (``signoff run --only``)
=============  ====================================================
lvs            passes: no short, open or port miss, and no database
               wire missing from the GDS (the 3 nm stubs are inside
               their patches)
drc            passes in 60 of 297 windows (36,425 markers in the
               20 rules that stock blocks break too are not judged)
routing        passes in the full run below
=============  ====================================================

The full run (``make signoff-run JOBS=5``, 1 h 26 min) was repeated on the
final database with the patches. Routing, DRC and LVS pass there, so the
18,032 Min_Area and the 12,079 Corner_Spacing markers of the first run went
with the lost patches. The verdict is SIGNOFF FAIL only because the pending
row for routing had nothing left to hold; the row is removed. 23 checks
pass, and ir, slack, clocks and electrical stay open with the same figures
as the first run (same netlist and placement):

.. code-block:: text

    FAIL  routing      6 of 7 items passed, 3112 s
            fail pending/*: nothing fails under the pending row msc_slice:routing: remove the row
    PASS  drc          3 of 3 items passed, 3740 s
    OPEN  slack        29 of 36 items passed, 1243 s
            fail setup/func/SS: -0.17037 ns (at least 0), u_sequencer.p2_unit$_SDFF_PP0_/QN to response_data[335]$_DFF_P_/D
    SIGNOFF FAIL msc_slice (not signed off): 23 passed; failed: routing; open: ir, slack, clocks, electrical

The views were written again from this database. Our own checks, the bus
plan figures and the clock report above come from the first final database,
which has the same netlist and placement without the patches.

Open
----

- Setup at SS (-170.4 ps), the hold misses on the scan input path, and the
  slew and capacitance misses wait for an ECO that works. The next ECO will
  repair in one session, write the database and its guides, and route in a
  session of its own; nets that stop the router with DRT-1231 lose their
  wires too.
- The estimate before routing is about 100 ps too optimistic
  (``runs/rc_01_parasitic_correlation.rst``).

