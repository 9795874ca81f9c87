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

![Routed layout](runs/bdec_route.png)

*The routed block, 496 x 99 um, after the timing ECO (build of commit
`8b558ce`, record "Build of commit 8b558ce"; picture by `flow/picture.tcl` and
`flow/render_layout.py`). Fill is left out. Flops are blue, logic grey, hold
buffers green, clock gates orange, clock buffers red, and the clock nets are
drawn from driver to sink (dark red to buffers and gates, light red to
registers and SRAMs). The 13 SRAMs sit on the long edges with their pins
toward the middle channel, the trap queue's three register files at the east
end.*

## Targets and results

The design is **not signed off**: the full sign-off run on the clean build gave
SIGNOFF FAIL. Figures are from the clean build (a fresh clone, an empty build
folder, `make route gds views` at 8 threads with the stages of commit
`b26181d`, then the sign-off command with `--record`; record "Clean build and
full sign-off") unless another run is named. Figures that
rest on the typical-only SRAM views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| cells at first synthesis | about 50,000 | 49,612 at `TRACKER_DEPTH` 68 | clean build |
| throughput, sustained | 1,000 headers per 1,000 cycles | 1,000 | bench run `workload`, commit `3e33433` |
| dispatch latency | at most 14 cycles | 12 | bench run `workload` |
| shadow-read completion | at most 16 cycles | 15 | bench run `workload` |
| bench runs | all pass | 12 of 12 (16 of 16 sign-off items) | clean build |
| coverage, lines and branches | 90% | 99.48% and 99.42% | `make function`, commit `3e33433` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `make function`, commit `3e33433` |
| gate-level simulation, equivalence, crossings, structure | pass | pass | clean build |
| scan shift, 16 chains | every chain | 15,315 flops, 0 mismatches | clean build, `make own-checks` |
| four-state reset simulation | no unknown control output | pass | clean build, `make own-checks` |
| setup at SS, placed | 0, and -50 ps at placement | +0.4 ps (estimate) | clean build |
| setup at SS, global route | 0 | -67.6 ps (estimate) | clean build |
| setup at SS, after clock tree | 0 | -13.5 ps (estimate) | clean build |
| hold at FF, after clock tree | 0 | -68.2 ps (estimate) | clean build |
| setup at SS, routed, before and after the ECO | 0 | -47.9 ps, then -32.3 ps, 49 endpoints | clean build, record "Timing ECO on the routed database" |
| hold at FF, routed, before and after the ECO | 0 | -68.9 ps, then -11.5 ps, 14 endpoints | clean build |
| hold buffers | under 8% of cell area | 8.71% (10,714 cells) | clean build, `make own-checks` |
| clock-net transition | 75 ps | 147.2 ps at clock-gate inputs | clean build, `make own-checks` |
| SLVT share | at most 28% of cells | 0.7% | clean build |
| utilization | 52% at the start | 54.5% placed, 58.5% routed | clean build |
| router markers | 0 | 0 | clean build |
| max transition | 100 ps | 320 pins over at SS, worst 273 ps | clean build |
| static IR drop | 2% per rail | 0.96% VDD, 1.16% VSS (estimate) | clean build |
| DRC | none beyond a stock block's | 192 markers of M4.W.5 in the sampled windows (the turned SRAMs' edge vias) | clean build |
| LVS | pass | pass | clean build |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks passed; slack, electrical and drc open (listed); clocks failed, and is open in the re-run of the timing and layout checks with its rows listed | clean build |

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
* Own Yosys and OpenROAD flow from synthesis to GDS and hand-off views, built
  by `make` from a clean checkout: floorplan, power grid, scan flop swap,
  placement, repair, scan stitching, clock trees, routing, a timing ECO on the
  routed database, fill, GDS, LEF, Liberty at SS and FF, netlist, SDC and SPEF.
* Full sign-off run in both modes at SS, TT and FF, every miss in
  `signoff/pending`.

Open:

* Setup misses by 32 ps at SS after the ECO (49 endpoints, the enables of
  clock gates that sit early on the tree and the lookup's error counters), and
  hold by 11.5 ps at FF at the trap-queue register files' read address.
* The clock tree: the tree builder puts the clock gates on a tree of their
  own with leaf nets up to a few hundred microns long, so a gate's clock input
  sees 147 ps of transition and register arrivals spread over 211 ps. That
  spread drives the hold buffers past 8% of the cell area.
* Slew at the clock gates' test enables (the scan_en fan-out), 320 pins over
  100 ps at SS.
* Edge vias of the turned SRAMs break the M4 minimum width (record
  "Edge vias of the turned SRAMs: M4 minimum width"); only a floorplan
  without turned SRAMs removes the markers.
* A wait queue filled by one function's held requests stops every function
  (design review, row C).
* One mutant survives the bench: the core reset synchronizer's output stuck
  at 1 in the doorbell path of the dispatch. No run tells it apart yet.
* The targets check timed routed databases without their extraction until
  the clean build showed it; its earlier pass of the clock transition on the
  first routed database (59.9 ps) was wrong.
* B0 ECO.

Open items are listed in `signoff/pending`.

## Build and test

The test command is `make ci`, which `.ci/run` calls: the bench with coverage
and mutants through the sign-off command, the flow through detailed placement,
the floorplan check, scan stitching and the early sign-off on the stitched
database, the four-state reset simulation and the targets check, and each own
check's bad-input test.

| command | result |
|---|---|
| `make ci` | the CI sequence above |
| `make bench` | bench runs on the RTL under sign-off |
| `make model` | protocol models (needs the Debian package `rumur`) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `repair`, `detail`, `groute` | flow stages, each a checkpoint in `build/STAGE/bdec.odb` |
| `make stitch`, `cts`, `droute`, `eco`, `route`, `gds`, `views` | scan chains, clock trees, routing, the timing ECO on the routed database, fill and extraction, GDS and hand-off views (`ROUTE_FROM=droute` leaves the ECO out) |
| `make signoff` | the full sign-off run, then the own checks (`make own-checks`: scan shift, reset simulation, targets); `SIGNOFF_FLAGS=--record` records the run |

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
