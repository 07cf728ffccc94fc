Run 29: both revisions rebuilt and signed off after the seed write repair
=========================================================================

The repair
----------

Window 0 of a line took its seed before the previous line's last window
had written its entry: each window wrote its seed SRAM entry in the first
cycle of the next frame, one cycle after the pop of the next window. When
a line started one cycle after the last RF sample of a whole line that was
the first of its W, and the tracker's frame put that line's window 0 in the
frame right after the other line's last window, window 0 found the seeds
still invalid and started from offset 0. Each window now writes its entry
in the last cycle of its frame, the cycle of the next window's pop, where
the seed store already shows a write of that cycle (commit 039421c). The
specification (Seeds) now says when window 0 takes its seed.

The further case ``seed_gap`` (``tests/extra``, and for revision B in its
own ``tests/cases``) runs 96 such pairs of lines on each lane, one cycle
later in the frame at each pair. On the RTL before the repair it failed on
5 lines (``tb/run_bench.sh``: lines 17, 45 and 63 of lane 1 and 91 and 145
of lane 0 differ), on revision B's RTL before the repair too, and it
passes after it on both revisions' RTL, with every other bench case.

The build
---------

``make synth floorplan place-detail cts route final eco NUM_CORES=8`` (the
build step of ``make signoff`` at that commit) ran on a clean clone of
commit 039421c with an empty build folder. ``SKIP_BUILD=1 RECORD=1
SKIP_REVB=1 make signoff`` then judged it on a clean clone whose ``rtl/``,
``constraints/`` and flow for revision A are 039421c's.

==========================  ===========  ===========
Stage                       Run 29       Run 28
==========================  ===========  ===========
Global route (report)       −0.63 ns     −0.55 ns
Extracted, before the ECO   +0.137 ns    +0.293 ns
Sign-off                    +0.137 ns    +0.292 ns
==========================  ===========  ===========

The repair rounds at extracted parasitics changed 286 and 22 cells. The
worst path at sign-off runs in the correlator,
``u_tracker.u_correlator.factor_ref_i[0][1]`` to ``k2_high[0][24]``.

Revision A's port skew and the clock lift
-----------------------------------------

The first sign-off of this build (on a clone of commit 6ae5abd) failed one
check::

    SIGNOFF FAIL dse (not signed off): 28 passed; failed: clocks

    port_skew/func/slow_1p08V_125C/clk_dsp: 0.52251 ns (at most 0.5),
    u_cf_estimator1.block_energy[22]$_DFF_P_/CLK at 3.294, mean 2.772;
    2 of 272 port registers over

The two registers over are the scan chain's first and last ones,
``block_energy[22]`` (from ``scan_in[1]``) and ``block_energy[21]`` (to
``scan_out[0]``). They hang below the block energy gate of the second
center-frequency estimator, whose clock comes through a chain of delay
buffers and then a leaf buffer (``clkbuf_leaf_44_clk_dsp``, sg13g2_buf_2,
about 0.22 ns). The slack of the paths out of those registers was 0.16 ns
of hold at the fast corner and 0.48 ns at the slow corner, so the gate
could clock about 0.2 ns earlier.

The new stage ``make clock-lift`` (``flow/clock_lift.tcl``, commit
5904714, part of ``make signoff``'s build after the repair) takes the gate
named in ``CLOCK_LIFT_GATES`` (``flow/config.mk``) off its leaf buffer's
net and onto that buffer's input net, and reroutes the two nets with the
router in incremental mode::

    [INFO FLW-0996] u_cf_estimator1.u_block_energy_gate.u_cell takes its clock
    from delaynet_114_clk_dsp instead of clknet_leaf_44_clk_dsp (clkbuf_leaf_44_clk_dsp).

It ran in 804 s with no antenna violation, and the finish ran again.

Revision A
----------

The kit's deck found no marker before the sign-off, and the sign-off ran
once::

    SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================================  ====================  ====================
Figure                               Run 29                Run 28
===================================  ====================  ====================
Setup, func, slow (clk_dsp)          +0.137 ns             +0.292 ns
Setup, shift, slow                   +1.559 ns             +1.482 ns
Setup, hclk, slow                    +2.510 ns             +2.388 ns
Hold, slow / fast                    +0.123 / +0.043 ns    +0.092 / +0.048 ns
Port register skew, slow             0.350 / 0.068 ns      0.330 / 0.062 ns
Power, typical, workload run         65.35 mW              65.79 mW
Clock-pin slew at typical            100.6 ps              107.5 ps
Worst SRAM input slew, slow          0.569 of 0.595 ns     0.557 of 0.595 ns
IR drop VDD / VSS                    0.084 / 0.074 %       0.081 / 0.076 %
Logic cells (buffers, ties aside)    77,851                77,623
Placed cells                         91,730                91,606
Utilization                          55.7 %                55.8 %
Signal wire                          3,923,078 µm          3,936,177 µm
DRC markers / router violations      0 / 0                 0 / 0
Lines / branches covered             99.9 % / 97.4 %       99.9 % / 97.4 %
Mutants                              27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

The mutant check caught 27 of 30 (limit 26) and 18 of 20 with the further
cases; by the locked bench alone 25 of 30 (83.3%). Survivors: 17, 23 and
27 of the first draw, 96 and 99 of the control draw, as in run 28. The
hclk figure is the first hclk path of the functional setup report at the
slow corner.

Revision B
----------

The ECO (``make eco-b``) ran on revision A's lifted database from the
sign-off clone, at commit db801b5's scripts. Its patch adds 26 registers,
as in run 28, and ``make eco-b-repeat`` gave the same patch under both
hash seeds. The ECO removed 18 cells that drove nothing, among them
antenna diodes, which left 12 free names among ``ANTENNA_1`` to
``ANTENNA_122``. Its antenna repair on two rerouted nets (one of them
``dsp_rst_n``, which two new registers' resets join) first crashed::

    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

``repair_antennas`` counts its diode names up to the first free one and
on from there, so its second diode met a name in use and was not created.
The repair now runs in a session of its own (``eco/patch_antennas.tcl``,
commit ee7ca91), which alone crashed the same way, and holds the free
names with unplaced placeholders while it runs
(``flow/antenna_repair.tcl``, commit db801b5)::

    [INFO FLW-0999] Held 12 free diode names below ANTENNA_122 during the repair.
    [INFO GRT-0015] Inserted 5 diodes.

The repair at extracted parasitics took the worst slack from −0.080 ns to
+0.136 ns in round 1 (15 cells) and changed 2 cells in round 2. The kit's
deck found no marker, and the sign-off ran once::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

===================================  ====================  ====================
Figure                               Run 29                Run 28
===================================  ====================  ====================
Setup, func, slow (clk_dsp)          +0.133 ns             +0.293 ns
Setup, shift, slow                   +1.559 ns             +1.488 ns
Setup, hclk, slow                    +2.510 ns             +2.394 ns
Hold, slow / fast                    +0.123 / +0.048 ns    +0.087 / +0.044 ns
Cells added / moved (limit 150)      108 / 7 (115)         111 / 3 (114)
Cells removed / resized              6 / 10                15 / 7
Nets rerouted                        473                   804
Power, typical, workload run         65.39 mW              65.83 mW
Placed cells                         91,815                91,694
Lines / branches covered             99.9 % / 97.4 %       99.9 % / 97.4 %
Mutants                              27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

Each new register's distance to the cell that drives its data
(``FLW-0938``): the history bits 4 to 48 µm from the bit before them and
the fitters' held bits 113 and 78 µm from their drivers, but the first
history bit of each fitter 1,375 and 749 µm, the fitters' result bits 455
and 333 µm and the lanes' flags 526 and 308 µm from the strong buffers next
to their drivers. Setup is met on all of them.

Own checks
----------

Passed on revision A: the power tables, the four-state reset check, the
register check at 32 taps and its planted five-bit decode, the scan shift
through every chain, the utilization checks, the integration tables and
the views, each with its planted fault where it has one. The scan shift's
planted fault failed at first: the cut of chain 2 fed the flip-flop at
position 700 (``u_config_sync.shadow[192]``) from its own D net, which on
this layout is ``u_ahb_regs.reg_coef[197]``'s output and a link of chain 7,
so chain 7 forked as well. The cut now comes from a tie cell of its own
(commit 2f18d7e), and ``make scan-shift-fault`` then passed as planted
(chains 2 and 5 fail, the other six pass).

Passed on revision B: the power tables, the four-state reset check, the
register check at 32 taps, the scan shift through every chain, the
utilization checks, the integration tables, the grid comparison with
revision A and its planted strap fault, and the views. Revision B's own
checks ran beside its sign-off, from the same ECO database.

Failed, as listed in ``tb/pending``: the clock report on revision A
(clk_dsp insertion 2.144 / 2.695 / 3.255 ns, register skew 1.111 ns at the
slow corner against its own 0.50 ns, 0.480 ns at the fast corner against
0.40 ns, port register skew 0.647 ns against 0.50 ns, where the sign-off's
check reads 0.350 ns) and on revision B (the same figures), and the
report's planted fault, which is caught but fails on those too.

Not run on this build: ``signoff run --release`` on either revision. By
the locked bench alone revision A's mutant check catches 25 of 30, below a
release's 26.
