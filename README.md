# Barbtail-DPA

Barbtail-DPA is a fronthaul delay and phase alignment analyzer for an O-RAN
test instrument ASIC. It takes eCPRI IQ traffic from four 25GBASE-R lanes,
keeps a 256-subcarrier comb of each stream and symbol, and for every stream
measures the delay (to 1/256 of a sample) and the phase of its correlation peak
against a chosen reference stream, tracking the phase across symbols. The
capture engine's 512-bit trace bus passes through the block in two pipeline
stages. The block is one flat level, `barbtail_dpa`, in ASAP7 at 1.0 GHz, with
12 streams (`NUM_STREAMS`), 20 SRAM macros, six clock domains and scan.

![Placed layout with clock trees, run m2a](runs/m2a_cts.png)

The picture is the placed design with its clock trees and hold repair, from
run `m2a` on commit 3f2a379: lane logic blue, stream buffering and scheduling
green, transform red-orange, peak search purple, tracker red, command and
registers light blue, trace pipeline yellow, unnamed combinational cells grey
and macros hatched.

**Status: not signed off.** The first pass to GDS (run `m2a`, commit
3f2a379) has scan chains, clock trees and a clean global route. Its detailed
routing was stopped in the second iteration (55,050 router violations after
the first, mostly on M2, and about 45 minutes an iteration), so there is no
GDS and no full sign-off run yet. RTL freeze has not been declared, because the spill memory
of design review row 20 is still to be integrated. Flow figures below come
from run `m2a`; testbench figures come from commit d5b36b1.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | +12.4 ps after the tree and hold repair (placement parasitics) | `m2a` |
| Lane and trace clocks, setup at SS | 2.5597 ns, 2.0 ns | met after the tree (lane paths at most 941 ps of 2,560, trace 406 of 2,000) | `m2a` |
| Hold at SS and FF | no violation | -12.3 ps after the tree and repair, open | `m2a` |
| Stream-symbol throughput | at most 264 core cycles | 264 | testbench `workload` on d5b36b1 |
| Symbol with every stream analysed | under 4,300 core cycles | 3,168 (12 streams) | testbench `workload` on d5b36b1 |
| Lane port to core register | at most 11.12 ns | 9.10 ns in the lane-path unit testbench; the top-level figure is open (see below) | `make unit` on 9765d0b |
| One symbol of lane skew absorbed | no section lost | open: `review_skew` loses 12 records (design review row 20) | testbench on d5b36b1 |
| Instances | about 52,000 | 118,576 synthesized, 130,682 after the tree, open | `m2a` |
| Starting utilization, outline | 52%, 3:2 | 52.09%, core 287.50 x 191.43 um (55.27% after the tree) | `m2a`, `make check-utilization` |
| SLVT share | at most 25% | 10.4% of cells after the tree | `m2a`, `make check-vt` |
| Gray pointers | 800 ps, 150 ps spread | at most 136.5 ps and 35.4 ps at SS, 67 ps at FF (placement parasitics, not routed) | `m2a`, `make check-gray` |
| Clock insertion and skew | 350 ps, 80 ps | lanes met; core 448 ps and 108 ps at SS, trace skew 120 ps at SS (placement parasitics), open | `m2a`, `make check-clocks` |
| Scan chains | 16, about 1,100 flops at most | 16 stitched and flushed; core chains 1,867 to 1,891 flops | `m2a`, floorplan check, `make check-scan` |
| No control output unknown after reset | four-state simulation | passes | `make check-reset-x` on 9765d0b |
| Static IR drop | 2% per rail | not measured (no routed database) | |
| DRC, LVS, antennas | clean | not run (detailed routing unfinished) | |
| Testbench mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 with `review_skew` left out; the check itself is open while that run fails | d5b36b1 |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches with `review_skew` left out; open like mutants | d5b36b1 |

Open items stand in `signoff/pending` with their figures (the sign-off command takes one pending list, so failing testbench runs are listed there too).
The lane-latency goal is open against the sign-off command itself: the bound
names the core read-data register, and the sign-off testbench may not look
inside the design, so the lane-path unit testbench stands in (tried again on
commit 83be522 with `--only bench,goals`: unchanged). The instance
count is open because the block synthesizes to more than twice the planned
size even at 12 streams (see the plan, section Sizing).

## Test command

```
bash .ci/run
```

It runs the unit testbenches, `signoff run --only lock,design,bench,mutants`,
and, beside them, the flow through detailed placement (with the scan chains
stitched), `signoff run --early` on the placed database and the floorplan and
scan check. It ends with a line `N passed, N failed`. On a clean clone of
commit 83be522 with an empty HOME it gave 5 passed, 0 failed in 23 minutes on
15 cores, most of it the flow through placement (20 minutes), above the 20
minutes aimed at. The bench and mutant checks end OPEN, not PASS, because
`review_skew` fails and is listed.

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
| `tests/cases/` | generated testbench vectors, faulty inputs for the checks |
| `tests/checks/` | testbenches of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and Tcl hooks, `flow/flow.mk` |
| `signoff/` | sign-off configuration, the specification's limits, pending list |
| `scripts/` | continuous integration, floorplan and scan check, own sign-off checks, layout picture |
| `doc/` | plan (the specification), interface, design review, integration notes |
| `runs/` | run table, records of decisive runs, pictures |

## Make targets

| Target | What it does |
|---|---|
| `make unit` | unit testbenches |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make cases`, `make model` | regenerate the testbench vectors, or check that they are current |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-final` | flow stages, each from the previous database; `flow-final` ends with fill, GDS and the final report |
| `make checks` | the project's own checks on the final database: `check-reset-x`, `check-gray`, `check-utilization`, `check-vt`, `check-clocks`, `check-scan`, each with a failing twin `check-*-bad` |
| `make signoff` | the flow to GDS, `signoff run` with every check, then `make checks` |
| `make ci-flow` | placement, early sign-off and floorplan check |
| `make ci` | everything that continuous integration runs |
