// West-edge registers of the 8 x 4 fabric channels, with configuration packets taken off plane 0

module uwt_fabric_stage (
  input  logic              clock,
  input  logic              reset_n,

  // West edge
  input  logic [7:0]        fab_pl0_valid,
  output logic [7:0]        fab_pl0_ready,
  input  logic [7:0][95:0]  fab_pl0_hdr,
  input  logic [7:0]        fab_pl1_valid,
  output logic [7:0]        fab_pl1_ready,
  input  logic [7:0][95:0]  fab_pl1_hdr,
  input  logic [7:0]        fab_srsp_valid,
  output logic [7:0]        fab_srsp_ready,
  input  logic [7:0][31:0]  fab_srsp_data,
  output logic [7:0]        fab_rsp_valid,
  input  logic [7:0]        fab_rsp_ready,
  output logic [7:0][65:0]  fab_rsp_msg,

  // Partitions
  output logic [7:0]        port_pl0_valid,
  input  logic [7:0]        port_pl0_ready,
  output logic [7:0][95:0]  port_pl0_hdr,
  output logic [7:0]        port_pl0_held,
  output logic [7:0]        port_pl1_valid,
  input  logic [7:0]        port_pl1_ready,
  output logic [7:0][95:0]  port_pl1_hdr,
  output logic [7:0]        port_srsp_valid,
  input  logic [7:0]        port_srsp_ready,
  output logic [7:0][31:0]  port_srsp_data,
  input  logic [7:0]        port_rsp_valid,
  output logic [7:0]        port_rsp_ready,
  input  logic [7:0][65:0]  port_rsp_msg,

  // Configuration decoder
  output logic [7:0]        packet_valid,
  input  logic [7:0]        packet_take,
  output logic [7:0][57:0]  packet_fields
);

  for (genvar port = 0; port < 8; port++) begin : g_port

    // Plane 0
    // The handle field (bits 57:46) is ignored on input and is not carried. A configuration
    // packet (kind 1 or 2) stops the input behind it until the decoder has taken it, so that no
    // write accepted at the west edge waits for the decoder. The port's merge stops its loss
    // time only while the packet waits for the decoder in the output register
    // (port_pl0_held), since the writes behind it are late by as long. While the packet stands
    // in the skid register behind a write that the port has not taken, the merge's loss time
    // runs on: that write waits for the window to move, and the window moves only by a
    // delivery or a loss.
    logic        pl0_valid;
    logic        pl0_ready;
    logic [83:0] pl0_word;
    logic        pl0_packet;

    uwt_fabric_channel #(.WIDTH(84), .HOLD_OFF(1'b1)) u_pl0 (
      .clock       (clock),
      .reset_n     (reset_n),
      .in_valid    (fab_pl0_valid[port]),
      .in_ready    (fab_pl0_ready[port]),
      .in_data     ({fab_pl0_hdr[port][95:58], fab_pl0_hdr[port][45:0]}),
      .in_hold_off (fab_pl0_hdr[port][95] ^ fab_pl0_hdr[port][94]),
      .holding     (),
      .out_valid   (pl0_valid),
      .out_ready   (pl0_ready),
      .out_data    (pl0_word)
    );

    assign pl0_packet           = pl0_word[83] ^ pl0_word[82];
    assign port_pl0_valid[port] = pl0_valid & ~pl0_packet;
    assign port_pl0_hdr[port]   = {pl0_word[83:46], 12'h000, pl0_word[45:0]};
    assign packet_valid[port]   = pl0_valid & pl0_packet;
    assign port_pl0_held[port]  = pl0_valid & pl0_packet;
    assign packet_fields[port]  = {pl0_word[83:82], pl0_word[69:54], pl0_word[39:0]};
    assign pl0_ready            = pl0_packet ? packet_take[port] : port_pl0_ready[port];

    // Plane 1
    logic [83:0] pl1_word;

    uwt_fabric_channel #(.WIDTH(84)) u_pl1 (
      .clock       (clock),
      .reset_n     (reset_n),
      .in_valid    (fab_pl1_valid[port]),
      .in_ready    (fab_pl1_ready[port]),
      .in_data     ({fab_pl1_hdr[port][95:58], fab_pl1_hdr[port][45:0]}),
      .in_hold_off (1'b0),
      .holding     (),
      .out_valid   (port_pl1_valid[port]),
      .out_ready   (port_pl1_ready[port]),
      .out_data    (pl1_word)
    );

    assign port_pl1_hdr[port] = {pl1_word[83:46], 12'h000, pl1_word[45:0]};

    // Snoop responses
    // The partition takes a snoop response in every cycle that its core side is out of reset, so
    // one register is enough. Our ready is its ready a cycle late, which covers the two levels
    // leaving reset in different cycles. The ready flop clears as soon as the reset falls, so
    // that the edge after an asserted reset takes nothing.
    logic        srsp_ready;
    logic        srsp_take;
    logic        srsp_valid;
    logic [31:0] srsp_data;

    assign srsp_take             = fab_srsp_valid[port] & srsp_ready;
    assign fab_srsp_ready[port]  = srsp_ready;
    assign port_srsp_valid[port] = srsp_valid;
    assign port_srsp_data[port]  = srsp_data;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        srsp_ready <= 1'b0;
      end else begin
        srsp_ready <= port_srsp_ready[port];
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        srsp_valid <= 1'b0;
      end else begin
        srsp_valid <= srsp_take;
      end
    end

    // The word loads through an enable rather than a clock gate, because the enable follows
    // fab_srsp_valid from the west edge in the same cycle (see uwt_fabric_channel).
    always_ff @(posedge clock) begin
      if (srsp_take) begin
        srsp_data <= fab_srsp_data[port];
      end
    end

    // Responses
    uwt_fabric_channel #(.WIDTH(66)) u_rsp (
      .clock       (clock),
      .reset_n     (reset_n),
      .in_valid    (port_rsp_valid[port]),
      .in_ready    (port_rsp_ready[port]),
      .in_data     (port_rsp_msg[port]),
      .in_hold_off (1'b0),
      .holding     (),
      .out_valid   (fab_rsp_valid[port]),
      .out_ready   (fab_rsp_ready[port]),
      .out_data    (fab_rsp_msg[port])
    );

  end

endmodule
