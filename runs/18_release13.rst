Runs 18 to 20: release 1.3
==========================

Release 1.3 is one new layout of RTL that holds release 1.2's VC remap and the repairs of the discard walk, the AHB bridge across resets and the scheduler's refill, with ``scan_en`` timed in shift mode. Run 18 built it from an empty build folder and its sign-off found four classes of misses. Run 19 tried a flow-only slew target and was stopped. Run 20 continued run 18's routed database with a clock stage that buffers the SRAM clock pins and repairs hold in a third round, and its sign-off and own checks are the release's figures. Run 20's sign-off gave **SIGNOFF OPEN**: 28 checks passed and the core skew goal is open (0.708 ns against 0.6 ns), and the project's clock-tree check misses the insertion delay (3.099 ns against 3.0 ns). The release is not signed off.

How the runs were made
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, place
     - Command and result
   * - 18
     - clean checkout of 3904be1, empty build folder
     - ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, 03:28 to 06:20. Flow to GDS in 1 h 37 min, sign-off 75 minutes (DRC 57 of them), own checks after it.
   * - 19
     - clean checkout of 56c7878 (3904be1 with a slew target of 1.2 ns in the flow's repair), empty build folder
     - The same command, 04:13 to 05:15, stopped in global routing.
   * - 20
     - run 18's build folder copied, checkout at f1f1aef
     - ``make finish THREADS=4 ROUTE_THREADS=8``: the stage keys left synthesis to detailed routing as run 18 made them and redid the clock stage (three rounds), fill and GDS, 05:48 to 06:37. Then the worktree was moved to 656214f, which changes only the pending list, and ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran sign-off and the own checks on that layout from 06:38.

No run of f1f1aef from an empty build folder was made. The stages up to detailed routing read the same files at f1f1aef as at 3904be1.

Run 18
------

Synthesis gives 1,091,910 um2 of standard cells (144,779 cells before mapping to the approved list's sizes), 52.6% starting utilization in release 1.1's outline, which ``flow/settings.py`` now fixes (the outline derived from this synthesis would have been 4,687,208 um2 against the specification's 4,680,700). Timing through the flow, slow corner, mode func:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, fast (ns)
   * - Clock tree, after repair
     - -0.847
     - -18.8
     - 0.000
   * - Global route, after repair
     - -0.329
     - -3.8
     - -0.132
   * - Clock stage, second round (extracted)
     - met
     - 0
     - -0.026 before its repair
   * - Final database (extracted)
     - +0.06
     - 0
     - -0.001

The worst setup paths after global routing run from port 0's free-cell counts through the write side's arbitration to ``bank_write_data`` in the RAM channel; the last gate before the register, an ``a21oi_2``, drove 0.30 pF at 1.91 ns of slew. Once routed and extracted these paths met with 60 ps to spare. The shift-mode session of the clock tree stage found ``scan_en`` at -1.630 ns before repair and met after it.

``signoff run signoff/bisque_agg.toml -j 8 --record``: **SIGNOFF FAIL**, 25 checks passed, and crossings, electrical, slack and goals failed.

- crossings: in shift mode the crossing check found 11,389 unlisted paths from the reset pins to every register. With ``scan_en`` no longer held at 1 the check follows the reset pins, which in test mode bypass their synchronizers. The configuration now lists them for mode shift as scheme other, with that reason.
- electrical: port 1's bank clock pins (``u_bank1.u_lo`` and ``u_bank0.u_lo``, A_CLK and B_CLK) had 0.488 ns of slew at the typical corner against the SRAM's 0.476 ns, and 0.413 ns at the fast corner against 0.38 ns. The tree builder drives each row's payload SRAM clock pins from a leaf buffer beside the link RAM, over about 700 um of wire around the macros, and antenna repair had put 8 diodes on port 1's net.
- slack: hold -0.001 ns at the fast corner in both modes, ``bank_write_address[14]`` to ``u_bank1.u_lo/A_ADDR[5]`` of port 1. The clock stage's second round had found that pin above its margin and left it, and its routes of other nets moved the wires beside it.
- goals: core skew 0.705 ns against 0.6 ns.

Setup passed at +0.060 ns (func, slow) and +0.974 ns in shift, DRC, LVS, IR drop (0.19%), gate-level simulation, equivalence, mutants (26 of 30 main, 19 of 20 control) and coverage (99.8% lines, 99.6% branches) passed. The own clock-tree check read the latest register at 3.099 ns (``g_link[3].u_ingress.open_cells[7]``) and the earliest at 2.358 ns (``g_port[1].u_port.bank_write_data[51]``), so both the insertion delay (3.0 ns) and the skew (0.6 ns) miss. Release 1.1's tree met them with 64 ps and 49 ps to spare. The clock stage's tap table shows why: the port trees under their gates span 2.363 to 3.018 ns (port 1) and 2.563 to 3.083 ns (port 0), and the 82 registers on the top buffer reach 3.090 ns, to which the first round then lifts the early taps. The tree stage was not worked on for the new RTL.

Run 19
------

56c7878 set a slew target of 1.2 ns in the flow's repair at placement, after the clock tree and at global route, for the ``a21oi_2`` above. On run 18's global-route database the placement estimate put 1,405 pins over 1.2 ns. The run's detailed placement took 30 minutes against 12, and after the clock tree it stood at -0.964 ns and -65.7 ns of TNS against run 18's -0.847 and -18.8. Before repair at global route it read -1.560 ns against -2.362. Since run 18 met setup once routed, run 19 was stopped during the repair at global route, and 872b307 takes the target out again.

Run 20
------

f1f1aef changes the clock stage (``flow/clock_eco.tcl``) in three ways:

- In the first round each net that drives payload SRAM clock pins gets a buffer of its driver's kind (``buf_16``) at the centre of those pins, in the RAM channel, which drives them alone. Four were added, one for each row of each port.
- A third round measures hold again on the wires of the second round's routes and repairs it as the second does.
- Diodes placed by the stage's own antenna repair are connected to the supplies before the supply check. The first attempt at e211dfb stopped there, since the SRAM clock nets were the first in this stage to need diodes.

.. list-table:: Clock stage of run 20
   :header-rows: 1

   * - Round
     - What it did
     - Hold WNS before its repair (slow, fast, ns)
   * - 1
     - 10 balance buffers (target 3.090 ns), 4 SRAM clock buffers, 217 hold buffers on 155 pins, 359 nets routed again
     - -0.144, -0.069
   * - 2
     - 135 hold buffers on 70 pins, 106 nets routed again
     - -0.092, -0.012
   * - 3
     - 18 hold buffers on 14 pins, 39 nets routed again
     - -0.018, 0.000

The final database met setup and hold in both modes at both of the flow's corners on its own extraction (worst setup +0.07 ns at port 0's ``bank_write_data[7]``, worst hold +0.04 ns).

Sign-off of run 20
------------------

``signoff run signoff/bisque_agg.toml -j 8 --record`` (excerpt in ``20_signoff.txt``), 06:38 to 07:33: **SIGNOFF OPEN**, 28 checks passed, goals open on the core skew (0.708 ns against 0.6 ns, listed in ``signoff/pending``), and lock, frozen, rebuilt, levels, faults and record not applicable. The run wrote its 23 figures to ``signoff.csv``. Crossings (11 of 11, the shift-mode entry for the reset pins among them), electrical (19 of 19, the SRAM clock pins among them) and slack (39 of 39) pass where run 18 failed. DRC took 3,264 s.

.. list-table:: Sign-off figures, run 18 against run 20
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - Setup slack, worst (func, slow)
     - +0.060 ns
     - +0.069 ns, ``g_port[0].u_port.u_write_side.current_cell[24]`` to ``bank_write_data[7]``
   * - Setup slack, shift (slow)
     - +0.974 ns
     - +0.973 ns
   * - Hold slack, worst (fast, both modes)
     - -0.001 ns, ``bank_write_address[14]`` to port 1's ``u_bank1.u_lo/A_ADDR[5]``
     - +0.045 ns, ``g_port[1].u_port.bank_write_data[90]`` into ``u_bank1.u_lo``
   * - SRAM clock pin slew, typical
     - 0.488 ns against 0.476 ns
     - within the limit
   * - Clock pin slew (registers, typical)
     - 65.5 ps
     - 65.6 ps
   * - Core skew (sign-off's goal figure)
     - 0.705 ns
     - 0.708 ns
   * - IR drop, VDD and VSS
     - 0.19%
     - 0.19% and 0.16%
   * - Power, full load (typical)
     - 166.11 mW
     - 166.11 mW
   * - Standard-cell area
     - 1,537,040 um2
     - 1,536,385 um2
   * - Coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - Mutants, main and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The own checks after it (``make -k signoff`` runs them even when sign-off fails) passed except the clock tree: reset four-state on both netlists, scan shift (8 of 8 chains, 11,389 registers), hold area (1,227 buffers, 0.580% of cell area, every stage's count against its log, the third round's included), TopMetal2 (no shape), idle power (3.71%, 5.41 of 146.12 mW), utilization (52.6%, 59.5% and 62.3%). The clock-tree check read the latest register at 3.099 ns (``g_link[3].u_ingress.open_cells[7]``), the earliest at 2.355 ns (``g_port[1].u_port.bank_write_data[51]``), skew 0.743 ns, and root-gate enable slack 4.367 ns. ``make -j 4 views views-check`` wrote every view and read each back, the shift-mode timing models with their ``scan_en`` arcs (insertion delay in the models 2.895, 1.938 and 1.415 ns from slow to fast). ``make hold-area-fault`` fails the check on a third-round log altered to report 118 buffers, as it must.

The clock tree
--------------

The clock stage only adds cells, so it keeps the tree stage's timing of the taps. After the tree stage (placement estimate) the registers below the taps ran from 2.497 ns (under link 3's gate) to 3.212 ns, and the latest was one branch under port 1's gate: ``g_port[1].u_port.u_write_side.held_data[32]`` at 3.212 ns, behind ``clkbuf_7_43__f_g_port[1].u_port.clk_regs``, which drives 0.41 pF of wire to three leaf buffers, and ``clkbuf_leaf_57``, 0.54 ns later. Port 0's mirror tree ends at 2.889 ns. The stage balances every tap to the latest one, so it added 25 and then 2 buffers above the other gates. After routing, the first round of the clock stage read the taps from 2.363 ns (port 1's earliest register) to 3.090 ns (the 82 registers on the top buffer) and lifted the early taps again. Release 1.1's tree met both limits. What the tree stage should do about such a branch, before its balance takes it as the target, was not tried in these runs.

What was not checked
--------------------

- No run of f1f1aef or later from an empty build folder was made.
- doc/results.rst still gives run 12's figures.
- The integration notes' clock arrival table still gives run 12's arrivals.
