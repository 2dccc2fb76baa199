Transmit words against release 1.1
==================================

The clock gates of the current release must not change what the block sends.
``make trace-compare`` shows this for every run of the top-level bench. It
takes the RTL of release 1.1 from the repository's history (commit 476427b)
and the working tree's RTL, builds the locked bench on each in Verilator as
the sign-off bench check does, and runs all twelve runs on both, four at a
time. The only added source is ``tb/tx_word_trace.sv``, which is bound into
``zaratite_jam`` and writes the cycle number and the four transmit words at
every ``tx_clk`` rising edge, from the first edge at which ``core_rst_n`` and
``tx_rst_n`` are both high to the end of the run. The words during later
resets stay in the trace. Each word is the one the edge samples, so it is the
word launched one edge earlier.

The two traces of each run are compared word by word. A run passes only when
both bench runs end in ``BENCH PASS`` and both traces parse, start at the same
cycle, have no gap and have the same length with every word equal. The check
prints one line a run and a summary, and fails on any other outcome. Both
sides start from zeros with seed 1, as the sign-off bench check does.
``TRACE_FLAGS="--random-start SEED"`` starts the working tree's side from
random values instead, so that a register which a gate keeps out of its reset
shows in the words.

``make trace-compare-fails`` runs 1.1's RTL on both sides and spoils two of
the new traces: bit 0 of lane 2's word at cycle 3000 of ``config`` is
inverted, and the last cycle of ``twins`` is dropped. It passes only when
those two runs fail, ``config`` on exactly that word.

Results
-------

Every run starts its trace at cycle 24. The figures are the same on both
commits, since each run compared the same number of cycles.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - words on 4 lanes
     - 5d9af84 (RTL of 1.1)
     - ac7b4a0 (clock gates)
   * - ``workload``
     - 6,292
     - 25,168
     - PASS
     - PASS
   * - ``actions``
     - 9,914
     - 39,656
     - PASS
     - PASS
   * - ``config``
     - 6,494
     - 25,976
     - PASS
     - PASS
   * - ``errors``
     - 7,488
     - 29,952
     - PASS
     - PASS
   * - ``templates``
     - 6,929
     - 27,716
     - PASS
     - PASS
   * - ``reset_core``
     - 7,186
     - 28,744
     - PASS
     - PASS
   * - ``reset_tx``
     - 10,385
     - 41,540
     - PASS
     - PASS
   * - ``reset_rx``
     - 9,724
     - 38,896
     - PASS
     - PASS
   * - ``alignment``
     - 8,788
     - 35,152
     - PASS
     - PASS
   * - ``capacity``
     - 6,017
     - 24,068
     - PASS
     - PASS
   * - ``decision``
     - 5,638
     - 22,552
     - PASS
     - PASS
   * - ``twins``
     - 18,521
     - 74,084
     - PASS
     - PASS

Commit 5d9af84 has the RTL of 1.1, so its run compares one bench binary with
itself and only shows that the harness runs. Commit ac7b4a0 is the working branch
with the two clock gate commits merged (8f06cf2, the SRAM gates, and
ad700e9, the register groups). Its summary line reads::

    trace-compare: 12 of 12 runs equal (413504 words), 0 failed, 1.1 at 476427b, new at ac7b4a0

On ac7b4a0 the comparison also passed with ``--random-start`` seeds 3, 11
and 29. Before that, 1.1's own bench ran from random values of seeds 2 and
7, and its traces came out byte for byte equal to those from zeros, so 1.1's
output does not depend on the start values and such a run is a fair test.
``make trace-compare-fails`` passed on both commits::

    FAIL config: lane 2 cycle 3000: 1.1 4b6bf76ff6f918ed new 4b6bf76ff6f918ec
    FAIL twins: trace lengths differ: 1.1 cycles 24 to 18544, new cycles 24 to 18543

From an empty build folder ``make trace-compare`` took 83 s on f1d3883: 33 s
to build each bench with four jobs and 15 s for the 24 runs, at most 4.4 s
each. A bench whose sources are unchanged is not built again
(``build/checks/trace_builds``), so ``make trace-compare-fails`` then took
18 s.

Gates without their reset term
------------------------------

To see what the comparison can tell about the gates themselves, each of
the 17 new gates whose enable carries ``~rst_n`` had that term alone dropped
in a copy of ac7b4a0's RTL, and the comparison ran from zeros and from
random values of seed 3. The copies were thrown away afterwards.

.. list-table::
   :header-rows: 1

   * - gate (file and line of its enable at ac7b4a0)
     - from zeros
     - from seed 3
   * - key register, ``config_decoder.sv:294``
     - 11 runs differ
     - 11 runs differ
   * - accepted counters, ``config_decoder.sv:323``
     - ``reset_core`` differs
     - 10 runs differ
   * - rejected and refused counters, ``config_decoder.sv:330`` and ``:337``
     - equal
     - 10 runs differ
   * - the other 13 (register bus, top write, read return, parser, read
       queue, template hold)
     - equal
     - equal

The 13 gates that show nothing hold data that is read only behind its own
valid, so their reset value never reaches an output and the term only keeps
them in a known state. In every run that differed the bench failed as well.

Not covered
-----------

* The comparison sees only ``tx_word0`` to ``tx_word3``. Scan outputs and
  shift mode are not compared, and the bench never raises ``scan_en``.
* Only the RTL is compared, not the synthesized or routed netlists.

Lane clock gates (release 1.3)
------------------------------

With the lane's gates of commit 94546e5 merged, every run still gives release
1.1's words. We kept 476427b as the reference. Release 1.2 gives the same
413,504 words as 1.1 in every run, so both references give the same verdict,
and 1.1, the last RTL without any register gate, compares the gates of both
levels with the ungated design in one step. ``scripts/trace_compare.py`` now
names the reference's release in its lines, so a run against c41b4f0 reads
as 1.2.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - result
   * - ``make trace-compare``
     - 76a02d3
     - 12 of 12 runs equal, 413,504 words
   * - ``scripts/trace_compare.py --reference c41b4f0``
     - af6d201
     - 12 of 12 runs equal, 413,504 words, 1.2 at c41b4f0
   * - ``make trace-compare TRACE_FLAGS="--random-start 3"``, and seed 11
     - af6d201
     - 12 of 12 runs equal from random start values, both seeds
   * - ``make trace-compare-fails``
     - af6d201
     - passed, ``config`` and ``twins`` failed as required

Commit af6d201 differs from 76a02d3 only in checks and documents. On
76a02d3 the new side's bench built in 37 s and the 24 runs took 17 s. Against
c41b4f0 the release 1.2 bench built in 39 s.
