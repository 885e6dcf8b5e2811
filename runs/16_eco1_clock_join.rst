Run 16: the ECO's clock join, and a release attempt stopped
============================================================

Run 16 tested the clock join of 8cc145b, which run 15's ECO layout had failed (clock pin slew 211.4 ps at five new registers, against 150 ps at the typical corner). The clock pin slew now passes. The layout fails two other items, both from one cause found in this run: the detailed router of the first repair round rerouted port 1's RAM clock net. Release 1.2 is not marked.

How the run was made
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit, place
     - Command and result
   * - Placement check
     - 8cc145b's ``eco/patch.py``, stopped after the ECO's legalization, on run 15's release 1.1 database
     - The patch joins 25 new registers to existing leaves and gives 29 five clock leaf buffers of their own. After legalization the farthest new register lies 151 um from its leaf buffer, against 270 to 413 um on run 15's layout (release 1.1's own leaves reach 98 um). On the placement estimate at the slow corner the new registers' worst clock pin slew is 71 ps, against 86 ps for run 15's patch at the same stage; the estimate did not show run 15's miss (run 15's leaf ``clknet_leaf_128_regs_clk`` was routed with 1,388 um of wire for 7 loads, and read 261 ps at the slow corner on the flow's extraction).
   * - Release attempt
     - clean checkout of 8cc145b, empty build folder
     - ``make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 ECO1_SIGNOFF_FLAGS=--record`` from 09:18. Release 1.1's flow ran to its GDS (1 h 59 min, slower than run 15's 1 h 36 min for the other runs on the machine). Its sign-off run and the ECO's build had begun when the development ECO below showed that the ECO layout fails the nets-rerouted goal. Runs repeat exactly at fixed thread counts and both ECOs start from equal release 1.1 databases, so the release run's ECO would have failed the same way; it was stopped at 11:31, and its figures are not used.
   * - Development ECO
     - run 13's worktree at 8cc145b, on run 13's release 1.1 database (equal to run 12's)
     - ``make eco1 THREADS=4 ROUTE_THREADS=8`` (patch to GDS in about 1 h 45 min), then ``signoff run signoff/bisque_agg_eco1.toml`` (every check).

The ECO of 8cc145b
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
   * - Patch (``2_route.odb``)
     - 10 registers changed, 54 added, 949 gates copied, 5 clock leaf buffers, 1,271 new cells after repair, 132 removed, 82 scan links changed, 1,414 nets routed with no violation
   * - First repair round (``3_repair.odb``)
     - 11 hold buffers on 10 pins, 63 cells added, resized, moved or removed, 98 nets routed again, 13 antenna diodes
   * - Second repair round (``4_repair.odb``)
     - 6 ``buf_4`` behind weak drivers, **227 hold buffers on 87 pins** (run 15: 2 buffers), 297 cells added, resized, moved or removed, 408 nets routed again
   * - Final
     - fill put back, GDS; the flow's own timing met in both modes at both corners

Sign-off of that layout (``signoff run signoff/bisque_agg_eco1.toml -j 8``, excerpt in ``16_signoff.txt``): **SIGNOFF FAIL**.

- ``clocks`` passes: clock pin slew 69.7 ps at worst, at a register of release 1.1 (``g_link[0].u_ingress.stage_data[48]``), none of the 11,132 over 150 ps. On the flow's extraction at the slow corner after the patch's route, the worst new register reads 88.6 ps (run 15: 261 ps).
- ``goals`` fails on ``nets_rerouted``: 2,876 against at most 2,570. cells_added 1,356 (at most 1,480), cells_removed 132, cells_moved 0, core skew 0.545 ns and mean arrival 2.586 ns pass.
- ``electrical`` fails on slew at port 1's bank 0 RAM clock pins, in both modes at every corner: 0.601 ns against 0.5952 ns at the slow corner, 0.5034 against 0.476 at the typical, 0.4293 against 0.38 at the fast (three or four pins).
- Setup +0.228 ns, hold +0.029 ns (both pass). 27 checks passed in all: design, size, structure, bench (the directed remap run among its 16 items), placement, antenna, crossings, grid, parasitics, slack, corners, macros, equiv, coverage, frozen (6 of 6), exceptions, clocks, constrained, sdc, gatesim, power (161.03 mW), routing, rtl, mutants, ir, lvs and drc. ``record`` failed as well, since ``runs/signoff.csv`` has no row of ``bisque_agg_eco1`` and the run was made without ``--record``. Standard-cell area 1,502,227 um2.

The cause
---------

Port 1's RAM clock net (``clknet_1_1__leaf_g_port[1].u_port.clk``, from ``clkbuf_1_1__f_g_port[1].u_port.clk`` to the two banks' RAMs and the link RAM) is a net of release 1.1 that the ECO does not touch. Its wire was the same after the patch's route (1,995 um) as in release 1.1 (1,991 um). The first repair round placed hold buffers, fan-out buffers on two nets that the patch touches there (``net4343``, ``net12867``) and 11 of its 13 antenna diodes beside port 1's RAMs, and its detailed route rerouted the clock net on the way (1,795 um, 396 path points against 221). On the extraction of that round, the slew at bank 0's clock pins rose from 0.28 to 0.43 ns at the fast corner and the RAM's hold time with it (0.52 to 0.64 ns), so 87 RAM inputs fell under the 0.05 ns hold margin, the worst at -0.110 ns (``u_bank0.u_hi/A_ADDR[5]``). The second round's 227 hold buffers met hold and took the rerouted nets over the goal; the slew itself stayed over the RAM's limit.

The same detailed routes change the wires of many clock nets of release 1.1 whose connections the ECO leaves alone: 70 of the 2,460 here and 69 on run 15's ECO layout (nets of type clock whose wire differs from release 1.1's, byte for byte). Run 15's layout had as many without a miss.

A fix tried and taken back
--------------------------

fd72eee and 2db133f held every untouched clock net of release 1.1 as fixed special wiring while each ECO route ran (its segments, vias and patches, with its global-route guides cleared). On the first repair round of this run's database, the detailed router stopped at once on the guides (DRT-0218) until they were cleared, and then had 3,687 violations after its first repair pass (2,416 of them Metal2 spacing) and did not converge, against 276 after the first pass and none after the fourth without the held nets. adeeae5 reverts both; the ECO is again that of 8cc145b.

A second experiment
-------------------

Outside make, the first repair round was run again on the same patch database with a script that saved every clock net's wire before the round's route and, after it, put back the wires of the untouched clock nets that had changed, then ran the detailed router again, three times over. The round's route changed 26 untouched clock nets, port 1's RAM clock net and the core clock's root net among them. After each restore the router closed with no violation and had changed the same 26 nets again, to the same wires as before (the RAM clock net 1,795 um with 396 path points each time). The router therefore follows a new plan for those nets rather than mending local conflicts: the likely source is the incremental global route, which hands the detailed router new guides for them. Neither taking the nets out of the route nor putting their wires back keeps them; their guides would have to follow their wires. This was not tried.

The guides
----------

The guides confirmed it: port 1's RAM clock net had the same 64 global-route guides in release 1.1's database and after the patch's route, and 47 other ones after the first repair round. The same experiment then put back, after the incremental global route, the guides that each untouched net had had before it. With the clock nets' guides put back (the global route had replanned 2 of them), the router closed with no violation; 27 untouched clock nets still had other wires, but port 1's RAM clock net kept one close to its old wire (2,007 um and 272 path points, against 1,995 um and 245 after the patch). On that round's extraction the slew at bank 0's clock pin stayed at 0.28 ns at the fast corner, and no pin at either corner was under the 0.05 ns hold margin, against 90 before. Putting back every untouched net's guides (17 had been replanned) left 134 untouched nets with other wires, 27 of them clock nets, as many as with the clock nets' guides alone; how many signal nets the clock-only variant changed was not counted. The script puts back the clock nets' guides only.

1da8ed1 puts this into ``eco/eco1.tcl``: every ECO route saves the guides of the start database's untouched clock nets before the incremental global route and puts back those that it changed. A ``make eco1`` of 1da8ed1 was started on the same release 1.1 database at 13:25. Its patch route put back no clock net's guides and routed 1,414 nets. Its first repair round put back the guides of 2 clock nets, added 11 hold buffers on 10 pins and routed 98 nets, as before. Its second round then found 2 pins under the hold margin and added 2 hold buffers and 6 ``buf_4``, changing 38 cells and routing 68 nets, against 87 pins, 227 hold buffers and 408 nets without the fix (run 15: 2 hold buffers, 71 nets). The run was stopped during the second round's route when this session's work ended, so no sign-off figure of 1da8ed1's layout exists yet.

.. image:: 16_final.png
   :alt: Run 16's development ECO layout of 8cc145b (image of its final DEF)
