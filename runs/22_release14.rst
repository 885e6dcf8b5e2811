Run 22: release 1.4
===================

Run 22 lays out release 1.4, release 1.3's RTL with two repairs: discards that find the walker busy join the walk instead of waiting in a queue of four pending walks (design review, FX-9), and a bank that nobody asks for borrows any cell-opening beat that the other bank does not pick (FX-10). The layout was built from an empty build folder with the flow of release 1.3 and one change, which removes chains of repair buffers after each setup repair.

How the run was made
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command and result
   * - First try, synthesis to global route
     - bd0e869, clean checkout, empty build folder
     - ``make -k finish THREADS=4 ROUTE_THREADS=8`` from 14:53. Stopped at global route, because the tree stage had left setup at -1.364 ns (below).
   * - Placement to GDS
     - 808e929
     - ``make -k finish THREADS=4 ROUTE_THREADS=8`` from 15:22 in the same build folder. The stage keys kept synthesis, floorplan and global placement and redid every stage from detailed placement. GDS at 16:49.
   * - Sign-off, own checks, views
     - 808e929
     - ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on that layout, 16:50 to 17:38. ``make -j 4 views views-check`` ran beside it and took the views' own extraction, since sign-off had not yet extracted the layout. The views were written again from sign-off's extraction afterwards, and both sets read back.

The commits after 808e929 change only documents and run records, so ``make`` at the release commit builds this layout.

Synthesis
---------

Release 1.4 synthesizes to 147,357 cells and 1,856,262 um2 with the macros, against 144,789 cells and 1,829,932 um2 for release 1.3 (``synth_stat.txt``). The command entries gain an 8-bit field, the cell before the last of a DISCARD, in 16 entries, two slots and the head register of each port's command FIFO, and the four pending walks go.

Repair buffer chains
--------------------

After the tree, the first try read -1.364 ns of setup (func, slow corner, placement estimate), where run 21 had read -0.824 ns. The tree stage's setup repair had itself reported -0.346 ns as it finished. The worst path ran from port 0's free map to its odd prefetch register:

::

    g_port[0].u_port.u_free_map.even_count[1]$_DFF_PN0_/CLK     2.77
    ...
    _136304_/Y (sg13g2_a21oi_2)                                  6.94
    rebuffer13466/X (sg13g2_buf_1)                               7.15
    ... 23 more rebuffer stages, each a fan-out of one ...
    rebuffer13345/X (sg13g2_buf_2)                              10.30
    g_port[0].u_port.odd_cell[6]$_DFF_PN0_/D                    12.02
                                                   slack        -1.36

``repair_timing`` had strung 3.4 ns of rebuffer cells, each driving only the next, on a path that was not short of time without them. On that database, removing every rebuffer whose only load is another rebuffer (131 cells) gave +0.010 ns of setup and no negative slack, with hold unchanged (+0.031 ns fast). 808e929 adds that step (``flow/chains.tcl``) after the setup repair of placement, of the tree stage and of the global-route repair, each followed by slew and load repair.

.. list-table:: Setup at each stage, func, slow corner
   :header-rows: 1

   * - Stage
     - Run 21 (release 1.3)
     - Run 22, first try (bd0e869)
     - Run 22 (808e929)
   * - Placement, repair's last pass
     - -1.124
     - -0.779
     - -0.779, then 68 chained rebuffers removed
   * - Tree stage, after repair
     - -0.824
     - -1.364
     - 0.000 or better (4 removed)
   * - Global route, after repair
     - -0.679
     - not reached
     - -0.071 (2 removed)
   * - Clock stage, first extraction
     - -0.370
     - not reached
     - 0.000 or better

The flow's reports give the worst negative slack only, so a met stage reads 0.000.

Clock stage
-----------

The clock stage measured the taps on the routed wires from 2.234 to 2.815 ns at the slow corner and added 18 balance buffers, 8 SRAM clock buffers and one buffer behind a slow driver in its first round. No leaf needed useful skew. Hold buffers were added in three rounds (460, 116 and 9). The flow's own timing of the finished database met setup and hold in both modes at both corners.

Results
-------

Sign-off of the layout (``signoff run signoff/bisque_agg.toml -j 8 --record`` inside ``make -k signoff``) gave **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels, faults and record were not applicable. DRC took 2,287 s. Every own check passed, and ``make views views-check`` wrote the views and read them back (``22_signoff.txt``).

.. list-table:: Run 21 (release 1.3) against run 22 (release 1.4), sign-off and own checks
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Setup, func, slow corner
     - +0.054 ns
     - +0.294 ns (port 1's link RAM DOUT to ``u_queue_mgr.head[35]``)
   * - Setup, shift
     - +0.969 ns
     - +0.906 ns
   * - Hold, fast corner
     - +0.035 ns
     - +0.033 ns (a scan path from port 1's write side to link 2's ingress)
   * - Latest register clock, slow corner
     - 2.905 ns
     - 2.817 ns (``g_port[1].u_port.bank_write_data[5]``)
   * - Core skew (own check; sign-off goal)
     - 0.495 ns; 0.471 ns
     - 0.476 ns; 0.453 ns
   * - Clock pin slew, typical corner
     - 57.8 ps
     - 58.4 ps
   * - Static IR drop, VDD and VSS
     - 0.16% and 0.14%
     - 0.14% and 0.12%
   * - Power, full load (idle share of standard-cell power)
     - 163.44 mW (3.99%)
     - 167.16 mW (3.78%)
   * - Hold buffers
     - 1,044 (0.494%)
     - 1,186 (0.554%)
   * - Standard cells, final
     - 87,188, 1,533,723 um2
     - 88,859, 1,552,493 um2
   * - Utilization at the start, placed, final
     - 52.6%, 59.5%, 62.3%
     - 52.9%, 59.7%, 62.7%
   * - Scan registers
     - 11,389 in 8 chains
     - 11,471 in 8 chains
   * - Coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - Mutants, main and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst setup path no longer runs from the free map to the west write data registers: with the rebuffer chains gone, the design meets setup without useful skew, and the worst paths are the link RAM's DOUT into the queue heads and the write side's beat registers into the bank write data.

Not run or unchecked
--------------------

- The copy rule's and the clock stage's bounds were set on runs 18 and 21, and this is the first other layout they have served.
- Release 1.2's ECO configuration (``signoff/bisque_agg_eco1.toml``) was not run, since its layout is no longer built.
