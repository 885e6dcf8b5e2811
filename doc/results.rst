=======
Results
=======

This page gives the detailed results of run 22, the release run of 1.4. Its layout was built at commit 808e929 on the synthesis, floorplan and global placement that bd0e869 had made in the same build folder, since the files those stages read are the same at both commits (``runs/22_release14.rst``). Sign-off and the project's own checks ran on that layout at 808e929. Every figure below comes from them unless a line says otherwise.

Figures marked *SRAM model* rest on the kit's Liberty views of the two SRAM macros, which we have not compared with a circuit simulation of the macros. At the fast corner the macros are timed with their -55 C view, since the kit has no -40 C view of them.

Timing
======

Sign-off times both modes at three corners on the extracted layout with 5% OCV, against the specification's clocks and port budgets. The slow corner is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The table gives the worst path of every path group in the report, recovery and removal checks included.

.. list-table:: Worst setup and hold slack, run 22
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Worst setup path
     - Hold slack (ns)
     - Worst hold path
   * - func
     - slow
     - 0.294 *SRAM model*
     - ``g_port[1].u_port.u_link.u_macro`` to ``g_port[1].u_port.u_queue_mgr.head[35]``
     - 0.051 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[99]`` to ``g_port[1].u_port.u_bank1.u_hi``
   * - func
     - typical
     - 2.289
     - ``port0_ready`` to ``g_port[0].u_port.u_egress.available``
     - 0.053 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[1]`` to ``g_port[1].u_port.u_bank0.u_lo``
   * - func
     - fast
     - 3.095
     - ``port0_ready`` to ``g_port[0].u_port.u_egress.available``
     - 0.033
     - ``g_port[1].u_port.u_write_side.held_data[101]`` to the scan input of ``g_link[2].u_ingress.stage_data[53]``
   * - shift
     - slow
     - 0.906 (``set_max_delay``)
     - ``scan_en`` into ``ahb_hrdata[3]``
     - 0.051 *SRAM model*
     - as in func
   * - shift
     - typical
     - 2.935 (``set_max_delay``)
     - as at slow
     - 0.053 *SRAM model*
     - as in func
   * - shift
     - fast
     - 4.100 (``set_max_delay``)
     - as at slow
     - 0.033
     - as in func

Every mode and corner meets setup and hold. The worst setup path starts at port 1's link RAM, whose read data leaves 5.47 ns after its clock at the slow corner, and ends at a queue head register of the same port. From ``timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: g_port[1].u_port.u_link.u_macro
   Endpoint: g_port[1].u_port.u_queue_mgr.head[35]$_DFFE_PN0P_
                       0.1845    0.0309    2.0261 ^ g_port[1].u_port.u_link.u_macro/B_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
        2   33.5633    0.1110    5.4735    7.4996 ^ g_port[1].u_port.u_link.u_macro/B_DOUT[3] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                -0.3655   10.4264   library setup time
                                          10.4264   data required time
                                         -10.1326   data arrival time
                                           0.2938   slack (MET)

The worst path between two registers is 0.304 ns, from ``g_port[1].u_port.u_write_side.carries_data[0]`` to ``g_port[1].u_port.bank_write_data[70]``, in the same report.

In shift mode the worst path is ``scan_en``, timed against ``core_clk``, into the scan enable of a ``fabric_clk`` register, which the constraints bound with an 8.5 ns ``set_max_delay``.

At the slow and typical corners the worst hold paths end at the RAM data inputs, whose hold time is 0.967 ns at the slow corner. At the fast corner the worst is a scan data input where the chain passes from port 1's write side to link 2's ingress. From ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: g_port[1].u_port.u_write_side.held_data[101]$_DFFE_PN0P_
   Endpoint: g_link[2].u_ingress.stage_data[53]$_DFF_PN0_
                       0.0147    0.0003    1.2684 v g_link[2].u_ingress.stage_data[53]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                -0.0926    1.2356   library hold time
                                           1.2356   data required time
                                          -1.2684   data arrival time
                                           0.0327   slack (MET)

The flow's own timing of the finished database (``final_timing.txt`` and ``final_shift_timing.txt`` in the flow's reports), with its own extraction and the same Liberty, met setup and hold in both modes at both of its corners.

Clock tree
==========

Insertion delay and skew are measured by the project's clock-tree script (``make clock-tree``) on run 22's final database with sign-off's extracted parasitics, one session a corner. It reads the arrival of ``core_clk`` at every register clock pin and holds the latest arrival to 3.0 ns and the spread to 0.6 ns at the slow corner. From its slow-corner session (``build/scripts/clock_tree/slow.log``):

.. code-block:: text

   FIGURE clock_latency_max_ns_slow 2.817
   FIGURE clock_latency_mean_ns_slow 2.645
   FIGURE clock_latency_min_ns_slow 2.341
   FIGURE clock_latency_midpoint_mean_ns_slow 2.519
   FIGURE clock_skew_ns_slow 0.476
   clock_tree: slow: clock latest at g_port[1].u_port.bank_write_data[5]$_DFFE_PN0P_/CLK (2.817 ns), earliest at g_link[0].u_ingress.stage_data[8]$_DFF_PN0_/CLK (2.341 ns)
   PASS clock_tree_slow

.. list-table:: Clock tree, run 22 (the project's clock-tree script)
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion delay, latest register
     - 3.0 ns
     - 2.817 ns
     - 1.870 ns
     - 1.349 ns
   * - ``core_clk`` mean arrival at the registers
     -
     - 2.645 ns
     - 1.728 ns
     - 1.203 ns
   * - ``core_clk`` skew over 11,408 register pins
     - 0.6 ns
     - 0.476 ns
     - 0.315 ns
     - 0.252 ns
   * - ``core_clk`` at the 20 SRAM clock pins
     -
     - 1.900 to 2.223 ns
     - 1.224 to 1.453 ns
     - 0.838 to 1.012 ns
   * - ``fabric_clk``, mean arrival and skew over 63 pins
     -
     - 0.448 ns, 0.041 ns
     - 0.289 ns, 0.042 ns
     - 0.195 ns, 0.041 ns
   * - Worst enable slack of the 15 root clock gates and copies
     -
     - 4.751 ns
     - 6.087 ns
     - 6.805 ns

Both limits are met, with 183 ps and 124 ps to spare. The tree stage gives a root gate whose far registers form a large group a copy of itself at that group's centre (specification, section Clock gating). Run 22 has four copies: one for each port gate, west of the die centre, and one at each side for the register gate. The latest register lies under port 1's copy, whose 334 pins span 2.122 to 2.817 ns at the slow corner, and the earliest under link 0's gate (2.341 to 2.740 ns). The SRAM clock pins are reached before the earliest register.

The clock stage after routing found no setup miss ending under a leaf in any of its three rounds, so no leaf was delayed for useful skew (``clock eco: 0 leaves below setup misses, 0 delayed`` in ``clock_eco_1.log`` to ``clock_eco_3.log``). Its first round added 18 balance buffers, 8 SRAM clock buffers and one buffer beside a slow driver on a setup path, and the later rounds added only hold buffers.

Sign-off's own clock checks pass. Clock pin slew is at most 58.4 ps at the typical corner against 150 ps, the port registers of mode func lie within 0.207 ns of the mean arrival at the slow corner against 0.5 ns, and the goals give a skew of 0.453 ns and a mean latency of 2.519 ns as sign-off measures them (``report.json``).

Power
=====

Power is taken at the typical corner in mode func, with the activity of the testbench's sustained workload (``+test=workload``) as sign-off simulates it without cell delays, so glitch power is left out. Full load is the window in which four links run at full rate, and idle is a later window in which the links are in blanking with both clocks running. Standard-cell power is the total less the macros' power, summed from the power check's per-instance table (``power/instances.tsv``). The idle window is a second power run of the idle-power check (``build/signoff/power_idle``).

.. list-table:: Power, run 22
   :header-rows: 1

   * - Window
     - Time (ns)
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
   * - Full load
     - 22,726 to 42,724.5
     - 167.157 *SRAM model*
     - 19.988 *SRAM model*
     - 147.170
   * - Idle
     - 65,790.8 to 75,790.8
     - 5.563 *SRAM model*
     - 0.003 *SRAM model*
     - 5.560

The idle standard-cell power is 5.560 mW, 3.78% of the full-load 147.170 mW, against the specification's limit of 15% (``make idle-power``). Clock power at full load is 66.55 mW (``report.json``).

Hold buffers
============

The routed database holds 1,186 hold buffers (all ``sg13g2_buf_1``) of 8,608 um2, 0.554% of the 1,552,493 um2 of standard cells, against a limit of 8%. ``make hold-area`` passes, and its count agrees with every repair stage's database and log. From its run on run 22:

.. code-block:: text

   hold_area: 4_cts.odb gains 288 hold buffers, and cts.log and cts_shift.log report 280 + 7 + 1
   hold_area: 5_1_grt.odb gains 313 hold buffers, and global_route.log reports 313
   hold_area: 5_2_clock_1.odb gains 460 hold buffers, and clock_eco_1.log reports 460
   hold_area: 5_2_clock_2.odb gains 116 hold buffers, and clock_eco_2.log reports 116
   hold_area: 5_2_clock.odb gains 9 hold buffers, and clock_eco_3.log reports 9
   FIGURE hold_buffers 1186
   FIGURE hold_buffer_area_um2 8607.51
   FIGURE hold_area_pct 0.554
   PASS hold_area

Static IR drop
==============

Sign-off solves the static drop of each rail with ideal supplies at the block's 35 TopMetal1 pin straps of that rail, at 1.20 V with the full-load power of 167.2 mW, of which the macros' share rests on their Liberty views. From ``ir/VDD.log``:

.. code-block:: text

   Total power      : 1.67e-01 W
   Worstcase IR drop: 1.70e-03 V
   Percentage drop  : 0.14 %

.. list-table:: Static IR drop, run 22
   :header-rows: 1

   * - Rail
     - Limit
     - Worst drop
   * - ``VDD``
     - 3%
     - 0.14% (1.70 mV) *SRAM model*
   * - ``VSS``
     - 3%
     - 0.12% (1.46 mV) *SRAM model*

Both worst points lie at clock buffers below the port gates' copies, in the west half of the die. The ``VDD`` point is under port 1's copy at (996.7, 558.9) um and the ``VSS`` point under port 0's copy at (939.6, 1,213.8) um (``ir`` in ``report.json``).

Latency and credits
===================

The testbench measures these in core cycles on an empty port without contention (``+test=latency``), and throughput in the sustained window of ``+test=workload``. The freed-cell figure counts from the read of the cell's last beat, the cycle that frees the cell, as the specification defines it. From ``bench/run.test=latency.log``, ``bench/run.test=errors.log`` and ``bench/run.test=workload.log``:

.. list-table:: Testbench figures, sign-off run 22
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

Coverage is 99.8% of lines and 99.6% of branches with the coverage check's extra benches, and 99.6% and 99.2% by the design's own testbench alone, which is the figure that binds at a release. The extra benches include ``+test=discard_walks`` and ``+test=odd_lengths``, and every bench run passed. The mutant check kills 27 of 30 in the main draw, where one more mutant was proved equivalent, and 19 of 20 in the control draw, where one more was proved equivalent as well (``mutants/mutants.csv``).

Approved cells
==============

``flow/off_list.py`` on the routed database of run 22 (88,859 standard cells, 1,118 of them antenna diodes, and 10 macros, fill left out), run by the finish stage, found no instance off the approved list:

.. code-block:: text

   PASS no instance of build/bisque_agg/final.odb is off the approved list

Sign-off verdict
================

Sign-off of run 22 (``signoff run signoff/bisque_agg.toml -j 8 --record`` inside ``make -k signoff`` at 808e929) gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record were not applicable. It wrote its 23 figures to ``runs/signoff.csv``. DRC took 2,287 s.

.. list-table:: Sign-off checks of run 22
   :header-rows: 1

   * - Status
     - Checks
   * - Pass
     - lock, design, bench (16 of 16), size, structure, placement, antenna, crossings (11 of 11), grid, macros, coverage, parasitics, electrical (19 of 19), corners, slack (39 of 39), exceptions, clocks (16 of 16), constrained, sdc, routing, power, gatesim (24 of 24), equiv, rtl, mutants, ir, lvs (11 of 11), drc (3 of 3), goals (6 of 6)
   * - Not applicable
     - frozen, rebuilt, levels, faults, record

The project's own checks, run in the same ``make -k signoff`` after sign-off, all passed: ``reset_xprop`` on the synthesized and the final netlist, ``scan_shift`` (8 chains, 11,471 registers), ``hold_area``, ``top_metal2`` (no TopMetal2 shape in the GDS or the database), ``idle_power``, ``clock_tree`` and ``utilization`` (52.86% at the start, 62.68% in the final database). ``make -k signoff`` ended with status 0.
