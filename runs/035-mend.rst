Run 035: two faults of the shared RTL mended, all seven revisions laid out again
================================================================================

Two faults were found by driving the ports as the interface description allows
(PSYNC design review, Reading at the ports of release 1.5, P1 and P2). Both
sit in ``rtl/psync_cdc.sv`` and ``rtl/psync_cfg.sv``, which no revision's
patch touches, so A0 to G0 all carried them.

* A front-end reset that fell in the clk_fe cycle after the capture cleared
  ``fe_corr_valid`` and the words after the core had already seen the
  acknowledge, which rose at the same clk_fe edge as the pulse. The update was
  lost, and from B0 on a frame without lock sends no other.
* Only a load's first payload word marked its table changed, and the arming,
  two cycles after ``bs_valid``, cleared that mark again. A load into the
  armed frame's table whose header came from three cycles before
  ``bs_valid`` to its cycle left the frame searched.

The mend raises the acknowledge one clk_fe cycle after ``fe_corr_valid``
(``acknowledge <= request_fe & (fe_corr_valid | acknowledge)``), so a reset
clears both or neither. A reset after the pulse was taken but before the core
saw the acknowledge sends the words once more, which the interface
description now states. Every payload word now marks its table, and two bits
a table keep the words of the cycle of ``bs_valid`` and the next, which the
arming's clear keeps (four registers more, 8,920 in A0).

Bench
-----

The bench gained two sweeps, both written from the interface description.
``+test=resets`` steps a front-end reset of 3 clk_fe cycles in 3 ns steps
over a whole transfer, 42 locking frames, and ``+test=frames`` puts load
headers at ``bs_valid`` - 3 to + 3 into the armed table and the other one,
and last load words at - 1, 0 and + 1 on both tables (``tb/README.rst``,
Runs). On the RTL of commit 07789dc the first lost 5 of 42 updates and the
second searched four frames that must be skipped, with the lines that the
bench notes give. On the mended RTL all eleven runs pass in the simulator and
in Verilator, B0's and G0's benches pass their twelve runs, and the sweep of
``+test=resets`` printed::

  fe reset sweep from 0 ns: AAAAAAAAAAAAAAAAAAAAAAAACAABRCRBBBBBBBBBBB

(A after the release, B before the reset, C cut and sent again, R taken and
sent again). The sign-off's bench check notes that the runs now take 57 s in
all, over the 40 s it asks for, which makes gatesim and mutants slower. Its
gatesim check passed every run on A0's first new netlists in 1,173 s with
six cores.

Layouts
-------

The first build from the mended RTL closed every level, but the pin placer
put 189 of A0's 245 pins elsewhere on their edges, and C0's too, which D0 to
F0 share. A block in a chip is expected to keep its pins through such a
change, so the layouts of that build were dropped. ``flow/pins/a0.def`` and
``flow/pins/c0.def`` now hold the 243 signal pins of release 1.5's placed A0
and C0 (commit 07789dc rebuilt to placement, written by
``scripts/pin_reference.py``), and A0's and C0's floorplans and scan steps
take them as their pin reference, as D0 to F0 take C0's. Each final layout
matches its reference in all 243 pins, and ``make signoff`` checks A0 and C0
(steps ``a0-pins-held``, ``c0-pins-held``). The check fails on the dropped
layouts, with 173 of A0's 211 non-scan pins elsewhere.

The second build made all seven layouts in 24 minutes on 8 threads. The
ECO stage's own figures (setup in func, hold at both corners, in ns):

=====  =============  ===========  ===========  ===============================
level  setup (slow)   hold (slow)  hold (fast)  cells, change
=====  =============  ===========  ===========  ===============================
A0     +0.314         +0.222       +0.081       72,028 placed
B0     +0.342         +0.222       +0.081       30 spares, 82 nets touched
C0     +0.389         +0.242       +0.064       70,430 placed
D0     +0.152         +0.213       +0.085       71,241 placed, at 7.692 ns
E0     +0.188         +0.219       +0.056       71,021 placed
F0     +0.521         +0.245       +0.068       67,606 placed
G0     +0.520         +0.245       +0.068       42 spares, 114 nets touched
=====  =============  ===========  ===========  ===============================

The router reported no violation on any level.

G0's ECO stage stopped on the first build. F0's new layout has hold buffers
and delay cells behind ``u_fft_rx.beat_data``, some on the scan path into
``u_diff.history`` and some carrying the differential stage's loads as well,
and the stage took each as a load outside that stage. It now keeps a buffer
tree that ends only on scan data inputs on the register, moves one that feeds
only the differential stage to the clear whole, and behind a mixed one moves
the functional loads one by one, so the scan path never passes a clear. The
touched-net report lists a net behind buffers with the register at the head of
its chain, and the reach check passed (114 nets: 38 register output nets, 42
new nets and 34 spare tie nets). Once in the first build the corner
extraction of G0's stage ended at 68% with no message. Run alone on the same
DEF it finished, and the stage passed when run again.

B0's and G0's [frozen] except lists are now written from their stages'
touched-net reports by ``scripts/frozen_except.py`` (``make b0-except``,
``g0-except``), and ``make signoff`` fails when a list differs from its report
(steps ``b0-except``, ``g0-except``). The check failed on B0's old list
against the first new report.

Recorded figures
----------------

Each level's figures were recorded by two partial runs of the sign-off with
``--record`` (``--only size,placement,routing,power,slack,goals`` and
``--only exceptions,constrained,sdc``) before its whole sign-off (run 036).
The goals check of the first failed, because that run has no bench figure,
and the bench figures of ``runs/signoff.csv`` (54,341 search cycles, 8
passes) stay as recorded. From those runs:

=====  ===========  ======  ==========  ===========  ================  ========
level  synthesized  placed  setup func  setup shift  hold slow / fast  power mW
=====  ===========  ======  ==========  ===========  ================  ========
A0     53,748       72,028  +0.315      +0.927       +0.223 / +0.081   87.4
B0     53,691       72,028  +0.343      +0.927       +0.223 / +0.081   87.4
C0     53,691       70,430  +0.389      +1.101       +0.242 / +0.064   87.0
D0     53,672       71,241  +0.152      +0.643       +0.213 / +0.085   94.9
E0     53,672       71,021  +0.239      +1.369       +0.219 / +0.056   51.9
F0     51,876       67,606  +0.521      +1.043       +0.244 / +0.069   52.4
G0     51,946       67,606  +0.521      +1.043       +0.244 / +0.069   52.5
=====  ===========  ======  ==========  ===========  ================  ========

Setup is in func and shift at the slow corner, hold in func, and power on
the workload run at the typical corner.

Not run
-------

* The layouts of the first build were not signed off, apart from A0's
  partial runs (slack, electrical, clocks and gatesim all passed).
* A clean clone of the repository was not built in this run; the layouts
  were built in the working build folder from the committed files.
