=======
Results
=======

Bisque-AGG is closed as one flat block on IHP SG13G2 with the approved cell list. Every figure on this page comes from run 8, the layout of the frozen RTL (3e07914) made with the flow of b2ffd47, from the sign-off run on that layout and from the project's own checks on it, unless a line says otherwise. Run 9, the release run (``make -k signoff`` from a clean checkout of 1bb27f2), made the same layout byte for byte and gave SIGNOFF PASS with the same figures (see Sign-off verdict below).

Figures marked *SRAM model* rest on the kit's Liberty views of the two SRAM macros, which we have not compared with a circuit simulation of the macros. At the fast corner the macros are timed with their -55 C view, since the kit has no -40 C view of them.

Timing
======

Sign-off times both modes at three corners on the extracted layout with 5% OCV, against the specification's clocks and port budgets. The slow corner is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The table gives the worst path of every path group in the report, recovery and removal checks included.

.. list-table:: Worst setup and hold slack, run 8
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Worst setup path
     - Hold slack (ns)
     - Worst hold path
   * - func
     - slow
     - 0.249 (recovery)
     - ``u_core_reset.stage_second`` to ``g_port[1].u_port.u_free_map.odd_free[16]``
     - 0.115 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[14]`` to ``g_port[1].u_port.u_bank0.u_lo/A_DIN[14]``
   * - func
     - typical
     - 2.280
     - ``port0_ready`` to ``port0_data[60]``
     - 0.077 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[56]`` to ``g_port[1].u_port.u_bank0.u_hi/A_DIN[24]``
   * - func
     - fast
     - 3.122
     - ``port0_ready`` to ``port0_data[52]``
     - 0.047
     - ``g_port[0].u_port.u_dwrr.deficit[89]`` to ``g_port[0].u_port.quantum[87]/SCD``
   * - shift
     - slow
     - 0.535 (reset input, ``set_max_delay``)
     - ``core_rst_n`` to ``g_port[1].u_port.u_free_map.even_free[25]``
     - 0.115 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[14]`` to ``g_port[1].u_port.u_bank0.u_lo/A_DIN[14]``
   * - shift
     - typical
     - 3.762
     - ``core_rst_n`` to ``g_port[1].u_port.u_free_map.even_free[25]``
     - 0.077 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[56]`` to ``g_port[1].u_port.u_bank0.u_hi/A_DIN[24]``
   * - shift
     - fast
     - 5.612
     - ``core_rst_n`` to ``g_port[1].u_port.u_free_map.even_free[25]``
     - 0.047
     - ``g_port[0].u_port.u_dwrr.deficit[89]`` to ``g_port[0].u_port.quantum[87]/SCD``

Every mode and corner meets setup and hold. The write side's data select, which missed by 1.47 ns in run 7, is now the worst register-to-register path at the slow corner with 0.488 ns (``carries_data[3]`` to ``bank_write_address[17]`` of port 0). The worst setup path overall is the release of the core reset into the free map of port 1, timed as a recovery check. The worst register-to-register path, from ``timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: g_port[0].u_port.u_write_side.carries_data[3]$_DFFE_PN0P_
   Endpoint: g_port[0].u_port.bank_write_address[17]$_DFFE_PN0P_
                                  -0.3583   10.6461   library setup time
                                            10.6461   data required time
                                           -10.1586   data arrival time
                                             0.4875   slack (MET)

The worst hold path, from ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: g_port[0].u_port.u_dwrr.deficit[89]$_DFF_PN0_
   Endpoint: g_port[0].u_port.quantum[87]$_DFFE_PN0P_
                                  -0.0923    1.1829   library hold time
                                             1.1829   data required time
                                            -1.2300   data arrival time
                                             0.0471   slack (MET)

The flow's own timing of the finished database, with the same extraction but the flow's copy of the libraries, read -0.007 ns of hold at the fast corner on the removal check of ``u_csr.u_ahb_front.state[7]``. Sign-off times that check at 0.344 ns.

Clock tree
==========

Insertion delay and skew are measured by the project's clock-tree script (``make clock-tree``) on run 8's final database with sign-off's extracted parasitics, one session a corner. It reads the arrival of ``core_clk`` at every register clock pin and holds the latest arrival to 3.0 ns and the spread to 0.6 ns at the slow corner. From ``build/own8.log``:

.. code-block:: text

   FIGURE clock_latency_max_ns_slow 3.079
   FIGURE clock_latency_mean_ns_slow 2.780
   FIGURE clock_latency_min_ns_slow 2.510
   FIGURE clock_skew_ns_slow 0.569
   clock_tree: slow: clock latest at g_link[0].u_ingress.in_vc[1]$_DFFE_PN0P_/CLK (3.079 ns), earliest at g_port[1].u_port.u_queue_mgr.count[15]$_DFFE_PN0P_/CLK (2.510 ns)
   FAIL clock_tree: insertion delay 3.079 ns (target <= 3.0 ns)

.. list-table:: Clock tree, run 8 (the project's clock-tree script)
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion delay, latest register
     - 3.0 ns
     - 3.079 ns (missed)
     - 1.954 ns
     - 1.350 ns
   * - ``core_clk`` mean arrival at the registers
     -
     - 2.780 ns
     - 1.776 ns
     - 1.210 ns
   * - ``core_clk`` skew over 11,016 register pins
     - 0.6 ns
     - 0.569 ns
     - 0.351 ns
     - 0.286 ns
   * - ``core_clk`` at the 20 SRAM clock pins
     -
     - 1.831 to 2.049 ns
     - 1.150 to 1.310 ns
     - 0.757 to 0.883 ns
   * - ``fabric_clk``, mean arrival and skew over 62 pins
     -
     - 0.458 ns, 0.028 ns
     - 0.295 ns, 0.026 ns
     - 0.198 ns, 0.025 ns
   * - Worst enable slack of the 11 root clock gates
     -
     - 4.490 ns (``g_port_gate[0]``)
     - 5.947 ns
     - 6.726 ns

Skew meets its limit. The latest arrival misses 3.0 ns by 79 ps on the ingress's input registers of link 0, so the clock-tree check fails on run 8 and the insertion delay stands as a miss. Those registers sit at the west edge and take their clock through the always-enabled input gates at the die centre and back, and the tree builder balances the other gated trees towards them. The SRAM clock pins are tapped about 0.7 ns earlier than the registers at the slow corner. Sign-off's clocks check passed every item except the two rows of the pending list (see Sign-off verdict), so the clock pin slew at the typical corner, which run 7 missed, is now within 150 ps.

Power
=====

Power is taken at the typical corner in mode func, with the activity of the testbench's sustained workload (``+test=workload``) as sign-off simulates it without cell delays, so glitch power is left out. Full load is the window in which four links run at full rate, and idle is a later window in which the links are in blanking with both clocks running. Standard-cell power is the total less the macros' power, summed from the power check's per-instance table (``power/instances.tsv``).

.. list-table:: Power, run 8
   :header-rows: 1

   * - Window
     - Time (ns)
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
   * - Full load
     - 22,726 to 42,724.5
     - 164.914 *SRAM model*
     - 19.979 *SRAM model*
     - 144.935
   * - Idle
     - 65,790.8 to 75,790.8
     - -
     - -
     - 4.887

The idle standard-cell power of run 8 is 4.887 mW, 3.37% of the full-load 144.935 mW, against the specification's limit of 15% (``make idle-power`` run from the flow commit's worktree on run 8's layout, whose full-load run gave the same 144.935 mW as the sign-off power check).

Hold buffers
============

The routed database holds 1,199 hold buffers (1,197 ``sg13g2_buf_1`` and 2 ``sg13g2_buf_4``) of 8,716 um2, 0.58% of the 1,503,161 um2 of standard cells, against a limit of 8%. ``make hold-area`` passes, and its count agrees with the repair stages' databases and logs. From ``build/own8.log``:

.. code-block:: text

   hold_area: 4_cts.odb gains 784 hold buffers, and cts.log and cts_shift.log report 664 + 25 + 95
   hold_area: 5_1_grt.odb gains 415 hold buffers, and global_route.log reports 6; 2 insertions were rolled back (hold13401 hold13550), and the 6 buffers numbered after the last one match the log
   FIGURE hold_buffers 1199
   FIGURE hold_buffer_area_um2 8716.38
   FIGURE hold_area_pct 0.580
   PASS hold_area

Static IR drop
==============

Sign-off solves the static drop of each rail with ideal supplies at the block's 35 TopMetal1 pin straps of that rail, at 1.20 V with the full-load power of 164.9 mW, of which the macros' share rests on their Liberty views. From ``ir/VDD.log``:

.. code-block:: text

   Total power      : 1.65e-01 W
   Supply voltage   : 1.20e+00 V
   Worstcase IR drop: 1.66e-03 V
   Percentage drop  : 0.14 %

.. list-table:: Static IR drop, run 8
   :header-rows: 1

   * - Rail
     - Limit
     - Worst drop
     - Where
   * - ``VDD``
     - 3%
     - 0.138% (1.66 mV) *SRAM model*
     - ``clkbuf_3_4_0_g_port[1].u_port.clk_regs`` at (2,057.52, 318.03) um
   * - ``VSS``
     - 3%
     - 0.125% (1.50 mV) *SRAM model*
     - ``clkbuf_7_40__f_g_port[0].u_port.clk_regs`` at (1,637.04, 1,099.59) um

Latency and credits
===================

The testbench measures these in core cycles on an empty port without contention (``+test=latency``), and throughput in the sustained window of ``+test=workload``. Two versions of the testbench give the figures below, both on the frozen RTL (3e07914):

- Sign-off run 8 ran the testbench of b2ffd47. It counts the freed-cell figure by the old definition, from the port transfer of the cell's last beat, which is three cycles after the free, so it prints -1.
- The current testbench (9b5931a and later) counts from the read issue of the cell's last beat, which frees the cell, as the specification now defines it. It was run through ``signoff run --only lock,design,bench,coverage`` on its own, not in sign-off run 8.

From the log of ``+test=latency`` with the current testbench:

.. code-block:: text

   note: 17 packets timed, 443 credits timed
   note: credit_cycles counts from the read of the cell's last beat, which frees the cell
   FIGURE latency_cycles 11
   FIGURE credit_cycles 3
   BENCH PASS

.. list-table:: Testbench figures on RTL 3e07914
   :header-rows: 1

   * - Figure
     - Limit
     - Testbench of b2ffd47 (sign-off run 8)
     - Current testbench (9b5931a)
   * - Last word in to first beat out (``bench_latency_cycles``)
     - 12 cycles
     - 11 cycles
     - 11 cycles
   * - Freed cell to credit out (``bench_credit_cycles``)
     - 4 cycles
     - -1 cycle (old definition)
     - 3 cycles
   * - Walker's free to credit out, discarded cells (``bench_discard_free_credit_cycles``)
     - 4 cycles
     - not printed
     - 3 cycles
   * - Error end at the link pins to the first credit of a discarded packet (``bench_discard_credit_cycles``)
     -
     - 8 cycles
     - 8 cycles
   * - Port throughput (``bench_port_gbps``)
     - 7.5 Gb/s
     - 7.521 Gb/s
     - 7.521 Gb/s (2,350 beats on each port in a window of 2,350 cycles)

Approved cells
==============

``flow/off_list.py`` on the routed database of run 8 (86,576 standard cells and 10 macros), run by the finish stage, found no instance off the approved list:

.. code-block:: text

   PASS no instance of build/bisque_agg/final.odb is off the approved list

Sign-off verdict
================

The release run 9 gave SIGNOFF PASS: 29 checks passed and none failed, with frozen, rebuilt, levels, faults and record not applicable (it wrote its figures to ``runs/signoff.csv``). Its figures equal run 8's below. Sign-off run 8 (``signoff run signoff/bisque_agg.toml -j 8`` on the layout of run 8) gave SIGNOFF FAIL, with 25 checks passed and five failed, as the table shows.

.. list-table:: Sign-off checks of run 8
   :header-rows: 1

   * - Status
     - Checks
   * - Pass
     - lock, design, bench (16 of 16), size, structure, placement, coverage, crossings (8 of 8), equiv, grid, parasitics, macros, corners, exceptions, constrained, sdc, power, routing, gatesim (24 of 24), rtl, ir, mutants, lvs (11 of 11), drc (3 of 3), goals (6 of 6)
   * - Fail
     - antenna (1 of 2 items), electrical (19 of 27), slack (39 of 42), clocks (16 of 18), record (22 of 24)
   * - Not applicable
     - frozen, rebuilt, levels, faults

Every failed item is a row of the pending list that the flow commit b2ffd47 still carried from run 7, for a class that now passes. The command fails such a row:

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 383 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row bisque_agg:slack:setup/func/slow_1p08V_125C: remove the row

The other failed items read the same for antenna (``nets``), for slew and load at each corner and mode (electrical) and for the clock pin slew at the typical corner in both modes (clocks). Every measured item of these four checks passed, so setup, hold, slew, load, clock pin slew and antennas are met on run 8. The pending list of the main branch no longer holds these rows. The record check failed on two figures that moved from run 7's ``signoff.csv``: setup slack (-1.470 to +0.249 ns) and the excepted endpoints (22,472 to 22,478). DRC passed in 4,778 s, and the goals passed with a skew of 0.545 ns, a mean latency of 2.615 ns and port registers within 0.288 ns of the mean.
