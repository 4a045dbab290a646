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
