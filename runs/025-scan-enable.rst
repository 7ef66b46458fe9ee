Run 025: the scan enable timed in shift on every revision
=========================================================

Release 1.1 held ``scan_en`` by case analysis in both modes (0 in function, 1
in shift), so its change from shift to capture and back was timed nowhere,
and the shift models had no arc on it. The shift mode now holds only
``test_mode`` high and gives ``scan_en`` the scan pins' 10 ns budget. The
flow repairs in function only, where ``scan_en`` stays at 0, so no layout
changes. A0, B0 and C0 were rebuilt from the first form below to release
1.1's DEF files and netlists byte for byte and to the same GDS digests
(``scripts/gds_digest.py``), and again from the last form in run 026. D0's
layout was built with the first and the second form to the same DEF.

Three forms of the constraint were run through the timing checks of
sign-off before the last one held:

===  ==========================================  ==========================================
     form                                        result
===  ==========================================  ==========================================
1    an input delay against each clock           hold fails on the pairs across the clocks:
     (``-add_delay``), no exception              the clk_fe budget against clk_core flops,
                                                 -0.612 ns at a spare flop's scan enable and
                                                 -0.533 ns at ``scan_out[10]`` (C0's layout)
2    as 1, with the pairs across the clocks      the crossing check fails: 8,986 paths between
     made false paths                            the clocks in shift have no bound (A0)
2a   as 1, with the pairs across bounded by      the SDC check fails: ``set_max_delay`` 40 is
     one shift period (``set_max_delay 40``)     over the specification's 8.333 ns bound
3    one input delay against the core clock      every timing check passes on all four
                                                 layouts
===  ==========================================  ==========================================

Form 1 compares one clock's budget with the other clock's tree, whose
arrival differs by about 1.4 ns at the slow corner, so its failures are not
real. The tester drives ``scan_en`` against the same edge as both clocks in
shift, so form 3 is the physical case: the budget counts from the core
clock's mean arrival, and each flop is timed through its own clock's tree.
Form 3 has no timing exception.

Timed paths
-----------

``scan_en`` now starts paths to 8,986 enable pins in A0 (8,916 scan flops,
48 spare flops and the 22 clock gates' test enables) and to the 16 gated
chain outputs. On A0's release layout (commit c5ba026):

==========================  ============  ============
scan_en paths, shift        slow corner   fast corner
==========================  ============  ============
setup, worst (ns)           +17.556       +24.989
hold, worst (ns)            +1.897        +0.664
clock gate enables, setup   +18.192       +25.396
clock gate enables, hold    +4.971        +1.908
chain outputs, setup        +12.785       +16.817
==========================  ============  ============

B0 gives the same figures within 0.004 ns. C0's least hold of these paths is
+0.182 ns at the fast corner, again at a spare flop, whose scan enable hangs
on the port's net without the tree's buffers, and D0's release layout's is
+0.135 ns, at a configuration register's scan enable. These figures are the
worst of the endpoints whose worst path starts at ``scan_en`` in the sign-off's
slack table (A0 and B0 from their timing checks at commit c5ba026, C0 from its
recorded timing checks, D0 from its release sign-off). The shift mode's worst
slacks stay where they were (A0: +1.525 ns setup at slow, +0.087 ns hold at
fast), since other paths set them.

The timed endpoints in shift rise from 56,076 to 65,062 in A0, because the
functional paths into every scan flop are now timed in shift too, and the
exceptions fall from 10 to 9 with the case analysis gone. Both are figures of
the record, so the timing figures of A0, B0 and C0 in ``runs/signoff.csv``
were recorded again from the timing checks of each revision's sign-off
(``--only timing --record``). The whole sign-offs of run 026 then passed the
record check on them.

The shift views of all four revisions were written again with these
constraints (``make -j2 views``) and carry ``scan_en`` setup and hold arcs at
every corner, which the views check now requires. Against the views written
before, A0's and B0's functional models, functional constraints, abstracts,
netlists and GDS copies have the same digests, and their shift models and
shift constraints are new. Their SPEF files differ, if only in the header's
date, and were not compared further. The C0 views that stood in the build
folder before did not come from C0's release database (their netlist's digest
differs from C0's final netlist), so C0's views were compared with nothing.
Its new views are written from the release database, and their netlist is
C0's final netlist byte for byte.

What was not checked
--------------------

No simulation exercises the shift-to-capture change of ``scan_en`` at speed;
only static timing covers it.
