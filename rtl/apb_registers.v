// APB register file

module apb_registers (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [11:0]  apb_paddr,
  input              apb_psel,
  input              apb_penable,
  input              apb_pwrite,
  input      [27:0]  apb_pwdata,
  output reg [31:0]  apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  output reg         control_history,
  output reg [7:0]   row_width,
  output reg [2:0]   stagger,
  output reg [8:0]   ratio,
  output reg [23:0]  thresholds,
  output reg [11:0]  knee,
  output reg [7:0]   slope,
  output reg [3:0]   motion_limit,
  output reg [9:0]   frame_height,
  output     [169:0] knots,
  output reg         update_request,
  input              update_acknowledge,
  input      [6:0]   status_flags,
  output reg         clear_request,
  output reg [6:0]   clear_mask,
  input              clear_acknowledge
);

  // Write select bits
  localparam CONTROL = 0;
  localparam UPDATE = 1;
  localparam ROW_WIDTH = 2;
  localparam STAGGER = 3;
  localparam RATIO = 4;
  localparam THRESHOLD = 5;
  localparam MERGE = 6;
  localparam FRAME_HEIGHT = 7;
  localparam STATUS_CLEAR = 8;
  localparam KNOT0 = 9;
  localparam SELECTS = 26;

  // Address decode
  wire [9:0] word = apb_paddr[11:2];
  wire       aligned = apb_paddr[1:0] == 2'b00;

  wire hit_control = aligned & (word == 10'h000);
  wire hit_update = aligned & (word == 10'h001);
  wire hit_row_width = aligned & (word == 10'h002);
  wire hit_stagger = aligned & (word == 10'h003);
  wire hit_ratio = aligned & (word == 10'h004);
  wire hit_threshold = aligned & (word == 10'h005);
  wire hit_merge = aligned & (word == 10'h006);
  wire hit_frame_height = aligned & (word == 10'h007);
  wire hit_status = aligned & (word == 10'h040);
  wire hit_status_clear = aligned & (word == 10'h041);

  wire [16:0] hit_knot;

  genvar i;

  generate
    for (i = 0; i < 17; i = i + 1) begin : knot_decode
      assign hit_knot[i] = aligned & (word == 10'h010 + i);
    end
  endgenerate

  wire hit_config = hit_control | hit_row_width | hit_stagger | hit_ratio | hit_threshold | hit_merge | hit_frame_height | (|hit_knot);
  wire listed = hit_config | hit_update | hit_status | hit_status_clear;

  // Refuse unlisted addresses and writes that would disturb a handshake
  wire update_busy = update_request | update_acknowledge;
  wire clear_busy = clear_request | clear_acknowledge;
  wire refused = ~listed | (apb_pwrite & hit_config & update_busy) | (apb_pwrite & hit_status_clear & clear_busy);

  wire [SELECTS-1:0] hit_write = {
    hit_knot,
    hit_status_clear,
    hit_frame_height,
    hit_merge,
    hit_threshold,
    hit_ratio,
    hit_stagger,
    hit_row_width,
    hit_update,
    hit_control
  };

  // Read data
  reg [31:0] read_value;
  integer k;

  always @(*) begin
    read_value = 32'd0;
    if (hit_control) read_value = {31'd0, control_history};
    if (hit_update) read_value = {30'd0, update_acknowledge, update_request};
    if (hit_row_width) read_value = {21'd0, row_width, 3'd0};
    if (hit_stagger) read_value = {29'd0, stagger};
    if (hit_ratio) read_value = {23'd0, ratio};
    if (hit_threshold) read_value = {8'd0, thresholds};
    if (hit_merge) read_value = {4'd0, motion_limit, slope, 4'd0, knee};
    if (hit_frame_height) read_value = {22'd0, frame_height};
    if (hit_status) read_value = {25'd0, status_flags};
    if (hit_status_clear) read_value = {23'd0, clear_busy, 1'b0, clear_mask & {7{clear_busy}}};
    for (k = 0; k < 17; k = k + 1) begin
      if (hit_knot[k]) read_value = {22'd0, knots[10*k +: 10]};
    end
  end

  // Capture the transfer in its setup phase
  // A transfer that waits for apb_pready is captured again on every waiting
  // clock, so that it sees the registers as they are when it completes.
  wire capture = apb_psel & ~(apb_penable & apb_pready);
  wire capture_clk;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  reg [27:0]        write_data;
  reg [SELECTS-1:0] write_select;

  always @(posedge capture_clk) begin
    apb_prdata <= read_value;
    write_data <= apb_pwdata;
  end

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pslverr <= 1'b0;
      write_select <= {SELECTS{1'b0}};
    end else begin
      apb_pslverr <= refused;
      write_select <= hit_write & {SELECTS{apb_pwrite & ~refused}};
    end
  end

  // Write at the end of the access phase
  wire               access_end = apb_psel & apb_penable & apb_pready;
  wire [SELECTS-1:0] write_enable = write_select & {SELECTS{access_end}};

  // Load reset values once both handshakes are idle
  // presetn withdraws both requests at once, but the pixel side may still be
  // copying the configuration. The synchronized acknowledges read 0 for two
  // edges after the release, so the idle test waits for the fourth edge.
  // apb_pready rises one edge after the load, so that a waiting transfer
  // captures the reset values.
  reg       reset_pending;
  reg [1:0] settle_count;
  wire      handshakes_idle = ~update_acknowledge & ~clear_acknowledge;
  wire      load_defaults = reset_pending & (settle_count == 2'd3) & handshakes_idle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      settle_count <= 2'd0;
      apb_pready <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      if (load_defaults) begin
        reset_pending <= 1'b0;
      end
      apb_pready <= ~reset_pending;
    end
  end

  // Update request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_request <= 1'b0;
    end else if (write_enable[UPDATE]) begin
      update_request <= write_data[0];
    end
  end

  // Clear request, withdrawn by its acknowledge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else if (write_enable[STATUS_CLEAR]) begin
      clear_request <= 1'b1;
    end else if (clear_acknowledge) begin
      clear_request <= 1'b0;
    end
  end

  // Configuration registers, each on its own gated clock
  wire control_clk;
  wire row_width_clk;
  wire stagger_clk;
  wire ratio_clk;
  wire threshold_clk;
  wire merge_clk;
  wire frame_height_clk;
  wire clear_mask_clk;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(write_enable[CONTROL] | load_defaults),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always @(posedge control_clk) begin
    control_history <= load_defaults ? 1'b0 : write_data[0];
  end

  clock_gate u_row_width_gate (
    .clk(clk),
    .enable(write_enable[ROW_WIDTH] | load_defaults),
    .test_enable(scan_en),
    .gated_clk(row_width_clk)
  );

  always @(posedge row_width_clk) begin
    row_width <= load_defaults ? 8'd160 : write_data[10:3];
  end

  clock_gate u_stagger_gate (
    .clk(clk),
    .enable(write_enable[STAGGER] | load_defaults),
    .test_enable(scan_en),
    .gated_clk(stagger_clk)
  );

  always @(posedge stagger_clk) begin
    stagger <= load_defaults ? 3'd4 : write_data[2:0];
  end

  clock_gate u_ratio_gate (
    .clk(clk),
    .enable(write_enable[RATIO] | load_defaults),
    .test_enable(scan_en),
    .gated_clk(ratio_clk)
  );

  always @(posedge ratio_clk) begin
    ratio <= load_defaults ? 9'h100 : write_data[8:0];
  end

  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(write_enable[THRESHOLD] | load_defaults),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always @(posedge threshold_clk) begin
    thresholds <= load_defaults ? 24'h40_20_10 : write_data[23:0];
  end

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(write_enable[MERGE] | load_defaults),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always @(posedge merge_clk) begin
    knee <= load_defaults ? 12'd3072 : write_data[11:0];
    slope <= load_defaults ? 8'd16 : write_data[23:16];
    motion_limit <= load_defaults ? 4'd8 : write_data[27:24];
  end

  clock_gate u_frame_height_gate (
    .clk(clk),
    .enable(write_enable[FRAME_HEIGHT] | load_defaults),
    .test_enable(scan_en),
    .gated_clk(frame_height_clk)
  );

  always @(posedge frame_height_clk) begin
    frame_height <= load_defaults ? 10'd960 : write_data[9:0];
  end

  generate
    for (i = 0; i < 17; i = i + 1) begin : knot_register
      wire      knot_clk;
      reg [9:0] value;

      clock_gate u_knot_gate (
        .clk(clk),
        .enable(write_enable[KNOT0 + i] | load_defaults),
        .test_enable(scan_en),
        .gated_clk(knot_clk)
      );

      always @(posedge knot_clk) begin
        value <= load_defaults ? 10'd16 + 10'd4 * i : write_data[9:0];
      end

      assign knots[10*i +: 10] = value;
    end
  endgenerate

  // Clear mask, held while the clear is busy
  clock_gate u_clear_mask_gate (
    .clk(clk),
    .enable(write_enable[STATUS_CLEAR] | load_defaults),
    .test_enable(scan_en),
    .gated_clk(clear_mask_clk)
  );

  always @(posedge clear_mask_clk) begin
    clear_mask <= load_defaults ? 7'd0 : write_data[6:0];
  end

endmodule
