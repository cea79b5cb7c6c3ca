====
Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner with 5% OCV and 0.22 ns setup uncertainty, with ideal clocks before
the clock tree. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 2026-12-24 02:41, commit 12c05f7
     - partition
     - placement
     - -0.50
     - -42.4
     - not judged (no tree)
     - not run
     - not run
     - 484,173
     - ``r01_trial_placement.rst``
   * - 2026-12-24 02:41, commit 12c05f7
     - top
     - placement
     - -1.22
     - -94.3
     - not judged (no tree)
     - not run
     - not run
     - 528,649
     - ``r01_trial_placement.rst``
   * - 2026-12-24 03:39, commit 6b75de5
     - top
     - placement
     - -0.27
     - -0.69
     - -0.38 (no tree)
     - not run
     - not run
     - see r02
     - ``r02_top_timing.rst``
   * - 2026-12-24 03:38, commit f5ec821
     - partition
     - placement
     - -0.01
     - -0.01
     - -0.62 (no tree)
     - not run
     - not run
     - 512,114
     - ``r03_partition_timing.rst``
   * - 2026-12-24 04:50, placed database of 03:07
     - partition
     - detailed route, extraction
     - +0.18
     - 0
     - +0.04 (fast)
     - 0
     - 0 (router)
     - 728,221 with macros
     - ``r04_partition_route.rst``
   * - 2026-12-24 05:10, commit f5ec821
     - partition
     - GDS (``make final-despreader``)
     - +0.18
     - 0
     - +0.03 (fast)
     - 0
     - 0 (router)
     - not read
     - ``r04_partition_route.rst``
   * - 2026-12-24 05:25, commit f5ec821
     - partition
     - sign-off timing and layout groups
     - -0.222
     - -0.396
     - +0.026
     - 0
     - 0 (router checker)
     - 544,100
     - ``r05_partition_signoff_groups.rst``
   * - 2026-12-24 06:57, commit e65210e
     - partition
     - ECO and GDS (``make final-despreader``)
     - +0.15
     - 0
     - +0.03 (fast)
     - 0
     - 0 (router)
     - not read
     - ``r06_partition_eco.rst``
   * - 2026-12-24 07:38, 8 threads
     - partition
     - ECO and GDS (``make final-despreader``)
     - +0.02
     - 0
     - +0.02 (fast)
     - 0
     - 0 (router)
     - 543,435
     - ``r06_partition_eco.rst``
   * - 2026-12-24 08:34, commit ed8a152
     - top
     - clock tree
     - -0.09
     - -0.23
     - +0.04
     - not run
     - not run
     - not read
     - ``r07_top_clock_tree.rst``
   * - 2026-12-24 09:00, commit ed8a152
     - top
     - global route (failed)
     - not read
     - not read
     - not read
     - 79,513
     - not run
     - not read
     - ``r08_top_route_congestion.rst``
   * - 2026-12-24 09:29, commit 739e7f8
     - top
     - global route at 40% (failed)
     - +0.19 after the tree
     - 0
     - +0.05
     - 15,798
     - not run
     - not read
     - ``r08_top_route_congestion.rst``
   * - 2026-12-24 09:50, commit 07e48ed
     - partition
     - full sign-off: SIGNOFF PASS
     - +0.022
     - 0
     - +0.030
     - 0
     - 0 (drc, lvs clean)
     - 543,435
     - ``r09_partition_signoff.rst``
   * - 2026-12-24 15:05, global route trials (4 threads)
     - top
     - global route of the placed top
     - not read
     - not read
     - not read
     - 910, then 0 with the top's layer share and macro corridors
     - not run
     - not read
     - ``r10_top_route_closure.rst``
   * - 2026-12-24 15:43, commit 7be291f
     - top
     - clock tree
     - +0.17
     - 0
     - +0.04
     - not run
     - not run
     - not read
     - ``r11_top_clock_repair.rst``
   * - 2026-12-24 17:40, commits 9642623 and 851f36e
     - top
     - detailed route, ECO and GDS (``make final-bank``)
     - -1.40
     - -37.45
     - +0.02
     - 0
     - 0 (router)
     - 617,192
     - ``r12_top_route_eco.rst``
   * - 2026-12-24 19:00, commit 851f36e layout
     - top
     - full sign-off: SIGNOFF FAIL, 22 checks pass
     - -1.40
     - -35.43
     - +0.005
     - 0
     - 1 (drc), 1 short (lvs)
     - 617,192
     - ``r13_top_signoff.rst``
   * - 2026-12-24 22:14, commit 101e906
     - partition
     - full sign-off on the revised budgets
     - +0.123
     - 0.00
     - +0.053
     - 0
     - 0
     - 521,987
     - ``r14_partition_budgets.rst``
   * - 2026-12-24 22:15, commits 843ab40 to 4a7393e
     - top
     - route, ECO, full sign-off
     - -0.088
     - -0.09
     - positive
     - 0
     - not reached (run stopped)
     - not recorded
     - ``r15_top_closure.rst``
   * - 2026-12-25 00:19, commit 17fb381
     - top
     - full sign-off: SIGNOFF PASS
     - +0.094
     - 0.00
     - +0.035
     - 0
     - 0
     - 589,974
     - ``r16_top_lockup_eco.rst``
   * - 2026-12-25 03:44, commit dcdf805
     - partition
     - release build from a clean checkout, full sign-off: SIGNOFF PASS
     - +0.122
     - 0.00
     - +0.043
     - 0
     - 0
     - 521,883
     - ``r17_release_build.rst``
   * - 2026-12-25 04:48, commit dcdf805
     - top
     - release build from a clean checkout, full sign-off: SIGNOFF PASS
     - +0.096
     - 0.00
     - +0.031
     - 0
     - 0
     - 589,502
     - ``r17_release_build.rst``
   * - 2026-12-25 08:25, commit 132fe96 on the r17 layouts
     - partition views
     - views written again; every partition pin within 0.007 ns of flat timing
     - not judged (views only)
     - not judged
     - not judged
     - not run
     - not run
     - 521,883
     - ``r18_partition_views.rst``
   * - 2026-12-25 09:49, commit d9fc131
     - partition
     - release build 1.1 from a clean clone, full sign-off: SIGNOFF PASS
     - +0.122
     - 0.00
     - +0.043
     - 0
     - 0
     - 521,883
     - ``r19_release_build.rst``
   * - 2026-12-25 11:16, commit d9fc131
     - top
     - release build 1.1 from a clean clone, full sign-off: SIGNOFF PASS
     - +0.085
     - 0.00
     - +0.039
     - 0
     - 0
     - 589,598
     - ``r19_release_build.rst``
   * - 2026-12-25 16:55, commit e53fdca on the r19 top
     - ECO top
     - ECO stage, overlay on the answer register's D (r20b)
     - -0.36 (flow's extraction)
     - -0.47
     - +0.03
     - 0
     - 0
     - not judged
     - ``r20_lock_eco.rst``
   * - 2026-12-25 17:35, commit e53fdca on the r19 top
     - ECO top
     - ECO stage, lock part held beside the answer (r20c); sign-off: frozen and clocks FAIL
     - +0.085
     - 0.00
     - +0.039
     - 0
     - 0
     - 593,815
     - ``r20_lock_eco.rst``
   * - 2026-12-25 18:41, commit d84ffb4 on the r19 top
     - ECO top
     - ECO stage with clock leaves by arrival (r20e); sign-off: 31 checks PASS, record pending
     - +0.085
     - 0.00
     - +0.039
     - 0
     - 0
     - 593,608
     - ``r20_lock_eco.rst``
   * - 2026-12-25 18:04, commit 24b0f1d
     - partition
     - release build 1.2 from a clean clone, release 1.1 partition rebuilt bit for bit: SIGNOFF PASS
     - +0.122
     - 0.00
     - +0.043
     - 0
     - 0
     - 521,883
     - ``r21_release_build.rst``
   * - 2026-12-25 18:43, commit 24b0f1d
     - top
     - release build 1.2 from a clean clone, release 1.1 top rebuilt bit for bit: SIGNOFF PASS
     - +0.085
     - 0.00
     - +0.039
     - 0
     - 0
     - 589,598
     - ``r21_release_build.rst``
   * - 2026-12-25 19:10, commit 24b0f1d
     - ECO top
     - release build 1.2 from a clean clone, lock status ECO: SIGNOFF PASS with frozen table and goals
     - +0.085
     - 0.00
     - +0.039
     - 0
     - 0
     - 593,608
     - ``r21_release_build.rst``
   * - 2026-12-26 01:40, commit fc36d7a
     - partition
     - clock tree trials on the r21 placed partition, tree stage: buf_2 leaves cut the clock from 9.25 to 5.16 mW
     - +0.18
     - 0.00
     - +0.05
     -
     -
     -
     - ``r22_power_study.rst``
   * - 2026-12-26 02:39, commit 1975726
     - partition
     - release build 1.3 from a clean clone: SIGNOFF PASS, 30.907 mW over the frames
     - +0.118
     - 0.00
     - +0.047
     - 0
     - 0
     - 516,197
     - ``r23_release_build.rst``
   * - 2026-12-26 04:02, commit 4602529
     - top
     - release build 1.3, first top: SIGNOFF FAIL on one SRAM output at 76.3 fF
     - +0.008
     - 0.00
     - +0.047
     - 0
     - 0
     - 601,343
     - ``r23_release_build.rst``
   * - 2026-12-26 05:03, commit 22de47a
     - top
     - release build 1.3, SRAM outputs buffered in the ECO stage: SIGNOFF PASS, 30 checks
     - +0.014
     - 0.00
     - +0.047
     - 0
     - 0
     - 601,405
     - ``r23_release_build.rst``
   * - 2026-12-26 16:58, commit 664833c
     - top
     - development build of 1.4 in the checkout, route stage: one antenna violation left after three rounds, clean after the fifth
     - +0.06 (flow's own extraction)
     - 0.00
     - +0.05
     - 0
     - 0
     -
     - ``r24_release_build.rst``
   * - 2026-12-26 19:02, commit c362d6c
     - partition
     - release build 1.4 from a clean clone: SIGNOFF PASS, 29 checks, every figure as in 1.3
     - +0.118
     - 0.00
     - +0.047
     - 0
     - 0
     - 516,197
     - ``r24_release_build.rst``
   * - 2026-12-26 20:03, commit c362d6c
     - top
     - release build 1.4 from a clean clone: SIGNOFF PASS, 30 checks, 136.686 mW over the frames
     - +0.056
     - 0.00
     - +0.046
     - 0
     - 0
     - 613,646
     - ``r24_release_build.rst``
   * - 2026-12-26 22:10, commit 2b99f1e
     - partition
     - release build 1.4 from an empty build folder: recorded run SIGNOFF PASS, 29 checks; release bars PASS, 30 checks; GDS as r24
     - +0.118
     - 0.00
     - +0.047
     - 0
     - 0
     - 516,197
     - ``r25_release_build.rst``
   * - 2026-12-27 00:47, commit 2b99f1e
     - top
     - release build 1.4 from an empty build folder: recorded run FAIL on ``rtl`` (cycle 0 only); release bars PASS, 31 checks; GDS as r24
     - +0.056
     - 0.00
     - +0.046
     - 0
     - 0
     - 613,646
     - ``r25_release_build.rst``
