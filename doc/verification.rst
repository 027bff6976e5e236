Hoolock-FME verification plan
=============================

The Python model (``model/hoolock_model.py``) implements the arithmetic and
the selection of the specification, and ``model/gen_cases.py`` writes the
stimulus and the expected result words of every case into
``tests/cases/NAME/``. The files there are generated and committed with
their generator. The self-checking testbench (``tb/hoolock_fme_tb.sv``)
drives the four streams from those files, checks every result word in
order, and ends each run with BENCH PASS or BENCH FAIL.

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
                            fraction at a rounding step) and the ``sets`` case checked in full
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

The block is one flat level, so flat timing is the sign-off command's own
timing and needs no script of ours.

Known weaknesses
----------------

The mutation check (30 mutants over all modules and 20 in control logic)
caught 45 of 50 in the sign-off run on r22 (27 of 30 and 18 of 20, one
more set aside by the sign-off command). Four of the five survivors are
equivalent mutants, which no input sequence can show at the ports, and one
is a miss of the tests:

- A bit of an intermediate sum in path B's horizontal filter stuck at 1
  (bit 3 of the rounding constant plus three of the five tap terms, output
  3 of lane 2). It adds 8 to the sum when that bit is 0, which changes the
  output only when the final sum lies within 8 below a rounding step. The
  ``symmetric`` and ``fractions`` cases put the sums one grain below a
  step, but not in that lane and output with that bit clear, so no run
  shows it. It is not equivalent, and the test that kills it (such a sum in
  every lane and output of path B) is not written yet.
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

Other weaknesses found by reasoning:

- Path A is checked only at the positions that the nine-point cross
  reaches (integer, and half and quarter positions on a row or column).
  Path B follows the standard's process at all 16 backward fractions since
  commit 36f759c, and the ``fractions`` step of run ``reset_points`` puts
  each of them on or one grain below a rounding step.
- A failing run prints ``BENCH FAIL`` and ends with ``$finish``, so the
  simulator exits with status 0. The sign-off command reads the printed
  line, and any other script that runs the testbench must read it too.
- The 28-cycle bound of the statistics derivation is checked by an assertion
  inside the RTL. At the ports the ``stats_bound`` run can only check a
  looser bound, since the encoder rules put a field's last statistics beat
  ahead of 32 luma beats.
