Hoolock-FME unit interfaces
===========================

These notes fix the signals between the units of ``hoolock_fme``, so that
each unit can be written and tested on its own. Every unit runs on ``clk``
and takes an active-high synchronous reset ``rst`` from its own output of
the reset fan-out. Vectors of samples or fields are packed with element 0
in the least significant bits. Widths and constants are in ``hoolock_pkg``.

Conventions
-----------

- A pulse is high for exactly one cycle.
- Wave start. The scheduler raises ``wave_start`` for one cycle, cycle S.
  Beat t of that wave (t = 0 to 63) is on the outputs of every stream in
  cycle S + 1 + t, together with the scheduler's ``beat_valid``,
  ``beat_first`` (t = 0) and ``beat_t``. The top adds the same number of
  repeater stages (``BROADCAST_STAGES``) to patches, current samples and beat
  signals on their way to the lanes. In the twelve-channel build that stage
  is each quad's register at its west pins. Lane parameters and bests change
  once a wave, at least eight cycles after the lanes have taken them, so
  each goes to the lanes straight from its own register.
- SRAM wrappers return read data in the second cycle after ``rd_en``
  (the macro's output register, then the capture flip-flop beside it).
  A write and a read in the same cycle never happen, and the wrappers
  assert it.

Reset and wrappers
------------------

=======================  ==============================================================
module                   ports
=======================  ==============================================================
hoolock_sync             clk, d, q (two flip-flops, no reset)
hoolock_reset            clk, rst_n, test_mode, rst[COPIES-1:0] (registered fan-out)
hoolock_clock_gate       clk, enable, test_enable, gated_clk (the kit's ICG)
hoolock_skid #(WIDTH)    clk, rst, s_valid, s_ready, s_data, m_valid, m_ready, m_data
hoolock_sram_256x64      clk, wr_en, wr_addr[7:0], wr_data[63:0], rd_en, rd_addr[7:0], rd_data[63:0]
hoolock_sram_128x64      as above with 7-bit addresses
hoolock_sram_256x32      as above with 32-bit data
=======================  ==============================================================

``hoolock_skid`` has two entries, and ``s_ready`` is a flip-flop output
that is low in reset. ``hoolock_reset`` outputs ``rst`` high while the
synchronized ``rst_n`` is low, or while ``rst_n`` is low when ``test_mode``
is high. Each wrapper holds one macro instance named ``u_macro``.

Window loader
-------------

``hoolock_win_loader``: ``s_valid``, ``s_ready``, ``s_data[127:0]``,
``s_last``, ``s_user`` from the window skid; ``wr_en[7:0]`` (bit 2k + b for
field k, bank b), ``wr_addr[31:0]`` (8 bits a field), ``wr_data[255:0]``
(64 bits a field); ``win_full[1:0]`` and ``win_release[1:0]``.

The loader fills bank ``b`` of every pair for MBs 0, 2, 4 and so on after
reset with b = 0, and bank 1 for the odd ones. ``win_full[b]`` rises when
the last write of a complete set of windows has been issued and falls on
``win_release[b]``. The loader holds ``s_ready`` low while it would write a
bank whose ``win_full`` is high.

Current-MB loader
-----------------

``hoolock_cur_loader``: ``s_valid``, ``s_ready``, ``s_data[63:0]``,
``s_last``, ``s_user`` from the MB skid; ``st_valid``, ``st_ready``,
``st_data[63:0]``, ``st_last`` to the statistics unit; ``wr_en[1:0]``,
``wr_addr[6:0]``, ``wr_data[63:0]`` to the two current-MB buffers;
``cur_full[1:0]``, ``cur_release[1:0]``. Bank choice and ``cur_full`` work
as for the windows. Luma beat j goes to word j.

Window stream
-------------

``hoolock_win_stream`` (one a reference field):

==================  ===  =========================================================
signal              dir  function
==================  ===  =========================================================
test_enable         in   clock-gate test enable (scan_en)
ann_valid           in   pulse: the next wave is announced
ann_active          in   the field is used in that wave (else the stream idles)
ann_bank            in   bank of the pair to read
ann_ax, ann_ay      in   signed 8-bit anchor of the region, in window samples
primed              out  high while the announced wave's first five region rows are held
wave_start          in   pulse, cycle S
patch_valid         out  beat of the running wave
patch[319:0]        out  5 rows x 8 samples, row u and column v at bits 8 (8u + v)
rd_en[1:0]          out  read of bank 0 or 1 (one-hot)
rd_addr[7:0]        out  word address
rd_data0, rd_data1  in   captured read data of banks 0 and 1
==================  ===  =========================================================

The region holds window rows ay - 2 to ay + 17 and columns ax - 2 to
ax + 17. Patch row u of beat t is window row ay + (t / 4) + u - 2, and patch
column v is window column ax + 4 (t mod 4) + v - 2. Rows outside 0 to 31
and columns outside the window give undefined samples (the candidates that
would use them are invalid). The stream reads three words a row from the
copy that holds the region's columns, with at most one read a cycle. An
announce comes at the earliest in the cycle after the previous
``wave_start``, and ``primed`` must rise early enough that waves follow
each other every 64 cycles. A stream whose ``ann_active`` is low raises
``primed`` at once and reads nothing.

Current-MB stream
-----------------

``hoolock_cur_stream``: ``test_enable``, ``ann_valid``, ``ann_bank``,
``primed``, ``wave_start``, ``cur_valid``, ``cur[31:0]`` (the four samples
of block row t / 4, columns 4 (t mod 4) to 4 (t mod 4) + 3, sample 0 in the
low bits), ``rd_en[1:0]``, ``rd_addr[6:0]``, ``rd_data0``, ``rd_data1``.

Lane
----

``hoolock_lane``:

===================  ===  ===================================================
signal               dir  function
===================  ===  ===================================================
test_enable          in   clock-gate test enable
beat_valid           in   a beat of the running wave
beat_first           in   beat t = 0
beat_t[5:0]          in   t
patch0 to patch3     in   the four fields' patches, 320 bits each
cur[31:0]            in   current samples of the beat
param[69:0]          in   the lane's candidate, captured at beat_first
best[458:0]          in   the 27 records' costs, 17 bits each, mode-major,
                          captured with param at beat_first
result_valid         out  pulse, a fixed number of cycles after beat 63
result_live          out  the candidate was valid and not abandoned
result_cost[152:0]   out  the nine partition totals, partition 0 lowest
===================  ===  ===================================================

Lane parameter layout, least significant first:

========  =============  =====================================================
bits      field          meaning
========  =============  =====================================================
0         valid          the candidate exists and is valid
1         symmetric      path B is used
3:2       field_a        reference field of path A
6:4       ex_a           signed offset in x, -2 to 2
9:7       ey_a           signed offset in y
17:10     scale_a
25:18     shift_a        signed
27:26     field_b        reference field of path B
30:28     ex_b
33:31     ey_b
41:34     scale_b
49:42     shift_b
51:50     mode           0 forward, 1 backward, 2 symmetric
52        use_best       load the mode's bests (waves 2 and later), else 131,071
69:53     initial_cost   lambda times the vector's bits
========  =============  =====================================================

``best`` holds record r = 9 x mode + partition at bits 17r + 16 to 17r.
Every lane raises ``result_valid`` in the same cycle for every wave,
idle or not.

Scheduler, candidate generator, compare and result queue
--------------------------------------------------------

The scheduler takes MB contexts from the command decoder, holds the weight
lookup of the statistics unit, drives the announces, ``wave_start``, the
beat signals and the lane parameters, and sends ``win_release[b]`` and
``cur_release[b]`` once the MB's last wave has had its 64 beats. It
reserves a result-queue slot when it starts an MB. For every wave it pushes
each lane's validity into a queue of two entries that the compare unit pops
when the lanes' results arrive. The compare unit counts the waves itself,
derives each lane's index and mode from the wave number, and takes the MB's
header fields and winners from the head of the context queue when the MB's
first results arrive, which holds because an MB has at least three waves at
every lane count from 4 to 10.

The compare unit merges the lanes of a wave in increasing lane order. A
lane's live cost replaces a record when it is strictly lower. A record keeps
its cost and the candidate's position within its mode, and the index and
vector are rebuilt when the words are written. The first
wave of an MB starts from empty records. After the last wave of an MB it
writes 28 words to the result unit: ``wr_valid``, ``wr_data[63:0]``,
``wr_last``. The result unit sends them on ``res_`` and gives the
scheduler ``slot_available`` (a free slot of four) and takes ``slot_take``.

Statistics unit and weight lookup
---------------------------------

``hoolock_stats``: ``st_valid``, ``st_ready``, ``st_data[63:0]``,
``st_last``; the table's ``wr_en``, ``wr_addr[7:0]``, ``wr_data[31:0]``,
``rd_en``, ``rd_addr[7:0]``, ``rd_data[31:0]``; ``test_enable``; and the
lookup:

===================  ===  ===============================================
signal               dir  function
===================  ===  ===============================================
lookup_channel[3:0]  in   channel of the MB being started
lookup_field[3:0]    in   its current field id
lookup_hit           out  a set with that tag is present
lookup_scale[31:0]   out  scale of reference fields 0 to 3, 8 bits each
lookup_shift[31:0]   out  shift of reference fields 0 to 3, signed, 8 bits each
===================  ===  ===============================================

The lookup outputs are registered and follow the inputs one cycle later.
