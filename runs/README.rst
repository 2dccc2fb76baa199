Runs
====

One row per run that decided something. Slack is the worst setup slack at the
slow corner (SS) with the 5% derates and the locked uncertainties, in ns.
Each run has a record of its own, named in the last column. The RTL was
frozen at commit aed228b for releases 1.0 and 1.1, and every run from then
to release 1.1 is of that RTL. Release 1.2 changed the top's RTL at commits
8f06cf2 (the SRAMs' clock gates) and ad700e9 (clock gates on the top's
register groups); the lane's RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS func (core, rx, tx)
     - TNS func
     - hold
     - overflow
     - DRC
     - cells / area
     - record
   * - synthesis, 8 matchers
     - 48a161b
     - jam_lane
     - synthesis
     - not timed
     -
     -
     -
     -
     - 36,144 / 5,996 um2
     - ``matchers.rst``
   * - synthesis, 4 matchers
     - f4e3aec
     - jam_lane
     - synthesis
     - not timed
     -
     -
     -
     -
     - 33,106 / 5,494 um2
     - ``matchers.rst``
   * - synthesis
     - f4e3aec
     - zaratite_jam
     - synthesis
     - not timed
     -
     -
     -
     -
     - 29,719 / 10,147 um2 with SRAMs
     - ``matchers.rst``
   * - first stitch
     - bd08366
     - both
     - scan stitched
     - 
     -
     -
     -
     -
     - lane rx chain 1,028 flops, top core chains 2,988
     - ``scan_chains.rst``
   * - trial placement
     - 48a161b
     - jam_lane
     - global placement, stitched
     - +0.011, +0.093, +0.112
     - 0
     - not timed
     - not routed
     - not routed
     - 59.5% of 179.3 x 59.9 um core
     - ``trial_placement.rst``
   * - trial placement
     - 48a161b
     - zaratite_jam
     - global placement, stitched
     - -0.029, +0.761, +0.583
     - -0.053
     - not timed
     - not routed
     - not routed
     - die 185.1 x 354.2 um
     - ``trial_placement.rst``
   * - first whole sign-off
     - 737995d and later
     - jam_lane
     - GDS, whole sign-off: SIGNOFF PASS
     - setup +0.045 (all clocks, both modes, SS to FF)
     - 0
     - +0.006
     - 0
     - 0 router markers
     - 33,106 / 6,891 um2 of cells
     - ``first_signoff.rst``
   * - first whole sign-off
     - 7c9b773
     - zaratite_jam
     - GDS, whole sign-off: fails
     - -0.111 inside, -0.234 on scan outputs
     - 
     - +0.012
     - 0
     - 0 router markers
     - 162,045 over all levels, die 185.1 x 354.2 um
     - ``first_signoff.rst``
   * - top closure
     - aed228b to 45549dc
     - zaratite_jam
     - GDS, six layouts
     - from -0.211 after the tree to +0.089 routed
     - 0 at the end
     - +0.013 at FF
     - 0
     - 0 router markers
     - 30,894 / 10,274 um2 with SRAMs, die 187.1 x 368.3 um
     - ``top_closure.rst``
   * - whole sign-off, make signoff
     - 45549dc
     - jam_lane
     - GDS, whole sign-off: SIGNOFF PASS
     - setup +0.045 (all clocks, both modes, SS to FF)
     - 0
     - +0.006
     - 0
     - 0 router markers
     - 33,106 / 6,891 um2 of cells
     - ``top_closure.rst``
   * - whole sign-off, make signoff
     - 45549dc
     - zaratite_jam
     - GDS, whole sign-off: SIGNOFF PASS
     - setup +0.095 (all clocks, both modes, SS to FF)
     - 0
     - +0.013
     - 0
     - 0 router markers
     - 30,882 / 7,405 um2 of cells, die 187.1 x 368.3 um
     - ``top_closure.rst``
   * - views of both levels, both modes
     - 48aed69, on the release layouts (74b07e7)
     - both
     - LEF, and Liberty for each mode at SS, TT and FF, every arc within
       1 ps of the routed level (clock to output 1.04 ps, on the safe side)
     - not timed
     -
     -
     -
     -
     -
     - ``views.rst``
   * - surviving mutants, sign-off bench and mutants checks alone
     - c11c16a
     - both
     - both checks PASS, lane 27 of 30 and 20 of 20 mutants caught, top 29 of
       30 and 16 of 20
     - not timed
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - gate-ordered scan chains, trial build of the lane
     - 2f49ae6
     - jam_lane
     - routed, in a scratch folder
     - +0.036 (flow's own timing)
     - 0
     - +0.010
     - 0
     - not run
     - 38,405 cells, 63.1% of the core (64.1% before)
     - ``lane_growth.rst``
   * - record run, lane
     - fc45634
     - jam_lane
     - GDS, whole sign-off with --record: SIGNOFF PASS (27 checks)
     - +0.041
     - 0
     - +0.010
     - 0
     - 0 router markers
     - 38,413 placed / 6,776 um2 of cells, die 181.0 x 61.0 um
     - ``release.rst``
   * - record run, top
     - e9a34fd
     - zaratite_jam
     - GDS, whole sign-off with --record: FAIL on the SDC check alone (28
       checks passed), mended in the configuration of 76d1d1c
     - +0.022
     - 0
     - +0.012
     - 0
     - 0 router markers
     - 45,698 placed / 6,982 um2 of cells, die 187.1 x 368.3 um
     - ``release.rst``
   * - release 1.0, make signoff with --release on a clean clone
     - 74b07e7
     - both
     - GDS, both whole sign-off runs with --release: SIGNOFF PASS
       (27 and 29 checks), every own check PASS, handed off
     - lane +0.041, top +0.022
     - 0
     - lane +0.010, top +0.012
     - 0
     - 0 router markers
     - 163,220 cells over all levels
     - ``release.rst``
   * - cases for the release draw's survivors, sign-off bench, mutants and
       coverage checks alone
     - 520cfbd
     - both
     - all three checks PASS, lane 26 of 30 and 20 of 20 mutants caught, top
       29 of 30 and 16 of 20, the release run's survivors
     - not timed
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - lane scan ports from the mean arrival, lane rebuilt
     - 636b863
     - jam_lane
     - GDS, flow timing
     - +0.047 (flow's own)
     - 0
     - +0.007
     - 0
     - not run
     - 38,350 placed, 63.11% routed; scan-input hold buffers 183 to 30
     - ``lane_growth.rst``
   * - views of both modes, every arc compared; shapes inside the die
     - 12d8d1f, 7ea4514
     - both
     - views and own checks on the rebuilt layouts
     - not timed
     -
     -
     -
     -
     - 12 views pass, 4 input arcs raised in each lane SS view; 0 shapes
       outside either die
     - ``views.rst``
   * - record run, lane
     - a5d7049
     - jam_lane
     - GDS, whole sign-off with --record: SIGNOFF PASS (27 checks)
     - +0.054
     - 0
     - +0.006
     - 0
     - 0 router markers
     - 38,358 placed / 6,782 um2 of cells, die 181.0 x 61.0 um
     - ``release.rst``
   * - record run, top
     - 476427b
     - zaratite_jam
     - GDS, whole sign-off with --record: SIGNOFF PASS (29 checks)
     - +0.030
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 46,451 placed / 6,977 um2 of cells, die 187.1 x 368.3 um
     - ``release.rst``
   * - release 1.1, make signoff with --release on a clean clone
     - 476427b
     - both
     - GDS, both whole sign-off runs with --release: SIGNOFF PASS
       (27 and 29 checks), all 20 steps PASS, handed off with both modes'
       views
     - lane +0.054, top +0.030
     - 0
     - lane +0.006, top +0.011
     - 0
     - 0 router markers
     - 163,220 cells over all levels
     - ``release.rst``
   * - power, SRAM clock gates alone
     - RTL of 8f06cf2, flow of 08bc943
     - zaratite_jam
     - GDS, sign-off ``--only power``
     - not judged
     -
     -
     -
     -
     - top's part 38.3 mW (59.7 in 1.1)
     - ``power.rst``
   * - power, SRAM and register clock gates
     - ad700e9, tree of 5d5fb39
     - zaratite_jam
     - GDS, sign-off ``--only power``
     - +0.036 (flow's own)
     - 0
     - +0.012 (flow's own)
     - 0
     -
     - top's part 31.6 mW; 26,988 cells after synthesis
     - ``power.rst``
   * - power, same without delay stages behind the gates
     - ad700e9, tree of 5d5fb39 less balance_gates
     - zaratite_jam
     - GDS, sign-off ``--only power``
     - not judged
     -
     -
     -
     -
     - top's part 31.6 mW (tree 2.353 against 2.356 mW)
     - ``power.rst``
   * - record run, lane, release 1.2
     - d026934 (recorded at 307a666), again at eb1687d
     - jam_lane
     - GDS, whole sign-off with --record: SIGNOFF PASS (27 checks)
     - +0.033
     - 0
     - +0.010
     - 0
     - 0 router markers
     - 6,761 um2 of cells, 11.05 mW; the same figures in both runs
     - ``release.rst``
   * - record run, top, release 1.2 (SRAM clocks trimmed at SS only)
     - a2d69b0
     - zaratite_jam
     - GDS, whole sign-off with --record: SIGNOFF PASS (29 checks)
     - +0.032
     - 0
     - +0.009
     - 0
     - 0 router markers
     - 7,303 um2 of cells, 75.86 mW; clock figures then found three
       SRAMs 6.4 to 7.3 ps off 1.1 at FF, over the bound of 6
     - ``power.rst``
   * - SRAM clocks trimmed at SS and FF at once
     - 40d6f97
     - zaratite_jam
     - GDS, sign-off ``--only parasitics``, clock figures
     - +0.032 (flow's own)
     - 0
     - +0.013 (flow's own)
     - 0
     - not run
     - every SRAM within 4.2 ps of its 1.1 offset at SS and FF (7.3 ps at FF
       before)
     - ``power.rst``
   * - record run, top, release 1.2
     - bce950a
     - zaratite_jam
     - GDS, whole sign-off with --record: SIGNOFF PASS (29 checks)
     - +0.032
     - 0
     - +0.009
     - 0
     - 0 router markers
     - 49,248 placed / 7,304 um2 of cells, 75.87 mW, static drop 1.40%
     - ``release.rst``
   * - release 1.2, make signoff with --release on a clean clone
     - bce950a, then c41b4f0
     - both
     - GDS, both whole sign-off runs with --release: SIGNOFF PASS
       (27 and 29 checks), 27 of 28 steps PASS (mutant-cases failed on a
       wrong path, passed at c41b4f0 on the same run's table), handed off
       at c41b4f0 with both modes' views; a second whole run on a clean
       clone of c41b4f0: SIGNOFF PASS for both, all 28 steps PASS
     - lane +0.033, top +0.032
     - 0
     - lane +0.010, top +0.009
     - 0
     - 0 router markers
     - 159,254 cells over all levels, 75.87 mW
     - ``release.rst``
   * - synthesis, lane register clock gates
     - 94546e5
     - jam_lane
     - synthesis, equivalence of the synthesized netlist, bench
     - not timed
     -
     -
     -
     -
     - 32,654 / 6,165.8 um2 with scan flops (57.38%), 159 ICGs
     - ``spares.rst``
   * - power, trial layout of the gated lane (core sized from its netlist)
     - 94546e5
     - jam_lane
     - GDS, sign-off ``--only power``
     - +0.030 (flow's own)
     - 0
     - +0.022 (flow's own)
     - 0
     - not run
     - 6,739 um2 of cells, 9.48 mW (11.05 in release 1.2)
     - ``spares.rst``
   * - whole sign-off, lane with spares and the new gates
     - 1f62189
     - jam_lane
     - SIGNOFF FAIL: record (power moved), mutants open (25 of 30)
     - +0.042
     - 0
     - +0.009
     - 0
     - 0 router markers
     - 32,636 logic cells, 9.60 mW, drop 0.18%
     - ``spares.rst``
   * - whole sign-off, top with spares on the new lane
     - e7a58d8
     - zaratite_jam
     - SIGNOFF FAIL: levels (the lane's verdict), record (power moved)
     - +0.013
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 157,506 cells over all levels, 70.16 mW, drop 1.22%
     - ``spares.rst``
   * - ECO trial on the 1.3 lane, sign-off ``--only logic,layout,decks,timing``
     - 945e939
     - jam_lane
     - 21 of 21 checks PASS (PARTIAL)
     - +0.032
     - 0
     - +0.009
     - 0
     - 0
     - 0 cells changed, 30 nets rerouted
     - ``eco_trial.rst``
   * - whole sign-off with ``--record``, lane
     - 379d56e
     - jam_lane
     - SIGNOFF OPEN: mutants open (25 of 30), 26 checks PASS
     - +0.042
     - 0
     - +0.009
     - 0
     - 0 router markers
     - 9.60 mW, figures in ``signoff.csv``
     - ``spares.rst``, ``mutants.rst``
   * - whole sign-off with ``--record``, top
     - 2e831a1
     - zaratite_jam
     - SIGNOFF OPEN: levels open on the lane's verdict, 28 checks PASS
     - +0.013
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 70.16 mW, figures in ``signoff.csv``
     - ``spares.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, lane, clean clone
     - 873f279
     - jam_lane
     - SIGNOFF FAIL: mutants (25 of 30), 26 checks PASS
     - +0.042
     - 0
     - +0.009
     - 0
     - 0 router markers
     - 9.60 mW
     - ``release.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, top, clean clone
     - 873f279
     - zaratite_jam
     - SIGNOFF FAIL: levels on the lane's verdict, 28 checks PASS
     - +0.013
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 70.16 mW
     - ``release.rst``
   * - ECO trial and its sign-off, release run's clone
     - 873f279
     - jam_lane (trial)
     - 21 of 21 checks PASS (PARTIAL), clock figures 132 PASS
     - +0.032
     - 0
     - +0.009
     - 0
     - 0
     - 0 cells changed, 30 nets rerouted
     - ``eco_trial.rst``
   * - ``signoff run signoff/jam_lane.toml --only mutants,bench,coverage``
     - e376a84
     - jam_lane
     - mutants OPEN (25 of 30, 19 of 20), bench and coverage PASS, 24.2 s
       of simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, lane, clean clone
     - f6af833
     - jam_lane
     - SIGNOFF FAIL: mutants (25 of 30), 26 checks PASS
     - +0.042
     - 0
     - +0.009
     - 0
     - 0 router markers
     - 9.60 mW
     - ``release.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, top, clean clone
     - f6af833
     - zaratite_jam
     - SIGNOFF FAIL: levels on the lane's verdict, 28 checks PASS
     - +0.013
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 70.16 mW
     - ``release.rst``
   * - threshold rule of release 1.4, sign-off bench, mutants and coverage
       checks alone
     - ab42299
     - jam_lane
     - bench and coverage PASS, mutants OPEN: 25 of 30 and 19 of 20 caught,
       the survivors of 1.3
     - not timed
     -
     -
     -
     -
     -
     - ``threshold_rule.rst``
   * - ``make signoff SIGNOFF_FLAGS=--record``, lane, build folder
     - 4f0259d
     - jam_lane (shipped, metal-only change)
     - SIGNOFF OPEN: mutants (25 of 30), 26 checks PASS, frozen 6 of 6
     - +0.042
     - 0
     - +0.010
     - 0
     - 0 router markers
     - 9.60 mW, 22 spares, 44 nets rerouted
     - ``metal_change.rst``
   * - ``make signoff SIGNOFF_FLAGS=--record``, top, build folder
     - 4f0259d
     - zaratite_jam (with the shipped lane)
     - SIGNOFF OPEN: levels on the lane's verdict, 27 checks PASS
     - +0.013
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 70.16 mW
     - ``metal_change.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, lane, clean clone
     - 5688857
     - jam_lane (shipped)
     - SIGNOFF FAIL: mutants (25 of 30), 27 checks PASS
     - +0.042
     - 0
     - +0.010
     - 0
     - 0 router markers
     - 9.60 mW
     - ``release.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, top, clean clone
     - 5688857
     - zaratite_jam (with the shipped lane)
     - SIGNOFF FAIL: levels on the lane's verdict, 28 checks PASS
     - +0.013
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 70.16 mW
     - ``release.rst``
   * - ``signoff run --record``, lane, build folder, first layout
     - f66ec76 tree at 55bbe20 RTL
     - jam_lane
     - SIGNOFF FAIL: slack (hold -1.5 ps at FF, one scan input), mutants
       OPEN (25 of 30)
     - +0.034
     - 0
     - -0.002
     - 0
     - 0 router markers
     - 9.49 mW, 32,721 cells
     - ``release_1_5.rst``
   * - ``signoff run --record``, lane, after the scan input hold pad
     - 07bf763
     - jam_lane
     - SIGNOFF OPEN: mutants (25 of 30), 26 checks PASS
     - +0.034
     - 0
     - +0.006
     - 0
     - 0 router markers
     - 9.49 mW; floorplan check 58.08%, FAIL
     - ``release_1_5.rst``
   * - ``signoff run --record``, top, on that lane
     - 07bf763
     - zaratite_jam
     - SIGNOFF OPEN: levels on the lane's verdict, 28 checks PASS; core_clk
       skew over every sink 88.9 ps
     - +0.019
     - 0
     - +0.013
     - 0
     - 0 router markers
     - 69.83 mW
     - ``release_1_5.rst``
   * - ``signoff run --record``, lane, final layout
     - 77d0215
     - jam_lane
     - SIGNOFF OPEN: mutants (25 of 30), 26 checks PASS
     - +0.041
     - 0
     - +0.010
     - 0
     - 0 router markers
     - 9.52 mW, 32,631 cells; floorplan check 57.95%
     - ``release_1_5.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, lane, clean clone
     - ffbb539
     - jam_lane
     - SIGNOFF FAIL: mutants (25 of 30), 26 checks PASS
     - +0.041
     - 0
     - +0.010
     - 0
     - 0 router markers
     - 9.52 mW, 32,631 cells
     - ``release.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, top, clean clone
     - ffbb539
     - zaratite_jam
     - SIGNOFF FAIL: levels on the lane's verdict, 28 checks PASS; core_clk
       skew over every sink 94.5 ps
     - +0.014
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 69.88 mW
     - ``release.rst``
   * - top ECO stage with the scan output hold budgets and the new
       ``u_dup_buffer3`` target, whole top sign-off, build folder
     - 177771c
     - zaratite_jam
     - SIGNOFF OPEN: levels on the lane's verdict, 29 checks PASS; flat hold
       +9 ps at FF (was -9), ``u_dup_buffer3`` 2.0 ps off (was 5.6)
     - +0.014
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 69.88 mW; one hold buffer
     - ``release_1_5.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, lane, clean clone
     - eb2e93b
     - jam_lane
     - SIGNOFF FAIL: mutants (25 of 30), 26 checks PASS
     - +0.041
     - 0
     - +0.010
     - 0
     - 0 router markers
     - 9.52 mW, 32,631 cells
     - ``release.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, top, clean clone
     - eb2e93b
     - zaratite_jam
     - SIGNOFF FAIL: levels on the lane's verdict, 28 checks PASS; every own
       step PASS (31 of 33 steps)
     - +0.014
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 69.88 mW
     - ``release.rst``
   * - ``signoff run --record``, top, the handed-off layout, build folder
     - cbc833e
     - zaratite_jam
     - SIGNOFF OPEN: levels on the lane's verdict, 28 checks PASS; figures
       written to ``signoff.csv`` (the top's record was of the 07bf763
       layout)
     - +0.014
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 69.88 mW, figures in ``signoff.csv``
     - ``release.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, lane, clean clone
     - 8c78e6f
     - jam_lane
     - SIGNOFF FAIL: mutants (25 of 30), 26 checks PASS; DEF and GDS equal
       to eb2e93b's
     - +0.041
     - 0
     - +0.010
     - 0
     - 0 router markers
     - 9.52 mW, 32,631 cells
     - ``release.rst``
   * - ``make signoff SIGNOFF_FLAGS=--release``, top, clean clone
     - 8c78e6f
     - zaratite_jam
     - SIGNOFF FAIL: levels on the lane's verdict, 28 checks PASS; every own
       step PASS (31 of 33 steps); DEF and GDS equal to eb2e93b's
     - +0.014
     - 0
     - +0.011
     - 0
     - 0 router markers
     - 69.88 mW
     - ``release.rst``
