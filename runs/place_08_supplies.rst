Eighth placement: every supply pin on its net
=============================================

A new stage check on the placed database (make place_checks) reads every power and ground pin
and runs check_power_grid on VDD and VSS. On place_06 it failed twice:

.. code-block:: text

    check_place: input16/VDD is not on a POWER net
    check_place: 19982 supply pins off their nets
    [WARNING PSM-0039] Unconnected instance u_data_path.station_data\[507\]$_DFF_P_/VSS at location (105.219um, 48.060um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The first failure is the buffers and resized cells of repair_design and repair_timing. The
floorplan's global connection rules joined the cells that existed then, and nothing ran them
again after repair. The place stage now ends with global_connect.

The second is 742 cells in the strip between the lane 7 macros and the east edge of the core.
Their row pieces are cut off from the rest of the row by the macro and its halo, and no via stack
of the grid lands in a strip that narrow, so their rails reach no strap. The strip is kept for the
east pins, so it now gets a placement blockage and loses its rows and end caps (tapcell also drops
row pieces under 4 um).

=========  ============  =========  ==========  ===========================  ==================
run        placed cells  WNS (ps)   TNS (ns)    supply pins off their nets   VSS check
=========  ============  =========  ==========  ===========================  ==================
place_06   74,877        -58.2      -1.44       19,982                       742 cells loose
place_08   74,891        -47.3      -3.62       0                            connected
=========  ============  =========  ==========  ===========================  ==================

place_07 (-17.3 ps) had the wider east pin groups and was not checked for supplies; place_08 adds
the blockage and global_connect. With the strip closed to cells, some east port logic moves west
of the macros, and WNS came back to -47.3 ps, inside the stage's -50 ps target. The 30 ps between
place_07 and place_08 is of the size of the placement's own noise, so the target is met without
margin. The worst groups of place_08 are u_tracker.entry_phase to candidates (-47 ps), fill_index
to the lane 7 return line (-44 ps), command_metadata to u_chan_port.credit_count (-44 ps) and
s4_valid to stage4_entry (-42 ps).

On place_08 the global-route check of place_07 gives an overflow of 569 (M5 199, M7 122, M3 114),
and the IR estimate reads 3.77% (VDD) and 2.41% (VSS) at the cells, 8.74% and 7.10% at the macro
terminals (ir_01 says how the solver models the macros).

The picture runs/msc_slice_place.png is place_08, drawn by flow/lib/layout_image.py from the shape
list of the place stage (make place_image, at 320 pixels wide): flops dark blue, other logic light
blue, buffers green, macros orange, blockages red.
