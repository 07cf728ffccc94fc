Run 30: both revisions rebuilt after the reference hold and seed epoch repairs
==============================================================================

The repairs
-----------

Two defects that both revisions share were repaired in the RTL (commit
9334d60):

- A window that waited for its underrun check found its line's reference
  base in the line table, which holds the bases of the last four
  reference lines, and counted the reference lines started since its own.
  Short reference lines (one word each, with REF_ERROR) could start four
  more lines within the 33 cycles of the check; the count then reached 5,
  the window took the write position as its base, underran, and its
  release kept the old ring limit. ``buffer_ctrl`` now copies the held
  line's base and the next line's base at the close, or takes each as its
  line starts, so the check and the release no longer depend on how many
  lines start before them. An assertion checks that the table still holds
  the held line at the close.
- The seed epoch (4 bits) advanced at every processed line start with
  another W, and the seed store kept the epoch of the last complete line
  through lines that wrote no entry. Sixteen broken lines of alternating W
  brought the epoch round to that of the stored seeds, which counted as
  valid again. ``tracker_window_queue`` now starts a new epoch on a change
  of W only after a window has closed in the present one, so epochs step
  by at most one from window to window, and every window writes its entry.

The further cases ``short_lines`` and ``seed_wrap`` (``tests/extra``, and
for revision B generated into its own ``tests/cases``) fail on the RTL of
commit 9a0b948 on both revisions (``short_lines``: the last window of each
whole line before the short lines underruns, and the line after the
broken one whose reach needs the released ring limit underruns, with
UNDERRUN set; ``seed_wrap``: the last line of each of its three groups
takes the first line's seeds) and pass on commit 9334d60's RTL, with every
other case of both benches (18 runs of revision A's bench and further
cases, 24 of revision B's).

The build
---------

``make synth floorplan place-detail cts route final eco NUM_CORES=8`` ran
on a clean clone of commit 9334d60 with an empty build folder. The judging
clone then took the later commits, which change no RTL, constraint or
flow setting of these stages.

==========================  ===========  ===========
Stage                       Run 30       Run 29
==========================  ===========  ===========
Global route (report)       −0.30 ns     −0.63 ns
Extracted, before the ECO   +0.410 ns    +0.137 ns
Sign-off                    +0.402 ns    +0.137 ns
==========================  ===========  ===========

The repair at extracted parasitics changed 222 and 37 cells and met hold
(−0.046 ns before it). The detailed router ended with no violation, and
the kit's deck found no marker.

Revision A's SRAM clock slew and the clock-slew stage
-----------------------------------------------------

The sign-off command's clock checks passed without the clock lift of run
29 (port register skew 0.381 ns), so the build no longer runs that stage.
The first sign-off failed one check::

    SIGNOFF FAIL dse (not signed off): 28 passed; failed: electrical

    slew/func/slow_1p08V_125C: 1 pins over; worst
    u_buffer_ctrl1.u_cur_bank1.u_macro/A_CLK 0.6892 ns (at most 0.5952)

The pin hangs on ``clknet_leaf_50_clk_dsp``, whose ``sg13g2_buf_2`` drives
0.144 pF of wire to four sinks: two current-queue word gates of lane 1
and the bank near it, and the output gate of lane 1's mixer about 450 µm
away. The driver's own output slew was 0.516 ns. The design repair leaves
clock nets alone, and the tree's own repair had not seen the routed wire.

The new stage ``make clock-slew`` (``flow/clock_slew.tcl``, commit
7785897, the last stage of ``make signoff``'s build) extracts the routed
database again, upsizes the leaf buffer of each SRAM clock pin whose slew
is over 90% of its limit, moves only that buffer to a legal site and
reroutes its two nets::

    [INFO FLW-0926] u_buffer_ctrl1.u_cur_bank1.u_macro/A_CLK: slew 0.689232 -> 0.358723 ns
    (limit 0.5952 ns), clkbuf_leaf_50_clk_dsp now sg13g2_buf_4.

Its first run stopped at a Tcl parse error in the Liberty pattern, which
commit 8a97855 mended; the second ran in 17 minutes with no router violation and
no antenna violation, and the finish ran again.

Revision A
----------

The kit's deck found no marker, and the sign-off ran once::

    SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================================  ====================  ====================
Figure                               Run 30                Run 29
===================================  ====================  ====================
Setup, func, slow (clk_dsp)          +0.402 ns             +0.137 ns
Setup, shift, slow                   +2.607 ns             +1.559 ns
Setup, hclk, slow                    +3.485 ns             +2.510 ns
Hold, slow / fast                    +0.049 / +0.002 ns    +0.123 / +0.043 ns
Port register skew, slow             0.381 / 0.091 ns      0.350 / 0.068 ns
Power, typical, workload run         65.56 mW              65.35 mW
Clock-pin slew at typical            121.5 ps              100.6 ps
Worst SRAM input slew, slow          0.545 of 0.595 ns     0.569 of 0.595 ns
IR drop VDD / VSS                    0.088 / 0.081 %       0.084 / 0.074 %
Logic cells (buffers, ties aside)    77,584                77,851
Placed cells                         91,485                91,730
Utilization                          55.7 %                55.7 %
Signal wire                          3,937,386 µm          3,923,078 µm
DRC markers / router violations      0 / 0                 0 / 0
Lines / branches covered             99.9 % / 97.2 %       99.9 % / 97.4 %
Mutants                              27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

The fast corner's hold slack fell from +0.046 ns before the clock-slew
stage to +0.002 ns after it: the upsized leaf clocks lane 1's current
queue words earlier, and the worst hold path runs from
``u_buffer_ctrl1.cur_queue_data[32]`` to ``cur_write_data[0]``. The stage
repairs no timing after the resize. The mutant check caught 27 of 30
(limit 26) and 18 of 20 with the further cases; by the locked bench alone
25 of 30 (83.3%). Survivors: 17, 23 and 27 of the first draw, 96 and 99 of
the control draw, as in run 29.

Revision B
----------

The ECO (``make eco-b``) ran on revision A's database before the
clock-slew stage, while that stage was written. Its patch adds the same
26 registers as in run 29, proved on 158 of 158 points, and ``make
eco-b-repeat`` gave the same patch under both hash seeds. The repair at
extracted parasitics took the worst slack from +0.292 ns to +0.342 ns in
round 1 (8 cells) and changed 1 cell in round 2. ``make clock-slew
FLOW_VARIANT=revb`` then found the same pin and upsized the same leaf
buffer::

    [INFO FLW-0926] u_buffer_ctrl1.u_cur_bank1.u_macro/A_CLK: slew 0.689227 -> 0.358723 ns
    (limit 0.5952 ns), clkbuf_leaf_50_clk_dsp now sg13g2_buf_4.

so the two clock trees stay alike. The kit's deck found no marker, and the
sign-off ran once::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

===================================  ====================  ====================
Figure                               Run 30                Run 29
===================================  ====================  ====================
Setup, func, slow (clk_dsp)          +0.333 ns             +0.133 ns
Setup, shift, slow                   +2.185 ns             +1.559 ns
Setup, hclk, slow                    +3.485 ns             +2.510 ns
Hold, slow / fast                    +0.049 / +0.002 ns    +0.123 / +0.048 ns
Cells added / moved (limit 150)      114 / 1 (115)         108 / 7 (115)
Cells removed / resized              12 / 1                6 / 10
Nets rerouted                        482                   473
Frozen clock tree                    0 changes             0 changes
Power, typical, workload run         65.60 mW              65.39 mW
Placed cells                         91,590                91,815
Lines / branches covered             99.9 % / 97.2 %       99.9 % / 97.4 %
Mutants                              27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

Each new register's distance to the cell that drives its data
(``FLW-0938``): the history bits 4 to 65 µm from the bit before them and
the fitters' held bits 130 and 112 µm from their drivers, but the first
history bit of each fitter 1,585 and 1,086 µm, the fitters' result bits
655 and 466 µm and the lanes' flags 553 and 489 µm from the strong buffers
next to their drivers. Setup is met on all of them.

Own checks
----------

Passed on revision A: the power tables, the four-state reset check, the
register check at 32 taps and its planted decode fault, the scan shift
through every chain and its planted fault, the utilization checks and the
integration tables with their planted faults. The views were written
again by hand after the sign-off (``make views VIEW_OUT=build/views/a``),
because the script's views step found the folder of the first sign-off
newer than its inputs and copied only the GDS.

Passed on revision B: the four-state reset check, the register check at
32 taps, the scan shift through every chain, the utilization checks, the
integration tables, the grid comparison with revision A and its planted
strap fault, the power tables and the views. Revision B's own checks ran
beside its sign-off, after revision A's.

Failed, as listed in ``tb/pending``: the clock report on revision A
(clk_dsp insertion 2.190 / 2.832 / 3.390 ns, register skew 1.200 ns at
the slow corner against its own 0.50 ns, 0.425 ns at the fast corner
against 0.40 ns, port register skew 0.524 ns against 0.50 ns, where the
sign-off's check reads 0.381 ns, and the clock lead of
``u_buffer_ctrl1.u_cur_bank1`` over its capture registers 0.739 ns against
0.35 to 0.65 ns, 0.616 ns before the clock-slew stage) and on revision B
(the same figures, 0.517 ns of skew at the fast corner), and the report's
planted fault, which is caught but fails on those too.

Not run on this build: ``signoff run --release`` on either revision, and
``make signoff`` in one piece: revision A's build, its judging and
revision B's steps were started by hand with the script's commands, and
revision B's ECO came before the clock-slew stage. By the locked bench
alone revision A's mutant check catches 25 of 30, below a release's 26.
Three branches of the new base copy are not covered by any bench case
(``buffer_ctrl.sv`` lines 834, 835 and 837 of commit 9334d60).
