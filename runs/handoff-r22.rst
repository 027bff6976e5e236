Hand-off views of r22: clock insertion, SPEF and read-back
==========================================================

The layout is r22, unchanged. This record covers the views that ``make handoff`` writes from it, before
(release 1.0, commit e6a4dbe) and after (commit 6ea4b90).

Clock insertion
---------------

The Liberty view of 1.0 gave a clock insertion of 257.9 / 205.1 / 177.3 ps at SS / TT / FF, while the sign-off
run put the mean register arrival at 271.0 / 211.1 / 178.5 ps. The view-writing session's own log and a set
of trial sessions on r22 showed four causes.

- Extraction. The session extracted the wires with the flow's rules. The layout tool warned that the LEF
  gives no resistance for M8, M9 and V9 and guessed it, and it grounded more coupling than the sign-off
  extraction (520,426 coupling capacitors against 1,465,875). Timed on the sign-off SPEF instead, the
  view's latest sink moved from 257.95 to 268.43 ps at SS (both at 0 ps of slew).
- What the model takes. ``max_clock_tree_path`` and ``min_clock_tree_path`` are the latest and the
  earliest sink, underated, from an ideal ``clk`` pin. They are not a mean, nor the reference register. At
  SS the latest late arrival on the sign-off SPEF is 281.86 ps without a driver, and 281.86 / 1.05 =
  268.44 ps is the view's value.
- The driver. The sign-off figures count the ``BUFx4_ASAP7_75t_L`` that the functional SDC puts on
  ``clk``, and the view leaves it out on purpose, since it would be counted into every arc. It adds 15.6 ps
  to the mean at SS (16.7 ps to the latest sink).
- Corners. Each view was written with one corner loaded, which is right. Loading the views' SDC or the
  full functional SDC gave the same tables.

The old check compared the view at 0 ps of slew with the flow's clock report (latest sink, with the driver,
on the flow's extraction) within 10%. That is about 27 ps at SS, so the 10.8 ps error passed.

Fix
---

The views are written from the sign-off run's SPEF, which is also the SPEF handed off. A separate session
at each corner times the routed block on the same SPEF twice: with the driver, for the driver's slew and the
mean register arrival, and with that slew on ``clk`` and no driver, for the earliest early and latest late
sink as the view sees them. ``scripts/check_views.py`` takes the view's tables at that slew, derated 0.95
early and 1.05 late, and bounds the difference at 2 ps. It bounds the mean against the sign-off report at
0.5 ps and requires that report to name the same DEF.

=======  ===============================  ===============================  ==================
corner   view of 1.0 against layout       view of 1.0.1 against layout     mean against
         (latest late / earliest early)   (latest late / earliest early)   sign-off
=======  ===============================  ===============================  ==================
SS       -10.78 / -5.32 ps, FAIL          -0.19 / -0.13 ps                 -0.11 ps
TT       -8.33 / -4.69 ps, FAIL           -0.02 / -0.05 ps                 -0.04 ps
FF       -5.66 / -4.52 ps, FAIL           -0.01 / -0.05 ps                 +0.01 ps
=======  ===============================  ===============================  ==================

The 1.0 column is the new check run on the views of 1.0 (``build/handoff`` of the clean build of e6a4dbe)
with the figures of the new sessions.

The hand-off SDCs had chosen their reference register at ``read_sdc``, before the wires were extracted.
The SPEF is now read first, and the functional reference (``u_win_loader.high_data[3][42]``) arrives at
270.84 ps at SS, the mean.

Timing read-back
----------------

Each corner's view was instanced in a minimal top, with the port delays of the functional hand-off SDC on a
virtual clock at the reference register's early and late arrival. Compared with the flat timing of the
routed block on the same SPEF, the inputs agreed within 2.6 ps, while the outputs were 6.5 to 27.6 ps worse at
the top. ``PathEnd`` reported the flat outputs' clock reconvergence credit at 24.86 ps (``win_``, ``mb_``)
and 12.89 ps (``cmd_``, ``res_``) at SS, the clock path that each output's register shares with the
reference register, which no timing view can carry. With that credit taken off the flat slack, every group
agrees within 3 ps at every corner, and the bound is set at 4 ps. The same top at SS with the FF view fails
16 of 16 checks by 30 to 183 ps.

Abstract read-back
------------------

The abstract of 1.0 placed in a minimal top and routed to one pin on each edge left four pins without an
access point and six spacing markers. The pins were cut out of the blockage with the layers' minimum spacing
(24 nm on M4 and M5), while the technology's spacing table asks 72 nm between wide metal and a minimum wire,
and the router takes the blockage as wide metal. With the cut-outs at the wide-metal spacing, the same run
routes with no marker, every pin has access, and the supply grid joins the block's M9 straps from the Pad
layer.

==================================  ===========  ===========
abstract read-back                  1.0          1.0.1
==================================  ===========  ===========
pins without access                 4            0
router markers                      6            0
open nets                           0 of 8       0 of 8
supply grids joined                 VDD, VSS     VDD, VSS
==================================  ===========  ===========

The abstract read-back runs no timing and checks no density rule on the Pad layer.

Release runs
------------

From a clean checkout of 6ea4b90, ``make signoff`` rebuilt r22 with the same DEF and netlist as release 1.0
(the GDS differs only in the merge's dates) and ended::

    SIGNOFF PASS hoolock_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN PASS
    X CHECK PASS
    equiv: build/flow/final.v exit 0 after 105 s
    check_floorplan: 0 failed

The release run on the same build::

    SIGNOFF PASS hoolock_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` on the same checkout then passed, with ``check_views: all views agree with the layout``,
``compare_readback: the top agrees with the flat timing``, ``readback-other-corner: failed as it must, 16
groups off``, ``lef_readback: PASS`` and ``lef-readback-shut: failed as it must, on u_block/win_tdata[10]``.

