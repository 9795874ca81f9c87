Head RTL, A0 layout
===================

The head RTL (commit ``a0e6fab``: PCIe completion header, unsupported
non-posted requests, the S10 check at a retirement's edge, the ring node's
core-reset synchronizer) laid out as A0 with ``make`` from an empty build
folder at 8 threads, with the flow of commit ``48359f5`` (late-leaf chains
shortened by the launched paths' slack). The stages ran as separate ``make``
invocations of one build folder (``make stitch``, ``make cts``, ``make
global``, ``make droute``, ``make eco``, ``make a0-views``, ``make
a0-views``); each stage is redone only when its inputs' content changes.
A0 was not signed off. Two clock tree variants ran beside it on copies of
the stitched database (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak GB
     - figures
   * - synthesis
     - 1.1
     - 0.4
     - 69,396 cells, 19,025 flops, 9,730.7 um2
   * - floorplan, power grid, scan swap
     - 1.7
     - 1.6
     - 64,158 cells, 9,424 um2; starting utilization 52.6% (listed)
   * - global placement and repair
     - 10.8
     - 1.9
     -
   * - detailed placement and scan stitching
     - 4.4
     - 2.2
     - setup -94.3 / -331.8 ps (``bank_busy[1]``, before its late leaf)
   * - clock tree
     - 19.3
     - 2.5
     - before repair -395.0 / -12,243.1 ps (433 endpoints; the worst the
       trap queue's spare-register gate enable); after repair setup
       -21.6 / -53.3 ps at SS (``cpl_ready`` to the completion queue's
       count, captured at 348 ps against a port-register mean of 385),
       hold +11.8 / +4.7 ps at SS / FF, 3,753 hold buffers (2.55% of cell
       area), 2.5% SLVT, 63.9% utilization, worst clock transition 81.5 ps
       at SS (``clkbuf_leaf_117_core_clk/A``, on estimates); late leaves on
       the seven trap-queue registers (two buffers) and all four
       ``bank_busy`` flags (six buffers; ``bank_busy[0]``'s launched paths
       kept 164.9 ps, so the shortened chain did not act); port registers
       within 21.5 ps of their mean
   * - timing-driven global route
     - 13.1
     - 4.0
     - 0 overflow; setup -32.1 / -3,057.3 ps at SS (the wait queue's
       blocked bits, ``s12_data``, the L2 address), hold +3.1 / -2.6 ps at
       SS / FF
   * - detailed route
     - 74.5
     - 38.8
     - 0 markers

Clock tree variant
------------------

The trial's routed paths lost about 63 ps against the placement estimate on
its 531 worst endpoints, and the routed wire capacitance of its nets was 1.2
times the estimate's on the sum (1.1 times for total capacitance, pins
included). Its clock arrivals at the clock tree stage spread over about
80 ps, and the worst routed paths ran from registers 35 ps after the mean to
registers 35 ps before it. A variant of the clock tree stage tried both
causes at once on a copy of the stitched database: repair on signal wires
estimated at 1.2 times the platform's resistance and capacitance per um,
and a leaf balance that gave every leaf arriving more than 20 ps before the
registers' mean a leaf of its own behind it when its launched paths kept
50 ps (103 groups moved).

.. list-table::
   :header-rows: 1

   * - stage
     - flow as committed
     - variant
   * - clock tree, minutes
     - 19.3
     - 50.9
   * - clock tree, setup at SS
     - -21.6 / -53.3 ps
     - -91.3 / -7,988.1 ps on the scaled estimate
   * - clock tree, utilization and SLVT
     - 63.9%, 2.5%
     - 64.5%, 3.7%
   * - global route, setup at SS
     - -32.1 / -3,057.3 ps
     - -50.0 / -3,908.3 ps (``release_used``, the wait queue's pick)
   * - global route, hold at SS / FF
     - +3.1 / -2.6 ps
     - -2.4 / -8.7 ps

The variant is worse at the global route, so the flow keeps neither change.
A second variant with the scaled estimate alone was stopped during its
repair, by mistake together with the first start of the variant above, and
was not run again; which of the two changes costs the variant its 18 ps is
not known.

Timing ECO on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - routed and extracted, before the ECO
     - setup -76.4 / -18,156.7 ps at SS, 782 endpoints under 0 after the
       slew upsizing (trial -103.1 / -21,564.6; 1.0 -49.5 / -4,209.6),
       hold +2.7 / -3.9 ps at SS / FF
   * - slew
     - 1,188 drivers upsized, 519 nets given one buffer (1.0: 678 and 238)
   * - setup repair (worst 78 of 782 endpoints)
     - -5.9 / -34.9 ps on its own view, 1,791 cells resized (1,572 to
       SLVT), 79 buffers
   * - hold repair
     - 672 buffers, +5.0 ps
   * - route of every signal net along its guides
     - 6,105 nets changed, 0 markers, about 80 minutes, peak under 41 GB
   * - after the ECO, extracted
     - setup -57.1 / -7,143.1 ps at SS, hold +10.1 / +1.9 ps at SS / FF,
       4,425 hold buffers (2.96% of cell area), 4.1% SLVT, 64.4%
       utilization

The repair's view of -5.9 ps was 51 ps better than the extracted result
after its route. A net that the repair touches loses its extracted
parasitics and is estimated from its placement, and the estimate is
optimistic here: on the endpoints below, the same database gives these
slacks at SS on the placement estimate and on the extraction.

.. list-table::
   :header-rows: 1

   * - endpoint
     - before the ECO, estimate / extracted
     - after the ECO, estimate / extracted
   * - ``u_tracker.entry[63].blocked_bit``
     - +8.0 / -46.4 ps
     - +23.0 / -57.1 ps
   * - ``u_wait_queue.entry[10].blocked``
     - +2.1 / -64.6 ps
     - +22.6 / -56.9 ps
   * - ``u_completion_queue.used[3]``
     - -11.1 / -51.1 ps
     - -11.1 / -55.2 ps
   * - ``bank_busy[3]``
     - +12.1 / -39.0 ps
     - +28.9 / -50.2 ps

The worst path after the ECO is the trial's: ``retire_function[4]`` of the
response port, clocked at 411.1 ps, into the tracker's ``blocked_bit`` of
entry 63, clocked at 351.2 ps, so 60 ps of the cycle go to the clock tree
before any logic. In the trial the same family was the worst (-103.1 ps,
launched at 420.2 and captured at 350.8 ps).

Stop
----

``make a0-views`` went on to the first slew pass, which found 49 nets over
100 ps and 466 over 75 ps at SS on the ECO's extraction (30 and 95 at FF)
and upsized 13 drivers. It was stopped in its route, 30 minutes in, to land
the session's changes: the threshold swaps that follow mend a few
picoseconds on a few endpoints, not 57 ps on 7,143 ps of total negative
slack, so no sign-off was run on this layout.

Changes for the next run
------------------------

* The ECO's estimate of the nets that it changes takes the signal wires
  1.2 times heavier than the platform's resistance and capacitance per um
  (``ECO_WIRE_RC_SCALE``), the capacitance ratio measured on the trial's
  routed nets. It is in the flow from commit ``b860c4d`` and has
  not been run.
  On the routed database before the ECO, the four endpoints of the table
  above read, on the placement estimate with the wires 1.2 times heavier,
  -29.2, -40.7, -88.1 and -62.1 ps, against -46.4, -64.6, -51.1 and
  -39.0 ps extracted: on average 4.8 ps pessimistic where the platform's
  values were 53 ps optimistic, but 17 to 37 ps off on single paths either
  way. The estimate of a single changed net stays rough.
* Not yet in the flow: a later leaf for the registers that the response port
  feeds. A third clock tree variant, on a copy of this run's stitched
  database with the flow of commit ``a3259f2``, added the tracker's blocked
  bits, the completion queue's count and the wait queue's blocked bits to
  ``CTS_LATE_REGISTERS``. 99 registers moved, 89 of them on the whole
  six-buffer chain and three blocked bits on half of it (the shortened
  chain's first use). Against the flow as committed:

  .. list-table::
     :header-rows: 1

     * - stage
       - flow as committed
       - with the late registers
     * - clock tree, setup at SS
       - -21.6 / -53.3 ps (433 endpoints before repair)
       - -1.3 / -1.6 ps (343 endpoints before repair)
     * - clock tree, hold at SS / FF
       - +11.8 / +4.7 ps
       - -7.4 / -7.0 ps (scan inputs in the tracker left by the repair)
     * - global route, setup at SS
       - -32.1 / -3,057.3 ps
       - -32.0 / -2,019.2 ps (``s12_data[45]`` worst in both; the blocked
         bits are out of the worst ten)
     * - global route, hold at SS / FF
       - +3.1 / -2.6 ps
       - -6.0 / -7.0 ps

  The total is a third lower at the global route and the worst endpoint is
  unchanged. The variant was not routed, and hold left by its clock tree
  stage would go to the ECO's hold repair.

Picture
-------

.. image:: bdec_head_a0_eco.png

The layout after the timing ECO (``build/eco/bdec.odb`` of this run), drawn
by ``flow/picture.tcl`` and ``flow/render_layout.py`` as the README's
picture is. Fill is not in this database yet.
