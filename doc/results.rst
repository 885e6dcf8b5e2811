=======
Results
=======

This page gives the detailed results of run 21, the release run of 1.3 at commit 03b2d2f, from the sign-off run on its layout and from the project's own checks on it, unless a line says otherwise.

Figures marked *SRAM model* rest on the kit's Liberty views of the two SRAM macros, which we have not compared with a circuit simulation of the macros. At the fast corner the macros are timed with their -55 C view, since the kit has no -40 C view of them.

Timing
======

Sign-off times both modes at three corners on the extracted layout with 5% OCV, against the specification's clocks and port budgets. The slow corner is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The table gives the worst path of every path group in the report, recovery and removal checks included.

.. list-table:: Worst setup and hold slack, run 21
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Worst setup path
     - Hold slack (ns)
     - Worst hold path
   * - func
     - slow
     - 0.054
     - ``g_port[0].u_port.u_free_map.odd_count[0]`` to ``g_port[0].u_port.bank_write_data[37]``
     - 0.074 *SRAM model*
     - ``g_port[0].u_port.bank_write_data[120]`` to ``g_port[0].u_port.u_bank1.u_hi``
   * - func
     - typical
     - 2.294
     - ``port0_ready`` to ``port0_last``
     - 0.067 *SRAM model*
     - as at slow
   * - func
     - fast
     - 3.109
     - ``port0_ready`` to ``port0_last``
     - 0.035
     - ``g_port[1].u_port.u_write_side.held_data[69]`` to the scan input of ``g_port[0].u_port.u_write_side.held_data[175]``
   * - shift
     - slow
     - 0.969 (``set_max_delay``)
     - ``scan_en`` into ``u_csr.u_ahb_front.u_core_alive_sync.stage_first``
     - 0.074 *SRAM model*
     - as in func
   * - shift
     - typical
     - 2.972 (``set_max_delay``)
     - as at slow
     - 0.067 *SRAM model*
     - as in func
   * - shift
     - fast
     - 4.122 (``set_max_delay``)
     - as at slow
     - 0.035
     - as in func

Every mode and corner meets setup and hold. The worst setup path runs on ``core_clk`` from a free-cell count of port 0 to a write data register of its RAM channel, from ``timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: g_port[0].u_port.u_free_map.odd_count[0]$_DFF_PN0_
   Endpoint: g_port[0].u_port.bank_write_data[37]$_DFFE_PN0P_
                             -0.3504   10.5849   library setup time
                                       10.5849   data required time
                                      -10.5307   data arrival time
                                        0.0542   slack (MET)

In shift mode the worst path is ``scan_en``, timed against ``core_clk``, into the scan enable of a ``fabric_clk`` register, which the constraints bound with an 8.5 ns ``set_max_delay``.

At the slow and typical corners the worst hold paths end at the RAM data inputs, whose hold time is 0.917 ns at the slow corner. At the fast corner the worst is a scan data input where the chain passes from port 1's write side to port 0's. From ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: g_port[1].u_port.u_write_side.held_data[69]$_DFFE_PN0P_
   Endpoint: g_port[0].u_port.u_write_side.held_data[175]$_DFFE_PN0P_
                             -0.1005    1.1592   library hold time
                                        1.1592   data required time
                                       -1.1945   data arrival time
                                        0.0353   slack (MET)

The flow's own timing of the finished database (``final_timing.txt`` and ``final_shift_timing.txt`` in the flow's reports), with its own extraction and the same Liberty, met setup and hold in both modes at both of its corners.

Clock tree
==========

Insertion delay and skew are measured by the project's clock-tree script (``make clock-tree``) on run 21's final database with sign-off's extracted parasitics, one session a corner. It reads the arrival of ``core_clk`` at every register clock pin and holds the latest arrival to 3.0 ns and the spread to 0.6 ns at the slow corner. From its slow-corner session (``build/scripts/clock_tree/slow.log``):

.. code-block:: text

   FIGURE clock_latency_max_ns_slow 2.905
   FIGURE clock_latency_mean_ns_slow 2.666
   FIGURE clock_latency_min_ns_slow 2.410
   FIGURE clock_latency_midpoint_mean_ns_slow 2.539
   FIGURE clock_skew_ns_slow 0.495
   clock_tree: slow: clock latest at g_port[0].u_port.u_egress.bank_capture[82]$_DFF_PN0_/CLK (2.905 ns), earliest at g_link[0].u_ingress.entry_high[18]$_DFFE_PN0P_/CLK (2.410 ns)
   PASS clock_tree_slow

.. list-table:: Clock tree, run 21 (the project's clock-tree script)
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion delay, latest register
     - 3.0 ns
     - 2.905 ns
     - 1.941 ns
     - 1.386 ns
   * - ``core_clk`` mean arrival at the registers
     -
     - 2.666 ns
     - 1.738 ns
     - 1.209 ns
   * - ``core_clk`` skew over 11,326 register pins
     - 0.6 ns
     - 0.495 ns
     - 0.354 ns
     - 0.276 ns
   * - ``core_clk`` at the 20 SRAM clock pins
     -
     - 1.968 to 2.243 ns
     - 1.273 to 1.483 ns
     - 0.877 to 1.049 ns
   * - ``fabric_clk``, mean arrival and skew over 63 pins
     -
     - 0.444 ns, 0.023 ns
     - 0.285 ns, 0.022 ns
     - 0.191 ns, 0.022 ns
   * - Worst enable slack of the 15 root clock gates and copies
     -
     - 4.868 ns
     - 6.180 ns
     - 6.877 ns

Both limits are met, with 95 ps and 105 ps to spare. The tree stage gives a root gate whose far registers form a large group a copy of itself at that group's centre (specification, section Clock gating). Run 21 has four copies: one for each port gate, west of the die centre, and one at each side for the register gate. The latest register lies under port 0's copy, whose 353 pins span 2.227 to 2.905 ns at the slow corner, and the earliest under link 0's gate (2.410 to 2.708 ns). The SRAM clock pins are reached before the earliest register.

Sign-off's own clock checks pass. Clock pin slew is at most 57.8 ps at the typical corner against 150 ps, the port registers of mode func lie within 0.209 ns of the mean arrival at the slow corner against 0.5 ns, and the goals give a skew of 0.471 ns and a mean latency of 2.539 ns as sign-off measures them (``report.json``).

Power
=====

Power is taken at the typical corner in mode func, with the activity of the testbench's sustained workload (``+test=workload``) as sign-off simulates it without cell delays, so glitch power is left out. Full load is the window in which four links run at full rate, and idle is a later window in which the links are in blanking with both clocks running. Standard-cell power is the total less the macros' power, summed from the power check's per-instance table (``power/instances.tsv``). The idle window is a second power run of the idle-power check (``build/signoff/power_idle``).

.. list-table:: Power, run 21
   :header-rows: 1

   * - Window
     - Time (ns)
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
   * - Full load
     - 22,726 to 42,724.5
     - 163.436 *SRAM model*
     - 19.988 *SRAM model*
     - 143.448
   * - Idle
     - 65,790.8 to 75,790.8
     - 5.724 *SRAM model*
     - 0.003 *SRAM model*
     - 5.721

The idle standard-cell power is 5.721 mW, 3.99% of the full-load 143.448 mW, against the specification's limit of 15% (``make idle-power``). Clock power at full load is 63.83 mW (``report.json``).

Hold buffers
============

The routed database holds 1,044 hold buffers (all ``sg13g2_buf_1``) of 7,577 um2, 0.494% of the 1,533,723 um2 of standard cells, against a limit of 8%. ``make hold-area`` passes, and its count agrees with every repair stage's database and log. From its run on run 21:

.. code-block:: text

   hold_area: 4_cts.odb gains 387 hold buffers, and cts.log and cts_shift.log report 346 + 6 + 35
   hold_area: 5_1_grt.odb gains 336 hold buffers, and global_route.log reports 336
   hold_area: 5_2_clock_1.odb gains 191 hold buffers, and clock_eco_1.log reports 191
   hold_area: 5_2_clock_2.odb gains 125 hold buffers, and clock_eco_2.log reports 125
   hold_area: 5_2_clock.odb gains 5 hold buffers, and clock_eco_3.log reports 5
   FIGURE hold_buffers 1044
   FIGURE hold_buffer_area_um2 7576.93
   FIGURE hold_area_pct 0.494
   PASS hold_area

Static IR drop
==============

Sign-off solves the static drop of each rail with ideal supplies at the block's 35 TopMetal1 pin straps of that rail, at 1.20 V with the full-load power of 163.4 mW, of which the macros' share rests on their Liberty views. From ``ir/VDD.log``:

.. code-block:: text

   Total power      : 1.63e-01 W
   Worstcase IR drop: 1.88e-03 V
   Percentage drop  : 0.16 %

.. list-table:: Static IR drop, run 21
   :header-rows: 1

   * - Rail
     - Limit
     - Worst drop
   * - ``VDD``
     - 3%
     - 0.16% (1.88 mV) *SRAM model*
   * - ``VSS``
     - 3%
     - 0.14% (1.73 mV) *SRAM model*

Both worst points lie at clock buffers below the port gates' copies, in the west half of the die (``ir`` in ``report.json``).

Latency and credits
===================

The testbench measures these in core cycles on an empty port without contention (``+test=latency``), and throughput in the sustained window of ``+test=workload``. The freed-cell figure counts from the read of the cell's last beat, the cycle that frees the cell, as the specification defines it. From ``bench/run.test=latency.log``, ``bench/run.test=errors.log`` and ``bench/run.test=workload.log``:

.. list-table:: Testbench figures, sign-off run 21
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

Coverage is 99.8% of lines and 99.6% of branches with the coverage check's extra benches, and 99.6% and 99.2% by the design's own testbench alone, which is the figure that binds at a release. The mutant check kills 26 of 30 in the main draw and 19 of 20 in the control draw, where one more mutant was proved equivalent (``mutants/mutants.csv``).

Approved cells
==============

``flow/off_list.py`` on the routed database of run 21 (87,188 standard cells, 1,121 of them antenna diodes, and 10 macros, fill left out), run by the finish stage, found no instance off the approved list:

.. code-block:: text

   PASS no instance of build/bisque_agg/final.odb is off the approved list

Sign-off verdict
================

Sign-off of run 21 (``signoff run signoff/bisque_agg.toml -j 8 --record`` at d8e7192) gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record were not applicable. It wrote its 23 figures to ``runs/signoff.csv``. DRC took 3,662 s. An earlier run on the same layout at 03b2d2f, inside ``make -k signoff``, passed the same 28 other checks and failed goals only on a row of the pending list for the core skew, under which nothing failed any more. d8e7192 removes that row. ``runs/21_signoff.txt`` holds the summary lines.

.. list-table:: Sign-off checks of run 21
   :header-rows: 1

   * - Status
     - Checks
   * - Pass
     - lock, design, bench (16 of 16), size, structure, placement, antenna, crossings (11 of 11), grid, macros, coverage, parasitics, electrical (19 of 19), corners, slack (39 of 39), exceptions, clocks (16 of 16), constrained, sdc, routing, power, gatesim (24 of 24), equiv, rtl, mutants, ir, lvs (11 of 11), drc (3 of 3), goals (6 of 6)
   * - Not applicable
     - frozen, rebuilt, levels, faults, record

The project's own checks, run after the first sign-off run on the same layout, all passed: ``reset_xprop`` on the synthesized and the final netlist, ``scan_shift`` (8 chains, 11,389 registers), ``hold_area``, ``top_metal2`` (no TopMetal2 shape in the GDS or the database), ``idle_power``, ``clock_tree`` and ``utilization`` (52.63% at the start, 62.27% in the final database).
