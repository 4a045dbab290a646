# Pawnee-RAS

Pawnee-RAS is the media RAS engine of a persistent-memory module controller. One engine serves four media channels:
it patrol-reads stripes of eight BCH codewords (t = 8 over GF(2^10), 640-bit codewords), corrects the codewords that
fail, rewrites lines whose cells have drifted, rebuilds a lost codeword from the stripe's XOR parity and retires lines
that keep failing, copying them to spares. It is hardened as one flat block, `pawnee_ras`, in ASAP7 at 1.0625 GHz with
ten SRAM macros, between the media PHY (south edge) and the media scheduler (north edge).

![Routed block: the ten SRAMs along the north edge, the four receive fences along the south edge](runs/route.png)

The picture is the routed and filled block (378 x 75.6 um) of the third routed layout (`runs/third_route.rst`).

`signoff run signoff/pawnee_ras.toml` passes on the third routed layout: **SIGNOFF PASS** (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable), in both modes at the slow, typical and fast corners.
`make` built it stage by stage from an empty `build/` on a new machine, through synthesis, placement, the clock trees
and routing, and `make signoff` then ran the ECO, fill, GDS, the hand-off views, the command and the own checks
(`runs/third_route.rst`; the command's first run there failed only on five pending rows left from the second layout,
which were removed before the passing run). Two targets that signoff does not judge stay open, in
`signoff/pending` and below: core_clk insertion misses its 350 ps by 4.0 ps in the own clock check, and the cell
count is far above the planned 50,000. The specification, the RTL, the testbench, the lock models and the whole flow
are in place, and the RTL is frozen.
Figures come from that layout (flow at f5d6c86: 2950c29 for the power stage, 8f25f15 for the clock trees, f5d6c86
for the ECO) unless the row names another.

## Targets

| Target | Limit (specification) | Measured | Run |
|---|---|---|---|
| Clock, slow corner, `func` | 941.18 ps, every clock's setup slack >= 0 | +2.3 ps (SS); +157.1 ps (TT), +219.6 ps (FF); shift +110.0 ps (SS) | `signoff run`, `runs/third_route.rst` |
| Hold, every corner and mode | slack >= 0 | func: +28.1 ps (SS), +16.6 ps (TT), +8.1 ps (FF); shift: +7.9 ps (FF); output hold at least +38.2 ps | same run |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no violation (22 scan_en pins over 320 ps on the second layout) | same run |
| core_clk tree | skew at most 80 ps, insertion at most 350 ps | routed: skew 68.2 ps; insertion 354.0 ps at a corrector register, with the 5% late derate (open); SRAM clock pins within the registers' range | own clock check (`make checks`), same run |
| rx_clk trees | skew at most 30 ps, insertion at most 120 ps | routed: 3.4 to 6.1 ps, at most 113.6 ps | own clock check, same run |
| Port registers | within 30 ps of the mean arrival (ASAP7 5% or 30 ps) | signoff clocks passes at every corner | `signoff run`, same run |
| Global route overflow | none before detailed routing | none (28.1% of the capacity used) | same run |
| Detailed route | no violation, no open | 0 router violations in 2,249 s on 14 threads; signoff routing finds no open or short | same run |
| DRC | no class of error beyond a stock block's | 0 violations, the GDS equal to the database | `signoff run`, same run |
| LVS | every pin on the database's net | pass (7 of 7 items) | same run |
| Static IR drop | at most 3% per rail, SRAMs at 4 mW | 2.00% (14.0 mV) on VDD, 1.89% on VSS | `signoff run`, same run, `runs/power_grid.rst` |
| Power | reported | 102.0 mW at TT on the workload. 75.8 mW of it is the ten SRAMs: 35.8 mW from their Liberty models (2.9 to 5.9 mW each) and 40 mW from the specification's 4 mW each, which sign-off adds | same run |
| Clean stripe time (`bench_stripe_ns`) | at most 50 ns | 49.96 ns | `signoff run` (bench), same run |
| Receive latency | at most 9 core cycles | 6.41 cycles (5.66 in simulation, plus 700 ps for the pointer crossing) | `make rx-latency`, 7f1cff2 |
| Host-write stripe check | one core cycle from the registered request | one cycle: every request answered exactly in cycle n+2 | bench run hostwrite and the lock unit bench, b09e721 |
| Scan shift (14 chains) | every chain shifts through | all 14 chains traced and shifted, 0 wrong bits | `make check-scan`, same run |
| Four-state reset | no control output unknown after reset | pass on the synthesis and layout netlists | `make checks`, same run |
| Gray pointer crossings (8 buses) | at most 700 ps, at most 100 ps between bits | 117.9 ps worst (slow), 17.9 ps widest spread, on the extracted wires | `make checks`, same run |
| SLVT share | at most 25% of cells | 0.2% of 85,159 standard cells | own slvt check, same run |
| Outline and utilization | 5:1 strip, starting at 54% | 378.0 x 75.6 um, 62.0% | own util check, same run |
| Placed cells | about 50,000 | 85,159 standard cells, 13,639.8 um2 (open, architectural) | same run, `runs/first_synthesis.rst` |
| Layers | signal M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 only; signoff routing layers pass | same run |
| Lock protocol | model-checked before the RTL | both Murphi models pass (1.43 and 3.51 million states) | `make model`, 14bee95 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 (86.7%), 17 of 20 (85%) | `signoff run`, same run |
| Coverage | 90% of lines and branches | 98.0% of lines, 96.4% of branches (in CI) | `signoff run`, same run |
| Equivalence, RTL check, gate simulation | every item of `signoff run` | size, structure, equiv, crossings, rtl and gatesim (18 of 18) pass | same run |

## Open items

- core_clk insertion is 354.0 ps against 350 ps at the slow corner with the SDC's 5% late derate (own clock check),
  at a corrector register, while the skew (68.2 ps) passes. The clock tree stage read 328.7 ps on placement wires without
  the derate. Three tree designs have missed it (the tree builder's 567 ps, the hand-built tree with SRAMs on the
  nearest leaf at 419.2 ps, this one at 354.0 ps). On the latest register's clock path, the root's 94.5 um wire to the east half
  of the H-tree takes 28.7 ps and its clock gate (an RVT ICGx2, chosen for one or two registers) 59.9 ps against
  about 40 ps for a leaf buffer (`runs/third_route.rst`, `signoff/pending`).
- The placed cell count is far above the planned 50,000 (`signoff/pending`). CHIEN_PAR is already at its smallest
  value. The excess comes from the corrector's 48-entry syndrome store, held registers that ASAP7 builds from a flop
  and a multiplexer, and the patch queues (`runs/first_synthesis.rst`).
- Setup at SS is met by 2.3 ps only, and hold at FF by 7.9 ps.
- The global route stage reads the scan port constraints before it estimates any wire, so its scan output leads are
  too small (93.0 ps against 174.6 ps at the clock tree stage for scan_out[10]). The clock tree stage pads those
  outputs and sign-off's shift output hold passes, but the global route stage alone would not.
- The four open nets of the second layout were not explained. The third layout has none.
- The ECO stage can only swap threshold voltages, because the detailed router broke untouched nets when it routed
  incrementally (`runs/eco_round.rst`). A miss that needs a new cell goes back to the stages before detailed routing.
- CI places with the lean setting, so its placement is not the one that `make place-all` gives, and no slack is
  checked in CI. The expected 15 minutes rests on one trial of the lean flow and its checks on a loaded machine and on
  the bench side measured before. The whole of `.ci/run` has not been run with the lean setting yet.
- Seven surviving mutants are listed with reasons in `doc/verification.rst`.

## RTL freeze

The RTL was frozen at the content of `rtl/` in 770ac73. From here an RTL change needs a reason from a report, a review
or a failing test, given in its commit and in `runs/`. One change has followed, af38c7e: the scrub controller holds
the error cause as one timeout flag, because signoff's rtl check could not prove a 4-bit kind whose top bit synthesis
had removed as a constant (`runs/route_trial.rst`); the same commit keeps register and state names in synthesis. The
rtl check passes on the second and third routed layouts, which are built from that RTL.

The frozen outline is the die of 378.000 x 75.600 um (28,576.8 um2) with a core of 376.920 x 75.060 um
(28,291.6 um2). Synthesis of the RTL at 770ac73 gave 83,208 cells and 11,714.9 um2 of standard cells, 15,457.9 um2 with
the SRAMs' Liberty areas (synthesis statistics at 3fc2960). Synthesis of af38c7e gives 82,619 cells and 15,400.5 um2
with the SRAMs (11,657.5 um2 of standard cells), and the routed layout holds 13,705.9 um2 of standard cells.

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

We expect CI to take about 900 s (15 minutes) on 15 cores, set by the benches and the sign-off of the sources (about
890 s), which now end after the flow and its checks. In one trial on a clean clone of 1e7c118 with the lean setting,
on a machine loaded by other runs and with 6 flow threads, the lean flow took 582 s (synthesis 220 s, floorplan 14 s,
power grid 69 s, scan 12 s, global placement 121 s, scan stitching 11 s and detailed placement 131 s). The three
checks then passed side by side in 154 s. The whole of `.ci/run` was not run in that trial.

`make signoff` on the third routed layout started from an empty `build/` on a new machine: the stages from
synthesis to the views took about 6,700 s (1 h 52 min) on 15 cores, with detailed routing 2,249 s on 14 threads,
global placement 1,055 s and global route 1,243 s; the sign-off command took about 20 minutes on 12 cores and the own
checks about 17 minutes (`runs/third_route.rst`). The second layout's run from a clean clone took 17,099 s, with
restarts (`runs/second_route.rst`).

| Target | What it does |
|---|---|
| `make model` | Runs the two Murphi models of the stripe lock (outside CI, about three minutes) |
| `make test-model`, `make test-bch`, `make test-lock`, `make test-rx`, `make test-units-f`, `make test-units-g` | Unit checks of the reference model and of the RTL units |
| `make rx-latency` | Receive latency bench: four channels and the deskew over random phases and skews |
| `make bench`, `make bench-one TEST=name` | The top-level testbench, as signoff runs it |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `dplace`, `place-all` | The flow stages through detailed placement, each redone only when its inputs' content changes |
| `make cts`, `grt`, `route`, `eco`, `final`, `views`, `pins`, `route-all` | Clock trees, routing, ECO, GDS and the hand-off views |
| `make checks` | The project's own checks of the targets that signoff does not measure |
| `make signoff` | Every stage through the GDS and the views, then the whole sign-off command and `make checks` |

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
