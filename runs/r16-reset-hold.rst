r16: the reset's hold in shift, and a setup margin
==================================================

Sign-off on the layout of r15 (``--only slack,electrical,clocks,placement,routing,antenna,grid,macros``)
failed slack on two paths, and passed the other checks::

    fail setup/func/SS: -0.000792 ns (at least 0), win_tdata[34] to u_win_skid.m_data[34]$_DFFE_PP_/D; 2 of 60423 endpoints miss, by 0.000909 ns in all
    fail hold/shift/FF: -0.018838 ns (at least 0), rst_n to u_reset.u_sync.meta$_DFF_P_/D; 1 of 60422 endpoints miss, by 0.01884 ns in all

In scan shift ``test_mode`` takes ``rst_n`` around the synchronizer, and the shift mode times it as a
data input with a hold check. The functional SDC drops that hold check, and the flow reads only the
functional SDC, so repair never saw the path: ``rst_n`` reached the first synchronizer stage through
its port buffer alone, 18.8 ps short at FF (12.5 at SS). Where the flow sets ``flow_test_free``, the
functional SDC now gives ``rst_n`` an input delay of 0 from the mean clock arrival, as for the scan
enable, and keeps its hold check. Sign-off reads the file as before.

The skid's input path missed by 0.8 ps at sign-off where the flow's extraction read +0.4 ps. Setup
repair at the tree and on global routes now keeps 5 ps in hand.

The netlist is r15's (commit 3211df3), so the stages from the floorplan on ran again.

=========================================  ================  ===============
Figure                                     r15               r16
=========================================  ================  ===============
WNS after the tree's repair, SS / FF (ps)  +1.5 / +143.9     +1.0 / +135.5
Hold after the tree's repair, SS / FF      +16.4 / +10.0     +16.4 / +9.8
Overflow, first route / after repair       0 / 0             0 / 0
WNS after repair on routes, SS (ps)        -2.8              -0.2
Router markers                             0                 0
Extracted WNS, SS / FF (ps)                +0.4 / +145.9     +5.3 / +144.6
Extracted hold WNS, SS / FF (ps)           +14.9 / +6.2      +18.8 / +4.2
Shift hold, rst_n to the synchronizer, FF  -18.8 (sign-off)  +21.6 (flow)
SLVT share after the tree / routed         21.5% / 21.7%     20.2% / 20.0%
=========================================  ================  ===============

The routed tree on extracted wires::

    ss registers 29609 insertion 290.9 mean 278.7 skew 27.7 derated_spread 68.8 sram_min 246.2 sram_max 302.8 within the limits of 380 and 60 ps
    tt registers 29609 insertion 228.5 mean 216.1 skew 24.9 derated_spread 55.8 sram_min 189.5 sram_max 233.9 within the limits of 380 and 60 ps
    ff registers 29609 insertion 195.0 mean 182.1 skew 23.2 derated_spread 48.9 sram_min 158.3 sram_max 196.6 within the limits of 380 and 60 ps

All 383 clock-gate enables meet setup at SS on extracted wires with the sign-off constraints. The
worst is ``u_compare.g_record[13].u_gate.u_icg/ENA`` at +24.4 ps. Behind the bare tree the lanes'
path-B stage gates were still the worst ends (``g_lane[0].u_lane.u_path_b.g_stage_gate[1].u_gate.u_icg/ENA``
at -119.1 ps, gate ``ICGx3_ASAP7_75t_SL``, from ``broadcast``), and the tree's repair closed them.

Sign-off on this layout, with the same checks as for r15, passed slack at every mode and corner:

======================  =========  =========  =========
Sign-off slack (ps)     SS         TT         FF
======================  =========  =========  =========
Setup, func             +3.9       +98.8      +141.7
Hold, func              +18.5      +14.1      +5.4
Setup, shift            +6,626     +6,739     +6,796
Hold, shift             +18.5      +14.1      +5.4
======================  =========  =========  =========

All seven checks that apply passed (24 minutes at ``-j 4``): placement, grid, electrical, slack,
macros, routing (no router marker) and clocks, with a clock latency of 297 ps, skew of 29.6 ps, port
skew of 9.7 ps and a largest clock slew of 29.4 ps. The layout holds 125,231 placed cells at 72.4%
of the core.

Sign-off again read setup at SS 1.4 ps worse than the flow's extraction, so the 5 ps margin is
about all there is.

Not checked by this run: the GDS decks (drc, lvs), power and IR drop, and the logic checks on the
routed netlist.

