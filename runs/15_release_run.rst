Run 15: release 1.1 and the ECO from an empty build folder
==========================================================

Run 15 was meant as release 1.2's run: one ``make -k signoff`` from a clean checkout with an empty build folder, building release 1.1's layout and the ECO's and signing off both. It became three make invocations over three commits in one worktree, which began with an empty build folder. Release 1.2 is therefore not marked on it (see the end).

How the run was made
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command and result
   * - 1
     - 7b2a55a
     - ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 ECO1_SIGNOFF_FLAGS=--record`` on a clean checkout with an empty build folder. Release 1.1's flow, synthesis to GDS, ran alone in 1 h 36 min (03:12 to 04:48). Then the two sides started under ``make -j 2``, and release 1.1's sign-off run stopped at once: the ECO side's make hashed the cell list's stage key at the same moment and removed the other make's file (``build/cells/cell_list.sha256: a file that this stage reads is missing``). Release 1.1's own checks and the ECO's synthesis and patch went on; the run was stopped 20 minutes later.
   * - 2
     - 96f1a84
     - Each make now hashes into a file of its own. The worktree was checked out at 96f1a84 and the same command run again: every stage of release 1.1 was up to date by its keys ("Nothing to be done for 'finish'"), and release 1.1's sign-off ran: **SIGNOFF PASS** for ``bisque_agg``, 30 checks passed (lock and record among them, the record on all 25 figures against run 12), and every own check passed with run 12's figures. The ECO side was stopped during its patch, for the reason below.
   * - 3
     - 104de47
     - The first ``make eco1`` of the grouped patch (in run 13's worktree at 0fcbcbf, on a release 1.1 database equal to this run's) had finished by then, and sign-off's frozen check failed on it (below). 104de47 fixes both causes. The worktree was checked out at 104de47, and ``make -k signoff-eco1 THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 ECO1_SIGNOFF_FLAGS=--record`` built the ECO from its patch onwards, signed it off and ran its own checks.

Release 1.1's databases of this run equal run 13's byte for byte (``synth.v``, ``5_route.odb``, ``final.odb``, ``scan_chains.json``); the GDS files differ. No stage input of release 1.1 differs between 7b2a55a and 104de47, which change only the makefiles and ``eco/eco1.tcl``.

The first make eco1 of the grouped patch
----------------------------------------

Run 14's layouts shared the copied gates between the registers block and both egress units. The script that gives each group of registers within 300 um its own copy ran through make for the first time in run 13's worktree (0fcbcbf, ``make eco1 THREADS=4 ROUTE_THREADS=8``): 10 registers changed and 54 added, 949 gates copied, 1,255 new cells after repair, 132 removed, 82 scan links changed, 1,419 nets routed with no violation; setup -0.578 ns after the patch (layout D of run 14: -0.723 ns), -0.030 ns after the first repair round, met after the second. ``signoff run --only frozen,goals`` on it failed two ways:

- ``cells_moved`` 5 (at most 0): three gates and two egress registers of release 1.1 had moved, by 0.5 to 5.8 um, in the first repair round. Antenna repair legalizes every cell from its second iteration on, and release 1.1's cells were locked only around the ECO's own legalization. They are now locked around antenna repair too.
- ``nets_rerouted`` 2,662 (at most 2,570). Frozen-only runs on the steps' databases read 2,338 after the patch and 2,532 after the first round. Each repair round had destroyed and routed again every net of the patch (1,352 and 1,366 nets), and each detailed route disturbs neighbouring wires of release 1.1. A round now routes only the nets of cells that it added, resized or moved, and the nets that it split.

The ECO of 104de47
------------------

``eco/estimate.py`` gives 741 cells added, 120 removed and 1,284 nets from synthesis, as before.

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Timing after it (flow's extraction, slow corner)
   * - Patch (``2_route.odb``)
     - 10 registers changed, 54 added, 949 gates copied in groups of 300 um, 1,255 new cells after repair, 132 removed, 82 scan links changed (core chains 1,582 to 1,581, chain 7 at 62), 1,419 nets routed with no violation; antennas clean after the route
     - setup -0.578 ns, hold -0.006 ns (fast)
   * - First repair round (``3_repair.odb``)
     - 8 hold buffers on 7 pins, sizing on the patch's paths (one 1.1 cell set back), 47 cells added, resized or moved, 80 nets routed again (1,352 in the first make eco1), 5 antenna diodes, no release 1.1 cell moved
     - met at both corners
   * - Second repair round (``4_repair.odb``)
     - 4 ``buf_4`` behind weak drivers, 2 hold buffers, 46 cells added, resized or moved, 71 nets routed again, 2 antenna diodes
     - met
   * - Final
     - 191,397 fill cells of release 1.1 put back, 1,850 of them left out under new cells, the gaps filled; GDS
     - met in both modes at both corners

Sign-off of the ECO layout
--------------------------

``signoff run signoff/bisque_agg_eco1.toml --record`` (excerpt in ``15_signoff.txt``): **SIGNOFF FAIL**, 29 checks passed, one failed.

- Failed, ``clocks``: clock pin slew at the typical corner, 211.4 ps against 150 ps, at five clock pins of new registers (worst ``g_port[0].u_port.stream_remap[7]``), in both modes. Each new register joins the leaf net of its nearest register on the same clock that has room under the fan-out limit of 8. The registers block's tree has 360 leaves, most of them full, so the leaves chosen for the remap registers, which sit between the registers block and port 0's egress, had their buffers 200 to 413 um away, and four new registers shared one leaf (``clknet_leaf_128_regs_clk``, 403 um across). The nearest leaf buffer with room lay 72 to 273 um away from each of the worst twelve, and the nearest of any leaf 10 to 43 um. Run 14's layout E had the same kind of leaves and passed, by a margin that was not recorded. This item is listed in ``signoff/pending``.
- Passed: lock, design, bench (16 items, the directed remap run as an extra bench), size, structure, placement, antenna, crossings, grid, equiv, rtl, parasitics, electrical, slack, corners, macros, coverage (99.8% lines, 99.4% branches on the design's own bench), frozen, exceptions, constrained, sdc, gatesim, power, routing, ir, mutants, lvs, drc and goals. The record check wrote 23 figures (``--record``) and compared none; those rows are not committed, since the layout is not signed off.

.. list-table:: Figures of the ECO layout against release 1.1 (run 12, equal in run 15)
   :header-rows: 1

   * - Figure
     - ECO layout, run 15
     - Release 1.1
     - Goal or limit
   * - Setup, worst (func, slow)
     - +0.039 ns, ``u_csr.access_write`` to ``u_csr.u_csr_regs.quantum_commit[1]``
     - +0.137 ns, the same path
     - at least 0
   * - Setup, shift (slow)
     - +1.510 ns
     - +1.716 ns
     - at least 0
   * - Hold, worst (fast, both modes)
     - +0.050 ns
     - +0.043 ns
     - at least 0
   * - Clock pin slew (typical)
     - 211.4 ps at five new registers
     - 68.9 ps
     - at most 150 ps
   * - Core clock, sign-off's goal figures
     - mean arrival 2.584 ns, skew 0.533 ns
     - 
     - goals pass
   * - Cells added, removed, moved, resized
     - 1,122, 132, 0, 0
     - 
     - at most 1,480, 240, 0 (estimate 741 and 120)
   * - Nets rerouted
     - 2,458
     - 
     - at most 2,570 (estimate 1,284)
   * - Standard-cell area, utilization
     - 1,500,228 um2, 61.54%
     - 1,486,705 um2, 61.2%
     - 
   * - Power (full load, typical)
     - 161.02 mW
     - 160.26 mW
     - 
   * - IR drop
     - 0.15% (1.83 mV)
     - 0.15% (1.81 mV)
     - 3%
   * - Registers, synthesized cells
     - 11,132, 143,091
     - 11,078, 142,347
     - 

Release 1.1's worst setup path is the registers block's ``access_write`` to ``quantum_commit[1]``, which the change touches. Its slack went from +0.137 to +0.039 ns on sign-off; run 14's layout E, whose repair rounds routed every net of the patch again, had +0.234 ns. Which of the two differences (the grouped copies, or the rounds' smaller routes) cost the margin was not measured.

Own checks of the ECO layout
----------------------------

``make eco1-own-checks`` ran after the ECO's sign-off, on its parasitics, as the second step of ``make signoff-eco1``. Every check passed. That make ended with status 2, since the sign-off run before it failed.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO layout, run 15
     - Release 1.1, run 15 (equal to run 12)
   * - Clock tree, slow corner, sign-off parasitics
     - latest register 2.949 ns, skew 0.559 ns, root-gate enable slack 4.390 ns
     - 2.936 ns, 0.551 ns, 4.595 ns
   * - Hold buffers
     - 1,070 (10 of the ECO: 8 in the first round, 2 in the second, each matching its log), 0.518% of cell area
     - 1,060, 0.517%
   * - Idle power
     - 3.67%
     - 3.68%
   * - Scan shift
     - 8 chains, 11,132 registers (core chains 1,582 to 1,581, chain 7 at 62)
     - 11,078
   * - Utilization, final
     - 61.54%
     - 61.2%
   * - Reset four-state (both netlists), TopMetal2, off-list
     - pass
     - pass

Hand-off views of the ECO layout
--------------------------------

``make -j 4 eco1-views`` wrote every view from the ECO's final database with the sign-off run's parasitics (3.5 minutes), and the views check passed on all of them: netlist, database, power netlist, abstract, the timing models of both modes (core clock insertion delay 2.753, 1.839 and 1.329 ns, slow to fast), both modes' constraints, the three corners' parasitics and the GDS. The views are those of a layout that is not signed off.

.. image:: 15_final.png
