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
each macro's M4 supply stripes. They are at most two cuts wide and stand in
16 fixed columns, one VDD and one VSS column over each lane's macros. Each
column takes 3 tracks of M3 and 2 tracks of M5 and of M7 over the full
height. The via pads also cut the M4 and M6 tracks that they meet, about one
track in four at each column, and long horizontal routes stay off those
tracks. Over the keep-out the columns are interrupted, because no via may
reach M1 to M5 there.

.. csv-table:: Vertical tracks across the 97.2 um width
   :header: "Layer", "Tracks", "Taken by stacks", "Left", "Left per lane column"
   :widths: 10, 12, 18, 12, 20

   M3, "2,700", 48, "2,652", 331
   M5, "2,025", 32, "1,993", 249
   M7, "1,518", 32, "1,486", 185
   "M5 and M7", "3,543", 64, "3,479", 434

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
   "request write data south", "512 and 3 control", "mesh request register (y 238) to the write-data queue (y 39 to 58) and the write lines", "M5, M7, M3 at ends", "none", "y 195 and 120, and y 70 and 92 in lanes 4 and 5", "partly M7, rest steps on M6"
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
no station. The request data is registered at the north edge and reaches the
write-data queue about 190 um away in one cycle, about 140 ps on M5 at SS.
The install data leaves a return-line macro about 240 ps after the clock in
the derated typical view, travels about 215 um in about 160 ps and is
registered at the south edge. With its selection and setup the path takes
about 450 ps of the 1,000 ps cycle. That figure rests on the typical-only SRAM
view and is an estimate.

Keep-out feedthrough
--------------------

The keep-out spans x 51.1 to 66.1 um, which is 9.65 um of lane 4's column and
5.35 um of lane 5's. If the lanes were spread evenly, 207 x (9.65 + 5.35) /
12.15 = 255 wires would run through it. Over the keep-out only M7 runs
vertically, and its 15 um hold 234 tracks. The two stack columns of lane 4
pass above and below it and take 4 of them, which leaves 230. At a routable density of 70% that is about
160 wires.

Lanes 4 and 5 therefore cross the keep-out partly on M7 and step the rest
aside. About 160 wires cross on M7. They are the hit data of the two lanes
that lies over the keep-out (about 80 wires), the control, and request data up
to that number. Each has a repeater within 5 um below and above, so that no
wire runs more than about 25 um without one. The other wires of
the two lanes leave M5 and M7 on M6 between y 64 and 73 and come back between
y 89 and 98. They move into the parts of lanes 4 and 5 beside the keep-out
(x 48.6 to 51.1 and 66.1 to 72.9) and into lanes 3 and 6. Those parts hold
about 230 wires at 70% beside the 160 over the keep-out. The two lanes need
414, so about 25 wires move into lanes 3 and 6, whose columns then run at
about 51% of their M5 and M7 tracks. Each step takes about 6 um of M6 height
for 95 wires at the 0.064 um pitch, within the 9 um strips on either side.

Routed figures
--------------

The station positions, the repeater positions and the worst setup slack of
each bus at SS are measured on the routed design and will be added to this
document beside the planned figures above.
