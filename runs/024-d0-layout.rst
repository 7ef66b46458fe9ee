Run 024: D0 laid out at 7.692 ns on C0's floorplan, in four trials
===================================================================

D0 takes C0's settings whole. Its own settings (``flow/settings/d0``) move the
registers of the peak search, and its flow takes C0's signal pins. B0's
patched RTL was synthesized again at 7.692 ns (53,732 cells against B0's
53,642 at 8.333 ns, 8,916 registers), and each trial was laid out with

::

  make d0

in a folder of its own (``D0_LAYOUT=``), then timed by the timing checks of
D0's sign-off (``signoff run signoff/psync_d0.toml --only timing -D
layout=FOLDER``). Each trial was judged at global placement and global route
before it was routed. The picture ``024-d0-final.png`` is of trial 3b, the
release layout.

===  ================================  ===========  ===========  ===========  ==============
     change                            placed       global       sign-off     sign-off hold
                                       setup (ns)   route (ns)   setup (ns)   fast (ns)
===  ================================  ===========  ===========  ===========  ==============
1    peak group registers at their     +0.22        +0.213       +0.166       +0.075
     group's centre, pins placed
     by the flow
2    as 1, with C0's signal pins       +0.23        +0.032       +0.014       +0.087
3    as 2, with the strip registers    +0.29        +0.273       +0.021       +0.062
     at the strip's centre
4    as 3, every wire over 600 um      +0.24        +0.169       not run      not run
     buffered
3b   as 3, with ``scan_en`` also       +0.24        +0.197       +0.081       +0.065
     at C0's place (release)
===  ================================  ===========  ===========  ===========  ==============

Trial 1: the group registers at their group's centre
----------------------------------------------------

Run 023 found ``group_magnitude[76]`` 440 um from its source lane, because C0
spreads each group's peak registers over the group's four lanes. Trial 1 puts
``group_magnitude``, ``group_i`` and ``group_q`` of each group into the
group's two middle lanes (4g+1 for the lower bits, 4g+2 for the upper).

===================================  ===============  ===============
figure                               C0 (run 020)     D0 trial 1
===================================  ===============  ===============
placed setup, before repair (ns)     -0.63 (TNS -27)  -0.97 (TNS -9.3)
placed setup, after repair (ns)      +0.56            +0.22
fullest lane region at placement     45.7%            48.2% (lane 9)
spine, east, west                    38.5, 35.9,      38.7, 36.6,
                                     17.5%            17.5%
global route setup, slow (ns)        +0.458           +0.213
edges over the adjusted capacity     27 (28 tracks)   135 (144 tracks)
routed setup, flow's slow (ns)       +0.152           -0.165
after the ECO, setup slow (ns)       +0.296           +0.167
after the ECO, hold fast (ns)        +0.074           +0.075
hold buffers added by the ECO        1,345            1,567
cells                                70,416           71,519
===================================  ===============  ===============

Only 38 endpoints failed before the placement repair. The middle lanes of the
six groups carry the peak registers and stood at 45.6% to 48.2%, under the
50% bound. Global route left free tracks on every edge. The ECO stage on the
routed database found 166 endpoints inside its repair margin, led by the
strip maximum and the configuration inputs, resized 134 cells and added
1,567 hold buffers. Sign-off's timing checks all passed (setup +0.166 ns,
hold +0.075 ns), and every endpoint that failed in run 023 met.

The whole sign-off of this layout (``--release``) passed 29 checks. The one
failure was the record check, since ``runs/signoff.csv`` had no D0 row yet.
Its DRC, LVS, bench, coverage, mutant and equivalence checks all passed.

Its pins, though, were not C0's. The flow places the pins of a level from
its own netlist and placement, and the comparison of D0's abstract with C0's
(``scripts/compare_pins.py``) found 203 of 245 pins at other places on their
edges, in the same spans. D0 must drop into C0's slot, so trial 1 was not
kept.

Trial 2: C0's pins
------------------

A level may now name another layout's placed DEF (``PIN_REFERENCE``), whose
signal pins the flow places exactly, at the floorplan for most pins and at
the stitching of the chains for the scan ports. D0 names C0's placed DEF, so
D0's floorplan and placement follow its content. A0 and C0 name none and
place their pins as before.

With C0's pins D0's placement moved, and global route met by only 0.032 ns.
Sign-off passed with +0.014 ns of setup. The worst path ran from
``u_peak.group_magnitude[127]`` (group 5, lane 21, x 546 um) to
``u_peak.strip_q[0]`` at x 2,687 um, above lane 9: 2,507 um of cell to cell
path, with one 748 um net on a unit inverter (0.756 ns).

Trial 3: the strip registers at the strip's centre
--------------------------------------------------

The strip maximum compares the six group registers across the whole strip,
so its 78 registers (``strip_magnitude``, ``strip_lane``, ``strip_i``,
``strip_q``) were put into lanes 11 and 12, which meet at the core's centre,
by bit. Lane 11 rose to 48.2% at global placement. Placement met by
0.29 ns and global route by 0.273 ns, with fewer crowded edges (74 against
88 in trial 2).

Sign-off's timing checks all passed:

::

  PASS  slack        39 of 39 items passed
  PASS  constrained  19 of 19 items passed
  figures: period_ns=7.692 setup_slack_ns=0.021297 hold_slack_ns=0.061501 timed_endpoints=65032

The worst setup path is still the strip maximum, from
``u_peak.group_magnitude[125]`` in lane 21 to ``u_peak.strip_i[19]`` in lane 12
(1,688 um apart), and the routed wire between the two levels of the tree is
1,054 um on a unit inverter (0.722 ns). The least hold slack is at the first
flop of chain 9, from ``scan_in[9]`` in function mode (+0.062 ns at the fast
corner). Every endpoint that failed in run 023 now meets:

==========================  ===================  =========  =========  =========
start                       end                  endpoints  run 023    trial 3
==========================  ===================  =========  =========  =========
``u_pattern`` chain         lanes                93         -0.333     +0.188
lanes                       ``u_peak`` group     63         -0.297     +0.248
``cfg_in_*`` ports          ``u_cfg``            49         -0.178     +0.281
``u_peak`` group            ``u_peak`` strip     48         -0.221     +0.021
``u_bcast`` group data      lanes                37         -0.332     +0.157
``u_phase``                 ``u_loop``           23         -0.291     +0.249
``u_diff``                  ``u_diff``           12         -0.176     +0.429
``u_phase``                 ``u_phase``          6          -0.291     +0.207
``u_cfg`` gains             ``u_phase``          2          -0.304     +0.244
lanes                       lanes                2          -0.123     +0.318
``u_fft_rx``                ``cfg_in_ready``     1          -0.203     +0.643
``u_peak``                  ``u_phase``          1          -0.180     +0.337
==========================  ===================  =========  =========  =========

The strip stage did not take the spare cycle, since placement closed it.

Trial 3b: every pin at C0's place
---------------------------------

The comparison of trial 3's abstract with C0's (``make d0-pins``) failed on
one pin: ``scan_en`` stood 6.72 um from C0's place, because the floorplan took
every pin but those named ``scan_*`` from C0 and left the scan ports to the
chain stitching, which places only ``scan_in`` and ``scan_out``. The floorplan
now takes every signal pin but the chain ports from C0. The rebuilt layout's
abstract has C0's outline and all 245 pins, supplies included, with 426 equal
shapes:

::

  compare_pins: PASS, outline 4498.08 x 1179.36 um, 245 pins and 426 shapes equal

The comparison had failed on trial 1's abstract (203 pins elsewhere), on a
copy of C0's with one pin moved by 0.84 um, on a copy cut short and on a
missing file.

That small move changed the placement, and the layout came out better than
trial 3: placement met by 0.24 ns, global route by 0.197 ns with 60 crowded
edges, and sign-off's timing, recorded into ``runs/signoff.csv`` with

::

  signoff run signoff/psync_d0.toml --record --only design,bench,size,placement,routing,parasitics,slack,constrained,exceptions,power,goals --out build/signoff/d0_record
  figures: ... power_mw=94.099 period_ns=7.692 setup_slack_ns=0.081397 hold_slack_ns=0.06457 ...

The worst setup path is now ``u_cfg.frame_dx[5]`` into
``u_store.last_addr[10]`` (+0.081 ns), and the strip maximum meets by
0.167 ns. The least hold slack is again a chain's first flop from its
``scan_in`` port (+0.065 ns at the fast corner). Against run 023:

==========================  ===================  =========  =========  =========
start                       end                  endpoints  run 023    trial 3b
==========================  ===================  =========  =========  =========
``u_pattern`` chain         lanes                93         -0.333     +0.199
lanes                       ``u_peak`` group     63         -0.297     +0.276
``cfg_in_*`` ports          ``u_cfg``            49         -0.178     +0.274
``u_peak`` group            ``u_peak`` strip     48         -0.221     +0.167
``u_bcast`` group data      lanes                37         -0.332     +0.223
``u_phase``                 ``u_loop``           23         -0.291     +0.272
``u_diff``                  ``u_diff``           12         -0.176     +0.338
``u_phase``                 ``u_phase``          6          -0.291     +0.317
``u_cfg`` gains             ``u_phase``          2          -0.304     +0.289
lanes                       lanes                2          -0.123     +0.407
``u_fft_rx``                ``cfg_in_ready``     1          -0.203     +0.654
``u_peak``                  ``u_phase``          1          -0.180     +0.321
==========================  ===================  =========  =========  =========

Trial 4: every long wire buffered
---------------------------------

To put stronger drivers on the strip's long nets, trial 4 let the repair
buffer every wire over 600 um. It found 1,380 long wires and put 3,244
buffers into 2,383 nets at placement, including the read broadcast, whose
branches then crossed the strip through chains of buffers. Global route still
met (+0.169 ns), but the routed layout missed by 0.495 ns and the ECO stage
left it at -0.410 ns, with the worst path into ``u_bcast.quarter_data``. The
trial was stopped there and not signed off, and D0 keeps trial 3's settings
with the pin fix of trial 3b.

RTL changes that were not applied
---------------------------------

Run 023 called for the plan's RTL fixes of the phase estimator, the loop
filter and ``cfg_in_ready``, and they were written on copies of the patched
RTL and run on the held bench before trial 1's result was known:

- The phase estimator's shift select registered one-hot a cycle ahead, and
  its scaling product registered (``res_timing_valid`` 19 cycles after
  ``res_offset_valid`` in place of 18). All 12 bench runs passed.
- The loop step over two gated cycles failed the bench (state changed
  outside a locked step, and ``corr_update`` not one cycle after the step),
  so the timing error's shifted terms were registered in the
  ``res_timing_valid`` cycle instead. All 12 bench runs passed.
- ``cfg_in_ready`` registered from its next-state value. It matched the old
  ready in every cycle of the 12 bench runs (2,705,970 cycles), and all runs
  passed. Two of its terms (a table's search starting while its load word
  waits, and the last payload word taken while its table is busy) are not
  exercised by the bench, so mutants on them survive.
- No rewrite of the configuration input checks or of the differential
  multiplier gained in the synthesis estimate.

Every trial that was signed off closed all of those paths with the unchanged
RTL, the phase estimator and loop filter by at least 0.27 ns and the
configuration inputs by 0.27 ns in trial 3b, so no timing report of D0's own
layout calls for them. D0 carries no RTL change of its own. Its RTL is B0's,
and the held bench's results on it are B0's.

What was not checked here
-------------------------

The whole sign-off of the release layout is run 026. The canonical build of
D0 (``make d0`` into ``build/psync_d0``) with trial 3's settings gave trial
3's DEF and netlist byte for byte, before the pin fix of trial 3b.
