ECO stage in rounds on run m3c (run m3c-eco2)
=============================================

Run m3c-eco2 is the ECO stage of commit 6671eb5 on the routed and filled
database of run m3c (the flow of b0daa04, runs/m3c.rst), started by ``make
signoff`` in a fresh clone whose build folder held a copy of m3c's base
results only. The stage dates were restored by content, so every base stage
was found current. ``make signoff`` was stopped in the ECO route's third
round, and the stage was finished by hand from the second round's database
(see below).

What changed since run m3c-eco (runs/m3c_eco.rst)
-------------------------------------------------

- The router's own checker now looks at each spliced database
  (``flow/eco_route_check.tcl``), in 50 um tiles around the wiring routed in
  that round, and the signal nets of every marker that the ECO's input
  database did not have are routed again in the next round, both sides
  released and every other net held as spliced (``ECO_ROUTE_ROUNDS`` = 3).
  The checker also marks the base flow's routed database, which the sign-off's
  router check passed: 1,635 markers over its 35 tiles (60 of the 61 in the
  tile at the origin with one net, such as M2 spacing along a row edge), so a
  session beside the repair lists them as a baseline and a round counts only
  the others. A whole-block check took over 48 GB and was stopped; a tile
  takes about 25 s.
- Clock nets are no longer released for a changed cell nearby (36f06f0).
- Setup sizing aims 30 ps above zero (``ECO_SETUP_SIZING_MARGIN``), for the
  placement estimate's error on nets that the slew repair buffered.
- A detailed route that ends with violations is not started again over every
  changed net; the check after the splice sees them.

The check seen failing on a bad input
-------------------------------------

Run on m3c-eco's spliced database (``make -f flow/flow.mk
flow-eco-route-check``, with m3c's routed database as the baseline), the
check found 908 markers besides 1,388 of the baseline in the 26 tiles of
m3c-eco's 1,828 routed nets: corner spacing 271 on M2, 426 on M3, 33 on M4 and
4 on M5, and end-of-line rules, in 1,148 signal nets. The sign-off's router
check had counted 841 on the same database, with 271, 423, 33 and 4 corner
spacing markers on M2 to M5. The first session of the check stopped on a net
name with escaped brackets (FLW-0997) and was fixed before this run.

A second round on m3c-eco's database, routing those 1,148 nets again from
its spliced database, was stopped by hand after 50 minutes to free the memory
for this run: the router counted 5,966, 1,328, 978, 104, 50, 38, 38, 17, 15,
15 and 15 violations over eleven iterations (peak 35.5 GB).

ECO figures
-----------

On the flow's extraction before the repair, and the repair's estimate after
(``eco_record.txt``)::

    before: setup_slow -31.0 (82 endpoints), hold_fast -8.8 (18), max_slew_slow 134, max_slew_fast 25
    repair: setup_slow 30.0, hold_slow 17.4, hold_fast 2.0, max_slew_slow 1, max_slew_fast 0
    157 cells added, 51 resized, 16 moved, 33 swapped in place, 4 shift-mode hold cells
    setup sizing: 495 endpoints under 30 ps, 70 cells resized (34 up, 36 Vt), -31.0 to +30.0 ps
    round 1: 2,115 nets routed (1,457 over changed cells), 153,103 held; router
             6266, 1134, 860, 107, 66, 39, 33, 29, 25, 25, 25, 11, 10 violations (13 iterations);
             spliced with 172,079 shapes; check: 1,030 markers besides 1,470 of
             the baseline (344 corner spacing on M2, 462 on M3, 37 on M4, 81
             end-of-line keep-out on M4, 5 shorts), 1,385 signal nets
    round 2: 1,385 nets routed, 153,833 held; router 6663, 1491, 1003, 91, 54,
             50, 49, 49, 13, 13, 13, 7, 7 violations; spliced with 165,709 shapes;
             check: 963 markers besides 1,443 of the baseline (253 corner
             spacing on M2, 445 on M3, 35 on M4, 76 end-of-line keep-out on
             M4, 4 shorts), 1,170 signal nets

The rounds do not converge: routing the nets of round 1's 1,030 markers again
gave 963 new ones, at other places (in both rounds, markers lie spread over
the block, at most 28 in any 10 um square). Each round's router, holding the
rest as special wiring, keeps corner spacing and the end-of-line rules only
among the nets it routes, so the nets it routes anew meet other held nets in
the same way. Round 1 took 57 min (route 40.9 min, peak 32.7 GB; check 12 min), round 2
64 min (route 49.0 min, peak 34.8 GB; check 11 min).

``make signoff`` was stopped when round 3 had begun, at 2 h 19 min. The
remaining steps of ``flow-eco-route`` were then run by hand on round 2's
spliced database, with the same commit's scripts and settings: the database
copied as ``6_1_fill.odb``, the final report with ``flow/eco_report.tcl`` and
the GDS (``do-6_report do-gds`` of the ECO variant), then ``make
signoff-run`` with ``make handoff`` beside it, and ``make -k checks
CHECK_VARIANT=eco``. So the figures below come from commit 6671eb5 with two
rounds, not from one ``make signoff``.

The ECO's own table after the final report (flow extraction, ``eco_result``)::

    figure          before   repair   routed
    setup_slow       -31.0     30.0    -24.0   (82, 0, 49 endpoints)
    hold_slow         14.7     17.4     -1.5
    hold_fast         -8.8      2.0     -7.7   (18, 0, 10 endpoints)
    max_slew_slow      134        1        0

Sign-off of the ECO database
----------------------------

``make signoff-run`` (eight jobs, ``make handoff`` beside it) on round 2's
database, 80 min. The verdict::

    SIGNOFF FAIL barbtail_dpa (not signed off): 23 passed; failed: lvs;
      open: routing, drc, slack, clocks; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults

    FAIL lvs: 4 shorts: _130458_ to net22336, net35798 to
         u_front.u_stream[0].u_stream_buffer.data_clk, _110644_ to
         u_peak.g_table[50].pair_clk, core_clk_gate_19_leaf_1_net to
         core_clk_gate_56_leaf_3_net
    OPEN routing: 890 violations: corner spacing 253 on M2, 438 on M3, 34 on
         M4, 1 on M5; end-of-line keep-out 123 and spacing 28; 9 metal
         spacings; shorts 3 on M4 and 1 on M6
    OPEN drc: 48 M2.S.6, 133 M3.S.6, 14 M4.S.2, 2 M5.S.2 in the deck's
         sample of 141 of 704 windows
    OPEN slack: setup/func/SS -24.0 ps on 49 of 52,995 endpoints
         (u_lane[0].u_parser.u_comb.sc_stream[0] to the spill-state tag_reg[7]);
         hold/func and shift at FF -7.7 ps on 10 (u_peak.held_value[7] to
         g_table[22].pair_value[7]), at SS -1.5 ps on 1, at TT -0.04 ps on 1
    OPEN clocks: clock slew at TT 81.6 ps on 8 of 25,550 pins
         (u_peak.g_table[61].pair_value[4]/CLK)
    PASS electrical, ir, gatesim, equiv, crossings, macros, power, rtl, the
         constraint group and the rest

.. list-table:: The ECO's runs on m3c, sign-off figures
   :header-rows: 1

   * - Figure
     - m3c (flow of b0daa04)
     - m3c-eco (9c05e07)
     - m3c-eco2 (6671eb5, two rounds)
   * - Setup at SS, func
     - -31.0 ps, 82 endpoints
     - -41.5 ps, 64
     - -24.0 ps, 49
   * - Hold at FF, func
     - -8.8 ps (18)
     - -6.4 ps (4)
     - -7.7 ps (10)
   * - Pins over a slew limit
     - 134 at SS
     - none
     - none
   * - Clock slew at TT (60 ps)
     - 80.6 ps, 26 pins
     - 70.7 ps, 10 pins
     - 81.6 ps, 8 pins
   * - Router check
     - 0
     - 841
     - 890
   * - LVS
     - passes
     - passes
     - 4 shorts

Causes, as read from the reports:

- Setup. The worst path is m3c-eco's: the ECO's slew repair puts the same
  ``BUFx24`` (``wire35786``, 69 loads, 61 fF) into the fanout tree of the lane
  0 parser's ``sc_stream[0]``, and the ``BUFx2`` behind it (``place24287``,
  20 loads) takes 148 ps at SS, most of it the new net's wire. The repair
  estimated the changed nets from their placement and read +30.0 ps; routed
  around the held wiring they read -24.0 ps. The fanout tree of that register
  (about 100 loads across the core) needs to be built before routing.
- LVS and routing. The four shorts are among round 2's markers (three on M4,
  one on M6); the router check's 890 violations match the 963 markers of
  round 2's own check in kind and number. Routing the nets of a round's
  markers again moves the markers to other held nets.
- Clock slew. The leaf nets that the ECO split are routed around the held
  wiring too, and the far sink of ``u_peak.g_table[61]`` reads 81.6 ps at TT.

``make handoff`` built every view from this database beside the sign-off run,
and every read-back passed.

Own checks on the same database (``make -k checks CHECK_VARIANT=eco``): reset
with no unknown output; Gray pointers at most 123.3 ps and 23.0 ps of spread
at SS, 61.5 ps and 10.6 ps at FF; utilization 54.46% final; SLVT 8.7%; scan
shift through 16 chains in 2,331 cycles; lane latency 10.35 ns of 11.12 ns;
floorplan check passes. ``check-clocks`` fails at SS: core clock 442.5 ps and
107.0 ps of skew (latest at ``u_peak.g_table[62]``), trace clock 342.1 ps and
96.5 ps; it passes at FF. This run released no clock net for a changed cell
nearby, yet the core clock's latest sinks are as late as in m3c-eco (441.2 ps):
they lie behind the u_peak table gates whose leaf nets the ECO split. With no
clock net released, the splits (a second buffer on each gate's output, routed
around the held wiring) are the ECO's only change to those clock nets, which
points to them; the gate outputs' delays were not compared with m3c's (m3c
before the ECO: 392.9 ps).

What follows: the ECO's detailed route in a scratch session is given up as a
way to closure. The repairs that it made (slew with margin, hold at SS and FF
with the extraction's margin, setup margin, the clock leaf splits) belong in
the flow before detailed routing; a routed database then takes only swaps
between threshold-voltage flavours, which keep each cell's footprint and pins
and so need no new wiring.
