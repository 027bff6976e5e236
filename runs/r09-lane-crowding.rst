r09 to r12: crowded lanes, macro abutments and the first detailed routes
========================================================================

All four runs used the netlist of r08 (commit d6c24c8 and working tree, 105,541 cells). Each changed
one thing in answer to what the run before it left.

r09, routability-driven placement
---------------------------------

Global placement now runs with ``-routability_driven``, which swells cells where routes crowd. The
overflow of r08 in the middle of the die fell from 19 tracks to 1 on M6 at the first global route,
and to none after repair. Detailed routing took 24 s and left seven M4 spacing markers, one at each
place where two stacked macros abut, on their pin edge::

    violation type: Metal Spacing
        bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4
    [WARNING DRT-9910] 7 violations are left after 11 rounds; this layout does not close.

The fakeram pins reach 48 nm from the macro's bottom edge (``rd_out[0]`` at y = 0.048 um), and the
macro below has its M4 obstruction up to its top edge. That obstruction is wide metal, which wants
72 nm of space. Filler placement then stopped with DPL-0050, because only RVT fillers were named and
the rows hold LVT and SLVT cells too.

r10, a gap between stacked macros
---------------------------------

The window banks and the current buffers in each column now stand 0.54 um (two rows) apart, and
fillers of all three thresholds are placed. Detailed routing closed with no marker, and the stage
reached the final database, the GDS and the picture. The first global route, and the one after
repair, each left one M4 edge a track over capacity, again in the lanes' spot
(132.2, 87.8 um).

r11, room around the interpolation cells
----------------------------------------

The lanes' path-A cells of types AO32x1 and AO221x1 (2,196 cells) now keep one free site on each
side in global placement. The first global route then ended with no overflow::

    Total          5017261       1250140           24.92%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (140.2, 93.5) (142.5, 95.8) um: 96% of what detailed routing can fill

The incremental global route after repair left one edge a track over, at (69.5, 43.9 um), inside the
gap between ``u_win_bank_3_0`` and ``u_win_bank_3_1``, which global routing took for a channel.

r12, a gap of one site
----------------------

A gap of 0.054 um, too narrow for any M4 wire, moved the crowding into the pin channel east of the
third column and over the macros: 12 tracks over at the first route, 5 after repair, and six markers
after detailed routing. We went back to 0.54 um (run r13).

=====================================  =======  =======  =======  =======
Figure                                 r09      r10      r11      r12
=====================================  =======  =======  =======  =======
Placed WNS at SS (ps)                  +13.9    +12.0    +14.0    +15.6
WNS behind the tree, SS (ps)           -148.8   -79.6    -163.7   -74.4
WNS after the tree's repair, SS (ps)   +2.4     +11.2    +0.7     +0.1
Overflow, first global route           1        1        0        12
Overflow after repair                  0        1        1        5
WNS after repair on routes, SS (ps)    +6.6     +7.5     +8.3     +5.3
Router markers                         7        0        not run  6
SLVT share                             19.8%    18.8%    14.1%    18.6%
=====================================  =======  =======  =======  =======

Overflow counts tracks over the adjusted capacity, which keeps a quarter of each layer for the detailed
router. Every such edge still had free tracks. The extracted slack of r10 after detailed routing was
+9.2 ps setup and +20.9 ps hold at SS, +150.4 ps and +5.5 ps at FF.
