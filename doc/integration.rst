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
held at 1, and the block has no test clock mux.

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
run west to east in order, each in its own 12.15 um column. The order below is
the planned one. The flow fixes the final order, which is reported with the
hand-off.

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

None of the views above exists yet. These items also remain open:

* the measured latencies and throughput from the testbench,
* the routed station positions and worst slack of each bus, which go into the
  bus plan,
* the final pin order of each edge,
* the outline, which is fixed at RTL freeze,
* the static IR estimate on the placed floorplan, and the chip's bump pitch
  that it should use,
* the path by which the monitor in the keep-out is wired, which the chip team
  has to give, since the block leaves only M1 to M5 free inside it,
* sign-off of the block.
