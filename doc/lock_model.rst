Stripe lock models
==================

The stripe lock keeps host writes and the engine's rewrites of one stripe in order. It has one entry per slot,
{valid, kind, overwritten, writing, stripe[31:0]}. An entry is allocated when its slot is taken, and the stripe's
READ_STRIPE is offered no earlier than SETTLE cycles later. A host request is registered at the pins, compared with all
six entries in the next cycle, and answered from a register one cycle after that. A hit on a rebuild entry or on a
writing entry answers hold. Any other request answers go, and a go that hits a patrol entry sets its overwritten bit.
A rewrite commits in the cycle its WRITE_LINE header is first offered, and from then until its last beat is taken the
entry is writing. An overwritten stripe's outcome is discarded and the stripe is read again once.

This ordering is a main job of the block, so we checked it in Murphi before writing ``stripe_lock``. There are two
models, both run by rumur:

- ``model/murphi/lock_messages.m`` holds the messages between the host write path, the lock, the engine slots and the
  scheduler. Any message that its receiver does not expect in its state is an error.
- ``model/murphi/lock_pipeline.m`` holds the check and commit pipeline cycle by cycle, with the port registers, the
  entry table, the SETTLE counters, the command port and its stalls, and nothing else.

Both check the same four properties.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - No engine write of a stripe reaches the media after a host write of that stripe if the engine's data was read
       before that host write. Each slot records whether a host write of its stripe reached the media after its read.
   * - Data
     - The media never holds a line computed from a read older than the newest host write of that line. The media keeps
       one bit a line, set by such an engine write and cleared by a host write.
   * - Order
     - A host write that was ever held reaches the scheduler only after every engine write of the stripe that held it.
   * - Deadlock
     - No state is stuck (rumur ``stuck`` detection). In the message model, every reachable state can still reach the
       end of the run with all slots free and all host writes done. In the pipeline model, a held host write is
       answered go within HOLD_LIMIT cycles and no slot waits more than STUCK_LIMIT cycles for the port or its own
       write.

Both models also carry cover statements for the races that matter (for example a commit in the cycle of a hold hit, a
re-read, a second overwrite). An uncovered one fails the run, so a model that no longer reaches a race cannot pass.

Message model
-------------

The host write path sends a request, receives go or hold, sends a retry after a hold, and enqueues a go write at the
scheduler. The lock receives requests, allocations, commits, write-done reports and frees, one at a time, and answers
requests and commits. Each engine slot allocates, reads, receives its data, picks an outcome, commits and writes its
rewrites one at a time, and then frees its entry or reads again. The scheduler takes commands from the command port in
order and executes them at the media.

SETTLE cannot be timed in this model, so it stands as its purpose. An allocation records every host write that has
been answered go and has not reached the scheduler, and the entry's read waits until all of them have. The pipeline
model checks that SETTLE of 8 keeps this promise.

The model has 2 slots, 2 stripes, 2 lines (data and parity), 2 host writes, and 2 allocations with their re-reads. Slots,
stripes and host writes are scalarsets, so rumur reduces by symmetry. A host write changes the data line alone or the
data line with the parity line.

Pipeline model
--------------

One rule firing is one core cycle. Its choices are the host request pins, the host write enqueued at the scheduler,
cmd_ready, a fresh allocation, the read's outcome (no rewrite, line 0, line 1 or both), and which of two commands that
reach the scheduler in the same cycle goes first. The rest follows the cycle rules below.

- A request driven in cycle n is compared in cycle n+1 against the entry table as it stands in that cycle and answered
  in cycle n+2.
- An allocation in cycle a is seen by compares from cycle a+1. A free in cycle f is still seen in cycle f.
- A go answer seen in cycle t reaches the scheduler in some cycle from t to t+6.
- The READ_STRIPE of an entry allocated in cycle a is on the port no earlier than cycle a+SETTLE.
- A commit in cycle c sees the compare of cycle c. The header enters the port at the end of cycle c.
- The port holds up to two commands, like the output and skid registers. The last beat of a WRITE_LINE is taken when
  cmd_ready is high, and write_done_valid follows one cycle later, as the command port registers it.
- The scheduler orders commands of one cycle from the port and from the host path in either order.

The model has 2 slots, 2 stripes, 2 lines, 2 host writes and 2 allocations with their re-reads, with SETTLE 8, the
6-cycle window and cmd_ready low for at most 2 cycles in a row. The first host write changes both lines and the second
the data line alone. This is the smallest size at which two requests collide on one entry while another entry is busy,
and two host writes are needed for requests in every cycle.

Results
-------

Both models pass with ``make model`` (rumur 2025.02.02, 8 threads, C compiled with ``cc -O2 -mcx16 -pthread``). The
times vary with the machine's load. ``make model`` fails on a time-out of 300 s.

.. list-table::
   :header-rows: 1

   * - Model
     - State bits
     - States
     - Rules fired
     - Time
   * - lock_messages
     - 219
     - 1,431,135
     - 5,222,123
     - 65 to 71 s, of which about 55 s prove the liveness property
   * - lock_pipeline
     - 176
     - 3,505,948
     - 12,558,212
     - 66 to 91 s

The pipeline model's bounds are exact at this size. With HOLD_LIMIT 41 it fails and with 42 it passes. The longest hold
is a host write that waits through two whole rebuilds of its stripe, the second allocated in the cycle after the first
is freed. STUCK_LIMIT fails at 4 and passes at 5. In the block itself a rebuild entry lives for its read round trip
(up to 200 ns by the integration notes), so these cycle counts bound the protocol and not the real wait.

Decisions
---------

The plan left these points open. Each is now part of the lock's rules and is checked by the models.

- Only a hit answered go blocks a commit in its cycle. A hit answered hold does not (see the first counterexample).
- Writing is a count of committed rewrites whose write done has not come, not a single bit (second counterexample).
  A commit and a write done of one slot in the same cycle leave the count as it was.
- A refused commit is dropped with the rest of the outcome. With the rule above a commit is refused only when the
  entry is overwritten, answered go in that cycle (which sets overwritten) or not valid, and in every case the outcome
  is discarded.
- An allocation clears overwritten even when a go hit of the same cycle would set it. This is the re-read case, and
  the host write of that go reaches the scheduler by cycle a+7, ahead of the re-read at a+8.
- A free wins over a go hit of the same cycle. The answer still follows the entry as it was (hold for a rebuild entry).
  All of the entry's writes have been taken, so the host write lands after them.
- The engine frees or re-reads a slot only when no rewrite of it is left, none is in the port, and its write done has
  reached the lock.
- SETTLE is counted from the allocation cycle to the first cycle READ_STRIPE may be on cmd_valid. A go answered for a
  compare in the allocation cycle reaches the scheduler by a+7, so SETTLE must be at least 8. With 7 the model fails.
- The scheduler may order a host write and an engine command of the same cycle either way. SETTLE of 8 leaves no tie.
- The engine never holds one stripe in two valid entries. The lock does not rely on it: a request that hits several
  entries is held if any of them holds, and a go sets overwritten on every patrol entry it hits.
- A request already registered when port_enable falls is dropped without an answer and changes nothing. The host path
  repeats it, as for any unanswered request.
- A write done for an entry that is not writing is ignored. It happens when a packet started before a core reset
  finishes after it. The engine waits READ_TIMEOUT after a reset before its first read, so no new commit of that slot
  can meet the late write done.

Counterexamples
---------------

The pipeline model found two faults in the protocol as the plan first stated it. Each trace is kept as a planted fault
(``make model-faults``) so that the model is seen to find it again.

**1. A held request blocked a rebuild commit forever.** The plan blocked a commit on any hit of its cycle. A rebuild
entry of stripe S has one rewrite to commit. Two host writes to S were held and retry as soon as their hold is seen, so
their requests reach the lock in alternate cycles and the request register hits S in every cycle. The commit is blocked
in every cycle, the entry is never freed, and both host writes wait forever. The model reports
``stuck: a slot has waited STUCK_LIMIT cycles without moving on`` (and with a larger STUCK_LIMIT,
``hold: a held host write has waited HOLD_LIMIT cycles``). In the integrated design the command port drops a header
whose commit is refused, so the same case would lose the rebuilt line instead of hanging. We changed the rule so that
only a go hit blocks a commit. A held request writes nothing, and the commit makes the entry writing, so later requests
are held too.

The bench test allocates a rebuild entry and offers its WRITE_LINE while hw_req_valid is high with its stripe in every
cycle. The commit must be taken in the first cycle it is offered, every request must be held, and once the last beat is
taken and the entry freed the next request must be answered go. The top-level run retries two host writes to a stripe
of a rebuild region back to back while its rebuilt line is written.

**2. The first write done cleared writing while a second rewrite of the slot was on the port.** A patrol stripe has
drift rewrites of lines 0 and 1. Line 0 commits, and when its last beat moves from the skid register to the output
register the header of line 1 commits. cmd_ready is low. Line 0 is taken, its write done clears the single writing
bit, and a host request in the next cycle is answered go. The host write reaches the scheduler in the cycle line 1 is
taken, ahead of it, and line 1 carries data read before the host write. The model reports
``invariant "data: no media line older than its newest host write" failed``. We made writing a count of packets (two
bits per entry, at most two in flight because the port holds two beats).

The bench test commits two rewrites of one slot before the first write done and then gives one write done. A request
must still be held. After a commit and a write done of the same slot in one cycle the request must still be held. The
top-level run needs two drift rewrites of one patrol stripe, cmd_ready low on the last beat of the first, and host
requests for the stripe in every cycle until both are taken.

The message model found no fault in the protocol once SETTLE was stated as its purpose.

Planted faults
--------------

``make model-faults`` plants each fault in a copy under ``build/model/faults/`` and requires the named failure. Every
run on the committed models is caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Failure reported
   * - Read issued without waiting for earlier go writes
     - messages
     - data invariant
   * - Free sent at commit, before the write is taken
     - messages
     - free of an entry that is free or writing (unexpected message)
   * - Commit granted on an overwritten entry
     - messages
     - ownership invariant
   * - Host path enqueues a held write
     - messages
     - order invariant
   * - Rebuild slot freed only once no held host write waits for it
     - messages
     - deadlock liveness property
   * - Commit sees the compare of the previous cycle
     - pipeline
     - data invariant
   * - SETTLE 7
     - pipeline
     - data invariant
   * - Any hit blocks a commit (counterexample 1)
     - pipeline
     - stuck
   * - Writing as one bit (counterexample 2)
     - pipeline
     - data invariant
   * - Host path enqueues a held write
     - pipeline
     - order invariant

What the models leave out
-------------------------

- Resets and port_enable. The unit bench covers both.
- A WRITE_LINE is one command in the pipeline model. Its six beats and cmd_ready low inside a packet are folded into
  the stall before it is taken.
- The pipeline model returns read data in the cycle after the read is taken, and each stall lasts at most 2 cycles.
  The real round trip is up to 200 ns. Longer waits change no order that the lock decides, only how long a hold lasts.
- Aborts and drains appear as outcomes with fewer rewrites, which the models choose freely. An abort before the read
  is issued is not modelled, since it writes nothing.
- Outcome contents (logs, counters, retirement) are not modelled beyond being discarded as a whole.
- The host path enqueues at most one write a cycle, and the port arbiter takes the lowest slot first.
- The compare is one equality per entry. The unit bench checks all 32 bits of every entry.

RTL
---

``rtl/stripe_lock.sv`` holds the six entries in the core clock domain. Its ports are below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - core_clk and the core domain's synchronized reset
   * - port_enable
     - in
     - 1
     - Low: requests are not registered, and a request already registered is dropped unanswered
   * - hw_req_valid, hw_req_stripe
     - in
     - 1, 32
     - Host request straight from the pins, registered here
   * - hw_rsp_valid, hw_rsp_hold
     - out
     - 1, 1
     - Answer registers, driven to the pins
   * - alloc_valid, alloc_slot, alloc_kind, alloc_stripe
     - in
     - 1, 3, 1, 32
     - Allocate an entry (kind 0 patrol, 1 rebuild). Clears overwritten and writing. On a valid slot it is the re-read
   * - free_mask
     - in
     - 6
     - Free the marked entries. A drain frees several in one cycle
   * - commit_valid, commit_slot
     - in
     - 1, 3
     - A WRITE_LINE header of the slot is offered in this cycle
   * - commit_ok
     - out
     - 1
     - Combinational: entry valid, not overwritten, and no go hit on it in this cycle
   * - write_done_valid, write_done_slot
     - in
     - 1, 3
     - Last beat of a rewrite of the slot taken (registered by the command port)
   * - overwritten, entry_valid
     - out
     - 6, 6
     - Per slot

Synthesized alone for the ASAP7 slow corner (RVT, no wires, ideal clock), the block maps to 1,388 cells. The path from
the request register through the six compares and the OR to the answer register takes 498 ps. The longest path, from
the request register through commit_ok into the writing count, takes 641 ps, and commit_ok leaves the block at
527 ps. The command port only gates valid bits with commit_ok.

The unit bench ``tests/lock/stripe_lock_tb.sv`` checks every output in every cycle against a reference of the rules
above, and adds directed checks of each race. ``make test-lock`` runs its tests with Verilator.

.. list-table::
   :header-rows: 1

   * - Test
     - What it covers
   * - answer_cycle
     - Answer exactly in cycle n+2, back-to-back requests answered in order
   * - hold_go
     - Go on a miss, go on a patrol entry sets overwritten, hold on rebuild and on writing entries
   * - commit_race
     - Go hit and commit in one cycle, commit a cycle ahead of the compare, held requests in every cycle against a
       rebuild commit (counterexample 1), second rewrite during a hold, commit on a free entry
   * - alloc_race
     - Request compared in the allocation cycle, allocation a cycle ahead, re-read against a go hit
   * - free_race
     - Request compared in the free cycle for both kinds, several entries freed at once
   * - writing_count
     - Two rewrites of one slot in flight, commit and write done of one slot in one cycle (counterexample 2)
   * - port_enable
     - Closed port, and a registered request dropped when the port closes
   * - reset
     - Reset with a request and a commit under way, a write done after the reset, a request in the first cycle after
   * - compare_bits
     - Every bit of every entry's stripe, on both kinds
   * - random
     - 20,000 cycles of random requests, allocations, frees, commits and write dones on four stripes

``make test-lock-faults`` plants eight faults in copies of the RTL (the two counterexamples, the previous cycle's
compare, go hit winning over allocation, hold on any hit, answers on a closed port, the top stripe bit not compared,
writing not holding). Each is caught by at least one test.
