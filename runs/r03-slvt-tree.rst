r03: SLVT clock tree, and the RTL at the end of the session
===========================================================

With over 40,000 sinks the tree builder makes ten levels. LVT buffers put the registers at 384 to 406 ps
at SS, over the 380 ps limit. We moved the tree, its root and the SRAM clock buffers to SLVT cells,
about 2,000 cells or 1% of the design, and kept ``set_wire_rc -clock`` on M5. On the same placement:

=====================  ==========  ==========
Trial tree             LVT         SLVT
=====================  ==========  ==========
Insertion SS (ps)      399.8       347.2
Insertion TT (ps)      310.0       274.0
Insertion FF (ps)      257.5       234.8
Skew SS (ps)           24.8        23.9
Skew TT (ps)           26.6        20.4
Skew FF (ps)           28.8        20.0
=====================  ==========  ==========

Insertion is the latest register's arrival, each taken midway between its early and late arrival, and
skew the spread of those arrivals. The SRAMs came 24 to 39 ps after the mean register arrival.

The RTL changed again before the last run: 196,635 cells, 41,140 registers and 34,941 um2. The tree
stayed within its limits, but placement fell back to 182 ps short::

    ss registers 41140 insertion 338.3 mean 324.2 skew 26.5 sram_min 307.9 sram_max 347.1
    tt registers 41140 insertion 267.6 mean 252.4 skew 25.3 sram_min 237.3 sram_max 268.1
    ff registers 41140 insertion 229.3 mean 213.4 skew 25.4 sram_min 198.7 sram_max 225.0
    vt_share: LVT 53826 (25.5%) RVT 140513 (66.6%) SLVT 16597 (7.9%)
    worst slack max -182.5
    tns max -102612.8

The paths that miss by far, worst first, as start and end groups over the eight lanes:

=======  ======  =======================================================================
WNS ps   Ends    Start and end
=======  ======  =======================================================================
-182.5   5       ``g_lane[*].u_lane.first_s`` to ``u_cost_acc.live``
-179.2   195     ``u_path_b.vertical_2`` to ``u_path_b.rounded_3``
-177.3   2       ``g_lane[*].u_lane.partial_7`` to ``u_cost_acc.live``
-176.7   125     ``u_path_b.distance_x_inverted_2`` to ``u_path_b.rounded_3``
-141.7   355     ``g_lane[*].u_lane.distance_y_b_c`` to ``u_path_b.vertical_2``
-129.4   100     ``u_path_b.patch_1`` to ``u_path_b.vertical_2``
-116.3   107     ``g_lane[*].u_lane.distance_a_c`` to ``u_path_a.rounded_2``
-107.6   50      ``u_path_a.taps_1`` to ``u_path_a.rounded_2``
-73.3    2       ``u_scheduler.u_cand_gen.correction_x7`` to ``offset_bx8``
-55.9    7       ``u_cmd_decoder.rd_ptr_q`` to ``u_scheduler.u_cand_gen.anchor_y7``
=======  ======  =======================================================================

After the trial tree the worst setup path (-208.5 ps) ends at the enable of a lane clock gate
(``u_path_a.u_stage_1_gate``): the gate is clocked about 100 ps before its registers, and the trial
runs no repair behind the tree. Hold before repair was -41.1 ps.

Not checked here: hold repair, routing and congestion, and the other corners' setup.
