// Top of the parser: four lanes, the merge, the APB slave and the table-access distribution.
module prs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // PORT STREAMS
  input  logic                  port0_valid,
  output logic                  port0_ready,
  input  logic [255:0]          port0_data,
  input  logic                  port0_last,
  input  logic [4:0]            port0_bytes,
  input  logic [3:0]            port0_tenant,
  input  logic                  port1_valid,
  output logic                  port1_ready,
  input  logic [255:0]          port1_data,
  input  logic                  port1_last,
  input  logic [4:0]            port1_bytes,
  input  logic [3:0]            port1_tenant,
  input  logic                  port2_valid,
  output logic                  port2_ready,
  input  logic [255:0]          port2_data,
  input  logic                  port2_last,
  input  logic [4:0]            port2_bytes,
  input  logic [3:0]            port2_tenant,
  input  logic                  port3_valid,
  output logic                  port3_ready,
  input  logic [255:0]          port3_data,
  input  logic                  port3_last,
  input  logic [4:0]            port3_bytes,
  input  logic [3:0]            port3_tenant,

  // VECTOR LINK
  output logic         vec_valid,
  output logic [511:0] vec_data,
  output logic [63:0]  vec_meta,
  input  logic         vec_credit,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,          // chain 4 is stitched later
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  import prs_pkg::*;

  localparam int LANES = 4;
  localparam int TBL_W = 1 + 4 + 8 + TBL_DATA_W;  // write, target, index, data
  localparam int CFG_W = 1 + 4 + 8 + CFG_DATA_W;

  // RESETS
  // Each reset is synchronized by plain flops and then registered once per
  // partition, and acts as a synchronous reset everywhere.
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_rst_n_pclk;                          // rst_n seen by the APB side

  prs_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  prs_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n_sync)
  );

  prs_reset_sync u_core_status_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_pclk)
  );

  logic [LANES-1:0] lane_rst_n_q;
  logic             merge_rst_n_q;
  logic             core_rst_n_q;
  logic             core_reset_q;
  logic             apb_rst_n_q;
  logic             apb_reset_q;

  always_ff @(posedge clk) begin
    lane_rst_n_q <= {LANES{core_rst_n_sync}};
    merge_rst_n_q <= core_rst_n_sync;
    core_rst_n_q <= core_rst_n_sync;
  end

  always_ff @(posedge pclk) begin
    apb_rst_n_q <= apb_rst_n_sync;
  end

  // The top's own logic registers its reset once more, as the partitions do
  // on entry, so that all of the core leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    core_reset_q <= !core_rst_n_q;
  end

  always_ff @(posedge pclk) begin
    apb_reset_q <= !apb_rst_n_q;
  end

  // APB SLAVE
  logic                  req;
  logic                  cmd_write;
  logic [3:0]            cmd_target;
  logic [7:0]            cmd_index;
  logic [3:0]            cmd_mask;
  logic [1:0]            cmd_lane;
  logic [TBL_DATA_W-1:0] cmd_data;
  logic                  ack;
  logic                  busy;
  logic [TBL_DATA_W-1:0] answer;

  prs_top_apb u_apb (
    .pclk          (pclk),
    .reset         (apb_reset_q),
    .scan_en       (scan_en),
    .core_in_reset (!core_rst_n_pclk),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (req),
    .cmd_write     (cmd_write),
    .cmd_target    (cmd_target),
    .cmd_index     (cmd_index),
    .cmd_mask      (cmd_mask),
    .cmd_lane      (cmd_lane),
    .cmd_data      (cmd_data),
    .ack           (ack),
    .busy          (busy),
    .answer        (answer)
  );

  // TABLE ACCESS
  logic [LANES-1:0]      access_tbl_valid;
  logic                  access_cfg_valid;
  logic                  access_write;
  logic [3:0]            access_target;
  logic [7:0]            access_index;
  logic [TBL_DATA_W-1:0] access_data;
  logic                  parse_enable;
  logic [LANES-1:0]      access_tbl_ack;
  logic [TBL_DATA_W-1:0] access_tbl_rdata [LANES];
  logic                  access_cfg_ack;
  logic [CFG_DATA_W-1:0] access_cfg_rdata;

  prs_top_access u_access (
    .clk          (clk),
    .reset        (core_reset_q),
    .scan_en      (scan_en),
    .req          (req),
    .cmd_write    (cmd_write),
    .cmd_target   (cmd_target),
    .cmd_index    (cmd_index),
    .cmd_mask     (cmd_mask),
    .cmd_lane     (cmd_lane),
    .cmd_data     (cmd_data),
    .ack          (ack),
    .busy         (busy),
    .answer       (answer),
    .tbl_valid    (access_tbl_valid),
    .cfg_valid    (access_cfg_valid),
    .out_write    (access_write),
    .out_target   (access_target),
    .out_index    (access_index),
    .out_data     (access_data),
    .parse_enable (parse_enable),
    .tbl_ack      (access_tbl_ack),
    .tbl_rdata    (access_tbl_rdata),
    .cfg_ack      (access_cfg_ack),
    .cfg_rdata    (access_cfg_rdata)
  );

  // BUS RETIMING
  logic [LANES-1:0]      tbl_valid;
  logic                  tbl_write [LANES];
  logic [3:0]            tbl_target [LANES];
  logic [7:0]            tbl_index [LANES];
  logic [TBL_DATA_W-1:0] tbl_wdata [LANES];
  logic [LANES-1:0]      tbl_ack;
  logic [TBL_DATA_W-1:0] tbl_rdata [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_bus
    prs_top_retime #(.WIDTH(TBL_W)) u_command (
      .clk       (clk),
      .reset     (core_reset_q),
      .scan_en   (scan_en),
      .in_valid  (access_tbl_valid[lane]),
      .in_data   ({access_write, access_target, access_index, access_data}),
      .out_valid (tbl_valid[lane]),
      .out_data  ({tbl_write[lane], tbl_target[lane], tbl_index[lane], tbl_wdata[lane]})
    );

    prs_top_retime #(.WIDTH(TBL_DATA_W)) u_answer (
      .clk       (clk),
      .reset     (core_reset_q),
      .scan_en   (scan_en),
      .in_valid  (tbl_ack[lane]),
      .in_data   (tbl_rdata[lane]),
      .out_valid (access_tbl_ack[lane]),
      .out_data  (access_tbl_rdata[lane])
    );
  end

  logic                  cfg_valid;
  logic                  cfg_write;
  logic [3:0]            cfg_target;
  logic [7:0]            cfg_index;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic                  cfg_ack;
  logic [CFG_DATA_W-1:0] cfg_rdata;

  prs_top_retime #(.WIDTH(CFG_W)) u_merge_command (
    .clk       (clk),
    .reset     (core_reset_q),
    .scan_en   (scan_en),
    .in_valid  (access_cfg_valid),
    .in_data   ({access_write, access_target, access_index, access_data[CFG_DATA_W-1:0]}),
    .out_valid (cfg_valid),
    .out_data  ({cfg_write, cfg_target, cfg_index, cfg_wdata})
  );

  prs_top_retime #(.WIDTH(CFG_DATA_W)) u_merge_answer (
    .clk       (clk),
    .reset     (core_reset_q),
    .scan_en   (scan_en),
    .in_valid  (cfg_ack),
    .in_data   (cfg_rdata),
    .out_valid (access_cfg_ack),
    .out_data  (access_cfg_rdata)
  );

  // PARSE ENABLE FAN-OUT
  logic [1:0] lane_enable_q [LANES];
  logic [1:0] merge_enable_q;

  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_enable_q[lane] <= 2'b00;
      end
      merge_enable_q <= 2'b00;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_enable_q[lane] <= {lane_enable_q[lane][0], parse_enable};
      end
      merge_enable_q <= {merge_enable_q[0], parse_enable};
    end
  end

  // LANES
  logic                link_valid [LANES];
  logic [VECTOR_W-1:0] link_vector [LANES];
  logic [META_W-1:0]   link_meta [LANES];
  logic [2:0]          link_backlog [LANES];
  logic                link_credit [LANES];
  logic [3:0]          lane_scan_out [LANES];

  prs_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n_q[0]),
    .lane_id      (2'd0),
    .in_valid     (port0_valid),
    .in_ready     (port0_ready),
    .in_data      (port0_data),
    .in_last      (port0_last),
    .in_bytes     (port0_bytes),
    .in_tenant    (port0_tenant),
    .link_valid   (link_valid[0]),
    .link_vector  (link_vector[0]),
    .link_meta    (link_meta[0]),
    .link_backlog (link_backlog[0]),
    .link_credit  (link_credit[0]),
    .tbl_enable   (lane_enable_q[0][1]),
    .tbl_valid    (tbl_valid[0]),
    .tbl_write    (tbl_write[0]),
    .tbl_target   (tbl_target[0]),
    .tbl_index    (tbl_index[0]),
    .tbl_wdata    (tbl_wdata[0]),
    .tbl_ack      (tbl_ack[0]),
    .tbl_rdata    (tbl_rdata[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (lane_scan_out[0])
  );

  prs_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n_q[1]),
    .lane_id      (2'd1),
    .in_valid     (port1_valid),
    .in_ready     (port1_ready),
    .in_data      (port1_data),
    .in_last      (port1_last),
    .in_bytes     (port1_bytes),
    .in_tenant    (port1_tenant),
    .link_valid   (link_valid[1]),
    .link_vector  (link_vector[1]),
    .link_meta    (link_meta[1]),
    .link_backlog (link_backlog[1]),
    .link_credit  (link_credit[1]),
    .tbl_enable   (lane_enable_q[1][1]),
    .tbl_valid    (tbl_valid[1]),
    .tbl_write    (tbl_write[1]),
    .tbl_target   (tbl_target[1]),
    .tbl_index    (tbl_index[1]),
    .tbl_wdata    (tbl_wdata[1]),
    .tbl_ack      (tbl_ack[1]),
    .tbl_rdata    (tbl_rdata[1]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_out[0]),
    .scan_out     (lane_scan_out[1])
  );

  prs_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n_q[2]),
    .lane_id      (2'd2),
    .in_valid     (port2_valid),
    .in_ready     (port2_ready),
    .in_data      (port2_data),
    .in_last      (port2_last),
    .in_bytes     (port2_bytes),
    .in_tenant    (port2_tenant),
    .link_valid   (link_valid[2]),
    .link_vector  (link_vector[2]),
    .link_meta    (link_meta[2]),
    .link_backlog (link_backlog[2]),
    .link_credit  (link_credit[2]),
    .tbl_enable   (lane_enable_q[2][1]),
    .tbl_valid    (tbl_valid[2]),
    .tbl_write    (tbl_write[2]),
    .tbl_target   (tbl_target[2]),
    .tbl_index    (tbl_index[2]),
    .tbl_wdata    (tbl_wdata[2]),
    .tbl_ack      (tbl_ack[2]),
    .tbl_rdata    (tbl_rdata[2]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_out[1]),
    .scan_out     (lane_scan_out[2])
  );

  prs_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n_q[3]),
    .lane_id      (2'd3),
    .in_valid     (port3_valid),
    .in_ready     (port3_ready),
    .in_data      (port3_data),
    .in_last      (port3_last),
    .in_bytes     (port3_bytes),
    .in_tenant    (port3_tenant),
    .link_valid   (link_valid[3]),
    .link_vector  (link_vector[3]),
    .link_meta    (link_meta[3]),
    .link_backlog (link_backlog[3]),
    .link_credit  (link_credit[3]),
    .tbl_enable   (lane_enable_q[3][1]),
    .tbl_valid    (tbl_valid[3]),
    .tbl_write    (tbl_write[3]),
    .tbl_target   (tbl_target[3]),
    .tbl_index    (tbl_index[3]),
    .tbl_wdata    (tbl_wdata[3]),
    .tbl_ack      (tbl_ack[3]),
    .tbl_rdata    (tbl_rdata[3]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_out[2]),
    .scan_out     (lane_scan_out[3])
  );

  // MERGE
  logic [3:0] merge_scan_out;

  prs_merge u_merge (
    .clk           (clk),
    .rst_n         (merge_rst_n_q),
    .link0_valid   (link_valid[0]),
    .link0_vector  (link_vector[0]),
    .link0_meta    (link_meta[0]),
    .link0_backlog (link_backlog[0]),
    .link0_credit  (link_credit[0]),
    .link1_valid   (link_valid[1]),
    .link1_vector  (link_vector[1]),
    .link1_meta    (link_meta[1]),
    .link1_backlog (link_backlog[1]),
    .link1_credit  (link_credit[1]),
    .link2_valid   (link_valid[2]),
    .link2_vector  (link_vector[2]),
    .link2_meta    (link_meta[2]),
    .link2_backlog (link_backlog[2]),
    .link2_credit  (link_credit[2]),
    .link3_valid   (link_valid[3]),
    .link3_vector  (link_vector[3]),
    .link3_meta    (link_meta[3]),
    .link3_backlog (link_backlog[3]),
    .link3_credit  (link_credit[3]),
    .vec_valid     (vec_valid),
    .vec_data      (vec_data),
    .vec_meta      (vec_meta),
    .vec_credit    (vec_credit),
    .cfg_enable    (merge_enable_q[1]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_target    (cfg_target),
    .cfg_index     (cfg_index),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_out[3]),
    .scan_out      (merge_scan_out)
  );

  // SCAN
  // Chains 0 to 3 run through the lanes and the merge, and the top's own
  // flops join them when the chains are stitched. Chain 4 holds the pclk
  // flops and is tied low until then.
  assign scan_out = {1'b0, merge_scan_out};

endmodule
