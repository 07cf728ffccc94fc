Floorplan and power grid
========================

The block is a rectangle twice as wide as tall. Lane 0's four buffer SRAMs
form a row along the north edge and lane 1's along the south edge, the two
seed SRAMs sit two rows apart at the east end of the centre band, and the
logic fills the band between the rows. RF enters on the west edge, the
frame-store interface leaves on the east edge, and AHB-Lite, clocks, resets
and scan come in through the middle of the south edge. The flow builds all of
this from ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and the settings in
``flow/config.mk``. Every object is found by query, so the scripts follow the
outline when it changes.

Outline
-------

The outline is sized for 52% utilization, counting the standard cells after
scan insertion and the ten SRAMs. You read the cell area from the floorplan
database (``2_floorplan.odb``), after the scan flip-flops and the tie cells
are in and the synthesis buffers are gone. The figures below are for the RTL
of commit 51fd7f4.

============================================  =====================
Item                                          Value
============================================  =====================
Logic cells after synthesis                   85,823 (180,804 with ABC buffers)
Standard cells at the floorplan               87,162
Scan flip-flops                               10,740
Tie cells                                     1,339
Standard-cell area at the floorplan           1,371,158 µm²
SRAM area (10 × 416.64 × 118.78 µm)           494,885 µm²
Core area for 52%                             3,588,544 µm²
Core                                          2,679.84 × 1,338.12 µm
Die                                           2,689.44 × 1,344.72 µm
Utilization at the floorplan                  52.0%
============================================  =====================

The die adds 4.80 µm on the west and east sides, 3.78 µm at the south and
2.82 µm at the north, so its width is exactly twice its height when the core
width is twice the core height plus 3.60 µm. The core height is a whole number
of 3.78 µm rows and the core width a whole number of 0.48 µm sites, and both
hold only for a row count of the form 4k + 2. You take the row count of that
form that comes nearest to 52%. Here 354 rows (5,583 sites) give 52.0%, while
350 rows would give 53.2%.

When the cell count changes, you derive the outline again from the new
floorplan database and update ``DIE_AREA`` and ``CORE_AREA``. Nothing else
needs to change. The RTL at freeze (commit a93e9fb) synthesizes to 86,719
cells without ABC's buffers, and run 10 had 88,074 cells at the floorplan.
That is about 2.8 times the 31,000 cells that the plan estimated, so the
outline is larger than the 2,126 × 1,063 µm that the plan expected. The
specification gives the count by unit (section Size).

Tie cells
---------

Every IHP flip-flop has a reset pin, so each flip-flop without a reset has
its ``RESET_B`` tied high, and the SRAMs' unused BIST, mask and delay inputs
are tied as well. Synthesis leaves one tie-high and one tie-low cell for all
of these loads. The flow sets ``SKIP_REPAIR_TIE_FANOUT``, which would
otherwise give each of the 10,406 loads a tie of its own, and
``flow/tie_cells.tcl`` groups them instead:

* At the floorplan, each tie drives up to 8 loads, the Liberty fanout limit.
  Register bits are grouped in name order, SRAM pins per SRAM in order along
  its pin edge, and every tied output port (the scan outputs, for one) gets a
  tie of its own.
* After global placement, and after the SRAM interface registers have moved
  into their channels, the register loads are grouped again by location.
  The groups are cut by recursive bisection, and a group whose loads span
  more than 200 µm (width plus height) is halved again. Each tie is placed
  at the centre of its loads, and detailed placement legalizes it.

This gives about 1,300 ties in place of 11,400, and no load lies more than
about 130 µm from its tie.

SRAM placement
--------------

The signal pins of ``RM_IHPSG13_1P_256x32_c2_bm_bist`` all lie on its lower
edge on Metal2, and its supply pins run upright on Metal4 (``VDD!`` over the
lower 38.8 µm, ``VDDARRAY!`` over the upper 73.3 µm, ``VSS!`` over the full
height). In R0 the pins face south. Mirrored about the x axis (MX) they face
north.

=====================  ===========  ========================  =====================
Instance (pattern)     Orientation  Lower-left x, µm          Lower-left y, µm
=====================  ===========  ========================  =====================
lane 0 ``cur_bank0``   R0           core west + 40            core north − 118.78
lane 0 ``cur_bank1``   R0           ``cur_bank0`` + 436.64
lane 0 ``ref_bank0``   R0           ``ref_bank1`` − 436.64
lane 0 ``ref_bank1``   R0           core east − 40 − 416.64
lane 1 banks           MX           as lane 0                 core south
lane 0 seed            MX           as ``ref_bank1``          centre line + 3.78
lane 1 seed            R0           as ``ref_bank1``          centre line − 122.56
=====================  ===========  ========================  =====================

The seed SRAMs face away from each other with 7.56 µm between them. Abutted,
their Metal2 edge shapes are closer than M2.b allows, and their wells merge
across the seam into regions of different supplies closer than NW.b1 allows.
The rows are also cut 3 µm clear of every SRAM's lower and upper edges
(``flow/tapcell.tcl``). A row whose well side faces an SRAM edge from nearer
leaves less than the 1.8 µm that NW.b1 asks for between the wells.

The instances are found by master and by the patterns
``*buffer_ctrlL*cur_bankB*``, ``*buffer_ctrlL*ref_bankB*`` and
``*seed_storeL*``, so both '.' and '/' separators work.

The two banks of a pair are 20 µm apart, and a hard placement blockage fills
the gap. The 40 µm between each row end and the core edge, and the gaps
inside the pairs, have their rows removed: a row piece there would reach only
one of the TopMetal1 supplies. The current pair and the reference pair of a
row are 893.28 µm apart on the present outline. The floorplan script stops
if this middle gap falls below 200 µm.

Pin-edge channels
-----------------

Each SRAM row and each seed SRAM has a channel 40 µm deep along its pin edge,
across the whole pair. The channel is a soft placement blockage. The global
placer keeps the general logic out of it, while the resizer and the detailed
placer may still put hold buffers there. A hard blockage or a macro halo would
shut out those buffers as well, and they must sit next to the SRAM inputs.

After global placement, ``flow/post_place.tcl`` moves each SRAM's interface
cells into the channel, 8 µm from the pin edge at the mean x of the pins they
serve. Interface cells are the flip-flops and tie cells on the SRAM's signal
nets: the address and write registers, the read-data registers and the ties
of the unused BIST and mask inputs. A cell that serves SRAMs beyond one pair
stays where the placer put it. Any other cell that the placer left inside a
channel moves to the nearer long edge of the channel.

Pins
----

Pins sit on the die edge, on track, Metal3 on the west and east edges and
Metal2 on the south edge.

==========  ========================================  ========================================
Edge        Ports                                     Placement
==========  ========================================  ========================================
West        rf0_valid, rf0_first, rf0_data            north half, centred between the north
                                                      channel and the centre line, 2.52 µm pitch
West        rf1_valid, rf1_first, rf1_data            south half, mirrored
East        ref0, then wb0, then res0                 from the north row downward, 2.52 µm pitch
East        ref1, then wb1, then res1                 from the south row upward, 2.52 µm pitch
South       AHB-Lite inputs, hresetn, hclk, clk_dsp,  centred in the middle gap of the south row,
            rst_dsp_n, AHB-Lite outputs, scan         2.40 µm pitch
==========  ========================================  ========================================

Within a group the bus bits are in ascending order. The east pitch shrinks in
steps of 0.42 µm if a lane's 112 pins would otherwise reach the seed SRAMs.
The 108 south pins put 52 pins on each side of the four clock and reset pins,
so that hclk and clk_dsp enter within 1.5 µm of the middle of the edge.

Routing layers
--------------

Signals route on Metal2 to Metal5 (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``). Metal1 is used only inside the cells and for the
rails. The SRAMs block Metal1 to Metal4, so only Metal5 crosses them. Tracks
on Metal1 to Metal5 follow the cells' grid, 0.48 µm across and 0.42 µm up.

Power grid
----------

==========  ==========  ====================  ======================================
Layer       Direction   Width and pitch       Purpose
==========  ==========  ====================  ======================================
Metal1      horizontal  0.44 µm, every row    cell rails
Metal5      horizontal  1.8 µm, 30.24 µm      crosses the SRAMs' Metal4 supply pins
                        per net
TopMetal1   vertical    2.2 µm, 75.6 µm       block supply pins, feeds the rails
                        per net
==========  ==========  ====================  ======================================

The rails connect to the TopMetal1 straps through via stacks. The Metal5
straps connect to TopMetal1 above and to every SRAM supply pin below. They
sit in the middle of a row, because a strap over a rail blocks that rail's
via stacks of the other supply. A pitch of 30.24 µm is the largest multiple of
the row height that still puts a VDD strap across the 38.8 µm of every
``VDD!`` pin, wherever the SRAM lies. TopMetal2 is left to the chip, and the
block has no ring.

The chip feeds the block from its TopMetal2 straps. For the IR-drop analysis,
assume horizontal VDD and VSS TopMetal2 straps every 151.2 µm for each net,
two block strap pitches, the first VDD strap 37.8 µm above the core's lower
edge and each VSS strap 75.6 µm above a VDD strap. A feed point then lies at
every crossing of a chip strap with a block TopMetal1 strap of the same net,
about 380 for VDD and 340 for VSS. ``scripts/power_sources.tcl`` prints
these points from a placed database as the ``[power]`` sources of the
sign-off configuration. The whole 3% static drop at the
typical corner is the block's own, because the block is the design's only
level.

Scan chains
-----------

``flow/scan_replace.tcl`` swaps every flip-flop for its mux-D scan twin
(``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``) at the floorplan step, before
the power grid exists, because ``scan_replace`` crashes on this kit once the
grid is built. ``flow/scan_stitch.tcl`` stitches eight chains after global
placement:

=========  =======  ==============================
Chain      Clock    Ports
=========  =======  ==============================
0 to 6     clk_dsp  scan_in[0:6], scan_out[0:6]
7          hclk     scan_in[7], scan_out[7]
=========  =======  ==============================

A chain never mixes clocks. The flip-flops of a clock are ordered along a
snake of 20 µm bands across the core and cut into chains of equal length. A
flip-flop whose output feeds only the D pin of one flip-flop of the same
clock, such as a synchronizer's first stage, is followed directly by that
flip-flop, so no chain ends on a first stage or adds a load to it. Each scan
port has its own buffer next to the pin, and scan_en reaches every scan
enable through one buffer, which the resizer then turns into a tree.

Clock tree
----------

clk_dsp and hclk each get a tree with leaves of at most 8 sinks
(``CTS_CLUSTER_SIZE``), the Liberty fanout limit, and a trunk buffer at
least every 200 µm (``CTS_BUF_DISTANCE``). Each clock gate gets a subtree
of its own below it, and the placer puts the gate in the middle of its
registers, because the gated clock net connects it to all of them.

The buffers are sized for their loads (``CTS_ARGS`` in ``flow/config.mk``).
A leaf drives at most 8 clock pins of about 3 fF each plus its wire, which
an ``sg13g2_buf_2`` drives with about 110 ps of slew at the typical corner,
against the sign-off limit of 150 ps. The trunk uses ``sg13g2_buf_8``,
whose 8.6 fF input is half that of an ``sg13g2_buf_16``, with the root an
``sg13g2_buf_8`` as well. The tree builder gets the list ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8`` and a cap derate of 1.0, so that it
takes the smallest buffer that meets each load. Left to itself it put an
``sg13g2_buf_16`` at every level, and in release 1.0 the clk_dsp tree drew
64.7 mW of the block's 141.0 mW. A buffer every 200 µm in place of every
100 µm halves the trunk's levels and shortens the insertion delay by about
0.4 ns. The tree builder's balancing loads are left out
(``-dont_use_dummy_load``): on release 1.0's placement they changed neither
setup nor hold after the tree's repair. Run 21 compares these choices.

The table gives the clock report (``make clock-report``) of release 1.0
(run 20) and of the gated design with the sized tree (the build of commit
b53b9a5, run 24): insertion delay from the clock port to the registers
(shortest, mean and longest), register skew and the largest slew on the
tree, at the slow and fast corners.

======  ======  =====================  =======  =======  =====================  =======
Build   Corner  clk_dsp insertion      clk_dsp  Largest  hclk insertion         hclk
                (ns)                   skew     slew     (ns)                   skew
======  ======  =====================  =======  =======  =====================  =======
Run 20  slow    2.140 / 2.346 / 2.447  0.306    0.148    0.611 / 0.745 / 0.795  0.184
Run 20  fast    0.973 / 1.110 / 1.182  0.209    0.108    0.301 / 0.362 / 0.399  0.098
Run 24  slow    2.334 / 2.852 / 3.350  1.016    0.362    0.979 / 1.112 / 1.186  0.207
Run 24  fast    1.028 / 1.251 / 1.469  0.441    0.158    0.432 / 0.486 / 0.519  0.088
======  ======  =====================  =======  =======  =====================  =======

The gated tree is longer and wider. The tree builder hangs each gate by
its own estimate of the subtree below it, which misses by up to 0.6 ns, so
the registers behind some gates arrive 0.5 ns before the free registers and
others 0.3 ns after. The largest slew is at the clock pin of a gate that
hangs on a long trunk net. Setup and hold are met at sign-off with these
arrivals, but the skew and the longest insertion break the clock report's
own limits (0.50 ns and 3.20 ns at the slow corner), which stand open. Run
22 records two ways of rebalancing the gates that did not converge.

``flow/pre_cts.tcl`` takes the ten SRAM clock pins off clk_dsp before the
tree is built. Otherwise the tree builder would balance them with the
registers on a macro tree of their own.

``flow/post_cts.tcl`` then does the following, in order:

#. It lifts the late clock gates. A gate whose registers' mean clock
   arrival at the slow corner is more than 0.30 ns after the mean of the
   free registers (those below no gate) takes its clock from the input net
   of the buffer that drives it, one tree level earlier, in up to two
   rounds; a buffer left without sinks is removed. The tree builder hangs
   each gate by its own estimate of the subtree below, and on the netlist
   of commit 9334d60 four gates of 12 to 16 registers came out about
   0.15 ns later than any other group, which set the longest insertion and
   the register skew.
#. It finds the registers that capture each SRAM's read data (the
   registers on the paths from ``A_DOUT``) and their mean clock arrival at
   the slow corner, midway between early and late.
#. It gives each SRAM clock pin an ``sg13g2_buf_2`` of its own next to the
   pin, so that the pin's slew does not depend on the tree net it hangs on
   (in run 30 a leaf ``sg13g2_buf_2`` with sinks 450 µm apart gave a pin
   0.689 ns against its 0.595 ns limit).
#. It hangs each of those buffers on the buffered clk_dsp net that arrives
   latest while still leaving 0.5 ns of lead at the SRAM pin, counting the
   buffer and the wire as last measured, each net's arrival as it stands
   after the last round, and 0.1 ns for every 100 µm to the net's nearest
   cell (0.5 ns more beyond 200 µm), in up to five rounds. Each SRAM then
   keeps the net whose measured lead came nearest to 0.5 ns, a lead under
   0.45 ns counting as worse than any longer one. A net takes an SRAM only
   while it has fewer than 8 sinks.
#. An SRAM whose lead is still under 0.45 ns tries up to four nets within
   300 µm that arrive before its target, each timed in place, and keeps
   the best.
#. A lead over 0.58 ns is trimmed by up to six ``sg13g2_buf_2`` in series
   before the SRAM's own buffer, one per pass, each kept only where it
   brings the lead nearer to 0.5 ns.
#. It splits every leaf that clocks a tracker lane's registers
   (``u_tracker.u_lane*``) or a strain fitter's history, held target
   (``hold_*``) or result (``res_*``) registers and has more than 6 sinks.
   A clone of the leaf buffer takes the far half of the sinks, and a full
   parent net is split first, so no clock net exceeds 8 sinks. A later
   revision can then add flip-flops to these leaves, next to the logic
   that drives their spare bits.
#. It delays the early port registers: the clk_dsp registers on paths
   from the data inputs (resets, scan enable and test mode aside) or to
   the outputs, as the clock report counts them. Each that arrives more
   than 0.40 ns before the latest of them gets an ``sg13g2_buf_2`` next to
   its clock pin, in up to two rounds. On the netlist of commit 9334d60
   their spread was 0.52 ns after routing, set by single registers below
   early gates, against the plan's 0.50 ns.
#. It reads the constraints again with ``clock_tree_built`` set, so the port
   budgets count from the registers' mean clock arrival, and repairs setup
   and hold at the slow and fast corners with a hold margin of 0.05 ns
   (``HOLD_SLACK_MARGIN``).
#. It removes the chains of single-load ``rebuffer`` cells that setup repair
   leaves on some paths, and repairs hold once more.

The lead gains read-path setup and cuts the SRAMs' input hold (up to 1.02 ns
at the slow corner) at the same time. The hook prints each SRAM's lead at the
slow and fast corners after repair (``FLW-0959``). All of these steps judge
the tree at placement parasitics, and routing moves each SRAM lead: in run
31 by −0.12 to +0.14 ns, which took one SRAM's lead to 0.681 ns.

Checks
------

``make check-floorplan`` reads the placed database (``3_3_place_gp.odb``, the
CI stage) and ``flow/config.mk`` and checks the outline, the utilization
(52 ± 2%), the SRAM positions and orientations, the pair and middle gaps, the
SRAM supply vias, the keep-outs and what sits in them, the pin edges and
order, the routing layers and the scan chains. It prints one line per check
and ends with PASS or FAIL. ``make check-floorplan-fault`` moves one bank in
a copy of the database and shows that the check then fails.

Routing and finishing
---------------------

Global routing uses Metal2 to Metal5 with the layer adjustments of
``flow/pre_global_route.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
which keep the crowded lower layers open for detailed routing.

Before global routing, ``flow/global_route_pre.tcl`` gives every SRAM input
pin, and every input that an SRAM output drives, an ``sg13g2_antennanp`` of
its own beside it (``flow/macro_diodes.tcl``), and legalizes them. OpenROAD's
antenna check reads an SRAM pin's antenna values from the LEF but not the
metal and gates inside the macro, so a route into an SRAM can break the
technology LEF's ratio in the GDS while the flow's check passes: the SRAM's
own wire takes up to 41% of the limit. For the same reason a driver inside
the SRAM protects a route out of it only through the macro's metal. A diode
joined beside the pin on a low metal protects the pin's net from that metal
up. The flow then repairs design rules and timing at global-route
parasitics, and ``flow/global_route_post.tcl`` gives a new diode to each
such pin that a repair buffer left without its own; the ECO stages do the
same after their repairs. It inserts antenna diodes and jumpers where
check_antennas asks, routes in detail and repairs antennas again.

``make antenna`` (``scripts/antenna_strict.sh``) runs a copy of the kit's
antenna deck, made at run time, in which a diode or a driver protects a
metal only where that metal or one below it joins it to the gate. The
kit's own deck counts a diode that only a higher metal joins. The copy
reads the whole GDS, the SRAMs' metal and gates included. A metal ratio up
to 220, against the rule's 200, may stand and is listed, and any larger
ratio or any other marker fails. ``make antenna-fault`` shows that the
check fails on a copy of the GDS without its antenna diodes, and ``make
antenna-unit`` runs it on five small cases. The sign-off command's own
antenna and DRC checks pass such a layout, so this check stands in for
them on these nets. Fill uses
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because the decap cells break
the kit's Metal1 rule M1.b beside some cells. Before the final database is
written, ``flow/pre_final.tcl`` renames every net that shares its name with
an instance, since Verilog keeps both in one name space.

The last stage, ``make eco``, repairs the finished database once more at its
own extracted wires. The kit's extraction rules are nominal, and the slow
corner takes maximum RC and the fast corner minimum RC as the nominal
capacitance times 1.12 and 0.88, so ``flow/eco_extract.tcl`` extracts once
and writes a SPEF for each corner with its factor, in a session of its own.
At those parasitics ``flow/eco_repair.tcl`` buffers every SRAM output whose
load is over 80% of its Liberty limit (the resizer leaves a net that an SRAM
drives alone), repairs slew, load and fanout with the flow's 20% margins, and
repairs setup with 0.1 ns and hold with 0.03 ns of margin, and gives a new
diode to each SRAM pin or SRAM-driven pin that lost its own. It reroutes only
the nets whose pins were added, moved or resized, and repairs antennas in
rounds (``flow/antenna_repair.tcl``): each round inserts diodes where
check_antennas finds a net and routes in detail, until check_antennas finds
none or five rounds have run, since the router can join a new diode through
a higher metal only. The same rounds serve revision B's patch, the clock
stages and the DRC mend. It then fills and finishes again; the database before it stays as
``5_route_pre_eco.odb``.

A separate stage, ``make clock-slew`` (``flow/clock_slew.tcl``), checks
each SRAM clock pin at the slow corner's extracted parasitics and upsizes
the leaf buffer of a pin whose slew is over 90% of its Liberty limit
(0.595 ns). Only the upsized buffers move, to the nearest legal site, and
only their nets are routed again; the database before the stage stays as
``5_route_pre_clock_slew.odb``. It repairs no timing after the resize, and
``make signoff`` does not run it: since each SRAM clock pin has a buffer of
its own from the clock tree stage on, its slew no longer depends on the
tree net it hangs on. It ran in the build of commit 9334d60 (run 30).

A separate stage, ``make clock-lift`` (``flow/clock_lift.tcl``), moves each
clock gate that ``CLOCK_LIFT_GATES`` in ``flow/config.mk`` names from its
driving buffer's output net to that buffer's input net, one level up the
routed tree, reroutes the two nets and finishes again. The database before
it stays as ``5_route_pre_clock_lift.odb``. It serves a tree whose port
registers clock late below one gate, and ``make signoff`` does not run it.
The gate that ``flow/config.mk`` names was chosen from the tree of commit
9a0b948, whose build ran the stage after the repair.

Sign-off
--------

``make signoff`` rebuilds the design from synthesis to GDS, runs ``signoff
run signoff/dse.toml`` on the final database and then the own checks below,
each followed by a run on a planted fault that must fail. A check that fails
and is listed in ``tb/pending`` counts as open; any other failure fails
the target.

=======================  ==================================================
Check                    What it judges
=======================  ==================================================
``make xcheck``          No control output is unknown after reset, in a
                         four-state Icarus simulation of the RTL
``make scan-shift``      A pseudo-random stream shifts through each of the
                         8 chains of the final netlist with the length that
                         the database gives
``make clock-report``    Insertion delay, register skew and SRAM clock lead
                         of clk_dsp and hclk at each corner and mode
``make utilization``     The 2:1 outline and the 52 ± 2% utilization at the
                         floorplan, and the final utilization
=======================  ==================================================

For revision B, ``make grid-frozen`` compares every special wire and via of
VDD and VSS on Metal1 to Metal5 with revision A's final database by layer,
box, via name and position, and fails on any difference. TopMetal1, which
only the grid uses, is compared in full by the frozen check of
``signoff/dse_eco.toml``.

The clock report holds the tree to these limits, midway between the early
and late arrivals:

===============================  ================  ================
Figure                           Slow              Fast
===============================  ================  ================
Insertion delay, either clock    at most 3.2 ns    at most 1.8 ns
clk_dsp register skew            at most 0.50 ns   at most 0.40 ns
hclk register skew               at most 0.40 ns   at most 0.30 ns
SRAM clock lead                  0.35 to 0.65 ns   0.12 to 0.42 ns
===============================  ================  ================

The SDC sets no clock-path transition limit, so the clock report prints the
largest clock slew but does not judge it. The block is the only level of the
design, so there is no flat timing across a hierarchy to check. Timing,
power, IR drop, DRC and LVS are judged by the sign-off command alone. Its
DRC runs the kit's main rules; the extra rules are left out, as a release run
leaves them out for a block of over 10,000 cells, because two of their parts
run on one core each and had not ended after three hours on the first routed
layout.
