Run 016: clock arrivals and spare density on the final layout
==============================================================

These figures are of the first A0 layout (run 010). The spare-density miss
found here led to the new spare placement of run 017, whose floorplan step
reports the regions again.

Two figures of the final layout had no report from the project's own scripts.
The sign-off's skew and insertion figures count the registers only, not the
SRAM clock pins, and no check showed that full spare clusters are densest
among the lanes, as the specification says (Spare cells). The spare density is
now a rule of ``scripts/check_floorplan.tcl``, which ``make signoff`` runs on
the routed layout. The clock arrivals come from ``scripts/clock_report.tcl``,
which reads the sign-off's parasitics and so runs after the sign-off.

Both were run on ``build/psync/final.def`` with the parasitics that the whole
sign-off run of that layout extracted into ``build/signoff/psync/parasitics``.
The sign-off's own copy of the layout is the same DEF byte for byte, and the
clock report run again after the sign-off had ended gave the same figures.

Clock arrivals
--------------

The script loads one mode at one corner per session, since a session with
several corners mixes their clock latencies. Each session reads the cells' and
the SRAMs' Liberty of its corner, the DEF, the sign-off's SPEF of the corner
and then the constraints with ``psync_mode`` set and ``clock_tree_built`` set,
so the clocks are propagated. It reports the arrival of the rising clock edge
at every sink, late (setup analysis, 1.05 derate) and early (hold analysis,
0.95 derate), and the skew as the spread of the late arrivals within a group.
The groups are:

============ ==================================================================
group        sinks
============ ==================================================================
flops        clock pins of every clk_core or clk_fe flop, the 63 spare flops included
sram         A_CLK of the 16 macros
ports        flops that a timed path from a data input port ends at, or that
             start a timed path to an output port
============ ==================================================================

The reset ports, ``scan_en`` and ``test_mode`` are left out of the port paths,
because in shift mode the reset ports reach every reset pin. One clock gate
has its enable on a port path and is no clock sink, so it is left out too. The
run fails on a missing SPEF, a driver without parasitics other than the
spares' open outputs, a group with no sink, fewer than 16 SRAM clock pins, a
session that fails, and any report line that it cannot read.

::

  CLOCK_DEF=build/psync/final.def CLOCK_PARASITICS=build/signoff/psync/parasitics \
    CLOCK_OUT=build/h_chk/clock CLOCK_THREADS=4 openroad -exit -no_splash scripts/clock_report.tcl

It took 2 min 26 s on 4 threads. The arrivals in ns, func mode:

======== ========= ======= ================= ============= ======= ===============
corner   clock     group   sinks             late min-max  skew    early min-max
======== ========= ======= ================= ============= ======= ===============
slow     clk_core  flops   8,925             1.926-2.174   0.247   1.743-1.967
slow     clk_core  ports   339               2.030-2.132   0.102   1.836-1.929
slow     clk_core  sram    16                1.125-1.511   0.386   1.018-1.367
slow     clk_fe    flops   54                0.457-0.461   0.004   0.414-0.417
slow     clk_fe    ports   50                0.457-0.461   0.004   0.414-0.417
fast     clk_core  flops   8,925             0.850-0.974   0.124   0.769-0.881
fast     clk_core  ports   339               0.891-0.961   0.070   0.806-0.870
fast     clk_core  sram    16                0.504-0.694   0.191   0.456-0.628
fast     clk_fe    flops   54                0.201-0.204   0.003   0.181-0.185
fast     clk_fe    ports   50                0.201-0.204   0.003   0.181-0.185
======== ========= ======= ================= ============= ======= ===============

Shift mode gives the same arrivals, since case analysis leaves the clock
network alone (the clock gates pass the clock in both modes). Only the port
groups grow, to 353 clk_core and 51 clk_fe flops, by the heads of the scan
chains.

The SRAMs against the flops
---------------------------

The plan clocks the macros early, never late. Every SRAM clock pin is reached
before every flop, at both corners and in both modes. Late arrivals, func mode:

================================ ================ ================
sinks                            slow (ns)        fast (ns)
================================ ================ ================
clk_core flops, mean             2.066            0.914
clk_core flops, earliest         1.926            0.850
banks 0 to 13                    1.125 to 1.217   0.504 to 0.551
sign tables 0 and 1              1.511            0.694
banks against the flops' mean    -0.94 to -0.85   -0.41 to -0.36
tables against the flops' mean   -0.555           -0.219
================================ ================ ================

At the slow corner the latest SRAM (a sign table) is still 0.415 ns ahead of
the earliest flop, and at the fast corner 0.156 ns.

Which parasitics
----------------

The flow's own ``build/psync/eco.spef`` is the router's extraction of the same
layout with nominal capacitance (``C_UNIT 1 PF``) and the rules file alone, one
file for both corners. The sign-off writes one SPEF per corner from its own
extraction of the layout, with the via resistances of the kit and the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The
script reads the sign-off's files, because they are the parasitics that the
sign-off times the layout with. It only reads them, so it runs in ``make
signoff`` after the sign-off, with the folder given by ``SIGNOFF_OUT``. Run on
``eco.spef`` in place of both, the same script read the clocks earlier:

======================== ================== ==================
late arrival, func (ns)  sign-off's SPEF    eco.spef
======================== ================== ==================
flops, slow              1.926-2.174        1.799-2.041
SRAMs, slow              1.125-1.511        1.052-1.386
flops, fast              0.850-0.974        0.803-0.898
SRAMs, fast              0.504-0.694        0.473-0.633
======================== ================== ==================

The ``eco.spef`` figures at the slow corner agree with the routed column of
run 007 (registers 1.80 to 2.04 ns), which was read from the same extraction.

Spare density
-------------

The check derives the regions from the layout. The lane band is every row
below the macro field. Each pair's channel runs between the pin edges of its
two macros up to the lower of their tops. The spine is the widest gap between
pair columns. The west and east regions lie beside the macro field. The north
street is what is left above the macros, the rows above the shorter sign
tables included. The rule takes the cell area of full clusters (those that hold
a master that small clusters lack) over the row area of each region and fails
unless the lane band has the highest share. The share of all spares is shown
beside it and not judged, since small clusters fill the narrow channels more
densely for the 75 um reach. The rule is judged on a routed layout and only
reported on a placed one, as the spare rules of the specification hold on the
routed layout.

On the final layout the rule fails:

================ ============ ========== ====== =========== ============ ============
region           rows (um2)   clusters   full   spares      spare/rows   full/rows
                                                (um2)
================ ============ ========== ====== =========== ============ ============
lane band        1,969,778    219        25     12,532      0.636%       0.189%
channels P0-P6   about 50,300 7 to 15    0      318 to 680  0.63-1.36%   0
tables channel   26,545       6          0      287         1.080%       0.055%
spine            583,830      56         28     5,436       0.931%       0.714%
north street     596,963      91         0      4,155       0.696%       0.005%
west             263,081      40         0      1,814       0.690%       0
east             264,231      35         10     2,567       0.972%       0.542%
================ ============ ========== ====== =========== ============ ============

::

  PASS spares                 526 clusters, 2.62% of the cell area, farthest cell 68.9 um from a spare
  FAIL spare_density          full clusters 0.189% of the lane band's rows, denser or faulty: {spine 0.714%} {east 0.542%}

The flow makes a lane-band point full only on every fourth column of every
other grid row, so one point in eight, while every point within 40 um of the
write-data register or the loop filter is full. Those anchors lie in the spine
and the east region, which therefore carry more full clusters per row area
than the lanes, about four and three times as many. The layout is frozen, so
this stays a listed miss until the specification's statement or the layout is
changed. The placed layout of ``build/psync/place.def`` gives the same shares
(reported as ``miss``, not judged).

Bad inputs
----------

Both checks were run on edited copies of the final DEF, written by an odb
script in ``build/h_chk`` (not part of the project):

- ``spares_good.def`` moves the extra cells (AND2, XOR2, A21OI, the scan flop
  and its tie-high) of the 38 full clusters outside the lane band onto lane-band
  small clusters. The rule passed with the lane band at 0.389% against 0.218%
  in the spine.
- ``spares_bad.def`` then moves every full-cluster extra cell of the lane band
  to the north street. The rule failed with the lane band at 0.058% against
  1.096% in the street, and the check ended with exit 1.
- ``sram_clock.def`` disconnects A_CLK of bank 3. The clock report failed in
  every session with "15 SRAM clock pins, 16 expected" and exit 1.
- An empty parasitics folder made the clock report fail with "no parasitics"
  for both corners before any session ran.
- The flow's ``route.spef``, extracted before the ECO, in place of both
  corners' files made every session fail with "3230 drivers without
  parasitics, such as hold22701/X".

Not checked
-----------

The clock figures are of the project's own definition and are not compared
with the sign-off's skew and latency figures, which count differently. The
typical corner was not run. The spare-density rule compares regions as wholes,
so a dense patch of the lane band next to a sparse one is not seen. The rule
was not run on a layout where the lane band legitimately comes out densest,
only on the edited copy above.
