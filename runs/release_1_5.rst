Release 1.5: three lane faults, the SRAM clock pins in the skew, the lane from rtl/
===================================================================================

Release 1.5 mends three faults of the lane's RTL, counts the SRAMs' clock
pins in the core_clk skew over all levels, and lays both levels out again from
``rtl/``. Release 1.4 had shipped the lane as a metal-only change of release
1.3's routed lane, so its synthesis, placement and CI steps read release
1.3's text of three modules (``flow/eco/base``). That stage and those texts
stay in the tree, outside the build, and run at commit 2d0911a.

The lane faults
---------------

Each fault got a case in the bench before its mend (bench README, section
Stimulus added after release 1.4). On release 1.4's lane RTL the three runs
that carry the cases failed as follows, and every other run passed:

* ``reset_core``: every lane's first frame after a 20 ns core reset under
  block lock is lost. The lane searched for block lock again, since
  ``rx_domain_rst_n`` (the receive reset and the core reset in ``rx_clk``)
  reset the gearbox, block lock and the descrambler, not only the rx word
  count and the elastic buffer's write side.

  ``BENCH FAIL lane 0: output frame 63 at 18973.1 ns: byte 16 is c9, expected
  16 (frame 225 byte 16)``, and the same on lanes 1 to 3.

* ``config``: a 1,495-byte duplicated frame whose receive clock stops 71, 93
  or 136 ns into it, for 300 ns. The frame left cut by the transmit
  scheduler's error block, the editor kept it open and took its rest after
  the return, and started its copy from the frame's start and length: the
  copy's end then covered the next ten starts, which the gap rule dropped,
  and the copy itself reached the scheduler 118 blocks after its slot, which
  the 7-bit block target took for a slot ahead.

  ``BENCH FAIL lane 3: output frame 45 at 18988.7 ns: length 1495, expected
  100 (frame 161)``, and lane 2's read-back of each stopped lane: CUT 0 and
  COPY_CANCELLED 0 against 1, DUPLICATED 1 and START_DROPPED 5 against 0.

* ``actions``: a duplicate decided while a copy is read is refused and
  counted in COPY_CANCELLED at its decision, before the gap rule drops its
  start inside that copy. 26 such pairs on lane 2 read 12 where 0 is
  expected, and an earlier read of the run, whose 2,053-byte duplicate
  starts inside the copy of the 2,052-byte one before it, read 1 on every
  lane (the model had counted it too, and now does not).

The mends, commit 55bbe20:

* ``jam_lane``, ``rx_gearbox``: the gearbox, block lock and the descrambler
  are reset by the receive reset alone. The gearbox's word count keeps the
  receive and core resets (``count_rst_n``), so it restarts on a core reset
  as the reset table says, and the estimate settles 64 steps later as
  before.
* ``frame_decoder``: when ``rx_ref_valid`` falls (the top lowers it once the
  count has made no step for 8 core cycles), the frame still open after the
  blocks read before the stop is closed as on a receive reset: it is cut
  and counted in CUT, the editor cancels its copy, and the decoder discards
  its rest when the clock returns. The same holds in pass, truncate and
  replace, and in every lane.
* ``frame_editor``: a refused duplicate rides in the decision queue as an
  action code of its own, and counts in COPY_CANCELLED when its start goes
  out. A copy whose 14-bit slot lies behind the editor's reference slot when
  the copy is set up goes to the scheduler eight blocks behind that slot,
  where its 7-bit target reads as late, so it is dropped and counted in LATE
  however late it is. A frame's own start waits at most for a copy or
  template to be read, and the gap rule then drops it. No run reaches the
  late copy: with the cut above, no copy in the runs is late.

With the mends the twelve runs pass (``scripts/mutant_bench.py jam_lane
none`` on commit fe46c5b, 35.7 s of simulation beside a layout run, and
again on 77d0215).

Room in the lane
----------------

The mends' first form (commit 55bbe20) took the lane's netlist with scan flops
from 6,165.8 to 6,181.4 um2, so the floorplan check read 58.08% of the fixed
core with 574 spares, against at most 58%; the lattice gives 41 to 43
clusters (560 to 602 spares, 58.9 to 63.3 um2) as placement moves. The first
release run was stopped there.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - netlist, um2
     - floorplan check
   * - 55bbe20
     - the mends, a fifth decision queue bit, a 14-bit reader slot, a
       passed-slot test on every start
     - 6,181.4
     - 58.08% (574 spares), FAIL
   * - (trial)
     - refusal as an action code, the copy's passed slot as one flag
     - 6,177.2
     - 58.06% (588 spares), FAIL
   * - (trial)
     - and no test on a frame's own start
     - 6,174.0
     - 58.04% (602 spares), FAIL
   * - b399ca0
     - and clock gates on the FCS generator's and check's word stages and
       on both CRC registers
     - 6,160.4
     - 57.90% (588 spares)
   * - 77d0215
     - the CRC registers' gates taken out again, the test on a frame's own
       start left out
     - 6,163.7
     - 57.95% (602 spares)

With the CRC registers gated the lane's core_clk tree grew from 8 to 10
levels and 637 to 821 buffers (latency 312 to 335 ps against 251 to 282 ps),
and its mean came 53 ps later than the top's constants assume, so the skew
over every sink read 154.7 ps on the flow's extraction; those registers also
reset to the CRC's initial value, outside the reset read-back's rule, and the
FCS check's proof against release 1.2 came back undecided. Without those two
gates the tree has 8 levels again (265 to 290 ps), the lane's mean lies
13.3 ps later than on the first layout by the ECO stage's timing, and the
top's register and SRAM targets move by that.

A scan input hold miss
----------------------

The first whole sign-off of the lane (on the first layout) failed ``slack``
alone: scan_in[12] to the scan input of u_frame_editor.read_data[11], -1.5 ps
at FF in both modes and -0.4 ps at TT, where the ECO stage read +3.0 ps. The
lane's change file now pads every scan input path that the stage reads under
6 ps at FF (commit 07bf763); on that layout it padded that one flop and the
run passed ``slack`` (hold +5.6 ps).

SRAM clock pins in the core_clk skew
------------------------------------

The clock figures took the core_clk skew over standard-cell registers alone
and held each SRAM's clock pin at release 1.1's offset from its lane's mean
register arrival, up to 107.8 ps ahead of it at SS. On the first top layout
on this release's lane (release 1.4's SRAM targets, flow extraction), the
SRAM pins sat 51.7 to 91.2 ps ahead of their lanes' means, the earliest at
351.5 ps against the latest register at 461.8 ps: 110.3 ps over every sink,
where the registers alone spread 84.1 ps. Release 1.4's lane moved the lanes'
means by 16 to 24 ps against 1.1's offsets, so its per-SRAM check failed too.

The SRAM paths had room: read data +178.8 ps, SRAM input setup +0.7 ps and
input hold at FF +22.2 ps at the tree stage. A later SRAM clock takes from the
first and the last and gives to the second.

.. list-table::
   :header-rows: 1

   * - layout
     - SRAM offsets set at SS (lanes 0, 3 / 1, 2)
     - SRAM pins at SS
     - skew over every sink, SS
     - SRAM paths at global route
     - top setup (flow)
   * - 1, release 1.4's targets
     - 1.1's, -107.8 to -67.1 ps
     - 351.5 to 370.7 ps
     - 110.3 ps
     - read +178.8, input setup +0.7, hold +22.2 ps (tree stage)
     - +19 ps
   * - 2
     - -70 / -49 ps
     - 367.4 to 374.4 ps
     - 92.9 ps
     - read +137.0, input setup +59.5, hold +30.2 ps
     - +5 ps
   * - 3
     - -65 / -44 ps
     - 370.4 to 379.0 ps
     - 87.5 ps (registers 371.0 to 457.9 ps)
     - read +117.3, input setup +52.8, hold +27.8 ps
     - +19 ps

Layout 3 is the release's. At -65/-44 ps the SRAM pins lie with the top's
earliest registers, so the skew over every sink is that of the registers. The
flow's +5 ps on layout 2 was the lane 0 count bus into its synchronizer, not
an SRAM path. The per-SRAM check holds each pin within 5 ps (SS) and 6 ps
(FF) of its set offset.

The top on the final lane
-------------------------

The final lane's mean core_clk arrival lies 13.3 ps later at SS and 5.3 ps
at FF than on the first layout, by the lane ECO stage's timing (+5.0 and
+2.5 ps from its target, against -8.3 and -2.8 ps), so the top's register
target (``lane_clock_mean``) and each SRAM's tree and trim targets moved by
that. Two faults showed on the way:

* The top's ECO stage left four nets without wires, which the finish
  stage's extraction refused (RCX-0577, four open nets). A second round of
  timing repair tried a change on them, took it back and left their wires
  destroyed, with no cell changed, so the stage ended the round without
  routing. The stage now routes every signal net that has lost its wires
  after a round's repair (commit below), and the round's line names them.
* Lane 0's Gray word count into its synchronizer in the deskew controller
  missed its 420 ps bound by 2.7 ps at SS (lane 3's by 1.4 ps), from the
  lane pin: the lane's view gives the count 325.1 ps behind ``rx_clk``, and
  repair found no move on the two buffers and the gate ahead of the flop.
  The bound exists to keep the four counts within 100 ps of each other, and
  the lanes beside the band take about 340 ps, so it went to 430 ps, and to
  440 ps once lanes 0 and 3 missed 430 ps by 4.7 ps on the next layout.

A slip in the trim's bounds (they were moved with the targets, to 18.3 and
11.3 ps) let one top layout end with an SRAM 14.8 ps off its offset at SS;
the bounds are 5 and 6 ps again.

Flat hold at the top's scan outputs
-----------------------------------

The release run of ffbb539 failed flat timing on one endpoint, in both modes
at FF, where the top's own sign-off passed hold (+0.011 ns worst, the port
+0.058 ns)::

   FAIL flat timing func FF hold: WNS -9 ps, TNS -9 ps, 1 failing endpoints, 0 of them in the lanes
   worst hold: -9 ps from u_config_decoder.g_parser[1].u_parser.u_read_queue.g_entry[5].stored[2]$_DFF_P_/QN to scan_out[74]

The path is a top register at 189.5 ps, its scan output buffer and the port
buffer, 265.5 ps at the port. The scan ports' budgets count from the mean
clock arrival at the registers. In the top's own timing that mean is over
the top's registers, and the reference register arrives at 242.0 to 247.1 ps
at FF. Over both levels the lanes' registers, over four fifths of the sinks,
arrive behind the top's, since the top's tree leads the lanes' mean by design
(``lane_clock_mean``), and the flat reference (a lane 2 register) arrives at
266.8 ps. The same path thus had 11.6 ps in the flow's final timing and
-8.6 ps flat. Release 1.4's layout had +10 ps there only because its path
was longer; nothing in the flow held the top's scan outputs to the flat
reference.

The top's ECO stage now sets each scan output's hold budget from the lanes'
mean register arrival at FF before its repair: the lane's clock pin in the
stage's timing plus the lane's own mean behind it (151.9, 88.7 and 69.1 ps
for core_clk, rx_clk and tx_clk, ``make lane-clock`` on this lane at FF).
That lies a few ps behind the flat mean, which the top's registers pull
earlier, so the repair keeps that in hand. On this layout the budgets moved
by 27.5 ps (core_clk), 9.2 ps (tx_clk) and 94.6 ps (rx_clk, which has no top
register), and the repair put one buffer ahead of ``scan_out[74]``'s port
buffer (commit 177771c).

SRAM offset of u_dup_buffer3
----------------------------

In the same run the clock figures read ``u_dup_buffer3`` 5.6 ps early against
its set offset at SS (-63.1 against -57.5 ps), over the 5 ps bound, while the
trim had put it 0.6 ps from its target in the flow's extraction: on this
SRAM's stages the flow's extraction and sign-off's differed by 6.2 ps, where
the others' differed by 0.4 to 3.8 ps. Its trim target moved by the figures'
distance at each corner (228.2 and 109.4 ps, from 222.0 and 109.8), and the
trim chose a different stage and gate for it. The other seven targets stay.

The failing case of the SRAM check (``clock-figures-sram-fails``) put three
buffers ahead of ``u_dup_buffer0``'s clock pin, which took it 116.3 ps late,
past the latest register. Since the SRAM pins count in the core_clk skew,
that also failed the skew (131.6 ps), so the case failed two items where it
must fail one, three in the release run with ``u_dup_buffer3``'s own miss. It now puts one buffer there, 67.9 ps off the offset, inside
the registers' range (commit eb2e93b).

Both changes, from the ECO stage on the routed top of ffbb539, on the build
folder, with a whole sign-off of the top and the checks on its extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release run of ffbb539
     - layout of eb2e93b
   * - flat hold at FF, func and shift
     - -8.6 ps (``scan_out[74]``)
     - +8.7 ps (``scan_out[74]``)
   * - flat setup at SS, func / shift
     - +36 / +68 ps
     - +36 / +68 ps
   * - ``u_dup_buffer3`` from its offset, SS / FF
     - 5.6 / 0.1 ps
     - 2.0 / 2.5 ps
   * - SRAM clock pins at SS
     - 389.2 to 396.3 ps
     - 389.2 to 401.9 ps
   * - core_clk skew over every sink, SS / FF
     - 94.5 / 68.3 ps
     - 94.5 / 68.3 ps
   * - top sign-off
     - levels alone; setup +0.014, hold +0.011 ns, 69.88 mW
     - levels alone (OPEN, lane not in release mode); setup +0.014, hold
       +0.011 ns, 69.88 mW
   * - ``clock-figures-sram-fails``
     - FAIL (skew, ``u_dup_buffer0`` and ``u_dup_buffer3``)
     - PASS (``u_dup_buffer0``'s offset alone)

The release run of that commit is in ``runs/release.rst``.
