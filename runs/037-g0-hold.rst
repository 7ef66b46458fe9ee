Run 037: G0's input hold, and the sign-offs of C0, D0, E0 and G0
================================================================

G0's own comparison of input hold with F0 (``make g0-hold``) failed in run
036 at the slow corner::

  fft_data[12]   u_fft_rx.beat_data[12]$_DFF_PP0_/D   0.3279   0.3006  -0.0273
  compare_hold: FAIL u_fft_rx.beat_data[12]$_DFF_PP0_/D from fft_data[12] lost 0.0273 ns, more than 0.02 ns

This run traced the loss, mended G0's ECO stage, built G0 again, and ran the
whole release sign-offs that run 036 had left out (C0, E0, D0) and G0's again,
one at a time, in the working build. The own checks of ``make
signoff-checks`` ran beside them, and ``make views`` wrote the views of all
seven revisions.

Cause
-----

The two paths, read on each sign-off's parasitics, differ only in the input
buffer and the hold buffer behind it. The capture clock is 2 ps later in G0
and the budget's reference clock 2 ps later too::

                              F0                  G0 (run 036)
  input11457/X  load          24.7 fF, 0.168 ns   19.8 fF, 0.150 ns
  hold17897/X                 0.135 ns            0.126 ns
  data arrival                2.2220 ns           2.1968 ns

The wire of ``net11457`` (``input11457`` to ``hold17897``) is the same in
both DEFs, shape for shape. What it lost is coupling: in F0, 5.4 fF of it went
to ``_1497_``, the output of ``beat_data[1]``, whose wire ran down the next
Metal4 track beside the input net for about 70 um, from the register to the
loads in ``u_diff``. G0 moves those loads behind a clear, and its ECO stage
destroyed the whole wire of every touched net and routed it anew. The new
wire of ``_1497_`` runs from the register to its clear 85 um further south
and no longer passes the input net. The same happened, in smaller amounts, on
most other ``fft_*`` inputs (0.4 to 3.8 fF to the other beat data outputs),
and 42 of the 50 endpoints lost hold.

Tries
-----

Each try ran G0's ECO stage in a scratch folder (90 s) and compared the input
hold with F0's on the stage's own extraction. For run 036's G0 layout that
extraction equals the sign-off's SPEF at both corners but for the date line.
Loss against F0, worst endpoint (``fft_data[12]`` in the first six rows,
``fft_data[45]`` in the last two):

======================================================  ============  ============
try                                                     slow          fast
======================================================  ============  ============
run 036's stage, every touched wire routed anew          -27.3 ps      -8.9 ps
as run 036, old wires left in place before the route    -27.5 ps      -9.0 ps
no 3x spacing on the beat data nets                      -33.4 ps      -10.5 ps
each clear on the spare nearest its bit's F0 wire        -26.1 ps      -8.7 ps
the same with 3x spacing on every touched net            -28.6 ps      -9.5 ps
``beat_data[1]``'s clear on the spare below the run      -27.5 ps      -9.0 ps
old wires cut back and kept, no 3x spacing on them       -12.3 ps      -4.0 ps
old wires cut back and kept, 3x spacing on new wires     -9.3 ps       -2.9 ps
======================================================  ============  ============

Leaving the old wires in place changed nothing, because the global router's
incremental update drops the wire of every net whose pins changed. Moving the
clears only moves the new wires, and the detailed router did not route
``beat_data[1]``'s new wire beside the input net even with its clear at the
foot of the old run. Without the spacing rule, every input lost about 10 ps,
because new wires of the old nets passed the clock branches of the ``fft_*``
input registers (``clkbuf_7_7_0_clk_core`` and ``clkbuf_8_14__f_clk_core``
gained 4 fF each, and the capture clock came 10 ps later).

Mend
----

The ECO stage now keeps each touched net's F0 wire. Before the route it reads
the wire into segments and vias, finds the pins that each via into Metal1
lands on, and cuts back every branch that ends in a pin that has left the net,
up to the first point where it met another branch or one of the net's own
pins. What no longer reaches a pin of the net goes too. After the global
router's update it writes the rest back, and the detailed router adds only
the new connections (``flow/eco_edit.tcl``, ``kept_elements``). A step of the
wire that the stage does not copy, such as a junction or a virtual wire, stops
it. The 3x spacing rule stays on every touched net, so it applies to the new
wires, and the router kept the old ones as they were.

Of the 114 touched nets, 72 existed in F0, and 1,517 of their wire elements
were kept. ``_1497_`` keeps its run beside ``net11457`` and reaches its clear
from the foot of it. The change takes the same 42 spares and touches the same
114 nets, so the netlist, the spares list and the except list are unchanged.
The stage routed with 0 violations and 0 antenna violations, the layer XOR
against F0 passes with only metal and via layers changed, and the stage's own
timing gave setup +0.520 ns at slow and hold +0.068 ns at fast, as before.

B0's ECO also routes its touched wires anew, but B0 has no such comparison. Its
input hold against A0, read the same way on run 036's sign-off parasitics, is
within 2.1 ps at both corners, so B0 was left as it is.

Sign-offs
---------

Every whole sign-off used the release bars (``--release``) and ran in the
working build, one at a time: C0 from 02:46 by the machine's clock, then E0,
D0 and G0, each followed by its clock step, and G0 by ``g0-hold`` and
``g0-change-timing``. G0's figures were recorded first with two partial runs
(``--record``), which changed its row of ``runs/signoff.csv`` by less than
0.1%. A0's, B0's and F0's sign-offs of run 036 stand, since their layouts did
not change.

=====  ==========================  =======  ==========================================
level  verdict                     seconds  main figures
=====  ==========================  =======  ==========================================
C0     SIGNOFF PASS, 30 checks     1,969    setup +0.389 ns, hold +0.064 ns, 87.0 mW,
                                            IR 0.089%, 0 DRC markers, mutants 27 of 30
                                            and 17 of 20
E0     SIGNOFF PASS, 30 checks     2,773    setup +0.239 ns, hold +0.056 ns, 51.9 mW,
                                            IR 0.068%, mutants 26 of 30 (3 set aside)
                                            and 17 of 20
D0     SIGNOFF PASS, 30 checks     3,257    setup +0.152 ns at 7.692 ns, hold
                                            +0.085 ns, 94.9 mW, IR 0.114%
G0     SIGNOFF PASS, 31 checks     2,868    frozen 17 of 17, 114 nets rerouted, no cell
                                            added, removed, resized or moved; setup
                                            +0.521 ns, hold +0.069 ns, 52.5 mW
=====  ==========================  =======  ==========================================

G0's input hold against F0 on the sign-offs' parasitics (``make g0-hold``)::

  compare_hold: fast, 50 endpoints compared, 1 equal, 3 better, 46 worse, worst 0.0721 ns at u_fft_rx.beat_data[46]$_DFF_PP0_/D
  compare_hold: slow, 50 endpoints compared, 0 equal, 5 better, 45 worse, worst 0.2726 ns at u_fft_rx.beat_data[46]$_DFF_PP0_/D

The largest loss is 9.3 ps (``fft_data[45]``, slow) and 2.9 ps at fast, as
the stage's extraction had given; ``fft_data[12]`` lost 2.7 ps. The worst path
through the change is +0.822 ns at the slow corner (+0.767 ns in run 036),
and its worst hold +0.363 ns at the fast one. The ``g0-hold`` row is gone from
``tb/pending``.

C0's and D0's survivors are A0's six. E0's are the integrator limit, lane
20's ``acc_i[21]``, the table-write decode, lane 12's ``abs_q[9]`` and the
three control survivors, and G0's are F0's six. The rtl checks rest 103
(C0), 137 (D0), 139 (E0) and 145 (G0) compare points on random cycles.

Own checks
----------

``make signoff-checks`` ran beside the sign-offs from 03:49 to 05:52 by the
machine's clock, into the same step folder, and all 90 steps left exit
status 0 (7,360 s of steps). With the run steps, ``scripts/step_summary.sh``
reads all 106 statuses as passed; A0's, B0's and F0's sign-off and clock
steps among them are run 036's. Among the checks: the floorplan, spare and
scan rules of all seven routed layouts, A0's and C0's pins against release
1.5's, the scan shift through every chain, the four-state checks, the
complete equivalence proofs of all seven final netlists, B0's and G0's layer
XORs with their probes, G0's reach check, spares and except list, and D0's,
E0's, F0's and G0's abstracts against C0's and F0's.

CI passed on a clean clone of commit b161291 (37 of 37 steps in 1,771 s, at
nice 19 beside the sign-offs) and again on commit 42f5000, which adds this
record and the documents (1,150 s on an idle machine).

Views
-----

``make -j3 views-a0 views-b0 views-g0`` took 241 s, and C0's to F0's views,
written in run 036's own checks from the same databases, were current. Every
views check passed for all seven (22 of 22 each). ``scripts/views_figures.py``
read the figures that the integration notes give (``runs/037-views.txt``),
for example A0's::

  func mean clock to output: slow 2.008 ns (222 arcs), typ 1.258 ns (222 arcs), fast 0.838 ns (222 arcs)
  slow: clk_core tree 0.727 to 1.778 ns, clk_fe tree 0.255 to 0.260 ns, minimum period 8.019 / 4.161 ns

The script failed, as it should, on a copy of C0's views without its models.
A fan-in query on A0's and B0's final netlists found no input port behind the
50 data inputs of the crossing's synchronizers and held words.

Not done
--------

* No clean run. The layouts were built in runs 035 and 037 and signed off in
  runs 036 and 037 in the working build, not by one ``make signoff`` from an
  empty build folder, so this is not release 1.6.
* B0's ECO still routes its touched wires anew. Its inputs stay within 2.1 ps
  of A0's, read with the same scripts on run 036's parasitics; no check
  holds them.
* The kept wires were not compared shape by shape with F0's after the route,
  only through ``_1497_``'s run beside ``net11457`` and the hold figures.
