diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-27 05:03:29.000000000 +0000
+++ b/model/gen_cases.py	2026-12-27 05:03:52.658071646 +0000
@@ -11,7 +11,7 @@
 import numpy as np
 
 import dse_model as model
-from dse_model import Config, LaneModel
+from dse_model import Config, LaneModel, clamp
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -278,7 +278,8 @@
 
     # Model runs
 
-    def simulate(self, lane_number, revision="A", **faults):
+    def simulate(self, lane_number, revision=None, **faults):
+        revision = revision or self.revision
         states = {LaneModel(revision, **faults).state(): LaneModel(revision, **faults)}
         resets = sorted(self.dsp_resets)
         for number, line in enumerate(self.lanes[lane_number]):
@@ -349,8 +350,9 @@
             shutil.rmtree(folder)
         folder.mkdir(parents=True)
 
+        flags = int(self.workload) | int(self.first_cycle) << 1 | int(self.revision == "B") << 2
         summary = [len(self.lanes[0]), len(self.lanes[1]), len(self.events), len(self.configs),
-                   self.end_cycle(), int(self.workload) | int(self.first_cycle) << 1]
+                   self.end_cycle(), flags]
         write_records(folder / "summary.hex", summary, len(summary))
 
         words = []
@@ -976,6 +978,211 @@
 }
 
 
+# Revision B cases
+
+def window_passes(case, lane):
+    # Pair each window's revision B passes with its result
+    windows = []
+    track = LaneModel.track_pass
+
+    def recorded(self, *arguments):
+        step, clipped = track(self, *arguments)
+        if arguments[-1] == 1:
+            windows.append([])
+        windows[-1].append(step)
+        return step, clipped
+
+    LaneModel.track_pass = recorded
+    try:
+        outputs = case.simulate(lane, "B")
+    finally:
+        LaneModel.track_pass = track
+    results = [r for line in outputs for output in line if output is not None for r in output.results
+               if not r.underrun]
+    if len(results) != len(windows):
+        raise ValueError(f"{case.name}: lane {lane} has {len(windows)} tracked windows for {len(results)} results")
+    return list(zip(windows, results))
+
+
+def realignments(steps):
+    # Name what the passes of one window did
+    kinds = set()
+    for number, step in enumerate(steps, 1):
+        if step.realign and step.near:
+            kinds.add("alias_low" if step.low else "alias")
+        elif step.realign:
+            kinds.add("quality" if step.norm else "silent")
+        elif number < 3 and step.shift != 0 and (step.low or step.near):
+            kinds.add("held")
+        elif number == 1 and step.low:
+            kinds.add("still")
+    return kinds
+
+
+def census(case):
+    # Count the windows of each kind, and check each flag against its passes
+    counts = []
+    for lane in (0, 1):
+        count = {"windows": 0}
+        for steps, result in window_passes(case, lane):
+            kinds = realignments(steps)
+            if result.spare != int(bool(kinds & {"quality", "silent"})):
+                raise ValueError(f"{case.name}: lane {lane} window {result.window} has resL_spare {result.spare}"
+                                 f" after passes {sorted(kinds)}")
+            count["windows"] += 1
+            for kind in kinds:
+                count[kind] = count.get(kind, 0) + 1
+        print(f"{case.name}: lane {lane} windows {count}", flush=True)
+        counts.append(count)
+    return counts
+
+
+def changed_results(case, lane):
+    # Count the results that revision A's tracker gives otherwise
+    before = case.simulate(lane, "A")
+    after = case.simulate(lane, "B")
+    count = 0
+    for old, new in zip(before, after):
+        for a, b in zip(old, new):
+            if a is not None and b is not None:
+                count += sum((x.displacement, x.quality, x.spare) != (y.displacement, y.quality, y.spare)
+                             for x, y in zip(a.results, b.results))
+    return count
+
+
+def realign():
+    case = Case("realign", 31)
+    config = low_frequency(16, quality_threshold=0xF0, alias_threshold=0x3000)
+    index = case.config(config)
+    ready = case.setup(60, index)
+    period = 3 * config.rf_samples
+
+    # Shift by less than the alias limit. Window 9 of the second line is silent. Window 8 shares its silent
+    # half and ends of low quality, so window 9 takes the stored seed of offset 1, and its pass has Qd = 0.
+    silence = (32 * 9 - 16, 32 * 9 + 64)
+    plans = [[(0.8, None), (0.8, silence), (1.4, None), (3.0, None)],
+             [(-0.8, None), (-0.8, silence), (-1.3, None), (-3.0, None)]]
+    for lane in (0, 1):
+        start = ready + 120 + 13 * lane
+        earliest = ready
+        for number, (shift, gap) in enumerate(plans[lane]):
+            if number == 3:
+                profile = ramp(0.0, shift, config.samples)
+            else:
+                profile = lambda z, s=shift: s + 0 * z
+            current, reference = echo(case, config, profile, carrier=1.25e6, sigma=16.0, gap=gap)
+            case.line(lane, start, current, reference, [index], ref_param=earliest)
+            earliest = start
+            start += period
+
+    for lane, count in enumerate(census(case)):
+        if count.get("quality", 0) < 4 or count.get("silent", 0) < 1:
+            raise ValueError(f"realign: lane {lane} has too few realignments on low quality alone")
+        if changed_results(case, lane) < 4:
+            raise ValueError(f"realign: lane {lane} gives nearly the results of revision A")
+    return case
+
+
+def subsample():
+    case = Case("subsample", 32)
+    config = low_frequency(16, quality_threshold=0xFF, alias_threshold=0x3000)
+    index = case.config(config)
+    ready = case.setup(60, index)
+    period = 3 * config.rf_samples
+
+    # Keep every shift below half a sample, so that no pass of low quality has a whole-sample shift
+    profiles = [lambda z: 0.3 + 0 * z, lambda z: 0.25 + 0.15 * np.sin(z / 9.0),
+                lambda z: -0.35 + 0.1 * np.cos(z / 20.0)]
+    for lane in (0, 1):
+        start = ready + 120 + 13 * lane
+        earliest = ready
+        sign = 1 if lane == 0 else -1
+        for profile in profiles:
+            current, reference = echo(case, config, lambda z, p=profile, s=sign: s * p(z), carrier=1.25e6,
+                                      sigma=16.0)
+            case.line(lane, start, current, reference, [index], ref_param=earliest)
+            earliest = start
+            start += period
+
+    for lane, count in enumerate(census(case)):
+        if count.get("still", 0) != count["windows"]:
+            raise ValueError(f"subsample: lane {lane} has windows that are not of low quality at n = 0")
+    return case
+
+
+def clamp_offsets():
+    case = Case("clamp", 33)
+    config = standard(96, quality_threshold=0x20)
+    index = case.config(config)
+    ready = case.setup(60, index)
+
+    # Track a slow ramp to 16.8 samples, within half a carrier period beyond the clamp
+    for lane in (0, 1):
+        sign = 1 if lane == 0 else -1
+        current, reference = echo(case, config, lambda z, s=sign: s * np.minimum(0.025 * z, 16.8), extra=160)
+        case.line(lane, ready + 120 + 13 * lane, current, reference, [index], ref_param=ready)
+
+    counts = census(case)
+    for lane in (0, 1):
+        before = case.simulate(lane, "A")[0][0].results
+        after = case.simulate(lane, "B")[0][0].results
+        held = [b.window for a, b in zip(before, after)
+                if abs(b.final_offset) == 16 and abs(a.final_offset) > 16 and abs(b.displacement) > 4224]
+        if len(held) < 4 or counts[lane].get("held", 0) < 4:
+            raise ValueError(f"clamp: lane {lane} holds too few windows at the clamp")
+        print(f"clamp: lane {lane} holds windows {held} at offset {16 if lane == 0 else -16}", flush=True)
+    return case
+
+
+def alias():
+    case = Case("alias", 34)
+    strict = standard(8, quality_threshold=0xF0)
+    normal = standard(8)
+    shifts = [0.7, -1.0, 0.9, -0.6, 1.05, -0.8]
+    time = 60
+
+    # Shift each line beyond the alias limit by a quarter to half a carrier period, first with a strict
+    # quality threshold and then with the usual one
+    for config in (strict, normal):
+        index = case.config(config)
+        ready = case.setup(time, index)
+        period = 3 * config.rf_samples
+        last = ready
+        for lane in (0, 1):
+            start = ready + 120 + 13 * lane
+            earliest = ready
+            for number in range(len(shifts)):
+                shift = shifts[(number + lane) % len(shifts)]
+                current, reference = echo(case, config, lambda z, s=shift: s + 0 * z)
+                line = case.line(lane, start, current, reference, [index], ref_param=earliest)
+                earliest = start
+                start += period
+                last = max(last, line.last_cycle())
+        time = last + D + 100
+
+    for lane, count in enumerate(census(case)):
+        if count.get("alias_low", 0) < 4 or count.get("alias", 0) < 4 or "quality" in count or "silent" in count:
+            raise ValueError(f"alias: lane {lane} does not realign near the alias limit alone, with and without"
+                             " low quality")
+    return case
+
+
+REVISION_B = {
+    "realign": realign,
+    "subsample": subsample,
+    "clamp": clamp_offsets,
+    "alias": alias,
+    "adjacent": adjacent,
+    "boundary": boundary,
+    "broken_lead": broken_lead,
+    "far_behind": far_behind,
+    "short_reference": short_reference,
+    "seed_gap": seed_gap,
+    "short_lines": short_lines,
+    "seed_wrap": seed_wrap,
+}
+
+
 # Cases
 
 def workload():
@@ -1252,6 +1459,10 @@
         current, reference = echo(case, config, profile, extra=160)
         case.line(lane, ready + 120 + 29 * lane, current, reference, [index], ref_param=ready)
 
+    # Revision B clamps every offset to 16, so no pass reads down to the ring's limit
+    if case.revision == "B":
+        return
+
     # Some window must realign onto offset 32 while the ring already holds the word 512 above its reach
     for lane in (0, 1):
         results = case.simulate(lane)[-1][0].results
@@ -1512,8 +1723,8 @@
     changed = case.simulate(0)
     line.alternatives = saved
     case.simulate(0)
-    a = [(r.displacement, r.quality) for r in outputs[1][0].results]
-    b = [(r.displacement, r.quality) for r in changed[1][0].results]
+    a = [(r.displacement, r.quality, r.spare) for r in outputs[1][0].results]
+    b = [(r.displacement, r.quality, r.spare) for r in changed[1][0].results]
     return a != b
 
 
@@ -1739,15 +1950,21 @@
     parser = argparse.ArgumentParser(description="Generate the bench cases into tests/cases")
     parser.add_argument("names", nargs="*", help="cases to generate, all by default")
     parser.add_argument("--extra", action="store_true", help="generate the further cases into tests/extra")
+    parser.add_argument("--revision", choices=("A", "B"), default="A", help="revision of the tracker's decision")
     arguments = parser.parse_args()
-    builders = BUILDERS
-    if arguments.extra:
+    Case.revision = arguments.revision
+    builders = dict(BUILDERS)
+    if arguments.revision == "B":
+        if arguments.extra:
+            parser.error("revision B runs its further cases from tests/cases")
+        builders.update(REVISION_B)
+    elif arguments.extra:
         builders = EXTRA_BUILDERS
         Case.root = EXTRA
     names = arguments.names or list(builders)
     unknown = [name for name in names if name not in builders]
     if unknown:
-        parser.error(f"no case {', '.join(unknown)}")
+        parser.error(f"revision {arguments.revision} has no case {', '.join(unknown)}")
     for name in names:
         print(f"case {name}: building", flush=True)
         case = builders[name]()
diff -ruN a/tb/bench_control.sv b/tb/bench_control.sv
--- a/tb/bench_control.sv	2026-12-27 05:03:29.000000000 +0000
+++ b/tb/bench_control.sv	2026-12-27 05:03:46.204305757 +0000
@@ -84,7 +84,8 @@
         idle = 1'b0;
         bus_ready = 1'b0;
         if (!$value$plusargs("test=%s", test)) test = "workload";
-        folder = $sformatf("tests/cases/%s", test);
+        if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+        folder = {folder, "/", test};
         $readmemh({folder, "/summary.hex"}, summary);
         $readmemh({folder, "/configs.hex"}, configs);
         $readmemh({folder, "/events.hex"}, events);
diff -ruN a/tb/dse_tb.sv b/tb/dse_tb.sv
--- a/tb/dse_tb.sv	2026-12-27 05:03:29.000000000 +0000
+++ b/tb/dse_tb.sv	2026-12-27 05:03:46.204553270 +0000
@@ -241,6 +241,7 @@
 
     logic [31:0] summary [0:7];
     string test;
+    string folder;
     int end_cycle;
 
     function automatic int total_errors();
@@ -278,12 +279,21 @@
 
     initial begin
         if (!$value$plusargs("test=%s", test)) test = "workload";
-        $readmemh($sformatf("tests/cases/%s/summary.hex", test), summary);
+        if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+        folder = {folder, "/", test};
+        $readmemh({folder, "/summary.hex"}, summary);
         end_cycle = int'(summary[4]);
         $display("[0] test %s: %0d and %0d lines, %0d events, until cycle %0d", test, summary[0], summary[1],
                  summary[2], end_cycle);
         if (end_cycle < 100) begin
-            $display("ERROR [bench] no case data in tests/cases/%s", test);
+            $display("ERROR [bench] no case data in %s", folder);
+            $display("BENCH FAIL");
+            $finish;
+        end
+
+        // Refuse cases generated for revision A, whose expected results carry no realignment flag
+        if (!summary[5][2]) begin
+            $display("ERROR [bench] %s was not generated for revision B", folder);
             $display("BENCH FAIL");
             $finish;
         end
diff -ruN a/tb/output_checker.sv b/tb/output_checker.sv
--- a/tb/output_checker.sv	2026-12-27 05:03:29.000000000 +0000
+++ b/tb/output_checker.sv	2026-12-27 05:03:46.204853642 +0000
@@ -53,6 +53,7 @@
     int last_window;
     int last_cycle;
     int words_seen;
+    int flags_seen;
     logic in_reset;
     logic finished;
 
@@ -107,6 +108,7 @@
         gap_count = 0;
         results_seen = 0;
         words_seen = 0;
+        flags_seen = 0;
         result_line = 0;
         result_window = 0;
         word_line = 0;
@@ -117,7 +119,8 @@
         in_reset = 1'b1;
         finished = 1'b0;
         if (!$value$plusargs("test=%s", test)) test = "workload";
-        folder = $sformatf("tests/cases/%s", test);
+        if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+        folder = {folder, "/", test};
         $readmemh({folder, "/summary.hex"}, summary);
         $readmemh({folder, $sformatf("/lane%0d_lines.hex", LANE)}, lines);
         $readmemh({folder, $sformatf("/lane%0d_wb.hex", LANE)}, words);
@@ -182,7 +185,11 @@
             logic [63:0] candidate = results[field(result_line, 18 + 4 * a) + result_window];
             if (alive[result_line][a] && candidate[41:0] == seen[41:0]) matching[a] = 1'b1;
         end
-        if (matching == '0 && !unchecked(result_line)) begin
+        if (matching == '0 && !unchecked(result_line) && {expected[41], expected[39:0]} == {seen[41], seen[39:0]}) begin
+            mismatches[result_line]++;
+            fail($sformatf("line %0d window %0d at %0d: resL_spare %b, expected %b", result_line, result_window, cycle,
+                           res_spare, expected[40]));
+        end else if (matching == '0 && !unchecked(result_line)) begin
             mismatches[result_line]++;
             fail($sformatf("line %0d window %0d at %0d: %0d %0d %0d %b %b, expected %0d %0d %0d %b %b", result_line,
                            result_window, cycle, $signed(res_displacement), $signed(res_strain), res_quality,
@@ -283,6 +290,7 @@
         end
         if (res_valid) begin
             results_seen++;
+            if (res_spare) flags_seen++;
             if (result_line >= line_count) begin
                 fail($sformatf("result at %0d after the last expected one", cycle));
             end else begin
@@ -343,8 +351,8 @@
                 fail($sformatf("outputs still expected at the end: line %0d window %0d, line %0d word %0d",
                                result_line, result_window, word_line, word_index));
             end
-            $display("[%0d] lane %0d: %0d results and %0d write-back words checked", cycle, LANE, results_seen,
-                     words_seen);
+            $display("[%0d] lane %0d: %0d results, %0d of them with resL_spare, and %0d write-back words checked",
+                     cycle, LANE, results_seen, flags_seen, words_seen);
         end
     end
 
diff -ruN a/tb/reference_driver.sv b/tb/reference_driver.sv
--- a/tb/reference_driver.sv	2026-12-27 05:03:29.000000000 +0000
+++ b/tb/reference_driver.sv	2026-12-27 05:03:46.205124719 +0000
@@ -21,6 +21,8 @@
     localparam int FREE = 0;
     localparam int PACED = 1;
     localparam int LATE = 2;
+    localparam int RING_WORDS = 512;
+    localparam int HOLD_CYCLES = 48;
 
     logic [31:0] summary [0:7];
     logic [31:0] lines [0:MAX_LINES * LINE_WORDS - 1];
@@ -32,6 +34,8 @@
     int late_line;
     int transfers;
     int stalls;
+    int held;
+    int ring_holds;
     logic in_reset;
     logic first_cycle_check;
 
@@ -87,9 +91,12 @@
         late_line = -1;
         transfers = 0;
         stalls = 0;
+        held = 0;
+        ring_holds = 0;
         in_reset = 1'b1;
         if (!$value$plusargs("test=%s", test)) test = "workload";
-        folder = $sformatf("tests/cases/%s", test);
+        if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+        folder = {folder, "/", test};
         $readmemh({folder, "/summary.hex"}, summary);
         $readmemh({folder, $sformatf("/lane%0d_lines.hex", LANE)}, lines);
         $readmemh({folder, $sformatf("/lane%0d_ref.hex", LANE)}, words);
@@ -113,6 +120,7 @@
                 word = 0;
             end
             in_reset = 1'b1;
+            held = 0;
             if (ready) fail($sformatf("refL_ready is high during reset at %0d", cycle));
             valid <= 1'b1;
             first <= 1'b1;
@@ -135,6 +143,17 @@
 
             // Count the transfer of this cycle
             if (offer && !ready) stalls++;
+
+            // Check a long hold past the line's first 512 words against the ring limit. The limit lies on a
+            // window's clipped start minus 32 in that line, so the words taken are 512 past a multiple of 8.
+            held = offer && !ready ? held + 1 : 0;
+            if (held == HOLD_CYCLES && word >= RING_WORDS) begin
+                ring_holds++;
+                if (word % 8 != 0) begin
+                    fail($sformatf("line %0d held at word %0d from %0d, which is not 512 words past a ring limit",
+                                   current, word, cycle - HOLD_CYCLES + 1));
+                end
+            end
             if (offer && ready) begin
                 transfers++;
                 if (!exempt(current, word) && cycle > deadline(current, word) && late_line != current) begin
@@ -160,8 +179,8 @@
         end
 
         if (cycle == int'(summary[4])) begin
-            $display("[%0d] lane %0d: %0d reference words sent, %0d cycles held off by refL_ready", cycle, LANE,
-                     transfers, stalls);
+            $display("[%0d] lane %0d: %0d reference words sent, %0d cycles held off by refL_ready, %0d ring holds",
+                     cycle, LANE, transfers, stalls, ring_holds);
         end
     end
 
diff -ruN a/tb/rf_driver.sv b/tb/rf_driver.sv
--- a/tb/rf_driver.sv	2026-12-27 05:03:29.000000000 +0000
+++ b/tb/rf_driver.sv	2026-12-27 05:03:46.205319735 +0000
@@ -50,7 +50,8 @@
         reset_cycle = -1;
         in_reset = 1'b1;
         if (!$value$plusargs("test=%s", test)) test = "workload";
-        folder = $sformatf("tests/cases/%s", test);
+        if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+        folder = {folder, "/", test};
         $readmemh({folder, "/summary.hex"}, summary);
         $readmemh({folder, $sformatf("/lane%0d_lines.hex", LANE)}, lines);
         $readmemh({folder, $sformatf("/lane%0d_rf.hex", LANE)}, samples);
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh	2026-12-27 05:03:29.000000000 +0000
+++ b/tb/run_bench.sh	2026-12-27 05:03:52.658617007 +0000
@@ -8,7 +8,8 @@
 rtl=${RTL_DIR:-rtl}
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
-tests=(workload lines pairing clipping reference apply settings resets ahb phases review disabled)
+tests=(realign subsample clamp alias adjacent boundary broken_lead far_behind short_reference seed_gap short_lines
+    seed_wrap workload lines pairing clipping reference apply settings resets ahb phases review disabled)
 if [ $# -gt 0 ]; then
     tests=("$@")
 fi
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-27 05:03:29.000000000 +0000
+++ b/tests/cases/README.rst	2026-12-27 05:03:52.663770923 +0000
@@ -15,122 +15,64 @@
 
 Each folder is one bench run, selected with ``+test=NAME``.
 
-=========  ==================================================================
-Case       Content
-=========  ==================================================================
-workload   42 back-to-back lines of 48 windows on both lanes, one to three
-           passes, RF levels from 10 to full scale, current frames attenuated
-           against their reference down to 1/256, echoes at 4 and 8.5 MHz,
-           a silent window
-lines      back-to-back lines, long gaps, lines broken by late and early
-           samples and by a mid-line ``rfL_first``
-pairing    each reference line with its own shift, ENABLE low for four
-           lines, rst_dsp_n in mid-line, ENABLE low for two lines of 64
-           windows after a line of 64 windows
-clipping   offsets of four samples at both line ends, short and long lines,
-           the first line after reset
-reference  reference words preloaded as far as refL_ready allows, sent at
-           exactly the minimum lead, and one word at and after its deadline,
-           then one line of 256 windows on each lane with the reference ring
-           kept full, tracked from offset 0 onto offset 32 by a slow ramp, so
-           that a second pass reads the lowest reference word that the ring
-           still protects
-apply      rst_dsp_n in each cycle from the CTRL write of an apply to the
-           last one before it completes, each followed by a check that
-           SHADOW_VALID reads 1 and by a line on each lane with the new
-           settings, and in ten cycles after the completion, each followed
-           by a dropped line; hresetn at every step of the apply handshake,
-           then hresetn in the last cycle before the shadow move that the
-           synchronizer misses, a line start in the one cycle that the moved
-           shadow is valid, and another one cycle later that is dropped
-settings   a threshold change with ENABLE cleared under a running line, an
-           apply swept around a line start, a line length change while an
-           older line is tracked, LINE_WINDOWS changed for eight lines in a
-           row, stored seeds at a change of W and after silent windows
-resets     each reset alone and both together at 8 cycles, transfers in the
-           first cycle after each reset, an apply pending across rst_dsp_n,
-           rst_dsp_n at each of a line's first 48 cycles and at every phase
-           of its first results
-phases     line starts swept over the 96 phases of the tracker frame
-ahb        register test, then a broken line and its RATE_ERROR flag
-review     a one-sample displacement at 5 MHz, seeds clipped at both line ends,
-           windows with a single nonzero baseband sample
-disabled   ENABLE low for 16 lines of 4 windows while the frame store leads by
-           one line, more words than the ring holds, then two enabled lines
-=========  ==================================================================
-
-File format
------------
-
-All files are read with ``$readmemh``. The first line of each is a comment.
-Records (summary, configurations, events and lines) take one line each, as
-hexadecimal words separated by spaces. Data files hold one word per line.
-Cycle numbers count rising edges of clk_dsp from the start of the
-simulation. A value presented in cycle ``t`` is driven after the falling edge
-in cycle ``t`` and taken at the next rising edge. rst_dsp_n is released in
-cycle 16, so the first line can start in cycle 18.
-
-``summary.hex`` holds the line count of lane 0 and of lane 1, the event count,
-the configuration count, the last cycle of the run and flags. Flag bit 0 asks
-for the throughput figure, and bit 1 for the check that refL_ready is high in
-the first cycle after each rst_dsp_n.
-
-``configs.hex`` holds 32 words per configuration: ENABLE, NCO_FREQ,
-LINE_WINDOWS (W - 1), QUALITY_THRESHOLD, ALIAS_THRESHOLD, three unused words
-and the 24 filter coefficients.
-
-``events.hex`` holds 4 words per event: the cycle, the kind and two arguments.
-
-====  ===========  ========================  ==================================
-Kind  Event        First argument            Second argument
-====  ===========  ========================  ==================================
-1     configure    configuration index
-2     apply        ENABLE                    bit 0: must complete, bit 1: check
-                                             SHADOW_VALID afterwards
-3     rst_dsp_n    length in clk_dsp cycles
-4     hresetn      length in hclk cycles     1: probe the bus right after it
-5     status       mask                      expected value under the mask
-6     hresetn      length in hclk cycles
-      timed to
-      clk_dsp
-====  ===========  ========================  ==================================
-
-A timed hresetn falls 1 ns after the falling edge of clk_dsp in its cycle, so
-that it can hit one clk_dsp cycle of the apply handshake. Every hresetn is
-released at a falling edge of hclk. The timed hresetn of the ``apply`` case was
-placed on the clock phases of an apply in cycle 912. hclk and clk_dsp return
-to the same phase every 1499 clk_dsp cycles (752 hclk cycles), so the
-generator keeps that apply at cycle 912 plus a multiple of 1499 and stops with
-an error otherwise.
-
-``laneL_lines.hex`` holds 24 words per line of lane L:
-
-======  ==================================================================
-Word    Content
-======  ==================================================================
-0       cycle of RF sample 0
-1       RF samples sent in the line
-2       gap in cycles of an early sample after the last one (0 for none)
-3       samples sent after the line ends, starting with the early one
-4       index of the line's first sample in ``laneL_rf.hex``
-5       index of its reference line in ``laneL_ref.hex``
-6       reference words (N)
-7       reference timing: 0 as soon as allowed, 1 at the minimum lead,
-        2 at the minimum lead with one late word
-8       first cycle for timing 0, cycle of the late word for timing 2
-9       index of the late word
-10      bit 0: junk samples with ``rfL_first`` in the two cycles before
-        the start, bit 1: the line may be dropped, bit 2: no lead required
-11      number of expected outcomes (0 to 2)
-16-19   outcome 0: write-back index, word count, result index, result count
-20-23   outcome 1, likewise
-======  ==================================================================
-
-A line matches when its outputs equal one of its outcomes, or when it gives
-no output and bit 1 of word 10 is set. Outcomes differ where an apply can
-meet the line start.
-
-``laneL_wb.hex`` holds expected write-back words. ``laneL_res.hex`` holds one
-64-bit word per expected result: displacement in bits 15:0, strain in 31:16,
-quality in 39:32, spare in bit 40, first in bit 41 and the window's last RF
-sample index in 63:48.
+===============  ============================================================
+Case             Content
+===============  ============================================================
+realign          shifts of 0.8 to 1.4 samples and a ramp to 3 samples at 1.25
+                 MHz with ALIAS_THRESHOLD 0x3000 and QUALITY_THRESHOLD 0xF0,
+                 so that passes of low quality realign away from the alias
+                 limit and set resL_spare, and a silent window that realigns
+                 from its stored seed with Qd = 0
+subsample        shifts below half a sample with QUALITY_THRESHOLD 0xFF, so
+                 that every window is of low quality with n = 0, takes one
+                 pass and leaves resL_spare at 0
+clamp            a slow ramp to 16.8 samples at 5 MHz with QUALITY_THRESHOLD
+                 0x20, positive on lane 0 and negative on lane 1, whose last
+                 windows are held at offset 16 by the clamp
+alias            shifts of 0.6 to 1.05 samples at 5 MHz with
+                 QUALITY_THRESHOLD 0xF0, then 0x80, so that every realignment
+                 is near the alias limit, with and without low quality, and
+                 resL_spare stays 0
+adjacent         whole lines of 8 windows, each followed by the next
+                 rfL_first 1 or 2 cycles after its last sample, so that the
+                 mixer still holds the last sample when the next line starts,
+                 and that sample reaches the last write-back word
+boundary         one line of 8 windows on each lane whose first pass lies
+                 exactly at minus ALIAS_THRESHOLD, with bit 3 of the
+                 threshold clear, so that the first window realigns at the
+                 threshold and would not at one above it
+broken_lead      a line of 256 windows broken early on each lane, a long
+                 pause and a whole line, with the reference sent as far ahead
+                 as refL_ready allows, so that the whole line must be led and
+                 exact
+far_behind       16 lines of 3 windows on each lane whose reference falls
+                 five or six lines behind the RF and then catches up, so that
+                 the windows without reference underrun and every later line
+                 is exact
+short_reference  a reference line 46 or 50 words short, followed by a line of
+                 another W whose results must all be exact
+seed_gap         pairs of lines of a new W, the second starting one cycle
+                 after the whole first, at each of the 96 frame phases, so
+                 that window 0 of the second line needs the first line's
+                 seeds
+short_lines      whole lines followed by three lines of one RF sample with
+                 one-word reference lines, so that four later reference lines
+                 start before the whole line's last window is checked, and a
+                 line whose reach the ring takes only once the release of
+                 such a window has moved the limit
+seed_wrap        16 or 32 changes of W in lines that break without a window,
+                 between two whole lines of one W, so that the second line
+                 must take no seed entry of the first
+===============  ============================================================
+
+The testbench reads the cases from the folder that ``+cases=FOLDER`` names,
+or else from ``tests/cases``.
+
+Because no pass of revision B reads down to the lowest word that the ring
+protects, the ``reference`` case can no longer find a ring limit that is one
+word off through the results. The revision B testbench checks the limit at
+refL_ready instead. When the reference of a line is held for 48 cycles past
+its first 512 words, the ring is full, and the words taken from that line
+must be 512 past a window's clipped start minus 32, which is a multiple of 8
+words from the line's start. The ``clamp``, ``settings`` and ``reference``
+cases fill the ring in this way.
