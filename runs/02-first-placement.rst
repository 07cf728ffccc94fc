Run 02: first placement of the full design
==========================================

RTL of commit 216da48, run with ``make floorplan``, ``make place`` and
``make place-detail`` at 8 threads. Global placement took 8.5 minutes,
resizing 3.3 and detailed placement 3.7.

Size
----

=====================================  =========
Figure                                 Value
=====================================  =========
Cells after synthesis                  217,449
Cells without ABC buffers              103,792
Flip-flops                             11,760
Cells at the floorplan (ties in)       115,172
Cells after detailed placement         133,808
of which buffers and inverters         29,593
of which tie cells                     11,374
=====================================  =========

This is about 4.3 times the 31,000 placed cells of the plan. In a
hierarchical count with generic gates, the correlator holds 28% of the
logic and the two decimators 28%, each decimator at 12,000 gates with 24
taps. Going from 24 to 16 taps removes about a third of each decimator, about
8,000 gates in all, so no FIR_TAPS in the allowed range comes near 31,000.

Placement
---------

Global placement ended at an overflow of 0.0998. Its routability mode did
not reach its target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0969

``make check-floorplan`` passed all 86 checks, with 52.0% utilization at the
floorplan and 55.1% after global placement. ``signoff run signoff/dse.toml
--early`` on ``3_3_place_gp.odb`` gave SIGNOFF PARTIAL (lock, sdc,
constrained and exceptions pass in both modes).

Timing after detailed placement
-------------------------------

Slow corner, ideal clocks, placement parasitics::

    u_decimator0.partial[3][73]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.93    8.95   -2.02 (VIOLATED)
    worst slack max -2.023
    tns max -452.766

Of the 2,000 worst clk_dsp endpoints, 551 fail and 384 are worse than
−0.376 ns. By unit:

=====================================  =========  ==========
Start and end unit                     WNS (ns)   Endpoints
=====================================  =========  ==========
u_decimator0                           −2.02      191
u_decimator1                           −1.61      163
u_tracker.u_angle                      −1.54      51
u_cf_estimator0.u_angle                −1.13      20
u_cf_estimator1.u_angle                −0.89      18
u_nco_mixer0                           −0.73      6
u_tracker.u_correlator                 −0.68      60
u_nco_mixer1                           −0.64      3
=====================================  =========  ==========

The worst decimator path runs from ``product_slot`` into the ``partial``
sums through a ripple carry of about forty NAND stages. hclk passes with
+1.84 ns.

Hold fails only at SRAM data inputs, by 0.46 ns at the slow corner and
0.20 ns at the fast corner, before any clock tree or clock lead exists.

Not run
-------

Clock tree, routing and the full sign-off were not run on this RTL. The
power-grid check on the placed cells and the IR drop were not measured.
