// Clock gate model for scan simulation

package scan_gate_check;
  bit shifting;
  longint unsigned passed;
  longint unsigned held;
endpackage

module scan_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic open;

  // Latch the enables while the clock is low
  always_latch begin
    if (!clock) begin
      open = enable | test_enable;
    end
  end

  assign gated_clock = clock & open;

  // Count the edges that shift sees with the test enable high or low
  always @(posedge clock) begin
    if (scan_gate_check::shifting) begin
      if (test_enable === 1'b1) begin
        scan_gate_check::passed++;
      end
      else begin
        scan_gate_check::held++;
      end
    end
  end

endmodule
