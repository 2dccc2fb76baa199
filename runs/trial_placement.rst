Trial placement of both levels
==============================

Both levels were synthesized at four matchers, floorplanned, scan-swapped,
placed through global placement, stitched and legalized (``make
place-jam_lane place-zaratite_jam`` on commit 48a161b), then timed at the slow
corner with the 5% derates, the locked uncertainties and the SRAMs' 10%.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - core_clk WNS / TNS
     - rx_clk WNS
     - tx_clk WNS
   * - jam_lane
     - func
     - +0.011 / 0
     - +0.093
     - +0.112
   * - jam_lane
     - shift
     - +0.068 / 0
     - +0.093
     - +0.112
   * - zaratite_jam
     - func
     - -0.029 / -0.053 (3 endpoints)
     - +0.761 (worst of rx_clk0 to 3)
     - +0.583
   * - zaratite_jam
     - shift
     - +0.080 / 0
     - +5.272
     - +5.272

Every clock is within 5% of its period. The lane's worst path is the carry of
a 32-bit event counter in the register bank (+11 ps). The top's is the
deskew controller's step-time update, a three-operand 26-bit sum in one
cycle (``step_time + NOMINAL_PERIOD + correction``, -29 ps). Moving part of
that sum ahead does not work, because rx count steps come every two or three
core cycles and each update needs the last one. It is left for the clock tree
and repair stages, which size the chain.

The lane's die is 181.0 x 61.0 um (core 179.3 x 59.9 um, aspect 2.99), at
59.5% after placement. The top's die is 185.1 x 354.2 um, with 6.0 um
channels and a 94 um band. Both pass the floorplan check.

An earlier placement tuned for the func mode alone built the scan-mode reset
bypass (about 600 elastic-buffer flops behind one net) as a chain of small
buffers, which missed rx_clk in shift by 30 ps on 193 endpoints. Placement
now times both modes, and that path meets by 93 ps.

Not run here: hold timing, routing and parasitics.
