Static drop at the log SRAM
===========================

The partial sign-off of the first routed layout (first_route.rst) read a static drop of 5.3% on VDD and 5.8% on VSS,
against 3%. Both worst points were the log SRAM (``u_log.u_macro/u_macro``, fakeram7_64x28), a macro 14.6 um wide and
6 um tall in the north-west corner of the core. The rest of the block averaged 1.2 mV.

Cause
-----

The drop tool feeds each SRAM's 4 mW into the middle of its M4 supply bars. The current file of that run shows where it
went: from the bars onto the three M5 straps of each net that cross the macro, into the single M6 strap of each net
that crosses its 6 um height, and out along that strap to the M7 straps at the macro's two ends.

::

    M6,11.8320,71.3670,M6,13.1400,71.3670,4.329e-03
    M6,13.1400,71.3670,M7,13.1400,71.0800,3.972e-03
    M5,11.8320,71.3670,M6,11.8320,71.3670,3.241e-03

On VSS the nearest M8 strap of the net lay 5 um below the macro, because the M8 pattern (10.8 um) put a VDD strap
last along the north edge, so the VSS current also ran down M7.

Fix
---

- Over every SRAM the macro grid doubles M5 (2.7 um), so that each bar meets a strap of its net within 1.35 um.
- The log SRAM has a grid of its own with M5, M6 and M7 at 2.7 um, connected through to M8.
- M8 at 5.4 um and M9 at 10.8 um over the whole core. Neither carries signals, and M8 now has a strap of each net along
  the north edge.

The figures below come from the grid analysis run on a scratch copy of the pdn stage's database, with only the ten SRAMs
drawing their 4 mW each and the M9 straps as the feed, in the same way as sign-off feeds them. Standard cells draw
nothing there, so the figures are the SRAMs' share of the drop only. On the routed layout the cells added 14.7 mV
(VDD) at the log SRAM to the 22.6 mV below.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst (mV)
     - VSS worst (mV)
   * - As routed (M8 10.8 um, M9 21.6 um)
     - 22.6
     - 24.7
   * - M9 at 10.8 um only
     - 22.2
     - 23.9
   * - Own grid for the log SRAM, M5 and M6 at 2.7 um
     - 14.8
     - 22.4
   * - As above, M8 at 5.4 um and M9 at 10.8 um
     - 13.5
     - 12.0
   * - As above, M7 at 2.7 um over the log SRAM
     - 8.5
     - 8.1
   * - As above, M5 at 2.7 um over every SRAM (committed, 844a568)
     - 8.5
     - 8.1

The last step took the worst point at the register-file SRAMs (u_acc01, u_acc23) from 7.5 to 4.5 mV. A copy of the
routed layout with its grid redrawn as in the fourth row read 3.16% on VDD with every cell drawing; its VSS grid did not
connect when redrawn around the existing wires, so that copy gave no VSS figure. The routed layout of 844a568 is the
first full measure of this grid.
