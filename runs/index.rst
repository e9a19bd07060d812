Runs
====

One row per run that reached a stage worth recording. WNS, TNS and hold are
at SS in func mode with 5% OCV and 27 ps uncertainty, in ps; hold before the
clock tree is with ideal clocks and means little. Overflow is global
placement's final density overflow, or the global router's, as marked. Area
is the standard-cell area in um2. Each run has a record below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - T1
     - dsg_tile
     - 06549f9
     - detailed placement
     - -15.7
     - -15.7
     - -12.1
     - 0.099 (placement)
     - not routed
     - 5,110
   * - P1
     - dsg_top
     - d952818
     - detailed placement, scratch tile views
     - 0.0 (+30.5)
     - 0.0
     - -11.8
     - 0.100 (placement)
     - not routed
     - about 2,270
   * - F1
     - dsg_top
     - 45a8bb4
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - F2
     - dsg_top
     - after 45a8bb4
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - T2
     - dsg_tile
     - a626a06
     - sign-off (run 5)
     - +32.9
     - 0.0
     - +7.5 (FF)
     - 0 (global route)
     - 0
     - 4,020
   * - T3
     - dsg_tile
     - 63ab130
     - sign-off, SIGNOFF PASS
     - +32.9
     - 0.0
     - +7.5 (FF)
     - 0 (global route)
     - 0
     - 4,020
   * - P2
     - dsg_top
     - 79758f8
     - sign-off
     - +93.3
     - 0.0
     - +7.5 (FF)
     - 57 edges (global route, derated)
     - 0
     - 2,661
   * - B1
     - dsg_top
     - 66a1ec3
     - clock tree to GDS on the placement of P2, flat timing
     - +29.8 (flat)
     - 0.0
     - +5.4 (flat, FF)
     - not read
     - not run
     - n/a
   * - F3
     - both
     - bf7b0d4
     - bench, mutants, assertion runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R1
     - dsg_tile
     - 3796bba
     - sign-off, record failed (figures moved)
     - +28.6
     - 0.0
     - +7.5 (FF)
     - not read
     - 0
     - 4,052
   * - R1
     - dsg_top
     - 3796bba
     - sign-off, levels failed (the tile's verdict); flat timing 5 ports over
     - +88.1
     - 0.0
     - +9.5 (FF)
     - not read
     - 0
     - 2,629
   * - R2
     - dsg_tile
     - 2a28bd3
     - sign-off, SIGNOFF PASS
     - +38.6
     - 0.0
     - +8.1 (FF)
     - not read
     - 0
     - 4,062
   * - R2
     - dsg_top
     - 2a28bd3 without 991dcdf
     - sign-off, SIGNOFF PASS; flat timing 2 ports over
     - +83.2
     - 0.0
     - +4.0 (FF)
     - not read
     - 0
     - 2,585
   * - R3
     - dsg_top
     - 2a28bd3
     - sign-off, SIGNOFF PASS; flat timing 15 ports over
     - +64.2
     - 0.0
     - +6.8 (FF)
     - not read
     - 0
     - 2,611
   * - R4
     - dsg_top
     - 31adb0e
     - sign-off, SIGNOFF PASS; flat timing passes
     - +70.3
     - 0.0
     - +5.9 (FF)
     - not read
     - 0
     - 2,584
   * - REL0
     - both
     - 87a8481
     - release run from an empty build: tile SIGNOFF PASS, top stopped (tile's TT view missing)
     - +38.6 (tile)
     - 0.0
     - +8.1 (tile, FF)
     - not read
     - 0 (tile)
     - 4,062 (tile)
   * - REL1
     - dsg_tile
     - d6948f9
     - release 1.0: SIGNOFF PASS with --release
     - +38.6
     - 0.0
     - +8.1 (FF)
     - not read
     - 0
     - 4,062
   * - REL1
     - dsg_top
     - d6948f9
     - release 1.0: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +70.3
     - 0.0
     - +5.9 (FF)
     - not read
     - 0
     - 2,584
   * - H7
     - dsg_tile
     - 0bb002c
     - sign-off with --record, SIGNOFF PASS; 364 hold buffers
     - +41.3
     - 0.0
     - +9.1 (FF)
     - not read
     - 0
     - 3,965
   * - H7
     - dsg_top
     - 0bb002c
     - sign-off with --record, SIGNOFF PASS; setup under the 1.0 floor; 668 hold buffers
     - +63.0
     - 0.0
     - +6.1 (FF)
     - not read
     - 0
     - 2,378
   * - H9
     - dsg_top
     - d0638c0
     - sign-off with --record, SIGNOFF PASS; hold under the 1.0 floor; 433 hold buffers
     - +86.0
     - 0.0
     - +4.3 (FF)
     - not read
     - 0
     - 2,377
   * - H10
     - dsg_top
     - d0638c0, routed hold margin 10 ps
     - sign-off with --record, SIGNOFF PASS; flat timing 4 ports over (early side)
     - +88.9
     - 0.0
     - +7.1 (FF)
     - not read
     - 0
     - 2,379
   * - H11
     - dsg_top
     - c8a0b59
     - sign-off with --record, SIGNOFF PASS; own checks pass; 469 hold buffers
     - +76.0
     - 0.0
     - +7.4 (FF)
     - not read
     - 0
     - 2,388
   * - REL2
     - dsg_tile
     - 66104be
     - release 1.1: SIGNOFF PASS with --release
     - +41.3
     - 0.0
     - +9.1 (FF)
     - not read
     - 0
     - 3,965
   * - REL2
     - dsg_top
     - 66104be
     - release 1.1: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +76.0
     - 0.0
     - +7.4 (FF)
     - not read
     - 0
     - 2,388
   * - S1
     - dsg_tile
     - trial on f027152
     - sign-off, spares: SIGNOFF PASS
     - +48.6
     - 0.0
     - +4.1 (FF)
     - not read
     - 0
     - 4,043
   * - S2
     - dsg_tile
     - trial on f027152
     - sign-off, memory clock feeds: record check only failed
     - +54.9
     - 0.0
     - +4.7 (FF)
     - not read
     - 0
     - 4,072
   * - S4
     - dsg_tile
     - trial on 41a7b2a
     - sign-off: slew on scan_en failed
     - +47.2
     - 0.0
     - +9.4 (FF)
     - not read
     - 0
     - 4,040
   * - S4
     - dsg_top
     - trial on 41a7b2a
     - routed, tile trim, flat timing passed
     - +45.1 (flat)
     - 0.0
     - +8.0 (flat, FF)
     - not read
     - 0
     - not read
   * - S5
     - dsg_tile
     - trial on 5c8a06d
     - sign-off: record check only failed
     - +43.8
     - 0.0
     - +10.4 (FF)
     - not read
     - 0
     - 4,047
   * - S6
     - dsg_tile
     - trial on 8184cc2
     - routed, spares after the tree
     - +51.2 (flow)
     - 0.0
     - +11.1 (flow)
     - not read
     - 0
     - not read
   * - REC3
     - dsg_tile
     - 8184cc2
     - sign-off with --record: PASS, drop 0.53%
     - +58.6
     - 0.0
     - +9.9 (FF)
     - not read
     - 0
     - 4,054
   * - REC4
     - dsg_tile
     - 77f4fff
     - sign-off with --record: SIGNOFF PASS
     - +56.6
     - 0.0
     - +10.5 (FF)
     - not read
     - 0
     - 4,049
   * - REC4
     - dsg_top
     - 46d21c4
     - sign-off with --record: SIGNOFF PASS, own checks pass
     - +80.6
     - 0.0
     - +4.0 (FF)
     - not read
     - 0
     - 2,418
   * - REL3
     - dsg_tile
     - 4f74093
     - release 1.2: SIGNOFF PASS with --release
     - +56.6
     - 0.0
     - +10.5 (FF)
     - not read
     - 0
     - 4,049
   * - REL3
     - dsg_top
     - 4f74093
     - release 1.2: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +80.6
     - 0.0
     - +4.0 (FF)
     - not read
     - 0
     - 2,418
   * - M1
     - dsg_tile
     - 95ca6bd
     - release 1.2 rebuilt (databases byte-identical to REL3), change on the spares, tap trials
     - +124.6 (bank loop, flow's extraction)
     - 0.0
     - +42.7 (FF, new paths)
     - not read
     - 0
     - 4,049
   * - M2
     - dsg_tile
     - 09f92dd
     - sign-off of the changed tile: all but record pass (frozen 4 of 4)
     - +56.6
     - 0.0
     - +10.5 (FF)
     - not read
     - 0
     - 4,049
   * - M2
     - dsg_top
     - 09f92dd
     - sign-off on the changed tile's views: frozen stopped on the start database, levels and record failed with the tile's run still going; frozen-only on the DEF start 18 of 18
     - +80.7
     - 0.0
     - +4.0 (FF)
     - not read
     - 0
     - 2,418
   * - REC5
     - dsg_tile
     - 089412e
     - sign-off with --record: SIGNOFF PASS
     - +56.6
     - 0.0
     - +10.5 (FF)
     - not read
     - 0
     - 4,049
   * - REC5
     - dsg_top
     - 089412e
     - sign-off with --record: SIGNOFF PASS, own checks pass
     - +80.7
     - 0.0
     - +4.0 (FF)
     - not read
     - 0
     - 2,418
   * - REL4
     - dsg_tile
     - 99c8735
     - first release-bar run of 1.3: SIGNOFF PASS with --release (frozen applicable)
     - +56.6
     - 0.0
     - +10.5 (FF)
     - not read
     - 0
     - 4,049
   * - REL4
     - dsg_top
     - 99c8735
     - first release-bar run of 1.3: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +80.7
     - 0.0
     - +4.0 (FF)
     - not read
     - 0
     - 2,418
   * - REL5
     - dsg_tile
     - 4769b89
     - release 1.3: SIGNOFF PASS with --release (frozen applicable)
     - +56.6
     - 0.0
     - +10.5 (FF)
     - not read
     - 0
     - 4,049
   * - REL5
     - dsg_top
     - 4769b89
     - release 1.3: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +80.7
     - 0.0
     - +4.0 (FF)
     - not read
     - 0
     - 2,418
   * - N1
     - dsg_tile
     - ad3172c
     - sign-off: fails record only
     - +56.6
     - 0.0
     - +9.6 (FF)
     - not read
     - 0
     - 4,013
   * - N1
     - dsg_top
     - ad3172c
     - sign-off: fails levels only (tile's record)
     - +92.3
     - 0.0
     - +9.9 (FF)
     - not read
     - 0
     - 2,394
   * - N2
     - dsg_tile
     - ad3172c and the changes of 4de85a5 in part
     - sign-off: fails record only
     - +55.3
     - 0.0
     - +11.1 (FF)
     - not read
     - 0
     - 4,007
   * - N2
     - dsg_top
     - ad3172c and the changes of 4de85a5 in part
     - sign-off: fails electrical (slew) and levels
     - +84.3
     - 0.0
     - +9.4 (FF)
     - not read
     - 0
     - 2,385
   * - N3
     - dsg_top
     - 2e40a9d
     - routed, flow's reports only: slew misses
     - +58.3 (flow)
     - n/a
     - +10.1 (flow, FF)
     - not read
     - not read
     - not read
   * - N4
     - dsg_top
     - 82f5be8
     - routed, flow's reports only: slew misses
     - -48 (flow)
     - n/a
     - +10.2 (flow, FF)
     - not read
     - not read
     - not read
   * - N5
     - dsg_top
     - 1798f17
     - routed, flow's reports only: one slew miss (map SRAM gate, 326 ps)
     - +83.2 (flow)
     - 0.0
     - +10.5 (flow, FF)
     - not read
     - not read
     - not read
   * - REC6
     - dsg_tile
     - a992ef0
     - record run: SIGNOFF PASS, figures written
     - +63.3
     - 0.0
     - +11.1 (FF)
     - not read
     - 0
     - 4,006
   * - REC6
     - dsg_top
     - a992ef0
     - record run: SIGNOFF PASS; own checks stop at a damage test's wording; flat hold +6.7
     - +97.2
     - 0.0
     - +10.2 (FF)
     - not read
     - 0
     - 2,369
   * - N6
     - dsg_top
     - 59fa627 (first form)
     - routed, flow's reports only: ring inputs padded, round's report misses them
     - +90.6 (flow)
     - 0.0
     - +11.5 (flow, FF)
     - not read
     - not read
     - not read
   * - REC7
     - dsg_top
     - 59fa627
     - record run: SIGNOFF PASS, own checks pass, flat hold +10.2
     - +97.2
     - 0.0
     - +10.2 (FF)
     - not read
     - 0
     - 2,369
   * - REL6
     - dsg_tile
     - c5c8164
     - first release run: SIGNOFF PASS with --release
     - +63.3
     - 0.0
     - +11.1 (FF)
     - not read
     - 0
     - 4,006
   * - REL6
     - dsg_top
     - c5c8164
     - first release run: SIGNOFF FAIL, 17 checks found no typical view of the tile (not built on a clean checkout)
     - not read
     - not read
     - not read
     - not read
     - 0
     - 2,369
   * - REL7
     - dsg_tile
     - f7a1814
     - release 1.4: SIGNOFF PASS with --release
     - +63.3
     - 0.0
     - +11.1 (FF)
     - not read
     - 0
     - 4,006
   * - REL7
     - dsg_top
     - f7a1814
     - release 1.4: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +97.2
     - 0.0
     - +10.2 (FF)
     - not read
     - 0
     - 2,369
   * - G1
     - dsg_tile
     - a366e58
     - sign-off timing and clocks at 800 ps
     - +19.3
     - 0.0
     - +9.0 (FF)
     - not read
     - not read
     - 4,056
   * - G2
     - dsg_tile
     - e9c09e9 (budgets) with c0e2bfc's margin
     - sign-off timing and clocks
     - +12.9
     - 0.0
     - +11.1 (FF)
     - not read
     - not read
     - 4,096
   * - G3
     - dsg_tile
     - e9c09e9 with tile_id at 40 ps
     - sign-off timing and clocks
     - +42.2
     - 0.0
     - +10.6 (FF)
     - not read
     - not read
     - not read
   * - G4
     - dsg_tile
     - c0e2bfc
     - sign-off timing and clocks
     - +41.9
     - 0.0
     - +11.1 (FF)
     - not read
     - not read
     - 4,076
   * - G6
     - dsg_top
     - c0e2bfc
     - sign-off timing and clocks, flat timing
     - +28.1
     - 0.0
     - +11.0 (FF)
     - not read
     - not read
     - not read
   * - G7
     - dsg_tile
     - ffa6f13
     - sign-off timing and clocks
     - +41.7
     - 0.0
     - +10.4 (FF)
     - not read
     - not read
     - 4,077
   * - G7
     - dsg_top
     - ffa6f13
     - sign-off timing and clocks, flat timing
     - +25.3
     - 0.0
     - +9.6 (FF)
     - not read
     - not read
     - not read
   * - G8
     - dsg_tile
     - 3d83a2f
     - sign-off timing and clocks
     - +42.0
     - 0.0
     - +10.5 (FF)
     - not read
     - not read
     - 4,076
   * - G8
     - dsg_top
     - 3d83a2f
     - sign-off timing and clocks, flat timing
     - +28.1
     - 0.0
     - +11.6 (FF)
     - not read
     - not read
     - not read
   * - G9
     - dsg_tile
     - ce0c8cf
     - sign-off timing and clocks
     - +42.3
     - 0.0
     - +11.1 (FF)
     - not read
     - not read
     - not read
   * - G9
     - dsg_top
     - ce0c8cf
     - sign-off timing and clocks, flat timing
     - +26.1
     - 0.0
     - +12.1 (FF)
     - not read
     - not read
     - not read
   * - G10
     - dsg_tile
     - 91f4582
     - sign-off timing and clocks
     - +39.8
     - 0.0
     - +10.3 (FF)
     - not read
     - not read
     - 4,126
   * - G10
     - dsg_top
     - 91f4582
     - sign-off timing and clocks, flat timing
     - +24.9
     - 0.0
     - +10.8 (FF)
     - not read
     - not read
     - 2,406
   * - REC8
     - dsg_tile
     - 2b3ddab
     - record run: SIGNOFF PASS (record written)
     - +39.8
     - 0.0
     - +10.3 (FF)
     - not read
     - 0
     - 4,126
   * - REC8
     - dsg_top
     - 2b3ddab
     - record run: SIGNOFF PASS, own checks pass, flat hold +11.1
     - +24.9
     - 0.0
     - +10.8 (FF)
     - not read
     - 0
     - 2,406
   * - REL8
     - dsg_tile
     - 8d6a577
     - release 2.0: SIGNOFF PASS with --release
     - +39.8
     - 0.0
     - +10.3 (FF)
     - not read
     - 0
     - 4,126
   * - REL8
     - dsg_top
     - 8d6a577
     - release 2.0: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +24.9
     - 0.0
     - +10.8 (FF)
     - not read
     - 0
     - 2,406
   * - REL9
     - dsg_tile
     - 4475a86
     - release 2.0 repeated on a new machine: SIGNOFF PASS with --release, digest equal to the record
     - +39.8
     - 0.0
     - +10.3 (FF)
     - not read
     - 0
     - 4,126
   * - REL9
     - dsg_top
     - 4475a86
     - release 2.0 repeated on a new machine: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +24.9
     - 0.0
     - +10.8 (FF)
     - not read
     - 0
     - 2,406
   * - K1
     - dsg_tile
     - 164fa62
     - sign-off timing and clocks: skew 23.5, port skew 11.2 ps
     - +39.7
     - 0.0
     - +10.4 (FF)
     - not read
     - not read
     - 4,104
   * - K1
     - dsg_top
     - 164fa62
     - sign-off timing and clocks on K1's tile
     - +25.8
     - 0.0
     - +12.1 (FF)
     - not read
     - not read
     - 2,413
   * - K2
     - dsg_tile
     - 164fa62 with tree skew limit 15 ps
     - sign-off timing and clocks: skew 20.5, port skew 9.5 ps
     - +30.9
     - 0.0
     - +11.3 (FF)
     - not read
     - not read
     - 4,119
   * - K3
     - dsg_tile
     - 6334a50 with tree skew limit 10 ps
     - sign-off timing and clocks: K2's tree
     - +30.9
     - 0.0
     - +11.3 (FF)
     - not read
     - not read
     - 4,119
   * - K4
     - dsg_tile
     - 6334a50 with limit 15 ps, clusters of 12
     - sign-off timing and clocks: skew 16.3, port skew 6.1 ps
     - +52.1
     - 0.0
     - +11.1 (FF)
     - not read
     - not read
     - 4,149
   * - K5
     - dsg_tile
     - 6334a50 with limit 15 ps, clusters of 16 within 20 um
     - sign-off timing and clocks: skew 18.2, port skew 11.0 ps
     - +38.3
     - 0.0
     - +11.2 (FF)
     - not read
     - not read
     - 4,124
   * - K6
     - dsg_tile
     - e565552 with limit 15 ps, clusters of 8
     - sign-off timing and clocks: skew 21.6, port skew 9.6 ps
     - +55.8
     - 0.0
     - +11.1 (FF)
     - not read
     - not read
     - 4,149
   * - K7
     - dsg_tile
     - 5e80135
     - sign-off timing and clocks: skew 15.9, port skew 4.7 ps
     - +37.0
     - 0.0
     - +11.1 (FF)
     - not read
     - not read
     - 4,142
   * - K8
     - dsg_top
     - 5e80135
     - sign-off timing and clocks on K7's tile: skew 33.4 ps
     - +22.3
     - 0.0
     - +11.8 (FF)
     - not read
     - not read
     - 2,404
   * - K9
     - dsg_top
     - 4cf6e13
     - sign-off timing and clocks, flat timing: skew 28.0, port skew 11.3 ps
     - +20.5
     - 0.0
     - +12.2 (FF)
     - not read
     - not read
     - 2,406
   * - REC9
     - dsg_tile
     - 6af9e0e
     - record run: SIGNOFF PASS (record written)
     - +37.0
     - 0.0
     - +11.1 (FF)
     - not read
     - 0
     - 4,142
   * - REC9
     - dsg_top
     - 6af9e0e
     - record run: SIGNOFF PASS, own checks pass, flat hold +11.1
     - +20.5
     - 0.0
     - +12.2 (FF)
     - not read
     - 0
     - 2,406
   * - REL10
     - dsg_tile
     - 4adc549
     - release 2.1: SIGNOFF PASS with --release
     - +37.0
     - 0.0
     - +11.1 (FF)
     - not read
     - 0
     - 4,142
   * - REL10
     - dsg_top
     - 4adc549
     - release 2.1: SIGNOFF PASS with --release, own checks pass, hand-off built
     - +20.5
     - 0.0
     - +12.2 (FF)
     - not read
     - 0
     - 2,406

Records
-------

.. toctree::

   t1_tile_placement
   p1_top_placement
   f1_function
   f2_mutants
   t2_tile_signoff
   p2_top_signoff
   freeze
   b1_tile_budgets
   f3_function
   r1_layout
   release_1_0
   a1_release_1_0_breakdown
   h1_hold_power
   release_1_1
   s1_spares_balance
   release_1_2
   c1_release_1_2_causes
   m1_saturation_flag
   release_1_3
   n1_release_1_4_layout
   release_1_4
   g1_speed_grade
   release_2_0
   f4_mutant_survivors
   k1_release_2_1_layout
   release_2_1
