# Barbtail-DPA

Barbtail-DPA is a fronthaul delay and phase alignment analyzer for an O-RAN
test instrument ASIC. It takes eCPRI IQ traffic from four 25GBASE-R lanes,
keeps a 256-subcarrier comb of each stream and symbol, and for every stream
measures the delay (to 1/256 of a sample) and the phase of its correlation peak
against a chosen reference stream, tracking the phase across symbols. The
capture engine's 512-bit trace bus passes through the block in two pipeline
stages. The block is one flat level, `barbtail_dpa`, in ASAP7 at 1.0 GHz, with
12 streams (`NUM_STREAMS`), 22 SRAM macros, six clock domains and scan.

![Routed layout, run m3h](runs/m3h_routed.png)

The picture is the routed block of the mended design (cells coloured by unit,
grey where synthesis left a cell without its unit's name;
run `m3h`'s ECO database, whose ECO only swapped cells between flavours of
the same shape; release 1.0 is `runs/m3d_routed.png`):
the trace bus crosses north to south in the middle third on M4 to M7, and the
macro columns stand at the west and east edges.

**Status: release 1.0 is cut on commit c0f298d and is not signed off.** RTL
freeze is declared with the RTL of commit 473db51 (the spill memory of design
review rows 20 to 22). Later RTL changes need a reason from a report, a review
or a failing test.

**Since release 1.0, five RTL faults seen at the ports are mended, and the
RTL of the release is no longer the current design.** Commits 2c59d5c to
1a0a897 mend a disable during a slot (the slot reported the other half's
data, or tag 0), the command and result ports in reset (a word could move as
the reset began, or with the clock stopped), frames whose last word is word 2
(never counted) and an errored first record (it carried tracker values made
from its own result). Commit 1f79eec mends a disable followed by a quick
re-enable during a slot: the disable freed the half that the slot was still
reading, so the next frames of that half were written into it and the
record came out good with another symbol's data. The halves that the slot in
progress reads now stay held until it ends (interface specification, section
Registers). Each fault has a top-level test that failed on the RTL before
its mend and passes after it (`disable_in_slot`, `reset_ports`,
`short_frames`, `errored_first_record`, `reenable_in_slot`;
runs/fault_mends.rst).

The current design was taken through the whole flow as run m3h
(runs/m3h.rst), `make signoff CORES=8 FLOW_CORES=10` in a fresh clone of
1f79eec through the ECO stage; the clone was then moved on to c15c913 (the
new test and an empty pending list; no flow input changed). Synthesis gives 144,353 cells, the global route has no
overflow, the detailed route is clean after six iterations (1 h 18 min on
ten threads, peak 47.8 GB), and the ECO stage swapped 21 cells (setup
+8.4 ps at SS and hold +2.2 ps at FF on the flow's extraction).
`signoff run` on the ECO's database at c15c913 gave **SIGNOFF PASS**: 29
classes passed, and frozen, antenna, rebuilt, levels and faults have nothing
to judge. Slack passes 48 of 48 items in both modes at SS, TT and FF (setup
+8.4 ps at SS, hold +2.2 ps at FF), clock slew at TT is at most 50.9 ps
(run m3g missed it at 61.5 ps), static IR drop 1.00%, DRC, LVS and the router
check pass, mutants 27 of 30 and 18 of 20, coverage 99.67% of lines and
98.90% of branches. Every own check (`make checks CHECK_VARIANT=eco`) passes
on the same database, the core clock at SS with 346.4 ps of insertion and
58.1 ps of skew. **The current design (commit c15c913) is signed off.**
Release 1.0 is not; no new release has been cut. Figures in the table below
name their run; those without m3h or m3g are of release 1.0 or earlier runs.

Run m3g (runs/m3g.rst) took the first four mends through the same flow and
gave SIGNOFF FAIL on clock slew at TT alone (61.5 ps on 9 of 25,554 pins).
Its flow needed two changes that the current flow keeps: the scan stitching
follows a synchroniser through buffers (f811efb), and global routing takes
the tree builder's per-net wire rules off the clock nets first, after
GRT-0228 (395786f). The flow scripts and ECO stage are the current ones; no
script of an earlier ECO is left outside the build.

Release 1.0 is run m3d's routed database (the flow of commit df7d5a6,
runs/m3d.rst) with the ECO stage of commit c3da1a3, which swapped 35 cells
between threshold-voltage flavours and kept every wire. On commit c0f298d,
`make signoff SIGNOFF_FLAGS=--release` ran from a fresh clone whose build
folder held the stages up to the ECO (unchanged in content, so not redone),
then `make handoff` (runs/rel1.rst). The sign-off command gave
**SIGNOFF FAIL**, 27 classes passed; under the release bars the two open items
(slack and clocks, one item each) fail. Setup passes everywhere (+23.7 ps at
SS), hold passes in the functional mode at every corner (+2.1 ps at FF), slew
and capacitance pass, the router check, the DRC deck (0 markers in its sample
of 141 windows), LVS and the static IR drop (0.96%) pass, and the record
matches `runs/signoff.csv` (written by a `--record` run on the same database
just before).

Open in release 1.0 (the first two are met in run m3e below, and their
pending rows are removed; the third stands in `signoff/pending`):

- hold in shift mode at FF, -2.1 ps on one endpoint (a lane-to-core crossing
  into `u_lane[1].u_path.u_drain.word_empty[0]`, which the functional mode
  times only for its maximum delay; its path has no cell left with a slower
  flavour);
- clock slew at TT, 62.0 ps on 3 of 25,550 clock pins against 60 ps;
- core clock insertion and skew at SS, 440.1 ps and 112.0 ps against 350 ps
  and 80 ps (`make check-clocks`; clock gates sized for one leaf buffer drive
  two since the leaf split); every other clock, and every clock at FF, meets
  both caps.

Every other class of the sign-off command passes or has nothing to judge
(frozen, antenna, rebuilt, levels and faults are not applicable), and every own
check of `make checks` passes but check-clocks at SS.

After the release, commit 59ffe37 changed the flow before detailed routing
for these three misses (clock gates above split leaf nets sized back to their
delay, a hold cell on shift-mode crossings after global routing). Run m3e
routed it and ran `make signoff` (runs/m3e.rst). The sign-off command failed
only on the pending rows of slack and clocks, because nothing failed under
them anymore: hold in shift mode at FF reads +2.0 ps, and clock slew at TT
45.3 ps with no pin over 60 ps. Both rows are removed (commit 86a3358), and
`signoff run --only slack,clocks` on that database with them removed passed
both classes; with the full run, every class passes or has nothing to judge
there. That is not yet one `make signoff` with SIGNOFF PASS. Setup at SS
reads +7.5 ps there. Every own check passes but check-clocks at SS: the core
clock's skew is now within its cap (60.9 ps), its insertion 386.4 ps is not.

Commits 4fdfa04, 0965af7 and c91a720 rebuild the core clock tree for that
last miss: two inverters in the trunk, a buffer at the root, inverting arm
repeaters and quadrant drivers, and at most eight loads per tap. On run m3e's
placement, at the tree step with M5 clock wires, the core clock at SS reads
347.3 ps and 43.2 ps of skew against 381.7 ps for the tree of m3e (whose
routed figure was 386.4 ps). Run m3f (runs/m3f.rst, partial) builds that
tree on m3e's placement: its global route has no overflow, setup +30.7 ps,
hold +24.2 ps (SS) and +6.8 ps (FF) after repair, and the same clock reading
(347.3 ps, 43.2 ps). Its detailed route finished clean, and its routed core
clock read 370.4 ps at SS before the ECO (runs/m3f.rst); its sign-off run was
cut by the end of that session and not repeated, since run m3g replaces it.
The routed tree meets the insertion cap in runs m3g (344.6 ps at SS) and m3h
(346.4 ps), so that row is no longer in `signoff/pending`.

Figures below name their run and commit. The CI of commit 0c598bc on a clean
clone with an empty HOME passed: 6 passed and 0 failed in 2,850 s, with the
machine otherwise idle (earlier: e4323ff, 1,844 s; 71cd67d, 1,238 s). Later
commits change only documents: the integration notes' status and this line.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | current design (m3h): met, +8.4 ps at SS (+205.8 ps at TT, +289.0 ps at FF) after the ECO's 21 swaps; release 1.0: met: +23.7 ps at SS (+221.7 ps at TT, +281.5 ps at FF) after the ECO's 35 swaps (the routed database before them: -1.2 ps on 2 endpoints on the flow's extraction); m3e: +7.5 ps after 24 swaps; m3c: -31.0 ps on 82 | `m3h` sign-off at c15c913; release 1.0 on c0f298d, sign-off; `m3e` on 59ffe37; `m3c` on b0daa04 |
| Lane and trace clocks, setup at SS | 2.5597 ns, 2.0 ns | met: setup passes for every clock at every corner, the worst path of the block being the core clock's +23.7 ps (at the tree step of m2a, lane paths took at most 941 ps of 2,560 and trace paths 406 of 2,000) | release 1.0 on c0f298d, sign-off; `m2a` |
| Hold at SS and FF | no violation | current design (m3h): met in both modes at every corner (+2.2 ps at FF, +19.0 ps at SS, +9.7 ps at TT); m3e: met in both modes at every corner in m3e (+2.0 ps at FF, +19.3 ps at SS, +9.3 ps at TT; the shift-mode crossing into `word_empty[0]` got its hold cell); release 1.0: func met (+2.1 ps at FF), shift -2.1 ps on 1 endpoint; m3c: -8.8 ps func and -16.4 ps shift at FF | `m3h` sign-off at c15c913; `m3e` on 59ffe37, sign-off; release 1.0 on c0f298d |
| Stream-symbol throughput | at most 264 core cycles | 264 | release 1.0 on c0f298d, sign-off (bench, goal) |
| Symbol with every stream analysed | under 4,300 core cycles | 3,168 (12 streams) | release 1.0 on c0f298d, sign-off (bench, goal) |
| Lane port to core register | 2 lane plus 6 core cycles (11.12 ns at the fastest lane clock) | 10.35 ns worst over 20 clock phases at both lane clock extremes, with the caps for lane insertion, Gray pointer delay and core skew added to the simulated 9.12 ns | release 1.0 on c0f298d, `make check-latency` |
| One symbol of lane skew absorbed | no section lost | met: `review_skew` and `spill_full_bank` pass with the spill memory | release 1.0 on c0f298d, sign-off (bench) |
| Cells | planned size 143,282 (synthesis of the frozen RTL), ceiling 286,000 | current design 144,353 synthesized, 154,428 in the ECO database; release 1.0: 143,260 and 153,613 | `m3h` on 1f79eec and release 1.0 on c0f298d, `make check-utilization` |
| Starting utilization, outline | 52%, 3:2, die at most 68,000 um2 | 52.13% starting, 54.54% final; core 308.83 x 205.74 um, die 67,809 um2, pinned in the flow configuration | release 1.0 on c0f298d, `make check-utilization`, floorplan check, sign-off goal |
| SLVT share | at most 25% | current design 8.4% of cells (12,955 of 154,428) in the ECO's database; release 1.0: 8.8% | `m3h` on 1f79eec and release 1.0 on c0f298d, `make check-vt` |
| Gray pointers | 800 ps, 150 ps spread | current design (m3h): at most 125.3 ps and 27.8 ps spread at SS, 62.7 ps and 13.2 ps at FF; release 1.0: at most 123.6 ps and 24.0 ps spread at SS, 61.8 ps and 11.3 ps at FF (routed parasitics, one extraction) | `m3h` on 1f79eec and release 1.0 on c0f298d, `make check-gray`, `make handoff` |
| Clock insertion and skew | 350 ps, 80 ps | current design (m3h, ECO database, whose swaps touch no clock cell): every clock met at SS and FF, core 346.4 ps and 58.1 ps at SS (255.8 ps, 46.4 ps at FF), trace 318.0 ps and 74.9 ps, lanes at most 145.1 ps and 16.6 ps; m3g: core 344.6 ps and 59.0 ps at SS (249.6 ps, 37.1 ps at FF), trace 327.8 ps and 46.8 ps, lanes at most 179.8 ps and 37.7 ps; routed, at SS in m3e: core 386.4 ps, open, and 60.9 ps (met); trace 319.0 ps and 44.8 ps; lanes at most 142.8 ps and 21.1 ps; at FF every clock met (core 279.8 ps, 49.4 ps). The tree of c91a720 reads 347.3 ps and 43.2 ps at the tree step (M5 clock wires), not yet routed. Release 1.0: core 440.1 ps and 112.0 ps (clock gates sized for one leaf buffer drive two since the leaf split; m3c without it: 392.9 ps and 59.7 ps); trace 316.1 ps and 41.7 ps with the gate pairs (m3c 339.4 ps and 96.7 ps); lanes at most 143.4 ps and 19.3 ps; at FF every clock met (core 299.5 ps, 66.7 ps) | `m3h` on 1f79eec, `m3g` on 395786f, `m3e` on 59ffe37 and release 1.0 on c0f298d, `make check-clocks` |
| Scan chains | 16, longest about 2,100 flops | current design (m3h): 16 stitched, longest 2,078 flops, shift simulation passes (2,334 shift cycles); release 1.0: 16 stitched, longest 2,075 flops; shift simulation passes through all 16 chains of the final netlist (2,331 shift cycles) | `m3h` on 1f79eec and release 1.0 on c0f298d, `make check-scan`, `make check-floorplan` |
| No control output unknown after reset | four-state simulation | passes | release 1.0 on c0f298d, `make check-reset-x` |
| Static IR drop | 2% per rail | current design (m3h): 1.00% on the worst rail (7.0 mV, VDD); release 1.0: 0.96% on the worst rail (6.7 mV), grid of 8ef0c89 | `m3h` sign-off at c15c913; release 1.0 on c0f298d, sign-off |
| DRC, LVS, antennas | clean | DRC deck 0 markers (the class's sample of 141 windows; stock-block markers not judged), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck) and the router check (0 violations) pass; antennas not judged (N/A: "the kit has no antenna rules") | release 1.0 on c0f298d, sign-off |
| Slew, capacitance | Liberty's limits | current design (m3h): Liberty's limits met at every corner, clock slew at TT at most 50.9 ps (0 of 25,566 pins over 60 ps); m3g: Liberty's limits met, clock slew at TT 61.5 ps on 9 of 25,554 pins against 60 ps, open; m3e: met at every corner, clock slew at TT 45.3 ps, no pin over 60 ps (release 1.0: 62.0 ps on 3 pins; m3c: 80.6 ps on 26) | `m3h` on 1f79eec, `m3g` on 395786f and `m3e` on 59ffe37, sign-off; release 1.0 on c0f298d |
| Testbench mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) with the current RTL and its five fault tests; survivors 3 (numbered 2 before the mends; the same fault, `read_now` in the second spill bank) and 100 have no port-visible test, 23, 27 and 103 are argued not visible (runs/review_bench_faults.rst); release 1.0: the same counts | `m3h` sign-off at c15c913; release 1.0 on c0f298d |
| Coverage | 90% lines and branches | 99.67% lines (2,383 of 2,391), 98.90% branches (1,078 of 1,090) with the current RTL (release 1.0: 99.66%, 98.87%) | `m3h` sign-off at c15c913; release 1.0 on c0f298d |

`signoff/pending` is empty: the current design has no open item of the sign-off command.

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
| `make flow-eco` | ECO on the routed database, as the flow variant `eco`: cells on failing setup paths take a faster threshold-voltage flavour and cells on failing hold paths a slower one, each where the other check leaves room; a swap keeps every wire, and the stage fails on any change that is not a swap in place; `make flow-eco-final` redoes it only when its inputs change |
| `make handoff` | hand-off views in `build/handoff` from the ECO database (`HANDOFF_VARIANT=base` for the flow's): GDS, netlist, SPEF and a Liberty model for SS and FF, SDC of both modes written for the block's ports, LEF, the Gray-bus report and the pin table, each view read back once; `make handoff-bad` shows each read-back failing on a spoiled copy |
| `make checks` | the project's own checks: `check-reset-x`, `check-gray`, `check-utilization`, `check-vt`, `check-clocks`, `check-scan` on the final database, `check-floorplan` on the detailed placement and `check-latency` on the RTL, each with a failing twin `check-*-bad` |
| `make signoff` | the flow to GDS, the ECO stage, `signoff run` (options in `SIGNOFF_FLAGS`, for a release `--release`; the command takes `--record` only in a run of its own, `signoff run signoff/barbtail_dpa.toml --record`, made first) with every check on the ECO's database (the configuration's default variant), then `make checks CHECK_VARIANT=eco`; stages whose inputs are unchanged in content are not redone (`scripts/stamps.py`) |
| `make ci-flow` | placement, early sign-off and floorplan check |
| `make ci` | everything that continuous integration runs |
