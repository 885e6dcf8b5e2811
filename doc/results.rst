=======
Results
=======

Bisque-AGG is closed as one flat block on IHP SG13G2 with the approved cell list. Every figure on this page comes from run 7, the layout of the frozen RTL (3e07914) made with the flow of 4a9bd3c, and from the sign-off run on that layout. The page is refreshed from the release run. Run 7 is not signed off, and its misses are listed in the run record and in the sign-off pending list.

Figures marked *SRAM model* rest on the kit's Liberty views of the two SRAM macros, which we have not compared with a circuit simulation of the macros. At the fast corner the macros are timed with their -55 C view, since the kit has no -40 C view of them.

Timing
======

Sign-off times both modes at three corners on the extracted layout with 5% OCV, against the specification's clocks and port budgets. The slow corner is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C.

.. list-table:: Worst setup and hold slack, run 7
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Worst setup path
     - Hold slack (ns)
     - Worst hold path
   * - func
     - slow
     - -1.470 (108 of 22,667 endpoints, TNS -28.35)
     - ``g_port[0].u_port.u_write_side.carries_data[3]`` to ``g_port[0].u_port.bank_write_data[126]``
     - 0.064 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[59]`` to ``g_port[1].u_port.u_bank0.u_hi/A_DIN[27]``
   * - func
     - typical
     - 2.082
     - ``port1_ready`` to ``port1_dt[3]``
     - 0.061
     - ``g_port[0].u_port.u_write_side.held_data[22]`` to ``g_link[1].u_ingress.stage_data[48]/SCD``
   * - func
     - fast
     - 2.972
     - ``port1_ready`` to ``g_port[1].u_port.u_egress.port_be_high``
     - -0.001 (1 endpoint)
     - ``g_port[0].u_port.u_write_side.held_data[22]`` to ``g_link[1].u_ingress.stage_data[48]/SCD``
   * - shift
     - slow
     - 3.945
     - ``core_rst_n`` to ``ANTENNA_271/A``
     - 0.064 *SRAM model*
     - ``g_port[1].u_port.bank_write_data[59]`` to ``g_port[1].u_port.u_bank0.u_hi/A_DIN[27]``
   * - shift
     - typical
     - 5.805
     - ``core_rst_n`` to ``ANTENNA_271/A``
     - 0.061
     - ``g_port[0].u_port.u_write_side.held_data[22]`` to ``g_link[1].u_ingress.stage_data[48]/SCD``
   * - shift
     - fast
     - 6.870
     - ``core_rst_n`` to ``ANTENNA_271/A``
     - -0.001 (1 endpoint)
     - ``g_port[0].u_port.u_write_side.held_data[22]`` to ``g_link[1].u_ingress.stage_data[48]/SCD``

Setup misses at the slow corner in mode func on the write side's data select into the bank data registers. Placement and global-route repair had met these paths, and the detailed routes of the select's fan-out nets came out longer than the global route's estimate. The hold miss is 1 ps on one scan input at the fast corner, in both modes. The worst output paths, recovery and removal all pass (output setup 2.247 ns and output hold 0.313 ns in func at the slow corner). The worst setup path, from ``timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: g_port[0].u_port.u_write_side.carries_data[3]$_DFFE_PN0P_
   Endpoint: g_port[0].u_port.bank_write_data[126]$_DFFE_PN0P_
                                  -0.5025   10.4225   library setup time
                                            10.4225   data required time
                                           -11.8923   data arrival time
                                            -1.4698   slack (VIOLATED)

The worst hold path, from ``timing/func/fast_1p32V_m40C/hold.rpt``:

.. code-block:: text

   Startpoint: g_port[0].u_port.u_write_side.held_data[22]$_DFFE_PN0P_
   Endpoint: g_link[1].u_ingress.stage_data[48]$_DFF_PN0_
                                  -0.1016    1.1772   library hold time
                                             1.1772   data required time
                                            -1.1760   data arrival time
                                            -0.0012   slack (VIOLATED)

Clock tree
==========

Insertion delay is sign-off's mean arrival of ``core_clk`` at the block's registers, and skew is the spread of that arrival, both at the slow corner. From the goals check of the sign-off run:

.. code-block:: text

   clock_skew_ns pass 0.5937 (at most 0.6)
   clock_latency_ns pass 2.503 (at most 3)

.. list-table:: Clock tree, run 7
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Source
   * - ``core_clk`` insertion delay
     - 3.0 ns
     - 2.503 ns (typical 1.597, fast 1.085)
     - Sign-off goal ``clock_latency_ns``
   * - ``core_clk`` skew
     - 0.6 ns
     - 0.594 ns
     - Sign-off goal ``clock_skew_ns``
   * - Port registers against the mean arrival, ``core_clk``
     - 300 ps
     - 290 ps (``g_link[2].u_ingress.in_vc[0]``, 2.793 against 2.503 ns)
     - Sign-off clocks check
   * - Port registers against the mean arrival, ``fabric_clk``
     - 300 ps
     - 12 ps (mean 0.425 ns)
     - Sign-off clocks check
   * - Clock pin slew, typical corner
     - 150 ps
     - 252.6 ps on 6 of 11,078 clock pins (missed)
     - Sign-off clocks check
   * - The project's own clock-tree report
     - 0.6 ns and 3.0 ns
     - Not yet run on run 7
     - The project's clock-tree script

Power
=====

Power is taken at the typical corner in mode func, with the activity of the testbench's sustained workload (``+test=workload``) as sign-off simulates it without cell delays, so glitch power is left out. Full load is the window in which four links run at full rate, and idle is a later window in which the links are in blanking with both clocks running. Standard-cell power is the total less the macros' power.

.. list-table:: Power, run 7
   :header-rows: 1

   * - Window
     - Time (ns)
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
   * - Full load
     - 22,726 to 42,724.5
     - 163.140 *SRAM model*
     - 19.981 *SRAM model*
     - 143.159
   * - Idle
     - 65,790.8 to 75,790.8
     - 4.358 *SRAM model*
     - 0.003 *SRAM model*
     - 4.355

Idle standard-cell power is 3.04% of full load, against the specification's limit of 15%. The full-load figures come from the power check of the sign-off run and the idle figures from a power-only sign-off run with the idle window. ``scripts/idle_power.py`` on the two runs printed:

.. code-block:: text

   FIGURE full_cell_power_mw 143.1588
   FIGURE idle_cell_power_mw 4.3551
   FIGURE idle_power_pct 3.04
   PASS idle_power

Hold buffers
============

The routed database holds 3,078 hold buffers of 22,339 um2, 1.5% of the 1,496,025 um2 of standard cells, against a limit of 8%. ``make hold-area`` fails its own cross-check on this layout, because the repair logs in the build folder name a different count from the database (3,028 in the run record, 3,382 once the log of the routed-database repair sat beside them):

.. code-block:: text

   FIGURE hold_buffers_logged 3382
   hold_area: the repair logs report 3382 hold buffers and build/bisque_agg/final.odb holds 3078
   FAIL hold_area

Static IR drop
==============

Sign-off solves the static drop of each rail with ideal supplies at the block's 35 TopMetal1 pin straps of that rail, at 1.20 V with the full-load power of 163.1 mW, of which the macros' share rests on their Liberty views. From ``ir/VDD.log``:

.. code-block:: text

   Total power      : 1.63e-01 W
   Supply voltage   : 1.20e+00 V
   Worstcase IR drop: 1.66e-03 V
   Percentage drop  : 0.14 %

.. list-table:: Static IR drop, run 7
   :header-rows: 1

   * - Rail
     - Limit
     - Worst drop
     - Where
   * - ``VDD``
     - 3%
     - 0.139% (1.66 mV) *SRAM model*
     - ``clkbuf_3_4_0_g_port[1].u_port.clk_regs`` at (2,057.52, 318.03) um
   * - ``VSS``
     - 3%
     - 0.110% (1.32 mV) *SRAM model*
     - ``clkbuf_6_2__f_g_port[1].u_port.clk_regs`` at (1,578.96, 706.47) um

Latency and credits
===================

The testbench measures these in core cycles on an empty port without contention (``+test=latency``), and throughput in the sustained window of ``+test=workload``. The freed-cell figure counts from the port transfer of the cell's last beat, which is three cycles after the free, so it can be negative. From the log of ``+test=latency``:

.. code-block:: text

   note: 17 packets timed, 443 credits timed
   FIGURE latency_cycles 11
   FIGURE credit_cycles -1
   BENCH PASS

.. list-table:: Testbench figures, run 7
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Last word in to first beat out (``bench_latency_cycles``)
     - 12 cycles
     - 11 cycles
   * - Freed cell to credit out (``bench_credit_cycles``)
     - 4 cycles
     - -1 cycle
   * - Error end at the link pins to the first credit of a discarded packet (``bench_discard_credit_cycles``)
     - 
     - 8 cycles
   * - Port throughput (``bench_port_gbps``)
     - 7.5 Gb/s
     - 7.521 Gb/s (2,350 beats on each port in a window of 2,350 cycles)

Approved cells
==============

``flow/off_list.py`` on the routed database of run 7 (87,887 standard cells and 10 macros) found no instance off the approved list:

.. code-block:: text

   PASS no instance of build/bisque_agg/final.odb is off the approved list
