Run 33: antenna diodes at the SRAM edges, and the strict antenna check
=====================================================================

Why
---

Measured on the GDS of run 31's build (commit 1cf0db8), with the metal and
gates inside the SRAMs counted and a diode or driver counted only from the
metal that joins it, the net of ``u_buffer_ctrl0.u_cur_bank1.u_macro``'s
``A_ADDR[6]`` reached an antenna ratio of 239 on Metal3 against the
technology LEF's 200, on both revisions. OpenROAD's check_antennas, and
with it the sign-off command's antenna check, reads an SRAM only through
its LEF, and the kit's own antenna deck counts a diode that only a higher
metal joins, so neither showed it.

The change
----------

Commit 9046b37, with two corrections made during the run (below):

* ``flow/macro_diodes.tcl`` gives every SRAM input pin (154 on each of the
  ten SRAMs) and every input that an SRAM output drives an
  ``sg13g2_antennanp`` of its own, named after the pin and placed beside
  it. ``flow/global_route_pre.tcl`` places and legalizes them before global
  routing; ``flow/global_route_post.tcl``, ``flow/eco_repair.tcl`` and
  ``eco/apply_patch.tcl`` give a new one to each such pin that a new
  buffer left without its own.
* ``make antenna`` (``scripts/antenna_strict.sh`` and
  ``scripts/antenna_judge.py``) runs a copy of the kit's antenna deck, made
  at run time, in which a diode or driver protects a metal only where that
  metal or one below it joins it to the gate. A metal ratio up to 220 may
  stand and is listed; a larger one, or any marker of the other rules,
  fails. ``make antenna-fault`` runs it on a copy of the GDS without its
  antenna diodes, and ``make antenna-unit`` (in ``make ci``) on five small
  cases: a bare gate at ratio 300, one at 50, one at 300 with a diode
  joined on Metal1, one at 300 with a diode joined only through Metal2,
  and one at 210.
* ``make signoff`` runs the check and its fault on revision A's GDS, and
  the check on revision B's, in the background.

The corrections, both pulled into the run's clone while it ran:

* commit 907a7dd, before revision A's sign-off: the check's paths are made
  absolute. At a relative report path the deck wrote no report, and the
  judge failed for want of it (the CI dry run of commit 06d1be5 and a first
  trial of the check showed this).
* commit 1075b40, while revision A's second ECO round ran and before
  revision B's ECO: a pin whose own diode is on its net keeps it wherever
  the placer put it. Before, a pin whose diode had been legalized over
  20 µm away got another one at every later pass. Revision A of this run
  was built with the earlier rule; revision B's ECO runs with the new one.

Trials
------

On this run's clock tree database (synthesis to the clock tree stage are
deterministic and equal in all three builds):

* global routing with commit 9046b37: 1,826 diodes before routing, their
  legal places a median 6.3 µm and at most 29.4 µm from their pins (101
  over 20 µm, 57 of them at ``u_buffer_ctrl0.u_cur_bank1.u_macro``, whose
  pin edge is crowded), and 109 more after the stage's repair. No global
  routing overflow; setup at global route −0.31 ns (TNS −4.20 ns). Every
  diode net has a global route. Detailed routing and finishing then gave a
  GDS (before ``make eco``) on which ``make antenna`` found no marker
  (2,144 s);
* the same from commit 1075b40: 7 diodes after the stage's repair in place
  of 109, 102 pins' diodes over 20 µm away. Detailed routing and finishing
  (before ``make eco``) gave a GDS on which ``make antenna`` found no
  marker (2,180 s).

Revision A
----------

One ``SIGNOFF_JOBS=8 RECORD=1 make signoff`` on a clean clone of commit
9046b37 with an empty build folder, started at 03:54, with the two
corrections above pulled in. The build took 11,094 s (two trial builds
shared the machine for part of it). The ECO's two rounds added 119 and
139 diodes under the earlier rule, and A's final database holds 2,323.

The kit's deck alone found no marker. The sign-off::

    SIGNOFF FAIL dse (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: ref_bank0_data_0[9] on Metal2 at hold21618/A (ratio 364.38, at most 200.00)

``make antenna`` on the same GDS (2,317 s)::

    FAIL  antenna: gate at (1903.34,1021.405;...): ratio 368.2, at the limit from Metal2 on, over 220 (limit 200)
    FAIL  antenna: gate at (1903.34,1023.37;...): ratio 368.2, at the limit from Metal2 on, over 220 (limit 200)
    FAIL  antenna: 2 failing markers or gates, 0 gates between 200 and 220, 12 markers in all

Both gates are the hold buffer ``hold21618`` that the ECO's second round
put on the register output ``ref_bank0_data_0[9]``, which no SRAM drives.
The route runs 190 µm up Metal2 from the buffer's input to a Metal3 jog
at the register. The round's antenna repair put two diodes
(``ANTENNA_129`` and ``ANTENNA_130``) right below the buffer, but the
router joined them to the buffer's Metal2 through a Metal3 jog, so they
protect nothing on Metal2, and check_antennas still found the net after
the repair (the round's log: ``ANT-0002 Found 1 net violations`` before
and after it). No SRAM
input and no SRAM-driven pin is among the markers: the net of run 31's
finding is clean.

``make antenna-fault``: the copy without its 2,323 diodes fails with 137
gates over 220 and 10 between 200 and 220 (ratios up to 684.9), as it
must.

The other figures of revision A's sign-off, for comparison with run 31:

===================================  ====================  ====================
Figure                               Run 33                Run 31
===================================  ====================  ====================
Setup, slow corner                   +0.361 ns             +0.315 ns
Hold, fast corner                    +0.049 ns             +0.045 ns
Hold, slow corner                    +0.114 ns             +0.099 ns
Setup, shift mode                    +2.636 ns             +2.594 ns
Sign-off port skew (clk_dsp)         0.278 ns              0.279 ns
Power, typical corner                65.61 mW              65.56 mW
Clock power                          16.06 mW              16.03 mW
Placed cells                         93,729                91,507
Cell area                            1,515,971 µm²         1,503,450 µm²
Wire length                          3,947,978 µm          3,934,720 µm
IR drop                              0.088%                0.089%
Mutants (all / control)              27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

Own checks of revision A: the power tables, the four-state reset check,
the register check at 32 taps, the scan shift, the utilization checks and
the integration tables passed, each with its planted fault, and the views
were written. The clock report failed as listed in ``tb/pending``:
register skew 0.881 ns, longest insertion 3.204 ns, and the clock leads of
``u_seed_store1.u_seed`` (0.654 ns) and ``u_buffer_ctrl0.u_ref_bank0``
(0.346 ns) outside 0.35 to 0.65 ns; the other eight leads lie between
0.391 and 0.621 ns, the port register skew is 0.423 ns and the fast corner
passes (register skew 0.375 ns). Its planted fault fails on more than the
moved SRAM, as in run 31.

``runs/signoff.csv`` was rewritten by this run's ``--record``; that copy
is not committed, since revision A failed, and the committed file keeps
run 31's figures.

Revision B
----------

``make signoff`` ran revision B's ECO on revision A's final database with
commit 1075b40's diode rule: the patch added no SRAM diode, and its
antenna repair found 4 nets, inserted 4 diodes and then found none; the
sign-off command's antenna check, which failed revision A on one net, passes revision B. The kit's deck found
no marker, and the sign-off ran once::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.371 ns (slow), hold +0.052 ns (fast) and +0.114 ns (slow),
shift +2.447 ns, 65.65 mW, 111 cells added or moved (110 added, 1 moved;
limit 150), 93,827 placed cells, 3,968,335 µm of wire. ``make antenna`` on
revision B's GDS found no marker (1,460 s). Revision B's own checks
passed (power table, four-state reset, 32 taps, scan shift, utilization,
integration, grid comparison with its planted fault, views), except the
clock report: register skew 0.885 ns, insertion 3.212 ns, leads of
``u_seed_store1.u_seed`` 0.651 ns and ``u_buffer_ctrl0.u_ref_bank0``
0.347 ns.

``make signoff`` ended with exit status 1 after 28 passed and 5 failed::

    signoff: open and listed in tb/pending: clock_report clock_report_fault clock_report_b
    signoff: failed and not listed: signoff antenna

The rows ``dse:antenna`` and ``antenna`` were added to ``tb/pending``
after the run, with its figures.

What stays open
---------------

* Revision A fails the sign-off command's antenna check and the strict
  check on one net, as above. The ECO repair runs repair_antennas once and
  goes on when check_antennas still finds a net; a second repair, or a
  reroute of the nets that remain, is not in the flow. A scratch session
  that repeated the repair on this run's routed database, outside the
  flow's stage set-up (so without its routing layer settings), met 1,743
  router violations in its first pass and was stopped; it says nothing
  either way about such a loop.
* The build of commit 1075b40, which the repository now holds, has not run
  in one piece: its revision A differs from this run's by the diodes that
  the earlier rule added again (109, 119 and 139 at the three later
  passes), and so from global routing on.
* 102 of the 1,826 pins' own diodes lie 20 to 29 µm from their pins; the
  strict check found none of their nets, but their distance is not held.
