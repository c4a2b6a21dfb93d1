// Prefetch FIFO occupancy check

module fifo_bound_check #(
  parameter BOUND = 512
) (
  input ready,
  input taken,
  input [2:0] taken_delay,
  input [9:0] held,
  input [9:0] available
);

  // Widen the sums so that a count that wraps cannot pass the bound
  wire [11:0] held_before = {2'd0, held} + {11'd0, taken};
  wire [11:0] in_flight = {2'd0, available} + {11'd0, taken_delay[0]} + {11'd0, taken_delay[1]} + {11'd0, taken_delay[2]};

  // Bound the words held, with the two facts that make it inductive
  // Ready may only be high with room for the word it can take, and every
  // word counted in held is either available or still in taken_delay.
  always @* begin
    assert (held_before <= BOUND);
    assert (!ready || held_before < BOUND);
    assert ({2'd0, held} == in_flight);
  end

endmodule

// SRAM macro with its outputs left free
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output [31:0] dout1
);
endmodule

// Check the prefetch branch of every history_fifo
bind history_fifo fifo_bound_check #(
  .BOUND(`FIFO_BOUND)
) u_bound_check (
  .ready(prefetch.ready),
  .taken(prefetch.taken),
  .taken_delay(prefetch.taken_delay),
  .held(prefetch.held),
  .available(prefetch.available)
);
