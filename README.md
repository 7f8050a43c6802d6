# Barbtail-DPA

Barbtail-DPA is a fronthaul delay and phase alignment analyzer for an O-RAN
test instrument ASIC. It takes eCPRI IQ traffic from four 25GBASE-R lanes,
keeps a 256-subcarrier comb of each stream and symbol, and for every stream
measures the delay (to 1/256 of a sample) and the phase of its correlation peak
against a chosen reference stream, tracking the phase across symbols. The
capture engine's 512-bit trace bus passes through the block in two pipeline
stages. The block is one flat level, `barbtail_dpa`, in ASAP7 at 1.0 GHz, with
12 streams (`NUM_STREAMS`), 22 SRAM macros, six clock domains and scan.

![Routed layout, run m3i-eco](runs/m3i_eco_routed.png)

The picture is the routed block of the current design (run `m3i-eco`, cells
coloured by unit, grey where synthesis left a cell without its unit's name).
The trace bus crosses north to south in the middle third on M4 to M7, and
the macro columns stand at the west and east edges.

## Status

**The current RTL (commit 14ec25f) is laid out (run m3j) but not signed
off.** Commits 7535812 and 14ec25f mend a fault of the time-out's
resynchronisation: a section judged late in the last three cycles before a
time-out without a slot was left out of the tag that E moves past, so E could
move to a symbol whose section had just been dropped (runs/fault_mends.rst,
section A late section just before a time-out). Run m3j took that RTL
from synthesis through the flow and ECO stage of run m3i-eco, unchanged,
with `make flow-eco-final` at commit 14ec25f, the first run of the ECO stage
end to end (runs/m3j.rst). It routed clean, and after the ECO the flow's own
extraction reads +7.1 ps of setup at SS, +2.2 ps of hold at FF and no slew
pin over the limit. The sign-off command's run on its database
(`signoff run --record`, with an empty pending list) had not finished when
this README was written, so nothing of run m3j is signed off. The classes
that had ended all passed: lock, size, placement, structure, design, grid,
equiv, crossings, bench, lvs, coverage, parasitics, electrical, slack,
corners, macros and rtl. Its timing reports give +7.1 ps of setup at SS
and +2.2 ps of hold at FF in both modes, and a worst slew at SS of 318.3 ps
against 320 ps. DRC, IR drop, power, routing, mutants, the gate-level
simulation, the constraint checks and the record had not ended. Every own check of `make -k checks CHECK_VARIANT=eco`
passed on the same database (core clock 332.5 ps of insertion and 64.3 ps of
skew at SS, Gray buses at most 176.0 ps and 74.7 ps of spread at SS, port to
core register 10.35 ns, shift simulation through all 16 chains), and `make
handoff` was still writing the views.

The last finished layout is run m3i-eco (runs/m3i_eco.rst): the RTL of
commit 7d2d12d from synthesis (run m3i, runs/m3i.rst) and the ECO stage of
commit 9f59369, which swaps cells between threshold-voltage flavours, gives a
stronger driver to each net still near the slew limit and routes only those
nets again. `signoff run --release` on it at commit 10966bb gave **SIGNOFF
PASS** with 29 classes passed and an empty pending list, and every own check
of `make checks CHECK_VARIANT=eco` and every read-back of `make handoff`
passed. That database holds the fault above. The figures below are those of
run m3i-eco. No release has been cut from it. Release 1.0 (commit c0f298d)
is the last release and is not signed off.

The ECO database of run m3i-eco was made outside make from run m3i's swapped
database with the committed scripts, in two sessions and then the flow's
final report (runs/m3i_eco.rst). `make flow-eco` runs the same sessions in
one go. Run m3j is its first run end to end.

RTL freeze holds with the RTL of commit 473db51. A later RTL change needs a
reason from a report, a review or a failing test, and each fault mended
since has a top-level test that fails on the RTL before its mend
(runs/fault_mends.rst). The ECO stage is part of the flow (`make flow-eco`),
and no script or patch of an earlier ECO or metal change is kept outside the
build.

Continuous integration (`.ci/run` on a clean clone with an empty HOME) of
commit 4740b41 passed with 6 passed and 0 failed in 3,655 s, at low priority
beside run m3j's detailed routing and ECO stage (2,067 s at commit 10966bb
before the new test). Later commits change only documents and run records.

Known weaknesses:

- The core clock meets its 350 ps insertion cap at SS by 7.8 ps only
  (342.2 ps, counted after the port's driving cell; 359.2 ps with that cell
  counted). Runs m3g to m3i moved it by up to 15 ps between placements.
- The ECO's routing needed a second session: the router's incremental mode
  left 16 violations between new and old wires, and a round over those 13
  nets cleared them. Its memory peaks at about 47.5 GB, as does detailed
  routing, on a 47 GB machine with swap.
- The bench runs took 136 s together in the sign-off command's run at
  commit 14ec25f, on a machine loaded by detailed routing, against the 40 s
  that the command asks for (a note, not a failure). The run that holds
  `late_before_timeout` takes 55 s of it.
- The mend of commit 14ec25f predicts whether a late subcarrier ahead of
  the router's queue will be counted from registers alone. That rests on two
  properties that a probe of the bench saw hold but that no check covers
  (runs/fault_mends.rst), and the test aims no late commit at the last cycles
  before a time-out.
- The fault tests have the limits listed in runs/fault_mends.rst. For
  example, the build has 12 streams, so no test reaches stream 14, and
  `frame_ends_in_tag` uses one lane and one stream.
- Mutants 3 and 100 survive with no test at the ports, and 23, 27 and 103
  are argued not visible there (runs/review_bench_faults.rst).
- Macro timing and power rest on typical-only models and are estimates.
- The DRC deck judges no marker of the kinds that stock blocks also show
  (93,382 on run m3i-eco).
- There is no timed capture mode (`test_mode` 1 with `scan_en` 0).

## Targets against results

Figures are those of run m3i-eco at commit 10966bb (the sign-off command's
run and `make checks CHECK_VARIANT=eco`, both on the ECO database), whose RTL
is that of commit 7d2d12d, before the mend of the time-out, unless a row
names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | met, +20.2 ps at SS (+207.7 ps at TT, +284.5 ps at FF) | sign-off |
| Lane and trace clocks, setup at SS | 2.5597 ns, 2.0 ns | met: setup passes for every clock at every corner in both modes, the worst path of the block being the core clock's | sign-off |
| Hold at SS and FF | no violation | met in both modes at every corner (+2.25 ps at FF, +17.35 ps at SS, +8.06 ps at TT) | sign-off |
| Stream-symbol throughput | at most 264 core cycles | 264 | sign-off (bench, goal) |
| Symbol with every stream analysed | under 4,300 core cycles | 3,168 (12 streams) | sign-off (bench, goal) |
| Lane port to core register | 2 lane plus 6 core cycles (11.12 ns at the fastest lane clock) | 10.35 ns worst over 20 clock phases at both lane clock extremes, with the caps for lane insertion, Gray pointer delay and core skew added to the simulated 9.12 ns | `make check-latency` |
| One symbol of lane skew absorbed | no section lost | met: `review_skew` and `spill_full_bank` pass with the spill memory | sign-off (bench) |
| Cells | planned size 143,282 (synthesis of the frozen RTL), ceiling 286,000 | 144,355 synthesized, 154,403 in the ECO database | `make check-utilization` |
| Starting utilization, outline | 52%, 3:2, die at most 68,000 um2 | 52.26% starting, 54.67% final; core 308.83 x 205.74 um, die 67,809 um2, pinned in the flow configuration | `make check-utilization`, floorplan check, sign-off goal |
| SLVT share | at most 25% | 9.5% of cells (14,686 of 154,403) | `make check-vt` |
| Gray pointers | 800 ps, 150 ps spread | at most 147.7 ps and 48.9 ps spread at SS, 71.1 ps and 20.5 ps at FF (routed parasitics, one extraction) | `make check-gray`, `make handoff` |
| Clock insertion and skew | 350 ps, 80 ps | met: core clock 342.2 ps and 62.6 ps at SS, 264.5 ps and 49.8 ps at FF; trace 315.2 ps and 44.1 ps, lanes at most 124.8 ps and 23.2 ps; counted from the clock port, after the driving cell that the constraints put on it | `make check-clocks` |
| Scan chains | 16, longest about 2,100 flops | 16 stitched, longest 2,080 flops, shift simulation passes through all 16 chains of the final netlist (2,336 shift cycles) | `make check-scan`, `make check-floorplan` |
| No control output unknown after reset | four-state simulation | passes | `make check-reset-x` |
| Static IR drop | 2% per rail | 1.29% on VDD (9.0 mV), 0.96% on VSS | sign-off |
| DRC, LVS, antennas | clean | DRC deck (258 rules) 0 violations, stock-block markers not judged; LVS (metal and vias traced to the cells' pins; the kit has no LVS deck) and the router check (0 violations) pass; antennas not judged (N/A: "the kit has no antenna rules") | sign-off |
| Slew, capacitance | Liberty's limits | met at every corner in both modes (worst at SS 314.7 ps against 320 ps, on a port's input buffer); capacitance met; clock slew at TT at most 42.0 (0 of 25,578 pins over 60 ps) ps | sign-off |
| Testbench mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%); survivors 3 and 100 have no port-visible test, 23, 27 and 103 are argued not visible (runs/review_bench_faults.rst) | sign-off |
| Coverage | 90% lines and branches | 99.67% lines, 98.90% branches | sign-off |
| Power at the workload | no target, recorded | 160.2 mW at TT, 113.1 mW of it macros (an estimate) | sign-off |

## Test command

```
bash .ci/run
```

It runs the unit testbenches, the test of the ECO's swap check
(`tests/checks/eco_swap_shapes.tcl`, which must tell a threshold-voltage
swap from a change of drive strength or function), `signoff run --only
lock,design,bench,mutants,coverage`, and, beside them, the flow through
global placement (with the scan chains stitched), `signoff run --early` on
the globally placed database and the floorplan and scan check. It ends with a
line `N passed, N failed`. The CI time on a clean clone is given under Status.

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
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-final` | flow stages, each from the previous database; `flow-route` repairs clock leaf nets, slew, setup and hold (both modes) with the global routes' parasitics before detailed routing; `flow-final` ends with fill, GDS and the final report |
| `make flow-eco` | ECO on the routed database, as the flow variant `eco`: cells on failing setup paths take a faster threshold-voltage flavour and cells on failing hold paths a slower one, each where the other check leaves room; a swap keeps every wire, and the swap session fails on any change that is not a swap in place; the driver of each net still over 310 ps of slew at SS is then resized and only its nets are routed again, with up to three more rounds for the nets of any violation that the router leaves; `make flow-eco-final` redoes it only when its inputs change |
| `make handoff` | hand-off views in `build/handoff` from the ECO database (`HANDOFF_VARIANT=base` for the flow's): GDS, netlist, SPEF and a Liberty model for SS and FF, SDC of both modes written for the block's ports, LEF, the Gray-bus report and the pin table, each view read back once; `make handoff-bad` shows each read-back failing on a spoiled copy |
| `make checks` | the project's own checks: `check-reset-x`, `check-gray`, `check-utilization`, `check-vt`, `check-clocks`, `check-scan` on the final database, `check-floorplan` on the detailed placement and `check-latency` on the RTL, each with a failing twin `check-*-bad` |
| `make signoff` | the flow to GDS, the ECO stage, `signoff run` (options in `SIGNOFF_FLAGS`, for a release `--release`; the command takes `--record` only in a run of its own, `signoff run signoff/barbtail_dpa.toml --record`, made first) with every check on the ECO's database (the configuration's default variant), then `make checks CHECK_VARIANT=eco`; stages whose inputs are unchanged in content are not redone (`scripts/stamps.py`) |
| `make ci-flow` | placement, early sign-off and floorplan check |
| `make ci` | everything that continuous integration runs |
