Run 003: hold estimate at the SRAM inputs (review R5)
=====================================================

The placement stage of run 002 writes the early-path slack of every data,
address and control input of the 16 macros at both corners to
``build/psync/reports/place_macro_hold.rpt``. It is an estimate: the clocks
are ideal, so the macros and their input registers see the same edge, wires
are estimated from placement, and no hold repair has run. The BIST, mask and
delay inputs are tied and not counted.

==================== ======= ============ ================ ===================== =================
inputs               corner  worst (ns)   mean (ns)        worst of the best     pins failing
                                                           macro (ns)
==================== ======= ============ ================ ===================== =================
A_DIN (960)          slow    -0.735       -0.574           -0.391                952
A_DIN                fast    -0.305       -0.240           -0.169                952
A_ADDR (144)         slow    -0.459       -0.329           -0.211                141
A_ADDR               fast    -0.209       -0.159           -0.106                144
A_MEN, A_WEN, A_REN  slow    +0.014       +0.282           +0.268                0
A_MEN, A_WEN, A_REN  fast    -0.030       +0.085           +0.063                16
==================== ======= ============ ================ ===================== =================

The means are of the per-macro means. Every data and address input misses
hold at both corners, by up to 0.74 ns at the slow corner, where the macros'
hold requirement is longest (A_DIN 1.05 to 1.22 ns). The eight data inputs
that meet are on the two sign tables, four on each; why those four was not
looked into. This confirms the plan of delay cells in the channel on each
data and address input of the banks (73 a bank). How many cells each input
needs depends on the delay cells and on the clock tree, and was not measured
in this run.

Not yet known
-------------

The clock tree decides the real figure: a macro clocked early adds to every
input hold, one clocked late eases it but costs the read path. The routed
hold report at sign-off replaces this estimate.
