# Pilotfish-BDEC

Pilotfish-BDEC is the host BAR decoder and register-window dispatcher of the
DPU's emulated-device path. It sits between the PCIe controller (south) and the
emulation cluster (north), takes one memory request per cycle, finds its range
among 2,048 programmable BAR ranges with a four-level search tree, checks it
against the range's limit (SEC-DED protected), classes the offset with a window
profile, and sends it on as a doorbell, a shadow-register access or a firmware
trap. Firmware programs every table through a register-ring node on its own
clock. The block is one flat level in ASAP7 with 13 SRAMs, built for 1.0 GHz at
the SS corner.

![Layout after clock-tree synthesis](runs/bdec_cts.png)

*The block after scan stitching, clock trees and hold repair, 496 x 99 um
(`make cts` at commit `dcac3a7`, rebuilt after `c837e05`; picture by
`flow/render_layout.py`). The 13 SRAMs sit on the long edges with their pins
toward the middle channel; the west slice holds the ring node, ingress and key
flops.*

## Targets and results

The design is **not signed off**: the first full sign-off run gave SIGNOFF
FAIL. Figures are from the runs named; those that rest on the typical-only SRAM
views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| cells at first synthesis | about 50,000 | 49,611 at `TRACKER_DEPTH` 68 | `make synth`, record "First synthesis and tracker depth" |
| throughput, sustained | 1,000 headers per 1,000 cycles | 1,000 | bench run `workload`, commit `3e33433` |
| dispatch latency | at most 14 cycles | 12 | bench run `workload` |
| shadow-read completion | at most 16 cycles | 15 | bench run `workload` |
| bench runs | all pass | 12 of 12 | `make function`, commit `3e33433` |
| coverage, lines and branches | 90% | 99.48% and 99.42% | `make function` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `make function` |
| gate-level simulation, equivalence, RTL match, crossings, structure | pass | pass | record "Sign-off logic and gate-level checks on the clock-tree database" |
| scan shift, 16 chains | every chain | 15,315 flops, 0 mismatches | record "Own checks on the clock-tree database" |
| four-state reset simulation | no unknown control output | pass | `make xreset` |
| setup at SS, placed | 0, and -50 ps at placement | +2.1 ps (estimate) | record "Placement: the empty west slice" |
| setup at SS, global route | 0 | -54.3 ps (estimate) | record "Global route: pin access of the turned macros" |
| setup at SS, after clock tree | 0 | -28.1 ps (estimate) | record "Scan chains and clock trees" |
| hold at FF, after clock tree | 0 | -40.3 ps (estimate) | record "Scan chains and clock trees" |
| hold buffers | under 8% of cell area | 7.80% | record "Own checks on the clock-tree database" |
| clock-net transition | 75 ps | 59.9 ps routed, extracted (101.3 ps at the clock-tree stage's placement estimate) | record "Own checks on the clock-tree database" |
| SLVT share | at most 28% of cells | 0.4% | record "Own checks on the clock-tree database" |
| utilization | 52% at the start | 54.5% placed, 58.0% after clock tree | the run table |
| global-route overflow | 0 | 0 | record "Global route: pin access of the turned macros" |
| router markers | 0 | 0 | record "First routed database" |
| setup at SS, routed | 0 | -64.2 ps, 164 endpoints (estimate) | record "First full sign-off run" |
| hold at FF, routed | 0 | -50.7 ps, 202 endpoints (estimate) | record "First full sign-off run" |
| max transition | 100 ps | 908 pins over at SS, worst 512 ps | record "First full sign-off run" |
| static IR drop | 2% per rail | 3.7% VDD, 4.4% VSS (estimate) | record "First full sign-off run" |
| DRC | none beyond a stock block's | 307 markers of M4.W.5 | record "First full sign-off run" |
| LVS | pass | pass | record "First full sign-off run" |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 checks passed, 7 failed | record "First full sign-off run" |

## Status

RTL freeze is declared at commit `7468d9e`. Later RTL changes need a reason
from a report, a review or a failing test.

Closed:

* Specification, interface, unit interfaces, design review, integration and
  verification notes in `doc/`.
* Two protocol models (`make model`), each under five minutes.
* Full RTL at `TRACKER_DEPTH` 68 and a self-checking bench from the
  specification with a reference model, passing under sign-off with coverage
  and mutants, which CI runs.
* Own Yosys and OpenROAD flow through synthesis, floorplan, power grid, scan
  flop swap, placement, repair, global route, scan stitching, clock trees,
  detailed routing, fill and GDS, with its floorplan check and the early
  sign-off in CI.

Open:

* The first full sign-off run on the routed database failed slack (setup
  -64 ps at SS, hold -51 ps at FF), electrical (slew at the north-east
  output ports), clocks (one port register 0.7 ps outside the skew window),
  constrained (no functional port delay on the scan ports), ir (3.7% and 4.4%
  at the trap queue), drc (M4 width at the turned macros' edge vias) and record
  (no recorded run yet). The own targets check passes on the routed database.
* The routed database in that run was built stage by stage in this
  repository's flow; a single `make` from a clean checkout to GDS has not yet
  been run.
* Hand-off views have scripts (`make views`) but were not built yet.
* A wait queue filled by one function's held requests stops every function
  (design review, row C).
* B0 ECO.

Open items are listed in `signoff/pending`.

## Build and test

The test command is `make ci`, which `.ci/run` calls: the bench with coverage
and mutants through the sign-off command, the flow through detailed placement,
the floorplan check, the early sign-off on the placed database, the four-state
reset simulation and the targets check, and each own check's bad-input test.

| command | result |
|---|---|
| `make ci` | the CI sequence above |
| `make bench` | bench runs on the RTL under sign-off |
| `make model` | protocol models (needs the Debian package `rumur`) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `repair`, `detail`, `groute` | flow stages, each a checkpoint in `build/STAGE/bdec.odb` |
| `make stitch`, `cts`, `route`, `gds`, `views` | scan chains, clock trees, routing, GDS and hand-off views |
| `make signoff` | the full sign-off run and the own checks |

A stage runs again only when the content of its inputs changes. Thread count
is a setting (`THREADS`, default 8) and is part of each stage's inputs, since
results depend on it.

Tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, read in place), `rumur`
for the models, and the installed `signoff` command, which is the project's
sign-off. Only its `SIGNOFF PASS` counts as signed off.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `pilotfish_bdec` |
| `tb/` | testbench, reference model and SRAM models |
| `model/` | Murphi protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/config.mk` |
| `signoff/` | sign-off configuration, limits, pending list and own checks |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |
| `tests/cases/` | inputs of the own checks' bad-input tests |
