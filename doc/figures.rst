zaratite-jam clock, Gray-bus and latency figures
================================================

The clock and bus figures are from the layouts of release 1.2 (commit
bce950a). ``make clock-figures`` timed them flat over both levels with 5%
derates and with the netlists and extraction of the record runs of this
release (lane recorded at commit 307a666 and run again on the same layout at
commit eb1687d, top at commit bce950a). The latency figures are from the
bench of the top's record run of commit bce950a; the bench gives the same
figures on the RTL of release 1.1, frozen at aed228b, and on 1.2's.

Clocks
------

Insertion is the latest register arrival from the clock pin, and skew is the
spread of those arrivals (ps).

===================  ===================  ============  ============  =========
clock                reaches              SS            FF            limit
===================  ===================  ============  ============  =========
``core_clk``         all levels           473.3, 95.6   293.8, 66.8   600, 100
``tx_clk``           all levels           290.6, 15.3   161.9, 11.2   600, 100
``rx_clk0``          lane 0               164.6, 12.1   89.4, 9.2     350, 80
``rx_clk1``          lane 1               165.4, 12.1   89.8, 9.2     350, 80
``rx_clk2``          lane 2               165.2, 12.1   89.6, 9.2     350, 80
``rx_clk3``          lane 3               164.9, 12.1   89.6, 9.2     350, 80
===================  ===================  ============  ============  =========

Gray buses
----------

Delay runs from the launching register's clock pin to the first synchronizer
flop, and skew is the spread of the bits' arrivals with their clock (ps). The
four lanes share one layout and give equal pointer figures.

======================================  ============  ============  =========
bus                                     SS            FF            limit
======================================  ============  ============  =========
elastic buffer write pointer, a lane    146.1, 2.0    69.7, 1.1     800, 250
elastic buffer read pointer, a lane     105.0, 2.1    52.0, 1.9     800, 250
tx buffer write pointer, a lane         122.5, 25.8   58.3, 11.9    800, 250
tx buffer read pointer, a lane          144.0, 17.3   68.3, 9.3     800, 250
replica tx word count (top)             119.3, 15.5   58.0, 9.4     800, 250
``rx_count_gray``, lane 0               204.7, 11.2   106.8, 6.4    800, 250
``rx_count_gray``, lane 1               179.4, 14.8   85.2, 6.2     800, 250
``rx_count_gray``, lane 2               181.5, 16.7   86.1, 7.0     800, 250
``rx_count_gray``, lane 3               208.9, 16.1   108.4, 9.4    800, 250
rx count spread between lanes           27.4          21.5          100
======================================  ============  ============  =========

The spread compares the lanes' mean count flights from the ``rx_clkN`` pin to
the synchronizer, 352.6, 327.8, 325.9 and 353.3 ps for lanes 0 to 3 at SS
(359.9, 324.4, 326.8 and 355.0 ps in release 1.1). The top holds each count
bus to 440 ps from the lane's clock pin (420 ps before release 1.5), so that
the outer lanes' flights stay near the inner ones'.

SRAM clock pins
---------------

Each SRAM's clock pin against the mean ``core_clk`` arrival of its lane's
registers, both late, and the offset that the clock figures hold it to (ps),
in release 1.5's release run (commit 8c78e6f). Since release 1.2 each SRAM is clocked through
its own clock gate, and the layout trims each gate at SS and FF. Since release
1.5 the SRAM pins count in the ``core_clk`` skew over all levels, and sit with
the top's earliest registers; the clock figures hold each within 5 ps of its
offset at SS and 6 ps at FF.

=====================  ================  ================
SRAM                   SS (offset)       FF (offset)
=====================  ================  ================
``u_dup_buffer0``      -67.7 (-65.7)     -50.7 (-49.8)   
``u_dup_buffer1``      -43.4 (-41.3)     -33.1 (-33.3)   
``u_dup_buffer2``      -39.2 (-36.6)     -29.0 (-28.0)   
``u_dup_buffer3``      -55.5 (-57.5)     -46.6 (-49.1)   
``u_template_store0``  -65.3 (-63.0)     -47.7 (-46.6)   
``u_template_store1``  -40.5 (-40.0)     -34.4 (-35.3)   
``u_template_store2``  -41.6 (-39.1)     -30.3 (-29.4)   
``u_template_store3``  -61.0 (-60.6)     -47.4 (-48.1)   
=====================  ================  ================

Every SRAM lies within 2.6 ps of its offset at SS and 2.5 ps at FF.

Latency
-------

The figures are from run ``test=alignment`` of the bench in the top's record
run of commit bce950a (four receive phases and +-100 ppm for 17 us, 842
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
layouts of release 1.2 (commit bce950a) with the netlists and extraction of
its record runs, and from the bench figures above. The script is unchanged since commit 1b5ad30 and ran on four threads.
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
  ``rx_clkN`` pin edge at SS and 80.9 to 85.1 ps at FF. Its budget is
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
rx count flight, SS           347.5, 358.7    319.4, 334.2    319.4, 336.1    347.0, 363.2
``core_clk`` at its sync, SS  393.9, 394.3    394.0, 394.3    379.2, 379.9    387.9, 388.2
rx offset, SS                 -46.4, -35.3    -74.8, -59.8    -60.5, -43.8    -41.0, -24.8
start moved, SS               -50.1, -23.9    -78.5, -48.4    -64.2, -32.4    -44.7, -13.4
tx launch, SS                 463.1, 564.8    458.5, 692.6    464.1, 713.1    465.4, 568.2
rx count flight, FF           181.8, 188.1    160.7, 166.9    160.7, 167.7    180.5, 189.9
``core_clk`` at its sync, FF  242.0, 242.5    242.0, 242.4    237.0, 237.7    241.1, 241.4
rx offset, FF                 -60.7, -53.9    -81.3, -75.2    -77.0, -70.0    -60.7, -51.2
start moved, FF               -32.9, -17.1    -53.5, -38.4    -49.2, -33.2    -32.9, -14.4
tx launch, FF                 244.0, 291.9    239.8, 353.2    241.9, 362.0    244.6, 293.0
============================  ==============  ==============  ==============  ==============

The replica's count flies 382.1 to 397.6 ps at SS and 206.3 to 215.8 ps at
FF, and ``core_clk`` reaches its synchronizer at 391.7 to 394.0 and 242.0 to
243.7 ps, so its offset is -11.4 to 3.7 ps at SS and -36.8 to -27.8 ps at FF.
At SS the replica's synchronizer is clocked within 3 ps of those of lanes 0
and 1 and up to 15 ps after those of lanes 2 and 3. Those differences enter
the move through ``core_clk``, not through the flights. Every start leaves
earlier than in the bench, by 13 to 79 ps at SS and 14 to 54 ps at FF.

Latency at the data pins (ns):

=============  ================  ================  =======
lane           SS                FF                limit
=============  ================  ================  =======
0              97.337, 98.902    97.135, 98.636    100
1              97.282, 98.965    97.088, 98.636    100
2              97.330, 99.025    97.123, 98.673    100
3              97.357, 98.817    97.148, 98.541    100
lane match     1.661             1.502             2.56
=============  ================  ================  =======

The worst latency is 99.025 ns on lane 2 at SS. Release 1.1's layouts
(commit 476427b) gave 99.044 ns there, the 1.0 layouts (commit 74b07e7)
99.004 ns and those of commit 45549dc 99.16 ns. Without the earlier start it
would be 99.06 ns. At the ``tx_clk`` pin, as the specification counts, the
lanes run from 96.823 to 98.337 ns at SS. The bench's lane match of 1.360 ns
is taken between lanes for the frames they send together, so it grows by the
most that one lane's move can exceed another's: to 1.425 ns at the
``tx_clk`` pin and 1.661 ns at the data pins at SS, where the launch delays
of lanes 1 and 2 spread most, and to 1.399 and 1.502 ns at FF.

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
are SDFHx1 to SDFHx3 cells in the sign-off netlist of commit bce950a, and
their setup windows are taken as equal.
