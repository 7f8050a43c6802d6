Faults seen at the ports, and their tests
=========================================

Four faults of the frozen RTL were shown at the block's ports with legal
input. Each was mended at its cause (commits 2c59d5c, 5706238, c75f289 and
1a0a897), and each has a test in the top-level testbench that was run on the
RTL before the mend and after it.

=============================  ===========================================  ==========================
Test                           Fault                                        Mend
=============================  ===========================================  ==========================
``disable_in_slot``            a disable during a slot cleared the          ``analysis_sched``: the
                               running symbol's tag, so the slot read the   tag changes only at a
                               other half and reported tag 0; a symbol      start, and no decision is
                               could start one cycle after the disable      taken while disabled or
                                                                            with E undefined
``reset_ports``                ``cmd_ready`` and ``res_valid`` were         ``cmd_decoder``,
                               cleared only at the next core edge, and      ``result_tx``: both port
                               never with the clock stopped, so a word      signals gated with the
                               moved as the reset began                     synchronised reset
``short_frames``               a frame whose last word is word 2 got no     ``ecpri_parser``: such a
                               outcome                                      frame opens at its end or
                                                                            at the cut
``errored_first_record``       an errored first record carried tracker      ``phase_tracker``: the
                               values made from its own result              cleared state is loaded
=============================  ===========================================  ==========================

The tests come from the specification: the disable and tracker tests judge
every record against the reference model's vectors, the port test samples
both port signals 1 ps after the assertion and before every core edge until
the domain has left reset (clock running and stopped, an idle decoder, a
17-word WRITE, a reply being sent), and the frame test reads all 16 lane
counters after each frame.

Before the mend
---------------

``tests/cases/bench_faults/run.sh NAME`` applies the patch ``NAME.patch``,
which restores the RTL before the mend, to a scratch copy and runs that one
test. Each failed::

    disable_in_slot on test disable_in_slot: BENCH FAIL 49 of 302 checks failed in test disable_in_slot, first disable_in_slot at 3.392 us: record stream 3 tag 69: bin 127 frac 118, model bin 128 frac -46
    reset_ports on test reset_ports: BENCH FAIL 5 of 32 checks failed in test reset_ports, first reset_ports at 0.089 us: READ offered to the idle decoder: cmd_ready and res_valid low in all 7 samples while the core domain is in reset (2 with cmd_ready high, 0 with res_valid high, 1 words moved, first at idle decoder, 1 ps after the assertion: cmd_valid 1 cmd_ready 1 res_valid 0 res_ready 1)
    short_frames on test short_frames: BENCH FAIL 6 of 42 checks failed in test short_frames, first short_frames at 0.787 us: VLAN, four words ending with eop and 5 empty bytes, ignored: lane 0 FCS errors +1, format errors +0, unmatched +0 (expected +0 +0 +0), other lane counters unchanged
    errored_first_record on test errored_first_record: BENCH FAIL 4 of 379 checks failed in test errored_first_record, first errored_first_record at 9.488 us: record stream 1 tag 253: errored record repeats the tracker (u -2782 f -2782 fd 2688, expected 0 0 0)

On the old RTL the disable test also saw records with tag 0 at three disable
points before the start and one inside slot 1, and wrong data at cycles 4 and
201 of slot 2. The port test failed in all five of its cases. The frame test
saw no counter move for the two three-word frames cut by a start of frame,
the 20-byte header with a good FCS, the unmapped frame and the bad-FCS frame,
and an FCS error counted for a VLAN frame too short to hold its eAxC ID ahead
of the FCS.

After the mend each test passes (``signoff run --only bench`` with the
test's run alone), as do the unit testbenches (``make unit``) and the other
bench runs.

Known limits of the tests
-------------------------

- ``disable_in_slot`` finds the start of slot 1 from the ports, by moving the
  disable one cycle at a time, so on a faulty design the points move with it.
  It covers slots 1 and 2, not slot 3 or later, and the first seven cycles of
  a slot only at three streams. It does not re-enable after the disable.
- ``errored_first_record`` checks the tracker fields of the errored record,
  not the analysis values it carries, for which the model has no vectors.
- ``reset_ports`` does not cover a reply cut by a reset that starts and ends
  while the clock is stopped: the bench's result monitor drops a partial
  packet only when it sees the reset low at a sample.
- ``short_frames`` tries only one empty byte for the ignored three-word frame.
- The twelve bench runs took 55 to 70 s together before these tests, above
  the 40 s that the sign-off command asks for; the four add about 6 s.
- The reference model's frame parser (``model/barbtail_model.py``) does not
  handle a frame too short to hold its eAxC ID (it fails on the short read)
  and judges a format error ahead of a bad FCS, against the rule order of the
  interface specification. Its generated vectors hold no such frame, so the
  tests above judge the lane counters from the specification directly.

A re-enable during a slot
-------------------------

A fifth fault was shown later, on the RTL of commit 9720036. Clearing
``CONTROL.enable``, or the ``STREAM_ENABLE`` bit of the stream in slot 1,
freed the half that the slot was still reading (and the reference's half):
the disable cleared every keep bit, and the stream buffer freed every half
of an inactive stream. When the bit was set again while the slot ran, the
next frames of that half (tag T+2) were written into it, and the slot's
record came out good with a mix of both symbols. Commit 1f79eec keeps the
halves that the slot in progress reads through the disable and releases
them in its last cycle (``analysis_sched`` and ``stream_buffer``).

The test ``reenable_in_slot`` was written from the specification by a
different author than the mend. In four runs it lets one stream take slot 1
of tag T, finds the slot's start from ``STATUS``, sends the two WRITEs inside
slot 1 and then the frames of T+2 for the held half, last frame first:

===========================  ========  =============  ================================
Bit cleared and set again    Streams   Slot 1         WRITEs taken, cycles after start
===========================  ========  =============  ================================
``CONTROL.enable``           12        stream 11      101 and 129
``CONTROL.enable``           3         stream 5       71 and 81
``STREAM_ENABLE``            12        stream 7       84 and 103
``STREAM_ENABLE``            3         stream 7       110 and 120
===========================  ========  =============  ================================

It requires the slot's record once, good and equal to the reference model's
analysis of T, and the stream's next record good with tracker fields that
continue from it. With the patch ``reenable_in_slot.patch`` (the RTL of
9720036) all four runs fail on that record and on nothing else::

    reenable_in_slot on test reenable_in_slot: BENCH FAIL 24 of 1029 checks failed in test reenable_in_slot, first reenable_in_slot at 3.897 us: record stream 11 tag 149: bin 6 frac 4, model bin 6 frac 8

On the mended RTL the test passes (3.9 s alone), and its group
``restart,disable_in_slot,reenable_in_slot`` passes in 12.5 s against 8.1 s
without it. The unit testbenches of ``analysis_sched``, ``analysis_front``
and ``stream_router`` pass.

Known limits of this test:

- The build has 12 streams, so the runs at 16 streams and the slot of stream
  14 of the fault report could not be run. The STREAM_ENABLE runs use stream
  7.
- The slot's start is known only to within one ``STATUS`` read (about 12
  cycles), so the true offsets are up to 12 cycles larger than listed.
- The two WRITEs cannot come closer than 10 cycles, since the decoder takes
  the next command only once the reply is queued.
- The records of T+2 are not required, since the specification allows their
  sections to be spilled or counted as overruns. The overrun and spill
  counters are not read.

A frame that ends inside its tag
--------------------------------

A sixth fault was shown on the RTL of commit 94821f0. A frame whose FCS
begins inside its symbol tag (a 29-byte frame, FCS from byte 25) is a format
error, and since its header is not good up to the tag, nothing at the stream
level may follow from it (interface specification, section Frame outcome).
The parser still formed a tag from the FCS bytes in the tag's place and
judged the frame by it. With E = 178 and FCS byte 0x48 at byte 25, the
would-be tag 22 was counted in ``STREAM_LATE[3]`` and started the time-out,
so 3,200 cycles later every enabled stream was counted as missed and
``STATUS`` read 0x117 (E = 23) after a pause on every lane. With a would-be
tag of E+1 the half of stream 3 became ERRORED, and the stream's next good
symbol of that tag was reported errored. Commit 7d2d12d (``ecpri_parser``
and ``section_unpack``) treats such a header as not good up to the tag.

The test ``frame_ends_in_tag`` was written from the specification by a
different author than the mend. All 12 streams are enabled, ``TIMEOUT`` is
200, and eAxC 0x551b is mapped to stream 3 on lane 3 through map entry 3 of
lane 3, which names stream 15 and so never matches in the 12-stream build.
Each frame is sent alone on lane 3, and the test checks its FCS, every lane
counter and every ``STREAM_LATE`` counter after it.

============================  =======  =============  ===============================================
Frame                         E        Would-be tag   Required
============================  =======  =============  ===============================================
29 bytes                      178      22             format error only, and after 6,400 idle cycles
                                                      no ``STREAM_MISSED`` and ``STATUS`` 0x1b2
29 bytes (core reset before)  181      182            format error only, and the stream's record of
                                                      182 good and equal to the model's
VLAN, 33 bytes                183      27             format error only
VLAN, 32 bytes (word 3 full)  183      71             format error only
28 bytes                      183      30             format error only, and after the three frames
                                                      no ``STREAM_MISSED`` and ``STATUS`` 0x1b7
30 bytes, bad FCS             184      (184 whole)    FCS error, and the stream's record of 184
                                                      errored
============================  =======  =============  ===============================================

Besides these frames, every stream sends the symbols of tags 177 and 180 to
184 in full, and each record is checked against the reference model and the
tracker rules.
The record of 183 must show that the tracker took the result of 182. The
30-byte frame holds its whole tag ahead of the FCS, so it is the one case in
which the half becomes ERRORED, and it shows that the mend did not move the
limit too far.

With the patch ``frame_ends_in_tag.patch`` (the RTL of 94821f0) the test
fails in every case that ends inside the tag::

    frame_ends_in_tag on test frame_ends_in_tag: BENCH FAIL 26 of 806 checks failed in test frame_ends_in_tag, first frame_ends_in_tag at 6.598 us: 29 bytes, FCS byte 0x48 in the tag's place (would-be tag 22): STREAM_LATE[3] +1, all streams +1 (expected +0)
    [13035000] ERROR 29 bytes, would-be tag 22: no STREAM_MISSED after 6400 idle cycles (12 counted on 12 streams)
    [13047000] ERROR 29 bytes, would-be tag 22: STATUS after the pause reads 0000000000000117 (expected 00000000000001b2)
    [32025000] ERROR stream 3, record of tag 182 good and as the model (status 1 bin 0 frac 0 delay 0 phase 0 peak 0000000000000000, model bin 128 frac -46 delay -32768 phase -28225 peak 000e4accffe149ef)

Each of the 33, 32 and 28-byte frames counted one late event, and after the
pause ``STATUS`` read 0x11f (E = 31, the 28-byte frame's would-be tag plus
one). The remaining failures follow from that. Symbol 183 was then late on
every stream, the 30-byte frame's counts were taken among 30 late events, and
``STREAM_MISSED`` read 2 on all 12 streams at the end.

=================================  ==============  ==============
                                   RTL of 94821f0  RTL of 7d2d12d
=================================  ==============  ==============
``STREAM_LATE`` after the frames   +1 for each     +0
``STATUS`` after the first pause   0x117           0x1b2
Record of stream 3, tag 182        errored         good
Failed checks                      26 of 806       0 of 806
=================================  ==============  ==============

On the mended RTL the test passes in 7.0 s of simulation alone (51.6 us
simulated). Its group ``reset_core,reset_trace,reset_ports,short_frames,
frame_ends_in_tag`` passes in 17.5 s (87 us simulated), about as long as the
longest review group (18.2 s). All twelve bench runs pass in 103 s of
simulation together, of which about 7 s is this test's own time. The bench
was not run again without the test for comparison.

Known limits of this test:

- Only lane 3, stream 3 and one eAxC ID are used, and the frames reach the
  stream through a spare map entry.
- The frames that end inside the tag are 28 and 29 bytes without a VLAN tag
  and 32 and 33 with one. A would-be tag of E+1 is tried only at 29 bytes,
  and a would-be tag of E, or one with an illegal slotId or symbolId, is not
  tried.
- No frame of 30 or 31 bytes with a VLAN tag is sent, nor a frame cut by an
  ``rx_sop`` inside its tag.
- The 30-byte frame is sent only with a bad FCS. With a good FCS it is a good
  frame with no section, and its commit would start the time-out, which the
  test does not cover.
- After the first case fails, later cases of the same run are judged on a
  moved E, so on a faulty design their failures are partly consequences. The
  core reset keeps the second case apart from the first, not the later ones.
- The reference model's frame parser is not used, so the lane and stream
  counters are judged from the specification directly. ``STREAM_OVERRUNS``
  is read only at the end, and the spill memory is not observed.

A late section just before a time-out
-------------------------------------

A seventh fault was shown on the RTL of commit 7d2d12d. At a time-out without
a slot, E moves to L+1, where L is the tag of the most recent late section.
The router judges a subcarrier against the window {E, E+1} at its input, and
the late flag then passes ``late_q``, ``entry_late_q`` and the ``late_seen``
register before the scheduler's ``late_tag_q`` takes it. A change of E
cleared that register first, so a section judged late in the last three
cycles before the decision was left out of L (two cycles for a late commit).
E then moved to the tag of the section just dropped, a symbol that never
completes, and the same late events arrived after the change, started the
timer again and became L of the next time-out.

Commit 7535812 gives the scheduler the late events still on their way
(``late_pending``), so that the decision takes the most recent late event
judged up to its own cycle. A commit's late event takes one more register, so
that every late event reaches ``late_seen`` exactly three cycles after its
judgement, and the scheduler ignores ``late_seen`` in the three cycles after
E moves. Commit 14ec25f judges whether a late subcarrier ahead of the queue
will be counted from registers alone, since the first version's path through
the spill bank's search reached ``expected_tag`` with 4.8 ps of slack after
global placement (48.1 ps with the registers alone).

The test ``late_before_timeout`` was written from the specification by a
different author than the mend. It has three parts, all with 12 streams
enabled:

===========  ===============================================  =============================================
Part         Input                                            Required
===========  ===============================================  =============================================
Sweep        ``TIMEOUT`` 64, stream 3 on lane 3: frame A      STREAM_MISSED 1 on every stream, and either
             (tag Y) defines E, B (Y+5) is late and starts    ``STREAM_LATE[3]`` 2 with E = Y+7 or 1 with
             the timer, C (Y+6) arrives 1,024 + d cycles      E = Y+6, both outcomes seen over the sweep
             after B, for d from -50 to 20
Restart      ``TIMEOUT`` 1,115, sections of every stream      E = 189 or 190 after the expiry, no record
             spread over 4,345 ns of each 8,920 ns symbol:    before E and every symbol from E on whole,
             209 whole, one silent symbol, then 187 to 191,   ``STREAM_LATE`` 11 per late symbol,
             the first section of 189 placed 3 cycles after   ``STREAM_MISSED`` 1, no overrun
             the expiry
Pause        as restart, with 77 whole and then 92 to 96      E = 94 or 95, as above
===========  ===============================================  =============================================

The section of the placed symbol is timed from the lane edge that took the
first late section, so the time-out decision falls on it. On the RTL of
7d2d12d offsets of 1 to 5 cycles past the expiry lost its late judgement,
and the test takes 3. Each real-time case starts on the 64 ns grid on which
the lane and core clocks of the bench repeat, because the window moves with
their phase.

With the patch ``late_before_timeout.patch`` (the RTL of 7d2d12d) the test
fails in all three parts::

    late_before_timeout on test late_before_timeout: BENCH FAIL 15 of 773 checks failed in test late_before_timeout, first late_before_timeout at 74.205 us: sweep d = 1, tags 230 235 236: STREAM_LATE[3] 2 with E = 236 (2 with E = 237, or 1 with E = 236), STREAM_MISSED 1 on 12 of 12 streams
    [176626000] ERROR restart: E = 189 after the time-out, symbol 189 has a record from 11 of 12 streams
    [176626000] ERROR restart: E = 189 after the time-out, symbol 191 has a record from 0 of 12 streams
    [176700000] ERROR restart, E = 189 after the time-out: STREAM_MISSED reads 1 on all 12 streams, differing: [0] 2
    [251250000] ERROR pause: E = 94 after the time-out, symbol 94 has a record from 11 of 12 streams

On the mended RTL the test passes. E moved to 190 after the restart's expiry
and to 95 after the pause's, with every later symbol whole. The unit
testbenches of ``analysis_sched``, ``analysis_front`` and ``stream_router``
and the other bench runs pass. In the sign-off command's bench run
(``--only lock,design,bench`` at the mended RTL, beside the flow's detailed
routing) the twelve runs took 136 s together. The group
``restart,disable_in_slot,reenable_in_slot,late_before_timeout`` simulated
299 us in 54.8 s, of which the new test takes about 227 us, so it is now the
longest run by three times.

A probe run of the bench (not kept) compared, for every late subcarrier, the
prediction of the router's ``late_pending`` with the queue's verdict two
cycles later. Over the twelve runs of the bench with this test, 18,757 late
subcarriers were judged and the prediction agreed with the queue for every
one of them, both ahead of the queue and one stage on. Of the 78 time-outs
without a slot, 4 took their L from a late event still on its way, all in the run
that holds ``late_before_timeout``.

Known limits of this test:

- The build has 12 streams, so the 16-stream runs of the fault report could
  not be run.
- Only the placed offset of 3 cycles is tried in the real-time cases, and
  the sweep's window of failing offsets moves with the clock phase (d = 1 to
  5 alone, and 1, 3 and 4 inside its group, on the RTL of 7d2d12d).
- One warm-up symbol and one silent symbol stand in for the longer runs of
  the fault report, since the timer does not run while every lane is silent.
- The test aims no late commit at the last cycles before a time-out, so the
  commit half of the mend is not shown at the ports.
- The prediction for a late subcarrier ahead of the queue rests on two
  properties that the probe saw hold but that no check covers: the time-out
  acts only after E has stood still for three cycles, and a lane's frame end
  comes before the next frame's first subcarrier.
