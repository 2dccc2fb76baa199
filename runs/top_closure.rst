Top closure
===========

The second whole sign-off run of the top (``first_signoff.rst``) left four
open classes: setup inside the top on the deskew trackers' step-time sum
(-0.108 ns at SS), setup on the scan outputs (-0.226 ns), 448 ports without a
buffer of the top's own, and scan port delays written against the ideal clock
edge. They were taken in order, rebuilding the top from synthesis each time. The
lane's RTL, constraints and layout did not change, and its rebuilt layout is
the same as before.

Runs
----

Slack is the worst setup slack of core_clk in functional mode at SS, in ps,
from the layout flow's own timing (``final.slack.tsv`` and the stage
reports). Hold is the worst at FF.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - after the tree
     - after routing
     - hold
     - what failed
   * - aed228b to 8959769
     - prefix adders in the trackers and the timestamp, 100 ps more setup
       uncertainty in synthesis, port buffers, scan budgets from the mean
       clock arrival
     - -211
     - not routed
     -
     - 49 scan paths between the band's edges and lanes 0 and 3
   * - e870afd
     - each lane's scan ports at the die edge beside its pin edge
     - -32
     - not routed
     -
     - 17 lane scan inputs, whose model asks 256 ps of setup
   * - 990c921
     - scan ports get 30% of core_clk in functional mode
     - +60
     - -171
     - +12
     - a full adder in the port columns driving 15 fF
   * - f9cb53d
     - port columns blocked until the port buffers go in, band 14 um higher
     - +55
     - +26
     - +12
     - 20 um channel between the SRAM rows; tx_word shift delays
   * - 0d2fe90
     - rows beside the SRAM rows instead of between them
     -
     - +90
     - +13
     - sign-off: core_rst_n had no buffer of its own
   * - 45549dc
     - each port's buffer kept through timing repair
     -
     - +89
     - +13
     - none in the flow's timing

Step-time sum
-------------

Synthesis built each 26-bit sum of the trackers, and the 48-bit sums of the
timestamp counter, as a chain of full adders of about 0.9 ns, and its own
layout estimate still called the clock met. The tracker now adds the error
bias when an observation is taken and its prediction one stage early, so that
each stage is a sum of two words, and both sums and the timestamp's are
Sklansky prefix adders (``rtl/prefix_adder.sv``). A bounded model check of the
old and new tracker, 40 cycles from reset, found no difference at the
outputs, and fails on a copy with the period off by one. Synthesis of the top
also times core_clk with 100 ps more setup uncertainty than layout
(``constraints/zaratite_jam.synth.sdc``). Its estimate went from a 56 ps miss
to met, for 930 more cells (30,894).

Scan ports
----------

With the budgets counted from the mean clock arrival, the lanes' chains
missed instead by up to 222 ps::

    scan_in[6] (in)                 857.0
    rebuffer19710/Y (BUFx6f)       1116.3   after 11 buffers across the top
    u_lane0/scan_in[6] (jam_lane)  1119.0
    library setup time             -256.1
    slack (VIOLATED)               -222.2

The ports had been on the band's edges, so a chain crossed up to 130 um of
the top to reach lane 0 or lane 3. The floorplan now finds the lane pin that
each scan port meets and puts the port level with that lane's pin edge. That
left 17 inputs short by up to 36 ps, because the lane keeps 60% of the period
for its path from ``scan_in`` to its first flip-flop. In functional mode the
scan ports are timed only to give every chain's ends a timed path, since
``scan_en`` deselects every SI pin, so they get 30% of core_clk there. Shift
mode still gives them 40% at 100 MHz.

Port columns
------------

The first routed top with port buffers missed by 171 ps on one path, where a
full adder drove 442 ps of slew into a 15 fF wire. Repair could not buffer it
(``RSZ-9988``: the rows have no places for its cells). The adder stood in a
port column beside lane 2, 20 um from the band. Global placement had put
1,654 of the band's cells into the port columns, which the lanes' halo had
also cut to 1 um. The columns are now made after the band's rows are cut, the
taps take no halo, and placement blockages keep them empty until
``buffer_ports`` runs at the clock tree stage. The band lost those rows, so it
grew by 14 um. Placing the extra rows between the two rows of SRAMs made a
20 um channel there (the target is 12 um), so they now lie between each row of
SRAMs and its lanes.

A whole sign-off run of the layout of 0d2fe90 (commit cb2a25f) then found
``core_rst_n`` driving logic with no buffer. ``buffer_ports`` had given it one,
and timing repair removed it later, with the other buffers that it found
useless. From the clock tree stage on, each port's own buffer is now
dont_touch (671 buffers), and an input left without one gets a BUFx4.

Figures of 45549dc
------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 45549dc (documents
uncommitted) built nothing new, ran both whole sign-off runs and then the
project's own checks on the routed layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - flat timing, func setup and hold
     - +42 and +31 ps
     - +160 and +6 ps
     - 0
   * - flat timing, shift setup and hold
     - +65 and +31 ps
     - +160 and +6 ps
     - 0
   * - core_clk insertion and skew over all levels
     - 400.8 and 65.8 ps
     - 237.7 and 57.4 ps
     - 600 and 100 ps
   * - tx_clk insertion and skew
     - 305.5 and 13.7 ps
     - 174.7 and 8.8 ps
     - 600 and 100 ps
   * - rx_clkN insertion and skew in its lane
     - 162.5 and 9.3 ps at most
     - 87.8 and 7.4 ps at most
     - 350 and 80 ps
   * - Gray buses, worst delay and skew
     - 268.7 ps (lane 0's rx count) and 27.0 ps (lane 3's tx buffer write
       pointer)
     -
     - 800 and 250 ps
   * - rx count spread between lanes
     - 87.8 ps (lane 0 at 412.0 ps, lane 1 at 324.2 ps)
     - 41.4 ps
     - 100 ps
   * - SLVT share, chip
     - 4.8%
     -
     - 25%
   * - widest channel at the top
     - 11.04 um
     -
     - 12 um

The lane's routed utilization is 64.1% of its core against 58% +- 4, and
stays on its pending row, so ``make signoff`` ends with that one failing
step. Scan shift passes through all 76 chains of the top and the 16 of the
lane, the reset simulation passes on 57 control signals, and each own check
fails on its kept bad case.

Sign-off excerpts
-----------------

Lane, last lines of its whole run::

    PASS  slack        36 of 36 items passed, 286 s
    PASS  drc          3 of 3 items passed, 1192 s
    PASS  mutants      2 of 2 items passed, 1560 s
    figures: ... synth_cells=33106 die_area_um2=11045 power_mw=11.494
      setup_slack_ns=0.04478 hold_slack_ns=0.006131
    SIGNOFF PASS jam_lane: 26 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, goals, faults, record

Top, last lines of its whole run::

    PASS  electrical   13 of 13 items passed, 423 s
    PASS  slack        39 of 39 items passed, 430 s
    PASS  drc          3 of 3 items passed, 2474 s
    PASS  mutants      2 of 2 items passed, 2619 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=30882 die_area_um2=68889 power_mw=105.73
      setup_slack_ns=0.094684 hold_slack_ns=0.012522
    SIGNOFF PASS zaratite_jam: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

The DRC check leaves out the rules that stock blocks break too (12 rules in
the lane, 14 at the top), and ran the deck on 36 of the lane's 133 windows and
141 of the top's 703. The SRAMs have typical views
and no layout, so paths through them, their power and the top's drop are
estimates.
