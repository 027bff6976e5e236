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
