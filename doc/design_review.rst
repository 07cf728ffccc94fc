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
     - ``test=clipping``: +-4-sample shifts on short and long lines and the first line after reset, with no underrun. The four-state simulation shows no unknown output.
   * - R5
     - high
     - refL_valid held high through a read slot: with a registered ready, a two-entry queue loses two words, and the ring limit overwrites two reachable samples.
     - A reference queue of four entries. Ready falls when fewer than three are free, and two words before the ring limit.
     - ``test=reference``: refL_valid high through every slot phase. Assertions in buffer_ctrl that no queue overflows.
   * - R6
     - high
     - A frame store in step with the RF has not delivered a window's reach when its passes run.
     - The frame store leads by at least 48 samples. A word counts when it is accepted by a fixed deadline after the window's last RF sample. The underrun rule covers the clipped reach.
     - ``test=reference``: the minimum lead gives no underrun. A reference later than the deadline sets UNDERRUN and gives quality 0 at D.
   * - R7
     - high
     - rst_dsp_n during a pending apply, or hresetn during a capture, leaves the handshake stuck or loads a mix of old and new values.
     - A pending apply survives rst_dsp_n. hresetn invalidates the shadow. A capture becomes valid only after a three-cycle check.
     - ``test=apply`` and ``test=resets``: each reset at every handshake phase and around the capture. The shadow is old, new or invalid, and the next apply completes.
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
