Sizing: lane count and cell counts
==================================

The lane count is the one sizing parameter. We set it from the synthesized
size, to come nearest the planned 85,000 cells, within the accepted range of
4 to 10 lanes. The engine is above that size at every lane count in the
range, so ``LANES`` is 4, the bottom of the range.

Every figure below is from the synthesis script in ``tools/`` at the slow
corner with LVT, RVT and SLVT available and registers kept as the RTL names
them. Note that every ASAP7 flip-flop has only an inverted output, so a
register costs about one inverter on top of itself unless the RTL stores the
inverted value. That roughly doubled the register cost against the plan's
estimate, which counted about 25,000 cells outside the lanes.

First synthesis
---------------

The first full RTL (8 lanes) gave 303,672 cells, 47,479 of them registers.
A lane alone was 25,528 cells, because each of its two prediction paths
filtered five patch rows in both directions. We changed the interpolation
to round once after both directions, so that the forward path needs only
four 1-D filters (the nine-point cross never has both offsets) and the
backward path filters the eight patch columns before the four outputs. A
lane fell to 12,223 cells with the same function.

Cells by unit
-------------

========================================  ============  ============  ============  ============
unit                                      8 lanes       4 lanes       4 lanes       4 lanes
                                          (861a89e)     (861a89e)     (d1d644f)     (087d214)
========================================  ============  ============  ============  ============
lanes                                     95,320        47,700        47,700        49,418
window streams (4)                        28,504        28,192        16,848        16,796
statistics unit                           17,256        17,195        17,195        17,671
compare unit                              12,401        9,096         3,139         3,134
candidate generator                       7,206         6,291         4,110         4,059
top (broadcast stage, scheduler, glue)    7,051         7,548         6,069         5,672
command decoder                           5,292         4,847         2,650         2,662
window loader                             3,288         2,525         2,600         3,079
other (result, loaders, skids, wrappers)  4,826         6,204         6,807         3,694
total                                     181,144       129,598       107,118       106,185
========================================  ============  ============  ============  ============

The column of d1d644f comes after area work on the window streams (fill rows
written by word under clock gates, registers stored in the flip-flops'
native polarity) and on the control units (records that keep only cost and
position, one comparator a partition, clock gates in place of load enables).

The column of 087d214 is the RTL of run r21, counted by
``scripts/unit_cells.py`` on its synthesized netlist with the scheduler's
candidate generator split out. Its rows are counted by name prefix, so they
can split the top and the small units differently from the earlier columns.
Path B's diagonal quarter positions (commit 36f759c) and the SRAM clock
gates (commit 087d214) brought the design from 104,602 cells (r18) to
106,185. The lanes take 49,418 of them, 12,355 a
lane, of which path B is 6,830. That leaves about 3,800 cells under the
110,000 that the sign-off machine fits in one level, so ``LANES`` stays 4.

Choice and throughput
---------------------

At 4 lanes an MB has 14 waves of 64 cycles, 896 cycles, and the sustained
workload run measures exactly that (``FIGURE cycles_per_mb 896``,
``FIGURE lanes 4``). The locked goal ``cycles_per_mb * lanes`` is 3,584
against a limit of 3,840. At 1.485 GHz that is 1,657,000 MBs a second,
which carries six 1080i60 channels, not twelve. Twelve channels need 8
lanes, about 155,000 cells with today's units, which is over the planned
size and past what the sign-off machine fits in one level (about 110,000
cells on ASAP7).
