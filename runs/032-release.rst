Run 032: release 1.4, one clean run of all six revisions
=======================================================

Release 1.4 rests on one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone. Before it, the build folders of earlier sessions that no run
used were removed (release 1.3's clean run had filled the disk with them),
which left 83 GB free. The repository was cloned at commit b6ce1d3 into an
empty folder beside the project's locked files, its build folder linked to an
empty folder on the cache disk, and the run started:

::

  git clone REPOSITORY psync
  cd psync
  ln -sfn EMPTY_FOLDER build
  make signoff SIGNOFF_FLAGS=--release

Make built all six layouts in about 30 minutes and then ran the six whole
sign-offs one after another, with the project's own checks beside them. When
this record was written, 3 h 24 min after the start, A0's to E0's sign-offs
and all 68 own checks had passed, and F0's sign-off, the last step, was still
running. The build folder held 24 GB by then.

The six layouts came out as before. The final DEF files of A0 to E0 are
byte-identical to those of the working build, and their GDS digests with the
time stamps cleared are release 1.3's. F0's equal those of run 031's trial 6:

=====  ===================  ==================
level  GDS digest           final DEF (sha256)
=====  ===================  ==================
A0     ``b5c84e3f...``      ``0da9551b...``
B0     ``9d9514b6...``      ``04ef1f5f...``
C0     ``8c3a9849...``      ``e6a8012d...``
D0     ``c6ef651a...``      ``d6210cd3...``
E0     ``c5c9275c...``      ``f8630839...``
F0     ``4e783bb5...``      ``94784331...``
=====  ===================  ==================

Each whole sign-off ran with the release bars, and the record check compared
each revision's figures with ``runs/signoff.csv``:

=====  ===================================================================  ========
level  verdict                                                              time
=====  ===================================================================  ========
A0     SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt,      2,224 s
       levels, faults
B0     SIGNOFF PASS psync_b0: 31 passed; not applicable: rebuilt, levels,   1,858 s
       faults
C0     SIGNOFF PASS psync_c0: 30 passed; not applicable: frozen, rebuilt,   1,393 s
       levels, faults
D0     SIGNOFF PASS psync_d0: 30 passed; not applicable: frozen, rebuilt,   1,398 s
       levels, faults
E0     SIGNOFF PASS psync_e0: 30 passed; not applicable: frozen, rebuilt,   2,678 s
       levels, faults
F0     still running when this record was written (started 3 h 24 min in)
=====  ===================================================================  ========

F0's whole sign-off had passed 20 checks (lock, design, size, placement,
slack, constrained, sdc and the rest) when this record was written. Every
check of a whole run had passed on the same layout in ``--only`` runs
beforehand: placement, macros, electrical, parasitics, slack, clocks,
routing, antenna, power and IR drop (``build/signoff/f0_t6``); lock, design,
bench, size, constrained, exceptions and goals (``f0_record``); gatesim,
equiv, rtl, structure, crossings, grid, LVS, corners, sdc, coverage and
mutants (``f0_rest``, where a goals item failed only because that run left
out the checks that measure its figures); and DRC below. F0 counts as signed
off only when one whole run passes.

F0's own checks in the run:

::

  region_fill: PASS, 27 regions, fullest lane_9 at 48.2%, bound 50%
  check_floorplan: all rules pass on build/psync_f0/final.def
  f0-offset-probe: the floorplan stopped on the channel off the offsets
  bench-bind: 12 passed, 0 failed
  f0-tb-probe: the old decode fails as it must, 984 bank_word messages
  test=loop_limits,loop_steps=280,loop_return=290 PASS 152.5 s  570 results
  scan-shift build/psync_f0/final.v: PASS in 1.8 s
  scan: 102 clock gates, each a sg13g2_slgcp_1 with its test enable on scan_en
  xcheck netlist build/psync_f0/final.v: PASS in 0.5 s
  tm2_spacing: PASS on build/psync_f0/final.gds
  COMPLETE: all 2638 compare points (111 outputs, 2314 macro pins, 213 clock-gate pins)
  compare_pins: PASS, outline 4498.08 x 1179.36 um, 245 pins and 392 shapes equal
  compare_pins: 34 supply shapes of the reference off the strap pitch, not compared
  compare_pins: 14 supply shapes of the abstract off the strap pitch, not compared
  f0-compare: 12 of 12 runs equal at every port and edge
  f0-compare-probe: 9 of 9 cases as expected
  mutant proofs: PASS, 0 failed                (E0 and F0)
  survivor probes: 4 of 4 as they must be       (E0; F0 3 of 3)
  mutant-proofs-gate-probe: the proof failed as it must

Kit's extra DRC rules on F0
---------------------------

F0's final layout (GDS digest ``4e783bb5...``) was run once through the
sign-off's DRC check without the release bars, which applies the kit's extra
rules, in a folder of its own, as run 028 did for D0 and E0:

::

  signoff run signoff/psync_f0.toml --only drc -j 2 --out build/signoff/f0_drc_extra

The check splits the extra rules into six decks of one core each, beside the
base decks. When this record was written, seven decks had finished and one
(``extra0``) had run for 54 minutes:

=======  =====================================
deck     markers
=======  =====================================
wells    1,038 (NW.b1, inside the SRAM macros)
front    0
back     0
extra1   0
extra2   0
extra3   0
extra4   0
extra5   0
extra0   still running
=======  =====================================

The wells markers lie inside the SRAMs, which the check treats as the kit's
black boxes and does not count, as in run 028 (916 there for sixteen 512-word
macros). A first attempt at two cores ran the extra rules as one deck, which
had not finished after 2 h 25 min and was stopped.

CI
--

CI ran on a clean clone of commit fe8f2bd, whose code is that of the release
commit, with an empty home folder: 34 steps passed in 671 s (11 min 11 s),
with the machine otherwise idle at the start. The layouts group ended at
205 s and A0's function checks at about 460 s, and three lanes shared the
remaining checks. Under the load of other runs an earlier version took
1,050 s, and the same set is estimated at 19 to 20 minutes at that load.

Not run
-------

DRC density rules were not run. The release sign-offs leave out the kit's
extra DRC rules for a block of this size. F0's layout ran them here, and one
of the eight decks had not finished when this record was written. F0's whole
release sign-off had not finished either.
