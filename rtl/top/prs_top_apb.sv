// APB slave: the software registers and the APB side of the table-access handshake.
module prs_top_apb
  import prs_pkg::*;
(
  input  logic                  pclk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  core_in_reset,    // rst_n seen in the pclk domain

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           apb_paddr,        // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // HANDSHAKE WITH THE CORE SIDE
  output logic                  req,
  output logic                  cmd_write,
  output logic [3:0]            cmd_target,
  output logic [7:0]            cmd_index,
  output logic [3:0]            cmd_mask,
  output logic [1:0]            cmd_lane,
  output logic [TBL_DATA_W-1:0] cmd_data,
  input  logic                  ack,              // clk domain
  input  logic                  busy,             // clk domain
  input  logic [TBL_DATA_W-1:0] answer            // clk domain, stable while ack is high
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_LAUNCH,
    APB_REQUEST
  } apb_state_t;

  apb_state_t state_q;

  // HANDSHAKE SYNCHRONIZERS
  logic ack_sync;
  logic busy_sync;

  prs_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  prs_sync u_busy_sync (
    .clk (pclk),
    .d   (busy),
    .q   (busy_sync)
  );

  // ADDRESS DECODE
  logic [13:0] word;
  logic        id_hit;
  logic        status_hit;
  logic        data_hit;
  logic        cmd_hit;
  logic        rdata_hit;
  logic        address_ok;
  logic        access;
  logic        cmd_access;
  logic        target_ok;

  assign word = apb_paddr[15:2];
  assign id_hit = word == 14'h0;
  assign status_hit = word == 14'h1;
  assign data_hit = word[13:2] == 12'h1;
  assign cmd_hit = word == 14'h8;
  assign rdata_hit = word[13:2] == 12'h3;
  assign address_ok = id_hit || status_hit || data_hit || cmd_hit || rdata_hit;

  assign access = apb_psel && apb_penable && !apb_pready && state_q == APB_IDLE;
  assign cmd_access = access && apb_pwrite && cmd_hit;

  // Targets 1 to TREE_LEVELS are tree levels, and the rest of 1 to 7 and
  // 13 to 15 are not defined.
  assign target_ok = apb_pwdata[11:8] <= 4'(TREE_LEVELS)
                  || (apb_pwdata[11:8] >= TARGET_TENANT_BASE && apb_pwdata[11:8] <= TARGET_CORE_CTRL);

  // COMMAND FLOW
  logic launch;
  logic command_done;
  logic command_abort;

  assign launch = cmd_access && !core_in_reset && target_ok;
  assign command_abort = (state_q == APB_LAUNCH || state_q == APB_REQUEST) && core_in_reset;
  assign command_done = state_q == APB_REQUEST && !core_in_reset && ack_sync;

  always_ff @(posedge pclk) begin
    if (reset) begin
      state_q <= APB_IDLE;
    end else if (launch) begin
      state_q <= APB_LAUNCH;
    end else if (command_abort || command_done) begin
      state_q <= APB_IDLE;
    end else if (state_q == APB_LAUNCH && !busy_sync && !ack_sync) begin
      state_q <= APB_REQUEST;
    end
  end

  // The command registers are loaded a cycle or more before req rises and
  // do not change while it is high, so the core can copy them at its
  // synchronized req.
  always_ff @(posedge pclk) begin
    if (reset) begin
      req <= 1'b0;
    end else begin
      req <= state_q == APB_LAUNCH && !core_in_reset && !busy_sync && !ack_sync
          || state_q == APB_REQUEST && !core_in_reset && !ack_sync;
    end
  end

  // REGISTERS
  logic [31:0] data_q [4];
  logic [31:0] cmd_q;
  logic [31:0] rdata_q [4];
  logic [31:0] write_word;
  logic        rdata_load;
  logic        cmd_clk;
  logic        rdata_clk;

  assign write_word = reset ? 32'd0 : apb_pwdata;
  assign rdata_load = command_done && !cmd_q[31];

  for (genvar index = 0; index < 4; index++) begin : g_data
    logic        data_clk;
    logic [31:0] value_q;

    prs_icg u_data_gate (
      .clk     (pclk),
      .enable  (reset || (access && apb_pwrite && data_hit && word[1:0] == 2'(index))),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      value_q <= write_word;
    end

    assign data_q[index] = value_q;
  end

  prs_icg u_cmd_gate (
    .clk     (pclk),
    .enable  (reset || launch),
    .scan_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_q <= write_word;
  end

  prs_icg u_rdata_gate (
    .clk     (pclk),
    .enable  (reset || rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    for (int index = 0; index < 4; index++) begin
      rdata_q[index] <= reset ? 32'd0 : answer[32*index +: 32];
    end
  end

  assign cmd_write = cmd_q[31];
  assign cmd_lane = cmd_q[17:16];
  assign cmd_mask = cmd_q[15:12];
  assign cmd_target = cmd_q[11:8];
  assign cmd_index = cmd_q[7:0];
  assign cmd_data = {data_q[3], data_q[2], data_q[1], data_q[0]};

  // RESPONSE
  // Every transfer takes at least one wait state, because pready is set from
  // the first access cycle.
  logic [31:0] read_value;
  logic        respond;
  logic        error;

  always_comb begin
    read_value = 32'd0;
    if (id_hit) begin
      read_value = ID_VALUE;
    end else if (status_hit) begin
      read_value[0] = core_in_reset;
    end else if (data_hit) begin
      read_value = data_q[word[1:0]];
    end else if (cmd_hit) begin
      read_value = cmd_q;
    end else if (rdata_hit) begin
      read_value = rdata_q[word[1:0]];
    end
  end

  assign respond = (access && !launch) || command_abort || command_done;
  assign error = cmd_access ? !launch : (access ? !address_ok : command_abort);

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && error;
      apb_prdata <= (access && !apb_pwrite) ? read_value : 32'd0;
    end
  end

endmodule
