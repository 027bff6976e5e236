t01: first pass of the twelve-channel top
=========================================

The top is the level ``hoolock_fme12`` on the RTL of commit ce77893 (the later commits change only its checks,
and its synthesized netlist is unchanged), laid out on the quad's views from q01o. Its runs t01a to t01s
reached the tree and global routing. The last one went on through global routing with its overflow allowed
and stopped in detailed routing.

Outline
-------

The 62% rule over both levels' cells asks for a core of 52,264 um2 (about 289 x 181 um). The quads are 58%
full inside, so at that size the top's own cells, with their scan twins, would fill far more of the rows
left to them than the flat block routed (its equivalent share was 0.69). The floorplan therefore grows the
core until the top's cells fill a set share of those rows. At 0.69 the core was 307.7 x 192.8 um (54.6% by
the rule), and at 0.61 316.3 x 197.9 um (51.8%), which the last runs used. The rule's outline needs the quads
denser inside, or less area in halos and pin channels, and stays open.

Setup after the tree
--------------------

==========  ===============  ===============================  =====================
run         core (um)        cause                            setup at SS, repaired
==========  ===============  ===============================  =====================
t01c        307.7 x 192.8    reset fan-out and port paths     -159.9 ps
t01e        307.7 x 192.8    scan ports far from their flops  -243.1 ps
t01f        311.4 x 194.9    decoder to scheduler             -70.5 ps
t01j        316.3 x 197.9    regions for decoder and reset    +19.1 ps
t01p        318.4 x 199.3    (same, other share)              +22.9 ps
t01s        316.3 x 197.9    as t01j, routed on               +16.2 ps
==========  ===============  ===============================  =====================

The reset fan-out stood at the southwest corner near the clock root while the port budgets count from the
mean arrival of about 340 ps, and the command decoder's contexts crossed the whole channel to the scheduler.
Regions for the reset unit at the channel's west mouth and the decoder at its east end cured both.

Congestion
----------

Global routing overflowed in every run, from 134,108 gcell edges (t01k) to 16,399 (t01n) and 67,897 in the
last. The router names the cause::

    [WARNING GRT-1285] 4987 nets must cross the edge of the area from (87.2, 79.2) to (285.0, 120.3) um,
    but at these settings the router counts 4314 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (103.7, 77.5) (106.0, 79.8) um: 505% of what detailed routing can fill

A count of the placed tree database puts 9,306 of the four window streams' 16,102 cells inside the channel
between the quads (x above 104 um), against 599 of the scheduler's. The streams' row buffers feed both quads'
west edges, so the placer draws them toward the channel, while their reads come from the banks in the west,
and every such net crosses the channel's west mouth. The west region has no room for them at this outline
(about 9,000 um2 free beside the banks for about 8,500 um2 of cells). The fix is a region for the streams west
of the quads with the width to hold them, which also moves the outline.

Detailed routing
----------------

With the overflow allowed (``flow/hoolock_fme12/routing.tcl``), detailed routing stopped at pin access::

    [ERROR DRT-0073] No access point for u_quad_1/patch2[3] (hoolock_lane_quad). 1022 pins have none
    (hoolock_lane_quad/beat_t[0] FS: 1, ...)

Every pin without access belongs to the mirrored copy. The quad is 78.84 um tall, and mirrored about the x
axis its M6 pins lie 8 nm off the top's M6 tracks, as the floorplan already reported. The quad's height must
be a multiple of the M4 and M6 pitches together, or the mirrored copy placed with the offset, before the top
can route.

Checks on the placed top
------------------------

On the placed and tree databases, with the routed quad: the early sign-off check passed (SIGNOFF PARTIAL,
13 minutes); the scan shift through 16 chains of 2,548 or 2,549 flops (1,457 or 1,458 in the top and the
quad's chain) passed; equivalence with the RTL exited 0 on both netlists; the four-state reset check passed.
The flat timing of both levels on the tree database with estimated wires gave -69.4 ps at SS in func mode,
with the worst boundary paths on scan ports that pass through a quad (-34.7 ps from ``scan_in[9]`` into
``u_quad_1``), and the clock over all 40,792 sinks 352.3 ps of insertion and 47.5 ps of skew at SS, within
380 and 60 ps. The top's floorplan check fails on its utilization (0.506 against 0.62), five macros 12 nm past
the core's north edge and the clock and reset pins 25.5 um from the corner. No whole sign-off run of the
top was made, and the drop of the two levels added could not be measured.
