Release 1.1 ECO stage: first run
================================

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
