Run 009: sign-off of the routed block
=====================================

Three whole sign-off runs (``signoff run signoff/psync.toml --out
build/signoff/psync-full``) were made on the routed block of run 008, each on
the layout that ``make`` had just built in ``build/psync``. The first two were
stopped by hand once their results had decided the next change; the third
ran to its end. Its drc result changed the macro halo, and the final layout
was then checked by a timing run only. The configuration is unchanged, and
the decks ran with the extra rules.

First run: the netlist did not read
-----------------------------------

::

  ERROR rtl          0 of 1 items passed
        error run: yosys exited with 1: .../layout/final.v:211812: ERROR: Cannot add cell
        `\reset_4136_0_0' because a signal with the same name was already created
  FAIL  electrical   14 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 17 pins over; worst rebuffer5570/Y 354.1 fF (at most 300)
        fail port_buffers: 113 ports meet logic with no buffer or pad between: cfg_in_data[0], ...
  FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 1278 of 70128 loaded nets have no or partial parasitics
        (unrouted or open?): reset_4136_0_0, reset_4136_0_1, ...
  FAIL  slack        37 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.6883 ns (at least 0), u_loop.time_corr[8]$_DFF_PP0_/Q
             to u_cdc.hold_time[8]$_DFFE_PP_/D; 23 of 19068 endpoints miss, by 9.9 ns in all
        fail recovery/shift/slow_1p08V_125C: -0.18132 ns (at least 0), rst_core_n to
             u_fft_rx.structure[4]$_DFF_PP0_/RESET_B; 11 of 8868 endpoints miss, by 1.055 ns in all

The rtl, structure, equiv, crossings, power, ir and gatesim checks stopped on
the same netlist error, and the run was stopped during drc.

- The reset tree named each buffer and the net that it drives alike, which
  Verilog does not allow. The tree's nets now end in ``_out``.
- Every port now gets a buffer (``buffer_ports``), and the inputs that it
  passes over, those under case analysis such as ``test_mode``, get one each
  by ``insert_buffer``. Clock ports are left to the tree.
- Repairs keep 20% of every capacitance and slew limit in hand, since the
  slow corner of sign-off reads 12% more wire capacitance than the flow.
- The setup and shift-recovery misses came from timing the routed block with
  no wires (run 008); both stages now extract for the timer.

Second run: scan outputs in functional mode
-------------------------------------------

With these changes every timing, layout and netlist check passed, routing and
LVS included, and only the gate-level simulation failed:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  FAIL  gatesim      9 of 18 items passed
        fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 116579 ns,
             cycle 14: scan_out not 0 in functional mode
  ERROR power        0 of 1 items passed
        error run: the workload test=workload fails on the final netlist: ... scan_out not 0
  ERROR ir           0 of 1 items passed

The RTL ties ``scan_out`` low, and the testbench holds it to 0 in functional
mode, while the stitched chains drove each port from the chain's last flop.
Each scan output is now the AND of that flop and ``scan_en``
(sg13g2_and2_1, then the port buffer), so it is 0 whenever ``scan_en`` is low,
as in the RTL, and follows the chain in shift. ``make check`` has a rule for
it (``scan_out_gating``), which fails on the layout of this run:

::

  FAIL scan_out_gating        16 scan outputs: {scan_out[0] not driven by an AND} ...

The routing check writes the router's markers tile by tile before it judges
them. In both runs its tile reports held 60 to 100 Metal2 and Metal3 spacing
and width markers, all in the spine; the one that was looked at lies at a
5 nm wide patch of the router (about 3,600 such patches are in the DEF).
The routing check of the second run passed with an empty list of
violations, so sign-off did not count them. The run was stopped during the
extra drc rules, about 25 minutes into the decks.

Third run: every check but drc passes
-------------------------------------

With the scan outputs gated, the third whole run passed every check up to the
decks:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          11 of 11 items passed
  FAIL  drc          3 of 4 items passed, 4334 s
        fail rule/NW.b1: 2038 of '5.1.NW.b1 : Min. PWell width between NWell regions
             (different net) is 1.8 um' at (3184.33, 786.24) in psync, (4534.46, 786.24)
             in psync, (3657.13, 786.24) in psync and 2035 more
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for psync: run once with --record, and commit it
  SIGNOFF FAIL psync (not signed off): 28 passed; failed: drc, record; not applicable:
        frozen, rebuilt, levels, faults

Every other rule of the deck, the extra rules included, found nothing. The
deck wrote 2,907 markers of NW.b1 in all, and sign-off counted the 2,038
outside the SRAMs.

At every vertical edge of a macro, the rows of the pair channels, the spine
and the side regions stopped 1.92 um from the outline (the macro halo). The
SRAMs' NWell reaches 0.225 um past their outline and a cell's 0.24 um past
its own, so the PWell between them was 1.455 to 1.68 um wide, 105 markers an
edge. The halo is now 2.88 um (6 sites), which leaves at least 1.9 um. A
smaller group, 1.66 um strips at the bottom of each macro and inside the
east sign table, lies within the SRAMs' own outlines; sign-off does not
count these, since it takes the kit's SRAMs as black boxes.

The record check fails because ``runs/signoff.csv`` has no row yet. It is
written by a whole run with ``--record`` on the final layout, which was not
made here.

Other figures of the third run: setup slack +0.011 ns (func, slow corner,
``u_cfg.frame_omin[4]`` to ``u_store.next_first[12]``, east register file to
the spine), hold slack +0.070 ns (func, fast corner), clock skew 0.195 ns,
port skew 0.077 ns, clock slew 63 ps, 0 router violations, power 87.0 mW,
static drop 0.07%, 5.55 m of signal wire, 72,136 cells, 52.7% utilization.
The flow had read +0.422 ns of setup slack on that layout.

Final layout
------------

The halo change reran the whole flow (run 008 gives its figures). A timing
run on it (``signoff run signoff/psync.toml --only slack,electrical,clocks
--out build/signoff/psync-timing``) passed:

::

  PASS  electrical   19 of 19 items passed, 137 s
  PASS  slack        39 of 39 items passed, 137 s
  PASS  clocks       16 of 16 items passed, 257 s
  figures: period_ns=8.333 setup_slack_ns=0.21805 hold_slack_ns=0.072293

============================== ========== ========== ==========
mode and corner                setup (ns) hold (ns)  source
============================== ========== ========== ==========
func, slow                     +0.218     +0.215     sign-off
func, typical                  +1.550     +0.138     sign-off
func, fast                     +2.252     +0.072     sign-off
shift, slow                    +0.880     +0.215     sign-off
shift, fast                    +5.390     +0.072     sign-off
func, slow (flow)              +0.400     +0.174     ``make eco``
func, fast (flow)              +2.222     +0.080     ``make eco``
============================== ========== ========== ==========

TNS is 0 in every mode and corner. Sign-off reads the clock skew at 0.236 ns,
the port skew at 0.063 ns and the clock slew at the typical corner at 68 ps.
The flow's slow-corner setup is 0.18 ns more optimistic than sign-off's here
and was 0.41 ns more optimistic on the third run's layout, so the ECO's
0.4 ns aim is barely enough.

Not run on the final layout
---------------------------

The whole run was not repeated on the final layout, so drc, lvs, routing,
gatesim, power, ir and record stand on the third run's layout, which differs
from the final one in its macro halo and so in every placement after the
floorplan. That the wider halo clears NW.b1 rests on the geometry above (the
closest row end now stands 2.88 um from a macro outline) and has not been
seen in a deck run. The scan chain and four-state reset benches of the team
(``make scan-shift`` and ``make xcheck`` with ``NETLIST=build/psync/final.v``)
were run on the final netlist and printed PASS.
