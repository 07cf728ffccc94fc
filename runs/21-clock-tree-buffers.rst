Run 21: clock tree buffers
==========================

Release 1.0's sign-off power report put 64.7 mW of the block's 141.0 mW in
the clk_dsp tree (``runs/power-1.0.rst``). Every buffer of the tree was an
``sg13g2_buf_16``: the flow gave the tree builder no buffer list, and with
its default cap derate of 0.01 it picks the strongest buffer for each
level. A leaf drives at most 8 flip-flops (about 24 fF of clock pins plus
its wire), which an ``sg13g2_buf_2`` drives well, and each ``buf_16``
input loads its parent with 17 fF.

The tree stage was run six times on release 1.0's placed database
(``3_place.odb`` of run 20, so the netlist and placement are the release's),
each time with the flow's own ``pre_cts.tcl`` and ``post_cts.tcl`` and four
threads. The power of the clock-tree cells was read at the typical corner
with placement parasitics (``set_wire_rc`` Metal3 for signals, Metal4 for
clocks; the clock nets toggle at 133 MHz, so no activity file is needed).
The same reading of run 20's tree gives 67.9 mW, against the 64.7 mW that
its sign-off read from the extracted layout. Slack is the flow's own figure
after the tree's repair (slow corner, placement parasitics).

===  ==============================================  =========  ==========  ========  ========  ==============
Run  Tree builder options                            Tree (mW)  Insertion   Setup     Hold      Leaf slew typ
===  ==============================================  =========  ==========  ========  ========  ==============
20   no list (every buffer ``buf_16``)               67.9       2.597 ns    −0.156    +0.049    —
v1   list 4/8/16, tree ``buf_8``, leaf ``buf_4``     32.3       2.760 ns    −0.162    +0.050    —
v2   list 2/4/8, cap derate 1.0                      27.2       2.752 ns    −0.158    +0.050    110 ps
v3   v1 without balancing loads                      29.2       2.757 ns    −0.156    +0.051    —
v4   v2 without balancing loads                      25.0       2.750 ns    −0.153    +0.051    110 ps
v5   v4 with tree buffer ``buf_4``                   —          3.642 ns    −0.194    +0.050    —
v6   v4 with a trunk buffer every 200 µm             23.1       2.335 ns    −0.164    +0.045    110 ps
===  ==============================================  =========  ==========  ========  ========  ==============

Insertion is the flow's mean clk_dsp register arrival at the slow corner
(``FLW-0955``). Leaf slew is the worst clock-pin slew of any register at
the typical corner, against the sign-off limit of 150 ps.

With a cap derate of 1.0 the builder chose ``sg13g2_buf_2`` for all 1,794
leaves and ``sg13g2_buf_8`` for the trunk. The leaves then take 13.9 mW,
most of it the switching of the leaf nets themselves, which only clock
gating reduces. The trunk took 660 ``buf_8`` at a buffer every 100 µm, and
476 at every 200 µm (9.1 mW), which also shortened the insertion delay by
0.4 ns. The ``buf_4`` trunk of v5 was slower by 0.9 ns and lost 0.04 ns of
setup. The balancing loads (``clkload*``) saved nothing in slack and cost
0.2 to 3 mW, so they are left out.

The flow now runs v6's options (``CTS_ARGS`` in ``flow/config.mk``). Setup
after the tree's repair stays within 8 ps of run 20's, and hold repair
meets its 0.05 ns margin except for one path at +0.045 ns, which the later
repairs see again. Not checked here: routed and extracted figures, which
come with the next full build.
