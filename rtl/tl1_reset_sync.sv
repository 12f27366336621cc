// Reset synchronizer

module tl1_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic pin_low;

  // Sample the pin twice
  // Both edges of the reset are retimed, because every flop that rst drives
  // uses it as a synchronous reset.
  always_ff @(posedge clk) begin
    pin_low <= !rst_n_pin;
    rst <= pin_low;
  end

endmodule
