Sign-off of the twelve-channel top on t02p
==========================================

The second whole sign-off run of the level ``hoolock_fme12``, on layout t02p: the flow of commit 3f941df,
the top laid out on the quad's timing views written from the quad's sign-off run on q04 (``make
signoff-fme12``, which ran the quad's whole run first: SIGNOFF PASS, 26 checks, its figures those of
``runs/signoff-quad-q04.rst``). ``make signoff-fme12`` stopped at the top's clock report (skew 66.9 ps at
SS, see ``runs/t02-top-route.rst``), so the top's GDS and picture (``make LEVEL=hoolock_fme12 gds
picture``), this run (``signoff run signoff/hoolock_fme12.toml -j 4 --record``, 56 minutes) and the
project's checks after it were started by hand, in the target's order. The quad's report was in place, so
power, drop and levels ran in the whole run. Excerpt of the run's report (long lines cut, and routing's lines on cut spacing, cut shorts and M3 and
M6 corner spacing left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  crossings    3 of 3 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  bench        15 of 15 items passed, 644 s
    OPEN  lvs          6 of 7 items passed, 749 s
            fail shorts: 232 shorts: net21159 to net38328 to net39892, net32472 to net36235 to net37479 to net43634, net36645 to net38571 to net42501, _11700_ to net6862, _11817_ to ne
    PASS  power        3 of 3 items passed, 879 s
    PASS  coverage     3 of 3 items passed, 969 s
    FAIL  electrical   6 of 13 items passed, 1041 s
            fail slew/func/SS: 1 pins over; worst u_quad_0/patch0[104] 0.4036 ns (at most 0.3198)
            fail slew/func/TT: 1 pins over; worst u_quad_0/patch0[104] 0.3746 ns (at most 0.3198)
            fail slew/func/FF: 1 pins over; worst u_quad_0/patch0[104] 0.3604 ns (at most 0.3198)
            fail slew/shift/SS: 1 pins over; worst u_quad_0/patch0[104] 0.4036 ns (at most 0.3198)
            fail slew/shift/TT: 1 pins over; worst u_quad_0/patch0[104] 0.3746 ns (at most 0.3198)
            fail slew/shift/FF: 1 pins over; worst u_quad_0/patch0[104] 0.3604 ns (at most 0.3198)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: cmd_data[34], cmd_data[41]
    FAIL  parasitics   3 of 4 items passed, 1044 s
            fail pending/*: nothing fails under the pending row hoolock_fme12:parasitics: remove the row
    OPEN  slack        33 of 36 items passed, 1054 s
            fail setup/func/SS: -0.041898 ns (at least 0), u_cmd_decoder.g_entry[1].g_ref[2].beat_q[41]$_DFF_P_/QN to u_scheduler.u_cand_gen.vx1[12]$_DFF_P_/D; 88 of 51379 endpoints mi
            fail hold/func/FF: -0.008224 ns (at least 0), broadcast[1][1189]$_DFF_P_/QN to g_win_stream[3].u_win_stream.patch_n[5]$_DFF_P_/SI; 10 of 51377 endpoints miss, by 0.02237 ns
            fail hold/shift/FF: -0.008224 ns (at least 0), broadcast[1][1189]$_DFF_P_/QN to g_win_stream[3].u_win_stream.patch_n[5]$_DFF_P_/SI; 10 of 51378 endpoints miss, by 0.02237 n
    PASS  corners      11 of 11 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1191 s
    FAIL  rtl          7 of 8 items passed, 1209 s
            fail pending/*: nothing fails under the pending row hoolock_fme12:rtl: remove the row
    PASS  macros       19 of 19 items passed, 1346 s
    OPEN  routing      4 of 44 items passed, 1796 s
            fail rules/Corner_Spacing/M2: 1 in /var/cache/hoolock_fme12/signoff/hoolock_fme12/routing/violations.txt: net41353 at 103.023 113.337 um [open: the open net and the corner-
            fail rules/Corner_Spacing/M4: 16 in /var/cache/hoolock_fme12/signoff/hoolock_fme12/routing/violations.txt: VDD and net37511 at 107.394 80.205 um, VDD and net44104 at 112.79
    PASS  gatesim      24 of 24 items passed, 1913 s
    PASS  exceptions   3 of 3 items passed, 2348 s
    FAIL  clocks       8 of 10 items passed, 2348 s
            fail slew/func/TT: 94.801 ps (at most 60), g_win_stream[3].u_win_stream.g_fill[5].g_word[0].columns[13]$_DFF_P_/CLK; 3 of 23316 pins over
            fail slew/shift/TT: 94.801 ps (at most 60), g_win_stream[3].u_win_stream.g_fill[5].g_word[0].columns[13]$_DFF_P_/CLK; 3 of 23316 pins over
    PASS  constrained  19 of 19 items passed, 2349 s
    PASS  sdc          22 of 22 items passed, 2349 s
    OPEN  drc          3 of 10 items passed, 2967 s
            fail rule/M4.S.2: 168 of 'Min. horizontal spacing between M4 : 40nm' at (107.84, 125.87) in hoolock_fme, (107.81, 125.87) in hoolock_fme, (108.28, 125.05) in hoolock_fme an
            fail rule/M5.S.2: 94 of 'Min. vertical spacing between M5 : 40nm' at (108.49, 125.89) in hoolock_fme, (102.88, 121.33) in hoolock_fme, (102.88, 121.34) in hoolock_fme and 9
            fail rule/M6.S.2: 44 of 'Min. horizontal spacing between M6 : 40nm' at (106.02, 123.23) in hoolock_fme, (106.04, 123.23) in hoolock_fme, (103.72, 122.33) in hoolock_fme and
            fail rule/M7.S.2: 6 of 'Min. vertical spacing between M7 : 40nm' at (107.28, 124.15) in hoolock_fme, (107.28, 124.16) in hoolock_fme, (105.10, 87.67) in hoolock_fme and 3 m
            fail rule/V4.S.1-2-3: 10 of 'Min. spacing between V4 : 33nm' at (108.49, 125.89) in hoolock_fme, (105.92, 122.89) in hoolock_fme, (106.91, 119.94) in hoolock_fme and 7 more
            fail rule/V5.S.1-2-3: 25 of 'Min. spacing between V5 : 33nm' at (105.61, 118.97) in hoolock_fme, (107.15, 120.06) in hoolock_fme, (104.32, 118.59) in hoolock_fme and 22 mor
            fail rule/V6.S.1-2-3: 17 of 'Min. spacing between V6 : 45nm' at (102.35, 117.18) in hoolock_fme, (103.70, 118.59) in hoolock_fme, (108.46, 124.89) in hoolock_fme and 14 mor
    PASS  mutants      2 of 2 items passed, 3100 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hoolock_fme12 (not signed off): 21 passed; failed: rtl, parasitics, clocks, electrical; open: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, fault

21 checks passed, among them equiv (the quads' scan inputs now held low as the RTL ties them), rtl (with
no undecided register left), LVS's cell comparison (the GDS holds the quad of q04), power (134.60 mW at TT
on the workload run), IR (2.12% at its worst pin), levels, bench, gate simulation, coverage and mutants.
The command failed two pending rows of t02m, ``hoolock_fme12:rtl`` and ``hoolock_fme12:parasitics``, with
"nothing fails under the pending row": both checks pass, and the rows are gone. The rest, each with its
row in ``signoff/pending``:

- slack (open): -41.9 ps setup at SS in func on 88 endpoints, the worst from the command decoder into the
  candidate generator, and -8.2 ps hold at FF in both modes on 10 endpoints, the worst a scan hop into
  window stream 3.
- routing, DRC and LVS (open): the router stopped at its time limit with 2,184 markers, and 2,587 of the
  2,616 markers that the command reads lie within x 95 to 115 um and y 75 to 130 um, at the channel's west
  mouth; LVS traced 232 shorts, and DRC found 364 rule violations.
- electrical (failed, now listed): one quad input, ``u_quad_0/patch0[104]``, at a slew of 403.6 ps at SS
  against 319.8 ps, and two command inputs, ``cmd_data[34]`` and ``cmd_data[41]``, that meet logic with no
  port buffer between (t02m passed this item). The quad's flow keeps its port buffers from the repairs
  (``keep_port_buffers``); the top's does not yet.
- clocks (failed, now listed): a clock slew of 94.8 ps at TT at three registers of window stream 3, on the
  long gated branches that also take the top's skew over 60 ps.

Across the levels, on both sign-off runs' SPEFs (``make flat-timing flat-clock vt-share-levels
ir-levels``): setup -41.83 ps at SS in func (-34.00 ps into ``u_quad_0``, -40.89 ps into ``u_quad_1``),
hold -8.25 ps at FF in both modes (the same scan hop) and positive elsewhere; the clock over all 40,792
sinks 379.02 / 301.52 / 261.92 ps of insertion and 68.94 / 58.96 / 56.72 ps of skew at SS / TT / FF (the
skew fails at SS; the quads' registers' mean 334.6 ps at SS against the top's 337.5 ps); SLVT 19.4% over
both levels; the drops added at each quad's supply pins 1.80% / 1.58% VDD and 2.07% / 2.14% VSS
(``u_quad_0`` / ``u_quad_1``), within 3%, with the top's own 2.12% VDD and 2.05% VSS over its 1.8% part.

On t02p's routed netlists: the scan shift through all 16 chains of both levels and the quad's 8 passed,
the four-state reset check passed, and ``make equiv`` on the top's netlist exited 0. The quad's floorplan
check passed; the top's failed only on utilization (0.491 against 0.62).
