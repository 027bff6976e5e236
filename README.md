# Hoolock-FME

Hoolock-FME is the weighted-prediction quarter-sample motion refinement engine
of a 12-channel AVS+ 1080i broadcast encoder. For each macroblock it takes the
integer-search winners of four reference fields, evaluates a fixed list of 54
quarter-sample candidates (forward, backward and symmetric, with the
standard's interpolation filters, weighted prediction and field-distance
scaling) in parallel candidate lanes, and returns the best vector of every
partition and mode to mode decision. It is an ASAP7 macro at 1.485 GHz with
twelve single-port SRAMs, in two builds from one RTL: the six-channel block,
flat with 4 lanes, and the twelve-channel build `hoolock_fme12`, with 8
lanes in two hardened four-lane blocks (`hoolock_lane_quad`).

![layout](doc/layout.png)

**Six-channel block: layout r23d, SIGNOFF PASS from a clean checkout of commit
8024629, not released.** Release 1.0.1 (commit 6ea4b90, layout r22) carries
two RTL faults and an untimed scan enable, which the RTL and constraints of
the checkout mend: the symmetric backward vector rounded negative
half-sample ties away from the standard's derivation, a reset of one clock
edge left a beat in the broadcast stage so that every later MB was wrong,
and no mode timed `scan_en`. The block is laid out again with the repairs
as r23d. `make signoff` from a clean checkout of 8024629 gives
SIGNOFF PASS (28 groups passed, 6 not applicable), and the project's own
checks pass on the same layout. `make handoff` on that build passes with
both read-backs. The commits after 8024629 change documents and records
only. `runs/r23-q07-t05-repairs.rst`
holds the runs and the causes, and `runs/signoff.csv` the recorded figures.

## Twelve-channel build

**Status: not signed off.** Both levels are laid out again with the
repairs of the six-channel block: the quad as q07 and the top as t05. The
quad gives SIGNOFF PASS on q07. The top gives SIGNOFF FAIL on t05 with 27
checks passed, setup and hold among them: DRC fails on 4 markers of M4
spacing at two spots on the quads' pin edges, where a top wire ends 36 and
30 nm from the quad's own M4 (the first inside the abstract's cut-out
round a quad pin), and the die-area goal stays open (60,424 um2 against at
most 53,400 um2, listed after three floorplans at the 62% rule missed).
Both are listed in `signoff/pending`. The project's checks across the
levels all pass on both sign-off SPEFs. Both layouts are those that commit
8024629 builds, with `make ci` and with `make signoff-fme12` alike. The
steps of `make signoff-fme12` ran on a clean checkout of that commit, the
quad's sign-off run beside the six-channel block's and the project's own
checks beside the top's; the target itself stops at the top's floorplan
check, which fails on utilization (0.539 against 0.62) since the outline is
grown, and the checks after it ran by hand. Figures name their runs: q07
and t05 with their whole sign-off runs (`runs/r23-q07-t05-repairs.rst`),
and the checks across the levels on both sign-off SPEFs.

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

| target | specification | quad (q07) | top and across levels (t05) | source |
|---|---|---|---|---|
| cycles per MB | at most 480 at 8 lanes or more | 448 at 8 lanes | 448 at 8 lanes | bench run `workload`, both levels |
| clock | 1.485 GHz at SS 0.63 V 100 C | setup +25.9 ps, hold +13.3 ps over both modes and three corners | top alone: setup +16.1 ps, hold +5.7 ps over both modes and three corners; flat over both levels: setup +16.62 ps (SS), hold +5.65 ps (FF) | sign-off runs; `make flat-timing` |
| clock insertion, all sinks of both levels | at most 380 ps | 167.6 ps (quad alone, flow, SS) | 336.04 / 262.90 / 224.60 ps at SS / TT / FF over 39,476 sinks | `make flat-clock` on both sign-off SPEFs |
| clock skew, same sinks | at most 60 ps | 15.4 ps (flow, SS) | 45.59 / 37.14 / 34.30 ps | as above |
| SLVT share over both levels | at most 25% | 22.5% | 19.1% (top 14.2%) | `make vt-share-levels` |
| outline | 1.6:1 at 62% over both levels' cells, die at most 53,400 um2 | 148.77 x 78.84 um, 72% of its rows | core 307.80 x 192.78 um (1.60:1), die 60,424 um2, 54.2% by the rule: missed | floorplan logs, `make check` |
| static drop, both levels added | 3% per rail (quad 1.2%, top 1.8%) | 1.15% VDD, 1.12% VSS | top 0.98% VDD, 0.88% VSS at its worst pins; added at each quad's pins 1.98% / 1.55% VDD and 1.58% / 1.96% VSS (u_quad_0 / u_quad_1) | sign-off runs; `make ir-levels` |
| power | none set | 25.6 mW at TT | 124.4 mW at TT, both quads included | sign-off runs, workload activity |
| routing | signals on M1 to M7 | 2 gcell edges over at global route, no router marker | 4,806 gcell edges over at global route, no router marker; 4 DRC markers of M4 spacing at the quads' pin edges | flow logs, sign-off run |
| cells | quad about 53,000, top about 60,000 | 52,970 synthesized | 56,223 synthesized | synthesis |

The quad's whole sign-off run on q07 (29 minutes at `-j 4`):

```
PASS  equiv        5 of 5 items passed, 158 s
PASS  slack        30 of 30 items passed, 447 s
PASS  routing      6 of 6 items passed, 617 s
PASS  ir           2 of 2 items passed, 1389 s
PASS  drc          3 of 3 items passed, 1603 s
PASS  mutants      2 of 2 items passed, 1752 s
SIGNOFF PASS hoolock_lane_quad: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
```

The top's whole sign-off run on t05 (49 minutes at `-j 4`):

```
PASS  electrical   13 of 13 items passed, 516 s
PASS  slack        36 of 36 items passed, 520 s
PASS  routing      6 of 6 items passed, 1362 s
PASS  clocks       10 of 10 items passed, 1436 s
PASS  ir           2 of 2 items passed, 1447 s
FAIL  drc          3 of 4 items passed, 2803 s
        fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (128.50, 152.41) in hoolock_fme, (128.53, 152.41) in hoolock_fme, (277.26, 24.25) in hoolock_fme and 1 more; stock blocks have none
PASS  mutants      2 of 2 items passed, 2955 s
OPEN  goals        2 of 3 items passed, 0 s
        fail die_area_um2: 60424 (at most 53400)
SIGNOFF FAIL hoolock_fme12 (not signed off): 27 passed; failed: drc; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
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
  estimate (on t04f the quads' registers centred 11 ps after the top's),
- a rail ran up to 5.4 um past its last M5 strap at an SRAM's halo, where
  the top's VSS drop peaked at 2.34%; the grid now adds a strap of each
  supply within 1.35 um of every such row end (0.91% on t04f),
- the repair on the routed design gets a second round that sizes up the
  drivers of the nets that its new routes left over their slew limit, and
  keeps 16 ps of setup in hand, since flat timing refers the port budgets
  to the mean over both levels' sinks, 5.3 ps later than the top's own,
- `make ir-levels` holds each level's drop to its part as well as the sum,
- three of the top's four mutation survivors are proved equivalent by
  `make proof-weight`, `make proof-decoder-gate` and `make proof-cur-fetch`
  (in CI), and the fourth is argued (Hoolock-FME verification notes, Known
  weaknesses).

The repairs of the six-channel block's faults (the symmetric derivation,
the broadcast stage's reset and the timed `scan_en`) changed the RTL and
constraints of both levels, so the quad and the top were laid out again
as q07 and t05 (`runs/r23-q07-t05-repairs.rst`). Across the levels, on both
sign-off SPEFs of those runs: `make flat-timing` passes with no row listed
(setup +16.62 ps at SS, hold +5.65 ps at FF), `make flat-clock` passes
(skew 45.59 ps at SS, the quads' registers 7.6 ps after the top's), and
`make vt-share-levels` and `make ir-levels` pass. The CI checks of both
levels pass on the same layouts: early runs, slack gates, the quad's
floorplan check, the scan shift through all 16 chains, `make shift-enable`
at both levels with the held variant failing as it must, the four-state
reset check and each level's equivalence. The top's floorplan check fails
only on utilization (0.539 against 0.62), since the outline is grown.

Open, each in `signoff/pending` with its figure:

- DRC at the top: 4 markers of M4 spacing (M4.S.2) in the 124 of 620
  windows that the deck ran, at two spots on the quads' pin edges where a
  top wire ends 36 and 30 nm from the quad's own M4. The first lies inside
  the abstract's cut-out round a quad pin, which the abstract opens at the
  wide-metal spacing without the quad's own shapes there, so the windows
  left out can hold more (`hoolock_fme12:drc`),
- the die-area goal: 60,424 um2 against at most 53,400 um2, after three
  floorplans at the 62% rule missed (`hoolock_fme12:goals`),
- 4,806 gcell edges over at global route (`hoolock_fme12_groute_overflow`),
  78% at the channel's west mouth, which every broadcast wire crosses, and
  21% at the channel's east end; detailed routing leaves no marker, and
  three floorplan trials of t04 did not bring it down
  (`runs/t04-top-closure.rst`, section Congestion trials),
- the flow's setup at global route, -70.4 ps at SS, where only hold is
  repaired because the slew and setup repair there raised the overflow
  (`hoolock_fme12_groute_setup_ss`); the repair on the routed design ends at
  +15.8 ps,
- 2 gcell edges over by one track at the quad's global route, in lane 2's
  path B (`hoolock_lane_quad_groute_overflow`); detailed routing leaves no
  marker,
- the sign-off command cannot hold either level to its part of the drop
  (tool: the locked limits set `ir_drop_pct` and a configuration may not set
  it again); `make ir-levels` stands in and passes.

`make signoff-fme12` builds both levels from a clean checkout, runs each
level's sign-off run, the quad first, and the project's own checks across
the levels; while the outline is grown it stops at the top's floorplan
check, and the steps after it are run by hand. `make ci` takes both levels through detailed routing to their
GDS and holds them to the project's checks.

## Targets and results

Figures of the six-channel block come from layout run r23d (commit 8024629)
and the clean `make signoff` run of that commit, unless a row says
otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.485 GHz (673.4 ps), SS 0.63 V 100 C | setup +17.6 ps and hold +7.4 ps, worst over both modes and all three corners | sign-off on r23d |
| cycles per MB times lanes | at most 3,840 | 896 x 4 = 3,584 (six 1080i60 channels) | bench run `workload` |
| lanes | 4 to 10, planned 8 | 4, the bottom of the range, because the engine is over the planned size at every lane count | `runs/sizing.rst` |
| cells | about 85,000 (the requirements' estimate) | planned about 105,000 at 4 lanes after the first synthesis; 105,711 synthesized (29,785 registers), 123,467 placed with the tree and repair | r23d synthesis and sign-off, `runs/sizing.rst` |
| clock insertion delay, all 29,797 sinks (registers and SRAM clock pins) | at most 380 ps | 279.6 / 217.1 / 185.0 ps at SS / TT / FF on the flow's extraction; on the sign-off extraction the mean register arrival is at most 291.1 ps (shift mode, SS) | r23d, `flow/clock_report.tcl`; sign-off on r23d |
| clock skew, all sinks | at most 60 ps | 25.8 / 21.6 / 21.3 ps at SS / TT / FF on the flow's extraction; 24.6 ps in sign-off | r23d, `flow/clock_report.tcl`; sign-off on r23d |
| SLVT share | at most 25% | 21.9% | r23d, `scripts/vt_share.py` |
| outline | rectangle 1.6:1 at 62% utilization, die at most 40,600 um2 | core 249.97 x 156.33 um (1.60:1) at 62.0% before the tree and repair, die 39,959 um2 | r23d floorplan |
| static IR drop | 3% per rail | 1.37% VDD (9.6 mV), 1.55% VSS (10.9 mV), estimates since the SRAMs rest on the specification's figures | sign-off on r23d |
| power | none set | 81.7 mW on the workload run at TT, 34.6 mW of it in the macros and 12.0 mW in the clock (estimate) | sign-off on r23d |
| routing | signals on M1 to M7 | no overflow, no router violation, no antenna violation | r23d |

## What is closed and what is open

Closed by the sign-off command on r23d in the clean run of 8024629: lock,
size, design, structure, placement, grid, crossings, equivalence, LVS
(metal traced to the cell pins, since the kit has no LVS deck), coverage,
bench, macros, electrical, parasitics, slack in both modes at all three
corners, corners, the RTL check, power, routing, IR drop, gate simulation,
exceptions, constrained, clocks, SDC, DRC, mutants and goals. Frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
project's own checks pass on r23d's routed netlist: the scan shift through
all 16 chains (1,861 and 1,862 flip-flops), `make shift-enable` (29,785
flip-flops and 395 clock gates timed from `scan_en`), the four-state reset
check, the equivalence proof against the RTL (exit 0), the floorplan check
(0 failed), the SLVT share and the clock limits over all sinks at every
corner. `make handoff` on the same build passed with both read-backs.
`signoff/pending` holds no row of the six-channel level.

Open:

- no release carries the repairs: release 1.0.1 (r22) has the two RTL
  faults and the untimed scan enable,
- the lane count is 4, the bottom of the range, so the engine carries six
  1080i60 channels rather than the planned twelve (`runs/sizing.rst`),
- the GDS carries the time of its merge in every library and structure
  header, so two builds of one layout differ in those bytes
  (`scripts/gds_digest.py` compares them without the dates).

## Release 1.0.1

Release 1.0.1 is commit 6ea4b90, and it stays buildable from that commit.
Its RTL rounds negative half-sample ties of the symmetric derivation away
from the standard, a reset of one clock edge leaves its engine a wave out
of step, and its shift mode does not time `scan_en`. Commits 4866e6d to
8024629 mend all three, and the six-channel block of the checkout is r23d,
which is not released. The rest of this section describes release 1.0.1 as
it was made.

Release 1.0.1 changes no RTL, constraint or flow step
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
