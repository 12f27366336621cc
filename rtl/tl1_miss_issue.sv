// Miss issue

module tl1_miss_issue (
  input  logic        clk,
  input  logic        rst,
  input  logic        mq_head_valid,
  input  logic [56:0] mq_head_word,
  output logic        mq_pop,
  output logic        tr_valid,
  output logic [31:0] tr_vpn,
  output logic [7:0]  tr_asid,
  input  logic        tr_done,
  input  logic        tr_fault,
  input  logic [23:0] tr_ppn,
  output logic        rm_valid,
  output logic [5:0]  rm_set,
  output logic [1:0]  rm_way,
  output logic [24:0] rm_pa_tag,
  output logic [1:0]  rm_index_hi,
  input  logic        rm_done,
  output logic        l2q_push,
  output logic [32:0] l2q_line,
  output logic [3:0]  l2q_mask,
  input  logic        l2q_full,
  input  logic        l2_up,
  output logic        iss_valid,
  output logic        iss_error,
  output logic        issue_idle
);

  typedef enum logic [1:0] {
    EMPTY,
    RMAP,
    PUSH
  } stage_t;

  // Head word fields
  logic [40:0] head_line;
  logic [7:0]  head_asid;
  logic [1:0]  head_way;
  logic [3:0]  head_mask;
  logic        head_alloc;

  // Translated miss waiting for the issue stage
  logic        wait_valid;
  logic        wait_fault;
  logic        wait_alloc;
  logic [3:0]  wait_mask;
  logic [1:0]  wait_way;
  logic [32:0] wait_line;

  // Issue stage
  stage_t      stage;
  logic        issue_fault;
  logic [3:0]  issue_mask;
  logic [1:0]  issue_way;
  logic [32:0] issue_line;

  logic        fire;
  logic        issue_free;
  logic        load_from_wait;
  logic        load_from_head;
  logic        load_fault;
  logic        load_alloc;
  logic [3:0]  load_mask;
  logic [1:0]  load_way;
  logic [32:0] load_line;
  stage_t      load_stage;

  assign head_line = mq_head_word[40:0];
  assign head_asid = mq_head_word[48:41];
  assign head_way = mq_head_word[50:49];
  assign head_mask = mq_head_word[54:51];
  assign head_alloc = mq_head_word[55];

  // Translate the head while the waiting slot is free
  assign tr_valid = mq_head_valid && !wait_valid;
  assign tr_vpn = head_line[40:9];
  assign tr_asid = head_asid;
  assign mq_pop = tr_done;

  // Report the miss and push its L2 request together
  assign fire = l2_up && (issue_fault || !l2q_full) && (stage == PUSH || (stage == RMAP && rm_done));
  assign iss_valid = fire;
  assign iss_error = issue_fault;
  assign l2q_push = fire && !issue_fault;
  assign l2q_line = issue_line;
  assign l2q_mask = issue_mask;

  // Sequence the reverse map for the issue stage
  assign rm_valid = stage == RMAP;
  assign rm_set = issue_line[5:0];
  assign rm_index_hi = issue_line[7:6];
  assign rm_pa_tag = issue_line[32:8];
  assign rm_way = issue_way;

  assign issue_idle = !wait_valid && stage == EMPTY;

  // Choose what enters the issue stage
  assign issue_free = stage == EMPTY || fire;
  assign load_from_wait = issue_free && wait_valid;
  assign load_from_head = issue_free && !wait_valid && tr_done;

  always_comb begin
    if (wait_valid) begin
      load_fault = wait_fault;
      load_alloc = wait_alloc;
      load_mask = wait_mask;
      load_way = wait_way;
      load_line = wait_line;
    end else begin
      load_fault = tr_fault;
      load_alloc = head_alloc;
      load_mask = head_mask;
      load_way = head_way;
      load_line = {tr_ppn, head_line[8:0]};
    end
  end

  // Run the reverse-map sequence for every allocating miss
  // A sector miss runs it too, although its line usually owns an entry already. Its link bits
  // alone cannot show that: a late sequence of an older miss can link the way to an entry of a
  // line that no longer holds it, and skipping would leave the line valid with no entry.
  always_comb begin
    if (load_fault || !load_alloc) begin
      load_stage = PUSH;
    end else begin
      load_stage = RMAP;
    end
  end

  // Hold a translation while the issue stage is busy
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else if (load_from_wait) begin
      wait_valid <= 1'b0;
    end else if (tr_done && !issue_free) begin
      wait_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tr_done && !issue_free) begin
      wait_fault <= tr_fault;
      wait_alloc <= head_alloc;
      wait_mask <= head_mask;
      wait_way <= head_way;
      wait_line <= {tr_ppn, head_line[8:0]};
    end
  end

  // Step the issue stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= EMPTY;
    end else begin
      case (stage)
        RMAP: begin
          if (rm_done) begin
            stage <= PUSH;
          end
        end
        default: begin
        end
      endcase
      if (fire) begin
        stage <= EMPTY;
      end
      if (load_from_wait || load_from_head) begin
        stage <= load_stage;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_fault <= 1'b0;
    end else if (load_from_wait || load_from_head) begin
      issue_fault <= load_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_wait || load_from_head) begin
      issue_mask <= load_mask;
      issue_way <= load_way;
      issue_line <= load_line;
    end
  end

endmodule
