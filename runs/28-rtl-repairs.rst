Run 28: both revisions rebuilt and signed off after five RTL repairs
=====================================================================

Five defects of the RTL were repaired, each with a bench case that fails
on the RTL before the repair and passes after it:

==============================  ==============================================  ===========================================
Defect                          Repair                                          Case that covers it
==============================  ==============================================  ===========================================
An apply that rst_dsp_n meets   The hclk side of the handshake has its own      ``apply`` (locked bench, regenerated): 24
completed during the reset      reset synchronizer, fed by either reset, and    resets from the CTRL write to the last cycle
and lost the configuration      the acknowledge enters its synchronizer         before completion, each followed by
(``config_sync``)               inverted; the flag snapshot is not reset by     SHADOW_VALID 1 and lines with the new
                                rst_dsp_n                                       settings, and 10 resets after completion
COEF refused at FIR_TAPS = 32   The tap index is compared in six bits           ``scripts/run_taps32.sh`` (own check, with a
(``ahb_regs``)                                                                  planted five-bit decode)
Ring held after a broken line   The limit moves to the next line's base once    ``tests/extra/broken_lead``
(``buffer_ctrl``)               the newest line has ended or broken off and no
                                window is pending, and words no window can
                                reach are discarded
Line numbers wrapped at a       One saturating count of RF lines that the       ``tests/extra/far_behind``
reference five lines behind     reference has not reached
Release past a short reference  A window's release is capped at the next        ``tests/extra/short_reference``
line                            line's base, or at the write position
==============================  ==============================================  ===========================================

Before the repairs, on the RTL of commit 6cf97a0 (``tb/run_bench.sh``):
``apply`` failed with ``STATUS.SHADOW_VALID is 0 after the apply from
5500`` and write-back words of the lines after the resets not seen;
``broken_lead`` failed with windows 0 to 19 of the whole line underrun on
both lanes; ``far_behind`` and ``short_reference`` stopped on the design's
own assertion ``window_reach_protected``; the 32-tap check got the ERROR
response on all 32 COEF writes. After the repairs all of them pass, with
every other bench case, on both revisions' RTL.

The build
---------

``make synth floorplan place-detail cts route final eco NUM_CORES=8`` (the
build step of ``make signoff``) ran on a clean clone of commit b8eb4d4 with
an empty build folder, in 134 minutes. ``SKIP_BUILD=1 RECORD=1
SKIP_REVB=1 make signoff`` then judged that build on a clean clone of
commit d27830c, whose ``rtl/``, ``constraints/``, ``flow/``, ``eco/``,
``tb/``, ``tests/``, ``model/`` and ``signoff/`` equal b8eb4d4's (the
commits between change only the README and the review notes). Revision B's
part of ``scripts/signoff.sh`` ran beside it, with the same commands, once
the kit's deck had found no marker on revision A, to save the wait for
revision A's sign-off and checks.

Figures along the build, clk_dsp setup at the slow corner:

==========================  ===========  ===========
Stage                       Run 28       Run 24
==========================  ===========  ===========
CTS (estimate)              −1.39 ns     —
Global route (report)      −0.55 ns     −0.306 ns
Extracted, before the ECO   +0.293 ns    —
Sign-off                    +0.292 ns    +0.437 ns
==========================  ===========  ===========

The repair rounds at extracted parasitics changed 319 and 13 cells
(run 24: 249 and 23). The worst path at sign-off runs in the correlator,
``u_tracker.u_correlator.k2_low[0][10]`` to ``pair_im[32]``, as in release
1.1. The repairs add about 1,300 placed cells (90,327 to 91,606), mostly in
the two buffer controllers.

Revision A
----------

The kit's deck found no marker before the sign-off, and the sign-off ran
once::

    SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The crossing check passed 6 of 6 with the revised waivers of the status
snapshot and of the handshake's reset. The mutant check caught 27 of 30
(limit 26) and 18 of 20 with the further cases; by the locked bench alone
25 of 30. Survivors: 17, 23 and 27 of the first draw, 96 and 99 of the
control draw (README, Open items).

===================================  ====================  ====================
Figure                               Run 28                Run 27
===================================  ====================  ====================
Setup, func, slow (clk_dsp)          +0.292 ns             +0.437 ns
Setup, shift, slow                   +1.482 ns             +2.341 ns
Setup, hclk, slow                    +2.388 ns             +3.244 ns
Hold, slow / fast                    +0.092 / +0.048 ns    +0.086 / +0.049 ns
Power, typical, workload run         65.791 mW             65.321 mW
Clock power                          16.233 mW             15.927 mW
Flip-flops                           30.758 mW             30.719 mW
Clock-pin slew at typical            107.5 ps              103.3 ps
Register skew (sign-off)             1.024 ns              1.007 ns
Port register skew, slow             0.330 / 0.062 ns      0.216 / 0.140 ns
Worst SRAM input slew, slow          0.557 of 0.595 ns     0.502 of 0.595 ns
IR drop VDD / VSS                    0.081 / 0.076 %       0.091 / 0.078 %
Logic cells (buffers, ties aside)    77,623                76,706
Placed cells                         91,606                90,327
Utilization                          55.8 %                55.2 %
Signal wire                          3,936,177 µm          3,891,873 µm
DRC markers / router violations      0 / 0                 0 / 0
Lines / branches covered             99.9 % / 97.4 %       100 % / 97.8 %
Mutants                              27 of 30, 18 of 20    26 of 30, 18 of 20
===================================  ====================  ====================

The shift-mode setup figure is an input path, ``hwdata[10]`` to
``u_ahb_regs.hrdata[10]``, and the hclk figure the worst hclk path of the
functional setup report; both stay well inside their periods.

Revision B
----------

The ECO (``make eco-b``) ran on revision A's database from a clean clone
of commit d27830c. Its patch adds 26 registers, as in run 27, and ``make eco-b-repeat`` gave the same patch under both hash seeds. Its
repair at extracted parasitics stopped in round 1 on a fault of the
resizer, after resizing alone had taken the worst slack from −0.108 ns to
+0.292 ns::

    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(...)

With buffer removal skipped (commit cc4255a), the repair stopped at the
same point on the rebuffering move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_188061_/Y'
    and net '_105433_' at grid (1234800, 1004400): found route to 1 pins, expected 2

Both moves build a buffer tree from the incremental global route, which
held only part of that net. Since the revision holds revision A's cells in
place and resizing had met the target, its setup repair now resizes only
(commit 9ca134f; revision A's repair is unchanged). ``make eco
FLOW_VARIANT=revb`` with the ECO's settings then ran again from the saved
``5_route_pre_eco.odb``: round 1 changed 11 cells (+0.292 ns) and round 2
one cell (+0.264 ns after rerouting, +0.293 ns after the repair). The rest
of revision B's part of ``scripts/signoff.sh`` ran on a clean clone of
commit 9ca134f. The kit's deck found no marker, and the sign-off ran
once::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

===================================  ====================  ====================
Figure                               Run 28                Run 27
===================================  ====================  ====================
Setup, func, slow (clk_dsp)          +0.293 ns             +0.306 ns
Setup, shift, slow                   +1.488 ns             +2.341 ns
Setup, hclk, slow                    +2.394 ns             +3.245 ns
Hold, slow / fast                    +0.087 / +0.044 ns    +0.084 / +0.048 ns
Cells added / moved (limit 150)      111 / 3 (114)         121 / 8 (129)
Cells removed / resized              15 / 7                23 / 17
Nets rerouted                        804                   —
Power, typical, workload run         65.831 mW             65.369 mW
Placed cells                         91,694                90,430
Lines / branches covered             99.9 % / 97.4 %       99.9 % / 97.7 %
Mutants                              27 of 30, 18 of 20    26 of 30, 18 of 20
===================================  ====================  ====================

Each new register's distance to the cell that drives its data
(``FLW-0938``): the history bits 4 to 69 µm from the bit before them, but
the first history bit of each fitter 1,525 and 1,035 µm from the strong
buffer next to its driver; the fitters' held bits 98 and 151 µm, their
result bits 163 and 97 µm, and the lanes' flags 439 and 387 µm. Setup is
met on all of them. The ECO still chooses a register's leaf before it
places the new gates (README, Open items).

Own checks
----------

Passed on both revisions: the power tables, the four-state reset check,
the register check at 32 taps (and its planted five-bit decode on
revision A), the scan shift through every chain (and the planted chain
fault), the utilization checks, the integration tables, the grid
comparison of revision B with revision A (and its planted strap fault),
and the views. Failed, as listed in ``tb/pending``: the clock report on
revision A (clk_dsp insertion 2.231 / 2.847 / 3.269 ns, register skew
1.038 ns at the slow corner against the report's own 0.50 ns, 0.410 ns at
the fast corner against 0.40 ns, and now also the port registers' skew,
0.609 ns against 0.50 ns, where the sign-off's own port skew check reads
0.330 ns) and on revision B (1.040 ns, 3.271 ns, 0.609 ns), and the
report's planted fault, which is caught but fails on those too.

Not run on this build: ``signoff run --release`` on either revision. By
the locked bench alone revision A's mutant check catches 25 of 30, below a
release's 26, so its release would fail on that check as in run 27.
