First synthesis and the choice of CHIEN_PAR
===========================================

The first synthesis of the whole RTL ran with the flow's settings (``make synth``: ORFS Yosys at the slow corner,
LVT, RVT and SLVT loaded, scan-twinned flops only, hierarchy kept for modules of 1,000 cells or more) and
CHIEN_PAR = 16. The RTL was the tree at commit d0e4e95, with corrector edits that were then under way in the
working tree, so the figures are for sizing only.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Plan estimate
   * - bch_corrector (with Berlekamp-Massey 6,607 and Chien 4,816)
     - 23,509
     - 9,000
   * - scrub_controller
     - 10,175
     - 3,700
   * - apb_regs
     - 5,955
     - 3,000
   * - rebuild_unit
     - 4,259
     - 1,200
   * - rx_channel (each of four)
     - 3,166
     - 1,400
   * - rewrite_unit (with the encoder 2,059)
     - 4,761
     - 4,200
   * - patch_queue (each of six)
     - 1,488
     - none
   * - syndrome_unit (each of four)
     - 1,291
     - 2,000
   * - stripe_lock
     - 1,280
     - 1,000
   * - Top and small modules (codeword buffers, accumulators, deskew, error log)
     - 6,652
     -
   * - Whole block
     - 83,359
     - 38,000

The netlist has 17,477 flops, where the plan counted about 8,400. The main causes are:

- The corrector's syndrome store holds 48 sets of 80 bits (3,840 flops and a 48-way read mux), because six stripes
  of eight codewords can be in flight when every codeword fails. The plan's estimate had no such store.
- ASAP7 has no flop with an enable, so every held register bit (elastic buffers, patch queues, slot tables,
  registers) costs a flop and a mux.
- Each codeword buffer and accumulator has a ten-entry patch queue with its own clock gates.

The SLVT share of this netlist is 31% (25,759 of 83,359 cells), over the specification's 25%.

Decision
--------

CHIEN_PAR is set to 8, the smallest legal value, because every larger value moves further from 50,000 placed cells.
At 8 the corrector takes about 40 more cycles a codeword, which only matters when many codewords fail. Even at 8 the
block stays far above 50,000 placed cells, so the cell target is open (listed in signoff/pending). The reductions
that would reach it are architectural: recomputing a codeword's syndromes from its codeword buffer instead of storing
them (about 6,000 cells), shallower patch queues (about 1,500), and fewer held registers in the scrub controller and
APB registers. The SLVT share is handled in the flow settings (see the placement run records).
