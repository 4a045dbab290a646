Pawnee-RAS design review
========================

The block plan was reviewed before design work by reads that had only the requirements and the plan. Each finding
below comes with the case that showed it. The plan was fixed for each, and the last column names the test or run that
covers it. A second review of the plan added cases 1 to 6 at the end. The status of each test is kept in the
verification note and in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Each accumulator kept the XOR of A and B per lane pair without folding the four lanes, so the check failed for
       almost every clean stripe
     - high
     - The residue of a beat is the XOR of the four 32-bit halves of both accumulators, folded in each and combined
       one stage later
     - Bench run workload (every clean stripe must pass), accumulator unit bench (fold)
   * - O2
     - A rebuild from an uncorrectable codeword gave the error pattern, because the residue after patches is received
       XOR true. Masking a lane also dropped its other codeword
     - high
     - The lost codeword is the residue XOR the received codeword. No masking
     - Bench run rebuild (9-error codeword, failed die on codeword A of one lane)
   * - O3
     - With cmd_ready low, a host write answered go could overtake a patrol rewrite whose header was waiting at the port
     - high
     - The writing bit answers hold from the commit to the last accepted beat
     - Lock pipeline model, bench run hostwrite (cmd_ready held low during a rewrite)
   * - O4
     - The cursor advanced only when a stripe completed, so a region read one stripe twice or ran at one stripe per
       slot lifetime
     - medium
     - offset + 1 is written back at issue, the slot keeps the address, aborts retry from the slot
     - Bench run recovery (single region at full rate, no stripe read twice)
   * - O5
     - A miscorrection could not be detected, because a decoded word is always a codeword and the residue was checked
       only before patches
     - medium
     - The residue is read again after the last patch, before any rewrite. Since case 2 below, a nonzero residue with
       nothing lost is a parity mismatch and nothing is written
     - Bench run zeros (miscorrection pattern)
   * - L1
     - A request at R set overwritten only at R+1 while a commit at R used the old value, and an entry freed before a
       later write of the stripe left it unprotected
     - high
     - Commit and compare are decided in the same cycle, writing answers hold, an entry is freed only after the last
       write of its stripe
     - Lock message and pipeline models, lock unit bench, bench run hostwrite
   * - L2
     - A lost read or a core reset shifted every later slot onto the wrong stripe, and the last slot waited for ever
     - high
     - READ_TIMEOUT and a drain that aborts open slots, drops beats until the timeout has passed, clears the receive
       path together and retries
     - Bench runs recovery (dropped read) and resets (core reset with reads outstanding)
   * - L3
     - A slipped beat or a receive reset misframed a lane for good, and healthy lines filled the retirement map
     - high
     - Reframing only through the common drain. A receive reset drops beats until then. Both codewords of one lane
       uncorrectable is a framing error that retires nothing
     - Bench runs recovery (dropped beat) and resets (receive reset in mid-stripe)
   * - L4
     - A core reset cut a WRITE_LINE in half, leaving the scheduler a packet without cmd_last
     - high
     - A six-beat packet buffer that a core reset reaches only at a packet boundary, and a silent hold port until it
       is empty
     - Bench run resets (core reset during a WRITE_LINE with cmd_ready low), rewrite unit bench
   * - L5
     - Zero syndromes with a nonzero residue had no outcome (a die returning zeros, a miscorrection)
     - high
     - The parity-mismatch outcome
     - Bench run zeros
   * - B1
     - Output budgets had no reference. Counted from the clock pin, the 500 ps hold outputs left 44 ps
     - medium
     - Command, hold and APB budgets count from the mean arrival at the port registers, which sit within 30 ps of it
     - Sign-off checks sdc and clocks in both modes, port-register arrivals in the clock report
   * - B2
     - Three 42 um SRAMs did not fit between rx fences 1 and 2
     - medium
     - A to-scale x plan in which no 42 um SRAM shares an x range with a fence or another one
     - Floorplan check in CI, global-route congestion of the first placement
   * - B3
     - 6,000 core flops at about 700 a chain need nine core chains, not the count planned
     - low
     - 14 chains and 29 scan pins on the west edge
     - Floorplan and scan check in CI, scan shift simulation

Smaller findings of the first review:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding and fix
     - Covered by
   * - The deskew read enable may take a register stage (7.4 of 9 cycles)
     - Receive latency bench
   * - The scheduler's read round trip is bounded at 200 ns in the integration notes
     - Bench run workload (stripe time at a 200 ns round trip)
   * - Receive writes have fixed priority at the codeword buffers
     - Codeword buffer unit bench
   * - The 28-bit log entry uses two entries an event
     - Bench run retire (full log), error log unit bench
   * - Codewords on a failed die bypass the corrector
     - Bench run rebuild, corrector unit bench
   * - SETTLE cannot be set below 8
     - Bench run hostwrite
   * - Back-to-back updates of one accumulator entry must both land
     - Accumulator unit bench
   * - An APB access to an SRAM entry waits for the engine's read-modify-write of it
     - Bench run apb
   * - A full log counts new events, and a third retirement in one set is an overflow
     - Bench run retire
   * - The core budget subtracts skew and clock-path derate, the rx hold margin is 66 ps, SRAM figures are estimates
     - Placed and routed timing at both corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The scheduler discards read S0 and returns S1 early. The engine credits S1's beats to S0's slot, and a drift
       rewrite writes S1's data to S0's address. The compare passes, because the data is a codeword
     - high
     - The scheduler may not discard a read. A read it cannot serve returns all-ones beats, which fail the check on
       every codeword and cause a framing error and a retry
     - Bench run recovery (unserved read filled with all-ones), scoreboard check that every write carries its own
       line's data, reference model check of the all-ones word
   * - 2
     - A die that has failed but returns zeros gives a valid codeword with zero syndromes. With one other codeword
       corrected, the miscorrection rule wrote Z XOR X to a good line Z
     - high
     - The miscorrection row is removed. A nonzero residue with nothing lost is a parity mismatch, logged, and
       nothing is written
     - Bench run zeros, rebuild unit bench, reference model outcome table
   * - 3
     - A host write of line Y, answered go just before a rebuild entry of its stripe, updates parity later than Y.
       The rebuild combines new Y with old parity and writes wrong data. A patrol read that catches one of the two
       updates raises a false parity mismatch
     - high
     - The host path prepares the new parity before its request and enqueues both writes within 6 cycles of go. The
       outcome of an overwritten stripe is discarded and the stripe is read again once
     - Lock message model, bench run hostwrite (overwritten stripe read again)
   * - 4
     - After line 2 of a stripe is retired, a die failure of line 5 cannot be rebuilt, because line 2 is never read
     - high
     - Retirement copies the line to a spare. READ_STRIPE and WRITE_LINE carry the retired line and the spare, the
       media substitutes the spare, and the stripe is checked and rebuilt as usual
     - Bench run retire (die failure in a stripe with a retired line)
   * - 5
     - At power-up random flops of the packet buffer can look like a packet in progress. The deferred reset then
       keeps it, and a random WRITE_LINE can reach the scheduler
     - high
     - A power-on reset input, por_n, clears the packet buffer at once. core_rst_n keeps the deferred clear
     - Bench run resets (power-up with por_n), four-state reset simulation, gate simulation from random states
   * - 6
     - A host-write request made around a core reset is never answered, and a host path that waits for an answer
       hangs
     - medium
     - The answer comes exactly two cycles after the request. No answer in that cycle means not accepted, and the
       request is repeated as after a hold
     - Bench run hostwrite (answer cycle), bench run resets (requests around a core reset)
