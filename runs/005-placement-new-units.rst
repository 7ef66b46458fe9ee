Run 005: placement after the new front end and register units
==============================================================

``make`` was run again after the front end, configuration, phase, loop and
handshake units were updated in the RTL. Synthesis gave 64,434 cells with
10,182 registers, and the combinational path from ``cfg_in_data`` to
``cfg_in_ready`` that failed run 002 is gone. The flow, settings and outline
are those of run 002.

.. image:: 005-placement.png

The picture was drawn by ``scripts/picture.py`` from ``build/psync/place.def``,
in the colours of run 002.

Timing
------

::

  worst slack max -3.23      (after repair of slews and loads)
  tns max -316.46
  worst slack max 0.34       (after setup repair and legalization)
  tns max 0.00

All setup and recovery checks in func at the slow corner now meet:

=================================================== ========== =====================================
path                                                slack (ns) units
=================================================== ========== =====================================
``u_reset_core.second`` to ``u_rdmux.merge[125]``   +0.34      core reset tree into a pair channel
``u_peak.group_magnitude[175]`` to ``strip_i[21]``  +0.37      peak search, group to strip maximum
``u_peak.strip_magnitude[1]``                       +0.42      peak search
``gen_lane[9].u_lane.acc_q[23]``                    +0.45      lane accumulator
``scan_in[15]`` to ``u_cdc.acknowledge``            +8.50      worst clk_fe path
=================================================== ========== =====================================

The estimated hold at the SRAM inputs, with ideal clocks and no hold repair,
is a little worse than in run 003, and now every data input misses,
the sign tables' too:

==================== ======= ============ ============ ================
inputs               corner  worst (ns)   mean (ns)    pins failing
==================== ======= ============ ============ ================
A_DIN (960)          slow    -0.735       -0.587       960
A_DIN                fast    -0.305       -0.245       960
A_ADDR (144)         slow    -0.467       -0.330       144
A_ADDR               fast    -0.216       -0.158       144
A_MEN, A_WEN, A_REN  slow    +0.023       +0.274       0
A_MEN, A_WEN, A_REN  fast    -0.026       +0.085       14
==================== ======= ============ ============ ================

Layout
------

======================================== =============================================================
item                                     value
======================================== =============================================================
scan flops                               10,235 (10,182 of the netlist, 53 in spare clusters)
chains                                   15 core chains of 678 or 679 flops, chain 15 with the 54 clk_fe flops
spare clusters                           488 (53 full, 435 small), 27,617 um2, 2.29% of the cell area before repair
scan enable tree                         largest fanout 8
core reset tree                          1,441 buffers in 4 levels
global placement overflow                0.096
design area                              3,546,657 um2, 60% of the core with the macros
macro supply vias                        no bare shape, fewest cuts on a shape 42 (VDD!), 84, 126
======================================== =============================================================

``make check`` passes every rule on this DEF, and the early sign-off run on it
ends with lock, exceptions, constrained and sdc passing.

Open
----

Slews and loads alone leave -3.23 ns, which setup repair closes; the margin at
placement is 0.34 ns before the clock tree, hold repair and routing. The open
points of run 002 on the loop's side, the lane region fill, the outline and the
spare share still hold.
