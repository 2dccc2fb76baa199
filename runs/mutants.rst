Surviving mutants
=================

The sign-off draw leaves three mutants of the lane (9, 27 and 29) and five of
the top (23, 91, 99, 100 and 109) that no bench run catches. Until now they
were judged by reading the RTL. We applied each one alone, ran the whole bench
on it, and then looked for a case within the specification that catches it or
a proof that it changes nothing at the ports.

The mutants are those of the whole sign-off runs of commit 45549dc, whose RTL
and draw are unchanged since commit aed228b. Their rows in ``mutants.csv`` are
in the table below.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - place
     - change
   * - jam_lane
     - 9
     - ``delay_line.sv:181``
     - ``second_start`` inverted, the start flag of the entry two behind the
       head, which the editor reads as ``next_start`` in the cycle after a pop
   * - jam_lane
     - 27
     - ``frame_decoder.sv:722``
     - ``fw_valid`` stuck at 1 in ``cfg_word``, so a configuration word is sent
       on also when the decoder's queue head does not leave or is a start
   * - jam_lane
     - 29
     - ``frame_editor.sv:919``
     - ``dup_ce`` stuck at 1 out of reset, so the duplicate buffer reads its
       current address in every cycle
   * - zaratite_jam
     - 23
     - ``clock_gate.sv:9``
     - ``core_clk`` inverted at the clock gate of bytes 4 to 7 of delay line
       entry 3 in lane 2, so that part of the entry is written half a cycle
       early
   * - zaratite_jam
     - 91
     - ``frame_editor.sv:480``
     - ``head_valid`` stuck at 1 where lane 3's editor discards a word without
       its start, so an empty line with a stale last word pops an FCS result
   * - zaratite_jam
     - 99
     - ``block_lock.sv:27``
     - lane 1's ``hold_count`` resets to 2 instead of 0
   * - zaratite_jam
     - 100
     - ``frame_editor.sv:881``
     - ``tx_active`` stuck at 1 for ``reader_words`` alone in lane 1, so the
       word count of a copy or template is loaded also while the tx side is
       in reset
   * - zaratite_jam
     - 109
     - ``template_arbiter.sv:169``
     - ``hold_pop`` stuck at 0 in lane 0's hold count, so a word that waited
       in the template hold register is never counted out

Bench on each mutant
--------------------

``scripts/mutant_bench.py LEVEL N --csv mutants.csv`` checks the row against
the source edit written for that mutant, copies ``rtl/`` into
``build/mutants/LEVEL-N/``, gives the named instance alone a mutated copy of
its module (and of every module above it), builds the bench with Verilator and
runs every plusargs entry of the level, four at a time, with
``+verilator+rand+reset+1`` as the sign-off mutant runs use. It stops with an
error if the row does not match its edit, an edit matches other than once, the
build fails or a run crashes. ``none`` in place of N runs the unmutated copy.

The first pass had a fault of its own. An instance with a parameter list
(``u_delay_line``, ``u_frame_editor``) kept the original module, so mutants 9,
29, 23, 91 and 100 had not been applied. The script now stops when an instance
is not found, and those five were run again. The table holds only the valid
runs, all on the bench and RTL of commit 96c5292.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs
     - failed or hung
     - time of the 12 runs
   * - none (unmutated)
     - 12 of 12 BENCH PASS
     - 0
     - 45.6 s
   * - lane 9
     - 12 of 12 BENCH PASS
     - 0
     - 24.0 s
   * - lane 27
     - 12 of 12 BENCH PASS
     - 0
     - 28.4 s
   * - lane 29
     - 12 of 12 BENCH PASS
     - 0
     - 26.6 s
   * - top 23
     - 12 of 12 BENCH PASS
     - 0
     - 24.6 s
   * - top 91
     - 12 of 12 BENCH PASS
     - 0
     - 28.7 s
   * - top 99
     - 12 of 12 BENCH PASS
     - 0
     - 27.5 s
   * - top 100
     - 12 of 12 BENCH PASS
     - 0
     - 30.4 s
   * - top 109
     - 12 of 12 BENCH PASS
     - 0
     - 28.8 s

Times are the sum of the runs' wall times, four runs at a time on a loaded
machine. Every mutant survives every run, as the sign-off runs found.

Proofs
------

``tools/prove_mutant.sh`` compares a scope of the original RTL with the same
scope of the mutated copy, from a reset held for 4 cycles, with free
registers. Where a module alone would give its inputs more freedom than the
lane does, the scope is a wrapper in ``tb/proofs/`` that closes that freedom
and nothing else:

* ``receive_lock``: the receive gearbox and block lock, wired as in the lane.
  The lock's only inputs come from the gearbox, ``slip`` goes only to the
  gearbox, and both take the same clock and reset.
* ``delay_line_sampled``: the delay line with every input taken through a
  flip-flop of its clock, because every driver of the line in the lane changes
  only at rising edges, and the checker otherwise lets inputs change at the
  falling edge that mutant 23 brings in.
* ``duplicate_path``: the frame editor with the 256 x 64 duplicate buffer that
  the top gives it (``dup_*`` reach only that memory).

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - verdict
     - time
   * - top 99
     - ``receive_lock``
     - equivalent (exit 0)
     - 14 s
   * - top 22 (caught by ``test=twins``), the failing case
     - ``receive_lock``
     - not equivalent (exit 1)
     - 3 s
   * - unmutated frame editor against itself
     - ``frame_editor``
     - equivalent (exit 0)
     - 4 s
   * - top 100
     - ``frame_editor``
     - not equivalent (exit 1) at ``out_bytes``, 42 half-cycles from reset
     - 27 s
   * - top 100
     - ``jam_lane``
     - no answer (exit 2), no relation between the registers found
     - 1,494 s of a 1,800 s budget
   * - top 23
     - ``delay_line``
     - not equivalent (exit 1) at ``head_data[52]``, with inputs changing at
       the falling edge
     - 16 s
   * - top 23
     - ``delay_line_sampled``
     - no answer (exit 2), no relation between the registers found
     - 982 s
   * - lane 29
     - ``duplicate_path``
     - no answer (exit 2), wall budget of 600 s used up
     - 592 s

Mutant 99 is proved. The lock's hold count is 2 after a reset, but the gearbox
gives its first block three cycles after the same reset ends, so the count has
run out before any block is judged. The proof fails as it should on mutant
22, which loads the hold count after good headers in the search.

Mutant 100 changes the editor's ports. With the tx side in reset while a copy
ends, the mutant loads ``reader_words``, and the byte count that the editor
sends with the next copy's start item can come from a stage of the read pipe
that was filled before the reload. The block encoder reads byte
counts only of last words, so the lane's ports should not show it, but the
lane-level proof gave no answer. The induction below decides it.

For mutants 23 and 29 the checker found no relation between the registers of
the two designs. Both differences lie in storage that is written at another
time or read more often (entry 3 of the delay line, the duplicate buffer's
read register), which a register-to-register relation cannot follow. Both
were checked to a bound (section Bounded proofs) and then proved by the
induction below.

Induction with paired registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker and the bounded check both carry the whole state of two copies
that nothing ties together, so they gave no answer where the mutant changes
one register or one memory read. ``scripts/induct_mutant.py`` takes the same
scopes and mutated copies, flattens both designs and pairs every register
that has the same name in both. The harness asserts that each pair is equal
in every step, besides the outputs after the reset. The registers that the
mutant changes are left unpaired and get an invariant that says when they
agree instead. Every one of these is an assertion that the proof must show,
not an assumption, so a wrong invariant fails the proof. Inputs are free
apart from the reset, held low for the first 4 cycles, and ``scan_en`` at 0
where it is named. The engine is k-induction (SymbiYosys with Yices), or ABC's
``dprove``, which finds equal registers by itself and is the faster one on a
single clock with CRC logic.

``scripts/induct_survivors.sh`` applies the mutants and runs all nine proofs
below. It passes only if each proof passes and each failing case fails with
a counterexample. Run on commit 18ecc05, with the mutant lists of the release
run, 3 cores and about 8 GB of address space for each tool:

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - unpaired, and the invariant proved for them
     - verdict
     - time
   * - top 23
     - ``delay_line_sampled``, clock on both edges, 6 steps
     - bytes 4 to 7 of entry 3 and the latch of their clock gate. The bytes
       are equal after every rising edge, and the line holds 0 to 32 entries,
       at least one while the head is valid.
     - proved (basecase and induction pass)
     - 95 s
   * - top 1, the failing case
     - as top 23
     - as top 23
     - fails at step 3 on the write pointer
     - 7 s
   * - top 23, the register paired in every step
     - as top 23, 26 steps
     - only the latch
     - fails at step 10 on bytes 4 to 7 of entry 3, loaded at the falling
       edge
     - 13 s
   * - lane 29
     - ``duplicate_read``, 10 steps
     - ``dup_ce`` and the buffer's read register. A write and a read in
       flight have ``dup_ce`` set in both copies, and the read registers are
       equal when the editor takes their word.
     - proved
     - 34 s
   * - top 104, the failing case
     - as lane 29
     - as lane 29
     - fails at step 8 on ``word_count``
     - 10 s
   * - top 100
     - ``frame_editor``, 10 steps, ``out_bytes`` and ``out_last`` compared
       only on valid data words
     - ``reader_words`` and the read pipe's last flags and byte counts.
       ``reader_words`` is equal while the reader is active.
     - proved
     - 28 s
   * - top 104, the failing case
     - as top 100
     - as top 100
     - fails at step 8 on ``word_count``
     - 11 s
   * - top 100, the lane's readers
     - ``edit_encoder`` against ``edit_encoder_masked``, ``dprove``
     - the byte count and last flag in the FCS generator's two side
       registers, equal on valid data words
     - proved ("Networks are equivalent")
     - 81 s
   * - a wrong mask, the failing case
     - ``edit_encoder`` against ``edit_encoder_cleared``
     - as above
     - not equivalent, a property fails in frame 5 of ABC's first search
     - 20 s

Each proof ended as the solvers put it, for example top 23 and the encoder
check::

    engine_0.induction: ##   0:01:30  Temporal induction successful.
    summary: successful proof by k-induction.
    Latch-corr (I=  4):   Latches =  1011. Nodes =  23094. Time =    54.75 sec
    Networks are equivalent.  Time =    57.69 sec

The times are of the whole run, with the preparation. ``scripts/induct_survivors.sh``
printed every line as expected and exited 0.

Top 23 is the same mutant in both draws. The release draw's row names the
clock net ``u_config_decoder.g_parser[0].u_parser.u_write_queue.g_entry[0].u_gate.clk``,
which is only the name the netlist picked for ``core_clk``. In the draw's
``mutated.v`` the mutant's select bit 23 inverts ``core_clk`` on its way to
pin CLK of ``u_lane2.u_delay_line.g_entry[3].u_high_gate.u_icg``, while the
write queue's gate keeps ``core_clk`` as it is. ``mutant_bench.py`` applies
it there, to the delay line of lane 2. The mutant loads bytes 4 to 7 of entry
3 at the falling edge with the data that the original loads at the next
rising edge, because every input of the line changes only at rising edges.
The line reads its storage only at rising edges, and the one read that could
see the early value, the entry behind the head while a read command updates
it, takes the update's data directly. The run with the register paired in
every step shows that the register does differ for half a cycle. The proof is
functional only, and the falling-edge write would be a timing path of its
own. The wrapper also samples the reset, while the lane's reset synchronizer
asserts it at any time. That case is argued and not proved. The reset is
held low for several cycles, both designs clear entry 3 at its first edge in
that time, and the line's other registers are cleared at the rising edge.

Lane 29 is proved on ``duplicate_read``, which keeps the frame editor and
replaces the 256 x 64 buffer by its read register. That register loads the
input ``buffer_word`` in every cycle with ``dup_ce`` high, as the macro model
loads the addressed word on a read and on a write, and both copies get the
same ``buffer_word``. This keeps the question. Take any run of the two
``duplicate_path`` copies and set ``buffer_word`` in each cycle to the word
that the original's buffer holds at ``dup_addr``. While the two editors hold
equal registers, both buffers take the same writes (a write has ``dup_ce``
set in both copies, and ``dup_we``, ``dup_addr`` and ``dup_wdata`` are
compared at the wrapper's ports) and are read at the same address, so each
real read register takes the same word as the wrapper's. The proof shows
that the editors' registers never differ, so a difference at the ports of
``duplicate_path`` would show in the wrapper as well. The extra reads change
only the read register, and the editor takes its word only two cycles after
a read that it issued.

Top 100 is proved at the lane's ports in two parts. At the editor's ports the
mutant differs, as the checker found. While the reader is idle, the read
pipe's byte count and last flag follow ``reader_words``, and the start item
of the next copy carries them. The editor proof compares ``out_bytes`` and
``out_last`` only when ``out_valid`` is set with a data word in ``out_kind``,
and every other output in every cycle, so these two fields on other items
are the only difference. In the lane ``edit_bytes`` and ``edit_last`` go only
to the FCS generator, as ``in_bytes``, ``in_last`` and part of the side word,
and through it to the block encoder. ``edit_encoder`` holds those two as the
lane wires them, and ``edit_encoder_masked`` is the same with both fields
cleared on every item that is not a valid data word. The two are proved
equal with free inputs and both resets free, so the lane reads the fields
only on valid data words, and the lane's ports cannot show the mutant.

Two first tries gave no answer and were not kept. An induction of
``duplicate_path`` itself, with both 256 x 64 memories mapped to registers
and paired, passed its basecase and then ran out its 1,500 s budget in the
induction step of a run of depth 3. This is why the read port got a wrapper
of its own. The encoder check by k-induction ran out a budget of 600 s,
since the SMT solver does not see that the two copies of the CRC logic are
the same, and ``dprove`` settled it. No proof was run at the level of the
whole lane or top.

Bounded proofs
--------------

Where the checker gave no answer, ``scripts/bounded_mutant.py`` runs a bounded
model check (SymbiYosys with Yices) of the same wrapper. Both designs get the
same inputs, start from registers at 0, take the reset for 4 cycles, and every
output must agree in every later cycle. With ``--multiclock`` the clock
toggles at each solver step (two steps a cycle), so the falling edge and the
clock gate's latch that mutant 23 uses are modelled, and ``scan_en`` is held
at 0. The failing cases are caught mutants of the same modules: top 1 (the
delay line's write pointer held in reset) and top 104 (the editor's word count
never counts).

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - result
   * - top 99
     - ``receive_lock``, 10 cycles
     - pass, 7 s
   * - top 22, the failing case
     - ``receive_lock``, 16 cycles
     - fails at step 11 (one step a cycle), 3 s
   * - top 23
     - ``delay_line_sampled``, clock on both edges
     - no difference in steps 0 to 38 (19 cycles, 15 after the reset), then
       more than 5 minutes a step, stopped after 40 minutes
   * - top 1, the failing case
     - ``delay_line_sampled``, clock on both edges
     - fails at step 9, as the reset ends, 11 s
   * - lane 29
     - ``duplicate_path``
     - no difference in steps 0 to 11 (8 cycles after the reset), then stalled
       on step 12 for 30 minutes and stopped
   * - top 104, the failing case
     - ``duplicate_path``
     - fails at step 8, 113 s

Mutant 23 is proved to this bound. Entry 3 is written at the earliest 4
cycles after the reset and can be read as the entry behind the head 2 cycles
later, so the bound covers the early write and its reads several times over.
It is a bounded proof, and the entry's write and read are reached in it. The
release draw's mutant 23 is the same gate, and the induction in section
Proofs proves it without a bound.

Mutant 29 is not. A copy is read back from the duplicate buffer at the
earliest some 10 cycles after the reset, beyond the 8 cycles that the check
reached with two 256 x 64 memories in it, so the bound does not reach the
only state in which the extra reads could matter. The induction in section
Proofs decides it without a bound.

An unbounded proof by property-directed reachability (``--prove``, ABC's
``pdr``) of both wrappers ran for 31 minutes without an answer and was
stopped.

No case for the rest
--------------------

Mutants 9, 27, 91 and 109 change the ports only from states that need
receive timing outside the specification. None of this is a proof, and they
stay open:

* Mutant 9 gives a wrong flag only where the editor pops the word before a
  last entry of FCS bytes alone in the cycle right after another pop. At the
  nominal receive clock entries fall due about 2.5 cycles apart, and the
  editor stalls only at a start, for a few cycles, which drains within the
  first words of a frame. A probe in the capacity run (blocks in every cycle)
  saw it happen 12 times on lane 0 with frames of 212 bytes, but every frame
  there is dropped as not settled, so the output does not change. A check of
  the transmit stream's block structure in that run's blind window was tried,
  passed on the mutant, and was not kept.
* Mutant 27 needs a stale queue head in the decoder, which stays 0 unless the
  queue's third place was filled. That takes two blocks of two items each in
  consecutive core cycles (two starts in a row inside a frame), and blocks
  come at most every second cycle at the nominal clock. A configuration frame
  on lane 0 after its fast phase of the capacity run was tried and did not
  catch it.
* Mutant 91 pops an FCS result from an empty line only if a result waits for
  a frame none of whose entries is in the line. A frame's result arrives a
  few cycles after its last block, while its entries wait 70 ns in the line,
  so this needs a line that overflowed.
* Mutant 109 needs the hold register, which fills only when lane 0 reads its
  template store in the cycle that a template word for lane 0 is written. A
  lane reads at a replace request, which comes from a decision at least about
  7 cycles ahead of the first template word of a frame that arrives after it,
  and a held store refuses template frames. Even then three such meetings are
  needed before a template frame is refused.

No proof was run for these four. The checker takes any input sequence and
clock ratio at the ports of the lane or the top, where each of these states
can be reached, so a proof would need constraints on the receive timing that
the flow does not give it.

Cases for the 1.0 release draw
------------------------------

The release run of commit 74b07e7 leaves lane mutants 9, 11, 27 and 29 and top
mutants 23, 91, 99, 100 and 109. We looked again at lane 11, which is new in
this draw, and at lane 27 and top 100 and 109, and tried to write a case
within the specification for each. The rows of 27, 100 and 109 read as in the
table at the top. Lane 11 is:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - place
     - change
   * - jam_lane
     - 11
     - ``rx_gearbox.sv:83``
     - ``bit_location[1]`` stuck at 1 where ``block_offset`` is loaded, so a
       block whose first bit lies at a position with bit 1 clear is tagged
       two bits later

Each mutant was applied alone with ``scripts/mutant_bench.py`` (which now has
the edit for lane 11) on the bench of commit 93df14c, all 12 runs. The sweep
of transmit resets was added in commit 6ba3da8, and ``reset_tx`` of that
commit passes on top mutant 100 and on the unmutated design:

.. list-table::
   :header-rows: 1

   * - mutant
     - case
     - run
     - bench on the mutant
     - unmutated
   * - lane 11
     - none within the specification (below)
     - ``twins`` fails when lane 0 alone has the mutant
     - 11 of 12 pass, ``twins`` 27 BENCH FAIL
     - 12 of 12 pass
   * - top 109
     - template frame at the minimum gap behind a replace that finds no
       template
     - ``templates``
     - 12 of 12 pass
     - 12 of 12 pass
   * - lane 27
     - none within the specification (below)
     - none
     - 12 of 12 pass
     - 12 of 12 pass
   * - top 100
     - transmit reset while every lane reads a copy, and again while every
       lane reads a template, then duplicates and replaces after it
     - ``reset_tx``
     - 12 of 12 pass
     - 12 of 12 pass

None of the four is caught by a case within the specification. The new
cases stay in the bench, since they check behaviour that no run checked
before, and nothing failed on the unmutated design.

Lane 11
~~~~~~~

The block offset feeds only the arrival time of a block (offset times P/64),
so the mutant makes half of all starts arrive 77.6 ps late in the lane's
reckoning, and their targets move as much. Arrival times are kept in 1/16 ns
(62.5 ps). The specification fixes a start's slot only against the lane's rx
estimate, which may lie 0.5 ns from the common offset, and it lets two lanes
one bit apart round their estimates either way. A 77.6 ps shift stays inside
every allowance that follows: latency 96.4 to 100 ns, 2.38 ns of spread on
one lane, 2.56 ns between lanes, and one slot in either order between twins
one bit apart. The bench's one exact rule, that lanes with the same words on
the same clock send in the same slots, compares two lanes that both carry the
mutant in the sign-off runs, because a lane mutant is applied to the lane module and so
to all four lanes. ``scripts/mutant_bench.py`` applies it to lane 0 alone, and
then ``test=twins`` fails at start-up::

    BENCH FAIL group 42 left at 945.054 ns on lane 0 and at 943.774 ns on lane 1

so the bench does see a two-bit offset error when only one lane of a pair has
it. With the mutant in every lane no check within the specification can see
it. A sharper rule, such as a lane one bit behind never leaving before its
twin, is not in the specification, and the frozen design breaks it for 18 of
the 742 twin frames of ``test=twins``. We leave it as a weakness: the
specification's tolerance on the rx estimate is wider than the error.

Top 109
~~~~~~~

The hold register fills only when lane 0 reads its template store in a cycle
in which a word of a template frame that is being written arrives. The lane
reads its store in the first two cycles of a request (words 0 and 1 ahead)
and while a replace holds the store. A held store refuses template frames,
and the request falls at least three cycles after the last template read. A
request rises at the decision of a replace, or up to three cycles later while
the store cools down after an earlier one. The decision comes five cycles
after the frame's last word at the latest, while a template frame behind it on
the same lane needs its start and four more blocks before its first template
word. A template frame ahead of the replace has ended before the replace is
decided.

The new ``templates`` case puts a template frame at the minimum gap behind a
replace that finds no template, so that the request is denied and the template
frame is written. It is the closest approach that the specification allows.
A probe in a scratch copy of the RTL (not kept) showed the first kept template
word 12 or 13 core cycles after the second read on every lane, and no kept
word met a read in any of the 12 runs. Only a receive clock near the core
period would close that distance, and then the rx estimate is not valid, so
no replace asks for the store. The mutant stays open as unreachable.

Lane 27
~~~~~~~

The stale queue head that the mutant sends on needs the decoder queue's third
place, which fills only after two blocks in consecutive core cycles that each
give two items. A block gives two items when it is a terminate (the held word
and the last word) or a start inside an open frame (the closing word and the
start). After a terminate the next block is an idle, an ordered set or a
start outside a frame, so only two starts in a row inside a frame, with the
receive clock near the core period, reach it. A frame without its terminate
is not a stream that the specification describes. The probe above found the
third place never filled in the 12 runs, the fast phases of ``capacity``
included. No case was added.

Top 100
~~~~~~~

The specification said only that frames queued for transmit are lost at a
transmit reset. We added, in section Resets of one domain, that the rest of a
copy or template being read is lost as well and is not sent again, and that
the first duplicate or replace decided after the tx estimate has settled again
leaves whole with its whole copy or template. ``reset_tx`` now holds this: a
tx reset 150 ns before the end of the copy of a 1,000-byte duplicate on every
lane, then duplicates of 300 and 700 bytes, six tx resets in 1 ns steps
across the end of a duplicated 64-byte frame, each followed by a duplicate of
300 bytes, and a tx reset 250 ns into a 1,500-byte template on every lane,
then replaces of 64 and 300 bytes. The model takes the frame in flight and
its copy or template as optional and its counters as open. The probe showed
the copy being read (word 80 of 125) and the template being read (word 111 of
188) on every lane at the first and last reset, and the sweep meets the cycle
in which a copy is set up on lanes 0 and 1 in one step and on lanes 2 and 3
in another, which is the state that the mutant changes. A first version whose model took the copy as certain failed
on the frozen design (``lane 0: output frame 44 at 12914.7 ns: length 64,
expected 1000``), which showed that the bench sees a lost copy.

The case passes on the mutant too, with that state reached in lane 1. The
mutant loads ``reader_words`` also while the tx side is in reset, but
``reader_active`` is cleared then, and every copy or template after the reset
loads ``reader_words`` again before its first read. The stale value reaches only the byte count and last flag of a copy's
start item, which the FCS generator, the block encoder and the credit count
ignore for starts. The two-part induction in Proofs above shows exactly
this: the mutant changes nothing at the lane's ports.

Commands
--------

From the root of the worktree, with ``CSV`` the level's ``mutants.csv`` of
the sign-off run and ``LANE_RESETS`` for
``"core_rst_n_sync=0 tx_rst_n_core=0 tx_rst_n_sync=0 rx_rst_n=0"``::

    python3 scripts/mutant_bench.py zaratite_jam none
    python3 scripts/mutant_bench.py jam_lane 9 --csv CSV            # also 27, 29
    python3 scripts/mutant_bench.py zaratite_jam 23 --csv CSV       # also 91, 99, 100, 109

    python3 scripts/mutant_bench.py zaratite_jam 99 --csv CSV --apply-only \
        --out build/mutants/apply-99 --wrapper tb/proofs/receive_lock.sv
    tools/prove_mutant.sh build/proofs/zaratite_jam-99 receive_lock \
        build/mutants/apply-99/rtl clk "rst_n=0" "" tb/proofs/receive_lock.sv
    # 22 the same way; 100 with scope frame_editor, and with scope jam_lane:
    tools/prove_mutant.sh build/proofs/zaratite_jam-100-lane jam_lane \
        build/mutants/apply-100/rtl "core_clk rx_clk tx_clk" LANE_RESETS "scan_en=0 scan_mode=0"
    # 23 with --wrapper tb/proofs/delay_line_sampled.sv:
    tools/prove_mutant.sh build/proofs/zaratite_jam-23 delay_line_sampled \
        build/mutants/apply-23/rtl clk "rst_n=0" "scan_en=0" tb/proofs/delay_line_sampled.sv
    # 29 with --wrapper tb/proofs/duplicate_path.sv:
    WALL_S=600 tools/prove_mutant.sh build/proofs/jam_lane-29 duplicate_path \
        build/mutants/apply-29/rtl clk "rst_n=0" "" \
        "tb/proofs/duplicate_path.sv tb/models/fakeram_256x64.v"

    python3 scripts/bounded_mutant.py build/bounded/zaratite_jam-23 delay_line_sampled \
        build/mutants/apply-23/rtl 20 --multiclock --hold scan_en=0 \
        --extra tb/proofs/delay_line_sampled.sv            # also 1; --prove for pdr
    python3 scripts/bounded_mutant.py build/bounded/jam_lane-29 duplicate_path \
        build/mutants/apply-29/rtl 30 --extra tb/proofs/duplicate_path.sv   # also 104
    python3 scripts/bounded_mutant.py build/bounded/zaratite_jam-99 receive_lock \
        build/mutants/apply-99/rtl 10 --extra tb/proofs/receive_lock.sv     # 22 to 16

    signoff run signoff/jam_lane.toml -j 4 --only bench,mutants --out build/mut_jam_lane
    signoff run signoff/zaratite_jam.toml -j 4 --only bench,mutants --out build/mut_zaratite_jam

Figures
-------

``signoff run signoff/LEVEL.toml -j 4 --only bench,mutants`` on commit
c11c16a, whose RTL, bench and cases are those of the runs above:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants caught
     - survivors
   * - jam_lane
     - PASS, 17 of 17 items, 102 s
     - 27 of 30 (2 more proved equivalent), 20 of 20 in control logic
     - 9, 27, 29
   * - zaratite_jam
     - PASS, 20 of 20 items, 75 s
     - 29 of 30 (2 more proved equivalent), 16 of 20 in control logic (1 more
       proved equivalent)
     - 23, 91, 99, 100, 109

The mutant checks took 601 s (lane) and 927 s (top). No case was added to the
bench, so the figures are those of the whole sign-off runs of commit 45549dc.
A whole sign-off run was not made, and no proof ran beyond the budgets above.

With the cases for the release draw, ``signoff run signoff/LEVEL.toml -j 4
--only bench,mutants,coverage`` on commit 520cfbd (the bench and cases of
6ba3da8), the lane first and then the top, against the release draw (the RTL
and the draw are unchanged):

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants caught
     - survivors
     - coverage, lines and branches
   * - jam_lane
     - PASS, 17 of 17 items, 141 s, 35.7 s of simulation
     - 26 of 30 (2 more proved equivalent), 20 of 20 in control logic
     - 9, 11, 27, 29
     - PASS, 94.7% and 93.5%
   * - zaratite_jam
     - PASS, 20 of 20 items, 119 s, 34.0 s of simulation
     - 29 of 30 (2 more proved equivalent), 16 of 20 in control logic (1 more
       proved equivalent)
     - 23, 91, 99, 100, 109
     - PASS, 95.2% and 94.0%

The mutant checks took 575 s (lane) and 1,039 s (top), while two whole
sign-off runs of another worktree shared the machine. The same checks on
commit 93df14c, before the sweep of transmit resets, gave the same counts
and survivors with 32.8 s and 32.2 s of simulation. The survivors are those of
the release run, since none of the new cases catches a survivor. The 12 runs
stay within the 40 s that the bench may take, with about 4 s to spare on a
loaded machine. The gate-level runs and the rest of the sign-off were not run.

Clock gate enables
------------------

This release adds clock gates to the top. There is one in front of each
SRAM's clock pin (commit 8f06cf2) and one on each register group that holds
in most cycles (commit ad700e9). Of the top's 211 gates, 145 are new since
release 1.1. For each new gate we made two mutants, one with its enable tied
to 0 and one with it tied to 1. Where a generate loop makes several gates,
only the instance with the lowest index in every loop is mutated. For
example, one entry out of the 64 read queue entries is mutated. That gives
24 gates and 48 mutants. The second column of the table gives the number of
gates that each mutated gate stands for.

``scripts/enable_mutants.py`` finds the new gates by elaborating ``rtl/`` and
the RTL of 476427b. It copies ``rtl/`` for each mutant and ties the enable of
the chosen instance alone. The mutated module copies along the instance path
come from ``mutant_bench.py``, and inside a loop the tie is guarded by a test
on the index. The bench is then built with the gate activity probes, and the
twelve runs are made, four at a time, with ``+verilator+rand+reset+1``. The
verdicts and the activity counts come from the same build. The probes only
observe. On commit 6984cac the unmutated design passes all twelve runs both
with them (``make gate-activity``) and without them (``mutant_bench.py
zaratite_jam none``).

A tie to 0 must fail the bench. A tie to 1 passes the bench where the group
has a load condition of its own or is read only behind its valid (SRAMs,
stages). It must then fail the gate activity check on that gate alone. Where
the gate is the only load enable of its group (counters, and the parser's
word and judgment registers), a tie to 1 reloads the group in every cycle,
and the bench catches that too. The activity check failed on the mutated gate
alone for all 48 mutants. Each tie to 0 fails because the gate is closed in
load cycles, and each tie to 1 because it opens without a load.

Run on commit 2f4d744, whose RTL is that of main at ad700e9, with
``python3 scripts/enable_mutants.py``. The results are in
``build/enable_mutants/summary.tsv``.

.. list-table::
   :header-rows: 1

   * - gate
     - gates
     - tie to 0: bench runs failed
     - tie to 1: bench runs failed
   * - ``g_template[0].u_template_arbiter.g_hold[0].u_gate``
     - 8
     - 0 of 12
     - 0 of 12
   * - ``u_config_decoder.g_bus[0].u_gate``
     - 4
     - 11 of 12
     - 0 of 12
   * - ``u_config_decoder.g_count[0].u_accepted_gate``
     - 4
     - 10 of 12
     - 10 of 12
   * - ``u_config_decoder.g_count[0].u_refused_gate``
     - 4
     - 10 of 12
     - 10 of 12
   * - ``u_config_decoder.g_count[0].u_rejected_gate``
     - 4
     - 10 of 12
     - 10 of 12
   * - ``u_config_decoder.g_parser[0].u_parser.u_command_gate``
     - 4
     - 11 of 12
     - 0 of 12
   * - ``u_config_decoder.g_parser[0].u_parser.u_data_gate``
     - 4
     - 11 of 12
     - 0 of 12
   * - ``u_config_decoder.g_parser[0].u_parser.u_key_gate``
     - 4
     - 11 of 12
     - 0 of 12
   * - ``u_config_decoder.g_parser[0].u_parser.u_last_gate``
     - 4
     - 10 of 12
     - 6 of 12 (workload, actions, errors, templates, reset_tx, decision)
   * - ``u_config_decoder.g_parser[0].u_parser.u_length_gate``
     - 4
     - 6 of 12 (workload, actions, errors, templates, reset_tx, decision)
     - 0 of 12
   * - ``u_config_decoder.g_parser[0].u_parser.u_read_queue.g_entry[0].u_gate``
     - 64
     - 11 of 12
     - 0 of 12
   * - ``u_config_decoder.g_parser[0].u_parser.u_template_gate``
     - 4
     - 4 of 12 (workload, actions, templates, reset_tx)
     - 0 of 12
   * - ``u_config_decoder.g_parser[0].u_parser.u_word_gate``
     - 4
     - 11 of 12
     - 11 of 12
   * - ``u_config_decoder.g_read_data[0].u_gate``
     - 4
     - 11 of 12
     - 0 of 12
   * - ``u_config_decoder.g_return[0].g_stage[0].u_gate``
     - 16
     - 11 of 12
     - 0 of 12
   * - ``u_config_decoder.u_top_write_gate``
     - 1
     - 1 of 12 (config)
     - 0 of 12
   * - ``u_dup_buffer0.u_clock_gate``
     - 1
     - 4 of 12 (workload, actions, errors, reset_tx)
     - 0 of 12
   * - ``u_dup_buffer1.u_clock_gate``
     - 1
     - 4 of 12 (workload, actions, errors, reset_tx)
     - 0 of 12
   * - ``u_dup_buffer2.u_clock_gate``
     - 1
     - 4 of 12 (workload, actions, errors, reset_tx)
     - 0 of 12
   * - ``u_dup_buffer3.u_clock_gate``
     - 1
     - 5 of 12 (workload, actions, errors, reset_tx, decision)
     - 0 of 12
   * - ``u_template_store0.u_clock_gate``
     - 1
     - 4 of 12 (workload, actions, templates, reset_tx)
     - 0 of 12
   * - ``u_template_store1.u_clock_gate``
     - 1
     - 4 of 12 (workload, actions, templates, reset_tx)
     - 0 of 12
   * - ``u_template_store2.u_clock_gate``
     - 1
     - 6 of 12 (workload, actions, errors, templates, reset_tx, decision)
     - 0 of 12
   * - ``u_template_store3.u_clock_gate``
     - 1
     - 5 of 12 (workload, actions, errors, templates, reset_tx)
     - 0 of 12

Every tie to 0 fails the bench except the one on the template hold register.
Every tie to 1 passes the bench except those on the three frame counters and
on the parser's word and judgment registers (``u_word_gate``,
``u_last_gate``). Those gates are the only load enable of their group, so
those mutants change function as well as power. The read queue entries and the
parser's command and key registers have no load condition of their own
either. They still pass the bench when tied to 1, because in these runs the
extra loads take inputs that have not changed since the real load
(``pending_address``, ``pending_tag`` and ``word_data`` hold between words),
or they come after the entry has been read.

The tie to 0 on ``g_hold[0]`` of lane 0's template arbiter survives the bench.
It needs the same state as top mutant 109 (section Top 109): a template word
for lane 0 that reaches the arbiter in a cycle in which lane 0 reads its
template store. The activity check shows that no run reaches that state.
Every hold entry of every lane opens only in the reset cycles (63 in
``test=workload``, 149 in ``test=reset_core``), and its group loads nowhere
else. The analysis of mutant 109 found the state unreachable within the
specification, so no new case was written. The mutant stays open as 109
does. Because the hold register never loads outside a reset in any run,
neither the bench nor the activity check tests its gate beyond the reset.

Gate activity
~~~~~~~~~~~~~

``make gate-activity`` on commit 6984cac (the RTL of ad700e9) passed for all
211 gates over the twelve runs. No gate opened in a cycle without a load, and
none was closed in a load cycle. In ``test=workload`` (15,676 core cycles),
the gates by kind were open for these totals:

.. list-table::
   :header-rows: 1

   * - kind
     - gates
     - open cycles, summed
     - share of cycles open
   * - SRAM
     - 8
     - 758
     - 0.60%
   * - queue
     - 136
     - 9,069
     - 0.43%
   * - counter
     - 12
     - 806
     - 0.43%
   * - stage
     - 37
     - 4,291
     - 0.74%
   * - register
     - 18
     - 2,446
     - 0.87%

The SRAM gates are open in 0.11% (``u_dup_buffer1``) to 1.64%
(``u_dup_buffer3``) of the cycles. ``make gate-activity-fails`` fails on
``u_dup_buffer2``'s gate alone, in all twelve runs, while the bench passes.

Not run: mutants of the gates with higher loop indices, mutants of the gates
that release 1.1 already had (the write queue entries, the key and the
timestamp offset), and the check in shift mode, where the probes count rises
without judging them. The lanes' own gates are outside the check. The lane's
RTL is unchanged.

Cases for the clock-gated draw
------------------------------

The sign-off draw of the top on commit d026934 leaves, among others, two
mutants of the configuration decoder that all twelve runs pass:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 31
     - ``config_read_queue.sv:30``
     - enable of the gate of entry 14 in lane 1's read queue inverted, so the
       entry loads in every cycle except the one that pushes into it
   * - 17
     - ``config_parser.sv:216``
     - ``~write_blocked`` stuck at 1 in lane 3's ``write_push``, so a write
       is pushed while the queue is full, a judgment is pending or the frame
       has overflowed

Mutant 31 holds the right read only in the cycle after the push, because the
entry took the parser's pending command one cycle before it. From the next
command on it holds another read's address and tag. No run sends 15 reads on
lane 1 with a read still waiting two cycles after its push. A lane alone
never waits, since the bus takes one read a cycle and words come at 0.39 a
cycle. In ``read_queue_wrap`` all four lanes read lane 2 at line rate, two
frames of 16 reads each, so reads wait behind the other lanes' reads. Lane 1
has read nothing since reset, and its 15th and 31st reads land in entry 14.
On the mutant both leave their command unchanged (``0xDEADBEEF``).

Mutant 17 is seen only when a pushed write overwrites a committed one. With
a full queue the push goes into the head entry. A judgment pending behind the
next frame's writes cannot be reached, since the FCS result follows the last
word by a few cycles. A frame has at most 16 commands, so the queue is full
only while the previous frame's writes wait. In ``write_overflow`` lanes 0 to
2 each commit 16 writes to lane 1, at addresses without a register, and
lane 3 commits 16 writes to lane 1 about 10 ns after them. Writes to one lane
go one a cycle, lowest lane first, so lane 3's queue stays full for the 48
writes ahead of it. Its next frame has 16 writes to the same registers, and
the first of them is confirmed 19 ns before the earliest the queue can have
drained (the builder requires 10 ns). That frame overflows, commits nothing
and counts in CFG_REJECTED(3). The model keeps no write queue, so the builder
marks the frame and the model counts it as rejected. A read-back from lane 0
then expects the first frame's values. On the mutant the second frame's
writes replace those of the first in the queue, and 16 registers of lane 1
read back the second frame's values.

Each mutant was applied with ``scripts/mutant_bench.py``, which has both
edits (for 31 on generate index 14 of parser 1 alone, for 17 on parser 3
alone). The runs use ``+verilator+rand+reset+1`` and seed 1:

.. list-table::
   :header-rows: 1

   * - mutant
     - case
     - result
     - commit
   * - 31
     - ``read_queue_wrap``
     - fails, 2 BENCH FAIL (``read of 211a returned deadbeef``); the twelve
       runs and ``write_overflow`` pass
     - 85845f7
   * - 17
     - ``write_overflow``
     - fails, 17 BENCH FAIL (``read of 1001 returned 000007c9``); the twelve
       runs and ``read_queue_wrap`` pass
     - 85845f7
   * - none
     - both
     - pass, on the RTL of the branch (that of d026934) and on the RTL of
       release 1.1 (``--commit 476427b``)
     - 85845f7

``make mutant-cases`` runs both cases on the RTL and each mutant on its own
case. On commit fd49b32 it printed four PASS lines in 138 s, three builds
included. The check shows both outcomes, so there is no
``mutant-cases-fails``. With the cases swapped it printed two FAIL lines
(``mutant 31 write_overflow: pass, not caught``) and exited 1. A row moved
to entry 13 in the table, and a missing table, each gave a FAIL. Seeds 2 and
7 gave the same verdicts on all six pairs of build and run. Each new run
takes under 1 s of simulation.

Commands, from the root of the worktree, with ``CSV`` the top's
``mutants.csv`` of the draw::

    python3 tests/cases/generate.py --check
    python3 scripts/mutant_bench.py zaratite_jam 31 --csv CSV --test read_queue_wrap --test write_overflow
    python3 scripts/mutant_bench.py zaratite_jam none --commit 476427b --test read_queue_wrap \
        --test write_overflow
    make mutant-cases TOP_MUTANTS=CSV

Not run: the cases in the sign-off command's own bench and mutant checks
(they are not in ``design.json``), the rest of the draw's survivors, and a
whole sign-off run.

Lane clock gates (release 1.3)
------------------------------

Release 1.3 gates the lane's holding register groups (commit 94546e5, 29
gates a lane, 116 over the four lanes). We merged that commit into this
branch (commit 9d4053e) and ran the lane's mutant check on it::

    signoff run signoff/jam_lane.toml -j 4 --only mutants --out build/signoff_mutants

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.2 (c41b4f0)
     - release 1.3 RTL (9d4053e)
     - bar
   * - all
     - 26 of 30, survivors 9, 11, 27, 29
     - 25 of 30 (3 proved equivalent, 1 set aside), survivors 9, 11, 26,
       28, 31
     - 26 of 30, failed
   * - control
     - 20 of 20
     - 19 of 20, survivor 96
     - 14 of 20, passed

The check took 648 s. The draw moved with the new text: survivors 28 and 31
are 1.2's 27 and 29 on lines that moved (``fw_valid`` stuck at 1 in
``cfg_word``, ``dup_ce`` stuck at 1 out of reset), and 9 and 11 are as
before. Two are new:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 26
     - ``frame_decoder.sv:577``
     - ``~rst_n`` inverted in the enable of the frame start gate, which then
       opens in every cycle out of reset and stays shut in reset unless a
       frame starts
   * - 96 (control)
     - ``lane_registers.sv:282``
     - bit 24 of an event counter stuck at 0

Mutant 26 reloads ``start_time`` and ``frame_time_valid`` in every cycle, and
a core reset leaves them. By reading the RTL, they reach the ports only
through the times of a frame's words. ``frame_time_valid`` gates each
non-start word's time valid, and a word without one is stored in the delay
line with a time 16 ns before its write, so it becomes due earlier and still
waits behind the word ahead of it. ``start_time`` gives the time of a
closing word only where no data is held. No run shows either, and no
stimulus within the specification was found that does. The tie to 0 of the
same gate (below) passes all twelve runs too. That the two cannot change the
lane's ports was argued, not proved.

The new case is the reset read-back check (``make reset-readback``, bench
README, section Reset read-back). It requires every register behind a new
lane gate to hold its reset value in each cycle of its reset, which the
specification asks of every register of a domain. ``make
reset-readback-mutant`` applies mutant 26 in lane 0 with
``scripts/mutant_bench.py`` (its edit is written from the row of this draw):

.. list-table::
   :header-rows: 1

   * - mutant
     - reset runs and ``reset_readback``
     - reset values
   * - 26
     - all four pass
     - FAIL on lane 0's ``start_time`` and ``frame_time_valid`` alone, in
       every reset cycle of every run (149 in ``reset_core``)
   * - start gate tied to 0
     - all four pass
     - the same two registers alone

The target passed (exit 0) on commit af6d201, with this draw's table. The
sign-off draw runs the locked run list, so 26 stays a survivor there, and the
lane's mutant check fails its bar at 25 of 30 on the RTL of 94546e5. That is
open: neither the draw nor the bench may change to remove it.

Mutant 96 needs 2^24 counts of one event before the bit is loaded, about
0.4 s of minimum-size frames at line rate, so no run can reach it. It is
within the control bar, and no case was written.

Enable mutants of the lane's gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/enable_mutants.py`` now takes the gates new since release 1.2
(commit c41b4f0) by default and mutates lane 0 for the four lanes, so the
116 new gates give 10 representatives and 20 mutants. Run on commit 76a02d3
with ``python3 scripts/enable_mutants.py`` (``build/enable_mutants/summary.tsv``):

.. list-table::
   :header-rows: 1

   * - gate in ``u_lane0``
     - gates
     - tie to 0: bench runs failed
     - tie to 1: bench runs failed
   * - ``u_fcs_check.u_check_gate``
     - 4
     - 12 of 12
     - 0 of 12
   * - ``u_fcs_check.u_input_gate``
     - 4
     - 11 of 12
     - 0 of 12
   * - ``u_fcs_generator.u_fcs_gate``
     - 4
     - 12 of 12
     - 0 of 12
   * - ``u_frame_decision.g_matcher[0].u_matcher.u_count_gate``
     - 16
     - 7 of 12
     - 10 of 12
   * - ``u_frame_decision.u_registers.g_event[0].u_gate``
     - 68
     - 11 of 12
     - 11 of 12
   * - ``u_frame_decision.u_word_gate``
     - 4
     - 8 of 12
     - 0 of 12
   * - ``u_frame_decoder.u_delayed_gate``
     - 4
     - 11 of 12
     - 0 of 12
   * - ``u_frame_decoder.u_start_gate``
     - 4
     - 0 of 12
     - 0 of 12
   * - ``u_frame_decoder.u_zero_gate``
     - 4
     - 11 of 12
     - 0 of 12
   * - ``u_frame_editor.u_length_gate``
     - 4
     - 4 of 12 (workload, actions, templates, reset_tx)
     - 0 of 12

The gate activity check failed on the mutated gate alone for all 20. Every
tie to 1 is caught by it, and the counters' ties to 1 fail the bench too,
since their gate is the counter's only load enable. Every tie to 0 fails the
bench but the frame start gate's, which the reset values catch as they catch
mutant 26.

Gate activity of the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-activity`` on commit 9d4053e passed for all 847 gates (211 of
the top, 159 a lane) over the twelve runs. In ``test=workload`` (15,676 core
cycles) the lanes' gates by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - gates
     - open cycles, summed
     - share of cycles open
   * - lane_entry (1.1)
     - 352
     - 91,090
     - 1.75%
   * - lane_setting (1.1)
     - 168
     - 10,752
     - 0.41%
   * - lane_counter (1.3)
     - 84
     - 5,854
     - 0.44%
   * - lane_stage (1.3)
     - 24
     - 34,581
     - 9.19%
   * - lane_register (1.3)
     - 8
     - 811
     - 0.65%

Every new gate opens in the workload, 64 of those cycles being the lane's
reset. Eleven event counters count nothing there and open only in the reset,
but each of the 29 new gates of a lane loads beyond its reset in some run.
The FCS check's input stage opens most, in 26% of the cycles, since it loads
with every frame word. ``make gate-activity-fails`` still fails on
``u_dup_buffer2``'s gate alone.

Not run: the enable mutants of the gates with higher indices and of lanes 1
to 3, the lane's gates of release 1.1, and a whole sign-off run.
