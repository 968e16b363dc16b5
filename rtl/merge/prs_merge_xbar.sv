// Per-tenant container select words of the merge crossbar.
module prs_merge_xbar
  import prs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // CONFIGURATION PORT
  input  logic                  write,
  input  logic [3:0]            write_tenant,
  input  logic [CFG_DATA_W-1:0] write_word,
  input  logic [3:0]            read_tenant,
  output logic [CFG_DATA_W-1:0] read_word,

  // TRAFFIC PORT
  input  logic [3:0]            tenant,
  output logic [CFG_DATA_W-1:0] select_word
);

  // Output container j takes input container j after a reset.
  function automatic logic [CFG_DATA_W-1:0] identity();
    logic [CFG_DATA_W-1:0] word;
    for (int container = 0; container < 16; container++) begin
      word[4*container +: 4] = 4'(container);
    end
    return word;
  endfunction

  logic [CFG_DATA_W-1:0] word_q [16];                 // select word per tenant
  logic [CFG_DATA_W-1:0] load_word;

  assign load_word = reset ? identity() : write_word;

  // SELECT WORDS
  for (genvar index = 0; index < 16; index++) begin : g_word
    logic                  word_clk;
    logic [CFG_DATA_W-1:0] select_q;

    prs_icg u_word_gate (
      .clk     (clk),
      .enable  (reset | (write & (write_tenant == 4'(index)))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      select_q <= load_word;
    end

    assign word_q[index] = select_q;
  end

  // READ PORTS
  assign read_word = word_q[read_tenant];
  assign select_word = word_q[tenant];

endmodule
