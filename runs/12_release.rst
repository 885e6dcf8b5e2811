Run 12: release 1.1
===================

Run 12 is the release run of 1.1: the frozen RTL (3e07914) with the flow of e059855, the clock tree of run 10 followed by a clock balance and hold repair on the routed database, and standard cells timed with sign-off's Liberty. It was made in two steps in one worktree. ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` ran from a clean checkout of 8cd3df0 with an empty build folder through synthesis, placement, the tree, global and detailed routing and finish (1 h 41 min). The finished layout missed hold at the RAM inputs of port 1 and had 0.707 ns of skew (below), so its sign-off run was stopped. The worktree was then checked out at e059855, which adds the routed-database stage and changes no file that an earlier stage reads, and the same ``make -k signoff`` continued from the routed database by the stage keys: the clock balance and hold stage (28 min), finish and GDS (8 min), ``signoff run`` and the project's own checks. No run of e059855 from an empty build folder was made. Runs repeat exactly at fixed thread counts, and the routed-database stage run on a copy of the same routed database gave the same counts in both rounds.

One Liberty for the flow and sign-off
-------------------------------------

The flow read the kit's standard-cell Liberty (revision 0.1.4) and sign-off reads the flow platform's copy (revision 0.1.3). ``flow/compare_liberty.py`` compares two Liberty files for the cells that a netlist uses (areas, pin capacitances and their ranges, limits, library defaults, and every delay, transition and constraint table). We ran it on run 9's routed netlist (86,576 instances of 43 cells) at the three corners. Its parser stops with the line number on a file it cannot read, which we saw on a truncated copy and on one with a semicolon removed.

.. list-table:: 0.1.3 against 0.1.4 for the 43 cells that the design uses
   :header-rows: 1

   * - Item
     - Slow
     - Typical
     - Fast
   * - Delay arcs changed
     - 30 in 5 cells
     - 30 in 5 cells
     - 30 in 5 cells
   * - Largest delay change
     - +4.22 ps, 0.23% (``a21oi_2``)
     - +3.85 ps (``nor4_2``)
     - +1.45 ps (``nor4_2``)
   * - Largest change within 0.64 ns slew and 0.108 pF
     - 0.91 ps
     - under 1 ps
     - under 1 ps
   * - Setup, hold, recovery, removal and pulse-width tables
     - equal
     - equal
     - equal
   * - Areas, ``max_capacitance``, ``max_transition``, defaults (fan-out 8)
     - equal
     - equal
     - equal
   * - Input capacitance ranges
     - real in 0.1.4 on 41 cells, collapsed to the nominal in 0.1.3
     - the same
     - the same

The changed arcs are those of ``o21ai_1``, ``a21oi_1``, ``a22oi_1``, ``a21oi_2`` and ``nor4_2``, and neither revision is faster on the whole (1,293 entries slower, 969 faster and 9,988 equal at the slow corner). At the slow corner the widest input ranges of the most used cells are -13.7/+12.8% (``nand2_1``), -11.5/+10.9% (``sdfrbpq_1``, its clock pin -7.7/+6.3%), -7.1/+6.4% (``buf_2``) and -13.0/+12.3% (``inv_1``). OpenSTA takes the ends of a range as the early and late pin load, so 0.1.4 loads late paths more and early paths less. On run 9's netlist, SDC and flow SPEF, with no derate, the two files gave:

.. list-table:: Run 9's routed design timed with each Liberty (ns)
   :header-rows: 1

   * - Check
     - 0.1.4 (the flow)
     - 0.1.3 (sign-off)
   * - Setup WNS, slow
     - +0.156
     - +0.249
   * - Hold WNS, slow
     - +0.068
     - +0.115
   * - Hold WNS, fast
     - -0.007
     - +0.038
   * - Slew and capacitance, worst pins
     - the same pins and values
     - the same pins and values

The fast hold figure with 0.1.4 is the flow's own final figure of run 9 (``link0_vc[1]`` into its ingress register), which passes with the copy that sign-off reads. Since the tables agree and only the capacitance ranges differ, we found no reason to keep the flow on 0.1.4. Synthesis, the flow, the views and the clock-tree script now read the platform's copy under ``$FLOW_HOME``. The cell list (``flow/cell_list.py``) still reads the kit's file, since it takes only cell names and functions from it. Note that a design closed against 0.1.3 keeps less hold margin against 0.1.4's early loads: about 45 ps on run 9.

The clock tree after routing
----------------------------

The tree stage balanced the root gates on the placement estimate to 2.899 to 3.021 ns. Once routed and extracted as sign-off does, the same tree read 2.905 ns at the latest register and 0.707 ns of skew, and the flow's final report missed hold by 0.087 ns (slow) and 0.105 ns (fast) at the RAM inputs of port 1. The placement estimate puts the long port branches, whose delay is mostly wire, 0.2 to 0.3 ns later against the short ones than the extracted wires do, while the balance buffers of the short branches keep their delay. A run of the released flow (8cd3df0 through detailed routing, then ``flow/clock_eco.tcl``) gave these figures at the slow corner on the flow's own extraction.

.. list-table:: Root gates of run 12, slow corner, extracted (ns)
   :header-rows: 1

   * - Gate
     - Routed: pin to gate
     - Routed: registers below
     - After the routed-database balance: pin to gate
     - After: registers below
   * - ``g_link_gate[0].u_input_gate``
     - 1.813
     - 2.553 to 2.691
     - 2.053
     - 2.797 to 2.936
   * - ``g_link_gate[1].u_input_gate``
     - 1.818
     - 2.572 to 2.694
     - 2.073
     - 2.804 to 2.926
   * - ``g_link_gate[2].u_input_gate``
     - 1.856
     - 2.604 to 2.735
     - 1.988
     - 2.737 to 2.868
   * - ``g_link_gate[3].u_input_gate``
     - 1.860
     - 2.569 to 2.702
     - 2.099
     - 2.796 to 2.931
   * - ``g_link_gate[0].u_link_gate``
     - 1.578
     - 2.492 to 2.684
     - 1.783
     - 2.725 to 2.917
   * - ``g_link_gate[1].u_link_gate``
     - 1.578
     - 2.474 to 2.654
     - 1.779
     - 2.697 to 2.879
   * - ``g_link_gate[2].u_link_gate``
     - 1.531
     - 2.443 to 2.672
     - 1.749
     - 2.654 to 2.882
   * - ``g_link_gate[3].u_link_gate``
     - 1.410
     - 2.446 to 2.662
     - 1.625
     - 2.642 to 2.858
   * - ``g_port_gate[0].u_port_gate``
     - 0.819
     - 2.372 to 2.855
     - 0.827
     - 2.383 to 2.868
   * - ``g_port_gate[1].u_port_gate``
     - 0.827
     - 2.198 to 2.667
     - 1.118
     - 2.434 to 2.906
   * - ``u_regs_gate``
     - 1.397
     - 2.590 to 2.905
     - 1.406
     - 2.596 to 2.911
   * - Registers on the top (``clkbuf_regs_0_core_clk``)
     - 2.194
     - 2.640 to 2.848
     - 2.195
     - 2.642 to 2.851

``flow/clock_eco.tcl`` is a stage of the flow between detailed routing and finish (``5_2_clock.odb``), in two rounds. Each round extracts in one session, as the finish stage does, and edits and routes in a second, since the router refuses the wires that an extracting session leaves. The first round measures the taps on the extracted wires and puts ``buf_16`` balance buffers (0.10 ns each) ahead of each tap that lies a step or more below the latest one, 17 in all, and then a chain of ``buf_1`` ahead of every pin under 0.05 ns of hold slack at either corner (127 pins, 234 buffers). The second round extracts again and repairs hold once more (229 pins, 323 buffers). New cells are legalized within 50 um with every cell farther away locked, and only the touched nets are routed again. Removing a buffer inside the incremental route stopped the global router (GRT-0703), so the stage only adds. Both rounds routed without violations or antenna errors.

The latest register is now at 2.936 ns and the earliest at 2.383 ns, so the insertion delay meets 3.0 ns with 64 ps to spare and the skew meets 0.6 ns with 49 ps. We aimed at 2.9 and 0.55 ns and missed both by 36 ps and 1 ps. The floor is the latest register of an input gate, which the tree builder's own subtree puts 0.74 to 0.88 ns below the gate, and the skew is the spread of the port trees themselves (2.383 to 2.868 ns under port 0). Neither was worked on in this run.

Cells of the clock tree
-----------------------

``flow/cell_kinds.py`` on the final database counts 2,379 tree buffers, 34 of the tree builder's delay buffers, 22 balance buffers (5 from the tree stage and 17 from the routed-database stage), the root buffer and 11 gate drivers, and no dummy loads (run 9 had 991). The hold buffers are 1,060 ``buf_1``: 173 from the tree stage, 330 after global routing and 234 and 323 from the two routed-database rounds. ``make hold-area`` now counts the routed-database buffers too, each round against its log; a second-round log altered to report 1,323 buffers makes it fail (``make hold-area-fault``).

Sign-off
--------

``signoff run signoff/bisque_agg.toml -j 10 --record`` gave **SIGNOFF PASS**: 28 checks passed and none failed, with lock, frozen, rebuilt, levels, faults and record not applicable. The lock was not compared because the release worktree had no lock beside it; ``signoff run --only lock`` in the main checkout passes with the same limits file. The run wrote its 23 figures to ``signoff.csv``, and ``12_signoff.txt`` holds its summary lines (the mutant survivors' notes left out). It took about 75 minutes, most of it DRC (4,225 s).

.. list-table:: Sign-off figures, run 12 against release 1.0 (run 9)
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
   * - Setup slack, worst (func, slow)
     - +0.249 ns
     - +0.137 ns
   * - Setup slack, shift (slow)
     - +0.535 ns
     - +1.716 ns
   * - Hold slack, worst (fast)
     - +0.047 ns
     - +0.043 ns
   * - Sign-off's skew and mean latency
     - 0.545 ns, 2.615 ns
     - 0.524 ns, 2.572 ns
   * - Port registers from the mean
     - 0.288 ns
     - 0.224 ns
   * - Clock pin slew, typical
     - 67.0 ps
     - 68.9 ps
   * - Power at full load (clock share)
     - 164.9 mW (67.6)
     - 160.3 mW (63.1)
   * - IR drop, worst rail
     - 0.14%
     - 0.15%
   * - Standard cells routed (area)
     - 86,576 (1,503,161 um2)
     - 85,375 (1,486,705 um2)
   * - Die
     - 2,651.52 x 1,765.26 um
     - 2,650.08 x 1,765.26 um

The die is 1.44 um narrower because the floorplan sizes the outline from the synthesized area, which sign-off's Liberty made 1,447 um2 smaller.

Own checks and views
--------------------

``make own-checks`` ran after sign-off in the same make. Reset four-state (synthesized and final netlists), scan shift (8 chains, 11,078 registers), hold area, TopMetal2 (0 shapes), idle power (3.68% of full load) and utilization (52.0% at the start, 58.5% placed, 61.2% final) pass, and so does the clock-tree check: 2.936 ns latest and 0.551 ns skew at the slow corner, root gate enable slack 4.595 ns, and 1.960/0.408 ns at typical and 1.412/0.339 ns at fast. ``signoff/pending`` is therefore empty. The hold-area figure of the make (503 buffers, 0.246%) left out the routed-database buffers; the script of 93447bf counts them and gives 1,060 buffers, 0.517%.

``make -j 3 views views-check`` in the release worktree wrote every hand-off view from the final database and sign-off's parasitics, and the read-back test passed on the netlist, the database, the power netlist, the abstract, both modes' constraints, the three corners' parasitics and the GDS. ``12_final.png`` is drawn by ``flow/image.py`` from run 12's ``final.def``.

Not done or not checked
-----------------------

- Insertion delay and skew meet 3.0 and 0.6 ns but not the 2.9 and 0.55 ns we aimed at. The floor is the input gates' own subtrees (0.74 to 0.88 ns below the gate) and the skew is the spread inside the port trees (0.49 ns under port 0); neither was reworked.
- The routed-database stage only adds buffers. Removing one inside the incremental route stopped the global router (GRT-0703), so the tree stage's delay buffers above the late taps stay.
- The hold repair on the routed database counts a ``buf_1`` as 0.04 ns in the first round and 0.03 ns in the second. The first round left -0.024 ns at the fast corner on scan paths between the port trees, which the second round mended.
- No run of e059855 from an empty build folder was made (see the top of this record).
- Release 1.1 is the design of e059855 with this layout. Later commits change documents and the project's own checks (the hold-area count) only.
