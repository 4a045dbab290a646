Release 1.0
===========

The release layout was built by one ``make`` from an empty ``build/`` in a clean clone, on the RTL of f0fea27 (the
pass of rewrite unit events, found by the compare bench run) and the fourth core clock tree of 20609a9. The clone was
taken at f0fea27 and brought forward with ``git pull`` four times while the run went on, each time before the stage
that the new commits changed, so that every stage ran on the flow of the release commit:

- b48f701 (ECO stage) and 7421be2, 984a94c, fa2e133 (global route stage): the first route of this run left a slew
  miss that the ECO stage could not mend (below), and the global route and later stages were run again.
- cc45279 added the hand-off views that the run had built, and ``make signoff`` then found every stage up to date by
  its content stamps and ran the sign-off command, the own checks and the Gray crossing report.

The release commit is cc45279. The commits after it change only records, generated reports and documents.

Stages
------

8 threads, 14 for detailed routing, 15 cores. Times are of the runs that made the release layout. The dropped runs
are listed below the table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 252
     - 82,778 standard cells (82,609 on the RTL of af38c7e)
   * - Floorplan, power grid, scan swap
     - 97
     -
   * - Global placement
     - 1,043
     -
   * - Stitch, detailed placement
     - 97
     - core_clk +13.9 ps with ideal clocks (third layout +8.6 ps); 17,483 lines in the scan chain list
   * - Clock trees
     - 637
     - core_clk skew 48.6 ps, latest register 285.7 ps (slow, placement wires, derated); SRAM clock pins 252.9 to
       282.1 ps; setup +16.3 ps, hold +36.2 ps (slow) and +13.9 ps (fast)
   * - Global route
     - 821
     - 20 test enable nets split; no overflow, 28.7% used; before repair setup -50.9 ps; 538 buffers in 193 nets for
       slew and capacitance, 27 hold buffers; setup +25.1 ps, hold +30.3 ps (slow) and +10.2 ps (fast); core_clk
       latest register 302.5 ps, skew 57.0 ps
   * - Detailed route
     - 1,419
     - 0 violations, no unrouted net; on the flow's extraction setup +14.0 ps, hold +6.2 ps (fast); one slew miss
       (test_enable_split15/A, 323.2 ps against 320)
   * - ECO
     - 318
     - the driver of that net to SLVT; then nothing fails; no cell added, no wire changed
   * - Fill and GDS
     - 34
     - 85,346 standard cells, 2.3% SLVT
   * - Views and pins
     - about 600
     - one session for each corner and mode

Dropped on the way, all in the same clone:

- The first global route (754 s) and detailed route (1,700 s) left 14 clock gate test enables of one scan_en net
  10 ps over the slew limit. The ECO stage stopped in ``repair_design`` with RSZ-0074, and its load split then routed
  with 68 violations (runs/eco_stage.rst).
- A global route that split every net at 32 loads (1,273 s) buffered 843 nets with 1,811 buffers, and its detailed
  route (1,428 s) ended with setup -23.6 ps and 221 slew misses on the flow's extraction.
- A split with ``insert_buffer`` inside the incremental route stopped on signal 8 after 503 s.

From the start of synthesis (20:21) to the end of the views (00:03) the run took 3 h 42 min with these restarts. The
stages that made the layout add up to about 5,300 s (1 h 29 min).

Sign-off
--------

``make signoff`` ran ``signoff run signoff/pawnee_ras.toml -j 12 --record`` on the final database::

    SIGNOFF PASS pawnee_ras: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check was not applicable because the clone had no copy of the locked limits beside it. ``signoff lock`` in
the working tree passed (0 of 1 locked files missing or changed), and the release run below compared the lock with a
copy of it placed beside the clone (2 of 2 items). The record check wrote the figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 39 of 39. Setup func +14.0 ps (SS, u_core_reset.rst_n to u_rx1/rd_gray[4]), +137.3 ps (TT), +196.4 ps (FF);
       shift +89.6 ps (SS). Hold func +29.4 ps (SS), +18.0 ps (TT), +6.2 ps (FF, u_cwbuf3.request_count[0] to the
       SRAM's ce_in); shift hold +1.4 ps (FF, hw_req_stripe[29] to u_lock/req_stripe[29]). Output hold at least
       +33.5 ps
   * - electrical
     - 13 of 13: no pin over a limit; worst slew 313.3 ps at test_enable_split15/A (320 ps)
   * - clocks
     - 25 of 25; core_clk port registers 9.6 ps from the mean at SS
   * - routing, lvs, drc, parasitics
     - 6 of 6, 7 of 7 (0 of 86,019 nets open, 0 shorts), 3 of 3 (258 rules, 0 violations), 3 of 3
   * - ir, power
     - 2.00% (VDD) and 1.89% (VSS); 103.6 mW at TT on the workload, 75.8 mW of it in the SRAMs (35.8 mW from their
       Liberty models, 40 mW from the 4 mW each that sign-off adds)
   * - bench, coverage, mutants
     - 19 of 19 (11 runs, 13.1 s of simulation); lines 99.3%, branches 97.6%; 26 of 30 (86.7%) and 17 of 20 (85%)
   * - rtl, equiv, gatesim, crossings, structure, size
     - 7 of 7, 6 of 6, 22 of 22, 12 of 12, 7 of 7, 2 of 2 (76,039 logic cells)
   * - rebuilt, goals, faults
     - 8 of 8 (views/ equal to build/views); bench_stripe_ns 49.96 and die_area_um2 28,577; 4 of 4 (the three lock
       faults caught by bench run hostwrite, the reset fault), with the five layout faults left for the release run

Clock trees and own checks
--------------------------

The own checks ran in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clocks
     - pass. core_clk 14,971 sinks, 239.0 to 301.8 ps, mean 277.3 ps, skew 62.7 ps (latest u_corrector/order[47][5],
       earliest u_cwbuf0.u_queue/g_entry[5].contents[9]); rx_clk0 to rx_clk3 skew 3.7 to 6.3 ps, insertion at most
       115.6 ps; apb_clk 252.5 to 257.9 ps, reported only. Slow corner, sign-off's SS extraction, the SDC's derates
   * - gray
     - pass: 8 of 8 buses, worst 144.9 ps (SS, lane 2 read), widest spread 35.6 ps (reports/gray_crossings.txt)
   * - slvt
     - pass: 2.3% of 85,346 standard cells
   * - util
     - pass: 62.1% of the core, 56.2% of the area free of SRAMs
   * - scan
     - pass: all 14 chains traced from scan_in to scan_out on the final database and shifted 1,869 cycles at 5 ns with scan_en = 1, 0 wrong bits
   * - reset-x
     - pass on the synthesis and the layout netlists: 0 changes to an unknown control value up to 2,440 ns, 76 command beats, a host answer and ras_irq raised

core_clk at each step of the run, slow corner with the SDC's derates:

.. list-table::
   :header-rows: 1

   * - Step
     - Earliest / latest register (ps)
     - Skew (ps)
     - SRAM clock pins (ps)
   * - Clock tree stage (placement wires)
     - 237.1 / 285.7
     - 48.6
     - 252.9 to 282.1
   * - Global route stage (global route estimate)
     - 245.4 / 302.5
     - 57.0
     - 261.9 to 289.3
   * - Sign-off extraction (own clock check)
     - 239.0 / 301.8
     - 62.7
     - inside the registers' range (the check's insertion and skew count the SRAM pins)

Against the third layout the latest register moved from 354.0 to 301.8 ps routed, under the 335 ps aimed for, and
the stage's figure came within 16 ps of the routed one (25 ps on the third layout). The rx trees were not changed
and read as before (3.4 to 6.1 ps of skew on the third layout).

Worst setup paths
-----------------

``scripts/setup_paths.tcl`` read the final database with sign-off's SS extraction and the functional SDC, and put
each of the 20 worst setup endpoints in one class (an SRAM at either end, a port at either end, launch and capture
more than a quarter of the strip apart, or local). The worst is sign-off's own (+14.0 ps)::

     slack ps  class        dx um  startpoint -> endpoint
         14.0  local         44.8  u_core_reset.rst_n$_DFF_PN0_/QN -> u_rx1/rd_gray[4]$_SDFFE_PP0P_/D
         18.4  crossing     241.4  u_scrub/rx_expect$_SDFF_PP0_/QN -> u_synd1/out_syndromes[45]$_DFFE_PP_/D
         21.3  crossing      95.0  u_corrector/done_valid$_SDFF_PP0_/QN -> u_cwbuf2.u_queue/patch_ready$_SDFF_PN0_/D
         28.7  local         49.1  u_lock/req_stripe[19]$_DFF_P_/QN -> u_rewrite/job_result_code[0]$_SDFFE_PN0P_/D
         29.8  port           6.3  cmd_ready -> u_scrub/u_port.cmd_data[113]$_DFFE_PP_/D
         29.9  SRAM         247.1  u_acc23.stream_valid$_SDFF_PN0_/QN -> u_cwbuf3.u_sram/u_macro/wd_in[3]
         30.0  port           4.6  cmd_ready -> u_scrub/u_port.cmd_data[125]$_DFFE_PP_/D
         ...   (12 more cmd_ready paths into u_scrub/u_port.cmd_data, 30.1 to 33.0 ps, and one local path at 30.7 ps)
    classes: local 3 crossing 2 port 14 SRAM 1 (a quarter of the strip is 94.5 um)

.. list-table::
   :header-rows: 1

   * - Class
     - Third layout (worst 20)
     - Release (worst 20)
   * - Local
     - 13 (+2.3 to +15.1 ps: the core reset synchronizer into the deskew word, the rewrite state into the codeword
       buffer 2 requests)
     - 3 (+14.0, +28.7, +30.7 ps)
   * - Crossing the strip
     - 7 (the core reset synchronizer into the far half of the deskew word, +13.1 to +15.1 ps)
     - 2 (+18.4, +21.3 ps)
   * - Port
     - 0
     - 14 (cmd_ready into the command port's skid register, +29.8 to +33.0 ps)
   * - SRAM
     - 0
     - 1 (+29.9 ps)

The reset paths that bound the third layout moved to +14.0 ps on the faster tree. The cmd_ready paths are now the
largest group: the scheduler's 380 ps input budget leaves the port's skid register about 30 ps, and they are the
first to go if the budget grows. No path calls for an RTL change, so none was made.

Release bars
------------

``signoff run signoff/pawnee_ras.toml --release -j 6`` ran on the same layout after ``make signoff``, with a copy of
the locked limits beside the clone, in 39 min 32 s::

    SIGNOFF PASS pawnee_ras: 31 passed; not applicable: frozen, antenna, levels

It leaves nothing open. Beyond the plain run it compared the lock (2 of 2 items), the figures against runs/signoff.csv
(record, 16 of 16) and planted all nine project faults (9 of 9): the three lock faults were caught by bench run
hostwrite, and the reset, gray, slvt, util, clocks and scan faults each made their own check print its CHECK FAIL
line. frozen has nothing to judge (the configuration freezes nothing), the kit has no antenna rules, and the block
has no hardened macro for levels.

CI
--

``.ci/run`` ran on a clean clone of cc45279 with an empty HOME and a copy of the locked limits beside it, while the
release run below used six cores: 12 of 12 checks passed in 642 s (10 min 42 s). The lean flow through placement
took 488 s and the sign-off of the sources 418 s; ``signoff run --early`` (109 s), the crossing-bound check (21 s) and
the floorplan check (17 s) ran side by side after the flow, and the lock check compared 2 of 2 items.

What was not checked
--------------------

- The run was not one uninterrupted ``make`` from a clone of the release commit, as said above. No stage of the
  release layout ran on a file that differs from cc45279, since every pull came before the stage that it changed,
  and the content stamps skipped the stages whose inputs were unchanged.
- The ECO stage's repair_design path stopped with RSZ-0074, and its load split left 68 router violations in the
  first route; neither is mended, and the release layout needed only a threshold voltage swap.
- The test enable split in the global route stage was checked on this layout only. Why the stage's estimate of that
  net read 30% or more below the extraction was not found.
- Hold at FF in shift mode is met by 1.4 ps, inside the 4 to 6 ps that flat timing at a top level read worse than
  the block alone in other work on this kit. Integration must time the block in place.
- Gate simulation ran every bench run on the synthesis and the final netlists, without delays.
