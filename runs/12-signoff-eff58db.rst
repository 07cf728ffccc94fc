Run 12: sign-off of revision A from a clean checkout (commit eff58db)
======================================================================

Run 12 is ``SIGNOFF_JOBS=8 RECORD=1 make signoff`` on a clean clone of commit
eff58db, with ``build`` on an empty folder. The build from synthesis to the
second ECO round and GDS took 7,630 s (127 minutes) and gave the same layout
as run 11 (the same slack at every stage, the same 101,466 placed cells).

First sign-off
--------------

``SIGNOFF FAIL dse (not signed off): 28 passed; failed: drc``. The one
marker was run 11's::

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1773.12, 1244.29) in dse

Net ``_100236_`` had a jog of 5 nm where the pin access point of
``_177825_`` (x = 1773.115 µm) meets a Via2 on the track at 1773.12 µm, and
the via's enclosure and the wire formed a notch. The commit after eff58db adds
``make drc-fix``: ``scripts/drc_marker_nets.py`` reads the markers of the
sign-off run's DRC reports and finds the routed nets within 0.3 µm of each
(here ``_100236_`` and ``net23141``), ``flow/drc_fix.tcl`` destroys their
wires and reroutes them incrementally (router: 35 violations in the first
pass, 0 after the third), and the block is finished again. ``make signoff``
now does this by itself when DRC fails.

Second sign-off
---------------

On the same build folder, after ``make drc-fix``, ``SKIP_BUILD=1
SKIP_REVB=1 RECORD=1 make signoff`` of commit bd54e32 (revision B's ECO is not
yet part of the run)::

    SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record's figures are in ``runs/signoff.csv``, the worst paths of each
mode and corner in ``runs/12-worst-paths.rst`` and the routed layout in
``runs/routed.png``. The own checks of that run are listed in the README.

==========================================  ==================  ======================
Figure                                      Run 10              Run 12
==========================================  ==================  ======================
Setup, functional, slow                     +0.009 ns           +0.170 ns
Setup, shift, slow                          +0.946 ns           +1.463 ns
Hold, fast                                  +0.035 ns           +0.052 ns
Hold, slow                                  +0.113 ns           +0.154 ns
Worst SRAM input slew (limit 0.595 ns)      0.567 ns            0.524 ns
Worst load against its limit                289.6 of 300 fF     50.4 of 64 fF
Port register skew, clk_dsp                 0.059 ns            0.134 ns
Port register skew, hclk                    0.143 ns            0.136 ns
Static IR drop, VDD                         0.128%              0.141%
Static IR drop, VSS                         0.113%              0.111%
Power, typical, workload                    140.2 mW            141.0 mW
Standard-cell area                          1,588,380 µm²       1,621,508 µm²
Placed cells                                100,889             101,466
DRC markers of the main rules               0                   0 (1 before drc-fix)
Mutants, all and control                    27/30, 17/20        29/30, 17/20
==========================================  ==================  ======================

The worst setup path is the correlator's pair sum (``k2_low[0][25]`` to
``pair_im[32]``), an adder of four products in one cycle. The worst hold is a
scan input to a scan data pin (``scan_in[2]`` to
``u_strain_fitter1.operand[0]``) at +0.052 ns, above the flow's repair margin
of 0.05 ns. Port register skew rose from 0.059 to 0.134 ns on clk_dsp,
within its limit of 0.5 ns. Its cause was not looked into.

What was not run: the kit's extra DRC rules and its density rules
(``[decks]``), as before.
