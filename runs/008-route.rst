Run 008: global route, detailed route and the timing ECO
========================================================

The stages after the tree run as ``make grt route eco final gds`` on the tree
of run 007, each from the database of the one before it:

- ``grt`` routes globally on Metal2 to Metal5 with the capacity held back by
  layer (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), repairs slews,
  setup and hold on the global routes, routes the changed nets again and adds
  antenna diodes.
- ``route`` places the fill cells (sg13g2_fill_1 to _8, no decap cells), routes
  in detail and writes the database before it extracts the wires for timing.
- ``eco`` reads the routed database, extracts, repairs on the extracted wires
  (setup aimed 0.4 ns above zero, hold 0.05 ns) and routes only the nets that
  the repair touched.
- ``final`` writes ``final.def``, ``final.v`` (without fill cells) and
  ``final.odb``, and ``gds`` merges the DEF with the kit's cell and SRAM
  layouts in KLayout.

The tracks are those of the cells' grid (0.48 um in x, 0.42 um in y) from the
floorplan. The whole flow from the netlist to the GDS runs in about 4 minutes
on 8 threads; detailed routing takes about 16 s.

Extraction gave the timer nothing
---------------------------------

The first routed run read, after extraction, a setup slack of +1.085 ns and a
hold slack of -0.462 ns at the slow corner, with 842 SRAM data inputs failing
hold. The first ECO padded them and met every check. The first whole sign-off
run on that layout (run 009) then found a setup miss of 1.69 ns:

::

  fail setup/func/slow_1p08V_125C: -1.6883 ns (at least 0), u_loop.time_corr[8]$_DFF_PP0_/Q
       to u_cdc.hold_time[8]$_DFFE_PP_/D; 23 of 19068 endpoints miss, by 9.9 ns in all

The path crosses the strip from the loop in the east to the handshake in the
west through four sg13g2_inv_1 that each drive 0.25 to 0.30 pF of wire, with
edges of 1.5 to 1.8 ns. Read again in the flow, the same path showed 0.00 pF
on every net: the extraction had run without handing its result to the timer,
and the flow had timed the routed block with no wires at all, which the timer
only warned about. The ECO had then sized those inverters down. Both stages
now write the extracted wires to a SPEF file and read it back, and the flow
reads the path at 10.0 ns of arrival, against sign-off's 11.1 ns with its 12%
heavier slow-corner wires.

Global routing reads the same nets much lighter (0.10 to 0.12 pF for each
1.2 mm run), because the wire over the macro field couples to the SRAMs'
Metal4 below, which the estimate does not see. The ECO on extracted wires
is what repairs these nets.

Figures
-------

Worst slacks in ns, func mode, from the committed flow in ``build/psync``.
Placement and the tree read estimated wires, ``grt`` the global routes,
``route`` and ``eco`` the extracted wires.

================== ======== ======== ======== ======== ========== ========== =========
stage              setup    hold     setup    hold     setup TNS  hold TNS   cells
                   slow     slow     fast     fast
================== ======== ======== ======== ======== ========== ========== =========
placement          +0.58    --       --       --       0.00       --         67,671
tree, repaired     +0.445   +0.058   +2.169   +0.050   0.00       0.00       69,429
global route       +0.519   -0.000   +2.404   -0.073   0.00       -0.96      69,429
grt, repaired      +0.477   +0.056   +2.239   +0.050   0.00       0.00       70,843
detailed route     +0.323   -0.011   +2.182   +0.004   0.00       -0.06      70,843
ECO                +0.400   +0.174   +2.222   +0.080   0.00       0.00       72,335
================== ======== ======== ======== ======== ========== ========== =========

The cell counts leave out the fill cells and the macros. Hold at placement is
not read, since the clocks are ideal there (runs 003 and 005 give the SRAM
estimate).

======================================== ==========================================================
item                                     value
======================================== ==========================================================
global route overflow                    none: 32 gcell edges over the adjusted capacity by 34 tracks,
                                         all with free tracks (43 by 45 after repair)
antennas                                 1 diode at global route; 177 violations cured by the router;
                                         ``check_antennas`` finds 0 after route and after the ECO
router violations                        0 after route and after the ECO
ECO                                      1,490 hold cells at 594 endpoints, almost all SRAM data and
                                         address inputs; 2 buffers and 3 resized cells for loads;
                                         4 cells sized up for setup (0.323 to 0.400 ns)
design area                              3,420,355 um2, 53% of the core with the macros
GDS                                      235,981 Via1, 221,753 Via2, 53,799 Via3, 35,682 Via4 cuts
                                         of the router, besides the grid's
======================================== ==========================================================

The hold cells are what the memory plan foresaw (about 80 a bank, with 244
more at the tree and 533 at global route). The tree's early macro clock of
run 007 is worth about 0.8 ns, but the SRAMs' data and address inputs still
miss the 0.05 ns margin by up to 0.06 ns on extracted wires.

.. image:: 008-routed.png

The picture was drawn by ``scripts/picture.py`` from ``build/psync/final.def``
in the colours of run 002, with the clock buffers magenta and the ECO's hold
cells yellow (mostly in the pair channels). Fill cells are left out.

Shift mode
----------

The flow repairs func mode only. ``flow/shift.tcl`` reads the routed database
in shift mode and reports it. On the committed layout every shift-mode setup, recovery and
port check has 1.12 ns or more in hand, the reset ports' 8.333 ns bound
included. On the
layout of the first sign-off run the same check gave -0.01 ns, which sign-off
read as -0.18 ns (run 009); that layout had no port buffers, and the repairs
had strung the reset tree's long nets on chains of buf_1 and buf_2.
