PSYNC release 1.3
=================

Release 1.3 is the commit whose figures the README gives. It hands over five
revisions of the block. A0, B0, C0 and D0 are release 1.2's layouts, rebuilt
unchanged from a clean checkout in run 030, and their release sign-offs are
those of run 026. E0 is new: C0's function, outline and pins at 120 MHz with
the clock of every idle register group stopped, at 52.6 mW on the workload
run against C0's 88.2 mW, signed off with the release bars in run 030.

Release 1.2 handed over A0, B0, C0 and D0 (run 026). Release 1.3 adds E0,
the scan step's connection and check of every clock gate's test enable,
synthesis clock gating for E0, and one run of the kit's extra DRC rules on
D0's and E0's layouts (PSYNC design review, Reading of release 1.2).

Contents
--------

=============================  ==============================================================
item                           where
=============================  ==============================================================
RTL of A0                      ``rtl/``, one module a file, frozen at commit 6e7a257
B0, C0 and D0 RTL, B0 bench    ``eco/rtl.patch`` and ``eco/tb.patch``, applied by make to copies
E0 RTL, gate properties        ``e0/rtl.patch`` on the patched RTL, ``e0/psync_bind_e0.sv``,
                               the open-enable proof ``e0/open_proof.py``
testbench                      ``tb/``, held as released; runs in ``design.json``,
                               ``eco/design.json``, ``d0/design.json`` and ``e0/design.json``
reference model and cases      ``model/``, ``tests/cases/`` (generated)
formal proofs of survivors     ``tests/formal/mutant_proofs.py``
constraints                    ``constraints/psync.sdc``, func and shift modes, the core
                               period from each level's mode table
synthesis, equivalence         ``tools/``
layout flow                    ``flow/``, driven by the Makefile; A0's settings in
                               ``flow/settings``, C0's and D0's changes to them in
                               ``flow/settings/c0`` and ``flow/settings/d0``, which E0
                               reads too
B0 ECO stage                   ``flow/b0.mk``, ``flow/b0_eco.tcl``
C0, D0 and E0 layouts          ``flow/c0.mk``, ``flow/d0.mk``, ``flow/e0.mk``
spares used by B0              ``eco/spares_used.rst`` (generated)
sign-off configuration         ``signoff/``, one file for each revision, the 120 MHz modes
                               in ``signoff/psync_modes.toml``
documents                      specification, interface, design review, integration notes
run records                    ``runs/``
=============================  ==============================================================

What make builds and hands over
-------------------------------

``make signoff`` writes the layouts to ``build/psync/`` (A0),
``build/psync_b0/`` (B0), ``build/psync_c0/`` (C0), ``build/psync_d0/`` (D0)
and ``build/psync_e0/`` (E0): ``final.gds``, ``final.def``, ``final.odb`` and
``final.v`` in each. The sign-off reports go to ``build/signoff/`` in a folder
for each revision (``report.json`` with every figure), and the own checks'
logs and exit codes to ``build/signoff/steps/``. The equivalence reports of
the final netlists lie beside each layout, and B0's layer XOR report in
``build/psync_b0/reports/layer_xor.rpt``. ``make views`` writes the views of
the five revisions to ``build/views/a0/`` to ``e0/``, as the integration notes
describe. No built file is committed.

How it was checked
------------------

Run 030 cloned the repository into an empty folder beside the project's
locked files, linked an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--release``. That built A0 from the RTL to GDS, synthesized the
patched RTL, ran the B0 ECO on A0's final database, laid C0 out from the
patched netlist, D0 from the patched RTL synthesized at 7.692 ns and E0 from
its gated RTL, with every layout equal to the one signed off before. A0's
whole sign-off passed with the release bars and 39 own checks passed. The
machine's disk then filled, B0's sign-off failed writing its report, and the
run stopped (its record is ``runs/030-release.rst``). E0's whole sign-off was
then run with the release bars on the same layout, and E0's remaining own
checks and D0's pin comparison as ``make signoff`` runs them. B0's, C0's and
D0's sign-offs were not repeated: their layouts, constraints and
configurations are release 1.2's, signed off in run 026.

The record check of E0's sign-off compared its figures with
``runs/signoff.csv``, whose E0 figures come from E0's recorded run (run 029).
CI (``bash scripts/ci.sh``) runs the function checks of A0, B0, D0 and E0,
E0's gate properties and open-enable proof, the layouts of A0, C0, D0 and E0
through placement, the placed netlists' proofs, the early sign-offs of all
five and scan shift through E0's placed chains at every landing.

Not run for this release
------------------------

* The sign-off's DRC density rules (its DRC notes that density was not
  checked), and the stricter antenna deck of the sign-off notes. Release runs
  leave out the kit's extra DRC rules for a block of this size. They were run
  once, outside the release runs, on D0's and E0's layouts (run 028), and
  earlier on C0's (run 021) and on A0's and B0's (run 017).
* A simulation of the scan enable's change between shift and capture at
  speed. Only static timing covers it.
* One clean ``make signoff`` run through all five revisions (run 030 stopped
  on a full disk), and the release sign-offs of B0, C0 and D0 on this
  commit.
* E0's bound gate properties run on the RTL only, in the bench's traffic,
  with ``scan_en`` low. They are no formal proof, and they do not run on E0's
  netlists, which the complete equivalence proofs tie to the RTL.
