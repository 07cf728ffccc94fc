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

Run 34 (`runs/34-antenna-rounds.rst`) built revision A in a clean clone
from run 33's clock tree database (synthesis to the clock tree stage are
deterministic and read no file changed since) through global and detailed
routing, the ECO and finishing, with the code of commit 526bddb, and ran
`make signoff` on it in two parts side by side (`SKIP_REVB=1` for revision
A, `SKIP_REVA=1` for revision B).

- Revision A, run 34: `SIGNOFF PASS dse: 29 passed` (the second sign-off
  run, after the row of run 33's antenna failure was taken out of
  `tb/pending`; the first failed only on that row): setup +0.483 ns,
  hold +0.050 ns (fast corner) and +0.100 ns (slow), port register skew
  0.281 ns by the sign-off command's check, 65.6 mW. The mutant check
  catches 27 of 30 with the further bench cases (the locked bench alone:
  25 of 30, limit 26 at a release).
- Antennas. Every SRAM input and every input that an SRAM drives has an
  antenna diode of its own from global routing on (`flow/macro_diodes.tcl`),
  and every antenna repair on a routed database runs in rounds until
  check_antennas finds no net (`flow/antenna_repair.tcl`). On run 34's
  revision A the strict antenna check (`make antenna`), which reads the
  SRAMs' metal and gates and counts a diode only from the metal that joins
  it, finds no marker, and its planted fault (the GDS without its 2,003
  diodes) fails with 133 gates over a ratio of 220.
- Revision B, run 34: `SIGNOFF PASS dse_eco: 30 passed` at the first run:
  setup +0.343 ns, hold +0.050 ns (fast corner), 114 cells added or moved
  (limit 150), 65.6 mW. Its patch's antenna repair found 2 nets and one
  round cleared them; the ECO's rounds broke no antenna rule. Its own
  checks pass except the clock report (register skew 0.902 ns, insertion
  3.220 ns, lead of `u_seed_store1.u_seed` 0.651 ns), which `tb/pending`
  lists. The strict antenna check finds no marker on its GDS.
- The own clock report (`make clock-report`, listed in `tb/pending`) at
  the slow corner, on run 34's revision A: register skew 0.891 ns (own
  limit 0.50 ns; release 1.1: 1.016 ns) and longest insertion 3.208 ns
  (3.20 ns) fail; the port register skew (0.434 ns), all ten SRAM clock
  leads (0.387 to 0.647 ns, within 0.35 to 0.65 ns) and every check at the
  fast corner (register skew 0.373 ns against 0.40 ns) pass. The report's
  planted fault is caught but fails on the skew and insertion too. Cause
  of the skew and insertion: the tree builder hangs each clock gate by its
  own estimate of the subtree below, and the clock tree stage lifts only
  the gates that end up over 0.30 ns late, one tree level in each of two
  rounds. The SRAM leads are set at placement parasitics, and routing
  moves them by about −0.12 to +0.14 ns (run 31), which put two of them
  outside the window in run 33.
- `signoff run --release` was not run on this build.

The other own checks of run 34's revision A passed: the four-state reset
check, the 32-tap register check, the scan shift through every chain, the
utilization checks, the integration tables, the power tables and the
views, each with its planted fault where it has one.

Release 1.1 is commit 0a488c8 (`runs/27-release-1.1.rst`, 65.3 mW), and
release 1.0 is commit 0994a7f (141.0 mW; `runs/20-signoff-0994a7f.rst`).

The RTL of revision A has changed five times since its freeze at commit
a93e9fb (commits 6909be6, 8aa7647, 3a64d96 to 2edd39d, 039421c and
9334d60; the run records give the reason for each). The specification
(Clock gating) lists the clock gates. Revision B's RTL and bench changes
are patches in `eco/` that `make revb-sources` applies to a copy in
`build/revb/src`.

The clock-lift stage (`make clock-lift`, `flow/clock_lift.tcl`) and the
clock-slew stage (`make clock-slew`, `flow/clock_slew.tcl`) are not part of
the build. The clock lift ran in the build of commit 9a0b948 (run 29), on
the gate that `flow/config.mk` names, and the clock slew in that of
commits 9334d60 and 7785897 (run 30).

## Targets and results

Every figure is from run 34's sign-off of that revision
(`runs/34-antenna-rounds.rst`, commit 526bddb's code), or from its own
checks, unless it names another run.

| Target | Revision A | Revision B |
|---|---|---|
| clk_dsp 7.52 ns at slow_1p08V_125C, 5% OCV, 0.23 ns uncertainty | setup +0.483 ns (functional), +2.560 ns (shift), extracted at max RC | setup +0.343 ns (functional), +2.165 ns (shift) |
| hclk 14.99 ns, 0.45 ns uncertainty | run 31: setup +3.459 ns at the slow corner (worst hclk endpoint of the setup report) | run 31: setup +3.460 ns at the slow corner |
| Hold with 50 ps uncertainty, slow and fast | +0.100 ns (slow), +0.050 ns (fast) | +0.102 ns (slow), +0.050 ns (fast) |
| Port budgets (RF 3.4 ns, reference 4.1 ns, east outputs 3.8 ns, AHB-Lite 6.0 ns) | every port constrained, port register skew 0.281 ns (clk_dsp) and 0.085 ns (hclk) at slow | every port constrained, 0.282 ns and 0.085 ns |
| One result per lane every 96 cycles | 96 cycles (`FIGURE cycles_per_result`, bench `test=workload`) | 96 cycles |
| Result latency fixed, at most 1,000 cycles | 640 cycles in every run, spread 0 | 640 cycles in every run, spread 0 |
| Power at most 85 mW, typical corner, workload run | 65.6 mW, of which 16.1 mW clock (release 1.1: 65.3 mW, release 1.0: 141.0 mW) | 65.6 mW (release 1.1: 65.4 mW, release 1.0: 141.1 mW) |
| Revision B: realign on low quality, clamp at 16, flag on resL_spare | — | bench runs realign, subsample, clamp, alias, adjacent and boundary pass on the patched RTL and on the final netlist (gatesim), and the further runs apply, broken_lead, far_behind, short_reference, seed_gap, short_lines and seed_wrap on the patched RTL |
| Functional ECO: at most 150 cells added or moved; macros, pins, clock tree and grid frozen | — | 114 added and none moved; frozen passes (ports, pins, outline, clock tree, TopMetal1) and the grid comparison with revision A passes |
| Size | 77,584 logic cells (buffers and ties aside), 93,405 placed at the end; the plan's 31,000 is replaced by the measured size of each unit (specification, Size) | 77,608 logic cells in the resynthesized RTL, 93,505 placed |
| 2:1 outline from 52% utilization, die at most 3,650,000 µm² | 2,689.44 x 1,344.72 µm (3,616,544 µm²), sized at 52.0% from the RTL at freeze; 56.0% at the end | the same outline, 56.1% at the end |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5 (3,946,229 µm), supplies up to TopMetal1 | signals on Metal2 to Metal5 (3,966,515 µm), nothing on TopMetal2 |
| Static IR drop within 3% per rail | 0.088% (VDD), 0.082% (VSS), fed at the chip's TopMetal2 crossings | 0.088% (VDD), 0.082% (VSS) |
| DRC and LVS clean | 0 markers of the kit's main rules at the first run; LVS clean | 0 markers; LVS clean |
| Antenna ratios of the technology LEF, on the GDS with the SRAMs' metal and gates (strict antenna check, `make antenna`) | met: no marker in the strict check, and the sign-off command's antenna check passes | met: no marker in the strict check, and the sign-off command's antenna check passes |
| Clock tree (plan, Clock tree and power): SRAM clock lead 0.35 to 0.65 ns, port register skew 0.50 ns, register skew 0.50 ns, insertion 3.20 ns, by the own clock report at the slow corner | not met: register skew 0.891 ns, insertion 3.208 ns; met: all ten SRAM leads (0.387 to 0.647 ns), port register skew 0.434 ns | not met: lead of `u_seed_store1.u_seed` 0.651 ns (the other nine 0.387 to 0.611 ns), register skew 0.902 ns, insertion 3.220 ns; met: port register skew 0.434 ns |
| Slew, load and fanout | worst SRAM input slew 0.568 of 0.595 ns, worst load 49.4 of 64 fF, worst fanout 8 of 8; clock-pin slew 108 ps at typical (limit 150) | the same worst pins; clock-pin slew 108 ps |
| Coverage 90% of lines and branches | 99.9% of lines, 97.2% of branches | 99.9% of lines, 97.2% of branches |
| Mutants 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 with the further cases in `tests/extra`; 25 of 30 by the locked bench alone, which a release counts | 27 of 30 and 18 of 20; 27 of 30 by the design's own bench alone |

The size by unit, with the multipliers counted, is in the specification
(Size), generated by `scripts/unit_size.sh` from the RTL at freeze. In short,
the design holds the equivalent of 19.6 signed 16x16 multipliers, and one
takes 1,937 cells in this library, so the multipliers alone exceed the plan's
31,000 cells at the shortest accepted filter of 16 taps.

## Open items and known weaknesses

- The sign-off command reads an SRAM only through its LEF, so the strict
  antenna check stands in for it on the SRAM nets.
- On run 34's revision A, 123 of the 1,826 SRAM and SRAM-driven pins have
  their own diode 20 to 33.2 µm away after the ECO (102, up to 28.8 µm,
  after global routing; `FLW-0908`), where the rows below the SRAM's pin
  edge are full. The strict check found none of their nets; the distance
  is reported, not held.
- Revision A's mutant check catches 27 of 30 (limit 26) and 18 of 20 with
  the further cases in `tests/extra`, which its sign-off configuration runs
  as a further bench (`[[extra_bench]]`). The locked bench cannot take new
  cases; by the locked bench alone, which is what a release counts, it
  catches 25 of 30, so `signoff run --release` on revision A fails on
  mutants. The survivors of revision A's draw (by the locked bench):
  - 9, the mixer's sample gate also opening on a line's first sample: when
    a line starts 1 or 2 cycles after a whole line, the mixer is still
    working on that line's last sample, and the line's last write-back word
    changes. No locked case starts a lane 0 line that soon after a whole
    line; the further case `adjacent` does, and catches it.
  - 19, bit 3 of the alias threshold held at 1 in the lower alias limit:
    only a pass whose angle lies up to 7 below minus the threshold is judged
    otherwise. One pass of about 20,000 in the locked cases falls there, and
    its whole-sample shift is 0. The further case `boundary` puts the
    threshold at its first pass's angle and catches it.
  - 17, the clock of one current-queue word's gate inverted: the word loads
    half a cycle early, and only a pop in its push cycle could see that.
    Pushes come at least 10 cycles apart and every word is popped within 9
    cycles, so the queue is empty at each push and no output changes.
  - 23, the request synchronizer's second stage without reset, as below.
  - 27, a propagate term of the tracker angle's middle carry stuck at 1:
    the term matters only for y of 2^17 or more, which the vectoring never
    reaches (an ABC PDR proof of the unit settled it in 169 s; the sign-off
    command's proof stops at its 20 s CPU limit).
- The clock tree stage's own steps (`flow/post_cts.tcl`) judge the tree
  at placement parasitics: the gate lift, the SRAM leads and the port
  register delays are set there, and in run 31 routing moved the SRAM
  leads by −0.12 to +0.14 ns, which took `u_seed_store1.u_seed` out of its
  window. Nothing after the clock tree stage checks or restores them; the
  clock report on the final database does. A step that trims the leads
  at extracted parasitics before `make eco`, whose repair would then time
  them, is not written.
- The scan chain's end registers are chosen by location, not by their
  clock arrival; the clock tree stage delays the port registers that
  arrive over 0.40 ns before the latest of them, but it cannot make a late
  one earlier.
- The clock-slew and clock-lift stages (`make clock-slew`, `make
  clock-lift`) stay in the tree outside the build. Neither repairs timing
  after it changes the routed tree.
- `duplicates` shows that the clock tree stage's two buffer insertions
  (before an SRAM's own clock buffer and before a port register's clock
  pin) repeat seven lines, and that the reroute tail of
  `flow/clock_slew.tcl` repeats the one in `flow/eco_repair.tcl`,
  `flow/clock_lift.tcl` and `flow/drc_fix.tcl`; neither was factored out.
- Three branches of the buffer controller's copy of the held line bases
  are reached by no bench case (sign-off coverage of run 31): a held
  line's or next line's reference that starts in the cycle of the
  window's close, and a held line's reference that starts only after the
  close. They take the base as the line starts, as the line table does.
- The scan chains are stitched by location before the clock tree, so they
  step between the registers of different clock gates. Hold repair puts a
  few hundred buffers on those scan data inputs (run 22). Stitching by gate
  would remove most of them; it is not done.
- The kit's extra DRC rules and its density rules are not run, and the
  block has no metal fill (`doc/integration.rst`, Fill and density).
- The flow's global-route estimate at max RC reads about 0.9 ns worse than
  the extracted layout (run 11), and its repair spends minutes on paths
  that the extraction then meets.
- Equivalence and the rtl check compare the functional mode only, and a few
  of the rtl check's compare points rest on random simulation.
- The scan checks cover shifting only. No capture patterns or fault
  coverage are produced.
- Scan stitching picks each chain's last flip-flop by location, so it can
  sit far from its `scan_out` buffer; one such path cost about 1.2 ns in a
  trial (met in shift mode at 25 MHz).
- The clock report holds the port registers to the same skew limit as all
  registers, of which they are a subset, so its port check can hardly fail
  on its own. The sign-off run's port skew check is the one that binds.
- Revision B's new registers still sit far from some of their logic. The
  ECO reports each one's distance to the cell that drives its data
  (`FLW-0938`): in run 31 the history bits are 4 to 50 µm from the bit
  before them and the fitters' held bits 130 and 112 µm from their drivers,
  but the first history bit of each fitter lies 1,575 and 1,086 µm, the
  fitters' result bits 655 and 466 µm and the lanes' flags 544 and 485 µm
  from the strong buffers next to their drivers. The ECO picks a register's
  leaf at the centre of the nets that feed its data before it places the
  new gates (`runs/27-release-1.1.rst` shows where this put the lanes'
  flags). Choosing the leaf after the gates are placed is not done; setup
  is met on those paths.
- Revision B's patch gates come at the smallest drive. The ECO places them
  by wire length and ends with the repair at extracted parasitics, which
  swaps no pins, holds revision A's unchanged cells and since run 28
  resizes only (run 31: +0.313 ns before the repair and at sign-off; it
  changed 5 and 3 cells, for slew and the hold margin). The resizer's buffer removal crashed and its rebuffering
  stopped (RSZ-0074) on a net whose incremental global route reached only
  one of its two pins; why the incremental route was partial was not
  traced. The repair's `repair_design`
  adds one buffer in each round for a net of 9 loads that its own fanout
  report counts and the sign-off's fanout check does not; this was not
  traced further.
- The ECO's own proof covers the patched logic's cones; the sign-off
  equivalence check is the one that binds. Running the whole ECO twice on
  one database gave identical databases (run 23 on release 1.0's build, run
  25 on release 1.1's, where the `make signoff` of runs 26 and 27 then
  gave the same database again); `make signoff` itself repeats only the netlist
  difference, under two hash seeds.
- Mutants that survive both revisions' benches and change no port in any
  cycle:
  - the request synchronizer's second stage without reset: a clk_dsp reset
    also resets the hclk side of the handshake, so the request is low from
    the reset on; a stale 1 in the second stage after the reset starts a
    check that fails as the request synchronizer falls, and the apply
    starts again when the request rises;
  - the buffer's caught-up flag stuck at 1: the flag is read only after a
    window's 33-cycle reference check, by which time its last current sample
    is always written (at most 21 cycles after the window closed in every
    bench run);
  - the head-ready seed-busy term stuck at 1: a seed read takes at most 4
    cycles from the head's request, and a head is taken at least 57 cycles
    after it.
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
planted fault, the register check at 32 taps and its planted fault, the
strict antenna check on five small cases (`make antenna-unit`), the flow
through global placement, `signoff run --early` on
the placed database, and the floorplan check and its planted fault. It ends
with a line of passed and failed steps.

`make signoff` rebuilds revision A from synthesis to GDS (`make synth
floorplan place-detail cts route final eco`; `SKIP_BUILD=1` judges the
databases already there), runs the kit's deck alone and reroutes the nets
under any marker, runs `signoff run signoff/dse.toml` on it, tables its
power (`make power-table`), and then the own checks, each with its planted fault: `make xcheck`, `make
taps32`, `make scan-shift`, `make clock-report`, `make utilization` and `make
check-integration`, and writes the views (`make views`). The strict
antenna check of the GDS and its planted fault (`make antenna` and `make
antenna-fault`) run in the background from revision A's sign-off on, and
that of revision B from its sign-off on. It then applies
revision B's ECO (`make eco-b`, which ends with the repair at extracted
parasitics), checks that the ECO's netlist difference repeats (`make
eco-b-repeat`), signs it off with `signoff/dse_eco.toml`, and runs the
four-state reset check, the 32-tap register check, the scan shift, the
clock report, the utilization report, the integration tables and the grid comparison with
revision A (`make grid-frozen`, with its planted fault) on revision B and
writes its views. Where a sign-off fails on the deck's markers alone, it reroutes the
nets under them (`make drc-fix`) and signs off again. `RECORD=1` writes
`runs/signoff.csv`; `RELEASE=1` signs off as a release, which compares with
the committed record and so cannot write it. A failure that `tb/pending`
lists counts as open. `SKIP_REVB=1` leaves revision B out, and
`SKIP_REVA=1` runs revision B's part alone from the revision A database
already built, so that the two parts can run side by side. In run 31, at 8 threads, revision A's build took
127 minutes and the sign-offs, checks, views and ECO 140 more.

Other targets: `make bench` (all bench runs), `make taps32` (the register
check at 32 taps and its planted fault), `make model-test`, `make views`
(the hand-off views), `make view-figures` (the insertion and clock-to-output
table of a views folder), `make revb-sources` (revision B's patched sources
and vectors), `make eco-b-apply` (the ECO from an already synthesized
revision B), `make picture`, `make antenna` (the strict antenna check of a
GDS), `make antenna-fault` and `make antenna-unit`, and the flow stages `make synth`, `make
floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco`,
`make drc-fix` and `make eco-b`.
