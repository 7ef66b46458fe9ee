Run 027: where C0's power goes, the starting record of E0
=========================================================

E0 is to bring C0's power on the workload run from 88.2 mW to at most
70.5 mW by clock gating. This run takes C0's power apart by unit and by kind
of cell, and measures how often each unit's registers have work to do. The
source is C0's release layout (release 1.2, GDS digest ``8c3a98491487...``),
read by the power check of sign-off:

::

  signoff run signoff/psync_c0.toml --only power --out build/signoff/c0_power -j 4 -v

The sign-off's copy of the final DEF is byte-identical to
``build/psync_c0/final.def``, and ``scripts/gds_digest.py`` gives the release
digest for ``build/psync_c0/final.gds``. The check passed with release 1.2's
figure:

::

  PASS  power        4 of 4 items passed, 345 s
          pass annotated: 100 % (at least 95), of 237071 pins
          pass total: 88.22 mW on the run test=workload, mode func, corner typ_1p20V_25C
          note: activity comes from a run without cell delays, so glitch power is left out

The activity comes from the bench's workload run on C0's final netlist, with
284,570 core cycles, four frames of eight passes and four results. The
sign-off groups the 88.225 mW as clock 17.169, sequential 45.291,
combinational 14.967 and macros 10.798 mW.

The tables below were written by ``scripts/power_report.py`` from that folder.
Column headers and some row names were shortened, and the table by kind sums
some of the script's rows, as noted there.

::

  python3 scripts/power_report.py build/signoff/c0_power --out build/power_c0/tables.rst

The script reads the check's per-instance table (internal, switching and
leakage power of every cell), the run's final netlist and libraries, and the
activity that the check annotated. Every power figure is a sum of the
sign-off's per-instance figures, and only the grouping is the script's own. It traces
the clock tree through the netlist from ``clk_core`` and ``clk_fe``, and it
splits the lanes, the banks and the peak search into parts. Flops go to a part
by register name, and logic goes to the part whose flops it feeds, following
each flop's inputs back to the first flop. The script fails on a missing file,
a line it cannot read, a cell it cannot place, a flop that no traced tree
reaches, or a table that does not add up to the report's total within
0.01 mW. It was seen to fail on copies of this folder with ``report.json``
removed, the total changed to 80 mW, a short line and a non-number in the
instance table, one instance removed, a repair buffer renamed, one activity
line removed and one SRAM library removed or cut short. Given E0's folder as
a second argument, it prints both runs side by side with the change in each
row.

By unit
-------

A unit row holds every cell under the unit's instance path. The 22 clock
gates are counted with the clock tree, and the repair and hold buffers, which
the flow places at the top level, have rows of their own. The rows of
``gen_bank[*].u_bank``, ``gen_lane[*].u_lane`` and ``u_peak`` are the sums of
the part rows below them.

==============================================  ======  =========  ========  ========  ========  ======
unit or part                                    flops   flops mW   SRAM mW   other mW  total mW  share
==============================================  ======  =========  ========  ========  ========  ======
``u_fft_rx``                                    82      0.607      0.000     0.001     0.608     0.7%
``u_diff``                                      1,072   5.845      0.000     1.886     7.730     8.8%
``u_store``                                     151     0.852      0.000     0.023     0.874     1.0%
``gen_bank[*].u_bank``                          1,974   6.702      10.564    0.004     17.269    19.6%
bank data-in registers                          896     5.156      0.000     0.000     5.156     5.8%
bank address and control registers              154     0.864      0.000     0.000     0.864     1.0%
bank capture registers                          896     0.537      0.000     0.000     0.537     0.6%
bank read flags                                 28      0.145      0.000     0.003     0.148     0.2%
bank SRAMs                                      0       0.000      10.564    0.000     10.564    12.0%
bank logic outside the parts                    0       0.000      0.000     0.000     0.000     0.0%
``u_rdmux``                                     448     2.488      0.000     0.098     2.585     2.9%
``u_bcast``                                     730     6.040      0.000     0.221     6.261     7.1%
``u_pattern``                                   229     1.243      0.235     0.066     1.544     1.7%
``gen_lane[*].u_lane``                          2,904   15.027     0.000     5.845     20.872    23.7%
lane accumulators                               1,152   5.103      0.000     5.201     10.303    11.7%
lane copies                                     1,752   9.924      0.000     0.638     10.562    12.0%
lane logic of both parts                        0       0.000      0.000     0.001     0.001     0.0%
lane logic outside the parts                    0       0.000      0.000     0.006     0.006     0.0%
``u_peak``                                      639     3.715      0.000     0.524     4.239     4.8%
peak group stage                                450     2.794      0.000     0.426     3.220     3.6%
peak strip stage                                78      0.431      0.000     0.095     0.526     0.6%
peak best over passes                           90      0.389      0.000     0.003     0.392     0.4%
peak rest                                       21      0.101      0.000     0.000     0.101     0.1%
peak logic of several parts                     0       0.000      0.000     0.000     0.000     0.0%
``u_phase``                                     91      0.423      0.000     0.000     0.424     0.5%
``u_loop``                                      99      0.016      0.000     0.000     0.016     0.0%
``u_cdc``                                       104     0.368      0.000     0.000     0.368     0.4%
``u_cfg``                                       389     1.744      0.000     0.000     1.744     2.0%
clock tree                                      0       0.000      0.000     17.169    17.169    19.5%
spares                                          38      0.207      0.000     0.000     0.208     0.2%
repair buffers                                  0       0.000      0.000     5.738     5.738     6.5%
hold buffers                                    0       0.000      0.000     0.399     0.399     0.5%
the rest                                        4       0.015      0.000     0.162     0.177     0.2%
total                                           8,954   45.291     10.798    32.135    88.225    100.0%
==============================================  ======  =========  ========  ========  ========  ======

The lane copies are ``magnitude``, ``sum_i`` and ``sum_q``, the accumulators
``acc_i`` and ``acc_q``. The peak's best-over-passes part is ``first_pass``,
``pass_base``, ``best_offset``, ``result_magnitude``, ``result_i`` and
``result_q``, and its rest the pass-end and search-end flags and the result
registers. Logic of both parts is 45 inverters on the accumulators' outputs,
which feed the accumulate and the magnitude alike, and the peak's logic of
several parts is 19 inverters on ``result_magnitude``. The rest holds the two
reset synchronizers (4 flops, 0.015 mW), the port buffers (0.063 mW), the 601
``remap`` cells of repair (0.096 mW), the top level's own logic and scan-out
gates (0.002 mW), the reset and scan-enable trees and the physical cells.

The repair buffers switch with the nets they drive. Traced back through each
buffer chain to the first cell that is no buffer, 3.187 of their 5.738 mW sit
on nets of the broadcast registers, 0.712 mW on the lane accumulators' nets,
0.683 mW on the peak's group and strip stages and 0.541 mW on the store's. Of
the 0.399 mW of hold buffers, 0.385 mW sit on the bank data-in registers'
nets to the SRAM inputs.

By kind
-------

=================================  =======  ===========  ============  ==========  ========
kind                               cells    internal mW  switching mW  leakage uW  total mW
=================================  =======  ===========  ============  ==========  ========
flops                              8,916    41.394       3.684         6.3         45.084
spare flops                        38       0.207        0.000         0.0         0.207
clk_core tree above the gates      1,099    6.901        8.032         0.5         14.934
buffers below the gates            376      1.007        1.067         0.2         2.074
clock gates                        22       0.049        0.011         0.0         0.060
clk_fe tree                        9        0.068        0.033         0.0         0.101
SRAMs                              16       10.768       0.024         5.9         10.798
logic                              44,214   3.335        5.328         5.1         8.667
top-level and repair logic         708      0.041        0.057         0.1         0.098
spare logic                        2,252    0.000        0.000         0.2         0.000
repair buffers                     9,263    0.590        5.147         1.2         5.738
hold buffers                       1,999    0.287        0.112         0.3         0.399
port buffers                       240      0.035        0.029         0.0         0.063
reset and scan-enable trees        1,278    0.000        0.000         0.4         0.000
=================================  =======  ===========  ============  ==========  ========

The script gives the tree and the small logic rows in more lines, which are
summed here. A flop's internal power includes its clock pin, and a clock
buffer's switching power includes its net, the wire and the clock pins it
drives. Leakage is 20.3 uW in all.

Clock tree by level
~~~~~~~~~~~~~~~~~~~

Levels count from ``clk_core``, so the root buffer is level 1. A leaf buffer
drives no further buffer. Below a gate, the levels count from the gate. The
subtree of the table load gate is two levels deep, the others three.

===============================  =======  ===========  ============  ========
clk_core buffers                 cells    internal mW  switching mW  total mW
===============================  =======  ===========  ============  ========
level 1                          1        0.018        0.016         0.034
level 2                          1        0.018        0.032         0.050
level 3                          2        0.035        0.049         0.085
level 4                          4        0.071        0.112         0.183
level 5                          8        0.133        0.186         0.319
level 6                          13       0.198        0.320         0.518
level 7                          41       0.429        0.415         0.844
level 8                          142      0.674        1.423         2.097
level 9                          15       0.073        0.162         0.235
leaf, level 5                    11       0.065        0.024         0.088
leaf, level 6                    12       0.092        0.044         0.136
leaf, level 7                    1        0.002        0.003         0.005
leaf, level 9                    767      4.614        4.729         9.343
leaf, level 10                   81       0.479        0.517         0.996
below the bank capture gates     158      0.064        0.063         0.127
below the lane group gates       194      0.943        1.004         1.947
below the loop filter gate       17       0.000        0.000         0.000
below the table load gate        7        0.000        0.000         0.000
===============================  =======  ===========  ============  ========

The leaves of levels 9 and 10 clock 6,714 flops. The leaves of level 5 clock
the 14 product store SRAMs, those of level 6 clock 15 of the clock gates and
the one of level 7 clocks the two sign tables, so the macros and the gates
are clocked early, as the layout intends. The other seven gates hang on
level-6 buffers that also drive the next level. The tree builder names 875
buffers as leaf buffers (10.702 mW), but three of them (``clkbuf_leaf_14``,
``_17`` and ``_24``) also drive further buffers, so the structural count is
872 (10.569 mW).

Flops and their clock
~~~~~~~~~~~~~~~~~~~~~

=======================================  ======  =======  ===========  ============  ==================
flops clocked by                         flops   clocked  internal mW  switching mW  internal uW a flop
=======================================  ======  =======  ===========  ============  ==================
``clk_core``, no gate                    6,714   100.00%  36.322       3.203         5.410
of these, D and Q never toggle           650     100.00%  3.387        0.000         5.211
bank capture gates                       896     5.56%    0.508        0.028         0.567
lane group accumulator gates             1,152   77.79%   4.649        0.453         4.036
loop filter gate                         96      0.00%    0.000        0.000         0.000
table load gate                          42      0.36%    0.001        0.000         0.021
``clk_fe``                               54      100.00%  0.121        0.000         2.245
of these, D and Q never toggle           32      100.00%  0.077        0.000         2.393
=======================================  ======  =======  ===========  ============  ==================

"Clocked" is the share of cycles in which the flops' clock pin toggles, from
the annotated activity. An ungated flop whose D and Q never toggle still draws
5.211 uW, against 5.410 uW for the average ungated flop, so about 96% of a
flop's internal power is its clock and its data hardly count. The leaf buffers
of levels 9 and 10 add 10.339 mW over their 6,714 flops, about 1.54 uW a
flop. A flop behind a gate pays in proportion to its enable: 0.567 uW at
5.56% and 4.036 uW at 77.79%. A clock gate draws 2.7 uW on average.

Idle shares
-----------

The share of cycles in which each unit's registers have work comes from the
bench's workload run on the patched RTL (C0's function). A counting module
(``scripts/idle_monitor.sv``) is bound into each unit beside B0's bound
assertions, and ``make idle-shares`` runs it and prints the counts:

::

  make idle-shares
  test=workload            PASS   6.4 s  4 results, checked 28672 store words, 4 DC products,
                                         28672 diff words, 4 loop steps, 4 search times

The module writes its counts to a file, because the bench's verdict reads
the log's last line. It counted 284,571 rising edges of the core clock,
against the bench's 284,570 cycles, and the shares below are taken of
284,570.

=============  =====================================================  =======================  ========
unit           condition                                              cycles                   share
=============  =====================================================  =======================  ========
``u_fft_rx``   frame state ``IDLE`` / ``ARMED``                        1,567 / 36               0.6%
``u_fft_rx``   frame state ``CAPTURE``                                 61,460                   21.6%
``u_fft_rx``   frame state ``SEARCH``                                  221,508                  77.8%
``u_fft_rx``   carrier beat taken (input registers)                    283,408                  99.6%
``u_diff``     ``beat_valid`` (delay line)                             61,464                   21.6%
``u_diff``     ``operand_valid``                                       57,344                   20.2%
``u_store``    ``bus_write``                                           28,672                   10.1%
``u_store``    ``bus_read``, ``read_valid`` (search passes)            221,376                  77.8%
bank           ``select``, banks 1 to 12 / 0 and 13                    18,432 / 14,432          6.5% / 5.1%
bank           ``select`` with ``write``, each bank                    2,048                    0.72%
bank           ``read_pending`` (capture gate open)                    16,384 / 12,384          5.8% / 4.4%
``u_rdmux``    either bank of a pair valid, pairs 1 to 5 / 0 and 6     32,768 / 28,768          11.5% / 10.1%
``u_bcast``    root, quarter and group valid                           221,376                  77.8%
``u_pattern``  ``word_valid`` / table word taken                       221,376 / 1,024          77.8% / 0.36%
lanes          accumulator gate enable (``group_valid``)               221,376                  77.8%
``u_peak``     each ``pass_end`` bit / any of them                     32 / 160                 0.011% / 0.056%
``u_peak``     best replaced / ``result_valid``                        13 / 4
``u_phase``    ``result_valid``, ``rotating``, ``finished``            76                       0.027%
               or ``res_timing_valid``
``u_loop``     ``loop_step``                                           4
``u_cfg``      configuration word taken / table payload word           1,075 / 1,024            0.38% / 0.36%
``u_cfg``      ``frame_arm``                                           4
``u_cdc``      ``transfer_pending`` / ``corr_update``                  76 / 4                   0.027%
=============  =====================================================  =======================  ========

The pair figures of ``u_rdmux`` are sums of its two banks' ``read_valid``
counts, since one bank is read at a time. The single-bit registers agree with
the activity that the power check annotated from C0's netlist, taken as the
share of time high times 284,570: ``u_store.bus_read`` and
``u_bcast.root_valid`` 221,375.5, ``u_store.bus_write`` 28,671.9,
``u_diff.operand_valid`` 57,344.0, ``u_peak.pass_end[4]`` 32.0,
``u_phase.rotating`` 64.0, ``u_cfg.load_valid`` 1,024.0,
``u_loop.corr_update`` 4.0, and ``read_pending`` of banks 0 and 3 12,384.0 and
16,383.9. The two bits of the frame state give 221,543.4 and 282,967.3 cycles
high, which are ``ARMED`` plus ``SEARCH`` (221,544) and ``CAPTURE`` plus
``SEARCH`` (282,968).

What the figures say for gating
-------------------------------

E0 has to save 17.7 mW. Flops draw 45.3 mW, and 36.3 mW of that is the
internal power of the 6,714 flops on the ungated clock, which is nearly all
clock. Most of them load on a small share of the cycles:

==================================  ======  ========  ================================  ========  ==============
registers                           flops   flops mW  cycles with work                  idle      mW x idle
==================================  ======  ========  ================================  ========  ==============
lane copies                         1,752   9.924     32 (last word of a pass)          99.99%    9.923
peak group and strip stages         528     3.225     32 (last word of a pass)          99.99%    3.225
peak best over passes               90      0.389     36 (pass ends, search starts)     99.99%    0.389
bank data-in registers              896     5.156     2,048 a bank (writes)             99.28%    5.119
``u_diff``                          1,072   5.845     61,464 (``beat_valid``)           78.40%    4.583
``u_rdmux``                         448     2.488     32,768 or 28,768 a pair           88.89%    2.212
``u_cfg``                           389     1.744     1,075 (words taken)               99.62%    1.737
``u_bcast``                         730     6.040     221,376 (read word valid)         22.21%    1.341
``u_phase``                         91      0.423     76                                99.97%    0.423
``u_pattern``                       229     1.243     222,400 (words and table loads)   21.85%    0.272
total                               6,225   36.477                                                29.224
==================================  ======  ========  ================================  ========  ==============

The last column is the flops' power times their idle share. It is an upper
bound of what gating those flops saves in their own clock pins, before the
gates, the enable logic and any added flops are paid for. Each gated flop
also takes about 1.54 uW of leaf buffer with it at a full clock. The lane
copies, the group stage and the strip stage matter only at a pass end, since
the best-over-passes registers load from the strip only with ``pass_end[4]``.
Between pass ends they hold values that never reach a result. Together they
hold 13.1 mW of flop power, three quarters of what E0 has to save.

Note that the ``u_rdmux`` merge registers must read zero in a cycle without a
valid word, because the chain ORs all seven pairs into the root. A pair
register that kept its last word under a closed gate would corrupt the root,
so its gate needs the word masked by its valid. The ``u_cfg`` row counts only
configuration words taken and frame arms. Its status registers load on
results and frame events as well, which were not counted apart.

The existing gates show what an enable buys. The bank capture registers,
open 5.56% of the time, draw 0.567 uW a flop. The lane accumulators draw
4.036 uW a flop, because their gates open with every read word, 77.8% of the
run, and they must add every read word.

The rest of the power does not follow the clock. The SRAMs draw 10.8 mW,
nearly all internal power of their accesses (banks 0 and 13, read less, draw
0.660 mW against 0.768 mW). The lane accumulators' logic (5.2 mW), the logic
of ``u_diff`` (1.9 mW) and the repair buffers on the broadcast nets (3.2 mW)
switch with the data.

Against the planned figures
---------------------------

E0 was planned from estimates of C0's power. This run gives the same figures
to the rounding, except where the grouping differs:

=========================================  ================  ======================================
figure                                     planned           this run
=========================================  ================  ======================================
scan flops                                 8,954, 45.3 mW    8,954, 45.291 mW (38 spares, 0.207)
flops, internal power                      41.6 mW           41.602 mW
clock tree above the gates                 14.9 mW           14.934 mW, 1,099 buffers
leaf buffers                               875, 10.7 mW      875 by name, 10.702 mW
                                                             872 by structure, 10.569 mW
gated subtrees                             2.2 mW            2.074 mW below the gates, 0.060 mW
                                                             in the gates, 0.101 mW ``clk_fe``
SRAMs                                      10.8 mW           10.798 mW
logic and repair                           15.0 mW           14.967 mW
lanes                                      2,904, 15.0 mW    2,904, 15.027 mW
lane copies                                1,752, 9.9 mW     1,752, 9.924 mW
banks                                      1,974, 6.7 mW     1,974, 6.702 mW (data-in 896, 5.156)
``u_bcast``                                730, 6.0 mW       730, 6.040 mW
``u_diff``                                 1,072, 5.8 mW     1,072, 5.845 mW
``u_peak``                                 639, 3.7 mW       639, 3.715 mW
``u_rdmux``                                448, 2.5 mW       448, 2.488 mW
``u_cfg``                                  389, 1.7 mW       389, 1.744 mW
``u_pattern``                              229, 1.2 mW       229, 1.243 mW
``u_store``                                151, 0.9 mW       151, 0.852 mW
rest of the flops                          1.6 mW            1.636 mW
=========================================  ================  ======================================

Two figures differ. The gated subtrees come to 2.134 mW with their gates, and
the planned 2.2 mW is matched only if the ``clk_fe`` tree is counted too, as
the sign-off's clock group minus the tree above the gates (2.235 mW). The
planned figure's own grouping was not traced. The leaf count depends on the
definition, as shown above. The rest of the flops is ``u_fft_rx`` 0.607,
``u_phase`` 0.423, ``u_cdc`` 0.368, spares 0.207, ``u_loop`` 0.016 and the
reset synchronizers 0.015 mW.

Not checked
-----------

* Power is that of the typical corner with activity from a run without cell
  delays, so glitches in the lanes' adders and the multipliers are not in it.
* The idle shares are those of the four-frame workload, whose carriers stream
  with almost no gaps (a beat is taken in 99.6% of the cycles). Gaps would
  lengthen the capture and move every share.
* The idle-share products are bounds from this run's figures. No gated
  netlist was built or measured.
* The counting module is not kept in the repository, and its counts were
  checked against the sign-off's activity only for the single-bit registers
  listed above.
* The split of the lanes' and the peak's logic by input cones is the script's
  own. The sign-off gives no per-unit or per-part figures.
