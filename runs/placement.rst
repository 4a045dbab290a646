First placement of the whole RTL
================================

The flow ran from synthesis through detailed placement (``make place-all``) on the RTL of commit c2cbd8c with
CHIEN_PAR = 8, synthesized to LVT and RVT only, with SLVT loaded for repair. Timing is at the slow corner with the
placement's wire estimates, ideal clocks, 5% derates, the specification's uncertainty and scan flops and clock gates
in place. The layout picture is ``runs/place.png``, drawn by ``flow/picture.py`` from the placed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (core)
     - 378.0 x 75.6 um (376.9 x 75.1 um)
   * - Utilization at floorplan, placed
     - 55.3%, 59.8%
   * - Standard cells placed (taps aside)
     - 81,271: 17,589 flops, 51,093 logic, 7,770 inverters, 4,811 buffers, 8 ties; 3,188 taps; 10 SRAMs
   * - SLVT share
     - 0.0% (25 cells)
   * - Worst setup slack, core_clk
     - +5.5 ps (patch queue ready of codeword buffer 3), next +6.1 ps (scrub cursor offset increment)
   * - Worst setup slack, rx_clk0 to rx_clk3
     - +585, +559, +476, +553 ps
   * - Worst setup slack, apb_clk
     - +2,414 ps (apb_pready output)
   * - Failing endpoints
     - none in any clock
   * - Gray pointer crossings (estimate), worst launch to first flop, worst spread
     - 128 ps (slow, lane 2 read pointer), 17.3 ps

Tool lines from the reports::

    clock        WNS (ps)     TNS (ps)  endpoints
    core_clk          0.0          0.0          0
    Startpoint: u_cwbuf3.u_queue/patch_ready$_SDFF_PN0_  ...  5.5   slack (MET)
    SLVT share 0.0% of 81271 standard cells, limit 25%: pass
    floorplan: 134 passed, 0 failed

Every clock's worst setup slack in ``func`` is positive, so the placed design is within the 47 ps that the trial
netlist needed, with no RTL change for timing. The first synthesis had shown 31% SLVT cells, so synthesis now maps to
LVT and RVT only, and the SLVT share is nil.

What failed or was not checked:

- Slew: the reset synchronizers' nets from the reset pins (up to 616 ps against 320 ps) and the scan_en net into the
  corrector's store (420 ps) break the slew limit. repair_design has not buffered those high-fanout nets yet. This is
  for the clock tree and repair stages.
- Hold, clock skew and insertion, port-register arrivals and extracted timing need the clock tree and routing, which
  have not run on this design yet.
- The placement took 43 minutes of global placement, most of it in the routability iterations, and about 6 minutes of
  detailed placement on 8 threads.
