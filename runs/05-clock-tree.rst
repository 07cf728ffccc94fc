Run 05: clock tree and repair
=============================

RTL of commit 8ec123b, from the detailed placement of run 04, run with
``make redo-cts`` in ``build/dse`` at 8 threads. The stage took 9.1 minutes:
the tree itself 17 seconds, the post-CTS hook 5.9 minutes, of which repair
took 3.1.

Tree
----

``flow/pre_cts.tcl`` took the ten SRAM clock pins off clk_dsp, and the tree
builder clustered the 8,858 free clk_dsp sinks into 1,294 leaves of at most 8.
The hook then hung the SRAMs on the tree, split the tracker lane and strain
fitter history leaves, and read the constraints again::

    [INFO FLW-0957] Delayed 4 SRAM clocks by one buffer (93 s).
    [INFO FLW-0954] Split 256 clock leaves to at most 6 sinks with 285 buffers; 0 clock nets drive more than 8.
    [INFO FLW-0955] Mean clk_dsp register arrival 2.522 ns at the slow corner (130 s).

A first version split the leaves by cloning the leaf buffer alone, which left
48 parent nets with more than 8 sinks. The split now makes room in the parent
first. Of the covered leaves, 455 now have 4 sinks and none more than 6. No
clock net has more than 8 sinks.

Register clock arrival (late, functional mode, placement parasitics):

===========  ======  =========  =========  =========  =========
Clock        Corner  Registers  Mean (ns)  Min (ns)   Spread (ns)
===========  ======  =========  =========  =========  =========
clk_dsp      slow    9,968      2.648      2.382      0.387
clk_dsp      fast    9,968      1.335      1.146      0.293
hclk         slow    353        0.937      0.809      0.171
hclk         fast    353        0.485      0.428      0.091
===========  ======  =========  =========  =========  =========

SRAM clock lead over the registers that capture the read data, after repair:

==========  ======================  ======================
Corner      Smallest lead (ns)      Largest lead (ns)
==========  ======================  ======================
slow        0.465                   0.580
fast        0.206                   0.268
==========  ======================  ======================

Repair
------

Setup repair left the worst tracker angle path at −1.75 ns after hold repair
and legalization, 0.57 ns worse than where setup repair had ended. The path
carried 40 single-load ``rebuffer`` cells in a row::

     1    0.003    0.035    0.097   10.372 ^ rebuffer38439/X (sg13g2_buf_1)
     1    0.003    0.035    0.097   10.469 ^ place25080/X (sg13g2_buf_1)

The hook now removes every ``rebuffer`` cell that drives a single load (150
of them) and repairs hold again, which needed no further buffer.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
WNS at slow (ns)               −1.752      −1.302
TNS at slow (ns)               −125.1      −121.1
Hold, worst corner (ns)        +0.050      +0.050
=============================  ==========  ==========

Timing after the tree
---------------------

Functional mode, propagated clocks, placement parasitics. Setup fails at 314
clk_dsp endpoints, all inside RTL units:

=============================================  =========  ==========
Start and end unit                             WNS (ns)   Endpoints
=============================================  =========  ==========
u_tracker.u_angle                              −1.30      40
u_tracker.u_correlator                         −1.18      141
u_cf_estimator1 to u_cf_estimator1.u_angle     −0.59      8
u_tracker to u_tracker.u_quality               −0.54      4
u_cf_estimator0 and u_cf_estimator1            −0.49      38
u_tracker.u_correlator to u_tracker.u_angle    −0.47      5
u_buffer_ctrl0 and u_buffer_ctrl1              −0.28      68
u_tracker                                      −0.19      4
u_rf_front1                                    −0.14      2
=============================================  =========  ==========

Hold is met at both corners (+0.050 ns fast, +0.096 ns slow), and so is
shift mode (setup +1.655 ns, hold +0.050 ns). hclk setup passes with
+2.58 ns. Standard-cell area rose from 1,458,442 µm² to 1,581,618 µm²
(59.2% with the SRAMs), with 2,394 clock buffers, 571 dummy loads from the
tree builder and 272 hold buffers.

Not checked
-----------

The clock figures above come from placement parasitics, not from routed
wires. Clock-pin slew, the skew of the port registers and the clock lead
were not held to a limit by a script yet.
