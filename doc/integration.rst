zaratite-jam chip integration
=============================

``zaratite_jam`` is handed to the chip as a hard block, 187.056 x 368.280 um,
routed on M1 to M7. A chip carries two of them, one for each direction of the
link. Each block takes the four receive lanes of one SerDes on one edge and
drives the four transmit lanes of the other SerDes on the opposite edge, with
its own core, receive and transmit clocks and no signal between the two
blocks.

Every figure below is from the layouts of release 1.2 (commit bce950a),
unless the text names another run. They come from the record runs of that
release (lane at commit 307a666, run again on the same layout at commit
eb1687d, and top at commit bce950a) and from the project's own checks run on
those layouts with the record runs' netlists and extraction. SS is the slow
corner (0.63 V, 100 C) and FF the fast one.

Outline and placement
---------------------

The block holds four lanes in a column, lanes 0 and 1 above the band of the
top's logic and its eight SRAMs, lanes 2 and 3 below it. Receive pins stand on
the west edge and transmit pins on the east edge, each group over the height
of its own lane.

* Allowed orientations are R0, MX, MY and R180. MY and R180 put the receive
  pins on the east edge, which the block of the other link direction will
  usually need.
* R90 and R270 are not allowed, because the pins are on M4, a horizontal
  layer, and the supply straps on M7 run north to south.
* The origin must lie on x = k x 0.054 um (the site width) and y = m x
  0.048 um. The pins then stand on the kit's M4 tracks at 0.012 + n x
  0.048 um. The height is 7,672 pitches plus 0.024 um, and a mirrored block
  lands on the same tracks as an unmirrored one.
* The port buffers and their end caps stand at the west and east edges
  themselves. The chip's own rows should keep at least 2 um from the outline,
  as the top keeps from each of its macros.

Routing over the block
----------------------

The block routes signals on M2 to M7 and has supply shapes on M1, M2, M5, M6
and M7. M8 and M9 are unused. The chip must treat the whole outline as
blocked on M1 to M7 and may route over it on M8 and M9 only.

The block's parasitics were extracted with nothing above M7, where 74,300 um
of its signal wire runs. Any chip wire over the block adds coupling that the
block's timing does not contain, so we suggest that M8 over the block carries
only the chip's supply straps and that signals cross on M9.

Pins
----

Every signal pin is a 0.084 x 0.024 um shape on M4 at the die edge. Positions
are the lowest and highest pin centres, from the south edge in R0.

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - bits
     - edge
     - position (um)
   * - ``rx_clk0``, ``rx_rst_n0``, ``rx_word0``
     - in
     - 66
     - west
     - 313.3 to 353.6
   * - ``rx_clk1``, ``rx_rst_n1``, ``rx_word1``
     - in
     - 66
     - west
     - 246.2 to 286.5
   * - ``rx_clk2``, ``rx_rst_n2``, ``rx_word2``
     - in
     - 66
     - west
     - 81.7 to 103.5
   * - ``rx_clk3``, ``rx_rst_n3``, ``rx_word3``
     - in
     - 66
     - west
     - 14.6 to 36.4
   * - ``tx_word0`` to ``tx_word3``
     - out
     - 4 x 64
     - east
     - lane 0 338.7 to 362.3, lane 1 271.6 to 295.2, lane 2 73.0 to 96.6,
       lane 3 5.9 to 29.5
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - in
     - 4
     - west
     - 145.2 to 175.5 (band)
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 2
     - east
     - 157.7 and 145.5 (band)
   * - ``scan_in[64]`` to ``scan_in[75]``
     - in
     - 12
     - west
     - 237.8 to 238.1 (64 to 67) and 130.1 to 130.8 (68 to 75)
   * - ``scan_out[64]`` to ``scan_out[75]``
     - out
     - 12
     - east
     - 183.9 to 185.0
   * - lane N's ``scan_out[16N]`` to ``scan_out[16N+15]``
     - out
     - 16 a lane
     - west
     - within 6 um of the lane's edge toward the band (lane 0 306.0 to 308.6,
       lane 1 238.9 to 241.5, lane 2 126.7 to 129.3, lane 3 59.7 to 62.3)
   * - lane N's ``scan_in[16N+6]`` to ``scan_in[16N+9]``
     - in
     - 4 a lane
     - east
     - level with the lane's other scan pins
   * - lane N's other ``scan_in``
     - in
     - 12 a lane
     - west
     - level with the lane's other scan pins
   * - ``VDD``, ``VSS``
     - supply
     -
     - over the block
     - M7 straps, below

Port timing
-----------

The budgets are those of the signed-off constraints, which ``make handoff``
writes out for each mode (below). Every input is timed as driven by a BUFx4
and every output as loading 10 fF. The chip must therefore buffer near the
pins.

.. list-table::
   :header-rows: 1

   * - ports
     - functional mode
     - shift mode
   * - ``rx_wordN``
     - arrives 0.10 to 1.00 ns after the ``rx_clkN`` edge at the pin
     - 0 to 4.0 ns after the edge
   * - ``tx_wordN``
     - output delay of 1.10 ns for setup and -0.10 ns for hold, against
       the ``tx_clk`` edge at the pin
     - 4.0 ns, from the mean ``tx_clk`` arrival inside the block
   * - ``scan_in``, ``scan_out``
     - 300 ps on ``core_clk`` chains and 993 ps on receive and transmit
       chains, from the mean arrival of the chain's clock
     - 4.0 ns, from the mean arrival of the chain's clock
   * - reset pins
     - asynchronous, 0.8 ns at most to the synchronizers inside, no removal
       check
     - held inactive
   * - ``scan_en``, ``scan_mode``
     - constant 0
     - constant 1

Neither mode's constraints time a change of ``scan_en`` or ``scan_mode``.
The shift-mode views give their setup and hold arcs (Hand-off views, below). Without
those, the tester must change them with the clocks stopped or leave them time
to settle.

Clocks
------

Insertion is the latest arrival of a rising edge at any register, and for
``core_clk`` at any SRAM clock pin too, and skew the spread of those
arrivals, each from the block's clock pin with the 5% derates. They come from
``make clock-figures`` on the routed layouts of release 1.5, in its release
run.

.. list-table::
   :header-rows: 1

   * - clock
     - period, func and shift
     - reaches
     - SS arrival, skew (ps)
     - FF arrival, skew (ps)
     - uncertainty assumed (ps)
   * - ``core_clk``
     - 1.000 ns, 10 ns
     - every lane, the SRAMs, the top's registers
     - 378.9 to 473.4, 94.5
     - 224.2 to 292.6, 68.3
     - setup 30, hold 10
   * - ``tx_clk``
     - 2.482 ns, 10 ns
     - every lane and the top's replica
     - 233.5 to 247.7, 14.2
     - 126.1 to 141.8, 15.7
     - setup 75, hold 10
   * - ``rx_clk0`` to ``rx_clk3``
     - 2.482 ns, 10 ns
     - lane N and its count synchronizer in the top
     - 163.6 to 170.3, 6.7
     - 85.4 to 92.3, 6.9
     - setup 75, hold 10

The eight SRAM clock pins are among ``core_clk``'s sinks: they arrive at
389.2 to 401.9 ps at SS and 229.8 to 237.5 ps at FF, each 39.2 to 67.7 ps ahead of the mean
arrival at its lane's registers at SS, level with the top's earliest
registers.

The mean arrival at the top's port registers, which the scan budgets count
from, is 356.0 ps for ``core_clk`` and 259.4 ps for ``tx_clk`` at SS, and
219.3 and 147.3 ps at FF (sign-off ``clocks`` of the top's record run, without
derates). The lanes' registers arrive later, so the mean over both levels is
about 25 ps later at FF, and the scan outputs also meet hold counted from it,
as the flat timing counts them. The word budgets are referred to the clock
pins, and the insertion above lies inside them. The chip balances to the block's clock pins, not to
its registers.

What the chip must balance:

* ``tx_clk``. The word leaves ``tx_wordN`` 0.45 to 0.76 ns after the
  ``tx_clk`` edge at the pin at SS, and 0.24 to 0.38 ns at FF. The chip's
  longest route to the transmit SerDes, plus the SerDes's setup and the clock
  skew between the block's ``tx_clk`` pin and the SerDes, must fit in
  1.10 ns. Its shortest route, less the SerDes's hold and that skew, must not
  fall below -0.10 ns.
* ``rx_clkN``. Each lane's clock and word travel together from the receive
  SerDes. The chip must route ``rx_clkN`` and ``rx_wordN`` of a lane so that
  the word reaches the pins 0.10 to 1.00 ns after the clock.
* Lane to lane. The block holds its lane match at its own data pins, at
  most 1.682 ns against 2.56 ns, at SS (clock, Gray-bus and latency
  figures, section From the bench to the block's pins). A difference between
  lanes in the chip's ``rx_clkN`` or ``tx_wordN`` routes adds to the match
  seen at the SerDes and must stay well inside the 0.88 ns that is left.
* Between the two blocks. No functional path joins them. If their scan
  chains are joined or share tester channels, their ``core_clk`` and
  ``tx_clk`` pins must be balanced against each other and against the chip's
  scan logic. The two blocks are one layout, and equal pin arrivals give
  equal register arrivals.
* ``core_clk`` against the chip's own logic. In functional mode only the
  scan ports are timed on it, and the clock needs no balance beyond the
  uncertainty above.

Resets
------

Every reset is active low and asynchronous at the pin. It is synchronized
inside the block, and every register is reset synchronously from the output
of its domain's synchronizer. The clocks must therefore run while a reset is
asserted. A pulse must last at least four cycles of the slowest clock of the
mode (10 ns in functional mode, 40 ns in shift mode).

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized into
     - clears
   * - ``core_rst_n``
     - ``core_clk`` once in the top, and with ``tx_rst_n`` into ``tx_clk``
     - the core logic of every lane and of the top, both ends of every
       elastic buffer and tx buffer, the transmit domains and the receive
       word counts. Frames in flight are lost
   * - ``tx_rst_n``
     - ``core_clk`` and ``tx_clk`` in the top
     - every transmit domain and the core side of every tx buffer
   * - ``rx_rst_nN``
     - ``rx_clkN`` and ``core_clk`` inside lane N, and ``core_clk`` in the
       top's deskew controller
     - lane N's receive domain and the core side of its elastic buffer. The
       other lanes are untouched

No order is required. The reset simulation asserts all six from the start,
releases them one after another and then pulses each alone, and the bench
resets each alone in mid-traffic. After a reset the estimate of each word
count is valid after 64 of its steps (about 160 ns). Frames decided before
then are dropped and counted in NOT_SETTLED. We suggest that the chip holds
``rx_rst_nN`` low while lane N's clock recovery is out of lock, because an
unsteady ``rx_clkN`` is outside every constraint.

Mode pins and scan
------------------

.. list-table::
   :header-rows: 1

   * - ``scan_mode``
     - ``scan_en``
     - mode
     - timed by
   * - 0
     - 0
     - functional
     - ``*.func.sdc``
   * - 1
     - 1
     - shift at 100 MHz on every clock. Scan flops take their scan inputs,
       every clock gate is held open, and the reset pins reach the registers
       past their synchronizers, held inactive by the tester
     - ``*.shift.sdc``
   * - 1
     - 0
     - capture. The clocks run as usual and the reset pins bypass their
       synchronizers
     - not signed off as a mode

The block has 76 chains, each on one clock. Chain ``16N+k`` is chain ``k`` of
lane N. The chain order of each level is written by the layout flow
(``build/LEVEL/scan_chains.tsv``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - ``16N`` and ``16N+1``
     - ``rx_clkN``
     - 514
   * - ``16N+2``
     - ``tx_clk``
     - 385
   * - ``16N+3`` to ``16N+15``
     - ``core_clk``
     - 669 or 670
   * - 64 to 74
     - ``core_clk``
     - 826 or 827
   * - 75
     - ``tx_clk``
     - 25

The longest chain has 827 flops. No chain crosses a clock, and the clocks may
shift together or apart. ``make scan-shift`` shifted a pattern through
all 76 chains of the routed netlists in simulation. No test patterns or fault
coverage were made. The SRAMs are in no chain and have no built-in
self-test. They are reached only in-band, by template and duplicate
traffic.

Supplies and static drop
------------------------

``VDD`` and ``VSS`` are 18 straps each on M7, 0.288 um wide, running the whole
height at a pitch of 10.8 um, ``VSS`` centred at x = 2.700 + k x 10.8 um and
``VDD`` at 3.084 + k x 10.8 um in R0. The chip connects to them from M8.
Below M7 the block has its own grid (M6 and M5 at the top, M5 straps in each
lane, M1 and M2 rails).

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - measured static drop
   * - lane, from its M5 pins
     - 1.5%
     - 0.18% (1.15 mV on VDD, 1.28 mV on VSS)
   * - top with its lanes, from the M7 pins
     - 1.5% more, 3.0% in all
     - 1.40% (9.81 mV on VDD, 9.45 mV on VSS)

The drop was computed with ideal supplies on the 18 M7 shapes of each net, at
the TT power of the ``test=workload`` run, 75.9 mW a block with 3 mW taken
for each SRAM. The drop is deepest at the centre of the top's clock trunk,
where the drivers of the gate and lane ribs stand (0.87% in release 1.1,
before the clock gates and their delay stages). The chip's own grid gets
whatever its static budget leaves after the block's 3.0%. The measured 1.40%
rests on the SRAM estimate, so the unused part of the block's share is not
handed to the chip.

The SRAM macro
--------------

The eight SRAMs are ``fakeram_256x64`` from the ASAP7 platform of
OpenROAD-flow-scripts, 16.72 x 42.0 um, two a lane (duplicate buffer in MY,
template store in R0). The kit gives a LEF and one typical Liberty view
(tt, 0.7 V, 25 C) and no layout. The following rest on them and are
estimates:

* timing through the SRAMs at SS and FF, read from the typical view with
  derates of 0.90 and 1.10 instead of 0.95 and 1.05
* power and static drop, with 3 mW for each SRAM, and the clock pin's
  energy from the typical view
* DRC and LVS, where the SRAMs are black boxes with their LEF pins. The top's
  GDS holds empty cells of that name.

Since release 1.2 each SRAM is clocked through a clock gate of its own,
which opens only in cycles with an access and always in shift mode, and which
is the SRAM's leaf driver. The layout puts each SRAM's clock pin with the
top's earliest registers, inside the ``core_clk`` skew over all levels, and
the read paths and the input hold keep their margins (section Clocks). A chip that uses real
memories must fill those cells, trim those gates again for the memories'
clock pins, and sign the top off again with the memories' own views.

Hand-off views
--------------

``make handoff`` fills ``build/handoff/LEVEL/`` from the routed layouts of
each level, with ``commit`` and ``sha256sums`` beside the views. Release 1.2
was handed off from a clean clone of commit bce950a, pulled to commit
c41b4f0 after its ``make signoff`` with ``--release`` (both sign-off runs
passed, and the one own check that failed on a wrong path passed once the
path was mended), and both folders name c41b4f0.
Each holds the level's LEF, its Liberty views of both modes at SS, TT and FF,
the GDS, netlist, SPEF and both SDCs. From release 1.3 each also holds a list
of its spare cells.

Both levels are laid out from the repository's RTL. The lane's folder holds
the routed lane, and the top's the top's GDS with the lane in all four places.

.. list-table::
   :header-rows: 1

   * - view
     - ``jam_lane``
     - ``zaratite_jam``
     - made by
     - checked by
   * - GDS
     - yes
     - yes, with the lane's GDS inside and empty SRAM cells
     - the layout's DEF merged with the cells' GDS
     - sign-off ``drc`` (258 rules on a sample of windows, the rules that
       stock blocks break left out) and ``lvs`` (wires traced to cell pins,
       as the kit has no LVS deck), and both against the database
   * - netlist
     - yes
     - yes
     - written from the routed database without taps and fill
     - lane: ``make equiv-jam_lane`` proves it equal to the RTL. Top:
       sign-off's ``equiv`` and ``rtl`` checks prove the netlist that
       sign-off writes from the same layout. The handed-off file was not
       compared with it
   * - SPEF
     - yes
     - yes
     - the layout flow's one extraction with the kit's RC rules
     - sign-off extracts its own for each corner and does not read this one
   * - SDC, func and shift
     - yes
     - yes
     - written from the routed database, every port budget tied to its
       reference pin, so that it reads without the sign-off helper
     - no check of the project reads it back. For this note the
       top's pair was read once with the handed-off netlist, SPEF and lane views at
       SS, on the layouts of commit 45549dc. It gave no errors, and worst
       setup came within 4 ps of sign-off's. This was not repeated on the
       layouts of releases 1.0, 1.1 or 1.2
   * - LEF
     - yes
     - yes
     - an abstract with every used layer blocked, from the SS session
     - the top's sign-off ``macros`` check found no difference from the LEF
       the top was made with
   * - Liberty, func and shift, SS, TT and FF
     - yes
     - yes
     - a timing model of the routed level with its SPEF, without derates or
       source latency, keeping the hold check of every input, one mode and
       corner a session
     - ``make check-views`` compares every arc of each view with the routed
       level's timing (below). The lane's functional views are also used by
       the top's layout and sign-off, and flat timing of both levels
       without them passes too (func setup +37 ps at SS, hold +6 ps at FF)

   * - spare list
     - yes, in the lane's coordinates
     - yes, each lane's spares in the top's coordinates (``u_laneN/`` before
       the name), then the top's own
     - read from the final DEFs, each lane's spares moved by its instance's
       origin and orientation (lanes 2 and 3 mirrored, MX)
     - ``make check-spares`` on the same DEFs. The top's list was compared
       once with the merged top GDS, where all 2,408 lane spares stood at
       their listed place and orientation

The chain order is not in the hand-off folders, and a chip that makes its own
test patterns needs it.

Spare cells
~~~~~~~~~~~

Each level's ``LEVEL.spares.tsv`` lists one spare a line: its instance,
cell, kind, the x and y of its lower left corner in um, its DEF orientation
and the tie of its inputs. Every spare is FIXED, and its outputs are open.
Clusters hold 14 cells in one row: two INVx1, a BUFx4, two NAND2x1, two
NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1 and an XOR2x1 in LVT, a DFFHQNx1
in RVT, and the TIELOx1 and TIEHIx1 that hold their inputs (tie ``-``). The
NAND2, AOI21 and AOI22 inputs are tied high and all others low, the flop's
clock and data among them, so the flop never toggles and is on no scan
chain.

The LEF and Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~

``zaratite_jam.lef`` is what the chip reads for placement. It has the
outline, 678 signal pins on M4 (392 on the west edge and 286 on the east),
VDD and VSS with their M7 straps, and obstructions on M1 to M7. The Liberty
views are written from the routed top with its four lanes as the lane's are,
one mode and corner a session, from the mode's constraints without driving
cells, with derates removed and source latency 0. The chip adds its own
derates and uncertainty. Each level's hand-off folder holds one view for
each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - functional, 1.0 GHz core_clk, 2.482 ns rx_clkN and tx_clk
     - ``zaratite_jam_ss.lib``
     - ``zaratite_jam_tt.lib``
     - ``zaratite_jam_ff.lib``
   * - shift, every clock at 100 MHz
     - ``zaratite_jam_shift_ss.lib``
     - ``zaratite_jam_shift_tt.lib``
     - ``zaratite_jam_shift_ff.lib``

Setup is judged on the SS view of the mode and hold on the FF view, since
each view holds only its own corner's delays. The TT views serve typical
timing. The lane's views are named alike (``jam_lane_ss.lib`` to
``jam_lane_shift_ff.lib``), and the top's shift views were written with the
lane's shift views inside. One LEF serves both modes.

In the functional views ``scan_en`` and ``scan_mode`` have no arcs, as the
functional constraints hold them at 0. The shift views were written with
``scan_en``, ``scan_mode`` and the reset pins free, so they give those ports
setup and hold arcs at every clock they reach. The reset pins' arcs include
the recovery and removal checks at the reset synchronizers, as the views hold
no arcs of those kinds. ``scan_en`` needs up to 2.1 ns before an ``rx_clkN``
edge at SS (``rx_clk0``). A chip that times these ports in shift mode must
free them in its own constraints, since the handed-off shift SDC still holds
them. The views leave out the bounds that the constraints give with
``-through`` or ``-to``, among them the 440 ps bound on the lanes' word
counts, so the chip keeps those in its own constraints.

``make check-views`` times each level routed, with its SPEF, in each mode and
corner, and compares every arc of each view with it: setup and hold at each
input, late and early clock-to-output at each output, and each clock's
insertion delays and minimum period. On the 1.2 layouts all twelve views
passed, 2,666 to 2,780 arcs a view, the worst by +1.01 ps, a late
clock-to-output arc of the top (on the 1.1 layouts setup, hold, insertion and
period agreed within 0.13 ps, and the clock-to-output arcs differed by up to
1.06 ps, always on the chip's safe side, late arcs reading high and early
ones low). Pulse-width arcs and output
transitions were not compared, and each result lists the arcs it left out
(8 in a functional and 6 in a shift view of the lane, 22 and 20 in the
top's, besides the transition tables).

The timing model leaves out paths through a cell's arc from one output to
another, so it can give an input's setup short of the routed level's. The
view sessions therefore time every input's setup and hold after writing the
model and raise any arc that is more than 1 ps short to the timed margin,
moving its whole table. On the 1.2 layouts no arc of any view needed a
raise. On the 1.1 layouts this raised four arcs in each of
the lane's SS views, functional and shift: the setup of ``core_rst_n_sync``
and ``tx_rst_n_core`` at ``core_clk``, rise and fall, by 5.9 to 6.5 ps (to
211.65 to 212.35 ps). No TT or FF view and none of the top's needed a raise.
The check compares a raised arc with the timing that set it, so it shows only
that the raise was written, and the other points of a raised table were not
timed.
