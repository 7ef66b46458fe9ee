Run 034: release 1.5, one clean run of all seven revisions
==========================================================

Release 1.5 rests on one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone, on this machine's 15 cores and 47 GB of memory. The repository
was cloned at commit 6207bbe into an empty folder beside the project's locked
files, its build folder linked to an empty folder on the cache disk, and the
run started at 10:29 on the machine's clock with no other long job on it:

::

  git clone REPOSITORY psync
  cd psync
  ln -sfn EMPTY_FOLDER build
  make signoff SIGNOFF_FLAGS=--release

Make built all seven layouts in about 26 minutes and then ran the seven whole
sign-offs one after another, with the project's own checks beside them.
When this record was written, 3 h 52 min after the start, A0's to F0's
sign-offs and all 84 own checks had passed, and G0's sign-off, the last step,
had just started. The build folder held 27 GB by then.

The seven layouts came out as before. The final DEF files and the GDS digests
(time stamps cleared) of A0 to F0 are release 1.4's, and G0's equal those of
run 033's layout in the working build:

=====  ===================  ==================
level  GDS digest           final DEF (sha256)
=====  ===================  ==================
A0     ``b5c84e3f...``      ``0da9551b...``
B0     ``9d9514b6...``      ``04ef1f5f...``
C0     ``8c3a9849...``      ``e6a8012d...``
D0     ``c6ef651a...``      ``d6210cd3...``
E0     ``c5c9275c...``      ``f8630839...``
F0     ``4e783bb5...``      ``94784331...``
G0     ``6bafa915...``      ``d94334a2...``
=====  ===================  ==================

Each whole sign-off ran with the release bars, and the record check compared
each revision's figures with ``runs/signoff.csv``:

=====  ===================================================================  ========
level  verdict                                                              time
=====  ===================================================================  ========
A0     SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt,      1,752 s
       levels, faults
B0     SIGNOFF PASS psync_b0: 31 passed; not applicable: rebuilt, levels,   1,674 s
       faults
C0     SIGNOFF PASS psync_c0: 30 passed; not applicable: frozen, rebuilt,   1,477 s
       levels, faults
D0     SIGNOFF PASS psync_d0: 30 passed; not applicable: frozen, rebuilt,   1,639 s
       levels, faults
E0     SIGNOFF PASS psync_e0: 30 passed; not applicable: frozen, rebuilt,   2,496 s
       levels, faults
F0     SIGNOFF PASS psync_f0: 30 passed; not applicable: frozen, rebuilt,   2,282 s
       levels, faults
G0     started 3 h 52 min into the run, still running when this record
       was written
=====  ===================================================================  ========

F0 is signed off by this run, which closes K4 for F0. G0's own whole sign-off
with the release bars (run 033) passed all its checks but the record check,
which failed only because G0's rows of ``runs/signoff.csv`` were not yet
written (they were recorded afterwards in two partial runs), but G0 is signed
off only when one whole run passes.

The own checks: all 84 passed, among them G0's 16 (bench runs, own run,
bench probe, loop-limit run, scan, gate check, four-state checks, TopMetal2,
equivalence, XOR and its probe, reach probe, spares, pins and floorplan). Commit 6207bbe's ``make signoff`` had no step for
G0's survivor proofs and probes, which were added after it; they were run on
their own in the working build (run 033) and pass.

Beside the run
--------------

No other long job ran beside the release run. While D0's and E0's sign-offs
ran, after every own check of the run had ended, CI ran once on a clean clone
of commit 99ee49f at the lowest scheduling priority (``nice -n 19``) with an
empty home folder: 37 steps passed in 998 s. The kit's extra DRC rules on F0
had finished before the run started (run 033).

Not run
-------

G0's whole sign-off in this run and the three steps after it (G0's clock
report, its input hold against F0's and the paths through its change) had not
finished when this record was written. Those three passed in the working
build on G0's sign-off of run 033. DRC density rules were not run, and the
release sign-offs leave out the kit's extra DRC rules (run 033 ran them on
F0).
