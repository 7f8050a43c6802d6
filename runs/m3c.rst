Third closure run (run m3c)
===========================

Run m3c takes the flow of commit b0daa04, which adds two tree changes to the
flow of run m3b: the test clock muxes sized to ``AO21x2`` (commit 5c99461) and
clock gate cloning for gates whose leaves lie far apart (commit 63f02c6). Only
the tree step changed, so the run restarted from m3b's placed database.

Tree, global and detailed routing
---------------------------------

::

    [INFO FLW-0971] Clock muxes: 5 of 5 test clock muxes resized to AO21x2_ASAP7_75t_SL.
    [INFO FLW-0957] Clock tree: 30 clock gate clones for gates with leaves more than 80 um apart.
    [INFO FLW-0954] Clock tree: 353 core clock gates sized to 33.8 ps to their leaves, worst miss 5.9 ps.
    [INFO RSZ-0032] Inserted 9252 hold buffers.
    worst slack max 20.10
    worst slack min 3.77

Global routing was clean with 1,632,396 um of wire. The router (jemalloc,
eight threads) was clean after nine iterations in 2 h 18 min, with a peak of
47.7 GB, so the 36 GB aimed at is still not met::

    [INFO DRT-0199]   Number of violations = 45241.
    [INFO DRT-0199]   Number of violations = 6393.
    [INFO DRT-0199]   Number of violations = 4193.
    [INFO DRT-0199]   Number of violations = 106.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Clock trees as routed
---------------------

``make check-clocks`` on the flow's routed database and its extraction:

.. list-table:: Clock insertion and skew, routed parasitics
   :header-rows: 1

   * - Clock
     - m3b at SS (ps)
     - m3c at SS (ps)
     - m3c at FF (ps)
   * - ``core_clk``
     - 402.7 / 66.8
     - 392.9 / 59.7
     - 278.0 / 42.6
   * - ``trace_clk``
     - 434.9 / 93.1
     - 339.4 / 96.7
     - 212.9 / 64.8
   * - ``lane0_clk`` to ``lane3_clk``
     - at most 182.6 / 47.8
     - 122.7 to 159.7 / 12.4 to 47.3
     - 79.4 to 99.4 / 13.2 to 29.3

The mux sizing brought the trace clock under the insertion cap, and the
cloning took 10 ps off the core clock. Every clock meets both caps at FF. At
SS the core clock misses the insertion cap by 42.9 ps and the trace clock the
skew cap by 16.7 ps.

Tree experiments on the placed database
---------------------------------------

Each idea was tried by running the tree step alone on m3c's placement and
reading the clock report at SS (placement estimate, so higher than routed):

.. list-table:: Clock report at SS after the tree step, m3c placement
   :header-rows: 1

   * - Change
     - ``core_clk`` (ps)
     - ``trace_clk`` (ps)
   * - As run
     - 464.5 / 70.9
     - 373.9 / 96.6
   * - Trace mux placed at its pin
     - unchanged
     - unchanged (the tree builder moves the mux back to the centre)
   * - ``BUFx16f`` at each clock pin
     - 464.5 / 70.9
     - 383.9 / 96.8
   * - Trunk repeaters 80 um, arm repeaters 120 um apart
     - 476.7 / 80.2
     - 373.9 / 96.6
   * - Five tap levels (32 taps)
     - 471.4 / 65.8
     - 373.9 / 96.6
   * - One branch level of 16
     - 573.9 / 192.3
     - 373.9 / 96.6
   * - Clock gates clustered in pairs within 30 um
     - 463.9 / 70.9
     - 348.3 / 56.3

The path to the latest trace register showed the cause of the trace skew:
the tree builder takes the 16 trace clock gates as macro sinks and clustered
them four at a time, so one leaf buffer drove a stage-1 gate at the north side
of the trace banks and a stage-2 gate at the south side (53 ps of wire and
168 ps of slew into the far gate). Clustering gates in pairs at most 30 um
apart is the one change kept (commit 0d43035, not yet routed). A cluster size
of one crashed the tree builder. Nothing tried on the core tree helped. Its
path has ten buffer stages, each about 30 ps, and about 410 um of wire from
the east pin to the farthest leaves, so a lower core insertion needs a
different tree rather than other settings.

Before the ECO
--------------

The ECO session read the flow's extraction (which matched sign-off's to one
endpoint on m3b) before its repair: setup -31.0 ps at SS on 82 endpoints,
hold -8.8 ps at FF on 18, and 134 pins over the slew limit at SS (25 at FF).
Its repair reached +6.0 ps of setup, +2.1 ps of hold at FF and no slew pin,
with 71 cells added, 35 resized, 7 moved and 8 swapped in place, and 259 nets
to route.

ECO routing
-----------

The ECO's detailed route now holds every routed net that the repair did not
touch as special wiring (its wire shapes copied as rectangles), which the
router takes as fixed, and routes only the rest: the 259 changed nets and
963 nets whose wires passed within 0.1 um of a changed cell, 1,251 in all,
with 153,881 nets held. The router was clean after seven iterations in
18 min 31 s, with a peak of 29.9 GB (the stage walked the whole block before,
40 minutes an iteration)::

    [INFO DRT-0199]   Number of violations = 3409.
    [INFO DRT-0199]   Number of violations = 467.
    [INFO DRT-0199]   Number of violations = 244.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

It then crashed while writing its results back to the database::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

A trial on m3b's ECO database crashed the same way, with and without the held
nets' cell pins marked special, so it is the router's access-point update for
special nets made in a database session, not this run's data. No ECO
database exists for m3c. The next step is the same hold in a scratch session
read from DEF, with the changed nets' wiring copied back into the repaired
database.

Sign-off
--------

A full ``signoff run --record`` on the flow's final database (-j 8, 53 min)
gave SIGNOFF OPEN with 25 classes passed, among them drc, lvs, routing,
gatesim, equiv, crossings and ir. Open::

    fail setup/func/SS: -0.030965 ns, u_front.u_stream_router.g_queue[0].issue_stream[3]$_DFF_P_/QN to u_front.u_stream[10].u_stream_buffer.u_buffer.u_macro/addr_in[5]; 82 of 52995 endpoints miss
    fail hold/func/FF: -0.008765 ns, u_trace.g_group[1].stage2_word[28]$_DFF_P_/QN to u_trace.g_group[0].stage2_word[12]$_DFF_P_/SI; 18 of 52867 endpoints miss
    fail hold/shift/FF: -0.016443 ns, u_lane[1].u_path.u_rx.flags_array[40]$_DFFE_PP_/QN to u_lane[1].u_path.u_drain.word_empty[0]$_DFFE_PP_/D; 19 of 52867 endpoints miss
    fail slew/func/SS: 134 pins over; worst input1150/A 0.4672 ns (at most 0.32)
    fail slew/func/TT: 80.628 ps (at most 60), u_front.u_stream_router.g_merge[6].g_used.data_reg[29]$_DFF_P_/CLK; 26 of 25550 pins over

Setup and func hold equal the ECO session's figures before repair. The clock
slew at TT fell from 38 pins (81.9 ps) to 26 (80.6 ps). ``make checks`` on the
same database passed everything but the clock caps at SS (reset, Gray at most
123.3 ps and 23.0 ps of spread at SS, utilization 54.42%, SLVT share, scan
through 16 chains in 2,331 shift cycles, lane latency 10.35 ns, floorplan).

.. image:: m3c_routed.png
