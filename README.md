# Pawnee-RAS

Pawnee-RAS is the media RAS engine of a persistent-memory module controller. One engine serves four media channels:
it patrol-reads stripes of eight BCH codewords (t = 8 over GF(2^10), 640-bit codewords), corrects the codewords that
fail, rewrites lines whose cells have drifted, rebuilds a lost codeword from the stripe's XOR parity and retires lines
that keep failing, copying them to spares. It is hardened as one flat block, `pawnee_ras`, in ASAP7 at 1.0625 GHz with
ten SRAM macros, between the media PHY (south edge) and the media scheduler (north edge).

![Placed block: the ten SRAMs along the north edge, the four receive fences along the south edge](runs/place.png)

The picture is the placed block (378 x 75.6 um), drawn from the run recorded in `runs/placement.rst`.

The block is **not signed off**. The specification, the RTL, the testbench, the lock models and the flow through
detailed placement are in place, and the placed design meets every clock at the slow corner with ideal clocks. The
clock trees, routing, GDS, the hand-off views and the whole `signoff run` have not run on the design yet, so no
figure below comes from a routed layout. Each row names the run and the commit that gave its figure.

## Targets

| Target | Limit (specification) | Measured | Run |
|---|---|---|---|
| Clock, slow corner, `func` | 941.18 ps, every clock's setup slack >= 0 | worst +5.5 ps (core_clk), every clock positive, ideal clocks, placement wires | `runs/placement.rst`, c2cbd8c |
| Clean stripe time (`bench_stripe_ns`) | at most 50 ns | 49.96 ns | bench run workload, `signoff run --only bench`, b09e721 |
| Receive latency | at most 9 core cycles | 6.41 cycles (5.66 in simulation, plus 700 ps for the pointer crossing) | `make rx-latency`, 7f1cff2 |
| Host-write stripe check | one core cycle from the registered request | one cycle: every request answered exactly in cycle n+2 | bench run hostwrite and the lock unit bench, b09e721 |
| Gray pointer crossings (8 buses) | at most 700 ps, at most 100 ps between bits | 128 ps worst, 17.3 ps widest spread (estimate from placement) | `make check-gray` on the placed database, c2cbd8c |
| SLVT share | at most 25% of cells | 0.0% (25 of 81,271) | `make check-slvt` on the placed database, c2cbd8c |
| Outline and utilization | 5:1 strip, starting at 54% | 378.0 x 75.6 um, 55.3% at floorplan, 59.8% placed | floorplan check, `runs/placement.rst` |
| Placed cells | about 50,000 | 81,271 at CHIEN_PAR 8 (open) | `runs/placement.rst`, `runs/first_synthesis.rst` |
| Layers | signal M1 to M7, power M8 and M9 | held by the floorplan check (routing layers, supply straps and pins) | floorplan check, c2cbd8c |
| Lock protocol | model-checked before the RTL | both Murphi models pass (1.43 and 3.51 million states) | `make model`, 14bee95 |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | `signoff run --only bench,mutants`, b09e721 |
| Coverage | 90% of lines and branches | 98.0% of lines, 96.4% of branches | `signoff run --only coverage`, b09e721 |
| core_clk tree | skew at most 80 ps, insertion at most 350 ps | not measured: no clock tree on the design yet | |
| rx_clk trees | skew at most 30 ps, insertion at most 120 ps | not measured | |
| Hold at the fast corner, extracted timing, both modes | slack >= 0 | not measured | |
| Static IR drop | at most 3% per rail, SRAMs at 4 mW | not measured | |
| DRC, LVS and the rest of `signoff run` | SIGNOFF PASS | not run | |

## Open items

- Clock trees, routing, GDS, the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) and the pin order
  files: the stages are written (`make route-all`, `make views`, `make pins`) but have not run on the design.
- The whole `signoff run` in both modes, the scan shift simulation and the clock tree check on the routed design.
- The placed cell count is far above the planned 50,000 (`signoff/pending`). CHIEN_PAR is already at its smallest
  value. The excess comes from the corrector's 48-entry syndrome store, held registers that ASAP7 builds from a flop
  and a multiplexer, and the patch queues (`runs/first_synthesis.rst`).
- The core_clk setup margin at placement is only +5 ps, set by the synchronized core reset crossing the strip; the
  clock tree can take it negative (`runs/first_placement.rst`). The first clock tree misses the core_clk skew and
  insertion targets (`runs/cts_trial.rst`).
- CI takes about an hour and a half, most of it in global placement, against the 20 minutes aimed for.
- RTL is not frozen.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the unit benches, the receive latency bench, `signoff run --only lock,design,bench` on the sources, the flow
through global placement and scan stitching, `signoff run --early` on the placed database, the crossing-bound check
and the floorplan and scan check, and ends with a pass and fail count. It takes about an hour and a half on 15 cores,
most of it in global placement, against the 20 minutes aimed for.

| Target | What it does |
|---|---|
| `make model` | Runs the two Murphi models of the stripe lock (outside CI, about three minutes) |
| `make test-model`, `make test-bch`, `make test-lock`, `make test-rx`, `make test-units-f`, `make test-units-g` | Unit checks of the reference model and of the RTL units |
| `make rx-latency` | Receive latency bench: four channels and the deskew over random phases and skews |
| `make bench`, `make bench-one TEST=name` | The top-level testbench, as signoff runs it |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `dplace`, `place-all` | The flow stages through detailed placement, each redone only when its inputs' content changes |
| `make cts`, `grt`, `route`, `eco`, `final`, `views`, `pins`, `route-all` | Clock trees, routing, ECO, GDS and the hand-off views |
| `make checks` | The project's own checks of the targets that signoff does not measure |
| `make signoff` | The whole sign-off command |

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
