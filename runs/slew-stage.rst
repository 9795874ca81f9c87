Slew stage after the ECO's route
================================

Sign-off of the ECO'd head RTL (record "Sign-off of the ECO'd head RTL")
left 43 slew pins over the 100 ps limit at SS, on a handful of nets: the
ECO had brought them under 75 ps on estimates, and its route of every
signal net then made them far longer than estimated, mostly on the lower
layers. A probe on that route (``make run-script``, sign-off's SS
extraction) read them:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads and spread
     - worst slew at SS (ps)
   * - ``net44949``
     - ``BUFx16f`` placement buffer
     - 14 ``OR2`` inputs within 7 x 4 um, 184 um (Manhattan) away, and two
       beside the driver; 43 fF of wire
     - 257
   * - ``_046932_``
     - ``NOR3x2``
     - one ``BUFx12f`` 108 um away, 25 fF of wire
     - 175
   * - ``net49974``
     - the ECO's ``BUFx6f``
     - five clock-gate enables over 96 x 17 um
     - 156
   * - ``scan_en_leaf_459_net`` and five more leaf nets of the scan-enable
       tree
     - ``BUFx12f``
     - up to 37 flop and clock-gate ``SE`` pins over 71 x 10 um
     - 90 to 125
   * - ``port_net_145`` (``cpl_hdr[82]``)
     - ``BUFx5`` port buffer
     - the port 49 um away with its 10 fF load, 13 fF of wire
     - 111
   * - ``net29509``
     - the ECO's ``BUFx12f``
     - one flop ``D`` pin 95 um away, 22 fF of wire
     - 101

The wire, not the load, makes these slow: a ``BUFx24`` in place of the port
buffer still leaves ``cpl_hdr[82]`` over 75 ps, and one buffer beside the
driver (the ECO's step) leaves the long wire behind it.

The stage
---------

``flow/slew.tcl`` (``make slew``, between the ECO and the final stage) reads
the ECO's database and extraction, selects the nets over ``SLEW_SELECT``
(90 ps) at SS, gives a driver of the same kind a stronger size where that
alone brings its net to 75 ps, and splits the rest: the loads fall into
clusters of ``SLEW_SPLIT_RADIUS`` (15 um), each cluster away from the driver
gets a ``BUFx6f`` at its centre, and repeaters at most
``SLEW_SPLIT_SPACING`` (50 um) apart join it to the driver. A ``BUFx12f``
drove 95 um of routed wire to one pin at 101 ps, so half that length leaves
the target with room for a detour. New nets are judged on estimates at M2's
resistance. The new and resized cells are legalized with every other cell
locked, only the changed nets lose their wires, and the detailed router
routes them over the others' wires, with the retry on a pin without an
access point (DRT-1231) that the ECO stage has. The final stage's threshold
swaps then follow on this stage's extraction.

Runs
----

Both runs on the build of commit ``451a1c4`` (ECO'd route, extraction
``build/eco/eco.spef``), ``make -o build/eco/bdec.odb slew``, 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added (nets split), drivers upsized
     - route of the changed nets
     - after, extracted in the stage
   * - 1
     - the stage as described, without the lone-load rule
     - 39 (15 nets), 2
     - 58 nets; stopped once with DRT-1231 at
       ``u_dispatch.u_tracker.entry[21].completion_bits[12]/SE``, whose
       unchanged net ``scan_en_leaf_471_net`` then lost its wires too; the
       second attempt routed to 0 markers (about 35 minutes)
     - SS: 1 net over 100 ps (``cpl_hdr[82]``, 111 ps, unchanged: a port 49 um
       from its driver is a lone load under the spacing, so it got no cell),
       2 over 90, 194 over 75; FF: 0 over 100. Setup at SS -22.7 / -728.8 ps
       (the repeaters' delay on the paths through ``net44949`` and
       ``_046932_``), hold +13.1 / +1.5 ps at SS / FF
   * - 2
     - a lone load at least half the spacing away gets one repeater halfway
     - 44 (16 nets), 2
     - 64 nets; the same stop and the same second attempt, 0 markers
       (46 minutes for the stage)
     - SS: 0 nets over 100 ps, 0 over 90, 192 over 75; FF: 0 over 90, 7
       over 75. Setup at SS -22.8 / -685.5 ps, hold +13.1 / +1.5 ps at SS / FF

The repeaters cost setup: the worst path through ``net44949``
(``u_dispatch.s10_release_slot[0]`` to the tracker entries' pending and
blocked bits) had +33.5 ps in sign-off and -18.8 ps after run 1, and the
``_046932_`` path to ``u_dispatch.u_completion_queue.used[3]`` went from +9.5
to -20.1 ps. The final stage takes them back with threshold swaps: on run
1's database (a probe, ``make run-script`` with ``flow/final.tcl``, 4
threads) it reached +1.0 ps at SS in 12 passes and 184 swaps, none undone
for hold, with one endpoint still under its 8 ps target.

Final stage, route and sign-off on run 2
----------------------------------------

``make -o build/eco/bdec.odb final route gds`` (8 threads), then ``signoff
run signoff/bdec.toml -j 8 --record`` (23 minutes), ``make views`` and
``make own-checks`` on the routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, WNS / TNS (ps)
     - hold at SS / FF (ps)
     - other
   * - slew stage, extracted
     - -22.8 / -685.5
     - +13.1 / +1.5
     - 0 nets over 90 ps at SS and FF
   * - final: threshold swaps at an 8 ps target
     - +1.0 / 0 (one endpoint under the target:
       ``trap_ready`` to ``u_dispatch.u_trap_queue.port_read``)
     - +13.1 / +1.5
     - 182 cells swapped in 11 passes, none undone for hold
   * - route: fill, extracted again
     - +2.8 / 0
     - +13.1 / +1.5
     - 3,406 hold buffers (2.36% of cell area), utilization 63.3%
   * - sign-off
     - +2.4 at SS on the same path (+130.4 at TT, +197.5 at FF); output
       setup +14.5 at SS
     - +13.1 / +6.7 / +1.5 at SS / TT / FF, both modes
     - see below

Sign-off gave SIGNOFF FAIL, 26 checks passed; failed: electrical; open:
drc. Every slew item passes in both modes at SS, TT and FF (0 pins over; worst
``wire50945/A``, 89.2 ps at SS, 86.4 at TT, 88.3 at FF). The one failing item
is the pending row for slew, which the sign-off command asks to remove since
nothing fails under it any more; the row is removed. The same command run
again on the same database with the row removed (``--record``, 8 threads)
gives SIGNOFF OPEN, 27 checks passed, open: drc, with the same figures. DRC is unchanged (396
M4.W.5 markers in the sample, listed). Clock-pin slew 43.5 ps at TT, port
skew 38.4 ps at SS (limit 50), IR drop 0.92% / 1.70%, power 106.9 mW.

Own checks on the same database: scan shift through the 16 chains (18,004
flops, 0 mismatches), four-state reset simulation, utilization 63.3%, SLVT
2.0% (1,808 cells), hold buffers 2.36%, ``core_clk`` transition 73.8 ps at
SS (target 75), ``ring_clk`` 61.0 ps. All pass.
