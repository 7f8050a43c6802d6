First pass to GDS (run m2a)
===========================

This is the first run of the whole flow with scan chains, clock trees and
routing. It ran from a clean export of commit 3f2a379 (RTL of 9765d0b, with
the phase and reset fixes of the second plan review) on eight threads. Three
attempts were stopped on the way, and each stop changed the flow before the
next one. The stages before the stop were kept and not run again, except that
the RTL change of 9765d0b restarted the last attempt from synthesis.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitched the chains after global placement, in the
same session, and the constraint check that follows found nothing open::

    [INFO FLW-0937] Scan: chain 0 (lane0) has 451 flops.
    [INFO FLW-0937] Scan: chain 4 (trace) has 1026 flops.
    [INFO FLW-0937] Scan: chain 5 (core) has 1891 flops.
    [INFO FLW-0920] Constraint check: 0 unstitched scan inputs and 23737 scan enable pins left out.

The core chains hold about 1,890 flops each, against about 1,100 in the plan,
because the design has 23,464 scan flops rather than 14,000 and the chain
count is fixed at 16. The first attempt stopped right here, because the flow's
constraints put ``scan_en`` on a false path and the constraint check counted
its 23,737 enable pins as unconstrained endpoints. The check now leaves out
scan enable pins; sign-off times them in shift mode.

Clock tree
----------

The tree builder ran with the macro clock pins taken off their nets, SLVT
buffers and the M5 wire estimate. On the placement of a318a84, LVT buffers
gave 334 to 495 ps of core insertion at SS and SLVT buffers 296 to 426 ps, so
SLVT was kept. After the tree the SDC is read again with propagated clocks,
and setup and hold are repaired at SS and FF.

The second attempt hung each macro clock pin on the leaf net of its nearest
register. That loaded the leaf (78 fF, 181 ps of slew at its flops), made its
registers 58 ps late and left hold misses that repair could not fix::

    final |  0 | 12051 | 0 | +3.0% | -83.408 | -15145.195 | u_front.u_stream[8].u_stream_buffer.u_buffer.u_macro/wd_in[16]

After global routing, repair then spent about a second on each of 2,995 hold
misses and was stopped. Each macro clock pin now gets a copy of its leaf
buffer, driven from the leaf buffer's own input. With BUFx2 as the only hold
buffer, the third attempt still stopped at -48 ps on the reference store's
inputs, whose gated launch registers are clocked 57 ps before the macro and
which need 50 ps of hold. The platform's ban on ``*xp*`` cells also bars the
hold cells ``HB*xp67``, so the repair after the tree frees them, and repair
after global routing is skipped.

.. list-table:: Repair after the tree
   :header-rows: 1

   * - Attempt
     - Hold buffers
     - Worst hold (FF, placement parasitics)
     - Hold TNS
     - Worst setup (SS)
   * - macro pins on leaf nets, BUFx2
     - 12,051
     - -83.4 ps
     - -15.1 ns
     - +53.2 ps
   * - leaf buffer copies, BUFx2
     - 11,748
     - -47.7 ps
     - -5.8 ns
     - +53.2 ps
   * - leaf buffer copies, HB cells (kept)
     - 9,042
     - -14.6 ps
     - -34 ps
     - +12.4 ps

Global routing
--------------

With the platform's 25% reserve on every layer, global routing ended with 18
overflows, all at the pin faces of the two stream buffers beside the middle
north channel, while M6 and M7 were 11% and 7% used::

    M4   1295571   308828   23.84%   1 / 0 / 8
    M6    959241   102599   10.70%   1 / 0 / 9
    Total                 22.75%     3 / 0 / 18
    [ERROR GRT-0116] Global routing finished with congestion.

The reserve is now 25% on M2 and M3, 15% on M4 and M5 and 10% on M6 and M7,
and the next global route had no overflow after four extra iterations.

After the tree
--------------

The project's own scripts read the tree database (``4_cts.odb``) with
parasitics estimated from placement, one corner per session. These are not
routed figures.

.. list-table:: Clock insertion and skew, every register and macro clock pin
   :header-rows: 1

   * - Clock
     - Sinks (macro pins)
     - SS insertion / skew
     - FF insertion / skew
   * - lane0_clk to lane3_clk
     - 458 each (1)
     - 171 to 208 / 22 to 50 ps
     - 107 to 142 / 21 to 50 ps
   * - core_clk
     - 20,678 (24)
     - 448 / 108 ps, over both caps
     - 342 / 109 ps, over the skew cap
   * - trace_clk
     - 1,028 (0)
     - 278 / 120 ps, over the skew cap
     - 160 / 73 ps

The earliest core register is already at 341 ps at SS. The tree builder put
the 273 clock gates on a tree of their own and balanced the registers' tree
against it with 65 delay buffers (``delaybuf_*``), which in an earlier attempt
sat on the way to the registers' root. The latest sinks are the
transform's delay-line register file and its control registers at the east
edge, next to the clock pin. In the trace domain the gated data stages come
120 ps after the ungated valid flops. Both point to the planned structure:
a trunk with balanced branches for the core clock, and the trace spine.

Other figures on the same database: setup +12.4 ps and hold -12.3 ps at
worst after repair (the repair itself ended at -14.6 ps with a total of -34 ps
within its 10 ps margin); the Gray pointer buses at most 136.5 ps at SS
with a spread of at most 35.4 ps (lane 0's read pointer), 67 ps at FF; SLVT
10.4% of 130,682 cells; utilization 52.09% at the floorplan and 55.27% after
the tree (cell area +9.5% since synthesis). The scan shift simulation
(``make check-scan`` on a netlist written from ``4_cts.odb``, hold buffers
included) flushed all 16 chains in 2,148 shift cycles and passed.

Detailed routing
----------------

Detailed routing started at 22:17 and its first iteration took 45 minutes on
eight threads, with 43 GB of peak memory, and ended with 55,050 violations,
most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   2849      0    664      0    305      0     39
    Metal Spacing      272   1267      0   3222      0    937      0    420
    Recheck             51   9266      0   5894      0   1371      0    157
    Short                0   4720    167   1357     42    790     61    347
    eolKeepOut           0  15735      0   2142      0   1469      0    192

The second iteration was at 42,330 violations a third of the way through,
after 17 minutes, when we stopped the run. At that pace the router needed
several more hours, more than we could give it then, so there is no routed
database, no GDS and no sign-off run from this pass.
For the next run: keep more of M2 free in global routing (the router's own
reserve is 25% on M2 and M3, and M2 carries 202 mm of the 966 mm of wire),
give detailed routing more threads within the memory, and cut the cell count
(each of the 23,464 scan flops has only an inverted output, and the inverter
after it is a separate cell).
