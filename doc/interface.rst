=====================
Bisque-AGG interface
=====================

Bisque-AGG takes packets from four camera links, stores them per stream and sends them to two CSI-2 transmitters, with credits returned to the links and an AHB-Lite slave for configuration. The function behind it is in `Bisque-AGG specification <spec.rst>`_.

Ports
=====

N runs from 0 to 3 for links and from 0 to 1 for ports. The budget is the delay outside the block, counted from the mean clock arrival at the block's registers. The block has the rest of the period. Every minimum delay is 0. Every link input goes straight into a flop, and every output comes straight from one. ``portN_ready`` reaches the enables of the egress output register through one gate, and also feeds the skid buffer's read side and the count of beats in flight.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 117.5 MHz
     - 
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
     - 
   * - ``fabric_clk``
     - in
     - 1
     - 
     - Fabric clock, 50 MHz
     - 
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric domain reset, active low
     - 
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test, where the reset pins bypass their synchronizers
     - 
   * - ``scan_en``
     - in
     - 1
     - shift
     - 1 to shift the scan chains, which also opens every clock gate, and 0 to capture
     - 2.0 ns
   * - ``scan_in[7:0]``
     - in
     - 8
     - shift
     - Scan chain inputs
     - 
   * - ``scan_out[7:0]``
     - out
     - 8
     - shift
     - Scan chain outputs
     - 
   * - ``linkN_valid``
     - in
     - 1
     - core
     - The link word is valid
     - 3.4 ns
   * - ``linkN_data[31:0]``
     - in
     - 32
     - core
     - Link word
     - 3.4 ns
   * - ``linkN_start``
     - in
     - 1
     - core
     - The word opens a packet
     - 3.4 ns
   * - ``linkN_end``
     - in
     - 1
     - core
     - The word closes the packet good
     - 3.4 ns
   * - ``linkN_err``
     - in
     - 1
     - core
     - The word closes the packet as an error
     - 3.4 ns
   * - ``linkN_vc[1:0]``
     - in
     - 2
     - core
     - Virtual channel of the word
     - 3.4 ns
   * - ``linkN_credit[3:0]``
     - out
     - 4
     - core
     - Bit v pulses once for each credit returned to stream 4N + v
     - 3.4 ns
   * - ``portN_valid``
     - out
     - 1
     - core
     - The beat is valid
     - 3.8 ns
   * - ``portN_ready``
     - in
     - 1
     - core
     - The transmitter takes the beat
     - 3.8 ns
   * - ``portN_data[63:0]``
     - out
     - 64
     - core
     - Beat, first word in bits [31:0]
     - 3.8 ns
   * - ``portN_be[7:0]``
     - out
     - 8
     - core
     - Byte enables
     - 3.8 ns
   * - ``portN_last``
     - out
     - 1
     - core
     - Last beat of the packet
     - 3.8 ns
   * - ``portN_vc[1:0]``
     - out
     - 2
     - core
     - Virtual channel of the packet at the port, from its stream's map
     - 3.8 ns
   * - ``portN_dt[5:0]``
     - out
     - 6
     - core
     - Data type of the packet
     - 3.8 ns
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - Slave select
     - 10 ns
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - fabric
     - Byte address
     - 10 ns
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - fabric
     - Transfer type
     - 10 ns
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - 1 for a write
     - 10 ns
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - fabric
     - Transfer size
     - 10 ns
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - fabric
     - Write data
     - 10 ns
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - The bus is ready (HREADY)
     - 10 ns
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - The slave ends its data phase
     - 10 ns
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 1 for ERROR
     - 10 ns
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - fabric
     - Read data
     - 10 ns

In functional mode ``test_mode`` and ``scan_en`` are 0. In test ``test_mode`` is 1 and both clocks run at 25 MHz, and ``scan_en`` is 1 while the chains shift and 0 in capture cycles.

Links
=====

Words
-----

A word is taken at each rising edge of ``core_clk`` where ``linkN_valid`` is 1. The word's start, end, err and VC qualify it, and the rules for packets, CRC and cells are those of the specification's section Streams, packets and cells. Stream s is link s / 4, VC s mod 4. Every word of a packet must carry the VC of its start word.

Credits
-------

Each 1 on ``linkN_credit[v]`` in a cycle is one credit for stream 4N + v. Pulses in consecutive cycles are separate credits, and several VCs of one link may pulse in the same cycle. After a core reset the link holds no credit and sees none until software enables the stream.

The link spends one credit on every word that begins a cell, that is words 1, 9, 17 and so on of each packet. It must not send such a word without a credit for its stream. When it has none, it waits, and the hub's silence timer pauses as the specification gives under Ingress. The hub does not police credits. A link that sends past its credits is outside this specification.

Egress stream
=============

A beat moves at each rising edge of ``core_clk`` where ``portN_valid`` and ``portN_ready`` are both 1.

- ``portN_valid`` does not depend on ``portN_ready``. Once valid is 1, it and every field of the beat hold until the beat moves.
- ``portN_last`` is 1 on the last beat of each packet.
- ``portN_be`` is 8'hFF, or 8'h0F on a last beat that holds one word. Bits [63:32] of such a beat are undefined.
- ``portN_vc`` is the stream's output VC (MAP bits [13:12]) when its VC remap bit (MAP bit 14) is 1, and the stream's own VC (s mod 4) when that bit is 0. ``portN_dt`` is bits [5:0] of the packet's first word. Both hold for every beat of the packet.
- Every word of a good packet appears once, in order and unchanged, header and footer included. The VC remap does not rewrite the header, so the transmitter must take the VC from ``portN_vc`` as it takes the data type from ``portN_dt``. Errored, truncated and dropped packets never appear.
- Packets never interleave. A stream's packets leave in the order they ended at the link.
- Two enabled streams of one port may be given the same VC at the port. Such a map is not refused, and their packets then share that VC, as given under Where requests meet.
- The transmitter may hold ready low for any time. Beats wait, nothing is lost, and the links wait once their credits run out.

With ready held at 1 a port sends one beat every cycle while it holds a complete packet. With ready toggling, a cycle with ready at 1 may carry no beat.

AHB-Lite slave
==============

The slave is a 32-bit AHB-Lite slave on ``fabric_clk``. It has no HBURST, HPROT or HMASTLOCK inputs, and it treats SEQ like NONSEQ.

- An address phase is taken at a rising edge where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ).
- IDLE and BUSY transfers, and cycles with ``ahb_hsel`` at 0, get OKAY with no wait state.
- A transfer that is taken, and not refused at once by the rules below, crosses to the core domain and back. Its data phase has at least 1 and at most 16 wait states, with ``ahb_hreadyout`` at 0, before it ends.
- It ends OKAY with ``ahb_hreadyout`` at 1 and ``ahb_hresp`` at 0 for one cycle. For a read, ``ahb_hrdata`` holds the value in that cycle, and it is undefined in every other cycle.
- It ends ERROR in two cycles, the first with ``ahb_hreadyout`` at 0 and ``ahb_hresp`` at 1, the second with both at 1.
- Write data is taken from ``ahb_hwdata`` during the data phase, which the master holds through the wait states.
- Transfers are served one at a time and in order, so a read after a write sees the write.

``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are driven from flops. During a fabric reset they are 1, 0 and 0.

Registers
=========

Registers are 32-bit words at 12-bit byte addresses. Bits not listed read 0 and ignore writes. In the table s is a stream (0 to 15), q a queue (0 to QUEUES - 1) and p a port (0 or 1). QUEUES is 16 unless set lower at first synthesis, and CONFIG reads it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Bits
     - Field
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0]
     - Identifier
     - 0xB15CA602
   * - 0x004
     - CONFIG
     - RO
     - [4:0]
     - QUEUES
     - 16
   * - 
     - 
     - 
     - [24:16]
     - Cells per port
     - 256
   * - 0x008
     - TIMEOUT
     - RW
     - [15:0]
     - Silence timeout in core cycles, 0 for off
     - 4096
   * - 0x040 + 4s
     - MAP[s]
     - RW
     - [0]
     - Enable
     - 0
   * - 
     - 
     - 
     - [4]
     - Port
     - s / 8
   * - 
     - 
     - 
     - [11:8]
     - Queue
     - s mod QUEUES
   * - 
     - 
     - 
     - [13:12]
     - Output VC, sent on ``portN_vc`` while bit 14 is 1
     - 0
   * - 
     - 
     - 
     - [14]
     - VC remap, 1 to send the stream on its output VC, 0 to send it on its own VC
     - 0
   * - 
     - 
     - 
     - [24:16]
     - Allocation in cells, 0 to 256
     - 0
   * - 0x080 + 4q
     - QUANTUM0[q]
     - RW
     - [15:0]
     - Quantum of port 0's queue q in beats
     - 1028
   * - 0x0C0 + 4q
     - QUANTUM1[q]
     - RW
     - [15:0]
     - Quantum of port 1's queue q in beats
     - 1028
   * - 0x100 + 16s
     - PACKETS[s]
     - RO, write clears
     - [15:0]
     - Good packets stored
     - 0
   * - 0x104 + 16s
     - ERRORS[s]
     - RO, write clears
     - [15:0]
     - CRC failures and error ends
     - 0
   * - 0x108 + 16s
     - TRUNCATED[s]
     - RO, write clears
     - [15:0]
     - Starts inside a packet, overflows and silence timeouts
     - 0
   * - 0x10C + 16s
     - DROPPED[s]
     - RO, write clears
     - [15:0]
     - Packets dropped because the stream was disabled at their start
     - 0
   * - 0x200 + 4p
     - SENT[p]
     - RO, write clears
     - [15:0]
     - Packets sent by port p (beats with last that moved)
     - 0
   * - 0x300 + 4s
     - STATUS[s]
     - RO
     - [8:0]
     - Cells in use, framed and neither freed nor dropped
     - 0
   * - 
     - 
     - 
     - [24:16]
     - Credits granted since core reset
     - 0

Every counter saturates at 0xFFFF. A write of any value to a counter clears it and gets OKAY.

Setting the enable of MAP[s] grants the stream (allocation - granted) credits when that is positive, and sets granted to the allocation. Every register write that gets ERROR changes nothing.

Bits [13:12] of MAP are stored and read back also while bit 14 is 0, when they have no effect. With bit 14 at 0 a stream's packets leave on its own VC as in release 1.1, and MAP reads as in release 1.1 after reset. Software written for release 1.1 must write 0 to bits [14:12], since a write that changes them is subject to rules a and b below.

Release 1.1 (ID 0xB15CA601) has no VC remap. There MAP bits [14:12] read 0 and ignore writes, rules a and b below do not look at them, and ``portN_vc`` is always the stream's own VC.

ERROR rules
-----------

A transfer gets ERROR at once, its two-cycle response starting in the first cycle of the data phase, when any of these holds:

- ``ahb_hsize`` is not 3'b010.
- ``ahb_haddr[1:0]`` is not 0.
- The address is unmapped (0x00C to 0x03C, the QUANTUM words of queues QUEUES and above, 0x208 to 0x2FC, and 0x340 and above).
- It writes ID, CONFIG or STATUS.
- The core domain is in reset, as given under Resets below.

The rules for MAP and QUANTUM writes are checked in the core domain, so their ERROR follows the wait states. A write to MAP[s] gets ERROR when any of these holds:

a. The stream is enabled and the write would change its port, queue, allocation or bits [14:12].
b. The stream holds cells (STATUS cells in use is not 0) and the write would change its port, queue or bits [14:12].
c. The allocation is above 256 or below the stream's granted credits.
d. The allocations of all streams mapped to the target port, enabled or not, add up to more than 256, counting this write's allocation in place of the stream's own.
e. The queue is QUEUES or above.
f. The target queue's quantum is below 4 x A + 4, where A is the largest allocation of any stream mapped to that port and queue with this write in place.

A write that only clears the enable, or changes nothing, never breaks these rules and is always accepted.

A write to QUANTUMp[q] gets ERROR when its value is below 4 x A + 4, where A is the largest allocation of any stream, enabled or not, mapped to port p and queue q. With no such stream A is 0, so a quantum below 4 is refused.

Resets
======

Rising edges of ``fabric_clk`` are counted from a reset pin's change, the first edge after the change being edge 1. A pin is taken to change well away from a clock edge. The minimum reset length is the specification's, given under Resets.

.. list-table::
   :header-rows: 1

   * - Condition
     - Links and credits
     - Egress
     - AHB
   * - ``core_rst_n`` low
     - Words dropped, credits 0
     - ``portN_valid`` 0 at once, a packet in flight is cut
     - ERROR at once from edge 3 after the fall
   * - ``core_rst_n`` fall, edges 1 and 2
     - As above
     - As above
     - A transfer taken then, or already on the bridge, ends by edge 10 after the fall, with ERROR or OKAY, and with ERROR where the core has refused it. The fabric half learns of the reset through a two-stage synchronizer and then finishes the handshake it has open, so the bound is longer than the ERROR-at-once row.
   * - ``core_rst_n`` rise, edges 1 to 4
     - Normal, no stream enabled
     - Normal
     - ERROR at once or served normally, either may occur. A write served normally at these edges takes effect.
   * - ``core_rst_n`` rise, edge 5 on
     - Normal
     - Normal
     - Served normally
   * - ``fabric_rst_n`` low, and edges 1 and 2 after its rise
     - Normal
     - Normal
     - The slave is in reset. It drives OKAY with no wait state and takes no transfer.
   * - ``fabric_rst_n`` rise, edge 3 on
     - Normal
     - Normal
     - Served normally

A core reset clears the effect of any write around it. A write that is on the bridge when ``fabric_rst_n`` falls takes effect whole or not at all. The control block shares ``fabric_rst_n`` with the slave and starts no transfer while the slave is in reset. With both resets, each row applies to its own pin. A transfer taken at edge 3 or 4 after ``fabric_rst_n`` rises while ``core_rst_n`` is low or in edges 1 to 4 after its rise may end ERROR after its wait states.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A link RAM read and write of one address in one cycle
     - The read takes the written word through the bypass. At the port the queue's packets leave whole and in order.
   * - Two packets appended to one queue in one cycle (two streams mapped to one queue)
     - Either order. Each stream keeps its own order.
   * - A MAP write racing traffic of its stream
     - The enable is sampled at each start word. A start word between the write's address phase and its response may see either value. A packet already started completes.
   * - A change of port or queue of a stream that holds cells
     - ERROR by rule b, even while disabled. It is accepted once cells in use is 0.
   * - A MAP write that changes bits [14:12] while the stream's cells are in flight
     - ERROR by rule a while the stream is enabled, and by rule b while it holds cells, even when disabled. The stored packets leave on the VC they were stored under. The write is accepted once the stream is disabled and cells in use is 0.
   * - A MAP write that changes bits [14:12], accepted after a disable while beats of the stream's freed cells still wait in the egress (up to five while ``portN_ready`` is low)
     - The waiting beats keep the VC that was in force when they were read from the buffer, so their packet leaves whole on the old VC. Packets of the stream stored after the write leave on the new VC.
   * - Two enabled streams of one port with the same VC at the port
     - Accepted. Both streams' packets leave on that VC, whole and each stream in its own order. The order between the two streams is free.
   * - Setting the enable again after clearing it
     - Only allocation - granted is sent, so nothing when the allocation is unchanged.
   * - Lowering an allocation
     - ERROR below granted, until the next core reset. A value at or above granted is accepted while the stream is disabled.
   * - Clearing the enable while packets are queued or open
     - Accepted. Queued packets drain, the open packet completes and later packets are dropped and counted.
   * - Staging FIFO overflow
     - Only that link's open packet is truncated. Its later words are dropped until the next start, with a credit for each cell framed.
   * - A link out of credits
     - The link waits. The silence timer pauses while the stream has other cells in use or credits pending, and otherwise runs and cuts the packet.
   * - A valid word in the cycle the silence count would expire
     - The word wins and the timer restarts.
   * - A TIMEOUT write while a packet is open
     - The new value acts from one core cycle between the address phase and the response, the same cycle on every link. A silence at or above the new value in that cycle closes its packet in that cycle, as a silence that reaches the value there does. No packet is closed by the new value before that cycle, also where its silence reached the value one cycle earlier. The count runs only while TIMEOUT is not 0, so silence while the timeout is off is not counted.
   * - A QUANTUM write while its queue is backlogged
     - The deficit in hand is kept, and the new quantum is used from the next refill.
   * - Frees of one stream on both ports in one cycle
     - Cannot occur, since a stream's port changes only with no cells in use.
   * - Two frees, or a free, a drop and a grant, of one stream in one cycle
     - Every one is counted. The stream's credits leave one per cycle, in any order.
   * - An event on a saturated counter
     - The counter stays at 0xFFFF.
   * - A counter clear in the core cycle of an event
     - The clear takes effect and the event is counted, so the counter reads 1.
   * - A read of STATUS or a counter while it changes
     - The value of some core cycle between the address phase and the response.
