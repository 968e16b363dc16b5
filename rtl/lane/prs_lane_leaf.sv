// Leaf compare, end of the parse by status priority, and the write-back registers.
module prs_lane_leaf
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // LEAF CYCLE
  input  logic                leaf_valid,
  input  logic [45:0]         leaf,
  input  logic [127:0]        key,
  input  logic [4:0]          ctx,
  input  logic [3:0]          state,
  input  logic [7:0]          end_offset,
  input  logic [3:0]          count,
  input  logic [6:0]          l3,
  input  logic [6:0]          l4,
  input  logic                overrun,
  input  logic                overrun_hit,
  input  logic                end_offset_hit,
  input  logic                end_limit_hit,
  input  logic [15:0]         valid_mask,

  // WRITE-BACK CYCLE
  output logic                wb_valid,
  output logic                wb_done,
  output logic [4:0]          wb_ctx,
  output logic [RESULT_W-1:0] wb_result,
  output logic                context_write,
  output logic [45:0]         context_word
);

  // MASKED COMPARE
  // Key byte p sits at index 16 - p here. Slice position 15 takes key byte 15 and a zero byte,
  // because only 0 to 14 are defined.
  logic [16:0][7:0] key_bytes;
  logic [4:0]       slice_high;
  logic [15:0]      slice;
  logic             match;

  assign key_bytes = {key, 8'd0};
  assign slice_high = 5'd16 - {1'b0, leaf[LEAF_SLICE +: 4]};
  assign slice = {key_bytes[slice_high], key_bytes[slice_high - 5'd1]};
  assign match = ((slice ^ leaf[LEAF_VALUE +: 16]) & leaf[LEAF_MASK +: 16]) == 16'd0;

  // NEXT STATE AND STATUS
  // This transition's overrun compare arrives apart from the sticky flag, so that a truncation
  // end can be put at the head of the priority without a new register.
  logic [3:0] next_state;
  logic       leaf_end;
  logic       parse_end;
  logic [2:0] status;

  assign next_state = match ? leaf[LEAF_MATCH_STATE +: 4] : leaf[LEAF_MISS_STATE +: 4];
  assign leaf_end = match ? leaf[LEAF_MATCH_END] : leaf[LEAF_MISS_END];
  assign parse_end = leaf_end | end_offset_hit | end_limit_hit;

  always_comb begin
    if (leaf_end) begin
      status = STATUS_DONE;
    end else if (end_offset_hit) begin
      status = STATUS_OFFSET;
    end else if (end_limit_hit) begin
      status = STATUS_LIMIT;
    end else begin
      status = 3'd0;
    end
  end

  // WRITE-BACK REGISTERS
  logic [3:0]  wb_next_state;
  logic [3:0]  wb_state;
  logic [2:0]  wb_status;
  logic [7:0]  wb_end_offset;
  logic [3:0]  wb_count;
  logic [6:0]  wb_l3;
  logic [6:0]  wb_l4;
  logic        wb_overrun;
  logic [15:0] wb_valid_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
      context_write <= 1'b0;
    end else begin
      wb_valid <= leaf_valid;
      context_write <= leaf_valid & ~parse_end;
    end
  end

  always_ff @(posedge clk) begin
    wb_done <= parse_end;
    wb_ctx <= ctx;
    wb_next_state <= next_state;
    wb_state <= state;
    wb_status <= status;
    wb_end_offset <= end_offset;
    wb_count <= count;
    wb_l3 <= l3;
    wb_l4 <= l4;
    wb_overrun <= overrun | overrun_hit;
    wb_valid_mask <= valid_mask;
  end

  always_comb begin
    context_word = '0;
    context_word[CTX_STATE +: 4] = wb_next_state;
    context_word[CTX_OFFSET +: 7] = wb_end_offset[6:0];
    context_word[CTX_COUNT +: 4] = wb_count;
    context_word[CTX_L3 +: 7] = wb_l3;
    context_word[CTX_L4 +: 7] = wb_l4;
    context_word[CTX_OVERRUN] = wb_overrun;
    context_word[CTX_VALID +: 16] = wb_valid_mask;
  end

  always_comb begin
    wb_result = '0;
    wb_result[RESULT_VALID +: 16] = wb_valid_mask;
    wb_result[RESULT_STATUS +: 3] = wb_status;
    wb_result[RESULT_STATE +: 4] = wb_state;
    wb_result[RESULT_END_OFFSET +: 8] = wb_end_offset;
    wb_result[RESULT_TRANSITIONS +: 4] = wb_count;
    wb_result[RESULT_L3 +: 7] = wb_l3;
    wb_result[RESULT_L4 +: 7] = wb_l4;
    wb_result[RESULT_OVERRUN] = wb_overrun;
  end

endmodule
