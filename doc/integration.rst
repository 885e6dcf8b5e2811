=================
Integration notes
=================

Bisque-AGG is one hard block, ``bisque_agg``, placed once on the die. The four link receivers sit to its west, the two CSI-2 transmitters to its east and the control block to its north. Its ports, registers and protocols are specified in `Bisque-AGG interface <interface.rst>`_ and its function in `Bisque-AGG specification <spec.rst>`_.

Pins
====

Pins are placed on the edge that faces the neighbour they serve. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
     - Count
   * - West
     - ``link0_*`` to ``link3_*``, credits included
     - Link 0 north-most, then links 1, 2 and 3 southward, each link's pins together
     - 168
   * - West, middle
     - ``core_clk``
     - Between link 1 and link 2
     - 1
   * - East
     - ``port0_*`` and ``port1_*``
     - Port 0 north, port 1 south, each port's pins together
     - 166
   * - North, west segment
     - ``ahb_*``
     - Above the AHB front end in the north-west corner
     - 86
   * - North
     - ``fabric_clk``
     - Beside the AHB pins
     - 1
   * - North
     - ``core_rst_n``, ``fabric_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - East of the AHB pins
     - 20

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Source
   * - ``core_clk``
     - 117.5 MHz
     - 25 MHz
     - The link receivers' core clock, entering on the west edge. The CSI-2 transmitters' interface also runs on it.
   * - ``fabric_clk``
     - 50 MHz
     - 25 MHz
     - The control block, entering on the north edge

The two clocks are asynchronous. Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The chip's tree should therefore clock the neighbours' interface registers in step with the block's registers, which see the clock one insertion delay after the pin.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released inside the block through a two-flop synchronizer on each domain's clock. Each must be held low for the specification's minimum length, given in its section Resets, with both clocks running.

- The link receivers must clear their credit counts with ``core_rst_n``. After a core reset the block grants no credit until software enables a stream.
- A core reset drops ``portN_valid`` at once, which can cut a packet without its last beat. The CSI-2 transmitters must drop such a packet, or be reset with ``core_rst_n``.
- The control block's AHB master should share ``fabric_rst_n``, since the slave takes no transfer while it is in reset.
- In test mode the reset pins bypass the synchronizers, so the tester controls reset directly.

Scan
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - 117.5 MHz and 50 MHz
   * - Shift
     - 1
     - 1
     - Both at 25 MHz

There are eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, each in one clock domain. In shift mode ``scan_en`` opens every clock gate. ``test_mode`` and ``scan_en`` are static in functional mode and must be tied or driven to 0 there.

Power
=====

The block's supply pins are VDD and VSS, drawn as TopMetal1 straps over the whole block. Nothing is drawn on TopMetal2, which belongs to the chip's grid and connects to the straps by vias. The block's static drop limit of 3% per rail counts from its TopMetal1 pins inward, so the chip's drop down to those pins adds to it and must be budgeted at chip level.

Port delay budgets
==================

Budgets are the delay outside the block, counted from the mean clock arrival at the block's registers. Minimum delays are 0. The block is timed with an ``sg13g2_buf_4`` driving each input and a 20 fF load on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - In
     - Out
   * - Links
     - ``core_clk``
     - 3.4 ns
     - 3.4 ns
   * - Ports
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - AHB-Lite
     - ``fabric_clk``
     - 10 ns
     - 10 ns

The reset pins are asynchronous and pass through the block's synchronizers, and ``test_mode`` and ``scan_en`` are static in functional mode. Link inputs go straight into a flop and every output comes from one. ``portN_ready`` reaches the enables of the egress output register through one gate and also feeds the skid buffer's read side, so its budget leaves the block about 4 ns for that gate and its fan-out buffers.

Link words should stay invalid in blanking. The block's idle power target is measured with the links in blanking and the clocks running, and a valid word wakes its link's clock gate.

Hand-off views
==============

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed layout
   * - LEF
     - The abstract, with signal pins on the edges above, supply pins on TopMetal1 and obstructions on the layers used
   * - Liberty
     - A timing model for each sign-off corner, written one corner at a time from constraints without the clock pins' driving cell
   * - Netlist
     - The final Verilog netlist, with scan chains stitched
   * - SPEF
     - Parasitics for each sign-off corner
   * - SDC
     - The block's constraints for the func and shift modes

Cell list
=========

The block uses only the approved cell list, whose rule is given in the specification's section Approved cells. A script derives the list from the installed kit at build time and reports every routed instance off it. The hand-off includes the list and the off-list report, and the report must show no instance. Any ECO cell that the chip team adds inside the block is bound by the same list.
