Run 11: flow at the sign-off corners' RC (commit 610985e)
=========================================================

Run 11 is the first full build after the setup margin of run 10 (+0.009 ns)
was taken apart by cause. It ran ``make synth floorplan place-detail cts
route final eco WORK_HOME=build/run11 NUM_CORES=8`` on the working tree of
commit 610985e (RTL 6909be6) in 132 minutes, and ``signoff run
signoff/dse.toml -D work=run11 -j 4`` on the result.

Causes and fixes
----------------

Run 10's worst path ran from ``u_tracker.frame_cycle[4]``, the lane select of
all 128 operand bits of the correlator, through nine placement and fanout
buffers (five of them ``sg13g2_buf_1``) to ``cur_q[5]``. Four classes of
near-miss were fixed at their cause:

- High-fanout selects. The correlator now takes its operand selects and its
  accumulator controls from registered copies decoded a cycle early, one
  copy for each 16-bit operand and each accumulator, kept apart in synthesis
  (RTL 6909be6). An assertion checks every copy against the slot's select.
- Buffers that do not see their load. ``sg13g2_buf_1`` is kept out of repair
  (``DONT_USE_CELLS``), since fanout repair sized it at the estimated load.
- Timing at the wrong RC. The flow's estimates now use the kit's layer
  values with the capacitance times 1.12 at the slow corner and 0.88 at the
  fast one (``flow/layer_rc.tcl``), the factors that sign-off extracts at.
- The ECO stage runs up to two rounds, extracting again after the first
  reroute, and repairs hold to 0.05 ns instead of 0.03 ns.

Figures
-------

Setup and TNS are clk_dsp at slow_1p08V_125C in functional mode, hold the
worst over both corners. Run 10's flow timed nominal RC, run 11's the
corners' RC, so the flow rows are not alike. The ECO rows are at extracted
corner RC in both runs.

============================================  ================  ================
Stage                                         Run 10            Run 11
============================================  ================  ================
Detailed placement, WNS / TNS                 −0.202 / −0.269   −0.13 / −0.21
Clock tree after repair, WNS / hold           +0.001 / +0.048   −0.156 / +0.049
Global route, WNS / TNS (flow estimate)       −0.309 / −2.37    −0.78 / −14.8
ECO round 1 before repair, WNS / hold         +0.585 / —        +0.170 / +0.012
ECO round 2 before repair, WNS / hold         —                 +0.170 / +0.048
Sign-off setup, functional slow               +0.009            +0.170
Sign-off hold, fast                           +0.035            +0.051
Worst SRAM input slew (limit 0.595 ns)        0.567             0.524
Worst output load against its limit           289.6 of 300 fF   50.4 of 64 fF
Cells at the end (without fill)               100,889           101,476
Utilization at the end                        58.10%            59.02%
============================================  ================  ================

The global-route estimate at max RC reads about 0.9 ns worse than the
extracted layout, and its repair ran 11 minutes on 423 endpoints. The
extracted figure is the one that counts: the ECO stage first saw +0.170 ns.
The worst setup path is now the correlator's pair sum
(``k2_low[0][25]`` to ``pair_im[32]``), which has no select on it. Hold at
the fast corner is a scan input (``scan_in[2]`` to a flip-flop's scan data
pin) at +0.051 ns, just above the flow's repair margin of 0.05 ns.

Sign-off
--------

``SIGNOFF FAIL dse: 28 passed; failed: drc, record``. The record fails
because the figures moved from run 10's (setup +0.170 against +0.009 ns,
cell area 1,621,508 against 1,588,380 µm²), as intended. DRC found one marker
of the kit's main rules::

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1773.12, 1244.29) in dse

The router left a 5 nm jog on net ``_100236_`` where a pin access point at
x = 1773.115 µm meets a Via2 on the track at 1773.12 µm, and the via's
enclosure and the wire form a notch. The layout holds 2,673 such jogs and
only this one is flagged. Run 10 had none. The marker is open.
