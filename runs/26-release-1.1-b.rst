Run 26: release 1.1, revision B signed off
==========================================

``SKIP_BUILD=1 RECORD=1 make signoff`` (eight threads) ran on a clean clone
of commit f4a59d5, with a copy of run 24's revision A results (the build of
commit b53b9a5 from an empty folder) in its ``build/dse``. ``rtl/``,
``constraints/`` and the flow scripts that build revision A are the same in
both commits; the commits between them change revision B's ECO
(``eco/``, ``flow/eco_repair.tcl`` under ``ECO_HOLD_PLACED``, the
``eco-b`` target), the open items, checks and documents. The run took
about 146 minutes, 66 of them in ``make eco-b``.

Revision A
----------

The kit's deck found no marker before the sign-off, and the sign-off ran
once::

    SIGNOFF OPEN dse (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals run 24's (``runs/24-release-1.1.rst``): setup +0.437 ns
(functional) and +2.341 ns (shift) at the slow corner, hold +0.086 ns slow
and +0.049 ns fast, 65.321 mW, IR drop 0.091% and 0.078%, 0 DRC markers;
mutants 24 of 30 (limit 26) and 18 of 20 with the locked bench.
``signoff run signoff/dse.toml --release`` on this run's build::

    SIGNOFF FAIL dse (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Revision B
----------

``make eco-b`` synthesized revision B and ran the ECO of commit 70f9ec3:
the patch placed by wire length (6 passes), 117 new cells placed with no
cell of revision A moved, 357 nets rerouted; then two repair rounds at
extracted parasitics with revision A's unchanged cells held in place. The
repair's own timing read -0.460 ns before the first round, +0.294 ns
extracted after it, and +0.307 ns after the second; the rounds changed 24
and 3 cells. ``6_final.def`` and ``6_final.v`` are byte for byte the same
as trial run 25's, whose repair ran at seven threads. ``make eco-b-repeat``
gave the same patch under both hash seeds.

The deck found no marker, and the sign-off ran once::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

===================================  ======================  ======================
Figure                               Run 24 (third attempt)  Run 26
===================================  ======================  ======================
Setup, func, slow (clk_dsp)          −0.121 ns               +0.306 ns
Setup, shift, slow                   +2.341 ns               +2.341 ns
Setup, hclk, slow                    +3.245 ns               +3.245 ns
Hold, slow / fast                    +0.084 / +0.048 ns      +0.084 / +0.048 ns
Cells added / moved                  122 / 53                121 / 8
Cells resized / removed              41 / 23                 17 / 23
eco_cells_added_or_moved (max 150)   175                     129
Power, typical, workload run         65.367 mW               65.369 mW
Port register skew, slow             0.219 / 0.140 ns        0.220 / 0.140 ns
Register skew (sign-off)             —                       1.011 ns
Clock-pin slew at typical            103.3 ps                103.3 ps
IR drop VDD                          0.091 %                 0.091 %
Mutants                              26 of 30, 18 of 20      26 of 30, 18 of 20
Coverage, lines / branches           99.9 / 97.7 %           99.9 / 97.7 %
Placed cells                         90,435                  90,430
Wire length                          3,917,814 µm            3,915,908 µm
===================================  ======================  ======================

The hclk figure is the least setup slack of an hclk endpoint in the slow
corner's setup report (``hwdata[3]`` to ``u_ahb_regs.hrdata[3]``). The worst
functional paths run from a lane's ``pass_offset`` through the patch into
its result registers, at the repair's 0.3 ns margin;
``runs/26-worst-paths-b.rst`` has the worst path of every mode and corner.

Each new register's distance to the cell that drives its data
(``FLW-0938``), as in run 25: the history bits 4 to 59 µm from the bit
before them; the fitters' held bits 158 µm (``sg13g2_nand4_1``) and 109 µm;
the fitters' result bits 518 and 357 µm, the lanes' flags 928 and 601 µm,
and the first history bits 1,326 and 1,015 µm from the ``sg13g2_buf_8``
next to their drivers.

Own checks of revision B: scan shift through all 8 chains (7 on clk_dsp of
1,509 to 1,521 flip-flops, 1 on hclk of 353), the four-state reset check,
utilization (55.25%), the integration tables (64 checks), the grid
comparison with revision A (0 differences over 70,117 supply shapes on
Metal1 to Metal5), the power table and the views passed. The clock report
failed as on revision A (clk_dsp register skew 1.019 ns at the slow corner
and 0.442 ns at the fast corner, longest insertion 3.354 ns), listed in
``tb/pending``.

``signoff run signoff/dse_eco.toml --release`` on this run's build, after
the record was committed (commit eff1ccb), compared every figure with it::

    SIGNOFF PASS dse_eco: 31 passed; not applicable: rebuilt, levels, faults

Power
-----

``runs/power-1.1.rst`` has both revisions' tables by class, unit and gate,
from this run's sign-off folders. Revision B draws 65.369 mW, 0.048 mW more
than revision A: its 26 registers and the patch.
