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

``make views`` writes the hand-off views into ``build/msc_slice/views/`` from
the final database and its GDS, so that every view describes the same layout.
The target fails when a view is missing, empty or lacks its leading statement,
and ``manifest.txt`` lists each file with its MD5 sum and the command that
wrote it.

.. csv-table::
   :header: "View", "File", "Source"
   :widths: 14, 30, 56

   GDS, ``msc_slice.gds``, "the final GDS, streamed with the kit's layer map; the register-file macros have no layout in the kit and stay empty cells"
   LEF, ``msc_slice.lef``, "``write_abstract_lef -bloat_occupied_layers``: the outline, signal pins on M4 to M7, supply pins on M9, and every layer in use obstructed over the outline"
   netlist, ``msc_slice.v``, "``write_verilog`` without tap and fill cells, 17 scan chains stitched, macros as instances"
   netlist with supplies, ``msc_slice.pg.v``, "``write_verilog -include_pwr_gnd``, every cell"
   SPEF, "``msc_slice_SS.spef``, ``_TT``, ``_FF``", "one ``extract_parasitics`` run with the kit's rule file"
   Liberty, "``msc_slice_SS.lib``, ``_TT``, ``_FF``", "``write_timing_model``, functional mode, one session a corner with that corner's SPEF"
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

Clocks and resets
-----------------

``clk`` is the 1.0 GHz core clock and ``apb_pclk`` the 100 MHz APB clock,
asynchronous to it. Each reaches the block at its own pin on the west edge,
and the block builds its own clock trees behind them. In the scan shift mode
both run at 100 MHz from the same pins, with ``scan_en`` and ``test_mode``
held at 1 and ``rst_n`` held high, and the block has no test clock mux. The
shift constraints hold ``rst_n`` at 1, so the tester must not pulse it while
shifting.

``rst_n`` and ``apb_presetn`` are asynchronous, active low, and synchronized
inside the block. Each must be held for at least 3 cycles of its own clock.
The chip must reset the mesh stop, the channel controller and the
backing-memory path with the same ``rst_n`` as the slice, because credits and
tags cannot be recovered otherwise. The backing-memory path must still
complete every victim write that it had accepted.

The port budgets count from the mean arrival of ``clk`` at the block's port
registers, and the Liberty model carries the block's clock insertion delay.
The clock skew among the port registers is held small against that mean. Each
port is timed with a ``BUFx4`` driver and a 10 fF load.

.. csv-table::
   :header: "Edge", "Ports", "Input and output delay"
   :widths: 12, 30, 30

   north, ``mesh_*``, 450 ps
   south, ``chan_*``, 350 ps
   east, ``mem_*``, 550 ps
   west, ``apb_*``, "5 ns"
   every edge, "every port in ``shift``", "5 ns"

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
are the pin centres along the edge, from the block's south-west corner.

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
must do, and the slice relies on every rule there. Two of them concern the
chip rather than the neighbours' own design. The reset wiring is described
above. The channel controller's initialization must zero every unit's
metadata after power-up and before software sets ``ENABLE``.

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
supply feed points to its cells, with 2 mW for each 64x64 macro and 3 mW for
each 128x64 macro. The feed points model the chip's bumps at a 50 um pitch,
spread over each bump's landing pad. The chip's own drop, from the bumps
through its grid to the block's M9 straps, adds to the block's. The chip team
must therefore take its own share out of the chip's total and leave the
block its 3%. If the chip's bump pitch or pad differs from our model, the
block's estimate has to be run again with the chip's figures.

Monitor keep-out
----------------

Each slice leaves a 15 x 15 um keep-out for the die's thermal diode and
process monitor, at x 51.1 to 66.1 um and y 73.5 to 88.5 um from the block's
south-west corner. It has no cells and no routing on M1 to M5. The block
routes M6 and M7 across it, and its power straps on M8 and M9 pass over it.

Not yet delivered
-----------------

The views above were last built by ``make views`` from the final database of
run route_13, whose detailed route is clean and whose timing is met in both
modes at SS, TT and FF (setup +1.9 ps at SS, hold +3.9 ps at FF). Its full
sign-off run passed every check but the static IR drop. The pin order above is
final, because the pins do not move after the floorplan. These items remain
open:

* the bus plan's stations on the routed design. route_13's placer did not
  follow them (bus plan, Measured figures). The place stage now holds them at
  the plan's positions (bus plan, Register positions), which a full run has
  yet to measure,
* a static IR drop within the limit (route_13: VDD 9.14% and VSS 7.45%, worst
  at SRAM macros, an estimate), and the chip's bump pitch that it should use,
* the path by which the monitor in the keep-out is wired, which the chip team
  has to give, since the block leaves only M1 to M5 free inside it,
* sign-off of the block.
