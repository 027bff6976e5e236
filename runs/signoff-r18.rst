Sign-off on r18, the first whole run
====================================

We ran the sign-off command whole (``make signoff`` minus the rebuild, with
4 cores) on the layout of run r18: RTL of commit 6285b97, flow of commit
fba630c. It took 51 minutes. Of 34 checks, 27 passed, five had nothing to
judge, and two failed::

    PASS  slack        36 of 36 items passed, 1250 s
    PASS  crossings    3 of 3 items passed, 644 s
    PASS  drc          3 of 3 items passed, 2828 s
    PASS  mutants      2 of 2 items passed, 3063 s
    FAIL  ir           0 of 2 items passed, 1770 s
            fail drop/VDD: 3.0264 % (at most 3), 21.2 mV at u_res_ram.u_macro (242.74, 12.96)
            fail drop/VSS: 3.1406 % (at most 3), 22 mV at u_cur_bank_0.u_macro (61.96, 97.68)
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=116.41 period_ns=0.6734 setup_slack_ns=0.015327 hold_slack_ns=0.003287 ...
             lane_cycles_per_mb=3584

The record check failed only because no recorded run existed yet. The same
layout was then run again with ``--record`` (51 minutes), which wrote
``runs/signoff.csv`` and gave the same figures and the same failures. Its
verdict is SIGNOFF FAIL, not OPEN, although the two drop items stand in
``signoff/pending``: the locked sign-off folder holds no pending list, which
counts as an empty locked one, so the project's list may add only rows that
start with 'tool:'. The drop is a miss of the design, not of the tool, so the
rows stay as the project's record and the verdict stays FAIL until the drop
is closed.

Compared with the run on the layout of commit 3211df3, the reset crossing
now passes (the test bypass goes through its own cell), and slack passes in
both modes at every corner: the shift-mode hold on ``rst_n`` and the 0.8 ps
setup miss on ``win_tdata[34]`` were fixed in the flow (r16).

=============================  ==================  ==================
Check                          layout of 3211df3   r18
=============================  ==================  ==================
crossings                      FAIL (reset)        PASS
slack                          32 of 36            36 of 36
exceptions                     2 of 3              3 of 3
static drop VDD / VSS          3.28% / 3.14%       3.03% / 3.14%
=============================  ==================  ==================

What the checks left out, in their own notes: paths through the SRAMs rest
on typical-only timing views, so slack and power there are estimates; the
kit has no LVS deck, so LVS traced metal and vias to the cell pins without
extracting devices; the DRC deck ran on 89 of the die's 442 windows, and
53,423 markers in 15 rules that stock blocks break too were not judged; 957
of 89,555 compare points of the RTL check rest on 20,000 random cycles, not
a proof; the shift mode was not searched for crossings. The static drop
stays open (see ``r17-supply-mesh.rst``).
