Run 026: release 1.2, A0, B0, C0 and D0 signed off with the release bars from a clean clone
===========================================================================================

This is the run that release 1.2 rests on. The repository was cloned at
commit 93d46fd into an empty folder beside the project's locked files, its
build folder linked to an empty folder, and ``make signoff`` run once with
the release bars:

::

  git clone REPOSITORY psync
  cd psync
  ln -sfn EMPTY_FOLDER build
  make signoff SIGNOFF_FLAGS=--release

Make built A0 from the RTL to GDS, synthesized the patched RTL, ran the B0
ECO on A0's final database, laid C0 out from the patched netlist and D0 from
the patched RTL synthesized at 7.692 ns with C0's pins, then ran the four
whole sign-offs one after another and the 34 own checks beside them. It
ended with ``make signoff: PASS`` after 6,008 s (100 minutes). For part of
it, CI ran on another clone of the repository on the same machine.

::

  SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS psync_b0: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS psync_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS psync_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report marks its run as a release run, and the lock check passed for
all four with the locked limits beside the clone. The record check compared
every figure with ``runs/signoff.csv`` and passed: 18 of 18 for A0 and B0, 20
of 20 for C0 and D0 with their two outline figures. The shift mode of every
revision timed ``scan_en`` (run 025), so the timed endpoints of A0 and B0
are 65,062 and those of C0 and D0 65,032. B0's frozen check passed 17 of 17
items against A0's DEF.

Layouts
-------

A0, B0 and C0 were built from constraints and flow scripts that changed since
release 1.1 (the core period from the mode table, the scan enable in shift,
the pin reference of a level), and came out as release 1.1's: the final DEF
files, final netlists and B0's synthesized netlist are byte-identical to
those of run 022, and the GDS digests with the time stamps cleared
(``scripts/gds_digest.py``) are equal. D0's DEF is byte-identical to the
layout of run 024 (trial 3b).

========  ====================  ==============================
revision  GDS digest            layout signed off before
========  ====================  ==============================
A0        ``b5c84e3fa561...``   run 017 (release 1.0)
B0        ``9d9514b60252...``   run 017 (release 1.0)
C0        ``8c3a98491487...``   run 021 (release 1.1)
D0        ``c6ef651a7f20...``   run 024 (first release)
========  ====================  ==============================

Figures
-------

==============================  ========  ========  ========  ========
figure                          A0        B0        C0        D0
==============================  ========  ========  ========  ========
period (ns)                     8.333     8.333     8.333     7.692
setup, func, slow (ns)          +0.134    +0.134    +0.308    +0.081
setup, shift, slow (ns)         +1.525    +1.524    +0.952    +2.383
hold, fast (ns)                 +0.087    +0.087    +0.075    +0.065
clock latency (ns)              2.04      2.04      1.78      1.93
clock skew (ns)                 0.246     0.246     0.237     0.289
static IR drop (%)              0.090     0.090     0.087     0.115
power on the workload (mW)      87.48     87.48     88.22     94.10
==============================  ========  ========  ========  ========

The clock step of D0 reads every SRAM clocked 0.27 ns (slow) and 0.08 ns
(fast) before the earliest flop, and that of C0 0.26 and 0.11 ns as in run
021. D0's abstract, written by its views in the ``d0-pins`` step, has C0's
outline and all 245 pins with their 426 shapes equal.

Steps
-----

=====================  ====  =======  =====================  ====  =======
step                   exit  seconds  step                   exit  seconds
=====================  ====  =======  =====================  ====  =======
a0-signoff             0     1506     b0-xcheck-netlist      0     2
a0-clocks              0     133      b0-tm2                 0     3
b0-signoff             0     1176     b0-equiv               0     12
b0-clocks              0     116      b0-xor                 0     362
c0-signoff             0     980      b0-xor-probe           0     255
c0-clocks              0     105      c0-regions             0     1
d0-signoff             0     1037     c0-floorplan           0     34
d0-clocks              0     123      c0-scan                0     2
a0-floorplan           0     55       c0-xcheck-netlist      0     1
a0-bind                0     40       c0-tm2                 0     3
a0-loop-limits         0     273      c0-equiv               0     8
a0-scan                0     4        d0-regions             0     1
a0-xcheck-rtl          0     2        d0-floorplan           0     38
a0-xcheck-netlist      0     4        d0-bind                0     29
a0-tm2                 0     6        d0-loop-limits         0     154
a0-equiv               0     12       d0-scan                0     1
b0-floorplan           0     65       d0-xcheck-rtl          0     1
b0-bind                0     36       d0-xcheck-netlist      0     1
b0-loop-limits         0     170      d0-tm2                 0     4
b0-scan                0     2        d0-equiv               0     8
b0-xcheck-rtl          0     1        d0-pins                0     208
=====================  ====  =======  =====================  ====  =======

What was not run
----------------

As release runs, the DRC checks left out the kit's extra rules for a block
of this size. D0 has never been run with them. DRC density rules were not
run. No view was written by this run other than those of C0 and D0 for the
pin comparison; the views of all four revisions described in the integration
notes come from ``make views`` on the working tree's layouts, which have the
same digests (run 025).
