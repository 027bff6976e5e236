# Hoolock-FME

Hoolock-FME is the weighted-prediction quarter-sample motion refinement engine
of a 12-channel AVS+ 1080i broadcast encoder. For each macroblock it takes the
integer-search winners of four reference fields, evaluates a fixed list of 54
quarter-sample candidates (forward, backward and symmetric, with the
standard's interpolation filters, weighted prediction and field-distance
scaling) in parallel candidate lanes, and returns the best vector of every
partition and mode to mode decision. It is one flat ASAP7 macro at 1.485 GHz
with twelve single-port SRAMs, built here with 4 lanes.

![layout](doc/layout.png)

**Status: signed off.** `make signoff` from a clean checkout of commit
e6a4dbe gives SIGNOFF PASS (28 groups passed, 6 not applicable), and the
project's own checks pass on the same layout. `runs/signoff.csv` holds that
run's recorded figures and `runs/r22-port-hold.rst` the layout's record.
Release 1.0 is commit e6a4dbe: `signoff run signoff/hoolock_fme.toml
--release` on the same build also gives SIGNOFF PASS (29 passed, 5 not
applicable).

## Targets and results

Figures come from layout run r22 (RTL of commit bb600ad, flow of commit
c17ca96) and its whole sign-off run, made by `make signoff` from a clean
checkout of commit e6a4dbe, unless a row says otherwise. Later commits
change documents and the hand-off check only.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.485 GHz (673.4 ps), SS 0.63 V 100 C | setup +17.6 ps and hold +4.2 ps, worst over both modes and all three corners | sign-off on r22 |
| cycles per MB times lanes | at most 3,840 | 896 x 4 = 3,584 (six 1080i60 channels) | bench run `workload` |
| lanes | 4 to 10, planned 8 | 4, the bottom of the range, because the engine is over the planned size at every lane count | `runs/sizing.rst` |
| cells | about 85,000 (the requirements' estimate) | planned about 105,000 at 4 lanes after the first synthesis; 106,185 synthesized (29,773 registers), 123,587 placed with the tree and repair | r22 synthesis, `runs/sizing.rst` |
| clock insertion delay, all 29,785 sinks (registers and SRAM clock pins) | at most 380 ps | 273.7 / 213.9 / 182.5 ps at SS / TT / FF | r22, `flow/clock_report.tcl` |
| clock skew, all sinks | at most 60 ps | 24.0 / 20.5 / 19.7 ps at SS / TT / FF | r22, `flow/clock_report.tcl` |
| SLVT share | at most 25% | 22.9% | r22, `scripts/vt_share.py` |
| outline | rectangle 1.6:1 at 62% utilization, die at most 40,600 um2 | core 249.64 x 156.33 um (1.60:1) at 62.0% before the tree and repair, die 39,908 um2 | r22 floorplan |
| static IR drop | 3% per rail | 1.55% VDD (10.9 mV), 1.31% VSS (9.2 mV), estimates since the SRAMs rest on the specification's figures | sign-off on r22 |
| power | none set | 81.4 mW on the workload run at TT, 34.6 mW of it in the macros and 11.9 mW in the clock (estimate) | sign-off on r22 |
| routing | signals on M1 to M7 | no overflow, no router violation, no antenna violation | r22 |

## What is closed and what is open

Closed by the sign-off command on r22: lock, size, design, structure,
placement, grid, crossings, equivalence, LVS (metal traced to the cell pins,
since the kit has no LVS deck), coverage, bench, macros, electrical,
parasitics, slack in both modes at all three corners, corners, the RTL
check, power, routing, IR drop, gate simulation, exceptions, constrained,
clocks, SDC, DRC, mutants and goals. Frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. The project's own checks pass on
r22's routed netlist: the scan shift through all 16 chains (1,860 and
1,861 flip-flops), the four-state reset check, the equivalence proof
against the RTL (exit 0), the floorplan check (0 failed), the SLVT share
and the clock limits over all sinks at every corner. `signoff/pending` is
empty.

Open:

- one surviving mutant is a miss of the tests (a stuck bit of an
  intermediate sum in path B's horizontal filter). The sign-off bar of 85%
  is met at 90%, but the test that kills it is not written
  (`doc/verification.rst`, Known weaknesses),
- the lane count is 4, the bottom of the range, so the engine carries six
  1080i60 channels rather than the planned twelve (`runs/sizing.rst`).

## Release 1.0

Hoolock-FME 1.0 is the weighted-prediction quarter-sample refinement
engine at 4 lanes, as a flat ASAP7 hard macro of 251.80 x 158.49 um at
1.485 GHz. It is the layout r22 of commit e6a4dbe. Its clean `make signoff`
run and the release run (`--release`, with the release bars, so that
nothing may be open) on that build both give SIGNOFF PASS, and every figure
of the table above comes from them or from the flow's reports of the same
layout.

What was signed off: every group of the sign-off command in one whole run
from a clean checkout (SIGNOFF PASS), with setup, hold, slew, capacitance
and fanout in the functional and scan-shift modes at SS, TT and FF on the
sign-off extraction with 5% OCV, the port budgets, the bench on the RTL
and the netlists, coverage and mutants, equivalence, DRC, LVS, antennas,
the power grid and static IR drop.

What rests on estimates or was not run:

- the twelve SRAMs have typical-only timing views with a 10% derate and no
  layout, so every SRAM path, the power and the drop are estimates, and
  DRC and LVS take the macros as black boxes,
- the DRC deck ran on 84 of the die's 416 windows, and 54,144 markers in 14
  rules that stock blocks also break are not judged,
- the RTL equivalence check rests 947 of 90,059 compare points on 20,000
  random cycles, and every equivalence check compares with `scan_en` and
  `test_mode` low,
- no capture mode of the scan test is timed, and glitch power is left out,
- the hand-off views have not been read back into a top-level timing run,
- one surviving mutant is a miss of the tests, as listed above.

`make handoff` on the same checkout writes the GDS, LEF abstract, a
Liberty view and SPEF for each corner, the netlist and the SDC of each
mode, and compares them with the layout. On r22 the comparison passes
(`check_views: all views agree with the layout`), with the Liberty clock
insertion 257.9 / 205.1 / 177.3 ps against 273.7 / 213.9 / 182.5 ps of the
clock report. The integration notes give the pins, the clock, the port
budgets, power and test for the top owner.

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
writes and checks the hand-off views. The test command is `make ci`. It needs the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.
