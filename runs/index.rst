Runs
====

Every run that decided something is listed here, with its record. Timing up
to place-3 is placed timing at SS in the ``func`` mode with ideal clocks,
placement wire estimates, 5% derates (10% on the memories) and 28 ps of
uncertainty. Later rows give the stage's own figures (propagated clocks,
global-route or extracted parasitics) and, where named, the sign-off run's.
Every figure through a memory rests on the kit's typical-only abstract and is
an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis / placed)
   * - place-1
     - ``l2s_bank``
     - detailed placement, no repair
     - -142.8
     - -754.6
     - not run
     - not run
     - not run
     - 18,275 / 23,643
   * - place-1
     - ``l2s_tag``
     - detailed placement, no repair
     - -204.4
     - -41,085
     - not run
     - not run
     - not run
     - 14,098 / 19,631
   * - place-1
     - ``brant_l2s``
     - power grid
     - not timed
     -
     - not run
     - not run
     - not run
     - 28,462 / -
   * - place-2
     - ``l2s_bank``
     - detailed placement with repair
     - +8.3
     - 0
     - not run
     - not run
     - not run
     - 19,826 / 25,294
   * - place-2
     - ``l2s_tag``
     - detailed placement with repair
     - +2.9
     - 0
     - not run
     - not run
     - not run
     - 14,909 / 19,165
   * - place-2
     - ``brant_l2s``
     - detailed placement with repair
     - -54.0
     - -400.2
     - not run
     - not run
     - not run
     - 28,660 / 42,757
   * - place-3
     - ``brant_l2s``
     - detailed placement with repair
     - -45.0
     - -261.9
     - not run
     - not run
     - not run
     - 28,660 / 42,775
   * - cts-1
     - ``l2s_bank``
     - clock tree, setup and hold repair
     - -2.2 (SS)
     - -2.2
     - -0.9 (FF)
     - not run
     - not run
     - 19,826 / 34,111
   * - grt-1
     - ``l2s_bank``
     - global route to M5
     - -782 (SS, with detours)
     - -106,400
     - -390 (SS)
     - 29,600
     - not run
     - 19,826 / 34,111
   * - grt-2
     - ``l2s_bank``
     - global route, one buffer a channel
     - not used
     -
     -
     - 4,682
     - not run
     -
   * - grt-3
     - ``l2s_bank``
     - global route, read gates in the channels
     - not used
     -
     -
     - 5,363
     - not run
     -
   * - grt-4 (pass-1)
     - ``l2s_bank``
     - global route, joining gates in the strip
     - -5.5 (SS, after the tree)
     - -8.0
     - +3.3 (FF)
     - 0
     - not run
     - 20,077 / 34,080
   * - bank-signoff-1 (pass-1)
     - ``l2s_bank``
     - routed, no ECO, GDS, sign-off
     - -127.9 (SS)
     - -1,613
     - -64.1 (FF, 1,521 endpoints)
     - 0
     - 3 (M4 spacing); deck DRC clean
     - 20,077 / 34,080
   * - tag-signoff-2 (pass-1)
     - ``l2s_tag``
     - routed, ECO, GDS, sign-off
     - -31.9 (SS)
     - -360
     - passes
     - 0
     - 0; deck DRC clean
     - 14,909 / 21,738
   * - top-grt-1 (pass-1)
     - ``brant_l2s``
     - clock tree, global route
     - -33.8 (SS, after the tree)
     - -188.6
     - -11.3 (FF)
     - 162,650
     - not run
     - 28,660 / 70,879
   * - top-cts-2 (pass-2)
     - ``brant_l2s``
     - clock tree, gated groups padded, chains restitched
     - -43.4 (SS, after the tree)
     - -341.2
     - -5.2 (FF)
     - not run
     - not run
     - 28,660 / 58,881
   * - top-grt-2 (pass-2)
     - ``brant_l2s``
     - global route of top-cts-2
     - -1,072 (SS, global-route parasitics)
     - -806,281
     - -725.5 (FF)
     - 263,154
     - not run
     - 28,660 / 58,881
   * - bank-signoff-3 (pass-2)
     - ``l2s_bank``
     - chains restitched, routed, no ECO, GDS, sign-off
     - -327.8 (SS)
     - -2,817
     - -77.2 (FF, 542 endpoints)
     - 169
     - 2 (M4 spacing); deck DRC clean
     - 20,077 / 29,142
   * - tag-signoff-4 (pass-2)
     - ``l2s_tag``
     - chains restitched, routed, ECO, GDS, sign-off
     - -16.8 (SS)
     - -161
     - passes
     - 0
     - 0; deck DRC clean
     - 14,909 / 20,268
   * - bank-signoff-4 (pass-2)
     - ``l2s_bank``
     - bank-signoff-3's route with an ECO (electrical, setup, hold)
     - -205.3 (SS)
     - -1,470
     - -82.8 (FF, 132 endpoints)
     - 169
     - 2 (M4 spacing); deck DRC clean
     - 20,077 / 30,920
   * - tag-signoff-5 (pass-2)
     - ``l2s_tag``
     - tag-signoff-4 with the ECO's electrical repair
     - -22.2 (SS)
     - -319
     - passes
     - 0
     - 0; deck DRC clean
     - 14,909 / 20,271
   * - top-fp-30 (pass-3 trial)
     - ``brant_l2s``
     - 30 um spine, 40 um west strip: clock tree, global route (3 iterations)
     - -110.7 (SS, after the tree)
     - -1,619
     - +3.7 (FF)
     - 97,333
     - not run
     - 28,660 / 62,841
   * - top-fp-40 (pass-3 trial)
     - ``brant_l2s``
     - 40 um spine, 60 um west strip: clock tree, global route (3 iterations)
     - -94.2 (SS, after the tree)
     - -1,312
     - +2.1 (FF)
     - 42,144
     - not run
     - 28,660 / 59,050
   * - top-fp-56 (pass-3 trial)
     - ``brant_l2s``
     - 56 um spine, 90 um west strip: clock tree, global route (3 iterations)
     - -145.5 (SS, after the tree)
     - -2,054
     - +3.2 (FF)
     - 21,658
     - not run
     - 28,660 / 60,606
   * - top-pass3
     - ``brant_l2s``
     - 56 um spine, 90 um west strip: routed (40 iterations), no ECO, GDS
     - -653.2 (SS, extracted)
     - -123,936
     - -404.9 (FF)
     - 1,548
     - 54 router violations (53 shorts on eight nets over the tag)
     - 28,660 / 61,000
   * - top-signoff-1
     - ``brant_l2s``
     - sign-off of top-pass3
     - -653.2 (SS, 1,115 endpoints)
     - -123,100
     - -404.9 (FF, 7,291 endpoints)
     - 1,548
     - see the record
     - 28,660 / 61,000
   * - flat-1
     - slice
     - flat timing of top-pass3 with bank-signoff-4's and tag-signoff-5's layouts
     - -653.2 (SS ``func``)
     - -203,659
     - -412.1 (FF, 8,153 endpoints)
     -
     -
     -
   * - layout-targets-1
     - slice
     - ``tests/layout_targets`` on the final layouts of bank-signoff-4, tag-signoff-5 and top-pass3
     -
     -
     -
     -
     -
     - utilization fails (bank 49.0%, tag 50.7%); SLVT, channels and outline pass
   * - bank-signoff-5
     - ``l2s_bank``
     - bank-signoff-4's layout judged again with ``signoff/pending``: OPEN, 24 pass, open routing, slack, clocks, electrical
     - -205.3 (SS)
     - -1,470
     - -82.8 (FF, 132 endpoints)
     - 169
     - 2 (M4 spacing); deck DRC clean
     - 20,077 / 30,920
   * - tag-signoff-6
     - ``l2s_tag``
     - tag-signoff-5's layout judged again with ``signoff/pending``: OPEN, 26 pass, open ir, slack
     - -22.2 (SS)
     - -319
     - passes
     - 0
     - 0; deck DRC clean
     - 14,909 / 20,271
   * - top-cts-3 (pass-3 trial)
     - ``brant_l2s``
     - top-pass3's placement, tree with tighter sink clustering, global route
     - -744.4 (SS, global-route parasitics)
     -
     - -441.5 (FF)
     - 1,439
     - not run
     - 28,660 / 61,194
   * - bench-4
     - slice
     - the bench with the write-back order case and the one-bank mixed stream in ``+test=review``
     -
     -
     -
     -
     -
     - 14 of 14 pass
   * - top-grt-4a (pass-4 trial)
     - ``brant_l2s``
     - top-pass3's placement, clock repeaters every 40 um and pads at their loads, global route
     - -789.0 (SS, global-route parasitics)
     - -164,639
     - -236.9 (FF)
     - 1,571
     - not run
     - 28,660 / 62,663
   * - top-grt-4b (pass-4 trial)
     - ``brant_l2s``
     - as top-grt-4a, with the worst 5% of nets first in the global route
     - -640.7 (SS, global-route parasitics)
     - -140,570
     - -189.3 (FF)
     - 1,583
     - not run
     - 28,660 / 62,663
   * - top-pass4
     - ``brant_l2s``
     - the pass-4 changes from synthesis: routed (40 iterations), no ECO, GDS
     - -799.9 (SS, extracted)
     - -228,292
     - -422.9 (FF)
     - 1,434
     - 19 router markers, all at the tag's south edge
     - 28,685 / 67,037
   * - top-grt-4c (pass-4 trial)
     - ``brant_l2s``
     - top-pass4's tree, clock nets allowed on M2 to M7 in the global route
     - -841.2 (SS, global-route parasitics)
     - -364,482
     - -289.8 (FF)
     - 1,491
     - not run
     - 28,685 / 67,037
   * - top-signoff-2
     - ``brant_l2s``
     - sign-off of top-pass4: FAIL, 19 pass
     - -799.9 (SS, 1,345 endpoints)
     - -227,600
     - -422.9 (FF, 8,416 endpoints)
     - 1,434
     - 10 deck markers, all at the tag's south edge (360 of 1,798 windows)
     - 28,680 / 67,037
   * - flat-2
     - slice
     - flat timing of top-pass4 with bank-signoff-4's and tag-signoff-5's layouts
     - -799.9 (SS ``func``)
     - -248,483
     - -478.8 (SS), -429.7 (FF, 9,678 endpoints)
     -
     -
     -
   * - layout-targets-2
     - slice
     - ``tests/layout_targets`` on the final layouts of bank-signoff-4, tag-signoff-5 and top-pass4
     -
     -
     -
     -
     -
     - utilization fails (bank 49.0%, tag 50.7%); SLVT, channels and outline pass
   * - top-eco-4 (pass-4 trial)
     - ``brant_l2s``
     - top-pass4's route, grid cut back at the tag's south edge, unread tag outputs unconnected, 12 nets routed again
     - not timed
     -
     -
     -
     - 42 router markers (31 shorts); not taken
     - 28,685 / 67,037
   * - bank-grt-5d, bank-grt-5f (pass-4 trials)
     - ``l2s_bank``
     - bank-signoff-4's placement, wide clock leaves split (5d), with 40 um repeaters and chain ends by the pins (5f), global route
     - -170.5, -229.8 (SS, global-route parasitics)
     - -1,689, -2,501
     - -55.8, -41.9 (FF)
     - 0, 246
     - not run
     - 20,077 / 29,334, 31,081
   * - bank-signoff-6
     - ``l2s_bank``
     - bank-signoff-4's layout judged again after the top's RTL change: OPEN, 23 pass, open routing, slack, clocks, electrical
     - -205.3 (SS)
     - -1,470
     - -82.8 (FF, 132 endpoints)
     - 169
     - 2 (M4 spacing); deck DRC clean
     - 20,077 / 30,920
   * - tag-signoff-7
     - ``l2s_tag``
     - tag-signoff-5's layout judged again after the top's RTL change: OPEN, 25 pass, open ir, slack
     - -22.2 (SS)
     - -319
     - passes
     - 0
     - 0; deck DRC clean
     - 14,909 / 20,271
   * - top-signoff-3
     - ``brant_l2s``
     - top-pass4 judged again with the pending rows mended and the partitions' new reports: OPEN, 22 pass, open routing, drc, lvs, slack, clocks, electrical, levels
     - -799.9 (SS, 1,345 endpoints)
     - -227,600
     - -422.9 (FF, 8,416 endpoints)
     - 1,434
     - 10 deck markers, all at the tag's south edge (360 of 1,798 windows)
     - 28,680 / 67,037
   * - top-wire-5a
     - ``brant_l2s``
     - global route, grid clear of pin edges, unread outputs open, test pins beyond the south banks (old partition views)
     - -534.0 (SS, route parasitics)
     - -85,778
     - -200.5 (FF)
     - 1,523
     - not run
     - 28,685 / 65,862 after the tree
   * - top-wire-5b
     - ``brant_l2s``
     - placement, entries held along their banks
     - -64.3 (placed)
     - -548.7
     - not run
     - not run
     - not run
     - 28,685 / 54,421
   * - top-wire-5c
     - ``brant_l2s``
     - placement, scratch synthesis (muxes joined by column) with 5b
     - -65.9 (placed)
     - -525.4
     - not run
     - not run
     - not run
     - 29,912 / 53,206
   * - top-wire-5d
     - ``brant_l2s``
     - stopped in legal placement (DPL-0004), blockage over the north channel
     - not run
     - not run
     - not run
     - not run
     - not run
     - 28,685 / not placed
   * - top-wire-5e
     - ``brant_l2s``
     - global route, 5a with no rows between the tag and bank 0
     - -574.5 (SS, route parasitics)
     - -89,740
     - -216.3 (FF)
     - 1,575
     - not run
     - 28,685 / 63,918 after the tree
   * - top-wire-5f
     - ``brant_l2s``
     - placement, entries in one block west of the channel
     - -92.4 (placed)
     - -555.4
     - not run
     - not run
     - not run
     - 28,685 / 50,074
   * - top-wire-5g
     - ``brant_l2s``
     - global route, entries in one block in bit order
     - -554.5 (SS, route parasitics)
     - -120,837
     - -302.0 (FF)
     - 2,349
     - not run
     - 28,685 / 67,999 after the tree
   * - top-clk-5a
     - ``brant_l2s``
     - clock tree (trunk, hub, taps, copied gates); route stopped after two restarts of the trunk's spacing rule (old partition views)
     - -86.8 (SS, placement estimates)
     - -978
     - -4.7 (FF)
     - not run
     - not run
     - 28,685 / 61,933 after the tree
   * - top-clk-5b
     - ``brant_l2s``
     - clock tree; route stopped after three restarts
     - -133.6 (SS, placement estimates)
     - -2,164
     - -3.0 (FF)
     - not run
     - not run
     - 28,685 / 62,692 after the tree
   * - top-clk-5c
     - ``brant_l2s``
     - clock tree
     - -113.1 (SS, placement estimates)
     - -1,476
     - +3.9 (FF)
     - not run
     - not run
     - 28,685 / 62,206 after the tree
   * - top-clk-5d
     - ``brant_l2s``
     - global route, every net repaired after the gates are copied
     - -553.7 (SS, route parasitics)
     - -67,645
     - -28.4 (FF)
     - 873
     - not run
     - 28,685 / 62,454 after the tree
   * - top-clk-5e
     - ``brant_l2s``
     - global route
     - -601.9 (SS, route parasitics)
     - -75,596
     - -22.5 (FF)
     - 1,060
     - not run
     - 28,685 / 68,921 after the tree
   * - top-clk-5f
     - ``brant_l2s``
     - clock tree, only gate enables repaired after copying
     - -166.4 (SS, placement estimates)
     - -2,707
     - +4.1 (FF)
     - not run
     - not run
     - 28,685 / 68,923 after the tree
   * - top-clk-5g
     - ``brant_l2s``
     - global route, from placement with 60 um repeaters
     - -711.7 (SS, route parasitics)
     - -58,553
     - -22.5 (FF)
     - 1,067
     - not run
     - 28,685 / 68,659 after the tree
   * - top-clk-5h
     - ``brant_l2s``
     - global route
     - -579.4 (SS, route parasitics)
     - -45,729
     - -23.2 (FF)
     - 1,559
     - not run
     - 28,685 / 68,729 after the tree
   * - top-clk-5i
     - ``brant_l2s``
     - global route, tag corner buffer for drivers east of the tag
     - -517.3 (SS, route parasitics)
     - -44,610
     - -23.2 (FF)
     - 1,447
     - not run
     - 28,685 / 68,791 after the tree
   * - bank-grt-6a to -6l
     - ``l2s_bank``
     - global route trials at 22,824 to 23,245 um2 (record: fifth pass, partitions)
     - -101.4 to -1,274.5 (SS, route parasitics)
     - see record
     - -75.5 to -933.0 (FF)
     - 495 to 25,883
     - not run
     - 20,037 / see record
   * - tag-grt-6a to -6f
     - ``l2s_tag``
     - global route trials at 8,219 um2
     - -72.8 to -239.3 (SS, route parasitics)
     - see record
     - -23.3 to -81.3 (FF)
     - 0
     - not run
     - 14,805 / see record
   * - bank-pass5
     - ``l2s_bank``
     - GDS and views; route capped at 10 iterations, ECO stopped after its first pass, final layout = routed database
     - -260.8 (bank-signoff-7)
     - -1,858
     - -81.4 (FF, 840 endpoints)
     - 629
     - 64 deck markers, 194 router markers, 10 LVS shorts
     - 20,037 / 27,827
   * - tag-pass5 (first build)
     - ``l2s_tag``
     - GDS and views, scripts of cc84f0f
     - +2.0 (tag-signoff-8)
     - 0
     - -22.5 (SS)
     - 0
     - clean
     - 14,805 / 20,135
   * - tag-pass5 (second build)
     - ``l2s_tag``
     - ECO with the scripts of 95d7106, not signed off
     - -99.4
     - see record
     - see record
     - 0
     - 271 ECO route markers
     - 14,805 / see record
   * - views-1 to -3
     - all
     - hand-off views from the final layouts of bank-signoff-4, tag-signoff-5 and top-pass4 (``make views``, 14 to 15 minutes on two threads)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - layout-targets-3
     - all
     - ``tests/layout_targets`` on bank-pass5, tag-pass5 and top-pass4: bank utilization 49.9% fails, tag 53.9% passes, SLVT, channels and outline pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - gds-repeats-1
     - ``brant_l2s``
     - top-pass4's stream through the GDS step's repeat drop (runs/sixth_pass_hand_off.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,639 repeated shapes dropped, none left; the view check passes on the result and fails on the original
     - n/a
   * - mg-1
     - ``brant_l2s``
     - bench of b4bf97d through sign-off's mutants and gatesim (runs/bench_closure.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - gatesim 24 of 24 on top-pass4's netlists; mutants 29 of 30, control 20 of 20
     - n/a
   * - gds-repeats-2
     - ``l2s_bank``, ``l2s_tag``
     - bank-pass6's and tag-pass6's streams through the GDS step (runs/sixth_pass_hand_off.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - 243 and 194 repeated shapes dropped
     - n/a
   * - bank-grt-7a
     - ``l2s_bank``
     - global route; rows raised off the pin edge, density 0.70 (runs/sixth_pass_partitions.rst)
     - -624.8
     - -281,423
     - -693.0 at FF
     - 24,892
     - not run
     - 20,037 / not recorded
   * - bank-grt-7b
     - ``l2s_bank``
     - global route; as 7a at density 0.75, channel-net drivers sized
     - -119.7
     - -1,339
     - -78.2 at FF
     - 519
     - not run
     - 20,037 / not recorded
   * - bank-eco-7a
     - ``l2s_bank``
     - the fifth pass's ECO on a copy of bank-pass5's route, stopped in its route
     - not measured
     - not measured
     - not measured
     - n/a
     - 30,180, 13,921, 12,324 router markers after iterations 1 to 3
     - n/a
   * - bank-pass6
     - ``l2s_bank``
     - views (7b carried on; route and ECO at 15 iterations)
     - -20.4
     - -188.4
     - -17.9 at FF
     - 519
     - 22 router markers after the route, 13 after the ECO
     - 20,037 / 28,471
   * - tag-eco-7a to -7c
     - ``l2s_tag``
     - earlier ECO scripts on tag-pass6's route
     - -2.9, -2.8, +6.8
     - n/a
     - -12.7, -7.7, -6.5 at FF
     - 0
     - 0
     - n/a
   * - tag-pass6
     - ``l2s_tag``
     - views, floorplan to final with the committed scripts
     - +6.0
     - 0
     - -7.0 at FF
     - 0
     - 0
     - 14,805 / 20,161
   * - bank-signoff-8
     - ``l2s_bank``
     - sign-off of bank-pass6: FAIL, 21 passed (drc's stale row, electrical without a row, record), open routing, lvs, slack, clocks
     - -20.5
     - -189.4
     - -17.9 at FF (174 endpoints)
     - n/a
     - 14 router markers, 3 LVS shorts, deck passes (48 of 240 windows)
     - 20,065 / 28,471
   * - tag-signoff-9
     - ``l2s_tag``
     - sign-off of tag-pass6: OPEN, 27 passed, open slack
     - passes
     - 0
     - -7.3 at FF (3 endpoints)
     - n/a
     - clean
     - 14,900 / 20,161
   * - layout-targets-4
     - all
     - bank-pass6, tag-pass6, top-pass4
     - n/a
     - n/a
     - n/a
     - n/a
     - utilization bank 51.1%, tag 54.0%; SLVT bank 1.4%, tag 1.6%, top 1.4%, slice 1.4%; all pass
     - n/a
   * - bank-signoff-9
     - ``l2s_bank``
     - whole sign-off of bank-pass6 as this commit's scripts build it, stream without repeats: OPEN, 23 passed, open routing, lvs, slack, clocks, electrical
     - -20.5
     - -189.4
     - -17.9 at FF
     - n/a
     - 14 router markers, 3 LVS shorts, deck passes
     - 20,065 / 28,471
   * - tag-signoff-10
     - ``l2s_tag``
     - whole sign-off of tag-pass6 likewise: OPEN, 27 passed, open slack
     - passes
     - 0
     - -7.3 at FF
     - n/a
     - clean
     - 14,900 / 20,161
   * - scan-bank-6, scan-tag-6
     - ``l2s_bank``, ``l2s_tag``
     - our scan shift on bank-pass6's and tag-pass6's final netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - pass: 8 chains, 8,580 flops; 6 chains, 3,721 flops
     - n/a
   * - top-grt-6a
     - ``brant_l2s``
     - global route, the fifth pass's scripts on bank-pass5's and tag-pass5's views (runs/sixth_pass_top.rst)
     - -128.7 (constraints read after the parasitics; -252.0 before)
     - -5,882
     - -4.8 at FF
     - 0; no net across the tag
     - n/a
     - 28,685 / 66,621 after the tree (6,122 hold buffers)
   * - top-grt-6b
     - ``brant_l2s``
     - placement; the old corner rule run again after each legal placement
     - -110.1 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-grt-6c
     - ``brant_l2s``
     - placement; clock nets and corner buffers left out of the corner rule
     - -56.4 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-grt-6d
     - ``brant_l2s``
     - global route; 6c with the corner looked for after legal placement and the west chains' pins below the west strip (this commit's scripts)
     - -298.3 (+1.0 placed)
     - -10,738
     - -2.0 at FF
     - 165 at the channel's mouth; none across the tag
     - n/a
     - 28,685 / 66,615 (6,429 hold buffers)
   * - top-grt-6e
     - ``brant_l2s``
     - global route, not timed; 6d with 50 ps of setup margin after the tree
     - -49.3 after the tree, as 6d
     - n/a
     - +4.5 after the tree
     - 157
     - n/a
     - 28,685 / 66,629
   * - top-grt-6f
     - ``brant_l2s``
     - global route; 6d with setup repair inside the stage and an incremental reroute (not kept)
     - -151.5
     - -7,020
     - -25.0 at FF
     - 534
     - n/a
     - 28,685 / 66,643
   * - top-grt-6g
     - ``brant_l2s``
     - global route; 6d repaired in a session of its own, clock held, routed again from the start (not kept)
     - -213.9
     - -9,185
     - -5.3 at FF
     - 644
     - n/a
     - 28,685 / 66,641
   * - top-grt-6h
     - ``brant_l2s``
     - global route; 6d's tree with 50 congestion iterations
     - -483.9
     - -32,716
     - -4.2 at FF
     - 0
     - n/a
     - 28,685 / 66,615
   * - top-grt-6i
     - ``brant_l2s``
     - global route; this commit's scripts on bank-pass6's and tag-pass6's views (runs/sixth_pass_top.rst)
     - -142.6
     - -8,881
     - -1.7 at FF, -6.9 at SS
     - 138 at the channel's mouth
     - n/a
     - 28,685 / 66,135 (5,848 hold buffers)
   * - top-grt-6j
     - ``brant_l2s``
     - global route of top-grt-6i's tree with 50 congestion iterations, stopped at iteration 42 after about an hour
     - not reached
     - not reached
     - not reached
     - not reached
     - n/a
     - n/a
   * - release-1
     - all levels
     - ``make -j2 signoff THREADS=7`` from a clean clone of d2e12cf; both partitions signed off (as bank-signoff-9 and tag-signoff-10, item for item), the top stopped in its detailed route at 11,304 violations (runs/release_runs.rst)
     - top -142.6 at global route
     - -8,881
     - top -1.7 at FF
     - 138
     - not reached
     - 28,685 / 66,135
   * - bank-grt-8a
     - ``l2s_bank``
     - global route; clock leaves cut, first fixes (runs/seventh_pass_partitions.rst)
     - -110.0
     - -954
     - -57.4 at FF
     - 566
     - n/a
     - 20,037 / not counted
   * - bank-grt-8b
     - ``l2s_bank``
     - global route; the fixes continued as bank-pass7
     - -128.2
     - -1,063
     - -54.4 at FF
     - 559
     - n/a
     - 20,037 / not counted
   * - bank-pass7
     - ``l2s_bank``
     - full flow to views and GDS
     - -55.9
     - -290.5
     - -15.3 at FF
     - 559
     - 11 route, 11 ECO markers
     - 20,037 / 29,451
   * - tag-pass7
     - ``l2s_tag``
     - tag-pass6's route with the new ECO, to views and GDS
     - +8.2
     - 0
     - -0.4 at FF
     - 0
     - 0
     - 14,805 / 20,162
   * - bank-signoff-10
     - ``l2s_bank``
     - sign-off of bank-pass7: ``SIGNOFF OPEN``, 21 passed; routing, DRC, LVS, slack, clocks (port skew 48.6 ps), electrical open; clock slew passes (40.0 ps)
     - -55.8
     - -286.6
     - -14.6 at FF
     - 559
     - 4 (deck), 12 router markers
     - 20,037 / 29,451
   * - tag-signoff-11
     - ``l2s_tag``
     - sign-off of tag-pass7: ``SIGNOFF OPEN``, 26 passed; hold open
     - passes
     - 0
     - -0.4 at FF
     - 0
     - 0
     - 14,805 / 20,162
   * - layout-targets-5
     - all levels
     - tests/layout_targets on bank-pass7, tag-pass7 and top-pass4: all pass (bank 53.2%, tag 54.1%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - scan-bank-7, scan-tag-7
     - ``l2s_bank``, ``l2s_tag``
     - tests/scan_shift on the seventh pass's final netlists: 8 chains and 8,580 flops, 6 chains and 3,721 flops, both pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - function-s2
     - ``brant_l2s``
     - sign-off's lock, design, bench, coverage and mutants on the slice with S2's choice registered a cycle ahead: 15 of 15, 99.72% / 99.19%, 29 of 30 and 20 of 20 (runs/seventh_pass_top.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-grt-7a
     - ``brant_l2s``
     - global route; no rows in the channels north of the spine (runs/seventh_pass_top.rst)
     - -215.9
     - -12,488
     - -2.4 at FF, -4.8 at SS
     - 35
     - n/a
     - 28,685 / 65,707
   * - top-grt-7b
     - ``brant_l2s``
     - global route; 7a with the response output registers left to the placer
     - -126.8
     - -12,196
     - -11.0 at FF, -6.1 at SS
     - 0
     - n/a
     - 28,685 / 64,666
   * - top-grt-7c
     - ``brant_l2s``
     - global route; 7b with S2's choice registered a cycle ahead; the tree's balancing padded two tap buffers
     - -265.0
     - -27,708
     - -3.7 at FF
     - 0
     - n/a
     - 29,522 / 72,275
   * - top-grt-7d
     - ``brant_l2s``
     - global route; 7c with tap buffers never padded
     - -135.7
     - -9,213
     - -8.3 at FF, -6.9 at SS
     - 0
     - n/a
     - 29,522 / 65,383
   * - top-grt-7e
     - ``brant_l2s``
     - global route; 7d with each tap's registers on their own buffer and the response registers 150 um in from the east edge
     - -95.4
     - -5,964
     - -4.7 at FF, -5.1 at SS
     - 0
     - n/a
     - 29,522 / 65,465
   * - top-route-7e
     - ``brant_l2s``
     - detailed route and final report of top-grt-7e: no violation after nine passes, 63 minutes at six threads
     - -166.4
     - -13,394
     - -17.6 at FF, -30.0 at SS
     - 0
     - 0 router violations
     - 29,522 / 65,460
   * - top-signoff-4p
     - ``brant_l2s``
     - routing, LVS, parasitics, slack, clocks, electrical and constrained checks on top-route-7e: routing passes (the pending row then failed the run), clock slew passes, port skew 94.3 ps on 5, LVS 1 short, 13 slew pins
     - -166.4
     - -13,450
     - -20.4 at FF, -29.3 at SS
     - 0
     - DRC not run
     - 29,522 / 65,460
   * - top-grt-7f
     - ``brant_l2s``
     - S1's registers held at the middle of the spine; its tree stage stopped at its end when its script was changed during the run
     - not reached
     - not reached
     - not reached
     - not reached
     - n/a
     - 29,522 / not counted
   * - top-grt-7g
     - ``brant_l2s``
     - global route; 7f's placement with this branch's tree script
     - -393.7
     - -26,076
     - -7.9 at FF, -8.0 at SS
     - 827 (x = 300 to 360 um)
     - n/a
     - 29,522 / 66,736
   * - top-grt-7h
     - ``brant_l2s``
     - global route; this commit's scripts (7e's placement, 7g's tree script) on the sixth pass's partition views
     - -86.5
     - -5,843
     - -6.1 at FF, -4.9 at SS
     - 0
     - n/a
     - 29,522 / 65,245
   * - gatesim-s2
     - ``brant_l2s``
     - sign-off's gate-level simulation of the slice with S2's change, on top-route-7e's synthesized and final netlists: 24 of 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-route-7h
     - ``brant_l2s``
     - detailed route of top-grt-7h, stopped in its second pass (12,988 violations at 70%) to land
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 29,522 / 65,245
   * - top-grt-8a
     - ``brant_l2s``
     - global route with the critical nets weighing layer resistance, on top-grt-7h's tree and placement, one thread
     - -51.2
     - -1,865
     - -6.1 at FF, -3.8 at SS
     - 0
     - n/a
     - 29,522 / 65,245
   * - top-grt-8b
     - ``brant_l2s``
     - top-grt-7h's global route repeated at one thread, without the option (reads as 7h)
     - -86.5
     - -5,843
     - -6.1 at FF, -4.9 at SS
     - 0
     - n/a
     - 29,522 / 65,245
   * - top-grt-8c
     - ``brant_l2s``
     - global route from the floorplan, with the option, on the seventh pass's partition views
     - -57.6
     - -3,617
     - -7.8 at FF, -8.0 at SS
     - 0
     - n/a
     - 29,522 / 64,756
   * - tag-eco-8a
     - ``l2s_tag``
     - release-2's routed tag, ECO mending endpoints under 8 ps to 12 ps (117 delay cells)
     - n/a
     - n/a
     - see tag-signoff-12
     - n/a
     - n/a
     - n/a
   * - tag-signoff-12
     - ``l2s_tag``
     - partial sign-off of tag-eco-8a (no GDS streamed, so DRC and LVS did not run)
     - passes
     - 0
     - -1.7 at FF (1 endpoint)
     - n/a
     - not run
     - 14,805 / n/a
   * - tag-eco-8b
     - ``l2s_tag``
     - release-2's routed tag, ECO extracting its own route and mending endpoints under 2 ps (2 delay cells), then routing again
     - n/a
     - n/a
     - see tag-signoff-14
     - n/a
     - n/a
     - 14,805 / 20,164
   * - tag-signoff-13
     - ``l2s_tag``
     - sign-off of tag-eco-8b without its GDS: no hold miss, the stale pending row on slack flagged
     - passes
     - 0
     - passes
     - n/a
     - not run
     - 14,805 / 20,164
   * - tag-signoff-14
     - ``l2s_tag``
     - whole sign-off of tag-eco-8b with the slack row removed: ``SIGNOFF PASS``, 28 passed
     - +8.0
     - 0
     - passes (+1.7 at FF)
     - n/a
     - 0
     - 14,805 / 20,164
   * - scan-tag-8
     - ``l2s_tag``
     - our scan shift on tag-eco-8b's final netlist: 6 chains, 3,721 flops, pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-2
     - ``l2s_tag``
     - ``make -j2 signoff THREADS=7`` from a clean clone of ``9f0842d``: ``SIGNOFF OPEN``, 27 passed; hold open
     - passes (+8.2)
     - 0
     - -0.4 at FF (1 endpoint)
     - 0
     - 0
     - 14,805 / 20,162
   * - release-2
     - ``l2s_bank``
     - the same run: ``SIGNOFF OPEN``, 22 passed; routing, DRC, LVS, slack, clocks and slew open, as bank-signoff-10
     - -55.8
     - -287
     - -14.6 at FF (121 endpoints)
     - 559
     - 4
     - 20,037 / 29,451
   * - release-2
     - ``brant_l2s``
     - the same run, top routed in ten passes: ``SIGNOFF FAIL``, 20 passed; static drop failed
     - -143.4
     - -16,880
     - -15.0 at SS (3 endpoints)
     - 0
     - 0 (342 of 1,710 windows)
     - 29,522 / 64,751
   * - top-route-8c
     - ``brant_l2s``
     - detailed route of top-grt-8c, killed by the kernel for memory in its 14th iteration (585 violations after the fifth)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 29,522 / 64,756
   * - record-top-2
     - ``brant_l2s``
     - ``--only slack,size,routing --record`` on release-2's top: setup, hold, synthesized cells and wire length renewed in ``runs/signoff.csv``
     - -143.4
     - n/a
     - -15.0 at SS
     - n/a
     - n/a
     - 29,517 (the command's count)
   * - flat-3
     - slice
     - our flat timing in release-2, on its three levels' final layouts
     - -143.4 at SS ``func`` (399 endpoints)
     - -19,186
     - -47.9 at SS ``shift``, -35.1 at SS ``func``, -21.3 at FF ``shift``
     - n/a
     - n/a
     - n/a
   * - layout-targets-6
     - all levels
     - our layout targets in release-2: pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bank-eco-8b
     - ``l2s_bank``
     - release-2's routed bank with this commit's ECO: 29 delay cells on the routed wires, second route ended with 16 violations
     - -56.2 (flow)
     - n/a
     - -15.1 at FF (flow)
     - n/a
     - n/a
     - 20,037 / n/a
   * - bank-signoff-11
     - ``l2s_bank``
     - sign-off of bank-eco-8b: ``SIGNOFF OPEN``, 22 passed; hold at SS and TT now passes
     - -55.8
     - -297
     - -15.0 at FF (132 endpoints)
     - n/a
     - 4
     - 20,037 / n/a
   * - views-4
     - all levels
     - ``make views THREADS=4`` on release-2's build: every view written, streams checked
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - scan-r2
     - all levels
     - our scan shift in release-2: bank 8 chains, 8,580 flops; tag 6, 3,721; slice 54, 53,203; all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - budgets-2
     - slice
     - ``make -f flow/views.mk budgets`` on views-4: the budget tables, flat setup -143.4 ps at SS and hold -14.7 ps at FF
     - -143.4
     - n/a
     - -35.1 at SS, -14.7 at FF
     - n/a
     - n/a
     - n/a
   * - function-9
     - slice
     - lock, design, bench, coverage and mutants of the sign-off on the link-up change: all pass, figures as bench-6, one surviving mutant
     - -
     - -
     - -
     - -
     - -
     - 15,165 flops in the top's synthesis
   * - ir-9b
     - brant_l2s
     - power and ir of the sign-off on release-2's routed top with this commit's grid built again: 2.54% VSS, 2.79% VDD at the banks' nodes, the top's own cells 0.38% and 0.49%
     - -
     - -
     - -
     - -
     - -
     - -
   * - tag-9
     - l2s_tag
     - ties at the floorplan, rebuilt from there through gds and views
     - -2.8
     - -2.8
     - -0.1 (FF)
     - 0
     - -
     - 14,805 / 20,152
   * - tag-signoff-15
     - l2s_tag
     - whole sign-off of tag-9: SIGNOFF FAIL, 25 passed (slack setup -4.8 ps, hold -0.1 ps; ir 1.03%; clocks)
     - -4.8
     - -4.8
     - -0.1 (FF)
     - -
     - pass
     - -
   * - tag-9c
     - l2s_tag
     - ties at the global route on release-2's placement, through gds and views
     - -0.8
     - -0.8
     - -2.9 (FF)
     - 0
     - -
     - 14,805 / 20,232
   * - tag-signoff-16
     - l2s_tag
     - whole sign-off of tag-9c: SIGNOFF FAIL, 27 passed (slack only)
     - -0.8
     - -0.8
     - -1.7 (FF)
     - -
     - pass
     - -
   * - tag-9d
     - l2s_tag
     - ECO on the routed wires (routed repair, sizing, 5 ps bar) on tag-9c's route, final and gds
     - +4.6
     - 0
     - -1.1 (FF)
     - -
     - -
     - 14,805 / 20,251
   * - tag-signoff-17
     - l2s_tag
     - whole sign-off of tag-9d: SIGNOFF FAIL, 27 passed (slack only)
     - pass
     - 0
     - -1.1 (FF)
     - -
     - pass
     - -
   * - top-9a
     - brant_l2s
     - RTL to gds on release-2's partitions: new grid, link-up registers, ties at the floorplan; route ended with 2 markers
     - -74.4
     - -5,594
     - -13.4 (SS), -15.6 (TT), -13.9 (FF)
     - 0
     - -
     - 29,533 / 65,084
   * - top-signoff-9a
     - brant_l2s
     - power, ir, lvs, routing, slack, clocks, electrical, levels and parasitics of the sign-off on top-9a
     - -74.4
     - -5,575
     - -15.8 (SS), -12.7 (FF)
     - -
     - not run
     - -
   * - top-9b
     - brant_l2s
     - as top-9a on tag-9's views; detailed route killed by the kernel for memory in its 13th iteration (8 markers)
     - -
     - -
     - -
     - 0
     - -
     - 29,533 / -
   * - lvs-9e
     - brant_l2s
     - lvs of the sign-off on top-9a's layout streamed with tag-9c's GDS: the short is gone
     - -
     - -
     - -
     - -
     - -
     - -
   * - bank-grt-9a
     - l2s_bank
     - all bank fixes, no port pads
     - -125.6
     - -3,651
     - -70.4 (FF)
     - 682
     - -
     - -
   * - bank-grt-9b
     - l2s_bank
     - port pads, output registers missed
     - -108.0
     - -3,043
     - -44.8 (FF)
     - 732
     - -
     - -
   * - bank-grt-9c
     - l2s_bank
     - pads, new branch buffers at run middles
     - -66.3
     - -1,566
     - -78.6 (FF)
     - 595
     - -
     - -
   * - bank-pass9
     - l2s_bank
     - bank-grt-9d through route, ECO, final, gds and views (8 router markers after the route, 42 after the ECO)
     - -32.0
     - -508
     - +0.7 (FF)
     - 494
     - -
     - 20,037 / 30,030
   * - bank-signoff-12
     - l2s_bank
     - slack, clocks and electrical of the sign-off on bank-pass9: PARTIAL
     - -32.3
     - -
     - passes
     - -
     - not run
     - -
   * - probe-10
     - l2s_tag
     - hold at one read-address pin of tag-9d's final layout in four STA sessions (one or two corners, constraints before or after the parasitics): -1.1, -0.3, +4.0 and -4.9 ps at FF
     - -
     - -
     - -1.1 (FF, as sign-off)
     - -
     - -
     - -
   * - tag-eco-10a
     - l2s_tag
     - tag-9c's route, ECO with the budgets' reference offset taken off port paths; both routes end with no violation
     - -1.2
     - -
     - -3.6 (FF, routed step's own reading)
     - -
     - 0
     - 14,900 / -
   * - tag-signoff-18
     - l2s_tag
     - whole sign-off of tag-eco-10a: SIGNOFF OPEN, 27 passed (slack only)
     - +3.3
     - 0
     - -0.2 (FF, 1 endpoint)
     - -
     - pass
     - -
   * - tag-eco-10b
     - l2s_tag
     - as tag-eco-10a with three routed rounds; stopped in the third by RSZ-0074 in slew repair
     - -
     - -
     - -
     - -
     - 0
     - -
   * - tag-eco-10c
     - l2s_tag
     - as tag-eco-10b, slew repair in the first round only: 13, 1 and 0 cells in the rounds
     - +3.3
     - 0
     - +5.0 (FF, own reading)
     - -
     - 0
     - -
   * - tag-signoff-19
     - l2s_tag
     - whole sign-off of tag-eco-10c: SIGNOFF FAIL, 24 passed; timing met, routing, DRC and LVS failed on the router's patches dropped by the last extraction
     - +3.3
     - 0
     - +4.4 (FF)
     - -
     - 2,176 corner-spacing markers
     - -
   * - top-cts-10
     - brant_l2s
     - top-9a's placement, slew repair after the restitch in the tree stage's session: crashed in repair_design
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-grt-10a
     - brant_l2s
     - top-9a's tree, slew repair and chain-head cells before the global route, release-2's partitions
     - -68.7
     - -4,988
     - -9.1 (SS), -6.7 (FF)
     - 0
     - -
     - 29,533 / 65,130
   * - release-3
     - all
     - make -j2 signoff THREADS=6 from a clean clone of 0229fc6: tag SIGNOFF OPEN (27 passed), bank SIGNOFF FAIL (21 passed); top stopped by hand in placement
     - tag +4.6, bank -32.6
     - -
     - tag -1.1 (FF), bank -9.5 (FF)
     - bank 575
     - bank 1 marker
     - tag 14,900 / -, bank 20,077 / -
   * - record-bank-3
     - l2s_bank
     - --only slack --record on release-3's bank: setup and hold renewed in runs/signoff.csv
     - -32.6
     - -
     - -9.5 (FF)
     - -
     - -
     - -
   * - top-10b
     - brant_l2s
     - RTL to global route with this pass's scripts on release-3's partitions; detailed route stopped in its third iteration (13,928 violations after the second)
     - -55.2
     - -6,713
     - -7.8 (SS), -7.6 (FF)
     - 0
     - -
     - 29,533 / 65,462
   * - bank-grt-10a
     - l2s_bank
     - M3 straps with sparse stacks and placement padding; stopped in the tree stage, logic placed in the channels
     - -
     - -
     - -
     - -
     - -
     - -
   * - bank-grt-10b
     - l2s_bank
     - as bank-grt-10a with the channels blocked in the floorplan; failed at legal placement (end caps and taps out of their rows)
     - -
     - -
     - -
     - -
     - -
     - -
   * - bank-grt-10c
     - l2s_bank
     - channels blocked in global placement only, read gates' column left open; stopped in the tree stage
     - -
     - -
     - -
     - -
     - -
     - -
   * - bank-grt-10d
     - l2s_bank
     - every bank fix of the pass, to global route
     - -168.9
     - -1,522
     - -48.4 (FF)
     - 203
     - -
     - 20,037 / 29,025
   * - bank-pass10
     - l2s_bank
     - bank-grt-10d through route, ECO, final, gds and views; 0 markers after the route (7 iterations) and after both ECO routes
     - -25.8
     - -32.2
     - +0.6 (FF)
     - 203
     - 0
     - 20,037 / 30,102
   * - bank-signoff-13
     - l2s_bank
     - placement, grid, routing, ir, drc, lvs, slack, clocks and electrical of the sign-off on bank-pass10: only setup misses
     - -27.1
     - -45.3
     - pass
     - -
     - pass (48 of 240 windows)
     - -
   * - tag-eco-10d
     - l2s_tag
     - as tag-eco-10c, database written before each round's extraction; the same cells, no violation after either route
     - +3.3
     - 0
     - +5.0 (FF, own reading)
     - -
     - 0
     - 14,900 / -
   * - tag-signoff-20
     - l2s_tag
     - whole sign-off of tag-eco-10d: SIGNOFF PASS, 28 passed
     - +3.3
     - 0
     - +4.4 (FF)
     - -
     - pass
     - 14,900 / -
   * - bank-signoff-14
     - l2s_bank
     - whole sign-off of bank-pass10: SIGNOFF OPEN, 27 passed, slack open (setup only)
     - -27.1
     - -45.3
     - +0.6 (FF)
     - -
     - pass
     - 20,065 / -

Records:

* `First synthesis <synthesis_first.rst>`_: cells per level, ``QUEUE_DEPTH``
  and the scan chain count.
* `Placement <placement.rst>`_: place-1 to place-3.
* `Bank clock tree and global route <bank_route.rst>`_: cts-1 and grt-1 to
  grt-4.
* `First full pass <first_pass.rst>`_: pass-1 of every level, the partitions'
  sign-off runs and the top's global route.
* `Second pass <second_pass.rst>`_: the top's clock tree with restitched
  chains (top-cts-2), its global route (top-grt-2) and the cause of its M6
  overflow, and the partitions rebuilt with restitched chains (bank-signoff-3
  and -4, tag-signoff-4 and -5).
* `Third pass <third_pass.rst>`_: the top's spine and west strip (top-fp-30,
  -40 and -56, top-pass3), its detailed route, GDS and first sign-off run
  (top-signoff-1), and the first flat timing of the slice (flat-1).
* ``signoff.csv``: each level's main figures, written by ``signoff run
  --record``, last in bank-signoff-6, tag-signoff-7 and top-signoff-3, for
  the sign-off's record check.
* `Fourth pass <fourth_pass.rst>`_: the top's clock and long wires
  (top-grt-4a to -4c, top-pass4), its sign-off (top-signoff-2 and -3), flat-2, the
  tag's constant outputs, the grid, the ECO trial (top-eco-4), and the bank's
  misses studied for the next pass (bank-grt-5d and -5f).
* `Bench and models <bench_closure.rst>`_: the bench on the assembled slice,
  the protocol models, the mutant runs and coverage.
* `Fifth pass, the top's clock <fifth_pass_top_clock.rst>`_: the top's clock
  built as a trunk, hub and taps with local gates and routed first
  (top-clk-5a to -5i).
* `Fifth pass, the top's wires <fifth_pass_top_wires.rst>`_: the grid clear of
  the partitions' pin edges, unread outputs left open, the test pins and the
  nets across the bank columns (top-wire-5a to -5g).
* `Fifth pass, the partitions <fifth_pass_partitions.rst>`_: the partitions
  inside their die goals, their clock and scan changes, bank-pass5 and
  tag-pass5, and their sign-off (bank-signoff-7, tag-signoff-8).
* `Sixth pass, the partitions <sixth_pass_partitions.rst>`_: the bank's pin
  edge, its channel-net drivers and its ECO, the tag's tap buffers taken out,
  bank-pass6 and tag-pass6 and their sign-off (bank-signoff-8 and -9,
  tag-signoff-9 and -10).
* `Sixth pass, the top <sixth_pass_top.rst>`_: the top on the fifth pass's
  partition views at global route (top-grt-6a to -6h), and on the sixth
  pass's (top-grt-6i).
* `Sixth pass, hand-off <sixth_pass_hand_off.rst>`_: the slice's stream
  without repeated shapes (gds-repeats-1) and the release target's order.
* `Seventh pass, the partitions <seventh_pass_partitions.rst>`_: the bank's
  clock leaves, its read gates' channel nets, quarter 2's markers, the
  ``cmd_data`` timing and the tag's hold, bank-pass7 and tag-pass7 and their
  sign-off (bank-signoff-10, tag-signoff-11).
* `Seventh pass, the top <seventh_pass_top.rst>`_: the channels north of the
  spine, the response path and S2's change, the tree's balancing, S1's
  command bus (top-grt-7a to -7h), and top-grt-7e through the detailed route
  (top-route-7e, top-signoff-4p).
* `Eighth pass <eighth_pass.rst>`_: the top's critical nets weighing layer
  resistance (top-grt-8a to -8c, top-route-8c), and the ECO's hold mended on
  its own routed wires (tag-eco-8a and -8b, tag-signoff-12 to -14, bank-eco-8b,
  bank-signoff-11).
* `Ninth pass <ninth_pass.rst>`_: the top's grid at the pin edges (ir-9b), a
  tie cell for each constant output (tag-9, -9c, -9d, tag-signoff-15 to -17,
  lvs-9e), a link-up register for each link (function-9), and the top on
  release-2's partitions (top-9a, top-signoff-9a, top-9b).
* `Ninth pass, the bank <ninth_pass_bank.rst>`_: the channel mouths' stacks,
  the input registers' clock, port pads, channel-buffer feeds and the ECO on
  its routed wires (bank-grt-9a to -9d, bank-pass9, bank-signoff-12).
* `Tenth pass <tenth_pass.rst>`_: the ECO's port paths read as sign-off reads
  them (probe-10, tag-eco-10a to -10d, tag-signoff-18 to -20), routed ECO
  rounds, and the top's slew and chain heads before its global route
  (top-cts-10, top-grt-10a, top-10b).
* `Tenth pass, the bank <tenth_pass_bank.rst>`_: the strip's supply stacks
  and row density, the channels blocked in global placement (bank-grt-10a to
  -10d, bank-pass10, bank-signoff-13 and -14).
* `Release runs <release_runs.rst>`_: release-1 to release-3, with flat-3,
  layout-targets-6, views-4, record-top-2 and record-bank-3.
