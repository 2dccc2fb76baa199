zaratite-jam interface
======================

This note gives everything that is seen at the ports of both levels and in the
register map, with the outcome wherever two requests can meet on one address or
resource. Behaviour behind the ports is in the specification.

Conventions
-----------

* Bits are numbered in the order of the line: ``rx_word[0]`` and ``tx_word[0]``
  are the first bits received and sent. A 66-bit block has its sync header in
  bits 0 and 1. A data block has bit 0 = 0 and bit 1 = 1, a control block
  bit 0 = 1 and bit 1 = 0. Payload byte ``i`` of a block is bits
  ``8i+9`` to ``8i+2``, least significant bit first on the line.
* Frame bytes are counted from the first byte of the destination address
  (byte 0). Preamble and SFD are not frame bytes. The frame length includes
  the FCS.
* Multi-byte fields in frames and in the matcher registers are big-endian, as
  on the line: the lowest byte number is the most significant byte.
* Times inside the core are in 1/16 ns and 20 bits wide (16 bits of ns and
  4 bits of fraction). They wrap every 65.536 us and are compared modulo
  2^20.
* Every reset is active low. A reset pulse lasts at least four cycles of the
  slowest clock of the mode.

Top level ``zaratite_jam``
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.000 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock, 402.83 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     -
     - recovered receive clock of lane N, 402.83 MHz, +-100 ppm
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - async
     - receive reset of lane N
   * - ``rx_word0`` .. ``rx_word3``
     - in
     - 64
     - ``rx_clkN``
     - receive SerDes word of lane N, sampled on every rising edge
   * - ``tx_word0`` .. ``tx_word3``
     - out
     - 64
     - ``tx_clk``
     - transmit SerDes word of lane N, launched on every rising edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 76
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 76
     - per chain
     - scan chain outputs

Scan chain ``16N+k`` of the top (N = 0 to 3, k = 0 to 15) is chain ``k`` of lane
N. Chains 64 to 74 are the top's ``core_clk`` chains and chain 75 its
``tx_clk`` chain. There is no management port, so every register is reached
in-band.

Lane partition ``jam_lane``
---------------------------

The lane has one parameter, ``NUM_MATCHERS``. The top never overrides it. Every
core-domain output is driven straight from a register, and every core-domain
input is registered before any logic, except SRAM read data, which is
registered in the cycle after the access.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``rx_clk``
     - in
     - 1
     -
     - recovered receive clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - the lane's receive reset pin, synchronized inside the lane
   * - ``rx_word``
     - in
     - 64
     - ``rx_clk``
     - receive word

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``tx_word``
     - out
     - 64
     - ``tx_clk``
     - transmit word, from the output register

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock
   * - ``core_rst_n_sync``
     - in
     - 1
     - ``core_clk``
     - ``core_rst_n``, synchronized in the top
   * - ``tx_rst_n_core``
     - in
     - 1
     - ``core_clk``
     - ``tx_rst_n``, synchronized into ``core_clk`` in the top
   * - ``tx_rst_n_sync``
     - in
     - 1
     - ``tx_clk``
     - ``tx_rst_n`` or ``core_rst_n``, combined and synchronized into
       ``tx_clk`` once in the top
   * - ``core_time``
     - in
     - 16
     - ``core_clk``
     - free-running count of core cycles, in ns
   * - ``rx_count_gray``
     - out
     - 6
     - ``rx_clk``
     - Gray-coded rx word count
   * - ``rx_time_ref``
     - in
     - 20
     - ``core_clk``
     - estimated pin time of the rx word whose count is ``rx_ref_count``
   * - ``rx_ref_count``
     - in
     - 6
     - ``core_clk``
     - rx word count that ``rx_time_ref`` belongs to
   * - ``rx_ref_valid``
     - in
     - 1
     - ``core_clk``
     - the rx estimate has settled. The top lowers it only in a core or
       receive reset and when the lane's count stops or steps irregularly,
       and raises it only once the estimate has settled again
   * - ``tx_slot_time``
     - in
     - 20
     - ``core_clk``
     - estimated pin time of transmit slot ``tx_slot_ref``
   * - ``tx_slot_ref``
     - in
     - 8
     - ``core_clk``
     - slot number, modulo 256, that ``tx_slot_time`` belongs to
   * - ``tx_ref_valid``
     - in
     - 1
     - ``core_clk``
     - the tx estimate has settled. The top lowers it only in a core or
       transmit reset and when the replica's count stops or steps
       irregularly, and raises it only once the estimate has settled again
   * - ``cfg_valid``
     - out
     - 1
     - ``core_clk``
     - a word of a configuration frame
   * - ``cfg_data``
     - out
     - 64
     - ``core_clk``
     - frame word k, frame bytes 8k to 8k+7, byte 8k in bits 7:0
   * - ``cfg_first``
     - out
     - 1
     - ``core_clk``
     - the word is word 0
   * - ``cfg_last``
     - out
     - 1
     - ``core_clk``
     - the word holds the last byte of the frame
   * - ``cfg_bytes``
     - out
     - 4
     - ``core_clk``
     - valid bytes in a last word, 1 to 8
   * - ``cfg_tag``
     - out
     - 5
     - ``core_clk``
     - where the lane keeps the word, returned with read data
   * - ``cfg_fcs_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse: the FCS of the last configuration frame is judged
   * - ``cfg_fcs_good``
     - out
     - 1
     - ``core_clk``
     - with ``cfg_fcs_valid``: the received FCS was good and no block error
       was seen
   * - ``cfg_rd_valid``
     - in
     - 1
     - ``core_clk``
     - read data for a read command of a configuration frame of this lane
   * - ``cfg_rd_tag``
     - in
     - 5
     - ``core_clk``
     - the ``cfg_tag`` of the command word
   * - ``cfg_rd_data``
     - in
     - 32
     - ``core_clk``
     - the data that replaces bytes 4 to 7 of the command
   * - ``reg_wr_en``
     - in
     - 1
     - ``core_clk``
     - register write
   * - ``reg_rd_en``
     - in
     - 1
     - ``core_clk``
     - register read
   * - ``reg_addr``
     - in
     - 12
     - ``core_clk``
     - register offset
   * - ``reg_wr_data``
     - in
     - 32
     - ``core_clk``
     - write data
   * - ``reg_rd_data``
     - out
     - 32
     - ``core_clk``
     - read data, two cycles after ``reg_rd_en`` at the lane's port
   * - ``dup_ce``, ``dup_we``
     - out
     - 1
     - ``core_clk``
     - duplicate buffer enable and write
   * - ``dup_addr``
     - out
     - 8
     - ``core_clk``
     - duplicate buffer address
   * - ``dup_wdata``
     - out
     - 64
     - ``core_clk``
     - duplicate buffer write data
   * - ``dup_rdata``
     - in
     - 64
     - ``core_clk``
     - duplicate buffer read data, valid in the cycle after a read
   * - ``tmpl_ce``
     - out
     - 1
     - ``core_clk``
     - template store read. Words 0 and 1 are read as ``tmpl_req`` rises,
       before ``tmpl_grant``
   * - ``tmpl_addr``
     - out
     - 8
     - ``core_clk``
     - template store address
   * - ``tmpl_rdata``
     - in
     - 64
     - ``core_clk``
     - template store read data, valid in the cycle after a read
   * - ``tmpl_req``
     - out
     - 1
     - ``core_clk``
     - level: the lane asks to hold its template store for a replace
   * - ``tmpl_grant``
     - in
     - 1
     - ``core_clk``
     - level: the store is held for the lane
   * - ``tmpl_deny``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse: the request was refused
   * - ``tmpl_length``
     - in
     - 12
     - ``core_clk``
     - template length in bytes without FCS, valid with ``tmpl_grant``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode
   * - ``scan_in``
     - in
     - 16
     - per chain
     - chains 0 and 1 are ``rx_clk``, chain 2 ``tx_clk``, chains 3 to 15 ``core_clk``
   * - ``scan_out``
     - out
     - 16
     - per chain
     - scan chain outputs

Gray-coded rx word count
~~~~~~~~~~~~~~~~~~~~~~~~

The word sampled on ``rx_word`` at rising edge n of ``rx_clk`` after the rx
domain leaves reset gets count n modulo 64. ``rx_count_gray`` changes to the
Gray code of n at that same edge, so it changes exactly one bit per ``rx_clk``
cycle. The block start that the elastic buffer tags with word index n and bit
offset b arrived at the pins at edge time of word n plus b/64 of an rx period.

Transmit slots
~~~~~~~~~~~~~~

The transmit stream is numbered from the first word on ``tx_word`` after the
tx domain leaves reset, whose bit 0 is stream bit 0. Block m occupies stream
bits 66m to 66m+65. Slot s is the half block that starts at stream bit 33s, so
a start in an even slot is at lane 0 of block s/2 and a start in an odd slot at
lane 4 of block (s-1)/2. The pin time of a slot is the launch edge of the word
that holds its first bit plus the bit's position in the word times
``tx_period``/64. The top's replica keeps the same word count as every lane,
since all of them leave reset in one ``tx_clk`` cycle.

Handshakes between a lane and the top
-------------------------------------

Configuration words
~~~~~~~~~~~~~~~~~~~

A lane sends every word of every frame whose EtherType (bytes 12 and 13) is
0x88B5, from word 0 to the word that holds the last FCS byte, one word per
cycle with ``cfg_valid`` set. The top returns one ``cfg_rd_valid`` pulse for
every read command that it carries out, and the lane writes ``cfg_rd_data``
into bytes 4 to 7 of the word with that tag before the word leaves. A command
is carried out once the next word shows that its 8 bytes lie ahead of the FCS.
Each lane's register bus takes one access a cycle. With one frame of 16 reads
of one lane on each of the four lanes at a time, the data returns within 33
core cycles of the command word, well before the word's release 70 ns after
its arrival. Such frames sent back to back on every lane at the minimum gap
offer about 64 reads every 56 core cycles, more than the bus takes, so reads
wait and some come back too late (section Counting rules). The top keeps at
most 16 reads outstanding per lane.

Register bus
~~~~~~~~~~~~

``reg_wr_en`` and ``reg_rd_en`` are never set together. A write takes effect
in the cycle after the lane registers it. A read returns the value that the
register holds in the cycle in which the lane registers ``reg_rd_en``.

Template reservation
~~~~~~~~~~~~~~~~~~~~

The reservation of each lane's template store is kept in one place, the top's
template store wrapper.

.. list-table::
   :header-rows: 1

   * - state of the store
     - ``tmpl_req`` rises
     - first word of a template frame
   * - valid, free
     - ``tmpl_grant`` rises two cycles later and stays high until
       ``tmpl_req`` falls
     - written, valid cleared
   * - valid, held by a replace
     - (already granted)
     - refused whole and counted
   * - being written
     - ``tmpl_deny`` pulses, the frame passes and is counted
     - refused whole and counted
   * - not valid
     - ``tmpl_deny`` pulses, the frame passes and is counted
     - written

The lane lowers ``tmpl_req`` after its last template read.

Configuration frame format
--------------------------

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 11
     - destination and source address, not checked
   * - 12 to 13
     - EtherType 0x88B5
   * - 14 to 17
     - key, compared with the KEY register
   * - 18
     - kind: 0x01 register access, 0x02 template
   * - 19 to 23
     - reserved, sent as zero and not checked
   * - 24 onwards
     - commands (kind 0x01) or the template (kind 0x02)
   * - last 4
     - FCS

A frame with EtherType 0x88B5 is a configuration frame whatever its key and
kind. It is never jammed, and it leaves with its read data filled in and its
FCS recomputed, unless it is dropped whole like any other frame, for a start
inside a copy or template or a decision while an estimate is not valid. Its
read data is then lost with it, while its writes commit and it counts in
CFG_ACCEPTED as if it had left. Its commands act only if the key matches and
its kind is 0x01 or 0x02.

Register access commands
~~~~~~~~~~~~~~~~~~~~~~~~

Each command is 8 bytes, starting at frame byte 24, and a frame carries at most
16 of them (bytes 24 to 151). A command whose 8 bytes are not all ahead of the
FCS is ignored, as are commands past the sixteenth.

.. list-table::
   :header-rows: 1

   * - command byte
     - field
   * - 0
     - opcode: 0x01 write, 0x02 read, anything else no operation
   * - 1 to 2
     - register address, byte 1 most significant
   * - 3
     - reserved
   * - 4 to 7
     - write data, or read data on the way out, byte 4 most significant

Reads are carried out at once, in command order, and return the value before
any write of the same frame. Writes are queued (16 a lane) and committed in
order, one a cycle, only when the frame's FCS is good. A frame with a bad FCS
commits nothing, but its reads have already returned data.

Template frames
~~~~~~~~~~~~~~~

Bytes 24 up to the FCS are the template: the whole frame to send, from its
destination address, without preamble or FCS. It goes into the template store
of the lane on which it arrives, 8 bytes to a word, starting at word 0. Its
length must be 60 to 2,044 bytes. The first template word clears the valid
bit. On a good FCS and a legal length the length and the valid bit are written
together. Otherwise the template stays not valid.

Register map
------------

Addresses are 16 bits. Bits 15 to 12 select the target (0 to 3: lane N, 4: the
top), bits 11 to 0 the register. A write to an address that holds no register
does nothing and a read returns zero. Every register is 32 bits. Counters wrap
and are cleared only by a core reset.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - CONTROL
     - RW
     - 0
     - bit 0 jam enable (0: every frame passes), bit 1 restart (write 1:
       stage 0 and every occurrence count cleared; reads 0)
   * - 0x001
     - TRUNCATE_LENGTH
     - RW
     - 64
     - bits 11:0, length of a truncated frame in bytes with its FCS. Reads
       return the value written, and values below 64 act as 64
   * - 0x002
     - STATUS
     - RO
     -
     - bit 0 block lock, bit 1 rx estimate valid, bit 2 tx estimate valid,
       bits 5:4 current stage
   * - 0x010
     - FRAMES
     - RO
     - 0
     - frame starts decoded
   * - 0x011
     - DROPPED
     - RO
     - 0
     - frames dropped by the drop action
   * - 0x012
     - TRUNCATED
     - RO
     - 0
     - frames truncated
   * - 0x013
     - DUPLICATED
     - RO
     - 0
     - copies sent
   * - 0x014
     - REPLACED
     - RO
     - 0
     - templates sent in place of a frame
   * - 0x015
     - BAD_FCS
     - RO
     - 0
     - frames whose received FCS does not match the bytes received. A block
       error alone does not count, nor does a frame closed with an error block
   * - 0x016
     - CUT
     - RO
     - 0
     - frames cut on their way in (loss of lock, rx reset, stopped receive
       clock, oversize), whatever their action
   * - 0x017
     - COPY_CANCELLED
     - RO
     - 0
     - copies not sent (capture overflow, original closed with an error
       block, a copy still being read)
   * - 0x018
     - START_DROPPED
     - RO
     - 0
     - frames dropped because their start fell inside a copy or template
   * - 0x019
     - NOT_SETTLED
     - RO
     - 0
     - frames dropped while an estimate was not valid
   * - 0x01A
     - NO_TEMPLATE
     - RO
     - 0
     - replaces that found no template and passed
   * - 0x01B
     - TRUNCATED_BAD_FCS
     - RO
     - 0
     - truncated frames whose received FCS failed later
   * - 0x01C
     - BLOCK_ERRORS
     - RO
     - 0
     - bad sync headers and bad block types while locked, inside and between
       frames, and the blocks that end a frame early (specification, section
       Output rules)
   * - 0x01D
     - LOCK_LOSSES
     - RO
     - 0
     - losses of block lock. A receive reset does not count
   * - 0x01E
     - LATE
     - RO
     - 0
     - frames dropped because their slot had passed
   * - 0x01F
     - SLOT_MOVED
     - RO
     - 0
     - passing starts moved one slot later by the gap rule
   * - 0x020
     - OVERSIZE
     - RO
     - 0
     - frames cut at 9,216 bytes
   * - 0x100 + 8m
     - MATCH_OFFSET(m)
     - RW
     - 0
     - bits 7:0, window offset in bytes, 0 to 128; a larger offset never
       hits
   * - 0x101 + 8m
     - MATCH_MASK_LO(m)
     - RW
     - 0
     - mask bits 31:0 (window bytes 4 to 7)
   * - 0x102 + 8m
     - MATCH_MASK_HI(m)
     - RW
     - 0
     - mask bits 63:32 (window bytes 0 to 3)
   * - 0x103 + 8m
     - MATCH_VALUE_LO(m)
     - RW
     - 0
     - value bits 31:0
   * - 0x104 + 8m
     - MATCH_VALUE_HI(m)
     - RW
     - 0
     - value bits 63:32
   * - 0x105 + 8m
     - MATCH_HITS(m)
     - RO
     - 0
     - frames in which the matcher hit
   * - 0x106 + 8m
     - MATCH_ENABLE(m)
     - RW
     - 0
     - bit 0 enable
   * - 0x200 + 8s
     - STAGE_AND(s)
     - RW
     - 0
     - bits ``NUM_MATCHERS`` - 1:0, AND select of matcher hits, bit m for
       matcher m
   * - 0x201 + 8s
     - STAGE_OR(s)
     - RW
     - 0
     - bits ``NUM_MATCHERS`` - 1:0, OR select of matcher hits, bit m for
       matcher m
   * - 0x202 + 8s
     - STAGE_THRESHOLD(s)
     - RW
     - 0
     - bits 15:0, occurrences that fire the stage; 0 acts as 1. A write
       clears the stage's count
   * - 0x203 + 8s
     - STAGE_ACTION(s)
     - RW
     - 0
     - bits 2:0 action (0 pass, 1 drop, 2 truncate, 3 duplicate, 4 replace,
       others pass), bits 5:4 next stage
   * - 0x204 + 8s
     - STAGE_COUNT(s)
     - RO
     - 0
     - bits 15:0, occurrences counted since the stage last fired, its
       threshold was written or the sequencer restarted

m runs from 0 to ``NUM_MATCHERS`` - 1 and s from 0 to 3. Matcher m's window
is frame bytes MATCH_OFFSET to MATCH_OFFSET + 7. Window byte 0 is compared
with bits 63:56 of the value under bits 63:56 of the mask, and window byte 7
with bits 7:0. The window hits when every masked bit is equal.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - KEY
     - RW
     - 0x5A4A414D
     - key of configuration frames
   * - 0x001
     - TIME_LO
     - RW
     - 0
     - timestamp bits 31:0. A read also latches bits 47:32 for TIME_HI. A
       write sets the timestamp to TIME_HI's staged bits and the data
   * - 0x002
     - TIME_HI
     - RW
     - 0
     - read: bits 47:32 latched by the last TIME_LO read. Write: stages
       bits 47:32
   * - 0x003
     - VERSION
     - RO
     - 0x00010000
     - design version
   * - 0x010 + N
     - TEMPLATE(N)
     - RO
     - 0
     - bits 11:0 length, bit 29 being written, bit 30 held, bit 31 valid
   * - 0x020 + N
     - CFG_ACCEPTED(N)
     - RO
     - 0
     - configuration frames of lane N whose writes were committed
   * - 0x024 + N
     - CFG_REJECTED(N)
     - RO
     - 0
     - configuration frames of lane N with a good key and a bad FCS
   * - 0x028 + N
     - TEMPLATE_REFUSED(N)
     - RO
     - 0
     - template frames of lane N refused, or with a bad FCS or length
   * - 0x030
     - DESKEW_STATUS
     - RO
     -
     - bits 3:0 rx estimate valid of each lane, bit 4 tx estimate valid

Counting rules
--------------

* FRAMES counts every start decoded, configuration frames and frames later
  dropped, cut or not settled included.
* DUPLICATED counts copies that were sent. A copy whose original is dropped
  at its start counts in neither DUPLICATED nor COPY_CANCELLED.
* A frame is cut once a byte past 9,216 arrives, so a frame of exactly 9,216
  bytes passes. A cut frame leaves with the words before the cut and an error
  block in place of the word at the cut, with no FCS. In an odd slot an output
  block holds frame bytes 8k-4 to 8k+3, so the error block in place of word k
  also takes the last four bytes of the word before it. A frame cut at 9,216
  bytes leaves with bytes 0 to 9,207 from an even slot and 0 to 9,203 from an
  odd one, where its last 12 bytes are not sent.
* CFG_ACCEPTED counts register frames whose writes were committed, also those
  with a good key and FCS that carry no write, and template frames whose
  template became valid. A configuration frame with more writes than its
  lane's write queue has room for when they arrive, the writes of earlier
  frames still waiting included, commits none of them and counts in
  CFG_REJECTED.
* A configuration frame cut on its way in commits nothing and leaves no
  template. Whether it counts in CFG_REJECTED and TEMPLATE_REFUSED is open.
* A read that finds the lane's 16 outstanding reads in use is not carried out,
  and its bytes leave unchanged. A read whose data cannot come back before its
  word leaves is lost, and its bytes leave unchanged too.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - template store read by a replace against a configuration write
     - the reads of words 0 and 1, made with the request before the grant, can
       meet the writes of a store that is being written. The next row's
       outcome applies, and the denial that follows discards the words read.
       Later reads cannot meet a write, since a held store refuses template
       frames
   * - template store port, read and write in one cycle
     - the read wins, and the write waits in the two-word hold register
   * - two lanes commit a write to one register in one cycle
     - taken in lane order, lowest first, so the highest lane's value stays
   * - a read and another lane's write to one register in one cycle
     - order free: the old or the new value
   * - a counter read while it counts
     - order free: the value before or after the increment
   * - TIME_LO write against the running count
     - the timestamp reads the written value in the next cycle and counts on
       from it. Frame release never uses the timestamp
   * - duplicate capture against its copy
     - a new capture starts only after the copy has been read out. A
       duplicate that fires while a copy is still being read passes and is
       counted in COPY_CANCELLED, unless its start is dropped
   * - a start inside a copy or a template
     - the frame is dropped whole and counted in START_DROPPED
   * - a template frame while its lane sends the template
     - refused whole and counted in TEMPLATE_REFUSED
   * - a replace while the lane's template is being written
     - the frame passes and is counted in NO_TEMPLATE
   * - CONTROL restart in the cycle of a decision
     - the decision uses the old state, then the sequencer is at stage 0
       with every count cleared
   * - STAGE_THRESHOLD write in the cycle of a decision
     - the decision uses the old threshold and count, then the written
       stage's count is cleared, and the stage change of a decision that
       fires still takes place
   * - a lane's replace request and a template frame's first word reach a
       free store in one cycle
     - the request wins and the template frame is refused
   * - a register write in the cycle after any reset ends
     - taken
