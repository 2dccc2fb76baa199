zaratite-jam specification
==========================

zaratite-jam is a four-lane 25GBASE-R inline frame jammer. It takes 64-bit
words from four receive SerDes lanes on the west edge, decodes their frames,
decides for each frame whether to pass, drop, truncate, duplicate or replace
it, and sends the result to the transmit SerDes on the east edge. Every frame
start leaves a fixed time after it arrived, and that time is the same on all
four lanes. The block is built in ASAP7 with a 1.0 GHz core clock.

Ports, registers and the configuration frame format are in the interface
note. This note gives the behaviour, the clocking, the latency and the
floorplan.

Structure
---------

The design has two levels. The lane partition ``jam_lane`` is hardened once
and placed four times as ``u_lane0`` to ``u_lane3``. The top ``zaratite_jam``
holds the eight SRAMs, the deskew controller, the timestamp counter and the
configuration decoder.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - planned cells
     - synthesized cells
   * - top
     - ``zaratite_jam``
     - 31,000 and 8 SRAMs
     - 30,894
   * - lane partition
     - ``jam_lane``
     - 33,000 each
     - 33,106

The lane's size is set by ``NUM_MATCHERS`` (4 to 12), and the top never
overrides it. The statement of work estimated about 118,000 cells (26,000 a
lane and 14,000 for the top). No matcher count in the range comes near that,
since a matcher costs about 760 cells, so the default is 4 and the planned
size is what four matchers give: about 163,000 cells over four lanes and the
top. The synthesized counts above come from ``make cells`` on commit cb2a25f,
whose RTL is the frozen RTL (``runs/synthesis_cells.csv``).

The difference from the estimate lies in storage that the estimate did not
count as logic. The lane holds its delay line (32 entries of a frame word with
its tags) and its register bank with the counters in flip-flops, 10,119 of
them. The top's configuration decoder keeps a write and a read queue of 16
commands for each lane, which with the rest of the top come to 9,133
flip-flops. The design is sized by its function and is neither padded nor cut
to meet the estimate.

Normal operation
----------------

Receive path (``rx_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rx_gearbox`` turns 64-bit words into 66-bit blocks, 32 blocks in 33 words.
  It registers the word and has one more stage. On a slip request it moves the
  block boundary one bit later.
* ``block_lock`` follows IEEE 802.3 clause 49: lock after 64 good sync headers
  in a row, and while locked lose lock and slip after 16 bad headers within
  64. While not locked every bad header slips.
* ``rx_descrambler`` is the self-synchronizing x^58 + x^39 + 1 descrambler
  over the 64 payload bits of every block. Sync headers are not scrambled.
* ``rx_elastic_buffer`` writes each locked block with the rx word count of the
  word that holds the block's first bit and that bit's position in the word
  (0 to 63). It is an 8-entry asynchronous FIFO with Gray pointers.

Core path (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane reads at most one block per core cycle and never stalls. The line
offers 0.39 blocks a cycle, so the elastic buffer stays near empty.

* ``frame_decoder`` decodes 64b/66b blocks. Type 0x78 starts a frame at
  lane 0, types 0x33 and 0x66 at lane 4. Types 0x87 to 0xFF end a frame with
  0 to 7 data bytes. Idle and ordered-set blocks carry no data. It realigns
  lane-4 starts so that word k holds frame bytes 8k to 8k+7, counts bytes and
  marks configuration frames (EtherType 0x88B5).
* It computes the arrival time of each frame start as
  ``rx_time_ref + (index - rx_ref_count) * P + offset * P / 64``, with the
  signed 6-bit difference of the counts and the nominal rx period
  P = 2.482424 ns, plus a half block for a lane-4 start. The start's target is
  the arrival time plus L.
* ``fcs_check`` computes the CRC-32 of every frame.
* ``frame_matcher`` (``NUM_MATCHERS`` of them) compares an 8-byte window at
  any byte offset from 0 to 128 with a masked 64-bit value. It hits at most
  once a frame and counts the frames in which it hit. Windows end by byte
  135, so the last word that a decision needs is word 16.
* ``trigger_sequencer`` has four stages. Each has an AND select and an OR
  select of matcher hits, a 16-bit occurrence count and threshold, an action
  and a next stage. The rule is given below.
* ``delay_line`` keeps each block, in 32 entries, until its release time,
  which is its own arrival time plus a fixed delay. Matchers and sequencer
  work while the block waits.
* ``frame_editor`` applies the decision as the start leaves the delay line.
  It captures outgoing frames into the duplicate buffer, reads copies and
  templates back, writes read data into configuration frames, and places
  every start on its transmit slot by the gap rule below.
* ``fcs_generator`` computes the outgoing CRC-32 over 64 bits a cycle, with a
  final word of 1 to 8 bytes, in a pipeline.
* ``block_encoder`` encodes 64b/66b with the start at lane 0 (even slot) or
  lane 4 (odd slot), and writes only frame blocks, not idles, into the tx
  buffer, the start block tagged with its slot.

Transmit path (``tx_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``tx_buffer`` is an asynchronous FIFO of encoded blocks with Gray pointers.
* ``tx_scheduler`` keeps the 6-bit tx word count and the block count. Between
  frames it sends idle blocks until the block whose slot holds the head
  start, then sends that frame's blocks back to back to its terminate. A start
  whose slot has passed is dropped whole and counted in LATE.
* ``tx_scrambler`` and ``tx_gearbox`` scramble the payload, turn 66-bit blocks
  into 64-bit words, and drive ``tx_word`` from a register.

Top
~~~

* ``timestamp_counter`` keeps a free-running 48-bit count of core cycles that
  software cannot write, and a 48-bit offset. The visible timestamp is their
  sum, and a TIME_LO write sets the offset. Frame release uses only the
  free-running count, whose low 16 bits go to every lane as ``core_time``, so
  setting the time never disturbs traffic.
* ``deskew_controller`` synchronizes each lane's Gray rx word count and the
  Gray tx word count of the top's own tx replica into ``core_clk``. For each
  count it tracks the pin time of every count step with a first-order loop of
  gain 1/16 (in 1/1024 ns internally), and gives it to the lanes in 1/16 ns.
  It converts tx words to slots (64 slots in 33 words) with the word's phase
  within the 33-word cycle. An estimate is valid after 64 steps following its
  reset, and not valid while its count stops.
* ``config_decoder`` parses each lane's configuration words. Reads go out at
  once and their data returns to the lane. Writes are queued, 16 a lane, and
  committed on a good FCS, one a cycle, lowest lane first in each target.
* The template store wrapper of each lane muxes the lane's reads with the
  decoder's writes (reads win, and a two-word hold register keeps waiting
  writes) and keeps the store's reservation.

Decisions
---------

Every frame gets one decision, five core cycles after its word 16 or its last
word, whichever comes first. Configuration frames and frames cut before that
point pass and leave the sequencer alone. A receive reset clears the lane's
estimate at once, so a frame that it cuts before that point finds
``rx_ref_valid`` clear, is dropped whole and counts in CUT and NOT_SETTLED. A
matcher hits only when every byte of its window lies in the frame, whose FCS
counts as frame bytes. It compares the eight bytes of a bad block as
received. With jam enable clear the action is pass, and the sequencer keeps
its state, while hit counters still count.

In the current stage, the frame meets the stage's condition when its AND
select is not zero and every selected matcher hit, or when any matcher of its
OR select hit. A frame that meets it adds one to the stage's occurrence count.
When the count reaches the threshold (0 acts as 1), the frame gets the
stage's action, the count clears and the sequencer moves to the next stage.
Any other frame passes.

A write to a stage's threshold clears that stage's count in the cycle of the
write. The stage then fires when its count, counted again from zero,
reaches the new threshold, so a threshold written below the old count does
not fire on the next frame unless it is 0 or 1. Writes to a stage's AND
select, OR select, action and next stage leave its count as it is, and so
does a write to another stage's threshold.

Output rules
------------

Every frame leaves with a recomputed FCS. A start leaves in the first transmit
slot whose pin time is at or after its target.

.. list-table::
   :header-rows: 1

   * - action
     - what leaves
   * - pass
     - the frame as received. Its FCS is inverted if the received FCS was bad
       or a block error was seen in it. An output block that holds any byte
       of a bad block leaves as an error block. When the frame leaves in the
       other half of a block than it arrived in, that can be the block that
       would hold the end of the FCS and the terminate, and the frame then
       ends with it, with neither FCS nor terminate
   * - drop
     - nothing. Idles fill the frame's time. Counted in DROPPED
   * - truncate
     - the first TRUNCATE_LENGTH - 4 bytes and an FCS over them, inverted
       only if a block error was seen in the kept bytes. A frame no longer
       than TRUNCATE_LENGTH passes. Truncated frames whose received FCS later
       fails are counted in TRUNCATED_BAD_FCS
   * - duplicate
     - the frame as for pass, then a copy of it in the first slot that clears
       its terminate and the gap. The copy carries the received bytes,
       without error characters, and its FCS is inverted when the
       original's was. A frame of over 2,048 bytes without FCS overflows the
       capture and a cut frame is never copied: both count in
       COPY_CANCELLED
   * - replace
     - the lane's template and its FCS in the frame's start slot, whatever
       the frame's length. Idles fill the frame's other slots. Without a
       valid template the frame passes and counts in NO_TEMPLATE
   * - configuration frame
     - as for pass, with read data in its read commands

A block error is a data or control block with a bad sync header or an unknown
block type. Every block error while the lane is locked counts in
BLOCK_ERRORS, between frames as well as inside them. Inside a frame it leaves
as an error block (every character /E/) and marks the frame bad. A bad start
block loses its frame, which FRAMES does not count. A frame whose terminate
block is bad is closed with an error block by the block after it, which
counts in BLOCK_ERRORS too.

A start, an idle or error block (type 0x1E) or an ordered set inside a frame
is not a block error, but it counts in BLOCK_ERRORS as well and ends the
frame. The frame is closed there with an error block, as a cut frame is, so
its rest and its FCS are not sent. It is decided on its words before that
block, counts in neither CUT nor BAD_FCS, and its copy is cancelled. A start
then opens its own frame.

A frame that is cut on its way in (loss of lock, rx reset, a stopped receive
clock, or 9,216 bytes reached) counts in CUT whatever its action, and in
OVERSIZE when it reached 9,216 bytes. What leaves of it up to the cut, as for
pass, duplicate or a truncate past the cut, is closed with an error block as
its last block, and its copy is cancelled.

Gap rule
~~~~~~~~

Character positions count the 8 characters of each block along the transmit
stream. Every start must lie at least 6 characters after the terminate of
whatever left before it (the terminate and a gap of 5). A start that breaks
this after a copy or a template is dropped whole and counted in
START_DROPPED. A start that breaks it after an ordinary frame (input gaps
shrunk by ppm drift) moves to the first slot that clears it and is counted in
SLOT_MOVED. With input gaps of 9 bytes or more neither happens (section
Latency and lane alignment derives the margin), and the latency figures below
hold for such input.

Frames whose decision finds ``rx_ref_valid`` or ``tx_ref_valid`` clear are
dropped whole and counted in NOT_SETTLED.

Resets of one domain
--------------------

Every register of a domain is reset synchronously from that domain's
synchronized reset. Only the reset synchronizers themselves use the
asynchronous pins. ``core_rst_n`` and ``tx_rst_n`` are synchronized once in
the top and reach the lanes and the top's own logic through the same number
of retiming stages, so every lane leaves reset in the same cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n``
     - resets the core logic of every lane and of the top, every register and
       counter, both ends of the elastic buffers and of the tx buffers, the tx
       domains and the rx word counts. Block lock, the rx gearbox's block
       position and the descrambler's state belong to the receive domain,
       which ``rx_rst_nN`` resets, and are kept. Frames in flight are lost.
       Output is idle until new frames arrive
   * - ``tx_rst_n``
     - resets every tx domain and the core side of every tx buffer. Frames
       queued for transmit are lost, and so is the rest of a copy or template
       being read. The tx estimate is not valid until it settles, and frames
       decided meanwhile are counted in NOT_SETTLED
   * - ``rx_rst_nN``
     - resets lane N's rx domain and the core side of its elastic buffer. A
       frame in progress is cut. Lane N's rx estimate is not valid until it
       settles, and its frames are counted in NOT_SETTLED. The other lanes
       are not touched

A copy or template cut by a transmit reset is not sent again. The first
duplicate or replace that is decided after the tx estimate has settled again
leaves whole, with its whole copy or template.

Each end of a crossing combines its own reset with the other domain's reset
synchronized into its clock. The reader stays empty until the writer's
pointer has been reset, so that no Gray pointer jumps while it is sampled. No
port accepts a transfer while the logic behind it is in reset, and the first
cycle after a reset ends is an ordinary cycle.

Latency and lane alignment
--------------------------

A frame start leaves at the first transmit slot (1.28 ns) at or after its
arrival plus L, with L = 97 ns pin to pin. The pin times are those of the
``rx_clk`` edge that samples the word holding the start, plus the start's
position in it, and of the ``tx_clk`` edge that launches the word holding the
transmitted start, plus its position.

All lanes use one transmit slot grid, because ``tx_clk`` and the synchronized
``tx_rst_n`` are common, so an error of the tx estimate is the same for every
lane. Each lane's rx estimate lies within 0.5 ns of one common offset, which
includes the flight time of its rx word count bus, so those buses must match
within 0.1 ns. Lane-to-lane mismatch is then at most the slot quantization,
the spread of two estimates and the ``tx_clk`` skew between lane output
registers, 1.28 + 1.0 + 0.1 = 2.38 ns, under 2.56 ns. The worst latency is
97 + 1.28 + 0.5 + 0.1 = 98.9 ns, under 100 ns.

The errors also change little from one start to the next, which the gap rule
needs. At every word step the loop adds the nominal period to its estimate
and 1/16 of the difference between the step's observed time and that
prediction. An observation is the core cycle in which the step is seen, so it
lies within 0.5 ns of the step's mean sampling delay, and the error, a
weighted mean of such differences, stays within 0.5 ns. It therefore moves by
at most (0.5 + 0.5)/16 = 62.5 ps in a word step, and by at most
1 - (15/16)^k ns over k steps. A period 100 ppm off the nominal adds 0.25 ps
a step, which the loop holds as a fixed lag of 15 x 0.25 ps.

A gap of 9 bytes puts a start at least 10 characters after the terminate
before it, one slot (1.28 ns) more than the gap rule needs, so the start keeps
its place while its target comes at most one slot closer to the start before
it than their arrivals are. Behind a 64-byte frame the two starts are 84
characters (26.9 ns) apart, at most 12 word steps of either estimate, over
which the bound lets the two errors change by 2 x 0.54 = 1.08 ns. Rounding
three times to 1/16 ns at each start adds up to 0.19 ns, so the bound alone
just reaches the slot, and behind longer frames it grows to the errors' whole
spread. The margin is held by the sampling pattern instead. A word step of
2.4824 ns moves the sampling phase by about half a core cycle, so successive
sampling errors largely cancel. In simulation the rx estimate stays within
about 0.12 ns of its offset (section Age of an entry at the delay line), and
the tx estimate comes from the same loop. Two starts then come at most
2 x 0.24 + 0.19 = 0.67 ns closer than their arrivals, and 1.26 ns behind a
9,216-byte frame, whose 2.96 us add 0.59 ns at 200 ppm between ``rx_clk`` and
``tx_clk``, just inside the slot.

Two lanes fed the same words on one clock, one bit (38.8 ps) apart, must send
every frame that both send at most one slot apart. Their arrivals differ by
the bit and their estimates by the bit and the spread of two estimates, so
their targets lie at most 0.04 + 1.0 ns apart, less than a slot. The order of
the two lanes is not kept. Each lane takes its own rx count step and rounds
its own estimate, so the spread can have either sign and exceed the bit, and
the lane one bit behind can leave one slot before the other as well as one
slot after it.

Latency budget
~~~~~~~~~~~~~~

The table follows a frame start through the real stages, at its worst for the
transmit side. Release is the start's own arrival time plus 70 ns, so the rx
path and the elastic buffer's wait do not enter it.

.. list-table::
   :header-rows: 1

   * - stage
     - worst
   * - delay-line release after arrival
     - 70.00 ns
   * - release rounding to the core cycle
     - 1.00 ns
   * - editor, FCS generator, encoder, tx buffer write (5 core cycles)
     - 5.00 ns
   * - tx buffer to the pin: pointer flight 0.25 ns, one tx cycle of sampling,
       two synchronizer cycles, scheduler, scrambler, gearbox and output
       register (6 tx cycles in all), and up to 62/64 of a word for the start's
       place in its word
     - 17.55 ns
   * - start moved to the other half of its block
     - 1.28 ns
   * - tx estimate error
     - 1.00 ns
   * - total, against L = 97 ns
     - 95.83 ns

The 1.17 ns left over keeps every start ahead of its slot at the scheduler.

Decision budget
~~~~~~~~~~~~~~~

The start block carries the preamble, so frame byte 0 arrives one block after
the start, and word 16 (bytes 128 to 135) is complete 17 blocks later. The
decoder holds a word until the next block shows whether the frame ends there,
so a lane-0 start is the worst case: block 18 is complete at the pins 48.6 ns
after the start. The rx path to the elastic buffer read takes 10.7 ns at most,
the decoder 2 core cycles to the frame word, the decision 5 core cycles (7 are
allowed), and an early rx estimate 0.5 ns. The decision therefore comes at
most 66.8 ns after arrival (68.8 ns with 7 cycles), ahead of the start's
release at 70 ns. A replace asks for its template at the decision and reads
its first two words ahead, so a replace decided at the deadline still leaves
on time.

Age of an entry at the delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder gives every delay line entry the pin time of its start or of its
first byte, and the line takes it with the ``now`` of its write cycle. The
difference, the entry's age, decides how the fallback time compares with real
times. An entry whose time is not valid, because the lane's reference was not
valid when its frame opened, is stored 16 ns before its write, so the line
keeps moving while the frame waits to be dropped. Such an entry must never
fall due after the start behind it.

The age is the sum of these terms, with P = 2.4824 ns and b = P/64 = 38.8 ps:

.. list-table::
   :header-rows: 1

   * - term
     - range
   * - place of the entry's time against the rx edge that samples the word
       completing the block that releases it (below)
     - -31b to 131b, -1.202 to 5.081 ns
   * - gearbox, descrambler and elastic buffer write, 3 rx cycles at +-100 ppm
     - 7.447 ns +- 0.001 ns
   * - first synchronizer stage of the write pointer
     - 0 to 1.000 ns
   * - second stage, buffer read, decoder capture and word queue, 4 core cycles
     - 4.000 ns
   * - rx estimate against the common offset, less its own sampling delay
     - -0.500 to +0.500 ns
   * - rounding to 1/16 ns, and the nominal P over up to 31 words at
       +-100 ppm
     - -0.039 to +0.039 ns
   * - total
     - 9.71 to 18.07 ns

The first term depends on the kind of entry and on the bit offset o of its
block in the word that holds the block's first bit. A block is complete with
its bit 65, which lies in the next word for o up to 62 and two words on for
o = 63, and a lane-0 data word waits for the next block to show whether the
frame ends there:

.. list-table::
   :header-rows: 1

   * - entry
     - released by
     - term
   * - lane-0 start, or bytes in a lane-0 terminate block
     - its own block
     - 2b to 65b
   * - lane-4 start, or bytes 4 to 7 of a lane-4 terminate block (time at
       half a block)
     - its own block
     - -31b to 32b
   * - lane-0 data word
     - the next block
     - 68b to 131b, 131b at o = 61
   * - lane-4 data word (time at half a block)
     - the next block
     - 35b to 98b

The other receive terms add nothing. The elastic buffer is read in every core
cycle and has no recentring, and blocks are written at most once an rx cycle
and read three core cycles after their pointer is seen, so a block never
waits behind another. The gearbox slips only while the lane is out of lock,
when no block is written, and after a slip blocks sit at odd offsets too,
which the 131b end needs. A second entry from one block (the bytes of a
terminate block behind the held word, or a start behind the word that closes
an open frame) waits one more cycle in the word queue, which keeps it under
65b + 1 ns and so inside the range.

Starts are 9.71 to 15.51 ns old, or up to 16.51 ns as the second entry of a
block. A start's hold-back margin is its time plus the 16 ns fallback age,
less the write time of the entry before it. That entry is written at least
one cycle earlier, so the margin is at least 16 - 15.51 + 1 = 1.49 ns, and
0.49 ns for a start behind a closing word. Because it is positive, an entry
with the fallback time is due before the start behind it and holds no start
back. The largest age is also under 18.56 ns, the fallback age plus one
block, which a frame's last word would need to pass the start one block
behind it. Where margin and cycle rounding put both in one cycle, the start
leaves one cycle later, which the 1.17 ns left in the latency budget covers.

In simulation the count bus has no flight and the estimate stays within
about 0.12 ns of its offset, so the range there is about 10.2 to 17.6 ns.
``make word-ages`` measures it over every run (release 1.3: 10.12 to
17.50 ns, starts 10.12 to 14.88 ns, smallest hold-back margin 3.50 ns).

Clock loss and return
~~~~~~~~~~~~~~~~~~~~~

A receive clock may stop and return while the lane is in block lock, as when
a link comes back up under traffic. The top takes the count as stopped once
no step of it has arrived for 8 core cycles, so two ``rx_clk`` edges 9 ns or
more apart are always seen as a stop and edges 8 ns or less apart never are.
The lane sees the stop when its estimate turns not valid. A frame that it is
receiving then is cut: it is closed with an error block, counted in CUT, its
copy is cancelled and counted in COPY_CANCELLED, and the rest of it is
discarded when the clock returns. The estimate turns valid again 64 word
steps after the count resumes, about 165 ns. Every frame whose start block is
decoded before then is dropped whole and counted in NOT_SETTLED, also when
the estimate turns valid inside it. The next frame leaves as usual, with the
usual latency, also at the minimum input gap of 9 bytes.

A stop too short to be seen lies far outside the clock's 402.83 MHz +-100
ppm. It is taken as a phase step of the edge spacing less one period, which
the estimate follows by 1/16 at each word step, so the lane's frames may
leave up to that step early (5.5 ns after edges 8 ns apart) and are back
within 0.1 ns of their usual time after 64 word steps.

A receive reset does not open such a window. Block lock needs 64 blocks and
the estimate 64 word steps from the same release, and in every receive reset
of the runs the estimate was valid again before the first block after lock
reached the decoder.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
     - reaches
     - insertion, skew
   * - ``core_clk``
     - on-chip PLL, west end of the band
     - 1.000 ns
     - 10 ns
     - every lane, the SRAMs, the top
     - 600 ps, 100 ps over all levels
   * - ``rx_clk0`` to ``rx_clk3``
     - SerDes CDR, west edge of its lane
     - 2.482 ns
     - 10 ns
     - lane N, and the top's synchronizer of its count
     - 350 ps, 80 ps inside the lane
   * - ``tx_clk``
     - transmit PLL, east end of the band
     - 2.482 ns
     - 10 ns
     - every lane and the top's replica
     - 600 ps, 100 ps over all levels

The rx period is 402.83 MHz plus 100 ppm, rounded down. The clocks are
asynchronous to each other, and every crossing is a Gray pointer, a toggle or
a reset through a two-stage synchronizer, bounded in the constraints by a
maximum delay with its hold check removed. The rx word count buses, whose
flights must match within 0.1 ns, are bounded at 440 ps from the lane's clock
pin rather than at the 800 ps that a Gray bus may take, since the lanes beside
the band need about 340 ps and an outer lane's bus left at 800 ps took up to
470 ps.

``core_clk`` is a fishbone. A trunk runs along the middle of the band, driven
at its middle, and ribs leave it for the four lane clock pins and for eight
columns of the band's registers, each with a north and a south rib. The SRAMs
hang on the register tree, not on a tree of their own, so that they are
clocked with the registers around them. Each lane builds its own tree, about
250 ps from its pin, so the top's budget to a lane pin is at most 300 ps and
the top's own sinks are balanced to the lane registers' mean. ``tx_clk`` has a
plain tree from its pin to the four lane pins and the top's replica. Each
``rx_clkN`` stays inside its lane. Clock nets above the leaves run on M6 and
M7 at the top and on the lane's upper layers inside it.

Floorplan
---------

The lane is placed four times in a column, lanes 0 and 1 above a band that
holds the top's logic and the eight SRAMs, lanes 2 and 3 mirrored (MX) below
it, so every lane faces the band with its south edge. Channels between lanes
are 6 um and hold no rows or cells, and 2 um separate the band from the
lanes beside it. SRAMs cannot sit in a 12 um channel, which is why the top is
a band. Each lane's two SRAMs face each other east to west across a 10 um pin
channel (R0 and MY), one pair a row, with a 2 um keep-out around each.

.. list-table::
   :header-rows: 1

   * - lane edge
     - pins
   * - west
     - ``rx_clk``, ``rx_rst_n``, ``rx_word``
   * - east
     - ``tx_word``
   * - south (toward the band)
     - everything else: clocks, synchronized resets, SRAM, configuration,
       deskew, timestamp and scan ports

Inside the lane the rx domain sits at the west end, the tx domain at the east
end, and the core logic between them. Their regions are placement guides
sized from each domain's synthesized area, not fences, since the core domain
holds most of the cells.

The lane's outline is fixed at release 1.1's: a core of 179.280 x 59.940 um
(415 M5 pitches by 222 rows) in a die of 181.008 x 61.020 um. The netlist's
cell area, with the flops counted as the scan flops they become, and the
spare cells that placement adds must together stay at or below 58% of that
core, 6,232.6 um2. The floorplan check holds this figure and reports the room
left below it. The clock trees, timing repair and port buffers are added
after placement; their cells are reported after placement and routing but not
held to 58%. The lanes stand 3.0 um from the west and east die edges. The half
micron next to each lane is kept clear, and the rest holds a column of rows
for the buffers of the top's ports, as every port that switches must have a
buffer of the top's own. The columns are kept free of other cells by
placement blockages until the port buffers go in. The two rows of SRAMs stand
6 um apart, with the clock trunk between them, and 7 um of rows lie between
each row of SRAMs and the lanes beside the band, so that the band holds its
logic and no channel between macros is wider than 12 um. The top's die is then
187.1 x 368.3 um with a band 108 um high. The outline is fixed at RTL freeze.

The top's pins follow the lanes. Each lane's receive pins stand on the west
edge and its transmit pins on the east edge, over the lane's height. Each
lane's scan ports stand in the 6 um of edge level with its pin edge, on the
side nearer the lane pin that they meet, so that no chain crosses the band.
The clocks, resets, mode pins and the top's own scan ports are on the band's
edges.

Power grid
----------

The lane's grid runs on M1 rails up to M5 straps at 5.4 um pitch, and the M5
straps are its supply pins. The top has M6 and M7 straps over everything at
10.8 um pitch and M5 straps over the SRAMs down to their M4 rails. Static drop
is shared 1.5% in the lane and 1.5% in the top, with 3 mW for each SRAM.

Buffer depths
-------------

.. list-table::
   :header-rows: 1

   * - buffer
     - depth
     - derivation
   * - elastic buffer
     - 8
     - The reader takes one block a core cycle against 0.39 offered, so it
       holds at most the blocks of one pointer round trip (2 to 3 core cycles
       plus one rx cycle), about 2. Eight covers a 1 ns rx clock too.
   * - delay line
     - 32
     - A block waits 70 ns less the 10.7 ns to its read, at most 59.3 ns or 24
       blocks at 2.56 ns, plus one for release rounding.
   * - tx buffer
     - 16
     - A block waits at most 16.8 ns between its write and the scheduler, about
       7.6 blocks. The writer sees 1.3 blocks of read-pointer lag, and ppm
       drift over a jumbo frame adds under a quarter block, so it sees at most
       10. Copies and templates are paced to leave 5 entries free and run up
       to 11 blocks ahead, which ends a copy before the next legal start is
       released.
   * - duplicate buffer
     - 256 words
     - One frame of up to 2,048 bytes without FCS.
   * - template store
     - 256 words
     - One template of up to 2,044 bytes.
   * - template hold register
     - 2 words
     - A template word arrives at most every 2.56 ns and a lane read holds the
       port for one cycle, so one word waits at most, and two cover a read in
       two cycles running.
   * - write queue
     - 16 per lane
     - One frame's 16 commands.
   * - outstanding reads
     - 16 per lane
     - One frame's 16 commands. A read returns within 33 core cycles when
       each of the four lanes reads one lane with one frame of 16 reads at a
       time.
