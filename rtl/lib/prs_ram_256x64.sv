// 256x64 single-port RAM of the kit, its clock gated while idle.
module prs_ram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  prs_icg u_gate (
    .clk    (clk),
    .enable (enable),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (gated_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
