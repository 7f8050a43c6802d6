Synthesis stopped by the memory guard
=====================================

The first synthesis of the full RTL (the working tree just before commit
a318a84) stopped before technology mapping::

    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The flow refuses any inferred memory above 4,096 bits, to catch a RAM that
would become a flop array. The memories it found were the transform's twiddle
tables, which have no write port:

.. list-table::
   :header-rows: 1

   * - Memory
     - Rows x bits
     - Write ports
   * - ``u_ifft.u_twiddle1.u_rom``
     - 256 x 48
     - 0
   * - ``u_ifft.u_twiddle2.u_rom``
     - 64 x 48
     - 0

A table without a write port becomes logic, and every writable store of the
design sits in a macro, so we raised ``SYNTH_MEMORY_MAX_BITS`` to 16,384 with
the reason beside it in the flow configuration. Synthesis then completed (see
``place_a318a84.rst``).
