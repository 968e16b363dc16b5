// Packet contexts of a lane: allocation ring, flags, per-context fields and the round-robin pick.
module prs_lane_contexts
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // INGRESS
  input  logic                allocate,
  input  logic [3:0]          alloc_tenant,
  output logic [4:0]          alloc_ctx,
  output logic [5:0]          free_count,
  input  logic                complete,
  input  logic [4:0]          complete_ctx,
  input  logic [7:0]          complete_bytes,

  // PICK
  input  logic                bubble_start,
  output logic                pick_read,          // context RAM read, with pick_ctx as address
  output logic [4:0]          pick_ctx,
  output logic                s1_valid,
  output logic                s1_bubble,
  output logic [4:0]          s1_ctx,
  output logic                s1_first,
  output logic [3:0]          s2_tenant,
  output logic [7:0]          s2_bytes,

  // WRITE-BACK
  input  logic                wb_valid,
  input  logic                wb_done,
  input  logic [4:0]          wb_ctx,
  input  logic [RESULT_W-1:0] wb_result,

  // RETIREMENT
  output logic                retire_ready,
  output logic [4:0]          retire_ctx,
  input  logic                retire_start,
  input  logic                retire_release,
  input  logic [4:0]          meta_ctx,
  output logic [3:0]          meta_tenant,
  output logic [7:0]          meta_bytes,
  output logic [RESULT_W-1:0] meta_result
);

  // ALLOCATION RING
  // Contexts return to the free list in the order they were allocated, so the free list and the
  // allocation order are one ring with an allocation and a retirement pointer.
  logic [4:0] alloc_pointer;
  logic [4:0] retire_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= '0;
      retire_pointer <= '0;
      free_count <= 6'(CONTEXTS);
    end else begin
      if (allocate) begin
        alloc_pointer <= alloc_pointer + 5'd1;
      end
      if (retire_start) begin
        retire_pointer <= retire_pointer + 5'd1;
      end
      free_count <= free_count - {5'd0, allocate} + {5'd0, retire_release};
    end
  end

  assign alloc_ctx = alloc_pointer;
  assign retire_ctx = retire_pointer;

  // FLAGS
  logic [CONTEXTS-1:0] ready;       // waiting for a pick
  logic [CONTEXTS-1:0] first;       // the next pick is the first transition
  logic [CONTEXTS-1:0] done;        // parse ended, waiting to retire
  logic [CONTEXTS-1:0] picked;
  logic [CONTEXTS-1:0] completed;
  logic [CONTEXTS-1:0] continued;
  logic [CONTEXTS-1:0] finished;
  logic [CONTEXTS-1:0] retired;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      completed[c] = complete && complete_ctx == 5'(c);
      continued[c] = wb_valid && !wb_done && wb_ctx == 5'(c);
      finished[c] = wb_valid && wb_done && wb_ctx == 5'(c);
      retired[c] = retire_start && retire_pointer == 5'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
      first <= '0;
      done <= '0;
    end else begin
      ready <= (ready & ~picked) | completed | continued;
      first <= (first & ~picked) | completed;
      done <= (done & ~retired) | finished;
    end
  end

  assign retire_ready = done[retire_pointer];

  // ROUND-ROBIN PICK
  logic [CONTEXTS-1:0] after_last;    // contexts above the last pick
  logic [CONTEXTS-1:0] ready_after;
  logic [CONTEXTS-1:0] lowest_after;
  logic [CONTEXTS-1:0] lowest_any;
  logic [CONTEXTS-1:0] pick_onehot;
  logic                pick;
  logic                pick_first;

  always_comb begin
    logic seen_after;
    logic seen_any;
    seen_after = 1'b0;
    seen_any = 1'b0;
    ready_after = ready & after_last;
    for (int c = 0; c < CONTEXTS; c++) begin
      lowest_after[c] = ready_after[c] & ~seen_after;
      lowest_any[c] = ready[c] & ~seen_any;
      seen_after = seen_after | ready_after[c];
      seen_any = seen_any | ready[c];
    end
  end

  always_comb begin
    pick_onehot = |ready_after ? lowest_after : lowest_any;
    pick_ctx = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_ctx = pick_ctx | (pick_onehot[c] ? 5'(c) : 5'd0);
    end
  end

  // A pending table access takes this start as its bubble.
  assign pick = |ready & ~bubble_start;
  assign picked = pick ? pick_onehot : '0;
  assign pick_first = |(first & pick_onehot);
  assign pick_read = pick & ~pick_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '1;
    end else if (pick) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        after_last[c] <= 5'(c) > pick_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_bubble <= 1'b0;
    end else begin
      s1_valid <= pick;
      s1_bubble <= bubble_start;
    end
  end

  always_ff @(posedge clk) begin
    s1_ctx <= pick_ctx;
    s1_first <= pick_first;
  end

  // PER-CONTEXT FIELDS
  logic [3:0]          tenant [CONTEXTS];
  logic [7:0]          received [CONTEXTS];
  logic [RESULT_W-1:0] result [CONTEXTS];

  always_ff @(posedge clk) begin
    if (allocate) begin
      tenant[alloc_pointer] <= alloc_tenant;
    end
    if (complete) begin
      received[complete_ctx] <= complete_bytes;
    end
    if (wb_valid && wb_done) begin
      result[wb_ctx] <= wb_result;
    end
  end

  always_ff @(posedge clk) begin
    s2_tenant <= tenant[s1_ctx];
    s2_bytes <= received[s1_ctx];
  end

  assign meta_tenant = tenant[meta_ctx];
  assign meta_bytes = received[meta_ctx];
  assign meta_result = result[meta_ctx];

  // The checks wait for the first reset, because a random start state is no legal state.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // CHECKS
  a_free_list: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    allocate |-> free_count != '0)
    else $error("lane free list underflow");

  a_write_back_in_flight: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    wb_valid |-> !ready[wb_ctx] && !done[wb_ctx])
    else $error("write-back of context %0d that is not in flight", wb_ctx);

  a_retire_done: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    retire_start |-> done[retire_pointer])
    else $error("retirement of context %0d before its parse ended", retire_pointer);

endmodule
