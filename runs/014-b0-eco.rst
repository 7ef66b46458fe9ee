Run 014: the B0 metal-only ECO
==============================

This record is of the ECO on the first A0 layout (run 010). On the layout of
run 017, with the spare clusters moved, the same stage took 30 spares of the
same kinds, one AND2 from another cluster (``spare_189_and2_1`` in place of
``spare_207_and2_1``) and the rest from the same clusters, whose cells now
stand a few um from their old places. It touched 84 nets, and the freed
neighbours are ``_4231_`` and ``u_diff._00932_`` in place of ``net4705``.

B0 is A0's routed layout with two logic changes made from spare cells and new
wires, and nothing else moved. ``make b0`` runs ``flow/b0_eco.tcl`` on A0's
final database and writes ``final.odb``, ``final.def``, ``final.v`` and
``final.gds`` in ``build/psync_b0``. ``make b0`` took 77 s on 8 threads, the
GDS merge and the timing on sign-off's extraction included, and detailed
routing about 6 s of it.

The start is ``build/psync/final.odb``, the routed and filled database that was
signed off. A0 places its fill cells before detailed routing, so there is no
routed database without fill, and the one before fill (``grt.odb``) has no
detailed wires at all. B0 adds and moves no cell, so the fill stays as it is
and the sign-off's frozen check compares B0 with A0's ``final.def``.

The changes
-----------

Change two ANDs the loop's gate enable with the lock flag. One AND gate takes
``u_loop.loop_gate_enable`` and ``u_peak.result_lock`` (net4619), and its output
``b0_loop_step`` replaces the enable at the clock gate's GATE pin and at the D
pin of ``u_loop.corr_update``. The scan input of ``u_cfg.search_enable`` stays
on ``loop_gate_enable``.

Change one clears bits [15:0] of the store's write register on word 3,584. Each
of the 16 bits gets a mux between its write-data net and the D pin of
``u_store.bus_data[i]``. Its A1 input stays on the tie-low net, so a high select
passes 0 and a low one passes the data. The select comes from a decode of
``wr_index`` = 0_1110_0000_0000:

======================= ======== =============================================
net                     cell     function
======================= ======== =============================================
b0_dc_term_0 to _4      nor2     wr_index bit pairs {0,1}, {2,3}, {4,5}, {6,7},
                                 {8,12} all low
b0_dc_term_5, _6        nand2    terms 0 and 1, terms 2 and 3
b0_dc_term_7            nand2    term 4 and bit 11
b0_dc_term_8            nand2    bits 10 and 9
b0_dc_term_9, _10       nor2     terms 5 and 6, terms 7 and 8
b0_dc_word_0, _1        and2     terms 9 and 10, each to the selects of 8 muxes
b0_store_data_0 to _15  mux2     the 16 clears
======================= ======== =============================================

The match feeds 16 selects, twice the library's fanout limit of 8, so two AND
gates each drive the eight muxes nearest to them, west and east.

Each spare is the nearest one of its cell to the point it serves: the midpoint
of the four loop cells for the AND of change two, the midpoint of the data
register and the store flop for each mux, the midpoint of the input drivers
for each decode gate and the midpoint of its eight muxes for each match gate.
The stage checks that the spare it picks still has every input on its
cluster's tie nets and an open output, and stops if not. It never takes the
next one instead. Run on the B0 database as its start, it stops at the first
spare:

::

  Error: b0_eco.tcl, 87 b0: the nearest sg13g2_and2_1 spare, spare_195_and2_1, is in use

B0 uses 30 spares from 21 clusters: 16 mux2, 7 nor2, 4 nand2 and 3 and2. The
list with places and functions is ``eco/spares_used.rst``, which
``scripts/spares_used.tcl`` writes from the B0 database (``make b0-spares``).
The muxes lie 44 to 223 um from their points, because the clusters around the
write register hold one mux each.

Routing the touched nets only
-----------------------------

Connections change with the global router in incremental mode. The old wires
of every touched net are destroyed, the router gives them new global routes,
and the detailed router wires them on Metal2 to Metal5 with Via1 down to the
cells' Metal1 pins, as A0's own stages do.

The first trial ran the detailed router with every other wire left as it was.
It wired the new nets clean, but a comparison of the DEF's nets with A0's
showed one net outside the change rerouted: net4705, of the loop's
``loop_done`` and ``_2617_`` cells, had moved part of its Metal2 and Metal4.
The stage now makes every other routed net special for the detailed route,
with its shapes copied as special wires, and gives it its own wire back
afterwards. With all 71,065 other nets held, the router stopped:

::

  [ERROR DRT-0073] No access point for spare_195_and2_1/X (sg13g2_and2_1). 1 pins have
  none (sg13g2_and2_1/X FS: 1). Fixed metal, fill, blockages, neighbours or the die's
  edge shut them in.

net4705 runs on Metal2 straight over that AND gate. The stage therefore leaves
free the nets whose Metal1, Via1 or Metal2 shapes cross a pin of a spare it
uses, and counts one as touched only if the router moves it. Freeing the nets
over whole spare cells (20 nets) let three of them move. Freeing those over the
used pins (3 nets) moved only net4705, the same net as in the first trial, and
this is the stage as committed:

::

  b0: 71062 nets held, 3 free over the spares' pins
  b0: net4705 moved to make way
  b0: 30 spares, 83 nets touched

The 83 touched nets are the 30 new nets (``b0_*``), the 13 ``wr_index`` nets
and the 16 write-data nets, which gain a load (the write-data nets also lose
the D pin), ``loop_gate_enable`` and ``net4619``, the tie-low nets of the 21
clusters, and net4705. The stage writes them to
``build/psync_b0/reports/b0_touched_nets.txt``, and the sign-off configuration
of B0 excepts exactly these nets in its frozen layers. Antenna repair in the
router put one jumper on a touched net, and ``check_antennas`` found no
violation. The signal wire grew by about 8.3 mm, to 5,517,752 um (5,509,490 um in
run 010).

Sign-off checks
---------------

::

  signoff run signoff/psync_b0.toml --only timing,frozen,goals,routing,antenna,placement,structure \
    --out build/h_eco/so-b0

  PASS  structure    6 of 6 items passed, 69 s
  PASS  placement    3 of 3 items passed, 92 s
  PASS  antenna      1 of 1 items passed, 300 s
  PASS  frozen       17 of 17 items passed, 387 s
  PASS  slack        39 of 39 items passed, 490 s
  PASS  clocks       16 of 16 items passed, 675 s
  PASS  routing      6 of 6 items passed, 849 s
  ERROR goals        5 of 6 items passed, 0 s

The frozen check kept placement, base layers, clock tree, ports, pins, pin
order and outline with 0 changes, and Metal1 to Metal5 with their vias
changed on the excepted nets only. Its figures are cells_added,
cells_removed, cells_resized and cells_moved all 0, which the four goals of B0
hold, and nets_rerouted 83. The goals item that errs is the locked
search_cycles_six_passes, which needs the bench's figures, and this run left
the bench out. Electrical, parasitics, corners, exceptions, constrained and
sdc passed as well. The run was made on a DEF byte for byte equal to the one
that ``make b0`` writes now.

Layer XOR
---------

``make b0-xor`` compares B0's GDS with A0's on every layer that either holds,
tile by tile on 8 threads, in 4 to 8 minutes. Every base layer is empty, Cont
and the cells' Metal1 included. The differences on the metal and via layers
lie in the two change areas (x 2,333 to 4,953 um):

================ ======== =============
layer            shapes   area (um2)
================ ======== =============
Metal1           0        0
Via1             69       2.1
Metal2           359      416.9
Via2             407      14.6
Metal3           269      786.8
Via3             195      7.0
Metal4           136      1,187.4
Via4             87       3.1
Metal5           41       729.1
TopVia1 and up   0        0
================ ======== =============

``make b0-xor-probe`` shows the XOR fail. It moves one sg13g2_inv_1 of the B0
GDS by one site (0.48 um) into ``build/psync_b0/probe/moved_cell.gds``, and
passes only if the XOR then fails, and fails as well on a missing file:

::

  move_cell_gds: sg13g2_inv_1 at 38.88 230.58 um moved 0.48 um east, written to build/psync_b0/probe/moved_cell.gds
  Activ.drawing 1/0            base          4        1.786  (39.19,231.17;40.48,233.775)
  GatPoly.drawing 5/0          base          2        0.995  (39.19,230.99;40.14,233.955)
  Cont.drawing 6/0             base         22        0.355  (39.26,231.24;40.41,233.705)
  pSD.drawing 14/0             base          1        0.626  (38.95,232.34;39.29,234.18)
  layer_xor: FAIL, 4 layers besides metal and via differ: Activ.drawing 1/0, GatPoly.drawing 5/0,
    Cont.drawing 6/0, pSD.drawing 14/0
  layer_xor: cannot read build/psync_b0/probe/missing.gds: Unable to open file: ... (errno=2) in Layout.read
  b0-xor-probe: the XOR failed on both bad inputs

The cell's own Metal1 moved with it and is listed among the metal layers.

Timing
------

Worst slack in ns in func mode, before (A0) and after (B0). The whole-block
rows are the flow's routed timing (``make timing``, which now extracts the DEF
as sign-off does) and sign-off's. The path rows are from ``make b0-margin`` on
the same extraction.

============================================== ======== ======== ======== ========
check                                          A0 slow  B0 slow  A0 fast  B0 fast
============================================== ======== ======== ======== ========
block setup, flow                              +0.218   +0.218   +2.252   +2.254
block hold, flow                               +0.216   +0.216   +0.072   +0.072
block setup, sign-off                          +0.218   +0.218   +2.252   +2.255
block hold, sign-off                           +0.215   +0.215   +0.072   +0.072
bus_data[15:0] D, setup                        +7.057   +3.309   +7.692   +6.404
bus_data[15:0] D, hold                         +0.443   +0.728   +0.112   +0.220
clock gate GATE, setup                         +6.651   +5.578   +7.545   +7.199
clock gate GATE, hold                          +1.140   +1.362   +0.386   +0.465
corr_update D, setup                           +7.051   +5.932   +7.704   +7.332
corr_update D, hold                            +0.669   +0.891   +0.210   +0.285
lock flag to the res_lock port, setup          +2.105   +1.900   +3.834   +3.769
============================================== ======== ======== ======== ========

The worst path into bus_data now starts at ``wr_index[4]`` and passes the
decode, the east match gate and the mux of bit 14: 3.7 ns of the 7.0 ns of room
that run 013 found. In shift mode the flow reads +0.888 ns (B0) against +0.898
ns (A0) at the slow corner, and sign-off +0.869 ns against +0.880 ns. No timing
repair was needed.

Not covered here
----------------

The equivalence of ``build/psync_b0/final.v`` with the B0 netlist, the B0
bench, DRC, LVS, power, IR drop and crossings were not run in this record. The
frozen exceptions name A0's nets, so an A0 layout rebuilt with other net names
needs them taken again from the touched-net report of a new ``make b0``.
