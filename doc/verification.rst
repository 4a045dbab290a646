Pawnee-RAS verification
=======================

The top-level testbench ``pawnee_ras_tb`` (``tb/pawnee_ras_tb.sv`` with its runs in ``tb/pawnee_ras_tb_tests.svh``)
checks the block at its ports only, from the Pawnee-RAS interface note. It does not look inside ``dut`` and uses no
DPI, no parameter override and no file writes. It is built by Verilator (``--binary --timing``) and runs once for each
plusargs entry of the bench in ``design.json``. A run passes when its last line is ``BENCH PASS``.

Testbench
---------

The bench plays every neighbour of the block and checks each port against the interface note.

- Clocks. core_clk at the period given by ``+period_ns``, four rx clocks within 1% of 1.25 ns, each with its own period
  and phase so that they drift against each other and against core_clk, and apb_clk at 5 ns.
- Media. The true contents of every line are kept per stripe. Each data line is a valid codeword (the XOR of two
  codewords of ``tests/cases/bench/codewords.hex``) and the eighth line is the XOR of the seven. Each READ_STRIPE is
  returned in order a fixed round trip after it is taken (60 to 140 ns to the first beat, so the last beat arrives
  within 200 ns), 40 beats a channel, with a skew of up to 4 beats between channels and optional gaps. Data changes
  between 200 and 500 ps after the rx_clk edge. A READ_STRIPE that names a spare gets the live data of its retired line.
- Faults planted per line and read: 1 to 8 bit errors, an uncorrectable pattern (9 or 12 errors or dense garbage, each
  one checked uncorrectable by the reference model), all zeros, another valid codeword with or without errors on top,
  and per read a missing beat on one channel, a read that is never answered, or a read returned as all ones.
- Scheduler. cmd_ready is driven per run: always high, random stalls, held low on a chosen beat of a WRITE_LINE, or
  low for READ_STRIPEs until the run releases one. Every beat is decoded and its reserved fields checked.
- Host write path. Requests on the hold port in any cycle, answered or not according to the rules below. A write
  answered go reaches the scheduler 0 to 6 cycles after the answer (exactly 6 in parts of the hostwrite run), with its
  data line and the parity line changed together, so the stripe stays consistent.
- APB master. APB4 with random pprot, byte strobes, and any number of wait states, with a time-out.

Each run predicts the outcome of every stripe it returns from the faults it planted, by the outcome table of the
interface note, and from that the writes, counters, log events and interrupt bits.

Checks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - Command
     - cmd_valid holds its beat until it is taken, only a reset may take a waiting beat back. READ_STRIPE has cmd_last,
       a stripe inside the programmed walk, and the retired line and spare of every retirement completed before it.
       WRITE_LINE has six beats with cmd_last on the sixth
   * - Command, written data
     - Every WRITE_LINE carries the true codeword of its own line as the scheduler holds it when the last beat is
       taken, so a stale line, another stripe's line or a miscorrected line fails. Only lines that the stripe's
       outcome calls for are written, a retired line only to its spare, a retirement copy only to SPARE_NEXT, and
       every expected write comes
   * - Command, walk
     - In the runs without retries the regions are visited in turn and each region's offsets follow one another
   * - Hold port
     - A request in cycle n is answered in cycle n+2 and no answer comes without a request. Around a core reset the
       port is silent from the cycle before the reset until two cycles after the release of the pin and after the
       packet under way has ended, and answers again after that
   * - Hold port, answer
     - hold is required from the cycle after a WRITE_LINE's header first shows (its commit) until the cycle its last
       beat is taken, and on a stripe of a rebuild region from its READ_STRIPE until its last data beat. On a patrol
       stripe hold is wrong outside those windows
   * - Hold port, order
     - No WRITE_LINE of a stripe may first show two or more cycles after a go for it unless the stripe was read again
       after that host write reached the scheduler. A go on a stripe that is certainly being read must be followed by
       a read of it, and OVERWRITE_RETRIES must count at least those
   * - Reset
     - cmd_valid is low during por_n, and during core_rst_n once any WRITE_LINE under way has ended. No READ_STRIPE
       comes within READ_TIMEOUT of a core reset's release, and no WRITE_LINE comes from a read made before the reset
   * - APB
     - Reset values, field widths, strobes, PSLVERR on unmapped offsets and during a core reset, writes to read-only
       registers ignored, IRQ_TEST, counters cleared by a write
   * - Registers after a run
     - Counters, IRQ_STATUS, ras_irq, LOG_TAIL and every log event (kind, line, count, stripe, slot) against the
       predicted ones. A counter or event kind that a run cannot predict exactly is left out of that run only

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review findings
   * - workload
     - Four regions of clean stripes at full rate with a 140 ns round trip and host requests to other stripes. Prints
       ``FIGURE stripe_ns``, the mean time between READ_STRIPEs over 200 stripes in steady state. It gives the
       activity for power
     - O1, the 200 ns round trip
   * - correct
     - Five codewords with each count from 1 to 8, drift rewrites at DRIFT = 4, then at 8 and at 0 (never), random
       cmd_ready stalls and receive gaps, counters and log
     - O2 (written data)
   * - rebuild
     - Codewords with 9 and 12 errors and dense garbage rebuilt, some beside corrected and drifted lines, stripes with
       two and three lost codewords. Then a failed die on codeword A of one lane, returning garbage or zeros, with
       drift rewrites of codeword B of the same lane
     - O2, failed-die bypass
   * - zeros
     - A die returning zeros, alone and beside a corrected line at DRIFT, another valid codeword with 3 or 6 errors on
       top (a miscorrection), stale parity. Each is a parity mismatch with no write
     - O5, L5, second review case 2
   * - retire
     - Retirement at RETIRE with a spare copy, later reads that name the spare, a die failure beside a retired line
       rebuilt, a line lost twice, overflow for a second retirement in a stripe, a full set and no spare left, map
       entries read back, SPARE_NEXT. Then 36 parity mismatches without reading the log: 32 kept, 4 dropped
     - Second review case 4, full log, third retirement in a set
   * - hostwrite
     - SETTLE floor with strobes. Host requests every few cycles against reads, rewrites (cmd_ready held low on a
       random beat of a WRITE_LINE), rebuild-region stripes and stripes about to be taken, with writes enqueued up to
       6 cycles late. Every rewritten line carries drift errors, so a stale rewrite would show
     - O3, L1, SETTLE floor, second review cases 3 and 6
   * - recovery
     - One region at full rate with every offset read exactly once. Then a missing beat on one channel, a read never
       answered (TIMEOUT), a read returned as all ones (framing error, read once more) and one returned as all ones
       twice (given up). No offset is skipped and no write happens
     - O4, L2, L3, second review case 1
   * - resets
     - core_rst_n alone with reads outstanding and APB accesses in it, host requests in every cycle from the release,
       core_rst_n while a WRITE_LINE waits with cmd_ready low, apb_rst_n alone during an access, each rx_rst_nN alone
       in mid-stripe, por_n alone with a WRITE_LINE at the port, and power-up with por_n
     - L2, L3, L4, second review cases 5 and 6
   * - apb
     - Register map, widths, strobes, read-only writes, unmapped offsets, IRQ_TEST, PSLVERR during a core reset. A
       cursor rewritten while the engine walks its region (the new offset must come next), and a map entry rewritten
       by APB while the engine sets a lost bit in it, at eight different delays (neither update may be lost)
     - APB against the engine on one SRAM entry

``make bench`` builds the bench as signoff does, under ``build/bench/``, and runs every entry. ``make bench-one
TEST=name [SEED=n]`` builds and runs one. ``+trace`` prints every command beat, hold answer, reset, APB cycle and log
event, and ``+stall=``, ``+gap=`` and ``+host=`` override a run's cmd_ready stalls, receive gaps and host request rate
(in percent) for a diagnosis.

Faults planted at the ports
---------------------------

``make bench-faults`` wraps the real top in a module from ``tests/cases/bench/faults/`` (the top is renamed in a copy
under ``build/``) and runs the named run, which must fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Seen
   * - late_answer: the hold answer comes in cycle n+3
     - workload
     - host request of cycle 45 has no answer in cycle 47
   * - hold_for_go: every request is answered hold
     - workload
     - host request of cycle 45 answered hold with no write of it under way
   * - flipped_write_bit: one bit of the third data beat of every WRITE_LINE is inverted
     - correct
     - WRITE_LINE of stripe 01000000 line 1 carries data that is not the line's true codeword

Results
-------

On the committed RTL of 141c99d the build takes about 2 minutes and the nine runs take 17 s together (workload
1.1 s, correct 2.8 s, rebuild 2.8 s, zeros 1.4 s, retire 2.1 s, hostwrite 0.3 s, recovery 3.6 s, resets 2.8 s, apb
2.2 s). ``FIGURE stripe_ns`` is 49.96, with the receive clocks at 1,247 to 1,249 ps. Seeds 2 to 4 of the seven passing
runs pass too. Two runs fail and stand in the pending list:

- hostwrite. A request in cycle 1761 for stripe 0b000002 of the rebuild region is answered go while the stripe is
  being read (its READ_STRIPE showed in cycle 1644 and its data was still arriving). With the rebuild region turned
  into a patrol region in a diagnosis copy, a request in cycle 2006 is answered go while the stripe's WRITE_LINE,
  taken from cycle 2005, is still on the port. With that check also left out, a drift rewrite of stripe 0b000000
  line 1 shows in cycle 2044 from data read in cycle 1572, after a host write of that line was answered go for its
  request of cycle 1799, so old data would overwrite the host's.
- resets. An APB access whose setup phase is in the first apb_clk cycle after apb_rst_n is released never completes.
  The same run passes when the access starts four cycles later.

Limits
------

- The bench cannot see when the engine allocates or frees a lock entry. It therefore requires hold on a rebuild stripe
  only between its READ_STRIPE and its last data beat, and counts an overwrite as certain only in that window.
- Outcomes with one lost codeword and another line that is wrong but valid are not planted: parity cannot tell them
  apart, and the rebuild would write a wrong codeword that passes the compare.
- The interface note does not say which outcomes STRIPES_CHECKED and CODEWORDS_CORRECTED count. The bench counts every
  reported outcome except a framing error, and the corrected codewords of clean, corrected and rebuilt stripes. Runs
  with other outcomes leave those counters out.
- The bench does not plant a COMPARE_MISMATCH, which needs a fault inside the block.
- The interface note does not say which edge ends a WRITE_LINE for the hold port after a core reset, so a request in
  the cycle of the packet's last beat, or the cycle after, may be answered or not.
- After a missing beat the line it falls in may be rebuilt and written, because the engine cannot tell the loss from
  an uncorrectable codeword. The bench then checks only that the written data is the line's true codeword.
- The counterexamples of the Pawnee-RAS lock models are not yet runs of their own. The hostwrite run covers the races
  that the models name (request against commit, allocation and free) only by random timing.
