r22: a hold margin of its own for the data inputs
=================================================

r22 is the flow of commit c17ca96 on the RTL of commit bb600ad. It clears the one miss of r21, hold in the
shift mode at FF from ``win_tdata[13]`` into the window skid (-1.8 ps in sign-off).

Cause
-----

Every port delay is referenced to the register whose clock arrival lies nearest the mean, and which register
that is depends on the corners loaded. The flow repairs with the slow and the fast corner loaded together,
while sign-off times each corner alone. Timed again on r21's global routes, the failing path had:

==========================================  ===========
timing of win_tdata[13] into the skid       hold at FF
==========================================  ===========
flow, both corners loaded                   +12.9 ps
flow, fast corner alone                     +5.0 ps
sign-off, shift mode                        -1.8 ps
==========================================  ===========

So the flow saw the data inputs about 15 ps more optimistically than sign-off. Register-to-register paths are
not referenced to a port delay and do not move this way.

Attempts
--------

Each attempt was judged on the routed, extracted timing of the flow.

- r22a. A stage after global routing that read the shift constraints as sign-off does and repaired hold
  with the 10 ps margin at both corners. It inserted 2,053 buffers for 102 endpoints, and func setup at SS
  fell to -0.7 ps, since the shift session times setup against 10 ns and can't protect the functional paths.
- r22b. The same stage at the fast corner alone. 2,208 buffers for 322 endpoints, func setup -2.5 ps at SS
  on the window skid's main register (``u_win_skid.m_data[69]``).
- r22c. No separate stage. The functional hold repair at global route gives the data inputs a minimum
  input delay of -20 ps, so that repair meets their hold only where the slow corner's setup allows. Setup
  held (+5.9 ps), but the inputs then aimed at 30 ps of hold, and setup repair took back the window inputs'
  delay by turning cells to SLVT: 26.1% against the 25% cap.
- r22d. The same with 8 ps (``port_hold_margin``), which puts the inputs at 18 ps in the flow, about 3 ps in
  sign-off by the table above.

Results
-------

The slack group of sign-off on r22d (``signoff run signoff/hoolock_fme.toml --only slack -j 8``, 22
minutes) passes every timing item and fails only on the pending row, which is removed::

    FAIL  slack        36 of 37 items passed, 1325 s
            fail pending/hold/shift/FF: nothing fails under the pending row hoolock_fme:slack:hold/shift/FF: remove the row
    figures: period_ns=0.6734 setup_slack_ns=0.017611 hold_slack_ns=0.0042

The worst hold in shift at FF is now a scan hop inside window stream 1 (+4.2 ps), and no port is among the
worst.

==================================  =======================  =======================
figure                              r21                      r22d
==================================  =======================  =======================
hold, sign-off shift at FF          -1.8 ps (win_tdata[13])  +4.2 ps (no port)
setup, sign-off worst               +16.9 ps                 +17.6 ps
setup, flow extracted at SS         +13.3 ps                 +13.2 ps
hold, flow extracted at FF          +5.3 ps                  +4.5 ps
SLVT share                          23.1%                    22.9%
placed cells after fill             123,487                  123,587
clock insertion, SS / TT / FF       272.5 / 213.5 / 182.1    273.7 / 213.9 / 182.5
clock skew, SS / TT / FF            22.2 / 19.7 / 19.1       24.0 / 20.5 / 19.7
==================================  =======================  =======================

The last hold pass inserted 3,119 buffers against 3,059 on r21, so the margin costs about 60 buffers. The hold repair's report in the global-route log counts the inputs' slack with the
margin, so it reads 8 ps lower there than in the routed timing.

Clean sign-off run
------------------

``make signoff`` from a clean checkout of commit e6a4dbe rebuilt r22d byte for byte (the same routed DEF
and netlist) and gave::

    SIGNOFF PASS hoolock_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +17.6 ps, hold +4.2 ps, static drop 1.55% on VDD and 1.31% on VSS, and 81.4 mW on the workload
run. The project's checks that follow it passed: SCAN PASS on all 16 chains, X CHECK PASS, the equivalence
of the routed netlist with the RTL (exit 0, 103 s) and the floorplan check (0 failed). The whole make took
105 minutes, about 90 of them in the sign-off command at ``-j 4`` with other work on the machine. ``runs/signoff.csv`` holds its figures.

The release run on the same build (``signoff run signoff/hoolock_fme.toml --release -j 4``, 92 minutes)
gave::

    SIGNOFF PASS hoolock_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` on that checkout then wrote the views and ended with
``check_views: all views agree with the layout``.
