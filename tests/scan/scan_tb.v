// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 9;
  localparam HALF_PERIOD = 25;
  localparam EXTRA_CYCLES = 256;
  localparam MAX_CYCLES = 8192;
  localparam PROGRESS_CYCLES = 256;

  // Clocks, both at the shift period
  reg pix_clk = 1'b0;
  reg pclk = 1'b0;

  // Functional inputs held at zero
  reg         pix_rst_n = 1'b1;
  reg         presetn = 1'b1;
  reg         pix_in_valid = 1'b0;
  reg  [23:0] pix_in_data = 24'd0;
  reg         pix_in_short = 1'b0;
  reg  [9:0]  pix_in_row = 10'd0;
  reg         pix_in_start = 1'b0;
  reg         pix_in_end = 1'b0;
  reg         hist_in_long_valid = 1'b0;
  reg  [31:0] hist_in_long_data = 32'd0;
  reg         hist_out_long_ready = 1'b0;
  reg         hist_in_short_valid = 1'b0;
  reg  [31:0] hist_in_short_data = 32'd0;
  reg         hist_out_short_ready = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg         scan_en = 1'b1;
  reg         scan_mode = 1'b1;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

  wire        mrg_out_valid;
  wire [31:0] mrg_out_data;
  wire [9:0]  mrg_out_row;
  wire        mrg_out_start;
  wire        mrg_out_end;
  wire        hist_in_long_ready;
  wire        hist_out_long_valid;
  wire [31:0] hist_out_long_data;
  wire        hist_in_short_ready;
  wire        hist_out_short_valid;
  wire [31:0] hist_out_short_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [CHAINS-1:0] scan_out;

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
    .hist_in_long_data(hist_in_long_data),
    .hist_in_long_ready(hist_in_long_ready),
    .hist_out_long_valid(hist_out_long_valid),
    .hist_out_long_data(hist_out_long_data),
    .hist_out_long_ready(hist_out_long_ready),
    .hist_in_short_valid(hist_in_short_valid),
    .hist_in_short_data(hist_in_short_data),
    .hist_in_short_ready(hist_in_short_ready),
    .hist_out_short_valid(hist_out_short_valid),
    .hist_out_short_data(hist_out_short_data),
    .hist_out_short_ready(hist_out_short_ready),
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

  // Chains as traced in the netlist
  integer length [0:CHAINS-1];
  reg [8*16-1:0] fault [0:CHAINS-1];
  integer trace_faults;

  // Bits shifted in and seen at the outputs, one word per cycle
  reg [CHAINS-1:0] applied [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] captured [0:MAX_CYCLES-1];

  integer cycles;
  integer failed_chains;
  reg [1023:0] chain_file;
  integer file;
  integer index;
  integer found;
  integer i;
  integer j;
  integer t;
  integer delay;
  reg [8*40-1:0] problem;

  // Read the traced chains, leaving a reason when the file is unusable
  task read_chains;
    output reg [8*40-1:0] reason;
    begin
      reason = "";
      file = 0;
      if (!$value$plusargs("chains=%s", chain_file)) begin
        reason = "no +chains=FILE given";
      end else begin
        file = $fopen(chain_file, "r");
        if (file == 0) begin
          reason = "the chain file cannot be opened";
        end
      end
      for (i = 0; i < CHAINS && reason == ""; i = i + 1) begin
        found = $fscanf(file, "%d %d %s\n", index, length[i], fault[i]);
        if (found != 3 || index != i) begin
          reason = "the chain file misses a chain";
        end
      end
      if (reason == "" && $fscanf(file, "faults %d\n", trace_faults) != 1) begin
        reason = "the chain file has no fault count";
      end
      if (file != 0) begin
        $fclose(file);
      end
    end
  endtask

  // Draw a pseudo-random sequence for each chain
  // Each chain has its own xorshift seed, so that a link into another chain
  // shows that chain's bits and not a shifted copy of the expected ones.
  task draw_patterns;
    reg [31:0] state [0:CHAINS-1];
    begin
      for (i = 0; i < CHAINS; i = i + 1) begin
        state[i] = 32'h9e3779b9 * (i + 1) ^ 32'h5bd1e995;
      end
      for (t = 0; t < cycles; t = t + 1) begin
        for (i = 0; i < CHAINS; i = i + 1) begin
          state[i] = state[i] ^ (state[i] << 13);
          state[i] = state[i] ^ (state[i] >> 17);
          state[i] = state[i] ^ (state[i] << 5);
          applied[t][i] = state[i][0];
        end
      end
    end
  endtask

  // Whether an output carries an input's bits at a delay
  // With known_only set, unknown output bits are passed over, but a quarter
  // of the margin must still be known.
  function carries;
    input integer output_chain;
    input integer input_chain;
    input integer shift;
    input known_only;
    integer step;
    integer known;
    reg bit_out;
    begin
      carries = 1'b1;
      known = 0;
      for (step = shift; step < cycles && carries; step = step + 1) begin
        bit_out = captured[step][output_chain];
        if (bit_out === 1'b0 || bit_out === 1'b1) begin
          known = known + 1;
        end
        if (bit_out !== applied[step - shift][input_chain] && !(known_only && bit_out !== 1'b0 && bit_out !== 1'b1)) begin
          carries = 1'b0;
        end
      end
      if (4 * known < EXTRA_CYCLES) begin
        carries = carries && !known_only;
      end
    end
  endfunction

  // Explain a chain whose output is not its input at its length
  task diagnose;
    input integer chain;
    integer mismatches;
    integer unknown;
    integer first;
    integer match_chain;
    integer match_delay;
    integer pass;
    integer partial;
    begin
      mismatches = 0;
      unknown = 0;
      first = -1;
      for (t = length[chain]; t < cycles; t = t + 1) begin
        if (captured[t][chain] !== applied[t - length[chain]][chain]) begin
          mismatches = mismatches + 1;
          if (first < 0) begin
            first = t;
          end
        end
        if (captured[t][chain] !== 1'b0 && captured[t][chain] !== 1'b1) begin
          unknown = unknown + 1;
        end
      end
      if (fault[chain] != "none") begin
        $display("    trace: %0s", fault[chain]);
      end
      if (first >= 0) begin
        $display("    %0d of %0d bits wrong from cycle %0d (%b, expected %b), %0d unknown", mismatches, cycles - length[chain], first,
                 captured[first][chain], applied[first - length[chain]][chain], unknown);
      end
      match_chain = -1;
      match_delay = -1;
      partial = 0;
      for (pass = 0; pass < 2 && match_chain < 0; pass = pass + 1) begin
        for (j = 0; j < CHAINS && match_chain < 0; j = j + 1) begin
          for (delay = 0; delay + EXTRA_CYCLES / 2 <= cycles && match_chain < 0; delay = delay + 1) begin
            if (carries(chain, j, delay, pass == 1)) begin
              match_chain = j;
              match_delay = delay;
              partial = pass;
            end
          end
        end
      end
      if (match_chain < 0) begin
        $display("    scan_out[%0d] carries no scan input at any delay", chain);
      end else begin
        $display("    scan_out[%0d] carries scan_in[%0d] delayed by %0d cycles%0s", chain, match_chain, match_delay,
                 partial ? " where it is known" : "");
      end
    end
  endtask

  initial begin
    read_chains(problem);
    if (problem != "") begin
      $display("SCAN FAIL: %0s", problem);
      $finish(0);
    end
    cycles = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      if (length[i] > cycles) begin
        cycles = length[i];
      end
    end
    cycles = cycles + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish(0);
    end
    draw_patterns;

    // Let the clock gate latches settle with both clocks low
    #(2 * HALF_PERIOD);

    // Shift, sampling each output just ahead of the rising edge
    $display("scan: shifting %0d cycles on %0d chains", cycles, CHAINS);
    for (t = 0; t < cycles; t = t + 1) begin
      scan_in = applied[t];
      #(HALF_PERIOD);
      captured[t] = scan_out;
      pix_clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      pix_clk = 1'b0;
      pclk = 1'b0;
      if ((t + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan: cycle %0d of %0d", t + 1, cycles);
      end
    end

    // Judge each chain
    failed_chains = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      if (fault[i] == "none" && carries(i, i, length[i], 1'b0)) begin
        $display("chain %0d: %0d flops, shift PASS", i, length[i]);
      end else begin
        $display("chain %0d: %0d flops, shift FAIL", i, length[i]);
        diagnose(i);
        failed_chains = failed_chains + 1;
      end
    end

    if (trace_faults > 0) begin
      $display("scan: trace faults: %0d", trace_faults);
    end
    if (failed_chains == 0 && trace_faults == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish(0);
  end

endmodule
