q01: first pass of the quad
===========================

The quad is the level ``hoolock_lane_quad`` of the twelve-channel build, on the RTL of commit ce77893. Its
runs are numbered q01a to q01o after the logs they left. The last one is the layout of commit 43ec5eb, which
reaches a routed database with no router marker and positive setup and hold at both corners.

Outline and regions
-------------------

The outline follows from the cells: 7,368 um2 from synthesis and 637 um2 of scan growth at 58%, under a
height of 79 um so that two quads and the channel fit the top. That gives 284 rows, a core of 179.98 x
76.68 um and a die of 182.14 x 78.84 um.

- q01a. The broadcast column and four lane strips as placement regions over the whole core. Global
  placement stopped with GPL-0303, because the cells that belong to no region had nowhere to go.
- q01b. The regions kept, with the placer's own timing repair off. Placed setup was -66.2 ps (TNS
  -21,965 ps), since the fences kept the broadcast fan-out from spreading.
- q01c. The regions used only to seed the placement in the floorplan, then removed. Placed setup went to
  +16.7 ps and the tree to +16.4 ps, but global route overflowed by 12 tracks, and by 35 after repair. The
  lanes stay strips with wavy edges, and each cost accumulator still ends at the east end of its strip.

Congestion
----------

The overflow sat where the broadcast leaves the west column and enters the four strips. In order:

=====================================================  ========
change                                                 overflow
=====================================================  ========
padding of path A, as the flat build has               16
broadcast column kept at 50% density                   4
column at 35%                                          5
placement density 0.64 (taken back)                    8
global-route layer adjustment 0.20                     2
a 10 um band at 50% where the broadcast enters         0
=====================================================  ========

The route after the last change was clean with +7.5 ps of setup at SS, but SLVT was 24.7% of the quad's
cells, which leaves the top almost nothing under the 25% cap over both levels.

Threshold share
---------------

A recovery step after hold repair (``flow/hoolock_lane_quad/vt_recovery.tcl``) swaps cells back from SLVT
where slack allows. Followed by an ordinary repair it put SLVT back to 26.4%, and with no repair after it
setup fell to +0.1 ps. The final flow repairs setup by 12 ps after the recovery without swapping thresholds.
Freeing the HB delay cells took the tree stage's hold buffers from 6,011 to 4,204.

Results
-------

From the routed and extracted database of commit 43ec5eb (``build/hoolock_lane_quad/flow/route.log`` and
``final_clock.txt``)::

    route: router markers 0
    route: antenna violations 0
    slack extracted ss setup 12.8 tns 0.0 hold 24.8 hold_tns 0.0
    slack extracted ff setup 136.6 tns 0.0 hold 12.6 hold_tns 0.0
    ss sinks 8732 insertion 177.7 mean 169.6 skew 15.8

==============================  ============  ============  ============
figure                          q01c (seed)   q01n          q01o (final)
==============================  ============  ============  ============
global-route overflow           35            0             0
setup at SS, extracted          not routed    +17.1 ps      +12.8 ps
hold at FF, extracted           not routed    n/a           +12.6 ps
SLVT share                      22.9%         26.4%         22.4%
cells                                                       63,082
==============================  ============  ============  ============

The hold at FF is below the level's margin of 16 ps, so about 7 ps remain once flat timing takes the 4 to
6 ps that a block loses there. The tightest gcells lie at the column's east edge near y = 40 um, at 107 to
109% of what detailed routing can fill, which the router closed. The views have not been read back at a top
of their own; the top's flow reads them.
