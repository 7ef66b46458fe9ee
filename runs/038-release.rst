Run 038: one clean release run of all seven revisions
=====================================================

This run is the one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout that release 1.6 needs. The repository was cloned at commit 14764ee
into an empty folder beside the project's locked files, its build folder
linked to an empty folder on the cache disk, and the run started at 07:22 on
the machine's clock, on its 15 cores and 47 GB, with no other long job:

::

  git clone REPOSITORY psync
  cd psync
  ln -sfn EMPTY_FOLDER build
  make signoff SIGNOFF_FLAGS=--release

Layouts
-------

Make synthesized and laid out all seven revisions in 37 minutes; the first
sign-off started at 07:59. Every final DEF, final netlist and GDS (digest with
the time stamps cleared, ``scripts/gds_digest.py``) equals the one in the
working build that runs 036 and 037 signed off:

=====  ====================  ====================  ====================
level  final DEF (sha256)    final netlist         GDS digest
=====  ====================  ====================  ====================
A0     ``9a3684b04483c7fe``  ``673b2a653339affc``  ``815ae33d8b1e07d7``
B0     ``3a682bf89159219a``  ``0e4008043d3efe7a``  ``a908615035b3e9ff``
C0     ``14d8e65f72216d17``  ``395bf633bbdebb2d``  ``e5f6eea07d262205``
D0     ``362650191abd68d6``  ``6c9bd94ff34c28be``  ``959d878c09ed48fd``
E0     ``16852a4dcf56d161``  ``6584e6e4af57e4e6``  ``f95e597d1e00911e``
F0     ``99b2c9e7cb7408e2``  ``69d8529fa77bae72``  ``862e40b3080ecf02``
G0     ``26c885d995ba093f``  ``b2bf2388dcf41d7c``  ``8b935803d6afb5aa``
=====  ====================  ====================  ====================

Since the layouts are the same, the layout pictures of runs 035 and 037 show
them (``runs/035-final.png``, ``runs/037-c0-final.png`` to
``runs/037-f0-final.png``, ``runs/035-g0-change.png``).

Sign-offs
---------

The seven whole sign-offs ran one after another with the release bars, the
own checks beside them. Each figure of each report was compared with the
report of the same revision from runs 036 and 037.

=====  ========================================================  =======
level  verdict                                                   seconds
=====  ========================================================  =======
A0     SIGNOFF PASS psync: 30 passed; not applicable: frozen,    2,342
       rebuilt, levels, faults
B0     SIGNOFF FAIL psync_b0 (not signed off): 30 passed;        2,780
       failed: rtl; not applicable: rebuilt, levels, faults
C0     SIGNOFF PASS psync_c0: 30 passed; not applicable:         2,187
       frozen, rebuilt, levels, faults
D0     SIGNOFF PASS psync_d0: 30 passed; not applicable:         2,067
       frozen, rebuilt, levels, faults
E0     SIGNOFF PASS psync_e0: 30 passed; not applicable:         2,290
       frozen, rebuilt, levels, faults
F0     SIGNOFF PASS psync_f0: 30 passed; not applicable:         2,258
       frozen, rebuilt, levels, faults
G0     SIGNOFF PASS psync_g0: 31 passed; not applicable:         2,494
       rebuilt, levels, faults
=====  ========================================================  =======

Every figure of all seven reports equals runs 036's and 037's but the
bench's simulation time (A0 47.7 s, B0 48.5 s, C0 50.8 s, D0 58.3 s, E0
95.9 s, F0 75.3 s, G0 85.3 s), which the bench check notes against its
40 s. The make ended at 12:59, 5 h 38 min after the start, with ``make
signoff: FAIL`` because of B0's sign-off alone.

B0's rtl check
~~~~~~~~~~~~~~

B0 failed one check, rtl, which compares the final netlist with the RTL.
Its inputs were byte for byte those on which run 036's B0 sign-off passed the
same check (the RTL copies in ``build/psync_b0/src/rtl``, the design file and
the final DEF and netlist). Run 036 paired all 8,924 registers of both sides
and proved 8,786 of them, the rest resting on random cycles with no
difference. This run's report paired 7,970 and left 950 on each side without
a partner, and the 203 registers that those feed were reported as differing::

  FAIL  rtl          5 of 6 items passed, 2764 s
          fail registers: 203 of 7970 registers' next states differ from the
               RTL: u_cfg.cfg_out_data[0], u_cfg.cfg_out_data[10], ...
          note: 950 registers of the RTL have no partner: u_cfg.table_dx[5],
               u_diff.product_q[6], u_diff.product_q[19], ...
          note: 950 registers of the final netlist have no partner:
               u_cfg.table_code[0][0], u_cfg.table_code[0][1], ...

The unpaired registers are those of the two-dimensional arrays: 768 bits of
``u_diff.history``, 100 of ``u_diff.product_i`` and ``product_q``, and 82 of
``u_cfg``'s tables. The RTL side names them with one flat index
(``u_diff.history[N]``, ``table_code0[N]``) and the netlist with two
(``u_diff.history[i][j]``). The check's folder shows that in this run it also
read the RTL a second way, with Yosys's optimisations
(``rtl/read_slang-optimised``), which run 036's folder does not have, and the
flat names are those of that reading. So the check itself took another course
on the same inputs. Nothing in the project's files tells the two runs apart;
the machine carried the own checks beside both.

B0's whole sign-off was not run again in this session, so this run does not
sign off B0 and is not release 1.6. The cause of the check's other course
was not traced further than its folder shows.

Own checks and the steps after the sign-offs
---------------------------------------------

All 90 own checks of ``make signoff-checks`` ran beside the sign-offs from
07:59 to about 10:50 and left exit status 0. The clock reports of A0 to D0
passed. E0's and F0's clock reports, G0's clock report, G0's input hold against
F0's (``make g0-hold``, 155 s) and the paths through G0's change (221 s)
passed too. ``scripts/step_summary.sh`` read 105 of 106 steps passed, all
but ``b0-signoff``.

Views
-----

``make views`` ran in the same build folder after D0's sign-off, at the
lowest priority beside E0's, and built the views of all seven; each
revision's check passed 22 of 22 items. ``scripts/views_figures.py`` read
from them exactly the figures of ``runs/037-views.txt``.

Not run
-------

The kit's extra DRC rules and the DRC density rules, as in every release
run of a block of this size.
