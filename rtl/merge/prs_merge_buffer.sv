// Link register and vector buffer of one lane in the merge.
module prs_merge_buffer
  import prs_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // LINK
  input  logic              link_valid,
  input  logic [LINK_W-1:0] link_word,                 // {meta, vector}
  input  logic [2:0]        link_backlog,

  // ARBITER SIDE
  input  logic              pick,                      // grant made this cycle
  output logic              request,
  output logic [LINK_CREDITS-1:0] next_entry,          // entry that the next grant reads
  output logic [1:0]        available,                 // entries written and not yet granted
  output logic [2:0]        backlog,

  // ENTRIES
  output logic [LINK_W-1:0] entry [LINK_CREDITS]
);

  // LINK REGISTER
  logic              link_valid_q;
  logic [LINK_W-1:0] link_word_q;
  logic              link_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= link_valid;
    end
  end

  prs_icg u_link_gate (
    .clk     (clk),
    .enable  (link_valid),
    .scan_en (scan_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_word_q <= link_word;
  end

  always_ff @(posedge clk) begin
    backlog <= link_backlog;
  end

  // WRITE SIDE
  logic [LINK_CREDITS-1:0] write_entry_q;              // one-hot ring

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry_q <= LINK_CREDITS'(1);
    end else if (link_valid_q) begin
      write_entry_q <= {write_entry_q[LINK_CREDITS-2:0], write_entry_q[LINK_CREDITS-1]};
    end
  end

  for (genvar slot = 0; slot < LINK_CREDITS; slot++) begin : g_entry
    logic              entry_clk;
    logic [LINK_W-1:0] word_q;

    prs_icg u_entry_gate (
      .clk     (clk),
      .enable  (link_valid_q & write_entry_q[slot]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= link_word_q;
    end

    assign entry[slot] = word_q;
  end

  // GRANT SIDE
  logic [LINK_CREDITS-1:0] grant_entry_q;              // one-hot ring
  logic [1:0]              available_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_entry_q <= LINK_CREDITS'(1);
    end else if (pick) begin
      grant_entry_q <= {grant_entry_q[LINK_CREDITS-2:0], grant_entry_q[LINK_CREDITS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      available_q <= 2'd0;
    end else begin
      available_q <= available_q + 2'(link_valid_q) - 2'(pick);
    end
  end

  assign request = available_q != 2'd0;
  assign next_entry = grant_entry_q;
  assign available = available_q;

endmodule
