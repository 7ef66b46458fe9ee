PSYNC releases
==============

The commit whose figures the README gives is not a release. It mends two
faults in the RTL that every revision shares and lays out all seven
revisions again. Every revision passed a whole release sign-off in the
working build (runs 036 and 037). The one clean ``make signoff
SIGNOFF_FLAGS=--release`` of commit 14764ee (run 038) built the same layouts
and signed off six of them, but B0's rtl check failed there on the inputs on
which it had passed. Release 1.6 will be the first commit whose one clean
run signs off all seven.

Since release 1.5
-----------------

* RTL. ``rtl/psync_cdc.sv`` raises the front end's acknowledge one clk_fe
  cycle after ``fe_corr_valid``, so a front-end reset in a transfer no longer
  loses the update (it can repeat it), and ``rtl/psync_cfg.sv`` marks a table
  changed on every payload word taken from the cycle of the arming
  ``bs_valid`` on (PSYNC design review, Reading at the ports of release 1.5).
  No revision's patch changed.
* Bench. ``+test=resets`` sweeps a front-end reset over a whole transfer and
  ``+test=frames`` puts load packets around the arming ``bs_valid``. Both
  fail on release 1.5's RTL (``tb/README.rst``).
* Layouts. All seven were laid out again (run 035). A0 and C0 take the
  signal pins of release 1.5's layouts from ``flow/pins/``, which D0 to G0
  share through C0, so every revision keeps its outline and pins. B0 takes
  30 spares of the new A0 and G0 42 of the new F0. G0's ECO stage now
  follows hold buffers on the beat data nets and keeps the F0 wire of every
  net it touches but for the branches into pins that left it, so G0's input
  hold stays within 20 ps of F0's (run 037). B0's and G0's frozen lists are
  written from their touched-net reports.
* Documents. The specification and the interface description state the new
  handshake and changed-bit rules, correct five statements and state
  fourteen port behaviours that were left open (PSYNC design review, P3).
* Sign-off. The whole release sign-offs of A0, B0 and F0 (run 036) and of
  C0, D0, E0 and G0 (run 037) passed in the working build, one at a time, and
  so did every own check of ``make signoff`` (run 037).
* Views. ``make views`` wrote and checked the views of all seven revisions,
  and the integration notes give their figures (run 037).

Release 1.5
-----------

Release 1.5 is commit 07789dc. It hands over seven revisions of the block.
A0 to F0 are release 1.4's layouts, rebuilt unchanged from a clean checkout.
G0 is new: a metal-only respin of F0's routed
database that stores both products that contain the DC carrier as zero, in
42 of F0's spare cells, with only metal and via layers changed. One ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone built all seven and
signed off A0 to F0, and G0's sign-off in it was still running when the
release was made (run 034).

Release 1.4 handed over A0 to F0 (run 032), with F0's whole sign-off still
running when it was made. Release 1.5 adds G0, signs off F0 in the release
run, runs the kit's extra DRC rules on F0 to their end, and names the cause
of F0's thin input hold (PSYNC design review, Reading of release 1.4 and
Review of revision G0).

Contents
~~~~~~~~

=============================  ==============================================================
item                           where
=============================  ==============================================================
RTL of A0                      ``rtl/``, one module a file, frozen at commit 6e7a257
B0, C0 and D0 RTL, B0 bench    ``eco/rtl.patch`` and ``eco/tb.patch``, applied by make to copies
E0 RTL, gate properties        ``e0/rtl.patch`` on the patched RTL, ``e0/psync_bind_e0.sv``,
                               the open-enable proof ``e0/open_proof.py``
F0 RTL and bench               ``f0/rtl.patch`` on E0's RTL, ``f0/tb.patch`` on B0's bench
                               (the bank checker only), the port monitor and comparison
                               ``f0/port_monitor.sv``, ``scripts/port_compare.py``
G0 RTL and bench               ``g0/rtl.patch`` on F0's RTL, ``g0/tb.patch`` on F0's bench,
                               G0's own run ``g0/psync_tb_g0.svh``
testbench                      ``tb/``, held as released; runs in ``design.json``,
                               ``eco/design.json``, ``d0/design.json``, ``e0/design.json``,
                               ``f0/design.json`` and ``g0/design.json``
reference model and cases      ``model/``, ``tests/cases/`` (generated)
formal proofs of survivors     ``tests/formal/mutant_proofs.py`` (A0, E0, F0 and G0),
                               bench probes ``tests/formal/survivor_probes.py``
constraints                    ``constraints/psync.sdc``, func and shift modes, the core
                               period from each level's mode table
synthesis, equivalence         ``tools/``
layout flow                    ``flow/``, driven by the Makefile; A0's settings in
                               ``flow/settings``, each later level's changes in
                               ``flow/settings/c0``, ``d0`` and ``f0``
B0 and G0 ECO stages           ``flow/b0.mk``, ``flow/b0_eco.tcl``, ``flow/g0.mk``,
                               ``flow/g0_eco.tcl``, shared edits in ``flow/eco_edit.tcl``
C0 to F0 layouts               ``flow/c0.mk``, ``flow/d0.mk``, ``flow/e0.mk``, ``flow/f0.mk``
spares used by B0 and G0       ``eco/spares_used.rst``, ``g0/spares_used.rst`` (generated)
sign-off configuration         ``signoff/``, one file for each revision, the 120 MHz modes
                               in ``signoff/psync_modes.toml``, the memories of A0 to E0 in
                               ``signoff/psync_macros.toml`` and F0's and G0's in
                               ``signoff/psync_f0_macros.toml``
documents                      specification, interface, design review, integration notes
run records                    ``runs/``
=============================  ==============================================================

F0 changes one file of the held bench's B0 patch on a copy of its own:
``f0/tb.patch`` rewrites B0's bank checker (``tb/psync_bind_b0.sv``) to
1,024 x bank + ``addr[9:0]`` over seven banks. G0's patch, on a copy of F0's
bench, makes the store and bank checkers expect both DC products as zero,
checks the product below DC at its word and slot, restores both products in
the ``b0`` run's A0 reference, points the runs at G0's expected files, and
adds G0's own run behind a define that only ``make g0-runs`` sets. A0 to E0
run the bench as released.

What make builds and hands over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` writes the layouts to ``build/psync/`` (A0),
``build/psync_b0/`` (B0), ``build/psync_c0/`` (C0), ``build/psync_d0/`` (D0),
``build/psync_e0/`` (E0), ``build/psync_f0/`` (F0) and ``build/psync_g0/``
(G0): ``final.gds``, ``final.def``, ``final.odb`` and ``final.v`` in each. The
sign-off reports go to ``build/signoff/`` in a folder for each revision
(``report.json`` with every figure), and the own checks' logs and exit codes
to ``build/signoff/steps/``. The equivalence reports of the final netlists
lie beside each layout, and B0's and G0's layer XOR reports in their
``reports/layer_xor.rpt``. ``make views`` writes the views of the seven
revisions to ``build/views/a0/`` to ``g0/``, as the integration notes
describe. No built file is committed.

How it was checked
~~~~~~~~~~~~~~~~~~

Run 034 cloned the repository at commit 6207bbe into an empty folder beside
the project's locked files, linked an empty build folder and ran ``make
signoff SIGNOFF_FLAGS=--release`` on the machine's 15 cores. It built all
seven layouts, A0 to F0 equal to release 1.4's and G0 equal to run 033's
(DEF files and GDS digests), gave SIGNOFF PASS for A0 to F0 with the release
bars, and passed all 84 own checks. G0's whole sign-off, the run's last
step, started 3 h 52 min in and was still running when this commit was made.
G0's own whole sign-off with the release bars (run 033) passed every check but
the record check, whose rows were then written. Its record is
``runs/034-release.rst``.

CI (``bash scripts/ci.sh``) runs the function checks of A0, B0, D0, E0, F0
and G0, E0's gate properties and open-enable proof, the bound checks of F0
and G0, G0's own run and bench probe, F0's short port comparison with E0, the
layouts of A0 and C0 to F0 through placement, the placed netlists' proofs,
the early sign-offs of all seven and scan shift through E0's and F0's placed
chains. A clean clone of commit 99ee49f passed its 37 steps in 998 s, run at
the lowest priority beside the release run's sign-offs.

Not run for this release
~~~~~~~~~~~~~~~~~~~~~~~~

* G0's whole release sign-off in one run: it was running when this commit
  was made.
* The sign-off's DRC density rules, and the stricter antenna deck of the
  sign-off notes. Release runs leave out the kit's extra DRC rules for a
  block of this size. They were run on F0's layout to their end (run 033),
  and earlier on D0's and E0's (run 028), C0's (run 021) and A0's and B0's
  (run 017), but not on G0's.
* A simulation of the scan enable's change between shift and capture at
  speed. Only static timing covers it.
* E0's bound gate properties run on the RTL only, in the bench's traffic,
  with ``scan_en`` low, on E0, F0 and G0.
* F0's port comparison with E0 covers the 12 runs of the bench's list at one
  seed. The long loop-limit run and the scan and reset benches are not
  compared.
* G0's bench at Dx values other than 3, 5, 6, 8 and 32, and a restart while
  the beat counter reads 8,192.
