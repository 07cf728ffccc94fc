Run 01: outline from the synthesis report
=========================================

The first outline was sized from the synthesis report: 102,359 standard cells
without the ABC buffers, 1,401,677 µm², plus 14.5 µm² for each of the 11,448
flip-flops that scan replacement would grow, plus the SRAMs. At 52% this gave
a die of 2,833.92 × 1,416.96 µm.

The floorplan of the next RTL then read::

    [INFO FLW-0911] Scan flip-flops after replacement: 11760.
    Design area 2172526 um^2 55% utilization.

Two things were missing from the estimate. The floorplan step ties the reset
pin of every flip-flop that has no reset, and the SRAMs' unused inputs, with
one tie cell each (about 11,400 ties, 83,000 µm²). The RTL had also grown by
about 3% between the two runs.

The outline is now sized from the floorplan database, after scan replacement
and tie repair, as the floorplan guide describes. The same RTL at
2,901.12 × 1,450.56 µm reads 52.0%.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Die (µm)                       2,833.92 ×   2,901.12 ×
                               1,416.96     1,450.56
Utilization at the floorplan   54.7%        52.0%
=============================  ===========  ===========
