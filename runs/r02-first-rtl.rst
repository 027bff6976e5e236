r02: first placements of the RTL
================================

The first complete RTL synthesized to 303,672 cells and 47,479 registers, 48,460 um2 with the macros.
That is 3.6 times the plan's 85,000 cells and four times its 12,000 um2 of logic, and it is over the
size check's bar of 1.5 times the 170,000 cells in the limits. The outline followed from the area at
62%, so the core grew to 354 x 222 um, and placement left the slow corner 154 ps short::

    floorplan: cells 41579.8 um2, macros 7052.5 um2, core 353.86 x 221.67 um, utilization 0.620
    worst slack max -154.3
    tns max -279297.3

Repair took the clock to be out of reach and stopped early, so the figure shows the RTL rather than the
flow. The worst paths ran through the interpolation of the lane paths (``patch_1`` to ``horizontal_2``,
``horizontal_2`` and ``reverse_2`` to ``rounded_3``) and the single-cycle loop of the cost accumulator
(``first_s`` to ``u_cost_acc.live``). The RTL was then split into the two lane paths and a weight
stage, which brought the design to 206,696 cells and placement to the target:

=======================  ==========  ==========
Figure                   first RTL   split lanes
=======================  ==========  ==========
Cells after synthesis    303,672     206,696
Core (um)                354 x 222   305 x 191
WNS at SS, placed (ps)   -154.3      -31.7
TNS at SS, placed (ns)   -279.3      -17.2
=======================  ==========  ==========

On the second netlist the trial tree with LVT buffers was 400 ps deep at SS, over the 380 ps limit,
with 24.8 ps of skew. Run r03 moved the tree to SLVT buffers.

Not checked here: hold, which is repaired only after the tree, and routing.
