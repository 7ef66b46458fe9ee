Run 015: equivalence of the final netlists
==========================================

The proofs were run on the netlists of the first A0 layout (run 010) and its
B0. ``make signoff`` repeats both on the layout of run 017.

The equivalence checker now proves the routed netlist of each revision equal
to its RTL, at every compare point. ``make equiv-final`` takes A0's final
netlist (``build/psync/final.v``, with scan, spares, clock tree, hold buffers
and the timing ECO) against the frozen RTL. ``make equiv-final-b0`` takes B0's
final netlist (``build/psync_b0/final.v``, the metal-only ECO of run 014)
against the patched sources that ``make b0-sources`` writes. Synthesis and the
layout are untouched, so A0 is still the layout of run 010.

Until now the final netlist had no complete proof. Sign-off's RTL check of
run 010 proves all but 103 of its 31,153 compare points and rests those, the
bits of ``res_timing`` behind the phase estimator's multiplier, on random
cycles. The test command proved only the placed netlist, which lacks the
clock tree, the hold buffers and the timing ECO.

What is proved
--------------

Both final jobs make the same claim as the placed-netlist job of the test
command (``make equiv-scan``). Its report and the checker's log were read to
pin the claim down:

=====================  ========================================================
item                   treatment
=====================  ========================================================
outputs                111 output bits compared, every output but ``scan_out``
``scan_out``           taken off the RTL and off a copy of the netlist
SRAM macros            compared at their 4,288 input pins (16 macros)
clock gates            compared at their inputs (22 gates, 66 pins)
registers              not paired one to one; the netlist only has to act as
                       the RTL does from some start state
power-up               every start state of the netlist acts as some start
                       state of the RTL
``scan_en``            held at 0; ``test_mode`` and ``scan_in`` are free
unknowns in the RTL    two case statements leave X; the netlist must agree
                       whatever value they take
glitches               not looked for on clocks and resets, because the design
                       has two clocks
antenna diode          the one cell that only loads a net (on ``scan_en``) is
                       left out
=====================  ========================================================

The result is certified by the checker's proof replay, and no point is
left open. The ``res_timing`` bits that sign-off's RTL check leaves to
random cycles are among the 111 outputs, so they are proved here in full.

Both final targets also read the checker's report and fail unless the
verdict is a pass, every collected point was compared and none is open,
broken, skipped or one-sided, no instance was dropped, and every assumption
is one of the list above. The number of cells left out must equal the
antenna diodes in the netlist. A time-out or "no answer" fails too. The
placed-netlist job now passes through the same report check.

Results
-------

The jobs ran at 4 threads, the include's default, on this machine:

=====================  =============  ===========  ==========  ======  ==========
target                 netlist        RTL          proved      open    wall time
=====================  =============  ===========  ==========  ======  ==========
``equiv-final``        A0 final       A0           4,465       0       8 s
``equiv-final-b0``     B0 final       B0 patched   4,465       0       8 s
``equiv-scan``         A0 placed      A0           4,465       0       69 s
=====================  =============  ===========  ==========  ======  ==========

Wall time is that of the whole make call, reference included. The placed job
spends a minute on the synthesis guidance that it reads. The final jobs read
none, because A0's final netlist proved in 10 s without it (3 threads)
against 70 s with it (6 threads), and a netlist changed by a metal-only ECO
no longer follows the synthesis steps. The final job run on the placed
netlist (``make equiv-final EQ_FINAL=build/psync/place.v``) also proved all
4,465 points, in 11 s at 2 threads.

=================================  ============================  =============================
netlist of A0                      before                        after
=================================  ============================  =============================
final, sign-off's RTL check        31,050 of 31,153 proved,      unchanged
                                   103 on random cycles
final, equivalence checker         not run                       4,465 of 4,465 proved
=================================  ============================  =============================

The two checks count differently. Sign-off's RTL check counts register bits,
and the equivalence checker counts outputs and macro and clock-gate pins with
the registers free, so the figures are not comparable point for point.

The B0 netlist was the one written at 22:50 UTC (SHA-256 starting
``5631c8110a74``). Its ECO cells (the lock AND, the 16 DC muxes and their
decode) are proved against the patched store and loop.

Failing inputs
--------------

Each target was run on wrong inputs and failed, and the report check was run
on edited copies of a passing report:

==========================================  ===========  =======  ===========================================
input                                       result       time     points named
==========================================  ===========  =======  ===========================================
A0 final netlist, B0 patched RTL            no answer    8.6 min  17, bits of ``u_store.bus_data`` first,
                                                                  suspects ``u_store.bus_data[0]`` and ``[1]``
B0 final netlist, A0 RTL                    no answer    8.2 min  17, bits of ``u_store.bus_data`` first,
                                                                  suspects the DC muxes ``spare_207_mux2_1``
                                                                  and ``spare_189_mux2_1``
A0 final, RTL with only the loop change     no answer    8.3 min  2, ``u_loop.corr_update`` and the GATE
                                                                  input of ``u_loop.u_state_gate``,
                                                                  suspect ``u_loop.loop_gate_enable``
A0 final, one XOR of the multiplier made    no answer    10 min   16, the bits of ``u_phase.res_timing``,
XNOR (``u_phase._2392_``)                                         suspect ``u_phase._2392_``
A0 final, time budget of 2 s                no answer    0 s      none
report with 3 points open (edited copy)     incomplete   0 s      ``golden open is 3, not 0``
report with an extra assumption (edited)    incomplete   0 s      ``unexpected assumption``
==========================================  ===========  =======  ===========================================

The wrong netlists ran at 3 threads and the loop-only case at 4. A wrong
netlist ends as "no answer" rather than as a difference with a trace, because
no reset is named and the checker finds no run from power-up on which the
designs part. Either way the target fails, and the log names the differing
points and the suspect cells. With the whole patch the log names only 4 of
the 17 points, all bits of the store's write register. To see the loop's
part, A0's final netlist was run against a copy of the RTL with only the loop
change applied, which named the two loop points above. The DC clear alone was
not run, so the other 13 points of the whole patch are not known by name.
The checker's lines of these runs are kept with the equivalence scripts.

Open and unchecked
------------------

- Scan shift and ``scan_out`` are not compared. ``make scan-shift`` tests the
  shift through every chain by simulation.
- Glitches on clocks and resets and the clock-domain crossings are left to
  sign-off's crossing check. The SRAM macros are compared at their pins only.
- A failing netlist takes 8 to 10 minutes to fail, against 8 s to pass.
- Sign-off's own RTL check still rests the 103 points on random cycles. This
  run leaves that check as it is.
- The B0 proof holds for the netlist above. A new B0 netlist needs a new
  run of ``make equiv-final-b0``.
