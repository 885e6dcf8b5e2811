==============
Murphi models
==============

Two Murphi models check the parts of Bisque-AGG where requests collide: the credit protocol between a link and the hub, and the queue manager pipeline of one port. Both are written at the smallest size at which the collisions occur, and both are checked with rumur. ``make model`` generates, compiles and runs them, together with three fault runs that put back a rule the specification replaced and must find the error it caused. Every run has five minutes and uses four threads.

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
     - 32 s
     - No error
   * - ``queue_pipeline``
     - Two links, two queues, 4 cells, 2 beats a cell, 5-entry command FIFO
     - 605,877
     - 7,183,974
     - 97 s
     - No error, every cover hit
   * - ``credit_full_grant``
     - As ``credit``, enable sends the whole allocation
     - 48
     - 124
     - 0 s
     - Buffer over-committed, as expected
   * - ``credit_pause_rule``
     - As ``credit``, timer pauses whenever the link holds no credit
     - 521,059
     - 3,840,336
     - 29 s
     - A packet never closes, as expected
   * - ``queue_fifo_stop``
     - 6 cells, 4-entry FIFO stopping below 3 free entries, egress held off, one queue
     - 100,959
     - 188,530
     - 2 s
     - Pushed commands do not fit without a pop, as expected

The figures are from one run of ``make -f model/model.mk model`` with rumur 2025.02.02. The whole target took 3 min 20 s. The models have not been rerun since, and the RTL has since moved away from them in the points given under Where the models differ from the RTL.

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

``model/queue_pipeline.m`` is one port's queue manager, cycle by cycle. Every register is updated from its value at the start of the cycle. Two write contexts (links) feed two queues, and a start chooses its queue, so two links may append to one queue. There are 4 cells (even 0 and 2, odd 1 and 3) of 2 beats each.

- Free cells are a bitmap with an even and an odd prefetch register, each refilled by find-first-set over the map as it stood at the start of the cycle. Each cycle can hand out one even and one odd cell.
- A write context allocates a cell for a packet's first beat and after every full cell. A completed cell is chained to its predecessor by a CHAIN command, except a packet's first cell, whose descriptor stays in the context. A good end pushes APPEND, an error end or a close marker pushes DISCARD.
- The command FIFO executes one command a cycle on port A, in order. When the FIFO is empty, the first command pushed in a cycle executes in that cycle. The write side takes no beat while the FIFO has fewer than 4 free entries.
- An append to an empty queue writes only the head register. An append to a queue with packets writes the tail's link RAM entry.
- A DISCARD hands its list to the discard walker. The walker reads port A only in cycles that no command writes it, and frees one cell per read.
- The link RAM has port A writes, port A walker reads and port B dequeue reads. A port B read of the address port A writes in the same cycle returns undefined data from the macro and takes the written word from the bypass register.
- Each cycle, egress is ready or not. When ready, one payload beat is read, starting the cycle after a cell's pick, and a cell is freed in the cycle its last beat read is issued. A new pick is made in that same cycle, or in any ready cycle with no cell being read. A packet's cells are picked back to back from its queue, and a new packet comes from any queue with a non-zero packet count.
- A pick reads its head from the head register, or from link RAM DOUT (through the bypass) when the same queue was picked in the previous cycle.

Checks
------

The model keeps a reference of where each cell is (free, prefetch, open, closed, queued, being read), of the order in which cells were allocated to each packet, and of the cells each queue should hold in order.

- Ownership: the free map and the prefetch registers hold exactly the free cells. Allocation takes only a prefetched cell. A cell is never freed twice. A chain write goes to a cell of an open or closed list. An append writes behind a cell still in its queue, or behind the cell being picked in that cycle.
- Data and order: every pick returns the next cell appended to that queue, with the fill and end flag written for it. Every beat is read from the cell being read. The walker reads each next cell that was allocated after the one it frees.
- Queue registers: the packet count equals the complete packets queued, and a queue that empties has no packet counted. A head register is never loaded by an append and by DOUT in the same cycle.
- The command FIFO never overflows, and the commands pushed in a cycle fit in its free entries without counting on a pop.
- Any undefined value read (stale link RAM entries of freed cells, DOUT after a conflicting write, idle registers) is an error.
- Deadlock: from every reachable state, the links close their open packets and egress stays ready, and the port must then be empty within 10 cycles. Nine cycles fail, so 10 is the worst drain at this size.

Covers show that the hazards are reached: a queue picked twice in a row, an append behind the cell being dequeued (the bypass), an append the cycle after its queue drained, a DISCARD waiting behind the walker, the walker waiting for port A, and two frees in one cycle.

We checked that the model fails when the bypass is removed, when a pick ignores DOUT, and when an append tests for an empty queue after the same cycle's pick. Each failed within four cycles.

What it leaves out
------------------

- Payload data and banks. A cell's identity stands for its data, and the one-beat-per-bank limit of the write side is not modelled, so two links may write in the same cycle in any bank.
- DWRR deficits and quanta. The pick is any queue holding a packet, which includes every choice DWRR can make.
- The stream field of the descriptor, the credit return and core reset.
- Cells, beats and FIFO entries beyond the sizes above. The main run cannot reach a full FIFO behind a blocked head, which needs at least 6 cells. The ``queue_fifo_stop`` run reaches the push side of it with 6 cells, egress held off and one queue. The same run with the fixed threshold found no error in the 5.3 million states it explored in six minutes, but had not finished and was stopped.
- The write side's choice of parity. A cell is taken from the even register first.

Decisions
=========

The specification left these open, and the models fix them.

- The discard walker takes a DISCARD from the FIFO head in one cycle and then walks the list alone. A DISCARD that reaches the head while the walker is busy waits there, holding the commands behind it. When a command needs port A, the walker keeps its next cell from DOUT in its own register and resumes in the next free cycle.
- An append tests for an empty queue with the packet count at the start of the cycle. A pick of the queue's last cell in the same cycle therefore leaves the append writing the tail's link RAM entry, and the dequeue takes it through the bypass.
- A packet's count is decremented at the pick of its end cell. A queue being read therefore never looks empty to an append.
- A pick whose cell equals the tail register, with no append to that queue in the same cycle, empties the queue. The head register is then not loaded from DOUT in the next cycle, which is when an append to the now empty queue may write it.
- The head register is loaded from DOUT in the cycle after each pick of its queue. A pick in that cycle takes DOUT directly.
- Eligibility is read from the packet count register, so a queue emptied by a pick is not eligible in the next cycle.
- The FIFO bypass applies to every command, not only to appends.
- The hub judges whether a link holds credit as granted − in use − pending for the stream.

Findings
========

Command FIFO stop threshold
---------------------------

One cycle can push four commands: two beats are taken, and each ending beat that completes a non-first cell pushes a CHAIN and then an APPEND or DISCARD. The head of the FIFO does not always pop in that cycle, because a DISCARD waits at the head while the walker is busy. With a stop below 3 free entries, 13 entries, a waiting DISCARD at the head and four pushes give 17 commands in a 16-entry FIFO, and one command is lost. A lost CHAIN or APPEND breaks a queue's list, and a lost DISCARD leaks its cells and their credits.

``queue_fifo_stop`` shows the push side in six cycles. Both links start a packet in the same cycle, fill a first cell, complete a second cell (one CHAIN executes and one stays in the FIFO), and then end on a third cell in the same cycle, pushing four commands with three entries free.

Fix: the write side stops taking beats while the FIFO has fewer than 4 free entries, counted at the start of the cycle. The main model runs with this rule.

The RTL settles the fault differently, with one command per ending beat and a stop below 3 free entries, as given under Where the models differ from the RTL. The one-word burst that the specification promises without a drop (two links, 16 packets each) is checked on the RTL by the testbench's ``+test=short`` run, with that stop and the 7-entry staging FIFO.

Testbench case: hold port A's walker busy with a 40-cell packet that fails its CRC, follow it with a one-word errored packet on the other link so that its DISCARD waits at the FIFO head, let both links fill the FIFO with CHAINs of long packets, and make both links end a multi-cell packet on a cell boundary in the same cycle. The scoreboard must see every good packet whole, every cell freed once and every credit returned, and an assertion holds the FIFO count at 16 or less.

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

The RTL has changed since the models were run, and the models do not follow it in these points. What the models no longer check is covered by assertions in the RTL and by the testbench.

- Commands. The write side merges the last CHAIN of a good end with its APPEND into one CHAIN_APPEND, and an ending beat that closes an errored packet pushes one DISCARD, so each of the two bank winners pushes at most one command a cycle. The command FIFO counts its two input slots as taken entries in a registered room flag and stops the write side below 3 free entries. An assertion in ``command_fifo`` checks that no push is lost. The model pushes the CHAIN and the APPEND separately, so its stop at 4 free entries is its own. Bringing the model to one command per ending beat is open work.
- Command timing. In the model the first command pushed into an empty FIFO executes in the same cycle, and this bypass applies to every command. In the RTL a command passes an input slot register and then the FIFO's head register, whose source is chosen by a registered empty flag, so it executes two cycles after its beat wins arbitration.
- Staging and write side. The queue model's write contexts take a link's staging head directly in any cycle, and the credit model lets an overflow happen on any word, so neither has a staging FIFO depth. The RTL's 7-entry staging FIFO, its registered head, the write side's one-entry input register per link and the take reported a cycle late on ``stage_pop``, with a refused head shown again and the entry shown meanwhile skipped, are not modelled. The cycle that the input register adds before arbitration is within what the queue model allows, since a link may offer a beat or nothing in every cycle. The show, take and refusal sequence itself is checked only by assertions in ``ingress`` and ``write_side`` and by the testbench.
- Dequeue. In the model a pick that follows a pick of the same queue takes DOUT, or the bypass, as one value, which also names the cell whose beats are read. In the RTL the link RAM read address takes DOUT directly, while egress registers DOUT and derives the payload read's cell, bank and flags from its own copy. An assertion in ``queue_mgr`` checks that the queue manager adds nothing to a head that egress takes from its copy.
- Egress. The model reads one beat in each cycle that egress is ready. The RTL's capture register per bank, four-entry skid buffer and limit of five beats in flight are not modelled.
