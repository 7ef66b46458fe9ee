PSYNC specification
===================

PSYNC is the preamble pilot synchronizer of an ATSC 3.0 demodulator. It sits
between the FFT and the equalizer, stores one 32K preamble symbol as
differential products, correlates them against the known differential pilot
signs at every integer carrier offset of the search range, picks the winning
offset and turns the phase of the winning correlation into fine timing. Once
per frame a loop filter updates the frequency and timing corrections, which
cross to the front-end clock domain by handshake, so the loop closes through
successive preambles.

The block is one flat level, ``psync``, built on IHP SG13G2 with 14
RM_IHPSG13_1P_512x64_c2_bm_bist and 2 RM_IHPSG13_1P_512x32_c2_bm_bist macros.
The core clock runs at 120 MHz. The B0 respin, ``psync_b0``, is a metal-only
change of the routed A0 database (see B0 respin).

Ports, registers and packet formats are given in the interface description
(PSYNC interface). This document gives the arithmetic, the memory map, the
pipeline and the implementation plan. Every number that verification needs is
given here once.

Operation
---------

A frame is handled in five steps:

1. ``bs_valid`` with ``bs_structure`` selects the sign table whose structure
   code matches, and the frame's settings are copied from the configuration
   registers (the frame is *armed*).
2. The next ``fft_sos`` starts the capture. Two carriers arrive per accepted
   beat, and the differential products are written to the product store.
3. As soon as the last stored word is written, the search starts. The
   correlator lanes read the store once per pass, one word per cycle, with no
   idle cycle between passes.
4. After the last pass the peak search gives the winning offset and lock
   flag on ``res_*``, and the phase estimator gives the fine timing.
5. The loop filter updates the corrections, and the new correction words are
   sent to the front-end clock domain.

A frame whose structure code matches no table, or whose table, when its
search would start, is not fully loaded or has been changed by a load since
the frame's ``bs_valid``, is *skipped*: nothing is searched, ``res_lock`` is
cleared and the status register records the reason.

Carrier stream
--------------

Every FFT symbol streams all N = 32,768 bins in ascending frequency. The beat
with ``fft_sos`` carries bins 0 and 1 (frequencies -N/2 and -N/2+1), and beat
c carries bins n = 2c in ``fft_data[23:0]`` and n = 2c+1 in
``fft_data[47:24]``. The DC carrier is bin 16,384. Each carrier is
{Q[11:0], I[11:0]} in two's complement. A symbol is 16,384 beats.

Preamble structures
-------------------

A structure is described by three numbers that the configuration gives for each
of the two sign tables: its pilot spacing Dx (3 to 32), its number of active
carriers NoC (odd, 3 to 27,649, the largest 32K preamble of A/322, Physical
Layer Protocol) and its differential pilot signs. Active carrier
a (0 to NoC-1) is bin n = a - (NoC-1)/2 + 16,384, so the centre active carrier
is the DC bin.

Pilots stand at a = m Dx for m = 0 to P, where P = floor((NoC-1)/Dx). The
differential pair m joins pilot m and pilot m+1, so there are P pairs
(m = 0 to P-1). Within the limits above P is at most 9,216. The sign c[m] of pair m is +1 or -1.
Table word m/32, bit m mod 32, holds c[m]: 0 stands for +1, 1 for -1. Bits
beyond pair P-1 are not used.

Differential products and the product store
-------------------------------------------

Stored index s (0 to 28,671) stands for bin k = s + 2048, so the product formed
on the DC bin is always at s = 14,336 whatever the structure. Every s is
stored, which covers every structure allowed above together with the search
margins of 96 carriers.

The product is

  d[s] = X[k] conj(X[k + Dx])

with Dx of the frame. In full precision

  p_I = I1 I2 + Q1 Q2,   p_Q = Q1 I2 - I1 Q2

where (I1, Q1) is X[k] and (I2, Q2) is X[k+Dx]. Each part is quantized with the
frame's product shift S (0 to 15):

  q = sat(floor((p + h) / 2^S)),  h = 2^(S-1) for S > 0, else 0

where sat() limits to -127 to +127. Products saturate symmetrically, so a
negated product still fits in 8 bits.

Four products make one 64-bit store word. Word w holds s = 4w to 4w+3, product
j (s = 4w+j) in bits [16j+15:16j] as {Q[7:0], I[7:0]}. Word w lies in bank
b = w / 512 at address w mod 512, so 14 banks hold 7,168 words. The DC product
is in word 3,584: bank 7, address 0, bits [15:0].

Correlation
-----------

The first pilot of the frame's structure is at stored index
s_0 = 14,336 - (NoC-1)/2, and pair m at s_m = s_0 + m Dx. For an integer
offset o (carriers, positive towards higher frequency) the correlation is

  C(o) = sum over m = 0 to P-1 of c[m] d[s_m + o]

accumulated in 24 bits for each of I and Q; with every q within ±127 and P at most
9,216 it cannot overflow. Its magnitude is the L1 norm

  M(o) = abs(C_I(o)) + abs(C_Q(o))

in 25 bits. The search covers o = o_min + p LANES + l, for pass p = 0 to
passes-1 and lane l = 0 to LANES-1. The default range is o_min = -96 with
192/LANES passes, which covers -96 to +95. A configured range must satisfy
o_min >= -96 and o_min + passes LANES <= 96.

The winning offset o* has the largest M. Of equal magnitudes the lowest offset
wins. The frame is locked when M(o*) >= T, the frame's lock threshold.

Pass windows
------------

Pass p with base offset o_p = o_min + p LANES reads the words

  w_first(p) = floor((s_0 + o_p) / 4)  to  w_last(p) = floor((s_{P-1} + o_p + LANES - 1) / 4)

one word a cycle, in ascending order. The next pass starts in the cycle after
the last read of the one before. At 32 lanes and the largest structure
(NoC = 27,649, Dx = 3, P = 9,216) with the default range every o_p is a
multiple of 4, so every pass reads 6,920 words and six passes take 41,520 read
cycles. Ranges whose o_p is not a multiple of 4 can need one more word a pass.
A structure with P = 0 (NoC - 1 < Dx) takes the same formula with
s_{P-1} = s_0 - Dx, and each of its passes reads
max(1, w_last(p) - w_first(p) + 1) words. At 24 lanes with the default range
a pass of NoC 3 reads six words at Dx 3 and one from Dx 23 up. Every C is then
0, o* is o_min and the frame locks only if T is 0.

Each lane sees every word of the pass and accumulates

  sum over j = 0 to 3 of e[4w + j - o_l] d[4w + j]

for each word w, where o_l = o_p + l and e[t] is the expanded pattern: c[m] at
t = s_m and 0 elsewhere. Over the pass window this equals C(o_l) exactly.

The pattern chain holds e at carrier resolution and moves four positions a
cycle, so lane l taps positions l to l+3 and the generator writes the four new
positions at the head. The last word of every window lies LANES-1 carriers
beyond the last pilot of lane 0, so at a pass boundary the chain behind its
head holds only zeros, and the new pass needs no idle cycle and no clear.

The accumulators restart with the first word of the next pass, so each lane
copies its sums into its magnitude stage at R+7. The group, strip and
best-over-passes stages carry the I and Q sums of their winner beside the
magnitude and the offset, and the phase estimator takes C(o*) from the last
stage at ``res_offset_valid``.

Fine timing
-----------

A timing offset of tau samples is called positive when bin n arrives
multiplied by exp(-j 2 pi (n - 16,384) tau / N). Such an offset turns each
product by +2 pi Dx tau / N, so the
phase theta of C(o*) gives tau = theta N / (2 pi Dx). The phase is found by
CORDIC vectoring on x = C_I(o*), y = C_Q(o*), with the angle z as a 16-bit
binary angle (65,536 for a full turn), all arithmetic in two's complement wide
enough not to overflow (26 bits for x and y):

1. If x < 0, then x, y = -x, -y and z = 32,768; else z = 0.
2. For i = 0 to 15: if y >= 0, then x, y, z = x + (y >> i), y - (x >> i),
   z + A[i]; else x, y, z = x - (y >> i), y + (x >> i), z - A[i]. Shifts are
   arithmetic, and z wraps modulo 65,536.
3. theta is z read as a signed 16-bit number.

Note that C(o*) = 0 gives theta = 18,182, not 0, since every iteration then
takes the y >= 0 branch. The error of this integer CORDIC against atan2
depends on M(o*). It stays within about 3.8 LSB of the 16-bit angle for M(o*)
of 65,536 (the default threshold) and above, and grows below that, to about
8 LSB from 10,000, 55 from 1,000 and 515 from 100. These are the worst errors
over every integer point of the 2,001 magnitudes from each value and of 20
magnitudes drawn above them, up to the largest sum of a frame
(``model/cordic_error.py``). The model and the RTL agree bit for bit.

The angle table is A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5,
3, 1, 1, 0 (round(atan(2^-i) 65,536 / 2 pi)). The fine timing, in quarter
samples, is

  res_timing = floor(theta G / 4096)

with G the frame's timing gain (12 bits, unsigned). For N = 32,768 the gain
G = round(8192 / Dx) gives quarter samples (2,731 for Dx = 3, 256 for Dx = 32).

Loop filter
-----------

The loop filter runs once per searched frame, one cycle after
``res_timing_valid``, while CONTROL.loop_enable is set. It has two channels of
the same form, frequency (error e_f = 256 o*, in 1/256 carrier) and timing
(error e_t = res_timing, in quarter samples). Each channel has an integrator
A and an output Y, both 24-bit signed and cleared by reset:

  A' = sat24(A + (e >> KI))   if the channel's integral enable is set, else A' = A
  Y' = sat24(Y + (e >> KP) + A')

with arithmetic shifts, and sat24() limiting to -2^23 to 2^23-1. Each sat24()
is applied once, to the full-precision sum (Y + (e >> KP) + A' is formed
without intermediate limiting). Y of the
frequency channel is ``fe_freq_corr`` and Y of the timing channel is
``fe_time_corr``, once they have crossed to clk_fe. The front end is expected
to remove round(Y_f / 256) carriers of frequency offset and Y_t / 4 samples of
timing offset, so a positive o* or res_timing raises the correction. The gains KP and KI (0 to
15) of each channel are in the GAINS register.

Pipeline and latency
--------------------

R is the clock edge at which an SRAM samples a read address. The read word
and the per-pass results then move as follows.

==========  ===========================================================
edge        stage
==========  ===========================================================
R+1         DOUT capture register in the pair channel
R+2         channel merge register
R+3         bank mux root register
R+4         quarter broadcast register
R+5         group broadcast register, one per four lanes
R+6         accumulator holds the sum including this word
R+7         lane magnitude register
R+8         group maximum of four lanes
R+9         strip maximum
R+10        best over passes
R+11        ``res_offset``, ``res_lock`` and ``res_offset_valid`` registered
R+12        reserve, the latest edge that the testbench accepts
==========  ===========================================================

The requirement is 13 cycles from the final pass's last read to the winning
offset. The testbench holds the design to one cycle less than that. It counts
from the edge that takes ``search_start``, two edges before the first read, so
with N read cycles the final read R is edge N + 1 of its count. A result
registered at R+k is counted as N + k + 3, since the bench samples it at the
next edge and its rounding adds one. The bench fails a count above N + 15, and
the design's R+11 counts as N + 14, so exactly one cycle, R+12, is held in
reserve. The phase estimator starts at
``res_offset_valid`` and takes 16 iterations and a scaling step, so
``res_timing_valid`` follows ``res_offset_valid`` by at most 24 cycles.

Search time
-----------

The workload run prints ``FIGURE search_cycles N``, counted from the cycle that
accepts the last carrier of the symbol to the cycle in which
``res_offset_valid`` is high, and ``FIGURE search_passes P``. The specification
holds search_cycles x 6 / search_passes to 42,000 cycles, 7,000 a pass. Because
the last stored word (word 7,167, bin 30,719 + Dx) is written about 1,000 beats
before the end of the symbol, the search starts before the last carrier arrives
when the FFT streams without gaps. At 32 lanes and the largest structure the
passes would take 41,520 cycles and the pipeline 11 more. At the chosen 24
lanes eight passes of 6,918 words take 55,344 read cycles, and the workload
run measures 54,341 cycles from the last carrier, 40,756 when normalized to
six passes.

Clocks, resets and modes
------------------------

=============  =========  ==================================================
clock          period     use
=============  =========  ==================================================
``clk_core``   8.333 ns   everything but the front-end output side (7.692 ns in D0)
``clk_fe``     18.084 ns  front-end correction outputs, asynchronous to core
both, shift    40 ns      scan shift at 25 MHz
=============  =========  ==================================================

``rst_core_n`` and ``rst_fe_n`` are active low, asserted asynchronously and
released synchronously through a two-flop reset synchronizer in their own
domain. ``test_mode`` selects the raw reset ports in place of the synchronizers.
What each reset clears, and its minimum length, is given in the interface
description (Resets).

The correction words cross to clk_fe by a four-phase request and acknowledge,
each through a two-flop synchronizer. The core-side holding register has no
reset, so a core reset in the middle of a transfer cannot change the word that
clk_fe is about to capture. Only the request, the acknowledge and their state
are reset. The front end raises the acknowledge one clk_fe cycle after
``fe_corr_valid``, at the edge that takes the pulse and the words, so a
front-end reset cuts both or neither. What follows for the words is given in
the interface description (Correction handshake and Resets).

In shift mode both clocks run at 25 MHz. Every flop is a scan flop
(``sg13g2_sdfrbpq_1``), stitched into 15 core chains balanced by length and one
shorter clk_fe chain (chain 15), with no chain ending on a synchronizer's first
stage. Clock gates are ``sg13g2_slgcp_1`` with their test enable on
``scan_en``. The scan ports stand in the RTL with ``scan_out`` tied low; the
flow stitches the chains after the first global placement and drives each
``scan_out`` through an AND with ``scan_en``, so the outputs read 0 in
functional mode as they do in the RTL.

In shift mode only ``test_mode`` is held high. ``scan_en`` is an input with the
scan pins' 10 ns budget against the core clock, so its change from shift to
capture and back is timed at every scan flop, every clock gate's test enable
and the gated chain outputs. The tester drives it against the same edge as both
clocks, so the one budget also times it at the clk_fe flops through their own
tree.

Gated register groups are each bank's capture register, the lane accumulators
of each group of four lanes, the loop filter state and the table load path. E0
gates 63 more groups and lets synthesis gate the configuration registers
(Revision E0).

Memories
--------

=============================================  ===============================  =====  ===============  ==============
instance                                       macro                            count  size (um)        use
=============================================  ===============================  =====  ===============  ==============
``gen_bank[0..13].u_bank.u_sram.u_macro``      RM_IHPSG13_1P_512x64_c2_bm_bist  14     784.48 x 191.34  product store
``u_pattern.gen_table[0..1].u_table.u_macro``  RM_IHPSG13_1P_512x32_c2_bm_bist  2      416.64 x 191.34  sign tables
=============================================  ===============================  =====  ===============  ==============

Every macro sits behind a wrapper (``psync_sram_512x64``,
``psync_sram_512x32``). A_DLY is tied to 1, A_BM to all ones, A_BIST_EN and
the other BIST inputs to 0. A bank is written only during capture and read
only during search, so the single port never sees both. A sign table is written
by table loads and read by the pattern generator during the search of its
frame.

The macro's clock-to-DOUT at the slow corner is 6.31 to 6.73 ns, so DOUT is
captured in a register within about 20 um of its pins before any mux. With 5%
OCV and 250 ps of uncertainty this leaves about 0.9 ns. The inputs need long
hold (slow corner A_ADDR 0.85 to 1.38 ns, A_DIN 1.05 to 1.22 ns; fast corner
0.34 and 0.41 ns), so each DIN, address and control pin gets one or two delay
cells in the channel, about 80 a bank. Where the read path needs useful skew,
the macros are clocked early, never late, since a late macro clock adds to
every input hold.

Unit partition
--------------

Every unit is one module in one file under ``rtl/``.

=====================  ==============================================================
unit                   function
=====================  ==============================================================
``psync``              top level: ports, unit instances, reset synchronizers
``psync_fft_rx``       input registers, frame control (arming, capture, skip, end)
``psync_diff``         Dx delay line, two complex conjugate multipliers, quantizer, packer
``psync_store``        bank write sequencing, pass windows, read addresses, pass control
``psync_bank``         one 512x64 macro with its input and DOUT capture registers
``psync_rdmux``        AND-OR merge in each pair channel, OR chain to the root
``psync_bcast``        root, quarter and group registers of the read word
``psync_pattern``      two 512x32 sign tables, pattern generator, pattern chain
``psync_lane``         sign weighting of four products, accumulate, L1 magnitude
``psync_peak``         group and strip maximum, best over passes, ``res_offset`` and ``res_lock``
``psync_phase``        CORDIC vectoring and scaling to ``res_timing``
``psync_loop``         frequency and timing loop filters, clock-gated state
``psync_cdc``          four-phase handshake of the correction words, clk_fe outputs
``psync_cfg``          packet decoder, registers, per-frame copies, table load control
``psync_sram_512x64``  wrapper of the 512x64 macro
``psync_sram_512x32``  wrapper of the 512x32 macro
``psync_clock_gate``   wrapper of ``sg13g2_slgcp_1``
``psync_sync2``        two-flop synchronizer
``psync_reset_sync``   reset synchronizer with the test-mode bypass
=====================  ==============================================================

The sizing parameter ``LANES`` of ``psync`` is 24, 32 or 48. It is set once by
the first synthesis to whichever comes nearest the planned 32,000 cells. The
first synthesis gave 54,332 cells at 24 lanes, 65,340 at 32 and 86,314 at 48,
so ``LANES`` is 24. The plan's estimate of 620 cells a lane was low: a lane
takes about 1,100, since it keeps a copy of its sums for the peak search.

Unit interfaces
---------------

The signals between units are listed below, all in clk_core unless noted.
``rst_n`` of a unit is the synchronized reset of its domain. Pulses are one
cycle high.

psync_fft_rx (frame control)
  inputs ``fft_valid``, ``fft_sos``, ``fft_data[47:0]``, ``bs_valid``,
  ``bs_structure[7:0]``; from cfg ``search_enable``, ``table_code0[7:0]``,
  ``table_code1[7:0]``, ``table_used[1:0]`` (TABLEn not all zero),
  ``table_loaded[1:0]``, ``table_dirty[1:0]``; from store
  ``capture_complete`` (pulse, word 7,167 written); from loop ``loop_done``.
  The frame stays in its search state until ``loop_done``, so it needs no
  separate result state.
  Outputs ``fft_ready``; ``frame_arm`` (pulse) with ``frame_table``;
  ``beat_valid``, ``beat_index[13:0]``, ``beat_data[47:0]`` to diff (carriers
  of the symbol in capture only); ``search_start`` and ``frame_skip``
  (pulses) with ``skip_reason[1:0]``; ``frame_busy`` (armed to end of frame);
  ``bs_ignored`` (pulse).

psync_diff
  inputs ``beat_valid``, ``beat_index[13:0]``, ``beat_data[47:0]``,
  ``frame_dx[5:0]``, ``frame_shift[3:0]``. Outputs ``wr_valid``,
  ``wr_index[12:0]`` and ``wr_data[63:0]``, at most one word every two
  cycles.

psync_store, psync_bank, psync_rdmux, psync_bcast, psync_pattern, psync_lane, psync_peak (search engine)
  inputs ``wr_valid``, ``wr_index[12:0]``, ``wr_data[63:0]``; ``search_start``
  with ``frame_table``, ``frame_dx[5:0]``, ``frame_noc[14:0]``,
  ``frame_omin[7:0]``, ``frame_passes[3:0]``, ``frame_threshold[24:0]``;
  ``frame_skip``; table load port ``load_valid``, ``load_table``,
  ``load_addr[8:0]``, ``load_data[31:0]`` with ``load_ready`` back to cfg.
  Outputs ``capture_complete``,
  ``result_valid`` (with ``res_offset_valid``), ``result_offset[7:0]``,
  ``result_lock``, ``result_magnitude[24:0]``, ``result_i[23:0]``,
  ``result_q[23:0]``, and the ports ``res_offset_valid``, ``res_offset``,
  ``res_lock``.

psync_phase
  inputs ``result_valid``, ``result_i``, ``result_q``, ``frame_gain[11:0]``.
  Outputs the ports ``res_timing_valid`` and ``res_timing[15:0]``.

psync_loop
  inputs ``res_timing_valid``, ``res_timing``, ``result_offset``,
  ``loop_enable``, ``frame_kp_f``, ``frame_ki_f``, ``frame_kp_t``,
  ``frame_ki_t`` (4 bits each), ``frame_int_f``, ``frame_int_t``, ``scan_en``.
  Outputs ``freq_corr[23:0]``, ``time_corr[23:0]``, ``corr_update`` (pulse,
  new words) and ``loop_done`` (pulse, end of the frame's loop step, also when
  the update is disabled).

psync_cdc
  inputs ``corr_update``, ``freq_corr``, ``time_corr`` (clk_core);
  ``clk_fe`` and its reset. Outputs ``fe_corr_valid``, ``fe_freq_corr``,
  ``fe_time_corr`` (clk_fe) and ``transfer_pending`` (clk_core).

psync_cfg
  the ``cfg_*`` ports; ``frame_arm``, ``frame_table``; ``load_ready``; the
  status inputs ``frame_busy``, ``frame_skip``, ``skip_reason``,
  ``bs_ignored``, ``res_offset_valid``, ``res_offset``, ``res_lock``,
  ``res_timing``, ``result_magnitude``, ``freq_corr``, ``time_corr`` and
  ``transfer_pending``.
  Outputs the frame copies (``frame_dx``, ``frame_noc``, ``frame_omin``,
  ``frame_passes``, ``frame_threshold``, ``frame_shift``, ``frame_gain``, the
  loop gains), ``search_enable``, ``loop_enable``, ``table_code0/1``,
  ``table_used``, ``table_loaded``, ``table_dirty`` and the table load port.
  Its parameter ``LANES`` gives the ID field, the RANGE reset and the RANGE
  check.

Floorplan
---------

The outline is a 4:1 strip pressed between the FFT to the north and the
equalizer to the south. The starting utilization is 52%, which fixes the
outline at RTL freeze from the scan netlist, spares included; the outline
never grows after that.

It was derived from the placement of the scan netlist at 24 lanes on the trial
outline of 4,880 x 1,220 um (run 006 of the run records). That placement holds
1,106,505 um2 of standard cells (the netlist with its flops swapped for scan
flops, 27,720 um2 of spare clusters, the reset and scan-enable trees and the
repair cells of placement) and 2,260,873 um2 of macros, so

  core area = (1,106,505 + 2,260,873) / 0.52 = 6,475,727 um2

which at 4:1 is 5,089.5 x 1,272.4 um. Rounded up to whole sites (0.48 um) and
rows (3.78 um) the core is 5,089.92 x 1,273.86 um, and with the core margins
the die is 5,099.52 x 1,281.42 um. Counting the placement's own trees and
repair cells in the area gives about 200,000 um2 more core than the bare scan
netlist would, which leaves room for the clock tree, the hold cells and the
ECO.

::

  north: fft_*, bs_* above the spine
  +------+-------------- north street: write data, address --------------+------+
  | west | P0 | P1 | P2 | P3 |  spine: fft_rx,  | P4 | P5 | P6 | tables  | east |
  | cdc  | pair columns of   |  diff, store     | banks 8..13  | pattern | cfg  |
  |      | banks 0..7        |                  |              |         | loop |
  +------+------------------------------ south band ---------------------+------+
  | lanes LANES-1 ... 0 (west to east), rdmux chain, bcast tree, peak, phase    |
  +------------------------------ south: res_*, clk_core ------------------------+

The loop filter stands east beside the register file rather than west beside
the handshake. Its frame gains come from the register file and its outputs are
read back through it within one cycle, and a west loop cost 5 to 7 ns of wire
in the first placement. The correction words then cross the strip once, from the
loop's output registers to the handshake's holding register in the west, a
register-to-register path with the whole cycle for the wire.

Each pair column holds two banks, the west one rotated R90 and the east one its
mirror image, so both pin edges face a shared vertical channel of about 70 um
with bit i of both macros at the same height. The channel holds both capture
registers, the merge register, the input drivers and delay cells. Adjacent
pairs stand back to back 20 um apart under a placement blockage. Rows stop
2.88 um from every macro edge, because the cells' N-well and the macro's, on
different nets, need 1.8 um of P-well between them (the kit's rule NW.b1),
and a gap of 1.92 um left only 1.46 to 1.68 um. The read
words merge along an OR chain towards the root under the spine, and the
broadcast runs in the open south band, never through the SRAM field. The
pattern chain starts at lane 0 under the sign tables at the east end.

Metal1 to Metal5 carry signals. The grid uses Metal1 rails, Metal5 horizontal
straps and TopMetal1 vertical straps, which are the block's supply pins.
TopMetal2 belongs to the chip. In R90 the macros' Metal4 supply pins run
horizontally, and VDD! lies mostly in a 38.8 um band beside the pin edge, so
TopMetal1 straps are placed over that band of every macro as well as on the
regular pitch. Static IR drop is within 3% per rail.

RTL freeze
----------

The RTL is frozen at commit 6e7a257. The routed layout built from it met
setup and hold in both modes at every corner in the sign-off's own timing,
and no sign-off item asked for an RTL change. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Spare cells
-----------

A0 carries spare clusters of about 2% of the standard-cell area, placed after
the first global placement on a grid over every row area, channels and the
north street included, so that every standard cell lies within 75 um (between
cell centres, on the routed layout) of a cluster. Small clusters (NAND2, NOR2,
INV, MUX2) serve the channels and the street. Full clusters (adding AND2, XOR2,
A21OI and a scan flop on clk_core) stand on every other lane-band point of the
even grid rows, where they are densest, and beside slot 0 of the write-data
register and the loop's step enable. The routed-layout check fails unless the
full clusters' share of the row area is highest in the lane band. Their inputs
are tied, and they are part of A0's timing and LVS.

B0 respin
---------

B0 changes only metal and vias, and adds no flop and no cell.

Change one nulls the product formed on the DC carrier before it is stored.
Since that product is always at s = 14,336, the change compares the store's
write word index with 3,584 and clears bits [15:0] of that word at the
write-data register's input, whatever the structure's Dx. It takes 29 spare
cells: an 11-gate decode of ``wr_index``, two AND gates that each drive eight
selects, and 16 MUX2 whose tied-low A1 input clears the bit.

Change two ANDs the loop filter's clock-gate enable with the lock flag, in one
spare AND2, so a frame that did not lock leaves the loop state alone and sends
no correction (``corr_update`` takes the same AND). The scan chain keeps the
enable flop's own output. The lock register is
clocked outside the loop filter's gated group and loads with ``res_offset`` at
R+11, and the loop's enable pulses only after ``res_timing_valid``, so the
AND sees the current frame's flag.

Revision C0
-----------

C0 is a full-layer stepping of B0 for a cost-down receiver chip with the same
neighbours. Its RTL is A0's with the B0 patch, so the two B0 changes are
ordinary logic, no spare is consumed and the testbench is B0's. It is placed
and routed from that netlist in a smaller outline, with its own settings
(``flow/settings/c0``), which hold only what differs from A0 and are read after
A0's. A0 and B0 are built exactly as before.

The outline starts at 65% utilization on A0's final cell area and its macros:

  core area = (1,157,600 + 2,260,873) / 0.65 = 5,259,189 um2

A 4:1 core of that area rounds up to 9,556 sites by 304 rows, whose die
(5,316,656 um2) is over the limit of 5,310,000 um2. Since the south band needs
height more than width, the core is 9,351 sites by 310 rows (4,488.48 x
1,171.80 um). With A0's core margins of 4.8 and 3.78 um the die is 4,498.08 x
1,179.36 um, 5,304,856 um2 at a ratio of 3.81. The core is 5,259,601 um2.

The macro field keeps A0's arrangement, eight pair columns of 452.68 um and
six 20 um gaps (3,741.44 um), and the channels keep their 70 um. That leaves
747.04 um for the side regions and the spine. The side regions are sized from
what they hold, so the spine is what remains:

======  ========  ==============  ==============  =================
region  width um  cells um2       row area um2    fill at placement
======  ========  ==============  ==============  =================
west    60.00     8,386           48,000          17.5%
spine   508.48    162,398         421,500         38.5%
east    178.56    53,231          148,500         35.9%
======  ========  ==============  ==============  =================

The cell areas are those of C0's global placement (A0 held 8,381, 162,169 and
53,229 um2 there). A spine left as the remainder of A0's 300 um side regions
would have been 147 um wide, with about 122,000 um2 of rows for 162,400 um2 of
cells.

The east width is 178.56 rather than 180 um so that every macro column stands
where A0 had it against the 60 um pitch of the TopMetal1 straps. With 180 um
the east columns moved 1.44 um against the straps, and a strap's via stack
shut in the ``A_DLY`` pin of bank 11 on the channel side, which the router
could not reach (run 020).

The band takes its height from the street and the ratio alone, since the side
regions sit beside the macro field. The north street carries the write data
and addresses to the channels and needs about 50 um. With it the macros start
at y = 340.20 um and the south band is 333.5 um high, against 386.5 um in A0.
The lane regions take the lower 72% of the band (240.2 um) and are 187.0 um
wide, 44,900 um2 each. A0 put each group's broadcast and peak registers, and
each quarter register, into one lane region, which filled those regions to
44% in A0 and would fill them to about 58% here. C0 spreads each group's
registers by bit over the group's four lanes, and each quarter register over
four lanes of the span it feeds (lanes 2-5, 8-11, 14-17 and 20-23). At global
placement every lane region then lies between 42.8% and 45.7%.

Spare clusters follow A0's rules on C0's own grid: the same two cluster sizes,
full clusters on every other lane-band point of the even grid rows, and small
clusters elsewhere. The B0 changes are logic in C0, so no full clusters stand
beside their flops. C0 has 420 clusters, 2.00% of the standard-cell area, and
every cell lies within 69.1 um of one (run 037's own checks).

C0's repair also buffers every wire longer than 2 mm. ``test_mode`` reaches
the reset bypass in the west region and one in the middle of the strip on a
single net from its port buffer at the east edge, 4.8 mm long, whose far-end
slew the flow's estimate passed and sign-off read at 3.3 ns against the
2.5 ns limit (run 020).

Revision D0
-----------

D0 is C0's speed grade for a premium receiver that must lock sooner. It has
C0's function, outline, pin sides and pin spans, so either drops into the same
slot of the cost-down chip, and its core clock runs at 130 MHz (7.692 ns) at
the slow corner. A full search at 24 lanes takes 54,341 cycles, 418 us against
C0's 453 us. Everything else holds as in A0: the front-end clock, shift at
25 MHz, the uncertainties and 5% OCV, and the port budgets in ns, so the
neighbours keep the time they had and the block gives up the 0.641 ns inside.
The crossing and reset bounds follow the core period, since the constraints
take it from each level's mode table.

D0's RTL is B0's patched RTL, unchanged, synthesized again at 7.692 ns. Its
layout settings are C0's folder, read whole, and D0's own
(``flow/settings/d0``), which place the peak search's registers. Its flow
takes every signal pin from C0's placed layout, so the two abstracts have the
same outline and the same pins. Timed at D0's period, C0's routed layout
failed 337 endpoints (run 023):

=========================================  =========  ===========
path                                       endpoints  worst (ns)
=========================================  =========  ===========
pattern chain into the lane accumulators   93         -0.333
lane magnitude to the group maximum        63         -0.297
configuration inputs into ``u_cfg``        49         -0.178
group maximum to the strip maximum         48         -0.221
group broadcast into the accumulators      37         -0.332
phase estimator into the loop filter       23         -0.291
differential multiplier                    12         -0.176
phase estimator step and scaling           8          -0.304
others                                     4          -0.203
=========================================  =========  ===========

The group stage failed because C0 spreads each group's peak registers over the
group's four lanes, which put ``group_magnitude[76]`` 440 um from its source
lane. D0 places each group's peak registers in the group's two middle lanes
instead, so none lies more than a lane and a half from the lanes it compares.
The strip maximum compares the six group registers across the whole strip, so
its 78 registers stand in lanes 11 and 12, which meet at the core's centre.
With C0's pins, whose places suit C0's placement rather than D0's, the strip
stage, from a group magnitude into the strip register, is D0's worst path at
sign-off, with +0.152 ns (run 037).

The flow repairs at 7.692 ns, and every path above closed with no change to
the RTL and no added cycle. The strip stage did not need the one spare cycle,
the accumulate loop stays one cycle and the lanes hold no new register stage.
The planned RTL changes (the phase estimator's shift select registered
one-hot a cycle ahead and its scaling multiply over two cycles, the loop
step's shifted errors registered, and ``cfg_in_ready`` registered from its
next state) were written and passed the testbench, but no timing report of
D0's own layouts called for them, so D0 does not carry them.

The registers moved to the middle lanes raise those lanes' fill at global
placement to 48.2%, under the 50% bound (run 035). Spares follow C0's rules
on C0's grid.

Revision E0
-----------

E0 is C0's low-power stepping for a receiver that runs from a small supply
budget. It keeps C0's function, outline, pin sides and pins, so it drops into
C0's slot, and its core clock stays at 120 MHz. The power on the workload run
must be at most 70.5 mW, 20% below C0's 88.2 mW.

Nearly all of a flop's power here is its clock. An ungated flop whose data
never moves still draws 5.2 uW, and its share of the leaf buffers adds about
1.5 uW, while a flop behind a closed gate draws almost nothing (run 027). E0
therefore stops the clock of every register group that the function leaves
idle, decided by the group's own load condition and never by what the
workload happens to do. E0's RTL is the patched RTL plus E0's own patch
(``e0/rtl.patch``), which holds only the gate instances (through
``psync_clock_gate``), their enables and a ``scan_en`` input on each module
that gets a gate. Every register keeps its ``always_ff`` body and only its
clock changes, so with every new gate held open E0 is the patched RTL. One-bit
flags and control state stay on the free clock.

=============================================  =====  =====  ===================================  ===============  ==========
gate (count)                                   unit   flops  opens on                             workload cycles  C0 flop mW
=============================================  =====  =====  ===================================  ===============  ==========
``u_diff.u_beat_gate``                         diff   878    a carrier beat (``beat_valid``)      61,464           4.62
``u_diff.u_product_gate``                      diff   114    an operand pair (``operand_valid``)  57,344           0.77
``u_diff.u_packer_gate``                       diff   77     a product (``product_valid``)        57,344           0.44
``u_store.u_write_gate``                       store  64     a store word (``wr_valid``)          28,672           0.43
``gen_bank[*].u_bank.u_din_gate`` (14)         bank   896    a write to its bank                  2,048 each       5.16
``gen_lane[*].u_lane.u_copy_gate`` (24)        lane   1,752  a pass end (``pass_end[1]``)         32               9.92
``u_peak.gen_group[*].u_group_gate`` (6)       peak   450    a cycle later (``pass_end[2]``)      32               2.79
``u_peak.u_strip_gate``                        peak   78     a cycle later (``pass_end[3]``)      32               0.43
``u_peak.u_best_gate``                         peak   81     a new best (``best_update``)         13               0.35
``u_bcast.u_root_gate``                        bcast  64     a read word (``read_valid``)         221,376          0.59
``u_bcast.gen_quarter[*].u_quarter_gate`` (4)  bcast  256    a word in the root (``root_valid``)  221,376          2.32
``u_bcast.gen_group[*].u_group_gate`` (6)      bcast  384    a word in its quarter                221,376          3.00
``u_phase.u_vector_gate``                      phase  72     a result or an iteration             68               0.33
``u_phase.u_timing_gate``                      phase  16     the last iteration (``finished``)    4                0.08
=============================================  =====  =====  ===================================  ===============  ==========

The workload run has 284,570 core cycles. The last column is the power that
those flops drew in C0 (run 027), which is what asked for each gate. The
registers behind each gate are:

===============================  =============================================================================
gate                             registers
===============================  =============================================================================
``u_beat_gate``                  ``history[0..15]``, ``early``, ``late``, ``operand_index``, ``operand_upper``
``u_product_gate``               ``product_i``, ``product_q``, ``product_index``, ``product_upper``
``u_packer_gate``                ``word_low``, ``word_high``, ``wr_index``
``u_write_gate``                 ``bus_data``
``u_din_gate``                   ``din``
``u_copy_gate``                  ``magnitude``, ``sum_i``, ``sum_q``
``u_group_gate`` of ``u_peak``   ``group_magnitude``, ``group_lane``, ``group_i``, ``group_q`` of its group
``u_strip_gate``                 ``strip_magnitude``, ``strip_lane``, ``strip_i``, ``strip_q``
``u_best_gate``                  ``best_offset``, ``result_magnitude``, ``result_i``, ``result_q``
``u_root_gate``                  ``root_data``
``u_quarter_gate``               ``quarter_data`` of its quarter
``u_group_gate`` of ``u_bcast``  ``group_data`` of its group
``u_vector_gate``                ``x``, ``y``, ``angle``, ``step``
``u_timing_gate``                ``res_timing``
===============================  =============================================================================

Some registers stay on the free clock on purpose. The read mux keeps the
ungated tree with its capture registers, since a branch of its own would take
the common clock path from the capture-to-merge hold paths. Each bank's
select, write and address, and the pattern taps' table write port, serve
other work at any time (a gated ``write`` would keep its last 1 into the
search and turn reads into writes). The configuration registers' write
enables come late from ``cfg_in_*``, so synthesis gates them: it adds 21
gates over 152 bits of ``u_cfg`` (run 035). No activity steers synthesis or
the clock tree.

Every gate, from the RTL or from synthesis, is ``sg13g2_slgcp_1``. The scan
step connects every gate's test enable to ``scan_en`` and stops the flow if
one is on another net or if a gate has no test enable, so the chains shift
through all 105 gates. The clock tree keeps C0's slew target and cluster
size, and its saving comes from the subtrees below the gates.

Two kinds of check stand in for a sequential proof at the ports, which cannot
pass because the SRAM inputs are compare points that E0 stops changing on
purpose. A register-paired equivalence proof shows that E0's RTL with every
new gate held open equals the patched RTL. For each gate a property, bound
from E0's own assertion file (``e0/psync_bind_e0.sv``), compares every
register behind it with a shadow that loads as the ungated register would,
in every cycle in which the register's reader takes it (for a bank's data-in
register, in every cycle with its SRAM's select and write high). Each property
was seen failing on an enable that closes a cycle early. The testbench is
B0's, unchanged, and it passes on E0's RTL and netlists.

E0's layout reads C0's settings and then D0's, which place the peak search's
registers at the group centres and the strip centre, and it takes every signal
pin from C0's placed layout. The spare rules are C0's.

E0's power on the workload run is 51.9 mW against C0's 87.0 mW (run 037).
The flops draw 22.6 mW instead of 45.3 mW, the clock tree 9.4 mW instead of
16.2 mW, and the SRAMs 7.9 mW instead of 10.8 mW, since their data inputs no
longer move between writes. The gates themselves draw 0.24 mW.

Revision F0
-----------

F0 is a derivative for a receiver chip whose memory plan takes the kit's
1,024-word instance for the product store. Seven
RM_IHPSG13_1P_1024x64_c2_bm_bist macros (784.48 x 336.46 um) replace the
fourteen 512x64 banks, so the block carries 9 macros instead of 16 and about
254,000 um2 less macro area (2,007,065 against 2,260,869 um2). Everything else
is E0's: the function with E0's clock gates, C0's outline, pin sides and 245
pins, 120 MHz and E0's power goal of at most 70.5 mW on the workload run. F0
must be cycle-exact with E0 at every port.

Memory map
~~~~~~~~~~

Word w of the product store (0 to 7,167, four products a word as before) lies
in bank w / 1,024 at address w mod 1,024. The bank select is
``bus_addr[12:10]`` and the SRAM address ``bus_addr[9:0]``, so bank code 7
never occurs. The capacity stays at 28,672 products, and the product of the
DC carrier stays in word 3,584, which is now bank 3, address 512, bits
[15:0]. The two 512x32 sign tables are unchanged. A single 1024x32 would put a
table load and the search's reads of the other table on one port.

=============================================  ================================  =====  ===============  =============
instance                                       macro                             count  size (um)        use
=============================================  ================================  =====  ===============  =============
``gen_bank[0..6].u_bank.u_sram.u_macro``       RM_IHPSG13_1P_1024x64_c2_bm_bist  7      784.48 x 336.46  product store
``u_pattern.gen_table[0..1].u_table.u_macro``  RM_IHPSG13_1P_512x32_c2_bm_bist   2      416.64 x 191.34  sign tables
=============================================  ================================  =====  ===============  =============

F0's RTL is E0's with F0's patch (``f0/rtl.patch``): the wrapper
``psync_sram_1024x64``, a 3-bit bank parameter with the select on
``bus_addr[12:10]`` and a 10-bit address register in ``psync_bank``, seven
bank instances, and a read mux of four channels. Banks 0 and 1, 2 and 3, 4
and 5 share a channel each, and bank 6 has a channel of its own whose merge
register takes only its capture register. The stages keep their cycles
(capture at R+1, channel merge at R+2, root at R+3), so every result leaves
in the same cycle as in E0.

B0's bank checker in the testbench computes the word as 512 x bank +
``addr[8:0]``. F0 has a testbench patch of its own (``f0/tb.patch``, applied
after B0's) that changes only that checker, to 1,024 x bank + ``addr[9:0]``
over seven banks. With B0's checker F0's ``b0`` run fails on 984 bank-word
mismatches and never sees the DC product cleared (``make f0-tb-probe``).
E0's gate properties take the number of banks from the design.

Floorplan
~~~~~~~~~

F0 keeps C0's outline in sites and rows, its street and lane band, and the
pair columns. A 1024x64 column is 2 x 336.46 + 69.78 = 742.92 um wide. Banks
0 to 3 stand in two columns west of the spine, banks 4 and 5 in one column
east of it, and bank 6 alone in a column with its own channel, followed by
the sign tables. The macro length of 784.48 um sets the field's height exactly
as in C0, so the die cannot shrink at a ratio of 3.8 or more.

Every column is placed by the west edge of its channel, and each channel
starts at one of C0's channel positions modulo the 60 um TopMetal1 strap
pitch. The straps' via stacks then stand where they stood in front of C0's
pins, which routed. In C0's first layout a column moved 1.44 um against that
pitch put a via stack in front of an ``A_DLY`` pin and detailed routing
stopped. The floorplan script stops on a channel at any other offset.

================  ===================  =====================================
column            channel west edge    offset in the strap pitch (as in C0)
================  ===================  =====================================
banks 0 and 1     400.62 um            40.62 um (C0's pair 6)
banks 2 and 3     1,173.42 um          33.42 um (C0's tables)
banks 4 and 5     2,821.74 um          1.74 um (C0's pair 2)
bank 6            3,587.82 um          47.82 um (C0's pair 5)
sign tables       3,873.42 um          33.42 um (C0's tables)
================  ===================  =====================================

The field is about 593 um narrower than C0's, and the regions beside it are
sized by what they hold. The spine is 905.62 um wide and holds the front end,
the differential stage, the store and now the phase estimator, about 187,000
um2 of placed cells at 24.8%. The east region is 358.74 um wide and holds the
register file and the loop filter at 18.1%. The phase estimator sits in the
spine right above the strip maximum that feeds it. In the east region, where
a first trial put it, it drew peak search logic into bank 6's channel and
congested Metal5 over banks 4 to 6.

Over a macro only Metal5 can carry a signal, and it runs east to west, so a
net cannot change its height while it crosses 336 um of macro. F0 therefore
places every register at an SRAM pin (capture, data-in, address and control)
right in front of its pin before legalization, and each merge register
between the capture registers that feed it. The bank bus and the read words
then cross the macros bit by bit at their own pin heights. Without this the
placer gathered the bus and the capture-to-merge wires near the bottom of the
field, and detailed routing left 48 to 63 shorts on Metal5 over banks 4 to 6.

Two more rules keep signals off the macros where they need not cross. The
grid's via stacks to the SRAMs' Metal4 supply pins take Metal5 at every pin's
height, 56% of a macro's height on F0's floorplan and on C0's, so global
routing holds back 60% of Metal5 over every macro and sends the rest of the
traffic through the street and the band. The reset and scan enable trees group
their loads on one side of a macro column and never across one. With the
registers spread along the pin edges, groups across bank 4 had put their
buffers on both sides of it, and the reset's recovery path in shift wound 45
buffers over the macro and back.

The grid is A0's. The 1024x64's 68 VDD! shapes lie within 38.8 um of its pin
edge as the 512x64's do, so every macro gets two band straps over that band,
placed by query, and the floorplan counts the cuts on every supply pin shape
of every macro. The first floorplan had no bare shape, and the fewest cuts on
one VDD! shape were 66.

Read path
~~~~~~~~~

The 1024x64's clock to DOUT is about 0.85 ns longer than the 512x64's at the
slow corner (7.16 to 7.58 ns over the Liberty's tables). At 120 MHz with
250 ps of uncertainty and the scan flop's 0.33 ns setup, the capture path has
about 0.1 ns with ideal clocks, and the rest comes from the tree, which clocks
every SRAM ahead of the flops (0.63 ns before the earliest flop at the slow
corner and 0.27 ns at the fast one). Each capture register stands within 13 um
of its DOUT pin. The capture paths' worst slack is +0.010 ns at placement,
+0.726 ns after the tree and +0.721 ns on the routed layout with the sign-off's
extraction (bank 6 each time, ``make f0-capture``), against E0's +0.934 ns
at placement and +1.666 ns after the tree.

Revision G0
-----------

G0 is F0's next stepping for the same chip, a metal-only respin of F0's routed
database, as B0 was of A0's. Both revisions ship, so F0 stays as released. G0
changes one thing. The tuner's DC spur sits on carrier 16,384, and two stored
products contain that carrier: d[14,336] = X[16,384] conj(X[16,384 + Dx]),
which B0's change one already stores as zero, and d[14,336 - Dx] =
X[16,384 - Dx] conj(X[16,384]), its conjugate partner one pilot spacing below.
G0 stores both as zero for every Dx from 3 to 32. Ports, cycles, latencies,
search time, the loop and its lock behaviour are F0's, and results differ from
F0's only where the second product was on the winning pilot grid.

The change
~~~~~~~~~~

d[14,336 - Dx] lands in word 3,584 - ceil(Dx/4), slot (-Dx) mod 4, so a clear
at the store's write port would need Dx. The DC carrier, on the other hand,
always arrives in the low half of beat 8,192, and a carrier of zero gives zero
in both products after quantization. G0 therefore clears bits [23:0] of
``u_fft_rx``'s beat data output while the beat counter reads 8,192. That output
feeds only ``u_diff``, so the delay line, both late operand selections, E0's
``u_beat_gate`` shadow and the bench's product checker all see the cleared
carrier. The counter equals the beat index except on a restart in capture,
whose beat 0 carries bins 0 and 1, below every stored product. B0's clear at
the write-data register stays.

The clear sits after the beat data register, so the register keeps the
carrier and scan shift data passes unchanged. Every scan data input on the
register's outputs stays on the original nets. Where hold repair put buffers
on a bit's net, a buffer that leads only to scan data inputs stays on the
register, one that leads only into ``u_diff`` moves behind the clear, and the
``u_diff`` loads behind one that leads to both move to the clear one by one.

Cells and wiring
~~~~~~~~~~~~~~~~

The change takes 42 spare cells from 34 clusters and adds no cell
(``g0/spares_used.rst`` lists each with its cluster, place and nets):

=====================  =====  ======================================================
group                  cells  function
=====================  =====  ======================================================
clears                 24     MUX2, A0 on ``beat_data[b]``, A1 on its tie-low net, output into every load of the bit in ``u_diff``
decode                 13     7 NOR2, 4 NAND2 and 2 MUX2 on the 14 ``beat_count`` outputs, low on 8,192
repeaters              2      INV, splitting the 500 um run from the counter to the clears
select drivers         3      INV, eight clears each (the fanout limit is 8)
=====================  =====  ======================================================

The counter's registers stand about 600 um south of the beat data register,
near ``u_diff``'s index logic, so the decode is built there and only its
output travels north. Each clear takes the nearest free MUX2 to its bit's
register and loads, and the spine's small clusters hold one MUX2 each, so the
clears reach out to 412 um. The worst path through the change, from the
counter through the decode and a select into a late operand register, keeps
+0.822 ns of setup at the slow corner (run 037).

Every touched net that F0 had keeps its F0 wire, cut back only from the pins
that left it, and the router adds the new connections. The beat data outputs
run beside the ``fft_*`` input nets for long stretches. Routed anew, they
left them, and the input buffer of ``fft_data[12]`` lost 4.4 fF of load and
its hold into the beat data register 27 ps at the slow corner (run 037). New wires keep three times the minimum spacing on Metal2 to
Metal5, to hold their coupling off the clock branches of the ``fft_*`` input
registers. The ECO stage takes no spare that has another net's wire over a
pin on Metal2 or below, so that no neighbour is freed for the router. It
never frees the ``fft_*`` input nets up to their first registers or the
start-of-symbol register's data input and output, so G0's input paths are
F0's wires. The register's scan data input hangs on ``beat_data[13]``, whose
loads the change moves, so that net is touched.

Checks
~~~~~~

The complete equivalence proof is sequential and pairs no registers, so a
clear at the store's write port or on another counter would also prove equal.
The ECO stage therefore writes each touched net with its driver, and a check
accepts only the 24 beat data nets, the 14 counter nets, the change's own nets
and the tie nets of the clusters it took. The check fails on a report with a
net of another unit, with a protected input net, or without one of the beat
data nets (``make g0-touched-probe``).

Verification
~~~~~~~~~~~~

G0's testbench is F0's with G0's patch. Its store and bank checkers expect
zero in d[14,336] and in d[14,336 - Dx] for the frame's Dx, and a new check
looks at the second product's word and slot. The store image stays as formed,
so it still matches the model's store files, and the runs read the model's G0
results (``g0_exp_*``). In the reference model, revision ``g0`` is B0 with
carrier 16,384 cleared ahead of the products, which gives exactly B0's
products with d[14,336 - Dx] set to zero. Of the held frames, ``a_m96``,
``a_0``, ``b_p16``, ``b_p16_range`` and loop frames 1 and 3 change their
results, since their DC carrier lies on the winning pilot grid.

The held list stays at its 12 runs. G0's own run (``make g0-runs``) searches
one symbol with a DC spur over data and pilot combs three times in a row, at
Dx 32, 5 and 6, with carrier 16,384 on each winning pilot grid, so the zero is
seen at word 3,576 slot 0, word 3,582 slot 3 and word 3,582 slot 2 in turn.
``make g0-tb-probe`` runs F0's bench on G0's RTL and G0's bench on F0's RTL,
and both fail on the store words 3,576 to 3,584 only.
