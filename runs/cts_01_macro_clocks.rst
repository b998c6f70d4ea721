First clock tree: macro clocks, early gated branches and hold
=============================================================

The tree stage (``make cts``) starts from place_08. It takes the 38 macro clock
pins off ``clk``, builds the tree at LVT with BUFx12f at the root and BUFx4 to
BUFx12f below, with M5 wire parasitics, and reads the constraints again with the
tree marked as built, so that the port budgets follow it. Three things needed a
fix before the stage gave a usable database.

Macro clocks
------------

The first version hung each macro's two clock pins directly on the tree net
that reached them closest to 50 ps before the registers. Two mistakes showed
in its report. It chose nets behind clock gates (``middle_gated_clk``,
``stage3_gated_clk``), and the two pins of a macro take 50 fF, the load of
about 50 flops, which slowed a leaf net by 35 to 150 ps. The leads came out
between -110 and +19 ps, with the macros clocked after the registers.

Now each macro gets a BUFx8 of its own beside its clock pins, driven from a
net of the ungated tree only. The stage estimates the buffer's delay, measures
the result and chooses again for any macro more than 10 ps off. The tree has
few nets with the right arrival near some macros, so the leads spread:

.. code-block:: text

    metric clk_register_mean_ps         404.9
    metric macro_clock_lead_min_ps      17.4
    metric macro_clock_lead_max_ps      68.0

Early gated branches
--------------------

The tree builder puts the 336 clock gates on a tree of their own and balances
it against the ungated registers with a chain of eight delay buffers. The
registers behind some gates still came out far ahead of the rest (SS, late
arrival):

.. code-block:: text

    group free_flop  n= 4116 min=393.0 p10=398.3 mean=408.0 p90=419.8 max=431.0
    group gated_flop n=12062 min=313.8 p10=368.4 mean=394.7 p90=416.7 max=432.3

The stage now adds buffers in series at the output of each gate whose
registers arrive more than 15 ps before the ungated registers' mean (408 ps).
The gate's own clock pin stays where it is. 57 gates got one to three buffers,
and the registers then spread as p1 381, p10 392, p50 404, p90 418 and p99
427 ps. A few outliers remain, so the full spread is 115 ps.

The gates themselves stay early, 80 to 190 ps before the registers, because
each drives a subtree. Every enable path loses that much. Right after the tree,
setup stood at -225 ps over 906 endpoints, the worst being the core reset
through its buffer tree into ``u_install_gate`` and ``u_data_gate`` (each
gating 512 registers, clocked at 243 ps). Setup repair (1,000 iterations)
brought it to -32.4 ps and -44.5 ps TNS, with two endpoints left, both macro
``wmask_in`` inputs, which lose the macros' lead.

Hold
----

With ``scan_en`` free, hold repair found 12,886 endpoints, most of them scan
links between neighbours on different branches at the fast corner. The first
run stopped at the flow's limit of 10% more buffers (RSZ-0060) after 8,218
buffers. Hold repair is now a stage of its own that may use the HB delay cells
and 30% more buffers, with a margin of 8 ps:

.. code-block:: text

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS
            0 |       0 |       0 |            0 |    +0.0% | -90.695 | -120979.391
        final |       0 |    6103 |            0 |    +6.5% | -27.422 | -2153.809
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The 6,103 buffers are mostly HB4xp67. What is left (-27.3 ps at FF) is scan
links from a register behind ``u_mem_port.u_data_gate`` (193 ps at FF) to an
ungated one (273 ps): 80 ps of skew between two chain neighbours. The global
route stage repairs hold again.

=========================  ==========  ========  =========  ==========  =============
database                   cells       WNS (ps)  TNS (ns)   hold (ps)   area (um2)
=========================  ==========  ========  =========  ==========  =============
place_08 (ideal clocks)    74,891      -47.3     -3.62      +12.6       12,137.7
tree, budgets read again   77,240      -225.3    -36.8      -89.4       12,657.1
after setup repair         77,362      -32.4     -0.04      -89.4       12,672.4
cts_01 (after hold)        88,345      -32.3     -0.05      -27.3       13,793.3
=========================  ==========  ========  =========  ==========  =============

All figures are SS for setup and the worse of SS and FF for hold, with
placement parasitics. The flow reads only SS and FF, so TT is not judged here.
