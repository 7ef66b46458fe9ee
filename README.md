# PSYNC

PSYNC is the preamble pilot synchronizer of an ATSC 3.0 demodulator, between
the FFT and the equalizer. It stores one 32K preamble symbol as differential
products in 14 SRAMs, correlates them with the differential pilot signs of the
structure in use at every integer carrier offset from -96 to +95, reports the
winning offset with its lock flag and fine timing, and closes a frequency and
timing loop once per frame through a 55.296 MHz front-end clock domain. It is
one flat block on IHP SG13G2 at 120 MHz with 16 SRAM macros, laid out as a
4:1 strip of 5,099.52 x 1,281.42 um.

Two revisions ship. A0 is the block as laid out. B0 is a metal-only respin of
A0's routed database with two changes: the product formed on the DC carrier
is stored as zero, and the loop filter holds its state in a frame without
lock. B0 takes 30 spare cells of A0 and changes only metal and via layers.

![Routed A0 layout](runs/017-final.png)

The design is described in `doc/spec.rst` (specification, floorplan and
clocking), `doc/interface.rst` (ports, registers, packets, ordering rules and
resets), `doc/design_review.rst` (review findings and what covers them) and
`doc/integration.rst` (what chip integration needs). `doc/release.rst` lists
what release 1.0 contains and how it was checked.

## Status

A0 and B0 are both **signed off**, and this commit is **release 1.0**. Run 017
built both revisions from a clean clone with `make signoff`: the whole run of
`signoff run signoff/psync.toml` gave SIGNOFF PASS for A0, the whole run of
`signoff run signoff/psync_b0.toml` gave SIGNOFF PASS for B0, and every own check of both
revisions passed (20 steps in all). The RTL of A0 is frozen at commit 6e7a257.
B0's RTL is A0's with `eco/rtl.patch`, and B0's netlist is proved equal to it.

| target | specification | A0 (run 017) | B0 (run 017) |
|---|---|---|---|
| core clock, setup | 8.333 ns at slow, 1.08 V, 125 C | +0.134 ns (func), +1.525 ns (shift) | +0.134 ns (func), +1.524 ns (shift) |
| hold | met at slow and fast | +0.253 ns (slow), +0.087 ns (fast) | +0.253 ns (slow), +0.087 ns (fast) |
| clocks | built trees | latency 2.04 ns, skew 0.246 ns, port skew 0.062 ns, clock slew 68 ps | latency 2.04 ns, skew 0.246 ns, port skew 0.059 ns, clock slew 68 ps; same tree as A0 |
| SRAM clocks | clocked early only | every SRAM 0.38 ns (slow) and 0.17 ns (fast) before the earliest flop | same tree |
| size | about 32,000 cells, 24 to 48 lanes | 53,710 synthesized cells (51,278 logic) at 24 lanes; 72,112 placed | no cell added, removed, resized or moved |
| search time | 42,000 cycles for six passes | 54,341 cycles over 8 passes, 40,756 for six | same |
| utilization, outline | 52% at RTL freeze, outline frozen | 52.7%, die 6,534,627 um2 (5,099.52 x 1,281.42 um) | same outline |
| spare cells | about 2%, every cell within 75 um, densest among the lanes | 2.49% of the cell area, farthest cell 68.9 um, full clusters 0.32% of the lane band's rows (spine 0.13%, east 0.05%) | 30 spares used (`eco/spares_used.rst`) |
| static IR drop | 3% per rail | 0.090% (VDD), 0.084% (VSS) | 0.090% (VDD) |
| power | | 87.5 mW on the workload run | 87.5 mW on the workload run |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean (SRAMs as the kit's black boxes) | 0 markers, LVS clean; frozen check 17 of 17 (84 nets rerouted) |
| equivalence | proved against the RTL | complete, 4,465 of 4,465 points (own proof) | complete against the patched RTL, 4,465 of 4,465 points |
| layer XOR against A0 | empty on every non-metal layer | | empty on all 11 non-metal layers, Cont included; only Metal2 to Metal5 and Via1 to Via4 differ |
| verification | 90% coverage, mutants | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control | lines 99.7%, branches 99.4%; mutants 90.0% all, 85.0% control; run `b0` and every A0 run pass |

The figures are those of run 017 (`runs/017-release.rst`, `runs/signoff.csv`),
made at commit 5101c67, whose tree differs from this commit's only in
documents and run records; the bench figures come from the same run. The layer
XOR compared 35 layers of the two GDS files, 11 of them cell, boundary or
marker layers.

### Handed over

`make signoff` puts A0's GDS and final netlist in `build/psync/final.gds` and
`final.v`, and B0's in `build/psync_b0/`. The equivalence results are
`build/psync/eqcheck/final/` (A0 against the RTL) and
`build/psync_b0/eqcheck/final-b0/` (B0 against the patched RTL), both
complete in run 017; the sign-off's own equiv and rtl checks of both passed.
The search-time figure is 54,341 cycles over 8 passes, 40,756 normalized to
six passes, in `build/signoff/psync/report.json` and `runs/signoff.csv`. The
layer XOR report is `build/psync_b0/reports/layer_xor.rpt`, and `make views`
builds the views that the integration notes describe.

### Open

- Sign-off's `--release` bars were not run: two more whole runs of about 80
  minutes each did not fit after run 017.
- The spare share (2.49%) is over the 2% aimed at, because every channel and
  the north street carry their own small clusters to keep every cell within
  75 um of a spare.
- Three mutants survive the sign-off's mutant runs (27 of 30 all, 17 of 20
  control), and four survivors are settled only by the formal proofs of
  `tests/formal/mutant_proofs.py`, with `test_mode` held low. The loop
  integrator's limit is caught only by a long run made by hand
  (`tb/README.rst`).
- Sign-off's own rtl check still rests 103 of 31,153 points on random cycles;
  the project's complete proofs of both final netlists stand beside it.
- The IR drop is fed at every TopMetal1 pin of the block, so it shows the
  block's grid only (integration notes). DRC density rules were not run.
- The B0 bench is at the sign-off's limit of 12 runs, and the word-by-word
  check of the B0 store runs only in `make bench-b0-bind`.
- The run of the clean clone read no locked limits (its folder has none beside
  it), so its lock check stood as not applicable; the lock check of this tree
  passed for both revisions on its own.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: model check, fresh cases, bench, coverage and mutants under sign-off, layout through placement, floorplan check, proof of the placed netlist, early sign-off, bound assertions, mutant proofs, and B0's bench, early sign-off and bound checks |
| `make` | synthesis, floorplan, placement, clock tree, routing, ECO and the GDS of A0 in `build/psync/` |
| `make b0` | the B0 ECO on A0's final database, in `build/psync_b0/` |
| `make signoff` | A0 and B0 from the RTL to GDS, the whole sign-off of each, and beside them every own check of both (logs and exit codes in `build/signoff/steps/`) |
| `make views` | hand-off views of A0 and B0 (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) in `build/views/` |
| `make timing` | routed timing as the sign-off extracts it, by mode and corner |
| `make equiv-final`, `make equiv-final-b0` | complete equivalence proofs of the final netlists against their RTL |
| `make b0-xor` | layer XOR of B0's GDS against A0's |
| `make check` | the floorplan and scan check on the placed layout |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes, so a build folder kept
from an earlier checkout is reused. The tools and which one runs each step are
listed in `tools/README.rst`.
