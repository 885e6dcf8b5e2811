==============
Murphi models
==============

Two Murphi models check the parts of Bisque-AGG where requests collide: the credit protocol between a link and the hub, and the queue manager pipeline of one port. Both are written at the smallest size at which the collisions occur, and both are checked with rumur. ``make model`` generates, compiles and runs them, together with five fault runs that each put back a wrong rule and must find the error it causes. Every run has five minutes and uses four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``credit``
     - One link, two streams, 4 cells, 2 words a cell
     - 527,581
     - 3,903,864
     - 15 s
     - No error
   * - ``queue_pipeline``
     - Two links, one queue, 2 beats a cell, 4-entry command FIFO. Pipeline run with 3 cells, backlog run with 8 (bounds below)
     - 558,970
     - 3,320,424
     - 99 s
     - No error, every cover hit
   * - ``credit_full_grant``
     - As ``credit``, enable sends the whole allocation
     - 67
     - 162
     - 0 s
     - Buffer over-committed, as expected
   * - ``credit_pause_rule``
     - As ``credit``, timer pauses whenever the link holds no credit
     - 521,059
     - 3,840,336
     - 15 s
     - A packet never closes, as expected
   * - ``queue_room_late``
     - 10 cells, no reads, directed inputs, room flag without the input slots
     - 96,182
     - 214,491
     - 5 s
     - Command FIFO overflows, as expected
   * - ``queue_walk_no_pause``
     - As ``queue_pipeline``, the walk steps while the one-cell register frees its cell
     - 1,166
     - 2,335
     - 0 s
     - Free slot 1 drops a walked cell, as expected
   * - ``queue_join_no_write``
     - As ``queue_pipeline``, a join leaves out its link RAM write
     - 1,700
     - 3,944
     - 0 s
     - The walk runs through an unwritten entry, as expected

The figures are from one run of ``make -f model/model.mk model`` with rumur 2025.02.02, four threads a run, on a machine shared with other jobs. The whole target took 2 min 55 s. Run alone, the pipeline run of ``queue_pipeline`` has 336,677 states and the backlog run 222,293. The fault runs stop at their first error, so their counts vary from run to run.

Credit protocol
===============

What it covers
--------------

``model/credit.m`` holds one link and the hub for the link's two virtual channels (streams 0 and 1), which share a buffer of 4 cells. Cells are framed every 2 words, where the design frames every 8. Messages are interleaved in any order, so the model has no cycle timing.

- The link sends a start only with a credit, and a word that begins a new cell only with a credit. It may end a packet good or with an error, or abandon it with a new start. Up to two words are in flight to the hub, in order.
- The hub frames cells as the link does, relative to the last start. It stores the cells of a packet whose stream was enabled at the start word and drops the others, returning a credit for a dropped cell at once.
- A packet is truncated by a start inside it, by a staging FIFO overflow on any word, or by the silence timeout. Later words of a truncated packet are dropped but still framed.
- Cells of a good packet wait in a queue and are freed by egress, one at a time in any order. Cells of an errored or truncated packet are freed one at a time by the discard walk. Each free adds a pending credit.
- Pending credits travel to the link and raise its count.
- A map write changes a disabled stream's allocation, never below its granted count and never past the buffer in total. Enable sends the allocation less the granted count and sets the granted count. Disable only clears the enable.
- The silence timeout may fire at any moment while a packet is open and the timer is not paused. The timer pauses only while the link holds no credit for the open packet's stream and that stream has other cells in use or pending credits.

The hub's view of the credits a link holds is granted − in use − pending, and the pause rule uses this view. It counts credits still on the wire and words not yet framed as held by the link.

Checks
------

- Credit conservation per stream: link credits + credits on the wire + charged words on the wire + cells in use + pending credits = granted.
- The buffer is never over-committed: the granted counts add up to at most 4.
- Cells in use per stream equal the cells that stream holds in the buffer, and the open packet's cell count equals the cells marked open. Each cell has exactly one place (free, open, queued, discard).
- A framed cell always finds a free cell.
- The hub frames a new cell exactly where the link spent a credit.
- A word without a start never arrives on another stream than the last start's.
- A free never takes a stream's count below zero.
- A timeout while the link holds no credit only cuts a packet that holds its stream's whole grant.
- Liveness (rumur's form, from every state a state is reachable where it holds): every packet closes, with neither the link nor the hub holding an open packet, and every credit returns, with the link holding its whole grant.

What it leaves out
------------------

- A second link, a second port and the remapping of a stream to another port.
- Core reset. Its clearing of the link's credit count is a rule of the integration notes, not of this protocol.
- Cycle timing, the credit latency and the one-credit-a-cycle limit of the credit outputs.
- The value of the timeout (it fires at any moment when allowed) and a timeout of 0 (off).
- CRC checking, which only decides between a good end and an error end, and the event counters.

Queue pipeline
==============

What it covers
--------------

``model/queue_pipeline.m`` is one port's queue manager, cycle by cycle, with the registers of the RTL. Every register is updated from its value at the start of the cycle. Two links feed one queue.

- Write side (``write_side``). Each link's staging head is loaded into an input register when the register is empty or its beat is granted, and only the registered beat takes part in arbitration. Each bank grants one beat a cycle. A beat inside a cell goes to the bank of its beat, a beat that opens a cell to a bank whose prefetch queue holds a cell (and gets that bank's cell), and a close marker to either bank. No beat is granted while the room flag is clear. Each granted beat pushes at most one command into the slot of its bank: CHAIN when a non-first cell is complete, APPEND for a good one-cell packet, CHAIN_APPEND for a good packet of more cells, and DISCARD for an error end or a close marker, which names the first cell, the last cell, the cell before the last and the cells minus one.
- Command FIFO (``command_fifo``). The two input slots are registered, every valid slot is stored, and the head register loads the oldest entry when it is empty or popped. A command therefore executes two cycles after its beat is granted. The room flag is registered and counts the commands entering the slots, and it is clear below 3 free entries, as in the RTL.
- Port A (``queue_mgr``). The head command executes. An append to an empty queue writes the head register, an append to a queue that holds packets writes the tail's link RAM entry, and a CHAIN_APPEND into a queue that holds packets takes two cycles (``append_phase``). The emptiness test uses the registered packet count of the queue.
- Discards. A DISCARD leaves the FIFO head in the cycle it gets there. Its last cell is stored in the one-cell register (``single_cell``) and freed through free slot 1 in the next cycle, and a walk in progress does not step in that cycle. The other cells of a discard of two or more cells load the walker when the walker is ready (``walk_ready``), which is when no walk is active, or when the walk frees its last cell in this cycle and the one-cell register is empty. The walk then runs from the first cell to the cell before the last (``walk_last``). Otherwise the DISCARD joins the walk: its port A write sets ``walk_last``'s link RAM entry to the packet's first cell, ``walk_last`` becomes the packet's cell before the last, and the packet's cells minus one are added to the remaining count.
- Discard walker. The walker keeps its remaining count, reads port A only for a visit with two or more cells after it and only in a cycle with no port A write, the join's included, and frees one cell a visit. It reaches ``walk_last`` from its register without a read, so ``walk_last``'s entry is read only after a join has written it.
- Dequeue sequencer. A pick reads the head register, or link RAM DOUT (or the bypass register) when the queue is picked again in the cycle after its packet's end cell was started and another packet was linked at that packet's pick. Cells inside a packet come from the next-cell register. The head register is loaded from DOUT in the cycle after a packet's end cell is started. The packet count is decremented at a packet's pick.
- Scheduler. The eligibility register holds the queue if it held a packet in the previous cycle, and a pick needs a packet in both cycles.
- Egress (``egress``). An issued beat passes the read register, the DOUT stage and the capture register, and then waits in the skid buffer and the output register until the port takes it. Issue needs one of the five credits. The port is ready or not in each cycle. A cell is freed from the read register of its last beat.
- Free cells (``free_map``). A freed cell passes the queue manager's free register (slot 0 for the read side, slot 1 for the walker and the one-cell register) into the bitmap. Each parity has a two-deep prefetch queue, refilled from the lowest free cell of the bitmap as it stood at the start of the cycle and from the registered queue count.
- Link RAM. Port A writes and walks, port B reads. A port B read of the entry that port A writes in the same cycle gets undefined data from the macro, and the written word is taken from the bypass register.

The model has two start states, which rumur explores together:

- The pipeline run hands out 3 cells. The links, the arbiters, the scheduler and the port may do anything that the bounds below allow.
- The backlog run hands out 8 cells to errored packets only and makes no picks, so that DISCARDs reach the head while a walk runs and join it. Each link sends three packets of one to three cells, each ended by an error on the first beat of its last cell. A link idles only before its first packet and while it lacks a credit, and the arbiters grant in a fixed order. When the port is empty after the six packets, the run starts again from reset.

Sizes and bounds
----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Cells, pipeline run (even 0 and 2, odd 1)
     - 3
     - 256
   * - Cells, backlog run
     - 8
     - 256
   * - Links
     - 2
     - 4
   * - Queues
     - 1
     - 8
   * - Beats a cell
     - 2
     - 4
   * - Command FIFO storage, stop below
     - 4, 3 free entries
     - 16, 3 free entries
   * - Prefetch queue depth
     - 2
     - 2
   * - Egress credits
     - 5
     - 5
   * - Longest packet, link 0, pipeline run
     - 2 cells, 3 when an error end opens the third
     - Any
   * - Longest packet, link 1, pipeline run
     - 1 cell
     - Any
   * - Packets a link, backlog run
     - 3, errored, of 1 to 3 cells
     - Any

A link sends a beat that opens a cell only while a freed cell, not yet taken and not claimed by a beat in an input register, stands for its credit. This allows the link to send earlier than the credit return would, never later.

A join needs a walk in progress and a second discard of two or more cells, so at least four discarded cells, and the pipeline run's 3 cells never reach one. A walk of the pipeline run holds at most two cells and never reads port A. The backlog run reaches every join cover, reads and a read that follows a read. With 7 cells it hits every cover except the walk waiting for a command's port A write, which needs a walk that reads, and so a join, while a third packet chains its second cell. It therefore keeps 8 cells. Note that a link of the model can end a two-cell errored packet every 3 beats, where the design needs 9 words, so discards come faster against the walker than they can in the design.

Checks
------

The model keeps a reference of where each cell is (free, prefetched, open, closed, discarded, queued, being read, released), of the order in which cells were allocated to each packet, which a join extends from the walk's last cell to the joined packet's first, and of the cells the queue should hold in order.

- Ownership: the bitmap and the prefetch queues hold exactly the free cells, with the right parity. Allocation takes only a prefetched cell. A freed cell has been released and is freed once. A chain write goes to a cell of its own packet and names the cell allocated after it.
- Discards: every discarded cell is named exactly once, by a DISCARD not yet executed, the one-cell register or the walk. A DISCARD's last cell is discarded and follows its cell before the last. The walk holds a list of discarded cells that runs to ``walk_last`` through the cells allocated after each and, at each join, from the old ``walk_last`` to the joined packet's first cell. The walk loads and is joined only with such a list. Every link RAM entry along the list is written and holds the next cell, which is checked at the end of every cycle, the drain's cycles included. The one-cell register holds a discarded cell. The walker and the one-cell register never free through slot 1 in the same cycle, and the walker never reads port A in a cycle with a port A write. No command writes the link RAM entry of a cell in the walk, except the join, which writes ``walk_last``'s. A join always finds a walk that does not end in that cycle, as the RTL's assertions in ``queue_mgr`` state.
- Data and order: every cell started by the sequencer is the next one appended, with the fill and end flag written for it. Every beat is read from a cell being read. The walker visits exactly the discarded list, reads the next cell from each entry, never reads ``walk_last``'s entry, and ends on ``walk_last``.
- Queue registers: the packet count equals the packets queued and not yet picked. An append to a queue that holds packets writes behind a cell still queued. A head register is never loaded by an append and by DOUT in the same cycle. A pick never takes a stale head register or an undefined link RAM word.
- The command FIFO never overflows, and egress never holds more than its five credits.
- Any undefined value read (stale link RAM entries, DOUT after a conflicting write, idle registers) is an error.
- Deadlock: from every reachable state, the links close their open packets with close markers and the port stays ready, and the port must then be empty within 14 cycles. The cover "drain takes every cycle allowed" is hit in the pipeline run, so 13 cycles fail. The backlog run drains within the same bound.

Covers show that the hazards are reached: a queue picked again from DOUT and through the bypass, an append behind the cell being dequeued, the head register loaded from DOUT, an append to an empty queue, a CHAIN_APPEND in two cycles and one that finds its queue drained between them, the room flag holding the write side, the egress credit holding the read side, both banks taking a new cell in one cycle, and two frees in one cycle. For the discards they show the one-cell register pausing the walk, also while the walker holds its next cell from DOUT, the walk waiting for a command's port A write, a walk read that follows a read, and the next walk loading as the last cell of the one before is freed. For the joins they show:

- a join while the walker is busy and not paused;
- a join in the cycle in which the walker steps to ``walk_last``;
- a join while the walk waits at ``walk_last`` for the one-cell register;
- a second join on one walk;
- a join write that holds a walk read;
- a walk read of the entry that a join wrote, two cycles after the join, which is the first cycle it can come, because the join's own last cell is freed in the cycle between.

rumur reports a cover that is never hit as an error.

Room flag fault
---------------

``queue_room_late`` forms the room flag from the stored entries alone and leaves out the commands entering the input slots, as the first registered FIFO did. It runs with ten cells and no picks, and with directed inputs: link 0 sends one-beat and two-cell good packets, and link 1 sends one-beat good packets. The queue keeps every packet, so a two-cell packet's CHAIN_APPEND holds the head for a second cycle. Both links push in that cycle and the one before, and the FIFO overflows. The same inputs with the RTL's room flag were run for 300 s, explored 3.3 million states without an error and were stopped, so this run is not part of ``make model``. From the room flag's definition, the stored entries and the slots together never exceed the storage less one, so the stop below 3 free entries keeps one entry spare.

What it leaves out
------------------

- Payload data and the bank write and read timing. A cell's identity stands for its data.
- More than one queue. The other queues' picks are represented only by the credit stalls of the read side, which delay a pick of the modelled queue by any number of cycles. DWRR deficits and quanta are left out.
- The round-robin order of the bank arbiters, the borrow by a bank that nobody asks for, and the links' bank preference (``order_mask``, ``prefer_odd``). Any legal winner is allowed, and a beat waits only while the other link holds a bank it could use. With two links this includes every choice of the RTL for data beats, since a ready bank that nobody asks for borrows any flexible beat that the other bank does not pick.
- The staging FIFO, its registered head, ``stage_pop`` and the skip of the head shown after a refusal. The link offers a beat or nothing in every cycle, which includes those sequences.
- Close markers outside the drain, so a DISCARD without a data beat is exercised only while draining. An errored packet of link 0 may end on any beat.
- Walk reads and joins in the pipeline run, whose walks hold at most two cells. The backlog run reaches them.
- Joins meeting the read side. The backlog run makes no picks, so a joined walk never shares the bitmap with frees from slot 0. Walks of the pipeline run do.
- A remaining count near its width. The design's 8-bit count holds any walk, since a port has 256 cells.
- A full command FIFO with the RTL's room flag (see Room flag fault), the stream field of the descriptor, the credit return and core reset. The walker's stream, taken from DOUT and from ``walk_last_stream``, is therefore not checked.
- Egress taking a head from its own register of DOUT. The model names the cell at the pick, and the RTL's assertion in ``queue_mgr`` checks that the queue manager adds nothing to a head that egress takes from its copy.

Decisions
=========

The specification left these open, and the RTL fixes them as modelled.

- A DISCARD leaves the FIFO head in the cycle it gets there, so the commands behind it never wait for a walk. Its last cell is freed from the one-cell register in the next cycle, and the walk pauses for that cycle. A longer discard that finds the walker busy joins the walk with one port A write, from ``walk_last``'s entry to its first cell, so the walks need no queue and no DISCARD waits at the head. When a command needs port A, the walker keeps its next cell from DOUT in its own register and resumes in the next free cycle.
- The walk ends at the cell before the packet's last, since the entry that points at the last cell is in general never written. The walker reaches ``walk_last`` from its register without a read, so a join in the cycle in which the walk steps onto ``walk_last`` still finds the old ``walk_last`` there, and the joined cells follow it.
- An append tests for an empty queue with the registered packet count. A pick of the queue's last packet in the same cycle therefore leaves the append writing the tail's link RAM entry, and the end cell's read takes it through the bypass.
- A packet's count is decremented at its pick. An append after the pick of the queue's last packet writes the head register.
- The head register is loaded from DOUT in the cycle after a packet's end cell is started, when another packet was linked at that packet's pick. A pick of the same queue in that cycle takes DOUT directly.
- Eligibility is registered, so a queue that receives its first packet is picked one cycle after its count rises.
- The hub judges whether a link holds credit as granted − in use − pending for the stream.

Findings
========

Command FIFO room flag
----------------------

Each bank winner pushes at most one command a cycle, and the head does not always pop, because a CHAIN_APPEND into a queue that holds packets takes two cycles. The room flag must therefore count the commands still in the input slots. Without them, a single cycle without a pop, between two cycles of two pushes, overflows the FIFO (``queue_room_late``). With them, the RTL's stop below 3 free entries keeps one entry spare.

Testbench case: ``+test=room_limit``. Port 0 holds ready low, so its queue keeps every packet. Links 0 and 1 send bursts of 15 one-word packets into that queue, one a cycle, every 48 cycles. Link 2 sends good packets of 9 to 16 words into the same queue and holds each last word back until 4 to 8 cycles into a burst, so that the CHAIN_APPEND meets the FIFO at its room limit. A burst is one packet per link short of the specified burst, so with the CHAIN_APPEND's second cycle the FIFO gets no more work than that burst, and link 2 sends only its last word during it. Twenty such packets go in four rounds of five, and ready is raised after each round. Every packet must leave whole and in order, TRUNCATED must stay at 0 and every credit must return.

In a second phase port 1 holds ready low while link 0 ends a 40-cell packet with err, links 1 and 2 send three bursts of 16 one-word packets, 48 cycles apart, from the next cycle, and link 3 ends five errored packets of 9 to 13 words back to back, the first 2 cycles after the 40-cell one. The one-word and the five errored packets may be truncated here. Each must either leave whole or be counted in TRUNCATED, and the 40-cell packet must be counted in ERRORS. Once every discarded cell is credited, every link sends a good packet of 20 to 23 words and a one-word packet, which must leave whole. Every credit must return and the counters must match these outcomes. The five errored packets join the walk, and the run prints how many packets were truncated (0 on the current RTL). The assertion in ``command_fifo`` holds the stored entries and the slots at 16 or less in both phases.

One-cell register during a walk
-------------------------------

Free slot 1 takes one cell a cycle, and both the walker and the one-cell register free through it. ``queue_walk_no_pause`` lets the walk step in the cycle in which the one-cell register frees its cell. Every DISCARD frees its last cell through the register, so the fault shows on the first walk: link 1's two-cell packet is closed by a close marker, and in the cycle after its DISCARD the walk frees the first cell while the register frees the last. One of the two cells is never freed. The RTL pauses the walk for that cycle and takes the walker's readiness from the same condition, so a new walk never loads over a last cell that has not been freed.

Testbench case: ``+test=walk_single``, on port 0 with ready high. Link 0 ends a packet of 121 to 128 words (16 cells) with err, and links 1 and 2 each end 16 one-word packets with err, one a cycle, from 0 to 15 cycles after its error end, in eight repetitions. In twelve further trials one link ends a two-cell packet with err, another a one-word packet with err one cycle later (or one cycle earlier, at the same edge or two cycles later), and the third a two-cell packet with err one cycle after the one-word packet, so that the next walk is due while the one-cell register holds free slot 1. Each offset is run on every rotation of links 0 to 2.

The bench counts the credits of the walks and of the one-cell discards at the pins until all have returned. No cycle may carry two of them, because discards free one cell a cycle. No walk here waits for port A, since the walk of a two-cell packet visits one cell and reads nothing, and only one-cell DISCARDs execute during the 16-cell walk. A walk pauses only while another discard frees a cell, so the credits of every walk must span its cells plus one cycle for each credit of the other discards among them. A good packet follows on every link and must leave whole, every repetition ends with every credit home, and the counters must match exactly. The run prints how many one-cell discards paused the 16-cell walk and in how many trials one fell inside a two-cell walk (255, and 4 of 12, on the current RTL).

Join without its link write
---------------------------

A join must write ``walk_last``'s link RAM entry before the walk follows it. ``queue_join_no_write`` leaves the write out. Both links close two-cell packets with close markers, and the second DISCARD joins the first walk while the one-cell register frees the first packet's last cell. The walk's list then runs through an entry that holds no next cell, and the check at the end of the cycle fails. Without that check, the walk reads the unwritten entry two cycles after a join of a three-cell packet. In the RTL the join's write goes through port A like a command's, so it also holds a walk read in its cycle.

Testbench case: ``+test=discard_queue``. Link 0 ends a 128-cell packet with err and then a 3-cell one, which joins the 128-cell walk, so the walk reads the joined entry to reach the 3-cell packet's first cell. The good packets of links 0 and 1 that follow must all leave whole (0 of 104 lost on the current RTL), and every credit must return. With the join's write left out of ``queue_mgr``, the run stops at an assertion in ``credit_return``.

Silence timer pause rule
------------------------

With the timer paused whenever the link holds no credit, ``credit_pause_rule`` reaches a state with no way out: stream 0 has an allocation of 4, its open packet holds all 4 cells, the link's current cell is full and it has no credit. Nothing can free a cell, so the packet and the link hang. The rule in the specification, which pauses only while the stream also has other cells in use or pending credits, lets the timer run here. The main model shows that every packet then closes and every credit returns, and that a timeout while the link holds no credit only cuts a packet that holds its whole grant.

Testbench case: give a stream an allocation of 32 cells and send a 40-cell packet. After 32 cells the link has no credit, and after TIMEOUT cycles the packet must close with an error, TRUNCATED must count it, all 32 cells must be freed and credited, and the rest of the packet must be dropped with a credit for each cell framed. A second run sends the same packet while 8 cells of an earlier packet of that stream wait at egress with ready held low. The timer must stay paused until egress drains them, and the packet is cut only after that.

Credits sent twice on re-enable
-------------------------------

Without a granted count, enable sends the whole allocation each time. ``credit_full_grant`` sets stream 1's allocation to 4, enables, disables and enables it again. The link then holds 8 credits for 4 cells. With the over-commit check removed, the same fault runs on until a framed cell finds the buffer full. The granted count of the specification prevents it, and the main model shows conservation holds through any sequence of map writes, enables and disables.

Testbench case: set a stream's allocation to 128, enable it and count 128 credit pulses, then disable and enable it again. No further credit pulse may follow, STATUS must show 128 granted, and a map write with an allocation of 120 must get ERROR.

Where the models differ from the RTL
====================================

The queue model follows the RTL in the registers listed under Queue pipeline, within the bounds and omissions given there. The credit model has no cycle timing and no staging FIFO depth: it lets an overflow happen on any word. The RTL's 7-entry staging FIFO and its show, take and refusal sequence are checked only by assertions in ``ingress`` and ``write_side`` and by the testbench.
