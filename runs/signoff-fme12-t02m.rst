Sign-off of the twelve-channel top on t02m
==========================================

The first whole sign-off run of the level ``hoolock_fme12``, on layout t02m (the flow of commit 6eb4106,
run from its working tree, with the quad of q04), with ``signoff run signoff/hoolock_fme12.toml -j 4
--record``. It ran beside the quad's run on q04, which had emptied the quad's report when the top's power,
drop and level checks came to read it, so those three stopped with an error. They ran again by group once
the quad's run had ended (``--only levels,power,ir --out build/signoff/hoolock_fme12.after``). An excerpt of
the whole run's report::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 94 s
            note: cells inside hoolock_lane_quad are not counted
    PASS  structure    6 of 6 items passed, 116 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  placement    4 of 4 items passed, 257 s
    PASS  crossings    3 of 3 items passed, 279 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    FAIL  lvs          1 of 3 items passed, 802 s
            fail gds/cells: 1 cells differ between the GDS and the database: hoolock_lane_quad is not drawn as in its library
            error run: the connections were not traced, since the cells differ
    PASS  bench        15 of 15 items passed, 956 s
    PASS  coverage     3 of 3 items passed, 1057 s
            note: 3 points in constant functions, or in code that constants switch off, are not counted
    FAIL  equiv        5 of 6 items passed, 1098 s
            fail macros: 16 of 5011 macro inputs differ from the synthesised netlist: u_quad_1/scan_in[0], u_quad_1/scan_in[1], u_quad_1/scan_in[2], u_quad_1/scan_in[3], u_quad_1/scan_in[4] and 11 more
            note: compared only with scan_en = 0, test_mode = 0
    PASS  electrical   13 of 13 items passed, 1409 s
            note: neither Liberty nor the SDC limits fanout
    FAIL  parasitics   0 of 3 items passed, 1418 s
            fail SS: 1 of 105778 loaded nets have no or partial parasitics (unrouted or open?): net29612
            fail TT: 1 of 105778 loaded nets have no or partial parasitics (unrouted or open?): net29612
    FAIL  slack        35 of 36 items passed, 1427 s
            fail setup/func/SS: -0.051132 ns (at least 0), broadcast[1][1122]$_DFF_P_/QN to u_quad_0/patch3[130]; 134 of 51379 endpoints miss, by 1.739 ns in all
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1428 s
            note: one set of RC rules serves the slow and the fast corner
    FAIL  rtl          4 of 6 items passed, 1824 s
            error registers: 171 of 23356 registers' next states are undecided, with differences elsewhere: u_scheduler.u_cand_gen.cost8[10], u_scheduler.u_cand_gen.cost8[11], u_scheduler.u_cand_gen.cost8[12], u_schedule
            fail macros: 16 of 5011 macro inputs differ from the RTL: u_quad_1/scan_in[0], u_quad_1/scan_in[1], u_quad_1/scan_in[2], u_quad_1/scan_in[3], u_quad_1/scan_in[4] and 11 more
    PASS  macros       19 of 19 items passed, 1931 s
    ERROR power        0 of 1 items passed, 1932 s
            error run: macro.report: there is no file build/signoff/hoolock_lane_quad/report.json
    PASS  exceptions   3 of 3 items passed, 2742 s
    PASS  constrained  19 of 19 items passed, 2744 s
    PASS  clocks       10 of 10 items passed, 2744 s
    PASS  sdc          22 of 22 items passed, 2745 s
    PASS  gatesim      24 of 24 items passed, 2798 s
    FAIL  routing      3 of 47 items passed, 2995 s
            fail opens: 1 of 105800 signal nets open: net29612 (u_cmd_decoder._2008_/B2 on M1 at 254.691 94.653 um does not reach u_cmd_decoder._2008_/B3)
            fail rules/Corner_Spacing/M2: 3 in /var/cache/hoolock_fme12/signoff/hoolock_fme12/routing/violations.txt: _11196_ and net21050 at 102.231 113.067 um, net41553 and net6645 at 110.871 80.091 um, net5426 at 111.
    PASS  mutants      2 of 2 items passed, 4629 s
            note: survivor 7 (all): rtl/hoolock_cur_stream.sv:64: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_cur_stream.fetch
            note: survivor 9 (all): rtl/hoolock_weight_mult.sv:32: u_quad_1.g_lane[1].u_lane.u_path_b.u_weight.g_multiply[1].u_multiply.sum_2a[3] stuck at 0 in 'sum_2a ^ carry_2a', in the logic of u_quad_1.g_lane[1].u_la
    FAIL  drc          2 of 11 items passed, 4787 s
            fail gds/cells: 1 cells differ between the GDS and the database: hoolock_lane_quad is not drawn as in its library
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (107.74, 125.88) in hoolock_fme; stock blocks have none
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_mb=448 bench_lanes=8 synth_cells=58857 die_area_um2=66785 core_area_um2=65643 cell_area_um2=16445 wire_length_um=1.2054e+06 period_ns=0.6734 setup_slack_ns=-0.051132 hold_slack_ns=0.004607 t
    SIGNOFF FAIL hoolock_fme12 (not signed off): 19 passed; failed: equiv, rtl, routing, power, ir, drc, lvs, parasitics, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_cycles_per_mb=448 bench_lanes=8 synth_cells=58857 die_area_um2=66785 core_area_um2=65643 cell_area_um2=16445 wire_length_um=1.2054e+06 period_ns=0.6734 setup_slack_ns=-0.051132 hold_slack_ns=0.004607 timed_endpoints=1.0293e+05 exceptions=6 excepted_endpoints=4 max_delays_ns=0.6734
    SIGNOFF FAIL hoolock_fme12 (not signed off): 19 passed; failed: equiv, rtl, routing, power, ir, drc, lvs, parasitics, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run by group, after the quad's run::

    PASS  power        3 of 3 items passed, 594 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each hoolock_lane_quad counts with the 25.27 mW of its own run
    PASS  ir           2 of 2 items passed, 958 s
            note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=134.25
    SIGNOFF PARTIAL hoolock_fme12 (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs,
    SIGNOFF PARTIAL hoolock_fme12 (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults, record

The run took 80 minutes at ``-j 4``, most of it in DRC (139 windows) and the mutants. Its figures are in
``runs/signoff.csv``. 19 checks passed, among them design, structure, placement, grid, crossings, bench
(448 cycles a macroblock at 8 lanes), coverage, gate simulation (24 of 24), mutants, electrical, corners,
clocks, SDC, constrained, exceptions, macros and the goals. The failures and their causes:

- slack: -51.1 ps setup at SS in the functional mode on 134 endpoints, the worst from the top's broadcast
  stage into ``u_quad_0``; hold is met. The top repairs only hold at global route (``runs/t02-top-route.rst``).
- routing, parasitics and DRC: the 6,316 markers that detailed routing left at its time limit, among them
  one open net in the command decoder and spacing markers on M4 and M5 at the channel's west mouth.
- LVS and DRC's cell comparison: the top's GDS was merged with the quad of q03, and the run took q04's
  library; the two quads differ in their port buffers.
- equiv and rtl: the sixteen scan inputs of the quads, tied low in the RTL, are driven by the top's chains.
  The configuration lists the top's own scan ports under ``[[inserted]]``, not the quads' pins. The rtl
  check also left 171 of the scheduler's registers undecided beside them.
- power, ir and levels stopped with an error: the quad's run on q04, beside this one, had emptied the
  quad's report. By group after that run they passed: 134.25 mW at TT on the workload run, a drop of 2.15%
  on VDD and 1.81% on VSS, and the level check.
