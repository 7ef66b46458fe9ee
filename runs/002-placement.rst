Run 002: placement along the data flow
======================================

The placement stage (``make place``) runs a timing-driven global placement,
inserts the spare clusters, stitches the scan chains, buffers the scan enable
and the synchronized resets, repairs and legalizes. Slack is read in func at
the slow corner, with the constraints' 5% derates and 250 ps of setup
uncertainty and ideal clocks. The early sign-off run on the result
(``signoff run signoff/psync.toml --early build/psync/place.def``) passed lock,
exceptions, constrained and sdc.

.. image:: 002-placement.png

The picture was drawn by ``scripts/picture.py`` from ``build/psync/place.def``:
macros green, lanes blue, peak search red, broadcast purple, phase orange,
bank logic in the channels dark green, crossing teal, loop pink, registers
grey, spare cells white.

What moved the slack
--------------------

The steps below were run in scratch on a netlist synthesized by hand from the
same RTL an hour earlier (65,337 cells); the last row is the committed flow in
``build/psync``. Rows a to e read the slack after repair of slews and loads,
rows f to j after setup repair and legalization as well.

=== =========================================================== ========= ========== ===================================================
row change                                                      WNS (ns)  TNS (ns)   worst path
=== =========================================================== ========= ========== ===================================================
a   free placement, no regions                                  -1.80     -118.1     cfg_in_first to cfg_in_ready (ports)
b   regions: lanes in the band, loop and crossing west          -7.10     -1,826.7   u_cfg.frame_kp_t to u_loop.time_corr, 4.8 mm
c   region priority fixed, lane pattern anchored                -3.14     -898.7     u_pattern.chain_nonzero[17] to lane 16
d   pattern chain and broadcast registers follow their lanes    -3.42     -914.5     lane 4 magnitude to u_peak.group_magnitude
e   peak group registers follow their lanes                     -4.09     -973.7     lane 17 magnitude to u_peak.group_q
f   setup repair added                                          -4.96     -751.1     u_loop.time_corr to u_cfg.cfg_out_data
g   loop east, chains in bands, trees dont_touch                -2.25     -311.9     u_loop.time_corr to u_cdc.hold_time
h   setup repair keeps the buffers                              -2.21     -195.2     legalization moved cells up to 835 um
i   lane regions in the lower 72% of the band, new cells
    join the region they stand in                               -1.71     -1.71      cfg_in_data to cfg_in_ready (ports)
j   committed flow, ``build/psync``                             -1.65     -1.65      cfg_in_data[30] to cfg_in_ready (ports)
=== =========================================================== ========= ========== ===================================================

In row a the placer put lanes into the spine and the loop and crossing at the
east end, so the front-end outputs crossed the die. Region b held the units
where the floorplan puts them, but the loop then read its gains from the
register file 4.8 mm away within one cycle (about 6 ns of wire). Rows c to e
placed the registers that serve the lanes (pattern chain taps, group and
quarter broadcast registers, group maxima) in the region of the lane they
feed; the paths between lanes and peak search still read badly, as weak
buffers of the placement drove millimetres of wire. Row f, with setup repair,
showed the second path through the register file, the read-back of the loop
outputs into ``cfg_out_data``. Moving the loop east beside the register file
removed both (row g); only the crossing and the front-end reset synchronizer
stay west, and the loop-to-crossing path is register to register.

Row h legalized with an average displacement of 25 um and up to 835 um: the
legalizer keeps every cell that belongs to no group out of all regions, and
the lane regions covered the whole band, so spares, repair buffers and tree
buffers in the band were thrown out of it. The lane regions now fill the
lower 72% of the band, the strip above is open for the broadcast, the peak
search and the phase, and before each legalization a new cell that stands in
a region joins that region's group. The displacement fell to 2.4 um on
average.

Two placement artefacts were taken out on the way. Timing-driven placement
strung the synchronized core reset through about 70 buffers in series (1.0 ns
of recovery miss); the flow now removes the buffers behind each synchronized
reset and builds a tree by place, eight loads a buffer (1,441 buffers in 4
levels for the core reset), and holds it dont_touch because setup repair
otherwise strips it again (row f lost 2 ns of recovery that way). Setup
repair itself runs without removing buffers from row h on.

Result (row j)
--------------

::

  worst slack max -1.69      (after repair of slews and loads)
  tns max -37.80
  worst slack max -1.65      (after setup repair and legalization)
  tns max -1.65

The one failing endpoint is ``cfg_in_ready``: a combinational path from
``cfg_in_data`` and ``cfg_in_first`` to ``cfg_in_ready`` inside the register
file, against 4.6 ns of input and 4.6 ns of output budget in an 8.333 ns
period. No layout can meet it; synthesis reports the same path (FLOW-046).
The next endpoints are register paths with positive slack:

======================================= ========== ======================================
endpoint                                slack (ns) unit
======================================= ========== ======================================
``u_pattern.pair[11]``                  +0.12      pattern generator, beside the tables
``u_pattern.pair[12]``                  +0.18      pattern generator
``u_pattern.chain_negative[0]``         +0.50      head of the pattern chain
``gen_lane[16].u_lane.acc_q[23]``       +0.65      lane accumulator
``u_phase.x[25]``                       +0.65      CORDIC
======================================= ========== ======================================

Recovery of the synchronized resets has +1.07 ns (``u_reset_core.second`` to
``gen_bank[6].u_bank.din[13]``), and the clk_fe outputs have +7.7 ns.

Other figures of the run: 10,223 scan flops (10,182 of the netlist and 41 in
spare clusters), 16 chains of 677 or 678 core flops and 54 clk_fe flops, 488
spare clusters (41 full, 447 small, 26,376 um2, 2.19% of the standard-cell
area before repair), global placement overflow 0.095, design area
3,544,335 um2 (60% of the core with the macros).

Open and unchecked
------------------

- ``cfg_in_ready`` misses by 1.65 ns; the register file needs a registered
  ready, or the budget a change.
- The loop is placed east, not west as the floorplan of the specification
  draws it (see above).
- The eight lane regions that also hold the group registers are filled to
  72.8%, four more to 59.4% and the rest to 47.7%. Routing is not tried yet,
  so their congestion is unknown.
- Utilization is 60% of the trial outline; at 52% the netlist of this run
  needs a core of about 5,222 x 1,305 um.
- The spare share is 2.19%, a little over the 2% aimed at, because every
  channel column needs its own small clusters.
- The hold slack is estimated with ideal clocks and no hold repair (run 003).
