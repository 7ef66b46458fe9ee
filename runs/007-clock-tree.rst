Run 007: clock tree
===================

The clock tree stage (``make cts``) builds the trees of clk_core and clk_fe
on the placement of run 006, reads the constraints again with
``clock_tree_built`` set (so the port budgets count from the tree's mean
arrival), repairs slews and loads, then setup, then hold at both corners with
a margin of 0.05 ns. Leaves drive at most 8 sinks (Liberty's fanout limit).

Leaves stood on the region edges
--------------------------------

The first tree, on the placement as it was, came out with 1.98 ns of skew
(latency 1.42 to 3.40 ns at the slow corner) and slews of up to 318 ps at the
registers of the spine.

The latest registers were those of the differentiator in the spine (up to
3.2 ns) and the earliest those of the lanes. Their clock paths ended in leaf
buffers with 0.1 to 0.2 pF of wire. One of them, ``clkbuf_leaf_680_clk_core``,
stood at (2,930, 1,189) um, just outside the spine region's east edge, while
its eight registers stood at about (2,520, 870) um. The unit regions are
inclusive regions with groups, and the legalizer keeps every cell that joins
no group out of all regions, so the tree's buffers were pushed to the region
edges. The same happened to the repair and hold cells.

The regions only serve global placement, so the stage now drops them (groups
and regions) before the tree. Later legalization moves cells little and keeps
the placement of the units. Trees built by scratch runs on the same placement:

=============================== ================== =========== ============= =============
regions      tree               latency (ns)        skew (ns)   slew (ps)     wire (um)
=============================== ================== =========== ============= =============
kept         timing-driven      1.42 - 3.40         1.98        318           378,141
kept         balanced           1.95 - 2.61         0.65        263           310,549
dropped      balanced           2.19 - 2.27         0.08        101           217,909
dropped      timing-driven      1.23 - 2.14         0.92        100           215,778
=============================== ================== =========== ============= =============

(The figures are the tree builder's own, at the slow corner, before repair.)
With the regions dropped, the timing-driven tree keeps every register within
80 ps and puts the skew on the macros alone: it clocks the 14 banks about
0.9 ns and the two sign tables about 0.5 ns before the registers. That is the
early macro clock that the memory plan allows. It helps the read path and
every input hold of the SRAMs, and costs only the input setup, which has
several nanoseconds in hand. The flow keeps the default, timing-driven tree.

Committed tree
--------------

============ ================== =========== ====================== ============
clock        latency (ns)       skew (ns)   slew at registers (ps) wire (um)
============ ================== =========== ====================== ============
clk_core     1.138 - 2.073      0.935       99.4                   214,598
clk_fe       0.446 - 0.448      0.002       37.9                   1,056
============ ================== =========== ====================== ============

The tree builder's figures, at the slow corner; the skew of clk_core is that
of the early macros.

Late clock arrivals at the slow corner, by kind of sink:

============================ ============================= ==============================
sink                         placement estimate (ns)       routed and extracted (ns)
============================ ============================= ==============================
clk_core registers           2.06 to 2.18, mean 2.11       1.80 to 2.04, mean 1.92
banks                        1.20 to 1.28                  1.05 to 1.12
sign tables                  1.54                          1.39
clk_fe registers             0.47                          0.44
============================ ============================= ==============================

The routed column is from ``build/psync/eco.odb``, extracted with the
platform's rules. The spare flops are plain sinks of the tree and are not
dont_touch. After the stage:

====================== ============ ============ ============ ============
stage                  setup slow   hold slow    setup fast   hold fast
====================== ============ ============ ============ ============
tree, before repair    +0.445       -0.030       +2.169       -0.019
after repair           +0.445       +0.058       +2.169       +0.050
====================== ============ ============ ============ ============

Worst slacks in ns, func mode, estimated wires. The hold TNS of -0.03 ns goes
to 0 with repair, which added 59 buffers for slews and loads and 244 hold
cells, and resized 4 cells. Setup TNS is 0 throughout.

Not checked here
----------------

The clock-pin slew at the typical corner and the port-register spread are
left to sign-off (run 009).
