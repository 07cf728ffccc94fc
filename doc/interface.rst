Interface
=========

This is what you see at the ports and registers of ``dse``. It is complete
enough to build a testbench from. The function behind the ports is defined in
the specification.

Ports
-----

Lane L is 0 or 1. All data ports are synchronous to clk_dsp except the
AHB-Lite ports, which are synchronous to hclk. Every input and output is
registered at its own edge of the block.

=====  =========================  ====  =====  ==============================================================
Edge   Port                       Dir   Width  Meaning
=====  =========================  ====  =====  ==============================================================
West   rfL_valid                  in    1      one RF sample
West   rfL_data                   in    16     signed RF sample
West   rfL_first                  in    1      with sample 0 of a line
East   refL_valid                 in    1      reference word offered
East   refL_ready                 out   1      reference word accepted when valid and ready are both high
East   refL_data                  in    32     previous frame's I (31:16) and Q (15:0)
East   refL_first                 in    1      with the first reference word of a line
East   wbL_valid                  out   1      one write-back word
East   wbL_first                  out   1      with the first write-back word of a line
East   wbL_data                   out   32     current I (31:16) and Q (15:0)
East   resL_valid                 out   1      one result
East   resL_first                 out   1      with the result of window 0 of a line
East   resL_displacement          out   16     signed, 2^-8 baseband samples
East   resL_strain                out   16     signed, 2^-14
East   resL_quality               out   8      squared normalized correlation, 2^-8
East   resL_spare                 out   1      window with a quality-only realignment (revision B only)
South  hsel                       in    1      AHB-Lite slave select
South  haddr                      in    12     byte address
South  htrans                     in    2      IDLE, BUSY, NONSEQ, SEQ
South  hwrite                     in    1      write
South  hsize                      in    3      only 2 (32 bits) is supported
South  hwdata                     in    32     write data
South  hready                     in    1      previous transfer complete
South  hreadyout                  out   1      this slave's ready
South  hrdata                     out   32     read data
South  hresp                      out   1      0 OKAY, 1 ERROR
South  clk_dsp, hclk              in    1      clocks
South  rst_dsp_n, hresetn         in    1      resets, active low
South  scan_en, test_mode         in    1      scan shift enable, test mode
South  scan_in                    in    8      scan chain inputs
South  scan_out                   out   8      scan chain outputs
=====  =========================  ====  =====  ==============================================================

An output with a valid carries data only in the cycle in which its valid is
high. In every other cycle its data, first and spare bits are 0, and so is
hrdata outside the data phase of a read. In functional operation scan_en and
test_mode must be 0.

RF input
~~~~~~~~

A sample is taken in every cycle with rfL_valid high. Within a line the
samples must come exactly every third cycle. There is no back pressure. A line
starts with rfL_first and contains 32 (W + 1) samples. A deviation breaks
the line, as the specification describes, and sets the lane's RATE_ERROR
flag.

Reference input
~~~~~~~~~~~~~~~

A word is transferred in each cycle in which refL_valid and refL_ready are
both high. refL_ready is low during reset and can fall at any time. A line
contains N = 8 (W + 1) words, the first with refL_first. The frame store must
lead the RF by at least 48 baseband samples: reference sample m + 48 of a
line (or its last sample) must be transferred no later than the cycle in which
RF sample 4m + 3 of the paired line is presented. It may lead by more, as far
as refL_ready allows. The ring holds 512 samples.

Write-back output
~~~~~~~~~~~~~~~~~

One word per baseband sample of every processed line, in order, with
wbL_first on the first. There is no back pressure: the frame store must take
every word. A word leaves within 24 cycles of the RF sample 4m + 3 that
completes it.

Result output
~~~~~~~~~~~~~

One result per window of every processed line, in order, exactly 640 cycles
after the window's last RF sample (RF sample 32k + 63 of the line). There is
no back pressure.

resL_spare is always 0 in revision A. In revision B it is 1 for a window in
which at least one pass realigned on low quality while not near the alias
limit, which is a realignment that revision A would not have made. It marks
the window and does not count such realignments, so a window with two of them
also shows 1. A realignment near the alias limit leaves it unchanged, whether
or not the pass was also of low quality. The specification defines the flag
under Revision B.

Reset timing
~~~~~~~~~~~~

Each reset must be held low for at least 8 cycles of its own clock. It may be
asserted at any time. The domain leaves reset at the second rising edge of its
clock after the pin is released.

On the AHB-Lite port the first address phase that is taken is the one sampled
at the third rising edge of hclk. An address phase sampled earlier is ignored
and answered OKAY.

The RF port takes its first sample at the third rising edge of clk_dsp, and
the reference port its first word at the fourth, because refL_ready is
registered and first rises at the third. No RF sample is taken earlier than
the third edge, and no reference word earlier than the fourth.

AHB-Lite slave
--------------

The slave has zero wait states for OKAY responses. A transfer is taken when
hsel, hready and htrans[1] are high. Reads return the register value in the
data phase. A read that follows a write to the same register returns the
written value. A transfer gets a two-cycle ERROR response (hresp high, with
hreadyout low in the first cycle and high in the second) when:

- hsize is not 2, or haddr[1:0] is not 0;
- the address is not in the register map;
- it is a write while the apply request is pending (CTRL.APPLY reads 1), to
  any register.

A transfer with an ERROR response has no effect. BUSY is treated as IDLE.

Registers
---------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes.

==========  ==================  ======  ===========  ========================================================
Offset      Name                Access  Reset        Fields
==========  ==================  ======  ===========  ========================================================
0x000       CTRL                RW      0x0000_0000  [0] ENABLE, [1] APPLY
0x004       STATUS              RW1C    0x0000_0000  [0] SHADOW_VALID (RO), [8] RATE_ERROR0, [9] UNDERRUN0,
                                                     [10] REF_ERROR0, [12] RATE_ERROR1, [13] UNDERRUN1,
                                                     [14] REF_ERROR1
0x008       NCO_FREQ            RW      0x0000_1CDF  [15:0] F, 2^-16 turns per RF sample
0x00C       LINE_WINDOWS        RW      0x0000_00FF  [7:0] W - 1
0x010       QUALITY_THRESHOLD   RW      0x0000_0080  [7:0] QT, 2^-8
0x014       ALIAS_THRESHOLD     RW      0x0000_2000  [15:0] AT, 2^-16 turns
0x100 + 4t  COEF[t]             RW      0x0000_0000  [15:0] h(t), signed, t = 0 to FIR_TAPS - 1
==========  ==================  ======  ===========  ========================================================

CTRL.APPLY is set by writing 1, and reads 1 until the handshake has completed.
An apply completes within 20 hclk cycles at the rated clocks, or within that
time after rst_dsp_n ends when it meets that reset. Writing 0 to CTRL.APPLY
has no effect. A write of CTRL that sets APPLY also writes ENABLE, and the
apply then carries the new ENABLE.

STATUS.SHADOW_VALID is the shadow's validity as returned by the last
completed apply, and it is cleared by hresetn. The sticky flags of the clk_dsp
domain are collected there, returned with each apply, and ORed into STATUS,
after which the clk_dsp copies are cleared. Writing 1 to a sticky bit clears
it. Because writes are refused while an apply is pending, a write to STATUS
can never meet a status update in the same cycle.

Requests that meet
------------------

==============================================================  ===============================================================
Case                                                            Outcome
==============================================================  ===============================================================
Tracker read and current or reference write on one bank         The read is served. The write waits in its queue.
Reference write and the ring limit                              refL_ready falls two words ahead, so no word is lost and
                                                                no sample that a pending window can reach is overwritten.
Seed read and seed write of one window                          The write of window k by line n comes before the read of
                                                                window k by line n + 1. The order within a frame is free.
AHB write and status update of one register                     Cannot meet: writes get ERROR while an apply is pending.
AHB write and read of one register in consecutive transfers     The read returns the written value.
Apply and a line start in the same or nearby cycles             The line runs with the shadow that was valid at its
                                                                rfL_first. The new shadow applies from the next line.
rst_dsp_n alone                                                 Lanes stop, outputs in flight are lost, shadow and seeds
                                                                invalid, a pending apply completes after the reset.
hresetn alone                                                   Registers to defaults, pending apply dropped, shadow invalid
                                                                from the next line start of each lane. A line that starts
                                                                up to three clk_dsp cycles after hresetn is asserted may
                                                                still run with the old shadow.
Both resets together                                            Everything returns to its reset state.
==============================================================  ===============================================================
