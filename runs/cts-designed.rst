Designed clock tree
===================

Runs: ``flow/cts.tcl`` through ``make run-script`` on the stitched database of
the clean build (stages of commit ``b26181d``), 3 threads for full stage runs
and 1 or 2 threads for runs that stop after the tree. The committed tree is
that of commit ``dcb6116``. Timing is on placement estimates unless a row says
global route. Arrivals are at SS, midway between early and late as the port
budgets take them, and SRAM arrivals are late arrivals.

Why
---

The clean build's tree put the 278 clock gates on a tree of their own, in
clusters of four up to 333 um across, and balanced it against the registers
with 61 delay buffers. Gate inputs saw 146 ps of transition, register arrivals
spread over 132 ps, and hold repair needed 9,060 delay cells (7.47% of cell
area) at this stage and 10,714 (8.71%) after the ECO, over the 8% limit. Port
registers sat up to 50 ps from the mean, and 58 ps in sign-off. The SRAMs hung
on the nearest register leaf and came 40 to 130 ps after the registers.

What changed
------------

The clock plan is now in the specification (section Clock tree). In short:

* every register sits in a leaf cluster of at most 24 clock pins within 60 um
  (width plus height), driven by a leaf buffer sized by the cluster's load,
* each gate drives one leaf buffer, and a gate whose registers fall into
  several clusters is copied with the same clock, enable and test enable
  (278 gates became 795),
* an ungated cluster gets a BUFx3 match buffer in the gate's place,
* each SRAM gets a BUFx12 beside its clock pins, tapped like a leaf driver,
* the tree builder builds only the H-tree from the port to these taps
  (``-clk_nets`` with the port nets, ``-no_insertion_delay``, taps by eight),
  with double spacing on the upper half of its levels,
* clock wires over 80 um get a buffer after the tree.

Trials
------

Runs that stop after the tree, before the SDC is read again and before repair:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - register arrival (ps)
     - port registers from mean (ps)
     - worst clock transition (ps)
   * - 0
     - clusters of 24 within 40 um, BUFx6f leaves, BUFx2 match, taps clustered
       by the tree builder
     - 357 to 423
     - 31.8
     - 100.5
   * - A
     - clusters within 60 um, leaf buffer by cluster size
     - 357 to 425
     - 33.7
     - 92.0
   * - B
     - taps by 12 within 60
     - 322 to 419
     - 36.7
     - 172.3 (gate inputs)
   * - C
     - taps by 8 within 40
     - 335 to 396
     - 30.4
     - 79.3
   * - C2
     - C with ``configure_cts_characterization -max_slew 50``, BUFx3 match
     - 335 to 397
     - 30.0
     - 79.1
   * - C3
     - C with BUFx12 only in the tree
     - 332 to 397
     - 29.4
     - 96.8
   * - D
     - C with ``-distance_between_buffers 50``, leaf buffer by load
     - 312 to 385
     - 39.0
     - 79.4
   * - C2 and long wires
     - clock wires over 80 um buffered
     - 335 to 409
     - 30.9
     - 72.3

In trial 0 the leaf drivers were well matched (mean arrival at the leaf
buffers 375.0 ps behind match buffers and 376.8 ps behind gates), and the
leaf stage took 24 to 35 ps by cluster size. Most of the spread came from the
H-tree, whose taps arrived over 330 to 370 ps. Buffering the long wires at its
last level fixed the transition but made those branches later.

Full stage runs, after setup and hold repair:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - hold buffers
     - worst clock transition (ps)
     - register arrival (ps)
     - port registers from mean (ps)
   * - clean build (before)
     - -13.5 / -111.7
     - -13.8 / -68.2
     - 9,060, 7.47%
     - 146.2 (gate input)
     - 381 to 513
     - 50.0
   * - trial 1 (A)
     - -27.9 / -122.4
     - +9.4 / +4.9
     - 2,927, 2.65%
     - 92.0
     - 357 to 425
     - 33.7
   * - trial 4 (C2 and long wires, tap balance)
     - -30.6 / -118.0
     - +5.6 / +3.9
     - 4,296, 3.86%
     - 71.6
     - 361 to 414
     - 29.1
   * - trial 5 (committed)
     - -28.0 / -92.0
     - +5.2 / +4.7
     - 3,439, 3.12%
     - 72.3
     - 330 to 409
     - 38.4

The clean build's arrivals were measured on its clock-tree database with the
same report. Trial 4 added a tap balance, 178 match buffers ahead of the
H-tree's early branches. It narrowed the arrivals but needed 857 more hold
buffers, and setup did not improve, so it was dropped.

From ``build/cts/cts.txt`` of trial 5:

.. code-block:: text

   ss setup: worst slack -28.0 ps, total negative slack -92.0 ps
   ff hold: worst slack 4.7 ps, total negative slack 0.0 ps
   hold buffers (hold*) 3439, 351.0 um2, 3.12% of cell area
   worst clock transition 72.3 ps at u_dispatch.u_response_port.u_slot1_gate.u_icg_clone5/CLK
   leaf clusters 947, 1 to 24 sinks, mean 16.2; gate copies 517
   core_clk ss port registers: 329.7 to 399.6 ps, at most 38.4 ps from the mean (u_dispatch.u_doorbell_link.db_data[41]$_DFF_P_/CLK), over 978

Global route
------------

Trial 5's database, globally routed in a scratch session with the routing
stage's settings and timed on ``estimate_parasitics -global_routing``, against
the clean build's global-route figures from its routing stage:

.. list-table::
   :header-rows: 1

   * - global route
     - clean build
     - trial 5
   * - setup at SS (ps)
     - -67.6 / -2,816.1
     - -68.2 / -2,103.4
   * - hold at SS (ps)
     - -13.7
     - -5.1
   * - hold at FF (ps)
     - -70.2 / -6,027.7
     - -9.5 / -53.6
   * - worst clock transition at SS (ps)
     - not measured
     - 89.8 (leaf net)
   * - worst clock transition at TT (ps)
     - not measured
     - 74.8, 24 pins over 60
   * - register arrival at SS (ps)
     - not measured
     - 351 to 435
   * - port registers from mean at SS (ps)
     - not measured
     - 39.1

The TT figure comes from a session with the TT libraries and the global-route
SPEF.

What failed or was not checked
------------------------------

* Setup after the stage's repair is 14.5 ps worse than the clean build's
  (-28.0 against -13.5 ps), on the path from ``trap_ready`` to the trap
  queue's count, whose registers are clocked about 30 ps ahead of the mean.
  At global route both trees read about -68 ps.
* Leaf nets with 16 to 24 registers reach 64 to 87 ps of transition at SS on
  global-route parasitics (75 ps at TT, limit 60). The leaf load model counted
  1.5 times the half perimeter of wire, and global routing gives about three
  times.
* Port registers sit up to 38 ps from the mean against our 30 ps target. The
  worst is a doorbell data register on a two-register cluster, whose BUFx3
  leaf is 14 ps faster than a full one, behind an early H-tree branch.
* No detailed route or extraction was run on the new tree, and no sign-off
  check. Equivalence with the gate copies was not run here.
* The H-tree's own balance was not improved: its taps arrive over about 50 ps.
