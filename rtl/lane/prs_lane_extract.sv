// Cycle 5: key cut, four extractors, length rule, next offset and the end checks.
module prs_lane_extract
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [3:0]          limit,

  // CYCLE 5
  input  logic                s5_valid,
  input  logic                s5_bubble,
  input  logic [4:0]          s5_ctx,
  input  logic [3:0]          s5_state,
  input  logic [3:0]          s5_count,
  input  logic [6:0]          s5_l3,
  input  logic [6:0]          s5_l4,
  input  logic                s5_overrun,
  input  logic [15:0]         s5_valid_mask,
  input  logic [63:0][7:0]    s5_window,
  input  logic [5:0]          s5_key_position,
  input  logic [3:0][5:0]     s5_ext_position,
  input  logic [3:0]          s5_ext_write,
  input  logic [3:0][1:0]     s5_ext_slot,
  input  logic [7:0]          s5_length_byte,
  input  logic [2:0]          s5_len_shift,
  input  logic [7:0]          s5_len_mask,
  input  logic [1:0]          s5_len_scale,
  input  logic [7:0]          s5_base,
  input  logic signed [8:0]   s5_room_bytes,
  input  logic [6:0]          s5_bit,
  input  logic [15:0]         s5_child,

  // CYCLE 6
  output logic                s6_valid,
  output logic                s6_bubble,
  output logic [4:0]          s6_ctx,
  output logic [3:0]          s6_state,
  output logic [7:0]          s6_end_offset,
  output logic [3:0]          s6_count,
  output logic [6:0]          s6_l3,
  output logic [6:0]          s6_l4,
  output logic                s6_overrun,
  output logic                s6_overrun_hit,
  output logic                s6_end_offset_hit,
  output logic                s6_end_limit_hit,
  output logic [15:0]         s6_valid_mask,
  output logic [127:0]        s6_key,
  output logic [6:0]          s6_bit,
  output logic [15:0]         s6_child,

  // CONTAINER WRITES
  output logic [3:0]          s6_ext_write,
  output logic [3:0]          s6_ext_row,
  output logic [3:0][1:0]     s6_ext_half,          // write mask halves, high and low
  output logic [3:0][31:0]    s6_ext_data
);

  // KEY CUT
  // Window bytes past 63 read as zero; they lie beyond any legal key or container.
  logic [15:0][7:0] key_bytes;
  logic [127:0]     key;

  assign key_bytes = 128'({128'd0, s5_window} >> {s5_key_position, 3'd0});

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      key[127 - 8 * j -: 8] = key_bytes[j];
    end
  end

  // EXTRACTORS
  logic [3:0][3:0][7:0] ext_bytes;
  logic [3:0][31:0]     container;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ext_bytes[k] = 32'({24'd0, s5_window} >> {s5_ext_position[k], 3'd0});
      for (int j = 0; j < 4; j++) begin
        container[k][31 - 8 * j -: 8] = ext_bytes[k][j];
      end
    end
  end

  // LENGTH RULE AND NEXT OFFSET
  // The end checks compare the scaled field against the room left before each limit, so they
  // run beside the adder rather than after it.
  logic signed [8:0] room_end;
  logic [7:0]        field_value;
  logic [10:0]       scaled;
  logic [11:0]       next_offset;
  logic              offset_hit;
  logic              overrun_hit;
  logic              limit_hit;

  assign field_value = (s5_length_byte >> s5_len_shift) & s5_len_mask;
  assign scaled = {3'd0, field_value} << s5_len_scale;
  assign next_offset = {4'd0, s5_base} + {1'b0, scaled};
  assign room_end = 9'sd127 - $signed({1'b0, s5_base});
  assign offset_hit = $signed({1'b0, scaled}) > 12'(room_end);
  assign overrun_hit = s5_len_mask != 8'd0 && $signed({1'b0, scaled}) > 12'(s5_room_bytes);
  assign limit_hit = s5_count >= limit;

  // CYCLE 6
  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
      s6_bubble <= 1'b0;
      s6_ext_write <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_bubble <= s5_bubble;
      s6_ext_write <= s5_ext_write;
    end
  end

  always_ff @(posedge clk) begin
    s6_ctx <= s5_ctx;
    s6_state <= s5_state;
    s6_end_offset <= |next_offset[11:8] ? 8'hff : next_offset[7:0];
    s6_count <= s5_count;
    s6_l3 <= s5_l3;
    s6_l4 <= s5_l4;
    s6_overrun <= s5_overrun;
    s6_overrun_hit <= overrun_hit;
    s6_end_offset_hit <= offset_hit;
    s6_end_limit_hit <= limit_hit;
    s6_valid_mask <= s5_valid_mask;
    s6_key <= key;
    s6_bit <= s5_bit;
    s6_child <= s5_child;
    for (int k = 0; k < 4; k++) begin
      s6_ext_row[k] <= s5_ext_slot[k][1];
      s6_ext_half[k] <= {s5_ext_slot[k][0], ~s5_ext_slot[k][0]};
    end
    s6_ext_data <= container;
  end

endmodule
