Hoolock-FME verification plan
=============================

The Python model (``model/hoolock_model.py``) implements the arithmetic and
the selection of the specification, and ``model/gen_cases.py`` writes the
stimulus and the expected result words of every case into
``tests/cases/NAME/``. The files there are generated and committed with
their generator. The self-checking testbench (``tb/hoolock_fme_tb.sv``)
drives the four streams from those files, checks every result word in
order, and ends each run with BENCH PASS or BENCH FAIL.

A failing run prints its BENCH FAIL line and then stops with ``$fatal``, so
the simulator exits with a non-zero status. This covers the watchdogs too
(no result word for 20000 cycles, or the run's cycle limit). We checked it
on the ``ties`` run with the testbench built in the simulator and in
Verilator, from copies of the case folders. With one cost bit flipped in the
second line of ``ties/res.hex`` both printed
``BENCH FAIL ties: result word 1 differs (cycle 1244)`` and exited with
status 1. With the last window beat of the case taken out both printed
``BENCH FAIL ties: cycle limit: 112 of 140 words ...`` and exited with
status 1. The unchanged case ends with BENCH PASS and status 0.

Case files
----------

Every case folder holds five files of hexadecimal words, one a line, after
a first comment line that names the generator.

============  ======  ==================================================================
file          digits  contents of each line
============  ======  ==================================================================
counts.hex    8       four lines: the numbers of data lines of cmd, win, mb and res
cmd.hex       16      one command beat
win.hex       33      bit 129 ``win_tuser``, bit 128 ``win_tlast``, bits 127:0 ``win_tdata``
mb.hex        21      bits 83:68 gate, bit 65 ``mb_tuser``, bit 64 ``mb_tlast``, bits 63:0 ``mb_tdata``
res.hex       17      bit 64 ``res_last``, bits 63:0 ``res_data``
============  ======  ==================================================================

The gate of an ``mb_`` beat is the number of MBs whose results must have
been received in full before the testbench offers the beat. It carries the
encoder rule that the last statistics beat of field F + 2 of a channel
waits for the results of field F. The generator orders the ``mb_`` beats
so that every field's last statistics beat precedes the luma of that
field's first MB, and keeps at least 64 beats between the first and last
statistics beats of a field.

Runs
----

==========================  ====================================================================
run                         what it shows
==========================  ====================================================================
``+test=workload``          24 MBs or more over the twelve channels with statistics and packets,
                            no stalls; prints ``FIGURE cycles_per_mb N`` (steady-state cycles
                            between the last words of consecutive MBs) and ``FIGURE lanes N``;
                            asserts that waves start every 64 cycles (design review R1)
``+test=stalls``            random stalls and gaps on every stream, against the same expected words
``+test=packets``           lambda and override packets and last statistics beats between and
                            during MBs of one channel (R2)
``+test=stats_bound``       last statistics beats of all twelve channels on consecutive cycles,
                            each set usable within 28 cycles (R6)
``+test=reset``             reset alone in mid-traffic, a transfer in the first cycle after it
                            ends, then a full case checked
``+test=ties``              ties between candidates, and a candidate that loses the 16x16 record
                            but wins an 8x8 one, with abandonment active (R7)
``+test=symmetric``         symmetric candidates at distance ratios 1, 1.5, 2.5 and 5 (R8), and
                            MBs won by a symmetric candidate in each lane, with forced odd scales
                            and every path B sum one grain below a rounding step, or on one
``+test=invalid``           invalid candidates at window edges and disabled fields, clipping of
                            weights and samples
``+test=two_b``             two B pictures between references, a different mean in every field
``+test=forced``            a channel with all weights forced and no statistics after reset
``+test=sets``              five fields on each of the twelve channels, so that every channel
                            writes over its older weight set three times while an MB needs the
                            other set; late windows and luma leave idle gaps between MBs
``+test=reset_points``      resets in mid-fill, at the start of an MB (2, 9, 24 and 90 cycles
                            after its inputs are complete), in mid-MB and in mid-result, each
                            followed by traffic, then the ``fractions`` case (every backward
                            fraction at a rounding step) and the ``sets`` case checked in full;
                            then 64 steps of the ``ties`` case, each cut by a reset of one edge
                            at a different beat of a wave, so that the next step's results show
                            what the reset left behind
==========================  ====================================================================

Results never depend on ``LANES``. The model shows it by computing every
case at 4, 8 and 10 lanes with the wave order and abandonment of each, and
comparing the words.

Project checks
--------------

Besides the testbench, the project runs these checks of its own (targets in
the make include of ``tools/``, each shown to fail once on a bad input by a
test in ``tests/``):

- a scan shift through every one of the 16 chains of a stitched netlist,
  with each chain's length and inversion parity traced from the netlist,
- a four-state simulation of the RTL in which no control output is unknown
  after reset has acted,
- an equivalence proof of the routed netlist against the RTL with scan held
  off,
- the floorplan check of the placed design against the outline, pin sides,
  macro orientation, halos and routing layers,
- slack gates on the repaired tree and the routed design.

Further checks run in the root ``Makefile``:

- ``make proof-path-b`` (in CI), the proof that the path-B survivor below
  is equivalent, which must also fail without the diagonal rule,
- ``make proof-lane`` (in CI), the proof of the beat and abandonment rules
  of one lane that keep the quad's two control survivors below out of its
  results, which must fail once a wave can end early, an idle cycle can show
  beat 63, or a wave can have a gap,
- ``make proof-weight`` (in CI), the proof that the top's multiplier
  survivor below changes no weighted sample, which must also fail with the
  bit one place up or with the rounding half moved,
- ``make proof-decoder-gate`` (in CI), the proof that the top's inverted
  forced-weight gate below changes no output of the command decoder, which
  must also fail with unregistered command data or with scan enable high,
- ``make proof-cur-fetch`` (in CI), the proof that the current-MB stream's
  early fetch after reset changes no start and no sample, which must also
  fail once a wave can be prepared 4 cycles after its launch or once the
  samples are compared in every cycle,
- ``make shift-enable`` (in CI, at each level), which reads the routed
  database with the shift constraints and fails unless ``scan_en`` is timed
  into the scan flip-flops, the clock gates or a block's pins, and ``make
  shift-enable-held`` (in CI, at the quad), which must fail with
  ``scan_en`` held by case analysis,
- ``make handoff`` (outside CI, after a sign-off run), which compares the
  hand-off views with the layout and the sign-off figures and reads them
  back at a minimal top. Its timing read-back must fail with a view of
  another corner and its abstract read-back with pins moved into the
  blockage, and both do (the integration notes, Hand-off views),
- ``scripts/gds_digest.py``, a GDS checksum without the merge's dates,
  with tests of a changed shape and a cut file.

The scan and X checks end a failing run with ``$error``, on which the
simulator and Verilator both exit with status 1. The make targets print
``simulator exit N`` and fail unless N is 0 and the PASS line was printed,
and the tests in ``tests/`` that run the simulator on a bad input check for
a non-zero N. We saw status 1 in these runs:

- ``make -f tools/verify.mk scan-check`` on a copy of the routed netlist
  with the scan enable of a flop in chain 9 tied low
  (``SCAN FAIL: 2781 mismatches``),
- the Verilator build of the scan check on the routed netlist, given a
  vector file with one expected bit of chain 0 changed
  (``SCAN FAIL: 1 mismatches``),
- ``make -f tools/verify.mk x-check`` on the copy of the RTL whose skid
  buffers lose the reset of ``s_ready``
  (``X CHECK FAIL: 8 cycles with an unknown control output``),
- the Verilator build of the X check run with ``+beats=0``
  (``X CHECK FAIL: a stream took no beat``). Verilator has two states, so
  it cannot show the unknown outputs themselves.

The block is one flat level, so flat timing is the sign-off command's own
timing and needs no script of ours.

Known weaknesses
----------------

The mutation check (30 mutants over all modules and 20 in control logic)
caught 45 of 50 in the sign-off run on r23d, as on r22 (27 of 30 and 18 of
20, one more set aside by the sign-off command), with the same five
survivors. All five are equivalent mutants, which no input sequence can
show at the ports:

- A bit of an intermediate sum in path B's horizontal filter stuck at 1
  (bit 3 of the rounding constant plus three of the five tap terms, output
  3 of lane 2). All four terms have bits 3 to 0 clear, so the mutant always
  adds 8 to the final sum, and it could change the output only where that
  sum lies within 8 below a rounding step. No sum of path B ever does,
  because every sum is a multiple of 16. In each pair of tap sets that path
  B forms, one direction takes taps that are all multiples of 16 (the
  half-sample taps, or the integer tap of 128), and the lift, the rounding
  constant and the diagonal centre term are multiples of 16 as well. Quarter
  taps in both directions, the only pair with a grain of 1, never occur,
  because odd offsets in both directions make a diagonal position, which
  takes the half-sample taps. One grain below a step is therefore 16 below
  it, which is where the ``symmetric`` and ``fractions`` cases already put
  the sums. ``make proof-path-b`` (in CI) proves this for one output of
  path B: five vertical filters, the horizontal filter and the centre term
  of the RTL, for every 5 x 5 patch and every 3-bit offset in x and y. The
  rounded output of the mutated filter equals the original, and bits 3 to 0
  of the sum are always zero. The harness (``tests/proofs/path_b_round.sv``)
  restates path B's choice of taps and its diagonal rule instead of
  instancing the lane, so it rests on that restatement matching the lane.
  The same proof finds a counterexample once the harness drops the diagonal
  rule, and the target fails unless it does. In the simulator, a
  copy of the RTL with the bit stuck in lane 2 output 3, in lane 0 output 0,
  and in every lane and output at once passed all twelve runs, while the
  copy with bit 4 stuck in every lane and output fails ``reset_points``.
- No longer a survivor: a wrong reset value of the window loader's
  low-half flag holds
  ``win_tready`` low at the seventh edge after reset when the first beats
  come back to back. The testbench fails a run in which ``win_tready``
  falls after reset before two window sets are accepted, or ``cmd_ready``
  before two descriptors are, because the interface specification lets
  neither fall until both banks or both context entries are taken. It also
  fails a result word that comes before the first MB's descriptor, windows
  and luma. A copy of the RTL with this mutant fails all twelve runs.
- A stuck bit below the rounding point of a path-B weighting add. Bit 1 of
  the product sum meets only zero bits of the carry row and the rounding
  constant, and bit 0 sends no carry, so the stuck bit changes bit 1 of the
  sum alone, which the weight never reads.
- A wrong reset value of the current-MB stream's fetch flag. After reset
  the stream reads into its entries and reports itself primed early.
  Every announce restarts the fetch and rewrites both entries within 8
  cycles, while the candidate generator prepares a wave no sooner than 15
  cycles after its announce, so no wave starts on the early words. The
  extra reads come in the first two cycles after reset, before a luma beat
  can reach the buffers. In the simulator the stream's assertion that an
  announce finds it idle fails, but the ports show nothing.
- A wrong reset value of a lane's last-beat flag. The flag of each stage
  moves in step with the stage's beat flag, which resets low, and the cost
  accumulator reads the last-beat flag only together with the beat flag.
- An announce strobe stuck high for the anchor row register of window
  stream 3. The register then follows the anchor in every cycle that the
  stream's control clock runs, but it is read only at the first beat of a
  wave, and stream 3's anchor holds from the announce to that beat. The
  stream takes the head MB's own anchor in waves 6 to 8 and the derived
  anchor of symmetric pair 1 in waves 11 to 13. The head moves on only once
  the MB's last wave is prepared, and the derived anchor keeps its value
  until the next MB's first wave recomputes it, which is launched only
  after this wave has started. Note that the same mutant in stream 1 is not
  equivalent. That stream takes the head's own anchor in the last wave,
  after the head has moved on, and a copy with the strobe stuck in every
  stream fails eight of the twelve runs.

The quad's own mutation check (run q05 of the twelve-channel build) left
three survivors, all equivalent at the engine's ports:

- The survivor in path B's horizontal filter (bit 3 of the rounding constant
  plus three tap terms stuck at 1, lane 2 output 3) is the mutant of the
  first bullet above. ``make proof-path-b`` builds it by the same edit of
  ``hoolock_interp_filter.sv`` and proves it for the filter with path B's
  horizontal parameters.
- The beat flag of stage 2 stuck at 1 in lane 0. Only the flag of stage 3
  reads it, so the flags of stages 3 to 7 stay high and the cost
  accumulator sees a beat in every cycle. The accumulator reads its beat
  input together with the first or last flag everywhere except in the clock
  enable of the totals and in the update of the live flag. Neither flag is
  ever high in an idle stage, because the scheduler raises ``beat_first``
  only with ``beat_valid`` and shows beat 63 only at the last beat of a
  wave. The 64 beats of a wave come back to back, so stage 7 is idle only
  between waves. There a live lane adds its last partial sum to its totals
  again and may lower its live flag, until the next first beat starts both
  again from the initial cost and the candidate's valid flag. The lane's
  ``result_live`` and ``result_cost`` therefore differ only in cycles in
  which ``result_valid`` is low. The compare unit never reads them there,
  since it takes every lane's totals and live flag in the cycle in which
  lane 0 shows ``result_valid``. A live flag lowered in those cycles stops
  no beat either, because the beats then in the stages belong to the next
  wave, whose tag differs from the finished candidate's. The mutant is thus
  equivalent at the engine's ports but not at the quad's own ports.
  ``make proof-lane`` proves these rules for one lane on the scheduler's
  beat stream, with the compares against the bests left free. The harness
  (``tests/proofs/lane_control.sv``) restates the scheduler's beat
  registers and the quad's broadcast stage, so it rests on that restatement
  matching them. In the simulator, copies of the RTL with the flag stuck in
  lane 0 of quad 0 and in every lane passed all twelve runs, from zero,
  all-ones and random starts and in a four-state simulation. A shadow lane
  with the mutant beside each real lane matched its ``result_valid`` in
  every cycle and its live flag and totals whenever ``result_valid`` was
  high, and differed from them in up to 29,234 other lane-cycles of a run.
  A proof that the lane's outputs themselves are equal was tried and did
  not finish (undecided after 1,500 s), so it is not claimed.
- The tag compare of lane 0's ``kill`` stuck at 0, which holds ``kill``
  low. The lane then keeps clocking its stages for the remaining beats of an
  abandoned candidate, which costs power and changes no result. ``kill``
  stops only beats that carry the tag of the candidate in the accumulator.
  Every wave has 64 beats and the tag changes at each first beat, so these
  are later beats of that same candidate and never a first beat. The
  parameter copies that a first beat loads, and the bests and valid flag
  that the accumulator takes at a first beat, are therefore unchanged. Each
  stopped beat reaches stage 7 while the live flag is low, so the
  accumulator neither adds its partial sum nor changes the flag. Every other
  register ahead of the accumulator is loaded only when the beat of the stage
  before moves in. ``make proof-lane`` proves that no first beat is stopped
  and that each stopped beat meets a low live flag. In the simulator, copies
  with the compare stuck in lane 0 of quad 0 and in every lane passed all
  twelve runs in the same ways, and a shadow lane matched all three outputs
  of the real lane in every cycle while ``kill`` stopped between 257 and
  2,428 beat-stages in each run.

A test that kills either control survivor cannot be written without changing
the locked testbench, whose runs are a fixed list of names. The sign-off
runs on q06 and q07 draw the same three survivors from all modules, and
three more from the control logic. They are equivalent at the engine's ports
by the arguments below, which are not proved. Copies of the RTL with each of
them in the named lane of both quads passed all twelve runs of the
testbench, while a copy with every stage flag of lane 0 left unreset fails
``reset_points``.

- The lane reset stuck low as the condition of the first flags' reset in
  lane 3. A first flag carried through a reset stands only in a stage whose
  beat and live flags the same reset cleared, and every reader of a first
  flag also needs the beat or a live flag (path A's and path B's starts,
  the bests' load, and the accumulator's start and tag). In a copy of the
  RTL with the mutant, ``make proof-lane`` fails on ``stray_flag``, a rule
  of its harness that the mutant breaks without a difference at the lane's
  ports.
- ``kill`` held low in ``advance_a`` of lane 3, the case of the tag compare
  above for path A alone. Stopped beats are never first beats and reach the
  accumulator while the live flag is low, so path A's extra loads change
  only data of beats whose results are dropped. In a copy of the RTL with
  the mutant, ``make proof-lane`` still proves its rules.
- The lane reset stuck low as the condition of path A's live flags' reset
  in lane 2. Live flags left by a reset of one edge stand only in stages
  with no beat and no first flag, and leave the stages before a real beat
  arrives, so they only load data registers that the next beat overwrites.
  In a copy of the RTL with the mutant, ``make proof-lane`` still proves its
  rules.

The check passes at its own bar on every run.

The top's mutation check (runs t03o, t04c and t04f of the twelve-channel
build) left four survivors, all equivalent at the engine's ports with the
test controls held low. We proved three of them and argued the fourth. In the bench that the
sign-off run built, each of the four passed all twelve runs again.

- A wrong reset value of the current-MB stream's fetch flag, the same
  mutant as in the six-channel run above. With eight lanes the candidate
  generator takes 21 cycles from a launch to the end of its preparation, so
  no wave starts sooner than 21 cycles after its announce, which held in
  the simulator at all 1,254 starts of the twelve runs. ``make
  proof-cur-fetch`` proves that the stream and the mutant agree on their
  primed flags wherever the scheduler can decide a start, and on their
  samples whenever ``cur_valid`` marks a beat, the only cycles in which the
  lanes take them. The harness (``tests/proofs/cur_fetch.sv``) restates the
  scheduler's launch, announce and start registers, and models the banks
  as words that the two streams share only where both read one address at
  the same time. The clock gates are taken as enables. The proof is a
  k-induction, with no failure in the first 24 cycles and none after 19
  good cycles in a row. The extra reads after reset leave the banks
  unchanged, since a write takes the port in the cycle of a read, which is
  argued and not proved.
- A bit of the weight multiplier's second-level sum row lost in its
  third-level sum (bit 3, path B of lane 1 in quad 1, column 1). It flips
  bit 3 of the product's sum row alone, since the carries into bit 4 meet
  only zero bits there. The rounding stage adds its half at bit 4 and the
  carry row and the shift from bit 5, so bits 3 to 0 of the sum row never
  carry into the weight. This is the case of the stuck bit below the
  rounding point above, one level earlier in the multiplier, and it holds
  for path A too. ``make proof-weight`` proves the weighted samples of
  ``hoolock_lane_weight`` equal, with the bit lost in all four columns, for
  every input sequence from a start of zeros.
- The clock of the gate of channel 7's forced weights for reference field
  2 inverted in the command decoder. The weights then load at the falling
  edge inside the cycle that takes the override packet, half a cycle early
  and with the same data, since the command skid holds the beat for the
  whole cycle. The decoder reads them only in the cycle after a descriptor
  header, and it takes no packet in that cycle. ``make proof-decoder-gate``
  models both edges of the clock and proves the decoder's outputs equal in
  every half cycle, with its inputs changing at rising edges only and scan
  held off. With scan enable high the mutant shows at the ports of the RTL,
  and the sign-off command holds the test controls low. The half-cycle path
  that the mutant would give the enable and the data is a timing matter
  outside a cycle-level proof.
- An announce strobe stuck high for the anchor row register of window
  stream 3, the same mutant as in the six-channel run above. With eight
  lanes the stream takes the head MB's own anchor in waves 3 and 4 and the
  derived anchor of symmetric pair 1 in waves 5 and 6. Neither source
  changes between a wave's announce and its start, and the derived anchor
  that each wave's preparation writes again after its announce comes from
  the same head. In the simulator a shadow of the mutant's register matched
  the anchor row at all 685 first beats of stream 3 over the twelve runs. A
  copy of the RTL with the strobe stuck in stream 3 passed all twelve runs,
  while a copy with it stuck in stream 1, which takes the head's own anchor
  in wave 6 after the head has moved on, failed eight. We have no proof of
  this case, since it rests on the candidate generator's arithmetic giving
  the same anchor twice.

No test could be added for any of them, since the locked testbench reads
only the case folders of its fixed runs, and every one of them exists.

Other weaknesses found by reasoning:

- No case sends an override packet for channel 7, so the runs never load
  that channel's forced-weight registers (a count in an instrumented copy
  of the RTL over all twelve runs).
- Path A is checked only at the positions that the nine-point cross
  reaches (integer, and half and quarter positions on a row or column).
  Path B follows the standard's process at all 16 backward fractions since
  commit 36f759c, and the ``fractions`` step of run ``reset_points`` puts
  each of them on or one grain below a rounding step.
- The 28-cycle bound of the statistics derivation is checked by an assertion
  inside the RTL. At the ports the ``stats_bound`` run can only check a
  looser bound, since the encoder rules put a field's last statistics beat
  ahead of 32 luma beats.
