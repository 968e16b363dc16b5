// Core side of the table access: takes a command from the APB side and sends it to the partitions.
module prs_top_access
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // HANDSHAKE WITH THE APB SIDE
  input  logic                  req,              // pclk domain
  input  logic                  cmd_write,        // pclk domain, stable while req is high
  input  logic [3:0]            cmd_target,
  input  logic [7:0]            cmd_index,
  input  logic [3:0]            cmd_mask,
  input  logic [1:0]            cmd_lane,
  input  logic [TBL_DATA_W-1:0] cmd_data,
  output logic                  ack,
  output logic                  busy,
  output logic [TBL_DATA_W-1:0] answer,           // stable while ack is high

  // COMMAND TO THE PARTITIONS
  output logic [3:0]            tbl_valid,        // one per lane
  output logic                  cfg_valid,        // merge
  output logic                  out_write,
  output logic [3:0]            out_target,
  output logic [7:0]            out_index,
  output logic [TBL_DATA_W-1:0] out_data,
  output logic                  parse_enable,

  // ANSWERS FROM THE PARTITIONS
  input  logic [3:0]            tbl_ack,
  input  logic [TBL_DATA_W-1:0] tbl_rdata [4],
  input  logic                  cfg_ack,
  input  logic [CFG_DATA_W-1:0] cfg_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SEND,
    ACCESS_WAIT,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t state_q;

  // REQUEST
  // The flop after the synchronizer is reset to 1, so that a request still
  // high when the core leaves reset is not taken for a new one.
  logic req_sync;
  logic req_seen_q;
  logic req_rise;
  logic capture;

  prs_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      req_seen_q <= 1'b1;
    end else begin
      req_seen_q <= req_sync;
    end
  end

  assign req_rise = req_sync & !req_seen_q;
  assign capture = state_q == ACCESS_IDLE && req_rise;

  // COMMAND REGISTERS
  // The command is copied once at the request, so that an APB reset during
  // the access cannot change it under the core.
  logic                  cmd_write_q;
  logic [3:0]            cmd_target_q;
  logic [7:0]            cmd_index_q;
  logic [3:0]            cmd_mask_q;
  logic [1:0]            cmd_lane_q;
  logic [TBL_DATA_W-1:0] cmd_data_q;
  logic                  capture_clk;

  prs_icg u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cmd_write_q <= cmd_write;
    cmd_target_q <= cmd_target;
    cmd_index_q <= cmd_index;
    cmd_mask_q <= cmd_mask;
    cmd_lane_q <= cmd_lane;
    cmd_data_q <= cmd_data;
  end

  // DESTINATIONS
  logic       table_target;                       // field table or a tree level, taken by bubble
  logic       lane_target;
  logic       merge_target;
  logic       core_target;
  logic [3:0] lane_dest;

  assign table_target = cmd_target_q <= 4'(TREE_LEVELS);
  assign lane_target = table_target || cmd_target_q == TARGET_TENANT_BASE || cmd_target_q == TARGET_LANE_CTRL;
  assign merge_target = cmd_target_q == TARGET_XBAR || cmd_target_q == TARGET_MERGE_CTRL;
  assign core_target = cmd_target_q == TARGET_CORE_CTRL;

  always_comb begin
    lane_dest = 4'd0;
    if (lane_target && cmd_write_q) begin
      lane_dest = cmd_mask_q;
    end else if (lane_target) begin
      lane_dest[cmd_lane_q] = 1'b1;
    end
  end

  // BUBBLE SPACING
  // Field table and tree commands to the lanes are spaced by BUBBLE_SPACING
  // cycles while parsing is enabled, so that a lane loses at most one start
  // in that many cycles.
  localparam int SPACING_W = $clog2(BUBBLE_SPACING);

  logic [SPACING_W-1:0] spacing_q;
  logic                 parse_enable_q;
  logic                 hold;
  logic                 send;

  assign hold = table_target && parse_enable_q && spacing_q != '0;
  assign send = state_q == ACCESS_SEND && !hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      spacing_q <= '0;
    end else if (send && table_target && lane_dest != 4'd0) begin
      spacing_q <= SPACING_W'(BUBBLE_SPACING - 1);
    end else if (spacing_q != '0) begin
      spacing_q <= spacing_q - 1'b1;
    end
  end

  // SEND
  assign tbl_valid = lane_dest & {4{send}};
  assign cfg_valid = merge_target && send;
  assign out_write = cmd_write_q;
  assign out_target = cmd_target_q;
  assign out_index = cmd_index_q;
  assign out_data = cmd_data_q;

  // PARSE ENABLE
  always_ff @(posedge clk) begin
    if (reset) begin
      parse_enable_q <= 1'b0;
    end else if (send && core_target && cmd_write_q && cmd_index_q == 8'd0) begin
      parse_enable_q <= cmd_data_q[0];
    end
  end

  assign parse_enable = parse_enable_q;

  // ANSWERS
  logic [4:0] pending_q;                          // merge, lanes 3 to 0
  logic [4:0] remaining;
  logic       done;

  assign remaining = pending_q & ~{cfg_ack, tbl_ack};
  assign done = state_q == ACCESS_WAIT && remaining == 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 5'd0;
    end else if (send) begin
      pending_q <= {merge_target, lane_dest};
    end else begin
      pending_q <= remaining;
    end
  end

  logic [TBL_DATA_W-1:0] answer_value;
  logic [TBL_DATA_W-1:0] answer_q;
  logic                  answer_clk;

  always_comb begin
    answer_value = '0;
    if (core_target) begin
      answer_value[0] = parse_enable_q && cmd_index_q == 8'd0;
    end else if (merge_target) begin
      answer_value[CFG_DATA_W-1:0] = cfg_rdata;
    end else begin
      answer_value = tbl_rdata[cmd_lane_q];
    end
  end

  prs_icg u_answer_gate (
    .clk     (clk),
    .enable  (done),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_q <= answer_value;
  end

  // STATE
  access_state_t state_d;
  logic          ack_q;
  logic          busy_q;

  always_comb begin
    state_d = state_q;
    case (state_q)
      ACCESS_IDLE: begin
        if (req_rise) begin
          state_d = ACCESS_SEND;
        end
      end
      ACCESS_SEND: begin
        if (!hold) begin
          state_d = ACCESS_WAIT;
        end
      end
      ACCESS_WAIT: begin
        if (remaining == 5'd0) begin
          state_d = ACCESS_ANSWER;
        end
      end
      default: begin
        if (!req_sync) begin
          state_d = ACCESS_IDLE;
        end
      end
    endcase
  end

  // ack and busy cross to pclk, so they come straight from flops. busy
  // covers the whole access, so that the APB side, after a reset of its own,
  // waits for a command that the core has taken and not yet answered.
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= ACCESS_IDLE;
      ack_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      state_q <= state_d;
      ack_q <= state_d == ACCESS_ANSWER;
      busy_q <= state_d != ACCESS_IDLE;
    end
  end

  assign ack = ack_q;
  assign busy = busy_q;
  assign answer = answer_q;

  // CHECKS
  // The checks start once the reset has been seen for four cycles in a row,
  // which a random power-up state of the reset flops cannot produce. The
  // count is read by the checks alone and needs a power-up value for that.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_count_q = 3'd0;
  /* verilator lint_on PROCASSINIT */
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (reset_count_q == 3'd4) begin
      reset_count_q <= 3'd4;
    end else if (reset === 1'b1) begin
      reset_count_q <= reset_count_q + 3'd1;
    end else begin
      reset_count_q <= 3'd0;
    end
  end

  assign checks_on = reset_count_q == 3'd4;

  a_one_command: assert property (@(posedge clk) disable iff (reset || !checks_on)
      (tbl_ack != 4'd0 || cfg_ack) |-> state_q == ACCESS_WAIT)
    else $error("partition answer outside an access");
  a_bubble_spacing: assert property (@(posedge clk) disable iff (reset || !checks_on)
      (send && table_target && lane_dest != 4'd0 && parse_enable_q) |-> spacing_q == '0)
    else $error("table bubbles closer than the spacing");

endmodule
