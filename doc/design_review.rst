PSYNC design review
===================

The architecture plan was reviewed against the requirements by reading it and
working concrete cases through it: ordinary operation, limits and mode
changes, and the budgets. A second reading added the cases R12 to R16. Each
row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. Where the covering test does not exist yet
or does not pass yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The lane-count rule picks the count nearest 32,000 cells, which may be
       24 lanes, and 8 passes of about 6,918 words (55,344 cycles) then miss a
       flat 42,000-cycle bound.
     - The requirement gives 42,000 cycles at 32 lanes and scales the passes as
       192/LANES, so the bound is held per pass: search_cycles x 6 /
       search_passes <= 42,000. LANES is chosen by cell count.
     - workload run (``FIGURE search_cycles``, ``FIGURE search_passes``) and the
       locked goal
   * - R2
     - high
     - B0 ANDs the loop filter's gate enable with the lock flag. A lock flag
       loaded on the loop's own update edge lets a missed frame integrate on
       the previous frame's lock, and a lock flag behind the same gate freezes
       the loop after one miss. B0 cannot add a flop to repair either.
     - The lock register is on an ungated clock and loads with ``res_offset``
       at R+11; the loop enable pulses only one cycle after
       ``res_timing_valid``.
     - A0: bound assertion on the loop's inputs, lock updated before every
       loop step (``make bench-bind``). B0: bench run ``b0`` on the patched
       sources streams lock, lock, lock, miss, lock, a core reset, then miss,
       lock, miss, lock. Every miss leaves FREQ_CORR, TIME_CORR and the clk_fe
       words unchanged and sends no transfer, and every lock updates them.
       ``make bench-b0-bind`` also holds the loop state and ``corr_update`` to
       steps with lock. The run fails on the A0 RTL and on a copy whose AND
       takes the previous frame's flag.
   * - R3
     - high
     - Nulling the DC product by comparing the input carrier counter needs a
       different constant for every Dx, which the spares cannot hold.
     - The store is indexed from the DC bin, so the DC product is always at
       s = 14,336 (word 3,584, bank 7, address 0, bits [15:0]).
     - A0: bound assertion on the store's write port, DC product in word
       3,584 slot 0 for Dx 3, 8 and 32 (``make bench-bind``). B0: bench run
       ``b0`` at Dx 3, 8 and 32 uses a symbol whose DC product outweighs a
       weak pilot comb, so the comb's offset is found only when the product is
       cleared, and ``make bench-b0-bind`` compares every word a bank writes
       with the products, bits [15:0] of word 3,584 zero. Every A0 run is also
       checked on the patched sources against the model's B0 results.
   * - R4
     - medium
     - A table load still running when the search starts gives a pattern that
       matches neither structure and possibly a false locked peak.
     - Superseded by R12 and R15: a table is busy only while its passes read it,
       and a frame whose table is not loaded, or was changed since arming, is
       skipped with the lock flag clear.
     - bench runs ``frames`` and ``mixed``: load into the armed frame's table,
       into the searched table and into the other table
   * - R5
     - medium
     - The SRAM input hold was understated (slow A_ADDR 0.85 to 1.38 ns,
       A_DIN 1.05 to 1.22 ns); about 1,000 delay cells were not budgeted.
     - About 80 delay cells a bank in the channels; macros clocked early only.
     - hold estimate at every SRAM input at placement, slow and fast corners
       (run 003: every A_DIN and A_ADDR pin misses by up to 0.74 ns before
       repair); the ECO of run 008 added 1,490 hold cells, and sign-off's hold
       slack is +0.253 ns slow and +0.087 ns fast (run 017)
   * - R6
     - medium
     - Spare clusters placed only over placed logic miss the channels and the
       north street, where repair buffers land later.
     - Grid over every row area, distance between cell centres on the routed
       layout, two cluster sizes.
     - floorplan check on the routed layout in ``make signoff``: farthest
       cell 68.9 um from a spare, 2.49% of the cell area (run 017)
   * - R7
     - medium
     - After rotation VDD! lies in a 38.8 um band beside the pin edge, which a
       uniform TopMetal1 pitch misses on about half of the macros.
     - TopMetal1 straps placed per macro over that band as well as on the
       regular pitch.
     - via count on every macro supply pin shape in the floorplan run (run
       001); sign-off grid, macros and ir pass (run 017)
   * - R8
     - medium
     - R90 with R270 reverses the bit order between the two macros of a pair,
       so merge inputs lie far apart and the channel overflows.
     - West macro R90, east macro its mirror image, bit i of both at one height.
     - floorplan check of macro orientation and bit heights on the placed
       database
   * - R9
     - medium
     - A core reset between clk_fe sampling the request and capturing the
       words clears a reset-type holding register, so clk_fe captures a mix.
     - The holding register has no reset; only request, acknowledge and their
       state are reset, and the core's acknowledge synchronizer resets to 1.
     - bench run ``reset_transfer``: rst_core_n asserted in each of 27
       cycles of a transfer
   * - R10
     - medium
     - The mapping from product to word to bank had no window base, so a 32K
       window could spill into a fifteenth bank or read index -96.
     - Stored index s = bin - 2048 for every structure, 7,168 words in 14
       banks; the stream order of the carriers is fixed (R16).
     - bench run ``offsets``: offsets -96, 0 and +95 with the largest
       structure
   * - R11
     - low
     - The clk_fe chain (about 100 flops) cannot be balanced with core chains
       of about 480.
     - The clk_fe chain is shorter by design.
     - floorplan check of the chains and ``make scan-shift`` on the placed
       netlist
   * - R12
     - high
     - A load into the selected table waits for a search that the frame then
       skips, so the load never finishes and ``cfg_in_ready`` stays low until
       reset. A lost preamble hangs the port the same way.
     - A table is busy only while search passes read it, so a load waits at
       most one search. A load into an armed frame's table proceeds and the
       frame is skipped.
     - bench run ``frames``: load into the armed frame's table, load into
       the searched table
   * - R13
     - high
     - After a core reset in mid-packet, the controller's next payload word is
       decoded as a header.
     - A ``cfg_in_first`` input marks headers; after reset the decoder drops
       words until a header.
     - bench run ``config``: core reset in the middle of a table load with
       valid held
   * - R14
     - high
     - A range write during pass 2 moves pass 3 to offsets that the frame never
       meant to search, so the true offset is skipped.
     - Range, threshold, gains and the table's parameters are copied at arming
       and used until the frame ends.
     - bench runs ``frames`` and ``offsets``: register writes during a
       search
   * - R15
     - high
     - After a core reset in the middle of a load, or at power-up, a table
       with stale or random words is searched and drives the loop.
     - A loaded bit per table, cleared by reset and at load start, set by the
       last word; a frame on an unloaded table is skipped with lock clear.
     - bench run ``frames``: frame after a core reset without a reload
   * - R16
     - medium
     - The plan never said which bin arrives with ``fft_sos`` or in what
       order, so a block built for one reading is off by thousands of carriers
       for another.
     - All 32,768 bins in ascending frequency, bins 0 and 1 with
       ``fft_sos``, DC at bin 16,384.
     - every bench run (the model builds the stream this way)

Reading of the A0 layout
------------------------

A later reading of the first signed-off layout (the layout picture, the run
records, the constraints, the flow, the floorplan and spare settings and the
bench notes) gave the findings F1 to F7. Nothing was run for the reading
itself. Each row gives the fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - Seven mutants survived the sign-off's mutant check. Bit 4 of a product
       sat below every product shift that the runs used, the loop
       integrator's limit was never reached, and three never-reset flops and
       the capture-end term were left unproved.
     - New bench runs ``shifts`` and ``loop_limits``, a lane-sum bound check,
       and formal proofs of four survivors in ``tests/formal/mutant_proofs.py``
       (with ``test_mode`` held low).
     - sign-off mutants 27 of 30 all and 17 of 20 control, ``make
       bench-bind``, the proofs in CI. The integrator limit is caught only by
       the long ``loop_limits`` form, run by hand (``tb/README.rst``).
   * - F2
     - medium
     - The specification has full spare clusters densest among the lanes, and
       no figure showed it. On the first layout they held 0.19% of the lane
       band's rows against 0.71% in the spine and 0.54% in the east region
       (run 016).
     - Full clusters on every other lane-band point of the even grid rows,
       and beside slot 0 of the write-data register and the loop's step
       enable only. The routed-layout check reports the spares by region and
       fails unless the lane band's full-cluster share is the highest.
     - ``make signoff`` floorplan steps of A0 and B0 (run 017); the rule was
       seen to fail on a DEF whose lane-band full clusters were moved to the
       north street (run 016)
   * - F3
     - high
     - The flow read +0.422 ns of setup where sign-off read +0.011 ns (run
       009), so a B0 repair judged by the flow could have missed.
     - The flow extracted with the platform's 2 ohm vias instead of the LEF's
       20, read one nominal extraction for both corners and read the
       constraints before the wires. Routed timing now extracts as sign-off
       does, one SPEF a corner, and reads the constraints on those wires.
     - run 012: the eight worst slacks (setup and hold, func and shift, slow
       and fast) within 18 ps of sign-off's
   * - F4
     - medium
     - Sign-off's skew and insertion figures leave out the SRAM clock pins,
       which the plan clocks early only.
     - ``scripts/clock_report.tcl`` reports the arrivals at the flops, the 16
       SRAM clock pins and the port registers in both modes at both corners
       on sign-off's parasitics, and fails on a missing or unread report.
     - run 016 (every SRAM clocked 0.42 ns at slow and 0.16 ns at fast before
       the earliest flop); clock steps of ``make signoff`` (run 017)
   * - F5
     - high
     - Sign-off's rtl check rests 103 of 31,153 points (the ``res_timing``
       bits behind the phase estimator's multiplier) on random cycles, and B0
       must be proved equal to its patched RTL.
     - ``make equiv-final`` and ``make equiv-final-b0`` prove the final
       netlists against their RTL and fail on any point left open.
     - run 015: 4,465 of 4,465 points proved for A0 and B0, and failures on
       the wrong RTL and on one flipped multiplier gate; equivalence steps of
       ``make signoff`` (run 017)
   * - F6
     - medium
     - The B0 changes add gates and wire to paths whose A0 slack was not
       known.
     - None needed. The changed paths keep at least 7.0 ns of setup room and
       0.155 ns of hold room, and the spares of each change lie within
       reach. The frame copies in the east region add repeaters on the spine
       paths but do not set the block's worst path, so they stay.
     - run 013 (slack and spares by path), run 012 (frame copies), run 014
       (B0 timing before and after)
   * - F7
     - low
     - The Makefile reran a stage when its inputs' dates changed, so a new
       checkout with the build folder restored rebuilt everything.
     - Each stage depends on a stamp of its committed inputs' hashes, which is
       rewritten only when they change.
     - checked at the commit that added it: touching every flow script reran
       nothing, and a comment added to the final stage's script reran only
       that stage and the GDS

Reading of release 1.0
----------------------

A reading of release 1.0 (runs 011 to 017, the release and integration notes,
the constraints, the B0 change and its spares, and the layout picture) gave
the findings F8 to F12. None of them misses a target of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F8
     - medium
     - Neither revision was run against the sign-off's release bars.
     - Whole release runs of A0 and B0 on the release layouts, and of all
       three revisions in the clean ``make signoff``.
     - run 019 (A0), run 022 (A0, B0 and C0)
   * - F9
     - medium
     - The only run that catches a wrong negative limit of the loop
       integrator was made by hand.
     - The long ``loop_limits`` run is a step of ``make signoff`` for A0 and
       for B0's patched RTL, with its wall time in the step log. The hand run
       on the mutant build stays as its record (``tb/README.rst``).
     - run 019 (215 s and 196 s, both passing), steps of run 022
   * - F10
     - medium
     - ``make views`` wrote no shift-mode Liberty, so the chip could not time
       scan shift through the block.
     - Shift models at the three corners for every revision, each in a
       session of its own, with checks against the functional models.
     - the views check, seen to fail on three altered copies of the A0
       views (integration notes, Views); C0's views in run 021
   * - F11
     - low
     - The record of run 017 named folders of the build machine.
     - Commands in the records are relative to the repository.
     - run 017 record
   * - F12
     - medium
     - Run 017 did not trace why setup fell by 0.084 ns, with the worst path
       now inside the peak search.
     - The twenty worst setup and hold endpoints by unit, and the worst path
       taken apart by cell and wire share and by place on the strip.
     - run 018 (cause of the drop still not traced)

Review of revision C0
---------------------

The plan for C0 was reviewed before its first run and gave the rows C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The band's load was understated (A0: 41,942 cells and 624,000 um2
       before spares). With a 4:1 core and A0's 100 um street the band is
       about 258 um, and the lane regions that also hold their group's
       broadcast and peak registers would be about 73% full, so global
       placement fails.
     - A 50 um north street and a ratio of 3.81 before the outline was fixed
       (band 333.5 um), and each group's registers spread over its four
       lanes.
     - run 020: every lane region 42.8% to 45.7% at global placement; the
       region-fill step of C0 in ``make signoff`` and CI
   * - C2
     - high
     - The floorplan script makes the spine the remainder, which with A0's
       300 um side regions leaves it far too narrow.
     - Side regions of 60 and 178.56 um from their contents, and the spine
       takes the rest (508.48 um).
     - run 020: spine 38.5%, east 35.9%, west 17.5% at global placement
   * - C3
     - medium
     - Rounding a 4:1 core up to whole sites and rows gives a die over the
       limit (5,316,656 um2).
     - Outline stated in sites and rows (9,351 by 310) and its die area
       (5,304,856 um2) computed in the specification before the first run.
     - the locked goals ``c0_die_area_um2`` and ``c0_aspect_ratio`` in C0's
       sign-off (run 021)
   * - C4
     - medium
     - Narrowing the side regions gives the band no height, because they sit
       beside the macro field.
     - That fallback is not used. Only the street and the ratio give the
       band height.
     - as C1

Reading of release 1.1
----------------------

A reading of release 1.1 (the C0 records 020 to 022, the constraints, the
integration notes, the layout picture and C0's flow reports) gave the findings
G1 to G4. None of them misses a target of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - Both modes held ``scan_en`` constant, so its change from shift to
       capture was timed nowhere (about 9,000 scan enables and 22 clock-gate
       test enables), and the shift models had no arc on it.
     - In shift only ``test_mode`` is held. ``scan_en`` has the scan pins'
       10 ns budget against the core clock, which times it at the flops of
       both clocks. A0, B0 and C0 keep their layouts, are signed off again
       and get new shift views.
     - run 025 (the shift constraints on all four layouts), the DEF and GDS
       digests against release 1.1, run 026 (whole sign-offs), the views
       check (``scan_en`` arcs in every shift model)
   * - G2
     - low
     - Run records, the specification, the bench notes and a script comment
       spoke as "we".
     - Rewritten impersonally.
     - reading of those files
   * - G3
     - low
     - The specification's latency table held two cycles in reserve, where
       the testbench leaves one.
     - Table and text corrected, with the relation of the specification's
       count (from the read edge R) to the bench's (from ``search_start``).
     - specification (Pipeline and latency)
   * - G4
     - medium
     - Run 021 left untraced why C0's near-critical setup endpoints moved to
       the lane accumulators and its least hold margin to the FFT-side inputs.
     - Both moves taken apart against A0's layout.
     - run 023

Review of revision D0
---------------------

The plan for D0 was reviewed before its first run, against the held
testbench and C0's layout timed with D0's period, and gave the rows D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - A second register stage on the read path (a weighting stage in the
       lanes) fails the bench's result latency on every searched frame, and
       the weighting stage's flops would fill the fullest lane region to
       about 55%.
     - One spare cycle at most, for the strip maximum only, and no stage in
       the lanes. D0 uses neither.
     - the held bench on D0's RTL and netlists in D0's sign-off (run 026);
       region fill at D0's global placement, lanes at most 48.2% (run 024)
   * - D2
     - high
     - The peak search fails first at the group stage
       (``group_magnitude[76]``, -0.297 ns at 130 MHz on C0's layout),
       because C0's spread placed the register 440 um from its source lane.
     - Each group's peak registers in the group's two middle lanes, and the
       strip registers at the strip's centre. The strip stage closed without
       the spare cycle (+0.167 ns).
     - run 023 (before), run 024 and D0's sign-off in run 026 (after)
   * - D3
     - high
     - Splitting a phase estimator iteration costs 16 cycles and fails the
       bench's 24-cycle check. The loop filter's 23 failing endpoints had no
       fix.
     - No iteration split. The one-hot shift select, the two-cycle scaling
       and a registered loop term were written and passed the bench, but
       D0's own layout closed these paths without them, so D0 does not carry
       them.
     - run 024 (every path closed at sign-off with the unchanged RTL, by
       0.27 ns or more)
   * - D4
     - medium
     - A skid-buffered ``cfg_in_ready`` rises a cycle late, which the bench
       reports as ready low with no cause.
     - A ready registered from its next-state value, exact to the cycle, was
       written and matched the old ready in every cycle of the bench. D0's
       layout closed the port path without it, so D0 does not carry it.
     - run 024 (``cfg_in_ready`` port slack met at sign-off)
   * - D5
     - medium
     - The shared constraints hard-coded 8.333 ns, and the ``scan_en``
       change in the shared shift mode re-times A0, B0 and C0 and changes
       their shift views, which DEF and GDS digests alone would not show.
     - The core period and the bounds equal to it come from each level's
       mode table. The ``scan_en`` change is a stated correction of all three
       released revisions. Every other shared change is checked by digests,
       constraints, views and sign-off figures.
     - runs 025 and 026, the DEF and GDS digests against release 1.1

Reading of release 1.2
----------------------

A reading of release 1.2 (the records 023 to 026, the constraints, D0's
layout picture and worst paths, and the review rows) gave one finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - medium
     - A release run of a block over 10,000 cells leaves the kit's extra DRC
       rules out, and D0's layout had never been run with them.
     - D0's release layout and E0's final layout each run once through the
       sign-off's DRC check with the extra rules, outside the release run.
     - run 028 (marker count and run time of each)

Review of revision E0
---------------------

The plan for E0 was reviewed before its first run, by reading it against C0's
power report by unit, the workload run, the RTL of the peak search, phase
estimator, banks and configuration decoder, the scan and clock tree scripts,
and C0's hold figures. It gave the rows E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The plan gated the peak search's group and strip registers on a new
       maximum and the phase estimator only in its iterations. Both group
       stages load every pass (R+8 and R+9), so they would keep pass 0's
       maximum and ``res_offset`` would be off by a multiple of 24. The phase
       estimator also loads at ``result_valid`` and at ``finished``, so
       ``res_timing_valid`` would never rise. The lane copies (1,752 flops,
       9.9 mW) were missing from the plan.
     - Every gate opens on its register group's own load condition from the
       unit's pipeline state: lane copies on ``pass_end[1]``, group registers
       on ``pass_end[2]``, strip registers on ``pass_end[3]``, best registers
       on ``best_update``, phase registers on ``result_valid`` or
       ``rotating`` and on ``finished``. One-bit flags and control state stay
       on the free clock.
     - the held testbench on E0's RTL and netlists; one bound property per
       gate (``make bench-e0-bind``, ``make e0-bind-probe``)
   * - E2
     - high
     - Gates inserted by synthesis have their test enable tied low, so in
       shift their registers are clocked only when the functional enable is
       1, and the chains through them break. The shift timing does not show
       it.
     - The scan step connects the test enable of every clock gate to
       ``scan_en`` and stops on a gate whose test enable is on any other net,
       or on a gate without a test enable.
     - ``make scan-gate-probe`` (the check fails on a gate moved to
       ``test_mode`` and on a plain gate); scan shift through every chain of
       E0's placed netlist in CI and of its final netlist in ``make signoff``
   * - E3
     - medium
     - A unit gate for the read mux gives the merge registers their own
       branch while their capture registers stay on the bank gates, so about
       900 capture-to-merge paths lose their common clock path, about
       0.09 ns of hold in channels already 64% full, for under 1 mW.
     - The read mux stays on the ungated tree with its capture registers. The
       hold cells in the pair channels are counted at clock tree synthesis
       against C0's.
     - run 029 (hold at the fast corner and the channel cell count)
   * - E4
     - medium
     - A slower clock slew target cannot pay: the 875 leaf buffers follow
       from the cluster size of 8, clock-pin slew must stay under 150 ps, and
       slower edges raise the flops' internal power. The estimate also started
       from A0's 87.5 mW, not C0's 88.2 mW, and left out the gates' own power.
     - The tree keeps C0's slew target and cluster size, and its saving comes
       from the stopped subtrees. The estimate starts from C0's figure and
       counts the gates.
     - run 029 (power by unit and the tree's power by level against C0's)
   * - E5
     - high
     - A sequential proof at the ports cannot pass, since the SRAM inputs are
       compare points (4,288 of 4,465) and E0 stops changing them on purpose,
       so the gating would rest on a testbench that sees only the ports.
     - A register-paired proof of E0's RTL, with every new enable held open,
       against the patched RTL, and one property per gate, bound from E0's own
       assertion file, that a register behind a closed gate equals its
       ungated value whenever it is read. SRAM inputs are compared only with
       their select and write high.
     - ``make e0-open-proof`` and its probe; the bound properties in every
       bench run and ``make e0-bind-probe``

Minor points of the same review: the pattern taps' table write port loads at
any time, and each bank's select, write and address also serve reads, so they
stay outside every new gate (a gated ``write`` would keep its last 1 into the
search and turn reads into writes). The configuration write enables come late
from ``cfg_in_*`` and cannot be registered ahead, so they are left to
synthesis clock gating. A mutant that holds a gate open changes only power, so
the mutant check runs on E0's RTL as soon as the patch exists.

Reading of release 1.3
----------------------

A reading of release 1.3 (the records 027 to 030, E0's patch, its gate
properties and its list of retimed registers, its layout picture and worst
paths, and the README's open items) gave the rows K1 to K3. E0's list of
retimed registers stands as written, since the complete proof of E0's final
netlist covers every bit in it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - high
     - Release 1.3's one-command clean run stopped when the disk filled with
       old build folders, so no single run built and signed off all five
       revisions.
     - Old build folders that no run uses are removed and the free space is
       checked before any long run. The release run covers all six levels
       from a clean clone in one command, and its record gives its wall time
       and disk use.
     - run 032 (the release run of release 1.4)
   * - K2
     - medium
     - E0's mutant survivors got no new test, and the proof of the pass
       counter without reset had been run on A0's RTL only.
     - The four survivor proofs run on E0's and F0's RTL, with the scan
       enable low and the clock gates modelled. Every other survivor gets a
       property in E0's assertion file or a bench run that catches it, each
       seen failing on the mutant, or is listed with its reason.
     - ``make e0-mutant-proofs``, ``make f0-mutant-proofs``,
       ``make mutant-proofs-gate-probe``, ``make e0-survivor-probes``,
       ``make f0-survivor-probes`` (run 031)
   * - K3
     - medium
     - CI took 17 to 24 minutes in release 1.3's two runs, against the 20
       aimed at, before F0's steps.
     - Independent steps run side by side within the machine's cores, each
       tool at a fixed thread count.
     - CI's wall time on a clean clone with F0's steps (run 032)

Review of revision F0
---------------------

The plan for F0 was reviewed once, by reading, against the kit's 1024x64 and
512x64 views (LEF pins and supply shapes, Liberty timing and power), the
bank, read mux and store RTL, B0's testbench patch, E0's bound properties and
the layout records of A0 and C0. It gave the rows F1 to F3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - B0's bank checker, bound into every bank, computes the word as 512 x
       bank + ``addr[8:0]``. On F0 a write of word 512 is checked against
       word 0, the DC word (bank 3, address 512) is taken as word 1,536 and
       never seen, and E0's gate summary expects 14 write-data gates where
       F0 has 7.
     - F0's own testbench patch changes only the bank checker, to 1,024 x
       bank + ``addr[9:0]`` over seven banks, applied after B0's on a copy.
       E0's gate properties take the bank count from the design, and E0's
       own runs give the same counts as before.
     - the held bench with F0's checker patch on F0's RTL and netlists;
       ``make f0-tb-probe`` (the old decode fails with 984 bank-word
       mismatches and no DC word)
   * - F2
     - medium
     - The 1024x64's 68 VDD! shapes lie within 38.8 um of the pin edge, as
       the 512x64's do. A regular strap pitch alone leaves them without a via.
     - A0's two band straps per macro over the VDD! band, placed by query,
       with the cuts counted on every supply pin shape of every macro.
     - the floorplan's via count (no bare shape, at least 66 cuts on a VDD!
       shape); IR drop per rail at sign-off
   * - F3
     - medium
     - Every pin edge moves against the 60 um TopMetal1 strap pitch. In
       C0's first layout a 1.44 um move put a strap's via stack in front of
       an ``A_DLY`` pin and detailed routing stopped.
     - Every channel starts at one of C0's channel offsets modulo 60 um, and
       the floorplan stops on any other offset.
     - ``make f0-offset-probe`` (the floorplan stops on bank 6's channel
       moved 1.44 um); detailed routing with no pin-access fault

Reading of release 1.4
----------------------

A reading of release 1.4 (the records 031 and 032, F0's patches, floorplan
rules, port comparison, survivor table, layout picture and README) gave the
rows K4 to K6. F0's layout, read path and records stand as written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K4
     - high
     - Run 032's F0 sign-off had not finished when release 1.4 was made, so
       F0 was not signed off by a whole run. The run shared the machine with
       the extra-rule DRC.
     - The release run starts with its build folders cleared and no other
       long job beside it, and its record gives its wall time, the core
       count and the disk it used.
     - run 034 (the release run of release 1.5)
   * - K5
     - medium
     - The kit's extra DRC rules on F0: deck ``extra0`` was still running at
       landing, and an earlier attempt ran over 2 h 25 min.
     - The deck runs to its end in a folder of its own, and its markers are
       recorded, or the time it was given is stated.
     - run 033
   * - K6
     - medium
     - F0's hold at the fast corner is +0.046 ns on the ``fft_sos`` input
       into ``u_fft_rx``, the thinnest of all revisions, and G0 cannot add a
       hold cell. Its cause was not named.
     - F0's record names the cause against E0's arrival at that register, so
       that a later full-layer stepping can act on it.
     - run 031's record (the section on the input hold)

Review of revision G0
---------------------

The plan for G0 was reviewed once, by reading, against the differential
stage, front end and store RTL, the patches of B0, E0 and F0, the held bench's
bound checkers, E0's gate properties, the model's case generator and the
records of B0's ECO and of the complete proofs. The change itself was found
right: a cleared DC carrier ahead of the delay line and both late operand
selections zeroes exactly d[14,336] and d[14,336 - Dx] for every Dx from 3
to 32. It gave the rows G5 to G9.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G5
     - high
     - The held bench's ``write_word`` and ``dc_slot`` checkers compare every
       store word with the products as formed, so on G0 they fail on every
       frame whose DC carrier is not zero.
     - G0's testbench patch makes them expect zero in both products for the
       frame's Dx and keeps the store image as formed for its comparison
       with the model's store files.
     - the held bench with G0's patch on G0's RTL and netlist;
       ``make g0-tb-probe`` (F0's bench fails on G0's RTL and G0's on F0's)
   * - G6
     - high
     - A clear inside ``u_diff`` leaves ``history[0]`` at zero while E0's
       ``u_beat_gate`` shadow, loaded from ``u_diff``'s beat data port, still
       holds the carrier, so that property fails on the cycle after beat
       8,192.
     - The clear is made on ``u_fft_rx``'s beat data output, whose only
       load is ``u_diff``.
     - E0's gate properties bound in G0's bench runs (``make bench-g0-bind``)
   * - G7
     - high
     - The held runs read B0's expected files, and the runs with Dx 3 and 8
       put the DC carrier on the winning pilot grid, so G0 changes their
       expected results. Regenerating B0's files in place would break B0 to
       F0.
     - A model revision ``g0`` whose generator writes ``g0_exp_*`` beside
       B0's files, which stay byte-identical. G0's patch loads them.
     - B0 to F0 benches on the new case folder; G0's bench on G0's files
   * - G8
     - medium
     - The complete proof is sequential and pairs no registers, so a clear
       at the store's write port or on another beat counter would also prove
       equal.
     - The ECO stage's touched-net report is checked to name the 24 beat
       data nets and the counter's, and nothing in another unit.
     - G0's complete proof; ``make g0-touched-probe`` (the check fails on a
       net of another unit, a protected net and a missing beat data net)
   * - G9
     - medium
     - B0's stage counts a net as touched as soon as its router moves it, so
       a reroute of ``fft_sos`` or an ``fft_data`` net crossing a used
       spare's pins would pass the frozen check, and only F0's +0.046 ns
       hold at fast would show it.
     - The stage takes no spare with another net's wire over a pin, holds
       every other net, and fails if an ``fft_*`` input net or the
       start-of-symbol register's data input or output is among its touched
       nets. Hold at every ``fft_*`` endpoint is compared with F0's.
     - the stage's check (``make g0-touched-probe``); ``make g0-hold``

Reading at the ports of release 1.5
-----------------------------------

A reading of release 1.5 with the ports as the only view, which drove them as
the interface description allows and checked them against it, gave the rows
P1 to P3. P1 and P2 are faults in RTL that every revision shares, so every
revision was laid out again (run 035).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - A front-end reset at its minimum length that falls about 60 to 85 ns
       after ``res_timing_valid`` loses the correction transfer. The
       acknowledge rose at the clk_fe edge that raised ``fe_corr_valid``, so
       the core could see it and drop the request before the front end took
       the pulse, which the reset then cleared. From B0 on a frame without
       lock sends no update, so the front end can run on zero corrections for
       several frames.
     - The acknowledge rises one clk_fe cycle after ``fe_corr_valid``, so a
       reset clears both or neither. A reset after the pulse is taken but
       before the core sees the acknowledge sends the words once more, as
       the interface description now states.
     - the front-end reset sweep of ``+test=resets`` (42 steps of 3 ns; 5
       updates lost on the RTL before the change)
   * - P2
     - high
     - A load into the armed frame's table whose header is taken from three
       cycles before ``bs_valid`` to its cycle, with its words back to back,
       did not skip the frame. Only the first payload word marked the table,
       and the arming two cycles after ``bs_valid`` cleared that mark again,
       so the frame was searched on a table changed since it was armed (R15).
     - Every payload word marks its table, and the arming keeps the marks of
       the words taken in the cycle of ``bs_valid`` and the next.
     - the load sweep of ``+test=frames`` (headers at ``bs_valid`` - 3 to
       + 3 into both tables, and last words at - 1, 0 and + 1, on table 0
       and on table 1)
   * - P3
     - medium
     - Five statements of the specification and the interface description
       were false against the design (the window of a pass with P = 0, two
       search-time figures, ``cfg_in_ready`` for a load into the searched
       table, and the CORDIC error), and fourteen behaviours at the ports
       were left open, among them reserved bits, STATUS writes, several
       latencies and the cycles of the ordering rules.
     - Each is stated where a reader looks for it, with its figure checked
       against the RTL.
     - reading only; these document changes added no test
