Run 27: release 1.1, both revisions signed off in one make signoff
===================================================================

``SIGNOFF_JOBS=8 RECORD=1 make signoff`` ran on a clean clone of commit
0a488c8 with an empty build folder. It rebuilt revision A from synthesis
to GDS (103 minutes), signed it off, ran the own checks and wrote its
views, then ran revision B's ECO on that database (69 minutes), signed it
off and ran its own checks and views; 258 minutes in all. The script
ended with exit status 0::

    signoff: open and listed in tb/pending: clock_report clock_report_fault clock_report_b
    signoff: failed and not listed: none
    24 passed, 3 failed

Commit 0a488c8 adds the further bench cases of revision A
(``tests/extra``, run by ``[[extra_bench]]`` in ``signoff/dse.toml``).
Its ``rtl/``, ``constraints/``, ``flow/`` and ``eco/rtl.patch`` are those
of runs 24 and 26, and the databases came out the same:

* revision A's ``6_final.odb`` is byte-identical to run 24's, and its
  ``1_2_yosys.v`` too; the repair rounds changed 249 and 23 cells, as in
  run 24;
* revision B's ``6_final.def`` and ``6_final.v`` are byte-identical to
  run 26's, and ``make eco-b-repeat`` gave the same patch under both hash
  seeds;
* the sign-off figures of both revisions equal runs 24 and 26 to the last
  digit, but for the mutants and the bench's simulation time;
  ``runs/signoff.csv`` came out unchanged from ``--record``;
* the worst paths, generated again by ``scripts/worst_paths.py`` from this
  run's reports, equal ``runs/24-worst-paths-a.rst`` and
  ``runs/26-worst-paths-b.rst`` line for line but for their headers, and
  the Liberty views of both revisions are byte-identical to run 26's.

Revision A
----------

The kit's deck found no marker before the sign-off, and the sign-off ran
once::

    SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 26 of 30 (limit 26) and 18 of 20 with the further
cases: ``adjacent`` caught mutant 9 and ``boundary`` mutant 19. The
survivors are 17, 22, 26 and 30 of the first draw and 97 and 100 of the
control draw (README, Open items). The command notes 80.0% (24 of 30) by
the locked bench alone, which is what a release counts.

===================================  ====================
Figure                               Run 27
===================================  ====================
Setup, func, slow (clk_dsp)          +0.437 ns
Setup, shift, slow                   +2.341 ns
Setup, hclk, slow                    +3.244 ns
Hold, slow / fast                    +0.086 / +0.049 ns
Power, typical, workload run         65.321 mW
Clock power                          15.927 mW
Flip-flops                           30.719 mW
Clock-pin slew at typical            103.3 ps
Register skew (sign-off)             1.007 ns
Port register skew, slow             0.216 / 0.140 ns
IR drop VDD / VSS                    0.091 / 0.078 %
Placed cells                         90,327
Utilization                          55.2 %
DRC markers / router violations      0 / 0
Lines / branches covered             100 % / 97.8 %
Mutants                              26 of 30, 18 of 20
===================================  ====================

Revision B
----------

The deck found no marker, and the sign-off ran once::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.306 ns (functional, slow), +2.341 ns (shift), hclk +3.245 ns,
hold +0.084 ns (slow) and +0.048 ns (fast), 129 cells added or moved (121
added, 8 moved; limit 150), 65.369 mW, mutants 26 of 30 and 18 of 20.

Each new register's distance to the cell that drives its data
(``FLW-0938``) is as in run 26: the history bits 4 to 59 µm from the bit
before them, the fitters' held bits 158 and 109 µm, the fitters' result
bits 518 and 357 µm, and the lanes' flags 928 and 601 µm. Read on this
run's database, the lanes' flags sit where their data comes from, not
where it ends:

* lane 0's flag (``eco_reg_24``) stands at (1364, 408) µm on the free
  clk_dsp leaf ``clkbuf_leaf_578`` (8 sinks), beside the tracker angle's
  registers; the ``sg13g2_a21oi_1`` that gives its data stands at (2101,
  597) µm, behind a ``sg13g2_buf_8``;
* lane 1's flag (``eco_reg_25``) stands on the same leaf at (1345, 386)
  µm, and its data gate at (1825, 514) µm;
* lane 0's result registers of revision A (``result_quality``) stand at
  about (2190, 650) µm on leaves ``clkbuf_leaf_496`` to ``498`` with 4
  sinks each, so leaves with room lie next to them.

``eco/apply_patch.tcl`` chooses a register's leaf at the centre of the
nets that feed its data, through two levels of new gates, before the new
gates are placed; the gates are then placed by wire length toward their
other nets, and the last gate of each lane flag's cone went east toward
the result logic. Choosing the leaf after the gates are placed, or at the
register's loads, is not done.

Own checks
----------

Passed on both revisions: the power tables, the four-state reset check,
the scan shift through every chain (and the planted chain fault), the
utilization checks, the integration tables, the grid comparison of
revision B with revision A (and its planted strap fault), and the views.
Failed, as listed in ``tb/pending``: the clock report on revision A
(clk_dsp insertion 2.334 / 2.852 / 3.350 ns, register skew 1.016 ns at the
slow corner against the report's own 0.50 ns, 0.441 ns at the fast corner
against 0.40 ns) and on revision B (1.019 ns, longest insertion 3.354 ns),
and the report's planted fault, which is caught but fails on those too.

Release
-------

``signoff run --release`` ran on this run's build in the same clone, on
each revision (four threads each, side by side), after the run; the record
it compares with is the committed ``runs/signoff.csv``, which the run left
unchanged::

    SIGNOFF FAIL dse (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dse_eco: 31 passed; not applicable: rebuilt, levels, faults

A release counts the design's own bench alone, without the further cases:
revision A's mutants are then 24 of 30 (80%, limit 85%), with mutants 9 and
19 among the survivors. The locked bench cannot take the further cases, so
revision A's release stays failed on this check.
