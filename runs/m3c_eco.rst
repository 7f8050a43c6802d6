ECO stage on run m3c (run m3c-eco)
==================================

Run m3c-eco is the ECO stage of commit 9c05e07 on the routed and filled
database of run m3c (the flow of b0daa04, runs/m3c.rst), made by ``make
signoff`` in a fresh clone whose build folder held m3c's results. The stage
dates were restored by content (``scripts/stamps.py``: 225 files), so every
flow stage up to the fill was found current and only the GDS merge of the base
variant ran again; then the ECO stage ran in full, and the sign-off command
and the project's own checks judged its database.

What the stage does
-------------------

1. Shift mode (``flow/eco_shift_hold.tcl``): the routed database is timed with
   the shift constraints, and each data pin with less than 2 ps of hold slack
   is listed. Four were: ``u_lane[1].u_path.u_drain.word_empty[0]`` at
   -16.4 ps at FF (the lane 1 tree is about 100 ps ahead of the core tree when
   both run from the core clock pin; functional mode times this crossing for
   setup only), and three pins at 0.4 to 1.7 ps.
2. Repair (``flow/eco_hold.tcl``) with the functional constraints and the
   extraction at SS and FF: slew (38 buffers, 33 resized), 13 clock leaf nets
   split where a clock pin read over 55 ps of slew at SS (7 to 10 of each
   net's 24 sinks moved to a second leaf buffer at their centroid), setup by
   sizing (16 cells), hold (101 buffers), and a hold cell at each of the four
   shift-mode pins.
3. Route (``flow/eco_route_export.tcl``, ``eco_route.tcl``,
   ``eco_route_splice.tcl``): the repaired database is written as DEF with its
   guides, read into a scratch session, where 153,389 untouched nets are held
   as special wiring and 1,828 nets are routed (the 441 whose pins changed and
   1,359 with wires within 0.1 um of a changed cell). The routed nets' wire
   code is copied into the repaired database item by item, and each net's
   items and shapes are compared with the scratch session's.

The ECO's own figures, on the flow's extraction before and the repair's
estimate after (``eco_record.txt``)::

    ECO before: setup_slow -31.0, setup_endpoints_slow 82, hold_fast -8.8,
                hold_endpoints_fast 18, max_slew_slow 134, max_slew_fast 25
    ECO repair: setup_slow 6.0, hold_slow 17.4, hold_fast 2.0,
                max_slew_slow 1, max_slew_fast 0
    ECO: 156 cells added, 35 resized, 7 moved, 7 swapped in place
    ECO: attempt 1 routes 1828 nets (1359 over changed cells, 0 released before) and holds 153389
    [INFO DRT-0199]   Number of violations = 5610. (then 1090, 736, 50, 26, 26, 2, 2, 1, 1, 1, 0)
    ECO: detailed routing ended with 0 violations in attempt 1
    ECO: 1828 routed nets spliced (1359 replaced a wire), 156118 shapes, each as routed

The route took 38.7 min with a peak of 32.6 GB, while the continuous
integration ran beside it on the same cores; the trial route of the same
stage without the clock splits and shift cells (1,251 nets) took 20 min alone.
The router's last iteration (the twelfth) was the first without a violation,
so the stage had no margin in its iteration count on this run.

Before the splice, the router wrote its result into the database session
itself, and it crashed there (runs/m3c.rst); routed from DEF, it did not.

Sign-off of the ECO database
----------------------------

``make signoff`` ran ``signoff run`` on the ECO's database (eight jobs, with
``make handoff`` beside it) and then ``make -k checks CHECK_VARIANT=eco``.
The whole target took 3 h 2 min from the fresh clone. The verdict::

    SIGNOFF FAIL barbtail_dpa (not signed off): 23 passed; failed: routing, drc, electrical;
      open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``electrical`` failed only because its pending row had nothing left to cover:
no pin is over a slew, capacitance or fanout limit at any corner (run m3c:
134 slew pins at SS, 25 at FF, 28 at TT). The row is removed.

.. list-table:: Before and after the ECO, sign-off figures
   :header-rows: 1

   * - Figure
     - m3c (flow of b0daa04)
     - m3c-eco (ECO of 9c05e07)
   * - Setup at SS, func
     - -31.0 ps, 82 endpoints
     - -41.5 ps, 64 endpoints
   * - Hold at FF, func / shift
     - -8.8 ps (18) / -16.4 ps (19)
     - -6.4 ps (4) / -6.4 ps (7)
   * - Hold at TT
     - met
     - -2.2 ps (1)
   * - Pins over a slew limit (SS, FF, TT)
     - 134, 25, 28
     - 0, 0, 0
   * - Clock slew at TT (60 ps)
     - 80.6 ps on 26 pins
     - 70.7 ps on 10 pins
   * - Router check (routing class)
     - 0 violations
     - 841 violations
   * - Deck (drc class, its own sample)
     - passes
     - 197 markers in M2.S.6, M3.S.6 and M4.S.2
   * - Core clock at SS, ``make check-clocks``
     - 392.9 ps, 59.7 ps skew
     - 441.2 ps, 105.5 ps skew
   * - Trace clock at SS
     - 339.4 ps, 96.7 ps skew
     - 341.1 ps, 96.1 ps skew
   * - IR drop, worst rail
     - 0.96%
     - 0.96%

Causes, as read from the reports:

- Setup. The worst path runs from the lane 0 parser's ``sc_stream[0]``
  through ``wire35786``, a ``BUFx24`` that the ECO's slew repair added to its
  fanout tree (69 loads), and then a ``BUFx5`` with 32 loads at 126.7 ps, into
  the spill-state tag registers. The repair estimated the changed nets from
  their placement and read +6.0 ps; the routed nets read -41.5 ps.
- Routing and drc. Each of the router check's 841 pairs is a routed and a held
  net (for example ``_000413_`` and ``net18634``, corner spacing on M2). The
  scratch session's router reported no violation, so it does not hold corner
  spacing and the end-of-line rules against special wiring, which the held nets
  were. The deck's 197 markers lie at the same places.
- Core clock. The ECO routed 187 clock nets again (their wires passed within
  0.1 um of a changed cell), around the held wiring, and the core clock's
  latest sink (``u_peak.g_table[62]``) arrives 48 ps later than on m3c.
- Hold at TT. The ECO repairs SS and FF only; the one endpoint
  (``u_peak.g_table[23]`` into ``g_table[50]``'s scan input) misses by 2.2 ps at
  TT and by 6.4 ps at FF.

Own checks on the ECO's database (``make checks CHECK_VARIANT=eco``): Gray
pointers at most 123.3 ps and 23.0 ps spread at SS, 61.5 ps and 10.6 ps at
FF; utilization 52.13% starting, 54.46% final; SLVT 8.7%; scan shift through
16 chains in 2,331 cycles; four-state reset check with no unknown output;
lane latency 10.35 ns of 11.12 ns; floorplan check passes. check-clocks fails
at SS (above) and passes at FF (core 299.2 ps, 62.6 ps skew).

``make handoff`` built every view from this database and every read-back
passed.

What the next ECO takes from this run: release no clock net and only the nets
whose pins changed, or hold the others as ordinary fixed wiring that the router
checks in full; keep the slew repair off nets with little setup slack, or time
the routed result and repair again before the database is written; and repair
hold at TT as well.

Layout
------

.. image:: m3c_eco_routed.png

Cells coloured by unit (``scripts/layout_picture.py``); the picture matches
m3c's, since the stage moved seven cells and added 156.
