Floorplan check on a bad input
==============================

The floorplan check (``scripts/check_floorplan.tcl``) was run once on a copy of
the a318a84 floorplan that we spoiled on purpose: the lane 0 elastic buffer
turned to ``R0``, so that its pins face the west edge, and the pins of
``trace_in_data[10]`` and ``trace_in_data[11]`` swapped. The copy lived in the
build folder only.

The check failed with exit status 1::

    FAIL macros/fixed/u_lane\[0\].u_path.u_buffer.u_macro: status PLACED
    FAIL macros/lane0/west: not flush with the west core edge
    FAIL macros/lane0/pins: pins face west
    FAIL pins/trace_in_order: trace_in_data bits are not in ascending order from west to east
    check_floorplan: 112 failed

The other 108 failures are rows that the turned buffer now covers inside its
keep-out. On the unspoiled floorplan and placed databases the same check
passes (309 macro, 2,975 pin, 2 scan, 3 settings and 2 outline checks, and the
utilization of 52.1%), in under a second each.

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - a318a84 floorplan
     - passed
   * - a318a84 placement
     - passed
   * - spoiled copy
     - 112 failed, exit status 1


Scan chains
-----------

Since commit b76cd5c the flow stitches the chains after global placement, and
the check follows each chain from ``scan_in[i]`` to ``scan_out[i]`` through
any buffers, checks its clock domain and its last flop, and counts the flops
on all chains. On the placed database of that commit (run ``m2a``) it passed
52 scan checks, with the longest chain at 1,891 flops.

We then cut chain 7 at its 900th flop with ``tests/cases/spoil_scan_chain.tcl``
(its scan input moved to ``scan_en``), in a copy in the build folder. The check
failed with exit status 1::

    FAIL scan/chain_7/linked: link after u_lane\[1\].u_parser.u_fcs.crc\[30\]$_DFFE_PP_ reaches 0 scan inputs and ports {}
    FAIL scan/all_on_chains: 21581 of 23464 scan flops are on the chains
    check_floorplan: 2 failed
