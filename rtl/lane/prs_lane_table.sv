// Table access of a lane: lane registers, bubble commands for the field table and tree banks.
module prs_lane_table
  import prs_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // TABLE ACCESS FROM THE TOP
  input  logic                         tbl_enable,
  input  logic                         tbl_valid,
  input  logic                         tbl_write,
  input  logic [3:0]                   tbl_target,
  input  logic [7:0]                   tbl_index,
  input  logic [TBL_DATA_W-1:0]        tbl_wdata,
  output logic                         tbl_ack,
  output logic [TBL_DATA_W-1:0]        tbl_rdata,

  // LANE REGISTERS
  output logic                         parse_enable,
  output logic [15:0][7:0]             tenant_base,
  output logic [3:0]                   limit,

  // BUBBLE COMMAND
  output logic                         bubble_start,
  output logic                         cmd_write,
  output logic [3:0]                   cmd_target,
  output logic [7:0]                   cmd_index,
  output logic [TBL_DATA_W-1:0]        cmd_wdata,
  input  logic [TBL_DATA_W-1:0]        field_data,
  input  logic [TREE_LEVELS-1:0][63:0] tree_data
);

  // PORT REGISTER
  logic                  port_valid;
  logic                  port_write;
  logic [3:0]            port_target;
  logic [7:0]            port_index;
  logic [TBL_DATA_W-1:0] port_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      parse_enable <= 1'b0;
    end else begin
      port_valid <= tbl_valid;
      parse_enable <= tbl_enable;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= tbl_write;
    port_target <= tbl_target;
    port_index <= tbl_index;
    port_wdata <= tbl_wdata;
  end

  // TARGET DECODE
  logic by_bubble;
  logic base_target;
  logic ctrl_target;

  assign by_bubble = port_target <= 4'(TREE_LEVELS);
  assign base_target = port_target == TARGET_TENANT_BASE && port_index[7:4] == 4'd0;
  assign ctrl_target = port_target == TARGET_LANE_CTRL && port_index == 8'd0;

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      tenant_base <= '0;
      limit <= LIMIT_RESET;
    end else if (port_valid && port_write) begin
      if (base_target) begin
        tenant_base[port_index[3:0]] <= port_wdata[7:0];
      end
      if (ctrl_target) begin
        limit <= port_wdata[3:0];
      end
    end
  end

  // BUBBLE COMMAND
  // The command is held here while its bubble travels down the pipeline; the top sends the next
  // command only after the answer.
  logic        bubble_active;
  logic [4:0]  bubble_cycle;      // pipeline cycle of the bubble slot
  logic [4:0]  read_cycle;        // cycle in which the target bank's read data is out
  logic [63:0] tree_answer;

  assign read_cycle = cmd_target <= 4'd1 ? 5'd3 : {cmd_target, 1'b0} + 5'd3;

  always_comb begin
    tree_answer = '0;
    for (int i = 0; i < TREE_LEVELS; i++) begin
      if (cmd_target == 4'(i + 1)) begin
        tree_answer = tree_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      cmd_write <= port_write;
      cmd_target <= port_target;
      cmd_index <= port_index;
      cmd_wdata <= port_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bubble_start <= 1'b0;
      bubble_active <= 1'b0;
      bubble_cycle <= '0;
    end else begin
      bubble_start <= port_valid & by_bubble;
      if (bubble_start) begin
        bubble_active <= 1'b1;
        bubble_cycle <= 5'd1;
      end else if (bubble_active) begin
        bubble_active <= bubble_cycle != 5'(WRITE_BACK_CYCLE);
        bubble_cycle <= bubble_cycle + 5'd1;
      end
    end
  end

  // ANSWER
  logic direct_ack;
  logic bubble_ack;
  logic capture;

  assign direct_ack = port_valid & ~by_bubble;
  assign bubble_ack = bubble_active && bubble_cycle == 5'(WRITE_BACK_CYCLE);
  assign capture = bubble_active && !cmd_write && bubble_cycle == read_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= direct_ack | bubble_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_ack) begin
      tbl_rdata <= '0;
      if (!port_write && base_target) begin
        tbl_rdata[7:0] <= tenant_base[port_index[3:0]];
      end
      if (!port_write && ctrl_target) begin
        tbl_rdata[3:0] <= limit;
      end
    end else if (port_valid) begin
      tbl_rdata <= '0;
    end else if (capture) begin
      tbl_rdata <= cmd_target == TARGET_FIELD ? field_data : {64'd0, tree_answer};
    end
  end

  // The checks wait for the first reset, because a random start state is no legal state.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // CHECKS
  a_one_command: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    port_valid |-> !bubble_start && !bubble_active)
    else $error("lane table command while another is in progress");

endmodule
