Release 1.0 run
===============

Release 1.0 is cut on commit c0f298d. Its database is run m3d's routed
database (the flow of commit df7d5a6, runs/m3d.rst) with the ECO stage of
commit c3da1a3, which added two swap steps to the one that m3d ran: faster
drivers for pins over the slew limit, and slower cells on the paths of pins
short of hold in shift mode.

Where it ran
------------

The stages up to the fill were those of run m3d, copied into the build folder
of a fresh clone under the project's usual place (so that the lock is found)
and dated by content (``scripts/stamps.py``), so ``make`` redid only the GDS
of the base run and the ECO stage. Three runs followed on the same database:

1. ``make signoff SIGNOFF_FLAGS="--release --record"`` in a clone of c3da1a3.
   The flow and the ECO stage ran and ``make checks`` ran, but the sign-off
   command refused the two options together::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2. ``signoff run signoff/barbtail_dpa.toml --record`` in the same clone
   (``build/signoff/record``, 78 minutes at eight cores), which wrote
   ``runs/signoff.csv``. Commit c0f298d holds that record and the pending
   list without the rows that this run showed empty (slew and record).
3. ``make signoff SIGNOFF_FLAGS=--release`` and, beside it, ``make handoff``
   in a fresh clone of c0f298d with the same build folder: the ECO stage was
   taken as current, so the release bars judged the same database.

ECO stage
---------

The ECO's table (``eco_result.rpt``) on the flow's extraction, before the
swaps, after them in the swapping session, and read again by the final
report::

    figure                       before     repair     routed
    setup_slow                     -1.2       23.6       23.6
    setup_endpoints_slow              2          0          0
    hold_slow                      15.0       15.0       15.0
    max_slew_slow                     9          0          0
    hold_fast                      -2.9        2.1        2.1
    hold_endpoints_fast               4          0          0
    swapped_cells                    35
    setup_swaps                      21
    hold_swaps                        6
    shift_swaps                       6
    slew_swaps                        2

The shift-mode session on the routed database listed six pins under 2 ps at
FF on the flow's extraction. Two had cells with a slower flavour on their
path, three each::

    ECO: shift-mode pin u_lane[1].u_path.u_drain.word_empty[0]$_DFFE_PP_/D (-4.0 ps), 3 of 3 cells of its path made slower
    ECO: shift-mode pin u_lane[0].u_parser.u_comb.sc_data0[19]$_DFF_P_/D (-2.9 ps), 3 of 3 cells of its path made slower
    ECO: slew round 1, 9 pins over the limit at SS, 2 drivers made faster
    ECO: slew round 2, 0 pins over the limit at SS, 0 drivers made faster

Sign-off
--------

The release run (``build/signoff/full``, about 75 minutes at eight cores)::

    SIGNOFF FAIL barbtail_dpa (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so slack and clocks, each with one
item on the pending list, fail. The record run on the same database (run 2
above) read the same figures and ended ``SIGNOFF FAIL ... 25 passed; failed:
electrical, record; open: slack, clocks``: electrical and record failed only
on their pending rows, which nothing failed under any more, and the rows went
out in commit c0f298d. In the release run record passes (17 of 17 items)::

    fail hold/shift/FF: -0.002064 ns (at least 0), u_lane[1].u_path.u_rx.flags_array[40]$_DFFE_PP_/QN to u_lane[1].u_path.u_drain.word_empty[0]$_DFFE_PP_/D; 1 of 52867 endpoints miss, by 0.002064 ns in all
    fail slew/func/TT: 61.992 ps (at most 60), u_tracker.g_stream[10].state_value[87]$_DFF_P_/CLK; 3 of 25550 pins over
    fail slew/shift/TT: 61.992 ps (at most 60), u_tracker.g_stream[10].state_value[87]$_DFF_P_/CLK; 3 of 25550 pins over

.. list-table:: Sign-off figures, run m3d and release 1.0
   :header-rows: 1

   * - Figure
     - m3d (df7d5a6)
     - release 1.0 (c0f298d)
   * - Setup at SS / TT / FF, func
     - +23.7 ps at SS
     - +23.7 / +221.7 / +281.5 ps
   * - Hold at FF, func / shift
     - +2.1 / -4.0 ps (1 endpoint)
     - +2.1 / -2.1 ps (1 endpoint)
   * - Hold at SS and TT
     - +15.0 and +10.4 ps
     - +15.0 and +10.4 ps
   * - Slew pins over the limit
     - 9 at SS
     - none
   * - Clock slew at TT
     - 62.0 ps on 3 pins
     - 62.0 ps on 3 pins
   * - Router check, deck, LVS
     - 0, 0 in 141 windows, pass
     - 0, 0 in 141 windows, pass
   * - Static IR drop, worst rail
     - 0.96% (6.7 mV)
     - 0.96% (6.7 mV)
   * - Power at the workload
     - not read here
     - 160.1 mW (113.1 mW of it macros, an estimate)
   * - Cells placed
     - 153,613
     - 153,613

The two flavour swaps for slew took the nine pins at SS (320.1 to 322.0 ps)
under the limit. The shift-mode swaps took the crossing from -4.0 to -2.1 ps
and left no cell of its path with a slower flavour.

Own checks
----------

``make checks CHECK_VARIANT=eco`` within ``make signoff``: reset_x, gray (worst bit 123.6 ps
at SS, widest spread 24.0 ps; 61.8 ps and 11.3 ps at FF), utilization (52.13%
starting, 54.54% final), vt (SLVT 8.8%, 13,482 of 153,613 cells), scan shift
(16 chains, 2,331 shift cycles), latency (10.35 ns of 11.12 ns) and the
floorplan check pass. check-clocks passes at FF (core 299.5 ps and 66.7 ps)
and fails at SS on the core clock, as on run m3d, whose clock cells the swaps
did not touch::

    clocks: core_clk   22712 sinks, 26 macro pins, insertion   440.1 ps, skew   112.0 ps  FAIL
    clocks: trace_clk   1028 sinks,  0 macro pins, insertion   316.1 ps, skew    41.7 ps  ok
    CLOCKS FAIL: 1 misses against 350 ps insertion and 80 ps skew

Hand-off
--------

``make handoff`` (38 min 25 s, peak 4.2 GB) wrote every view and passed every
read-back::

    handoff: barbtail_dpa.lef and barbtail_dpa.v agree on 1486 signal ports (north 515 on M5, south 513 on M5, east 170 on M4, west 288 on M4), supply pins VDD and VSS on M9, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP
    handoff: func.sdc read on barbtail_dpa.v with the SS libraries, 4492 commands, no object unmatched, 6 clocks as in the source (core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, trace_clk)
    handoff: shift.sdc read on barbtail_dpa.v with the SS libraries, 4475 commands, no object unmatched, 6 clocks as in the source (core_clk, lane0_shift_clk, lane1_shift_clk, lane2_shift_clk, lane3_shift_clk, trace_shift_clk)
    handoff: barbtail_dpa_ss.lib at SS against the block: 868 inputs (setup and hold), largest difference 0.00 ps (lane0_rx_data[15] setup, slack 2433.6 ps in the block), tolerance 1 ps; 596 outputs (clock to output), largest difference 3.02 ps (trace_out_data[166] setup, slack 1529.8 ps in the block), tolerance 10 ps; 8 constrained ports untimed in both
    handoff: barbtail_dpa_ff.lib at FF against the block: 868 inputs (setup and hold), largest difference 0.00 ps (lane0_rx_data[51] setup, slack 2559.8 ps in the block), tolerance 1 ps; 596 outputs (clock to output), largest difference 2.43 ps (trace_out_data[166] setup, slack 1730.1 ps in the block), tolerance 10 ps; 8 constrained ports untimed in both
    handoff: views in build/handoff, every read-back passed

The pin table is the same file, byte for byte, as run m3d's, and the Gray-bus
reports differ from m3d's only in the database path of their first line. The
layout picture drawn from the release database (``scripts/layout_dump.tcl``
and ``scripts/layout_picture.py``) is the same file as runs/m3d_routed.png, as
the swaps keep every shape.

What is open
------------

- Shift-mode hold at FF, -2.1 ps on the crossing into ``word_empty[0]``: no
  cell of its path has a slower flavour left. The flow of commit 59ffe37 lists
  shift-mode pins with their startpoints and gives a crossing a hold cell
  after global routing; on run m3d's tree it placed one, at this pin (its
  path read 39.9 ps in shift mode on the tree's database).
- Clock slew at TT, 62.0 ps on 3 pins of ``core_clk_gate_65_leaf_0_net``,
  whose worst sink read 37.6 ps at SS in the tree's placement estimate, under
  the 40 ps split limit. Commit 59ffe37 splits at 35 ps in two rounds.
- Core clock insertion and skew at SS (own check), 440.1 ps and 112.0 ps.
  Commit 59ffe37 sizes the gates above split nets back to their delay before
  the split; its global route estimate at SS read 487.1 ps and 74.5 ps of skew
  against 511.7 ps and 99.1 ps for m3d's (placement estimate on the global
  route's database, which reads higher than the routed check). The insertion
  cap needs a shorter tree as well: without the split, run m3c read 392.9 ps.
