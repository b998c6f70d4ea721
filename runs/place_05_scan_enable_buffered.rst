Fifth and sixth placements: scan_en buffered, WNS near the target
=================================================================

The place stage now lifts the case analysis on scan_en in its own session, so repair_design buffers
the net like any other; the sign-off modes still hold scan_en at 0 (func) and 1 (shift). The RTL of
this run (TRACKER_ENTRIES 139, 69,073 cells after synthesis) also took the index decodes out of the
owed-slot, free-entry and reader-candidate loops. place_06 is the same RTL after one floorplan fix:
the check script found the macros of lanes 1 and 5 up to 27 nm outside their lane columns, because
the macro x was rounded to the nearest site; odd lanes now round down and even lanes up.

===========  ============  ===========  ==========  =========  ==========  =======  ============
run          placed cells  area (um2)   detail WNS  WNS (ps)   TNS (ns)    SLVT     endpoints
===========  ============  ===========  ==========  =========  ==========  =======  ============
place_05     74,805        12,124.8     -908 ps     -41.9      -1.96       1.49%    137 failing
place_06     74,877        12,134.9     -899 ps     -58.2      -1.44       1.39%    147 failing
===========  ============  ===========  ==========  =========  ==========  =======  ============

Die 107.676 x 269.190 um, 49.95% starting utilization, 16,450 scan flops in 16 chains of 1,023 or
1,024 on clk and one of 75 on pclk. Hold at placement +12.7 ps (ideal clocks).

The two runs differ by 16 ps of WNS although only four macros moved by less than one site, so the
stage sits at the -50 ps target within the placement's own noise. The worst path in place_06:

.. code-block:: text

    Startpoint: u_sequencer.p2_step[1]$_SDFF_PP0_
    Endpoint: response_data[337]$_DFF_P_
        56   41.47   33.26   19.18  459.62 v _062361_/Y (CKINVDCx16_ASAP7_75t_SL)
         6   14.30   35.17  131.94  726.05 v wire3887/Y (BUFx24_ASAP7_75t_SL)
         1    5.99   41.62  164.40 1001.54 v _063640_/Y (AO21x2_ASAP7_75t_SL)
                               -58.24   slack (VIOLATED)

The select of the 512-bit response mux is decoded in the middle band and then drives 512 muxes at
the north edge through a buffer tree and two long wires (about 750 ps of the path). Registering the
select next to the response register, or computing it a cycle earlier, would remove this group; the
next group, u_tracker.entry_phase to the tracker's candidates register, stands at -31 ps.

A global route of place_06 for congestion, and the floorplan change that it led to, are in place_07.
