Fourth core clock tree
======================

The third routed layout missed the core_clk insertion target by 4 ps: 354.0 ps at the slow corner against 350 ps, at
u_corrector/g_entry[17].syndromes[29], with the SDC's 5% late derate on extracted wires. On that register's path the
seven tree cells took 286 ps (the clock path breakdown in the third layout's record), the root's 94.5 um wire to the
east half 28.7 ps, and the RVT ICGx2 at the bottom 59.9 ps against about 40 ps for a leaf buffer. The LVT-gate trial
of that record moved the stage's latest register only from 328.7 to 325.6 ps, so the tree as a whole was near its
limit, and the fourth design changes the cells of every level.

Design
------

The topology stays: root, three H-tree levels on the spine below the SRAMs, taps per eighth, branch buffers by pin
load, and a clock gate or leaf buffer over each group of at most 16 registers. The changes, all in the clock tree
stage (20609a9):

- Every cell of the core tree is SLVT: BUFx16f on the H-tree and the taps, BUFx12 branches, BUFx8 leaves, and the
  clock gates. The tree is about 2,000 cells, 2% of the block, against the 25% SLVT budget that stood at 0.2%.
- The root is a BUFx24, as is the H-tree buffer of an eighth with more than three taps.
- No RVT gate: a gate over more than four registers is an ICGx4, the others ICGx2.
- The SRAM buffer pairs get two larger steps (up to two BUFx24) and six sizing rounds instead of four, because at the
  largest pair of the old list three SRAMs still stood 18 to 26 ps after the mean in the sizing rounds.
- The clock tree stage and the global route stage both write a clock report (``cts_clocks.txt``, ``grt_clocks.txt``)
  with the latest register of each clock.

Two ideas of the review of the third layout were not taken. A double-width rule on the trunk wires was left out
because the technology LEF's width table for M5 and M6 allows 0.024 um and then 0.120 um only, so a 0.048 um wire is
not a width that the rules list, and a DRC risk that we did not want in the last layout of the session. Fewer levels
at the detouring tap of the east eighth would cut about 4 ps of wire (trunk8_7 at x 354.4 to tap7_2 at x 346.2) at the
cost of unbalancing that eighth against the others, so it was left too.

The report's figures carry the SDC's derates. A scratch session on the third layout's tree confirmed it: the latest
register read 328.7 ps with the derates and 313.0 ps without them, so the step from 328.7 ps at the stage to 354.0 ps
routed came from the routed wires, not from a missing derate.

Stage figures
-------------

The new stage ran on the third layout's placement (the RTL of af38c7e), first in a scratch folder and then in a
clone of 1e7c118 with the old placement copied in, through global route. Detailed routing of that clone was stopped
after its first iterations, when the compare bench run showed an RTL fault (f0fea27), since its layout would no longer
be the release's.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Third tree, clock tree stage
     - Fourth tree, clock tree stage
     - Fourth tree, global route
   * - core_clk earliest / latest register (ps)
     - 285.0 / 328.7
     - 241.1 / 281.4
     - 249.7 / 300.0
   * - core_clk skew (ps)
     - 43.7
     - 40.3
     - 50.3
   * - core_clk mean, fast corner skew (ps)
     - 306.5, 23.2
     - 265.2, 23.6
     - 274.9, 32.8
   * - SRAM clock pins (ps)
     - 290.3 to 310.5
     - 252.8 to 282.4
     - 255.1 to 281.2
   * - Port registers from the mean (ps)
     - 17.1
     - 15.4
     - 10.8
   * - rx_clk latest (ps)
     - 116.0
     - 116.0
     - 119.1
   * - Setup WNS slow, hold WNS slow / fast (ps)
     - +8.7, +31.7 / +13.8
     - +12.7, +35.1 / +13.0
     - +32.2, +29.2 / +10.1 (third tree: +10.0, +29.6 / +10.1)
   * - Hold buffers at the stage
     - 2,160
     - 2,041
     -
   * - Global route overflow
     - none (28.1%)
     -
     - none (28.05%)

The third tree's latest register went from 328.7 ps at the stage to 354.0 ps routed (7.7% more). On the same
ratio the fourth tree's 281.4 ps would be about 303 ps routed; its global route estimate reads 300.0 ps. The
release run's own figures are in the release record.

What was not checked: the stage ran once in the flow and once in scratch with four sizing rounds, and the scratch
and the clone agree within 0.1 ps on every register figure. The SRAM pins in the clone's stage report reach 282.4 ps,
1.0 ps past the latest register, which the routed run must confirm within the registers' range.
