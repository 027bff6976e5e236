t03: the broadcast stage, the quad's density and the top's outline
===================================================================

The runs t03a to t03o lay out the top ``hoolock_fme12`` again after the first pass (t02p), on the RTL of
commits 305df61 (one broadcast stage, at the quads) and 17b0b22 (the quad's parameter port), and on the
quads q05 and q06. The trials t03a to t03n ran to global route only, in copies of the checkout that
differed from each other only in the settings named below, at 6 or 7 threads. t03o is the layout that the
checkout itself builds, at 8 threads. Each figure below comes from the named run's flow logs, and the
congestion figures from ``scripts/congestion_breakdown.py`` on the run's global-route report, DEF and log.

The cause of the first pass's congestion
----------------------------------------

``scripts/congestion_breakdown.py`` breaks a global route's overflow down by layer, gathers the
overflowed gcell edges into hot spots, and traces every net that crosses one through its buffers to the
units at both ends. On the first pass:

==========  ========  ==========  ==========  ===============================================  ========
run         overflow  horizontal  top spot    where                                            broadcast
==========  ========  ==========  ==========  ===============================================  ========
t02o        13,015    81%         82.3%       x 85 to 119 um, y 48 to 155 um                   51.4%
t02p        11,996    75%         98.4%       x 92 to 119 um, y 60 to 161 um                   63.6%
==========  ========  ==========  ==========  ===============================================  ========

The horizontal column counts the overflowed edges on M2, M4 and M6 (M2 27%, M4 29%, M6 23% of t02o's
overflow), the broadcast column the share of the traced nets that end at a quad's broadcast pins. The top
spot is the channel's west mouth. In t02p 5,803 nets cross it, 3,308 of them from the top's broadcast
stage to ``u_quad_0``'s west pins and 2,961 to ``u_quad_1``'s. Each of those registers drove the same pin
of both quads, one above the channel and one below at the same distance, since the south quad is
mirrored, and the placer put the register between them at the mouth. The map of t02p
(``runs/t03-congestion-t02p.png``, drawn by the script from the run's files, overflow summed over 2 um squares)
shows the two white cores at the quads' inner west corners. The decoder's end of the
channel held most of the rest (t02o 13.7%).

One broadcast stage
-------------------

Two remedies were weighed: a copy of the top's stage for each quad, at that quad's pins, and no stage in
the top at all, so that the streams' patch registers, the current-MB stream and the scheduler's beat
registers drive both quads' pins as they drive the flat build's one stage. Both leave each bit with one
load above the channel and one below. The copies cost registers (the top at 17,763 um2 with the SRAMs,
against 17,495 um2 at RTL freeze), one stage saves them (17,046 um2, 1,320 registers fewer), so the top
now has none (commit 305df61). The quads' patch0 and patch1 ports carry the 192 bits that path A reads,
256 fewer pins, and the quad rebuilds bit 27 of each parameter word from bit 1 (commit 17b0b22, 4 pins
fewer). Both levels' bench runs pass with 448 cycles an MB.

The quad at 72%
---------------

At 58% of its rows (q04, 182.14 x 78.84 um) the quads took 28,720 um2 of a 52,264 um2 core, which left
the top's own cells 0.80 of their rows at the 62% rule. The quad now fills 72%: 147.15 x 78.84 um.

=====  ===========  ==================================================  ============================
run    utilization  change                                              result
=====  ===========  ==================================================  ============================
q05a   0.68         ports as above                                      1 gcell edge over at global
                                                                        route, in the broadcast's
                                                                        entry band
q05    0.72         entry band at 40%                                   no overflow, no router
                                                                        marker, +11.1 ps setup,
                                                                        +13.5 ps hold extracted
q06    0.72         M7 straps at 5.4 um, entry band at 35%, parameter   no overflow, no marker,
                    port of 276 bits                                    +11.8 ps setup, +13.9 ps
                                                                        hold extracted
=====  ===========  ==================================================  ============================

The sign-off run of q05 (``signoff run signoff/hoolock_lane_quad.toml -j 4``, 30 minutes) passed every
check but the record, which it was not asked to write: setup +19.2 ps and hold +13.6 ps over both modes
and three corners, 25.28 mW. Its drop was 1.43% on VDD and 1.19% on VSS, over the quad's part of 1.2%
on VDD, so q06 has its M7 straps, its supply pins, twice as close. With the M5 straps twice as close as
well, three gcell edges of the entry band stayed a track over, and at 40% with the closer M7 straps two.
No sign-off run was made of q06 in this record.

The top at the 62% rule
-----------------------

All of these runs have one broadcast stage, the quads at 72% (t03b at 68%) and the east strip's width as
given. At the rule the top's own cells, with their scan twins, fill 0.73 of the rows left to them.

=====  =======================================  =========================================================
run    core (um) and change                     result
=====  =======================================  =========================================================
t03a   the stage copied for each quad, quad     placement -289.5 ps; the tree stopped (the quads' clock
       at 68%                                   could not be hung)
t03b   287.06 x 179.55, quad at 68%, east       placement -361.2 ps: the window streams spilled into the
       30 um                                    east strip
t03c   287.06 x 179.55, east 20 um              placement -43.4 ps, tree repaired -69.4 ps; first global
                                                route 305,578 edges over, 65.2% of the resources used
t03d   287.06 x 179.55, east 30 um              placement +19.5 ps, tree repaired +0.9 ps; first route
                                                86,789 edges over (55.6%), tightest 1,464% at the
                                                decoder's end of the channel
t03g   as t03d, the streams in a region of      global placement stopped: the region holds 4,070 um2 of
       their own west of the quads              rows for 4,399 um2 of cells
=====  =======================================  =========================================================

Three floorplans at the rule, each with its own fix of the one before, missed. The die-area goal stands in
``signoff/pending`` with the figure of t03o.

The top's share of its rows
---------------------------

The core then grows until the top's own cells fill a set share of the rows left to them. Overflow is of
the first global route, and after the hold repair's second route in brackets.

=====  ======  ======================================================  ===================================
run    share   change                                                  result
=====  ======  ======================================================  ===================================
t03e   0.60    as t03d                                                 placement +11.0 ps, tree +0.4 ps;
                                                                       18,783 (18,933); 69% at the
                                                                       decoder's end, 30% at the west
                                                                       mouth
t03f   0.60    streams in their own region                             144,480 (256,253)
t03h   0.60    scheduler in a region over the channel                  placement -180.5 ps
t03i   0.55    as t03h                                                 placement -420.1 ps: stream 3's
                                                                       patch registers pulled apart
t03k   0.60    decoder region at 35%                                   25,307 (25,505)
t03j   0.55    as t03e                                                 10,003 (15,152); 82% at the west
                                                                       mouth
t03m   0.60    no cell in the channel's first 12 um                    18,586 (19,104)
t03l   0.55    as t03m                                                 6,558 (6,857); 59% at the west
                                                                       mouth, 41% at the decoder's end
t03n2  0.55    as t03l, decoder region into the east strip             14,998 (15,086)
t03n   0.50    as t03l                                                 1,810 (2,268), placement +42.8 ps
=====  ======  ======================================================  ===================================

In t03e the streams' cells filled the channel's west half: every patch register is drawn to the quads'
west edge at the channel's latitude, and inside the mouth the channel offered room. Their wires then turned
back west round the quads' corners. Closing the channel to them, by a region for the streams (t03f) or
for the scheduler (t03h, t03i), pulled the patch registers away from their own logic and made it worse.
Keeping the mouth free of cells at global placement, a soft blockage over its first 12 um (t03m, t03l),
helped at 0.55. The decoder's hot spot is its own nets where they meet the command skid and the compare
unit in the east strip. Spread over 100 um (t03k) or into the east strip (t03n2), it overflowed more.
In t03n and t03l the skid registers of the west inputs stood in a region of their own, which kept their
port buffers out: the buffers stood 50 um from their pins, and those inputs missed setup by 78.2 ps
after the tree. The checkout's settings leave the strip free instead.

The layout of the checkout (t03o)
---------------------------------

t03o is t03n without the skids' region, built by ``make LEVEL=hoolock_fme12 route gds picture`` on the
quad of q06: core 307.37 x 192.24 um (1.60:1), die 309.53 x 194.40 um (60,173 um2), the top's own cells
0.50 of the 23,575 um2 left to them.

=====================================  ===========================================================
stage                                  figure
=====================================  ===========================================================
placement                              +30.8 ps setup at SS (placement wires)
tree, repaired                         -112.6 ps at SS on the rst_n input (the flow's one-period
                                       bound from the tree's mean arrival), -106.8 ps on the
                                       weight file's path into the scheduler; +9.9 ps hold at FF
global route                           first route 1,579 gcell edges over (35.5% of the resources),
                                       2,487 after the hold repair; -106.2 ps setup, -1.5 ps hold
                                       at FF
detailed route                         no router marker, no antenna violation
repair on the routed design            62 cells resized, 68 hold buffers, 328 nets routed again,
                                       no router marker
extracted (flow)                       -66.9 ps setup at SS before the repair, -41.3 ps after (TNS
                                       -1,854.2 ps); +7.0 ps hold at FF
clock (flow extraction, 22,000 sinks)  insertion 329.2 / 262.8 / 227.9 ps, skew 39.0 / 34.1 /
                                       33.7 ps at SS / TT / FF; each quad's clk pin hung at the
                                       root net, its registers 4 ps from the top's mean
Vt                                     top SLVT 13.3%
=====================================  ===========================================================

Of the overflow that remains, 75.7% lies at the channel's west mouth, now in a ring round the cleared
first 12 um, and 22.1% at the decoder's end of the channel (``runs/t03-congestion-t03o.png``, peak 47
against 226 on t02p). Every layer carries some: M4 24.9%, M6 24.1%, M2 20.3%, the vertical layers 9% to
12% each.

Before the repair on the routed design, a sign-off run of t03o's timing alone (``--only
slack,electrical,clocks``) read setup -61.1 ps at SS in the functional mode on 131 of 48,723 endpoints,
worst from the compare unit's record ``g_record[4].cost_q[14]`` into ``u_quad_1/best[82]``, and every hold
check met (+7.6 ps). Its electrical and clock checks passed. The rst_n input met its bound by 373 ps there,
since the sign-off modes give it no input delay.

Repair at global route and elsewhere
------------------------------------

From t03o's tree, the repair of slews and setup at global route raised the second route's overflow from
1,579 to 11,544 edges and left setup at -199.5 ps (t03p1); setup repair alone left -115.2 ps with 2,468
edges (t03p2). Neither went on. The repair on the routed design stops on the compare unit's clock-gate
enables, whose gates the tree clocks about 80 ps before the registers' mean, on the bests that the records
behind those gates send to ``u_quad_1`` across the east strip, and on the weight file's path into the
scheduler. It resized the same cells with the sign-off SPEF read in place of the flow's extraction, and
with either of two wider sets of moves. A region for the compare unit at the channel's latitude, so that
its bests reach both quads alike, overflowed on 126,002 edges (t03q).
