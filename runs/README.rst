Pawnee-RAS runs
===============

Each run that decided something has a record in this folder. The table lists every recorded run, newest last.
Timing is at the slow corner with 5% derates and the specification's uncertainty, unless the row says otherwise.
WNS and TNS are the worst over all clocks of ``func``. Hold is the worst hold slack at the fast corner. Area is the
standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, CHIEN_PAR 16
     - d0e4e95 (with corrector edits)
     - synthesis
     - not timed
     -
     -
     -
     -
     - 11,733
     - first_synthesis.rst
   * - First placement, CHIEN_PAR 8, LVT and RVT
     - c2cbd8c
     - detailed placement (ideal clocks)
     - +5.5
     - 0
     - not timed
     - not routed
     - not run
     - 12,984
     - placement.rst
   * - First clock tree
     - 404aae2
     - clock tree (first try)
     - -1.9
     - -3.5
     - -118.4 (slow), -101.8 (fast)
     - not routed
     - not run
     - not measured
     - cts_trial.rst
   * - Placement with split tie nets and a second slew repair
     - 84b3cf3 (RTL), 16150c0 (flow)
     - detailed placement (ideal clocks)
     - +5.0
     - 0
     - not timed
     - not routed
     - not run
     - not measured
     - first_placement.rst
   * - Placement of the RTL at 0967dd7
     - 0967dd7
     - detailed placement (ideal clocks)
     - +26.6
     - 0
     - not timed
     - not routed
     - not run
     - 12,948
     - clock_tree.rst
   * - Clock tree with split gates
     - 0967dd7
     - clock tree and repair
     - -3.0
     - -3.0
     - -56.5 (fast), -59.4 (slow)
     - not routed
     - not run
     - not measured
     - clock_tree.rst
   * - Clock tree with the core chains stitched by leaf
     - 63ee20d
     - clock tree and repair
     - -8.1
     - -12.5
     - -8.5 (fast), +0.7 (slow)
     - not routed
     - not run
     - 15,055
     - clock_tree.rst
   * - Global route without reserve on M5 to M7
     - 63ee20d
     - global route and repair
     - -42.4
     - -433.3
     - +8.5 (fast), +14.1 (slow)
     - 0
     - not run
     - not measured
     - clock_tree.rst
   * - Hand-built core tree
     - 3fc2960
     - clock tree and repair
     - -10.5
     - -41.9
     - +9.7 (fast), +33.8 (slow)
     - not routed
     - not run
     - not measured
     - clock_tree.rst
   * - Global route on the hand-built tree
     - 3fc2960
     - global route and repair
     - +16.1
     - 0
     - +10.1 (fast), +33.5 (slow)
     - 0
     - not run
     - not measured
     - clock_tree.rst
   * - First detailed route (tree builder's tree)
     - 63ee20d
     - detailed route, stopped in iteration 4
     - not timed
     -
     -
     - 0
     - 292 (iteration 4 at 90%)
     - not measured
     - route_trial.rst
   * - First detailed route of the hand-built tree
     - 6775daf
     - detailed route, then fill and GDS in a scratch folder
     - -36.2
     - -805.7
     - +6.1 (fast), +31.3 (slow)
     - 0
     - 0 (router)
     - not measured
     - first_route.rst
   * - Second routed layout, ECO of 589b8c2 (sign-off stopped after lvs)
     - 844a568, 52ec831, 589b8c2
     - sign-off, stopped after the layout checks
     - met (flow's extraction after the ECO)
     - 0
     - -21.4 (fast), +26.4 (slow)
     - 0
     - 0 (router); lvs 9 missing M2 shapes and 4 open nets
     - not measured
     - second_route.rst
   * - Second routed layout, ``make signoff`` from a clean checkout
     - 844a568, 52ec831, efc3375
     - sign-off in both modes and own checks
     - +9.4
     - 0
     - -8.6 (fast), +27.3 (slow); shift -32.8 (fast)
     - 0
     - 0 (signoff drc); 4 open nets
     - 13,706
     - second_route.rst, eco_round.rst, power_grid.rst
   * - Third routed layout, ``make signoff`` on a new machine (SRAM clock pairs, scan output hold, M9-only pins)
     - 2950c29, 8f25f15, f5d6c86
     - sign-off in both modes and own checks
     - +2.3
     - 0
     - +8.1 (fast), +28.1 (slow); shift +7.9 (fast)
     - 0
     - 0 (signoff drc); no open net
     - 13,640
     - third_route.rst
   * - Fourth core tree (SLVT) at the clock tree stage, third placement
     - 20609a9 (scratch), 1e7c118 (clone)
     - clock tree and repair; global route in the clone
     - +12.7 (stage), +32.2 (global route)
     - 0
     - +13.0 (fast), +35.1 (slow); global route +10.1 (fast)
     - 0
     - not routed (stopped in detailed routing)
     - not measured
     - fourth_tree.rst
   * - ECO stage with one resized cell and one new buffer, on a copy of the third layout
     - c73f42f
     - ECO, fill and GDS in a scratch folder; signoff routing, lvs, drc
     - +2.3
     - 0
     - +8.1 (fast)
     - 0
     - 0 (signoff drc); 12 router markers
     - not measured
     - eco_stage.rst
   * - Release run, first global and detailed route (fanout unlimited)
     - f0fea27 to b48f701
     - ECO, dropped
     - +3.2 (route stage)
     - 0
     - +5.5 (fast)
     - 0
     - 0 after routing; 68 after the ECO's split of one net
     - not measured
     - release_1_0.rst, eco_stage.rst
   * - Release 1.0, ``make signoff`` from an empty build in a clean clone (SLVT core tree, test enable split)
     - cc45279 (clone from f0fea27)
     - sign-off in both modes, own checks, release bars
     - +14.0
     - 0
     - +6.2 (fast), +29.4 (slow); shift +1.4 (fast)
     - 0
     - 0 (signoff drc); no open net
     - 13,666
     - release_1_0.rst
   * - Release 1.1 ECO stage on release 1.0's final database, three incremental routes and a full reroute trial
     - 402ba96 to e9b1f3c
     - patch, repair and legalization; detailed route not clean
     - +31.8 (new logic, placement estimate)
     - not timed
     - +22.3 (new logic, placement estimate)
     - none in the full reroute trial's global route
     - 1,615, 1,174 and 1,289 router violations (incremental); see the record for the full reroute
     - not measured
     - eco_region_pass.rst
   * - Release 1.1, new layout of the repaired sources
     - 62987c4
     - GDS; ECO route not clean
     - +11.4 (signoff, after the ECO stage); -41.3 after detailed routing
     - 0 (signoff)
     - +6.9 (func), +4.4 (shift)
     - none (28.8% used)
     - 0 after detailed routing; 274 router violations after the ECO stage's load split
     - not measured
     - release_1_1.rst
   * - Release 1.1, second layout (test enables split to 32, swaps without routing), ``make signoff``
     - 63f560b (sources of 62987c4)
     - sign-off in both modes and own checks; SIGNOFF FAIL on clock slew at TT, own clock check fails on skew
     - +8.1 (signoff); -10.3 after detailed routing
     - 0 (signoff)
     - +1.1 (func and shift), +30.5 (slow)
     - none (28.97% used)
     - 0 router violations; signoff drc 0, lvs and routing clean
     - 13,840
     - release_1_1.rst
   * - Release 1.1, third layout (clock gates sized by span, map entry of any outcome), ``make signoff``
     - 6701c37 (RTL of 1d1041a)
     - sign-off in both modes and own checks; SIGNOFF PASS (30 passed); ``--release`` SIGNOFF PASS (31 passed)
     - +8.2 (signoff); -10.4 after detailed routing
     - 0 (signoff)
     - +9.2 (func), +6.6 (shift), +29.6 (slow)
     - none (28.45% used)
     - 0 router violations; signoff drc 0, lvs and routing clean
     - 13,815
     - release_1_1.rst
