Runs
====

One row per run that decided something. Timing is setup at the slow corner in mode
``func``. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - eb4d401
     - synthesis, S = 4 to 8
     - -
     - -
     - -
     - -
     - -
     - 680,404 at S = 4
     - r01_size.rst
   * - R02
     - 0fec512
     - detailed placement
     - +0.655
     - 0
     - not judged
     - 0.194 (placement)
     - -
     - 911,422
     - r02_place.rst
   * - R03
     - 96af9ec
     - clock tree (trial a2)
     - +0.048 (flow SDC)
     - 0
     - +0.030
     - see record
     - -
     - -
     - r03_clock_tree.rst
   * - R04
     - 0fec512
     - clock tree (trial a1), logic checks
     - -
     - -
     - -
     - -
     - -
     - -
     - r04_rtl_check.rst
   * - R05 (A2)
     - ab22661
     - GDS, sign-off without bench
     - -0.037 (sign-off)
     - -0.037
     - -0.619 (shift, slow)
     - 0
     - 2 (density)
     - 986,903
     - r05_a2_full_pass.rst
   * - R06
     - 53a84c8
     - global route, stopped
     - -
     - -
     - -
     - 27 cells at round 70
     - -
     - -
     - r06_outline.rst
   * - R07
     - 9b4ad02
     - global route, stopped
     - -
     - -
     - -
     - 48 cells at round 50
     - -
     - -
     - r07_slew_margin.rst
   * - R08
     - 9cd400b, ECO cd8f441
     - GDS after the ECO round, sign-off in both modes, own checks
     - -0.136 (sign-off)
     - -0.136
     - -0.050 (fast)
     - 0
     - 0
     - 992,649
     - r08_release.rst
   * - R09
     - 14a6e46
     - GDS after the ECO round, sign-off in both modes, own checks, views
     - -0.136 (sign-off)
     - -0.136
     - -0.050 (fast)
     - 0
     - 0
     - 992,649
     - r09_release.rst
   * - R10
     - d5533d9 + grid
     - global route (4 threads)
     - +0.051 (flow SDC)
     - 0
     - -0.051 (fast)
     - 0
     - -
     - -
     - r10_grid.rst
   * - R11
     - d5533d9 + reset trees
     - global route, stopped
     - +0.016 (tree)
     - 0
     - +0.030 (fast)
     - 5 cells
     - -
     - 976,503 (tree)
     - r11_reset_tree.rst
   * - M1
     - d5533d9 + clock model and stage margins
     - global route, stopped after 33 minutes of incremental routing
     - +0.244 (tree)
     - 0
     - +0.029 (fast)
     - -
     - -
     - 977,176 (tree)
     - r09_stage_margins.rst
   * - R12
     - 2ebb301
     - GDS after three ECO rounds, sign-off in both modes, own checks, views
     - +0.018 (sign-off)
     - 0
     - +0.013 (fast)
     - 0
     - Metal2 density 34.01%
     - 1,025,600
     - r12_release.rst
   * - R13
     - 76e87e6 (release 1.0)
     - GDS after three ECO rounds, sign-off in both modes, own checks, views
     - +0.018 (sign-off)
     - 0
     - +0.013 (fast)
     - 0
     - 0
     - 1,025,600
     - r13_release.rst
   * - T1
     - 76e87e6 + flow/eco_slew_trial.tcl
     - ECO trial on R13's base database to GDS; sign-off of slack, electrical, clocks and antenna
     - +0.473 (sign-off)
     - 0
     - +0.012 (fast)
     - -
     - -
     - -
     - t1_slew_buffers.rst
   * - T2
     - 574a30f
     - ECO trial on R13's base database, round 1 and its antenna pass; stopped by a placement check in round 2
     - +0.136 (ECO round 2 start)
     - 0
     - -0.013 (fast, ECO round 2 start)
     - -
     - -
     - -
     - t2_eco_free_gaps.rst
   * - R14
     - 7c87839
     - ECO round on R13's base stages to GDS; sign-off of slack, electrical, clocks and antenna
     - +0.500 (sign-off)
     - 0
     - +0.051 (fast)
     - -
     - -
     - -
     - r14_eco_free_gaps.rst
   * - T4
     - 35e090a
     - ECO trial on R13's base database to GDS; sign-off of slack, electrical, clocks and antenna
     - +0.532 (sign-off)
     - 0
     - -0.355 (shift, slow)
     - -
     - -
     - -
     - t3_t5_eco_sizing.rst
   * - T5
     - 4ea163e
     - ECO trial on R13's base database to GDS, three rounds; sign-off of slack, electrical, clocks and antenna all pass
     - +0.526 (sign-off)
     - 0
     - +0.044 (fast)
     - -
     - -
     - -
     - t3_t5_eco_sizing.rst
   * - R16
     - be395af (release 1.1)
     - GDS after three ECO rounds and the shift round, sign-off in both modes (SIGNOFF PASS), own checks, views
     - +0.526 (sign-off)
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 1,030,942
     - r16_release.rst
   * - R18
     - 562c2d5 (release 1.2), views at 04f1013
     - GDS, sign-off in both modes (SIGNOFF PASS), own checks, views with derated models, integration top
     - +0.526 (sign-off)
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 1,030,942
     - r18_release.rst
   * - R19
     - e5f149a (release 1.2's flow)
     - GDS after the ECO round, margin check (no sign-off)
     - +0.295 (flow SDC, ECO final)
     - 0
     - -
     - 0
     - -
     - -
     - r19_stage_margins.rst
   * - T6
     - 0ce1486's flow, 6 threads, margins 1.10/2.45/0
     - tree, then stopped in the ECO round
     - +0.649 (after the tree)
     - 0
     - +0.033 (after the tree)
     - -
     - -
     - -
     - r19_stage_margins.rst
   * - R20
     - 0ce1486
     - GDS after the ECO round, sign-off items up to power (slack, electrical and clocks fail), margin check fails with 828 pairs
     - +0.571 (sign-off)
     - 0
     - -0.104 (fast)
     - 0
     - -
     - -
     - r20_margin_run.rst
   * - R21
     - 5fef062
     - global route, stopped after over two hours of incremental routes dropping clock rules (GRT-0273)
     - +0.885 (after the tree)
     - 0
     - +0.031 (after the tree)
     - 1 GCell after the stage's repair
     - -
     - -
     - r21_r23_clock_gates.rst
   * - R22
     - 152ddfc (R21's stages to the tree)
     - global route, stopped by the stage's guard
     - -1.361 (global route)
     - -4.453
     - +0.031 (fast)
     - 0
     - -
     - -
     - r21_r23_clock_gates.rst
   * - G4
     - 152ddfc's hooks without the second hold repair, 4 threads (R21's tree)
     - global route
     - -0.026 (global route)
     - -0.026
     - -0.158 (fast)
     - 0
     - -
     - -
     - r21_r23_clock_gates.rst
   * - R23
     - c6d8de4 (R21's stages to the tree)
     - base final (flow SDC, nominal extraction); the ECO round was still running when the record was written
     - -0.334 (base final; +0.080 at global route)
     - -1.391
     - -0.082 (fast, base final)
     - 0
     - 0 (router)
     - -
     - r21_r23_clock_gates.rst
   * - R24
     - 803cab9 (clean build, no locked files beside the clone)
     - sign-off and own checks; views not run; ``electrical`` fails (3 slew pins, ``scan_en`` port and pixel reset tree)
     - +0.383 (sign-off)
     - 0
     - +0.053 (fast)
     - 0
     - 0 (every deck)
     - -
     - r24_r27_signoff.rst
   * - R25
     - c8b5910 (clean build)
     - ECO round, stopped
     - +0.462 (global route)
     - 0
     - -0.050 (fast, global route)
     - 0
     - -
     - -
     - r24_r27_signoff.rst
   * - R26
     - 4304d57 (clean build)
     - sign-off and own checks (``antenna`` fails on one clock net; RC correlation and stage margins fail); views stopped
     - +0.419 (sign-off)
     - 0
     - +0.052 (fast)
     - 0
     - 0 (every deck)
     - 1,030,742
     - r24_r27_signoff.rst
   * - R27
     - 48dbc34 (clean build)
     - global route, stopped
     - -0.800 (global route)
     - -10.507
     - -0.118 (fast, global route)
     - 0
     - -
     - -
     - r24_r27_signoff.rst
   * - R28
     - 559c67d (clean build)
     - floorplan, stopped when the session ended
     - -
     - -
     - -
     - -
     - -
     - -
     - r29_r30_release.rst
   * - T7
     - 8237cb4's flow, slew repair after the first full route, from R26's tree, 4 threads
     - global route, stopped by one overflow on Metal5 (GRT-0116)
     - -
     - -
     - -
     - 1 (Metal5)
     - -
     - -
     - r26_rc_trace.rst
   * - T8
     - 8237cb4's flow, slew repair and a third full route at the end of global route, from R26's tree, 4 threads
     - global route, stopped by 8 overflows on Metal3 and Metal5 (GRT-0116)
     - -
     - -
     - -
     - 8
     - -
     - -
     - r26_rc_trace.rst
   * - R29
     - 8237cb4 (R26's clone, from the ECO round)
     - GDS, sign-off (SIGNOFF PASS), own checks (RC correlation and stage margins fail), views, integration top, strict antenna deck
     - +0.380 (sign-off)
     - 0
     - +0.051 (fast)
     - 0
     - 0 (every deck)
     - 1,030,833
     - r29_r30_release.rst
   * - R30
     - 8237cb4 (release 1.3, clean build)
     - GDS, sign-off (SIGNOFF PASS), own checks (RC correlation and stage margins fail), views, integration top, strict antenna deck
     - +0.380 (sign-off)
     - 0
     - +0.051 (fast)
     - 0
     - 0 (every deck)
     - 1,030,833
     - r29_r30_release.rst
   * - T9
     - 8237cb4's flow, the tree's non-default rule kept on the clock nets, from R30's tree, 4 threads
     - global route, stopped after its last full route dropped the rule of two clock nets (GRT-0273)
     - -
     - -
     - -
     - -
     - -
     - -
     - t9_t17_rc_trials.rst
   * - T10
     - 8237cb4's flow, 434 critical nets at double spacing before the last full route, from R30's tree, 4 threads
     - global route, stopped after its last full route dropped the rule of three nets
     - -
     - -
     - -
     - -
     - -
     - -
     - t9_t17_rc_trials.rst
   * - T11
     - T9 and T10 together (394 critical nets), from R30's tree, 4 threads
     - global route, stopped after its last full route dropped the rule of a clock net
     - -
     - -
     - -
     - -
     - -
     - -
     - t9_t17_rc_trials.rst
   * - T12
     - 8237cb4's flow, slew repair on a trial global route after the tree, from R30's placement, 3 threads
     - base flow's final database; RC correlation 40.3%, 188 of 200
     - +0.30 (base final)
     - 0
     - -
     - 0
     - -
     - -
     - t9_t17_rc_trials.rst
   * - T13
     - 8237cb4's flow, 428 critical nets at double spacing for detailed routing only, from R30's global route, 4 threads
     - detailed route, stopped in its third round
     - -
     - -
     - -
     - 0
     - -
     - -
     - t9_t17_rc_trials.rst
   * - T14
     - T12 and T13's spacing (403 nets), from T12's global route, 4 threads
     - base flow's final database; RC correlation 37.8%, 186 of 200
     - +0.95 (base final)
     - 0
     - -
     - 0
     - -
     - -
     - t9_t17_rc_trials.rst
   * - T15
     - T12 with 20% slew and capacitance margin, from R30's placement, 6 threads
     - base flow's final database; RC correlation 38.9%, 189 of 200
     - +0.20 (base final)
     - 0
     - -
     - 0
     - -
     - -
     - t9_t17_rc_trials.rst
   * - T16
     - 11dbe97's flow (T12, then setup and hold repair on the trial route), from R30's placement, 6 threads
     - base flow's final database; RC correlation 39.5%, 200 of 200
     - +0.57 (base final)
     - 0
     - -
     - 0
     - -
     - -
     - t9_t17_rc_trials.rst
   * - T17
     - T16's global route, the tree's rule back on the 54 clock nets for detailed routing only, 4 threads
     - base flow's final database; RC correlation 39.2%, 200 of 200
     - +0.56 (base final)
     - 0
     - -
     - 0
     - -
     - -
     - t9_t17_rc_trials.rst
   * - R31
     - 11dbe97 (clean build)
     - GDS, sign-off (SIGNOFF FAIL: electrical, one reset-tree pin at 0.7068 ns), own checks (RC correlation and stage margins fail), views (fail), integration top, strict antenna deck (fail)
     - +0.516 (sign-off)
     - 0
     - +0.050
     - 0
     - 0 (every deck)
     - 1,036,442
     - r31_r32_flow_runs.rst
   * - R32
     - 875c26c, ECO round on R31's base flow
     - sign-off stopped after electrical failed (11 pins), 21 of 22 sections passed
     - -
     - -
     - -
     - 0
     - -
     - -
     - r31_r32_flow_runs.rst
   * - R33
     - cc76fa2 (clean build)
     - global route stopped: the antenna repair's reroute stalled for over an hour
     - -
     - -
     - -
     - -
     - -
     - -
     - r33_r35_reset_trunk.rst
   * - R34
     - 2607007 base flow (fresh clone), ECO round of ffcb01c
     - GDS, sign-off (SIGNOFF PASS), own checks, views, integration top, strict antenna deck
     - +0.516 (sign-off)
     - 0
     - +0.051
     - 0
     - 0 (every deck)
     - 1,036,465
     - r33_r35_reset_trunk.rst
   * - R35
     - ffcb01c (clean build, release 1.4)
     - GDS, sign-off (SIGNOFF PASS), own checks (RC correlation and stage margins fail); views, integration top and strict antenna deck unfinished when recorded
     - +0.516 (sign-off)
     - 0
     - +0.051
     - 0
     - 0 (every deck)
     - 1,036,465
     - r33_r35_reset_trunk.rst
   * - R36
     - the diode change, at a commit later rewritten as 4b0550c (clean build)
     - stopped after the tree: the placement's hold repair cut 392 SRAM inputs off their diodes
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_r41_sram_diodes.rst
   * - R37
     - 9b9a585 (clean build)
     - stopped after the tree, as R36
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_r41_sram_diodes.rst
   * - R38
     - an earlier form of dc668f7 (clean build)
     - stopped at global route, the same flow as R39 there
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_r41_sram_diodes.rst
   * - R39
     - dc668f7 (clean build)
     - detailed routing stopped with DRT-0222 on seven wire buffers that drove nothing
     - -
     - -
     - -
     - -
     - -
     - -
     - r36_r41_sram_diodes.rst
   * - R40
     - 94853ce (clean build, release 1.5)
     - GDS, sign-off (SIGNOFF PASS), own checks (RC correlation and stage margins fail), views and integration top pass, strict antenna deck 4 gates under 220, listed after the run
     - +0.601 (sign-off)
     - 0
     - +0.050
     - 0
     - 0 (every deck)
     - 1,039,842
     - r36_r41_sram_diodes.rst
   * - R41
     - 80cd785 (clean build, beside R40)
     - GDS, sign-off (SIGNOFF PASS), own checks (RC correlation and stage margins fail), views and integration timing fail, strict antenna deck passes
     - +0.632 (sign-off)
     - 0
     - +0.050
     - 0
     - 0 (every deck)
     - 1,039,359
     - r36_r41_sram_diodes.rst
