// Access counts of lane 0's SRAMs in a bench run, for the SRAM power report.
module sram_accesses;
  import prs_pkg::TREE_LEVELS;

  // SRAMS IN REPORT ORDER
  localparam int FIRST_TREE = 10;
  localparam int FIRST_VECTOR = FIRST_TREE + TREE_LEVELS;
  localparam int SRAMS = FIRST_VECTOR + 4;

  string name [SRAMS];

  initial begin
    name[0] = "context RAM";
    for (int b = 0; b < 8; b++) name[1 + b] = $sformatf("header bank %0d", b);
    name[9] = "field table";
    for (int l = 0; l < TREE_LEVELS; l++) name[FIRST_TREE + l] = $sformatf("tree level %0d", l + 1);
    for (int k = 0; k < 4; k++) name[FIRST_VECTOR + k] = $sformatf("vector bank %0d", k);
  end

  wire clk = prs_tb.dut.u_lane0.clk;

  // ENABLES OF EACH SRAM
  // A single-port RAM writes when its enable and write are both high and reads when only its enable is.
  logic [SRAMS-1:0] read_now, write_now;

  assign read_now[0]  = prs_tb.dut.u_lane0.u_context_ram.read_enable;
  assign write_now[0] = prs_tb.dut.u_lane0.u_context_ram.write_enable;
  for (genvar b = 0; b < 8; b++) begin : gen_header
    assign read_now[1 + b]  = prs_tb.dut.u_lane0.gen_header[b].u_bank.read_enable;
    assign write_now[1 + b] = prs_tb.dut.u_lane0.gen_header[b].u_bank.write_enable;
  end
  assign read_now[9]  = prs_tb.dut.u_lane0.u_field_table.enable && !prs_tb.dut.u_lane0.u_field_table.write;
  assign write_now[9] = prs_tb.dut.u_lane0.u_field_table.enable && prs_tb.dut.u_lane0.u_field_table.write;
  for (genvar l = 0; l < TREE_LEVELS; l++) begin : gen_tree
    assign read_now[FIRST_TREE + l]  = prs_tb.dut.u_lane0.gen_tree[l].u_level.enable && !prs_tb.dut.u_lane0.gen_tree[l].u_level.write;
    assign write_now[FIRST_TREE + l] = prs_tb.dut.u_lane0.gen_tree[l].u_level.enable && prs_tb.dut.u_lane0.gen_tree[l].u_level.write;
  end
  for (genvar k = 0; k < 4; k++) begin : gen_vector
    assign read_now[FIRST_VECTOR + k]  = prs_tb.dut.u_lane0.gen_vector[k].u_bank.read_enable;
    assign write_now[FIRST_VECTOR + k] = prs_tb.dut.u_lane0.gen_vector[k].u_bank.write_enable;
  end

  // TRANSITION STARTS
  wire start = prs_tb.dut.u_lane0.s1_valid && !prs_tb.dut.u_lane0.s1_bubble;
  wire first = start && prs_tb.dut.u_lane0.s1_first;

  // COUNTS
  // The workload loads its tables before the first packet, so accesses from the first transition start on
  // are those of the parse and its retirements.
  longint cycles, starts, packets, first_start, last_start;
  realtime first_ns, last_ns;
  longint reads [SRAMS], writes [SRAMS], parse_reads [SRAMS], parse_writes [SRAMS];

  initial begin
    cycles = 0; starts = 0; packets = 0; first_start = -1; last_start = -1;
    foreach (reads[i]) begin reads[i] = 0; writes[i] = 0; parse_reads[i] = 0; parse_writes[i] = 0; end
  end

  always @(posedge clk) begin
    cycles++;
    if (start === 1'b1) begin
      if (first_start < 0) begin
        first_start = cycles;
        first_ns = $realtime;
      end
      last_start = cycles;
      last_ns = $realtime;
      starts++;
    end
    if (first === 1'b1) packets++;
    for (int i = 0; i < SRAMS; i++) begin
      if (read_now[i] === 1'b1) begin
        reads[i]++;
        if (first_start >= 0) parse_reads[i]++;
      end
      if (write_now[i] === 1'b1) begin
        writes[i]++;
        if (first_start >= 0) parse_writes[i]++;
      end
    end
  end

  // REPORT
  final begin
    $display("sram accesses: %0d cycles of clk, %0d transition starts, %0d packets", cycles, starts, packets);
    $display("sram accesses: transition starts from cycle %0d to %0d, %0d cycles, at %0.3f ns to %0.3f ns",
             first_start, last_start, last_start - first_start + 1, first_ns, last_ns);
    for (int i = 0; i < SRAMS; i++)
      $display("sram accesses: %-14s reads %6d writes %6d, from the first start %6d / %6d", name[i], reads[i],
               writes[i], parse_reads[i], parse_writes[i]);
  end

endmodule
