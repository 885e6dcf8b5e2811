Run 21: the clock tree of release 1.3
=====================================

Run 21 lays out release 1.3 again from an empty build folder, with a tree stage that gives far register groups a root gate of their own and a clock stage that repairs the last setup misses on the routed wires. Runs 18 to 20 had missed the core insertion delay and skew limits (runs/18_release13.rst). Sign-off of its layout gave **SIGNOFF PASS** at d8e7192, and every own check and the views pass.

How the run was made
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command and result
   * - Synthesis to detailed routing
     - b51e4fb, clean checkout, empty build folder
     - ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` from 08:34. Flow to detailed routing in 60 minutes. The run was stopped in the clock stage, whose first round left setup at -0.396 ns.
   * - Clock stage, second try
     - 5233742
     - ``make finish``: the stage keys kept synthesis to detailed routing and redid the clock stage. Stopped after its first round (-0.074 ns).
   * - Clock stage, third try
     - 41c8d29
     - The same, stopped after its first round (-0.038 ns).
   * - Clock stage, fill and GDS
     - 03b2d2f
     - ``make finish``, 10:47 to 11:36. Then ``make -k signoff`` with the same settings ran sign-off and the own checks on that layout, and ``make -j 4 views views-check`` wrote and read back the views.

The stages up to detailed routing read the same files at 03b2d2f as at b51e4fb, so the layout is the one that ``make`` builds at 03b2d2f from an empty folder. A placement and tree-stage trial on run 18's placement database, before b51e4fb, gave the same figures as this run to the last digit.

The tree stage
--------------

Run 18's tree ended one branch under port 1's gate at 3.212 ns. Port 1 has 350 registers (the scheduler's deficits, the queue counts and the write data registers beside the west payload macros) more than 900 um west of the centre of its other registers, and the tree builder reached them over level-7 nets of 1,300 to 1,500 um from buffers near the port. The stage's balance takes the latest register as its target, so every other gate's tree was lifted to it. The same tree hung 27 registers on nets that also drive tree buffers, a level above their neighbours, and after routing one of them (port 1's ``bank_write_data[51]``) was the earliest register of the design.

b51e4fb changes ``flow/cts.tcl`` in two ways:

- A root gate whose registers include 32 or more lying over 900 um west or east of their centre gets a copy of itself at the centre of that group, with the same clock, enable and test enable, which clocks that group alone. Each port gate got one copy (353 and 350 registers) and the register gate two (155 west and 201 east). A copy is a root gate like the others, with a driver and a tree of its own, and the balance treats it as a tap.
- Registers within 120 um of a net that drives tree buffers get one leaf buffer at their centre (27 registers on 24 nets).

.. list-table:: Tree stage, slow corner, placement estimate
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 21
   * - Registers after the tree builder
     - 2.497 to 3.205 ns
     - 2.518 to 2.902 ns
   * - Balance target, buffers added
     - 3.205 ns, 27
     - 2.902 ns, 10
   * - Setup WNS after the stage's repair
     - -0.847 ns
     - -0.824 ns
   * - Setup WNS at global route, after repair
     - -0.329 ns
     - -0.679 ns

The tree no longer has a late branch. Global route read setup 0.35 ns worse than in run 18, on the paths from port 0's free map through the write side's arbitration to ``bank_write_data`` beside the west payload macros. Those registers are now clocked by port 0's copy, about as early as the rest of the port. In run 18 they sat on the late branches of port 0's tree, which gave those paths about 0.3 ns of skew in their favour.

The clock stage
---------------

After routing, the first round of the clock stage read the registers from 2.197 to 2.807 ns on extracted wires, 0.1 to 0.4 ns earlier than the placement estimate, and setup at -0.370 ns. Every path under 0 ns ran from ``g_port[0].u_port.u_free_map.odd_count[0]`` to the west write data registers, and the last gate of each, an ``a21oi_2``, drove 0.30 pF of wire with 1.9 ns of slew (within the library's limit, so no repair had touched it). The first round's balance lifted both ends of those paths by the same two buffers, and the second round read -0.396 ns.

The clock stage (``flow/clock_eco.tcl``) gained two rules, applied in every round on extracted wires:

- A driver on a path under 0.1 ns of setup slack at the slow corner whose output slew exceeds 0.5 ns gets a ``buf_16`` beside it, which then drives the wire. With a bound of 0.8 ns (5233742) the first round left -0.074 ns behind an ``a21oi_2`` with 0.61 ns of slew; at 0.5 ns (41c8d29) it left -0.038 ns, on paths whose delay lay in long wires after wire buffers rather than in one slow stage.
- A leaf buffer whose registers end setup paths under 0.02 ns of slack gets a ``buf_16`` ahead of it (about 0.1 ns), if each of its registers starts paths with at least 0.2 ns of setup slack, takes its data with at least 0.15 ns of hold slack, and stays under 2.95 ns and within 0.5 ns of the earliest register (03b2d2f). The write data registers launch only into the payload macros, whose hold the later clock helps.

.. list-table:: Clock stage of run 21 (03b2d2f)
   :header-rows: 1

   * - Round
     - What it did
     - Setup WNS before, slow (ns)
     - Hold WNS before, slow and fast (ns)
   * - 1
     - 31 balance buffers (target 2.807 ns), 8 SRAM clock buffers, 17 slow drivers buffered, 1 leaf delayed, 191 hold buffers on 163 pins, 787 nets routed again
     - -0.370
     - -0.026, -0.010
   * - 2
     - 1 slow driver buffered, 2 leaves delayed, 125 hold buffers on 69 pins, 152 nets routed again
     - -0.031
     - -0.042, -0.038
   * - 3
     - 5 hold buffers on 5 pins, 17 nets routed again
     - met (+0.05)
     - met (+0.03)

After the second round the registers run from 2.410 ns (under link 0's gate) to 2.898 ns (port 0's copy, whose two leaves were delayed), 0.488 ns apart. The final database met setup and hold in both modes at both of the flow's corners on its own extraction (worst setup +0.05 ns, worst hold +0.04 ns).

Sign-off
--------

``signoff run signoff/bisque_agg.toml -j 8 --record`` at 03b2d2f, 11:36 to 12:34, passed 28 checks and failed goals on one item: the pending row of the core skew goal, under which nothing failed any more (the goal read 0.471 ns against 0.6 ns). d8e7192 removes that row and the clock-tree check's row, and the same command at d8e7192, with its own output folder, 12:46 to 13:47, gave **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels, faults and record were not applicable. DRC took 3,662 s. Both runs wrote the figures to ``signoff.csv``, the second last (excerpt in ``21_signoff.txt``).

.. list-table:: Sign-off figures, run 20 against run 21
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - Setup slack, worst (func, slow)
     - +0.069 ns
     - +0.054 ns, ``g_port[0].u_port.u_free_map.odd_count[0]`` to ``bank_write_data[37]``
   * - Setup slack, shift (slow)
     - +0.973 ns
     - +0.969 ns
   * - Hold slack, worst (fast, both modes)
     - +0.045 ns
     - +0.035 ns, ``g_port[1].u_port.u_write_side.held_data[41]`` to port 0's ``held_data[237]``
   * - Clock pin slew (registers, typical)
     - 65.6 ps
     - 57.8 ps
   * - Core skew (sign-off's goal figure)
     - 0.708 ns
     - 0.471 ns
   * - IR drop, VDD and VSS
     - 0.19% and 0.16%
     - 0.16% and 0.14%
   * - Power, full load (typical)
     - 166.11 mW
     - 163.44 mW
   * - Standard-cell area, cells
     - 1,536,385 um2, 87,373
     - 1,533,723 um2, 87,188
   * - Coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - Mutants, main and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The own checks after the first sign-off run all passed: reset four-state on both netlists, scan shift (8 of 8 chains, 11,389 registers), hold area (1,044 buffers, 0.494% of cell area, every stage's count against its log), TopMetal2 (no shape), idle power (3.99%, 5.72 of 143.45 mW), utilization (52.6%, 59.5% and 62.3%), and the clock tree:

.. code-block:: text

   FIGURE clock_latency_max_ns_slow 2.905
   FIGURE clock_latency_mean_ns_slow 2.666
   FIGURE clock_latency_min_ns_slow 2.410
   FIGURE clock_skew_ns_slow 0.495
   clock_tree: slow: clock latest at g_port[0].u_port.u_egress.bank_capture[82]$_DFF_PN0_/CLK (2.905 ns), earliest at g_link[0].u_ingress.entry_high[18]$_DFFE_PN0P_/CLK (2.410 ns)
   PASS clock_tree

Insertion delay and skew meet the limits with 95 ps and 105 ps to spare, and the worst root gate enable slack is 4.868 ns over the 15 gates and copies. ``make -j 4 views views-check`` passed.

What was not checked
--------------------

- The copy rule's bounds (900 um, 32 registers) were set on run 18's placement, and the clock stage's bounds (0.5 ns of slew, the useful-skew margins) on this run's routed database. No other placement was tried with them.
- The useful skew is chosen from the flow's extraction at the slow corner. Sign-off's figures for the same paths are given above.
