Views of both levels
====================

A chip takes ``zaratite_jam`` as a hard block, and the top takes ``jam_lane``
four times, so each level has a LEF and a Liberty view for each mode and
corner. We wrote all of them from the routed layouts of release 1.0 (commit
74b07e7), copied with their hash files from the release build, with the
scripts of commit 48aed69, and compared every arc of the twelve Liberty views
with the routed level's own timing in the same mode and corner.

How they are made
-----------------

``flow/views.tcl`` writes every view. ``LEVEL`` names the lane or the top and
``MODE`` the mode, and each corner runs in a session of its own, since a
session with several corners loaded gives the fast view the slow
clock-to-output. A session reads the routed database and its SPEF and the
cells' libraries of its corner. At the top it also reads the lanes' view of
the same mode and corner and the SRAMs' single typical view. As before, the
derates are removed, the clocks' source latency is 0 and every input keeps
its hold check, and the constraints lose ``set_driving_cell``, which the
reading level would otherwise count twice.

The functional views come from the functional SDC. The shift views come from
the shift SDC without its case analysis, which holds ``scan_en``,
``scan_mode`` and the reset pins and would leave them with no arc, and with
the level's ``shift_view`` SDC added in its place:

* ``scan_en`` gets 40% of the 10 ns period at every clock, since it switches
  the chains between shift and capture on the tester's clock. The lane refers
  it to the clock pin, as its scan ports, and the top to the mean clock
  arrival, as its scan ports.
* ``scan_mode`` and the resets (the lane's ``rx_rst_n``, the top's
  ``core_rst_n``, ``tx_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3``) get the
  same budget at every clock. With the synchronizers bypassed they drive the
  registers' resets directly, as the shift SDC's comments say, and the tester
  sets them between shifts.

The lane's shift views are read by the top's. The LEF is written once, in the
functional SS session, and serves both modes.

.. list-table::
   :header-rows: 1

   * - view
     - mode
     - size (bytes)
     - session
     - writing the model
   * - ``jam_lane.lef``
     - both
     - 104,913
     - functional SS
     -
   * - ``jam_lane_ss.lib``, ``_tt``, ``_ff``
     - functional
     - 1,820,376, 1,822,449, 1,866,732
     - 16 to 17 s
     - 10.2 to 11.3 s
   * - ``jam_lane_shift_ss.lib``, ``_tt``, ``_ff``
     - shift
     - 1,834,615, 1,836,298, 1,880,465
     - 17 to 21 s
     - 11.8 to 15.6 s
   * - ``zaratite_jam.lef``
     - both
     - 349,290
     - functional SS
     -
   * - ``zaratite_jam_ss.lib``, ``_tt``, ``_ff``
     - functional
     - 1,722,217, 1,747,643, 1,678,042
     - 13 to 15 s
     - 5.1 to 7.9 s
   * - ``zaratite_jam_shift_ss.lib``, ``_tt``, ``_ff``
     - shift
     - 1,766,546, 1,791,172, 1,720,637
     - 16 to 23 s
     - 6.3 to 10.2 s

The lane's functional views and LEF came out the same byte for byte as the
release build's (``cmp``), so the top's layout stages stayed up to date. The
top's functional views did too. The sessions ran on 3 of the machine's 15
cores, with a load average of about 7 from other work.

The shift views give the new ports these arcs at SS (ps, at ideal edges):

.. list-table::
   :header-rows: 1

   * - level
     - port
     - setup, rise
     - hold, rise
   * - lane
     - ``scan_en``
     - 976.61 (core_clk), 1,069.34 (rx_clk), 946.55 (tx_clk)
     - 96.47, -361.27, -222.80
   * - lane
     - ``scan_mode``
     - 275.76 (core_clk), 468.79 (rx_clk)
     - 115.91, -39.30
   * - lane
     - ``rx_rst_n``
     - 273.63 (core_clk), 429.22 (rx_clk)
     - 254.82, 133.95
   * - top
     - ``scan_en``
     - 1,610.36 (core_clk), 1,565.36 (tx_clk), 1,687.14 to 1,816.25 (rx_clkN)
     - 168.03, 57.58, -1,060.05 to -937.91
   * - top
     - ``scan_mode``
     - 483.36 (core_clk), 359.56 (tx_clk), 566.43 to 688.54 (rx_clkN)
     - 199.66, 74.79, -252.94 to -134.86
   * - top
     - ``core_rst_n``, ``tx_rst_n``
     - 102.02 and 270.29 (core_clk), 292.19 and 479.04 (tx_clk)
     - 317.47 and 130.98, 210.06 and 25.88

``scan_en`` reaches every scan flop and clock gate, so it needs up to 1.8 ns
at the top, well inside the 4 ns it has at 100 MHz.

Comparison
----------

``scripts/view_arcs.tcl`` times the routed level in one mode and corner, with
its SPEF, under the same constraints and changes as the view, and lists every
arc that the timing model holds:

* setup and hold at each input for each clock it reaches, rising and falling
  data. The model times an input from an arrival at 0 and keeps the worst
  margin over the registers that a clock reaches: data less clock plus setup,
  or clock less data plus hold. The script lets each clock launch at every
  input in turn and reads those three parts from the worst path to that
  clock's registers. Port budgets are read as nothing, as the model sets them
  aside, and the inputs' exceptions are taken off, since the model counts each
  register's clock latency even where ``set_max_delay -ignore_clock_latency``
  does not;
* late and early clock-to-output at each output for each clock, rising and
  falling, from the output's latest and earliest arrival of that clock;
* each clock's late and early insertion delay to the registers, rising and
  falling, counting the lanes' trees from their views at the top;
* each clock's minimum period, found before the clock uncertainty is taken
  off, since the model's holds it.

The views hold no recovery or removal arcs. The model folds the recovery and
removal checks at the reset synchronizers' asynchronous pins (6 flip-flops
with an asynchronous reset in the lane, 14 at the top) into the reset pins'
setup and hold arcs, and the script counts them the same way.

Inputs get ideal edges and outputs 10 fF, the load of the constraints, and
the clock uncertainty is 0, as in the model's setup and hold.
``scripts/compare_arcs.py`` reads every arc of the view. It fails an arc that
is missing from the view, cannot be read or differs, and a view arc that the
routed level does not time. It lists every arc it did not compare, with the
reason, in ``build/view_check/LEVEL.MODE.CORNER.skipped``, and prints one
PASS or FAIL line a view.

An output's load axis in the view is the whole net's. Its first point is the
block's own wire and pins, which the view also gives as the pin's
capacitance, so the 10 fF are read on top of that. The top's timing reads the
lane's views the same way: the net at ``u_lane0/reg_rd_data[18]`` holds
12.548 fF, of which 3.316 fF is that lane pin. Read at 10 fF alone, 351 of the
lane's 1,120 clock-to-output arcs at SS were off by more than 1 ps, up to
11.37 ps on the outputs with the longest nets inside the lane.

An arc must agree within 1 ps. A clock-to-output arc may lie up to 2 ps on the
safe side, a late arc higher or an early one lower. Every setup, hold,
insertion and minimum period arc agreed within 0.14 ps, the rounding of the
view's tables and their interpolation. The clock-to-output arcs of all twelve
views lay only on the safe side, by up to 1.04 ps (late arcs +0.00 to +1.04,
early arcs -0.90 to 0.00), and four arcs in each of the top's TT views
exceeded 1 ps. The model takes them from the port driver's own table at one
input slew, and we did not trace the difference further.

The figures are from ``make check-views`` at commit 48aed69. Differences are
the view less the routed level, in ps.

.. list-table::
   :header-rows: 1

   * - view
     - compared
     - setup / hold / clock to output / insertion / period
     - not compared
     - worst clock to output
     - worst other
   * - ``jam_lane_ss``
     - 2,666
     - 764 / 764 / 1,120 / 12 / 6
     - 8
     - +0.58
     - +0.14
   * - ``jam_lane_tt``
     - 2,666
     - 764 / 764 / 1,120 / 12 / 6
     - 8
     - +0.35
     - +0.11
   * - ``jam_lane_ff``
     - 2,666
     - 764 / 764 / 1,120 / 12 / 6
     - 8
     - +0.40
     - +0.06
   * - ``jam_lane_shift_ss``
     - 2,690
     - 776 / 776 / 1,120 / 12 / 6
     - 6
     - +0.58
     - +0.14
   * - ``jam_lane_shift_tt``
     - 2,690
     - 776 / 776 / 1,120 / 12 / 6
     - 6
     - +0.35
     - +0.11
   * - ``jam_lane_shift_ff``
     - 2,690
     - 776 / 776 / 1,120 / 12 / 6
     - 6
     - +0.40
     - +0.06
   * - ``zaratite_jam_ss``
     - 2,710
     - 677 / 677 / 1,328 / 24 / 4
     - 22
     - -0.90
     - -0.06
   * - ``zaratite_jam_tt``
     - 2,710
     - 677 / 677 / 1,328 / 24 / 4
     - 22
     - +1.04
     - -0.02
   * - ``zaratite_jam_ff``
     - 2,710
     - 677 / 677 / 1,328 / 24 / 4
     - 22
     - +0.56
     - -0.03
   * - ``zaratite_jam_shift_ss``
     - 2,780
     - 712 / 712 / 1,328 / 24 / 4
     - 20
     - -0.90
     - +0.06
   * - ``zaratite_jam_shift_tt``
     - 2,780
     - 712 / 712 / 1,328 / 24 / 4
     - 20
     - +1.04
     - +0.06
   * - ``zaratite_jam_shift_ff``
     - 2,780
     - 712 / 712 / 1,328 / 24 / 4
     - 20
     - +0.56
     - +0.04

The worst clock-to-output arcs were ``reg_rd_data[28]`` (late rise) in the
lane at SS, ``scan_out[12]`` (early rise) and ``scan_out[63]`` (late fall) at
the top. Every port of each level has arcs in each view but for those named
below. The arcs not compared are these:

.. list-table::
   :header-rows: 1

   * - arcs
     - views
     - reason
   * - ``min_pulse_width``, rise and fall, at each clock (6 in the lane, 12 at
       the top)
     - all
     - the timer reports only the worst pulse-width check of a clock, not each
       edge's
   * - ``scan_en`` and ``scan_mode``, every kind
     - functional
     - held at 0 by case analysis, so neither the view nor the routed level
       has them
   * - ``minimum_period`` of ``rx_clk0`` to ``rx_clk3``, rise and fall (8)
     - top
     - no path between two registers of these clocks at the top's own level,
       and the view has none either
   * - the output transition tables (1,120 in the lane, 1,328 at the top)
     - all
     - listed, not compared; the delays of the same arcs are

A run of the whole check took 117 s for the twelve sessions, and the failing
case 18 s, on 3 cores.

Failing case
------------

``make check-views-fails`` writes a copy of the top's functional SS view
without the late insertion arcs of rx_clk2, with a word in place of the first
number of core_clk's rising one, with rx_word0[4]'s rising setup 2 ps later,
tx_word1[17]'s late rising clock-to-output 2 ps earlier, and tx_word0[3]'s
early rising clock-to-output 1.5 ps earlier. The check must fail on the first
four and pass the last, which lies on the safe side::

    BAD core_clk max_clock_tree_path rise: values of cell_rise is not a list of numbers: 'late,380.4,382.17,386,393.1,404.48,420.5'
    BAD rx_clk2 max_clock_tree_path rise: missing from the view
    BAD rx_clk2 max_clock_tree_path fall: missing from the view
    BAD tx_word1[17] rising_edge rise late from tx_clk: differs by -1.44 ps, more than 1 ps
    BAD rx_word0[4] setup_rising rise from rx_clk0: differs by +2.00 ps, more than 1 ps
    FAIL zaratite_jam in build/view_check/spoilt_ss.lib: 2705 of 2710 arcs agree, worst +2.00 ps (rx_word0[4] setup_rising rise from rx_clk0); 22 not compared and 1328 transition tables, in build/view_check/spoilt.skipped

Commands
--------

The build folder started as a copy of ``build/jam_lane`` and
``build/zaratite_jam`` from the release build, hash files included, so make
found every stage up to routing, the GDS, the netlist and the SDCs up to
date. Before each make we recomputed the hash stamps it would write, and only
view stages had changed::

    make views-jam_lane
    make shift-views-jam_lane
    make views-zaratite_jam shift-views-zaratite_jam
    make check-views
    make check-views-fails
    make handoff

All six passed at commit 48aed69, with ``PNR`` given ``-threads 3`` and the
sessions held to 3 cores, as other work shared the machine. ``make signoff``
was not run.

Input arcs the model leaves short
---------------------------------

On the layouts of commit 636b863 and later the check failed the lane's SS
views (both modes) on four arcs: the setup of ``core_rst_n_sync`` and
``tx_rst_n_core`` at ``core_clk``, rise and fall, which the view gave 5.9 to
6.5 ps short of the routed lane::

    tx_rst_n_core setup_rising rise from core_clk    205.60    212.14    -6.54
    BAD tx_rst_n_core setup_rising rise from core_clk: differs by -6.54 ps, more than 1 ps

The routed lane's worst path from ``tx_rst_n_core`` ends at
``u_frame_editor.replace_denied[3]`` and runs through ``_53753_``, a
``FAx1``, from its ``CON`` output to its ``SN`` output. With that arc
disabled (``set_disable_timing -from CON -to SN``) the worst path ends at
``u_frame_editor.store_state[1]`` with a margin of 205.73 ps, which is the
view's figure. The timing model leaves out paths through a cell's arc from
one output to another.

The view sessions now time every input's setup and hold after writing the
model, with the procedure that the check uses (``flow/input_margins.tcl``),
and raise an arc that the model gives more than 1 ps short to the timed
margin by adding the difference to its whole table
(``scripts/raise_arcs.py``). Each raised arc is printed in the view's log::

    raised tx_rst_n_core setup_rising rise from core_clk from 205.60 to 212.14 ps
    4 arcs raised in build/jam_lane/views/jam_lane_ss.lib

For a raised arc the check compares the view with the same timing that set
it, so it shows only that the raise was written. Every other arc is still the
model's own. Clock-to-output arcs are not raised.

Shapes inside the die
---------------------

The top's core was the whole die, so the port columns' first and last rows,
their rails and the grid's M5 and M7 straps reached 9 to 23 nm past it, and
the LEF's obstructions with them. The port columns' rows now keep two rows
clear of the die's south and north edges, and the core is drawn in to the
rows before the grid is made (commit 12d8d1f), so no strap ends past the die.
The lanes are still placed on the whole-die core, which their placement
needs.

``make check-outline`` reads each level's GDS (every layer whose bounding
box passes the die is searched shape by shape) and LEF (every ``RECT`` and
``POLYGON`` of the macro), and fails on any shape outside the die of the
level's DEF, naming it.

.. list-table::
   :header-rows: 1

   * - level
     - 1.0 layouts (74b07e7)
     - layouts of commit 12d8d1f
   * - ``jam_lane`` GDS, LEF
     - 0, 0 shapes outside
     - 0, 0 shapes outside
   * - ``zaratite_jam`` GDS
     - 982 shapes outside (M1, M2 and M5 straps, vias, tap and filler cells)
     - 0 shapes outside
   * - ``zaratite_jam`` LEF
     - 57 shapes outside (VDD and VSS pins on M7, obstructions)
     - 0 of 6,307 shapes outside

``make check-outline-fails`` moves the lane LEF's first obstruction 9 nm past
its north edge and must fail on that shape alone::

    outside: OBS layer LVTN line 5431: 0 0.009 181.008 61.029
    FAIL LEF build/checks/outline_case/jam_lane.lef: 1 shapes outside the die

Open
----

* Pulse-width arcs and output transitions are not compared.
* The clock-to-output arcs lie up to 1.04 ps on the safe side of the routed
  timing, for a reason we did not trace.
* Each view session warns that the model leaves out exceptions given with
  ``-through`` or ``-to``. The lane's receive word count (``rx_count_gray``,
  a 250 ps bound) and the top's bounds on the lanes' counts are such
  exceptions, so the chip must keep them in its own constraints.
* The handed-off shift SDCs still hold ``scan_en``, ``scan_mode`` and the
  resets by case analysis. A chip that times those ports in shift mode must
  free them in its own SDC, as the shift views were written.
* No chip-level timing has read the top's views, and only the top's own
  shift views read the lane's.
* A raised arc keeps the shape of the model's table, moved by the difference
  at ideal edges. Its other points were not timed.
* The layout stages pin four threads in ``flow/load.tcl``, so the sessions
  ran four threads on three cores.
