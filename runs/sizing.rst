Sizing: lane count and cell counts
==================================

The lane count is the one sizing parameter. We set it from the synthesized
size, to come nearest the planned 85,000 cells, within the accepted range of
4 to 10 lanes. The engine is above that size at every lane count in the
range, so ``LANES`` is 4, the bottom of the range, in the six-channel build.
The twelve-channel build has 8 lanes in two levels (section Two levels at 8
lanes).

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

Two levels at 8 lanes
---------------------

The twelve-channel build has 8 lanes, the planned figure. Two copies of the
quad (four lanes and the second broadcast stage) sit in a top of their own,
and each level stays well under the 110,000 cells of one sign-off level. We
synthesized both levels from the RTL of commit ce77893 at the slow corner.
The figures are the synthesis tool's own estimate, and the top is
synthesized with the quads as boxes, so its counts leave out their cells.

The quad gives 52,653 cells, 8,732 of them registers, in 7,368 um2. By unit,
counted by ``scripts/unit_cells.py`` on its netlist, against the four lanes
of the flat synthesis of r21:

=================================================  ========  =======  ============
unit                                               quad      share    flat (r21)
=================================================  ========  =======  ============
lanes (4), path B                                  27,852    52.9%    27,319
lanes (4), path A                                  12,372    23.5%    11,833
lanes (4), cost accumulators                       5,404     10.3%    5,281
lanes (4), average, difference and glue            4,216     8.0%     4,313
lanes (4), current-sample registers                660       1.3%     660
lanes (4), capture, difference and partial gates   12        0.0%     12
quad top (broadcast registers)                     2,137     4.1%
total                                              52,653
=================================================  ========  =======  ============

The weighting is counted inside the two paths. The lane RTL is the same in
both builds, and the quad is synthesized against its own constraints. Its
four lanes take 50,516 cells, 1,098 more than the 49,418 of r21 (about 270
a lane), nearly all of it in the two paths, and we have not traced which
of their stages grew.

The top gives 58,871 cells, 23,316 of them registers, in 17,495 um2. The
area holds the twelve SRAMs at the 6,880 um2 of their timing views, so the
top's own cells take 10,615 um2.

=======================================================  ========
unit                                                     cells
=======================================================  ========
statistics unit and weight file                          17,299
window streams (4)                                       16,788
top (first broadcast stage, reset fan-out, glue, boxes)  7,590
scheduler and candidate generator                        4,464
compare unit                                             4,096
command decoder                                          2,631
window loader                                            2,317
results, loaders, skids, reset, SRAM wrappers            3,686
total                                                    58,871
=======================================================  ========

===========================  ==============  ============  ===============
level                        planned         synthesized   locked ceiling
===========================  ==============  ============  ===============
quad                         about 53,000    52,653        106,000
top                          about 60,000    58,871        120,000
two quads and the top        about 167,000   164,177
===========================  ==============  ============  ===============

The first synthesis corrected nothing material in the plan. Both levels
come within 2% of their planned sizes, and the whole engine at 8 lanes is
164,177 cells (2 x 52,653 + 58,871, with 40,780 registers). The earlier
figure of about 155,000 cells (section Choice and throughput) counted eight
lanes of r21 and the flat build's other units. The quads' own broadcast
stage (4,274 cells), the larger lanes (2,196) and the top's larger units
(2,104) make up the difference of 8,574.

The flat six-channel synthesis is unchanged by the define's code. It still
gives 106,185 cells, 29,773 of them registers, in 24,020 um2, as in release
1.0.1.
