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

See the sign-off section of the README, and ``07_signoff.txt`` for the summary lines of the run.
