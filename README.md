# Bisque-AGG

Bisque-AGG is the camera link aggregation hub of a four-link automotive camera deserializer. It takes packets from four camera links on the west edge, checks their CRC-16, stores them in the packet buffers of two output ports and sends them east to two CSI-2 transmitters as 64-bit valid/ready streams. Each port keeps one linked-list queue per stream in four 512x32 payload macros and one 256x16 link RAM, and serves its queues by deficit weighted round robin. Every freed cell returns a credit to its link. Configuration and counters sit behind an AHB-Lite slave on the fabric clock. The design is one flat level, `bisque_agg`, on IHP SG13G2 at 117.5 MHz.

![Routed design, run 7](runs/07_final.png)

The design is **not signed off**. The full flow runs from the RTL to a routed, filled GDS, and one full `signoff run` on that layout has completed in both modes (run 7). Its verdict is SIGNOFF FAIL, with 25 checks passed (DRC and LVS among them) and five failed: setup misses by 1.47 ns at the slow corner on 108 endpoints of the write side's data select, about a hundred long nets break the slew and load limits, six clock pins break the typical corner's clock slew limit, one net breaks an antenna ratio. The fifth, crossings, failed on two names in the configuration that the frozen csr no longer crosses; with the entries narrowed, a crossings run passes. Every other miss stands in `signoff/pending` with its figure. The RTL is frozen (see RTL freeze).

## Targets and results

Run 7 is the layout of the frozen RTL (3e07914) made with the flow of 4a9bd3c; its sign-off run is described in runs/07_first_full_pass.rst.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Port throughput (`bench_port_gbps`) | at least 7.5 Gb/s | 7.521 Gb/s | bench `+test=workload`, run 7, 3e07914 |
| Last word in to first beat out, empty port (`bench_latency_cycles`) | at most 12 cycles | 11 cycles | bench `+test=latency`, run 7, 3e07914 |
| Freed cell to credit out (`bench_credit_cycles`) | at most 4 cycles | -1, measured from the port transfer of the cell's last beat (definition in doc/spec.rst, Targets) | bench `+test=latency`, run 7, 3e07914 |
| Setup, slow corner | slack at least 0 | func -1.470 ns (108 endpoints, TNS -28.35 ns); shift met | sign-off, run 7 |
| Hold, every corner | slack at least 0 | -0.001 ns at the fast corner on one scan input, both modes; slow and typical met | sign-off, run 7 |
| Slew and load | the library's limits | 100 pins over the slew limit (up to 4.16 ns), 98 over the load limit (up to 455 fF) at the slow corner | sign-off, run 7 |
| Clock pin slew | 150 ps at the typical corner | 252.6 ps on 6 of 11,078 clock pins | sign-off, run 7 |
| Core skew / insertion delay | 0.6 ns / 3.0 ns | 0.594 ns / 2.503 ns (sign-off's figures `clock_skew_ns` and `clock_latency_ns`, slow corner); port registers within 0.290 ns of the mean arrival | sign-off goals, run 7 |
| DRC, LVS, antenna | clean | DRC clean (density not checked by sign-off); LVS clean; one net at an antenna ratio of 236.7 (limit 200) | sign-off, run 7 |
| Static IR drop | 3% per rail | 0.14% (1.66 mV) | sign-off, run 7 |
| Testbench, coverage | every run passes; 90% lines and branches | 12 of 12 runs; lines 99.8%, branches 99.6% | sign-off, run 7 |
| Gate-level simulation | the bench on both netlists | 24 of 24 items pass | sign-off, run 7 |
| Mutants | 26 of 30 main, 14 of 20 control | 26 of 30 main, 19 of 20 control | sign-off, run 7, 2887008 |
| Idle standard-cell power | at most 15% of full load | 3.04% (4.36 of 143.16 mW) | `scripts/idle_power.py` on the sign-off power runs of the two windows, run 7 |
| Hold buffers | under 8% of cell area | 1.5% (3,078 buffers, 22,339 um2); the script fails on its own cross-check, since the repair logs name 3,028 | `make hold-area`, run 7 |
| Reset, four-state simulation | no control output unknown after reset | pass on the final netlist | `make reset-xprop-final`, run 7 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains, 11,078 registers | `make scan-shift`, run 7 |
| Nothing on TopMetal2 | no shape | 0 shapes in the GDS and the database | `make top-metal2`, run 7 |
| Instances off the approved list | 0 | 0 in the routed database (`flow/off_list.py`) | run 7 |
| Outline | 3:2, 52% starting utilization | 2,651.52 x 1,765.26 um die, aspect 1.502, 52.0% (frozen) | run 7, 3e07914 |
| Standard cells | about 31,000 as placed (estimate) | 87,887 routed (1,496,025 um2), QUEUES = 8 | run 7 |

## RTL freeze

The RTL is frozen at commit 3e07914. Synthesis of that commit gives 1,064,136 um2 of standard cells, and with the macros' 1,320,242 um2 at 52% utilization the 3:2 outline is a die of 2,651.52 x 1,765.26 um and a core of 2,631.36 x 1,742.58 um, from (10.08, 11.34) to (2,641.44, 1,753.92) um. doc/spec.rst, RTL freeze, gives the same. A later RTL change needs a reason from a report, a review or a failing test.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's cases, `signoff run signoff/bisque_agg.toml --only lock,design,bench,coverage`, the mutant check, the flow through detailed placement, `signoff run --early` on the placed database and the flow's own failing-input checks. A clean-checkout run of `.ci/run` on e8d3423 took 29 minutes at four threads, against an aim of 20.

| Command | What it does |
|---|---|
| `make bench` | lock, design, the twelve testbench runs and coverage through `signoff` |
| `make mutants` | the mutant check through `signoff` |
| `make place` | synthesis, floorplan, pins, scan, power grid and placement, a database per stage under `build/bisque_agg/` |
| `make cts route finish views` | clock tree, routing, fill, GDS and the hand-off views |
| `make eco` | repair on the routed database, written beside the final database (not part of the signed-off flow; runs/07) |
| `make signoff` | the whole flow, `signoff run` on every check, and the project's own checks (`make own-checks`) |
| `make model` | the two Murphi models and their fault runs (needs the Debian package `rumur`; not part of CI) |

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
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, design review, integration notes, models |
| `runs/` | the run table and a record of each run that decided something |

## Open items

Every check that failed in run 7 stands in `signoff/pending` with its figure. In short:

- Setup misses by 1.47 ns on the write side's data select into the bank data registers (`carries_data` to `bank_write_data`). Placement and global route had met it; detailed routing lengthened the select's fan-out nets.
- About a hundred long nets break the slew and load limits after detailed routing, and six clock pins behind one leaf buffer break the clock slew limit at the typical corner.
- One net breaks the antenna ratio (236.7 against 200).
- The clock tree meets its goals only narrowly (skew 0.594 ns against 0.6). The tree builder balances every gated tree to the largest, with delay buffers ahead of the smaller root gates, and the registers' latency in the flow's own report reaches 3.47 ns.
- The repair on the routed database (`make eco`) made setup worse on its first run and is left out of the final database (runs/07).
- The mutant check meets its bar at 26 of 30. The four main-draw survivors are two mutants that hold a clock-gate enable open (power only, and the bench may not look inside the design) and two that take the reset off a request address register and off a synchronizer stage, both of which are reloaded before any use. The idle-power script is the check that sees held-open gates.
- The hold-area script fails its own cross-check: the repair logs name 3,028 hold buffers and the database holds 3,078. The area itself is 1.5%.
- The locked planned size (`cells = 62000`) is twice the sheet's estimate of 31,000 cells. The synthesized design is within it at QUEUES = 8.
- The Murphi models do not follow the registered write side, the command FIFO's registered head and the egress capture registers (doc/models.rst).
- The ORFS platform's RC settings are read at run time from `$FLOW_HOME`; nothing of the kit or the flow is copied.
