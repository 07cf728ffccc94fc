Design review
=============

The plan was reviewed before any design work, against the requirements
alone. Each finding below is a failing case worked through step by step, with
the fix that the specification carries and the test or run that covers it. A
second review of the plan, by reading alone, added the cases S1 to S4.

Runs named ``test=...`` are runs of the top-level testbench, listed in
``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The 108 south pins (AHB-Lite, clocks, resets, scan) must pass the SRAM row. A 20 um gap gives only about 82 tracks on Metal2 and Metal4.
     - The gap between the current pair and the reference pair of each SRAM row is at least 200 um (about 830 tracks).
     - CI floorplan check (gap width, pin side). Global route overflow in the gap.
   * - R2
     - high
     - Irregular RF (a sample every 4 cycles, a pause mid-line) or the last windows of a line: the centered fit needs window k + 3, which then arrives after D.
     - RF is exactly one sample every 3 cycles within a line, and a deviation ends the line with a sticky RATE_ERROR. The fit uses only windows of the same line, one-sided at the line ends.
     - ``test=lines``: back-to-back lines, a gap longer than D, late and early samples, a mid-line rfL_first. Every result at exactly D and equal to the model.
   * - R3
     - high
     - ENABLE low for some lines, or rst_dsp_n mid-line, drops RF lines but not reference lines, so every later line is correlated with the wrong reference.
     - Lines are paired by count. An unprocessed line still consumes its reference line. ENABLE acts at line starts. Both streams restart at a line start after rst_dsp_n.
     - ``test=pairing``: each reference line with its own shift, ENABLE low for four lines, rst_dsp_n mid-line.
   * - R4
     - high
     - A uniform +4-sample motion makes the last window read beyond its line, or unwritten SRAM on the first line after reset.
     - Every pass clips its reference start to 0 to N - 16 of its own line. Seeds stay 0 until a whole line has been written.
     - ``test=clipping``: +-4-sample shifts on short and long lines and the first line after reset, with no underrun. The four-state simulation shows no unknown output. Further case ``seed_wrap``: a whole line followed by 16 or 32 changes of W in lines without a window, after which a whole line of the first line's W must take no seed entry.
   * - R5
     - high
     - refL_valid held high through a read slot: with a registered ready, a two-entry queue loses two words, and the ring limit overwrites two reachable samples.
     - A reference queue of four entries. Ready falls when fewer than three are free, and two words before the ring limit.
     - ``test=reference``: refL_valid high through every slot phase. Assertions in buffer_ctrl that no queue overflows. Further case ``short_reference``: a reference line 46 or 50 words short, then a line of another W, every result of which must be exact, with the ring assertions quiet.
   * - R6
     - high
     - A frame store in step with the RF has not delivered a window's reach when its passes run.
     - The frame store leads by at least 48 samples. A word counts when it is accepted by a fixed deadline after the window's last RF sample. The underrun rule covers the clipped reach.
     - ``test=reference``: the minimum lead gives no underrun. A reference later than the deadline sets UNDERRUN and gives quality 0 at D. Further case ``far_behind``: a reference five or six lines behind the RF, whose windows all underrun with the flag until it has caught up, after which every line is exact and led. Further case ``short_lines``: whole lines of 1 to 3 windows followed by three lines of one sample with one-word reference lines, whose last window is checked after four later reference lines have started and must not underrun, and a line whose reach the ring holds only with the release of such a window.
   * - R7
     - high
     - rst_dsp_n during a pending apply, or hresetn during a capture, leaves the handshake stuck or loads a mix of old and new values.
     - A pending apply survives rst_dsp_n. hresetn invalidates the shadow. A capture becomes valid only after a three-cycle check.
     - ``test=apply``: rst_dsp_n in each cycle from the CTRL write to the last one before the apply completes. The apply completes once the clk_dsp side leaves reset, with the new configuration in the shadow and STATUS.SHADOW_VALID at 1, and the next line runs with the new settings. A reset in the ten cycles after the completion leaves the shadow invalid and the next line dropped. ``test=apply`` and ``test=resets``: hresetn at every handshake phase and around the capture. The shadow is old, new or invalid, and the next apply completes.
   * - R8
     - medium
     - An apply at line n + 1 changes the settings of line n's last windows, and clearing ENABLE drops them.
     - The front end switches at rfL_first, every window carries its line's settings, and ENABLE stops new lines only.
     - ``test=settings``: back-to-back lines with an apply that changes the threshold and clears ENABLE.
   * - R9
     - medium
     - A window that closes late in the frame would scale by the previous window's reciprocal.
     - A window is eligible only when its reciprocal is valid, and D covers that latency.
     - ``test=phases``: line starts at all 96 frame phases. An assertion in the tracker compares the reciprocal's window tag at the scale step.
   * - R10
     - medium
     - The whole 3% IR budget measured at the block leaves nothing for the chip grid above it.
     - Not changed, because the block is the design's only level, so the 3% is its own. The drop is measured from feed points at the chip's TopMetal2 crossings, at the pitch in the integration notes.
     - signoff ir with sources at the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps.
   * - R11
     - note
     - Budget figures were off (SRAM input hold, capture setup, cell area).
     - The budgets are derived again in the floorplan description.
     - Placement and routed timing at the slow and fast corners.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - After a whole-sample re-centering the reference still carries the NCO phase advance over the offset, so a 1-sample shift reads as 2 and re-centers again.
     - The phase of each pass has the NCO advance over the offset (4 F o) removed before scaling and decision.
     - Model self-test and ``test=review``: a 5 MHz echo with a displacement of one sample reads 1, not 2.
   * - S2
     - high
     - A seed of -8 clipped to a reference start of 0 compares at shift 0 but reports -8 with full quality.
     - The clipped offset replaces the offset for phase, displacement, decision and the seed that the window leaves.
     - Model self-test and ``test=review``: a seed beyond the line start gives the true displacement.
   * - S3
     - high
     - A capture 1 to 3 cycles before rfL_first leaves the shadow invalid at the line start, so both lanes drop a whole line.
     - The capture goes to a staging copy. The old shadow stays valid until the staging copy moves over in one cycle.
     - ``test=settings``: an apply captured just before the line start of both lanes. The line runs with the old settings.
   * - S4
     - medium
     - A later line overwrites a two-entry settings table while an older line's window is still tracked.
     - Every window record carries its own line's settings.
     - ``test=settings``: LINE_WINDOWS 1, back-to-back lines, an apply of LINE_WINDOWS 64 during line 1.

Review of revision B
--------------------

The Revision B section of the specification was reviewed twice,
independently, against the requirements and the documents alone. A finding
that both reviews made is listed once. Two items, B5 and B10, were closed by
the ECO runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - medium
     - At the reset values (NCO_FREQ 0x1CDF, ALIAS_THRESHOLD 0x2000) a window with psi = -16384 has R = 1272. A pass of low quality at offset 0 with p = 7000 gives delta = 135 and n = 1, so revision B realigns on quality alone, which the specification said cannot occur there. Its bound ``min(AT - 1, 32768) R >= 2^23`` was also one too low for AT above 32768 (the true bound there is R >= 257).
     - The claim is deleted. The condition is ``min(AT - 1, 32767) R >= 2^23`` with R the window's own reciprocal, so it holds window by window. Verification sets a low NCO_FREQ or a high ALIAS_THRESHOLD.
     - Revision B bench, quality realignment case.
   * - B2
     - medium
     - W = 1, window 0, seed 0, R = 2048: pass 1 with p = 6000 and q = 100 realigns to offset 1, the clip takes pass 2 back to offset 0 and it realigns again, and pass 3 gives revision A's result with resL_spare 1. The same holds in every window where the clip binds.
     - None. Revision A already realigns near the alias limit towards a target that the clip takes back. Revision B keeps that rule for both triggers so that one decision serves both, and the flag reports the decision. The specification now says so.
     - None.
   * - B3
     - medium
     - With QT = 0 and Qd = 0 the pass is of low quality, but step 3 also called this the same as q < QT, which q = 0 is not.
     - Low quality is Qd = 0 or ``256 P < QT Qd``, as in the model. The equivalence with q < QT is removed.
     - Revision B bench, zero-energy case at QUALITY_THRESHOLD 0.
   * - B4
     - medium
     - The requirement flags a quality-triggered realignment, yet a pass with q = 100, p = 20000 (near the alias limit) and n = 2 realigns on both triggers with the flag at 0, and two realignments on quality alone in one window show 1.
     - Recorded as the decision: the flag marks a window, not a count, in which at least one realignment was made that revision A would not have made (low quality, not near the alias limit), so that revision B's extra realignments can be told apart. Stated in the specification and the interface description.
     - Revision B bench, realignment flag case.
   * - B5
     - medium
     - No clock leaf is reserved for the flag's flip-flops. Revision A ties resL_spare to 0, so none of them exists in its database, and the flag also passes the fitter's history and hold registers.
     - The flag takes 13 flip-flops per lane: the tracker's sticky bit, 10 history bits, and the hold and output registers. The ECO puts each on the nearest clock leaf of its own clock root that has room, the history bits on the history's gated clock, and into the scan chain there. Leaves with room lay 221 to 1,050 µm from the logic of 8 of them, so a sg13g2_buf_8 next to the driver takes each such data wire.
     - ECO runs 19 and 20: frozen passes with the 26 registers as the only added clock sinks, the scan shift passes through every chain with them, 124 cells added and none moved (limit 150), setup +0.082 ns into the worst of these registers.
   * - B6
     - medium
     - The clamp of 16 on the seed can never act, because every value that can become a seed already lies within -16 to 16, so it cannot be verified and costs ECO cells.
     - Accepted. Revision B keeps revision A's seed clamp of 32, which never acts, and the specification says so.
     - None for the seed clamp, which no input can reach. The clamp of 16 on the target and the final offset: revision B bench, clamp case.
   * - B7
     - low
     - The underrun result did not say whether the seed offset is clipped (window W - 1 with a seed of -5).
     - The seed offset is used as it is, without the clip, as in the model: displacement -1280 and final offset -5.
     - ``test=reference`` has underrun windows with a seed of 1 in mid-line. None has a seed that the clip would change.
   * - B8
     - low
     - The clip limits were said to follow from the clamp, which step 1 does not use. Revision B's clip binds only in windows 0, 1, W - 2 and W - 1, and example 4 fails in window 0.
     - The clip limits of both revisions are listed, and every example is window 8 of a line of 64 windows. The example numbers were recomputed with the model's formulas.
     - None.
   * - B9
     - high
     - W = 256 with a 5,000-cycle RF pause before line n + 1, and the frame store sending as refL_ready allows: the documents let samples 512 to 514 of line n + 1 overwrite its samples 0 to 2, and with W = 1 line 33 overwrite line 1. This applies to revision A as well.
     - None in the RTL, which prevents it in both revisions. The ring limit never passes the first sample of the next reference line, so line n + 1 never overwrites its own first samples however long the pause, and refL_ready keeps the reference at most one line ahead of the RF. The specification (Memories) and the integration notes say so.
     - ``test=lines``: pauses of 700 and 900 cycles between lines of 8 windows, with the reference sent as refL_ready allows. ``test=disabled``: 16 dropped lines with the frame store a line ahead. The ring assertions in buffer_ctrl run in every bench run. Further case ``broken_lead``: a line of 256 windows broken early, a pause of 20,000 or 6,000 cycles and a whole line of 256 windows, with the reference sent as refL_ready allows, whose every window must be exact and led.
   * - B10
     - medium
     - The schedule table summed to 27 and the changes in its paragraph to 31, not 32. A seven-cycle CORDIC seemed to leave out alpha(14) = 1. The one-term decision of revision B rested on a routed slack that was not stated.
     - The table lists the RTL's stages, which sum to 32. The CORDIC runs iterations 0 to 13 in seven cycles, and the angle sum adds alpha(14) a cycle later from the sign of y. The slack of the path into the offset register is recorded in the ECO run.
     - Schedule read from the RTL, with the tracker's pass-loop assertion in every bench run. Slack: revision B's worst setup slack over every endpoint is +0.313 ns at the slow corner in run 31, so the paths into the offset registers have at least that; revision A's is +0.315 ns. The ECO runs 19 and 20, where the finding arose, gave +0.082 ns and +0.170 ns.

Release 1.0 review
------------------

The release 1.0 layout and records were reviewed before the power work of
release 1.1. The sized clock tree and the clock gates then changed the clock
architecture, which the floorplan guide (Clock tree) and the specification
(Clock gating) describe.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - C1
     - medium
     - Sign-off gave two verdicts: the same Metal2 notch came back in every build, and ``make signoff`` passed revision A only at its second sign-off after ``make drc-fix``.
     - ``make signoff`` runs the kit's deck alone before each revision's sign-off (``signoff run --only drc`` with its own output folder) and reroutes the nets under any marker before the sign-off itself.
     - Runs 24, 27 and 28: the deck found no marker on either revision before its first sign-off, and each revision's sign-off ran once; runs 27 and 28 rebuilt revision A from an empty folder.
   * - C2
     - medium
     - The grid is frozen in revision B, but no check showed it.
     - Revision B's frozen table names TopMetal1, which only the grid uses, and ``make grid-frozen`` compares the supply nets' wires and vias on Metal1 to Metal5 of both databases.
     - ``make grid-frozen`` on release 1.0: 70,117 shapes, no difference; ``make grid-frozen-fault`` fails on a copy with one Metal5 strap moved by three tracks. Run 24: see the run record.
   * - C3
     - medium
     - Two survivors of revision B's mutant draw were not analysed: lane 1's report release bit 0 inverted, and a propagate term of the tracker angle's carry tree stuck at 1.
     - The release bit moves the ring limit by one word, which only the reference ready timing shows. Revision B's reference driver now checks that a held line stops at a ring limit, which catches it in three cases. The carry term matters only for values that the vectoring never reaches (README, Open items).
     - Revision B's bench on the mutated RTL fails clamp, settings and reference; an ABC PDR proof of the tracker angle shows the carry term's condition unreachable.
   * - C4
     - high
     - Revision B's ECO did not repeat: two runs on the same database rerouted 489 and 494 nets, and the worst new path came out at +0.082 and +0.258 ns.
     - The netlist difference sorted equally loaded nets of a buffer tree in Python's set order, which follows the string hash. It now breaks such ties by name, and ``make signoff`` checks that the patch is the same under two hash seeds.
     - Run 23: two ECOs on release 1.0's database gave byte-identical databases. Run 25: two ECOs on release 1.1's gave byte-identical databases, and the ``make signoff`` of runs 26 and 27 the same again. Runs 24, 26 and 27: ``make eco-b-repeat``.
   * - C5
     - low
     - The README's targets table gave revision B no hclk setup figure.
     - Both revisions' hclk figures are read from the sign-off's setup report.
     - README, Targets and results.
