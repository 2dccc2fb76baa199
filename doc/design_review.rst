zaratite-jam design review
==========================

The plan was read against the requirements before design work, and read a
second time later. Each row is a fault
shown with a concrete case, the fix now in the specification, and the bench
run or script that covers it. Bench runs are named by their plusargs. Rows
from P1 on were found later by probes of the finished design, and rows W1 to
W5 by a reading of the power recovery plan of release 1.2, and rows S1 to S4
by a reading of the spare cell plan of release 1.3. Rows E1 to E5 come from
a reading of the plans to close release 1.3 and for release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane match allowed each rx estimate an error of up to 1 ns, but two
       estimates can err in opposite directions. With 0.9 ns late on one lane,
       0.9 ns early on another and a start just past a slot edge, the lanes
       differ by 3.07 ns. The tx_clk skew between output registers and the
       different flight times of the rx count buses were left out too.
     - serious
     - Every estimate lies within 0.5 ns of one common offset, the rx count
       buses match within 0.1 ns, and the budget is 1.28 + 1.0 + 0.1 =
       2.38 ns.
     - ``test=alignment`` (1.360 ns), and the rx count spread of ``make
       clock-figures`` (44.4 ps at SS on the release layouts)
   * - R2
     - A lane-4 start leaving in a lane-4 slot, with a drop on a late window
       and the estimate early, got its decision about 2 ns after the start
       had left the delay line. The latency table also added up to 101 ns.
     - serious
     - L = 97 ns, windows end by byte 135, and the budget is rebuilt from
       stage counts (see C5).
     - ``test=decision`` (windows ending in word 16, lane-4 starts in and out)
   * - R3
     - The output rules needed a frame's end before it arrived: a jumbo
       replace, a truncated frame whose FCS fails later, and a frame cut by a
       loss of lock that never ends.
     - serious
     - Replace works at any length, the 2,048-byte limit applies to the
       duplicate capture only, a truncated FCS is inverted only for a block
       error in the kept bytes, and a cut frame is closed by an error block.
     - ``test=errors`` (jumbo replace and duplicate, bad-FCS truncate, loss of lock)
   * - R4
     - A half-block slot count steps by two in most tx cycles, so its Gray
       code changes two bits at once and a sample can be wrong by a slot.
     - serious
     - The deskew controller samples a Gray tx word count, which steps once a
       cycle, and converts words to slots in core_clk.
     - ``test=alignment``, ``test=workload`` (every start's latency and its spread)
   * - R5
     - A template frame with a bad FCS overwrote the stored template in
       place, so the next replace sent a mixture with a good FCS.
     - serious
     - A template-valid bit per lane, cleared by the first template word and
       set with the length on a good FCS. A replace without it passes and is
       counted.
     - ``test=templates``
   * - R6
     - The Gray-bus bound used an SDC flag that OpenSTA does not have, and an
       800 ps bound alone allowed 750 ps of skew.
     - serious
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
       250 ps on in-lane pointer buses and 800 ps on the rx count buses,
       whose skew and spread a script measures.
     - ``signoff run --early`` in CI, and the Gray-bus figures of ``make
       clock-figures`` (worst delay 215.8 ps, worst skew 35.0 ps at SS on the
       release layouts)
   * - R7
     - A reset of one domain left the other end of a crossing running, so
       stale or phantom blocks were read, and a tx reset left queued slot
       tags that never matched.
     - serious
     - Both ends of every crossing reset on either domain's reset, the reader
       stays empty until the writer is reset, and frames on an old slot
       numbering are dropped and counted.
     - ``test=reset_core``, ``test=reset_tx``, ``test=reset_rx``
   * - R8
     - A start had no minimum distance from the terminate before it, so a
       frame could need the same block as a copy's terminate, and ppm drift
       could shrink a 5-byte gap to 1 byte.
     - serious
     - Every start clears the terminate before it and a gap of 5 bytes.
       Starts inside a copy or template are dropped and counted. A passing
       start brought too close by drift moves one slot later.
     - ``test=actions``, ``test=workload``, ``test=alignment``
   * - R9
     - Fixed rx and tx regions left the core domain's region about 82% full.
     - minor
     - Regions are placement guides sized from each domain's measured area.
     - the floorplan script's region report
   * - R10
     - The floorplan stack added to 294 um, the SRAM pins face east or west,
       only M7 crosses a lane north to south, and one lane of each pair has
       its SRAMs at the far end of the band.
     - minor
     - Corrected in the floorplan. The extra wire fits the read budget.
     - the placed floorplan picture and the lane-to-SRAM paths
   * - C1
     - Setting the timestamp in-band moved the time base that releases
       frames in all four lanes, so delay lines overflowed and frames were
       lost on every lane.
     - serious
     - Release uses a free-running count that cannot be written. The visible
       timestamp is that count plus a settable offset.
     - ``test=config`` (TIME_LO and TIME_HI written while other lanes carry frames)
   * - C2
     - After a core reset alone, each lane synchronized the core reset into
       tx_clk on its own, so two lanes could restart their tx word counts one
       cycle apart and differ by 4.86 ns.
     - serious
     - The core and tx resets are combined and synchronized into tx_clk once,
       in the top, and reach every lane and the replica through equal
       retiming stages.
     - ``test=reset_core`` (release 20 ps before a tx_clk edge)
   * - C3
     - A template frame that arrived after a replace was committed, but
       before it was sent, could overwrite the template, so the lane sent
       unchecked words with a good FCS.
     - serious
     - The store is reserved in one place. A committed replace holds it
       until sent, and a template frame without the grant is refused whole
       and counted.
     - ``test=templates``
   * - C4
     - The copy of a frame with a bad FCS was regenerated with a good FCS,
       and the copy of a frame cut by a loss of lock was still sent.
     - serious
     - The capture keeps the original's error state. The copy's FCS is
       inverted when the original's was, and the copy of a cut frame is
       cancelled and counted.
     - ``test=errors``
   * - C5
     - The decision budget took the start block as frame bytes 0 to 7, but
       it carries the preamble, so a window ending at byte 143 was decided
       1.64 ns after release at the worst phase.
     - serious
     - Windows end by byte 135 (offset 0 to 128). The worst decision then
       comes 66.8 ns after arrival, ahead of the release at 70 ns
       (specification, Decision budget).
     - ``test=decision``, over all receive phases
   * - P1
     - Lanes 0 and 1 got the same frames on one clock, lane 1 one bit
       behind, resuming after a receive reset at bit offsets 0/1, 32/33,
       66/67 and 98/99. A lane-4 start in a block at bit 62 of lane 0's word
       ends a word later on lane 1, which reads it a cycle later against its
       next rx count step. That step's reference is 39/16 ns after lane 0's,
       0.045 ns short of a word, so lane 1's start rounds to -21/16 ns from
       lane 0's reference where lane 0's rounds to -20/16 ns. Lane 1's
       estimate is then 1/16 ns earlier although it arrives 38.8 ps later, and
       with lane 0's target just past a slot edge lane 1 left one slot
       (1.279 ns) earlier. The bench's rule said it never leaves earlier.
       Both estimates stayed within 0.14 ns of the common offset.
     - minor
     - The rule follows from the lane alignment budget. Such lanes leave at
       most one slot apart, in either order, since each lane rounds its own
       estimate (specification, section Latency and lane alignment). The
       RTL is unchanged.
     - ``test=twins`` (at these offsets 18 frames a slot earlier and 4 a
       slot later, at commit e425035)
   * - W1
     - The power plan checked function on the bench's runs alone. A new gate
       that stays closed in a state no run reaches (a copy read in the first
       cycle after a transmit reset, a write waiting in the template hold
       register) would pass the run-by-run comparison, and where a gate takes
       over a load enable, such as a counter's increment, an extra open edge
       adds a count.
     - serious
     - Each changed module is proved sequentially equal to its release 1.1
       RTL by induction, each clock gate modelled by the cell's latch, which
       passes an edge exactly when its enable was set. An undecided proof is
       listed, never a pass. Mutants tie each new enable to 1 and to 0.
     - ``make prove-changed`` (``runs/proofs.rst``), ``make trace-compare``
       (every run's transmit words equal to 1.1's, ``runs/trace_compare.rst``)
       and the enable mutants (``runs/mutants.rst``)
   * - W2
     - A gate opened by the valid alone gives its stage no edge while the
       synchronous reset is asserted, so a counter keeps its count and a
       stale block can leave after a reset in mid-frame.
     - serious
     - Every new enable is the load condition or the valid that travels with
       the data, or'ed with the register's own reset term, as the earlier
       gates are.
     - the proofs above, with reset a free input after the first four cycles
       (a reset of the module in any cycle of traffic), ``make
       trace-compare`` from zeros and from random starts (the runs
       ``reset_core``, ``reset_rx`` and ``reset_tx`` reset each domain alone
       in traffic and read the counters back), and ``make gate-activity``,
       which counts reset cycles as loads
   * - W3
     - A gate in front of an SRAM's clock pin delays its clock by tens of ps
       while the insertion and skew over all levels hardly move. The SRAMs'
       read paths at SS and input hold at FF lose that margin, and the
       enable, checked at the gate a gate delay ahead of the SRAM, has less
       time than ``ce`` had.
     - serious
     - Each gate is its SRAM's leaf driver, and the tree, routing and ECO
       stages hold each SRAM's clock at its 1.1 offset from its lane's
       registers, the ECO stage at SS and FF at once. The lane's ``dup_ce``
       and ``tmpl_ce`` leave 50 ps earlier than its other outputs.
     - ``make clock-figures`` (each SRAM within 5 ps of its 1.1 offset at SS
       and 6 ps at FF; 4.2 ps at most in release 1.2) with ``make
       clock-figures-sram-fails``, the SRAM path reports of the tree and
       global-route stages, and ``make flat-timing``
   * - W4
     - The lane stands at 57.99% of a fixed core, 8.6 um2 from the bound. An
       enable on a 64-bit stage costs about 8.4 um2 of muxes in a kit without
       enable flops, and the flops' clock pins still switch.
     - serious
     - Clock gates only, on wide groups, at the top, where the gates replace
       per-bit load muxes. The lane's RTL is unchanged.
     - floorplan check on the new lane netlist (57.98%), the top's cell area
       before and after in ``runs/power.rst``
   * - W5
     - No goal held ``power_mw``, so a sign-off pass said nothing of 80 mW,
       and a follow-on change could count as a second attempt.
     - serious
     - The top's sign-off configuration has a goal of ``power_mw`` at most
       80. Each change is laid out alone and measured by a sign-off power run
       of its own layout.
     - sign-off ``goals`` in the release run, and the table of changes in
       ``runs/power.rst``
   * - S1
     - The lane's netlist stood at 57.98% of its core, and the floorplan check
       held it within half a width step of 58% while the floorplan stage
       derived the core from the netlist. Spares of about 47 um2 would fail
       the check below its band or move the outline away from 1.1's.
     - serious
     - The lane's outline is release 1.1's, written into its settings. The
       floorplan check holds the netlist with scan flops and the spares,
       counted from the layout, at most 58% of that core. Clock gates on the
       lane's holding register groups free the room (6,230.4 to 6,165.8 um2
       with scan flops), and the power goal is 74 mW.
     - floorplan check (57.97% with 602 spares, 3.6 um2 left) and ``make
       check-floorplan-fails`` (a netlist at 58.05% fails on utilization
       alone), the candidate table and area in ``runs/spares.rst``, sign-off
       ``power`` of the lane (9.60 mW, from 11.05)
   * - S2
     - A clock gate adds 40 to 60 ps at SS in front of its registers, and the
       top's register target, SRAM clock targets and trim targets rest on the
       lane's mean arrival. A shift of a few ps fails the SRAM offsets.
     - serious
     - The lane's ECO stage holds its mean core_clk arrival at release 1.2's
       with delay stages ahead of the tree's root. Registers on lane ports
       and those that exchange data with the SRAMs stay ungated. The top's
       constants are derived again from the routed 1.3 lane.
     - ``make lane-clock`` against release 1.2 (``runs/spares.rst``), ``make
       clock-figures`` at SS and FF, and the top's static drop in sign-off
       ``ir``
   * - S3
     - A fix in the sequencer's state update through an RVT NOR2xp33 21 um
       away takes 68 to 122 ps at SS against +33 ps of slack, and a
       metal-only change cannot resize a spare or add a buffer.
     - serious
     - The mix is LVT at x1 with a BUFx4 in each cluster, and clusters stand
       closer over the matchers, the sequencer and the counters (each of
       their registers within 10 um of a cluster).
     - ``make check-spares`` (registers within 8.75 um, other cells within
       13.93 um) and the trial of S4, timed by sign-off at SS and FF
   * - S4
     - Nothing showed that the base takes a metal-only change. The ECO stage
       repairs and places, and the router moves neighbouring wires and clock
       trunks.
     - serious
     - A trial change on a scratch copy of the rebuilt lane (a write to a
       stage's threshold clears its count) rewires spares only, destroys
       only the touched nets' wires, and routes them with every other net
       held.
     - ``make eco-trial`` and its own sign-off configuration with the frozen
       check keeping the base layers, pins, pin order and outline
       (``runs/eco_trial.rst``), and ``make eco-trial-fails``
   * - E1
     - No configuration judged the top with the changed lane. The top's read
       the lane's LEF, Liberty and GDS from the base build, and pointing only
       those at the changed lane would fail ``levels`` on mismatched RTL, so
       the chip that ships would see no LVS, DRC, bench or timing at the top.
     - serious
     - The top is built as in 1.3 against the base lane's views, and its
       final DEF equals 1.3's. Its configuration lists the 1.4 RTL and reads
       the shipped lane's LEF, Liberty and GDS (the chip GDS with the
       shipped lane merged) and the shipped lane's sign-off report.
     - the top's whole sign-off run with the shipped lane, and the top DEF's
       hash against 1.3's (``runs/metal_change.rst``)
   * - E2
     - The trial took each stage's clear from its threshold gate's enable,
       the write decode ORed with the reset, and the reset is the lane input
       ``core_rst_n_sync``. That port's setup arc grows, while the top was
       built against 1.3's.
     - serious
     - Each clear is the registered threshold-write decode, the product term
       of the gate enable's AND-OR cell that no lane input reaches, decoded
       again on spare NAND2s and inverters; the patch derivation refuses a
       clear in a lane input's fan-out. The shipped lane's views are
       compared arc by arc with the base's, and the top and flat timing read
       them.
     - ``make metal-change-fails`` (the whole enables are refused on the
       four clears that ``core_rst_n_sync`` reaches), ``make metal-arcs``,
       the top's sign-off timing and ``make flat-timing``
   * - E3
     - The tests would run against the base's RTL. With ``rtl/`` at 1.3 the
       new case fails on the 1.3 sequencer, and with 1.3's tests the changed
       lane fails every run whose records change.
     - serious
     - The repository's RTL, model, run files and bench are 1.4's, and CI
       judges them. The base is built from 1.3's text of the three changed
       modules in ``flow/eco/base``, and its final DEF and GDS equal 1.3's.
     - CI's function checks on the 1.4 RTL, the base's hashes against 1.3's,
       and ``make threshold-case-base`` (the 1.3 text fails the new case)
   * - E4
     - The lane's decoder marks a word's time valid only while both its
       frame's start and the current block saw the reference valid. With the
       reference valid, or not valid, through a whole frame, the original
       and mutant 26 give the same flag, so a run that reaches large ages
       without the reference turning valid inside a frame shows nothing.
       With either RTL, a dropped frame's last word older than 18.56 ns would
       hold back the next start.
     - serious
     - The specification derives the age of a delay line entry (9.71 to
       18.07 ns) and the hold-back margin of a start behind an entry with
       the fallback time (at least 0.49 ns). The case for mutant 26 is one
       stimulus: a link coming up under traffic, the reference turning valid
       inside a frame whose last word is as old as the placement allows,
       and the next frame at the minimum gap.
     - ``reset_rx`` and ``alignment`` (clock return cases), ``make
       word-ages`` (10.12 to 17.50 ns, hold-back margin at least 3.50 ns,
       four reference rises inside a frame), mutant 26 run on both
   * - E5
     - The bench has twelve runs, the most that sign-off takes, at about 35
       of its 40 s. A thirteenth run fails ``design``, and more than 40 s
       fails ``bench``.
     - moderate
     - New stimulus is appended to existing runs (the link-up to
       ``reset_rx``, the age ends to ``alignment``), and the workload run is
       unchanged byte for byte.
     - sign-off ``bench`` with its simulation time, and the bench README's
       list of additions

Findings from the mutants
-------------------------

Sign-off draws mutants of the RTL, and a mutant that no bench run catches is
either a missing test or logic that serves no function. Where a proof shows
that the mutant's state cannot be reached, the logic is entered here. The RTL
is frozen and the draw stays as it is, so such a mutant stays a survivor of
the sign-off count.

.. list-table::
   :header-rows: 1
   :widths: 8 40 24 28

   * - mutant
     - finding
     - decision
     - shown by
   * - top 99
     - The block lock's hold count resets to 0, but a reset value of 2 changes
       nothing: the receive gearbox gives its first block three cycles after
       the reset that both share ends, and the count has run out by then. The
       reset value of the hold count serves no function.
     - kept as it is, since the RTL is frozen. The mutant stays a survivor of
       the top's draw.
     - equivalence of the receive gearbox with block lock, original against
       mutant, from reset (exit 0), which fails on a caught mutant of the same
       counter

   * - lane 29
     - The duplicate buffer's ``dup_ce`` is low in cycles without a capture
       or a copy read, but reading the buffer in every cycle changes nothing.
       The extra reads change only the buffer's read register, and the editor
       takes a word from it only two cycles after a read that it issued. The
       enable on reads serves no function at the ports (it saves read power).
     - kept as it is, since the RTL is frozen. The mutant stays a survivor of
       the lane's draw.
     - induction of the frame editor with the buffer's read port, original
       against mutant, with every other register paired, which fails on a
       caught mutant of the editor's word count
   * - top 23
     - Bytes 4 to 7 of a delay line entry can be written at the falling edge
       with the same result. Every input of the line changes only at rising
       edges, the line reads its storage only at rising edges, and a read of
       the entry behind the head during an update takes the update's data
       directly. The rising-edge clock of that gate is not needed for
       function, only for timing.
     - kept as it is, since the RTL is frozen. The mutant stays a survivor of
       the top's draw.
     - induction of the delay line with sampled inputs and the clock on both
       edges, which fails on a caught mutant of the write pointer
   * - top 100
     - ``reader_words`` is held while the tx side is in reset, but loading it
       then changes nothing at the lane's ports. The reader starts only with
       a later copy or template, which loads the count again, and what the
       stale count reaches is the byte count and last flag of a start item,
       which the FCS generator and the block encoder read only on valid data
       words.
     - kept as it is, since the RTL is frozen. The mutant stays a survivor of
       the top's draw.
     - induction of the frame editor with those two fields compared only on
       valid data words, and a proof that the FCS generator and block encoder
       ignore them on other items. Each fails on a bad input.
