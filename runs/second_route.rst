Second routed layout, make signoff from a clean checkout
========================================================

``make signoff`` ran in a fresh clone of 844a568 with an empty ``build/``, from synthesis to the sign-off command and
the own checks. It is the first layout of the RTL after af38c7e, and the first with the fixes of the first route's
partial sign-off (runs/first_route.rst): the denser supply grid (runs/power_grid.rst), the gated scan outputs, the
shift-mode exceptions on D pins, the padded scan inputs and the APB root delay.

The run was changed twice while it went on, and make redid only what the changes touched:

- The global route stage was stopped after 8 minutes and started again at 52ec831, which repairs slew, capacitance
  and setup with margins (30%, 30%, 30 ps).
- 589b8c2 (the ECO stage by threshold voltage swaps, runs/eco_round.rst) was pulled before the ECO stage began.
  faea79c, which adds the hold swaps, came after the ECO stage had run, so this layout has only the setup swaps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Threads
     - Result
   * - Synthesis to scan swap
     - about 480
     - 8
     - 82,619 cells, 15,400.5 um2 with the SRAMs
   * - Global placement
     - 1,490
     - 8
     -
   * - Stitch, detailed placement
     - 235
     - 8
     - core_clk +8.6 ps with ideal clocks; 14 chains, 17,437 flops
   * - Clock trees
     - 1,215
     - 8
     - core_clk skew 47.3 ps, latest register 332.3 ps (slow, placement wires, SRAM pins left out); APB root 7
       buffers, mean 286.5 ps against 305.8 ps on core_clk; setup +11.0 ps, hold +31.3 / +13.5 ps
   * - Global route (second start)
     - 1,844
     - 8
     - no overflow, 28.3% used; setup +8.2 ps, hold +27.8 ps (slow) and -7.3 ps (fast)
   * - Detailed route
     - 4,246
     - 14
     - 0 violations after 8 iterations (32,367, 4,642, 3,238, 97, 29, 18, 18, 0), no net without wires, 16.5 GB
   * - ECO
     - 442
     - 14
     - 2 threshold voltage swaps
   * - Fill and GDS
     - 75
     - 14
     - 86,090 standard cells, rows 100% covered
   * - Views and pins
     - 755
     - 8
     - LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin files

Timing on the flow's own extraction
-----------------------------------

::

    detailed route          ECO (reports/eco.txt)
    slow   setup   -7.8     before: slow setup -7.8 ps, fast hold -21.4 ps, 22 slew and capacitance violations
    slow   hold    26.4     after 2 threshold voltage swaps: fast hold -21.4 ps, 22 slew and capacitance violations
    fast   setup  215.2
    fast   hold   -21.4

The margins at global route took the slew misses from 175 on the first layout to 22, and all of the 22 are clock gate
test enables and one buffer input, between 320.1 and 327.1 ps against 320 ps. The test enable is scan_en, which
sign-off holds constant in both modes.

Hold at the retire SRAM
-----------------------

Every hold miss is on the data inputs of ``u_scrub/u_retire0/u_macro``, whose clock pin arrives late::

    Startpoint: u_apb/mem_wdata_lo[3]$_SDFFE_PN0P_
    Endpoint: u_scrub/u_retire0/u_macro
                      278.8  278.8   clock network delay (propagated)
                       50.0  327.1   library hold time
                            -21.4   slack (VIOLATED)

    core_clk (slow)  254.63  network latency u_cwbuf0.u_queue/g_entry[6].contents[6]$_DFF_P_/CLK
                     419.22  network latency u_scrub/u_retire0/u_macro/clk

The clock tree stage hangs each SRAM's clock pin on the nearest leaf buffer, and for this SRAM that leaf stood
40.6 um away (``cts: u_scrub/u_retire0/u_macro clocked beside clkbuf_core_leaf_100, 40.6 um away``). The clock tree
stage's own report leaves SRAM pins out, so the 419 ps was first seen after routing. It breaks the 350 ps insertion
target too. The fix is a leaf buffer of its own beside each SRAM's clock pin, driven from the nearest branch, so that
the SRAM is clocked with the registers around it. It needs the clock tree, global route and detailed route again and
has not been made.

Router patches lost in the ECO stage
------------------------------------

The first sign-off run on this layout was stopped after its layout checks, because lvs failed::

    FAIL  lvs          5 of 7 items passed, 719 s
        fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 1.701 um, ...
        fail opens: 4 of 86764 nets open: net5261 (u_rx1/_4271_/A on M1 at 135.198 17.784 um does not reach ...

The ECO stage extracted parasitics and then wrote its database, and extraction drops the detailed router's patches.
The route stage already writes its database before extracting, and on the first routed layout, whose ECO database was
a copy of the routed one, lvs passed (7 of 7). The ECO stage now reads the route stage's SPEF of the same wires
(efc3375), and make redid the ECO stage and everything after it. The ECO stage of that second pass has the hold swaps
of faea79c.

Sign-off
--------

``signoff run signoff/pawnee_ras.toml -j 12 --record`` on the layout of efc3375 (figures in runs/signoff.csv)::

    SIGNOFF FAIL pawnee_ras (not signed off): 21 passed; failed: rtl, routing, ir, lvs, parasitics; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl and ir failed only because their pending rows had nothing left to cover: the rtl check passes on this netlist
(the fix of af38c7e), and the static drop is 2.0% (14.0 mV) against 3%. Both rows are removed. Every other check of the
command ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, grid, bench, coverage, crossings, equiv, corners, power, gatesim,
       macros, drc, mutants, clocks, constrained, exceptions, sdc, goals
     - pass (drc: 0 violations, 59,913 markers in rules that stock blocks break, 61 of 304 windows)
   * - slack
     - func setup +9.4 ps (SS), +152.3 ps (TT), +214.7 ps (FF); func hold -8.6 ps at FF on 3 inputs of the retire
       SRAM; shift setup +99.2 ps; shift output hold on scan_out[10] -11.7 ps (SS), -24.4 ps (TT), -32.8 ps (FF)
   * - electrical
     - 22 pins over 320 ps at FF, all on the scan_en tree, worst 327.1 ps
   * - lvs, routing, parasitics
     - 4 nets open (net5261, net5260, net7212, net7213), an M1 pin that does not reach the rest of its net
   * - ir
     - 2.0% (14.0 mV) at 102.0 mW

The four open nets have wires in the routed database, and the detailed router ended with 0 violations, so the break
is one that its own check does not see. They are the same four nets in both sign-off runs, before and after the hold
swaps, so the swaps did not make them. Their cause was not looked for in this run.

In shift, scan_out[10] is driven from the end of the rx0 chain. The rx trees are about 110 ps long against a shift
mean arrival of 277 ps at SS, and the flow pads only the scan inputs (flow/scan_inputs.tcl), so the output misses its
zero hold budget. The other receive chain outputs pass, scan_out[11] by only 7.0 ps at FF.

Own checks
----------

``make checks`` ran after the command, on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gray, slvt, util
     - pass (worst pointer crossing 119.2 ps, spread 16.3 ps; SLVT 0.2%; 62.2% of the core)
   * - clocks
     - FAIL: core_clk skew 124.9 ps and insertion 419.2 ps at the retire SRAM's clock pin (73.3 ps over flops);
       rx_clk 3.5 to 5.6 ps and at most 113.0 ps
   * - scan
     - FAIL in the chain trace only: the shift simulation brought every bit of all 14 chains out after exactly the
       chain's length, but the trace followed at most 8 buffers between two stages and the scan inputs of chains
       0, 1, 2 and 9 now pass up to about 20 hold buffers. The trace follows up to 64 since 70175f1, and ``make check-scan`` on the same database then passed
       (all 14 chains traced to their outputs, 0 wrong bits, 644 s). The planted-fault run was not repeated
   * - reset-x
     - pass: no control output unknown after reset on the layout netlist, scan_out now gated

``make signoff`` took 17,099 s from the clean clone (07:50 to 12:36), with the global route restarted once and the
stages from the ECO on run twice, as above.
