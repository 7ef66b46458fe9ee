Run 023: C0's layout timed at D0's period, and where C0's two moves come from
=============================================================================

D0 starts from C0's routed layout. Before any D0 layout was made, C0's
release layout (``build/psync_c0/final.def``, byte-identical to run 021's)
was timed with D0's constraints, by the timing checks of D0's sign-off with
the layout folder pointed at C0's:

::

  signoff run signoff/psync_d0.toml --only timing -D layout=C0_FOLDER --out build/signoff/d0_first
  python3 scripts/worst_paths.py --signoff build/signoff/d0_first --def C0_FOLDER/final.def

where C0_FOLDER holds a copy of C0's final DEF and GDS. The functional mode
was that of commit 17ea7c0, which every later form of the constraints keeps.
Its shift mode was an intermediate form of the ``scan_en`` timing (run 025),
so only its functional figures are reported here.

Result
------

::

  FAIL  slack        37 of 39 items passed
    fail setup/func/slow_1p08V_125C: -0.333 ns (at least 0), u_pattern.chain_nonzero[19]$_DFF_PP0_/Q
         to gen_lane[18].u_lane.acc_q[23]$_DFF_PN0_/D; 336 of 19042 endpoints miss, by 43.17 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.20268 ns (at least 0),
         u_fft_rx.frame_table$_DFFE_PP0P_/Q to cfg_in_ready; 1 of 111 endpoints miss

Every core and port path is 0.641 ns worse than at 120 MHz, and 337
endpoints fail. Functional hold passes (+0.075 ns at the fast corner, as in
C0). By unit, worst first:

==========================  ====================  =========  ==========
start                       end                   endpoints  worst (ns)
==========================  ====================  =========  ==========
``u_pattern`` chain         lanes                 93         -0.333
lanes                       ``u_peak`` group      63         -0.297
``cfg_in_*`` ports          ``u_cfg``             49         -0.178
``u_peak`` group            ``u_peak`` strip      48         -0.221
``u_bcast`` group data      lanes                 37         -0.332
``u_phase``                 ``u_loop``            23         -0.291
``u_diff``                  ``u_diff``            12         -0.176
``u_phase``                 ``u_phase``           6          -0.291
``u_cfg`` gains             ``u_phase``           2          -0.304
lanes                       lanes                 2          -0.123
``u_fft_rx``                ``cfg_in_ready``      1          -0.203
``u_peak``                  ``u_phase``           1          -0.180
==========================  ====================  =========  ==========

The 20 worst endpoints are the top bits of the lane accumulators (from the
pattern chain and the group broadcast registers), the group maximum
(``group_magnitude[76]``, -0.297 ns), the phase estimator's scaling and step,
and the loop filter's ``time_corr``. The worst path is 99.5% cell delay: three
unit-drive stages carry the chain bit 680 um along the strip above the lanes
(1.18 ns), and 30 gates of the 24-bit add follow inside lane 18.

Why C0's near-critical endpoints are the accumulators
-----------------------------------------------------

At 120 MHz A0's worst setup endpoints were the strip maximum (+0.134 ns) and
its accumulators stood at +0.633 ns, while C0's strip maximum stood at
+0.420 ns and its accumulators at +0.308 ns. The same endpoint,
``gen_lane[18].u_lane.acc_q[23]``, was timed in both release layouts with
their sign-off parasitics (slow corner, func mode):

=========================================  ===========  ===========
part of the path                           A0 (ns)      C0 (ns)
=========================================  ===========  ===========
launch clock at the chain register         2.077        1.926
capture clock at the accumulator           1.976        1.762
clock to Q of the chain register           0.417        0.447
chain bit to the lane (buffer stages)      1.065 (5)    1.178 (3)
24-bit add in the lane                     5.524        5.727
clock reconvergence pessimism              0.120        0.077
slack                                      +0.760       +0.308
=========================================  ===========  ===========

C0 loses 0.452 ns on this path: 0.203 ns in the add, whose gates the repair
left at unit drive (A0's path has six gates of drive 2), 0.143 ns on the chain
bit's wire and its clock to Q, 0.063 ns of skew between the chain register
and the accumulator clock gate's branch, and 0.043 ns of pessimism. The chain
registers follow the lanes in both layouts, so the wire comes from C0's denser
band, where the chain bit crosses the strip on three small stages. The strip
maximum gained at the same time, because C0's strip is 10% shorter and its
group registers lie in their own group's lanes. The accumulators were thus
the paths that came out of C0's repair with the least margin. They are not
a change of the RTL or of the accumulate loop.

The group maximum moved for the reason that the review of D0 names: C0
spreads each group's peak registers by bit over the group's four lanes, and
``group_magnitude[76]`` lies 440 um from its source lane (+0.344 ns in C0,
+1.013 ns for A0's worst group endpoint).

Why C0's least hold margin is at the FFT-side inputs
----------------------------------------------------

Every layout's least hold slack lies 25 to 37 ps above the flow's own hold
margin of 50 ps, at whichever path the repair left closest to it: A0's at an
SRAM data input (+0.087 ns), C0's at ``bs_structure[3]`` into
``u_fft_rx.structure[3]`` (+0.075 ns), and D0's at a bank's capture scan
input (+0.075 ns, run 024). The same input path was timed in A0 and C0 at the
fast corner:

=========================================  ===========  ===========
part of the path                           A0 (ns)      C0 (ns)
=========================================  ===========  ===========
reference arrival (input delay 0 from it)  0.847        0.742
input buffer and wire                      0.121        0.084
hold buffers                               0.165 (3)    none
capture clock at ``structure[3]``          0.973        0.815
capture clock after the reference          0.126        0.073
slack                                      +0.204       +0.075
=========================================  ===========  ===========

In A0 the capture flop's leaf clock arrives 126 ps after the reference pin of
the port budget, so the flow buffered the path three times. In C0 it arrives
73 ps after it, the input wire is shorter (37 fF against 68 fF), and the path
met the flow's margin with no hold buffer, so it stands lowest at sign-off.
The figure is the flow's hold margin plus the usual gap between its
extraction and sign-off's, not a property of the FFT-side inputs.

What was not checked
--------------------

The comparison covers one accumulator endpoint and one input endpoint, timed
with a script of the run's own on each sign-off's parasitics, outside the
repository. The typical corner was not read. Which repair step left C0's
adder at unit drive was not traced further.
