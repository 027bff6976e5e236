# Hoolock-FME

Hoolock-FME is the weighted-prediction quarter-sample motion refinement engine
of a 12-channel AVS+ 1080i broadcast encoder. For each macroblock it takes the
integer-search winners of four reference fields, evaluates a fixed list of 54
quarter-sample candidates (forward, backward and symmetric, with the
standard's interpolation filters, weighted prediction and field-distance
scaling) in parallel candidate lanes, and returns the best vector of every
partition and mode to mode decision. It is an ASAP7 macro at 1.485 GHz with
twelve single-port SRAMs, in two builds from one RTL: the released six-channel
block, flat with 4 lanes, and the twelve-channel build `hoolock_fme12`, with 8
lanes in two hardened four-lane blocks (`hoolock_lane_quad`).

![layout](doc/layout.png)

**Six-channel block: signed off, release 1.0.1.** `make signoff` from a clean
checkout of commit 6ea4b90 gives SIGNOFF PASS (28 groups passed, 6 not applicable), and the project's own
checks pass on the same layout. `signoff run signoff/hoolock_fme.toml
--release` on that build also gives SIGNOFF PASS (29 groups passed, 5 not applicable), and `make handoff`
on it passes with both read-backs. `runs/signoff.csv` holds the recorded
figures of the clean run, and `runs/handoff-r22.rst` the hand-off
record. The layout is r22, the same as release 1.0.

## Twelve-channel build

**Status: first pass, not signed off. Both levels are routed with their GDS
and had a whole sign-off run each on commit 3f941df: the quad gives SIGNOFF
PASS, the top SIGNOFF FAIL (see below). RTL freeze is declared at commit
2224057: the outline at 62% that the frozen RTL gives is a core of 52,264
um2 (about 289.2 x 180.7 um at 1.6:1) and a die of about 53,280 um2 with the
1.08 um margin.** Figures name their runs: the quad's come from layout q04
(its flow unchanged since commit cd9645a) and its whole sign-off run on
3f941df, the top's from layout t02p (commit 3f941df, laid out on the quad's
views from that run's SPEF) and its whole sign-off run. `make ci` builds the
top on the views from the flow's extraction instead (layout t02o, figures
below). The
twelve-channel build carries all twelve 1080i60 channels of the encoder at 8
lanes. At 8 lanes the engine is 164,177 cells, past what one sign-off level
fits on the sign-off machine, so it is built as two copies of the hardened
block `hoolock_lane_quad` (four lanes and the second broadcast stage) inside a
top whose module is still `hoolock_fme`. The define `HOOLOCK_FME12` selects it
(`designs/hoolock_fme12.json`). The specification derives the hierarchy, the
quad's ports, the boundary budgets, the clock plan and the split of the drop
between the levels (Hoolock-FME specification, section Twelve-channel build).

The top, from its routed DEF (the quads drawn as blocks), and the quad:

![top](doc/layout_fme12.png)

![quad](doc/layout_quad.png)

| target | specification | quad (q04) | top and across levels (t02p) | source |
|---|---|---|---|---|
| cycles per MB | at most 480 at 8 lanes or more | 448 at 8 lanes | 448 at 8 lanes | bench run `workload`, both levels |
| clock | 1.485 GHz at SS 0.63 V 100 C | setup +21.4 ps, hold +13.0 ps over both modes and three corners | top alone: setup -41.9 ps at SS in func (88 endpoints, worst from the command decoder into the candidate generator), hold -8.2 ps at FF (10 endpoints, scan hops); flat over both levels: setup -41.83 ps (SS), hold -8.25 ps (FF) | sign-off runs; `make flat-timing` |
| clock insertion, all 40,792 sinks of both levels | at most 380 ps | 175.5 ps (quad alone, flow, SS) | 379.02 / 301.52 / 261.92 ps at SS / TT / FF | `make flat-clock` on both sign-off SPEFs |
| clock skew, same sinks | at most 60 ps | 25.7 ps (flow, SS) | 68.94 / 58.96 / 56.72 ps: fails at SS | as above |
| SLVT share over both levels | at most 25% | 22.5% | 19.4% (top 15.5%) | `make vt-share-levels` |
| outline | 1.6:1 at 62% over both levels' cells | 182.14 x 78.84 um | core 323.73 x 202.77 um (1.60:1), die 66,785 um2: 49.1% by the rule | floorplan logs, `make check` |
| static drop, both levels added | 3% per rail (quad 1.2%, top 1.8%) | 0.90% VDD, 0.89% VSS | top 2.12% VDD, 2.05% VSS at its worst pins (over its 1.8% part on both rails); added at each quad's pins 1.80% / 1.58% VDD and 2.07% / 2.14% VSS (u_quad_0 / u_quad_1) | sign-off runs; `make ir-levels` |
| power | none set | 25.27 mW at TT | 134.60 mW at TT, both quads included | sign-off runs, workload activity |
| routing | signals on M1 to M7 | no overflow, no router marker | global-route overflow 11,996 edges; detailed routing stopped at its limit with 2,184 router markers at the channel's west mouth | flow logs |
| cells | quad about 53,000, top about 60,000 | 52,653 synthesized | 58,871 synthesized | first synthesis, `runs/sizing.rst` |

The quad's whole sign-off run on q04 (`runs/signoff-quad-q04.rst`; run again
on 3f941df with the same figures, 31 minutes at `-j 4`) gives SIGNOFF PASS:
26 checks pass, among them slack in both modes at three corners, DRC, LVS,
IR drop, clocks, gate simulation, coverage (lines and branches 100%) and
mutants (90%).

The top's whole sign-off run on t02p (`runs/signoff-fme12-t02p.rst`, 56
minutes at `-j 4`) gives SIGNOFF FAIL: 21 checks pass, among them equiv,
rtl, the cell comparison of LVS, power, IR, levels, bench, gate simulation,
coverage, mutants, SDC, exceptions and the goals (448 cycles a macroblock at
8 lanes). Open on rows of `signoff/pending`: slack, routing, DRC and LVS (232
shorts, all from the router's markers at the channel's west mouth). Failed
and now listed: electrical (one quad input's slew, two command inputs
without a port buffer) and clocks (94.8 ps of clock slew at TT at three
registers of window stream 3). Two rows of the run on t02m (rtl,
parasitics) had nothing left under them and were removed. `make
signoff-fme12` itself stopped at the top's clock report (skew 66.9 ps at SS
on the flow's extraction, `hoolock_fme12_routed_clock`); the rest of its
steps were run by hand in its order. The first run, on t02m, is in
`runs/signoff-fme12-t02m.rst`, and the layout trials in
`runs/t02-top-route.rst`.

Since commit e2e3266 the top's tree is built over the top's own sinks and
the quads' clock pins are hung on it afterwards, on the tree net that
centres the quads' registers on the top's. On t02o, as `make ci` builds it on
the quad of q04 (the flow's extraction): tree insertion 363.5 / 287.9 /
250.0 ps and skew 50.6 / 41.7 / 42.0 ps at SS / TT / FF over the top's
23,328 sinks (t02n, the layout before it: 386.4 ps at SS, over 380, where
CI stopped), setup -108.8 ps at SS (TNS -2,758.8 ps), hold -4.3 ps at FF on
two scan hops, 13,015 gcell edges over at global route and 11 router
markers. No sign-off run was made of t02o.

On the routed netlists of both levels (t02p and q04), the project's own
checks: the scan shift through all 16 chains (2,548 or 2,549 flops each,
through both levels' netlists) passes, the four-state reset check passes,
and the equivalence of each level's routed netlist with its RTL exits 0.
The quad's floorplan check passes; the top's fails only on utilization
(0.491 against 0.62). CI runs the same checks on t02o.

Open:

- the top's outline is larger than the 62% rule gives, because the quads
  are 58% full inside and the top's own cells would then fill the rest far
  beyond what the flat block routed; the floorplan check reports the
  utilization as failing,
- global routing of the top overflows at the channel's west mouth, which
  the window streams' nets cross, and in the decoder region at the channel's
  east end (`hoolock_fme12_groute_overflow`), and detailed routing leaves
  router markers there (2,184 on t02p, 11 on t02o), with the shorts and
  rule violations of the routing, DRC and LVS checks,
- setup at the top (-41.9 ps in sign-off on t02p, -41.83 ps flat; -108.8
  ps on the flow's extraction of t02o) and hold at FF on scan hops (-8.2 ps
  on t02p, -4.3 ps on t02o), which the top's hold repair at global route
  leaves after its second route,
- the top's clock: window stream 3's gated branches take its skew to 66.9
  ps at SS on t02p (68.94 ps over both levels) and a clock slew of 94.8 ps
  at three registers; t02o is within at the top,
- two command inputs without a port buffer and one quad input over its
  slew limit on t02p; the top's flow does not yet keep its port buffers
  from the repairs as the quad's does,
- the quad's mutants pass at 90% (27 of 30 caught and 2 proved equivalent),
  and the survivor, a stuck bit in a sum of path B's horizontal filter, has
  no test that kills it yet,
- the top drives 260 quad pins that no lane reads from its first broadcast
  stage, registers that serve no function,
- the sign-off command cannot tighten the quad's drop bar to its part
  (tool: the locked limits set `ir_drop_pct` and a configuration may not set
  it again, tried again with version 1.6d on 2026-12-24); `make ir-levels`
  adds the two levels' drops at each quad's supply pins and holds the sum to
  3%, but checks neither part against its share, and the top's own drop
  (2.12% on VDD, 2.05% on VSS on t02p) is over its 1.8%.

The sign-off command's equiv check on the top now holds the quads' scan
inputs low, as the RTL ties them (`[[inserted]] hold` takes instance pins,
where `ports` takes top ports only), and passes.

The six-channel build is unchanged by this pass: `make digests` on the flow
of commit e2e3266 (whose place, tree and global-route scripts the quad and
the top now tune through their own settings) gives the routed DEF
(`e142b6c29bae0129...145cafda`), the netlist (`e147ecb526dc79e7...83833a17`)
and the GDS without dates (`6a0a62f310ee1b10...8e0e6a8f`) of release 1.0.1.

`make signoff-fme12` builds both levels from a clean checkout, runs each
level's sign-off run (the quad first, its views from that run's SPEF) and the
project's own checks across the levels. `make ci` takes both levels through
detailed routing to their GDS.

## Targets and results

Figures come from layout run r22 (RTL of commit bb600ad, flow of commit
c17ca96) and the clean `make signoff` run of commit 6ea4b90, unless a row says
otherwise. The flow's own reports of r22 are the same in both releases.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.485 GHz (673.4 ps), SS 0.63 V 100 C | setup +17.6 ps and hold +4.2 ps, worst over both modes and all three corners | sign-off on r22 |
| cycles per MB times lanes | at most 3,840 | 896 x 4 = 3,584 (six 1080i60 channels) | bench run `workload` |
| lanes | 4 to 10, planned 8 | 4, the bottom of the range, because the engine is over the planned size at every lane count | `runs/sizing.rst` |
| cells | about 85,000 (the requirements' estimate) | planned about 105,000 at 4 lanes after the first synthesis; 106,185 synthesized (29,773 registers), 123,587 placed with the tree and repair | r22 synthesis, `runs/sizing.rst` |
| clock insertion delay, all 29,785 sinks (registers and SRAM clock pins) | at most 380 ps | 273.7 / 213.9 / 182.5 ps at SS / TT / FF on the flow's extraction; on the sign-off extraction the mean register arrival is at most 289.5 ps (shift mode, SS) | r22, `flow/clock_report.tcl`; sign-off on r22 |
| clock skew, all sinks | at most 60 ps | 24.0 / 20.5 / 19.7 ps at SS / TT / FF on the flow's extraction; 28.1 ps in sign-off | r22, `flow/clock_report.tcl`; sign-off on r22 |
| SLVT share | at most 25% | 22.9% | r22, `scripts/vt_share.py` |
| outline | rectangle 1.6:1 at 62% utilization, die at most 40,600 um2 | core 249.64 x 156.33 um (1.60:1) at 62.0% before the tree and repair, die 39,908 um2 | r22 floorplan |
| static IR drop | 3% per rail | 1.55% VDD (10.9 mV), 1.31% VSS (9.2 mV), estimates since the SRAMs rest on the specification's figures | sign-off on r22 |
| power | none set | 81.4 mW on the workload run at TT, 34.6 mW of it in the macros and 11.9 mW in the clock (estimate) | sign-off on r22 |
| routing | signals on M1 to M7 | no overflow, no router violation, no antenna violation | r22 |

## What is closed and what is open

Closed by the sign-off command on r22 in the clean run of 6ea4b90: lock, size, design, structure, placement, grid, crossings, equivalence, LVS (metal traced to the cell pins, since the kit has no LVS deck), coverage, bench, macros, electrical, parasitics, slack in both modes at all three corners, corners, the RTL check, power, routing, IR drop, gate simulation, exceptions, constrained, clocks, SDC, DRC, mutants and goals.
Frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The project's own checks pass on r22's routed
netlist: the scan shift through all 16 chains (1,860 and 1,861
flip-flops), the four-state reset check, the equivalence proof against the
RTL (exit 0), the floorplan check (0 failed), the SLVT share and the clock
limits over all sinks at every corner. `signoff/pending` is empty.

Open:

- the lane count is 4, the bottom of the range, so the engine carries six
  1080i60 channels rather than the planned twelve (`runs/sizing.rst`),
- the GDS carries the time of its merge in every library and structure
  header, so two builds of one layout differ in those bytes
  (`scripts/gds_digest.py` compares them without the dates).

## Release 1.0.1

Release 1.0.1 is commit 6ea4b90. It changes no RTL, constraint or flow step
of the layout. The routed DEF and the netlist of its clean build are those
of release 1.0 byte for byte, and the GDS differs only in the merge's
dates.

| file | release 1.0 (clean build of e6a4dbe) | release 1.0.1 (clean build of 6ea4b90) |
|---|---|---|
| `final.def` (sha256) | `e142b6c29bae0129...145cafda` | `e142b6c29bae0129...145cafda` |
| `final.v` (sha256) | `e147ecb526dc79e7...83833a17` | `e147ecb526dc79e7...83833a17` |
| `final.gds` (sha256) | `7e24d623bedcd89f...e0419830` | `e6cdf4aa2b93c39f...5d279ef` |
| `final.gds` without dates | `6a0a62f310ee1b10...8e0e6a8f` | `6a0a62f310ee1b10...8e0e6a8f` |

Release 1.0's DEF and GDS checksums are also the inputs that its sign-off
report (`report.json`) names. The checksums were taken with `sha256sum` and
`scripts/gds_digest.py` (`make digests`) on both builds.

What changed:

- The timing views are written from the sign-off run's SPEF, which is the
  SPEF handed off. Release 1.0 used the flow's extraction, which put the
  latest clock sink 10.8 ps early at SS.
- `scripts/check_views.py` compares the views' clock insertion with the
  layout within 2 ps and with the sign-off mean within 0.5 ps, in place of
  10% of the flow's clock report. It fails release 1.0's views.
- The hand-off SDCs choose their reference register after the wires are
  read, so it arrives at the mean register arrival.
- The LEF abstract cuts the pins out of its blockage at the wide-metal
  spacing (72 nm on M4 to M7). Release 1.0's abstract left four pins
  without access at a top.
- `make handoff` reads the views back: each corner's timing view in a
  minimal top against the flat timing, and the abstract routed to a pin on
  every edge and to the supply straps. Each has a bad input that must fail.
- A failing testbench run ends with a non-zero exit in both simulators.
- The path-B mutant that release 1.0 listed as a test miss is equivalent.
  `make proof-path-b` proves that the stuck bit changes no output, so no
  test can kill it, and none was written.

What was run: the clean `make signoff` of 6ea4b90 (SIGNOFF PASS, recorded
with `--record`), the release run on its build (SIGNOFF PASS), and `make
handoff` on the same checkout, which passed. Every figure of the table
above is the one of release 1.0's run, except the RTL simulation time (5.5 s against 7.1 s), and `runs/signoff.csv` came out unchanged.

The read-back figures (`doc/integration.rst`, Hand-off views):

- clock insertion of the views at the driver's slew, derated, against the
  layout's latest late sink: 290.84 / 228.95 / 195.18 ps against 291.03 /
  228.97 / 195.19 ps at SS / TT / FF. Without derates the latest sink is
  277.0 / 218.0 / 185.9 ps from the `clk` pin. The mean register arrival
  with the clock driver is 270.84 / 211.09 / 178.50 ps against 270.95 /
  211.13 / 178.49 ps in sign-off, and the driver adds 15.6 / 10.0 / 6.6 ps
  of it,
- timing read back at a top: every port group's worst setup and hold within
  2.96 ps of the flat timing at every corner, after the flat timing's
  reconvergence credit of up to 24.9 ps on the outputs,
- abstract read back at a top: no router marker, every pin with access, no
  open net, both supplies joined.

What rests on estimates or was not run, as in release 1.0:

- the twelve SRAMs have typical-only timing views with a 10% derate and no
  layout, so every SRAM path, the power and the drop are estimates, and
  DRC and LVS take the macros as black boxes,
- the DRC deck ran on 84 of the die's 416 windows, and 54,144 markers in rules that
  stock blocks also break are not judged,
- the RTL equivalence check rests some of its 90,059 compare points on
  20,000 random cycles, and the count moves between runs of one layout
  (947 in release 1.0's run, 690 in the clean run of 6ea4b90), and every equivalence
  check compares with `scan_en` and `test_mode` low,
- no capture mode of the scan test is timed, and glitch power is left out,
- the read-backs use minimal tops with no wires of their own, and the top's
  supply reaches the block's M9 straps from the Pad layer.

## Release 1.0

Release 1.0 is commit e6a4dbe, the same layout r22. Its clean `make
signoff` run and its release run both gave SIGNOFF PASS. Its hand-off views
were timed on the flow's extraction, and its abstract was not read back,
so release 1.0.1 replaces them.

## Using the repository

- `doc/` holds the specification, the interface specification, the unit
  interfaces, the verification plan, the design review and the integration
  notes.
- `model/` holds the Python reference model and the case generator, whose
  output is committed in `tests/cases/`.
- `rtl/` holds the design, `tb/` the testbenches and the simulation models of
  the SRAMs and kit cells.
- `constraints/` holds the SDC of each mode, `flow/` the layout scripts,
  `scripts/` the project's own checks and utilities, and `runs/` the run table
  and records.
- `tools/` holds everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions and the step each one runs.

`make route gds picture` builds the design from the RTL to the GDS and the
layout picture. `make signoff` builds it from a clean checkout and runs the
sign-off command and the project's own checks, and `make handoff` then
writes the hand-off views from that sign-off run, checks them against the
layout and reads them back at a minimal top. `make digests` prints the
checksums that compare two builds. The test command is `make ci`. It needs the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.
