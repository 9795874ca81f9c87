Sign-off of the head RTL without the ECO
========================================

Run: the head RTL (commit ``bc6a36b``) built with the flow of commit
``3f8ff16`` at 8 threads. Synthesis to the clock tree is the build of record
"Tracker free list one edge later", the detailed route is that of record
"Global-route layer adjustments", and fill, extraction, GDS and views came
from ``make route gds views ROUTE_FROM=droute``, so the routed-database ECO is
left out (record "Routed-database ECO of the head RTL, stopped"). Then
``signoff run signoff/bdec.toml -j 4 --record`` with its own output folder,
both modes, SS, TT and FF, and ``make own-checks`` on the same database. The
pending list was that of the commit, so its rows still carried the figures
of the build of ``8b558ce``. ``runs/signoff.csv`` holds the run's figures.

Result: SIGNOFF FAIL, 23 checks passed. Failed: slack, since the
``fwr_ready`` miss was not listed. Open with their misses listed: drc,
clocks, electrical. The run took 71 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - build of ``8b558ce`` (old ordering logic, with the ECO)
   * - slack
     - setup -116.6 ps at SS (325 of 38,490 endpoints, 10.17 ns in all);
       ``fwr_ready`` from the core reset synchronizer -2.9 ps, not listed,
       so the check failed; hold -9.3 ps at SS (30), -11.4 ps at TT (60),
       -15.1 ps at FF (153), mostly scan-in pins
     - setup -28.6 ps (39), hold -2.6 ps at SS and -3.6 ps at FF
   * - electrical
     - 309 slew pins over 100 ps at SS, 142 at TT, 132 at FF, worst 229 ps at
       ``place29222/A`` (the doorbell credits' long net)
     - 370 pins at SS, worst 301 ps
   * - clocks
     - clock-pin slew 62.6 ps at TT at 5 of 18,012 pins against 60 ps; the
       port-skew items pass
     - 69.1 ps at TT at 13 pins
   * - drc
     - 434 markers of M4.W.5 in 113 sampled windows of 561, the turned
       SRAMs' edge vias; the sample is drawn again each run
     - 183 markers of M4.W.5
   * - routing
     - pass, 5 of 5 items
     - pass (run alone)
   * - size, structure, placement, design, crossings, equiv, bench, grid,
       coverage, lvs, parasitics, corners, power, rtl, exceptions,
       constrained, sdc, ir, macros, gatesim, mutants, goals
     - pass
     - pass

.. code-block:: text

   FAIL  slack        34 of 42 items passed, 1303 s
     fail output_setup/func/SS: -0.002854 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/QN to fwr_ready; 1 of 414 endpoints miss
     fail setup/func/SS: -0.11658 ns (at least 0), u_lookup.s9_function[11]$_DFF_P_/QN to u_dispatch.u_doorbell_link.credits[1]$_SDFF_PN0_/D; 325 of 38490 endpoints miss, by 10.17 ns in all
     fail hold/func/FF: -0.015096 ns (at least 0), u_lookup.s8_payload[112]$_DFF_P_/QN to u_lookup.s9_handle[2]$_DFF_P_/D; 153 of 38197 endpoints miss, by 0.765 ns in all
   OPEN  clocks       14 of 16 items passed, 2683 s
     fail slew/func/TT: 62.616 ps (at most 60), u_dispatch.u_wait_queue.entry[2].payload_bits[148]$_DFF_P_/CLK; 5 of 18012 pins over

The setup, hold and slew misses are those that the ECO stage was written
for, and its repair had taken them to -22.4 ps of setup (four endpoints
behind ``trap_ready``) and +3.9 ps of hold on its estimates before its route
was stopped. The ``fwr_ready`` miss is a path from the core reset
synchronizer's output to the output port, which the ECO's repair would have
seen too. Without the ECO the sign-off says little about setup closure, and
much about the rest: the parked-request netlist routes clean, passes LVS,
equivalence, the grid and IR checks, and its designed clock tree meets the
port-skew limit and, at SS, the own 75 ps transition target.

Own checks
----------

``make own-checks`` passed on the same database:

.. code-block:: text

   393 core cycles, 98 ring cycles, 0 unknown control outputs
   18004 scan flops, 18004 in chains
   0 mismatches
   pass  hold buffers 2997, 305.9 um2, 2.10% of cell area, limit under 8%
   pass  core_clk transition 69.1 ps at u_dispatch.u_wait_queue.entry\[2\].payload_bits\[148\]$_DFF_P_/CLK over 23782 pins, limit 75 ps
   info  core_clk insertion 364.6 to 474.9 ps, mean 423.8 ps, skew 110.3 ps over 17673 clock sinks (no limit)
   pass  ring_clk transition 48.6 ps at u_ring_node.body_word\[2\].u_word_gate.u_icg_clone1/CLK over 454 pins, limit 75 ps
   targets PASS

Clock tree on extracted parasitics
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree stage (estimates)
     - routed, extracted
     - build of ``8b558ce``, routed
   * - worst clock transition at SS
     - 64.9 ps
     - 69.1 ps
     - 110.7 ps (a gate copy's clock input)
   * - clock-pin transition at TT (sign-off)
     -
     - 62.6 ps, 5 pins over 60 ps
     - 69.1 ps, 13 pins over
   * - hold buffers
     - 2,997, 2.10%
     - 2,997, 2.10% (no ECO)
     - 4,206, 3.71% (with the ECO)
   * - port registers from their mean
     - 30.6 ps at SS, 19.6 ps at FF
     - within the 50 ps limit at every corner (sign-off)
     - within the limit

Not run
-------

The routed-database ECO did not finish, so there is no closed A0. B0 was not
run on this database, and its sign-off has not been run.
