Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
27 ps setup uncertainty, on placement parasitics and ideal clocks unless the stage says otherwise. Hold before
the clock tree is shown for completeness and is not judged. Overflow and DRC apply from global and detailed
routing on. Area is standard-cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ulc_part, 44a2169
     - synthesis at NUM_CMAC 3 and 4
     -
     -
     -
     -
     -
     - 7,348 and 8,773
     - r01_first_synthesis
   * - r02a
     - ulc_part, before 934a3d9
     - placement, no setup repair
     - -174
     -
     -
     -
     -
     -
     - r02_partition_place
   * - r02b
     - ulc_part, before 934a3d9
     - placement with setup repair
     - -8
     -
     -
     -
     -
     -
     - r02_partition_place
   * - r02c
     - ulc_part, 44a2169
     - placement
     - +3.1
     - 0
     - -9.2
     -
     -
     - 7,882
     - r02_partition_place
   * - r03a
     - ulc_top, first control RTL
     - placement, stand-in abstract
     - -258.6
     - -79,085
     - +35.7
     -
     -
     -
     - r03_top_place
   * - r03b
     - ulc_top, d620f6f
     - placement, no setup repair
     - -122.0
     -
     -
     -
     -
     -
     - r03_top_place
   * - r03c
     - ulc_top, d620f6f
     - placement with setup repair
     - -35.4
     - -283.8
     - +41.4
     -
     -
     -
     - r03_top_place
   * - r03d
     - ulc_top, 6f8fb84
     - placement
     - -9.3
     - -155.5
     - +42.0
     -
     -
     -
     - r03_top_place
   * - r03e
     - ulc_top, 6f8fb84 and plain channels
     - placement
     - -4.0
     - -16.8
     - +41.5
     -
     -
     - 8,964
     - r03_top_place
   * - r04
     - ulc_part, 44a2169
     - clock tree, global route overflow
     - +6.8 (FF hold +2.6)
     - 0
     - +21.7
     - 24,392
     -
     -
     - r04_partition_cts_route
   * - r06
     - ulc_part, 1dc5cdf
     - global route (placed database), overflow
     - -1.3
     -
     -
     - 4,031
     -
     -
     - r06_partition_sram_row
   * - r07
     - ulc_top and ulc_part, c69af36
     - RTL coverage (top 99.75% of lines, 99.50% of branches) and mutants (28 of 30, 19 of 20)
     -
     -
     -
     -
     -
     -
     - r07_coverage
   * - r08
     - ulc_top, bfbdc0f, interim abstract from an older partition tree
     - routed, filled, GDS (partition an empty cell)
     - -33.5
     - -274.2
     - +0.1 (FF +3.2)
     - 0
     - 0
     - 19,119
     - r08_top_back
   * - r09a
     - ulc_part, 8178229
     - global route (placed database)
     - -0.4
     -
     -
     - 0
     -
     -
     - r09_partition_route
   * - r09b
     - ulc_part, 65805a7
     - clock tree, global route with repair, detailed route stopped after 13 passes
     - -126.3 (global route)
     - -3,589
     - +1.1 (FF -7.6)
     - 0, then 75 after repair
     - 711
     - 8,534 (after the tree)
     - r09_partition_route
   * - r10
     - ulc_top, 26416ae, partition clock-tree abstract
     - clock tree, global route with repair, detailed route
     - -11.9 (global route)
     - -11.9
     - +14.2 (FF +2.9)
     - 0
     - 8 after 20 passes
     - 9,535 (after the tree)
     - r10_both_levels
   * - r10b
     - ulc_top, 47f2f8f, partition clock-tree abstract
     - routed, filled, GDS (partition empty); sign-off layout, logic and timing checks
     - -61.4 (extracted)
     -
     - -4.5 at FF
     -
     - 8
     - 9,577
     - r10_both_levels
   * - r11a
     - ulc_part, 6512cf7
     - clock tree, global route with repair, detailed route (24 of 25 passes when recorded)
     - -19.8 (global route)
     - -200.2
     - +0.3 (FF -10.4)
     - 0, then 65 after repair
     - 567
     - 8,546 (after the tree)
     - r11_signoff_both
   * - r11b
     - ulc_top, 6512cf7, partition clock-tree abstract
     - routed, filled, GDS (partition empty); whole sign-off run
     - -73.9 (extracted)
     - -3,201.7
     - -0.9 at FF
     - 0
     - 0
     - 9,563
     - r11_signoff_both
   * - r12a
     - ulc_part, 29fe821 and 9890197
     - placement to GDS (final from the route stage); whole sign-off run, recorded
     - -112.9 (extracted)
     - -3,276
     - -0.9 at FF
     - 0 / 0
     - 0 (router); 2 (sign-off DRC)
     - 8,486
     - r12_routed_partition
   * - r12b
     - ulc_top, 29fe821 and 9890197, partition clock-tree abstract
     - floorplan to GDS through the ECO stage, routed partition merged; whole sign-off run, recorded
     - -50.1 (routed partition views)
     - -859.9
     - -18.6 at SS, -5.5 at FF
     - 0
     - 0 (router); 3 (sign-off routing)
     - 9,783
     - r12_routed_partition
   * - r13a
     - ulc_part, 79dc80f (rebuilt partition of r12)
     - whole sign-off run, recorded; abstract from the routed and extracted database
     - -38.2 (extracted)
     - -693.6
     - -2.3 at SS, -0.9 at FF
     - 0 / 0
     - 0 (router); 0 (sign-off DRC)
     - 8,513
     - r13_routed_abstract
   * - r13b
     - ulc_top, 5e081fc, partition routed abstract
     - synthesis to GDS through the ECO stage; whole sign-off run, recorded; flat timing
     - -65.2 (extracted)
     - -827.9
     - -0.3 at FF
     - 0
     - 0 (router); 7 (sign-off routing); 0 (sign-off DRC)
     - 9,615
     - r13_routed_abstract
   * - r14t
     - ulc_top, tree stage of the next commit on r13's placed top (trial, scratch folder)
     - tree and route stages, extracted; flat timing at SS; no ECO, final stage or sign-off run
     - -75.5 (flat, before any ECO)
     - -3,968.0
     - +0.1 (flat, SS)
     - 0
     - 0 (router)
     -
     - r13_routed_abstract
   * - r14p
     - ulc_part, 659f0a8 (swap stage in one session)
     - swap stage to GDS; sign-off run stopped after 30 minutes
     - +10.1 (swap stage's estimate)
     - 0
     - -11.7 (flow's view)
     - 0
     - lvs: 500 and more nets open
     - 8,513
     - r14_swaps_and_tree
   * - r14e
     - ulc_top, 1aa6753 on r13's abstract, die 355.752 um wide (trial, scratch folder for the ECO)
     - floorplan to route; ECO stage stopped in detailed routing (DRT-0415, changed nets bound to M2-M5)
     - -37.7 (ECO's estimate before routing)
     - -2,816.0
     - +1.8 at FF
     - 0
     - 0 (route stage)
     -
     - r14_swaps_and_tree
   * - r14a
     - ulc_part, 5bdba2d
     - swap stage, final stage and abstract; whole sign-off run, recorded
     - +10.1 (extracted)
     - 0
     - -2.3 at SS, -0.9 at FF
     - 0 / 0
     - 0 (router); 0 (sign-off DRC)
     - 8,513
     - r14_swaps_and_tree
   * - r14b
     - ulc_top, 5bdba2d on r14a's abstract
     - synthesis to GDS through the ECO stage; whole sign-off run, recorded; flat timing
     - -19.1 (extracted)
     - -139.2
     - met (flat: +0.1 at SS, +0.8 at FF)
     - 0
     - 0 (router); 0 (sign-off DRC)
     - 9,755
     - r14_swaps_and_tree
   * - r15t
     - ulc_top, a785d10 on r14a's abstract (trial, four threads)
     - synthesis to global route; stopped before detailed routing
     - +5.1 (global route, after repair)
     - 0
     - +6.3 at SS, +4.6 at FF
     - 0
     -
     -
     - r15_closure
   * - r15a
     - ulc_part, b1f00a3
     - synthesis to GDS (final stage rebuilt by a make chain for the hand-off views); not signed off
     - +10.5 (flow's extraction)
     - 0
     - +3.3 at SS, -26.5 at FF (flow's extraction)
     - 0
     - 0 (router)
     - 9,002
     - r15_closure
   * - r15b
     - ulc_top, d4a6b61 (tree stage of 8f50f30) on r14a's abstract and GDS
     - synthesis to GDS through the ECO stage; whole sign-off run, recorded; flat timing with r14a
     - -27.5 (extracted)
     - -1,534
     - +4.0 (flat: 0.0 at SS, +0.8 at FF)
     - 0
     - 0 (router); 0 (sign-off DRC); 2 (sign-off routing)
     - 9,842
     - r15_closure
   * - r16t
     - ulc_top, flow of a7be495 to 736cfa5 on r15a's abstract (trial, six threads)
     - synthesis to the ECO stage; not a run of record
     - +9.6 (flow's extraction, after the ECO)
     - 0
     - +6.6 at SS, -13.5 at FF (one endpoint)
     - 0
     - 0 (router)
     -
     - r16_closure
   * - r16a
     - ulc_part, 148358d (tree stage of f9fa378)
     - synthesis to GDS through the swap stage; not signed off
     - +10.0 (flow's extraction, after the swaps)
     - 0
     - +1.1 at SS, +7.9 at FF (flow's extraction)
     - 0
     - 8 (router)
     - 9,038
     - r16_closure
   * - r17t
     - ulc_top, flow of 75e94c0 on r16a's abstract (trial, six threads)
     - synthesis to the ECO stage; not a run of record
     - +6.3 (flow's extraction, after the ECO)
     - 0
     - +5.7 at SS, +0.5 at FF (flow's extraction)
     - 0
     - 0 (router)
     -
     - r17_closure
   * - r17a
     - ulc_part, beae240 (route stage of 75e94c0)
     - floorplan to the route stage's global-route rounds; stopped in the third round for the landing, not routed
     - -92.1 (global route, round 2)
     - -
     - -30.3 (global route, round 2, worst of SS and FF)
     - 0
     -
     - 9,056 (tree stage)
     - r17_closure
   * - r18t
     - ulc_top, flow of 530ba21 on r16a's abstract (trial, six threads)
     - placement to the final stage, sign-off pre-check of slack, clocks, electrical and routing; not a run of record
     - +10.9 (sign-off pre-check)
     - 0
     - +4.8 at FF (sign-off pre-check)
     - 0
     - 4 (router), 3 shorts
     -
     - r18_closure
   * - r18a
     - ulc_part, r17a's tree database (beae240) with the route stage of 17cbbaa; sign-off at 0b288d4
     - route to GDS, whole recorded sign-off run: SIGNOFF PASS
     - +23.4 (sign-off)
     - 0
     - +23.3 at SS, +11.1 at FF (sign-off)
     - 0
     - 0 (router)
     - 9,097
     - r18_closure
   * - r18b
     - ulc_top, 947045e on r18a's abstract (eight threads)
     - synthesis to the final stage, sign-off pre-check of slack, clocks, electrical and routing; not a run of record
     - +10.8 (sign-off pre-check)
     - 0
     - +9.6 at SS, +3.7 at FF (sign-off pre-check)
     - 0
     - 27 (router)
     -
     - r18_closure
   * - r19a
     - ulc_top, 1ee2725 on r18a's abstract (eight threads)
     - tree stage to the final stage from r18b's placement, sign-off pre-check of slack, clocks, electrical, routing and levels; not a run of record
     - +12.5 (sign-off pre-check)
     - 0
     - +2.2 at FF (sign-off pre-check)
     - 0
     - 0 (router)
     -
     - r19_closure
   * - r19b
     - ulc_top, aa8b044 on r18a's abstract (eight threads); sign-off at a4d870d
     - tree stage to the final stage from r18b's placement; whole recorded sign-off run started, not finished at the record's commit (23 checks passed, ir open on its 'tool:' row, drc, rtl and mutants running); flat timing with r18a
     - +16.6 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0
     - 0 (router)
     - 9,765
     - r19_closure
   * - r20a
     - ulc_part, flow of ed7a444 (as r18a's) from synthesis (eight threads); sign-off at be50dbb
     - synthesis to the final stage; whole recorded sign-off run: SIGNOFF FAIL, 25 passed, routing, drc and lvs failed in one window by the east edge
     - +17.4 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 2 gcells
     - 39 (router)
     - 9,118
     - r20_ring_reset
   * - r20b
     - ulc_top, RTL of dbc7b1f, flow of aa8b044, on r20a's abstract (eight threads)
     - synthesis to the final stage; sign-off pre-check: slack, clocks and routing passed, electrical failed on one input buffer's slew and levels on r20a's verdict; not a run of record
     - +8.4 (sign-off pre-check)
     - 0
     - +2.1 at FF (sign-off pre-check)
     - 0
     - 0 (router)
     -
     - r20_ring_reset
   * - r21a
     - ulc_part, r20a's routed database with the ECO stage of 70a7ee3, spread step only (trial)
     - ECO: 1,059 cells padded in two windows by the east edge, 736 moved, 1,237 nets cleared; router stopped after its fifth pass at 6,298 violations; not a run of record
     -
     -
     -
     -
     - 6,298 (router, unfinished)
     -
     - r21_eco_trials
   * - r21b
     - ulc_top, r20b's routed database with the ECO stage of 70a7ee3 (drivers, design, setup, hold; eight threads)
     - ECO: two drivers resized, 69 cells changed, 150 nets routed again; final stage stopped by the session's end; not a run of record
     -
     -
     - +2.1 at FF (flow's extraction)
     -
     - 0 (router)
     -
     - r21_eco_trials
   * - r22a
     - ulc_part, 5b29e4e's flow with padding by the east edge at the tree and route stages (trial)
     - synthesis to the first global route, stopped unconverged; not a run of record
     - +6.5 (tree stage)
     - 0
     -
     - not converged
     -
     -
     - r22_east_edge
   * - r22b
     - ulc_part, as r22a with a wider padded window (trial)
     - tree stage to the first global route, stopped unconverged; not a run of record
     - -35.4 (tree stage)
     - -191.3
     -
     - not converged
     -
     -
     - r22_east_edge
   * - r22c
     - ulc_part, flow of 5b29e4e from synthesis (eight threads)
     - route stage, detailed routing in progress when last recorded (35 violations after pass 13 of 40)
     - +10.1 (global route's parasitics)
     - 0
     - +10.3 (global route's parasitics)
     - 2 gcells
     - 35 (router, unfinished)
     -
     - r22_east_edge
   * - r22t
     - ulc_top, tree stage only, on an abstract from r22c's tree database (six threads, trial)
     - tree and route stages with the core tap's gates moved onto its register tree; not a run of record
     - +8.9 (global route's parasitics)
     - 0
     - +9.7 at FF (global route's parasitics)
     - 0
     - 0 (router)
     -
     - r22_east_edge
   * - r23a
     - ulc_part, tree stage with delay cells for hold, from r22c's placement (eight threads)
     - tree stage, then the route stage stopped in its second repair round (GRT-0183 on an entry clock's root)
     - -4.5 (tree stage)
     - -4.5
     - +18.1 at FF (tree stage)
     - 0 (first route)
     -
     - 9,125.6 (tree stage)
     - r23_hold_cells
   * - r23b
     - ulc_part, 77a6832 (route stage on twelve threads)
     - route stage, swap and final stages
     - +31.2 (extracted, after swaps)
     - 0
     - +7.3 at FF (extracted, after swaps)
     - 5 gcells after repair
     - 0 (router, after pass 8)
     - 9,168
     - r23_hold_cells
   * - r23t
     - ulc_top, 77a6832, on r23b's abstract (eight threads)
     - abstract to final stage; sign-off run of the checks without simulation
     - +8.5 (sign-off, SS)
     - 0
     - +0.2 at FF (sign-off)
     - 0
     - 0 (router)
     - 9,803 (final stage)
     - r23_hold_cells
   * - r23p
     - ulc_top, r23t's netlist and abstract, the east channel with a hard blockage and no rows (three threads, trial)
     - placement
     - -34.3
     - -651.8
     - +18.8
     -
     -
     -
     - r23_hold_cells
   * - r24a
     - ulc_part, ecda235 (r23b's flow, built again from synthesis)
     - synthesis to final stage; whole recorded sign-off run, SIGNOFF PASS
     - +31.2 (sign-off, SS)
     - 0
     - +7.3 at FF (sign-off)
     - 5 gcells after repair
     - 0 (router and drc)
     - 9,168
     - r24_rebuild
   * - r24t
     - ulc_top, ecda235, on r24a's abstract, the east channel with a hard blockage (eight threads)
     - abstract to final stage; whole recorded sign-off run
     - +10.1 (sign-off, SS; SIGNOFF FAIL on electrical)
     - 0
     - +0.9 at FF (sign-off)
     - 0
     - 0 (router)
     - 15,882 with fill (final stage)
     - r24_rebuild
   * - r25a
     - ulc_part, 8523ee8 (r24a's flow, built again from synthesis)
     - synthesis to final stage; whole recorded sign-off run, SIGNOFF PASS
     - +31.2 (sign-off, SS)
     - 0
     - +7.3 at FF (sign-off)
     - 5 gcells after repair
     - 0 (router and drc)
     - 9,168
     - r25_long_wires
   * - r25t
     - ulc_top, 8523ee8, on r25a's abstract, repeaters on long wires in the ECO stage (eight threads)
     - abstract to final stage; whole recorded sign-off run started; flat timing with r25a
     - +10.7 (sign-off's slack check, SS)
     - 0
     - +0.9 at FF (sign-off's slack check)
     - 0
     - 0 (router)
     - 15,882 with fill (final stage)
     - r25_long_wires
