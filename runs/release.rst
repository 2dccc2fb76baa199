Releases
========

Release 1.5 at 8c78e6f (not signed off)
---------------------------------------

Commit 8c78e6f lets the flow's scene_arrival take a clock, in place of a
copy of it in the top's ECO stage. That changes an input of every layout
stage, so the release run was repeated on a clean clone of 8c78e6f, beside CI
on another clean clone of it. Both levels' final DEF and GDS equal eb2e93b's
(lane 9b9678b0 and 0ed1f235, top 23193dd8 and 12966916), and every figure
below the step list in the eb2e93b section is the same in this run. It took
78 minutes at four threads, and 31 of its 33 steps passed:

.. code-block:: text

   PASS  build-jam_lane           216 s
   PASS  build-zaratite_jam       394 s
   FAIL  signoff-jam_lane        1222 s  SIGNOFF FAIL
   FAIL  signoff-zaratite_jam    1564 s  SIGNOFF FAIL
   PASS  equiv-jam_lane             9 s
   PASS  eco-case                  27 s
   PASS  scan-shift                 2 s  94 PASS and 0 FAIL lines
   PASS  flat-timing               47 s  8 PASS and 0 FAIL lines
   PASS  clock-figures             31 s  133 PASS and 0 FAIL lines
   PASS  clock-figures-sram-fails    15 s
   PASS  check-views               89 s  12 PASS and 0 FAIL lines
   PASS  check-views-fails          5 s
   PASS  check-outline              7 s  4 PASS and 0 FAIL lines
   PASS  check-outline-fails        1 s
   PASS  check-spares               8 s  17 PASS and 0 FAIL lines
   PASS  check-spares-fails        98 s
   PASS  pin-latency               23 s  12 PASS and 0 FAIL lines
   PASS  reset-sim                  1 s  58 PASS and 0 FAIL lines
   PASS  scan-shift-fails           1 s
   PASS  reset-sim-fails            1 s
   PASS  flat-timing-fails          1 s
   PASS  clock-figures-fails        1 s
   PASS  pin-latency-fails          0 s
   PASS  trace-compare             43 s  12 PASS and 0 FAIL lines
   PASS  trace-compare-fails       25 s
   PASS  gate-activity             53 s  1 PASS and 0 FAIL lines
   PASS  gate-activity-fails       51 s
   PASS  mutant-cases              58 s  4 PASS and 0 FAIL lines
   PASS  prove-changed            558 s  16 PASS and 0 FAIL lines
   PASS  prove-changed-fails       22 s
   PASS  reset-readback            28 s  1 PASS and 0 FAIL lines
   PASS  reset-readback-fails      26 s
   PASS  reset-readback-mutant     55 s  0 PASS and 18 FAIL lines

   SIGNOFF FAIL jam_lane (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL zaratite_jam (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

CI on a clean clone of 8c78e6f passed 9 of 9 steps in 1,607 s at four cores
beside this run.

Release 1.5 at eb2e93b (not signed off)
---------------------------------------

The layout repair of release 1.5 (flat hold at the top's scan outputs and
``u_dup_buffer3``'s clock offset, ``runs/release_1_5.rst``) ran on a clean
clone of commit eb2e93b in an empty folder of its own, beside CI on another
clean clone of eb2e93b::

    make signoff SIGNOFF_FLAGS=--release

It took 78 minutes at four threads, and 31 of its 33 steps passed:

.. code-block:: text

   PASS  build-jam_lane           271 s
   PASS  build-zaratite_jam       419 s
   FAIL  signoff-jam_lane        1183 s  SIGNOFF FAIL
   FAIL  signoff-zaratite_jam    1516 s  SIGNOFF FAIL
   PASS  equiv-jam_lane            11 s
   PASS  eco-case                  28 s
   PASS  scan-shift                 2 s  94 PASS and 0 FAIL lines
   PASS  flat-timing               50 s  8 PASS and 0 FAIL lines
   PASS  clock-figures             31 s  133 PASS and 0 FAIL lines
   PASS  clock-figures-sram-fails    16 s
   PASS  check-views               94 s  12 PASS and 0 FAIL lines
   PASS  check-views-fails          5 s
   PASS  check-outline              7 s  4 PASS and 0 FAIL lines
   PASS  check-outline-fails        2 s
   PASS  check-spares               9 s  17 PASS and 0 FAIL lines
   PASS  check-spares-fails       105 s
   PASS  pin-latency               24 s  12 PASS and 0 FAIL lines
   PASS  reset-sim                  1 s  58 PASS and 0 FAIL lines
   PASS  scan-shift-fails           1 s
   PASS  reset-sim-fails            1 s
   PASS  flat-timing-fails          1 s
   PASS  clock-figures-fails        1 s
   PASS  pin-latency-fails          0 s
   PASS  trace-compare             47 s  12 PASS and 0 FAIL lines
   PASS  trace-compare-fails       26 s
   PASS  gate-activity             49 s  1 PASS and 0 FAIL lines
   PASS  gate-activity-fails       51 s
   PASS  mutant-cases              60 s  4 PASS and 0 FAIL lines
   PASS  prove-changed            539 s  16 PASS and 0 FAIL lines
   PASS  prove-changed-fails       19 s
   PASS  reset-readback            27 s  1 PASS and 0 FAIL lines
   PASS  reset-readback-fails      27 s
   PASS  reset-readback-mutant     57 s  0 PASS and 18 FAIL lines

   SIGNOFF FAIL jam_lane (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL zaratite_jam (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The lane failed ``mutants`` alone (25 of 30 against 26, survivors 9, 11, 26,
28 and 31) and the top ``levels`` alone. Every one of the project's own steps
passed. Flat timing::

   PASS flat timing func FF hold: WNS 9 ps, TNS 0 ps, 0 failing endpoints, 0 of them in the lanes
   worst hold: 9 ps from u_config_decoder.g_parser[1].u_parser.u_read_queue.g_entry[5].stored[2]$_DFF_P_/QN to scan_out[74]
   PASS flat timing shift FF hold: WNS 9 ps, TNS 0 ps, 0 failing endpoints, 0 of them in the lanes

and func setup +36 ps, shift setup +68 ps at SS. The clock figures passed all
133 lines: core_clk skew over every sink 94.5 ps at SS and 68.3 ps at FF, the
SRAM pins at 389.2 to 401.9 ps at SS, ``u_dup_buffer3`` at -55.5 ps from its
lane's mean against the set -57.5 ps (2.0 ps) and every SRAM within 2.6 ps at
SS and 2.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release run of ffbb539
     - release run of eb2e93b
   * - lane setup / hold
     - +0.041 / +0.010 ns
     - +0.041 / +0.010 ns
   * - top setup / hold
     - +0.014 / +0.011 ns
     - +0.014 / +0.011 ns
   * - flat hold at FF, both modes
     - -9 ps (``scan_out[74]``)
     - +9 ps (``scan_out[74]``)
   * - ``u_dup_buffer3`` offset at SS
     - 5.6 ps off (FAIL)
     - 2.0 ps off
   * - power, IR drop (top)
     - 69.88 mW, 1.35%
     - 69.88 mW, 1.35%
   * - pin latency, lane match
     - 99.088, 1.649 ns
     - 99.088, 1.649 ns
   * - steps passed
     - 27 of 33
     - 31 of 33

The lane's final DEF and GDS are those of ffbb539 (9b9678b0, 0ed1f235); the
top's are new (DEF 23193dd8, GDS 12966916) and equal the build folder's, where
the top's whole sign-off ran before the release run with the same outcome.
CI on a clean clone of eb2e93b passed 9 of 9 steps in 1,515 s at four cores
beside this run.

After the run, ``make signoff-zaratite_jam SIGNOFF_FLAGS=--record`` on the
build folder's top (the same DEF and GDS) wrote the top's figures into
``runs/signoff.csv``, whose top record had been of the 07bf763 layout: setup
+0.013944 ns (was +0.019238), hold +0.011282 ns (+0.012694), 69.88 mW
(69.83), cell area 7,495.9 um2 (7,427.6).

Release 1.5 at ffbb539 (not signed off)
---------------------------------------

Release 1.5's release run ran on a clean clone of commit 2db0efa, pulled to
ffbb539 (documents only) before the run began, in an empty folder of its own,
beside CI on a clean clone of 2db0efa on the same machine::

    make signoff SIGNOFF_FLAGS=--release

It took 76 minutes at four threads, and 27 of its 33 steps passed:

.. code-block:: text

   PASS  build-jam_lane             2 s  
   PASS  build-zaratite_jam         1 s  
   FAIL  signoff-jam_lane        1370 s  SIGNOFF FAIL
   FAIL  signoff-zaratite_jam    1656 s  SIGNOFF FAIL
   PASS  equiv-jam_lane             1 s  
   PASS  eco-case                  30 s  
   PASS  scan-shift                 2 s  94 PASS and 0 FAIL lines
   FAIL  flat-timing               56 s  6 PASS and 2 FAIL lines
   FAIL  clock-figures             38 s  132 PASS and 1 FAIL lines
   FAIL  clock-figures-sram-fails    18 s  
   PASS  check-views               59 s  12 PASS and 0 FAIL lines
   PASS  check-views-fails          7 s  
   PASS  check-outline              9 s  4 PASS and 0 FAIL lines
   PASS  check-outline-fails        2 s  
   PASS  check-spares              11 s  17 PASS and 0 FAIL lines
   PASS  check-spares-fails       137 s  
   PASS  pin-latency               27 s  12 PASS and 0 FAIL lines
   PASS  reset-sim                  2 s  58 PASS and 0 FAIL lines
   PASS  scan-shift-fails           1 s  
   PASS  reset-sim-fails            2 s  
   PASS  flat-timing-fails          0 s  
   PASS  clock-figures-fails        2 s  
   PASS  pin-latency-fails          0 s  
   PASS  trace-compare             16 s  12 PASS and 0 FAIL lines
   FAIL  trace-compare-fails       14 s  
   PASS  gate-activity             64 s  1 PASS and 0 FAIL lines
   PASS  gate-activity-fails       70 s  
   PASS  mutant-cases              83 s  4 PASS and 0 FAIL lines
   PASS  prove-changed            745 s  16 PASS and 0 FAIL lines
   PASS  prove-changed-fails       26 s  
   PASS  reset-readback            35 s  1 PASS and 0 FAIL lines
   PASS  reset-readback-fails      31 s  
   PASS  reset-readback-mutant     69 s  0 PASS and 18 FAIL lines

   SIGNOFF FAIL jam_lane (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL zaratite_jam (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The lane failed ``mutants`` alone: 25 of 30 against 26 (survivors 9, 11, 26,
28 and 31, and control 97, 19 of 20), with its record check within the bars
of the lane's record run. The top failed ``levels`` alone, with 28 checks passed and its record
check within the bars of the earlier top record (setup +0.014 ns, hold
+0.011 ns, 69.88 mW). Flat timing failed hold at FF by 9 ps at one top
endpoint in both modes (a read queue entry of the configuration decoder into
``scan_out[74]``); the clock figures failed ``u_dup_buffer3``'s offset, 5.6
ps against 5, and with it the SRAM failing case, which must fail one SRAM
alone; the core_clk skew over every sink read 94.5 ps at SS. The failing
case of trace compare failed because its dropped twins record now lies
outside the compared span; commit 185b075 drops one of alignment, and the
case passes on the build folder. Every other step passed: scan shift 94,
clock figures 132 of 133, check-views 12, check-outline 4, check-spares 17,
pin latency 12, reset simulation 58, trace compare 12, mutant cases 4,
prove-changed 16. Both levels' final DEFs equal the build folder's (lane
9b9678b0, top a9a172b2).

An earlier attempt with ``--release --record`` stopped at once (the sign-off
command writes a record only in a run of its own), and a run of commit
f66ec76 was stopped when the floorplan check showed the mends over the lane's
58% (``runs/release_1_5.rst``). CI on a clean clone of 2db0efa passed 9 of 9
steps in 1,798 s at four cores beside this run.

Release 1.4 (commit 5688857, not signed off)
--------------------------------------------

Version 1.4 is commit 5688857: the threshold rule, and the lane shipped as a
metal-only change of release 1.3's routed lane (``runs/threshold_rule.rst``,
``runs/metal_change.rst``). Its release run ran on a clean clone in an empty
folder of its own, beside a clean rebuild and CI on the same machine::

    make signoff SIGNOFF_FLAGS=--release

It took 88 minutes at four threads. 39 of its 41 steps passed, and neither
sign-off run passed:

.. code-block:: text

   PASS  build-jam_lane           320 s  1 PASS and 0 FAIL lines
   PASS  build-zaratite_jam       296 s
   FAIL  signoff-jam_lane        1099 s  SIGNOFF FAIL
   FAIL  signoff-zaratite_jam    1582 s  SIGNOFF FAIL
   PASS  equiv-jam_lane            57 s
   PASS  metal-record               4 s
   PASS  metal-change-fails        50 s
   PASS  metal-arcs                38 s  6 PASS and 0 FAIL lines
   PASS  metal-clock               17 s  2 PASS and 0 FAIL lines
   PASS  metal-clock-fails          0 s
   PASS  prove-changed            917 s  16 PASS and 0 FAIL lines
   PASS  threshold-case-base       27 s  4 PASS and 0 FAIL lines
   PASS  prove-threshold           34 s  3 PASS and 0 FAIL lines
   PASS  prove-threshold-fails     24 s

   SIGNOFF FAIL jam_lane (not signed off): 27 passed; failed: mutants; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL zaratite_jam (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Every other own step passed with the lines of release 1.3's run: scan shift
94, flat timing 8, clock figures 133, check-views 12, check-outline 4,
check-spares 17, pin latency 12, reset simulation 58, trace compare 12,
mutant cases 4. The lane failed ``mutants`` alone, 25 of 30 against 26 with
1.3's survivors, since the frame decoder did not change; its ``frozen``
check passed (0 cells added, removed, resized or moved, 44 nets rerouted).
The top failed ``levels`` alone, which reads the lane's verdict, and its
``record`` and ``goals`` passed. Figures: lane setup +0.042 ns, hold
+0.010 ns, 9.60 mW, drop 0.18%; top setup +0.013 ns, hold +0.011 ns,
70.16 mW, drop 1.22%; the bench 23.1 s of simulation in the lane's run and
31.1 s in the top's, against 40 s.

The final files were the same in this clone and in a second clean clone that
built both levels alone, and in the record runs' build folder:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 begins
   * - base lane DEF and GDS (release 1.3's)
     - ``1ab83fa8``, ``bdffd108``
   * - shipped lane DEF and GDS
     - ``3945387e``, ``fd149ca6``
   * - top DEF and GDS (release 1.3's)
     - ``327b53e3``, ``78493147``
   * - chip GDS with the shipped lane
     - ``b5321b6d``

The clone was then pulled to commit 8d5cce0, whose change record adds the
function, the frozen count and the timing before and after, and ``make
handoff`` filled both levels' folders (commit 8d5cce0), with the shipped
lane, its change note, both modes' views and the spare lists with the 22
used spares marked in the lane's and 88 in the top's. CI on a clean clone of
5688857 passed 9 of 9 steps in 1,079 s.

Release 1.3 (commit f6af833, not signed off)
--------------------------------------------

Version 1.3 is commit f6af833, whose bench holds the stimulus that closing
the lane's mutant bar added (``runs/mutants.rst``, section Release 1.3
close). Its release run ran on a clean clone in an empty folder of its own,
beside other jobs on the machine::

    make signoff SIGNOFF_FLAGS=--release

It took 86 minutes at four threads. Both levels' final DEFs and GDS files
came out byte for byte as in the record runs' layouts (lane ``1ab83fa8``,
top ``327b53e3``; GDS ``bdffd108`` and ``78493147``). 31 of the 33 steps
passed, and neither sign-off run passed:

.. code-block:: text

   PASS  build-jam_lane           198 s
   PASS  build-zaratite_jam       342 s
   FAIL  signoff-jam_lane        1201 s  SIGNOFF FAIL
   FAIL  signoff-zaratite_jam    1561 s  SIGNOFF FAIL
   PASS  check-spares              11 s  17 PASS and 0 FAIL lines
   PASS  check-spares-fails       131 s
   PASS  prove-changed            974 s  15 PASS and 0 FAIL lines

   SIGNOFF FAIL jam_lane (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL zaratite_jam (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Every other step passed with the same lines as in the run of 873f279 below:
scan shift 94, flat timing 8, clock figures 133, check-views 12,
check-outline 4, pin latency 12, reset simulation 58, trace compare 12,
mutant cases 4. The lane's mutant check caught 25 of 30 against 26 (83.3%,
survivors 9, 11, 26, 28 and 31), and the top's ``levels`` read that verdict.
The figures are those of 873f279: lane setup +0.042 ns, hold +0.009 ns,
9.60 mW; top setup +0.013 ns, hold +0.011 ns, 70.16 mW; latency 98.361 ns,
lane match 1.360 ns and 0.3907 blocks a cycle in the bench. The bench took
28.8 s of simulation in the lane's run and 22.5 s in the top's, against 40 s.
``make handoff`` then filled both levels' folders (commit f6af833). CI on a
clean clone of f6af833 passed 9 of 9 steps in 1,084 s beside this run.

Release 1.3, run of commit 873f279
----------------------------------

The release run of commit 873f279 ran on a clean clone in an empty folder of
its own, on a machine that had replaced the one of the earlier 1.3 runs and
held no earlier build::

    make signoff SIGNOFF_FLAGS=--release

It took 66 minutes at four threads. Both levels' final DEFs and GDS files
came out byte for byte as in the record runs' layouts (lane ``1ab83fa8``,
top ``327b53e3``; GDS ``bdffd108`` and ``78493147``). 31 of the 33 steps
passed, and neither sign-off run passed:

.. code-block:: text

   PASS  build-jam_lane           157 s
   PASS  build-zaratite_jam       245 s
   FAIL  signoff-jam_lane         864 s  SIGNOFF FAIL
   FAIL  signoff-zaratite_jam    1369 s  SIGNOFF FAIL
   PASS  equiv-jam_lane            12 s
   PASS  eco-case                  26 s
   PASS  scan-shift                 2 s  94 PASS and 0 FAIL lines
   PASS  flat-timing               42 s  8 PASS and 0 FAIL lines
   PASS  clock-figures             25 s  133 PASS and 0 FAIL lines
   PASS  clock-figures-sram-fails    13 s
   PASS  check-views              103 s  12 PASS and 0 FAIL lines
   PASS  check-views-fails          5 s
   PASS  check-outline              6 s  4 PASS and 0 FAIL lines
   PASS  check-outline-fails        1 s
   PASS  check-spares               9 s  15 PASS and 0 FAIL lines
   PASS  check-spares-fails        80 s
   PASS  pin-latency               22 s  12 PASS and 0 FAIL lines
   PASS  reset-sim                  1 s  58 PASS and 0 FAIL lines
   PASS  scan-shift-fails           1 s
   PASS  reset-sim-fails            2 s
   PASS  flat-timing-fails          1 s
   PASS  clock-figures-fails        1 s
   PASS  pin-latency-fails          0 s
   PASS  trace-compare             38 s  12 PASS and 0 FAIL lines
   PASS  trace-compare-fails        7 s
   PASS  gate-activity             44 s  1 PASS and 0 FAIL lines
   PASS  gate-activity-fails       46 s
   PASS  mutant-cases              57 s  4 PASS and 0 FAIL lines
   PASS  prove-changed            671 s  15 PASS and 0 FAIL lines
   PASS  prove-changed-fails       22 s
   PASS  reset-readback            27 s  1 PASS and 0 FAIL lines
   PASS  reset-readback-fails      26 s
   PASS  reset-readback-mutant     54 s  0 PASS and 18 FAIL lines

The lane's run failed ``mutants`` alone, with 26 checks passed and the bar
at 25 of 30 against 26 (survivors 9, 11, 26, 28 and 31, the same draw as in
the record runs). The top's run failed ``levels`` alone, which reads the
lane's verdict, with 28 checks passed, ``goals`` at 70.16 mW against 74 and
``record`` among them:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 859 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   SIGNOFF FAIL jam_lane (not signed off): 26 passed; failed: mutants
   FAIL  levels       0 of 1 items passed, 0 s
           fail jam_lane: build/signoff/jam_lane/report.json says FAIL
   SIGNOFF FAIL zaratite_jam (not signed off): 28 passed; failed: levels

The figures equal the record runs': lane setup +0.042 ns, hold +0.009 ns,
9.60 mW; top setup +0.013 ns, hold +0.011 ns, 70.16 mW; core_clk 481.2 and
88.0 ps at SS, 298.4 and 64.4 ps at FF. ``make
reset-readback-mutant`` prints 18 FAIL lines by design, the reset values
that mutant 26 and the tied start gate miss, and passes. ``make handoff`` then
filled both levels' folders (commit 873f279), and the clone ran the ECO
trial and its clock figures (``runs/eco_trial.rst``).

Release 1.2
-----------

Version 1.2 is commit bce950a. It cuts the power of release 1.1 from
104.5 mW to 75.9 mW on the same workload (``runs/power.rst``). The repository
was cloned afresh into an empty folder with a HOME of its own and ``build/``
linked to a folder of its own, and both levels were built (``make
build-jam_lane build-zaratite_jam``) while the record runs below were under
way; after the SRAM clock trim changed (commit 40d6f97) the clone was pulled
and built again. Once the top's record was committed it was pulled into the
clone, which then stood at bce950a with nothing changed, and ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The records are read by sign-off alone and are no input of any build stage,
so ``make signoff`` found every layout stage up to date. The clone's DEFs
came out byte for byte equal to the working build's, which the records
judged. The lane's record is that of its whole ``--record`` run on the
layout of commit d026934 (committed at 307a666); a second whole run on this
release's lane layout, which is the same, wrote the same figures.

CI (``bash .ci/run``) ran at the same time on another clean clone of
bce950a.

Steps
~~~~~

.. code-block:: text

   PASS  build-jam_lane             6 s
   PASS  build-zaratite_jam         7 s
   PASS  signoff-jam_lane        2285 s  SIGNOFF PASS
   PASS  signoff-zaratite_jam    2828 s  SIGNOFF PASS
   PASS  equiv-jam_lane            26 s
   PASS  eco-case                  53 s
   PASS  scan-shift                 5 s  94 PASS and 0 FAIL lines
   PASS  flat-timing               97 s  8 PASS and 0 FAIL lines
   PASS  clock-figures             65 s  133 PASS and 0 FAIL lines
   PASS  clock-figures-sram-fails    30 s
   PASS  check-views              288 s  12 PASS and 0 FAIL lines
   PASS  check-views-fails         18 s
   PASS  check-outline             22 s  4 PASS and 0 FAIL lines
   PASS  check-outline-fails        4 s
   PASS  pin-latency               50 s  12 PASS and 0 FAIL lines
   PASS  reset-sim                  2 s  58 PASS and 0 FAIL lines
   PASS  scan-shift-fails           2 s
   PASS  reset-sim-fails            3 s
   PASS  flat-timing-fails          2 s
   PASS  clock-figures-fails        3 s
   PASS  pin-latency-fails          1 s
   PASS  trace-compare            105 s  12 PASS and 0 FAIL lines
   PASS  trace-compare-fails       19 s
   PASS  gate-activity             81 s  1 PASS and 0 FAIL lines
   PASS  gate-activity-fails       82 s
   FAIL  mutant-cases               1 s  0 PASS and 1 FAIL lines
   PASS  prove-changed           1596 s  7 PASS and 0 FAIL lines
   PASS  prove-changed-fails       18 s

Both sign-off runs passed with ``--release``, and 27 of the 28 steps passed.
``mutant-cases`` failed on a missing input: its default path to the top's
mutant table named ``mutants.csv`` in the run's folder, where the sign-off
run writes it to ``mutants/mutants.csv``. Commit c41b4f0 mends that path and
changes nothing else. The clone, pulled to c41b4f0, then ran ``make
mutant-cases`` on the release run's table::

    PASS unmutated read_queue_wrap: pass
    PASS unmutated write_overflow: pass
    PASS mutant 31 read_queue_wrap: fail, BENCH FAIL lane 1: read of 211a returned deadbeef, expected 428269d2 to 428269d2
    PASS mutant 17 write_overflow: fail, BENCH FAIL lane 0: read of 1001 returned 000007c9, expected 00000bd7 to 00000bd7
    mutant cases: 4 passed, 0 failed

and ``make handoff``, which filled ``build/handoff/jam_lane`` and
``build/handoff/zaratite_jam`` (``commit`` c41b4f0 in both), each with its
LEF, the Liberty views of both modes at SS, TT and FF, GDS, netlist, SPEF and
both SDCs. Version 1.2 is therefore commit c41b4f0.

Every arc of the twelve views agreed with the routed levels' own timing, the
worst by +1.01 ps (a late clock-to-output arc of the top), and no view
session raised an arc. No shape of either level's GDS or LEF lies outside its
die. In flat timing over both levels, with sign-off's netlists and
extraction, the worst slack was +37 ps setup at SS and +6 ps hold at FF in
functional mode, and +70 ps and +6 ps in shift mode. Every SRAM's clock lies
within 4.2 ps of its release 1.1 offset at SS and FF. At the block's pins the
worst lane reads 99.025 ns at SS and the lane match 1.661 ns. Every changed
top module was proved equal to its 1.1 copy (the configuration decoder in
1,595 s), and every bench run's transmit words equal 1.1's.

CI on the other clone passed 9 of 9 steps in 1,611 s.

A second whole release run followed on a new clean clone of c41b4f0 itself,
with ``build/`` linked to an empty folder and a HOME of its own: ``make
build-jam_lane build-zaratite_jam``, whose DEFs came out byte for byte equal
to the first clone's, then ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=12``. Every step passed:

.. code-block:: text

   PASS  build-jam_lane             6 s
   PASS  build-zaratite_jam         8 s
   PASS  signoff-jam_lane        1694 s  SIGNOFF PASS
   PASS  signoff-zaratite_jam    2386 s  SIGNOFF PASS
   PASS  equiv-jam_lane            32 s
   PASS  eco-case                  74 s
   PASS  scan-shift                 9 s  94 PASS and 0 FAIL lines
   PASS  flat-timing              115 s  8 PASS and 0 FAIL lines
   PASS  clock-figures             76 s  133 PASS and 0 FAIL lines
   PASS  clock-figures-sram-fails    39 s
   PASS  check-views              292 s  12 PASS and 0 FAIL lines
   PASS  check-views-fails         19 s
   PASS  check-outline             22 s  4 PASS and 0 FAIL lines
   PASS  check-outline-fails        5 s
   PASS  pin-latency               52 s  12 PASS and 0 FAIL lines
   PASS  reset-sim                  3 s  58 PASS and 0 FAIL lines
   PASS  scan-shift-fails           2 s
   PASS  reset-sim-fails            4 s
   PASS  flat-timing-fails          2 s
   PASS  clock-figures-fails        3 s
   PASS  pin-latency-fails          1 s
   PASS  trace-compare             91 s  12 PASS and 0 FAIL lines
   PASS  trace-compare-fails       19 s
   PASS  gate-activity             84 s  1 PASS and 0 FAIL lines
   PASS  gate-activity-fails       87 s
   PASS  mutant-cases             155 s  4 PASS and 0 FAIL lines
   PASS  prove-changed           1681 s  7 PASS and 0 FAIL lines
   PASS  prove-changed-fails       19 s

Both verdicts are SIGNOFF PASS (``jam_lane`` 27 checks, ``zaratite_jam`` 29
checks), and every figure in both reports equals the first run's but the
bench's simulation time.

Lane
~~~~

.. code-block:: text

   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  crossings    7 of 7 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 296 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  corners      11 of 11 items passed, 298 s
   PASS  equiv        5 of 5 items passed, 315 s
   PASS  bench        17 of 17 items passed, 1362 s
   PASS  constrained  19 of 19 items passed, 1366 s
   PASS  exceptions   3 of 3 items passed, 1367 s
   PASS  clocks       22 of 22 items passed, 1367 s
   PASS  sdc          24 of 24 items passed, 1368 s
   PASS  power        5 of 5 items passed, 1455 s
   PASS  routing      6 of 6 items passed, 1456 s
   PASS  coverage     3 of 3 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1708 s
   PASS  gatesim      24 of 24 items passed, 1916 s
   PASS  mutants      2 of 2 items passed, 2084 s
   PASS  rtl          6 of 6 items passed, 2273 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jam_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +0.033 ns (functional mode at SS; shift +0.070 ns), hold +0.010 ns at
FF, 11.05 mW at TT, static drop 0.18%, die 181.008 x 61.020 um (11,045 um2
against the goal of 11,050), 38,173 placed cells, 26 of 30 and 20 of 20
mutants caught (survivors 9, 11, 27 and 29), 94.7% of lines and 93.5% of
branches covered.

Top
~~~

.. code-block:: text

   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  grid         7 of 7 items passed, 495 s
   PASS  equiv        6 of 6 items passed, 530 s
   PASS  parasitics   3 of 3 items passed, 542 s
   PASS  electrical   13 of 13 items passed, 545 s
   PASS  slack        39 of 39 items passed, 559 s
   PASS  corners      11 of 11 items passed, 561 s
   PASS  crossings    8 of 8 items passed, 586 s
   PASS  bench        20 of 20 items passed, 592 s
   PASS  macros       11 of 11 items passed, 754 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  coverage     3 of 3 items passed, 884 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  rtl          6 of 6 items passed, 959 s
   PASS  power        8 of 8 items passed, 1224 s
   PASS  exceptions   3 of 3 items passed, 1472 s
   PASS  clocks       16 of 16 items passed, 1473 s
   PASS  constrained  19 of 19 items passed, 1473 s
   PASS  sdc          27 of 27 items passed, 1474 s
   PASS  ir           2 of 2 items passed, 1492 s
   PASS  gatesim      24 of 24 items passed, 1539 s
   PASS  drc          3 of 3 items passed, 2670 s
   PASS  mutants      2 of 2 items passed, 2818 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zaratite_jam: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +0.032 ns (functional mode at SS; shift +0.101 ns), hold +0.009 ns at
FF, 75.87 mW at TT against the goal of 80 (104.5 mW in 1.1), static drop
1.40%, die 187.056 x 368.280 um (68,889 um2 against the goal of 68,900),
49,248 placed cells at the top and 159,254 cells over all levels, 27 of 30
and 16 of 20 mutants caught (survivors 17, 23, 31, 91, 99, 100 and 109),
95.2% of lines and 94.0% of branches covered.

Release 1.1
-----------

Version 1.1 is commit 476427b. The repository was cloned afresh into an
empty folder, ``build/`` linked to an empty folder and, with a HOME of its
own, both levels built (``make build-jam_lane build-zaratite_jam``) while the
record runs below were under way. Once both records were committed they were
pulled into the clone, so that it stood at 476427b, and it ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The records are read by sign-off alone and are no input of any build stage,
so ``make signoff`` found every layout stage up to date and every build
product is that of a clean clone of 476427b. The clone's DEFs, SPEF and the
lane's views came out byte for byte equal to the working build's.

CI (``bash .ci/run``) ran at the same time on another clean clone of 476427b.

Steps
~~~~~

.. code-block:: text

   PASS  build-jam_lane             6 s  
   PASS  build-zaratite_jam         9 s  
   PASS  signoff-jam_lane        2113 s  SIGNOFF PASS
   PASS  signoff-zaratite_jam    2543 s  SIGNOFF PASS
   PASS  equiv-jam_lane            26 s  
   PASS  eco-case                  58 s  
   PASS  scan-shift                 6 s  94 PASS and 0 FAIL lines
   PASS  flat-timing               87 s  8 PASS and 0 FAIL lines
   PASS  clock-figures             49 s  117 PASS and 0 FAIL lines
   PASS  check-views              238 s  12 PASS and 0 FAIL lines
   PASS  check-views-fails         15 s  
   PASS  check-outline             22 s  4 PASS and 0 FAIL lines
   PASS  check-outline-fails        4 s  
   PASS  pin-latency               45 s  12 PASS and 0 FAIL lines
   PASS  reset-sim                  2 s  58 PASS and 0 FAIL lines
   PASS  scan-shift-fails           1 s  
   PASS  reset-sim-fails            3 s  
   PASS  flat-timing-fails          1 s  
   PASS  clock-figures-fails        2 s  
   PASS  pin-latency-fails          1 s  

Every step passed, both sign-off runs with ``--release``. ``make handoff``
then filled ``build/handoff/jam_lane`` and ``build/handoff/zaratite_jam``
(``commit`` 476427b in both), each with its LEF, the Liberty views of both
modes at SS, TT and FF, GDS, netlist, SPEF and both SDCs. Every arc of the
twelve views agreed with the routed levels' own timing (setup, hold,
insertion and period within 0.13 ps, clock to output within 1.06 ps on the
safe side), after the view sessions raised four input arcs in each of the
lane's SS views. No shape of either level's GDS or LEF lies outside its die.
In flat timing over both levels, with sign-off's netlists and extraction, the
worst slack was +54 ps setup at SS and +8 ps hold at FF in functional mode,
and +58 ps and +8 ps in shift mode. At the block's pins the worst lane reads
99.044 ns at SS and the lane match 1.682 ns.

CI on the other clone passed 9 of 9 steps in 1,466 s.

Lane
~~~~

.. code-block:: text

   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  parasitics   3 of 3 items passed, 415 s
   PASS  electrical   13 of 13 items passed, 415 s
   PASS  slack        36 of 36 items passed, 417 s
   PASS  corners      11 of 11 items passed, 417 s
   PASS  equiv        5 of 5 items passed, 495 s
   PASS  crossings    7 of 7 items passed, 610 s
   PASS  routing      6 of 6 items passed, 1290 s
   PASS  coverage     3 of 3 items passed, 1295 s
   PASS  power        5 of 5 items passed, 1438 s
   PASS  rtl          6 of 6 items passed, 1529 s
   PASS  bench        17 of 17 items passed, 1629 s
   PASS  ir           2 of 2 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 1749 s
   PASS  constrained  19 of 19 items passed, 1878 s
   PASS  clocks       22 of 22 items passed, 1879 s
   PASS  exceptions   3 of 3 items passed, 1879 s
   PASS  sdc          24 of 24 items passed, 1881 s
   PASS  gatesim      24 of 24 items passed, 1926 s
   PASS  mutants      2 of 2 items passed, 2105 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jam_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +0.054 ns (functional mode at SS; shift +0.058 ns), hold +0.006 ns at
FF, 11.20 mW at TT, static drop 0.17%, die 181.008 x 61.020 um (11,045 um2
against the goal of 11,050), 38,358 placed cells, 26 of 30 and 20 of 20
mutants caught (survivors 9, 11, 27 and 29), 94.7% of lines and 93.5% of
branches covered.

Top
~~~

.. code-block:: text

   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  parasitics   3 of 3 items passed, 480 s
   PASS  electrical   13 of 13 items passed, 484 s
   PASS  slack        39 of 39 items passed, 494 s
   PASS  corners      11 of 11 items passed, 500 s
   PASS  crossings    8 of 8 items passed, 513 s
   PASS  rtl          6 of 6 items passed, 638 s
   PASS  coverage     3 of 3 items passed, 682 s
   PASS  routing      6 of 6 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 778 s
   PASS  macros       11 of 11 items passed, 796 s
   PASS  bench        20 of 20 items passed, 810 s
   PASS  power        8 of 8 items passed, 1059 s
   PASS  constrained  19 of 19 items passed, 1094 s
   PASS  clocks       16 of 16 items passed, 1094 s
   PASS  exceptions   3 of 3 items passed, 1095 s
   PASS  sdc          27 of 27 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  gatesim      24 of 24 items passed, 1328 s
   PASS  mutants      2 of 2 items passed, 2494 s
   PASS  drc          3 of 3 items passed, 2534 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zaratite_jam: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +0.030 ns (functional mode at SS; shift +0.087 ns), hold +0.011 ns at
FF, 104.5 mW at TT with the four lanes and the SRAMs' estimate, static drop
0.87% over both levels, die 187.056 x 368.280 um (68,889 um2 against the goal
of 68,900), 46,451 placed cells and 163,220 over all levels, 29 of 30 and 16
of 20 mutants caught (survivors 23, 91, 99, 100 and 109), 95.2% of lines and
94.0% of branches covered. ``levels`` passed against the lane's run above.

Record runs
~~~~~~~~~~~

The release bars compare the main figures with ``runs/signoff.csv``. The
lane's came from a whole run with ``--record`` on the layouts of this release
(commit a5d7049, SIGNOFF PASS, 27 checks), and then the top's (commit
476427b, SIGNOFF PASS, 29 checks, ``levels`` against that lane run). Both
ran in the working build, whose layouts the clone rebuilt byte for byte.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

* ``lock`` is not applicable in a clone outside the project's checkout,
  where the locked files are not present. ``signoff lock`` passed in the
  working checkout on the same limits.
* The DRC deck ran on a sample of windows and leaves out the rules that stock
  blocks break, as every earlier run did.
* The views' pulse-width arcs and output transitions are not compared, and
  the four raised input arcs of each lane SS view are compared only with the
  timing that set them.

Release 1.0
-----------

Version 1.0 is commit 74b07e7. We cloned the repository afresh into an empty
folder, checked out that commit, linked ``build/`` to an empty folder and
ran, with a HOME of its own::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` synthesized both levels, built them through scan, clock
trees, routing, the ECO stage, fill, GDS and views, ran the lane's whole
sign-off and then the top's, both with ``--release``, and then the project's
own checks. The release bars compare every main figure with
``runs/signoff.csv``, which the record runs below wrote.

The clone started at commit 76d1d1c, which lacked the top's record. While
the clone built its layouts we committed that record as 74b07e7 and pulled it
into the clone, before either sign-off run began. The record file is read by
sign-off alone and is no input of any build stage, so every build product is
that of a clean clone of 74b07e7. The clone's netlists, DEFs, SPEF and the
lane's slow view came out byte for byte equal to the working build's.

CI (``bash .ci/run``) ran at the same time on another clean clone of 74b07e7,
so both ran on a loaded machine.

Steps
~~~~~

.. code-block:: text

   PASS  build-jam_lane           400 s  
   PASS  build-zaratite_jam       516 s  
   PASS  signoff-jam_lane        2059 s  SIGNOFF PASS
   PASS  signoff-zaratite_jam    2920 s  SIGNOFF PASS
   PASS  equiv-jam_lane            25 s  
   PASS  eco-case                  46 s  
   PASS  scan-shift                 5 s  94 PASS and 0 FAIL lines
   PASS  flat-timing               92 s  8 PASS and 0 FAIL lines
   PASS  clock-figures             52 s  117 PASS and 0 FAIL lines
   PASS  check-top-views           29 s  3 PASS and 0 FAIL lines
   PASS  check-top-views-fails     14 s  
   PASS  reset-sim                  2 s  58 PASS and 0 FAIL lines
   PASS  scan-shift-fails           2 s  
   PASS  reset-sim-fails            3 s  
   PASS  flat-timing-fails          2 s  
   PASS  clock-figures-fails        2 s  

Every step passed, both sign-off runs with ``--release``. ``make handoff``
then filled ``build/handoff/jam_lane`` and ``build/handoff/zaratite_jam``
(``commit`` 74b07e7 in both). The top's views agree with the routed top on
all twelve arcs at each corner, within 0.51 ps at SS, 0.31 ps at TT and
0.36 ps at FF. In flat timing over both levels, with sign-off's netlists
and extraction, the worst slack was +41 ps setup at SS and +1 ps hold at FF
in functional mode, and +56 ps and +2 ps in shift mode.

Lane
~~~~

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  crossings    7 of 7 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  corners      11 of 11 items passed, 286 s
   PASS  equiv        5 of 5 items passed, 326 s
   PASS  routing      6 of 6 items passed, 717 s
   PASS  power        5 of 5 items passed, 1554 s
   PASS  bench        17 of 17 items passed, 1574 s
   PASS  coverage     3 of 3 items passed, 1625 s
   PASS  ir           2 of 2 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  rtl          6 of 6 items passed, 1833 s
   PASS  exceptions   3 of 3 items passed, 1866 s
   PASS  constrained  19 of 19 items passed, 1866 s
   PASS  clocks       22 of 22 items passed, 1867 s
   PASS  sdc          24 of 24 items passed, 1868 s
   PASS  gatesim      24 of 24 items passed, 1907 s
   PASS  mutants      2 of 2 items passed, 2049 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jam_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +0.041 ns (functional mode at SS; shift +0.056 ns), hold +0.010 ns at
FF, 11.18 mW at TT, static drop 0.19%, die 181.008 x 61.020 um (11,045 um2
against the goal of 11,050), 38,413 placed cells, 26 of 30 and 20 of 20
mutants caught (survivors 9, 11, 27 and 29), 94.7% of lines and 93.5% of
branches covered.

Top
~~~

.. code-block:: text

   PASS  placement    4 of 4 items passed, 65 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  bench        20 of 20 items passed, 448 s
   PASS  parasitics   3 of 3 items passed, 514 s
   PASS  electrical   13 of 13 items passed, 515 s
   PASS  slack        39 of 39 items passed, 522 s
   PASS  corners      11 of 11 items passed, 527 s
   PASS  crossings    8 of 8 items passed, 534 s
   PASS  coverage     3 of 3 items passed, 677 s
   PASS  macros       11 of 11 items passed, 683 s
   PASS  rtl          6 of 6 items passed, 702 s
   PASS  lvs          7 of 7 items passed, 825 s
   PASS  power        8 of 8 items passed, 890 s
   PASS  routing      6 of 6 items passed, 1102 s
   PASS  ir           2 of 2 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 1245 s
   PASS  exceptions   3 of 3 items passed, 1348 s
   PASS  constrained  19 of 19 items passed, 1349 s
   PASS  clocks       16 of 16 items passed, 1349 s
   PASS  sdc          27 of 27 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 2800 s
   PASS  mutants      2 of 2 items passed, 2909 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zaratite_jam: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +0.022 ns (functional mode at SS; shift +0.100 ns), hold +0.012 ns at
FF, 104.6 mW at TT with the four lanes and the SRAMs' estimate, static drop
0.93% over both levels, die 187.056 x 368.280 um (68,889 um2 against the goal
of 68,900), 45,698 placed cells and 163,220 over all levels, 29 of 30 and 16
of 20 mutants caught (survivors 23, 91, 99, 100 and 109), 95.2% of lines and
94.0% of branches covered. ``levels`` passed against the lane's run above.

Record runs
~~~~~~~~~~~

The release bars need the main figures on record. The lane's came from a
whole run with ``--record`` on the layouts that the flow of commit fc45634
built (SIGNOFF PASS, 27 checks). The top's came from a whole run with
``--record`` after the constraints of commit e9a34fd: 28 checks passed and
the SDC check failed, because the configuration still asked the functional
scan ports for 30% while the constraints give them 20%. Commit 76d1d1c set
the configuration to 20%, and the SDC check alone then passed on the same
layouts (27 of 27 items). The release layouts are those same layouts.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

* ``lock`` is not applicable in a clone outside the project's checkout,
  where the locked files are not present. ``signoff lock`` passed in the
  working checkout on the same limits.
* Sign-off's equivalence rests 76 of the lane's 30,621 compare points on
  20,000 random cycles (``u_fcs_check.check_state``). The project's own
  equivalence of the routed lane, ``equiv-jam_lane``, is a full proof.
* The DRC deck ran on a sample of windows and leaves out the rules that stock
  blocks break, as every earlier run did.
