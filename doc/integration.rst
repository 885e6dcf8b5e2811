=================
Integration notes
=================

Bisque-AGG is one hard block, ``bisque_agg``, placed once on the die. The four link receivers sit to its west, the two CSI-2 transmitters to its east and the control block to its north. Its ports, registers and protocols are given in the Bisque-AGG interface specification and its function in the Bisque-AGG specification.

The figures on this page are those of release 1.4's layout, run 22 at commit 808e929. They were read from its routed database and hand-off views, from its sign-off run and from the project's own checks on it. Its sign-off gave SIGNOFF PASS (Results, section Sign-off verdict).

Outline and layers
==================

The die is 2,650.08 x 1,765.26 um with its origin at the lower-left corner, and the core runs from (10.08, 11.34) to (2,640.00, 1,753.92) um. The block uses Metal1 through TopMetal1. Signals are routed on Metal2 to Metal5, and TopMetal1 carries only the supply straps. Nothing is drawn on TopMetal2, which belongs to the chip (0 shapes in the GDS and the database of run 22, ``make top-metal2``).

Pins
====

Every signal pin lies on the edge that faces the neighbour it serves, and the south edge has none. Coordinates are pin centres along the edge, in um from the die's lower-left corner, as placed in run 22. Run 22's final DEF and the LEF abstract of its views agree on all 442 signal pins, and every pin sits where run 21 placed it. East and west pins are Metal3 shapes of 1.0 x 0.2 um at a 2.52 um pitch. North pins are Metal2 shapes of 0.2 x 1.0 um at a 2.4 um pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge (um)
     - Count
   * - West
     - Metal3
     - ``link0_*``
     - y 1,493.10 to 1,596.42
     - 42
   * - West
     - Metal3
     - ``link1_*``
     - y 1,051.68 to 1,155.00
     - 42
   * - West
     - Metal3
     - ``core_clk``
     - y 882.84
     - 1
   * - West
     - Metal3
     - ``link2_*``
     - y 610.26 to 713.58
     - 42
   * - West
     - Metal3
     - ``link3_*``
     - y 168.84 to 272.16
     - 42
   * - East
     - Metal3
     - ``port0_*``
     - y 1,220.52 to 1,427.16
     - 83
   * - East
     - Metal3
     - ``port1_*``
     - y 338.10 to 544.74
     - 83
   * - North
     - Metal2
     - ``fabric_clk``, ``fabric_rst_n``
     - x 91.68 and 94.08
     - 2
   * - North
     - Metal2
     - ``ahb_*``
     - x 239.04 to 443.04
     - 86
   * - North
     - Metal2
     - ``core_rst_n``, ``scan_en``, ``test_mode``
     - x 2,213.76 to 2,218.56
     - 3
   * - North
     - Metal2
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 2,384.16 to 2,420.16
     - 16

Each link's group runs from ``linkN_vc`` at its south end through the data bits to ``linkN_credit`` at its north end. Each port's group starts with ``portN_vc``, ``portN_valid`` and ``portN_ready`` at its south end. The LEF abstract gives every pin exactly.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Source
     - Arrival at the block's registers, run 22 (slow, typical, fast)
   * - ``core_clk``
     - 117.5 MHz (8.51 ns)
     - 25 MHz
     - The link receivers' core clock, west edge. The CSI-2 transmitters' interface runs on it too.
     - 2.341 to 2.817 ns, 1.555 to 1.870 ns, 1.097 to 1.349 ns
   * - ``fabric_clk``
     - 50 MHz
     - 25 MHz
     - The control block, north edge
     - 0.429 to 0.470 ns, 0.270 to 0.312 ns, 0.177 to 0.218 ns

The two clocks are asynchronous, and no path is timed between them. The arrivals are those of the project's clock-tree script on run 22 with sign-off's parasitics, at every register clock pin. The tree taps the ten SRAM macros' clocks earlier, at 1.900 to 2.223 ns at the slow corner, 1.224 to 1.453 ns at typical and 0.838 to 1.012 ns at fast. The mean late arrival of ``core_clk`` at the registers is 2.645 ns at the slow corner, 1.728 ns at typical and 1.203 ns at fast, and that of ``fabric_clk`` is 0.448, 0.289 and 0.195 ns.

Sign-off's port budgets count from a reference register whose clock arrives at 2.519, 1.646 and 1.146 ns (``core_clk``) and 0.427, 0.274 and 0.185 ns (``fabric_clk``) at the three corners. Sign-off takes, at each of the same 11,408 ``core_clk`` and 63 ``fabric_clk`` register clock pins (clock gates and SRAMs left out), the midpoint between the early and the late arrival, each with its 5% derate, averages those midpoints, and then picks the register nearest that mean. The clock-tree script's mean is of the late arrivals, which lie about 5% above the midpoints. The script also prints the mean of the midpoints, 2.519, 1.646 and 1.146 ns for ``core_clk`` and 0.426, 0.275 and 0.186 ns for ``fabric_clk``, which agrees with sign-off's reference within the step to the nearest register.

Ports and their budgets
=======================

Budgets are the delay outside the block, counted from the mean clock arrival at the block's registers rather than from the clock pin. The chip's tree should therefore clock the neighbours' interface registers in step with the block's registers, which see the clock one insertion delay after the pin. Every minimum delay is 0. Inputs are timed with an ``sg13g2_buf_4`` driving them and outputs with a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Timed against
     - In
     - Out
   * - ``linkN_valid``, ``linkN_data``, ``linkN_start``, ``linkN_end``, ``linkN_err``, ``linkN_vc``, ``linkN_credit``
     - ``core_clk``
     - 3.4 ns
     - 3.4 ns
   * - ``portN_*``
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - ``ahb_*``
     - ``fabric_clk``
     - 10 ns
     - 10 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``core_rst_n``
     - Synchronizer on ``core_clk``
     - 8.5 ns, no hold check
     - 
   * - ``fabric_rst_n``
     - Synchronizer on ``fabric_clk``
     - 8.5 ns, no hold check
     - 
   * - ``scan_en``
     - ``core_clk`` and ``fabric_clk``, in shift mode
     - 2.0 ns
     - 
   * - ``test_mode``
     - Static
     - 
     - 

Link inputs go straight into a flop and every output comes from one. ``portN_ready`` reaches the enables of the egress output register through one gate and also feeds the skid buffer's read side, so its budget leaves the block about 4 ns for that gate and its fan-out buffers. The reset pins are asserted asynchronously and bounded to one core period up to their synchronizers. ``test_mode`` is 0 in functional mode and 1 in shift, so it has no arc in either mode's timing models. ``scan_en`` is 0 in functional mode and has no arc in its models. In shift it switches between shift and capture, so the shift-mode models give its setup and hold arcs against both clocks. ``ahb_htrans[0]`` is not read and has no arc either.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released inside the block through a two-flop synchronizer on each domain's clock. Each must be held low for at least 8 ``fabric_clk`` cycles (160 ns) with both clocks running, which is the specification's minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the neighbours must do
   * - ``core_rst_n``
     - The link receivers must clear their credit counts with it. After a core reset every stream is disabled and no credit is granted until software enables it. ``portN_valid`` drops at once and can cut a packet without its last beat, so the CSI-2 transmitters must drop such a packet or be reset with ``core_rst_n``.
   * - ``fabric_rst_n``
     - The control block's AHB master shares it and starts no transfer while the slave is in reset. The slave answers OKAY with no wait state during the reset and for two ``fabric_clk`` edges after it.

In ``test_mode`` the reset pins bypass the synchronizers, so the tester controls reset directly. The AHB outcome around each reset is given in the interface specification, section Resets.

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

There are eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold the ``core_clk`` registers (1,630 each in chains 0 to 4 and 1,629 in chains 5 and 6) and chain 7 the 63 ``fabric_clk`` registers (run 22, 11,471 registers in all, each chain shifted end to end by ``make scan-shift``). In shift mode ``scan_en`` opens every clock gate. ``test_mode`` and ``scan_en`` must be tied or driven to 0 in functional mode.

Power
=====

The supply pins are ``VDD`` and ``VSS``, each 35 TopMetal1 straps 2.2 um wide that run north-south across the core (``VDD`` from y = 11.12 um, ``VSS`` from y = 10.71 um, both to at most 1,754.55 um). The ``VDD`` straps are centred at x = 61.48 + 75.6 k um and the ``VSS`` straps at x = 23.68 + 75.6 k um (k = 0 to 34), so the two nets alternate every 37.8 um. The chip's TopMetal2 grid connects to them through TopVia2, and stripes that run east-west cross every strap.

The block's static drop limit of 3% per rail counts from its TopMetal1 pins inward, with ideal supplies at those pins. Run 22 measured 0.14% (1.70 mV) on ``VDD`` and 0.12% (1.46 mV) on ``VSS`` at the typical corner with the workload's average power (167.2 mW, the macros' share from their Liberty views). The drops of the two levels add, so the chip's grid down to the TopMetal1 pins may take at most the die's limit less the block's share. With a die limit of 3% that leaves 2.86% on ``VDD`` and 2.88% on ``VSS``. The share is taken again from each release run.

Link words should stay invalid in blanking. The idle power target is measured with the links in blanking and the clocks running, and a valid word wakes its link's clock gate.

Hand-off views
==============

``make views`` writes every view from the final routed database into ``build/bisque_agg/views`` (``VIEWS_DIR`` moves it). Nothing of it is committed. ``make views-check`` reads each view back in a fresh tool session and fails on a port, pin or net that a view lacks, and ``make views-check-fault`` shows that it does.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``bisque_agg.gds``
     - The routed and filled layout
     - Stream it in as the block's cell. The pin labels are on the pin layers.
   * - ``bisque_agg.odb``
     - The routed database
     - For OpenROAD work on the block itself (ECO, queries)
   * - ``bisque_agg.lef``
     - The abstract: outline, signal pins on their edges, ``VDD`` and ``VSS`` on TopMetal1, obstructions on Metal1 to TopMetal1, nothing on TopMetal2
     - Read it after the kit's technology LEF and place the block as a ``CLASS BLOCK`` macro
   * - ``bisque_agg_slow_1p08V_125C.lib``, ``bisque_agg_typ_1p20V_25C.lib``, ``bisque_agg_fast_1p32V_m40C.lib``
     - Timing models of mode func, one for each sign-off corner
     - Chip-level timing with the block as one cell. Every arc counts from the clock pin and holds the tree's insertion delay.
   * - ``bisque_agg_shift_slow_1p08V_125C.lib``, ``bisque_agg_shift_typ_1p20V_25C.lib``, ``bisque_agg_shift_fast_1p32V_m40C.lib``
     - Timing models of mode shift, one for each sign-off corner
     - Chip-level scan timing with the block as one cell, with ``test_mode`` held at 1 and ``scan_en`` timed
   * - ``bisque_agg.v``, ``bisque_agg.pg.v``
     - The final netlist without and with supply pins, scan chains stitched, fill cells left out
     - Flat timing, gate-level simulation and LVS at chip level
   * - ``bisque_agg_<corner>.spef``
     - Parasitics for each sign-off corner
     - Flat timing with the netlist, read under the block's instance (``read_spef -path``)
   * - ``bisque_agg_func.sdc``, ``bisque_agg_shift.sdc``
     - The block's constraints of each mode as written by the timer
     - Block-level timing of the netlist and SPEF
   * - ``constraints/*.sdc``
     - The source constraints, by clock and interface
     - As above, where the budgets should follow the mean clock arrival at each corner

Notes on the views:

- The abstract's obstructions cover each layer from Metal1 to TopMetal1 in full, apart from the signal pins (with the layer's spacing on either side along the edge) and the TopMetal1 supply pins. Each signal pin carries the gate area (inputs) or diffusion area (outputs) of the cells behind it, taken from the kit's LEF. The metal area of the block's own wire behind each pin is not given, because the block's antenna check already covers that wire up to the pin. No chip-level route has been tried against the abstract yet.
- Each timing model is written in a session that holds only its own corner, because with several corners loaded the writer gives every model the slow corner's clock-to-output. Each model is written from its own mode's constraints without the clock ports' driving cell, which the writer would otherwise count into every arc. ``VDD`` and ``VSS`` are supply pins of the model, and its area is the outline.
- The shift models differ from the functional ones in the setup of the reset inputs and in the arcs of ``scan_en``, which only they carry. At the slow corner the setup of ``core_rst_n`` is -1.412 ns in the functional model and 4.620 ns in the shift model, and that of ``fabric_rst_n`` is 0.107 ns and 1.320 ns (run 22). Every other value agrees within 0.3 ps. The reset inputs differ because ``test_mode`` sends them straight to the registers, past their synchronizers.
- The SPEF files are sign-off's extraction of the same database when it is at hand, with the kit's rules and via resistances. The slow and fast files carry the nominal capacitance times 1.12 and 0.88. Without that extraction, the views extract the database with the flow's rules and scale it the same way, but without the via resistances. Run 22's views hold sign-off's extraction.
- The written SDC fixes the reference register of each port budget as found at the slow corner with its parasitics. The source constraints choose it again for each corner and need the ``signoff`` command's ``/opt/signoff/sdc.tcl`` to be installed.
- The SRAM timing inside the models rests on the kit's SRAM Liberty views. The macros have no 1.32 V view at -40 C, so the fast model uses their -55 C view.

Cell list
=========

The block uses only the approved cell list, whose rule is given in the specification, section Approved cells. A script derives the list from the installed kit at build time and reports every routed instance off it. The hand-off includes the list and the off-list report, and the report must show no instance (none in run 22). Any ECO cell that the chip team adds inside the block is bound by the same list.

Release 1.4
===========

Release 1.4 is release 1.3's RTL with two repairs in each port's write path, laid out in one new run of the flow. A discard that finds the walker busy joins the running walk, and a bank that no link asks for takes any cell-opening beat that the other bank does not pick, so no good packet of a port within its rate is truncated for either (Design review, findings FX-9 and FX-10). It keeps release 1.2's virtual-channel remap (MAP bits [14:12]). ID reads 0xB15CA602, as in releases 1.2 and 1.3, and 0xB15CA601 in release 1.1.

- The ports, the outline, the supply straps and every pin position are those of release 1.3. Against release 1.1, the east and west pins sit where they were and the north pins lie 0.48 to 1.44 um west.
- The placement, the clock tree, the routing and the scan chains are new, so every hand-off view must be taken again: the GDS, the abstract, the netlists, the SPEF, the timing models of both modes and the SDC. The chip's timing, LVS and DRC must then be run again with them, and scan patterns generated again from the new netlist, whose chains are longer than release 1.3's.
- The link and port protocols, the registers and the latency budget's figures are unchanged.

Coming from release 1.2, the changes of release 1.3 apply as well. ``scan_en`` has setup and hold arcs in the shift-mode timing models and must be timed at chip level in shift against both clocks. A transfer taken right after both resets while the core is still in reset, or in the first edges after its rise, may end ERROR after its wait states (interface specification, Resets), so software that accesses the block right after both resets must retry on ERROR or wait for the core's reset to end.

Software that sets MAP bit 14 should first check that ID reads 0xB15CA602, and the CSI-2 transmitters must take the VC of each packet from ``portN_vc``, since the packet's header is not rewritten.
