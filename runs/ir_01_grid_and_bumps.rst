Static IR estimate at placement: grid and bump model
====================================================

The estimate runs on the placed database at the typical corner (flow/msc_slice/ir.tcl, make place_ir).
Cell power comes from a 20% toggle rate at the inputs, propagated, with the clocks as constrained and
no clock tree yet; each 64x64 macro takes 2 mW and each 128x64 macro 3 mW. M8 and M9 get the
resistances of the kit's extraction rules (8.4e-3 and 8.9e-3), since the platform gives them none.
The figures are estimates: the macros' views are typical only and the activity is assumed.

First estimate
--------------

On the second placement, with M8 straps 0.4 um wide every 5.4 um per net and M9 straps 1.6 um wide
every 6.4 um, and each rail's bumps on its own 50 um grid (VSS half a pitch north of VDD):

.. code-block:: text

    Net              : VDD
    Worstcase IR drop: 2.63e-01 V
    Percentage drop  : 37.56 %
    Net              : VSS
    Worstcase IR drop: 1.03e-01 V

The worst points were the 128x64 macros at the east edge and the cells on the rows just below them.
Two causes showed up. The east edge lies 25 to 30 um from the nearest bump column, and only the thin
M8 straps carried current sideways to it. And the solver ties each macro to the nearest cell rail and
draws the whole macro current there: write_pg_spice shows no terminal node on the macros' M4 supply
stripes, although 44 two-cut stacks reach each of them. A macro with no current at all still reads a
53 mV drop at its terminal in that model.

Fixes
-----

M8 now has a strap on every third rail of each net, 0.4 um wide and three rows from the other net's
strap (about half of M8 covered), which keeps room for the stacks of the rails in between. The macros
are reported apart from the standard cells. Then, on the third placement, the grid was rebuilt in a
scratch session for each variant below:

====================================================  =========  =========  ==========  ==========
variant (drop in mV)                                  VDD cells  VSS cells  VDD macro   VSS macro
====================================================  =========  =========  ==========  ==========
M9 1.6 um every 6.4 um, per-rail 50 um bump grids     34.7       33.8       72.2        76.9
M9 2.0 um every 6.4 um (two cuts needed, not legal)   29.9       26.6       63.2        66.9
M9 1.6 um every 6.4 um, 35 um checkerboard            24.8       24.2       61.3        61.7
M9 1.6 um every 4.8 um, 35 um checkerboard            22.1       24.3       57.9        52.2
the same, macro current left out                      18.1       16.9       n/a         n/a
====================================================  =========  =========  ==========  ==========

A 35 um array with VDD and VSS in a checkerboard keeps each rail's bumps 50 um apart on the diagonal,
as the plan's pitch says, and puts both rails near the north and south register bands; the per-rail
grids left one of those bands up to 40 um from the nearest bump of one rail. The grid now has M9
every 4.8 um. M9 stays at 1.6 um, because above 1.805 um the single-cut stacks break the deck's
minimum-cut rule.

Estimate on the current placement
---------------------------------

On place_06 (M9 every 4.8 um, checkerboard bumps), with 99.7 mW in the cells and 41 mW in the macros:

====  ===========================  ===================================
rail  standard cells, worst drop   macro terminals (solver's model)
====  ===========================  ===================================
VDD   24.4 mV, 3.49%               60.4 mV, 8.62%
VSS   11.7 mV, 1.67%               50.4 mV, 7.20%
====  ===========================  ===================================

VDD misses the 3% limit at the cells; the cell power rose from 77 mW (place_04) to 99.7 mW with this
RTL revision, most of it combinational switching (37 mW) under the assumed activity. On place_08
(98.3 mW in the cells) the cells read 26.4 mV (3.77%) on VDD and 16.9 mV (2.41%) on VSS, the macro
terminals 8.74% and 7.10%. The worst VDD cells sit at the east edge beside the 128x64 macros, where
the solver also draws those macros' current, so part of that figure is the solver's model.

What remains open
-----------------

- The bump array, its pitch and its alignment with the slice are assumed; the package plan must state them.
- The macro terminals read 7 to 8% because of the solver's model, not the grid. Their real drop needs a
  model that spreads each macro's current over its stacks; the figure with macro current left out
  bounds the cells from below.
- The cell power (73 to 100 mW) is two to two and a half times the plan's estimate of 40 mW, and the
  total about 140 mW against 80 mW. The workload's activity will replace the assumed 20%.
- The feed points (layer M9, x, y) that this estimate used are written for sign-off's [power] sources
  by make place_ir.
