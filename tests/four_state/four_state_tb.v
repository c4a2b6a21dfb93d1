// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  localparam PIX_RESET_CYCLES = 6;
  localparam APB_RESET_CYCLES = 4;
  localparam SYNC_EDGES = 2;
  localparam CHECK_CYCLES = 600;
  localparam READY_TIMEOUT = 16;
  localparam REPORT_LIMIT = 10;

  // Clocks
  reg pix_clk = 1'b0;
  reg pclk = 1'b0;

  // The pixel period of 13.333 ns is split into halves of 6.666 and 6.667 ns
  // to keep it exact at a precision of 1 ps.
  always begin
    #6.666 pix_clk = 1'b1;
    #6.667 pix_clk = 1'b0;
  end

  always #20 pclk = ~pclk;

  // Inputs left undriven stay X
  reg         pix_rst_n;
  reg         presetn;
  reg         pix_in_valid;
  reg  [23:0] pix_in_data;
  reg         pix_in_short;
  reg  [9:0]  pix_in_row;
  reg         pix_in_start;
  reg         pix_in_end;
  reg         hist_in_long_valid;
  reg  [31:0] hist_in_long_data;
  reg         hist_out_long_ready;
  reg         hist_in_short_valid;
  reg  [31:0] hist_in_short_data;
  reg         hist_out_short_ready;
  reg  [11:0] apb_paddr;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [31:0] apb_pwdata;
  reg         scan_en;
  reg         scan_mode;
  reg  [8:0]  scan_in;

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
  wire [8:0]  scan_out;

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

  // Failure record
  integer failures = 0;
  string first_failure = "";

  task automatic fail(input string message);
    begin
      if (failures == 0) begin
        first_failure = message;
      end
      failures = failures + 1;
      if (failures <= REPORT_LIMIT) begin
        $display("four-state: %t: %0s", $realtime, message);
      end
    end
  endtask

  // Test with a reduction XOR, which is X for any X or Z bit, because
  // $isunknown in Icarus 13 reports known zeros of a concatenation as unknown.
  task automatic expect_known(input string name, input [31:0] value);
    begin
      if (^value === 1'bx) begin
        fail($sformatf("%0s is unknown", name));
      end
    end
  endtask

  task automatic expect_low(input string name, input value);
    begin
      if (value !== 1'b0) begin
        fail($sformatf("%0s is %b in reset, expected 0", name, value));
      end
    end
  endtask

  // Pixel side phases
  reg     pixel_in_reset = 1'b0;
  reg     pixel_checking = 1'b0;
  integer pixel_reset_edges = 0;
  integer pixel_checked_edges = 0;

  // Check the pixel side half a cycle after each rising edge
  always @(negedge pix_clk) begin
    if (pixel_in_reset) begin
      expect_low("mrg_out_valid", mrg_out_valid);
      expect_low("hist_in_long_ready", hist_in_long_ready);
      expect_low("hist_in_short_ready", hist_in_short_ready);
      expect_low("hist_out_long_valid", hist_out_long_valid);
      expect_low("hist_out_short_valid", hist_out_short_valid);
      pixel_reset_edges = pixel_reset_edges + 1;
    end
    if (pixel_checking) begin
      expect_known("mrg_out_valid", mrg_out_valid);
      expect_known("mrg_out_start", mrg_out_start);
      expect_known("mrg_out_end", mrg_out_end);
      expect_known("hist_in_long_ready", hist_in_long_ready);
      expect_known("hist_in_short_ready", hist_in_short_ready);
      expect_known("hist_out_long_valid", hist_out_long_valid);
      expect_known("hist_out_short_valid", hist_out_short_valid);
      expect_known("scan_out", scan_out);
      pixel_checked_edges = pixel_checked_edges + 1;
    end
  end

  // APB side phases
  reg     apb_in_reset = 1'b0;
  reg     apb_checking = 1'b0;
  integer apb_reset_edges = 0;
  integer apb_checked_edges = 0;

  // Check the APB side half a cycle after each rising edge
  always @(negedge pclk) begin
    if (apb_in_reset) begin
      expect_low("apb_pready", apb_pready);
      apb_reset_edges = apb_reset_edges + 1;
    end
    if (apb_checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("scan_out", scan_out);
      apb_checked_edges = apb_checked_edges + 1;
    end
  end

  // Reset the pixel side and start checking once the synchronizer releases
  task pixel_reset;
    begin
      pix_rst_n = 1'b0;
      pixel_in_reset = 1'b1;
      $display("four-state: %t: pix_rst_n low", $realtime);
      repeat (PIX_RESET_CYCLES) @(negedge pix_clk);
      pix_rst_n = 1'b1;
      $display("four-state: %t: pix_rst_n high", $realtime);
      repeat (SYNC_EDGES) @(posedge pix_clk);
      @(negedge pix_clk);
      pixel_in_reset = 1'b0;
      pixel_checking = 1'b1;
      $display("four-state: %t: pixel side out of reset, checking every pix_clk edge", $realtime);
    end
  endtask

  // Reset the APB side and start checking once the synchronizer releases
  task apb_reset;
    begin
      presetn = 1'b0;
      apb_in_reset = 1'b1;
      $display("four-state: %t: presetn low", $realtime);
      repeat (APB_RESET_CYCLES) @(negedge pclk);
      presetn = 1'b1;
      $display("four-state: %t: presetn high", $realtime);
      repeat (SYNC_EDGES) @(posedge pclk);
      @(negedge pclk);
      apb_in_reset = 1'b0;
      apb_checking = 1'b1;
      $display("four-state: %t: APB side out of reset, checking every pclk edge", $realtime);
    end
  endtask

  // Read STATUS with one APB transfer
  integer waited;

  task read_status;
    begin
      $display("four-state: %t: reading STATUS", $realtime);
      @(negedge pclk);
      apb_paddr = 12'h100;
      apb_pwrite = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1 && waited < READY_TIMEOUT) begin
        @(negedge pclk);
        waited = waited + 1;
      end
      if (apb_pready !== 1'b1) begin
        fail($sformatf("STATUS read got no apb_pready in %0d pclk cycles", READY_TIMEOUT));
      end else begin
        expect_known("apb_prdata", apb_prdata);
        if (apb_prdata !== 32'h0000_0040) begin
          fail($sformatf("STATUS reads %h, expected 00000040", apb_prdata));
        end
        if (apb_pslverr !== 1'b0) begin
          fail($sformatf("apb_pslverr is %b on the STATUS read, expected 0", apb_pslverr));
        end
        $display("four-state: %t: STATUS = %h, apb_pslverr = %b", $realtime, apb_prdata, apb_pslverr);
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'hxxx;
      apb_pwrite = 1'bx;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold functional mode and keep every stream idle
    scan_en = 1'b0;
    scan_mode = 1'b0;
    pix_in_valid = 1'b0;
    hist_in_long_valid = 1'b0;
    hist_in_short_valid = 1'b0;
    hist_out_long_ready = 1'b1;
    hist_out_short_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // Assert both resets after time zero so that the falling edge is seen
    #1;
    fork
      pixel_reset;
      apb_reset;
    join

    // Run idle with both sides out of reset
    repeat (CHECK_CYCLES) @(posedge pix_clk);
    $display("four-state: %t: %0d pix_clk and %0d pclk edges checked after reset", $realtime, pixel_checked_edges, apb_checked_edges);

    read_status;

    // Watch the outputs for a few more cycles
    repeat (20) @(posedge pclk);
    @(negedge pclk);

    $display("four-state: %0d pix_clk and %0d pclk edges checked in reset, %0d and %0d after it", pixel_reset_edges, apb_reset_edges, pixel_checked_edges, apb_checked_edges);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("four-state: %0d failed checks", failures);
      $display("FOUR-STATE FAIL: %0s", first_failure);
    end
    $finish(0);
  end

endmodule
