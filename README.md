# PSYNC

PSYNC is the preamble pilot synchronizer of an ATSC 3.0 demodulator, between
the FFT and the equalizer. It stores one 32K preamble symbol as differential
products in 14 SRAMs, correlates them with the differential pilot signs of the
structure in use at every integer carrier offset from -96 to +95, reports the
winning offset with its lock flag and fine timing, and closes a frequency and
timing loop once per frame through a 55.296 MHz front-end clock domain. It is
one flat block on IHP SG13G2 at 120 MHz with 16 SRAM macros, laid out as a
4:1 strip of 5,099.52 x 1,281.42 um.

Seven revisions ship. A0 is the block as first laid out. B0 is a metal-only
respin of A0's routed database with two changes: the product formed on the DC
carrier is stored as zero, and the loop filter holds its state in a frame
without lock. B0 takes 30 spare cells of A0 and changes only metal and via
layers. C0 is a full-layer stepping with B0's function for a cost-down chip
with the same neighbours: B0's RTL laid out again in an outline 19% smaller,
4,498.08 x 1,179.36 um. D0 is C0's speed grade: the same RTL, outline and
pins, with the core clock at 130 MHz. E0 is C0's low-power stepping: the same
function, outline and pins at 120 MHz, with the clock of every idle register
group stopped, at 51.9 mW on the workload run against C0's 87.0 mW. F0 is E0
with the product store in seven 1024x64 SRAMs instead of fourteen 512x64,
for a chip whose memory plan takes the 1,024-word instance: 9 macros instead
of 16, E0's function cycle for cycle at the ports, C0's outline and pins.
G0 is a metal-only respin of F0's routed database, as B0 was of A0's: both
products that contain the DC carrier are stored as zero, for every pilot
spacing, where B0 to F0 clear only the one formed on it. G0 takes 42 spare
cells of F0 and changes only metal and via layers.

![Routed A0 layout](runs/035-final.png)

The design is described in `doc/spec.rst` (specification, floorplan and
clocking, C0's outline, D0's speed grade, E0's clock gates, F0's memory map
and floorplan, G0's change), `doc/interface.rst` (ports,
registers, packets, ordering rules and resets), `doc/design_review.rst`
(review findings and what covers them) and `doc/integration.rst` (what chip
integration needs, for each revision). `doc/release.rst` says what changed
since release 1.5 and what that release contains. The C0, D0, E0 and F0
layouts are pictured in `runs/037-c0-final.png`, `runs/037-d0-final.png`,
`runs/037-e0-final.png` and `runs/037-f0-final.png`, and G0's change on F0,
with the spares that it takes, in `runs/035-g0-change.png`.

## Status

All seven revisions pass their whole sign-offs with the release bars
(SIGNOFF PASS), A0, B0 and F0 in run 036 and C0, D0, E0 and G0 in run 037,
on the layouts that this commit builds. Run 038, one clean `make signoff
SIGNOFF_FLAGS=--release` of commit 14764ee, built the same seven layouts and
gave SIGNOFF PASS at six levels, but B0's sign-off failed its rtl check on
the inputs on which it passed in run 036, and the check reported 950
registers on each side without a partner (`runs/038-release.rst`). Every
other step of that run passed, own checks and `make g0-hold` among them, and
its views of all seven were built and checked. This commit is therefore
**not a release**: release 1.6 needs a clean run in which B0 passes too.

A0's RTL is that of commit 6e7a257 with `rtl/psync_cdc.sv` and
`rtl/psync_cfg.sv` changed as the design review asks (PSYNC design review,
Reading at the ports of release 1.5). B0's, C0's and D0's RTL is A0's with
`eco/rtl.patch`, E0's is that with `e0/rtl.patch` as well, F0's that with
`f0/rtl.patch` too and G0's that with `g0/rtl.patch`, and every final netlist
is proved equal to its RTL (run 037's own checks). The figures below are
those of the layouts that this commit's flow builds. A0 to F0 are the layouts
of run 035, from a flow unchanged since commit 13526e8. G0 is the ECO of
commit 2e4bcde (run 037) on that F0, which keeps the wires of the nets it
touches but for the branches into pins that left them.

| target | specification | A0 | B0 | C0 | D0 | E0 | F0 | G0 |
|---|---|---|---|---|---|---|---|---|
| core clock, setup | A0, B0, C0, E0, F0, G0: 8.333 ns, D0: 7.692 ns, at slow, 1.08 V, 125 C | +0.315 ns (func), +0.927 ns (shift) | +0.343 ns (func), +0.927 ns (shift) | +0.389 ns (func), +1.101 ns (shift) | +0.152 ns (func), +0.643 ns (shift) | +0.239 ns (func), +1.369 ns (shift) | +0.521 ns (func), +1.043 ns (shift) | +0.521 ns (func), +1.043 ns (shift) |
| hold | met at slow and fast | +0.223 ns (slow), +0.081 ns (fast) | +0.223 ns (slow), +0.081 ns (fast) | +0.242 ns (slow), +0.064 ns (fast) | +0.213 ns (slow), +0.085 ns (fast) | +0.219 ns (slow), +0.056 ns (fast) | +0.244 ns (slow), +0.069 ns (fast) | +0.245 ns (slow), +0.069 ns (fast); every `fft_*` input within 9.3 ps of F0's at slow and 2.9 ps at fast (`make g0-hold`) |
| clocks | built trees | latency 1.77 ns, skew 0.258 ns, port skew 0.154 ns, clock slew 63 ps | latency 1.77 ns, skew 0.260 ns, port skew 0.155 ns, clock slew 63 ps; A0's tree | latency 1.94 ns, skew 0.161 ns, port skew 0.081 ns, clock slew 66 ps | latency 1.74 ns, skew 0.193 ns, port skew 0.117 ns, clock slew 53 ps | latency 2.19 ns, skew 0.285 ns, port skew 0.147 ns, clock slew 70 ps | latency 2.01 ns, skew 0.234 ns, port skew 0.131 ns, clock slew 59 ps | F0's tree, unchanged (frozen check); latency 2.01 ns, skew 0.235 ns, port skew 0.131 ns, clock slew 59 ps |
| SRAM clocks | clocked early only | every SRAM 0.36 ns (slow) and 0.15 ns (fast) before the earliest flop | every SRAM 0.36 ns (slow) and 0.15 ns (fast) before the earliest flop | every SRAM 0.47 ns (slow) and 0.18 ns (fast) before the earliest flop | every SRAM 0.50 ns (slow) and 0.22 ns (fast) before the earliest flop | every SRAM 0.46 ns (slow) and 0.19 ns (fast) before the earliest flop | every SRAM 0.56 ns (slow) and 0.20 ns (fast) before the earliest flop | F0's tree |
| size | about 32,000 cells, 24 to 48 lanes | 53,748 synthesized cells (51,302 logic) at 24 lanes; 72,028 placed | no cell added, removed, resized or moved | 53,691 synthesized cells; 70,430 placed | 53,672 synthesized cells (51,390 logic); 71,241 placed | 53,672 synthesized cells (51,231 logic); 71,021 placed | 51,876 synthesized cells (9 SRAMs); 67,606 placed | no cell added, removed, resized or moved; G0's RTL synthesizes to 51,946 cells for the logic checks |
| search time | 42,000 cycles for six passes | 54,341 cycles over 8 passes, 40,756 for six | same | same | same (418 us at 130 MHz) | same | same | same |
| outline, utilization | A0: 52% at RTL freeze, frozen. C0 to G0: at most 5,310,000 um2, width over height 3.8 to 4.2 | die 6,534,627 um2 (5,099.52 x 1,281.42 um), 52.7%; release 1.5's 243 signal pins | same outline and pins | die 5,304,856 um2 (4,498.08 x 1,179.36 um), ratio 3.81, 64.8%; release 1.5's 243 signal pins | C0's outline and pins, 64.7% | C0's outline and pins, 64.8% | C0's outline and pins; 58.2% | F0's outline and pins |
| spare cells | about 2%, every cell within 75 um, densest among the lanes | 2.51% of the cell area, farthest cell 68.1 um, full clusters 0.33% of the lane band's rows, densest | 30 spares used (`eco/spares_used.rst`) | 2.00%, farthest cell 69.1 um, full clusters 0.38% of the lane band's rows, densest | 2.01%, farthest cell 69.1 um, full clusters 0.38%, densest | 2.00%, farthest cell 69.1 um, full clusters 0.38%, densest | 2.15%, farthest cell 69.5 um, full clusters 0.38%, densest | 42 spares used (`g0/spares_used.rst`) |
| placement regions | none above about 50% at global placement | fullest lane region 44.2% | same placement | fullest lane region 45.7%, spine 38.5% | fullest lane region 48.2%, spine 38.7% | fullest lane region 48.2%, spine 38.7% | fullest lane region 48.3%, spine 24.9%, east 18.2% | same placement |
| static IR drop | 3% per rail | 0.083% (worst rail) | 0.083% (worst rail) | 0.089% (worst rail) | 0.114% (worst rail) | 0.068% (worst rail) | 0.065% (worst rail) | 0.065% (worst rail) |
| power | E0, F0, G0: at most 70.5 mW | 87.4 mW on the workload run | 87.4 mW on the workload run | 87.0 mW on the workload run | 94.9 mW on the workload run | 51.9 mW on the workload run (goal at most 70.5 mW) | 52.4 mW on the workload run (goal at most 70.5 mW) | 52.5 mW on the workload run (goal at most 70.5 mW) |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean (SRAMs as the kit's black boxes) | 0 markers, LVS clean; frozen check 17 of 17 (82 nets rerouted) | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean; frozen check 17 of 17 (114 nets rerouted) |
| equivalence | proved against the RTL | complete, 4,465 of 4,465 points (own proof) | complete against the patched RTL, 4,465 of 4,465 points | complete against the patched RTL, 4,465 of 4,465 points | complete against the patched RTL, 4,465 of 4,465 points | complete against E0's RTL, 4,654 of 4,654 points (255 of them clock-gate pins) | complete against F0's RTL, 2,638 of 2,638 points (213 of them clock-gate pins) | complete against G0's RTL, 2,638 of 2,638 points; the touched nets checked to be the change's alone |
| layer XOR against A0 (G0: against F0) | empty on every non-metal layer | | empty on every non-metal layer, only metal and via layers differ | | | | | against F0: empty on every non-metal layer, only metal and via layers differ |
| verification | 90% coverage, mutants | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control; run `b0` and every A0 run pass | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control | lines 99.7%, branches 98.3%; mutants 86.7% all, 85.0% control | B0's bench with F0's bank checker on F0's RTL: lines 99.7%, branches 98.3%; mutants 90.0% all, 85.0% control | G0's bench on G0's RTL: lines 99.7%, branches 98.3%; mutants 90.0% all, 85.0% control; G0's own run at Dx 32, 5 and 6 |

The setup, hold, clock, IR, power, DRC, LVS and verification figures come
from the whole sign-offs (run 036 for A0, B0 and F0, run 037 for the
others), and the size and utilization figures from them too. The SRAM clock
figures come from the clock steps after each sign-off, and the spare, region,
equivalence and XOR figures from run 037's own checks. `runs/signoff.csv`
holds the recorded figures of all seven (G0's of run 037, the others' of run
035). The scan-enable endpoint counts that release 1.5 gave were not read
again for these layouts.

### Handed over

`make signoff` puts each revision's GDS and final netlist in
`build/psync/` (A0), `build/psync_b0/` (B0), `build/psync_c0/` (C0),
`build/psync_d0/` (D0), `build/psync_e0/` (E0), `build/psync_f0/` (F0) and
`build/psync_g0/` (G0), as `final.gds` and `final.v`. The complete
equivalence results lie beside each layout (`tools/README.rst` names the
targets), and the sign-off reports in `build/signoff/psync/`, `psync_b0/`,
`psync_c0/`, `psync_d0/`, `psync_e0/`, `psync_f0/` and `psync_g0/`.
`make views` builds the hand-off views of all seven (GDS, LEF, Liberty of the
functional and shift modes at three corners, netlist, SPEF, SDC of each
mode), which the integration notes describe. Run 037 built them from the
signed-off layouts, and run 038 again from its clean build: every views check
passed and the views gave the same figures (`runs/037-views.txt`).

### Open

- No clean release run signs off B0. In run 038, the one clean `make
  signoff SIGNOFF_FLAGS=--release` (5 h 38 min), B0's rtl check read the RTL
  a second, optimised way, which it had not done in run 036, and reported the
  950 bits of the two-dimensional arrays of `u_diff` and `u_cfg` as unpaired
  and 203 registers as different, on the same RTL, design file and final
  netlist. B0's sign-off was not run again, and the cause was not traced
  beyond the check's folder. The other six levels passed in that run.
- The bench's runs take 48 to 96 s together in the sign-off's bench check
  (run 038, A0 to G0), over the 40 s it asks for, because of the front-end reset sweep in
  `+test=resets` (42 frames) and the load sweep in `+test=frames`. Gatesim
  and mutants take longer for it (A0's whole sign-off took 62 minutes).
- The front-end reset sweep takes the clock phase that each frame's length
  gives, and it allows a repeated pulse one clk_core cycle longer than the
  design can send one (`tb/README.rst`, Not checked).
- D0 meets 130 MHz with +0.152 ns of setup at the slow corner and
  +0.085 ns of hold at the fast corner. The RTL changes that the plan held
  ready for the phase estimator, the loop filter and `cfg_in_ready` were
  written and passed the bench, but are not in D0 (run 024).
- E0's gate properties (`e0/psync_bind_e0.sv`), which F0's bench binds too,
  are checked in simulation only, on the RTL, in the bench's traffic and with
  `scan_en` low. Each was seen failing on one enable that closes a cycle
  early, in one run. The open-enable proof models the asynchronous resets as
  synchronous and cannot tell which gate a register sits behind, which the
  properties cover.
- E0's and F0's rtl checks list the register arrays of `u_diff` and `u_cfg`
  behind clock gates under `[[retimed]]`, with their reason, because the
  check cannot pair them by name. Sign-off's own rtl check rests some points
  on random cycles (A0 139 and B0 138 of 31,171, F0 252 of 22,819 in run 036; C0 103 of 31,165, D0 137 and E0 139 of 31,171, G0 145 of 25,681 in run 037). The project's complete proofs of all seven
  final netlists stand beside it (run 037).
- The spare share of A0 and B0 (2.51%) is over the 2% aimed at, because every
  channel and the north street carry their own small clusters. C0 and E0 are
  at 2.00%, D0 at 2.01% and F0 at 2.15%.
- Mutants survive the sign-off's mutant runs. A0's, B0's, C0's, D0's, F0's
  and G0's whole sign-offs caught 27 of 30 and 17 of 20, A0 to D0 with the
  same six survivors, and F0 and G0 with F0's six, which have the table-write
  decode in place of the never-reset `u_bcast.group_valid`. E0's caught 26 of
  30 (three set aside) and 17 of 20; its
  survivors are the table-write decode, the stuck magnitude bit of lane 12,
  the integrator limit, lane 20's `acc_i[21]` and the three control ones. The
  four formal survivor proofs of `tests/formal/mutant_proofs.py` pass on A0's,
  E0's, F0's and G0's RTL with `scan_en` and `test_mode` held low, two
  properties in E0's assertion file catch the table-write decode and the
  stuck magnitude bit, and the long loop run of `make signoff` catches the
  integrator limit. The survivor in lane 20 (`acc_i[21]` stuck at 0 while the
  sum is positive) is listed: a lane sum stays below 2^21 by the
  specification's bound, which is reasoning, not a proof.
- F0's band straps over the SRAMs' VDD! pins follow its own macros, so its VDD
  pin shapes equal C0's only on the 60 um strap pitch (`make f0-pins`
  compares them there and lists the others). F0's port activity equals E0's
  in the 12 runs of the bench's list at one seed; the long loop-limit run and
  the scan and reset benches are not compared.
- G0's input hold is held to F0's within 20 ps at both corners
  (`make g0-hold`; 9.3 ps lost at most, on `fft_data[45]` at the slow corner, in run 037). That tolerance was set after
  run 033's figures were seen. B0 has no such comparison with A0; read the
  same way on run 036's parasitics, its inputs were within 2.1 ps of A0's.
- G0's ECO keeps the `fft_*` input nets and the start-of-symbol register's
  data input and output untouched, and reroutes that register's scan data
  input with `beat_data[13]`. Hold buffers behind the beat data register stay
  on the register where they lead only to scan data inputs, and the
  functional loads behind the others move to the clears.
- G0's bench runs Dx 3, 5, 6, 8 and 32, which reach all four slots of the
  product below DC. Other Dx values and a restart while the beat counter
  reads 8,192 are not run. G0's own run is switched on by a define that the
  simulator must see across files, and it runs on the RTL only.
- The IR drop is fed at every TopMetal1 pin of the block, so it shows the
  block's grid only (integration notes). DRC density rules were not run, and
  whole sign-offs leave out the kit's extra DRC rules for a block of this
  size. They ran on release 1.5's layouts of C0 to F0 (runs 021, 028 and
  033), not on the delivered ones.
- The scan enable's change between shift and capture is timed statically
  only; no simulation exercises it at speed. `test_mode` stays held in both
  modes, so the models carry no arc on it.
- A0's and C0's signal pins are held to `flow/pins/a0.def` and
  `flow/pins/c0.def`, which `scripts/pin_reference.py write` made from release
  1.5's placed layouts, at commit 07789dc. The files cannot be written again
  from this commit's flow alone.
- The B0 bench is at the sign-off's limit of 12 runs, and the word-by-word
  check of the B0 store runs only in `make bench-b0-bind`.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command, in groups that run side by side: model check, fresh cases, the function checks under sign-off of A0 (bench, coverage, mutants), B0, D0, E0, F0 and G0, the layouts of A0 and C0 to F0 through placement with their region fill, floorplan check, proofs of the placed netlists and early sign-offs of all seven, bound assertions of A0, B0, E0, F0 and G0, G0's own run and bench probe, E0's open-enable proof and the probe of the scan step's gate check, scan shift through E0's and F0's placed chains, F0's short port comparison with E0, and the mutant proofs |
| `make` | synthesis, floorplan, placement, clock tree, routing, ECO and the GDS of A0 in `build/psync/` |
| `make b0` | the B0 ECO on A0's final database, in `build/psync_b0/` |
| `make c0` | C0 from B0's netlist to GDS with C0's settings (`flow/settings/c0`), in `build/psync_c0/`; `make c0-STAGE` runs one stage |
| `make d0` | D0 from the patched RTL, synthesized at 7.692 ns, to GDS with C0's and D0's settings and C0's pins, in `build/psync_d0/`; `make d0-STAGE` runs one stage |
| `make e0` | E0 from the patched RTL with `e0/rtl.patch`, synthesized with clock gating, to GDS with C0's and D0's settings and C0's pins, in `build/psync_e0/`; `make e0-STAGE` runs one stage |
| `make bench-e0-bind`, `make e0-bind-probe`, `make e0-open-proof` | E0's bench with a bound property for each new gate, the probe that shows each property failing on an enable that closes a cycle early, and the proof of E0's RTL with its new gates open against the patched RTL |
| `make f0` | F0 from E0's RTL with `f0/rtl.patch`, synthesized with clock gating, to GDS with C0's, D0's and F0's settings and C0's pins, in `build/psync_f0/`; `make f0-STAGE` runs one stage, `make f0-capture` reads the SRAM capture paths |
| `make bench-f0-bind`, `make f0-tb-probe`, `make f0-compare`, `make f0-compare-probe` | F0's bench with F0's bank checker and E0's gate properties, the old checker failing on F0, every bench run's port activity on F0's RTL against E0's, and that comparison's probe |
| `make g0` | the G0 ECO on F0's final database, in `build/psync_g0/`; `make g0-synth` synthesizes G0's RTL for the sign-off's logic checks |
| `make bench-g0-bind`, `make g0-runs`, `make g0-tb-probe` | G0's bench with its checkers and E0's gate properties, G0's own run at Dx 32, 5 and 6, and F0's bench failing on G0's RTL and G0's on F0's |
| `make g0-xor`, `make g0-touched-probe`, `make g0-hold`, `make g0-change-timing`, `make g0-pins` | G0's layer XOR against F0, the reach check of the change with its probe, the hold at every `fft_*` input against F0's, the paths through the change, and the abstract against F0's |
| `make e0-mutant-proofs`, `make f0-mutant-proofs`, `make e0-survivor-probes`, `make f0-survivor-probes` | the survivor proofs on E0's and F0's RTL and each other survivor run against the level's bench and properties |
| `make idle-shares`, `python3 scripts/power_report.py` | the workload's idle cycles by unit, and a sign-off power folder (or two, compared) split by unit and kind |
| `make signoff` | A0 to G0 from the RTL to GDS, the whole sign-off of each, and beside them every own check of the seven (logs and exit codes in `build/signoff/steps/`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views` | hand-off views of A0 to G0 (GDS, LEF, Liberty of both modes at three corners, netlist, SPEF, SDC of each mode) in `build/views/`; `make d0-pins`, `make e0-pins` and `make f0-pins` compare D0's, E0's and F0's abstracts with C0's, `make g0-pins` G0's with F0's |
| `make timing` | routed timing as the sign-off extracts it, by mode and corner |
| `make equiv-final`, `make equiv-final-b0`, `make c0-equiv`, `make d0-equiv`, `make e0-equiv`, `make f0-equiv`, `make g0-equiv` | complete equivalence proofs of the final netlists against their RTL |
| `make b0-xor` | layer XOR of B0's GDS against A0's |
| `make b0-except`, `make g0-except` | B0's and G0's frozen except lists written from their ECO stages' touched-net reports (`make signoff` checks them) |
| `python3 scripts/pin_reference.py check DEF flow/pins/a0.def` | a layout's signal pins against release 1.5's (`flow/pins/c0.def` for C0 to G0) |
| `make check` | the floorplan and scan check on the placed layout |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes, so a build folder kept
from an earlier checkout is reused. The tools and which one runs each step are
listed in `tools/README.rst`.
