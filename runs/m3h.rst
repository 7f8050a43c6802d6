Re-enable mend through layout (run m3h)
=======================================

Run m3h takes the mend of commit 1f79eec (the halves that the slot in
progress reads stay held through a disable) through the whole flow, from
synthesis, on the flow of run m3g with no change. It runs ``make signoff
CORES=8 FLOW_CORES=10`` in a fresh clone of 1f79eec, through the ECO stage.
The clone was then moved on to c15c913, which adds the top-level test
``reenable_in_slot``, its fault patch, the interface specification's
sentence and an empty pending list. None of those files is read by the flow
(the RTL list, constraints and flow settings are those of 1f79eec), so the
sign-off's bench, mutants and coverage include the new test.

.. image:: m3h_routed.png

The routed block after the ECO, cells coloured by unit
(``scripts/layout_picture.py``).

Flow
----

==========================  =======================  =======================
Stage                       m3h                      m3g
==========================  =======================  =======================
Synthesis                   144,353 cells, 13 min    143,387 cells, 9 min
Global placement            13 min 31 s              8 min 24 s
Tree                        17 min 31 s              16 min 52 s
Global route                35 min, no overflow,     30 min, no overflow,
                            1,621,901 um             1,612,619 um
Detailed route              clean after 6            clean after 6
                            iterations, 1 h 18 min,  iterations, 1 h 5 min,
                            peak 47.8 GB             peak 47.6 GB
==========================  =======================  =======================

The mend costs 966 cells in synthesis (0.7%). The stage times ran beside a
testbench run on four to six threads until the detailed route, which ran
alone. The first global route needed four extra iterations and ended with no
overflow on any layer (M2 54.9% used, M3 44.9%).

After global routing the repairs gave:

=========================  ===========  =========  ==========  =========
After global routing       setup SS     hold SS    setup FF    hold FF
=========================  ===========  =========  ==========  =========
before repair              -41.4 ps     +1.6 ps    +277.0 ps   -9.0 ps
after repair               +30.1 ps     +23.4 ps   +277.0 ps   +8.3 ps
m3g after repair           +27.3 ps     +24.3 ps   +227.6 ps   +8.9 ps
=========================  ===========  =========  ==========  =========

with 21 slew pins repaired, 79 and then 9 clock leaf nets split, and 11
shift-mode hold cells from 21,533 listed pairs.

ECO
---

The ECO stage read the routed database with the flow's extraction and
swapped 21 cells between threshold-voltage flavours, keeping every wire::

    ECO before: setup_slow 0.1, setup_endpoints_slow 0, hold_slow 19.0, ... max_slew_slow 5, ... hold_fast -3.4, hold_endpoints_fast 5, ...
    ECO: shift-mode pin u_lane[3].u_parser.u_unpack.pair_tag[4]$_DFF_P_/D (0.7 ps), 0 of 0 cells of its path made slower
    ECO: shift-mode pin u_peak.u_magnitude.abs_i[8]$_DFF_P_/D (1.0 ps), 0 of 0 cells of its path made slower
    ECO: 21 cells swapped in place (9 for setup, 10 for hold, 0 for shift-mode hold, 2 for slew, a cell may count twice)
    ECO repair: setup_slow 8.4, setup_endpoints_slow 0, hold_slow 19.0, ... setup_fast 289.0, ... hold_fast 2.2, hold_endpoints_fast 0, ...

The two shift-mode pins keep 0.7 and 1.0 ps of hold at FF on the flow's
extraction, short of the stage's 2 ps margin, with no cell on their paths
that has a slower flavour.

Clock insertion and slew
------------------------

``make checks CHECK_VARIANT=eco`` (run beside the sign-off, output in
``build/checks_early``) reads the ECO's database with the flow's extraction:

==========  ==================  ==================  ==================
Clock       SS insertion, skew  FF insertion, skew  m3g at SS
==========  ==================  ==================  ==================
core_clk    346.4 ps, 58.1 ps   255.8 ps, 46.4 ps   344.6 ps, 59.0 ps
trace_clk   318.0 ps, 74.9 ps   192.2 ps, 48.4 ps   327.8 ps, 46.8 ps
lanes       at most 145.1 ps,   at most 92.2 ps,    at most 179.8 ps,
            16.6 ps             15.8 ps             37.7 ps
==========  ==================  ==================  ==================

Every clock meets 350 ps and 80 ps, the core clock's insertion by 3.6 ps and
the trace clock's skew by 5.1 ps. Neither margin is a property of the tree:
both moved by up to 28 ps between m3g and m3h on the same flow.

Run m3g failed the sign-off on clock slew at TT (61.5 ps on 9 pins against
60 ps). Its worst leaf net, a ``BUFx12f`` driving 30 registers over about
8 x 21 um, was routed with 40 um of M3, 20 um of M4 and 0.3 um of M5, and
the global router's guides for it already held 48 boxes on M3 and 42 on M2,
although clock nets are given M4 to M7 (whether they lie only in the gcells
of its pins was not checked). The driver's own output slew was 18 ps, so the
wire gave the rest. The leaf split judges the placement estimate, which takes M5
for clock wires, so it does not see such a net. This was read on m3g's
database, and no flow change was made for it.

On m3h's ECO database, read at TT with the kit's TT Liberty and the sign-off
run's own parasitics (the same reading gives m3g's 61.456 ps exactly), no
register clock pin of 25,588 exceeds 60 ps; the worst is 50.9 ps at
``u_result.g_slot[0].slot_word[81]/CLK``. The pending row of the clock slew
was therefore removed (c15c913) before the sign-off run: a row under which
nothing fails fails its class. The miss of m3g was a property of its
placement, so it can come back on another one.

Own checks
----------

Every check of ``make checks CHECK_VARIANT=eco`` passes: reset-x, Gray
pointers (SS worst 125.3 ps and widest spread 27.8 ps against 800 ps and
150 ps; FF 62.7 ps and 13.2 ps), utilization (52.23% starting, 54.64% final,
154,428 cells), SLVT share (8.4%), clocks (above), the scan shift simulation
(16 chains, 2,334 shift cycles, longest 2,078 flops), lane latency (10.35 ns
of 11.12 ns) and the floorplan check.

The CI's flow checks were also run on this run's databases (not in a clean
clone): ``signoff run --early`` on the globally placed database passes its
five classes, and the floorplan check passes on the floorplan and the global
placement.

Sign-off
--------

A first ``make signoff`` sign-off step was stopped after 22 minutes, when the
slew reading above showed that the pending row would fail the clocks class,
with lock, size, placement, structure, design, grid and equiv passed so far.
``signoff run signoff/barbtail_dpa.toml -j 12`` was then started again on
the same ECO database at c15c913.

``signoff run`` on the ECO's database (1 h 37 min on twelve threads)::

    SIGNOFF PASS barbtail_dpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ===============================================
Item                            m3h
==============================  ===============================================
Setup, func                     +8.4 ps SS, +205.8 ps TT, +289.0 ps FF
Hold, func and shift            +19.0 ps SS, +9.7 ps TT, +2.2 ps FF
Clock slew at TT                50.9 ps at most, 0 of 25,566 pins over 60 ps
Static IR drop                  1.00% VDD (7.0 mV), 0.96% VSS
Mutants                         27 of 30, 18 of 20 in control
Coverage                        99.67% lines, 98.90% branches
Bench                           20 of 20 runs, 86 s in all
DRC, LVS, routing               pass, 0 router violations
==============================  ===============================================

The worst setup path runs from lane 2's comb register ``sc_stream[0]`` to
the spill tag of stream 10 (``g_spill_state[10].tag_reg[5]``), and the worst
hold path at FF is a scan path into the reply queue
(``u_cmd.u_reply_queue.g_entry[3].entry_word[8]/SI``). The sign-off's own
note says that paths through the SRAM models are estimates, since their
timing views are typical only. The bench note says that the runs take 86 s
against the 40 s that the command asks for.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 0c598bc with an empty HOME, after the
sign-off run, passed: 6 passed and 0 failed in 2,850 s (unit testbenches, the
ECO swap check, lock, design, bench, mutants and coverage, and beside them
placement, ``signoff run --early`` and the floorplan check). The bench runs
took 94 s there.
