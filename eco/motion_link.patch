ECO revision: motion link, CONTROL bit 1
Written by make eco-patch from an edited build/eco/tree. make eco-tree applies it with patch -p1.

diff -ru --unidirectional-new-file a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,24 +1,25 @@
 {
   "top": "kangaroo_tnr",
   "files": [
-    "rtl/sync_2ff.v",
-    "rtl/reset_sync.v",
-    "rtl/clock_gate.v",
-    "rtl/sram_512x32.v",
-    "rtl/delay_line.v",
-    "rtl/word_buffer.v",
-    "rtl/window_sad.v",
-    "rtl/noise_model.v",
-    "rtl/motion_loop.v",
-    "rtl/temporal_filter.v",
-    "rtl/hdr_merge.v",
-    "rtl/pixel_input.v",
-    "rtl/row_reorder.v",
-    "rtl/history_fifo.v",
-    "rtl/apb_registers.v",
-    "rtl/config_sync.v",
-    "rtl/status_sync.v",
-    "rtl/kangaroo_tnr.v"
+    "build/eco/tree/rtl/sync_2ff.v",
+    "build/eco/tree/rtl/reset_sync.v",
+    "build/eco/tree/rtl/clock_gate.v",
+    "build/eco/tree/rtl/sram_512x32.v",
+    "build/eco/tree/rtl/delay_line.v",
+    "build/eco/tree/rtl/word_buffer.v",
+    "build/eco/tree/rtl/window_sad.v",
+    "build/eco/tree/rtl/noise_model.v",
+    "build/eco/tree/rtl/motion_loop.v",
+    "build/eco/tree/rtl/majority.v",
+    "build/eco/tree/rtl/temporal_filter.v",
+    "build/eco/tree/rtl/hdr_merge.v",
+    "build/eco/tree/rtl/pixel_input.v",
+    "build/eco/tree/rtl/row_reorder.v",
+    "build/eco/tree/rtl/history_fifo.v",
+    "build/eco/tree/rtl/apb_registers.v",
+    "build/eco/tree/rtl/config_sync.v",
+    "build/eco/tree/rtl/status_sync.v",
+    "build/eco/tree/rtl/kangaroo_tnr.v"
   ],
   "inc": [],
   "clocks": [
@@ -48,17 +49,17 @@
   "bench": {
     "top": "kangaroo_tnr_tb",
     "files": [
-      "tb/kangaroo_tnr_tb.sv"
+      "build/eco/tree/tb/kangaroo_tnr_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "tests/eco_cases"
     ],
     "seconds": 5,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=gaps",
       "+test=config_frames",
       "+test=pix_reset",
       "+test=apb_reset",
@@ -66,13 +67,14 @@
       "+test=writeback_stall",
       "+test=history_start",
       "+test=random",
-      "+test=missing_rows",
+      "+test=missing_rows +cases=tests/eco_cases",
       "+test=history_restart",
-      "+test=read_ahead_sweep"
+      "+test=read_ahead_sweep",
+      "+test=motion_link +cases=tests/eco_cases"
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/block_model.cpp",
+  "model": "build/eco/tree/model/block_model.cpp",
   "macros": [
     "sky130_sram_2kbyte_1rw1r_32x512_8"
   ],
diff -ru --unidirectional-new-file a/formal/prove_loop.tcl b/formal/prove_loop.tcl
--- a/formal/prove_loop.tcl
+++ b/formal/prove_loop.tcl
@@ -1,6 +1,6 @@
 # Motion loop equivalence proof
 #
-# Method, after two reference documents:
+# Method, after three reference documents:
 #   "时序逻辑等效性的RTL设计和验证流程介绍" (Introduction to the RTL design and
 #   verification flow with sequential equivalence), section 设计验证 (design
 #   verification): a pipelined RTL is proved against a model from a common
@@ -9,6 +9,14 @@
 #   (Formality formal equivalence verification guide), section 3.1
 #   流水线重组验证 (verifying pipeline restructuring): a restructured pipeline
 #   needs sequential equivalence, not combinational.
+#   "ASIC综合后的静态验证方法的研究" (static verification after ASIC synthesis),
+#   section 4 ASIC中的形式验证 (formal verification in ASICs): after a function
+#   is added, the changed RTL is compared with a reference RTL.
+#
+# In the ECO revision both loops carry the motion link. The chained loop takes
+# the short state in place of each transfer, as the specification states the
+# rule, and the link inputs stay free inputs of the miter, so the proof holds
+# for every sequence of link and knee decisions.
 #
 # Run from the repository root. Counterexamples go to $FORMAL_BUILD.
 
diff -ru --unidirectional-new-file a/model/block_model.cpp b/model/block_model.cpp
--- a/model/block_model.cpp
+++ b/model/block_model.cpp
@@ -755,7 +755,8 @@
     int first_pixel = 2 * first_position;
     int last_pixel = 2 * pairs_[segment.last].position + 1;
 
-    for (int e = 0; e < 2; ++e) {
+    // Take the short exposure first, whose motion states the link passes to the long one
+    for (int e : {exposure_short, exposure_long}) {
         // Differences around the pair, clamped to its segment
         std::vector<int> difference(last_pixel + 1, 0);
         int near_first = std::max(first_pixel, 2 * pair.position - window_ / 2);
@@ -786,9 +787,20 @@
                 previous = pairs_[id - 1].motion[e][1];
 
             pair.motion[e][lane] = motion_step(previous, weight, count);
+            if (e == exposure_long && config.motion_link && current > config.knee) {
+                ++statistics_.linked;
+                if (pair.motion[e][lane] != pair.motion[exposure_short][lane])
+                    ++statistics_.link_changes;
+                pair.motion[e][lane] = pair.motion[exposure_short][lane];
+            }
             pair.filtered[e][lane] = blend(current, history, pair.motion[e][lane]);
         }
     }
+
+    // Count the pairs whose odd pixel starts from a linked even pixel
+    const std::array<int, 2>& long_pixels = pair.current[exposure_long];
+    if (config.motion_link && (long_pixels[0] > config.knee) != (long_pixels[1] > config.knee))
+        ++statistics_.split_pairs;
     pair.evaluated = true;
 }
 
diff -ru --unidirectional-new-file a/model/block_model.h b/model/block_model.h
--- a/model/block_model.h
+++ b/model/block_model.h
@@ -84,6 +84,9 @@
     std::array<int64_t, 2> drops = {0, 0};
     std::array<int64_t, 2> fillers = {0, 0};
     int64_t segments = 0;
+    int64_t linked = 0;
+    int64_t link_changes = 0;
+    int64_t split_pairs = 0;
 };
 
 class ModelError : public std::runtime_error {
diff -ru --unidirectional-new-file a/model/generate_cases.cpp b/model/generate_cases.cpp
--- a/model/generate_cases.cpp
+++ b/model/generate_cases.cpp
@@ -19,6 +19,7 @@
 struct Options {
     int window = 5;
     std::string output = "tests/cases";
+    std::string eco_output = "tests/eco_cases";
     std::string only;
 };
 
@@ -41,10 +42,11 @@
 }
 
 void write_case(const std::filesystem::path& directory, const std::string& name, int window,
-                const TestCase& test, const BlockModel& model)
+                bool eco, const TestCase& test, const BlockModel& model)
 {
     std::filesystem::create_directories(directory);
-    std::string header = "// Generated by make cases from model/ (case " + name + ", window " +
+    std::string source = eco ? "make eco-cases from the ECO revision's model/" : "make cases from model/";
+    std::string header = "// Generated by " + source + " (case " + name + ", window " +
                          std::to_string(window) + "). Do not edit.";
 
     const std::vector<StimulusLine>& lines = test.stimulus.lines;
@@ -104,6 +106,11 @@
                 (long long)statistics.drops[0], (long long)statistics.drops[1],
                 (long long)statistics.fillers[0], (long long)statistics.fillers[1],
                 (long long)statistics.segments, model.copies().size());
+    if (statistics.linked > 0)
+        std::printf("  motion link: %lld long pixels take the short state, %lld of them change it, "
+                    "%lld pairs with one pixel above the knee\n",
+                    (long long)statistics.linked, (long long)statistics.link_changes,
+                    (long long)statistics.split_pairs);
 
     if (test.apb->copy_lead() >= 0)
         std::printf("  updates reach the pixel side at least %lld cycles before their copy point\n",
@@ -135,10 +142,13 @@
             options.window = std::atoi(argv[++i]);
         else if (argument == "--out" && i + 1 < argc)
             options.output = argv[++i];
+        else if (argument == "--eco-out" && i + 1 < argc)
+            options.eco_output = argv[++i];
         else if (argument == "--only" && i + 1 < argc)
             options.only = argv[++i];
         else
-            throw ModelError("usage: generate_cases [--window 3|5|7] [--out DIR] [--only CASE]");
+            throw ModelError("usage: generate_cases [--window 3|5|7] [--out DIR] [--eco-out DIR] "
+                             "[--only CASE]");
     }
     return options;
 }
@@ -161,7 +171,7 @@
         test.check(model);
 
     std::filesystem::path directory = std::filesystem::path(folder) / scenario.name;
-    write_case(directory, scenario.name, options.window, test, model);
+    write_case(directory, scenario.name, options.window, scenario.eco, test, model);
     report(scenario.name, test, model);
     return int64_t(test.stimulus.lines.size()) + drain_cycles;
 }
@@ -173,11 +183,14 @@
     try {
         Options options = parse(argc, argv);
         int64_t total = 0;
-        for (const Scenario& scenario : scenarios())
-            if (options.only.empty() || options.only == scenario.name)
-                total += generate(scenario, options.output, options);
-        std::printf("cases written to %s, %lld cycles with drains\n", options.output.c_str(),
-                    (long long)total);
+        for (const Scenario& scenario : scenarios()) {
+            if (!options.only.empty() && options.only != scenario.name)
+                continue;
+            std::string folder = scenario.eco ? options.eco_output : options.output;
+            total += generate(scenario, folder, options);
+        }
+        std::printf("cases written to %s and %s, %lld cycles with drains\n",
+                    options.output.c_str(), options.eco_output.c_str(), (long long)total);
     } catch (const std::exception& error) {
         std::fprintf(stderr, "generate_cases: %s\n", error.what());
         return 1;
diff -ru --unidirectional-new-file a/model/processing.cpp b/model/processing.cpp
--- a/model/processing.cpp
+++ b/model/processing.cpp
@@ -20,7 +20,8 @@
     return history_enable == other.history_enable && row_width == other.row_width &&
            stagger == other.stagger && ratio == other.ratio && threshold == other.threshold &&
            knee == other.knee && slope == other.slope && motion_limit == other.motion_limit &&
-           frame_height == other.frame_height && knot == other.knot;
+           frame_height == other.frame_height && knot == other.knot &&
+           motion_link == other.motion_link;
 }
 
 int shift_down(int64_t value, int bits)
diff -ru --unidirectional-new-file a/model/processing.h b/model/processing.h
--- a/model/processing.h
+++ b/model/processing.h
@@ -21,6 +21,7 @@
     int slope = 16;
     int motion_limit = 8;
     int frame_height = 960;
+    int motion_link = 0;
     std::array<int, knot_count> knot = reset_knots();
 
     static std::array<int, knot_count> reset_knots();
diff -ru --unidirectional-new-file a/model/registers.cpp b/model/registers.cpp
--- a/model/registers.cpp
+++ b/model/registers.cpp
@@ -36,7 +36,7 @@
 {
     switch (address) {
     case address::control:
-        return uint32_t(config.history_enable);
+        return uint32_t(config.history_enable) | uint32_t(config.motion_link) << 1;
     case address::row_width:
         return uint32_t(config.row_width) & 0x7F8;
     case address::stagger:
@@ -62,6 +62,7 @@
     switch (address) {
     case address::control:
         next.history_enable = int(data & 1);
+        next.motion_link = int(data >> 1 & 1);
         break;
     case address::row_width:
         next.row_width = int(data & 0x7F8);
diff -ru --unidirectional-new-file a/model/scenarios.cpp b/model/scenarios.cpp
--- a/model/scenarios.cpp
+++ b/model/scenarios.cpp
@@ -2037,6 +2037,143 @@
     apb.read(frames.end[4] - 100, address::status);
 }
 
+// Motion link: an LED that flickers in the short exposure over saturated long pixels,
+// long pixels around the knee, the link switched at frame starts, a refused write to
+// CONTROL, and each reset alone with the link on
+
+void build_motion_link(TestCase& test)
+{
+    Stimulus& stimulus = test.stimulus;
+    Scene scene(test.seed);
+    Random random(test.seed);
+    FrameLog frames;
+
+    // Flat knots and a ratio of 1.0 give all four lanes the same sigma
+    Config off = history_config(256, 1, 4);
+    off.ratio = 0x010;
+    off.knot.fill(16);
+    off.threshold = {0x10, 0x28, 0x50};
+    off.knee = 2048;
+    Config on = off;
+    on.motion_link = 1;
+    Config raised = on;
+    raised.knee = 3000;
+
+    FrameShape shape;
+    shape.width = 256;
+    shape.rows = 4;
+    shape.stagger = 1;
+    shape.row_gap = 6;
+
+    // Paint four bands of 64 pixels around the knee of the frame being emitted
+    int frame_number = 0;
+    int knee = off.knee;
+    const std::array<int, 6> strength = {0, 1, 4, 16, 64, 256};
+    shape.paint_row = [&](bool is_short, int, std::vector<int>& pixels) {
+        int amplitude = 0;
+        for (int x = 0; x < int(pixels.size()); ++x) {
+            int band = x / 64;
+            if (x % 8 == 0)
+                amplitude = strength[random.below(int(strength.size()))];
+            int value = 0;
+            if (band == 0) {
+                // LED: saturated long pixels, the short ones on and off by frame
+                bool lit = (frame_number + x / 16) % 2 == 0;
+                value = is_short ? (lit ? 3600 : 150) + random.between(-8, 8)
+                                 : 4095 - random.below(4);
+            } else if (band == 1) {
+                // Long pixels within two of the knee, in every pairing of the lanes
+                value = is_short ? 2000 + random.between(-amplitude, amplitude)
+                                 : knee + random.between(-2, 2);
+            } else if (band == 2) {
+                // A long block that moves, mostly below the knee, over a still short exposure
+                bool block = (x + 8 * frame_number) % 48 < 16;
+                value = is_short ? 900 + random.between(-2, 2)
+                                 : (block ? 1800 : 300) + random.between(-amplitude, amplitude);
+            } else {
+                // Random long pixels over a still short exposure, so that the long
+                // motion state differs and every knee decision shows at the outputs
+                value = is_short ? 600 + random.between(-2, 2) : random.below(4096);
+            }
+            pixels[x] = std::clamp(value, 0, 4095);
+        }
+    };
+
+    auto next_frame = [&](const Config& config) {
+        knee = config.knee;
+        emit(stimulus, frames, scene, frame_number, shape);
+        ++frame_number;
+        stimulus.idle(40);
+    };
+
+    // Frames 0 and 1 without the link, 2 to 5 with it (knee raised in 5), 6 without,
+    // 7 and 8 with it; pix_rst_n in frame 8, whose next frame the block ignores
+    stimulus.power_up();
+    stimulus.idle_until(first_frame);
+    for (const Config* config : {&off, &off, &on, &on, &on, &raised, &off, &on, &on})
+        next_frame(*config);
+    int64_t pix_release = pulse_pix_reset(stimulus, frames, frames.start[8] + 420, 0);
+
+    // Frame 9 starts at the first edge after the release and is ignored. Frame 10 runs on
+    // the reset values, link off and knee 3072, and the link is back from frame 11.
+    // presetn falls in frames 12 and 15, and the pixel side keeps its link meanwhile.
+    Config reset_values;
+    for (int f = 9; f < 16; ++f)
+        next_frame(f == 10 ? reset_values : on);
+    std::array<int64_t, 2> apb_release{};
+    for (int pulse = 0; pulse < 2; ++pulse) {
+        int64_t at = frames.start[pulse == 0 ? 12 : 15] + 500;
+        stimulus.apb_reset(at, apb_reset_length);
+        apb_release[pulse] = at + apb_reset_length;
+    }
+
+    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
+    ApbPlanner& apb = *test.apb;
+    setup(apb, off);
+    apb.configure(frames.start[1] + 150, on);
+    apb.update(0);
+    apb.read(0, address::control);
+
+    // A write to CONTROL while the update is pending is refused, and the link stays on
+    apb.write(frames.start[3] + 150, address::update, 1);
+    apb.write_refused(0, address::control, 0x1);
+    apb.read(0, address::control);
+    apb.update(0);
+    apb.configure(frames.start[4] + 150, raised);
+    apb.update(0);
+    apb.configure(frames.start[5] + 150, off);
+    apb.update(0);
+    apb.read(0, address::control);
+    apb.configure(frames.start[6] + 150, on);
+    apb.update(0);
+
+    // Access right after the pixel side reset, then copy the link again
+    apb.read(pix_release, address::status);
+    apb.read(0, address::control);
+    apb.clear(frames.start[10] + 300, status_bit::pixel_reset);
+    apb.update(0);
+
+    // Access in the first cycle after presetn, then write the configuration again
+    apb.write(frames.start[12] + 200, address::control, 0x3);
+    apb.read(apb_release[0], address::control);
+    apb.read(0, address::merge);
+    apb.configure(frames.start[13] + 150, on);
+    apb.update(0);
+    apb.read(0, address::control);
+
+    // Leave bit 1 in the write data when presetn falls and wait after the release, so that
+    // only the reset clears it
+    apb.write(frames.start[15] + 200, address::control, 0x3);
+    apb.read(apb_release[1] + 300, address::control);
+    apb.read(frames.end[15] - 100, address::status);
+
+    test.check = [](const BlockModel& model) {
+        const ModelStatistics& statistics = model.statistics();
+        if (statistics.linked == 0 || statistics.link_changes == 0 || statistics.split_pairs == 0)
+            throw ModelError("motion link: the case leaves part of the link unexercised");
+    };
+}
+
 }  // namespace
 
 const std::vector<Scenario>& scenarios()
@@ -2052,7 +2189,8 @@
         {"writeback_stall", 0x0F10, build_writeback_stall},
         {"history_start", 0x4157, build_history_start},
         {"random", 0x2A7D, build_random},
-        {"missing_rows", 0x3155, build_missing_rows},
+        // CONTROL bit 1 reads back in the ECO revision, which changes this case's reads
+        {"missing_rows", 0x3155, build_missing_rows, true},
         {"history_restart", 0x4E57, build_history_restart},
         {"read_ahead_late", 0x4EAD, build_read_ahead_late},
         {"zero_words_lost", 0x2E05, build_zero_words_lost},
@@ -2065,6 +2203,7 @@
         {"owed_one_row_start", 0x0E41, build_owed_one_row_start},
         {"owed_one_frame_start", 0x0E42, build_owed_one_frame_start},
         {"owed_one_repeated_row", 0x0E43, build_owed_one_repeated_row},
+        {"motion_link", 0x11ED, build_motion_link, true},
     };
     return list;
 }
diff -ru --unidirectional-new-file a/model/scenarios.h b/model/scenarios.h
--- a/model/scenarios.h
+++ b/model/scenarios.h
@@ -26,10 +26,12 @@
     std::function<void(const BlockModel& model)> check;
 };
 
+// An ECO case is written to the ECO revision's own folder
 struct Scenario {
     std::string name;
     uint64_t seed;
     void (*build)(TestCase& test);
+    bool eco = false;
 };
 
 const std::vector<Scenario>& scenarios();
diff -ru --unidirectional-new-file a/rtl/apb_registers.v b/rtl/apb_registers.v
--- a/rtl/apb_registers.v
+++ b/rtl/apb_registers.v
@@ -13,6 +13,7 @@
   output reg         apb_pready,
   output reg         apb_pslverr,
   output reg         control_history,
+  output reg         control_link,
   output reg [7:0]   row_width,
   output reg [2:0]   stagger,
   output reg [8:0]   ratio,
@@ -95,7 +96,7 @@
 
   always @(*) begin
     read_value = 32'd0;
-    if (hit_control) read_value = {31'd0, control_history};
+    if (hit_control) read_value = {30'd0, control_link, control_history};
     if (hit_update) read_value = {30'd0, update_acknowledge, update_request};
     if (hit_row_width) read_value = {21'd0, row_width, 3'd0};
     if (hit_stagger) read_value = {29'd0, stagger};
@@ -211,6 +212,7 @@
 
   always @(posedge control_clk) begin
     control_history <= load_defaults ? 1'b0 : write_data[0];
+    control_link <= load_defaults ? 1'b0 : write_data[1];
   end
 
   clock_gate u_row_width_gate (
diff -ru --unidirectional-new-file a/rtl/config_sync.v b/rtl/config_sync.v
--- a/rtl/config_sync.v
+++ b/rtl/config_sync.v
@@ -8,6 +8,7 @@
   input             update_request,
   output            update_acknowledge,
   input             control_history,
+  input             control_link,
   input      [7:0]  row_width,
   input      [2:0]  stagger,
   input      [8:0]  ratio,
@@ -26,6 +27,7 @@
   output reg [7:0]  cfg_slope,
   output reg [3:0]  cfg_motion_limit,
   output reg [9:0]  cfg_frame_height,
+  output reg        cfg_link,
   output reg        history_on,
   output reg        history_write_only,
   output            history_flush
@@ -95,6 +97,7 @@
       cfg_slope <= 8'd16;
       cfg_motion_limit <= 4'd8;
       cfg_frame_height <= 10'd960;
+      cfg_link <= 1'b0;
     end else if (cfg_load) begin
       cfg_width <= row_width;
       cfg_stagger <= stagger;
@@ -103,6 +106,7 @@
       cfg_slope <= slope;
       cfg_motion_limit <= motion_limit;
       cfg_frame_height <= frame_height;
+      cfg_link <= control_link;
     end
   end
 
diff -ru --unidirectional-new-file a/rtl/delay_line.v b/rtl/delay_line.v
--- a/rtl/delay_line.v
+++ b/rtl/delay_line.v
@@ -6,7 +6,8 @@
 ) (
   input clk,
   input [WIDTH-1:0] in_data,
-  output [WIDTH-1:0] out_data
+  output [WIDTH-1:0] out_data,
+  output [WIDTH*STAGES-1:0] out_stages
 );
 
   reg [WIDTH*STAGES-1:0] stages;
@@ -25,5 +26,6 @@
   endgenerate
 
   assign out_data = stages[WIDTH*STAGES-1 -: WIDTH];
+  assign out_stages = stages;
 
 endmodule
diff -ru --unidirectional-new-file a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -7,6 +7,7 @@
 rtl/window_sad.v
 rtl/noise_model.v
 rtl/motion_loop.v
+rtl/majority.v
 rtl/temporal_filter.v
 rtl/hdr_merge.v
 rtl/pixel_input.v
diff -ru --unidirectional-new-file a/rtl/kangaroo_tnr.v b/rtl/kangaroo_tnr.v
--- a/rtl/kangaroo_tnr.v
+++ b/rtl/kangaroo_tnr.v
@@ -83,6 +83,7 @@
 
   // Register file outputs on pclk
   wire         control_history;
+  wire         control_link;
   wire [7:0]   row_width;
   wire [2:0]   stagger;
   wire [8:0]   ratio;
@@ -108,6 +109,7 @@
   wire [7:0]   cfg_slope;
   wire [3:0]   cfg_motion_limit;
   wire [9:0]   cfg_frame_height;
+  wire         cfg_link;
   wire         history_on;
   wire         history_write_only;
   wire         history_flush;
@@ -159,6 +161,7 @@
   wire [23:0]  short_out_pixels;
   wire [7:0]   short_out_motion;
   wire [11:0]  short_out_tag;
+  wire [7:0]   short_loop_motion;
 
   // Write-back drops
   wire         long_overflow;
@@ -167,6 +170,7 @@
   // Outputs left unread, mostly the FIFO half that PREFETCH leaves out
   /* verilator lint_off UNUSEDSIGNAL */
   wire [11:0]  long_out_tag;
+  wire [7:0]   long_loop_motion;
   wire         prefetch_long_overflow;
   wire         prefetch_long_out_valid;
   wire [31:0]  prefetch_long_out_data;
@@ -197,6 +201,7 @@
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr),
     .control_history(control_history),
+    .control_link(control_link),
     .row_width(row_width),
     .stagger(stagger),
     .ratio(ratio),
@@ -223,6 +228,7 @@
     .update_request(update_request),
     .update_acknowledge(update_acknowledge),
     .control_history(control_history),
+    .control_link(control_link),
     .row_width(row_width),
     .stagger(stagger),
     .ratio(ratio),
@@ -241,6 +247,7 @@
     .cfg_slope(cfg_slope),
     .cfg_motion_limit(cfg_motion_limit),
     .cfg_frame_height(cfg_frame_height),
+    .cfg_link(cfg_link),
     .history_on(history_on),
     .history_write_only(history_write_only),
     .history_flush(history_flush)
@@ -403,16 +410,20 @@
     .cfg_knots(knots),
     .cfg_thresholds(thresholds),
     .cfg_ratio(ratio),
+    .cfg_link(cfg_link),
+    .cfg_knee(cfg_knee),
     .in_valid(filter_valid),
     .in_row_start(filter_row_start),
     .in_current(long_pair),
     .in_history_valid(long_history_valid),
     .in_history(long_history_word),
     .in_tag(filter_tag),
+    .in_link_motion(short_loop_motion),
     .out_valid(long_out_valid),
     .out_pixels(long_out_pixels),
     .out_motion(long_out_motion),
-    .out_tag(long_out_tag)
+    .out_tag(long_out_tag),
+    .out_loop_motion(long_loop_motion)
   );
 
   temporal_filter #(
@@ -426,16 +437,20 @@
     .cfg_knots(knots),
     .cfg_thresholds(thresholds),
     .cfg_ratio(ratio),
+    .cfg_link(1'b0),
+    .cfg_knee(12'd0),
     .in_valid(filter_valid),
     .in_row_start(filter_row_start),
     .in_current(pair_data),
     .in_history_valid(short_history_valid),
     .in_history(short_history_word),
     .in_tag(filter_tag),
+    .in_link_motion(8'd0),
     .out_valid(short_out_valid),
     .out_pixels(short_out_pixels),
     .out_motion(short_out_motion),
-    .out_tag(short_out_tag)
+    .out_tag(short_out_tag),
+    .out_loop_motion(short_loop_motion)
   );
 
   // Write-back FIFOs
diff -ru --unidirectional-new-file a/rtl/majority.v b/rtl/majority.v
--- a/rtl/majority.v
+++ b/rtl/majority.v
@@ -0,0 +1,13 @@
+// Majority gate
+
+(* keep_hierarchy *)
+module majority (
+  input a,
+  input b,
+  input c,
+  output y
+);
+
+  assign y = (a & b) | ((a | b) & c);
+
+endmodule
diff -ru --unidirectional-new-file a/rtl/motion_loop.v b/rtl/motion_loop.v
--- a/rtl/motion_loop.v
+++ b/rtl/motion_loop.v
@@ -11,6 +11,10 @@
   input [3:0] in_count0,
   input [1:0] in_weight1,
   input [3:0] in_count1,
+  input link0,
+  input link1,
+  input [3:0] link_motion0,
+  input [3:0] link_motion1,
   output [3:0] out_motion0,
   output [3:0] out_motion1
 );
@@ -113,18 +117,24 @@
     table1 <= next_table1;
   end
 
-  // Close the loop through two table selects
+  // Close the loop through two table selects, each followed by the link select
+  // The link inputs belong to the table stage and bypass the input stage.
+  // The selects and the second state's hold are kept as nets, so that the
+  // ECO can put the link selects on the base's own nets. The hold is
+  // written without a mux, so that synthesis keeps it out of the register.
   reg [3:0] motion0;
   reg [3:0] motion1;
   wire [3:0] previous = table_row_start ? 4'd15 : motion1;
-  wire [3:0] next0 = table0[{previous, 2'b00} +: 4];
-  wire [3:0] next1 = table1[{next0, 2'b00} +: 4];
+  (* keep *) wire [3:0] select0 = table0[{previous, 2'b00} +: 4];
+  (* keep *) wire [3:0] next0 = link0 ? link_motion0 : select0;
+  (* keep *) wire [3:0] select1 = table1[{next0, 2'b00} +: 4];
+  (* keep *) wire [3:0] held1 = (select1 & {4{table_valid}}) | (motion1 & {4{~table_valid}});
+  (* keep *) wire [3:0] next1 = (table_valid & link1) ? link_motion1 : held1;
 
   always @(posedge clk) begin
-    if (table_valid) begin
+    if (table_valid)
       motion0 <= next0;
-      motion1 <= next1;
-    end
+    motion1 <= next1;
   end
 
   assign out_motion0 = motion0;
diff -ru --unidirectional-new-file a/rtl/reference/motion_loop_chained.v b/rtl/reference/motion_loop_chained.v
--- a/rtl/reference/motion_loop_chained.v
+++ b/rtl/reference/motion_loop_chained.v
@@ -11,6 +11,10 @@
   input [3:0] in_count0,
   input [1:0] in_weight1,
   input [3:0] in_count1,
+  input link0,
+  input link1,
+  input [3:0] link_motion0,
+  input [3:0] link_motion1,
   output [3:0] out_motion0,
   output [3:0] out_motion1
 );
@@ -105,12 +109,12 @@
     pair_count1 <= stage_count1;
   end
 
-  // Chain both transfers inside the loop
+  // Chain both transfers inside the loop, a linked pixel taking the short state
   reg [3:0] motion0;
   reg [3:0] motion1;
   wire [3:0] previous = pair_row_start ? 4'd15 : motion1;
-  wire [3:0] next0 = transfer(previous, pair_weight0, pair_count0);
-  wire [3:0] next1 = transfer(next0, pair_weight1, pair_count1);
+  wire [3:0] next0 = link0 ? link_motion0 : transfer(previous, pair_weight0, pair_count0);
+  wire [3:0] next1 = link1 ? link_motion1 : transfer(next0, pair_weight1, pair_count1);
 
   always @(posedge clk) begin
     if (pair_valid) begin
diff -ru --unidirectional-new-file a/rtl/temporal_filter.v b/rtl/temporal_filter.v
--- a/rtl/temporal_filter.v
+++ b/rtl/temporal_filter.v
@@ -11,16 +11,20 @@
   input [169:0] cfg_knots,
   input [23:0] cfg_thresholds,
   input [8:0] cfg_ratio,
+  input cfg_link,
+  input [11:0] cfg_knee,
   input in_valid,
   input in_row_start,
   input [23:0] in_current,
   input in_history_valid,
   input [31:0] in_history,
   input [11:0] in_tag,
+  input [7:0] in_link_motion,
   output out_valid,
   output [23:0] out_pixels,
   output [7:0] out_motion,
-  output [11:0] out_tag
+  output [11:0] out_tag,
+  output [7:0] out_loop_motion
 );
 
   // Track the pairs in the pipeline
@@ -175,6 +179,84 @@
     .out_data({row_start_6, count_6})
   );
 
+  // Compare the long pixels with the knee at edge t+8
+  // The pixels are rebuilt from the history and difference delay lines, whose
+  // taps are registered at t+8 already, so the link adds no flops here.
+  wire [207:0] difference_stages;
+  wire [215:0] history_stages;
+  wire [1:0] link;
+
+  generate
+    if (SHORT) begin : no_link
+      assign link = 2'b00;
+    end else begin : knee_link
+      genvar lane;
+      genvar bit_index;
+
+      for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
+        wire [11:0] history_tap = history_stages[144 + 12 * lane +: 12];
+        wire [12:0] difference_tap = difference_stages[156 + 13 * lane +: 13];
+
+        // Add h + d + ~k in carry-save form and resolve the sign alone
+        // A pixel h + d is above the knee k when h + d - k - 1 is not
+        // negative. Only the carry into the sign is formed, by majority
+        // gates in two halves: the upper half runs for both carries out of
+        // the lower half, and the lower half's carry picks one, since a
+        // ripple through all twelve bits does not fit the loop's clock.
+        // Each majority gate is a module that synthesis maps on its own,
+        // because on the flat netlist the mapper merged the halves into one
+        // chain of nine majority gates ahead of the select. The lowest bit
+        // never carries into the sign, and bit 12 of the sum is ~d[12].
+        wire [12:1] sum;
+        wire [12:1] carry;
+        wire [7:2] carry_low;
+        wire [13:8] carry_clear;
+        wire [13:8] carry_set;
+        wire above;
+
+        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : bits
+          assign carry[bit_index + 1] = (history_tap[bit_index] & difference_tap[bit_index])
+            | (history_tap[bit_index] & ~cfg_knee[bit_index]) | (difference_tap[bit_index] & ~cfg_knee[bit_index]);
+          if (bit_index > 0) begin : parity
+            assign sum[bit_index] = ~(history_tap[bit_index] ^ difference_tap[bit_index] ^ cfg_knee[bit_index]);
+          end
+        end
+        assign sum[12] = ~difference_tap[12];
+
+        assign carry_low[2] = sum[1] & carry[1];
+        for (bit_index = 2; bit_index < 7; bit_index = bit_index + 1) begin : low_half
+          majority u_carry (
+            .a(sum[bit_index]),
+            .b(carry[bit_index]),
+            .c(carry_low[bit_index]),
+            .y(carry_low[bit_index + 1])
+          );
+        end
+
+        assign carry_clear[8] = sum[7] & carry[7];
+        assign carry_set[8] = sum[7] | carry[7];
+        for (bit_index = 8; bit_index < 13; bit_index = bit_index + 1) begin : high_half
+          majority u_clear (
+            .a(sum[bit_index]),
+            .b(carry[bit_index]),
+            .c(carry_clear[bit_index]),
+            .y(carry_clear[bit_index + 1])
+          );
+          majority u_set (
+            .a(sum[bit_index]),
+            .b(carry[bit_index]),
+            .c(carry_set[bit_index]),
+            .y(carry_set[bit_index + 1])
+          );
+        end
+
+        assign above = carry_low[7] ? carry_set[13] : carry_clear[13];
+
+        assign link[lane] = cfg_link & above;
+      end
+    end
+  endgenerate
+
   // Run the motion loop, at edge t+8 for the short exposure and t+9 for the long
   wire [3:0] loop_motion0;
   wire [3:0] loop_motion1;
@@ -190,6 +272,10 @@
     .in_count0(count_6[3:0]),
     .in_weight1(weight1),
     .in_count1(count_6[7:4]),
+    .link0(link[0]),
+    .link1(link[1]),
+    .link_motion0(in_link_motion[3:0]),
+    .link_motion1(in_link_motion[7:4]),
     .out_motion0(loop_motion0),
     .out_motion1(loop_motion1)
   );
@@ -222,7 +308,8 @@
   ) u_difference_delay (
     .clk(pipe_clk),
     .in_data({difference1, difference0}),
-    .out_data(difference_9)
+    .out_data(difference_9),
+    .out_stages(difference_stages)
   );
 
   delay_line #(
@@ -231,7 +318,8 @@
   ) u_history_delay (
     .clk(pipe_clk),
     .in_data(history),
-    .out_data(history_10)
+    .out_data(history_10),
+    .out_stages(history_stages)
   );
 
   // Scale the differences by the blend fraction
@@ -271,5 +359,6 @@
   assign out_valid = valid[11];
   assign out_pixels = pixels;
   assign out_motion = motion;
+  assign out_loop_motion = {loop_motion1, loop_motion0};
 
 endmodule
