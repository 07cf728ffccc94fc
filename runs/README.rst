Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup
slack of clk_dsp at slow_1p08V_125C, hold the worst hold slack over both
corners, all in functional mode (``constraints/dse_func.sdc``). Before the
clock tree they use ideal clocks and placement parasitics, after it
propagated clocks and placement parasitics (clock-tree rows: after the tree's
repair), at global route the flow's metrics at the end of the stage with
global-route parasitics. Sign-off rows are the ``signoff run`` figures:
worst setup and hold over both modes and all corners at extracted
parasitics, and the DRC markers of the kit's main rules. Area is the
standard-cell area after the stage, without the SRAMs. A dash means the stage
does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (µm²)
   * - `01 <01-outline.rst>`_
     - working tree
     - floorplan
     - —
     - —
     - —
     - —
     - —
     - 1,677,641 (54.7%)
   * - `02 <02-first-placement.rst>`_
     - 216da48
     - global placement
     - —
     - —
     - —
     - 0.10
     - —
     - 1,805,395
   * - `02 <02-first-placement.rst>`_
     - 216da48
     - detailed placement
     - −2.02
     - −452.8
     - −0.46
     - —
     - —
     - 1,823,401
   * - `03 <03-ties-and-mapping.rst>`_
     - 0411c76, stock
     - detailed placement
     - −1.82
     - −278.6
     - −0.47
     - 0.099
     - —
     - 1,578,851
   * - `03 <03-ties-and-mapping.rst>`_
     - 0411c76, -booth
     - detailed placement
     - −2.29
     - −538.6
     - −0.49
     - 0.100
     - —
     - 1,545,530
   * - `04 <04-placement-8ec123b.rst>`_
     - 8ec123b
     - floorplan
     - —
     - —
     - —
     - —
     - —
     - 1,337,915 (52.3%)
   * - `04 <04-placement-8ec123b.rst>`_
     - 8ec123b
     - global placement
     - —
     - —
     - —
     - 0.099
     - —
     - 1,443,597
   * - `04 <04-placement-8ec123b.rst>`_
     - 8ec123b
     - detailed placement
     - −1.87
     - −140.2
     - −0.50
     - —
     - —
     - 1,458,442
   * - `05 <05-clock-tree.rst>`_
     - 8ec123b
     - clock tree
     - −1.30
     - −121.1
     - +0.050
     - —
     - —
     - 1,581,618
   * - `06 <06-rtl-51fd7f4.rst>`_
     - 51fd7f4
     - floorplan
     - —
     - —
     - —
     - —
     - —
     - 1,371,158 (52.0%)
   * - `06 <06-rtl-51fd7f4.rst>`_
     - 51fd7f4
     - global placement
     - —
     - —
     - —
     - 0.099
     - —
     - 1,430,917
   * - `06 <06-rtl-51fd7f4.rst>`_
     - 51fd7f4
     - detailed placement
     - −1.24
     - −22.5
     - −0.41
     - —
     - —
     - 1,446,463
   * - `06 <06-rtl-51fd7f4.rst>`_
     - 51fd7f4
     - clock tree
     - −0.26
     - −1.0
     - +0.050
     - —
     - —
     - 1,577,612
   * - `07 <07-route-51fd7f4.rst>`_
     - 51fd7f4
     - global route
     - −0.488
     - −9.59
     - +0.053
     - 0
     - —
     - 1,590,580
   * - `07 <07-route-51fd7f4.rst>`_
     - 51fd7f4
     - sign-off
     - +0.088
     - 0
     - +0.016
     - —
     - 780
     - 1,590,612
   * - `08 <08-rtl-c14f5dc.rst>`_
     - c14f5dc
     - detailed placement
     - +0.104
     - 0
     - —
     - —
     - —
     - 1,452,760
   * - `08 <08-rtl-c14f5dc.rst>`_
     - c14f5dc
     - clock tree
     - +0.007
     - —
     - +0.050
     - —
     - —
     - —
   * - `08 <08-rtl-c14f5dc.rst>`_
     - c14f5dc
     - global route
     - −0.082
     - −0.74
     - +0.038
     - 0
     - —
     - 1,588,140
   * - `08 <08-rtl-c14f5dc.rst>`_
     - c14f5dc
     - sign-off, no DRC
     - +0.234
     - 0
     - +0.029
     - —
     - not run
     - 1,588,186
   * - `09 <09-seed-gap-c14f5dc.rst>`_
     - c14f5dc, seeds apart
     - detailed placement
     - −0.202
     - −0.27
     - —
     - —
     - —
     - 1,452,610
   * - `09 <09-seed-gap-c14f5dc.rst>`_
     - c14f5dc, seeds apart
     - clock tree
     - +0.001
     - —
     - +0.048
     - —
     - —
     - —
   * - `09 <09-seed-gap-c14f5dc.rst>`_
     - c14f5dc, seeds apart
     - global route
     - −0.309
     - −2.37
     - +0.048
     - 0
     - —
     - 1,587,980
   * - `09 <09-seed-gap-c14f5dc.rst>`_
     - c14f5dc, seeds apart
     - sign-off
     - −0.006
     - −0.006
     - +0.021
     - —
     - 0
     - 1,588,092
   * - `10 <10-signoff-66a69dd.rst>`_
     - a93e9fb
     - detailed placement
     - −0.202
     - −0.27
     - —
     - —
     - —
     - 1,452,610
   * - `10 <10-signoff-66a69dd.rst>`_
     - a93e9fb
     - clock tree
     - +0.001
     - —
     - +0.048
     - —
     - —
     - —
   * - `10 <10-signoff-66a69dd.rst>`_
     - a93e9fb
     - global route
     - −0.309
     - −2.37
     - +0.048
     - 0
     - —
     - 1,587,980
   * - `10 <10-signoff-66a69dd.rst>`_
     - a93e9fb
     - sign-off
     - +0.009
     - 0
     - +0.035
     - —
     - 0
     - 1,588,380
   * - `11 <11-corner-rc-610985e.rst>`_
     - 6909be6
     - detailed placement (max RC)
     - −0.13
     - −0.21
     - —
     - —
     - —
     - 1,480,250
   * - `11 <11-corner-rc-610985e.rst>`_
     - 6909be6
     - clock tree (max RC)
     - −0.156
     - —
     - +0.049
     - —
     - —
     - 1,590,750
   * - `11 <11-corner-rc-610985e.rst>`_
     - 6909be6
     - global route (max RC)
     - −0.78
     - −14.8
     - +0.050
     - 0
     - —
     - 1,621,220
   * - `11 <11-corner-rc-610985e.rst>`_
     - 6909be6
     - sign-off
     - +0.170
     - 0
     - +0.051
     - —
     - 1
     - 1,621,508
   * - `12 <12-signoff-eff58db.rst>`_
     - 6909be6
     - sign-off, then drc-fix
     - +0.170
     - 0
     - +0.052
     - —
     - 0
     - 1,621,508
   * - `14 <14-eco-b-proof.rst>`_
     - revision B
     - ECO, partial sign-off
     - —
     - —
     - —
     - —
     - —
     - —
   * - `18 <14-eco-b-proof.rst>`_
     - revision B
     - ECO, sign-off
     - -0.421
     - -0.509
     - +0.052
     - —
     - 0
     - 1,623,815
   * - `19 <14-eco-b-proof.rst>`_
     - revision B
     - ECO, sign-off
     - +0.082
     - 0
     - +0.052
     - —
     - 0
     - 1,624,042
   * - `20 <20-signoff-0994a7f.rst>`_
     - 6909be6
     - make signoff: sign-off, then drc-fix
     - +0.170
     - 0
     - +0.052
     - —
     - 0
     - 1,621,508
   * - `20 <20-signoff-0994a7f.rst>`_
     - revision B
     - make signoff: ECO, sign-off
     - +0.082
     - 0
     - +0.052
     - —
     - 0
     - 1,624,042
   * - `21 <21-clock-tree-buffers.rst>`_
     - 6909be6
     - clock tree, sized buffers (v6)
     - −0.164
     - —
     - +0.045
     - —
     - —
     - —
   * - `22 <22-gated-clock-tree.rst>`_
     - 8aa7647
     - clock tree, 219 gates (w1)
     - −0.317
     - —
     - +0.041
     - —
     - —
     - 1,947,954 (54%)
   * - `24 <24-release-1.1.rst>`_
     - b53b9a5
     - global route
     - −0.306
     - −134.2
     - +0.049
     - 0
     - —
     - 1,976,725 (55%)
   * - `24 <24-release-1.1.rst>`_
     - b53b9a5
     - make signoff: sign-off
     - +0.437
     - 0
     - +0.049
     - —
     - 0
     - 1,483,925
   * - `25 <25-eco-b-placement.rst>`_
     - revision B
     - ECO of 70f9ec3 on run 24's revision A, sign-off
     - +0.306
     - 0
     - +0.048
     - —
     - 0
     - 1,486,458
   * - `26 <26-release-1.1-b.rst>`_
     - b53b9a5
     - make signoff: sign-off (run 24's build)
     - +0.437
     - 0
     - +0.049
     - —
     - 0
     - 1,483,925
   * - `26 <26-release-1.1-b.rst>`_
     - revision B
     - make signoff: ECO, sign-off
     - +0.306
     - 0
     - +0.048
     - —
     - 0
     - 1,486,458
   * - `27 <27-release-1.1.rst>`_
     - 0a488c8
     - make signoff: build from an empty folder, sign-off
     - +0.437
     - 0
     - +0.049
     - —
     - 0
     - 1,483,925
   * - `27 <27-release-1.1.rst>`_
     - revision B
     - make signoff: ECO, sign-off
     - +0.306
     - 0
     - +0.048
     - —
     - 0
     - 1,486,458
   * - `28 <28-rtl-repairs.rst>`_
     - b8eb4d4
     - global route
     - −0.55
     - −10.2
     - —
     - 0
     - —
     - 1,998,473 (56%)
   * - `28 <28-rtl-repairs.rst>`_
     - b8eb4d4
     - make signoff: sign-off
     - +0.292
     - 0
     - +0.048
     - —
     - 0
     - 1,505,569
   * - `28 <28-rtl-repairs.rst>`_
     - revision B
     - ECO, sign-off
     - +0.293
     - 0
     - +0.044
     - —
     - 0
     - 1,507,930
   * - `29 <29-seed-write.rst>`_
     - 039421c
     - global route
     - −0.63
     - −13.5
     - —
     - 0
     - —
     - 1,995,860 (56%)
   * - `29 <29-seed-write.rst>`_
     - 039421c
     - make signoff: sign-off, failed on port skew (0.523 ns)
     - —
     - —
     - —
     - —
     - 0
     - 1,502,940
   * - `29 <29-seed-write.rst>`_
     - 5904714
     - clock lift, make signoff: sign-off
     - +0.137
     - 0
     - +0.043
     - —
     - 0
     - 1,502,940

   * - `30 <30-line-bases.rst>`_
     - 9334d60
     - global route
     - −0.30
     - −4.3
     - —
     - 0
     - —
     - 1,996,830 (56%)
   * - `30 <30-line-bases.rst>`_
     - 9334d60
     - make signoff: sign-off, failed on an SRAM clock pin's slew (0.689 ns)
     - +0.402
     - 0
     - +0.046
     - —
     - 0
     - 1,503,693
   * - `30 <30-line-bases.rst>`_
     - 7785897
     - clock slew, make signoff: sign-off
     - +0.402
     - 0
     - +0.002
     - —
     - 0
     - 1,503,699

   * - `30 <30-line-bases.rst>`_
     - revision B
     - ECO, clock slew, sign-off
     - +0.333
     - 0
     - +0.002
     - —
     - 0
     - 1,506,284
   * - `31 <31-clock-tree.rst>`_
     - 95e44d9
     - clock tree (hook's repair)
     - +0.011
     - —
     - +0.049
     - —
     - —
     - —
   * - `31 <31-clock-tree.rst>`_
     - 95e44d9
     - global route
     - −0.28
     - −4.2
     - +0.044
     - 0
     - —
     - 1,500,770
   * - `31 <31-clock-tree.rst>`_
     - 95e44d9
     - make signoff: sign-off
     - +0.315
     - 0
     - +0.045
     - —
     - 0
     - 1,503,450
   * - `31 <31-clock-tree.rst>`_
     - revision B
     - make signoff: ECO, sign-off
     - +0.313
     - 0
     - +0.044
     - —
     - 0
     - 1,505,977
   * - `33 <33-antenna-diodes.rst>`_
     - 9046b37
     - global route (SRAM diodes)
     - −0.31
     - −4.20
     - —
     - 0
     - —
     - —
   * - `33 <33-antenna-diodes.rst>`_
     - 9046b37
     - make signoff: sign-off, failed on one antenna (364.38 on Metal2)
     - +0.361
     - 0
     - +0.049
     - —
     - 0
     - 1,515,971
   * - `34 <34-antenna-rounds.rst>`_
     - a00bc34
     - global route (from run 33's clock tree database)
     - −0.31
     - −4.20
     - +0.002
     - 0
     - —
     - 1,511,490
   * - `34 <34-antenna-rounds.rst>`_
     - 526bddb
     - make signoff: sign-off (antenna repair in rounds)
     - +0.483
     - 0
     - +0.050
     - —
     - 0
     - 1,514,137
   * - `34 <34-antenna-rounds.rst>`_
     - revision B
     - make signoff: ECO, sign-off
     - +0.343
     - 0
     - +0.050
     - —
     - 0
     - 1,516,706

``placed.png`` shows run 06 after global placement. It is generated by
``make picture`` (``scripts/layout_picture.py``) from the placed database.
``routed.png`` shows run 34's final layout of revision A, generated by
``make picture`` from its ``6_final.odb``.
``10-worst-paths.rst`` and
``12-worst-paths.rst`` hold the worst paths of runs 10 and 12, generated by
``scripts/worst_paths.py``. From run 11 on the flow's own rows time the
corners' RC (capacitance times 1.12 at slow), so they read worse than the
earlier nominal rows at the same layout quality.

``34-antenna-rounds.rst`` records the build from run 33's clock tree
database with the antenna repair in rounds, and the ``make signoff`` of
both revisions, which both pass; ``signoff.csv`` holds its figures of both
revisions.

``33-antenna-diodes.rst`` records the ``make signoff`` with an antenna
diode of its own at each SRAM input and SRAM-driven pin, and the strict
antenna check; ``signoff.csv`` was not rewritten from it, since run 33's
revision A failed.

``31-clock-tree.rst`` records the ``make signoff`` of both revisions with
the clock tree stage's gate lift, SRAM clock buffers and port register
delays, and ``31-worst-paths-a.rst`` and ``31-worst-paths-b.rst`` hold
their worst paths. ``signoff.csv`` now holds run 31's figures of both
revisions.

``30-line-bases.rst`` records the rebuild and sign-off of both revisions
after the repairs of the reference hold's line bases and the seed epoch,
with the clock-slew stage, and ``30-worst-paths-a.rst`` and
``30-worst-paths-b.rst`` hold their worst paths.

``29-seed-write.rst`` records the rebuild and sign-off of both revisions
after the seed write repair, with revision A's clock lift and revision B's
antenna repair, and ``29-worst-paths-a.rst`` and ``29-worst-paths-b.rst``
hold their worst paths.

``28-rtl-repairs.rst`` records the rebuild and sign-off of both revisions
after the five RTL repairs, and ``28-worst-paths-a.rst`` and
``28-worst-paths-b.rst`` hold their worst paths.

``27-release-1.1.rst`` records release 1.1's ``make signoff`` from an empty
build folder, which signed off both revisions at their first sign-off; its
worst paths equal ``24-worst-paths-a.rst`` and ``26-worst-paths-b.rst``, and
``power-1.1.rst`` takes both revisions from it.

``26-release-1.1-b.rst`` records the ``make signoff`` that signed off
revision B with that ECO, and ``26-worst-paths-b.rst`` holds its worst
paths, generated by ``scripts/worst_paths.py``; ``power-1.1.rst`` now
takes revision B from run 26.

``25-eco-b-placement.rst`` records the trial of revision B's ECO with its
gates placed by wire length and revision A's cells held in place during the
repair.

``23-eco-repeat.rst`` records why revision B's ECO came out differently from
one run to the next, and two runs of the ECO on run 20's database that gave
identical databases after the fix.

``power-1.0.rst`` and ``power-1.1.rst`` hold the power of both revisions by
class, unit and clock gate for release 1.0 (run 20) and release 1.1 (run
24), generated by ``make power-table`` (``scripts/power_table.py``), and
``24-worst-paths-a.rst`` and ``24-worst-paths-b.rst`` the worst path of
every mode and corner of run 24, generated by ``scripts/worst_paths.py``.
