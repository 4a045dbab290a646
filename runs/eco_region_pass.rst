Release 1.1 ECO stage
=====================

First run
---------

Run on the release 1.0 database rebuilt by ``make final views pins`` in a fresh build folder (same sources as
release 1.0's frozen design), with the patched synthesis from ``make eco-synth`` (83,141 cells after flattening).
Command: ``make eco-stage`` (flow/eco_region_pass.tcl, 14 threads).

What the stage does
-------------------

- Dumps the start database's netlist (flow/eco_dump.tcl) and flattens the new synthesis with Yosys.
- flow/eco_cones.py compares every data input of a register, clock gate and macro, and every output port, by
  signature over 57,344 states of the sources: six segments of 4,096 random states with different densities of ones,
  and one segment of 32,768 states that walks the request's word address register (u_apb.u_bridge.req_addr)
  through all 1,024 values, 32 times each. On a dump of the placed database, without that walk 12 read data bits
  were found changed; with 8 contexts per address, 27; with 32, 30 (the run below).
- For each changed endpoint and each new register the logic of the new netlist is copied, stopping at nets whose
  signature the database already has (or its complement, through a new inverter). Nets with fewer than 16 ones or
  zeros are never matched. The signoff equivalence check is the proof; the signatures only choose.
- The new registers become SDFH scan flops on one core_clk chain, with the clock net of the nearest register that
  shares their clock in the new netlist.

First run
---------

From the stage's log (build/eco/logs/5_3_eco.log)::

    eco_cones: registers and macros: 17648 in the new netlist, 36 of them new
    eco_cones: endpoints compared: 18600, changed: 32
    eco_cones: new registers 36, copied cells 766, inverters 78, nets found by function 477, register outputs by name 170
    eco_cones: scan: 36 new registers join chain 0 after u_apb/cfg_read_timeout\[2\]$_SDFFE_PN0P_, which is now 1701 long
    eco: 880 cells added, 32 endpoint pins moved
    malloc_consolidate(): unaligned fastbin chunk detected
    Signal 6 received

The changed endpoints are u_apb.irq, u_apb.u_bridge.resp_err and 30 of the 32 read data bits
u_apb.u_bridge.resp_rdata. Bits 14 and 23 were not found changed. Counter 0x078 is read on all 32 bits, so this is
most likely a miss of the signature comparison (a difference that none of the states reached), which the signoff
equivalence check would report; it is a known weakness of the stage until that check has run.

Open
----

- The crash follows the patch's application, in the scan stitch or the sweep of dead gates, which create, connect
  and destroy database objects; its cause was not found in this run.
- 766 copied cells is about three times what an earlier trial of the same idea needed (about 250), because the read
  multiplexer of the new synthesis shares few intermediate nets with release 1.0's. A patch built from the old
  read data net and the new decode would be smaller.
- No hold repair of the new scan hops, no slew repair of new nets, no route, fill, views or sign-off has run.

Second session: crash, missed bits and repeatability
----------------------------------------------------

Run on a fresh build folder on a replaced machine. ``make final views pins`` rebuilt release 1.0 from its frozen
sources; all eight hand-off views came out byte-equal to the committed ones, and ``signoff run signoff/pawnee_ras.toml``
on that build (6 cores, beside the ECO trials) gave SIGNOFF PASS, 31 passed, with setup +14.0 ps and hold +1.4 ps, the
release's figures. ``signoff run signoff/pawnee_ras_eco.toml --only lock,design,bench,coverage,mutants`` passed all
five on the patched sources (the same six surviving mutants as release 1.0).

- Crash. The sweep of dead gates queued nets as database handles. Two swept gates that share an input net queue it
  twice; the first visit destroys it and the second used the freed handle (signal 6). The sweep now queues net names
  and looks each one up again. A trial on the scan stage's database ran through the patch and swept 648 gates; on
  release 1.0's final database the stage sweeps 632.
- Bits 14 and 23. A net whose logic reads a new register cannot exist in the database, so flow/eco_cones.py now never
  matches such a net by signature, and copies every endpoint that reads one even when its signature is unchanged.
  315 nets read a new register, and exactly two endpoints were added by the rule: resp_rdata[14] and resp_rdata[23].
  The first run's miss is therefore confirmed as a miss of the signatures, now closed by structure.
- Repeatability. The first trials on the tree stage's database gave different patches from run to run, because Python
  randomizes its string hashes. The stage pins PYTHONHASHSEED=0; two trials then gave the same database dump.

Figures of the patch on release 1.0's final database: 18,600 endpoints compared, 34 changed (irq, resp_err, 32 read
data bits), 36 new registers, 793 copied cells, 83 inverters, 912 cells added, 632 swept, 34 endpoint pins moved;
chain 0 grows from 1,665 to 1,701 flops (after u_apb/cfg_read_timeout[2]).

Repair of the new logic
-----------------------

After legalization the new logic is repaired on placement estimates, with every start cell that does not load a
changed net, and every net whose pins did not change, set dont-touch. A dont-touch load makes repair_design stop
(RSZ-3006: no buffer ahead of a dont-touch load), which is why the loads stay free. The resizer still resized five
start cells; the stage puts their masters back, sets them dont-touch and repairs setup once more. Worst slack into the
new endpoints and the new scan inputs (placement estimates, both corners):

.. list-table::
   :header-rows: 1

   * - Run
     - Before repair
     - After repair
     - Start sizes back
     - Second setup repair
     - Repair cells
   * - A (mean places)
     - -301.2 / -1.5
     - +41.5 / +15.2
     - +23.7 / +15.2
     - (not in the stage yet)
     - 12
   * - B (spread)
     - -391.0 / -0.6
     - +21.7 / +22.3
     - -6.4 / +22.3
     - (not in the stage yet)
     - 14
   * - C (spread, rounds)
     - -391.0 / -0.6
     - +21.7 / +22.3
     - -6.4 / +22.3
     - +31.8 / +22.3
     - 15

(setup / hold in ps). The worst path before repair starts at u_apb/u_bridge.req_addr[3], whose output the copied read
multiplexer loads directly: fanout 79, slew 698 ps. No start cell moved in legalization in any run.

Detailed routing: three attempts, none clean
--------------------------------------------

Every attempt ran the stage's route on release 1.0's final database with 14 threads. Each first stopped once with
``[ERROR DRT-1231] Pin u_scrub/st_stripe\[4\]\[7\]$_DFFE_PP_/SE does not have access point``, on the scan enable
net that the new registers join; the stage released it and the route went on. The router's counts after each
iteration::

    A (new cells at the mean place of their pins; 1,726 nets routed again)
      6771 2958 2662 2232 2022 1820 1811 ... 1626 1616 1615 1615 1615   stopped by hand at 18 iterations
    B (new cells spread to 68% per 5 um bin; 1,728 nets)
      5140 1970 1777 1243 1174, then 1174 for 60 iterations of 0 s each
    C (as B, then every signal net named by a marker loses its wire and is routed again)
      round 1: 5471 2155 1977 1336 1291 1289, then 1289 for 58 iterations of 0 s
               the markers name 741 nets, 343 of them not yet routed again in this stage
      round 2: all 741 released: 5271 1878 1703 1391 1335 ... 1289, the same 741 nets; stopped by hand

What was found:

- Run A packed the new cells. Cell area in 10 um squares of the APB corner rose from 56% to 93% (x 10 to 20 um,
  y 30 to 40 um) and to 75% above it; 1,732 of the 2,232 markers of a three-iteration trial lay in x 10 to 20 um.
  Run B's spread moved 728 of the 912 new cells and left no 10 um square above 72%.
- Run B still stalled. Its markers: 646 between two nets that are not new (of them, nets whose pins the change
  touched), 361 between a new and an older net, 81 between new nets, 67 with VDD or VSS. The stage's comparison of
  encoded wires found 842 nets whose wires changed without being released. The iterations after the fifth took no
  time at all, so the router no longer worked on any marker.
- Run C shows that the stall is not caused by wires the router was not given: with every named net released, the same
  1,289 markers on the same nets came back. Round 2's markers lie in x 0 to 30 um (992 of 1,197), as end-of-line
  keep-out and shorts on M2 to M6.

Fourth attempt: the global router, and a full reroute
----------------------------------------------------

A scratch session read run C's placed database, released the wires of the 1,728 nets whose pins changed (801 of them
had wires) and ran a plain global route. It routed only those 1,728 nets and reported 1.66% of the layers' capacity
used, where release 1.0's route stage used 28.7%: this global router does not count the wires that are kept. The
stage's incremental global route does less still. A third scratch session read the same placed database, opened the
incremental mode, released the same 801 wires and closed it, as the stage does: the global router printed nothing and
wrote no congestion report, the 801 released nets kept the guides of release 1.0's global route (13,795 guides), and
the 927 new nets had no guide at all. So in A, B and C the detailed router worked without guides for every new net,
and with stale ones for the touched old nets, which fits the stalls, and why releasing the marker nets (C) did not
help: they too were routed along their release 1.0 guides.

A second scratch session released every signal wire (85,362 nets) of the same placed database and ran the route
stage's global route (its layer adjustments, 100 congestion iterations) and the detailed router, on 14 threads. The
global route had no overflow and used 29.12% of the capacity. The detailed router's counts, against release 1.0's route
stage on the same layers::

    full reroute of the ECO   36117 7516 5633 1200 782 714 698 657 652 526
    release 1.0 route stage   34550 5698 4203  141  38  10  10   4   4   4 ... 0 (19th iteration)

The later iterations took several minutes each (the tenth about seven), and the trial was stopped by hand after
ten iterations, at 526 violations, to free the cores.

So the APB corner is also harder to route with the new cells than before them, with every wire free. A full
reroute would also give up the incremental route that the change is meant to have, and retime every net of a layout
whose shift hold margin is +1.4 ps; the stage keeps the incremental route.

A fifth trial tried that: a scratch session released every wire of the placed database, routed all 86,289 nets
globally with the route stage's settings (46 s) and wrote the 27,596 guides of the 1,728 touched nets; a second session
read the placed database with its kept wires, took the touched nets' wires and guides off, created those guides
instead, and ran the detailed router on 14 threads. It stopped at the same place as A, B and C, 50% into its first
pass with 2,039 violations::

    [ERROR DRT-1231] Pin u_scrub/st_stripe\[4\]\[7\]$_DFFE_PP_/SE does not have access point

and stopped there again on each of two more tries in the same session, which released nothing. Run again with the
stage's retry (that pin's net, net8947, had a wire again after the failed pass; it was released), the router went on::

    guides from a global route of all nets   8893 4468 3956 3265 2982   stopped by hand after five iterations

which is no better than A, B or C at the same point. So blind or missing guides are not the whole cause either; the
change's wires do not fit the APB corner as placed.

Next steps, from these findings: give the rerouted nets guides that know the kept wires, for example from a global
route of all nets in a session of its own, copied onto the released nets of the stage's database (whose other wires
stay), in place of the stage's incremental global route; make the patch
smaller (the copied read multiplexer is 793 cells, where a patch that reuses release 1.0's read data nets would need
about a third), and place the new logic where the wires are fewer.

The stage keeps the spread and the rounds, since each removed a measured part of the problem (packing, kept wires),
and it stops when the router ends with violations, as it must. No ECO database was written.

The ECO was then given up. Release 1.1 also repairs faults of release 1.0's RTL, and its layout is a new run of the
whole flow on the repaired sources, with the region pass change in ``rtl/`` and ``tb/`` (release_1_1.rst). The ECO
stage (flow/eco_region_pass.tcl, flow/eco_cones.py, flow/eco_dump.tcl), its patches and make files
(eco/region_pass.mk, eco/region_pass_src.mk) and its sign-off configuration stay in the tree, outside the build and
CI. They run at f5b9838, where ``rtl/`` and ``tb/`` are release 1.0's and the make files were mk/eco.mk and
mk/eco_src.mk.
