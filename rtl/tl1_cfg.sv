// Configuration packet sequencer

module tl1_cfg
  import tl1_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       head_valid,
  input  logic [1:0] head_op,
  input  logic [7:0] head_asid,
  input  logic       head_enable,
  output logic       cfg_pop,
  output logic       cfg_busy,
  input  logic       probe_idle,
  input  logic       miss_idle,
  output logic       alloc_enable,
  output logic       flush_all,
  output logic       asid_flush,
  output logic [7:0] flush_asid,
  input  logic       walk_done
);

  logic drained;
  logic take_enable;
  logic take_flush_all;
  logic start_walk;
  logic walking;

  // Decode the head packet
  assign cfg_busy = head_valid && head_op != OP_READ;
  assign drained = probe_idle && miss_idle;
  assign take_enable = head_valid && head_op == OP_SET_ENABLE;
  assign take_flush_all = head_valid && head_op == OP_FLUSH_ALL && drained;
  assign start_walk = head_valid && head_op == OP_FLUSH_ASID && drained && !walking;

  // Hold a per-ASID flush at the head until its walk ends
  assign cfg_pop = take_enable || take_flush_all || (walking && walk_done);

  // Register the enable and the flush pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_enable <= 1'b0;
      flush_all <= 1'b0;
      asid_flush <= 1'b0;
      walking <= 1'b0;
    end
    else begin
      if (take_enable) begin
        alloc_enable <= head_enable;
      end
      flush_all <= take_flush_all;
      asid_flush <= start_walk;
      if (start_walk) begin
        walking <= 1'b1;
      end
      else if (walk_done) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      flush_asid <= head_asid;
    end
  end

endmodule
