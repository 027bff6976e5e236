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

**Status: not signed off, because of the die-area goal alone.** The quad
`hoolock_lane_quad` gives SIGNOFF PASS on its layout q06. The top gives
SIGNOFF OPEN on its layout t04f: 28 checks pass, setup and hold among them,
and the one item open is the die-area goal (60,172 um2 against at most
53,400 um2), listed after three floorplans at the 62% rule missed. The
project's checks across the levels all pass on both sign-off SPEFs. Both
layouts are those that commit 462f42f builds, with `make ci` and with `make
signoff-fme12` alike. Figures name their runs: q06 and its whole sign-off
run, t04f and its whole sign-off run (`runs/signoff-fme12-t04f.rst`), and the
checks across the levels on both sign-off SPEFs.

The twelve-channel build carries all twelve 1080i60 channels of the encoder
at 8 lanes. At 8 lanes the engine is 161,696 cells, past what one sign-off
level fits on the sign-off machine, so it is built as two copies of the
hardened block `hoolock_lane_quad` (four lanes and the broadcast stage)
inside a top whose module is still `hoolock_fme`. The define `HOOLOCK_FME12`
selects it (`designs/hoolock_fme12.json`). The specification derives the
hierarchy, the quad's ports, the boundary budgets, the clock plan, the split
of the drop between the levels and the top's floorplan (Hoolock-FME
specification, section Twelve-channel build).

The top, from its routed DEF (the quads drawn as blocks), and the quad:

![top](doc/layout_fme12.png)

![quad](doc/layout_quad.png)

| target | specification | quad (q06) | top and across levels (t04f) | source |
|---|---|---|---|---|
| cycles per MB | at most 480 at 8 lanes or more | 448 at 8 lanes | 448 at 8 lanes | bench run `workload`, both levels |
| clock | 1.485 GHz at SS 0.63 V 100 C | setup +11.7 ps, hold +13.7 ps over both modes and three corners | top alone: setup +14.2 ps, hold +8.8 ps over both modes and three corners; flat over both levels: setup +8.48 ps (SS), hold +8.75 ps (FF) | sign-off runs; `make flat-timing` |
| clock insertion, all sinks of both levels | at most 380 ps | 172.3 ps (quad alone, flow, SS) | 317.35 / 251.00 / 215.81 ps at SS / TT / FF over 39,464 sinks | `make flat-clock` on both sign-off SPEFs |
| clock skew, same sinks | at most 60 ps | 15.4 ps (flow, SS) | 48.00 / 41.69 / 39.11 ps | as above |
| SLVT share over both levels | at most 25% | 22.5% | 18.3% (top 12.2%) | `make vt-share-levels` |
| outline | 1.6:1 at 62% over both levels' cells, die at most 53,400 um2 | 147.15 x 78.84 um, 72% of its rows | core 307.37 x 192.24 um (1.60:1), die 60,172 um2, 54.1% by the rule: missed | floorplan logs, `make check` |
| static drop, both levels added | 3% per rail (quad 1.2%, top 1.8%) | 1.16% VDD, 1.15% VSS | top 1.14% VDD, 0.91% VSS at its worst pins; added at each quad's pins 1.98% / 1.56% VDD and 1.67% / 1.99% VSS (u_quad_0 / u_quad_1) | sign-off runs; `make ir-levels` |
| power | none set | 25.40 mW at TT | 123.4 mW at TT, both quads included | sign-off runs, workload activity |
| routing | signals on M1 to M7 | no overflow, no router marker | 2,402 gcell edges over at global route, no router marker | flow logs |
| cells | quad about 53,000, top about 60,000 | 52,653 synthesized | 56,376 synthesized | synthesis, sign-off run |

The quad's whole sign-off run on q06 (31 minutes at `-j 4`):

```
PASS  equiv        5 of 5 items passed, 113 s
PASS  lvs          7 of 7 items passed, 165 s
PASS  slack        30 of 30 items passed, 488 s
PASS  routing      6 of 6 items passed, 748 s
PASS  ir           2 of 2 items passed, 1014 s
PASS  drc          3 of 3 items passed, 1624 s
PASS  mutants      2 of 2 items passed, 1765 s
SIGNOFF PASS hoolock_lane_quad: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
```

The top's whole sign-off run on t04f (49 minutes at `-j 4`):

```
PASS  lvs          7 of 7 items passed, 768 s
PASS  electrical   13 of 13 items passed, 812 s
PASS  slack        36 of 36 items passed, 819 s
PASS  routing      6 of 6 items passed, 1410 s
PASS  ir           2 of 2 items passed, 1499 s
PASS  clocks       10 of 10 items passed, 1747 s
PASS  drc          3 of 3 items passed, 2825 s
PASS  mutants      2 of 2 items passed, 2928 s
OPEN  goals        2 of 3 items passed, 0 s
        fail die_area_um2: 60172 (at most 53400)
SIGNOFF OPEN hoolock_fme12 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
```

### The closure pass

The first pass (`runs/t02-top-route.rst`, `runs/signoff-fme12-t02p.rst`)
ended with a top that overflowed global routing by 11,996 to 13,015 gcell
edges and left 2,184 router markers. The breakdown of that overflow by
`scripts/congestion_breakdown.py` put 82% to 98% of it at the channel's west
mouth, where every wire of the top's broadcast stage ran from one quad's pin
to the same pin of the mirrored copy. The run record
`runs/t03-top-outline.rst` holds that measurement, its maps and the trials
that followed:

- the twelve-channel build now has one broadcast stage, the quads' own
  register at their west pins, as the flat build has one (1,320 top
  registers fewer), and the quads' ports lose the 256 patch bits and 4
  parameter bits that no lane reads,
- the quad fills 72% of its rows (147.15 um wide, from 182.14), with its M7
  straps twice as close, so that its drop stays within its 1.2%,
- three floorplans at the 62% rule missed (the streams found no room west
  of the quads, or global routing overflowed on 86,789 edges or more), so
  the core grows until the top's own cells fill half of the rows left to
  them: a die of 60,173 um2 against 66,785 um2 in the first pass,
- a soft blockage keeps the channel's mouth free at global placement, the
  west inputs' skid registers keep a strip by their pins, and the top keeps
  its port buffers from the repairs,
- the route stage of the top ends with a setup repair on the routed,
  extracted design (`flow/eco.tcl`), which took the flow's setup at SS from
  -66.9 to -41.3 ps with no router marker,
- `make signoff-fme12` and CI lay out the top on the same quad views,
- the quad's three surviving mutants are equivalent at the engine's ports:
  `make proof-path-b` covers the filter bit, and `make proof-lane` (in CI)
  proves the lane's beat and abandonment rules that the two control
  survivors rest on (Hoolock-FME verification notes, Known weaknesses).

That pass ended with the top at -35.4 ps of setup in sign-off and -39.26 ps
in flat timing (`runs/signoff-fme12-t03o.rst`). The second pass
(`runs/t04-top-closure.rst`) found the causes by endpoint and fixed each in
the top's flow:

- repair had sized 275 of the top's clock gates up to the kit's DC cells,
  whose enable setup is up to 114 ps at SS, and the compare unit's record
  gates missed; the top now keeps to the plain ICG cells,
- the tree hung the quads on the root net by a placement estimate that put
  their 196 um wire 23 ps too late, so their registers came 29 ps before
  the top's; the hanging now takes an allowance for that wire off the
  estimate (the quads' registers now centre 11 ps after the top's),
- a rail ran up to 5.4 um past its last M5 strap at an SRAM's halo, where
  the top's VSS drop peaked at 2.34%; the grid now adds a strap of each
  supply within 1.35 um of every such row end (0.91% now),
- the repair on the routed design gets a second round that sizes up the
  drivers of the nets that its new routes left over their slew limit, and
  keeps 16 ps of setup in hand, since flat timing refers the port budgets
  to the mean over both levels' sinks, 5.3 ps later than the top's own,
- `make ir-levels` holds each level's drop to its part as well as the sum,
- three of the top's four mutation survivors are proved equivalent by
  `make proof-weight`, `make proof-decoder-gate` and `make proof-cur-fetch`
  (in CI), and the fourth is argued (Hoolock-FME verification notes, Known
  weaknesses).

Across the levels, on both sign-off SPEFs (`runs/signoff-fme12-t04f.rst`):
`make flat-timing` passes with no row listed (setup +8.48 ps at SS, hold
+8.75 ps at FF), `make flat-clock` passes (skew 48.00 ps at SS), and `make
vt-share-levels` and `make ir-levels` pass. The CI checks of both levels pass
on the same layouts: early runs, slack gates, the quad's floorplan check, the
scan shift through all 16 chains, the four-state reset check and each
level's equivalence. The top's floorplan check fails only on utilization
(0.538 against 0.62), since the outline is grown.

Open, each in `signoff/pending` with its figure:

- the die-area goal: 60,172 um2 against at most 53,400 um2, after three
  floorplans at the 62% rule missed (`hoolock_fme12:goals`),
- 2,402 gcell edges over at global route (`hoolock_fme12_groute_overflow`),
  87% at the channel's west mouth, which every broadcast wire crosses, and
  12% at the decoder's end of the channel; detailed routing leaves no
  marker, and three more floorplan trials did not bring it down
  (`runs/t04-top-closure.rst`, section Congestion trials),
- the flow's setup at global route, -42.8 ps at SS, where only hold is
  repaired because the slew and setup repair there raised the overflow
  (`hoolock_fme12_groute_setup_ss`); the repair on the routed design ends at
  +11.1 ps,
- the sign-off command cannot hold either level to its part of the drop
  (tool: the locked limits set `ir_drop_pct` and a configuration may not set
  it again); `make ir-levels` stands in and passes.

The six-channel build is unchanged by both passes: `make digests` from a
clean flat build on commit 12f93cd's flow (unchanged for it since) gives the
routed DEF (`e142b6c29bae0129...145cafda`), the netlist
(`e147ecb526dc79e7...83833a17`) and the GDS without dates
(`6a0a62f310ee1b10...8e0e6a8f`) of release 1.0.1.

`make signoff-fme12` builds both levels from a clean checkout, runs each
level's sign-off run, the quad first, and the project's own checks across
the levels. `make ci` takes both levels through detailed routing to their
GDS and holds them to the project's checks.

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
