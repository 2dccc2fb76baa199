Matchers per lane
=================

The lane's size is set by ``NUM_MATCHERS``. We synthesized both levels at the
planned eight matchers and counted cells (``make cells``, figures in
``synthesis_cells.csv``).

.. list-table::
   :header-rows: 1

   * - NUM_MATCHERS
     - lane cells
     - top cells
     - four lanes and top
     - commit
   * - 8
     - 36,144
     - 29,719
     - 174,295
     - 48a161b
   * - 4
     - 33,106
     - 29,719
     - 162,143
     - f4e3aec

A matcher costs about 760 cells, so no setting from 4 to 12 reaches the
118,000 of the plan, and four comes nearest. The default is now 4.

The lane is larger than planned because the delay line (32 entries of a
frame word with its tags) and the register bank with its counters are held in
flip-flops, 10,119 of them at four matchers. The top's 29,719 cells are mostly
the configuration decoder's four parsers with their 16-entry write and read
queues (9,003 flip-flops at the top). Both stay within the sign-off size bar
(1.5 times the planned cells of each level's limits).

The first synthesis ran on RTL that was still uncommitted, so the eight-matcher
row was made again on commit 48a161b with ``make cells NUM_MATCHERS=8``, which
builds a trial lane in a folder of its own. Its counts equal the first run's.
