Run 004: floorplan check and the flow's own checks
==================================================

``make check`` holds the placed DEF to the floorplan and scan settings of the
flow (``scripts/check_floorplan.tcl``, read in a fresh OpenROAD session). On
``build/psync/place.def`` of run 002 every rule passes:

::

  PASS outline                die 4880.00 x 1220.00 um, aspect 4.00, wanted 4:1
  PASS utilization            60.2% of the core (cells 1283461, macros 2260873 um2); trial outline, 52% needs a core of 6816028 um2 (5222 x 1305 um at 4:1)
  PASS orientation            P1: west R90, east MXR90
  PASS bit_heights            P1: bit i of both at one height within 0.000 um, pins facing the channel: yes
  PASS keepouts               6 back-to-back gaps under blockages
  PASS pins                   243 signal pins on their edges, Metal1 to Metal5
  PASS routing_layers         signals on Metal2-Metal5, 0 TopMetal2 supply shapes
  PASS scan_flops             10223 sg13g2_sdfrbpq_1, 0 other registers
  PASS chains                 16 chains, lengths 677 678 678 678 678 678 678 678 678 678 678 678 678 678 678 54, 0 flops outside
  PASS chain_balance          core chains differ by 1 flops
  PASS chain_15               chain 15 holds 54 of the 54 clk_fe flops
  PASS scan_enable_tree       1872 buffers, largest fanout 8
  PASS spares                 488 clusters, 2.06% of the cell area, farthest cell 68.0 um from a spare (remap19943)

(The orientation, channel and bit-height lines of the other seven pairs are
left out here.) The spare share differs from run 002's 2.19% because the check
divides by the cell area after repair.

Failing inputs
--------------

A copy of the DEF with bank 3, the east macro of pair P1, turned R90 like its
western neighbour (``) FW ;`` changed to ``) W ;`` on its line) fails, and the
check exits 1:

::

  FAIL orientation            P1: west R90, east R90
  FAIL bit_heights            P1: bit i of both at one height within 0.000 um, pins facing the channel: no
  check_floorplan: 2 rule(s) failed on .../place_flipped.def

A second copy, rewired by an OpenROAD script in scratch so that chain 15
ends on ``u_cdc.u_request_sync.first`` (it swapped places with the chain's
last flop, ``u_cdc.acknowledge``), fails the chain rule:

::

  FAIL chains                 16 chains, lengths 677 678 ... 678 54, 0 flops outside: {chain 15 ends on the synchronizer first stage u_cdc.u_request_sync.first$_DFF_PP0_}

On the way the check also failed twice on good layouts, and both were faults
that it found: the gap blockages had been drawn from the unsnapped pair
positions and missed the macro edges by up to 0.3 um (``no blockage over
757.26 to 777.6``), which the flow now draws from the placed macro edges; and
one chain ended on a register whose output also drives ``cfg_out_data[6]``,
which the check first read as a chain ending on a functional port.

The flow's own checks were each run once on a bad input, in scratch:

======================================== ========================================= ===========================================================
check                                    bad input                                 result
======================================== ========================================= ===========================================================
SDC query that matches nothing           ``get_ports rez_*`` for ``res_*``          ``constraints: get_ports rez_* matches nothing``, exit 1
unconstrained endpoint                   the south port budget taken out           ``unconstrained endpoints``, 27 (``res_*``), exit 1
macro supply shape without a via (R7)    no band straps                            ``320 macro supply pin shapes have no via``, exit 1
======================================== ========================================= ===========================================================

Not seen to fail
----------------

The floorplan stage's own macro check (inside the core, on the manufacturing
grid, apart, orientation) and the rules of the check script other than
orientation, bit heights and chains were not run on a bad input. The check
script tells a synchronizer's first stage by its name (``first`` in
``psync_sync2`` and ``psync_reset_sync``) or by a D input fed straight from a
tie cell, a port or a register of the other clock. ``check_placement`` and
``check_power_grid`` are the tool's own.
