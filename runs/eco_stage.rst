ECO stage with resized and new cells
====================================

The ECO stage (flow/eco.tcl) works on the route stage's database and its extraction. Since the first routed layout it
could only swap threshold voltages, because its first form, which resized cells, added buffers and routed them with
the detailed router, broke thousands of nets that no edit had touched (record "ECO round on the routed layout"). This run finds the cause
in the router's own lines, changes the stage so that it can resize and add cells and route them incrementally, and
shows it on a scratch copy of the third routed layout's final database with one resized cell and one new buffer.

Cause
-----

The first form extracted parasitics at the start of its session, before any edit, and the detailed router ran later in
the same session. Extraction does not leave the wires alone. We read the encoded wire of every net of the third
routed layout before and after ``extract_parasitics`` in one session:

.. list-table::
   :header-rows: 1

   * - Wires in the session
     - Before extraction
     - After extraction
   * - Nets with a wire
     - 85,809
     - 85,809
   * - Nets whose encoded wire changed
     -
     - 85,809 (all)
   * - Nets with router patches (RECT)
     - 56,626
     - 0

Extraction orders each wire into a tree from the pins and drops the patches that the detailed router added for
minimum area and step. The detailed router reads the session's wires as initial routing. We ran it with no edit at
all on the extracted session (2 threads) and compared it with the stage's new form on the same layout, which does not
extract before routing and carries the two edits below (6 threads)::

    extracted, no edit                       not extracted, two edits
    Completing 20% with 0 violations.        Completing 20% with 0 violations.
    Completing 30% with 1346996 violations.  Completing 30% with 12 violations.

The first form's record shows the same jump (``Completing 30% with 1374927 violations``). The markers of the extracted
run are small pieces of metal at wire ends, where the patches had been, for example::

    marker -- src: u_cwbuf0.u_queue/in_mask\[2\]
      bbox = ( 1.872, 20.353 ) - ( 1.89, 20.376 ) on Layer M3

The broken nets of the first form were therefore broken by the extraction in the same session. The routed database
on disk was whole, which is why the earlier diagnosis found the M2 and M3 paths of ``_00001_`` there and concluded
that the router lost them. The second form stopped extracting in the stage (efc3375) for the GDS's sake and so never
met the problem again. The extracted run was stopped at 40% of its first pass to free the cores, so its "pin not
visited" lines were not reproduced.

Two more traps showed on the first tries of the new form, with the two edits below in place.

- The router stopped at 70% of its first pass, 1,670 s in on 4 threads, on a net that had kept its wire::

      [ERROR DRT-1231] Pin u_corrector/g_entry\[26\].syndromes\[71\]$_DFF_P_/D does not have access point

  That flop sits at x = 334.9 um, about 300 um from both edits. Its D pin is one of the SDFHx1 pins drawn on M2 as
  well as M1, and the kept wire reaches it on M2. Pin access had found access points for every pin
  (``#stdCellPinNoAp = 0``, the same figures as in the route stage), and the same pin failed again on the next run,
  so the stop is repeatable but its reason inside the router is not known. Once that net had lost its wire too, the
  route ran through.
- The route then ended with 12 violations after 60 iterations, all between the rerouted output net of the resized
  inverter and three kept wires on M3 and M4::

      violation type: Short
        srcs: net:cfg_failed_die\[7\] net:u_scrub/map_rdata\[78\]
        bbox = (47.8680, 32.4480) - (47.9640, 32.4720) on Layer M4

  The database holds no shape of ``cfg_failed_die[7]`` at any of these markers (its M4 wire on that track ends at
  x = 38.96 um and runs from 42.01 to 42.78 um), and signoff's routing check passed on the result (below). In a
  third run the stage also released the three kept nets, and the router ended with the same 12 markers at the same
  places. We take them as markers on shapes that the router never writes, and the stage no longer releases nets for
  them.

Fix
---

The stage keeps its threshold voltage swaps, which need no new wire, and adds these steps:

- Extraction happens only after the database is written. The stage reads the route stage's SPEF for what fails, as
  before, and extracts the new wires at the end for its own after-figures (5_3_eco.spef).
- What the swaps leave failing is repaired by ``repair_design`` and ``repair_timing`` for setup and hold. Requested
  edits come from the environment: ``ECO_RESIZE`` as pairs of instance and master (``replace_cell``), ``ECO_BUFFER`` as
  nets or load pins (``insert_buffer``, with names that start with eco_buffer and eco_net).
- Every cell that kept its footprint is set LOCKED around ``join_fences`` and ``detailed_placement``, so only new and
  resized cells move. Fillers are removed first, so the stage also takes a filled database.
- The nets whose pins changed, or whose cells were added, resized or moved, lose their wires
  (``odb::dbWire_destroy``). The global router, whose incremental mode has been open since the first swap, gives
  them new guides (``global_route -end_incremental``). Every other net keeps its wire, which the detailed router reads
  as initial routing and leaves alone.
- If the router stops with DRT-1231, the net of each pin that it names loses its wire too, and the route starts
  again, up to four times in all.
- The stage counts the nets without wires and the router's violations, and compares the encoded wire of every other
  net with its wire before the edits (reports/eco_route.txt). Only nets without wires stop it, because of the
  router's markers above.

With nothing failing and no requested edit the stage still writes its input unchanged: on a scratch copy of the third
routed layout it reported ``before: nothing fails`` in 121 s and wrote a database byte for byte equal to
build/flow/5_3_eco.odb.

Demonstration
-------------

tests/eco/demo.sh copies the final database (6_final.odb, as the stage's input), the route stage's SPEF and the
platform file into a scratch build folder, runs flow/eco.tcl and flow/finish.tcl there, compares the wires of the two
databases with tests/eco/compare_wires.tcl, and runs ``signoff run --only routing,lvs,drc`` on a copy of
signoff/pawnee_ras.toml whose odb and gds point to the scratch results. The edits were chosen on configuration nets
of the APB block with over 450 ps of setup slack and over 70 ps of hold slack:

- ``u_apb/_05674_`` (INVx2_ASAP7_75t_R, driving ``cfg_failed_die[7]``) resized to INVx3_ASAP7_75t_R
- a BUFx2_ASAP7_75t_R inserted at the driver of ``cfg_failed_die[3]``, which insert_buffer named
  u_apb/eco_buffer111724

``ECO_THREADS=6 tests/eco/demo.sh`` ran the stage on 6 threads, on a machine shared with other runs. The stage's
own extraction gives the timing (signoff's slack was not run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Final database of the third layout
     - After the ECO
   * - Standard cells
     - 85,159
     - 85,160 (u_apb/eco_buffer111724 added)
   * - Cells moved by detailed placement
     -
     - 2 (the new and the resized cell), 0.2 um at most, HPWL unchanged
   * - Nets routed again
     -
     - 5: 4 on the edited cells, 1 released after DRT-1231
   * - Kept nets with the same encoded wire (compare_wires.tcl)
     -
     - 85,827 of 85,827
   * - Router violations at the end, nets without wires
     - 0, 0
     - 12 markers (above), 0
   * - Setup WNS at SS, hold WNS at FF (func)
     - +2.3 ps, +8.1 ps
     - +2.3 ps, +8.1 ps
   * - Setup and hold slack at u_apb/_05674_/Y (resized)
     - +558.1 ps, +84.3 ps
     - +562.0 ps, +82.4 ps
   * - Setup and hold slack at the driver of cfg_failed_die[3] (buffered)
     - +576.0 ps, +78.0 ps
     - +551.6 ps, +87.7 ps
   * - signoff routing, lvs, drc
     - pass
     - pass: routing 6 of 6 items, lvs 7 of 7, drc 3 of 3 with 0 violations
   * - ECO stage time, peak memory
     - 146 s, 2.6 GB (nothing to fix)
     - 2,743 s, 20.7 GB

Most of the stage's time goes to the router: pin access over the whole block takes about 8 minutes on 6 threads and
is repeated after DRT-1231, each first pass visits the whole die (about 7 minutes), and the 12 markers keep it going
for all of its 64 iterations. The third run, which also released the three kept nets, took 3,234 s, kept 85,824 nets
unchanged, and passed routing (6 of 6 items), lvs (7 of 7) and drc (3 of 3, 0 violations).

The wire comparison was seen to fail once. With the wire of ``_00001_``, a net that no edit touched, removed from the
result, compare_wires.tcl exited 1 and named it (``untouched nets whose wire changed: 1 (_00001_)``).

Not checked
-----------

- The repair path (``repair_design`` and ``repair_timing`` after the swaps) did not run, because nothing fails on the
  routed layout. Its new nets have no parasitics until the final extraction, so its choices rest on the repair's own
  estimates.
- Why the router named a pin of a kept net in DRT-1231, and why its 12 markers lie on shapes that it does not write,
  was not found.
- The extracted run was not carried to the end of its first pass, so its connectivity errors were not seen again.
- signoff's drc deck ran on 61 of the die's 304 windows, drawn by the command. Whether one of them covered the edits
  was not checked. The routing check covers the whole die.
- Only routing, lvs and drc were run on the result. Timing is the stage's own, on its extraction.
- demo.sh stopped at its wire comparison in the runs above, because its first version did not pass the released nets
  on (ECO_RELEASED). The comparison, the planted fault and the sign-off items were then run by hand with the commands
  that the script now holds. The script has not run end to end in its final form, and the stage's message for a
  released net was reworded after the runs.
- The four open nets of the second layout stay unexplained. Their database is gone.

First use on a failing layout
-----------------------------

The release run's route stage left 14 clock gate test enables of one scan_en net (net11377, 57 loads, 55 um across,
driven by a BUFx16f) 5 to 10 ps over the 320 ps slew limit on its own extraction::

    clkgate_copy_734/SE                   320.00  330.16  -10.16 (VIOLATED)

The driver went to LVT and then SLVT in two slew rounds, and the pins stayed over. The repair path then stopped in
``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_scrub/_18786_/Y' and net 'u_scrub/_05257_'

The resizer builds the parasitics of the nets that it changes from global routes, which a routed database read back
does not have. b48f701 replaced that call by a split of the net's loads: the far half of them (29 of 57) went behind
a new BUFx12 SLVT, and setup and hold repairs run on placement estimates only when a setup or hold miss is left.
After the split nothing failed on the stage's timing, but the router rerouted 4 nets (two after DRT-1231 on flop
test enables of kept nets), changed the wires of 10 neighbours, and ended its 64 iterations with 68 violations, 28 of
them shorts between the new net and its neighbours on M2 to M4 in the crowded corrector area (x 265 to 275 um). That
layout was dropped, and 7421be2 splits nets at 32 loads in the global route stage instead, before detailed routing.

The incremental route of a new net in a crowded area is therefore not solved: on the third layout two edits in open
areas routed clean, and here one new net did not. The stage only stops on unrouted nets, and leaves router
violations to sign-off's drc and routing checks.
