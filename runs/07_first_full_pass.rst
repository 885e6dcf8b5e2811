First full pass to GDS
======================

Run 7 is the first run of the full flow, from synthesis to GDS, from one tree: the RTL frozen at 3e07914, unchanged up to 4a9bd3c, and the flow scripts of 4a9bd3c. It was made with ``make place`` and then the stages of ``make finish`` (four threads, eight for detailed routing). The repair on the routed database (``make eco``) was tried on its result and left out of the final database, as described below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns, slow)
     - Hold WNS (ns)
     - Other
   * - Synthesis
     - -
     - -
     - 1,064,136 um2 of standard cells, which sets the outline
   * - Placement
     - -0.042
     - -
     - worst paths: write side data select into the bank data registers
   * - Clock tree, after repair
     - -0.051
     - 0.000 (slow and fast), shift 0.000
     - ``core_clk`` latency 1.760 ns (link RAM clock) to 3.468 ns (registers), 777 s and 397 s
   * - Global route, before and after repair
     - -0.502, then 0.000
     - -0.020 (fast)
     - overflow 0, 821 macro edge diodes, 814 s
   * - Detailed route
     - -
     - -
     - 0 violations after two antenna rounds, 3,762 s
   * - Final, extracted, parasitics read back from SPEF
     - -1.034 (TNS -7.857)
     - -0.020 (slow), -0.018 (fast)
     - 87,887 standard cells, 1,496,025 um2, 3,078 hold buffers (22,339 um2, 1.5%), 1,140 diodes

The final setup misses are the write side's data select (``carries_data``) into the bank data registers of port 0. Placement and global route repair had met them; the detailed routes of their fan-out nets came out longer than the global route's estimate.

Outline
-------

The die is 2,651.52 x 1,765.26 um and the core 2,631.36 x 1,742.58 um (from 10.08, 11.34 to 2,641.44, 1,753.92 um), an aspect of 1.502, sized for 52.0% utilization by standard cells and macros at synthesis.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` on this database: slew and load repair, setup repair, hold repair with a 0.05 ns margin, a buffer at each SRAM's clock pins, the new and resized cells legalized among locked ones and their nets routed again (0 violations). It added 418 cells. Setup went from -1.034 to -2.184 ns (TNS -1,274 ns) and hold to -0.094 ns (slow) and -0.043 ns (fast). The worst path shows why: repair buffers and resized cells were legalized far from their nets, so nets of 0.35 to 0.44 pF were driven by a buf_1 and an a21oi_2 with 2.2 ns of slew. The buf_1 is kept out of repair only in the placement stage. The final database is therefore the routed one without this repair.

Sign-off
--------

``signoff run signoff/bisque_agg.toml -j 10`` on the final database and GDS, in full, took 5,550 s (DRC the longest). ``07_signoff.txt`` holds its summary lines (the mutant survivors' notes left out). The verdict is SIGNOFF FAIL: 25 checks passed, among them bench, coverage, mutants (26 of 30), gatesim, equiv, rtl, DRC, LVS, power, IR drop (0.14%) and the goals (skew 0.594 ns, latency 2.503 ns, port registers within 0.290 ns of the mean). Five failed:

- slack: setup -1.470 ns at the slow corner (108 endpoints, the write side's data select); hold -0.001 ns at the fast corner on one scan input, in both modes
- electrical: 100 pins over the slew limit at the slow corner (up to 4.16 ns) and up to 98 over the load limit (up to 455 fF)
- clocks: 6 clock pins at 252.6 ps against 150 ps at the typical corner
- antenna: one net at a ratio of 236.7 against 200
- crossings: two names in the qualified entries that the frozen csr no longer crosses. The entries were narrowed after the run, and a crossings run then passed (``build/signoff/crossings_run7``).

The record check passed against ``signoff.csv``, which a run of the figure checks with ``--record`` wrote while this run was going. The project's own checks on this layout: reset four-state pass, scan shift pass (8 chains, 11,078 registers), TopMetal2 pass, idle power pass (3.04% of full load), hold area fail on its own count cross-check (logs 3,028, database 3,078; area 1.5%). Each own script was also run on a bad input and failed (``make -k own-faults``).
