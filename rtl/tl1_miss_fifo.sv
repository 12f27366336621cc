// In-order miss FIFO

module tl1_miss_fifo
  import tl1_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [56:0] push_word,
  output logic        mq_space,
  output logic        mq_empty,
  output logic        head_valid,
  output logic [56:0] head_word,
  input  logic        pop
);

  // One wrap bit above the 7-bit address
  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic [7:0]  count;
  logic [7:0]  count_next;
  logic        out_valid;
  logic        stored;
  logic        head_load;
  logic        head_pop;
  logic        read_enable;
  logic [63:0] read_data;

  // Move entries from the macro through its output register into the head
  assign stored = write_ptr != read_ptr;
  assign head_pop = pop && head_valid;
  assign head_load = out_valid && (!head_valid || head_pop);
  assign read_enable = stored && (!out_valid || head_load);

  // Count every entry, the head register included
  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 8'd1;
    end
    if (head_pop && !push) begin
      count_next = count - 8'd1;
    end
  end

  // Store pushed words
  tl1_sram_missq u_sram (
    .clk   (clk),
    .wen   (push),
    .waddr (write_ptr[6:0]),
    .wdata ({7'b0, push_word}),
    .ren   (read_enable),
    .raddr (read_ptr[6:0]),
    .rdata (read_data)
  );

  // Advance pointers and status
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      out_valid <= 1'b0;
      head_valid <= 1'b0;
      mq_space <= 1'b1;
      mq_empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (read_enable) begin
        read_ptr <= read_ptr + 8'd1;
      end
      count <= count_next;
      out_valid <= read_enable || (out_valid && !head_load);
      head_valid <= head_load || (head_valid && !head_pop);
      mq_space <= count_next <= 8'(MQ_DEPTH - 4);
      mq_empty <= count_next == 8'd0;
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= read_data[56:0];
    end
  end

endmodule
