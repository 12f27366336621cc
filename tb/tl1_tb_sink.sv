// Texture filter model
`timescale 1ns/1fs

module tl1_tb_sink
  import tl1_tb_pkg::*;
(
  input  logic core_clk,
  output logic rsp_ready
);

  int stall_left;
  int run_left;

  initial rsp_ready = 0;

  always @(posedge core_clk) begin
    case (sink_mode)
      0: rsp_ready <= 1;
      1: rsp_ready <= model_chance(sink_pct);
      2: begin
        // long stalls between bursts of random readiness
        if (stall_left > 0) begin
          stall_left--;
          rsp_ready <= 0;
        end else if (run_left > 0) begin
          run_left--;
          rsp_ready <= model_chance(sink_pct);
        end else begin
          stall_left = model_range(100, 600);
          run_left   = model_range(200, 800);
          rsp_ready <= 0;
        end
      end
      default: rsp_ready <= 0;
    endcase
  end

endmodule
