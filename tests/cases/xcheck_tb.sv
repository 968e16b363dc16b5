module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import prs_pkg::TREE_LEVELS;

  localparam int PORTS = 4;
  localparam int IDLE_PCLK = 400;
  localparam int PACKETS = 12;
  localparam int SETTLE_EDGES = 6;           // the logic is in reset 3 to 5 cycles after the fall

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.4165 clk = !clk;
  always #5.0 pclk = !pclk;

  // RESET LENGTHS
  // The minimum low time of each reset, counted in rising edges of both clocks. A plusarg can end both
  // resets after a fixed time instead.
  int rst_clk_edges = 16;
  int rst_pclk_edges = 4;
  int preset_clk_edges = 4;
  int preset_pclk_edges = 4;
  real reset_ns = 0.0;

  // DUT PORTS
  logic         rst_n;
  logic         presetn;
  logic [3:0]   port_valid;
  wire  [3:0]   port_ready;
  logic [255:0] port_data [PORTS];
  logic [3:0]   port_last;
  logic [4:0]   port_bytes [PORTS];
  logic [3:0]   port_tenant [PORTS];
  wire          vec_valid;
  wire  [511:0] vec_data;
  wire  [63:0]  vec_meta;
  logic         vec_credit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  wire  [4:0]   scan_out;

  prs_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .port0_valid  (port_valid[0]),
    .port0_ready  (port_ready[0]),
    .port0_data   (port_data[0]),
    .port0_last   (port_last[0]),
    .port0_bytes  (port_bytes[0]),
    .port0_tenant (port_tenant[0]),
    .port1_valid  (port_valid[1]),
    .port1_ready  (port_ready[1]),
    .port1_data   (port_data[1]),
    .port1_last   (port_last[1]),
    .port1_bytes  (port_bytes[1]),
    .port1_tenant (port_tenant[1]),
    .port2_valid  (port_valid[2]),
    .port2_ready  (port_ready[2]),
    .port2_data   (port_data[2]),
    .port2_last   (port_last[2]),
    .port2_bytes  (port_bytes[2]),
    .port2_tenant (port_tenant[2]),
    .port3_valid  (port_valid[3]),
    .port3_ready  (port_ready[3]),
    .port3_data   (port_data[3]),
    .port3_last   (port_last[3]),
    .port3_bytes  (port_bytes[3]),
    .port3_tenant (port_tenant[3]),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data),
    .vec_meta     (vec_meta),
    .vec_credit   (vec_credit),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // IDLE INPUTS
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    port_valid = '0;
    port_last = '0;
    for (int port = 0; port < PORTS; port++) begin
      port_data[port] = '0;
      port_bytes[port] = '0;
      port_tenant[port] = '0;
    end
    vec_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // EDGE COUNTS
  int clk_edges = 0;
  int pclk_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // RESETS
  bit judging = 0;
  realtime released_at;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    if (reset_ns > 0.0) begin
      #(reset_ns);
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      fork
        begin
          wait (clk_edges >= rst_clk_edges && pclk_edges >= rst_pclk_edges);
          @(negedge pclk);
          rst_n = 1'b1;
        end
        begin
          wait (clk_edges >= preset_clk_edges && pclk_edges >= preset_pclk_edges);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
    end
    released_at = $realtime;
    $display("xcheck: resets released at %0.3f ns, after %0d clk and %0d pclk edges", released_at, clk_edges,
             pclk_edges);
    wait (clk_edges >= SETTLE_EDGES && pclk_edges >= SETTLE_EDGES);
    judging = 1;
  end

  // The RTL's assertions are disabled by each block's reset register, which stays unknown until the reset
  // reaches it. They are switched on once the reset has acted, as the outputs are judged.
  initial begin
    $assertoff(0, dut);
    wait (judging);
    $asserton(0, dut);
  end

  // JUDGE
  // Every control output is sampled at each rising edge of either clock, before the edge takes effect.
  int judged = 0;
  int unknown = 0;

  task automatic judge(string edge_name);
    logic [11:0] control;
    control = {port_ready, vec_valid, apb_pready, apb_pslverr, scan_out};
    judged++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10)
        $display("xcheck: %0.3f ns %s: unknown output ready %b vec_valid %b pready %b pslverr %b scan_out %b",
                 $realtime, edge_name, port_ready, vec_valid, apb_pready, apb_pslverr, scan_out);
    end
  endtask

  always @(posedge clk) if (judging) judge("clk");
  always @(posedge pclk) if (judging) judge("pclk");

  // APB
  task automatic apb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 2000) begin
        $display("xcheck: %0d edges judged, %0d with an unknown output", judged, unknown);
        $fatal(1, "xcheck: FAIL, the APB transfer at %h never ended", address);
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input bit [15:0] address, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit error;
    apb_transfer(1'b1, address, wdata, rdata, error);
    if (error) $display("xcheck: write of %h to %h answered with an error", wdata, address);
  endtask

  task automatic apb_read(input bit [15:0] address);
    bit [31:0] rdata;
    bit error;
    apb_transfer(1'b0, address, '0, rdata, error);
  endtask

  // One table command: DATA0 to DATA3, then CMD. Lane writes reach every lane.
  task automatic table_command(input bit write, input bit [3:0] target, input bit [7:0] index,
                               input bit [127:0] data, input bit [1:0] lane = 2'd0);
    for (int word = 0; word < 4; word++) apb_write(16'h0010 + 16'(4 * word), data[32 * word +: 32]);
    apb_write(16'h0020, {write, 13'd0, lane, 4'hf, target, index});
  endtask

  // TRAFFIC
  // Tenant 0 in state 0 reads a zero field entry and walks node 0 of every level to a leaf that ends the
  // parse on match and on miss, so that each packet takes one transition.
  task automatic send_packet(int port, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      port_valid[port] = 1'b1;
      for (int word = 0; word < 8; word++) port_data[port][32 * word +: 32] = $urandom;
      port_last[port] = beat == beats - 1;
      port_bytes[port] = 5'($urandom_range(0, 31));
      port_tenant[port] = 4'd0;
      do @(posedge clk); while (port_ready[port] !== 1'b1);
    end
    @(negedge clk);
    port_valid[port] = 1'b0;
    port_last[port] = 1'b0;
  endtask

  int vectors = 0;
  always @(posedge clk) begin
    if (judging && vec_valid === 1'b1) begin
      vectors++;
      fork
        begin
          repeat (20) @(negedge clk);
          vec_credit = 1'b1;
          @(negedge clk);
          vec_credit = 1'b0;
        end
      join_none
    end
  end

  // SEQUENCE
  initial begin
    wait (judging);
    repeat (IDLE_PCLK) @(posedge pclk);
    $display("xcheck: %0d edges judged while idle, %0d with an unknown output", judged, unknown);

    apb_read(16'h0000);
    apb_read(16'h0004);
    table_command(1'b1, 4'd0, 8'd0, '0);
    for (int level = 1; level <= TREE_LEVELS; level++) begin
      table_command(1'b1, 4'(level), 8'd0, level == TREE_LEVELS ? 128'h2100_0000_0000 : '0);
    end
    table_command(1'b1, 4'd12, 8'd0, 128'd1);

    fork
      for (int port = 0; port < PORTS; port++) begin
        automatic int lane = port;
        fork
          for (int packet = 0; packet < PACKETS; packet++) begin
            send_packet(lane, 1 + (packet + lane) % 4);
            repeat ($urandom_range(0, 6)) @(negedge clk);
          end
        join_none
      end
      begin
        table_command(1'b0, 4'd1, 8'd0, '0, 2'd2);
        apb_read(16'h0030);
        apb_read(16'h0004);
        apb_read(16'h0044);
        table_command(1'b1, 4'd9, 8'd0, 128'd8);
      end
    join
    wait fork;
    repeat (300) @(posedge pclk);

    $display("xcheck: %0d edges judged, %0d with an unknown output, %0d vectors", judged, unknown, vectors);
    if (vectors != PORTS * PACKETS)
      $fatal(1, "xcheck: FAIL, %0d vectors out of %0d packets", vectors, PORTS * PACKETS);
    if (unknown > 0) $fatal(1, "xcheck: FAIL, a control output was unknown at %0d edges", unknown);
    $display("xcheck: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("xcheck: %0d edges judged, %0d with an unknown output", judged, unknown);
    $fatal(1, "xcheck: FAIL, the run did not end");
  end

endmodule
