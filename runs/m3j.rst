Time-out mend through layout (run m3j)
======================================

Run m3j takes the RTL of commit 14ec25f, which mends the time-out's
resynchronisation (runs/fault_mends.rst, section A late section just before
a time-out), from synthesis through the flow and ECO stage of run m3i-eco
with no change. It runs ``make flow-eco-final CORES=8 FLOW_CORES=10`` in a
fresh clone of 14ec25f on a new machine, so no stage was carried over. The
detailed router ran on a swap file of 32 GB, as before.

The first try of the mend (commit 7535812) was stopped after global
placement. Its prediction of whether a late subcarrier ahead of the queue
will be counted took the router's ``frame_drop`` update, and with it the
spill bank's address compare, into ``expected_tag``::

    Startpoint: u_front.u_stream_router.g_entry[3].addr_reg[3]$_DFF_P_
    Endpoint: u_front.u_analysis_sched.expected_tag[1]$_SDFFE_PP0P_
    ...                        26 cells, 896.3 ps arrival
              4.8   slack (MET)

The block's worst slack was 2.1 ps at that point, so the new path was among
the worst, with 236 ps in buffers of the address register alone. Commit
14ec25f judges the frame from registers only, and the flow was started
again. After global placement the worst path to ``expected_tag`` then
started at a parser's stream register with 48.1 ps of slack (block worst
5.2 ps, placement parasitics, ideal clocks).

Flow
----

==========================  =======================  =======================
Stage                       m3j                      m3i
==========================  =======================  =======================
Synthesis                   144,518 cells, 11 min    144,377 cells, 11 min
Global placement            10 min 8 s               13 min 28 s
Tree                        17 min 36 s              20 min 21 s
Global route                27 min 36 s, no          37 min, no overflow,
                            overflow, 1,629,135 um   1,649,218 um
Detailed route              clean after 7            clean after 7
                            iterations, 1 h 26 min,  iterations, 1 h 18 min,
                            peak 47.3 GB             peak 48.9 GB
==========================  =======================  =======================

The mend adds 141 cells in synthesis. The global route needed extra
iterations and ended with no overflow (M2 54.6% used, M3 45.9%). After
global routing the repairs gave:

=========================  ===========  =========  ==========  =========
After global routing       setup SS     hold SS    setup FF    hold FF
=========================  ===========  =========  ==========  =========
before repair              -24.2 ps     +5.8 ps    +241.0 ps   -8.9 ps
after repair               +30.1 ps     +21.7 ps   +241.0 ps   +9.1 ps
m3i after repair           +30.1 ps     +22.6 ps   +268.5 ps   +9.3 ps
=========================  ===========  =========  ==========  =========

ECO
---

``make flow-eco-final`` went on into the ECO stage, its first run of the
stage end to end. The swap session read the routed database with the flow's
extraction and swapped 35 cells between threshold-voltage flavours::

    ECO before: setup_slow -0.4, setup_endpoints_slow 1, hold_slow 17.7, ... max_slew_slow 6, ... hold_fast -4.5, hold_endpoints_fast 10, ...
    ECO: setup round 1, 1 endpoints under 5 ps, 12 cells made faster
    ECO: hold round 1, 19 endpoints under 2 ps, 19 cells made slower
    ECO: hold round 2, 1 endpoints under 2 ps, 1 cells made slower
    ECO: slew round 1, 6 pins over the limit at SS, 3 drivers made faster
    ECO: 35 cells swapped in place (12 for setup, 20 for hold, 0 for shift-mode hold, 3 for slew, a cell may count twice)
    ECO repair: setup_slow 7.1, setup_endpoints_slow 0, hold_slow 17.7, ... max_slew_slow 0, ... setup_fast 239.6, ... hold_fast 2.2, hold_endpoints_fast 0, ...

The shift-mode list, made before the swaps, held two pins below 0 ps
(``u_lane[0].u_parser.u_unpack.pair_tag[2]`` at -2.0 ps and
``u_peak.held_value[9]`` at -0.7 ps). Their paths had no cell left with a
slower flavour because the functional hold round had already swapped them,
and a timing session with the shift constraints on the swapped database read
+8.7 ps and +8.8 ps at FF (+69.6 ps and +79.3 ps at SS) for the two pins.

The sizing session found one pin between 310 and 320 ps at SS, on a net
driven by a scan flop that has no larger size, so it resized nothing and
routed nothing, and the routing rounds had no violation to take up::

    ECO: not resized: _112307_ (no larger size of SDFHx1_ASAP7_75t_L)
    ECO: 0 drivers resized, 0 nets routed again
    ECO: 0 violations after the sizing session

The final report and the GDS followed. The flow from synthesis to the ECO's
GDS took 3 h 49 min.

.. image:: m3j_routed.png

The routed block after the ECO, cells coloured by unit
(``scripts/layout_picture.py``).

Sign-off and own checks
-----------------------

``signoff run --record`` on the ECO database started at commit 4740b41,
which changes no flow input after 14ec25f, with an empty pending list. When
this record was written these classes had passed: lock, size, placement,
structure, design, grid, equiv, crossings, bench, lvs, coverage, parasitics,
electrical, slack, corners, macros and rtl. The worst slacks in its timing
reports:

=========  ===========  ===========  =========  =========
Mode       setup SS     setup FF     hold SS    hold FF
=========  ===========  ===========  =========  =========
func       +7.1 ps      +238.3 ps    +17.7 ps   +2.2 ps
shift      +491.7 ps    +611.2 ps    +17.7 ps   +2.2 ps
=========  ===========  ===========  =========  =========

The worst slew at SS is 318.3 ps against 320 ps (``_136288_/A``). DRC, IR
drop, power, routing, mutants, the gate-level simulation, the constraint
checks and the record had not ended, so run m3j is not signed off.

``make -k checks CHECK_VARIANT=eco`` passed every check: core clock 332.5 ps
of insertion and 64.3 ps of skew at SS (254.7 ps and 54.4 ps at FF), trace
clock 301.7 ps, Gray buses at most 176.0 ps with 74.7 ps of spread at SS,
port to core register 10.35 ns of 11.12 ns, 8.1% SLVT cells, and the shift
simulation through all 16 chains (2,342 cycles). ``make handoff`` had not
finished.
