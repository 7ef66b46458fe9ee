Run 020: C0 floorplan and layout trials
=======================================

C0 is B0's netlist (A0's RTL with the B0 patch, synthesized by ``make
b0-synth``) laid out again in the outline that the specification derives
(PSYNC specification, Revision C0): 9,351 sites by 310 rows, a die of
4,498.08 x 1,179.36 um. Every trial below was built with ``make c0`` into
``build/psync_c0`` and judged at global placement and global routing before
it was routed. The A0 and B0 layouts were not touched: rebuilt from the commit
that adds the settings by level, A0's final DEF and netlist and B0's are
byte-identical to release 1.0's, and their GDS digests with the time stamps
cleared (``scripts/gds_digest.py``) are equal to the release's.

Trials
------

=====  ================================  ==========  ==========  =========================  ============================
trial  change                            placed WNS  global      routed                     outcome
                                                     route
=====  ================================  ==========  ==========  =========================  ============================
1      outline, street 50 um, side        +0.49 ns   +0.334 ns,  router stopped             macro columns 1.44 um off
       regions 60 and 180 um, group                  99 edges    (a pin without access)     the strap pitch
       registers spread over four lanes              over
2      east region 178.56 um              +0.59 ns   +0.148 ns,  0 violations; +0.250 ns,   max slew failed at two pins
                                                     78 edges    hold +0.084 ns              in a partial sign-off
3      repair buffers wires over 2 mm     +0.56 ns   +0.467 ns,  0 violations; +0.296 ns,   kept
                                                     27 edges    hold +0.074 ns
=====  ================================  ==========  ==========  =========================  ============================

The placed WNS is func setup at the slow corner after placement's repair,
with the scan flops, the clock gates, the derates and the clock uncertainty of
the constraints in and ideal clocks. The global-route figures are setup after
the repair on the global routes and the gcell edges over the adjusted
capacity (every one still had free tracks, so no edge overflowed). The routed
figures are the flow's timing on sign-off's extraction (``make c0-timing``),
func setup at slow and hold at fast.

Trial 1. Global placement filled the 24 lane regions to between 42.8% and
45.7%, the spine to 38.5%, the east region to 35.9% and the west region to
17.5%, so rows C1 and C2 of the design review hold. Global routing had no
overflow and the design met timing, but detailed routing stopped at once: the
``A_DLY`` pin of bank 11 had no access point. The spine had become 507.04 um
against A0's 748.48, so the east pair columns stood 481.44 um further west,
which is 8 pitches of the 60 um TopMetal1 straps plus 1.44 um. A strap's via
stack from Metal1 now stood in front of that pin on the channel side. The east
region was made 178.56 um, which gives a 508.48 um spine and puts every macro
column where A0 had it against the strap pitch (the west columns moved by
exactly 240 um).

Trial 2. It routed with no violations, and the flow read +0.250 ns of setup
at slow and +0.084 ns of hold at fast on sign-off's extraction. A partial
sign-off (``--only placement,macros,electrical,slack``) passed slack and
failed max slew at two pins:

::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cdc._240_/S 3.336 ns (at most 2.507),
       _4956_/S 2.773 ns (at most 2.507)

Both are selects of the reset bypass muxes that ``test_mode`` drives, on one
4,757 um net (3,968 um of it on Metal5) from the port buffer at the east edge
to the west region, with one more load in the middle of the strip. The flow's
estimate of that slew had passed, so its repair left the net whole. A0 has the
same net (5,120 um) and passed. C0's repair now takes a 2 mm bound on any
wire (``-max_wire_length 2000`` in C0's placement settings), which every
repair stage of C0 uses.

Trial 3. The repair buffered the long nets from placement on. Global routing
had 27 edges over the adjusted capacity against 78, the routed layout has no
router violations, and the flow reads +0.296 ns of setup at slow and +0.074
ns of hold at fast. The spine and lane fills are those of trial 1, since the
regions did not change.

Layout of trial 3
-----------------

========================  ==========================================
figure                    C0, trial 3
========================  ==========================================
die                       4,498.08 x 1,179.36 um, 5,304,856 um2, 3.81
utilization (final)       64.8% (cells 1,145,070 um2, macros 2,260,873)
cells after the ECO       70,416
fullest lane region       lane_23, 45.7% at global placement
spares                    420 clusters (38 full), 2.01% of the cell
                          area, farthest cell 70.2 um
full clusters             0.377% of the lane band's rows, densest
========================  ==========================================

The floorplan rules were judged on the final DEF (``make c0``, all rules
passing), and the region fill on the placement log (``make c0-region-fill``).
The picture ``020-c0-final.png`` is of this layout. Whether it signs off is
in run 021.
