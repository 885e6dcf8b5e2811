First synthesis and the choice of QUEUES
=========================================

We synthesized each unit alone at QUEUES = 16 and then the whole RTL at QUEUES = 8, with the flow's Yosys script (read_slang, flatten, ABC against the slow Liberty and the approved cell list). ABC's buffers are removed when the netlist is read into OpenROAD.

.. list-table::
   :header-rows: 1

   * - Unit (alone, QUEUES = 16)
     - Cells
     - Plan's estimate
   * - ``port_path`` (each)
     - 19,223
     - 6,400
   * - ``ingress`` (each)
     - 2,764
     - 1,500
   * - ``csr``
     - 15,494
     - 5,000
   * - ``credit_return``
     - 4,657
     - 1,200

The whole design came to about 63,000 cells at 16 queues. At QUEUES = 8 the netlist held 114,789 cells, of which 60,828 were ABC buffers (``RSZ-0026 Removed 60828 buffers``), leaving about 54,000 cells with 8,505 flip-flops. The flip-flop count is near the plan's 8,000, while the logic per flip-flop is about twice the plan's. The standard-cell area after buffer removal was 828,370 um2, against the plan's 0.70 mm2.

Decision: QUEUES = 8, the setting nearest the specification's estimate of 31,000 cells. The cell count stays about 1.7 times the specification's estimate, and no function was removed to reach it. The locked planned size is 62,000 cells, which the synthesized count is within.

Not done: an area pass on the units. The largest contributors are the csr counters and read mux, the command FIFO and the free-cell map.
