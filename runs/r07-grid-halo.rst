r07: macro grid halo, and the last snapshot
===========================================

The floorplan log warned that the first M2 rail above the result queue had no via to the straps over
two strap pitches. The macro grid's halo equalled the rows' halo, so the core straps stopped exactly
where that row began. We moved the grid's halo two rows inside the rows' halo; the warning went, and
``check_power_grid`` finds VDD and VSS each in one piece.

The RTL then at commit 0cc1fd6, with edits of the working tree, gave the last figures of this stage:

===============================  ===========================
Figure                           value
===============================  ===========================
Cells after synthesis            105,520 (29,577 registers)
Area with macros (um2)           24,017
Core (um)                        249.6 x 156.3
WNS / TNS at SS, placed          +15.4 ps / 0
Trial tree insertion SS/TT/FF    302.4 / 236.8 / 202.6 ps
Trial tree skew SS/TT/FF         24.7 / 21.0 / 21.2 ps
SLVT share                       15.2%
Chains                           16 of 1,848 or 1,849 flops
===============================  ===========================

::

    ss registers 29577 insertion 302.4 mean 292.2 skew 24.7 derated_spread 68.3 sram_min 270.9 sram_max 315.1 within the limits of 380 and 60 ps
    vt_share: LVT 29319 (25.8%) RVT 66986 (59.0%) SLVT 17273 (15.2%)

Behind the trial tree, with no repair after it, eight ends miss by more than 34 ps: the lane clock
gates' enables from ``broadcast`` (-138.1 ps), the test enables of the window-stream gates from
``scan_en`` (-86.1 ps, in the flow's constraints only) and the compare unit's gate enables from
``u_compare.lane_q`` (-65.1 ps). Hold before repair was -45.9 ps.
