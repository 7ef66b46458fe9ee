# PSYNC

PSYNC is the preamble pilot synchronizer of an ATSC 3.0 demodulator, between
the FFT and the equalizer. It stores one 32K preamble symbol as differential
products in 14 SRAMs, correlates them with the differential pilot signs of the
structure in use at every integer carrier offset from -96 to +95, reports the
winning offset with its lock flag and fine timing, and closes a frequency and
timing loop once per frame through a 55.296 MHz front-end clock domain. It is
one flat block on IHP SG13G2 at 120 MHz with 16 SRAM macros, laid out as a
4:1 strip.

![Placement at 24 lanes, trial outline](runs/lanes24-placement.png)

The design is described in `doc/spec.rst` (specification, floorplan and
clocking), `doc/interface.rst` (ports, registers, packets, ordering rules and
resets) and `doc/design_review.rst` (review findings and what covers them).

## Status

The RTL, the reference model, the testbench and the flow through placement are
in place. The block is **not signed off**: it has not been routed yet, and no
whole sign-off run has been made. The RTL is not frozen, and the outline is
still the trial estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 8.333 ns at slow, 1.08 V, 125 C | placed WNS +0.09 ns, TNS 0 (func, slow, ideal clocks) | `runs/synthesis-lanes.rst` |
| size | about 32,000 cells, 24 to 48 lanes | 53,726 cells (51,278 logic) at 24 lanes | `runs/synthesis-lanes.rst` |
| search time | 42,000 cycles for six passes | 54,341 cycles over 8 passes, 40,756 for six | bench workload run |
| latency | winning offset within 13 cycles of the last read | R+11 by design; the bench allows 14 past the read count | bench |
| utilization | 52% at RTL freeze | 57.3% of the trial outline (outline not derived yet) | `runs/synthesis-lanes.rst` |
| spare cells | about 2%, every cell within 75 um | 2.51%, farthest cell 68.0 um (placed, not routed) | `runs/synthesis-lanes.rst` |
| static IR drop | 3% per rail | not measured | |
| hold | met at slow and fast | not repaired yet; SRAM inputs need delay cells | `runs/003-sram-hold.rst` |
| B0 respin | metal-only ECO, two changes | not started | |

The figures come from commit ba8684b's RTL (the bench figures from e364b21).

### Open

- Clock tree, hold repair, routing, GDS and a whole sign-off run.
- RTL freeze and the outline from 52% utilization.
- The B0 respin and its bench.
- Coverage from freeze on in the landing checks; mutants: see `signoff/pending`.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: model check, fresh cases, bench and mutants under sign-off, layout through placement, floorplan check, equivalence of the placed netlist, early sign-off, bound assertions |
| `make synth` | synthesis to `build/psync/synth/psync.v` with a cell count by unit |
| `make place` | floorplan, power grid, scan, spare cells and placement |
| `make check` | the floorplan and scan check on the placed layout |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the reference model |
| `signoff run signoff/psync.toml` | the sign-off |

The tools and which one runs each step are listed in `tools/README.rst`.
