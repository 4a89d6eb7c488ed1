Runs
====

One row for each run that decided something. Slack is at SS with the func constraints; "ideal"
means before the clock tree. Area is standard-cell area. The records beside this table give
the paths, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01 synthesis, 32 tags
     - 659eddd + units in progress
     - synthesis
     - +6 (estimate); -108.8 ideal
     - -19,410 ideal
     - not run
     - not run
     - not run
     - 61,258
     - 8,747.9
   * - r01 synthesis, 16 tags
     - same
     - synthesis
     - +7 (estimate); -111.7 ideal
     - -45,427 ideal
     - not run
     - not run
     - not run
     - 58,378
     - 8,410.9
   * - r02 first placement
     - same, 32 tags
     - detailed placement
     - +30.8 ideal
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 66,378 placed
     - 9,882 after scan swap
   * - r03 first route
     - 162533e, 16 tags
     - routed, GDS, views
     - +104.7 extracted (sign-off: +112)
     - 0
     - +10.3 at FF (sign-off: +11.9)
     - 0
     - 0 router; 383 deck markers (grid vias)
     - 5,234 hold buffers among the placed cells
     - hold buffers 3.1% of cell area
   * - r04 full1, whole sign-off
     - ceb838a, flow 5d59495
     - sign-off
     - +179 (sign-off)
     - 0
     - +7.7 at FF
     - 0
     - 0 router; 412 deck markers (grid vias)
     - 59,733 synthesized, 70,613 placed
     - 10,575
   * - r05 layer RC
     - same layout
     - RC fit and check
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - r06 full2, whole sign-off
     - ceb838a, flow of r06
     - sign-off, OPEN (sdc only)
     - +233 (sign-off)
     - 0
     - +10.2 at FF
     - 0
     - 0
     - 59,733 synthesized, 70,419 placed
     - 10,572
   * - r07 trials t1 to t4, layer RC causes
     - ceb838a, flow towards d1ec593
     - routed, GDS (t3: routed with 21 router violations)
     - +200.7 (t1), +189.4 (t2), +189.8 (t4), flow's extracted figure
     - 0
     - +3.9 (t1), -1.5 then +12.6 after repair (t2), +10.7 (t4) at FF
     - 0
     - 0 router (t1, t2, t4)
     - about 69,700 placed
     - about 10,540
   * - r07 clean run of d1ec593 with the t1 table
     - ceb838a, flow 5c96d56
     - sign-off, FAIL on record only (figures moved from r06)
     - +187.1 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 59,733 synthesized, 69,689 placed
     - 10,542
   * - r08 clean run, ``make signoff``
     - ceb838a, flow 49b2357
     - sign-off, PASS; every own check passes
     - +197.5 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 59,733 synthesized, 69,561 placed
     - 10,531
   * - r09 release run
     - ceb838a, flow 49b2357 (r08's build)
     - sign-off ``--release``, PASS
     - +197.5 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 59,733 synthesized, 69,561 placed
     - 10,531
   * - sdc_new, ``--only sdc``
     - ceb838a, r06's layout
     - the ``sdc`` check under the limits with functional-mode port entries
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - h1_mut, ``--only bench,coverage,mutants``
     - ceb838a, bench of 61e6329
     - bench, coverage and mutants with the twelve runs; 30 of 30 and 20 of 20 caught
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - drc_seed2 to drc_seed4, ``--only drc --seed``
     - r08's build
     - three more draws of 96 DRC windows; each passes
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - not judged
   * - r10 rebuild of the release commit, ``make signoff``
     - ceb838a, flow of f58eed8
     - sign-off, PASS, record within 2% of r08; every own check passes
     - +197.5 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 59,733 synthesized, 69,561 placed
     - 10,531
   * - r11 release run on r10's build
     - ceb838a, flow of f58eed8
     - sign-off ``--release``, PASS
     - +197.5 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 59,733 synthesized, 69,561 placed
     - 10,531
   * - sp1 first build with spare cells (record r12)
     - ceb838a, flow of 6e0545f
     - sign-off without function and decks (PARTIAL, 19 passed); own checks; scan check
       failed on the spare flip-flops, then mended
     - +238.8 (sign-off)
     - 0
     - +12.7 at FF
     - 0
     - not run
     - 59,733 synthesized, 71,157 placed
     - 10,719
   * - v10 rebuild of release 1.0 for the comparison (record r12)
     - ceb838a, flow of 4c293a2
     - timing and layout checks of sign-off (PARTIAL, 14 passed), equal to r08
     - +197.5 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - not run
     - 69,561 placed
     - 10,531
   * - r12 spare cells, clean ``make signoff --record``
     - ceb838a, flow of 0560a2b
     - sign-off PASS (28, lock compared); ``rc-check`` arrivals missed, other own checks pass
     - +238.8 (sign-off)
     - 0
     - +12.7 at FF
     - 0
     - 0
     - 59,733 synthesized, 71,157 placed
     - 10,719
   * - t5 to t8, layer RC trials (record r12)
     - ceb838a, flow of 0560a2b with one change each
     - finished block and ``rc-check``; none adopted
     - +184.1 to +252.7 (flow)
     - 0
     - +12.4 to +14.1 at FF (flow)
     - 0
     - not run
     - not counted
     - not counted
   * - r14 release 1.1, clean ``make signoff --record``
     - ceb838a, flow of e19a652
     - sign-off PASS (28, lock compared); same DEF and figures as r12; ``rc-check`` arrivals
       missed
     - +238.8 (sign-off)
     - 0
     - +12.7 at FF
     - 0
     - 0
     - 59,733 synthesized, 71,157 placed
     - 10,719
   * - r15 release run on r14's build
     - ceb838a, flow of e19a652
     - sign-off ``--release``, PASS (29), record within 2% of r14
     - +238.8 (sign-off)
     - 0
     - +12.7 at FF
     - 0
     - 0
     - 59,733 synthesized, 71,157 placed
     - 10,719
   * - t9, t10 chain ends and layer RC trials (record r16)
     - ceb838a, flow of 437230e without the end flops' slack condition and the output slew
       limit (t9) and with them (t10)
     - finished block and ``rc-check``; t10 adopted
     - +132.2 (t9), +128.6 (t10) (flow)
     - 0
     - +12.5, +14.1 at FF (flow)
     - 0
     - not run
     - not counted
     - not counted
   * - r16 release 1.2, clean ``make signoff --record``
     - ceb838a, flow of 81bf74e
     - sign-off PASS (28, lock compared); every project step passed, ``rc-check`` included;
       a first run of d82c520 was stopped at gate-level simulation (net names)
     - +141.5 (sign-off)
     - 0
     - +13.5 at FF
     - 0
     - 0
     - 59,733 synthesized, 71,539 placed
     - 10,743
   * - r17 release run on r16's build
     - ceb838a, flow of 81bf74e
     - sign-off ``--release``, PASS (29), record within 2% of r16
     - +141.5 (sign-off)
     - 0
     - +13.5 at FF
     - 0
     - 0
     - 59,733 synthesized, 71,539 placed
     - 10,743
   * - t11 release 1.2's flow at four threads (record r16)
     - ceb838a, flow of 81bf74e
     - finished block; DEF byte for byte equal to r16's
     - +128.6 (flow)
     - 0
     - +14.1 at FF (flow)
     - 0
     - not run
     - 71,539 placed
     - 10,743
   * - r18 release 1.3, clean ``make signoff --record``
     - ceb838a with ``eco/revision2.patch``, flow of 1b9209e
     - 1.2 rebuilt (DEF equal to r16's), metal-only change, sign-off PASS (29, ``frozen``,
       ``equiv``, ``gatesim`` judged); every project step passed
     - +141.5 (sign-off)
     - 0
     - +13.5 at FF
     - 0
     - 0
     - 59,119 synthesized (patched RTL), 71,539 placed, none added
     - 10,743
   * - r19 release run on r18's build
     - ceb838a with ``eco/revision2.patch``, flow of 1b9209e
     - sign-off ``--release``, PASS (30), record within 2% of r18
     - +141.5 (sign-off)
     - 0
     - +13.5 at FF
     - 0
     - 0
     - 71,539 placed
     - 10,743
   * - t12 folded baseline (record r22)
     - 3005821 (revision 2 in the RTL), flow unchanged
     - finished block, sign-off ``power`` alone, idle check
     - +117.0 (flow)
     - 0
     - +12.6 at FF (flow)
     - 0
     - not run
     - 59,733 synthesized
     - not counted
   * - t13, t14 entry clock gates (record r22)
     - first gated RTL (t13), ad4c7ab (t14); flow unchanged
     - finished block, sign-off ``power`` alone (t14), idle check (t13)
     - +172.7 (t13), +149.2 (t14) (flow)
     - 0
     - +10.1, +11.8 at FF (flow)
     - 0
     - not run
     - not counted
     - not counted
   * - c1 to c12 tree trials (record r22)
     - ad4c7ab, t14's placement; tree cells and leaf cluster sizes
     - tree stage alone; 60 sinks a leaf (c10) adopted
     - +6.9 to +129.3 after the tree (flow)
     - 0
     - +15.0 (margin)
     - 0
     - not run
     - not counted
     - not counted
   * - r20 first clean ``make signoff --record`` of release 1.4
     - 814abf8
     - sign-off PASS (28, lock compared, power goal met); ``rc-check`` failed (2 of 200
       arrivals beyond 5%, +8.7% at ``tri_data[433]``), so 1 of 8 steps failed
     - +174.9 (sign-off)
     - 0
     - +12.8 at FF
     - 0
     - 0
     - 59,455 synthesized, 74,867 placed
     - 11,015
   * - r21 release run on r20's build
     - 814abf8, records of dc6c248
     - stopped after 17 minutes (the 17 checks that had ended passed), when r20's layer RC miss called
       for a new release commit; no verdict
     - not run
     - not run
     - not run
     - not run
     - not run
     - as r20
     - as r20
   * - t15 to t17 output-path sizing trials (record r22)
     - 814abf8 with the output-path sizing at 80 (t15), 60 (t16) and 50 ps (t17)
     - routed block and ``rc-check`` (largest arrival +5.41%, +3.80%, +4.98%); t16 adopted
     - +164.5 (t15), +166.9 (t16), +162.9 (t17) (flow)
     - 0
     - +12.9, +13.1, +12.9 at FF (flow)
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - r22 release 1.4, clean ``make signoff --record``
     - 5976c16
     - sign-off PASS (28, lock compared, power goal met, 20.14 mW); every project step
       passed, ``rc-check`` included (largest arrival +3.80%)
     - +170.7 (sign-off)
     - 0
     - +12.9 at FF
     - 0
     - 0
     - 59,455 synthesized, 74,867 placed
     - 11,020
   * - r23 release run on r22's build
     - 5976c16, records of 6059179
     - sign-off ``--release``, PASS (29), record 24 of 24 within 2% of r22
     - +170.7 (sign-off)
     - 0
     - +12.9 at FF
     - 0
     - 0
     - 74,867 placed
     - 11,020
   * - r24 baseline at 1.000 ns (record r27)
     - e9eef57 (release 1.4's design, unchanged flow)
     - routed; tree stage missed its margin (0.0 against 20 ps); 1.4's layout timed by
       sign-off at 1.000 ns: -5.3 ps, 5 endpoints, ``tri_ready``
     - +35.3 (flow)
     - 0
     - +12.2 at FF (flow)
     - 0
     - 0 (router)
     - 61,209 synthesized
     - not counted
   * - t18 to t21 trials (record r27)
     - no hold between the clocks in shift (t18), larger root buffer (t19), synthesis at higher
       effort (t20), synthesis at 1.176 ns (t21)
     - routed; t18 kept (+43.7 ps at the tree stage), t19 to t21 dropped
     - +74.2 (t18), +78.0 (t19), +48.5 (t20), -250.5 (t21) (flow, finished block)
     - not counted
     - +13.1, +11.2, +11.8, +11.5 at FF (flow)
     - 0
     - 0 (router)
     - 61,209, 61,209, 58,314, 59,471 synthesized
     - not counted
   * - r25 and r26 (record r27)
     - 95441f1 (r25), 5824619 (r26)
     - r25: sign-off at 850 MHz failed ``constrained`` (ring chains' scan ports) and
       ``record``; its 1,000 MHz run was killed by the machine's memory without a verdict;
       r26: flow only
     - +74.2 (flow), +254.6 at 850 MHz (sign-off)
     - 0
     - +13.1 at FF
     - 0
     - 0
     - 61,193 synthesized
     - 11,000
   * - r27 release 1.5, clean ``make signoff --record``
     - f6183fb
     - SIGNOFF PASS at 1,000 MHz (28) and 850 MHz (28); 3 of 14 project steps failed
       (starting utilization twice, ``rc-check`` M6), listed in ``tb/pending``
     - +78.6 at 1,000 MHz, +254.6 at 850 MHz (sign-off)
     - 0
     - +12.7 at FF
     - 0
     - 0
     - 61,193 synthesized
     - 11,000
   * - r28, r29 release runs of 1.5 on r27's build
     - f6183fb, records of 669b38f
     - sign-off ``--release`` of ``blm_1000`` (r28) and ``blm`` (r29), PASS (29 each), record
       passed
     - +78.6 and +254.6 (sign-off)
     - 0
     - +12.7 at FF
     - 0
     - 0
     - 61,193 synthesized
     - 11,000
   * - t22 trial (record r30)
     - 6765d03's content (synthesis at high effort, trunk trim, refitted layer table)
     - finished block; floorplan, insertion, layer RC and equivalence checks; chain walk
       fixed after it; sign-off slack check stopped after its reports (no violation)
     - +70.8 (flow)
     - 0
     - +7.9 at FF (flow)
     - 0
     - 0 (router)
     - 58,314 synthesized
     - 10,913
   * - r30 release 1.5, clean ``make signoff --record``
     - 6765d03
     - SIGNOFF PASS at 1,000 MHz (28) and 850 MHz (28); 0 of 14 project steps failed
     - +73.6 at 1,000 MHz, +249.6 at 850 MHz (sign-off)
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 58,298 synthesized
     - 10,913
   * - r31, r32 release runs of 1.5 on r30's build
     - 6765d03, records of 2667928
     - sign-off ``--release`` of ``blm_1000`` (r31) and ``blm`` (r32), PASS (29 each), record
       24 of 24 each
     - +73.6 and +249.6 (sign-off)
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 58,298 synthesized
     - 10,913
   * - first synthesis of ``blm_t32`` (record r33)
     - e364ee5's content, ``BLM_VCACHE_TAGS=32``
     - synthesis, outline frozen (core 237.600 x 190.080 um, 52.03%)
     - +3 (estimate)
     - 0 (estimate)
     - not run
     - not run
     - not run
     - 60,553
     - 10,014 after the scan swap
   * - t23 first pass of ``blm_t32``
     - e364ee5's content
     - GDS; sign-off at 1,000 MHz failed slack (44 of 45), then ended by the out-of-memory killer before its verdict, at 850 MHz FAIL (record only: no row yet)
     - -76.0 (flow, scan ends)
     - not read
     - +12.1 at FF (flow)
     - 0
     - not read
     - 60,553 synthesized
     - not read
   * - t24, t25 trials of ``blm_t32``
     - 0eac1f6 (scan end slack), 1c40260 (hold at global route)
     - finished block; project checks on t25, sign-off at 1,000 MHz on t25 stopped after slack
       (45 of 45) and the checks before it
     - +65.2 (flow)
     - 0
     - +6.3 at FF (flow)
     - 0
     - 0 (router)
     - 60,553 synthesized
     - 11,244
   * - r33 release 1.6, ``blm_t32``, clean ``make signoff --record``
     - 41e2683
     - SIGNOFF PASS at 1,000 MHz (28) and 850 MHz (28); 1 of 14 project steps failed (``rc-check``, one arrival +7.45%)
     - +80.2 at 1,000 MHz, +238.2 at 850 MHz (sign-off)
     - 0
     - +5.7 at FF
     - 0
     - 0
     - 60,537 synthesized
     - 11,244
   * - r34 release 1.6, ``blm``, clean ``make signoff``
     - 41e2683
     - SIGNOFF PASS at 1,000 MHz (29, record included) and 850 MHz (29); 0 of 14 project steps failed
     - +73.6 and +249.6 (sign-off), as r30
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 58,298 synthesized
     - 10,913
   * - r35 to r38 release runs of 1.6
     - 41e2683, records of 545e40f (r35, r36) and 41e2683 (r37, r38)
     - sign-off ``--release`` of ``blm_t32_1000`` (r35), ``blm_t32`` (r36) on r33's build and
       ``blm_1000`` (r37), ``blm`` (r38) on r34's build: PASS (29 each, record 24 of 24);
       the first attempts of r36 and r38 ran out of memory and were run again
     - as r33 and r34
     - 0
     - +5.7 and +8.8 at FF
     - 0
     - 0
     - as r33 and r34
     - as r33 and r34
   * - r39 release 1.6, ``blm_t32``, clean ``make signoff --record``
     - f5bc31d
     - SIGNOFF PASS at 1,000 MHz (28) and 850 MHz (28); 0 of 14 project steps failed
       (``rc-check`` largest arrival +3.71%)
     - +78.4 at 1,000 MHz, +239.2 at 850 MHz (sign-off)
     - 0
     - +5.3 at FF
     - 0
     - 0
     - 60,537 synthesized
     - 11,249
   * - r40 release 1.6, ``blm``, clean ``make signoff``
     - f5bc31d
     - SIGNOFF PASS at 1,000 MHz (29, record included) and 850 MHz (29); 0 of 14 project steps
       failed; every figure equal to r34's
     - +73.6 and +249.6 (sign-off), as r30
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 58,298 synthesized
     - 10,913
   * - r41 to r44 release runs of 1.6
     - f5bc31d, records of d96509e
     - sign-off ``--release`` of ``blm_t32_1000`` (r41), ``blm_t32`` (r42) on r39's build and
       ``blm_1000`` (r43), ``blm`` (r44) on r40's build: PASS (29 each, record 24 of 24)
     - as r39 and r40
     - 0
     - +5.3 and +8.8 at FF
     - 0
     - 0
     - as r39 and r40
     - as r39 and r40
   * - r45 ``blm``, r46 ``blm_t32``, clean ``make signoff --record`` (record r49)
     - 3712367
     - GDS; sign-off at 1,000 MHz passed every check but ``crossings`` (1,764 unlisted crossings
       from ``rst_core_n``); stopped before the 850 MHz sign-off
     - +67.8 and +68.8 (flow, finished block)
     - 0
     - +4.8 and +9.4 (flow)
     - 0
     - 0
     - not kept
     - not kept
   * - t27 trial of ``blm`` (record r49)
     - c2fd4ca
     - finished block at four threads; sign-off ``crossings`` (7 of 7) and ``structure`` passed
     - +65.5 (flow)
     - 0
     - +8.8 (flow)
     - 0
     - 0 (router)
     - 56,990 synthesized
     - not read
   * - r49 ``blm``, r50 ``blm_t32``, clean ``make signoff --record`` (record r49)
     - c2fd4ca
     - SIGNOFF PASS at 1,000 MHz (28) and 850 MHz (28) for both; 1 of 15 project steps failed
       in each (``gate-mutants``: the gate check's own runs of the core and both-reset sweeps)
     - +75.4 and +50.3 at 1,000 MHz, +251.4 and +226.3 at 850 MHz (sign-off)
     - 0
     - +8.2 and +9.6 at FF
     - 0
     - 0
     - 56,990 and 60,652 synthesized
     - 10,902 and 11,275
   * - r51 release 1.7, ``blm``, clean ``make signoff``
     - a643225
     - SIGNOFF PASS at 1,000 MHz (29, record included) and 850 MHz (29); 0 of 15 project steps
       failed; every figure equal to r49's
     - +75.4 and +251.4 (sign-off)
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 56,990 synthesized
     - 10,902
   * - r52 release 1.7, ``blm_t32``, clean ``make signoff``
     - a643225
     - SIGNOFF PASS at 1,000 MHz (29, record included) and 850 MHz (29); 0 of 15 project steps
       failed; every figure equal to r50's
     - +50.3 and +226.3 (sign-off)
     - 0
     - +9.6 at FF
     - 0
     - 0
     - 60,652 synthesized
     - 11,275
   * - r53 to r56 release runs of 1.7
     - a643225
     - sign-off ``--release`` of ``blm_t32_1000`` (r53), ``blm_t32`` (r54) on r52's build and
       ``blm_1000`` (r55), ``blm`` (r56) on r51's build: PASS (29 each, record 24 of 24)
     - as r51 and r52
     - 0
     - +8.2 and +9.6 at FF
     - 0
     - 0
     - as r51 and r52
     - as r51 and r52
