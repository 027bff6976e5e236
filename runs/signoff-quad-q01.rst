Sign-off of the quad on q01
===========================

The first whole sign-off run of the level ``hoolock_lane_quad`` ran on the layout of q01o (commit 43ec5eb),
with ``signoff run signoff/hoolock_lane_quad.toml -j 4 --record``. It took 66 minutes, 40 of them in one
session of the shift mode's constraint audit at SS. Its figures are in ``runs/signoff.csv``.

::

    FAIL  structure    5 of 6 items passed, 116 s
            fail unread_input: 260 unread inputs not listed under [[allow]] what = "unread_input": param[167], param[237], param[27], param[97], patch0[0] and 255 more
    FAIL  gatesim      0 of 24 items passed, 2484 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: hoolock_scheduler.sv:253: Assertion failed in hoolock_fme_tb.dut.u_scheduler: a wave was prepared over a staged wave
    PASS  slack        30 of 30 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 2057 s
    PASS  drc          3 of 3 items passed, 2518 s
    PASS  mutants      2 of 2 items passed, 2872 s
    SIGNOFF FAIL hoolock_lane_quad (not signed off): 24 passed; failed: gatesim, structure

Every other check passed: lock, design, size, placement, routing, grid, power, drop, equivalence, the RTL
check, crossings, coverage (100% of lines and branches), bench, mutants (90% and 85%), electrical,
parasitics, slack, corners, clocks, SDC, constrained and DRC.

Unread inputs
-------------

Path A reads the forward fields' patches (``patch0``, ``patch1``) at columns 2 to 5 only, except in the
middle row, and no lane reads bit 27 of its parameter word. In the flat build synthesis removed the
broadcast registers behind those bits. The quad keeps the lane's whole port, so the 260 pins have no load
inside it. The configuration now lists them under ``[[allow]]`` with that reason. Note that the top still
drives them from its first broadcast stage, 260 registers that serve no function, since the top is
synthesized with the quads as boxes.

Gate simulation
---------------

At the quad's level the bench runs the quad's netlist inside the top's RTL, and the random start fills the
top's registers too. The scheduler's check that no wave is prepared over a staged wave is gated by ``!rst``,
and the registered reset fan-out itself starts at random, so the check fires at the first edges, before
the reset has reached the scheduler. The same build run from a zero start passes (``+test=ties``, BENCH
PASS, 140 result words). The netlist is not at fault: equivalence and the RTL check passed on it. The
RTL's checks must wait for the first reset to be robust to a random start, which the flat build never
showed because its gate simulation holds no RTL.

Commit 2224057 makes every check wait until its unit's reset has been held for four cycles, and the SRAM
wrappers' check until both enables have been low for eight. A first version armed the checks at the first
cycle of reset, and one start in four (seed 3) still failed at the top's stream check, because the random
reset fan-out gave a one-cycle pulse before the real reset. The synthesized netlists of the flat block, the
quad and the top are byte for byte what they were, so the layout stands. The gate simulation group alone
(``--only lock,design,bench,gatesim``) then passed all 24 runs on the quad's netlists.

Figures
-------

====================================  ===========
figure                                q01o
====================================  ===========
setup slack, worst of both modes      +26.0 ps
hold slack, worst of both modes       +12.3 ps (shift, FF)
clock latency (mean, shift, SS)       180.9 ps
clock skew                            15.6 ps
static drop                           1.04% (7.25 mV)
power, workload at TT                 25.2 mW
die                                   182.14 x 78.84 um
placed cells                          63,082
DRC markers judged                    0 (19,158 in rules that stock blocks break)
====================================  ===========
