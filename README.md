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
modes at every corner, and the first whole sign-off run (on r18) passed 27
checks. Its verdict is SIGNOFF FAIL, on the static IR drop alone, which is
listed in `signoff/pending` with its figure (the locked limits admit no
pending rows but 'tool:' ones, so the list does not turn the verdict into
OPEN). `runs/signoff.csv` holds that run's recorded figures. RTL freeze is declared at commit 9e12f35: an RTL change
after it needs a reason from a report, a review or a failing test, written
in its commit.

## Targets and results

Figures come from the layout run r18 (RTL of commit 6285b97, flow of commit
fba630c) unless a row says otherwise; the run records in `runs/` give the
reports behind them.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.485 GHz (673.4 ps), SS 0.63 V 100 C | sign-off slack +15.3 ps setup, +3.3 ps hold, worst over both modes and every corner | sign-off on r18 |
| cycles per MB times lanes | at most 3,840 | 896 x 4 = 3,584 (six 1080i60 channels) | bench run `workload` |
| lanes | 4 to 10, planned 8 | 4, the bottom of the range, because the engine is over the planned size at every lane count | `runs/sizing.rst` |
| cells | about 85,000 | 104,602 after synthesis (29,609 registers) | r18 synthesis |
| clock insertion delay | at most 380 ps | 290.9 / 228.5 / 195.0 ps at SS / TT / FF | r18, `flow/clock_report.tcl` |
| clock skew | at most 60 ps | 27.7 / 24.9 / 23.2 ps at SS / TT / FF | r18, `flow/clock_report.tcl` |
| SLVT share | at most 25% | 20.0% | r18, `scripts/vt_share.py` |
| outline | rectangle 1.6:1 at 62% utilization | core 248.9 x 155.8 um (1.60:1) at 62.0% before the tree and repair | r18 floorplan |
| static IR drop | 3% per rail | 3.03% VDD, 3.14% VSS (open) | sign-off on r18 |
| power | none set | 116.4 mW on the workload run (SRAMs at the specification's estimates) | sign-off on r18 |
| routing | signals on M1 to M7 | no overflow, no router violation | r18 |

## What is closed and what is open

Closed by the sign-off command on r18: lock, size, structure, placement,
design, grid, LVS (metal traced to the cell pins, since the kit has no LVS
deck), equivalence, crossings, bench, coverage, electrical, parasitics,
slack, corners, power, macros, the RTL check, routing, exceptions,
constrained, clocks, sdc, gate simulation, DRC, mutants and goals
(`runs/signoff-r18.rst`). The mutation check catches 45 of 50 mutants, and
the five left change no output at the ports (`doc/verification.rst`). The
project's own checks pass on the routed netlist: the scan shift through all
16 chains, the four-state reset check, the equivalence proof against the RTL,
the floorplan check, and the slack gates.

Open:

- the static IR drop, 3.03% on VDD and 3.14% on VSS against 3%, listed in
  `signoff/pending`. Every denser supply grid tried so far overflowed global
  routing where the four lanes' path-A units crowd at the die centre, so the
  next step is a broadcast copy for each lane (`runs/r17-supply-mesh.rst`),
- the size above the planned 85,000 cells and the lane count of 4, which
  carries six channels rather than twelve (`runs/sizing.rst`),
- the hand-off views of `make handoff` (GDS, LEF abstract, Liberty and SPEF
  of each corner, netlist, SDC) come from r18, which is not signed off.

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
layout picture. The test command is `make ci`. It needs the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.
