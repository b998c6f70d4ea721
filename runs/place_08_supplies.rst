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
of the macros, and WNS came back to -47.3 ps, inside the stage's -50 ps target. The IR estimate was
not run again on place_08.
