# Pawnee-RAS

Pawnee-RAS is the media RAS engine of a persistent-memory module controller. One engine serves four media channels:
it patrol-reads stripes of eight BCH codewords (t = 8 over GF(2^10), 640-bit codewords), corrects the codewords that
fail, rewrites lines whose cells have drifted, rebuilds a lost codeword from the stripe's XOR parity and retires lines
that keep failing, copying them to spares. It is hardened as one flat block, `pawnee_ras`, in ASAP7 at 1.0625 GHz with
ten SRAM macros, between the media PHY (south edge) and the media scheduler (north edge).

![Routed block: the ten SRAMs along the north edge, the four receive fences along the south edge](runs/route.png)

The picture is the routed and filled block (378 x 75.6 um) of the second routed layout (`runs/second_route.rst`).

The block is **not signed off**. The specification, the RTL, the testbench, the lock models and the whole flow are
in place, and the RTL is frozen. `make signoff` has run from a clean checkout through synthesis, placement, the clock
trees, routing, the ECO, fill, GDS, the hand-off views, the whole `signoff run` in both modes and the own checks
(`runs/second_route.rst`). The detailed router left no violation, DRC passes and the static drop is 2.0%. Setup
is met in both modes. Hold misses at one SRAM and on one scan output, and four nets are open in signoff's trace.
What still fails is listed below and in `signoff/pending`.
Figures come from that run (flow at 844a568 with 52ec831, ECO at efc3375) unless the row names another.

## Targets

| Target | Limit (specification) | Measured | Run |
|---|---|---|---|
| Clock, slow corner, `func` | 941.18 ps, every clock's setup slack >= 0 | +9.4 ps (SS); +152.3 ps (TT), +214.7 ps (FF); shift +99.2 ps (SS) | `signoff run`, `runs/second_route.rst` |
| Hold, every corner and mode | slack >= 0 | func: +27.3 ps (SS), +14.9 ps (TT), -8.6 ps (FF) on 3 inputs of one SRAM; shift: -11.7 / -24.4 / -32.8 ps on scan_out[10] (open) | same run |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 22 pins over 320 ps at FF, all on the scan_en tree to clock gates, worst 327.1 ps (open); 175 on the first layout | same run |
| core_clk tree | skew at most 80 ps, insertion at most 350 ps | routed: skew 124.9 ps (73.3 ps over the flops alone), insertion 419.2 ps at the retire SRAM's clock pin (open); 47.3 and 332.3 ps over the registers at the clock tree stage | own clock check (`make checks`), `runs/second_route.rst` |
| rx_clk trees | skew at most 30 ps, insertion at most 120 ps | routed: 3.5 to 5.6 ps, at most 113.0 ps | own clock check, same run |
| Port registers | within 30 ps of the mean arrival (ASAP7 5% or 30 ps) | signoff clocks passes at every corner | `signoff run`, same run |
| Global route overflow | none before detailed routing | none (28.3% of the capacity used) | same run |
| Detailed route | no violation, no open | 0 router violations in 4,246 s on 14 threads; 4 nets open by signoff's trace (open) | same run |
| DRC | no class of error beyond a stock block's | 0 violations (59,913 stock markers not judged), 61 of 304 windows | `signoff run`, same run |
| LVS | every pin on the database's net | 6 of 7 items; the same 4 open nets (open) | same run |
| Static IR drop | at most 3% per rail, SRAMs at 4 mW | 2.0% (14.0 mV); 5.3% and 5.8% on the first layout | `signoff run`, `runs/power_grid.rst` |
| Power | reported | 102.0 mW at TT on the workload, 75.8 mW of it in the SRAMs at 4 mW each | same run |
| Clean stripe time (`bench_stripe_ns`) | at most 50 ns | 49.96 ns | `signoff run` (bench), same run |
| Receive latency | at most 9 core cycles | 6.41 cycles (5.66 in simulation, plus 700 ps for the pointer crossing) | `make rx-latency`, 7f1cff2 |
| Host-write stripe check | one core cycle from the registered request | one cycle: every request answered exactly in cycle n+2 | bench run hostwrite and the lock unit bench, b09e721 |
| Scan shift (14 chains) | every chain shifts through | all 14 chains traced and shifted, 0 wrong bits (after the trace fix 70175f1) | `make check-scan`, same database |
| Four-state reset | no control output unknown after reset | pass on the layout netlist | `make checks`, same run |
| Gray pointer crossings (8 buses) | at most 700 ps, at most 100 ps between bits | 119.2 ps worst (slow), 16.3 ps widest spread, on the extracted wires | `make checks` after `signoff run`, same run |
| SLVT share | at most 25% of cells | 0.2% of 86,090 standard cells | final stage cell count, same run |
| Outline and utilization | 5:1 strip, starting at 54% | 378.0 x 75.6 um, 62.3% (signoff placement) | same run |
| Placed cells | about 50,000 | 86,090 standard cells, 13,705.9 um2 (open, architectural) | same run, `runs/first_synthesis.rst` |
| Layers | signal M1 to M7, power M8 and M9 | signals on M2 to M7 (2,527 um on M7); signoff routing layers pass | same run |
| Lock protocol | model-checked before the RTL | both Murphi models pass (1.43 and 3.51 million states) | `make model`, 14bee95 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 (86.7%), 17 of 20 (85%) | `signoff run`, same run |
| Coverage | 90% of lines and branches | 98.0% of lines, 96.4% of branches (in CI) | `signoff run`, same run |
| Equivalence, RTL check, gate simulation | every item of `signoff run` | size, structure, equiv, crossings, rtl and gatesim (18 of 18) pass | same run |

## Open items

- Hold at the fast corner misses by 8.6 ps on three data inputs of the retire SRAM `u_scrub/u_retire0`, and its clock
  pin arrives at 419 ps, which breaks the core_clk insertion (350 ps) and skew (80 ps) targets. The clock tree stage
  hangs each SRAM's clock pin on the nearest leaf, 40.6 um away for this one. The fix is a leaf buffer of its own beside
  each SRAM's clock pin; it needs the tree, global route and detailed route again (`runs/second_route.rst`).
- In shift, scan_out[10] misses output hold by 11.7 to 32.8 ps. The receive chains end on the short rx trees, and the
  flow pads scan inputs for hold but no scan output. A minimum output delay on the scan outputs in the flow, as
  `flow/scan_inputs.tcl` does for the inputs, is the planned fix.
- Four nets (net5261, net5260, net7212, net7213) are open in signoff's trace of the database and in lvs, although the
  detailed router ended with 0 violations and every net has wires. The cause is not found yet (`signoff/pending`).
- 22 clock gate test enables on the scan_en tree are over the 320 ps slew limit at FF, by at most 7.1 ps.
- The placed cell count is far above the planned 50,000 (`signoff/pending`). CHIEN_PAR is already at its smallest
  value. The excess comes from the corrector's 48-entry syndrome store, held registers that ASAP7 builds from a flop
  and a multiplexer, and the patch queues (`runs/first_synthesis.rst`).
- The ECO stage can only swap threshold voltages, because the detailed router breaks untouched nets when it routes
  incrementally (`runs/eco_round.rst`). A miss that needs a new cell goes back to the stages before detailed routing.
- CI takes about 44 minutes (2,624 s at 3053063), most of it in global placement, against the 20 minutes
  aimed for.
- Seven surviving mutants are listed with reasons in `doc/verification.rst`.

## RTL freeze

The RTL was frozen at the content of `rtl/` in 770ac73. From here an RTL change needs a reason from a report, a review
or a failing test, given in its commit and in `runs/`. One change has followed, af38c7e: the scrub controller holds
the error cause as one timeout flag, because signoff's rtl check could not prove a 4-bit kind whose top bit synthesis
had removed as a constant (`runs/route_trial.rst`); the same commit keeps register and state names in synthesis. The
rtl check passes on the second routed layout, which is built from that RTL.

The frozen outline is the die of 378.000 x 75.600 um (28,576.8 um2) with a core of 376.920 x 75.060 um
(28,291.6 um2). Synthesis of the RTL at 770ac73 gave 83,208 cells and 11,714.9 um2 of standard cells, 15,457.9 um2 with
the SRAMs' Liberty areas (synthesis statistics at 3fc2960). Synthesis of af38c7e gives 82,619 cells and 15,400.5 um2
with the SRAMs (11,657.5 um2 of standard cells), and the routed layout holds 13,705.9 um2 of standard cells.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit benches, the receive latency bench, `signoff run --only lock,design,bench,coverage,mutants` on the
sources, the flow through detailed placement, `signoff run --early` on the placed database, the crossing-bound check
and the floorplan and scan check, and ends with a pass and fail count. It took 2,624 s on 15 cores at 3053063, most
of it in global placement, against the 20 minutes aimed for.

`make signoff` from a clean clone (07:50 to 12:36 on 15 cores) took 17,099 s, 4 h 45 min. That includes a global route
stopped after 8 minutes for the margin change, and the ECO, fill, views and the sign-off command run a second time
after the lvs fix (about 41 minutes of the first pass lost). Detailed routing took 4,246 s on 14 threads, global
placement 1,490 s, global route 1,844 s, the sign-off command about 27 minutes on 12 cores and the own checks 21
minutes (`runs/second_route.rst`).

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
