# Pawnee-RAS

Pawnee-RAS is the media RAS engine of a persistent-memory module controller. One engine serves four media channels:
it patrol-reads stripes of eight BCH codewords (t = 8 over GF(2^10), 640-bit codewords), corrects the codewords that
fail, rewrites lines whose cells have drifted, rebuilds a lost codeword from the stripe's XOR parity and retires lines
that keep failing, copying them to spares. It is hardened as one flat block, `pawnee_ras`, in ASAP7 at 1.0625 GHz with
ten SRAM macros, between the media PHY (south edge) and the media scheduler (north edge).

![Routed block: the ten SRAMs along the north edge, the four receive fences along the south edge](runs/route.png)

The picture is the routed and filled block (378 x 75.6 um) of release 1.0.

## Release 1.0

Release 1.0 is the layout of commit cc45279. One `make signoff` built it from an empty `build/` in a clean clone, from
synthesis through the GDS, the hand-off views, the sign-off command, the own checks and the Gray crossing report. The
clone was brought forward to cc45279 during the run, each time before the stage that the new commits changed
(`runs/release_1_0.rst`). `signoff run signoff/pawnee_ras.toml` gives **SIGNOFF PASS** on it (29 checks passed;
frozen, antenna, levels and record not applicable, and lock too, because the clone had no copy of the locked limits
beside it), in both modes at SS, TT and FF. Every own check passes,
core_clk insertion among them (301.8 ps against 350 ps). Every figure below comes from that run unless its row names
another. `signoff run --release` on the same layout, with the locked limits beside the clone, also gives **SIGNOFF PASS**
(31 passed; frozen, antenna and levels not applicable) and leaves nothing open. Rebuilt from the frozen sources on a
replaced machine (build started at a82a2e0), the eight hand-off views came out
byte-equal to the committed ones, and `signoff run signoff/pawnee_ras.toml` gave SIGNOFF PASS again (31 passed), with
setup +14.0 ps and hold +1.4 ps (`runs/eco_region_pass.rst`).

The block is larger than the requirements' estimate of about 50,000 placed cells: 82,778 synthesized and 85,346
placed standard cells. `doc/plan.rst` gives the planned size per unit against the synthesized one and the causes. The
block is neither padded nor cut to meet the estimate, so this is no open target.

## Release 1.1

Release 1.1 adds the region pass interrupt and counter (IRQ_STATUS and IRQ_ENABLE bit 7, REGION_PASSES at 0x078). It
repairs faults found in release 1.0's RTL, and one found in release 1.1's own RTL before its layout was signed off
(the map entry that a slot takes, in the fourth item):

- The rebuild unit picks ready slots in round-robin order, so a held host write to a stripe under rebuild is let go
  within the bound that the specification now derives (Correction and outcomes), 720 cycles for rebuilt stripes with
  nothing in the corrector and 16,460 cycles plus cmd_ready stalls at most.
- A READ_STRIPE taken in the cycle that a drain's wait ends restarts the wait, so no stripe is written with another
  stripe's data.
- The core and APB resets are registered again after their synchronizers, so every flop of a decision sees a reset at
  the same edge; the APB reset is out of the bridge's launch, and a core reset leaves a read response alone unless the
  acknowledge moves. `make check-reset-race` shows the races on the old structure and none on the new.
- A retirement takes a spare and a map way only when its copy is written, every other line due in one check is logged
  as a retirement overflow, and a stripe read again after a go names what any outcome of that stripe recorded in the
  map: every busy slot holding the stripe takes each map entry that an outcome writes, whichever slot wrote it.
- FRAMING_ERRORS counts both a framing error and a receive fault that meet in one cycle.

The region pass change was first tried as an ECO on release 1.0's routed database, and its detailed route never ended
clean (`runs/eco_region_pass.rst`). Release 1.1 is therefore a new run of the whole flow on the repaired sources. The
ECO stage, its patches in `eco/` and its sign-off configuration stay in the tree, outside the build and CI, and run at
f5b9838.

Release 1.1's layout is that of commit 6701c37 (`runs/release_1_1.rst`), its third layout: the RTL of 1d1041a, which
adds the map entry repair above to the sources of the second layout, and a clock tree stage that sizes clock gates
by their net's span as well as their register count. It was built by `make final views pins` from an empty `build/`.
`make signoff` on it gives **SIGNOFF PASS** (30 checks passed; frozen, antenna, levels and record not applicable) in
both modes at SS, TT and FF, and every own check passes. `signoff run --release` on the same layout gives **SIGNOFF
PASS** (31 passed, the 11 planted faults and the 14 recorded figures among them; frozen, antenna and levels not
applicable) and leaves nothing open. Setup is +8.2 ps (SS) and hold +6.6 ps (shift, FF); the router left 0
violations, and lvs, drc and routing pass. Its views are in `views/` and its reports in `reports/`; release 1.0's
views are those of cc45279. The second layout (63f560b) failed sign-off's clock slew at TT on three registers behind
one ICGx2 clock gate copy that drove them over 15.5 fF, and was dropped. Later commits change only the bench,
documents and records, which the flow does not read.

![Release 1.1's third layout, routed and filled](runs/release_1_1_route.png)

## Targets

The figures are those of release 1.0's layout unless a row names release 1.1. Release 1.1's figures come from
`make signoff` on the layout of 6701c37 (`runs/release_1_1.rst`).

| Target | Limit (specification) | Measured | Run |
|---|---|---|---|
| Clock, `func` | 941.18 ps, every clock's setup slack >= 0 | +14.0 ps (SS), +137.3 ps (TT), +196.4 ps (FF); shift +89.6 ps (SS). Release 1.1: +8.2, +159.1, +210.5 ps; shift +81.9 ps | `signoff run`, `runs/release_1_0.rst`; release 1.1 `runs/release_1_1.rst` |
| Hold, every corner and mode | slack >= 0 | func: +29.4 ps (SS), +18.0 ps (TT), +6.2 ps (FF); shift: +1.4 ps (FF); output hold at least +33.5 ps. Release 1.1: func +29.6, +17.1, +9.2 ps (FF); shift +29.6, +17.1, +6.6 ps (FF) | same run |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no violation; worst slew 313.3 ps against 320 ps (test_enable_split15/A) | same run |
| core_clk tree | skew at most 80 ps, insertion at most 350 ps | routed: skew 62.7 ps, insertion 301.8 ps at u_corrector/order[47][5], with the 5% late derate; SRAM clock pins inside the registers' range. Release 1.1: skew 58.2 ps, insertion 311.5 ps at u_corrector/g_entry[43].syndromes[39]; sign-off's worst clock slew 47.8 ps | own clock check (`make checks`), same run |
| rx_clk trees | skew at most 30 ps, insertion at most 120 ps | routed: 3.7 to 6.3 ps, at most 115.6 ps | own clock check, same run |
| Port registers | within 30 ps of the mean arrival (ASAP7 5% or 30 ps) | signoff clocks passes at every corner (core_clk 9.6 ps at SS) | `signoff run`, same run |
| Global route overflow | none before detailed routing | none (28.7% of the capacity used); release 1.1: none (28.45%) | same run |
| Detailed route | no violation, no open | 0 router violations in 1,419 s on 14 threads; signoff routing finds no open or short. Release 1.1: 0 violations in 1,419 s, routing and lvs pass | same run |
| DRC | no class of error beyond a stock block's | 0 violations, the GDS equal to the database | `signoff run`, same run |
| LVS | every pin on the database's net | pass (7 of 7 items), 0 of 86,019 nets open | same run |
| Static IR drop | at most 3% per rail, SRAMs at 4 mW | 2.00% (14.0 mV) on VDD, 1.89% on VSS; release 1.1: 2.00% (14.0 mV) | same run, `runs/power_grid.rst` |
| Power | reported | 103.6 mW at TT on the workload (release 1.1: 103.8 mW). 75.8 mW of it is the ten SRAMs: 35.8 mW from their Liberty models and 40 mW from the specification's 4 mW each, which sign-off adds | same run |
| Clean stripe time (`bench_stripe_ns`) | at most 50 ns | 49.96 ns | `signoff run` (bench), same run |
| Receive latency | at most 9 core cycles | 6.41 cycles (5.66 in simulation over 10 runs, plus 700 ps for the pointer crossing) | `make rx-latency`, `reports/rx_latency.txt` |
| Host-write stripe check | one core cycle from the registered request | one cycle: every request answered exactly in cycle n+2 | bench run hostwrite and the lock unit bench |
| Scan shift (14 chains) | every chain shifts through | all 14 chains traced and shifted, 0 wrong bits | `make check-scan`, same run |
| Four-state reset | no control output unknown after reset | pass on the synthesis and layout netlists | `make checks`, same run |
| Gray pointer crossings (8 buses) | at most 700 ps, at most 100 ps between bits | 144.9 ps worst (SS, lane 2 read), 35.6 ps widest spread, on the extracted wires; release 1.1: 120.6 ps, 14.2 ps | `reports/gray_crossings.txt`, same run |
| SLVT share | at most 25% of cells | 2.3% of 85,346 standard cells (the core clock tree); release 1.1: 2.5% of 86,401 | own slvt check, same run |
| Outline and utilization | 5:1 strip, starting at 54% (within 2.5 points for a later netlist); die at most 28,577 um2 (locked goal) | 378.0 x 75.6 um (28,576.8 um2), 62.1%; release 1.1 starts at 55.4% and ends at 62.6% | CI floorplan check and signoff goals, same run; own util check (which judges the start only since b1a59d9) on release 1.1's floorplan |
| Placed cells | about 50,000 (estimate) | 85,346 standard cells, 13,665.5 um2; planned size per unit in `doc/plan.rst` | same run |
| Layers | signal M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 only; signoff routing layers pass | same run |
| Lock protocol | model-checked before the RTL | both Murphi models pass (1.43 and 3.51 million states) | `make model`, 14bee95 |
| Mutants | 26 of 30, 14 of 20 in control logic | release 1.0: 26 of 30 (86.7%), 17 of 20 (85%); release 1.1: 28 of 30 (93.3%), 16 of 20 (80%) | `signoff run`, same run; release 1.1's sign-off |
| Coverage | 90% of lines and branches | release 1.0: 99.3% of lines, 97.6% of branches; release 1.1: 99.3%, 97.8% | `signoff run`, same run; release 1.1's sign-off |
| Equivalence, RTL check, gate simulation | every item of `signoff run` | size, structure, equiv, crossings, rtl and gatesim (22 of 22) pass | same run |
| Planted faults | each fails a check that passes without it | release 1.1: 11 of 11 with `--release`; release 1.0: 9 of 9 with `--release` (3 lock faults caught by bench run hostwrite; the reset, gray, slvt, util, clocks and scan faults each fail their check). The util fault then failed only because the truncated database could not be read; its new fault (a floorplan short of cells) fails on the figures, and the reset race check's fault fails by its cases | `signoff run`, same run; `make check-util-fault`, `make check-reset-race-fault` |

## Open items

No target of the specification is open on release 1.0 or on release 1.1, and `signoff/pending` is gone.
These weaknesses stay:

- Margins are thin. Release 1.1: shift hold +6.6 ps at FF, func hold +9.2 ps at FF, setup +8.2 ps at SS. Release 1.0:
  shift hold +1.4 ps at FF (hw_req_stripe[29] into the stripe lock), func hold +6.2 ps at FF, setup +14.0 ps at SS. Flat timing at a top level has been seen on this kit to read a block's hold 4 to 6 ps worse
  than the block alone, so integration must time the block in place. The 14 worst setup endpoints after the first
  few are cmd_ready paths with about 30 ps each.
- The global route stage's slew estimate of long nets with many loads reads low. On the release run a scan_en net of
  57 clock gate test enables passed the stage's 30% margin and read 330 ps once extracted (limit 320 ps). The stage
  now splits every net that reaches more than 32 clock gate test enables (20 nets), which mends this class only.
  Splitting every net at 32 loads cost 24 ps of setup after routing and was dropped.
- The ECO stage resizes and adds cells and reroutes only the changed nets, and it routed two edits in open areas of
  the third layout clean. In the crowded corrector area, one new net of the release run's first route ended with 68
  router violations, 28 of them shorts, and that layout was dropped (`runs/eco_stage.rst`). The stage stops only on
  unrouted nets and leaves router violations to sign-off. Its repair_design step stops with RSZ-0074 on a routed
  database, so a slew miss that a threshold voltage swap cannot mend has only the load split.
- The release run was not one uninterrupted `make` from a clone of the release commit. The clone was taken at
  f0fea27 and brought to cc45279 by four pulls, each before the stage that the new commits changed, and the first
  route, a second global route and one crashed global route were dropped on the way (`runs/release_1_0.rst`).
- Mutants on release 1.1's sources: six survive (28 of 30 and 16 of 20 caught), each with its reason in
  `doc/verification.rst`. Three are equivalent at the ports by reading, not by the check's proof (reset_sync.sv:11,
  bch_corrector.sv:74, apb_bridge.sv:207), and scrub_controller.sv:1331 (st_spare cleared in reset) is read as
  equivalent too. The log arbiter's order (error_log.sv:118) is left free by the interface note, and the SRAM read
  enable (sram_accumulator.sv:12) only wastes reads. The rebuild time mutant (now rebuild_unit.sv:385) is caught by
  the rebuild run's hold bound.
- The twelve bench runs took 24.9 s in release 1.1's sign-off on this session's machine, within the 40 s that
  signoff's bench check notes. On the machine of earlier sessions the same runs took 47 s in the sign-off of the
  second layout (63f560b), over it, so the figure follows the machine.
- The hostwrite run fails on seeds 4 and 5 (signoff runs seed 1): a second go for a stripe read again discards that
  read (OVERWRITE_SKIP), and the bench still expects its drift rewrite. This is a gap of the bench's model, also
  before release 1.1's changes, and is not mended.
- The hold bound of the specification is derived by reasoning from the RTL's structure and measured maxima, not
  proved. The bench checks it only with nothing in the corrector and cmd_ready high. The test of coinciding framing
  counts meets the counting cycle at CHIEN_PAR 8 only, found by a sweep, and nothing at the ports shows that a trial
  met it. The drain fault's second form (a READ_STRIPE waiting behind a WRITE_LINE held across a drain) is mended by
  construction and not driven by a test. The test of a read again after another slot's retirement drives the
  READ_STRIPE form only; the drift rewrite of a retired line and a loss recorded by the other slot are mended by the
  same change and not driven.
- The reset race check models a reset that reaches flops one edge apart on the units that it extracts (command port,
  rewrite unit, stripe lock, packet count, APB bridge), with no metastability longer than a cycle and a fixed seed.
  The receive channels keep their synchronizers' output directly, since their reset clears the whole receive path.
  Five of the eight stripe lock faults are caught by the lock unit bench and not by the top-level bench.
- The hand-off SDC of each mode is now written from the mode's own constraints (7.6 kB func, 4.2 kB shift, was
  0.4 and 7.4 MB from write_sdc); the views of release 1.0 were renewed for it (`make handoff`).
- Release 1.1's second layout (63f560b) failed sign-off's clock slew at TT on the three registers behind the clock
  gate copy `clkgate_copy_360` (ICGx2_ASAP7_75t_SL driving 15.5 fF from afar): 66.0 ps against 60 ps, and the own
  clock check's skew (84.4 ps against 80 ps). The clock tree stage now sizes each gate from its net's span as well as
  its register count (6701c37), so 1,130 of the 1,240 gates are ICGx4; the scripted ECO edit of the one gate that the
  second layout needed was not written. The first layout of the same sources (flow of 62987c4) was dropped with 274
  router violations from the ECO stage's load split; the global route stage now splits test enable nets until no part
  reaches more than 32 loads (ebd6b60).
- On the second layout the ECO stage's threshold voltage swaps, made with the global router's incremental mode open,
  dropped the wires of the 19 nets on the four swapped cells, and the stage wrote the database with them open
  (sign-off: lvs 19 open nets, hold -11.7 ps). Routing those nets again stopped three times on DRT-1231 at test
  enables far from any swap, with more violations each time. Swaps alone are now applied in a session of their own
  with every wire kept (63f560b). An ECO that resizes or adds cells still routes the lost nets again, which is the
  step that failed here.
- The four open nets of the second route before release 1.0 (`runs/second_route.rst`) were never explained; no
  later layout has had one.
- CI: `.ci/run` on a clean clone of 204e668 with an empty HOME passed 14 of 14 checks in 924 s (15 min 24 s), with
  nothing else running; on cf21fa5, beside the clock tree and global route stages of release 1.1's third layout, in
  808 s. On the machine of earlier sessions it took
  1,307 s (75f385f), against the 20 minutes aimed for. CI places with the lean setting, so its placement is not
  the one that `make place-all` gives, and CI judges no slack.

## Hand-off set

The files that chip integration reads are committed in `views/`, each marked in its first line as generated by the
flow's views or pins stage: the LEF abstract (`pawnee_ras.lef`), a Liberty timing model for each sign-off corner
(`pawnee_ras_slow.lib`, `pawnee_ras_typical.lib`, `pawnee_ras_fast.lib`), the constraints of each mode
(`pawnee_ras_func.sdc`, `pawnee_ras_shift.sdc`) and the pin order of the PHY and scheduler edges (`pins_south.txt`,
`pins_north.txt`). `make handoff` rebuilds them and copies them over, and sign-off's rebuilt check holds them equal to
the files just built (8 of 8 in the release run). The GDS, the netlist and the SPEF of each corner are built by
`make views` into `build/views` and are not committed. `doc/integration.rst` lists each file, how it was made and what
it leaves out, with the pin order tables. Two generated reports are committed as well: `reports/gray_crossings.txt`
(every bit of the eight Gray pointer buses at SS, TT and FF, from `make gray-report`) and `reports/rx_latency.txt`
(from `make rx-latency`).

The committed views and `reports/gray_crossings.txt` come from release 1.1's layout of 6701c37; those of release 1.0
are in the tree at cc45279. `make rx-latency` on the release 1.1 sources wrote
`reports/rx_latency.txt` byte-equal to release 1.0's (5.66 cycles in simulation, 6.41 with the crossing).

## RTL freeze

The RTL was frozen at the content of `rtl/` in 770ac73. From here an RTL change needs a reason from a report, a review
or a failing test, given in its commit and in `runs/`. These changes have followed:

- af38c7e: the scrub controller holds the error cause as one timeout flag, because signoff's rtl check could not prove
  a 4-bit kind whose top bit synthesis had removed as a constant (`runs/route_trial.rst`). The same commit keeps
  register and state names in synthesis.
- f0fea27: COMPARE_MISMATCH events from the rewrite unit carry the stripe's pass in the log, as the interface note
  gives for every event. The new bench run compare failed on it, because the log held pass 0 for a stripe read in
  pass 1 (`doc/verification.rst`).
- Release 1.1: the region pass interrupt and counter (1443b90), and the repairs listed under Release 1.1 (62987c4,
  1d1041a), each of a reported fault and with a bench test that fails before it, given in its commit and in
  `runs/release_1_1.rst`.

The frozen outline is the die of 378.000 x 75.600 um (28,576.8 um2) with a core of 376.920 x 75.060 um
(28,291.6 um2).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit benches, the receive latency bench, `signoff run --only lock,design,bench,coverage,mutants` on the
sources, the flow through detailed placement, `signoff run --early` on the placed database, the crossing-bound check
and the floorplan and scan check, and ends with a pass and fail count. The flow runs with the lean setting below,
beside the benches and the sign-off of the sources, and the three checks of the placed database run side by side once
it ends.

CI places with a lean setting, because the timing-driven global placement of the real flow (1,055 s) made CI take
about 31 minutes. `make ci-place` sets FLOW_LEAN and builds in `build/ci/flow` on 10 threads, apart from the real
flow's `build/flow`. Global placement then runs without timing-driven mode and detailed placement skips setup repair,
while design repair, legalization and every other stage stay as in `make place-all`. CI's placement therefore differs
from the real flow's and misses setup by about 800 ps (2,489 failing core_clk endpoints), so CI judges no slack. The
checks of the placed database are the same three as before, now on `build/ci/flow/3_place.odb`: `signoff run --early`
(lock, SDC, constrained endpoints, exceptions and the tap rule with ideal clocks), the crossing-bound check and the
floorplan and scan check (`make ci-floorplan-check`).

On a clean clone of cc45279 with an empty HOME, `.ci/run` passed all 12 checks in 642 s on 15 cores, with the
lean flow through placement 488 s, beside the benches and the sign-off of the sources (418 s), and the three checks
of the placed database 109 s side by side (`runs/release_1_0.rst`).

`make signoff` for release 1.0 started from an empty `build/` in a clean clone: the stages that made the layout took
about 5,300 s (1 h 29 min) on 15 cores, with detailed routing 1,419 s on 14 threads, global placement 1,043 s and
global route 821 s. With the dropped routes and restarts the stages took 3 h 42 min. The sign-off command then took
about 15 minutes on 12 cores and the own checks about 20 minutes (`runs/release_1_0.rst`).

| Target | What it does |
|---|---|
| `make model` | Runs the two Murphi models of the stripe lock (outside CI, about three minutes) |
| `make test-model`, `make test-bch`, `make test-lock`, `make test-rx`, `make test-units-f`, `make test-units-g` | Unit checks of the reference model and of the RTL units |
| `make rx-latency` | Receive latency bench: four channels and the deskew over random phases and skews |
| `make bench`, `make bench-one TEST=name` | The top-level testbench, as signoff runs it |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `dplace`, `place-all` | The flow stages through detailed placement, each redone only when its inputs' content changes |
| `make cts`, `grt`, `route`, `eco`, `final`, `views`, `pins`, `route-all` | Clock trees, routing, ECO, GDS and the hand-off views |
| `make handoff` | Copies the hand-off views to `views/` and renews the pin tables of `doc/integration.rst` |
| `make checks`, `make gray-report` | The project's own checks of the targets that signoff does not measure; the Gray crossing report |
| `make check-reset-race`, `make check-reset-race-fault` | The reset race check of the core and APB decisions (also in CI), and its planted fault |
| `make signoff` | Every stage through the GDS and the views, then the whole sign-off command, `make checks` and `make gray-report` |
| `make ci-place`, `make ci-floorplan-check` | CI's lean flow through placement in `build/ci/flow`, and its floorplan check |

Tools the project needs, all on the build machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest (installed by `.ci/run`) and rumur for `make model` (Debian package `rumur`). `build/`
holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the derived sizes and margins.
- `doc/interface.rst`: every port, register and command format, and what happens where requests meet.
- `doc/integration.rst`: what the block assumes of its neighbours, clocks and resets, and the pin order.
- `doc/design_review.rst`: the review findings with the test or run that covers each.
- `doc/lock_model.rst`: the Murphi models of the stripe lock and what they found.
- `doc/verification.rst` and `doc/own_checks.rst`: the testbench and the project's own checks.
- `runs/`: the run table and a record of each run that decided something.

There is one level, so no flat-timing merge of partitions is needed, and the IR-drop limit is the block's own.
