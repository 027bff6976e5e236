Sign-off of the quad on q04
===========================

The whole sign-off run of the level ``hoolock_lane_quad`` on layout q04 (commit cd9645a, a clean checkout
of that commit), with ``signoff run signoff/hoolock_lane_quad.toml -j 4 --record``. It took 54 minutes and
gave SIGNOFF PASS. Its figures are in ``runs/signoff.csv``. An excerpt of its report::

    PASS  lvs          7 of 7 items passed, 290 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        3 of 3 items passed, 911 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  electrical   13 of 13 items passed, 981 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed, 984 s
    PASS  corners      11 of 11 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1299 s
            note: static, with ideal supplies: VDD over its 16 pin shapes on M7; VSS over its 17 pin shapes on M7
    PASS  coverage     3 of 3 items passed, 1412 s
    PASS  rtl          6 of 6 items passed, 1872 s
    PASS  drc          3 of 3 items passed, 2387 s
            note: the deck ran on 36 of the die's 152 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 2419 s
    PASS  mutants      2 of 2 items passed, 2733 s
            note: survivor 3 (all): rtl/hoolock_interp_filter.sv:60: bit 3 of 'SUM_WIDTH'(ROUND) + centre_high + centre_low + near_high' stuck at 1 in 'SUM_WIDTH'(ROUND) + centre_high + centre_low + near_high + near_middle', in the logic of g_lane[2].u_lane.u_path_b.g_horizontal[3].u_filter.sum (Yosys's $add, pin A, bit 3 of 25)
    PASS  clocks       10 of 10 items passed, 3204 s
    PASS  constrained  19 of 19 items passed, 3204 s
    figures: bench_cycles_per_mb=448 bench_lanes=8 synth_cells=52653 die_area_um2=14360 core_area_um2=13801 cell_area_um2=8892.8 wire_length_um=3.6891e+05 power_mw=25.273 period_ns=0.6734 setup_slack_ns=0.021368 hold_slack_ns=0.013007 timed_endpoints=36376 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS hoolock_lane_quad: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run on q03 before it (the same layout but for the port buffers) was stopped once its electrical check
failed on ``param[1]``, which met a lane's logic with no buffer; q02 before that failed the same way. The
quad's flow now buffers every read input that buffer_ports passes over (``flow/place.tcl``, nine in q04)
and keeps the port buffers from the later repairs.

Timing views from the sign-off SPEF
-----------------------------------

``make views LEVEL=hoolock_lane_quad FLOW_SPEF=build/signoff/hoolock_lane_quad/parasitics/@CORNER@.spef
VIEWS_DIR=build/hoolock_lane_quad/views_signoff`` wrote the LEF and a timing view per corner from this run's
SPEF, each corner in a session of its own and from the SDC without the clock port's driving cell. The
top's layout t02m and its sign-off run used the views from the flow's extraction of q04
(``build/hoolock_lane_quad/views``), not these.
