// Cycle 4: rotate the header groups into the window, pick the length byte, prepare the field cuts.
module prs_lane_window
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // CYCLE 4
  input  logic                s4_valid,
  input  logic                s4_bubble,
  input  logic [4:0]          s4_ctx,
  input  logic [3:0]          s4_state,
  input  logic [6:0]          s4_offset,
  input  logic [3:0]          s4_count,
  input  logic [6:0]          s4_l3,
  input  logic [6:0]          s4_l4,
  input  logic                s4_overrun,
  input  logic [15:0]         s4_valid_mask,
  input  logic [7:0]          s4_bytes,
  input  logic [69:0]         s4_entry,
  input  logic [7:0][63:0]    s4_header,
  input  logic [63:0]         s4_keep,
  input  logic [7:0][2:0]     s4_rotate,
  input  logic [6:0]          s4_bit,
  input  logic [15:0]         s4_child,

  // CYCLE 5
  output logic                s5_valid,
  output logic                s5_bubble,
  output logic [4:0]          s5_ctx,
  output logic [3:0]          s5_state,
  output logic [3:0]          s5_count,
  output logic [6:0]          s5_l3,
  output logic [6:0]          s5_l4,
  output logic                s5_overrun,
  output logic [15:0]         s5_valid_mask,
  output logic [63:0][7:0]    s5_window,
  output logic [5:0]          s5_key_position,
  output logic [3:0][5:0]     s5_ext_position,
  output logic [3:0]          s5_ext_write,
  output logic [3:0][1:0]     s5_ext_slot,
  output logic [7:0]          s5_length_byte,
  output logic [2:0]          s5_len_shift,
  output logic [7:0]          s5_len_mask,
  output logic [1:0]          s5_len_scale,
  output logic [7:0]          s5_base,
  output logic signed [8:0]   s5_room_bytes,
  output logic [6:0]          s5_bit,
  output logic [15:0]         s5_child
);

  // ENTRY FIELDS
  logic [3:0]      ext_valid;
  logic [3:0][1:0] ext_slot;
  logic [3:0][5:0] ext_offset;
  logic [5:0]      key_offset;
  logic [5:0]      len_offset;
  logic [6:0]      len_add;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ext_valid[k] = s4_entry[FE_EXT_W * k];
      ext_slot[k] = s4_entry[FE_EXT_W * k + 1 +: 2];
      ext_offset[k] = s4_entry[FE_EXT_W * k + 3 +: 6];
    end
  end

  assign key_offset = s4_entry[FE_KEY_OFFSET +: 6];
  assign len_offset = s4_entry[FE_LEN_OFFSET +: 6];
  assign len_add = s4_entry[FE_LEN_ADD +: 7];

  // ROTATE AND ZERO
  logic [7:0][63:0] rotated;
  logic [63:0][7:0] rotated_bytes;
  logic [63:0][7:0] window;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      rotated[g] = s4_header[s4_rotate[g] + 3'(g)];
    end
  end

  assign rotated_bytes = rotated;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window[i] = rotated_bytes[i] & {8{s4_keep[i]}};
    end
  end

  // LENGTH BYTE
  // The length byte is taken from the unrotated banks, where packet byte p sits at p mod 64,
  // so that its multiplexer runs beside the rotator instead of after it.
  logic [63:0][7:0] header_bytes;
  logic [7:0]       length_position;
  logic [7:0]       length_byte;

  assign header_bytes = s4_header;
  assign length_position = {1'b0, s4_offset} + {2'd0, len_offset};
  assign length_byte = length_position < s4_bytes ? header_bytes[length_position[5:0]] : 8'd0;

  // OFFSET UPDATE OPERANDS
  logic [7:0] base;

  assign base = {1'b0, s4_offset} + {1'b0, len_add};

  // CONTAINER VALID MASK
  logic [15:0] valid_mask;

  always_comb begin
    valid_mask = s4_valid_mask;
    for (int k = 0; k < 4; k++) begin
      if (ext_valid[k]) begin
        valid_mask[4 * ext_slot[k] + 3'(k)] = 1'b1;
      end
    end
  end

  // CYCLE 5
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s5_bubble <= 1'b0;
      s5_ext_write <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_bubble <= s4_bubble;
      s5_ext_write <= s4_valid ? ext_valid : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    s5_ctx <= s4_ctx;
    s5_state <= s4_state;
    s5_count <= s4_count + 4'd1;
    s5_l3 <= s4_entry[FE_MARK_L3] ? s4_offset : s4_l3;
    s5_l4 <= s4_entry[FE_MARK_L4] ? s4_offset : s4_l4;
    s5_overrun <= s4_overrun;
    s5_valid_mask <= valid_mask;
    s5_window <= window;
    s5_key_position <= {3'd0, s4_offset[2:0]} + key_offset;
    for (int k = 0; k < 4; k++) begin
      s5_ext_position[k] <= {3'd0, s4_offset[2:0]} + ext_offset[k];
    end
    s5_ext_slot <= ext_slot;
    s5_length_byte <= length_byte;
    s5_len_shift <= s4_entry[FE_LEN_SHIFT +: 3];
    s5_len_mask <= s4_entry[FE_LEN_MASK +: 8];
    s5_len_scale <= s4_entry[FE_LEN_SCALE +: 2];
    s5_base <= base;
    s5_room_bytes <= $signed({1'b0, s4_bytes}) - $signed({1'b0, base});
    s5_bit <= s4_bit;
    s5_child <= s4_child;
  end

endmodule
