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
group stopped, at 52.6 mW on the workload run against C0's 88.2 mW. F0 is E0
with the product store in seven 1024x64 SRAMs instead of fourteen 512x64,
for a chip whose memory plan takes the 1,024-word instance: 9 macros instead
of 16, E0's function cycle for cycle at the ports, C0's outline and pins.
G0 is a metal-only respin of F0's routed database, as B0 was of A0's: both
products that contain the DC carrier are stored as zero, for every pilot
spacing, where B0 to F0 clear only the one formed on it. G0 takes 42 spare
cells of F0 and changes only metal and via layers.

![Routed A0 layout](runs/017-final.png)

The design is described in `doc/spec.rst` (specification, floorplan and
clocking, C0's outline, D0's speed grade, E0's clock gates, F0's memory map
and floorplan, G0's change), `doc/interface.rst` (ports,
registers, packets, ordering rules and resets), `doc/design_review.rst`
(review findings and what covers them) and `doc/integration.rst` (what chip
integration needs, for each revision). `doc/release.rst` lists what release
1.4 contains and how it was checked. The C0, D0, E0 and F0 layouts are
pictured in `runs/020-c0-final.png`, `runs/024-d0-final.png`,
`runs/029-e0-final.png` and `runs/031-f0-final.png`, and G0's change in
`runs/033-g0-change.png`.

## Status

A0 to F0 are **signed off**, each by a whole release sign-off in run 034,
and this commit is **release 1.5**, with one gap: G0's whole release
sign-off in that run had not finished when this commit was made. Run 034
cloned commit 6207bbe into an empty folder and ran `make signoff
SIGNOFF_FLAGS=--release` on this machine's 15 cores with no other long job
beside it (CI ran once at the lowest priority during D0's and E0's
sign-offs). It built all seven levels from the RTL in about 26 minutes, A0 to
F0 identical to release 1.4's layouts and G0 identical to run 033's (equal
DEF files and GDS digests), gave SIGNOFF PASS for A0 to F0 with the release
bars, and passed all 84 of its own checks, G0's among them. G0's sign-off
started last, 3 h 52 min into the run, and was still running. The build
folder held 27 GB by then. G0's own whole
sign-off with the release bars (run 033) passed every check but the record
check, which failed only because G0's rows were not yet written; they were
recorded in two partial runs afterwards. G0 is signed off only when one whole
run passes. A0's RTL
is frozen at commit 6e7a257. B0's, C0's and D0's RTL is A0's with
`eco/rtl.patch`, E0's is that with `e0/rtl.patch` as well, F0's that with
`f0/rtl.patch` too and G0's that with `g0/rtl.patch`, and every final
netlist is proved equal to its RTL.

Release 1.5 adds G0, signs off F0 in one whole run, runs the kit's extra DRC
rules on F0 to their end (run 033) and names the cause of F0's thin input
hold (run 031). G0's survivor proofs and probes joined `make signoff` after
run 034's commit and were run on their own (run 033).

| target | specification | A0 | B0 | C0 | D0 | E0 | F0 | G0 |
|---|---|---|---|---|---|---|---|---|
| core clock, setup | A0, B0, C0, E0, F0, G0: 8.333 ns, D0: 7.692 ns, at slow, 1.08 V, 125 C | +0.134 ns (func), +1.525 ns (shift) | +0.134 ns (func), +1.524 ns (shift) | +0.308 ns (func), +0.952 ns (shift) | +0.081 ns (func), +2.383 ns (shift) | +0.157 ns (func), +2.168 ns (shift) | +0.512 ns (func), +0.806 ns (shift) | +0.513 ns (func), +0.805 ns (shift) |
| hold | met at slow and fast | +0.253 ns (slow), +0.087 ns (fast) | +0.253 ns (slow), +0.087 ns (fast) | +0.221 ns (slow), +0.075 ns (fast) | +0.222 ns (slow), +0.065 ns (fast) | +0.232 ns (slow), +0.089 ns (fast) | +0.165 ns (slow), +0.046 ns (fast) | +0.159 ns (slow), +0.045 ns (fast); every `fft_*` input within 6 ps of F0's at fast |
| scan enable in shift | timed at 25 MHz with a 10 ns budget | 8,986 enable pins and 16 chain outputs timed; worst hold +0.664 ns (fast) | same, +0.665 ns | 8,976 enable pins; +0.182 ns | 8,976 enable pins; +0.135 ns | 9,070 enable pins (116 of them clock gates); +0.150 ns | 7,884 enable pins (102 of them clock gates); +0.246 ns | F0's 7,884 enable pins, `scan_en` not rerouted; +0.247 ns |
| clocks | built trees | latency 2.04 ns, skew 0.246 ns, port skew 0.062 ns, clock slew 68 ps | latency 2.04 ns, skew 0.246 ns, port skew 0.059 ns, clock slew 68 ps; same tree as A0 | latency 1.78 ns, skew 0.237 ns, port skew 0.102 ns, clock slew 56 ps | latency 1.93 ns, skew 0.289 ns, port skew 0.159 ns, clock slew 68 ps | latency 2.08 ns, skew 0.271 ns, port skew 0.163 ns, clock slew 58 ps | latency 2.23 ns, skew 0.271 ns, port skew 0.147 ns, clock slew 55 ps | F0's tree, unchanged (frozen check); port skew 0.147 ns, clock slew 55 ps |
| SRAM clocks | clocked early only | every SRAM 0.38 ns (slow) and 0.17 ns (fast) before the earliest flop | same tree | every SRAM 0.26 ns (slow) and 0.11 ns (fast) before the earliest flop | every SRAM 0.27 ns (slow) and 0.08 ns (fast) before the earliest flop | every SRAM 0.57 ns (slow) and 0.23 ns (fast) before the earliest flop | every SRAM 0.63 ns (slow) and 0.27 ns (fast) before the earliest flop | F0's tree |
| size | about 32,000 cells, 24 to 48 lanes | 53,710 synthesized cells (51,278 logic) at 24 lanes; 72,112 placed | no cell added, removed, resized or moved | 53,642 synthesized cells; 70,416 placed | 53,716 synthesized cells (51,350 logic); 71,014 placed | 53,704 synthesized cells (51,258 logic); 71,263 placed | 51,718 synthesized cells (9 SRAMs); 66,512 placed | no cell added, removed, resized or moved; G0's RTL synthesizes to 51,905 cells for the logic checks |
| search time | 42,000 cycles for six passes | 54,341 cycles over 8 passes, 40,756 for six | same | same | same (418 us at 130 MHz) | same | same | same |
| outline, utilization | A0: 52% at RTL freeze, frozen. C0 to G0: at most 5,310,000 um2, width over height 3.8 to 4.2 | die 6,534,627 um2 (5,099.52 x 1,281.42 um), 52.7% | same outline | die 5,304,856 um2 (4,498.08 x 1,179.36 um), ratio 3.81, 64.8% | C0's outline and pins (245 pins equal), 64.7% | C0's outline and pins (245 pins equal), 64.9% | C0's outline; C0's 243 signal pins and supply straps on the pitch equal, band straps over its own macros; 58.1% | F0's outline, 245 pins and 406 shapes equal (`make g0-pins`) |
| spare cells | about 2%, every cell within 75 um, densest among the lanes | 2.49% of the cell area, farthest cell 68.9 um, full clusters 0.32% of the lane band's rows (spine 0.13%, east 0.05%) | 30 spares used (`eco/spares_used.rst`) | 2.01%, farthest cell 70.2 um, full clusters 0.38% of the lane band's rows, densest | 2.01%, farthest cell 69.1 um, full clusters 0.38% of the lane band's rows, densest | 1.99%, farthest cell 69.1 um, full clusters 0.38% of the lane band's rows, densest | 2.17%, farthest cell 70.9 um, full clusters 0.38% of the lane band's rows, densest | 42 spares used (`g0/spares_used.rst`) |
| placement regions | none above about 50% at global placement | fullest lane region 44.2% | same placement | fullest lane region 45.7%, spine 38.5% | fullest lane region 48.2%, spine 38.7% | fullest lane region 48.2%, spine 38.6% | fullest lane region 48.2%, spine 24.8%, east 18.1% | same placement |
| static IR drop | 3% per rail | 0.090% (VDD), 0.084% (VSS) | 0.090% (VDD) | 0.087% (worst rail) | 0.115% (worst rail) | 0.112% (worst rail) | 0.069% (worst rail) | 0.069% (worst rail) |
| power | E0, F0, G0: at most 70.5 mW | 87.5 mW on the workload run | 87.5 mW on the workload run | 88.2 mW on the workload run | 94.1 mW on the workload run | 52.6 mW on the workload run (goal at most 70.5 mW) | 52.1 mW on the workload run (goal at most 70.5 mW) | 52.2 mW on the workload run (goal at most 70.5 mW) |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean (SRAMs as the kit's black boxes) | 0 markers, LVS clean; frozen check 17 of 17 (84 nets rerouted) | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean; kit's extra rules: 0 markers (run 028) | 0 markers, LVS clean; kit's extra rules: no marker outside the SRAMs in any of the nine decks (run 033) | 0 markers, LVS clean; frozen check 17 of 17 (114 nets rerouted) |
| equivalence | proved against the RTL | complete, 4,465 of 4,465 points (own proof) | complete against the patched RTL, 4,465 of 4,465 points | complete against the patched RTL, 4,465 of 4,465 points | complete against the patched RTL, 4,465 of 4,465 points | complete against E0's RTL, 4,654 of 4,654 points (255 of them clock-gate pins); with the new gates open, E0's RTL equals the patched RTL (13,331 points) | complete against F0's RTL, 2,638 of 2,638 points (213 of them clock-gate pins); port activity equal to E0's in all 12 bench runs | complete against G0's RTL, 2,638 of 2,638 points; the touched nets checked to be the change's alone |
| layer XOR against A0 (G0: against F0) | empty on every non-metal layer | | empty on all 11 non-metal layers, Cont included; only Metal2 to Metal5 and Via1 to Via4 differ | | |  |   | against F0: empty on all 11 non-metal layers, Cont and Metal1 included; Via1 to Via4 and Metal2 to Metal5 differ |
| verification | 90% coverage, mutants | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control; run `b0` and every A0 run pass | B0's bench on the same RTL, same figures | B0's bench on the same RTL at 7.692 ns, same figures | B0's bench on E0's RTL: lines 99.7%, branches 98.3%; mutants 86.7% all, 85.0% control; a bound property for each of the 63 new gates | B0's bench with F0's bank checker on F0's RTL: lines 99.7%, branches 98.3%; mutants 90.0% all, 85.0% control | G0's bench on G0's RTL: lines 99.7%, branches 98.3%; mutants 90.0% all, 85.0% control; G0's own run at Dx 32, 5 and 6 |

The figures of A0 to D0 are those of run 026 (`runs/026-release.rst`,
release 1.2), E0's those of run 030 (`runs/030-release.rst`, release 1.3) and
F0's those of run 031, the layout that runs 032 and 034 rebuilt unchanged.
G0's are those of its whole sign-off in run 033 on the layout that run 034
rebuilt. Run 034's record compares every revision's figures with these. The
scan-enable figures of A0 to D0 come from run 025 and D0's release sign-off,
and those of E0 to G0 count the endpoints that `scan_en` reaches in the shift
timing at the fast corner. `runs/signoff.csv` holds A0's and B0's figures
from run 017, C0's from run 021, D0's from run 024, with the timing figures
recorded again under the corrected shift mode, E0's from run 029, F0's from
run 031 and G0's from run 033, each a recorded run. The spare and region
figures come from the floorplan and region-fill steps, the SRAM clock figures
from the clock steps, and the layer XOR figures from B0's step of run 026 and
G0's of run 033.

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
mode), which the integration notes describe.

### Open

- D0 meets 130 MHz with little margin: +0.081 ns of setup at the slow corner
  (the frame's pilot spacing into the store's address) and +0.065 ns of hold
  at the fast corner. Its pins are C0's, placed for C0's placement. The RTL
  changes that the plan held ready for the phase estimator, the loop filter
  and `cfg_in_ready` were written and passed the bench, but are not in D0,
  since D0's layouts closed those paths without them (run 024).
- E0's gate properties (`e0/psync_bind_e0.sv`), which F0's bench binds too,
  are checked in simulation only, on the RTL, in the bench's traffic and with
  `scan_en` low. Each was seen failing on one enable that closes a cycle
  early, in one run. The open-enable proof models the asynchronous resets as
  synchronous and cannot tell which gate a register sits behind, which the
  properties cover.
- E0's and F0's rtl checks in the sign-off left the register arrays of
  `u_diff` and `u_cfg` behind clock gates unpaired by name (950 bits on each
  side in E0) and failed. They are listed under `[[retimed]]` in
  `signoff/psync_e0.toml` and `signoff/psync_f0.toml` with their reason, and the check then rests 245 of 28,297 compare points on its
  random cycles, 93 of which never changed in them (`u_cfg.cfg_out_data`
  among them); F0's, with the same list, rests 140 of 25,669 points on them.
  The project's complete proofs of E0's and F0's final netlists cover every
  one of those bits.
- The spare share of A0 and B0 (2.49%) is over the 2% aimed at, because every
  channel and the north street carry their own small clusters. C0 and D0 are
  at 2.01%, E0 at 1.99% and F0 at 2.17%.
- Mutants survive the sign-off's mutant runs: three in A0 to D0 (27 of 30
  all, 17 of 20 control), four and three on E0's RTL (26 of 30, 17 of 20)
  and three and three on F0's and on G0's (27 of 30, 17 of 20, the same
  mutants). The held testbench can gain no run, so each is covered otherwise
  (runs 031 and 033). The four formal survivor proofs of
  `tests/formal/mutant_proofs.py` pass on A0's, E0's, F0's and G0's RTL with
  `scan_en` and `test_mode` held low, two properties in E0's
  assertion file catch the table-write decode and the stuck magnitude bit,
  and the long loop run of `make signoff` catches the integrator limit.
  Survivor 28 (lane 20 `acc_i[21]` stuck at 0 while the sum is positive) is
  listed: a lane sum stays below 2^21 by the specification's bound, which is
  reasoning, not a proof. The properties are checked in simulation only.
- Sign-off's own rtl check still rests some points on random cycles (A0, B0
  and D0 103, C0 104 of 31,153, E0 245 of 28,297, F0 140 of 25,669, G0 239
  registers of 6,794); the project's complete proofs of all seven final
  netlists stand beside it.
- F0's hold margin at the fast corner is +0.046 ns, on the `fft_sos` input
  port into `u_fft_rx`, against E0's +0.089 ns. Its data path is 0.091 ns
  shorter than E0's: E0's repair put a delay cell on it and F0's did not, and
  F0's register stands 180 um from its pin instead of 338 um (run 031). G0
  inherits it and reads +0.045 ns, since the coupling of its new wires moved
  every `fft_*` input's hold by up to 5 ps at fast and 18 ps at slow (run
  033). F0's band straps over the SRAMs' VDD! pins follow its own macros, so
  its VDD pin shapes equal C0's only on the 60 um strap pitch (`make f0-pins`
  compares them there and lists the others). F0's port activity equals E0's
  in the 12 runs of the bench's list at one seed. The long loop-limit run and
  the scan and reset benches are not compared.
- G0's ECO keeps the `fft_*` input nets and the start-of-symbol register's
  data input and output untouched. That register's scan data input hangs on
  `beat_data[13]`, whose loads the change moves, so that net is rerouted; it
  is timed in shift only.
- G0's bench runs Dx 3, 5, 6, 8 and 32, which reach all four slots of the
  product below DC. Other Dx values and a restart while the beat counter
  reads 8,192 are not run. G0's own run is switched on by a define that the
  simulator must see across files, and it runs on the RTL only; the held runs
  go on the netlists in the sign-off.
- The router's own pin access on a floorplan with its grid found access
  points for every macro pin even where the fault that stopped C0's first
  routing was rebuilt, so F0's channels rest on C0's offsets against the strap
  pitch, which the floorplan enforces, and on detailed routing (run 031).
- The IR drop is fed at every TopMetal1 pin of the block, so it shows the
  block's grid only (integration notes). DRC density rules were not run, and
  release runs leave out the kit's extra DRC rules for a block of this size.
  They were run once on D0's and E0's layouts (run 028), earlier on C0's (run
  021) and on F0's (run 033, all nine decks to their end in 5,310 s), with no
  marker outside the SRAMs. G0's layout did not go through them.
- The scan enable's change between shift and capture is timed statically
  only; no simulation exercises it at speed. `test_mode` stays held in both
  modes, so the models carry no arc on it.
- The cause of A0's 0.084 ns setup drop in release 1.0 was not traced (run
  018). C0's two moves were taken apart on one endpoint each (run 023).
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
| `make check` | the floorplan and scan check on the placed layout |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes, so a build folder kept
from an earlier checkout is reused. The tools and which one runs each step are
listed in `tools/README.rst`.
