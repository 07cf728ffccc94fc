Run 31: the clock tree stage lifts late gates, buffers the SRAM clocks and delays early port registers
=======================================================================================================

Why
---

Run 30's own clock report failed further than release 1.1's (run 27) at
the slow corner: register skew 1.200 ns (release 1.1: 1.016 ns), longest
insertion 3.390 ns (3.350 ns), port register skew 0.524 ns (passed at
release 1.1) and the clock lead of ``u_buffer_ctrl1.u_cur_bank1`` 0.739 ns
(window 0.35 to 0.65 ns). The clock-slew stage had upsized that bank's leaf
buffer after routing and repaired no timing after it.

What the registers showed
-------------------------

The clk_dsp register arrivals of run 30's routed database before the
clock-slew stage, at the slow corner, grouped by the clock gate above each
register (a scratch reading, not a committed script):

* the latest 58 registers were the whole of four gates' subtrees,
  ``u_cf_estimator1.u_pair_gate`` and ``u_buffer_ctrl1``'s
  ``u_cur_address_gate``, ``u_cur_pop_gate`` and ``u_cur_line_base_gate``,
  0.58 to 0.60 ns after the mean of the free registers and 0.15 ns after
  any other group. All four hung below one leaf ``sg13g2_buf_2`` at the
  end of a chain of 13 delay buffers that the tree builder had put in.
  They set the longest insertion and the register skew;
* the port register spread of 0.52 ns was set by single registers: the
  earliest, ``u_tracker.u_lane0.clip_high[3]``, 0.37 ns before the free
  mean below an early gate, the next 0.1 ns later;
* the SRAM clock pins hang on whichever tree net gives them their lead,
  and at the clock tree stage the bank of run 30's slew failure had
  0.852 ns of slew at placement parasitics, on a leaf ``sg13g2_buf_2``
  whose sinks lay up to 450 µm apart.

The change
----------

Commit 95e44d9 changes the clock tree stage's hook
(``flow/post_cts.tcl``) and takes the clock-slew stage out of ``make
signoff``'s build:

* a clock gate whose registers' mean arrival is more than 0.30 ns after
  the free registers' mean takes its clock from the input net of the
  buffer that drives it, in up to two rounds (39 lifts in this run; the
  four gates above went up twice);
* each SRAM clock pin gets an ``sg13g2_buf_2`` of its own next to the pin,
  whose input is hung on the tree in up to five rounds, counting the
  buffer and wire delay as measured; each SRAM keeps the net whose lead
  came nearest to 0.5 ns, and a lead over 0.58 ns is trimmed by up to six
  ``sg13g2_buf_2`` in series before the SRAM's buffer (nine in this run);
* each clk_dsp port register that arrives more than 0.40 ns before the
  latest one gets an ``sg13g2_buf_2`` at its clock pin (one in this run,
  ``clip_high[3]``).

All three happen before the hook's timing repair, so setup and hold are
repaired on the new arrivals, and again at extracted parasitics by ``make
eco``.

Six runs of the clock tree stage on run 30's placement came before the
commit, each judged by the hook's own figures at placement parasitics:

#. the SRAM buffers hung by the old rounds: leads 0.411 to 0.591 ns;
#. each SRAM keeping the nearest lead seen over five rounds: 0.338 to
   0.592 ns;
#. with each net's arrival taken afresh in every round and the distance
   taken to the net's nearest cell: 0.198 to 0.597 ns. Its round log showed
   the rounds swinging between two nets whose leads lie 0.3 to 0.6 ns
   apart, and the nearest-lead rule then kept the short one;
#. with up to six nets tried in place for each SRAM off by over 0.08 ns:
   stopped after three SRAMs, since each try takes about 20 s;
#. preferring leads of at least 0.45 ns and trimming a surplus with up to
   four delay buffers, at a lift limit of 0.40 ns: 0.479 to 0.608 ns,
   longest insertion 3.400 ns and register skew 0.884 ns;
#. with a lift limit of 0.30 ns and up to six delay buffers: 0.479 to
   0.582 ns, 3.332 ns and 0.817 ns. This is commit 95e44d9, and the run's
   own clock tree stage came out the same.

The build
---------

``SIGNOFF_JOBS=8 RECORD=1 make signoff`` ran on a clean clone of commit
95e44d9 with an empty build folder. Synthesis and placement came out
byte-identical to run 30's (``1_2_yosys.v`` and ``3_place.odb``).
Revision A's build took 7,591 s.

==========================  ===========  ===========
Stage                       Run 31       Run 30
==========================  ===========  ===========
Clock tree (hook's repair)  +0.011 ns    —
Global route (report)       −0.28 ns     −0.30 ns
Extracted, before the ECO   +0.314 ns    +0.410 ns
Sign-off                    +0.315 ns    +0.402 ns
==========================  ===========  ===========

Global route ended with no overflow. The repair at extracted parasitics
changed 387 and 16 cells in its two rounds and met hold (−0.076 ns before
it). The detailed router ended with no violation, and the kit's deck found
no marker.

The SRAM leads at the clock tree stage and at sign-off (slow corner):

=====================================  ==========  ==========
SRAM                                   Stage       Final
=====================================  ==========  ==========
``u_buffer_ctrl0.u_cur_bank0``         0.488 ns    0.626 ns
``u_buffer_ctrl0.u_cur_bank1``         0.547 ns    0.442 ns
``u_buffer_ctrl0.u_ref_bank0``         0.494 ns    0.372 ns
``u_buffer_ctrl0.u_ref_bank1``         0.537 ns    0.478 ns
``u_buffer_ctrl1.u_cur_bank0``         0.518 ns    0.546 ns
``u_buffer_ctrl1.u_cur_bank1``         0.490 ns    0.400 ns
``u_buffer_ctrl1.u_ref_bank0``         0.490 ns    0.387 ns
``u_buffer_ctrl1.u_ref_bank1``         0.479 ns    0.494 ns
``u_seed_store0.u_seed``               0.525 ns    0.554 ns
``u_seed_store1.u_seed``               0.582 ns    0.681 ns
=====================================  ==========  ==========

Routing moved the leads by −0.12 to +0.14 ns. Read on the database before
the ECO (scratch reading), ``u_seed_store1``'s clock pin arrived 0.20 ns
earlier than the stage had estimated and its capture registers 0.08 ns
earlier; the whole branch down from ``clkbuf_2_1_0_clk_dsp`` was 0.11 to
0.18 ns faster than at placement parasitics. ``u_buffer_ctrl0.u_cur_bank0``
hangs on a net whose driver lies 1,161 µm from its clock pin, and the hop
over that wire read 0.465 ns at the stage and 0.234 ns routed. The SRAMs
sit at the die's edges, where the tree's early nets are far away.

Revision A
----------

::

    SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================================  ====================  ====================
Figure                               Run 31                Run 30
===================================  ====================  ====================
Setup, func, slow (clk_dsp)          +0.315 ns             +0.402 ns
Setup, shift, slow                   +2.594 ns             +2.607 ns
Setup, hclk, slow                    +3.459 ns             +3.485 ns
Hold, slow / fast                    +0.099 / +0.045 ns    +0.049 / +0.002 ns
Port register skew, slow             0.279 / 0.097 ns      0.381 / 0.091 ns
Power, typical, workload run         65.56 mW              65.56 mW
Clock power                          16.03 mW              —
Clock-pin slew at typical            121.9 ps              121.5 ps
Worst SRAM input slew, slow          0.524 of 0.595 ns     0.545 of 0.595 ns
IR drop VDD / VSS                    0.089 / 0.082 %       0.088 / 0.081 %
Logic cells (buffers, ties aside)    77,584                77,584
Placed cells                         91,507                91,485
Utilization                          55.7 %                55.7 %
Signal wire                          3,934,720 µm          3,937,386 µm
DRC markers / router violations      0 / 0                 0 / 0
Lines / branches covered             99.9 % / 97.2 %       99.9 % / 97.2 %
Mutants                              27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

The mutant check caught 27 of 30 (limit 26) and 18 of 20; by the locked
bench alone 25 of 30 (83.3%). Survivors: 17, 23 and 27 of the first draw,
96 and 99 of the control draw, as in run 30.

The own clock report (``make clock-report``) on revision A:

=====================================  ===========  ===========  ===========  ==========
clk_dsp, slow corner                   Run 31       Run 30       Release 1.1  Own limit
=====================================  ===========  ===========  ===========  ==========
Register skew                          0.885 ns     1.200 ns     1.016 ns     0.50 ns
Insertion (min / mean / max)           2.319 /      2.190 /      2.334 /      3.20 ns
                                       2.823 /      2.832 /      2.852 /
                                       3.204 ns     3.390 ns     3.350 ns
Port register skew                     0.419 ns     0.524 ns     passed       0.50 ns
SRAM leads outside 0.35 to 0.65 ns     1 (0.681)    1 (0.739)    0
Register skew, fast corner             0.368 ns     0.517 ns     0.441 ns     0.40 ns
=====================================  ===========  ===========  ===========  ==========

It fails on the register skew, the longest insertion (by 0.004 ns) and
``u_seed_store1``'s lead; every check of the fast corner passes, and the
other nine SRAM leads lie within their window at both corners. The
report's planted fault (an SRAM moved onto its capture leaf, on the clock
tree stage's database) is caught, with the lead of 0.023 ns, but fails on
the skew and insertion as well.

Passed on revision A: the power tables, the four-state reset check, the
register check at 32 taps, the scan shift through every chain, the
utilization checks and the integration tables, each with its planted
fault, and the views.

Revision B
----------

``make signoff`` then ran revision B's ECO on revision A's final database
(3,338 s). Its patch adds the same 26 registers as in run 30, proved on
158 of 158 points, and ``make eco-b-repeat`` gave the same patch under both
hash seeds. The ECO rerouted 272 nets. Its repair at extracted parasitics
found +0.313 ns of setup and changed 5 and 3 cells in its two rounds, for
slew and the hold margin. The kit's deck found no marker, and the
sign-off ran once::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

===================================  ====================  ====================
Figure                               Run 31                Run 30
===================================  ====================  ====================
Setup, func, slow (clk_dsp)          +0.313 ns             +0.333 ns
Setup, shift, slow                   +2.004 ns             +2.185 ns
Setup, hclk, slow                    +3.460 ns             +3.485 ns
Hold, slow / fast                    +0.095 / +0.044 ns    +0.049 / +0.002 ns
Port register skew, slow             0.281 / 0.096 ns      0.380 / 0.091 ns
Cells added / moved (limit 150)      114 / 0 (114)         114 / 1 (115)
Cells removed / resized              13 / 0                12 / 1
Frozen clock tree                    0 changes             0 changes
Power, typical, workload run         65.60 mW              65.60 mW
Placed cells                         91,600                91,590
Lines / branches covered             99.9 % / 97.2 %       99.9 % / 97.2 %
Mutants                              27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

Each new register's distance to the cell that drives its data
(``FLW-0938``): the history bits 4 to 50 µm from the bit before them and
the fitters' held bits 130 and 112 µm from their drivers, but the first
history bit of each fitter 1,575 and 1,086 µm, the fitters' result bits
655 and 466 µm and the lanes' flags 544 and 485 µm from the strong buffers
next to their drivers. Setup is met on all of them.

The own clock report on revision B, at the slow corner: register skew
0.876 ns, insertion 2.334 / 2.826 / 3.210 ns, port register skew 0.419 ns,
SRAM leads 0.373 to 0.626 ns but ``u_seed_store1``'s 0.671 ns; every check
of the fast corner passes (register skew 0.366 ns). It fails on the same
three as revision A.

Passed on revision B: the power tables, the four-state reset check, the
register check at 32 taps, the scan shift through every chain, the
utilization checks, the integration tables, the grid comparison with
revision A and its planted strap fault, and the views.

The run
-------

``make signoff`` ended with exit status 0::

    signoff: open and listed in tb/pending: clock_report clock_report_fault clock_report_b
    signoff: failed and not listed: none
    27 passed, 3 failed

It ran from 13:50 to 18:17 (267 minutes). ``runs/signoff.csv`` was
written by this run's ``--record``. ``signoff run --release`` was not run.
The views were written by the run itself (``build/views/a`` and ``b``),
and ``doc/integration.rst`` takes its insertion and clock-to-output table
from them (``make view-figures``).

What stays open
---------------

The design is not signed off: the own clock report fails on both
revisions. Against release 1.1's tree, the register skew (0.885 ns against
1.016 ns), the longest insertion (3.204 against 3.350 ns) and the port
register skew (0.419 ns, passed) meet the bar, and ``u_seed_store1``'s lead
(0.681 ns, window 0.35 to 0.65 ns) does not. The lead is set at placement
parasitics and moves by up to 0.14 ns in routing; trimming the leads at
extracted parasitics before ``make eco``, whose repair would then time
them, is the next step, and was not written or run here.
