Run 018: worst paths of the A0 release layout
==============================================

Run 017 found func setup at the slow corner 0.084 ns lower after the spare
clusters moved, with the worst path now inside the peak search, and left the
cause untraced. This run lists the worst setup and hold endpoints of that
layout by unit and takes the worst setup path apart: what it is made of and
where it runs on the floorplan.

The run read the timing that the whole release sign-off of A0 wrote to
``build/signoff/a0_release/timing``, in func mode the path report
``setup.rpt`` and the slack table ``sta.tsv`` of the slow corner and
``hold.rpt`` and ``sta.tsv`` of the fast corner. For the wires the run also
read that sign-off's slow-corner SPEF (``parasitics``) and the constraints the
sign-off applied (``effective.sdc``). The layout is ``build/psync/final.def``,
which is byte-identical to the sign-off's own copy. The sign-off was still
running its later checks when its timing was read.
The tables below were printed by a new script, on one thread, in 7 s
(``scripts/worst_paths.py``):

::

  python3 scripts/worst_paths.py
  python3 scripts/worst_paths.py --signoff build/signoff/psync \
    --def build/signoff/psync/layout/final.def

The second command reads the sign-off of the first A0 layout (run 010) for
comparison.

How the script reads the sign-off
---------------------------------

The slack table has one row per endpoint and path group, and every endpoint's
worst row is kept. Setup counts the ``setup`` and ``output setup`` rows.
Recovery and removal are left out (the worst recovery slack is +1.243 ns). A
unit is the first name of the hierarchy, with a generate instance such as
``gen_lane[9].u_lane`` counted whole. Top-level cells count as ``top`` and
ports as ``port``. The path report holds only five paths per group, so the
tables come from the slack table, and the report's worst path must match the
table's worst endpoint and slack.

The path report prints only the cells' output pins, the launch clock pin and
the endpoint pin. Every step of the data path is therefore the wire into a
cell and the cell's own delay together, and only the last wire (to the
endpoint) stands alone. The wire of each net is estimated as the Elmore delay
on the sign-off's SPEF, from the driver to the path's load, times the late
derate of 1.05 in the constraints. The pins' capacitance is the report's
``Cap`` less the SPEF's wire and is spread evenly over the net's loads,
since the script reads no Liberty. The cell delay is the rest of the step.
Against the 35 wire steps that the report does give alone (clock and
endpoint pins, 0.1 to 51.6 ps), the estimate is within 0.7 ps. On the
report of run 010's layout, whose steps reach 103 ps, it is within 2.3 ps.
Places are the cells' placement origins in the DEF. The regions are the A0
floorplan's: the lane regions fill the band to y 282.03 um, the strip above
them reaches y 390.24 um, and the lanes are 212.08 um wide.

Worst endpoints
---------------

The 20 worst setup endpoints, func mode at the slow corner:

================  ============  =========  ===================  ==============================================================
start unit        end unit      endpoints  slack (ns)           paths
================  ============  =========  ===================  ==============================================================
u_peak            u_peak        16         +0.134 to +0.390     ``group_magnitude[81]`` to 14 ``strip_magnitude`` and 2 ``strip_lane`` bits
port              u_cfg         4          +0.381 to +0.396     ``cfg_in_data[2]`` to three table registers, ``[9]`` to ``cfg_error``
================  ============  =========  ===================  ==============================================================

The 20 worst hold endpoints, func mode at the fast corner, are all SRAM
inputs (``A_DIN`` and ``A_ADDR``) fed by their own bank's or table's
registers:

=====================  =========  ===================
unit (start and end)   endpoints  slack (ns)
=====================  =========  ===================
gen_bank[3].u_bank     2          +0.087 to +0.094
u_pattern              8          +0.090 to +0.095
gen_bank[5].u_bank     1          +0.090
gen_bank[7].u_bank     2          +0.091 to +0.093
gen_bank[6].u_bank     4          +0.091 to +0.094
gen_bank[2].u_bank     2          +0.094
gen_bank[1].u_bank     1          +0.094
=====================  =========  ===================

Against the first A0 layout, the near-critical setup endpoints moved into
the peak search:

======================================  ==================  ==================
figure (func mode)                      run 010 layout      run 017 layout
======================================  ==================  ==================
worst setup, slow                       +0.218 ns           +0.134 ns
``u_phase.y[24]``, worst of run 010     +0.218 ns           +0.490 ns
``u_peak.strip_magnitude[20]``          +0.566 ns           +0.134 ns
setup endpoints under 0.5 ns            122 (u_peak 18)     94 (u_peak 48)
hold endpoints under 0.1 ns, fast       157                 57 (55 SRAM pins)
======================================  ==================  ==================

The worst setup path
--------------------

The path runs from ``u_peak.group_magnitude[81]`` to
``u_peak.strip_magnitude[20]`` through 48 stages (the flop's clock-to-Q
and 47 gates), with +0.1339 ns of slack:

===============================  ========  ======
part of the data arrival         ns        share
===============================  ========  ======
launch clock, to the flop's pin  2.1468    22.3%
cells                            7.3263    76.2%
wires (estimate)                 0.1463    1.5%
data arrival                     9.6194
===============================  ========  ======

Of the data path (7.4726 ns) the cells take 98%. The wires cost load rather
than RC delay: of the 912 fF that the path's cells drive, 574 fF (63%) is
wire. Eight stages drive a net routed over 100 um, and their steps add up to
2.0483 ns, 27% of the data path. The load is the report's ``Cap`` and the
step includes the wire into the driver:

===================  ===========  ==========  ========  ========
driver               cell         routed um   load fF   step ns
===================  ===========  ==========  ========  ========
rebuffer9542         inv_1        287.6       58.88     0.3225
rebuffer9543         inv_4        654.5       139.01    0.3448
rebuffer17558        inv_4        145.0       47.29     0.0846
fanout16028          buf_2        386.0       77.54     0.3078
rebuffer16431        inv_4        232.9       54.37     0.1169
remap18767           inv_4        137.6       37.74     0.0829
remap19375           a21oi_1      164.3       46.12     0.5374
u_peak._07369_       inv_2        133.6       23.75     0.2514
===================  ===========  ==========  ========  ========

The start flop sits in lane 13 at (2,246.88, 257.04) um, where the
floorplan holds ``group_magnitude[75]`` to ``[99]``. The end flop sits in
the strip above lane 8 at (3,291.84, 328.86) um, so the ends are 1,116.8 um
apart, Manhattan (1,045.0 um in x, 71.8 um in y). The longest wire is ``net9543``,
654.5 um routed and 133.6 fF, from ``rebuffer9543`` in the strip above
lane 12 at (2,523.84, 287.28) um to ``u_peak._04701_`` above lane 9 at
(3,148.32, 298.62) um, with an estimated 0.056 ns of wire delay. From there
the path does not head straight for its end. It stays above lane 9 for 26
stages, goes back west through the 386 um net of ``fanout16028`` to x 2,670 to
2,703 um above lane 11, and returns east through the net of
``rebuffer16431``.
From cell to cell the path covers 2,416 um. No cell of it lies in the spine
or the side regions.

Between the two layouts the ends hardly moved: the start flop by 5.76 um in
x, the end flop not at all. Its gates did change. The two inverters behind
the start flop (``rebuffer9542`` and ``rebuffer9543``, in the same places)
are an inv_1 and an inv_4 now against an inv_4 and an inv_8 in run 010's
layout, and ``u_peak._04701_`` is an inv_1 against an inv_2. The repair's
other cells on the path carry different names in the two layouts, so they
were not compared one by one.

What it means for C0
--------------------

The worst path is limited by cells driving long wires (63% of their load is
wire) and by the path crossing the strip more than once, not by wire
resistance (2% of the data path). For C0 this points at where the peak
search's gates are placed and how strongly its long nets are driven, more
than at the outline's size. Only the peak search's group registers follow the
lanes, its gates have no placement region, and in A0 the gates of this path settled in the strip above lanes 8 to 12, with
the end flop 1,045 um east of the group register the path starts from. C0
has lanes of 187.0 um, 0.88 times A0's, and its floorplan settings put
the macros at y 340.2 um, which leaves the lane regions to y 243.9 um and a
strip of 93.4 um against 108.2 um. C0's settings also spread each group's
peak registers over the group's four lanes, so ``group_magnitude[81]``
moves to lane 12. Where the peak search's logic lands in C0, and what this
path then costs, can only be read from a C0 sign-off. This script can take
one with ``--signoff`` and ``--def`` once the region constants are C0's.
The run did not look into why the SRAM inputs have the least hold margin, nor
at what C0 does to them.

Failing inputs
--------------

Every probe below exits 1 with one line on standard error and prints
nothing on standard output:

::

  head -n 650 build/signoff/a0_release/timing/func/slow_1p08V_125C/setup.rpt > build/h_wp/setup_cut.rpt
  python3 scripts/worst_paths.py --setup-report build/h_wp/setup_cut.rpt
  worst_paths: FAIL, build/h_wp/setup_cut.rpt: last path has no slack, the report is cut short

======================================  ====================================================================
probe                                   message after ``worst_paths: FAIL,``
======================================  ====================================================================
setup report cut before the worst path  worst path (``u_cdc.fe_freq_corr[2]...``, 7.0915) differs from the table
one step changed, 0.1234 to 0.1334 ns   arrival steps do not add up at remap18455/Y
edge mark of one line set to ``~``      setup_line.rpt:624: cannot read timing line
slack table cut to 60,000 lines         no end line, the table is incomplete
one slack value set to ``nan?``         sta_bad.tsv:2995: slack 'nan?' is no number
hold report or DEF missing              no such file
DEF cut inside its nets                 no net on 29 driver pins, first rebuffer9542/Y
SPEF cut inside its nets                no parasitics for 60 nets, first net11260
======================================  ====================================================================

The cut copies were made with ``head -n 593`` and ``head -n 60000`` of the
sign-off's files, the others with ``sed`` and ``awk`` into ``build/h_wp``.

Not traced or not checked
-------------------------

* The cause of the 0.084 ns drop is still not traced. The run did not time
  the path with run 010's cell sizes, nor find why the repair sized the
  inverters down.
* Per-stage wire delays are estimates, checked only where the report gives
  a wire alone. The path's largest estimate (56 ps) is just above the
  35 steps checked on this report (up to 51.6 ps).
* Places are cell origins, not pin positions, so a few micrometres off.
* The lane share, halo, spine and side widths are constants of A0's
  floorplan. The script takes the core and the macro row from the DEF and
  checks only that the spine lies inside that core.
* The placement part handles a path that starts at a flop. With the
  fast-corner setup files, whose worst path starts at the port
  ``cfg_in_data[9]``, the script stops with ``1 path instances not placed``.
* Shift mode and the typical corner were not read.
