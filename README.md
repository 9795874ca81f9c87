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
detailed routing, the timing ECO on the routed database, two slew passes and
the final threshold swaps (release run, flow of commit `a4eb33e`, record
"Release 1.0 run"; picture by `flow/picture.tcl` and `flow/render_layout.py`). Fill is
left out. Flops are blue, logic grey, hold buffers green, clock gates orange,
clock buffers red, and the clock nets are drawn from driver to sink (dark red
to buffers and gates, light red to registers and SRAMs). The 13 SRAMs sit on
the long edges with their pins toward the middle channel, the trap queue's
three register files at the east end.*

## Targets and results

The design is **not signed off**, and release 1.0 has not been made. In the
release run (clean clone, empty build folder; section Release) A0 at commit
`a4eb33e` gives **SIGNOFF OPEN bdec, 26 checks passed, open: drc** (M4.W.5
listed): setup +6.8 ps at SS, hold +0.8 ps at FF, port registers 27.2 ps
from their mean (30 ps target met), 0 transition pins over. B0 has not yet
been rebuilt on that A0. The table rows below name their runs; rows of the
flow of `26e74e8` predate the release run. The head
RTL (commit `bc6a36b`) removes review case C by parking held requests in
tracker entries and takes the tracker's free list one edge after the S10
decision. Its last full sign-off ran on the build of commit `451a1c4` up to
the timing ECO (detailed route, the ECO on the routed database with its route
of every signal net, 0 markers), followed by the stages of commit `26e74e8`:
the slew stage (44 cells on 16 slow nets, a route of the 64 changed nets, 0
markers), the final stage's threshold swaps (182 cells to SLVT, no wire
changed) and fill. Setup and hold pass in both modes at SS, TT and FF, and so
do transition on every pin (worst 89.2 ps at SS against 100), clock-pin slew
(43.5 ps at TT), port skew, capacitance, IR drop, LVS, equivalence, gate-level
simulation and the function checks. DRC stays open with M4.W.5 at the turned
SRAMs' edge vias, listed in `signoff/pending`. A first run gave SIGNOFF
FAIL only on the pending row for slew, under which nothing failed any more;
with the row removed, the run again gives **SIGNOFF OPEN, 27 checks passed,
open: drc** (record "Slew stage after the ECO's route"; setup +2.4 ps at SS on
`trap_ready`'s path, hold +1.5 ps at FF). B0, the ECO on that A0 under the
aging margins, gives **SIGNOFF OPEN bdec_b0, 28 checks passed, open: drc**
with the same listed M4.W.5 row (scripts of commit `0fbaef8`; setup +0.3 ps
at SS, hold +1.9 ps at FF with 10 ps uncertainty, 1.96% of instances
changed). Figures that rest on the typical-only SRAM views are estimates.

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
| hold buffers | under 8% of cell area | 2.36% (3,406 cells), routed with the ECO | own checks, flow of `26e74e8` |
| clock transition | 75 ps at SS | 73.8 ps routed and extracted, at a leaf buffer's input | own checks, flow of `26e74e8` |
| port registers from their mean | 30 ps target, 50 ps sign-off limit | 27.2 ps at SS, 20.8 ps at TT, 17.3 ps at FF with the clock tree stage's port balance (38.4, 29.4 and 24.3 ps before it, flow of `26e74e8`) | A0 sign-off in the release run, `a4eb33e`, record "Release 1.0 run" |
| SLVT share | at most 28% of cells | 2.0% routed (1,808 cells) | own checks, flow of `26e74e8` |
| setup at SS, global route | 0 | -25.6 ps (timing-driven; -107.7 ps on the flow of `3f8ff16`) | build of `c2aa923`, record "Timing-driven global route" |
| setup at SS, routed | 0 | -41.3 ps extracted before the ECO, -22.6 ps after its route, -22.8 ps after the slew stage, +1.0 ps after the final stage's threshold swaps, +2.8 ps in the route stage (flow); sign-off +2.4 ps at SS, passing in both modes at SS, TT and FF, output setup too | build of `451a1c4` (stages to the ECO) with the stages of `26e74e8`; record "Slew stage after the ECO's route" |
| hold at SS and FF, routed | 0 | +13.1 ps at SS, +6.7 ps at TT, +1.5 ps at FF (sign-off, both modes) | sign-off, flow of `26e74e8` |
| clock-pin transition | 60 ps at TT (sign-off) | 43.5 ps | sign-off, flow of `26e74e8` |
| max transition | 100 ps | 0 pins over in both modes; worst 89.2 ps at SS, 86.4 at TT, 88.3 at FF (43 pins over at SS before the slew stage, worst 257 ps) | sign-off, flow of `26e74e8` |
| static IR drop | 2% per rail | 0.92% on VDD, 1.70% on VSS | sign-off, flow of `26e74e8` |
| router markers | 0 | 0 after the first route (57 min at 8 threads), after the ECO's route of every net (about 80 min) and after the slew stage's route of its 64 nets (second attempt, after one DRT-1231 stop) | build of `451a1c4` with the stages of `26e74e8` |
| DRC | none beyond a stock block's | 396 markers of M4.W.5 in the sampled windows (the turned SRAMs' edge vias) | sign-off, flow of `26e74e8` |
| LVS, equivalence, gate-level simulation, crossings, structure, RTL | pass | pass (mutants and coverage too) | sign-off, flow of `26e74e8` |
| scan shift through every chain | every chain | 16 chains, 18,004 flops, 0 mismatches | own checks, flow of `26e74e8` |
| full sign-off | SIGNOFF PASS | SIGNOFF OPEN (26 checks passed; drc open with M4.W.5 listed, 412 markers; setup +6.8 ps at SS, hold +0.8 ps at FF, transition worst 87.9 ps); the first start at `2721ef2` failed on setup -2.5 ps and two slow pins | A0 sign-off in the release run, `a4eb33e` |

### B0

B0 is an ECO on A0's routed database, in stages under `build/b0` (`make b0`,
views by `make b0-views`, sign-off configuration `signoff/bdec_b0.toml`):
B0's repair of hold and transition with its route of every signal net
(`eco/b0.tcl`), two passes of A0's slew stage and A0's threshold swaps and
route stage under B0's constraints, and a report of changed instances
(`eco/b0_report.tcl`). On the A0 above (flow of commit `26e74e8`) it gives
**SIGNOFF OPEN bdec_b0, 28 checks passed, open: drc** (M4.W.5 at the same
edge vias as A0, listed), with the scripts of commit `0fbaef8` (record "B0
ECO on A0's routed database", section B0 in stages, run 3). The first slew
pass of that run came from a script without a working hold step; a clean
build runs the fixed one.

| target | limit | measured | run |
|---|---|---|---|
| A0 under B0's figures: hold endpoints under 0 at SS and FF | | 0 and 102 (10 ps uncertainty; worst -3.5 ps at FF) | B0 script on the A0 of `26e74e8` |
| A0 under B0's figures: nets between 75 and 100 ps at SS and FF | | 192 and 7 (none over 100 ps); no clock net over 75 ps | same |
| changed instances | at most 4% | 1,777 of 90,860 (1.96%: 1,554 added, 223 resized); sign-off's goal 2.08% | B0 run 3, `0fbaef8` |
| setup at SS with A0's 30 ps | met | +0.3 ps (`trap_ready`'s path), +128.9 at TT, +197.0 at FF; output setup +10.6 ps | sign-off, `0fbaef8` |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | +9.7, +4.7 and +1.9 ps, both modes | sign-off, `0fbaef8` |
| max transition | 75 ps on every net | 0 pins over; worst 74.85 ps at SS, 69.5 at TT, 69.0 at FF | sign-off, `0fbaef8` |
| clock nets | 75 ps | clock transition items pass (clock-pin slew 43.7 ps at TT); the tree is A0's, frozen | sign-off, `0fbaef8` |
| frozen: clock tree, logic, ports, pins, outline, M8/M9 mesh | unchanged | 0 changes; macros and supply shapes unchanged (own check) | sign-off and `make b0-frozen`, `0fbaef8` |
| equivalence to A0's netlist | pass | pass | sign-off, `0fbaef8` |
| router markers | 0 | 0 after each route (every net, 184 nets, 278 nets) | B0 run 3 |
| hold buffers | under 8% of cell area | 4,757 cells, 3.22% | B0 report and `make b0-own-checks`, run 3 |
| scan shift through every chain | every chain | 16 chains, 18,004 flops, 0 mismatches (131 of B0's delay cells sit on scan inputs) | `make b0-own-checks`, run 3 |
| clock transition, own check | 75 ps at SS | 74.1 ps at a leaf buffer's input (core_clk), 61.5 ps (ring_clk); utilization 63.6%, SLVT 2.0% | `make b0-own-checks`, run 3 |
| DRC | none beyond a stock block's | 412 markers of M4.W.5 (listed, A0's cause) | sign-off, `0fbaef8` |
| full sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed; drc open with M4.W.5 listed) | sign-off, `0fbaef8` |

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
  drivers, SRAM taps, late leaves behind `trap_ready`), a timing-driven global route, detailed routing, a timing ECO on the
  routed database, a slew stage for the nets that its route left slow,
  threshold swaps for the last setup misses, fill, GDS,
  LEF, Liberty at SS and FF, netlist, SDC and SPEF.
* Timing of the head RTL's routed database: setup, hold and transition pass
  in sign-off in both modes at SS, TT and FF, with clock-pin slew and port
  skew (record "Slew stage after the ECO's route").
* B0: the ECO stages, constraints, sign-off configuration and frozen check;
  B0 routed, signed off to SIGNOFF OPEN with M4.W.5 listed, GDS and views
  built (record "B0 ECO on A0's routed database").

Open (every sign-off miss is a row of `signoff/pending`):

* Port registers spread 38.4 ps from their mean at SS: inside the 50 ps
  sign-off limit, over the specification's 30 ps target.
* Edge vias of the turned SRAMs break the M4 minimum width (record "Edge vias
  of the turned SRAMs: M4 minimum width"); only a floorplan without turned
  SRAMs removes the markers.
* Mutants: two survivors, both shown unreachable in the verification notes
  (release slot 0 empties itself inside a core reset, and the trap queue
  never holds the 67 indices that order slot 58 needs). The core reset run
  now holds parked doorbells in the release slots across a reset, which
  catches the same cut on slots 1 to 3.
* B0's margins are thin: setup +0.3 ps at SS, hold +1.9 ps at FF, worst
  transition 74.85 ps against 75. A0's final stage and the hold step now
  find registers in arrays by the timer's pin objects (a fix made for B0);
  A0 was not rebuilt with it, so A0's figures are from the flow of commit
  `26e74e8`.

## Release

Release 1.0 is not made. It needs one `make signoff` from a clean checkout
that rebuilds A0 and B0 to GDS and gives SIGNOFF PASS on both (or only the
misses that the requirements let stand) with the own checks passing. The
release run was started from a fresh clone with an empty build folder at
commit `2721ef2` (record "Release 1.0 run"): A0 took 3 hours from synthesis
to its views and its sign-off gave SIGNOFF FAIL on setup (-2.5 ps on
`trap_ready`'s path) and two pins at 103 and 107 ps. Commit `a4eb33e` adds a
second slew pass to A0 and lets the threshold-swap stage put a useful-skew
chain in RVT; the run resumed in the same build folder from the second slew
pass, and A0's sign-off then gave SIGNOFF OPEN, 26 passed, drc open on the
listed M4.W.5 row. B0's stages (about two and a half hours), B0's sign-off
and the release's own checks have not run; `make signoff` in that folder
goes on from B0's first stage.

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
| `make stitch`, `cts`, `global`, `droute`, `eco`, `slew`, `final`, `route`, `gds`, `views` | scan chains, clock trees, timing-driven global route, detailed route, the timing ECO on the routed database, the nets that its route left over the transition limit (buffer trees and a route of the changed nets, in two passes, `build/slew` and `build/slew2`), the last setup misses by threshold swap (no wire changes; an endpoint with no cell left and an SLVT register gets its useful-skew chain in RVT), fill and extraction, GDS and hand-off views (`ROUTE_FROM=slew2` leaves the threshold swaps out, `ROUTE_FROM=slew` the second slew pass too, `ROUTE_FROM=eco` both slew passes too, `ROUTE_FROM=droute` every stage after the first route) |
| `make b0`, `b0-gds`, `b0-views` | the B0 ECO on A0's routed database (`B0_FROM`, default `build/route`): repair and route (`eco/b0.tcl`), A0's slew stage, threshold swaps and route stage under B0's constraints, and B0's report of changed instances (`eco/b0_report.tcl`); its GDS and hand-off views under `build/b0/` |
| `make b0-frozen` | B0's own check of macro places and supply wiring against A0 (`make b0-frozen-faults` runs its bad-input test) |
| `make b0-own-checks` | scan shift through every chain and the targets check on B0's routed database |
| `make signoff` | sign-off of A0 once A0 is built, then B0's stages and B0's sign-off (run it without `-j`: a sign-off beside a detailed route does not fit in memory), then the own checks (`make own-checks`: scan shift, reset simulation, targets) and B0's frozen check; `SIGNOFF_FLAGS=--record` records the runs |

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
