Flow bring-up
=============

We brought the flow up on the top level before most units existed, with
placeholder units that lived only in the build folder and held the 24 macros
under their final hierarchy names. Four faults of the flow itself showed up,
and each was fixed before the first run of the real RTL.

Constraints lost by scan replacement
------------------------------------

The first scan replacement rebuilt every flop in odb after synthesis, because
``SDFHx1`` has two pins more than ``DFFHQNx1`` and odb refuses the swap::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R r1

The SDC had already been read at that point, so every crossing exception lost
its registers, and the floorplan step could not read the written SDC back::

    set_max_delay -ignore_clock_latency\
        -from  800.0000
    [ERROR STA-0560] set_false_path -from missing value.

Synthesis now maps flops straight to ``SDFHx1`` through a flop map with the
scan pins tied low (``flow/scan_flops.v``), and the hook after synthesis only
moves ``SE`` to ``scan_en`` and frees ``SI``. Registers keep their instances
and names, so the constraints stay attached.

Registers counted twice behind the test muxes
---------------------------------------------

``check_setup`` reported every lane and trace register as clocked by two
clocks, although ``test_mode`` is held at 0::

    Warning: There are 2840 register/latch pins with multiple clocks.

The timer's clock network ignores case analysis, while timing itself honours
it. The functional SDC now also disables the arc of each test mux that carries
the core clock, found by tracing the mux output nets of the top back to
``core_clk``. ``set_sense -stop_propagation`` did not clear the warning.

Macros snapped out of the core
------------------------------

``place_macro`` snaps a macro's origin to the 48 nm track grid of its pins, by
rounding. The lane 0 buffer ended 22 nm above the core and the second delay
line overlapped the first::

    [ERROR MPL-0041] Couldn't place u_ifft.u_delay64.u_macro. Found overlap with other macros: u_ifft.u_delay128.u_macro.

The macro script now rounds every position inward on that grid and stacks
each macro on the placed edge of the one before.

Supply check before placement
-----------------------------

``check_power_grid`` counts unplaced cells as unconnected, so it failed on the
floorplan (``PSM-0069``) with every cell listed. With ``-floorplanning`` it
checks macros, taps, rails and straps there, and the same hook runs it in full
after detailed placement.

The constraint check itself was seen to fail on a bad input: an SDC without
the ``res_ready`` input delay gave ::

    There are 7 input ports missing set_input_delay.: res_ready
    There are 10504 unconstrained endpoints.: cmd_ready$_DFF_P_/D
    [ERROR FLW-0921] Constraint check: 2 findings, see above.

None of the placeholder figures are kept, since they say nothing about the
design.
