=========================
Bisque-AGG specification
=========================

Bisque-AGG is the camera link aggregation hub of our four-link automotive camera deserializer. It takes packets from four camera links on the west edge, checks them, stores them in the packet buffers of two output ports and sends them east to two CSI-2 transmitters. Each port keeps one linked-list queue per stream and serves its queues by deficit weighted round robin (DWRR). Every freed buffer cell goes back to its sending link as a credit. Configuration and counters sit behind an AHB-Lite slave on the north edge.

The design is one flat level, ``bisque_agg``, on IHP SG13G2. Its core clock is 117.5 MHz (8.51 ns), and setup must be met at the slow corner with 5% OCV and hold at the slow and fast corners. At QUEUES = 8 synthesis gives about 68,000 logic cells (1,062,689 um2 of standard cells with the Liberty that sign-off reads), and the routed design of release 1.1 (run 12) holds 85,375 standard cells and ten SRAM macros. Each port has four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` for payload and one ``RM_IHPSG13_2P_256x16_c2_bm_bist`` link RAM. We harden no partitions, because at this size a flat run is shorter than building and balancing abstracts. Release 1.2 adds a virtual-channel remap to release 1.1 as an ECO, as given under Releases.

What is seen at the ports and registers, and the outcome wherever requests meet, is specified in `Bisque-AGG interface <interface.rst>`_. See also `Murphi models <models.rst>`_ and `Reference model <reference_model.rst>`_.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
   * - ``ingress``
     - 4
     - Input register, CRC-16, end decision, truncation and silence timeout, packer to beats, staging FIFO
   * - ``write_side``
     - 2
     - Input register per link, arbitration over four links, one beat per bank per cycle, open-packet context per link, cell allocation
   * - ``queue_mgr``
     - 2
     - Head, tail and packet count per queue, free-cell bitmap, link RAM ports, command FIFO and bypass
   * - ``dwrr``
     - 2
     - Quantum and deficit per queue, one pick per cycle
   * - ``egress``
     - 2
     - VC lookup, DOUT capture per bank, bank mux, four-entry skid buffer, data type and VC hold
   * - ``credit_return``
     - 1
     - Cells in use, pending credits and grants per stream, one credit per VC per cycle on each link
   * - ``csr``
     - 1
     - AHB-Lite front end on the fabric clock, bridge, registers and counters on the core clock

Each ``port_path`` holds one write side, queue manager, scheduler and egress with its SRAMs. Every SRAM, clock gate and synchronizer is reached through a wrapper (``sram_payload``, ``sram_link``, ``clock_gate``, ``sync_bit``, ``reset_sync``). Unused macro inputs are tied as the datasheet says. The BIST pins are 0, A_DLY and B_DLY are 1 and the bit masks are all ones.

The number of queues per port, QUEUES, is the sizing parameter. It may lie between 8 and 16 (16 planned). QUEUES is set to 8. The first synthesis of the full RTL gave about 63,000 cells at 16 queues and about 54,000 at 8 (buffers from logic mapping removed), so 8 comes nearest the specification's estimate of 31,000 cells. The planned size is therefore corrected to about 54,000 logic cells after synthesis. The units came out about twice the plan's estimates, and the record of that synthesis is in runs/.

Streams, packets and cells
==========================

A stream is one virtual channel (VC) of one link, so there are 16 streams, numbered 4 x link + VC.

A link sends 32-bit words on ``core_clk``, each with valid, start, end, error end and a 2-bit VC. A link sends each packet contiguously and never interleaves packets.

- A word with start opens a packet. A word with end closes it good. A word with err closes it as an error, and that word belongs to the packet.
- A word with start and end together is a short packet of one word. It has no CRC.
- A long packet has a header word first and a footer word last. Bits [15:0] of the footer hold the CRC-16 of the payload words between them. Bits [31:16] of the footer are not checked.
- Bits [5:0] of the first word give the packet's data type.
- Every word of a packet, header and footer included, is forwarded unchanged.

The CRC is CRC-16/MCRF4XX. Its polynomial is x^16 + x^12 + x^5 + 1, processed reflected (least significant bit first), with the bytes of each word taken least significant first. The register starts at 0xFFFF and there is no final XOR. The check value of the ASCII string "123456789" is 0x6F91. A packet of only a header and a footer therefore carries CRC 0xFFFF.

A beat is 64 bits and holds two words, the first in bits [31:0]. Its byte enables are 8'hFF, or 8'h0F for a beat holding one word, which can only be the last beat of a packet with an odd number of words. A cell is 32 bytes, that is eight words or four beats, and holds the words of one packet only.

The link and the hub frame cells identically. A new cell begins at each start and after every eight words of a packet. Credits count these cells. The hub returns one credit for every cell that the link framed, whether the hub stored the cell or dropped it, so the link's count never drifts.

Each stream's map register gives its enable, port, queue and allocation of cells, and from release 1.2 its VC at the port. A stream leaves on its own VC (s mod 4) while the map's VC remap bit is 0, and on the map's output VC while it is 1. The hub never rewrites a packet's words, the header included, so the transmitter takes the VC from ``portN_vc`` as it takes the data type from ``portN_dt``. Two streams of one port may be given the same VC, which is not refused, and their packets then share it, each stream in its own order.

The port, queue and VC fields of a map change only while the stream is disabled and holds no cells, so every cell of a stream is stored and sent under one map. A write that would break this gets ERROR. The register offsets and every write rule are given in the interface specification, sections Registers and ERROR rules.

Ingress
=======

Normal operation
----------------

Each link has one ingress. Its input register captures every valid word and is clocked from an always-enabled clock gate, so the first word of a packet wakes its link. The next stage computes the CRC and decides the packet's end. The packer then joins pairs of words into beats and writes them to the staging FIFO with their byte enables, start, end, error and beat index within the cell.

A packet ends good on a word with end, when its CRC matches or it is a short packet. It ends as an error on a word with err (err wins over end), or on a footer whose CRC does not match. Errored packets are counted in ERRORS and discarded, and their cells are freed. No errored or truncated packet reaches egress.

The stream's enable is sampled at the start word. When the stream is disabled, the whole packet is dropped, counted once in DROPPED, and each cell it frames returns a credit at once. A packet already started completes even if its enable is cleared.

Truncation
----------

A packet is truncated, closed with an error end and counted in TRUNCATED, in three cases:

- A word with start arrives inside an open packet. The open packet is closed and the new one begins with that word.
- The packet's next word finds no room in the staging FIFO (an overflow).
- The silence timeout expires.

After an overflow or a timeout, the later words of that packet are dropped until the next start. Cells that the link frames but the hub does not store return a credit at once (a drop credit). A drop credit reaches the link 4 cycles after the word that opens its cell, counted as in the latency budget.

A word that arrives with no open packet and without start is dropped. It is framed for credits relative to the last start on that link, which covers the words that follow a truncation. A word before any start on the link since core reset is not framed.

Silence timeout
---------------

The timer counts core cycles with no valid word on the link while a packet is open. The count runs only while TIMEOUT is not 0, so silence while the timeout is off is not counted. Any valid word restarts it. A packet is closed with an error end once its link has been silent for TIMEOUT cycles. A word after TIMEOUT - 1 silent cycles restarts the timer. A TIMEOUT of 0 turns the timeout off. The count is compared with the current register value every cycle, so a new value applies at once to an open packet.

The timer pauses only while both of these hold:

- The link holds no credit for the open packet's stream.
- The stream holds cells beyond the open packet's own, or has credits pending (cells in use greater than the open packet's cells, or pending credits greater than zero).

A packet waiting for buffer space that other packets will free is therefore never cut. When the open packet holds every cell of its stream, nothing can free a cell for it, so the timer runs and the over-long packet is cut instead of stopping the link.

The hub knows what the link holds from its own counts. The link holds the stream's granted credits less its cells in use and its pending credits.

Staging FIFO
------------

The staging FIFO holds 7 beats. Its head is shown to the write sides from a register (``stage_*``), and the write side of the head's port answers one cycle later on ``stage_pop``, which comes from a register and means that the head shown in the previous cycle was taken. The ingress does not wait for that answer:

- In the cycle after a head is shown, the next entry, if there is one, is shown too, but only when it goes to the same port as that head. A link that switches ports therefore shows nothing for one cycle.
- A head that was not taken is shown again in the cycle after the refusal is seen. The write side skips any entry shown in between.
- An entry leaves the FIFO when its take is reported.

The room check of a new word does not count a take reported in the same cycle, which keeps ``stage_pop`` off the FIFO's write enables. An error end that comes after the packet's last stored beat is written as a close marker, an entry with error set and byte enables 0 that carries no data. A beat that leaves its packet open must also leave one entry free, so a later truncation always finds room for its close marker. A word overflows the FIFO when its beat does not fit under this rule.

Overflow truncates only the packet of that link. Packets of other links, and of other streams of the same port, are not affected.

Write side
==========

The write side of each port takes up to two beats a cycle from the links mapped to that port, one beat for each payload bank. Beat b of cell c goes to bank b[0] xor c[0], at address {c[7:0], b[1]} within the bank. Each bank is 512 x 64 bits, built of two 512x32 macros side by side, and holds two beats of each of the 256 cells. Port A of every payload macro writes and port B reads.

Each link's staging head first enters a one-entry input register in the write side of its port, and only the input registers take part in the arbitration. No path therefore runs from an ingress through the arbitration back to an ingress or on to the bank data. The register loads the head shown when it is empty or when its own beat wins a bank in that cycle, so a link still moves one beat a cycle. Otherwise the head is refused, and the write side reports each load on ``stage_pop`` one cycle later.

A beat that opens a cell asks for the bank opposite its link's last beat, so every link keeps alternating banks across cell boundaries. A bank that no head asks for takes a cell-opening beat or close marker that asked for the other bank, whenever such a beat asks besides the one that the other bank picks. It takes the last of them in the other bank's round-robin order, which is never that bank's pick, so the two choices are made side by side. A cell-opening beat is therefore refused only when both banks take other beats or the idle bank has no free cell ready. Four links at full rate fit in two beats a cycle only with even-length packets, since an n-word odd packet needs (n+1)/2 beats.

Allocation hands out one even and one odd cell per cycle from two prefetch registers. Each is filled by a find-first-set over its half of the port's free-cell bitmap (128 bits). Because beat 0 of cell c lies in bank c[0], a link opening a new cell can take the cell whose bank is free that cycle. The single beats of short packets from two links therefore spread over both banks.

The write side carries two links at full rate with long packets of any length, and with short packets the burst specified under Queue manager. More links at full rate on one port can overflow a staging FIFO, which truncates that link's packet.

Each port keeps an open-packet context for each link, holding the current cell and the open list of the packet's completed cells. A cell is chained to its predecessor when it is complete, because only then is its fill known.

Queue manager
=============

Free cells
----------

Each port keeps a 256-bit free-cell bitmap, split into even and odd cells. It resets to all free, so no initialization pass and no free list in link RAM is needed. A cell is freed when the read of its last beat has been issued. A port can free two cells in one cycle, one from the read side and one from a discard.

Link RAM
--------

The link RAM entry of cell X describes the cell that follows X in its list. The 16-bit entry is the link RAM word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:8]
     - ``cell``
     - Number of the next cell
   * - [7:5]
     - ``fill``
     - Words in the next cell minus one
   * - [4]
     - ``eop``
     - The next cell ends its packet
   * - [3:0]
     - ``stream``
     - Stream of the next cell

Each queue's head register holds the same 16 bits for its first cell, together with its tail cell and its packet count. The scheduler therefore knows from registers alone whether a pick ends a packet. A queue with a non-zero packet count always holds a complete packet.

Port B of the link RAM serves the dequeue read. Port A serves the writes of the command FIFO, and in cycles that no command needs, the reads of a discard walk. A command never waits for a walk. A walk that needs a read waits for a cycle in which no command uses port A. The commands ahead of a DISCARD have written every entry that its walk reads, and the commands behind it never write those entries, because the cells stay allocated until the walker frees them. The one exception is a later DISCARD joining the walk, which writes the entry of the walk's last cell before the walk reads it.

Command FIFO
------------

Chains, appends and discards of a port pass through one 16-entry command FIFO, in order. The command in the head executes in one cycle and leaves, except a CHAIN_APPEND into a queue that holds packets, which takes two.

.. list-table::
   :header-rows: 1

   * - Command
     - Issued when
     - Action
   * - CHAIN
     - A cell of an open packet is complete
     - Writes the predecessor's entry with the completed cell's descriptor
   * - APPEND
     - A packet of one cell ends good
     - Writes the queue tail's entry with the packet's first descriptor, moves the tail and increments the packet count
   * - CHAIN_APPEND
     - A packet of two or more cells ends good
     - Chains the last cell as CHAIN does, then appends as APPEND does. It takes one cycle into an empty queue and two into a queue that holds packets.
   * - DISCARD
     - A packet ends as an error or is truncated
     - Frees the packet's last cell and hands the cells before it to the discard walker, which frees them one per cycle. Each freed cell is followed by its credit.

The commands of one cycle, at most one from each bank's winner, are registered in two input slots and then stored. Commands execute from the FIFO's head register. The head register loads whenever it holds no command or its command executes, from the slots while the FIFO is empty and from the oldest stored entry otherwise. The empty flag that makes this choice is a register of its own. A command pushed into an empty FIFO therefore executes two cycles after its beat wins arbitration, as the latency budget counts.

An append to an empty queue writes only the queue's head register, with no RAM write, and takes effect in the cycle it executes.

A DISCARD names the first and the last cell of the open list, the cell before the last, and its number of cells. It leaves the head in the cycle it gets there, like any other command, so the commands behind it never wait for a walk, however many discards are due.

- The last cell was never chained, so no entry points to it. It is freed from a register of its own in the next cycle, and a walk in progress pauses for that cycle. A one-cell discard needs nothing more.
- The cells from the first to the one before the last are walked by port-A reads. The walker frees one cell per cycle and reads the entry of every cell but the walk's last two, because it holds the walk's last cell in a register.
- A discard of two or more cells that finds the walker busy joins the walk. Its one port-A write sets the entry of the walk's last cell to the packet's first cell, its cell before the last becomes the walk's last cell, and its cells before the last are added to the walk's count. The walk reaches that entry only after the write. The stream of each walked cell comes with it from the entry, so one walk can free cells of several streams. A port's 256 cells bound the count, which is 8 bits wide.

On an idle port the last cell of a discard is freed in the cycle after its DISCARD leaves the head, the first cell one cycle later, and every further cell one cycle after the one before. The latency budget gives the figures from the error end.

The write side stops taking beats while the FIFO has fewer than 3 free entries. Two links of one port may each send 16 one-word packets back to back (32 appends or one-cell discards in 16 cycles) with no drop, when at least 16 cycles of long-packet words or idle follow. This holds with a walk in progress too, because one-cell discards never wait for it. The burst takes one even and one odd cell a cycle, so it also needs 16 free cells of each parity. A link's long packet keeps to cells of one parity, so one packet of more than about 120 cells in the buffer, queued or being walked, can leave too few, and a walk frees none while one-cell discards pause it. A longer burst can overflow a staging FIFO and truncate that link's packet.

A walk takes one cycle per cell, plus one for each cycle in which a command holds port A while the walk needs a read, and one for each last cell of a DISCARD freed meanwhile. On an otherwise idle port a walk of 128 cells, the largest allocation with two streams per port, lasts 128 cycles. The cells of a walk stay allocated to their streams until the walker reaches them, so their credits return one per cycle from then on.

Hazards
-------

The macros have no conflict handling. A port-B read of the address that port A writes in the same cycle takes the written word from a bypass register. This covers the dequeue of a queue's last cell while a packet is appended behind it.

A queue picked twice in a row takes its second head straight from link RAM DOUT into the link RAM read address, through one 2:1 mux next to the macro. Egress registers the same DOUT as it is, in every cycle, and derives the payload read's cell, bank and flags after that register. Every payload read, this one included, is issued from a register one cycle after its pick, so two reads never meet on one bank.

Scheduler
=========

Each queue of each port has a 16-bit quantum and a 17-bit signed deficit, both counted in beats.

- A queue is eligible when it holds a packet and either its deficit is positive or no queue holding a packet has a positive deficit.
- In the second case the pick adds to every queue holding a packet its own quantum, in the same cycle.
- The pick is round robin among eligible queues, from registered state to the link RAM read address in one cycle.
- A queue that becomes non-empty starts with its deficit at its quantum, and a queue that empties has its deficit cleared.
- A packet is charged its beats as they are sent.
- The next pick is made before the current packet's last beat, so packets leave back to back.

A stream's enable gates only its ingress. Its queued packets always drain.

Quantum rule
------------

A quantum must be at least 4 x A + 4, where A is the largest allocation of any stream mapped to that port and queue. A write that breaks the rule is refused with ERROR, which also refuses a quantum of zero. The reset value of every quantum is 1028, which admits any allocation.

A packet of A cells has at most 4 x A beats. A queue is picked with a positive deficit, so once its packet is charged the deficit is still above minus the quantum. The four extra beats allow for up to four beats of the previous packet that are not yet charged when the next pick is made. One refill therefore makes every backlogged deficit positive, and the weights hold even for the longest packets.

A refill happens only when no backlogged deficit is positive, so a deficit never exceeds its quantum. Deficits stay in (-quantum, +quantum], and with a quantum of at most 65,535 they fit in 17 bits signed. A new quantum is used from the next refill, or when its queue next becomes non-empty, and the deficit in hand is kept.

Egress
======

Each bank's DOUT goes straight into a capture register of its own in every cycle, with no logic in front, so the registers can stand in the RAM channel beside their macros. The bank is selected after these registers. Every captured beat is written into a four-entry skid buffer, also when it goes on to the output register in the same cycle, so no skid register waits for ``portN_ready``. The output register takes the oldest stored beat, else the captured one, and ``portN_ready`` reaches its enables through one gate. At most five beats are issued and not yet taken at the port, which the four skid entries and the output register hold. The data type and VC are held for every beat of a packet. With ready held at 1 a port sends one beat every cycle while it holds a complete packet, which is 64 bits at 117.5 MHz, or 7.52 Gb/s. With ready toggling, a cycle with ready at 1 may carry no beat.

The VC of each beat is looked up in the read stage, from the map of the beat's stream, in the cycle that the beat's payload read is issued. Release 1.1 took it in the same stage from the stream number. The VC then moves with the beat through the DOUT, capture, skid and output registers, as the last flag does. The read stage is also where a cell is freed, on the read of its last beat, and the map rules guard cells, not beats. Once a packet's cells are freed, up to five of its beats can still wait in the egress while ``portN_ready`` is low, and the stream may then be disabled and given a new VC. A lookup after the read stage would send those beats on the new VC. In the read stage every beat is looked up while its cell is still counted as held, so it takes the map under which the cell was stored.

Credit return and grants
========================

Credit return keeps three counts for each stream s:

- in_use(s), the cells framed and neither freed nor dropped
- pending(s), the credits owed to the link and not yet sent
- granted(s), the credits granted to the stream since core reset

Every freed or dropped cell adds one to pending(s). Each link's credit output sends at most one credit per VC per cycle from a register. The credit latency is given in the latency budget below.

Setting a stream's enable grants it (allocation - granted(s)) credits when that is positive, and sets granted(s) to the allocation. These credits leave through pending(s) like any other. Clearing and setting the enable again sends nothing more. An allocation below granted(s) is refused until the next core reset, so the buffer is never overbooked. Clearing the enable is always accepted.

Latency budget
==============

The budget counts core clock edges from the edge that takes a packet's last word at the link pins to the edge at which the port can take its first beat, on an empty port without contention. Credits are counted the same way, to the edge at which the link can take them. A discard in progress on the port is not contention, and the figures hold while one runs, except where the walk frees cells of the same stream. Credits of one stream leave one per cycle, so a freed cell's credit then waits behind the walk's remaining credits.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Link input register
     - 1
   * - CRC compare, end decision, packer and staging FIFO
     - 1
   * - Write side input register
     - 1
   * - Write arbitration and command slot
     - 1
   * - Command FIFO head register
     - 1
   * - Append to queue and packet count
     - 1
   * - Eligibility register
     - 1
   * - Pick to link RAM address and payload address register
     - 1
   * - Payload RAM read
     - 1
   * - DOUT capture
     - 1
   * - Output register
     - 1
   * - Total, last word in to first beat out (limit 12)
     - 11
   * - Freed cell to credit out (limit 4)
     - 3

The testbench measures 11 cycles from last word in to first beat out (``+test=latency``). The payload write lands one cycle after arbitration, from a register, and three cycles before the earliest read of that beat. The credit return takes a freed cell to the link in 3 cycles (free register, pending count, then the output register), counted from the edge that ends the read issue of the cell's last beat. The cells of a discarded packet are freed after its DISCARD leaves the command FIFO, so their credits also pass the ingress, the write side and the command FIFO. On an idle port the packet's last cell is freed first, 6 cycles after the error end, its credit reaches the link 9 cycles after the error end, and each later credit one cycle after the one before.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``core_clk``
     - 8.51 ns
     - 40 ns
     - 0.25 ns
     - 0.05 ns
     - West edge, middle
   * - ``fabric_clk``
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns
     - North edge, west segment

The clocks are asynchronous and no path is timed between them. Every crossing carries ``set_max_delay -ignore_clock_latency 8.5`` with a hold false path, and no crossing is declared as a clock group. Port delays count from the mean clock arrival at the registers.

Clock gating
------------

Seven root gates (``clock_gate`` on ``sg13g2_slgcp_1``) sit at the root of the core tree, one for each link, one for each port and one for the registers (register file, counters and credit return). Four more gates of the same cell, always enabled, clock the link input registers, so those registers reach their clock at the same time as the gated registers.

The clock tree stage gives a root gate whose registers include 32 or more lying over 900 um left or right of their centre a copy of itself at the centre of that group, which clocks that group alone (``flow/cts.tcl``). A copy takes its gate's clock, enable and test enable, so it opens and closes with its gate. In release 1.3's layout each port gate has one copy, for its registers placed west of the die centre (the write data of the west payload macros, the scheduler's deficits and the queue counts), and the register gate has one at each side.

Every gate enable comes straight from a flop on ungated ``core_clk``, because the enable loses the tree's insertion delay from the period.

- A link's enable is set by a valid word at its pins, by a word in its input register or by its ingress being busy.
- A port's enable is set by its port path being busy, by a staged beat for it or by any open link gate.
- The register gate's enable is set by any link or port enable, or by credit return or the csr being busy.

Each unit has a ``busy`` output, driven from its own flops. It is 1 while the unit holds state that must still move (an open packet, a timer, FIFO entries, pipeline stages, queued packets, pending credits) and while any of its pulse outputs is 1, so a pulse always clears in the next cycle. While busy is 0 and no new input arrives, the unit's state does not change.

In blanking, only the four input registers, the gate-enable flops, the reset synchronizers and the bridge's core half run on ``core_clk``, and the AHB front end runs on ``fabric_clk``. All seven root gates and their copies are closed.

Resets
======

Each domain has its own reset, ``core_rst_n`` and ``fabric_rst_n``. Both are asserted asynchronously and released through ``reset_sync``, two flops on the domain's clock. In ``test_mode`` the pin bypasses the synchronizer.

All configuration, counters and credit state live in the core domain. The fabric domain holds only the AHB-Lite front end, which passes each transfer to the core through a toggle request and toggle acknowledge bridge. The core half copies address, data and direction into registers that only the core reset clears. It commits the transfer 3 core cycles after the copy, once a synchronized copy of the fabric reset confirms that the fabric half was not reset meanwhile. Each domain learns of the other's reset only through a synchronizer and then clears its own half of the bridge synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - During the reset
   * - Core alone
     - Configuration, queues, free-cell bitmaps, credit counts and grants, counters, the bridge
     - The fabric domain outside the bridge
     - Credit outputs low, egress valid low, link words dropped, AHB transfers get ERROR at once
   * - Fabric alone
     - The AHB front end and the bridge
     - Configuration, counters, credits, queues and traffic
     - Links and ports run on, the AHB slave is in reset
   * - Both
     - Everything
     - Nothing
     - As for the core reset, with the AHB slave in reset

After a core reset every stream is disabled with no credits granted, so no credit leaves until a stream is enabled. The link receivers clear their credit counts with the same reset. A transfer that is on the bridge when a fabric reset arrives either commits whole or not at all, never with a mixed value. The AHB outcome in each reset and in the first cycles after it is given in the interface specification.

Minimum reset length
--------------------

Each reset pin must be held low for at least 8 ``fabric_clk`` cycles (160 ns) with both clocks running. This covers the two-stage reset synchronizers, the synchronizers that carry each domain's reset status to the other domain and the bridge handshake in both domains.

Scan
====

There are eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``), stitched in the flow. The fabric domain's flops form one chain and the core domain's flops the other seven. A chain holds flops of one clock domain only and never ends on the first stage of a synchronizer, so no scan output is driven by a flop that samples an asynchronous input.

In shift mode ``test_mode`` is 1 and both clocks run at 25 MHz (40 ns). ``scan_en`` is 1 while the chains shift and 0 in capture cycles, so the shift mode times it against both clocks with a budget of 2.0 ns. It opens every clock gate through its test enable. In functional mode both pins are static 0.

Maximum packet length
=====================

A stream's allocation is the length of its longest packet in cells. A packet of n words takes ceil(n / 8) cells. The allocations of one port's streams add up to at most 256 cells, and a map write that breaks this gets ERROR. With two streams per port, 128 cells (4 KB) each is the intended setting. A longer packet cannot complete, since the link runs out of credits inside it and nothing frees a cell. The silence timer then runs, as given under Ingress, and cuts the packet after TIMEOUT cycles. Its cells are freed and the link's credits return.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with its long side east-west, at a starting utilization of 52% of standard cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Eight payload macros, 685.49 x 219.77 um
     - 1.205 mm2
   * - Two link RAMs, 419.95 x 136.97 um
     - 0.115 mm2
   * - Macros
     - 1.320 mm2
   * - Standard cells after synthesis at RTL freeze
     - 1.064 mm2
   * - Core at 52%
     - 4.585 mm2, or 2,631.36 x 1,742.58 um

The core area is (1.320 + 1.064) / 0.52 = 4.585 mm2. The outline was fixed from this synthesized area at RTL freeze, and the next section gives its exact figures.

RTL freeze
----------

The RTL is frozen at commit 3e07914. Synthesis of that commit gives 1,062,689 um2 of standard cells with the flow platform's Liberty, which sign-off reads (1,064,136 um2 with the kit's Liberty, up to release 1.0). With the macros' 1,320,242 um2 at 52% utilization, the core is 4.583 mm2. Release 1.0 took its outline from the kit's Liberty and was 1.44 um wider (2,651.52 x 1,765.26 um). Release 1.1 fixed the outline below, and later RTL keeps it (``flow/settings.py``). The RTL of release 1.4 synthesizes to 1,102,148 um2, which is 52.9% starting utilization in that outline.

.. list-table:: Outline of release 1.1 (run 12)
   :header-rows: 1

   * - Item
     - Width x height (um)
   * - Die
     - 2,650.08 x 1,765.26
   * - Core
     - 2,629.92 x 1,742.58, from (10.08, 11.34) to (2,640.00, 1,753.92)

The aspect is 1.501. Standard cells came out at 1.5 times the plan's first estimate of 0.70 mm2, so the core is larger than the 2,410 x 1,610 um first planned. A later RTL change needs a reason from a report, a review or a failing test.

Placement
---------

- Port 0 fills the north half and port 1 the south half, as mirror images.
- Each port's payload macros form two rows of two, bank 0 against the die edge and bank 1 inside it. The rows face each other across a RAM channel of 90 um, port 0's bank 0 in R0 and bank 1 in MX, so bit i of both banks lands at the same x. The channel holds the DIN drivers and each bank's DOUT capture registers, bit by bit. The bank mux comes after the capture registers and is not placed in the channel.
- The two macros of a bank stand 40 um apart, so a row is 2 x 685.49 + 40 = 1,410.98 um wide. It is centred east-west, which leaves gaps of about 610 um on each side in the frozen core. Write data enters each channel at its west end and read data leaves at its east end. No signal crosses a macro north-south, because only Metal5, which runs east-west, is free over the macros.
- A port's rows and channel are 2 x 219.77 + 90 = 529.54 um tall. With the two link RAMs (137 um each), the macros take 1,333 um of the 1,742.58 um core height.
- The channel was 60 um and the gap 10 um until a trial global route of the earlier RTL gave an overflow of 714, all at the east mouths of the channels. A trial on the same RTL with 90 and 40 um gave 22.
- The centre band holds both link RAMs at the middle of the die, port 0's in R0 at its top and port 1's in MX at its bottom, with the queue managers and schedulers between them.
- The ingress units and credit return sit in the west gaps next to the link pins. The egress units sit in the east gaps next to the port pins. The AHB front end sits in the north-west corner below its pins.

Power and clock
---------------

- The grid has Metal1 rails, Metal5 straps across the macros' Metal4 supply pins, and TopMetal1 straps as the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip.
- Static drop is at most 3% on VDD and on VSS.
- ``core_clk`` enters on the west edge and reaches the root gates near the die centre. Insertion delay is at most 3.0 ns and core skew at most 0.6 ns at the slow corner.

Approved cells
==============

The approved cell list is the installed SG13G2 standard cell library minus these cells:

- every drive-1 cell with three or more inputs in series
- every latch outside the integrated clock gate
- tristate and bus-keeper cells
- the delay cells

A script derives the list from the installed kit at build time. The list binds every cell that synthesis, placement, clock tree synthesis and hold repair insert, and the script reports every placed or routed instance off the list.

Targets
=======

Targets are taken at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Setup and hold, modes func and shift
     - Met
     - Sign-off timing
   * - Idle standard-cell power, links in blanking, clocks running
     - At most 15% of full load
     - Own script on the workload run's two windows
   * - Core clock skew
     - 0.6 ns
     - Sign-off timing
   * - Clock insertion delay
     - 3.0 ns
     - Sign-off timing
   * - Port registers against mean clock arrival
     - Within 300 ps at every corner
     - Sign-off timing
   * - Hold buffers
     - Under 8% of cell area
     - Own script
   * - Static IR drop
     - 3% per rail
     - Sign-off power grid
   * - Routed instances off the approved list
     - 0
     - Own script
   * - Last word in to first beat out
     - 12 core cycles
     - Testbench, ``latency_cycles``
   * - Freed cell to credit out
     - 4 core cycles
     - Testbench, ``credit_cycles``
   * - Port throughput, sustained
     - At least 7.5 Gb/s
     - Testbench, ``port_gbps``

``port_gbps`` counts 64 bits for every beat that the slower port carries in the sustained window, divided by the window's time. ``latency_cycles`` and ``credit_cycles`` are the worst cases seen. The free of a cell is the read issue of its last beat, three cycles before that beat is shown at the port. The testbench checks that each credit comes at the edge at which its cell's last beat is shown at the port, and counts ``credit_cycles`` from the read of that beat, three cycles earlier. For discarded cells it also prints ``discard_free_credit_cycles``, counted from the free of the first cell. Credits of discarded cells are measured from the error end at the link pins and printed as ``discard_credit_cycles``, which includes the ingress pipeline. The testbench dates a credit one edge before the link takes it, so it prints 8 for the budget's 9 cycles from the error end and places the free at 5.

Verification plan
=================

The self-checking top-level testbench is written from this specification and the interface specification by an engineer other than the RTL's author. It checks every word at the ports against its own scoreboard and checks credit conservation per stream.

.. list-table::
   :header-rows: 1

   * - Run or check
     - Covers
   * - ``+test=workload``
     - Four links at full rate, two per port, line-start, line and line-end packets back to back, then blanking. Gives ``port_gbps`` and the activity for power.
   * - ``+test=latency``
     - Empty-port latency and freed cell to credit, with the quantum at its minimum after a packet of the full allocation
   * - ``+test=errors``
     - CRC failures, error ends, start inside a packet, silence timeout, a packet longer than its allocation, errored packets of 1 cell to the full allocation
   * - ``+test=short``
     - The specified short-packet burst, alternating one-word packets of two streams, a queue picked twice in a row
   * - ``+test=dwrr``
     - Shares against quanta, a disabled stream's backlog draining
   * - ``+test=ahb``
     - AHB-Lite protocol, reset values, every ERROR rule, grants on enable, counter saturation and clear
   * - ``+test=reset_core``, ``+test=reset_fabric``, ``+test=reset_both``
     - Each reset at its minimum length, alone and together, in mid-traffic, in each cycle of a bridge transfer, from a random start state, and an access in the first cycle after it ends
   * - ``+test=overflow``
     - Staging FIFO overflow, egress ready held low past the timeout, credit exhaustion and the timer pause
   * - ``+test=remap``
     - Remapped streams in mid traffic, two streams sharing a VC, rules a and b on each of MAP bits [14:12], a remap accepted while beats of freed cells wait with ready low, and a core reset clearing the maps
   * - ``+test=discard_queue``, ``+test=discard_burst``
     - A discard arriving while another is walked, with good packets of both links behind it, and the short-packet burst with error ends on two links followed at once by good packets, with no drop
   * - ``+test=discard_latency``
     - A one-word packet behind a long and a short discard on an otherwise idle port, within the latency limit
   * - ``+test=reset_both_first``
     - Both resets with the core released up to 60 ns after the fabric, and a read or write at fabric edge 3
   * - ``+test=pick_refill``
     - A one-word packet of the only positive queue picked between packets of a queue that needs a refill, with no idle cycle
   * - ``+test=verdict_reset``
     - A core reset swept over a refused write, which never ends OKAY
   * - ``+test=walk_single``
     - One-cell discards on two links in every cycle of a 16-cell walk, and a one-cell discard between two two-cell walks, each credited once
   * - ``+test=room_limit``
     - CHAIN_APPENDs of two cycles at the command FIFO's room limit behind the short-packet burst, and five discards of two or more cells joining a 40-cell walk
   * - Murphi model of the credit protocol
     - Credit conservation between a link and the hub with drops, truncations and grants
   * - Murphi model of the queue pipeline
     - The queue manager cycle by cycle with the command FIFO, bypass and two picks in a row
   * - ``signoff``
     - Testbench on RTL and netlists, coverage, mutants, equivalence, clock-domain crossings, timing, layout, IR drop, DRC and LVS
   * - Own scripts
     - Scan shift through every chain, four-state reset simulation, approved cells, hold buffer area, idle power, floorplan and scan settings

The two Murphi models are run by ``make model``, at the smallest size at which requests collide. Their sizes, results and what they leave out are given in Murphi models.

Releases
========

Release 1.4 is what ``make`` builds: release 1.3's RTL with two repairs, laid out in one run of the whole flow in release 1.1's outline and floorplan. ID reads 0xB15CA602, as in releases 1.2 and 1.3. Its layout is run 22's (README, Targets and results).

- A DISCARD that finds the walker busy joins the walk, so no command waits behind a discard however many are due (Command FIFO, design review FX-9).
- A bank that nobody asks for borrows any cell-opening beat or close marker that the other bank does not pick, so two links at full rate pass with packets of any length (Write side, FX-10).

Release 1.3 was one run of the whole flow on RTL that holds release 1.2's VC remap and five repairs (run 21, signed off at d8e7192, where it builds).

- A DISCARD no longer waits at the command FIFO head for the walker while fewer than five walks are due (Command FIFO).
- A transfer taken after both resets no longer ends OKAY without reaching the core, and the AHB response is decided from a fabric copy of the core's verdict (interface, Resets).
- The scheduler refills in the cycle after a one-beat packet of the only positive queue (Scheduler).
- ``scan_en`` is timed in shift mode (Clocks).

Release 1.1 is the layout of the RTL frozen at 3e07914 built with the flow of e059855 (run 12). It builds from its own commit.

Release 1.2 was ECO 1 on release 1.1's final routed database (run 17). It added the VC remap (MAP bits [14:12]) and reads 0xB15CA602 in ID. Its patch and scripts stay in ``eco/`` and build at commit 3f36d75, where the Makefile includes ``eco/eco1.mk``.

- The RTL, testbench and reference-model changes are a patch, ``eco/eco1.patch``, which make applies to a copy under ``build/eco1/src``. The copy is synthesized with the flow's own settings.
- ``eco/patch.py`` compares generic netlists of the two RTLs by random simulation to find the registers that are new or whose next state changed, and copies the gates in front of them from the patched synthesis into release 1.1's database. Registers within 300 um of each other share one copy, and each copy is placed beside the registers it feeds. A register of release 1.1 that the copies read feeds them through a buffer of its own. Gates that no longer drive a load are removed.
- New cells are legalized with every cell of release 1.1 locked, so those cells keep their places. The clock tree keeps its cells. Each new register joins the reset and scan-enable nets of its nearest register on the same reset whose net has room under the fan-out limit of 8. For its clock, a new register joins the leaf of a register on the same gated clock whose leaf buffer is nearest, if that buffer lies within 80 um (release 1.1's leaves reach 34 um from their buffer at the median and 79 um at the 99th percentile) and the leaf has room. New registers that no such leaf takes get leaves of their own: a buffer of the same kind as the nearest leaf buffer of their gated clock, fed from that buffer's input net (the tree's level above the leaves, where it has room), placed among at most eight of them within 60 um. These buffers are the only clock cells that the ECO adds, and the frozen check's except list names them.
- The new registers join the core scan chains after their nearest core register, and the seven core chains are split again to within one register of each other. The fabric chain is unchanged. The script writes the new chain description, which the scan-shift check of the ECO layout reads.
- ``eco/eco1.tcl`` routes the touched nets on Metal2 to Metal5 and repairs on extracted parasitics in two rounds: sizing and hold buffers on the patch's paths first, then a buffer behind each weak driver of a failing path or a long new net, and hold again. Each round routes again only the nets of the cells that it added, resized or moved and the nets that it split. In every ECO route, the clock nets of release 1.1 that the route does not touch get back the global-route guides that they had before it, since the incremental global route otherwise plans some of them again and the detailed router follows the new plan. Release 1.1's cells keep their sizes, and they are locked while antenna repair places its diodes. The fill of release 1.1 goes back where no cell stands.

The layout has no spare cells, so the new gates and registers were placed as new cells and the ECO could change every layer. ``make eco1`` built the ECO layout. Its sign-off configuration has release 1.1's limits, a frozen table that keeps the pins, their order, the outline, the placement and the clock tree, and its own goals of no moved cell, core skew at most 0.6 ns, insertion delay at most 3.0 ns, and cells added, cells removed and nets rerouted each at most about twice the patch's estimate from synthesis.
