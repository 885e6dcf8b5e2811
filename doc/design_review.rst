=============
Design review
=============

Bisque-AGG's plan was reviewed against the specification before any design work, by readers who had no part in the plan. They worked concrete cases through it, recomputed its budgets and reported only faults they could show. Findings DR-1 to DR-12 came from that review. A second reading of the revised plan found DR-13 to DR-17, and every one of them held for the plan. The fixes below are those now in the specification. Findings ECO-1 to ECO-4 concern release 1.2, the VC remap made as an ECO on release 1.1. Findings FX-1 to FX-5 are faults of release 1.2 found after it was signed off, and are repaired in release 1.3. FX-6 to FX-9 came from a review of those repairs by a reader who had no part in them. FX-9 and FX-10 are faults of release 1.3 shown at the block's ports in simulation, and are repaired in release 1.4.

The table is updated as each test lands. Every testbench run named in rows DR-1 to DR-17 passed on commit 7bfb5e7, and both Murphi models pass under ``make model``. The runs named in rows ECO-1 to ECO-4 are those of the patched copy and of the ECO layout. The testbench runs named in rows FX-1 to FX-4 failed on the RTL before the repairs and pass on 3904be1. A test marked planned has not run yet. Runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - High
     - A beat holds words of one packet, so line-start, a 602-word line and line-end take 303 beats on one link. Two links offer 606 beats in 604 cycles to a write side of one beat a cycle, and the staging FIFOs overflow within five lines. The reset map put all 16 streams on port 0, where four links fill a staging FIFO in 16 cycles.
     - The write side takes one beat per bank per cycle, beat b of cell c in bank b[0] xor c[0]. The reset map puts links 0 and 1 on port 0 and links 2 and 3 on port 1. An overflow truncates only that link's packet, and credits still follow the link's own cell framing.
     - ``+test=workload``, ``+test=overflow``
   * - DR-2
     - High
     - Alternating one-word packets on two streams need a free-list pop, an append and a free on link RAM port A for each packet, so port A keeps up with one packet in three cycles against one pick a cycle.
     - Free cells are kept in a 256-bit bitmap per port, and allocation hands out one even and one odd cell a cycle from prefetch registers. The link RAM holds no free list. The plan's eight-entry free-cell FIFO was replaced by this bitmap after DR-15.
     - ``+test=short``, ``model/queue_pipeline.m``
   * - DR-3
     - High
     - Queue 0 picked at t and again at t+1, with its second head from link RAM DOUT, deferred its payload read to t+2, where a pick of queue 1 from its head register also read bank 0. One beat is lost.
     - Every payload read is issued from a register one cycle after its pick.
     - ``+test=short`` with an assertion of one read per bank per cycle, ``model/queue_pipeline.m``
   * - DR-4
     - High
     - A queue left at a deficit of -657 after a 721-beat packet needed 11 refills of a 64-beat quantum, so an empty port took 21 cycles against 12. A backlogged queue of a disabled stream blocked every refill and stopped its port. A zero quantum starved its queue.
     - A queue starts at its quantum when it becomes non-empty and is cleared when it empties. The refill is folded into the pick and counts only queues that hold packets, which always drain because the enable gates only ingress. The quantum rule of DR-17 refuses zero and makes one refill enough.
     - ``+test=latency``, ``+test=dwrr``
   * - DR-5
     - High
     - A 76-cell line on a stream allocated 32 cells stops at 32 cells for credits. It never completes and nothing frees, so the stream hangs, or its silence timeout cuts a good packet that only waits for buffer space.
     - A stream's longest packet is its allocation, and a port's allocations add up to at most 256 cells. The silence timer pauses while the link holds no credit for its open packet's stream, as narrowed by DR-13.
     - ``+test=errors``, ``+test=overflow``, ``model/credit.m``
   * - DR-6
     - Medium
     - A 5-cell packet failing its CRC freed all five cells at once, and credits leave one a cycle, so the last left 7 cycles after its free. A truncated 91-cell line took 93.
     - An error-ended packet goes on the command FIFO as a DISCARD, whose cells are freed one per cycle, each followed by its credit.
     - ``+test=errors`` with ``credit_cycles``, ``model/credit.m``
   * - DR-7
     - High
     - With configuration in the fabric domain, a disable followed 20 ns later by a remap, or a fabric reset alone, changed the map while the core still saw the stream enabled for up to 3 core cycles. Cells landed in the wrong queue.
     - All registers and counters live in the core domain behind the request and acknowledge bridge. A fabric reset alone keeps them, and the register rules are checked in the core domain.
     - ``+test=ahb``, ``+test=reset_fabric``
   * - DR-8
     - Medium
     - After a core reset the first pop read a link RAM entry never written, which is X in four-state simulation. Credits sent again on reset exit landed on top of credits the link still held.
     - The free-cell bitmap resets to all free, and every link RAM entry is written by a chain or an append before it is read. A core reset clears the configuration, so credits leave only when a stream is enabled, and the link receivers clear their credit counts with the same reset.
     - ``+test=reset_core``; the four-state reset simulation passed on the synthesized netlist, and its run on the final netlist is planned
   * - DR-9
     - High
     - With every AHB input straight into a flop, HREADYOUT and HRDATA for the data phase are already set when the address phase is first seen, so the slave answers stale data or stalls IDLE transfers.
     - Address-phase inputs are decoded into the HREADYOUT, HRESP and HRDATA flops, and the outputs stay flop-driven. IDLE gets OKAY with no wait state, and ERROR takes two cycles.
     - ``+test=ahb`` with protocol assertions; sign-off timing of the AHB ports is planned
   * - DR-10
     - Medium
     - ``port_gbps`` counted payload, so half-filled beats held it at 7.45 to 7.50 Gb/s with no idle cycle.
     - ``port_gbps`` counts 64 bits for every beat carried. The workload offers more than one beat a cycle, so egress is never starved.
     - ``+test=workload``, ``port_gbps`` at least 7.5
   * - DR-11
     - Low
     - Ungated link input registers reach their clock 0.2 to 0.3 ns before the gated registers, and egress sits at the far east of a gated tree, so port registers fall outside the window about the mean clock arrival.
     - The input registers are clocked through always-enabled gates of the root gate's cell. Port registers are held within 300 ps of their clock's mean arrival at every corner.
     - Sign-off timing, ``port_skew_ns`` at the slow and fast corners (planned)
   * - DR-12
     - Low
     - 7,700 flops at 63.5 um2 each, since every scan flop has a reset, take 0.49 mm2 alone, so 0.62 mm2 of standard cells was low.
     - The estimate is now 0.70 mm2 and the core about 3.9 mm2. The outline is fixed from the synthesized area at RTL freeze.
     - First synthesis area report (runs/01_first_synthesis.rst). The area came out at 0.83 mm2, above the estimate, and the outline is fixed from it at RTL freeze.
   * - DR-13
     - High
     - An open packet that holds its stream's whole allocation runs out of credits. The silence timer paused for lack of credit, and no cell could ever free, so the link stopped for good.
     - The timer pauses only while the link holds no credit and the stream holds cells beyond the open packet's or has credits pending. Otherwise it runs and cuts the packet.
     - ``+test=errors``, ``+test=overflow``, ``model/credit.m``
   * - DR-14
     - High
     - Enabling a stream again sent its allocation as credits a second time and overbooked the buffer. Lowering an allocation overbooked it too. Read literally, the rule against map writes to an enabled stream also refused disabling it.
     - Credit return counts the credits granted since core reset, and setting the enable sends only the increase. A smaller allocation than granted gets ERROR until the next core reset. A write that only clears the enable is always accepted.
     - ``+test=ahb``, ``model/credit.m``
   * - DR-15
     - High
     - Two links each sending 16 one-word packets back to back put 32 appends in 16 cycles on link RAM port A, which also carried the free-cell FIFO's spills and refills. Port A could not keep up.
     - Free cells are kept in the bitmap, so port A serves only chains and appends, with discard reads in its idle cycles. Port A commands pass through a 16-entry command FIFO, the write side stops when fewer than 3 entries are free, and the specification states the longest short-packet burst.
     - ``+test=short``, ``model/queue_pipeline.m``
   * - DR-16
     - High
     - A fabric reset during a register write could commit a mix of old and new fields to configuration that a fabric reset must keep.
     - The core half copies the transfer into registers that only the core reset clears and commits it only after the synchronized fabric reset confirms the copy. Each domain clears its own half of the bridge synchronously, after learning of the other's reset through a synchronizer.
     - ``+test=reset_fabric``, ``+test=reset_both``
   * - DR-17
     - Medium
     - With packets longer than the quanta, DWRR refilled every queue on almost every pick and ignored the weights, and deficits could run outside 17 bits.
     - A quantum must be at least 4 x the largest allocation mapped to its queue, plus 4, and its reset value is 1028. One refill then makes every backlogged deficit positive, and deficits stay within plus or minus the quantum.
     - ``+test=dwrr``, ``+test=ahb``
   * - ECO-1
     - Medium
     - Every run of release 1.1's testbench on the 1.2 RTL fails at its first ID read (0xB15CA602 against 0xB15CA601). Its AHB run also writes 0xFEE0F0EE to MAP[11], whose bits [14:12] are unlisted in 1.1, and expects them to read back as 0. On 1.2 they read back as 7.
     - The patched testbench changes only the ID constant, its model of the MAP register (bits [14:12] stored, read back and guarded by rules a and b) and the expected VC. Release 1.1 keeps its own testbench.
     - The twelve testbench runs on the patched copy
   * - ECO-2
     - Medium
     - The testbench checked ``portN_vc`` against the VC bits of the packet's header word. Once stream 4 is remapped from VC 0 to VC 2, every one of its packets fails that check although the hub is right, because the header is not rewritten.
     - The expected VC comes from the stream's map when the packet starts, the output VC with the remap bit set and s mod 4 without it. The data type is still checked against the header.
     - The twelve testbench runs on the patched copy, ``+test=remap``
   * - ECO-3
     - Medium
     - The RTL adds 54 registers, three map bits for each of the 16 streams, three in the write check and three in the MAP read word. Left off scan they break full scan, and put on one chain they make it 54 registers longer than the other six. The scan-shift check, reading release 1.1's chain description, would then shift chains of the wrong length and order.
     - The new registers go on core chains only, after their nearest core register, and the split points move so that the seven core chains stay within one register of each other. The fabric chain is unchanged. The ECO script rewrites the chain description that the scan-shift check reads.
     - Scan-shift check on the ECO layout
   * - ECO-4
     - High
     - With ready low on port 0, a 10-word packet of stream 4 is read. Both its cells are freed, so cells in use reads 0, while its five beats wait in the four skid entries and the output register. A disable and then a write of a new VC pass rules a and b, and a VC looked up after the read stage would send the waiting beats on the new VC.
     - The VC is looked up in the read stage, while the beat's cell is still counted as held, and carried in the beat's registers to the port. Rules a and b guard cells, and the beats already read keep their VC.
     - ``+test=remap`` (ready low, disable, remap, ready high, the waiting beats on the old VC)
   * - FX-1
     - High
     - A DISCARD that reached the command FIFO head during a walk was not popped, so every CHAIN and APPEND behind it waited for the rest of the walk, about a cycle per cell. Two links of one port lost 12 of 104 good packets behind a 128-cell and a 3-cell discard, 16 one-word error ends per link followed by a good 30-word packet each lost both, and a one-word packet behind two discards left 136 cycles after its word.
     - A DISCARD leaves the head in the cycle it arrives. The last cell of every discard is freed from a register of its own in the next cycle, and the cells before it load the walker or join the walk in progress (FX-9).
     - ``+test=discard_queue``, ``+test=discard_burst``, ``+test=discard_latency``
   * - FX-2
     - High
     - Both resets low for 8 fabric cycles, the fabric released one to two cycles before the core, and a read of MAP[3] at fabric edge 3. The transfer waited for the core status and then launched with the request held at 0 by the core reset, so the acknowledge matched at once and the read ended OKAY with 0x00000000. A write there ended OKAY with no effect.
     - A transfer that waited for the core status is refused when the core is then in reset, and ends ERROR after its wait states, as the interface's Resets section allows.
     - ``+test=reset_both_first``
   * - FX-3
     - Medium
     - Queue X (quantum 12) with three 16-word packets and queue Y with a one-word packet arriving while X's second leaves. Y, the only queue with a positive deficit, was picked while it still held its packet, so X was not made eligible and the port idled one cycle with ready at 1 before X's refill.
     - Eligibility leaves out a positive queue that the cycle's pick empties, so the refill is made in the next cycle. The deficit compare stays on registers.
     - ``+test=pick_refill``
   * - FX-4
     - Medium
     - A write refused by the core, with the core reset asserted near the fabric edge that decides the response. The decision read ``response_error`` from the core register that the reset clears asynchronously, before the synchronized core status showed the reset, so state, HREADYOUT and HRESP could resolve apart (OKAY with the next transfer answered ERROR, or HRESP with HREADYOUT for one cycle). In two-state simulation the refused write ended OKAY.
     - The verdict is copied into a fabric register on the synchronized acknowledge, with the read data, and the response is decided three cycles later from the copy and the synchronized core status. The crossing entry names the copy.
     - ``+test=verdict_reset``, sign-off crossings
   * - FX-5
     - Medium
     - ``scan_en`` was held at 1 by case analysis in shift and at 0 in functional mode, so its net to 11,000 scan multiplexers and the clock-gate test enables had no setup or hold check in any sign-off mode and no arc in the timing models.
     - The shift mode leaves ``scan_en`` free with ``test_mode`` at 1, the clock tree stage repairs its setup in shift, and the shift-mode timing models carry its arcs.
     - sign-off slack in mode shift, ``make views-check``
   * - FX-6
     - Medium
     - Stream 1 (allocation 128) ends a 1024-word packet with err, and at once links 0 and 1 each send 16 one-word error ends and a good 30-word packet. The errored packet holds every even cell, the one-cell discards pause its walk, and only odd cells can be allocated, one a cycle. Both 30-word packets are truncated. A good 1024-word packet queued on the port does the same, and 120 cells pass.
     - None in the RTL. The burst needs free cells of both parities, which a single link's long packet can take. The specification's Command FIFO section now states this.
     - none in the testbench; shown in a copy of it outside the repository
   * - FX-7
     - Low
     - Stream 0 ends a 1000-word packet with err and then sends sixteen 8-word good packets while the walk runs. The good packets' credits wait behind the walk's, up to 17 cycles after their free against the budget's 3.
     - None in the RTL, since a stream's credits leave one per cycle. The latency budget now excludes a walk of the same stream.
     - none
   * - FX-8
     - Low
     - ``scan_en`` has a budget against each clock, so the copy referenced to one clock reaches the other clock's registers under the crossing bound of 8.5 ns in shift, not the rest of the 40 ns period.
     - None. The bound is tighter than the budget needs and the layout meets it. A false path there would remove a crossing's bound, which sign-off does not allow.
     - sign-off slack in mode shift
   * - FX-9
     - High
     - Link A ends an 800-word packet with err and then 24 errored packets of 10 or 12 words back to back, while link B of the same port sends 600 good two-word packets. Four errored packets filled the queue of pending walks during the first walk, the fifth DISCARD waited at the head, and the command FIFO filled. ``+test=discard_walks`` on release 1.3's RTL counts 15 of link B's 600 packets truncated, and 4 of link A's 24 short errored packets in TRUNCATED instead of ERRORS.
     - The pending walks are gone. The last cell of every discard is freed from the one-cell register, and a discard that finds the walker busy joins the walk with one port-A write that links the walk's last cell to the packet's first. No command waits behind a DISCARD, however many are due (Command FIFO).
     - ``+test=discard_walks``, ``+test=room_limit``
   * - FX-10
     - High
     - Two links of one port at full rate, one with odd-length packets (3 and 64 words, among other pairs). A bank that nobody asked for borrowed a cell-opening beat from the other bank only when that bank had two or more of them, so when one link's cell-opening beat and the other link's beat inside a cell asked for the same bank, one was refused while the other bank idled. The refused link also lost the next cycle, fell behind and overflowed its staging FIFO. ``+test=odd_lengths`` on release 1.3's RTL counts 244 of 1,000 three-word packets truncated beside 64-word ones, and losses in every pair of lengths it runs.
     - An idle bank borrows the last cell-opening beat or close marker in the other bank's order whenever one asks besides that bank's pick (Write side).
     - ``+test=odd_lengths``

Budgets recomputed
==================

The review recomputed these budgets and found them met.

.. list-table::
   :header-rows: 1

   * - Budget
     - Result
   * - Payload read, 6.93 ns from clock to DOUT with OCV
     - About 1.0 ns to spare
   * - Link RAM bypass loop
     - About 2.6 ns to spare
   * - Scheduler pick to the link RAM address
     - About 3.8 ns to spare
   * - Root gate enables
     - Met
   * - Hold buffers on the SRAM inputs
     - About 2.5% of cell area
   * - Macro area
     - 1.320 mm2

These figures rest on the SRAM datasheet timing and are estimates until the routed design is timed.
