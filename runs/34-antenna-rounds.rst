Run 34: antenna repair in rounds on the routed database
=======================================================

Why
---

Run 33's revision A failed the sign-off command's antenna check and the
strict antenna check on one net, ``ref_bank0_data_0[9]`` at the input of
the hold buffer ``hold21618`` that the ECO's second round added (364.38 on
Metal2 against 200). That round's antenna repair inserted one diode, the
router joined it to the buffer's Metal2 only through a Metal3 jog, and the
ECO wrote its database with check_antennas still finding the net, since
it repaired only once.

The change
----------

Commit 17955a6: ``repair_antennas_routed`` (``flow/antenna_repair.tcl``)
repeats check_antennas, repair_antennas (with the free diode names held)
and detailed routing until check_antennas finds no net, in at most five
rounds, and warns with the nets that remain (``FLW-0942``). The ECO
repair, revision B's patch, the clock lift and slew stages and the DRC
mend use it. Commit 526bddb lets ``make signoff`` run revision B's part
alone (``SKIP_REVA=1``) beside revision A's (``SKIP_REVB=1``).

Trial on run 33's database
--------------------------

On run 33's revision A routed database (``5_route.odb``, the fillers
removed), in a scratch session under the flow's stage set-up (``make run``
with ``RUN_SCRIPT``) at four threads: check_antennas found the one net,
the first round inserted one diode, detailed routing began at 1,743
violations and ended at 0 in five passes, and check_antennas then found
none (``FLW-0930``, 20 minutes). The database finished to GDS in the same
scratch folder gave no marker in the strict antenna check (1,322 s). The
1,743 violations of run 33's stopped scratch session are thus the normal
start of such a route.

Revision A
----------

Built in a clean clone of commit a00bc34 from run 33's clock tree
database (synthesis to the clock tree stage are deterministic, and no file
that they read changed after run 33): ``make route final`` at eight
threads, then ``make eco`` with commit 526bddb pulled in (17955a6 changes
only the ECO and later stages' scripts). The global route placed 1,826
SRAM diodes and 7 more after its repair (102 pins' own diode over 20 µm
away, largest 28.8 µm), with no overflow. The ECO's first round changed
445 cells and added 22 SRAM diodes; after its reroute check_antennas found
2 nets, one repair round inserted 2 diodes and then found none. The second
round changed 17 cells and its reroute broke no antenna rule. The final
database holds 2,003 antenna diodes.

Then ``SKIP_BUILD=1 SKIP_REVB=1 SIGNOFF_JOBS=8 RECORD=1 make signoff``
(commit 526bddb). The kit's deck alone found no marker. The sign-off::

    SIGNOFF FAIL dse (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row dse:antenna: remove the row

The antenna check itself passed; the row that listed run 33's failure was
removed (commit 0b6b6ff), and the sign-off command ran again on the same
database::

    SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

at four checks in parallel (``-j 4``, ``--out build/signoff/dse-2``), so
that the own checks could go on reading the first run's folder. Its
``--record`` wrote revision A's rows of ``runs/signoff.csv``.

===================================  ====================  ====================
Figure                               Run 34                Run 33
===================================  ====================  ====================
Setup, slow corner                   +0.483 ns             +0.361 ns
Hold, fast corner                    +0.050 ns             +0.049 ns
Hold, slow corner                    +0.100 ns             +0.114 ns
Setup, shift mode                    +2.560 ns             +2.636 ns
Sign-off port skew (clk_dsp)         0.281 ns              0.278 ns
Power, typical corner                65.60 mW              65.61 mW
Clock power                          16.06 mW              16.06 mW
Placed cells                         93,405                93,729
Cell area                            1,514,137 µm²         1,515,971 µm²
Wire length                          3,946,229 µm          3,947,978 µm
IR drop                              0.088%                0.088%
Mutants (all / control)              27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

The worst setup path is in the correlator
(``u_tracker.u_correlator.ri_square[0][52]`` to ``square_total[0][62]``).

``make antenna`` on revision A's GDS (1,469 s)::

    PASS  antenna: 0 failing markers or gates, 0 gates between 200 and 220, 0 markers in all

``make antenna-fault``: the copy without its 2,003 diodes fails with 133
gates over 220 and 12 between 200 and 220 (588 markers), as it must.

Own checks of revision A: the power tables, the four-state reset check,
the register check at 32 taps, the scan shift, the utilization checks and
the integration tables passed, each with its planted fault, and the views
were written. The clock report failed on two figures, as ``tb/pending``
lists: register skew 0.891 ns (own limit 0.50 ns) and longest insertion
3.208 ns (3.20 ns) at the slow corner. All ten SRAM clock leads lie within
0.35 to 0.65 ns (0.387 to 0.647 ns), the port register skew is 0.434 ns
and the fast corner passes (register skew 0.373 ns). Its planted fault is
caught (lead 0.023 ns) and also fails on skew and insertion. The part
ended with 15 passed and 3 failed: the clock report and its fault, which
``tb/pending`` lists, and the first sign-off run, as above.

Revision B
----------

``SKIP_BUILD=1 SKIP_REVA=1 SIGNOFF_JOBS=8 RECORD=1 make signoff``
(commit 526bddb) started once revision A's deck alone had found no marker,
so revision A's final database no longer changed, and ran beside revision
A's part. The ECO (``make eco-b``, 4,157 s) added 101 cells and rewired 35
pins in the patch, whose antenna repair found 2 nets, inserted 2 diodes in
one round and then found none; the ECO's two repair rounds changed 5 and
3 cells and their reroutes broke no antenna rule. The patch added no SRAM
diode. The netlist difference repeats under two hash seeds. The kit's deck
alone found no marker, and the sign-off ran once::

    SIGNOFF PASS dse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.343 ns (slow), hold +0.050 ns (fast) and +0.102 ns (slow), shift
+2.165 ns, port register skew 0.282 ns, 65.65 mW, 114 cells added or moved
(114 added, limit 150), 93,505 placed cells, 3,966,515 µm of wire, 2,001
antenna diodes; the frozen check passes. ``make antenna`` on revision B's
GDS (1,528 s)::

    PASS  antenna: 0 failing markers or gates, 0 gates between 200 and 220, 0 markers in all

Revision B's own checks passed (power table, four-state reset, 32 taps,
scan shift, utilization, integration, grid comparison with its planted
fault, views), except the clock report, which ``tb/pending`` lists:
register skew 0.902 ns, insertion 3.220 ns and the lead of
``u_seed_store1.u_seed`` at 0.651 ns (window 0.35 to 0.65 ns); the other
nine leads lie between 0.387 and 0.611 ns. The part ended with 13 passed
and 1 failed, the listed clock report::

    signoff: open and listed in tb/pending: clock_report_b
    signoff: failed and not listed: none

The sign-off command's ``--record`` of both parts wrote
``runs/signoff.csv``, which holds run 34's figures of both revisions.

What stays open
---------------

* Revision A was built from run 33's clock tree database, not from an
  empty folder; synthesis to the clock tree stage read no changed file.
  ``make signoff`` did not run as one command: its two parts ran side by
  side, and revision A's sign-off ran a second time after its pending row
  was removed.
* The own clock report fails on both revisions (register skew and
  insertion; on revision B also one SRAM lead by 1 ps), as ``tb/pending``
  lists.
* 123 of the 1,826 SRAM and SRAM-driven pins have their own diode 20 to
  33.2 µm away after the ECO; the strict check found none of their nets,
  but the distance is not held.
* ``signoff run --release`` was not run on this build; revision A's
  locked bench catches 25 of 30 mutants (limit 26 at a release).
