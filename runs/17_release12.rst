Run 17: release 1.2
===================

Run 17 is release 1.2's run: one ``make -k signoff`` from a clean checkout of 6050871 with an empty build folder. It built release 1.1's layout and then the ECO's on it, and gave **SIGNOFF PASS** for both configurations, ``bisque_agg`` and ``bisque_agg_eco1``; every own check passed on both layouts. Release 1.2 is marked on this run.

How the run was made
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit, place
     - Command and result
   * - Development check
     - run 13's worktree at 1da8ed1, on run 13's release 1.1 database (equal to run 12's)
     - The ``make eco1`` of 1da8ed1 that run 16 had stopped in its second repair round was made again from that round (``make eco1 THREADS=4 ROUTE_THREADS=8``) and ran to its GDS. ``signoff run signoff/bisque_agg_eco1.toml --only frozen,goals,electrical,slack,clocks`` on it: frozen, slack and clocks passed; electrical found nothing under run 16's slew row (so the RAM clock slew passes); goals read nets rerouted 2,505 (at most 2,570) and cells added 1,131 (at most 1,480), with the bench's figures not measured in a partial run. This ECO database equals the release run's byte for byte (``final.odb``).
   * - Release run
     - clean checkout of 6050871 (1da8ed1 with documents and an empty ``signoff/pending``), empty build folder
     - ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 ECO1_SIGNOFF_FLAGS=--record``, 15:13 to 20:33 (exit status 0). Release 1.1's flow, synthesis to GDS, ran alone until 17:17 (2 h 4 min, with the development check and a CI dry run beside it). Then release 1.1's sign-off and own checks ran beside the ECO: patch 17:17 to 18:05, first repair round to 18:36, second to 18:50, final database 18:54, GDS 19:00; the ECO's sign-off from 19:00 to 20:16 (DRC 72 minutes of it), its own checks after it until 20:33.
   * - Views
     - the same worktree, after the run
     - ``make -j 4 eco1-views`` (20:33 to 20:38): every view written and read back

Release 1.1 in this run
-----------------------

Release 1.1's databases equal run 13's byte for byte (``synth.v``, ``5_route.odb``, ``final.odb``, ``scan_chains.json``), as run 15's did; the GDS files differ, as in run 15. ``signoff run signoff/bisque_agg.toml -j 8``: **SIGNOFF PASS**, 30 checks passed (lock against the locked limits, and record on all 25 figures against run 12's rows), none failed; frozen, rebuilt, levels and faults not applicable. Setup +0.137 ns (func, slow corner), shift +1.716 ns, hold +0.043 ns (fast), clock pin slew 68.9 ps, power 160.26 mW, IR drop 0.15%. The own checks gave run 12's figures: latest core register 2.936 ns and skew 0.551 ns at the slow corner with root-gate enable slack 4.595 ns, 1,060 hold buffers (0.517% of cell area), idle power 3.68%, 8 of 8 chains shifting 11,078 registers, utilization 61.25% final, no TopMetal2 shape, reset four-state on both netlists, and no instance off the approved list.

The ECO
-------

``eco/estimate.py`` gives 54 registers added and 10 changed, 741 cells added, 120 removed and 1,284 nets from synthesis; the goals are about twice that (1,480, 240 and 2,570), with cells moved at most 0.

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Timing after it (flow's extraction)
   * - Patch (``2_route.odb``)
     - 10 registers changed, 54 added, 949 gates copied, 5 clock leaf buffers, 1,271 new cells after repair, 132 removed, 82 scan links changed (core chains 1,582 to 1,581, chain 7 at 62), 1,414 nets routed with no violation; guides of no untouched clock net changed by the global route
     - setup -0.464 ns (slow), hold -0.006 ns (fast)
   * - First repair round (``3_repair.odb``)
     - 11 hold buffers on 10 pins, sizing on the patch's paths (one cell of release 1.1 set back), 63 cells added, resized, moved or removed, 98 nets routed again; the global route had replanned 2 untouched clock nets, whose guides were put back
     - setup -0.174 ns (slow), hold met
   * - Second repair round (``4_repair.odb``)
     - 6 ``buf_4`` behind weak drivers, 2 hold buffers on 2 pins, 38 cells added, resized, moved or removed, 68 nets routed again; no clock net's guides replanned
     - met
   * - Final
     - 191,365 fill cells of release 1.1 put back, 1,882 of them left out under new cells, the gaps filled; GDS
     - met in both modes at both corners

Run 16's ECO (8cc145b, without the guides) had the same patch and first round, and then 87 pins under the hold margin, 227 hold buffers and 408 nets in its second round.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/bisque_agg_eco1.toml -j 8 --record`` (excerpt in ``17_signoff.txt``): **SIGNOFF PASS**, 30 checks passed, none failed: lock (against the locked limits of ``bisque_agg_eco1``), design, size, structure, bench (16 items: release 1.1's twelve runs on the patched copy and the directed remap run), placement, antenna, crossings, grid, macros, equiv (6 of 6, the ECO netlists against the patched RTL), parasitics, electrical (19 of 19, the RAM clock pins among them), slack, corners, coverage (99.8% lines, 99.4% branches by the design's own bench), frozen (6 of 6), exceptions, clocks, constrained, sdc, power, routing, gatesim, rtl, mutants (26 of 30 main, 19 of 20 control), ir, lvs, drc and goals (10 of 10). Rebuilt, levels and faults are not applicable; record wrote 23 figures to ``runs/signoff.csv`` and compared none, since the configuration had no row before; those rows are committed with this record.

.. list-table:: Figures of the ECO layout against release 1.1 (both from run 17; release 1.1's equal run 12's)
   :header-rows: 1

   * - Figure
     - ECO layout, run 17
     - Release 1.1
     - Goal or limit
   * - Setup, worst (func, slow)
     - +0.231 ns, ``g_port[1].u_port.u_write_side.carries_data[0]`` to ``g_port[1].u_port.u_command_fifo.slot_data[17]``
     - +0.137 ns, ``u_csr.access_write`` to ``u_csr.u_csr_regs.quantum_commit[1]``
     - at least 0
   * - Release 1.1's worst setup path on the ECO layout
     - not among the five worst core-clock endpoints, whose fifth has +0.437 ns
     - +0.137 ns
     - 
   * - Setup, shift (slow)
     - +1.499 ns
     - +1.716 ns
     - at least 0
   * - Hold, worst (fast, both modes)
     - +0.051 ns, ``g_port[0].u_port.u_dwrr.seen[0]`` to ``g_port[0].u_port.quantum[52]``
     - +0.043 ns, ``g_port[0].u_port.bank_write_data[53]`` into ``u_bank0.u_hi``
     - at least 0
   * - Clock pin slew (typical)
     - 69.7 ps
     - 68.9 ps
     - at most 150 ps
   * - Core clock, sign-off's goal figures
     - mean arrival 2.586 ns, skew 0.545 ns
     - 2.572 ns, 0.524 ns
     - at most 3.0 and 0.6 ns
   * - Cells added, removed, moved, resized
     - 1,131, 132, 0, 0
     - 
     - at most 1,480, 240, 0 (estimate 741 and 120)
   * - Nets rerouted
     - 2,505
     - 
     - at most 2,570 (estimate 1,284)
   * - Registers, synthesized cells, logic cells
     - 11,132, 143,091, 68,490
     - 11,078, 142,347, 68,237
     - 
   * - Standard-cell area, utilization
     - 1,500,583 um2, 61.55%
     - 1,486,705 um2, 61.25%
     - 
   * - Power (full load, typical)
     - 160.99 mW
     - 160.26 mW
     - 
   * - IR drop
     - VSS 0.153% (1.83 mV), VDD 0.124% (1.49 mV)
     - VSS 0.151% (1.82 mV)
     - 3%

The ECO's worst setup path lies in port 1's write side, a block that the change does not touch; release 1.1's worst path, in the registers block that the change touches, gained margin. Run 15's ECO layout had left it at +0.039 ns.

Own checks of the ECO layout
----------------------------

``make eco1-own-checks`` ran after the ECO's sign-off, on its parasitics, as the second step of the ECO side of ``make signoff``. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO layout, run 17
     - Release 1.1, run 17 (equal to run 12)
   * - Clock tree, slow corner, sign-off parasitics
     - latest register 2.961 ns (``u_csr.u_csr_regs.write_data[14]``), mean 2.715 ns, skew 0.572 ns, SRAM clock pins 0.297 ns apart, root-gate enable slack 4.458 ns; 2,465 clock nets, none unannotated
     - 2.936 ns (``g_link[0].u_ingress.in_vc[1]``), 2.701 ns, 0.551 ns, 0.294 ns, 4.595 ns; 2,460 clock nets
   * - Clock tree, typical and fast corners
     - latest 1.969 and 1.418 ns, skew 0.415 and 0.343 ns
     - 1.960 and 1.412 ns, 0.408 and 0.339 ns
   * - Hold buffers
     - 1,073 (13 of the ECO, counted from its databases: 11 in the first round, 2 in the second, matching the logs), 7,787 um2, 0.519% of cell area
     - 1,060, 7,693 um2, 0.517%
   * - Idle power
     - 3.67% (5.18 of 141.01 mW of standard-cell power)
     - 3.68% (5.16 of 140.28 mW)
   * - Scan shift
     - 8 of 8 chains, 11,132 registers (core chains 1,582 to 1,581, chain 7 at 62)
     - 8 of 8, 11,078 (1,574 to 1,573, 62)
   * - Utilization, final
     - 61.55%
     - 61.25%
   * - Reset four-state (synthesized and final netlists), TopMetal2 (0 shapes), off-list (0)
     - pass
     - pass

Hand-off views of the ECO layout
--------------------------------

``make -j 4 eco1-views`` wrote every view from the ECO's final database with the sign-off run's parasitics (its layout is that database), each timing model in a session of its own for one mode and one corner, and the views check passed on all of them: netlist, database, power netlist, abstract, the timing models of modes ``func`` and ``shift`` at the three corners (core clock insertion delay 2.765, 1.842 and 1.330 ns, slow to fast, in both), both modes' constraints, the three corners' parasitics (86,134 nets each) and the GDS. The views are not committed; ``make eco1 eco1-views`` writes them under ``build/eco1/views``.

.. image:: 17_final.png
   :alt: Release 1.2's ECO layout of run 17 (image of its final DEF)
