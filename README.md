# Barbtail-DPA

Barbtail-DPA is a fronthaul delay and phase alignment analyzer for an O-RAN
test instrument ASIC. It takes eCPRI IQ traffic from four 25GBASE-R lanes,
keeps a 256-subcarrier comb of each stream and symbol, and for every stream
measures the delay (to 1/256 of a sample) and the phase of its correlation peak
against a chosen reference stream, tracking the phase across symbols. The
capture engine's 512-bit trace bus passes through the block in two pipeline
stages. The block is one flat level, `barbtail_dpa`, in ASAP7 at 1.0 GHz, with
12 streams (`NUM_STREAMS`), 20 SRAM macros, six clock domains and scan.

![Placed layout of commit a318a84](runs/place_a318a84.png)

The picture is the placed design of commit a318a84 (run `place_a318a84`):
lane logic blue, stream buffering and scheduling green, transform red-orange,
peak search purple, tracker red, command and registers light blue, trace
pipeline yellow, unnamed combinational cells grey and macros hatched.

**Status: not signed off.** The design is placed at the real clocks. Clock
trees, routing, scan stitching and the full sign-off run come next, and RTL
freeze has not been declared. Flow figures below come from commit a318a84,
whose RTL the later commits change only in the phase tracker's errored
records; testbench figures come from commit 2a85f28.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | +60.9 ps worst slack, placed, ideal clocks | `place_a318a84` |
| Lane clocks, setup at SS | 2.5597 ns | +483.9 ps, placed | `place_a318a84` |
| Trace clock, setup at SS | 2.0 ns | +582.1 ps, placed | `place_a318a84` |
| Hold at SS and FF | no violation | -58.3 ps at FF before the clock tree (repaired after the tree) | `place_a318a84` |
| Stream-symbol throughput | at most 264 core cycles | 264 | testbench `workload` |
| Symbol with every stream analysed | under 4,300 core cycles | 3,168 (12 streams) | testbench `workload` |
| Lane port to core register | at most 11.12 ns | 9.10 ns in the lane-path unit testbench; the top-level figure is open (see below) | `make unit` |
| Instances | about 52,000 | 117,796 synthesized (97,275 without buffers and ties), open | `place_a318a84` |
| Starting utilization, outline | 52%, 3:2 | 52.1%, core 287.17 x 191.43 um | `place_a318a84` |
| SLVT share | at most 25% | 7.9% of placed cells | `place_a318a84` |
| Gray pointers | 800 ps, 150 ps spread | not measured (needs routed parasitics) | |
| Clock insertion and skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| Static IR drop | 2% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |
| Testbench mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 17 of 20 (85%) | `make mutants` on 2a85f28 |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches | `make coverage` on 8790e96 |

Open items stand in `signoff/pending` with their figures (the sign-off command takes one pending list, so failing testbench runs are listed there too).
The lane-latency goal is open against the sign-off command itself: the bound
names the core read-data register, and the sign-off testbench may not look
inside the design, so the lane-path unit testbench stands in. The instance
count is open because the block synthesizes to more than twice the planned
size even at 12 streams (see the plan, section Sizing).

## Test command

```
bash .ci/run
```

It runs the unit testbenches, `signoff run --only lock,design,bench,mutants`,
and, beside them, the flow through detailed placement, `signoff run --early`
on the placed database and the floorplan check. It ends with a line
`N passed, N failed`. It takes about 22 minutes on 15 cores, most of it the
flow (synthesis 4 minutes, global placement 6, detailed placement 3, early
sign-off 2), above the 20 minutes aimed at.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with `read_slang`), Verilator, Icarus Verilog, Python 3 and KLayout's
Python module (`$PYTHON_EXE`) for the layout picture. Everything uses the
ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `barbtail_dpa.sv` is the top |
| `macros/` | behavioural models of the four kit macros |
| `model/` | reference model and the generator of the testbench vectors |
| `tb/` | top-level self-checking testbench |
| `tests/unit/` | unit testbenches of the RTL owners, `make unit` |
| `tests/cases/` | generated testbench vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and Tcl hooks, `flow/flow.mk` |
| `signoff/` | sign-off configuration, the specification's limits, pending list |
| `scripts/` | continuous integration, floorplan check, layout picture |
| `doc/` | plan (the specification), interface, design review, integration notes |
| `runs/` | run table, records of decisive runs, pictures |

## Make targets

| Target | What it does |
|---|---|
| `make unit` | unit testbenches |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make cases`, `make model` | regenerate the testbench vectors, or check that they are current |
| `make flow-synth`, `flow-floorplan`, `flow-place` | flow stages, each from the previous database |
| `make ci-flow` | placement, early sign-off and floorplan check |
| `make ci` | everything that continuous integration runs |
