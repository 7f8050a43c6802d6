Fault mends through layout (run m3g)
====================================

Run m3g takes the four RTL mends of commits 2c59d5c to 1a0a897 (a disable
during a slot, the command and result ports in reset, three-word frames, an
errored first record) through the whole flow, from synthesis, on the flow of
commit c91a720 (the core clock tree of run m3f) with three changes that the
run itself needed. It runs ``make signoff CORES=8 FLOW_CORES=10`` in a fresh
clone, the flow stages on ten threads.


.. image:: m3g_routed.png

The routed block, cells coloured by unit (``scripts/layout_picture.py`` on the
flow's routed database).

Synthesis and placement
-----------------------

Synthesis gives 143,387 cells (143,260 for release 1.0), so the mends cost
127 cells. The cells and the outline stay within the planned size and the
pinned die.

The first global placement stopped in the scan stitching::

    [ERROR FLW-0931] Scan: synchroniser stage u_lane\[1\].u_path.u_lane_logic_reset.stage1_q$_DFF_P_ drives 0 flops.

The timing-driven placement had put a buffer on the wire from that first stage
to its second, and the stitching looked for the second stage only through the
first stage's output inverter. Commit f811efb follows buffers and inverters up
to four deep and still requires exactly one second stage. Placement then went
through, with 16 chains of at most 2,080 flops.

The command and result ports' new gate takes the synchronised core reset.
On the placed database at SS with ideal clocks, the port path from the
synchroniser's output flop reads 336.5 ps against 380 ps required (+43.5 ps,
``res_valid``, through two reset-tree buffers, the gate and the output
buffer). The path from the ``core_rst_n`` pin through the synchroniser's clear
to the port is not timed, since the timer does not follow clear-to-output
arcs; with them enabled it read 562.8 ps. The integration notes give that
figure (section Port budgets).

Global route
------------

The first global route stopped before its first iteration::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (480, 236) usage=65450 limit=3300

The edge lies at (274, 135) um, in a gcell that holds nine leaf split buffers.
A usage of 65,450 is an underflow of a 16-bit count. The tree builder had
given 370 clock nets one double-spacing rule each (``CTS_NDR_*``). The same
stage on the same database, in two experiment folders, routed with no
overflow with those rules taken off (2 min 20 s, 1,612,619 um of wire) and
with every rule taken off. Commit 395786f takes the tree builder's rules off
before global routing and keeps the core trunk's wide rule.

The global route then had no overflow, and the repairs gave:

=========================  ===========  =========  ==========  =========
After global routing       setup SS     hold SS    setup FF    hold FF
=========================  ===========  =========  ==========  =========
before repair              -41.7 ps     +10.0 ps   +227.7 ps   -10.8 ps
after repair               +27.3 ps     +24.3 ps   +227.6 ps   +8.9 ps
=========================  ===========  =========  ==========  =========

with 27 slew pins repaired, and 2 shift-mode hold cells from 21,606 listed
pairs (m3f: setup +30.7 ps, FF hold +6.8 ps, 16 hold cells).

Detailed route
--------------

The first detailed route was killed by the kernel for memory at 70% of its
first iteration (17 min 19 s, 47.2 GB resident, with a testbench compile of
about 3 GB beside it on the 47 GB machine). Runs m3d to m3f peaked at 48.8 to
48.9 GB on eight threads. A 32 GB swap file was added to the machine (not part
of the project) and the stage was started again. It routed clean after six
iterations in 1 h 5 min (the stage 1 h 9 min), with a peak of 47.6 GB in the
router (48.7 GB for the stage, about 3 GB of it in swap), against 2 h 47 min
on eight threads for m3f::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:37:21, elapsed time = 01:05:08, memory = 3692.84 (MB), peak = 47600.41 (MB)

ECO
---

The ECO stage read the routed database with the flow's extraction and swapped
18 cells between threshold-voltage flavours, keeping every wire::

    ECO before: setup_slow -1.2, setup_endpoints_slow 1, ... hold_fast -5.9, hold_endpoints_fast 2, ...
    ECO: shift-mode pin u_front.u_ref_store.u_store.u_macro/raddr_in[6] (0.3 ps), 1 of 1 cells of its path made slower
    ECO: 18 cells swapped in place (11 for setup, 5 for hold, 1 for shift-mode hold, 1 for slew, a cell may count twice)
    ECO repair: setup_slow 16.1, setup_endpoints_slow 0, hold_slow 22.4, ... hold_fast 4.2, hold_endpoints_fast 0, ...

Clock insertion
---------------

``make check-clocks CHECK_VARIANT=base`` on the routed database (the ECO
swaps no clock cell) passes for every clock at both corners:

==========  ==================  ==================  ================
Clock       SS insertion, skew  FF insertion, skew  m3f at SS
==========  ==================  ==================  ================
core_clk    344.6 ps, 59.0 ps   249.6 ps, 37.1 ps   370.4 ps, 66.1 ps
trace_clk   327.8 ps, 46.8 ps   196.6 ps, 24.5 ps   309.5 ps
lanes       at most 179.8 ps,   at most 109.4 ps,   at most 142.7 ps
            37.7 ps             26.9 ps
==========  ==================  ==================  ================

The core tree is m3f's (the flow of c91a720), on a new placement and without
the tree builder's wire rules on its lower nets. Its latest registers are now
``u_peak.g_table[27]`` (344.6 ps) and its earliest 285.6 ps. Why it reads
25.8 ps less than m3f's routed tree was not analysed, so the margin of 5.4 ps
under the cap is that of this placement, not a property of the tree. The
lane and trace clocks, whose trees the tree builder makes, read 18 to 37 ps
more than in m3f, which fits the loss of their double spacing, but that too
was not checked path by path.

Sign-off
--------

``signoff run`` on the ECO's database (part of ``make signoff``, 1 h 30 min)::

    SIGNOFF FAIL barbtail_dpa (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Slack passes 48 of 48 items (both modes, SS and FF, 5% OCV, extracted
parasitics), and lock, size, placement, structure, design, grid, equiv,
crossings, lvs, coverage, bench, macros, power, electrical, parasitics,
corners, rtl, ir, drc, gatesim, mutants, exceptions, constrained, sdc,
routing, goals and record pass. Clocks fails 2 of its 40 items::

    fail slew/func/TT: 61.456 ps (at most 60), u_cmd.u_reply_queue.g_entry[0].entry_word[26]$_DFF_P_/CLK; 9 of 25554 pins over
    fail slew/shift/TT: 61.456 ps (at most 60), u_cmd.u_reply_queue.g_entry[0].entry_word[26]$_DFF_P_/CLK; 9 of 25554 pins over

The pin's leaf net (``core_clk_gate_67_leaf_1_net``) is a ``BUFx12f``
driving 30 registers over about 8 x 20 um, without a wire rule. The leaf
split before global routing judges the SS slew of the placement estimate at
35 ps, and the ECO's slew round Liberty's limits at SS, so neither sees the
60 ps cap at TT. Run m3e read 45.3 ps at TT with the tree builder's
double-spacing rules still on; this run took them off before global routing
(395786f), so the extra coupling is the likely cause, as is the higher lane
and trace insertion, but that was not checked. The miss stands in
``signoff/pending``.

Own checks
----------

``make checks CHECK_VARIANT=eco`` on the ECO's database passes every check:
reset-x, Gray pointers (SS worst 237.9 ps and widest spread 133.4 ps, on lane
3's write pointer, against 800 ps and 150 ps; FF 106.2 ps and 53.0 ps),
utilization (52.12% starting, 54.53% final, 153,375 cells), SLVT share
(8.7%), clocks (the figures above), the scan shift simulation (16 chains,
2,336 shift cycles, longest 2,080 flops), lane latency (10.35 ns of
11.12 ns) and the floorplan check. The clock insertion row is therefore
removed from ``signoff/pending``. The Gray spread on lane 3 (133.4 ps) is
wider than release 1.0's 24.0 ps; it was not analysed.
