PSYNC release 1.1
=================

Release 1.1 is the commit whose figures the README gives. It hands over three
revisions of the block, all built by one ``make signoff`` from a clean
checkout and signed off with the sign-off's release bars in run 022. A0 and B0
are release 1.0's layouts, unchanged. C0 is new: B0's function as a
full-layer stepping in an outline 19% smaller than A0's.

Release 1.0 handed over A0 and B0 (run 017). Release 1.1 adds C0, the release
bars for all three revisions, the long loop-limit run in ``make signoff``,
shift-mode timing models, and the items of the review of release 1.0
(PSYNC design review, Reading of release 1.0).

Contents
--------

=============================  ==============================================================
item                           where
=============================  ==============================================================
RTL of A0                      ``rtl/``, one module a file, frozen at commit 6e7a257
B0 and C0 RTL, B0 bench        ``eco/rtl.patch`` and ``eco/tb.patch``, applied by make to copies
testbench                      ``tb/``, held as released; runs in ``design.json`` and
                               ``eco/design.json``
reference model and cases      ``model/``, ``tests/cases/`` (generated)
formal proofs of survivors     ``tests/formal/mutant_proofs.py``
constraints                    ``constraints/psync.sdc``, func and shift modes
synthesis, equivalence         ``tools/``
layout flow                    ``flow/``, driven by the Makefile; A0's settings in
                               ``flow/settings``, C0's changes to them in ``flow/settings/c0``
B0 ECO stage                   ``flow/b0.mk``, ``flow/b0_eco.tcl``
C0 layout                      ``flow/c0.mk``
spares used by B0              ``eco/spares_used.rst`` (generated)
sign-off configuration         ``signoff/``, one file for each revision
documents                      specification, interface, design review, integration notes
run records                    ``runs/``
=============================  ==============================================================

What make builds and hands over
-------------------------------

``make signoff`` writes the layouts to ``build/psync/`` (A0),
``build/psync_b0/`` (B0) and ``build/psync_c0/`` (C0): ``final.gds``,
``final.def``, ``final.odb`` and ``final.v`` in each. The sign-off reports go
to ``build/signoff/psync/``, ``build/signoff/psync_b0/`` and
``build/signoff/psync_c0/`` (``report.json`` with every figure), and the own
checks' logs and exit codes to ``build/signoff/steps/``. The equivalence
reports of the final netlists lie beside each layout, and B0's layer XOR report in ``build/psync_b0/reports/layer_xor.rpt``.
``make views`` writes the views of the three revisions to
``build/views/a0/``, ``b0/`` and ``c0/``, as the integration notes describe.
No built file is committed.

How it was checked
------------------

Run 022 cloned the repository into an empty folder beside the project's
locked files, linked an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--release``. That built A0 from the RTL to GDS, synthesized the
patched RTL, ran the B0 ECO on A0's final database, laid C0 out from the
patched netlist, ran the whole sign-offs of A0, B0 and C0 one after another,
each with the release bars, and beside them the own checks of the three
revisions: the floorplan, spare and scan rules on the routed layout, C0's
region fill at placement, the bound assertions and the long loop-limit run,
scan shift, four-state reset checks, TopMetal2 spacing, complete equivalence
proofs of the final netlists, B0's layer XOR with its probe, and the clock
arrivals of each revision on its sign-off's parasitics. Its record is
``runs/022-release.rst``. CI (``bash scripts/ci.sh``) runs the function checks
of A0 and B0, the layouts of A0 and C0 through placement, the placed
netlists' proofs and the early sign-offs of all three at every landing.

Not run for this release
------------------------

* The sign-off's DRC density rules (its DRC notes that density was not
  checked), and the stricter antenna deck of the sign-off notes. Release runs
  also leave out the kit's extra DRC rules for a block of this size. C0's
  run 021 and A0's and B0's run 017 ran them.
* Timing of the change between shift and capture through the views, which
  hold ``scan_en`` and ``test_mode`` constant.
