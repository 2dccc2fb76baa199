zaratite-jam clock, Gray-bus and latency figures
================================================

The clock and bus figures are from the release layouts of version 1.0,
timed flat over both levels with the sign-off extraction and 5% derates by
``make clock-figures`` within ``make signoff`` (``runs/release.rst``). The
latency figures are from the bench of the same run on the RTL frozen at
aed228b.

Clocks
------

Insertion is the latest register arrival from the clock pin, and skew is the
spread of those arrivals (ps).

===================  ===================  ============  ============  =========
clock                reaches              SS            FF            limit
===================  ===================  ============  ============  =========
``core_clk``         all levels           409.0, 74.0   242.6, 62.9   600, 100
``tx_clk``           all levels           281.3, 19.8   157.5, 16.3   600, 100
``rx_clk0``          lane 0               163.4, 10.2   89.5, 10.7    350, 80
``rx_clk1``          lane 1               164.7, 10.2   90.2, 10.7    350, 80
``rx_clk2``          lane 2               164.1, 10.2   89.8, 10.7    350, 80
``rx_clk3``          lane 3               163.9, 10.2   89.8, 10.7    350, 80
===================  ===================  ============  ============  =========

Gray buses
----------

Delay runs from the launching register's clock pin to the first synchronizer
flop, and skew is the spread of the bits' arrivals with their clock (ps). The
four lanes share one layout and give equal pointer figures.

======================================  ============  ============  =========
bus                                     SS            FF            limit
======================================  ============  ============  =========
elastic buffer write pointer, a lane    163.3, 4.3    75.5, 1.4     800, 250
elastic buffer read pointer, a lane     112.6, 22.6   54.4, 10.5    800, 250
tx buffer write pointer, a lane         123.9, 35.0   57.4, 12.6    800, 250
tx buffer read pointer, a lane          159.5, 23.7   75.2, 12.3    800, 250
replica tx word count (top)             123.2, 3.1    59.7, 1.0     800, 250
``rx_count_gray``, lane 0               215.8, 11.2   111.5, 7.2    800, 250
``rx_count_gray``, lane 1               169.2, 8.2    80.5, 3.5     800, 250
``rx_count_gray``, lane 2               172.2, 7.4    82.3, 3.1     800, 250
``rx_count_gray``, lane 3               211.0, 10.0   108.5, 5.1    800, 250
rx count spread between lanes           44.4          29.2          100
======================================  ============  ============  =========

The spread compares the lanes' mean count flights from the ``rx_clkN`` pin to
the synchronizer, 365.6, 321.2, 323.4 and 362.1 ps for lanes 0 to 3 at SS.
The top holds each count bus to 420 ps from the lane's clock pin, so that the
outer lanes' flights stay near the inner ones'.

Latency
-------

The figures are from run ``test=alignment`` of the bench in the release run
(four receive phases and +-100 ppm for 17 us, 842 frames), which prints each
lane's lowest and highest latency. The bench and the RTL are those of every
run since the twin-lane rule was settled, and CI on a clean clone of commit
88e72de printed the same figures.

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
release layouts of commit 74b07e7 and the bench figures above, timed by the
script of commit 1b5ad30 in one run of 81 s on two threads. The routed clocks
enter in three places.

* Estimates. A tracker dates a count step by the core cycle in which the
  first flop of its synchronizer catches it. A bit that reaches that flop F
  after its clock's pin edge, where ``core_clk`` arrives A after its own pin
  edge, is therefore dated F - A late, and we call F - A its offset. The rx
  estimate reads late by its lane's offset, which moves the start's target
  and its slot later. The slot estimate reads late by the replica's offset,
  so every slot is reached that much earlier at the pins than the lane
  believes, and the start leaves earlier. A start therefore leaves later than
  in the bench by its lane's offset less the replica's.
* Receive words. ``rx_wordN`` is sampled 153.8 to 158.5 ps after the
  ``rx_clkN`` pin edge at SS and 79.6 to 83.5 ps at FF. Its budget is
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
rx count flight, SS           361.7, 373.3    317.9, 326.0    320.7, 328.1    358.9, 372.1
``core_clk`` at its sync, SS  359.7, 359.9    358.6, 359.0    354.2, 355.6    340.3, 356.6
rx offset, SS                 1.9, 13.5       -40.8, -33.1    -34.8, -26.5    5.2, 31.8
start moved, SS               -69.6, -56.2    -112.3, -102.8  -106.3, -96.2   -66.3, -37.9
tx launch, SS                 467.1, 571.2    463.6, 736.2    464.5, 755.7    466.9, 571.8
rx count flight, FF           189.2, 196.8    160.5, 164.0    162.2, 165.3    188.8, 196.5
``core_clk`` at its sync, FF  204.9, 205.2    203.9, 204.3    201.8, 202.9    195.9, 204.3
rx offset, FF                 -15.8, -8.4     -43.4, -40.4    -40.8, -36.9    -14.5, 0.5
start moved, FF               -42.7, -34.7    -70.3, -66.7    -67.7, -63.2    -41.4, -25.8
tx launch, FF                 243.5, 292.3    239.4, 373.6    240.6, 380.5    243.9, 293.3
============================  ==============  ==============  ==============  ==============

The replica's count flies 411.4 to 413.3 ps at SS and 223.2 to 223.6 ps at
FF, and ``core_clk`` reaches its synchronizer at 341.7 and 196.8 ps, so its
offset is 69.7 to 71.5 ps at SS and 26.3 to 26.9 ps at FF. The replica's
synchronizer is clocked up to 18 ps before the lanes', and that much of the
move comes from ``core_clk`` rather than from the flights. Every start leaves
earlier than in the bench, by 38 to 112 ps at SS and 26 to 70 ps at FF.

Latency at the data pins (ns):

=============  ================  ================  =======
lane           SS                FF                limit
=============  ================  ================  =======
0              97.322, 98.876    97.125, 98.619    100
1              97.253, 98.954    97.071, 98.628    100
2              97.288, 99.004    97.103, 98.661    100
3              97.337, 98.796    97.139, 98.529    100
lane match     1.668             1.508             2.56
=============  ================  ================  =======

The worst latency is 99.004 ns on lane 2 at SS, where the layouts of commit
45549dc gave 99.16 ns. Without the earlier start it would be 99.10 ns. At the
``tx_clk`` pin, as the specification counts, the lanes run from 96.790 to
98.305 ns at SS. The bench's lane match of 1.360 ns is taken between lanes
for the frames they send together, so it grows by the most that one lane's
move can exceed another's: to 1.434 ns at the ``tx_clk`` pin and 1.668 ns at
the data pins at SS, where the launch delays of lanes 1 and 2 spread most, and
to 1.405 and 1.508 ns at FF.

The check fails a lane above 100 ns at the data pins, a lane match above
2.56 ns, and any missing timing table or bench log. Its failing case
(``make pin-latency-fails``) gives lane 2 a highest latency of 99.9 ns in the
bench, which fails that lane alone at 100.560 ns at SS and 100.217 ns at FF,
and leaves out the bench's logs, which fails as a missing input.

The bench's range moves with the offsets as a whole, since its four phases
and drift sweep the starts over the slot grid, but a single start can change
its slot. The offsets take late arrivals on both buses, as the clock figures
do, and no derate between them. A 5% difference on the replica's flight would
move every lane by about 20 ps at SS. The first flops of the synchronizers
are SDFHx2 and SDFHx3 cells, whose setup windows are taken as equal.
