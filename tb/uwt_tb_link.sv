`timescale 1ns/1ps
// Device model and link-side monitors of one port

module uwt_tb_link
  import uwt_ref_model_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic        hold_in_reset,
  output logic        snp_valid,
  input  logic        snp_ready,
  output logic [63:0] snp_data,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_data,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [93:0] out_data,
  input  logic        srsp_valid,
  output logic        srsp_ready,
  input  logic [31:0] srsp_data
);

  class cpl_item;
    cpl_rec rec;
    int due;
    bit held;
  endclass

  logic snp_valid_q = 0;
  logic cpl_valid_q = 0;
  logic out_ready_q = 0;
  logic srsp_ready_q = 0;
  logic [63:0] snp_data_q = '0;
  logic [31:0] cpl_data_q = '0;
  bit snp_valid_next = 0;
  bit cpl_valid_next = 0;
  bit out_ready_next = 0;
  bit srsp_ready_next = 0;
  bit [63:0] snp_data_next = '0;
  bit [31:0] cpl_data_next = '0;

  // The bench drops its own valids and readies at once when the link reset is asserted, unless it is
  // told to hold a snoop and a completion through the reset
  assign snp_valid = snp_valid_q & (lnk_rst_n | hold_in_reset);
  assign cpl_valid = cpl_valid_q & (lnk_rst_n | hold_in_reset);
  assign out_ready = out_ready_q & lnk_rst_n;
  assign srsp_ready = srsp_ready_q & lnk_rst_n;
  assign snp_data = snp_data_q;
  assign cpl_data = cpl_data_q;

  int cycle = 0;
  int reset_edges = 0;
  bit reset_pulse = 0;
  int snoop_wait = 0;
  int last_epoch = 0;
  cpl_item completions[$];
  cpl_item cpl_current = null;
  bit cpl_busy = 0;
  bit [45:0] outstanding_line[bit [11:0]];
  bit [63:0] snoop_pending_data = '0;
  bit snoop_pending = 0;
  bit snoop_held = 0;
  bit outstanding_id[bit [11:0]];
  bit [11:0] reuse_ids[$];
  bit prev_out_valid = 0;
  bit prev_out_ready = 0;
  bit [93:0] prev_out_data = '0;
  bit prev_srsp_valid = 0;
  bit prev_srsp_ready = 0;
  bit [31:0] prev_srsp_data = '0;
  bit prev_live = 0;

  // The real time goes through a variable because a cast of $realtime in one expression loses the fraction
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit [11:0] new_snoop_id();
    bit [11:0] id;
    while (reuse_ids.size() != 0) begin
      id = reuse_ids.pop_front();
      if (!outstanding_id.exists(id)) return id;
    end
    do id = 12'($urandom); while (outstanding_id.exists(id));
    return id;
  endfunction

  function automatic bit line_outstanding(bit [45:0] line);
    foreach (outstanding_line[id]) begin
      if (outstanding_line[id] == line) return 1;
    end
    return 0;
  endfunction

  // One snoop per line at a time, so that the fabric copy can be matched by line
  function automatic bit pick_snoop_line(output bit [45:0] line);
    int other;
    int count;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (knobs.snoop_mode[PORT] == 1) begin
        other = $urandom_range(1) == 0 ? PORT : $urandom_range(PORTS - 1);
        count = knobs.recent_lines[other].size();
        line = count != 0 ? knobs.recent_lines[other][$urandom_range(count - 1)] : knobs.random_line();
      end else begin
        line = knobs.pick_hot_line();
      end
      if (!line_outstanding(line)) return 1;
    end
    return 0;
  endfunction

  // Completions are kept in order of their due cycle
  function automatic void insert_completion(cpl_item item);
    int position;
    completions.push_back(item);
    position = completions.size() - 1;
    while (position > 0 && completions[position - 1].due > item.due) begin
      completions[position] = completions[position - 1];
      position--;
    end
    completions[position] = item;
  endfunction

  always @(posedge lnk_clk) begin
    automatic longint t;
    automatic bit live;
    t = now_ps();
    cycle++;
    live = lnk_rst_n && !reset_pulse && !model.in_core_reset;

    // Transfers
    if (lnk_rst_n && !reset_pulse) begin
      if (out_valid && out_ready) begin
        automatic write_rec w;
        w = model.lnk_out(PORT, out_data, t);
        if (!$isunknown(out_data) && !model.in_core_reset) begin
          automatic cpl_item item;
          automatic bit [31:0] data;
          item = new();
          data = {out_data[57:46], 4'($urandom), out_data[81:66]};
          item.rec = model.new_completion(PORT, data, w);
          item.due = cycle + $urandom_range(knobs.cpl_delay_max[PORT], knobs.cpl_delay_min[PORT]);
          insert_completion(item);
        end
      end
      if (srsp_valid && srsp_ready) begin
        model.lnk_srsp(PORT, srsp_data, t);
        if (outstanding_id.exists(srsp_data[31:20])) begin
          outstanding_id.delete(srsp_data[31:20]);
          outstanding_line.delete(srsp_data[31:20]);
        end
      end
    end
    if ((lnk_rst_n && !reset_pulse) || hold_in_reset) begin
      if (snp_valid && snp_ready) begin
        void'(model.snoop_accepted(PORT, snp_data, t));
        if (!model.in_core_reset) begin
          outstanding_id[snp_data[57:46]] = 1;
          outstanding_line[snp_data[57:46]] = snp_data[45:0];
        end
        if (snoop_held) knobs.held_taken_ps[PORT][1] = t;
        snoop_pending = 0;
        snoop_held = 0;
      end
      if (cpl_valid && cpl_ready) begin
        model.cpl_accepted(PORT, cpl_current.rec, t);
        if (cpl_current.held) knobs.held_taken_ps[PORT][0] = t;
        cpl_busy = 0;
      end
    end

    // Handshake rules on the device side
    if (lnk_rst_n && !$isunknown(lnk_rst_n)) begin
      if ($isunknown(out_valid) || $isunknown(srsp_valid) || $isunknown(snp_ready) || $isunknown(cpl_ready)) begin
        if (reset_edges == 0 && cycle > 8) model.error(PORT, t, "unknown valid or ready on the link side");
      end
      if (out_valid && $isunknown(out_data)) model.error(PORT, t, "lnk_out_data unknown while valid");
      if (srsp_valid && $isunknown(srsp_data)) model.error(PORT, t, "lnk_srsp_data unknown while valid");
    end
    if (prev_live && live) begin
      if (prev_out_valid && !prev_out_ready && (!out_valid || out_data != prev_out_data)) model.error(PORT, t, "lnk_out dropped or changed before its transfer");
      if (prev_srsp_valid && !prev_srsp_ready && (!srsp_valid || srsp_data != prev_srsp_data)) model.error(PORT, t, "lnk_srsp dropped or changed before its transfer");
    end
    prev_live = live;
    prev_out_valid = out_valid;
    prev_out_ready = out_ready;
    prev_out_data = out_data;
    prev_srsp_valid = srsp_valid;
    prev_srsp_ready = srsp_ready;
    prev_srsp_data = srsp_data;

    // Nothing moves while either side is in reset
    if (!lnk_rst_n || reset_pulse) reset_edges++;
    else reset_edges = 0;
    reset_pulse = 0;
    if (reset_edges >= 2 && (snp_ready || cpl_ready || out_valid || srsp_valid)) begin
      model.error(PORT, t, "link side ready or valid high during link reset");
    end
    if (model.in_core_reset && t > model.core_reset_assert_ps + 4 * model.link_period_ps[PORT] && (snp_ready || cpl_ready || out_valid || srsp_valid)) begin
      if (cycle > 8) model.error(PORT, t, "link side ready or valid high during core reset");
    end

    // Device restart
    if (reset_edges == 1) begin
      foreach (outstanding_id[id]) reuse_ids.push_back(id);
      outstanding_id.delete();
      outstanding_line.delete();
      completions.delete();
      if (!hold_in_reset) begin
        cpl_busy = 0;
        cpl_valid_next = 0;
        snoop_pending = 0;
        snp_valid_next = 0;
      end
    end
    if (last_epoch != model.epoch) begin
      last_epoch = model.epoch;
      foreach (outstanding_id[id]) reuse_ids.push_back(id);
      outstanding_id.delete();
      outstanding_line.delete();
    end

    // Held items go up at the last falling edge before the reset edge they must straddle
    if (knobs.held_at_ps[PORT] > t && knobs.held_at_ps[PORT] <= t + model.link_period_ps[PORT]) begin
      if (cpl_busy || snoop_pending) model.error(PORT, t, "bench: the device is busy where it must present its held items");
      cpl_current = new();
      cpl_current.rec = knobs.held_cpl[PORT];
      cpl_current.due = cycle;
      cpl_current.held = 1;
      cpl_busy = 1;
      snoop_pending_data = {6'($urandom), new_snoop_id(), knobs.held_snoop_line[PORT]};
      snoop_pending = 1;
      snoop_held = 1;
      knobs.held_at_ps[PORT] = 0;
    end

    // Completions
    // A flag rather than a null handle tells whether a completion is presented, because a null compare here was found unreliable in simulation
    if (!cpl_busy && lnk_rst_n && completions.size() != 0 && completions[0].due <= cycle) begin
      cpl_current = completions.pop_front();
      cpl_current.held = 0;
      cpl_busy = 1;
    end
    cpl_valid_next = cpl_busy;
    if (cpl_busy) cpl_data_next = cpl_current.rec.data;

    // Snoops
    if (!snoop_pending) begin
      automatic bit [45:0] line;
      automatic bit have;
      have = 0;
      if (knobs.snoop_requests[PORT].size() != 0) begin
        line = knobs.snoop_requests[PORT].pop_front();
        have = 1;
      end else if (knobs.snoop_gap_max[PORT] > 0 && outstanding_id.size() < knobs.snoop_outstanding_max[PORT] && !model.in_core_reset) begin
        if (snoop_wait > 0) snoop_wait--;
        else if (pick_snoop_line(line)) begin
          have = 1;
          snoop_wait = $urandom_range(knobs.snoop_gap_max[PORT], knobs.snoop_gap_min[PORT]);
        end
      end
      if (have) begin
        automatic bit [11:0] id;
        id = new_snoop_id();
        if (knobs.snoop_id_for_line.exists(line)) begin
          if (!outstanding_id.exists(knobs.snoop_id_for_line[line])) id = knobs.snoop_id_for_line[line];
        end
        snoop_pending_data = {6'($urandom), id, line};
        snoop_pending = 1;
        snoop_held = 0;
      end
    end
    snp_valid_next = snoop_pending;
    snp_data_next = snoop_pending_data;

    // Readies
    out_ready_next = $urandom_range(99) < knobs.out_ready_percent[PORT];
    srsp_ready_next = $urandom_range(99) < knobs.srsp_ready_percent[PORT];
  end

  // A reset restarts the device at once, so that a pulse shorter than a clock cycle leaves no valid or
  // ready standing at the next edge and is still seen as a restart there.
  always @(negedge lnk_rst_n) begin
    reset_pulse = 1;
    if (!hold_in_reset) begin
      snp_valid_q = 0;
      cpl_valid_q = 0;
    end
    out_ready_q = 0;
    srsp_ready_q = 0;
  end

  // Inputs change on the falling edge, away from the gated clocks inside the design
  always @(negedge lnk_clk) begin
    snp_valid_q = snp_valid_next;
    cpl_valid_q = cpl_valid_next;
    out_ready_q = out_ready_next;
    srsp_ready_q = srsp_ready_next;
    snp_data_q = snp_data_next;
    cpl_data_q = cpl_data_next;
  end

endmodule
