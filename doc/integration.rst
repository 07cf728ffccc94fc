Integration notes
=================

The estimator sits between the receive beamformer to the west and the frame
store to the east, with its AHB-Lite configuration port, clocks, resets and
scan on the south edge. This page lists what you must provide around the block
for it to work, and how the block is placed on the chip.

Revisions
---------

The block comes in two revisions with the same ports, outline, pin
positions, SRAM placement, power grid and clock tree. Revision B is
revision A's routed layout changed by a functional ECO (specification,
Revision B). Everything on this page holds for both revisions unless it
names one. For the chip they differ in these respects:

=========================  ==========================================  ==========================================
Item                       Revision A                                  Revision B
=========================  ==========================================  ==========================================
Tracker decision           realigns near the alias limit only, whole-  realigns near the alias limit or on low
                           sample offset clamped to 32                 quality, offset clamped to 16
res0_spare, res1_spare     always 0                                    1 for a window with a realignment on low
                                                                       quality alone; registered like the other
                                                                       result bits, valid with resL_valid
Timing models              no arc on resL_spare                        a clock-to-output arc on resL_spare
Views folder               ``build/views/a``                           ``build/views/b``
=========================  ==========================================  ==========================================

Use one revision's views throughout: its GDS, LEF, netlist, SPEF and
timing models belong together. The LEF abstracts of the two revisions
have the same outline, pins and blockages. ``make signoff`` runs ``make
check-integration`` on the final database of each revision, so the pin
and SRAM tables below are checked against both.

Clocks and resets
-----------------

Drive clk_dsp at 133 MHz (7.52 ns) and hclk at 66.7 MHz (14.99 ns). Either
clock may run slower, as long as clk_dsp is at least as fast as hclk. The two
clocks are asynchronous, and every crossing between them is inside the block.
Both enter at the middle of the south edge. Hold each reset low for at least 8
cycles of its own clock. The AHB-Lite port takes its first address phase at the
third rising edge of hclk after hresetn is released. The RF port takes its
first sample at the third rising edge of clk_dsp after rst_dsp_n is released,
and the reference port its first word at the fourth, because refL_ready is
registered.

Beamformer side
---------------

Each lane expects one RF sample exactly every third clk_dsp cycle within a
line, with rfL_first on the first sample. A line has 32 (W + 1) samples,
where W is LINE_WINDOWS. Any other spacing ends the line early and sets
RATE_ERROR. Gaps between lines may have any length. After rst_dsp_n the
beamformer must restart at a line start.

Frame store side
----------------

The frame store stores the write-back words of a frame and sends them back as
the reference of the next frame, line by line in the same order, with
refL_first on the first word of each line. A reference line must have exactly
N = 8 (W + 1) words. The k-th reference line after rst_dsp_n is paired with
the k-th RF line, including lines that the block does not process, so the frame
store must send one reference line for every RF line.

The reference must lead the RF by at least 48 baseband samples: reference
sample m + 48 of a line (or its last sample) must be transferred no later than
the cycle in which the beamformer presents RF sample 4m + 3 of the paired line.
Send as far ahead as refL_ready allows. The ring in the block holds 512
samples. After a broken line, the rest of its reference line must still be
sent, so the first windows of a line that starts before that is done can
underrun. After rst_dsp_n the frame store must restart at a line start.

refL_ready alone bounds the lead, so you need not limit it yourself, even
across a long pause of the RF between lines. It keeps the reference at most
one line ahead of the RF: the reference of the next RF line can be sent before
that line starts, and the line after it waits until then. Within that, ready
falls before the ring would overwrite a sample that the block still needs, as
the specification describes under Memories.

Write-back words and results have no back pressure. Every result leaves
exactly 640 cycles after the last RF sample of its window.

Software
--------

Write the registers, then write CTRL with APPLY set, and poll until CTRL.APPLY
reads 0. Writes while an apply is pending get an ERROR response and have no
effect. A new configuration takes effect at each lane's next line start. After
hresetn or rst_dsp_n, apply a configuration again before the lanes can process
lines. STATUS.SHADOW_VALID does not show a later rst_dsp_n.

Placement on the chip
---------------------

The block is a rectangle twice as wide as tall, with ten SRAMs inside it. Its
outline and the exact SRAM positions are derived in the floorplan
description. In short:

=============================  ===========  =====================================================
SRAMs                          Orientation  Position
=============================  ===========  =====================================================
lane 0 current and reference   R0           row along the north edge, pins facing south, current
                                            pair at the west end, reference pair at the east end
lane 1 current and reference   MX           mirror row along the south edge, pins facing north
lane 0 seed                    MX           east end of the centre band, the upper one
lane 1 seed                    R0           east end of the centre band, the lower one
=============================  ===========  =====================================================

The SRAMs block Metal1 to Metal4. Route over the block only on TopMetal2.

The die is 2689.44 by 1344.72 µm. The table below gives each SRAM's lower-left
corner after orientation, as in DEF, from the south-west corner of the die.
Every SRAM outline is 416.64 by 118.78 µm. The positions were read from run
10's final database, and ``make check-integration`` compares the table with
the database.

==================================  ===============================  ========  ========  ===========
Instance                            Master                           x (µm)    y (µm)    Orientation
==================================  ===============================  ========  ========  ===========
u_buffer_ctrl0.u_cur_bank0.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  44.80     1223.12   R0
u_buffer_ctrl0.u_cur_bank1.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  481.44    1223.12   R0
u_buffer_ctrl0.u_ref_bank0.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  1791.36   1223.12   R0
u_buffer_ctrl0.u_ref_bank1.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  2228.00   1223.12   R0
u_buffer_ctrl1.u_cur_bank0.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  44.80     3.78      MX
u_buffer_ctrl1.u_cur_bank1.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  481.44    3.78      MX
u_buffer_ctrl1.u_ref_bank0.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  1791.36   3.78      MX
u_buffer_ctrl1.u_ref_bank1.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  2228.00   3.78      MX
u_seed_store0.u_seed.u_macro        RM_IHPSG13_1P_256x32_c2_bm_bist  2228.00   676.62    MX
u_seed_store1.u_seed.u_macro        RM_IHPSG13_1P_256x32_c2_bm_bist  2228.00   550.28    R0
==================================  ===============================  ========  ========  ===========

Pin order
---------

Signal pins sit on Metal3 on the west and east edges and on Metal2 on the
south edge. Each group below is listed from the outer end of its edge toward
the middle, and on the south edge from west to east. Within a group, bus bits
are in ascending order.

=====  ======================================================  =========================================
Edge   Order                                                   Where
=====  ======================================================  =========================================
West   rf0_valid, rf0_first, rf0_data[0..15]                   north half
West   rf1_valid, rf1_first, rf1_data[0..15]                   south half
East   ref0 (valid, ready, first, data), wb0 (valid, first,    north half, from the north SRAM row
       data), res0 (valid, first, displacement, strain,        toward the middle
       quality, spare)
East   ref1, wb1, res1 in the same order                       south half, from the south SRAM row
                                                               toward the middle
South  AHB-Lite inputs, hresetn, hclk, clk_dsp, rst_dsp_n,     middle gap of the south SRAM row, with
       AHB-Lite outputs, scan                                  the clocks at the middle of the edge
=====  ======================================================  =========================================

The exact order follows. The west and east pins are 1.0 by 0.28 µm and 2.52
µm apart, and the south pins are 0.28 by 1.0 µm and 2.40 µm apart. Rows run
from north to south on the west and east edges and from west to east on the
south edge, so that lane 1's buses read from their highest bit. First and Last
are the centres of the row's first and last pins, measured along the edge
from the south-west corner of the die. The pins of a row are evenly spaced
between them. The offsets were read from run 10's final database, and ``make
check-integration`` compares the table with the database.

=====  =====  =======================  ======  ==========  =========
Edge   Order  Pins                     Layer   First (µm)  Last (µm)
=====  =====  =======================  ======  ==========  =========
West   1      rf0_valid                Metal3  949.20      949.20
West   2      rf0_first                Metal3  946.68      946.68
West   3      rf0_data[0:15]           Metal3  944.16      906.36
West   4      rf1_data[15:0]           Metal3  439.32      401.52
West   5      rf1_first                Metal3  399.00      399.00
West   6      rf1_valid                Metal3  396.48      396.48
East   1      ref0_valid               Metal3  1221.78     1221.78
East   2      ref0_ready               Metal3  1219.26     1219.26
East   3      ref0_first               Metal3  1216.74     1216.74
East   4      ref0_data[0:31]          Metal3  1214.22     1136.10
East   5      wb0_valid                Metal3  1133.58     1133.58
East   6      wb0_first                Metal3  1131.06     1131.06
East   7      wb0_data[0:31]           Metal3  1128.54     1050.42
East   8      res0_valid               Metal3  1047.90     1047.90
East   9      res0_first               Metal3  1045.38     1045.38
East   10     res0_displacement[0:15]  Metal3  1042.86     1005.06
East   11     res0_strain[0:15]        Metal3  1002.54     964.74
East   12     res0_quality[0:7]        Metal3  962.22      944.58
East   13     res0_spare               Metal3  942.06      942.06
East   14     res1_spare               Metal3  403.62      403.62
East   15     res1_quality[7:0]        Metal3  401.10      383.46
East   16     res1_strain[15:0]        Metal3  380.94      343.14
East   17     res1_displacement[15:0]  Metal3  340.62      302.82
East   18     res1_first               Metal3  300.30      300.30
East   19     res1_valid               Metal3  297.78      297.78
East   20     wb1_data[31:0]           Metal3  295.26      217.14
East   21     wb1_first                Metal3  214.62      214.62
East   22     wb1_valid                Metal3  212.10      212.10
East   23     ref1_data[31:0]          Metal3  209.58      131.46
East   24     ref1_first               Metal3  128.94      128.94
East   25     ref1_ready               Metal3  126.42      126.42
East   26     ref1_valid               Metal3  123.90      123.90
South  1      hsel                     Metal2  1216.32     1216.32
South  2      hready                   Metal2  1218.72     1218.72
South  3      htrans[0:1]              Metal2  1221.12     1223.52
South  4      hwrite                   Metal2  1225.92     1225.92
South  5      hsize[0:2]               Metal2  1228.32     1233.12
South  6      haddr[0:11]              Metal2  1235.52     1261.92
South  7      hwdata[0:31]             Metal2  1264.32     1338.72
South  8      hresetn                  Metal2  1341.12     1341.12
South  9      hclk                     Metal2  1343.52     1343.52
South  10     clk_dsp                  Metal2  1345.92     1345.92
South  11     rst_dsp_n                Metal2  1348.32     1348.32
South  12     hreadyout                Metal2  1350.72     1350.72
South  13     hresp                    Metal2  1353.12     1353.12
South  14     hrdata[0:31]             Metal2  1355.52     1429.92
South  15     scan_en                  Metal2  1432.32     1432.32
South  16     test_mode                Metal2  1434.72     1434.72
South  17     scan_in[0:7]             Metal2  1437.12     1453.92
South  18     scan_out[0:7]            Metal2  1456.32     1473.12
=====  =====  =======================  ======  ==========  =========

Power
-----

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, 75.6
µm apart for each net. Connect them from horizontal TopMetal2 straps of the
chip, at most 151.2 µm apart for each net, at every crossing. The block's
static IR drop of at most 3% per rail is measured with feed points at exactly
those crossings, and it does not include the drop of the chip grid above
TopMetal1.

The block draws 65.6 mW at the typical corner on the sustained workload
(revision A, run 31), of which 16.0 mW is the clock trees' buffers and
30.8 mW the flip-flops, and revision B 65.6 mW (run 31). Release 1.0 drew
141.0 mW. The 223 clock gates hold most registers still between their loads, so the draw
falls when the RF rate does. Only the workload run was measured.

Views
-----

``make views`` writes the views of one revision into one folder. It reads the
final database and GDS in the results folder named by ``VIEW_RESULTS`` and
writes into ``VIEW_OUT``. By default these are revision A's results under
``build/dse`` and ``build/views/a``. For another revision, name both::

    make views VIEW_RESULTS=<results folder> VIEW_OUT=build/views/b

Each file has its own make rule, so it is written again only when its inputs
change. A step stops with an error when an input is missing. The OpenROAD
steps run ``flow/views.tcl`` with 4 threads and log to the ``logs`` folder of
the output.

======================  ===================================  ==========================================
File                    Content                              Written by
======================  ===================================  ==========================================
dse.gds                 layout                               copy of the final GDS
dse.lef                 abstract                             ``write_abstract_lef -bloat_occupied_layers``
dse.v                   netlist without supply pins          ``write_verilog``, fillers left out
dse_power.v             netlist with VDD and VSS             ``write_verilog -include_pwr_gnd``, fillers
                                                             left out
dse_CORNER.spef         parasitics at max (slow), nominal    ``extract_parasitics`` with the kit's
                        (typ) and min RC (fast)              extraction rules, once for all three
dse_CORNER.lib          timing model                         ``write_timing_model``, one session for
                                                             each corner
constraints/            SDC of the func and shift modes      copies of the mode SDCs and the files
                                                             they source
======================  ===================================  ==========================================

CORNER is slow, typ or fast. To write one file alone, name it as the target
(``make build/views/a/dse_slow.lib``). The views of run 10's layout took 2.7
minutes in all: 11 s for the LEF, 5 s for the netlists, 36 s for the
parasitics and 41 to 42 s for each timing model.

Some figures of the views rest on an abstract of the layout rather than on
the layout itself:

* The LEF blocks every layer that the block uses, Metal1 to TopMetal1, over
  the whole outline. It shows the signal pins at the edges and the TopMetal1
  supply straps, but no free track inside, so TopMetal2 is the only layer
  that the chip can route over the block.
* The slow and fast SPEF files are the nominal extraction with every
  capacitance scaled by 1.12 and 0.88 and the resistance left at nominal,
  as in the ECO stage. They are not extracted at the kit's RC corners. The
  typical SPEF is the nominal extraction itself.
* Each Liberty model is made from one corner's Liberty files, that corner's
  SPEF and the functional mode's SDC. With several corners loaded in one
  session the fast model would take the slow corner's clock-to-output, so
  each corner is written in a session of its own.
* The models are written without the SDC's driving cells, because
  ``write_timing_model`` adds the clock port's driving cell to every arc. On
  run 10 the SDC's drivers would have added 0.094 to 0.107 ns to the slow
  model's clock-to-output.
* Setup and hold are single values for an ideal edge at the port, so the
  chip must add the delay of its own slow input edges. Clock-to-output
  depends on the output load only. The SDC's derating of ±5%, its port
  budgets and its output loads are not in the models.
* scan_en and test_mode have no arcs, because the functional mode holds them
  at 0. Time the shift mode on the netlist and SPEF with the shift SDC. The
  constant outputs (hrdata[31:16], and res0_spare and res1_spare in
  revision A) and the unread
  inputs (hwdata[31:16] and htrans[0]) have no arcs either.
* The netlists leave out the filler cells. They keep the antenna diodes,
  because the SPEF names their pins: 133 in revision A and 125 in revision B
  of run 31, whose views these notes describe, and 2,003 in revision A
  and 2,001 in revision B of run 34, where every SRAM input and SRAM-driven
  pin has its own.

The mode SDCs source the files in ``constraints/`` by relative path, so read
them from the output folder. They also source the sign-off tool's SDC
procedures, which take each port budget from the layout's mean clock
arrival, so the layout and its SPEF must be loaded before them.

The chip's clock tree must allow for the insertion delays below. They are
the output of ``make view-figures`` (``scripts/view_figures.py``) on the
views written from run 31's final databases: for each corner, the rising-edge
delay from each clock port to the registers, shortest and longest (the
models' ``min_clock_tree_path`` and ``max_clock_tree_path``), and the range
of clock-to-output delays at the smallest load (1 fF). Release 1.1's clock
gates and smaller tree buffers make the clk_dsp insertion longer and wider
than release 1.0's (1.686 to 2.396 ns at the slow corner).

Revision A (``build/views/a``):

======  ==============  ==============  ===============
Corner  clk_dsp (ns)    hclk (ns)       Clock to output
                                        (ns)
======  ==============  ==============  ===============
slow    1.708 to 3.198  0.950 to 1.120  1.494 to 4.710
typ     1.081 to 1.996  0.602 to 0.701  0.943 to 2.919
fast    0.707 to 1.310  0.394 to 0.448  0.636 to 1.871
======  ==============  ==============  ===============

Revision B (``build/views/b``, written from the database of revision B's
ECO in run 31):

======  ==============  ==============  ===============
Corner  clk_dsp (ns)    hclk (ns)       Clock to output
                                        (ns)
======  ==============  ==============  ===============
slow    1.708 to 3.205  0.950 to 1.120  1.493 to 4.714
typ     1.081 to 2.000  0.602 to 0.701  0.941 to 2.921
fast    0.707 to 1.312  0.394 to 0.448  0.635 to 1.872
======  ==============  ==============  ===============

The two revisions' longest insertion delays differ by at most 7 ps, since
the ECO left the clock tree as it was and put its 26 registers on leaves
that had room; the longest clock to output differs by 4 ps.

Fill and density
----------------

The block's GDS has filler cells in its rows but no metal or active fill.
Its DRC is run with the kit's main rules and without the density rules, so
the chip's fill must bring every layer over the block to its density limits.
