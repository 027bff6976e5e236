t02: the twelve-channel top through detailed routing
====================================================

The runs t02a to t02m lay out the top ``hoolock_fme12`` on the RTL of commit 2224057 (RTL freeze) and on
the quad of the same pass: q02 (commit 319019b) for t02a to t02l and q03 (commit d63a8ac) for t02m. Every
run used 8 threads. Each figure below comes from the named run's flow logs.

The quad: on track when mirrored
--------------------------------

The first pass stopped in detailed routing because the mirrored quad's M6 pins lay 8 nm off the top's M6
tracks (DRT-0073 on 1,022 pins). The cause is the platform's track phases, not the quad's height: the M4
tracks start 12 nm past a multiple of 16 nm (the greatest common divisor of the M4 and M6 pitches, 48 and
64 nm) and the M6 tracks on one. Mirrored about the x axis, a pin at height y lands at H - y, which moves
the two layers' phases in opposite senses, so no placement puts both layers on track at once. Both levels
of the twelve-channel build now lay their M6 tracks in the phase of M4's (``flow/track_phase.tcl``, from
0.028 um with the platform's pitch). The top's floorplan then finds the mirrored copy's place with both
layers on track, and stops if it cannot. The flat build keeps the platform's tracks.

The quad routed again with 0 router markers (q02: +19.5 ps setup at SS and +12.1 ps hold at FF,
extracted). Its first whole sign-off run of this pass failed the port check: a repair at placement had
taken out the input buffer of ``param[1]``. The quad's flow now keeps its port buffers from the repairs
(q03: 2,431 of them, 0 router markers, +20.3 ps setup, +11.8 ps hold extracted). In q03 one gcell edge
in lane 2's strip is one track over at global route (18 of 17). Detailed routing cleared it, and it
stands in ``signoff/pending`` as ``hoolock_lane_quad_groute_overflow``.

The top's outline and regions
-----------------------------

==========  ====================  =======================================================  ========================
run         core (um)             change                                                    result
==========  ====================  =======================================================  ========================
t02a        338.31 x 211.41       outline grown until the west's units fill 0.66 of the     stopped in the tree: both
                                  west's free rows; the channel closed to them              quads' clock pins on one
                                                                                           leaf, 122 ps late
t02d        338.31 x 211.41       quads' pins hung again on a nearer tree net               tree -411.9 ps, groute
                                                                                           overflow 45,980,
                                                                                           -667.6 ps
t02e        345.22 x 215.73       west at 0.58                                              tree repaired -261.1 ps;
                                                                                           1,340 stream cells in
                                                                                           the east strip
t02f        352.57 x 220.32       corridor 36 um at 30%                                     overflow 80,731,
                                                                                           -915.0 ps
t02g        345.22 x 215.73       east strip closed to the west's units too                 overflow 1,388,967,
                                                                                           -1,345.3 ps
t02h        316.28 x 197.91       the first pass's outline and regions                      tree +3.0 ps; overflow
                                                                                           66,069, -141.8 ps
t02i        323.73 x 202.77       top's share 0.53, decoder at 0.35                         first route 16,303;
                                                                                           after the full repair
                                                                                           95,732, -346.7 ps
t02j        316.28 x 197.91       as t02h, repair routed incrementally                      66,043, -200.6 ps
t02k        323.73 x 202.77       as t02i, repair routed incrementally                      145,363 left, -311.6 ps
t02l        323.73 x 202.77       as t02i, only hold repaired at global route               15,996, -107.7 ps setup,
                                                                                           -13.5 ps hold at FF
==========  ====================  =======================================================  ========================

Sizing the core for the west's units (t02a to t02g) failed in two ways. The window streams, the statistics
unit, the loaders and the top's broadcast stage hold 9,002 um2 with their scan twins, and the west must
also carry every stream net: the reads from the banks and the rows to both quads' west edges. With the
channel closed to them, global placement inflated the west's cells for routing and pushed the overflow
across the quads into the east strip (t02d, t02e: up to 2,512 stream cells and 243 broadcast registers
there, each net crossing the channel twice). Closing the east strip as well kept every stream cell in the
west, and the west's own routing overflowed by 1.4 million tracks (t02g). The growing core also lengthened
the clock tree: at 338 x 211 um the tree builder hung both quads' clock pins on one leaf with the top's
registers (342 ps from the root, a slew of 219 ps), so that the quads' registers came 122 ps after the
top's. ``flow/hoolock_fme12/quad_clock.tcl`` now takes such late pins off the tree and hangs them on the
tree net that brings the quads' registers nearest the top's, through a buffer of their own; at the outlines
that were kept the tree builder hung them early itself, and that code did not run.

The regions of the first pass (the channel open to the streams, the decoder at the channel's east end, the
reset unit at its west mouth) came back in t02h. A core about 5% larger than the first pass's (the top's
own cells at 0.53 of the rows left to them, the decoder region at 0.35) cut the first global route's
overflow from 66,043 to 16,303 gcell edges (t02i against t02j). The repair at global route undid it: its
slew and setup buffers went where the first route had crowded, and the second, full route overflowed on
95,732 edges with setup falling from -127.0 to -346.7 ps. Routing only the touched nets again left more
(t02k). The top therefore repairs only hold at global route (``flow/hoolock_fme12/routing.tcl``), and its
setup is left to the closure that follows.

Congestion that remains
-----------------------

In t02h the overflow sat in two places, both horizontal (48,967 of 65,332 tracks over, from the congestion
report binned at 8 um): the channel's west mouth, which the streams' nets cross, and the decoder region
at the channel's east end, where the decoder's own nets and their repair buffers meet the paths to the
scheduler and the compare unit. Vertical overflow followed the east strip beside the channel, where the
results and bests of both quads run.

The routed top (t02m)
---------------------

t02m is t02l on the quad q03: core 323.73 x 202.77 um (1.60:1), die 325.89 x 204.93 um (66,785 um2). The
floorplan check fails only on utilization (0.491 over both levels' cells and the SRAMs, against 0.62).

=====================================  ===========================================================
stage                                  figure
=====================================  ===========================================================
tree, repaired                         +4.3 ps setup at SS, +9.1 ps hold at FF (placement wires)
global route                           first route 14,240 edges over, 17,819 after the hold repair;
                                       -137.3 ps setup at SS, -22.5 ps hold at FF
detailed route                         stopped at its limit of 1,500 s with 6,316 router markers;
                                       0 antenna violations
extracted (flow)                       -67.0 ps setup at SS (TNS -2,456.8 ps), +3.3 ps hold at FF
clock (flow extraction, 23,328 sinks)  insertion 350.0 / 275.0 / 234.4 ps, skew 59.1 / 49.5 / 47.1
                                       ps at SS / TT / FF
Vt                                     top SLVT 15.9%; over both levels 19.6% (``make
                                       vt-share-levels``)
=====================================  ===========================================================

The top was routed on the views of q03. The quad was then laid out again (q04, commit cd9645a: the nine
inputs that buffer_ports had passed over got a port buffer), with the same pins, and the top's sign-off run
took q04's views. The GDS of t02m had been merged with q03's quad, so the run's LVS found the quad's cell
unlike its library.

Across the levels
-----------------

``make flat-timing`` and ``make flat-clock`` on both levels' routed netlists, with the sign-off SPEFs of
the top's run and of the quad's run q04 read for each quad copy by its path, one session a corner and
mode. Worst slack in ps:

=========  =======  ======  ==============  ==============  ==============  ==============
session    setup    hold    into u_quad_0   from u_quad_0   into u_quad_1   from u_quad_1
=========  =======  ======  ==============  ==============  ==============  ==============
SS func    -49.25   +23.20  -49.25 / 169.81 +13.09 / 77.60  -30.90 / 132.98 +93.64 / 85.65
SS shift   +6556.16 +23.20  9277.34 / 169.81 9339.69 / 77.60 9295.70 / 132.98 9420.24 / 85.65
TT func    +80.48   +15.70  170.70 / 103.34 197.98 / 49.14  182.78 / 85.57  269.72 / 49.53
TT shift   +6699.54 +15.70  9497.29 / 103.34 9524.59 / 49.14 9509.38 / 85.57 9596.32 / 49.53
FF func    +124.89  +4.54   270.70 / 62.78  296.49 / 32.01  291.47 / 56.24  366.52 / 27.02
FF shift   +6759.34 +4.54   9597.30 / 62.78 9623.09 / 32.01 9618.07 / 56.24 9693.12 / 27.03
=========  =======  ======  ==============  ==============  ==============  ==============

The boundary columns give setup / hold. The clock over all 40,792 sinks of both levels (23,316 top
registers, 12 SRAM clock pins, 8,732 registers in each quad), functional mode: insertion 355.59 / 283.30
/ 244.56 ps and skew 62.43 / 56.06 / 53.93 ps at SS / TT / FF. The skew at SS fails its limit of 60 ps;
the quads' registers centre 8.8 ps before the top's mean (308.0 against 316.8 ps). In shift mode, whose
clock port has the weaker driver, insertion is 373.55 / 294.35 / 252.12 ps (not judged). 39 drivers have
no parasitics in either SPEF.

On the routed netlists: the scan shift through all 16 chains of both levels (2,548 or 2,549 flops each,
1,457 or 1,458 in the top) passed, as did the quad's own 8 chains; the four-state reset check passed;
equivalence of each level's routed netlist with its RTL exited 0 (top 34 s, quad 67 s). The quad's
floorplan check passed (0 failed).

The top on the quad of q04 (t02n)
---------------------------------

t02n is t02m laid out again, unchanged, on the views of q04, as a clean build and CI make it. The small
changes of the quad's timing moved the tree: the top's registers' mean arrival came 34 ps later (361.5
against 327.4 ps), and the port budgets, which count from it, left the reset input's path through the
synchronizer bypass -141.0 ps short after the tree's repair (t02m: +4.3 ps). Global routing overflowed on
12,985 edges with -195.3 ps setup, and detailed routing ended at its limit with 27 router markers, against
6,316 in t02m. On the flow's extraction: -151.5 ps setup at SS, +1.5 ps hold at FF. No sign-off run was
made of t02n.

The tree over the top's own sinks (t02o)
----------------------------------------

In t02n the tree builder took the quads' clock pins as sinks to be reached early by the insertion of their
views (about 157 ps at SS), and set the whole tree later to reach them: its insertion on the flow's
extraction of the routed top was 386.4 ps at SS, over the limit of 380 ps, and ``make ci`` stopped on it.
In t02o (commit e2e3266, on the quad of q04) the tree script takes the
quads' clock pins off the net before the tree is built, and the quads' script hangs them afterwards, by a
buffer of their own between them, on the tree net that centres their registers nearest the top's: of five
nets tried within reach, ``clknet_2_0__f_clk`` (130.4 ps at SS, 35.8 um from the buffer) put the quads'
registers at 329.9 ps against the top's mean of 341.8 ps, within the tolerance of 12 ps, with no delay
buffer. Every other stage and setting is that of t02n, with 8 threads.

=====================================  ===========================================================
stage                                  figure
=====================================  ===========================================================
tree, repaired                         +16.0 ps setup at SS, +9.7 ps hold at FF (placement wires);
                                       t02n: -141.0 ps on the reset input's path
global route                           13,015 gcell edges over after the hold repair; -109.1 ps
                                       setup at SS, -16.5 ps hold at FF (RSZ-0064: the repair left
                                       scan hops in the window streams)
detailed route                         stopped at its limit of 1,500 s with 11 router markers;
                                       0 antenna violations
extracted (flow)                       -108.8 ps setup at SS (TNS -2,758.8 ps), -4.3 ps hold at FF
                                       (two endpoints, TNS -5.9 ps)
clock (flow extraction, 23,328 sinks)  insertion 363.5 / 287.9 / 250.0 ps, skew 50.6 / 41.7 / 42.0
                                       ps at SS / TT / FF; each quad's clk pin at 162.2 / 132.1 /
                                       115.7 ps against the registers' mean of 334.2 / 263.6 /
                                       225.1 ps
=====================================  ===========================================================

The worst setup path runs from ``broadcast[1][461]`` to ``u_quad_1/patch1[109]`` through two BUFx2 cells
that the hold repair left on a long wire (116.5 and 179.9 ps). The other misses are within 50 ps, most of
them into the quads' west pins. The two hold misses are scan hops from a register's QN straight to the
next one's SI (``g_win_stream[3].u_win_stream.g_fill[2]``), whose clocks come from two leaves 46 ps apart
at FF. Both stand in ``signoff/pending`` (``hoolock_fme12_routed_setup_ss``,
``hoolock_fme12_routed_hold``). No sign-off run was made of t02o in this record.

The top on the quad's sign-off views (t02p)
-------------------------------------------

``make signoff-fme12`` on commit 3f941df ran the quad's whole sign-off run on q04 again (SIGNOFF PASS, the
figures of ``runs/signoff-quad-q04.rst`` unchanged), wrote the quad's timing views from that run's SPEF, one
corner a session, and laid the top out on them (t02p), with the flow of t02o and 8 threads.

=====================================  ===========================================================
stage                                  figure
=====================================  ===========================================================
tree, repaired                         +0.2 ps setup at SS, +9.2 ps hold at FF (placement wires);
                                       the quads hang on ``clknet_2_0__f_clk`` (42.7 um away),
                                       their registers at 341.3 ps against the top's 339.2 ps
global route                           11,996 gcell edges over after the hold repair; -111.5 ps
                                       setup at SS, -24.8 ps hold at FF
detailed route                         stopped at its limit of 1,500 s with 2,184 router markers;
                                       0 antenna violations
extracted (flow)                       -60.5 ps setup at SS (TNS -2,029.5 ps), -5.9 ps hold at FF
                                       (TNS -15.4 ps)
clock (flow extraction, 23,328 sinks)  insertion 375.3 / 300.7 / 260.8 ps, skew 66.9 / 60.0 / 57.5
                                       ps at SS / TT / FF: over the skew limit at SS and TT
=====================================  ===========================================================

``make signoff-fme12`` stopped at the top's clock report at SS, so the GDS, the picture, the top's sign-off
run and the checks that follow were run by hand on t02p. The latest registers (up to 401.7 ps late at SS)
are those of window stream 3 behind its clock gates, whose leaf buffers lie between (98, 5) and (161, 93)
um: the tree builder balances gated branches coarsely, and a gate whose registers are spread that far gets a
long branch (read from a timing session on t02p's routed database, the 300 latest registers and their
leaves). In t02o the same registers came within the limit (skew 50.6 ps). The miss stands in
``signoff/pending`` as ``hoolock_fme12_routed_clock``.
