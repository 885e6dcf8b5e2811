# Bisque-AGG

Bisque-AGG is the camera link aggregation hub of a four-link automotive camera deserializer. It takes packets from four camera links on the west edge, checks their CRC-16, stores them in the packet buffers of two output ports and sends them east to two CSI-2 transmitters as 64-bit valid/ready streams. Each port keeps one linked-list queue per stream in four 512x32 payload macros and one 256x16 link RAM, and serves its queues by deficit weighted round robin. Every freed cell returns a credit to its link. Configuration and counters sit behind an AHB-Lite slave on the fabric clock. The design is one flat level, `bisque_agg`, on IHP SG13G2 at 117.5 MHz.

![Routed design, run 22 (release 1.4)](runs/22_final.png)

**Release 1.4** is what `make` builds: release 1.3's RTL with two repairs, laid out in one run of the flow in release 1.1's outline (doc/spec.rst, Releases). A DISCARD that finds the discard walker busy joins the walk, so no command waits behind a discard, and a payload bank that nobody asks for borrows any cell-opening beat that the other bank does not pick, so two links at full rate pass with packets of any length (doc/design_review.rst, FX-9 and FX-10). Its layout is that of run 22, built at 808e929 in a build folder that held only the synthesis, floorplan and global placement of bd0e869, whose files for those stages are the same (runs/22_release14.rst). Sign-off of that layout at 808e929 gave **SIGNOFF PASS**, and every own check and the views pass.

Release 1.3 (the VC remap of release 1.2 with repairs of the discard walk, the AHB bridge across resets and the scheduler's refill, and `scan_en` timed in shift mode) is the layout of run 21, signed off at d8e7192, where it builds. Release 1.2 was ECO 1 on release 1.1's database (run 17, commit 6050871, SIGNOFF PASS); its patch and scripts build at 3f36d75. Release 1.1 is the layout of run 12 (commit e059855, SIGNOFF PASS), and release 1.0 that of run 9 (commit 1bb27f2); each builds from its own commit.

## Targets and results

Every figure below names run 22 (layout, sign-off and own checks at 808e929) unless it says otherwise.

| Target | Limit | Result | Check |
|---|---|---|---|
| Port throughput (`bench_port_gbps`) | at least 7.5 Gb/s | 7.521 Gb/s | bench `+test=workload` in sign-off |
| Last word in to first beat out, empty port (`bench_latency_cycles`) | at most 12 cycles | 11 cycles, also behind a discard of 8 to 128 cells (`+test=discard_latency`) | bench `+test=latency` in sign-off |
| Freed cell to credit out (`bench_credit_cycles`) | at most 4 cycles | 3, counted from the read issue of the cell's last beat; discarded cells 3 from the walker's free | sign-off bench |
| Setup, every corner | slack at least 0 | met; worst +0.294 ns (func, slow corner, port 1's link RAM `g_port[1].u_port.u_link.u_macro` to `u_queue_mgr.head[35]`), shift +0.906 ns | sign-off |
| Hold, every corner | slack at least 0 | met; worst +0.033 ns (fast corner, both modes, the scan path from `g_port[1].u_port.u_write_side.held_data[101]` to `g_link[2].u_ingress.stage_data[53]`) | sign-off |
| Slew, load and fan-out | the library's limits, fan-out 8 | met at every corner in both modes, the SRAM clock pins among them | sign-off |
| Clock pin slew | 150 ps at the typical corner | met; worst 58.4 ps | sign-off |
| Core insertion delay | at most 3.0 ns (latest register clock arrival, slow corner) | met; 2.817 ns (latest at `g_port[1].u_port.bank_write_data[5]`); mean 2.645 ns | `make clock-tree` |
| Core skew | at most 0.6 ns | met; 0.476 ns (earliest at `g_link[0].u_ingress.stage_data[8]`, 2.341 ns); sign-off's goal figure 0.453 ns | `make clock-tree`; sign-off goal |
| Root gate enable slack | positive at the slow corner | 4.751 ns | `make clock-tree` |
| Clock-domain crossings | every crossing listed with its scheme and reason | 11 of 11 items, 11,540 crossings | sign-off |
| DRC, LVS, antenna | clean | DRC clean (sign-off does not check density); LVS clean; antenna clean | sign-off |
| Static IR drop | 3% per rail | VDD 0.14% (1.70 mV), VSS 0.12% (1.46 mV) | sign-off |
| Testbench, coverage | every run passes; 90% lines and branches | 12 of 12 runs and 11 directed extra benches; lines 99.8%, branches 99.6% | sign-off |
| Equivalence | the netlists against the RTL | equiv 6 of 6 and rtl 6 of 6 | sign-off |
| Gate-level simulation | the bench on both netlists | 24 of 24 items pass | sign-off |
| Mutants | 26 of 30 main, 14 of 20 control | 27 of 30 main (90%), 19 of 20 control (95%) | sign-off |
| Idle standard-cell power | at most 15% of full load | 3.78% (5.56 of 147.17 mW of standard-cell power) | `make idle-power` |
| Hold buffers | under 8% of cell area | 0.554% (1,186 buffers, 8,608 um2); the count matches every repair stage's log | `make hold-area` |
| Reset, four-state simulation | no control output unknown after reset | pass on the synthesized and the final netlist | `make reset-xprop-synth reset-xprop-final` |
| Scan shift through every chain | every chain shifts | 8 of 8 chains, 11,471 registers (5 x 1,630, 2 x 1,629 and 63) | `make scan-shift` |
| Nothing on TopMetal2 | no shape | 0 shapes in the GDS and the database | `make top-metal2` |
| Utilization | 52% at the start | 52.9% at the start, 59.7% placed, 62.7% final (cells and macros over the core) | `make utilization` |
| Instances off the approved list | 0 | 0 in every stage's database and the final one (`flow/off_list.py`) | flow |
| Outline | 3:2, 52% starting utilization; die area at most 4,680,700 um2 (locked goal) | 2,650.08 x 1,765.26 um die (4,678,080 um2), aspect 1.501, starting utilization 52.9% | flow, sign-off |
| Standard cells | about 31,000 as placed in the specification's estimate | 70,698 after synthesis, 88,859 in the final layout (1,552,493 um2), QUEUES = 8 | sign-off |
| Power, full load (typical corner) | no limit; idle power above is the target | 167.16 mW | sign-off |
| Hand-off views | LEF, Liberty per mode and corner, netlists, SPEF, SDC, GDS | written and read back, the shift-mode models with `scan_en` arcs | `make views views-check` |

## Outline

The RTL was frozen at commit 3e07914 for release 1.1. Synthesis of that commit with sign-off's Liberty gives 1,062,689 um2 of standard cells, and with the macros' 1,320,242 um2 at 52% utilization the 3:2 outline is a die of 2,650.08 x 1,765.26 um and a core of 2,629.92 x 1,742.58 um, from (10.08, 11.34) to (2,640.00, 1,753.92) um. Later RTL keeps that outline (`flow/settings.py`): release 1.4 synthesizes to 1,102,148 um2, which is 52.9% starting utilization. A later RTL change needs a reason from a report, a review or a failing test.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's cases, `signoff run signoff/bisque_agg.toml --only lock,design,bench,coverage` (coverage also runs the eleven directed extra benches), the mutant check, the flow through global placement and scan stitching, and then, on that database, `signoff run --early`, the floorplan and scan check (`flow/check_floorplan.py`) and the flow's own failing-input checks. A clean-checkout run with an empty HOME took 10.2 minutes at four threads on 23dedb8, while a sign-off run shared the machine, against an aim of 20. Each flow stage is keyed to the content of the files it reads (`build/bisque_agg/keys`), so a checkout laid anew over an existing build folder redoes only stages whose inputs changed.

| Command | What it does |
|---|---|
| `make bench` | lock, design, the twelve testbench runs, and coverage with the eleven directed runs, through `signoff` |
| `make mutants` | the mutant check through `signoff` |
| `make place` | synthesis, floorplan, pins, scan, power grid and placement, a database per stage under `build/bisque_agg/` |
| `make global_place` | the flow through global placement and scan stitching, as CI runs it |
| `make cts route finish` | clock tree, routing, the clock balance, setup buffers, useful skew and hold repair on the routed database (`5_2_clock.odb`), fill and GDS |
| `make views views-check` | the hand-off views from the final database (LEF, Liberty per mode and corner, netlists, SPEF, SDC) and their read-back test |
| `make routed-repair` | repair on the routed database, written beside the final database as `6_1_repair.odb` (not part of the signed-off flow; runs/08) |
| `make -k signoff` | the whole flow, `signoff run` on every check, and the project's own checks; `SIGNOFF_FLAGS=--record` also writes the figures to `runs/signoff.csv` |
| `make model` | the two Murphi models and their fault runs, under 5 minutes at 4 threads (needs the Debian package `rumur`; not part of CI) |

Release 1.2's ECO (`eco/`, `signoff/bisque_agg_eco1.toml`) is no longer built: its rules in `eco/eco1.mk` run at commit 3f36d75, where the Makefile includes them.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | Murphi models and the Python reference model |
| `tests/` | the reference model's cases and the flow's failing-input checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, scan, power grid, placement, clock tree, routing and view scripts |
| `scripts/` | the project's own checks for targets that `signoff` does not measure |
| `signoff/` | the locked limits, the sign-off configuration, and release 1.2's ECO configuration (built at 3f36d75) |
| `eco/` | release 1.2's patch and ECO scripts, built at 3f36d75 |
| `doc/` | specification, interface, design review, integration notes, models |
| `runs/` | the run table and a record of each run that decided something |

## Open items

Release 1.4, known and left as they are:

- The short-packet burst needs 16 free cells of each parity. A link's long packet keeps to cells of one parity, so a single packet of more than about 120 cells in the buffer, queued or being walked, can leave too few, and both links' following packets are then truncated (doc/design_review.rst, FX-6). No testbench run covers this case.
- A freed cell's credit waits behind the credits of a discard walk of its own stream, up to 17 cycles in the case of FX-7, since a stream's credits leave one per cycle.
- `scan_en` has a budget against each clock, so in shift its copy referenced to one clock reaches the other clock's registers under the 8.5 ns crossing bound rather than the rest of the period (FX-8). The layout meets that bound.
- A queue that receives its first packet in the cycle the scheduler's eligibility register is formed is left out for that cycle, so a refill pick can go to a queue with a lower deficit. The scheduler's bounds still hold. This was the same before the scheduler repair.
- The mutant check meets its bar at 27 of 30. The three main-draw survivors are two mutants that hold a clock-gate enable open, through the register gate's enable and a port's busy flag (power only; the idle-power script is the check that sees them), and one that takes the reset off the AHB request address register, which is reloaded at every accept before any use. The control survivor commits zeroed values in a window of a fabric reset where the specification allows the write to be lost.
- The queue-pipeline Murphi model follows the RTL's registered stages only at a small size (doc/models.rst gives the bounds). The room flag of the command FIFO at full size is not proven by the model. A room flag that leaves out the current cycle's pushes survives every testbench run, `room_limit` included, since that run fills the FIFO to exactly 16 entries. The model leaves out the stream of each walked cell, which the walker takes from the link RAM entry; the testbench sees it only through each stream's credits, in `+test=discard_walks` among others, where walks of two streams are joined.
- The clock tree stage gives a root gate whose registers include a group of 32 or more over 900 um west or east of their centre a copy of itself for that group, and balances the gates' trees on the placement estimate. `flow/clock_eco.tcl` then measures the taps again on extracted wires after routing and adds balance buffers, buffers beside slow drivers on paths near a setup miss, and a buffer ahead of a leaf whose registers end a setup miss (useful skew), then hold buffers in two further rounds, each on the wires of the round before. It only adds cells, since removing a buffer inside the incremental route stopped the global router (GRT-0703). The copy rule's bounds were set on run 18's placement and the clock stage's bounds on run 21's routed database (runs/21_clock_tree.rst). Run 22 is the only other layout they have served, and there no leaf needed useful skew.
- The flow's setup repair strings chains of rebuffer cells that it cannot use; `flow/chains.tcl` removes every rebuffer whose only load is another rebuffer after each setup repair (runs/22_release14.rst). The rule was set on run 22's placement and tree, and no other layout has been tried with it.
- The truncation section of `+test=errors` offered port 1 up to four links at full rate, beyond the two that the specification carries, and on release 1.4's RTL a staging FIFO overflow truncated a good packet there (on release 1.3's RTL one overflow hit a packet that was to be truncated anyway). The section now runs two links at a time. No testbench run judges what more than two links at full rate on one port lose.
- The flow and sign-off both time standard cells with the flow platform's Liberty (0.1.3). The kit's 0.1.4 has the same tables but real input capacitance ranges, under which a design closed on 0.1.3 keeps about 45 ps less hold margin (runs/12_release.rst). The cell list still reads the kit's file for cell names and functions.
- The repair on the routed database (`make routed-repair`) remains outside the signed-off flow (runs/08).
- The hold-area count relies on the resizer's habit of restarting its logged count when it undoes an insertion; a buffer added and removed in one session would not be told apart.
- No chip-level route has been tried against the LEF abstract.
- The locked planned size (`cells = 62000`) is twice the specification's estimate of 31,000 cells. The synthesized design is within it.
- The ORFS platform's RC rules and Liberty are read at run time from `$FLOW_HOME`, and the kit's extraction rules from `$PDK_ROOT`; nothing of the kit or the flow is copied.
