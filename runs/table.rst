Runs
====

Slack is in func at the slow corner, after setup repair and legalization. Up
to run 006 the clocks are ideal, and hold is the worst estimate at the SRAM
inputs at the slow and fast corners (run 003); from run 007 on the clocks are
propagated and hold is the worst of all endpoints at the slow and fast
corners, on estimated wires for the tree and extracted wires once routed.
Overflow is that of global placement up to run 006 and of global routing
after it; DRC counts the router's violations. Run 009 gives sign-off's own
figures for the layout of run 008; its deck results are in the run record. Area is the design area with
the macros, over the core of the trial outline up to run 005 and of the frozen
outline from run 006 on.

===== ============================ ========== ========== ============== ========== ========== =======================
run   stage reached                WNS (ns)   TNS (ns)   hold (ns)      overflow   DRC        area
===== ============================ ========== ========== ============== ========== ========== =======================
001   floorplan and grid           --         --         --             --         --         core 5,890,849 um2
002   placement (build/psync)      -1.65      -1.65      -0.74 / -0.31  0.095      not routed 3,544,335 um2 (60%)
003   placement, hold estimate     --         --         -0.74 / -0.31  --         --         --
004   placement, checks            --         --         --             --         --         --
005   placement (build/psync)      +0.34      0.00       -0.74 / -0.31  0.096      not routed 3,546,657 um2 (60%)
006   placement, frozen outline    +0.58      0.00       --             0.093      not routed 3,371,020 um2 (52%)
007   clock tree                   +0.445     0.00       +0.058/+0.050  --         not routed 3,398,802 um2 (52%)
008   routed, ECO (build/psync)    +0.400     0.00       +0.174/+0.080  0          0          3,420,355 um2 (53%)
009   sign-off of run 008          +0.218     0.00       +0.215/+0.072  --         see 009    3,420,355 um2 (53%)
010   whole sign-off, PASS         +0.218     0.00       +0.215/+0.072  --         0          3,420,355 um2 (53%)
011   sign-off with outline goal   +0.218     0.00       +0.215/+0.072  --         0          3,420,355 um2 (53%)
012   flow timing against sign-off +0.218     0.00       +0.216/+0.072  --         --         (layout of run 010)
013   B0 margin on A0              +0.218     0.00       +0.215/+0.072  --         --         (layout of run 010)
014   B0 ECO, first layout         +0.218     0.00       +0.215/+0.072  --         --         (layout of run 010)
015   equivalence proofs           --         --         --             --         --         (layout of run 010)
016   clock and spare reports      --         --         --             --         --         (layout of run 010)
017   release sign-off, A0         +0.134     0.00       +0.253/+0.087  --         0          3,418,473 um2 (53%)
018   worst paths, A0 release      +0.134     0.00       +0.253/+0.087  --         --         (layout of run 017)
019   release bars, A0             +0.134     0.00       +0.253/+0.087  --         0          3,418,473 um2 (53%)
020   C0 routed, ECO (trial 3)     +0.296     0.00       +0.222/+0.074  0          0          3,405,943 um2 (65%)
021   whole sign-off of C0, PASS   +0.308     0.00       +0.221/+0.075  --         0          3,405,943 um2 (65%)
022   release 1.1, clean, PASS     +0.134     0.00       +0.253/+0.087  --         0          3,418,473 um2 (53%)
023   C0 timed at 7.692 ns         -0.333     -43.37     +0.221/+0.075  --         --         (layout of run 021)
024   D0 trial 3b, sign-off timing +0.081     0.00       +0.222/+0.065  0          0          3,402,633 um2 (65%)
025   scan enable, A0 timing       +0.134     0.00       +0.253/+0.087  --         --         (layout of run 017)
026   release 1.2, clean, PASS     +0.134     0.00       +0.253/+0.087  --         0          3,418,473 um2 (53%)
027   C0 power by unit             --         --         --             --         --         (layout of run 026)
028   extra DRC rules, D0 and E0   --         --         --             --         0          (D0 of run 024, E0 of 029)
029   E0 trial 2, sign-off timing  +0.157     0.00       +0.232/+0.089  0          0          3,413,721 um2 (65%)
030   release 1.3, E0 PASS         +0.157     0.00       +0.232/+0.089  --         0          3,413,721 um2 (65%)
031   F0 trial 6, sign-off timing  +0.512     0.00       +0.165/+0.046  0          0          3,054,518 um2 (58%)
032   release 1.4, clean, A0-E0    +0.134     0.00       +0.253/+0.087  --         0          3,418,473 um2 (53%)
033   G0 ECO, whole sign-off       +0.513     0.00       +0.159/+0.045  --         0          3,054,518 um2 (58%)
034   release 1.5, clean, A0-F0    +0.134     0.00       +0.253/+0.087  --         0          3,418,473 um2 (53%)
035   mended RTL, all seven        +0.315     0.00       +0.223/+0.081  --         0          3,415,487 um2 (53%)
036   whole sign-offs, A0 PASS     +0.315     0.00       +0.223/+0.081  --         0          3,415,487 um2 (53%)
037   G0 ECO kept wires, PASS      +0.521     0.00       +0.245/+0.069  --         0          3,054,518 um2 (58%)
038   clean run, 6 PASS, B0 FAIL   +0.315     0.00       +0.223/+0.081  --         0          3,415,487 um2 (53%)
===== ============================ ========== ========== ============== ========== ========== =======================

Run 035's row is A0's layout from the mended RTL with release 1.5's pins,
from its recorded partial runs, and run 036's A0's whole release sign-off of
that layout; their records give the other revisions'. Run 037's row is G0's layout
with the kept wires, from its whole release sign-off; its record gives the
whole sign-offs of C0, D0 and E0 on run 035's layouts.

Run 038's row is A0's sign-off in the clean release run; its record gives
the other revisions', which equal runs 036 and 037, and B0's failed rtl check.
Run 020 gives the flow's timing of C0 on sign-off's extraction, and its area
is over C0's own core. Run 029's row is E0's layout (trial 2), over C0's core;
its record gives trial 1's figures. Run 031 gives F0's layout (trial 6) over C0's core, and run 033
G0's, the metal-only respin of it, from G0's whole sign-off. Run 032's row is A0's
release sign-off in the clean run, as is run 034's; its record gives the other revisions', which
equal release 1.3's, and F0's sign-off was still running when it was written. Run 030's row is E0's release sign-off;
its clean run stopped on a full disk after A0's, whose figures equal run 026's. Run 023 times C0's release layout with D0's period,
and runs 024 to 026 give sign-off's figures; run 024's row is D0's release
layout (trial 3b), over C0's core. The rows of runs 022 and 026 are A0's;
their records give the other revisions', which equal runs 017, 021 and 024. Runs 011 to 016 were made on the layout of run 010.
Run 017 laid A0 out again with the spare clusters moved for the density rule (run 016) and gives
sign-off's own figures for A0 and B0; B0's are in its record.

The only failing setup endpoint of run 002 is the port path to
``cfg_in_ready``, which the RTL of run 005 no longer has.
