// Request skid buffer

module tl1_req_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_op,
  input  logic [47:0] req_addr,
  input  logic [7:0]  req_asid,
  input  logic [3:0]  req_mask,
  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [40:0] head_line,
  output logic [7:0]  head_asid,
  output logic [3:0]  head_mask,
  output logic        head_enable,
  input  logic        head_pop
);

  logic [1:0][1:0]  entry_op;
  logic [1:0][40:0] entry_line;
  logic [1:0]       entry_enable;
  logic [1:0][7:0]  entry_asid;
  logic [1:0][3:0]  entry_mask;
  logic [1:0]       count;
  logic             write_ptr;
  logic             read_ptr;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic             space;
  logic [3:0]       raw_mask;
  logic             unused_addr;

  assign unused_addr = ^req_addr[6:1];

  // Capture the pins into the free entry
  // The entry at write_ptr is free whenever req_ready is high, so the data
  // flops load on req_ready alone and req_valid only moves the pointer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (req_ready && write_ptr == i[0]) begin
        entry_op[i] <= req_op;
        entry_line[i] <= req_addr[47:7];
        entry_enable[i] <= req_addr[0];
        entry_asid[i] <= req_asid;
        entry_mask[i] <= req_mask;
      end
    end
  end

  // Track occupancy
  assign push = req_valid && req_ready;
  assign pop = head_pop && head_valid;

  // Refuse a transfer on the edge that starts a reset
  // The reset flop rises one edge before the skid buffer clears, so a request taken on that edge
  // would be lost. Gating the registered space with it keeps the port shut for the whole reset.
  assign req_ready = space && !rst;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      space <= 1'b0;
    end
    else begin
      count <= count_next;
      space <= count_next != 2'd2;
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // Present the oldest entry
  assign head_valid = count != 2'd0;
  assign head_op = entry_op[read_ptr];
  assign head_line = entry_line[read_ptr];
  assign head_asid = entry_asid[read_ptr];
  assign head_enable = entry_enable[read_ptr];
  assign raw_mask = entry_mask[read_ptr];
  assign head_mask = (raw_mask == 4'b0000) ? 4'b1111 : raw_mask;

endmodule
