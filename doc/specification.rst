Hoolock-FME specification
=========================

Hoolock-FME refines the integer-search winners of one macroblock (MB) at a
time to quarter-sample precision for the twelve AVS+ 1080i channels of the
encoder. It is an ASAP7 macro with one clock (``core_clk``, 1.485 GHz,
673.4 ps) and twelve single-port SRAMs. For each MB it evaluates a fixed list
of 54 candidates in ``LANES`` candidate lanes (planned 8, accepted 4 to 10),
in waves of 64 cycles, and returns the best vector of every partition and
mode to mode decision. Two builds come from the same RTL. The six-channel
build (release 1.0) is one flat macro with 4 lanes. The twelve-channel build
has 8 lanes in two hardened blocks of four, and is described in section
Twelve-channel build. The ports, beat formats and ordering rules are in the
interface specification (Hoolock-FME interface specification). This document
gives the arithmetic, the unit structure, the floorplan and the clocking.
The RTL is frozen at commit 9e12f35. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit. The
twelve-channel build's RTL (the quad and the code under its define) came
with commit ce77893 and leaves the six-channel build as it was.

The arithmetic follows the luma interpolation, weighted prediction and
symmetric-mode vector derivation of GB/T 20090.16, *Information technology,
Advanced coding of audio and video, Part 16: Radio and television video*
(AVS+), clauses on luma sample interpolation, weighted prediction and motion
vector derivation of the symmetric mode. Where the engine departs from the
decoder's exact process, this document says so. The Python model
(``model/hoolock_model.py``) implements this document bit for bit, and the
results never depend on ``LANES``.

Sizes and rates
---------------

We size the engine from the channel load.

- A 1080i60 channel carries 60 fields a second of 1920 x 544 luma samples
  (1920 x 540 visible), that is 120 x 34 = 4,080 field MBs a field and
  244,800 MBs a second. Twelve channels need 2,937,600 MBs a second.
- At 1.485 GHz that leaves 505.5 cycles an MB. We hold the budget at 480
  cycles an MB, which keeps 5% for stalls and field gaps.
- At 8 lanes an MB takes ceil(54 / 8) = 7 waves of 64 cycles, 448 cycles, 32
  cycles under the budget. At 10 lanes 6 waves take 384 cycles, exactly the
  scaled budget of 480 x 8 / 10. At 4 lanes 14 waves take 896 cycles, which
  carries six channels.
- The six-channel build has 4 lanes and the twelve-channel build 8.
- The six-channel build's locked goal is ``cycles_per_mb * lanes`` at most
  3,840.

Candidates
----------

Every MB has four reference fields, indexed 0 to 3: forward top-parity
reference (forward 0), forward bottom (forward 1), backward top (backward 0)
and backward bottom (backward 1). Each has a 32 x 32 sample window, the
integer winner, the vector predictor and the field distance, all taken from
the MB's descriptor.

The nine-point cross, in quarter samples, is listed in this order:

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
point p     0       1       2       3       4       5       6       7       8
(dx, dy)    (0,0)   (-1,0)  (1,0)   (-2,0)  (2,0)   (0,-1)  (0,1)   (0,-2)  (0,2)
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The candidate index is n = 9g + p with group g = n / 9 (integer division).

=======  ============  ====================================  =========
group    indices       candidate                             mode
=======  ============  ====================================  =========
0        0 to 8        forward 0, cross around its winner    forward
1        9 to 17       forward 1                             forward
2        18 to 26      backward 0                            backward
3        27 to 35      backward 1                            backward
4        36 to 44      forward 0 with derived backward 0     symmetric
5        45 to 53      forward 1 with derived backward 1     symmetric
=======  ============  ====================================  =========

Wave w holds candidates w x LANES to w x LANES + LANES - 1, one to a lane in
increasing lane order; a lane with n of 54 or more is idle. Because a wave
holds at most 10 consecutive indices, it never holds both a backward field's
own candidates and the symmetric candidates that use that field (they are at
least 10 places apart). So each reference field serves exactly one region
in every wave.

Vectors
-------

For reference field k the descriptor gives the integer winner (mvx, mvy) in
whole samples, the position (wx, wy) of the winner's 16 x 16 block in the
window (top-left sample, 0 to 31), the predictor (pmvx, pmvy) in quarter
samples and the distance d (1 to 31).

A single-direction candidate of group g and point p has the vector
v = (4 mvx + dx, 4 mvy + dy) of field g. A symmetric candidate of group 4 + k
has the forward vector vf = (4 mvx + dx, 4 mvy + dy) of field k and the
backward vector vb of field k + 2, derived from vf for each component by

::

    derive(v) = -((v * db * (512 / df) + 256) >> 9)

where df is the distance of field k, db the distance of field k + 2,
512 / df is an integer division and >> is an arithmetic shift, a floor for
either sign. A negative component therefore rounds a half-sample tie toward
zero (v = -3 with df = 2 and db = 1 gives +1, and v = +3 gives -2). A symmetric candidate with df or db equal
to 0 is invalid.

Regions
-------

A region is 20 rows by 20 columns of a window, placed at an integer anchor
(ax, ay): rows ay - 2 to ay + 17 and columns ax - 2 to ax + 17. It holds the
16 x 16 block with the filter taps of every offset e from -2 to +2 quarter
samples around the anchor in each direction.

- For the waves that hold a field's own candidates, and for the forward part
  of symmetric candidates, the anchor is the winner's position (wx, wy), and
  the offset of point p is e = (dx, dy).
- For the backward part of symmetric group 4 + k, the anchor follows the
  derived vector of the group's (0, 0) candidate. With q0 = derive(4 mvx_k)
  - 4 mvx_(k+2) + 4 wx_(k+2) in quarter samples of the backward window,
  ax = floor((q0 + 2) / 4), and likewise for y. The candidate's offset is
  e = derive(vf) - 4 mv_(k+2) + 4 w_(k+2) - 4 a for each component.

Validity
--------

A candidate is valid when every one of these holds; otherwise it is invalid,
is counted in its MB's header and never wins.

- Each reference field that it uses is enabled in the descriptor.
- For symmetric candidates, both distances are non-zero.
- Each offset e lies in -2 to +2 in both directions, so the taps lie inside
  the region. This holds by construction for all but the backward part of
  symmetric candidates.
- The taps lie inside the 32 x 32 window. For offset e around anchor a, the
  columns used are a + lo(e) to a + 15 + hi(e), with lo = (-2, -2, 0, -2, -1)
  and hi = (1, 2, 0, 2, 2) for e = (-2, -1, 0, 1, 2), and the same holds for
  rows. They must lie in 0 to 31. At the diagonal positions the rule keeps
  the span of the quarter-sample set, which covers the half-sample taps
  used there, so a few candidates at the window's edge are invalid although
  their taps lie inside it.

Field-distance scaling spreads the derived vectors. With equal distances that
divide 512 (1, 2, 4, 8, 16), vb = -vf exactly and all nine symmetric points
of a pair are valid wherever the window allows. The points at dx or dy of
+-1 move by about the distance ratio r = db / df, and those at +-2 by 2r, in
quarter samples, while the anchor absorbs the (0, 0) point's own rounding of
up to two quarter samples. So the +-2 points leave the region once 2r
rounds past 2, from a ratio of about 1.25, and the +-1 points from a ratio
of about 2.5. The largest ratio at which all nine symmetric candidates are
always valid is 1, with a distance that divides 512. The model computes
validity exactly for every case, and the result header counts the invalid
candidates of each mode.

Interpolation
-------------

The prediction follows the luma sample interpolation process of the AVS+
standard (GB/T 20090.16, the clause on the luma sample interpolation process
of inter prediction) at every position that a candidate can reach. We did
not have the standard's text at hand. The process below is the one that
public implementations of the standard's decoder and encoder follow, and
the model's tests state it step by step against the engine's arithmetic.

A position is an integer sample plus a fraction (fx, fy) in quarter
samples, 0 to 3 each. Half samples use (-1, 5, 5, -1) and quarter samples
(1, 7, 7, 1). Every intermediate value is kept unrounded (written with a
prime), so only the final sample is rounded:

=====================  =====================================================================
(fx, fy)               standard's sample
=====================  =====================================================================
(0, 0)                 the integer sample
(2, 0), (0, 2)         clip((b' + 4) >> 3), b' the (-1, 5, 5, -1) sum of four integer samples
(2, 2)                 clip((j' + 32) >> 6), j' the (-1, 5, 5, -1) sum of four b' of a column
(1, 0), (3, 0),        clip((sum + 64) >> 7), (1, 7, 7, 1) over two b' and two integer
(0, 1), (0, 3)         samples times 8, along the row or column
(2, 1), (2, 3),        clip((sum + 512) >> 10), (1, 7, 7, 1) over two j' and two b' times 8,
(1, 2), (3, 2)         across the half-sample row or column
(1, 1), (3, 1),        clip((64 N + j' + 64) >> 7), the mean of the nearest integer sample N
(1, 3), (3, 3)         and the centre half sample j' between them
=====================  =====================================================================

The engine works from an integer anchor with offsets ex and ey of -2 to +2
quarter samples, over the five integer samples at -2 to +2 around each
output. The 1-D filter for offset e is

=====  ==================================  ================================
e      taps at -2, -1, 0, +1, +2           built from
=====  ==================================  ================================
-2     (-16, 80, 80, -16, 0)               half sample, (-1, 5, 5, -1) x 16
-1     (-7, 42, 96, -2, -1)                quarter sample, (1, 7, 7, 1)
0      (0, 0, 128, 0, 0)                   integer sample
+1     (-1, -2, 96, 42, -7)                quarter sample, (1, 7, 7, 1)
+2     (0, -16, 80, 80, -16)               half sample, (-1, 5, 5, -1) x 16
=====  ==================================  ================================

Each set sums to 128. The quarter-sample sets are the (1, 7, 7, 1) filter
over the integer samples and the unrounded half samples on each side of the
quarter position. For the prediction sample at block row i and column j (0
to 15), with window samples s[row][column]:

::

    v = sum over r and t of cy[r] * cx[t] * s[ay + i + r][ax + j + t]     r, t = -2 .. 2
    p = clip((v + 8192) >> 14, 0, 255)                                    unless |ex| = |ey| = 1
    p = clip((v + 16384 s[ay + i][ax + j] + 16384) >> 15, 0, 255)        if |ex| = |ey| = 1

cx and cy are the sets of the offsets ex and ey, except at the four
diagonal quarter positions (``|ex| = |ey| = 1``), where they are the half-sample
sets of 2 ex and 2 ey. There v is 256 j', the output's own integer sample
s[ay + i][ax + j] is the nearest integer sample, and the last line is the
standard's mean.
Everywhere else v is the product of the standard's two 1-D filters over
unrounded values, so one rounding gives exactly the standard's sample. The
one-way sums lie in -8,160 to 40,800 (17 bits signed), v in -2,611,200 to
6,789,120, and the diagonal sum before its shift in 25 bits signed.

- Path A evaluates every single-direction candidate and the forward part of
  every symmetric one. The nine-point cross never has both offsets, so path
  A reaches the integer position and the half and quarter positions on a
  row or column only.
- Path B evaluates the backward part of a symmetric candidate, whose
  derived offsets take every pair in -2 to +2 but (+2, +2), so it reaches all 16
  fractions. It filters the columns first with cy, then the rows with cx,
  and at the diagonals adds each output's own integer sample with the
  rounding half into the row filter's sum.

Mode decision can therefore reuse the winners' vectors directly.

Weighting
---------

Each prediction sample is weighted with the scale and shift of its
reference field:

::

    w = clip(((p * scale + 16) >> 5) + shift, 0, 255)

Scale is unsigned, 0 to 255 (32 is unity), and shift is signed, -128 to 127.
For a symmetric candidate the two weighted samples are averaged as
(wf + wb + 1) >> 1. For a single-direction candidate the prediction is wf.

Cost
----

The cost of a partition is its sum of absolute differences between
prediction and current samples plus lambda times the vector-difference bits.

- The vector difference is the candidate's vector minus the predictor of
  its reference field, in quarter samples. For symmetric candidates it is
  the forward vector minus the predictor of field k, since only the forward
  vector is coded.
- The bits of one component c are those of its signed Exp-Golomb code:
  2 floor(log2(u + 1)) + 1, with u = 2|c| - 1 for c > 0 and u = -2c
  otherwise. The vector's bits are the sum over both components.
- Lambda is the channel's, 0 to 255, from configuration packets (0 after
  reset).
- The nine partitions are numbered as in the table. Every partition's total
  starts at lambda times the bits.

=========  ===================================
partition  samples (rows, columns)
=========  ===================================
0          8x8 top left (0-7, 0-7)
1          8x8 top right (0-7, 8-15)
2          8x8 bottom left (8-15, 0-7)
3          8x8 bottom right (8-15, 8-15)
4          16x8 top (0-7, 0-15)
5          16x8 bottom (8-15, 0-15)
6          8x16 left (0-15, 0-7)
7          8x16 right (0-15, 8-15)
8          16x16 (0-15, 0-15)
=========  ===================================

Costs are 17 bits unsigned. The largest SAD is 256 x 255 = 65,280 and the
largest rate term 255 x 62 = 15,810 (vectors of 14 bits), so a cost never
exceeds 81,090 and needs no saturation. The value 131,071 (all ones) stands
for "no cost yet".

Selection
---------

For each mode (forward, backward, symmetric) and each partition the engine
keeps the valid candidate of that mode with the lowest cost. Among equal
costs the lowest candidate index wins. A mode and partition with no valid
candidate gives an invalid record. The result is that of an exhaustive
search over the 54 candidates, whatever ``LANES`` is.

Abandonment
-----------

Each lane compares its nine registered running totals, in every cycle, with
the best costs of its candidate's mode and partition that it loaded at the
start of its wave, and abandons the candidate in the same cycle when no
total is below its best. The bests loaded for wave w are the records after
the merge of waves 0 to w - 2 of the same MB, or 131,071 for waves 0 and 1.
Totals only grow, and a later candidate with an equal cost never wins, so an
abandoned candidate could not have won any record, and abandonment changes
no result. The final totals are compared too, so a candidate whose final
totals all reach their bests is reported as not live. An abandoned lane
reports its candidate as not live, and its clock stops until its next
candidate arrives.

Weights
-------

The weights of a reference field are those forced for the channel by a
configuration packet, or else those derived from field statistics.

Each statistics beat carries a partial sum of the luma samples of one field
of one channel. The engine adds the partial sums of a field (modulo 2^28;
a 1920 x 540 field sums to at most 264,384,000, below 2^28), stores the
field's sum S in the statistics table at the field's id, and derives, for
each of the field's four reference fields with stored sum R:

::

    scale = 32                                         if R = 0
    scale = min(floor((64 S + R) / (2 R)), 255)        otherwise
    shift = clip(floor((32 S - scale * R + 16 N) / (32 N)), -128, 127)

with N = 1,036,800 samples a field (1920 x 540). So scale is the ratio of
the field means rounded to 1/32 and clipped to 8 bits, and shift is the
rounded mean difference after scaling. A reference field that the
statistics mark as absent gets scale 32 and shift 0.

The derived scales and shifts of a field form one weight set, tagged with
the channel and the field's id. The weight file keeps two sets a channel. A
new set replaces the set of the same tag, else an empty set, else the set
written longer ago. Each set is usable at most 28 cycles after the field's last statistics
beat is accepted at ``mb_``.

Each MB takes its channel's lambda and forced weights as they stand when its
descriptor is accepted, in stream order. At its first wave it takes the
derived set tagged with its channel and current field, for each enabled
reference field that is not forced. An MB that needs a derived set waits
until that set is present. An MB whose enabled reference fields are all
forced, or that has none enabled, never waits. Arrival times and stalls
therefore never change the values that an MB uses.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer
(``hoolock_sync``) and a registered fan-out, so the registers take their
reset values at the fourth rising edge after ``rst_n`` falls and run again
from the fourth rising edge after it rises. ``rst_n`` low at one rising edge of ``clk`` is a reset; a pulse that
covers no rising edge may be missed. ``test_mode`` takes ``rst_n`` past the
synchronizer for test. Every
flip-flop has a synchronous reset or none, so every flip-flop can be a scan
flip-flop. A reset clears every queue, context, lambda, forced weight,
weight set and statistics accumulator. SRAM contents are kept but count as
undefined: a window, current MB or statistics sum is used only after it has
been written since the reset. Results of MBs in flight are lost. While the
logic is in reset every ready and ``res_valid`` is low.

Unit structure
--------------

The data flows west to east, as the floorplan places it.

- The three input streams pass registered skid buffers (``hoolock_skid``) at
  their pins, so every ready is a flip-flop output.
- The window loader (``hoolock_win_loader``) writes each reference field's
  32 x 32 window into the idle bank of that field's pair, twice: once
  word-aligned (words 0 to 127, word 4r + m holding samples 8m to 8m + 7 of
  row r) and once shifted by four samples (words 128 to 255, samples 8m + 4
  to 8m + 11, with samples past 31 written as 0). Any 20-column span inside
  the window then lies in three whole words of one copy. A span that starts
  at columns -4 to -1 takes aligned word 0 with its halves swapped in place
  of the missing shifted word, since the samples left of the window are
  never used by a valid candidate. The fill order interleaves the
  four fields row by row, so each bank takes one beat in four.
- The current-MB loader (``hoolock_cur_loader``) writes the MB's 16 x 16
  luma (32 words) into the idle current-MB buffer, and passes statistics
  beats to the statistics unit.
- The command decoder (``hoolock_cmd_decoder``) applies configuration
  packets to the channel registers and turns each descriptor into an MB
  context, with the channel's lambda and forced weights, in a context queue.
- The scheduler (``hoolock_scheduler``) starts an MB when its context,
  window, current MB, weights and a result-queue slot are all ready, and
  runs its waves. The candidate generator (``hoolock_cand_gen``) computes
  each lane's candidate for the next wave during the current one: validity,
  offsets, weights and the initial cost lambda times bits.
- Four window streams (``hoolock_win_stream``), one a reference field, each
  read one region from the active bank in every wave (20 rows of three words,
  60 reads in 64 cycles) and broadcast a registered patch of 5 rows by 8
  columns to every lane in every cycle. Each holds 11 rows of 20 samples,
  aligned to the region as they are written: the five rows of the current
  patch, the row being filled, and the next wave's first five rows, which it
  reads during the current wave, so that waves follow each other every 64
  cycles.
- The current-MB stream (``hoolock_cur_stream``) sends the four current
  samples that match the patch in every cycle.
- Each lane (``hoolock_lane``) evaluates one candidate a wave, four samples
  a cycle, 16 rows of four cycles. It has two prediction paths: path A for
  the single direction or the forward part, path B for the backward part of
  symmetric candidates, which is clock-gated otherwise. Path A filters in
  one direction only (four 1-D filters over a row or a column of the
  patch). Path B filters the eight patch columns vertically and then the
  four outputs horizontally. Each path ends with a multiply in carry-save
  form and a stage that adds, rounds, shifts and clips. The lane then averages, forms four absolute
  differences and feeds the cost accumulator, the single-cycle loop of the
  abandonment rule.
- The compare unit (``hoolock_compare``) merges each wave's live candidates
  into the 27 records, lane by lane in increasing order with a strict less
  than test, counts invalid candidates by mode, broadcasts the records as
  bests, and after an MB's last wave writes its header and 27 records to the
  result queue.
- The result unit (``hoolock_result``) holds four MBs of 28 words in its
  queue and sends them on ``res_``.
- The statistics unit (``hoolock_stats``) accumulates field sums, reads the
  four reference sums of a field into registers while its beats arrive,
  stores the sum at the field's last beat, and derives scale and shift in a
  pipeline that accepts one field in every cycle. Its weight file
  (``hoolock_weight_file``) keeps two sets a channel.

Wave timing
-----------

A wave has 64 beats, t = 0 to 63. Beat t covers block row i = t / 4 and
columns 4c to 4c + 3 with c = t mod 4. Its patch holds region rows i to
i + 4 and region columns 4c to 4c + 7, which are the window samples around
the anchor at rows ay + i - 2 to ay + i + 2 and columns ax + 4c - 2 to
ax + 4c + 5. The scheduler announces wave w + 1 to the streams at the start
of wave w, and starts it when wave w has ended and every stream has the
first five rows of its region in its buffer. With a read latency of two
cycles, each stream reads region rows 6 to 19 of wave w and rows 0 to 5 of
wave w + 1 during wave w, 60 reads in 64 cycles, and is primed four cycles
before a back-to-back wave starts.

The bests for wave w come from the merge of waves up to w - 2. A lane's
results leave it a fixed number of cycles after its last beat, and the merge
takes one cycle a lane, so the records of wave w - 2 are final well before
wave w starts 128 cycles after wave w - 2.

An MB's records are written to the result queue in the 28 cycles after its
last merge. The next MB's first merge comes at least 64 cycles later, so the
records are never overwritten before they are written out. The scheduler
reserves a queue slot when it starts an MB, and the slot frees when the MB's
last result word leaves.

Timing plan
-----------

At the slow corner (SS, 0.63 V, 100 C) a stage has 673.4 ps. Less 20 ps of
uncertainty, about 77 ps of clock-to-output and 24 ps of setup, 552 ps
remain, and about 525 ps after the 5% derate. The RTL is written for
460 ps a stage, which keeps about 65 ps for wire and for the skew between a
gated launch clock and its capture clock.

One stage does not meet that plan in LVT. Path B's horizontal filter (into
``rounded_3``) sums nine rows in a 25-bit adder and then selects the
diagonal's output bits. On r21 its worst path has 18 cells, 15 of them
SLVT, and takes 511.8 ps of logic. With 63.6 ps of clock-to-output, 33.3 ps
of setup and 31.5 ps of skew from its gated launch clock it closes at
+13.3 ps in the flow's extracted timing. It therefore depends on SLVT
within the 25% cap. Halving the vertical sums at a diagonal would remove
the select and the 25th bit, and is the fix if a later run loses this
slack.

- Interpolation takes two stages (one per direction), weighting two (the
  8 x 8 multiply ending in carry-save form, then the carry-propagate add
  with the +16, shift, shift add and clip), and averaging, absolute
  difference and the partial sum one each.
- The cost accumulator's loop (add the partial to the running totals,
  compare with the bests, abandon) is the one fixed single-cycle structure.
- The patch and bests broadcasts each get a full cycle, with a repeater
  flip-flop stage where a path is longer than about 100 um.
- Each SRAM read is captured in a flip-flop beside the macro's pins before
  any mux. The macro's clock-to-output of 218 ps comes from a typical-only
  model with a 10% derate, so figures that rest on it are estimates.
- Port budgets of 370 ps (window fill) leave about 260 ps for the first
  stage, so every port is registered next to its pin.

Known risks
-----------

The requirements name four risks. Each figure below comes from run r22,
timed on its routed database with the sign-off form of the functional
constraints and the flow's extraction at SS, one corner a session, unless
the line names the sign-off run.

- The best-cost fan-out. The compare unit's 27 records reach every lane
  through one full register stage (``best_c`` in each lane), and the
  single-cycle loop compares the running totals only with lane-local
  registers. The record-to-lane stage has +304.6 ps of slack. The loop
  itself (running total to the abandon flag, ``u_cost_acc.live``) has
  +22.8 ps.
- The window broadcast from eight banks. Each window stream captures its
  bank's read beside the macro and builds a patch register, and one
  repeater stage (``broadcast``) carries the patches into the lanes. The
  stream-to-repeater stage has +374.0 ps and the repeater-to-lane stage
  +77.6 ps, into path A's tap registers of lane 1.
- The clock at the far corner. The 367 registers within 20 um of the
  northeast die corner, the far end from the clock pin, have a mean
  arrival of 260.9 ps and a latest of 267.9 ps at SS. Over all 29,785 sinks
  the insertion is 273.7 / 213.9 / 182.5 ps and the skew 24.0 / 20.5 /
  19.7 ps at SS / TT / FF, within 380 and 60 ps.
- The weighting multipliers under the SLVT cap. SLVT takes 22.9% of the
  cells against the 25% cap. Most of it is in path B (11,054 cells, 39% of
  all SLVT), whose horizontal filter closes only with SLVT (Timing plan),
  then the statistics unit (18%), repair and port buffers (13%), path A
  (9%), the cost accumulators (8%) and the clock tree (5%). The weighting
  units themselves hold 1,142 SLVT cells, 14% of their own cells. The
  worst setup slack of the sign-off run is +17.6 ps, in the statistics
  dividers.

Memories
--------

==============================  =====  ===================  ============================================
memory                          count  macro                use
==============================  =====  ===================  ============================================
reference window                8      ``fakeram_256x64``   four fields, two banks each, ping-ponged by MB
current MB                      2      ``fakeram7_128x64``  ping-ponged by MB, 32 words of luma each
result queue                    1      ``fakeram7_128x64``  four MBs of 28 words, 32-word slots
statistics table                1      ``fakeram7_256x32``  16 field sums a channel, 192 of 256 words
==============================  =====  ===================  ============================================

Every macro sits behind a wrapper (``hoolock_sram_256x64``,
``hoolock_sram_128x64``, ``hoolock_sram_256x32``). The statistics table
keeps 16 sums a channel, at word 16 x channel + field id, so that a B field
with two B pictures between its references still finds all four reference
sums (six fields between a reference pair in coding order).

Floorplan
---------

This section gives the six-channel build. The first synthesis corrected the
plan's estimate of 85,000 cells. A lane takes about 12,000 cells and the
units outside the lanes about 57,000, so 8 lanes would need about 155,000
cells, past what the sign-off machine fits in one level. The six-channel
build is therefore flat with 4 lanes, the bottom of the accepted range, and
its planned size is about 105,000 cells. The twelve-channel build reaches 8
lanes by splitting the engine over two levels (section Twelve-channel
build). The synthesis of run r21 gives 106,185 cells (29,773 registers):

========================================  ========
unit                                      cells
========================================  ========
lanes (4), path B                         27,319
lanes (4), path A                         11,833
lanes (4), cost accumulators              5,281
lanes (4), weighting, average, glue       4,985
statistics unit and weight file           17,671
window streams (4)                        16,796
candidate generator and scheduler         4,163
compare unit                              3,134
window loader                             3,079
command decoder                           2,662
top (broadcast stage, reset, glue)        5,568
results, loaders, skids, SRAM wrappers    3,694
total                                     106,185
========================================  ========

The cells take 17,141 um2 and the macros 7,052 um2. At 62% utilization and
1.6:1 the core is 249.64 x 156.33 um, and with a margin of 1.08 um on each
side the die is 39,908 um2, within the goal of 40,600 um2.

- The clock and reset enter at the southwest corner.
- West, about 95 um wide: the eight window banks and the two current-MB
  buffers in three columns (127 to 129 um of the 156 um core height), with
  each field's pair adjacent and the pin edges facing an 18 um channel, and
  a fourth narrow column with the statistics table at the southwest. The
  channels hold the capture flip-flops, the row buffers and the patch
  registers of their fields. A strip of 8 um along each macro's pin edge is
  kept half empty for pin access and hold buffers.
- Middle: the four lanes, fed at their west ends by the broadcast and ending
  at the east in their cost accumulators. The lanes are not fenced. Their
  path A cells keep a free site on each side, because the shared broadcast
  bits otherwise pull the four interpolation units into one spot, where M4
  overflowed at global routing.
- East: the compare unit, the result queue in the southeast corner and the
  result pins.
- South, under the lanes: the command decoder and scheduler, with the
  statistics unit at its west end beside its table.
- North edge: the scan pins.

Clocking
--------

In the six-channel build one tree serves ``core_clk`` in both modes. A
buffered trunk on the upper signal layers runs from the southwest pin
toward the centre of the lane array, and a balanced tree spreads from
there. The SRAM clock pins hang on the register tree. The targets are an
insertion delay of at most 380 ps and a skew of at most 60 ps at every
corner. The trunk alone is about 200 um.
Clock gates (``hoolock_clock_gate``, the kit's ICG with its test enable on
``scan_en``) stop path B of single-direction candidates, abandoned and idle
lanes, idle streams, the statistics dividers, and stand in for load enables
on wide register groups: each window stream's fill words, the statistics
unit's channel registers and the weight sets. With its test enable high a
gate passes every edge, so scan shift reaches every register.

Scan is full scan. The flow swaps every flip-flop for its scan twin after
the floorplan and stitches 16 chains by location after global placement,
from ``scan_in[i]`` to ``scan_out[i]`` at the north edge, with ``scan_en``
on a buffer tree. The shift mode runs at 100 MHz and times ``scan_en`` as
data, so its tree into the scan flip-flops and the clock gates' test enables
is held to the shift period.

Power
-----

The grid has M1 and M2 rails, straps on the lower signal layers and a mesh
on M8 and M9, whose straps are the block's supply pins. Static drop is held
to 3% on each rail, with the macros at 2 mW for each 256 x 64 and 1 mW for
each smaller one (estimates). Signals route on M1 to M7 only.

Twelve-channel build
--------------------

The encoder has one engine for all twelve channels, and release 1.0 carries
six of them at 4 lanes (896 cycles an MB). The twelve-channel build
``hoolock_fme12`` builds the same engine with 8 lanes. An MB then takes
seven waves of 64 cycles, 448 cycles against the 480 that twelve channels
need, and the testbench's ``workload`` run measures exactly that
(``FIGURE cycles_per_mb 448``, ``FIGURE lanes 8``) with the broadcast
stage in the quads. The function, the ports, the memories, the clock and every
target are those of the six-channel block, which stays released and is
built from the same RTL. The locked goals of the twelve-channel level are at
most 480 cycles an MB and at least 8 lanes.

Levels
~~~~~~

At 8 lanes the engine is about 164,000 cells, over the 110,000 that one
sign-off level fits on the sign-off machine. The derivative is therefore a
hierarchy. Two copies of the hardened block ``hoolock_lane_quad``, each with
four lanes and the broadcast stage, sit in a top of their own.

=====================  =====================  =====  ====================================  ==================================
level                  module                 lanes  lane instances                        design file and configuration
=====================  =====================  =====  ====================================  ==================================
six-channel block      ``hoolock_fme``        4      ``g_lane[0]`` to ``g_lane[3]``        ``design.json``,
                                                                                           ``signoff/hoolock_fme.toml``
``hoolock_lane_quad``  ``hoolock_lane_quad``  4      ``g_lane[0]`` to ``g_lane[3]``        ``designs/hoolock_lane_quad.json``,
                                                                                           ``signoff/hoolock_lane_quad.toml``
``hoolock_fme12``      ``hoolock_fme``        8      ``u_quad_0`` (lanes 0 to 3),          ``designs/hoolock_fme12.json``,
                                                     ``u_quad_1`` (lanes 4 to 7)           ``signoff/hoolock_fme12.toml``
=====================  =====================  =====  ====================================  ==================================

The top's module is ``hoolock_fme`` in both builds, because the testbench
instantiates it. The define ``HOOLOCK_FME12`` sets 8 lanes and selects the
two quads in place of the lanes. The one broadcast stage is registered at
each quad's west pins, so the streams' patch registers, the current-MB
stream and the scheduler's beat registers drive the pins of both quads, as
they drive the flat build's stage. The first pass had a second stage in the
top, one register a bit for both quads, and each of its wires ran from one
quad's pin to the same pin of the mirrored copy across the channel's west
mouth, where 82% to 98% of the top's global-route overflow lay (run
record t03, section The cause of the first pass's congestion). The name
``hoolock_fme12`` belongs to the level, its configuration, its design file
and its folders. The quad has no testbench of its own. Its
sign-off runs the engine's testbench through the top, with the quad as
``dut.u_quad_0`` and ``dut.u_quad_1``.

Without the define the RTL builds the six-channel block as before. Built
from the current RTL, its routed netlist and DEF are those of release 1.0.1
byte for byte, and its GDS has the same digest without the merge's dates.

Synthesis at the slow corner gives these sizes, by the synthesis tool's own
estimate. The top is synthesized with the quads as boxes, so its figures
leave out their cells. The first synthesis (RTL freeze) had the top's second
broadcast stage, 1,320 registers more.

===========================  ========  =========  ==========  ===============
level                        cells     registers  area (um2)  locked ceiling
===========================  ========  =========  ==========  ===============
``hoolock_lane_quad``        52,653    8,732      7,368       106,000 cells
``hoolock_fme12`` top        56,390    21,988     17,061      120,000 cells
two quads and the top        161,696   39,452     31,797
first synthesis, top         58,871    23,316     17,495
===========================  ========  =========  ==========  ===============

The top's area holds the twelve SRAMs at the 6,880 um2 of their timing
views. Their outlines take 7,052 um2 in the floorplan. The counts by unit
are in the sizing notes (Sizing: lane count and cell counts, section Two
levels at 8 lanes).

Quad ports
~~~~~~~~~~

The quad's pins lie on its west, east and south edges, and every output
leaves a flip-flop.

==========================  =====  =========  =====  ==============================================
port                        bits   direction  edge   inside the quad
==========================  =====  =========  =====  ==============================================
``beat_valid``              1      in         west   registered at the pin (the broadcast stage)
``beat_first``              1      in         west   registered at the pin
``beat_t[5:0]``             6      in         west   registered at the pin
``patch0``, ``patch1``      384    in         west   192 read bits a forward field, registered at
                                                     the pin
``patch2``, ``patch3``      640    in         west   320 bits a backward field, registered at the pin
``cur[31:0]``               32     in         west   registered at the pin
``result_valid[3:0]``       4      out        east   one a lane, from a flip-flop
``result_live[3:0]``        4      out        east   one a lane, from a flip-flop
``result_cost[611:0]``      612    out        east   nine totals of 17 bits a lane, from flip-flops
``best[458:0]``             459    in         east   the 27 records of 17 bits, captured with
                                                     ``param`` into each lane's best register in
                                                     the cycle after the pins take ``beat_first``
``param[275:0]``            276    in         south  69 bits a lane, captured by each lane in the
                                                     cycle after the pins take ``beat_first``
``clk``                     1      in         south  root of the quad's own tree, at the middle of
                                                     the edge
``rst[3:0]``                4      in         south  one synchronous reset a lane, from the top's
                                                     registered reset fan-out; the four bits are
                                                     copies of one reset, asserted and released
                                                     together
``scan_en``                 1      in         south  scan enable and the clock gates' test enable
``scan_in[7:0]``            8      in         south  starts of the quad's eight chains
``scan_out[7:0]``           8      out        south  ends of the eight chains
==========================  =====  =========  =====  ==============================================

The west edge takes 1,064 bits, the east edge 1,079 and the south edge 298,
2,441 in all. Path A alone reads the forward fields' patches, at columns 2
to 5 of rows 0, 1, 3 and 4 and across row 2, so ``patch0`` and ``patch1``
carry those 192 bits (row 0 in bits 31:0, row 1 in 63:32, row 2 (eight
samples) in 127:64, row 3 in 159:128 and row 4 in 191:160, the lowest column
lowest) and the quad fills the other bits of each lane's patch
with zeros. Bit 27 of a lane's parameter word, the high bit of the backward
field, is set exactly when bit 1 (symmetric) is, and no lane reads it but
the lane's assertion on that rule. The quad's port leaves it out and the
quad rebuilds it from bit 1, so the assertion holds by construction in this
build and is checked in the six-channel build.

Boundary budgets
~~~~~~~~~~~~~~~~

The quad's functional constraints (``constraints/quad_func.sdc``) give each
port group a share of the 673.4 ps period outside the quad. The shares count
from the mean clock arrival at the quad's registers, as the sign-off command
takes port budgets, and setup keeps 20 ps of uncertainty.

==============================================  ======  ============  ===========
ports                                           kind    outside (ps)  inside (ps)
==============================================  ======  ============  ===========
``beat_*``, ``patch0`` to ``patch3``, ``cur``   input   400           253
``best``, ``param``                             input   250           403
``rst``                                         input   300           353
``result_*``                                    output  300           353
``scan_in``, ``scan_out``                       both    202           451
==============================================  ======  ============  ===========

- The broadcast starts at a window stream's patch register, whose QN drives
  the pins, or at the current-MB stream's output register or the
  scheduler's beat registers, each with an inverter. The patch registers sit
  on the streams' gated branches, which can arrive up to about 70 ps after
  the quads' mean, and their clock-to-output is 65 to 96 ps. The wire runs
  up to about 150 um with repeaters to the quad's west edge, about 200 ps at
  the pace of the first pass's broadcast paths. We give that 400 ps, which
  leaves the quad 673.4 - 400 - 20 = 253 ps from the pin to its register, a
  buffer and a short wire.
- The bests and the lane parameters leave registers of the compare unit and
  the candidate generator, which are placed beside the quad's east and south
  edges. They need 250 ps outside, and the quad keeps about 400 ps for the
  fan-out into four lanes.
- The lane resets come from the top's registered reset fan-out in 300 ps.
- The top takes 300 ps of output delay on the results, and the quad's
  result flip-flops and their wires to the east pins take the rest.
- The scan ports carry no data in functional mode and take 30% of the
  period. In shift mode every port has 30% of the 10 ns period, in and out.

These budgets serve the quad's own sign-off run. The project's flat timing
across the levels judges every boundary path as one path.

Clock plan
~~~~~~~~~~

One clock, ``core_clk``, enters at the top's southwest corner. Each quad has
its own tree from its ``clk`` pin at the middle of its south edge, and its
timing view carries that tree's insertion. The top's tree reaches each
quad's ``clk`` pin earlier than its own registers by the quad's insertion.
Both pins hang on one buffer between them, driven from the top's tree net
that centres the quads' registers nearest the top's. The placement estimate
puts a long wire from the root too late (by 23 ps over 196 um on run t03o),
so the flow takes an allowance for that wire off the estimate and no longer
hangs the quads on the root net. The top's clock gates are the kit's plain
ICG cells, since the DC cells' enable setup (up to 114 ps at SS) left the
compare unit's record gates no time.
Every sink of both levels (39,452 registers and the twelve SRAM clock
pins) must then stay within 380 ps of insertion and 60 ps of skew at every
corner.

The sign-off command counts the registers of one level only, so these
figures are measured by the project's own flat timing. It reads the
netlists of both levels and each copy's SPEF under its instance path. Hold
inside a block was 4 to 6 ps worse in flat timing than in the block alone
on this kit, so the quad's own hold repair keeps that margin.

Supply drop
~~~~~~~~~~~

The static drops of the two levels add, so the 3% on each rail is shared.
The quad's own drop may take at most 1.2%, and the top's drop, at the
quad's supply pins and elsewhere, at most 1.8%. The first split was 1.0% and
2.0%. The quad's first sign-off run read 1.04% (7.25 mV at 25.2 mW, fed over
the whole length of its M7 straps), while the flat six-channel block dropped
1.55% at 81 mW through the same M8 and M9 mesh, so we moved 0.2% to the quad.
At 72% of its rows the quad draws the same 25.3 mW from 81% of the area, and
with the shared straps its drop read 1.43% on VDD and 1.19% on VSS (run
q05). Its M7 straps, which are its supply pins, therefore stand at 5.4 um
instead of 10.8 um.

The sign-off command cannot hold the quad to its part. The locked limits
set ``ir_drop_pct = 3.0``, and the command refuses a configuration that sets
the same key again, so it judges both levels at 3%. A project script holds
the sum of the top's drop at each quad's supply pins and the quad's own drop
to 3% on each rail, and each level to its part.

Pin plan
~~~~~~~~

The quad is 147.15 um wide and 78.84 um tall (its cells at 72% of its
rows), so two copies and a channel of 21 um or more fit the top's core
height of about 180 um.

- The 79 um west edge holds about 1,400 pins at every second track (about
  800 on M4 and 600 on M6), and the broadcast takes 1,064 of them.
- The east edge takes the 1,079 result and best bits, and the south edge the
  other 298.
- ``u_quad_0`` is placed north of the channel. ``u_quad_1`` is placed south
  of it and mirrored about the x axis, so both copies turn their south edge
  to the channel. The north edge, which faces the core boundary, has no
  pins.
- Both levels lay their M6 tracks in the phase of the M4 tracks, 12 nm past a
  multiple of the 16 nm that the two pitches share. With the kit's own
  tracks (M6 on a multiple of 16 nm) the mirrored copy could have its M4 or
  its M6 pins on the top's tracks, never both, and detailed routing found no
  access to 1,022 of its pins. The flat build keeps the kit's tracks.

Scan plan
~~~~~~~~~

Both levels are full scan. The quad's flip-flops are swapped for their scan
twins after its floorplan and stitched by location into 8 chains after
global placement, with the chain ends on its south edge. At the top the 16
chains start and end at the top's north pins. Chain k passes through chain
k of ``u_quad_0`` for k below 8, and through chain k - 8 of ``u_quad_1``
otherwise. The scan shift test runs through the netlists of both levels.

Top floorplan
~~~~~~~~~~~~~

The outline of the requirements is 62% over the cells of both levels and
the twelve SRAMs at 1.6:1. From the synthesis above that is 2 x 7,368 um2 of
quad cells, 10,181 um2 of the top's own cells and 7,052 um2 of SRAM outlines
in a core of 51,563 um2, about 287 x 180 um. The quads then take 23,203 um2
of it, and the top's own cells with their scan twins (11,784 um2) would fill
0.73 of the 16,000 um2 that the quads, the SRAMs, their halos and the pin
channels leave. Three floorplans at that outline did not route (run record
t03, section The top at the 62% rule): the streams found no room west of
the quads, or global routing overflowed on 86,789 gcell edges or more. The
core therefore grows until the top's own cells fill half of the rows left to
them, 307.37 x 192.24 um (a die of 60,173 um2), and the die-area goal of the
specification is listed as missed.

- West, about 127 um: the window banks in a row of four along the north edge
  (fields 0 and 1) and along the south edge (fields 2 and 3), each field's
  pair facing across its own channel. The statistics unit is placed in a
  region between the rows beside its table and the current-MB buffers,
  leaving a 6 um strip at the west edge to the skid registers of the
  ``win_`` and ``mb_`` inputs. The window and current-MB streams, the
  loaders and the reset unit fill the rest, up to the quads.
- Middle: the two quads, north and south, with a channel of about 34 um
  between them for the candidate generator and the scheduler. The command
  decoder is placed in a region at the channel's east end. No cell is placed
  in the channel's first 12 um at global placement, because the patch
  registers, drawn to the quads' west edges at the channel's latitude,
  otherwise crowd its mouth and route back round the quads' corners.
- East, 30 um: the compare unit, the result unit, the result queue and the
  ``res_`` pins. The ``cmd_`` pins stand on the south edge under it.

The floorplan check measures the utilization over both levels, because the
sign-off figure counts each quad as one whole macro.
