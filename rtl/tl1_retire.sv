// Retire stage

module tl1_retire
  import tl1_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 rq_push,
  input  logic [RQ_W-1:0]      rq_entry,
  output logic                 rq_space,
  input  logic                 iss_valid,
  input  logic                 iss_error,
  input  logic                 l2_drop,
  input  logic                 fill_valid,
  input  logic [LINE_BITS-1:0] fill_line,
  output logic                 fill_pop,
  input  logic [LINE_BITS-1:0] fill_prev_line,
  output logic                 rt_kill_valid,
  output logic [5:0]           rt_kill_set,
  output logic [1:0]           rt_kill_way,
  output logic [3:0]           bank_ce,
  output logic                 bank_we,
  output logic [7:0]           bank_row,
  output logic [LINE_BITS-1:0] bank_wdata,
  input  logic [LINE_BITS-1:0] bank_rdata,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [LINE_BITS-1:0] rsp_data,
  output logic [3:0]           rsp_mask,
  output logic                 rsp_error,
  output logic                 retire_idle
);

  localparam int PTR_W = $clog2(RQ_DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  // Retire queue
  logic [RQ_W-1:0]    queue_mem [RQ_DEPTH];
  logic [PTR_W:0]     queue_write_ptr;
  logic [PTR_W:0]     queue_read_ptr;
  logic               queue_empty;
  logic               queue_push;
  logic               queue_pop;
  logic               head_valid;
  logic [RQ_W-1:0]    head_entry;
  logic               head_take;
  logic               head_from_probe;
  logic [COUNT_W-1:0] entry_count;
  logic [COUNT_W-1:0] count_kept;
  logic [COUNT_W-1:0] count_taken;
  logic               space_kept;
  logic               space_taken;

  // Issue status queue
  logic [RQ_DEPTH-1:0] status_mem;
  logic [PTR_W:0]      status_write_ptr;
  logic [PTR_W:0]      status_read_ptr;
  logic                status_empty;
  logic                status_push;
  logic                status_pop;
  logic                status_push_error;
  logic                status_head_valid;
  logic                status_head_error;
  logic                status_take;
  logic                status_head_from_issue;

  // Retire candidate
  logic             candidate_valid;
  logic [RQ_W-1:0]  candidate;
  logic             candidate_alloc;
  logic             candidate_miss;
  logic [3:0]       candidate_mask;
  logic [1:0]       candidate_way;
  logic [5:0]       candidate_set;
  logic [7:0]       candidate_line;

  // Queue head and probe entry, decoded apart
  logic             head_miss;
  logic [3:0]       head_mask;
  logic [7:0]       head_line;
  logic             head_poisoned;
  logic [3:0]       head_bank_select;
  logic             head_error;
  logic             probe_miss;
  logic [3:0]       probe_mask;
  logic [7:0]       probe_line;
  logic             probe_poisoned;
  logic [3:0]       probe_bank_select;
  logic             probe_error;

  // Retire operation
  logic stage_open;
  logic ready_hit;
  logic ready_error;
  logic ready_fill;
  logic fire;
  logic fire_hit;
  logic fire_error;
  logic fire_fill;
  logic fill_safe;
  logic fire_write;

  // Poison per sector of every line
  logic [255:0][3:0] poison;
  logic [255:0][3:0] poison_next;

  // Response stage
  logic       stage_valid;
  logic       stage_error;
  logic [3:0] stage_mask;
  logic [3:0] stage_bank_select;
  logic [3:0] stage_prev_select;
  logic [3:0] stage_head_select;
  logic       stage_deferred;
  logic       stage_alloc;
  logic [7:0] stage_line;
  logic       stage_move;
  logic       stage_lost;

  // Response buffer input
  logic                 response_ready;
  logic                 response_error;
  logic [3:0]           response_head_select;
  logic [LINE_BITS-1:0] response_data;

  // Split the candidate fields
  assign candidate_valid = head_valid || rq_push;
  assign candidate = head_valid ? head_entry : rq_entry;
  assign candidate_alloc = candidate[13];
  assign candidate_miss = candidate[12];
  assign candidate_mask = candidate[11:8];
  assign candidate_way = candidate[7:6];
  assign candidate_set = candidate[5:0];
  assign candidate_line = {candidate_set, candidate_way};

  // Decode the response of each candidate
  // The head and the probe entry each look up their own poison, so that head_valid selects after the
  // lookup and not ahead of it. A miss retires only with a valid issue status, so its error is that
  // status's error bit.
  assign head_miss = head_entry[12];
  assign head_mask = head_entry[11:8];
  assign head_line = {head_entry[5:0], head_entry[7:6]};
  assign head_poisoned = |(poison[head_line] & head_mask);
  assign head_bank_select = (head_miss || head_poisoned) ? 4'b0000 : head_mask;
  assign head_error = head_miss ? status_head_error : head_poisoned;

  assign probe_miss = rq_entry[12];
  assign probe_mask = rq_entry[11:8];
  assign probe_line = {rq_entry[5:0], rq_entry[7:6]};
  assign probe_poisoned = |(poison[probe_line] & probe_mask);
  assign probe_bank_select = (probe_miss || probe_poisoned) ? 4'b0000 : probe_mask;
  assign probe_error = probe_miss ? status_head_error : probe_poisoned;

  // Detect a deferred fill whose line left the fill FIFO
  // Only an L2 link drop empties the FIFO under a line that is still owned by the response stage.
  assign stage_lost = stage_valid && stage_deferred && !fill_valid;
  assign stage_move = stage_valid && response_ready;

  // Choose the operation
  assign stage_open = (!stage_valid || response_ready) && !stage_lost;
  assign ready_hit = candidate_valid && !candidate_miss;
  assign ready_error = candidate_valid && candidate_miss && status_head_valid && status_head_error;
  assign ready_fill = candidate_valid && candidate_miss && status_head_valid && !status_head_error && fill_valid && !(stage_valid && stage_deferred);
  assign fire_hit = stage_open && ready_hit;
  assign fire_error = stage_open && ready_error;
  assign fire_fill = stage_open && ready_fill;
  assign fire = fire_hit || fire_error || fire_fill;
  assign fire_write = fire_fill && candidate_alloc;

  // Pop the fill line at once only when its response is sure to be taken at the next edge
  // Otherwise the line stays at the FIFO head until the response stage moves, because the
  // slot of a popped line can be refilled while the stage waits on rsp_ready.
  assign fill_safe = response_ready && !(stage_valid && rsp_valid);
  assign fill_pop = (fire_fill && fill_safe) || (stage_move && stage_deferred && fill_valid);

  // Drive the banks
  assign bank_ce = (fire_hit || fire_write) ? candidate_mask : 4'b0000;
  assign bank_we = fire_write;
  assign bank_row = candidate_line;
  assign bank_wdata = fill_line;

  // Move the queue head
  assign head_take = fire && head_valid;
  assign queue_pop = head_take && !queue_empty;
  assign queue_push = rq_push && head_valid && !(head_take && queue_empty);
  assign head_from_probe = rq_push && queue_empty && (head_valid ? head_take : !fire);
  assign queue_empty = queue_write_ptr == queue_read_ptr;

  // Count the entries for either outcome of fire, so that fire selects last
  assign count_kept = entry_count + COUNT_W'(rq_push);
  assign count_taken = count_kept - 1'b1;
  assign space_kept = count_kept <= COUNT_W'(RQ_DEPTH - 4);
  assign space_taken = count_taken <= COUNT_W'(RQ_DEPTH - 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      head_valid <= 1'b0;
      entry_count <= '0;
      rq_space <= 1'b1;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
      head_valid <= queue_pop || head_from_probe || (head_valid && !head_take);
      entry_count <= fire ? count_taken : count_kept;
      rq_space <= fire ? space_taken : space_kept;
    end
  end

  // Clock each queue entry only when it is written
  for (genvar entry = 0; entry < RQ_DEPTH; entry++) begin : g_queue_entry
    logic            entry_clk;
    logic [RQ_W-1:0] entry_word;

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write_ptr[PTR_W-1:0] == entry),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= rq_entry;
    end

    assign queue_mem[entry] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_entry <= queue_mem[queue_read_ptr[PTR_W-1:0]];
    end else if (head_from_probe) begin
      head_entry <= rq_entry;
    end
  end

  // Move the issue status head
  // An L2 link drop marks every waiting status as an error, including one pushed in the same cycle.
  assign status_take = (fire_error || fire_fill) && status_head_valid;
  assign status_pop = status_take && !status_empty;
  assign status_push = iss_valid && status_head_valid && !(status_take && status_empty);
  assign status_head_from_issue = iss_valid && status_empty && (!status_head_valid || status_take);
  assign status_push_error = iss_error || l2_drop;
  assign status_empty = status_write_ptr == status_read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_write_ptr <= '0;
      status_read_ptr <= '0;
      status_head_valid <= 1'b0;
      status_head_error <= 1'b0;
    end else begin
      if (status_push) begin
        status_write_ptr <= status_write_ptr + 1'b1;
      end
      if (status_pop) begin
        status_read_ptr <= status_read_ptr + 1'b1;
      end
      status_head_valid <= status_pop || status_head_from_issue || (status_head_valid && !status_take);
      if (status_pop) begin
        status_head_error <= status_mem[status_read_ptr[PTR_W-1:0]] || l2_drop;
      end else if (status_head_from_issue) begin
        status_head_error <= status_push_error;
      end else begin
        status_head_error <= status_head_error || l2_drop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l2_drop) begin
      status_mem <= '1;
    end
    if (status_push) begin
      status_mem[status_write_ptr[PTR_W-1:0]] <= status_push_error;
    end
  end

  // Update poison at retire
  // Each line takes its update from one-hot selects, not from an indexed read. The sign-off
  // mutant bench's C++ copied an indexed read inside an indexed write into every word.
  logic         error_fire;
  logic         write_fire;
  logic         lost_fire;
  logic [255:0] error_select;
  logic [255:0] write_select;
  logic [255:0] lost_select;

  assign error_fire = fire_error && candidate_alloc;
  assign write_fire = !error_fire && fire_write;
  assign lost_fire = !error_fire && !fire_write && stage_lost && stage_alloc;
  assign error_select = 256'(error_fire) << candidate_line;
  assign write_select = 256'(write_fire) << candidate_line;
  assign lost_select = 256'(lost_fire) << stage_line;

  for (genvar line = 0; line < 256; line++) begin : g_poison
    assign poison_next[line] = (poison[line] | ({4{error_select[line]}} & candidate_mask) | ({4{lost_select[line]}} & stage_mask))
                             & ~({4{write_select[line]}} & candidate_mask);
  end

  // Clock the poison bits of four lines behind one gate, only when a select reaches one of them
  for (genvar group = 0; group < 64; group++) begin : g_poison_group
    logic             group_enable;
    logic             group_clk;
    logic [3:0][3:0]  group_bits;

    assign group_enable = rst || ((error_fire || write_fire) && candidate_line[7:2] == group)
                       || (lost_fire && stage_line[7:2] == group);

    tl1_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        group_bits <= '0;
      end else begin
        group_bits <= poison_next[4 * group +: 4];
      end
    end

    assign poison[4 * group +: 4] = group_bits;
  end

  // Clear the valid bits of an errored line
  always_ff @(posedge clk) begin
    if (rst) begin
      rt_kill_valid <= 1'b0;
      rt_kill_set <= '0;
      rt_kill_way <= '0;
    end else begin
      rt_kill_valid <= (fire_error && candidate_alloc) || (stage_lost && stage_alloc);
      if (fire_error) begin
        rt_kill_set <= candidate_set;
        rt_kill_way <= candidate_way;
      end else if (stage_lost) begin
        rt_kill_set <= stage_line[7:2];
        rt_kill_way <= stage_line[1:0];
      end
    end
  end

  // Load the response stage
  // The stage holds while the response buffer is full, and so do the bank outputs, because
  // nothing retires into an occupied stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_error <= 1'b0;
      stage_mask <= '0;
      stage_bank_select <= '0;
      stage_prev_select <= '0;
      stage_head_select <= '0;
      stage_deferred <= 1'b0;
      stage_alloc <= 1'b0;
      stage_line <= '0;
    end else if (fire) begin
      stage_valid <= 1'b1;
      stage_error <= head_valid ? head_error : probe_error;
      stage_mask <= candidate_mask;
      stage_bank_select <= head_valid ? head_bank_select : probe_bank_select;
      stage_prev_select <= (fire_fill && fill_safe) ? candidate_mask : 4'b0000;
      stage_head_select <= (fire_fill && !fill_safe) ? candidate_mask : 4'b0000;
      stage_deferred <= fire_fill && !fill_safe;
      stage_alloc <= candidate_alloc;
      stage_line <= candidate_line;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
      stage_error <= 1'b0;
      stage_mask <= '0;
      stage_bank_select <= '0;
      stage_prev_select <= '0;
      stage_head_select <= '0;
      stage_deferred <= 1'b0;
    end else if (stage_lost) begin
      stage_error <= 1'b1;
      stage_head_select <= '0;
      stage_deferred <= 1'b0;
    end
  end

  // Assemble the response
  // Every source is selected per sector, so sectors outside the mask and errored responses read zero.
  assign response_error = stage_error || stage_lost;
  assign response_head_select = stage_head_select & {4{fill_valid}};

  always_comb begin
    for (int sector = 0; sector < 4; sector++) begin
      response_data[sector*SECTOR_W +: SECTOR_W] = ({SECTOR_W{stage_bank_select[sector]}} & bank_rdata[sector*SECTOR_W +: SECTOR_W])
                                                 | ({SECTOR_W{stage_prev_select[sector]}} & fill_prev_line[sector*SECTOR_W +: SECTOR_W])
                                                 | ({SECTOR_W{response_head_select[sector]}} & fill_line[sector*SECTOR_W +: SECTOR_W]);
    end
  end

  tl1_rsp_out u_rsp_out (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_ready  (response_ready),
    .in_error  (response_error),
    .in_mask   (stage_mask),
    .in_data   (response_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .rsp_mask  (rsp_mask),
    .rsp_error (rsp_error)
  );

  assign retire_idle = !head_valid && !stage_valid && !rsp_valid && !rt_kill_valid;

endmodule
