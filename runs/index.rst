====
Runs
====

Each run that decided something has a record beside this file. Slack is at
the slow corner (SS, 0.63 V, 100 C) in the ``func`` mode, from the flow's own
report: with estimated parasitics and ideal clocks up to placement, and with
propagated clocks and global-route parasitics after that, and from the
sign-off run with extracted parasitics once a run is routed. Area is
standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - detailed placement
     - -234.4
     - -362.5
     - -5.4
     - not routed
     - not run
     - 14,479
     - ``r01_trial_placement.rst``
   * - r02
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r02_bench_integration.rst``
   * - r03
     - detailed placement
     - -13.9
     - -0.62
     - -4.3
     - not routed
     - not run
     - 14,321
     - ``r03_placement_after_engine_split.rst``
   * - r04
     - trial clock tree, global route, 30% of the first detailed-route pass
     - n/a (r01 netlist)
     - n/a
     - n/a
     - 0
     - stopped
     - n/a
     - ``r04_clock_tree_trials.rst``
   * - r05
     - detailed routing, stopped at 90% of the first pass
     - +5.0 (global route)
     - 0
     - +10.0
     - 0
     - 30,453 router violations open
     - 17,173
     - ``r05_first_full_pass.rst``
   * - r06
     - GDS and full sign-off
     - -30.1 (sign-off)
     - -8.13
     - -4.8 (FF)
     - 0
     - 0 router violations, 0 DRC markers judged
     - 17,173
     - ``r06_routed_pass.rst``
   * - r07
     - global route, stopped in hold repair (two clean runs)
     - -14.0 (global route, before hold repair)
     - n/a
     - -149.0 (FF, before hold repair)
     - 0
     - not routed
     - n/a
     - ``r07_clean_attempts.rst``
   * - r08
     - global route, stopped in hold repair (r07's placement, isolated SRAM taps)
     - +5.0 (global route, before hold repair)
     - n/a
     - -99.8 (FF, before hold repair)
     - 0
     - not routed
     - n/a
     - ``r08_isolated_taps.rst``
   * - r09
     - global route, stopped in hold repair (clean release attempt), and two tree trials
     - +5.0 (global route, before hold repair)
     - n/a
     - -99.8 (FF, before hold repair)
     - 0
     - not routed
     - n/a
     - ``r09_release_attempt.rst``
   * - r10
     - detailed route, stopped after two passes (tree built with the platform clock estimate)
     - +6.3 (global route)
     - n/a
     - +10.0 (global route, after hold repair)
     - 0
     - 11,003 router violations open after the second pass
     - n/a
     - ``r10_platform_clock_estimate.rst``
   * - r11
     - final database and full sign-off (release run from a clean checkout)
     - -22.8 (sign-off)
     - -0.66
     - -6.1 (FF, sign-off)
     - 0
     - 0
     - 17,303
     - ``r11_release.rst``
   * - r12
     - final database and full sign-off after the A0 timing ECO on r11's database
     - -6.2 (sign-off)
     - -0.03
     - -10.8 (FF, sign-off)
     - 0
     - 0
     - 17,686
     - ``r12_a0_eco.rst``
   * - r13
     - ECO trial on r11's database: extraction in its own session, then routing that keeps old wires; stopped in detailed routing
     - n/a (+10.0 after repair, estimated)
     - n/a
     - n/a (+15.0 after repair, estimated)
     - not reported by the incremental global route
     - 4,704 router violations after the third pass, stopped
     - n/a
     - ``r13_eco_clock_wires.rst``
   * - r14
     - RTL simulation and synthesis (own-count skip, registered bucket-head writes)
     - n/a
     - n/a
     - n/a
     - not placed
     - not run
     - n/a
     - ``r14_own_count_and_head_writes.rst``
   * - r15
     - trial: ``clk_core`` tree built in parts, global route without repair
     - n/a (not repaired)
     - n/a
     - n/a
     - 0
     - not routed
     - n/a
     - ``r15_clock_tree_in_parts.rst``
   * - r16
     - trial: clock taps chosen on the global route, global route without repair
     - n/a (not repaired)
     - n/a
     - n/a
     - 0
     - not routed
     - n/a
     - ``r16_clock_taps_routed.rst``
   * - r17
     - ECO route on r13's repaired database, every unchanged wire kept after a pin access check; routed, not finished
     - -10.4 (extracted, flow rules)
     - -0.04
     - -10.9 (FF, extracted, flow rules)
     - not reported by the incremental global route
     - 0 router violations
     - n/a
     - ``r17_eco_access_points.rst``
   * - r18
     - rebuild with the r14 RTL, scripted pins, chains by clock gate and the tree in parts; global route
     - +4.0 (global route)
     - 0.00
     - +10.0 (global route)
     - 0
     - not routed
     - n/a
     - ``r18_rebuild_to_global_route.rst``
   * - r19
     - trial: B0 repair on r12's final database, not routed
     - +10.7 (estimated)
     - 0.00
     - +5.2 (estimated, B0 hold uncertainty)
     - not routed
     - not run
     - n/a
     - ``r19_b0_repair_trial.rst``
   * - r20
     - rebuild r18 continued: taps chosen on a global route, tree stage and global route
     - +1.0 (global route)
     - 0.00
     - +10.0 (global route)
     - 0
     - not routed
     - n/a
     - ``r20_rebuild_tree_taps.rst``
   * - r21
     - trial: B0 repaired, routed and finished on r12's final database
     - not extracted
     - n/a
     - +5.2 (repair estimate, B0 hold uncertainty)
     - n/a
     - 0 router violations
     - n/a
     - ``r21_b0_routed_trial.rst``
   * - r22
     - trial: clock gates moved to their flops before the tree, tree stage without repair
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - ``r22_gate_centre_trial.rst``
   * - r23
     - rebuild r20 continued: detailed route, timing ECO and finish; slack and electrical of the sign-off
     - -4.7
     - -0.01
     - -25.9 (FF)
     - 0
     - 0 router violations; DRC not run
     - n/a
     - ``r23_rebuild_routed.rst``
   * - r24
     - trial: pads in front of early clock leaves, on r20's tree-stage database
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - ``r24_leaf_balance_trial.rst``
   * - r25
     - r23's route again through the ECO (clock pins grouped) and finish; slack and electrical of the sign-off
     - -4.9
     - -0.01
     - -7.8 (FF)
     - 0
     - 0 router violations; DRC not run
     - 17,227
     - ``r25_eco_rerun.rst``
   * - r26
     - rebuild from synthesis with the engines' command gates and the clk_reg tree, to detailed route (figures at global route)
     - +12.2
     - 0.0
     - +10.1
     - 0
     - 0 router violations; DRC not run
     - 17,049
     - ``r26_command_gate_rebuild.rst``
   * - r27
     - repairs of level freeing, alias claims, aliases beyond four and NOT_FOUND, shift constraints and level table orientation; rebuild from synthesis to detailed route (slack from our own timing of the extracted route with the sign-off SDCs)
     - -61.8
     - -0.09
     - +0.4
     - 0
     - 0 router violations; DRC not run
     - 17,393
     - ``r27_repairs_rebuild.rst``
   * - r28
     - timing ECO of r27's route (two rounds, a later clock for flops that miss setup) and finish; whole sign-off run
     - -14.9
     - -0.02
     - +10.3 (FF)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 17,501
     - ``r28_eco_signoff.rst``
   * - r29
     - dispatch waits outside its window (command and answer holding registers, overflow register), bucket-head index from flops, own-table mirrors kept apart in synthesis, clock-pin relays in the tree stage; rebuild from synthesis to detailed route (slack from our own timing of the extracted route with the sign-off SDCs)
     - -48.4
     - -1.12
     - -8.4
     - 0
     - 0 router violations; DRC not run
     - 17,370
     - ``r29_window_holds_rebuild.rst``
   * - r30
     - timing ECO of r29's route (two rounds, a copy of port feed_ready's gate beside the port) and finish; whole sign-off run
     - -39.8
     - -0.16
     - +10.2 (FF)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 17,481
     - ``r30_eco_signoff.rst``
   * - r31
     - a third ECO round on r30's route (the level table's SRAM clock 23.1 ps later) and finish (slack from our own timing of the final database with the sign-off SDC)
     - -11.6
     - -0.06
     - +10.5
     - 0
     - 0 router violations; DRC not run
     - 17,481
     - ``r31_eco_round3.rst``
   * - r32
     - a fourth ECO round on r31's route (engine 4's level-request flop clocked one level up its tree) and finish; whole sign-off run; B0
     - +4.5
     - 0
     - +10.5 (FF)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 17,481
     - ``r32_eco_round4.rst``
