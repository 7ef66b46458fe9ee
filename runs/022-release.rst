Run 022: release 1.1, A0, B0 and C0 signed off with the release bars from a clean clone
========================================================================================

This is the run that release 1.1 rests on. The repository was cloned at
commit 464a148 into an empty folder beside the project's locked files, its
build folder linked to an empty folder, and ``make signoff`` run once with
the release bars:

::

  git clone REPOSITORY psync
  cd psync
  ln -sfn EMPTY_FOLDER build
  make signoff SIGNOFF_FLAGS=--release

where REPOSITORY is the project's repository at that commit and EMPTY_FOLDER
an empty folder outside the checkout. Make built A0 from the RTL to GDS,
synthesized the patched RTL, ran the B0 ECO on A0's final database and laid
C0 out from the patched netlist, then ran the three whole sign-offs one after
another and the 24 own checks beside them. It ended with ``make signoff:
PASS`` after 4,589 s (76 minutes).

::

  SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS psync_b0: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS psync_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report marks its run as a release run. The lock check passed for all
three, with the locked limits beside the clone. The record check compared
every figure with ``runs/signoff.csv`` (A0 and B0 from run 017, C0 from run
021) and passed: 18 of 18 for A0 and B0, 20 of 20 for C0 with its two
outline figures. B0's frozen check passed 17 of 17 items against A0's DEF. As
release runs, the DRC checks left out the kit's extra rules for a block of
this size (1,322, 1,305 and 1,010 s).

The layouts are those of the working tree. The final DEF of each revision is
byte-identical to the one signed off before, A0's and B0's to release 1.0's
(run 017) and C0's to run 021's, and their GDS digests with the time stamps
cleared (``scripts/gds_digest.py``) are equal too:

========  ====================  ==========================
revision  GDS digest            layout signed off before
========  ====================  ==========================
A0        ``b5c84e3fa561...``   run 017 (release 1.0)
B0        ``9d9514b60252...``   run 017 (release 1.0)
C0        ``8c3a98491487...``   run 021
========  ====================  ==========================

Steps
-----

=====================  ====  =======  =====================  ====  =======
step                   exit  seconds  step                   exit  seconds
=====================  ====  =======  =====================  ====  =======
a0-signoff             0     1335     b0-xcheck-rtl          0     2
a0-clocks              0     134      b0-xcheck-netlist      0     2
b0-signoff             0     1317     b0-tm2                 0     3
b0-clocks              0     150      b0-equiv               0     12
c0-signoff             0     1018     b0-xor                 0     282
c0-clocks              0     133      b0-xor-probe           0     210
a0-floorplan           0     64       c0-regions             0     1
a0-bind                0     40       c0-floorplan           0     43
a0-loop-limits         0     182      c0-scan                0     1
a0-scan                0     2        c0-xcheck-netlist      0     2
a0-xcheck-rtl          0     2        c0-tm2                 0     3
a0-xcheck-netlist      0     2        c0-equiv               0     10
a0-tm2                 0     3
a0-equiv               0     11
b0-floorplan           0     63
b0-bind                0     34
b0-loop-limits         0     149
b0-scan                0     2
=====================  ====  =======  =====================  ====  =======

The figures of the three sign-offs equal those of runs 017 (A0, B0) and 021
(C0): func setup at slow +0.134, +0.134 and +0.308 ns, hold at fast +0.087,
+0.087 and +0.075 ns, and 87.48, 87.48 and 88.22 mW. The README's table gives
them in full.

Not run
-------

The kit's extra DRC rules (run 017 ran them for A0 and B0 and run 021 for
C0, with no marker), the DRC density rules, and the views, which ``make
signoff`` does not build (``make views`` wrote and checked those of the same
three layouts in the working tree).
