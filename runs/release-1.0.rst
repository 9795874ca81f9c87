Release 1.0 run
===============

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone with an empty build folder, at 8 threads. ``make signoff`` signs off A0
as soon as A0 is built, then builds B0 and signs it off, then runs the own
checks. The run was made in three invocations of ``make`` in one build
folder (below): a first start at commit ``2721ef2``, a resumption at commit
``a4eb33e`` after A0's sign-off failed, and the rest of ``make signoff`` at
``a4eb33e``. Both configurations end **SIGNOFF OPEN** with only the listed
M4.W.5 row open, and every own check passes; this is release 1.0.

First start: commit ``2721ef2``
-------------------------------

Started at 08:38 on a clone of commit ``2721ef2`` (the clock tree stage's
port balance, record "Port register balance"). A0's stages took 3 h from
synthesis to the hand-off views, and A0's sign-off 23 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 08:38
     - 65,778 cells, 18,012 flops, 283 clock gates, 10,056 um2
   * - floorplan to scan stitching
     - 08:51
     - starting utilization 54.0%; 16 chains
   * - clock tree
     - 09:00
     - setup 0.0 ps, hold +9.1 / +4.4 ps at SS / FF, 1.96% hold buffers,
       worst clock transition 72.0 ps; port balance moved the same four
       groups as trial 2 of record "Port register balance", port registers
       20.7 ps from their mean at SS
   * - global route
     - 09:06
     - setup -26.7 / -1,023.3 ps at SS (the build of ``451a1c4``: -25.6 /
       -371.8); hold +2.4 / -5.2 ps
   * - detailed route
     - 09:56
     - 0 markers, 45.5 minutes of routing (peak 36.4 GB)
   * - ECO on the routed database
     - 10:59
     - before: setup -49.5 / -4,209.6 ps, hold -8.2 / -18.8 ps; 678
       drivers upsized and 238 nets buffered for slew, every signal net
       routed again along its guides, 0 markers; after: setup -11.0 /
       -61.4 ps (the build of ``451a1c4``: -22.6), hold +10.7 / +0.7 ps,
       2.45% hold buffers
   * - slew stage
     - 11:30
     - 14 nets over 90 ps at SS: 13 split, 1 upsized; 55 nets routed, 0
       markers; after its route one net over 100 ps at SS and FF; setup
       -30.0 / -295.0 ps
   * - threshold swaps
     - 11:32
     - 225 cells to SLVT in 21 passes; setup -3.6 ps on one endpoint
       (``trap_ready`` to ``u_dispatch.u_trap_queue.port_read``, every cell
       of the path SLVT, the register too)
   * - route stage, GDS, views
     - 11:37
     - setup -3.6 ps, hold +10.7 / +0.8 ps on the extraction after fill
   * - A0 sign-off (``signoff run signoff/bdec.toml -j 8 --record``)
     - 12:00
     - **SIGNOFF FAIL**, 24 checks passed; failed: slack, electrical; open:
       drc

A0's sign-off in that start:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup at SS
     - -2.5 ps, one of 38,623 endpoints: ``trap_ready`` to ``port_read``;
       +125.1 ps at TT, +193.2 ps at FF; output setup +31.5 ps
   * - hold at SS, TT, FF
     - +10.7, +6.5, +0.8 ps
   * - transition
     - 2 pins over 100 ps at SS: ``slew_split_15/A`` 106.9 ps and
       ``slew_split_17/A`` 102.8 ps, the inputs of two of the slew stage's
       own split buffers (103.2 ps at TT, 103.8 ps at FF on the first)
   * - port registers from their mean
     - 27.1 ps at SS, 20.7 ps at TT, 17.2 ps at FF (the specification's 30 ps
       target met; 38.4, 29.4 and 24.3 ps before the port balance), worst
       ``u_dispatch.u_response_port.slot1_data[39]``
   * - clock-pin slew at TT
     - 47.0 ps (limit 60 ps)
   * - DRC
     - M4.W.5, 412 markers in the sampled windows (listed, turned SRAMs)
   * - IR drop
     - 1.72%
   * - every other check
     - pass (bench, coverage, mutants, equivalence, LVS, gate-level
       simulation, crossings, grid, corners, power, macros)

``make`` was stopped once A0's sign-off had ended, before B0's stages, since
B0 is built on A0's routed database and A0 was to change. The sign-off
wrote its figures to the release clone's ``runs/signoff.csv``; they are
quoted here, and the committed file keeps those of the last run that ended
SIGNOFF OPEN until the release run records its own. The status file that
the ``signoff`` target reads was not found after that stop (the stop came
from a watcher that ended ``make`` as soon as the file appeared); in the
resumed run below ``make signoff-a0`` wrote it (0).

Causes and changes: commit ``a4eb33e``
--------------------------------------

* The two slow pins sit behind nets that the slew stage built and judged
  on placement estimates. B0 met the same in its first slew pass and runs
  a second pass on the first's extraction (record "B0 ECO on A0's routed
  database"). A0 now does the same: ``build/slew2`` runs ``flow/slew.tcl``
  on the first pass's database and extraction, and the threshold swaps read
  the second pass.
* On ``port_read``'s path no LVT cell was left, and the register was SLVT
  already. The register sits on the useful-skew chain of the clock tree
  stage (two BUFx3 LVT behind its leaf net), and the paths it launches had
  577 ps of slack at the clock tree stage. The threshold-swap stage now
  swaps such a chain's buffers to their RVT twins, which have the same
  footprint, as its last resort for an endpoint, and puts the chain back if
  hold at any of the chain's registers falls under its limit. Run on the
  first start's slew database through ``make run-script`` at 4 threads, it
  swapped the two buffers of ``port_read``'s chain (``clklate_1_1``,
  ``clklate_1_2``) and ended at +6.9 ps at SS with one endpoint under the
  8 ps target, hold +10.7 / +0.8 ps as before.

Resumed at commit ``a4eb33e``
-----------------------------

The clone was brought to commit ``a4eb33e`` and ``make route`` resumed in the
same build folder at 12:39. Every stage through the first slew pass kept its
stamp and was not run again; the second slew pass, the threshold swaps and
the route stage run on. A clean build of ``a4eb33e`` would redo the earlier
stages with the same inputs, and the earlier stages of this run repeated the
clock tree trial's figures exactly at the same thread count, but that clean
build was not run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - second slew pass
     - 13:06
     - 1 net over 90 ps at SS (``scan_en_leaf_355_net``, 106.9 ps, behind
       the first pass's split): split, 4 cells, 5 nets routed, 0 markers;
       after its route no net over 100 or 90 ps at SS or FF
   * - threshold swaps
     - 13:09
     - 224 cells to SLVT in 21 passes, ``port_read``'s chain
       (``clklate_1_1``, ``clklate_1_2``) to RVT, no swap or chain put back
       for hold; setup +6.9 ps at SS (one endpoint under the 8 ps target),
       hold +10.7 / +0.8 ps
   * - route stage
     - 13:12
     - setup +6.9 ps at SS, hold +10.7 / +0.8 ps, 2.44% hold buffers

A0's sign-off on the resumed run (``make signoff-a0 SIGNOFF_FLAGS=--record``
in the same folder, 13:16 to 13:41, GDS, views and picture included):
**SIGNOFF OPEN bdec, 26 checks passed, open: drc** (M4.W.5, 412 markers in
the sampled windows, the listed row). Setup +6.8 ps at SS (``trap_ready`` to
``port_read``), +130.9 ps at TT, +197.0 ps at FF, output setup +32.6 ps;
hold +10.7, +6.5 and +0.8 ps at SS, TT and FF; transition 0 pins over, worst
87.9 ps at SS; capacitance 0 over; port registers 27.2 ps from their mean at
SS, 20.8 at TT, 17.3 at FF; clock-pin slew 47.0 ps at TT; IR drop 1.72%;
every other check passes. ``runs/signoff.csv`` holds this run's figures, and
``runs/bdec_route.png`` is its routed database.

B0, B0's sign-off and the own checks
------------------------------------

``make -o signoff-a0 signoff SIGNOFF_FLAGS=--record`` in the same folder at
commit ``a4eb33e``, 14:48 to 17:43 (``-o signoff-a0`` keeps A0's sign-off
above, whose status file reads 0, and does not run it a second time on the
same database; every A0 stage kept its stamp). ``make`` ended with exit
status 0: both sign-off status files 0, and every own check passing.

What B0's figures catch on this A0 (``eco/b0.tcl``'s first report, A0's
routed database with its extraction under B0's constraints):

.. list-table::
   :header-rows: 1

   * - class
     - SS
     - FF
   * - setup (A0's 30 ps uncertainty)
     - +8.6 ps
     - +189.9 ps
   * - hold endpoints under 0 (10 ps uncertainty)
     - 0 (worst +5.7 ps)
     - 113 (worst -4.2 ps, -71.9 ps total)
   * - nets between 75 and 100 ps
     - 199: 169 signal, 19 port, 11 scan enable
     - 6: 2 signal, 4 scan enable
   * - nets over 100 ps, clock nets over 75 ps
     - 0, 0
     - 0, 0

B0's stages:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - repair and route (``eco/b0.tcl``)
     - 15:49
     - 162 drivers upsized, 41 nets given one buffer, hold repaired; 1,469
       instances changed (1,307 added, 162 resized); every signal net but
       the clock nets routed again along its guides (2,922 nets with changed
       pins), 0 markers; setup -14.2 ps at SS, hold +10.2 / -0.8 ps
   * - slew stage
     - 16:24
     - 63 nets over 75 ps at SS selected: 43 drivers upsized, 11 nets
       split, 10 given one buffer; 100 hold endpoints given a delay cell;
       343 nets routed, 0 markers; after its route 6 nets over 75 ps at SS,
       1 at FF
   * - second slew pass
     - 16:58
     - 6 nets: 5 upsized, 1 split, 9 delay cells; 33 nets routed, 0
       markers; no net over 75 ps at SS or FF; setup -15.2 ps at SS, hold
       +10.2 / +2.0 ps
   * - threshold swaps
     - 17:01
     - 106 cells to SLVT in 8 passes, 1 undone for hold; setup +5.8 ps at
       SS (2 endpoints under the 8 ps target), hold +10.2 / +2.0 ps
   * - route stage, report, views, GDS
     - 17:09
     - 1,761 of 90,989 instances changed (1.94%: 1,456 added, 305
       resized, 112 of them moved); 0 nets over 75 ps at SS or FF; 4,771
       hold buffers, 3.24% of cell area
   * - B0 sign-off (``signoff run signoff/bdec_b0.toml -j 8 --record``)
     - 17:34
     - **SIGNOFF OPEN bdec_b0**, 27 checks passed, open: drc

The base of the count is A0's instances without fill and tap cells
(standard cells and macros); sign-off's goal ``b0_changed_pct`` counts on
its own base and reads 2.06% (at most 4).

B0's sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup at SS with A0's 30 ps
     - +5.8 ps (``retire_function[2]`` to a wait-queue entry's ``blocked``),
       +133.7 ps at TT, +199.1 ps at FF; output setup +30.7 ps
   * - hold at SS, TT, FF with 10 ps
     - +10.2, +5.0, +2.0 ps, both modes
   * - transition, 75 ps on every net
     - 0 pins over; worst 74.95 ps at SS, 69.6 at TT, 72.2 at FF
   * - clock-pin slew at TT
     - 47.4 ps (limit 60 ps)
   * - port registers from their mean
     - 27.3 ps at SS, 20.8 at TT, 17.3 at FF
   * - frozen against A0's routed database
     - clock tree, logic, ports, pins, pin order, outline, V7 to M9: 0
       changes
   * - equivalence with A0's final netlist
     - pass
   * - IR drop
     - 0.92% on VDD, 1.74% on VSS
   * - DRC
     - M4.W.5, 412 markers in the sampled windows (listed, A0's cause)
   * - every other check
     - pass; lock not applicable in the fresh clone, and passed on its own
       in the working copy (``signoff run --only lock`` for both
       configurations)

The same is true of A0's sign-off above: its 26 passed checks do not hold
the lock comparison, which passed on its own in the working copy.

Own checks of the release (the ``signoff`` target's tail):

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
   * - four-state reset simulation (``make xreset``)
     - pass, 0 unknown control outputs
     - not run for B0: an RTL simulation, and B0 changes no RTL
   * - scan shift through every chain
     - 16 chains, 18,004 flops, 0 mismatches
     - 16 chains, 18,004 flops, 0 mismatches
   * - utilization
     - 63.3%
     - 63.6%
   * - SLVT share
     - 2.0% (1,785 cells)
     - 2.0% (1,891 cells)
   * - hold buffers
     - 3,530 cells, 2.44% of cell area
     - 4,771 cells, 3.24%
   * - clock transition at SS
     - core_clk 71.8 ps, ring_clk 60.3 ps
     - core_clk 71.6 ps, ring_clk 60.8 ps
   * - macro places and supply wiring against A0 (``make b0-frozen``)
     -
     - 13 macros, 107,418 supply shapes, 0 changed; its bad-input test
       rejects the changed copy

``runs/bdec_b0_route.png`` is B0's routed database from this run (``make
BUILD=build/b0 -o build/b0/route/bdec.odb build/b0/route/bdec.png``, run
after the release's ``make`` ended).

What the release does not show
------------------------------

* A single uninterrupted ``make signoff`` at commit ``a4eb33e`` from an
  empty build folder was not run. The three invocations ran the same
  stages with the same inputs that such a run would: each stage is redone
  when its inputs' content changes, the stages up to the first slew pass
  have the same scripts at ``2721ef2`` and ``a4eb33e``, and at 8 threads
  the earlier stages repeated an earlier trial's figures exactly.
* B0's margins are thin: transition 74.95 ps against 75 at SS, hold +2.0 ps
  at FF. A0's hold at FF is +0.8 ps.
* M4.W.5 stays open in both configurations (``signoff/pending``).
