PSYNC release 1.2
=================

Release 1.2 is the commit whose figures the README gives. It hands over four
revisions of the block, all built by one ``make signoff`` from a clean
checkout and signed off with the sign-off's release bars in run 026. A0, B0
and C0 are release 1.1's layouts, unchanged, signed off again with the scan
enable timed in shift. D0 is new: C0's function, outline and pins with the
core clock at 130 MHz.

Release 1.1 handed over A0, B0 and C0 (run 022). Release 1.2 adds D0, the
scan enable's timing in shift for every revision with new shift views, the
core period as a variable of each level's mode table, and the items of the
reading of release 1.1 (PSYNC design review, Reading of release 1.1).

Contents
--------

=============================  ==============================================================
item                           where
=============================  ==============================================================
RTL of A0                      ``rtl/``, one module a file, frozen at commit 6e7a257
B0, C0 and D0 RTL, B0 bench    ``eco/rtl.patch`` and ``eco/tb.patch``, applied by make to copies
testbench                      ``tb/``, held as released; runs in ``design.json``,
                               ``eco/design.json`` and ``d0/design.json``
reference model and cases      ``model/``, ``tests/cases/`` (generated)
formal proofs of survivors     ``tests/formal/mutant_proofs.py``
constraints                    ``constraints/psync.sdc``, func and shift modes, the core
                               period from each level's mode table
synthesis, equivalence         ``tools/``
layout flow                    ``flow/``, driven by the Makefile; A0's settings in
                               ``flow/settings``, C0's and D0's changes to them in
                               ``flow/settings/c0`` and ``flow/settings/d0``
B0 ECO stage                   ``flow/b0.mk``, ``flow/b0_eco.tcl``
C0 and D0 layouts              ``flow/c0.mk``, ``flow/d0.mk``
spares used by B0              ``eco/spares_used.rst`` (generated)
sign-off configuration         ``signoff/``, one file for each revision, the 120 MHz modes
                               in ``signoff/psync_modes.toml``
documents                      specification, interface, design review, integration notes
run records                    ``runs/``
=============================  ==============================================================

What make builds and hands over
-------------------------------

``make signoff`` writes the layouts to ``build/psync/`` (A0),
``build/psync_b0/`` (B0), ``build/psync_c0/`` (C0) and ``build/psync_d0/``
(D0): ``final.gds``, ``final.def``, ``final.odb`` and ``final.v`` in each. The
sign-off reports go to ``build/signoff/`` in a folder for each revision
(``report.json`` with every figure), and the own checks' logs and exit codes
to ``build/signoff/steps/``. The equivalence reports of the final netlists lie
beside each layout, and B0's layer XOR report in
``build/psync_b0/reports/layer_xor.rpt``. ``make views`` writes the views of
the four revisions to ``build/views/a0/`` to ``d0/``, as the integration notes
describe. No built file is committed.

How it was checked
------------------

Run 026 cloned the repository into an empty folder beside the project's
locked files, linked an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--release``. That built A0 from the RTL to GDS, synthesized the
patched RTL, ran the B0 ECO on A0's final database, laid C0 out from the
patched netlist and D0 from the patched RTL synthesized at 7.692 ns, ran the
whole sign-offs of A0, B0, C0 and D0 one after another, each with the release
bars, and beside them the own checks of the four revisions: the floorplan,
spare and scan rules on the routed layout, the region fill of C0 and D0 at
placement, the bound assertions and the long loop-limit run, scan shift,
four-state reset checks, TopMetal2 spacing, complete equivalence proofs of the
final netlists, B0's layer XOR with its probe, D0's abstract against C0's, and
the clock arrivals of each revision on its sign-off's parasitics. Its record
is ``runs/026-release.rst``. The record check of each sign-off compared its
figures with ``runs/signoff.csv``, whose A0, B0 and C0 timing figures were
recorded again with the corrected shift mode and whose D0 figures come from
D0's recorded run (runs 024 and 025). CI (``bash scripts/ci.sh``) runs the
function checks of A0, B0 and D0, the layouts of A0, C0 and D0 through
placement, the placed netlists' proofs and the early sign-offs of all four at
every landing.

Not run for this release
------------------------

* The sign-off's DRC density rules (its DRC notes that density was not
  checked), and the stricter antenna deck of the sign-off notes. Release runs
  also leave out the kit's extra DRC rules for a block of this size. C0's
  run 021 and A0's and B0's run 017 ran them. D0's layout was not run with
  them.
* A simulation of the scan enable's change between shift and capture at
  speed. Only static timing covers it.
