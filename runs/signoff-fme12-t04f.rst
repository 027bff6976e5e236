Sign-off of the twelve-channel top on t04f
==========================================

The top's whole sign-off run on t04f, the layout that commit 462f42f builds on the quad q06
(``signoff run signoff/hoolock_fme12.toml -j 4 --record``, 49 minutes, with the pending rows of this
record), then the project's checks across the levels on both levels' sign-off SPEFs. The quad is unchanged
since its run on q06 (SIGNOFF PASS, record signoff-fme12-t03o), and the top was laid out on the same quad
views as before. The recorded figures are in ``runs/signoff.csv``.

The top
-------

::

    PASS  equiv        6 of 6 items passed, 490 s
    PASS  lvs          7 of 7 items passed, 768 s
    PASS  electrical   13 of 13 items passed, 812 s
    PASS  slack        36 of 36 items passed, 819 s
    PASS  power        3 of 3 items passed, 952 s
    PASS  routing      6 of 6 items passed, 1410 s
    PASS  ir           2 of 2 items passed, 1499 s
    PASS  clocks       10 of 10 items passed, 1747 s
    PASS  gatesim      24 of 24 items passed, 1757 s
    PASS  drc          3 of 3 items passed, 2825 s
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2928 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 60172 (at most 53400) [open: ...]
    figures: ... die_area_um2=60172 core_area_um2=59088 cell_area_um2=14775 wire_length_um=8.894e+05
             power_mw=123.45 setup_slack_ns=0.01425 hold_slack_ns=0.008756 timed_endpoints=97615 ...
    SIGNOFF OPEN hoolock_fme12 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, faults, record

Setup meets at every corner in both modes, worst +14.2 ps at SS in the functional mode on the window-fill
input ``win_tdata[59]`` into its skid register, and hold +8.8 ps at FF. The clock check reads a skew of
37.4 ps over the top's 21,988 registers. The drop is 7.97 mV (1.14%) on VDD and 6.36 mV (0.91%) on VSS,
both at the clock buffer ``clkbuf_1_0__f_clk`` that drives the quads' hanging buffer, within the top's part
of 1.8%. The workload draws 123.4 mW at TT with both quads. The one item open is the die-area goal, listed
after three floorplans at the 62% rule missed (run record t03).

The mutation check drew the same four survivors as on t03o. Three are proved equivalent by ``make
proof-weight``, ``make proof-decoder-gate`` and ``make proof-cur-fetch``, and the fourth is argued (the
verification notes, Known weaknesses).

The whole run of t04c, one step before (``--record``, 44 minutes), gave the same verdict with setup +5.0 ps.
Flat timing on its SPEFs then missed by 0.80 ps on a window-fill input, which t04f closes (run record t04,
section Flat timing and the ports). A first run of t04f was stopped after 10 minutes, because the GDS it
read was still t04c's (``make route`` had been run without ``gds``), and run again on the new GDS.

Across the levels
-----------------

``make flat-timing flat-clock vt-share-levels ir-levels``, on both sign-off SPEFs:

=====================================  ===============================================================
check                                  figure
=====================================  ===============================================================
flat timing, setup                     +8.48 ps at SS in func (into u_quad_0 +32.48, into u_quad_1
                                       +22.09, out of them +106.15 and +175.18 ps); +88.31 ps at TT,
                                       +125.79 ps at FF; shift +6,576.67 ps
flat timing, hold                      +22.72 / +15.39 / +8.75 ps at SS / TT / FF in both modes
clock over 39,464 sinks                insertion 317.35 / 251.00 / 215.81 ps, skew 48.00 / 41.69 /
                                       39.11 ps at SS / TT / FF; the quads' registers centre 11 ps
                                       after the top's (305.2 against 294.0 ps at SS)
SLVT share over both levels            18.3% (top 12.2%, quad 22.5%)
drop of both levels added              1.98% / 1.56% on VDD and 1.67% / 1.99% on VSS at u_quad_0 /
                                       u_quad_1; the top 1.14% within its 1.8%, the quad 1.16%
                                       within its 1.2%
=====================================  ===============================================================

On the same layout the CI checks of the top pass: the early run on its placement (run on t04c, whose
placement t04f shares), the slack gates (the tree
+11.4 ps, routed +11.1 ps and hold +9.2 ps on the flow's extraction, global route -42.8 ps listed), the scan
shift through all 16 chains of both levels, the four-state reset check and the top's equivalence (exit 0 in
20 s). The top's floorplan check fails on utilization alone (0.538 against 0.62), since the outline is
grown. ``make digests`` from a clean flat build, on this commit's flow, gives release 1.0.1's routed DEF,
netlist and GDS without dates.

Not run: a whole sign-off run of the quad, whose layout, views and SPEF are unchanged since q06.
