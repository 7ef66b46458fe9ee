Run 028: the kit's extra DRC rules on D0's and E0's layouts
===========================================================

A release run of a block over 10,000 cells leaves the kit's extra DRC rules
out, and D0's layout had never been run with them. Each layout was run once
through the sign-off's DRC check without the release bars, in a folder of its
own, which applies the extra rules:

::

  signoff run signoff/psync_d0.toml --only drc --out build/signoff/d0_drc_extra -j 8
  signoff run signoff/psync_e0.toml --only drc --out build/signoff/e0_drc_extra -j 4

D0's layout is its release layout (GDS digest ``c6ef651a...``), E0's the
layout of run 029, trial 2 (``c5c9275c...``).

=====  ================  ===============  ===========  ================
       rules run         markers          check time   wall time
=====  ================  ===============  ===========  ================
D0     862               0                3,093 s      51 min 37 s
E0     862               0                3,703 s      61 min 47 s
=====  ================  ===============  ===========  ================

::

  PASS  drc          3 of 3 items passed, 3093 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

The extra rules run in six decks of their own, each on one core, and the
first of them took most of the time. Their marker files are empty. The wells
deck, which release runs also make, writes 916 NW.b1 markers (PWell width
between NWell regions of different nets) for both layouts, and every one lies
inside an SRAM macro, which the check takes as the kit's black box and does
not count. C0's and A0's release folders hold the same 916, so they come
with the macros. Density was not checked.
