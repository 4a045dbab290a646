Pawnee-RAS verification
=======================

The top-level testbench ``pawnee_ras_tb`` (``tb/pawnee_ras_tb.sv`` with its runs in ``tb/pawnee_ras_tb_tests.svh``)
checks the block at its ports only, from the Pawnee-RAS interface note. It does not look inside ``dut`` and uses no
DPI, no parameter override and no file writes. One run plants upsets in the codeword buffers through the SRAM model,
as described below. A separate build with a probe bound into the design shows that the backlog run reaches its
internal state (reach probes, below). The bench is built by Verilator (``--binary --timing``) and runs once for each
plusargs entry of the bench in ``design.json``. A run passes when its last line is ``BENCH PASS``.

Release 1.1 adds REGION_PASSES and IRQ_STATUS REGION_PASS and repairs faults of release 1.0's RTL, as a new layout.
``rtl/`` and ``tb/`` hold its sources and bench. The region pass change was first written as the patches
``eco/region_pass_rtl.patch`` and ``eco/region_pass_bench.patch`` for an ECO on release 1.0's database, and the
bench phases marked release 1.1 below come from them. Signoff takes no more than twelve runs, so the bench keeps the
twelve runs of release 1.0, and each new phase goes on at the end of the run whose settings it shares.

Testbench
---------

The bench plays every neighbour of the block and checks each port against the interface note.

- Clocks. core_clk at the period given by ``+period_ns``, four rx clocks within 1% of 1.25 ns, each with its own period
  and phase so that they drift against each other and against core_clk, and apb_clk at 5 ns.
- Pins. Module processes drive every input at the falling edge of its clock, from the value that the bench's method
  for that port returns. Verilator does not see a module variable that a class method writes, and it moved the
  assignment of hw_req_stripe ahead of the call, so the pin lagged hw_req_valid by a cycle until the value was
  returned instead.
- Media. The true contents of every line are kept per stripe. Each data line is a valid codeword (the XOR of two
  codewords of ``tests/cases/bench/codewords.hex``) and the eighth line is the XOR of the seven. Each READ_STRIPE is
  returned in order a fixed round trip after it is taken (60 to 140 ns to the first beat, so the last beat arrives
  within 200 ns), 40 beats a channel, with a skew of up to 4 beats between channels and optional gaps. Each lane is the
  latest channel in at least one run. Data changes between 200 and 500 ps after the rx_clk edge. A READ_STRIPE that
  names a spare gets the live data of its retired line.
- Faults planted per line and read: 1 to 8 bit errors (in the backlog run each in a beat of its own, so that every
  error takes a patch), one of eight fixed patterns of 8 errors (``tests/cases/bench/early_degree.hex``, see Mutants),
  an uncorrectable pattern (9 or 12 errors or dense garbage, each one checked uncorrectable by
  the reference model), all zeros, another valid codeword with or without errors on top,
  and per read a missing beat on one channel, a read that is never answered, a read returned as all ones, or one
  channel 24 beats ahead of the others. The media can also send a stripe's beats that no read asked for, also right
  behind the data of a chosen read.
- Codeword buffer upsets. The model of the 256 x 32 SRAM in ``tb/models`` reads a table of eight entries in the
  package ``codeword_upset``, which only the bench writes. While an entry is armed, a write of its match word is stored
  with one bit inverted. The bench arms an entry when it takes the READ_STRIPE of a stripe with a planned upset, on a
  line that the outcome writes. The match word is a beat of that line with no planted error, so that no patch touches
  it, and its value occurs only once in the read. The entry is disarmed 150 ns after the read's data starts. Nothing
  is armed in the other runs, and the package is left out under ``SYNTHESIS``.
- Receive resets. A reset pin falls with a beat that the bench drives, and the bench notes every read whose beats on
  that channel were not all driven before it.
- Scheduler. cmd_ready is driven per run: always high, random stalls, held low on a chosen beat of a WRITE_LINE, or
  low for READ_STRIPEs until the run releases one. Every beat is decoded and its reserved fields checked.
- Host write path. Requests on the hold port in any cycle, answered or not according to the rules below. A write
  answered go reaches the scheduler 0 to 6 cycles after the answer (exactly 6 in parts of the hostwrite run), with its
  data line and the parity line changed together, so the stripe stays consistent. The data line is the stripe's offset
  modulo 7, so host writes and drift errors reach every lane. A held request is repeated later, and the path can also
  repeat a request for one stripe in every cycle, as two held writes retrying in alternate cycles, or make one
  request in the cycle after the last beat of a chosen stripe's WRITE_LINE.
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
     - A request in cycle n is answered in cycle n+2 and no answer comes without a request. Around a core reset every
       request up to the cycle in which the pin falls is answered, and the port is then silent through the first four
       cycles from the one in which the pin rises, and through the cycle in which the last beat of the packet under way
       is taken. Every later request is
       answered, except one in the cycle after that last beat, which may go either way
   * - Hold port, answer
     - hold is required for a request compared in the cycle a WRITE_LINE's header first shows, or driven up to the
       cycle its last beat is taken (the write done is registered a cycle later). On a stripe of a rebuild region go is
       wrong from its READ_STRIPE until its last expected write has been taken. On a patrol stripe hold is wrong outside
       the WRITE_LINE windows
   * - Hold port, order
     - No WRITE_LINE of a stripe may first show two or more cycles after a go for it unless the stripe was read again
       after that host write reached the scheduler. A go on a stripe that is certainly being read must be followed by
       a read of it, and OVERWRITE_RETRIES must count at least those. In the hostwrite run a stripe is read a second
       time only after a go that may have found its lock entry, and never a third time
   * - Command, reads
     - No READ_STRIPE once PATROL_EN is clear and the engine has gone idle, and none with every region of the range
       disabled, when STATUS must also show IDLE. After REGION_RANGE is rewritten during the walk, at most seven reads
       of the old range (six slots and one cursor read under way) may follow
   * - Reset
     - cmd_valid is low during por_n, and during core_rst_n once any WRITE_LINE whose header showed has ended. A
       READ_STRIPE waiting at the port is withdrawn and never read in that pass. No READ_STRIPE comes within
       READ_TIMEOUT of a core reset's release, and no WRITE_LINE comes from a read made before the reset
   * - APB
     - Reset values, field widths, strobes, PSLVERR on unmapped offsets and during a core reset, writes to read-only
       registers ignored, IRQ_TEST, counters cleared by a write
   * - Command, upsets
     - A line with an upset in its codeword buffer is not written, and its COMPARE_MISMATCH event (line, stripe, slot),
       COMPARE_MISMATCHES and IRQ_STATUS COMPARE_MISMATCH must come
   * - Receive reset
     - A read cut by a receive reset is never judged: none of its writes or events may come, except ABORT. In the
       drains run it must also be read again, and each reset gives exactly one RX_FAULT with cause 3
   * - Registers after a run
     - Counters, IRQ_STATUS, ras_irq, LOG_TAIL and every log event (kind, line, count, stripe, slot) against the
       predicted ones, and the oldest event read a second time must be unchanged. In the compare run the pass field
       must also be the pass in which the stripe was read. A counter or event kind that a run cannot predict exactly is
       left out of that run only
   * - Registers, region passes (release 1.1)
     - In a strict walk every READ_STRIPE is the walk's own take, so one of a region's last offset is a wrap, which
       REGION_PASSES and REGION_PASS must show. A run that is not strict leaves both out once it reads a last offset.
       While the walk runs, REGION_PASSES must lie between the wraps of the READ_STRIPEs already taken and that figure
       plus the wraps of the next six stripes of the walk. A stripe read again after a drain must not count. The
       region pass phase also reads the cursors back, with their pass and offset

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review findings
   * - workload
     - Four regions of clean stripes at full rate with a 140 ns round trip and host requests to other stripes. The
       range wraps from region 254 to region 2 and skips the disabled region 0. Prints ``FIGURE stripe_ns``, the mean
       time between READ_STRIPEs over 200 stripes in steady state. It gives the activity for power
     - O1, the 200 ns round trip
   * - correct
     - Five codewords with each count from 1 to 8, drift rewrites at DRIFT = 4, then at 8 and at 0 (never), random
       cmd_ready stalls and receive gaps, counters and log. Codeword A at DRIFT with codeword B below it on every A line
       of every slot, two to four lanes correcting one half together, lanes 2 and 3 correcting together 48 times in a
       row, and outcomes waiting behind WRITE_LINEs held 150 cycles at the port. Last, the eight fixed patterns of 8
       errors whose locator reaches degree 8 an iteration early, one on each line at DRIFT = 4
     - O2 (written data)
   * - rebuild
     - Codewords with 9 and 12 errors and dense garbage rebuilt, some beside corrected and drifted lines, stripes with
       two and three lost codewords. Then a failed die on codeword A of a lane of each side, returning garbage or
       zeros, with drift rewrites of codeword B of the same lane in most stripes. Then lost codewords in a quiet stretch,
       each followed in its slot by a correctable codeword on the same line. Last, 64 stripes of a rebuild region with
       FAILED_DIE = 1 << 1 and cmd_ready always high, so that outcomes come faster than the rebuild unit settles them,
       with a held host write on each stripe from its READ_STRIPE on. Each stripe must stay held no longer than the
       hold bound H of the interface note (Host-write hold port), taken with Q = 0, T_s = 100 and C = 0 and with N
       counted from the other stripes released in that time, and each held write must then be answered go
     - O2, failed-die bypass, hold bound
   * - zeros
     - A die returning zeros, alone and beside a corrected line at DRIFT, another valid codeword with 3 or 6 errors on
       top (a miscorrection), stale parity. Each is a parity mismatch with no write
     - O5, L5, second review case 2
   * - retire
     - Retirement at RETIRE with a spare copy, later reads that name the spare, a die failure beside a retired line
       rebuilt, a line lost twice, overflow for a second retirement in a stripe, a full set and no spare left, map
       entries read back, SPARE_NEXT. Then 36 parity mismatches without reading the log: 32 kept, 4 dropped. Last,
       two lines at RETIRE in one check in six stripes, and a line lost a second time beside a line at RETIRE in two
       more, with RETIRE_OVERFLOW the only interrupt enabled. One line of each is retired, and the other must give a
       RETIRE_OVERFLOW event, RETIRE_OVERFLOWS and ras_irq
     - Second review case 4, full log, third retirement in a set, two lines due in one check
   * - hostwrite
     - SETTLE floor with strobes. Host requests every few cycles against reads, rewrites (cmd_ready held low on a
       random beat of a WRITE_LINE), rebuild-region stripes and stripes about to be taken, with writes enqueued up to
       6 cycles late. Every rewritten line carries drift errors, so a stale rewrite would show. Then the lock models'
       counterexamples, below. Last, retirement copies dropped by a go: the next READ_STRIPE is held at the port, so
       the copy waits, and a request 400 cycles after the stripe's data is answered go. The dropped copy must take no
       spare and leave no map entry, a read again with the line still at RETIRE must retire it to the first spare
       (530), and a clean read again must leave SPARE_NEXT and the map as they were. A rebuilt line is then dropped in
       the same way, and its line is lost again on the read again. The map holds the first loss, so the line is lost a
       second time and must be retired (spare 531). Then a retirement copy's header waits 200 cycles at the port, and
       a request in the cycle after its last beat is answered go. The copy is written and recorded, so the read again
       must name the retired line and its spare (532). Last, one region of 8 stripes with RETIRE 8 and a 40 ns round
       trip: a stripe with 8 errors in line 0 on its first read and 7 in every other line is slow in the corrector,
       so the walk reads it again in other slots before line 0's retirement (spare 900) is recorded. A go after the
       record discards a later read's outcome, and its read again must name line 0 and spare 900
     - O3, L1, SETTLE floor, second review cases 3 and 6, lock model counterexamples 1 and 2, a go against a
       retirement, a read again after its own outcome wrote the map, a read again after another slot's outcome wrote
       the map
   * - recovery
     - One region at full rate with every offset read exactly once. Then a missing beat on one channel, one channel 24
       beats ahead (RX_FAULT cause 1), a read never answered (TIMEOUT), a read returned as all ones (framing error, read
       once more), one returned as all ones twice (given up), and beats that no read asked for (RX_FAULT cause 4). No
       offset is skipped and only the line with the missing beat may be written. Last, twelve trials in which a
       receive reset falls 170 to 175 core cycles after the last beat of a framing error, two a cycle on lanes of
       different phase, so that some trial meets the cycle in which the framing outcome is counted. In each trial
       FRAMING_ERRORS and ABORTS together must move by the number of events logged
     - O4, L2, L3, second review case 1, a framing error meeting a receive reset
   * - resets
     - core_rst_n alone with reads outstanding and APB accesses in it, host requests in every cycle from the release,
       core_rst_n while a READ_STRIPE waits with cmd_ready low, core_rst_n while a WRITE_LINE waits with cmd_ready low,
       core_rst_n while an APB access waits for the core, apb_rst_n alone during an access, each rx_rst_nN alone in
       mid-stripe, por_n alone with a WRITE_LINE at the port, and power-up with por_n
     - L2, L3, L4, second review cases 5 and 6
   * - apb
     - Register map, widths, strobes (also on registers with fields in separate bytes), read-only writes, unmapped
       offsets, IRQ_TEST, PSLVERR during a core reset. A cursor rewritten while the engine walks its region (the new
       offset must come next), a walk over disabled regions only, REGION_RANGE rewritten during the walk (with SETTLE
       at 120, so that slots are free when the next stripe is taken), and a map entry rewritten by APB while the engine
       sets a lost bit in it, at eight different delays (neither update may be lost). In the patched bench the region
       pass phase follows (release 1.1): three regions of eight stripes with a disabled one among them, walked twice
       with REGION_PASSES read during the walk, REGION_PASS against IRQ_ENABLE, byte strobes and ras_irq,
       REGION_PASSES cleared by a write, a range of one region walked three times, two regions wrapping in successive
       stripes of the walk, and a core reset after them. Then a cursor written above REGION_SIZE and one left above it
       by lowering REGION_SIZE, a last offset read again after a framing error, and the region pass trials below
     - APB against the engine on one SRAM entry, and the meeting cases of the region pass fields
   * - compare
     - Three phases of ten stripes with upsets: a drifted line beside a second drifted line, a rebuilt line beside a
       drifted one, two drifted lines of one stripe both upset, and parity mismatches between them, so that the
       COMPARE_MISMATCH events meet the DRIFT_REWRITE, REBUILT and PARITY_MISMATCH events of the same and of the
       neighbouring stripes at the log. Then two fresh regions of eight stripes walked three times, with upsets in the
       second and third pass, and the pass field of every event checked
     - COMPARE_MISMATCH path, pass field of the log
   * - drains
     - rx_rst_n1 alone, with channel 1 the latest channel, falling as it drives beat 39 or 38 of a clean stripe (which
       would be judged at once if its last beats were taken) or beat 21 or 6 of a stripe with a line at DRIFT. Then
       batches of reads with a correctable codeword B on every lane, the last of them followed at once by beats that
       no read asked for, so that the drain flushes the corrector while it still holds codewords of the batch and one
       cycle after the last read's syndromes arrive. Each stripe read again must come out right. READ_TIMEOUT is 512
       here. Last, a READ_STRIPE held at the port with cmd_ready low while a receive reset starts a drain, and taken
       READ_TIMEOUT + 300 cycles or more later (READ_TIMEOUT 400, DRIFT 1, a corrected line in every stripe). The next
       READ_STRIPE must come READ_TIMEOUT or more after it, its data must be dropped and its stripe read again, and
       every stripe must be written with its own data
     - Reset rules of a receive reset, corrector flush, a read taken as a drain's wait ends
   * - backlog
     - Two stripes in three with a codeword of 8 errors in 8 different beats, on lane 2 in the first and on lane 3 in
       the second, at full media rate with a 60 ns round trip and DRIFT at 0, so that no WRITE_LINE holds a slot. The
       corrector then hardly rests. Each corrected stripe's residue check takes every free cycle of both accumulators
       for about 80 cycles, and it starts as the next codeword's patches reach accumulator 23, so that they are still
       queued when the codeword after that comes. Only accumulator 23's ready then holds the corrector back. Every
       stripe must come out corrected, with no event
     - Accumulator 23's patch queue showing no room while a lane 2 or 3 patch waits

``make bench`` builds the bench as signoff does, under ``build/bench/``, and runs every entry. ``make bench-one
TEST=name [SEED=n]`` builds and runs one. ``+trace`` prints every command beat, hold answer, reset, APB cycle and log
event, and ``+stall=``, ``+gap=`` and ``+host=`` override a run's cmd_ready stalls, receive gaps and host request rate
(in percent) for a diagnosis.

Region pass trials
------------------

The interface note gives the outcome wherever a wrap meets an APB request, but the bench cannot see the cycle of a
wrap. The region pass phase therefore moves the wrap against the request one core cycle at a time. The requests are a
write of REGION_PASSES, a write of one to REGION_PASS, CTRL.INIT and a cursor write that disables the region.

- In each trial every region from FIRST up to the one that wraps is disabled, and the cursor of that last region
  stands on offset 63 of 64. PATROL_EN starts the walk, which reads one cursor per core cycle, so each region added
  in front delays the wrap by one cycle. The request under test is the next APB write.
- SETTLE is 256 during the trials. PATROL_EN is cleared while SETTLE still holds the stripe, so the walk takes no
  other stripe and, having wrapped the last region of the range, stands at FIRST again. After a trial without a wrap,
  FIRST is walked alone once to put it back there.
- At the 941 ps core period apb_clk and core_clk return to one phase every 941 APB cycles. Each trial starts its
  first write at that phase, so each APB write reaches the core in the same cycle of every trial.
- For each request a search finds the distance from FIRST at which the outcome changes.

A write of REGION_PASSES keeps the wrap only from the distance at which the wrap comes after it. The trial one step
earlier then has the wrap and the write in one cycle, so REGION_PASS written with one must stay set there and be
cleared one step earlier still. For CTRL.INIT and the cursor write that disables the region, every trial must show
the wrap in REGION_PASSES and REGION_PASS exactly when its stripe is read, and the cursor as INIT or software left it.
The steps just before each change have the request landing while the cursor is in the walk's pipeline.

Lock model counterexamples
--------------------------

The Pawnee-RAS lock models note gives two counterexamples of the lock as the plan first stated it. The hostwrite run
drives each from the ports after its random phases, with the random requests paused.

- Counterexample 1, held requests starving a rebuild commit. For two stripes of the rebuild region with a lost line and
  a drifted line, the host path requests the stripe in every cycle, as two held writes retrying in alternate cycles,
  from before its READ_STRIPE until both of its writes have been taken. Every answer after the read is hold, and both
  WRITE_LINEs must come within 20,000 cycles.
- Counterexample 2, the first write done clearing writing while a second rewrite is on the port. For three patrol
  stripes with drift rewrites of two lines, cmd_ready is held low for 200 cycles on data beat 3 of the first packet and
  8 cycles on its last beat, and the host path requests the stripe in every cycle from the first header until both
  packets have been taken. Every answer must be hold. The engine leaves one idle cycle between two packets, so the
  second header commits in the cycle in which the first packet's write done reaches the lock, which is the second case
  of the counterexample. Two WRITE_LINEs never sit in the port at once, so its first case cannot be driven from the
  ports and stays with the unit bench of the lock.

A rebuild stripe keeps its lock entry until its last write has been taken, so a go on it in that time fails the run.

Faults planted
--------------

``make bench-faults`` first wraps the real top in a module from ``tests/cases/bench/faults/`` (the top is renamed in a
copy under ``build/``). It then plants each substitution listed in ``tests/cases/bench/faults/substitutions.txt`` in a
copy of one RTL file. The named run must fail:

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
     - WRITE_LINE of stripe 01000001 line 2 carries data that is not the line's true codeword
   * - hold_blocks_commit: a held request blocks a commit (counterexample 1)
     - hostwrite
     - host request of cycle 2380 answered go for stripe 0b000001, which is under rebuild and waits for its writes
   * - done_wins_over_commit: a write done and a commit of one slot in one cycle clear writing (counterexample 2)
     - hostwrite
     - host request of cycle 45159 answered go while the WRITE_LINE of stripe 0a000099 first offered in cycle 45160
       was under way
   * - acc23_ready_held: accumulator 23's registered patch ready held at 1 (the mutant of pawnee_ras.sv:375)
     - backlog
     - PARITY_MISMATCH event of stripe 16000009 (slot 5), whose lane 2 codeword the bench predicts corrected

The lock model's own fault for counterexample 2 (writing as one bit, with a commit and a write done of one cycle
leaving it set) is not seen at the top, because of the idle cycle between packets.

Reach probes
------------

A run can pass without ever reaching the state it was written for, and the bench cannot see that state at the ports.
``make bench-reach`` therefore builds the bench again under ``build/bench/``, with a probe from
``tests/cases/bench/reach/`` bound into the design, and runs the named run on seed 1 (``SEED=n`` for another). The run
must pass, and the probe's ``REACH`` line must count at least one cycle. A missing line fails as well. No probe is part
of the signoff bench.

.. list-table::
   :header-rows: 1

   * - Probe
     - Run
     - Counts
   * - acc23_held
     - backlog
     - Cycles in which the corrector offers a patch for lane 2 or 3 whose codeword buffer shows room while accumulator
       23's registered ready is low, so that the ready alone holds the patch back. It also gives the deepest queue.

The probe was seen to fail on a run that does not reach the state: ``make bench-reach BENCH_REACH=acc23_held:workload``
ends with ``MISSED acc23_held in run workload: REACH acc23_held 0 cycles, queue at most 0 deep``.

Results
-------

The last phases of the rebuild, retire, hostwrite, recovery and drains runs were added on the RTL of 1443b90. Each
fails there on seed 1, and passes on a copy of the RTL with the repair of its own fault:

.. list-table::
   :header-rows: 1

   * - Run
     - Seen on 1443b90
   * - rebuild
     - ``rebuild stripe 97000005 still waits for its writes (lines 00000010) 1221 cycles after its last beat, beyond
       H = 1220 with N at its largest (10)``
   * - retire
     - ``RETIRE_OVERFLOWS reads 0 after 8 stripes with two lines due for retirement in one check, expected 8``
   * - hostwrite
     - ``retirement copy of stripe fb000000 to spare 531, expected SPARE_NEXT 530, which only the copies written
       advance``
   * - recovery
     - ``FRAMING_ERRORS moved by 1 and ABORTS by 4 while 6 events were logged, with a receive reset 172 cycles after
       the last beat of framing error 17000035``
   * - drains
     - ``READ_STRIPE of 150000f3 offered in cycle 27398, 20 cycles after the READ_STRIPE taken in cycle 27378 during a
       drain``

The hostwrite run's last phase, a read again after another slot recorded a retirement of its stripe, was added on
the RTL of release 1.1's layout (e88bba9). On a copy of that RTL it fails on seeds 1 to 3 with ``READ_STRIPE of
fa000000 names spare valid 0 line 0 spare 0, expected line 0 spare 900``, and with the repair of 1d1041a it passes on
the same seeds. The bench runs at the default CHIEN_PAR only.

With the repairs the twelve runs simulate 664 us, against 617 us before. ``make bench`` gave 35.9 to 43.2 s for the
runs together before the phases and 41.3 s after, on a machine shared with a layout run, so the figures move by
several seconds from one build to the next. Gate-level runs and the signoff checks were not run with the phases.

The eight fixed patterns at the end of the correct run were added on the RTL of release 1.0, after the backlog run.
All twelve runs pass on seeds 1 to 4, and on seed 1 the correct run simulates 83 us instead of 78 us. With the mutant
of bch_berlekamp.sv:126 written into a copy of the RTL (window entry 6 also loaded in the discrepancy cycle), the
correct run fails on each of seeds 1 to 8. Seeds 1, 2 and 4 fail among the random codewords as before, and the other
five on the first fixed pattern that the walk reaches::

    BENCH FAIL unexpected log event: kind 2 line 0 count 0 stripe 0100001e slot 4 pass 2

In a scratch copy of the bench that runs the phase alone, right after power-up, the mutant fails on the first pattern
on each of seeds 1 to 8 as well.

With the patterns, ``signoff run --only design,bench`` passes all twelve runs with 16.6 s of simulation together, and
``--only coverage,mutants -j 4`` gives the figures of the table below again: 27 of 30 and 17 of 20 caught, lines 99.3%
(1,908 of 1,922) and branches 97.6% (872 of 893). The mutants check took 383 s.

The backlog run was added on the RTL of release 1.0, which is unchanged since cc45279. All twelve runs pass on seeds 1
to 4. The run simulates about 4 us (35 reads) and takes 0.1 to 0.2 s. Its probe counts 37 held cycles on seed 1 and 26
to 49 on seeds 1 to 16, with the queue at most 9 of its 10 entries deep. With the mutant planted in a copy of the RTL
the run fails on each of seeds 1 to 16, and the probe finds the queue written 13 or 14 deep, so that queued patches
are overwritten before the accumulator applies them. The signoff bench check of the planted copy fails in this run
alone.

Most stimulus that we tried first never filled the queue. Random error positions give five to eight patches a codeword,
which the queue absorbs. With a corrected stripe in every stripe the corrector falls behind the media and slots wait for
verdicts, so that the stream was busy in about 46% of the cycles, against about 65% in the backlog run. With one
corrected stripe in two the corrector rested for about 30 to 45 cycles after every second codeword. Drift rewrites at
DRIFT 4 or 8 thinned the stream to 59% and spread the codewords out as well. In each case the free cycles drained the
queue before the next codeword came. The run also needs its short round trip: with the same stripes at 100 or 140 ns
the probe counted no cycle on any of seeds 1 to 8, because each slot is then held longer and the stream thins out.

The release 1.1 sources were checked by ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on 62987c4,
beside a layout run:

.. list-table:: Sign-off checks on the sources of release 1.1
   :header-rows: 1

   * - Check
     - Result
     - Wall time
   * - bench
     - 12 of 12 runs pass, 43.6 s of simulation together (the check notes that over 40 s slows gatesim and mutants)
     - 147 s
   * - mutants, all modules
     - 28 of 30 caught (93.3%, bar 85%), one more set aside by rule
     - 788 s with ``-j 4``
   * - mutants, control logic
     - 16 of 20 caught (80%, bar 70%)
     -
   * - coverage
     - lines 99.3%, branches 97.8%
     - 151 s

The figures below are from one ``signoff run --only bench,coverage,mutants -j 4``. The gatesim check, run alone on the
synthesized and final netlists of release 1.0, passes all twelve runs from three random starts and from all ones (24 of
24 items, 373 s).

.. list-table:: Sign-off checks with the backlog run, on the RTL of release 1.0
   :header-rows: 1

   * - Check
     - Result
     - Wall time
   * - bench
     - 12 of 12 runs pass, 13.1 s of simulation together
     - 48 s
   * - mutants, all modules
     - 27 of 30 caught (90%, bar 85%), one more set aside by rule. The release caught 26 of 30
     - 333 s with ``-j 4``
   * - mutants, control logic
     - 17 of 20 caught (85%, bar 70%), as at the release
     -
   * - coverage
     - lines 99.3% (1,908 of 1,922), branches 97.6% (872 of 893), as at the release
     - 56 s

The region pass bench was run through signoff with the ECO configuration of f5b9838, on copies of release 1.0's
sources that its patches changed. The design check passes with its twelve runs,
and all twelve runs pass on seeds 1 to 4. The apb run now simulates 178 us instead of 30 us and takes about 5 s, and
rtl_simulation_s is 17.5 s. The trials find the same steps on every seed, give or take one for the phase of apb_clk
(one step later on seeds 2 to 4):

.. list-table:: Region pass trials on seed 1
   :header-rows: 1

   * - Request after PATROL_EN
     - Outcome changes at
     - Seen
   * - Write of REGION_PASSES
     - distance 32
     - Counter keeps the wrap from 32 on. At 31 the wrap and the write meet in one cycle and the counter reads 0
   * - Write of one to REGION_PASS
     - distance 31
     - Bit stays set at 31, where the wrap meets the write, and is cleared at 30
   * - CTRL.INIT
     - distance 37
     - Wrap counted and its stripe read up to 36, none from 37. At 34 to 36 the write-back came with INIT already
       requested
   * - Cursor write that disables the region
     - distance 36
     - Wrap counted and its stripe read up to 35, none from 36. At 33 to 35 the cursor write waited for the
       write-back, and the cursor then held the value that software wrote

The cycles in the last column were read from the engine's signals in a scratch build that printed them, since the
bench cannot see them. On the patched copies the runs cover 99.3% of the lines (1,910 of 1,924) and 97.7% of the
branches (874 of 895). The mutants check draws the same mutants as on release 1.0, none of them in the new logic, and
gives the same verdicts, 27 of 30 and 17 of 20 caught (367 s with ``-j 4``). Before the backlog run and the fixed
patterns the patched bench caught 26 of 30 and 16 of 20, with pawnee_ras.sv:375 and bch_berlekamp.sv:126 surviving. It
reads and clears one more counter at each check, which shifts the random draws of every run, so that its random
codewords met none that the second mutant breaks on seeds 1 to 8. The fixed patterns of the correct run now catch it on
each of them.

The compare and drains runs were added on the RTL of bd41e51, which was unchanged since af38c7e. The drains run and
the nine earlier runs passed on seeds 1 to 4. The last phase of the compare run failed on every seed, because a
COMPARE_MISMATCH event of a stripe read in the second pass carried pass 0 in its log entry, where the DRIFT_REWRITE
events of the same stripe carried pass 1::

    BENCH FAIL log event kind 8 line 2 stripe 12000001 slot 0 carries pass 0, but its stripe was read in pass 1

The error log wrote a zero there because the rewrite unit had no pass to give. f0fea27 sends each rewrite job's pass
from the scrub controller with the job, and the log stores it. The error log's unit bench had expected the zero and
now expects the pass. With that change all eleven runs pass on seeds 1 to 4. Measured one at a time on seed 1 the new
runs take 1.5 to 2.4 s (compare) and 1.1 to 1.4 s (drains), with the machine shared. The sign-off figures with both
runs are in the release record (runs/release_1_0.rst).

Before these runs the same draw caught 26 of 30 and 17 of 20, and coverage was 98.0% of lines and 96.4% of branches.

On the committed RTL and bench of b09e721 all nine runs pass on seeds 1 to 4. The signoff bench check builds in about
45 s and runs the nine entries in 21.6 s together (rtl_simulation_s), well inside the 40 s limit. Measured one at a time
on seed 1 the runs take: workload 0.8 s, correct 4.9 s, rebuild 1.9 s, zeros 1.0 s, retire 1.7 s, hostwrite 5.4 s,
recovery 2.0 s, resets 4.0 s and apb 1.4 s. ``FIGURE stripe_ns`` is 49.96, with the receive clocks at 1,247 to 1,249 ps.
The bench check also passes on 770ac73, the newest commit when this note was written.

.. list-table:: Sign-off checks of b09e721
   :header-rows: 1

   * - Check
     - Result
     - Wall time
   * - bench
     - 9 of 9 runs pass
     - 66 s
   * - mutants, all modules
     - 27 of 30 caught (90%, bar 85%), one more set aside by rule
     - 844 s with ``-j 4``, 14 minutes with the bench
   * - mutants, control logic
     - 16 of 20 caught (80%, bar 70%)
     -
   * - coverage
     - lines 98.0% (1,873 of 1,911), branches 96.4% (855 of 887)
     - 62 s

The mutants check draws again when an expression's text changes, so the figures hold for b09e721. The first draw, with
the bench of 765b38b, caught 21 of 30 and 13 of 20 in 1,187 s.

Mutants
-------

Each survivor of the first draws was read at its line to see what it changes at the ports, and a check was added from
the interface note. The checks that caught them are in the runs above: each lane as the latest channel (a read enable
of the deskew that ignored lane 3), a log event read twice (a log memory written on every access), beats that no read
asked for (the unexpected-beat fault), a wrapping range with a disabled region (the wrapped range compare), REGION_RANGE
rewritten during the walk (the walk's restart at FIRST), lanes 2 and 3 correcting together at every place of the
corrector's queue (one place of its ordering), rebuild patches meeting corrector patches at one lane (a lane's ready
taken from the other half of the strip), a walk over disabled regions (the park condition), and a lost codeword followed
in its slot by a correctable one (a stale verdict). The verdict mutant of rebuild_unit.sv:185 that survived on
b09e721 is caught by the hostwrite run in the current draw. Three survivors were then taken up with the compare and
drains runs. These seven survived the draw of bd41e51, with both new runs (the pass field left unchecked in that draw),
and the same seven survived on the released RTL (error_log.sv:115 is line 118 there). The backlog run, added after the
release, catches the third, and the hold bound phase of the rebuild run catches the first. In the draw of the release
1.1 sources (62987c4) six survive: the five that stay below, and scrub_controller.sv:1331, which is new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change at the ports, and why no test reaches it (or the run that catches it)
   * - rebuild_unit.sv:385 (349 on release 1.0), bit 1 of in_flight's next value inverted
     - Caught by the rebuild run, also in the release 1.1 draw. The inversion acts in every cycle, so the count reads its true value and that value
       plus 2 in alternate cycles, and a rebuild sends its residue reads in every other cycle only. The first stripe
       of the hold bound phase is then held 246 to 273 cycles, against H = 220 with N = 0
   * - reset_sync.sv:11, u_rx_reset1.stage2 not reset
     - Channel 1's logic enters reset one rx_clk edge late, and may write one more beat at that edge. That beat and the
       reset state reach the core side of the buffer through equal two-flop synchronizers in the same core cycle, so
       the deskew never takes it. The drain then starts one rx_clk period later, which the specification does not fix.
       The drains run passes with the mutant applied by hand. Equivalent at the ports
   * - pawnee_ras.sv:375, accumulator 23's registered patch ready held at 1
     - Caught by the backlog run. The ready matters only when that patch queue has no room as a corrector patch for
       lane 2 or 3 comes, which no earlier run reached. With the ready ignored the queue is overwritten, and a
       corrected stripe ends as a PARITY_MISMATCH
   * - sram_accumulator.sv:12, read enable of u_acc01 stuck at 1
     - The register file reads in every cycle, and the design uses its data only in the cycle after a read. The rule
       that sets such mutants aside did not finish on this design
   * - apb_bridge.sv:207, held request copied in every other cycle
     - Only a launch loads the held request, and a launch waits for the acknowledge of the access before it. The APB
       reset stays out of launch and reaches every APB flop at the same edge, so the toggle and all 49 held bits move
       together even when it falls in the launch cycle (the reset race check, launch case). The request is therefore
       stable from its toggle to the acknowledge, and the extra copies load the values that req_* already hold.
       Equivalent at the ports
   * - scrub_controller.sv:1331, st_spare of every slot cleared while the core is in reset
     - st_spare has no reset. A slot leaves reset free, and it loads st_spare at its map lookup, or from the map entry
       that an outcome of its stripe writes, before a READ_STRIPE or a job reads it. The cleared value is therefore never used.
       Equivalent at the ports by this reading. The check's proof did not decide it in its time
   * - error_log.sv:118, arbiter always prefers the rewrite input
     - Changes only which of a scrub controller event and a COMPARE_MISMATCH that wait together is stored first (or
       which is dropped when one place is left), and only right after a COMPARE_MISMATCH was stored. The interface note
       leaves that order free, so the compare run matches events in any order. Equivalent at the ports, since the
       interface note says so
   * - bch_corrector.sv:74, a codeword offered in the flush cycle is taken
     - Equivalent. The taken codeword only writes its syndrome store entry, because the flush clears the push of that
       cycle, the queue and the decoder, and the entry is written again before it is next queued. The drains run's
       receive resets and unrequested beats meet a syndrome result one cycle before the flush at best, because both
       stop the receive words a cycle or more before their flush. The run passes with the mutant applied by hand

The control mutant bch_berlekamp.sv:126 is caught in that draw, but only by chance. It loads window entry 6, which
holds S(2r-5) in iteration r, in the discrepancy cycle as well, so that the entry takes S(2r-3) a cycle early and hands
it on to entry 8 at the update. Entry 8 meets the locator's degree 8 term, which is nonzero before the last iteration
only when the discrepancy of the sixth iteration is zero. The register length then stays 5 there and becomes 8 in the
seventh. About one random pattern of 8 errors in a thousand does this (50 of 50,000 drawn with the reference model).
With the mutant the decoder then finds fewer roots than the register length, and the codeword is rebuilt as
uncorrectable. The correct run met such a codeword among its random ones on seeds 1, 2 and 4 of 1 to 8, and the
release 1.1 bench, which draws differently, on none of them.

The correct run therefore ends with eight fixed patterns of that kind, one on each line, at DRIFT = 4. Each codeword
must be corrected, rewritten with its true contents and logged as DRIFT_REWRITE with count 8.
``tests/cases/bench/gen_bench_cases.py`` draws the patterns with the reference model, keeps those whose register length
is 5 after the sixth iteration and 8 after the seventh, and checks that each decodes to exactly its 8 errors
(``--check`` compares the committed file).

Each new check was seen to fail on a fault planted by hand in a scratch copy of the RTL:

- The written line despite a failed compare (rewrite_unit.sv, packet_start without the mismatch term): the compare run
  fails with a WRITE_LINE that is not the line's true codeword.
- A corrector flush that leaves its queue (bch_corrector.sv, write_slot, read_slot and waiting not cleared by flush):
  the drains run fails with a PARITY_MISMATCH event of a stripe read again after the drain.
- Channel 1's reset reaching its logic nine rx_clk edges late: the drains run fails with a stripe cut by the receive
  reset that is not read again. A reset one, three or five edges late passes, because the drain still aborts the
  stripe before the engine judges it.
- The mutant of rebuild_unit.sv:349, written into a copy of the rebuild unit with the round-robin slot pick: the
  rebuild run fails on seeds 1 to 5 with the first stripe of the hold bound phase held beyond H (``rebuild stripe
  97000000 held 270 cycles after its last beat, beyond H = 20 + (N + 2) x 100 = 220 with N = 0``). Without the
  mutant the same copy passes on seeds 1 to 5, every stripe 18 cycles or more inside its own H.
- A dropped retirement copy that leaves its map entry: with the two steps of the hostwrite run's last phase in the
  other order, the RTL of 1443b90 fails with ``stripe fb000000 has map entry fd80000000000000 after its only
  retirement was discarded``.

The region pass checks were seen to fail in the same way, each on a copy of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Seen
   * - A wrap wins over a write of its counter in the same cycle (apb_regs.sv)
     - apb
     - REGION_PASS cleared at distance 30, one step before REGION_PASSES keeps the wrap
   * - A write of one clears an IRQ_STATUS bit that is set in the same cycle (apb_regs.sv)
     - apb
     - REGION_PASS cleared at distance 31, one step before REGION_PASSES keeps the wrap
   * - REGION_PASSES and EVENTS_DROPPED swapped (apb_regs.sv)
     - apb, retire
     - REGION_PASSES reads 0 while the walk runs, expected 3 to 3. Counter at 074 reads 9, expected 0
   * - The walk runs while INIT is requested or running (scrub_controller.sv)
     - apb
     - The scrub controller's assertion that a write-back never meets INIT's write fails
   * - A cursor wraps only when offset + 1 equals REGION_SIZE (scrub_controller.sv)
     - apb
     - READ_STRIPE of stripe 3f000015, which is outside the programmed walk
   * - A READ_STRIPE of a last offset read again after a framing error also counts (scrub_controller.sv)
     - apb
     - Register 078 reads 00000002, expected 00000001

Coverage
--------

With the compare and drains runs the eleven runs covered 99.3% of the lines and 97.6% of the branches, with no
exclusion, on a scratch bench that left the pass field unchecked before f0fea27. The figures on the released RTL are
in the release record. On b09e721 the nine runs covered 98.0% and 96.4%, and the COMPARE_MISMATCH path (the
rewrite unit's event state, the error log's rewrite input, the scrub controller's mismatch result) was the largest gap.
The areas left are:

- Back-pressure and retirement corners of the scrub controller's outcome handler: an event or a write job not taken at
  once, a map grant that waits, a map write that finds the retirement no longer possible, a retirement copy whose
  compare fails, and the default state. The compare run plants no upset in a retirement copy, because the interface
  note does not say whether such a copy still takes a spare index.
- The rewrite unit's COMPARE_MISMATCH event waiting for the log, which would need a second mismatch while the first
  still waits.
- Receive recovery: a first-beat mismatch (each channel counts its own beats, so no planted fault makes the marks
  disagree), the flush handshake waiting for a late acknowledge, and the 16-bit timeout counters saturating.
- The carry into the upper half of a counter, which needs 65,536 events.
- An abort that reaches the rebuild unit while a residue read is in flight.

Limits
------

- The bench cannot see when the engine allocates or frees a lock entry. It requires hold on a rebuild stripe from its
  READ_STRIPE until its last expected write, and counts an overwrite as certain only between a READ_STRIPE and its
  last data beat. A go counts as possibly overwriting a stripe if it was compared after the READ_STRIPE six reads
  before the stripe's last one showed, because the lock holds six entries. This rests on reads being offered in the
  order in which they are allocated, which the interface note does not state.
- The interface note says that the hold port answers from the fifth core cycle after core_rst_n is released, the cycle
  in which the pin rises counting as the first. The bench changes its pins between clock edges, so a request four
  cycles after that cycle must be answered. The note does not say whether a request in the cycle after the last beat
  of a packet that outlived a core reset is answered, so that request may go either way.
- With every region of the range disabled the bench requires STATUS to show IDLE. The interface note defines IDLE as no
  slot busy, and no slot can hold a stripe then.
- REGION_RANGE rewritten during the walk allows seven reads of the old range afterwards. The interface note does not
  bound how many stripes the engine may still hold.
- Outcomes with one lost codeword and another line that is wrong but valid are not planted: parity cannot tell them
  apart, and the rebuild would write a wrong codeword that passes the compare.
- The interface note does not say which outcomes STRIPES_CHECKED and CODEWORDS_CORRECTED count. The bench counts every
  reported outcome except a framing error, and the corrected codewords of clean, corrected and rebuilt stripes. Runs
  with other outcomes leave those counters out.
- A COMPARE_MISMATCH needs a fault inside the block. The compare run plants it in the SRAM model, so a fault in the
  codeword buffer's own logic or in the readout path is not planted.
- The interface note leaves free the order of a COMPARE_MISMATCH event against a scrub controller event that waits
  with it, so the bench matches the events of the log in any order.
- The interface note does not say whether a drift rewrite whose compare fails is still logged as DRIFT_REWRITE and
  counted in DRIFT_REWRITES. The engine logs and counts it. The compare run allows that event to be absent and leaves
  DRIFT_REWRITES out.
- The interface note names no counter and no interrupt bit for RX_FAULT. The engine counts each receive fault in
  FRAMING_ERRORS and sets IRQ_STATUS FRAMING_ERROR. The recovery run's framing trials require that count, and
  otherwise the drains and recovery runs leave both out.
- The framing trials meet the cycle in which a framing outcome is counted only at CHIEN_PAR = 8, the value that the
  bench builds, where it lay 170 to 174 cycles after the last beat on seeds 1 to 8. The bench cannot see whether a
  trial met it, so a change of the corrector's latency can leave the trials passing without meeting it. At
  CHIEN_PAR = 32 the cycle lies near 54 cycles and is not tried.
- The hold bound is checked only for stripes that are only rebuilt, with nothing in the corrector and cmd_ready high.
  A stripe's hold is taken to end at its last WRITE_LINE or at its latest hold answer,
  whichever is later. Held requests are retried at random, every few cycles, so a hold that outlasts the last write
  by less than that may go unseen.
- READ_STRIPEs that wait behind a WRITE_LINE held across a drain are not driven. The bench cannot tell a READ_STRIPE
  that waited in the port through the drain from one issued during it.
- The interface note does not say which of two lines due in one check is retired, nor whether a discarded outcome
  logs its RETIRED or REBUILT event or counts in STRIPES_CHECKED or REBUILDS. The bench accepts either line and
  either way.
- The interface note does not say when the engine lets go of a patrol stripe after its last write. The hostwrite run's
  go in the cycle after a retirement copy's last beat is driven at that one distance, and it relies on the stripe
  still being held then. If the engine lets go earlier, no read again comes and the run fails as a bench error, so the
  case cannot pass without being reached.
- The hostwrite run fails on seeds 4 and 5 when its random phases end (``1 WRITE_LINEs that outcomes call for never
  came``). On seed 4 a second go for stripe 0a00004a came while its read again waited at the port behind a
  WRITE_LINE, so the engine discarded that read for the pass (OVERWRITE_SKIP), but the bench still expects the read's
  drift rewrite. The bench does not model a second go before the read again is taken. Seeds 1 to 3 pass.
- Only the compare run checks the pass field of the log, where each stripe is read once a pass.
- No drain from the ports flushes the corrector in the cycle in which a syndrome result arrives (see the mutants).
- After a missing beat the line it falls in may be rebuilt and written, because the engine cannot tell the loss from
  an uncorrectable codeword. The bench then checks only that the written data is the line's true codeword.
- The backlog run fills accumulator 23's queue only with its 60 ns round trip, at CHIEN_PAR = 8 and with the present
  queue depth and residue check. A change to any of them can leave the run passing without reaching that state, so
  ``make bench-reach`` must be run again after one.
- Signoff runs each entry on seed 1 only. Other seeds are run by hand with ``make bench-one TEST=name SEED=n``.
- The region pass trials rest on two things that the bench cannot see: the walk reads one cursor per core cycle, as
  the interface note now states, and an APB write started at one phase of apb_clk against core_clk reaches the core
  in the same cycle of every trial. The same-cycle case is the step at which the counter drops the wrap and the bit
  keeps it. If a step moved the wrap by more than a cycle, that check would fail on a correct design.
- Outside the region pass phase REGION_PASSES and REGION_PASS are predicted only where the walk is strict. The
  hostwrite, resets and drains runs, the apb run before that phase and the recovery run after its first phase leave both
  out once they read a region's last offset.
- Like the other counters, REGION_PASSES never carries into its upper half, which needs 65,536 wraps.
- The interface note does not say whether the walk reads the stripe at a cursor offset at or above REGION_SIZE before
  the cursor wraps. The engine reads it, as it does at any offset that it takes, and the region pass phase requires that
  read. Elsewhere a READ_STRIPE at such an offset is outside the walk.
- A stripe read again is checked not to count only after a framing error. Drains after a receive fault and reads again
  after a host write leave REGION_PASSES out.
- The unit benches under ``tests/units`` stay on the released RTL. The patches do not change them, and they are not run
  on the patched copies.
- Gate-level runs (the gatesim check) were not run for this note, nor for the compare and drains runs.
