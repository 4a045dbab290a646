Third routed layout, make signoff on a new machine
=================================================

The build machine was new, with an empty ``build/``, so every stage ran again from synthesis. Three changes went in
ahead of the stages that they touch, each committed before its stage started:

- 2950c29, power stage: the SRAM grids' M5 and M7 straps of the macros along the north edge reach the die edge, and
  pdngen had given the VDD and VSS pins 88 shapes there. CI's floorplan check failed on them ("VDD pins on M9 (M7 M5
  M9)"). The stage now makes each supply pin again from its M9 shapes alone. The floorplan check passed on the new
  placement (134 passed, 0 failed).
- 8f25f15, clock tree stage: each SRAM's clock pins hang on two buffers of their own at leaf depth (one beside the
  nearest branch buffer on the same tap, one at the clock pin), stepped in size until the pin lies between 25 ps
  before and 10 ps after the registers' mean arrival. The flow also gives each scan output a minimum output delay
  that holds it until 20 ps after the shift mode's mean arrival over all six trees.
- f5d6c86, ECO stage: a pin over its slew limit gets its driver moved to a faster threshold voltage. It had nothing
  to do on this layout (below).

The clock tree stage ran twice: the first run, with the SRAMs still hung on the nearest leaf's branch net, was read
for its SRAM clock pins (its report now lists them) and then replaced by the second.

Stages
------

``make`` on main, 8 threads, 14 for detailed routing, each stage started as soon as its inputs were committed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 243
     - 82,609 cells
   * - Floorplan, power grid, scan swap
     - 112
     - 88 supply pin shapes below M9 removed
   * - Global placement
     - 1,055
     -
   * - Stitch, detailed placement
     - 144
     - core_clk +8.6 ps with ideal clocks; 14 chains, 17,437 flops; floorplan check 134 passed
   * - Clock trees (second run)
     - 943
     - core_clk skew 43.7 ps, latest register 328.7 ps (slow, placement wires); SRAM clock pins 290.3 to 310.5 ps;
       2,160 hold buffers; setup +8.7 ps, hold +31.7 ps (slow) and +13.8 ps (fast)
   * - Global route
     - 1,243
     - no overflow, 28.1% used; before repair setup -90.1 ps; 528 buffers for slew and capacitance, 59 hold
       buffers; setup +10.0 ps, hold +29.6 ps (slow) and +10.1 ps (fast)
   * - Detailed route
     - 2,249
     - 0 violations after 8 iterations (20,562, 3,700, 2,390, 64, 11, 10, 10, 0), no net without wires, 16.5 GB
   * - ECO
     - 146
     - nothing failed on the route stage's extraction, so no cell was swapped
   * - Fill and GDS
     - 70
     - 85,159 standard cells (0.2% SLVT), rows 100% covered
   * - Views and pins
     - 496
     - LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin files

The stages from synthesis to the views took about 6,700 s (1 h 52 min), not counting the first clock tree run
(887 s). Detailed routing took 2,249 s against
4,246 s on the second layout, with a third fewer violations in its first iteration.

Timing on the flow's own extraction (route stage)::

    corner check    WNS (ps)     TNS (ps)
    slow   setup         2.3          0.0
    slow   hold         28.1          0.0
    fast   setup       219.0          0.0
    fast   hold          8.1          0.0

and no slew, capacitance or fanout violation (``reports/route_electrical.txt`` is empty).

SRAM clocks
-----------

The first clock tree run of this placement, with the old scheme, read at the slow corner on placement wires: register
mean 305.8 ps, SRAM clock pins 311.9 to 375.5 ps. Three SRAMs (both accumulators' register file, codeword buffer 1
and retire SRAM 0) hung on the one branch net of clkbuf_core_leaf_100, which reached 40.6 um up the channels
between the SRAMs. With a buffer pair of their own, sized in three rounds, the SRAM pins read 290.3 to 310.5 ps
against a register mean of 306.5 ps, and the func hold at the SRAM inputs passes at every corner (below).

Sign-off
--------

``make signoff`` then ran ``signoff run signoff/pawnee_ras.toml -j 12 --record`` (figures in runs/signoff.csv)::

    SIGNOFF FAIL pawnee_ras (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the five failed only on its pending row ("nothing fails under the pending row ...: remove the row"), and every
other item of the five passed. The rows were removed, and the whole command ran again on the same layout with the
same options (about 19 minutes)::

    SIGNOFF PASS pawnee_ras: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of both runs (they are the same layout and give the same figures):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - func setup +2.3 ps (SS), +157.1 ps (TT), +219.6 ps (FF); func hold +28.1 / +16.6 / +8.1 ps (SS, TT, FF; the
       FF worst is a codeword buffer SRAM input); func output hold at least +46.2 ps; shift setup +110.0 ps, shift
       hold +7.9 ps (FF), shift output hold at least +38.2 ps
   * - electrical
     - 13 of 13 items (no slew, capacitance or fanout miss)
   * - lvs, routing, parasitics
     - pass: no open net, no short, every net extracted
   * - drc
     - 0 violations, 0 wires or cells differing between the GDS and the database
   * - ir
     - 2.00% (14.0 mV) on VDD and 1.89% (13.3 mV) on VSS, both at the log SRAM
   * - power
     - 102.0 mW at TT on the workload
   * - coverage, mutants
     - 98.02% of lines, 96.42% of branches; 26 of 30 mutants (86.7%), 17 of 20 in control logic (85%)
   * - every other check
     - pass (lock, size, placement, structure, grid, design, bench, crossings, equiv, corners, gatesim 18 of 18,
       macros, rtl, constrained, clocks, exceptions, sdc, goals)

The four open nets of the second layout (net5261, net5260, net7212, net7213) do not occur here: signoff's routing
check on the route stage's own database (``--only routing`` on a scratch configuration) passed 6 of 6 items, and the
whole run passed lvs, routing and parasitics on the final one. Their cause on the second layout was not found. The
netlist of this layout differs from that one from the clock tree stage on, so the same nets do not exist here.

Own checks
----------

``make checks`` ran after the command, on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gray
     - pass: worst pointer crossing 117.9 ps (slow), widest spread 17.9 ps
   * - slvt
     - pass: 0.2% of 85,159 standard cells
   * - util
     - pass: 62.0% of the core (cells, taps and SRAMs), 56.1% of the area free of SRAMs
   * - clocks
     - FAIL: core_clk insertion 354.0 ps against 350 ps at u_corrector/g_entry[17].syndromes[29] (slow corner, the
       SDC's 5% late derate, extracted wires); skew 68.2 ps passes (80 ps); rx_clk skew 3.4 to 6.1 ps and insertion
       at most 113.6 ps pass
   * - scan
     - pass: all 14 chains traced from scan_in to scan_out on the final database and shifted 1,869 cycles at 5 ns
       with scan_en = 1, 0 wrong bits, every bit out after exactly its chain's length
   * - reset-x
     - pass: on the synthesis and the layout netlists, 0 changes to an unknown control value after the resets
       are released (watched to 2,440 ns)

core_clk insertion
------------------

The clock path to the latest register, read with the slow libraries, the sign-off SS extraction and the SDC's
derates (a scratch session on ``6_final.odb``; arrival at each cell's output)::

    clkbuf_core_root        BUFx16f  (189.0, 32.1)   in  18.9   out  54.8
    clkbuf_core_trunk2_1    BUFx16f  (283.5, 31.9)   in  83.5   out 127.1
    clkbuf_core_trunk4_3    BUFx16f  (330.7, 31.9)   in 136.0   out 169.4
    clkbuf_core_trunk8_7    BUFx24   (354.4, 31.6)   in 172.9   out 208.8
    clkbuf_core_tap7_2      BUFx16f  (346.2, 32.9)   in 212.6   out 246.7
    clkbuf_core_branch_67   BUFx12   (350.0, 40.5)   in 249.0   out 292.0
    clkgate_copy_401        ICGx2 R  (361.5, 38.9)                 out 351.9
    u_corrector/g_entry[17].syndromes[29] CLK                          354.0

Two stages stand out: the 94.5 um wire from the root to the east half of the H-tree (28.7 ps from the root's output
to trunk2_1's input), and the clock gate at the bottom, an RVT ICGx2 that the tree stage chose for a gate over one or
two registers, which takes 59.9 ps against about 40 ps for a leaf buffer. A stronger root and an LVT gate for small
groups are the changes that these figures point to.

One of them was tried at the clock tree stage only, on a scratch copy of the stage (not committed) and the same
placement: LVT ICGx2 for gates over one or two registers as well. On placement wires without derates the latest
register moved from 328.7 to 325.6 ps and the earliest from 285.0 to 278.7 ps (skew 43.7 to 46.9 ps), with 2,161 hold
buffers against 2,160 and the same setup and hold. That is too small a gain at this stage to say whether it would
bring the routed 354.0 ps under 350 ps. It was not taken further, and the layout above keeps RVT gates.

Weaknesses seen in this run
---------------------------

- The global route stage reads the scan port constraints before it estimates any wire, so the mean arrivals from
  which it sets the scan output leads have no wire delay: it held scan_out[10] only 93.0 ps past the rx tree's mean,
  against 174.6 ps at the clock tree stage. The clock tree stage had already padded those outputs, and sign-off's
  shift output hold passes (at least +38.2 ps), but the global route stage would not pad them on its own.
- The own clock check prints a worst setup slack (-149.6 ps) from a session whose SDC was read without the tree
  marked built, so its port budgets count from the ideal edge. The figure is not judged and is not the block's
  slack. Sign-off's is above.
- Setup at SS is met by 2.3 ps only, and hold at FF by 7.9 ps.
