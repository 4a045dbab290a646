Pawnee-RAS interface
====================

Pawnee-RAS sits between the media PHY of four channels (south) and the media scheduler (north) of the persistent-memory
module controller. It reads stripes from the media on its own, checks and corrects them, and writes back lines that need
it. Host writes pass through the scheduler and only ask the engine whether a stripe may be written now. Software
controls the engine and reads its error log over APB. This note gives everything that can be seen at the ports and
registers, so that the block can be verified from it.

Ports
-----

Every input is registered at the port and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Engine clock, 1.0625 GHz (941.18 ps)
   * - core_rst_n
     - in
     - 1
     - async
     - Core domain reset, active low
   * - por_n
     - in
     - 1
     - async
     - Power-on reset of the core domain, active low
   * - rx_clk0 .. rx_clk3
     - in
     - 1
     -
     - Read clock recovered from channel N's strobe, 800 MHz
   * - rx_rst_n0 .. rx_rst_n3
     - in
     - 1
     - async
     - Receive reset of channel N, active low
   * - rxN_valid
     - in
     - 1
     - rx_clkN
     - Beat valid on channel N
   * - rxN_data
     - in
     - 32
     - rx_clkN
     - Beat data on channel N
   * - cmd_valid
     - out
     - 1
     - core_clk
     - Command beat valid
   * - cmd_ready
     - in
     - 1
     - core_clk
     - Scheduler takes the beat
   * - cmd_last
     - out
     - 1
     - core_clk
     - Last beat of a command
   * - cmd_data
     - out
     - 128
     - core_clk
     - Command beat
   * - hw_req_valid
     - in
     - 1
     - core_clk
     - Host write check request
   * - hw_req_stripe
     - in
     - 32
     - core_clk
     - Stripe address of the host write
   * - hw_rsp_valid
     - out
     - 1
     - core_clk
     - Answer valid
   * - hw_rsp_hold
     - out
     - 1
     - core_clk
     - 1 = hold, 0 = go
   * - apb_clk, apb_rst_n
     - in
     - 1
     -
     - APB clock (200 MHz) and its reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_clk
     - APB4 control
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - Byte address
   * - apb_pwdata, apb_prdata
     - in, out
     - 32
     - apb_clk
     - Write and read data
   * - apb_pstrb
     - in
     - 4
     - apb_clk
     - Byte strobes, honoured on read-write registers
   * - apb_pprot
     - in
     - 3
     - apb_clk
     - Accepted and ignored
   * - apb_pready, apb_pslverr
     - out
     - 1
     - apb_clk
     - APB4 completion and error
   * - ras_irq
     - out
     - 1
     - apb_clk
     - Interrupt, level, active high
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 14, 14
     - scan clock
     - Scan shift. Inactive in functional mode (scan_en = 0)

Codewords and stripes
---------------------

A codeword is 640 bits c[0] to c[639]. Bits c[0..511] carry data, c[512..559] the metadata and c[560..639] the BCH
parity, so that parity bit k is c[560+k]. On a channel the codeword takes 20 beats of 32 bits, and bit j of beat b is
c[32b+j]. Beat 16 therefore carries metadata[31:0], beat 17 carries {parity[15:0], metadata[47:32]} and beats 18 and 19
carry parity[79:16].

The code is the binary BCH code with t = 8 over GF(2^10), built on the primitive polynomial x^10 + x^3 + 1 (alpha = x,
bit k of a field element is the coefficient of alpha^k). The generator g(x) is the least common multiple of the minimal
polynomials of alpha, alpha^3, ..., alpha^15, of degree 80. The codeword polynomial is C(x) = sum c[i] x^(639-i), so
c[0] is the highest coefficient. Encoding is systematic: the parity polynomial sum parity[k] x^(79-k) is the remainder
of M(x) x^80 divided by g(x), where M(x) = sum over i < 560 of c[i] x^(559-i). An error in c[i] sits at position 639-i.
The reference model fixes every detail.

A stripe address is {region[7:0], offset[23:0]}. A stripe holds eight lines, two on each channel. Line L = 2 x lane +
half, where half 0 is codeword A (beats 0 to 19 of the stripe on that channel) and half 1 is codeword B (beats 20 to 39).
Each line lies on its own die. Seven lines carry data and the eighth their XOR, so the XOR of all eight codewords of a
good stripe is zero.

Media command port
------------------

The engine sends commands to the scheduler on a valid/ready port. A beat moves in a cycle where cmd_valid and cmd_ready
are both high. cmd_valid, once raised, stays high with stable cmd_data and cmd_last until the beat moves. The beats of
one command are contiguous. cmd_ready may be low for any time.

A READ_STRIPE is one beat with cmd_last set. A WRITE_LINE is a header beat and five data beats, with cmd_last on the last.
Data beat k carries c[128k+127 : 128k] of the line.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - Opcode: 1 = READ_STRIPE, 2 = WRITE_LINE
   * - 123:121
     - Slot number (for tracing only)
   * - 120:91
     - Zero
   * - 90:64
     - Spare index, valid when bit 39 is set
   * - 63:40
     - Zero
   * - 39
     - Spare valid. READ_STRIPE: the stripe has a retired line. WRITE_LINE: the line goes to its spare
   * - 38:36
     - WRITE_LINE: the line written. READ_STRIPE: the retired line
   * - 35:32
     - Zero
   * - 31:0
     - Stripe address

The scheduler must serve commands in the order it takes them. It returns every READ_STRIPE it has taken, in that order,
with exactly 40 beats on each channel, and delivers all of them within READ_TIMEOUT core cycles of taking it. It never
discards one. A read that it cannot serve is returned with all-ones beats, which no codeword of this code can produce
(the reference model checks this), so the engine sees every codeword uncorrectable and retries. For a READ_STRIPE with
spare valid set, the media returns the spare's contents in place of the retired line. A WRITE_LINE with spare valid set
writes the spare named in its header and not the line's own location.

Receive port
------------

Channel N delivers beats on rxN_valid and rxN_data, sampled on the rising edge of rx_clkN. Data is valid from 500 ps
after an rx_clkN edge at the pin until 200 ps after the next edge. The four channels return one READ_STRIPE together,
but their beats may arrive up to four beats apart. Each channel sends its 40 beats of a stripe in order, with or
without gaps, and the next stripe's beat 0 may follow its beat 39 at once. The engine applies no backpressure. The data
of a channel that is in reset, or that has been reset since the last resynchronization, is dropped.

The engine keeps an in-order list of the reads it has issued, because the data carries no stripe address. It aligns the
four channels on the first beat of each stripe and loads the aligned 128-bit word at most 9 core cycles after the
rx_clk edge that launched the latest channel's beat.

Host-write hold port
--------------------

The host write path asks before each host write whether the stripe may be written now. A request is one cycle with
hw_req_valid high and the stripe on hw_req_stripe. Requests may come in every cycle.

A request driven in cycle n is answered in cycle n+2, with hw_rsp_valid high for that one cycle and hw_rsp_hold giving
the answer. If hw_rsp_valid is low in cycle n+2, the request was not taken, which happens only around a core reset (see
below), and it must be made again as after a hold. The answers are:

.. list-table::
   :header-rows: 1

   * - Stripe state in the engine
     - Answer
     - Effect
   * - Not in use
     - go
     -
   * - Read by a patrol, no write of it under way
     - go
     - The engine drops its own writes of the stripe that it has not started, discards the stripe's outcome and reads
       the stripe again once. Lost bits already recorded at the stripe's verdict stay
   * - Under rebuild (its region's rebuild bit is set)
     - hold
     -
   * - An engine WRITE_LINE of the stripe has been started and its last beat has not yet been taken
     - hold
     -

The host write path must enqueue a write that was answered go at the scheduler within 6 cycles of the answer. A host
write that changes the parity line must compute the new parity before its request and enqueue the data line and the
parity line together, both within those 6 cycles. A held write is retried later. The engine lets a held write proceed
in bounded time, because every stripe it holds finishes or is aborted.

A stripe under rebuild is answered hold for at most H core cycles after the latest channel's beat 39 of its read, where

  H = 20 + Q x 120 + (N + 2) x T_s + C

- Q is the number of codewords that the corrector takes from that beat until the stripe's own last verdict, its own
  included (at most 47). It is 0 when no line of the stripe or of a stripe ahead of it has errors.
- N is the number of other stripes whose holds or writes end between that beat and the end of the stripe's own hold
  (at most 10).
- T_s is 100 cycles times the most lines that one of these stripes writes (at least one), 100 for stripes that are
  only rebuilt and 900 at most (eight lines and a retirement copy).
- C is the number of cycles in which cmd_ready is low in that time.

For stripes that are only rebuilt, with nothing else to correct and cmd_ready always high, H = 20 + (N + 2) x 100,
which is 720 cycles when all six slots are in use (N = 5). The largest value is 16,460 cycles plus C.

Because the engine offers a stripe's READ_STRIPE at least SETTLE cycles (8 or more) after it starts to track the stripe,
a host write that was answered go before the stripe was tracked reaches the scheduler ahead of the read. The engine
offers its READ_STRIPEs in the order in which it starts to track the stripes.

APB
---

The APB4 slave takes one transfer at a time and inserts wait states (apb_pready low) while the access crosses to the
core clock and back. apb_pslverr is set on an access to an unmapped offset and on every access while the core domain is
in reset, in which case reads return zero and writes are ignored. Byte strobes are honoured on read-write registers.
Writes to read-only registers are ignored without an error. Registers are word aligned and apb_paddr[1:0] is ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - rw
     - 0
     - [0] PATROL_EN. [1] INIT: writing 1 clears every cursor to 0 and every map entry to invalid (about 256 cycles),
       reads 1 while busy. [2] IRQ_TEST: forces ras_irq high
   * - 0x004
     - STATUS
     - ro
     -
     - [0] INIT_BUSY, [1] DRAINING, [2] LOG_FULL, [5:3] SLOTS_BUSY (0 to 6), [6] IDLE (no slot busy, no drain,
       no command pending)
   * - 0x008
     - IRQ_STATUS
     - w1c
     - 0
     - [0] PARITY_MISMATCH, [1] STRIPE_LOST, [2] FRAMING_ERROR, [3] RETIRE_OVERFLOW, [4] COMPARE_MISMATCH,
       [5] TIMEOUT, [6] LOG_DROPPED, [7] REGION_PASS (from release 1.1)
   * - 0x00C
     - IRQ_ENABLE
     - rw
     - 0
     - Same bits. ras_irq is high when any enabled status bit is set, or IRQ_TEST is set
   * - 0x010
     - SETTLE
     - rw
     - 8
     - [15:0] cycles from tracking a stripe to offering its read. A write below 8 loads 8
   * - 0x014
     - READ_TIMEOUT
     - rw
     - 1024
     - [15:0] core cycles
   * - 0x018
     - THRESHOLDS
     - rw
     - 0x0704
     - [3:0] DRIFT, [11:8] RETIRE. A corrected error count at or above the threshold triggers. 0 means never.
       Applied when the engine settles a stripe, which can come long after its data while earlier writes wait for
       cmd_ready
   * - 0x01C
     - FAILED_DIE
     - rw
     - 0
     - [7:0] one bit per line position. Codewords of a marked line are treated as lost and rebuilt on every read.
       Their loss is not recorded in the map
   * - 0x020
     - REGION_RANGE
     - rw
     - 0
     - [7:0] FIRST, [15:8] LAST. The walk visits FIRST to LAST, wrapping, and skips disabled regions
   * - 0x024
     - REGION_SIZE
     - rw
     - 0x100
     - [23:0] stripes in a region, at least 8. The offset wraps to 0 there and the pass count increments
   * - 0x028
     - SPARE_NEXT
     - rw
     - 0
     - [26:0] next spare index. The engine increments it at each retirement that it records in the map
   * - 0x02C
     - SPARE_LIMIT
     - rw
     - 0
     - [26:0] no spare is left when SPARE_NEXT equals SPARE_LIMIT
   * - 0x030
     - LOG_HEAD
     - rw
     - 0
     - [4:0] next event for software to read. Software advances it
   * - 0x034
     - LOG_TAIL
     - ro
     - 0
     - [4:0] next event to be written, [13:8] COUNT of unread events (0 to 32)
   * - 0x040 to 0x078
     - Counters
     - ro, write clears
     - 0
     - 32-bit, wrapping. 0x40 STRIPES_CHECKED, 0x44 CODEWORDS_CORRECTED, 0x48 DRIFT_REWRITES, 0x4C REBUILDS,
       0x50 PARITY_MISMATCHES, 0x54 STRIPES_LOST, 0x58 FRAMING_ERRORS, 0x5C RETIREMENTS, 0x60 RETIRE_OVERFLOWS,
       0x64 COMPARE_MISMATCHES, 0x68 TIMEOUTS, 0x6C ABORTS, 0x70 OVERWRITE_RETRIES, 0x74 EVENTS_DROPPED,
       0x78 REGION_PASSES (from release 1.1). OVERWRITE_RETRIES counts every overwrite that discards a stripe: the
       first, which reads it again, and the second, which logs OVERWRITE_SKIP
   * - 0x080
     - MEM_ADDR
     - rw
     - 0
     - [7:0] entry, [9:8] memory: 0 cursors, 1 map way 0, 2 map way 1, 3 error log (entries 0 to 63)
   * - 0x084
     - MEM_WDATA_LO
     - rw
     - 0
     - Bits 31:0 of the entry to write
   * - 0x088
     - MEM_WDATA_HI
     - rw
     - 0
     - Bits 63:32 (a cursor uses bits 33:32)
   * - 0x08C
     - MEM_CMD
     - wo
     -
     - Bits 1:0 of a write with byte strobe 0 set give the command: 1 reads the entry into MEM_RDATA, 2 writes
       MEM_WDATA to it, and 0 or 3 do nothing. Bits 31:2 are ignored. The transfer completes when the access is done
   * - 0x090
     - MEM_RDATA_LO
     - ro
     - 0
     - Bits 31:0 of the entry read
   * - 0x094
     - MEM_RDATA_HI
     - ro
     - 0
     - Bits 63:32

A cursor is {enable[33], rebuild[32], pass[31:24], offset[23:0]}. A map entry, in way 0 or way 1 of set stripe[7:0], is
{valid[63], tag[62:39] = stripe[31:8], lost[38:31], retired[30], retired_line[29:27], spare[26:0]}. Bit L of lost is
set when a loss of line L is recorded.

Patrol, outcomes and writes
---------------------------

Software programs the cursors, REGION_RANGE and REGION_SIZE, runs INIT once after power-up, and sets PATROL_EN. The
engine then walks the enabled regions in turn. After a core reset the walk starts at FIRST. When PATROL_EN is set again
it goes on from where it stopped, or from FIRST if that region is outside the range. The walk takes the next offset of
a region, writes offset + 1 back at once, and reads the stripe. A stripe is clean when no line is marked in FAILED_DIE,
all eight codewords have zero syndromes and their XOR is zero.
Otherwise every codeword with nonzero syndromes is decoded, unless its line is marked in FAILED_DIE, and the stripe
parity is checked again after the corrections. The outcome is then:

.. list-table::
   :header-rows: 1

   * - After correction
     - Outcome
     - Writes
     - Log, interrupt
   * - Parity good, nothing lost
     - Clean or corrected
     - A drift rewrite of each codeword whose error count reached DRIFT
     - DRIFT_REWRITE per rewrite
   * - Exactly one codeword lost (uncorrectable, or on a failed die)
     - Rebuilt: the XOR of the other seven
     - The rebuilt line, and drift rewrites
     - REBUILT
   * - Parity bad, nothing lost
     - Parity mismatch
     - None
     - PARITY_MISMATCH, interrupt
   * - Two or more lost, other than below
     - Stripe lost
     - None
     - STRIPE_LOST, interrupt
   * - Both codewords of one channel uncorrectable
     - Framing error
     - None. The receive path is drained and resynchronized, and the stripe is read once more
     - FRAMING_ERROR, interrupt

Before any line is written its 560 data and metadata bits are encoded again and the result is compared with the
parity it carries. A mismatch is logged (COMPARE_MISMATCH, interrupt) and nothing is written.

A line is retired when its corrected error count reaches RETIRE, or when it is lost a second time (a line marked in
FAILED_DIE excepted). A check retires at most one line. When several lines of a stripe are due in one check, the line
lost a second time, or else the lowest line due, is retired, and every other line due is logged as a retirement
overflow, each with its own event and count. A stripe that is lost or has a parity mismatch retires no line, and a
line lost again in a lost stripe adds no event to STRIPE_LOST.

A line due for retirement is first written as the table gives (drift rewrite or rebuilt line) and then copied to spare
SPARE_NEXT. The line and the spare are then recorded in the stripe's map entry, and SPARE_NEXT is incremented. From
then on the READ_STRIPE of that stripe names the retired line and its spare, and writes of the line go to the spare. A
retirement whose copy is not written (dropped after a go, or stopped by a compare mismatch) takes no spare and leaves
no map entry or retired line behind. A retirement that finds no map way free in its set, a second retired line in one
stripe, or no spare left is logged as a retirement overflow (interrupt) and no copy is written. The stripe's other
writes, such as a drift rewrite of that line, are made as usual. A loss that finds no map way free in its set is not
recorded and is logged as RETIRE_OVERFLOW for the lowest lost line, or for the line due for retirement when the stripe
has one. When stripes in flight want more ways of a set than are left, which of them gets a way is free.

A stripe that a host write overwrote while the engine had it (a go that hit a patrol stripe) is discarded and read
again once. If it is overwritten again, it is discarded for this pass (OVERWRITE_SKIP).

Region passes
-------------

From release 1.1 the engine reports the end of each pass of a region. A pass ends when the walk writes back a cursor
whose offset + 1 has reached REGION_SIZE, so that the offset returns to 0 and the pass count increments. That
write-back increments REGION_PASSES and sets IRQ_STATUS REGION_PASS before the READ_STRIPE of the stripe taken is
offered. Once that READ_STRIPE has been taken, REGION_PASSES therefore holds the wrap, and it can be ahead of the
READ_STRIPEs taken by the wraps of at most six stripes, one in each slot. A stripe read again after a drain, a framing
error or a host write is read from its slot and not taken by the walk, so it never counts.

A cursor that software leaves at or above REGION_SIZE, by writing it or by lowering REGION_SIZE, wraps at its next
write-back, and that wrap counts as a pass. A cursor written over APB and the cursors that INIT clears do not count. A
core reset clears REGION_PASSES and REGION_PASS, and the cursors keep their pass counts.

While it looks for an enabled region, the walk reads one cursor per core cycle. It takes one stripe at a time: after a
write-back it reads no further cursor until that stripe has been looked up in the map and its READ_STRIPE handed to
the command port, SETTLE cycles or more later.

Release 1.0 has neither field. It reads IRQ_STATUS[7] and IRQ_ENABLE[7] as 0, ignores writes to them, and answers an
access to 0x078 with PSLVERR.

Error log
---------

The log holds 32 events of two 28-bit entries each, in a circular buffer read by indirect access (memory 3).
Event e uses entries 2e and 2e+1.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bits
   * - 2e
     - [27:24] kind, [23:21] line, [20:16] count, [15:0] stripe[31:16]
   * - 2e+1
     - [27:20] pass, [19:17] slot, [16] zero, [15:0] stripe[15:0]

.. list-table:: Event kinds
   :header-rows: 1

   * - Kind
     - Event
   * - 1
     - DRIFT_REWRITE (line, count)
   * - 2
     - REBUILT (line)
   * - 3
     - PARITY_MISMATCH
   * - 4
     - STRIPE_LOST (count = lost codewords)
   * - 5
     - FRAMING_ERROR (line = 2 x lane)
   * - 6
     - RETIRED (line, count)
   * - 7
     - RETIRE_OVERFLOW (line)
   * - 8
     - COMPARE_MISMATCH (line)
   * - 9
     - TIMEOUT (slot)
   * - 10
     - ABORT (slot), one for each stripe aborted by a drain
   * - 11
     - OVERWRITE_SKIP
   * - 12
     - RX_FAULT (count = cause: 1 buffer overflow, 2 first-beat mismatch, 3 receive reset, 4 beat not expected)

A line, count or slot field that the table does not name for a kind carries no meaning. RX_FAULT's stripe and pass
fields carry no meaning either.

When 32 events are unread, a new event is not stored. It increments EVENTS_DROPPED and sets LOG_DROPPED. Every event
also increments its counter. RX_FAULT counts in FRAMING_ERRORS and sets IRQ_STATUS FRAMING_ERROR. A receive fault that
comes while a drain is already running is neither logged nor counted, and the drain lasts until every receive reset
has been released. Every event carries the pass in which its stripe was read, COMPARE_MISMATCH included.

COMPARE_MISMATCH events come from the rewrite unit and every other event from the scrub controller. When one of each
is waiting, the order in which the two are stored is not specified, and when only one place is left, either may be
the one dropped. Software must not infer the order of a COMPARE_MISMATCH event against the events around it.

Receive faults and recovery
---------------------------

A timeout is READ_TIMEOUT core cycles without an aligned word while a taken read's data is still to come. A timeout, a
receive reset, an elastic buffer overflow, a disagreement of the first-beat marks, a beat that no read expects and a
framing error each start a drain. Every stripe that has been read or is waiting to be read, and whose writes have not
begun, is aborted and logged. The stripe whose framing error starts a drain is logged as FRAMING_ERROR only, not as
ABORT. No read is issued, and every received beat is dropped, until READ_TIMEOUT has passed since the last READ_STRIPE
was taken. The four receive paths are then cleared together and the aborted stripes are read again.

A stripe read again after a framing error that fails the same way is logged, counted and drained in the same way, and
then given up for this pass. A lost beat is not seen by the first-beat marks, because each channel counts its own beats.
The stripe with the gap may then be rebuilt and written with its true data, and the stripes after it fail as framing
errors, which resynchronizes the channels.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host request and allocation of a lock entry in the same cycle
     - The request does not see the new entry and is answered go. SETTLE keeps the host write ahead of the read
   * - Host request and the commit of an engine WRITE_LINE of the same stripe in the same cycle
     - A request that is answered go wins: the write is dropped unsent and the stripe is read again. A request that is
       answered hold (a rebuild stripe, or another write of the stripe under way) does not block the commit, so that
       retried held writes cannot starve a rebuild
   * - Two WRITE_LINEs of one stripe in the command port at once
     - hold lasts until the last beat of the later one is taken
   * - Host request in the cycle after a commit, up to the cycle after the last beat is taken
     - hold
   * - Host request and the free of the entry in the same cycle
     - The request still sees the entry. The answer is as for the entry's state
   * - APB access and an engine read-modify-write of one cursor or map entry
     - The APB access waits until the engine's write is done, so neither update is lost
   * - APB write and engine update of SPARE_NEXT, a counter or an IRQ_STATUS bit in the same cycle
     - SPARE_NEXT and counters take the APB value. An IRQ_STATUS bit that is set and cleared in one cycle stays set
   * - Wrap and a write of REGION_PASSES, or a write of one to REGION_PASS, in the same cycle
     - As for every counter and status bit. REGION_PASSES reads 0 afterwards, so the wrap is not counted, and
       REGION_PASS stays set
   * - Wrap and CTRL.INIT
     - INIT starts only once the walk has written back the cursor that it read and has looked up the stripe, and the
       walk reads no cursor from the request until INIT has finished. A cursor read before the request is written
       back and counted, even though INIT_BUSY is already set, and its stripe is still read. Any other wrap comes
       after INIT. INIT then clears the cursor, which is not a pass
   * - Wrap of a region that software disables by writing its cursor
     - The cursor write waits until the write-back is done, as for any APB access to a cursor. REGION_PASSES and
       REGION_PASS keep the wrap, the stripe is still read, and the cursor holds the value that software wrote. A
       cursor that is disabled before the walk reads it gives no wrap
   * - Range of one region (FIRST = LAST)
     - The walk takes the region's stripes one after another, and each pass of REGION_SIZE stripes counts once
   * - Two wraps in consecutive cycles
     - Cannot happen. The walk takes one stripe at a time (see Region passes), so two write-backs, of one region or
       of two, are at least SETTLE + 10 core cycles apart. Each wrap is counted on its own
   * - Two updates of one accumulator entry in consecutive cycles
     - Both land (internal forwarding)
   * - Receive word, patch and readout at one codeword buffer
     - Receive writes have fixed priority. Patches and readouts wait. A readout of a line follows all of its patches

Resets
------

Each reset pin is taken asynchronously and acts in its own domain at edges of that domain's clock.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - por_n
     - Clears the whole core domain without waiting for a packet boundary, the WRITE_LINE packet buffer included.
       cmd_valid is low after it. Assert it at power-up until core_clk runs
   * - core_rst_n
     - Clears the core domain. A WRITE_LINE whose header has been offered at the pins finishes with its checked data
       and cmd_last, and cmd_valid then stays low. A READ_STRIPE offered but not taken is withdrawn. The hold port
       answers nothing from the reset until the last beat of that packet has been taken and the reset is released. A
       request in the cycle after that last beat may go unanswered.
       APB accesses complete with PSLVERR. After the release the engine waits READ_TIMEOUT before its first read and
       does not retry the stripes it had in flight. The cursors and the map keep their contents, and the log's head and
       tail restart at zero
   * - apb_rst_n
     - Clears the APB slave, and an access in progress gets no completion. An access whose access phase was at the
       pins at an apb_clk edge before apb_rst_n fell is finished by the core, and the next access waits until it
       has. One cut off in its setup phase is dropped. The core keeps running and its registers keep their values
   * - rx_rst_nN
     - Clears channel N's receive path. Its beats are dropped until the next resynchronization, which the engine starts
       at once (a drain, as for any receive fault)

No port accepts a transfer while the logic behind it is in reset. core_rst_n, por_n and apb_rst_n reach their logic
through a reset synchronizer and a second two-flop synchronizer, so that logic enters reset two cycles of its clock
after the pin falls and leaves it four cycles after the pin rises. A receive channel's logic enters reset as rx_rst_nN
falls and leaves it two rx_clkN cycles after the pin rises. The hold port answers every request made up to the cycle in
which core_rst_n falls. It answers none made later until the fifth core cycle after core_rst_n is released, counting
the cycle in which the pin rises as the first (a request in the first four gets no answer and is repeated). These counts
are for a pin that changes away from a clock edge, and a change close to an edge can take one cycle more. The APB slave
accepts a transfer whose setup phase is in the first apb_clk cycle after apb_rst_n is released, and completes it with
PSLVERR while the core is still in reset.
