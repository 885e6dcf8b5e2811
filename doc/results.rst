=======
Results
=======

This page gives the detailed results of run 12, the release run of 1.1 (the frozen RTL 3e07914 with the flow of e059855), from the sign-off run on its layout and from the project's own checks on it, unless a line says otherwise. Release 1.3 is a new layout (run 20), and its figures are in the README's table and in runs/18_release13.rst. This page has not been redone for it.

Figures marked *SRAM model* rest on the kit's Liberty views of the two SRAM macros, which we have not compared with a circuit simulation of the macros. At the fast corner the macros are timed with their -55 C view, since the kit has no -40 C view of them.

Timing
======

Sign-off times both modes at three corners on the extracted layout with 5% OCV, against the specification's clocks and port budgets. The slow corner is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The table gives the worst path of every path group in the report, recovery and removal checks included.

.. list-table:: Worst setup and hold slack, run 12
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Worst setup path
     - Hold slack (ns)
     - Worst hold path
   * - func
     - slow
     - 0.137
     - ``u_csr.access_write`` to ``u_csr.u_csr_regs.quantum_commit[1]``
     - 0.064 *SRAM model*
     - ``g_port[0].u_port.bank_write_data[53]`` to ``g_port[0].u_port.u_bank0.u_hi``
   * - func
     - typical
     - 2.103
     -
     - 0.053 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[14]`` to ``g_port[1].u_port.u_bank0.u_lo``
   * - func
     - fast
     - 2.981
     -
     - 0.043 *SRAM model*
     - ``g_port[0].u_port.bank_write_data[53]`` to ``g_port[0].u_port.u_bank0.u_hi``
   * - shift
     - slow
     - 1.716 (reset input, ``set_max_delay``)
     - ``core_rst_n`` into the port registers
     - 0.064 *SRAM model*
     - as in func
   * - shift
     - typical
     - 4.424
     -
     - 0.053 *SRAM model*
     - as in func
   * - shift
     - fast
     - 5.959
     -
     - 0.043 *SRAM model*
     - as in func

Every mode and corner meets setup and hold. The worst setup path is a register transfer of the control block on ``core_clk``, from ``timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: u_csr.access_write$_DFFE_PN0P_
   Endpoint: u_csr.u_csr_regs.quantum_commit[1]$_DFF_PN0_
                             -0.5805   10.2077   library setup time
                                       10.2077   data required time
                                      -10.0703   data arrival time
                                        0.1373   slack (MET)

The worst hold paths end at the RAM inputs, whose hold time is 0.40 ns at the fast corner, and they are the pins that the routed-database stage padded with ``buf_1`` chains. From ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: g_port[0].u_port.bank_write_data[53]$_DFFE_PN0P_
   Endpoint: g_port[0].u_port.u_bank0.u_hi
                              0.4021    1.2133   library hold time
                                        1.2133   data required time
                                       -1.2566   data arrival time
                                        0.0432   slack (MET)

The flow's own timing of the finished database, with the same extraction and the same Liberty, met setup and hold in both modes at both of its corners.

Clock tree
==========

Insertion delay and skew are measured by the project's clock-tree script (``make clock-tree``) on run 12's final database with sign-off's extracted parasitics, one session a corner. It reads the arrival of ``core_clk`` at every register clock pin and holds the latest arrival to 3.0 ns and the spread to 0.6 ns at the slow corner. From its slow-corner session:

.. code-block:: text

   FIGURE clock_latency_max_ns_slow 2.936
   FIGURE clock_latency_mean_ns_slow 2.701
   FIGURE clock_latency_min_ns_slow 2.385
   FIGURE clock_latency_midpoint_mean_ns_slow 2.572
   FIGURE clock_skew_ns_slow 0.551
   clock_tree: slow: clock latest at g_link[0].u_ingress.in_vc[1]$_DFFE_PN0P_/CLK (2.936 ns), earliest at g_port[0].u_port.u_free_map.even_free[11]$_DFF_PN1_/CLK (2.385 ns)
   PASS clock_tree

.. list-table:: Clock tree, run 12 (the project's clock-tree script)
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion delay, latest register
     - 3.0 ns
     - 2.936 ns
     - 1.960 ns
     - 1.412 ns
   * - ``core_clk`` mean arrival at the registers
     -
     - 2.701 ns
     - 1.762 ns
     - 1.230 ns
   * - ``core_clk`` skew over 11,016 register pins
     - 0.6 ns
     - 0.551 ns
     - 0.408 ns
     - 0.339 ns
   * - ``core_clk`` at the 20 SRAM clock pins
     -
     - 1.743 to 2.037 ns
     - 1.136 to 1.364 ns
     - 0.786 to 0.970 ns
   * - ``fabric_clk``, mean arrival and skew over 62 pins
     -
     - 0.451 ns, 0.119 ns
     - 0.288 ns, 0.079 ns
     - 0.192 ns, 0.057 ns
   * - Worst enable slack of the 11 root clock gates
     -
     - 4.595 ns
     - 6.039 ns
     - 6.799 ns

Both limits are met, with 64 ps and 49 ps to spare. The latest registers are the input registers of the links, below the always-enabled input gates at the west edge, and the earliest are in the port trees, whose own spread (2.383 to 2.868 ns under port 0) is most of the skew. The SRAM clock pins are tapped 0.35 to 1.2 ns earlier than the registers at the slow corner. The tree's making is in runs/10_root_gates.rst and runs/12_release.rst.

Sign-off's own clock checks pass: clock pin slew at most 68.9 ps at the typical corner against 150 ps, port registers within 0.224 ns of the mean arrival, and the goals (skew 0.524 ns and a mean latency of 2.572 ns as sign-off measures them).

Power
=====

Power is taken at the typical corner in mode func, with the activity of the testbench's sustained workload (``+test=workload``) as sign-off simulates it without cell delays, so glitch power is left out. Full load is the window in which four links run at full rate, and idle is a later window in which the links are in blanking with both clocks running. Standard-cell power is the total less the macros' power, summed from the power check's per-instance table (``power/instances.tsv``).

.. list-table:: Power, run 12
   :header-rows: 1

   * - Window
     - Time (ns)
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
   * - Full load
     - 22,726 to 42,724.5
     - 160.255 *SRAM model*
     - 19.980 *SRAM model*
     - 140.275
   * - Idle
     - 65,790.8 to 75,790.8
     - -
     - -
     - 5.161

The idle standard-cell power is 5.161 mW, 3.68% of the full-load 140.275 mW, against the specification's limit of 15% (``make idle-power``). Clock power at full load is 63.10 mW, against 67.59 mW in release 1.0, which carried 991 dummy loads in its tree.

Hold buffers
============

The routed database holds 1,060 hold buffers (all ``sg13g2_buf_1``) of 7,693 um2, 0.517% of the 1,486,705 um2 of standard cells, against a limit of 8%. ``make hold-area`` passes, and its count agrees with every repair stage's database and log. From its run on run 12 (the script of 93447bf, which also counts the routed-database rounds):

.. code-block:: text

   hold_area: 4_cts.odb gains 173 hold buffers, and cts.log and cts_shift.log report 93 + 9 + 71
   hold_area: 5_1_grt.odb gains 330 hold buffers, and global_route.log reports 330
   hold_area: 5_2_clock_1.odb gains 234 hold buffers, and clock_eco_1.log reports 234
   hold_area: 5_2_clock.odb gains 323 hold buffers, and clock_eco_2.log reports 323
   FIGURE hold_buffers 1060
   FIGURE hold_buffer_area_um2 7693.06
   FIGURE hold_area_pct 0.517
   PASS hold_area

The release make ran the script of e059855, which counted only the 503 buffers of the tree and global-route stages and passed with 0.246%.

Static IR drop
==============

Sign-off solves the static drop of each rail with ideal supplies at the block's TopMetal1 pin straps of that rail, at 1.20 V with the full-load power of 160.3 mW, of which the macros' share rests on their Liberty views. From ``ir/VSS.log``:

.. code-block:: text

   Total power      : 1.60e-01 W
   Worstcase IR drop: 1.81e-03 V
   Percentage drop  : 0.15 %

.. list-table:: Static IR drop, run 12
   :header-rows: 1

   * - Rail
     - Limit
     - Worst drop
   * - ``VDD``
     - 3%
     - 0.12% (1.49 mV) *SRAM model*
   * - ``VSS``
     - 3%
     - 0.15% (1.81 mV) *SRAM model*

Latency and credits
===================

The testbench measures these in core cycles on an empty port without contention (``+test=latency``), and throughput in the sustained window of ``+test=workload``. Sign-off run 12 ran the testbench of e059855, which counts the freed-cell figure from the read issue of the cell's last beat, the cycle that frees the cell, as the specification defines it.

.. list-table:: Testbench figures, sign-off run 12
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Last word in to first beat out (``bench_latency_cycles``)
     - 12 cycles
     - 11 cycles
   * - Freed cell to credit out (``bench_credit_cycles``)
     - 4 cycles
     - 3 cycles
   * - Walker's free to credit out, discarded cells (``bench_discard_free_credit_cycles``)
     - 4 cycles
     - 3 cycles
   * - Error end at the link pins to the first credit of a discarded packet (``bench_discard_credit_cycles``)
     -
     - 8 cycles
   * - Port throughput (``bench_port_gbps``)
     - 7.5 Gb/s
     - 7.521 Gb/s

Coverage is 99.8% of lines and 99.6% of branches over the twelve runs, and the mutant check kills 26 of 30 in the main draw and 19 of 20 in the control draw.

Approved cells
==============

``flow/off_list.py`` on the routed database of run 12 (85,375 standard cells and 10 macros), run by the finish stage, found no instance off the approved list:

.. code-block:: text

   PASS no instance of build/bisque_agg/final.odb is off the approved list

Sign-off verdict
================

Sign-off run 12 (``signoff run signoff/bisque_agg.toml -j 10 --record``, inside ``make -k signoff``) gave SIGNOFF PASS: 28 checks passed and none failed, with lock, frozen, rebuilt, levels, faults and record not applicable. It wrote its figures to ``runs/signoff.csv``. The lock was not compared because the release worktree had no lock beside it; ``signoff run --only lock`` in the main checkout passes, and the limits file is the same. DRC took 4,225 s. ``runs/12_signoff.txt`` holds the summary lines.

.. list-table:: Sign-off checks of run 12
   :header-rows: 1

   * - Status
     - Checks
   * - Pass
     - design, bench (16 of 16), size, structure, placement, antenna, grid, crossings (8 of 8), coverage, equiv, macros, parasitics, electrical (19 of 19), corners, slack (39 of 39), gatesim (24 of 24), exceptions, clocks (16 of 16), constrained, sdc, power, routing, ir, mutants, rtl, lvs (11 of 11), drc (3 of 3), goals (6 of 6)
   * - Not applicable
     - lock, frozen, rebuilt, levels, faults, record
