Trial: clock leaf nets split by location instead of a clock-net repair
=====================================================================

This trial looks for a way to meet the 60 ps clock-pin slew limit at TT without
the skew that the clock-net repair of route_01 brought, and for fewer hold
buffers (register spread at SS
from 110 to 212 ps, hold at the clock-tree stage from -89 to -177 ps). It ran on
the clock-tree database of route_01 and route_02 (``build/msc_slice/4_1_cts.odb``,
before the hold stage), with placement parasitics. It is not part of the flow
yet: the routed database of route_02 still comes from the clock-net repair.

Cause of the slew misses
------------------------

The worst pin at TT, ``u_tracker.g_entry[65].install_way`` at 107 ps, sits on a
leaf net of the tracker entry's static clock gate: one BUFx12f drives 18
registers spread over 17 um by 69 um. Entry 3's gate drives registers from
y = 112 um to y = 256 um. The fields of one tracker entry are placed next to
the lanes that read them, so one gate's registers cover much of the die's
height, and the tree builder gives a gated net with few registers one leaf
buffer.

Two settings that did not help, read with ``make clock_report`` at TT:

- Sink clusters of 12 registers and 20 um (20 and 40 um in the flow): 681 pins
  over 60 ps, the same worst pin at 107.0 ps; register spread at SS 99 ps.
- The clock-net repair with the SLVT and the small LVT buffers barred, so that it
  takes BUFx4 to BUFx24 in LVT: hold at the start of hold repair -207 ps,
  against -177 ps with the repair as it is.

The split
---------

``flow/trials/clock_leaf.tcl`` splits each leaf net whose registers and driver
span more than 40 um (half perimeter): the registers are bisected along the
longer side until each group spans 40 um or less, and each group gets a BUFx8
at its centre. Every register of a split net passes one more buffer, so the
net's own skew is kept. The tree builder's dummy loads (``clkload*``) stay on
the driver. Run by
``IN_ODB=build/msc_slice/4_1_cts.odb OUT_ODB=build/trials/4_1_split.odb openroad -exit -no_init -threads 1 flow/trials/leaf_split.tcl``
and ``make clock_report ODB=build/trials/4_1_split.odb CLOCK_CORNERS="TT SS"``:

.. code-block:: text

    metric before_wns_ps                -32.4
    metric before_hold_wns_ps           -90.7
    leaf_split: 316 nets, 844 buffers
    metric after_cells                  78206
    metric after_wns_ps                 -56.6
    metric after_hold_wns_ps            -94.8
    INFO TT register_skew_clk: 106.6 ps, latest minus earliest register
    MISS TT port_spread_clk: 3303 port registers, worst 57.4 ps from the mean 288.9 ps, bar 50.0 ps, 1 over
    INFO SS register_skew_clk: 137.4 ps, latest minus earliest register
    MISS SS port_spread_clk: 3303 port registers, worst 76.3 ps from the mean 390.4 ps, bar 50.0 ps, 29 over

No clock pin is over 60 ps at TT (679 before the split, 7 after the clock-net
repair in route_01). The register spread at SS is 137 ps, against 212 ps after
the clock-net repair; 29 port registers are over the 50 ps bar at SS, against
475. Hold at the start of hold repair is -94.8 ps, against -177 ps. Setup falls
from -32.4 to -56.6 ps before setup repair, since the split nets' registers
capture one buffer later.

``flow/trials/clock_leaf.tcl`` and ``flow/trials/scan_by_leaf.tcl`` (below)
were later moved to ``flow/lib/``, when the hold stage took up the split and
the ordering by clock leaf.

=====================================  =============  ============  ==========================
on the clock-tree database             pins > 60 ps   spread, SS    port registers > 50 ps, SS
=====================================  =============  ============  ==========================
as built (cts_01 settings)             679            115 ps        not measured
clock-net repair (route_01, at GRT)    7              212 ps        475
leaf nets split (this trial)           0              137 ps        29
=====================================  =============  ============  ==========================

The figures before the split and after the repair come from the route_01 record;
the spread after the repair was read on the globally routed database.

The hold stage of the flow, run on the split database without its clock-net
repair (``flow/msc_slice/hold.tcl`` with that line taken out, 3 threads), ended
as follows, next to route_01's hold stage. ``flow/trials/hold_trial.tcl`` is
that script with its paths taken from the environment; it was committed after
these runs and has not been run again in that form.

.. code-block:: text

    metric cts_cells                    89133      (route_01: 88262)
    metric cts_wns_ps                   -7.2       (route_01: -4.2)
    metric cts_hold_wns_ps              -34.1      (route_01: -105.3)

Hold repair again stopped short of its margin (RSZ-0064), at -34 ps rather
than -105 ps. It added 10,925 cells (10,329 in route_01); its closing message
(RSZ-0032) counts 6,327 here and 161 in route_01, so that message does not
count the cells. ``scripts/hold_buffer_ends.tcl``, which follows each chain of hold buffers to
its end pin, found 8,486 of the trial's 10,926 hold buffers, and 7,718 of
route_01's 10,330, in chains that end at a scan input. The split does not
reduce them: scan links join neighbouring registers that sit on different
leaf buffers. Ordering each chain by clock leaf as well as by place is the
step that should.

Chains ordered by clock leaf
----------------------------

``flow/trials/scan_by_leaf.tcl`` then orders each chain again on the split
database, before the hold stage: the chain keeps its flops, which are grouped
by the clock net at their CLK pin; the groups follow each other in serpentine
order of their centres, and the flops of a group in serpentine order. The
chain still ends on no synchronizer's first stage; buffers left without loads
are removed. The hold stage of the flow (without its clock-net repair, 8
threads) then ran on that database:

.. code-block:: text

    scan_by_leaf: lengths 1023,1023,1023,1024,1023,1024,1023,1024,1023,1024,1023,1024,1023,1024,1023,1024,75, removed 61 buffers
    metric restitch_wns_ps              -90.6
    metric hold_start_wns_ps            -5.8
    metric hold_start_hold_wns_ps       -100.9
    [INFO RSZ-0032] Inserted 6092 hold buffers.
    metric cts_cells                    84264      (route_01: 88262)
    metric cts_wns_ps                   -6.0       (route_01: -4.2)
    metric cts_hold_wns_ps              6.6        (route_01: -105.3)
    hold_buffers 6093 ending_at_SI 1585            (route_01: 10330 and 7718)

Hold repair now ends within its margin, with 6,093 hold buffers rather than
10,330, and only 1,585 of them in chains that end at a scan input. The design
leaves the hold stage with 84,264 cells, 4,000 fewer than route_01. Setup
before repair fell from -56.6 to -90.6 ps (the paths were not read); the
stage's setup repair brought it back to -6.0 ps.

Our scan shift passes on that database's netlist (``write_verilog`` of the
trial's ``4_cts.odb``, then ``METRICS=build/msc_slice/3_place.metrics
scripts/scan_shift.sh``): the trace finds all 16,450 scan flops on exactly one
of the 17 chains, and the Icarus shift of every chain passes, 4,352 bits
checked with no miss (235 s).

What it leaves
--------------

A tracker entry's gate still sits far from most of its registers, clocked
early by the depth of its own subtree, which is what the enable paths of the
clock gates pay for. Cloning each gate next to each group of its registers
would remove both the long leaf nets and most of that early clock; it is the
next step for the clock tree, with this split as the fallback.
