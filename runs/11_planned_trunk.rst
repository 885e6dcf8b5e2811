Run 11: a planned top for the core clock
=========================================

Run 11 replaces the tree builder's top with a trunk of our own, on run 8's placed database, and ends after the tree like the trials of run 10. The tree builder built only below each root gate's driver and below one buffer over the 82 registers that hang on the top (``clock_tree_synthesis -clk_nets`` with those 12 nets). The trunk then ran from the root buffer at the pin along the middle of the die (y = 883 um, the pin's row), eastward with the data flow, with an ``sg13g2_buf_16`` every 400 um up to the last tap (five spine buffers). Each tap hung on the nearest spine buffer, through a branch buffer halfway where it lay more than 450 um away (six). The taps were then balanced as in run 10. The clock nets route on Metal2 to Metal5 like the rest of the tree; the trunk got no wider rule in this trial.

Two faults of the first version were found and mended before the figures below. With ``-clk_nets`` the tree builder moves a listed net's root buffer, not the gate above it, so a port gate stood 480 um from its driver and took 1.13 ns with 0.77 ns of slew; each gate is now moved beside its driver after the tree. Its net repair also put a buffer on the unbuilt top, behind which both port gates hid from the trunk; that buffer is removed before the trunk is built.

.. list-table:: Clock tree stage on run 8's placement, slow corner, placement estimate (ns)
   :header-rows: 1

   * - Top
     - Latest register
     - Skew
     - Port gates' clock pin
     - Buffers above the gates
   * - The tree builder's, balanced (run 10, commit 8cd3df0)
     - 2.978
     - 0.449
     - 0.970, 0.979
     - tree builder's top and 34 delay buffers, 3 balance buffers
   * - Planned trunk, balanced
     - 2.945
     - 0.440
     - 1.087, 1.092
     - 5 trunk and 6 branch buffers, 121 balance buffers

Before the balance the trunk brought the link and input gates in at 0.2 to 0.7 ns and the port gates at 1.07 ns, so the early taps needed 1.3 to 1.8 ns of delay each, and the balance added 121 ``buf_16``. The port trees set the floor with either top (2.945 and 2.978 ns), and below their gates they are the tree builder's trees in both cases. The trunk gained 33 ps of latency and 9 ps of skew, less than one balance step (0.12 ns), for 84 more clock buffers switching every cycle. It also left ``fabric_clk`` without a tree, since that net was not in the list. We kept the tree builder's top with the balance of run 10 for the release run.

Not done: the trunk on wider wires (a non-default rule on Metal4 and Metal5), a trunk that reaches the port gates sooner than the tree builder's top, and routing of this tree. The trial script, a copy of ``flow/cts.tcl`` with the trunk in place of the tree builder's top, is not in the repository.
