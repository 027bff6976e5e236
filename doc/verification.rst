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
                            and a path B sum within 8 below a rounding step in every beat column
``+test=invalid``           invalid candidates at window edges and disabled fields, clipping of
                            weights and samples
``+test=two_b``             two B pictures between references, a different mean in every field
``+test=forced``            a channel with all weights forced and no statistics after reset
``+test=sets``              five fields on each of the twelve channels, so that every channel
                            writes over its older weight set three times while an MB needs the
                            other set; late windows and luma leave idle gaps between MBs
``+test=reset_points``      resets in mid-fill, at the start of an MB (2, 9, 24 and 90 cycles
                            after its inputs are complete), in mid-MB and in mid-result, each
                            followed by traffic, then the ``sets`` case checked in full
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
catches 45 of 50. The five left change no output that the ports show, for
these reasons:

- a stuck bit below the rounding point of a path-B weighting add, whose
  other addends are zero there, so no carry reaches the kept bits,
- a wrong reset value of the current-MB stream's fetch flag, which only makes
  that stream report itself primed early, while a window stream always
  primes later,
- a wrong reset value of a lane's last-beat flag, which flushes out before
  any wave starts,
- a wrong reset value of the window loader's low-half flag, whose only
  effect is ``win_tready`` low for one cycle at the seventh edge after reset.
  The testbench could catch it by checking that ``win_tready`` stays high
  after reset until two sets of windows are accepted, which the interface
  specification implies but the testbench does not yet check,
- an announce strobe stuck high for one stream's anchor register, which
  reloads an unchanged value.

Other weaknesses found by reasoning:

- The interpolation rounds once after both directions. It equals the
  standard's process at integer and half positions, and can differ from a
  decoder's by one step at quarter positions.
- The 28-cycle bound of the statistics derivation is checked by an assertion
  inside the RTL. At the ports the ``stats_bound`` run can only check a
  looser bound, since the encoder rules put a field's last statistics beat
  ahead of 32 luma beats.
