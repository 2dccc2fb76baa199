Spare cells
===========

Release 1.3 puts clusters of 14 spare cells, 1.47 um2 a cluster, into both
levels. In the lane they stand inside the outline of release 1.1, a die of
181.008 x 61.020 um with a core of 179.280 x 59.940 um (10,745.4 um2). The lane's
synthesized netlist, with its flops counted as the scan flops that the
floorplan stage swaps in, must stay at 58% of that core with the spares,
6,232.3 um2. In release 1.2 it stands at 6,230.4 um2 (57.98%), so the spares
need room, and we aimed at 6,170 um2 or less before them. The plan's 32
clusters (47 um2) became 43 (63.3 um2) once every listed register had to be
within 10 um of a cluster (section Clusters below).

Room in the lane
----------------

The room comes from clock gates on the lane's register groups that hold. In
release 1.2 every such group is clocked on each core edge and keeps its value
through a per-bit load mux. A gate in front of the group takes the place of
those muxes (an ICGx1 is 0.262 um2) and stops the group's clock pins in the
cycles in which it does not load, which the chip's power goal of 74 mW also
needs.

How we measured
~~~~~~~~~~~~~~~

The groups, their power and their change shares come from the lane's whole
sign-off run on release 1.2's layout (the run that gives the lane's 11.05 mW)
and its workload activity, read by ``scripts/power_breakdown.py --held``. A
group is the set of flops that share a name but for their bit index. In that
run 2,014 of the lane's 10,119 flops are clocked on every core edge and change
on fewer than 1% of edges, 2.40 mW.

With ``--netlist`` and the kit's cell LEFs the script also finds, in release
1.2's synthesized lane netlist, each flop's load cells. These are the cells
within three levels of its data pin that read its own output, directly or
through an inverter. For a data stage these are its load mux. For a counter they also
hold the incrementer, which stays after gating, so the figure overstates what
a counter's gate frees.

A gate's open share is the share of cycles in which its group loads. Where a
register carries the load condition one cycle later (``delayed_valid``,
``check_valid``, ``word_valid``, ``input_valid``) or the same number of times
(``frame_started``), its time high gives the share. Elsewhere the script takes
twice the busiest bit's changes per edge, which is exact for a counter's
lowest bit and a lower bound for other groups. The estimated gain is the
group's power times the share of cycles in which its gate stays shut. It
leaves out the gate's own power (0.35 uW for an idle ICG in the same run, 0.01
mW for 29 gates) and any change in the clock tree.

Candidate groups
~~~~~~~~~~~~~~~~

Every held group of eight flops or more, and the two frame word stages that
we gated although their data change on 6% of edges. Changes are per clock
edge, as the script gives them (two edges a cycle). Load cells are from
release 1.2's synthesized netlist.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - mW
     - changes
     - loads a cycle
     - load cells, um2
     - gain, mW
     - gated
   * - ``u_registers.event_count`` (17 counters)
     - 544
     - 0.657
     - 0.0023
     - 0.0047 (busiest)
     - 91.37 (with the incrementers)
     - 0.654
     - yes, a gate a counter
   * - matchers' ``hit_count`` (4 counters)
     - 128
     - 0.154
     - 0.0004
     - 0.0009
     - 21.58 (with the incrementers)
     - 0.154
     - yes, a gate a counter
   * - editor ``prefetch_data``
     - 128
     - 0.153
     - 0.0000
     - 0.0001
     - 20.53
     - 0.153
     - no, loaded from the template store
   * - decision's frame word (``word_data``, ``word_index``, ``word_bytes``,
       ``word_cfg``)
     - 74
     - 0.099
     - 0.0634
     - 0.2577
     - 11.67
     - 0.073
     - yes
   * - FCS check input (``input_data``, ``input_bytes``, ``input_tag``,
       ``input_first``, ``input_last``)
     - 73
     - 0.097
     - 0.0634
     - 0.2577
     - 11.67
     - 0.072
     - yes
   * - sequencer ``stage_count``
     - 64
     - 0.077
     - 0.0001
     - 0.0003
     - 11.87
     - 0.077
     - no, kept for the metal-only trial
   * - decoder word 0 (``zero_data``, ``zero_bytes``, ``zero_tag``,
       ``zero_last``)
     - 74
     - 0.089
     - 0.0020
     - 0.0047
     - 10.81
     - 0.089
     - yes
   * - decoder delayed word (``delayed_data``, ``delayed_bytes``,
       ``delayed_tag``, ``delayed_last``, ``delayed_first``)
     - 75
     - 0.089
     - 0.0082
     - 0.0164
     - 11.87
     - 0.088
     - yes
   * - editor ``decision_queue``
     - 64
     - 0.077
     - 0.0001
     - 0.0001
     - 8.86
     - 0.077
     - no, see below
   * - decoder ``cfg_data``, ``cfg_tag``, ``cfg_bytes``
     - 73
     - 0.087
     - 0.0082
     - 0.0165
     - 11.70
     - 0.086
     - no, drives lane ports
   * - editor ``read_data``
     - 64
     - 0.074
     - 0.0020
     - 0.0040
     - 13.12
     - 0.073
     - no, loaded from both SRAMs
   * - editor ``dup_wdata``, ``dup_addr``, ``tmpl_addr``
     - 80
     - 0.091
     - 0.0051
     - 0.0101
     - 12.47
     - 0.091
     - no, drive SRAM ports
   * - ``reg_rd_data``
     - 32
     - 0.039
     - 0.0003
     - 0.0006
     - 3.54
     - 0.039
     - no, drives lane ports
   * - ``cfg_rd_data_in``, ``bus_data``, ``bus_addr``, ``tmpl_length_in``
     - 88
     - 0.106
     - 0.0017
     - 0.0033
     - 0.00 (loaded every cycle)
     - 
     - no, loaded from lane ports
   * - matchers' ``byte_equal``, ``event_pulse``, ``events``
     - 66
     - 0.080
     - 0.0047
     - 0.0093
     - 0.00 (loaded every cycle)
     - 
     - no, no load condition
   * - FCS check result (``check_state``, ``check_bytes``, ``check_tag``)
     - 39
     - 0.045
     - 0.0008
     - 0.0047
     - 6.08
     - 0.045
     - yes
   * - FCS generator ``out_fcs``
     - 32
     - 0.036
     - 0.0013
     - 0.0026
     - 6.84
     - 0.036
     - yes
   * - decoder start time (``start_time``, ``frame_time_valid``)
     - 21
     - 0.024
     - 0.0015
     - 0.0047
     - 3.36
     - 0.024
     - yes
   * - editor ``template_base``, ``ending_*``, ``frame_char``,
       ``previous_end``, ``frame_truncate_length``, ``truncate_word``,
       ``truncate_bytes`` and the reader's settings (``reader_slot``,
       ``reader_words``, ``reader_last_bytes``, ``reader_next``,
       ``reader_invert``, ``reader_lane4``, ``reader_template``)
     - 138
     - 0.160
     - 0.0033
     - 0.0066
     - 23.68
     - 0.159
     - no, see below
   * - editor ``template_length``
     - 12
     - 0.015
     - 0.0000
     - 0.0001
     - 1.79
     - 0.015
     - yes
   * - editor ``fcs_queue``
     - 16
     - 0.019
     - 0.0000
     - 0.0000
     - 1.87
     - 0.019
     - no, one flop an entry

The editor's remaining groups load on conditions that come from the delay
line's pop, the start decision or ``tx_active``, which lie deep behind the
ports ``core_rst_n_sync`` and ``tx_rst_n_core``. In release 1.2 the path from
``core_rst_n_sync`` to ``template_base`` has 33 ps of setup slack at SS, and a
gate would check such an enable about 115 ps earlier, at its own clock pin. The decision queue would need a gate for each of its 16
entries of four bits, and its write condition also holds the pop. We left
these, and the two SRAM-facing groups and the port registers, ungated. The
FCS generator's word stage (70 flops, 0.094 mW, 11.3 um2 of load cells) and
the FCS check's word stage (41 flops, 0.055 mW, 6.5 um2) are the next
candidates of the frame word kind, and were not needed.

Chosen gates
~~~~~~~~~~~~

Each gate is the project's ``clock_gate`` wrapper with ``scan_en`` on its test
enable. Its enable is the group's load condition or'ed with ``~rst_n``, so
that the synchronous reset gets its clock edge. ``rst_n`` is the lane's
``core_rst_n_sync`` in every case.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable, besides ``~rst_n``
     - gain, mW
   * - ``u_frame_decision.u_registers.g_event[i].u_gate``, i = 0 to 16
     - ``event_count[i]``
     - 32 each, 544
     - ``event_pulse[i]``
     - 0.654
   * - ``u_frame_decision.g_matcher[m].u_matcher.u_count_gate``, m = 0 to 3
     - ``hit_count``
     - 32 each, 128
     - ``hit``
     - 0.154
   * - ``u_frame_decision.u_word_gate``
     - ``word_index``, ``word_data``, ``word_bytes``, ``word_cfg``
     - 74
     - ``fw_valid``
     - 0.073
   * - ``u_fcs_check.u_input_gate``
     - ``input_first``, ``input_last``, ``input_bytes``, ``input_data``,
       ``input_tag``
     - 73
     - ``in_valid`` (the decoder's ``fw_valid``)
     - 0.072
   * - ``u_frame_decoder.u_zero_gate``
     - ``zero_last``, ``zero_data``, ``zero_bytes``, ``zero_tag``
     - 74
     - ``fw_valid & (head_index == 0)``
     - 0.089
   * - ``u_frame_decoder.u_delayed_gate``
     - ``delayed_data``, ``delayed_first``, ``delayed_last``,
       ``delayed_bytes``, ``delayed_tag``
     - 75
     - ``cfg_word``
     - 0.088
   * - ``u_fcs_check.u_check_gate``
     - ``check_state``, ``check_bytes``, ``check_tag``
     - 39
     - ``word_valid & word_last``
     - 0.045
   * - ``u_fcs_generator.u_fcs_gate``
     - ``out_fcs``
     - 32
     - ``word_valid & word_last``
     - 0.036
   * - ``u_frame_decoder.u_start_gate``
     - ``start_time``, ``frame_time_valid``
     - 21
     - ``started``
     - 0.024
   * - ``u_frame_editor.u_length_gate``
     - ``template_length``
     - 12
     - ``(store_state == STORE_WAIT) & ~tmpl_deny & tmpl_grant``
     - 0.015

These are 29 gates on 1,072 flops that drew 1.31 mW in release 1.2, and the
estimated gain is 1.25 mW a lane, 5.0 mW for the four lanes, against the 0.5
mW a lane that the goal of 74 mW asks for. Every enable's load term comes from
the lane's own registers (``tmpl_grant`` and ``tmpl_deny`` are the lane's
input registers of those ports). The one port that reaches the new enables is
``core_rst_n_sync``, through the reset term, as at the 130 gates of release
1.2. In release 1.2's lane sign-off run the enables of those gates have 92 ps
or more of setup slack from it at SS. The lane's constraints give that port a
budget of its own, still 400 ps outside.

Every gated register loads in exactly the cycles in which it loaded before, and
takes the same value, so the lane's state and its ports are unchanged cycle
for cycle.

Area before and after
~~~~~~~~~~~~~~~~~~~~~

Synthesis of the lane (``make synth-jam_lane``, four threads), with the area
of every flop taken as its scan twin's, as the floorplan stage counts it.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - ICGs
     - area, um2
     - with scan flops, um2
     - of the core
   * - release 1.2 (this branch's base, d4d37ef)
     - 33,091
     - 130
     - 5,493.1
     - 6,230.4
     - 57.98%
   * - event and hit counters gated
     - 33,250
     - 151
     - 5,479.0
     - 6,216.2
     - 57.85%
   * - and the decoder's and FCS result groups
     - 32,730
     - 156
     - 5,447.3
     - 6,184.6
     - 57.56%
   * - and the frame word stages and template length (94546e5)
     - 32,654
     - 159
     - 5,428.6
     - 6,165.8
     - 57.38%
   * - 94546e5 with the 47 um2 of spares
     -
     -
     -
     - about 6,213
     - 57.82%

The gates free 64.6 um2. The counters gave the least area for their power.
Synthesis had folded their enable into the incrementer's carry, so gating
freed about 0.02 um2 a flop against about 0.13 um2 a flop for a data stage,
net of the gates' own area. The lane's
floorplan stage reads the same 6,165.8 um2 from the netlist of 94546e5.

Checks
~~~~~~

* Equivalence of the synthesized netlist of 94546e5 with its RTL (``make
  equiv-jam_lane`` with the synthesized netlist as the last one): equivalent,
  in 20 s.
* The bench on the lane (``signoff run signoff/jam_lane.toml --only
  design,bench``): design 14 of 14, bench 17 of 17, with 0.3907 blocks a
  cycle, 98.361 ns latency and 1.36 ns lane mismatch, the figures of release
  1.2.
* Synthesis estimates the core clock 36 ps short of 1 ns (30 ps in release
  1.2), on the same reset paths from ``tx_rst_n_sync`` and
  ``core_rst_n_sync`` into the transmit buffer and the encoder.

Power of a trial layout
~~~~~~~~~~~~~~~~~~~~~~~

We laid the netlist of 94546e5 out with the flow of this branch (``make
gds-jam_lane``, four threads) and ran sign-off's power check on it
(``signoff run signoff/jam_lane.toml --only power``). The floorplan stage
sized the core from the smaller netlist, 10,623.6 um2 instead of 10,745.4, so
this layout is not at the fixed outline of release 1.3 and its figures are a
trial's. The flow's own timing met setup at SS by 30 ps on the core clock (32
ps in release 1.2) and hold by 22 ps, and the finish stage reports 6,739 um2
of cells (6,797 in release 1.2).

.. list-table::
   :header-rows: 1

   * - part, mW
     - release 1.2
     - trial layout of 94546e5
   * - registers
     - 5.67
     - 4.49
   * - clock tree and gates
     - 2.96
     - 2.47
   * - nets
     - 1.62
     - 1.67
   * - combinational
     - 0.78
     - 0.82
   * - lane
     - 11.05
     - 9.48

The lane draws 1.58 mW less. The registers gave 1.18 mW of it, close to the
estimate of 1.25 mW, and the clock tree 0.49 mW, since the leaf buffers
behind the new gates switch only when the gates open. Four
lanes at 9.48 mW would take the chip from 75.9 to about 69.6 mW, if the top
is unchanged.

The layouts at the 1.3 outline with the spares, and their whole sign-off
runs, follow below. The proofs against release 1.2, gate activity, enable
mutants and reset read-back of the new gates are in ``runs/proofs.rst`` and
``runs/mutants.rst``.

Layouts of release 1.3
----------------------

Both levels were laid out with the spares and the new gates (commit 0264941;
the lane's stages there take the same inputs as at commit 1f62189) and
judged by whole sign-off runs, the lane's on commit 1f62189 and the top's on
commit e7a58d8, each at eight cores.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - lane power, mW
     - 11.05
     - 9.60
   * - chip power, mW (goal 74 in 1.3, 80 in 1.2)
     - 75.87
     - 70.16
   * - lane setup at SS / hold at FF, ns
     - +0.033 / +0.010
     - +0.042 / +0.009
   * - top setup at SS / hold at FF, ns
     - +0.032 / +0.009
     - +0.013 / +0.011
   * - lane / top static drop
     - 0.18% / 1.40%
     - 0.18% / 1.22%
   * - lane cell area after routing, um2
     - 6,761.2
     - 6,774.2
   * - top cell area after routing, um2
     - 7,304
     - 7,433.4

The lane's sign-off run passed every check but ``record``, whose power moved
from release 1.2's recorded 11.05 mW, and ``mutants``, which stays open at 25
of 30 (``runs/mutants.rst``). The top's run passed every check but
``record`` (power and wire length) and ``levels``, which reads the lane's
verdict. The top's worst setup path at SS is a Gray-coded receive count
crossing into the deskew synchronizers under its 420 ps bound.

A later ``make`` of both levels in the same build folder redid every stage
from synthesis and wrote both final DEFs byte for byte as before (lane
``1ab83fa8b1843e19``, top ``327b53e3857ae1e5``, the first 16 hex digits of
each SHA-256), so the GDS stages, which follow the DEFs' contents, were not
redone. Clean clones of commits f0f45b5 and 3986198 then wrote the same two DEFs. The
top's GDS differed between them only in its library and structure dates,
which its merge step wrote until commit 0dbf5e3; from there the clean clone
of 3986198 and the build folder give the same GDS of both levels (lane
``bdffd108``, top ``78493147``).

On a replaced machine, with the build folder empty, ``make build-jam_lane
build-zaratite_jam`` at commit 85da29c (four threads) wrote the same two DEFs
and the same two GDS files again.

Clusters
--------

The spare stage (``flow/spares.tcl``) runs on the globally placed database,
puts a cluster at each point of a lattice, legalizes it around the taps,
fixes it, and records every spare in ``spares.tsv``. In the lane the lattice
has three rows of clusters 22 um apart, the outer rows 8 um inside the core,
with clusters every 18 um along them and every other row offset by half a
pitch. That reaches every point of the core within 14 um. Clusters are then
added where the most listed registers (the matchers', the sequencer's and
the event counters', 804 flops) lie farther than 9 um. Both limits keep 1 um
back for legalization. At the top the lattice runs over the band's rows at
the same pitch, 40 um between rows of clusters, and a lattice point gets a
cluster only where a row reaches within half a pitch of it, so the short rows
beside the SRAMs are not filled end to end.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - area, um2
     - reach
   * - lane
     - 43 (31 on the lattice, 12 for the registers)
     - 602
     - 63.32
     - listed registers within 8.75 um, other cells within 13.93 um
   * - top
     - 32
     - 448
     - 47.12
     - registers of the band within 26.41 um, other cells within 26.59 um
       (at most 30 um each)
   * - chip (four lanes and the top)
     - 204
     - 2,856
     - 300.4
     -

Figures from ``make check-spares`` on the final DEFs of commit 1f62189's
spare stage, the top's with the lattice rule of the commit after it. The
lane's spares are 1.75% of its other cells, the top's 1.21%.

Lane clock
----------

The lane's new gates move its registers' clock, and the top's constants rest
on the lane's mean core_clk arrival. The lane's ECO stage holds that mean at
release 1.2's with delay stages ahead of the tree's root, which it adds only
when the lane is early. On this release's lane the tree came out 5.1 ps late,
so no stage was added. ``make lane-clock`` times the routed lane alone on the
layout's extraction, arrivals behind the lane's pins in ps:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.2 mean
     - release 1.2 spread
     - release 1.3 mean
     - release 1.3 spread
   * - core_clk, SS
     - 276.6
     - 37.0
     - 281.7
     - 33.0
   * - core_clk, FF
     - 149.4
     - 19.7
     - 152.1
     - 20.0
   * - rx_clk, SS
     - 158.3
     - 12.0
     - 167.1
     - 9.8
   * - rx_clk, FF
     - 83.9
     - 9.2
     - 88.7
     - 8.3
   * - tx_clk, SS
     - 145.3
     - 3.9
     - 126.1
     - 2.9
   * - tx_clk, FF
     - 80.2
     - 4.7
     - 67.3
     - 3.2

A trial layout of the gated lane, whose core the floorplan had sized from
the smaller netlist, came out 21.2 ps early at SS. There the ECO stage's one
BUFx4 stage ahead of the root brought the mean to 278.3 ps at SS and 151.0
ps at FF, with the spread unchanged. The receive and transmit trees are
small, and their means moved by 9 and 19 ps with the lane's placement, within
their skew bounds over all levels (``make clock-figures``).

The top's constants were derived again from this lane
(``flow/top_settings.tcl`` and the ECO stage's change file). Its registers'
target is the lane's mean at SS less the 44.6 ps by which the top's registers
have led it since release 1.1. The tree's SRAM targets moved by the lane's own
5.1 ps. In flat timing the lanes' means behind their pins moved by 0.2, 9.5,
10.4 and 3.6 ps at SS from release 1.2's, since each lane's pin sees its own
slew, so the ECO stage's SRAM targets were calibrated on the first top layout
on this lane against the clock figures on sign-off's extraction, as in
release 1.2.

Spare check on the 1.3 layouts
------------------------------

``make check-spares`` reads each level's final DEF with the kit's cell LEFs
and the record that placement wrote (``spares.tsv``), lists every spare with
its cell, place, orientation and tie, and fails on any item below. We ran it
on the final DEFs of the lane and top laid out with the spares of commit
1f62189, and on their placed DEFs, with the same outcome.

.. code-block:: text

   NOTE 43 clusters, 602 spares, 63.32 um2
   PASS inputs: all 1075 inputs of the logic spares and flops on their cluster's tie
   PASS register reach: 804 listed registers within 8.75 um of a cluster (at most 10.0)
   PASS cell reach: 36,816 other cells within 13.93 um of a cluster (at most 15.0)
   NOTE 32 clusters, 448 spares, 47.12 um2
   PASS band: 32 clusters in the band, 3.024 to 184.032 um by 130.104 to 238.104 um, none in a port column
   PASS register reach: 9,133 registers of the band within 26.41 um of a cluster (at most 30.0), farthest u_config_decoder.g_parser[3].u_parser.template_data[30]$_DFF_P_
   PASS cell reach: 37,705 other cells of the band within 26.59 um of a cluster (at most 30.0), farthest hold20813

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top
   * - spares, every recorded spare in the layout and no other
     - 602 of 602
     - 448 of 448
   * - cells, each its recorded cell
     - pass
     - pass
   * - places, FIXED at the recorded place
     - pass
     - pass
   * - mix, each cluster of the settings' 14 cells
     - 43 clusters
     - 32 clusters
   * - inputs on the cluster's own tie of the kind's polarity
     - 1,075
     - 800
   * - outputs driving no net but the ties' own
     - pass
     - pass
   * - lane: listed registers within 10 um, other cells within 15 um; top:
       registers and other cells of the band within 30 um
     - 8.75 um, 13.93 um
     - 26.41 um, 26.59 um
   * - clusters in the band, none in a port column
     - 
     - pass

Placement reported registers within 8.70 um. The placed DEF, after
legalization, gives 8.75 um, and the final DEF the same, inside the 1 um that
placement held back.

The floorplan check now holds the netlist with scan flops and the spares at
most 58% of the fixed core. The lane reads 57.97%, with 3.6 um2 left:

.. code-block:: text

   PASS utilization: 57.97% of the core (at most 58.0%, 0.03 points or 3.6 um2 left), 6165.8 um2 of the netlist's cells with scan flops and 63.3 um2 of 602 spares

Failing cases
~~~~~~~~~~~~~

``make check-spares-fails`` spoils a copy of a level's final DEF, and where
the fault needs it the record, with one fault each. Every case failed on its
own item alone.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - failed item
   * - missing
     - ``spare_00_inv_2`` taken out of the layout, kept in the record
     - spares
   * - floating
     - ``spare_00_nor2_1`` B taken off its tie net
     - inputs
   * - untied
     - ``spare_00_xor2_1`` A moved to a net of the logic
     - inputs
   * - output
     - ``spare_00_inv_1`` Y driving an inverter of the logic
     - outputs
   * - mix
     - ``spare_00_nand2_2`` taken out of the layout and the record
     - mix
   * - moved
     - ``spare_00_xor2_1`` two sites east in the layout alone
     - places
   * - resized
     - ``spare_00_inv_2`` made INVx2 in the layout alone
     - cells
   * - register_far
     - cluster 12 taken out, a matcher's ``hit_count`` flop 13.72 um away
     - register reach
   * - cell_far
     - cluster 09 taken out, a cell 29.57 um away
     - cell reach
   * - port_column
     - the top's cluster 11 moved 9.072 um west, half into the port column
     - band
   * - band_cell_far
     - the top's cluster 20 taken out, a cell of the band 35.15 um away
     - cell reach

The whole failing run takes about three minutes on the final DEFs.

Open
~~~~

* The top's clusters bunch between the SRAMs. The lattice's rows at 148 and
  220 um run through the rows of SRAMs, and each of their points is moved
  into the nearest row segment that holds a cluster, which is the one
  between the SRAMs. In each of those rows five clusters stand end to end at
  51.6 to 78.8 um and four at 124 to 135 um, where clusters 08 and 29 are
  split around a neighbour. The band's farthest cells, in the gaps between
  paired SRAMs, lie 26.6 um from a cluster, inside the top's bound of 30 um
  (29 um from the lattice's pitches, 18 um along the rows and 40 um between
  them, and 1 um for cell size) but further than the 24.5 um that an
  undisturbed lattice would leave.
* The logic spares' dont_touch is held in the database and not in the DEF,
  so the check does not see it.
* The hand-off spare list was written from these final DEFs by the script
  alone. ``make handoff`` as a whole was not run on them.
