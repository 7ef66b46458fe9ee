First synthesis and the lane count
==================================

The first synthesis of the complete RTL counted cells by unit at each lane
count the specification allows (``make synth-sizes``, slow corner, register
names kept, before scan). The RTL was that of commit bbcf122 with the
front-end units of the work tree that followed it.

==========================  ==========  ==========  ==========
figure                      24 lanes    32 lanes    48 lanes
==========================  ==========  ==========  ==========
lanes (``gen_lane[*]``)     26,280      35,072      52,608
``u_diff``                  9,600       9,644       9,622
``u_peak``                  5,567       7,385       10,107
banks (``gen_bank[*]``)     2,478       2,478       2,478
other units and the top     10,407      10,761      11,499
total cells                 54,332      65,340      86,314
logic cells                 51,058      61,728      81,846
registers                   8,915       10,181      12,714
standard-cell area (um2)    865,079     1,019,989   1,321,326
==========================  ==========  ==========  ==========

The count nearest the planned 32,000 cells is that of 24 lanes, so ``LANES``
is 24. Every count is well above the plan. A lane takes about 1,100 cells
against the 620 estimated, because it keeps a copy of its I and Q sums for the
peak search (the accumulators restart with the next pass), and the products
of the differential stage (about 9,600 cells against 3,800) are pipelined in
three stages with full-width multipliers. The limit on synthesized cells
(1.5 times the ceiling of 64,000) still holds at every lane count.

With 24 lanes the search takes eight passes. The workload run of the bench
printed ``FIGURE search_cycles 54341`` and ``FIGURE search_passes 8``, which
is 40,756 cycles normalized to six passes, against the limit of 42,000.

Placement at 24 lanes
---------------------

The first placement at 24 lanes used the flow and trial outline of run 005
(4,880 x 1,220 um) on the RTL of commit ba8684b (53,726 cells, 51,278 logic
cells, 857,427 um2 of standard cells before scan). In func at the slow
corner, with ideal clocks, scan flops, 5% derates and 250 ps of uncertainty:

::

  worst slack max -4.16     (after repair of slews and loads)
  tns max -417.20
  worst slack max 0.09      (after setup repair and legalization)
  tns max 0.00
  Design area 3367378 um^2 57% utilization.

The worst endpoint is a recovery check from the core reset tree into a bank's
input register (+0.09 ns). The floorplan check passed every rule: 8,970 scan
flops in 15 core chains of 594 or 595 flops and chain 15 with the 54 clk_fe
flops, 1,679 buffers in the scan-enable tree, and 488 spare clusters at 2.51%
of the cell area with the farthest cell 68.0 um from a spare. The spare share
is over the 2% aimed at, since the channels need their own small clusters
whatever the lane count.

.. image:: lanes24-placement.png
