Clock gates sized after the leaf split, crossings held (run m3e, partial)
========================================================================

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

This record is partial: ``make signoff`` ran in a fresh clone of 59ffe37 whose
build folder held m3d's stages up to the tree and the global route below, and
the detailed route ended clean and the ECO stage ran; the sign-off run and
the own checks were still running when this record was written, so its figures
stop at the ECO's table on the flow's extraction.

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

Next
----

- Read the sign-off of this database: shift-mode hold at
  ``word_empty[0]``, clock slew at TT, and core clock insertion and skew at SS
  (``make check-clocks``), against the release's -2.1 ps, 62.0 ps and
  440.1 ps / 112.0 ps.
- The core clock's insertion cap needs a shorter tree as well (ten buffer
  stages; run m3c read 392.9 ps without any split).
