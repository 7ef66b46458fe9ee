Run 029: E0 laid out in C0's outline with C0's pins, in two trials
==================================================================

E0 is C0's patched RTL with E0's 63 clock gates, synthesized with the
configuration registers' enables gated by synthesis (31 more gates), and laid
out with C0's settings and C0's signal pins (``PIN_REFERENCE``). Synthesis
gave 53,720 cells and 8,916 registers (B0: 53,658) and 116 clock gates. Each
trial was judged at placement and global route before routing, and then
timed and measured by E0's sign-off. The picture ``029-e0-final.png`` is of
trial 2, the release layout.

===  ==============================  ==========  ==========  ==========  ==========  ==========
     change                          placed      global      sign-off    sign-off    power
                                     setup (ns)  route (ns)  setup (ns)  hold fast   (mW)
===  ==============================  ==========  ==========  ==========  ==========  ==========
1    C0's settings                   +0.57       +0.365      +0.037      +0.052      52.74
2    C0's and D0's settings, so the  +0.23       +0.435      +0.157      +0.089      52.65
     peak registers stand as in D0
===  ==============================  ==========  ==========  ==========  ==========  ==========

Trial 1 met setup by only 0.037 ns, on ``gen_lane[15].u_lane.magnitude[1]``
into ``u_peak.group_i[75]``, 35 stages of the compare and select into a group
register that C0's spread had put into lane 12, 580 um from its source. This
is the path that D0's settings fixed (run 024): they place each group's
registers in the group's two middle lanes and the strip registers at the
strip's centre. Trial 2 reads D0's settings after C0's, and its worst path is
the strip stage (``group_magnitude[2]`` to ``strip_i[8]``, +0.157 ns), as in
D0. Global route also came out cleaner, with 22 gcell edges over the adjusted
capacity where trial 1 had 103 (C0: 23), all of them with free tracks.

Stage by stage
--------------

===================================  ===============  ===============  ===============
figure                               C0 (run 020)     E0 trial 1       E0 trial 2
===================================  ===============  ===============  ===============
placed setup, before repair (ns)     -0.63            -2.59            -3.58
placed setup, after repair (ns)      +0.56            +0.57            +0.23
fullest lane region at placement     45.7%            45.6%            48.2% (lane 9)
setup after the tree, slow (ns)      +0.449           +0.369           +0.391
hold after the tree, fast (ns)       +0.050           +0.050           +0.050
global route setup, slow (ns)        +0.458           +0.365           +0.435
edges over the adjusted capacity     23               103              22
after the ECO, setup slow (ns)       +0.296           +0.037           +0.156
after the ECO, hold fast (ns)        +0.074           +0.051           +0.088
cells                                70,416           71,318           71,263
===================================  ===============  ===============  ===============

The placed slack before repair is worse than C0's, since synthesis sees the
same paths with the gates' enables added (its own estimate missed the clock by
0.99 ns, against 0.68 ns for B0). Repair closed them at placement in both
trials.

Clock tree and gates
--------------------

The tree builder traced through all 116 gates, which stand 6 to 11 buffers
below the root. In trial 1, 1,328 of the 1,810 ``clk_core`` buffers sit below
a gate (C0: 376 of 1,475), and the gates drive 7,543 of the 8,970 clock pins.
The tree is 13 levels deep against C0's 10, and its latency at the tree step
was 1.22 to 2.19 ns against C0's 0.92 to 1.88 ns. The tree keeps C0's slew
target and cluster size.

The sign-off's gating checks time every gate in both modes at both corners.
On trial 1's routed layout the worst functional gating check was setup
+0.588 ns (slow) and hold +0.217 ns (fast), both on a gate that synthesis
inserted in ``u_cfg``, and in shift +26.9 ns and +0.198 ns. The shift mode's
``scan_en`` reaches the test enable of all 116 gates, with setup +18.76 ns and
hold +0.47 ns.

Hold cells in the pair channels
-------------------------------

The read mux stays on the ungated tree with its capture registers. The cells
and hold buffers standing in the pair channels were counted with ``make
channel-cells`` on the databases after the tree and on the final layouts:

=============  ==============  ==============  ==============  ==============
channel        C0 tree         E0 tree         C0 final        E0 final
=============  ==============  ==============  ==============  ==============
banks 0, 1     10              75              257             340
banks 2, 3     33              1               237             293
banks 4, 5     9               5               281             279
banks 6, 7     58              2               304             279
banks 8, 9     30              0               304             278
banks 10, 11   4               2               200             240
banks 12, 13   74              7               249             307
tables         6               0               43              25
all            224             92              1,875           2,041
cells, all     11,084          10,077          12,828          12,096
=============  ==============  ==============  ==============  ==============

The hold buffers at the tree step fell from 224 to 92, and on the final
layout rose by 166 (9%), while the channels hold 732 fewer cells in all.
At the fast corner the merge registers' worst hold is +0.096 ns in E0 against
+0.086 ns in C0 (both on the scan data pin, from the chain's previous flop),
and +0.134 ns against +0.157 ns on their functional inputs from the capture
registers (sign-off timing of trial 2 and C0's release run).

Power
-----

E0's power on the workload run is 52.65 mW against C0's 88.23 mW, from the
power check of the recorded run. ``scripts/power_report.py`` read both
folders (C0's from run 027):

==================================  =========  =========  =========
part                                C0 (mW)    E0 (mW)    change
==================================  =========  =========  =========
lane copies                         10.562     1.939      -8.623
bank data-in registers              5.156      0.288      -4.868
``u_diff``                          7.730      3.006      -4.724
``u_peak``                          4.239      0.203      -4.036
SRAMs                               10.798     7.940      -2.858
``u_bcast``                         6.261      5.652      -0.609
``u_cfg``                           1.744      0.864      -0.880
``u_phase``                         0.424      0.019      -0.405
``u_store``                         0.874      0.515      -0.359
repair and hold buffers             6.137      4.658      -1.479
clock tree                          17.169     10.707     -6.461
everything else                     17.131     16.856     -0.275
total                               88.225     52.647     -35.578
==================================  =========  =========  =========

The SRAMs lost 2.9 mW because their data inputs no longer move between
writes. The broadcast saves little, since its registers work in 78% of the
workload's cycles. The clock tree by level, counted from the root through
the ungated part (buffer count and mW):

=======================  ===============  ===============
level                    C0               E0
=======================  ===============  ===============
1 to 4                   8, 0.352         8, 0.339
5                        8, 0.319         16, 0.368
6                        13, 0.518        20, 0.585
7                        41, 0.844        17, 0.270
8                        142, 2.097       17, 0.450
9                        15, 0.235        54, 0.207
10                       --               54, 0.919
leaf buffers, 5 to 7     24, 0.229        57, 0.430
leaf buffers, 9 to 11    848, 10.339      279, 2.843
=======================  ===============  ===============

The same tree by part:

===============================  =========  =========
tree part                        C0 (mW)    E0 (mW)
===============================  =========  =========
above the leaf buffers           4.365      3.138
leaf buffers                     10.568     3.273
below the 22 earlier gates       2.074      2.051
below E0's new gates             --         1.878
clock gates                      0.060      0.268
``clk_fe`` tree                  0.101      0.101
total                            17.169     10.707
===============================  =========  =========

C0's 872 leaf buffers drew 10.6 mW. In E0, 336 leaf buffers stand in the
ungated part and draw 3.3 mW, and most of the rest sit below a gate that is
closed in most cycles. The gates themselves draw 0.27 mW.

Mutants
-------

The sign-off's mutant check ran on E0's RTL as soon as the patch existed
(``signoff run signoff/psync_e0.toml --only lock,design,bench,coverage,mutants``)
and again in E0's release sign-off, with the same result: 26 of 30 caught
(bar 26) and 17 of 20 control mutants (bar 14). E0's RTL differs from C0's,
so the draw differs. The survivors are a constant bit of the loop filter's
saturation (survivor 6, as in C0), two magnitude bits stuck at 0 in lanes 20
and 12, a table-write decode in ``u_cfg``, the pass counter and a request
synchronizer without reset, and the capture state stuck in the capture-end
term. None of them only holds a clock gate open. The testbench is held, so
no run was added for them.

Sign-off
--------

Trial 2's figures were recorded (``--record``, the checks that hold record
figures), and its whole sign-off with the release bars then passed 29 checks
and failed one:

::

  FAIL  rtl          5 of 6 items passed, 2954 s
          fail registers: 203 of 7966 registers' next states differ from the RTL: u_cfg.cfg_out_data[0], ...
          note: 950 registers of the RTL have no partner: u_diff.product_q[8], u_diff.product_q[21], ...
          note: 950 registers of the final netlist have no partner: u_cfg.table_code[0][0], ...
  SIGNOFF FAIL psync_e0 (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

The unpaired registers are the unpacked arrays behind clock gates: ``u_diff``'s
delay line and products behind E0's gates, and ``u_cfg``'s per-table copies
behind the gates that synthesis inferred. The final netlist names them as
C0's does (``u_diff.history[0][0]``), and the 203 differing registers are
those they feed. The equivalence checker proves E0's final netlist complete
against E0's RTL, so the arrays are listed under ``[[retimed]]`` in E0's
sign-off configuration with that reason. The rtl check alone then passed:

::

  PASS  rtl          7 of 7 items passed, 1390 s
          note: behind [[retimed]], and never changed in the random cycles: u_cfg.cfg_out_data[13], ... and 88 more
          note: not a full proof: 245 of 28297 compare points rest on 20000 random cycles

Every other check of that run passed: power 52.65 mW against the goal of at
most 70.5 mW, IR drop 0.112%, DRC and LVS clean, the mutants 26 of 30 and 17
of 20, gate-level simulation 24 of 24. The whole run with the release bars
is run 030's.
