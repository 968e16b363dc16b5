// 64x64 register file of the kit, each port clock gated while idle.
module prs_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  prs_icg u_read_gate (
    .clk    (clk),
    .enable (read_enable),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  prs_icg u_write_gate (
    .clk    (clk),
    .enable (write_enable),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .rdata_out(read_data)
  );

endmodule
