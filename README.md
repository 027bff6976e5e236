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

**Status: not signed off.** The design is routed and meets timing in both
modes at every corner, but the sign-off command still fails on the items in
`signoff/pending`. RTL freeze has not been declared.

## Targets and results

Figures come from the layout run r18 (RTL of commit 6285b97, flow of commit
fba630c) unless a row says otherwise; the run records in `runs/` give the
reports behind them.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.485 GHz (673.4 ps), SS 0.63 V 100 C | setup +14.7 ps at SS, +146.3 ps at FF; hold +18.9 ps at SS, +5.3 ps at FF (flow's extraction) | r18 route log |
| cycles per MB times lanes | at most 3,840 | 896 x 4 = 3,584 (six 1080i60 channels) | bench run `workload` |
| lanes | 4 to 10, planned 8 | 4, the bottom of the range, because the engine is over the planned size at every lane count | `runs/sizing.rst` |
| cells | about 85,000 | 104,602 after synthesis (29,609 registers) | r18 synthesis |
| clock insertion delay | at most 380 ps | 290.9 / 228.5 / 195.0 ps at SS / TT / FF | r18, `flow/clock_report.tcl` |
| clock skew | at most 60 ps | 27.7 / 24.9 / 23.2 ps at SS / TT / FF | r18, `flow/clock_report.tcl` |
| SLVT share | at most 25% | 20.0% | r18, `scripts/vt_share.py` |
| outline | rectangle 1.6:1 at 62% utilization | core 248.9 x 155.8 um (1.60:1) at 62.0% before the tree and repair | r18 floorplan |
| static IR drop | 3% per rail | 3.28% VDD, 3.14% VSS (open) | sign-off on the layout of commit 3211df3 |
| routing | signals on M1 to M7 | no overflow, no router violation | r18 |

## What is closed and what is open

Closed on the layout of the RTL at commit 3211df3 by the sign-off command's
own checks: size, structure, placement, equivalence, the RTL check, grid,
coverage, LVS (metal traced to the cell pins, since the kit has no LVS deck),
bench, gate simulation, electrical, parasitics, corners, power, macros,
routing, clocks, constrained and sdc. The mutation check catches 45 of 50
mutants, and the five left change no output at the ports (listed in
`doc/verification.rst`).

Open, each with its figure in `signoff/pending`:

- static IR drop above 3% on both rails at the macros,
- the reset crossing, fixed in the RTL since (the test bypass now passes
  through a cell of its own) and not yet confirmed on a layout,
- the sign-off slack misses of that layout (a shift-mode hold on the reset
  input and a 0.8 ps setup miss on a window-fill input), fixed in the flow
  since,
- the size above the planned 85,000 cells and the lane count of 4, which
  carries six channels rather than twelve.

## Using the repository

- `doc/` holds the specification, the interface specification, the unit
  interfaces, the verification plan, the design review and the integration
  notes.
- `model/` holds the Python reference model and the case generator, whose
  output is committed in `tests/cases/`.
- `rtl/` holds the design, `tb/` the testbenches and the simulation models of
  the SRAMs and kit cells.
- `constraints/` holds the SDC of each mode, `flow/` the layout scripts,
  `scripts/` the project's own checks and helpers, and `runs/` the run table
  and records.
- `tools/` holds everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions and the step each one runs.

`make route gds picture` builds the design from the RTL to the GDS and the
layout picture. The test command is `make ci`. It needs the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.
