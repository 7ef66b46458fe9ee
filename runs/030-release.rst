Run 030: release 1.3, a clean run stopped by a full disk, and E0's release sign-off
====================================================================================

Release 1.3 was to rest on one ``make signoff SIGNOFF_FLAGS=--release`` from
a clean clone, as releases 1.1 and 1.2 did. The repository was cloned at
commit fc39b64 into an empty folder beside the project's locked files, its
build folder linked to an empty folder, and the run started:

::

  git clone REPOSITORY psync
  cd psync
  ln -sfn EMPTY_FOLDER build
  make signoff SIGNOFF_FLAGS=--release

Make built all five layouts and ran A0's whole sign-off and most of the own
checks. About 65 minutes in, the machine's disk filled: the build folders of
earlier releases and trials lay on the same disk, and the run's own outputs
took the rest. B0's sign-off then failed writing its report
(``OSError: [Errno 28] No space left on device``), ``d0-pins`` failed writing
D0's views and ``e0-open-proof`` failed reading a truncated netlist, and the
run stopped. The old build folders were removed afterwards.

What the run showed before the disk filled
------------------------------------------

The five layouts came out as before. The final DEF files of A0, B0, C0, D0
and E0 are byte-identical to those of the working build, and the GDS digests
with the time stamps cleared are equal to release 1.2's for A0 to D0 and to
run 029's for E0:

========  ====================  ==================================
revision  GDS digest            layout signed off before
========  ====================  ==================================
A0        ``b5c84e3fa561...``   run 017, again in runs 026 and 030
B0        ``9d9514b60252...``   run 017, again in run 026
C0        ``8c3a98491487...``   run 021, again in run 026
D0        ``c6ef651a7f20...``   run 024, again in run 026
E0        ``c5c9275c8f1c...``   run 029, and below
========  ====================  ==================================

A0's whole sign-off passed with the release bars and the figures of run 026:

::

  SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Thirty-nine own checks passed: all ten of A0 (its clock step included), the
ten of B0 other than its sign-off, six of C0, nine of D0 other than its pins,
and E0's region fill, floorplan, bound properties and their probe. None
failed for a reason other than the full disk.

E0's release sign-off and own checks
------------------------------------

E0's whole sign-off with the release bars was then run on the same layout in
the working build, and E0's remaining own checks beside it, as ``make
signoff`` runs them:

::

  signoff run signoff/psync_e0.toml --release --out build/signoff/psync_e0 -j 8

::

  PASS  rtl          7 of 7 items passed, 3073 s
          note: not a full proof: 245 of 28297 compare points rest on 20000 random cycles (u_cfg.cfg_out_data[0], ...)
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  figures: ... power_mw=52.647 period_ns=8.333 setup_slack_ns=0.15723 hold_slack_ns=0.088678 ...
  SIGNOFF PASS psync_e0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release run, the lock check passed with the
locked limits beside the checkout, and the record check compared 21 figures
with E0's row of ``runs/signoff.csv``. The run took 51 minutes, most of it in
the rtl check (3,073 s), whose random cycles carry the arrays listed under
``[[retimed]]`` (run 029).

E0's own checks of ``make signoff`` that run 030 had not reached ran in the
working build with the same commands, through ``scripts/run_step.sh``, and
all passed. Of the four that run 030 had passed (region fill, floorplan,
bound properties and their probe), the bound properties ran again:

=========================  ===========================================================
step                       result
=========================  ===========================================================
``e0-bind``                12 of 12 bench runs with E0's gate properties
``e0-open-proof``          13,331 compare points proved, 0 unproven, 9 s
``e0-open-proof-probe``    4 of 4 bad inputs caught
``e0-loop-limits``         570 results, 147.5 s
``e0-scan``                16 chains of the final netlist shifted, 0 mismatches
``e0-scan-gates``          the gate check failed on both bad databases
``e0-xcheck-rtl``,         no control output unknown after reset
``e0-xcheck-netlist``
``e0-tm2``                 no TopMetal2 shape
``e0-equiv``               complete, 4,654 of 4,654 compare points
``e0-pins``                outline, 245 pins and 426 shapes equal to C0's
``e0-clocks``              every SRAM 0.57 ns (slow) and 0.23 ns (fast) before the
                           earliest flop
``d0-pins``                outline, 245 pins and 426 shapes equal to C0's
=========================  ===========================================================

A0 to D0 were not signed off again in this run beyond A0. Their layouts,
constraints and sign-off configurations are release 1.2's, so their release
sign-offs are those of run 026. The one-command clean run of all five
revisions is left to the next release run.
