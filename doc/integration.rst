Integration notes
=================

``msc_slice`` is handed to chip integration as one flat hard block, placed 32
times on the die, once beside each stacked-DRAM channel controller. It abuts
the channel controller on its south edge and the mesh stop on its north edge,
and its east edge faces the backing-memory path. Its outline is a rectangle of
107.676 x 269.190 um (28,985 um2), fixed at RTL freeze. It is the outline at
which the synthesized RTL fills 50% of the core with cells and macros, as the
floorplan of run place_08 measured (49.95%).

Views
-----

The views handed off are those of run route_15, written by ``make views`` in
that run's ``make signoff`` at commit 50cdfeb, whose manifest names run
``main-50cdfeb`` and RTL commit 33bb8e2 (run record route_15 in ``runs/``,
SIGNOFF PASS). ``make views``
writes the hand-off views into ``build/msc_slice/views/`` from the final
database and its GDS, so that every view describes the same layout.
The target fails when a view is missing, empty or lacks its leading statement.
``manifest.txt`` names the run (``RUN_NAME``, by default the branch and the
short commit) and the commit that the views were built from. When the
working tree differs from that commit, the manifest says so and lists the
files that differ. It then lists each view with its MD5 sum and the command
that wrote it.

.. csv-table::
   :header: "View", "File", "Source"
   :widths: 14, 30, 56

   GDS, ``msc_slice.gds``, "the final GDS, streamed with the kit's layer map; the register-file macros have no layout in the kit and stay empty cells"
   LEF, ``msc_slice.lef``, "``write_abstract_lef -bloat_occupied_layers``, with the obstructions on M1 to M5 split round the monitor keep-out. It holds the outline, signal pins on M4 to M7 and supply pins on M9, and every layer in use is obstructed over the outline, save M1 to M5 over the keep-out"
   netlist, ``msc_slice.v``, "``write_verilog`` without tap and fill cells, 17 scan chains stitched, macros as instances"
   netlist with supplies, ``msc_slice.pg.v``, "``write_verilog -include_pwr_gnd``, every cell"
   SPEF, "``msc_slice_SS.spef``, ``_TT``, ``_FF``", "one ``extract_parasitics`` run with the kit's rule file"
   Liberty, "``msc_slice_SS.lib``, ``_TT``, ``_FF``", "``write_timing_model``, functional mode, one session a corner with that corner's SPEF, with the late clock-to-output measured at the ports"
   Liberty for hold, "``msc_slice_SS_min.lib``, ``_TT``, ``_FF``", "the same session's model with the early clock-to-output"
   SDC, "``msc_slice_func.sdc``, ``msc_slice_shift.sdc``", "``write_sdc`` of each mode after the tree, read at SS"

Each Liberty model is written in a session of its own, with only that
corner's libraries loaded, because with several corners loaded every model
takes the slow corner's clock-to-output. The models come from the functional
constraints without their ``set_driving_cell`` line, since
``write_timing_model`` would otherwise add the port driver's delay to every
arc. The kit has one set of extraction rules, which sign-off also uses at
every corner, so the three SPEF files are the same and the corners differ only
in their cell libraries. The SRAM macros have a typical view only, which every
corner uses, so figures that involve them are estimates.

The timing model covers the functional mode alone. Ports that no register
reads, tied ports, ``scan_en`` and ``test_mode`` carry no arc, and the resets
have a setup arc only. The arcs are nominal at their corner, because
``write_timing_model`` leaves out derates and clock uncertainty, so the chip
applies its own. The model has no power data, lists VDD and VSS as plain
inputs, and gives the cells' area rather than the outline's.

Clock-to-output tables
~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` ends each clock-to-output arc at the output buffer.
Its table starts from the arrival at the buffer's pin and follows the
buffer's own Liberty table over the load index, and the capacitance of the
wire to the port is given to the model's output pin, which a parent adds to
its load. The wire's capacitance is thus counted, but its resistance is lost.
At TT, with 10 fF on ``chan_cmd_wdata[100]``, the buffer's pin rises at
377.4 ps and the port at 384.9 ps. The tool's table holds 377.4 ps at
11.52 fF, and a parent in OpenROAD reads it at 14.73 fF, the 10 fF and the
pin's 4.73 fF, as 382.7 ps. The command has no option that changes this: it
takes only ``-library_name``, ``-cell_name`` and ``-scene``.

The views session therefore measures the output tables itself, after
``write_timing_model`` and in the same session
(``flow/msc_slice/views_port_tables.tcl``). It puts each load of the model's
index on every output in turn and reads the SPEF again, since a load set
after the parasitics does not reach a net's reduced model. At each load it
takes the late and the early arrival and slew at every port, without
derates. The late figures replace the clock-to-output and transition tables
of ``msc_slice_<corner>.lib``, the early ones those of
``msc_slice_<corner>_min.lib``, and both models give their output pins no
capacitance, since the wire is now inside the tables. The tool's own model
stays beside the views as ``liberty_<corner>.model``. The measurement adds
4.5 to 6.5 minutes to each corner's session, which took 438, 431 and 531 s at
SS, TT and FF on route_13's final database, against 161, 145 and 144 s for
the tool's model alone.

A parent reads the early model for its hold checks with
``read_liberty -min``, next to the late model with ``-max``, both for the same
corner. The two differ only in their output tables, so either gives the
setup and hold arcs of the inputs. We give the hold side as a model and not
as one figure because the early clock-to-output lies below the late one by a
different amount at each port, up to 29.3 ps at SS (``mesh_req_ready``),
and one figure would either grant some ports a margin that is not there or
take from the others a margin that is. On a test top with route_13's TT pair,
OpenROAD timed the rise of ``chan_cmd_wdata[100]`` into 10 fF at 384.9 ps
late and 369.5 ps early, where the block itself gives 384.9 and 369.5 ps.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Three checks hold the views to the layout and to these notes. Each is seen to
fail on a bad input, and ``make views-checks`` runs all three.

.. csv-table::
   :header: "Target", "Checks", "Bad input that must fail"
   :widths: 22, 48, 30

   ``make liberty_check``, "each corner's late and early Liberty model against the block's own timing at its ports, on the final database with that corner's SPEF, one session a corner", "``make liberty_check_bad``: the SS model with the setup arc of ``mesh_req_wdata[5]`` moved by 10 ps, and the late SS model given as the early one"
   ``make pin_check``, "the LEF's pins, the netlist's ports and the pin order of section Pins", "``make pin_check_bad``: a LEF in which ``mem_req_data[100]`` and ``mem_req_data[101]`` trade places"
   ``make keepout_check``, "the LEF leaves the monitor keep-out open on M1 to M5 and closed elsewhere, and M6 to M9 cover it (section Monitor keep-out)", "``make keepout_check_bad``: a LEF with the M3 and M6 obstructions swapped"

``make liberty_check`` times the block in OpenROAD with the same conditions
as the models: no derates or uncertainty, ideal input edges at time 0, zero
port delays and a 10 fF load on every output. From the worst slack through
each port edge it takes the setup and hold time of every input and the late
and early clock-to-output of every output. It compares the late model with
the late figures and the early model with the early clock-to-output and the
same input figures. An output table is read as a parent reads it, at 10 fF
plus the capacitance that the model gives the pin. An arc on one side only
is a miss, as is any difference above the bound.

The bound is 2 ps. The chip closes the paths between the slice and its
neighbours on these models, and the margin on those paths (the 30 ps setup
and 8 ps hold uncertainty of the core clock) belongs to the clocks, not to
our models. We therefore allow the models a small error only, a quarter of
the hold uncertainty. Reading the output tables between their load points
takes a fraction of it, because the tables are linear between the points and
the port's arrival is not quite.

The handed-off models of route_15 pass the check at every corner (``make
views`` and ``make liberty_check`` in that run's ``make signoff``):

.. csv-table:: Largest output difference against the block, route_15
   :header: "Corner", "Measured late model", "Measured early model", "Check time"
   :widths: 10, 30, 30, 10

   SS, "+0.33 ps, mean 0.02 ps", "+0.33 ps, mean 0.02 ps", 106 s
   TT, "+0.33 ps, mean 0.01 ps", "+0.33 ps, mean 0.01 ps", 104 s
   FF, "+0.32 ps, mean 0.01 ps", "+0.32 ps, mean 0.01 ps", 103 s

The largest difference is at the fall of ``mem_req_tag[0]`` at every corner,
and none of the 3,406 output arcs, 3,340 setup arcs and 3,336 hold arcs of a
model lies over the bound. The tool's own models (``liberty_<corner>.model``)
were not checked on route_15. On route_13 they failed the check at every
corner, late by up to -3.14 ps at SS (59 outputs over 2 ps) and, read for
hold, up to +28.67 ps (all 3,406 outputs over), which is why the views carry
the measured tables. Read at 10 fF without the pin's capacitance, as the check
first did, route_13's tool models looked up to 14.57, 10.11 and 7.57 ps early
at SS, TT and FF. The measured models give their pins no capacitance, so both
readings agree on them.

``make liberty_check_bad`` moves one setup arc of the SS model by 10 ps, and
the check fails on that arc, as it must. Given the late SS model as the early
one, it fails on the early clock-to-output of all 3,406 output arcs, on
route_15 by up to 27.92 ps (the rise of ``mesh_rsp_data[306]``).

``make pin_check`` passed on route_15's views, with 3,500 signal pins in the
LEF and as many port bits in the netlist, and ``make pin_check_bad`` fails on
the traded pins. It runs in under a second. What it holds equal is given in
section Pin order as built.

Clocks
------

``clk`` is the 1.0 GHz core clock and ``apb_pclk`` the 100 MHz APB clock,
asynchronous to it. Each reaches the block at its own pin on the west edge,
and the block builds its own clock trees behind them. In the scan shift mode
both run at 100 MHz from the same pins, with ``scan_en`` and ``test_mode``
held at 1 and ``rst_n`` held high, and the block has no test clock mux. The
shift constraints hold ``rst_n`` at 1, so the tester must not pulse it while
shifting.

The port budgets count from the mean arrival of each clock at the block's
port registers, which is the pin's arrival plus the insertion delay below.
They assume that the chip clocks the neighbours' port registers at that same
moment, so any skew that the chip leaves between the two trees comes out of
the neighbour's share of the budget. Inside the block, every port register
lies within 5% of the period (50 ps for ``clk``) of its clock's mean, at
every corner. The figures are from ``make clock_report`` on the final
database of route_15 with its SPEF.

.. csv-table:: Insertion from the clock pin to the registers, route_15
   :header: "Corner", "``clk`` min, mean, max (ps)", "``clk`` register skew", "``clk`` port registers, worst from the mean", "``apb_pclk`` min, mean, max (ps)", "``apb_pclk`` port registers, worst from the mean"
   :widths: 8, 18, 12, 16, 18, 16

   SS, "349.8, 382.9, 431.0", 81.2 ps, 33.1 ps, "143.6, 149.5, 155.2", 5.9 ps
   TT, "257.2, 280.2, 322.3", 65.1 ps, 23.0 ps, "102.3, 107.0, 111.1", 4.6 ps
   FF, "205.9, 223.3, 265.8", 59.9 ps, 17.4 ps, "79.7, 83.8, 87.1", 3.9 ps

The 38 macro clock pins lead the register mean by 40.6 to 53.6 ps at SS, 28.7
to 40.2 ps at TT and 22.1 to 33.1 ps at FF (same run and check).

The Liberty models carry this insertion in their arcs, so a chip that times
on them needs no figure from this table. The table is for a chip that
budgets its paths by hand. Each port is timed with a ``BUFx4`` driver and a
10 fF load.

.. csv-table::
   :header: "Edge", "Ports", "Input and output delay"
   :widths: 12, 30, 30

   north, ``mesh_*``, 450 ps
   south, ``chan_*``, 350 ps
   east, ``mem_*``, 550 ps
   west, ``apb_*``, "5 ns"
   every edge, "every port in ``shift``", "5 ns"

The hold side of every budget is 0 ps. An input may change at the mean
clock arrival, and no output changes before it.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB side. Both are
asynchronous and active low, and each goes through its own synchronizer
inside the block. Each must be held low for at least 3 cycles of its own
clock. A domain's ports are in reset from the fourth rising edge of its
clock after the reset falls until the fourth after it rises, and while they
are in reset no port of that domain accepts a transfer. The chip must reset
the mesh stop, the channel controller and the backing-memory path with the
same ``rst_n`` as the slice, because credits and tags cannot be recovered
otherwise.

.. csv-table::
   :header: "Reset alone", "Clears", "Keeps", "Afterwards"
   :widths: 14, 34, 22, 30

   ``rst_n``, "Every request in flight, without a response. The tracker, the line buffers, the credits, the counters and the port state. The predictor tables and the recent-install buffer are cleared in the 128 cycles after the reset.", "The APB registers. The cache content in the channel.", "The APB side sends the configuration again. ``mesh_req_ready`` rises no earlier than 128 cycles after the reset, once the tables are clear, the configuration has arrived and ``ENABLE`` is 1."
   ``apb_presetn``, "``CTRL`` and ``BIAS``, back to their reset values. A counter read in progress.", "The core, its requests and its counters.", "The default configuration reaches the core within 16 ``apb_pclk`` cycles after the reset, and ``ENABLE`` = 0 then holds ``mesh_req_ready`` low. Requests already accepted complete."

A write whose response had not left when ``rst_n`` fell may or may not have
taken effect. An APB counter read while the core is in reset completes at
once with ``apb_pslverr`` set. The exact behaviour at the ports is given in
the interface specification, section Resets.

Pins
----

The pin placement follows the lanes. The 512-bit data of each edge is cut
into eight 64-bit lanes, lane i holding bits 64i to 64i + 63, and the lanes
run west to east in order, each in its own 13.19 um column (an eighth of the
core width). The table below
gives the planned order. The pins are placed at the floorplan and do not move
after it, and the order as built follows in the next section.

.. csv-table::
   :header: "Edge", "Layers", "Span", "Planned order"
   :widths: 10, 12, 26, 52

   north, "M5, M7", "about 60 um, centred", "``mesh_req_wdata`` and ``mesh_rsp_data`` interleaved within each lane, lanes 0 to 7 west to east. Request and response control between lanes 3 and 4."
   south, "M5, M7", "about 66 um, centred", "``chan_cmd_wdata`` and ``chan_rd_data`` bits 0 to 511 interleaved within each lane, lanes 0 to 7 west to east. Bits 512 to 575, the command fields and the credit between lanes 3 and 4."
   east, "M4, M6", "about 50 um, centred on the return-line row", "``mem_fill_*``, data in bit order from south to north, valid, ready and tag at the south end"
   east, "M4, M6", "about 50 um, centred on the write-line row", "``mem_req_*``, data in bit order from south to north, valid, ready, victim, address and tag at the north end"
   west, "M4, M6", "about 7 um at mid-height", "``clk``, ``rst_n``, ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``"

The channel controller and the mesh stop should take their pins in the same
lane order, so that no lane crosses another at the abutment.

Pin order as built
~~~~~~~~~~~~~~~~~~

The tables are written by ``make pin_order`` from the database. Coordinates
are the pin centres along the edge, from the block's south-west corner. In
an interleaved row the two buses alternate pin by pin, starting with the
first.

``make pin_check`` holds the views to these tables. On each edge, the LEF's
signal pins sorted by their centres (west to east, or south to north) must
be exactly the pins that the rows name, in the same order. Each row's first
and last centre must match the LEF within 0.006 um, and its layers must be
the pin layers of the LEF. The netlist's ports, taken bit by bit, must be the
same set as the LEF's signal pins with the same directions, and the LEF's
only supply pins must be VDD and VSS. The order of the netlist's port list is
not compared, because it has no bearing on the layout.

.. Generated by scripts/pin_order.tcl from 6_final.odb (make pin_order). Do not edit by hand.

.. csv-table:: North edge, west to east (1,085 pins)
   :header: "Pins", "Signals, bits in placed order", "From (um)", "To (um)", "Layers"
   :widths: 8, 56, 12, 12, 12

   128, "``mesh_req_wdata[0:63]`` and ``mesh_rsp_data[0:63]``, interleaved", 1.12, 14.22, "M5, M7"
   128, "``mesh_req_wdata[64:127]`` and ``mesh_rsp_data[64:127]``, interleaved", 14.32, 27.41, "M5, M7"
   128, "``mesh_req_wdata[128:191]`` and ``mesh_rsp_data[128:191]``, interleaved", 27.52, 39.12, "M5, M7"
   1, "``mesh_req_valid``", 39.23, 39.23, "M5"
   1, "``mesh_req_ready``", 39.31, 39.31, "M7"
   2, "``mesh_req_opcode[0:1]``", 39.42, 39.50, "M5, M7"
   12, "``mesh_req_addr[0:11]``", 39.61, 40.59, "M5, M7"
   128, "``mesh_req_wdata[192:255]`` and ``mesh_rsp_data[192:255]``, interleaved", 40.72, 52.30, "M5, M7"
   23, "``mesh_req_addr[12:34]``", 52.43, 54.44, "M5, M7"
   9, "``mesh_req_id[0:8]``", 54.54, 55.25, "M5, M7"
   128, "``mesh_req_wdata[256:319]`` and ``mesh_rsp_data[256:319]``, interleaved", 55.36, 66.96, "M5, M7"
   1, "``mesh_req_id[9]``", 67.07, 67.07, "M5"
   1, "``mesh_rsp_valid``", 67.15, 67.15, "M7"
   1, "``mesh_rsp_write``", 67.26, 67.26, "M5"
   10, "``mesh_rsp_id[0:9]``", 67.34, 68.22, "M5, M7"
   128, "``mesh_req_wdata[320:383]`` and ``mesh_rsp_data[320:383]``, interleaved", 68.30, 80.17, "M5, M7"
   128, "``mesh_req_wdata[384:447]`` and ``mesh_rsp_data[384:447]``, interleaved", 80.27, 93.37, "M5, M7"
   128, "``mesh_req_wdata[448:511]`` and ``mesh_rsp_data[448:511]``, interleaved", 93.46, 106.52, "M5, M7"

.. csv-table:: South edge, west to east (1,194 pins)
   :header: "Pins", "Signals, bits in placed order", "From (um)", "To (um)", "Layers"
   :widths: 8, 56, 12, 12, 12

   128, "``chan_cmd_wdata[0:63]`` and ``chan_rd_data[0:63]``, interleaved", 1.12, 12.75, "M5, M7"
   16, "``chan_cmd_wdata[512:519]`` and ``chan_rd_data[512:519]``, interleaved", 12.83, 14.22, "M5, M7"
   128, "``chan_cmd_wdata[64:127]`` and ``chan_rd_data[64:127]``, interleaved", 14.32, 25.94, "M5, M7"
   16, "``chan_cmd_wdata[520:527]`` and ``chan_rd_data[520:527]``, interleaved", 26.03, 27.41, "M5, M7"
   128, "``chan_cmd_wdata[128:191]`` and ``chan_rd_data[128:191]``, interleaved", 27.52, 38.29, "M5, M7"
   16, "``chan_cmd_wdata[528:535]`` and ``chan_rd_data[528:535]``, interleaved", 38.41, 39.70, "M5, M7"
   1, "``chan_cmd_valid``", 39.76, 39.76, "M5"
   1, "``chan_cmd_write``", 39.82, 39.82, "M7"
   9, "``chan_cmd_unit[0:8]``", 39.95, 40.62, "M5, M7"
   128, "``chan_cmd_wdata[192:255]`` and ``chan_rd_data[192:255]``, interleaved", 40.72, 51.52, "M5, M7"
   16, "``chan_cmd_wdata[536:543]`` and ``chan_rd_data[536:543]``, interleaved", 51.60, 52.86, "M5, M7"
   13, "``chan_cmd_unit[9:21]``", 52.94, 53.97, "M5, M7"
   8, "``chan_cmd_tag[0:7]``", 54.06, 54.67, "M5, M7"
   1, "``chan_cmd_credit``", 54.73, 54.73, "M5"
   128, "``chan_cmd_wdata[256:319]`` and ``chan_rd_data[256:319]``, interleaved", 54.80, 65.63, "M5, M7"
   16, "``chan_cmd_wdata[544:551]`` and ``chan_rd_data[544:551]``, interleaved", 65.68, 66.97, "M5, M7"
   1, "``chan_rd_valid``", 67.09, 67.09, "M7"
   8, "``chan_rd_tag[0:7]``", 67.16, 67.79, "M5, M7"
   128, "``chan_cmd_wdata[320:383]`` and ``chan_rd_data[320:383]``, interleaved", 67.84, 78.80, "M5, M7"
   16, "``chan_cmd_wdata[552:559]`` and ``chan_rd_data[552:559]``, interleaved", 78.88, 80.14, "M5, M7"
   128, "``chan_cmd_wdata[384:447]`` and ``chan_rd_data[384:447]``, interleaved", 80.27, 91.92, "M5, M7"
   16, "``chan_cmd_wdata[560:567]`` and ``chan_rd_data[560:567]``, interleaved", 91.98, 93.39, "M5, M7"
   128, "``chan_cmd_wdata[448:511]`` and ``chan_rd_data[448:511]``, interleaved", 93.47, 105.10, "M5, M7"
   16, "``chan_cmd_wdata[568:575]`` and ``chan_rd_data[568:575]``, interleaved", 105.18, 106.58, "M5, M7"

.. csv-table:: East edge, south to north (1,100 pins)
   :header: "Pins", "Signals, bits in placed order", "From (um)", "To (um)", "Layers"
   :widths: 8, 56, 12, 12, 12

   1, "``mem_req_valid``", 12.83, 12.83, "M4"
   1, "``mem_req_ready``", 12.88, 12.88, "M6"
   1, "``mem_req_victim``", 12.97, 12.97, "M4"
   18, "``mem_req_tag[0:17]``", 13.07, 14.56, "M4, M6"
   35, "``mem_req_addr[0:34]``", 14.67, 17.62, "M4, M6"
   512, "``mem_req_data[0:511]``", 17.72, 62.74, "M4, M6"
   1, "``mem_fill_valid``", 206.41, 206.41, "M4"
   1, "``mem_fill_ready``", 206.48, 206.48, "M6"
   18, "``mem_fill_tag[0:17]``", 206.60, 208.21, "M4, M6"
   512, "``mem_fill_data[0:511]``", 208.28, 256.27, "M4, M6"

.. csv-table:: West edge, south to north (121 pins)
   :header: "Pins", "Signals, bits in placed order", "From (um)", "To (um)", "Layers"
   :widths: 8, 56, 12, 12, 12

   17, "``scan_in[0:16]``", 123.08, 126.16, "M4, M6"
   1, "``scan_en``", 126.35, 126.35, "M6"
   1, "``test_mode``", 126.54, 126.54, "M4"
   1, "``apb_presetn``", 126.74, 126.74, "M6"
   1, "``apb_psel``", 126.92, 126.92, "M4"
   1, "``apb_penable``", 127.12, 127.12, "M6"
   1, "``apb_pwrite``", 127.31, 127.31, "M4"
   12, "``apb_paddr[0:11]``", 127.50, 129.61, "M4, M6"
   32, "``apb_pwdata[0:31]``", 129.81, 135.76, "M4, M6"
   32, "``apb_prdata[0:31]``", 135.95, 141.90, "M4, M6"
   1, "``apb_pready``", 142.10, 142.10, "M6"
   1, "``apb_pslverr``", 142.28, 142.28, "M4"
   1, "``apb_pclk``", 142.48, 142.48, "M6"
   1, "``rst_n``", 142.67, 142.67, "M4"
   1, "``clk``", 142.86, 142.86, "M6"
   17, "``scan_out[0:16]``", 143.05, 146.12, "M4, M6"


Neighbour rules
---------------

The interface specification, section Rules for the neighbours, states what
the mesh stop, the channel controller, the backing-memory path and software
must do, and the slice relies on every rule there. Three of them keep the
order of writes and reads to one address and the completion of writes across
a core reset. The design review found the failing case of each, and the
testbench's models keep each rule.

.. csv-table::
   :header: "Neighbour", "Must", "Case without the rule (design review)"
   :widths: 18, 48, 34

   "Channel controller", "Serve commands to one unit in acceptance order.", "S1: a read issued after a released write overtakes it and returns stale data."
   "Backing-memory path", "Serve commands to one line address in acceptance order.", "S1, the same through the east port."
   "Backing-memory path at ``rst_n``", "Complete every victim write that it accepted. Reset only its read tags and handshake state, and return no fill for a miss accepted before the reset.", "S2: a victim accepted east before the reset is lost after its install was written south."
   "Channel controller at ``rst_n``", "Complete every write command that it accepted. Return no read unit for a read, and no credit for a command, accepted before the reset. Have room for 32 commands (``CHAN_CREDITS``) when the reset ends.", "P1: a write already acknowledged to the mesh is lost."

In return, the neighbours may expect the following. The slice never sends a
channel command without a credit, and never stalls ``chan_rd``, because it
reserves room for every read before issuing it. ``mem_fill_ready`` is high
whenever the core is out of reset, so the backing-memory path may make its
own request acceptance depend on fills. An install is written south only
after its dirty victim has been accepted east. The tags of reads and misses
in flight are distinct, and every response carries its request's ID.

The channel controller's initialization must zero every unit's metadata
after power-up and before software sets ``ENABLE``.

Enable and initialization
-------------------------

The slice accepts no request until it is enabled. At power-up the sequence
is:

#. Release ``rst_n`` and ``apb_presetn``.
#. Let the channel controller's initialization zero the metadata.
#. Write ``BIAS`` and ``CTRL`` over APB, with ``ENABLE`` set.
#. Wait until ``STATUS.CONFIG_LOADED`` reads 1.

After a later core reset the cache content is kept, and the slice starts
again with the configuration held on the APB side, after its 128-cycle table
clear. After an APB reset software must set ``ENABLE`` again.

IR drop between the levels
--------------------------

The slice holds its static IR drop within 3% per rail, measured from its
supply feed points to its cells and macros. The feed points stand for the
chip's bumps, and the block needs its supply there, as the array below
describes. Its grid is sized for each macro's Liberty power, about 5.5 mW,
and so also holds the specification's 2 mW for each 64x64 macro and 3 mW for
each 128x64 macro.

.. csv-table:: Supply feed that the block requires
   :header: "Item", "Requirement"
   :widths: 30, 70

   bump array, "35 um square pitch, starting half a pitch inside the block's south-west corner"
   nets, "VDD and VSS in a checkerboard, so each net's bumps stand 50 um apart on the diagonal"
   landing pad, "16 um square, centred on the bump"
   feed points, "on the net's M9 straps under each pad, every 4 um along the strap: 141 for VDD, 154 for VSS"
   supply, "0.70 V at every feed point"

The static IR estimate of the placed design at those points read at most
2.30% on VDD and 2.10% on VSS with the macros' Liberty power, and 2.09% and
1.73% at the specification's macro power (run record pdn_01, estimates). The
chip's own drop, from the bumps through its grid to the block's M9 straps,
adds to the block's. The chip team must therefore take its own share out of
the chip's total and leave the block its 3%. If the chip's bump pitch or pad
differs from this array, the block's estimate has to be run again with the
chip's figures (``make place_ir``, whose feed points sign-off also reads).

Monitor keep-out
----------------

Each slice leaves a 15 x 15 um keep-out for the die's thermal diode and
process monitor, at x 56.338 to 71.338 um and y 82.230 to 97.230 um from the
block's south-west corner. It has no cells and no routing on M1 to M5. The block
routes M6 and M7 across it, and its power straps on M8 and M9 pass over it.
The floorplan places it from the block settings, 10 um east of the outline's
centre line and at a third of its height, as a placement blockage and a
routing blockage on each of M1 to M5.

The LEF shows the keep-out open on M1 to M5, so that a chip router may enter
it there, and closed on M6 to M9. ``write_abstract_lef`` obstructs every layer
in use over the whole outline and cannot leave a hole, so ``make views`` splits
each obstruction on M1 to M5 into four rectangles round the keep-out
(``scripts/lef_keepout.tcl``) and copies every other line of the abstract as
written, the pins included. The split takes the keep-out from the same settings
as the floorplan. The session that writes the abstract stops when the
database's routing blockages are not that box, so the opening lies where the
block's router was kept out.

.. csv-table:: LEF obstructions from the final database of route_15
   :header: "Layers", "Written by ``write_abstract_lef``", "In ``msc_slice.lef``"
   :widths: 24, 30, 46

   "M1 to M5", "0 0 107.676 269.19", "0 0 107.676 82.23, 0 97.23 107.676 269.19, 0 82.23 56.338 97.23 and 71.338 82.23 107.676 97.23"
   "M6 to M9, LVTN, LVTP, SLVTN, SLVTP, RVTN, RVTP", "0 0 107.676 269.19", "0 0 107.676 269.19"

``make keepout_check`` holds the LEF to this. It fails when an obstruction on
M1 to M5 reaches into the keep-out, when M1 to M5 leave any other part of the
outline open, or when M6 to M9 do not cover the keep-out.
``make keepout_check_bad`` gives it a LEF in which M3 and M6 trade their
obstructions, and the check must fail on both layers. On route_15's LEF the
check passes and the bad case fails on M3 and M6.

Layers
------

The block uses every routing layer of the kit, so the chip routes nothing
across it. Only the pad layer above M9 is left free.

.. csv-table::
   :header: "Layer", "In the block", "In the LEF"
   :widths: 14, 50, 36

   M1, "cell pins and supply rails", "obstructed over the outline but the keep-out"
   M2, "supply rails and signals", "obstructed over the outline but the keep-out"
   M3, "signals, and the lane buses near their ends", "obstructed over the outline but the keep-out"
   M4, "signals and clock nets, the east and west pins, the macros' supply stripes", "pins at the edges, obstructed elsewhere but the keep-out"
   M5, "signals and clock nets, the lane buses over the macros, the north and south pins", "pins at the edges, obstructed elsewhere but the keep-out"
   M6, "signals and clock nets, the east and west pins, the keep-out crossing", "pins at the edges, obstructed elsewhere"
   M7, "signals and clock nets, the lane buses over the macros, the north and south pins, the keep-out crossing", "pins at the edges, obstructed elsewhere"
   M8, "power straps, 0.4 um wide, over the macros too", "obstructed over the outline"
   M9, "power straps, 1.6 um wide, 44 in all", "VDD and VSS pins along the straps, obstructed elsewhere"

Power
-----

The power of route_15 comes from sign-off's power check on the final
netlist, with the activity of the testbench's workload run (a correctly
predicted hit stream at a 128-cycle round trip), in the functional mode at
TT. Every figure is an estimate. The macros have only the kit's typical
view, and the power in it is the kit's figure for a register file, not a
measured one. The split below sums the check's per-instance figures.

.. csv-table:: Power of route_15 (estimate)
   :header: "Part", "Power (mW)"
   :widths: 60, 20

   "standard cells, clock network included", 25.44
   "19 macros, by their Liberty (about 5.5 mW each)", 104.67
   "total of the check", 130.11

The specification's estimate is about 80 mW, with 41 mW in the macros at the
2 and 3 mW a macro that the IR analysis takes.

Open items
----------

These items remain open:

* the chip's bump pitch, which the IR figures assume to be 50 um (section IR
  drop between the levels),
* the path by which the monitor in the keep-out is wired, which the chip team
  has to give, since the block leaves only M1 to M5 free inside it.
