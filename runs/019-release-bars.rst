Run 019: release bars on the A0 release layout, and the long loop run
=====================================================================

Release 1.0 was signed off without the sign-off's release bars. This run
applies them to A0's release layout, in the working tree, whose final DEF is
byte-identical to the one of run 017 and whose GDS has the same digest once
its time stamps are cleared (``scripts/gds_digest.py``):

::

  signoff run signoff/psync.toml --release --out build/signoff/a0_release

It gave SIGNOFF PASS with 30 checks passing and frozen, rebuilt, levels and
faults not applicable. The report marks the run as a release run, and no check
was left out. The whole run took 26 minutes, DRC being the last and longest
check (1,538 s). Its figures equal run 017's: func setup +0.134 ns at slow,
hold +0.087 ns at fast, 87.48 mW, mutants 90.0% (all) and 85.0% (control),
and the record check passed on all 18 figures.

::

  PASS  mutants      2 of 2 items passed, 964 s
  PASS  rtl          7 of 7 items passed, 1199 s
  PASS  lvs          11 of 11 items passed, 1404 s
  PASS  drc          3 of 3 items passed, 1538 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The notes are those of run 017. Among them, survivor 6 of the mutant check
is the wrong negative limit of the loop integrator, which no run of the
bench's list reaches. B0 and C0 were run with the release bars in the clean
``make signoff`` of run 022.

The long loop run
-----------------

``make signoff`` now runs ``+test=loop_limits +loop_steps=280
+loop_return=290`` for A0 and for B0's patched RTL, after the bind run whose
file list it reuses, with a time limit of 900 s. The steps were first run by
hand, as ``make signoff`` runs them, on a machine busy with this sign-off and
two layouts:

=====================  ======  ============  ============================================
step                   exit    seconds       result
=====================  ======  ============  ============================================
``a0-loop-limits``     0       215           570 results, 570 loop steps checked
``b0-loop-limits``     0       196           570 results, 570 loop steps checked
=====================  ======  ============  ============================================

An earlier attempt of both stopped at the bench's regular 120 s limit, which
is why the step sets its own. That the run catches survivor 6 rests on the
hand run on the sign-off's mutant build (PSYNC testbench, Surviving mutants), which
failed from cycle 8,494,314 on.
