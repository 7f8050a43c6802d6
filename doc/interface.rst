=====================================
Barbtail-DPA interface specification
=====================================

Barbtail-DPA receives eCPRI frames on four lane ports, is configured by
command packets on a command stream, and returns result records and command
replies on a result stream. It also passes a 512-bit trace bus from its north
edge to its south edge. How the block works inside is given in the plan.

On every 64-bit bus (lanes, command, result) byte 0, the first on the wire,
is bits [63:56] and byte 7 is bits [7:0]. A field that spans bytes is
big-endian. Signed numbers are two's complement.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget and use
   * - ``laneN_clk`` (N = 0 to 3)
     - in
     - 1
     - own
     - 390.625 MHz +-100 ppm, PCS recovered clock. May stop.
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - Active low, asserted asynchronously, released through a synchroniser
   * - ``laneN_rx_data``
     - in
     - 64
     - laneN
     - input delay up to 1.0 ns
   * - ``laneN_rx_valid``, ``laneN_rx_sop``, ``laneN_rx_eop``
     - in
     - 1 each
     - laneN
     - input delay up to 1.0 ns
   * - ``laneN_rx_empty``
     - in
     - 3
     - laneN
     - input delay up to 1.0 ns
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz. Also the shift clock of every domain in scan.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Active low
   * - ``cmd_data``
     - in
     - 64
     - core
     - input delay up to 450 ps
   * - ``cmd_valid``, ``cmd_last``
     - in
     - 1 each
     - core
     - input delay up to 450 ps
   * - ``cmd_ready``
     - out
     - 1
     - core
     - output delay up to 550 ps
   * - ``res_data``
     - out
     - 64
     - core
     - output delay up to 550 ps
   * - ``res_valid``, ``res_last``
     - out
     - 1 each
     - core
     - output delay up to 550 ps
   * - ``res_ready``
     - in
     - 1
     - core
     - input delay up to 450 ps
   * - ``trace_clk``
     - in
     - 1
     -
     - 500 MHz from the capture PLL
   * - ``trace_rst_n``
     - in
     - 1
     - async
     - Active low
   * - ``trace_in_data``
     - in
     - 512
     - trace
     - input delay up to 900 ps
   * - ``trace_in_valid``
     - in
     - 1
     - trace
     - input delay up to 900 ps
   * - ``trace_out_data``
     - out
     - 512
     - trace
     - output delay up to 900 ps
   * - ``trace_out_valid``
     - out
     - 1
     - trace
     - output delay up to 900 ps
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - core in shift
     - 20% of the 10 ns shift period, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - core in shift
     - 20% of the shift period
   * - ``scan_out``
     - out
     - 16
     - core in shift
     - 20% of the shift period. Low in the RTL, stitched by the flow.

Port delays count from the mean clock arrival at the block's port registers.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. In the shift mode every port has 20% of the 10 ns period for input and
output.

Lanes
=====

A lane word is 64 bits with four flags, sampled on the rising edge of its
lane clock.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Meaning
   * - ``rx_valid``
     - The word and flags are valid in this cycle. Other cycles are ignored.
   * - ``rx_sop``
     - First word of a frame
   * - ``rx_eop``
     - Last word of a frame
   * - ``rx_empty``
     - With ``rx_eop``, the number of unused bytes at the low end of the word
       (0 to 7)

A frame includes its 4-byte FCS at its end. Valid words between a frame's
last word and the next ``rx_sop`` are ignored. A word with ``rx_sop`` inside
a frame starts a new frame, and the unfinished one ends as a format error.

The lane has no back-pressure. A valid word that the block cannot take (the
elastic buffer is full, or the lane has not finished its start-up handshake
after a reset) is dropped and counted in ``LANE_DROPS``. The core side reads
a word every core cycle, faster than any lane writes, so the buffer does not
fill in operation.

Frame format
============

The parser takes Ethernet frames that carry eCPRI IQ data messages with an
O-RAN U-plane payload, with block floating-point compression (eCPRI
Specification, sections on the common header and the IQ data message, and
O-RAN Control, User and Synchronization Plane Specification, sections on the
U-plane message format and on block floating-point compression). Offsets are
in bytes from the start of the frame, with no VLAN tag.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bytes
     - Field
     - Rule
   * - 0 to 5
     - destination MAC
     - not checked
   * - 6 to 11
     - source MAC
     - not checked
   * - 12, 13
     - EtherType
     - 0x8100 is a VLAN tag. Its two tag bytes follow at 14 and 15, the
       EtherType moves to 16 and 17, and every later offset moves by 4. The
       EtherType must be 0xAEFE (eCPRI), or the frame is ignored.
   * - 14
     - eCPRI revision and flags
     - The high nibble (revision) must be 1 and the C bit (bit 0) must be 0,
       or the frame has a format error.
   * - 15
     - eCPRI message type
     - Must be 0 (IQ data), or the frame is ignored.
   * - 16, 17
     - payload size
     - not checked
   * - 18, 19
     - ecpriPcid (eAxC ID)
     - Looked up in the lane's four map entries. No match: the frame is
       counted as unmatched and dropped.
   * - 20, 21
     - ecpriSeqid
     - not checked
   * - 22
     - dataDirection (1 bit), payloadVersion (3), filterIndex (4)
     - payloadVersion must be 1, or format error
   * - 23
     - frameId
     -
   * - 24, 25
     - subframeId (4), slotId (6), symbolId (6)
     - symbolId must be below 14 and slotId below 8, or format error.
       subframeId is not checked.
   * - 26 on
     - sections
     - until 4 bytes before the end of the frame
   * - last 4
     - FCS
     - CRC-32 over bytes 0 to end-5, least significant byte first (IEEE
       802.3, clause 3)

Sections
--------

A section is a 6-byte header followed by its PRBs.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Bytes
     - Field
     - Rule
   * - 0 to 2
     - sectionId (12 bits), rb (1), symInc (1), startPrbu (10)
     - rb and symInc must be 0
   * - 3
     - numPrbu
     - 0 (all 273 PRBs) is a format error here
   * - 4
     - udCompHdr: udIqWidth (high nibble, 0 means 16), udCompMeth (low)
     - udCompMeth must be 1 (block floating point). The width must equal the
       stream's configured width.
   * - 5
     - reserved
     -

Each PRB is one udCompParam byte, whose low nibble is the exponent e (the
high nibble is reserved), followed by 12 subcarriers. Each subcarrier is a
w-bit signed I then a w-bit signed Q mantissa, packed most significant bit
first without padding, so a PRB is 1 + 3w bytes. Subcarrier i (0 to 11) of
PRB p is carrier subcarrier n = 12p + i, where p counts from startPrbu. A
mantissa m stands for m x 2^e.

A section whose last byte would lie beyond the FCS is a format error, and so
are bytes left between the last whole section and the FCS. A frame with no
section is legal.

Symbol tag
----------

The 8-bit symbol tag of a frame is

   tag = (frameId x 96 + subframeId x 112 + slotId x 14 + symbolId) modulo 256

For example, frameId 3, subframeId 5, slotId 6 and symbolId 9 give tag 173.
Bit 0 of the tag selects the half of the stream buffer.

Comb
----

Stream s keeps a comb of 256 subcarriers, set by ``start`` and
``stride_code`` in ``STREAM_CONFIG[s]``, with stride = 2^stride_code (1, 2,
4 or 8). Subcarrier n is comb position k = (n - start) / stride when
n >= start, (n - start) is a multiple of the stride and k < 256. Other
subcarriers are not kept. The top 14 bits of each mantissa are kept (a wider
mantissa is truncated, a narrower one gets zeros appended), with its
exponent. A stream holds a symbol once 256 of its comb subcarriers have been
committed (the plan, section Symbol handling).

Frame outcome
-------------

Each frame ends in exactly one of these outcomes, taken from the first rule
that applies. A frame too short to hold its eAxC ID ahead of its FCS (ahead
of its end, when an ``rx_sop`` cuts it) is ignored.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Outcome
   * - EtherType is not 0xAEFE, or the message type is not 0
     - Ignored, nothing counted
   * - The eAxC ID matches no valid map entry of the lane
     - Dropped, ``LANE_UNMATCHED`` counts
   * - The frame was cut short by an ``rx_sop`` inside it or by the lane
       going down
     - ``LANE_FORMAT_ERRORS`` counts a cut by ``rx_sop``, and nothing counts
       a lane that went down. The half of the frame's stream and tag becomes
       ERRORED if the header was good up to the tag.
   * - The FCS is bad
     - ``LANE_FCS_ERRORS`` counts. The half becomes ERRORED if the header was
       good up to the tag.
   * - A format error in the header or a section
     - ``LANE_FORMAT_ERRORS`` counts. The half becomes ERRORED if the header
       was good up to the tag.
   * - Otherwise
     - Good. Its comb subcarriers are committed to the half.

If two valid map entries of one lane hold the same eAxC ID, the one with the
lower index is used.

Acceptance of the sections of a matched frame (the symbol window, overrun,
late) is given in the plan, section Symbol handling, and counted in
``STREAM_LATE`` and ``STREAM_OVERRUNS``. While analysis is disabled, or the
stream's ``STREAM_ENABLE`` bit is 0, its sections are dropped without being
counted.

Worked frame
------------

Lane 0 maps eAxC 0x0021 to stream 5, which is configured with start 24,
stride 2 and width 9. The frame below has no VLAN tag, frameId 3,
subframeId 5, slotId 6 and symbolId 9 (tag 173, half 1) and one section with
startPrbu 2 and numPrbu 2. PRB 2 has exponent 4 and its first subcarrier is
I = -200, Q = 100. PRB 3 has exponent 6 and its first subcarrier is I = 255,
Q = -256. Every other mantissa is 0.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bytes
     - Value
     - Field
   * - 0 to 11
     - 02 00 00 00 00 01, 02 00 00 00 00 02
     - MAC addresses
   * - 12 to 15
     - ae fe 10 00
     - EtherType, revision 1, message type 0
   * - 16 to 21
     - 00 46 00 21 00 00
     - payload size 70, eAxC 0x0021, sequence 0
   * - 22 to 25
     - 90 03 51 89
     - payloadVersion 1, frameId 3, subframe 5, slot 6, symbol 9
   * - 26 to 31
     - 00 10 02 02 91 00
     - sectionId 1, startPrbu 2, numPrbu 2, width 9, method 1
   * - 32 to 59
     - 04 9c 19 00 ...
     - PRB 2 (28 bytes)
   * - 60 to 87
     - 06 7f c0 00 ...
     - PRB 3 (28 bytes)
   * - 88 to 91
     - f4 a0 05 54
     - FCS (CRC 0x5405a0f4)

The 92 bytes arrive as 12 lane words, the last with ``rx_eop`` and
``rx_empty`` = 4.

.. list-table::
   :header-rows: 1

   * - Word
     - ``rx_data``
     - Flags
   * - 0
     - 0x0200000000010200
     - sop
   * - 1
     - 0x00000002aefe1000
     -
   * - 2
     - 0x0046002100009003
     -
   * - 3
     - 0x5189001002029100
     -
   * - 4
     - 0x049c190000000000
     -
   * - 5, 6
     - 0x0000000000000000
     -
   * - 7
     - 0x00000000067fc000
     -
   * - 8 to 10
     - 0x0000000000000000
     -
   * - 11
     - 0xf4a0055400000000
     - eop, empty 4

Subcarriers 24 to 47 arrive, and the even ones, 24 to 46, are comb positions
0 to 11 of stream 5. Subcarrier 24 becomes the low word of entry 0 of half 1,
{e = 4, I = -6400, Q = 3200} = 0x49c00c80, and subcarrier 36 (position 6)
the low word of entry 3, 0x67f82000. At the end of the frame the half's count
grows by 12 and its largest exponent is at least 6.

Command stream
==============

A word moves on a rising core edge when ``cmd_valid`` and ``cmd_ready`` are
both high. A packet is one or more words, and ``cmd_last`` marks its last.
The first word is the header.

.. list-table:: Command header
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - opcode: 0x01 WRITE, 0x02 READ
   * - [55:48]
     - sequence number, returned in the reply
   * - [47:40]
     - word count N (1 to 255)
   * - [39:16]
     - zero (not checked)
   * - [15:0]
     - register address (a 64-bit word address)

* WRITE carries N data words after the header, for N consecutive addresses,
  so its packet is exactly N + 1 words. N may be at most 16.
* READ is the header alone. Its reply carries N data words from N
  consecutive addresses.
* Any other opcode, a wrong packet length, N = 0 or a WRITE with N above 16
  is a bad packet. It gets an error reply and changes nothing. The decoder
  takes the rest of a bad packet up to ``cmd_last``.

Addresses count up modulo 2^16. A WRITE is held until its last word has
arrived, then its words are applied in address order, and the reply is
queued after that. A packet sees the effects of every earlier packet. A
register value reaches the data path in the cycle after the write is
applied.

Replies
-------

Every packet gets exactly one reply on the result stream, in command order.

.. list-table:: Reply word 0
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - 0x80 OR the opcode received
   * - [55:48]
     - sequence number
   * - [47:40]
     - N as received
   * - [39:8]
     - 0
   * - [7:0]
     - status: bit 0 bad packet, bit 1 address error, bit 2 configuration
       rejected

A READ reply whose status bit 0 is clear carries N data words after word 0.
Every other reply is word 0 alone. Bit 1 is set when the packet touched an
address that is not in the register map. Such addresses read 0 and ignore
writes, and the rest of the packet is carried out. A write to a read-only
register is ignored and also sets bit 1. Bit 2 is set when a
``STREAM_CONFIG`` write was rejected, and the other words of that packet are
still applied.

For example, writing ``CONTROL`` with enable 1, reference 0, alpha_phase 2,
alpha_delay 3 and the reset ``TIMEOUT`` is the packet 0x0107010000000001,
0x00000000045b3201 and returns 0x8107010000000000. Reading ``ID`` is the
packet 0x0208010000000000 and returns 0x8208010000000000,
0x4244504100001001.

Registers
=========

Every register is 64 bits. Bits not listed read 0 and ignore writes. The
access types are RW (read and write), RO (read only) and RC (a counter that
reads its count, saturates at 0xFFFF and is cleared by any write).

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 22 34

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4244504100001001
     - [63:32] 0x42445041, [15:8] NUM_STREAMS, [7:0] version 0x01
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x00000000045b0000
     - [0] enable, [7:4] reference stream, [10:8] alpha_phase, [14:12]
       alpha_delay, [31:16] ``TIMEOUT`` in units of 16 core cycles
   * - 0x0002
     - ``STREAM_ENABLE``
     - RW
     - 0
     - [NUM_STREAMS-1:0], one bit per stream
   * - 0x0003
     - ``STATUS``
     - RO
     - 0
     - [7:0] expected tag E (the next symbol to start), 0 while E is
       undefined, [8] E defined, [9] analysis busy
   * - 0x0010 + s
     - ``STREAM_CONFIG[s]``
     - RW
     - 0
     - [11:0] start, [13:12] stride_code, [19:16] width code
   * - 0x0020 + 4l + i
     - ``EAXC_MAP[l][i]``
     - RW
     - 0
     - [15:0] eAxC ID, [19:16] stream, [31] valid
   * - 0x0040 + l
     - ``LANE_DROPS[l]``
     - RO
     - 0
     - [15:0] dropped words, wraps
   * - 0x0044 + l
     - ``LANE_FCS_ERRORS[l]``
     - RC
     - 0
     - [15:0]
   * - 0x0048 + l
     - ``LANE_FORMAT_ERRORS[l]``
     - RC
     - 0
     - [15:0]
   * - 0x004C + l
     - ``LANE_UNMATCHED[l]``
     - RC
     - 0
     - [15:0]
   * - 0x0050 + s
     - ``STREAM_OVERRUNS[s]``
     - RC
     - 0
     - [15:0], one per frame dropped as an overrun
   * - 0x0060 + s
     - ``STREAM_LATE[s]``
     - RC
     - 0
     - [15:0], one per frame dropped as late
   * - 0x0070 + s
     - ``STREAM_MISSED[s]``
     - RC
     - 0
     - [15:0], one per symbol that the stream did not hold at its start
   * - 0x0080
     - ``RESULTS_DROPPED``
     - RC
     - 0
     - [15:0], one per result record dropped

Here l is the lane (0 to 3), i the map entry (0 to 3) and s the stream
(0 to NUM_STREAMS-1). Addresses of streams at or above NUM_STREAMS are not in
the map. The ``ID`` reset value shown is for NUM_STREAMS = 16.

``STREAM_CONFIG`` width codes 9 to 15 select that width and 0 selects 16.
A write with width code 1 to 8, or with stride_code 0 and a width below 13,
is rejected: the register keeps its old value and the reply sets status bit
2. The reset value (start 0, stride 1, width 16) is valid.

``LANE_DROPS`` comes from a Gray-coded counter in the lane domain, which wraps
at 2^16 and is cleared by that lane's reset and by the core reset. It is read
through a synchroniser and may lag the lane by a few core cycles. A map entry
that names a stream at or above NUM_STREAMS never matches, as if its valid
bit were 0.

Changing a stream's configuration, its map entries or the reference while
analysis is enabled is allowed, but the results of the symbols in progress
are then undefined. Clearing ``CONTROL.enable`` stops acceptance at once,
lets the slot in progress finish and deliver its result, releases every half
except those that the slot in progress reads, which are released when it
ends, and makes E undefined. Clearing a stream's ``STREAM_ENABLE`` bit releases
its halves and clears its tracker. Its slot is dropped if it has not started,
and a slot in progress finishes, keeping the halves that it reads until it
ends. Either bit may be set again while that slot runs, and sections that
arrive meanwhile for a half that it still holds are spilled or counted as
overruns as for any half not yet released (plan, section Acceptance). The
reference stream must be enabled for any slot to run.

Result stream
=============

A word moves on a rising core edge when ``res_valid`` and ``res_ready`` are
both high. While ``res_valid`` is high and ``res_ready`` is low, the word and
``res_last`` hold. Each reply and each result record is one packet, and
``res_last`` marks its last word. Packets are never interleaved. When a reply
and a result both wait at a packet boundary, the reply goes first.

Result record
-------------

Every slot of the analysis produces one four-word record, in slot order.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Word
     - Bits
     - Field
   * - w0
     - [63:56]
     - 0x20
   * -
     - [51:48]
     - stream
   * -
     - [47:40]
     - symbol tag
   * -
     - [39:32]
     - status, bit 0 set when the stream's half was ERRORED
   * -
     - [23:16]
     - peak bin k
   * -
     - [8:0]
     - fractional position, signed, in 1/256 bin
   * - w1
     - [63:32]
     - peak I, 23 bits sign-extended
   * -
     - [31:0]
     - peak Q, 23 bits sign-extended
   * - w2
     - [63:48]
     - delay, signed, in 1/256 bin (positive when the stream lags the
       reference)
   * -
     - [47:32]
     - phase of the cross-spectrum at the comb's centre (position 127.5),
       signed, in 2^-16 turn
   * -
     - [27:24]
     - magnitude exponent
   * -
     - [23:16]
     - magnitude mantissa
   * -
     - [15:0]
     - filtered delay fd
   * - w3
     - [63:32]
     - unwrapped phase u
   * -
     - [31:0]
     - filtered phase f

Bits not listed are 0. How each field is computed is given in the plan,
section Analysis arithmetic. The tracker fields (fd, u, f) are the stream's
state after this result's update. An errored record carries what the
analysis produced and leaves the tracker unchanged, so its tracker fields
repeat the previous state.

Queue and back-pressure
-----------------------

Results wait in an eight-word queue, which holds two records. A record enters
only if four words are free, and otherwise it is dropped whole and
``RESULTS_DROPPED`` counts. The analysis never stalls. Replies have their own
path, and while a reply cannot be queued ``cmd_ready`` is low, so
back-pressure on the result stream stops the command stream but never the
analysis. How many packets are taken before ``cmd_ready`` falls depends on
the reply lengths and is free. No reply is dropped.

Trace bus
=========

``trace_in_data`` and ``trace_in_valid`` go through two registered stages to
``trace_out_data`` and ``trace_out_valid``, two trace cycles later. The valid
bits load every cycle. The data stages load only when their valid input is 1,
so ``trace_out_data`` holds the last valid word while ``trace_out_valid`` is
low. After a trace reset, ``trace_out_data`` is free until a valid word has
come out. There is no back-pressure.

Resets
======

Each reset port is asserted asynchronously and released through a two-flop
synchroniser in its own domain. Inside the domain the reset acts on the clock
edges, so a reset pulse of any width resets the domain fully even while its
clock is stopped. The synchroniser holds the domain in reset for two edges
after the clock returns. Both sides of a lane's elastic buffer take the lane
reset and the core reset through two further flops, so there a reset starts
and ends two or three edges later, as the lane rows below give.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After release
   * - ``laneN_rst_n``
     - Words offered at the first two lane edges after assertion (three
       when the assertion falls close to an edge) can still enter the
       elastic buffer, and may or may not reach the parser. From then on
       lane N drops every word without counting. Its elastic buffer empties
       on both sides, and a frame in progress in its parser ends bad, so the
       half it touched becomes ERRORED (not counted as a format error).
       ``LANE_DROPS[N]`` is 0 from the fifth core edge after assertion at
       the latest. Other lanes, the core, the command and result streams and
       the trace bus go on.
     - Words at the first four lane edges after release are dropped without
       counting. From the fifth, words are dropped and counted until the
       start-up handshake completes, and every word from the seventh edge on
       is accepted at nominal clocks. If the lane clock was stopped, the
       edges count from its return.
   * - ``core_rst_n``
     - ``cmd_ready`` and ``res_valid`` fall with the assertion, also while the
       core clock is stopped, and stay low until the domain has left reset,
       so no word moves on either port (the delay from the pin is in the
       integration notes, section Port budgets). Registers return to their
       reset values, so analysis is disabled. Buffers, trackers, counters and
       the result queue are emptied, and a result packet in
       progress is cut off without ``res_last``. Every lane also drops words
       without counting and its elastic buffer empties (words at the first
       two or three lane edges can still enter a buffer, but are never
       delivered). The trace bus goes on.
     - ``cmd_ready`` rises within four core edges, and the first word taken
       is a header. Each lane takes words again after its handshake, as for
       a lane reset.
   * - ``trace_rst_n``
     - ``trace_out_valid`` is low from the first trace edge after assertion,
       and words offered on ``trace_in`` are lost. The lanes and the core go
       on.
     - Words offered from the third trace edge after release come out two
       cycles later.

A core reset takes every lane's receive side with it, and a lane reset takes
that lane's drain, because each side of an elastic buffer takes both resets.
If a lane clock is stopped through a core reset, that lane stays out of
service until its clock returns and the handshake completes.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A counter event and a write to that counter in one cycle
     - The write wins, the counter reads 0 and the event is lost.
   * - A READ samples a counter in the cycle of an event
     - The order is free. The reply shows the count before or after the
       event, and the event is kept.
   * - Two events for one counter in one cycle (possible only when two lanes
       feed one stream)
     - The counter grows by one.
   * - A reply and a result both ready at one packet boundary
     - The reply goes first.
   * - A result becomes ready while a reply packet is being sent, or the
       reverse
     - It waits for the packet in progress to end. Packets are never
       interleaved.
   * - Back-pressure on the result stream
     - Records that find fewer than four free words are dropped and counted.
       Replies wait and ``cmd_ready`` falls.
   * - A record arrives in the cycle in which the queue frees room for it
     - The record is dropped and counted. Room counts from the next cycle.
   * - Two lanes whose map entries hold the same eAxC ID
     - Each lane uses its own map. Both are legal.
   * - Two map entries of one lane with the same eAxC ID
     - The lower entry index is used.
   * - Two lanes feeding one stream
     - Not supported. Their entries share the buffer's write slot and merge
       register in a free order, a frame that loses the slot can be dropped
       and counted as an overrun, and the results of every stream fed by
       those lanes are undefined while it lasts.
   * - Two eAxC IDs of one lane mapped to one stream
     - Their sections go to the one buffer in arrival order. A comb position
       received twice is counted twice and keeps the later value.
   * - A section for a half that is COMPLETE, or occupied by a tag other
       than its own and the one two before it
     - The frame is dropped from that section on and counted once as an
       overrun.
   * - A section for a half that still holds the tag two before it (E-1 for
       a section of E+1, or any tag while E is undefined)
     - The section waits in the spill memory and is copied into the half
       after its release (plan, section Spill memory). It is counted as an
       overrun, with the rest of its frame dropped, only if its bank has no
       block for it.
   * - An entry of an earlier frame queued for a half that has just become
       COMPLETE
     - The entry is not written, and the half keeps the data that completed
       it.
   * - A bad frame for a half that is occupied by another tag
     - The half is left as it is. Its sections were counted as overruns.
   * - Configuration write during analysis
     - Applied the next cycle. Results of the symbols in progress are
       undefined after a change of stream configuration, map or reference.
       ``alpha_phase`` and ``alpha_delay`` act from the next tracker update,
       ``TIMEOUT`` from the next comparison.
   * - A frame in progress when its map entry changes
     - The frame keeps the stream that its header selected.
   * - READ of a counter while it counts
     - Returns the count of one cycle, and never clears it. Events between a
       READ and a later clearing write are lost.
   * - The time-out expires in the cycle in which the last stream comes to
       hold the symbol
     - The symbol starts as complete, and nothing is counted as missed.
   * - Lane word arriving while the elastic buffer is full
     - Dropped and counted in ``LANE_DROPS``.
