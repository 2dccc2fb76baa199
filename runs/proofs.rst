Clock gates against release 1.1
===============================

The clock gates of the current release (commits 8f06cf2 and ad700e9) change
five modules of the top and the top's own wiring. We proved each changed
module sequentially equal to its release 1.1 RTL (commit 476427b) at its
ports, some outputs only where their valid is set, by k-induction on two
copies that share their inputs. The top itself
changes only by new scan enable connections, which were compared as text.

Harness
-------

``scripts/prove_changed.py`` builds each proof and calls
``scripts/induct_mutant.py``, which the mutant proofs already used (run
record Surviving mutants, section Proofs). For a module ``NAME`` it takes the
release copy of ``NAME`` and of every module below it from commit 476427b,
renamed ``NAME_release``, and compares it with the working tree's ``NAME``.
The two copies get the same inputs, and the harness holds these rules:

* The clock toggles at every solver step (``--multiclock``), so a proof
  depth counts half cycles. Every clock gate is the cell model
  ``tb/cells/ICGx1_ASAP7_75t_R.v``, whose latch passes a rising edge only
  when ``ENA`` or ``SE`` was high in the low phase before it.
* Every register starts at 0. The reset is held low for the first 4 cycles
  and is a free input after that, so a reset in the middle of traffic is
  inside the proof.
* ``scan_en`` and ``test_enable`` are held at 0. A scan input that only the
  new copy has is driven in that copy alone.
* Every output is compared in every step after the first 4 cycles, except
  the outputs listed under Outputs compared under their valid.
* Registers of the same name in both copies are asserted equal in every
  step. A register that the change renamed or moved behind a gate is tied to
  its release register by an invariant.

Invariants are assertions that the proof must show, and never assumptions,
so a wrong invariant fails the proof. When the induction step fails, the
script searches 40 steps (20 cycles) from reset for a difference. A
difference makes the proof FAIL. A proof that is neither shown nor refuted
within its budget of 1,500 s (2,400 s for the decoder), or that stops on a
tool error, is UNKNOWN, and ``make prove-changed`` fails on it.

Results
-------

``make prove-changed`` on commit 4d18b20 (the RTL of ad700e9), two proofs
side by side with two solver processes each, at most 8 GB of address space
for each tool, on a machine that other worktrees' runs kept at a load near
20 on 15 cores:

.. list-table::
   :header-rows: 1

   * - module
     - engine
     - time
     - status
     - options
   * - ``config_decoder``
     - k-induction, depth 4
     - 1,384 s
     - PASS
     - release parser in both copies, 330 registers paired, 102 unpaired, 29
       invariants, 17 output slices compared under their valids
   * - ``config_parser``
     - k-induction, depth 6
     - 41 s
     - PASS
     - 69 paired, 40 unpaired, 17 invariants, 3 outputs compared under their
       valids
   * - ``config_read_queue``
     - k-induction, depth 6
     - 5 s
     - PASS
     - 2 paired, 33 unpaired, 16 invariants
   * - ``config_write_queue`` (unchanged)
     - k-induction, depth 6
     - 4 s
     - PASS
     - 35 paired
   * - ``sram_256x64``
     - k-induction, depth 4
     - 1 s
     - PASS
     - no reset, access recorder in place of the macro model, 4 paired, 1
       unpaired
   * - ``template_arbiter``
     - k-induction, depth 6
     - 3 s
     - PASS
     - 9 paired, 8 unpaired, 4 invariants
   * - ``zaratite_jam``
     - text compare
     - 0 s
     - PASS
     - 9 scan input connections added, nothing else changed

The target passed (exit 0) after 1,386 s, nearly all of it the decoder's
induction step. Its budget is now 2,400 s, since it came within 120 s of the
common 1,500 s. The other proofs take under a minute together.

Unpaired registers are those in one copy only: every clock gate latch of the
new copy, the renamed registers, and their release twins. The invariants
cover every renamed register:

.. list-table::
   :header-rows: 1

   * - module
     - release register
     - new register, and the invariant
   * - ``config_read_queue``
     - ``entry`` (16 x 21 bits)
     - ``g_entry[i].stored``, equal to entry ``i`` in every step
   * - ``template_arbiter``
     - ``hold_address``, ``hold_data``
     - ``g_hold[i].address`` and ``g_hold[i].data``, equal in every step
   * - ``config_parser``
     - ``word_data``
     - the same name, equal while ``word_valid`` is set
   * - ``config_parser``
     - ``u_read_queue.entry``
     - as in ``config_read_queue``
   * - ``config_decoder``
     - ``accepted_count``, ``rejected_count``, ``refused_count``
     - ``g_count[i].accepted`` and the others, equal in every step
   * - ``config_decoder``
     - ``return_tag``, ``return_address``
     - ``g_return[i].g_stage[s].tag`` and ``address``, equal while
       ``return_valid`` of that stage and source is set
   * - ``config_decoder``
     - ``top_write_address``, ``top_write_data``
     - the same names, equal while ``top_write`` is set

The SRAM wrapper proof replaces the macro model by
``tb/proofs/fakeram_access.v``, which keeps only the inputs of the last
access and a bit that toggles at each access the model acts on. The model
``tb/models/fakeram_256x64.v`` changes its words and ``rd_out`` only at an
edge with ``ce_in`` set, and only from ``addr_in``, ``we_in`` and ``wd_in``.
Two recorders that agree in every step therefore see the same accesses at
the same edges, and two real models would hold the same words and read the
same data. With the real model both engines ran out of their budgets:
k-induction of 1.1 against itself with the memory mapped to 2 x 256
registers (depth 4) timed out after 1,509 s in its induction step (commit
cdd6d20), and in trials that were not kept ABC's ``dprove`` proved 1.1
against itself in 414 s but gave no answer for the gated wrapper in
1,747 s.

Outputs compared under their valid
----------------------------------

In these outputs release 1.1 loaded its register in every cycle, and the new
RTL loads it only with its valid, so the two differ while the valid is low.
Each is compared only where the valid is set, and every other output in
every step:

.. list-table::
   :header-rows: 1

   * - module
     - output
     - compared when
     - reader, checked by reading
   * - ``config_parser``
     - ``template_address``, ``template_data``
     - ``template_valid``
     - the template arbiter, which keeps a word only with ``write_valid``
   * - ``config_parser``
     - ``template_length``
     - ``template_end``
     - the template arbiter, which loads the length only at ``frame_end``
   * - ``config_decoder``
     - ``reg_addr[i]``, ``reg_wr_data[i]``
     - ``reg_rd_en[i]`` or ``reg_wr_en[i]``
     - ``lane_registers``, which samples both in every cycle but writes
       only with ``bus_write`` and reads only with ``bus_read``
   * - ``config_decoder``
     - ``cfg_rd_tag[i]``, ``cfg_rd_data[i]``
     - ``cfg_rd_valid[i]``
     - the lane's input register and then the delay line, which uses the
       tag and data only with ``read_data_valid``
   * - ``config_decoder``
     - ``time_write_data``
     - ``time_lo_write`` or ``time_hi_write``
     - ``timestamp_counter``, whose offset and high half load only with
       those two

That these are real differences was checked: the parser proof with its
three outputs compared in every step fails in the bounded search on
``template_address`` at step 9, the first step in which outputs are
compared, since the release register loads in every cycle after the reset.
The readers' side is argued from the RTL and not proved. In the lane,
``bus_addr`` and ``bus_data`` of ``lane_registers`` now hold other values in
cycles without an access, which no port shows.

Decoder and parser
------------------

The decoder holds four parsers, and the parser holds the read queue. The
parser was proved with its own read queue on each side (the release parser
with the release queue, the new parser with the new queue). The decoder was
proved with the release parser in both copies, so that its proof covers the
decoder's own registers, and the four parsers' registers are paired by name.
Together these give the decoder with new parsers, because the new parser
differs from 1.1 at its ports only in ``template_address``,
``template_data`` and ``template_length`` while their valids are low, and
the decoder passes these three straight to its ports without reading them.

The top
-------

``zaratite_jam.sv`` was compared with its release text line by line, with
white space removed. The only changes are 9 inserted lines, each
``.test_enable (scan_en)`` or ``.scan_en (scan_en)``: one to each of the
four template arbiters (a generate loop) and one to each of the eight SRAM
wrappers. No other line changed, so the top is the release top with new
ports of its modules tied to ``scan_en``, which is 0 in functional mode and
which each module's proof holds at 0. The top itself was not proved.

Failing cases
-------------

``make prove-changed-fails`` edits one line of the working tree's RTL in the
build folder, runs the proof of its scope with the same options, and
requires a FAIL with the assertion that fails. On commit 4d18b20:

.. list-table::
   :header-rows: 1

   * - case
     - scope
     - edit
     - result
   * - ``read-queue-reset``
     - ``config_read_queue``
     - entry gate enabled by ``push & (tail[3:0] == index)`` without its
       reset term
     - FAIL at step 11 of the bounded search on ``head_address``, 9 s: an
       entry written after the first reset keeps its word through a second
       reset
   * - ``write-queue-reset``
     - ``config_parser``
     - the same edit in the parser's write queue
     - FAIL in the basecase on the latch of entry 0's gate, 3 s
   * - ``sram-gate-write``
     - ``sram_256x64``
     - SRAM gate enabled by ``we`` in place of ``ce``
     - FAIL at step 1 on the recorder's access toggle, 1 s

The target passed (exit 0) after 17 s. The read queue case needs the
bounded search, because its induction step fails first: the reset that
shows the stale entry comes after the 6 steps of the basecase.

The release RTL against itself
------------------------------

Before the clock gates landed, the same script ran every proof with the
release RTL on both sides (commit cdd6d20, where every module was unchanged
and so every register paired):

.. list-table::
   :header-rows: 1

   * - module
     - engine
     - time
     - status
   * - ``config_decoder``
     - k-induction, depth 4
     - 946 s
     - PASS
   * - ``config_parser``
     - k-induction, depth 6
     - 26 s
     - PASS
   * - ``config_read_queue``
     - k-induction, depth 6
     - 3 s
     - PASS
   * - ``config_write_queue``
     - k-induction, depth 6
     - 4 s
     - PASS
   * - ``template_arbiter``
     - k-induction, depth 6
     - 2 s
     - PASS
   * - ``sram_256x64``, memory mapped
     - k-induction, depth 4
     - 1,509 s
     - UNKNOWN (timeout)
   * - ``zaratite_jam``
     - text compare
     - 0 s
     - PASS
   * - ``write-queue-reset``
     - k-induction, depth 6
     - 4 s
     - FAIL, as it should

The final script (commit 4d18b20) was also run on a scratch worktree of
that commit with ``rtl/`` taken from 476427b. Every proof but the decoder's
passed: ``config_parser`` in 29 s, ``config_read_queue`` and
``config_write_queue`` in 4 s, ``sram_256x64`` with the recorder in 1 s,
``template_arbiter`` in 3 s, and the text compare of the top. There
``write-queue-reset`` failed as it should, and ``read-queue-reset`` and
``sram-gate-write`` were UNKNOWN because their edits do not match the
release text, which shows that a case whose line has gone cannot pass.

Not run
-------

* No proof covers the whole top or a lane. The lane's RTL did not change.
* The readers of the outputs compared under their valids were checked by
  reading, not proved.
* The SRAM proof uses the access recorder, and the step from the recorder
  to the real model is the argument above.
* Scan mode (``scan_en`` high) was not proved. Every gate is then open, and
  shifting is checked on the netlist by the scan shift check.
* ``prove-changed`` and ``prove-changed-fails`` are not in ``make
  signoff``'s list of source checks.

Commands
--------

From the root of the worktree::

    make prove-changed            # every proof, one line a module
    make prove-changed-fails      # the failing cases
    python3 scripts/prove_changed.py config_parser --out build/checks/prove_changed
    python3 scripts/prove_changed.py --case read-queue-reset --out build/checks/prove_case

Each proof's folder under ``build/checks/prove_changed/`` keeps its command
line (``command.txt``), the harness (``induct/miter.sv``) and the solver's
log (``induct/sby.log``).

Lane clock gates against release 1.2
====================================

Release 1.3 puts clock gates on the lane's holding register groups (commit
94546e5): the 17 event counters, the four hit counters, the frame decoder's
word 0, delayed configuration word and frame start time, the FCS check's
input and result registers, the FCS generator's result, the decision's frame
word and the editor's template length. Each gate's enable is its group's
load condition or'ed with its reset, with ``scan_en`` as test enable. The
lane's RTL of release 1.2 (commit c41b4f0) is that of 1.1, so we proved each
changed lane module against its copy in c41b4f0, with the harness above.

Harness for the lane
--------------------

``scripts/prove_changed.py`` now takes a module's reference by its level:
the modules of ``designs/jam_lane.json`` are compared with commit c41b4f0 and
the others with commit 476427b, as before. A lane module whose file differs
from its reference gets a proof even without a written entry:

* If its text differs only by inserted scan enable connections or
  declarations, it is compared as text, as the top is.
* Otherwise it is proved by k-induction at depth 6 with the common rules.
* Each proof elaborates the module with the parameters that its instances in
  the lane have, followed down from ``jam_lane`` through literals,
  parameters and localparams. A module with several parameter sets gets one
  proof for each.

The FCS check and generator are proved with ABC's ``dprove``. With
k-induction the induction step of the FCS check had no answer after 1,521 s,
on the CRC's XOR trees, and was UNKNOWN.

Results
-------

``make prove-changed`` on commit 76a02d3 (the RTL of 94546e5 merged), two
proofs side by side with two solver processes each:

.. list-table::
   :header-rows: 1

   * - module
     - reference
     - engine
     - time
     - status
     - options
   * - ``fcs_check``
     - c41b4f0
     - dprove
     - 47 s
     - PASS
     - TAG_WIDTH=3, 17 paired, 2 unpaired
   * - ``fcs_generator``
     - c41b4f0
     - dprove
     - 25 s
     - PASS
     - SIDE_WIDTH=82, 10 paired, 1 unpaired
   * - ``frame_decision``
     - c41b4f0
     - k-induction, depth 6
     - 68 s
     - PASS
     - NUM_MATCHERS=4, with the new register bank and matchers below it,
       144 paired, 22 unpaired
   * - ``frame_decoder``
     - c41b4f0
     - k-induction, depth 6
     - 98 s
     - PASS
     - 37 paired, 3 unpaired
   * - ``frame_editor``
     - c41b4f0
     - k-induction, depth 6
     - 39 s
     - PASS
     - LATENCY=1552, 70 paired, 1 unpaired
   * - ``frame_matcher``
     - c41b4f0
     - k-induction, depth 6
     - 1 s
     - PASS
     - 6 paired, 1 unpaired
   * - ``lane_registers``
     - c41b4f0
     - k-induction, depth 6
     - 27 s
     - PASS
     - NUM_MATCHERS=4, 93 paired, 17 unpaired
   * - ``jam_lane``
     - c41b4f0
     - text compare
     - 0 s
     - PASS
     - 4 scan input connections added, nothing else changed

The unpaired registers are the new gates' latches and nothing else. No
register was renamed or moved, so no proof needs an invariant, and every
output is compared in every step after the first 4 cycles. The proof of
``frame_decision`` holds the new register bank and matchers on one side and
their release copies on the other, so it covers them once more inside the
decision block.

The top's proofs against 476427b ran in the same target and passed as in
the section Results above: ``config_decoder`` in 1,500 s (budget 2,400 s),
``config_parser`` in 31 s, the queues, the SRAM wrapper and the template
arbiter in 4 s or less, and the text compare of ``zaratite_jam``. The target
passed (exit 0) with 15 PASS lines. The printout's first line names both
references and the changed modules::

    top against 476427b, lane against c41b4f0, changed since: config_decoder config_parser
    config_read_queue fcs_check fcs_generator frame_decision frame_decoder frame_editor
    frame_matcher jam_lane lane_registers sram_256x64 template_arbiter zaratite_jam

Failing case
------------

``lane-counter-reset`` takes the reset term out of the event counter gates'
enable in ``lane_registers`` (``event_pulse[i]`` alone) and proves the
register bank against c41b4f0 with the same options. ``make
prove-changed-fails`` on commit 76a02d3 passed (exit 0) with four FAIL lines
as required:

.. list-table::
   :header-rows: 1

   * - case
     - scope
     - result
   * - ``read-queue-reset``
     - ``config_read_queue``
     - FAIL in the bounded search on ``head_address``, 9 s
   * - ``write-queue-reset``
     - ``config_parser``
     - FAIL on entry 0's gate latch, 4 s
   * - ``sram-gate-write``
     - ``sram_256x64``
     - FAIL on the recorder's access toggle, 2 s
   * - ``lane-counter-reset``
     - ``lane_registers``
     - FAIL on ``event_count``, 45 s

The harness was first tried on a scratch copy with the event counters and
the hit counters gated by hand, before the RTL of 94546e5 existed. There the
text compare passed ``frame_decision``, which had gained one scan enable
connection and nothing else, and the two proofs passed in 1 s and 22 s.

Not run
-------

* Scan mode (``scan_en`` high) is held off in every proof, as for the top.
* The whole lane was not proved. ``jam_lane`` is covered by its text compare
  and by the proofs of the modules below it.
* The lane's modules of release 1.1 that did not change (the delay line,
  both FIFOs and the rest) have no proof, since their files equal c41b4f0's.
