Macro clocks trimmed to the lead with delay buffers
===================================================

On route_13 the macro clock pins led the clk register mean by 15.2 to 125.8 ps
at SS on the extracted final database (mean 54.0), and 18 of the 38 pins were
outside 35 to 65 ps. This run moves the macro clocks onto delay buffer chains
trimmed in the hold stage (4_2_hold), on route_13's clock-tree database.

Cause
-----

The clock-tree stage takes the macro clock pins off ``clk``, builds the register
tree, and then gives each macro a BUFx8 beside its clock pins, driven from the
ungated tree net whose arrival comes nearest 50 ps before the register mean.
Within 50 um of a macro there are only a few such nets, and their arrivals are
far apart, so that stage already read leads of 13.3 to 108.8 ps. The return
lines' lanes 0, 1 and 5 came out early and lanes 4, 6 and 7 late. The hold stage
then split the leaf nets and built the port trees, which moved the register mean
from 455.2 to 479.0 ps, and the macros did not follow.

Fix
---

The hold stage now drives each macro's BUFx8 again, after the leaf split and the
port trees (``macro_clocks_trimmed``). The BUFx8 leaves its tree net, and a chain
of BUFx12f is placed at the nearest tree net that arrives early enough for two
buffers or more. The chain's length is set from the measured delays so that it
falls short of the target by less than one buffer. The chains are legalised,
and then the second and third buffers of each chain (the first two in a chain of
two) are resized among six LVT buffers for the remaining few ps. This is the way
the early gated branches were already brought back, with buffers in series, but
here the trim is finer. The tree nets see one buffer input for each macro,
rather than a wire of up to 50 um as before.

The trim reads the leads with the clock report's wire model. On route_13, the
report's estimate on the hold stage's database came 0 to 12 ps under the
extracted leads of the final database for every macro, while the stage's fitted
model came 22 ps over to 10 ps under. A first version trimmed with the fitted
model to 52.5 ps (late arrival). The stage read 49.7 to 55.5 ps, and the clock
report read 18.7 to 54.1 ps, with the predictor tables at 18.7 to 29.5 ps and 8
pins outside. The flow now aims at 47.5 ps late, which is 45 ps without the 5%
derate, to land near 50 ps once extracted.

Results
-------

Run by ``make cts THREADS=4`` (only 4_2_hold ran again) and ``make clock_report
ODB=build/msc_slice/4_cts.odb``, with estimated parasitics. The leads by macro
group come from ``scripts/macro_clock_leads.tcl`` at SS, which reads them as the
clock report does. The route_13 column is the same commands on route_13's
hold-stage database.

.. code-block:: text

        metric hold_clk_register_mean_ps    479.0      (route_13)
    macro_clock u_predictor.u_lookup_table.u_macro from delaynet_20_clk: 3 buffers, first BUFx12f,BUFx3, 368.6 ps, 47.4 ps before the registers
    macro_clock u_write_lines.g_lane\[7\].u_sram.u_macro from delaynet_101_clk: 2 buffers, first BUFx3,BUFx4f, 373.0 ps, 43.0 ps before the registers
    metric hold_macro_clock_lead_min_ps 43.0
    metric hold_macro_clock_lead_max_ps 52.1
    metric hold_clk_register_mean_ps    478.3
    metric hold_clk_register_spread_ps  132.5      (route_13: 131.9)
    metric cts_cells                    85355      (route_13: 85303)
    metric cts_wns_ps                   -0.3       (route_13: -0.1)
    metric cts_hold_wns_ps              2.9        (route_13: 3.6)

.. code-block:: text

        PASS SS macro_clock_lead: 38 pins 36.9 to 45.4 ps before the clk register mean, 41.3 on average
    PASS SS port_spread_clk: 3307 port registers, worst 40.2 ps from the mean 386.2 ps
    PASS TT clock_pin_slew_clk: worst 39.9 ps at u_tracker.entry_hash\[679\]$_DFF_P_/CLK, limit 60.0 ps
    INFO FF macro_clock_lead: 38 pins 23.6 to 29.6 ps before the clk register mean, 27.2 on average
    clock_report SS: all met
    clock_report TT: all met
    clock_report FF: all met

The stage log's lines are at the late arrival with the report's wire model, the
register lines with the fitted one. The clock report read, on the hold stage's
database (ps, SS for the leads):

=================================  ==================  ===================  ==================
figure                             route_13            first version        this run
=================================  ==================  ===================  ==================
predictor tables (4 pins)          35.0 to 52.9        18.7 to 29.5         39.0 to 40.8
return lines (16 pins)             15.2 to 113.7       39.4 to 54.1         40.8 to 43.0
tracker payload (2 pins)           45.8 to 45.9        33.8 to 33.9         42.0 to 42.2
write lines (16 pins)              37.3 to 58.5        34.3 to 39.6         36.9 to 45.4
all 38 pins, mean                  47.5, 17 outside    38.9, 8 outside      41.3, none outside
register skew, SS / TT / FF        99.8 / 77.2 / 66.0  102.5 / 77.2 / 62.7  101.8 / 76.6 / 62.7
insertion mean, SS / TT / FF       386.4 / 285.1 /     386.1 / 284.9 /      386.2 / 285.0 /
                                   229.1               228.9                229.0
port spread, SS / TT / FF          40.0 / 27.7 / 22.3  40.3 / 28.0 / 22.4   40.2 / 27.9 / 22.4
clock pin slew at TT               39.9                39.9                 39.9
stage hold WNS (SS and FF)         +3.6                +3.2                 +2.9
stage setup WNS at SS              -0.1                -0.5                 -0.3
=================================  ==================  ===================  ==================

The register skew at SS is 2.0 ps worse than route_13's (earliest register 345.5
against 341.9 ps, latest 447.3 against 441.7 ps), and better at TT and FF. The
port spread and the clock pin slew are unchanged within 0.5 ps. Hold repair ended
without its RSZ-0064 warning this time, at +2.9 ps. At FF the leads are 23.6 to
29.6 ps, where route_13 had 7.5 to 68.0 ps.

What is left
------------

The figures above are estimates. The extracted leads on the final database are
known only after the next full flow run. On route_13 they came 0 to 12 ps above the
report's estimate, which would put this run's pins at about 37 to 57 ps. The chain
lengths settled in four rounds. The trim only makes a chain slower, so a macro
whose tap turns out late keeps its chain, with a line in the stage log. Only
route_13's clock-tree database was used, and the global route stage, which
repairs hold again, was not run.
