Pawnee-RAS own checks
=====================

The ``signoff`` command judges timing, layout, crossings and the testbench, but it does not measure every target of
the Pawnee-RAS specification. Seven short checks of our own cover the rest: the per-bus Gray crossing report, the
SLVT share, utilization, clock skew and insertion, a scan shift through every chain, a four-state reset simulation and
a simulation of reset races.
None of them repeats a check that ``signoff`` makes.

Each check prints one line per item with its figure and its limit, and ends with ``CHECK PASS name`` or
``CHECK FAIL name`` (exit code 1). A missing file, a missing section, a line that cannot be read or a crash fails
the check. ``make check-NAME`` runs one check and passes only on its own pass line, ``make checks`` runs all seven, and
every log stays in ``build/checks``.

Database and corners
--------------------

A check reads the database named by ``CHECK_DB``. Without it, the routed ``build/flow/6_final.odb`` is read when it
exists, and otherwise the furthest of ``5_2_route.odb``, ``4_cts.odb`` and ``3_place.odb``. A later stage's file that
is older than an earlier stage's is stale and is left out. Every check prints the database and its stage, and notes
a database that is older than the synthesized netlist.

- Libraries are the platform's, as the flow loads them: the SS files for the slow corner, the FF files for the fast
  corner and the TT files beside the SS ones for the typical corner. The SRAMs have one typical view, which serves
  every corner. Each corner runs in an openroad session of its own,
  because some figures mix when several corners are loaded.
- Parasitics. A routed database is extracted with the platform's RC rules, unless ``signoff`` has left a SPEF under
  ``build/signoff/*/parasitics`` that is newer than the database. Before routing, the wires come from
  ``estimate_parasitics -placement`` and every figure is marked as an estimate. A database with unplaced cells fails.
- The constraints are ``constraints/func.sdc``, with its 5% derates. The scan check reads ``constraints/shift.sdc``
  instead, for its exceptions.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Check and figure
     - Limit
   * - Gray pointer crossings (``make check-gray``, ``scripts/checks/gray.tcl``)
     - For each of the eight buses, per channel the write pointer ``wr_gray`` (rx_clkN to core_clk) and the read
       pointer ``rd_gray`` (core_clk to rx_clkN), the data path of each bit from the launch register's clock pin to the
       D pin of its first synchronizer flop (``g_wr_sync`` or ``g_rd_sync``, ``stage1``), at the slow, typical and
       fast corners. This is the arrival that the SDC's ``set_max_delay -ignore_clock_latency`` times, and a bit whose path
       is not under that bound fails. Per bus the table gives every bit, the largest, the smallest and the spread
       (largest less smallest). The bus width is read from the RTL, so a lost bit fails. The table is also written to
       ``build/checks/gray_report.txt``
     - 700 ps from launch to first flop, and 100 ps between the bits of a bus, at every corner
   * - SLVT share (``make check-slvt``)
     - Cells whose master ends in ``_SL`` over every standard cell. SRAMs, taps, fill and decap are left out and
       counted on their own line
     - 25% of the cells at most
   * - Utilization (``make check-util``)
     - Cells, taps and macros over the core area, as ``signoff`` defines its ``utilisation_pct``, and the cells and taps
       over the core area that the macros leave free. Decap and fill count in neither. The part of a macro outside
       the core is not counted
     - The starting utilization, taken the same way from the floorplan database of the same build, within 2.5
       points of the specification's 54%, and the floorplan's core equal to the checked database's. The final
       figures are reported only, because the tree and timing repair add cells
   * - Clock trees (``make check-clocks``)
     - At the slow corner with propagated clocks, the late arrival of the rising edge at every register and SRAM clock
       pin of each clock, counted from the clock port. Insertion is the latest of these arrivals. Skew is the latest
       less the earliest, over every sink of the clock, so it carries no derate or common-path difference between
       launch and capture. The line also gives the mean, the skew over flops alone, and the latest and earliest
       sink. A clock whose port net reaches a sink directly, or whose database predates the tree, fails with "no
       clock tree". The SDC is read with the tree marked built, as sign-off reads it, and the check prints no
       slack or timer skew report, since it judges neither
     - core_clk 80 ps skew and 350 ps insertion, each rx_clkN 30 ps and 120 ps. apb_clk has no target and is
       reported only
   * - Scan shift (``make check-scan``, ``scripts/checks/scan.py``)
     - The netlist of the database in Icarus, with the kit's Verilog cell models (read in place from the platform) and
       the SRAM models of ``tb/models``. All six clock pins take one 5 ns clock, scan_en is 1 and every reset is
       released. A random pattern enters every chain at once for the longest chain's length plus 200 cycles, and
       each scan_out must give each bit back after the chain's length from ``build/flow/scan_chains_cts.txt`` (the
       chains as the clock tree stage stitches them again, leaf by leaf). An SDFH
       scan flop has only QN, so a chain may invert. The parity is taken from the netlist by following each chain
       from scan_in to scan_out through its flops, buffers, inverters and the scan output gate, and that walk must also pass the listed
       number of flops.
       The same session then reads ``constraints/shift.sdc`` on the database at the slow corner, records every path
       exception as the timer resolves it, and finds the endpoints of each with ``find_timing_paths``. Each endpoint
       must be the D pin of a flop on a chain that the walk followed to its scan output. Its SE net must come from
       the scan_en port through buffers alone and be at 1 under the shift constraints, and the cell's next state in
       its Liberty file must follow SI alone with SE at 1. Any other endpoint is listed by name with its SDC line, and
       an exception without endpoints fails
     - Every bit of every chain out unchanged (or inverted by the chain's parity) after exactly the chain's length.
       Every endpoint of the shift exceptions proved
   * - Four-state reset (``make check-reset-x``, ``scripts/checks/reset_x.py``, bench ``tests/checks/reset_x_tb.v``)
     - Icarus with every reset asserted and every clock running, then released. The bench runs INIT, enables one
       region with a short READ_TIMEOUT and every interrupt, starts patrol and sends a host request. The media never
       answers, so reads time out and the engine drains, logs and retries. From eight APB cycles after the resets
       are asserted to the end (about 2,500 core cycles) every change of cmd_valid, cmd_last, hw_rsp_valid,
       hw_rsp_hold, apb_pready, apb_pslverr, ras_irq and scan_out is watched, and each is also sampled every core
       cycle. It runs on the RTL, on the synthesized netlist ``build/flow/1_synth.v`` and on the netlist of the chosen
       database, side by side
     - No control output unknown (X or Z) at any time in that window
   * - Reset races (``make check-reset-race``, ``scripts/checks/reset_race.py``, bench ``tests/checks/reset_race_tb.sv``)
     - Yosys takes the command port, the rewrite unit, the stripe lock, the packet count and the APB bridge, with the
       reset synchronizers and clock gates, out of pawnee_ras and cuts every other unit off, so that the nets it
       drove become inputs of the bench. Every flop, clock gate and reset synchronizer is turned into ports of the
       logic, and Icarus evaluates the logic three times: with every source as it is, and for each of core_clk and
       apb_clk with the reset synchronizer outputs and the other clock's flops as they were 700 ps earlier, the
       SDC's bound on those paths. At an edge a flop whose two next values differ takes each bit from one of them at
       random, and so does a clock gate's latch. Three cases, each first with the pin falling more than 700 ps before
       the next edge, where nothing can split, and then with it falling anywhere in the window:

       - commit, 60 trials: core_rst_n falls in the cycle in which a WRITE_LINE header waits in an empty port with
         its commit due. The pins must carry the packet whole or not at all, the hold port must answer after the
         release and after a later clean reset, and a second line must then be written whole.
       - launch, 60 trials: apb_rst_n falls less than 900 ps before the edge that launches a read after a write.
         The core must run the write once and the read exactly or not at all, and the next access must complete.
       - response, 150 trials: core_rst_n falls while the APB side takes the answer ffffffff of a read. The read
         must complete with that value, or with PSLVERR and zero.

       Before the simulation the check also follows the logic back from every flop of those units and lists each
       one that reads a reset synchronizer's output through logic rather than straight into its D pin.
     - No error in any trial, each case passes with the pin away from the edge, and no flop is listed

The scan and reset simulations use a few workarounds that an engineer would not expect.

- Icarus reads neither packed array parameters nor ``inside``, so Yosys (``read_slang``) elaborates the RTL first and
  writes it back as plain Verilog. Processes become multiplexers and case statements multiplexer trees, and a
  multiplexer with an unknown select gives an unknown result, so an unknown travels at least as far as in the RTL.
  Assertions are dropped. The clock gate cell comes from the kit's model.
- The kit's Verilog models are RVT only. Every flavour has the same function, so a copy of the netlist under
  ``build/checks`` names the RVT cell.
- In a zero-delay simulation a flop behind a deeper branch of the clock tree, or behind a clock gate, takes the data
  that its neighbour launched on the same edge. Each flop is therefore wrapped with a 10 ps output delay.

Planted faults
--------------

``make checks-faults`` plants one fault for each check, and a second one for the scan check, in a copy of the
database (or of the RTL) under ``build/checks/faults``. It passes only if every check fails there with its own fail
line, and the scan check must also name the flop of its second fault. ``make check-NAME-fault`` runs one
(``check-scan-exception-fault`` for the second scan fault).

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault (``tests/checks``)
     - Seen
   * - Gray
     - 80 buffers before the first synchronizer flop of bit 2 of lane 1's write pointer (``plant_gray_fault.tcl``)
     - Lane 1 write pointer bit 2 at 2,332 ps slow and 1,066 ps fast, spread 2,245 ps: FAIL
   * - SLVT
     - Every LVT and RVT cell swapped for its SLVT twin (``plant_slvt_fault.tcl``)
     - 100% SLVT: FAIL
   * - Utilization
     - A copy of the floorplan database with every fifth standard cell removed (``plant_util_fault.tcl``)
     - Starting utilization below 54% by more than 2.5 points, "missed": FAIL
   * - Clock trees
     - 10 buffers before the clock pin of one rx_clk0 register (``plant_clock_fault.tcl``). On a database without a
       tree the check fails with "no clock tree" instead
     - On a trial tree built on the placement, rx_clk0 skew 248 ps and insertion 369 ps: FAIL. On the placed
       database, "no clock tree" for every clock: FAIL
   * - Scan shift
     - Chain 10 cut before its 100th flop, whose scan input takes the data of the 99th flop's input, so the 99th drops
       out (``plant_scan_fault.tcl``)
     - The walk of chain 10 branches after 98 flops, and 215 of 441 bits come out wrong: FAIL. Since the exception
       part was added, the 535 exception endpoints on chain 10 are also reported as not proved
   * - Scan shift, exceptions
     - The first synchronizer flop of lane 0's write pointer bit 0 taken off chain 1. The next flop's scan input takes
       its scan input net, so the chain stays whole without it (``plant_scan_exception_fault.tcl``)
     - ``not proved: u_rx0/g_wr_sync[0].u_sync.stage1$_DFF_P_/D (shift.sdc:51, shift.sdc:52) on no chain traced to
       its scan output``, and chain 1 traces 1,658 of 1,659 flops with 113 of 211 bits wrong: FAIL
   * - Four-state reset
     - A copy of the RTL without the reset of the APB bridge's PSLVERR register (``plant_reset_fault.py``)
     - apb_pslverr unknown from the first watched cycle to the first APB transfer, 149 core cycles: FAIL
   * - Reset races
     - A copy of the RTL in which each domain's reset is taken from its reset synchronizer, past the retiming
       synchronizer, apb_rst_n is back in the bridge's launch and the bridge's response is cleared in every core
       reset cycle (``plant_race_fault.py``). The check must fail in all three cases
     - 66 flops listed (the packet count, the rewrite queue, ack_toggle and others), commit 132 errors in 60 trials ("command 30000000 where a WRITE_LINE header was due", "the hold port left 37
       of 38 requests unanswered"), launch 21 in 60 ("the core ran write 0 addr 00c data 62d005c5 strobes f for the
       abandoned read"), response 103 in 150 ("the read completed with PSLVERR 0 and data fb72eef6"): FAIL

Results
-------

The checks ran through ``make signoff`` on the release 1.0 layout (``6_final.odb`` of cc45279,
runs/release_1_0.rst), with every timing figure on sign-off's extraction. The planted faults ran through
``signoff run --release``, which plants each in a copy of the project: every check printed its CHECK FAIL line.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gray
     - Pass at every corner. Worst launch to first synchronizer flop 144.9 ps (slow, lane 2 read pointer), widest
       spread between bits 35.6 ps (slow, lane 2 read pointer). Every bit is in ``reports/gray_crossings.txt``
   * - SLVT
     - Pass, 2.3% of 85,346 standard cells, most of them the core clock tree
   * - Utilization
     - Pass, 62.1% of the core with taps and SRAMs, 56.2% of the area free of macros
   * - Clock trees
     - Pass. core_clk 239.0 to 301.8 ps over 14,971 sinks, skew 62.7 ps, at the slow corner on late arrivals with
       the SDC's 5% derate (latest ``u_corrector/order[47][5]``). The SRAM clock pins lie inside the registers'
       range. Each rx_clk passes with 3.7 to 6.3 ps of skew and at most 115.6 ps of insertion. apb_clk (report only)
       has 254.7 ps of mean arrival, raised on purpose for shift. On the third layout the check failed on core_clk
       insertion, 354.0 ps at ``u_corrector/g_entry[17].syndromes[29]``
   * - Scan shift
     - Pass: all 14 chains traced flop by flop to their scan outputs and shifted 1,869 cycles at 5 ns, 0 wrong bits,
       every bit out after exactly the chain's length. The exception part was added after the release and ran through
       ``make check-scan`` on a copy of the same database: the 36 exception calls of the shift SDC (12 lines) have
       2,471 endpoints on all 14 chains, each the D pin of an SDFHx1 flop with SE buffered from scan_en, 0 not proved.
       Its planted fault ran through ``make check-scan-exception-fault``, not through ``signoff run --release``
   * - Four-state reset
     - Pass on the synthesis and the layout netlists: 0 changes to an unknown control value up to 2,440 ns, 76
       command beats, a host answer and ras_irq raised
   * - Reset races
     - Added after the release and run on the RTL only (``make check-reset-race``, 61 s): 0 errors in 60, 60 and 150
       trials, with 81, 316 and 380 flop updates split by a late reset or crossing. The clean runs pass, and no flop
       reads a reset synchronizer's output through logic

Weaknesses
----------

- Before routing every timing figure rests on placement estimates of the wires, and the check says so. The SRAM
  views are typical-only at every corner.
- The Gray spread compares the late arrival of each bit at one corner. It does not set the early arrival of one bit
  against the late arrival of another, which the 5% derate would widen by a few picoseconds.
- Clock skew is the spread of late arrivals over all sinks of a clock, SRAM clock pins included. It is neither the
  launch-to-capture skew of related pairs nor the timer's skew with derates and common-path credit, which is printed
  for reference only. ``report_clock_skew -clocks`` stops with a Tcl error in this OpenROAD, so it is called for every
  clock at once.
- A clock tree is recognised by its structure (no sink on the port's net, at least one buffer) and by the stage of
  the file. A tree that is only partly built would pass that test, and its figures would then judge it.
- The shift simulation is zero-delay and checks function only. Shift timing is left to ``signoff`` in mode ``shift``.
  The kit's models are RVT, and the other flavours are taken to have the same function.
- The proof of the shift exceptions is structural. It reads the cell's function from the Liberty file that the flow
  loads, and only a next state made of D, SE and SI with NOT, AND, OR and XOR can be read. The scan enable walk takes
  any cell whose name begins with BUF or HB as a buffer.
- The reset simulation reads the RTL through Yosys, not directly. Its multiplexers are more pessimistic than the RTL's
  ``if``, so a failure there needs a look at the RTL before it is called a design fault. It covers one sequence, every
  reset together. Each reset alone is covered by the testbench, which is two-state.
- The reset race simulation lets each path from a reset synchronizer or another clock arrive before or after an
  edge, bit by bit, but a flop always settles at once: metastability that lasts into the next cycle is not modelled.
  It covers only the units that it takes out of pawnee_ras and three sequences, with a fixed seed, and its search
  for flops that read a reset synchronizer's output covers those units alone. It reads the RTL
  through ``read_slang --keep-hierarchy``, which Yosys marks experimental.
- The SLVT share counts cells, as the specification states, not area or leakage.
- Utilization judges only the starting figure on the floorplan database. The final figures are reported, not judged,
  since the clock tree and timing repair add cells.
