Metal-only change of the lane (release 1.4)
===========================================

Release 1.4 changes the trigger sequencer's rule: a write to a stage's
threshold clears that stage's count in the cycle of the write
(``runs/threshold_rule.rst`` for the function). The lane ships as a
metal-only change of release 1.3's routed lane, and the top's layout does
not change.

The base
--------

``flow/eco/base`` keeps release 1.3's text of the three modules that the
rule changed (``frame_decision``, ``lane_registers``, ``trigger_sequencer``),
and the lane's synthesis reads them in place of ``rtl/``'s. Every build
makes the base from them. In the record runs' build folder, rebuilt from
synthesis after the change, the base's final DEF came out as 1.3's
(``1ab83fa8``), and the top, built against the base's views, as 1.3's
(``327b53e3``).

The stage
---------

``make metal-change`` (``flow/metal_change.mk``, grown from the trial's
files) synthesizes the repository's RTL as the lane is and runs
``scripts/eco_patch.py`` against the base's netlist. The trial took each
stage's clear from its threshold gate's enable net, the write decode ORed
with ``~rst_n``, which ``core_rst_n_sync`` reaches. The clear table now names
the same pins with ``registered``: the patch takes the product term of the
enable's AND-OR cell that no lane input reaches, that is the decode of the
registered bus write, behind any buffers. A clear in a lane input's fan-out
is refused:

.. code-block:: text

   registers compared: 10119 on 262144 random patterns, next state changed: 64
     group 0: ... stage_count[0] to ... stage_count[15] (16), clear _10320_ & _10345_ & _10323_, enable _12607_ and _12606_, 30 load and 16 hold pins
     group 2: ... stage_count[32] to ... stage_count[47] (16), clear _10345_ & _10332_, enable _12715_ and _12716_, 29 load and 16 hold pins
   gates: 5 INV, 5 NAND2, 8 NOR2
   PASS functional patch

The decode is rebuilt two terms at a time on spare NAND2s and inverters (the
first two terms are shared by stages 0 and 1), and each stage's count muxes
get the trial's two NOR2 gates. A gate with more than 16 loads drives them
through a cluster's BUFx4. The net ``net327``, a buffered copy of one decode
term, ran on M5, so the patch reads the buffer's input instead. The changed
nets are routed again in a scratch layout where every other net is a special
net with its own shapes, on M2 to M4 (``metal_change_top_layer``) above
their pin access on M1, and spliced into the patched layout. The change record (``make metal-record``):

.. code-block:: text

   spares used: 22, centres in the lane and in each lane instance (um)
     spare_02_nand2_1 NAND2x1_ASAP7_75t_L lane 43.85 8.51; u_lane0 46.87 315.71; u_lane1 46.87 248.65; u_lane2 46.87 119.58; u_lane3 46.87 52.52; eco_clear_0_n (NAND2, 0 loads)
     ...
   lane instances: u_lane0 N, u_lane1 N, u_lane2 FS, u_lane3 FS
   nets routed again: 44 (44 nets rewired and rerouted, 0 nets moved, 0 special nets changed, 0 faults)
   masks that change: M1 V1 M2 V2 M3 V3 M4; every layer above M4 unchanged

The 22 spares lie in clusters 01, 02, 33, 35 and 37; cluster 02 keeps 4 of
its 14 cells and cluster 33 keeps 7. The record, which the hand-off carries
as the lane's change note, also states the function, the count of cells
added, removed, resized or moved (0) and the layout flow's timing before and
after in every scene, where only SS core_clk setup moves, from +33 to +32 ps. The router's own incremental route,
kept as a record, would have moved 4 more nets.

Sign-off and checks
-------------------

``signoff/jam_lane.toml`` now judges the shipped lane: ``files.synth`` is the
repository's RTL synthesized by the stage, and ``[frozen]`` keeps the base
layers, pins, pin order and outline against the base's DEF, with M5 and V4
unchanged. ``signoff/zaratite_jam.toml`` reads the shipped lane's LEF,
Liberty and sign-off report and the chip GDS with the shipped lane merged
(``build/zaratite_jam/shipped.gds``). Whole ``--record`` runs of both levels
in the build folder of the record runs (the tree of commit 4f0259d) gave:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
     - power
     - frozen
   * - jam_lane
     - OPEN, ``mutants`` alone (25 of 30 against 26, carried over from 1.3,
       since the frame decoder does not change), 26 checks passed
     - +0.042 ns, +0.0096 ns (1.3: +0.042, +0.0094)
     - 9.60 mW
     - 6 of 6 items, 0 cells added, removed, resized or moved, 44 nets
       rerouted
   * - zaratite_jam
     - OPEN, ``levels`` alone, 27 checks passed
     - +0.013 ns, +0.011 ns (as in 1.3)
     - 70.16 mW
     - none

The own checks of ``make signoff`` in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``metal-arcs``
     - 6 PASS lines, no arc gone or new. 277 of 3,792 arcs of the SS view
       moved by more than 0.05 ps and 13 by more than 1 ps, all clock to
       ``reg_rd_data`` outputs, whose read multiplexer shares the decode
       nets that the patch loads; the largest is one table entry of
       ``reg_rd_data[26]`` at +16.97 ps. No arc of ``core_rst_n_sync`` moved.
   * - ``metal-clock``
     - every register clock pin of the shipped lane within 0.43 ps of the
       base's at SS and 0.20 ps at FF, each on its own extraction
   * - ``equiv-jam_lane``
     - the shipped lane's netlist equals the repository's RTL
   * - ``flat-timing``
     - func setup +22 ps at SS, hold +10 ps at FF; shift +63 and +10 ps, as
       in 1.3
   * - ``clock-figures``
     - 133 PASS lines, core_clk 481.2 and 88.0 ps at SS, SRAMs within 3.9 ps
       of their offsets at SS and 4.7 ps at FF
   * - ``check-views``
     - 12 PASS lines on the shipped lane's views and the top's written with
       them
   * - ``check-spares``
     - 17 PASS lines, the lane's 22 used spares exempt from the tie and
       output rules
   * - ``pin-latency``
     - 99.100 ns worst, lane match 1.713 ns, as in 1.3

The record step itself failed in that run on a parsing fault of its own (the
layers line now follows the summary) and was mended in commit d9b828d. The
failing cases (``make metal-change-fails``) refuse the swapped clear table
on its 32 registers and the whole-enable table on the four clears that
``core_rst_n_sync`` reaches, fail a DEF with a clock net moved by a track and
a cell by a site, fail a view without one timing group, and fail a record
held below M3 on V3 and M4. ``make metal-clock-fails`` fails an arrival
moved by 1 ps.

Not done
--------

* The clock arrivals differ from the base's by up to 0.43 ps through
  coupling to the new wires, which the check allows (0.5 ps). No clock net
  is touched.
* The top was not changed, so no metal-only fix on its spares was made or
  needed.
