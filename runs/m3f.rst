Core clock tree with inverters (run m3f, partial)
=================================================

Run m3f is the flow of commit c91a720 (core clock tree) with the make change
of dfa3350 (global routing on the system allocator). It keeps the synthesis,
floorplan and placement of run m3e and builds the core clock tree anew, for
the one own check that m3e missed: core clock insertion at SS, 386.4 ps
against 350 ps (runs/m3e.rst).

This record is partial: the detailed route was running when it was written.

Tree
----

Run m3e's core tree had ten buffers after the pin, each 25 to 30 ps at SS. The
new tree (``flow/cts_core_tree.tcl``, settings in the flow configuration):

- the trunk from the east pin to the root is two ``INVx13`` 82 um apart (three
  ``BUFx24`` 54 um apart before);
- the root stays a ``BUFx24``, and the arm repeaters and the four quadrant
  drivers are ``INVx13``;
- a tap drives at most eight second-level branches; a region with more gets
  several taps side by side at its centre;
- a walk from the pin counts the inverters before every register and clock
  gate and stops the flow on any odd count.

Each variant was built on m3e's placement and read with the clock check's
script, M5 clock wires and the placement estimate at SS (the same reading gave
381.7 ps on m3e's tree and global route, whose routed figure was 386.4 ps):

=================================================  ==========  =========
Tree                                               core (ps)   skew (ps)
=================================================  ==========  =========
m3e: buffers throughout                            381.7       49.7
inverters in the trunk (four, 41 um) and halvings  363.3       49.9
the same, two trunk inverters 82 um apart          359.1       49.9
and at most 8 loads a tap, taps at group centres   364.4       52.8
taps side by side at the region's centre           353.7       43.2
BUFx24 root, INVx13 arms and quadrant drivers      347.3       43.2
one branch level, 16 loads a tap                   357.6       66.0
one branch level, buffers above the trunk          367.6       71.0
=================================================  ==========  =========

Taps at their groups' centres put one tap 88 um from its quadrant driver,
which gave it an arm repeater and made its 953 registers the latest
(349.7 to 364.4 ps). With one branch level, the north-east quadrant driver
drove up to 26 taps. Two further trials, one branch level with 8 and with 12
loads a tap, were stopped by the polarity walk (311 and 5,539 pins behind an
odd number of inverters), as an arm from a quadrant driver to a tap took an
inverting repeater. An earlier trial with the trunk as buffers and one
inverting halving was stopped so on every pin (23,039), which shows the walk
failing on a bad tree. The sixth row is the flow of c91a720.

On that tree the latest registers are the command buffers'
(``u_cmd.g_buffer[*]``, behind their clock gates), and its path at SS reads::

    core_clk (in)                 19.1
    core_clk_trunk_0 (INVx13)     10.5
    core_clk_trunk_1 (INVx13)     35.7   (82 um of wire before it)
    core_clk_h_0_4   (BUFx24)     48.7
    core_clk_arm_3   (INVx13)     33.6
    core_clk_h_2_3   (INVx13)     37.0
    core_clk_tap_16  (BUFx16f)    45.4
    core_clk_branch_2_67 (BUFx16f) 40.7
    u_cmd.g_buffer[5].u_gate.u_icg (ICGx1, RVT)  41.0
    core_clk_gate_126_leaf_0 (BUFx12f)          31.0 + 4.7 wire   -> 347.3 ps

The port's own delay grew from 9.5 ps to 19.1 ps, as the inverter's input
takes 7.4 fF against the buffer's 2.3 fF.

Global route
------------

The first start of m3f ran ``make signoff`` with the global route on jemalloc,
as the detailed route; the stage crashed (signal 11, then the process hung in
its crash handler for 25 minutes) while sizing the clock gates above split leaf
nets, after the eleventh gate, and crashed at the same point when started
again. The same stage on the same database in an experiment folder, on the
system allocator, went through (21 min), and was carried into the clone of
dfa3350::

    [INFO FLW-0995] Clock split: 90 clock nets with sinks over 35 ps at SS, 90 split.
    [INFO FLW-0989] Clock split: 73 clock gates above split nets, 56 resized, worst miss 6.2 ps.
    [INFO FLW-0995] Clock split: 17 clock nets with sinks over 35 ps at SS, 17 split.
    [INFO FLW-0989] Clock split: 16 clock gates above split nets, 15 resized, worst miss 6.0 ps.
    [INFO GRT-0018] Total wirelength: 1634419 um
    [INFO FLW-0996] After global routing, before repair: setup slow -22.7 ps, hold slow -1.4 ps, setup fast 275.3 ps, hold fast -10.1 ps, slew 102, capacitance 0.
    [INFO RSZ-0032] Inserted 714 hold buffers.
    [INFO FLW-0998] After global routing: 16 hold cells, from 21572 listed pairs of endpoint and startpoint short in shift mode.
    [INFO FLW-0996] After global routing, after repair: setup slow 30.7 ps, hold slow 24.2 ps, setup fast 275.3 ps, hold fast 6.8 ps, slew 0, capacitance 0.

No layer overflowed. The shift-mode step placed 16 hold cells (one in m3e),
all on the crossings into the lanes' drain registers
(``u_lane[*].u_path.u_drain.word_sop``, ``word_eop`` and ``word_empty[*]``),
whose paths read 37.4 to 48.7 ps against the step's 50 ps margin; the new tree
moved the two clocks of these crossings against each other, and the paths
were not read further. The clock reading on the global route's database is unchanged from the
tree step (347.3 ps, 43.2 ps); lane clocks read at most 155.4 ps and the
trace clock 314.8 ps.

Measurement
-----------

The clock check (``scripts/clock_report.tcl``) subtracts the port pin's
arrival from each sink's, to count from the port after the driving cell that
the constraints put outside the block (``BUFx4``). The timer gives the port
pin an arrival of 0 and charges the driving cell's delay to the edge from the
port to its loads, so every figure of the check, m3e's 386.4 ps and the tree
step's 347.3 ps included, contains that delay: 8.7 ps on m3e's routed tree,
and 19.1 ps on the new tree at the tree step, whose first trunk inverter loads
the port with 7.4 fF against the buffer's 2.3 fF (``core_clk_trunk_0/A`` at
19.1 ps, the port pin at 0, read in a session on the tree step's database).
The figures are left as the check gives them; the comment and the code
disagree, and which definition the neighbours budgeted is not settled.

Two more trees after the run started, not part of any commit: with the clock
gates sized to 28 ps and to 20 ps to their leaves (the flow takes the ungated
first-level buffers' median, 33.8 ps), the core clock read 346.2 ps and
45.7 ps, and 346.2 ps and 56.8 ps, at the tree step; the latest registers were
then ungated ones in the spill banks' and a stream buffer's regions.

Next
----

- Read the detailed route (started at 22:33 on eight threads), the ECO and the
  sign-off, and the own checks; the routed core clock insertion at SS is
  expected near the cap (m3e's routed figure was 4.7 ps over the same
  reading).
- If it still misses, the latest registers sit behind clock gates sized at the
  tree step to the ungated first-level buffers' median delay (33.8 ps); the
  tail above the bulk of the registers is about 15 ps.
