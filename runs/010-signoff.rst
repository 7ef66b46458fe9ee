Run 010: whole sign-off of the final layout
===========================================

The layout that ``make`` builds from commit 1d44b07 (the flow with the 2.88 um
macro halo of run 009) on the frozen RTL of commit 6e7a257 was signed off by
one whole run with the figures recorded:

::

  signoff run signoff/psync.toml --record --out build/signoff/psync

It took about 65 minutes of wall time, most of it in the DRC deck with the
extra rules (3,878 s). A fresh ``make gds`` in a clean clone of commit b432455
rebuilt the same DEF and netlist, byte for byte apart from their headers, in
67 s on 8 threads. The verdict:

::

  PASS  slack        39 of 39 items passed, 161 s
  PASS  clocks       16 of 16 items passed, 367 s
  PASS  routing      6 of 6 items passed, 684 s
  PASS  ir           2 of 2 items passed, 761 s
  PASS  rtl          7 of 7 items passed, 842 s
  PASS  lvs          11 of 11 items passed, 1013 s
  PASS  drc          3 of 3 items passed, 3878 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The well-spacing rule NW.b1, which had 2,038 markers in run 009, found none
with the wider halo. ``runs/signoff.csv`` is the command's own record of this
run (``--record``), committed as it wrote it.

.. image:: 010-final.png

Figures
-------

========================================== ==========================================
figure                                     value
========================================== ==========================================
setup slack, func, slow corner             +0.218 ns
setup slack, shift, slow corner            +0.880 ns
hold slack, worst (func, fast corner)      +0.072 ns
clock skew, port skew                      0.236 ns, 0.063 ns
clock slew at the registers (typical)      68 ps
clock latency                              1.97 ns
synthesized cells, logic cells             53,710, 51,278
placed cells                               72,335
utilization                                52.8%
power on the workload run                  86.8 mW
static IR drop, VDD and VSS                0.073% (0.88 mV), 0.085% (1.02 mV)
wire length, vias                          5,509,488 um, 547,215
router and DRC markers                     0, 0
search cycles normalized to six passes     40,756 (limit 42,000)
mutants caught, all and control            86.7%, 85.0%
coverage, lines and branches               99.1%, 98.8%
========================================== ==========================================

What the notes of the run leave out
-----------------------------------

- The SRAMs are black boxes for DRC and LVS; only their pins and the metal
  around them are checked. The density rules were not run (the block is not
  filled for density).
- The IR drop is static and fed at all 118 VDD and 85 VSS pin shapes on
  TopMetal1, so it shows the block's own grid, not the chip's.
- The netlist equals the RTL by proof at all but 103 of 31,153 compare points
  (bits of ``res_timing`` behind the phase estimator's multiplier), which rest
  on 20,000 random cycles. Scan is compared in functional mode only.
- Power comes from the workload's activity without cell delays, so glitch
  power is left out.
- In shift mode the reset crossing is taken on its written reason.

The project's own checks of ``make signoff`` were run on the same layout and
passed: the floorplan, scan and spare rules on the routed DEF (every cell
within 68.9 um of one of 526 spare clusters, 2.62% of the cell area), the
bench with the bound assertions (9 of 9 runs), the scan shift through all 16
chains of the final netlist, the four-state reset check of the RTL and of the
final netlist, and the TopMetal2 spacing on the GDS (no TopMetal2 drawn).
