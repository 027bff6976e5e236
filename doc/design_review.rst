Hoolock-FME design review
=========================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets, clock and power,
and the design's own hazards. Each finding below comes with its failing
case, and the plan was changed as the fix says. A second reading of the
plan added cases S1 to S4. The last column names the test or run that
covers the row, as it stands in the project.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A three-row line buffer cannot feed 64-cycle waves. Wave w + 1 needs
       its first five rows (15 reads) before its row 0 while wave w still
       needs its last rows, so a wave takes about 79 cycles and an MB
       7 x 79 = 553 against 480. The vertical filter also needs five rows
       at once.
     - serious
     - Each window stream keeps 12 rows of 24 samples (the current patch,
       the row being read and the next wave's first five) and reads the
       next region during the tail of the current wave.
     - testbench run ``workload`` (assertion that MBs end WAVES x 64
       cycles apart, and the ``cycles_per_mb`` figure)
   * - R2
     - Weights and lambda followed arrival time. A field's last statistics
       beat landing during an MB's waves split the MB between two weight
       sets, and a one-cycle stall moved the split. A lambda packet read
       ahead of the next descriptor changed later waves of the running MB.
     - serious
     - Two weight sets a channel, tagged by field. An MB takes lambda and
       forced weights at descriptor acceptance and its own field's set at
       its first wave, and waits if that set is missing.
     - testbench runs ``packets`` and ``stalls`` against the model
   * - R3
     - A stage has about 460 ps at the slow corner, and an 8 x 8 multiply
       takes about 540 ps in LVT before wires.
     - serious
     - Every stage is written for 460 ps. The multiply ends in carry-save
       form and its final add opens the next stage. Interpolation has
       separate horizontal and vertical stages.
     - placed timing at the slow corner (runs table), SLVT share script
   * - R4
     - The floorplan did not fit the core height. Eight 17 um lane strips
       take 136 of 138.6 um, and the 42 um statistics table fits no column.
     - serious
     - Four west columns (the table alone in a narrow fourth at the
       southwest), lanes about 14 um tall over the upper 116 um, and a
       south strip of about 20 um.
     - floorplan script and its check (``scripts/check_floorplan.py``),
       the layout picture
   * - R5
     - A trunk to the centre puts the insertion delay near 390 ps: about
       400 um of clock path cost 165 ps of wire and repeaters and 225 ps
       of driver, branching, gates and leaves.
     - moderate
     - A trial tree on the first placement decides root and buffers before
       the floorplan is frozen. The trunk uses M7 and strong buffers, and
       clock buffers may be SLVT within the cap.
     - trial clock tree with insertion and skew measured at every corner
       by the project's clock script
   * - R6
     - The statistics derivation contended for the table and the
       dividers. With twelve channels ending on consecutive cycles, the
       twelfth channel's last table read came 37 cycles after its beat.
     - serious
     - Reference sums are read into registers while a field's beats
       arrive, and the derivation is a pipeline that takes one field a
       cycle with a fixed latency within 28 cycles.
     - testbench run ``stats_bound``, and the 28-cycle assertion in the
       statistics unit
   * - R7
     - Abandonment on the 16 x 16 total alone discarded winners of smaller
       partitions. A candidate with 8x8 SADs of 100, 100, 600 and 600
       against a 16 x 16 best of 1,220 was abandoned after row 14, though
       its top-left 8x8 and top 16x8 were best. At 10 lanes the same
       candidate fell in wave 1 and won, so results also depended on the
       lane count.
     - serious
     - Nine registered partition totals, each compared in the loop cycle
       with its own best, and abandonment only when no total is below its
       best. Results then never depend on the lane count.
     - testbench run ``ties``, the model's comparison at 4, 8 and 10
       lanes, mutants on the abandon logic
   * - R8
     - Symmetric candidates need a larger backward region above a distance
       ratio of about 1.5. At a ratio of 5 they need 24 rows and columns,
       72 to 96 reads in a 64-cycle wave.
     - serious
     - The backward region of a symmetric wave is anchored on the derived
       vector of the pair's (0, 0) point. Candidates outside it are
       invalid, counted in the result header, and the specification gives
       the exact rule. All nine points are valid at a ratio of 1.
     - testbench run ``symmetric`` at ratios 1, 1.5, 2.5 and 5
   * - R9
     - Shift paths behind the clock gates got no hold repair, because the
       timer passes no edge through a gate whose test enable is held at 1.
     - moderate
     - The flow's constraints leave ``scan_en`` free. The functional
       sign-off mode holds it low by case analysis, and the shift mode
       times it as data.
     - sign-off hold in mode ``shift`` at the fast corner
   * - R10
     - Gating an abandoned lane to the end of its wave cut the next
       candidate, whose first beats were already in the lane's front
       stages.
     - moderate
     - The gate enable travels down the lane pipeline with the candidate.
     - testbench run ``workload`` against the model, mutants on the enable

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Eight stored sums a channel are too few with two B pictures between
       references. In coding order P3t P3b B1t B1b B2t B2b P6t P6b B4t B4b
       B5t B5b, field B5t needs P3t, P3b, P6t and P6b, but the last eight
       fields are B1t to B4b.
     - serious
     - The table keeps 16 sums a channel (192 of 256 words) at word
       16 x channel + field id, with ids counted in coding order.
     - testbench run ``two_b`` with a different mean in every field
   * - S2
     - An MB waiting for its weights can block the statistics beats that
       it waits for. With the luma of three MBs ahead of a field's last
       statistics beat on ``mb_``, both current-MB buffers fill, the third
       luma packet stalls the stream and the engine stops.
     - serious
     - The interface specification requires a field's last statistics
       beat to precede, on ``mb_``, the luma of that field's first MB. The
       case generator follows the rule for every case.
     - every testbench run; the model's case generator
   * - S3
     - A third field's weights replace a set that is still needed. The
       last beat of field F + 2 replaces the set of F while MBs of F are
       still queued, and they wait for ever.
     - serious
     - The interface specification allows the last beat of field F + 2
       only after the results of F's last MB have been received. The case
       files gate such beats on the result count.
     - testbench runs ``packets`` and ``two_b`` (beats gated at the limit)
   * - S4
     - An MB whose weights are all forced may wait for statistics that
       never come, and block the other channels.
     - moderate
     - An MB waits for a derived set only if one of its enabled reference
       fields is not forced.
     - testbench run ``forced`` (a fully forced channel with no statistics
       after reset)

Closure review
--------------

The closure runs were preceded by a review of what had landed, and the
change to path B that it caused was reviewed again by working concrete
cases through the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The engine rounded once after both directions, while the standard
       rounds at the four diagonal quarter positions as the mean of the
       nearest integer sample and the central half sample. A backward
       vector on a diagonal over a textured patch gave a prediction one
       step off, so a SAD and possibly a winner changed.
     - serious
     - The specification states the standard's process for every fraction
       that each path reaches. The model and path B follow it at the
       diagonals (commits bfa9c14 and 36f759c).
     - model tests of all 25 offsets against the standard's process; the
       ``fractions`` step of run ``reset_points``, which the frozen RTL
       fails at result word 19
   * - F2
     - The verification plan called the window loader's reset-value mutant
       invisible, but it holds ``win_tready`` low for one cycle after reset.
     - moderate
     - The testbench fails a run in which ``win_tready`` or ``cmd_ready``
       falls after reset before two sets are accepted. The other four
       survivors are argued equivalent in the verification plan.
     - a copy of the RTL with the mutant fails all twelve runs
   * - F3
     - The clock script judged insertion and skew over registers only. On
       r16 the tree spanned 56.6 ps over all sinks, 3.4 ps from the limit,
       and its latest sink was an SRAM.
     - moderate
     - The script judges every register and SRAM clock pin at every corner,
       and the README names the sinks that a figure covers.
     - r21 and later runs, ``flow/clock_report.tcl`` (29,785 sinks)
   * - F4
     - The layout picture showed mostly routing, and neither the macros nor
       the units.
     - minor
     - The picture is drawn from the DEF with the outlines, the twelve
       macros labelled, cells coloured by unit and the M8 and M9 straps
       faint, without signal routing.
     - ``scripts/layout_picture.py``, the README's picture
   * - F5
     - The specification kept 85,000 cells as an open estimate after the
       first synthesis had corrected it.
     - minor
     - The specification's floorplan section and the README give the
       planned size of about 105,000 cells at 4 lanes, with the counts by
       unit.
     - ``runs/sizing.rst`` (r21 synthesis, 106,185 cells)
   * - B1
     - Path B's horizontal stage does not fit 460 ps in LVT, and the change
       put a 2:1 select of the output bits after its 25-bit adder. On r21
       its worst path takes 511.8 ps of logic in 18 cells, 15 of them SLVT,
       with the new select last.
     - moderate
     - No RTL change. The stage closes with SLVT within the cap (+13.3 ps
       in the flow's extracted timing, sign-off setup +16.9 ps over the
       design), and the specification's timing plan says so. Halving the
       vertical sums at a diagonal removes the select and the 25th bit,
       and is the fix if a later run loses the slack.
     - sign-off setup at SS, SLVT share script
   * - B2
     - The timing plan's 460 ps does not follow from its own deductions.
       673.4 - 20 - 77 - 24 is 552.4 ps, about 525 ps after the derate.
     - minor
     - The timing plan gives 525 ps and names the 65 ps that the 460 ps
       keeps for wire and gated-clock skew.
     - the specification's timing plan
   * - B3
     - At a diagonal the validity rule keeps the quarter-sample tap span.
       With backward offset +1 and anchor column 1 the rule needs column
       -1, so the candidate is invalid, while the taps used lie in columns
       0 to 18.
     - minor
     - The specification says so. The model and the RTL agree, and the
       rule stays as frozen.
     - the model's validity, every testbench run
   * - B4
     - The specification said that path B adds the anchor's sample at a
       diagonal, where each output adds its own integer sample. A
       testbench written from the text would be wrong.
     - minor
     - The specification, the verification plan's ``symmetric`` row and a
       comment in path B are corrected.
     - the ``fractions`` step of run ``reset_points``

The review also simulated path B alone against the model over 40,650
vectors at all 25 offsets, with sample patterns of 0 and 255 that reach the
end of every stated range, and found no difference. The stated widths hold:
one-way sums within 16 bits after the lift, v within -2,611,200 to
6,789,120, the diagonal sum within 25 bits signed (-2,594,816 to
10,983,424), and the value before the clip within 10 bits signed. The
change adds about 430 cells a lane, and the design at 106,185 cells stays
3,815 cells under what the sign-off machine fits in one level.

Hand-off review
---------------

The hand-off views of release 1.0 were read as the top level reads them,
and the testbench's failure handling and the surviving mutant of path B
were looked at again. None of the findings changes the RTL, the
constraints or the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The Liberty clock insertion was 257.9 / 205.1 / 177.3 ps at SS / TT
       / FF, against a sign-off mean register arrival of 271.0 / 211.1 /
       178.5 ps, and the view check accepted anything within 10% (27 ps at
       SS). The views were timed on the flow's extraction, which put the
       latest sink 10.8 ps early at SS, and the handed-off SPEF was that
       extraction too. The rest of the gap is the clock driver that the
       sign-off figures count and the view leaves to the top (15.6 ps at
       SS), and the latest sink against the mean.
     - moderate
     - The views are timed on the sign-off run's SPEF, which is the SPEF
       handed off. The check takes the view's clock-tree tables at the
       driver's slew, derated, against the layout's latest late and
       earliest early sink within 2 ps, and the mean with the driver
       against the sign-off mean within 0.5 ps.
     - ``scripts/check_views.py`` in ``make handoff``, and its tests.
       Release 1.0's views fail it by 10.8 ps at SS
   * - H2
     - The hand-off SDCs chose their reference register before the wires
       were read, 3.6 ps before the mean register arrival at SS.
     - minor
     - The SPEF is read before the SDC, so the reference register arrives
       at the mean.
     - the integration notes' hand-off section
   * - H3
     - The views had never been read back into a top-level timing run.
       Read back, the abstract of release 1.0 failed: its pin cut-outs had
       the minimum spacing of 24 nm on M4 and M5, the router takes the
       blockage as wide metal (72 nm), and four pins had no access and six
       spacing markers were left.
     - serious
     - A timing read-back at every corner compares each port group of a
       minimal top with the flat timing within 4 ps, after the flat
       timing's reconvergence credit. An abstract read-back routes a pin on
       each edge and the supply straps. The pins are cut out at the
       wide-metal spacing.
     - ``make readback`` and ``make lef-readback`` in ``make handoff``,
       each with a bad input that must fail (a view of another corner,
       pins moved into the blockage)
   * - H4
     - The path-B mutant that the verification notes called a test miss
       (bit 3 of the first partial sum of the horizontal filter stuck at 1)
       cannot be killed. Every path-B sum is a multiple of 16, so adding 8
       never crosses a rounding step, and a case "within 8 below a step"
       does not exist.
     - minor
     - No test. The verification notes list it with the equivalent
       survivors and give the argument.
     - ``make proof-path-b`` (in CI), which must also fail when the
       diagonal rule is dropped from its harness
   * - H5
     - A failing testbench run printed BENCH FAIL and ended with
       ``$finish``, so the simulator exited 0 and only scripts that read
       the line saw the failure.
     - minor
     - A failing run stops with ``$fatal`` after its line. The scan and X
       checks already stopped with ``$error``, and their make targets now
       print the exit status.
     - a corrupted ``ties`` case and a cut window stream in both
       simulators (exit 1), and the scan and X tests' bad inputs


Twelve-channel review
---------------------

The plan of the twelve-channel build was reviewed in the same way, by
working concrete cases through it: the names that the testbench and the
flow rely on, density against what release 1.0 routed, the quad's pins
against its edges, the result path and the supply drop. The plan was
changed as each fix says, and the specification's section on the
twelve-channel build gives it as changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The testbench instantiates ``hoolock_fme dut``. A top renamed to
       ``hoolock_fme12`` would not elaborate on the top's netlist, so gate
       simulation, coverage, mutants and the power workload would fail at
       both levels.
     - serious
     - The top's module stays ``hoolock_fme`` in both builds, and the
       define ``HOOLOCK_FME12`` selects the derivative. The name
       ``hoolock_fme12`` belongs to the level, its configuration, its design
       file and its folders.
     - the bench, gate simulation and mutants in the sign-off runs of the
       top and the quad. The bench passes at both levels (15 of 15 items,
       448 cycles an MB)
   * - D2
     - The quad and the stream column were planned denser than the
       released design. Release 1.0 placed 17,141 um2 of cells in
       31,974 um2 of free core (53.6%), and its lanes still crowded M6. A
       quad at 70% before scan, tree and repair would reach about 81% after
       the 16% growth that release 1.0 saw, and a 40 um stream column held
       about 6,000 um2 in 7,400 um2 (81%).
     - serious
     - Every region is kept near the overall density of 56% of the free
       core, and the quad near 57% of its own area. The stream logic sits
       in the channels between the bank columns.
     - placement density and global-route overflow of each level, the
       layout pictures, and the floorplan check over both levels
   * - D3
     - The quad's pins did not fit its edges. An 82 um west edge holds
       1,494 pins at every second track, and the plan put 2,059 there. A
       taller quad leaves no room for two copies and the channel. Pins on
       the north or south edge face the core boundary on one of two copies
       of one LEF. Bests from a compare unit in the east would cross the
       channel and run back east inside the quad.
     - serious
     - The west edge carries only the 1,320 broadcast bits. Results and
       bests take the east edge (1,079), and the parameters, clock, resets
       and scan the south edge. The south copy is mirrored, so both south
       edges face the channel.
     - the quad's pin plan in the floorplan check, and pin access at the
       top's global and detailed route with no pin left without access
   * - D4
     - The result queue was moved 240 um from the result unit. The result
       unit captures the queue's read straight into its output skid, and its
       three-entry buffer covers a two-cycle read only. A repeater stage would need a deeper buffer and an RTL change
       that the six-channel build does not share.
     - moderate
     - The result queue stays in the east strip beside the result unit.
     - routed setup of the result path at the slow corner in flat timing
   * - D5
     - The quad's drop limit of 3% was the whole requirement, not a share.
       The drops of the two levels add, so both levels could pass at 3%
       while the quad's registers see more than 3% on a rail.
     - moderate
     - The specification gives each level its part (quad 1.2%, top 1.8%),
       and a project script holds the sum to 3% on each rail. The sign-off
       command cannot tighten the locked bar of 3% in the quad's
       configuration, so that script holds each level to its part too.
     - the project's drop script over both levels, and the sign-off drop
       of each level at 3%

Review of the broadcast stage and the outline
---------------------------------------------

The closure of the twelve-channel build moved the top's broadcast stage into
the quads, took the unread bits off the quad's ports, filled the quad to
72% of its rows and sized the top's core anew. That change was reviewed in
the same way, against the requirements and the specification as changed,
by working the cycle count, the boundary budgets, the floorplan's areas and
the supply drop through it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - At the 62% rule (core 287.06 x 179.55 um) the column between the bank
       rows and the quads holds 4,269 um2 of rows for 4,400 um2 of stream
       cells with their scan twins, and the west as a whole about 8,480 um2
       of cells in 10,230 um2 (0.83), while the east strip sits near 26%.
       The same column carries the 1,064 broadcast wires across the
       channel's latitude.
     - serious
     - The core grows until the top's own cells fill at most a set share of
       the rows left to them. Three floorplans at the rule were laid out
       first and missed (t03b, t03c, t03d and t03g), and the die-area goal
       is listed in ``signoff/pending`` with the best figure.
     - the top's floorplan log, placement and global route of the t03
       runs, the floorplan check
   * - E2
     - Growth to a share of the rows conflicts with the locked die-area
       goal of 53,400 um2, which caps the core at 52,377 um2.
     - moderate
     - No fix in the outline: the goal is missed and listed, with the
       three floorplans at the rule as the reason.
     - ``signoff/pending`` row of the goal, the t03 record
   * - E3
     - At 72% the quad draws the same 25.3 mW from 81% of its former area,
       and its sign-off drop read 1.43% on VDD and 1.19% on VSS (q05)
       against its part of 1.2%. With the top near 2%, no split of the 3%
       holds.
     - serious
     - The quad's M7 straps, its supply pins, stand at 5.4 um instead of
       10.8 um.
     - the quad's sign-off drop and ``make ir-levels``
   * - E4
     - The plan gave the broadcast 50 ps of clock-to-output and an inverter
       after each patch register. In the synthesized top the patch
       registers' QN drive the quads' pins directly, and the inverters sit
       on ``beat_valid`` and ``cur``. The patch registers are on the
       streams' gated branches, which arrived up to 67 ps after the quads'
       mean on t02p, and their clock-to-output is 65 to 96 ps. With 150 um
       at 1.36 ps/um the 400 ps budget keeps about 33 ps.
     - minor
     - The boundary budget in the specification states the drivers, the
       launch offset and the clock-to-output as built.
     - flat timing over both levels at SS, paths into the quads' west pins
   * - E5
     - Bit 27 of the parameter word was kept on the quad's port for a
       simulation assertion only. It repeats bit 1, costs 8 registers in the
       candidate generator and leaves 8 quad pins without a timing arc.
     - minor
     - The quad rebuilds bit 27 from bit 1 and its port leaves it out.
     - both levels' bench runs, equivalence and the structure check
   * - E6
     - The specification still gave the first pass's sizes, the 175 um
       quad with 1,320 broadcast pins and the first outline.
     - minor
     - The levels, the quad's ports, the pin plan, the budgets, the drop
       and the top floorplan are restated from the new figures.
     - this review
   * - E7
     - The change reverses the fix of D2 (every region near 56%, the quad
       near 57%) without a review entry.
     - serious
     - D2 stands as the reason for the quad's first density. Its fix is
       replaced by the quad at 72% and the top's share (E1, E3), and the
       t03 record gives the runs that decided it.
     - this table
