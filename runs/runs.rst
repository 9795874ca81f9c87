Runs
====

One row for each run that decided something. Timing is at SS (setup) and at SS
and FF (hold) with 5% derates, 30 ps setup and 5 ps hold uncertainty, scan flops
and clock gates in. Before the clock tree, clocks are ideal and parasitics are
placement or global-route estimates. Figures that involve the SRAMs rest on
their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC markers
     - cell area (um2)
     - record
   * - first synthesis at five depths
     - ``053befe``
     - synthesis
     -
     -
     -
     -
     - 7,871 at depth 68
     - synth-tracker-depth
   * - placement without the west region
     - ``f9fc186``
     - detailed placement
     - -17.1 / -55.7
     - -2.0
     -
     -
     - 10,271
     - place-west-slice
   * - placement with the west region
     - ``cb1ae6f``
     - detailed placement
     - +2.1 / 0
     - +7.4
     -
     -
     - 10,398
     - place-west-slice
   * - global route, turned macros
     - ``d1aa955``
     - global route
     - -54.3 / -1,090.9
     - +6.1
     - 0
     -
     - 10,398
     - groute-turned-macros
   * - scan chains and clock trees
     - ``dcac3a7``
     - clock tree, setup and hold repair
     - -28.1 / -387.2
     - SS +6.3, FF -40.3
     -
     -
     - 12,098
     - cts-first
   * - routing, fill and extraction
     - ``25fcf41``
     - routed, filled, GDS
     - -64.2 / -3,198.0
     - SS -11.2, FF -50.7
     - 0
     - 0 (router)
     - 12,098 without fill
     - route-first
   * - first full sign-off
     - ``e1fee27``
     - sign-off, both modes, SS, TT and FF
     - -64.2 / -3,169
     - FF -50.7
     - 0
     - 307 (M4.W.5)
     - 12,098 without fill
     - signoff-first
   * - edge-via trials for the turned SRAMs
     - ``81b339c``
     - DRC deck and router check on patched copies
     -
     -
     -
     - 1,380 edges in the strips, no shape clean
     -
     - drc-edge-vias
   * - power grid trials
     - ``89b4695``
     - IR check on rebuilt grids
     -
     -
     -
     -
     -
     - ir-grid
   * - ECO stage trials
     - ``426b0b6`` to ``b26181d``
     - routed database, ECO
     - -61.9 to -39.0 (repair estimate)
     - FF -50.7 before
     -
     - stopped (DRT-1231)
     -
     - eco-first
   * - clean build, ECO
     - ``b26181d``
     - routed again after the ECO, filled, GDS, views
     - -32.3 / -437.1
     - SS +1.4, FF -9.7
     - 0
     - 0 (router)
     - 12,336 without fill
     - eco-first
   * - clean build, full sign-off
     - ``3556389``
     - sign-off, both modes, SS, TT and FF
     - -32.3 / -427
     - FF -11.5
     - 0
     - 192 (M4.W.5, sampled)
     - 12,336 without fill
     - signoff-clean
   * - shift enable tree
     - ``d6aa386``
     - scan stitching (trials at 4 threads)
     - -31.6 / -276.0
     - SS +31.2, FF -9.0
     -
     -
     - 10,542
     - scan-enable-tree
   * - B0 ECO trials on the clean build's database
     - ``cb938e0``, ``52b616e``
     - repair and legalization (2,993 instances changed, 3.96%); detailed
       route stopped (DRT-1231, then memory)
     - -32.3 / -437.1 (A0 under B0's constraints)
     - SS -3.6, FF -14.7 (A0 under B0's constraints)
     -
     - stopped
     -
     - b0-eco
   * - designed clock tree
     - ``dcb6116``
     - clock tree, setup and hold repair; global route in a scratch session
     - -28.0 / -92.0 (global route -68.2 / -2,103.4)
     - SS +5.2, FF +4.7 (global route FF -9.5)
     -
     -
     - 11,262
     - cts-designed
   * - designed clock tree, taps by four
     - ``02ed03f``
     - clock tree, setup and hold repair; global route in a scratch session
     - -21.9 / -69.5 (global route -68.6 / -2,191.9)
     - SS +9.5, FF +4.7 (global route FF -3.2)
     -
     -
     - 11,328
     - cts-designed
   * - build of commit 8b558ce
     - ``8b558ce``
     - routed, ECO, fill, GDS and views (first detailed route killed for
       memory, run again)
     - -28.6 / -445.3 (before the ECO -58.9 / -1,344.2)
     - SS -2.6, FF -3.6
     - 0
     - 0
     - 11,568
     - build-8b558ce
   * - clock tree stage without hold margin
     - ``8b558ce``
     - clock tree, setup and hold repair (``HOLD_MARGIN=0``)
     - -0.1 / -0.1
     - SS -12.1, FF -3.8; 1,687 hold buffers against 3,611
     -
     -
     -
     - build-8b558ce
   * - build of the parked-request RTL
     - ``32975f2``
     - detailed placement, stopped before routing
     - -486.7 / -294,297 (global placement -955.0)
     - +11.5
     -
     -
     - 12,609 at global placement
     - parking-timing
   * - B0 ECO on the build of commit 8b558ce
     - ``32975f2`` on ``8b558ce``
     - repair and legalization (about 2,770 instances, 3.98%); detailed route
       stopped at 40% of its second iteration (memory, time)
     - -28.6 / -445.3 (A0 under B0's constraints)
     - SS -7.6, FF -8.6 (A0 under B0's constraints)
     -
     - stopped
     -
     - b0-eco
   * - sign-off of the build of commit 8b558ce
     - ``8b558ce``
     - full sign-off and own checks
     - -28.6 / -479.5
     - SS -2.6, FF -3.6
     - 0
     - 183 (M4.W.5, sampled)
     - 11,568
     - signoff-8b558ce
   * - parked-request RTL after its timing changes
     - ``8611bde``
     - detailed placement
     - -2.2 / -4.5 (global placement -104.8 / -11,511.9)
     - +8.9
     -
     -
     - 13,226
     - parking-timing
   * - clock tree of the parked-request RTL
     - ``70e17e0``
     - clock tree, setup and hold repair; detailed route stopped
     - -169.8 / -1,405.7 (response port's gate enables)
     - SS +9.2, FF +4.9
     -
     -
     -
     - parking-timing
   * - build of commit 9c741f6
     - ``9c741f6``
     - global route; detailed route stopped in its second iteration
     - -206.8 / -2,997.5 at global route (clock tree -168.8 / -1,509.6)
     - SS +3.9, FF -8.1 at global route
     - 0
     - 36,503 after the first iteration
     - 14,490 at the clock tree
     - build-9c741f6
   * - tracker free list one edge later
     - ``bc6a36b``
     - global route; detailed route stopped in its second iteration
     - -44.1 / -4,341.8 at global route (clock tree -39.4 / -88.6)
     - SS -13.1, FF -9.7 at global route (clock tree +7.0, +4.9)
     - 0
     - 38,627 after the first iteration
     - 14,552 at the clock tree
     - tracker-free-list
   * - constraints read again after the clock-net repair
     - ``bc6a36b``, trial copy of the clock tree stage
     - clock tree, setup and hold repair
     - -36.6 / -80.5 (input reference 420.9 ps)
     - SS +7.0, FF +4.5
     -
     -
     - 14,552
     - tracker-free-list
   * - global-route layer adjustments, three sets
     - ``bc6a36b``, trial global routes on its clock-tree database
     - global route
     - -107.7 / -9,224.3 with the chosen set (0.25 flat: -44.1 / -4,341.8)
     - SS -17.3, FF -18.4 with the chosen set
     - 0
     -
     - 14,552 at the clock tree
     - groute-layers
   * - detailed route with per-layer adjustments
     - ``18e9d71`` on the clock-tree database of ``bc6a36b``
     - detailed route
     - -107.7 / -9,224.3 at global route
     - SS -17.3, FF -18.4 at global route
     - 0
     - 0 (27,363 after the first iteration)
     - 14,552 at the clock tree
     - groute-layers
   * - scan stitching steps one at a time, and the stitching fix
     - ``bc6a36b``, trial stage scripts
     - clock tree, setup and hold repair
     - -37.2 / -81.2 (stitching 0.0 / 0, against -84.0 / -1,406.9)
     - SS +7.1, FF +4.9
     -
     -
     - 14,557
     - stitch-loss
   * - routed-database ECO of the head RTL
     - ``3f8ff16`` on the detailed route of ``bc6a36b``
     - ECO repair; its detailed route stopped in the first iteration
     - -116.6 / -10,158.8 extracted before it; -22.4 / -22.4 on estimates
       after the repair
     - SS -16.6, FF -19.9 before it; +3.9 after the repair
     -
     - 5,684 at 30% of the first iteration
     -
     - eco-head
   * - sign-off of the head RTL without the ECO
     - ``3f8ff16`` flow, RTL ``bc6a36b``, ``ROUTE_FROM=droute``
     - routed, fill, GDS, views, sign-off, own checks
     - -116.6 / -10,170 (325 endpoints)
     - SS -9.3, TT -11.4, FF -15.1
     - 0
     - 0 router markers
     - 14,552 cells, 2.10% hold buffers
     - signoff-head

   * - timing-driven global route (probe on the routed head RTL's clock tree)
     - ``3f8ff16`` flow, RTL ``bc6a36b``, probe script
     - global route
     - -25.1 / -605.5 (-107.7 / -9,224.3 without the options)
     - SS -10.3, FF -8.0
     - 0
     -
     -
     - groute-timing
   * - slew repair on the global route's parasitics (probe)
     - ``3f8ff16`` flow, RTL ``bc6a36b``, probe script
     - global route, ``repair_design``
     - -136.6 after the repair, -129.2 after the incremental route
     -
     -
     -
     - 821 buffers added
     - groute-timing
   * - late leaves behind ``trap_ready`` (probe)
     - ``3f8ff16`` flow, RTL ``bc6a36b``, probe script
     - clock tree
     - -0.1 (-39.4 before)
     - ``port_read`` input +51.5
     -
     -
     -
     - useful-skew
   * - clock tree with late leaves and 48 um leaf span
     - ``9db04ce``
     - clock tree, setup and hold repair
     - +0.1 / 0 (-66.9 / -11,600.4 before the repair)
     - SS +9.1, FF +4.4
     -
     -
     - 14,591 cells, 1.96% hold buffers
     - useful-skew
   * - timing-driven global route, build
     - ``9db04ce``
     - global route
     - -25.6 / -371.8
     - SS +3.0, FF -2.9
     - 0
     -
     - 14,591 cells
     - groute-timing
   * - detailed route with the timing-driven global route
     - ``c2aa923`` (stages of ``9db04ce``)
     - detailed route, extracted in the ECO stage
     - -41.3 / -2,463.5
     - SS -9.7, FF -14.9
     -
     - 0 (29,491 after the first iteration)
     - 14,591 cells
     - eco-timing-driven
   * - routed-database ECO, build of ``c2aa923``
     - ``c2aa923``
     - ECO repair; its detailed route stopped on DRT-1231 in the third
       iteration, and its fallback route of every net was stopped unfinished
       at the end of the session
     - every endpoint above the 10 ps margin on estimates
     - +5.0 on estimates (609 hold buffers)
     -
     - 15,420 after the first iteration, 622 after the second
     -
     - eco-timing-driven
   * - routed-database ECO with free sites beside new cells, build of
       ``c2aa923``
     - ``da54a78``
     - ECO repair (same figures as the row above); its route of the changed
       nets stopped on DRT-1231 in the third iteration twice (scan SI, then
       two scan SE pins after the first pin's neighbourhood was cleared)
     - every endpoint above the 10 ps margin on estimates
     - +5.0 on estimates
     -
     - 16,386 then 642; 17,033 then 1,283
     -
     - eco-timing-driven
   * - routed-database ECO routing every signal net along its guides, build
       of ``c2aa923``
     - ``41665dc``
     - ECO repair, then the route of every signal net (0 markers),
       extracted in the stage
     - -22.6 / -43.0
     - SS +13.1, FF +1.5
     -
     - 0 (32,203 after the first iteration, 4,316 after the second)
     -
     - eco-timing-driven
   * - fresh build of the head RTL with the ECO and the final stage
       (``FINAL_SETUP_MARGIN`` 3)
     - ``451a1c4``
     - ECO (same figures as the row above), threshold swaps, route stage
     - +3.0 / 0 in the flow; sign-off -0.1 on one ``trap_ready`` path
     - SS +13.1, FF +1.5 (sign-off: SS +13.1, TT +6.7, FF +1.5)
     -
     - 0 router markers; 396 of M4.W.5 in sign-off's sample
     - 14,717 (utilization 63.3%)
     - final-vt, signoff-eco
   * - final stage at an 8 ps target
     - ``451a1c4`` with ``FINAL_SETUP_MARGIN`` 8
     - threshold swaps, route stage, sign-off
     - +8.3 / 0 in the flow; sign-off the same -0.1
     - unchanged
     -
     -
     - 14,717
     - signoff-eco
   * - final stage with the SDC read on the extraction, and the endpoint's
       register as a last swap
     - ``e679ab0``
     - threshold swaps, route stage, sign-off
     - flow -22.6 / -44.7 before, +1.3 / 0 after (96 swaps); sign-off
       +2.8 at SS, SIGNOFF OPEN (electrical, drc)
     - sign-off SS +13.1, TT +6.7, FF +1.5
     -
     -
     - 14,717
     - signoff-eco
   * - slew stage, run 1 (no repeater for a lone far load)
     - ``26e74e8`` without the lone-load rule, on the build of ``451a1c4``
     - slew stage (route of 58 changed nets, second attempt after one
       DRT-1231 stop); final stage as a probe
     - -22.7 / -728.8 in the stage; +1.0 after the probe's 184 swaps
     - SS +13.1, FF +1.5
     -
     - 0
     - 14,723
     - slew-stage
   * - slew stage, run 2, with the final and route stages and sign-off
     - ``26e74e8``, on the build of ``451a1c4``
     - slew stage (44 cells, 64 nets routed, 0 markers), threshold swaps,
       route stage, sign-off
     - stage -22.8 / -685.5, final +1.0 / 0 (182 swaps), route stage +2.8;
       sign-off +2.4 at SS, SIGNOFF FAIL on the stale slew pending row only
       (0 slew pins over), drc open; again with the row removed: SIGNOFF
       OPEN, 27 passed, drc open
     - sign-off SS +13.1, TT +6.7, FF +1.5
     -
     - 0 router markers; 396 of M4.W.5 in sign-off's sample
     - 14,724 (utilization 63.3%)
     - slew-stage
   * - B0 on the A0 after the slew stage
     - ``cfd9675`` (``B0_ROUTE`` changed), on the A0 of ``26e74e8``
     - B0 repair (1.68% changed), route of 3,036 changed nets (second
       attempt after a DRT-1231 stop on two pins)
     - -16.4 / -193.2 under B0's constraints
     - SS +9.0, FF +1.6 with 10 ps
     -
     - 129 (the router stopped improving)
     -
     - b0-eco
   * - B0 in stages, run 1
     - ``2fa4ae6``, on the A0 of ``26e74e8``
     - B0 repair and route of every signal net along its guides (0
       markers), slew stage at 70 ps (633 nets, 1,106 routed), threshold
       swaps, route stage
     - eco -16.5 / -189.6; slew -66.1 / -661.8 (repeater chains on the
       credit paths); final and route -13.8 / -36.5
     - SS +8.7, FF -0.6 with 10 ps
     -
     - 0
     - 14,902
     - b0-eco
   * - B0 in stages, run 2
     - ``100eed0`` settings (hold step not yet working), from run 1's eco
     - slew stage at the 75 ps limit (77 nets, 184 routed), threshold swaps,
       route stage
     - slew -16.0 / -179.6; final +0.7; route stage -3.2 (``fwr_ready``)
     - SS +8.3, FF +0.4 with 10 ps
     -
     - 0; 8 nets over 75 ps at SS
     - 14,880
     - b0-eco
   * - B0 in stages, run 3, views and sign-off
     - ``0fbaef8``, from run 2's slew
     - second slew pass (8 nets, 131 hold endpoints mended, 278 routed),
       threshold swaps (23), route stage, GDS, views, frozen check,
       sign-off
     - slew2 -16.4 / -186.3; final +1.7; route stage -2.8; sign-off +0.3
       at SS, SIGNOFF OPEN bdec_b0, 28 passed, drc open
     - sign-off SS +9.7, TT +4.7, FF +1.9 with 10 ps
     -
     - 0 router markers; 412 of M4.W.5 in sign-off's sample
     - 14,888 (1.96% of instances changed)
     - b0-eco
   * - port balance, trial 1 (a buffer ahead of the early leaves)
     - working copy after ``0697132``, on the stitched database of the
       build of ``451a1c4``
     - clock tree, setup and hold repair
     - 0.0 / 0
     - SS -11.9, FF -15.3 (one SI endpoint left by the repair)
     -
     -
     - 1.96% hold buffers; port registers 29.5 ps from their mean
     - port-balance
   * - port balance, trial 2 (early port registers on a leaf of their own)
     - ``2721ef2``, on the same database
     - clock tree, setup and hold repair
     - 0.0 / 0
     - SS +9.1, FF +4.4
     -
     -
     - 1.96% hold buffers; port registers 20.7 ps from their mean (30.3
       before)
     - port-balance
   * - release run, first start (clean clone, empty build folder)
     - ``2721ef2``
     - A0 through the hand-off views and A0's sign-off (3 h 22 min)
     - global route -26.7 / -1,023.3; ECO -11.0 / -61.4; slew stage -30.0;
       threshold swaps and route stage -3.6; sign-off -2.5 at SS
       (``trap_ready`` to ``port_read``), SIGNOFF FAIL (slack, electrical;
       drc open)
     - sign-off SS +10.7, TT +6.5, FF +0.8
     -
     - 0 router markers; 412 of M4.W.5 in sign-off's sample; 2 pins over
       100 ps behind the slew stage's splits
     - 14,733 (utilization 63.3%); port registers 27.1 ps from their mean
     - release-1.0
   * - threshold swaps with the late-chain step (probe)
     - ``a4eb33e`` final stage on the first start's slew database
     - threshold swaps
     - +6.9 / 0 (225 swaps, 2 chain buffers to RVT)
     - SS +10.7, FF +0.8
     -
     -
     -
     - release-1.0
   * - release run, resumed (same build folder)
     - ``a4eb33e``
     - A0: second slew pass, threshold swaps, route stage, views and A0's
       sign-off
     - threshold swaps and route stage +6.9 / 0; sign-off +6.8 at SS,
       SIGNOFF OPEN (drc listed)
     - sign-off SS +10.7, TT +6.5, FF +0.8
     -
     - 0 router markers; 412 of M4.W.5 in sign-off's sample
     - 14,734 (utilization 63.3%); port registers 27.2 ps from their mean
     - release-1.0
   * - release run, B0 and own checks (same build folder)
     - ``a4eb33e``
     - B0's stages, views, GDS, B0's sign-off; own checks of A0 and B0
     - B0 repair -14.2; slew passes -15.2; threshold swaps +5.8 / 0;
       sign-off +5.8 at SS, SIGNOFF OPEN (drc listed)
     - sign-off SS +10.2, TT +5.0, FF +2.0 (10 ps uncertainty)
     -
     - 0 router markers in each of three routes; 412 of M4.W.5 in
       sign-off's sample
     - 14,888 (utilization 63.6%); 1,761 instances changed (1.94%)
     - release-1.0
   * - area recovery, six flow variants to repair (release 1.0 RTL)
     - ``f643d07`` with the variants' settings
     - repair
     - 1.0's flow: placement -161.3, repair 0.0; no ABC buffering: -251.8,
       -6.3; 1.0's mapping with the buffers removed: -235.0, -10.0; xp5 of
       the gates with an x1 twin: -314.3, -99.2 (``bank_busy``); all sizes
       but xp33: -503.3, -2,640.2
     - +9.4 to +10.8 (ideal clocks)
     -
     -
     - floorplan 10,131 / 9,752 / 9,720 / 9,028 / not measured; after
       repair 13,414 / 13,410 / 13,442 / 12,962 / 13,706
     - area-by-unit
   * - area recovery, chosen flow (ABC's buffering and sizing, xp5 of the
       gates with an x1 twin, buffers removed at the floorplan stage)
     - ``4b08fe4``
     - repair
     - placement -270.9 / -18,989.9; repair -67.6 / -160.6 (``bank_busy``
       and the tracker's generation)
     - +8.3 (ideal clocks)
     -
     -
     - floorplan 8,996 (starting utilization 51.7%); after repair 12,890
     - area-by-unit
   * - release 1.1 trial (``make signoff``, empty build folder, 8 threads)
     - ``4b08fe4``
     - first slew pass, stopped
     - repair -67.6; clock tree -111.1 / -370.3; global route -61.9 /
       -1,613.0; routed before the ECO -113.0 / -3,031.8; after the ECO
       -78.8 / -588.4 (``bank_busy``)
     - clock tree -16.8 / -12.2 at SS / FF (a scan input); after the ECO
       +8.1 / +0.9
     - 0 at global route
     - 0 after the first route and after the ECO's route
     - floorplan 8,996 (51.7%); clock tree 14,111; ECO 14,264
     - release-1.1-trial
   * - clock tree stage with late leaves on ``bank_busy`` (four BUFx3), on
       the trial's stitched database
     - ``03e4736`` with four buffers in ``CTS_LATE_REGISTER_BUFFERS``
     - clock tree
     - -46.6 / -120.8
     - -16.8 / -12.2 at SS / FF
     -
     -
     - 14,113
     - release-1.1-trial
   * - the same with six BUFx3
     - ``03e4736``
     - clock tree
     - -17.6 / -19.9
     - -16.8 / -12.2 at SS / FF
     -
     -
     - 14,114
     - release-1.1-trial
   * - global route on the clock tree stage with six BUFx3
     - ``03e4736``
     - global route
     - -21.8 / -304.5
     - -15.3 / -10.1 at SS / FF
     - 0
     -
     - 14,114
     - release-1.1-trial
   * - A0 trial of the completion repairs
     - ``6b84a9f``
     - global route
     - -52.3 / -8,790.9
     - -8.1 / -9.3 at SS / FF
     - 0
     -
     - 14,984
     - completion-repairs-a0-trial
   * - the same, routed and extracted
     - ``6b84a9f``
     - detailed route
     - -103.1 / -21,564.6
     - -19.0 / -16.2 at SS / FF
     -
     - 0
     -
     - completion-repairs-a0-trial
   * - the same, timing ECO
     - ``6b84a9f``
     - ECO repair, its route stopped
     - -30.3 / -440.4 on the estimate
     - +5.0 after hold repair (estimate)
     -
     -
     -
     - completion-repairs-a0-trial
   * - head RTL A0, clock tree
     - ``48359f5``
     - clock tree
     - -21.6 / -53.3
     - +11.8 / +4.7 at SS / FF
     -
     -
     - 15,029
     - head-a0-layout
   * - the same, global route
     - ``48359f5``
     - global route
     - -32.1 / -3,057.3
     - +3.1 / -2.6 at SS / FF
     - 0
     -
     - 15,029
     - head-a0-layout
   * - clock tree variant: wires 1.2 times heavier, leaf balance
     - ``48359f5`` and the variant's changes
     - global route
     - -50.0 / -3,908.3
     - -2.4 / -8.7 at SS / FF
     - 0
     -
     - 15,330
     - head-a0-layout
   * - head RTL A0, routed and extracted
     - ``48359f5``
     - detailed route
     - -76.4 / -18,156.7
     - +2.7 / -3.9 at SS / FF
     -
     - 0
     -
     - head-a0-layout
   * - the same, timing ECO
     - ``48359f5``
     - ECO, routed and extracted
     - -57.1 / -7,143.1
     - +10.1 / +1.9 at SS / FF
     -
     - 0
     - 15,252
     - head-a0-layout
   * - clock tree variant: late leaves on the registers the response port feeds
     - ``a3259f2`` with a longer ``CTS_LATE_REGISTERS``
     - global route
     - -32.0 / -2,019.2
     - -6.0 / -7.0 at SS / FF
     - 0
     -
     - 15,065
     - head-a0-layout
   * - head RTL with the completion byte count, clock tree (late leaves on blocked bits and the completion queue's count)
     - ``4fd5cb4``
     - clock tree
     - -0.2 / -0.2
     - -18.8 / -13.5 at SS / FF
     -
     -
     - 15,231
     - head-a0-registered
   * - the same, global route
     - ``4fd5cb4``
     - global route
     - -68.3 / -5,769.4
     - -14.4 / -10.5 at SS / FF
     - 0
     -
     - 15,231
     - head-a0-registered
   * - the same with the count on ``cpl_ready``'s port chain, global route
     - ``b9a9116``
     - global route
     - -78.9 / -5,040.4
     - -14.6 / -10.6 at SS / FF
     - 0
     -
     - 15,231
     - head-a0-registered
   * - registered response checks, clock tree
     - ``3f2c272``
     - clock tree
     - -20.3 / -341.7
     - +11.0 / +3.8 at SS / FF
     -
     -
     - 15,231
     - head-a0-registered
   * - the same, global route
     - ``3f2c272``
     - global route
     - -68.4 / -9,876.1
     - +3.5 / -2.2 at SS / FF
     - 0
     -
     - 15,231
     - head-a0-registered
   * - the same with late leaves on the wait queue's S10 state, global route
     - ``3f2c272`` and that change
     - global route
     - -76.6 / -7,096.7
     - -0.7 / -4.6 at SS / FF
     - 0
     -
     - 15,257
     - head-a0-registered
   * - the same with ``CTS_LATE_SLACK`` 20, global route
     - ``2dd797f``
     - global route
     - -55.2 / -5,957.7
     - +3.2 / -1.3 at SS / FF
     - 0
     -
     - 15,257
     - head-a0-registered
   * - the same, detailed route
     - ``2dd797f``
     - detailed route
     -
     -
     -
     - 0
     - 15,257
     - head-a0-registered
   * - run 5 (head RTL, registered response checks), routed and extracted
     - ``ced73eb``, flow ``2dd797f``
     - detailed route, extracted
     - -121.3 / -34,391.1
     - -9.7 / -8.1 at SS / FF
     - 0
     - 0
     - 15,257
     - head-a0-ahead
   * - S10 compares a cycle ahead (run h), global route
     - ``9cebd91``, flow ``2dd797f``
     - global route
     - -59.9 / -2,093.9
     - +7.8 / -0.6 at SS / FF
     - 0
     -
     - 15,366
     - head-a0-ahead
   * - the same with shadow-read flags and a 60 ps placement margin (run i), global route
     - ``3a9e08a``, flow ``bed09a9``
     - global route
     - -38.3 / -2,048.3
     - +0.1 / -11.2 at SS / FF
     - 0
     -
     - 15,521
     - head-a0-ahead
   * - the same with the release's one-hot selects (run j), global route
     - ``194d541``, flow ``bed09a9``
     - global route (did not converge)
     -
     -
     - 750
     -
     - 15,350 at the clock tree
     - head-a0-ahead
   * - the same with a loop slice at global placement (run k)
     - ``194d541``, flow ``71609bf``
     - detailed placement (failed, DPL-0036)
     -
     -
     -
     -
     - 14,544 at the repair
     - head-a0-ahead
   * - run i, detailed route
     - ``3a9e08a``, flow ``bed09a9``
     - detailed route, extracted
     - -81.5 / -12,737.8
     -
     - 0
     - 0
     - 15,521
     - head-a0-ahead
   * - run i, timing ECO on the routed database
     - ``3a9e08a``, flow ``bed09a9``
     - ECO, routed and extracted
     - -389.2 / -42,688.0
     - +8.4 / +2.7 at SS / FF
     - 0
     - 0
     - 15,776
     - head-a0-ahead
   * - run i, timing ECO again with the SLVT delay cells kept out
     - ``3a9e08a``, flow ``f6850fc``
     - ECO, routed and extracted
     - -103.3 / -5,413.9
     - +5.6 / +0.7 at SS / FF
     - 0
     - 0
     - 15,777
     - release-loop-placement
   * - heavier timing weights in global placement (run l)
     - ``3a9e08a``, flow ``f6850fc`` with weight 4
     - placement repair (stopped)
     - -120.2 / -10,413.8 at the repair (run i -102.3 / -3,511.8)
     -
     -
     -
     - 13,980 at the repair
     - release-loop-placement
   * - placement estimates 1.2 times heavier (run m)
     - ``3a9e08a``, flow ``f6850fc`` with the estimate scaled and the
       later leaves of ``0ed65bb``
     - global route
     - -107.2 / -5,229.5
     - -33.4 / -32.5 at SS / FF
     - 0
     -
     - 16,430
     - release-loop-placement
   * - a slice for the release loop's registers (run n)
     - ``3a9e08a``, flow ``0ed65bb``
     - global route (did not converge)
     - -2.2 / -6.6 at the clock tree
     - -26.2 / -28.1 at SS / FF at the clock tree
     - 618
     -
     - 15,637 at the clock tree
     - release-loop-placement
   * - the loop slice 30 um wide, at x 287 (run n3) or x 237 um (run n4)
     - ``3a9e08a``, flow ``0ed65bb`` with ``LOOP_X0`` and ``LOOP_X1``
       changed
     - detailed placement (stopped)
     - -57.1 / -14,333.3 (n3) and -79.8 / -15,947.5 (n4) at the repair
     -
     -
     -
     - 14,240 and 14,059 at the repair
     - release-loop-placement
   * - the loop slice with its registers only (run n5) or two passes of
       their logic (run n6)
     - ``3a9e08a``, flow ``e4589f3`` (n5) and with ``LOOP_LOGIC_PASSES`` 2
       (n6)
     - detailed placement (stopped)
     - -205.0 / -11,608.2 (n5) and -87.6 / -15,120.1 (n6) at the repair
     -
     -
     -
     - 14,534 and 14,141 at the repair
     - release-loop-placement
   * - run n's clock tree, global route with M4 and M6 at 0.05 (run n7)
     - ``3a9e08a``, flow ``0ed65bb`` with ``ROUTE_ADJUSTMENT`` of ``c7b091f``
     - global route
     - -32.7 / -2,098.3
     - -25.0 / -29.3 at SS / FF
     - 0
     -
     - 15,637
     - release-loop-placement
   * - the same without the tracker bits' late leaves (run n8)
     - ``3a9e08a``, flow ``c7b091f``
     - global route
     - -29.1 / -1,613.8
     - +3.0 / -8.8 at SS / FF
     - 0
     -
     - 15,589
     - release-loop-placement
   * - run n8, detailed route
     - ``3a9e08a``, flow ``c7b091f``
     - detailed route, extracted (SS only)
     - -82.0 / -9,264.6
     -
     - 0
     - 0
     - 15,589
     - release-loop-placement
   * - run n8 made again, timing ECO
     - ``3a9e08a``, flow ``c7b091f``
     - timing ECO, extracted
     - -54.0 / -2,883.8
     - +11.3 / +1.7 at SS / FF
     -
     - 0
     - 15,898
     - release-loop-placement
   * - whole run of commit ``ae31bcf`` (``make signoff``, clean checkout), A0's sign-off
     - ``3a9e08a``, flow ``c7b091f``
     - A0's sign-off
     - -49.6 / -760.2
     -
     -
     -
     - 15,952
     - release-loop-placement
   * - run p1 (the trap queue's selects)
     - ``adf87c1``, flow ``bd7dddb``
     - global route
     - -43.3 / -2,461.7
     - +7.3 / -2.0 at SS / FF
     -
     -
     -
     - ready-port-selects
   * - run p2 (both queues' selects, capped port chains)
     - ``80ed6d6``, flow ``09f7c8d``
     - global route
     - -32.4 / -1,251.5
     - +8.1 / -1.0 at SS / FF
     - 0
     -
     -
     - ready-port-selects
   * - run p2, timing ECO
     - ``80ed6d6``, flow ``09f7c8d``
     - timing ECO, extracted
     - -41.3 / -3,200.3
     - +9.7 / +0.1 at SS / FF
     -
     - 0
     - 15,846
     - ready-port-selects
   * - run p2, first slew pass
     - ``80ed6d6``, flow ``09f7c8d``
     - first slew pass, stopped on its route's markers
     -
     -
     -
     - 8,565
     -
     - ready-port-selects
