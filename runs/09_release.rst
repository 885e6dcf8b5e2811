Release 1.0
===========

Run 9 is the release run: ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` from a clean checkout of 1bb27f2 with an empty build folder. It rebuilt the flow from synthesis to GDS (1 h 53 min), ran ``signoff run`` on every check and then the project's own checks. The flow scripts that shape the layout are those of run 8, and the layout came out the same byte for byte (``final.def`` of both runs has the same MD5 sum), so the figures of run 8's record hold for it.

Sign-off
--------

``signoff run signoff/bisque_agg.toml -j 10 --record`` gave **SIGNOFF PASS**: 29 checks passed, none failed, and frozen, rebuilt, levels, faults and record were not applicable (the run wrote its 23 figures to ``signoff.csv`` instead of comparing them). It took 5,898 s, nearly all of it DRC. ``09_signoff.txt`` holds its summary lines (the mutant survivors' notes left out).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
   * - Setup slack, worst (func, slow corner)
     - +0.249 ns (a reset recovery check; worst register path +0.488 ns)
   * - Setup slack, shift (slow corner)
     - +0.535 ns
   * - Hold slack, worst (fast corner, both modes)
     - +0.047 ns
   * - Clock skew, mean latency, port registers (sign-off goals)
     - 0.545 ns, 2.615 ns, within 0.288 ns of the mean
   * - Clock pin slew, typical corner
     - at most 67 ps
   * - Static IR drop
     - 0.14% (1.66 mV)
   * - Power, typical corner, full-load window
     - 164.9 mW (19.98 mW in the SRAMs, estimate from their Liberty)
   * - Standard cells
     - 86,576 (1,503,161 um2), die 4,680,622 um2
   * - Bench
     - 12 of 12 runs; latency 11 cycles, credit 3 cycles (discards 3 from the walker's free, 8 from the error end), 7.521 Gb/s
   * - Mutants
     - 26 of 30 main, 19 of 20 control

Own checks
----------

``make own-checks`` ran after sign-off in the same make. Reset four-state (synthesized and final netlists), scan shift (8 chains, 11,078 registers), hold area (1,199 buffers, 0.58%), TopMetal2, idle power (3.37% of full load) and utilization pass. The clock-tree check fails on insertion delay, 3.079 ns against 3.0 ns at the slow corner, with skew 0.569 ns; it stands in ``signoff/pending``, after the three trees of runs 7 and 8 and the root-gate trial described in run 8's record. Every figure equals run 8's.

Release
-------

Release 1.0 is the design of commit 1bb27f2 with the layout of this run. The documents that describe it landed after it (README, doc/results.rst, doc/integration.rst and this record); no flow script that shapes the layout changed after 1bb27f2. ``signoff.csv`` holds the figures that this run wrote with ``--record``.
