First placement of the full RTL
===============================

We took the whole RTL through our own stages to detailed placement on the designed floorplan, with
``make place-all`` at 8 threads. The RTL was the tree at commit 84b3cf3, copied aside for the run because the
working tree kept moving, with the constraints of commit 28cceb3. Timing is at the slow corner (SS, 0.63 V,
100 C) with the 5% derates and the uncertainties of ``constraints/func.sdc``, ideal clocks, and wire parasitics
estimated from placement.

Threshold voltages
------------------

With LVT, RVT and SLVT all offered to synthesis, 30% of the cells came out SLVT, against the specification's
limit of 25%. We now map to LVT and RVT only, and load SLVT in the OpenROAD stages, so that timing repair can swap
single cells to it. The unplaced netlist loses about 110 ps of slack, which placement and repair then won back.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Clock gates
     - Logic
     - Inverters
     - Buffers
     - Area (um2)
     - SLVT
     - WNS unplaced (ps)
   * - LVT, RVT, SLVT (a slightly earlier tree)
     - 83,299
     - 17,471
     - 119
     - 51,917
     - 7,599
     - 6,762
     - 15,577
     - 30%
     - +182
   * - LVT, RVT (84b3cf3)
     - 83,163
     - 17,470
     - 119
     - 51,093
     - 7,770
     - 6,693
     - 15,467
     - 0%
     - +64

Flops include the 14 reset synchronizer flops, and area includes the 3,834 um2 of the ten SRAMs. Synthesis took
6.5 minutes.

Floorplan
---------

The outline follows from the synthesized area at 54% utilization and the 5:1 aspect. The height is rounded to a
multiple of 2.16 um, so that the macros flush with the north edge keep their M4 pins on track, and the floorplan
came out at 55.0%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 378.000 x 75.600 um
   * - Core (one row in at the south and north, 0.54 um in at the west and east)
     - 376.920 x 75.060 um
   * - Utilization at the floorplan (cells and SRAMs over the core)
     - 55.0%
   * - rx_channel area, each of four
     - 418 um2
   * - rx fence
     - 35.208 x 21.600 um
   * - Scan chains
     - nine core chains of 1,660 or 1,661 flops, APB 140, each rx chain 593

The plan's fence of about 22 x 18 um was sized for 1,400 cells a channel. The channel came out at 3,168 cells
(418 um2), which would fill such a fence to 105%, so the floorplan sizes each fence for 55% fill before scan.
At a height of 75.6 um the 42 um SRAMs stand 12 um above the fences, so they no longer need x ranges of their own.

.. list-table::
   :header-rows: 1

   * - Object
     - x (um)
     - y (um)
     - Orientation
   * - Error log
     - 0.540 to 15.170
     - 69.600 to 75.600
     - MY
   * - rx fence 0
     - 29.322 to 64.530
     - 0 to 21.600
     -
   * - Codeword buffer 0
     - 67.824 to 76.184
     - 33.600 to 75.600
     - R0
   * - Retirement way 0
     - 84.726 to 101.446
     - 33.600 to 75.600
     - MY
   * - Codeword buffer 1
     - 110.808 to 119.168
     - 33.600 to 75.600
     - MY
   * - rx fence 1
     - 124.524 to 159.732
     - 0 to 21.600
     -
   * - Accumulator 01
     - 127.764 to 136.124
     - 42.000 to 75.600
     - MY
   * - rx fence 2
     - 218.322 to 253.530
     - 0 to 21.600
     -
   * - Accumulator 23
     - 221.616 to 229.976
     - 42.000 to 75.600
     - R0
   * - Codeword buffer 2
     - 256.824 to 265.184
     - 33.600 to 75.600
     - R0
   * - Retirement way 1
     - 273.726 to 290.446
     - 33.600 to 75.600
     - R0
   * - Scrub cursors
     - 302.400 to 311.330
     - 33.600 to 75.600
     - R0
   * - rx fence 3
     - 313.524 to 348.732
     - 0 to 21.600
     -
   * - Codeword buffer 3
     - 351.972 to 360.332
     - 33.600 to 75.600
     - R0

Placement
---------

Global placement is timing-driven and routability-driven at a target density of 0.60. Scan chains are stitched
by placement (bands of equal count, snaking west and back), and detailed placement follows buffer_ports,
repair_design and repair_timing, with the scan enable left free during repair so that its tree is buffered too.

The first placement met setup but left 256 slew violations: 235 scan enable pins of the corrector (341 ps against
320 ps), and the reset synchronizers, whose set and data pins hung on the single tie-high cell that synthesis
leaves for the whole block (616 ps). We now give each tie load its own cell after global placement, and run
repair_design again after repair_timing. The second run has no slew, capacitance or fanout violation, and its
setup slack is the same within 5 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - core_clk
     - +5.0
     - 0
     - 0
   * - rx_clk0
     - +198.7
     - 0
     - 0
   * - rx_clk1
     - +365.7
     - 0
     - 0
   * - rx_clk2
     - +395.3
     - 0
     - 0
   * - rx_clk3
     - +259.1
     - 0
     - 0
   * - apb_clk
     - +177.0
     - 0
     - 0

The worst core_clk path starts at the core reset synchronizer (``u_core_reset``) and crosses the strip through
ten buffers to the read side of ``u_rx2``::

     16   32.0   48.6   67.3  643.4 ^ place5921/Y (BUFx10_ASAP7_75t_L)
      1    1.4   20.4   33.0  876.8 ^ u_rx2/_5139_/Y (AND2x2_ASAP7_75t_R)
                               5.0   slack (MET)

All crossing bounds (set_max_delay 700) are met, the worst at +124 ps from an rx_clk3 buffer word to the deskew
register. Placed utilization is 59.8% (cells, taps and SRAMs over the core). The placed netlist has 81,422 cells
and 3,188 taps: 17,589 sequential (with the 119 clock gates), 51,093 logic, 7,770 inverters, 4,791 buffers and
169 tie cells. Repair moved 14 cells to SLVT, which is 0.0% of the cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
   * - Synthesis (ORFS)
     - 6.5 min
   * - Floorplan
     - 27 s
   * - Power grid
     - 110 s
   * - Scan swap (17,456 flops)
     - 26 s
   * - Global placement
     - 38 min
   * - Stitching
     - 19 s
   * - Detailed placement with repair and reports
     - 4 min

The floorplan check (``make floorplan-check``) passes all 134 items on this database, and ``make
floorplan-fault`` turns codeword buffer 0 upside down and moves rx0_data[0] to the north edge in a copy, which
fails 7 items.

Not checked
-----------

- Hold, clock trees and congestion: the clocks are ideal and nothing is routed yet.
- Global placement takes 38 minutes, nearly all of it in the timing-driven repair passes. It does not fit a CI
  budget of 20 minutes.
- The core_clk margin of 5 ps is thin, and the reset path that sets it spans the strip. A clock tree or a later
  RTL change can take it negative.
- In the first placement the constraints changed between global and detailed placement (commit 28cceb3). The
  second placement used 28cceb3 throughout.
