Run 011: A0 under the frozen outline, and B0 on the first layout
=================================================================

The RTL freeze fixed the outline, so the specification's limits now carry a
goal on the die area, at most 6,534,630 um2 (the 5,099.52 x 1,281.42 um die).
The whole sign-off of the first A0 layout was run again with that goal, and
``runs/signoff.csv`` was renewed from it (``--record``), at commit 1d0a562 on
the layout of run 010.

::

  signoff run signoff/psync.toml --record --out build/signoff/psync

It passed, with the outline among the goals:

::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 4744 s
  figures: ... die_area_um2=6.5346e+06 ... setup_slack_ns=0.21805 hold_slack_ns=0.072293 ...
  SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equalled run 010's. DRC took 79 minutes, against 65 in run 010,
because the machine was busy with the other runs of this round.

B0 on the first layout
----------------------

The first B0 database (run 014) then went through a whole run of
``signoff/psync_b0.toml``. Every check up to ``rtl`` passed, frozen
included (17 of 17 items). The run was stopped during DRC and LVS, because
the new spare-density rule of the routed-layout check had failed on the A0
layout underneath (run 016): full clusters held 0.19% of the lane band's rows
against 0.71% in the spine. The spare placement was changed (specification,
Spare cells), which moves cells, so A0 and B0 were built again and signed off
in run 017. Neither result of this run stands for the layouts now built.

============  ====================  =========================
check         A0, first layout      B0, first layout
============  ====================  =========================
setup (func)  +0.218 ns             +0.218 ns
hold (fast)   +0.072 ns             +0.072 ns
frozen        not applicable        17 of 17 passed
DRC, LVS      passed                not finished (stopped)
verdict       SIGNOFF PASS          none (stopped)
============  ====================  =========================
