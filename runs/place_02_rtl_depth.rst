Second placement: logic deeper than a cycle
===========================================

With ABC's buffers removed (RTL of a later revision, 67,444 cells, die 106.6 x 266.5 um), the
placement reached detailed placement with WNS -1460 ps and TNS -1,228 ns over 4,370 endpoints at SS.
The worst paths are now logic, not buffer chains. The tracker's grant loop leads:

.. code-block:: text

    Startpoint: u_sequencer.p3_valid$_SDFF_PP0_
    Endpoint: grant_index[5]$_SDFF_PP0_
         7    11    33    92 v wire8393/Y (BUFx6f_ASAP7_75t_L)
        13    17    98   190 ^ _081914_/Y (NOR2x1_ASAP7_75t_L)
        ...
        28    42    92   884 ^ wire4271/Y (BUFx24_ASAP7_75t_L)
        ...
        30    46   123  1516 ^ _089680_/Y (NOR2x2_ASAP7_75t_L)
     ...
                    -1460   slack (VIOLATED)

A global term reaches all 144 tracker entries (about 600 ps of fanout across the middle band), then
the entries' eligibility, a 144-input OR, two 144-wide find-first trees and the index mux close the
loop back into grant_index. The same structure limits the read enables of the 17 line-buffer and
payload macros (-1240 ps), the per-entry state (-1037 ps) and the sequencer's p2 stage (-1088 ps).
These groups went to the RTL owner with the suggested restructuring.

The flow's part: repair_design builds slew-driven chains on long nets (up to 15 buffers on the core
reset, 600 to 800 ps). Three changes were tried on the same floorplan, each from global placement:

================================  ========  =========  ==========  ==============================
variant                           cells     WNS (ps)   TNS (ns)    note
================================  ========  =========  ==========  ==============================
repair_design                     73,019    -1460      -1,228      the stage as it stands
global_placement -timing_driven   73,019    -1460      -1,228      identical result, no effect
repair_design -buffer_gain 4      86,577    -1091      -1,083      +13,558 buffers, option deprecated
the above, then repair_timing     86,577    -576       -864        2,290 iterations, 15 min, stopped
================================  ========  =========  ==========  ==============================

Setup repair gains slowly against these paths (about 500 ps in 15 minutes, then flat), and the
stage has to fit in CI's time. The place stage therefore keeps plain repair_design and a bounded
setup repair (1,000 iterations, set in the block settings), and reports what remains. The -50 ps
target at placement needs the RTL changes; it is not reachable by repair effort alone.

All figures at SS 0.63 V 100 C, ideal clocks, placement parasitics; hold stayed above +12 ps.
