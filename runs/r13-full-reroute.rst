r13: full global route after repair, and the first complete layout
==================================================================

The floorplan is r10's (stacked macros 0.54 um apart), the placement r11's (routability-driven, with
a free site beside each path-A interpolation cell). Global routing after the repair on global routes
now runs in full instead of incrementally. The incremental route of r11 had kept the first routes and
left one edge a track over in the gap between ``u_win_bank_3_0`` and ``u_win_bank_3_1``. The full
route ends with no overflow::

    Total          5017261       1250140           24.92%             0 /  0 /  0     (first route)
    Total          5018472       1255369           25.01%             0 /  0 /  0     (after repair)

Detailed routing took about 20 s at 8 threads and closed with no marker in its fifth round. The
router found no antenna violation (the ASAP7 technology LEF states no antenna rules). Fillers of the
three thresholds took 353,679 instances. The netlist is r08's (commit d6c24c8 and working tree).

=======================================  ==========  ==========
Figure                                   SS          FF
=======================================  ==========  ==========
WNS behind the tree, no repair (ps)      -163.7      +159.9
Hold WNS behind the tree (ps)            -44.7       -39.1
WNS after the tree's repair (ps)         +0.7        +144.7
Hold WNS after the tree's repair (ps)    +18.8       +10.0
WNS on global routes, before repair      -6.3        +148.0
WNS after repair on global routes        +6.1        +146.3
Hold WNS after repair on global routes   +22.0       +9.4
WNS extracted after detailed routing     +7.3        +147.6
Hold WNS extracted                       +23.2       +6.2
=======================================  ==========  ==========

TNS is 0 at both corners from the tree's repair on. The worst ends behind the bare tree were the
test enables of clock gates in lane 1's path B (``u_weight.g_gate[1].u_stage_gate.u_icg/SE``,
-163.7 ps), which the flow times because it leaves ``scan_en`` free, then the path-B stage gates'
enables from ``broadcast`` (-107.5 ps). After repair no clock gate is among the twenty worst ends.
The worst path after extraction runs into ``g_lane[2].u_lane.u_path_b.rounded_3[6]`` (+7.3 ps).

::

    ss registers 29584 insertion 300.7 mean 292.2 skew 20.6 derated_spread 64.7 sram_min 256.3 sram_max 318.0 within the limits of 380 and 60 ps
    tt registers 29584 insertion 237.2 mean 227.7 skew 17.6 derated_spread 50.8 sram_min 199.2 sram_max 246.2 within the limits of 380 and 60 ps
    ff registers 29584 insertion 203.5 mean 192.9 skew 18.1 derated_spread 44.9 sram_min 168.0 sram_max 207.3 within the limits of 380 and 60 ps
    vt_share: LVT 27513 (23.0%) RVT 75410 (62.9%) SLVT 16872 (14.1%)

The tree's repair resized 60,441 cells (48,453 of them to another threshold) and added 6,013 hold
buffers, and the repair on global routes added 2,913 more. The layout holds 122,604 logic cells, 4,462
taps and the 12 macros, at 72.3% of the core after repair.

The SLVT share of the routed layout is 19.8% (LVT 18.0%, RVT 62.3%).

Sign-off, run on this layout with ``--only slack,electrical,clocks,placement,routing,antenna,grid,macros``
(28 minutes at ``-j 4``), passed all seven checks that apply. ASAP7 has no antenna rules::

    PASS  slack        36 of 36 items passed, 616 s
    PASS  clocks       10 of 10 items passed, 1666 s
    PASS  routing      6 of 6 items passed, 810 s
    figures: ... setup_slack_ns=0.008795 hold_slack_ns=0.005158

======================  =========  =========  =========
Sign-off figure         SS         TT         FF
======================  =========  =========  =========
Setup slack, func (ps)  +8.8       +99.3      +148.9
Hold slack, func (ps)   +23.6      +15.4      +5.2
Clock arrival (ps)      268.0      208.9      176.7
======================  =========  =========  =========

Clock skew was 22.3 ps, port skew 8.7 ps and the largest clock slew 34.0 ps. The fakeram paths are
estimates, since the masters have typical views only.

Not checked by this run: the GDS decks (drc, lvs), power and IR drop, and the logic checks on the
routed netlist.
