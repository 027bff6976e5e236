r06: synthesis at high effort
=============================

On the RTL of commit c478fa3 (with the working tree of the time) medium-effort synthesis left
placement 228 ps short at SS, on the interpolation of the second lane path and the cost loop. The
synthesis estimate already showed most of it. At high effort synthesis took 40 s instead of 10 s and
built the lane arithmetic for speed; with the same floorplan and placement scripts the placement then
met the clock:

===========================  ==========  ==========
Figure                       medium      high
===========================  ==========  ==========
Cells after synthesis        181,144     184,787
Area with macros (um2)       33,575      33,961
Synthesis estimate (ps)      -195        -92
WNS at SS, placed (ps)       -227.8      +1.6
TNS at SS, placed (ns)       -129.6      0.0
SLVT share after the tree    12.4%       15.9%
===========================  ==========  ==========

A flat synthesis, without the kept units, was no help: its estimate missed by 1.3 ns. High effort is
now the setting. The trial tree on this placement::

    ss registers 40986 insertion 346.2 mean 335.0 skew 21.9 derated_spread 68.8 sram_min 327.6 sram_max 359.6
    tt registers 40986 insertion 270.9 mean 260.8 skew 19.6 derated_spread 55.4 sram_min 253.3 sram_max 278.0
    ff registers 40986 insertion 230.0 mean 220.2 skew 20.4 derated_spread 49.1 sram_min 211.9 sram_max 233.1
    vt_share: LVT 39788 (20.1%) RVT 126628 (64.0%) SLVT 31448 (15.9%)

Behind the trial tree, with no repair after it, setup misses by up to 171.8 ps. Nearly all of it is
at the enables of the lane clock gates, which sit about 100 ps up the tree from their registers:

=======  ======  =======================================================================
WNS ps   Ends    Start and end
=======  ======  =======================================================================
-171.8   5       ``broadcast`` to ``u_path_b.g_stage_gate[*].u_gate.u_icg/ENA``
-167.9   1       ``u_cost_acc.live`` to ``u_path_a.u_stage_2_gate.u_icg/ENA``
-107.4   3       ``broadcast`` to ``g_lane[*].u_lane.alive_b_s``
-76.8    3       ``broadcast`` to ``u_path_a.u_stage_1_gate.u_icg/ENA``
-61.7    12      ``u_stats.tag_q`` to ``u_weight_file`` set gates
=======  ======  =======================================================================

Hold before repair was -60.4 ps. Not checked here: repair behind the tree, routing and congestion,
IR drop, and setup at the typical and fast corners.
