Placement of the RTL at commit a1c872c
======================================

The CI flow (``make ci``) placed the RTL of commit a1c872c from a clean clone,
at 8 threads, on the outline of run 04 (2,659.20 × 1,329.60 µm). After it,
``make place-detail`` ran in the same folder, and the slow-corner timing of
``3_5_place_dp.odb`` was read in OpenROAD with ``constraints/dse_func.sdc``,
the platform's wire RC and placement parasitics, ideal clocks, before any
timing repair.

This RTL adds the pipeline fixes of commits e37c64a to 51fd7f4 in the
tracker angle, the correlator, the estimator, rf_front and buffer_ctrl, and
the pass loop now closes in 32 cycles.

================================  ================  ===============
Figure                            Run 04 (8ec123b)  a1c872c
================================  ================  ===============
clk_dsp WNS, slow (ns)            −1.87             −1.28
clk_dsp TNS, slow (ns)            −140.2            −21.0
Failing clk_dsp endpoints         268               68
Hold, slow, before the tree (ns)  −0.50             −0.47
================================  ================  ===============

The failing endpoints by unit::

    u_tracker.u_angle          -1.279    44  u_tracker.u_angle.turn_down/D
    u_tracker.u_correlator     -0.367    18  u_tracker.u_correlator.pair_re[33]/D
    u_cf_estimator1.u_angle    -0.184     2  u_cf_estimator1.u_angle.y[19]/D
    u_tracker.partial_*        -0.143     4

The worst path runs from ``u_tracker.u_angle.step_select_y[7]`` through the
first CORDIC iteration of the cycle into the direction of the second
(``turn_down``), about 55 gates that the area script of ABC maps as a ripple
chain. The target for this stage, a WNS no worse than −0.376 ns, is not met.

The floorplan check failed on this run for two reasons. The utilization at
the floorplan was 53.2%, because the RTL had grown by about 2.5% since the
outline was derived, and a scan pair was reported split at
``u_nco_mixer0.first_delay[3]``, whose output also feeds a placement buffer.
The outline is derived again for this RTL in the floorplan guide, and the
check now counts such a buffer as a functional load (commit 813aeb7).
