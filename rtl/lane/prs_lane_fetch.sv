// Context word, field table, header bank and level-1 addresses, and the reads of cycle 3.
module prs_lane_fetch
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // CYCLE 1
  input  logic                  s1_valid,
  input  logic                  s1_bubble,
  input  logic [4:0]            s1_ctx,
  input  logic                  s1_first,
  input  logic [45:0]           context_data,
  input  logic [3:0]            s2_tenant,
  input  logic [7:0]            s2_bytes,

  // CONFIGURATION AND TABLE COMMAND
  input  logic [15:0][7:0]      tenant_base,
  input  logic [3:0]            cmd_target,
  input  logic [7:0]            cmd_index,
  input  logic                  cmd_write,

  // FIELD TABLE, HEADER BANKS AND TREE LEVEL 1
  output logic                  field_enable,
  output logic                  field_write,
  output logic [7:0]            field_address,
  input  logic [69:0]           field_data,
  output logic [7:0]            header_read,
  output logic [7:0][5:0]       header_address,
  input  logic [7:0][63:0]      header_data,
  output logic                  level1_enable,
  output logic                  level1_write,
  output logic [7:0]            level1_address,
  input  logic [6:0]            level1_bit,
  input  logic [15:0]           level1_child,

  // CYCLE 4
  output logic                  s4_valid,
  output logic                  s4_bubble,
  output logic [4:0]            s4_ctx,
  output logic [3:0]            s4_state,
  output logic [6:0]            s4_offset,
  output logic [3:0]            s4_count,
  output logic [6:0]            s4_l3,
  output logic [6:0]            s4_l4,
  output logic                  s4_overrun,
  output logic [15:0]           s4_valid_mask,
  output logic [7:0]            s4_bytes,
  output logic [69:0]           s4_entry,
  output logic [7:0][63:0]      s4_header,
  output logic [63:0]           s4_keep,
  output logic [7:0][2:0]       s4_rotate,
  output logic [6:0]            s4_bit,
  output logic [15:0]           s4_child
);

  // CYCLE 2
  logic        s2_valid;
  logic        s2_bubble;
  logic [4:0]  s2_ctx;
  logic        s2_first;
  logic [45:0] s2_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_bubble <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_bubble <= s1_bubble;
    end
  end

  always_ff @(posedge clk) begin
    s2_ctx <= s1_ctx;
    s2_first <= s1_first;
    s2_word <= context_data;
  end

  // A first transition does not read the context RAM and starts from an all-zero word.
  logic [45:0] word;
  logic [3:0]  state;
  logic [6:0]  offset;

  assign word = s2_first ? '0 : s2_word;
  assign state = word[CTX_STATE +: 4];
  assign offset = word[CTX_OFFSET +: 7];

  // FIELD TABLE AND LEVEL-1 ACCESS
  logic field_target;
  logic level1_target;

  assign field_target = cmd_target == TARGET_FIELD;
  assign level1_target = cmd_target == 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      field_enable <= 1'b0;
      field_write <= 1'b0;
      level1_enable <= 1'b0;
      level1_write <= 1'b0;
    end else begin
      field_enable <= s1_valid | (s1_bubble & field_target);
      field_write <= s1_bubble & cmd_write & field_target;
      level1_enable <= s1_valid | (s1_bubble & level1_target);
      level1_write <= s1_bubble & cmd_write & level1_target;
    end
  end

  assign field_address = s2_bubble ? cmd_index : {s2_tenant, state};
  assign level1_address = s2_bubble ? cmd_index : tenant_base[s2_tenant] + {4'd0, state};

  // HEADER BANK ADDRESSES AND READS
  // Bank b holds the group of the window that falls on it; groups below the offset's own bank
  // come from the next row, which is clamped to the context's second row. A bank whose group
  // starts at or past the received count is not read, because the zero mask clears every byte of
  // it and the length byte is never taken from it.
  logic [7:0][1:0] group_row;       // 2 is past the context's rows

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      group_row[b] = {1'b0, offset[6]} + {1'b0, 3'(b) < offset[5:3]};
      header_address[b] = {s2_ctx, offset[6] | (3'(b) < offset[5:3])};
      header_read[b] = s2_valid && {group_row[b], 3'(b), 3'd0} < s2_bytes;
    end
  end

  // CYCLE 3
  logic        s3_valid;
  logic        s3_bubble;
  logic [4:0]  s3_ctx;
  logic [3:0]  s3_state;
  logic [6:0]  s3_offset;
  logic [3:0]  s3_count;
  logic [6:0]  s3_l3;
  logic [6:0]  s3_l4;
  logic        s3_overrun;
  logic [15:0] s3_valid_mask;
  logic [7:0]  s3_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_bubble <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_bubble <= s2_bubble;
    end
  end

  always_ff @(posedge clk) begin
    s3_ctx <= s2_ctx;
    s3_state <= state;
    s3_offset <= offset;
    s3_count <= word[CTX_COUNT +: 4];
    s3_l3 <= word[CTX_L3 +: 7];
    s3_l4 <= word[CTX_L4 +: 7];
    s3_overrun <= word[CTX_OVERRUN];
    s3_valid_mask <= word[CTX_VALID +: 16];
    s3_bytes <= s2_bytes;
  end

  // ZERO MASK
  // Rotated byte i is packet byte 8 x (offset / 8) + i, kept only below the received count.
  logic signed [8:0] keep_limit;
  logic [63:0]       keep;

  assign keep_limit = $signed({1'b0, s3_bytes}) - $signed({2'b0, s3_offset[6:3], 3'b0});

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      keep[i] = keep_limit > $signed(9'(i));
    end
  end

  // CYCLE 4
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_bubble <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_bubble <= s3_bubble;
    end
  end

  // The rotate select drives 512 multiplexers, so each 64-bit group has its own copy.
  always_ff @(posedge clk) begin
    s4_ctx <= s3_ctx;
    s4_state <= s3_state;
    s4_offset <= s3_offset;
    s4_count <= s3_count;
    s4_l3 <= s3_l3;
    s4_l4 <= s3_l4;
    s4_overrun <= s3_overrun;
    s4_valid_mask <= s3_valid_mask;
    s4_bytes <= s3_bytes;
    s4_entry <= field_data;
    s4_header <= header_data;
    s4_keep <= keep;
    s4_bit <= level1_bit;
    s4_child <= level1_child;
    for (int g = 0; g < 8; g++) begin
      s4_rotate[g] <= s3_offset[5:3];
    end
  end

endmodule
