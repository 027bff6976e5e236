Hoolock-FME interface specification
===================================

Hoolock-FME has four streams, all synchronous to ``clk`` (``core_clk``,
673.4 ps): window fill and current MB with statistics from the west,
commands from the south, and results to mode decision on the east. Every
input is registered at its pin and every output is a flip-flop output.
Multi-bit fields are little-endian: sample n of a beat lies in bits
8n + 7 to 8n.

Ports
-----

===============  ====  =====  =========================================================
port             dir   width  function
===============  ====  =====  =========================================================
clk              in    1      core clock, 1.485 GHz (10 ns in scan shift)
rst_n            in    1      asynchronous reset, active low
win_tvalid       in    1      window fill beat valid
win_tready       out   1      window fill beat accepted
win_tdata        in    128    16 window samples
win_tlast        in    1      last beat of one MB's windows
win_tuser        in    1      first beat of one MB's windows
mb_tvalid        in    1      current-MB or statistics beat valid
mb_tready        out   1      beat accepted
mb_tdata         in    64     eight luma samples, or one statistics beat
mb_tlast         in    1      last luma beat of an MB, or last statistics beat of a field
mb_tuser         in    1      0 for luma, 1 for statistics
cmd_valid        in    1      command beat valid
cmd_ready        out   1      command beat accepted
cmd_data         in    64     descriptor or configuration beat
res_valid        out   1      result word valid
res_ready        in    1      result word accepted
res_data         out   64     header or record
res_last         out   1      last word of an MB's result
scan_en          in    1      scan shift enable, also the clock gates' test enable
test_mode        in    1      takes ``rst_n`` past the synchronizer
scan_in          in    16     scan chain inputs
scan_out         out   16     scan chain outputs
===============  ====  =====  =========================================================

A beat is transferred in a cycle in which valid and ready are both high at
the rising edge of ``clk``. A source must hold valid and the beat until it
is transferred. The engine never depends on valid to raise a ready.

Window fill
-----------

The windows of one MB are 256 beats: the 32 x 32 samples of each of the
four reference fields, in the order of the MB's descriptor (forward 0,
forward 1, backward 0, backward 1). Beat b carries row b / 8 of field
(b / 2) mod 4, samples 16 (b mod 2) to 16 (b mod 2) + 15, so the fields
interleave row by row.

- ``win_tuser`` is high on beat 0 and ``win_tlast`` on beat 255. A beat with
  ``win_tuser`` high restarts the beat count at 0, and a beat with
  ``win_tlast`` high completes the MB's windows, whatever the count, and
  the count restarts after it.
- The n-th set of windows after reset belongs to the n-th descriptor.
- The engine holds ``win_tready`` low while both banks of the pairs hold
  windows that are filled or in use. A bank frees when the last wave of its
  MB has read it. The fill of MB n + 1 therefore runs during MB n, and the
  fill of MB n + 2 waits for MB n to finish. It is also low for up to eight
  cycles after a beat with ``win_tuser`` high cuts a set short.

Current MB and statistics
-------------------------

A beat with ``mb_tuser`` low is a luma beat. The luma of one MB is 32 beats
in raster order: beat j carries row j / 2, samples 8 (j mod 2) to
8 (j mod 2) + 7. ``mb_tlast`` is high on beat 31. The luma beat count
restarts after a beat with ``mb_tlast`` high, which completes the MB's luma.
The n-th luma packet after reset belongs to the n-th descriptor. The engine
holds ``mb_tready`` low on a luma beat while both current-MB buffers are
full or in use.

A beat with ``mb_tuser`` high is a statistics beat. Each beat stands alone
and may come between any two beats of the stream.

=======  ============  ===============================================================
bits     field         meaning
=======  ============  ===============================================================
63:60    channel       0 to 11
59:56    field         id of the field that the sum belongs to, 0 to 15
55:52    present       bit k set when reference field k exists
51:48    reference 0   field id of forward 0
47:44    reference 1   field id of forward 1
43:40    reference 2   field id of backward 0
39:36    reference 3   field id of backward 1
35:28    reserved      0
27:0     partial sum   sum of some luma samples of the field
=======  ============  ===============================================================

``mb_tlast`` high on a statistics beat marks the field's last beat. A
statistics beat that names channel 12 to 15 is consumed with no effect. The
first statistics beat of a channel after reset, or after that channel's
last beat of a field, starts a new field. The engine takes the field id,
present bits and reference ids from that first beat and ignores them in
the later beats of the field. The sums of the field are added modulo 2^28.
Field ids count fields of a channel in coding order, modulo 16.

Commands
--------

A command beat's type is in bits 63:62.

======  ==================  ===========================================
type    command             beats
======  ==================  ===========================================
0       descriptor          1 header and 4 reference beats
1       lambda              1
2       weight override     1
3       reserved            1, consumed with no effect
======  ==================  ===========================================

Descriptor header:

=======  ==========  ===========================================
bits     field       meaning
=======  ==========  ===========================================
63:62    type        0
61:58    channel     0 to 11
57:54    field       id of the current field, 0 to 15
53:38    mb id       echoed in the result header
37:0     reserved    0
=======  ==========  ===========================================

The header is followed by one beat for each reference field k = 0 to 3
(forward 0, forward 1, backward 0, backward 1). These beats carry no type;
the decoder counts them.

=======  ==========  ================================================================
bits     field       meaning
=======  ==========  ================================================================
63       enable      the field's candidates are evaluated
62:58    distance    field distance, 1 to 31 (0 makes the field's symmetric candidates invalid)
57:53    wx          column of the integer winner's block in the window, 0 to 31
52:48    wy          row of the integer winner's block in the window, 0 to 31
47:37    mvx         integer winner, whole samples, signed
36:26    mvy         integer winner, whole samples, signed
25:13    pmvx        predictor, quarter samples, signed
12:0     pmvy        predictor, quarter samples, signed
=======  ==========  ================================================================

Lambda packet: bits 61:58 channel, bits 7:0 lambda, the rest 0.

Weight override packet: bits 61:58 channel, bits 57:56 reference field k,
bit 55 force (1) or release (0), bits 15:8 scale, bits 7:0 shift (signed).
A release ignores the scale and shift.

A packet changes the channel's registers for every descriptor that follows
it on ``cmd_`` and for none ahead of it. Channels 12 to 15 must not be used:
the engine ignores a packet that names one, and gives an MB that names one
lambda 0 and scale 32, shift 0 on every reference field, without waiting
for statistics. ``cmd_ready`` is low while the context queue (two MBs) is
full and a descriptor header or reference beat waits behind it, and only
then, so packets are taken while the queue is full. Packets are
applied in order, behind any waiting descriptor.

Results
-------

Each MB gives 28 words in command order: a header, then the 27 records,
forward partitions 0 to 8, backward 0 to 8, symmetric 0 to 8.
``res_last`` is high on the 28th word.

Header:

=======  ================  ===========================================
bits     field             meaning
=======  ================  ===========================================
63:48    mb id             from the descriptor
47:44    channel
43:40    field             current field id
39:34    invalid forward   invalid forward candidates, 0 to 18
33:28    invalid backward  invalid backward candidates, 0 to 18
27:22    invalid sym       invalid symmetric candidates, 0 to 18
21:0     reserved          0
=======  ================  ===========================================

Record:

=======  ==========  ================================================================
bits     field       meaning
=======  ==========  ================================================================
63       valid       a valid candidate of this mode exists
62:61    mode        0 forward, 1 backward, 2 symmetric
60:57    partition   0 to 8
56:51    candidate   index of the winner, 0 to 53 (63 when not valid)
50:34    cost        winner's cost (131,071 when not valid)
33:20    mvx         winner's vector, quarter samples, signed (forward vector for symmetric; 0 when not valid)
19:6     mvy         the same for y
5:0      reserved    0
=======  ==========  ================================================================

A record without a valid candidate still carries its mode and partition.
``res_valid`` stays high with the same word until ``res_ready`` takes it.

Ordering and shared resources
-----------------------------

Where requests can meet, the outcome is defined as follows.

- Window fill against reads on a bank pair. The loader writes only the idle
  bank of each pair, and the streams read only the bank of the running MB.
  The two never meet on one bank. An MB starts only when its windows are
  complete.
- Luma against reads of the current-MB buffers. The same holds, with two
  buffers.
- A configuration packet against the descriptors around it. The packet
  applies to every descriptor behind it and to none ahead of it, whatever
  the timing.
- A field's last statistics beat against an MB of the same channel. The MB
  uses the set tagged with its own current field, so the order of the beat
  and the descriptor does not change the result. An MB that needs the set
  waits for it.
- Statistics derivation against forced weights. A forced weight wins for
  every MB whose descriptor follows the force packet, until a release
  packet. Derivation continues beneath it, and the derived set is used
  again after the release.
- Two fields of one channel. A channel's statistics beats of field F + 1
  follow its last beat of field F.
- Statistics of different channels. They may interleave beat by beat, and
  the last beats of all twelve channels may arrive on consecutive cycles.
  Each set is still usable 28 cycles after its last beat.
- The statistics table. A field's sum is written at its last beat, and a
  later field reads it as a reference. The write comes first.
- Backpressure at every boundary stalls whole waves and never changes a
  result. ``res_ready`` low stops the result stream. Once all four queue
  slots are taken, no new MB starts.

Rules for the encoder
---------------------

The engine relies on these rules. Where one is broken the results or the
progress of the engine are undefined.

- The n-th descriptor, the n-th set of windows and the n-th luma packet
  belong to one MB.
- A field's last statistics beat precedes, on ``mb_``, the last luma beat of
  the first MB of that field. Otherwise an MB can wait for weights whose statistics
  are stuck behind its own luma, and the engine stops.
- The last statistics beat of field F + 2 of a channel is sent only after
  the results of the last MB of field F of that channel have been received,
  because its set replaces that of F.
- A field's statistics may be sent again once the results of its MBs have
  been received; the new set replaces the old one.
- The first statistics beat of a field is accepted at least 64 cycles
  before its last beat, so that the reads of its reference sums have ended.
- A field named as a reference has had its statistics sent since the last
  reset, or is marked absent.

Reset
-----

``rst_n`` passes two synchronizer stages and a fan-out register, so the
engine's registers take their reset values at the fourth rising edge after
``rst_n`` falls, and run again from the fourth rising edge after it rises.
``rst_n`` low at one rising edge of ``clk`` is a reset; a pulse that covers no
rising edge may be missed.
``win_tready``, ``mb_tready``, ``cmd_ready`` and ``res_valid`` are low after
that fourth edge and stay low while the logic is in reset, so no port
accepts a transfer then. Beats accepted at the first four edges after
``rst_n`` falls are lost. Every ready is high after the fourth edge after
``rst_n`` rises, so a beat offered in that first cycle is accepted at the
fifth edge and processed. After reset, lambda is 0 on every
channel, no weight is forced, no weight set is present, and no MB, window,
luma or statistics beat is held.
