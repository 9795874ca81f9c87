Tracker free list one edge later
================================

The build of commit ``9c741f6`` missed setup by 169 ps after the clock tree
on the S10 allocation decision into the tracker's free-list head and full
flag (record "Build of commit 9c741f6"). Commit ``bc6a36b`` moves the free
list's head and flags to the registered allocation, one edge after the
decision, as its count already was, and picks the free index at S10 from two
registered reads (plan, section "Tracker"). The wait queue's free count lags
one edge the same way. Port behaviour, throughput and latency are unchanged.

Function
--------

On commit ``bc6a36b`` with the bench's later ``core_reset`` case:
``signoff run signoff/bdec.toml --only lock,design,bench,coverage,mutants``
passes every item (bench 16 of 16, lines 99.41%, branches 99.37%, mutants
29 of 30 and 19 of 20, the same two survivors as before), and the four-state
reset simulation passes. The three new assertions (full flag against the
count, allocation at the head, head to tail against the count) were run with
the RTL's assertions compiled in, all 12 bench runs passing, and the full-flag
assertion fired on a copy with ``free_one`` broken. The protocol models were
not run again, since the flag's value in each cycle is unchanged.

Placement and clock tree
------------------------

A fresh clone of commit ``bc6a36b``, ``make cts`` at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - build of ``9c741f6``
     - ``bc6a36b``
   * - cells at synthesis
     - 65,316
     - 65,778
   * - setup at SS, global placement (ps)
     - -235.8 / -34,346.6
     - -161.3 / -26,746.3
   * - after repair
     - -50.6 / -311.1
     - +0.2 / 0
   * - detailed placement
     - -49.6 / -319.4
     - -2.5 / -5.7
   * - scan stitching (placement estimate)
     - -227.4 / -4,872.8
     - -84.0 / -1,406.9
   * - clock tree, before repair
     - -280.1 / -19,772.6 (353 endpoints)
     - -140.4 / -14,807.8 (483 endpoints)
   * - clock tree, after repair
     - -168.8 / -1,509.6
     - -39.4 / -88.6 (4 endpoints)
   * - hold after the clock tree, SS / FF (ps)
     - +7.9 / +1.9
     - +7.0 / +4.9
   * - hold buffers
     - 2,811 (1.98% of cell area)
     - 2,997 (2.10%)
   * - worst clock transition at SS
     - 72.9 ps
     - 64.9 ps
   * - register arrival at SS
     - 359.7 to 460.6 ps
     - 341.7 to 429.5 ps
   * - port registers from their mean, SS / FF
     - 55.7 / 34.5 ps
     - 30.6 / 19.6 ps
   * - utilization, SLVT share
     - 62.8%, 1.9%
     - 63.0%, 1.2%
   * - setup repair after the clock tree
     - 80 minutes
     - 15 minutes
   * - global route, setup at SS (ps)
     - -206.8 / -2,997.5
     - -44.1 / -4,341.8
   * - global route, hold at SS / FF (ps)
     - +3.9 / -8.1
     - -13.1 / -9.7
   * - global route overflow, wirelength
     - 0, 1,144,548 um
     - 0, 1,151,027 um

The clock tree stage's setup repair now finishes in 15 minutes. What is left
after it is ``trap_ready`` into the trap queue's read decision (``port_read``
-39.4 ps, ``read_want`` -27.0 ps, ``count[7]`` -22.1 ps) and one wait-queue
entry (-0.1 ps):

.. code-block:: text

   Startpoint: trap_ready (input port clocked by core_clk)
   Endpoint: u_dispatch.u_trap_queue.port_read$_SDFF_PN0_
                         423.6  423.6   clock network delay (propagated)
                         500.0  923.6 v input external delay
                                1324.6   data arrival time
                         337.9 1337.9   clock network delay (propagated)
                                -39.4   slack (VIOLATED)

The port's 500 ps budget counts from the clock at the reference pin that the
constraints pick (423.6 ps, while the flow's report puts the registers' mean
at 391.5 ps), the capturing flop is clocked 86 ps earlier than that, and
about 380 ps of read-ahead logic lies between them. A trial that read the
constraints again after the stage's clock-net repair (a copy of the stage
script, run by ``make run-script`` at 6 threads) gave a reference of
420.9 ps and -36.6 ps, so the reference is not stale: the miss is the early
capture clock and the logic depth. Either the trap queue's read-decision
flops join a later leaf of the tree or the logic after ``trap_ready`` gets
shorter. The detailed route
of this database was started to see what routing does to the rest. At
global route the setup miss grows to -44.1 ps with the total at -4,342 ps,
and hold misses by 13.1 ps at SS and 9.7 ps at FF (the ECO stage's hold
repair is meant for these).

Detailed routing
----------------

The first iteration of detailed routing ended with 38,627 violations after
40 minutes (peak 36 GB; 36,503 for the build of ``9c741f6``). Most are on M2
and M3, where the wires are:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Metal Spacing      118      0    935      0   1988      0    478
   Recheck             19      0   4833      0   3512      0    963
   Short                0      1   3937    135   1017     59    703
   eolKeepOut           0      0  12120      0   1613      0   1509
   Total wire length = 974901 um (M2 209,353, M3 274,826, M4 278,206, M5 62,596,
                                M6 142,497, M7 7,420)

The second iteration read 29,661 at 40%, after 11 more minutes, and the
route was stopped there at the end of the session, so this RTL has no
routed, ECO, sign-off or B0 figures yet. The block's first
route (record "First routed database") had 28,884 after its first iteration
and converged in five. The netlist is now about 30% larger in the same
outline, and M5 and M7 carry little of the signal wire, so the global
route's layer adjustments are the first thing to look at before the next
detailed route.

Every S10 decision endpoint meets setup after detailed placement
(``s10_alloc_valid`` +74 ps), and the free list's own flops
have over 300 ps to spare. The worst path is now the S1 node select into the
L2 macro's address (-2.5 ps at detailed placement), then the free-list
generation read (-0.5 ps).

Scan stitching costs both builds far more than the scan logic does: -2.5 ps
becomes -84.0 ps here. The stage's slew repair adds about 1,060 buffers in
300 nets and legalizes again, and which of its steps moves the cells is not
yet known. At stitching the L2 address path ends in four wire buffers (110 ps) that it did
not have at detailed placement, and the doorbell credits, the trap queue's port address
and the completion queue's counts miss by 45 to 66 ps. That is the next
thing to find in the flow.
