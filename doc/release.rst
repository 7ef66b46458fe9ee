PSYNC release 1.0
=================

Release 1.0 is the commit whose figures the README gives. It hands over two
revisions of the block, A0 and its metal-only respin B0, both built by one
``make signoff`` from a clean checkout and signed off in run 017.

Contents
--------

=============================  ==============================================================
item                           where
=============================  ==============================================================
RTL of A0                      ``rtl/``, one module a file, frozen at commit 6e7a257
B0 RTL and bench change        ``eco/rtl.patch`` and ``eco/tb.patch``, applied by make to copies
testbench                      ``tb/``, runs listed in ``design.json`` and ``eco/design.json``
reference model and cases      ``model/``, ``tests/cases/`` (generated)
formal proofs of survivors     ``tests/formal/mutant_proofs.py``
constraints                    ``constraints/psync.sdc``, func and shift modes
synthesis, equivalence         ``tools/``
layout flow                    ``flow/``, driven by the Makefile
B0 ECO stage                   ``flow/b0.mk``, ``flow/b0_eco.tcl``
spares used by B0              ``eco/spares_used.rst`` (generated)
sign-off configuration         ``signoff/``
documents                      specification, interface, design review, integration notes
run records                    ``runs/``
=============================  ==============================================================

What make builds and hands over
-------------------------------

``make signoff`` writes the layouts to ``build/psync/`` (A0) and
``build/psync_b0/`` (B0): ``final.gds``, ``final.def``, ``final.odb`` and
``final.v`` in each. The sign-off reports go to ``build/signoff/psync/`` and
``build/signoff/psync_b0/`` (``report.json`` with every figure), and the own
checks' logs and exit codes to ``build/signoff/steps/``. The equivalence
reports of both final netlists are in ``build/psync/eqcheck/final/`` and
``build/psync_b0/eqcheck/final-b0/``, the layer XOR report in
``build/psync_b0/reports/layer_xor.rpt``. ``make views`` writes the views of
both revisions to ``build/views/a0/`` and ``build/views/b0/``, as the
integration notes describe. No built file is committed.

How it was checked
------------------

Run 017 cloned the repository into an empty folder, linked an empty build
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. That built A0 from the
RTL to GDS, synthesized the patched B0 RTL, ran the B0 ECO on A0's final
database, ran the whole sign-off of A0 and then of B0, and beside them the
own checks of both revisions (floorplan, spare and scan rules on the routed
layout, bound assertions, scan shift, four-state reset checks, TopMetal2
spacing, complete equivalence proofs of the final netlists, and B0's layer
XOR with its probe). Its record is ``runs/017-release.rst``. CI
(``bash scripts/ci.sh``) runs the function checks of both revisions, the
layout through placement, the placed netlist's proof and the early sign-off
of both revisions at every landing.

Not run for this release
------------------------

* ``signoff run --release`` of either revision. Two more whole runs of about
  80 minutes each did not fit after run 017, and the release bars were
  therefore not applied.
* The sign-off's DRC density rules (its DRC notes that density was not
  checked), and the stricter antenna deck of the sign-off notes.
* A shift-mode timing model. Shift timing ships as its SDC only.
