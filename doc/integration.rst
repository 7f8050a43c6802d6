===============================
Barbtail-DPA integration notes
===============================

Barbtail-DPA is one hard block, ``barbtail_dpa``, of about 264 x 176 um in
ASAP7, placed between the capture engine (north) and the trace memory
controller (south), with the four PCS lanes on its west edge and the core
clock, command, result and test pins on its east edge. Ports, frame format
and registers are given in the interface specification, and the floorplan in
the plan, section Floorplan.

Hand-off views
==============

``make`` builds every view from the final routed database under ``build/``.
None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Final layout, with the macros' and cells' layouts merged
   * - LEF
     - Abstract with the outline, the signal pins on M4 (east and west) and
       M5 (north and south), the VDD and VSS pins on the M9 straps, and
       obstructions over M1 to M9
   * - Liberty
     - Timing model of the block at the slow and fast corners
   * - Netlist
     - Final Verilog netlist, with scan stitched
   * - SPEF
     - Extracted parasitics at the slow (maximum RC) and fast (minimum RC)
       corners
   * - SDC
     - Two files, one for ``func`` and one for ``shift``
   * - Gray-bus report
     - For every lane, the delay of each bit of the write and read pointer
       buses from launch to the first synchroniser flop, and the spread per
       bus, from routed parasitics at both corners

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 10 22 16 16 16

   * - Clock
     - Edge
     - Frequency
     - Insertion cap
     - Skew cap
     - Relation
   * - ``lane0_clk`` to ``lane3_clk``
     - west
     - 390.625 MHz +-100 ppm
     - 350 ps
     - 80 ps
     - asynchronous to all
   * - ``core_clk``
     - east
     - 1.0 GHz
     - 350 ps
     - 80 ps
     - asynchronous to lanes and trace
   * - ``trace_clk``
     - north
     - 500 MHz
     - 350 ps
     - 80 ps
     - asynchronous to core

Every clock pin is driven from outside at its full rate, and the block divides
none of them. A lane clock may stop at any time, including through a core
reset, and the block recovers when it returns. The PCS and trace-bus
neighbours budgeted their ports against the insertion and skew caps above,
which the project measures over every register of every clock. In the
``shift`` mode every domain runs from ``core_clk`` through a clock mux at its
root, at 100 MHz.

Resets
======

Each of the six reset ports (``lane0_rst_n`` to ``lane3_rst_n``,
``core_rst_n``, ``trace_rst_n``) is active low, asserted asynchronously and
released through a synchroniser inside the block. A pulse of any width resets
its domain, even with the domain's clock stopped, and the chip needs no reset
sequence between domains. A core reset also empties every lane's elastic
buffer, and a lane reset empties that lane's buffer on the core side. While a
domain is in reset its ports accept nothing (see the interface
specification, section Resets).

Port budgets
============

Port delays count from the mean clock arrival at the block's port registers,
because the chip clock tree balances registers across blocks and the
neighbours budgeted our insertion separately. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``laneN_rx_*``
     - laneN
     - 1.0 ns
     -
   * - ``cmd_*``, ``res_ready``
     - core
     - 450 ps
     -
   * - ``cmd_ready``, ``res_*`` outputs
     - core
     -
     - 550 ps
   * - ``trace_in_*``
     - trace
     - 900 ps
     -
   * - ``trace_out_*``
     - trace
     -
     - 900 ps
   * - ``scan_*``, ``scan_en`` in shift
     - core
     - 2.0 ns (20%)
     - 2.0 ns (20%)

The trace bus passes through the block in two trace cycles, with its pins in
the middle third of the north and south edges in ascending bit order. A lane
word reaches the core-domain read register within 2 lane cycles plus 6 core
cycles, which the instrument's timestamp correction assumes.

Scan
====

There are 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
inside one clock domain: one per lane, one for the trace pipeline and eleven
in the core, the longest about 1,100 flops. For shift, ``test_mode`` is 1,
which clocks every domain from ``core_clk``, and ``scan_en`` is 1, which also
opens every clock gate. In functional operation both must be held at 0. The
flow's scan report gives the chain that each scan port serves and its length.

Power
=====

VDD and VSS are the M9 straps of the block's grid, and the chip grid connects
to them from above. Signals use M1 to M7 only. The block keeps its static
drop within 2% of the supply (14 mV at 0.7 V), measured from its M9 pins at
the workload's power. The chip grid's drop to those pins adds to it and must
be budgeted at the chip level.

What is estimated
=================

The SRAM macros have typical-corner views only. Their timing carries a 10%
derate at every corner, and every figure that rests on them (macro path
slack, the Liberty model's macro arcs, macro power and the drop that it
causes) is an estimate. The macro power figures are the specification's
estimates (2.0 mW per ``fakeram_256x64``, 1.2 mW per ``fakeregfile_64x64``,
0.8 mW per ``fakeregfile_32x46``) plus our own 1.5 mW for the
``fakeregfile_128x64`` reference store, for which the specification gives no
figure.
