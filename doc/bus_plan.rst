Bus plan
========

Three 512-bit buses run the height of the slice. The hit data goes north from
the channel's read register to the mesh response register. The request write
data goes south from the mesh request register to the write lines. The install
data goes south from the return lines to the channel's write-data register.
With about 120 control wires that also run most of the height, that is about
1,650 vertical wires, and they thread the two macro rows and the middle band
with the monitor keep-out in it. Two more 512-bit buses run across the slice.
The fill comes in on the upper east edge and goes to the return lines and the
north register, and the victims go from the write lines to the lower east
edge.

This is the first plan, made from the floorplan estimate in the
specification (97.2 x 243.0 um, macro rows at y 11 to 39 and 204 to 232, the
keep-out at x 51.1 to 66.1 and y 73.5 to 88.5). Every length and position
here is a planned figure. The measured station positions and the worst slack
of each bus will be added from the routed design.

Lanes
-----

Every 512-bit path is cut into eight 64-bit lanes, and lane i keeps one column
of 12.15 um from its south pins to its north pins. The write-line macro and the
return-line macro of lane i sit in that column, and so do the channel and mesh
port registers of its bits. The macros are mirrored in pairs (lanes 0 and 1,
2 and 3, 4 and 5, 6 and 7), so that the M4 pins of both macros of a pair face
one shared channel between them. A lane's bits therefore never cross another
lane's column except at the keep-out and on the east buses.

Layers
------

The kit's technology LEF gives these pitches and widths.

.. csv-table::
   :header: "Layer", "Direction", "Pitch (um)", "Width (um)", "Use"
   :widths: 8, 12, 12, 12, 56

   M3, vertical, 0.036, 0.018, "bus ends, from the edge registers and macro pin channels to M5"
   M4, horizontal, 0.048, 0.024, "east and west pins, local routing, blocked over macros"
   M5, vertical, 0.048, 0.024, "vertical buses, north and south pins"
   M6, horizontal, 0.064, 0.032, "east buses over the macro rows, steps at the keep-out, east and west pins"
   M7, vertical, 0.064, 0.032, "vertical buses, the keep-out crossing, north and south pins"
   M8, horizontal, 0.080, 0.040, "power straps only"
   M9, vertical, 0.080, 0.040, "power straps only"

The macros block M1 to M4 over their whole area, so a vertical bus crosses a
macro row on M5 and M7 only. The keep-out blocks M1 to M5, so there only M6
and M7 are left, and of those only M7 runs vertically.

Tracks
------

The grid's via stacks run from the M9 straps down to the cell rails and to
each macro's M4 supply stripes. They stand in 44 fixed columns, one under each
M9 strap, 2.4 um apart, which is five columns to a lane. The plan had 16, but
the static IR estimates of the placed design needed the closer strap pitch.
Each column takes up to 3 tracks of M3 and 2 tracks of M5 and of M7 over the
full height. The via pads also cut the M4 and M6 tracks that they meet, about
one track in four at each column, and long horizontal routes stay off those
tracks. Over the keep-out the columns are interrupted, because no via may
reach M1 to M5 there.

Over the macros the grid also joins each macro's M4 supply stripes to the M8
straps above them, at five points on every stripe (specification, section
Power grid). That gives each macro ten stack columns, each taking one M7
track and one or two M5 tracks over the macro only. The global route of the
placed design saw 0.4% fewer M7 and 0.6% fewer M6 resources than with the
earlier grid, and no overflow (run record pdn_01).

.. csv-table:: Vertical tracks across the 97.2 um width, 40 stack columns
   :header: "Layer", "Tracks", "Taken by stacks", "Left", "Left per lane column"
   :widths: 10, 12, 18, 12, 20

   M3, "2,700", 120, "2,580", 322
   M5, "2,025", 80, "1,945", 243
   M7, "1,518", 80, "1,438", 179
   "M5 and M7", "3,543", 160, "3,383", 422

A lane column carries 64 wires of each of the three vertical buses, 192 in
all, and about 15 control wires, so it needs about 207 of its 434 tracks on M5
and M7, or 48%. The rest is left for local routing in the middle band. M3
is not counted for the buses, because it is blocked over the macros.

.. csv-table:: Horizontal tracks for the east buses
   :header: "Region", "Height (um)", "M4 left", "M6 left", "Demand at the east end"
   :widths: 24, 12, 12, 12, 24

   "south, y 0 to 50 (victim out)", 50, 344, 586, "512 data and 56 control"
   "north, y 193 to 243 (fill in)", 50, 344, 586, "512 data and 20 control"

Each region counts M6 over its full 50 um and M4 only off the macro row, in
both cases less the quarter cut by the via pads. A lane's 64 bits leave the
east bus at its own column, so the demand falls from its full value at the
east edge to 64 at lane 0. At the east edge it is 61% of the 930 tracks left.

Repeaters
---------

We size the repeater pitch with ``BUFx4`` in LVT at SS, where its delay grows
by about 1.3 ps per fF of load from about 33 ps unloaded. M5 has 19.3 ohm and
0.172 fF per um, and M7 has 12.5 ohm and 0.147 fF per um. A stage of length L
then takes about

* 32.7 + 0.223 L + 0.00126 L^2 ps on M5,
* 32.7 + 0.191 L + 0.00070 L^2 ps on M7.

The delay per um is lowest at about 160 um on M5 and 220 um on M7, but the
slew at the far end then reaches about 150 ps. We choose a pitch of at most
80 um on M5 and 110 um on M7, which keeps the slew under about 70 ps and
costs 17% and 15% of delay over the lowest. A bus then moves at about
0.73 ps/um on M5 and 0.57 ps/um on M7, so the full height of 243 um takes
about 180 ps on M5 at SS.

Repeaters stand only where cells may be placed. No repeater sits over a
macro row (28 um each) or in the keep-out (15 um), so every bus has a
repeater or a register within 5 um below and above each of them.

Buses
-----

.. csv-table::
   :header: "Bus", "Width", "From and to", "Layers", "Stations", "Repeaters", "At the keep-out"
   :widths: 12, 10, 22, 12, 18, 12, 14

   "hit data north", "512, and 16 metadata bits to the middle band", "channel read register (y 5) to mesh response register (y 238)", "M5, M7, M3 at ends", "middle y 45 to 55, upper y 185 to 195", "y 120, and y 70 and 92 in lanes 4 and 5", "crosses on M7"
   "request write data south", "512 and 3 control", "mesh request register (y 238) to the write-data queue (y 39 to 58) and the write lines", "M5, M7, M3 at ends", "request station, at the north edge", "y 195 and 120, and y 70 and 92 in lanes 4 and 5", "partly M7, rest steps on M6"
   "install data south", "512", "return-line read (y 204 to 232) to channel write-data register (y 5)", "M5, M7, M3 at ends", "none", "y 195, 120 and 42, and y 70 and 92 in lanes 4 and 5", "steps on M6"
   "fill in", "512 and 20 control", "upper east pins to the fill register, the return-line write and the north output register", "M6, M4 off the macros", "none", "one at mid-width", "not crossed"
   "victim out", "512 and 56 control", "write-line read to the lower east pins", "M6, M4 off the macros", "none", "one at mid-width", "not crossed"
   "control", "about 120", "tracker and sequencer (middle band) to both edges", "M5, M7", "the stage registers", "80 um on M5, 110 um on M7", "crosses on M7"

The hit data has two stations between its port registers, in the channels
between the macro rows and never on a macro. The middle station stands in
the strip just above the write-line row, and the upper station, which takes
the tag compare result, just below the return-line row. The three steps are
then about 45 um, 140 um and 45 um long. The long middle step takes about
100 ps of wire at SS, which leaves the rest of the cycle for the flop, the
setup and the 30 ps uncertainty. We put the stations beside the rows, rather
than evenly spaced, so that the centre of the middle band stays free for the
tracker and the sequencer.

The request write data and the install data have no fixed latency and need
no station between the edges. The request data is registered at the north
edge, in the mesh request register and then the request station, and reaches
the write-data queue about 190 um away in one cycle, about 140 ps on M5 at SS.
The install data leaves a return-line macro about 240 ps after the clock in
the derated typical view, travels about 215 um in about 160 ps and is
registered at the south edge. With its selection and setup the path takes
about 450 ps of the 1,000 ps cycle. That figure rests on the typical-only SRAM
view and is an estimate.

Register positions
------------------

The floorplan as built is 107.7 x 269.2 um, with the write-line row at y 23.8
to 51.8 um and the return-line row at y 217.4 to 245.4 um. The positions of
the estimate carry over as offsets. A port register keeps its distance from
its die edge, and a station keeps its distance from the macro row beside it.
Every register of lane i stands in column i (x from 1.08 + 13.19 i um, 13.19 um
wide), except the fill and victim registers, which serve the east buses.

.. csv-table:: Register positions, y in um
   :header: "Register", "Bus", "On the estimate", "Offset", "As built", "Columns"
   :widths: 18, 14, 12, 26, 14, 16

   "channel read register", "hit data north", "y 5", "5 above the south edge", "5.0", "own lane"
   "middle station", "hit data north", "y 45 to 55", "6 to 16 above the write-line row", "57.8 to 67.8", "own lane"
   "upper station", "hit data north", "y 185 to 195", "9 to 19 below the return-line row", "198.4 to 208.4", "own lane"
   "mesh response register", "hit data north", "y 238", "5 below the north edge", "264.2", "own lane"
   "mesh request register", "request write data south", "y 238", "5 below the north edge", "264.2", "own lane"
   "request station", "request write data south", "not planned", "1 to 11 above the return-line row", "246.4 to 256.4", "own lane"
   "holding queue", "request write data south", "y 39 to 58", "0 to 19 above the write-line row", "51.8 to 70.8", "own lane"
   "channel write-data register", "install data south", "y 5", "5 above the south edge", "5.0", "own lane"
   "fill register", "fill in", "not planned", "9 below to 10 above the return-line row", "208.4 to 255.4", "lanes 6 and 7"
   "victim register", "victim out", "not planned", "11 below the write-line row to its top", "12.8 to 51.8", "lanes 5 to 7"

The first plan gave the port registers as offsets from the macro rows. On the
estimate that was the same as 5 um from the die edge, but as built the rows
stand 23.8 um from the edges, and the port registers belong at their pins.
Their port steps are among the tightest of their buses (135 ps for the mesh
request data on route_13), so the plan now measures them from the die edge.

The request station, the fill register and the victim register are in the RTL
but were not in the first plan. The request station stands just below the
mesh request and response registers, so that the request data is registered at
the north edge and crosses to the holding queue in one step, as planned. Placed
freely, the request registers followed the queue south, and the mesh request
register then stood 195 um from its pins on average. The fill and victim
registers stand in the east columns at the height of their pin groups, each bit
in the order of its pin, since the port step was the tightest of either bus on
route_13 (33.4 ps and 89.5 ps, with bit lengths of up to 114 um and 108 um). The install station is left to the
placer, which keeps it beside the write-line row.

The place stage finds each group by its instance names and spreads it evenly
over the free sites of its box before global placement. In the strip above
the write-line row, a bit's three queue slots and its middle-station register
stand side by side, since the write-line data selects one of them. The mesh
request and response registers share the top 12 um of each column, over their
interleaved pins. The registers are held through global placement, which places the other cells
round them, and are then released, so that legalization and timing repair
can still move them by a few sites. The boxes use at most 45% of their free
sites, and the select logic, the repeaters and the control registers of the
sequencer stand between the registers. We hold the registers rather than
fence them in regions, because a fence keeps every other cell out,
repair buffers included, and the queue's select logic needs to stand among
its registers.

Keep-out feedthrough
--------------------

The keep-out spans x 51.1 to 66.1 um, which is 9.65 um of lane 4's column and
5.35 um of lane 5's. If the lanes were spread evenly, 207 x (9.65 + 5.35) /
12.15 = 255 wires would run through it. Over the keep-out only M7 runs
vertically, and its 15 um hold 234 tracks. The six stack columns that run
above and below it take 12 of them, which leaves 222. At a routable density
of 70% that is about 155 wires.

Lanes 4 and 5 therefore cross the keep-out partly on M7 and step the rest
aside. About 155 wires cross on M7. They are the hit data of the two lanes
that lies over the keep-out (about 80 wires), the control, and request data up
to that number. Each has a repeater within 5 um below and above, so that no
wire runs more than about 25 um without one. The other wires of
the two lanes leave M5 and M7 on M6 between y 64 and 73 and come back between
y 89 and 98. They move into the parts of lanes 4 and 5 beside the keep-out
(x 48.6 to 51.1 and 66.1 to 72.9) and into lanes 3 and 6. Those parts hold
about 230 wires at 70% beside the 155 over the keep-out. The two lanes need
414, so about 30 wires move into lanes 3 and 6, whose columns then run at
about 53% of their M5 and M7 tracks. Each step takes about 6 um of M6 height
for 95 wires at the 0.064 um pitch, within the 9 um strips on either side.

Measured figures
----------------

``make bus_plan`` measures the stations and the worst setup slack of each bus
step on a database. The tables below come from the final database of run
route_14, with the final stage's extraction at SS, on a clean detailed route.
Steps that start or end at a macro rest on its typical-only view.

The place stage holds the stations, the holding queue and the fill and victim
registers at the positions given under Register positions, and the routed
design keeps them there. Every station's mean position is within 2.7 um of the
plan (the channel write-data register, 7.7 um from the south edge against
5.0), and the step between the two hit-path stations is 142 um against the
planned 140. Every step has positive setup slack at SS. The tightest is the
fill input from the ``mem_fill_data`` pins, at +28.2 ps, and then the victim
output to the ``mem_req_data`` pins, at +97.0 ps. The install station has no
planned position yet and sits at a mean of y = 19.5 um. On route_13, before
the stations were held, the hit-path step was 250 um and the holding queue sat
at y = 229 um.

.. code-block:: text

    .. Generated by scripts/bus_plan.tcl (make bus_plan) from 6_final.odb at SS, func.sdc, SPEF 6_final.spef, propagated clocks.

    Stations. Positions in um are instance centres, and off lane counts the bits outside their lane column.
    Off plan is the distance of the mean y from the planned range.
    The planned y is the bus plan's figure on its estimated outline, then the same offset from the macro rows or die edge as built
    (write lines 23.8 to 51.8, return lines 217.9 to 245.9).

    ========================  ===========================  ====  ======  ======  =============  ==============  ========  ================  =================  ========
    Bus                       Station                      Bits  Mean x  Mean y  x range        y range         Off lane  Planned y (plan)  Planned y (built)  Off plan
    ========================  ===========================  ====  ======  ======  =============  ==============  ========  ================  =================  ========
    hit data north            channel read register        512   53.1    4.3     1.9 to 105.2   1.2 to 33.3     2         y 5               5.0                0.7
    hit data north            middle station               512   53.3    61.8    1.9 to 105.7   52.8 to 70.6    0         y 45 to 55        57.8 to 67.8       0.0
    hit data north            upper station                512   53.5    203.8   1.9 to 105.7   198.9 to 208.8  0         y 185 to 195      198.9 to 208.9     0.0
    hit data north            mesh response register       512   53.4    262.9   1.9 to 105.7   257.2 to 268.5  0         y 238             264.7              1.8
    request write data south  mesh request register        512   53.5    262.8   1.9 to 105.1   257.2 to 268.5  0         y 238             264.7              1.9
    request write data south  request station              512   53.5    251.9   1.9 to 105.7   247.2 to 256.9  0         not planned       246.9 to 256.9     0.0
    request write data south  holding queue                1536  53.6    61.7    1.9 to 105.7   52.0 to 70.6    0         y 39 to 58        51.8 to 70.8       0.0
    install data south        install station              512   54.1    19.5    9.4 to 98.5    9.3 to 46.3     34        none              -                  -
    install data south        channel write-data register  512   54.0    7.7     5.1 to 100.7   1.8 to 18.8     6         y 5               5.0                2.7
    fill in                   fill register                512   92.8    230.8   81.1 to 105.7  209.1 to 255.6  450       not planned       208.9 to 255.9     0.0
    victim out                victim register              512   85.0    24.5    67.9 to 105.7  12.6 to 51.4    452       not planned       12.8 to 51.8       0.0
    ========================  ===========================  ====  ======  ======  =============  ==============  ========  ================  =================  ========

    Steps. Worst setup slack in ps, and the bit length in um from source to destination (mean / max, Manhattan).

    ========================  ===================================================  =====  ====================================================  =========  ==============  ================================
    Bus                       Step                                                 Slack  Worst endpoint                                        Length     Planned length  Note
    ========================  ===================================================  =====  ====================================================  =========  ==============  ================================
    hit data north            chan_rd_data ports to channel read register          308.4  read_data[397]$_DFF_P_/D                              5 / 33     -
    hit data north            channel read register to middle station              541.4  u_data_path.middle_data[90]$_DFF_P_/D                 60 / 72    45
    hit data north            middle station to upper station                      480.6  response_data[130]$_DFF_P_/D                          146 / 156  140
    hit data north            upper station to mesh response register              665.7  mesh_rsp_data[445]$_DFF_P_/D                          63 / 71    45
    hit data north            mesh response register to mesh_rsp_data ports        362.9  mesh_rsp_data[227]                                    11 / 23    -
    request write data south  mesh_req_wdata ports to mesh request register        184.0  request_data[257]$_DFF_P_/D                           11 / 22    -
    request write data south  mesh request register to request station             609.9  u_data_path.station_data[464]$_DFF_P_/D               15 / 22    -
    request write data south  request station to holding queue                     536.9  u_data_path.g_slot[1].data[280]$_DFF_P_/D             194 / 206  -
    request write data south  holding queue to write-line wdata_in                 429.1  u_write_lines.g_lane[3].u_sram.u_macro/wdata_in[0]    -          -               estimate, typical-only SRAM view
    install data south        return-line rdata_out to install station             346.0  install_data[164]$_DFF_P_/D                           -          -               estimate, typical-only SRAM view
    install data south        write-line rdata_out to install station              654.4  install_data[378]$_DFF_P_/D                           -          -               estimate, typical-only SRAM view
    install data south        install station to channel write-data register       595.7  chan_cmd_wdata[150]$_DFF_P_/D                         14 / 46    -
    install data south        channel write-data register to chan_cmd_wdata ports  448.2  chan_cmd_wdata[498]                                   10 / 27    -
    fill in                   mem_fill_data ports to fill register                 28.2   fill_data[299]$_DFF_P_/D                              20 / 37    -
    fill in                   fill register to return-line wdata_in                491.9  u_return_lines.g_lane[3].u_sram.u_macro/wdata_in[13]  -          -               estimate, typical-only SRAM view
    fill in                   fill register to upper station                       512.4  response_data[432]$_DFF_P_/D                          68 / 110   -
    victim out                write-line rdata_out to install station              654.4  install_data[378]$_DFF_P_/D                           -          -               estimate, typical-only SRAM view
    victim out                install station to victim register                   570.6  mem_req_data[150]$_DFF_P_/D                           43 / 103   -
    victim out                victim register to mem_req_data ports                97.0   mem_req_data[260]                                     39 / 64    -
    ========================  ===================================================  =====  ====================================================  =========  ==============  ================================

    Worst setup slack per bus, in ps.

    ========================  =====  =============================================  ================================
    Bus                       Slack  At step                                        Note
    ========================  =====  =============================================  ================================
    hit data north            308.4  chan_rd_data ports to channel read register
    request write data south  184.0  mesh_req_wdata ports to mesh request register
    install data south        346.0  return-line rdata_out to install station       estimate, typical-only SRAM view
    fill in                   28.2   mem_fill_data ports to fill register
    victim out                97.0   victim register to mem_req_data ports
    ========================  =====  =============================================  ================================
