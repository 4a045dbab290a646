Release 1.1
===========

Release 1.1 is the layout of commit 6701c37, the third layout of the release 1.1 sources: release 1.0's RTL with
the region pass change and the repairs of the rebuild slot pick, the drain's last take, the reset assertion races,
retirement spares and second lines due, coinciding framing counts (62987c4) and the map entry that every slot
holding a stripe takes from any outcome of it (1d1041a). Its flow differs from the second layout's in the clock tree
stage alone: clock gates are sized by their net's span as well as their register count, and sized again after the
last legalization (6701c37). It was built by ``make final views pins`` from an empty ``build/`` in the working tree at
6701c37, on a machine new to this session, with flow stages on 8 threads and detailed routing and the ECO stage on 14.
Later commits change only the bench, documents and records, which the flow does not read. The second and first
layouts, with the sources of 62987c4, are recorded below under their own headings.

Third layout
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, grid, scan
     - 76 (floorplan, grid and scan; synthesis is not timed by the flow)
     - 83,678 standard cells at the floorplan (55.4% starting utilization by the own util check)
   * - Global and detailed placement
     - 905, 9 (stitch), 91
     - legal placement
   * - Clock trees
     - 713
     - 1,121 clock gate copies, 1,240 gates, 1,130 of them ICGx4 (before and after the last legalization). core_clk
       skew 47.1 ps, latest register 284.8 ps (slow, placement wires), worst clock slew 49.4 ps (slow); setup +6.4 ps,
       hold +36.0 ps (slow) and +9.4 ps (fast)
   * - Global route
     - 748
     - 37 test enable splits, no part over 32 clock gate test enables; no overflow, 28.45% used. Before repair setup
       -24.6 ps (TNS -128.3 ps) and fast hold +2.6 ps; 443 buffers in 156 nets for slew and capacitance, 116 cells
       resized for setup (99 of them threshold voltage swaps), 35 hold buffers; after repair setup +32.9 ps, hold
       +30.6 ps (slow) and +10.4 ps (fast); core_clk skew 54.6 ps, latest register 295.5 ps, clock slew 55.8 ps (slow)
   * - Detailed route
     - 1,419
     - 0 violations, no unrouted net. On the flow's extraction setup -10.4 ps (25 endpoints, TNS -45.5 ps, worst at
       ``u_scrub/st_retired[4]``), hold +29.6 ps (slow) and +9.2 ps (fast), no slew or capacitance miss
   * - ECO
     - 256
     - 4 threshold voltage swaps, applied in the session of their own: 0 nets routed again, 0 other wires changed, 0
       unrouted nets; nothing fails on the route's extraction (setup +8.2 ps)
   * - Fill and GDS
     - 32
     - 86,401 standard cells: 55.4% RVT, 42.1% LVT, 2.5% SLVT
   * - Views and pins
     - 649
     - three corner sessions, the two modes' SDC written and read back; the LEF and pin files equal to the second
       layout's

The worst setup endpoint after detailed routing, ``u_scrub/st_retired[4]``, takes the map entry that an outcome of
its stripe writes, which since 1d1041a compares each slot's stripe with the outcome's. The ECO stage's four swaps
closed it.

Sign-off on the third layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` ran ``signoff run signoff/pawnee_ras.toml -j 12 --record`` on the final database, the own checks and
the Gray crossing report. Its first run, at a2dcb15's parent, started before ``make handoff`` had copied the new views
to ``views/``, and it still had signoff/pending with the second layout's clock rows::

    SIGNOFF FAIL pawnee_ras (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, record
    FAIL  rebuilt      3 of 8 items passed, 0 s
            fail views/pawnee_ras_fast.lib: 1352 entries differ from build/views/pawnee_ras_fast.lib: ...
    FAIL  clocks       25 of 26 items passed, 932 s
            fail pending/*: nothing fails under the pending row pawnee_ras:clocks: remove the row

Every layout check passed in it. With the views committed and signoff/pending removed (a2dcb15), ``make signoff``
ran again::

    SIGNOFF PASS pawnee_ras: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 39 of 39. Setup func +8.2 ps (SS, u_core_reset_retime.q to u_rx0/rd_gray[4]), +159.1 ps (TT), +210.5 ps (FF);
       shift +81.9 ps (SS), +267.2 ps (TT), +344.9 ps (FF). Hold func +29.6 ps (SS), +17.1 ps (TT), +9.2 ps (FF,
       u_cwbuf3.patch_sum[8] to the write data of u_cwbuf3.u_sram); shift hold +29.6 ps (SS), +17.1 ps (TT), +6.6 ps
       (FF, hw_req_stripe[14] to u_lock/req_stripe[14]). Output hold at least +30.3 ps
   * - clocks
     - 25 of 25; worst clock slew 47.8 ps
   * - lvs, parasitics, routing, drc
     - 7 of 7 (0 of 87,075 nets open), 3 of 3, 6 of 6, 3 of 3 (258 rules, 0 violations; the deck ran on 61 of the
       die's 304 windows)
   * - electrical, sdc, constrained, exceptions, corners
     - 13 of 13, 27 of 27, 19 of 19, 3 of 3, 11 of 11
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - 20 of 20 (the runs took 31.3 s, 24.9 s in the first run); lines 99.3%, branches 97.8%; 28 of 30 (93.3%) and
       16 of 20 (80%), the same six survivors as on 62987c4; 24 of 24; all pass
   * - ir, power, grid, goals, rebuilt, faults
     - 2.00% (14.0 mV); 103.8 mW at TT on the workload, 75.8 mW of it in the SRAMs; 7 of 7; bench_stripe_ns 49.96
       and die_area_um2 28,577; 8 of 8; 5 of 5 (the other faults are planted only at a release)

Every own check passes: gray, slvt (2.5% of 86,401 standard cells), util (starting 55.4% at the floorplan of 83,678
cells, final 62.6%), clocks, scan (14 chains, 0 wrong bits), reset-x and reset-race. The clock check reads::

    core_clk   15034     253.3     282.5     311.5      58.2      58.2  pass (skew <= 80, insertion <= 350)
              latest u_corrector/g_entry[43].syndromes[39]$_DFF_P_/CLK, earliest u_rewrite/queue_spare[1][5]$_DFFE_PP_/CLK

Each rx_clk passes (3.4 to 5.6 ps of skew, at most 113.8 ps). The Gray report's worst launch to first synchronizer
flop is 120.6 ps (slow, lane 1 write pointer), its widest spread 14.2 ps (slow, lane 2 read pointer).

Release run
^^^^^^^^^^^

``signoff run signoff/pawnee_ras.toml --release -j 10`` on the same layout, from the working tree with the locked
limits beside it, after the second ``make signoff``::

    SIGNOFF PASS pawnee_ras: 31 passed; not applicable: frozen, antenna, levels

The release bars add the planted faults (11 of 11, each failing its check) and the record (16 of 16 items: the 14
figures of runs/signoff.csv measured again within their tolerances) to the checks above. Nothing is open.

.. image:: release_1_1_route.png
   :alt: Release 1.1's third layout, routed and filled

Second layout
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis to clock trees
     - (the first layout's)
     - the same databases as the first layout (below): core_clk skew 41.9 ps, latest register 283.4 ps (slow,
       placement wires); setup +5.5 ps, hold +36.6 ps (slow) and +12.9 ps (fast)
   * - Global route
     - 1,750
     - 101 test enable splits, no part over 32 clock gate test enables; no overflow, 28.97% used. Before repair setup
       -32.9 ps (TNS -346.3 ps) and fast hold +4.5 ps. 504 buffers in 168 nets for slew and capacitance, 2 for setup,
       15 hold buffers; after repair setup +27.8 ps, hold +31.6 ps (slow) and +10.9 ps (fast); core_clk latest
       register 305.9 ps (u_acc23.u_queue/g_entry[1].contents[43]), skew 64.2 ps
   * - Detailed route
     - 3,462 (46 min in the router)
     - 0 violations, no unrouted net. On the flow's extraction setup -10.3 ps (13 endpoints, TNS -70.1 ps), hold
       +30.5 ps (slow) and +1.1 ps (fast), and no slew or capacitance miss
   * - ECO
     - 468
     - 4 threshold voltage swaps (u_core_reset_retime.q SDFHx2, u_scrub/_13702_ OA211x2, u_scrub/_17232_ and
       u_scrub/_17236_ NAND2x1, each R to SL), applied to the routed database in a session of their own: 0 wires
       changed, 0 nets without wires; nothing fails on the route's extraction
   * - Fill and GDS
     - 101
     - 86,583 standard cells: 55.1% RVT, 42.4% LVT, 2.5% SLVT
   * - Views and pins
     - 1,196
     - three corner sessions, the two modes' SDC written and read back; the LEF and pin files equal to release 1.0's

The worst setup paths after detailed routing were the same class as on the first layout, 31 ps better: from
``u_scrub/oc_state[3]`` through the select of the map entry to the write data of ``u_scrub/u_retire1`` (-10.3 ps),
and from ``u_core_reset_retime.q`` through the reset's buffer tree to ``u_scrub/st_stripe[3]`` (-8.9 ps). At the
global route stage setup was +27.8 ps here and +28.5 ps on the first layout; after detailed routing -10.3 ps and
-41.3 ps.

ECO stage runs
^^^^^^^^^^^^^^

The ECO stage ran three times on this detailed route:

1. With the stage of 75f385f: the same 4 swaps, and "nothing fails". The swaps were made with the global router's
   incremental mode open (the resizer's swaps crash without it), and that mode dropped the wires of all 19 nets on
   the four cells. Since nothing was resized or added, the stage neither routed those nets again nor counted nets
   without wires. ``make signoff`` on that layout was stopped after its ir check and not recorded; it had failed
   three checks::

       FAIL  lvs          6 of 7 items passed
               fail opens: 19 of 87247 nets open: _00001_ (place8455/A on M1 at 173.151 43.660 um does not reach _06449_/A), ...
       FAIL  parasitics   0 of 3 items passed
       FAIL  slack        37 of 39 items passed
               fail hold/func/FF: -0.01168 ns (at least 0), u_scrub/oc_spare[16]$_DFFE_PP_/QN to u_scrub/u_retire0/u_macro/wd_in[16]

   The hold miss ran through the swapped ``u_scrub/_13702_``, whose output net had lost its wire and so read
   1.1 fF instead of about 23 fF. Every other check that had run passed.
2. With the lost nets routed again (the stage's own reroute): the detailed router stopped three times on DRT-1231,
   each time at a clock gate test enable far from any swap (the stage released net9375, net9342 and net9303), and
   each retry added violations, 39, 90 and then 147. The run was stopped by hand in its third retry.
3. With 63f560b: the swaps go to ``flow/eco_swaps.tcl``, which reads the routed database again, swaps the same
   cells with no router open and writes the database only if every net's wire is exactly as routed. A swap that is
   no threshold voltage swap of its cell stops it (tried with NAND2x1_R to NAND2x2_SL).

Sign-off on the second layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` ran ``signoff run signoff/pawnee_ras.toml -j 12 --record`` on the final database of 63f560b, after
``make handoff`` had copied its views to ``views/`` (figures in runs/signoff.csv), then the own checks and the Gray
crossing report on sign-off's extraction::

    SIGNOFF FAIL pawnee_ras (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record
    FAIL  clocks       23 of 25 items passed
            fail slew/func/TT: 66.026 ps (at most 60), u_acc23.u_queue/g_entry[1].contents[43]$_DFF_P_/CLK; 3 of 17548 pins over
            fail slew/shift/TT: 66.026 ps (at most 60), u_acc23.u_queue/g_entry[1].contents[43]$_DFF_P_/CLK; 3 of 17548 pins over

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 39 of 39. Setup func +8.1 ps (SS, u_scrub/oc_state[3] to u_scrub/u_retire1 wd_in[20]), +150.2 ps (TT),
       +199.4 ps (FF); shift +114.1 ps (SS). Hold func +30.5 ps (SS), +17.7 ps (TT), +1.1 ps (FF,
       u_acc23.u_queue/in_mark to u_acc23.u_queue/g_entry[1].contents[43]); shift hold +30.5 ps (SS), +17.7 ps (TT),
       +1.1 ps (FF, the same path). Output hold at least +24.7 ps
   * - clocks
     - 23 of 25: the clock slew at TT fails on the three registers behind ``clkgate_copy_360`` (ICGx2_ASAP7_75t_SL,
       15.5 fF of load), 66.0 ps against 60 ps
   * - lvs, parasitics, routing, drc
     - 7 of 7, 3 of 3, 6 of 6, 3 of 3 (258 rules, 0 violations; the deck ran on 61 of the die's 304 windows)
   * - electrical, sdc, constrained, exceptions, corners
     - 13 of 13, 27 of 27, 19 of 19, 3 of 3, 11 of 11
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - 20 of 20 (the runs took 47 s, over the 40 s that the check notes); lines 99.3%, branches 97.8%; 28 of 30
       (93.3%) and 16 of 20 (80%); 24 of 24; all pass
   * - ir, power, grid, goals, rebuilt, faults
     - 2.00% (14.0 mV); 103.9 mW at TT on the workload, 75.8 mW of it in the SRAMs; 7 of 7; bench_stripe_ns 49.96
       and die_area_um2 28,577; 8 of 8; 5 of 5 (the other 6 faults are planted only at a release)

The own checks: gray, slvt (2.5% of 86,583 standard cells), util (starting 55.4% at the floorplan of 83,509 cells,
final 62.7%), scan (14 chains, 0 wrong bits), reset-x and reset-race pass. The clock check fails::

    core_clk   15034     247.9     277.8     332.3      84.4      84.4  FAIL (skew <= 80, insertion <= 350)
              latest u_acc23.u_queue/g_entry[1].contents[43]$_DFF_P_/CLK, earliest u_acc23.u_queue/g_entry[8].contents[40]$_DFF_P_/CLK

Each rx_clk passes (3.8 to 4.7 ps of skew, at most 112.6 ps). The Gray report's worst launch to first synchronizer
flop is 118.9 ps (slow, lane 0 write pointer), its widest spread 16.8 ps.

Both clock failures and the worst hold path end on the same three registers. The tree stage's clock gate copy
``clkgate_copy_360`` drives them from afar over 15.5 fF, so their clock is both slow in slew and late: the latest sink
was already this register at the global route stage (305.9 ps, skew 64.2 ps against a mean of 269.0 ps), and it
gained 26 ps in routing. The next layout step is a scripted ECO edit that gives that gate more drive or moves it
to its registers, with its nets routed again, and then views and sign-off again; it was not run.

The third layout's clock tree stage mends the cause at its source (6701c37), so the ECO edit was not written.

Trial on the region pass sources
--------------------------------

Before the repairs were merged, the same flow ran on the region pass sources alone (1443b90) and was stopped in its
global route stage when the repaired sources were ready. Against release 1.0 at the same steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0
     - Region pass sources
   * - Synthesis, standard cells at the floorplan
     - 82,778
     - 83,098 (55.1% starting utilization)
   * - Detailed placement, core_clk with ideal clocks
     - +13.9 ps
     - +24.2 ps
   * - Clock trees, setup and hold (slow)
     - +16.3 ps, +36.2 ps
     - +7.6 ps, +36.5 ps
   * - Global route, setup before repair
     - -50.9 ps
     - -54.3 ps

First layout
------------

The first layout was started by ``make final views pins`` from an empty ``build/`` in the working tree at 62987c4,
with the sign-off of the sources (``-j 4``) and the benches running beside it for the first hour.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - about 420
     - 83,519 cells, 15,522.8 um2 with the SRAMs; 17,534 flops swapped for scan flops, 14 reset synchronizer flops
       left
   * - Floorplan, power grid, scan swap
     - 130
     -
   * - Global placement
     - 1,743
     -
   * - Stitch, detailed placement
     - 202
     - core_clk +35.0 ps with ideal clocks
   * - Clock trees
     - 1,472
     - core_clk skew 41.9 ps, latest register 283.4 ps (slow, placement wires); setup +5.5 ps, hold +36.6 ps (slow)
       and +12.9 ps (fast)
   * - Global route
     - 1,969
     - 23 test enable nets split; no overflow, 28.8% used; 517 buffers in 180 nets for slew and capacitance, 19 hold
       buffers; setup +28.5 ps, hold +32.8 ps (slow) and +10.3 ps (fast); core_clk latest register 309.0 ps, skew
       62.8 ps
   * - Detailed route
     - 3,631
     - 0 violations, no unrouted net. On the flow's extraction setup -41.3 ps (23 endpoints, TNS -313.1 ps), hold
       +6.9 ps (fast), and 36 slew misses of clock gate test enables up to 343.1 ps against 320 ps
   * - ECO
     - about 1,900
     - 5 threshold voltage swaps mend setup (+11.3 ps on the stage's timing). The 36 slew misses are all on
       test_enable_net3, the far half (95 clock gate test enables) that the global route stage split off a
       scan_en net of 189, and the stage split it again (48 loads behind eco_split1). The incremental route of the two nets stopped on
       DRT-1231 (no access point at u_corrector/g_entry[24].syndromes[54] SE), and the retry ended its 64 iterations
       with 274 router violations and no unrouted net
   * - Fill and GDS
     - about 60
     - 86,530 standard cells, 2.4% SLVT

The worst path after detailed routing was new in release 1.1: from ``u_scrub/oc_state[3]`` through the select of the
map entry, which now also picks the retirement record written after the copy (``OC_RMAPWR``), to the write data of
``u_scrub/u_retire1``. It met at the global route stage (+28.5 ps) and lost 70 ps to the routed wires::

    u_scrub/oc_state[3]$_SDFFE_PN0P_/QN  ...  u_scrub/u_retire1/u_macro/wd_in[13]   -41.3   slack (VIOLATED)

The threshold voltage swaps of the ECO stage mend it without new wires.

The router violations of the ECO stage sit on the two halves of the split net::

    113 Short, 107 Lef58EolKeepOut, 18 Metal Spacing, 14 Lef58SpacingEndOfLine, 13 Lef58CutSpacingTable, 9 Cut Short
    91 of them name eco_split_net112402 and 86 test_enable_net3

This is the class of failure that release 1.0's first route met (runs/eco_stage.rst): a load split routed
incrementally through the crowded corrector area. Release 1.0 mended its one miss by a threshold voltage swap of the
driver, and this net needs more, so the stage split it. The cause to remove is upstream: the global route stage
splits each net of more than 32 clock gate test enables once, into two halves, so a net of 189 leaves two halves of
94 and 95. Release 1.1's tree has 1,154 clock gate copies, and the largest of its 23 split nets (379 loads)
leaves halves of 189 and 190. Only test_enable_net3 failed its slew, but every half of more than 32 loads rests on
the same estimate. The layout therefore has no clean route, and sign-off was run on it to measure
the rest (below). A next run must split such nets until every part is within 32 loads at the global route stage, where the router still routes every net,
and take the fix through global and detailed routing again (about 1 h 30 min on this machine).

Global route with the split repeated
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

flow/global_route.tcl now splits both halves again until no part reaches more than 32 clock gate test enables. A
trial of that stage alone, on this run's clock tree database in a scratch folder on 6 threads (judged before
detailed routing), split 101 times where the run split 23 times, with the largest part 32 loads::

    grt: test_enable_net72 split, 24 of 48 test enables behind test_enable_split99
    Total          4385962       1270405           28.97%             0 /  0 /  0

No overflow, 28.97% of the capacity used (28.82% in the run). Before repair, setup was -32.9 ps (TNS -346.3 ps) and
fast hold +4.5 ps, against -18.5 ps (TNS -478.8 ps) and +2.9 ps in the run. The detailed route, ECO stage and
sign-off of a layout with this stage are still to run.

Sign-off on the first layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/pawnee_ras.toml -j 10`` ran on the final database while the views were still being built.
It ended ``SIGNOFF FAIL pawnee_ras (not signed off): 30 passed; failed: rebuilt``. Its rebuilt check could not run, since
the views did not exist yet. Every other check that ran passed, among them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 39 of 39. Setup func +11.4 ps (SS, u_rewrite/queue_spare[1][13]), +160.5 ps (TT), +219.5 ps (FF); shift
       +113.4 ps (SS). Hold func +31.7 ps (SS), +18.4 ps (TT), +6.9 ps (FF, u_rewrite/g_column[3].row[2][17]); shift
       hold +4.4 ps (FF, u_lock/req_stripe[1])
   * - electrical, clocks, sdc, constrained, exceptions
     - 13 of 13, 25 of 25, 27 of 27, 19 of 19, 3 of 3
   * - routing, lvs, drc
     - 6 of 6, 7 of 7, 3 of 3. The drc deck ran on 61 of the die's 304 windows, so it need not have met the 274
       router violations, which are not mended by these passes
   * - bench, gatesim, coverage, mutants, equiv, rtl, crossings
     - all pass (gatesim 24 of 24)
   * - ir, power, grid, goals
     - all pass

So this layout misses the project's detailed route target (no router violation), and its views were not copied to
``views/``.
