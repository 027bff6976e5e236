r08: clock tree with repair, and the first global route
=======================================================

The clock tree stage now repairs behind the tree. After the tree is built the SDC is read again with
``clock_tree_built`` set, so that the port budgets count from the tree's mean arrival, and setup and
hold are repaired with the slow and the fast libraries loaded as two corners. Hold is repaired to a
margin of 10 ps. The scan enable stays free in the flow's constraints, so the shift paths behind the
clock gates get hold repair too. The slack right behind the tree, before any repair, is still
printed, as the trial stage did.

The netlist came from commit d6c24c8 and working tree (105,541 cells, 29,584 registers).

======================================  ==========  ==========
Figure                                  SS          FF
======================================  ==========  ==========
Setup WNS behind the tree (ps)          -200.3      +145.5
Setup TNS behind the tree (ps)          -2,960.8    0
Hold WNS behind the tree (ps)           -43.1       -30.0
Setup WNS after repair (ps)             +4.6        +141.4
Hold WNS after repair (ps)              +14.1       +10.0
======================================  ==========  ==========

The worst ends behind the tree were the lanes' path-B clock gates, whose enables come from
``broadcast`` and whose clock pins sit about 100 ps up the tree from their registers::

    g_lane[2].u_lane.u_path_b.g_stage_gate[1].u_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)  804.6 1004.9 -200.3 (VIOLATED)
    g_lane[0].u_lane.u_path_b.g_stage_gate[1].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)  804.6  915.5 -110.9 (VIOLATED)

Repair closed them by sizing and threshold swaps (20,693 cells resized, 14,823 of them to another
threshold voltage) and 603 buffers, and added 5,608 hold buffers, most on scan shift paths. The
tree stayed within its limits and SLVT rose from 15.2% to 18.3%::

    ss registers 29584 insertion 300.2 mean 289.4 skew 20.7 derated_spread 63.2 sram_min 208.8 sram_max 317.0 within the limits of 380 and 60 ps
    tt registers 29584 insertion 234.1 mean 224.8 skew 18.3 derated_spread 51.5 sram_min 162.1 sram_max 246.0 within the limits of 380 and 60 ps
    ff registers 29584 insertion 200.3 mean 190.0 skew 19.4 derated_spread 47.0 sram_min 136.4 sram_max 207.7 within the limits of 380 and 60 ps

Global routing on M2 to M7 (M8 and M9 carry the supply straps) then ended 19 tracks over the
adjusted capacity, 14 of them on M4, all in a spot of about 9 by 7 um in the middle of the die::

    Total          5020197       1257012           25.04%             4 /  0 / 19
    [INFO GRT-9011] Tightest area (137.9, 84.4) (140.2, 86.6) um: 110% of what detailed routing can fill

The nets over the crowded edges are the interpolation nets of all four lanes' path A, and top-level
nets from inverters such as ``_13842_``, whose input is ``broadcast[1][815]`` and whose loads lie
in three lanes. Synthesis shares one inverted copy of a broadcast bit among the lanes, so placement
draws the four path-A units together around those inverters, and there the cells of five and six
pins (AO32, AO221) fill 69% of the area. Run r09 takes this up. Detailed routing was not started.
