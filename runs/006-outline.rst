Run 006: outline at RTL freeze
==============================

The outline is frozen from the placed scan netlist at LANES = 24. The figures
come from ``build/psync/place.def`` of the placement run on the trial outline
(4,880 x 1,220 um), made by ``make place`` on the committed flow before this
change, and from ``make check`` on that DEF:

::

  PASS utilization  57.2% of the core (cells 1106505, macros 2260873 um2); trial outline,
                    52% needs a core of 6475727 um2 (5089 x 1272 um at 4:1)

Derivation
----------

The standard-cell area of that DEF splits as follows (cells counted by name
from the DEF, areas from the cell LEF):

===================================================== ======== =============
part                                                  cells    area (um2)
===================================================== ======== =============
netlist cells, flops swapped to scan flops, resized   52,846   975,460
spare clusters                                        2,710    27,720
core reset tree                                       1,275    18,507
repair buffers and rebuilt logic of placement         10,377   84,557
scan enable tree and scan-out buffers                 23       261
total standard cells                                  67,231   1,106,505
16 SRAM macros                                        16       2,260,873
===================================================== ======== =============

Core area = (1,106,505 + 2,260,873) / 0.52 = 6,475,727 um2. At 4:1 that is
5,089.49 x 1,272.37 um. Rounded up to the placement grid (0.48 um sites,
3.78 um rows) the core is 10,604 sites by 337 rows, 5,089.92 x 1,273.86 um
(6,483,845 um2). The die adds the core margins of 4.8 um (x) and 3.78 um (y):
5,099.52 x 1,281.42 um, an aspect of 3.98.

The cell area includes what placement adds to the scan netlist: the reset
tree, the repair cells and the scan buffers, 103,325 um2 together. Without
them the scan netlist with its spares comes to 1,003,180 um2 and would have
given a core of about 6,277,000 um2. The larger figure was taken, so the block
keeps room for the clock tree, the hold cells and the ECO.

The floorplan settings hold the core size, and the die is derived from it.
``outline_frozen`` is set, so ``make check`` now holds utilization to 52% within
one point instead of reporting the trial outline.

Placement on the frozen outline
-------------------------------

The structure of the floorplan is unchanged. The west and east regions keep
300 um, so the spine takes the extra width (2,175.52 to 2,924.00 um), and the
south band takes the extra height (macros from y = 393.12 um).

====================================== ===================== =====================
figure                                 trial outline         frozen outline
====================================== ===================== =====================
die (um)                               4,880 x 1,220         5,099.52 x 1,281.42
utilization after placement            57.2%                 52.0%
WNS, func, slow, ideal clocks (ns)     +0.09                 +0.58
TNS (ns)                               0.00                  0.00
spare clusters                         488                   526
====================================== ===================== =====================

The frozen-outline column is the committed flow of run 008, with the port
buffers, the scan port spacing, the gated scan outputs and the wider macro
halo of runs 008 and 009. ``make check`` passes every
rule on its placement.
