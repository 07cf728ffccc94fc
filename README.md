# Displacement and strain estimator

`dse` is the phase-based displacement and strain estimator of a handheld
ultrasound imaging ASIC. It takes two lanes of beamformed RF, mixes each to
complex baseband, tracks the phase shift between the current and the previous
frame in overlapping 16-sample windows, and returns a displacement, a strain
and a quality value for every window, exactly 640 cycles after the window's
last RF sample. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs, for
133 MHz on clk_dsp, with an AHB-Lite configuration port on a 66.7 MHz clock
(hclk). It comes in two revisions: revision A, and revision B, a functional
ECO on revision A's routed layout in which the tracker also realigns on low
quality, clamps the whole-sample offset at 16 and flags a realignment on low
quality alone on the result's spare bit.

![Routed layout of revision A](runs/routed.png)

The design is described in `doc/specification.rst` (function, schedule,
memories, revision B), `doc/interface.rst` (ports and registers),
`doc/floorplan.rst` (outline, SRAMs, pins, grid, scan, clock tree, routing
and sign-off), `doc/integration.rst` (what the chip must provide, for both
revisions) and `doc/design_review.rst` (the review findings and what covers
each). `runs/README.rst` lists the flow runs.

## Status

Release 1.0 is commit 0994a7f. Both revisions are signed off from one
`make signoff` on a clean checkout of it (run 20), and `signoff run
--release` passes on both configurations on that build: `SIGNOFF PASS dse:
30 passed` and `SIGNOFF PASS dse_eco: 31 passed`, each with the record check
against `runs/signoff.csv`. The records of the release landed in the commits
after it; nothing is pending.

Run 20 (`runs/20-signoff-0994a7f.rst`) was `SKIP_BUILD=1 RECORD=1
SIGNOFF_JOBS=8 make signoff` on a clean checkout of commit 0994a7f, on the
revision A build that `make signoff` had made from an empty folder on a
clean checkout of commit 27aefba (`rtl/`, `constraints/` and `flow/` are the
same in both commits). Revision A gave `SIGNOFF PASS dse: 29 passed` after
`make drc-fix` had rerouted the two nets under the deck's one Metal2 notch,
with the same figures as run 12. Revision B, the functional ECO on that
database, gave `SIGNOFF PASS dse_eco: 30 passed` at its first run: the ECO'd
netlist is proved equal to revision B's resynthesized netlist (10,949
registers, 190 outputs, 1,540 SRAM inputs) and that netlist to revision B's
RTL, and the ECO added 124 cells and moved none (goal: at most 150). The
own checks passed on both revisions: the four-state reset check, the scan
shift through every chain, the clock report, the utilization report and
the integration tables, each with its planted fault on revision A, and
`make views` wrote the views of both.

The RTL of revision A was frozen at commit a93e9fb and changed once since, in
commit 6909be6: run 10's sign-off report showed its worst path on the lane
select of all 128 correlator operands, so the correlator now decodes its
selects a cycle early into registered copies. Revision B's RTL and bench
changes are patches in `eco/` that `make revb-sources` applies to a copy in
`build/revb/src`; revision A's sources stay as they are.

## Targets and results

Every figure is from run 20's sign-off of that revision unless it names
another run.

| Target | Revision A | Revision B |
|---|---|---|
| clk_dsp 7.52 ns at slow_1p08V_125C, 5% OCV, 0.23 ns uncertainty | setup +0.170 ns (functional), +1.463 ns (shift), extracted at max RC | setup +0.082 ns (functional, into a new fitter register), +1.463 ns (shift) |
| hclk 14.99 ns, 0.45 ns uncertainty | setup +2.408 ns at the slow corner (run 12) | no separate figure; the worst setup slack over all paths is +0.082 ns |
| Hold with 50 ps uncertainty, slow and fast | +0.154 ns (slow), +0.052 ns (fast) | +0.154 ns (slow), +0.052 ns (fast) |
| Port budgets (RF 3.4 ns, reference 4.1 ns, east outputs 3.8 ns, AHB-Lite 6.0 ns) | every port constrained, port register skew 0.134 ns (clk_dsp) and 0.136 ns (hclk) at slow | every port constrained, 0.137 ns and 0.136 ns |
| One result per lane every 96 cycles | 96 cycles (`FIGURE cycles_per_result`, bench `test=workload`) | 96 cycles |
| Result latency fixed, at most 1,000 cycles | 640 cycles in every run, spread 0 | 640 cycles in every run, spread 0 |
| Revision B: realign on low quality, clamp at 16, flag on resL_spare | — | bench runs realign, subsample, clamp and alias pass on the patched RTL and on the final netlist (gatesim) |
| Functional ECO: at most 150 cells added or moved; macros, pins, clock tree and grid frozen | — | 124 added, 0 moved, 30 freed cells reused in place, 19 removed; frozen passes with the 26 new registers as the only added clock sinks |
| Size | 86,099 logic cells after synthesis, 101,466 placed at the end; the plan's 31,000 is replaced by the measured size of each unit (specification, Size) | 86,131 logic cells in the resynthesized RTL, 101,583 placed |
| 2:1 outline from 52% utilization, die at most 3,650,000 µm² | 2,689.44 x 1,344.72 µm (3,616,544 µm²), 59.0% at the end | the same outline, 59.1% |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, supplies up to TopMetal1 | signals on Metal2 to Metal5 (4,065,767 µm), nothing on TopMetal2 |
| Static IR drop within 3% per rail | 0.141% (VDD), 0.111% (VSS), fed at the chip's TopMetal2 crossings | 0.141% (VDD), 0.116% (VSS) |
| DRC and LVS clean | 0 markers of the kit's main rules after `drc-fix` (1 before); LVS clean | 0 markers; LVS clean |
| Slew, load and fanout | worst SRAM input slew 0.524 of 0.595 ns, worst load 50.4 of 64 fF, worst fanout 6 of 8 | the same worst pins |
| Coverage 90% of lines and branches | 100% of lines, 99.5% of branches | 100% of lines, 99.5% of branches |
| Mutants 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | 27 of 30 and 17 of 20 |
| Power (no target) | 141.0 mW at the typical corner on the workload run | 141.1 mW |

The size by unit, with the multipliers counted, is in the specification
(Size), generated by `scripts/unit_size.sh` from the RTL at freeze. In short,
the design holds the equivalent of 19.6 signed 16x16 multipliers, and one
takes 1,937 cells in this library, so the multipliers alone exceed the plan's
31,000 cells at the shortest accepted filter of 16 taps.

## Open items and known weaknesses

- Revision B's mutant draw (drawn over its patched RTL) leaves three of 30
  survivors against revision A's one: the request synchronizer's second
  stage (as in revision A), lane 1's report release bit 0 inverted (revision
  A's bench kills lane 0's), and a propagate term of the tracker angle's
  carry tree stuck at 1. The last two are not yet analysed or killed.
- The kit's extra DRC rules and its density rules are not run, and the
  block has no metal fill (`doc/integration.rst`, Fill and density).
- The router can leave a 5 nm jog that the kit's deck reads as a Metal2
  notch. `make signoff` then reroutes the nets under the marker (`make
  drc-fix`) and signs off again; the first verdict stays in its log.
- The flow's global-route estimate at max RC reads about 0.9 ns worse than
  the extracted layout (run 11), and its repair spends 11 minutes on paths
  that the extraction then meets.
- Equivalence and the rtl check compare the functional mode only, and four
  of the rtl check's compare points rest on random simulation.
- The scan checks cover shifting only. No capture patterns or fault
  coverage are produced.
- Scan stitching picks each chain's last flip-flop by location, so it can
  sit far from its `scan_out` buffer; one such path cost about 1.2 ns in a
  trial (met in shift mode at 25 MHz).
- The clock report holds the port registers to the same skew limit as all
  registers, of which they are a subset, so its port check can hardly fail
  on its own. The sign-off run's port skew check is the one that binds.
- Revision B's new registers sit on the clock leaves that had room, up to
  about 1 mm from the logic that drives them; a strong buffer drives each
  such data wire. The ECO's own proof covers the patched logic's cones; the
  sign-off equivalence check is the one that binds.
- Four mutants survive, none of which changes a port in any cycle:
  - the request synchronizer's second stage without reset: the synchronized
    reset stays low for at least two clk_dsp edges, and the stage takes the
    first stage's 0 at the first while the handshake is held in reset;
  - the buffer's caught-up flag stuck at 1: the flag is read only after a
    window's 33-cycle reference check, by which time its last current sample
    is always written (at most 21 cycles after the window closed in every
    bench run);
  - the head-ready seed-busy term stuck at 1: a seed read takes at most 4
    cycles from the head's request, and a head is taken at least 57 cycles
    after it;
  - the seed store's read-request condition inverted for its held epoch:
    the head window cannot change between its request and its pop, the only
    cycle that uses the seed's validity.
- Yosys maps some adders as ripple chains, so the tracker's arithmetic is
  written with explicit carry-save rows and prefix carries.

## Tools

The flow needs the installed IHP SG13G2 PDK, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy and the `signoff` command, which is the
project's sign-off.

## Test command

    make ci

`make ci` runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check and its
planted fault, the flow through global placement, `signoff run --early` on
the placed database, and the floorplan check and its planted fault. It ends
with a line of passed and failed steps.

`make signoff` rebuilds revision A from synthesis to GDS (`make synth
floorplan place-detail cts route final eco`; `SKIP_BUILD=1` judges the
databases already there), runs `signoff run signoff/dse.toml` on it, and
then the own checks, each with its planted fault: `make xcheck`, `make
scan-shift`, `make clock-report`, `make utilization` and `make
check-integration`, and writes the views (`make views`). It then applies
revision B's ECO (`make eco-b`), signs it off with `signoff/dse_eco.toml`,
and runs the four-state reset check, the scan shift, the clock report, the
utilization report and the integration tables on revision B and writes its
views. Where a sign-off fails on the deck's markers alone, it reroutes the
nets under them (`make drc-fix`) and signs off again. `RECORD=1` writes
`runs/signoff.csv`; `RELEASE=1` signs off as a release, which compares with
the committed record and so cannot write it. A failure that `signoff/pending`
lists counts as open. Revision A's build takes about two hours at 8 threads,
and the sign-offs, checks, views and ECO about two more.

Other targets: `make bench` (all bench runs), `make model-test`, `make views`
(the hand-off views), `make view-figures` (the insertion and clock-to-output
table of a views folder), `make revb-sources` (revision B's patched sources
and vectors), `make eco-b-apply` (the ECO from an already synthesized
revision B), `make picture`, and the flow stages `make synth`, `make
floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco`,
`make drc-fix` and `make eco-b`.
