Macro placement stopped by the legality check
=============================================

Two runs on the full RTL, from the working tree just before commit a318a84,
stopped in macro placement.

Flipped stream buffers across the north edge
--------------------------------------------

The north stream buffers are flipped top to bottom (``R180`` and ``MX``). For
those orientations ``place_macro`` snaps to the pins one track off the grid
used for the other macros, so a buffer asked for at y = 167.232 um came out at
167.256 um, 6 nm above the core::

    [INFO MPL-0035] Macro u_front.u_stream\[0\].u_stream_buffer.u_buffer.u_macro placed. Bounding box (58.778um, 167.256um), (75.498um, 209.256um). Orientation R180
    [ERROR FLW-0915] Macro u_front.u_stream\[0\].u_stream_buffer.u_buffer.u_macro lies outside the core.

A macro that crosses a core edge after placement is now moved back by one
track. ``place_macro`` locks the instance, so it is unlocked first (the first
attempt stopped with ``ODB-0359``).

Twelve stream buffers
---------------------

The RTL then set ``NUM_STREAMS`` to 12, as committed in a318a84, and the macro
script expected 16::

    [ERROR FLW-0913] Expected 16 stream buffers, found 12.

The script now takes any multiple of four from 12 to 16 and forms two rows of
``NUM_STREAMS / 4`` pairs, three a row at 12 streams. The floorplan check
derives the rows from the buffers it finds in the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - before
     - stopped in macro placement (``FLW-0915``, then ``FLW-0913``)
   * - after
     - 20 macros placed, floorplan check passed (309 macro checks)
