# Bisque-AGG

Bisque-AGG is the camera link aggregation hub of a four-link automotive camera deserializer. It takes packets from four camera links on the west edge, checks their CRC-16, stores them in the packet buffers of two output ports and sends them east to two CSI-2 transmitters as 64-bit valid/ready streams. Each port keeps one linked-list queue per stream in four 512x32 payload macros and one 256x16 link RAM, and serves its queues by deficit weighted round robin. Every freed cell returns a credit to its link. Configuration and counters sit behind an AHB-Lite slave on the fabric clock. The design is one flat level, `bisque_agg`, on IHP SG13G2 at 117.5 MHz.

![Routed design, run 20 (release 1.3)](runs/20_final.png)

**Release 1.3** is what `make` builds: the RTL of release 1.2 (a virtual-channel remap per stream, MAP bits [14:12], ID 0xB15CA602) with repairs of the discard walk, the AHB bridge across resets and the scheduler's refill, and `scan_en` timed in shift mode, laid out in one new run of the flow in release 1.1's outline (doc/spec.rst, Releases). Its layout is that of run 20, which continued run 18's routed database with the clock stage of f1f1aef, and its sign-off ran at 656214f (runs/18_release13.rst). @@VERDICT@@

Release 1.2 was ECO 1 on release 1.1's database (run 17, commit 6050871, SIGNOFF PASS); its patch and scripts build at 3f36d75. Release 1.1 is the layout of run 12 (commit e059855, SIGNOFF PASS), and release 1.0 that of run 9 (commit 1bb27f2); each builds from its own commit.

## Targets and results

Every figure below names run 20 (layout of f1f1aef, sign-off and own checks at 656214f) unless it says otherwise.

| Target | Limit | Result | Check |
|---|---|---|---|
@@TABLE@@

## Outline

The RTL was frozen at commit 3e07914 for release 1.1. Synthesis of that commit with sign-off's Liberty gives 1,062,689 um2 of standard cells, and with the macros' 1,320,242 um2 at 52% utilization the 3:2 outline is a die of 2,650.08 x 1,765.26 um and a core of 2,629.92 x 1,742.58 um, from (10.08, 11.34) to (2,640.00, 1,753.92) um. Later RTL keeps that outline (`flow/settings.py`): release 1.3 synthesizes to 1,091,910 um2, which is 52.6% starting utilization. A later RTL change needs a reason from a report, a review or a failing test.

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
