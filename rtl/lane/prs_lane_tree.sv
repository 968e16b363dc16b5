// Tree levels 2 to TREE_LEVELS: node selects, bank addresses, and the key carried beside them.
module prs_lane_tree
  import prs_pkg::*;
#(
  parameter int CARRY_W = 1
) (
  input  logic                          clk,
  input  logic                          reset,

  // TABLE COMMAND
  input  logic [3:0]                    cmd_target,
  input  logic [7:0]                    cmd_index,
  input  logic                          cmd_write,

  // CYCLES 5 AND 6
  input  logic                          s5_valid,
  input  logic                          s5_bubble,
  input  logic                          s6_valid,
  input  logic                          s6_bubble,
  input  logic [127:0]                  s6_key,
  input  logic [6:0]                    s6_bit,
  input  logic [15:0]                   s6_child,
  input  logic [CARRY_W-1:0]            s6_carry,

  // TREE BANKS, LEVELS 2 TO TREE_LEVELS (INDEX = LEVEL - 1)
  output logic [TREE_LEVELS-1:1]        level_enable,
  output logic [TREE_LEVELS-1:1]        level_write,
  output logic [TREE_LEVELS-1:1][7:0]   level_address,
  input  logic [TREE_LEVELS-2:1][6:0]   node_bit,
  input  logic [TREE_LEVELS-2:1][15:0]  node_child,
  input  logic [45:0]                   leaf_data,

  // LEAF CYCLE
  output logic                          leaf_valid,
  output logic [127:0]                  leaf_key,
  output logic [45:0]                   leaf,
  output logic [CARRY_W-1:0]            leaf_carry
);

  localparam int FIRST = 6;                          // cycle of the level-1 select
  localparam int LAST_SELECT = 2 * TREE_LEVELS + 2;  // cycle of the leaf address

  // SLOT FLAGS, KEY AND CARRIED FIELDS
  logic                 valid_at [FIRST-1:LEAF_CYCLE];
  logic                 bubble_at [FIRST-1:LAST_SELECT];
  logic [127:0]         key_at [FIRST:LEAF_CYCLE];
  logic [CARRY_W-1:0]   carry_at [FIRST:LEAF_CYCLE];
  logic                 valid_q [FIRST+1:LEAF_CYCLE];
  logic                 bubble_q [FIRST+1:LAST_SELECT];
  logic [127:0]         key_q [FIRST+1:LEAF_CYCLE];
  logic [CARRY_W-1:0]   carry_q [FIRST+1:LEAF_CYCLE];

  always_comb begin
    valid_at[FIRST-1] = s5_valid;
    bubble_at[FIRST-1] = s5_bubble;
    valid_at[FIRST] = s6_valid;
    bubble_at[FIRST] = s6_bubble;
    key_at[FIRST] = s6_key;
    carry_at[FIRST] = s6_carry;
    for (int n = FIRST + 1; n <= LEAF_CYCLE; n++) begin
      valid_at[n] = valid_q[n];
      key_at[n] = key_q[n];
      carry_at[n] = carry_q[n];
    end
    for (int n = FIRST + 1; n <= LAST_SELECT; n++) begin
      bubble_at[n] = bubble_q[n];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = FIRST + 1; n <= LEAF_CYCLE; n++) begin
      if (reset) begin
        valid_q[n] <= 1'b0;
      end else begin
        valid_q[n] <= valid_at[n - 1];
      end
    end
    for (int n = FIRST + 1; n <= LAST_SELECT; n++) begin
      if (reset) begin
        bubble_q[n] <= 1'b0;
      end else begin
        bubble_q[n] <= bubble_at[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = FIRST + 1; n <= LEAF_CYCLE; n++) begin
      key_q[n] <= key_at[n - 1];
      carry_q[n] <= carry_at[n - 1];
    end
  end

  // NODES OF LEVELS 1 TO TREE_LEVELS - 1
  // Level 1 was read in cycle 3 and arrives with the key; level i + 1 is read in cycle 2i + 5
  // and selected in cycle 2i + 6.
  logic [6:0]  select_bit [TREE_LEVELS-1];
  logic [15:0] select_child [TREE_LEVELS-1];
  logic [6:0]  node_bit_q [TREE_LEVELS-2:1];
  logic [15:0] node_child_q [TREE_LEVELS-2:1];

  always_ff @(posedge clk) begin
    for (int i = 1; i <= TREE_LEVELS - 2; i++) begin
      node_bit_q[i] <= node_bit[i];
      node_child_q[i] <= node_child[i];
    end
  end

  always_comb begin
    select_bit[0] = s6_bit;
    select_child[0] = s6_child;
    for (int i = 1; i <= TREE_LEVELS - 2; i++) begin
      select_bit[i] = node_bit_q[i];
      select_child[i] = node_child_q[i];
    end
  end

  // LEVEL ACCESS
  // Level i + 1 (bank index i) gets its address in cycle 2i + 4 from the select of the level above,
  // or from the table command when the slot is a bubble for that level.
  always_comb begin
    for (int i = 1; i < TREE_LEVELS; i++) begin
      logic [127:0] key;
      logic         key_bit;
      key = key_at[2 * i + 4];
      key_bit = key[7'd127 - select_bit[i - 1]];
      level_address[i] = bubble_at[2 * i + 4] ? cmd_index
                                              : (key_bit ? select_child[i - 1][15:8]
                                                         : select_child[i - 1][7:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < TREE_LEVELS; i++) begin
      if (reset) begin
        level_enable[i] <= 1'b0;
        level_write[i] <= 1'b0;
      end else begin
        level_enable[i] <= valid_at[2 * i + 3] | (bubble_at[2 * i + 3] && cmd_target == 4'(i + 1));
        level_write[i] <= bubble_at[2 * i + 3] && cmd_write && cmd_target == 4'(i + 1);
      end
    end
  end

  // LEAF
  always_ff @(posedge clk) begin
    leaf <= leaf_data;
  end

  assign leaf_valid = valid_at[LEAF_CYCLE];
  assign leaf_key = key_at[LEAF_CYCLE];
  assign leaf_carry = carry_at[LEAF_CYCLE];

endmodule
