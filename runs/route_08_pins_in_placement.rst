Placement with the pins and the fitted wire estimates (route_08)
================================================================

route_08 is the first pass with the flow as it now stands from placement to
global route: the global placement is timing driven and sees the pins (it ran
with ``-skip_io`` up to route_07, which leaves the pins out and turns the
timing-driven mode off), every stage from placement to global route uses the
wire estimates fitted to the kit's extraction (run record rc_01), and the
global route is resistance aware. Synthesis and floorplan are route_07's
(69,073 cells, 107.676 x 269.190 um, 49.95%). It stopped in global routing
with overflow, so it has no route.

.. image:: msc_slice_route08_place.png
   :width: 160

Placement
---------

================================  ==========================  ==========================
figure                            route_07 (platform values)  route_08 (fitted values)
================================  ==========================  ==========================
cells after placement             74,891                      75,811
cell area (um2)                   12,138                      11,727
setup WNS at placement (ps)       -47.3                       +1.4 (TNS 0)
================================  ==========================  ==========================

The placement took about 10 minutes at 4 and at 8 threads, and both thread
counts gave the same placement (75,811 cells, 11,727.2 um2, +1.4 ps). The
port registers now sit beside their pins: the mesh request register at the
north edge (y about 264 um) instead of 35 um from the south edge. The bus
plan's stations still do not follow the plan: on the placed database
(``make bus_plan``) the middle station lies at y about 9 um, beside the
channel read register, and the upper station at about 258 um, a step of about
250 um against the planned 140. The picture shows dense bands along the north
and south edges, where the port registers of the mesh and channel buses sit.

Clock tree and hold stages
--------------------------

The clock tree stage (4 threads) read -0.8 ps after its repair, with an
insertion delay of 459.3 ps, a register spread of 108.7 ps, a macro clock lead
of 13.3 to 108.8 ps and 38 delayed gates. Its two branches over the
north-east corner, where the fill, response and request registers sit, drive
280 and 420 registers at a mean of 516.1 and 518.7 ps, against 445.0 to
498.4 ps for the other fourteen and 474.2 ps for all registers
(``flow/trials/clock_probe.tcl`` and a scratch branch listing on the clock
tree database). Each of these two nets drives 16 and 22 leaf buffers over
about 60 um. The fill data registers are clocked at 472.0 to 544.5 ps.

Against the port budgets, which start at the registers' mean arrival with a
minimum delay of 0, the late fill registers miss hold, and the hold stage put
about four hold buffers on each ``mem_fill_data`` input. Setup after the hold
stage read -116.9 ps. Reading the constraints again after the parasitics did
not change the hold figures.

Global route
------------

The first global route ended with an overflow of 8,184 after 50 congestion
iterations (M6 2,321, M4 2,199, M5 1,262, M3 1,032, M2 834, M7 536) in
51 minutes, with a WNS of -641.7 ps. The overflow lies at the north edge near
x 95 to 104 um and y 242 to 263 um, on the nets of ``mem_fill_data``, the fill
register, ``mesh_rsp_data`` and the request and response data. The run was
stopped in the repair that follows; there is no detailed route.

Trials on the same placement
----------------------------

``flow/trials/place_trial.tcl`` repeats the placement stage and then routes
the placed database globally with the clock nets left out (4 threads each):

=========================================  ========  ========  ===========
placement                                  overflow  WNS (ps)  usage (%)
=========================================  ========  ========  ===========
as in the flow                             0         -22.9     45.74
with ``-routability_driven``               0         -42.7     45.72
with ``-routability_driven``,              crashed   --        --
``-routability_use_grt``
=========================================  ========  ========  ===========

The placed database routes without overflow, so the overflow of route_08
comes after placement. The
routability mode inflated the cells by only 0.39%, since its estimate found no
congestion to speak of (final weighted congestion 1.09). With the global-route
estimate for routability, OpenROAD stopped on signal 8 in the detailed
placement of a buffer that the timing repair inserted (``Opendp::pointOffMacro``);
that is a fault of the tool, and the option is not used. A target density below
0.60 is not possible: the placer reports 0.60 as the lowest uniform density
for the free area.

A first global route of the clock tree database, before the hold stage
(``flow/trials/grt_trial.tcl``, resistance aware, 4 threads), ended without
overflow: 78,143 cells, 49.26% of the resources used (M6 21.9%), WNS -33.5 ps,
TNS -1.02 ns, hold -100.7 ps. The overflow of route_08 therefore comes from
the hold stage, which splits long clock leaves, stitches the chains again by
clock leaf and adds the hold buffers, the fill inputs' among them.

The same clock tree stage at 8 threads gives a different tree, whose latest
branch averages 479.9 ps. A trial that delays the last branches above the
leaves toward the latest one (``flow/trials/branch_delay.tcl``, 6 branches, 1
to 3 buffers each) left the register spread at 108.5 ps, since most of the
spread lies within the branches. It is not in the flow.

Open
----

- Fix the hold stage so that its database routes without overflow, judged at
  global route before any detailed routing: the clock tree database before it
  routes clean.
- Clock the fill registers no later than the mean, so that their input hold
  needs no buffer chains, and bring the port registers within the spread.
- The stations of the bus plan are still where the placer puts them.
