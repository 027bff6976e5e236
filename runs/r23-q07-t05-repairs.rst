r23, q07 and t05: the repairs of two RTL faults and the untimed scan enable, laid out at every level
=====================================================================================================

Three faults needed new layouts of both builds: the six-channel block (r23, after r22), the quad (q07, after
q06) and the top (t05, after t04f). Each run below is one that the checkout of the named commit builds with
``make route gds picture`` at its level (8 threads), unless it says otherwise. Figures come from the run's
flow logs unless a sign-off run is named.

Faults
------

- The symmetric backward vector. The standard derives each component as
  -((v x db x (512 / df) + 256) >> 9) with an arithmetic shift. The specification, the model and the candidate
  generator rounded the magnitude and applied the sign afterwards, which is one quarter sample too large for a
  negative component whenever v x db x (512 / df) is an odd multiple of 256 (v = -3 gave +2 for +1 at
  df = 2 and db = 1). The anchors, offsets and validity of the symmetric pairs moved with it. The candidate
  generator now rounds a negative component's magnitude with 255 in place of 256, and the model shifts the
  signed product. The locked ``symmetric`` and ``two_b`` cases, which the case generator now gives byte for
  byte, failed at result words 19 and 49 on the RTL of commit e080b3f.
- The broadcast stage had no reset (``g_broadcast`` in the flat top, the quad's register at its west pins).
  With ``rst_n`` low at one edge the units are in reset for one cycle, at whose end the scheduler's
  ``beat_valid`` clears while the stage takes the scheduler's last beat, and the lanes take that beat as live
  one edge later. At beat 63 every lane reported a result for a wave that the compare unit never saw, and the
  engine stayed a wave out of step. The locked ``reset_points`` run, which now cuts the ``ties`` case with
  64 resets of one edge, failed with the compare unit's assertion "lane results arrived with no wave
  description".
- Nothing timed ``scan_en``. The shift constraints held it at 1 by case analysis, as the functional ones hold
  it at 0. The shift mode now times it as data with the mode's port budget, and ``make shift-enable`` fails
  on a level whose shift constraints time no path from it (the held copy of the quad's constraints gives no
  path, and the target that must fail on it does).

Every register without a reset that carries a valid, first, last, tag or select bit was traced to its
readers on the RTL of commit 839d298. Each other one is read only behind a qualifier that has a reset and is
set again only by an event after the reset that reloads the register. A sweep of about 5,600 one-edge resets
a build, over the ``ties``, ``sets``, ``packets``, ``symmetric`` and ``stats_bound`` cases in a copy of the
testbench, passed at both builds; that copy is not part of the project.

Runs
----

- r23a (commit 839d298): the broadcast stage resets its valid bit only. Global routing ended 17 gcell edges over,
  15 of them in one gcell row at the foot of the statistics table, where M6 is the only horizontal layer over the
  table and 185 nets have pins on both sides of it. Detailed routing left no router marker. Set aside, because
  ``make proof-lane``, with its restated broadcast stage reset in the same way, then found a first flag standing
  in an idle lane stage (``stray_flag`` in frame 23): with only the valid bit reset, a one-cycle reset could
  leave ``beat_first`` or beat 63 in the stage with the valid bit low. No result changed, since every reader of
  those flags also needs the beat, but the rule on which the quad's survivor rests did not hold.
- r23b (commit 31f9c8c): the stage resets its eight control bits (valid, first, count), and the proof holds
  again. The tree's repair stopped at -91.2 ps. With the test controls free, the flow held the reset bypass from
  ``rst_n`` around the synchronizer to the functional period counted from the mean register arrival (-180.4 ps at
  the tree), which no sign-off mode asks, since the bypass carries ``rst_n`` only in scan shift. The repair took
  that target as out of reach and stopped early, leaving a statistics divider path.
- r23c (commit ab9db9d): the flow bounds the bypass by the shift period less the tester's 30% (7 ns). The tree's
  repair ends at +0.6 ps and global routing has no overflow. Its sign-off run failed the electrical group: ten
  current-MB inputs (``mb_tdata[18]``, ``[37]``, ``[39]`` and more) met logic with no buffer, since a repair
  after ``buffer_ports`` had taken their port buffers out. The six-channel flow did not keep its port buffers, as
  both levels of the twelve-channel build do.
- r23d (commit 8024629): the shared settings keep the port buffers (318 kept, 50 added where ``buffer_ports``
  left none). This is the six-channel layout of the checkout.
- q07 (commit ab9db9d, unchanged by 8024629): the quad with the same RTL. Global routing ends 2 gcell edges over
  by one track in lane 2's path B (19 wires on 18 tracks), listed in ``signoff/pending``, and detailed routing
  leaves no router marker. The same RTL at 4 threads gave the same slacks at every stage.
- t05 (commit ab9db9d, unchanged by 8024629): the top on q07's views. Global routing ends 4,806 gcell edges over
  (2,402 on t04f), 78.4% at the channel's west mouth, where the window streams' nets cross to both quads'
  broadcast pins, and 21.5% at the channel's east end (``scripts/congestion_breakdown.py``). Detailed routing
  leaves no router marker, and the repair on the routed design ends positive.

==============================  ===============  ===============  ===============  ===============  ===============
figure                          r22d             r23d             q06              q07              t05
==============================  ===============  ===============  ===============  ===============  ===============
synthesized cells               106,185          105,711          52,653           52,970           56,223
tree, repaired, SS setup        --               +7.0 ps          --               +0.1 ps          +8.3 ps
global route, repaired, SS      --               +5.1 ps          --               +19.2 ps         -70.4 ps
overflow after hold repair      0                0                0                2                4,806
extracted (flow), SS setup      +13.2 ps         +13.1 ps         +11.8 ps         +21.5 ps         +15.8 ps
extracted (flow), FF hold       +4.5 ps          +8.3 ps          +13.9 ps         +13.4 ps         +6.2 ps
router markers                  0                0                0                0                0
clock insertion, SS             273.7 ps         279.6 ps         172.3 ps         167.6 ps         330.9 ps
clock skew, SS                  24.0 ps          25.8 ps          15.4 ps          15.4 ps          44.5 ps
SLVT share                      22.9%            21.9%            22.5%            22.5%            14.2%
==============================  ===============  ===============  ===============  ===============  ===============

The clock figures are the flow's clock report on the routed database at SS, each over its own level's sinks
(for the top, its own registers and the SRAM clock pins).

Sign-off
--------

The sign-off runs ran on clean checkouts of commit 8024629 at ``-j 4``: ``make signoff`` for the six-channel
block, and the steps of ``make signoff-fme12`` for the quad and the top.

The six-channel block, r23d (54 minutes)::

    PASS  electrical   13 of 13 items passed, 1071 s
    PASS  slack        36 of 36 items passed, 1080 s
    PASS  ir           2 of 2 items passed, 2140 s
    PASS  routing      6 of 6 items passed, 2472 s
    PASS  gatesim      24 of 24 items passed, 2643 s
    PASS  drc          3 of 3 items passed, 3030 s
    PASS  mutants      2 of 2 items passed, 3254 s
    SIGNOFF PASS hoolock_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +17.6 ps (func, SS) and hold +7.4 ps (FF), the drop 1.37% on VDD and 1.55% on VSS, and the workload
run 81.7 mW. The worst shift setup is now from ``scan_en`` into a clock gate's test enable, +6.47 ns. The
mutation check caught 27 of 30 and 18 of 20 and left the same five survivors as on r22. The checks that follow
passed: SCAN PASS on all 16 chains (1,861 and 1,862 flip-flops), ``make shift-enable`` (29,785 flip-flops and
395 clock gates timed from ``scan_en``), X CHECK PASS, the equivalence proof (exit 0) and the floorplan check (0
failed). ``make handoff`` on the same build passed: the views agree with the layout, the timing read-back is
within 2.61 ps of the flat timing at every corner after the reconvergence credit, the read-back with the fast
view fails as it must (16 groups off), the abstract routes with no marker, and the abstract with the west pins
moved into the blockage fails as it must.

The quad, q07 (29 minutes, beside the end of the six-channel run)::

    PASS  equiv        5 of 5 items passed, 158 s
    PASS  slack        30 of 30 items passed, 447 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  ir           2 of 2 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 1603 s
    PASS  mutants      2 of 2 items passed, 1752 s
    SIGNOFF PASS hoolock_lane_quad: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup is +25.9 ps (func, SS) and hold +13.3 ps (FF), the drop 1.15% on VDD and 1.12% on VSS, and 25.6 mW.
The mutation check caught 27 of 30 (two more proved equivalent by the command) and 17 of 20 (one proved
equivalent), and drew the same six survivors as on q06.

The top, t05 (49 minutes, after the quad's run)::

    PASS  electrical   13 of 13 items passed, 516 s
    PASS  slack        36 of 36 items passed, 520 s
    PASS  routing      6 of 6 items passed, 1362 s
    PASS  clocks       10 of 10 items passed, 1436 s
    PASS  ir           2 of 2 items passed, 1447 s
    FAIL  drc          3 of 4 items passed, 2803 s
            fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (128.50, 152.41) in hoolock_fme, (128.53, 152.41) in hoolock_fme, (277.26, 24.25) in hoolock_fme and 1 more; stock blocks have none
    PASS  mutants      2 of 2 items passed, 2955 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 60424 (at most 53400)
    SIGNOFF FAIL hoolock_fme12 (not signed off): 27 passed; failed: drc; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +16.1 ps (func, SS) and hold +5.7 ps (FF), the drop 0.98% on VDD and 0.88% on VSS, and 124.4 mW. The
mutation check left the four survivors of t04f, which ``make proof-weight``, ``make proof-decoder-gate`` and
``make proof-cur-fetch`` prove and the verification notes argue.

The DRC markers sit at two spots on the quads' pin edges, each a pair of M4 edges 36 nm (u_quad_0's west edge,
x = 128.497 to 128.533 um at y = 152.41 um) and 30 nm (u_quad_1's east edge, x = 277.235 to 277.265 um at
y = 24.25 um) apart. At the first, net2997 (to ``patch3[41]``, whose pin is 19.7 um further north) leaves a
short M4 stub that ends at the quad's boundary inside the abstract's cut-out round the M4 pin ``patch2[88]``.
At the second, net ``_06956_`` (to ``result_cost[441]``, 240 nm further south) ends an M4 shape at the
boundary on the free track between the pins of ``result_cost[440]`` and ``result_cost[439]``. The abstract
opens each pin's cut-out at the wide-metal spacing (72 nm), so the router sees free metal on those tracks,
while the quad's own M4 lies 36 and 30 nm inside. Router markers were 0, and the flow's check of the routed top
cannot see the quad's shapes. The deck ran 124 of the die's 620 windows, so the others can hold more. The run
of t04f passed the deck on the windows that it drew. Not mended in this landing; ``signoff/pending`` lists it.

Across the levels, on both sign-off SPEFs, the project's checks pass: ``make flat-timing`` (setup +16.62 ps at
SS, hold +5.65 ps at FF), ``make flat-clock`` (insertion 336.04 / 262.90 / 224.60 ps and skew 45.59 / 37.14 /
34.30 ps at SS / TT / FF over 39,476 sinks, the quads' registers 7.6 ps after the top's at SS), ``make
vt-share-levels`` (19.1%) and ``make ir-levels`` (at most 1.98% on VDD and 1.96% on VSS added at a quad's
pins). SCAN PASS through both levels' chains, ``make shift-enable`` at both levels (the top: 22,000 flip-flops,
299 clock gates and both quads' pins) with the held variant failing at the quad, X CHECK PASS, and both
levels' equivalence proofs (exit 0). The top's floorplan check fails only on utilization (0.539 against 0.62),
which ``make signoff-fme12`` stops at, so the steps after it ran by hand in the target's order.

========================================  ================  ================
figure (sign-off)                         r22               r23d
========================================  ================  ================
setup, worst over modes and corners       +17.6 ps          +17.6 ps
hold, worst over modes and corners        +4.2 ps           +7.4 ps
drop VDD / VSS                            1.55% / 1.31%     1.37% / 1.55%
power, workload at TT                     81.4 mW           81.7 mW
clock skew                                28.1 ps           24.6 ps
timing exceptions                         6                 5
========================================  ================  ================
