First placement: ABC's buffer chains
====================================

The first placement of the complete RTL (TRACKER_ENTRIES 144, 70,540 cells after flat synthesis, die
108.0 x 270.0 um) reached detailed placement with WNS -1473 ps at SS, far from the stage's -50 ps.
The worst paths were dominated by chains of small buffers that ABC had left in the netlist, each
driving ten loads and the next buffer of the chain:

.. code-block:: text

       10    27   172  104  628 ^ _086399_/Y (BUFx2_ASAP7_75t_L)
       10    15   102   86  714 ^ _086400_/Y (BUFx2_ASAP7_75t_L)
       10    39   252  133  847 ^ _086401_/Y (BUFx2_ASAP7_75t_L)
     ...
       10    24   139  718 ^ _064385_/Y (BUFx2_ASAP7_75t_L)
       10    26   127  845 ^ _064430_/Y (BUFx2_ASAP7_75t_L)
       10    26   118  963 ^ _064480_/Y (BUFx2_ASAP7_75t_L)

One path from grant_index to a write-line read address went through nine such buffers in series,
about 1,000 ps of its 1,724 ps. The area script of ABC buffers every net by fanout before anything
is placed, and repair_design later only adds to those chains.

Fix: the floorplan now removes every buffer of the synthesized netlist (remove_buffers) before the
scan swap, so that the nets are buffered by placement. The starting utilization is still computed
from the synthesized area, buffers included.

The setup repair of this run was stopped by hand after its first iterations, so the stage did not
finish and no placed database was kept.

=================  =============  ===============  ============
step               cells          WNS (ps)         TNS (ns)
=================  =============  ===============  ============
global placement   70,521         -1940            -3,397
repair_design      77,080         -1466            -697
detail placement   77,080         -1473            -715
=================  =============  ===============  ============

Figures at SS, ideal clocks, estimated parasitics. Hold was +12.6 ps at detail placement.
