Run 03: tie groups and the multiplier mapping
=============================================

RTL of commit 0411c76 (16 decimator taps), run twice through detailed
placement on the outline of run 01, once with the stock synthesis and once
with ``SYNTH_OPERATIONS_ARGS = -booth``. Both runs had the grouped ties.

Tie cells
---------

Run 02 placed 11,374 tie cells, one for each flip-flop without a reset and
for each unused SRAM input, because ``repair_tie_fanout`` gives every load a
tie of its own. They were 8.5% of the placed cells. The flow now skips that
repair and ``flow/tie_cells.tcl`` lets each tie drive up to 8 loads, grouped
by name at the floorplan and again by location after global placement::

    [INFO FLW-0951] Created 1319 tie cells for 10244 loads and the tied output ports.
    [INFO FLW-0953] Regrouped 1139 logic tie cells by location; the farthest load is 262.0 um from its tie.

The farthest loads came from sparse regions and from interface registers that
are moved into the SRAM channels after grouping. The regrouping now runs
after that move and halves any group wider than 200 µm, which costs about 16
ties and brings the farthest load to about 130 µm.

Mapping
-------

The Booth mapping drops the Kogge-Stone adder map, so the adders ripple. It
saves cells, but the decimator sums and the CORDICs get slower, and the
failing endpoints nearly double.

=====================================  ==============  ==============
Figure                                 Stock           ``-booth``
=====================================  ==============  ==============
Logic cells after synthesis            95,401          84,966
Cells with ABC buffers                 199,567         178,951
Cells at the floorplan                 96,596          86,283
Cells after detailed placement         112,173         106,847
of which buffers and inverters         25,712          28,573
Standard-cell area after placement     1,578,851 µm²   1,545,530 µm²
Global placement overflow              0.099           0.100
WNS at slow (ns)                       −1.82           −2.29
TNS at slow (ns)                       −278.6          −538.6
Failing clk_dsp endpoints              380             664
Hold, worst of both corners (ns)       −0.47           −0.49
=====================================  ==============  ==============

The stock mapping stays. Its size on the RTL that followed (8ec123b, with
the rebuilt decimator and the smaller tracker) is 84,651 logic cells, below
the ceiling of 93,000.

Against run 02, the placed cells fell from 133,808 to 112,173, mostly from
the ties (11,374 to 1,311) and the four taps fewer in each decimator.

Not run
-------

Neither run went past detailed placement, and the outline of run 01 was
kept, so utilization was below 52%.
