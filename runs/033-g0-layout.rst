Run 033: revision G0, the metal-only respin of F0
=================================================

G0 clears the low half of ``u_fft_rx``'s beat data output on beat 8,192, so
that both stored products that contain the DC carrier are zero (PSYNC
specification, Revision G0). The RTL patch (``g0/rtl.patch``) renames the
module's output and keeps the register's name, so the register pairs by name
with F0's netlist. The ECO stage (``flow/g0_eco.tcl``, ``make g0``) edits F0's
final database and routes only the nets it touches.

Cone and spares
---------------

Before the ECO was written, F0's final database was read for the cone. Each of
``beat_data[0]`` to ``[23]`` drives two or three cells of ``u_diff`` and one
scan data input. Bit 13 also drives ``remap15970``, a cell that repair renamed
and whose loads are all in ``u_diff``, so ``u_diff`` is the only functional
load. The stage checks this again and stops on any other load. The beat data
registers stand around (2,236, 1,120) um, in the north street over the spine,
and the beat counter's 14 registers about 600 um south at (2,295, 500) um.
Their paths have over 5.9 ns (data) and 3.8 ns (counter) of setup slack at
the slow corner, so a clear 400 um away costs nothing that matters.

Within 700 um of the two groups, 396 spares were unused. 87 of them have
another net's wire over a pin on Metal2 or below, which the router would have
to free, so the stage leaves them. The small clusters of the spine and street
hold one MUX2 each, so the 24 clears take 24 clusters and reach out to 412 um.

============  =====  ==========================================================
group         cells  spares
============  =====  ==========================================================
clears        24     MUX2, nearest free one to each bit's register and loads
decode        13     7 NOR2, 4 NAND2, 2 MUX2 beside the counter
repeaters     2      INV at one and two thirds of the way north
selects       3      INV, eight clears each, west to east
============  =====  ==========================================================

42 spares from 34 clusters, all listed in ``g0/spares_used.rst``.

Trials
------

Trial 1 routed the touched nets at the default spacing. The router reported no
violation, every other net was held, and the reach check passed (114 nets: 24
beat data, 14 counter, 42 new and 34 tie nets). But the sign-off's timing
(``--only timing``) gave +0.040 ns of hold at the fast corner on ``fft_sos``,
against F0's +0.046 ns. The input nets were untouched, and the path showed two
effects of coupling:

- The register's clock came 6 ps later. The branch through
  ``clkbuf_9_8_0_clk_core`` carried 89.1 fF against F0's 79.2 fF, and the leaf
  above it 221.1 fF against 213.6 fF, from new wires beside them.
- On some inputs the data came earlier. ``fft_data[30]``'s buffer drove
  22.0 fF against F0's 24.6 fF, since the beat data nets that had run beside
  it were rerouted to the clears.

49 of the 50 ``fft_*`` endpoints lost 3 to 10 ps at the fast corner. Trial 2
gave the touched nets a non-default rule of three times the minimum spacing on
Metal2 to Metal5, which keeps the new wires off the clock branches. The spares
and the touched nets stayed the same. On the flow's extraction, which gave the
sign-off's +0.040 ns exactly in trial 1:

========  ===========  ===========  ===========
corner    F0           trial 1      trial 2
========  ===========  ===========  ===========
fast      +0.0465 ns   +0.0400 ns   +0.0446 ns
slow      +0.1647 ns   +0.1436 ns   +0.1585 ns
========  ===========  ===========  ===========

The worst endpoint is ``fft_sos`` in every column. In trial 2 every endpoint
still reads a little lower than in F0 (fast: 1.1 ps on average, 5.4 ps at
most; slow: 3.1 ps on average, 17.6 ps at most on ``fft_data[30]``, where the
departed neighbour took 9 ps of data delay). That part comes from the rerouted
beat data nets, which the change cannot keep, and it stays. ``make g0-hold``
fails on a loss over 20 ps or on any negative slack.

Checks
------

The layer XOR against F0 (``make g0-xor``) is empty on all 11 non-metal
layers, Cont included. Metal1 is unchanged too, and Metal2 to Metal5 and Via1
to Via4 differ, all inside (1,800, 304) to (2,835, 1,177) um. The XOR fails on
a copy with one cell moved by a site and on a missing file
(``make g0-xor-probe``). The reach check fails on a report with a net of
another unit, with the ``fft_sos`` register's data net added, and with
``beat_data[5]``'s net left out (``make g0-touched-probe``).

The picture ``runs/033-g0-change.png`` shows the change's corner of the
layout, from (1,800, 380) to (2,900, 1,180) um, with the 42 spares in green:
the clears among ``u_diff`` (red) below the beat data registers (yellow), and
the decode beside the counter at the bottom.

Paths through the change
------------------------

``make g0-change-timing`` reads the worst paths through the ``g0_*`` nets on
the sign-off's parasitics. The setup paths start at the beat counter and run
through the decode, the repeaters and a select into a late operand register.

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    slow    +1.440 ns   +1.108 ns
func    typ     +4.255 ns   +0.638 ns
func    fast    +5.757 ns   +0.381 ns
shift   slow    +33.107 ns  +1.108 ns
shift   typ     +35.922 ns  +0.638 ns
shift   fast    +37.424 ns  +0.381 ns
======  ======  ==========  ==========

Hold at every ``fft_*`` endpoint against F0's (``make g0-hold``, on the
sign-off's parasitics of F0's recorded run 031 and of G0's whole sign-off
below): all 50 endpoints read lower, by 1.1 ps on average and
5.4 ps at most at the fast corner and by 3.1 ps on average and 17.6 ps at
most at the slow one. The worst stays ``fft_sos`` at +0.0446 ns (fast) and
+0.1585 ns (slow).

Sign-off
--------

G0's first whole sign-off with the release bars (``signoff run
signoff/psync_g0.toml --release``) passed 30 checks and failed the record
check alone: runs/signoff.csv had no row yet for four timing-constraint
figures. A recorded run of the checks that hold record figures
(``--record --only bench,size,placement,routing,power,slack,goals``) and one
of ``exceptions,constrained,sdc`` wrote G0's rows. From that sign-off:

::

  slack      setup/func/slow 0.51281 ns, hold/func/fast 0.04457 ns (fft_sos)
  frozen     17 of 17 items passed; frozen.except allows 114 changes (Metal1 to Metal3)
  goals      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; nets_rerouted = 114
  power      52.21 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir         0.069167 % (VDD), 0.063417 % (VSS)
  lvs        compared 244174 instances, 67141 nets and 245 ports
  coverage   lines 99.729 %, branches 98.319 %
  mutants    all 90 % (27 of 30), control 85 % (17 of 20)
  rtl        6555 of 6794 registers' next states proved, 0 differences in 64 random runs

The survivors are those of F0's draw (6, 28 and 31 of all, 94, 97 and 103 of
control). F0's four survivor proofs pass on G0's RTL (``make
g0-mutant-proofs``), and the three bench probes fail as they must on G0's
bench (``make g0-survivor-probes``). The complete proof of G0's final netlist
against G0's RTL closed all 2,638 compare points (``make g0-equiv``). Every
chain of the final netlist shifts, the four-state check passes on G0's RTL and
netlist, all 102 clock gates keep their test enable on ``scan_en``, the
floorplan, scan and spare rules pass on the final layout, and TopMetal2
spacing passes. ``make g0-pins`` finds G0's abstract equal to F0's (245 pins,
406 shapes), and G0's views pass their checks.

Kit's extra DRC rules on F0
---------------------------

F0's final layout (GDS digest ``4e783bb5...``) went once more through the
sign-off's DRC check without the release bars, which applies the kit's extra
rules, in a folder of its own:

::

  signoff run signoff/psync_f0.toml --only drc -j 4 --out build/signoff/f0_drc_k5

All nine decks ran to their end, and the check passed (862 KLayout rules, 3 of
3 items) in 5,310 s. Deck ``extra0``, which had not finished in run 032, took
77 minutes (09:03 to 10:20 on the machine's clock), part of it beside G0's
ECO and sign-off runs.

=======  =====================================
deck     markers
=======  =====================================
wells    1,038 (NW.b1, inside the SRAM macros)
front    0
back     0
extra0   0
extra1   0
extra2   0
extra3   0
extra4   0
extra5   0
=======  =====================================

The wells markers lie inside the SRAMs, which the check treats as the kit's
black boxes and does not count, as in runs 028 and 032. The check did not
need more patience than its default.
