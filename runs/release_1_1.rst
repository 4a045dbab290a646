Release 1.1
===========

Release 1.1 is a new layout of the whole flow on the sources of 62987c4: release 1.0's RTL with the region pass
change and the repairs of the rebuild slot pick, the drain's last take, the reset assertion races, retirement spares
and second lines due, and coinciding framing counts. The flow's scripts are release 1.0's. The run was started by
``make final views pins`` from an empty ``build/`` in the working tree, on 8 threads and 14 for detailed routing, with
the sign-off of the sources (``-j 4``) and the benches running beside it for the first hour.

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

Stages
------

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
------------------------------------

flow/global_route.tcl now splits both halves again until no part reaches more than 32 clock gate test enables. A
trial of that stage alone, on this run's clock tree database in a scratch folder on 6 threads (judged before
detailed routing), split 101 times where the run split 23 times, with the largest part 32 loads::

    grt: test_enable_net72 split, 24 of 48 test enables behind test_enable_split99
    Total          4385962       1270405           28.97%             0 /  0 /  0

No overflow, 28.97% of the capacity used (28.82% in the run). Before repair, setup was -32.9 ps (TNS -346.3 ps) and
fast hold +4.5 ps, against -18.5 ps (TNS -478.8 ps) and +2.9 ps in the run. The detailed route, ECO stage and
sign-off of a layout with this stage are still to run.

Sign-off on this layout
-----------------------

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
