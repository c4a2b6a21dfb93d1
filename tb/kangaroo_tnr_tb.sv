// Kangaroo-TNR top-level testbench

`timescale 1ns / 1ps

module kangaroo_tnr_tb;

  // Vector limits
  localparam int StimulusDepth = 1 << 19;
  localparam int MergedDepth = 1 << 18;
  localparam int HistoryDepth = 1 << 18;
  localparam int ApbDepth = 1 << 12;
  localparam int DrainCycles = 2000;
  localparam int MaxLatency = 20;

  // APB op kinds
  localparam logic [3:0] OpWrite = 4'd1;
  localparam logic [3:0] OpWriteRefused = 4'd2;
  localparam logic [3:0] OpRead = 4'd3;
  localparam logic [3:0] OpUpdate = 4'd4;
  localparam logic [3:0] OpStatusClear = 4'd5;
  localparam logic [3:0] OpReadUnlisted = 4'd6;

  // Register addresses
  localparam logic [11:0] AddressUpdate = 12'h004;
  localparam logic [11:0] AddressRowWidth = 12'h008;
  localparam logic [11:0] AddressStatus = 12'h100;
  localparam logic [11:0] AddressStatusClear = 12'h104;

  // APB clock
  localparam real PclkPeriod = 40.0;
  localparam real PclkPhase = 7.0;
  localparam real ApbDriveDelay = 1.0;

  // Scan mode phase at the end of every run
  localparam int ScanResetCycles = 4;
  localparam int ScanWaitLimit = 16;
  localparam int ScanPollLimit = 40;
  localparam logic [31:0] RowWidthReset = 32'h0000_0500;
  localparam logic [31:0] PixelResetFlag = 32'h0000_0040;

  // Inputs held through the drain: no beat, DMA allowed and ready, resets released
  localparam logic [47:0] DrainLine = 48'h3F << 38;

  // Pixel side ports
  logic pix_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic pix_in_valid = 1'b0;
  logic [23:0] pix_in_data = '0;
  logic pix_in_short = 1'b0;
  logic [9:0] pix_in_row = '0;
  logic pix_in_start = 1'b0;
  logic pix_in_end = 1'b0;
  wire mrg_out_valid;
  wire [31:0] mrg_out_data;
  wire [9:0] mrg_out_row;
  wire mrg_out_start;
  wire mrg_out_end;

  // History stream ports
  logic hist_in_long_valid = 1'b0;
  logic [31:0] hist_in_long_data = '0;
  wire hist_in_long_ready;
  logic hist_in_short_valid = 1'b0;
  logic [31:0] hist_in_short_data = '0;
  wire hist_in_short_ready;
  wire hist_out_long_valid;
  wire [31:0] hist_out_long_data;
  logic hist_out_long_ready = 1'b0;
  wire hist_out_short_valid;
  wire [31:0] hist_out_short_data;
  logic hist_out_short_ready = 1'b0;

  // APB ports
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Scan ports
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  kangaroo_tnr dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_short(pix_in_short),
    .pix_in_row(pix_in_row),
    .pix_in_start(pix_in_start),
    .pix_in_end(pix_in_end),
    .mrg_out_valid(mrg_out_valid),
    .mrg_out_data(mrg_out_data),
    .mrg_out_row(mrg_out_row),
    .mrg_out_start(mrg_out_start),
    .mrg_out_end(mrg_out_end),
    .hist_in_long_valid(hist_in_long_valid),
    .hist_in_long_ready(hist_in_long_ready),
    .hist_in_long_data(hist_in_long_data),
    .hist_out_long_valid(hist_out_long_valid),
    .hist_out_long_ready(hist_out_long_ready),
    .hist_out_long_data(hist_out_long_data),
    .hist_in_short_valid(hist_in_short_valid),
    .hist_in_short_ready(hist_in_short_ready),
    .hist_in_short_data(hist_in_short_data),
    .hist_out_short_valid(hist_out_short_valid),
    .hist_out_short_ready(hist_out_short_ready),
    .hist_out_short_data(hist_out_short_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [31:0] counts [0:7];
  logic [47:0] stimulus [0:StimulusDepth-1];
  logic [95:0] apb_ops [0:ApbDepth-1];
  logic [71:0] merged [0:MergedDepth-1];
  logic [32:0] expected_long [0:HistoryDepth-1];
  logic [32:0] expected_short [0:HistoryDepth-1];

  // Run settings
  string test_name;
  string case_dir;
  real period_ns;
  real pix_high_ns;
  real pix_low_ns;
  real step_ns;
  int stimulus_count;
  int apb_count;
  int merged_count;
  int unspecified_pairs;
  int unspecified_words;
  int long_count;
  int short_count;
  bit workload;
  int window_start;
  int window_end;
  longint watchdog_ns;

  // Run state shared by the processes
  bit vectors_loaded = 1'b0;
  bit run_over = 1'b0;
  string failed_group = "";
  int pix_cycle = -1;
  logic [47:0] line_now = '0;
  bit pix_reset_acted = 1'b0;
  bit apb_reset_acted = 1'b0;
  int frames_started = 0;

  // DMA model
  logic [31:0] dma_long [$];
  logic [31:0] dma_short [$];

  // Write-back words offered before an edge and not taken at it
  bit held_long = 1'b0;
  bit held_short = 1'b0;
  logic [31:0] held_long_data;
  logic [31:0] held_short_data;

  // Last merged pair, which the outputs hold while mrg_out_valid is low
  bit pair_shown = 1'b0;
  logic [31:0] shown_data;
  logic [9:0] shown_row;

  // Check results
  int merged_seen = 0;
  int latency = -1;
  longint window_pixels = 0;
  int long_seen = 0;
  int short_seen = 0;
  int apb_ops_done = 0;
  int apb_transfers = 0;
  int apb_reads_checked = 0;
  longint interface_checks = 0;
  longint held_checks = 0;
  bit scan_done = 1'b0;

  // Report and end
  function automatic string verdict(input string group, input bit complete);
    if (failed_group == group)
      return "FAIL";
    if (complete)
      return "pass";
    return "incomplete";
  endfunction

  task automatic print_summary();
    $display("RESULT merged: %s, %0d of %0d pairs, latency %0d cycles, %0d with unspecified data",
             verdict("merged", merged_seen == merged_count), merged_seen, merged_count, latency,
             unspecified_pairs);
    $display("RESULT hist_out_long: %s, %0d of %0d words, %0d unspecified",
             verdict("hist_out_long", long_seen == long_count), long_seen, long_count, unspecified_words);
    $display("RESULT hist_out_short: %s, %0d of %0d words",
             verdict("hist_out_short", short_seen == short_count), short_seen, short_count);
    $display("RESULT apb: %s, %0d of %0d ops, %0d transfers, %0d reads compared",
             verdict("apb", apb_ops_done == apb_count), apb_ops_done, apb_count, apb_transfers, apb_reads_checked);
    $display("RESULT interface: %s, %0d cycles checked, %0d words held on hist_out",
             verdict("interface", 1'b1), interface_checks, held_checks);
    $display("RESULT scan: %s, resets in scan mode",
             verdict("scan", scan_done));
  endtask

  task automatic note(input string message);
    if (!run_over)
      $display("cycle %0d: %s", pix_cycle, message);
  endtask

  task automatic fail(input string group, input string message);
    if (!run_over) begin
      run_over = 1'b1;
      failed_group = group;
      $display("cycle %0d: %s: %s", pix_cycle, group, message);
      print_summary();
      $display("BENCH FAIL %s: %s", group, message);
      $finish;
    end
  endtask

  // Read the plusargs and the case files
  task automatic load_vectors();
    string case_root;
    int period_ps;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("setup", "no +test=NAME given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 1.0) begin
      fail("setup", "no usable +period_ns given");
      return;
    end
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case_dir = {case_root, "/", test_name};

    // Split the period into whole picoseconds so that it does not drift
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    pix_high_ns = (period_ps / 2) / 1000.0;
    pix_low_ns = (period_ps - period_ps / 2) / 1000.0;
    step_ns = period_ns / 8.0;

    // Read the counts first, over markers that show a missing file
    for (int i = 0; i < 8; i++)
      counts[i] = 32'hDEAD_0000 + i;
    $readmemh({case_dir, "/counts.hex"}, counts);
    for (int i = 0; i < 8; i++)
      if (counts[i] == 32'hDEAD_0000 + i) begin
        fail("setup", $sformatf("%s/counts.hex is missing or has fewer than 8 values", case_dir));
        return;
      end
    stimulus_count = int'(counts[0]);
    apb_count = int'(counts[1]);
    merged_count = int'(counts[2]);
    long_count = int'(counts[3]);
    short_count = int'(counts[4]);
    workload = counts[5] == 1;
    window_start = int'(counts[6]);
    window_end = int'(counts[7]);
    if (stimulus_count < 11 || stimulus_count >= StimulusDepth)
      fail("setup", $sformatf("stimulus count %0d outside 11..%0d", stimulus_count, StimulusDepth - 1));
    if (apb_count >= ApbDepth)
      fail("setup", $sformatf("APB op count %0d above %0d", apb_count, ApbDepth - 1));
    if (merged_count >= MergedDepth)
      fail("setup", $sformatf("merged pair count %0d above %0d", merged_count, MergedDepth - 1));
    if (long_count >= HistoryDepth || short_count >= HistoryDepth)
      fail("setup", $sformatf("history word counts %0d and %0d above %0d", long_count, short_count, HistoryDepth - 1));
    if (run_over)
      return;

    // Mark the lines past each file's end through its unused bits
    stimulus[stimulus_count - 1] = 48'hF << 44;
    stimulus[stimulus_count] = 48'hF << 44;
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    if (stimulus[stimulus_count - 1][47] != 1'b0 || stimulus[stimulus_count][47:44] != 4'hF)
      fail("setup", $sformatf("%s/stimulus.hex does not hold exactly %0d lines", case_dir, stimulus_count));
    if (stimulus[0][43:42] != 2'b00)
      fail("setup", "the first stimulus line does not hold both resets low");

    if (apb_count > 0)
      apb_ops[apb_count - 1] = 96'hFFFFFF;
    apb_ops[apb_count] = 96'hFFFFFF;
    $readmemh({case_dir, "/apb.hex"}, apb_ops);
    if ((apb_count > 0 && apb_ops[apb_count - 1][23:0] != 24'h0) || apb_ops[apb_count][23:0] != 24'hFFFFFF)
      fail("setup", $sformatf("%s/apb.hex does not hold exactly %0d ops", case_dir, apb_count));

    if (merged_count > 0)
      merged[merged_count - 1] = 72'hF << 44;
    merged[merged_count] = 72'hF << 44;
    $readmemh({case_dir, "/merged.hex"}, merged);
    if ((merged_count > 0 && merged[merged_count - 1][47:45] != 3'h0) || merged[merged_count][47:44] != 4'hF)
      fail("setup", $sformatf("%s/merged.hex does not hold exactly %0d pairs", case_dir, merged_count));

    if (long_count > 0) begin
      expected_long[long_count - 1] = '0;
      $readmemh({case_dir, "/hist_out_long.hex"}, expected_long);
      if (expected_long[long_count - 1] == '0) begin
        expected_long[long_count - 1] = '1;
        $readmemh({case_dir, "/hist_out_long.hex"}, expected_long);
        if (expected_long[long_count - 1] == '1)
          fail("setup", $sformatf("%s/hist_out_long.hex holds fewer than %0d words", case_dir, long_count));
      end
    end

    if (short_count > 0) begin
      expected_short[short_count - 1] = '0;
      $readmemh({case_dir, "/hist_out_short.hex"}, expected_short);
      if (expected_short[short_count - 1] == '0) begin
        expected_short[short_count - 1] = '1;
        $readmemh({case_dir, "/hist_out_short.hex"}, expected_short);
        if (expected_short[short_count - 1] == '1)
          fail("setup", $sformatf("%s/hist_out_short.hex holds fewer than %0d words", case_dir, short_count));
      end
    end

    if (workload && window_end <= window_start)
      fail("setup", $sformatf("empty throughput window %0d..%0d", window_start, window_end));

    watchdog_ns = longint'((stimulus_count + DrainCycles + 1000) * period_ns) + 100000;
    $display("test %s: %0d cycles at %0.3f ns, %0d APB ops, %0d merged pairs, %0d and %0d history words",
             test_name, stimulus_count, period_ns, apb_count, merged_count, long_count, short_count);
  endtask

  // Reduce instead of $isunknown, which some simulators get wrong on concatenations
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic bit reset_low_at(input int cycle);
    return cycle >= 0 && cycle < stimulus_count && !stimulus[cycle][42];
  endfunction

  function automatic bit presetn_low_at(input int cycle);
    return cycle >= 0 && cycle < stimulus_count && !stimulus[cycle][43];
  endfunction

  // Clocks
  initial begin : pixel_clock
    wait (vectors_loaded);
    forever begin
      #(pix_low_ns) pix_clk = 1'b1;
      #(pix_high_ns) pix_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(PclkPhase);
    forever begin
      pclk = 1'b1;
      #(PclkPeriod / 2.0);
      pclk = 1'b0;
      #(PclkPeriod / 2.0);
    end
  end

  // Watchdog
  initial begin : watchdog
    wait (vectors_loaded);
    #(watchdog_ns * 1.0);
    fail("watchdog", $sformatf("run still going after %0d ns", watchdog_ns));
  end

  // Drive one stimulus line
  task automatic apply_line(input int cycle);
    logic [47:0] line;

    line = cycle < stimulus_count ? stimulus[cycle] : DrainLine;
    pix_cycle = cycle;
    pix_in_data = line[23:0];
    pix_in_row = line[33:24];
    pix_in_valid = line[34];
    pix_in_short = line[35];
    pix_in_start = line[36];
    pix_in_end = line[37];
    hist_out_long_ready = line[40];
    hist_out_short_ready = line[41];
    scan_mode = line[44];

    // Report resets and frame starts
    if (cycle > 0 && line[42] && !line_now[42])
      note("pix_rst_n released");
    if (cycle > 0 && !line[42] && line_now[42])
      note("pix_rst_n asserted");
    if (cycle > 0 && line[43] && !line_now[43])
      note("presetn released");
    if (cycle > 0 && !line[43] && line_now[43])
      note("presetn asserted");
    if (line[44] != line_now[44])
      note($sformatf("scan_mode %0d", line[44]));
    if (line[45])
      note("pix_rst_n pulsed before the next edge");
    if (line[46])
      note("DMA restarted, its queued words dropped");
    if (line[34] && line[36] && !line[35] && line[33:24] == 10'd0) begin
      frames_started++;
      note($sformatf("frame %0d starts, %0d merged pairs and %0d history words checked",
           frames_started, merged_seen, long_seen + short_seen));
    end
    if (cycle == stimulus_count)
      note($sformatf("stimulus done, draining for %0d cycles", DrainCycles));

    pix_rst_n = line[42] && !line[45];
    presetn = line[43];
    line_now = line;
  endtask

  // Check the outputs loaded at one edge
  task automatic check_outputs(input int edge_index);
    bit quiet;
    logic [71:0] expected;
    int input_cycle;
    int pair_latency;
    logic [43:0] got;

    if (reset_low_at(edge_index))
      pix_reset_acted = 1'b1;
    if (!pix_reset_acted)
      return;
    interface_checks++;

    // Check that a word offered and not taken is offered again, unchanged
    if (!reset_low_at(edge_index)) begin
      if (held_long && (hist_out_long_valid !== 1'b1 || hist_out_long_data !== held_long_data))
        fail("interface", $sformatf("hist_out_long word %08h not taken at edge %0d, then valid %b data %08h",
             held_long_data, edge_index, hist_out_long_valid, hist_out_long_data));
      if (held_short && (hist_out_short_valid !== 1'b1 || hist_out_short_data !== held_short_data))
        fail("interface", $sformatf("hist_out_short word %08h not taken at edge %0d, then valid %b data %08h",
             held_short_data, edge_index, hist_out_short_valid, hist_out_short_data));
      held_checks += held_long + held_short;
    end

    if (unknown({mrg_out_valid, hist_out_long_valid, hist_out_short_valid, hist_in_long_ready, hist_in_short_ready}))
      fail("interface", $sformatf("unknown control output after edge %0d: mrg_out_valid %b hist_out valid %b%b hist_in ready %b%b",
           edge_index, mrg_out_valid, hist_out_long_valid, hist_out_short_valid, hist_in_long_ready, hist_in_short_ready));
    quiet = reset_low_at(edge_index) || reset_low_at(edge_index - 1) || reset_low_at(edge_index - 2);
    if (quiet && (mrg_out_valid || hist_out_long_valid || hist_out_short_valid || hist_in_long_ready || hist_in_short_ready))
      fail("interface", $sformatf("output active within two edges of pix_rst_n after edge %0d: mrg_out_valid %b hist_out valid %b%b hist_in ready %b%b",
           edge_index, mrg_out_valid, hist_out_long_valid, hist_out_short_valid, hist_in_long_ready, hist_in_short_ready));

    // Check the marks and the held pair between pairs
    if (!mrg_out_valid) begin
      if (unknown({mrg_out_start, mrg_out_end}) || mrg_out_start || mrg_out_end)
        fail("interface", $sformatf("mrg_out_start %b and mrg_out_end %b after edge %0d while mrg_out_valid is low",
             mrg_out_start, mrg_out_end, edge_index));
      if (pair_shown && (mrg_out_data !== shown_data || mrg_out_row !== shown_row))
        fail("interface", $sformatf("data %h row %0d after edge %0d while mrg_out_valid is low, not the last pair's data %08h row %0d",
             mrg_out_data, mrg_out_row, edge_index, shown_data, shown_row));
      return;
    end

    // Compare the merged pair
    if (unknown({mrg_out_data, mrg_out_row, mrg_out_start, mrg_out_end}))
      fail("merged", $sformatf("unknown merged pair after edge %0d: data %h row %h start %b end %b",
           edge_index, mrg_out_data, mrg_out_row, mrg_out_start, mrg_out_end));
    got = {mrg_out_end, mrg_out_start, mrg_out_row, mrg_out_data};
    if (merged_seen >= merged_count)
      fail("merged", $sformatf("pair after edge %0d beyond the %0d expected: data %08h row %0d start %b end %b",
           edge_index, merged_count, mrg_out_data, mrg_out_row, mrg_out_start, mrg_out_end));
    expected = merged[merged_seen];
    input_cycle = int'(expected[71:48]);
    pair_latency = edge_index - input_cycle;
    // A pair marked at bit 44 has unspecified data, so only its row and flags count
    if (expected[44])
      unspecified_pairs++;
    if (expected[44] ? got[43:32] != expected[43:32] : got != expected[43:0])
      fail("merged", $sformatf("pair %0d (input cycle %0d, output edge %0d, latency %0d): expected data %08h row %0d start %b end %b, got data %08h row %0d start %b end %b",
           merged_seen, input_cycle, edge_index, pair_latency,
           expected[31:0], expected[41:32], expected[42], expected[43],
           mrg_out_data, mrg_out_row, mrg_out_start, mrg_out_end));
    if (latency < 0) begin
      latency = pair_latency;
      note($sformatf("first merged pair, latency %0d cycles", latency));
      if (latency < 1 || latency > MaxLatency)
        fail("merged", $sformatf("latency %0d outside 1..%0d", latency, MaxLatency));
    end else if (pair_latency != latency) begin
      fail("merged", $sformatf("pair %0d (input cycle %0d) has latency %0d, earlier pairs %0d",
           merged_seen, input_cycle, pair_latency, latency));
    end
    if (input_cycle >= window_start && input_cycle < window_end)
      window_pixels += 2;
    merged_seen++;
    pair_shown = 1'b1;
    shown_data = mrg_out_data;
    shown_row = mrg_out_row;
  endtask

  task automatic check_history_word(input bit is_short, input logic [31:0] data, input int edge_index);
    string group;
    int seen;
    int total;
    logic [32:0] expected;

    group = is_short ? "hist_out_short" : "hist_out_long";
    seen = is_short ? short_seen : long_seen;
    total = is_short ? short_count : long_count;
    if (unknown(data))
      fail(group, $sformatf("unknown word %h taken at edge %0d", data, edge_index));
    if (seen >= total)
      fail(group, $sformatf("word %08h taken at edge %0d beyond the %0d expected", data, edge_index, total));
    expected = is_short ? expected_short[seen] : expected_long[seen];
    if (expected[32])
      unspecified_words++;
    if (!expected[32] && data != expected[31:0])
      fail(group, $sformatf("word %0d taken at edge %0d: expected %08h, got %08h", seen, edge_index, expected[31:0], data));
    if (is_short)
      short_seen++;
    else
      long_seen++;
  endtask

  // Offer history words and record the transfers of the coming edge
  task automatic exchange_history(input int cycle);
    bit pin_reset;
    bit long_in;
    bit short_in;
    bit long_out;
    bit short_out;

    // Forget the words held at the last edge
    held_long = 1'b0;
    held_short = 1'b0;

    // Empty the queues while the DMA is restarted
    if (!pix_rst_n || line_now[45] || line_now[46]) begin
      dma_long.delete();
      dma_short.delete();
    end

    hist_in_long_valid = line_now[38] && dma_long.size() > 0;
    hist_in_long_data = dma_long.size() > 0 ? dma_long[0] : 32'h0;
    hist_in_short_valid = line_now[39] && dma_short.size() > 0;
    hist_in_short_data = dma_short.size() > 0 ? dma_short[0] : 32'h0;

    if (!pix_reset_acted)
      return;

    // Check the reset rules that hold within the cycle
    if (unknown({hist_in_long_ready, hist_in_short_ready, hist_out_long_valid, hist_out_short_valid}))
      fail("interface", $sformatf("unknown handshake output before edge %0d: hist_in ready %b%b hist_out valid %b%b",
           cycle, hist_in_long_ready, hist_in_short_ready, hist_out_long_valid, hist_out_short_valid));
    if (apb_reset_acted && unknown(apb_pready))
      fail("interface", $sformatf("apb_pready unknown before edge %0d", cycle));
    pin_reset = !pix_rst_n || line_now[45];
    if (pin_reset && (mrg_out_valid || hist_out_long_valid || hist_out_short_valid || hist_in_long_ready || hist_in_short_ready))
      fail("interface", $sformatf("output active after pix_rst_n fell before edge %0d: mrg_out_valid %b hist_out valid %b%b hist_in ready %b%b",
           cycle, mrg_out_valid, hist_out_long_valid, hist_out_short_valid, hist_in_long_ready, hist_in_short_ready));
    if (pin_reset && (mrg_out_start !== 1'b0 || mrg_out_end !== 1'b0))
      fail("interface", $sformatf("mrg_out_start %b and mrg_out_end %b after pix_rst_n fell before edge %0d",
           mrg_out_start, mrg_out_end, cycle));
    if (apb_reset_acted && presetn_low_at(cycle) && presetn_low_at(cycle - 1) && apb_pready)
      fail("interface", $sformatf("apb_pready high while presetn is low before edge %0d", cycle));

    long_in = hist_in_long_valid && hist_in_long_ready;
    short_in = hist_in_short_valid && hist_in_short_ready;
    long_out = hist_out_long_valid && hist_out_long_ready;
    short_out = hist_out_short_valid && hist_out_short_ready;

    // Note the words offered and not taken at the coming edge
    if (!pin_reset) begin
      held_long = hist_out_long_valid && !hist_out_long_ready;
      held_short = hist_out_short_valid && !hist_out_short_ready;
      held_long_data = hist_out_long_data;
      held_short_data = hist_out_short_data;
    end

    if (long_out)
      check_history_word(1'b0, hist_out_long_data, cycle);
    if (short_out)
      check_history_word(1'b1, hist_out_short_data, cycle);

    // Serve the previous frame's words in order
    if (long_in)
      void'(dma_long.pop_front());
    if (short_in)
      void'(dma_short.pop_front());
    if (long_out)
      dma_long.push_back(hist_out_long_data);
    if (short_out)
      dma_short.push_back(hist_out_short_data);
  endtask

  // Judge the run at the end of the drain
  task automatic finish_run();
    real mpixels_per_s;
    logic [71:0] next_pair;
    logic [95:0] open_op;

    if (merged_seen != merged_count) begin
      next_pair = merged[merged_seen];
      fail("merged", $sformatf("%0d of %0d pairs seen by the end of the drain; next expected from input cycle %0d: data %08h row %0d",
           merged_seen, merged_count, next_pair[71:48], next_pair[31:0], next_pair[41:32]));
    end
    if (long_seen != long_count)
      fail("hist_out_long", $sformatf("%0d of %0d words seen by the end of the drain; next expected %08h",
           long_seen, long_count, expected_long[long_seen]));
    if (short_seen != short_count)
      fail("hist_out_short", $sformatf("%0d of %0d words seen by the end of the drain; next expected %08h",
           short_seen, short_count, expected_short[short_seen]));
    if (apb_ops_done != apb_count) begin
      open_op = apb_ops[apb_ops_done];
      fail("apb", $sformatf("%0d of %0d ops done by the end of the drain; op %0d (kind %0d, address %03h, from cycle %0d) not finished",
           apb_ops_done, apb_count, apb_ops_done, open_op[95:92], open_op[67:56], open_op[91:68]));
    end
    if (workload && latency < 0)
      fail("merged", "no merged pair in the workload run");
    if (run_over)
      return;

    scan_reset_phase();
    if (run_over)
      return;

    print_summary();
    if (workload) begin
      mpixels_per_s = window_pixels * 1000.0 / ((window_end - window_start) * period_ns);
      $display("throughput window cycles %0d to %0d: %0d merged pixels", window_start, window_end, window_pixels);
      $display("FIGURE merged_mpixels_per_s %0.3f", mpixels_per_s);
      $display("FIGURE latency_cycles %0d", latency);
    end
    run_over = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Scan mode: both reset pins act on the logic without their synchronizers
  task automatic expect_pixel_outputs_low(input string when);
    if (mrg_out_valid !== 1'b0 || mrg_out_start !== 1'b0 || mrg_out_end !== 1'b0 ||
        hist_out_long_valid !== 1'b0 || hist_out_short_valid !== 1'b0 ||
        hist_in_long_ready !== 1'b0 || hist_in_short_ready !== 1'b0)
      fail("scan", $sformatf("%s: mrg_out valid %b start %b end %b, hist_out valid %b%b, hist_in ready %b%b",
           when, mrg_out_valid, mrg_out_start, mrg_out_end, hist_out_long_valid, hist_out_short_valid,
           hist_in_long_ready, hist_in_short_ready));
  endtask

  task automatic scan_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic error;

    apb_transfer(write, address, data, read_data, error, ScanWaitLimit);
    apb_idle();
    if (error !== 1'b0)
      fail("scan", $sformatf("%s of %03h in scan mode: pslverr %b", write ? "write" : "read", address, error));
  endtask

  task automatic scan_reset_phase();
    logic [31:0] read_data;
    int polls;

    note("scan_mode raised, resets now act without their synchronizers");
    scan_mode = 1'b1;
    repeat (2) @(posedge pclk);

    // Hold presetn low for a few pclk cycles
    @(negedge pclk);
    presetn = 1'b0;
    #(ApbDriveDelay);
    for (int i = 0; i < ScanResetCycles; i++) begin
      if (apb_pready !== 1'b0)
        fail("scan", $sformatf("apb_pready %b while presetn is low in scan mode", apb_pready));
      @(negedge pclk);
    end
    presetn = 1'b1;
    note("presetn released in scan mode");

    // Access in the first pclk cycle after the release
    scan_access(1'b0, AddressRowWidth, 32'h0, read_data);
    if (read_data !== RowWidthReset)
      fail("scan", $sformatf("ROW_WIDTH reads %08h after presetn in scan mode, expected its reset value %08h",
           read_data, RowWidthReset));

    // Hold pix_rst_n low for a few pix_clk cycles
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    #(step_ns);
    expect_pixel_outputs_low("pix_rst_n low in scan mode");
    repeat (ScanResetCycles) begin
      @(negedge pix_clk);
      expect_pixel_outputs_low("pix_rst_n low in scan mode");
    end
    pix_rst_n = 1'b1;
    note("pix_rst_n released in scan mode");

    // Read the reset flag, clear it and read STATUS again
    repeat (6) @(posedge pclk);
    scan_access(1'b0, AddressStatus, 32'h0, read_data);
    if (read_data !== PixelResetFlag)
      fail("scan", $sformatf("STATUS reads %08h after pix_rst_n in scan mode, expected %08h", read_data, PixelResetFlag));
    scan_access(1'b1, AddressStatusClear, PixelResetFlag, read_data);
    polls = 0;
    do begin
      if (polls >= ScanPollLimit)
        fail("scan", $sformatf("status clear still busy after %0d polls in scan mode", ScanPollLimit));
      polls++;
      scan_access(1'b0, AddressStatusClear, 32'h0, read_data);
    end while (read_data[8] && !run_over);
    scan_access(1'b0, AddressStatus, 32'h0, read_data);
    if (read_data !== 32'h0)
      fail("scan", $sformatf("STATUS reads %08h after the clear in scan mode, expected 0", read_data));

    repeat (2) @(posedge pclk);
    scan_mode = 1'b0;
    scan_done = 1'b1;
    note("scan_mode phase done");
  endtask

  // Pixel side: stimulus, DMA and output checks
  task automatic run_cycles();
    apply_line(0);
    #(step_ns);
    exchange_history(0);

    for (int cycle = 1; cycle < stimulus_count + DrainCycles; cycle++) begin
      @(negedge pix_clk);
      check_outputs(cycle - 1);
      apply_line(cycle);

      // End a pulse within the low phase, well before the edge
      if (line_now[45]) begin
        #(step_ns / 2.0);
        pix_rst_n = 1'b1;
        #(step_ns / 2.0);
      end else begin
        #(step_ns);
      end
      exchange_history(cycle);
    end

    @(negedge pix_clk);
    check_outputs(stimulus_count + DrainCycles - 1);
    finish_run();
  endtask

  initial begin : pixel_side
    load_vectors();
    if (!run_over) begin
      vectors_loaded = 1'b1;
      run_cycles();
    end
  end

  // APB master
  always @(posedge pclk)
    if (!presetn)
      apb_reset_acted <= 1'b1;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, input int wait_limit = 0);
    bit done;
    int waited;

    #(ApbDriveDelay);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;

    @(posedge pclk);
    if (!presetn)
      fail("apb", $sformatf("presetn asserted during the setup phase of a transfer to %03h", address));
    #(ApbDriveDelay);
    apb_penable = 1'b1;

    // Sample mid-cycle, where the slave's outputs are settled
    done = 1'b0;
    waited = 0;
    while (!done) begin
      if (wait_limit > 0 && waited >= wait_limit)
        fail("apb", $sformatf("apb_pready still low after %0d pclk cycles in a transfer to %03h", wait_limit, address));
      waited++;
      @(negedge pclk);
      if (apb_reset_acted && unknown(apb_pready))
        fail("interface", $sformatf("apb_pready unknown in a transfer to %03h", address));
      done = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      if (!presetn)
        fail("apb", $sformatf("presetn asserted during a transfer to %03h", address));
    end

    if (unknown(error) || (!write && unknown(read_data)))
      fail("interface", $sformatf("unknown APB response from %03h: pslverr %b prdata %h", address, error, read_data));
    apb_transfers++;
  endtask

  task automatic apb_idle();
    #(ApbDriveDelay);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic expect_error(input int index, input string what, input logic [11:0] address,
                              input logic error, input logic expected);
    if (error !== expected)
      fail("apb", $sformatf("op %0d, %s %03h: pslverr %b, expected %b", index, what, address, error, expected));
  endtask

  task automatic run_op(input int index);
    logic [95:0] op;
    logic [3:0] kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;

    op = apb_ops[index];
    kind = op[95:92];
    address = op[67:56];
    data = op[55:24];

    case (kind)
      OpWrite, OpWriteRefused: begin
        apb_transfer(1'b1, address, data, read_data, error);
        expect_error(index, "write", address, error, kind == OpWriteRefused);
      end

      OpRead: begin
        apb_transfer(1'b0, address, 32'h0, read_data, error);
        expect_error(index, "read", address, error, 1'b0);
        if (read_data != data)
          fail("apb", $sformatf("op %0d, read %03h: expected %08h, got %08h", index, address, data, read_data));
        apb_reads_checked++;
      end

      OpReadUnlisted: begin
        apb_transfer(1'b0, address, 32'h0, read_data, error);
        expect_error(index, "read of unlisted", address, error, 1'b1);
      end

      OpUpdate: begin
        apb_transfer(1'b1, AddressUpdate, 32'h1, read_data, error);
        expect_error(index, "write", AddressUpdate, error, 1'b0);
        do begin
          apb_transfer(1'b0, AddressUpdate, 32'h0, read_data, error);
          expect_error(index, "poll", AddressUpdate, error, 1'b0);
        end while (!read_data[1]);
        apb_transfer(1'b1, AddressUpdate, 32'h0, read_data, error);
        expect_error(index, "write", AddressUpdate, error, 1'b0);
        do begin
          apb_transfer(1'b0, AddressUpdate, 32'h0, read_data, error);
          expect_error(index, "poll", AddressUpdate, error, 1'b0);
        end while (read_data[1]);
      end

      OpStatusClear: begin
        apb_transfer(1'b1, AddressStatusClear, data, read_data, error);
        expect_error(index, "write", AddressStatusClear, error, 1'b0);
        do begin
          apb_transfer(1'b0, AddressStatusClear, 32'h0, read_data, error);
          expect_error(index, "poll", AddressStatusClear, error, 1'b0);
        end while (read_data[8]);
      end

      default:
        fail("apb", $sformatf("op %0d has unknown kind %0d", index, kind));
    endcase

    apb_idle();
    apb_ops_done++;
    note($sformatf("APB op %0d done (kind %0d, address %03h)", index, kind, address));
  endtask

  initial begin : apb_side
    logic [95:0] op;

    wait (vectors_loaded);
    for (int index = 0; index < apb_count; index++) begin
      op = apb_ops[index];
      do
        @(posedge pclk);
      while (!(presetn && pix_cycle >= int'(op[91:68])));
      run_op(index);
    end
  end

endmodule
