Run 06: timing fixes of the RTL, placement and clock tree
=========================================================

RTL of commit 51fd7f4, which registers the correlator's byte sums and pair
sums, runs the tracker angle's shifts from registered one-hot selects,
decodes the estimator's accumulate controls a cycle early and moves the
tracker's late phases into the spare cycle of the pass loop. Run with
``make synth``, ``make redo-floorplan``, ``make place``, ``make
place-detail`` and ``make cts`` in ``build/dse`` at 8 threads. Global
placement took 6.0 minutes, resizing 3.7, detailed placement 3.5 and the
clock tree stage 7.5, of which the post-CTS hook took 4.2.

Outline
-------

The RTL grew by 1,172 logic cells, and the first floorplan on the outline of
run 04 read 53.2%, above the 52 ± 1% that the floorplan check allows. The
outline was derived again, four rows taller::

    [INFO FLW-0911] Scan flip-flops after replacement: 10740.
    [INFO FLW-0951] Created 1339 tie cells for 10406 loads and the tied output ports.

=============================  ====================  ====================
Figure                         Before                After
=============================  ====================  ====================
Die (µm)                       2,659.20 × 1,329.60   2,689.44 × 1,344.72
Utilization at the floorplan   53.2%                 52.0%
=============================  ====================  ====================

=====================================  =========
Figure                                 Value
=====================================  =========
Logic cells after synthesis            85,823
Cells with ABC buffers                 180,804
Cells at the floorplan (ties in)       87,162
Cells after detailed placement         97,094
Cells after the clock tree             100,611
of which buffers and inverters         22,626
of which tie cells                     1,353
=====================================  =========

Global placement ended at an overflow of 0.099 (weighted congestion 1.101).
``make check-floorplan`` passed all 86 checks (52.0% at the floorplan, 53.7%
after global placement), and ``signoff run signoff/dse.toml --early`` on
``3_3_place_gp.odb`` gave SIGNOFF PARTIAL with lock, constrained,
exceptions and sdc passing.

Timing
------

Functional mode at the slow corner, placement parasitics, ideal clocks at
placement and propagated after the tree:

=============================  ===================  ==============
Figure                         Detailed placement   Clock tree
=============================  ===================  ==============
WNS (ns)                       −1.241               −0.257
TNS (ns)                       −22.47               −0.97
Failing clk_dsp endpoints      67                   11
Hold, slow (ns)                −0.409               +0.093
Hold, fast (ns)                −0.178               +0.050
Standard-cell area (µm²)       1,446,463            1,577,612
=============================  ===================  ==============

After the tree only two units fail::

    u_tracker.u_angle.turn_down$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.58    9.84   -0.26 (VIOLATED)

=============================================  =========  ==========  ==================================================
Start and end unit                             WNS (ns)   Endpoints   Worst path
=============================================  =========  ==========  ==================================================
u_tracker.u_angle                              −0.26      9           ``step_select_y[6]`` to ``turn_down``
u_tracker.u_correlator                         −0.15      2           ``factor_ref_i[0][16]`` to ``k2_high[0][48]``
=============================================  =========  ==========  ==================================================

At placement the worst angle path ran from the shift select through the
shifted operand and a carry chain of about twenty NAND stages into
``turn_down``. Shift mode passes (setup +1.126 ns, hold +0.050 ns), and hclk
setup passes with +2.07 ns.

The flow constraints still timed the hclk registers' scan enables against
the 7.52 ns crossing bound, which overrides the five-period multicycle of
scan_en. 222 such endpoints failed by up to 0.13 ns in the flow's own mode.
``constraints/dse_flow.sdc`` now bounds scan_en to the hclk registers at
37.6 ns, and a timing run on this database with the changed file shows none
of them failing. The flow has not been run again with it.

Clock tree
----------

=======================================  =============  =============
Figure                                   Slow           Fast
=======================================  =============  =============
clk_dsp mean register arrival (ns)       2.658          1.341
clk_dsp register arrival spread (ns)     0.413          0.312
hclk mean register arrival (ns)          1.016          0.575
hclk register arrival spread (ns)        0.179          0.094
SRAM clock lead over capture (ns)        0.474–0.590    0.217–0.263
=======================================  =============  =============

243 tracker lane and fitter history leaves were split with 274 buffers. No
covered leaf has more than 6 sinks and no clock net more than 8. Repair
inserted 101 setup buffers and 369 hold buffers, and 72 single-load
``rebuffer`` cells were removed afterwards.

Not checked
-----------

The arrivals and slacks come from placement parasitics. Clock-pin slew and
the skew of the port registers were not held to their limits by a script,
and nothing after the clock tree was run.
