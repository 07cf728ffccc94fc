Run 20: both revisions signed off by one make signoff (commit 0994a7f)
======================================================================

Build
-----

``SIGNOFF_JOBS=8 RECORD=1 make signoff`` on a clean clone of commit 27aefba,
with ``build`` on an empty folder, built revision A from synthesis to the
second ECO round and GDS in 7,281 s (121 minutes); that run was stopped after
its build, since its revision B steps were those of an older ECO. Commit
0994a7f has the same ``rtl/``, ``constraints/`` and ``flow/``.

Run 20 is ``SKIP_BUILD=1 RECORD=1 SIGNOFF_JOBS=8 make signoff`` on a clean
clone of commit 0994a7f, with ``build`` on that folder. It writes
``build/signoff-checks/*.log``; the excerpts below are from them.

Revision A
----------

First sign-off: ``SIGNOFF FAIL dse (not signed off): 28 passed; failed:
drc``, on run 12's one marker::

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1773.12, 1244.29) in dse

``make drc-fix`` rerouted nets ``_100236_`` and ``net23141`` (874 s), and the
second sign-off gave::

    SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the figures of run 12 (``runs/signoff.csv`` written again unchanged):
setup +0.170 ns (functional) and +1.463 ns (shift) at slow, hold +0.154 ns
(slow) and +0.052 ns (fast), IR 0.141% (VDD) and 0.111% (VSS), 141.0 mW, DRC
0, LVS clean, 101,466 placed cells, 59.0% utilization.

Own checks, each with its planted fault, all passed: four-state reset check,
scan shift through all eight chains (374 s), clock report (72 passed),
utilization, integration tables (64 passed), and the views
(``build/views/a``, 154 s).

Revision B: the ECO
-------------------

``make eco-b`` synthesized revision B's patched RTL and ran the ECO on
revision A's final database (after ``drc-fix``).

Netlist difference (``eco/netlist_diff.py``, 16,384 patterns, proofs with
Yosys's SAT solver): 80 register and SRAM pins and 2 ports change their
driver. 12 shared nets were substituted, mending 79 sinks; 29 of 108
substitution candidates and 20 of 20 private-pin rewirings were refused by
their proofs. The final patch proved on all 149 sinks and ports and 138
matched nets: 118 gates (two of them port buffers) and 26 registers.

ECO on the database (``eco/apply_patch.tcl``):

- 144 cells of the patch created, 47 pins of revision A rewired;
- 30 cells that the change freed reused in place for new gates of their kind
  within 60 µm, 19 freed cells removed;
- 2 fanout buffers (nets ``_035796_`` and ``u_tracker.pass_offset[5]``, each
  at 9 loads);
- 8 ``sg13g2_buf_8`` data buffers, for new registers 221 to 1,050 µm from
  their drivers;
- each new register on the nearest clock leaf of its own root with room and
  in the scan chain there; 124 new cells placed, 0 cells of revision A moved;
- 386 nets rerouted (router: 0 violations), 7 antenna violations mended by
  12 diodes, 0 left; 1,010 s for this stage, 1,691 s for ``make eco-b`` in
  all (synthesis, difference, ECO, finish and GDS).

The patch is the same file as run 19's, and revision A's final database
gave the same netlist dump as run 12's.

Revision B: sign-off
--------------------

``signoff run signoff/dse_eco.toml --record`` passed at the first run::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

- equiv: 6 of 6, the ECO'd database proved equal to the resynthesized
  revision B netlist (10,949 registers' next states, clocks, resets and
  sets, 190 outputs, 1,540 SRAM inputs), and rtl proved that netlist
  against revision B's patched RTL; the bench's 16 items and gate-level
  simulation (24 of 24) passed.
- frozen: ports, pins, pin order, outline and clock tree kept, with the 26
  new registers as the only added clock sinks; ``cells_added`` 124,
  ``cells_moved`` 0, ``cells_removed`` 19, ``cells_resized`` 0,
  ``nets_rerouted`` 489. The 12 antenna diodes are not counted as added
  cells; with them the ECO would count 136.
- goals: ``eco_cells_added_or_moved`` 124 (at most 150), cycles per result
  96, latency 640 with spread 0, die 3,616,544 µm².
- Slack before (revision A) and after (revision B), slow corner: setup
  +0.170 and +0.082 ns (functional; the new worst path ends at ``eco_reg_22``,
  lane 1's new fitter start register, behind its data buffer), +1.463 and
  +1.463 ns (shift); hold +0.154 and +0.154 ns (slow), +0.052 and +0.052 ns
  (fast).
- DRC 0 markers at the first run, LVS clean, IR 0.141% (VDD) and 0.116%
  (VSS), 141.07 mW, 101,583 placed cells, 59.1% utilization, worst SRAM
  input slew 0.524 of 0.595 ns, mutants 27 of 30 and 17 of 20.

The figures equal run 19's, on the same revision A layout.

Own checks on revision B (their planted faults run on revision A):
four-state reset check on the patched RTL (3 s), scan shift through all
eight chains with the 26 new registers in them (10,949 scan flip-flops, every
flip-flop in order, 358 s), clock report (72 passed), utilization (59.09%),
integration tables against revision B's database (64 passed), and the views
(``build/views/b``, 163 s). The step summary: ``21 passed, 0 failed``, with
nothing listed in ``signoff/pending``. The whole run took about 92 minutes of
steps (5,493 s), the build aside.

The views: ``make view-figures`` gives revision B's insertion delays within
3 ps of revision A's (integration notes, Views); the two LEF abstracts are
the same file; revision B's netlists keep 88 antenna diodes (revision A's
76); only revision B's models have arcs on res0_spare and res1_spare.

Release
-------

A release compares its figures with the committed record and cannot write
it, so it ran after the record. On clean clones of the commits that carry
the record (0994a7f for revision A, whose rows run 20 wrote again unchanged;
ab7e4dd for revision B), with ``build`` on run 20's folder:

- ``signoff run signoff/dse.toml --release -j 4 --out
  build/signoff/dse-release``: ``SIGNOFF PASS dse: 30 passed; not
  applicable: frozen, rebuilt, levels, faults`` (the record check passed).
- ``signoff run signoff/dse_eco.toml --release -j 6 --out
  build/signoff/dse_eco-release``: ``SIGNOFF PASS dse_eco: 31 passed; not
  applicable: rebuilt, levels, faults``.

Both releases leave out the kit's extra DRC rules (over 10,000 cells) and
the density rules, as every sign-off of this block does.
