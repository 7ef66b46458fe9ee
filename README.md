# PSYNC

PSYNC is the preamble pilot synchronizer of an ATSC 3.0 demodulator, between
the FFT and the equalizer. It stores one 32K preamble symbol as differential
products in 14 SRAMs, correlates them with the differential pilot signs of the
structure in use at every integer carrier offset from -96 to +95, reports the
winning offset with its lock flag and fine timing, and closes a frequency and
timing loop once per frame through a 55.296 MHz front-end clock domain. It is
one flat block on IHP SG13G2 at 120 MHz with 16 SRAM macros, laid out as a
4:1 strip of 5,099.52 x 1,281.42 um.

Four revisions ship. A0 is the block as first laid out. B0 is a metal-only
respin of A0's routed database with two changes: the product formed on the DC
carrier is stored as zero, and the loop filter holds its state in a frame
without lock. B0 takes 30 spare cells of A0 and changes only metal and via
layers. C0 is a full-layer stepping with B0's function for a cost-down chip
with the same neighbours: B0's RTL laid out again in an outline 19% smaller,
4,498.08 x 1,179.36 um. D0 is C0's speed grade: the same RTL, outline and
pins, with the core clock at 130 MHz.

![Routed A0 layout](runs/017-final.png)

The design is described in `doc/spec.rst` (specification, floorplan and
clocking, C0's outline, D0's speed grade), `doc/interface.rst` (ports,
registers, packets, ordering rules and resets), `doc/design_review.rst`
(review findings and what covers them) and `doc/integration.rst` (what chip
integration needs, for each revision). `doc/release.rst` lists what release
1.2 contains and how it was checked. The C0 and D0 layouts are pictured in
`runs/020-c0-final.png` and `runs/024-d0-final.png`.

## Status

A0, B0, C0 and D0 are **signed off**, and this commit is **release 1.2**. Run
026 built the four revisions from a clean clone with one `make signoff` and
the sign-off's release bars: the whole runs of `signoff run
signoff/psync.toml`, `signoff/psync_b0.toml`, `signoff/psync_c0.toml` and
`signoff/psync_d0.toml`, each with `--release`, gave SIGNOFF PASS, and every
own check of the four revisions passed (42 steps of `make signoff` in
all, 100 minutes). A0's RTL is frozen at commit 6e7a257. B0's, C0's and
D0's RTL is A0's with `eco/rtl.patch`, and their final netlists are proved
equal to it.

Release 1.2 times the scan enable in shift for every revision, so that its
change between shift and capture is checked at every scan flop and clock
gate (A0, B0 and C0 on their release 1.1 layouts, unchanged, with new shift
views that carry its arcs), and adds D0.

| target | specification | A0 | B0 | C0 | D0 |
|---|---|---|---|---|---|
| core clock, setup | A0 to C0: 8.333 ns, D0: 7.692 ns, at slow, 1.08 V, 125 C | +0.134 ns (func), +1.525 ns (shift) | +0.134 ns (func), +1.524 ns (shift) | +0.308 ns (func), +0.952 ns (shift) | +0.081 ns (func), +2.383 ns (shift) |
| hold | met at slow and fast | +0.253 ns (slow), +0.087 ns (fast) | +0.253 ns (slow), +0.087 ns (fast) | +0.221 ns (slow), +0.075 ns (fast) | +0.222 ns (slow), +0.065 ns (fast) |
| scan enable in shift | timed at 25 MHz with a 10 ns budget | 8,986 enable pins and 16 chain outputs timed; worst hold +0.664 ns (fast) | same, +0.665 ns | 8,976 enable pins; +0.182 ns | 8,976 enable pins; +0.135 ns |
| clocks | built trees | latency 2.04 ns, skew 0.246 ns, port skew 0.062 ns, clock slew 68 ps | latency 2.04 ns, skew 0.246 ns, port skew 0.059 ns, clock slew 68 ps; same tree as A0 | latency 1.78 ns, skew 0.237 ns, port skew 0.102 ns, clock slew 56 ps | latency 1.93 ns, skew 0.289 ns, port skew 0.159 ns, clock slew 68 ps |
| SRAM clocks | clocked early only | every SRAM 0.38 ns (slow) and 0.17 ns (fast) before the earliest flop | same tree | every SRAM 0.26 ns (slow) and 0.11 ns (fast) before the earliest flop | every SRAM 0.27 ns (slow) and 0.08 ns (fast) before the earliest flop |
| size | about 32,000 cells, 24 to 48 lanes | 53,710 synthesized cells (51,278 logic) at 24 lanes; 72,112 placed | no cell added, removed, resized or moved | 53,642 synthesized cells; 70,416 placed | 53,716 synthesized cells (51,350 logic); 71,014 placed |
| search time | 42,000 cycles for six passes | 54,341 cycles over 8 passes, 40,756 for six | same | same | same (418 us at 130 MHz) |
| outline, utilization | A0: 52% at RTL freeze, frozen. C0, D0: at most 5,310,000 um2, width over height 3.8 to 4.2 | die 6,534,627 um2 (5,099.52 x 1,281.42 um), 52.7% | same outline | die 5,304,856 um2 (4,498.08 x 1,179.36 um), ratio 3.81, 64.8% | C0's outline and pins (245 pins equal), 64.7% |
| spare cells | about 2%, every cell within 75 um, densest among the lanes | 2.49% of the cell area, farthest cell 68.9 um, full clusters 0.32% of the lane band's rows (spine 0.13%, east 0.05%) | 30 spares used (`eco/spares_used.rst`) | 2.01%, farthest cell 70.2 um, full clusters 0.38% of the lane band's rows, densest | 2.01%, farthest cell 69.1 um, full clusters 0.38% of the lane band's rows, densest |
| placement regions | none above about 50% at global placement | fullest lane region 44.2% | same placement | fullest lane region 45.7%, spine 38.5% | fullest lane region 48.2%, spine 38.7% |
| static IR drop | 3% per rail | 0.090% (VDD), 0.084% (VSS) | 0.090% (VDD) | 0.087% (worst rail) | 0.115% (worst rail) |
| power | | 87.5 mW on the workload run | 87.5 mW on the workload run | 88.2 mW on the workload run | 94.1 mW on the workload run |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean (SRAMs as the kit's black boxes) | 0 markers, LVS clean; frozen check 17 of 17 (84 nets rerouted) | 0 markers, LVS clean | 0 markers, LVS clean |
| equivalence | proved against the RTL | complete, 4,465 of 4,465 points (own proof) | complete against the patched RTL, 4,465 of 4,465 points | complete against the patched RTL, 4,465 of 4,465 points | complete against the patched RTL, 4,465 of 4,465 points |
| layer XOR against A0 | empty on every non-metal layer | | empty on all 11 non-metal layers, Cont included; only Metal2 to Metal5 and Via1 to Via4 differ | | |
| verification | 90% coverage, mutants | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control; run `b0` and every A0 run pass | B0's bench on the same RTL, same figures | B0's bench on the same RTL at 7.692 ns, same figures |

The figures are those of run 026 (`runs/026-release.rst`), made at commit
93d46fd, whose tree differs from this commit's only in documents, run
records and the arrangement of the CI script's C0 and D0 steps. The scan-enable figures come from the sign-off timing of run 025 (A0,
B0, C0) and of D0's release sign-off on the same layout. `runs/signoff.csv`
holds A0's and B0's figures from run 017 and C0's from run 021, with their
timing figures recorded again under the corrected shift mode, and D0's from
its recorded run (run 024); run 026's record check found every figure of the
four revisions within its bounds of them. The A0 and B0 layouts of run 026
are those of release 1.0 and C0's that of release 1.1 (equal DEF files and
GDS digests with time stamps cleared). The spare and region figures come from
the floorplan and region-fill steps, the SRAM clock figures from the clock
steps, and the layer XOR from the B0 step of the same run.

### Handed over

`make signoff` puts each revision's GDS and final netlist in
`build/psync/` (A0), `build/psync_b0/` (B0), `build/psync_c0/` (C0) and
`build/psync_d0/` (D0), as `final.gds` and `final.v`. The complete
equivalence results lie beside each layout (`tools/README.rst` names the
targets), and the sign-off reports in `build/signoff/psync/`, `psync_b0/`,
`psync_c0/` and `psync_d0/`. `make views` builds the hand-off views of all
four (GDS, LEF, Liberty of the functional and shift modes at three corners,
netlist, SPEF, SDC of each mode), which the integration notes describe.

### Open

- D0 meets 130 MHz with little margin: +0.081 ns of setup at the slow corner
  (the frame's pilot spacing into the store's address) and +0.065 ns of hold
  at the fast corner. Its pins are C0's, placed for C0's placement. The RTL
  changes that the plan held ready for the phase estimator, the loop filter
  and `cfg_in_ready` were written and passed the bench, but are not in D0,
  since D0's layouts closed those paths without them (run 024).
- The spare share of A0 and B0 (2.49%) is over the 2% aimed at, because every
  channel and the north street carry their own small clusters. C0 and D0 are
  at 2.01%.
- Three mutants survive the sign-off's mutant runs of every revision (27 of
  30 all, 17 of 20 control). Four survivors are settled only by the formal
  proofs of `tests/formal/mutant_proofs.py`, with `test_mode` held low, and
  the integrator limit (survivor 6) by the long loop run that `make signoff`
  makes. The testbench is held as released, so no new run can be added.
- Sign-off's own rtl check still rests some points on random cycles (A0, B0
  and D0 103, C0 104 of 31,153); the project's complete proofs of all four
  final netlists stand beside it.
- The IR drop is fed at every TopMetal1 pin of the block, so it shows the
  block's grid only (integration notes). DRC density rules were not run, and
  release runs leave out the kit's extra DRC rules for a block of this size
  (C0's non-release run 021 ran them, with no marker; D0's were not run).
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
| `bash scripts/ci.sh` | the test command: model check, fresh cases, bench, coverage and mutants under sign-off, layout through placement, floorplan check, proof of the placed netlist, early sign-off, bound assertions, mutant proofs, B0's bench, early sign-off and bound checks, C0's placement with its region fill, the proof of its placed netlist and its early sign-off, and D0's bench, placement with its region fill, placed proof and early sign-off |
| `make` | synthesis, floorplan, placement, clock tree, routing, ECO and the GDS of A0 in `build/psync/` |
| `make b0` | the B0 ECO on A0's final database, in `build/psync_b0/` |
| `make c0` | C0 from B0's netlist to GDS with C0's settings (`flow/settings/c0`), in `build/psync_c0/`; `make c0-STAGE` runs one stage |
| `make d0` | D0 from the patched RTL, synthesized at 7.692 ns, to GDS with C0's and D0's settings and C0's pins, in `build/psync_d0/`; `make d0-STAGE` runs one stage |
| `make signoff` | A0, B0, C0 and D0 from the RTL to GDS, the whole sign-off of each, and beside them every own check of the four (logs and exit codes in `build/signoff/steps/`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views` | hand-off views of A0, B0, C0 and D0 (GDS, LEF, Liberty of both modes at three corners, netlist, SPEF, SDC of each mode) in `build/views/`; `make d0-pins` compares D0's abstract with C0's |
| `make timing` | routed timing as the sign-off extracts it, by mode and corner |
| `make equiv-final`, `make equiv-final-b0`, `make c0-equiv`, `make d0-equiv` | complete equivalence proofs of the final netlists against their RTL |
| `make b0-xor` | layer XOR of B0's GDS against A0's |
| `make check` | the floorplan and scan check on the placed layout |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes, so a build folder kept
from an earlier checkout is reused. The tools and which one runs each step are
listed in `tools/README.rst`.
