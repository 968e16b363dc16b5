// In-order retirement: vector row reads, link output register, credits and backlog.
module prs_lane_retire
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            lane_id,

  // CONTEXTS
  input  logic                  retire_ready,
  input  logic [4:0]            retire_ctx,
  output logic                  retire_start,
  output logic                  retire_release,
  output logic [4:0]            meta_ctx,
  input  logic [3:0]            meta_tenant,
  input  logic [7:0]            meta_bytes,
  input  logic [RESULT_W-1:0]   meta_result,
  input  logic                  parse_finished,

  // VECTOR BANKS
  output logic                  vector_read,
  output logic [5:0]            vector_address,
  input  logic [3:0][63:0]      vector_data,

  // LINK
  output logic                  link_valid,
  output logic [VECTOR_W-1:0]   link_vector,
  output logic [META_W-1:0]     link_meta,
  output logic [2:0]            link_backlog,
  input  logic                  link_credit
);

  // CREDITS
  // The count has room above LINK_CREDITS so that an extra credit from the merge is caught.
  localparam int CREDIT_W = $clog2(LINK_CREDITS + 2);

  logic                credit_in;
  logic [CREDIT_W-1:0] credits;
  logic       credit_available;
  logic       send;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credits <= CREDIT_W'(LINK_CREDITS);
    end else begin
      credit_in <= link_credit;
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
    end
  end

  assign credit_available = credits != '0 || credit_in;

  // ROW READS
  // The link register is refilled while it waits for a credit. A new retirement may start once
  // the vector ahead of it will have been sent by the time its first row lands, which holds when
  // that vector is at most one cycle from the link and a credit is at hand.
  logic       row0_read;
  logic       row1_read;
  logic       row1_data;
  logic [4:0] row0_ctx;
  logic [4:0] row1_ctx;
  logic [4:0] last_ctx;
  logic       link_full;

  assign retire_start = retire_ready && !row0_read
                        && (credit_available || !(row1_read || row1_data || link_full));

  always_ff @(posedge clk) begin
    if (reset) begin
      row0_read <= 1'b0;
      row1_read <= 1'b0;
      row1_data <= 1'b0;
      vector_read <= 1'b0;
    end else begin
      row0_read <= retire_start;
      row1_read <= row0_read;
      row1_data <= row1_read;
      vector_read <= retire_start | row0_read;
    end
  end

  always_ff @(posedge clk) begin
    row0_ctx <= retire_ctx;
    row1_ctx <= row0_ctx;
    last_ctx <= row1_ctx;
    vector_address <= retire_start ? {retire_ctx, 1'b0} : {row0_ctx, 1'b1};
  end

  assign retire_release = row1_data;
  assign meta_ctx = last_ctx;

  // LINK REGISTER
  // Bank k holds container k of a row in its low half and container k + 4 in its high half.
  logic [255:0] row_vector;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_vector[32 * k +: 32] = vector_data[k][31:0];
      row_vector[32 * (k + 4) +: 32] = vector_data[k][63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (row1_read) begin
      link_vector[255:0] <= row_vector;
    end
    if (row1_data) begin
      link_vector[511:256] <= row_vector;
      link_meta[META_TENANT +: 4] <= meta_tenant;
      link_meta[META_LANE +: 2] <= lane_id;
      link_meta[META_VALID +: 16] <= meta_result[RESULT_VALID +: 16];
      link_meta[META_STATUS +: 3] <= meta_result[RESULT_STATUS +: 3];
      link_meta[META_STATE +: 4] <= meta_result[RESULT_STATE +: 4];
      link_meta[META_END_OFFSET +: 8] <= meta_result[RESULT_END_OFFSET +: 8];
      link_meta[META_RX_BYTES +: 8] <= meta_bytes;
      link_meta[META_TRANSITIONS +: 4] <= meta_result[RESULT_TRANSITIONS +: 4];
      link_meta[META_L3 +: 7] <= meta_result[RESULT_L3 +: 7];
      link_meta[META_L4 +: 7] <= meta_result[RESULT_L4 +: 7];
      link_meta[META_OVERRUN] <= meta_result[RESULT_OVERRUN];
    end
  end

  // SEND
  logic pending;

  assign pending = link_full | row1_data;
  assign send = pending & credit_available;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_full <= 1'b0;
    end else begin
      link_valid <= send;
      link_full <= pending & ~send;
    end
  end

  // BACKLOG
  logic [5:0] waiting;        // parses ended and not yet sent
  logic [5:0] waiting_next;

  assign waiting_next = waiting + {5'd0, parse_finished} - {5'd0, send};

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      link_backlog <= '0;
    end else begin
      waiting <= waiting_next;
      link_backlog <= waiting_next > 6'd7 ? 3'd7 : waiting_next[2:0];
    end
  end

  // The checks wait for the first reset, because a random start state is no legal state. The credit
  // check looks back one cycle, which counts only after the last reset: out_of_reset is set once the
  // retirement has left reset a cycle ago.
  logic checks_on = 1'b0;
  logic out_of_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
    out_of_reset <= !reset;
  end

  // CHECKS
  // A send follows a cycle with a credit, and none comes in the first cycle after a reset.
  a_send_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    link_valid |-> out_of_reset && ($past(credits) != '0 || $past(credit_in)))
    else $error("lane link send without a credit");

  a_credit_count: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    credits <= CREDIT_W'(LINK_CREDITS))
    else $error("lane credit count %0d above %0d", credits, LINK_CREDITS);

  a_link_overwrite: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    row1_read |-> !link_full)
    else $error("lane link register overwritten before its send");

endmodule
