Run 22: the clock tree with 219 clock gates
===========================================

Run 22 built the gated RTL (commit 8aa7647 with the sized tree buffers of
run 21) through the clock tree on eight threads. Synthesis gave 157,774
cells with ABC's buffers (181,514 in release 1.0), since the recirculating
multiplexers of the gated registers are gone, and the floorplan reached 51%
utilization in the unchanged outline. ``sg13g2_slgcp_1``: 219.

The tree came out with two faults:

- Nine clock nets drove 16 sinks, over the fanout limit of 8: the tree
  builder gave the root buffer of the subtrees of gates with 64 to 72
  registers (``u_cf_estimator*.block_clk``, ``sample_clk``, the angle's
  vector gate, ``u_decimator*.near_coef_clk``, the quality's normalize gate)
  16 leaf buffers. ``flow/post_cts.tcl`` now splits every buffered clock net
  over 8 sinks, as it splits the leaves that keep room (``FLW-0954``: 0 nets
  over 8 since).
- The registers behind gates arrived from 0.58 ns ahead of the free
  registers' mean to 0.15 ns behind it at the slow corner, each gate's
  registers within 0.05 ns of each other. The tree builder hangs a gate by
  its own estimate of the subtree below it, which missed by up to 0.6 ns.
  Hold repair after the tree then found 1,000 endpoints (306 in release 1.0)
  and added 823 buffers, 414 of them on scan data inputs (``SCD``), where
  the chains, stitched by location before the tree, step from one gate's
  registers to another's.

Trials on run 22's placement (``3_place.odb``, four threads each; slack is
the flow's own after the tree's repair at the slow corner):

====  ==================================================  ==========  ==========  =============
Run   Change                                              Insertion   Setup (ns)  Hold buffers
====  ==================================================  ==========  ==========  =============
w1    split nets over 8 sinks                             3.110 ns    −0.317      823
w2    w1 with ``-balance_levels``                         3.110 ns    −0.317      823
w3    w2 with a trunk buffer every 100 µm                 3.708 ns    −0.315      —
w6    w1, then gates moved on the tree toward the free    3.237 ns    −0.176 *    1,461
      registers' mean (6 rounds, 53 of 199 still off
      by more than 0.1 ns)
w7    w6 with gates of over 32 registers cloned (142)     2.889 ns    −0.511      839
====  ==================================================  ==========  ==========  =============

\* before hold repair; the run was stopped there.

Moving the gates did not converge: a gate's new arrival missed its estimate
by as much as the error it was to remove, and the hold endpoints doubled.
Cloning the large gates shortened the insertion delay by 0.22 ns but did
not cut the hold buffers either, and setup got worse. Both were dropped.
In w1 the setup miss after the tree is one path, from
``u_tracker.u_correlator.rq_square[0][0]`` to ``k3_low[0][23]``, whose
capture register is clocked 0.31 ns before its launch register; every
other path has at least +0.012 ns at nominal RC. Run 23 builds w1's tree
through routing, where the routed repair and the ECO repair see that path.
Not done: stitching the scan chains by clock gate, which would remove most
of the hold buffers on ``SCD``.
