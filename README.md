# PSYNC

PSYNC is the preamble pilot synchronizer of an ATSC 3.0 demodulator, between
the FFT and the equalizer. It stores one 32K preamble symbol as differential
products in 14 SRAMs, correlates them with the differential pilot signs of the
structure in use at every integer carrier offset from -96 to +95, reports the
winning offset with its lock flag and fine timing, and closes a frequency and
timing loop once per frame through a 55.296 MHz front-end clock domain. It is
one flat block on IHP SG13G2 at 120 MHz with 16 SRAM macros, laid out as a
4:1 strip of 5,099.52 x 1,281.42 um.

![Routed layout](runs/008-routed.png)

The design is described in `doc/spec.rst` (specification, floorplan and
clocking), `doc/interface.rst` (ports, registers, packets, ordering rules and
resets) and `doc/design_review.rst` (review findings and what covers them).
The block is flat, so the sign-off's own timing is the flat timing of the
whole design; no hierarchy is timed separately.

## Status

The RTL is frozen (commit 6e7a257) and the block is routed to GDS. The block
is **not signed off**. The last whole sign-off run (run 009) passed every check
but two: the kit's DRC deck found 2,038 markers of one well-spacing rule
(NW.b1) at the macro edges, and the record of the main figures did not exist
yet. The flow has since widened the macro halo for NW.b1, and that layout has
passed a timing-only sign-off run; its whole run is open (see
`runs/009-signoff.rst` and `signoff/pending`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 8.333 ns at slow, 1.08 V, 125 C | +0.218 ns (func, slow), +0.880 ns (shift, slow) | run 009, timing run on the final layout |
| hold | met at slow and fast | +0.215 ns (slow), +0.072 ns (fast) | run 009, timing run on the final layout |
| clocks | built trees | skew 0.236 ns, port skew 0.063 ns, clock slew 68 ps | run 009, timing run on the final layout |
| size | about 32,000 cells, 24 to 48 lanes | 53,710 synthesized cells (51,278 logic) at 24 lanes; 72,136 placed | run 009, third whole run |
| search time | 42,000 cycles for six passes | 54,341 cycles over 8 passes, 40,756 for six | bench workload run |
| latency | winning offset within 13 cycles of the last read | R+11 by design; the bench allows 14 past the read count | bench |
| utilization | 52% at RTL freeze | 52.7% after routing (outline derived from 52%) | run 009, third whole run |
| spare cells | about 2%, every cell within 75 um | 2.62% of the cell area, farthest cell 68.9 um (routed) | floorplan check on the final layout |
| static IR drop | 3% per rail | 0.066% (0.79 mV), fed at the TopMetal1 pins | run 009, third whole run |
| power | | 87.0 mW on the workload run | run 009, third whole run |
| DRC, LVS | clean, no waiver | LVS clean; DRC 2,038 NW.b1 markers before the halo change, not run since | run 009 |
| B0 respin | metal-only ECO, two changes | not started | |

The figures come from the layout of commit 1d44b07 (flow) on the RTL of
commit 6e7a257; the third whole run was made on the layout just before the
halo change, the timing run on the final one.

### Open

- A whole sign-off run on the final layout, with `--record`, to confirm the
  NW.b1 fix and write `runs/signoff.csv`.
- The spare share (2.62% on the routed layout) is over the 2% aimed at.
- The B0 respin: the ECO script, its patched RTL and bench, the layer XOR and
  the list of spares used.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the test command: model check, fresh cases, bench, coverage and mutants under sign-off, layout through placement, floorplan check, equivalence of the placed netlist, early sign-off, bound assertions |
| `make` | synthesis, floorplan, placement, clock tree, routing, ECO and the GDS in `build/psync/` |
| `make signoff` | the whole sign-off on the final layout and the project's own checks (bound assertions, scan shift, four-state reset check, TopMetal2 spacing) |
| `make check` | the floorplan and scan check on the placed layout |
| `python3 model/gen_cases.py` | writes the test cases in `tests/cases/` from the reference model |

The tools and which one runs each step are listed in `tools/README.rst`.
