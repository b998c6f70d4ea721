Ninth placement: bus registers where the bus plan puts them
===========================================================

On route_13 the placer put every register that faces a port next to its edge,
the stations included. The middle station stood at the south edge beside the
channel read register and the upper station at the north edge beside the mesh
response register, so the step between them was 250 um instead of the planned
140. The holding queue stood at y = 229 um, among the return-line macros, and the
request data crossed the die in the step from the queue to the write lines. The
stations had no placement constraint, and timing-driven placement had no
reason to keep them apart, since every step had slack to spare.

The place stage now finds the bus registers by their instance names and spreads
each group over the free sites of a box before global placement (bus plan,
Register positions). The boxes are lane columns for the stations, the queue and
the north registers, and the east columns for the fill and victim registers,
whose bits follow the order of their pins. The registers are held through
global placement and released before legalization. We chose held positions over
fence regions because a fence keeps every other cell out, and the queue's
select logic and the sequencer's control registers need to stand among the
queue registers. No group uses more than 45% of the free sites of its box.

A first trial held only the stations, the queue, and the fill and victim
registers. The mesh request register and the request station then followed the
queue south (mean y = 75.5 um, up to 233 um from their pins), and the placement
came out worse before repair: -63.7 ps and -2.62 ns over 187 endpoints at
detailed placement, +0.3 ps after repair with an SLVT share of 0.07%. A second
trial held both request registers in the north strip as well (-32.4 ps and
-0.40 ns before repair, +1.8 ps after), but the mesh response register, still
free, was pushed partly into the return-line row's channels (mean y = 257.4 um)
and its port step lost 45 ps. The stage now holds the mesh request and response
registers together in the top 12 um of each lane's column, over their
interleaved pins, and the request station in the 10 um below them.

Figures
-------

The route_13 column is that run's own place stage (THREADS=8), the place_09
column this stage at THREADS=4. Slack is at SS with the placement estimate and
ideal clocks. Setup repair stops once no endpoint fails, so the stage's final
WNS lands a little above zero in every run. The figures before repair and the
number of endpoints near zero after it say more.

=================================  =============================  ==============
figure                             route_13                       place_09
=================================  =============================  ==============
cells                              75,811                         76,584
cell area (um2)                    11,727.2                       11,690.0
global placement WNS / TNS         -36.0 / -684.8                 -61.2 / -366.3
after repair_design WNS / TNS      -36.0 / -635.9                 -19.5 / -301.5
detailed placement WNS / TNS       -31.1 / -524.5                 -23.6 / -370.0
endpoints for setup repair         71                             19
setup repair                       9 cells to SLVT, 1 buffer out  1 buffer in
place WNS / TNS (ps)               +1.4 / 0.0                     +0.4 / 0.0
endpoints under 7 ps after repair  25 or more                     3
SLVT share                         0.01%                          0.00%
max slew violations                0                              1 net (8 pins)
=================================  =============================  ==============

``make bus_plan ODB=build/msc_slice/3_place.odb`` on both databases gives
these station positions (mean y in um, and in parentheses the distance from
the planned range).

===========================  ===========  =============  ===========  ========================
station                      planned y    route_13       place_09     off lane (before, after)
===========================  ===========  =============  ===========  ========================
channel read register        5.0          4.1 (0.9)      4.4 (0.6)    19, 1
middle station               57.8-67.8    9.2 (48.5)     61.8 (0)     18, 0
upper station                198.4-208.4  257.8 (49.4)   203.3 (0)    15, 0
mesh response register       264.2        261.3 (2.9)    262.4 (1.8)  10, 0
mesh request register        264.2        264.5 (0.3)    262.3 (1.9)  52, 0
request station              246.4-256.4  260.0 (3.6)    251.4 (0)    65, 0
holding queue                51.8-70.8    229.2 (158.5)  61.7 (0)     244, 0
channel write-data register  5.0          7.5 (2.5)      9.3 (4.3)    7, 11
fill register                208.4-255.4  235.0 (0)      230.3 (0)    east columns
victim register              12.8-51.8    28.3 (0)       24.4 (0)     east columns
===========================  ===========  =============  ===========  ========================

The bus steps at placement, worst setup slack in ps and bit length in um
(mean / max):

=============================================  ================  ================
step                                           route_13          place_09
=============================================  ================  ================
channel read register to middle station        834.9, 6 / 21     768.1, 60 / 72
middle station to upper station                504.2, 250 / 262  641.8, 145 / 156
upper station to mesh response register        812.3, 4 / 27     763.4, 63 / 71
mesh response register to mesh_rsp_data ports  364.7, 8 / 22     362.9, 11 / 23
mesh_req_wdata ports to mesh request register  457.2, 6 / 19     453.0, 11 / 22
request station to holding queue               762.5, 32 / 75    625.5, 194 / 205
holding queue to write-line wdata_in           568.9             696.9
mem_fill_data ports to fill register           270.2, 37 / 114   333.0, 19 / 37
victim register to mem_req_data ports          166.6, 59 / 108   170.2, 38 / 64
=============================================  ================  ================

Every step keeps at least 170 ps at placement. Before repair the worst paths
run from the command metadata to the sequencer's victim tag gates, which were
also within 7 ps of zero on route_13 after repair (from a copy of the stage
with a path report after detailed placement, whose figures were the same):

.. code-block:: text

    -23.6  command_metadata[2]$_DFF_P_/QN (98.7,71.5) -> u_sequencer.g_victim_tag[13].u_tag_gate.u_cell/ENA (57.9,11.6)
    -23.2  command_metadata[2]$_DFF_P_/QN (98.7,71.5) -> u_sequencer.g_victim_tag[14].u_tag_gate.u_cell/ENA (58.4,12.2)

After repair the worst endpoints are these:

.. code-block:: text

    0.4  u_tracker.g_entry[53].live$_SDFFE_PP0P_/QN (34.2,208.2) -> u_sequencer.owed_slots[4]$_SDFF_PP0_/D (51.2,59.4)
    3.5  u_tracker.g_entry[53].live$_SDFFE_PP0P_/QN (34.2,208.2) -> u_sequencer.owed_slots[7]$_SDFF_PP0_/D (51.4,55.9)
    6.9  s4_valid$_SDFF_PP0_/QN (51.3,70.5) -> s4_index[4]$_DFF_P_/D (68.0,48.9)

A global route of the placed database (``flow/trials/grt_trial.tcl``, 30
congestion iterations, 4 threads) ended without overflow after 7 extra
iterations, at 48.74% of the resources and 1,304,927 um of wire. The second
trial's database gave nearly the same (48.70%, 9 extra iterations).

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              399969        208867           52.22%             0 /  0 /  0
    M3              783121        522950           66.78%             0 /  0 /  0
    M4              708624        284407           40.14%             0 /  0 /  0
    M5              782097        475998           60.86%             0 /  0 /  0
    M6              678412        121788           17.95%             0 /  0 /  0
    M7              681598        352013           51.65%             0 /  0 /  0
    Total          4033821       1966023           48.74%             0 /  0 /  0

The picture runs/msc_slice_place09.png is place_09 (``make place_image``,
flops dark blue). The queue and middle station show as the even band above the
write-line row, and the north registers as the regular pattern along the north
edge.

Open
----

- The positions and slack on the routed design, at SS with the final
  extraction, wait for the next full run. The bus plan's Measured figures are
  still those of route_13.
- One net breaks the slew limit at placement: the output of _083563_, an
  INVx1 with 8 loads spread over 70 um near the west edge, at 390 ps against
  320 ps. It came up in the second trial too (361 ps) and not on route_13, and
  repair_design in the stage left it. Run again on the placed database,
  repair_design finds no net to repair while report_check_types still lists
  the 9 pins, and we did not find why. The global-route
  stage's repair_design should fix it, which is unchecked.
- The global route above is of the placed database, before the clock tree
  and the hold stage. The same trial was not run on route_13's placement for
  comparison.
