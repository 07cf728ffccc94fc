Runs 14 to 19: revision B's ECO made provable
==============================================

Trials of ``make eco-b-apply`` on run 12's revision A database (the same
layout as ``build/dse`` of a clean ``make signoff``), each followed by
``signoff run signoff/dse_eco.toml -D work=runNN`` where a database was
finished. Run 13 (``13-eco-b-trial.rst``) had failed equivalence on two
registers of lane 0 and routed none of the new nets.

Run 14 (commit 27aefba and the first fixes of ``eco/apply_patch.tcl``)
--------------------------------------------------------------------------

The netlist difference now draws a quarter of its patterns sparse or dense,
maps the patch's gates again with ABC (133 copied gates became 114) and keeps
new loads under the fanout limit by moving them within buffer trees. The
patch simulated equal at every register pin. The ECO added 141 cells and 6
fanout buffers, removed 51 cells that drove nothing, and the router's
antenna repair added 6 diodes: 153 cells.

``signoff run ... --only equiv,frozen,goals,electrical``: frozen passed;
equiv failed on 43 of 10,949 registers (lane 0: finished, low, offset[0];
lane 1: finished, low, offset, result displacement and quality, seed write
offset); electrical failed on one data slew (2.606 ns at a new register's D,
a long wire), three fanout overloads and the two spare outputs, which had no
port buffer.

Yosys's SAT solver on the cones of lane 1's ``finished`` register gave the
counterexample: a quality of 127 against a threshold of 255 at one frame
cycle, with the lane active. No random pattern reaches that; the simulation
had also taken a net that is 0 on all 16,384 patterns for a constant.

Runs 15 to 17
-------------

Run 15 checked the ECO script's changes on run 14's patch: dead logic is
removed before the fanout buffers (3 buffers instead of 6), constant nets are
left to the tie pass, scan enable comes from a tree net with room. Layer
jumpers (``repair_antennas -jumper_only``) inserted none, and 6 diodes
followed. Run 16 was stopped when the proof below was ready. Run 17 is a set
of placed-only trials (``ECO_PLACE_ONLY=1``) of the cell reuse and the data
buffers below.

Run 18 (commit e601ea7)
-----------------------

``eco/netlist_diff.py`` proves each private-pin rewiring and each
shared-net substitution before it takes it, takes a net as constant only
where a tie cell drives it, and proves the final patch: 149 sinks and ports
and 138 matched nets, all proved. 20 of 20 rewirings and 29 of 108
substitution candidates were refused by the proof. The patch: 118 gates (two
of them port buffers on res0_spare and res1_spare) and 26 registers.

``eco/apply_patch.tcl`` reused in place 30 cells that the change freed, for
new gates of their kind within 60 µm, removed 19, added 2 fanout buffers,
placed 116 new cells and moved no cell of revision A; 378 nets were
rerouted, the router ended at 0 violations, and 5 diodes were added for
antennas. The ECO took 30 minutes at 6 threads.

Sign-off::

    SIGNOFF FAIL dse_eco (not signed off): 28 passed; failed: slack, electrical, record

- equiv passed (6 of 6: ports, 190 outputs, 10,949 registers' next states,
  clocks, resets, 1,540 macro inputs), and rtl, gatesim, frozen (26 new
  registers as allowed sinks), DRC, LVS, IR and the goal passed:
  ``eco_cells_added_or_moved`` = 116 of at most 150.
- slack: setup -0.421 ns at slow, functional mode, from
  ``u_tracker.u_lane1.pass_offset[1]`` to the new register ``eco_reg_25``
  (lane 1's realignment flag). The register sits on the nearest clock leaf
  with room, 766 µm from its driver, a ``sg13g2_a22oi_1`` that took 1.66 ns
  into 139 fF. Hold +0.052 ns.
- electrical: net ``_035796_`` had 8 loads; its one new load went to a
  buffer, which is a load itself, so the driver still saw 9.
- record: no row for dse_eco yet.

Run 19 (commit 0994a7f)
-----------------------

A ``sg13g2_buf_8`` next to the driver takes the data wire of each new
register whose leaf lies over 150 µm from its driver (8 registers, 221 to
1,050 µm), and a fanout buffer takes as many old loads as the limit needs.
124 cells placed, none of revision A moved, 30 reused, 19 removed; 386 nets
rerouted by the ECO, 0 router violations, and 12 antenna diodes on the long
data wires. The ECO took 33 minutes at 4 threads.

Sign-off (``-D work=run19 -j 6``)::

    SIGNOFF FAIL dse_eco (not signed off): 30 passed; failed: record

Every check but the record passed (there is no row for dse_eco before the
final run writes one): equiv 6 of 6, rtl, gatesim (24 of 24), frozen
(``cells_added`` 124, ``cells_moved`` 0, ``cells_removed`` 19,
``cells_resized`` 0, ``nets_rerouted`` 489; the 12 diodes are not counted as
added), goals (``eco_cells_added_or_moved`` 124 of at most 150), slack
(setup +0.082 ns at slow, functional mode, into ``eco_reg_22``, lane 1's new
fitter start copy, 221 µm from its driver; shift +1.463 ns; hold +0.052 ns),
electrical, DRC 0, LVS, IR 0.141%, power 141.07 mW.
