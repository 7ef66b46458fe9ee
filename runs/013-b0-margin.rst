Run 013: slack on the B0 paths in A0, before the ECO
====================================================

These figures are of the first A0 layout (run 010). Run 017 rebuilt A0 with
the spare clusters moved for the density rule, and B0's ECO then read +0.134
ns of setup and +0.087 ns of hold over the whole block (sign-off slack, run
017 and its quick check before it).

B0 adds logic on two groups of paths of the routed A0 layout. The DC product is
cleared in the store's write register, so the 13 wr_index bits of u_diff reach
bus_data[15:0] of u_store through a decoder and a mux per bit. The loop filter's
step becomes loop_gate_enable AND result_lock, so the lock flag of u_peak reaches
the enable of the loop's clock gate (u_loop.u_state_gate.u_cell, pin GATE) and
the D input of u_loop.corr_update through one AND gate. The slack of these
paths was read in A0 to see whether the gates and their wires fit, before any
spare was touched.

The timing is that of the sign-off on the A0 layout at commit 1d44b07, with its
extraction for each corner, read back in the flow on A0's final database in
func mode:

::

  signoff run signoff/psync.toml --only timing --out build/h_eco/so-a0-timing
  make b0-margin MARGIN_DB=build/psync/final.odb \
    MARGIN_SPEF_SLOW=build/h_eco/so-a0-timing/parasitics/slow_1p08V_125C.spef \
    MARGIN_SPEF_FAST=build/h_eco/so-a0-timing/parasitics/fast_1p32V_m40C.spef \
    MARGIN_REPORT=build/h_eco/a0_margin.rpt

The sign-off run passed slack, electrical, parasitics and corners, with a worst
setup slack of +0.218 ns and a worst hold slack of +0.072 ns over the whole
block, as in run 010.

Paths that the changes touch
----------------------------

Worst slack in ns over the pins of each row. The first rows end at the changed
pins, the others start at the registers whose outputs gain a load.

================================================ ======= ======= ======= =======
pins                                             setup   hold    setup   hold
                                                 slow    slow    fast    fast
================================================ ======= ======= ======= =======
u_store.bus_data[15:0] D, from u_diff.word_low   +7.057  +0.443  +7.692  +0.112
loop clock gate GATE, from loop_gate_enable      +6.651  +1.140  +7.545  +0.386
u_loop.corr_update D, from loop_gate_enable      +7.051  +0.669  +7.704  +0.210
u_diff.wr_index[12:0] Q, to u_store.pair_count   +5.026  +0.509  +6.920  +0.171
u_peak.result_lock Q, to the res_lock port       +2.105  +0.910  +3.834  +0.264
u_loop.loop_gate_enable Q                        +6.651  +0.658  +7.545  +0.204
u_store.bus_data[15:0] Q, to the banks' din      +4.038  +0.509  +6.628  +0.177
================================================ ======= ======= ======= =======

Note that bus_data does not drive the SRAM DIN pins directly. It is loaded into
each bank's own din register (gen_bank[*].u_bank.din), so the DIN pins are one
register further on and no path into them changes.

The new paths do not exist in A0, so the report also gives the room for them:
the required time at the sink (slow corner) less the latest arrival at the
source, and the earliest arrival at the source (fast corner) less the sink's
hold requirement. Gates and wire spend the first and only add to the second.

================================================ ========== ==========
new path                                         setup room hold room
================================================ ========== ==========
wr_index[12:0] to bus_data[15:0] D               7.042 ns   0.155 ns
result_lock to GATE and corr_update D            6.414 ns   0.277 ns
loop_gate_enable to GATE and corr_update D       6.684 ns   0.219 ns
================================================ ========== ==========

A decoder of 13 inputs is five levels of two-input gates, and the spares that
serve it lie within about 250 um, so the first change needs perhaps 2 to 4 ns
of the 7.0 ns. The AND of the second change sits between two registers 240 um
apart and needs well under 1 ns of the 6.4 ns. The lock flag's own path to the
res_lock port keeps 2.1 ns for the extra load. No path lacks room, so nothing
has to be made in A0.

Spares within reach
-------------------

Nearest spares of each kind to the cells of each change, with the Manhattan
distance between cell centres in um. Every one listed is unused in A0.

=============================== ================================================
around                          nearest spares (instance, distance)
=============================== ================================================
wr_index[12:0], (2816, 670)     cluster 208 (full) at 10 to 18 for every kind;
                                then nand2 and nor2 of clusters 468, 477 and 207
                                at 119 to 137
bus_data[7:0], (2704, 609)      mux2: spare_207 79, spare_189 83, spare_188 102,
                                spare_177 144; and2: spare_207 75, spare_189 87
bus_data[15:8], (2523, 614)     mux2: spare_187 42, spare_206 117, spare_205 133,
                                spare_188 149; and2: spare_187 38, spare_206 120
lock flag, (4568, 569)          mux2, inv, nor2, nand2 of spare_194 at 8 to 14;
                                and2: spare_195 238, spare_196 361
loop_gate_enable and            nand2 spare_454 24, mux2 spare_454 34,
corr_update, (4806, 503)        and2: spare_195 81, spare_179 88
clock gate, (4956, 645)         cluster 210 (full) at 43 to 62; and2 spare_210 56
=============================== ================================================

The full clusters around the write register (186 to 189, 205 to 208, 216 to
219) give one mux2 each, so the sixteen clears of the first change spread over
about 16 clusters, some 200 um from the register. That is within the room
above. The full report is ``build/h_eco/a0_margin.rpt``.
