r04: the last two RTL snapshots
===============================

Two snapshots of the RTL a few minutes apart went through synthesis and placement with the same flow.
The first met the clock at the slow corner after placement; the second lost 200 ps in the second lane
path, and repair, judging the clock out of reach, took few steps on it:

=========================  ===========  ===========
Figure                     snapshot 1   snapshot 2
=========================  ===========  ===========
Cells after synthesis      182,596      180,741
Registers                  40,950       40,950
Area with macros (um2)     33,698       33,537
Core (um)                  295 x 185    295 x 184
WNS at SS, placed (ps)     +4.1         -200.0
TNS at SS, placed (ns)     0.0          -121.1
=========================  ===========  ===========

On snapshot 2 the worst path ran from ``g_lane[6].u_lane.u_path_b.vertical_2[104]`` to
``g_lane[6].u_lane.u_path_b.rounded_3[25]`` and needed a period of 876 ps::

    worst slack max -200.0
    ss registers 40950 insertion 336.8 mean 327.9 skew 18.0 sram_min 264.0 sram_max 356.1
    tt registers 40950 insertion 268.4 mean 258.2 skew 19.6 sram_min 208.7 sram_max 279.7
    ff registers 40950 insertion 231.4 mean 220.4 skew 20.8 sram_min 178.3 sram_max 237.9
    vt_share: LVT 45828 (23.5%) RVT 133276 (68.3%) SLVT 16171 (8.3%)

Its paths that miss by far, as start and end groups over the eight lanes:

=======  ======  =======================================================================
WNS ps   Ends    Start and end
=======  ======  =======================================================================
-200.0   257     ``u_path_b.vertical_2`` to ``u_path_b.rounded_3``
-193.0   63      ``u_path_b.distance_x_inverted_2`` to ``u_path_b.rounded_3``
-186.8   5       ``g_lane[*].u_lane.first_s`` to ``u_cost_acc.live``
-181.8   1       ``g_lane[*].u_lane.partial_7`` to ``u_cost_acc.live``
-176.4   2       ``g_lane[*].u_lane.block_s`` to ``u_cost_acc.live``
-161.6   404     ``g_lane[*].u_lane.distance_y_b_inverted_c`` to ``u_path_b.vertical_2``
-151.8   100     ``u_path_b.patch_1`` to ``u_path_b.vertical_2``
-119.2   155     ``g_lane[*].u_lane.distance_a_inverted_c`` to ``u_path_a.rounded_2``
-115.7   63      ``u_path_a.taps_1`` to ``u_path_a.rounded_2``
-85.4    2       ``u_path_b.rounded_3`` to ``u_path_b.u_weight.product_sum_1``
-71.5    24      ``u_stats`` divider, ``divisor_q`` to ``upper_q``
-69.7    2       ``u_scheduler.u_cand_gen.factor2`` to ``part_x3``
=======  ======  =======================================================================

The scan chains held 2,559 or 2,560 flops each, and the scan enable reached its 41,200 test-enable
pins through a tree of 15 levels with a fan-out of 43 at most. The floorplan check and its test passed
on both placements.

Not checked here: hold repair, routing, and setup at the typical and fast corners.
