Threshold write clears the stage count
======================================

Release 1.4 changes one rule of the trigger sequencer. A write to a stage's
threshold now clears that stage's occurrence count in the cycle of the
write, and the stage fires when the count, counted again from zero, reaches
the new threshold. Release 1.3 kept the count, so a threshold written below
it fired on the next frame that met the stage.

The RTL change is the ECO trial's patch,
``tests/cases/eco_trial/threshold_clear.patch``, applied to ``rtl/`` as it
stands (commit cf5e456). ``lane_registers`` brings out ``threshold_write[s]``,
the decode of the registered bus write without the reset term, and
``trigger_sequencer`` clears ``stage_count[s]`` after its update when it is
set. Release 1.3's text of ``frame_decision``, ``lane_registers`` and
``trigger_sequencer`` is kept in ``flow/eco/base/``, and every check below
that needs the old lane builds it from there or from commit f6af833.

Model and case files
--------------------

The model clears the count when a threshold write commits. A write commits
somewhere in a window after its frame ends, so a frame that counts on the
written stage inside that window, or a read of that stage's count there,
makes the scenario timing dependent and the generator changes it. The check
is made from the write's side as well as the decision's. The model handles
events in time order, and a decision handled before the write's event was
never compared with the write's window: in a trial with a meeting frame
right ahead of the write, the model found the race only with the new check.

No case file of release 1.3 changed. We counted the threshold writes that
the model commits in all 15 runs: 237, none of them at a nonzero count, so
``python3 tests/cases/generate.py --check`` gave every file the same, the
workload's among them. The config run then gained the threshold case ahead
of its final read-back (the testbench's notes, section Stimulus added in
release 1.4), which takes the run from 16.2 to 17.7 us and from 128 to 153
frames. The case's pauses are 150 ns. At 100 ns the model stopped on a
decision inside a commit window.

The first version of the case passed a hand edit that clears every stage's
count on any threshold write, since only stage 0 counted. A write of stage
1's threshold while stage 0 counts was added, and both hand edits now fail
the config run (``mutant_bench.py --base-dir`` on a folder with the edited
module):

.. list-table::
   :header-rows: 1

   * - hand edit
     - first case
     - final case
   * - ``threshold_write[s] = write_field[3]`` (the action field's decode)
     - fail, lane 1 reads 0 for 3
     - fail, lane 1 reads 0 for 3
   * - ``if (|threshold_write)`` in the sequencer's clear
     - pass
     - fail, lane 1 reads 0 for 3

Bench
-----

.. list-table::
   :header-rows: 1

   * - lane RTL
     - runs passed
     - config
   * - 1.4, the working tree (``mutant_bench.py jam_lane none``)
     - 12 of 12
     - pass
   * - 1.3, ``flow/eco/base`` in place of the three modules
     - 11 of 12
     - fail, 4 failures, all on the case

``make threshold-case-base`` runs the config run on the 1.3 lane and passes
only when every failure lies on the case: its output frames on lanes 1 and 3
(28 to 39 and 31 to 41, from the generator's printout) and each lane's read of
its own stage 0 count. It passed in 32 s::

    PASS BENCH FAIL lane 1: read of 1204 returned 00000003, expected 00000000 to 00000000
    PASS BENCH FAIL lane 3: read of 3204 returned 00000001, expected 00000000 to 00000000
    PASS BENCH FAIL lane 1: output frame 37 at 15562.7 ns: byte 16 is ab, expected 28 (frame 135 byte 16)
    PASS BENCH FAIL lane 3: output frame 39 at 15599.8 ns: byte 16 is 81, expected 77 (frame 139 byte 16)
    case_failures: 5 BENCH FAIL lines in test=config.log, 0 outside 'threshold case' or missing

The checker ``scripts/case_failures.py`` was seen to fail on the 1.4 log,
which passes (no failing frame on either lane), on a copy of the 1.3 log with
one failure added on lane 2, and with lane 3's count read left out of the
allowed reads.

Transmit words against release 1.3
----------------------------------

``make trace-compare`` now takes release 1.3 (commit f6af833) as its
reference. The config run is compared only before the tx cycle near which the
case's first frame leaves (5820, which the generator prints), and its bench
verdicts are then printed and not judged. The other eleven runs have no
threshold write at a nonzero count and are compared whole.

.. list-table::
   :header-rows: 1

   * - run
     - words on 4 lanes
     - result
   * - ``config``
     - 23,184 before cycle 5820
     - PASS, first difference at lane 1 cycle 6187
   * - the other eleven
     - 403,668
     - PASS, every word equal

In config the words are equal up to the case and through its first part.
The first difference is lane 1's read of its count after the threshold
write, 3 on 1.3 against 0. The target took 16 s with both benches built,
and 58 s from an empty build folder. With ``TRACE_FLAGS="--random-start 3"``
it passed the same way. ``make trace-compare-fails`` (1.1 on both sides,
config compared before the same cycle) passed with its two failures, config
on the altered word at cycle 3000. Compared past the case (``--until
config:6300``), config failed at cycle 6187 as it should.

Proofs against release 1.3
--------------------------

``make prove-threshold`` proves the three modules against their copies in
f6af833 with ``scripts/prove_changed.py`` (``--lane-release f6af833``), by
k-induction at depth 6, two solver processes, with the common rules of the
run record Clock gates against release 1.1. No threshold write takes place in
any of them:

.. list-table::
   :header-rows: 1

   * - module
     - constraint
     - time
     - status
   * - ``trigger_sequencer``
     - input ``threshold_write`` held at 0
     - 1 s
     - PASS, 3 paired
   * - ``lane_registers``
     - output ``threshold_write`` left open, nothing held
     - 16 s
     - PASS, 110 paired
   * - ``frame_decision``
     - the wire ``threshold_write`` exposed and assumed 0
     - 51 s
     - PASS, 166 paired, the wire unpaired

The target took 54 s. ``make prove-threshold-fails`` took 35 s and every case
failed as required:

.. list-table::
   :header-rows: 1

   * - case
     - scope
     - result
   * - ``threshold-write-free``, the hold dropped
     - ``trigger_sequencer``
     - FAIL at step 11 of the bounded search on ``stage_count``
   * - ``threshold-decode-free``, the assumption dropped
     - ``frame_decision``
     - FAIL at step 19 of the bounded search on ``u_sequencer.stage_count``
   * - ``lane-counter-reset``
     - ``lane_registers``
     - FAIL on an event counter gate's latch
   * - ``decision-counter-reset``, the same edit under the assumption
     - ``frame_decision``
     - FAIL in the basecase on the same latch

The last case shows that the assumption leaves real differences to fail.
Against release 1.2 (the default reference) the three proofs passed too, and
``make prove-changed-fails`` still passed with its four cases.

Mutants and coverage
--------------------

``signoff run signoff/jam_lane.toml -j 4 --only bench,mutants,coverage`` on
the final RTL and cases took 8 min 11 s:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 record
     - 1.4
   * - bench
     - pass
     - PASS, 17 of 17 items
   * - mutants, all
     - 25 of 30 (bar 26)
     - 25 of 30, OPEN, 3 proved equivalent, 1 set aside
   * - mutants, control
     - 19 of 20
     - 19 of 20, pass
   * - survivors
     - 9, 11, 26, 28, 31, control 96
     - the same
   * - lines, branches
     - 94.7%, 93.5%
     - 94.78%, 93.60%, nothing uncovered in the three modules

The draw took no mutant in the new logic (``lane_registers.sv:259`` and the
clear in ``trigger_sequencer.sv``). Its mutants in the three modules are 2,
20, 24, 29, 101 and 109, all caught, 19, proved equivalent, and control 96,
the survivor of 1.3 on bit 24 of an event counter.

Not run
-------

* Layout, the whole sign-off, gate-level simulation, equivalence of a
  netlist and synthesis of the new RTL.
* ``make eco-trial`` still applies the patch to a copy of ``rtl/``, which
  now holds it, so its patch step fails until the flow builds the 1.3 lane
  from ``flow/eco/base``.
* The proofs of the top's modules against release 1.1 and the full ``make
  prove-changed``.
* ``threshold-case-base``, ``prove-threshold`` and ``prove-threshold-fails``
  are not in ``make signoff``'s list of source checks.
* A threshold write in the very cycle of a decision on its stage. The
  interface note gives its outcome, and the sequencer's order of update and
  clear decides it, but the model calls it open and no run makes it.

Commands
--------

From the root of the worktree::

    python3 tests/cases/generate.py --check
    python3 scripts/mutant_bench.py jam_lane none
    make threshold-case-base
    make trace-compare
    make trace-compare-fails
    make prove-threshold
    make prove-threshold-fails
    signoff run signoff/jam_lane.toml -j 4 --only bench,mutants,coverage --out build/signoff_function
