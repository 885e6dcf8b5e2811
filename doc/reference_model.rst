Reference model
===============

The reference model in ``model/reference.py`` takes the register transfers and the words of each link, and gives for every stream the outcome of each packet (good, error, truncated or dropped), its counters, the cells framed and the credits granted and returned, and for every port the packets sent in order with their beats, byte enables, last flags, data type and virtual channel. ``python3 tests/test_reference.py`` runs it on every case in ``tests/cases`` and also checks that each stream gets back one credit for every cell it framed. Overflow and silence timeouts depend on timing, so a case marks them as events in the link's words. The model refuses a timeout that is not preceded by an idle gap within 8 cycles of TIMEOUT, or that comes while the timer is paused, and it refuses a cell that the link could not send for want of a credit. Words after a start must carry that start's virtual channel. A start inside a dropped packet ends it with no truncation counted, and the new packet is stored or dropped by its own stream's enable. The quantum registers of queues at or above QUEUES are unmapped. Egress runs in one of two modes. In the immediate mode each packet leaves before the next one completes, as with ready high and one link a port, so a port sends in arrival order. In the held mode every packet is queued before the scheduler starts, which the testbench reproduces by holding ready low behind a lead packet on queue 0 that is longer than the egress pipeline. The scheduler issues one beat a cycle and charges it to its queue at the end of that cycle. The next pick is made in the cycle of the current packet's last beat from the deficits registered at its start, so it sees every beat of that packet but the last. This holds while beats leave every cycle, and the held cases assume that ready stays high once the batch starts, because a stall before a pick lets it see the last beat as well. After reset the round-robin pointer is on the last queue, so the first pick searches from queue 0. The model does not cover a packet that reaches a queue while that queue's last packet is still leaving.
