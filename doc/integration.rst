Pawnee-RAS integration notes
============================

The module controller carries two Pawnee-RAS engines, each serving four of its eight media channels. Each engine is a
hard block between the media PHY (south) and the media scheduler (north). This note lists what the block assumes of
its neighbours and of the chip, and how its pins are ordered.

Assumptions on the neighbours
-----------------------------

The engine's correctness rests on these rules. The testbench models each neighbour by them.

- The scheduler serves commands in the order it takes them, reads and writes alike.
- The scheduler returns every READ_STRIPE it has taken, in issue order, with 40 beats on each channel, and starts its
  data within READ_TIMEOUT. It never discards a read. A read that it cannot serve is returned with all-ones beats.
- The read round trip through the scheduler and the media is at most 200 ns. Six slots then sustain one stripe every
  50 ns.
- For a READ_STRIPE that names a retired line and a spare, the media returns the spare's data in the line's place. A
  WRITE_LINE that names a spare writes the spare.
- A partial packet is never left on the command port, so the scheduler needs no recovery for one.
- The host write path asks the hold port before every host write. It enqueues a write that was answered go within
  6 core cycles of the answer, and a write that changes parity enqueues the data line and the parity line together
  within those 6 cycles, with the new parity computed before the request. It retries a write that was answered hold
  or not answered at all.
- Software keeps REGION_SIZE at 8 or more, runs INIT once after power-up before it sets PATROL_EN, and changes
  SPARE_NEXT, REGION_RANGE and REGION_SIZE only while PATROL_EN is clear.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement at the pin
   * - core_clk
     - 1.0625 GHz
     - From the controller clock generator. Balanced with the scheduler's clock, because the command and hold budgets
       count from the mean arrival at the port registers
   * - rx_clk0 to rx_clk3
     - 800 MHz
     - Recovered from each channel's read strobe. The PHY launches data against the rx_clk edge at the pin, so the
       block keeps each rx tree within 120 ps of insertion and 30 ps of skew
   * - apb_clk
     - 200 MHz
     - From the system fabric, asynchronous to the others

Every reset is asynchronous and active low. por_n must be asserted at power-up until core_clk runs, and it may be
driven from the same power-on source as core_rst_n. core_rst_n alone can be used at any time, for example to recover
the engine, and lets a WRITE_LINE in progress finish. apb_rst_n and each rx_rst_nN can be asserted alone. Every reset must be held
asserted for at least three cycles of each clock that it reaches, so that the other side of each crossing sees it.

In scan shift (``shift``) scan_clk at 5 ns drives all six clock pins, scan_en is 1 and the resets are held released.
The block has 14 chains on scan_in[13:0] and scan_out[13:0]. Each scan_out is gated by scan_en, so it is low
whenever scan_en is low.

Pin order
---------

Pins are placed by interface so that each neighbour's wiring stays short and untangled.

- South edge, towards the PHY: the four receive lanes in the PHY's lane order, lane 0 at the west. Within a lane, from
  west to east: rx_rst_nN, rxN_data[0] to rxN_data[15], rx_clkN, rxN_valid, rxN_data[16] to rxN_data[31]. The lane
  centres lie at the x positions of the specification's floorplan.
- North edge, towards the scheduler, in the centre of the edge: hw_req_stripe[0] to [31], hw_req_valid, hw_rsp_valid,
  hw_rsp_hold, core_rst_n, por_n, core_clk, cmd_ready, cmd_valid, cmd_last, cmd_data[0] to cmd_data[127].
- West edge: apb_clk, apb_rst_n, the APB4 signals, ras_irq, then scan_en, scan_in and scan_out.

Power
-----

The supply pins are on M9. The block's static drop stays within 3% of the supply with each SRAM at 4 mW. There is one
level, so the whole budget is the block's own, and the chip's grid above M9 is not part of it.
