Run 031: revision F0, seven 1024x64 banks in C0's outline
=========================================================

F0 is E0 with the product store in seven RM_IHPSG13_1P_1024x64_c2_bm_bist
macros. Its RTL is E0's with ``f0/rtl.patch``, its bench B0's with
``f0/tb.patch``, and its layout reads C0's and D0's settings and then its own
(``flow/settings/f0``). Six trials decided the layout. Each was built to GDS
in a folder of its own and read at placement, at global route and, where it
routed, with ``--only`` runs of the sign-off.

Function
--------

F0's synthesis gives 51,718 cells (sign-off count) against E0's 53,704, with
9 macros. The held bench with F0's checker patch passes all 12 runs on F0's
RTL (``make bench-f0-bind``, E0's gate properties bound), and the long
loop-limit run passes. The sign-off's function checks on F0's RTL gave lines
99.7% (734 of 736), branches 98.3% (349 of 355), and mutants 27 of 30 (90%)
and 17 of 20 control (85%).

With B0's own bank checker, F0's ``b0`` run fails on 984 bank-word
mismatches (the first: bank 3, address 499, word 2,035) and never sees the DC
product cleared (``make f0-tb-probe``). ``make f0-compare`` runs every bench
run on E0's RTL and on F0's with the same seed and the port monitor bound;
all 12 runs were equal at every port on every edge of either clock, about
3.9 million edges. Its probe fails on a trace with one output bit flipped, a
cut line, a dropped line and five other bad inputs, and a test change of
F0's RTL that the bench misses (``cfg_out_data`` cleared after each reply)
failed the comparison at edge 26.

Trials
------

=====  ===============================================  ===============  ==================  ===============  =========
trial  change                                           congested edges  detailed route      setup, slow      hold, fast
=====  ===============================================  ===============  ==================  ===============  =========
1      C0's channel offsets, phase estimator east       132              clean               +0.298 ns        +0.068 ns
2      capture registers at their DOUT pins             117              63 shorts, Metal5
3      phase estimator in the spine, east columns       25               48 shorts, Metal5
       120 um further east
4      every SRAM-pin register at its pin, merge        14               clean               +0.036 ns        +0.086 ns
       registers between their capture registers
5      reset and scan enable trees cut at macros        17               71 shorts, Metal5
6      Metal5 over the macros held back 60%             (held back)      clean               +0.512 ns        +0.046 ns
=====  ===============================================  ===============  ==================  ===============  =========

The congested edges are those that global routing found over its adjusted
capacity after repair. Timing is the sign-off's worst slack over both modes
(``--only`` runs into ``build/signoff/f0_t1``, ``f0_t4`` and ``f0_t6``).

Trial 1 routed clean and met timing, but its capture registers stood up to
100 um from their DOUT pins, as E0's do. Trial 2 placed them at their pins,
and detailed routing left 63 shorts on Metal5 over banks 4 to 6. The nets in
them ran from the store at the spine's east edge to peak search logic that
the placer had put into bank 6's channel, pulled there by the phase
estimator in the east region. Trial 3 moved the phase estimator into the
spine above the strip maximum that feeds it and gave the spine the 120 um
that the east region did not need (congested edges 117 to 25), but 48 shorts
remained. Their nets were the bank bus and the capture-to-merge wires: the
placer had gathered them near the bottom of the field and the merge
registers in the spine.

Over a macro only Metal5 can carry a signal, and it runs east to west, so a
net keeps its height while it crosses 336 um of macro. Trial 4 placed every
register at an SRAM pin right in front of its pin, and each merge register
between its capture registers, so that the bus and the read words cross bit
by bit at their pins' heights. It routed clean, but the sign-off read only
+0.036 ns in shift: the reset's recovery path from ``rst_core_n`` wound 45
buffers over bank 4 and back, because the reset tree grouped registers on
both sides of the macro. Trial 5 cut the reset and scan enable trees at the
macro columns and routed with 71 shorts again (in trial 6, which keeps this, the
shift path has +0.806 ns).

The grid's via stacks to the SRAMs' Metal4 supply pins take Metal5 at every
pin's height. Counted on the floorplan, they block 56% of each macro's
height, on F0 and on C0 alike, while global routing counted that Metal5 as
free. Trial 6 holds back 60% of Metal5 over every macro in global routing,
so the excess goes through the street and the band. It routed clean and met
timing with the best setup of all trials.

Trial 6 is F0's layout. Its picture is ``runs/031-f0-final.png``.

Floorplan, grid and pin access
------------------------------

Every channel starts at one of C0's channel positions modulo the 60 um
TopMetal1 pitch (specification, Revision F0), and the floorplan stops on
any other offset: ``make f0-offset-probe`` moves bank 6's channel 1.44 um and
the floorplan stops with ``the channel of bank 6 starts at 3586.38, 46.38 um
into the strap pitch``. The first floorplan counted the Metal4 to Metal5 cuts
on every supply pin shape of every macro: no shape was bare, and the fewest
cuts on one VDD! shape were 66.

We also ran the router's own pin access on the floorplan with the grid
built: it found an access point on all 2,808 signal pins of the 9 macros,
``A_ADDR[9]`` included. It found them as well on C0's floorplan with the
east columns 1.44 um off, which stopped C0's first detailed routing, and on
F0's with ``A_ADDR[9]`` of bank 0 buried under obstructions, because it works
on one instance of each master and orientation. It cannot fail on the fault
it was meant for, so it is not one of F0's checks. Detailed routing of
trials 1, 4 and 6 met no pin without access.

Read path and channels
----------------------

=================================  ============  ============
capture paths, worst slack         E0            F0
=================================  ============  ============
at placement (ideal clocks)        +0.934 ns     +0.010 ns
after the tree                     +1.666 ns     +0.726 ns
routed, sign-off extraction                      +0.721 ns
register to DOUT pin, farthest     99.2 um       13.0 um
=================================  ============  ============

Bank 6 holds the worst capture path in every stage (``make f0-capture``;
the distance runs from the pin shape to the register's outline, and E0's was
read the same way on its tree database).
Every SRAM is clocked 0.63 ns (slow) and 0.27 ns (fast) before the earliest
flop (``scripts/clock_report.tcl`` on the sign-off's parasitics).

Hold buffers in the channels (``make channel-cells``) were 384 after the tree
against E0's 92, since the data-in and address registers now stand right at
their pins, and 1,180 in the final layout against E0's 2,041.

Sign-off figures
----------------

Trial 6 was recorded (``signoff run signoff/psync_f0.toml --record`` with the
checks that hold record figures), which wrote F0's rows of
``runs/signoff.csv``:

::

  figures: bench_search_cycles=54341 synth_cells=51718 die_area_um2=5.3049e+06
    cell_area_um2=1.0475e+06 wire_length_um=5.5623e+06 power_mw=52.138
    setup_slack_ns=0.51237 hold_slack_ns=0.046454 search_cycles_six_passes=40756

The worst hold path at the fast corner is the ``fft_sos`` input into
``u_fft_rx.beat_sos`` (+0.046 ns), an input port budget path. Power by unit
against E0 (``scripts/power_report.py build/signoff/e0_record
build/signoff/f0_record``):

=====================  ==========  ==========
part                   E0          F0
=====================  ==========  ==========
bank SRAMs             7.705 mW    9.577 mW
bank registers, logic  1.770 mW    1.174 mW
read mux               2.557 mW    1.640 mW
clock tree             10.707 mW   9.766 mW
total                  52.647 mW   52.138 mW
=====================  ==========  ==========

The complete proof of F0's final netlist against F0's RTL closed all 2,638
compare points (``make f0-equiv``). F0's floorplan, scan and spare rules pass
on the final layout (spares 2.17% of the cell area, farthest cell 70.9 um),
every chain of the final netlist shifts, all 102 clock gates of the placed
database have their test enable on ``scan_en``, and the region fill at
placement is at most 48.2% in the lanes, 24.8% in the spine and 18.1% in the
east region.

Input hold
----------

F0's thinnest hold, +0.046 ns at the fast corner on ``fft_sos`` into
``u_fft_rx.beat_sos``, comes from a shorter data path, not from the clock.
Read at the fast corner in func, on each revision's sign-off parasitics and
final DEF (``scripts/input_hold.tcl``, written later for G0's comparison):

=======================================  ==============  ==============
item                                     E0              F0
=======================================  ==============  ==============
register, distance from the pin          338 um          180 um
input buffer and its load                buf_1, 40 fF    buf_1, 20 fF
hold cell on the path                    one delay cell  none
data path after the budget's edge        0.158 ns        0.066 ns
register clock arrival (tree levels)     0.936 ns (11)   0.960 ns (13)
library hold time                        -0.093 ns       -0.100 ns
slack                                    +0.123 ns       +0.046 ns
=======================================  ==============  ==============

The data path is 0.091 ns shorter in F0. About 0.065 ns of that is E0's hold
cell, which F0's repair did not add: before F0's ECO the path read +0.056 ns on
the flow's own extraction, above its 0.05 ns repair margin, and +0.046 ns on
the sign-off's. The rest comes from the floorplan, which put the register 179
um from its pin instead of 338 um, so the input buffer drives half the load.
The later clock at the register (+0.024 ns) is matched by the later clock of
the port budget's reference register (+0.031 ns). Every ``fft_*`` endpoint is
0.045 to 0.174 ns thinner than in E0. E0 has delay cells on 21 of its 50
``fft_*`` inputs and F0 on none, and ``fft_sos``, ``fft_valid`` and
``fft_data`` bits 2, 13, 20, 26, 29, 30, 33, 36 and 44 carry no hold cell at
all. A full-layer stepping can act on it by repairing input hold with a
margin read on the sign-off's extraction, or by placing the input registers
back towards E0's distance. G0, a metal-only respin, inherits it.

Survivors of E0 and F0
----------------------

The sign-off's mutant check caught 26 of 30 and 17 of 20 control mutants on
E0's RTL, and 27 of 30 (one proved equivalent) and 17 of 20 on F0's. The four
survivor proofs of ``tests/formal/mutant_proofs.py`` now take a level's RTL
(``--rtl-dir``), hold ``scan_en`` low on every gated unit and model the clock
gate cell. All four pass by induction on E0's and on F0's RTL
(``make e0-mutant-proofs``, ``make f0-mutant-proofs``), with every edit of
A0's mutants matching once. With ``test_mode`` left free, two of them fail on
E0 as on A0, and ``make mutant-proofs-gate-probe`` shuts the mutant's write
gate for odd words and sees the pass counter's proof fail at step 7, so the
registers behind gates are compared.

============  ==================================================  ==========================================  ================================
E0 / F0       survivor                                            covered by                                  seen failing on the mutant
============  ==================================================  ==========================================  ================================
6 / 6         bit 16 of the timing integrator's limit inverted    the long loop-limit run                     25 errors, E0 and F0
31 / 31       TABLE0 write strobe's value term stuck at 1         property ``register_write``                 71,905 messages, E0 and F0
33 / --       lane 12 ``abs_q[9]`` stuck at 0                     property ``magnitude_sum``                  67 messages
94 / 94       ``passes_left`` without reset                       proof ``store_passes_left``                 proof passes
98 / 97       ``state == CAPTURE`` stuck at 1 in ``capture_end``  proof ``fft_rx_capture_end``                proof passes
105 / 103     request synchronizer output without reset          proof ``sync2_q``                           proof passes
28 / 28       lane 20 ``acc_i[21]`` stuck at 0                    listed, not covered                         bench passes on it
============  ==================================================  ==========================================  ================================

The two properties stand in E0's assertion file, which F0's bench binds too,
and the probes write each survivor into a copy of the level's RTL and run the
level's bench with its bound checks (``make e0-survivor-probes``, 4 of 4, and
``make f0-survivor-probes``, 3 of 3). Survivor 28 is listed. A lane sum is
bounded by 9,216 pairs x 127 = 1,170,432, below 2^21, so a sum that is not
negative never sets bit 21 (PSYNC specification, Correlation). This rests on
that bound, not on a proof; the largest lane sum seen in E0's bench was
811,187. Survivor 6 is caught only by the long run in ``make signoff``, not by
CI's 12 runs, and the properties are checked in simulation only.

What was not run here: F0's whole sign-off and the kit's extra DRC rules
(runs 033 and 034).
