Sign-off of both twelve-channel levels on q06 and t03o
======================================================

Both levels' whole sign-off runs on the layouts that the checkout builds: the quad on q06 (commit 17b0b22,
``signoff run signoff/hoolock_lane_quad.toml -j 4 --record``, 31 minutes) and the top on t03o (commit
984e839 with the pending rows of this record, the same command for ``hoolock_fme12``, 44 minutes), the top
laid out on the quad's views from the flow's extraction as ``make signoff-fme12`` and CI now lay it out.
The steps of ``make signoff-fme12`` were run by hand: the quad's layout and views, then the quad's run and
the top's layout side by side (the top no longer waits for the quad's SPEF), then the top's run, the checks
across the levels and the CI checks. Their figures are in ``runs/signoff.csv``.

The quad
--------

::

    PASS  equiv        5 of 5 items passed, 113 s
    PASS  lvs          7 of 7 items passed, 165 s
    PASS  slack        30 of 30 items passed, 488 s
    PASS  routing      6 of 6 items passed, 748 s
    PASS  ir           2 of 2 items passed, 1014 s
            note: static, with ideal supplies: VDD over its 26 pin shapes on M7; VSS over its 27 pin shapes on M7
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  mutants      2 of 2 items passed, 1765 s
            note: survivor 3 (all): rtl/hoolock_interp_filter.sv:60: bit 3 of 'SUM_WIDTH'(ROUND) + centre_high + ...
            note: survivor 17 (all): rtl/hoolock_lane.sv:157: g_lane[0].u_lane.beat_s[2] stuck at 1
            note: survivor 27 (all): rtl/hoolock_lane.sv:154: 'tag_s[k] == abandoned_tag' stuck at 0 in ...
    figures: ... die_area_um2=11601 core_area_um2=11118 cell_area_um2=8949 ... power_mw=25.403 ...
             setup_slack_ns=0.011716 hold_slack_ns=0.013717 timed_endpoints=36376 ...
    SIGNOFF PASS hoolock_lane_quad: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

The drop is 8.10 mV (1.16%) on VDD and 8.06 mV (1.15%) on VSS, within the quad's part of 1.2%, with its M7
straps at 5.4 um. q05 before them read 1.43% and 1.19%. The three surviving mutants are covered in the
verification notes (Known weaknesses): ``make proof-path-b`` and ``make proof-lane``.

The top
-------

::

    PASS  equiv        6 of 6 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  electrical   13 of 13 items passed, 619 s
    OPEN  slack        35 of 36 items passed, 623 s
            fail setup/func/SS: -0.035381 ns (at least 0), u_compare.g_record[26].cost_q[14]$_DFF_P_/QN to
            u_quad_1/best[456]; 137 of 48723 endpoints miss
    PASS  routing      6 of 6 items passed, 928 s
    PASS  power        3 of 3 items passed, 1153 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  clocks       10 of 10 items passed, 1495 s
    PASS  rtl          7 of 7 items passed, 1540 s
            note: not a full proof: 4 of 70204 compare points rest on 20000 random cycles (u_scheduler.u_cand_gen...
    PASS  gatesim      24 of 24 items passed, 1661 s
    PASS  drc          3 of 3 items passed, 2534 s
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2650 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 60172 (at most 53400) [open: ...]
    figures: ... die_area_um2=60172 core_area_um2=59088 cell_area_um2=15099 wire_length_um=8.8175e+05
             power_mw=125.18 ... setup_slack_ns=-0.035381 hold_slack_ns=0.007549 timed_endpoints=97615 ...
    SIGNOFF OPEN hoolock_fme12 (not signed off): 27 passed; open: slack, goals; not applicable: frozen, antenna,
    rebuilt, faults, record

Routing, DRC and LVS, which failed on t02p on its router markers, pass: t03o has none. Electrical passes
with the top's port buffers kept from the repairs, and clocks passes (t02p: 94.8 ps of clock slew at TT).
Hold meets at every corner in both modes (+7.5 ps at FF). Two items stay open, both listed:

- setup at SS in the functional mode, -35.4 ps on 137 endpoints (TNS -1.348 ns), the bests from the compare
  unit's records into ``u_quad_1`` and the records' clock-gate enables (run record t03, section The layout of
  the checkout),
- the die-area goal: 60,172 um2 against 53,400 um2, after three floorplans at the 62% rule missed.

Three surviving mutants of the top's draw (the current-MB stream's fetch flag reset value, a carry-row bit
of a path-B weight multiply in ``u_quad_1``, and a clock-gate clock inverted in the decoder) and one of its
control draw (the scheduler's announce held high for a window stream) were not examined. The first and
the second look like equivalent mutants of the flat build's list; the check passes at its bar.

Across the levels
-----------------

On both sign-off SPEFs, each quad copy read under its instance path, one session a corner and mode:

=======================  ==========================================================================
check                    result
=======================  ==========================================================================
``make flat-timing``     passed with one listed row: setup -39.26 ps at SS in func (-22.10 ps into
                         ``u_quad_0``, -30.70 ps into ``u_quad_1``), +77.50 / +125.99 ps at TT / FF;
                         hold +19.64 / +15.27 / +7.54 ps at SS / TT / FF in both modes
``make flat-clock``      passed: insertion 335.84 / 269.38 / 234.26 ps and skew 58.31 / 49.85 /
                         46.58 ps at SS / TT / FF over 39,464 sinks; the quads' registers centre at
                         284.6 ps against the top's 313.6 ps at SS
``make vt-share-levels`` passed: SLVT 18.7% over both levels (top 13.3%, quad 22.5%)
``make ir-levels``       passed: 10.95 to 13.90 mV (1.56% to 1.99%) at the quads' supply pins, the
                         two levels added; the top's own drop is 1.18% on VDD and 2.34% on VSS, over
                         its part of 1.8% on VSS, which the script does not hold
=======================  ==========================================================================

The skew at SS keeps 1.7 ps of its limit. The quads' registers come 29 ps before the top's mean in flat
timing, where the flow's views had them 4 ps before it, so the quads hang earlier on the sign-off SPEF
than the flow predicts.

The CI checks of the twelve-channel build on the same layouts (``make fme12-ci`` without its layout
steps): both levels' early runs, the slack gates against ``signoff/pending``, the quad's floorplan check,
the scan shift through all 16 chains of both levels and the quad's own 8, the four-state reset check, and
the equivalence of each level's routed netlist with its RTL all passed. The top's floorplan check fails
only on utilization (0.538 against 0.62), since the outline is grown.
