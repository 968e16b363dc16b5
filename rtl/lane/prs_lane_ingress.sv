// Port register, context allocation and header store writes of a lane.
module prs_lane_ingress
  import prs_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              parse_enable,

  // PORT STREAM
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [BEAT_W-1:0] in_data,
  input  logic              in_last,
  input  logic [4:0]        in_bytes,
  input  logic [3:0]        in_tenant,

  // CONTEXTS
  input  logic [5:0]        free_count,
  input  logic [4:0]        alloc_ctx,
  output logic              allocate,
  output logic [3:0]        alloc_tenant,
  output logic              complete,
  output logic [4:0]        complete_ctx,
  output logic [7:0]        complete_bytes,

  // HEADER STORE WRITE
  output logic [1:0]        header_write,       // banks 0 to 3, banks 4 to 7
  output logic [5:0]        header_row,
  output logic [BEAT_W-1:0] header_data
);

  // PORT REGISTER
  logic              port_valid;
  logic              port_took;    // in_ready as seen by the port at the same edge
  logic [BEAT_W-1:0] port_data;
  logic              port_last;
  logic [4:0]        port_bytes;
  logic [3:0]        port_tenant;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_took <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_took <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_last <= in_last;
    port_bytes <= in_bytes;
    port_tenant <= in_tenant;
  end

  // BEAT ORDER
  logic       accepted;
  logic       first_beat;
  logic       in_packet;
  logic [2:0] beats_taken;     // held at 4 once the header store is full
  logic [4:0] packet_ctx;
  logic [2:0] beat_number;
  logic [4:0] beat_ctx;

  assign accepted = port_valid & port_took;
  assign first_beat = accepted & ~in_packet;
  assign beat_number = first_beat ? 3'd0 : beats_taken;
  assign beat_ctx = first_beat ? alloc_ctx : packet_ctx;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      beats_taken <= 3'd0;
    end else if (accepted) begin
      in_packet <= ~port_last;
      beats_taken <= beat_number[2] ? beat_number : beat_number + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      packet_ctx <= alloc_ctx;
    end
  end

  assign allocate = first_beat;
  assign alloc_tenant = port_tenant;

  // READY
  // A beat taken at the next edge may start a packet, and so may the one in the port register,
  // so ready stays high only while a context is left for each of them and one more.
  logic [5:0] contexts_claimed;

  assign contexts_claimed = 6'd1 + {5'd0, first_beat} + {5'd0, in_ready};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= parse_enable && free_count >= contexts_claimed;
    end
  end

  // HEADER STORE WRITE
  logic [5:0] last_bytes;
  logic [7:0] received;

  assign last_bytes = port_bytes == 5'd0 ? 6'd32 : {1'b0, port_bytes};
  assign received = beat_number[2] ? 8'd128 : {1'b0, beat_number[1:0], 5'd0} + {2'd0, last_bytes};

  always_ff @(posedge clk) begin
    if (reset) begin
      header_write <= '0;
      complete <= 1'b0;
    end else begin
      header_write[0] <= accepted && !beat_number[2] && !beat_number[0];
      header_write[1] <= accepted && !beat_number[2] && beat_number[0];
      complete <= accepted & port_last;
    end
  end

  assign complete_ctx = header_row[5:1];

  always_ff @(posedge clk) begin
    header_row <= {beat_ctx, beat_number[1]};
    header_data <= port_data;
    complete_bytes <= received;
  end

endmodule
