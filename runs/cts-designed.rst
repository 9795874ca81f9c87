Designed clock tree
===================

Runs: ``flow/cts.tcl`` through ``make run-script`` on the stitched database of
the clean build (stages of commit ``b26181d``), 3 threads for full stage runs
and 1 or 2 threads for runs that stop after the tree. The tree was first
committed in ``dcb6116`` (trial 5) and refined in ``02ed03f`` (trial 13).
Timing is on placement estimates unless a row says global route. Arrivals
are at SS, midway between early and late as the port budgets take them, and
SRAM arrivals are late arrivals.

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
  (``-clk_nets`` with the port nets, ``-no_insertion_delay``), with double
  spacing on the upper half of its levels,
* clock wires over 80 um get a buffer after the tree, and the root buffer
  moves beside its port.

Trial 5 grouped the taps by eight within 40 um and sized leaf buffers for
1.5 times the cluster's half perimeter of wire. Trial 13 groups them by four
within 20 um, sizes the leaves for three times the half perimeter (BUFx12 for
the largest), and moves the root buffers.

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
   * - 7
     - taps with BUFx12 as the tree builder's sink buffer, clusters within
       40 um, leaf load at three times the half perimeter, wires over 60 um
       buffered
     - 320 to 409
     - 44.9
     - 80.1
   * - 8
     - trial 5 with leaf load at three times the half perimeter and BUFx12
       leaves
     - 337 to 410
     - 29.7
     - 74.9
   * - 10
     - 8 with BUFx12 sink buffer and wires over 50 um buffered (37 buffers)
     - 331 to 448
     - 42.6
     - 64.5
   * - 11
     - 8 with BUFx12 sink buffer and two levels of tap clustering
     - 332 to 397
     - 29.8
     - 79.8
   * - 12
     - 8 with taps by four within 20 um
     - 353 to 436
     - 42.7
     - 65.9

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
   * - trial 5 (``dcb6116``)
     - -28.0 / -92.0
     - +5.2 / +4.7
     - 3,439, 3.12%
     - 72.3
     - 330 to 409
     - 38.4
   * - trial 13 (``02ed03f``)
     - -21.9 / -69.5
     - +9.5 / +4.7
     - 2,991, 2.69%
     - 65.9
     - 351 to 435
     - 40.0

The clean build's arrivals were measured on its clock-tree database with the
same report. Trial 4 added a tap balance, 178 match buffers ahead of the
H-tree's early branches. It narrowed the arrivals but needed 857 more hold
buffers, and setup did not improve, so it was dropped.

From ``cts.txt`` of trial 13:

.. code-block:: text

   ss setup: worst slack -21.9 ps, total negative slack -69.5 ps
   ff hold: worst slack 4.7 ps, total negative slack 0.0 ps
   hold buffers (hold*) 2991, 305.1 um2, 2.69% of cell area
   worst clock transition 65.9 ps at clkbuf_leaf_48_core_clk/A
   leaf clusters 947, 1 to 24 sinks, mean 16.2; gate copies 517
   core_clk ss port registers: 359.1 to 431.9 ps, at most 40.0 ps from the mean (u_lookup.l1_key[35].stored.key[28]$_DFF_P_/CLK), over 978

Global route
------------

The databases of trials 5 and 13, globally routed in a scratch session with
the routing stage's settings and timed on ``estimate_parasitics
-global_routing``, against the clean build's global-route figures from its
routing stage:

.. list-table::
   :header-rows: 1

   * - global route
     - clean build
     - trial 5
     - trial 13
   * - setup at SS (ps)
     - -67.6 / -2,816.1
     - -68.2 / -2,103.4
     - -68.6 / -2,191.9
   * - hold at SS (ps)
     - -13.7
     - -5.1
     - +1.4
   * - hold at FF (ps)
     - -70.2 / -6,027.7
     - -9.5 / -53.6
     - -3.2 / -23.4
   * - worst clock transition at SS (ps)
     - not measured
     - 89.8 (leaf net)
     - 71.1 (H-tree)
   * - worst clock transition at TT (ps)
     - not measured
     - 74.8, 24 pins over 60
     - 64.9, 6 pins over 60
   * - register arrival at SS (ps)
     - not measured
     - 351 to 435
     - 363 to 444
   * - port registers from mean at SS (ps)
     - not measured
     - 39.1
     - 34.1

The TT figure comes from a session with the TT libraries and the global-route
SPEF.

What failed or was not checked
------------------------------

* Setup after the stage's repair is 8.4 ps worse than the clean build's
  (-21.9 against -13.5 ps), on the path from ``trap_ready`` to the trap
  queue's count, whose registers are clocked ahead of the mean. TNS is better
  (-69.5 against -111.7 ps), and at global route both trees read about
  -68 ps.
* Six clock pins stay over sign-off's 60 ps at TT on global-route parasitics
  (64.9 ps at most), at the H-tree's last level in the west half. Every pin
  meets 75 ps at SS.
* Port registers sit up to 40 ps from the mean at this stage and 34 ps after
  global route, within the 50 ps limit but over our 30 ps target. The H-tree's
  taps arrive over about 50 ps, and groups of four spread them further than
  groups of eight. A tap balance (trial 4) narrowed them but cost hold
  buffers, most likely because it also delayed SRAM taps.
* Leaf pins climb to M4, the lowest clock layer of the flow, which roughly
  doubles a leaf net's wire against its half perimeter. Leaves on M2 and M3
  would need a change to the flow's clock layers, which was not tried.
* No detailed route or extraction was run on the new tree, and no sign-off
  check. Equivalence with the gate copies was not run here.
* The runs used 3 threads; the flow stage runs at 8, so its figures can
  differ slightly.
