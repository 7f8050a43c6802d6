Review runs against faulty RTL
==============================

The top-level testbench has a directed run for each case of the second design
review. Every check we write must be seen to fail once, so we broke the RTL on
purpose, once for each behaviour that a run is there to catch, and ran only
that run. Each fault is a patch of a few lines in ``tests/cases/bench_faults``,
with a comment line at its top that names the fault. The script beside the
patches repeats a row of the table below::

    tests/cases/bench_faults/run.sh review_gap
    tests/cases/bench_faults/run.sh review_bad_reference_missing review_bad_reference

It copies the repository to ``build/bench_faults/tree_PATCH`` (the folder can
be moved with ``BUILD_DIR``), applies the patch, cuts the bench's plusargs in
``design.json`` down to the one run and calls
``signoff run signoff/barbtail_dpa.toml --only bench -j 2``. It then prints the
run's verdict line and its first ``ERROR`` line, and exits with 1 for
``BENCH FAIL``. Cutting the plusargs also makes the sign-off complain that the
known review_skew failure no longer fails, which we ignore here because only
the run's own verdict counts. Every run used Verilator 5.046 through the
sign-off bench, on the RTL as it stands apart from the patch.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 44

   * - Run
     - Fault (patch)
     - Result
     - First failing check
   * - review_gap
     - On a time-out without a slot, E never moves past the newest late tag
       (``review_gap``)
     - FAIL
     - ``review_gap: tag 16, sent after the first time-out of the new
       traffic, is reported whole`` (9 of 215 checks failed)
   * - review_bad_reference
     - An ERRORED reference half counts as complete, so the symbol's slots
       run on it (``review_bad_reference``)
     - FAIL
     - ``record stream 3 tag 254: no record expected (status 0, bin 128)``
       (18 of 321)
   * - review_bad_reference
     - On a time-out the symbol starts although the reference half is missing
       (``review_bad_reference_missing``)
     - FAIL
     - ``record stream 3 tag 255: no record expected (status 0, bin 0)``
       (16 of 319)
   * - review_lane_reset_live
     - The parser ignores the lane going down, so a frame cut by a lane reset
       stays open until the next start of frame
       (``review_lane_reset_live_parser``)
     - FAIL
     - ``lane error counters[0] reads 1 (expected 0)`` (1 of 2300, and 3 of
       2323 with the new cut below)
   * - review_lane_reset_live
     - The drain takes its reset straight from the reset synchroniser,
       skipping the two synchronous stages (``review_lane_reset_live``)
     - PASS
     - none, the fault is not seen (see below)
   * - review_result_stall
     - A record that finds both result slots full is dropped without being
       counted (``review_result_stall``)
     - FAIL
     - ``RESULTS_DROPPED counts every record that did not arrive reads
       0000000000000000 (expected 0000000000000007)`` (1 of 3474)
   * - review_result_stall
     - A record that finds both result slots full is still written, over the
       oldest waiting record (``review_result_stall_overwrite``)
     - FAIL
     - ``review_result_stall: symbol 1's first record in slot order (stream
       3) arrives and the 7 lost ones are consecutive (2 runs)`` (1 of 3475,
       with the drop-order check below, PASS before it)

What failed to fail
-------------------

The drain fault is not caught, and we do not expect any bench to catch it in
RTL simulation. With the fault the drain is cleared at the first core edge
after the lane reset instead of the third. Words from the cut frame then stop
two cycles earlier, but the interface specification (section Resets) already
allows such words to reach the parser or not, so the ports show nothing that a
check may reject. The hazard itself is a synchronous reset input that changes
just before a core edge, and Verilator does not model the resulting
metastability. This fault has to be found structurally, by the reset crossings
of the sign-off and in review. The run only shows that the block goes on
working through a lane reset, and it still passes with the fault after the
new cut described below.

The parser fault was caught only through the FCS error counter. The cut frame
stays open until the lane's next start of frame, and the bench happens to
resend that frame at once, so the frame ends with an FCS error instead of as
truncated. We therefore added a second cut to review_lane_reset_live. After
the live traffic, lane 0's last frame of symbol 4 (stream 10) is cut by a lane
reset and the lane then stays idle. The symbol must be reported whole, with the
cut stream errored, within 8,000 core cycles, which is well inside the
time-out of 17,840. With the parser fault no record arrives in that window::

    ERROR lane error counters[0] reads 1 (expected 0)
    ERROR review_lane_reset_live, within 8000 cycles of the cut without a time-out:
          symbol 4 (tag 1) has one record per enabled stream (12 missing)
    ERROR review_lane_reset_live: the cut frame's stream 10 reports the symbol errored
          (1 errored records in all)

On the unpatched RTL the symbol is complete 3,552 cycles after the cut.

The overwrite fault first passed review_result_stall. No record was in flight
when the later records overwrote the oldest one, because the first record to
arrive after the stall (stream 10 of symbol 1, seen in a scratch run with the
records printed) was whole and correct. Every record that arrives is then
right, and the 7 lost records are still counted. Only which records are lost
changes, and the first record of symbol 1 in slot order (stream 3) is among
them, where the unpatched RTL delivers it.

The interface specification (section Queue and back-pressure) lets a record enter only when four words are free, so a full
queue must drop the newest record. We added a check of that order. Symbol 1's
records in slot order, taken from symbol 0's arrival order because both come
from the same traffic, must begin with one that arrives, and the lost ones must
form one consecutive group. On the unpatched RTL stream 3 arrives and the 7
lost records form one group, and with the overwrite fault the run fails as
shown in the table. The first stall fault (drops not counted) was run before
this check was added and was not repeated, because the check leaves the
``RESULTS_DROPPED`` comparison as it was.

Testbench on the unpatched RTL
------------------------------

The whole bench with both additions, on a copy of the repository without any
patch, passed 19 of its 20 sign-off items (``signoff run ... --only bench -j 2``).
review_skew fails there as before (12 records of
symbol 2 missing), which is the known open fault of the skew case. The combined
review run took 8.9 s of the 32 s that the eleven passing runs took together.

Not checked
-----------

review_skew and review_half_bin were not repeated here, because review_skew
already fails on the current RTL and review_half_bin failed before the phase
fix. The faults were run only with the sign-off bench in RTL simulation, not at
gate level.
