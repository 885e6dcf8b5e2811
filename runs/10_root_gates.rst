Run 10: root gates, their drivers and the balance of their trees
==================================================================

Run 10 is a series of clock tree stages on run 8's placed database (``3_place.odb``, identical to run 9's), each ending after the tree, before timing repair. Arrivals are the placement estimate at the slow corner with the fitted RC, the measure we use to judge a tree before routing. Run 8 read 3.280 ns here and 3.079 ns on the final database with sign-off's parasitics, so routing took about 0.2 ns off. The last row of the table below is the tree of commit 8cd3df0, which the release run (run 12) builds from synthesis.

Where the root gates stand
--------------------------

Run 8's record says that moving the root gates to the centre of their own registers gave the same tree. The cause is the tree builder itself. It moves every clock gate to the centre of the bounding box of the net that the gate drives, which discards any placement made before it (OpenROAD's change "Cts clone gaters", which this build contains). We read the gates' locations in both tree-stage databases. They agree to 0.1 um, although the stage log of run 8 printed them at the die centre before the tree and that of the trial at their registers' centre.

.. list-table:: Root gates in ``4_cts.odb`` of run 8 and of the root-gate trial (um)
   :header-rows: 1

   * - Gate
     - Before the tree, run 8
     - Before the tree, trial
     - After the tree, both
   * - ``g_link_gate[0].u_input_gate``
     - 1305.6, 873.2
     - 225.6, 1512.0
     - 252.0, 1474.2
   * - ``g_link_gate[3].u_input_gate``
     - 1325.8, 880.7
     - 209.8, 226.8
     - 184.3, 279.7
   * - ``g_port_gate[0].u_port_gate``
     - 1305.6, 888.3
     - 2022.2, 1213.4
     - 1573.9, 1145.3
   * - ``u_regs_gate``
     - 1325.8, 888.3
     - 996.0, 986.6
     - 1084.3, 1069.7

The trial was therefore no attempt, and the input gates already stood at the west edge in run 8, beside their registers. The detour named in the pending row was not a detour of wire. The tree builder delays the input gates' branch by up to 13 delay buffers to match its own estimate of the port trees, and overshoots.

Arrivals below each gate, release 1.0
-------------------------------------

``scripts/clock_tree.tcl`` now prints, for each root gate, its location, the arrival at its clock pin and the earliest and latest register or SRAM clock pin below it. On run 9's final database with sign-off's slow SPEF (with the 0.1.4 Liberty that the script then read):

.. list-table:: Run 9, slow corner, sign-off parasitics (ns)
   :header-rows: 1

   * - Gate
     - At (um)
     - Pin to gate
     - Pins below
     - Earliest
     - Latest
   * - ``g_link_gate[0].u_input_gate``
     - 252, 1474
     - 2.326
     - 38
     - 2.939
     - 3.079
   * - ``g_link_gate[1].u_input_gate``
     - 195, 869
     - 2.269
     - 38
     - 2.880
     - 3.010
   * - ``g_link_gate[2].u_input_gate``
     - 280, 575
     - 2.254
     - 38
     - 2.888
     - 3.019
   * - ``g_link_gate[3].u_input_gate``
     - 184, 280
     - 2.271
     - 38
     - 2.872
     - 3.000
   * - ``g_link_gate[0].u_link_gate``
     - 499, 1293
     - 1.953
     - 681
     - 2.800
     - 3.041
   * - ``g_link_gate[1].u_link_gate``
     - 485, 816
     - 1.957
     - 681
     - 2.770
     - 2.973
   * - ``g_link_gate[2].u_link_gate``
     - 441, 680
     - 1.959
     - 681
     - 2.897
     - 3.001
   * - ``g_link_gate[3].u_link_gate``
     - 518, 518
     - 1.816
     - 681
     - 2.645
     - 2.909
   * - ``g_port_gate[0].u_port_gate``
     - 1574, 1145
     - 0.824
     - 2,793
     - 1.831 (SRAM)
     - 2.946
   * - ``g_port_gate[1].u_port_gate``
     - 1545, 548
     - 0.977
     - 2,793
     - 1.923 (SRAM)
     - 2.909
   * - ``u_regs_gate``
     - 1084, 1070
     - 1.631
     - 2,492
     - 2.682
     - 3.018

The port trees set the floor. From a port gate's clock pin to its latest register takes 2.1 ns, and of that the gate (``sg13g2_slgcp_1``) took 0.52 ns with 0.49 ns of slew, driving the roots of its SRAM and register trees 250 um apart (78 fF), and the register root after it took 0.27 ns on that slew. The clock port itself drove 169 fF of wire to the first buffer at the die centre, 0.236 ns. The tree builder then balanced every other gate up to the port trees with 45 delay buffers, and left the input registers 0.13 ns above the port registers, since its model of the gated trees does not match the timer.

Changes
-------

- Root buffer at the pin. ``core_clk`` drives one ``sg13g2_buf_16`` beside the pin (``clkroot_pin``), and the tree starts there. This took 0.16 ns off every arrival.
- A driver for each root gate. Each gate drives one ``sg13g2_buf_16`` (``clkgate_driver_N``) at the centre of its loads, and the tree builder leaves the gate beside it. The port branches lost about 0.15 ns below the gate. On its own this made the tree worse (3.340 ns), because the tree builder then delayed the other branches further.
- Balance from measured arrivals (``flow/clock_balance.tcl``, called from ``flow/cts.tcl``). After the tree, the stage takes each tap (a root gate's clock pin, and the buffer over the 82 registers hung on the top) with the earliest and latest register below it. The floor is the latest register of any tap with no delay buffer above it. A delay buffer above the taps is removed while a tap below it lies more than half a step (0.06 ns) over the floor, counting 0.12 ns a buffer. The early taps then get ``sg13g2_buf_16`` chains of their own ahead of their input (``clkbalance_N``), 0.12 ns each, up to the latest tap, without passing it.
- No dummy loads. The tree builder's 982 dummy loads (buffers driving nothing, 13,583 um2) changed latency and skew by under 15 ps after the balance, so ``-dont_use_dummy_load`` leaves them out.

.. list-table:: Clock tree stage on run 8's placement, slow corner, placement estimate (ns)
   :header-rows: 1

   * - Tree
     - Latest register
     - Skew
     - Delay buffers (top)
     - Dummy loads
   * - Run 8 (tree builder, gates where it puts them)
     - 3.280
     - 0.458
     - 45
     - 991
   * - Drivers at the root gates
     - 3.340
     - 0.505
     - 45
     - 991
   * - Root buffer and drivers
     - 3.179
     - 0.505
     - 39
     - 982
   * - Root buffer and drivers, no insertion delay (``-no_insertion_delay``)
     - 3.690
     - 2.389
     - 0
     - 0
   * - Root buffer, drivers and balance (0.1.3 Liberty)
     - 2.993
     - 0.448
     - 34 and 2 balance buffers
     - 982
   * - The same without dummy loads (commit 8cd3df0)
     - 2.978
     - 0.449
     - 34 and 3 balance buffers
     - 0

In the balanced tree the tap maxima lie between 2.903 and 2.978 ns. The floor is set by the two port trees (2.978 and 2.969 ns), whose registers below the gate span 0.25 and 0.44 ns, and that span is most of the skew. Setup after the tree, before repair, read -0.265 ns against run 8's -0.504 ns.

Not done or not checked here
----------------------------

- The balance judges the placement estimate. Routed and extracted, this tree read 2.905 ns and 0.707 ns of skew, since the estimate puts the long port branches too late against the short ones. Run 12 measures the taps again on the routed database and balances them there.
- The root gates' enable timing with the new tree is checked by ``make clock-tree`` in run 12, not here.
- The trees below the gates are the tree builder's own. The spread inside the port trees (up to 0.49 ns) was not worked on.
- The trial scripts that stopped after the tree are not in the repository. Each row is the committed ``flow/cts.tcl`` of the commit named, or of the change described, cut off before timing repair.
