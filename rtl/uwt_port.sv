// Port partition of the write tracker
//
// Writes from both fabric planes are merged in sequence order, looked up in
// the directory and sent to the link in order, marked if a snoop claims their
// line. Snoops from the link are claimed in the directory, passed to the
// fabric and freed by their responses, and completions of marked writes are
// held until the claim they met is gone. Every port of the partition is
// registered on both sides of the boundary.

module uwt_port #(
  parameter int MERGE_DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,

  input  logic        fab_pl0_valid,
  output logic        fab_pl0_ready,
  input  logic [95:0] fab_pl0_hdr,
  input  logic        fab_pl0_held,
  input  logic        fab_pl1_valid,
  output logic        fab_pl1_ready,
  input  logic [95:0] fab_pl1_hdr,
  input  logic        fab_srsp_valid,
  output logic        fab_srsp_ready,
  input  logic [31:0] fab_srsp_data,
  output logic        fab_rsp_valid,
  input  logic        fab_rsp_ready,
  output logic [65:0] fab_rsp_msg,

  input  logic        lnk_snp_valid,
  output logic        lnk_snp_ready,
  input  logic [63:0] lnk_snp_data,
  input  logic        lnk_cpl_valid,
  output logic        lnk_cpl_ready,
  input  logic [31:0] lnk_cpl_data,
  output logic        lnk_out_valid,
  input  logic        lnk_out_ready,
  output logic [93:0] lnk_out_data,
  output logic        lnk_srsp_valid,
  input  logic        lnk_srsp_ready,
  output logic [31:0] lnk_srsp_data,

  output logic        req_valid,
  output logic [1:0]  req_kind,
  output logic [3:0]  req_bank,
  output logic [6:0]  req_index,
  output logic [34:0] req_tag,
  output logic [3:0]  req_entry,
  input  logic        req_credit,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_kind,
  input  logic [3:0]  rsp_entry,
  input  logic [1:0]  rsp_result,
  input  logic [2:0]  rsp_owner,
  input  logic [3:0]  rsp_slot,

  input  logic        cfg_enable,
  input  logic [10:0] cfg_key,
  input  logic        cfg_freeze,
  output logic        cfg_idle,
  input  logic [2:0]  cfg_count_select,
  output logic [15:0] cfg_count,
  input  logic        cfg_rsp_valid,
  input  logic [63:0] cfg_rsp_msg,
  output logic        cfg_rsp_done,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched by the scan insertion step
  assign scan_out = 4'd0;

  // Resets of both domains
  logic core_reset_n;
  logic link_reset_at_core_n;
  logic link_reset_n;
  logic core_reset_at_link_n;
  logic core_fifo_reset_n;
  logic link_fifo_reset_n;
  logic link_in_reset;

  uwt_reset_sync core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  uwt_reset_sync link_reset_at_core_sync (
    .clock       (core_clk),
    .reset_n_in  (lnk_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (link_reset_at_core_n)
  );

  uwt_reset_sync link_reset_sync (
    .clock       (lnk_clk),
    .reset_n_in  (lnk_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (link_reset_n)
  );

  uwt_reset_sync core_reset_at_link_sync (
    .clock       (lnk_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_at_link_n)
  );

  assign core_fifo_reset_n = core_reset_n & link_reset_at_core_n;
  assign link_fifo_reset_n = link_reset_n & core_reset_at_link_n;
  assign link_in_reset     = !link_reset_at_core_n;

  // Spine and configuration input registers
  logic        credit;
  logic        answer_valid;
  logic [1:0]  answer_kind;
  logic [3:0]  answer_entry;
  logic [1:0]  answer_result;
  logic [2:0]  answer_owner;
  logic [3:0]  answer_slot;
  logic        enable;
  logic [10:0] key;
  logic        freeze;
  logic [2:0]  count_select;
  logic        config_valid;
  logic [63:0] config_message;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit       <= 1'b0;
      answer_valid <= 1'b0;
      enable       <= 1'b0;
      key          <= 11'd0;
      freeze       <= 1'b1;
      count_select <= 3'd0;
      config_valid <= 1'b0;
    end else begin
      credit       <= req_credit;
      answer_valid <= rsp_valid;
      enable       <= cfg_enable;
      key          <= cfg_key;
      freeze       <= cfg_freeze;
      count_select <= cfg_count_select;
      config_valid <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    answer_kind    <= rsp_kind;
    answer_entry   <= rsp_entry;
    answer_result  <= rsp_result;
    answer_owner   <= rsp_owner;
    answer_slot    <= rsp_slot;
    config_message <= cfg_rsp_msg;
  end

  // Snoop responses are never held off, so a plain register is enough.
  logic        snoop_response_valid;
  logic [31:0] snoop_response;

  // The ready flop clears as soon as the synchronized reset falls, so that
  // the edge after an asserted reset takes nothing.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fab_srsp_ready <= 1'b0;
    end else begin
      fab_srsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      snoop_response_valid <= 1'b0;
    end else begin
      snoop_response_valid <= fab_srsp_valid & fab_srsp_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    snoop_response <= fab_srsp_data;
  end

  // Plane inputs
  logic        plane0_valid;
  logic        plane0_ready;
  logic [83:0] plane0_header;
  logic        plane1_valid;
  logic        plane1_ready;
  logic [83:0] plane1_header;

  uwt_skid_buffer #(.WIDTH(84)) plane0_input (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (fab_pl0_valid),
    .in_ready  (fab_pl0_ready),
    .in_data   ({fab_pl0_hdr[95:58], fab_pl0_hdr[45:0]}),
    .out_valid (plane0_valid),
    .out_ready (plane0_ready),
    .out_data  (plane0_header)
  );

  uwt_skid_buffer #(.WIDTH(84)) plane1_input (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (fab_pl1_valid),
    .in_ready  (fab_pl1_ready),
    .in_data   ({fab_pl1_hdr[95:58], fab_pl1_hdr[45:0]}),
    .out_valid (plane1_valid),
    .out_ready (plane1_ready),
    .out_data  (plane1_header)
  );

  // Plane 0 hold at the top
  // A write behind a configuration packet at the top comes one cycle later
  // than the packet stands there, and two cycles after the flag, so the
  // merge's loss time stops in the two cycles after each cycle of the flag.
  logic [1:0] plane0_held;
  logic       merge_pause;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      plane0_held <= 2'b00;
    end else begin
      plane0_held <= {plane0_held[0], fab_pl0_held};
    end
  end

  assign merge_pause = |plane0_held;

  // Merge
  logic        merged_valid;
  logic        merged_ready;
  logic [81:0] merged_write;
  logic        event_merged;
  logic        event_lost;
  logic [1:0]  event_late;
  logic [1:0]  event_merge_dropped;

  uwt_plane_merge #(.MERGE_DEPTH(MERGE_DEPTH)) plane_merge (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .pause         (merge_pause),
    .plane0_valid  (plane0_valid),
    .plane0_ready  (plane0_ready),
    .plane0_header (plane0_header),
    .plane1_valid  (plane1_valid),
    .plane1_ready  (plane1_ready),
    .plane1_header (plane1_header),
    .out_valid     (merged_valid),
    .out_ready     (merged_ready),
    .out_write     (merged_write),
    .event_merged  (event_merged),
    .event_lost    (event_lost),
    .event_late    (event_late),
    .event_dropped (event_merge_dropped)
  );

  // Answers by kind
  logic write_answer;
  logic snoop_answer;
  logic look_answer;

  assign write_answer = answer_valid & (answer_kind == 2'd0);
  assign snoop_answer = answer_valid & ((answer_kind == 2'd1) | (answer_kind == 2'd2));
  assign look_answer  = answer_valid & (answer_kind == 2'd3);

  // Answer queue
  logic        write_request_valid;
  logic [3:0]  write_request_bank;
  logic [6:0]  write_request_index;
  logic [34:0] write_request_tag;
  logic [3:0]  write_request_entry;
  logic        write_request_taken;
  logic        write_out_valid;
  logic        write_out_ready;
  logic [95:0] write_out;
  logic        answer_queue_empty;
  logic        event_disabled;
  logic [1:0]  event_write_link_reset;

  uwt_answer_queue answer_queue (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .link_in_reset    (link_in_reset),
    .key              (key),
    .in_valid         (merged_valid),
    .in_ready         (merged_ready),
    .in_write         (merged_write),
    .request_valid    (write_request_valid),
    .request_bank     (write_request_bank),
    .request_index    (write_request_index),
    .request_tag      (write_request_tag),
    .request_entry    (write_request_entry),
    .request_taken    (write_request_taken),
    .answer_valid     (write_answer),
    .answer_entry     (answer_entry),
    .answer_hit       (answer_result == 2'd1),
    .out_valid        (write_out_valid),
    .out_ready        (write_out_ready),
    .out_header       (write_out),
    .empty            (answer_queue_empty),
    .event_disabled   (event_disabled),
    .event_link_reset (event_write_link_reset)
  );

  // Only writes cross to the link, so their kind field stays behind.
  uwt_async_fifo #(.WIDTH(94), .DEPTH(8)) write_fifo (
    .scan_en       (scan_en),
    .write_clock   (core_clk),
    .write_reset_n (core_fifo_reset_n),
    .write_valid   (write_out_valid),
    .write_ready   (write_out_ready),
    .write_data    (write_out[93:0]),
    .read_clock    (lnk_clk),
    .read_reset_n  (link_fifo_reset_n),
    .read_valid    (lnk_out_valid),
    .read_ready    (lnk_out_ready),
    .read_data     (lnk_out_data)
  );

  // Snoops from the link
  logic        link_snoop_valid;
  logic        link_snoop_ready;
  logic [63:0] link_snoop;
  logic        snoop_valid;
  logic        snoop_ready;
  logic [63:0] snoop;

  uwt_skid_buffer #(.WIDTH(64)) snoop_input (
    .clock     (lnk_clk),
    .reset_n   (link_fifo_reset_n),
    .in_valid  (lnk_snp_valid),
    .in_ready  (lnk_snp_ready),
    .in_data   (lnk_snp_data),
    .out_valid (link_snoop_valid),
    .out_ready (link_snoop_ready),
    .out_data  (link_snoop)
  );

  uwt_async_fifo #(.WIDTH(64), .DEPTH(8)) snoop_fifo (
    .scan_en       (scan_en),
    .write_clock   (lnk_clk),
    .write_reset_n (link_fifo_reset_n),
    .write_valid   (link_snoop_valid),
    .write_ready   (link_snoop_ready),
    .write_data    (link_snoop),
    .read_clock    (core_clk),
    .read_reset_n  (core_fifo_reset_n),
    .read_valid    (snoop_valid),
    .read_ready    (snoop_ready),
    .read_data     (snoop)
  );

  // Snoop slots
  logic        snoop_request_valid;
  logic [1:0]  snoop_request_kind;
  logic [3:0]  snoop_request_bank;
  logic [6:0]  snoop_request_index;
  logic [34:0] snoop_request_tag;
  logic [3:0]  snoop_request_slot;
  logic        snoop_request_repeat;
  logic        snoop_request_taken;
  logic        forward_valid;
  logic [63:0] forward_message;
  logic        forward_taken;
  logic        link_response_valid;
  logic        link_response_ready;
  logic [31:0] link_response;
  logic        slots_idle;
  logic        event_response_dropped;
  logic        event_free_error;

  uwt_snoop_slots snoop_slots (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .link_in_reset    (link_in_reset),
    .freeze           (freeze),
    .key              (key),
    .snoop_valid      (snoop_valid),
    .snoop_ready      (snoop_ready),
    .snoop            (snoop),
    .response_valid   (snoop_response_valid),
    .response         (snoop_response),
    .answer_valid     (snoop_answer),
    .answer_kind      (answer_kind),
    .answer_entry     (answer_entry),
    .answer_result    (answer_result),
    .request_valid    (snoop_request_valid),
    .request_kind     (snoop_request_kind),
    .request_bank     (snoop_request_bank),
    .request_index    (snoop_request_index),
    .request_tag      (snoop_request_tag),
    .request_slot     (snoop_request_slot),
    .request_repeat   (snoop_request_repeat),
    .request_taken    (snoop_request_taken),
    .forward_valid    (forward_valid),
    .forward_message  (forward_message),
    .forward_taken    (forward_taken),
    .link_valid       (link_response_valid),
    .link_ready       (link_response_ready),
    .link_response    (link_response),
    .idle             (slots_idle),
    .event_dropped    (event_response_dropped),
    .event_free_error (event_free_error)
  );

  uwt_async_fifo #(.WIDTH(32), .DEPTH(8)) snoop_response_fifo (
    .scan_en       (scan_en),
    .write_clock   (core_clk),
    .write_reset_n (core_fifo_reset_n),
    .write_valid   (link_response_valid),
    .write_ready   (link_response_ready),
    .write_data    (link_response),
    .read_clock    (lnk_clk),
    .read_reset_n  (link_fifo_reset_n),
    .read_valid    (lnk_srsp_valid),
    .read_ready    (lnk_srsp_ready),
    .read_data     (lnk_srsp_data)
  );

  // Completions from the link
  logic        link_completion_valid;
  logic        link_completion_ready;
  logic [31:0] link_completion;
  logic        completion_in_valid;
  logic        completion_in_ready;
  logic [31:0] completion_in;

  uwt_skid_buffer #(.WIDTH(32)) completion_input (
    .clock     (lnk_clk),
    .reset_n   (link_fifo_reset_n),
    .in_valid  (lnk_cpl_valid),
    .in_ready  (lnk_cpl_ready),
    .in_data   (lnk_cpl_data),
    .out_valid (link_completion_valid),
    .out_ready (link_completion_ready),
    .out_data  (link_completion)
  );

  uwt_async_fifo #(.WIDTH(32), .DEPTH(8)) completion_fifo (
    .scan_en       (scan_en),
    .write_clock   (lnk_clk),
    .write_reset_n (link_fifo_reset_n),
    .write_valid   (link_completion_valid),
    .write_ready   (link_completion_ready),
    .write_data    (link_completion),
    .read_clock    (core_clk),
    .read_reset_n  (core_fifo_reset_n),
    .read_valid    (completion_in_valid),
    .read_ready    (completion_in_ready),
    .read_data     (completion_in)
  );

  // Hold queue
  logic        look_request_valid;
  logic [3:0]  look_request_bank;
  logic [6:0]  look_request_index;
  logic [3:0]  look_request_entry;
  logic        look_request_repeat;
  logic        look_request_taken;
  logic        completion_out_valid;
  logic [31:0] completion_out;
  logic        completion_out_taken;
  logic        hold_queue_empty;
  logic        event_held;
  logic        event_held_link_reset;

  uwt_hold_queue hold_queue (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .link_in_reset    (link_in_reset),
    .in_valid         (completion_in_valid),
    .in_ready         (completion_in_ready),
    .in_completion    (completion_in),
    .answer_valid     (look_answer),
    .answer_entry     (answer_entry),
    .answer_result    (answer_result),
    .answer_owner     (answer_owner),
    .answer_slot      (answer_slot),
    .request_valid    (look_request_valid),
    .request_bank     (look_request_bank),
    .request_index    (look_request_index),
    .request_entry    (look_request_entry),
    .request_repeat   (look_request_repeat),
    .request_taken    (look_request_taken),
    .out_valid        (completion_out_valid),
    .out_completion   (completion_out),
    .out_taken        (completion_out_taken),
    .empty            (hold_queue_empty),
    .event_held       (event_held),
    .event_link_reset (event_held_link_reset)
  );

  // Requests to the spine
  logic requests_idle;

  uwt_request_issue request_issue (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .credit               (credit),
    .answer_valid         (answer_valid),
    .write_valid          (write_request_valid),
    .write_bank           (write_request_bank),
    .write_index          (write_request_index),
    .write_tag            (write_request_tag),
    .write_entry          (write_request_entry),
    .write_taken          (write_request_taken),
    .snoop_valid          (snoop_request_valid),
    .snoop_kind           (snoop_request_kind),
    .snoop_bank           (snoop_request_bank),
    .snoop_index          (snoop_request_index),
    .snoop_tag            (snoop_request_tag),
    .snoop_slot           (snoop_request_slot),
    .snoop_repeat         (snoop_request_repeat),
    .snoop_taken          (snoop_request_taken),
    .look_valid           (look_request_valid),
    .look_bank            (look_request_bank),
    .look_index           (look_request_index),
    .look_entry           (look_request_entry),
    .look_repeat          (look_request_repeat),
    .look_taken           (look_request_taken),
    .req_valid            (req_valid),
    .req_kind             (req_kind),
    .req_bank             (req_bank),
    .req_index            (req_index),
    .req_tag              (req_tag),
    .req_entry            (req_entry),
    .idle                 (requests_idle)
  );

  // Fabric responses
  uwt_fabric_response fabric_response (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .config_valid     (config_valid),
    .config_message   (config_message),
    .config_done      (cfg_rsp_done),
    .snoop_valid      (forward_valid),
    .snoop_message    (forward_message),
    .snoop_taken      (forward_taken),
    .completion_valid (completion_out_valid),
    .completion       (completion_out),
    .completion_taken (completion_out_taken),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_rsp_msg      (fab_rsp_msg)
  );

  // Counters and idle
  uwt_port_counters counters (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .event_merged     (event_merged),
    .event_lost       (event_lost),
    .event_late       (event_late),
    .event_dropped    (event_merge_dropped + {1'b0, event_response_dropped}),
    .event_disabled   (event_disabled),
    .event_link_reset (event_write_link_reset + {1'b0, event_held_link_reset}),
    .event_free_error (event_free_error),
    .event_held       (event_held),
    .select           (count_select),
    .count            (cfg_count)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= slots_idle & requests_idle & answer_queue_empty & hold_queue_empty;
    end
  end

endmodule
