Placement of commit a318a84
===========================

This is the first run of the full RTL through detailed placement, with
``NUM_STREAMS`` = 12, scan flops, clock gates, 5% OCV, the 10% macro derate
and the clock uncertainties including the 40 ps skew estimate used before the
clock tree. The RTL was exported from the commit, so that edits in the working
tree did not restart synthesis. Eight threads were used.

Size
----

Synthesis gave far more cells than planned, mostly from the logic itself
rather than from flops:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan (16 streams)
     - Synthesis (12 streams)
     - After placement
   * - Cells, macros included
     - 52,000
     - 117,796
     - 115,725
   * - Flops (scan and reset synchronizer)
     - 14,000
     - 23,484
     - 23,484
   * - Clock gates
     -
     - 273
     - 273
   * - Buffers and inverters
     -
     - 20,499
     -
   * - Cell area (um2)
     - 9,300
     - 18,391
     - 18,282
   * - Macro area (um2)
     - 13,020
     - 10,214
     - 10,214
   * - SLVT share
     - at most 25%
     - 13.1%
     - 7.9%

Without buffers and ties, synthesis holds 97,275 logic cells, under the
specification's ceiling of 1.5 times 104,000 but almost twice the planned
52,000.

Floorplan
---------

At 52% the synthesized area gives a core of 287.17 x 191.43 um (3:2 within
0.01) in a die of 295.25 x 199.51 um with 4.05 um margins. The lane buffers
sit flush with the west core edge at the outer end of their quarters, the
transform's delay lines and the reference store flush with the east edge, and
the twelve stream buffers form two rows of three pairs flush with the north and
south edges. Each pair faces a 16.2 um channel, and the rows leave 60.7 um
west and 60.8 um east for the lane logic and the analysis path. The check on
the floorplan and placed databases passed (309 macro, 2,975 pin and 2 scan
checks, utilization 52.1% at the floorplan).

Timing
------

Setup holds at both corners. Hold misses by up to 58 ps at FF, almost all of it
on macro inputs (the kit's register files need about 50 ps of hold), which the
flow repairs after the clock tree, when the real arrivals are known.

.. list-table:: Worst slack after detailed placement, ideal clocks
   :header-rows: 1

   * - Clock
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - core_clk
     - +60.9
     - +266.4
     - -28.6
     - -58.3
   * - lane0_clk to lane3_clk
     - +483.9
     - +606.5
     - -28.4
     - -57.7
   * - trace_clk
     - +582.1
     - +762.8
     - -25.8
     - -40.0

The worst core paths start at the core reset synchronizer and run through its
fan-out buffers into the synchronous resets of the transform, cross-spectrum
and reference store::

    Startpoint: u_core_reset.rst_n$_DFF_PN0_
    Endpoint: u_ifft.u_twiddle1.u_rom.entry[8]$_DFF_P_
      92.7   92.7 ^ u_core_reset.rst_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      89.0  447.0 ^ place12270/Y (BUFx3_ASAP7_75t_L)
                             839.6   data arrival time
                             900.5   data required time
                              60.9   slack (MET)

Other units have at least 87 ps: the phase tracker (``u_config.u_control.q``
to ``u_tracker.result_fd``, 87.3 ps), the parsers (``vlan`` to ``stream``,
90.6 ps), the scheduler (93.5 ps) and the stream buffer controllers (112 ps and
more). Against their 800 ps bound, the synchronizer first stages keep at least
671 ps on the Gray write pointers, 610 ps on the read pointers and 540 ps on the
lane ready flags, and the boundary flags keep 385 ps. Across all four lanes the
read-pointer slacks spread over 76 ps and the write-pointer slacks over 15 ps,
an estimate of the per-bit spread before routing.

Flow
----

The run was repeated through ``make -f flow/flow.mk ci-flow`` with the final
scripts and gave the same macro placement (equal odb checksum) and the same
slacks. Its stage times on eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis (yosys 243, database 21)
     - 269
   * - floorplan, pins, macros, taps, grid
     - 65
   * - pin step and global placement skipped for placed pins
     - 22
   * - global placement with the constraint check
     - 402
   * - port buffers and setup repair
     - 94
   * - detailed placement, supply check and timing report (162)
     - 266
   * - early sign-off and floorplan check
     - about 120
   * - whole target, wall clock
     - 1,491

The timing report is left out of ``ci-place`` since then, which brings the
target to about 22 minutes, still above the 20 minutes aimed at for all of
continuous integration. Global placement is the largest part.

``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL, 112 s). It
noted 23,464 scan inputs without a driver, which is allowed until the chains
are stitched, and the reset ports, which are timed by their ``set_max_delay``
alone.

The flow repairs with the functional constraints only. A separate timing run of
the shift constraints on the placed database meets setup and misses hold by
58 ps at FF, on the transform's register-file data inputs as in functional
mode.

Not checked here: the clock tree, routing, parasitics and every figure that
depends on them, the scan chains, and the Gray-pointer spread, which needs
routed parasitics. The macro timing rests on typical-only
views and is an estimate.
