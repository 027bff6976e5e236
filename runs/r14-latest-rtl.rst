r14 and r15: the flow on commit 3211df3
=======================================

Both runs took the RTL of commit 3211df3 with a clean ``rtl/`` (107,118 cells, 29,609 registers) and
the flow of r13. The core grew to 249.8 x 156.6 um.

r14 met the clock after the tree's repair (+1.3 ps at SS) and after the repair on global routes
(+5.2 ps), but global routing ended 4 tracks over at its first route and 3 after repair, and the
stage stopped before detailed routing. The crowded edges lie in the lanes' spot again::

    Total          5039373       1256070           24.93%             2 /  0 /  3
    [INFO GRT-9011] Tightest area (140.2, 88.9) (142.5, 91.2) um: 106% of what detailed routing can fill

Of the nets over those edges, 34 are top-level nets from the shared inverters of ``broadcast``, 19
are repair buffers' nets and 11 belong to the four lanes' path A. The cells themselves filled only
58% of the spot. The crowding is in the wires that the four path-A units draw from the shared bits.
The padding of r11 covered the AO32 and AO221 cells of path A alone. In r15 every cell of the lanes'
path A keeps a free site on each side.

=========================================  ===============  ===============
Figure                                     r14              r15
=========================================  ===============  ===============
Placed WNS at SS (ps)                      +16.4            -50.1
WNS behind the tree, SS (ps)               -71.4            -119.1
WNS after the tree's repair, SS / FF (ps)  +1.3 / +136.7    +1.5 / +143.9
Hold after the tree's repair, SS / FF      +12.5 / +10.0    +16.4 / +10.0
Overflow, first route / after repair       4 / 3            0 / 0
WNS after repair on routes, SS (ps)        +5.2             -2.8 (TNS -3.5)
Router markers                             not run          0
Extracted WNS, SS / FF (ps)                not run          +0.4 / +145.9
Extracted hold WNS, SS / FF (ps)           not run          +14.9 / +6.2
SLVT share after the tree / routed         not measured     21.5% / 21.7%
=========================================  ===============  ===============

The padding cost 66 ps of placed slack, which the tree's repair won back. The repair on global routes
ended 2.8 ps short on ``u_win_skid.m_data[29]`` and detailed routing closed it again. The worst
extracted path now runs from the input ``win_tdata[34]``, whose budget is 370 ps from the mean clock
arrival, through two hold buffers to ``u_win_skid.m_data[34]``, a register clocked 30 ps before the
mean (+0.4 ps).

All 383 clock-gate enables meet setup at SS on extracted wires with the sign-off constraints
(``scan_en`` held at 0). The worst is ``u_compare.g_record[14].u_gate.u_icg/ENA`` at +28.8 ps, and the
lanes' path-B stage gates, the worst ends of r07 behind the trial tree, are no longer among the twelve
worst.

The routed tree, measured on extracted wires::

    ss registers 29609 insertion 291.2 mean 279.3 skew 26.5 derated_spread 67.8 sram_min 245.9 sram_max 304.3 within the limits of 380 and 60 ps
    tt registers 29609 insertion 228.6 mean 216.6 skew 23.8 derated_spread 55.0 sram_min 189.4 sram_max 234.9 within the limits of 380 and 60 ps
    ff registers 29609 insertion 195.2 mean 182.5 skew 23.3 derated_spread 48.1 sram_min 158.2 sram_max 197.5 within the limits of 380 and 60 ps

The layout holds 125,582 logic cells (6,831 + 243 hold buffers from the tree's repair, 3,042 from the
repair on routes), 4,524 taps and 351,764 fillers. The margin at SS is thin: an RTL change that
moves the lanes can bring the overflow back, and the skid's input paths are the first to watch.
