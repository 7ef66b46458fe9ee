Run 021: first whole sign-off of C0, its own checks and views
==============================================================

The C0 layout of run 020 (trial 3) was signed off whole in the working tree,
with its figures written to ``runs/signoff.csv``:

::

  signoff run signoff/psync_c0.toml --record --out build/signoff/psync_c0

It gave SIGNOFF PASS with 29 checks passing, frozen, rebuilt, levels and
faults not applicable, and the record check not applicable because the run
wrote the figures rather than comparing them. Both locked outline goals were
among its goals:

::

  PASS  goals        5 of 5 items passed, 0 s
          c0_die_area_um2        5.3049e+06 (at most 5.31e+06)
          c0_aspect_ratio/min    3.814 (at least 3.8)
          c0_aspect_ratio/max    3.814 (at most 4.2)
  SIGNOFF PASS psync_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This was not a release run, so DRC also ran the kit's extra rules, which took
3,614 s of the run's 62 minutes. The release bars were applied to C0 in the
clean run 022.

Figures
-------

===============================  ======================  ======================
figure                           A0 (run 019)            C0 (this run)
===============================  ======================  ======================
die                              6,534,627 um2, 3.98     5,304,856 um2, 3.81
utilization                      52.7%                   64.8%
synthesized cells                53,710                  53,642
placed cells                     72,112                  70,416
func setup, slow                 +0.134 ns               +0.308 ns
shift setup, slow                +1.525 ns               +0.952 ns
hold, slow / fast                +0.253 / +0.087 ns      +0.221 / +0.075 ns
clock latency, skew              2.04 ns, 0.246 ns       1.78 ns, 0.237 ns
port skew, clock slew            0.062 ns, 68 ps         0.102 ns, 56 ps
wire length                      5,509,316 um            5,371,663 um
power, workload run              87.5 mW                 88.2 mW
IR drop, worst rail              0.090%                  0.087%
DRC, LVS                         0, clean                0, clean
coverage, mutants                99.7/99.4%, 90.0/85.0%  99.7/99.4%, 90.0/85.0%
search time (six passes)         40,756 cycles           40,756 cycles
===============================  ======================  ======================

The bench, coverage and mutant figures are those of B0's bench on the
patched RTL, which is C0's. Shift setup at slow fell to +0.952 ns, on the
reset port's path, whose bound is one core period.

Own checks
----------

Each check that ``make signoff`` runs for C0 was run once by hand on this
layout, by the same command lines, before the clean run:

==================  ======  ==================================================================
step                exit    result
==================  ======  ==================================================================
c0-regions          0       27 regions, fullest ``lane_23`` at 45.7%, bound 50%
c0-floorplan        0       every rule passes on the final DEF: 64.8% against 65%, 420 spare
                            clusters, 2.01% of the cell area, farthest cell 70.2 um, full
                            clusters 0.377% of the lane band's rows and densest
c0-scan             0       16 chains shifted through C0's netlist, lengths from C0's own
                            chain report (593 to 594 and 54)
c0-xcheck-netlist   0       four-state reset of the patched RTL and of C0's netlist
c0-tm2              0       no TopMetal2 shape
c0-equiv            0       complete, 4,465 of 4,465 compare points against the patched RTL
c0-clocks           0       arrivals on this sign-off's SPEF, every group reported
==================  ======  ==================================================================

The scan step first ran with A0's chain report, which the target reads by
default, and failed on ten chains whose length is 593 in C0 against 594 in
A0 (C0 has fewer spare flops). The step now reads C0's own report. The clock
report puts every SRAM of C0 ahead of the earliest flop: at the slow corner
the latest SRAM clock pin is reached at 1.304 ns against 1.567 ns for the
earliest flop (early arrivals), and at the fast corner at 0.592 ns against
0.699 ns.

Views
-----

``make views-c0`` wrote C0's views in 93 s, and its check passed all 22
items: the abstract has every one of the 243 ports on its edge and 108 VDD
and 75 VSS shapes on TopMetal1, and the functional and shift models of the
three corners pass the corner-order, arc and scan-pin checks.

Worst paths
-----------

The run listed the worst func endpoints of this sign-off and took its worst
setup path apart, as run 018 did for A0's release layout. The script now takes
the macro row, the spine and the side regions from the layout itself. The SRAM
placements in the DEF give the macro columns, and the masters' outlines come
from the PDK's SRAM LEF. Only the lane count (24) and the lane share (0.72)
remain options, and C0 uses the defaults:

::

  python3 scripts/worst_paths.py --signoff build/signoff/psync_c0 \
    --def build/psync_c0/final.def

It read the func timing of this sign-off (``setup.rpt`` and ``sta.tsv`` at
the slow corner, ``hold.rpt`` and ``sta.tsv`` at the fast corner), its
slow-corner SPEF and ``effective.sdc``, while the sign-off was still running
its later checks. ``build/psync_c0/final.def`` is byte-identical to the
sign-off's own copy. On A0's release sign-off the changed script prints
the same as the script of run 018, plus one line with the floorplan it
found.

For C0 the script finds the lane regions below y 243.93 um, the strip up to
y 337.32 um and lanes 187.02 um wide. The macros stand from y 340.20 to
1,124.68 um with a halo of 2.88 um, the west region ends at x 64.80 um, the
spine lies between the macro columns at x 1,935.66 and 2,444.16 um, and the
east region starts at x 4,314.54 um. The floorplan log gives the spine as
1,935.52 to 2,444.00 um and the east region from 4,314.72 um, because its
region boxes are not snapped to sites as the macros are.

Worst endpoints
~~~~~~~~~~~~~~~

The 20 worst setup endpoints, func mode at the slow corner, are mostly the
top bits of the lane accumulators:

================  ===========================  =========  ==================  ==================================================
start unit        end unit                     endpoints  slack (ns)          paths
================  ===========================  =========  ==================  ==================================================
u_pattern         lanes 1, 7, 10 and 18        5          +0.308 to +0.366    ``chain_nonzero`` and ``chain_negative`` bits to
                                                                              ``acc_i[23]``, ``acc_q[22]`` and ``acc_q[23]``
u_bcast           lanes 6, 8, 11, 15, 19,      8          +0.309 to +0.372    ``group_data`` and ``group_first`` bits to
                  22 and 23                                                   ``acc_i[23]``, ``acc_q[21]`` and ``acc_q[23]``
u_cfg             u_phase                      1          +0.337              ``frame_gain[10]`` to ``res_timing[15]``
lanes 14 and 19   u_peak                       2          +0.344 to +0.361    lane magnitudes to ``group_magnitude[76]`` and
                                                                              ``group_q[100]``
u_phase           u_loop                       3          +0.350 to +0.359    ``res_timing[7]`` to three ``time_corr`` bits
u_phase           u_phase                      1          +0.350              ``step[2]`` to ``y[25]``
================  ===========================  =========  ==================  ==================================================

The 20 worst hold endpoints, func mode at the fast corner, are mostly the
registers of the FFT-side inputs:

=====================  ===================  =========  ==================  ===========================================
start unit             end unit             endpoints  slack (ns)          paths
=====================  ===================  =========  ==================  ===========================================
port                   u_fft_rx             17         +0.075 to +0.089    ``bs_structure[3]``, ``[7]`` and 15
                                                                           ``fft_data`` bits to their input registers
gen_bank[10].u_bank    u_rdmux              1          +0.086              ``read_data[14]`` to the scan input of
                                                                           ``merge[335]``
gen_bank[10].u_bank,   own SRAM             2          +0.090              ``din`` registers to ``A_DIN``
gen_bank[11].u_bank
=====================  ===================  =========  ==================  ===========================================

Against A0's release layout (run 018), the near-critical setup endpoints
left the peak search for the lanes, and the least hold margin moved from
the SRAM inputs to the FFT-side inputs:

=========================================  ===================  ===================
figure (func mode)                         A0, run 018          C0
=========================================  ===================  ===================
worst setup, slow                          +0.134 ns            +0.308 ns
``u_peak.strip_magnitude[20]``             +0.134 ns            +0.511 ns
``gen_lane[18].u_lane.acc_q[23]``          +0.760 ns            +0.308 ns
worst ``u_peak`` endpoint                  +0.134 ns            +0.344 ns
setup endpoints under 0.5 ns               94 (u_peak 48,       151 (lanes 75,
                                           u_cfg 43, lanes 0)   u_peak 35, u_cfg 7)
worst hold, fast                           +0.087 ns            +0.075 ns
``u_fft_rx.structure[3]``, hold            +0.204 ns            +0.075 ns
hold endpoints under 0.1 ns                57 (55 SRAM pins,    68 (33 SRAM pins,
                                           u_fft_rx 0)          u_fft_rx 26)
=========================================  ===================  ===================

Of the 75 lane endpoints under 0.5 ns, 51 start in the pattern chain and 24
in the broadcast registers.

The worst setup path
~~~~~~~~~~~~~~~~~~~~

The path runs from ``u_pattern.chain_nonzero[19]`` to
``gen_lane[18].u_lane.acc_q[23]`` through 36 stages (the flop's clock-to-Q
and 35 gates), with +0.3080 ns of slack:

==================================  ====================  ====================
part of the data arrival            A0, run 018           C0
==================================  ====================  ====================
launch clock, to the flop's pin     2.1468 ns (22.3%)     1.9256 ns (20.8%)
cells                               7.3263 ns (76.2%)     7.3173 ns (78.9%)
wires (estimate)                    0.1463 ns (1.5%)      0.0336 ns (0.4%)
data arrival                        9.6194 ns             9.2765 ns
cells, share of the data path       98.0%                 99.5%
wire in the load of the cells       574 of 912 fF         188 of 478 fF
routed length of the path's nets    2,938 um              1,081 um
stages on nets over 100 um          8, 2.0483 ns (27%)    3, 1.1770 ns (16%)
ends apart, Manhattan               1,116.8 um            205.1 um
cell to cell along the path         2,416 um              556 um
longest wire                        654.5 um              293.8 um
==================================  ====================  ====================

The three long nets are the first three after the start flop, and their
drivers are the smallest inverters and buffer, inserted by the repair. The
load is the report's ``Cap``, and the step includes the wire into the
driver:

===================  ===========  ==========  ========  ========
driver               cell         routed um   load fF   step ns
===================  ===========  ==========  ========  ========
rebuffer10032        inv_1        233.7       44.37     0.2956
rebuffer10035        inv_1        293.8       64.46     0.4578
rebuffer2741         buf_1        152.4       43.27     0.4236
===================  ===========  ==========  ========  ========

The start flop sits in lane 18 at (1,063.68, 234.36) um, the lane that the
floorplan gives ``chain_nonzero[19]``. The end flop sits in lane 18 too, at
(1,032.48, 60.48) um. The path climbs out of the lane band for its three
buffers, which stand at y 245.70 um just above the band: ``rebuffer10032``
and ``rebuffer2741`` above lane 18, ``rebuffer10035`` above lane 17 at
x 1,135.20 um. The longest wire is ``net10035`` of ``rebuffer10035``, 293.8
um routed, 48.8 fF and six loads, with an estimated 6.0 ps of wire delay.
From there the path runs down through lane 18 in 32 gates, from y 189.0 to
64.3 um. No cell of it lies in the spine or the side regions.

So in C0 the worst path stays inside one lane and is made of cells (99.5% of
the data path). Its wires are short, so the smaller outline hardly shows in
it. The peak search, A0's limit, now has +0.344 ns at worst, on
``group_magnitude[76]`` from lane 14. In A0 that endpoint had +1.363 ns.
C0's settings put this register in lane 12, 440.2 um east of its source
flop in lane 14, where A0 had it 202.4 um away.

The estimate of the wires was checked against the 35 wire steps that the
setup report gives alone (0.1 to 7.6 ps), and it is within 0.1 ps of them.
The path's largest wire estimate (6.0 ps) lies inside that range.

Not traced or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~

* Why the lane accumulators are now the near-critical endpoints, and why the
  repair put inv_1 and buf_1 cells on the first three nets of the path, was
  not traced.
* The hold margin of the FFT-side inputs was not traced. In the constraints
  that the sign-off applied, these inputs are timed against the clock pin of
  one register (``gen_bank[9].u_bank.read_data[33]`` in C0,
  ``u_bcast.quarter_data[11]`` in A0). The margin therefore follows the
  clock arrival at that register and at ``u_fft_rx``, and the two clock trees
  were not compared.
* The halo is read from the row ends beside the macros, so it is exact only
  to within a site (0.48 um). It comes out as the floorplan setting, 2.88
  um, in both layouts. Over every cell of A0's layout, the derived regions
  name the same region for each cell as run 018's constants did.
* Places are cell origins, not pin positions.
* Shift mode, the typical corner and the fast-corner setup files were not
  read.
