// Doldenhorn-UWT top: fabric stage, configuration decoder, request crossbar, directory banks and the eight port partitions

module uwt_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Fabric
  input  logic [7:0]   fab_pl0_valid,
  output logic [7:0]   fab_pl0_ready,
  input  logic [767:0] fab_pl0_hdr,
  input  logic [7:0]   fab_pl1_valid,
  output logic [7:0]   fab_pl1_ready,
  input  logic [767:0] fab_pl1_hdr,
  input  logic [7:0]   fab_srsp_valid,
  output logic [7:0]   fab_srsp_ready,
  input  logic [255:0] fab_srsp_data,
  output logic [7:0]   fab_rsp_valid,
  input  logic [7:0]   fab_rsp_ready,
  output logic [527:0] fab_rsp_msg,

  // Link of port 0
  input  logic         lnk_clk_0,
  input  logic         lnk_rst_n_0,
  input  logic         lnk_snp_valid_0,
  output logic         lnk_snp_ready_0,
  input  logic [63:0]  lnk_snp_data_0,
  input  logic         lnk_cpl_valid_0,
  output logic         lnk_cpl_ready_0,
  input  logic [31:0]  lnk_cpl_data_0,
  output logic         lnk_out_valid_0,
  input  logic         lnk_out_ready_0,
  output logic [93:0]  lnk_out_data_0,
  output logic         lnk_srsp_valid_0,
  input  logic         lnk_srsp_ready_0,
  output logic [31:0]  lnk_srsp_data_0,

  // Link of port 1
  input  logic         lnk_clk_1,
  input  logic         lnk_rst_n_1,
  input  logic         lnk_snp_valid_1,
  output logic         lnk_snp_ready_1,
  input  logic [63:0]  lnk_snp_data_1,
  input  logic         lnk_cpl_valid_1,
  output logic         lnk_cpl_ready_1,
  input  logic [31:0]  lnk_cpl_data_1,
  output logic         lnk_out_valid_1,
  input  logic         lnk_out_ready_1,
  output logic [93:0]  lnk_out_data_1,
  output logic         lnk_srsp_valid_1,
  input  logic         lnk_srsp_ready_1,
  output logic [31:0]  lnk_srsp_data_1,

  // Link of port 2
  input  logic         lnk_clk_2,
  input  logic         lnk_rst_n_2,
  input  logic         lnk_snp_valid_2,
  output logic         lnk_snp_ready_2,
  input  logic [63:0]  lnk_snp_data_2,
  input  logic         lnk_cpl_valid_2,
  output logic         lnk_cpl_ready_2,
  input  logic [31:0]  lnk_cpl_data_2,
  output logic         lnk_out_valid_2,
  input  logic         lnk_out_ready_2,
  output logic [93:0]  lnk_out_data_2,
  output logic         lnk_srsp_valid_2,
  input  logic         lnk_srsp_ready_2,
  output logic [31:0]  lnk_srsp_data_2,

  // Link of port 3
  input  logic         lnk_clk_3,
  input  logic         lnk_rst_n_3,
  input  logic         lnk_snp_valid_3,
  output logic         lnk_snp_ready_3,
  input  logic [63:0]  lnk_snp_data_3,
  input  logic         lnk_cpl_valid_3,
  output logic         lnk_cpl_ready_3,
  input  logic [31:0]  lnk_cpl_data_3,
  output logic         lnk_out_valid_3,
  input  logic         lnk_out_ready_3,
  output logic [93:0]  lnk_out_data_3,
  output logic         lnk_srsp_valid_3,
  input  logic         lnk_srsp_ready_3,
  output logic [31:0]  lnk_srsp_data_3,

  // Link of port 4
  input  logic         lnk_clk_4,
  input  logic         lnk_rst_n_4,
  input  logic         lnk_snp_valid_4,
  output logic         lnk_snp_ready_4,
  input  logic [63:0]  lnk_snp_data_4,
  input  logic         lnk_cpl_valid_4,
  output logic         lnk_cpl_ready_4,
  input  logic [31:0]  lnk_cpl_data_4,
  output logic         lnk_out_valid_4,
  input  logic         lnk_out_ready_4,
  output logic [93:0]  lnk_out_data_4,
  output logic         lnk_srsp_valid_4,
  input  logic         lnk_srsp_ready_4,
  output logic [31:0]  lnk_srsp_data_4,

  // Link of port 5
  input  logic         lnk_clk_5,
  input  logic         lnk_rst_n_5,
  input  logic         lnk_snp_valid_5,
  output logic         lnk_snp_ready_5,
  input  logic [63:0]  lnk_snp_data_5,
  input  logic         lnk_cpl_valid_5,
  output logic         lnk_cpl_ready_5,
  input  logic [31:0]  lnk_cpl_data_5,
  output logic         lnk_out_valid_5,
  input  logic         lnk_out_ready_5,
  output logic [93:0]  lnk_out_data_5,
  output logic         lnk_srsp_valid_5,
  input  logic         lnk_srsp_ready_5,
  output logic [31:0]  lnk_srsp_data_5,

  // Link of port 6
  input  logic         lnk_clk_6,
  input  logic         lnk_rst_n_6,
  input  logic         lnk_snp_valid_6,
  output logic         lnk_snp_ready_6,
  input  logic [63:0]  lnk_snp_data_6,
  input  logic         lnk_cpl_valid_6,
  output logic         lnk_cpl_ready_6,
  input  logic [31:0]  lnk_cpl_data_6,
  output logic         lnk_out_valid_6,
  input  logic         lnk_out_ready_6,
  output logic [93:0]  lnk_out_data_6,
  output logic         lnk_srsp_valid_6,
  input  logic         lnk_srsp_ready_6,
  output logic [31:0]  lnk_srsp_data_6,

  // Link of port 7
  input  logic         lnk_clk_7,
  input  logic         lnk_rst_n_7,
  input  logic         lnk_snp_valid_7,
  output logic         lnk_snp_ready_7,
  input  logic [63:0]  lnk_snp_data_7,
  input  logic         lnk_cpl_valid_7,
  output logic         lnk_cpl_ready_7,
  input  logic [31:0]  lnk_cpl_data_7,
  output logic         lnk_out_valid_7,
  input  logic         lnk_out_ready_7,
  output logic [93:0]  lnk_out_data_7,
  output logic         lnk_srsp_valid_7,
  input  logic         lnk_srsp_ready_7,
  output logic [31:0]  lnk_srsp_data_7,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic core_reset_n;

  uwt_reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  // Reset copies
  // The fabric stage, the decoder and each bank pair, with its arbiters and the spine buffer and relay
  // of the partition beside it, take the reset from a register of their own, which clears with the
  // synchronizer and releases one cycle after it. All copies are the same depth, because the sixteen
  // arbiters must leave reset in the same cycle to keep their rounds equal. Each carries keep, since
  // synthesis would otherwise merge the copies back into one register.
  logic       fabric_reset_n;
  logic       decoder_reset_n;
  logic [7:0] pair_reset_n;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fabric_reset_n  <= 1'b0;
      decoder_reset_n <= 1'b0;
    end else begin
      fabric_reset_n  <= 1'b1;
      decoder_reset_n <= 1'b1;
    end
  end

  // A process per copy, because keep on a vector does not stop synthesis merging its bits.
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair_reset
    (* keep *)
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        pair_reset_n[pair] <= 1'b0;
      end else begin
        pair_reset_n[pair] <= 1'b1;
      end
    end
  end

  // Chains 0 to 3 are stitched by the flow.
  assign scan_out[3:0] = 4'h0;

  // Fabric stage
  logic [7:0]       port_pl0_valid;
  logic [7:0]       port_pl0_ready;
  logic [7:0][95:0] port_pl0_hdr;
  logic [7:0]       port_pl0_held;
  logic [7:0]       port_pl1_valid;
  logic [7:0]       port_pl1_ready;
  logic [7:0][95:0] port_pl1_hdr;
  logic [7:0]       port_srsp_valid;
  logic [7:0]       port_srsp_ready;
  logic [7:0][31:0] port_srsp_data;
  logic [7:0]       port_rsp_valid;
  logic [7:0]       port_rsp_ready;
  logic [7:0][65:0] port_rsp_msg;
  logic [7:0]       packet_valid;
  logic [7:0]       packet_take;
  logic [7:0][57:0] packet_fields;

  uwt_fabric_stage u_fabric (
    .clock           (core_clk),
    .reset_n         (fabric_reset_n),
    .fab_pl0_valid   (fab_pl0_valid),
    .fab_pl0_ready   (fab_pl0_ready),
    .fab_pl0_hdr     (fab_pl0_hdr),
    .fab_pl1_valid   (fab_pl1_valid),
    .fab_pl1_ready   (fab_pl1_ready),
    .fab_pl1_hdr     (fab_pl1_hdr),
    .fab_srsp_valid  (fab_srsp_valid),
    .fab_srsp_ready  (fab_srsp_ready),
    .fab_srsp_data   (fab_srsp_data),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_msg     (fab_rsp_msg),
    .port_pl0_valid  (port_pl0_valid),
    .port_pl0_ready  (port_pl0_ready),
    .port_pl0_hdr    (port_pl0_hdr),
    .port_pl0_held   (port_pl0_held),
    .port_pl1_valid  (port_pl1_valid),
    .port_pl1_ready  (port_pl1_ready),
    .port_pl1_hdr    (port_pl1_hdr),
    .port_srsp_valid (port_srsp_valid),
    .port_srsp_ready (port_srsp_ready),
    .port_srsp_data  (port_srsp_data),
    .port_rsp_valid  (port_rsp_valid),
    .port_rsp_ready  (port_rsp_ready),
    .port_rsp_msg    (port_rsp_msg),
    .packet_valid    (packet_valid),
    .packet_take     (packet_take),
    .packet_fields   (packet_fields)
  );

  // Configuration decoder
  logic [15:0]      claim_taken;
  logic [15:0]      claim_freed;
  logic [15:0]      parity_error;
  logic [7:0]       port_idle;
  logic [7:0][15:0] port_count;
  logic [7:0]       port_rsp_done;
  logic [2:0]       count_select;
  logic [7:0]       config_rsp_valid;
  logic [63:0]      config_rsp_msg;
  logic [7:0]       port_enable;
  logic [10:0]      hash_key;
  logic             freeze;

  uwt_config_decoder u_decoder (
    .clock         (core_clk),
    .reset_n       (decoder_reset_n),
    .scan_en       (scan_en),
    .packet_valid  (packet_valid),
    .packet_take   (packet_take),
    .packet_fields (packet_fields),
    .claim_taken   (claim_taken),
    .claim_freed   (claim_freed),
    .parity_error  (parity_error),
    .port_idle     (port_idle),
    .port_count    (port_count),
    .port_rsp_done (port_rsp_done),
    .count_select  (count_select),
    .rsp_valid     (config_rsp_valid),
    .rsp_msg       (config_rsp_msg),
    .port_enable   (port_enable),
    .hash_key      (hash_key),
    .freeze        (freeze)
  );

  // Spine buffers
  logic [7:0]        req_valid;
  logic [7:0][1:0]   req_kind;
  logic [7:0][3:0]   req_bank;
  logic [7:0][6:0]   req_index;
  logic [7:0][34:0]  req_tag;
  logic [7:0][3:0]   req_entry;
  logic [7:0]        req_credit;
  logic [7:0]        bid_valid;
  logic [7:0][3:0]   bid_bank;
  logic [7:0][1:0]   transfer_kind;
  logic [7:0][6:0]   transfer_index;
  logic [7:0][34:0]  transfer_tag;
  logic [7:0][3:0]   transfer_entry;
  logic [15:0][7:0]  bank_grant;
  logic [7:0][15:0]  port_grant;
  logic [15:0]       banks_ready;
  logic [7:0]        pairs_ready;

  for (genvar port = 0; port < 8; port++) begin : g_spine
    // Partition n faces bank pairs 2(n mod 4) and 2(n mod 4) + 1, so its buffer shares one of their resets.
    localparam int PAIR = 2 * (port % 4) + port / 4;

    for (genvar bank = 0; bank < 16; bank++) begin : g_grant
      assign port_grant[port][bank] = bank_grant[bank][port];
    end

    uwt_spine_buffer u_buffer (
      .clock          (core_clk),
      .reset_n        (pair_reset_n[PAIR]),
      .scan_en        (scan_en),
      .req_valid      (req_valid[port]),
      .req_kind       (req_kind[port]),
      .req_bank       (req_bank[port]),
      .req_index      (req_index[port]),
      .req_tag        (req_tag[port]),
      .req_entry      (req_entry[port]),
      .req_credit     (req_credit[port]),
      .bid_valid      (bid_valid[port]),
      .bid_bank       (bid_bank[port]),
      .transfer_kind  (transfer_kind[port]),
      .transfer_index (transfer_index[port]),
      .transfer_tag   (transfer_tag[port]),
      .transfer_entry (transfer_entry[port]),
      .grant          (port_grant[port]),
      .pairs_ready    (pairs_ready)
    );
  end

  // Directory banks
  logic [15:0][7:0]  answer_port;
  logic [15:0][1:0]  answer_kind;
  logic [15:0][3:0]  answer_entry;
  logic [15:0][1:0]  answer_result;
  logic [15:0][2:0]  answer_owner;
  logic [15:0][3:0]  answer_slot;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic        read_enable;
    logic [6:0]  read_index;
    logic        request_valid;
    logic [1:0]  request_kind;
    logic [6:0]  request_index;
    logic [34:0] request_tag;
    logic [3:0]  request_entry;
    logic [2:0]  request_port;

    uwt_bank_arbiter #(.BANK(4'(bank))) u_arbiter (
      .clock          (core_clk),
      .reset_n        (pair_reset_n[bank / 2]),
      .scan_en        (scan_en),
      .bid_valid      (bid_valid),
      .bid_bank       (bid_bank),
      .grant          (bank_grant[bank]),
      .transfer_kind  (transfer_kind),
      .transfer_index (transfer_index),
      .transfer_tag   (transfer_tag),
      .transfer_entry (transfer_entry),
      .read_enable    (read_enable),
      .read_index     (read_index),
      .request_valid  (request_valid),
      .request_kind   (request_kind),
      .request_index  (request_index),
      .request_tag    (request_tag),
      .request_entry  (request_entry),
      .request_port   (request_port)
    );

    uwt_dir_bank u_bank (
      .clock         (core_clk),
      .reset_n       (pair_reset_n[bank / 2]),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_index    (read_index),
      .request_valid (request_valid),
      .request_kind  (request_kind),
      .request_index (request_index),
      .request_tag   (request_tag),
      .request_entry (request_entry),
      .request_port  (request_port),
      .answer_port   (answer_port[bank]),
      .answer_kind   (answer_kind[bank]),
      .answer_entry  (answer_entry[bank]),
      .answer_result (answer_result[bank]),
      .answer_owner  (answer_owner[bank]),
      .answer_slot   (answer_slot[bank]),
      .claim_taken   (claim_taken[bank]),
      .claim_freed   (claim_freed[bank]),
      .parity_error  (parity_error[bank]),
      .ready         (banks_ready[bank])
    );
  end

  // Start-up flag of each bank pair
  // A pair's flag is registered beside it, and each spine buffer registers the AND of all eight again,
  // so no bank's flag has to reach the far end of the spine within its cycle.
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    always_ff @(posedge core_clk) begin
      if (!pair_reset_n[pair]) begin
        pairs_ready[pair] <= 1'b0;
      end else begin
        pairs_ready[pair] <= banks_ready[2*pair] & banks_ready[2*pair+1];
      end
    end
  end

  // Registers beside the partitions
  logic [7:0]        rsp_valid;
  logic [7:0][1:0]   rsp_kind;
  logic [7:0][3:0]   rsp_entry;
  logic [7:0][1:0]   rsp_result;
  logic [7:0][2:0]   rsp_owner;
  logic [7:0][3:0]   rsp_slot;
  logic [7:0]        cfg_enable;
  logic [7:0][10:0]  cfg_key;
  logic [7:0]        cfg_freeze;

  for (genvar port = 0; port < 8; port++) begin : g_relay
    localparam int PAIR = 2 * (port % 4) + port / 4;

    uwt_port_relay #(.PORT(port)) u_relay (
      .clock         (core_clk),
      .reset_n       (pair_reset_n[PAIR]),
      .answer_port   (answer_port),
      .answer_kind   (answer_kind),
      .answer_entry  (answer_entry),
      .answer_result (answer_result),
      .answer_owner  (answer_owner),
      .answer_slot   (answer_slot),
      .port_enable   (port_enable[port]),
      .hash_key      (hash_key),
      .freeze        (freeze),
      .rsp_valid     (rsp_valid[port]),
      .rsp_kind      (rsp_kind[port]),
      .rsp_entry     (rsp_entry[port]),
      .rsp_result    (rsp_result[port]),
      .rsp_owner     (rsp_owner[port]),
      .rsp_slot      (rsp_slot[port]),
      .cfg_enable    (cfg_enable[port]),
      .cfg_key       (cfg_key[port]),
      .cfg_freeze    (cfg_freeze[port])
    );
  end

  // Port partitions

  uwt_port u_port_0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk_0),
    .lnk_rst_n        (lnk_rst_n_0),
    .fab_pl0_valid    (port_pl0_valid[0]),
    .fab_pl0_ready    (port_pl0_ready[0]),
    .fab_pl0_hdr      (port_pl0_hdr[0]),
    .fab_pl0_held     (port_pl0_held[0]),
    .fab_pl1_valid    (port_pl1_valid[0]),
    .fab_pl1_ready    (port_pl1_ready[0]),
    .fab_pl1_hdr      (port_pl1_hdr[0]),
    .fab_srsp_valid   (port_srsp_valid[0]),
    .fab_srsp_ready   (port_srsp_ready[0]),
    .fab_srsp_data    (port_srsp_data[0]),
    .fab_rsp_valid    (port_rsp_valid[0]),
    .fab_rsp_ready    (port_rsp_ready[0]),
    .fab_rsp_msg      (port_rsp_msg[0]),
    .lnk_snp_valid    (lnk_snp_valid_0),
    .lnk_snp_ready    (lnk_snp_ready_0),
    .lnk_snp_data     (lnk_snp_data_0),
    .lnk_cpl_valid    (lnk_cpl_valid_0),
    .lnk_cpl_ready    (lnk_cpl_ready_0),
    .lnk_cpl_data     (lnk_cpl_data_0),
    .lnk_out_valid    (lnk_out_valid_0),
    .lnk_out_ready    (lnk_out_ready_0),
    .lnk_out_data     (lnk_out_data_0),
    .lnk_srsp_valid   (lnk_srsp_valid_0),
    .lnk_srsp_ready   (lnk_srsp_ready_0),
    .lnk_srsp_data    (lnk_srsp_data_0),
    .req_valid        (req_valid[0]),
    .req_kind         (req_kind[0]),
    .req_bank         (req_bank[0]),
    .req_index        (req_index[0]),
    .req_tag          (req_tag[0]),
    .req_entry        (req_entry[0]),
    .req_credit       (req_credit[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_kind         (rsp_kind[0]),
    .rsp_entry        (rsp_entry[0]),
    .rsp_result       (rsp_result[0]),
    .rsp_owner        (rsp_owner[0]),
    .rsp_slot         (rsp_slot[0]),
    .cfg_enable       (cfg_enable[0]),
    .cfg_key          (cfg_key[0]),
    .cfg_freeze       (cfg_freeze[0]),
    .cfg_idle         (port_idle[0]),
    .cfg_count_select (count_select),
    .cfg_count        (port_count[0]),
    .cfg_rsp_valid    (config_rsp_valid[0]),
    .cfg_rsp_msg      (config_rsp_msg),
    .cfg_rsp_done     (port_rsp_done[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  uwt_port u_port_1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk_1),
    .lnk_rst_n        (lnk_rst_n_1),
    .fab_pl0_valid    (port_pl0_valid[1]),
    .fab_pl0_ready    (port_pl0_ready[1]),
    .fab_pl0_hdr      (port_pl0_hdr[1]),
    .fab_pl0_held     (port_pl0_held[1]),
    .fab_pl1_valid    (port_pl1_valid[1]),
    .fab_pl1_ready    (port_pl1_ready[1]),
    .fab_pl1_hdr      (port_pl1_hdr[1]),
    .fab_srsp_valid   (port_srsp_valid[1]),
    .fab_srsp_ready   (port_srsp_ready[1]),
    .fab_srsp_data    (port_srsp_data[1]),
    .fab_rsp_valid    (port_rsp_valid[1]),
    .fab_rsp_ready    (port_rsp_ready[1]),
    .fab_rsp_msg      (port_rsp_msg[1]),
    .lnk_snp_valid    (lnk_snp_valid_1),
    .lnk_snp_ready    (lnk_snp_ready_1),
    .lnk_snp_data     (lnk_snp_data_1),
    .lnk_cpl_valid    (lnk_cpl_valid_1),
    .lnk_cpl_ready    (lnk_cpl_ready_1),
    .lnk_cpl_data     (lnk_cpl_data_1),
    .lnk_out_valid    (lnk_out_valid_1),
    .lnk_out_ready    (lnk_out_ready_1),
    .lnk_out_data     (lnk_out_data_1),
    .lnk_srsp_valid   (lnk_srsp_valid_1),
    .lnk_srsp_ready   (lnk_srsp_ready_1),
    .lnk_srsp_data    (lnk_srsp_data_1),
    .req_valid        (req_valid[1]),
    .req_kind         (req_kind[1]),
    .req_bank         (req_bank[1]),
    .req_index        (req_index[1]),
    .req_tag          (req_tag[1]),
    .req_entry        (req_entry[1]),
    .req_credit       (req_credit[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_kind         (rsp_kind[1]),
    .rsp_entry        (rsp_entry[1]),
    .rsp_result       (rsp_result[1]),
    .rsp_owner        (rsp_owner[1]),
    .rsp_slot         (rsp_slot[1]),
    .cfg_enable       (cfg_enable[1]),
    .cfg_key          (cfg_key[1]),
    .cfg_freeze       (cfg_freeze[1]),
    .cfg_idle         (port_idle[1]),
    .cfg_count_select (count_select),
    .cfg_count        (port_count[1]),
    .cfg_rsp_valid    (config_rsp_valid[1]),
    .cfg_rsp_msg      (config_rsp_msg),
    .cfg_rsp_done     (port_rsp_done[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  uwt_port u_port_2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk_2),
    .lnk_rst_n        (lnk_rst_n_2),
    .fab_pl0_valid    (port_pl0_valid[2]),
    .fab_pl0_ready    (port_pl0_ready[2]),
    .fab_pl0_hdr      (port_pl0_hdr[2]),
    .fab_pl0_held     (port_pl0_held[2]),
    .fab_pl1_valid    (port_pl1_valid[2]),
    .fab_pl1_ready    (port_pl1_ready[2]),
    .fab_pl1_hdr      (port_pl1_hdr[2]),
    .fab_srsp_valid   (port_srsp_valid[2]),
    .fab_srsp_ready   (port_srsp_ready[2]),
    .fab_srsp_data    (port_srsp_data[2]),
    .fab_rsp_valid    (port_rsp_valid[2]),
    .fab_rsp_ready    (port_rsp_ready[2]),
    .fab_rsp_msg      (port_rsp_msg[2]),
    .lnk_snp_valid    (lnk_snp_valid_2),
    .lnk_snp_ready    (lnk_snp_ready_2),
    .lnk_snp_data     (lnk_snp_data_2),
    .lnk_cpl_valid    (lnk_cpl_valid_2),
    .lnk_cpl_ready    (lnk_cpl_ready_2),
    .lnk_cpl_data     (lnk_cpl_data_2),
    .lnk_out_valid    (lnk_out_valid_2),
    .lnk_out_ready    (lnk_out_ready_2),
    .lnk_out_data     (lnk_out_data_2),
    .lnk_srsp_valid   (lnk_srsp_valid_2),
    .lnk_srsp_ready   (lnk_srsp_ready_2),
    .lnk_srsp_data    (lnk_srsp_data_2),
    .req_valid        (req_valid[2]),
    .req_kind         (req_kind[2]),
    .req_bank         (req_bank[2]),
    .req_index        (req_index[2]),
    .req_tag          (req_tag[2]),
    .req_entry        (req_entry[2]),
    .req_credit       (req_credit[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_kind         (rsp_kind[2]),
    .rsp_entry        (rsp_entry[2]),
    .rsp_result       (rsp_result[2]),
    .rsp_owner        (rsp_owner[2]),
    .rsp_slot         (rsp_slot[2]),
    .cfg_enable       (cfg_enable[2]),
    .cfg_key          (cfg_key[2]),
    .cfg_freeze       (cfg_freeze[2]),
    .cfg_idle         (port_idle[2]),
    .cfg_count_select (count_select),
    .cfg_count        (port_count[2]),
    .cfg_rsp_valid    (config_rsp_valid[2]),
    .cfg_rsp_msg      (config_rsp_msg),
    .cfg_rsp_done     (port_rsp_done[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  uwt_port u_port_3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk_3),
    .lnk_rst_n        (lnk_rst_n_3),
    .fab_pl0_valid    (port_pl0_valid[3]),
    .fab_pl0_ready    (port_pl0_ready[3]),
    .fab_pl0_hdr      (port_pl0_hdr[3]),
    .fab_pl0_held     (port_pl0_held[3]),
    .fab_pl1_valid    (port_pl1_valid[3]),
    .fab_pl1_ready    (port_pl1_ready[3]),
    .fab_pl1_hdr      (port_pl1_hdr[3]),
    .fab_srsp_valid   (port_srsp_valid[3]),
    .fab_srsp_ready   (port_srsp_ready[3]),
    .fab_srsp_data    (port_srsp_data[3]),
    .fab_rsp_valid    (port_rsp_valid[3]),
    .fab_rsp_ready    (port_rsp_ready[3]),
    .fab_rsp_msg      (port_rsp_msg[3]),
    .lnk_snp_valid    (lnk_snp_valid_3),
    .lnk_snp_ready    (lnk_snp_ready_3),
    .lnk_snp_data     (lnk_snp_data_3),
    .lnk_cpl_valid    (lnk_cpl_valid_3),
    .lnk_cpl_ready    (lnk_cpl_ready_3),
    .lnk_cpl_data     (lnk_cpl_data_3),
    .lnk_out_valid    (lnk_out_valid_3),
    .lnk_out_ready    (lnk_out_ready_3),
    .lnk_out_data     (lnk_out_data_3),
    .lnk_srsp_valid   (lnk_srsp_valid_3),
    .lnk_srsp_ready   (lnk_srsp_ready_3),
    .lnk_srsp_data    (lnk_srsp_data_3),
    .req_valid        (req_valid[3]),
    .req_kind         (req_kind[3]),
    .req_bank         (req_bank[3]),
    .req_index        (req_index[3]),
    .req_tag          (req_tag[3]),
    .req_entry        (req_entry[3]),
    .req_credit       (req_credit[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_kind         (rsp_kind[3]),
    .rsp_entry        (rsp_entry[3]),
    .rsp_result       (rsp_result[3]),
    .rsp_owner        (rsp_owner[3]),
    .rsp_slot         (rsp_slot[3]),
    .cfg_enable       (cfg_enable[3]),
    .cfg_key          (cfg_key[3]),
    .cfg_freeze       (cfg_freeze[3]),
    .cfg_idle         (port_idle[3]),
    .cfg_count_select (count_select),
    .cfg_count        (port_count[3]),
    .cfg_rsp_valid    (config_rsp_valid[3]),
    .cfg_rsp_msg      (config_rsp_msg),
    .cfg_rsp_done     (port_rsp_done[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  uwt_port u_port_4 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk_4),
    .lnk_rst_n        (lnk_rst_n_4),
    .fab_pl0_valid    (port_pl0_valid[4]),
    .fab_pl0_ready    (port_pl0_ready[4]),
    .fab_pl0_hdr      (port_pl0_hdr[4]),
    .fab_pl0_held     (port_pl0_held[4]),
    .fab_pl1_valid    (port_pl1_valid[4]),
    .fab_pl1_ready    (port_pl1_ready[4]),
    .fab_pl1_hdr      (port_pl1_hdr[4]),
    .fab_srsp_valid   (port_srsp_valid[4]),
    .fab_srsp_ready   (port_srsp_ready[4]),
    .fab_srsp_data    (port_srsp_data[4]),
    .fab_rsp_valid    (port_rsp_valid[4]),
    .fab_rsp_ready    (port_rsp_ready[4]),
    .fab_rsp_msg      (port_rsp_msg[4]),
    .lnk_snp_valid    (lnk_snp_valid_4),
    .lnk_snp_ready    (lnk_snp_ready_4),
    .lnk_snp_data     (lnk_snp_data_4),
    .lnk_cpl_valid    (lnk_cpl_valid_4),
    .lnk_cpl_ready    (lnk_cpl_ready_4),
    .lnk_cpl_data     (lnk_cpl_data_4),
    .lnk_out_valid    (lnk_out_valid_4),
    .lnk_out_ready    (lnk_out_ready_4),
    .lnk_out_data     (lnk_out_data_4),
    .lnk_srsp_valid   (lnk_srsp_valid_4),
    .lnk_srsp_ready   (lnk_srsp_ready_4),
    .lnk_srsp_data    (lnk_srsp_data_4),
    .req_valid        (req_valid[4]),
    .req_kind         (req_kind[4]),
    .req_bank         (req_bank[4]),
    .req_index        (req_index[4]),
    .req_tag          (req_tag[4]),
    .req_entry        (req_entry[4]),
    .req_credit       (req_credit[4]),
    .rsp_valid        (rsp_valid[4]),
    .rsp_kind         (rsp_kind[4]),
    .rsp_entry        (rsp_entry[4]),
    .rsp_result       (rsp_result[4]),
    .rsp_owner        (rsp_owner[4]),
    .rsp_slot         (rsp_slot[4]),
    .cfg_enable       (cfg_enable[4]),
    .cfg_key          (cfg_key[4]),
    .cfg_freeze       (cfg_freeze[4]),
    .cfg_idle         (port_idle[4]),
    .cfg_count_select (count_select),
    .cfg_count        (port_count[4]),
    .cfg_rsp_valid    (config_rsp_valid[4]),
    .cfg_rsp_msg      (config_rsp_msg),
    .cfg_rsp_done     (port_rsp_done[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  uwt_port u_port_5 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk_5),
    .lnk_rst_n        (lnk_rst_n_5),
    .fab_pl0_valid    (port_pl0_valid[5]),
    .fab_pl0_ready    (port_pl0_ready[5]),
    .fab_pl0_hdr      (port_pl0_hdr[5]),
    .fab_pl0_held     (port_pl0_held[5]),
    .fab_pl1_valid    (port_pl1_valid[5]),
    .fab_pl1_ready    (port_pl1_ready[5]),
    .fab_pl1_hdr      (port_pl1_hdr[5]),
    .fab_srsp_valid   (port_srsp_valid[5]),
    .fab_srsp_ready   (port_srsp_ready[5]),
    .fab_srsp_data    (port_srsp_data[5]),
    .fab_rsp_valid    (port_rsp_valid[5]),
    .fab_rsp_ready    (port_rsp_ready[5]),
    .fab_rsp_msg      (port_rsp_msg[5]),
    .lnk_snp_valid    (lnk_snp_valid_5),
    .lnk_snp_ready    (lnk_snp_ready_5),
    .lnk_snp_data     (lnk_snp_data_5),
    .lnk_cpl_valid    (lnk_cpl_valid_5),
    .lnk_cpl_ready    (lnk_cpl_ready_5),
    .lnk_cpl_data     (lnk_cpl_data_5),
    .lnk_out_valid    (lnk_out_valid_5),
    .lnk_out_ready    (lnk_out_ready_5),
    .lnk_out_data     (lnk_out_data_5),
    .lnk_srsp_valid   (lnk_srsp_valid_5),
    .lnk_srsp_ready   (lnk_srsp_ready_5),
    .lnk_srsp_data    (lnk_srsp_data_5),
    .req_valid        (req_valid[5]),
    .req_kind         (req_kind[5]),
    .req_bank         (req_bank[5]),
    .req_index        (req_index[5]),
    .req_tag          (req_tag[5]),
    .req_entry        (req_entry[5]),
    .req_credit       (req_credit[5]),
    .rsp_valid        (rsp_valid[5]),
    .rsp_kind         (rsp_kind[5]),
    .rsp_entry        (rsp_entry[5]),
    .rsp_result       (rsp_result[5]),
    .rsp_owner        (rsp_owner[5]),
    .rsp_slot         (rsp_slot[5]),
    .cfg_enable       (cfg_enable[5]),
    .cfg_key          (cfg_key[5]),
    .cfg_freeze       (cfg_freeze[5]),
    .cfg_idle         (port_idle[5]),
    .cfg_count_select (count_select),
    .cfg_count        (port_count[5]),
    .cfg_rsp_valid    (config_rsp_valid[5]),
    .cfg_rsp_msg      (config_rsp_msg),
    .cfg_rsp_done     (port_rsp_done[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  uwt_port u_port_6 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk_6),
    .lnk_rst_n        (lnk_rst_n_6),
    .fab_pl0_valid    (port_pl0_valid[6]),
    .fab_pl0_ready    (port_pl0_ready[6]),
    .fab_pl0_hdr      (port_pl0_hdr[6]),
    .fab_pl0_held     (port_pl0_held[6]),
    .fab_pl1_valid    (port_pl1_valid[6]),
    .fab_pl1_ready    (port_pl1_ready[6]),
    .fab_pl1_hdr      (port_pl1_hdr[6]),
    .fab_srsp_valid   (port_srsp_valid[6]),
    .fab_srsp_ready   (port_srsp_ready[6]),
    .fab_srsp_data    (port_srsp_data[6]),
    .fab_rsp_valid    (port_rsp_valid[6]),
    .fab_rsp_ready    (port_rsp_ready[6]),
    .fab_rsp_msg      (port_rsp_msg[6]),
    .lnk_snp_valid    (lnk_snp_valid_6),
    .lnk_snp_ready    (lnk_snp_ready_6),
    .lnk_snp_data     (lnk_snp_data_6),
    .lnk_cpl_valid    (lnk_cpl_valid_6),
    .lnk_cpl_ready    (lnk_cpl_ready_6),
    .lnk_cpl_data     (lnk_cpl_data_6),
    .lnk_out_valid    (lnk_out_valid_6),
    .lnk_out_ready    (lnk_out_ready_6),
    .lnk_out_data     (lnk_out_data_6),
    .lnk_srsp_valid   (lnk_srsp_valid_6),
    .lnk_srsp_ready   (lnk_srsp_ready_6),
    .lnk_srsp_data    (lnk_srsp_data_6),
    .req_valid        (req_valid[6]),
    .req_kind         (req_kind[6]),
    .req_bank         (req_bank[6]),
    .req_index        (req_index[6]),
    .req_tag          (req_tag[6]),
    .req_entry        (req_entry[6]),
    .req_credit       (req_credit[6]),
    .rsp_valid        (rsp_valid[6]),
    .rsp_kind         (rsp_kind[6]),
    .rsp_entry        (rsp_entry[6]),
    .rsp_result       (rsp_result[6]),
    .rsp_owner        (rsp_owner[6]),
    .rsp_slot         (rsp_slot[6]),
    .cfg_enable       (cfg_enable[6]),
    .cfg_key          (cfg_key[6]),
    .cfg_freeze       (cfg_freeze[6]),
    .cfg_idle         (port_idle[6]),
    .cfg_count_select (count_select),
    .cfg_count        (port_count[6]),
    .cfg_rsp_valid    (config_rsp_valid[6]),
    .cfg_rsp_msg      (config_rsp_msg),
    .cfg_rsp_done     (port_rsp_done[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

  uwt_port u_port_7 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lnk_clk          (lnk_clk_7),
    .lnk_rst_n        (lnk_rst_n_7),
    .fab_pl0_valid    (port_pl0_valid[7]),
    .fab_pl0_ready    (port_pl0_ready[7]),
    .fab_pl0_hdr      (port_pl0_hdr[7]),
    .fab_pl0_held     (port_pl0_held[7]),
    .fab_pl1_valid    (port_pl1_valid[7]),
    .fab_pl1_ready    (port_pl1_ready[7]),
    .fab_pl1_hdr      (port_pl1_hdr[7]),
    .fab_srsp_valid   (port_srsp_valid[7]),
    .fab_srsp_ready   (port_srsp_ready[7]),
    .fab_srsp_data    (port_srsp_data[7]),
    .fab_rsp_valid    (port_rsp_valid[7]),
    .fab_rsp_ready    (port_rsp_ready[7]),
    .fab_rsp_msg      (port_rsp_msg[7]),
    .lnk_snp_valid    (lnk_snp_valid_7),
    .lnk_snp_ready    (lnk_snp_ready_7),
    .lnk_snp_data     (lnk_snp_data_7),
    .lnk_cpl_valid    (lnk_cpl_valid_7),
    .lnk_cpl_ready    (lnk_cpl_ready_7),
    .lnk_cpl_data     (lnk_cpl_data_7),
    .lnk_out_valid    (lnk_out_valid_7),
    .lnk_out_ready    (lnk_out_ready_7),
    .lnk_out_data     (lnk_out_data_7),
    .lnk_srsp_valid   (lnk_srsp_valid_7),
    .lnk_srsp_ready   (lnk_srsp_ready_7),
    .lnk_srsp_data    (lnk_srsp_data_7),
    .req_valid        (req_valid[7]),
    .req_kind         (req_kind[7]),
    .req_bank         (req_bank[7]),
    .req_index        (req_index[7]),
    .req_tag          (req_tag[7]),
    .req_entry        (req_entry[7]),
    .req_credit       (req_credit[7]),
    .rsp_valid        (rsp_valid[7]),
    .rsp_kind         (rsp_kind[7]),
    .rsp_entry        (rsp_entry[7]),
    .rsp_result       (rsp_result[7]),
    .rsp_owner        (rsp_owner[7]),
    .rsp_slot         (rsp_slot[7]),
    .cfg_enable       (cfg_enable[7]),
    .cfg_key          (cfg_key[7]),
    .cfg_freeze       (cfg_freeze[7]),
    .cfg_idle         (port_idle[7]),
    .cfg_count_select (count_select),
    .cfg_count        (port_count[7]),
    .cfg_rsp_valid    (config_rsp_valid[7]),
    .cfg_rsp_msg      (config_rsp_msg),
    .cfg_rsp_done     (port_rsp_done[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[35:32]),
    .scan_out         (scan_out[35:32])
  );

endmodule
