==============================
Barbtail-DPA integration notes
==============================

Barbtail-DPA is one flat hard block, ``barbtail_dpa``, in ASAP7 at 1.0 GHz.
It sits between the capture engine to the north and the trace memory
controller to the south. The four PCS lanes come in on its west edge, the
core clock, command, result and test pins are on its east edge, and the
512-bit trace bus enters at the north edge and leaves at the south edge. This
build has 12 streams (``NUM_STREAMS``) and 22 SRAM macros. From run m2d on,
the outline is pinned at a die of 316.925 x 213.960 um (67,809 um2) with a
core of 308.83 x 205.74 um. The interface specification says what the ports
do, and the plan says how the block works inside.

These notes describe the last finished layout, the RTL of commit 7d2d12d
laid out as run m3i (runs/m3i.rst) and taken through the ECO stage of commit
9f59369 as run m3i-eco (runs/m3i_eco.rst). The RTL has since been mended in
the scheduler's time-out (commit 14ec25f), and that RTL has no finished
layout yet, so the views of run m3i-eco hold the fault. Figures name the run that
produced them. Most come from run m3i-eco's database, read by the sign-off
command, by ``make checks CHECK_VARIANT=eco`` and by ``make handoff`` on
commit 10966bb. Its ECO swapped six cells between threshold-voltage flavours,
resized three drivers and routed 16 nets again.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final
database of the flow's ECO stage, or of the base run with
``HANDOFF_VARIANT=base``. The views are built on demand and never kept in the
repository. The figures of this section come from ``make handoff`` on run
m3i-eco's database.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - View
     - File
     - Content
   * - Layout
     - ``barbtail_dpa.gds``
     - Final layout with metal fill, with the cell and macro layouts merged
   * - Abstract
     - ``barbtail_dpa.lef``
     - Outline, signal pins on M4 (east and west) and M5 (north and south),
       VDD and VSS pins on the M9 straps, and one obstruction per layer that
       the block occupies
   * - Netlist
     - ``barbtail_dpa.v``
     - Final Verilog netlist with the scan chains stitched, without supply
       ports
   * - Parasitics
     - ``barbtail_dpa_ss.spef``, ``barbtail_dpa_ff.spef``
     - Extracted RC of the final database. The kit has one set of extraction
       rules, so both files are the same extraction.
   * - Timing model
     - ``barbtail_dpa_ss.lib``, ``barbtail_dpa_ff.lib``
     - Liberty model of the functional mode at SS and at FF, each written in
       a session of its own. The constraints are read without the port
       driving cell, because the model writer would count its delay into
       every arc.
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - Plain SDC written by OpenSTA from our constraints, in ps and fF, naming
       only ports and objects of the netlist
   * - Gray-bus report
     - ``gray_ss.txt``, ``gray_ff.txt``
     - Each pointer bit's launch flop, first synchronizer flop and arrival,
       and the spread of each bus, from routed parasitics
   * - Pin table
     - ``pins.rst``
     - Every pin by edge and bus with its layer, centre, pitch and size
   * - Read-back record
     - ``readback.txt``
     - The result of reading each view back, copied only when all passed

Every view is read back once, and ``make handoff`` fails on any mismatch
(``make handoff-bad`` shows each check failing on a spoiled copy). The abstract
and the netlist are read together and must agree on every port in both
directions, and on run m3i-eco they agreed on all 1,486 signal ports (515 north
and 513 south on M5, 170 east and 288 west on M4). Each SDC is read on the
netlist with the SS libraries, and no object may go unmatched and the clocks
must equal the source's. Both did, with 4,492 commands in ``func.sdc`` and
4,475 in ``shift.sdc`` and the same six clocks. Each model is timed as an
instance and compared port by port with the block's own timing at its corner,
with the same parasitics and without the derates and uncertainty, which the
model writer leaves out. The setup and hold arcs of all 868 timed inputs
agreed exactly (tolerance 1 ps), and the clock-to-output arcs of the 596 timed
outputs agreed within 2.5 ps at SS and at FF (tolerance 10 ps), since
the model leaves out the port wire's resistance into the outside load.

Note that the models carry no on-chip variation and no clock uncertainty.
With our 5% derates the block has up to 29.8 ps less slack at SS and 19.0 ps
at FF than its model, so the chip's own derates must be applied to the instance.
Time the model with propagated clocks, because with ideal clocks the timer
takes the block's clock insertion off its checks. The eight unused
``cmd_data[39:32]`` inputs are unconnected and not timed, and the six reset
inputs carry only their 800 ps bound. For the chip's LVS the netlist's
supplies must be joined by name, or a netlist with supply ports written with
``write_verilog -include_pwr_gnd``.

Pins
====

The table summarizes the pin table that ``make handoff`` wrote from run
m3i-eco's database (``scripts/pin_table.tcl``). It is the same file, byte
for byte, as the one written from run m3h's, and every group lies where run
m3b first placed it.
Coordinates are pin centres. Every group is
one run of pins 0.096 um apart. Within the command, result and lane groups
the bits are in the order that pin placement chose, and ``pins.rst`` in the
hand-off folder gives every pin.

.. list-table:: Signal pins, run m3i-eco
   :header-rows: 1
   :widths: 12 40 8 8 32

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position (um)
   * - North
     - ``trace_in_data[0:255]``, ``trace_clk``, ``trace_rst_n``,
       ``trace_in_data[256:511]``, ``trace_in_valid``, in this order from
       west to east
     - 515
     - M5
     - y 213.918, x 133.836 to 183.180
   * - South
     - ``trace_out_data[0:511]``, ``trace_out_valid``, from west to east
     - 513
     - M5
     - y 0.042, x 133.836 to 182.988
   * - East
     - ``cmd_data``, ``cmd_valid``, ``cmd_last``, ``cmd_ready``
     - 67
     - M4
     - x 316.883, y 114.444 to 120.780
   * - East
     - ``core_clk``, ``core_rst_n``
     - 2
     - M4
     - x 316.883, y 113.388 and 113.292
   * - East
     - ``res_data``, ``res_valid``, ``res_last``, ``res_ready``
     - 67
     - M4
     - x 316.883, y 103.788 to 110.124
   * - East
     - ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - 18
     - M4
     - x 316.883, y 73.260 to 74.892
   * - East
     - ``scan_in[15:0]``
     - 16
     - M4
     - x 316.883, y 55.500 to 56.940
   * - West
     - lane 0 (``lane0_clk``, ``lane0_rst_n``, ``lane0_rx_*``)
     - 72
     - M4
     - x 0.042, y 159.372 to 166.188
   * - West
     - lane 1
     - 72
     - M4
     - x 0.042, y 108.012 to 114.828
   * - West
     - lane 2
     - 72
     - M4
     - x 0.042, y 99.084 to 105.900
   * - West
     - lane 3
     - 72
     - M4
     - x 0.042, y 47.628 to 54.444

The trace pins lie in the middle third of the north and south edges in
ascending bit order, as the capture engine and the trace memory controller
expect. The supply pins are given under Power.

Clocks
======

The six clocks are asynchronous to each other, and the block divides none of
them. A lane clock may stop at any time, also through a core reset, and the
lane returns to service when its clock comes back. The PCS and trace-bus
neighbours budgeted 350 ps of insertion and 80 ps of skew for each of our
clocks, and they should check the figures below against that budget.

Insertion is the latest arrival at a register or macro clock pin, counted
from the clock port. Skew is the latest minus the earliest arrival in the
domain. Both were measured with ``make check-clocks`` on run m3i-eco's
database (whose ECO touches no clock cell or clock net), with the flow's own extraction,
propagated clocks and no on-chip variation. Sinks include the macro clock
pins. The constraints drive every port with a ``BUFx4_ASAP7_75t_R``, which
stands for the neighbour's output stage. Its delay is left out, and the wire
from the port to the first cell counts as ours. The check takes that delay as
the arrival at the nearest cell on the port's net less the Elmore delay of the
wire to it (17.0 ps at SS on the core clock, 19.8 ps on the trace clock).

.. list-table:: Clock insertion and skew, run m3i-eco
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 14

   * - Clock
     - Edge
     - Sinks
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
     - Against 350 / 80 ps
   * - ``lane0_clk``
     - west
     - 460
     - 121.3
     - 13.7
     - 83.3
     - 15.2
     - met
   * - ``lane1_clk``
     - west
     - 460
     - 124.8
     - 11.6
     - 85.8
     - 12.7
     - met
   * - ``lane2_clk``
     - west
     - 460
     - 112.9
     - 10.8
     - 72.5
     - 8.9
     - met
   * - ``lane3_clk``
     - west
     - 460
     - 123.8
     - 23.2
     - 86.8
     - 25.2
     - met
   * - ``core_clk``
     - east
     - 22,740
     - 342.2
     - 62.6
     - 264.5
     - 49.8
     - met
   * - ``trace_clk``
     - north
     - 1,028
     - 315.2
     - 44.1
     - 196.1
     - 26.8
     - met

The core clock has the least margin, 7.8 ps at SS, at its latest register
(``u_tracker.phase_step[15]``). Its tree has ten stages from the pin, and the
root buffer alone takes 59 ps at SS. Counted with the driving cell, the core
clock read 359.2 ps at SS and the trace clock 334.9 ps on run m3i's ECO
database, whose tree and clock wires run m3i-eco keeps. The same flow gave
346.4 ps on run m3h and 344.6 ps on run m3g, both with the driving cell
counted, so the tree's insertion moves by 10 ps or more between placements.

Port budgets
============

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. The chip clock tree balances registers
across blocks, and the neighbours budgeted our insertion separately (see
Clocks). At sign-off every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 5 fF. Minimum input and output delays are 0. The six
reset ports are bounded at 800 ps from the pin to their reset synchronizers
in both modes, with no hold check. A reset port only clears synchronizers,
which release it on their own clock, so it is bounded like a crossing.
``core_rst_n`` also takes ``cmd_ready`` and ``res_valid`` low at once, through
its synchronizer's clear and the gates on those two ports. The timer does not
follow clear-to-output arcs, so that path has no bound. It read 0.56 ns at
SS on the placed design of run m3g, so a reset asserted less than that
before a core edge can still let a word move at that edge.

.. list-table:: Functional mode (``func``)
   :header-rows: 1
   :widths: 44 18 19 19

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``laneN_rx_data``, ``laneN_rx_valid``, ``laneN_rx_sop``,
       ``laneN_rx_eop``, ``laneN_rx_empty``
     - ``laneN_clk``
     - 1,000
     -
   * - ``cmd_data``, ``cmd_valid``, ``cmd_last``, ``res_ready``
     - ``core_clk``
     - 450
     -
   * - ``cmd_ready``, ``res_data``, ``res_valid``, ``res_last``
     - ``core_clk``
     -
     - 550
   * - ``trace_in_data``, ``trace_in_valid``
     - ``trace_clk``
     - 900
     -
   * - ``trace_out_data``, ``trace_out_valid``
     - ``trace_clk``
     -
     - 900
   * - ``scan_in[N]``, ``scan_out[N]`` (N = 0 to 3)
     - ``laneN_clk``
     - 512
     - 512
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``trace_clk``
     - 400
     - 400
   * - ``scan_in[15:5]``, ``scan_out[15:5]``
     - ``core_clk``
     - 200
     - 200
   * - ``test_mode``, ``scan_en``
     - constant
     - held at 0
     -

In the functional mode the scan ports carry 20% of their chain's clock
period. In the shift mode every data port gets 20% of the 10 ns shift
period, counted from the mean arrival at the registers of its own domain,
which the core clock reaches through that domain's test mux and tree.

.. list-table:: Scan shift mode (``shift``), ``core_clk`` at 10 ns
   :header-rows: 1
   :widths: 44 18 19 19

   * - Ports
     - Registers
     - Input delay (ps)
     - Output delay (ps)
   * - ``laneN_rx_*``, ``scan_in[N]``, ``scan_out[N]`` (N = 0 to 3)
     - lane N
     - 2,000
     - 2,000
   * - ``trace_in_*``, ``trace_out_*``, ``scan_in[4]``, ``scan_out[4]``
     - trace
     - 2,000
     - 2,000
   * - ``cmd_*``, ``res_*``, ``scan_in[15:5]``, ``scan_out[15:5]``
     - core
     - 2,000
     - 2,000
   * - ``test_mode``, ``scan_en``
     - constant
     - held at 1
     -

Trace bus
=========

The trace bus passes through two registered stages on ``trace_clk``
(500 MHz). Stage 1 is a bank just below the north macro row and stage 2 a
bank just above the south row, both in the middle third and in ascending bit
order. Between them the bus crosses both macro rows on M5 to M7, above the
macros' M1 to M4 obstructions.

A word offered on ``trace_in_data`` with ``trace_in_valid`` comes out on
``trace_out_data`` with ``trace_out_valid`` two trace cycles later. The valid
bits load every cycle. The data stages load only when their valid input is
1, so ``trace_out_data`` holds the last valid word while ``trace_out_valid``
is low. After a trace reset it is free until a valid word has come out.
There is no back-pressure.

With 900 ps outside the block on each side, the block has 1,100 ps of the
2 ns period from the north pins to stage 1 and from stage 2 to the south
pins, less the 60 ps setup uncertainty of the trace clock. The path from
stage 1 to stage 2 has a whole period.

Scan and test
=============

For scan, ``test_mode`` is held at 1. A test mux at the root of every lane
clock and of the trace clock then selects ``core_clk``, so the whole block
shifts from the core clock pin at 10 ns (100 MHz). The lane and trace
registers are clocked through their mux and their own tree, about half a
nanosecond after the core registers at SS. ``scan_en`` at 1 makes every scan
flop take its scan input and opens every clock gate. In functional operation
both must be held at 0.

There are 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and
stays inside one clock domain. The flow stitches the chains by location
after global placement, so their order changes from run to run. It writes
the order (chain, domain, position from ``scan_in``, flop) to
``scan_chains.txt`` in its results folder, which is not yet one of the
hand-off views. The core is cut into eleven bands of equal flop count from
north to south, and each core chain runs west along the upper half of its
band and back east along the lower half, so both ends lie near the test
pins. A synchronizer's first stage is always followed in its chain by its
second stage, so no chain ends on one.

.. list-table:: Scan chains, run m3i-eco (flop counts) and run m2d (contents)
   :header-rows: 1
   :widths: 12 12 12 64

   * - Chain
     - Domain
     - Flops
     - Contents
   * - 0 to 3
     - lane 0 to 3
     - 455 each
     - The lane's receive side: boundary bits beside the elastic buffer,
       write data register, Gray write pointer, drop counter and the read
       pointer synchronizer
   * - 4
     - trace
     - 1,026
     - Both trace stages (2 x 512 data bits) and the two valid bits
   * - 5 to 15
     - core
     - 2,055 to 2,080
     - One band each from north (5) to south (15), so a unit spreads over
       the chains of the bands it covers. Chains 5 and 6 hold mostly the
       phase trackers, part of the stream router, lane 0's parser and the
       controllers of the north stream buffers (streams 0 to 5). Chains 7
       to 11 hold mostly the
       stream router, lane 1's parser, the command decoder, the
       configuration registers and the peak search. Chains 12 to 15 hold
       mostly lane 2's and lane 3's parsers, the transform, the read
       selection and the controllers of the south stream buffers (streams 6
       to 11). The core side of each lane path sits in these chains too.

The longest chain, 2,080 flops in run m3i-eco, takes 2,080 shift cycles, about
21 us at 10 ns. The contents column was read on run m2d's chains and not
again on run m3i-eco's. The reset synchronizers, built from ``DFFASRHQNx1``, are not
scan flops and are in no chain.

Resets
======

Each domain has its own active-low reset port (``lane0_rst_n`` to
``lane3_rst_n``, ``core_rst_n``, ``trace_rst_n``). It is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, so a pulse of any width resets the domain fully, even while its
clock is stopped. While a domain is in reset its ports accept nothing
(``cmd_ready`` is low, lane words are dropped and ``trace_out_valid`` is
low). The interface specification, section Resets, gives the port behaviour
edge by edge.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect inside the block
   * - ``laneN_rst_n``
     - That lane's receive side and drain reset, its buffer empties, and the
       frame in progress in its parser ends bad, which marks the half it
       touched as ERRORED. Other lanes, the core and the trace pipeline go on.
   * - ``core_rst_n``
     - Configuration returns to its reset values (analysis disabled), every
       stream buffer is empty, trackers and counters are cleared, the result
       queue is emptied and every lane's elastic buffer empties on both
       sides. The trace pipeline goes on.
   * - ``trace_rst_n``
     - The two stages' valid bits clear. Other domains go on.

Each side of a lane's elastic buffer takes both the lane reset and the core
reset. A lane whose clock is stopped through a core reset therefore stays
out of service until its clock returns and its start-up handshake completes.

Power
=====

The supply pins are the M9 straps of the block's grid, and the chip grid
connects to them from above. Signals use M1 to M7 only.

.. list-table:: Supply pins, run m3i-eco (the hand-off LEF; the same as in runs m3b and m3d)
   :header-rows: 1
   :widths: 10 10 10 36 14 20

   * - Net
     - Straps
     - Layer
     - Centres, x (um)
     - Pitch (um)
     - Size (um)
   * - VDD
     - 29
     - M9
     - 9.430 to 309.870
     - 10.730
     - 1.600 x 205.758
   * - VSS
     - 29
     - M9
     - 7.030 to 307.470
     - 10.730
     - 1.600 x 205.758

The straps run north to south, centred at y 106.920.

The block may use 2% of the 0.7 V supply (14 mV) as static drop on each
rail, measured from its M9 pins at the workload's power. The chip grid's drop
to those pins adds to it and must be budgeted at the chip level. The sign-off
analysis of run m3i-eco gave 1.29% (9.0 mV) on VDD and 0.96% (6.7 mV) on VSS, so
the block uses about two thirds of its share. The macro power in the analysis is the
specification's estimate, so the drop is an estimate too.

Macros
======

.. list-table:: Macros
   :header-rows: 1
   :widths: 26 22 8 14 30

   * - Use
     - Macro
     - Count
     - Size (um)
     - Place
   * - Lane elastic buffer
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - west edge, pins east
   * - Stream buffer
     - ``fakeram_256x64``
     - 12
     - 16.72 x 42.0
     - north and south rows
   * - Spill bank
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - west end of each row, pins east
   * - Transform delay 128 and 64
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - east edge, pins west
   * - Transform delay 32
     - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - east edge, pins west
   * - Reference store
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - east edge, pins west

Every macro sits behind a wrapper whose macro instance is ``u_macro``. The
kit gives the macros a typical-corner view only. Their timing therefore
carries a 10% derate at every corner, and every figure that rests on them
(macro path slack, the macro arcs in the Liberty model, macro power and the
drop it causes) is an estimate.

Gray-bus report
===============

Each lane has a 7-bit Gray write pointer into the core domain and a 7-bit
Gray read pointer back into the lane domain. Each bit must reach its first
synchronizer flop within 800 ps of launch, and the bits of one bus may spread
by at most 150 ps. The report measures each bit from the launch flop's clock
pin to the first synchronizer flop's D pin, with propagated clocks and the
late derates of the functional constraints. On run m3i-eco's database
(``make handoff``, and ``make checks CHECK_VARIANT=eco``) every bus passes.
The worst bit is 147.7 ps and the widest spread 48.9 ps, both at SS on
``lane3.wptr_gray``.

.. list-table:: Gray buses, run m3i-eco
   :header-rows: 1
   :widths: 20 28 12 28 12

   * - Bus
     - Arrival SS (ps)
     - Spread SS (ps)
     - Arrival FF (ps)
     - Spread FF (ps)
   * - ``lane0.wptr_gray``
     - 97.0 to 108.6
     - 11.7
     - 49.3 to 54.6
     - 5.3
   * - ``lane0.rptr_gray``
     - 98.5 to 115.8
     - 17.2
     - 50.5 to 58.5
     - 8.0
   * - ``lane1.wptr_gray``
     - 98.6 to 138.9
     - 40.3
     - 50.4 to 67.9
     - 17.5
   * - ``lane1.rptr_gray``
     - 98.4 to 112.5
     - 14.1
     - 50.4 to 57.3
     - 6.9
   * - ``lane2.wptr_gray``
     - 98.9 to 111.6
     - 12.7
     - 50.7 to 56.2
     - 5.5
   * - ``lane2.rptr_gray``
     - 101.0 to 120.7
     - 19.7
     - 51.5 to 61.2
     - 9.7
   * - ``lane3.wptr_gray``
     - 98.7 to 147.7
     - 48.9
     - 50.6 to 71.1
     - 20.5
   * - ``lane3.rptr_gray``
     - 99.3 to 111.2
     - 11.9
     - 50.8 to 56.5
     - 5.7

The SS and FF parasitics are one extraction, because the kit has one set of RC
rules, so the FF figures differ from the SS figures only by the cell
libraries. The report lists every bit. The widest bus at SS reads::

    bit  lane3.wptr_gray  0  u_lane[3].u_path.u_rx.wptr_gray[0]  u_lane[3].u_path.u_drain.u_wptr_sync.stage1_q[0]  147.7  pass
    bit  lane3.wptr_gray  6  u_lane[3].u_path.u_rx.wptr_gray[6]  u_lane[3].u_path.u_drain.u_wptr_sync.stage1_q[6]   98.7  pass
    bus  lane3.wptr_gray  all  7 bits, arrival 98.7 to 147.7 ps, spread 48.9 ps  pass

The flop names are shortened here by their cell suffixes. The synthesis keeps
each pointer's registers as the RTL has them, so every Gray bit, the top one
included, has a flop of its own.

Known limitations
=================

The layout of run m3i-eco is signed off, and the RTL mended since is not.
``signoff run --release`` on run m3i-eco's database gave SIGNOFF PASS. Setup and hold pass in both modes at
SS, TT and FF, no pin is over a slew, capacitance or fanout limit, and the
router check, the DRC deck, LVS and the static IR drop pass. The following
limits remain.

* The core clock meets its insertion cap at SS by 7.8 ps only (see Clocks).
* The worst slew at SS is 314.7 ps against Liberty's 320 ps, on the input
  buffer of a port (``input1107/A``), so it depends on the driving cell that
  the constraints assume.
* Macro timing rests on typical-only models and is an estimate.
* The DRC deck ran 258 rules with no violation. The 93,382 markers of the
  kinds that stock blocks also show are not judged.
* There is no constrained capture mode (``test_mode`` at 1 with ``scan_en``
  at 0). Only ``func`` and ``shift`` are timed.
