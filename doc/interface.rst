PSYNC interface
===============

This is what is seen at the ports and in the registers of ``psync``. Every
valid/ready link transfers a word in each cycle in which both valid and ready
are high at the rising edge of its clock. A sender holds valid and data
steady until the word is taken. Pulses are one cycle of their clock.

Ports
-----

======================  ===  =====  =========  ==========================================================
port                    dir  width  clock      function
======================  ===  =====  =========  ==========================================================
``clk_core``            in   1                 core clock, 120 MHz
``rst_core_n``          in   1                 core reset, active low
``clk_fe``              in   1                 front-end clock, 55.296 MHz, asynchronous to clk_core
``rst_fe_n``            in   1                 front-end reset, active low
``fft_valid``           in   1      clk_core   a carrier pair is offered
``fft_ready``           out  1      clk_core   the pair is taken; low only in and just after reset
``fft_sos``             in   1      clk_core   the pair is bins 0 and 1 of a symbol
``fft_data``            in   48     clk_core   bin 2c in [23:0], bin 2c+1 in [47:24], each {Q[11:0], I[11:0]}
``bs_valid``            in   1      clk_core   pulse: bootstrap decoded, once per frame
``bs_structure``        in   8      clk_core   preamble structure code, read with ``bs_valid``
``res_offset_valid``    out  1      clk_core   pulse: a searched frame's result
``res_offset``          out  8      clk_core   winning offset o*, signed carriers, held until the next result
``res_lock``            out  1      clk_core   lock flag of the latest frame, a level
``res_timing_valid``    out  1      clk_core   pulse: fine timing of the same frame
``res_timing``          out  16     clk_core   fine timing, signed quarter samples, held until the next
``cfg_in_valid``        in   1      clk_core   configuration word offered
``cfg_in_ready``        out  1      clk_core   configuration word taken
``cfg_in_first``        in   1      clk_core   the word is a packet header
``cfg_in_data``         in   32     clk_core   configuration word
``cfg_out_valid``       out  1      clk_core   reply word offered
``cfg_out_ready``       in   1      clk_core   reply word taken
``cfg_out_data``        out  32     clk_core   reply word
``fe_corr_valid``       out  1      clk_fe     pulse: new correction words
``fe_freq_corr``        out  24     clk_fe     frequency correction, signed 1/256 carrier
``fe_time_corr``        out  24     clk_fe     timing correction, signed quarter samples
``scan_en``             in   1      both       scan shift enable, also the clock gates' test enable
``test_mode``           in   1                 raw reset ports in place of the synchronizers
``scan_in``             in   16     both       chain inputs, chain 15 in clk_fe
``scan_out``            out  16     both       chain outputs, 0 while ``scan_en`` is low
======================  ===  =====  =========  ==========================================================

In functional mode ``scan_en`` and ``test_mode`` are low. ``res_offset``,
``res_timing`` and the ``fe_*`` words are registered and hold their value
between pulses. All outputs are 0 while their domain is in reset.

Carrier link
------------

``fft_ready`` is high whenever the core is out of reset; it rises within four
clk_core cycles after ``rst_core_n`` is released. Every offered pair is
taken, and pairs that are not part of a capture are dropped. The beat taken
with ``fft_sos`` is beat 0 of a symbol, and the following taken beats are 1,
2, and so on; gaps in ``fft_valid`` are allowed.

=================================================  =====================================================
event                                              outcome
=================================================  =====================================================
``fft_sos`` while armed                            the capture starts with this beat
``fft_sos`` during a capture                       the capture starts again with this beat
``fft_sos`` at any other time                      dropped
beats after the last stored word                   taken and dropped (the search may already run)
``fft_sos`` within 4 cycles of arming              may be dropped; the FFT sends the symbol later
``fft_sos`` after the beat with bin 30,719 + Dx    dropped; the search of the complete symbol goes on
=================================================  =====================================================

The beat that carries bin 30,719 + Dx completes the last stored word, and an
``fft_sos`` on that beat still restarts the capture.

Bootstrap and frames
--------------------

A ``bs_valid`` pulse is taken when no frame is in progress, that is when the
block is idle or armed. Its ``bs_structure`` is compared with the structure
codes of table 0 and table 1; table 0 wins if both match. An unused table
(TABLEn all zero) matches no code. The frame's settings are copied from the
registers when it is armed (see Frame settings).

=====================================  ==================================================================
event                                  outcome
=====================================  ==================================================================
``bs_valid`` while idle                armed with the matching table, or skipped (reason 1) if none matches
``bs_valid`` while armed               armed again: the newer code and settings replace the older,
                                       or skipped (reason 1) if the newer code matches no table
``bs_valid`` in capture or later       ignored; STATUS.bs_ignored is set
``bs_valid`` with search disabled      ignored; STATUS.bs_ignored is set
last stored word written               search starts, or the frame is skipped (reason 2)
=====================================  ==================================================================

The search starts, or the frame is skipped with reason 2, five cycles after
the edge that takes the beat carrying bin 30,719 + Dx. A frame is skipped with
reason 2 when, at that moment, its table is not loaded, a load packet into it
is open (from its header on), or its table is marked changed for the frame
(see Table loads). A load header into the frame's table taken up to four
cycles after that beat therefore still skips the frame, and a ``bs_valid`` in
those four cycles is ignored as one in the capture.
CONTROL.search_enable is read only when ``bs_valid`` arrives, so clearing it
does not stop a frame that is already armed. A skipped frame gives no
``res_offset_valid``, clears ``res_lock``, records the reason in STATUS and
leaves the loop filter alone. The frame ends with the loop step (one cycle
after ``res_timing_valid``) or at the skip, and the block is then idle. A
``bs_valid`` from the cycle after ``res_timing_valid`` on is taken.

Result outputs
--------------

For each searched frame, ``res_offset_valid`` pulses with ``res_offset`` and
``res_lock`` at most 13 cycles after the last read of the final pass, and
``res_timing_valid`` pulses with ``res_timing`` at most 24 cycles after that.
``res_offset_valid`` is high at the edge N + 19 cycles after the edge that
takes the beat carrying bin 30,719 + Dx, where N is the number of read cycles
of all passes (Pass windows in the specification).
``res_lock`` is set when the winning magnitude is at or above the frame's
threshold and is cleared by a skipped frame and by reset.

Configuration packets
---------------------

Every packet starts with a header word, marked by ``cfg_in_first``. The header
holds the opcode in bits [31:28] and the register address or table number in
bits [23:16]; other bits are 0.

==========  ======  ============================  ======================================================
opcode      name    words after the header        action
==========  ======  ============================  ======================================================
1           write   1 (the value)                 register at address [23:16] takes the value
2           read    0                             one reply word on ``cfg_out`` with the register's value
3           load    512 (table words 0 to 511)    sign table [16] is loaded, bits [23:17] are ignored
other       --      --                            the packet is discarded; STATUS.cfg_error is set
==========  ======  ============================  ======================================================

A broken packet is one whose header arrives before its payload is complete.
Its words so far are dropped (a broken load leaves its table unloaded), the
new header is decoded, and STATUS.cfg_error is set. A word without
``cfg_in_first`` where a header is expected is discarded and sets
STATUS.cfg_error. After a core reset the decoder expects a header, so the rest
of a packet that the reset broke is discarded.

``cfg_in_ready`` is low in reset, while a read reply is waiting on
``cfg_out``, and while a table word waits for its table to stop being busy.
It depends on the block's registers only, never on the word offered, so a
header behind a waiting table word waits too. A table is busy only while the
passes of a search read it. A load into that table has its first payload word
taken at once and held in the load register, and the later words wait, so
``cfg_in_ready`` is low from the cycle after that word until the passes end.
A load waits at most one search, about 55,350 cycles at 24 lanes for the
largest structure with the default range.

Each read gives exactly one reply word, in the order of the read headers.
The reply is offered in the cycle after its header is taken and is held on
``cfg_out_data`` with ``cfg_out_valid`` high until ``cfg_out_ready`` takes it.
``cfg_in_ready`` is low while the reply waits, so reads taken back to back
come at most one every two cycles.

Registers
---------

Addresses are register numbers in the header. RW registers take writes; a
write to an RO address, to an unknown address, or of a value outside a field's
range is ignored and sets STATUS.cfg_error. Reads of unknown addresses return
0 and set no error. Reserved bits read as 0.

=======  =============  ======  =============  ===============================================================
address  name           access  reset          fields
=======  =============  ======  =============  ===============================================================
0x00     ID             RO      0x5053LL00     [31:16] 0x5053, [15:8] LANES, [7:0] revision 0
0x01     CONTROL        RW      0x00000003     [0] search_enable, [1] loop_enable
0x02     RANGE          RW      see text       [7:0] o_min (signed), [11:8] passes
0x03     THRESHOLD      RW      0x00010000     [24:0] lock threshold T
0x04     GAINS          RW      0x0004141C     [3:0] product shift S, [7:4] KP_f, [11:8] KI_f,
                                               [15:12] KP_t, [19:16] KI_t, [20] integral enable f,
                                               [21] integral enable t
0x08     TABLE0         RW      0x00000000     [7:0] structure code, [13:8] Dx, [30:16] NoC
0x09     TABLE1         RW      0x00000000     as TABLE0, for table 1
0x0A     TGAIN0         RW      0x00000000     [11:0] timing gain G of table 0
0x0B     TGAIN1         RW      0x00000000     [11:0] timing gain G of table 1
0x10     STATUS         RO/W1C  0x00000000     see below
0x11     RESULT         RO      0x00000000     [7:0] res_offset, [8] res_lock, [31:16] res_timing
0x12     PEAK           RO      0x00000000     [24:0] winning magnitude M(o*)
0x13     FREQ_CORR      RO      0x00000000     [23:0] frequency loop output, sign-extended to 32 bits
0x14     TIME_CORR      RO      0x00000000     [23:0] timing loop output, sign-extended to 32 bits
=======  =============  ======  =============  ===============================================================

RANGE resets to o_min = -96 (0xA0) and passes = 192 / LANES. A RANGE write is
taken only if 1 <= passes, o_min >= -96 and o_min + passes LANES <= 96. A
TABLE write is taken only if 3 <= Dx <= 32, NoC is odd and 3 <= NoC <= 27,649; a
value of all zeros is also taken and marks the table unused. Reset defaults of
GAINS: S = 12, KP_f = 1, KI_f = 4, KP_t = 1, KI_t = 4, both integral enables
clear.

STATUS fields:

=====  ================  =========================================================================================
bit    name              meaning
=====  ================  =========================================================================================
0      lock              ``res_lock``
1      table0_loaded     table 0 holds a complete load since reset
2      table1_loaded     as above, table 1
3      load_active       a table load packet is in progress
4      frame_busy        a frame is armed or in progress
5      last_skipped      the latest frame was skipped, changed only by a skip and by ``res_offset_valid``
7:6    skip_reason       0 none, 1 no table matches, 2 table not loaded or changed, changed as bit 5
8      cfg_error         sticky, a write of 1 clears it
9      bs_ignored        sticky, a write of 1 clears it, set two cycles after the ignored ``bs_valid``
10     cdc_pending       a correction transfer to clk_fe is in flight or waiting
31:16  frames            count of searched frames, modulo 65,536, counted at ``res_offset_valid``
=====  ================  =========================================================================================

A STATUS write clears bits 8 and 9 where its value holds a 1, ignores every
other bit and sets no error. Because bs_ignored is set two cycles after the
``bs_valid`` that it reports, a write whose value word is taken up to two
cycles after that ``bs_valid`` leaves the bit set. A skip sets last_skipped
and writes its reason to skip_reason, ``res_offset_valid`` clears both, and
they keep their value while a frame is armed or running. A read shows the skip
from the third cycle after its ``bs_valid`` (reason 1) or from the seventh
cycle after the edge that takes the beat carrying bin 30,719 + Dx (reason 2).
A read returns frame_busy as 1 from the second cycle after the arming
``bs_valid`` up to the cycle in which the frame ends. A read in the cycle of ``res_offset_valid`` returns the old
frame count. cdc_pending is set from the third cycle after the
``res_timing_valid`` of a loop step that updates the words, and it stays set
until the core has seen the acknowledge fall.

Frame settings
--------------

When a frame is armed, the block copies RANGE, THRESHOLD, GAINS and the
matching table's TABLEn and TGAINn into frame registers, and uses only these
until the frame ends. The copy holds every register write whose value word is
taken no later than the cycle after ``bs_valid``, and a later write takes
effect from the next frame. ``bs_structure`` is compared with the structure
codes, and CONTROL.search_enable is read, as written up to the cycle of
``bs_valid``. CONTROL.loop_enable is read in the cycle of ``res_timing_valid``,
one cycle before the loop step, so a CONTROL write taken one cycle earlier
applies to the frame's loop step and one taken in the cycle of
``res_timing_valid`` applies from the next frame.

Table loads
-----------

A load packet writes words 0 to 511 of its table in order, one macro write
per accepted word. The first payload word clears the table's loaded bit as it
is taken. The loaded bit is set one cycle after the last word is taken, so a
STATUS read taken in the cycle after the last word still shows the table not
loaded. A load packet broken before its first payload word leaves the loaded
bit as it was. Reserved bits of headers and register values are ignored.

Every payload word taken from the cycle of a ``bs_valid`` on marks its table
changed for the frame that this ``bs_valid`` arms. This holds for both tables,
and a frame whose table is marked changed when its search would start is
skipped (reason 2). A load that started and finished before the cycle of
``bs_valid`` does not skip the frame.

Ordering where requests meet
----------------------------

================================================  ==========================================================================================
requests on one resource                          outcome
================================================  ==========================================================================================
load into a table that a search is reading        its first payload word is taken and held, the later words wait until the passes end
load into the other table during a search         proceeds at once
load into the armed frame's table before search   proceeds; the frame is skipped (reason 2)
load in progress when the frame's search starts   the frame is skipped (reason 2); the load proceeds
``bs_valid`` and a load header in one cycle       the frame is armed, and the load's words mark its table changed for that frame
register write during a frame                     applies from the next frame
register read in the cycle of a loop update       returns the value before the update
RESULT read in the cycle of ``res_offset_valid``  returns the previous result
update while a correction transfer is in flight   the newest words wait and are sent after it; older waiting words are lost
STATUS write of 1 in the cycle a sticky bit sets  the bit stays set
================================================  ==========================================================================================

Correction handshake
--------------------

After each loop update the new words are loaded into the core-side holding
register, unless a transfer is in flight, in which case they wait in the
loop's output registers and the newest are taken when the transfer ends. The
core raises the request. When the synchronized request rises, clk_fe captures
the words, drives them on ``fe_freq_corr`` and ``fe_time_corr`` and pulses
``fe_corr_valid``. The acknowledge rises one clk_fe cycle later, at the edge
where the front end takes the pulse and the words. The core drops the request
on the synchronized acknowledge, and clk_fe drops the acknowledge on the
synchronized low request.

``fe_corr_valid`` is registered at the third clk_fe edge after the request
rises, and the acknowledge at the fourth. The core drops the request at the
third clk_core edge after that, clk_fe drops the acknowledge at the third
clk_fe edge after the request falls, and the core sees it low two clk_core
edges later. A transfer thus takes 7 clk_fe and 5 clk_core edges, about 115
to 170 ns. ``fe_corr_valid`` pulses once per transfer, or twice after a
front-end reset (see Resets), and the words it shows are always one complete
pair from a single loop update.

Resets
------

======================  ==========================================================================  ==================
reset                   clears                                                                      minimum length
======================  ==========================================================================  ==================
``rst_core_n`` alone    every clk_core register but the correction holding register: frame state,   3 clk_core cycles
                        registers to their defaults, loaded bits, loop state, results, the          (25 ns)
                        request. The SRAM contents stay. clk_fe keeps its outputs.
``rst_fe_n`` alone      the clk_fe registers: ``fe_*`` outputs to 0 and the acknowledge. The core   3 clk_fe cycles
                        keeps its state, and a transfer in flight is settled as described below.    (54.3 ns)
both                    both of the above                                                           both lengths
======================  ==========================================================================  ==================

A reset is asserted asynchronously, so every register of its domain is cleared
at once, and released through its synchronizer two cycles of its own clock
after the port rises. While ``rst_core_n`` is low and until the synchronizer
releases, ``fft_ready`` and ``cfg_in_ready`` are low and no word is taken.
The core side of the handshake treats the acknowledge as high until its
synchronizer has seen the real value, so after a core reset it waits for the
front end to drop a stale acknowledge before it raises a new request. A core
reset in the middle of a transfer therefore delivers either the old or the new
words to clk_fe, never a mix, and at most one transfer is lost.

Because the acknowledge rises only at the clk_fe edge that takes the pulse, a
front-end reset either cuts ``fe_corr_valid`` and the acknowledge together or
falls after the front end has taken the words. In the first case the request
is still high at the release, and the transfer is repeated. In the second, a
reset that falls before the core has seen the acknowledge sends the same words
once more after the release, so ``fe_corr_valid`` pulses twice for one update,
both times with the same words. A reset that falls later leaves the transfer
to complete.
