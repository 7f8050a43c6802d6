Clock gates sized after the leaf split, crossings held (run m3e)
===============================================================

Run m3e is the flow of commit 59ffe37, the first after release 1.0. It keeps
the synthesis, floorplan, placement and clock tree of run m3d and changes the
steps before detailed routing:

- The clock leaf split runs at 35 ps (40 ps before) in two rounds, and each
  clock gate above a split net takes the size whose delay to its loads comes
  nearest its delay before the split (``flow/clock_leaf_split.tcl``).
- The shift-mode list pairs each endpoint with the startpoints of its three
  worst paths and marks crossings, where the launch clock differs from the
  capture clock; crossings under 50 ps get a hold cell after global routing
  (``flow/shift_hold_list.tcl``, ``flow/grt_repair.tcl``). The ECO walks a
  crossing's own functional setup path.

``make signoff`` ran in a fresh clone of 59ffe37 whose build folder held
m3d's stages up to the tree and the global route below. The detailed route
and the ECO stage ran in one session; that session ended during the sign-off
run, and the next one ran ``make signoff`` again in the same clone, which
redid only the GDS merge (stages unchanged in content are not redone), the
sign-off run (1 h 20 min, 18.8 GB peak) and the own checks.

Global route
------------

The global route ran in an experiment folder on the files of 59ffe37 (26 min,
peak 5.3 GB) and was carried into the clone::

    [INFO FLW-0995] Clock split: 90 clock nets with sinks over 35 ps at SS, 90 split.
    [INFO FLW-0989] Clock split: 73 clock gates above split nets, 56 resized, worst miss 6.2 ps.
    [INFO FLW-0995] Clock split: 18 clock nets with sinks over 35 ps at SS, 18 split.
    [INFO FLW-0989] Clock split: 17 clock gates above split nets, 16 resized, worst miss 6.1 ps.
    [INFO GRT-0018] Total wirelength: 1632676 um
    [INFO FLW-0996] After global routing, before repair: setup slow -21.9 ps, hold slow 2.0 ps, setup fast 272.5 ps, hold fast -10.3 ps, slew 65, capacitance 0.
    [INFO RSZ-0032] Inserted 733 hold buffers.
    [INFO FLW-0996] After global routing, timing repair: setup slow 30.2 ps, hold slow 23.2 ps, setup fast 272.5 ps, hold fast 10.0 ps, slew 0, capacitance 0.
    After global routing: shift-mode hold cell at u_lane[1].u_path.u_drain.word_empty[0]$_DFFE_PP_/D (39.9 ps in shift mode)
    [INFO FLW-0998] After global routing: 1 hold cells, from 21099 listed pairs of endpoint and startpoint short in shift mode.

No layer overflowed. Without the gate sizing (one round at 35 ps, an earlier
trial) the gates above split nets would have been up to 43.8 ps slower than
before the split. A session on the global route's database with the
placement estimate (not the routed parasitics) read the core clock at SS at
487.1 ps latest and 74.5 ps of skew, against 511.7 ps and 99.1 ps on run
m3d's global route, and no register clock pin over 35 ps (851 on m3d's).

Two earlier trials of the shift-mode step placed no cell: the first skipped
every pin that the functional mode times for hold from any startpoint
(``word_empty[0]`` has core-domain inputs besides the crossing), and the
second searched a functional hold path for each of the 21,099 pairs, which was
stopped after more than 30 minutes; the crossing mark replaced it.

Detailed route
--------------

The router (jemalloc, eight threads) was clean after eight iterations in
3 h 17 min, with a peak of 48.8 GB (m3d: eight iterations, 2 h 37 min,
48.8 GB), so the 36 GB aimed at is still not met::

    [INFO DRT-0199]   Number of violations = 45872.
    [INFO DRT-0199]   Number of violations = 6141.
    [INFO DRT-0199]   Number of violations = 4235.
    [INFO DRT-0199]   Number of violations = 190.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

The router ran beside a CI run and the tail of the release run's own checks,
which may account for part of the longer time.

ECO stage
---------

The ECO's table (``eco_result.rpt``) on the flow's extraction::

    figure                       before     repair     routed
    setup_slow                      2.7        7.5        7.5
    hold_slow                      19.3       19.3       19.3
    max_slew_slow                     6          0          0
    hold_fast                      -3.9        2.0        2.0
    hold_endpoints_fast               7          0          0
    swapped_cells                    24
    setup_swaps                      11
    hold_swaps                       11
    shift_swaps                       0
    slew_swaps                        2

The shift-mode session on the routed database no longer listed
``word_empty[0]``; the pins it listed under 2 ps at FF were paths within lane
0's parser, the worst at -1.8 ps, whose paths had no cell with a slower
flavour::

    ECO: shift-mode pin u_lane[0].u_parser.u_unpack.pair_tag[6]$_DFF_P_/D (-1.8 ps), 0 of 0 cells of its path made slower

On run m3d's database the sign-off read such lane-parser pins as passing while
the flow's extraction read them up to 2.9 ps short, so the sign-off decides.
Setup read +2.7 ps before the swaps (m3d: -1.2 ps). The setup swaps work only
on endpoints under 5 ps, so it ends at +7.5 ps, where m3d's 21 swaps had
ended at +23.6 ps.

Sign-off
--------

``signoff run`` on the ECO's database (``build/signoff/full``)::

    FAIL  slack        48 of 49 items passed, 1358 s
    FAIL  clocks       40 of 41 items passed, 2976 s
    SIGNOFF FAIL barbtail_dpa (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The one failing item of each class is its pending row, which the command
fails because nothing fails under it anymore::

    pending/* fail nothing fails under the pending row barbtail_dpa:slack: remove the row
    pending/* fail nothing fails under the pending row barbtail_dpa:clocks: remove the row

Both rows were taken out, and ``signoff run --only slack,clocks`` on the same
database with the shortened list (``build/signoff/rows``) gave::

    PASS  slack        48 of 48 items passed, 564 s
    PASS  clocks       40 of 40 items passed, 2066 s

That run is no sign-off (``--only``); with the full run above, every class of
the command passes on this database or has nothing to judge. Figures of the
full run:

==============================  ==========================================
Figure                          m3e (release 1.0 in brackets)
==============================  ==========================================
setup, func, SS                 +7.5 ps (+23.7)
setup, func, TT / FF            +223.4 / +278.2 ps
hold, func, FF / SS / TT        +2.0 / +19.3 / +9.3 ps (+2.1 / +15.0 / +10.4)
hold, shift, FF                 +2.0 ps (-2.1 on ``word_empty[0]``)
clock slew, TT                  45.3 ps, 0 of 25,550 pins over 60 (62.0 ps on 3)
core port skew, SS              23.7 ps against 50
router / DRC sample / LVS       0 / 0 in 141 windows / pass
IR drop, worst rail             0.96%
power                           160.2 mW
cells                           153,875 placed
==============================  ==========================================

The worst setup path runs from a stream router queue register to a stream
buffer's address pin (``g_queue[0].issue_stream[3]`` to
``u_stream[10]...u_macro/addr_in[1]``); the worst hold paths at FF, in both
modes, end on a spill bank's scan input (``copy_data[55]/SI``).

Own checks
----------

``make -k checks CHECK_VARIANT=eco``: reset-x, Gray (123.5 ps worst bit and
23.3 ps widest spread at SS), utilization (52.13% starting, 54.61% final),
SLVT share (8.8%), scan shift (16 chains, 2,331 shift cycles), lane latency
(10.35 ns of 11.12 ns) and the floorplan check pass. The clock check fails at
SS on the core clock only::

    clocks: core_clk   22712 sinks, 26 macro pins, insertion   386.4 ps, skew    60.9 ps  FAIL
    clocks: trace_clk   1028 sinks,  0 macro pins, insertion   319.0 ps, skew    44.8 ps  ok
    clocks: core_clk   22712 sinks, 26 macro pins, insertion   279.8 ps, skew    49.4 ps  ok   (FF)

Against release 1.0 (440.1 ps, 112.0 ps) the gate sizing took 53.7 ps of
insertion and 51.1 ps of skew off, so skew now passes; insertion is 36.4 ps
over the cap. The latest register is ``u_peak.g_table[36].pair_value[3]``
behind its pair gate and a gate leaf, and the earliest 325.5 ps, so the tree
itself, not its spread, holds the miss.

Cause of the remaining miss
---------------------------

The clock path to an ungated register at SS on the routed parasitics has ten
buffers after the port: three trunk repeaters, the root, an arm repeater, the
quadrant driver, the tap, two branch levels and the leaf. Each takes 25 to
30 ps, and the wires between them 7 to 16 ps::

    core_clk (in)                     8.7
    core_clk_trunk_0..2 (BUFx24)     24.7  25.2  25.6  (+7.6  7.9  10.5 wire)
    core_clk_h_0_4      (BUFx24)     30.1  (+15.7)
    core_clk_arm_3      (BUFx24)     30.2  (+7.5)
    core_clk_h_2_3      (BUFx24)     27.7  (+12.2)
    core_clk_tap_13     (BUFx16f)    25.6  (+7.1)
    core_clk_branch_2_54 (BUFx16f)   25.5  (+7.3)
    core_clk_branch_1_55 (BUFx16f)   29.2  (+6.8)
    core_clk_leaf_442   (BUFx12f)    24.7  (+2.5)   -> 362.2 ps at the register

The pin stands at the east edge's middle (fixed by the architecture), 163 um
from the root at the centre of the sinks. Commits 4fdfa04 and 0965af7 take
the trunk and the halvings to inverters and cap the loads per tap (run m3f).
