// Translation sequencer line checks

module tl1_tlb_cover (
  input logic       clk,
  input logic       rst,
  input logic       link_up,
  input logic [1:0] state
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SEND = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] UNUSED = 2'd3;

  logic       started = 1'b0;
  logic       rst_last;
  logic       link_up_last;
  logic [1:0] state_last;
  logic       wait_link_down;
  logic       wait_to_send;
  logic       unused_code;
  logic       unused_to_idle;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_last <= rst;
    link_up_last <= link_up;
    state_last <= state;
  end

  // Hold reset in the first cycle
  always_comb begin
    if (!started) begin
      reset_first: assume (rst);
    end
  end

  // Drop the link only after a reset
  // The slice drives link_up from a register that only the core reset clears and that otherwise
  // only rises. Its hold of 16 cycles after reset is left out, so the link may rise in any cycle.
  always_ff @(posedge clk) begin
    if (started && link_up_last && !rst_last) begin
      link_hold: assume (link_up);
    end
  end

  // Branch conditions and their effect one cycle later
  // The names keep the line numbers of release 1.2's sequencer, whose lines 148 and 157 tested a
  // fallen link while waiting and the unused state code, and whose lines 149 and 158 left them for
  // SEND and IDLE. Those arms are gone, so the checks now state the link rule that the sequencer
  // relies on and that no change leads out of WAIT or into the unused code but the listed ones.
  assign wait_link_down = !rst && state == WAIT && !link_up;
  assign wait_to_send = started && !rst_last && state_last == WAIT && state == SEND;
  assign unused_code = !rst && state == UNUSED;
  assign unused_to_idle = started && !rst_last && state_last == UNUSED && state == IDLE;

  // Reach the missed lines and two plain states
  always_ff @(posedge clk) begin
    cover_wait: cover (!rst && state == WAIT && link_up);
    cover_wait_reset: cover (rst && state == WAIT && link_up);
    cover_148: cover (wait_link_down);
    cover_149: cover (wait_to_send);
    cover_157: cover (unused_code);
    cover_158: cover (unused_to_idle);
  end

  // Deny the missed lines
  always_ff @(posedge clk) begin
    never_148: assert (!wait_link_down);
    never_149: assert (!wait_to_send);
    never_157: assert (!unused_code);
    never_158: assert (!unused_to_idle);
  end

endmodule

bind tl1_tlb tl1_tlb_cover u_cover (
  .clk     (clk),
  .rst     (rst),
  .link_up (link_up),
  .state   (state)
);
