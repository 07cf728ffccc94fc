Displacement and strain estimator
=================================

The displacement and strain estimator (design and top module ``dse``) takes
two lanes of beamformed RF from the receive beamformer in the west, mixes each
lane to complex baseband, and tracks the phase shift between the current frame
and the previous frame in overlapping windows. For every window of every lane
it returns a displacement, a strain and a quality value to the frame store in
the east. It also streams the current baseband samples to the frame store, so
that they can serve as the next frame's reference.

The block is one flat hardened macro in IHP SG13G2 with about 101,000
standard cells besides the fill (see `Size`_) and ten
``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs, closed at 133 MHz. It is kept flat
because the shared tracker reads all eight buffer SRAMs in every pass, so any
partition boundary would cut the widest buses of the design.

Two revisions are built from one repository. Revision A is the frozen design.
Revision B is a functional ECO on revision A's routed database (see
`Revision B`_).

Ports and registers are listed in the interface description. This document
defines the function, the schedule and the physical plan. The bit-accurate
reference model in ``model/`` implements the arithmetic below, and every rule
that the testbench checks is given here once.

Clocks, resets and modes
------------------------

=========  ==================  =========  ==========  ===========================================
Name       Kind                Func mode  Shift mode  Domain
=========  ==================  =========  ==========  ===========================================
clk_dsp    clock               7.52 ns    40 ns       signal processing, tracker, SRAMs
hclk       clock               14.99 ns   40 ns       AHB-Lite and configuration registers
rst_dsp_n  reset, active low                          clk_dsp domain
hresetn    reset, active low                          hclk domain
=========  ==================  =========  ==========  ===========================================

The two clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The hclk side of the configuration handshake has an hclk synchronizer
of its own, which either reset asserts. Each reset must be held low for at
least 8 cycles of its own clock.
The domain leaves reset at the second rising edge of its clock after the pin is
released. The first transfer on the AHB-Lite port is sampled at the third
rising edge of hclk. The RF port takes its first sample at the third rising
edge of clk_dsp, and the reference port its first word at the fourth, because
refL_ready is registered. The effect of a reset of one domain alone is given
under `Configuration and status`_.

Setup uncertainty is 0.23 ns on clk_dsp and 0.45 ns on hclk. Hold uncertainty
is 0.05 ns on both, in both modes.

The timing modes are ``func`` and ``shift``. In ``shift``, scan_en and
test_mode are 1, both clocks run at 40 ns (25 MHz), and only the scan ports are
timed against them. The corners are slow_1p08V_125C (setup and hold),
fast_1p32V_m40C (hold and setup) and typ_1p20V_25C (power and IR drop), with
5% derates early and late.

Crossings between hclk and clk_dsp are bounded with
``set_max_delay -ignore_clock_latency`` of one clk_dsp period (7.52 ns) and
``set_false_path -hold``, never with clock groups. Reset inputs get the same
bound to their synchronizers.

Clock gating
------------

A group of registers that loads on one condition takes its clock through a
clock gate (the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``) that the
condition enables, and a register array written one word at a time gets a
gate for each word. The gate's latch holds the enable while the clock is
high, so the enable must settle one clock-gate setup time before the rising
edge, like a flip-flop's data. test_mode forces every gate on.

A group is gated only when it holds at least 8 flip-flops and its enable is
on in clearly less than half of the cycles of the sustained workload. A
clock leaf drives at most 8 sinks, so a smaller group cannot fill a leaf of
its own, and the gate's clock pin switches every cycle at about the cost of
two flip-flops' clock pins. For that reason the correlator's operand and
accumulator registers (8 of every 16 cycles), the decimator's partial-sum
rings and operand rows (every cycle) and the pipeline registers without an
enable take the free clock.

In the buffer controller, the seed store, the center-frequency estimator
and the AHB-Lite registers, a gate also opens while its domain's reset is
asserted, so that a simulation that holds the reset from time zero loads
the reset values. In hardware the reset holds those registers anyway.

The table gives the gates of each unit, counted per lane where the unit has
one instance per lane, with the flip-flops behind them and on the free clock
(from the elaborated RTL) and the enables' share of cycles on the workload.

=====================  =====  ======  =====  ===========================================================
Unit                   Gates  Gated   Free   Enables (share of cycles)
=====================  =====  ======  =====  ===========================================================
RF front end           2      71      52     accepted sample (33%), line settings (once a line)
NCO mixer              6      122     59     sample (33%), line start
Decimator              4      384     629    coefficients (once a line), held input (33%), output (8%)
Center-frequency est.  15     529     218    baseband sample (8%), accumulations (33%), window (1%), CORDIC and divider (16%)
Buffer controller      37     862     96     pass reads (11 to 19%), queue words (2 to 8%), window hold (1 to 37%), line count (under 1%)
Seed store             4      50      11     seed write and read (1 to 2%)
Tracker lane           10     507     51     window pop and report (1%), pass start (3%), queue words (under 1%)
Tracker, shared        9      307     1,352  phase steps of the pass (6 to 31%); the correlator is not gated
Strain fitter          18     514     128    history and fit steps (1 to 17%), per-word release and line counts
Configuration sync     2      610     27     staging and shadow (on a configuration request)
AHB-Lite registers     20     304     52     register writes (hclk)
=====================  =====  ======  =====  ===========================================================

Data flow
---------

Each lane runs the same chain of units. The tracker and the configuration
logic are shared.

==============  ========  ==============================================================================
Unit            Per       Function
==============  ========  ==============================================================================
dse             top       instances only
rf_front        lane      input registers, rate and line checks, window close events
nco_mixer       lane      phase accumulator, sine and cosine table, two multipliers
decimator       lane      polyphase low-pass filter, decimate by 4, FIR_TAPS taps
cf_estimator    lane      lag-one autocorrelation and energy per window, reciprocal of the center frequency
buffer_ctrl     lane      current and reference rings, write queues, reference handshake, write-back
tracker         shared    scheduler, address generation, read pipeline, correlator, CORDIC, scale, decision
seed_store      lane      seed SRAM, read-ahead and write of each window's final offset and quality
strain_fitter   lane      seven-window history, least-squares slope, fixed-latency release, output registers
ahb_regs        shared    AHB-Lite slave and registers (hclk)
config_sync     shared    request and acknowledge handshake, shadow registers, status return
==============  ========  ==============================================================================

The wrappers ``sram_256x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``
are the only places where kit cells and macros are instantiated.

Size
~~~~

At the end of run 10 the block contains 100,889 standard cells besides the
fill, and 86,719 of them come from synthesis. The table gives each unit's
share at synthesis of the RTL at freeze (commit a93e9fb). It is generated by
``scripts/unit_size.sh``, which synthesizes the design once with its hierarchy
kept and once flat, both with the flow's settings. The cells do not include
ABC's buffers, which the flow removes at the floorplan. Cells, area and
multipliers count every instance of a unit, and the area is taken from the
slow-corner Liberty.

===============  =========  ======  ==========  ===========  ===================
Unit             Instances   Cells  Area (µm²)  Multipliers  16 × 16 equivalents
===============  =========  ======  ==========  ===========  ===================
rf_front                 2     784      17,280            0                  0.0
nco_mixer                2   5,270      62,167            2                  2.0
decimator                2  14,572     211,839            6                  6.0
cf_estimator             2  14,432     188,978            2                  1.1
buffer_ctrl              2   8,525     148,770            0                  0.0
tracker                  1  35,867     444,829           18                  9.3
seed_store               2     571      10,235            0                  0.0
strain_fitter            2   6,292     108,286            8                  1.1
ahb_regs                 1   2,117      30,975            0                  0.0
config_sync              1     737      32,545            0                  0.0
reset_sync               2       8         247            0                  0.0
dse (top level)          1       1           7            0                  0.0
Total                       89,176   1,256,160           36                 19.6
===============  =========  ======  ==========  ===========  ===================

The multipliers are counted in the elaborated RTL. They are the products of
two signals (``$mul`` cells after ``wreduce``) and the radix-4 Booth arrays
that the mixer and the decimator write out by hand. The last column sums their
operand widths in units of 16 × 16 bits, so a 16 × 9 product counts as 0.56.
The correlator's byte squares are written as rows of AND gates and are not
counted.

Kept apart, the units come to 2,457 cells (2.8%) and 37,931 µm² (3.1%) more
than the flat synthesis, because constants and unused logic no longer cross
their boundaries. The flat synthesis gives the 182,730 cells of run 10, of
which 96,011 are ABC's buffers.

The plan estimated about 31,000 cells, and the multipliers alone take more
than that. A signed 16 × 16 product synthesized alone with the flow's settings
takes 1,937 cells besides its registers, and the design holds 19.6 such
products, about 38,000 cells, even with the decimator at 16 taps, the
shortest filter allowed. The 10,878 flip-flops become scan flip-flops, which
adds no cells but raises their area from 532,900 µm² after synthesis to
690,980 µm² at the end of run 10. Tie cells bring the count to 88,074 at the
floorplan, and placement repair and the clock tree add the rest. At the end of
run 10 the block contains 9,551 timing repair buffers, 295 other buffers,
2,445 clock buffers and 452 clock inverters.

Number formats
--------------

All arithmetic is exact two's complement integer arithmetic. ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. ``sat16(v)``
clamps to the range -32768 to 32767. ``wrap16(v)`` takes ``v`` modulo 2^16 and
reads the result as a signed 16-bit value. ``clamp(v, a)`` limits ``v`` to the
range -a to a.

=====================  ======  ==============================================================
Quantity               Bits    Format
=====================  ======  ==============================================================
RF sample              16      signed integer
Baseband I, Q          16      signed integer, packed as I in bits 31:16, Q in 15:0
Angle, phase           16      signed, 2^16 units per turn
Frequency word F       16      unsigned, 2^16 units per turn per RF sample
Reciprocal R           15      unsigned, 2^-8 baseband samples per turn
Displacement           16      signed, 2^-8 baseband samples (Q7.8)
Strain                 16      signed, 2^-14 (Q1.14), displacement per depth
Quality                8       unsigned, squared normalized correlation, 2^-8 (Q0.8)
Whole-sample offset    7       signed, baseband samples, -32 to 32 (-16 to 16 in revision B)
=====================  ======  ==============================================================

Lines and windows
-----------------

A line has W windows, where W is LINE_WINDOWS (1 to 256). It contains
N = 8 (W + 1) baseband samples, which are 4N = 32 (W + 1) RF samples. RF
samples of a line are numbered n = 0 to 4N - 1, baseband samples m = 0 to
N - 1. Window k (0 to W - 1) covers baseband samples 8k to 8k + 15, so
neighbouring windows overlap by 8 samples. The last RF sample that window k
depends on is RF sample n = 32k + 63 of its line. It is called the window's
last RF sample.

RF front end
------------

Within a line, RF arrives at exactly one sample every 3 cycles on each lane.
rfL_first marks sample 0 of a line. A sample with rfL_valid low is ignored.

A line ends normally after its 4N-th sample. After that the lane drops every
sample until the next rfL_first.

A line breaks when a sample comes early or late. A sample is early when it
arrives 1 or 2 cycles after the previous one. A sample is late when no sample
arrives 3 cycles after the previous one. A rfL_first inside a line always
breaks it, also when it comes on time, and starts the next line.
When a line breaks, the lane sets its sticky RATE_ERROR flag and drops the
early sample (unless it carries rfL_first). The windows of the broken line
whose last RF sample had arrived are processed normally. The count of those
windows is the line's window count K. Later windows do not exist, and no
result is produced for them. A line that ends normally has K = W. A broken
line writes back the baseband samples m whose RF sample 4m + 3 arrived, and no
others.

Every line start (every accepted rfL_first, processed or not) counts for the
pairing with reference lines. A line is processed only when, at its
rfL_first, the shadow configuration is valid and CTRL.ENABLE is 1 in the
shadow. An unprocessed line drops all its RF samples and produces no
write-back and no results. It sets neither RATE_ERROR nor REF_ERROR. Its
reference line is accepted and discarded.

NCO mixer
---------

The phase of RF sample n is ``phase(n) = (F * n) mod 2^16``, where F is
NCO_FREQ of the line. The phase restarts at 0 on every line. The table index
is ``a = phase(n) >> 6`` (10 bits), and the table is

    ``S[a] = round(32767 * sin(2 pi a / 1024))`` for a = 0 to 1023.

With ``c = S[(a + 256) mod 1024]`` and ``s = S[a]``, the mixer outputs are

    ``xi(n) = (rf(n) * c) >>> 15``

    ``xq(n) = (rf(n) * (-s)) >>> 15``

Both fit in 16 bits without saturation.

Decimator
---------

The decimator is a low-pass FIR filter of FIR_TAPS taps (planned 24, allowed
16 to 32) followed by decimation by 4. The coefficients h(0) to
h(FIR_TAPS - 1) are 16-bit signed values from the configuration. Baseband
sample m of a line is

    ``I(m) = sat16((sum over t of h(t) * xi(4m + 3 - t)) >>> 15)``

and Q(m) likewise from xq. Mixer outputs with a negative index (before the
start of the line) count as 0. The decimator produces one baseband sample
every 12 cycles on each lane. Each baseband sample is written into the current
buffer and leaves on the write-back port as one 32-bit word
``{I(m), Q(m)}``, with wbL_first on m = 0. The write-back words of a line
leave in order, one word per baseband sample, within 24 cycles of the last RF
sample that the word depends on.

Center-frequency estimator
--------------------------

For window k the estimator forms the lag-one autocorrelation of the current
samples

    ``Are = sum over m = 8k to 8k + 14 of I(m + 1) I(m) + Q(m + 1) Q(m)``

    ``Aim = sum over m = 8k to 8k + 14 of Q(m + 1) I(m) - I(m + 1) Q(m)``

and its angle ``psi = ANGLE(Are, Aim)``. The local center frequency in
2^-16 turns per baseband sample is ``f = psi + 4F`` (psi read as signed),
limited below to ``f' = max(f, 1024)``. The reciprocal is

    ``R = floor(2^24 / f')``

which is at most 16384 and is the carrier period in 2^-8 baseband samples.
The estimator also sums the window's energy ``Ec`` (see `One pass`_) and
hands it to the tracker together with R.

Angle
-----

``ANGLE(X, Y)`` returns the angle of the vector (X, Y) in 2^-16 turns. It is
used by the estimator and by the tracker.

1. Normalize. Let ``M = max(abs(X), abs(Y))`` and b the bit length of M (0 when M is
   0). With ``sh = max(0, b - 16)``, set ``x0 = X >>> sh`` and
   ``y0 = Y >>> sh``. If M is 0 the result is 0.
2. Pre-rotate. If x0 < 0, set x = -x0, y = -y0 and z = 32768. Otherwise
   x = x0, y = y0 and z = 0.
3. Iterate 16 times, i = 0 to 15, in vectoring mode. If y >= 0, then
   ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + alpha(i)``.
   Otherwise ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
   ``z' = z - alpha(i)``.
4. The result is ``wrap16(z)``.

The constants are ``alpha(i) = round(2^16 atan(2^-i) / (2 pi))``:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
The x and y registers need 20 bits.

Tracker
-------

Schedule
~~~~~~~~

The tracker runs a free-running frame of 96 cycles, made of six slots of 16
cycles: A1, B1, A2, B2, A3, B3. Lane 0 owns the A slots and lane 1 the B
slots. A window becomes eligible once its last current sample is written and
its reciprocal R is valid. It then takes its lane's next frame: pass 1 in slot
1, pass 2 in slot 2 and pass 3 in slot 3. Every slot runs. A pass whose window
needs no further pass still occupies its slot, and its outcome is discarded,
so the result timing never depends on how many passes ran.

Each pass reads two current and two reference samples per cycle (both banks
of both buffers), so that its 16 samples issue in 8 cycles. The pass loop, from
the offset register back to the offset register, must close in 32 cycles, so
that the same lane's next pass can use the new offset:

=====================================================================  ======
Step                                                                   Cycles
=====================================================================  ======
clip the offset, reference start into a register                       1
address and enables into the registers at the SRAM pins                1
SRAM read                                                              1
read data into a register at the pin edge                              1
bank select into the operand register                                  1
pre-add, multiply, pair sum, 8 pairs accumulated                       11
normalize (measure, shift choice, load)                                3
arctangent, CORDIC with 2 iterations a cycle, i = 0 to 13              7
last angle sum, which adds alpha(14)                                   1
scale by the reciprocal (load, two partial products, combine)          3
rounding, whole-sample shift and alias test                            1
alias and quality decision, clamp, new offset                          1
total                                                                  32
=====================================================================  ======

The table lists the stages of the RTL. The plan budgeted 27 cycles, with the
address register loaded straight from the offset, a normalize of one cycle, a
scale of two cycles and the rounding inside the decision. The RTL spends the 5
spare cycles on timing. It registers the clipped offset before the address
(1 cycle), takes three cycles for the normalize (2), and gives the scale a
third cycle and the rounding and alias test a cycle of their own (2). The
correlator keeps the plan's 11 cycles, as pre-add, multiply and pair sum
stages ahead of the eight accumulations. The arctangent keeps the plan's 8 cycles. The CORDIC
runs iterations 0 to 13 in seven cycles, and the angle sum, which runs a cycle
behind it, adds alpha(14) in its last cycle from the sign of y after
iteration 13. Iteration 15 is left out because alpha(15) is 0. The loop
closes in exactly 32 cycles, which an assertion in the tracker checks in
every pass.

The quality comparison runs beside the arctangent and is ready at the
decision step of every pass.

One pass
~~~~~~~~

A window of lane L with start m0 = 8k carries its line's settings: the line
length N, the frequency word F, the quality threshold QT and the alias
threshold AT, together with the reciprocal R of the window. A pass with
offset o computes the following.

1. Clip. ``r0 = min(max(m0 - o, 0), N - 16)``, and the effective offset is
   ``o = m0 - r0``. The clipped offset replaces o for every later step of the
   pass, including the seed that it leaves.
2. Correlate. With cur(m) the current sample m and ref(r) the reference sample
   r of the paired reference line, for i = 0 to 15:

   ``Cre = sum of Ir(r0 + i) Ic(m0 + i) + Qr(r0 + i) Qc(m0 + i)``

   ``Cim = sum of Qr(r0 + i) Ic(m0 + i) - Ir(r0 + i) Qc(m0 + i)``

   ``Ec = sum of Ic^2 + Qc^2`` and ``Er = sum of Ir^2 + Qr^2`` over the same
   samples. Ec is the same in every pass of a window, so the estimator
   computes it once per window and the window's record carries it.
3. Quality. Let b be the bit length of max(Ec, Er) and ``sh = max(0, b - 16)``.
   With ``P = (Cre >>> sh)^2 + (Cim >>> sh)^2`` and
   ``Qd = (Ec >> sh) * (Er >> sh)``, the quality is
   ``q = min(255, floor(256 P / Qd))``, or 0 when Qd is 0. The pass is of low
   quality when Qd is 0 or ``256 P < QT * Qd``. Note that a pass with Qd = 0
   is of low quality even when QT is 0.
4. Phase. ``p = wrap16(ANGLE(Cre, Cim) - 4 F o)``. The second term removes the
   NCO phase advance over o baseband samples (4o RF samples), which the
   reference carries against the current samples.
5. Scale. ``delta = (p * R) >>> 16`` in 2^-8 samples, and the displacement is
   ``d = 256 o + delta``.
6. Whole-sample shift. ``n = (delta + 128) >>> 8``.
7. Decide. The pass is near the alias limit when ``abs(p) >= AT``. It realigns
   when it is near the alias limit, n is not 0, it is pass 1 or 2, and
   ``clamp(o + n, 32)`` differs from o. The next pass then runs with offset
   ``clamp(o + n, 32)``. Otherwise the window is final after this pass.

A pass that realigns leaves no result. The final pass gives the window's
displacement ``sat16(d)``, its quality q, and its final offset
``clamp(o + n, 32)``.

The sign convention is that a positive displacement means that the echo in the
current frame arrives later than in the reference frame.

Seeds
~~~~~

The first pass of window k starts from the seed offset:

- window k - 1's final offset, when k > 0 and window k - 1 of the same line
  was not of low quality;
- otherwise the seed SRAM's entry for window k, when seeds are valid and that
  entry's quality is at least QT;
- otherwise 0.

The seed SRAM entry k holds the final offset and quality of window k of the
lane's most recent processed line that reached window k. It is written after
each window's final pass. The seed for window k is read during window k - 1's
frame, so at the start of window k the tracker only selects between the SRAM
value and window k - 1's final offset. Window 0 of a line takes its seed
after the last window of the lane's previous processed line, and sees the
seeds that its last entry makes valid. Seeds become valid when a line has
written all its W entries, unless a line of another W has started since that
line started, and invalid at rst_dsp_n and whenever a processed line starts
with another W than the lane's previous processed line. While seeds are
invalid, no SRAM value reaches an offset.

Reference arrival and underrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window k's reach is reference sample ``min(m0 + 47, N - 1)`` of its line
(in both revisions). If that sample has not been accepted at the
reference port by the cycle of the window's last RF sample plus 32, the window
underruns. It is not waited for. Its passes leave no mark, its result leaves
at the usual time with displacement ``256 o``, where o is its seed offset,
and quality 0, its final offset is the seed offset, and the lane's sticky
UNDERRUN flag is set. The seed offset is taken as it is, without the clip of
step 1. For example, window W - 1 with a seed offset of -5 returns
displacement -1280 and final offset -5, although a pass would have clipped
the offset to 0. An underrun window is of low quality for the next window's
seed.

The integration requirement that makes underruns impossible is that the frame
store leads the RF by at least 48 baseband samples. Reference sample m + 48
of a line (or its last sample) must be accepted no later than the cycle in
which the RF port presents RF sample 4m + 3 of the paired line.

Strain fitter
-------------

For window k of a line with K windows, the fit uses the windows
``j = max(0, k - 3)`` to ``min(K - 1, k + 3)`` of the same line. With
``u = j - k``, n the number of windows in the fit and d(j) the displacement
result of window j,

    ``Sx = sum u``, ``Sxx = sum u^2``, ``Sy = sum d(j)``, ``Sxy = sum u d(j)``

    ``num = n Sxy - Sx Sy`` and ``den = n Sxx - Sx^2``

The strain is 0 when den is 0 (a line of one window), and otherwise
``sat16(trunc(8 num / den))``, where trunc rounds toward zero. With
displacements in 2^-8 samples and windows 8 samples apart, this is the
strain in 2^-14 units. For windows away from the line ends the fit is the
centered seven-window slope with den = 196.

Result timing
-------------

Every result leaves exactly D = 640 cycles after its window's last RF sample:
if RF sample 32k + 63 of a line is presented at the RF port in cycle t, the
result of window k is presented at the result port in cycle t + 640, with
resL_valid high for that one cycle. resL_first marks window 0. D covers the
worst case of the schedule:

========================================================  ======
Step                                                      Cycles
========================================================  ======
input register, mixer and decimator                       10
current buffer write                                      9
autocorrelation angle and reciprocal                      about 50
wait for the lane's next frame                            up to 96
three passes                                              96
three later windows, for the seven-window fit             288
fit division and output register                          about 40
total, worst case                                         about 590
========================================================  ======

D = 640 leaves about 50 cycles of margin. The fit uses only windows of the same
line, so the last three windows of a line wait for no later line. Each lane
returns one result every 96 cycles within a line.

Memories
--------

Each lane has five SRAMs of 256 words of 32 bits. The current buffer and the
reference buffer are each a ring of 512 baseband samples split over two banks
by the lowest bit of the ring address (bank 0 even, bank 1 odd). Lines follow
each other in the ring without gaps. The seed SRAM holds 256 entries.

======================  ==============================  ================================  =================================================
Instance                Holds                           Written                           Read
======================  ==============================  ================================  =================================================
laneL cur_bank0, 1      current I/Q                     one word every 12 cycles          by the tracker, 8 of every 16 cycles of the lane's slots
laneL ref_bank0, 1      reference I/Q                   as reference words are accepted   by the tracker, as above
laneL seed              final offset and quality        after a window's final pass       once per window, during the window before
======================  ==============================  ================================  =================================================

Tracker reads always win over writes. Current words wait in a queue of two
entries, which is enough because a lane's banks are idle at least 8 cycles out
of every 16 and current words come every 12 cycles. Reference words wait in a
queue of four entries. Because refL_ready is a registered output, it falls
when fewer than three entries are free, so that the two words already on
their way still find room. The same two-word margin applies to the ring
limit: ready also falls two words before the ring would overwrite a sample
that a pending window can still reach (its clipped start minus 32). refL_ready
is low during reset.

The ring limit moves when the tracker finishes a window. It then stands at
the clipped start minus 32 of the window after it, but never beyond the first
sample of the next reference line, nor beyond the ring's write position. A
short reference line therefore cannot expose the first samples of the line
after it. Once the newest RF line of the lane has ended, broken off or gone
unprocessed and no window is pending, the limit moves to the first sample of
the next line's reference, or follows the write position while that line has
not started. While the RF pauses between lines, the reference of the next
line fills the ring up to the limit but never overwrites its own first
samples, however long the pause.

Reference words that no window can still reach are accepted and discarded at
one word a cycle. These are the words of a line whose RF line is not
processed, and the words of a processed line that arrive after its RF line has
ended or broken off. The words within the reach of a window of that line that
waits for its underrun check are kept.

refL_ready also keeps the reference at most one line ahead of the RF. The
reference line of the next RF line can be sent before that line starts, and
ready falls in the cycle after the first word of the line after it is
transferred, so one more word can follow it. refL_ready then stays low until
the next RF line starts. A reference that has fallen behind the RF is not held
back and catches up at one word a cycle. The integration notes rely on both
limits when they ask the frame store to send as far ahead as refL_ready
allows.

A_DLY is tied to 1, the BIST inputs are tied inactive, and the bit masks are
tied to write whole words.

Line pairing
------------

Lines are paired by count. The k-th reference line since rst_dsp_n belongs to
the k-th RF line. If the reference falls 32,767 lines behind the RF, the lane
stops pairing, and every later window of the lane underruns until rst_dsp_n. A
reference line starts with the word that carries refL_first and contains N
words, where N is that of the paired RF line. A line that the lane does not
process still consumes its reference line, which is accepted and discarded, so
the pairing never slips. A reference line whose length is not N sets the
lane's sticky REF_ERROR flag, and the results of that line are then not
defined. The length is checked only if at most three later RF lines have
started when the reference line ends. After rst_dsp_n the beamformer and the
frame store must restart at a line start.

Configuration and status
------------------------

The registers live in the hclk domain. The clk_dsp domain works from a shadow
copy, loaded by a four-phase request and acknowledge handshake with two-stage
synchronizers in both directions. Software writes the registers and then sets
CTRL.APPLY. While the request is pending, every register write gets an ERROR
response, so the captured registers cannot change under the capture. The
handshake returns a snapshot of the clk_dsp domain's sticky flags, which is
ORed into STATUS.

The clk_dsp side captures the registers into a staging copy when the
synchronized request rises. Three cycles after the capture it checks that the
synchronized request is still high and that no hresetn has been seen since
the capture. Only then it moves the staging copy into the shadow in one cycle
and sets the shadow valid. Until then the old shadow stays unchanged and
valid, so a line that starts during the capture runs with the old settings.
A capture that a reset interrupts leaves the shadow invalid, never a mix of
old and new values.

The shadow is split so that a line keeps its own settings. The front-end part
(NCO_FREQ and the filter coefficients) switches at the lane's next rfL_first,
or at once when the lane has no line in progress. The tracker's part
(QUALITY_THRESHOLD, ALIAS_THRESHOLD and LINE_WINDOWS) is copied into every
window's record at its line start, so the last windows of a line finish under
their own settings. CTRL.ENABLE also takes effect at a line start. Clearing it
stops new lines only, and a line in progress runs to its last result.

Resets of one domain alone:

- rst_dsp_n alone. The lanes stop, results and write-back in flight are lost,
  the shadow becomes invalid, and seeds become invalid. The flags collected
  since the last apply are cleared. A request that is pending survives and
  completes once the clk_dsp side leaves reset.
- hresetn alone. The registers return to their defaults, a pending request is
  dropped, and the shadow is marked invalid. Each lane then finishes its line
  in progress and stops at its next line start until software applies a
  configuration again. A line that starts up to three clk_dsp cycles after
  hresetn is asserted may still run with the old shadow. The clk_dsp side
  keeps the flags that it has collected and returns them with the next
  apply.

While the shadow is invalid, the lanes drop RF lines and discard reference
lines by the pairing rule, and produce no results.

Test
----

Full scan uses mux-D flip-flops in 8 chains (scan_in[7:0], scan_out[7:0]).
Chains do not mix clocks. No chain ends on a synchronizer's first stage. Clock
gates are sg13g2_slgcp_1 cells in the clock_gate wrapper, forced on by
test_mode. In test mode each synchronized reset is replaced by the raw reset
pins that assert it. The scan ports are declared in the RTL with the outputs
tied low, and the flow stitches the chains.

Revision B
----------

Revision A is frozen at RTL freeze. Revision B is a functional ECO on
revision A's routed database, with its RTL change as a patch in ``eco/``.
Macros, pins, clock tree and power grid stay frozen, and at most 150 cells are
added or moved. New flip-flops join existing clock leaves and scan chains.
Everything that this section does not name is the same in both revisions.

Revision B makes three changes:

- A pass of low quality can realign a window, as well as a pass near the
  alias limit.
- The whole-sample offset is clamped to 16 instead of 32.
- resL_spare flags a window in which a pass realigned on low quality while
  not near the alias limit.

Decision
~~~~~~~~

In revision B, step 7 of `One pass`_ reads:

7. Decide. The pass is near the alias limit when ``abs(p) >= AT``, and it is
   of low quality as defined in step 3. It realigns when it is near the alias
   limit or of low quality, n is not 0, it is pass 1 or 2, and
   ``clamp(o + n, 16)`` differs from o. The next pass then runs with offset
   ``clamp(o + n, 16)``. Otherwise the window is final after this pass.

The final pass gives the window's displacement and quality as in revision A,
and its final offset ``clamp(o + n, 16)``.

A realignment on low quality alone needs n other than 0 while ``abs(p)`` is
below AT. This is possible only when ``min(AT - 1, 32767) R`` is at least
2^23, which means ``(AT - 1) R >= 2^23`` for AT up to 32768 and R of at least
257 for a larger AT. R is the window's own reciprocal, computed from its psi,
so the condition holds or fails window by window. At the reset values of
NCO_FREQ and ALIAS_THRESHOLD it needs R of at least 1025, which a window
reaches when its psi is -13196 or less. For example, psi = -16384 gives
f = 13180 and R = 1272, and a pass with p = 7000 then gives delta = 135 and
n = 1. To exercise the quality trigger regardless of psi, verification sets a
low NCO_FREQ or a high ALIAS_THRESHOLD.

A realignment counts even when the clip of step 1 takes the next pass back to
the same offset. In window 0 with R = 2048 and AT = 0x2000, for example, a
pass of low quality at offset 0 with p = 6000 (delta = 187, n = 1) realigns
to offset 1. The next pass clips that to 0, reads the same samples and
realigns again, and pass 3 is final with the result of pass 1, exactly as
revision A gives it. This can happen only in the windows where the clip binds
(see `Clamp`_). Revision A already realigns near the alias limit towards a
target that the clip takes back, and revision B keeps that rule for both
triggers, so that one decision serves both. resL_spare reports the decision,
so such a window has resL_spare 1 although its result equals revision A's.

Note that a pass with Qd = 0 is of low quality, so in revision B it realigns
whenever n is not 0. When the current or the reference samples of the pass
are all zero, its phase is only the NCO term ``wrap16(-4 F o)``.

Clamp
~~~~~

The clamp of 16 applies to the target of step 7 and to the final offset of a
window. The seed offset needs no clamp of 16, because every value that can
become a seed is 0 or a final offset of revision B, and so already lies within
-16 to 16. The RTL of revision B therefore keeps revision A's clamp of 32 on
the seed, which never acts. The offset of an underrun window, being its seed
offset, also lies within -16 to 16.

Step 1 is the same in both revisions. It limits the offset of window k to the
range -8 (W - 1 - k) to 8k. With offsets within -32 to 32 it binds only in
windows 0 to 3 and W - 4 to W - 1 in revision A, and with offsets within -16
to 16 only in windows 0, 1, W - 2 and W - 1 in revision B. Clipping never
moves an offset away from 0, so a clipped offset also lies within -16 to 16.

The reference buffer keeps revision A's limits, so that the change stays
inside the tracker. The reach of `Reference arrival and underrun`_ stays
``min(m0 + 47, N - 1)`` and the ring guard of `Memories`_ stays the clipped
start minus 32. Revision B reads no reference sample outside m0 - 16 to
m0 + 31, so it waits for 16 samples that it does not read, and an underrun
that only those samples cause is still flagged.

The frame store's lead of 48 baseband samples is kept, and the seed SRAM and
the offset registers keep their 7 bits.

With the offset held at 16, the phase still measures a shift beyond 16
samples, up to 16 samples plus half a carrier period (R / 512 samples). A
larger shift aliases.

Passes and timing
~~~~~~~~~~~~~~~~~

In revision A a window takes pass 2 only when pass 1 realigned near the alias
limit, and pass 3 only when pass 2 did. In revision B a quality trigger in
pass 1 can also add pass 2, and one in pass 2 can add pass 3. Pass 3 never
realigns, so a window still takes at most three passes, in the three fixed
slots of its lane's frame.

The pass loop still closes in exactly 32 cycles. The quality comparison runs
beside the arctangent and is ready at the decision step of every pass, so the
new trigger only adds one term to the one-cycle decision. Whether that term
fits in the routed path into the offset register is shown by the slack that
the ECO run records for that path.

D = 640 and the result rate are unchanged. Every slot runs in both revisions,
and a window's result is taken at the end of its frame whatever the number of
passes, so the worst case of `Result timing`_ still holds and each lane still
returns one result every 96 cycles within a line.

Realignment flag
~~~~~~~~~~~~~~~~

resL_spare is 1 for a window when at least one of its passes realigned while
that pass was of low quality and not near the alias limit. Revision A would
not have made such a realignment. resL_spare is 0 for every other window,
which includes:

- a window that no pass realigned, for example because its pass of low
  quality had n = 0, or its target ``clamp(o + n, 16)`` was equal to o, or it
  was of low quality only in pass 3,
- a window whose every realignment was near the alias limit, whether or not
  the pass was also of low quality,
- an underrun window, whose passes leave no mark.

A window with one realignment of each kind (for example pass 1 on low quality
alone and pass 2 near the alias limit) has resL_spare 1. A pass whose
realignment the clamp blocks does not set the flag, and it does not clear a
flag that an earlier pass of the window has set. The flag does not describe
the final pass, so a window can have resL_spare 1 and a quality of QT or more.

The requirement asks for a quality-triggered realignment to be flagged.
resL_spare marks a window rather than counting realignments, and it marks
only the realignments that revision A would not have made, so that you can
tell revision B's extra realignments apart. A window with two realignments on
low quality alone therefore shows 1, and a realignment of a pass that is both
of low quality and near the alias limit leaves the flag unchanged, because
revision A makes it too.

resL_spare is presented with the rest of the window's result, in the cycle in
which resL_valid is high, D = 640 cycles after the window's last RF sample. It
is 0 in every other cycle, and always 0 in revision A.

The flag takes 13 flip-flops in each lane: the sticky bit in the tracker, the
spare bit of each of the 10 entries of the fitter's history, and the fitter's
hold and output registers. Revision A ties the bit to 0, so the ECO adds all
26. They join clock leaves of the tracker and of the fitter history that the
clock tree left with room, and the history bits must go on leaves of the
history's own gated clock. The leaf of the output register is checked in the
ECO run.

Examples
~~~~~~~~

The examples are windows with R = 2048 (a carrier period of 8 baseband
samples, for example F = 0x0800), AT = 0x2000 and QT = 0x80 (128). Every
example is window k = 8 of a line of W = 64 windows, where the clip of step 1
leaves every offset from -32 to 32 unchanged, so it acts in neither revision.
Each row of the first table is one pass of revision B.

=======  ====  ===  ===  ======  =====  ===  ================================================
Example  Pass  o    q    p       delta  n    Decision
=======  ====  ===  ===  ======  =====  ===  ================================================
1        1     3    90   3000    93     0    low quality, final because n is 0
2        1     15   220  19648   614    2    near, realigns to ``clamp(17, 16)`` = 16
2        2     16   220  11456   358    1    near, final because ``clamp(17, 16)`` equals o
3        1     3    200  20000   625    2    near, realigns to 5
3        2     5    210  3616    113    0    final
4        1     0    110  6000    187    1    low quality and not near, realigns to 1
4        2     1    190  -2208   -69    0    final
=======  ====  ===  ===  ======  =====  ===  ================================================

=======  ============  =======  ============  ==========
Example  Displacement  Quality  Final offset  resL_spare
=======  ============  =======  ============  ==========
1        861           90       3             0
2        4454          220      16            0
3        1393          210      5             0
4        187           190      1             1
=======  ============  =======  ============  ==========

Example 1 is of low quality at a shift that needs no whole-sample move. The
quality trigger is set, but n is 0, so the window is final after pass 1
exactly as in revision A, with resL_spare 0. Because the window is of low
quality, the next window does not take its final offset 3 as a seed.

Example 2 has a true shift of 17.4 samples (4454). Pass 1 aims for offset 17,
and the clamp holds it at 16. At offset 16 the phase carries the remaining 1.4
samples, so pass 2 is final with the full displacement. Revision A moves to 17
instead, and its pass 2 (p = 3264, delta = 102, n = 0) gives the same
displacement with a final offset of 17. A shift of more than 20 samples
(16 plus R / 512) would alias in revision B.

Example 3 realigns only near the alias limit, in both revisions alike, so
resL_spare is 0.

Example 4 is of low quality but not near the alias limit in pass 1. Revision B
realigns it to offset 1 and sets resL_spare, although its final pass is of
good quality, and the next window can take its final offset as a seed.
Revision A finishes it after pass 1 with displacement 187, quality 110 and
resL_spare 0.
