Pawnee-RAS specification
========================

Pawnee-RAS is the media RAS engine of the persistent-memory module controller. One engine serves four media channels.
It patrol-reads stripes, checks every codeword with a BCH syndrome, corrects the codewords that fail, rewrites lines
whose cells have drifted, rebuilds a lost codeword from the stripe's XOR parity and retires lines that keep failing.
We harden it as one flat block, ``pawnee_ras``, in ASAP7 at 1.0625 GHz (941.18 ps) at the slow corner (SS, 0.63 V,
100 C). What the ports and registers show is specified in the Pawnee-RAS interface note. This note gives the inside of
the block, its sizes and margins, the floorplan and the clocking.

We keep one level. A flat run to GDS fits in a working day at the block's size, and a flat layout lets each receive
clock tree stay inside its channel's fence. There are no hardened partitions, so no flat-timing merge is needed and
the IR-drop limit is not shared between levels.

Size
----

The requirements estimate about 50,000 placed cells. The block is larger, because the estimate left out the
corrector's syndrome store, counted held registers without the multiplexer that ASAP7 needs in place of an enable flop,
and had no patch queues. We plan on the synthesized size at CHIEN_PAR = 8, its smallest value, and do not pad or cut
the design to meet the estimate. The synthesized counts are from the netlist of the RTL at af38c7e (standard cells,
without the ten SRAMs), and the first estimates from the first synthesis record.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized
     - Main cause of the difference
   * - bch_corrector (with Berlekamp-Massey and Chien search)
     - 9,000
     - 22,249
     - The 48-entry syndrome store (3,840 flops and a 48-way read multiplexer) and its per-entry clock gates
   * - scrub_controller
     - 3,700
     - 10,303
     - Slot tables and held registers, each bit a flop and a multiplexer
   * - apb_regs
     - 3,000
     - 5,974
     - Held registers, as above
   * - rebuild_unit
     - 1,200
     - 4,269
     - Not broken down further
   * - rx_channel (four)
     - 5,600
     - 12,680
     - Each lane's 16 x 33 elastic buffer of held registers
   * - rewrite_unit (with the encoder)
     - 4,200
     - 4,944
     - Close to the estimate
   * - syndrome_unit (four)
     - 8,000
     - 5,196
     - Smaller than estimated
   * - patch_queue (six)
     - none
     - 9,144
     - Not in the estimate, ten entries each with their own clock gates
   * - stripe_lock
     - 1,000
     - 1,226
     - Close to the estimate
   * - Top and small modules (codeword buffers, accumulators, deskew, error log)
     - 2,300 (the remainder of the plan's total)
     - 6,622
     - Not broken down further
   * - Whole block
     - 38,000 (requirements: about 50,000)
     - 82,609
     -

The layout adds the clock trees, hold buffers and timing repair on top: 85,159 standard cells on the third routed
layout. The reductions that would bring the block nearer the estimate are architectural (recomputing syndromes from
the codeword buffer instead of storing them, about 6,000 cells, and shallower patch queues, about 1,500) and are not
planned for this version.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Function
   * - rx_channel
     - u_rx0 to u_rx3
     - rx_clkN, core_clk
     - Pin register, beat counter that marks each stripe's first beat, 16 x 33 elastic buffer with Gray pointers and
       both pointer synchronizers, flush handshake
   * - rx_deskew
     - u_deskew
     - core_clk
     - Pops all four buffers together once all hold data and their first-beat marks agree, registers the aligned word
   * - syndrome_unit
     - u_synd0 to u_synd3
     - core_clk
     - Odd syndromes S1 to S15 of one lane, 32 bits a beat
   * - codeword_buffer
     - u_cwbuf0 to u_cwbuf3
     - core_clk
     - One 256 x 32 SRAM: receive writes, patch read-modify-writes with landing markers, readout
   * - stripe_accumulator
     - u_acc01, u_acc23
     - core_clk
     - One 128 x 64 1R1W SRAM: read-XOR-write of a lane pair, fold, patches, residue readout
   * - bch_corrector
     - u_corrector
     - core_clk (gated)
     - Syndrome store, inversionless Berlekamp-Massey, Chien search at CHIEN_PAR positions a cycle, patches
   * - rebuild_unit
     - u_rebuild
     - core_clk
     - Per-slot line states, residue check, outcome, rebuild by residue patches
   * - rewrite_unit
     - u_rewrite
     - core_clk (gated)
     - Codeword readout, re-encode and parity compare, six-beat WRITE_LINE packet buffer
   * - scrub_controller
     - u_scrub
     - core_clk
     - Region walk, retirement map, slots, read issue and timeout, drain, outcome handling, command port
   * - stripe_lock
     - u_lock
     - core_clk
     - Six lock entries, the one-cycle host-write check and the commit check
   * - error_log
     - u_log
     - core_clk
     - Circular event log in the 64 x 28 SRAM
   * - apb_regs
     - u_apb
     - apb_clk, core_clk (gated)
     - APB4 slave, request and acknowledge bridge, registers, counters, interrupt

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_*``, ``clock_gate``, ``sync_bit``, ``reset_sync``).

Data flow of a clean stripe
---------------------------

1. The scrub controller reserves a free slot, reads the next region's cursor and writes offset + 1 back at once. It
   looks the stripe up in both retirement-map ways, allocates the slot's lock entry, waits SETTLE cycles and offers
   one READ_STRIPE. The slot keeps the stripe address and the lookup result.
2. The media returns 40 beats on each channel, codeword A then codeword B, in issue order.
3. Each channel registers the beat at the pin, marks beat 0 of the stripe and writes the beat into its elastic buffer.
4. The deskew stage pops the four buffers together and loads the aligned word. The scrub controller tags it with the
   slot at the head of its read queue and the beat number. Lane N goes to syndrome unit N and codeword buffer N,
   lanes 0 and 1 to accumulator 01, lanes 2 and 3 to accumulator 23.
5. For beats 0 to 19 each accumulator writes its lane pair to entry 20 x slot + beat. For beats 20 to 39 it reads the
   entry, XORs the lane pair in and writes it back. The slot therefore needs no clear.
6. Each accumulator folds the value written for beats 20 to 39 to 32 bits. The rebuild unit XORs the two folds one
   stage later, which gives the residue word of that beat, and tests it for zero.
7. The stripe is clean when all eight syndromes and all 20 residue words are zero. The slot and its lock entry are
   then freed.

Correction and outcomes
-----------------------

A codeword with nonzero syndromes is stored in the corrector by slot and line, unless its line is marked failed.
The corrector takes stored codewords oldest first. It finds the locator by Berlekamp-Massey, evaluates it at
CHIEN_PAR positions a cycle in beat order and records up to eight roots. Only when the root count equals the locator's
degree does it send patches, one 32-bit mask for each beat with errors, to the codeword buffer of the lane and to the
accumulator of the lane pair. Its verdict follows the last patch, and a marker follows the patches through each
queue, so that the rebuild unit knows when every patch of the codeword has landed.

Because the XOR of the eight true codewords is zero, the residue after the patches is the XOR of each still-wrong
codeword with its true value. When exactly one codeword is lost, the rebuild unit applies the 20 residue words as
patches to that line's codeword buffer, which then holds the true codeword. The rewrite unit reads it out like any
other line. The outcomes follow the table in the interface note.

The rebuild unit settles one slot at a time. It picks the ready slots in round-robin order, starting after the slot
it served last, so every other slot is taken at most once before a ready slot. The rewrite unit then takes the
outcomes' line writes in the order the outcomes come, and the slot's lock entry is freed once its last WRITE_LINE has
been taken. A stripe under rebuild is therefore held, after the latest channel's beat 39 of its read, for at most

  H = T_rx + Q x T_cw + (N + 2) x T_s + C

core cycles, where at CHIEN_PAR = 8:

- T_rx = 20 covers the receive latency (9 cycles) and the last beat's syndrome, residue fold and slot state.
- Q is the number of codewords that the corrector takes from that beat until the stripe's own last verdict, its own
  included. The store holds 48 and the lost line is never sent, so Q is at most 47.
- T_cw = 120 is one codeword in the corrector (114 cycles at most on the unit bench) and the landing of its patches
  behind receive writes.
- N is the number of other stripes whose slots are freed between that beat and the stripe's own release. The pick
  takes each other slot at most once before this one, and a slot can be freed once more from its write phase, so N is
  at most 10.
- T_s = max(T_rb, L x T_line) is the longest time that one stripe's outcome keeps the rebuild unit or the rewrite
  unit. T_rb = 100 is one rebuild: 3 cycles of pick and decision, 20 residue words of read, answer and patch at 4
  cycles each, the marker's landing, and the accumulator and buffer cycles that receive traffic takes. A residue check
  is shorter. T_line = 100 is one WRITE_LINE: 20 buffer reads in the cycles that receive writes (40 in every 53) and
  patches leave, the parity compare and six beats. L is the most lines that one of these stripes writes, 1 for a
  rebuilt stripe with no drift and 9 at most (eight lines and a retirement copy).
- C is the number of cycles in which cmd_ready is low in that time.

The two units take outcomes in one order, so each of the N + 1 outcomes costs one T_s, and one more T_s covers the
stripe's own write behind the unit that is slower. With nothing in the corrector and every stripe rebuilt without
drift, H = 20 + (N + 2) x 100 + C, and with six slots in use (N = 5) that is 720 + C cycles, about 680 ns. The
largest value at the shipped configuration (Q = 47, N = 10, L = 9) is 20 + 5,640 + 10,800 = 16,460 cycles + C, about
15.5 us. The 300 ns slot time below is that of a clean stripe.

We removed the plan's miscorrection outcome (second review, case 2). A nonzero residue with nothing lost can come from a
miscorrected codeword, but also from a die that returns all zeros (a valid codeword) or from stale parity, and in
those cases the rule would have overwritten a good line. A nonzero residue with nothing lost is therefore a parity
mismatch and nothing is written.

Every line that is written is encoded again from its 560 data and metadata bits, and the parity is compared with the
stored one. This checks the buffer, the patches and the readout path.

Retirement and spares
---------------------

Retired lines are not skipped (second review, case 4). Retirement copies the line's good data to a spare line and
records the line and the spare in the stripe's map entry. Later reads name the retired line and its spare in the
READ_STRIPE, the media returns the spare's data in the line's place, and the stripe is checked and rebuilt as usual.
A stripe can therefore still be rebuilt after a die failure when it already has a retired line. A map entry has room
for one retired line, so a second retirement in a stripe is an overflow.

Stripe lock and host-write ordering
-----------------------------------

The lock has one entry a slot, {valid, kind, overwritten, writing, stripe}. The host-write request is registered at
the pins at edge R, compared with all six entries during that cycle, and the answer is registered at edge R+1.

- A hit on a rebuild entry, or on any entry whose writing bit is set, answers hold.
- Otherwise a hit on a patrol entry answers go and sets overwritten. The stripe's uncommitted writes are dropped, its
  outcome is discarded, and it is read again once (second review, case 3).
- A rewrite commits in the cycle its header is loaded into the command port. That decision sees the compare of the
  same cycle, so a hit in cycle R blocks a commit in cycle R. From the commit to the acceptance of its last beat,
  writing is set.
- An entry is freed only after the last write of its stripe has been accepted. Every outcome path, aborts included,
  frees its entry.

The protocol was model-checked before its RTL was written. The Pawnee-RAS lock models note gives the models, their
size and what they found.

Receive framing and recovery
----------------------------

The media returns reads in issue order and the data names no stripe, so the engine keeps an in-order queue of slot
numbers and must never lose count. The scheduler may not discard a read (second review, case 1): a read it cannot
serve is returned as all-ones beats, which fail the check on every codeword and make a framing error. READ_TIMEOUT
still catches a read whose data never starts.

A timeout, a receive reset, a buffer overflow, a first-beat mismatch, an unexpected beat or a framing error starts a
drain. Every open slot is aborted, logged and freed with its lock entry. No read is issued, and every receive beat is
dropped, until READ_TIMEOUT has passed since the last accepted read. The four beat counters and elastic buffers are
then cleared together through the flush handshake, and the aborted stripes are issued again from their slot
addresses. A core reset ends in the same drained state.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Tree targets (specification)
     - Plan
   * - core_clk
     - 941.18 ps
     - about 6,000 flops, 10 SRAMs
     - skew 80 ps, insertion 350 ps
     - Pin at the north centre, east-west trunk on M5 and M6, SRAM clock pins hung on the register tree
   * - rx_clk0 to rx_clk3
     - 1,250 ps
     - about 590 flops each
     - skew 30 ps, insertion 120 ps
     - Pin at the centre of its lane's pins, tree inside the channel's fence
   * - apb_clk
     - 5,000 ps
     - about 600 flops
     - none
     - West edge, small tree

We aim for 50 ps and 300 ps on core_clk and for 20 ps and 90 ps on each rx_clk. Clock gates (``clock_gate``, ICGx1)
sit on the corrector, the rewrite unit and the core register file, with scan_en as their test enable. Registers that
hold a value for many cycles are gated per entry instead of taking an enable multiplexer, because ASAP7 has no flop
with an enable: each of the corrector's 48 syndrome entries and 4 feed registers, each patch-queue entry and each
column of the rewrite packet buffer has its own gate. No rx domain is gated.

The core tree is built by the clock tree stage itself, with seven cells from the pin to every register: an H-tree of
four levels along a spine at y = 32 um, taps in each eighth of the strip, branch buffers, and at the bottom a clock
gate or a leaf buffer over at most 16 registers within 40 um. Every clock gate is split into copies that each clock
such a group, so that a gate stands where a leaf buffer would. Every cell of the core tree is SLVT (BUFx24 at the
root and at a crowded eighth, BUFx16f on the H-tree and the taps, BUFx12 branches, BUFx8 leaves, and ICGx2 over four
registers or fewer whose net spans at most 12 um with the gate, ICGx4 over every other group), which is about 2% of
the block's cells. The routed tree of release 1.1 has 311.5 ps of insertion and 58.2 ps of skew at the slow corner
with the derates (release record). Each SRAM's clock pins
hang on two buffers of their own at the depth of a leaf: one beside the nearest branch buffer, on the same tap, and
one at the SRAM's clock pin, sized so that the pin is clocked between 25 ps before and 10 ps after the registers'
mean arrival at the slow corner (the SRAM inputs need about 50 ps of hold). The receive and APB
trees are left to the tree builder. In shift all six trees take the scan clock and every port counts from the mean
arrival over all of them, which the core tree sets. The short APB tree would then launch the APB outputs about 60 ps
early for their hold budget, so BUFx4 cells at the APB root raise its mean arrival to within 20 ps of the core tree's.
apb_clk has no insertion target, and its functional budgets count from its own mean arrival.

Each domain has its own active-low reset. A reset synchronizer (``reset_sync``) clears its output as soon as the pin
falls and releases it on the second clock edge. The core domain's reset is core_rst_n and por_n together. Functional
flops use the reset synchronously, so that they can become scan flops. In the core and APB domains a decision must
stay whole across a reset (a WRITE_LINE commit at the port, the rewrite packet and the packet count, an APB launch
and its held request, the read answer that the APB side takes), so the synchronizer's output first passes a second
two-flop synchronizer (``sync_bit``). Every functional flop of those domains takes that retimed reset, so all of them
see the assertion at the same edge. Straight from the synchronizer, a fall within the 700 ps that the constraints
allow from the pin would reach some flops of a decision before an edge and others after it. One flop would be
enough to retime the fall, but it would sample an asynchronous signal and drive the whole domain in the same cycle,
with no time for metastability to settle. The receive channels use the synchronizer's output directly, because
their reset clears the whole receive path and the core drops the channel's beats until the next resynchronization. Each elastic buffer is reset whenever either of its domains is. The WRITE_LINE packet buffer holds a
whole packet before its header is offered. core_rst_n reaches the buffer and its beat count only at a packet boundary,
so that a started packet always ends with its checked data. por_n reaches them without waiting for a packet boundary
(second review, case 5), because at power-up random flops could otherwise look like a packet in progress.

In ``func`` every clock runs. In ``shift`` scan_clk at 5 ns drives all six clock pins, scan_en is 1 and every reset is
held released.

Sizes and margins
-----------------

- Stripe rate. 40 beats at 800 MHz take 50 ns, or 53.1 core cycles, so receive writes occupy each codeword buffer
  40 cycles in 53.
- Slots. A clean stripe holds its slot for SETTLE (8 cycles, 7.5 ns), the read round trip through the scheduler and
  media (200 ns at most), 50 ns of beats, up to 9 cycles of receive latency and a few cycles of check, about 270 ns.
  At one stripe every 50 ns that needs 5.4 slots, so we use six. A slot must be freed within 300 ns.
- Buffers. Six slots of 40 beats use 240 of the 256 codeword-buffer entries, and six slots of 20 entries use 120 of the
  128 accumulator entries.
- Elastic buffer. The earliest channel holds up to 4 beats of skew, plus the latest channel's write-pointer crossing
  (700 ps and two core cycles, about 2.1 beats) and the read pointer's way back (two rx cycles and 700 ps, about 2.6
  beats). That is under 9 of the 16 entries, so overflow means a fault.
- Syndrome store. Six stripes of eight codewords can be in flight when every codeword fails, so the corrector stores
  48 syndrome sets of 80 bits, one per slot and line, and never drops one.
- Corrector time. Berlekamp-Massey takes 16 cycles, the Chien search 640 / CHIEN_PAR cycles and the patches up to 8,
  with about ten cycles of feed, fetch and pipeline registers. The unit bench measured 67 to 74 cycles a codeword at
  CHIEN_PAR = 16 and 107 to 114 at 8. The next codeword's Berlekamp-Massey overlaps the current Chien search, so a
  stream of failing codewords is served at 51 cycles each at 16 and 91 at 8. Each step of 8 positions costs about
  1,000 cells, so CHIEN_PAR moves the block's size much less than the plan assumed. It is set to 8 from the first
  synthesis (see the run records).
- Corrector flush. A drain flushes the corrector. Codewords offered in the flush cycle and the cycle before it are
  dropped, and a patch accepted in the flush cycle counts as delivered. A (slot, line) is never reused before its
  verdict or a flush.
- Receive latency, from the rx_clk edge that launches the latest channel's beat to the core_clk edge that loads the
  aligned word: 1,250 ps to the pin register, 1,250 ps to the buffer write and pointer update, up to 700 ps to the
  first synchronizer flop and up to one core period to its edge, one period for the second stage and one for the
  deskew pop. That is about 6.0 ns, or 6.4 core cycles, against 9 (8.47 ns). The common read enable is left
  unregistered, because it needs the same cycle's occupancy of all four buffers anyway. Registering it would add one
  cycle (7.4) and is the fallback if the enable misses timing across the strip.
- Host-write check. Six 32-bit compares and an OR lie between the request register and the answer register, one cycle.
- Core paths. 941 ps less 30 ps of uncertainty, up to 80 ps of skew and 5% late derate on data and clock leave about
  780 ps of logic and wire. At 15 to 30 ps a gate, long paths are limited by wire.
- SRAM paths. The SRAM views are typical-only, so they take a 10% derate: access becomes about 240 ps and setup
  about 55 ps (estimates). The accumulator loop is 240 ps access, 50 ps of XOR and forwarding mux, 40 ps of wire,
  55 ps of setup and 30 ps of uncertainty, about 415 ps. The retirement lookup is 240 ps access, a registered SRAM
  output, a 24-bit tag compare beside each way and the way select, and it runs ahead of read issue, on no
  fixed-latency path.
- Port budgets. Command, hold and APB budgets count from the mean clock arrival at the port registers, which must lie
  within 30 ps of it. Inside the block that leaves 531 ps for command inputs, 491 ps for command outputs, 441 ps for
  hold inputs, 411 ps for hold outputs and about 2,600 ps for APB. Receive budgets count from the rx_clk pin. The rx
  input hold check is hardest at the slow corner with the 120 ps insertion cap: 200 - 126 - 8 = 66 ps before the
  flop's own hold time.
- Crossings. Each of the eight Gray pointer crossings gets set_max_delay 700 ps, launch register and first
  synchronizer flop placed side by side in the fence, bits within 100 ps of each other. Every other crossing is bounded
  at 700 ps too.
- IR drop. 3% of the supply on each rail. With ten SRAMs at 4 mW each (40 mW) and the logic's workload power on top,
  the M9 supply pins and the M5 to M9 mesh must keep the drop under that.

Floorplan
---------

The outline is a 5:1 strip with its long edges north (scheduler) and south (PHY). Its area is the first synthesis's
cell area plus the 3,833 um2 of the ten SRAMs, at 54% utilization. The run records give the numbers, and they are
frozen at RTL freeze. A later netlist in the frozen outline must start within 2.5 points of 54% at the floorplan.

A 42 um SRAM leaves only about 16 um of height beside it in a 58 um strip. So no 42 um SRAM shares an x range with
another or with an rx fence. Each fence is 35.2 x 21.6 um, because a synthesized rx_channel is 418 um2 (3,168
cells), which would fill the planned 22 x 18 um fence beyond 100%. The 33.6 um accumulators can stand over a fence. The x plan, to scale
at a width of 290 um and scaled with the real width, is:

.. list-table::
   :header-rows: 1

   * - x (um)
     - North edge
     - South edge
   * - 0 to 16
     - Error log (MY), APB logic
     - APB and scan pins on the west edge
   * - 25 to 47
     -
     - rx fence 0, lane 0 pins at 36
   * - 52 to 60
     - Codeword buffer 0 (R0, pins facing fence 0)
     -
   * - 65 to 82
     - Retirement way 0
     -
   * - 85 to 93
     - Codeword buffer 1 (MY, pins facing fence 1)
     -
   * - 98 to 120
     - Accumulator 01 over the fence
     - rx fence 1, lane 1 pins at 109
   * - 120 to 170
     - cmd_*, hw_*, core_clk, core_rst_n and por_n pins. Corrector, scrub controller, lock, rewrite and rebuild below
     -
   * - 170 to 192
     - Accumulator 23 over the fence
     - rx fence 2, lane 2 pins at 181
   * - 197 to 205
     - Codeword buffer 2 (R0, pins facing fence 2)
     -
   * - 210 to 227
     - Retirement way 1
     -
   * - 232 to 241
     - Scrub cursors
     -
   * - 243 to 265
     -
     - rx fence 3, lane 3 pins at 254
   * - 270 to 278
     - Codeword buffer 3 (R0, pins facing fence 3)
     -

- Macros are flush with the north edge and stay upright (R0 or MY), because their pins are on one vertical edge on M4.
  Each faces the logic it serves with at least 5 um of channel on its pin side.
- Each rx fence is exclusive and holds its channel's pin registers, elastic buffer, rx-side pointer logic and both
  synchronizers.
- Each syndrome unit sits above its fence. The syndrome and patch feeds to the corrector may take up to two extra
  register stages each way, because no latency target covers them.

Power grid
----------

M1 followpins, M5 vertical and M6 horizontal straps at 5.4 um, M7 at 10.8 um, and M8 (5.4 um) and M9 (10.8 um) for
power only, with the block's supply pins on M9 alone (the SRAM grids' M5 and M7 straps reach the north die edge,
and the power stage keeps no pin shape there). Vias between M6 and M7 and between M8 and M9 use the cut pitches that
ASAP7 requires. Signals stay on M1 to M7.

Each SRAM draws its current from the middle of its M4 supply bars. Over every SRAM the macro grid doubles the M5
straps (2.7 um), so that each bar meets a strap of its net within 1.35 um. The log SRAM is only 6 um tall, in the
north-west corner, and on the plain grid one M6 strap of each net and the M7 straps at its ends carried its whole
current (5.3% static drop on the first routed layout). Its own grid doubles M6 as well and runs M7 straps across it
at 2.7 um. On a scratch copy of the grid with only the ten SRAMs drawing their 4 mW each, the worst drop at the log
SRAM fell from 22.6 mV to 8.5 mV (VDD) and from 24.7 mV to 8.1 mV (VSS).

Scan
----

There are 14 chains: one for each rx domain inside its fence, one for APB and nine core chains of about 670 flops.
Flops are swapped to ASAP7 scan flops after the floorplan and stitched by placement after global placement. No chain
ends on a synchronizer's first stage and no chain crosses clock domains. The scan ports stand in the RTL with the
outputs tied low, and the chains are added in layout. Each scan output is the chain's last flop ANDed with scan_en,
so that it stays low in functional operation, as in the RTL, even where that flop has no reset.

The functional constraints hold scan_en and the scan inputs at 0, so the flow times the chain ends with constraints of
its own: each scan input is taken 100 ps ahead of its core or APB tree's mean arrival (at it for a receive chain),
and each scan output must not change until 20 ps after the shift mode's mean arrival over all six trees, counted
from its own tree's mean, at both corners. Hold repair then pads the chain ends that the shift budgets need.

Constraints
-----------

Each mode has its own SDC, ``constraints/func.sdc`` and ``constraints/shift.sdc``. In ``func`` every crossing between
the six clocks is bounded by set_max_delay -ignore_clock_latency with its hold check cut, and each bound has its
reason beside it. No clock group and no full false path is used.

In ``shift`` the six clock pins take one scan clock, so the same crossings become paths inside one clock. The shift
SDC keeps their 700 ps bound and cuts their hold checks, because the six trees are balanced apart and would otherwise
need hold buffers on paths that carry nothing in shift. A false path inside one clock needs a proof, and ours rests on
three facts:

- Every exception of the shift SDC ends on a D pin.
- Each of those D pins belongs to an SDFH scan flop on one of the 14 chains. With SE at 1 the cell's next state
  depends on SI alone (its Liberty function).
- The SE pin of each such flop is driven from the scan_en port through buffers only, and the shift SDC holds scan_en
  at 1.

While the chains shift, no D input is therefore captured, and the timing of a path that ends on D cannot change what
a chain holds. Paths into SI and to the scan outputs are not excepted and keep their setup and hold checks.

The scan check (``make check-scan``) confirms the facts on the layout. It reads the shift SDC, lets the timer resolve
the endpoints of every exception, and fails by name on any endpoint that is not such a flop on a chain traced to its
scan output. On the release 1.0 layout the 36 exception calls have 2,471 endpoints, spread over all 14 chains, and
every one is proved. The elastic buffer exception of each lane also reaches the buffer's own words, whose enable loop
stays in the rx domain and is timed in ``func``. They are scan flops too, so the same proof covers them.

Routing and ECO
---------------

Timing, slew and capacitance are repaired at global route with margins of 30 ps, 30% and 30%, because the first routed
layout read slews up to 48% above the global-route estimate and lost 52 ps of setup in detailed routing. The ECO stage
reads the route stage's extraction, and swaps cells on failing paths between threshold voltages of the same layout: to
a faster one for setup, and to a slower one for hold where setup keeps 40 ps. A swap needs no new wire. A miss that the
swaps leave gets resized or new cells, which are placed with every other cell locked and routed incrementally: only the
nets whose pins changed lose their wires, and extraction runs only after the database is written, because it rewrites
every wire and drops the router's patches (runs/eco_stage.rst).
