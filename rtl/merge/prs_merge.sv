// Merge: joins the four lanes' vectors into one stream through the tenant crossbar.
module prs_merge
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,            // synchronous, from the top's reset register

  // LINKS FROM LANES 0 TO 3
  input  logic                  link0_valid,
  input  logic [VECTOR_W-1:0]   link0_vector,
  input  logic [META_W-1:0]     link0_meta,
  input  logic [2:0]            link0_backlog,
  output logic                  link0_credit,
  input  logic                  link1_valid,
  input  logic [VECTOR_W-1:0]   link1_vector,
  input  logic [META_W-1:0]     link1_meta,
  input  logic [2:0]            link1_backlog,
  output logic                  link1_credit,
  input  logic                  link2_valid,
  input  logic [VECTOR_W-1:0]   link2_vector,
  input  logic [META_W-1:0]     link2_meta,
  input  logic [2:0]            link2_backlog,
  output logic                  link2_credit,
  input  logic                  link3_valid,
  input  logic [VECTOR_W-1:0]   link3_vector,
  input  logic [META_W-1:0]     link3_meta,
  input  logic [2:0]            link3_backlog,
  output logic                  link3_credit,

  // VECTOR LINK OUT
  output logic                  vec_valid,
  output logic [VECTOR_W-1:0]   vec_data,
  output logic [META_W-1:0]     vec_meta,
  input  logic                  vec_credit,

  // CONFIGURATION FROM THE TOP
  input  logic                  cfg_enable,       // parse enable
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [3:0]            cfg_target,
  input  logic [7:0]            cfg_index,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  // SCAN
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,          // joined to scan_out when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  localparam int LANES = 4;
  localparam int CONTAINERS = VECTOR_W / 32;
  localparam int DATA_COPIES = 4;                  // entry select copies for the vector bits
  localparam int COPY_W = VECTOR_W / DATA_COPIES;

  // RESET REGISTER
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // LANE BUFFERS
  logic [LANES-1:0]              link_valid;
  logic [LINK_W-1:0]             link_word [LANES];
  logic [LANES-1:0][2:0]         link_backlog;
  logic [LANES-1:0]              pick;
  logic [LANES-1:0]              request;
  logic [LANES-1:0][LINK_CREDITS-1:0] next_entry;
  logic [LANES-1:0][1:0]         available;
  logic [LANES-1:0][LINK_CREDITS-1:0] meta_select_q;
  logic [LANES-1:0][2:0]         backlog;
  logic [LINK_W-1:0]             entry [LANES][LINK_CREDITS];

  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_word[0] = {link0_meta, link0_vector};
  assign link_word[1] = {link1_meta, link1_vector};
  assign link_word[2] = {link2_meta, link2_vector};
  assign link_word[3] = {link3_meta, link3_vector};
  assign link_backlog = {link3_backlog, link2_backlog, link1_backlog, link0_backlog};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    prs_merge_buffer u_buffer (
      .clk          (clk),
      .reset        (reset_q),
      .scan_en      (scan_en),
      .link_valid   (link_valid[lane]),
      .link_word    (link_word[lane]),
      .link_backlog (link_backlog[lane]),
      .pick         (pick[lane]),
      .request      (request[lane]),
      .next_entry   (next_entry[lane]),
      .available    (available[lane]),
      .backlog      (backlog[lane]),
      .entry        (entry[lane])
    );
  end

  // CONFIGURATION COMMAND
  logic                  cfg_valid_q;
  logic                  cfg_write_q;
  logic [3:0]            cfg_target_q;
  logic [7:0]            cfg_index_q;
  logic [CFG_DATA_W-1:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_target_q <= cfg_target;
    cfg_index_q <= cfg_index;
    cfg_wdata_q <= cfg_wdata;
  end

  logic xbar_hit;
  logic control_hit;
  logic xbar_write;
  logic credit_init_write;

  assign xbar_hit = cfg_target_q == TARGET_XBAR && cfg_index_q[7:4] == 4'd0;
  assign control_hit = cfg_target_q == TARGET_MERGE_CTRL;
  assign xbar_write = cfg_valid_q & cfg_write_q & xbar_hit;
  assign credit_init_write = cfg_valid_q & cfg_write_q & control_hit & cfg_index_q == 8'd0;

  // PARSE ENABLE
  logic enable_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  // DOWNSTREAM CREDITS
  // The count is loaded once, when the parse enable is first seen after a
  // reset. A later write of the credit register waits for the next reset,
  // because the match-action stage only returns the credits it was given.
  logic [7:0] credit_init_q;
  logic [7:0] credit_count_q;
  logic       credit_loaded_q;
  logic       vec_credit_q;
  logic       allow;
  logic       granting;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_init_q <= CREDIT_INIT_RESET;
    end else if (credit_init_write) begin
      credit_init_q <= cfg_wdata_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      vec_credit_q <= 1'b0;
    end else begin
      vec_credit_q <= vec_credit;
    end
  end

  assign allow = enable_q & credit_count_q != 8'd0;
  assign granting = allow & request != 4'd0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_loaded_q <= 1'b0;
    end else if (enable_q) begin
      credit_loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_count_q <= 8'd0;
    end else if (!credit_loaded_q) begin
      if (enable_q) begin
        credit_count_q <= credit_init_q;
      end
    end else if (vec_credit_q & !granting) begin
      if (credit_count_q != 8'hff) begin
        credit_count_q <= credit_count_q + 8'd1;
      end
    end else if (!vec_credit_q & granting) begin
      credit_count_q <= credit_count_q - 8'd1;
    end
  end

  // ARBITER
  logic [LANES-1:0] grant;

  prs_merge_arbiter u_arbiter (
    .clk     (clk),
    .reset   (reset_q),
    .allow   (allow),
    .request (request),
    .backlog (backlog),
    .pick    (pick),
    .grant   (grant)
  );

  // ENTRY SELECT REGISTERS
  // The registered grant is copied per slice of the 576-bit select, so that
  // no flop drives more than 128 multiplexer inputs.
  logic [LANES-1:0][LINK_CREDITS-1:0] data_select_q [DATA_COPIES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      meta_select_q[lane] <= next_entry[lane] & {LINK_CREDITS{pick[lane]}};
    end
  end

  for (genvar copy = 0; copy < DATA_COPIES; copy++) begin : g_select_copy
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        data_select_q[copy][lane] <= next_entry[lane] & {LINK_CREDITS{pick[lane]}};
      end
    end
  end

  // GRANTED TENANT
  // The tenant of the granted vector is registered with the grant, so that
  // the select word read in the next cycle starts from a flop.
  logic [LANES-1:0][3:0] head_tenant;
  logic [3:0]            grant_tenant;
  logic [3:0]            grant_tenant_q;

  always_comb begin
    grant_tenant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_tenant[lane] = '0;
      for (int slot = 0; slot < LINK_CREDITS; slot++) begin
        head_tenant[lane] |= entry[lane][slot][VECTOR_W + META_TENANT +: 4] & {4{next_entry[lane][slot]}};
      end
      grant_tenant |= head_tenant[lane] & {4{pick[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    grant_tenant_q <= grant_tenant;
  end

  // LANE CREDITS
  logic [LANES-1:0] link_credit_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      link_credit_q <= 4'd0;
    end else begin
      link_credit_q <= grant;
    end
  end

  assign link0_credit = link_credit_q[0];
  assign link1_credit = link_credit_q[1];
  assign link2_credit = link_credit_q[2];
  assign link3_credit = link_credit_q[3];

  // SELECT STAGE
  logic [META_W-1:0]   read_meta;
  logic [VECTOR_W-1:0] read_vector;
  logic [VECTOR_W-1:0] masked_vector;

  always_comb begin
    read_meta = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < LINK_CREDITS; slot++) begin
        read_meta |= entry[lane][slot][VECTOR_W +: META_W] & {META_W{meta_select_q[lane][slot]}};
      end
    end
  end

  always_comb begin
    read_vector = '0;
    for (int copy = 0; copy < DATA_COPIES; copy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < LINK_CREDITS; slot++) begin
          read_vector[copy*COPY_W +: COPY_W] |= entry[lane][slot][copy*COPY_W +: COPY_W]
                                              & {COPY_W{data_select_q[copy][lane][slot]}};
        end
      end
    end
  end

  // Invalid containers are zeroed here, ahead of the crossbar, where the
  // valid bit has the same index as its container.
  always_comb begin
    for (int container = 0; container < CONTAINERS; container++) begin
      masked_vector[32*container +: 32] = read_vector[32*container +: 32] & {32{read_meta[META_VALID + container]}};
    end
  end

  logic                  stage_valid_q;
  logic [VECTOR_W-1:0]   stage_vector_q;
  logic [META_W-1:0]     stage_meta_q;
  logic [CFG_DATA_W-1:0] select_word;
  logic [CFG_DATA_W-1:0] select_word_q [2];        // low and high half of each container
  logic [CFG_DATA_W-1:0] xbar_read_word;
  logic                  stage_clk;

  prs_merge_xbar u_xbar (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .write        (xbar_write),
    .write_tenant (cfg_index_q[3:0]),
    .write_word   (cfg_wdata_q),
    .read_tenant  (cfg_index_q[3:0]),
    .read_word    (xbar_read_word),
    .tenant       (grant_tenant_q),
    .select_word  (select_word)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= grant != 4'd0;
    end
  end

  prs_icg u_stage_gate (
    .clk     (clk),
    .enable  (grant != 4'd0),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_vector_q <= masked_vector;
    stage_meta_q <= read_meta;
    select_word_q[0] <= select_word;
    select_word_q[1] <= select_word;
  end

  // CROSSBAR STAGE
  logic [VECTOR_W-1:0]   xbar_vector;
  logic [CONTAINERS-1:0] xbar_valid;
  logic [3:0]            source_low;
  logic [3:0]            source_high;

  always_comb begin
    for (int container = 0; container < CONTAINERS; container++) begin
      source_low = select_word_q[0][4*container +: 4];
      source_high = select_word_q[1][4*container +: 4];
      xbar_vector[32*container +: 16] = stage_vector_q[32*source_low +: 16];
      xbar_vector[32*container + 16 +: 16] = stage_vector_q[32*source_high + 16 +: 16];
      xbar_valid[container] = stage_meta_q[META_VALID + 32'(source_high)];
    end
  end

  // VECTOR LINK REGISTER
  logic                vec_valid_q;
  logic [VECTOR_W-1:0] vec_data_q;
  logic [META_W-1:0]   vec_meta_q;
  logic                out_clk;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      vec_valid_q <= 1'b0;
    end else begin
      vec_valid_q <= stage_valid_q;
    end
  end

  prs_icg u_out_gate (
    .clk     (clk),
    .enable  (stage_valid_q),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    vec_data_q <= xbar_vector;
    vec_meta_q <= {stage_meta_q[META_W-1:META_VALID + CONTAINERS], xbar_valid, stage_meta_q[META_VALID-1:0]};
  end

  assign vec_valid = vec_valid_q;
  assign vec_data = vec_data_q;
  assign vec_meta = vec_meta_q;

  // BACKLOG MAXIMA
  logic [LANES-1:0][2:0] backlog_max_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset_q) begin
        backlog_max_q[lane] <= 3'd0;
      end else if (backlog[lane] > backlog_max_q[lane]) begin
        backlog_max_q[lane] <= backlog[lane];
      end
    end
  end

  // CONFIGURATION ANSWER
  logic                  cfg_ack_q;
  logic [CFG_DATA_W-1:0] cfg_rdata_q;
  logic [CFG_DATA_W-1:0] read_value;
  logic                  answer_clk;

  always_comb begin
    read_value = '0;
    if (xbar_hit) begin
      read_value = xbar_read_word;
    end else if (control_hit && cfg_index_q == 8'd0) begin
      read_value[7:0] = credit_init_q;
    end else if (control_hit && cfg_index_q == 8'd1) begin
      read_value[3*LANES-1:0] = backlog_max_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_valid_q;
    end
  end

  prs_icg u_answer_gate (
    .clk     (clk),
    .enable  (cfg_valid_q),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cfg_rdata_q <= read_value;
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;

  // SCAN
  assign scan_out = 4'd0;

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
    end else if (reset_q === 1'b1) begin
      reset_count_q <= reset_count_q + 3'd1;
    end else begin
      reset_count_q <= 3'd0;
    end
  end

  assign checks_on = reset_count_q == 3'd4;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    // An arriving vector needs a free entry. Entries not yet granted and the
    // one being read in the cycle of the write are taken.
    a_no_overflow: assert property (@(posedge clk) disable iff (reset_q || !checks_on)
        link_valid[lane] |=> 32'(available[lane]) + 32'(meta_select_q[lane] != '0) < LINK_CREDITS)
      else $error("merge buffer of lane %0d overflows", lane);
    a_no_empty_grant: assert property (@(posedge clk) disable iff (reset_q || !checks_on)
        pick[lane] |-> available[lane] != 2'd0)
      else $error("grant of the empty buffer of lane %0d", lane);
  end

  a_one_pick: assert property (@(posedge clk) disable iff (reset_q || !checks_on)
      $onehot0(pick))
    else $error("arbiter picks more than one lane");
  a_no_credit_underflow: assert property (@(posedge clk) disable iff (reset_q || !checks_on)
      granting |-> credit_count_q != 8'd0)
    else $error("downstream credit count underflows");
  a_grant_counted: assert property (@(posedge clk) disable iff (reset_q || !checks_on)
      (pick != 4'd0) == granting)
    else $error("a grant is not counted against the downstream credits");

endmodule
