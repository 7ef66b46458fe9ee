PSYNC integration
=================

PSYNC is one flat hard block, ``psync``, on IHP SG13G2. It holds 16 SRAM
macros and 72,028 placed cells (run 035), runs at 120 MHz on ``clk_core`` and
drives its correction outputs on the 55.296 MHz ``clk_fe``. This note gives
what the chip needs to place, feed, connect and time the block. Ports and
their protocols are in the interface description (PSYNC interface, Ports),
and the floorplan is derived in the specification (PSYNC specification,
Floorplan).

Sign-off figures come from the whole release sign-offs of A0, B0 and F0 in
run 036 and of C0, D0, E0 and G0 in run 037, each revision's in its own
section. Figures said to come from the views run were read by
``scripts/views_figures.py`` from the views that ``make views`` wrote of the
delivered layouts in run 037 (see Views). C0 to G0 run in a smaller outline
with the same ports and constraints file, D0 at 130 MHz and the others at
120 MHz (Revision C0 and the sections after it).

Outline and pins
----------------

The die is 5,099.52 x 1,281.42 um, a 4:1 strip meant to sit between the FFT
to the north and the equalizer to the south. The core inside it is
5,089.92 x 1,273.86 um (PSYNC specification, Floorplan). The outline is
frozen and is the same in A0 and B0.

Every signal pin is a 0.2 x 0.72 um shape on the die edge. The pins of the
top and bottom edges stay within the span of the spine, near the middle of
the strip, so that the FFT and the equalizer reach them on short wires. The
sides and groups come from the floorplan settings of the layout, and the
counts, layers and spans from the abstract of the views run.

======  ===========================================  =====  ======  ======================
edge    ports                                        pins   layer   span (um)
======  ===========================================  =====  ======  ======================
top     ``fft_*``, ``bs_*``                          60     Metal4  x 2,558.88 to 2,923.68
bottom  ``res_*``, ``clk_core``, ``rst_core_n``      29     Metal4  x 2,549.76 to 2,923.68
left    ``fe_*``, ``clk_fe``, ``rst_fe_n``           51     Metal3  y 177.66 to 255.78
right   ``cfg_*``, ``scan_*``, ``test_mode``         103    Metal3  y 72.66 to 1,185.66
======  ===========================================  =====  ======  ======================

``clk_core`` is the westmost pin of the bottom edge (x 2,549.76) and
``clk_fe`` stands at y 218.82 on the left edge. The abstract has every one of
the 243 ports of the netlist, with the directions of the netlist.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its
TopMetal1 straps. The straps are 3.2 um wide and run north to south. They
alternate VSS and VDD 30 um apart on a 60 um pitch, and further VDD straps
stand over the band of every SRAM where its ``VDD!`` pins lie (PSYNC
specification, Floorplan). In the abstract of the views run ``VDD`` has 118
shapes, 109 of them the full core height of 1,274.71 um and 9 of them 16 um
long, and ``VSS`` has 85, all full height.

TopMetal2 belongs to the chip, and the block draws nothing on it (the
TopMetal2 spacing check of ``make signoff``, run 037). The block's grid assumes that the chip's TopMetal2
grid joins every TopMetal1 strap of both nets by TopVia2. The specification
allows 3% static drop on each rail. A0's sign-off (run 036) measured 0.081%
(VDD) and 0.083% (VSS) with all 118 VDD and 85 VSS shapes held at the
supply, so these figures cover the block's own grid only, and the drop of the
chip's grid comes on top of them. The block took 87.4 mW on the workload run
of the same sign-off.

Layers
------

Inside the block, Metal1 carries the cell rails and pins, Metal2 to Metal5
carry the signals, Metal5 also holds horizontal supply straps in the south
band and the north street, and TopMetal1 holds the vertical straps. The
abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
routes over the block on TopMetal2 only. The block is not filled for density,
and the sign-offs' DRC did not check the density rules.

Clocks
------

================  ===========  ==========  ======================================
clock             period (ns)  frequency   use
================  ===========  ==========  ======================================
``clk_core``      8.333        120 MHz     everything but the front-end outputs
``clk_fe``        18.084       55.296 MHz  ``fe_*`` outputs and chain 15
both, shift mode  40.0         25 MHz      scan shift
================  ===========  ==========  ======================================

The two clocks are asynchronous to each other. The constraints take 0.25 ns
of setup and 0.05 ns of hold uncertainty on every clock and derate cell and
wire delays by 5% early and late. A0's sign-off (run 036) measured a clock
latency of 1.77 ns, a skew of 0.258 ns, a port skew of 0.154 ns and a setup
slack of +0.315 ns (func) and +0.927 ns (shift) at the slow corner. The hold
slack was +0.223 ns at the slow corner and +0.081 ns at the fast one.

The timing models give each clock's tree delay from the port to the
registers and the shortest period that the block's own paths allow. The
figures below are A0's, for a rising clock at zero input slew, from the views
run. B0's are within 0.003 ns of them, but for its minimum ``clk_core``
period at the slow corner, 7.991 ns. ``clk_core`` spans about 1 ns between
its earliest and latest sinks because the SRAMs are clocked early (PSYNC
specification, Memories).

======  ==============================  ==============================  ==================
corner  ``clk_core`` tree, min to max   ``clk_fe`` tree, min to max     minimum period
======  ==============================  ==============================  ==================
slow    0.727 to 1.778 ns               0.255 to 0.260 ns               8.019 / 4.161 ns
typ     0.497 to 1.159 ns               0.168 to 0.173 ns               5.017 / 2.645 ns
fast    0.366 to 0.819 ns               0.120 to 0.125 ns               3.384 / 1.774 ns
======  ==============================  ==============================  ==================

The minimum periods are given as ``clk_core`` / ``clk_fe``. At the slow
corner, the 8.333 ns period less the +0.315 ns slack of A0's sign-off is
8.018 ns, within 0.001 ns of the model's 8.019 ns.

Port budgets
------------

Each budget is the external delay that the constraints allow outside the
block, against the clock of the port. The minimum external delay is 0 on
every port. The budgets count from the mean clock arrival at the block's
registers, which the written constraints name as a reference register clock
pin. The constraints drive every input with ``sg13g2_buf_2`` and load the
``cfg_*`` outputs with 30 fF and the other outputs with 20 fF.

=========================  ======  ==========  ============  ===========  ===========
ports                      edge    clock       func (ns)     shift (ns)   direction
=========================  ======  ==========  ============  ===========  ===========
``fft_*``, ``bs_*``        top     clk_core    3.3           10.0         in and out
``res_*``                  bottom  clk_core    3.3           10.0         out
``cfg_*``                  right   clk_core    4.6           10.0         in and out
``fe_*``                   left    clk_fe      8.1           10.0         out
``scan_*`` chains 0 to 14  right   clk_core    4.6           10.0         in and out
``scan_*`` chain 15        right   clk_fe      4.6           10.0         in and out
``scan_en``                right   clk_core    held low      10.0         in
=========================  ======  ==========  ============  ===========  ===========

The reset ports have one core period (8.333 ns) of wire to every reset pin
they reach, with the clock latency ignored, and no removal check, because
they are asserted asynchronously.

Resets
------

``rst_core_n`` and ``rst_fe_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, two cycles of its clock after the port rises, so the clock must run
for the release. The chip must hold each reset low for its minimum length
(PSYNC interface, Resets).

==============  ====================================  ================================
reset           minimum length                        what it clears
==============  ====================================  ================================
``rst_core_n``  3 ``clk_core`` cycles (25 ns)         every clk_core register except
                                                      the correction holding register
``rst_fe_n``    3 ``clk_fe`` cycles (54.3 ns)         the ``fe_*`` outputs and the
                                                      acknowledge
==============  ====================================  ================================

No order between the two resets is required. Either can be applied alone,
and a core reset in the middle of a transfer delivers either the old or the
new correction words, never a mix (PSYNC interface, Resets). A front-end reset
in a transfer never loses the update. The words either reached the front end
before the reset or arrive after the release, and a reset that falls just
after the pulse sends them once more, so the front end must take a second
``fe_corr_valid`` with the same words as a repeat. ``fft_ready``
rises within four ``clk_core`` cycles after ``rst_core_n`` is released, and
no carrier or configuration word is taken before that.

Scan and test pins
------------------

Every flop is a scan flop (``sg13g2_sdfrbpq_1``). The scan shift of
``make signoff`` on A0's final netlist (run 037) found 16 chains: chains 0
to 14 of 594 or 595 ``clk_core`` flops (8,915 in all) and chain 15 of the 54
``clk_fe`` flops.

=============  =====  ============================================================
pin            width  use
=============  =====  ============================================================
``scan_en``    1      shift enable, also the test enable of the clock gates
``test_mode``  1      reset ports in place of the synchronizers
``scan_in``    16     chain inputs, ``scan_in[15]`` in clk_fe
``scan_out``   16     chain outputs, ``scan_out[15]`` in clk_fe
=============  =====  ============================================================

In functional mode the chip must hold ``scan_en`` and ``test_mode`` low. In
shift mode it holds ``test_mode`` high and drives ``scan_en`` within the
10 ns budget of the table above, against the same tester edge as both clocks.
The shift constraints time ``scan_en`` at every scan flop, spare flop, clock
gate test enable and gated chain output, through each clock's own tree, so
its change from shift to capture and back is timed (run 025). Each
``scan_out`` bit is gated by ``scan_en``, so it reads 0 in functional mode. In
shift mode both clocks run at 25 MHz and the tester holds both resets high.
The scan shift through all 16 chains of every revision's final netlist
passed in run 037. No test patterns ship with the block.

Clock-domain crossing
---------------------

The only crossing is inside the block. After each loop update the frequency
and timing correction words go from ``clk_core`` to ``clk_fe`` by a
four-phase request and acknowledge, each through a two-flop synchronizer
(PSYNC interface, Correction handshake). The constraints give each crossing
one core period (8.333 ns) of wire and logic with the clock latency ignored,
and no hold check. The chip needs no constraint of its own for the crossing,
but it must time ``clk_core`` and ``clk_fe`` as asynchronous clocks.

The timer leaves these exceptions out of the timing models, because they end
on the synchronizer inputs. A fan-in query on A0's and B0's final netlists
(run 037) found only register clock pins behind those 50 data inputs and no
input port, so no arc of the models depends on them.

SRAMs
-----

The 14 RM_IHPSG13_1P_512x64_c2_bm_bist and 2 RM_IHPSG13_1P_512x32_c2_bm_bist
macros have ``A_DLY`` tied to 1, ``A_BM`` to all ones, and ``A_BIST_EN`` with
the other BIST inputs to 0 (PSYNC specification, Memories). None of their
pins reach the block's ports, so the chip has no BIST access to them. A core
reset leaves their contents as they are. Sign-off checked them as the kit's
black boxes in DRC and LVS, so the chip's LVS needs the kit's views of both
macros.

Views
-----

``make views`` writes the views of all seven revisions, and ``make
views-a0`` to ``make views-g0`` those of one, into ``build/views/a0`` to
``build/views/g0``. Each reads the routed database and the DEF that the layout
wrote with it. The views follow the database by a hash of its contents and
never start the layout, so a revision whose database is missing fails. The
views are built, not committed, and ``SHA256SUMS`` in each folder lists them.
With ``make -j3`` the views of A0, B0 and G0 took 241 s on a machine busy with
sign-off runs (run 037).

============================  ==============================================================
file                          contents and how it was made
============================  ==============================================================
``psync.gds``                 copy of the layout's GDS, with the kit's cell and SRAM layouts
``psync.lef``                 abstract with every port and the TopMetal1 supply pins, and
                              Metal1 to TopMetal1 blocked over the outline
``psync.v``                   the final netlist, without supply pins and fill cells
``psync_<corner>.lib``        timing model of the functional mode, one corner a session
``psync_shift_<corner>.lib``  timing model of the shift mode, one corner a session
``psync_<corner>.spef``       sign-off's extraction of the DEF, wire capacitance scaled
``psync_func.sdc``            the functional mode's constraints, as the timer writes them
``psync_shift.sdc``           the shift mode's constraints, as the timer writes them
============================  ==============================================================

======  ===========================  ===========================  ===================
corner  standard cells               SRAMs                        wire capacitance
======  ===========================  ===========================  ===================
slow    1.08 V, 125 C                1.08 V, 125 C                1.12 x nominal
typ     1.20 V, 25 C                 1.20 V, 25 C                 nominal
fast    1.32 V, -40 C                1.32 V, -55 C                0.88 x nominal
======  ===========================  ===========================  ===================

The SPEF files come from one extraction of the DEF with the kit's RC rules,
as sign-off extracts it, and differ only in their capacitance unit. The
scales of the slow and fast corners are sign-off's, and the typical corner
takes the nominal extraction. The kit has fast SRAM views at -55 C only.

Each timing model is written in a session that has read only its own
corner's libraries and one mode's constraints. In a trial session with the
slow and fast libraries loaded, the timer wrote the slow corner's minimum
period into the fast model. The models are written without the input drivers
of the constraints, so that the chip's own drivers, not the block's assumed
``sg13g2_buf_2``, time the input arcs.

The shift models are for timing scan shift through the block at the top.
They come from the shift constraints, in which ``test_mode`` is held high,
``scan_en`` is an input with its 10 ns budget and both clocks have a 40 ns
period, so the chip uses them in its own shift mode, with ``test_mode`` held
high and ``scan_en`` timed through the models' arcs, and the functional
models everywhere else. A model without ``shift`` in its name is always the
functional one. The shift models
add the clock-to-output arcs of the 16 ``scan_out`` pins, which read 0 in
functional mode. Their other clock-to-output arcs match the functional
models of the same corner within 0.01% in the views run. Flat timing with the
netlist, the SPEF files and ``psync_shift.sdc`` stays available for shift.

Note these limits of the shift models, all seen in the views run:

- The shift models have setup and hold arcs on ``scan_en`` at every corner,
  which the views check requires. No model has an arc on ``test_mode``,
  because the constraints of both modes hold it constant, and the functional
  models have none on ``scan_en``, which is held low there.
- The scan flops check their data input whatever the scan enable, so the
  shift models also carry the setup and hold arcs of the functional inputs,
  and their minimum period is that of the functional paths (8.019 ns for
  ``clk_core`` at the slow corner in A0), not that of the chains. Both fit easily
  in the 40 ns shift period.
- In shift the reset ports reach every flop. The models give ``rst_core_n``
  a setup arc against ``clk_core`` (5.804 ns in A0 and 5.801 ns in B0 at the
  slow corner) in place of the one-period bound of the constraints.

Each model's session writes the worst setup and hold slack of its corner and
mode into its log (``logs/<corner>.log``, ``logs/shift_<corner>.log``). These
sessions time without the input drivers, so their figures differ a little
from the sign-off's (A0's +0.315 ns and +0.927 ns of setup at the slow
corner). The table gives A0's and B0's figures from the views run. The hold
slack was the same in both modes.

======  ======================  ======================  ======================
corner  func setup, A0 / B0     shift setup, A0 / B0    hold, A0 / B0
======  ======================  ======================  ======================
slow    +0.314 / +0.342 ns      +0.977 / +0.977 ns      +0.222 / +0.222 ns
typ     +1.632 / +1.631 ns      +3.798 / +3.798 ns      +0.133 / +0.133 ns
fast    +2.269 / +2.269 ns      +5.321 / +5.321 ns      +0.081 / +0.081 ns
======  ======================  ======================  ======================

The written constraints are flat. They name the reference register of the
port budgets and the slow library's ``sg13g2_buf_2`` as the input driver, and
they carry no comments. The reasons for the exceptions are those given above
under Port budgets and Clock-domain crossing.

The views are checked as they are written. The extraction fails if a SPEF
file lacks any signal net of the design, and each timing model's session
fails if a driver is left without wires. A last session in OpenROAD then
reads the views back. It fails if the abstract lacks a port or a supply pin
on TopMetal1, if a pin is off the outline or has the wrong direction, if a
model of either mode is missing, lacks a port or has a clock-to-output arc
without a delay, if the mean clock-to-output of a mode's models does not fall
from slow to typical to fast, or if a mode's constraints lack its clock
period, its ``scan_en`` value or the input drivers. Because the means can
stay in order with one model at the wrong corner, it also fails if any
clock-to-output arc of a shift model differs by more than 2% from the same
arc of the functional model of its corner, and if a shift model lacks the
setup and hold arcs of a ``scan_in`` pin or the clock-to-output arc of a
``scan_out`` pin. In the views run every A0 SPEF file held all 70,852 signal
nets (70,882 in B0). The mean clock-to-output was 2.008 ns (slow), 1.258 ns
(typ, 1.259 ns in B0) and 0.838 ns (fast) over 222 arcs in the functional
models, and 2.069 ns (2.070 ns in B0), 1.302 ns and 0.871 ns over 254 arcs
in the shift models. When the check was written (commit 62aa396) it failed
on three altered copies of A0's views: with the slow shift model renamed as
the fast one, without the typical shift model, and with the slow functional
model renamed as the slow shift one.

The B0 views come from the B0 database by the same steps. Its abstract is
byte for byte A0's in the views run, since B0 changes only metal and vias
inside the outline, and its cell name is also ``psync``.

Revision C0
-----------

C0 is a full-layer stepping with B0's function, laid out again in a smaller
outline for a chip with the same neighbours (PSYNC specification, Revision
C0). Its ports, their edges and layers, the supply scheme, the constraints
and the clocks are those of A0 and B0. What the chip sees differently is the
outline, where the pins fall on each edge, the number of supply straps, and
the timing figures.

The die is 4,498.08 x 1,179.36 um (5,304,856 um2, a ratio of 3.81), with a
core of 4,488.48 x 1,171.80 um and A0's core margins. The spine, over which
the top and bottom pins stand, lies between x 1,935.52 and 2,444.00 um. The
counts, layers and spans below come from C0's abstract in the views run.

======  ===========================================  =====  ======  ======================
edge    ports                                        pins   layer   span (um)
======  ===========================================  =====  ======  ======================
top     ``fft_*``, ``bs_*``                          60     Metal4  x 2,155.68 to 2,443.68
bottom  ``res_*``, ``clk_core``, ``rst_core_n``      29     Metal4  x 2,249.28 to 2,443.68
left    ``fe_*``, ``clk_fe``, ``rst_fe_n``           51     Metal3  y 122.22 to 202.86
right   ``cfg_*``, ``scan_*``, ``test_mode``         103    Metal3  y 39.06 to 1,115.94
======  ===========================================  =====  ======  ======================

``clk_core`` is the westmost pin of the bottom edge (x 2,249.28) and
``clk_fe`` stands at y 160.86 on the left edge. The TopMetal1 straps keep
A0's width, pitch and offset from the core's west edge, so there are fewer of
them: ``VDD`` has 108 shapes, 99 of them the full core height and 9 of them
16 um long over the SRAMs' supply bands, and ``VSS`` has 75, all full
height. The chip's TopMetal2 grid must join every one of them, as for A0.

C0's sign-off (run 037) measured a clock latency of 1.94 ns, a skew of
0.161 ns, a port skew of 0.081 ns and a clock slew of 66 ps, a setup slack
of +0.389 ns (func) and +1.101 ns (shift) at the slow corner, and a hold
slack of +0.242 ns at the slow corner and +0.064 ns at the fast one. The
drop was 0.089% on the worst rail and the power on the workload run 87.0 mW.

C0's views are written by ``make views-c0`` and checked as A0's are. In the
views run the mean clock-to-output of its functional models was 2.236 ns
(slow), 1.380 ns (typ) and 0.902 ns (fast) over 222 arcs, and 2.301 ns,
1.423 ns and 0.933 ns over 254 arcs in its shift models.

Revision D0
-----------

D0 is C0's 130 MHz speed grade (PSYNC specification, Revision D0). Its
outline, pins, pin layers, supply straps and power scheme are C0's, so it
drops into the same slot: ``make d0-pins`` compares D0's abstract with C0's,
and the two have the same outline (4,498.08 x 1,179.36 um) and all 245 pins
with their 426 shapes equal (run 037). What the chip sees differently is the
core clock and the timing figures below.

================  ===========  ==========  ======================================
clock             period (ns)  frequency   use
================  ===========  ==========  ======================================
``clk_core``      7.692        130 MHz     everything but the front-end outputs
``clk_fe``        18.084       55.296 MHz  ``fe_*`` outputs and chain 15
both, shift mode  40.0         25 MHz      scan shift
================  ===========  ==========  ======================================

The constraints are A0's file, read with D0's core period from D0's mode
table (``psync_core_period`` of 7.692 ns in ``signoff/psync_d0.toml``). The
layout flow and the views take the same period from ``CORE_PERIOD``. The
crossing and reset bounds follow it, so the reset ports have 7.692 ns of
wire to every reset pin they reach, and the correction handshake's crossings
7.692 ns of wire and logic. The port budgets are A0's in ns (table in Port
budgets), not scaled with the period, so the neighbours keep the time they
had and the block gives up the 0.641 ns inside.

D0's release sign-off (run 037) measured a clock latency of 1.74 ns, a skew
of 0.193 ns, a port skew of 0.117 ns and a clock slew of 53 ps, a setup slack
of +0.152 ns (func) and +0.643 ns (shift) at the slow corner, and a hold
slack of +0.213 ns at the slow corner and +0.085 ns at the fast one. The
drop was 0.114% on the worst rail. The power on the workload run is 94.9 mW,
against C0's 87.0 mW at 120 MHz.

D0's views are written by ``make views-d0`` into ``build/views/d0``, with
the functional models and constraints at 7.692 ns, and checked as A0's are.
In the views run the mean clock-to-output of its functional models was
2.219 ns (slow), 1.368 ns (typ) and 0.891 ns (fast) over 222 arcs, and
2.260 ns, 1.399 ns and 0.914 ns over 254 arcs in its shift models. The
functional model's minimum ``clk_core`` period at the slow corner is
7.540 ns.

Revision E0
-----------

E0 is C0's low-power stepping (PSYNC specification, Revision E0). Its
function, ports, outline, pins, pin layers, supply straps, power scheme,
constraints and clocks are C0's, so it drops into C0's slot: ``make e0-pins``
compares E0's abstract with C0's, and the two have the same outline
(4,498.08 x 1,179.36 um) and all 245 pins with their 426 shapes equal
(run 037). What differs is inside: 105 clock gates where C0 has 22, and the
timing and power figures below.

=====================  ============  ============
figure                 C0            E0
=====================  ============  ============
power, workload run    87.0 mW       51.9 mW
clock tree power       16.2 mW       9.4 mW
clock gates            22            105
setup, func, slow      +0.389 ns     +0.239 ns
hold, fast             +0.064 ns     +0.056 ns
=====================  ============  ============

Both columns come from the release sign-offs of run 037, the power read by
``scripts/power_report.py`` from the sign-off's per-instance power. Every
clock gate is
``sg13g2_slgcp_1`` with its test enable on ``scan_en``, so in shift mode every
register is clocked and the 16 chains shift as in C0. The shift constraints
time ``scan_en`` at the test enable of all 105 gates. Nothing changes for the
chip's test program.

E0's sign-off measured a clock latency of 2.19 ns, a skew of 0.285 ns, a
port skew of 0.147 ns and a clock slew of 70 ps, a setup slack of +1.369 ns
in shift at the slow corner and a hold slack of +0.219 ns at the slow corner.
The drop was 0.068% on the worst rail.

E0's views are written by ``make views-e0`` into ``build/views/e0`` and
checked as A0's are. In the views run the mean clock-to-output of its
functional models was 2.502 ns (slow), 1.544 ns (typ) and 1.003 ns (fast)
over 222 arcs, and 2.563 ns, 1.587 ns and 1.034 ns over 254 arcs in its
shift models, about 0.27 ns later than C0's, because its clock tree reaches
the registers through the gates (mean latency 2.19 ns against C0's 1.94 ns
at the slow corner).

Revision F0
-----------

F0 is E0 with the product store in seven 1024x64 SRAMs (PSYNC specification,
Revision F0), for a chip whose memory plan takes the kit's 1,024-word
instance. Its function, ports, outline, pin sides, signal pins, constraints
and clocks are E0's and C0's, and it is cycle-exact with E0 at every port, so
it drops into C0's slot. What the chip sees differently is the memories, the
supply straps over them and the timing and power figures below.

===================  ==================================  ==================================
item                 E0                                  F0
===================  ==================================  ==================================
product store        14 RM_IHPSG13_1P_512x64_c2_bm_bist  7 RM_IHPSG13_1P_1024x64_c2_bm_bist
sign tables          2 RM_IHPSG13_1P_512x32_c2_bm_bist   2 RM_IHPSG13_1P_512x32_c2_bm_bist
macro area           2,260,869 um2                       2,007,065 um2
power, workload run  51.9 mW                             52.4 mW
SRAM power           7.9 mW                              9.8 mW
clock tree power     9.4 mW                              9.5 mW
setup, func, slow    +0.239 ns                           +0.521 ns
hold, fast           +0.056 ns                           +0.069 ns
===================  ==================================  ==================================

E0's figures are those of its release sign-off in run 037 and F0's those of
its release sign-off in run 036, the power read by ``scripts/power_report.py``
from the sign-off's per-instance power. The SRAMs draw 1.9 mW more, since a
read of the 1024x64 takes 91.8 against 68.9 in the Liberty's internal power at
typical, and the read mux draws 0.9 mW less, with half the banks behind it.
F0's sign-off measured a clock latency of 2.01 ns, a skew of 0.234 ns, a port
skew of 0.131 ns and a clock slew of 59 ps, and a drop of 0.065% on the worst
rail.

``make f0-pins`` compares F0's abstract with C0's. The outline, all 243 signal
pins and every supply strap on the 60 um TopMetal1 pitch are equal (245 pins).
The band straps that cover the SRAMs' VDD! pins stand over each revision's
own macros, so C0 has 34 such VDD shapes and F0 has 14 at other places. A
chip grid that joins the block on its TopMetal1 straps meets every regular
strap where it met C0's.

F0's views are written by ``make views-f0`` into ``build/views/f0`` and
checked as the others are. In the views run the mean clock-to-output of its
functional models was 2.216 ns (slow), 1.376 ns (typ) and 0.905 ns (fast)
over 222 arcs, and 2.303 ns, 1.432 ns and 0.943 ns over 254 arcs in its
shift models.

Revision G0
-----------

G0 is a metal-only respin of F0's routed database (PSYNC specification,
Revision G0). For the chip it is F0 with one function change: the products
that contain the DC carrier, d[14,336] and d[14,336 - Dx], are both stored as
zero, so no correlation whose pilot pair touches the tuner's spur carries it.
Results differ from F0's only on frames whose DC carrier lies on the winning
pilot grid. Ports, cycles, latencies, constraints, clocks, outline, pins and
supply straps are F0's, and no cell was added, removed, moved or resized.

Only metal and via layers differ from F0's masks. The layer XOR of G0's GDS
against F0's (``make g0-xor``) is empty on every other layer, Cont included.
The layers that differ are listed below, from run 037.

=================  ======================================================
layers              G0 against F0
=================  ======================================================
equal               Activ, GatPoly, Cont, pSD, NWell, and every other base
                    layer; Metal1, TopVia1, TopMetal1 and every pin and
                    text layer
differ              Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5,
                    all inside (1,864, 336) to (2,566, 1,176) um
=================  ======================================================

G0's views are written by ``make views-g0`` into ``build/views/g0`` and
checked as the others are. In the views run its abstract is byte for byte
F0's, and ``make g0-pins`` finds the outline, all 245 pins and 406 shapes
equal. Its functional models give a mean clock-to-output of 2.217 ns (slow),
1.376 ns (typ) and 0.905 ns (fast) over 222 arcs, against F0's 2.216 ns,
1.376 ns and 0.905 ns. Its constraints differ from F0's only in the reference
register of the port budgets, which the views take as the earliest-clocked
register: the change's wires shift clock arrivals by a few picoseconds, so
another register is earliest, with the same budgets. G0's release sign-off
(run 037) measured +0.521 ns of setup (func) at the slow corner and
+0.069 ns of hold at the fast one, as F0's did, and 52.5 mW on the workload
run (F0 52.4 mW). At every ``fft_*`` input the hold is within 9.3 ps of F0's
at the slow corner and 2.9 ps at the fast one (``make g0-hold``).
