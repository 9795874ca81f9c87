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

*Release 1.0's A0 (RTL of commit `bc6a36b`), 496 x 99 um, after detailed
routing, the timing ECO on the routed database, two slew passes and the
final threshold swaps (release run, flow of commit `a4eb33e`, record
"Release 1.0 run"; picture by `flow/picture.tcl` and
`flow/render_layout.py`). Fill is left out. Flops are blue, logic grey, hold
buffers green, clock gates orange, clock buffers red, and the clock nets are
drawn from driver to sink (dark red to buffers and gates, light red to
registers and SRAMs). The 13 SRAMs sit on the long edges with their pins
toward the middle channel, the trap queue's three register files at the
east end.*

## Targets and results

The design is **not signed off**. The last finished layout is release 1.0's
(RTL of commit `bc6a36b`, flow of commit `a4eb33e`): A0 and B0 both end
**SIGNOFF OPEN** with one open item, the M4 minimum width (M4.W.5) at the
turned SRAMs' edge vias, listed in `signoff/pending`. That RTL has five
functional faults, two of them serious, which the head RTL mends (section
Release, open items of 1.0). No layout of the head RTL has been closed or
signed off, and the A0 and B0 tables below are release 1.0's. Figures that
rest on the typical-only SRAM views are estimates.

| | A0 | B0 |
|---|---|---|
| sign-off | SIGNOFF OPEN bdec, 26 passed, open: drc | SIGNOFF OPEN bdec_b0, 27 passed, open: drc |
| setup at SS (30 ps uncertainty) | +6.8 ps | +5.8 ps |
| hold at FF (A0 5 ps, B0 10 ps uncertainty) | +0.8 ps | +2.0 ps |
| worst transition at SS (A0 100 ps, B0 75 ps) | 87.9 ps | 74.95 ps |
| M4.W.5 markers in sign-off's sample | 412 (listed) | 412 (listed) |

### Head RTL

The head RTL (commit `80ed6d6`) returns the PCIe completion header (status
in DW1, the request's traffic class and attributes, byte count and lower
address by the request's type: a memory read's from its length and byte
enables, an AtomicOp's operand size, 4 and 0 for every other request),
answers unsupported non-posted requests (I/O and configuration writes,
AtomicOps) with an unsupported-request completion and messages with none,
lets the S10 check see a retirement or release at its own edge, and has the
ring node drop its command while the core is in reset, so that a command is
answered once. For timing, its S10 check reads each entry's function
compare from a flop made a cycle ahead, and the tracker's read port, the
retirement and the allocation select their entry from one-hot registers,
its trap queue forms its count, read want and port read for both values
of `trap_ready`, and its completion queue its count for both values of
`cpl_ready`, and each port selects at the end, with the same function cycle
by cycle (testbench assertions, and a proof of each queue against its
earlier form, `make select-equiv`). The bench passes on it (16 of 16
sign-off items, `make function`; dispatch takes at most 12 cycles and a
shadow read's completion at most 14, recorded in `runs/signoff.csv` by
`signoff run --only bench --record` for both configurations), with lines
99.46%, branches 99.46% and
mutants 30 of 30 and 19 of 20 (one survivor, the trap queue's order slot
58, shown unreachable in the verification notes; `signoff run --only
lock,design,bench,coverage,mutants` on this RTL), and so do the
reset simulation (`make xreset`) and the protocol models (`make model`).

The head RTL's last complete sign-off of A0 is the whole run of commit
`ae31bcf` (`make signoff` from a clean checkout: RTL of commit `3a9e08a`,
before the queues' selects, and the flow of commit `c7b091f`), which missed
setup, transition and port skew. The head RTL and flow carry a mend for
each of the last two, and run p2 (RTL of commit `80ed6d6`, flow of commit
`09f7c8d`, `make a0-views` from an empty build folder at 8 threads, record
"Ready-port selects and capped port chains") has been read up to its timing
ECO and its first slew pass, whose route of the changed nets ended with
8,565 markers, so the stage stopped; its later stages and A0's whole
sign-off have not been run on it:

| target | limit | measured | run |
|---|---|---|---|
| cells and flops at synthesis | about 50,000 | 71,593 cells, 19,454 flops, 9,884.9 um2 | run p2 |
| starting utilization | 52% | 52.8% (66,172 cells, 9,565 um2; listed in `signoff/pending`) | run p2 |
| setup at SS, clock tree | 0 | -5.9 / -14.3 ps, hold +10.6 / +4.2 ps at SS / FF | run p2 |
| port registers from their mean, clock tree estimate | 30 ps | 21.8 ps | run p2 |
| setup at SS, global route | 0 | -32.4 / -1,251.5 ps, hold +8.1 / -1.0 ps, 0 overflow | run p2 |
| detailed route | 0 markers | 0 markers, 67.6 minutes, 40.4 GB | run p2 |
| port registers from their mean at SS, sign-off's clock checks on the first route | 50 ps | **25.8 ps**, 0 of 1,074 over; every clock item passes | run p2, `signoff run --only clocks -D stage=droute` |
| setup at SS, routed and extracted | 0 | -87.7 / -14,341.6 ps (flow's extraction) | run p2 |
| setup at SS after the timing ECO, extracted | 0 | -41.3 / -3,200.3 ps (run n8 made again: -54.0 / -2,883.8) | run p2 |
| setup at SS after the timing ECO, sign-off's timing checks | 0 | -41.3 ps, 169 of 41,916 endpoints, -3,248 ps in all; every hold item passes, worst +0.1 ps at FF | run p2, `signoff run --only slack,electrical -D stage=eco` |
| transition after the timing ECO, sign-off's electrical checks | 100 ps | 389 pins over at SS, worst 275.6 ps at a tracker entry's clock-gate test enable (before the slew passes) | same |
| hold after the timing ECO, extracted | 0 | +9.7 / +0.1 ps at SS / FF, 2.64% hold buffers, 2.9% SLVT, 65.6% utilization | run p2 |
| transition at SS after the timing ECO, extracted | 100 ps | 123 nets over (232 over the slew passes' selection of 90 ps) | run p2 |
| first slew pass | 0 markers | 108 drivers upsized, 115 nets split, 9 nets given a buffer beside the driver; **8,565 markers** after the route of the 561 changed nets, stage stopped | run p2 |
| setup at SS, A0's sign-off | 0 | **-49.6 ps**, 41 of 41,944 endpoints, -760.2 ps in all (listed) | whole run of `ae31bcf` |
| transition at SS, A0's sign-off, both modes | 100 ps | **21 pins over**, worst 124.6 ps (listed) | same |
| port registers from their mean at SS, A0's sign-off | 50 ps | 52.6 ps, 5 of 1,074 over | same |
| cell area, A0's sign-off | within 2% of the record | 15,952 um2 against release 1.0's 14,734 um2 (listed) | same |
| excepted endpoints, A0's sign-off | equal to the record | 13,124 against release 1.0's 13,132 | same |
| excepted endpoints, sign-off's early run on the stitched database | equal to the record | 13,132 (exceptions 19) | run p2, `make early` |

The head RTL's A0 is therefore not signed off. In the whole run of commit
`ae31bcf` it missed setup at SS by 49.6 ps and the transition limit by up
to 24.6 ps at 21 pins, and its cell area and excepted endpoints differed
from the record, which holds release 1.0's figures. Setup, transition and
cell area are rows of `signoff/pending` with their causes. Sign-off's early
run on run p2's stitched database counts 13,132 excepted endpoints, the
recorded figure (on run n8's stitched database, of the whole run's RTL
and flow, the early run had given the whole run's 13,124), so that row has
left the list. In the whole run the port registers were 52.6 ps from their
mean, on the late leaf behind `trap_ready`. The trap queue and the
completion queue now select their next state by `trap_ready` and
`cpl_ready` at the end, and the clock tree stage keeps a port register's
late chain within 25 ps after the port registers' mean, so run p2's first
route reads 25.8 ps in sign-off, and that row has left the list. A0's slew
passes now also give a buffer beside the driver to a net that a stronger
driver and a split leave over the selection, such as the scan flop's
output net that held the two worst pins. In run p2's first slew pass that
step gave 9 nets a buffer, but the pass's route of its 561 changed nets
ended with 8,565 markers in the crowded middle of the block and the stage
stopped, so no transition figure after the slew passes exists for the head
flow.

The worst setup path, after the timing ECO and in that sign-off, starts at
the tracker's `trap_pick[3]` in the loop slice, runs 80 um west to the trap
queue's selection logic, which drives registers outside the loop too and so
is placed outside the slice, and comes back east to the completion queue's
`used[2]`, through twelve buffers in all (record "Release loop
placement"). After run p2's timing ECO the worst endpoints are the wait
queue's `pick` and `valid`, a tracker entry's `pred_fetched_bit`, the S10
registers, the doorbell link's `credits` and `bank_busy[2]` (-35.1 to
-41.3 ps on the flow's extraction). Three layouts of the head RTL have missed setup after their timing ECO
(records "Head RTL, A0 layout", "Head RTL with S10 compares a cycle
ahead, A0 layout" and "Release loop placement"), so B0 and sign-off go on
from the best routed database. No run of the head RTL has reached B0 since
the whole run of `ae31bcf`, whose B0 figures are not recorded here.

The flow recovers area toward the 52% starting utilization in the fixed
outline (record "Area by unit"): synthesis may map to the half-drive (xp5)
size of the gates that have an x1 twin, and the floorplan stage removes
ABC's fanout buffers before placement. Release 1.0 was built before these
(54.0%), and release 1.0's RTL with them starts at 51.7% (record "Release
1.1 trial").

### A0

| target | limit | measured | run |
|---|---|---|---|
| cells at synthesis | about 50,000 | 65,778 (the parked-request logic added about 15,000) | release run |
| starting utilization in the fixed outline | 52% (outline 51,905.7 um2 at most 51,906) | 54.0% | release run, floorplan stage |
| throughput, sustained | 1,000 headers per 1,000 cycles | 1,000 | bench run `workload` in A0's sign-off, release run |
| dispatch latency | at most 14 cycles | 12 | same |
| shadow-read completion | at most 16 cycles | 15 | same |
| one function's held requests, others' rate | one header per cycle | 60 requests in 60 cycles with 20 of F's doorbells held; 400 of F's in 400 cycles after release | bench run `held`, `bc6a36b` |
| bench runs | all pass | 16 of 16 sign-off items | A0's sign-off, release run |
| coverage, lines and branches | 90% | 99.41% and 99.37% | `signoff run --only lock,design,bench,coverage,mutants`, `bc6a36b` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors: release slot 0's full-bit reset, the trap queue's order slot 58, both shown unreachable in the verification notes) | same run; the same two survive in the release run |
| protocol models | no error, each under five minutes | messages and pipeline no error (pipeline 3,330,922 states in 211 s), every variant stops on its assertion | `make model`, 3 threads, commit `18e9d71` (RTL `bc6a36b`) |
| four-state reset simulation | no unknown control output | pass | `make xreset`, release run |
| setup at SS, global placement | -50 ps at most | -161.3 ps | `bc6a36b` |
| setup at SS, detailed placement | 0 | -2.5 ps (5 endpoints: the L2 address and the tracker's generation read) | `bc6a36b` |
| setup at SS, clock tree | 0 | 0.0 ps | release run |
| hold at SS and FF, clock tree | 0 | +9.1 and +4.4 ps | release run |
| setup at SS, global route | 0 | -26.7 ps (timing-driven; -107.7 ps on the flow of `3f8ff16`) | release run |
| setup at SS, routed | 0 | -11.0 ps after the ECO's route, -30.0 ps after the two slew passes, +6.9 ps after the threshold swaps and in the route stage; sign-off +6.8 ps at SS, +130.9 at TT, +197.0 at FF, both modes, output setup +32.6 ps | release run |
| hold at SS, TT and FF, routed | 0 | +10.7, +6.5 and +0.8 ps, both modes | A0's sign-off, release run |
| hold buffers | under 8% of cell area | 2.44% (3,530 cells) | own checks, release run |
| clock transition | 75 ps at SS | core_clk 71.8 ps, ring_clk 60.3 ps, routed and extracted | own checks, release run |
| clock-pin transition | 60 ps at TT (sign-off) | 47.0 ps | A0's sign-off, release run |
| port registers from their mean | 30 ps target, 50 ps sign-off limit | 27.2 ps at SS, 20.8 ps at TT, 17.3 ps at FF with the clock tree stage's port balance (38.4, 29.4 and 24.3 ps before it, flow of `26e74e8`) | A0's sign-off, release run |
| SLVT share | at most 28% of cells | 2.0% (1,785 cells) | own checks, release run |
| max transition | 100 ps | 0 pins over in both modes; worst 87.9 ps at SS, 84.7 at TT, 86.8 at FF | A0's sign-off, release run |
| static IR drop | 2% per rail | 0.92% on VDD, 1.72% on VSS | A0's sign-off, release run |
| router markers | 0 | 0 after the first route (45.5 minutes at 8 threads), after the ECO's route of every signal net and after each slew pass's route | release run |
| DRC | none beyond a stock block's | 412 markers of M4.W.5 in the sampled windows (the turned SRAMs' edge vias, listed) | A0's sign-off, release run |
| LVS, equivalence, gate-level simulation, crossings, structure, RTL, power, macros | pass | pass | A0's sign-off, release run |
| scan shift through every chain | every chain | 16 chains, 18,004 flops, 0 mismatches | own checks, release run |
| utilization, routed | 50% to 70% | 63.3% | own checks, release run |
| full sign-off | SIGNOFF PASS | SIGNOFF OPEN (26 checks passed; drc open with M4.W.5 listed) | A0's sign-off, release run |

### B0

B0 is an ECO on A0's routed database, in stages under `build/b0` (`make b0`,
views by `make b0-views`, sign-off configuration `signoff/bdec_b0.toml`):
B0's repair of hold and transition with its route of every signal net
(`eco/b0.tcl`), two passes of A0's slew stage and A0's threshold swaps and
route stage under B0's constraints, and a report of changed instances
(`eco/b0_report.tcl`). The figures are from the release run on the A0
above.

![B0 routed](runs/bdec_b0_route.png)

*B0's routed database in the release run, drawn as A0's.*

| target | limit | measured | run |
|---|---|---|---|
| A0 under B0's figures: hold endpoints under 0 at SS and FF | | 0 and 113 (10 ps uncertainty; worst -4.2 ps at FF) | release run, B0's first report |
| A0 under B0's figures: nets between 75 and 100 ps at SS and FF | | 199 and 6 (none over 100 ps); no clock net over 75 ps | same |
| changed instances | at most 4% | 1,761 of 90,989 (1.94%: 1,456 added, 305 resized, 112 of them moved); sign-off's goal 2.06% | release run |
| setup at SS with A0's 30 ps | met | +5.8 ps, +133.7 at TT, +199.1 at FF; output setup +30.7 ps | B0's sign-off, release run |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | +10.2, +5.0 and +2.0 ps, both modes | same |
| max transition | 75 ps on every net | 0 pins over; worst 74.95 ps at SS, 69.6 at TT, 72.2 at FF | same |
| clock nets | 75 ps | own check core_clk 71.6 ps, ring_clk 60.8 ps at SS; clock-pin slew 47.4 ps at TT; the tree is A0's, frozen | `make b0-own-checks` and B0's sign-off, release run |
| port registers from their mean | 50 ps | 27.3 ps at SS | B0's sign-off, release run |
| frozen: clock tree, logic, ports, pins, outline, V7 to M9 | unchanged | 0 changes; 13 macros and 107,418 supply shapes unchanged (own check) | B0's sign-off and `make b0-frozen`, release run |
| equivalence to A0's netlist | pass | pass | B0's sign-off, release run |
| router markers | 0 | 0 after each route (every signal net, 343 nets, 33 nets) | release run |
| hold buffers | under 8% of cell area | 4,771 cells, 3.24% | `make b0-own-checks`, release run |
| scan shift through every chain | every chain | 16 chains, 18,004 flops, 0 mismatches | `make b0-own-checks`, release run |
| utilization, SLVT share | 50% to 70%, at most 28% | 63.6%, 2.0% | `make b0-own-checks`, release run |
| DRC | none beyond a stock block's | 412 markers of M4.W.5 (listed, A0's cause) | B0's sign-off, release run |
| full sign-off | SIGNOFF PASS | SIGNOFF OPEN (27 passed; drc open with M4.W.5 listed) | B0's sign-off, release run |

B0's sign-off configuration freezes A0's clock tree, ports, pins, outline and
the M8/M9 supply mesh through its `[frozen]` table. The macro places and the
supply wiring below M8 are compared with A0's routed database by
`signoff/frozen_b0.tcl` (`make b0-frozen`), whose bad-input test is
`tests/cases/frozen_b0_changed`.

In the release clone the sign-off command's lock comparison was not
applicable for either configuration (it compares the locked limits with a
copy that a fresh clone does not hold); `signoff run --only lock` passed for
both in the working copy.

## Status

RTL freeze is restated at commit `bc6a36b`: the parked-request ordering logic,
its review fixes and timing changes, and the tracker's free list one edge
after the S10 decision. Later RTL changes need a reason from a report, a
review or a failing test. Commits `6b84a9f`, `a0e6fab` and `4fd5cb4` change it
for failing bench runs (completion header, unsupported non-posted requests,
the S10 check at a retirement's edge, a ring command answered twice after a
long core reset, the byte count and lower address of completions to requests
other than memory reads), each with a run that fails on the RTL before it, and
commits `ced73eb`, `9cebd91`, `3a9e08a`, `adf87c1` and `80ed6d6` for timing (the head slot's fields,
each tracker entry's match with the retiring function and with the S10 check's
function, each wait-queue entry's match, the head, retiring and allocated
entries' one-hot selects and the S10 allocation and shadow-read flags kept in
registers, the trap queue's count, read want and port read and the
completion queue's count selected by their ready port at the end, the same
function cycle by cycle).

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
  placement (with a west slice for the front end and a slice for the
  release loop's registers), repair, scan stitching with a designed scan-enable tree, a
  designed clock tree (leaf clusters with copied gates, an H-tree over their
  drivers, SRAM taps, late leaves behind `trap_ready` and `cpl_ready` and
  for named registers, port balance), a
  timing-driven global route, detailed routing, a timing ECO on the routed
  database, two slew passes for the nets that its route left slow, threshold
  swaps for the last setup misses, fill, GDS, LEF, Liberty at SS and FF,
  netlist, SDC and SPEF.
* A0 and B0 in the release run: setup, hold and transition pass in sign-off
  in both modes at SS, TT and FF, with clock-pin slew, port skew (30 ps
  target met), IR drop, LVS, equivalence and gate-level simulation; B0
  within 4% of changed instances, frozen items unchanged.

Open (every sign-off miss is a row of `signoff/pending`):

* The head RTL's A0 misses setup at SS by 49.6 ps in A0's sign-off of
  the whole run of commit `ae31bcf` (listed). Three layouts of the head RTL
  have missed setup after their timing ECO (records "Head RTL, A0 layout",
  "Head RTL with S10 compares a cycle ahead, A0 layout" and "Release loop
  placement"), so B0 and sign-off go on from this flow's database.
* In the same sign-off, 21 pins are over the 100 ps transition limit in
  both modes (worst 124.6 ps, listed). The two worst pins are loads of one
  completion-bit flop's output, which A0's slew stage then left alone: it
  upsizes no flop and could not split loads so near the driver. Its passes
  now give such a net a buffer beside the driver (commit `bd7dddb`). In
  run p2 the first pass did so for 9 nets, and its route of the 561 changed
  nets over the others' wires ended with 8,565 markers (shorts and spacing,
  many against the supply nets, at x 125 to 300 um), so the stage stopped
  and its cause is open.
* Port registers: 52.6 ps from their mean in the same sign-off, on the late
  leaf behind `trap_ready`; 25.8 ps in sign-off's clock checks on run p2's
  first route, after the queues' selects and the capped late chains. No
  later stage of run p2 has been signed off.
* `runs/signoff.csv` holds release 1.0's layout figures, so the cell area
  of the head RTL's sign-off differs from it (listed). Only a whole run
  with `SIGNOFF_FLAGS=--record` renews it.
* The placement repair, the clock tree stage and scan stitching free every
  SLVT cell before their setup repair, the kit's SLVT delay cells among
  them (the timing ECO keeps those out).
* Starting utilization of the head RTL is 52.8% against 52% (listed). The
  completion fields that the PCIe header needs and the registers of the
  response and S10 checks added 1,442 flops.
* Mutants on the head RTL: one survivor, the trap queue's order slot 58,
  shown unreachable in the verification notes.
* `FLIGHT_CYCLES` in the table port is not checked against the write slot's
  way through the pipeline (verification notes, Known gaps).
* Edge vias of the turned SRAMs break the M4 minimum width (M4.W.5) in A0
  and B0 (listed; record "Edge vias of the turned SRAMs: M4 minimum
  width"). Only a floorplan without turned SRAMs removes the markers.
* No whole `make signoff` has been timed. A sign-off beside a detailed
  route does not fit in memory (an ECO's route alone peaks at 45 GB of 47),
  so the two sign-offs run alone. Run p2's stages from synthesis to the
  end of its detailed route took 99 minutes, and the timing ECO of run n8
  made again 165 minutes.

## Release

To rebuild release 1.0, check out commit `a4eb33e` in a fresh clone and run
`make signoff` with an empty build folder (8 threads, the default).

Release 1.0 contains the RTL of commit `bc6a36b`, the flow, constraints, B0
scripts and sign-off configurations of commit `a4eb33e`, and the results of
the release run in this README, `runs/signoff.csv` as of that commit, `runs/bdec_route.png`,
`runs/bdec_b0_route.png` and record "Release 1.0 run". Later commits change
the RTL, the testbench, the constraints and the flow (section Head RTL),
and none of them has been released.

The release run is `make signoff SIGNOFF_FLAGS=--record` from a fresh clone
with an empty build folder at 8 threads, made in three invocations in the
same folder: a first start at commit `2721ef2` that built A0 and failed A0's
sign-off (setup -2.5 ps, two pins at 103 and 107 ps); a resumption at commit
`a4eb33e` (second slew pass, late-chain step in the threshold swaps) that
redid only the stages whose inputs changed and gave A0 SIGNOFF OPEN; and
`make -o signoff-a0 signoff` at `a4eb33e`, which built B0, signed it off and
ran every own check, and ended with exit status 0. Each stage is redone when
its inputs' content changes, so these ran the stages that a single run at
`a4eb33e` would; that single run was not made.

Open items of 1.0:

* The completion header is not PCIe's (serious). The Completion Status sits
  in DW0 bits 15:13 (`cpl_hdr` 79:77) in place of DW1 bits 15:13 (47:45),
  so an unsupported request reads as a successful completion with relaxed
  ordering set. The byte count is taken from the length alone, without the
  byte enables, and the traffic class and attributes are returned as 0.
  Mended in commit `6b84a9f` (bench run `completion_fields`).
* One ring command can be answered twice after a core reset longer than
  the ring master's time-out (serious). The node takes a repeated command
  as new while the core's answer to its first copy is still due, so the
  master pairs the second answer with its next command. Mended in commit
  `a0e6fab` (bench run `core_reset_ring`).
* Unsupported requests are answered by the header's data bit, not by
  posted and non-posted: AtomicOps and I/O and configuration writes get no
  completion, and messages routed by address get an unsupported-request
  completion. Mended in commit `6b84a9f` (bench run `non_posted`).
* The byte count and lower address of completions to I/O, configuration
  and AtomicOp requests follow the memory-read rule (a configuration write
  with first byte enables 0x4 gets 1 and 0x22 in place of 4 and 0). Mended
  in commit `4fd5cb4` (bench run `completion_fields`).
* The S10 check sees a retirement one cycle late, so a doorbell or shadow
  read held behind a trapped write that retires at that edge leaves later
  than it should (latency only). Mended in commit `6b84a9f` (bench run `retire_edge`).
* M4.W.5 at the turned SRAMs in both configurations (412 markers in
  sign-off's sample).
* Two mutant survivors, both shown unreachable in the verification notes:
  release slot 0 empties itself inside a core reset, and the trap queue
  never holds the 67 indices that order slot 58 needs.
* Thin margins: A0's hold at FF +0.8 ps, B0's worst transition 74.95 ps
  against 75 ps and B0's hold at FF +2.0 ps.

Hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode)
are built by `make views` and `make b0-views` and not committed;
`doc/integration.rst` gives how to rebuild and read them.

## Build and test

The test command is `make ci`, which `.ci/run` calls: the bench with coverage
and mutants through the sign-off command, the two queues' equivalence proofs
and their bad-input tests, the flow through detailed placement,
the floorplan check, scan stitching and the early sign-off on the stitched
database, the four-state reset simulation and the targets check, and each own
check's bad-input test.

| command | result |
|---|---|
| `make ci` | the CI sequence above |
| `make bench` | bench runs on the RTL under sign-off |
| `make select-equiv` | the trap and completion queues proved equal to their form before the `trap_ready` and `cpl_ready` selects (`tests/cases/select_equiv`), and each proof seen to fail on a turned select |
| `make model` | protocol models (needs the Debian package `rumur`) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `repair`, `detail`, `groute` | flow stages, each a checkpoint in `build/STAGE/bdec.odb` |
| `make stitch`, `cts`, `global`, `droute`, `eco`, `slew`, `final`, `route`, `gds`, `views` | scan chains, clock trees, timing-driven global route, detailed route, the timing ECO on the routed database, the nets that its route left over the transition limit (buffer trees and a route of the changed nets, in two passes, `build/slew` and `build/slew2`), the last setup misses by threshold swap (no wire changes; an endpoint with no cell left and an SLVT register gets its useful-skew chain in RVT), fill and extraction, GDS and hand-off views (`ROUTE_FROM=slew2` leaves the threshold swaps out, `ROUTE_FROM=slew` the second slew pass too, `ROUTE_FROM=eco` both slew passes too, `ROUTE_FROM=droute` every stage after the first route) |
| `make b0`, `b0-gds`, `b0-views` | the B0 ECO on A0's routed database (`B0_FROM`, default `build/route`): repair and route (`eco/b0.tcl`), A0's slew stage, threshold swaps and route stage under B0's constraints, and B0's report of changed instances (`eco/b0_report.tcl`); its GDS and hand-off views under `build/b0/` |
| `make b0-frozen` | B0's own check of macro places and supply wiring against A0 (`make b0-frozen-faults` runs its bad-input test) |
| `make b0-own-checks` | scan shift through every chain and the targets check on B0's routed database |
| `make signoff` | A0's stages, then its GDS, picture and views side by side, A0's sign-off, B0's stages beside A0's own checks (`make own-checks`: scan shift, reset simulation, targets), B0's views, own checks and frozen check side by side, and B0's sign-off; a sign-off never runs beside a detailed route, which does not leave it enough memory; `SIGNOFF_FLAGS=--record` records the runs |
| `make times` | elapsed time and peak memory of every tool run in the build folder (`build/stage_times.txt`) |
| `make area` | area by unit: the synthesis kept hierarchical, cells, flops, clock gates, buffers and um2 per unit |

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
