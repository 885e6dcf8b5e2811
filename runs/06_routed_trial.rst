Routed trial and first sign-off run
===================================

Run 6 took the registered egress and write side through the whole flow before the csr changes were ready, to find what routing and sign-off would show. Its RTL was the tree of 8689ee5 with the working versions of ``egress.sv``, ``port_path.sv``, ``queue_mgr.sv``, ``command_fifo.sv``, ``write_side.sv`` and ``ingress.sv`` that 3e07914 then committed, and the csr files of 8689ee5. It is therefore not exactly reproducible from a commit. The floorplan had the wider RAM channel (90 um) and bank gap (40 um).

Floorplan first
---------------

The wider channel and gap were first tried on the unchanged run 4 RTL. A global route with ten congestion passes on that placement left an overflow of 22 (Metal3 2, Metal4 3, Metal5 17), against 714 with the 60 um channel and 10 um gap (run 5). The clock tree on that placement, before repair, gave ``core_clk`` register latencies of 2.69 ns (1st percentile), 2.89 ns (median), 3.19 ns (99th percentile) and 3.32 ns at most, with 1,242 of 9,696 registers over 3.0 ns. The tree builder balances every gated tree to the slowest one with chains of delay buffers ahead of the faster root gates (up to 15 buffers ahead of a link input gate), so the insertion delay of the largest tree sets every register's.

Through the layout
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns, slow)
     - Hold WNS (ns)
     - Other
   * - Placement
     - -0.061
     - -
     - worst paths inside the write side
   * - Clock tree, after repair
     - -0.059
     - 0.000 (slow and fast)
     - 698 s, and 362 s for shift hold
   * - Global route, before and after repair
     - -1.806, then -0.003
     - 0.000
     - overflow 0, 826 macro edge diodes, 1,040 s
   * - Detailed route
     - -
     - -
     - 0 violations after antenna repair, 3,145 s at 8 threads
   * - Extracted, parasitics read back from SPEF
     - -1.491
     - -0.292 (slow), -0.217 (fast)
     -

The finish stage first reported setup 0.000 on its extraction. The parasitics that ``extract_parasitics`` produced in the session had not reached the slow and fast scenes. Written to SPEF and read back, the same database gives -1.491 ns, so every later stage reads the written SPEF.

Sign-off run on the routed trial
--------------------------------

``signoff run`` in full on the unrepaired routed database (before the ECO below), with ``-j 4``. The results below are from its log. At the time of writing, the run had not ended. Only lines printed by then are given.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, crossings, placement, equiv, antenna, grid, parasitics, corners, lvs, exceptions, constrained, sdc, power
     - pass
   * - structure
     - fail: ``ahb_htrans[0]`` unread (IDLE/BUSY and NONSEQ/SEQ are answered alike). Now listed under ``[[allow]]``.
   * - slack
     - setup -2.17 ns at the slow corner on the csr read multiplexer of the old csr files (257 endpoints); hold -0.27 ns (slow) and -0.16 ns (fast) into SRAM data and address pins
   * - electrical
     - slew up to 3.9 ns and loads up to 504 fF on a few long nets, and SRAM clock pin slew 0.43 ns against 0.38 ns at the fast corner
   * - clocks
     - clock pin slew at the typical corner 313 ps against 150 ps on 15 registers behind one leaf buffer

What it decided
---------------

- The csr read multiplexer had to be registered (done in 3e07914).
- A repair stage on the routed database (``flow/eco.tcl``): slew and load repair, setup and hold repair on the extracted parasitics, a buffer beside each SRAM's clock pins, every other cell locked while the new ones are legalized, and the touched nets routed again.
- A first version that extracted in the session and then routed failed with DRT-1010 (the extractor rewrites the wires into non-orthogonal pieces), so the repair reads the SPEF of the finish stage instead. A second try routed clean (0 violations) but stopped on the placement check, since the padding of one site that legalization used does not hold beside the fill. The padding is now cleared before that check.
