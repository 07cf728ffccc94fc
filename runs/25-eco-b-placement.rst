Run 25: revision B's ECO with its gates placed by wire length and revision A held in place
==========================================================================================

Trial of commit 70f9ec3's ECO scripts on run 24's revision A database (the
build of commit b53b9a5), with run 24's revision B netlist
(``1_2_yosys.v``) and patch (``patch.json``). The ECO was run as
``make eco-b`` runs it: ``eco/apply_patch.tcl`` at 8 threads, then two
rounds of ``make eco`` with ``ECO_FREEZE_CLOCK=1 ECO_HOLD_PLACED=1
ECO_SETUP_MARGIN=0.3`` at 7 threads. Then
``signoff run signoff/dse_eco.toml -j 8`` on the result, with the committed
open items and record of run 24.

What run 24 left
----------------

Run 24's third and best attempt ended at setup -0.121 ns into lane 1's
result registers and 175 cells added or moved (limit 150). Its logs gave
three causes:

- The patch's gates were placed one wave at a time, each at the middle of
  the cells placed before it, and never moved again. ``eco_cell_55``
  (``sg13g2_a221oi_1``) stood 212 µm from the ``eco_cell_59`` that it
  alone drives: 40 fF and 0.77 ns on that gate alone, and before the
  repair the extracted setup slack was -1.235 ns (TNS -41.181 ns).
- The repair's detailed placement legalized 41 upsized cells by moving 53
  cells of revision A.
- Each round lost about 0.3 ns of the repaired slack once the changed nets
  were routed again (+0.124 ns repaired, -0.195 ns extracted after the
  first round). The repair had swapped the inputs of 19 cells; the
  parasitics read from the SPEF belong to the pins as they were routed, so
  a swapped pin is timed without the wire it gets.

Changes
-------

- ``eco/apply_patch.tcl``: after the waves, each new gate moves in turn to
  the mean of its nets' centres, each centre taken over the net's other
  cells where they stand; revision A's cells and the new registers on
  their clock leaves stay. The passes stop when the new gates move less
  than 0.1 µm each on average (6 passes here).
- ``flow/eco_repair.tcl`` with ``ECO_HOLD_PLACED``: every cell that the
  repair leaves as it was is ``LOCKED`` around ``detailed_placement``, and
  ``repair_timing -setup`` runs with ``-skip_pin_swap``. Revision A's
  repair does not set it and is unchanged.

Placement of the patch
----------------------

Both placements were written by ``ECO_PLACE_ONLY`` from the same patch;
the figures are the half-perimeters of the nets that the 85 new gates
(``eco_cell_*``, ``eco_fanout_*``) drive.

.. list-table::
   :header-rows: 1

   * - Placement
     - Sum
     - Longest
     - Nets over 100 µm
   * - Waves only (run 24)
     - 4,885 µm
     - 343 µm
     - 14
   * - Waves, then 6 passes (run 25)
     - 4,031 µm
     - 260 µm
     - 9

One register less needed a data buffer (``eco_reg_10`` came within
150 µm of its driver), so the ECO placed 117 new cells, and again moved no
cell of revision A.

The ECO and its repair
----------------------

Slack at the slow corner in functional mode, from the repair's own timing
at the parasitics extracted from the routed database at the start of each
round (``FLW-0975``):

.. list-table::
   :header-rows: 1

   * - Step
     - Run 24, third attempt
     - Run 25
   * - The ECO alone, extracted
     - -1.235 ns (TNS -41.181)
     - -0.460 ns (TNS -6.065)
   * - Round 1: repaired, before rerouting
     - +0.124 ns; 60 resized, 1 buffer, 2 hold buffers, 19 pins swapped
     - +0.318 ns; 22 resized, 1 buffer, 2 hold buffers
   * - Round 1: cells changed, nets rerouted
     - 92 (53 of them moved by legalization), 189
     - 24, 68
   * - Round 2: extracted after round 1
     - -0.195 ns
     - +0.294 ns
   * - Round 2: repaired, cells changed, nets rerouted
     - +0.058 ns, 10, 19
     - +0.307 ns, 3 (2 resized, 1 buffer), 7

The buffer that ``repair_design`` inserts in each round is for a net of 9
loads behind an earlier repair buffer (``fanout20888`` in round 1,
``fanout20895`` in round 2); the repair's own fanout report still lists
one such net after it, while the sign-off's fanout check passes.

Sign-off
--------

``SIGNOFF FAIL dse_eco (not signed off): 28 passed; failed: slack, goals,
record``. The two failures under slack and goals are the open rows of
run 24 for revision B's setup and for its cells added or moved, which
``signoff`` requires removed once nothing fails under them; the record
failures are the two figures that moved from run 24's record. Every other
check passed, mutants (26 of 30 and 18 of 20), frozen, equivalence, DRC
and LVS included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24, third attempt
     - Run 25
   * - Setup, slow corner, functional
     - -0.121 ns
     - +0.306 ns
   * - Hold, fast corner
     - +0.048 ns
     - +0.048 ns
   * - Cells added, moved, resized, removed
     - 122, 53, 41, 23
     - 121, 8, 17, 23
   * - ``eco_cells_added_or_moved`` (at most 150)
     - 175
     - 129
   * - Power, typical corner, workload run
     - 65.37 mW
     - 65.37 mW

The worst functional paths at the slow corner still run from a lane's
``pass_offset`` through the patch into its result registers
(``u_tracker.u_lane0.pass_offset[1]`` to
``u_tracker.u_lane0.result_displacement[0]``, +0.306 ns; lane 1's
``result_displacement[6]``, +0.306 ns), at the repair's 0.3 ns margin.

A second trial with a 0.5 ns margin (the same ECO database, repair only)
changed 45 and 7 cells in its two rounds and read +0.393 ns extracted after
the first; it was not signed off, and the 0.3 ns margin stays.

New registers
-------------

Distances of each new register to the cell that drives its data
(``FLW-0938``): the history bits 4 to 59 µm from the bit before them, the
fitters' held bits 158 and 109 µm from their drivers, the fitters' result
bits 518 and 357 µm and the lanes' flags 928 and 601 µm from the
``sg13g2_buf_8`` next to their drivers, and the first history bit of each
fitter 1,326 and 1,015 µm from the buffer after the lane's flag. The clk_dsp
leaves near the lanes' result logic have no room, so the flags sit at the
nearest leaf with room.

Two runs
--------

The whole ECO ran a second time from the same revision A database, with the
same threads (``eco/apply_patch.tcl`` at 8, the two repair rounds at 7).
``5_route_pre_eco.odb``, ``5_route.odb``, ``6_final.odb``, ``6_final.def``
and ``6_final.v`` of the two runs are byte for byte identical, and so are
the SPEF files but for their ``*DATE`` lines; the ECO and repair logs differ
only in times and memory.
