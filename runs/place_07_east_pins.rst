Seventh placement: room for the east pins
=========================================

A global route of place_06 (two congestion iterations, nets over 1,000 pins left out, as a check
of the floorplan only) ended with an overflow of 1,790:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              562499        242958           43.19%             3 /  0 / 521
    M3              856617        585941           68.40%             0 /  4 / 151
    M4              635350        244409           38.47%             4 /  1 / 516
    M5              693835        457033           65.87%             0 /  5 / 269
    M6              526468        110004           20.89%             3 /  1 / 210
    M7              530186        340455           64.21%             0 /  3 / 123
    Total          3804955       1980800           52.06%            10 / 14 / 1790

Nearly all of it sat within 18 um of the east edge, at the two east pin groups (y 20 to 50 um and
220 to 245 um), with mem_req_data and mem_fill_data as the sources. The lane 7 macros stood flush
with the east edge of the core, right behind those pins, so M4 was closed to them, and a 35 um group
is barely wider than the macro row: most of its 530 to 570 wires had to cross the row on M6 alone.

Fix: each east group now spreads over 50 um, so that part of it lies above and below the macro
row where M4 is open, and the lane 7 macros stand 3.24 um clear of the east edge of the core. The
same global route then gave:

.. code-block:: text

    M2              561754        242627           43.19%             4 /  0 /  7
    M3              856225        586201           68.46%             0 /  3 / 108
    M4              634956        245428           38.65%             2 /  1 /  8
    M5              693231        456464           65.85%             0 /  5 / 242
    M6              526464        109374           20.78%             1 /  0 /  9
    M7              530074        342038           64.53%             0 /  2 / 138
    Total          3802704       1982132           52.12%             7 / 11 / 512

The horizontal overflow is gone. What remains is vertical, in the south-east corner below the write
row (x 80 to 108 um, y 20 to 40 um), where the lower end of the miss and victim group meets the
channel port's lane 7 traffic; M3, M5 and M7 are 64 to 68% used over the whole block. That is for
the routing stage to judge, with the bus plan's track budget.

Timing moved with it. Same RTL as place_05 and place_06 (69,073 cells after synthesis):

=========  ============  ==========  =========  ==========  =======  ==========
run        placed cells  detail WNS  WNS (ps)   TNS (ns)    SLVT     overflow
=========  ============  ==========  =========  ==========  =======  ==========
place_06   74,877        -899 ps     -58.2      -1.44       1.39%    1,790
place_07   74,889        -895 ps     -17.3      -0.07       1.55%    512
=========  ============  ==========  =========  ==========  =======  ==========

The worst endpoints left are u_tracker.candidates[128..137], from u_tracker.entry_phase (-17 ps,
five endpoints). Given the 16 ps that place_05 and place_06 differed by, the stage meets its -50 ps
target with little margin. Hold +13.0 ps with ideal clocks.

The supply faults that a later stage check found in this floorplan, and the run that fixed them,
are in place_08.
