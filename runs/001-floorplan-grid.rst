Run 001: floorplan and power grid
==================================

The floorplan stage (``make floorplan``) on the synthesized netlist of the
committed RTL (65,475 cells, 10,182 registers, LANES = 32) builds the trial
outline of 4,880 x 1,220 um with the seven bank pairs, the table pair, the
keep-outs, the pins, the scan flops and the grid. It decided two things about
the grid.

Metal5 straps
-------------

With the Metal5 straps defined in the core grid, the grid generator stopped
on every row band next to a strap:

::

  [WARNING PDN-0178] Remaining channel (4.8000, 11.1200) - (4874.8800, 26.6800) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The rails within about 8 um of a Metal5 strap lost their via stacks to
TopMetal1, whether the strap sat on a rail of its own net, of the other net
or between two rails, so the generator saw unconnected rows and could not
repair them. The grid is now built without Metal5 (rails, TopMetal1 straps
and the macro connections), and the Metal5 straps are drawn afterwards, each
centred on a rail of its own net, so it joins that rail's stacks at every
TopMetal1 strap of its net. The straps run only in the south band and the
north street (12 straps, 1.8 um wide, 34.02 um apart), which leaves Metal5
over the macro field to signals. ``check_power_grid`` passes on VDD and VSS
after the floorplan and again after placement.

VDD! band straps (review R7)
----------------------------

Every macro supply pin shape is held to at least one Metal4 to Metal5 cut.
The same stage was run once in scratch with ``band_straps`` set to 0, that is
with the regular TopMetal1 pitch alone (60 um, 3.2 um straps):

::

  Error: floorplan.tcl, 250 pdn: 320 macro supply pin shapes have no via

Six of the 16 macros (banks 5, 6, 7 and 13, both tables) had 64 of their 68
VDD! shapes bare, or 32 of 36, because no VDD strap crossed their 38.8 um
band. With two band straps per macro, placed by query over the VDD! shapes of
each macro and kept clear of the regular straps, no shape is bare:

========== ======================= ===================== ======================
pin        shapes per macro         cuts per macro        fewest cuts on a shape
========== ======================= ===================== ======================
VDD!       68 (banks), 36 (tables)  2,016 to 9,072        42
VDDARRAY!  64, 32                   4,032 to 8,064        84
VSS!       68, 36                   4,536 to 11,424       126
========== ======================= ===================== ======================

The table comes from ``build/psync/reports/floorplan_macro_vias.rpt``. Bank 13
and table 1 have the fewest VDD! cuts (42 on a shape), since one of their band
straps had to move to clear the regular pitch.

Not checked here
----------------

Static IR drop (3% per rail) is not computed until the routed sign-off run.
The TopMetal1 straps are the block's supply pins, and the drop depends on how
the chip feeds them.
