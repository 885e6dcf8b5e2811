# Bisque-AGG

Bisque-AGG is the camera link aggregation hub of a four-link automotive camera deserializer. It takes packets from four camera links on the west edge, checks their CRC-16, stores them in the packet buffers of two output ports and sends them east to two CSI-2 transmitters as 64-bit valid/ready streams. Each port keeps one linked-list queue per stream in four 512x32 payload macros and one 256x16 link RAM, and serves its queues by deficit weighted round robin. Every freed cell returns a credit to its link. Configuration and counters sit behind an AHB-Lite slave on the fabric clock. The design is one flat level, `bisque_agg`, on IHP SG13G2 at 117.5 MHz.

![Routed design, run 17 (release 1.2, the ECO layout)](runs/17_final.png)

**Release 1.2** is the design of commit 6050871: release 1.1 with a virtual-channel remap per stream (MAP bits [14:12], ID 0xB15CA602), made as a functional ECO on release 1.1's final database. `eco/eco1.patch` changes the RTL, testbench and reference model in a copy under `build/eco1/src`, and `make eco1` copies the gates in front of the changed and new registers from the patched synthesis into the routed database (doc/spec.rst, Releases). Its layout is that of run 17: one `make -k signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_CORES=8 ECO1_SIGNOFF_FLAGS=--record` from a clean checkout of 6050871 with an empty build folder, which built release 1.1's layout and then the ECO's, and gave **SIGNOFF PASS** for both configurations: `bisque_agg_eco1` with 30 checks passed (rebuilt, levels, faults and record not applicable; that run wrote the ECO's first rows of `runs/signoff.csv`) and `bisque_agg` with 30 (its record check on all 25 figures against run 12). Every own check passed on both layouts (runs/17_release12.rst, runs/17_signoff.txt). The ECO moves no cell of release 1.1, adds 1,131 cells, removes 132 and reroutes 2,505 nets, against goals of 0, 1,480, 240 and 2,570.

**Release 1.1** is what `make` builds without the ECO targets, unchanged. It is the design of commit e059855 with the layout of run 12, made by `make -k signoff` from a clean checkout (runs/12_release.rst says how the run was made). Its sign-off run gave **SIGNOFF PASS** in both modes at every corner (28 checks passed, none failed; lock, frozen, rebuilt, levels, faults and record not applicable): setup, hold, slew, load, clock pin slew, antennas, crossings, DRC, LVS, IR drop, gate-level simulation, mutants and the goals. Every target that the project's own scripts measure is met, the core clock's insertion delay among them (2.936 ns against 3.0 ns). Release 1.0 (commit 1bb27f2, run 9) still builds from its own commit. The RTL is frozen (see RTL freeze). Run 13 rebuilt release 1.1 from an empty build folder: every database equals run 12's, and sign-off passed again with all 25 record figures within 2% of run 12's (runs/13_release11_rebuild.rst). Run 17 built release 1.1 from an empty build folder again, with databases equal to run 13's, and passed sign-off with the record check against run 12.

## Targets and results

### Release 1.2, the ECO layout

Run 17 is the release run of 1.2 (runs/17_release12.rst): the ECO of 6050871 on release 1.1's final database, both built from a clean checkout with an empty build folder. Every figure below names run 17.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Port throughput (`bench_port_gbps`) | at least 7.5 Gb/s | 7.521 Gb/s | bench `+test=workload` on the patched copy, run 17, 6050871 |
| Last word in to first beat out, empty port (`bench_latency_cycles`) | at most 12 cycles | 11 cycles | bench `+test=latency` on the patched copy, run 17, 6050871 |
| Freed cell to credit out (`bench_credit_cycles`) | at most 4 cycles | 3; discarded cells 3 from the walker's free | sign-off bench, run 17, 6050871 |
| Setup, every corner | slack at least 0 | met; worst +0.231 ns (func, slow corner, `g_port[1].u_port.u_write_side.carries_data[0]` to `u_command_fifo.slot_data[17]`), shift +1.499 ns; release 1.1's worst path (`u_csr.access_write` to `quantum_commit[1]`) is not among the five worst core-clock endpoints, so at least +0.437 ns | sign-off, run 17, 6050871 |
| Hold, every corner | slack at least 0 | met; worst +0.051 ns (fast corner, both modes, `g_port[0].u_port.u_dwrr.seen[0]` to `quantum[52]`) | sign-off, run 17, 6050871 |
| Slew, load and fan-out | the library's limits, fan-out 8 | met at every corner in both modes, the SRAM clock pins among them | sign-off, run 17, 6050871 |
| Clock pin slew | 150 ps at the typical corner | met; worst 69.7 ps | sign-off, run 17, 6050871 |
| Core insertion delay | at most 3.0 ns (latest register clock arrival, slow corner) | 2.961 ns (latest at `u_csr.u_csr_regs.write_data[14]`); mean 2.715 ns | `make eco1-own-checks` (clock tree), run 17, 6050871 |
| Core skew | at most 0.6 ns | 0.572 ns (late arrivals, slow corner); SRAM clock pins apart, 0.297 ns; sign-off's goal figure 0.545 ns | `make eco1-own-checks` (clock tree), run 17, 6050871 |
| Root gate enable slack | positive at the slow corner | 4.458 ns | `make eco1-own-checks` (clock tree), run 17, 6050871 |
| ECO size (goals of `bisque_agg_eco1`) | cells moved 0; added at most 1,480, removed at most 240, nets rerouted at most 2,570 (twice the estimate from synthesis: 741, 120, 1,284) | 0 moved, 0 resized; 1,131 added, 132 removed, 2,505 nets rerouted; pins, pin order, outline, placement and clock tree of release 1.1 kept (frozen, 6 of 6) | sign-off, run 17, 6050871 |
| DRC, LVS, antenna | clean | DRC clean (sign-off does not check density); LVS clean; antenna clean | sign-off, run 17, 6050871 |
| Static IR drop | 3% per rail | VDD 0.124% (1.49 mV), VSS 0.153% (1.83 mV) | sign-off, run 17, 6050871 |
| Testbench, coverage | every run passes; 90% lines and branches | 16 of 16 bench items (release 1.1's twelve runs on the patched copy and the directed remap run); lines 99.8%, branches 99.4% by the design's own bench | sign-off, run 17, 6050871 |
| Equivalence | the ECO netlists against the patched RTL | equiv 6 of 6 and rtl 6 of 6 | sign-off, run 17, 6050871 |
| Gate-level simulation | the bench on both netlists | 24 of 24 items pass | sign-off, run 17, 6050871 |
| Mutants | 26 of 30 main, 14 of 20 control | 26 of 30 main (86.7%), 19 of 20 control (95%) | sign-off, run 17, 6050871 |
| Idle standard-cell power | at most 15% of full load | 3.67% (5.18 of 141.01 mW of standard-cell power) | `make eco1-own-checks` (idle power), run 17, 6050871 |
| Hold buffers | under 8% of cell area | 0.519% (1,073 buffers, 7,787 um2; 13 of them the ECO's, counted from its databases); the count matches the repair logs | `make eco1-own-checks` (hold area), run 17, 6050871 |
| Reset, four-state simulation | no control output unknown after reset | pass on the ECO's synthesized and final netlists | `make eco1-own-checks`, run 17, 6050871 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains, 11,132 registers (core chains 1,582 to 1,581, chain 7 at 62) | `make eco1-own-checks`, run 17, 6050871 |
| Nothing on TopMetal2 | no shape | 0 shapes in the GDS and the database | `make eco1-own-checks`, run 17, 6050871 |
| Utilization | 52% at the start | 61.55% final (cells and macros over the core) | `make eco1-own-checks`, run 17, 6050871 |
| Instances off the approved list | 0 | 0 in the ECO's final database | `make eco1-own-checks`, run 17, 6050871 |
| Outline | release 1.1's, frozen | 2,650.08 x 1,765.26 um die (4,678,080 um2), unchanged | sign-off (frozen), run 17, 6050871 |
| Standard cells | about 31,000 as placed in the specification's estimate | 68,490 after the patched synthesis, 86,558 in the ECO layout (1,500,583 um2), QUEUES = 8 | sign-off, run 17, 6050871 |
| Power, full load (typical corner) | no limit; idle power above is the target | 160.99 mW (release 1.1: 160.26 mW) | sign-off, run 17, 6050871 |

### Release 1.1

Run 12 is the release run of 1.1 (runs/12_release.rst): the frozen RTL (3e07914) with the flow of e059855. Sign-off figures and the project's own checks both name run 12. Run 17 gave the same sign-off and own-check figures.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Port throughput (`bench_port_gbps`) | at least 7.5 Gb/s | 7.521 Gb/s | bench `+test=workload`, run 12, e059855 |
| Last word in to first beat out, empty port (`bench_latency_cycles`) | at most 12 cycles | 11 cycles | bench `+test=latency`, run 12, e059855 |
| Freed cell to credit out (`bench_credit_cycles`) | at most 4 cycles | 3, counted from the read issue of the cell's last beat (the free); discarded cells 3 from the walker's free (`discard_free_credit_cycles`) | sign-off bench, run 12, e059855 |
| Setup, every corner | slack at least 0 | met; worst +0.137 ns (func, slow corner), shift +1.716 ns | sign-off, run 12, e059855 |
| Hold, every corner | slack at least 0 | met; worst +0.043 ns (fast corner, both modes, `g_port[0].u_port.bank_write_data[53]` into a RAM input) | sign-off, run 12, e059855 |
| Slew, load and fan-out | the library's limits, fan-out 8 | met at every corner in both modes | sign-off, run 12, e059855 |
| Clock pin slew | 150 ps at the typical corner | met; worst 68.9 ps | sign-off, run 12, e059855 |
| Core insertion delay | at most 3.0 ns (latest register clock arrival, slow corner) | 2.936 ns (latest at `g_link[0].u_ingress.in_vc[1]`); mean 2.701 ns | `make clock-tree`, run 12 |
| Core skew | at most 0.6 ns | 0.551 ns (late arrivals, slow corner); SRAM clock pins apart, 0.294 ns | `make clock-tree`, run 12 |
| Root gate enable slack | positive at the slow corner | 4.595 ns | `make clock-tree`, run 12 |
| DRC, LVS, antenna | clean | DRC clean (sign-off does not check density); LVS clean; antenna clean | sign-off, run 12, e059855 |
| Static IR drop | 3% per rail | VDD 0.12% (1.49 mV), VSS 0.15% (1.81 mV) | sign-off, run 12, e059855 |
| Testbench, coverage | every run passes; 90% lines and branches | 12 of 12 runs; lines 99.8%, branches 99.6% | sign-off, run 12, e059855 |
| Gate-level simulation | the bench on both netlists | 24 of 24 items pass | sign-off, run 12, e059855 |
| Mutants | 26 of 30 main, 14 of 20 control | 26 of 30 main, 19 of 20 control | sign-off, run 12, e059855 |
| Idle standard-cell power | at most 15% of full load | 3.68% (5.16 of 140.28 mW of standard-cell power) | `make idle-power`, run 12 |
| Hold buffers | under 8% of cell area | 0.517% (1,060 buffers, 7,693 um2); the count matches the repair logs | `make hold-area` (93447bf), run 12 |
| Reset, four-state simulation | no control output unknown after reset | pass on the synthesized and the final netlist | `make reset-xprop-synth reset-xprop-final`, run 12 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains, 11,078 registers | `make scan-shift`, run 12 |
| Nothing on TopMetal2 | no shape | 0 shapes in the GDS and the database | `make top-metal2`, run 12 |
| Utilization | 52% at the start | 52.0% at the start, 58.5% placed, 61.2% final (cells and macros over the core) | `make utilization`, run 12 |
| Instances off the approved list | 0 | 0 in the routed database (`flow/off_list.py`) | run 12 |
| Outline | 3:2, 52% starting utilization; die area at most 4,680,700 um2 (locked goal) | 2,650.08 x 1,765.26 um die (4,678,080 um2), aspect 1.501 | run 12, 3e07914 |
| Standard cells | about 31,000 as placed in the specification's estimate | 68,237 after synthesis, 80,756 placed, 85,375 routed (1,486,705 um2), QUEUES = 8 | run 12 |

## RTL freeze

The RTL is frozen at commit 3e07914. Synthesis of that commit with sign-off's Liberty gives 1,062,689 um2 of standard cells, and with the macros' 1,320,242 um2 at 52% utilization the 3:2 outline is a die of 2,650.08 x 1,765.26 um and a core of 2,629.92 x 1,742.58 um, from (10.08, 11.34) to (2,640.00, 1,753.92) um. The floorplan takes the outline from the synthesized area, so release 1.0, synthesized with the kit's Liberty (1,064,136 um2), was 1.44 um wider. doc/spec.rst, RTL freeze, gives the same. A later RTL change needs a reason from a report, a review or a failing test.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's cases, `signoff run signoff/bisque_agg.toml --only lock,design,bench,coverage` (coverage also runs the seven directed extra benches), the mutant check, the flow through global placement and scan stitching, and then, on that database, `signoff run --early`, the floorplan and scan check (`flow/check_floorplan.py`) and the flow's own failing-input checks. A clean-checkout run took 14.3 minutes at four threads on 7881492 (with a layout run beside it), against an aim of 20. Each flow stage is keyed to the content of the files it reads (`build/bisque_agg/keys`), so a checkout laid anew over an existing build folder redoes only stages whose inputs changed.

| Command | What it does |
|---|---|
| `make bench` | lock, design, the twelve testbench runs, and coverage with the directed runs, through `signoff` |
| `make mutants` | the mutant check through `signoff` |
| `make place` | synthesis, floorplan, pins, scan, power grid and placement, a database per stage under `build/bisque_agg/` |
| `make global_place` | the flow through global placement and scan stitching, as CI runs it |
| `make cts route finish` | clock tree, routing, the clock balance and hold repair on the routed database (`5_2_clock.odb`), fill and GDS |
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

OPEN_ITEMS_STATUS

Release 1.3, known and left as they are:

- The short-packet burst needs 16 free cells of each parity. A link's long packet keeps to cells of one parity, so a single packet of more than about 120 cells in the buffer, queued or being walked, can leave too few, and both links' following packets are then truncated (doc/design_review.rst, FX-6). No testbench run covers this case.
- A freed cell's credit waits behind the credits of a discard walk of its own stream, up to 17 cycles in the case of FX-7, since a stream's credits leave one per cycle. A DISCARD held at the command FIFO head when four walks are pending can overflow the port's staging FIFOs (FX-9).
- `scan_en` has a budget against each clock, so in shift its copy referenced to one clock reaches the other clock's registers under the 8.5 ns crossing bound rather than the rest of the period (FX-8). The layout meets that bound.
- A queue that receives its first packet in the cycle the scheduler's eligibility register is formed is left out for that cycle, so a refill pick can go to a queue with a lower deficit. The scheduler's bounds still hold. This was the same before the scheduler repair.
- The mutant check meets its bar at 26 of 30. The four main-draw survivors are two mutants that hold a clock-gate enable open, through the register gate's enable and a port's busy flag (power only; the idle-power script is the check that sees them) and two that take the reset off the AHB request address register and off the request synchronizer's second stage. Both are reloaded before any use: the address at every accept, and the synchronizer stage by the core clock, which runs through every reset of the specified length. The control survivor commits zeroed values in a window of a fabric reset where the specification allows the write to be lost.
- The queue-pipeline Murphi model follows the RTL's registered stages only at a small size (doc/models.rst gives the bounds). The room flag of the command FIFO at full size is not proven by the model.
- The clock tree stage balances the root gates' trees on the placement estimate, and `flow/clock_eco.tcl` measures the taps again on extracted wires after routing and adds balance buffers, then hold buffers in two further rounds, each on the wires of the round before. It only adds cells, since removing a buffer inside the incremental route stopped the global router (GRT-0703). The skew is mostly the spread inside the tree builder's port trees, which was not worked on (runs/11_planned_trunk.rst).
- The flow and sign-off both time standard cells with the flow platform's Liberty (0.1.3). The kit's 0.1.4 has the same tables but real input capacitance ranges, under which a design closed on 0.1.3 keeps about 45 ps less hold margin (runs/12_release.rst). The cell list still reads the kit's file for cell names and functions.
- The repair on the routed database (`make routed-repair`) remains outside the signed-off flow (runs/08).
- The hold-area count relies on the resizer's habit of restarting its logged count when it undoes an insertion; a buffer added and removed in one session would not be told apart.
- No chip-level route has been tried against the LEF abstract.
- The locked planned size (`cells = 62000`) is twice the specification's estimate of 31,000 cells. The synthesized design is within it.
- The ORFS platform's RC rules and Liberty are read at run time from `$FLOW_HOME`, and the kit's extraction rules from `$PDK_ROOT`; nothing of the kit or the flow is copied.
