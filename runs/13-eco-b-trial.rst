Run 13: trial of revision B's ECO on run 11's database
=======================================================

``make eco-b`` was run on run 11's revision A database (the same layout as
run 12 before ``drc-fix``), then ``signoff run signoff/dse_eco.toml -D
work=run11 -j 6``. Commit of the ECO scripts: 5fd2fa2.

The netlist difference (``eco/netlist_diff.py``, 16,384 random patterns)
found 80 register and SRAM pins and 2 ports whose drivers change. It mended
67 of them by substituting 12 shared nets, rewired 48 gate pins, and drove 2
pins from new logic: 112 new gates and 26 new registers (13 a lane: the
tracker's flag, ten history bits of the strain fitter on its gated history
clock, its hold and output registers). Simulated against the new netlist, the
patched database differed at 0 register pins. ``eco/apply_patch.tcl`` added
138 cells, moved no cell of revision A, removed 30 cells that drove nothing,
put each register on a clock net of its own root with room and into the scan
chain, and the router ended at 0 violations after rerouting 302 nets.

Sign-off::

    SIGNOFF FAIL dse_eco (not signed off): 20 passed; failed: gatesim, equiv, rtl, routing, power, ir, drc, lvs, parasitics, electrical, record

- frozen passes (ports, pins, pin order, outline, clock tree, with the 26
  new registers as allowed sinks), and the goal of at most 150 cells added or
  moved passes (138).
- parasitics: 138 new nets have no parasitics. The nets were created before
  ``global_route -start_incremental``, so the incremental router never saw
  them and they stayed unrouted; routing, power, IR, LVS and DRC follow from
  that. The script now starts the incremental route before any edit.
- equiv: 2 of 10,949 registers differ from the resynthesized netlist,
  ``u_tracker.u_lane0.finished`` and ``u_tracker.u_lane0.low``; gate-level
  simulation of ``test=realign`` and ``test=alias`` fails on lane 0's
  quality. The random-pattern match does not prove a substitution, and these
  two were not found by it. Not yet diagnosed.
- electrical: 9 pins over the fanout limit of 8, where rewired pins joined
  nets of revision A. The script now buffers such loads; its next trial
  (run 13b, not finished) added 17 buffers, which takes the ECO to 155 cells,
  over the goal of 150.

Revision B is not signed off.
