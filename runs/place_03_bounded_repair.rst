Third and fourth placements: bounded setup repair
=================================================

After the tracker's grant loop and the line-buffer read enables were restructured in the RTL, the place
stage ran end to end with its bounded setup repair (1,000 iterations). Three RTL revisions were placed
in turn, each by the same make target:

=========  ===========  ============  =============  ==========  =========  ==========  =======
run        synth cells  placed cells  die (um)       detail WNS  WNS (ps)   TNS (ns)    SLVT
=========  ===========  ============  =============  ==========  =========  ==========  =======
place_03a  67,104       72,805        106.9 x 267.3  -914 ps     -152.1     -11.73      2.00%
place_03b  66,428       71,656        106.7 x 266.8  -900 ps     -102.2     -2.20       1.72%
place_04   65,055       70,319        106.1 x 265.1  -913 ps     -196.4     -17.08      1.68%
=========  ===========  ============  =============  ==========  =========  ==========  =======

The repair's own lines for place_04:

.. code-block:: text

        final |      61 |    1510 |      161 |     12 |   120 |    +0.1% | -196.709 |  -160729.1 |   -16863.5 |    454 | u_sequencer.owed_slots\[7\]$_SDFF_PP0_/D
    [INFO RSZ-0051] Resized 1510 instances: 219 up, 0 up match, 0 down, 1291 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

In place_04 the worst group is u_sequencer.owed_slots: an index decode fanned out to 144 entries,
a field select and an eight-stage carry chain in one cycle, 1,143 ps against a 947 ps budget. Next
come the s4_index loop (-149 ps) and p2_step to the tracker's candidates register (-140 ps). These
are in the notes to the RTL owner. Hold at placement is +12.7 ps with ideal clocks.

All three miss the stage's -50 ps target. Setup repair used SLVT on under 2% of the cells, far below
the 28% limit, so what remains is logic depth rather than a Vt choice. Synthesis, floorplan and
placement took about 11 minutes together (synthesis 2.4, floorplan 0.4, placement 7.5).

A global route of place_04 for congestion was stopped after 30 minutes in its overflow iterations,
so no overflow figure was taken. Its log showed scan_en as one net of 16,212 pins: the functional
constraints hold scan_en at 0 by case analysis, so neither buffer_ports nor repair_design buffered
it. The place stage now frees scan_en in the flow's session (place_05).
