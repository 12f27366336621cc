// Response skid buffer

module tl1_rsp_out
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 in_error,
  input  logic [3:0]           in_mask,
  input  logic [LINE_BITS-1:0] in_data,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [LINE_BITS-1:0] rsp_data,
  output logic [3:0]           rsp_mask,
  output logic                 rsp_error
);

  logic                 skid_valid;
  logic                 skid_error;
  logic [3:0]           skid_mask;
  logic [LINE_BITS-1:0] skid_data;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_clk;
  logic                 skid_clk;

  // Accept only while the skid entry is free
  // A registered ready keeps rsp_ready out of the retire decision.
  assign in_ready = !skid_valid;

  // Load the head when it is empty or leaving
  assign head_load = (!rsp_valid || rsp_ready) && (skid_valid || in_valid);
  assign skid_load = in_valid && !skid_valid && rsp_valid && !rsp_ready;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      rsp_valid <= (rsp_valid && !rsp_ready) || skid_valid || in_valid;
      skid_valid <= rsp_valid && !rsp_ready && (skid_valid || in_valid);
    end
  end

  // Gate the entry clocks
  // The gates also run during reset, so both entries load the zero word that the retire stage presents then.
  tl1_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load || rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  tl1_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load || rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // Head entry
  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      rsp_error <= skid_error;
      rsp_mask <= skid_mask;
      rsp_data <= skid_data;
    end else begin
      rsp_error <= in_error;
      rsp_mask <= in_mask;
      rsp_data <= in_data;
    end
  end

  // Skid entry
  always_ff @(posedge skid_clk) begin
    skid_error <= in_error;
    skid_mask <= in_mask;
    skid_data <= in_data;
  end

endmodule
