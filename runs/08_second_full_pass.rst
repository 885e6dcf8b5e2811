Second full pass: flow RC from the sign-off extraction
======================================================

Run 8 is the full flow from the frozen RTL (3e07914) with the flow scripts of b2ffd47, made with ``make finish`` in a clean worktree of that commit (four threads, eight for detailed routing), followed by ``signoff run signoff/bisque_agg.toml -j 8`` on its result and the project's own checks. It took 1 h 44 min from synthesis to GDS. Every class that run 7 missed passes in sign-off: setup, hold, slew, load, clock pin slew, antenna and crossings.

Flow timing against sign-off
----------------------------

Run 7's flow timed every stage with the platform's one set of layer RC values, while sign-off extracts with the kit's rules, takes 20 ohm a cut on Via1 to Via4, and scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one. We read sign-off's slow SPEF of run 7 back onto run 7's routed database and compared it, net by net, with the flow's estimates on the same database (``estimate_parasitics -placement`` and ``-global_routing``). A least-squares fit of each net's extracted capacitance to its routed length per layer gave 1.71, 1.78, 1.73 and 2.04 fF/um on Metal2 to Metal5 at the slow corner, and a fit of the two-pin nets' resistance gave about 0.58 to 0.64 ohm/um on every layer. The platform's values are 1.69, 1.83, 1.66 and 0.86 fF/um, and 2.5, 1.5, 0.63 and 0.68 ohm/um. Metal5 carried under half its capacitance in the flow, and the long nets that the global router puts on Metal5 are exactly those that broke the limits.

``flow/rc.tcl`` now sets layer and wire RC per corner: the fit plus 5% at the slow corner, the fit scaled by 0.88/1.12 less 5% at the fast one, and sign-off's via resistance. The wire RC used before routing takes the long nets' ratio of routed to Steiner length (1.31). The finish stage extracts as sign-off does (the kit's rules, the same cut resistance, the SPEF read back once per corner with its scale), and the routed-database repair uses the same procedure.

.. list-table:: Run 7's routed database, signal nets, slow corner (same session, same SDC, only the parasitics differ)
   :header-rows: 1

   * - Parasitics
     - Wire capacitance, all nets (pF)
     - Extracted over estimate, nets over 100 fF
     - Setup WNS (ns)
     - Hold WNS, fast (ns)
   * - Sign-off's extraction, read back
     - 1,113.7
     - 1
     - -1.632
     - -0.047
   * - Platform RC, placement estimate
     - 1,001.3
     - 1.31
     - -0.147
     - +0.027
   * - Platform RC, global-route estimate
     - 1,089.9
     - 1.57
     - +0.001
     - -0.020
   * - Fitted RC, placement estimate
     - 1,330.7
     - 0.99
     - -1.598
     - -0.059
   * - Fitted RC, global-route estimate
     - 1,330.1
     - 0.97
     - -1.469
     - -0.043

With the fitted values the global-route estimate lies at or beyond the extraction on the long nets and is 19% heavy on the sum of all nets, since the router's short nets come out longer than they route. Setup at global route now reads within 0.16 ns of the extracted figure, on the pessimistic side, where the platform's values read 1.63 ns optimistic. The 20 worst extracted endpoints (``carries_data`` into ``bank_write_data`` of both ports, the link RAM address, ``cell_freed_stream``) all appear among the 20 worst of the fitted global-route estimate except five bank data bits of port 1, which lie just below. The sign-off run itself read -1.470 ns where our session with the same SPEF reads -1.632 ns; the session loads both corners at once and the kit's standard-cell Liberty (revision 0.1.4), while sign-off loads one corner and the flow platform's copy (0.1.3), so the flow's figure stays on the safe side.

Repair then runs against these values at every stage: slew and load repair with 20% margins at placement, after the clock tree and at global route, setup with a margin of 0.1 ns at placement and after the tree and 0.05 ns at global route, and hold with 0.03 ns after the tree and 0.05 ns at global route, against the fast corner's RC.

Causes and fixes by class
-------------------------

- Setup on the write side's data select (run 7: -1.470 ns). The worst stage of run 7's path was an ``a21oi_1`` of the data multiplexer driving 325 fF of routed wire to ``bank_write_data[126]`` with 4.1 ns of slew, behind two ``buf_2`` that drove 243 and 137 fF. Those nets ran on Metal5, which the flow had at 0.86 fF/um. With the fitted RC the placement repair sees them: the placed design already reads the long multiplexer nets at their routed weight, repair buffers them with ``buf_8`` and ``buf_16``, and global route shows setup -0.438 ns before repair and met after it. The RTL was not changed: the fault was the estimate, not the architecture, and the extracted slack of the select paths is now positive.
- Slew and load (run 7: 100 and 98 pins). The same cause. With the fitted RC and 20% margins, repair at placement found 248 load and 1,016 slew violations (run 7: 0 and 649) and inserted 11,773 buffers, 499 more than run 7. Long nets are now driven by ``buf_8`` and ``buf_16`` (``wire`` and ``fanout`` buffers) where run 7 had ``buf_2``. ``flow/long_nets.tcl`` lists the 20 longest nets at global route (``grt_long_nets.txt``): 1.91 to 2.57 mm, four of them the AHB input port buffers' nets and three the ingress staging bits that feed both ports, which their own ``sdfrbpq_2`` registers drive within the load limit.
- Clock pin slew at the typical corner (run 7: 6 pins at 252.6 ps). The tree builder hangs a few registers straight on an upper branch net, up to 864 um from its buffer (41 such nets in run 7's tree). After the tree, each register more than 120 um from its driver gets a ``buf_8`` of its own beside it (83 in run 8).
- Antenna (run 7: ``net1852``). The net was driven from a macro output through a fan-out buffer that global-route repair added after the macro-edge diodes were placed, so it had no diode, and three rounds of the router's antenna repair put their diode 250 um from the pin. The macro-edge diodes are now placed again after global-route repair (7 more in run 8), and a pin left over after three rounds gets a diode beside it and one more route. Run 8 needed three rounds and none left over.
- Hold (run 7: -0.001 ns on a scan input). Hold is repaired against the fast corner's fitted RC with 0.05 ns at global route. The scan chains were already ordered by position (a serpentine in 40 um strips after global placement); run 7's miss was a hop between two gated trees. Hold repair inserted 1,199 buffers against run 7's 3,078. We have not traced that difference path by path.
- Crossings. The narrowed entries pass.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns, slow)
     - Hold WNS (ns)
     - Other
   * - Placement (ideal clocks)
     - -0.255
     - -
     - 80,796 standard cells, 1,364,080 um2, 58.5% with the macros; 767 s
   * - Clock tree, before and after repair
     - -0.504, then met
     - -0.162 (slow), -0.141 (fast), then met; shift met
     - latency 1.865 ns (link RAM clock) to 3.280 ns (flow estimate); 83 leaf buffers for far registers; 758 s
   * - Global route, before and after repair
     - -0.438, then met
     - -0.089 (fast), then met
     - overflow 0, 821 macro-edge diodes, 847 s
   * - Detailed route
     - -
     - -
     - 0 violations after three antenna rounds, 2,818 s
   * - Final, extracted as in sign-off
     - met
     - -0.007 (fast, the removal check of ``u_ahb_front.state[7]``); slow met
     - 86,576 standard cells, 1,503,161 um2

Cell growth
-----------

``flow/cell_kinds.py`` sorts the instances of each stage's database by the names that the flow's steps give them. Synthesis leaves 68,237 cells (57,148 of logic and 11,089 registers, 1,064,136 um2).

.. list-table:: Cells added after synthesis (run 7, then run 8)
   :header-rows: 1

   * - Kind
     - Stage
     - Run 7
     - Run 8
   * - Slew, load and fan-out buffers
     - placement, global route
     - 11,285
     - 11,836
   * - Port buffers
     - placement
     - 438
     - 438
   * - Ties
     - placement
     - 304
     - 304
   * - Timing repair buffers
     - placement, tree, global route
     - 71
     - 68
   * - Clock tree buffers
     - tree
     - 2,304
     - 2,387
   * - Clock tree dummy loads
     - tree
     - 979
     - 991
   * - Clock tree delay buffers
     - tree
     - 43
     - 45
   * - Hold buffers
     - tree, global route
     - 3,078
     - 1,199
   * - Macro-edge diodes
     - global route
     - 821
     - 821
   * - Antenna repair diodes
     - global route, detailed route
     - 319
     - 242
   * - Scan output buffers
     - placement
     - 8
     - 8
   * - Total added
     -
     - 19,650
     - 18,339

Most of the growth is the kit's fan-out limit of 8, which every net of higher fan-out meets through a buffer tree (1,586 fan-out violations at placement, about 9,000 of the buffers), and the clock tree, whose fan-out is held to 8 as well. The registers grow by a third in area from the scan swap (49 to 64 um2), not in number. The long nets of the write side and the ingress did not add cells: they were buffered in both runs, in run 7 by buffers too weak for their real load. The hold buffers fell by 1,879 with the new RC and tree; we have not traced why path by path. The tree's 991 dummy loads are its own balancing cells; building the tree without them is an option for a later run, at some risk to skew.

Clock tree
----------

The project's own script (``make clock-tree``) times every core_clk register clock pin on the final database with sign-off's parasitics, one corner a session, and takes the late arrival at each pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Latest arrival, slow (ns)
     - Mean (ns)
     - Skew, slow (ns)
     - SRAM pins: latest / skew (ns)
     - Worst root gate enable slack (ns)
   * - 7
     - 2.963
     - 2.662
     - 0.621
     - 1.847 / 0.077
     - 3.668
   * - 8
     - 3.079
     - 2.780
     - 0.569
     - 2.049 / 0.218
     - 4.490

Skew now passes and insertion delay misses by 79 ps. The latest registers are the link input registers at the west edge (``g_link[0].u_ingress.in_vc[1]``), whose always-enabled input gates the tree builder delays with up to 13 delay buffers to match its estimate of the port trees, and overshoots (runs/10_root_gates.rst; the gates stand at the west edge, not at the die centre as first read). At the typical and fast corners the latest arrivals are 1.954 and 1.350 ns. Sign-off's own clock checks (clock pin slew, port register skew, goals) pass.

We also tried placing the root gates at the centre of their own registers instead of the die centre, on run 8's placed database (clock tree stage only), and the tree builder gave the same tree. That trial was no attempt: the tree builder moves every clock gate to the centre of the net that the gate drives, so both runs had their gates in the same places, and run 8's input gates already stood at the west edge. runs/10_root_gates.rst shows the locations.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` was rewritten as a last scripted stage: it reads the finish stage's SPEF (extracting inside the session leaves wires that the router refuses, DRT-1010), sizes cells for setup first with no buffering, then repairs slew, load and hold on the placement estimate (the resizer cannot take new nets' wires from an open incremental route, RSZ-0074), locks every cell more than 50 um from a change, legalizes within 50 um, routes the touched nets again and extracts. Two earlier versions stopped, one on RSZ-0074 and one on DPL-0036 with a 30 um limit among locked cells. On run 7's routed database the third version gave:

.. list-table::
   :header-rows: 1

   * - Run 7's database
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Slew and load violations
   * - Before
     - -1.632 / -52.85
     - -0.003 / -0.047
     - 205
   * - After sizing only, before routing
     - +0.046
     - -
     - -
   * - After the stage, extracted
     - -0.884 / -97.98
     - -0.042 / -0.023
     - 49

It added 438 cells, resized 530 and routed 2,352 nets again with 0 violations. Sizing alone met setup on the extracted parasitics; the rerouted nets and the buffers placed on the placement estimate took most of it back and doubled the negative total, and hold at the slow corner got worse. Since it does not improve every class, it stays outside the signed-off path, and run 8, which passes without it, does not use it.

Sign-off
--------

``signoff run signoff/bisque_agg.toml -j 8`` on run 8's final database and GDS, in full, took about 92 minutes (DRC 4,778 s of it). Its verdict is SIGNOFF FAIL with 25 checks passed, among them drc, lvs, gatesim (24 of 24), mutants (26 of 30), equiv, crossings, ir (0.14%) and the goals (skew 0.545 ns, latency 2.615 ns, port registers within 0.288 ns of the mean). The five failures are all bookkeeping of run 7:

- antenna, slack, clocks and electrical failed only on the 14 rows of run 7's misses that commit b2ffd47 still carried in ``signoff/pending`` ("nothing fails under the pending row: remove the row"). Every measured item of those checks passed: setup +0.249 ns (func, slow corner; worst register path +0.488 ns, ``carries_data[3]`` to ``bank_write_address[17]``), hold +0.047 ns (fast corner, both modes), no slew, load or fan-out violation at any corner, clock pin slew at most 67 ps at the typical corner, no antenna violation.
- record failed on two figures that moved from run 7's ``signoff.csv``: setup slack (-1.470 to +0.249 ns) and the excepted endpoints (22,472 to 22,478).

The pending list was emptied in 1bb27f2, and the release run repeats this flow from a clean checkout with ``--record``.

The project's own checks on run 8: reset four-state pass (synthesized and final netlists), scan shift pass (8 chains, 11,078 registers), hold area pass (1,199 buffers, 0.58%), TopMetal2 pass, utilization pass, idle power pass (3.37%, 4.89 of 144.94 mW), clock tree fail (insertion delay 3.079 ns against 3.0).
