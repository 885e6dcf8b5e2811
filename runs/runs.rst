Runs
====

Each row is one run of the flow on the full RTL. ``signoff.csv`` holds the sign-off figures that the last release run wrote with ``--record``, for the record check of later runs. Timing is at the slow corner in mode ``func`` unless marked, with ideal clocks before the tree. Overflow is the global-route overflow (at placement, the congestion estimate). A dash means the stage was not reached. Runs 3 and 5 were synthesized from the tree of 5b01135 with an intermediate version of ``write_side.sv`` that was later replaced by 7bfb5e7, so they are not exactly reproducible from a commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - 1
     - 2364849
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 828,370 (after buffer removal)
     - `01_first_synthesis.rst <01_first_synthesis.rst>`_
   * - 2
     - a7dc0ea
     - detailed placement
     - -15.125
     - -31,736
     - 0.000
     - -
     - -
     - 1,034,159
     - `02_first_placement.rst <02_first_placement.rst>`_
   * - 3
     - 5b01135
     - detailed placement
     - -5.299
     - -5,387
     - -0.033 (slow)
     - 4,116 (estimate)
     - -
     - 1,100,461
     - `03_placement_repair.rst <03_placement_repair.rst>`_
   * - 4
     - b9ae42c
     - detailed placement
     - -1.872
     - -296
     - -0.246 (fast, before hold repair)
     - 521 (estimate)
     - -
     - 1,234,547
     - `04_registered_steps.rst <04_registered_steps.rst>`_
   * - 5
     - 5b01135 RTL, b9ae42c flow
     - clock tree, global route stopped
     - -3.630 (after the tree)
     - -4,684
     - 0.000
     - 714 (trial route); full route stopped
     - -
     - -
     - `05_tree_and_global_route.rst <05_tree_and_global_route.rst>`_
   * - 6
     - 8689ee5 flow with the egress and write side of 3e07914 (trial)
     - GDS, sign-off trial
     - -1.491 (extracted)
     - -15.6
     - -0.292 (slow)
     - 0
     - 0
     - -
     - `06_routed_trial.rst <06_routed_trial.rst>`_
   * - 7
     - 3e07914 RTL, 4a9bd3c flow
     - GDS, full sign-off run
     - -1.034 (extracted), -1.470 (sign-off)
     - -7.9, -28.4 (sign-off)
     - -0.001 (sign-off, fast)
     - 0
     - 0
     - 1,496,025
     - `07_first_full_pass.rst <07_first_full_pass.rst>`_
   * - 8
     - 3e07914 RTL, b2ffd47 flow
     - GDS, full sign-off run
     - met (extracted and sign-off)
     - 0
     - -0.007 (extracted, fast); met (sign-off)
     - 0
     - 0
     - 1,503,161
     - `08_second_full_pass.rst <08_second_full_pass.rst>`_
   * - 9 (release 1.0)
     - 3e07914 RTL, 1bb27f2 flow, clean checkout
     - GDS, full sign-off run, SIGNOFF PASS
     - +0.249 (sign-off)
     - 0
     - +0.047 (sign-off, fast)
     - 0
     - 0
     - 1,503,161
     - `09_release.rst <09_release.rst>`_
   * - 10
     - 3e07914 RTL, run 8's placement, 8cd3df0 tree
     - clock tree stage only (trials)
     - -0.265 before repair
     - -
     - -
     - -
     - -
     - -
     - `10_root_gates.rst <10_root_gates.rst>`_
   * - 11
     - 3e07914 RTL, run 8's placement, planned trunk
     - clock tree stage only (trial)
     - -
     - -
     - -
     - -
     - -
     - -
     - `11_planned_trunk.rst <11_planned_trunk.rst>`_
   * - 12 (release 1.1)
     - 3e07914 RTL, 8cd3df0 flow from a clean checkout through finish, then e059855 from the routed database
     - GDS, full sign-off run, SIGNOFF PASS
     - +0.137 (sign-off)
     - 0
     - +0.043 (sign-off, fast)
     - 0
     - 0
     - 1,486,705
     - `12_release.rst <12_release.rst>`_
   * - 13
     - 9a0fd9f, clean checkout, empty build folder (release 1.1)
     - GDS, full sign-off run, SIGNOFF PASS, record check against run 12
     - +0.137 (sign-off)
     - 0
     - +0.043 (sign-off, fast)
     - 0
     - 0
     - 1,486,705
     - `13_release11_rebuild.rst <13_release11_rebuild.rst>`_
   * - 14 (D)
     - ECO 1 on run 12's final database, development scripts between 53eb83c's and their earlier versions
     - ECO patch, one repair round, GDS, full sign-off run (equivalence, LVS, DRC pass; setup and slew miss)
     - -0.351 (sign-off)
     - -0.351
     - +0.049 (sign-off)
     - 0
     - 0
     - 1,499,500
     - `14_eco1_development.rst <14_eco1_development.rst>`_
   * - 14 (E)
     - layout D with the second repair round of 53eb83c
     - second repair round, GDS, full sign-off run (every check passes but record; two stale pending rows)
     - +0.234 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0
     - 1,499,801
     - `14_eco1_development.rst <14_eco1_development.rst>`_
   * - 15
     - 7b2a55a from an empty build folder, release 1.1's sign-off at 96f1a84 (same databases)
     - release 1.1: GDS, full sign-off run, SIGNOFF PASS (30 checks, lock and record against run 12)
     - +0.137 (sign-off)
     - 0
     - +0.043 (sign-off, fast)
     - 0
     - 0
     - 1,486,705
     - `15_release_run.rst <15_release_run.rst>`_
   * - 15 (ECO)
     - 104de47, ECO 1 on run 15's release 1.1 database
     - ECO patch, two repair rounds, GDS, full sign-off run, SIGNOFF FAIL (29 pass; clock pin slew 211.4 ps at five new registers)
     - +0.039 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - 1,500,228
     - `15_release_run.rst <15_release_run.rst>`_
   * - 16 (ECO)
     - 8cc145b, ECO 1 on run 13's release 1.1 database; a release attempt of 8cc145b from an empty build folder was stopped
     - ECO patch with the new clock join, two repair rounds, GDS, full sign-off run, SIGNOFF FAIL (clock pin slew passes at 69.7 ps; nets rerouted 2,876 against 2,570 and port 1's RAM clock pin slew fail)
     - +0.228 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 0
     - 0
     - 1,502,227
     - `16_eco1_clock_join.rst <16_eco1_clock_join.rst>`_
   * - 17
     - 6050871 from an empty build folder, one ``make -k signoff``
     - release 1.1: GDS, full sign-off run, SIGNOFF PASS (30 checks, lock and record against run 12), own checks pass
     - +0.137 (sign-off)
     - 0
     - +0.043 (sign-off, fast)
     - 0
     - 0
     - 1,486,705
     - `17_release12.rst <17_release12.rst>`_
   * - 17 (ECO), release 1.2
     - 6050871, ECO 1 on run 17's release 1.1 database
     - ECO patch, two repair rounds, GDS, full sign-off run, SIGNOFF PASS (30 checks; nets rerouted 2,505 of at most 2,570), own checks and views pass
     - +0.231 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0
     - 1,500,583
     - `17_release12.rst <17_release12.rst>`_
   * - 18
     - 3904be1 from an empty build folder, one ``make -k signoff``
     - GDS, full sign-off run, SIGNOFF FAIL (25 checks pass; crossings in shift, SRAM clock pin slew, hold by 1 ps and core skew 0.705 ns fail); own clock-tree check fails (3.099 ns, skew 0.741 ns)
     - +0.060 (sign-off)
     - 0
     - -0.001 (sign-off, fast)
     - 0
     - 0
     - 1,537,040
     - `18_release13.rst <18_release13.rst>`_
   * - 19
     - 56c7878 from an empty build folder (slew target 1.2 ns in the flow's repair)
     - stopped in the repair at global route
     - -0.964 (clock tree), -1.560 (global route, before repair)
     - -65.7 (clock tree)
     - 0.000 (clock tree)
     - -
     - -
     - -
     - `18_release13.rst <18_release13.rst>`_
   * - 20
     - run 18's routed database, clock stage of f1f1aef; sign-off at 656214f
     - clock stage of three rounds with SRAM clock buffers, GDS, full sign-off run, SIGNOFF OPEN (28 checks pass; core skew 0.708 ns open); own clock-tree check fails (3.099 ns, skew 0.743 ns), other own checks and views pass
     - +0.069 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 0
     - 0
     - 1,536,385
     - `18_release13.rst <18_release13.rst>`_
   * - 21, release 1.3
     - b51e4fb from an empty build folder to detailed routing; clock stage of 03b2d2f on that database; sign-off at d8e7192
     - tree stage with root gate copies, clock stage with setup buffers and leaf useful skew, GDS, full sign-off run, SIGNOFF PASS (29 checks pass); own checks and views pass
     - +0.054 (sign-off)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0
     - 1,533,723
     - `21_clock_tree.rst <21_clock_tree.rst>`_
   * - 22, first try
     - bd0e869 from an empty build folder
     - tree stage, stopped at global route: setup -1.364 after the tree, rebuffer chains on the worst path
     - -1.364 (tree stage)
     - -89.6 (tree stage)
     - 0
     - -
     - -
     - -
     - `22_release14.rst <22_release14.rst>`_
   * - 22, release 1.4
     - 808e929 from detailed placement in the first try's build folder, which held identical synthesis, floorplan and global placement; sign-off at 808e929
     - rebuffer chains removed after each setup repair, GDS, full sign-off run, SIGNOFF PASS (29 checks pass); own checks and views pass
     - +0.294 (sign-off)
     - 0
     - +0.033 (sign-off, fast)
     - 0
     - 0
     - 1,552,493
     - `22_release14.rst <22_release14.rst>`_
