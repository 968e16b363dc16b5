// One lane: parses the headers of one port into header vectors.
module prs_lane
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,            // synchronous, from the top's reset register
  input  logic [1:0]            lane_id,          // tied at the top

  // PORT STREAM
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_W-1:0]     in_data,
  input  logic                  in_last,
  input  logic [4:0]            in_bytes,
  input  logic [3:0]            in_tenant,

  // LINK TO THE MERGE
  output logic                  link_valid,
  output logic [VECTOR_W-1:0]   link_vector,
  output logic [META_W-1:0]     link_meta,
  output logic [2:0]            link_backlog,
  input  logic                  link_credit,

  // TABLE ACCESS FROM THE TOP
  input  logic                  tbl_enable,       // parse enable
  input  logic                  tbl_valid,
  input  logic                  tbl_write,
  input  logic [3:0]            tbl_target,
  input  logic [7:0]            tbl_index,
  input  logic [TBL_DATA_W-1:0] tbl_wdata,
  output logic                  tbl_ack,
  output logic [TBL_DATA_W-1:0] tbl_rdata,

  // SCAN
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // RESET REGISTER
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // TABLE ACCESS
  logic                         parse_enable;
  logic [15:0][7:0]             tenant_base;
  logic [3:0]                   limit;
  logic                         bubble_start;
  logic                         cmd_write;
  logic [3:0]                   cmd_target;
  logic [7:0]                   cmd_index;
  logic [TBL_DATA_W-1:0]        cmd_wdata;
  logic [TBL_DATA_W-1:0]        field_read_data;
  logic [TREE_LEVELS-1:0][63:0] tree_read_data;

  prs_lane_table u_table (
    .clk         (clk),
    .reset       (reset),
    .tbl_enable  (tbl_enable),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_target  (tbl_target),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .parse_enable(parse_enable),
    .tenant_base (tenant_base),
    .limit       (limit),
    .bubble_start(bubble_start),
    .cmd_write   (cmd_write),
    .cmd_target  (cmd_target),
    .cmd_index   (cmd_index),
    .cmd_wdata   (cmd_wdata),
    .field_data  (field_read_data),
    .tree_data   (tree_read_data)
  );

  // INGRESS
  logic              allocate;
  logic [3:0]        alloc_tenant;
  logic [4:0]        alloc_ctx;
  logic [5:0]        free_count;
  logic              complete;
  logic [4:0]        complete_ctx;
  logic [7:0]        complete_bytes;
  logic [1:0]        header_write;
  logic [5:0]        header_row;
  logic [BEAT_W-1:0] header_data;

  prs_lane_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .parse_enable  (parse_enable),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_bytes      (in_bytes),
    .in_tenant     (in_tenant),
    .free_count    (free_count),
    .alloc_ctx     (alloc_ctx),
    .allocate      (allocate),
    .alloc_tenant  (alloc_tenant),
    .complete      (complete),
    .complete_ctx  (complete_ctx),
    .complete_bytes(complete_bytes),
    .header_write  (header_write),
    .header_row    (header_row),
    .header_data   (header_data)
  );

  // CONTEXTS AND PICK
  logic                pick_read;
  logic [4:0]          pick_ctx;
  logic                s1_valid;
  logic                s1_bubble;
  logic [4:0]          s1_ctx;
  logic                s1_first;
  logic [3:0]          s2_tenant;
  logic [7:0]          s2_bytes;
  logic                wb_valid;
  logic                wb_done;
  logic [4:0]          wb_ctx;
  logic [RESULT_W-1:0] wb_result;
  logic                retire_ready;
  logic [4:0]          retire_ctx;
  logic                retire_start;
  logic                retire_release;
  logic [4:0]          meta_ctx;
  logic [3:0]          meta_tenant;
  logic [7:0]          meta_bytes;
  logic [RESULT_W-1:0] meta_result;

  prs_lane_contexts u_contexts (
    .clk           (clk),
    .reset         (reset),
    .allocate      (allocate),
    .alloc_tenant  (alloc_tenant),
    .alloc_ctx     (alloc_ctx),
    .free_count    (free_count),
    .complete      (complete),
    .complete_ctx  (complete_ctx),
    .complete_bytes(complete_bytes),
    .bubble_start  (bubble_start),
    .pick_read     (pick_read),
    .pick_ctx      (pick_ctx),
    .s1_valid      (s1_valid),
    .s1_bubble     (s1_bubble),
    .s1_ctx        (s1_ctx),
    .s1_first      (s1_first),
    .s2_tenant     (s2_tenant),
    .s2_bytes      (s2_bytes),
    .wb_valid      (wb_valid),
    .wb_done       (wb_done),
    .wb_ctx        (wb_ctx),
    .wb_result     (wb_result),
    .retire_ready  (retire_ready),
    .retire_ctx    (retire_ctx),
    .retire_start  (retire_start),
    .retire_release(retire_release),
    .meta_ctx      (meta_ctx),
    .meta_tenant   (meta_tenant),
    .meta_bytes    (meta_bytes),
    .meta_result   (meta_result)
  );

  // CONTEXT RAM
  logic [45:0] context_read_data;
  logic        context_write;
  logic [45:0] context_word;

  prs_rf_32x46 u_context_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (pick_read),
    .read_address (pick_ctx),
    .read_data    (context_read_data),
    .write_enable (context_write),
    .write_address(wb_ctx),
    .write_data   (context_word),
    .write_mask   ('1)
  );

  // HEADER STORE
  logic [7:0]          header_read;
  logic [7:0][5:0]     header_address;
  logic [7:0][63:0]    header_read_data;

  for (genvar b = 0; b < 8; b++) begin : gen_header
    prs_rf_64x64 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (header_read[b]),
      .read_address (header_address[b]),
      .read_data    (header_read_data[b]),
      .write_enable (header_write[b / 4]),
      .write_address(header_row),
      .write_data   (header_data[64 * (b % 4) +: 64]),
      .write_mask   ('1)
    );
  end

  // FIELD TABLE
  logic       field_enable;
  logic       field_write;
  logic [7:0] field_address;

  prs_ram_256x128 u_field_table (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (field_enable),
    .write     (field_write),
    .address   (field_address),
    .write_data(cmd_wdata),
    .read_data (field_read_data)
  );

  // TREE BANKS
  logic [TREE_LEVELS-1:0]      tree_enable;
  logic [TREE_LEVELS-1:0]      tree_write;
  logic [TREE_LEVELS-1:0][7:0] tree_address;

  for (genvar i = 0; i < TREE_LEVELS; i++) begin : gen_tree
    prs_ram_256x64 u_level (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (tree_enable[i]),
      .write     (tree_write[i]),
      .address   (tree_address[i]),
      .write_data(cmd_wdata[63:0]),
      .read_data (tree_read_data[i])
    );
  end

  // CYCLES 1 TO 3
  logic             s4_valid;
  logic             s4_bubble;
  logic [4:0]       s4_ctx;
  logic [3:0]       s4_state;
  logic [6:0]       s4_offset;
  logic [3:0]       s4_count;
  logic [6:0]       s4_l3;
  logic [6:0]       s4_l4;
  logic             s4_overrun;
  logic [15:0]      s4_valid_mask;
  logic [7:0]       s4_bytes;
  logic [69:0]      s4_entry;
  logic [7:0][63:0] s4_header;
  logic [63:0]      s4_keep;
  logic [7:0][2:0]  s4_rotate;
  logic [6:0]       s4_bit;
  logic [15:0]      s4_child;

  prs_lane_fetch u_fetch (
    .clk           (clk),
    .reset         (reset),
    .s1_valid      (s1_valid),
    .s1_bubble     (s1_bubble),
    .s1_ctx        (s1_ctx),
    .s1_first      (s1_first),
    .context_data  (context_read_data),
    .s2_tenant     (s2_tenant),
    .s2_bytes      (s2_bytes),
    .tenant_base   (tenant_base),
    .cmd_target    (cmd_target),
    .cmd_index     (cmd_index),
    .cmd_write     (cmd_write),
    .field_enable  (field_enable),
    .field_write   (field_write),
    .field_address (field_address),
    .field_data    (field_read_data[69:0]),
    .header_read   (header_read),
    .header_address(header_address),
    .header_data   (header_read_data),
    .level1_enable (tree_enable[0]),
    .level1_write  (tree_write[0]),
    .level1_address(tree_address[0]),
    .level1_bit    (tree_read_data[0][NODE_BIT +: 7]),
    .level1_child  ({tree_read_data[0][NODE_CHILD1 +: 8], tree_read_data[0][NODE_CHILD0 +: 8]}),
    .s4_valid      (s4_valid),
    .s4_bubble     (s4_bubble),
    .s4_ctx        (s4_ctx),
    .s4_state      (s4_state),
    .s4_offset     (s4_offset),
    .s4_count      (s4_count),
    .s4_l3         (s4_l3),
    .s4_l4         (s4_l4),
    .s4_overrun    (s4_overrun),
    .s4_valid_mask (s4_valid_mask),
    .s4_bytes      (s4_bytes),
    .s4_entry      (s4_entry),
    .s4_header     (s4_header),
    .s4_keep       (s4_keep),
    .s4_rotate     (s4_rotate),
    .s4_bit        (s4_bit),
    .s4_child      (s4_child)
  );

  // CYCLE 4
  logic                s5_valid;
  logic                s5_bubble;
  logic [4:0]          s5_ctx;
  logic [3:0]          s5_state;
  logic [3:0]          s5_count;
  logic [6:0]          s5_l3;
  logic [6:0]          s5_l4;
  logic                s5_overrun;
  logic [15:0]         s5_valid_mask;
  logic [63:0][7:0]    s5_window;
  logic [5:0]          s5_key_position;
  logic [3:0][5:0]     s5_ext_position;
  logic [3:0]          s5_ext_write;
  logic [3:0][1:0]     s5_ext_slot;
  logic [7:0]          s5_length_byte;
  logic [2:0]          s5_len_shift;
  logic [7:0]          s5_len_mask;
  logic [1:0]          s5_len_scale;
  logic [7:0]          s5_base;
  logic signed [8:0]   s5_room_bytes;
  logic [6:0]          s5_bit;
  logic [15:0]         s5_child;

  prs_lane_window u_window (
    .clk            (clk),
    .reset          (reset),
    .s4_valid       (s4_valid),
    .s4_bubble      (s4_bubble),
    .s4_ctx         (s4_ctx),
    .s4_state       (s4_state),
    .s4_offset      (s4_offset),
    .s4_count       (s4_count),
    .s4_l3          (s4_l3),
    .s4_l4          (s4_l4),
    .s4_overrun     (s4_overrun),
    .s4_valid_mask  (s4_valid_mask),
    .s4_bytes       (s4_bytes),
    .s4_entry       (s4_entry),
    .s4_header      (s4_header),
    .s4_keep        (s4_keep),
    .s4_rotate      (s4_rotate),
    .s4_bit         (s4_bit),
    .s4_child       (s4_child),
    .s5_valid       (s5_valid),
    .s5_bubble      (s5_bubble),
    .s5_ctx         (s5_ctx),
    .s5_state       (s5_state),
    .s5_count       (s5_count),
    .s5_l3          (s5_l3),
    .s5_l4          (s5_l4),
    .s5_overrun     (s5_overrun),
    .s5_valid_mask  (s5_valid_mask),
    .s5_window      (s5_window),
    .s5_key_position(s5_key_position),
    .s5_ext_position(s5_ext_position),
    .s5_ext_write   (s5_ext_write),
    .s5_ext_slot    (s5_ext_slot),
    .s5_length_byte (s5_length_byte),
    .s5_len_shift   (s5_len_shift),
    .s5_len_mask    (s5_len_mask),
    .s5_len_scale   (s5_len_scale),
    .s5_base        (s5_base),
    .s5_room_bytes  (s5_room_bytes),
    .s5_bit         (s5_bit),
    .s5_child       (s5_child)
  );

  // CYCLE 5
  logic             s6_valid;
  logic             s6_bubble;
  logic [4:0]       s6_ctx;
  logic [3:0]       s6_state;
  logic [7:0]       s6_end_offset;
  logic [3:0]       s6_count;
  logic [6:0]       s6_l3;
  logic [6:0]       s6_l4;
  logic             s6_overrun;
  logic             s6_overrun_hit;
  logic             s6_end_offset_hit;
  logic             s6_end_limit_hit;
  logic [15:0]      s6_valid_mask;
  logic [127:0]     s6_key;
  logic [6:0]       s6_bit;
  logic [15:0]      s6_child;
  logic [3:0]       s6_ext_write;
  logic [3:0]       s6_ext_row;
  logic [3:0][1:0]  s6_ext_half;
  logic [3:0][31:0] s6_ext_data;

  prs_lane_extract u_extract (
    .clk              (clk),
    .reset            (reset),
    .limit            (limit),
    .s5_valid         (s5_valid),
    .s5_bubble        (s5_bubble),
    .s5_ctx           (s5_ctx),
    .s5_state         (s5_state),
    .s5_count         (s5_count),
    .s5_l3            (s5_l3),
    .s5_l4            (s5_l4),
    .s5_overrun       (s5_overrun),
    .s5_valid_mask    (s5_valid_mask),
    .s5_window        (s5_window),
    .s5_key_position  (s5_key_position),
    .s5_ext_position  (s5_ext_position),
    .s5_ext_write     (s5_ext_write),
    .s5_ext_slot      (s5_ext_slot),
    .s5_length_byte   (s5_length_byte),
    .s5_len_shift     (s5_len_shift),
    .s5_len_mask      (s5_len_mask),
    .s5_len_scale     (s5_len_scale),
    .s5_base          (s5_base),
    .s5_room_bytes    (s5_room_bytes),
    .s5_bit           (s5_bit),
    .s5_child         (s5_child),
    .s6_valid         (s6_valid),
    .s6_bubble        (s6_bubble),
    .s6_ctx           (s6_ctx),
    .s6_state         (s6_state),
    .s6_end_offset    (s6_end_offset),
    .s6_count         (s6_count),
    .s6_l3            (s6_l3),
    .s6_l4            (s6_l4),
    .s6_overrun       (s6_overrun),
    .s6_overrun_hit   (s6_overrun_hit),
    .s6_end_offset_hit(s6_end_offset_hit),
    .s6_end_limit_hit (s6_end_limit_hit),
    .s6_valid_mask    (s6_valid_mask),
    .s6_key           (s6_key),
    .s6_bit           (s6_bit),
    .s6_child         (s6_child),
    .s6_ext_write     (s6_ext_write),
    .s6_ext_row       (s6_ext_row),
    .s6_ext_half      (s6_ext_half),
    .s6_ext_data      (s6_ext_data)
  );

  // VECTOR STORE
  logic             vector_read;
  logic [5:0]       vector_address;
  logic [3:0][63:0] vector_read_data;

  for (genvar k = 0; k < 4; k++) begin : gen_vector
    prs_rf_64x64 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (vector_read),
      .read_address (vector_address),
      .read_data    (vector_read_data[k]),
      .write_enable (s6_ext_write[k]),
      .write_address({s6_ctx, s6_ext_row[k]}),
      .write_data   ({2{s6_ext_data[k]}}),
      .write_mask   ({{32{s6_ext_half[k][1]}}, {32{s6_ext_half[k][0]}}})
    );
  end

  // TREE
  localparam int CARRY_W = 55;

  logic [CARRY_W-1:0] s6_carry;
  logic [CARRY_W-1:0] leaf_carry;
  logic               leaf_valid;
  logic [127:0]       leaf_key;
  logic [45:0]        leaf;
  logic [4:0]         leaf_ctx;
  logic [3:0]         leaf_state;
  logic [7:0]         leaf_end_offset;
  logic [3:0]         leaf_count;
  logic [6:0]         leaf_l3;
  logic [6:0]         leaf_l4;
  logic               leaf_overrun;
  logic               leaf_overrun_hit;
  logic               leaf_end_offset_hit;
  logic               leaf_end_limit_hit;
  logic [15:0]        leaf_valid_mask;
  logic [TREE_LEVELS-2:1][6:0]  node_bit;
  logic [TREE_LEVELS-2:1][15:0] node_child;

  assign s6_carry = {s6_ctx, s6_state, s6_end_offset, s6_count, s6_l3, s6_l4, s6_overrun,
                     s6_overrun_hit, s6_end_offset_hit, s6_end_limit_hit, s6_valid_mask};
  assign {leaf_ctx, leaf_state, leaf_end_offset, leaf_count, leaf_l3, leaf_l4, leaf_overrun,
          leaf_overrun_hit, leaf_end_offset_hit, leaf_end_limit_hit, leaf_valid_mask} = leaf_carry;

  always_comb begin
    for (int i = 1; i <= TREE_LEVELS - 2; i++) begin
      node_bit[i] = tree_read_data[i][NODE_BIT +: 7];
      node_child[i] = {tree_read_data[i][NODE_CHILD1 +: 8], tree_read_data[i][NODE_CHILD0 +: 8]};
    end
  end

  prs_lane_tree #(
    .CARRY_W(CARRY_W)
  ) u_tree (
    .clk          (clk),
    .reset        (reset),
    .cmd_target   (cmd_target),
    .cmd_index    (cmd_index),
    .cmd_write    (cmd_write),
    .s5_valid     (s5_valid),
    .s5_bubble    (s5_bubble),
    .s6_valid     (s6_valid),
    .s6_bubble    (s6_bubble),
    .s6_key       (s6_key),
    .s6_bit       (s6_bit),
    .s6_child     (s6_child),
    .s6_carry     (s6_carry),
    .level_enable (tree_enable[TREE_LEVELS-1:1]),
    .level_write  (tree_write[TREE_LEVELS-1:1]),
    .level_address(tree_address[TREE_LEVELS-1:1]),
    .node_bit     (node_bit),
    .node_child   (node_child),
    .leaf_data    (tree_read_data[TREE_LEVELS-1][45:0]),
    .leaf_valid   (leaf_valid),
    .leaf_key     (leaf_key),
    .leaf         (leaf),
    .leaf_carry   (leaf_carry)
  );

  // LEAF AND WRITE-BACK
  prs_lane_leaf u_leaf (
    .clk           (clk),
    .reset         (reset),
    .leaf_valid    (leaf_valid),
    .leaf          (leaf),
    .key           (leaf_key),
    .ctx           (leaf_ctx),
    .state         (leaf_state),
    .end_offset    (leaf_end_offset),
    .count         (leaf_count),
    .l3            (leaf_l3),
    .l4            (leaf_l4),
    .overrun       (leaf_overrun),
    .overrun_hit   (leaf_overrun_hit),
    .end_offset_hit(leaf_end_offset_hit),
    .end_limit_hit (leaf_end_limit_hit),
    .valid_mask    (leaf_valid_mask),
    .wb_valid      (wb_valid),
    .wb_done       (wb_done),
    .wb_ctx        (wb_ctx),
    .wb_result     (wb_result),
    .context_write (context_write),
    .context_word  (context_word)
  );

  // RETIREMENT AND LINK
  prs_lane_retire u_retire (
    .clk           (clk),
    .reset         (reset),
    .lane_id       (lane_id),
    .retire_ready  (retire_ready),
    .retire_ctx    (retire_ctx),
    .retire_start  (retire_start),
    .retire_release(retire_release),
    .meta_ctx      (meta_ctx),
    .meta_tenant   (meta_tenant),
    .meta_bytes    (meta_bytes),
    .meta_result   (meta_result),
    .parse_finished(wb_valid & wb_done),
    .vector_read   (vector_read),
    .vector_address(vector_address),
    .vector_data   (vector_read_data),
    .link_valid    (link_valid),
    .link_vector   (link_vector),
    .link_meta     (link_meta),
    .link_backlog  (link_backlog),
    .link_credit   (link_credit)
  );

  // The checks wait for the first reset, because a random start state is no legal state. A check that
  // looks back N cycles counts only cycles after the last reset: since_reset is N or more once the lane
  // has left reset N cycles ago, so that the cycle N back came after the reset. It counts up to the
  // longest look-back.
  localparam int LOOK_BACK = LOOP_CYCLES - 2;
  logic checks_on = 1'b0;
  logic [7:0] since_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
      since_reset <= 8'd0;
    end else if (32'(since_reset) < LOOK_BACK) begin
      since_reset <= since_reset + 8'd1;
    end
  end

  // CHECKS
  // A transition picked in cycle 0 writes back in cycle LOOP_CYCLES - 1, so its context can be
  // picked again LOOP_CYCLES cycles after the first pick. A reset clears the transitions in flight:
  // no write-back comes within LOOK_BACK cycles after it, and a pick before it has none.
  a_loop_latency: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    wb_valid |-> 32'(since_reset) >= LOOK_BACK
      && $past(s1_valid, LOOK_BACK) && $past(s1_ctx, LOOK_BACK) == wb_ctx)
    else $error("write-back of context %0d without a pick %0d cycles before", wb_ctx, LOOP_CYCLES - 1);

  a_loop_complete: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    32'(since_reset) >= LOOK_BACK && $past(s1_valid, LOOK_BACK) |-> wb_valid)
    else $error("a transition did not write back %0d cycles after its pick", LOOP_CYCLES - 1);

  a_context_ram: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    !(pick_read && context_write && pick_ctx == wb_ctx))
    else $error("context RAM read and write of context %0d in one cycle", wb_ctx);

endmodule
