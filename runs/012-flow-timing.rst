Run 012: the flow's routed timing against sign-off
==================================================

The route and ECO stages time the routed block after extraction, and the B0
ECO will be repaired and judged by that timing before sign-off sees it. On
the layout of run 009 the flow read +0.422 ns of setup slack at the slow
corner where sign-off read +0.011 ns, and on the final A0 layout (run 010)
+0.400 ns against +0.218 ns. The flow now extracts and reads its wires the
way sign-off does, and its eight worst slacks (setup and hold, func and
shift, slow and fast) lie within 18 ps of sign-off's on both layouts.

The layout of this run was built with ``make BUILD=build/h_flow
NETLIST=build/psync/synth/psync.v gds timing`` and timed by sign-off with
``signoff run build/h_flow/psync.toml --only timing --out
build/h_flow/so-timing`` (PARTIAL, slack 39 of 39 items passed). That
configuration is ``signoff/psync.toml`` with its DEF and GDS taken from
``build/h_flow``; the netlist is the synthesized one that both layouts were
built from.

Cause
-----

The flow's own database was timed on sign-off's SPEF files of the same
layout, the flow's SPEF was compared with sign-off's net by net, and one
thing was changed at a time. Four differences account for the gap:

- Via resistance. The platform's RC script sets every via layer to 2 ohms
  for the wire estimates, and the floorplan stage writes that value into the
  database, which every later stage reads. The extraction took it from there,
  so the vias had a tenth of the technology LEF's 20 ohms (22 for contacts),
  which sign-off uses. Net resistance came out 6.6 times lower than
  sign-off's at the median.
- Corners. Sign-off extracts once at nominal and times the slow corner on
  1.12 times the wire capacitance and the fast corner on 0.88 times (the
  ``C_UNIT`` lines of its SPEF files, and its wire capacitance of 887.96,
  792.82 and 697.69 pF at slow, typical and fast). The flow read one nominal
  SPEF for both corners.
- Extractor. The router's own extraction reads more capacitance than
  OpenROAD's, which sign-off runs: the median ratio of sign-off's to the
  flow's is 0.89 on nets under 5 fF, 0.95 from 5 to 20 fF and about 0.99
  above, and the flow's total is 2.7% higher. With the first two corrected,
  this alone left the flow 0.106 ns pessimistic at slow-corner setup.
- Order. The SDC picks the reference register of the port budgets from the
  clock arrivals when it is read, and the flow read it before the wires.
  That moved the fast-corner setup, whose worst path starts at the port
  ``cfg_in_data[8]``, by 15 ps.

Other suspects were checked and cleared. Both sides take the derates from
the SDC and read the same LEFs and Liberty files, and the flow times two
corners in one session without mixing them, since the block has no
generated or divided clocks. Every net that has a load is annotated: the
2,293 drivers without wires are the open outputs of unused spares. Over the
SRAMs both sides now read the same extraction, so the wire model there,
which made the global-route estimate of run 008 light, no longer differs.

Step by step on the final A0 layout, in func mode (ns):

======================================== ======== ======== ======== ========
wires read by the flow                   setup    hold     setup    hold
                                         slow     slow     fast     fast
======================================== ======== ======== ======== ========
as before (nominal, vias at 2 ohms)      +0.400   +0.174   +2.222   +0.080
vias at the LEF's resistance             +0.366   +0.185   +2.174   +0.061
and capacitance scaled by corner         +0.112   +0.219   +2.255   +0.072
and sign-off's extraction                +0.218   +0.216   +2.267   +0.072
and the SDC read again on the wires      +0.218   +0.216   +2.252   +0.072
sign-off                                 +0.218   +0.215   +2.252   +0.072
======================================== ======== ======== ======== ========

Fix
---

``flow/extract.tcl`` runs in OpenROAD on the DEF of a routed database with
the kit's extraction rules and the LEF's via resistance, writes the nominal
SPEF and turns it into one SPEF per corner by scaling its capacitance unit
(``corner_capacitance`` in ``flow/settings/route.tcl``). On the A0 layout
its slow and fast SPEF files equal sign-off's except for the date line. In
``flow/common.tcl``, ``read_signoff_wires`` runs that extraction, reads each
corner's SPEF with ``read_spef -corner``, reads the SDC again and the SPEF
files once more, and fails unless every driven net has wires.
``report_modes`` then times each mode at both corners and writes the table.
The route and ECO stages report on these wires, and ``flow/timing.tcl``
does the same for any routed database or DEF.

The ECO stage still repairs on its old wires (nominal, vias at 2 ohms, with
its 0.4 ns setup margin), because the signed-off A0 layout was built that
way. ``make gds`` therefore rebuilds the A0 layout unchanged:
``build/h_flow/final.def`` and ``final.v`` are byte-identical to those of
``build/psync`` (DEF sha256 3109fbce...a9201e), and ``final.gds`` differs
only in the time stamps of its library and structure records. The flow to
the GDS now takes 3 min 26 s on 8 threads, 55 s more than before, since
route and ECO each run one more extraction (about 31 s).

The routed timing of a build folder, or of any routed database or DEF:

::

  make timing BUILD=build/h_flow
  make timing BUILD=build/h_flow TIMING_DB=build/psync_b0/final.odb
  make shift BUILD=build/h_flow

It takes about a minute and writes ``reports/NAME_timing.rpt`` (the table
below for one database) and a line per mode in the log:

::

  eco_timing_func: setup slow 0.218, hold slow 0.216; setup fast 2.252, hold fast 0.072; 72335 cells
  eco_timing_shift: setup slow 0.898, hold slow 0.216; setup fast 5.396, hold fast 0.072; 72335 cells

Inside an ECO script, after the database is written as a DEF,
``read_signoff_wires DEF NAME`` loads the wires and ``report_modes NAME
{func shift}`` reports; the session is left in the mode it was in.

Flow against sign-off
---------------------

Worst slack in ns, on the final A0 layout (``build/h_flow``, equal to
``build/psync``). Setup is the worst of the late checks (setup, recovery,
output and maximum delay) and hold the worst of the early ones, as sign-off
counts them. The old flow is that of commit 65db721.

=============== ======== ======== ======== ======== ======== ========
mode, corner    setup    setup    setup    hold     hold     hold
                sign-off old flow flow     sign-off old flow flow
=============== ======== ======== ======== ======== ======== ========
func, slow      +0.218   +0.400   +0.218   +0.215   +0.174   +0.216
func, fast      +2.252   +2.222   +2.252   +0.072   +0.080   +0.072
shift, slow     +0.880   +1.121   +0.898   +0.215   +0.174   +0.216
shift, fast     +5.390   +5.349   +5.396   +0.072   +0.080   +0.072
=============== ======== ======== ======== ======== ======== ========

On the layout of run 009 (sign-off's own export of it,
``build/signoff/psync-full/layout/final.def``), where the flow had read
+0.422 ns:

=============== ======== ======== ======== ========
mode, corner    setup    setup    hold     hold
                sign-off flow     sign-off flow
=============== ======== ======== ======== ========
func, slow      +0.011   +0.009   +0.231   +0.231
func, fast      +2.325   +2.326   +0.070   +0.070
shift, slow     +1.556   +1.559   +0.231   +0.231
shift, fast     +5.664   +5.664   +0.070   +0.070
=============== ======== ======== ======== ========

The largest difference left is 18 ps, at shift-mode slow setup (the
recovery check from ``rst_core_n``). The wires are not its cause: OpenROAD's
timer, given the same DEF, SPEF and SDC, reads 0.880 ns as sign-off does,
and the two timers differ in the output slew of the test-mode mux
``_4965_`` (sg13g2_mux2_2), 0.094 ns in OpenROAD and 0.060 ns in the flow,
which costs 20 ps at the next buffer. Fast-corner setup in shift differs by
6 ps on a recovery check from the same port, and slow hold by 0.7 ps
(0.2159 against 0.2152). Every worst path of the flow ends at the same pin
as sign-off's.

The check that every driven net has wires was seen to fail: with the net
``u_store.next_first[12]`` taken out of both corner SPEFs, the session
stopped with ``parasitics: 1 drivers without wires and 0 in part:
{u_store.next_first\[12\]$_DFFE_PP0P_/Q}``. An extraction that fails (a DEF
that does not exist, ORD-0003) stops the session too.

Frame copies of the east register file (part of F6)
---------------------------------------------------

The worst path of run 009 ran from ``u_cfg.frame_omin[4]`` in the east
region (x about 4,810 um) to ``u_store.next_first[12]`` in the spine (x about
2,870 um). The frame copies are loaded from the register file
(``range_omin`` and the others) when ``u_fft_rx.frame_arm`` is set, and are
read by the spine (``u_store`` and ``u_diff``), the pattern generator, the
peak search and the phase estimator. Only the loop gains serve ``u_loop`` in
the east. The ``u_cfg?*`` pattern holds them to the east region during
global placement, and the regions are dropped before the clock tree.

Timed on the new wires, the crossing is what costs. On the run 009 layout
the 2 mm from ``frame_omin[4]`` to the spine took 3.15 ns through an
sg13g2_buf_2 and two sg13g2_inv_1, with slews up to 1.29 ns, for +0.009 ns
in all. On the A0 layout ``frame_omin`` has +1.04 ns, and the worst frame
path is ``frame_noc[9]`` to ``next_first[12]`` at +0.289 ns, of which
4.2 ns lie in five sg13g2_inv_1 across the strip and 2.8 ns in the spine's
logic. Those weak repeater chains were chosen by repairs that saw the lighter
wires. The paths into the copies have room: ``range_omin[3]`` to
``frame_omin[3]`` has +6.90 ns, and the worst data path into ``frame_omin``
(+1.32 ns) starts at ``frame_arm`` in the spine.

Released from the east region, the spine's copies would move the crossing
onto their paths from the register file, which have about 6.9 ns to spare,
and would bring them closer to ``frame_arm``. That change was not made. The A0 layout is signed off, and its worst path
(``u_peak.result_q[0]`` to ``u_phase.y[24]``, +0.218 ns) does not pass
through the copies, so the move would not raise the block's slack. B0 is a
metal-only ECO, so placement stays as it is. For a layout that is placed
again, the copies that feed the spine (``frame_omin``, ``frame_noc``,
``frame_dx``, ``frame_passes``, ``frame_shift``) are candidates to leave the
east region.

Not done or not checked
-----------------------

- The ECO repair still reads the old wires. A trial that repaired on the new
  wires with a 0.1 ns setup margin (in ``build/h_flow/alt``, not adopted)
  read +0.166 ns setup and +0.079 ns fast hold afterwards, with 191 more
  cells (72,526); it changes the A0 layout.
- The flow does not time the typical corner, and pulse width, clock skew,
  port skew and the electrical limits were not compared with sign-off.
- Two layouts were compared, both from the same flow. The 1.12 and 0.88
  factors are read from sign-off's SPEF files of these layouts and would need
  updating if sign-off's corners change.
- Running two modes in one session by reading the SDC again gave the same
  figures as a session for each mode on the A0 layout; it was not checked on
  other layouts.
