Run 04: placement on the resized outline
========================================

RTL of commit 8ec123b, which rebuilds the decimator around Booth multipliers
and split-carry sums, multiplies in the NCO mixer by Booth digits, and
shrinks the tracker (three real multiplies per complex product, the window
energy computed once in the center-frequency estimator). Stock mapping,
grouped ties, run with ``make synth``, ``make floorplan``, ``make place`` and
``make place-detail`` in ``build/dse`` at 8 threads. Synthesis took 1.5
minutes, global placement 5.9, resizing 2.6 and detailed placement 3.0.

Outline
-------

The floorplan database of the old outline read 1,337,915 µm² of standard
cells, 43.9% of its core. The outline was derived again as the floorplan
guide describes, and the new one reads 52.3%::

    [INFO FLW-0911] Scan flip-flops after replacement: 10321.
    [INFO FLW-0951] Created 1289 tie cells for 10005 loads and the tied output ports.
    Design area 1832800 um^2 52% utilization.

=============================  ====================  ====================
Figure                         Before                After
=============================  ====================  ====================
Die (µm)                       2,901.12 × 1,450.56   2,659.20 × 1,329.60
Utilization at the floorplan   43.9%                 52.3%
Middle gap of the SRAM rows    1,104.96 µm           863.04 µm
=============================  ====================  ====================

Size
----

=====================================  =========
Figure                                 Value
=====================================  =========
Logic cells after synthesis            84,651
Cells with ABC buffers                 178,122
Cells at the floorplan (ties in)       85,940
Cells after detailed placement         101,581
of which buffers and inverters         24,511
of which tie cells                     1,301
=====================================  =========

Placement
---------

Global placement ended at an overflow of 0.099, again without reaching its
routability target (weighted congestion 1.092). ``make check-floorplan``
passed all 86 checks, with 52.3% at the floorplan and 55.3% after global
placement. ``signoff run signoff/dse.toml --early`` on ``3_3_place_gp.odb``
gave SIGNOFF PARTIAL, with lock, constrained, exceptions and sdc passing.

Timing after detailed placement
-------------------------------

Slow corner, ideal clocks, placement parasitics, functional mode::

    u_tracker.u_angle.x[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.96    8.83   -1.87 (VIOLATED)
    worst slack max -1.874
    tns max -140.188

268 clk_dsp endpoints fail. The decimators and mixers, which led run 02, now
pass.

=============================================  =========  ==========  ==========================================
Start and end unit                             WNS (ns)   Endpoints   Worst path
=============================================  =========  ==========  ==========================================
u_tracker.u_angle                              −1.87      50          ``step[0]`` to ``x[19]``
u_tracker.u_correlator                         −1.29      125         ``cur_q[1]`` to ``k3_low[0][47]``
u_cf_estimator0                                −0.69      22          ``accumulate_step[0]`` to ``partial_energy[35]``
u_cf_estimator1                                −0.69      21          ``accumulate_step[0]`` to ``partial_im[35]``
u_tracker.u_correlator to u_tracker.u_angle    −0.40      5           ``corr_re[36]`` to ``zero``
u_tracker to u_tracker.u_quality               −0.38      2           ``product[1]`` to ``power[33]``
u_cf_estimator1 to u_cf_estimator1.u_angle     −0.23      4           ``partial_im[1]`` to ``y_value[35]``
u_rf_front1                                    −0.12      2           ``line_windows_m1[0]`` to ``sample_count[13]``
u_buffer_ctrl1                                 −0.10      32          ``ref_in_first`` to ``ref_queue_data[0][6]``
=============================================  =========  ==========  ==========================================

The worst tracker angle path decodes ``step`` through a buffered fanout of
eight and then runs about forty gates of shift and add into ``x``. hclk passes
with +2.71 ns.

Hold fails only at SRAM data inputs, by 0.50 ns at the slow corner and
0.21 ns at the fast corner, before the clock tree and the SRAM clock lead.
