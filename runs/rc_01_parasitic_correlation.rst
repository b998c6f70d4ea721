Global-route estimate against the kit's extraction (rc_01)
==========================================================

route_07's global route read -73.0 ps of setup slack at SS, and the same design
after detailed routing, extracted with the kit's rules, reads -170.4 ps. Every
repair before routing works against the estimate, so this gap is the largest
single reason why setup is missed at sign-off. This analysis compared the two
on route_07's routed database and the ECO stage's SPEF. It first ran as
scratch scripts; they are now in the repository as ``make rc_fit``
(``scripts/rc_fit``), which writes ``flow/msc_slice/rc_fitted.tcl`` from a
routed build. Run on route_07, it wrote that file byte for byte (10 to 12
minutes at 2 threads), and ``make rc_fit_check`` fails on an altered copy.

Causes
------

Wire capacitance is 20% low. Over 84,837 signal nets, the extracted wire
capacitance is 1.20 times what the routed wires give with the platform's layer
values. Two thirds of it is coupling. M7 is the worst layer (0.147 fF/um
against 0.231 fitted), because of the dense buses over the macros.

The resistance of long paths is 26 to 36% low. Per um, the extraction's wire
resistance is lower than the platform's values on M2 to M4 (M2 29.8 against
46.2 ohm/um), and its vias match them (17.6 against 17.2 ohm). But the
detailed router adds many vias that the global route does not have, where M3
runs are stitched with M2 jogs and long paths change layer. The net from
``load_slew3881`` (fanout 61) on the worst path has 80 vias on a 105 um path,
and they carry 1.3 of its 3.4 kOhm. Sink by sink, the extracted
driver-to-sink resistance is 1.26 to 1.36 times the global-route estimate's
above 500 Ohm.

The global route itself moves the figure too. A fresh global route of the
same placement with the flow's settings read -106.5 ps, against the flow's own
-73.0 ps.

Fitted values
-------------

==========  =================  =========  ================  =========
layer       C platform (fF/um) C fitted   R platform (Ohm)  R fitted
==========  =================  =========  ================  =========
M2          0.1845             0.1986     46.2              29.8
M3          0.1540             0.1750     36.3              31.3
M4          0.1894             0.2107     20.3              18.0
M5          0.1716             0.2016     19.3              19.0
M6          0.1761             0.1792     11.9              11.9
M7          0.1470             0.2309     12.5              12.5
==========  =================  =========  ================  =========

R is per um, and the via resistances fit within 4% of the platform's. For the
global-route estimate, a least-squares fit over 210,829 sinks scales wire
resistance by 1.128 and via resistance by 1.722 on top of these values, which
stands in for the router's extra vias.

Worst slack at SS, func mode, on the fresh global route unless stated:

=====================================================  ========  ==========
parasitics                                             WNS (ps)  TNS (ns)
=====================================================  ========  ==========
extracted (the ECO stage's SPEF)                       -170.4    -22.47
flow's own global route, platform values               -73.0     -2.84
platform values                                        -106.5    -3.80
fitted C and R per um                                  -113.3    -8.53
fitted C, wire R x1.128, via R x1.722                  -189.0    -23.25
placement estimate, platform values (routed database)  -28.6     -0.65
placement estimate, fitted                             -128.0    -9.56
=====================================================  ========  ==========

With fitted C and the scaled resistance, the mean endpoint error is -5.3 ps
and the failing endpoints are 15.5 ps pessimistic on average, against 48.5 ps
optimistic with the platform's values.

Not checked
-----------

The FF corner, hold, shift mode, and whether timing repair converges against
these values, and at what area, were not checked. The fit rests on one
database. The placement estimate with fitted values still reads 42 ps short,
because a Steiner estimate does not see detours. The next pass puts the
fitted values into the flow's sessions ahead of placement and judges them at
global route, and the fit's scripts come into the repository with it.

Since then
----------

The fitted values are in the flow from placement to global route (placement,
clock tree, hold and global route stages). The global route is resistance
aware: on route_07's clock-tree database with the fitted values, its first
global route read -130.3 ps, against -167.0 ps without, both without overflow.
The first pass with the fitted values and the pins in placement is route_08
(its own record).
