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

*The routed block, 496 x 99 um: the head RTL (commit `bc6a36b`) after
detailed routing, without the timing ECO (flow of commit `3f8ff16`, record
"Sign-off of the head RTL without the ECO"; picture by `flow/picture.tcl`
and `flow/render_layout.py`). Fill is left out. Flops are blue, logic grey, hold
buffers green, clock gates orange, clock buffers red, and the clock nets are
drawn from driver to sink (dark red to buffers and gates, light red to
registers and SRAMs). The 13 SRAMs sit on the long edges with their pins
toward the middle channel, the trap queue's three register files at the east
end.*

## Targets and results

The design is **not signed off**, and release 1.0 has not been made. The head
RTL (commit `bc6a36b`) removes review case C by parking held requests in
tracker entries and takes the tracker's free list one edge after the S10
decision. Its last full sign-off ran on the route of the flow of commit
`3f8ff16` without the timing ECO on the routed database: SIGNOFF FAIL with
setup -116.6 ps at SS (and 2.9 ps at the `fwr_ready` output), hold -15.1 ps at
FF, 309 slew pins over 100 ps and clock-pin slew 62.6 ps at TT, and every
other check passing but DRC (record "Sign-off of the head RTL without the
ECO"). The flow has since changed at the clock tree (later leaves for the
registers behind `trap_ready`, 48 um leaves), at global route (a stage of its
own, timing-driven) and in the ECO (slow drivers resized and one buffer per
slow net instead of the resizer's wire-buffer chains; cells that only change
threshold keep their wires). Built with it (commit `c2aa923`), the head RTL
reaches 0.0 ps after the clock tree's repair, -25.6 ps at global route and
-41.3 ps extracted after the detailed route (0 router markers), and the
ECO's repair reaches its 10 ps setup margin and +5.0 ps of hold on its
estimates with 3,545 changed nets (records "Useful skew behind
trap_ready", "Timing-driven global route", "Routed-database ECO with
timing-driven routing"). That ECO's route of the changed nets stopped on pins
without an access point (DRT-1231) in its third iteration in all three
attempts, on scan inputs and enables; the stage now routes every signal net
again along its guides. That run routed with 0 markers: extracted after
the ECO, setup -22.6 ps at SS, hold +13.1 ps (SS) and +1.5 ps (FF), no net
over 75 ps at SS. The ECO'd database has not been through the route stage,
views or sign-off. Figures that rest on the
typical-only SRAM views are estimates.

### A0

| target | limit | measured | run |
|---|---|---|---|
| cells at synthesis | about 50,000 | 65,778 (the parked-request logic added about 15,000) | `bc6a36b`, record "Tracker free list one edge later" |
| starting utilization in the fixed outline | 52% (outline 51,905.7 um2 at most 51,906) | 54.0% | `bc6a36b`, floorplan stage |
| throughput, sustained | 1,000 headers per 1,000 cycles | 1,000 | bench run `workload`, `bc6a36b` |
| dispatch latency | at most 14 cycles | 12 | bench run `workload`, `bc6a36b` |
| shadow-read completion | at most 16 cycles | 15 | bench run `workload`, `bc6a36b` |
| one function's held requests, others' rate | one header per cycle | 60 requests in 60 cycles with 20 of F's doorbells held; 400 of F's in 400 cycles after release | bench run `held`, `bc6a36b` |
| bench runs | all pass | 12 of 12 (16 of 16 sign-off items) | `bc6a36b` |
| coverage, lines and branches | 90% | 99.41% and 99.37% | `signoff run --only lock,design,bench,coverage,mutants`, `bc6a36b` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors: release slot 0's full-bit reset, the trap queue's order slot 58, both shown unreachable in the verification notes) | same run |
| protocol models | no error, each under five minutes | messages and pipeline no error (pipeline 3,330,922 states in 211 s), every variant stops on its assertion | `make model`, 3 threads, commit `18e9d71` (RTL `bc6a36b`) |
| four-state reset simulation | no unknown control output | pass | `make xreset`, `bc6a36b` |
| setup at SS, global placement | -50 ps at most | -161.3 ps | `bc6a36b` |
| setup at SS, detailed placement | 0 | -2.5 ps (5 endpoints: the L2 address and the tracker's generation read) | `bc6a36b` |
| setup at SS, clock tree | 0 | +0.1 ps (the seven registers behind `trap_ready` on late leaves); -39.4 ps on the flow of `3f8ff16` | build of `c2aa923`, record "Useful skew behind trap_ready" |
| hold at SS and FF, clock tree | 0 | +9.1 and +4.4 ps | build of `c2aa923` |
| hold buffers | under 8% of cell area | 2.10% (2,997 cells), routed without the ECO | own checks on the head RTL |
| clock transition | 75 ps at SS | 69.1 ps routed and extracted (64.9 ps at the clock tree) | own checks on the head RTL |
| port registers from their mean | 30 ps target, 50 ps sign-off limit | 30.3 ps at SS (0.3 ps over the target), 19.2 ps at FF at the clock tree (build of `c2aa923`); routed on the flow of `3f8ff16`, the sign-off items pass at every corner | `c2aa923`; sign-off of the head RTL without the ECO |
| SLVT share | at most 28% of cells | 1.2% routed | own checks on the head RTL |
| setup at SS, global route | 0 | -25.6 ps (timing-driven; -107.7 ps on the flow of `3f8ff16`) | build of `c2aa923`, record "Timing-driven global route" |
| setup at SS, routed | 0 | -41.3 ps extracted before the ECO (build of `c2aa923`), ECO's repair to its 10 ps margin on estimates, its route not finished (the route of the changed nets stopped with DRT-1231 three times; the route of every net was stopped unfinished); on the flow of `3f8ff16`: -116.6 ps (325 endpoints) without the ECO; the ECO's repair reached -22.4 ps (4 endpoints) on estimates before its route was stopped; output `fwr_ready` -2.9 ps | sign-off of the head RTL without the ECO |
| hold at SS and FF, routed | 0 | -9.3 ps (30 endpoints) and -15.1 ps (153) without the ECO | sign-off of the head RTL without the ECO |
| clock-pin transition | 60 ps at TT (sign-off) | 62.6 ps at 5 pins | sign-off of the head RTL without the ECO |
| max transition | 100 ps | 309 pins over at SS, worst 229 ps on the doorbell credits' long net (the ECO's slew repair is left out) | sign-off of the head RTL without the ECO |
| static IR drop | 2% per rail | pass | sign-off of the head RTL without the ECO |
| router markers | 0 | 0 (29,491 after the first iteration, 2 h 10 min at 8 threads) | detailed route of the build of `c2aa923` |
| DRC | none beyond a stock block's | 434 markers of M4.W.5 in the sampled windows (the turned SRAMs' edge vias) | sign-off of the head RTL without the ECO |
| LVS, equivalence, gate-level simulation, crossings, structure, RTL | pass | pass (mutants and coverage too) | sign-off of the head RTL without the ECO |
| scan shift through every chain | every chain | 16 chains, 18,004 flops, 0 mismatches | own checks on the head RTL |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL (23 checks passed; slack failed on an unlisted 2.9 ps output miss; drc, clocks and electrical open) | sign-off of the head RTL without the ECO |

### B0

B0 is the ECO script `eco/b0.tcl` on A0's routed database (`make b0`, views by
`make b0-views`, sign-off configuration `signoff/bdec_b0.toml`). It was run
once, on the build of commit `8b558ce` (record "B0 ECO on the build of commit
8b558ce"), with the script of that time. Its sign-off has not been run, and
the script's present form (the changed nets routed first over the other
wires, shared with A0's ECO stage) has not been run.

| target | limit | measured | run |
|---|---|---|---|
| A0 under B0's figures: hold endpoints under 0 at SS and FF | | 6 and 283 (10 ps uncertainty) | B0 script's first report, `8b558ce` |
| A0 under B0's figures: nets between 75 and 100 ps at SS and FF | | 1,184 and 96 (over 100 ps: 81 and 11) | same |
| changed instances | at most 4% | about 2,770 of 69,514 (3.98%) before routing; the route was stopped unfinished | B0 run on the build of `8b558ce` |
| setup at SS with A0's 30 ps | met | not measured (A0 itself misses by 28.6 ps) | |
| equivalence to A0's netlist, sign-off | pass | not run | |

B0's sign-off configuration freezes A0's clock tree, ports, pins, outline and
the M8/M9 supply mesh through its `[frozen]` table. The macro places and the
supply wiring below M8 are compared with A0's routed database by
`signoff/frozen_b0.tcl` (`make b0-frozen`), whose bad-input test is
`tests/cases/frozen_b0_changed`.

## Status

RTL freeze is restated at commit `bc6a36b`: the parked-request ordering
logic, its review fixes and timing changes, and the tracker's free list one
edge after the S10 decision. Later RTL changes need a reason from a report, a
review or a failing test.

Closed:

* Specification, interface, unit interfaces, design review (with the review of
  the parked-request redesign, rows P1 to P11), integration and verification
  notes in `doc/`.
* Two protocol models (`make model`), each under five minutes.
* Full RTL at `TRACKER_DEPTH` 68 and a self-checking bench from the
  specification with a reference model, passing under sign-off with coverage
  and mutants, which CI runs.
* Own Yosys and OpenROAD flow from synthesis to GDS and hand-off views, built
  by `make`: floorplan in a fixed outline, power grid, scan flop swap,
  placement, repair, scan stitching with a designed scan-enable tree, a
  designed clock tree (leaf clusters with copied gates, an H-tree over their
  drivers, SRAM taps, late leaves behind `trap_ready`), a timing-driven global route, detailed routing, a timing ECO on the routed database, fill, GDS,
  LEF, Liberty at SS and FF, netlist, SDC and SPEF.
* The B0 ECO script, its constraints, sign-off configuration and frozen check.

Open (every sign-off miss is a row of `signoff/pending`):

* The routed-database ECO of the build of `c2aa923` repaired setup to its
  margin and hold to +5.0 ps on its estimates with 3,545 changed nets. Its
  route of the changed nets over the other wires stopped with DRT-1231 on
  scan pins in the third iteration three times (once before and twice after
  new cells were given free sites and the failing pin's neighbourhood was
  cleared), so the ECO stage and B0 now route every signal net again along
  its guides (`ECO_ROUTE = every`, `B0_ROUTE = every`). That route takes
  about as long as the first detailed route (2 h 10 min) and has not
  finished yet; the ECO'd database and its sign-off are not in.
* Until that sign-off, every row of `signoff/pending` stands as measured on
  the route of the flow of `3f8ff16` without the ECO. The `trap_ready` paths
  (now on late leaves), the setup lost at global route (now timing-driven)
  and at scan stitching (now repaired there) were the causes of most of its
  setup miss; the clock-pin transition at TT (now 48 um leaves) has not been
  measured since.
* Edge vias of the turned SRAMs break the M4 minimum width (record "Edge vias
  of the turned SRAMs: M4 minimum width"); only a floorplan without turned
  SRAMs removes the markers.
* Mutants: two survivors, both shown unreachable in the verification notes
  (release slot 0 empties itself inside a core reset, and the trap queue
  never holds the 67 indices that order slot 58 needs). The core reset run
  now holds parked doorbells in the release slots across a reset, which
  catches the same cut on slots 1 to 3.
* B0: one ECO run on the build of `8b558ce`, none on the head RTL, no sign-off
  run.

## Release

Release 1.0 is not made. It needs one `make signoff` from a clean checkout
that rebuilds A0 and B0 to GDS and gives SIGNOFF PASS on both (or only the
misses that the requirements let stand) with the own checks passing. The
target exists (`make signoff` runs both configurations side by side, then the
own checks and B0's frozen check), but it has not been run on the head of the
repository.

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
| `make stitch`, `cts`, `global`, `droute`, `eco`, `final`, `route`, `gds`, `views` | scan chains, clock trees, timing-driven global route, detailed route, the timing ECO on the routed database, the last setup misses by threshold swap (no wire changes), fill and extraction, GDS and hand-off views (`ROUTE_FROM=eco` leaves the threshold swaps out, `ROUTE_FROM=droute` both ECO stages) |
| `make b0`, `b0-gds`, `b0-views` | the B0 ECO on A0's routed database (`B0_FROM`, default `build/route`), its GDS and hand-off views under `build/b0/` |
| `make b0-frozen` | B0's own check of macro places and supply wiring against A0 (`make b0-frozen-faults` runs its bad-input test) |
| `make signoff` | sign-off of A0 and B0 side by side, then the own checks (`make own-checks`: scan shift, reset simulation, targets) and B0's frozen check; `SIGNOFF_FLAGS=--record` records the runs |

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
