zaratite-jam clock, Gray-bus and latency figures
================================================

The clock and bus figures are from the layouts of release 1.1 (commit
476427b). ``make clock-figures`` timed them flat over both levels with 5%
derates and with the netlists and extraction of the record runs of commits
a5d7049 (lane) and 476427b (top). The latency figures are from the bench of
the top's record run of commit 476427b, on the RTL frozen at aed228b.

Clocks
------

Insertion is the latest register arrival from the clock pin, and skew is the
spread of those arrivals (ps).

===================  ===================  ============  ============  =========
clock                reaches              SS            FF            limit
===================  ===================  ============  ============  =========
``core_clk``         all levels           413.7, 90.6   245.3, 66.5   600, 100
``tx_clk``           all levels           271.5, 16.1   155.4, 17.3   600, 100
``rx_clk0``          lane 0               163.0, 9.6    89.1, 10.2    350, 80
``rx_clk1``          lane 1               163.9, 9.6    89.5, 10.1    350, 80
``rx_clk2``          lane 2               163.6, 9.6    89.3, 10.1    350, 80
``rx_clk3``          lane 3               163.3, 9.6    89.3, 10.1    350, 80
===================  ===================  ============  ============  =========

Gray buses
----------

Delay runs from the launching register's clock pin to the first synchronizer
flop, and skew is the spread of the bits' arrivals with their clock (ps). The
four lanes share one layout and give equal pointer figures.

======================================  ============  ============  =========
bus                                     SS            FF            limit
======================================  ============  ============  =========
elastic buffer write pointer, a lane    163.5, 3.7    75.7, 1.3     800, 250
elastic buffer read pointer, a lane     110.9, 20.3   53.7, 9.3     800, 250
tx buffer write pointer, a lane         109.0, 22.2   53.1, 10.3    800, 250
tx buffer read pointer, a lane          159.6, 31.2   75.2, 15.0    800, 250
replica tx word count (top)             131.7, 2.9    62.7, 1.3     800, 250
``rx_count_gray``, lane 0               205.2, 6.1    107.3, 4.3    800, 250
``rx_count_gray``, lane 1               169.2, 4.2    80.5, 2.8     800, 250
``rx_count_gray``, lane 2               174.1, 7.5    82.8, 4.3     800, 250
``rx_count_gray``, lane 3               203.2, 8.4    102.8, 5.4    800, 250
rx count spread between lanes           35.4          26.1          100
======================================  ============  ============  =========

The spread compares the lanes' mean count flights from the ``rx_clkN`` pin to
the synchronizer, 359.9, 324.4, 326.8 and 355.0 ps for lanes 0 to 3 at SS. The
flights of 365.6, 321.2, 323.4 and 362.1 ps that this note gave for the 1.0
layouts did not match the output of that run. The top holds each count bus to
420 ps from the lane's clock pin, so that the outer lanes' flights stay near
the inner ones'.

Latency
-------

The figures are from run ``test=alignment`` of the bench in the top's record
run of commit 476427b (four receive phases and +-100 ppm for 17 us, 842
frames), which prints each lane's lowest and highest latency. The bench and
the RTL are those of every run since the twin-lane rule was settled, and CI on
a clean clone of commit 88e72de printed the same figures.

=============  =========  =========  =======
lane           lowest     highest    limit
=============  =========  =========  =======
0              96.924     98.361     100
1              96.902     98.321     100
2              96.930     98.344     100
3              96.936     98.262     100
lane match     1.360                 2.56
=============  =========  =========  =======

From the bench to the block's pins
----------------------------------

The bench runs the RTL with ideal clocks, and the specification takes the pin
times at the ``rx_clkN`` and ``tx_clk`` edges at the pins. ``make
pin-latency``, within ``make signoff``, times the routed levels flat at SS and
FF with the sign-off netlists and extraction, and moves the bench's lowest and
highest latency of each lane by what it finds. The figures below are from the
layouts of release 1.1 (commit 476427b) with the netlists and extraction of
the record runs of commits a5d7049 and 476427b, and from the bench figures
above. The script is unchanged since commit 1b5ad30 and ran on four threads.
The routed clocks enter in three places.

* Estimates. A tracker dates a count step by the core cycle in which the
  first flop of its synchronizer catches it. A bit that reaches that flop F
  after its clock's pin edge, where ``core_clk`` arrives A after its own pin
  edge, is therefore dated F - A late, and we call F - A its offset. The rx
  estimate reads late by its lane's offset, which moves the start's target
  and its slot later. The slot estimate reads late by the replica's offset,
  so every slot is reached that much earlier at the pins than the lane
  believes, and the start leaves earlier. A start therefore leaves later than
  in the bench by its lane's offset less the replica's.
* Receive words. ``rx_wordN`` is sampled 154.1 to 159.1 ps after the
  ``rx_clkN`` pin edge at SS and 79.9 to 83.9 ps at FF. Its budget is
  referred to that edge, and the count's flight is counted from the same
  edge, so the sampling adds nothing.
* Transmit words. A word leaves ``tx_wordN`` its launch delay after the
  ``tx_clk`` pin edge that launched it. Read at the data pins, the lowest
  latency gains the early launch and the highest the late one. The 1.10 ns
  of output delay is the chip's, and the transmit SerDes takes the word one
  ``tx_clk`` period after its launch, outside the latency as specified.

Each range runs over the bits of a bus or word, with the late arrivals of the
corner for flights and clocks (ps).

============================  ==============  ==============  ==============  ==============
term                          lane 0          lane 1          lane 2          lane 3
============================  ==============  ==============  ==============  ==============
rx count flight, SS           356.3, 362.5    323.0, 327.2    324.3, 331.8    352.3, 360.6
``core_clk`` at its sync, SS  351.2, 351.5    350.3, 350.7    331.9, 332.2    334.2, 334.6
rx offset, SS                 4.9, 11.1       -27.4, -23.5    -7.9, -0.1      18.0, 26.3
start moved, SS               -51.2, -42.0    -83.5, -76.6    -64.0, -53.2    -38.1, -26.8
tx launch, SS                 463.8, 571.0    461.1, 755.9    454.3, 752.8    456.2, 562.3
rx count flight, FF           186.9, 191.3    161.9, 164.7    162.5, 166.9    180.4, 185.7
``core_clk`` at its sync, FF  200.2, 200.5    199.2, 199.6    189.3, 190.0    190.6, 191.1
rx offset, FF                 -13.5, -9.1     -37.3, -34.9    -27.1, -22.4    -10.7, -5.2
start moved, FF               -25.1, -19.3    -48.9, -45.1    -38.7, -32.6    -22.3, -15.4
tx launch, FF                 246.1, 297.8    238.1, 380.7    237.1, 381.9    238.0, 288.3
============================  ==============  ==============  ==============  ==============

The replica's count flies 390.8 to 393.7 ps at SS and 205.0 to 206.2 ps at
FF, and ``core_clk`` reaches its synchronizer at 337.6 and 194.6 ps, so its
offset is 53.1 to 56.1 ps at SS and 10.2 to 11.6 ps at FF. At SS the
replica's synchronizer is clocked up to 14 ps before those of lanes 0 and 1
and up to 6 ps after those of lanes 2 and 3. Those differences enter the move
through ``core_clk``, not through the flights. Every start leaves earlier than
in the bench, by 27 to 84 ps at SS and 15 to 49 ps at FF.

Latency at the data pins (ns):

=============  ================  ================  =======
lane           SS                FF                limit
=============  ================  ================  =======
0              97.337, 98.890    97.145, 98.639    100
1              97.280, 99.000    97.091, 98.657    100
2              97.320, 99.044    97.128, 98.693    100
3              97.354, 98.797    97.152, 98.535    100
lane match     1.682             1.520             2.56
=============  ================  ================  =======

The worst latency is 99.044 ns on lane 2 at SS. The 1.0 layouts (commit
74b07e7) gave 99.004 ns there and those of commit 45549dc 99.16 ns. Without
the earlier start it would be 99.10 ns. At the ``tx_clk`` pin, as the
specification counts, the lanes run from 96.819 to 98.319 ns at SS. The
bench's lane match of 1.360 ns is taken between lanes for the frames they
send together, so it grows by the most that one lane's move can exceed
another's: to 1.417 ns at the ``tx_clk`` pin and 1.682 ns at the data pins at
SS, where the launch delays of lanes 1 and 2 spread most, and to 1.394 and
1.520 ns at FF.

The check fails a lane above 100 ns at the data pins, a lane match above
2.56 ns, and any missing timing table or bench log. Its failing case
(``make pin-latency-fails``) gives lane 2 a highest latency of 99.9 ns in the
bench and leaves out the bench's logs. The case carries its own timing
tables, those of the 1.0 layouts, so the lane fails alone at 100.560 ns at SS
and 100.217 ns at FF whatever the layouts, and the missing logs fail as a
missing input.

The bench's range moves with the offsets as a whole, since its four phases
and drift sweep the starts over the slot grid, but a single start can change
its slot. The offsets take late arrivals on both buses, as the clock figures
do, and no derate between them. A 5% difference on the replica's flight would
move every lane by about 20 ps at SS. The first flops of the synchronizers
are SDFHx1 and SDFHx2 cells in the sign-off netlist of commit 476427b, and
their setup windows are taken as equal.
