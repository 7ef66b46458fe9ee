Runs
====

Slack is in func at the slow corner, with ideal clocks, after setup repair and
legalization; hold is the worst estimate at the SRAM inputs at the slow and
fast corners (run 003). Area is the design area with the macros, over the core of the trial
outline.

===== ============================ ========== ========== ============== ========== ========== =======================
run   stage reached                WNS (ns)   TNS (ns)   hold (ns)      overflow   DRC        area
===== ============================ ========== ========== ============== ========== ========== =======================
001   floorplan and grid           --         --         --             --         --         core 5,890,849 um2
002   placement (build/psync)      -1.65      -1.65      -0.74 / -0.31  0.095      not routed 3,544,335 um2 (60%)
003   placement, hold estimate     --         --         -0.74 / -0.31  --         --         --
004   placement, checks            --         --         --             --         --         --
005   placement (build/psync)      +0.34      0.00       -0.74 / -0.31  0.096      not routed 3,546,657 um2 (60%)
===== ============================ ========== ========== ============== ========== ========== =======================

The only failing setup endpoint of run 002 is the port path to
``cfg_in_ready``, which the RTL of run 005 no longer has.
