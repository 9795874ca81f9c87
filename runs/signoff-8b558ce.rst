Sign-off of the build of commit 8b558ce
=======================================

Run: ``signoff run signoff/bdec.toml -j 4 --record`` in the clone of commit
``8b558ce`` on its routed database and GDS (record "Build of commit 8b558ce"),
both modes, SS, TT and FF, 55 minutes. The pending list was that commit's, so
its rows still carried the clean build's figures. ``runs/signoff.csv`` holds
the run's figures. The own checks (``make own-checks``) ran on the same
database afterwards.

Result: SIGNOFF FAIL, 22 checks passed. Failed: routing (a crash, below) and
clocks. Open with their misses listed: slack, electrical, drc.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - against the clean build of ``b26181d``
   * - slack
     - setup -28.6 ps at SS (39 of 33,280 endpoints, 480 ps in all), hold
       -2.6 ps at SS (1) and -3.6 ps at FF (8), all hold misses on scan-in pins
     - setup -32.3 ps (49), hold -11.5 ps at FF (14)
   * - electrical
     - 370 slew pins over 100 ps at SS, 172 at TT, 170 at FF, worst 301 ps
       at the test enables of wait-queue payload gate copies
     - 320 pins at SS, worst 273 ps
   * - clocks
     - clock-pin slew 69.1 ps at TT at 13 of 15,528 pins against 60 ps; port
       registers pass at every corner, so the pending port-skew row failed
       the check as unused
     - 123 ps at TT; port skew 58 ps against 50 ps
   * - drc
     - 183 markers of M4.W.5 in 113 sampled windows, the turned SRAMs' edge
       vias
     - 192
   * - routing
     - error: one of the tile runs (OpenROAD) was killed by the kernel for
       memory, with the B0 ECO's detailed route (36 GB) running beside it.
       Run again alone on the same database (``--only routing`` with its own
       ``--out``, 13 minutes): PASS, 5 of 5 items
     - pass
   * - ir, grid, power, lvs, placement, macros, equiv, rtl, gatesim,
       crossings, structure, constrained, exceptions, sdc, corners,
       parasitics, bench, coverage, mutants, size, goals
     - pass
     - pass

.. code-block:: text

   OPEN  slack        37 of 42 items passed, 1072 s
           fail setup/func/SS: -0.028631 ns (at least 0), u_lookup.s1_l0_select[2]$_DFF_P_/QN to u_lookup.u_l2.u_ram/addr_in[0]; 39 of 33280 endpoints miss, by 0.4795 ns in all
   FAIL  clocks       14 of 17 items passed, 1906 s
           fail slew/func/TT: 69.055 ps (at most 60), u_dispatch.u_tracker.entry[23].completion_bits[17]$_DFF_P_/CLK; 13 of 15528 pins over
   ERROR routing      4 of 5 items passed, 2015 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 42 STEP 2428 ;; see .../routing/tile17-2.log
   SIGNOFF FAIL bdec (not signed off): 22 passed; failed: routing, clocks; open: drc, slack, electrical

The slew misses come from a step that the clock tree added: every gate copy
hangs on its original's scan_en leaf, and one leaf took 144 test enables.
Repair leaves scan_en alone under case analysis. The clock tree stage now
lifts it around its repair (commit ``32975f2``), which was not in this build.

Own checks on the same database: scan shift through all 16 chains passed
(15,520 flops, 0 mismatches), the four-state reset simulation passed, and the
targets check failed one target: core_clk transition 110.7 ps at SS at a gate
copy's clock input against 75 ps. Hold buffers 3.71%, utilization 56.9% and
SLVT 0.6% pass. Register insertion at SS ran from 347.9 to 422.4 ps (74.5 ps
of skew, the clean build had 211 ps).

Not run: the B0 configuration (no routed B0 database), and the sign-off of the
parked-request RTL (not routed).
