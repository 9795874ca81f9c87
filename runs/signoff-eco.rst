Sign-off of the ECO'd head RTL
==============================

Runs: the head RTL (commit ``bc6a36b``) in a fresh build folder with the flow
of commit ``451a1c4`` at 8 threads: ``make eco``, ``make final route gds``,
``make views``, then ``signoff run signoff/bdec.toml -j 8 --record`` (both
modes, SS, TT and FF) and ``make own-checks`` on the same database. The
stages up to the ECO are those of record "Threshold swaps after the ECO's
route"; the first run used ``FINAL_SETUP_MARGIN`` 3 ps, the second 8 ps.
``runs/signoff.csv`` holds the second run's figures.

First run: threshold swaps to 3 ps
----------------------------------

SIGNOFF FAIL, 24 checks passed, in 22 minutes. Failed: slack, on one input
path and on the pending rows whose misses were gone; clocks, only on its
pending row. Open with their misses listed: electrical and drc.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - sign-off of the head RTL without the ECO
   * - setup
     - -0.1 ps at SS on one endpoint of 38,623: ``trap_ready`` to
       ``u_dispatch.u_trap_queue.port_read``; +125.3 ps at TT, +195.8 ps at
       FF; the flow's timing gave this path about 3 ps (its target), so the
       sign-off's timing of the input port is about 3 ps harder than the
       flow's; the path's cells were all SLVT but two
     - -116.6 ps at SS (325 endpoints)
   * - output setup
     - +14.6 ps at SS (``fwr_ready`` from the core reset synchronizer)
     - -2.9 ps
   * - hold
     - +13.1 ps at SS, +6.7 ps at TT, +1.5 ps at FF in both modes
     - -9.3, -11.4 and -15.1 ps
   * - slew
     - 43 pins over 100 ps at SS, 25 at TT, 22 at FF (both modes): 15 loads
       of ``net44949``, driven by the BUFx16f ``place44950`` over a 146 x 45
       um box (257 ps); the NOR3x2 ``_090527_`` over 97 um (175 ps at
       ``place29213/A``, 155 ps at a completion gate's enable); 22 clock-gate
       SE pins behind the scan-enable tree (up to 125 ps); the ``cpl_hdr[82]``
       and ``[86]`` outputs (111 and 105 ps); one D pin at 100.9 ps
     - 309 pins at SS, worst 229 ps
   * - capacitance
     - 0 pins over
     -
   * - clock-pin slew at TT
     - 43.5 ps at most (limit 60 ps)
     - 62.6 ps
   * - port registers from their mean
     - 38.4 ps at SS, 29.4 ps at TT, 24.3 ps at FF (limit 50 ps; the
       specification's 30 ps target is missed at SS)
     - pass
   * - DRC
     - 396 markers of M4.W.5 in 113 sampled windows of 561, the turned SRAMs'
       edge vias (listed)
     - 434
   * - IR drop
     - 0.92% on VDD, 1.70% on VSS (limit 2%)
     - pass
   * - power
     - 106.9 mW at TT on the workload run
     -
   * - LVS, equivalence, gate-level simulation, bench, coverage, mutants,
       crossings, structure, RTL
     - pass
     - pass

Own checks on the same database: every chain shifts (16 chains, 18,004
flops, 0 mismatches), the four-state reset simulation passes, utilization
63.3%, SLVT 1.8%, hold buffers 2.36% of cell area, clock transition 73.8 ps
at SS at a leaf buffer's input (target 75 ps), ``ring_clk`` 61.0 ps.

The slew misses are nets that the ECO brought under 75 ps on its estimates
and that its route of every net then lengthened; the final stage changes no
wire, so they need a buffer and a route of the changed nets. The flow's own
report after the ECO counted them on estimates, not on the extraction of its
route.

Second run: threshold swaps to 8 ps
-----------------------------------

The final stage's target went from 3 to 8 ps (``FINAL_SETUP_MARGIN``), which
covers the 3.1 ps by which the sign-off judged the ``trap_ready`` path harder
than the flow: 95 cells swapped in 9 passes, none undone for hold, setup
+8.3 ps at SS in the flow, hold unchanged (+13.1 / +1.5 ps), SLVT 1,721 cells
(1.9%).

The second sign-off gave the same -0.1 ps on the same path and was stopped
after its timing checks, since the rest of its input was unchanged from the
first run. The cause was in the flow, not in the margin: the SDC's port
budgets count from the register whose clock arrival lies nearest the
registers' mean, and the flow's stages read the SDC before the extraction,
so they chose that register on placement estimates of the clock wires. The
sign-off chooses it on the extraction (``u_dispatch.u_wait_queue.entry[9].pred[5]``,
412.5 ps at SS), which puts ``trap_ready``'s launch later. The final stage
now reads the extraction first and the SDC after it (commit ``e679ab0``):
before its swaps it then saw -22.6 / -44.7 ps (the ``trap_ready`` path among
the misses, where the earlier order gave -43.0 ps in all), and after 95 swaps
on paths the ``trap_ready`` path had no LVT cell left at -1.6 ps. For that
case the stage now also swaps the endpoint's own register (``port_read``,
SDFHx1 to its SLVT twin, shorter setup time), under the same hold guard:
+1.3 ps at SS, 96 swaps, none undone, hold unchanged. The route stage still
reads the SDC before its extraction, so its report (+3.2 ps at SS) uses the
other reference register.

Third run: the signed timing
----------------------------

The route stage, GDS and views again from the final stage of commit
``e679ab0``, then the full sign-off (``-j 8 --record``, 26 minutes) and
``make own-checks`` on that database. The pending list had lost the rows
whose misses were gone (setup, output setup, hold, clock-pin slew).

Result: SIGNOFF OPEN, 26 checks passed; open with their misses listed:
electrical and drc.

* Setup: +2.8 ps at SS (``trap_ready`` to ``port_read``), +129.2 ps at TT,
  +198.4 ps at FF in functional mode; shift mode +863 ps at SS. Output setup
  and hold pass.
* Hold: +13.1 ps at SS, +6.7 ps at TT, +1.5 ps at FF in both modes.
* Clocks: clock-pin slew 43.5 ps at TT, port skew 38.4 ps at SS (limit
  50 ps).
* Electrical: the same 43 slew pins at SS (25 at TT, 22 at FF) as in the
  first run; capacitance passes.
* DRC: 396 markers of M4.W.5 (listed), the GDS holds every wire, via, pin
  and cell of the database.
* Own checks: every chain shifts (0 mismatches), reset simulation passes,
  utilization 63.3%, SLVT 1.9% (1,722 cells), hold buffers 2.36%, clock
  transition 73.8 ps at SS.

``runs/signoff.csv`` holds this run's figures.
