# PSYNC

PSYNC is the preamble pilot synchronizer of an ATSC 3.0 demodulator, between
the FFT and the equalizer. It stores one 32K preamble symbol as differential
products in 14 SRAMs, correlates them with the differential pilot signs of the
structure in use at every integer carrier offset from -96 to +95, reports the
winning offset with its lock flag and fine timing, and closes a frequency and
timing loop once per frame through a 55.296 MHz front-end clock domain. It is
one flat block on IHP SG13G2 at 120 MHz with 16 SRAM macros, laid out as a
4:1 strip of 5,099.52 x 1,281.42 um.

![Routed layout](runs/010-final.png)

The design is described in `doc/spec.rst` (specification, floorplan and
clocking), `doc/interface.rst` (ports, registers, packets, ordering rules and
resets) and `doc/design_review.rst` (review findings and what covers them).
The block is flat, so the sign-off's own timing is the flat timing of the
whole design; no hierarchy is timed separately.

## Status

Revision A0 is **signed off**: the whole run of `signoff run
signoff/psync.toml` on the final layout gave SIGNOFF PASS (run 010), and the
project's own checks of `make signoff` passed on the same layout. The RTL is
frozen at commit 6e7a257, and the layout is that of the flow at commit
1d44b07, which a clean `make gds` rebuilds byte for byte. The B0 respin is not
started.

| target | specification | measured (run 010) |
|---|---|---|
| core clock, setup | 8.333 ns at slow, 1.08 V, 125 C | +0.218 ns (func), +0.880 ns (shift) |
| hold | met at slow and fast | +0.215 ns (slow), +0.072 ns (fast) |
| clocks | built trees | skew 0.236 ns, port skew 0.063 ns, clock slew 68 ps |
| size | about 32,000 cells, 24 to 48 lanes | 53,710 synthesized cells (51,278 logic) at 24 lanes; 72,335 placed |
| search time | 42,000 cycles for six passes | 54,341 cycles over 8 passes, 40,756 for six |
| latency | winning offset within 13 cycles of the last read | R+11 by design; the bench allows 14 past the read count |
| utilization | 52% at RTL freeze | 52.8% after routing, outline 5,099.52 x 1,281.42 um |
| spare cells | about 2%, every cell within 75 um | 2.62% of the cell area, farthest cell 68.9 um |
| static IR drop | 3% per rail | 0.073% (VDD), 0.085% (VSS) |
| power | | 86.8 mW on the workload run |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean (SRAMs as the kit's black boxes) |
| verification | 90% coverage, mutants | lines 99.1%, branches 98.8%; mutants 86.7% all, 85.0% control |
| B0 respin | metal-only ECO, two changes | not started |

The figures are those of run 010 (`runs/010-signoff.rst`, `runs/signoff.csv`)
on the RTL of commit 6e7a257 and the flow of commit 1d44b07; the bench figures
come from the same run.

### Open

- The spare share (2.62%) is over the 2% aimed at, because every channel and
  the north street carry their own small clusters.
- The B0 respin: the ECO script, its patched RTL and bench, the layer XOR and
  the list of spares used.
- Seven mutants survive; `tb/README.rst` lists them with what we found.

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
