=================
Barbtail-DPA plan
=================

Barbtail-DPA measures the delay and phase of up to ``NUM_STREAMS`` O-RAN IQ
streams (12 in this build, 12 to 16 allowed) against
a reference stream chosen among them. It takes eCPRI frames from four
25GBASE-R lanes and keeps a comb of 256 subcarriers for every stream and
symbol. For each stream-symbol it forms the conjugate cross-spectrum against
the reference, transforms it back to the delay domain, finds the correlation
peak to 1/256 of a bin and tracks the peak phase from one symbol to the next.
Each result leaves as a four-word record on the result stream. The block also
carries the capture engine's 512-bit trace bus from its north edge to its
south edge through two pipeline stages.

The design is one flat level, ``barbtail_dpa``, in ASAP7 at 1.0 GHz. The
plan counted 24 macros and about 52,000 instances at 16 streams; the first
synthesis set ``NUM_STREAMS`` to 12, which gives 20 macros and about 118,000
cells (see Sizing). The spill memory then added two macros, so the block has
22 macros and synthesises to 143,282 cells. We keep it flat because it routes in about
two hours on eight threads, and because the Gray-pointer and trace-bus limits
are easier to hold without a partition boundary. Everything that is seen at
the ports (frame format, command packets, registers, result records and the
port behaviour at each reset) is given in the interface specification.

Data flow
=========

::

   laneN_rx_* --> lane_rx --> elastic buffer --> lane_drain --> ecpri_parser --+
   (x4, lane clock)        (64x64, two clocks)    (core clock)    (x4)          |
                                                                               v
   stream_buffer x16 <-- stream_router <---------------------------------------+
        |
        +--> analysis_sched, read_select --> iq_normalize --> cross_spectrum
                                               |    ^
                                               v    |
                                             ref_store
        cross_spectrum --> ifft256 --> peak_search --> phase_tracker --> result_tx --> res_*
   cmd_* --> cmd_decoder --> config_regs                               replies --^

A lane word is registered in its own lane clock domain and written into a
64-entry elastic buffer. On the core side, ``lane_drain`` reads one word per
cycle whenever the buffer is not empty, and the lane's parser checks the
Ethernet, eCPRI and O-RAN headers, unpacks the block floating-point
subcarriers and keeps those that fall on a stream's comb. The router writes
them into the stream buffers. Once every enabled stream holds a symbol, the
scheduler runs the streams through the analysis path one after another.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 50 18

   * - Unit
     - Domain, count
     - Function
     - Memory
   * - ``lane_rx``
     - lane, 4
     - Registers the word and its boundary bits, writes the elastic buffer,
       keeps the Gray write pointer, drops and counts words it cannot take
     - ``fakeregfile_64x64``, boundary bits in a 64 x 5 flop array
   * - ``lane_drain``
     - core, 4
     - Synchronises the write pointer and the lane's ready signal, reads one
       word per cycle while the buffer is not empty, never stalls
     -
   * - ``ecpri_parser``
     - core, 4
     - Header checks, FCS, section headers, mantissa unpacking, comb selection
     -
   * - ``stream_router``
     - core, 1
     - Maps four eAxC IDs per lane to any stream, four-entry write queue per
       lane, one-subcarrier merge register per stream, acceptance and commit
     -
   * - ``stream_buffer``
     - core, 16
     - Two symbol halves of 128 entries, with state, tag, count and largest
       exponent per half
     - ``fakeram_256x64``
   * - ``analysis_sched``
     - core, 1
     - Waits for the expected symbol, starts it, issues one stream every 264
       cycles, handles the time-out
     -
   * - ``read_select``
     - core, 1
     - Pipelined AND-OR collection of the stream entry and, in the first
       slot, the reference entry
     -
   * - ``iq_normalize``
     - core, 1
     - Aligns block exponents and rounds to 12-bit I and Q
     -
   * - ``ref_store``
     - core, 1
     - Normalised reference symbol, written in the first slot
     - ``fakeregfile_128x64``
   * - ``cross_spectrum``
     - core, 1
     - X times conj(R), rounded to 15-bit I and Q
     -
   * - ``ifft256``
     - core, 1
     - Radix-2^2 single-path delay feedback inverse transform
     - two ``fakeregfile_64x64``, one ``fakeregfile_32x46``
   * - ``peak_search``
     - core, 1
     - Magnitude, arg-max, parabolic interpolation
     - 128-entry table in flops
   * - ``phase_tracker``
     - core, 1
     - CORDIC phase, unwrapping and filtering per stream
     - per-stream state in flops
   * - ``cmd_decoder``, ``config_regs``
     - core, 1 each
     - Command packets, registers, counters
     -
   * - ``result_tx``
     - core, 1
     - Result records and replies onto the result stream
     - eight-word result queue
   * - ``trace_pipe``
     - trace, 1
     - Two registered stages for 512 data bits and valid
     -

Rates and throughput
====================

An ordinary symbol at the 120 kHz numerology lasts T = 8.92 us (8.33 us of
useful time and 0.59 us of cyclic prefix, 3GPP TS 38.211, section on OFDM
baseband signal generation). The analysis must keep up with one symbol of
every enabled stream in that time.

One stream-symbol, a slot, takes 256 input cycles, in which the transform
receives one cross-spectrum sample per cycle, and 8 cycles in which the read
selection and the normaliser switch to the next stream. The transform sees
those 8 cycles as zero input.

.. list-table:: Analysis time per symbol
   :header-rows: 1

   * - Streams
     - Core cycles
     - Time at 1.0 GHz
     - Share of T
   * - 1 (one slot)
     - 264
     - 0.264 us
     - 3.0%
   * - 12
     - 3,168
     - 3.168 us
     - 35.5%
   * - 16
     - 4,224
     - 4.224 us
     - 47.4%

The specification's goals are at most 264 cycles per stream-symbol and at most
4,300 cycles per symbol. The testbench's workload run measures both
(``FIGURE stream_symbol_cycles`` and ``FIGURE symbol_cycles``) with every
stream enabled and symbols back to back.

A lane delivers 64-bit words at 390.625 MHz, and at most 390.664 MHz with the
clock 100 ppm fast. That is 0.391 words per core cycle, so a word reaches a
parser at most every second core cycle.

Stream buffers and their schedule
=================================

Entry format
------------

A stream buffer is one single-port ``fakeram_256x64``. Its address is
{half, entry[6:0]}, where half is bit 0 of the symbol tag. Entry m holds comb
positions 2m and 2m+1, each as a 32-bit subcarrier word.

.. list-table:: Buffer entry
   :header-rows: 1

   * - Bits
     - Content
   * - [63:60]
     - exponent e of comb position 2m+1
   * - [59:46]
     - I mantissa of 2m+1, 14 bits, most significant bits aligned
   * - [45:32]
     - Q mantissa of 2m+1
   * - [31:28]
     - exponent e of comb position 2m
   * - [27:14]
     - I mantissa of 2m
   * - [13:0]
     - Q mantissa of 2m

The parser keeps the top 14 bits of a w-bit mantissa. Above 14 bits the low
bits are dropped (truncation), and below 14 bits zeros are appended. A 9-bit
I of -200 becomes -6400, for example.

Read and write schedule
-----------------------

A free-running core toggle, ``phase``, is 0 in the first cycle after reset
and gives every buffer a fixed schedule. Analysis reads use the even cycles
(``phase`` = 0) and router writes use the odd cycles. In a slot, entry m is
read on even cycle 2m of the slot, so the read returns two subcarriers every
two cycles, which is one per cycle for the stream and, in the first slot, one
per cycle for the reference. Each buffer can take one write, two
subcarriers, every odd cycle, which is 1.0 subcarrier per core cycle.
Entries copied back from the spill memory (section Spill memory) take an odd
cycle that the lane queues leave unused.

Write-rate limit
----------------

A lane word carries 64 / (2w + 8/12) subcarriers at a mantissa width of w
bits, because every subcarrier has a w-bit I and Q and every PRB of 12
subcarriers has one exponent byte. With a contiguous comb (stride 1) every
subcarrier of a section goes to one buffer, so the buffer must take the
lane's full rate.

.. list-table:: Subcarriers for one buffer at the fastest lane (0.391 words per core cycle)
   :header-rows: 1

   * - Width w
     - Per lane word
     - Per core cycle, stride 1
     - Per core cycle, stride 2
   * - 9
     - 3.43
     - 1.34
     - 0.67
   * - 12
     - 2.59
     - 1.01
     - 0.51
   * - 13
     - 2.40
     - 0.94
     - 0.47
   * - 16
     - 1.96
     - 0.77
     - 0.38

Stride 1 fits the write slot of 1.0 subcarrier per cycle from 13 bits on, and
stride 2 or more fits at every width. A stream configuration with stride 1
and a width below 13 bits is rejected when it is written. Under this rule the
router's four-entry queue per lane only has to absorb the two entries that
one lane word can produce, and the parser never stalls the elastic buffer.

Split pairs
-----------

The macro has no write mask, so an entry is written only when both of its
subcarriers are present. A pair can be split across two sections when a
section ends at an odd comb position. With stride 4 from subcarrier 0 and a
section split at PRB 33, for example, the first section ends with subcarrier
392 (comb position 98) and the next starts with 396 (position 99), both of
entry 49. The lone half waits in the stream's merge register until its
partner arrives. If a subcarrier of another entry arrives for that stream
first, the waiting one is discarded, and that symbol never completes for the
stream.

Comb example
------------

With start 24 and stride 2 (``stride_code`` 1), subcarrier n is on the comb
when n >= 24 and n - 24 is even, at comb position k = (n - 24) / 2, up to
k = 255 (n = 534). Subcarrier 124 is position 50, the low word of entry 25.
Subcarrier 123 is not on the comb.

Symbol handling
===============

Tags
----

Every frame carries one symbol, identified by an 8-bit tag that the parser
forms from frameId, subframeId, slotId and symbolId (the formula is in the
interface specification, section Frame format). The tag is the linear symbol
number at the 120 kHz numerology modulo 256. A frame has 1,120 symbols, and
1,120 modulo 256 is 96. A count of 256 frames is 286,720 symbols, a multiple
of 256, so the tag stays continuous when frameId wraps from 255 to 0.

For example, frameId 3, subframeId 5, slotId 6 and symbolId 9 give
3 x 96 + 5 x 112 + 6 x 14 + 9 = 941, and 941 modulo 256 is 173 (0xAD). The
symbol goes to half 1 of its stream's buffer.

Halves
------

For each stream and half, the buffer controller keeps a state, a tag, a
count of committed subcarriers (9 bits) and the largest exponent among the
committed subcarriers (4 bits).

.. list-table:: Half states
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - FREE
     - Holds nothing. The first good commit makes it FILLING with the frame's
       tag.
   * - FILLING
     - Holds part of the symbol of its tag.
   * - COMPLETE
     - The count has reached 256.
   * - ERRORED
     - A bad frame (format error, bad FCS, or a lane that went down in
       mid-frame) touched it. It stays ERRORED until released.

A stream holds symbol E when its half with tag[0] = E[0] has tag E and is
COMPLETE or ERRORED.

Acceptance
----------

The scheduler keeps the expected tag E, the next symbol to start, and E
becomes E+1 as soon as E starts. Sections tagged E or E+1 are accepted, and
any other tag is late and counted in the stream's ``STREAM_LATE`` counter.
While symbol A is being analysed, E is A+1, so
sections of A are late and sections of A+2 are accepted. A+2 uses the half
that A occupied, so it can only be written once the slot that read A has
released that half.

A section whose tag is accepted is written into its half when the half is
FREE, or FILLING or ERRORED with the section's tag. A section whose half
still holds the tag two before it (E-1 for a section of E+1, or any tag
while E is undefined) goes to the spill memory instead, and so does every
later section of that stream and tag until the spill has been copied back. Any other
section is an overrun and counted in ``STREAM_OVERRUNS``. In particular a
COMPLETE half takes no more sections. The first late or overrun section of a
frame drops the rest of that frame, which is then not committed, and counts
one event. A frame that no section dropped is judged again when it ends,
unless its stream is spilling its tag: if its tag is then outside {E, E+1},
or its half is held by another tag, it is not committed and counts one late
event or one overrun. When
analysis is enabled, E is undefined until the first good frame commits, and
until then every tag is accepted. That frame's tag defines E.

Commit
------

Entries are written as the frame passes, but a half's count, largest
exponent, state and tag change only at the end of the frame, after every
entry of that frame has been written, and only if the frame was good. A good
frame adds its number of comb subcarriers to the count and raises the largest
exponent if needed. A bad frame makes the half ERRORED with the frame's tag,
provided the half was FREE or already held that tag. The count does not
check for repeated positions, so a comb subcarrier that arrives twice for one
symbol is counted twice and the later value is kept. The commit of a frame
whose stream is spilling its tag is held back (section Spill memory).

This ordering exists because one corrupted bit can otherwise complete a half
before the FCS fails, and the corrupted symbol would then be reported as
good. For the same reason a stream buffer drops any write into a COMPLETE
half. Such a write can only come from a frame other than those already
committed (an extra or repeated frame whose entries were queued before the
half completed), and the half may already be under a read. Without the
guard, a late repeat with a bad FCS would change the data of a symbol under
analysis and never be flagged, because its tag is late by the time its
commit arrives.

Start, slots and release
------------------------

The scheduler starts E when every enabled stream holds it and the symbol
before it has finished its last slot. If the reference stream does not hold
E as COMPLETE at that point (its half is ERRORED, or the stream is
disabled), no slot runs, every enabled stream is counted in
``STREAM_MISSED``, every half tagged E is released and E becomes E+1.
Otherwise E becomes E+1 and the started symbol's streams run in the order in
which they came to hold it (lower stream index first on a tie), one slot
each.

* Slot 1 reads its stream and the reference from their buffers, and writes
  the normalised reference into ``ref_store``.
* Every later slot reads its stream from its buffer and the reference from
  ``ref_store``.
* The reference stream's own slot, when it is not slot 1, reads both inputs
  from ``ref_store``. Its buffer half was already released at the end of
  slot 1 and may hold sections of the symbol two ahead by then.

Sections of the symbol two ahead that arrive before their stream's half is
released wait in the spill memory and are copied in after the release.

A half is released (made FREE) when the slot that read it ends. While E is
defined, any other half whose tag lies outside {E, E+1} is released at once,
unless a slot still reads it. The reference's half is released when slot 1
ends.

No slot runs without a complete, good reference half, whether the symbol
starts normally or on the time-out. ``ref_store`` is therefore always written
by slot 1 of the symbol that reads it, and a damaged or missing reference
costs one symbol on every stream (counted in ``STREAM_MISSED``) but never
produces a record against the wrong reference or moves a tracker.

Time-out
--------

A time-out keeps one silent or broken stream from stopping the others. The
timer starts at the first commit or late section after E was last set,
counts core cycles and expires after 16 x ``TIMEOUT`` cycles. It stops
whenever E changes. The reset value of ``TIMEOUT`` is 1,115, which gives
17,840 cycles, 2T. The first commit of E can come as much as one symbol of
skew plus the section spread b before the slowest stream completes, so 2T
covers b up to 8.92 us at one symbol of skew. For a known spread, ``TIMEOUT``
should be set to (T + b) / 16 ns, rounded up (933 for b = 6.0 us), for the
reason given in section Skew absorbed. The reset value is that setting for
b = T.

When the timer expires before every enabled stream holds E:

* If the reference half holds E and is COMPLETE, E starts with the streams
  that hold it, in the usual order. Every other enabled stream is counted in
  ``STREAM_MISSED``. Every half that no slot of this start reads and whose
  tag is not newer than E is released. A tag t is not newer than E when
  (t - E) modulo 256 is 0 or at least 128.
* Otherwise no slot runs and every enabled stream is counted in
  ``STREAM_MISSED``. E becomes L+1 if a late section was seen since E was
  last set, where L is the tag of the most recent late section, and E+1
  otherwise. Every half whose tag lies outside the new window {E, E+1} is
  then released.

A section counts from the cycle in which the router judges it against the
window {E, E+1}. One judged late up to the cycle in which the expiry is acted
on is part of L, although its late event reaches the scheduler three cycles
later. One judged before E last moved is counted in ``STREAM_LATE`` but
neither starts the timer nor becomes L.

A time-out that expires while the symbol before E is being analysed acts
when its last slot ends.

If the last stream comes to hold E in the cycle in which the timer expires,
the symbol starts as complete and nothing is counted as missed.

The timer does not run until something arrives after E was last set. A pause
on every lane between symbols, however long, therefore neither moves E nor
counts a missed symbol, and the first section after the pause is either
accepted or, being late, starts the timer that resynchronises the scheduler
(see below).

Resynchronisation
-----------------

The move to L+1 is what brings the scheduler back after a source restarts its
symbol count or a symbol is lost. Take a stream that sends 41, then 0, 1, 2
while E is 42. Every section is late, the first late one starts the timer,
and at its expiry L is 1 or 2, so E becomes 2 or 3 and that symbol is
received whole. A pause works the same way. With E = 42 and every lane
silent for 14 symbols, traffic resumes with 56. Its sections and those of 57
are late, the expiry comes about 2T after the first of them, and E becomes 58
or 59. Symbols 56 and 57, and 58 if it had begun, are counted as late and
every stream as missed once. The first symbol after analysis is enabled
follows the same rules. If the first good frame belongs to a symbol whose
earlier sections passed before the enable, that symbol never completes, and
the time-out moves E on, at the cost of up to three symbols once.

Two simpler rules fail. Moving to L itself chooses a symbol whose earlier
sections were already dropped as late, which never completes, so the
scheduler chases the incoming tags without starting again. Moving to E+1
because some stream already holds it starts that symbol only at the expiry,
by which time the early sections of the symbol after it have been dropped as
late, and the scheduler then loses every second symbol for good. Moving past
the most recent late tag costs the symbols up to L once and then runs at full
rate.

Skew absorbed
-------------

Consider a stream whose sections of one symbol span b (from its first section
to its last). It completes symbol n at time c, and its first section of n+2
arrives at c + 2T - b. The last stream completes n at time s, n starts then,
and E becomes n+1, so sections of n+2 are accepted from s on. A stream can
therefore lead the slowest stream by

   s - c <= 2T - b

which is one symbol for every b up to T. Sections of n+2 that come earlier
than s are late and counted in ``STREAM_LATE``.

An accepted section cannot always be written at once. The stream in slot i
gets its half of n back at s + i x 0.264 us, and its sections of n+2 that
arrive before that wait in the spill memory. They start to do so at a lead of
2T - b - i x 0.264 us, which the table gives. For the stream in slot 1 that is 2T - b - 0.26 us, one
symbol for b up to 8.6 us, and streams that lead together take the first
slots, so in the worst case (every stream but one leading) the later slots
spill at much smaller leads.

.. list-table:: Lead from which sections of n+2 go to the spill memory, in us
   :header-rows: 1

   * - Slot of the leading stream
     - b = 4.0 us
     - b = 6.0 us
     - b = 8.6 us
   * - 1
     - 13.58
     - 11.58
     - 8.98
   * - 4
     - 12.78
     - 10.78
     - 8.18
   * - 12
     - 10.67
     - 8.67
     - 6.07
   * - 15
     - 9.88
     - 7.88
     - 5.28

A symbol started on the time-out looks the same from the streams that were
on time. The timer starts at E's first commit, so those streams completed E
about the time-out minus b before the start, and their sections of E+2 begin
2T - b after they completed E. With ``TIMEOUT`` at (T + b) / 16 ns they lead
the start by at most one symbol and the spill memory holds their early
sections as sized below. At the reset value of 2T with b well below T, the
sections of E+2 start just as slot 1 does, every later slot spills for its
whole wait, and at 12 streams and b = 6 us that is about 370 entries, up to
340 of them in one bank of 256. The time-out therefore has to follow the
configured spread.

Spill memory
------------

The early sections of E+2 wait in a spill memory behind the router while the
half they belong to is still being read, and are copied into the stream
buffer once the half has been released. There are two banks, one for lanes 0
and 1 and one for lanes 2 and 3, each a ``fakeram_256x64`` behind
``ram_256x64``.

.. list-table:: Spill banks
   :header-rows: 1

   * - Lanes
     - Instance
     - Macro
   * - 0 and 1
     - ``u_front/u_stream_router/g_spill[0].u_spill_bank``
     - ``u_front/u_stream_router/g_spill[0].u_spill_bank/u_memory/u_macro``
   * - 2 and 3
     - ``u_front/u_stream_router/g_spill[1].u_spill_bank``
     - ``u_front/u_stream_router/g_spill[1].u_spill_bank/u_memory/u_macro``

Arrival model and size
~~~~~~~~~~~~~~~~~~~~~~

We size the banks for the following arrival model. Every stream's comb
subcarriers of one symbol arrive in sections spread evenly over b (b at most
T) in ascending comb order, and every stream but one leads the last by one
symbol, so the leaders take slots 1 to ``NUM_STREAMS`` - 1. The leader in
slot i then receives 128 x (i x 0.264 us - (T - b)) / b entries of E+2 before
its half is released, and they are copied out within about 0.2 us of the
release. The table sums the entries and blocks of every leader that is still
waiting, at the worst moment. A bank serves at most eight of those streams,
so the totals bound each bank.

.. list-table:: Early entries of E+2 at one symbol of lead
   :header-rows: 1

   * - Streams, b
     - Last leader (entries)
     - All leaders, peak (entries)
     - 8-entry blocks, peak (runs aligned, not aligned)
   * - 12, 7.0 us
     - 19
     - 30
     - 6, 9
   * - 12, 8.6 us
     - 39
     - 120
     - 18, 24
   * - 12, 8.92 us
     - 43
     - 144
     - 21, 30
   * - 16, 8.0 us
     - 50
     - 174
     - 25, 32
   * - 16, 8.6 us
     - 55
     - 224
     - 32, 40

A bank has 32 blocks, of which the second lane of the pair can use 31 (see
below). At 12 streams one bank therefore holds one symbol of lead for every b
up to T. At 16 streams it holds b up to 8.0 us, because runs in ascending comb
order start on a block boundary.

The write rate decides the sharing. A lane delivers at most 0.47 entries per
cycle (stride 1 at 13 bits on the fastest lane), so four lanes may need 1.88
spill writes per cycle, which no single-port macro takes. The two lanes of a
bank write on alternate cycles, and the copy reads in the cycles that neither
uses.

Blocks and tags
~~~~~~~~~~~~~~~

A bank is organised as 32 blocks of 8 entries. Each block has a tag in flops
(valid, stream, entry address bits [6:3] and a written bit per entry), so any
order of sections is handled and the macro holds only data, at address
{block, entry[2:0]}. A stream spills one tag at a time, so the tag needs no
symbol field.

Writing
~~~~~~~

A section is marked for the bank at acceptance (section Acceptance), and the
first such section of a stream starts its spill, which records the tag. One
stage before the write queue the destination is decided again from the
stream's spill state. An entry whose spill has meanwhile been copied back
goes to the buffer, and one whose spill is being discarded is dropped with
the rest of its frame.

At queue admission the entry's stream and entry[6:3] are looked up among the
32 tags. A hit gives the block, and a miss takes a free block, the lowest for
the even lane of the pair and the highest for the odd lane. The odd lane
needs two free blocks, so that both lanes can be answered from the tags alone
in one cycle. An entry that finds no block is an overrun, as for an occupied
half, and the rest of its frame is dropped. A bank entry then waits in the
lane's write queue with its bank address and is issued on the same even
cycle as a buffer write would be. The even lane's entry is written in the
following odd cycle and the odd lane's one cycle later. A position written
twice keeps the later value, because every section of a spilling stream and
tag goes to the bank until the spill ends.

Copy and held commit
~~~~~~~~~~~~~~~~~~~~

A stream's copy starts when its half of the spilled tag is FREE. The bank
picks a block of such a stream, reads its written entries in cycles without a
bank write, and holds one entry at a time in a register. The router writes
that entry into the buffer through an idle write slot of either lane of the
pair, in a cycle in which no queued buffer write is for the same stream. Each
read clears its written bit, and a block is freed once it has no written
entry left and no entry is on its way to it. With quiet lanes a bank copies
one entry every two to four cycles.

The commit of a frame of a spilling stream and tag is added to the stream's
held record (count, largest exponent, and an error bit for a bad frame)
instead of reaching the buffer. The record is committed through the commit
port once the half is FREE and no entry of the stream is left in either bank,
on its way to one, or in a copy register. That commit makes the half FILLING,
COMPLETE or ERRORED as one frame would, and ends the spill. Frames that end
afterwards are committed directly, which is correct because their spilled
entries are already in the buffer.

The spill ends only when the bank holds nothing more of the stream, so a
stream whose sections keep arriving faster than the copy stays in the bank
until they pause. Under the arrival model a stream delivers 128 entries over
b, which the copy outpaces for b above about 1 us. Outside the model, for
example a whole symbol sent at the
full lane rate just before the release, the bank can fill and the later
sections are counted as overruns.

Discard
~~~~~~~

The spill of a stream and its held record are discarded when the tag leaves
the window {E, E+1}, when the stream is disabled and when analysis is
disabled. Its blocks are freed once no entry is still on its way to the bank,
and the stream cannot start a new spill until then.

Cost and alternatives
~~~~~~~~~~~~~~~~~~~~~

The cost at 12 streams is two macros (1,404 um2, 4.0 mW in the drop
estimate) and, in a unit synthesis at the slow corner, 792 flops and 33 clock
gates per bank (975 um2 of cells each), with about 500 more flops of spill
state and held records in the router. The router with both banks maps to
4,924 um2 of cells against 2,377 um2 before. A third half for every stream
would need 12 more macros (8,426 um2). Two ``fakeregfile_128x64`` would have
the write rate but hold only 128 entries each. Starting each stream's slot as
soon as it and the reference hold E would help only when the reference leads,
and in the worst case above the reference may be the stream that lags.

Analysis arithmetic
===================

This section defines the analysis path bit for bit, and the reference model
follows it exactly. Signed numbers are two's complement and ``>>>`` is an
arithmetic shift. round(x / 2^s) means (x + 2^(s-1)) >>> s, which rounds half
up, computed wide enough not to overflow. sat_N(x) clamps x to
[-2^(N-1), 2^(N-1) - 1].

Normalisation
-------------

For every subcarrier of a half with largest exponent max_exp, the normaliser
computes s = max_exp - e + 2 and, for I and Q separately, y = sat_12(round(m /
2^s)), where m is the 14-bit mantissa from the buffer. Because max_exp is at
least e, s is at least 2. Large shifts give 0 or -1 as the formula says. The
normaliser emits one stream sample and one reference sample per cycle in comb
order.

Take the frame of the interface specification's worked example, where a half
holds exponents 4 and 6, so max_exp is 6.

.. list-table:: Normalisation example
   :header-rows: 1

   * - Subcarrier word
     - e
     - s
     - I: m, y
     - Q: m, y
   * - 0x49c00c80
     - 4
     - 4
     - -6400, -400
     - 3200, 200
   * - 0x67f82000
     - 6
     - 2
     - 8160, 2040
     - -8192, -2048

A mantissa of 8191 at s = 2 gives round(8191 / 4) = 2048, which saturates to
2047.

Reference store
---------------

During slot 1 the normalised reference (12-bit I and Q per comb position) is
written into ``ref_store``, two positions per 64-bit word at address
m = k / 2, and later slots read it back in the same order. The store is
written and read on the core clock and is never read and written at the same
address on the same edge.

Cross-spectrum
--------------

With stream sample x = (xi, xq) and reference r = (ri, rq), 12 bits each:

::

   zi_full = xi*ri + xq*rq          (25 bits)
   zq_full = xq*ri - xi*rq
   Z = ( sat_15(round(zi_full / 2^9)), sat_15(round(zq_full / 2^9)) )

For x = (1000, -500) and r = (800, 300), zi_full = 650,000 and
zq_full = -700,000, so Z = (1270, -1367). Only x = r = (-2048, -2048)
saturates. The output is 15 bits so that the first stage's difference fits
the 16-bit halves of the delay-128 word.

The samples of one stream-symbol enter the transform as 256 consecutive valid
cycles in comb order, with ``in_first`` at position 0 and a gap of at least 8
cycles between frames.

Inverse transform
-----------------

``ifft256`` computes y[n] = sum over k of Z[k] exp(+j 2 pi n k / 256), without
scaling, as a radix-2^2 single-path delay feedback pipeline with decimation
in frequency. It advances every cycle, and between frames its input is zero,
so the last frame of a symbol leaves the pipeline without waiting for more
input. The transform is defined on a block of M samples, first with M = 256,
then on each quarter with M = 64, 16 and 4.

1. First butterfly (BF2I). For n < M/2, a[n] = x[n] + x[n+M/2] and
   a[n+M/2] = x[n] - x[n+M/2]. The width grows by one bit.
2. Second butterfly (BF2II). For h = 0 and 1, base = h M/2 and n < M/4,
   b[base+n] = a[base+n] + t a[base+n+M/4] and
   b[base+n+M/4] = a[base+n] - t a[base+n+M/4], with t = 1 for h = 0 and
   t = +j for h = 1 (j (p + jq) = -q + jp, exact). The width grows by one
   bit. For M = 4 the block ends here.
3. Twiddle, for M = 256, 64 and 16. Quarter number 0, 1, 2, 3 has
   r = 0, 2, 1, 3. Element n of a quarter (n < M/4) is multiplied by
   W = exp(+j 2 pi n r / M), with C = round_away(16384 cos) and
   S = round_away(16384 sin) (nearest integer, ties away from zero):
   p' = sat_w(round((pC - qS) / 2^14)) and
   q' = sat_w(round((pS + qC) / 2^14)), where w is the current width. The
   width does not grow. Elements with r = 0 or n = 0 pass unchanged.
4. Each quarter is then transformed the same way with M/4.

For M = 256 and r = 1, element 32 has W = exp(j pi / 4) with
C = S = 11585. For r = 2 the same element has C = 0 and S = 16384, which
turns (p, q) into (-q, p). A width w with q = -2^(w-1) saturates there.

.. list-table:: Transform widths and delay lines
   :header-rows: 1

   * - Point
     - Width (I and Q each)
     - Delay line
     - Storage
   * - Input
     - 15
     -
     -
   * - BF2I, M = 256
     - 16
     - 128
     - ``fakeregfile_64x64``, two samples of 2 x 16 bits per word
   * - BF2II, M = 256 (pair 1 done)
     - 17
     - 64
     - ``fakeregfile_64x64``, one sample of 2 x 17 bits
   * - BF2I, M = 64
     - 18
     - 32
     - ``fakeregfile_32x46``, one sample of 2 x 18 bits
   * - Pair 2 done
     - 19
     - 16 and shorter
     - flops
   * - Pair 3 done
     - 21
     -
     -
   * - Pair 4 done (output)
     - 23
     -
     -

A two-port macro in the transform is never read and written at the same
address on the same edge. The behavioural models return the old data in that
case, but the macro's own behaviour there is not characterised.

The output comes in bit-reversed order. Output index j (0 to 255) carries
y[bitrev8(j)], so the even delay bins come out in the first 128 cycles and the
odd bins in the second 128. ``out_first`` marks index 0 and the latency is
fixed.

For example, a flat cross-spectrum Z[k] = (1000, 0) gives (256000, 0) at
index 0 and zero everywhere else. A cross-spectrum Z[k] = 8000 exp(-j 2 pi 5k
/ 256), rounded to integers, gives its peak (2047996, 0) at index 160, which
is bin 5 (the exact sum is 2,047,997.6).

A stream that lags the reference by tau gives its peak at bin
tau x 256 x stride x 120 kHz. One bin is 32.55 ns divided by the stride, and
one unit of the reported delay (1/256 bin) is 127 ps at stride 1.

Peak search
-----------

For every output bin, with a = \|I\| and b = \|Q\| (unsigned, 23 bits):

::

   mag  = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)
   e    = max(0, bitlength(mag) - 8)          (0 to 15)
   mant = mag >> e                            (8 bits)
   c    = mant << e

mag fits in 23 bits because max + 3/8 min is at most 1.375 x 2^22. The peak
k is the bin with the largest c, the lower bin index winning a tie. The even
bins' (e, mant) are kept in a 128-entry table of 12 bits each, so that after
the last output the search has the compressed values of both neighbours,
k-1 and k+1 modulo 256, whether k is even or odd. With a = c(k-1), b = c(k)
and d = c(k+1):

::

   den  = 2b - a - d
   frac = 0                                             if den = 0
        = sign(d - a) * floor(|d - a| * 128 / den)      otherwise, clamped to [-128, 128]
   delay = sat_16((k < 128 ? k : k - 256) * 256 + frac)

frac is in 1/256 of a bin and den is never negative, because b is the
largest. For example, k = 5 with c(4) = 1000, c(5) = 4000 and c(6) = 2000
gives den = 5000, frac = floor(128,000 / 5000) = 25 and delay = 1305, which
is 5.10 bins or 166 ns at stride 1. The search also keeps the peak's complex
value (``peak_i``, ``peak_q``) and its compressed magnitude.

Phase tracker
-------------

The reported phase is the phase of the cross-spectrum at the centre of the
comb (position 127.5), taken from the peak bin. With the peak bin k as a
signed number m (k - 256 for k of 128 or more), it is

::

   phase = round(atan2(peak_q, peak_i) / (2 pi) x 65536) - 32640 x m    (modulo 2^16)

in units of 2^-16 turn as a 16-bit signed number. The atan2 part is computed
by a vectoring CORDIC and must lie within +-4 LSB, modulo 2^16, of the
rounded value, which the model uses exactly. Half a turn therefore reads
-32768, and a peak of (0, 0) in bin 0 reads 0. The CORDIC starts from the
correction, so it costs no cycle.

The correction is there because the transform adds a linear phase across the
bins. A stream with phase p at comb position 0 and a delay of tau bins gives
bin m the phase p + 255/512 x (m - tau) turn, so two neighbouring bins of one
peak differ by almost half a turn. At a delay of 10.5 bins, for example, bins
10 and 11 are equally strong and, with p = 0.2 turn, read -3213 and 29427.
Noise picks either bin from one symbol to the next, a step of 32640 LSB, and
a little noise takes that step past half a turn, so the unwrapped phase
would slip by whole turns while the true phase stands still. Removing
32640 x m leaves p - 255/512 x tau turn for either bin (-1933 in the example),
which does not depend on which bin won.

We do not refer the phase to comb position 0 with the interpolated delay
instead. The parabolic fit of the magnitude is off by up to 0.24 bin on a
flat comb (at 0.35 bin from a bin centre), which would put up to 42 degrees
of error into the phase. The centre phase needs no interpolated value, and
the host can still move it to any comb position with its own delay
estimate. Note that the reported delay wraps from +128 to -128 bins, and the
centre phase steps by half a turn with it, so the phase is continuous only
for delays that stay clear of 128 bins.

Each stream keeps a valid flag, the last phase p (16 bits), the unwrapped
phase u (32 bits), the filtered phase f (32 bits) and the filtered delay fd
(16 bits). The state is cleared by the core reset and while the stream's
``STREAM_ENABLE`` bit is 0. A good result, with new phase p_new and delay,
updates it as follows.

* If not valid: u = p_new sign-extended, f = u, fd = delay, p = p_new, and
  valid = 1.
* Otherwise: d = (p_new - p) modulo 2^16 as a signed number,
  u = u + d sign-extended (modulo 2^32), then, with this new u,
  f = f + ((u - f) >>> alpha_phase) and
  fd = fd + ((delay - fd) >>> alpha_delay), and p = p_new.

The differences u - f and delay - fd are computed one bit wider than their
operands, so the new f and fd always lie between the old value and the
target. alpha_phase and alpha_delay (0 to 7) come from ``CONTROL``. An
errored result leaves the state as it is. A result whose stream is disabled
when its record leaves updates a cleared state, which the record carries and
which is not kept. The record carries the state after the update.

For example, p = 32000 followed by p_new = -32000 gives d = 1536, so u grows
by 1536 as the phase crosses half a turn. A constant delay and phase give a
constant u whichever of two equal bins wins, which the phase-tracker unit
testbench checks over twelve symbols at a delay of 10.5 bins.

Result queue
============

``result_tx`` keeps two four-word record slots, and command replies wait in
the decoder's own four-word queue. At a packet boundary a waiting reply goes
before a waiting record. The analysis never waits for the result stream,
because the lanes cannot be held back and every stall upstream of the
transform would only turn into overruns at the stream buffers. A record that
finds both slots in use is therefore dropped whole and counted, as the
interface specification gives in its section Queue and back-pressure.
Replies are never dropped. A packet's reply is queued before ``cmd_ready``
rises again, so back-pressure on the result stream stops the command stream
instead.

For example, with ``res_ready`` low for 3,000 cycles during analysis, 11 or
12 slots end. Two records wait in the slots and the others are counted in
``RESULTS_DROPPED``. The trackers are updated for every slot whether its
record is kept or not, so the next record of a stream carries its current
state.

Clocks, modes and resets
========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock (port and SDC name)
     - Edge
     - Period in the SDC
     - Setup / hold uncertainty after CTS
     - Contents
   * - ``lane0_clk`` to ``lane3_clk``
     - west
     - 2.5597 ns (390.625 MHz + 100 ppm)
     - 100 / 10 ps
     - ``lane_rx``, write side of the elastic buffer
   * - ``core_clk``
     - east, middle
     - 1.000 ns
     - 30 / 10 ps
     - everything else except the trace pipeline
   * - ``trace_clk``
     - north, middle
     - 2.000 ns
     - 60 / 10 ps
     - ``trace_pipe``

The three kinds of clock are asynchronous to each other, and the four lane
clocks are asynchronous among themselves. Insertion is capped at 350 ps and
skew at 80 ps for every clock, because the PCS and trace-bus neighbours
budgeted their ports against those figures. Before CTS the SDC adds its own
skew estimate to the uncertainties, with jitter, skew and margin as separate
terms.

Modes
-----

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are held at 0
by case analysis and the clock names above are the only clocks. In ``shift``,
``test_mode`` is 1, and a ``clock_mux`` at the root of every lane clock and
of the trace clock selects ``core_clk``, so the whole block shifts from the
core clock pin at 10 ns. ``scan_en`` is the shift enable and the test enable
of every clock gate. Every clock gate is a ``clock_gate`` wrapper around one
``ICGx1_ASAP7_75t_R`` and serves a register group of 16 bits or more with a
common enable (trace stages, per-stream tracker state, configuration
registers, the peak table and wide data registers).

There are 16 scan chains, each inside one clock domain: chain 0 to 3 for the
lanes, chain 4 for the trace pipeline and chains 5 to 15 in the core.
``scan_out`` is tied low in the RTL, and the flow stitches the chains after
global placement (``flow/scan_stitch.tcl``). The core is cut into eleven bands
of equal flop count from north to south, and each chain runs west along the
upper half of its band and back east along the lower half, so both of its ends
lie near the test pins on the east edge. A synchroniser's first stage is
always followed directly by its second stage, so its output reaches nothing
else and no chain ends on it. The plan expected about 12,000 core flops and
chains of about 1,100. The register-keeping synthesis of the frozen RTL has
25,522 scan flops (run m2d), which gives lane chains of 455, a trace chain of
1,026 and core chains of 2,053 to 2,077 flops, so loading takes about 21 us
at 10 ns.

Resets
------

Every domain has its own active-low reset port. Each goes through a
``reset_sync`` in its own domain, two flops built from ``DFFASRHQNx1`` that
assert asynchronously and release on the second rising edge. These are the
only flops with an asynchronous reset, because ASAP7 has no scan flop with
one. Every other flop has a synchronous reset from its domain's synchroniser.

An elastic buffer spans two domains, so both of its sides take both resets:
the lane side through a ``reset_sync`` on ``laneN_rst_n & core_rst_n`` and
the drain through one on ``core_rst_n & laneN_rst_n``. A reset of either side
therefore empties the buffer on both sides.

The other side's reset must not reach logic that is running. A
``reset_sync`` clears between clock edges, so without more care a lane reset
would reach the drain's flops at any point of the core cycle. Those flops
feed the parser, which is not being reset, and a metastable ``word_valid``
could leave it in an illegal state. Each side therefore passes its
synchroniser's output through two more flops (a ``sync_cell``) and resets its
logic from them alone, so the assertion also arrives on a clock edge, two or
three edges late. No stage of the lane path passes through these flops, and
the latency (section Lane latency) is unchanged.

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

What every port does during and just after each reset is given in the
interface specification, section Resets.

Lane handshake
--------------

A lane clock can be stopped while the core is reset. A lane flop with a
synchronous reset then keeps its value, so a plain ready flag or write pointer
cannot be trusted after the core reset ends. The core side waits for a lane to
show that it has clocked its own reset out, and the lane side waits for the
core to show that it has cleared its read pointer.

* ``lane_ready`` is the output of a second ``reset_sync`` in the lane
  domain, which the lane-side synchroniser clears. It falls as soon as either
  reset asserts, even with no lane clock, and rises four lane edges after
  both are released. The lane logic is reset at the third and fourth of
  those edges, so its write pointer is 0 one edge before ``lane_ready``
  rises. This also holds when the lane clock returns after a reset during
  which it was stopped, although the first two edges then still run the lane
  logic with its old state.
* The core side keeps ``core_armed``. The drain's reset and a synchronised
  ``lane_ready`` of 0 clear it and the read pointer. A synchronised
  ``lane_ready`` of 1 sets it. Only an armed drain reads.
* The lane side keeps ``seen_disarm``, cleared by its reset and set when the
  synchronised ``core_armed`` is 0. Words are accepted only when
  ``seen_disarm`` is 1 and the synchronised ``core_armed`` is 1. Until then
  they are dropped and counted, and the write pointer stays at 0.

``seen_disarm`` keeps the lane from acting on a synchronised ``core_armed``
that is still 1 from before the reset, while the core has not yet cleared its
read pointer.

Because each side sees a reset late, two orderings matter, and both hold by
more than a nanosecond at nominal clocks.

* After an assertion, the drain must stop reading before the lane's write
  pointer jumps to 0, because that jump is not a Gray step. The drain
  disarms within four core edges (two synchroniser stages, one of which may
  resolve a cycle late, then ``core_armed``), which is at most 4 ns. The lane
  logic is reset at its third edge after the assertion at the earliest,
  more than 5.12 ns after it.
* After a release, the lane logic must see ``core_armed`` at 0 once its own
  reset has ended. It runs from the fifth lane edge, where it sees
  ``core_armed`` as it was before the third edge, long after the drain
  disarmed. The drain arms again only after ``lane_ready`` rises at the
  fourth edge.

Crossings
---------

Every crossing goes through a ``sync_cell``, two flops per bit without reset,
whose first stage takes the foreign signal directly and feeds only the second.
The crossings are the 7-bit Gray write and read pointers of each lane,
``lane_ready`` and ``core_armed``, and each lane's 16-bit Gray drop counter,
which ``lane_drain`` converts to binary for ``LANE_DROPS``. The elastic
buffer's data and boundary bits are read only behind a synchronised write
pointer. The two flops after each side's reset synchroniser are also a
``sync_cell``, but their input comes from a reset synchroniser of their own
domain, so they are not a crossing. The Gray pointers must reach their first synchroniser flop within
800 ps of launch, with at most 150 ps between bits.

Lane latency
============

A word must reach the core-domain read-data register within 2 lane cycles
plus 6 core cycles of reaching the lane port, which the instrument's
timestamp correction assumes. That is 11.12 ns at the nominal 2.56 ns lane
period. The path is met by construction and no stage may be added to it.

.. list-table:: Lane port to read-data register
   :header-rows: 1
   :widths: 44 18 38

   * - Step
     - Edge
     - Time
   * - Port word captured
     - lane edge 1
     - up to 1 lane cycle from the port
   * - Macro written, ``wptr_gray`` advanced
     - lane edge 2
     - 1 lane cycle
   * - Pointer reaches the first synchroniser flop
     -
     - at most 0.8 ns, under 0.1 ns as placed
   * - First stage samples the new pointer (one more cycle if it misses)
     - core edge 1
     - up to 2 core cycles
   * - Second stage
     - core edge 2
     - 1 core cycle
   * - Macro read (``ren``, ``raddr`` from the second stage)
     - core edge 3
     - 1 core cycle
   * - Read-data register loaded
     - core edge 4
     - 1 core cycle

The table counts the sampling miss and the phase wait apart, yet they are
one and the same core cycle. In simulation the worst word takes exactly 2 lane
cycles plus 4 core cycles (9.12 ns), at the phase where the pointer changes
right at a core edge. The delays that simulation takes as zero come on top:
the lane clock's insertion (at most 350 ps, since a word counts from the lane
clock at the pin), the pointer's wire delay (at most 800 ps) and the core skew
between the first synchroniser stage and the read-data register (at most
80 ps). Added at their caps they give 10.35 ns, against 11.12 ns at the
fastest lane clock. One more synchroniser stage would give 11.35 ns, so the
Gray buses must meet their limit as placed.

The project's own check ``make check-latency`` measures this on the lane
path. It runs 20 lane-to-core phases (16 steps over a core period and edges
1 fs and 1 ps either side of a core edge) at both lane clock extremes
(+/-100 ppm), sends 400 lossless words in each, and checks every word's
latency against 2 lane cycles plus 6 core cycles of that run. The caps above
are added to every word, which is pessimistic because the core clock's own
insertion is not subtracted.

Memories
========

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clocks
     - Place
   * - Lane elastic buffer
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - lane write, core read
     - west edge, pins east
   * - Stream buffer
     - ``fakeram_256x64``
     - 12
     - 16.72 x 42.0
     - core
     - north and south rows
   * - Transform delay 128 and 64
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - core
     - east edge, pins west
   * - Transform delay 32
     - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - core
     - east edge, pins west
   * - Reference store
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - core
     - east edge, pins west
   * - Spill bank
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - core
     - west end of each stream row, pins east

The requirement's estimate was 23 macros. The reference store adds one. It
lets every half, the reference's included, be released when the slot that
read it ends, which is what absorbs one symbol of skew when sections arrive
close together. The two spill banks take the early sections of the next
symbol when sections are spread over most of a symbol (see Skew absorbed and
Spill memory).

Every macro sits behind a wrapper (``ram_256x64``, ``regfile_64x64``,
``regfile_32x46``, ``regfile_128x64``) whose macro instance is ``u_macro``.
The register files' write masks are tied to all ones. The shipped
register-file models have other ports, so the project keeps its own
behavioural models with the kit's module and pin names. The macros have
typical-corner views only, so their timing carries a 10% derate, and every
figure that rests on them is an estimate.

Floorplan
=========

Area and outline
----------------

.. list-table:: Area estimate
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Scan flops at 0.36 um2
     - 14,000
     - 5,040
   * - Gates at 0.08 um2
     - 38,000
     - 3,040
   * - Clock tree and repair, 15%
     -
     - 1,212
   * - Cells
     -
     - 9,292
   * - ``fakeram_256x64`` at 702.2 um2
     - 16
     - 11,236
   * - ``fakeregfile_64x64`` at 234.1 um2
     - 6
     - 1,404
   * - ``fakeregfile_32x46``
     - 1
     - 102
   * - ``fakeregfile_128x64``
     - 1
     - 281
   * - Total
     -
     - 22,315

At 52% starting utilisation the core needs 42,900 um2. A 3:2 rectangle of that
area is 253.7 x 169.1 um, and we round it to a core of 256 x 168 um
(43,008 um2, 51.9%). With 4 um between core and die the die is 264 x 176 um.
The flow snaps the core height to the 0.27 um row grid. The first synthesis
replaces these figures (see Sizing).

Arrangement
-----------

::

    north: trace_clk, trace_rst_n, trace_in (middle third)
    +-----------------------------------------------------------+
    |L0 | [P0|ch][S0|ch|S1][S2|ch|S3][S4|ch|S5]  north row    |D1 |
    |   |           trace stage 1 bank (middle third)         |D2 |
    |L1 | parsers -> router          read_select -> analysis |   |  east: core_clk,
    |   |                                                      |   |  cmd_*, res_*, test
    |L2 |           trace stage 2 bank (middle third)         |D3 |
    |L3 | [P1|ch][S6|ch|S7][S8|ch|S9][SA|ch|SB]  south row    |R  |
    +-----------------------------------------------------------+
    south: trace_out (middle third)
    L = lane elastic buffer, P = spill bank, S = stream buffer (12 streams),
    ch = channel, D = transform delay line, R = reference store

Each lane owns a quarter of the west edge (42 um of core height). Its elastic
buffer sits flush with the west core edge, mirrored so that its pins face
east, and the lane's write logic, Gray pointers, synchronisers and read-data
register are packed at that pin face.

The 16 stream buffers form a north row and a south row of eight, flush with
the core edges. Each row is four pairs, and the two macros of a pair are
mirrored to face one shared channel of at least 15 um, which holds both
buffers' controllers, write selection and the first stage of the read
collection. A narrower channel leaves rows too short to receive tap cells
(each side loses 2 um of rows to the macro halo), and every cell must lie
within 30 um of a tap. A row is 8 x 16.72 + 4 x 15 = 193.8 um wide, which leaves 62.2 um of the core width
for the lane column, the east macro column and the gaps beside them. The rows
are 42 um tall, so the centre band between them is 84 um tall.

Each row starts at its west end with a spill bank (lanes 0 and 1 north,
lanes 2 and 3 south), flush with the core edge and mirrored so that its pins
face east across a 16.2 um channel to the back of the row's first stream
buffer. The bank then sits next to the parsers and the router that write it,
and the rows, now 7 x 16.72 + 4 x 16.2 = 181.8 um wide at 12 streams, are
still centred between the lane and east columns.

The centre band carries the data flow from west to east, with the parsers
and router in its west part and the analysis path in its east part, beside
the transform's macros. The transform's three register files and the
reference store sit flush with the east core edge, pins facing west. D1 and
D2 stack 56 um down from the north edge and D3 and R stack 50.4 um up from
the south edge, which leaves 61.6 um of the east edge between them for the
command, result, clock and test pins.

Trace bus
---------

The trace stage-1 bank sits just below the north row and the stage-2 bank
just above the south row, both in the middle third and in ascending bit
order. Each bank is 513 flops, about 185 um2, which at 60% density is a strip of
about 88 x 3.5 um.
The bus therefore crosses both macro rows on M5 to M7, above the macros' M1
to M4 obstructions. 513 wires need 24.6 um of M5 at full density. The middle
third (88 um) holds 1,833 M5 tracks, and after the kit's M5 straps (a pair
every 2.16 um, about 15% of the layer) about 1,560 remain, so the bus uses a
third of them. Stage 1 to stage 2 is about 84 um, which is short against the
2 ns trace period.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - four lanes: ``laneN_clk``, ``laneN_rst_n``, ``laneN_rx_*``
     - 288
     - each lane in its quarter (42 um), 0.61 um apart
   * - East
     - ``core_clk``, ``core_rst_n``, ``cmd_*``, ``res_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 170
     - the 61.6 um between the east macros, 0.36 um apart
   * - North
     - ``trace_clk``, ``trace_rst_n``, ``trace_in_data``, ``trace_in_valid``
     - 515
     - middle third (88 um), ascending bit order, 0.17 um (3.5 M5 tracks) apart
   * - South
     - ``trace_out_data``, ``trace_out_valid``
     - 513
     - middle third, ascending bit order

North and south pins are on M5 and east and west pins on M4. The command and
result registers sit at the east pins. The result outputs have 1.0 - 0.55 -
0.03 = 0.42 ns from the clock and the command inputs 0.52 ns to the
register, so every output of those interfaces comes straight from a flop,
and every input reaches a flop through a few gates at most.

Gray pointers
-------------

Both pointer buses of a lane run between the lane logic and the synchronisers
at the elastic buffer's pin face, within about 20 um. The wire there costs a
few picoseconds, so the 800 ps launch-to-first-flop limit and the 150 ps
spread leave a wide margin. The project's report gives each bit's delay and
the spread per bus from routed parasitics at both corners.

Power grid and IR drop
----------------------

The grid keeps the kit's M1 and M2 rails and M5 and M6 straps, and adds M7
straps and an M8 and M9 mesh. The top (M9) straps are the block's VDD and VSS
pins. The macros take their supply on their M4 pins through the M5 straps
above them. Signals stay on M1 to M7.

.. list-table:: Power estimate for the drop analysis
   :header-rows: 1

   * - Load
     - Count
     - mW each
     - mW
   * - ``fakeram_256x64``
     - 16
     - 2.0
     - 32.0
   * - ``fakeregfile_64x64``
     - 6
     - 1.2
     - 7.2
   * - ``fakeregfile_32x46``
     - 1
     - 0.8
     - 0.8
   * - ``fakeregfile_128x64`` (our estimate)
     - 1
     - 1.5
     - 1.5
   * - Standard cells (our estimate)
     -
     -
     - about 25
   * - Total
     -
     -
     - about 67

The requirement gives no figure for ``fakeregfile_128x64``, and we use 1.5 mW,
interpolated by depth between the 64x64 and 256x64 figures. At 0.7 V the
block draws about 96 mA on each rail, and 2% of the supply is 14 mV. The
hottest region is a macro row, 16 mW (23 mA) in a strip of 256 x 42 um at a
core edge. The grid script is designed to the allocation below, and the
sign-off drop analysis at the workload's power measures the total.

.. list-table:: Static drop allocation per rail
   :header-rows: 1

   * - Part
     - mV
   * - M9 and M8 mesh from the pins
     - 3
   * - M7 straps and their vias
     - 3
   * - M5 and M6 straps, macro pins
     - 4
   * - M2 and M1 rails and vias
     - 3
   * - Margin
     - 1
   * - Total, 2% of 0.7 V
     - 14

The 2% is the block's share of the drop. The chip grid's drop to our M9 pins
adds to it and is budgeted at the chip level.

Clock trees
-----------

The core clock enters at the middle of the east edge and runs as a planned
trunk on upper metal along the centre band, with balanced branches to the
eight macro channels, the analysis logic and the four lane read sides at the
west edge. The farthest sinks are about 256 um across and 84 um up or down
from the pin, which makes its 350 ps insertion cap the tightest clock target.
Each lane clock has a local tree in its quarter of the west edge (42 um), and
the trace clock a spine down the middle third to its two banks (about
130 um).

.. list-table:: Core clock insertion at the slow corner
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Planned tree, M5 estimate (ps)
   * - Trunk from the pin to the root, about 130 um
     - 150
     - 90
   * - Branches, leaf buffers and leaf wires
     - 100
     - 241
   * - Clock gate
     - 40
     - 0, in the place of a branch buffer
   * - Margin
     - 60
     - 19
   * - Cap
     - 350
     - 350

The lane and trace trees are made by the flow's tree builder with SLVT
buffers (``BUFx12f``, ``BUFx8``, ``BUFx4f``) and clock wires estimated as M5. For
each clock it puts the clock gates on a tree of their own, builds a second tree
for the ungated registers and balances the two with delay buffers. It pads every
branch to its slowest one, which held the core clock at 448 ps, so the core tree
is planned instead. Once the tree builder is done, its core tree (3,914 buffers
and dummy loads on the placement of run m3b) is taken off ``core_clk`` and the planned
tree is built in its place.

Each lane and trace clock reaches its root through a test clock mux, which
synthesis maps to an ``AO21x1``. Repair leaves clock nets alone, and the trace
mux, placed near the die's centre about 107 um from its pin, gave 145 ps of
delay and 251 ps of slew at SS. Every mux is therefore sized to the SLVT
``AO21x2`` before the tree is built, which took the trace clock from 463 ps to
374 ps at SS in the clock report on the placement of run m3b.

The core tree is built in three parts. Registers are first grouped into leaves
of at most 32 registers and 80 um across (width plus height), and leaves into
first-level branches of eight. The box around the first-level branches is then
halved across its longer side four times, the same number of times everywhere,
which gives up to 16 tap regions. Each tap sits at the centre of its region's
second-level branches, so every tap is at the same depth; a region with more
than eight of them gets several taps side by side at its centre, each driving
a group of at most eight. Above the taps, every second halving gets a driver
placed halfway between its children, so that both arms have the same length,
and arms longer than 80 um get repeaters. A straight trunk with repeaters at
most 90 um apart joins the east pin to the root.

The trunk, the arm repeaters and the quadrant drivers are ``INVx13``, and the
root a ``BUFx24``. An inverter takes about half a buffer's delay at a light
load (12 ps against 25 ps at SS for 12 fF), and the root, which drives the four
long arms, stays a buffer because ``INVx13`` gives them slower edges. Every way
down the tree passes two trunk inverters, one arm inverter and one quadrant
driver, so every register sees an even number; the tree step walks the net
from the pin and stops the flow on any register or gate behind an odd number
(two trials stopped so, where an arm from a quadrant driver to a tap took an
inverting repeater). The ten-stage tree of buffers read 381.7 ps at SS on run
m3e's placement with M5 clock wires, and the routed database of that run
386.4 ps; the tree below reads 347.3 ps and 43.2 ps of skew on the same
placement.

.. list-table:: Core clock tree as built, flow of c91a720 on the placement of run m3e (tree step)
   :header-rows: 1

   * - Level
     - Cells
     - Each drives
   * - Trunk, east pin to root
     - 2 ``INVx13``
     - the next trunk inverter or the root
   * - Root and quadrant drivers
     - 1 ``BUFx24`` and 4 ``INVx13``, with 4 ``INVx13`` arm repeaters
     - two arms each, the halvings between them being branch points of the net
   * - Taps
     - 18 ``BUFx16f`` (two regions have two taps)
     - the second-level branches of their group, 1 to 8
   * - Branch level 2
     - 75 ``BUFx16f``
     - up to 8 first-level branches or clock gates
   * - Branch level 1
     - 64 ``BUFx16f`` and the 323 clock gates (353 with clones)
     - up to 8 leaves
   * - Leaf
     - 1,118 ``BUFx12f`` (512 ungated, 606 behind gates)
     - up to 32 registers

Every buffer of the tree is SLVT. A gate takes the place of a first-level branch
buffer, so a gated register passes exactly as many cells as an ungated one. A
gate stays where placement put it, near its enable logic, unless its leaves lie
more than a leaf diameter apart. Such a gate is cloned, one copy at the centre
of each cluster of its leaves, with the enable and test inputs shared. In run
m3b, which was built before the cloning, the control register's gate drove
leaves 249 um apart, and its registers were the latest of the core clock. On the
same placement the cloning made 30 copies and took the clock report at SS from
512.9 ps and 122.1 ps of skew to 464.5 ps and 70.9 ps. A gate drives between
one and eight leaves, and one size would leave the small groups early and the
large ones late. Each gate therefore gets the cell whose delay to its leaves
comes nearest to the median of the ungated first-level buffers (33.8 ps at SS
in run m3b, worst gate 42.1 ps), from the RVT, LVT and SLVT ``ICGx1`` up to the
SLVT ``ICGx8DC``. The eleven nets above the taps (trunk, splits and arms) carry
the longest runs and take a wide rule on M5 to M7 (0.12 um on M5, 0.16 um on M6
and M7, with 0.048 um and 0.064 um spacing), the widths the layers' tables allow
above the minimum. The one test clock mux input on ``core_clk`` gets a
``BUFx4f`` of its own at the pin. Leaf size and diameter, branch sizes, trunk
and arm spacing, tap levels and loads per tap, the trunk, split and arm cells
and the wide rule are set in the flow configuration.

The macro clock pins are taken off the net before the tree is built, and each
then gets a copy of the leaf buffer of its nearest register, driven from the
same net, so that it sees the registers' arrival without loading their leaf.

The tree builder takes clock gates as macro sinks and by default clusters
them four at a time up to 84 um apart. The trace clock's eight stage-1 gates
lie along the north side of the trace banks and its eight stage-2 gates along
the south side, and on the placement of run m3c one leaf buffer drove a gate
at each side (113 um of average sink wire, 53 ps of wire delay and 168 ps of
slew at SS into the far gate). Clustering the gates in pairs at most 30 um
apart took the trace clock at SS from 373.9 ps and 96.6 ps of skew to
348.3 ps and 56.3 ps in the clock report on that placement. The flow clusters
gates in pairs from run m3d on (``CTS_ARGS`` in the flow configuration); runs
up to m3c used the default. Single gates (a cluster size of one) crashed the
tree builder.

Leaf nets whose far sinks sit at the end of a long leaf wire broke the
sign-off's clock slew bound (60 ps at TT) on up to 26 pins of run m3c. Before
global routing, every leaf net with a sink over 40 ps at SS in the placement
estimate gets a second buffer of its leaf buffer's cell, driven from the leaf
buffer's input and placed at the centroid of the far sinks, which it then
drives (45 nets on the tree of run m3d). The far sinks keep their number of
stages and lose the long wire.

Release 1.0 was built so. On its routed database 44 of the 45 split nets hung
on clock gates sized at the tree step for one leaf buffer, which then drove two
(the latest core registers' gate went from about 34 ps to 66.9 ps, and the core
clock's skew at SS from 59.7 ps in run m3c to 112.0 ps), and three sinks of a
net whose worst sink read 37.6 ps in the placement estimate still read 62.0 ps
at TT. The flow after the release therefore splits at 35 ps, in two rounds (the
first leaves the sinks near the leaf buffer on its net, and 18 nets were still
over after it), and gives each gate above a split net the size whose delay to
its loads comes nearest its delay before the split (73 and then 17 gates, 56
and 16 of them resized, within 6.2 ps, on the tree of run m3d). On that tree's
global route the core clock's estimate at SS fell from 511.7 ps and 99.1 ps of
skew to 487.1 ps and 74.5 ps, and no clock pin stayed over 35 ps (851 before).
Run m3e routed this flow: on its ECO's database the core clock read 386.4 ps
and 60.9 ps of skew at SS, so the skew cap is met and the insertion cap is
missed by the depth of the ten-stage tree, which the inverters above address.
The sign-off's clock slew at TT read 45.3 ps there, with no pin over 60 ps.

The tree builder balances the 16 gated trace banks among themselves but not
against the four ungated trace registers (the two valid stages and the reset
synchroniser), which came out about 100 ps ahead of the banks. Once the tree is
built, those registers are moved behind a chain of ``BUFx4f`` buffers at their
own centre. The first buffer gives the delay of one stage, and the chain is made
long enough to bring them within 20 ps of the banks' median arrival (five
buffers on the m2a placement).

.. list-table:: Clock insertion and skew, tree step alone on the placed database of run m2a
   :header-rows: 1

   * - Clock
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - ``lane0_clk`` to ``lane3_clk``
     - 171 to 209
     - 22 to 51
     - 107 to 142
     - 21 to 48
   * - ``core_clk``, clock report
     - 400.4
     - 81.8
     - 309.7
     - 80.1
   * - ``core_clk``, clock wires estimated as M5
     - 330.7
     - 52.1
     - 232.1
     - 44.1
   * - ``trace_clk``
     - 278
     - 47
     - 160
     - 28

The figures come from the project's clock report at placement parasitics, which
estimates clock wires at the platform's 51 ohm/um, and from the same report with
the 19 ohm/um of M5 that the trees are built for. With the tree builder's core
tree the core clock read 448 ps and 108 ps at SS and 342 ps and 109 ps at FF in
the clock report, and 376 ps and 65 ps at SS with M5 wires. The lane and trace
trees are unchanged. After the tree, hold repair inserted 8,410 buffers (9,043
with the tree builder's core tree) and left setup at +39.0 ps and hold at
+8.2 ps (+12.4 ps and -12.3 ps before). The SLVT share after the tree step fell
from 10.4% to 9.5% of the cells.

The core clock meets both caps at both corners with M5 wires. In the clock
report it misses the insertion cap at SS by 50 ps and the skew cap by 1.8 ps at
SS and 0.1 ps at FF. Neither estimate is yet what the router builds. The flow
sets no layer range for clock nets (``MIN_CLK_ROUTING_LAYER`` is read by none of
its steps), so they are global-routed from M2 like signal nets. On the global
routes of run m2a the tree builder's core tree read 404 ps and 78 ps at SS,
between its 376 ps with M5 wires and its 448 ps in the clock report.
A trial global route of the planned tree with clock nets held to M4 to M7 read
350 ps and 69 ps at SS, about 20 ps above its M5 estimate and 50 ps below the
clock report. At 51 ohm/um a register at the west edge is about 380 um of wire
from the pin, so a balanced core tree cannot come much below 300 ps at SS, and
this tree reads 400 ps. The clock report should therefore estimate clock nets
with the M5 values once global routing keeps them on M4 to M7, and the core tree
needs about 20 ps of margin below the cap at that estimate. The routed
parasitics decide.

Skew is capped at 80 ps in every domain. The lane and trace trees also pass
through their ``clock_mux``. The sign-off timing checks cover only some
registers, so the project's own scripts measure insertion and skew over every
register of every clock, and the SLVT share, against the specification's caps.

Timing repair
-------------

Repair runs at three points, each with the parasitics that its step has and a
margin for the steps after it:

* After the tree, with placement parasitics: setup to 20 ps and hold at SS and
  FF to 10 ps.
* After global routing, with the global routes' parasitics: slew and
  capacitance with a 20% margin, setup to 30 ps and hold at SS and FF to
  10 ps. Shift mode clocks the lane and trace domains from the core clock, so
  paths between domains that the functional mode leaves untimed get a hold
  check there. A separate session times the tree's database in shift mode,
  and each pin short of 10 ps of hold there that the functional mode does not
  time for hold gets a hold cell, where its setup slack at SS is at least
  150 ps.
* On the routed database (the ECO stage): only swaps between threshold-voltage
  flavours. The SLVT, LVT and RVT flavours of an ASAP7 cell have the same
  outline and pin shapes, so a swap keeps every wire. Cells on failing setup
  paths take the next faster flavour where their output keeps 10 ps of hold
  slack, and cells on failing hold paths the next slower one where their
  output keeps 40 ps of setup slack. The stage fails on any change that is not
  such a swap.
* On the routed database, after the swaps: the driver of each net with a pin
  over 310 ps of slew at SS (10 ps inside the 320 ps limit) takes the smallest
  larger size of its own function and flavour that brings the net under
  300 ps, where its output keeps 10 ps of hold slack. Only the resized cells
  move, and only their nets are routed again, in the same session, with every
  other wire in place. The router leaves old wires alone, so the nets of any
  violation it leaves between a new and an old wire are then routed together,
  in up to three rounds.

Runs up to m3c repaired slew, setup and hold only on the routed database and
routed the changed nets again around the held wiring. The router does not keep
every spacing rule against held wiring, which left hundreds of violations
(runs m3c-eco and m3c-eco2), so repairs that need new cells or moves now end
before detailed routing. On the routed database of run m3c alone, the swaps
took setup at SS from -31.0 ps to +6.4 ps and hold at FF from -8.8 ps to
-1.1 ps (341 cells swapped; a fresh timing session on the flow's extraction).
Swaps cannot mend a long net whose driver is SLVT already, which is why the
few drivers that slew needs are resized and their nets routed once more.

Vt mix
------

At most 25% of the cells are SLVT, for the module's leakage budget. The flow
maps with RVT and LVT and lets repair use SLVT within that share.

Stream count
============

``NUM_STREAMS`` sets the number of stream buffers, the per-stream state and
the analysis length. The architects accept 12 to 16 after trial synthesis,
and it is planned at 16. Each stream costs one ``fakeram_256x64`` (702 um2)
and about 260 flops and 500 gates (about 135 um2), so going from 16 to 12
streams saves about 3,350 um2 of the 22,315 um2 and shortens the analysis
from 4,224 to 3,168 cycles. At 12 streams the rows become three pairs each.

Sizing
------

The planned size is that of the first synthesis of the frozen RTL at 12
streams with the register-keeping synthesis: 143,282 cells, of which 25,612
are flops and 22 are macros, with 21,506 um2 of standard-cell area (run m2d,
commit 8ef0c89). The specification's cell ceiling is twice that count. The
table below splits the netlist by unit with ``scripts/size_by_unit.py``.
Flops and macros are counted by their names. A logic gate has no unit in the
flat netlist, so it is counted with the unit of its named output net, or else
with the unit of the first register or gate that it drives, which puts a gate
shared by two units in one of them.

.. list-table:: Synthesized size by unit, run m2d
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Macros
     - Cell area (um2)
   * - Stream router with the spill banks (``u_front.u_stream_router``)
     - 38,012
     - 5,371
     - 2
     - 5,258
   * - Transform (``u_ifft``)
     - 23,411
     - 2,864
     - 3
     - 3,392
   * - Four lanes, each parser, lane path and elastic buffer (``u_lane[0..3]``)
     - 38,779
     - 6,448
     - 4
     - 5,556
   * - Stream buffers (12, ``u_front.u_stream[*]``)
     - 8,656
     - 1,392
     - 12
     - 1,297
   * - Scheduler, read selection, normalization and reference store (rest of ``u_front``)
     - 6,577
     - 1,142
     - 1
     - 975
   * - Peak search (``u_peak``)
     - 6,752
     - 2,383
     - 0
     - 1,328
   * - Phase trackers (``u_tracker``)
     - 6,010
     - 1,693
     - 0
     - 1,070
   * - Configuration registers (``u_config``)
     - 5,954
     - 1,515
     - 0
     - 1,006
   * - Cross spectrum (``u_cross``)
     - 2,662
     - 271
     - 0
     - 394
   * - Result transmitter (``u_result``)
     - 2,252
     - 541
     - 0
     - 335
   * - Command decoder (``u_cmd``)
     - 2,034
     - 962
     - 0
     - 466
   * - Trace pipeline (``u_trace``)
     - 1,559
     - 1,026
     - 0
     - 401
   * - Top level and reset synchronizers
     - 602
     - 4
     - 0
     - 28
   * - Total
     - 143,260 and 22 macros
     - 25,612
     - 22
     - 21,506

Scan follows from the flop count. Each lane domain has one chain of 455
flops and the trace domain one of 1,026, and the core's 22,676 scan flops are
split over the eleven remaining chains, so the longest chain holds about
2,100 flops (2,077 in run m2d). A shift at 10 ns then takes about 21 us per
pattern.

The outline was fixed at RTL freeze from the same synthesis: a core of
308.83 x 205.74 um at 52% starting utilization and 4 um margins, and a die of
316.925 x 213.960 um (67,809 um2, within the specification's 68,000 um2). The
flow states the die and core area explicitly, so the outline no longer moves
with synthesis settings.

The estimates below were made before synthesis. The first synthesis of the
full RTL replaced them: the block came out at more than twice the planned
size, almost all of it in logic rather than in flops or streams.

.. list-table:: Size, estimate and first synthesis
   :header-rows: 1

   * - Item
     - Estimate (16 streams)
     - Synthesis, 16 streams
     - Synthesis, 12 streams
   * - Flops
     - 14,000
     - 25,051
     - 23,484
   * - Cells
     - 52,000
     - 112,005
     - 117,796
   * - Cell area (um2)
     - 9,300 (with 15% for tree and repair)
     - 16,810
     - 18,391
   * - Core at 52% (um)
     - 256 x 168
     -
     - 287.17 x 191.43

The two 16- and 12-stream counts in the middle columns come from a quick flat
mapping at the SS corner (yosys and ABC against the slow libraries) and differ
in method from the flow's synthesis in the last column, which adds the
flow's buffering and its speed-oriented mapping (20,499 buffers and
inverters). On the same quick mapping, 16 streams gave 112,005 cells and 12
gave 103,906, so each stream costs about 2,000 cells. We therefore set
``NUM_STREAMS`` to 12, the value nearest the planned 52,000 instances, and the
analysis of a symbol takes 3,168 cycles. No value from 12 to 16 comes near the
estimate: the four parsers (about 35,000 cells with the lane paths), the
transform (about 22,700) and the stream router (about 15,500) are each far
larger than the plan assumed, and bringing them down is open work.

.. list-table:: Flop estimate by unit
   :header-rows: 1

   * - Unit
     - Flops
   * - Trace pipeline (2 x 513)
     - 1,030
   * - Lane boundary bits (4 x 64 x 5) and lane logic
     - 1,720
   * - Parsers (4)
     - 1,600
   * - Router queues and merge registers
     - 1,350
   * - Buffer controllers (16)
     - 1,460
   * - Transform pipeline and short delay lines
     - 1,250
   * - Peak table (128 x 12)
     - 1,540
   * - Trackers (16 x 97)
     - 1,550
   * - Registers and counters
     - 1,700
   * - Command buffer and result queue
     - 1,540
   * - Other control
     - 260
   * - Total
     - 15,000

Counted by unit, the flops come to about 7% above the planned 14,000, which
is within the accuracy of either figure.
