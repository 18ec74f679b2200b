`timescale 1ns/1ps
// Self-checking top-level testbench of uwt_top

`define UWT_LINK_PINS(n) \
    .lnk_clk_``n (lnk_clk[n]), \
    .lnk_rst_n_``n (lnk_rst_n[n]), \
    .lnk_snp_valid_``n (lnk_snp_valid[n]), \
    .lnk_snp_ready_``n (lnk_snp_ready[n]), \
    .lnk_snp_data_``n (lnk_snp_data[n]), \
    .lnk_cpl_valid_``n (lnk_cpl_valid[n]), \
    .lnk_cpl_ready_``n (lnk_cpl_ready[n]), \
    .lnk_cpl_data_``n (lnk_cpl_data[n]), \
    .lnk_out_valid_``n (lnk_out_valid[n]), \
    .lnk_out_ready_``n (lnk_out_ready[n]), \
    .lnk_out_data_``n (lnk_out_data[n]), \
    .lnk_srsp_valid_``n (lnk_srsp_valid[n]), \
    .lnk_srsp_ready_``n (lnk_srsp_ready[n]), \
    .lnk_srsp_data_``n (lnk_srsp_data[n])

module uwt_tb;
  import uwt_ref_model_pkg::*;

  // Clocks and resets
  real core_period = 1.0;
  real link_period[PORTS];
  real link_phase[PORTS];
  logic core_clk = 0;
  logic [PORTS-1:0] lnk_clk = '0;
  logic core_rst_n = 1;
  logic [PORTS-1:0] lnk_rst_n = '1;
  bit clocks_set = 0;

  // Senders that keep their valids up through a reset, and the watch on transfers during one
  logic [PORTS-1:0] fabric_hold = '0;
  logic [PORTS-1:0] link_hold = '0;
  bit watch_resets = 0;

  // The resets fall 1 ps in, not at time zero. Verilator sees no falling edge on a two-state
  // signal that starts low, so the reset synchronizers' asynchronous assertion would never
  // fire and their stages would keep their random start values until the first clock edge.
  initial begin
    #0.001;
    core_rst_n = 0;
    lnk_rst_n = '0;
  end

  // Fabric side
  logic [PORTS-1:0] fab_pl0_valid;
  logic [PORTS-1:0] fab_pl0_ready;
  logic [96*PORTS-1:0] fab_pl0_hdr;
  logic [PORTS-1:0] fab_pl1_valid;
  logic [PORTS-1:0] fab_pl1_ready;
  logic [96*PORTS-1:0] fab_pl1_hdr;
  logic [PORTS-1:0] fab_srsp_valid;
  logic [PORTS-1:0] fab_srsp_ready;
  logic [32*PORTS-1:0] fab_srsp_data;
  logic [PORTS-1:0] fab_rsp_valid;
  logic [PORTS-1:0] fab_rsp_ready;
  logic [66*PORTS-1:0] fab_rsp_msg;

  // Link side
  logic lnk_snp_valid [PORTS];
  logic lnk_snp_ready [PORTS];
  logic [63:0] lnk_snp_data [PORTS];
  logic lnk_cpl_valid [PORTS];
  logic lnk_cpl_ready [PORTS];
  logic [31:0] lnk_cpl_data [PORTS];
  logic lnk_out_valid [PORTS];
  logic lnk_out_ready [PORTS];
  logic [93:0] lnk_out_data [PORTS];
  logic lnk_srsp_valid [PORTS];
  logic lnk_srsp_ready [PORTS];
  logic [31:0] lnk_srsp_data [PORTS];
  logic [35:0] scan_out;

  uwt_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_pl0_valid(fab_pl0_valid),
    .fab_pl0_ready(fab_pl0_ready),
    .fab_pl0_hdr(fab_pl0_hdr),
    .fab_pl1_valid(fab_pl1_valid),
    .fab_pl1_ready(fab_pl1_ready),
    .fab_pl1_hdr(fab_pl1_hdr),
    .fab_srsp_valid(fab_srsp_valid),
    .fab_srsp_ready(fab_srsp_ready),
    .fab_srsp_data(fab_srsp_data),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_msg(fab_rsp_msg),
    `UWT_LINK_PINS(0),
    `UWT_LINK_PINS(1),
    `UWT_LINK_PINS(2),
    `UWT_LINK_PINS(3),
    `UWT_LINK_PINS(4),
    `UWT_LINK_PINS(5),
    `UWT_LINK_PINS(6),
    `UWT_LINK_PINS(7),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out)
  );

  for (genvar n = 0; n < PORTS; n++) begin : g_link
    uwt_tb_link #(.PORT(n)) u_device (
      .lnk_clk(lnk_clk[n]),
      .lnk_rst_n(lnk_rst_n[n]),
      .hold_in_reset(link_hold[n]),
      .snp_valid(lnk_snp_valid[n]),
      .snp_ready(lnk_snp_ready[n]),
      .snp_data(lnk_snp_data[n]),
      .cpl_valid(lnk_cpl_valid[n]),
      .cpl_ready(lnk_cpl_ready[n]),
      .cpl_data(lnk_cpl_data[n]),
      .out_valid(lnk_out_valid[n]),
      .out_ready(lnk_out_ready[n]),
      .out_data(lnk_out_data[n]),
      .srsp_valid(lnk_srsp_valid[n]),
      .srsp_ready(lnk_srsp_ready[n]),
      .srsp_data(lnk_srsp_data[n])
    );

    // Link clock edges are placed on absolute times so that 0.9997 ns does not drift at 1 ps resolution
    initial begin
      real edge_time;
      wait (clocks_set);
      edge_time = link_phase[n];
      forever begin
        if (edge_time > $realtime) #(edge_time - $realtime);
        lnk_clk[n] = ~lnk_clk[n];
        edge_time += link_period[n] / 2.0;
      end
    end

    // Link transfers while a reset is asserted, and the valids at the first edge after one falls
    always @(posedge lnk_clk[n]) begin
      if (watch_resets && !(core_rst_n && lnk_rst_n[n])) begin
        if (lnk_snp_valid[n] && lnk_snp_ready[n]) reset_transfer(n, "uwt_top", $sformatf("lnk_snp_%0d", n), $sformatf("lnk_clk_%0d", n), core_rst_n ? $sformatf("lnk_rst_n_%0d", n) : "core_rst_n");
        if (lnk_cpl_valid[n] && lnk_cpl_ready[n]) reset_transfer(n, "uwt_top", $sformatf("lnk_cpl_%0d", n), $sformatf("lnk_clk_%0d", n), core_rst_n ? $sformatf("lnk_rst_n_%0d", n) : "core_rst_n");
      end
      if (link_edge_pending[n]) begin
        link_edge_pending[n] = 0;
        link_edge_valid[n] = lnk_snp_valid[n] && lnk_cpl_valid[n];
      end
    end
  end

  function automatic void reset_transfer(int n, string level, string pins, string clock, string reset);
    model.error(n, now_ps(), $sformatf("%s %s: transfer at a %s edge while %s is low", level, pins, clock, reset));
  endfunction

  initial begin
    wait (clocks_set);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Bench state of the fabric side
  class host_item;
    bit [31:0] data;
    int due;
    snoop_rec snoop;
    longint taken_ps;
  endclass

  plane_item plane_queue [PORTS][2][$];
  bit presenting [PORTS][2];
  host_item host_queue [PORTS][$];
  host_item host_current [PORTS];
  bit host_busy [PORTS];
  logic plane_valid_q [PORTS][2];
  logic [95:0] plane_hdr_q [PORTS][2];
  logic srsp_valid_q [PORTS];
  logic [31:0] srsp_data_q [PORTS];
  logic rsp_ready_q [PORTS];
  logic plane_valid_next [PORTS][2];
  logic [95:0] plane_hdr_next [PORTS][2];
  logic srsp_valid_next [PORTS];
  logic [31:0] srsp_data_next [PORTS];
  logic rsp_ready_next [PORTS];
  int cycle = 0;
  realtime core_edge_time = 0;
  logic [PORTS-1:0] link_edge_pending = '0;
  logic [PORTS-1:0] link_edge_valid = '0;
  int release_cycle = 0;
  bit live = 0;
  bit prev_rsp_valid [PORTS];
  bit prev_rsp_ready [PORTS];
  bit [65:0] prev_rsp_msg [PORTS];
  bit prev_live = 0;
  int stream_left [PORTS];
  bit [45:0] stream_line [PORTS];
  int stream_delay [PORTS];
  string test_name;
  int seed;

  for (genvar n = 0; n < PORTS; n++) begin : g_fabric_pins
    assign fab_pl0_valid[n] = plane_valid_q[n][0] & (core_rst_n | fabric_hold[n]);
    assign fab_pl1_valid[n] = plane_valid_q[n][1] & (core_rst_n | fabric_hold[n]);
    assign fab_pl0_hdr[96*n +: 96] = plane_hdr_q[n][0];
    assign fab_pl1_hdr[96*n +: 96] = plane_hdr_q[n][1];
    assign fab_srsp_valid[n] = srsp_valid_q[n] & (core_rst_n | fabric_hold[n]);
    assign fab_srsp_data[32*n +: 32] = srsp_data_q[n];
    assign fab_rsp_ready[n] = rsp_ready_q[n];
  end

  // The real time goes through a variable because a cast of $realtime in one expression loses the fraction
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void clear_fabric_queues();
    for (int n = 0; n < PORTS; n++) begin
      plane_queue[n][0].delete();
      plane_queue[n][1].delete();
      presenting[n][0] = 0;
      presenting[n][1] = 0;
      host_queue[n].delete();
      host_busy[n] = 0;
      stream_left[n] = 0;
      knobs.recent_lines[n].delete();
    end
  endfunction

  // Stimulus records
  function automatic write_rec push_write(int n, int plane, bit [45:0] line, int not_before);
    plane_item item = new();
    write_rec w = model.new_write(n, line, 8'($urandom));
    item.header = w.header;
    item.header[57:46] = 12'($urandom);
    item.write = w;
    item.not_before = not_before;
    plane_queue[n][plane].push_back(item);
    knobs.recent_lines[n].push_back(line);
    if (knobs.recent_lines[n].size() > 32) void'(knobs.recent_lines[n].pop_front());
    return w;
  endfunction

  function automatic cfg_rec push_cfg(int n, bit write, bit [7:0] address, bit [31:0] data, int expect_refused);
    plane_item item = new();
    cfg_rec c = new();
    c.port = n;
    c.write = write;
    c.address = address;
    c.data = data;
    c.tag = 16'($urandom);
    c.expect_refused = expect_refused;
    item.header = {write ? 2'd1 : 2'd2, 12'($urandom), c.tag, 26'($urandom), address, data};
    item.cfg = c;
    item.not_before = 0;
    plane_queue[n][0].push_back(item);
    return c;
  endfunction

  // Headers the port must drop: reserved kind on plane 0, configuration kinds on plane 1, or a repeat
  function automatic void push_junk(int n);
    plane_item item = new();
    port_model p = model.ports[n];
    int choice = $urandom_range(2);
    int plane = 0;
    item.junk = 1;
    if (choice == 0) begin
      item.header = {2'd3, 94'($urandom)};
      item.header[63:0] = {$urandom, $urandom};
    end else if (choice == 1) begin
      item.header = {$urandom_range(1) == 1 ? 2'd1 : 2'd2, 30'($urandom), $urandom, $urandom};
      plane = 1;
    end else begin
      int back = $urandom_range(40, 1);
      if (p.out_next - back < 0 || p.writes[p.out_next - back].state != 1) return;
      item.header = p.writes[p.out_next - back].header;
      plane = $urandom_range(1);
    end
    plane_queue[n][plane].push_back(item);
  endfunction

  function automatic int queued(int n);
    return plane_queue[n][0].size() + plane_queue[n][1].size();
  endfunction

  // Headers at the front of a plane that are already due, so waiting on the design
  function automatic int waiting(int n, int plane);
    int count = 0;
    foreach (plane_queue[n][plane][i]) begin
      if (plane_queue[n][plane][i].not_before > cycle + 1) break;
      count++;
    end
    return count;
  endfunction

  function automatic void generate_write(int n);
    bit [45:0] line;
    int plane;
    plane = $urandom_range(99) < knobs.plane1_percent[n] ? 1 : 0;
    case (knobs.line_mode[n])
      1: line = knobs.pick_hot_line();
      2: begin
        line = knobs.random_line();
        line[3:0] = 4'(knobs.fixed_bank[n]) ^ model.key_now[3:0];
      end
      default: begin
        if (stream_left[n] == 0) begin
          stream_line[n] = knobs.random_line();
          stream_left[n] = $urandom_range(knobs.stream_max[n], knobs.stream_min[n]);
          stream_delay[n] = $urandom_range(knobs.skew_max[n], knobs.skew_min[n]);
        end
        line = stream_line[n];
        stream_line[n]++;
        stream_left[n]--;
      end
    endcase
    void'(push_write(n, plane, line, cycle + 1 + (plane == 1 ? stream_delay[n] : 0)));
    if (knobs.line_mode[n] != 0 && stream_left[n] == 0) begin
      stream_left[n] = $urandom_range(knobs.stream_max[n], knobs.stream_min[n]);
      stream_delay[n] = $urandom_range(knobs.skew_max[n], knobs.skew_min[n]);
    end
    if (knobs.line_mode[n] != 0) stream_left[n]--;
  endfunction

  // Fabric side, every core cycle
  always @(posedge core_clk) begin
    automatic longint t;
    t = now_ps();
    cycle++;
    core_edge_time = $realtime;
    model.core_cycle = cycle;
    live = core_rst_n && !model.in_core_reset;

    for (int n = 0; n < PORTS; n++) begin
      automatic bit [1:0] kind;
      automatic bit [63:0] payload;
      automatic bit [65:0] message;
      message = fab_rsp_msg[66*n +: 66];

      // Transfers
      for (int plane = 0; plane < 2; plane++) begin
        if (plane == 0 ? fab_pl0_valid[n] && fab_pl0_ready[n] : fab_pl1_valid[n] && fab_pl1_ready[n]) begin
          automatic plane_item item;
          item = plane_queue[n][plane].pop_front();
          item.taken_ps = t;
          model.header_accepted(n, plane, item, t, cycle);
          presenting[n][plane] = 0;
        end
      end
      if (fab_srsp_valid[n] && fab_srsp_ready[n]) begin
        host_current[n].taken_ps = t;
        model.host_response_accepted(n, host_current[n].snoop, host_current[n].data, t);
        host_busy[n] = 0;
      end
      if (watch_resets && !core_rst_n) begin
        if (fab_pl0_valid[n] && fab_pl0_ready[n]) reset_transfer(n, "uwt_top", $sformatf("fab_pl0[%0d]", n), "core_clk", "core_rst_n");
        if (fab_pl1_valid[n] && fab_pl1_ready[n]) reset_transfer(n, "uwt_top", $sformatf("fab_pl1[%0d]", n), "core_clk", "core_rst_n");
        if (fab_srsp_valid[n] && fab_srsp_ready[n]) reset_transfer(n, "uwt_top", $sformatf("fab_srsp[%0d]", n), "core_clk", "core_rst_n");
      end
      if (core_rst_n && fab_rsp_valid[n] && fab_rsp_ready[n] && live) begin
        kind = message[65:64];
        payload = message[63:0];
        case (kind)
          2'd0: model.fabric_completion(n, payload, t);
          2'd1: begin
            automatic snoop_rec s;
            s = model.fabric_snoop(n, payload, t);
            // The simulator evaluates both operands of && on a class handle, so the null test stands alone
            if (s != null) begin
              if (!s.host_scheduled) begin
                automatic host_item item;
                automatic int delay;
                item = new();
                if (knobs.host_delay_for_line.exists(s.line) && knobs.host_delay_for_line[s.line].size() != 0) begin
                  delay = knobs.host_delay_for_line[s.line].pop_front();
                end else begin
                  delay = $urandom_range(knobs.host_delay_max[n], knobs.host_delay_min[n]);
                end
                s.host_scheduled = 1;
                item.snoop = s;
                item.data = {8'h00, 4'(s.slot), model.take_status()};
                item.due = cycle + delay;
                host_queue[n].push_back(item);
              end
            end
          end
          2'd2: model.cfg_response(n, payload, t);
          default: model.error(n, t, $sformatf("fab_rsp type 3, message %h", message));
        endcase
      end

      // Handshake rules and resets
      if (live && cycle > release_cycle + 2) begin
        if ($isunknown(fab_rsp_valid[n]) || $isunknown(fab_pl0_ready[n]) || $isunknown(fab_pl1_ready[n]) || $isunknown(fab_srsp_ready[n])) begin
          model.error(n, t, "unknown valid or ready on the fabric side");
        end
        if (fab_rsp_valid[n] && $isunknown(message)) model.error(n, t, "fab_rsp_msg unknown while valid");
        if (prev_live && prev_rsp_valid[n] && !prev_rsp_ready[n] && (!fab_rsp_valid[n] || message != prev_rsp_msg[n])) begin
          model.error(n, t, "fab_rsp dropped or changed before its transfer");
        end
      end
      if (live && cycle > release_cycle + 4 && fab_srsp_ready[n] !== 1'b1) begin
        model.error(n, t, "fab_srsp_ready low while the core side is out of reset");
      end
      if (model.in_core_reset && cycle > 2 && t > model.core_reset_assert_ps + 3 * model.core_period_ps / 2) begin
        if (fab_pl0_ready[n] || fab_pl1_ready[n] || fab_srsp_ready[n] || fab_rsp_valid[n]) begin
          model.error(n, t, "fabric side ready or valid high during core reset");
        end
      end
      prev_rsp_valid[n] = fab_rsp_valid[n];
      prev_rsp_ready[n] = fab_rsp_ready[n];
      prev_rsp_msg[n] = message;

      // New traffic. The source stalls once either plane backs up, so the plane delays keep their meaning under backpressure
      if (live && knobs.traffic_percent[n] > 0 && queued(n) < knobs.queue_limit && waiting(n, 0) < 2 && waiting(n, 1) < 2) begin
        if ($urandom_range(99) < knobs.traffic_percent[n]) generate_write(n);
        if (knobs.junk_permille[n] > 0 && $urandom_range(999) < knobs.junk_permille[n]) push_junk(n);
      end
      if (live && knobs.bogus_srsp_permille[n] > 0 && $urandom_range(999) < knobs.bogus_srsp_permille[n]) begin
        automatic host_item item;
        item = new();
        item.snoop = null;
        item.data = {4'($urandom_range(15, 1)), 8'($urandom), 20'($urandom)};
        item.due = cycle;
        host_queue[n].push_back(item);
      end

      // Drive the next cycle
      for (int plane = 0; plane < 2; plane++) begin
        if (!presenting[n][plane] && plane_queue[n][plane].size() != 0 && plane_queue[n][plane][0].not_before <= cycle + 1) begin
          presenting[n][plane] = 1;
        end
        plane_valid_next[n][plane] = presenting[n][plane];
        if (presenting[n][plane]) plane_hdr_next[n][plane] = plane_queue[n][plane][0].header;
      end
      if (!host_busy[n]) begin
        automatic int best;
        best = -1;
        foreach (host_queue[n][i]) begin
          if (host_queue[n][i].due <= cycle + 1 && (best < 0 || host_queue[n][i].due < host_queue[n][best].due)) best = i;
        end
        if (best >= 0) begin
          host_current[n] = host_queue[n][best];
          host_busy[n] = 1;
          host_queue[n].delete(best);
        end
      end
      srsp_valid_next[n] = host_busy[n];
      if (host_busy[n]) srsp_data_next[n] = host_current[n].data;
      rsp_ready_next[n] = $urandom_range(99) < knobs.fab_ready_percent[n];
    end
    prev_live = live;
  end

  // Inputs change on the falling edge, away from the gated clocks inside the design
  always @(negedge core_clk) begin
    plane_valid_q = plane_valid_next;
    plane_hdr_q = plane_hdr_next;
    srsp_valid_q = srsp_valid_next;
    srsp_data_q = srsp_data_next;
    rsp_ready_q = rsp_ready_next;
  end

  // Sequencing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_accepted(write_rec w);
    int limit = cycle + 4000;
    while (w.accept_cycle < 0 && cycle < limit) @(posedge core_clk);
    if (w.accept_cycle < 0) model.error(w.port, now_ps(), $sformatf("header number %0d not accepted within 4000 cycles", w.number));
  endtask

  task automatic wait_cfg(cfg_rec c);
    int limit = cycle + 3000;
    while (!c.done && cycle < limit) @(posedge core_clk);
    if (!c.done) model.error(c.port, now_ps(), $sformatf("no response to the configuration packet of address %h", c.address));
  endtask

  task automatic cfg_write(int n, bit [7:0] address, bit [31:0] data, int expect_refused, output bit refused);
    cfg_rec c = push_cfg(n, 1, address, data, expect_refused);
    wait_cfg(c);
    refused = c.refused;
  endtask

  task automatic cfg_read(int n, bit [7:0] address, bit check, bit [31:0] expect_data, int expect_refused, output bit [31:0] data);
    cfg_rec c = push_cfg(n, 0, address, 0, expect_refused);
    c.check_data = check;
    c.expect_data = expect_data;
    wait_cfg(c);
    data = c.read_data;
  endtask

  task automatic traffic_off();
    for (int n = 0; n < PORTS; n++) begin
      knobs.traffic_percent[n] = 0;
      knobs.snoop_gap_max[n] = 0;
      knobs.bogus_srsp_permille[n] = 0;
      knobs.junk_permille[n] = 0;
    end
  endtask

  function automatic bit bench_idle();
    for (int n = 0; n < PORTS; n++) begin
      if (queued(n) != 0 || host_queue[n].size() != 0 || host_busy[n]) return 0;
      if (knobs.snoop_requests[n].size() != 0) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit_cycles);
    string first;
    int open;
    int limit = cycle + limit_cycles;
    int quiet = 0;
    traffic_off();
    for (int n = 0; n < PORTS; n++) begin
      knobs.out_ready_percent[n] = knobs.out_ready_percent[n] < 30 ? 30 : knobs.out_ready_percent[n];
      knobs.fab_ready_percent[n] = knobs.fab_ready_percent[n] < 30 ? 30 : knobs.fab_ready_percent[n];
      knobs.srsp_ready_percent[n] = knobs.srsp_ready_percent[n] < 30 ? 30 : knobs.srsp_ready_percent[n];
    end
    while (cycle < limit) begin
      wait_cycles(16);
      open = model.open_items(now_ps(), first);
      if (open == 0 && bench_idle()) quiet += 16;
      else quiet = 0;
      if (quiet >= 96) break;
    end
    if (quiet < 96) model.error(-1, now_ps(), $sformatf("traffic did not drain within %0d cycles: %0d open, first: %s", limit_cycles, open, first));
    model.finish_writes(now_ps());
  endtask

  // Register read-back after drain
  bit [31:0] audit_global [5];
  bit [31:0] audit_counters [PORTS][8];

  task automatic audit();
    cfg_rec reads[$];
    cfg_rec c;
    for (int r = 0; r < 5; r++) begin
      c = push_cfg(0, 0, 8'(r), 0, 0);
      reads.push_back(c);
    end
    for (int n = 0; n < PORTS; n++) begin
      for (int k = 0; k < 8; k++) begin
        c = push_cfg(n, 0, 8'(16 + 8 * n + k), 0, 0);
        reads.push_back(c);
      end
    end
    c = push_cfg(1, 0, 8'h05 + 8'($urandom_range(10)), 0, 1);
    c.check_data = 1;
    c.expect_data = 0;
    c = push_cfg(2, 0, 8'h50 + 8'($urandom_range(175)), 0, 1);
    c.check_data = 1;
    c.expect_data = 0;
    foreach (reads[i]) wait_cfg(reads[i]);
    wait_cfg(c);
    for (int r = 0; r < 5; r++) audit_global[r] = reads[r].read_data;
    for (int n = 0; n < PORTS; n++) begin
      for (int k = 0; k < 8; k++) audit_counters[n][k] = reads[5 + 8 * n + k].read_data;
    end
    model.audit(audit_global, audit_counters, now_ps());
  endtask

  // Resets
  task automatic link_reset(int n, int cycles);
    @(negedge lnk_clk[n]);
    model.link_reset_assert(n, now_ps());
    lnk_rst_n[n] = 0;
    repeat (cycles) @(negedge lnk_clk[n]);
    lnk_rst_n[n] = 1;
    model.link_reset_release(n, now_ps());
  endtask

  // Link reset pulse that starts just after a core clock edge and ends before the next link clock edge, so
  // that no link-side flop samples it and the link side sees it only through the reset synchronizers. The
  // link edge keeps nearly the same distance from the core edge from one cycle to the next.
  task automatic link_pulse(int n);
    realtime core_edge;
    realtime gap;
    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge lnk_clk[n]);
    gap = $realtime - core_edge;
    @(posedge core_clk);
    #0.01;
    model.link_reset_assert(n, now_ps());
    lnk_rst_n[n] = 0;
    #(gap > 0.1 ? gap / 2.0 : 0.05);
    lnk_rst_n[n] = 1;
    model.link_reset_release(n, now_ps());
  endtask

  // Power-up: every clock runs while both resets are held, then the directory clears
  task automatic start();
    repeat (24) @(negedge core_clk);
    lnk_rst_n = '1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1;
    model.core_reset_release(now_ps());
    release_cycle = cycle;
    watch_resets = 1;
    wait_cycles(160);
  endtask

  // Clock rates per test
  function automatic void configure_clocks();
    for (int n = 0; n < PORTS; n++) begin
      if (test_name == "workload") link_period[n] = n % 2 == 0 ? 1.0003 : 0.9997;
      if (test_name == "latency") link_period[n] = core_period;
    end
  endfunction

  function automatic void fill_hot_lines(int count, int bank);
    bit [45:0] line;
    knobs.hot_lines.delete();
    for (int i = 0; i < count; i++) begin
      line = knobs.random_line();
      if (bank >= 0) line[3:0] = 4'(bank);
      knobs.hot_lines.push_back(line);
    end
  endfunction

  function automatic void random_knobs(int n);
    knobs.traffic_percent[n] = $urandom_range(100, 20);
    knobs.skew_max[n] = $urandom_range(MERGE_DEPTH);
    knobs.line_mode[n] = $urandom_range(3) == 0 ? 1 : 0;
    knobs.junk_permille[n] = 8;
    knobs.fab_ready_percent[n] = $urandom_range(100, 50);
    knobs.host_delay_min[n] = 20;
    knobs.host_delay_max[n] = $urandom_range(300, 40);
    knobs.bogus_srsp_permille[n] = 2;
    knobs.out_ready_percent[n] = $urandom_range(100, 50);
    knobs.srsp_ready_percent[n] = $urandom_range(100, 50);
    knobs.cpl_delay_min[n] = 10;
    knobs.cpl_delay_max[n] = $urandom_range(600, 40);
    knobs.snoop_gap_min[n] = 40;
    knobs.snoop_gap_max[n] = $urandom_range(400, 60);
    knobs.snoop_mode[n] = $urandom_range(1);
  endfunction

  function automatic void enqueue(int n, int plane, write_rec w, int not_before);
    plane_item item = new();
    item.header = w.header;
    item.write = w;
    item.not_before = not_before;
    plane_queue[n][plane].push_back(item);
  endfunction

  int running = 0;

  task automatic wait_running();
    wait_cycles(1);
    while (running != 0) @(posedge core_clk);
  endtask

  task automatic wait_port_idle(int n);
    int limit = cycle + 3000;
    while ((model.ports[n].out_next != model.ports[n].sent_count || queued(n) != 0) && cycle < limit) @(posedge core_clk);
    if (cycle >= limit) model.error(n, now_ps(), "port did not go idle");
  endtask

  task automatic wait_out(write_rec w, int limit_cycles);
    int limit = cycle + limit_cycles;
    while (w.out_ps < 0 && w.state != 2 && cycle < limit) @(posedge core_clk);
  endtask

  task automatic wait_fabric_snoop(bit [45:0] line, int port, output snoop_rec found);
    int limit = cycle + 1500;
    found = null;
    while (found == null && cycle < limit) begin
      @(posedge core_clk);
      if (model.snoops_by_line.exists(line)) begin
        snoop_rec on_line[$] = model.snoops_by_line[line];
        foreach (on_line[i]) begin
          snoop_rec s = on_line[i];
          if (s.port == port && s.fabric_ps >= 0 && s.host_ps < 0) found = s;
        end
      end
    end
    if (found == null) model.error(port, now_ps(), $sformatf("snoop on line %h did not reach the fabric", line));
  endtask

  // Sustained workload and throughput figure
  task automatic test_workload();
    cfg_rec first [PORTS];
    cfg_rec last [PORTS];
    int out_first [PORTS];
    int out_last [PORTS];
    int slowest = 1000000;
    for (int n = 0; n < PORTS; n++) begin
      knobs.traffic_percent[n] = 100;
      // Plane 1 lags plane 0 by a fixed skew per port, from 2 cycles up to the full window
      knobs.skew_min[n] = MERGE_DEPTH - n;
      knobs.skew_max[n] = MERGE_DEPTH - n;
      knobs.stream_min[n] = 32;
      knobs.stream_max[n] = 128;
      knobs.snoop_gap_min[n] = 512;
      knobs.snoop_gap_max[n] = 512;
      knobs.snoop_mode[n] = 1;
      knobs.snoop_outstanding_max[n] = 4;
      knobs.host_delay_min[n] = 20;
      knobs.host_delay_max[n] = 60;
    end
    start();
    wait_cycles(1000);

    // Merge counters at both ends of each port's window, read on its own plane 0. The reads are spread
    // out so that no two wait for the decoder at once and the window is exact to the cycle.
    for (int n = 0; n < PORTS; n++) begin
      first[n] = push_cfg(n, 0, 8'(16 + 8 * n), 0, 0);
      out_first[n] = model.ports[n].out_count;
      wait_cycles(40);
    end
    wait_cycles(2500 - 40 * PORTS);
    for (int n = 0; n < PORTS; n++) begin
      last[n] = push_cfg(n, 0, 8'(16 + 8 * n), 0, 0);
      out_last[n] = model.ports[n].out_count;
      wait_cycles(40);
    end
    for (int n = 0; n < PORTS; n++) begin
      longint window;
      int merged;
      int rate;
      wait_cfg(first[n]);
      wait_cfg(last[n]);
      window = (last[n].accept_ps - first[n].accept_ps) / model.core_period_ps;
      merged = int'(16'(last[n].read_data[15:0] - first[n].read_data[15:0]));
      rate = int'(longint'(merged) * 1000 / window);
      $display("NOTE port %0d merged %0d writes in %0d cycles, %0d per mille (lnk_out %0d)", n, merged, window, rate, out_last[n] - out_first[n]);
      if (rate < slowest) slowest = rate;
    end
    $display("FIGURE write_rate_permille %0d", slowest);
    drain(2500);
    audit();
  endtask

  // Hold queue full while the port's link is stalled
  task automatic hold_full_phase(int victim, int snooper);
    bit [45:0] line = knobs.random_line();
    snoop_rec claim;
    int keep_traffic = knobs.traffic_percent[victim];
    int keep_gap = knobs.snoop_gap_max[victim];
    knobs.traffic_percent[victim] = 0;
    knobs.snoop_gap_max[victim] = 0;
    knobs.cpl_delay_min[victim] = 4;
    knobs.cpl_delay_max[victim] = 12;
    knobs.host_delay_for_line[line].push_back(1100);
    knobs.snoop_requests[snooper].push_back(line);
    wait_fabric_snoop(line, snooper, claim);
    for (int i = 0; i < 24; i++) void'(push_write(victim, i % 2, line, cycle + 1 + i));
    wait_cycles(200);
    knobs.out_ready_percent[victim] = 0;
    for (int i = 0; i < 40; i++) void'(push_write(victim, 0, knobs.random_line(), cycle + 1));
    model.srsp_limit_cycles = 150;
    for (int i = 0; i < 4; i++) begin
      bit [45:0] other = knobs.random_line();
      knobs.host_delay_for_line[other].push_back(30);
      knobs.snoop_requests[victim].push_back(other);
      wait_cycles(60);
    end
    wait_cycles(300);
    model.srsp_limit_cycles = 0;
    knobs.out_ready_percent[victim] = 80;
    knobs.traffic_percent[victim] = keep_traffic;
    knobs.snoop_gap_max[victim] = keep_gap;
    knobs.cpl_delay_min[victim] = 8;
    knobs.cpl_delay_max[victim] = 60;
  endtask

  // A held completion waits only for the claim that its write met
  // The second snoop is sent at an offset from the host's answer to the first, so that over several rounds
  // its claim is written both before and after the held completion looks again.
  // A completion whose first look is answered after the first claim is freed may record the second claim
  // and then rightly wait for it too. The writer port therefore carries no other traffic, and an attempt
  // whose completion was taken on lnk_cpl less than 40 cycles before the host's answer proves nothing and
  // is reported as inconclusive.
  task automatic owner_slot_phase(int writer, int first, int second, int offset, output bit conclusive);
    bit [45:0] line = knobs.random_line();
    snoop_rec claim;
    snoop_rec later;
    write_rec w;
    cpl_rec completion;
    longint answer_ps;
    longint returned_ps;
    int lead_cycles = 40;
    int limit;
    int tag;
    int answer_cycle;
    conclusive = 0;

    // Writer idle, hold queue empty
    wait_port_idle(writer);
    limit = cycle + 1500;
    while (model.cpl_by_tag[writer].size() != 0 && cycle < limit) @(posedge core_clk);
    if (model.cpl_by_tag[writer].size() != 0) begin
      model.error(writer, now_ps(), $sformatf("%0d completions still open before the owner and slot phase", model.cpl_by_tag[writer].size()));
      conclusive = 1;
      return;
    end

    // First claim, the write that meets it, then the second claim
    knobs.host_delay_for_line[line].push_back(150);
    knobs.host_delay_for_line[line].push_back(500);
    knobs.snoop_requests[first].push_back(line);
    wait_fabric_snoop(line, first, claim);
    answer_cycle = cycle + 150;
    w = push_write(writer, 0, line, cycle + 1);
    tag = int'(header_tag(w.header));
    wait_cycles(answer_cycle + offset - cycle);
    knobs.snoop_requests[second].push_back(line);
    limit = cycle + 800;
    while (claim.host_ps < 0 && cycle < limit) @(posedge core_clk);
    answer_ps = claim.host_ps;
    conclusive = 1;
    if (answer_ps < 0) begin
      model.error(first, now_ps(), $sformatf("host answer to slot %0d on line %h not taken within 800 cycles", claim.slot, line));
      return;
    end

    // Completion taken early enough that its first look met the first claim. Taken on lnk_cpl alone is not
    // enough, because the link FIFO in front of the hold queue fills while the queue is full, so no other
    // completion of the writer may be open.
    if (model.cpl_by_tag[writer].exists(tag)) completion = model.cpl_by_tag[writer][tag];
    else if (w.out_ps >= 0) return;
    if (completion == null || !completion.accepted || completion.accept_ps + lead_cycles * model.core_period_ps > answer_ps
        || model.cpl_by_tag[writer].size() != 1) begin
      $display("NOTE port %0d tag %h: completion not alone or taken on lnk_cpl less than %0d cycles before the answer of port %0d slot %0d at %0d ps, attempt inconclusive",
               writer, tag, lead_cycles, first, claim.slot, answer_ps);
      wait_out(w, 250);
      conclusive = w.out_ps < 0;
      if (w.out_ps < 0) model.error(writer, now_ps(), $sformatf("write of tag %h to line %h did not leave on lnk_out", tag, line));
      return;
    end

    // Released within 150 cycles of the answer
    limit = cycle + 150;
    while (model.cpl_by_tag[writer].exists(tag) && cycle < limit) @(posedge core_clk);
    if (model.cpl_by_tag[writer].exists(tag)) begin
      model.error(writer, now_ps(), $sformatf("completion of tag %h still held 150 cycles after port %0d slot %0d was answered at %0d ps, while port %0d claims line %h",
                                              tag, first, claim.slot, answer_ps, second, line));
      return;
    end
    returned_ps = now_ps();

    // Order of the release and the second claim, for the log
    limit = cycle + 100;
    while (later == null && cycle < limit) begin
      @(posedge core_clk);
      if (model.snoops_by_line.exists(line)) begin
        snoop_rec on_line[$] = model.snoops_by_line[line];
        foreach (on_line[i]) begin
          if (on_line[i].port == second && on_line[i].fabric_ps >= 0) later = on_line[i];
        end
      end
    end
    $display("NOTE port %0d offset %0d: completion out %0d cycles after the first answer, second claim on the fabric %s",
             writer, offset, (returned_ps - answer_ps) / model.core_period_ps,
             later == null ? "not within 100 cycles" : $sformatf("%0d cycles after it", (later.fabric_ps - answer_ps) / model.core_period_ps));
  endtask

  task automatic owner_slot_rounds(int writer, int first, int second, int offset);
    bit conclusive = 0;
    for (int attempt = 0; attempt < 4 && !conclusive; attempt++) owner_slot_phase(writer, first, second, offset, conclusive);
    if (!conclusive) model.error(writer, now_ps(), $sformatf("owner and slot phase at offset %0d inconclusive in 4 attempts", offset));
  endtask

  function automatic snoop_rec snoop_on_line(bit [45:0] line, int n);
    snoop_rec found = null;
    if (model.snoops_by_line.exists(line)) begin
      foreach (model.snoops_by_line[line][i]) begin
        if (model.snoops_by_line[line][i].port == n) found = model.snoops_by_line[line][i];
      end
    end
    return found;
  endfunction

  // Snoop responses backed up behind a stalled lnk_srsp
  // Twelve responses are more than the link FIFO holds, so the last of them wait in their slots. Every
  // one must still reach the device, with its own id, once lnk_srsp_ready returns, and fab_srsp_ready
  // stays high throughout (checked every cycle).
  task automatic srsp_stall_phase(int n);
    bit [45:0] lines [12];
    snoop_rec stalled [12];
    int keep_gap = knobs.snoop_gap_max[n];
    int keep_ready = knobs.srsp_ready_percent[n];
    int limit;
    bit answered;
    bit delivered;
    knobs.snoop_gap_max[n] = 0;
    knobs.srsp_ready_percent[n] = 0;
    foreach (lines[i]) begin
      lines[i] = knobs.random_line();
      knobs.host_delay_for_line[lines[i]].push_back(20);
      knobs.snoop_requests[n].push_back(lines[i]);
    end

    // Host answers every snoop while the device holds lnk_srsp_ready low
    limit = cycle + 600;
    do begin
      @(posedge core_clk);
      answered = 1;
      foreach (lines[i]) begin
        stalled[i] = snoop_on_line(lines[i], n);
        if (stalled[i] == null || stalled[i].host_ps < 0) answered = 0;
      end
    end while (!answered && cycle < limit);
    if (!answered) model.error(n, now_ps(), "host answers to 12 snoops not all taken within 600 cycles while lnk_srsp was stalled");
    wait_cycles(40);

    // Link ready again
    knobs.srsp_ready_percent[n] = 100;
    limit = cycle + 200;
    do begin
      @(posedge core_clk);
      delivered = 1;
      foreach (stalled[i]) begin
        if (stalled[i] != null && stalled[i].device_ps < 0) delivered = 0;
      end
    end while (!delivered && cycle < limit);
    foreach (stalled[i]) begin
      if (stalled[i] != null && stalled[i].device_ps < 0) begin
        model.error(n, now_ps(), $sformatf("response to the snoop on line %h stayed in the port 200 cycles after lnk_srsp_ready returned", lines[i]));
      end
    end
    knobs.srsp_ready_percent[n] = keep_ready;
    knobs.snoop_gap_max[n] = keep_gap;
  endtask

  task automatic test_holds();
    fill_hot_lines(48, -1);
    for (int n = 0; n < PORTS; n++) begin
      knobs.traffic_percent[n] = 35;
      knobs.line_mode[n] = 1;
      knobs.skew_max[n] = 4;
      knobs.snoop_gap_min[n] = 30;
      knobs.snoop_gap_max[n] = 90;
      knobs.snoop_outstanding_max[n] = 4;
      knobs.host_delay_min[n] = 30;
      knobs.host_delay_max[n] = 300;
      knobs.cpl_delay_min[n] = 8;
      knobs.cpl_delay_max[n] = 60;
      knobs.fab_ready_percent[n] = 70;
      knobs.out_ready_percent[n] = 80;
    end
    model.unmarked_limit_cycles = 200;
    start();
    wait_cycles(1200);
    hold_full_phase(2, 5);
    srsp_stall_phase(2);

    // Writer ports quiet
    knobs.traffic_percent[0] = 0;
    knobs.snoop_gap_max[0] = 0;
    knobs.traffic_percent[4] = 0;
    knobs.snoop_gap_max[4] = 0;
    for (int round = 0; round < 5; round++) begin
      automatic int offset = 5 * round - 10;
      fork
        begin
          running++;
          owner_slot_rounds(0, 1, 3, offset);
          running--;
        end
        begin
          running++;
          owner_slot_rounds(4, 6, 7, offset + 2);
          running--;
        end
      join_none
      wait_running();
    end
    model.unmarked_limit_cycles = 0;
    drain(2500);
    audit();
  endtask

  // Plane skew of exactly MERGE_DEPTH with link stalls
  task automatic skew_groups(int n, int end_cycle);
    while (cycle < end_cycle) begin
      write_rec head;
      write_rec next;
      int count = $urandom_range(15, 1);
      int late = $urandom_range(1);
      head = model.new_write(n, knobs.random_line(), 8'($urandom));
      next = push_write(n, 1 - late, knobs.random_line(), cycle + 1);
      for (int i = 1; i < count; i++) void'(push_write(n, 1 - late, knobs.random_line(), cycle + 1));
      wait_accepted(next);
      enqueue(n, late, head, next.accept_cycle + MERGE_DEPTH);
      if ($urandom_range(1) == 0) void'(push_write(n, late, knobs.random_line(), cycle + 1));
      if ($urandom_range(3) == 0) wait_accepted(head);
    end
  endtask

  task automatic link_stalls(int n, int end_cycle);
    while (cycle < end_cycle) begin
      knobs.out_ready_percent[n] = 100;
      wait_cycles($urandom_range(300, 50));
      knobs.out_ready_percent[n] = 0;
      wait_cycles($urandom_range(200, 20));
    end
    knobs.out_ready_percent[n] = 100;
  endtask

  task automatic test_skew();
    for (int n = 0; n < PORTS; n++) begin
      knobs.cpl_delay_min[n] = 20;
      knobs.cpl_delay_max[n] = 100;
      knobs.fab_ready_percent[n] = 80;
    end
    model.expect_no_loss = 1;
    start();
    for (int n = 0; n < PORTS; n++) begin
      automatic int port = n;
      fork
        begin
          running++;
          skew_groups(port, cycle + 1800);
          running--;
        end
        begin
          running++;
          link_stalls(port, cycle + 1800);
          running--;
        end
      join_none
    end
    wait_running();
    drain(2500);
    audit();
    for (int n = 0; n < PORTS; n++) begin
      if (audit_counters[n][1] != 0 || audit_counters[n][2] != 0) model.error(n, now_ps(), $sformatf("lost %0d late %0d with skew at most MERGE_DEPTH", audit_counters[n][1], audit_counters[n][2]));
    end
  endtask

  // Plane skew beyond MERGE_DEPTH: losses and late arrivals
  int expected_lost [PORTS];
  int expected_late [PORTS];

  task automatic loss_patterns(int n);
    expected_lost[n] = 0;
    expected_late[n] = 0;
    repeat (30) begin
      int pattern = $urandom_range(5);
      int early = $urandom_range(1);
      write_rec x;
      write_rec heads[3];
      wait_port_idle(n);
      wait_cycles($urandom_range(12, 4));
      case (pattern)
        0, 1, 4: begin
          int delay = pattern == 0 ? MERGE_DEPTH : pattern == 1 ? MERGE_DEPTH + 1 : $urandom_range(30, 18);
          heads[0] = model.new_write(n, knobs.random_line(), 8'($urandom));
          x = push_write(n, early, knobs.random_line(), cycle + 1);
          wait_accepted(x);
          enqueue(n, 1 - early, heads[0], x.accept_cycle + delay);
          wait_accepted(heads[0]);
          if (heads[0].accept_cycle - x.accept_cycle > MERGE_DEPTH) begin
            expected_lost[n]++;
            expected_late[n]++;
          end
        end
        2, 3: begin
          int delay = pattern == 2 ? MERGE_DEPTH + 8 : 4;
          for (int i = 0; i < 3; i++) heads[i] = model.new_write(n, knobs.random_line(), 8'($urandom));
          x = push_write(n, early, knobs.random_line(), cycle + 1);
          wait_accepted(x);
          for (int i = 0; i < 3; i++) enqueue(n, 1 - early, heads[i], x.accept_cycle + delay + i);
          for (int i = 0; i < 3; i++) begin
            wait_accepted(heads[i]);
            if (heads[i].accept_cycle - x.accept_cycle > MERGE_DEPTH + i) begin
              expected_lost[n]++;
              expected_late[n]++;
            end
          end
        end
        default: begin
          port_model p = model.ports[n];
          plane_item item = new();
          if (p.out_next > 0) begin
            item.junk = 1;
            item.header = p.writes[p.out_next - 1].header;
            plane_queue[n][early].push_back(item);
          end
        end
      endcase
    end
    wait_port_idle(n);
  endtask

  task automatic test_loss();
    for (int n = 0; n < PORTS; n++) begin
      knobs.cpl_delay_min[n] = 20;
      knobs.cpl_delay_max[n] = 80;
    end
    start();
    for (int n = 0; n < PORTS; n++) begin
      automatic int port = n;
      fork
        begin
          running++;
          loss_patterns(port);
          running--;
        end
      join_none
    end
    wait_running();
    drain(2500);
    audit();
    for (int n = 0; n < PORTS; n++) begin
      if (audit_counters[n][1] != 32'(expected_lost[n])) model.error(n, now_ps(), $sformatf("lost reads %0d, expected %0d", audit_counters[n][1], expected_lost[n]));
      if (audit_counters[n][2] != 32'(expected_late[n])) model.error(n, now_ps(), $sformatf("late reads %0d, expected %0d", audit_counters[n][2], expected_late[n]));
    end
  endtask

  // Every port on one bank
  task automatic test_bank();
    int bank = $urandom_range(15);
    fill_hot_lines(32, bank);
    for (int n = 0; n < PORTS; n++) begin
      knobs.traffic_percent[n] = 100;
      knobs.line_mode[n] = 2;
      knobs.fixed_bank[n] = bank;
      knobs.skew_max[n] = 8;
      knobs.snoop_gap_min[n] = 100;
      knobs.snoop_gap_max[n] = 200;
      knobs.snoop_outstanding_max[n] = 4;
      knobs.host_delay_min[n] = 20;
      knobs.host_delay_max[n] = 100;
      knobs.cpl_delay_min[n] = 20;
      knobs.cpl_delay_max[n] = 200;
      knobs.fab_ready_percent[n] = 90;
      knobs.out_ready_percent[n] = 90;
    end
    model.check_fairness = 1;
    start();
    wait_cycles(1500);
    bank_sweep();
    drain(2500);
    audit();
  endtask

  // Every bank in turn under writes alone
  // All eight ports stream writes to one bank, which must then grant one request in every cycle, so the
  // eight ports together put out nearly 1000 writes per 1000 cycles.
  function automatic int writes_out();
    int total = 0;
    for (int n = 0; n < PORTS; n++) total += model.ports[n].out_count;
    return total;
  endfunction

  task automatic bank_sweep();
    int out_start;
    int cycle_start;
    int rate;
    int slowest = 1000;
    for (int n = 0; n < PORTS; n++) begin
      knobs.snoop_gap_max[n] = 0;
      knobs.out_ready_percent[n] = 100;
    end
    wait_cycles(300);
    for (int bank = 0; bank < 16; bank++) begin
      for (int n = 0; n < PORTS; n++) knobs.fixed_bank[n] = bank;
      wait_cycles(100);
      out_start = writes_out();
      cycle_start = cycle;
      wait_cycles(200);
      rate = (writes_out() - out_start) * 1000 / (cycle - cycle_start);
      if (rate < slowest) slowest = rate;
      if (rate < 980) model.error(-1, now_ps(), $sformatf("bank %0d served %0d writes per 1000 cycles with every port streaming to it", bank, rate));
    end
    $display("NOTE slowest bank under writes from every port: %0d per mille", slowest);
  endtask

  // Core reset in mid-traffic, with an access on every channel as it ends
  task automatic test_core_reset();
    fill_hot_lines(64, -1);
    for (int n = 0; n < PORTS; n++) random_knobs(n);
    start();
    wait_cycles(800);
    @(negedge core_clk);
    model.core_reset_assert(now_ps());
    clear_fabric_queues();
    core_rst_n = 0;
    repeat (6) @(negedge core_clk);
    for (int n = 0; n < PORTS; n++) begin
      bit [45:0] line = knobs.random_line();
      void'(push_write(n, 0, line, 0));
      void'(push_write(n, 1, line + 1, 0));
      knobs.snoop_requests[n].push_back(knobs.random_line());
    end
    begin
      host_item item = new();
      item.snoop = null;
      item.data = {8'hA5, 4'h3, 20'h0};
      item.due = 0;
      host_queue[3].push_back(item);
    end
    repeat (6) @(negedge core_clk);
    core_rst_n = 1;
    model.core_reset_release(now_ps());
    release_cycle = cycle;
    wait_cycles(800);
    drain(2500);
    audit();
    update_register_phase();
    drain(2500);
    audit();

    core_edge_phase();
  endtask

  // First request to a set after a core reset (model counterexample "update register after a core reset")
  // The claim of port 2 on line 0x00123 (bank 3, set 0x12) is the last update of bank 3 before the reset,
  // which falls in the cycle its snoop reaches the fabric, so no other request reaches the bank between
  // them. Port 5's write to the line is then the first request of bank 3 and must find the set cleared.
  task automatic update_register_phase();
    bit [45:0] line = 46'h00123;
    snoop_rec claim;
    write_rec w;
    knobs.host_delay_for_line[line].push_back(100000);
    knobs.snoop_requests[2].push_back(line);
    wait_fabric_snoop(line, 2, claim);
    if (claim == null) return;

    @(negedge core_clk);
    model.core_reset_assert(now_ps());
    clear_fabric_queues();
    core_rst_n = 0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1;
    model.core_reset_release(now_ps());
    release_cycle = cycle;
    wait_cycles(160);

    w = push_write(5, 0, line, cycle + 1);
    wait_out(w, 200);
    if (w.out_ps < 0) model.error(5, now_ps(), $sformatf("write to line %h after the core reset not on lnk_out within 200 cycles", line));
    else if (w.mark) model.error(5, now_ps(), $sformatf("write to line %h left marked after the core reset cleared the claim of port 2", line));
    else $display("NOTE port 5: first write to line %h after the core reset left unmarked", line);
  endtask

  // Reset edges between clock edges
  // A reset that falls between two clock edges must already hold the ready low at the next edge. The bench
  // raises its valids in the last half cycle before that edge and keeps them up through the reset, so any
  // transfer the design takes there is seen by the watch, and each item must be taken after the reset ends.
  function automatic bit near_edge(realtime at, realtime first_edge, real period);
    real phase;
    phase = at - first_edge;
    phase = phase - period * $floor(phase / period);
    return phase < 0.03 || phase > period - 0.03;
  endfunction

  // Some 0.4 ns after a rising edge of lnk_clk[n], at least 30 ps from every rising clock edge
  task automatic pick_reset_time(int n, output realtime at);
    realtime base;
    @(posedge lnk_clk[n]);
    base = $realtime + 4 * link_period[n];
    for (int step = 0; step < 30; step++) begin
      bit clear = 1;
      at = base + 0.4 + (step % 2 == 0 ? 0.01 : -0.01) * (step / 2 + step % 2);
      if (near_edge(at, core_period / 2.0, core_period)) clear = 0;
      for (int m = 0; m < PORTS; m++) begin
        if (near_edge(at, link_phase[m], link_period[m])) clear = 0;
      end
      if (clear) break;
    end
  endtask

  function automatic void arm_link_items(int n, realtime at);
    bit [15:0] tag = model.tag_next[n];
    model.tag_next[n]++;
    knobs.held_cpl[n] = model.new_completion(n, {1'b0, 11'($urandom), 4'($urandom), tag}, null);
    knobs.held_snoop_line[n] = unclaimed_line();
    knobs.held_taken_ps[n][0] = -1;
    knobs.held_taken_ps[n][1] = -1;
    knobs.held_at_ps[n] = longint'(at * 1000.0);
  endfunction

  function automatic void check_held(int n, string item, longint taken_ps, longint release_ps, string reset);
    if (taken_ps < 0) model.error(n, now_ps(), $sformatf("%s held across the falling %s was not taken after the reset", item, reset));
    else if (taken_ps < release_ps) model.error(n, now_ps(), $sformatf("%s held across the falling %s was taken at %0d ps, before the reset ended at %0d ps", item, reset, taken_ps, release_ps));
  endfunction

  // core_rst_n falls between edges of every clock, and every port holds a header on each plane, a snoop
  // response, a snoop and a completion across it
  task automatic core_edge_phase();
    realtime at;
    int first_cycle;
    longint release_ps;
    int limit;
    bit [45:0] line [PORTS];
    bit [7:0] attr [PORTS];
    plane_item held_header [PORTS][2];
    host_item held_response [PORTS];

    for (int n = 0; n < PORTS; n++) begin
      knobs.fab_ready_percent[n] = 100;
      knobs.out_ready_percent[n] = 100;
      knobs.srsp_ready_percent[n] = 100;
    end
    pick_reset_time(0, at);
    first_cycle = cycle + int'($floor((at - core_edge_time) / core_period)) + 1;

    for (int n = 0; n < PORTS; n++) begin
      arm_link_items(n, at);

      // Seq 0 and 1 of the epoch after the reset, built ahead of the model's records
      line[n] = knobs.random_line();
      attr[n] = 8'($urandom);
      for (int plane = 0; plane < 2; plane++) begin
        held_header[n][plane] = new();
        held_header[n][plane].header = {2'd0, 12'(plane), 16'(model.tag_next[n] + plane), attr[n], 12'h000, line[n] + 46'(plane)};
        held_header[n][plane].not_before = first_cycle;
        plane_queue[n][plane].push_back(held_header[n][plane]);
      end

      // A response that names no slot, which the port must drop and count once it is taken
      held_response[n] = new();
      held_response[n].snoop = null;
      held_response[n].data = {8'h00, 4'($urandom), 20'h0};
      held_response[n].due = first_cycle;
      held_response[n].taken_ps = -1;
      host_queue[n].push_back(held_response[n]);
    end
    fabric_hold = '1;

    #(at - $realtime);
    model.core_reset_assert(now_ps());
    core_rst_n = 0;
    link_edge_pending = '1;
    for (int n = 0; n < PORTS; n++) begin
      for (int plane = 0; plane < 2; plane++) begin
        write_rec w = model.new_write(n, line[n] + 46'(plane), attr[n]);
        if (w.header != held_header[n][plane].header) model.error(n, now_ps(), $sformatf("bench: held plane %0d header %h differs from the model's %h", plane, held_header[n][plane].header, w.header));
        held_header[n][plane].write = w;
      end
    end

    // The held items must stand at the first edge after the reset falls, or the phase tests nothing
    @(posedge core_clk);
    for (int n = 0; n < PORTS; n++) begin
      if (!(fab_pl0_valid[n] && fab_pl1_valid[n] && fab_srsp_valid[n])) model.error(n, now_ps(), "bench: held fabric items not valid at the first core_clk edge after core_rst_n fell");
    end
    repeat (8) @(negedge core_clk);
    for (int n = 0; n < PORTS; n++) begin
      if (!link_edge_valid[n]) model.error(n, now_ps(), "bench: held link items not valid at the first lnk_clk edge after core_rst_n fell");
    end
    core_rst_n = 1;
    model.core_reset_release(now_ps());
    release_cycle = cycle;
    release_ps = now_ps();

    limit = cycle + 400;
    while (cycle < limit) begin
      bit waiting_items = 0;
      for (int n = 0; n < PORTS; n++) begin
        if (knobs.held_taken_ps[n][0] < 0 || knobs.held_taken_ps[n][1] < 0) waiting_items = 1;
        if (held_header[n][0].taken_ps < 0 || held_header[n][1].taken_ps < 0 || held_response[n].taken_ps < 0) waiting_items = 1;
      end
      if (!waiting_items) break;
      @(posedge core_clk);
    end
    for (int n = 0; n < PORTS; n++) begin
      check_held(n, "lnk_cpl completion", knobs.held_taken_ps[n][0], release_ps, "core_rst_n");
      check_held(n, "lnk_snp snoop", knobs.held_taken_ps[n][1], release_ps, "core_rst_n");
      check_held(n, "fab_pl0 header", held_header[n][0].taken_ps, release_ps, "core_rst_n");
      check_held(n, "fab_pl1 header", held_header[n][1].taken_ps, release_ps, "core_rst_n");
      check_held(n, "fab_srsp response", held_response[n].taken_ps, release_ps, "core_rst_n");
    end
    fabric_hold = '0;
    drain(1500);
    audit();
  endtask

  // lnk_rst_n of port n falls alone between two link clock edges, with a snoop and a completion held across it
  task automatic link_edge_phase(int n);
    realtime at;
    longint release_ps;
    int limit;
    cpl_rec held;
    knobs.out_ready_percent[n] = 100;
    knobs.srsp_ready_percent[n] = 100;
    link_hold[n] = 1;
    pick_reset_time(n, at);
    arm_link_items(n, at);
    held = knobs.held_cpl[n];

    #(at - $realtime);
    model.link_reset_assert(n, now_ps());
    lnk_rst_n[n] = 0;
    link_edge_pending[n] = 1;
    // The model lets a restarted device forget its completions, but this one keeps it up
    model.cpl_by_tag[n][int'(held.data[15:0])] = held;
    repeat (12) @(negedge lnk_clk[n]);
    if (!link_edge_valid[n]) model.error(n, now_ps(), "bench: held link items not valid at the first lnk_clk edge after lnk_rst_n fell");
    lnk_rst_n[n] = 1;
    model.link_reset_release(n, now_ps());
    release_ps = now_ps();

    limit = cycle + 300;
    while ((knobs.held_taken_ps[n][0] < 0 || knobs.held_taken_ps[n][1] < 0) && cycle < limit) @(posedge core_clk);
    check_held(n, "lnk_cpl completion", knobs.held_taken_ps[n][0], release_ps, $sformatf("lnk_rst_n_%0d", n));
    check_held(n, "lnk_snp snoop", knobs.held_taken_ps[n][1], release_ps, $sformatf("lnk_rst_n_%0d", n));
    link_hold[n] = 0;
  endtask

  // Link reset of one port in mid-traffic, claims outstanding
  task automatic reset_one_link(int n);
    fork
      begin
        running++;
        link_reset(n, 15);
        running--;
      end
    join_none
    wait_cycles(4);
    knobs.snoop_requests[n].push_back(knobs.random_line());
    wait_running();
  endtask

  // Claims answered hit across a short link pulse
  // The claimer's claim holds a line's set, so the other ports' snoops on the line are answered hit and
  // sent again about every 16 cycles. In each round the other ports, one after the other, take one snoop
  // on the round's line and then have one link pulse, which the port's core side sees as two cycles of
  // link reset. The pulse comes a fixed number of cycles after the snoop is taken, one more for each port
  // and round in turn, so that the rounds step through more than two periods of the repeats and some
  // pulses fall inside a claim's flight. A claim in flight completes, here with hit, and is not sent
  // again: the stale snoop is dropped, as the snoops whose claims wait are. Once every claim in flight
  // has been answered, the host frees the holding claim, and no other port's snoop on the line may reach
  // the fabric (the model's check in fabric_snoop). Each port has one pulse per round, since a pulse also
  // ends the slots of its port's earlier snoops that wait to be sent again.
  task automatic stale_hit_port(int n, bit [45:0] line, int delay);
    snoop_rec taken;
    int known;
    int limit;
    // Set at each call: the simulator keeps a class handle local of a waiting task from one call to the next
    taken = null;
    known = model.snoops_by_line[line].size();
    limit = cycle + 200;
    knobs.snoop_requests[n].push_back(line);
    while (taken == null && cycle < limit) begin
      @(posedge core_clk);
      foreach (model.snoops_by_line[line][i]) begin
        if (i >= known && model.snoops_by_line[line][i].port == n) taken = model.snoops_by_line[line][i];
      end
    end
    if (taken == null) begin
      model.error(n, now_ps(), $sformatf("stale hit phase: snoop on line %h not taken on lnk_snp within 200 cycles", line));
      return;
    end
    wait_cycles(delay);
    link_pulse(n);
    taken.set_held_at_link_reset = 1;
  endtask

  task automatic stale_hit_phase(int claimer, int rounds);
    bit [45:0] line;
    snoop_rec claim;
    int limit;
    int step = 0;
    for (int round = 0; round < rounds; round++) begin
      line = unclaimed_line();
      knobs.host_delay_for_line[line].push_back(100000);
      knobs.snoop_requests[claimer].push_back(line);
      wait_fabric_snoop(line, claimer, claim);
      if (claim == null) return;
      for (int n = 0; n < PORTS; n++) begin
        if (n == claimer) continue;
        stale_hit_port(n, line, step);
        step++;
      end

      // Every claim in flight at a pulse has been answered long before the holding claim is freed
      wait_cycles(100);
      foreach (host_queue[claimer][i]) begin
        if (host_queue[claimer][i].snoop == claim) host_queue[claimer][i].due = cycle + 1;
      end
      limit = cycle + 400;
      while (claim.device_ps < 0 && cycle < limit) @(posedge core_clk);
      if (claim.device_ps < 0) model.error(claimer, now_ps(), $sformatf("holding claim on line %h not answered on lnk_srsp within 400 cycles of its release", line));
      wait_cycles(200);
    end
    $display("NOTE stale hit phase: %0d snoops on lines held by port %0d ended by link pulses 0 to %0d cycles after they were taken", step, claimer, step - 1);
  endtask

  task automatic test_link_reset();
    fill_hot_lines(64, -1);
    for (int n = 0; n < PORTS; n++) begin
      random_knobs(n);
      knobs.traffic_percent[n] = 60;
      knobs.snoop_gap_min[n] = 20;
      knobs.snoop_gap_max[n] = 60;
      knobs.host_delay_min[n] = 100;
      knobs.host_delay_max[n] = 300;
      knobs.cpl_delay_min[n] = 20;
      knobs.cpl_delay_max[n] = 120;
    end
    start();
    wait_cycles(800);
    reset_one_link(3);
    wait_cycles(500);
    knobs.out_ready_percent[6] = 0;
    wait_cycles(200);
    reset_one_link(6);
    knobs.out_ready_percent[6] = 100;
    wait_cycles(200);

    // Short pulses in mid-traffic
    for (int n = 1; n < PORTS; n += 3) begin
      link_pulse(n);
      wait_cycles(60);
    end
    wait_cycles(420);
    drain(2500);
    audit();

    // Link resets between two link clock edges
    link_edge_phase(0);
    link_edge_phase(5);
    drain(2500);
    audit();

    // Claims answered hit across a short link pulse
    stale_hit_phase(7, 8);
    drain(2500);
    audit();
  endtask

  // Configuration packets inside a two-plane stream
  // The fabric offers both planes in every cycle without skew, and only the top holds plane 0 back while
  // it hands the packets to the decoder. No head may then be declared lost, so every write of the streams
  // must leave in order and lost and late of every port must read the same before and after.
  bit [31:0] loss_counts [PORTS][2];
  write_rec stream_writes [PORTS][$];

  function automatic void push_stream(int n, int count, int not_before);
    for (int i = 0; i < count; i++) begin
      stream_writes[n].push_back(push_write(n, stream_writes[n].size() % 2, stream_line[n], not_before));
      stream_line[n]++;
    end
  endfunction

  task automatic read_loss_counts();
    cfg_rec reads [PORTS][2];
    for (int n = 0; n < PORTS; n++) begin
      reads[n][0] = push_cfg(n, 0, 8'(17 + 8 * n), 0, 0);
      reads[n][1] = push_cfg(n, 0, 8'(18 + 8 * n), 0, 0);
    end
    for (int n = 0; n < PORTS; n++) begin
      wait_cfg(reads[n][0]);
      wait_cfg(reads[n][1]);
      loss_counts[n][0] = reads[n][0].read_data;
      loss_counts[n][1] = reads[n][1].read_data;
    end
  endtask

  task automatic check_streams(string phase, bit [PORTS-1:0] ports);
    bit [31:0] earlier [PORTS][2];
    for (int n = 0; n < PORTS; n++) begin
      if (ports[n]) wait_port_idle(n);
    end
    model.expect_no_loss = 0;
    earlier = loss_counts;
    read_loss_counts();
    for (int n = 0; n < PORTS; n++) begin
      int missing = 0;
      if (!ports[n]) continue;
      foreach (stream_writes[n][i]) begin
        if (stream_writes[n][i].out_ps < 0) missing++;
      end
      if (missing != 0) model.error(n, now_ps(), $sformatf("%s: %0d of %0d writes never left on lnk_out", phase, missing, stream_writes[n].size()));
      if (loss_counts[n][0] != earlier[n][0] || loss_counts[n][1] != earlier[n][1]) begin
        model.error(n, now_ps(), $sformatf("%s: lost went from %0d to %0d and late from %0d to %0d", phase, earlier[n][0], loss_counts[n][0], earlier[n][1], loss_counts[n][1]));
      end
    end
    foreach (stream_writes[port]) stream_writes[port].delete();
  endtask

  // Two counter reads back to back on plane 0, 22 writes into the stream
  task automatic packet_pair_phase(int n);
    cfg_rec first;
    cfg_rec second;
    int start_cycle;
    read_loss_counts();
    model.expect_no_loss = 1;
    stream_line[n] = knobs.random_line();
    start_cycle = cycle + 2;
    push_stream(n, 22, start_cycle);
    first = push_cfg(n, 0, 8'(16 + 8 * n), 0, 0);
    second = push_cfg(n, 0, 8'(17 + 8 * n), 0, 0);
    push_stream(n, 42, start_cycle);
    wait_cfg(first);
    wait_cfg(second);
    check_streams("two reads in the stream", 8'(1) << n);
  endtask

  // A read and a port_enable write on plane 0, with fab_rsp_ready low until 25 cycles after the read is taken
  task automatic response_stall_phase(int n);
    cfg_rec first;
    cfg_rec second;
    int start_cycle;
    int limit;
    read_loss_counts();
    model.expect_no_loss = 1;
    knobs.fab_ready_percent[n] = 0;
    stream_line[n] = knobs.random_line();
    start_cycle = cycle + 2;
    push_stream(n, 22, start_cycle);
    first = push_cfg(n, 0, 8'(16 + 8 * n), 0, 0);
    second = push_cfg(n, 1, 8'h00, 32'hff, 0);
    push_stream(n, 42, start_cycle);
    limit = cycle + 200;
    while (first.accept_ps < 0 && cycle < limit) @(posedge core_clk);
    wait_cycles(25);
    knobs.fab_ready_percent[n] = 100;
    wait_cfg(first);
    wait_cfg(second);
    check_streams("read and write behind a stalled fab_rsp", 8'(1) << n);
  endtask

  // One counter read on every port in the same cycle, each 22 writes into its own stream
  task automatic every_port_packet_phase();
    cfg_rec reads [PORTS];
    int start_cycle;
    read_loss_counts();
    model.expect_no_loss = 1;
    start_cycle = cycle + 2;
    for (int n = 0; n < PORTS; n++) begin
      stream_line[n] = knobs.random_line();
      push_stream(n, 22, start_cycle);
      reads[n] = push_cfg(n, 0, 8'(16 + 8 * n), 0, 0);
      push_stream(n, 42, start_cycle);
    end
    for (int n = 0; n < PORTS; n++) wait_cfg(reads[n]);
    check_streams("a read on every port", '1);
  endtask

  // A lost head with a counter read behind one to four writes on plane 0
  // The fabric never sends the port's head h until the end. Plane 1 offers h+1 to h+7 and plane 0 offers
  // `ahead` writes from h+8 on, a read of merged and 16 more writes, all from the same cycle. The head must be
  // declared lost, every other write must leave on lnk_out and the read must be answered within 400 cycles.
  // The fabric then sends h, which arrives late, so lost and late of the port must each rise by one.
  task automatic lost_head_packet_phase(int n, int ahead);
    write_rec head;
    cfg_rec read;
    bit [31:0] earlier [PORTS][2];
    string phase;
    int start_cycle;
    int limit;
    int missing;
    phase = $sformatf("lost head, read behind %0d writes on plane 0", ahead);
    read_loss_counts();
    earlier = loss_counts;
    model.expect_no_loss = 0;
    stream_line[n] = knobs.random_line();
    start_cycle = cycle + 2;
    head = model.new_write(n, stream_line[n], 8'($urandom));
    stream_line[n]++;
    for (int i = 0; i < 7; i++) begin
      stream_writes[n].push_back(push_write(n, 1, stream_line[n], start_cycle));
      stream_line[n]++;
    end
    for (int i = 0; i < ahead; i++) begin
      stream_writes[n].push_back(push_write(n, 0, stream_line[n], start_cycle));
      stream_line[n]++;
    end
    read = push_cfg(n, 0, 8'(16 + 8 * n), 0, 0);
    for (int i = 0; i < 16; i++) begin
      stream_writes[n].push_back(push_write(n, 0, stream_line[n], start_cycle));
      stream_line[n]++;
    end
    limit = cycle + 400;
    do begin
      @(posedge core_clk);
      missing = 0;
      foreach (stream_writes[n][i]) begin
        if (stream_writes[n][i].out_ps < 0) missing++;
      end
    end while ((missing != 0 || !read.done) && cycle < limit);
    if (!read.done) model.error(n, now_ps(), $sformatf("%s: the read was not answered within 400 cycles", phase));
    if (missing != 0) model.error(n, now_ps(), $sformatf("%s: %0d of %0d writes did not leave on lnk_out within 400 cycles", phase, missing, stream_writes[n].size()));
    if (head.state != 2 || head.accept_cycle >= 0) model.error(n, now_ps(), $sformatf("%s: the head was not declared lost", phase));
    enqueue(n, 1, head, cycle + 1);
    wait_port_idle(n);
    wait_cfg(read);
    read_loss_counts();
    if (loss_counts[n][0] != earlier[n][0] + 1 || loss_counts[n][1] != earlier[n][1] + 1) begin
      model.error(n, now_ps(), $sformatf("%s: lost went from %0d to %0d and late from %0d to %0d, expected one more of each", phase, earlier[n][0], loss_counts[n][0], earlier[n][1], loss_counts[n][1]));
    end
    stream_writes[n].delete();
  endtask

  // Configuration: hash key, port enable, read-back
  task automatic test_config();
    bit refused;
    bit [31:0] data;
    bit [45:0] line;
    snoop_rec claim;
    cfg_rec c;
    fill_hot_lines(64, -1);
    for (int n = 0; n < PORTS; n++) begin
      knobs.traffic_percent[n] = 60;
      knobs.skew_max[n] = 6;
      knobs.snoop_gap_min[n] = 60;
      knobs.snoop_gap_max[n] = 200;
      knobs.host_delay_min[n] = 100;
      knobs.host_delay_max[n] = 300;
      knobs.cpl_delay_min[n] = 20;
      knobs.cpl_delay_max[n] = 80;
      knobs.fab_ready_percent[n] = 90;
    end
    start();
    wait_cycles(400);

    // Key write in mid-traffic is refused
    cfg_write(0, 8'h01, 32'h2a5, 1, refused);
    cfg_read(0, 8'h01, 1, 32'h0, 0, data);
    cfg_read(1, 8'h03, 1, 32'h1, 0, data);

    // Every port reads a counter in the same cycle, with writes on both planes
    for (int n = 0; n < PORTS; n++) knobs.skew_max[n] = 12;
    wait_cycles(100);
    begin
      cfg_rec together [PORTS];
      for (int n = 0; n < PORTS; n++) together[n] = push_cfg(n, 0, 8'(16 + 8 * n), 0, 0);
      for (int n = 0; n < PORTS; n++) wait_cfg(together[n]);
    end
    for (int n = 0; n < PORTS; n++) knobs.skew_max[n] = 6;

    // Port disable in mid-traffic
    cfg_write(0, 8'h00, 32'hf7, 0, refused);
    wait_cycles(300);
    cfg_write(5, 8'h00, 32'hff, 0, refused);
    cfg_read(3, 8'h00, 1, 32'hff, 0, data);

    // Read-only and unused addresses
    cfg_write(2, 8'h02, 32'h1234, 1, refused);
    cfg_write(2, 8'h13, 32'h1, 1, refused);
    cfg_write(2, 8'h9c, 32'h55, 1, refused);
    cfg_read(4, 8'h07, 1, 32'h0, 1, data);
    cfg_read(4, 8'hf0, 1, 32'h0, 1, data);

    // Headers and responses the ports drop
    for (int n = 0; n < PORTS; n++) push_junk(n);
    begin
      host_item item = new();
      item.snoop = null;
      item.data = {8'h10, 4'h2, 20'h0};
      item.due = cycle + 1;
      host_queue[1].push_back(item);
    end
    wait_cycles(200);

    // Key write when drained is taken
    drain(2500);
    cfg_write(0, 8'h00, 32'h00, 0, refused);
    cfg_read(0, 8'h02, 1, 32'h0, 0, data);
    cfg_write(0, 8'h01, 32'h5c3, 0, refused);
    cfg_read(6, 8'h01, 1, 32'h5c3, 0, data);

    // A snoop response naming a slot that holds no snoop
    begin
      host_item item = new();
      item.snoop = null;
      item.data = {8'h00, 4'($urandom), 20'h0};
      item.due = cycle + 1;
      host_queue[6].push_back(item);
      wait_cycles(40);
    end

    // Key write racing a snoop that is just entering
    for (int round = 0; round < 2; round++) begin
      line = knobs.random_line();
      knobs.host_delay_for_line[line].push_back(500);
      knobs.snoop_requests[4].push_back(line);
      if (round == 0) begin
        int limit = cycle + 500;
        while (!model.snoops_by_line.exists(line) && cycle < limit) @(posedge core_clk);
      end
      c = push_cfg(0, 1, 8'h01, round == 0 ? 32'h13a : 32'h6d1, 2);
      wait_cfg(c);
      wait_fabric_snoop(line, 4, claim);
      cfg_read(5, 8'h02, 1, 32'h1, 0, data);
      cfg_write(0, 8'h01, 32'h7ff, 1, refused);
      cfg_write(0, 8'h00, 32'hff, 0, refused);
      for (int i = 0; i < 12; i++) begin
        void'(push_write(1 + i % 3, 0, line, cycle + 1));
        wait_cycles(15);
      end
      drain(2500);
      cfg_write(0, 8'h00, 32'h00, 0, refused);
    end

    // Writes queued behind a disable, with the enable packet behind them
    for (int i = 0; i < 20; i++) void'(push_write(2, 0, knobs.random_line(), 0));
    c = push_cfg(2, 1, 8'h00, 32'hff, 0);
    for (int i = 0; i < 20; i++) void'(push_write(2, 0, knobs.random_line(), 0));
    wait_cfg(c);
    for (int n = 0; n < PORTS; n++) knobs.traffic_percent[n] = 40;
    wait_cycles(400);
    drain(2500);

    // Plane 0 held behind packets, every port enabled and hash key 0
    cfg_write(0, 8'h00, 32'h00, 0, refused);
    cfg_write(0, 8'h01, 32'h000, 0, refused);
    cfg_write(0, 8'h00, 32'hff, 0, refused);
    for (int n = 0; n < PORTS; n++) begin
      knobs.fab_ready_percent[n] = 100;
      knobs.out_ready_percent[n] = 100;
    end
    packet_pair_phase(0);
    response_stall_phase(3);
    every_port_packet_phase();
    for (int ahead = 1; ahead <= 4; ahead++) lost_head_packet_phase(0, ahead);
    drain(2500);
    audit();
  endtask

  // Bank 5 busy with writes from every port
  // The arbiter grants every port within eight cycles, so only the port's own requests to the bank ahead
  // of it keep a request of port 1 in its spine buffer for long. Port 1 therefore streams to bank 5 too.
  task automatic bank_traffic(int bank, int first_port, bit on);
    for (int n = first_port; n < PORTS; n++) begin
      knobs.traffic_percent[n] = on ? 100 : 0;
      knobs.line_mode[n] = 2;
      knobs.fixed_bank[n] = bank;
      knobs.skew_min[n] = 0;
      knobs.skew_max[n] = 0;
    end
  endtask

  // Link reset with lookups in flight (model counterexample "link reset with a request in flight")
  // Port 1 streams writes to line 0x00005, which port 0 claims, so that its answer queue fills with
  // lookups that wait in its spine buffer for bank 5 and will be answered hit. The device holds their
  // completions, so that no held completion sends looks ahead of the lookups. At the reset every entry is
  // dropped with its lookup in flight. The writes after the reset take entries whose old answers may still
  // be on their way, so each write to a free line must leave unmarked and the write W2 to the line of
  // port 1's own new claim marked.
  task automatic lookup_in_flight_phase();
    bit [45:0] claimed_line = 46'h00005;
    bit [45:0] line = 46'h00009;
    bit [45:0] free_line;
    snoop_rec held;
    snoop_rec claim;
    write_rec second;
    write_rec after [$];
    int marked = 0;

    // S1 held on bank 5, every port streaming to the bank, port 1 to the claimed line
    knobs.snoop_id_for_line[claimed_line] = 12'h001;
    knobs.host_delay_for_line[claimed_line].push_back(100000);
    knobs.snoop_requests[0].push_back(claimed_line);
    wait_fabric_snoop(claimed_line, 0, held);
    if (held == null) return;
    knobs.cpl_delay_min[1] = 5000;
    knobs.cpl_delay_max[1] = 5000;
    knobs.hot_lines.delete();
    knobs.hot_lines.push_back(claimed_line);
    bank_traffic(5, 0, 1);
    knobs.line_mode[1] = 1;
    wait_cycles(300);

    // Reset, and the snoop offered from the first link cycle after it
    knobs.traffic_percent[1] = 0;
    fork
      link_reset(1, 4);
      begin
        @(negedge lnk_clk[1]);
        knobs.snoop_id_for_line[line] = 12'h001;
        knobs.host_delay_for_line[line].push_back(400);
        knobs.snoop_requests[1].push_back(line);
      end
    join

    // W2 once the claim is on the fabric, and sixteen writes to free lines of bank 9 with it
    knobs.cpl_delay_min[1] = 20;
    knobs.cpl_delay_max[1] = 40;
    wait_fabric_snoop(line, 1, claim);
    if (claim == null) return;
    second = push_write(1, 0, line, cycle + 1);
    for (int i = 0; i < 16; i++) begin
      do begin
        free_line = knobs.random_line();
        free_line[3:0] = 4'h9;
      end while (set_in_use(free_line));
      chosen_lines.push_back(free_line);
      after.push_back(push_write(1, i % 2, free_line, cycle + 1));
    end
    wait_out(second, 600);
    foreach (after[i]) wait_out(after[i], 200);
    bank_traffic(5, 0, 0);
    release_host_line(0, claimed_line);
    if (second.out_ps < 0) model.error(1, now_ps(), $sformatf("write to line %h after the link reset not on lnk_out within 600 cycles", line));
    else if (!second.mark) model.error(1, now_ps(), $sformatf("write to line %h left unmarked while port 1's own claim on it was held", line));
    foreach (after[i]) begin
      if (after[i].out_ps < 0) model.error(1, now_ps(), $sformatf("write to free line %h after the link reset not on lnk_out", header_line(after[i].header)));
      else if (after[i].mark) marked++;
    end
    if (marked != 0) model.error(1, now_ps(), $sformatf("%0d of 16 writes to free lines after the link reset left marked", marked));
    $display("NOTE port 1: after the link reset the write on its own claim left %s and %0d of 16 writes to free lines marked", second.mark ? "marked" : "unmarked", marked);
  endtask

  // Link reset with a look in flight (model counterexample "link reset with a request in flight")
  // The look of W1's held completion waits in port 1's spine buffer behind the port's own writes to bank 5,
  // where every port streams, while the link resets. W2 follows as early as the link allows, and its
  // completion must wait for the claim that W2 met, whatever answer the dropped look gets.
  task automatic look_in_flight_phase();
    bit [45:0] first_line = 46'h00015;
    bit [45:0] second_line = 46'h00019;
    snoop_rec first_claim;
    snoop_rec second_claim;
    write_rec first;
    write_rec second;
    cpl_rec first_completion;
    cpl_rec second_completion;
    int tag;
    int limit;
    int reset_end;

    // S1 of port 0 held, W1 of port 1 marked
    knobs.snoop_id_for_line[first_line] = 12'h002;
    knobs.host_delay_for_line[first_line].push_back(100000);
    knobs.snoop_requests[0].push_back(first_line);
    wait_fabric_snoop(first_line, 0, first_claim);
    if (first_claim == null) return;
    knobs.cpl_delay_min[1] = 150;
    knobs.cpl_delay_max[1] = 150;
    first = push_write(1, 0, first_line, cycle + 1);
    wait_out(first, 200);
    if (first.out_ps < 0 || !first.mark) begin
      model.error(1, now_ps(), $sformatf("write to line %h not on lnk_out with its mark within 200 cycles", first_line));
      return;
    end
    tag = int'(header_tag(first.header));
    if (model.cpl_by_tag[1].exists(tag)) first_completion = model.cpl_by_tag[1][tag];
    if (first_completion == null) return;

    // S2 of port 0 held, bank 5 busy, then the completion of W1 and its look
    knobs.snoop_id_for_line[second_line] = 12'h003;
    knobs.host_delay_for_line[second_line].push_back(100000);
    knobs.snoop_requests[0].push_back(second_line);
    wait_fabric_snoop(second_line, 0, second_claim);
    if (second_claim == null) return;
    bank_traffic(5, 1, 1);
    limit = cycle + 400;
    while (!first_completion.accepted && cycle < limit) @(posedge core_clk);
    if (!first_completion.accepted) begin
      model.error(1, now_ps(), $sformatf("completion %h not taken on lnk_cpl within 400 cycles", first_completion.data));
      return;
    end
    knobs.traffic_percent[1] = 0;
    wait_cycles(14);

    // S1 answered and the link reset while the look waits
    release_host_line(0, first_line);
    link_reset(1, 4);
    reset_end = cycle;

    // W2 marked as soon as the link is out of reset, and completed at once
    knobs.cpl_delay_min[1] = 1;
    knobs.cpl_delay_max[1] = 2;
    second = push_write(1, 0, second_line, reset_end + 4);
    wait_out(second, 400);
    if (second.out_ps < 0 || !second.mark) begin
      model.error(1, now_ps(), $sformatf("write to line %h not on lnk_out with its mark within 400 cycles", second_line));
      return;
    end
    tag = int'(header_tag(second.header));
    if (model.cpl_by_tag[1].exists(tag)) second_completion = model.cpl_by_tag[1][tag];
    if (second_completion == null) return;

    // Traffic off, S2 answered after 200 cycles
    bank_traffic(5, 1, 0);
    wait_cycles(200);
    if (second_completion.fabric_ps >= 0) begin
      model.error(1, now_ps(), $sformatf("completion %h left while the claim of port 0 on line %h was held", second_completion.data, second_line));
    end
    release_host_line(0, second_line);
    limit = cycle + 300;
    while (second_completion.fabric_ps < 0 && cycle < limit) @(posedge core_clk);
    if (second_completion.fabric_ps < 0) begin
      model.error(1, now_ps(), $sformatf("completion %h not on the fabric 300 cycles after the answer to the claim on line %h", second_completion.data, second_line));
    end
    if (first_completion.fabric_ps >= 0) model.error(1, now_ps(), $sformatf("completion %h, held at the link reset, reached the fabric", first_completion.data));
    $display("NOTE port 1: completion after the link reset left %0d cycles after its claim was answered", (second_completion.fabric_ps - second_claim.host_ps) / model.core_period_ps);
  endtask

  // Lookup and output latency in an idle tracker
  task automatic latency_writes(int n);
    repeat (24) begin
      write_rec w;
      bit [45:0] line = knobs.random_line();
      line[3:0] = 4'(n + 8 * $urandom_range(1)) ^ model.key_now[3:0];
      wait_port_idle(n);
      wait_cycles($urandom_range(20, 4));
      w = push_write(n, $urandom_range(1), line, cycle + 1);
      wait_out(w, 200);
    end
  endtask

  task automatic test_latency();
    for (int n = 0; n < PORTS; n++) begin
      knobs.cpl_delay_min[n] = 20;
      knobs.cpl_delay_max[n] = 40;
    end
    start();

    // Model counterexamples, which need the link clocks at the core clock's rate
    lookup_in_flight_phase();
    look_in_flight_phase();
    drain(2500);
    for (int n = 0; n < PORTS; n++) begin
      knobs.cpl_delay_min[n] = 20;
      knobs.cpl_delay_max[n] = 40;
      knobs.out_ready_percent[n] = 100;
      knobs.fab_ready_percent[n] = 100;
      knobs.srsp_ready_percent[n] = 100;
    end
    model.latency_limit_cycles = 20;
    for (int n = 0; n < PORTS; n++) begin
      automatic int port = n;
      fork
        begin
          running++;
          latency_writes(port);
          running--;
        end
      join_none
    end
    wait_running();
    $display("NOTE slowest write from the west edge to lnk_out: %0d ps", model.latency_worst_ps);
    model.latency_limit_cycles = 0;

    // Snoop slots in turn, once the writes are done
    slot_order(0);
    drain(2500);
    audit();
  endtask

  // Mixed random traffic
  task automatic test_random();
    bit [31:0] data;
    fill_hot_lines(64, -1);
    for (int n = 0; n < PORTS; n++) random_knobs(n);
    start();
    for (int step = 0; step < 8; step++) begin
      int n = $urandom_range(PORTS - 1);
      wait_cycles(250);
      if (step % 3 == 0) cfg_read(n, 8'h00, 1, 32'hff, 0, data);
      else cfg_read(n, 8'(16 + $urandom_range(63)), 0, 0, 0, data);
    end
    drain(2500);
    audit();
  endtask

  // Lines for snoops whose claims must find their set free
  // A set holds one claim, so a snoop on another line of a claimed set is answered hit and waits. Lines are
  // drawn until their set differs from that of every line snooped or chosen so far in the run.
  bit [45:0] chosen_lines [$];

  function automatic bit set_in_use(bit [45:0] line);
    bit [3:0] bank = line_bank(line, model.key_now);
    bit [6:0] index = line_index(line, model.key_now);
    foreach (model.snoops_by_line[other]) begin
      if (line_bank(other, model.key_now) == bank && line_index(other, model.key_now) == index) return 1;
    end
    foreach (chosen_lines[i]) begin
      if (line_bank(chosen_lines[i], model.key_now) == bank && line_index(chosen_lines[i], model.key_now) == index) return 1;
    end
    return 0;
  endfunction

  function automatic bit [45:0] unclaimed_line();
    bit [45:0] line;
    do line = knobs.random_line(); while (set_in_use(line));
    chosen_lines.push_back(line);
    return line;
  endfunction

  // Claims held by a slow host: hold queue room, the repeat cap and the releases
  // Twelve held completions leave four of the 16 entries free, so unmarked completions must still pass.
  // With all 16 entries looking again, the port's own write stream must keep three request slots in four.
  bit repeat_window_done;

  task automatic held_completions_phase(int victim, int claimer);
    bit [45:0] line = unclaimed_line();
    bit [45:0] other = unclaimed_line();
    snoop_rec claim;
    write_rec plain [6];
    write_rec held [$];
    int limit;
    int out_start;
    int cycle_start;
    int rate;
    bit [15:0] tag;
    knobs.cpl_delay_min[victim] = 4;
    knobs.cpl_delay_max[victim] = 12;
    knobs.host_delay_for_line[line].push_back(2200);
    knobs.host_delay_for_line[other].push_back(1600);
    knobs.snoop_requests[claimer].push_back(line);
    knobs.snoop_requests[claimer].push_back(other);
    wait_fabric_snoop(line, claimer, claim);
    if (claim == null) return;

    // Twelve held
    for (int i = 0; i < 12; i++) held.push_back(push_write(victim, i % 2, line, cycle + 1));
    limit = cycle + 400;
    while (model.marked_in_flight(victim) < 12 && cycle < limit) @(posedge core_clk);
    if (model.marked_in_flight(victim) < 12) begin
      model.error(victim, now_ps(), $sformatf("%0d of 12 marked completions taken on lnk_cpl within 400 cycles", model.marked_in_flight(victim)));
    end
    wait_cycles(20);
    foreach (plain[i]) plain[i] = push_write(victim, 0, knobs.random_line(), cycle + 1);
    wait_cycles(250);
    foreach (plain[i]) begin
      tag = header_tag(plain[i].header);
      if (plain[i].out_ps < 0) begin
        model.error(victim, now_ps(), $sformatf("unmarked write of tag %h not on lnk_out 250 cycles after it was sent", tag));
      end else if (model.cpl_by_tag[victim].exists(int'(tag))) begin
        model.error(victim, now_ps(), $sformatf("completion of unmarked write %h still in the port with %0d marked completions held of 16 entries",
                                                tag, model.marked_in_flight(victim)));
      end
    end

    // Sixteen held, four more waiting, and one claim of the port's own sent again
    for (int i = 0; i < 8; i++) held.push_back(push_write(victim, i % 2, line, cycle + 1));
    knobs.snoop_requests[victim].push_back(other);
    wait_cycles(150);

    // Write stream against the repeat cap
    knobs.traffic_percent[victim] = 100;
    knobs.line_mode[victim] = 0;
    knobs.skew_min[victim] = 0;
    knobs.skew_max[victim] = 0;
    wait_cycles(200);
    out_start = model.ports[victim].out_count;
    cycle_start = cycle;
    wait_cycles(1000);
    rate = (model.ports[victim].out_count - out_start) * 1000 / (cycle - cycle_start);
    knobs.traffic_percent[victim] = 0;
    repeat_window_done = 1;
    $display("NOTE port %0d wrote %0d per mille with %0d marked completions held and one claim sent again", victim, rate, model.marked_in_flight(victim));
    if (rate < 740) model.error(victim, now_ps(), $sformatf("write rate %0d per mille while held completions look again, below the 750 that the repeat cap leaves", rate));
    if (model.marked_in_flight(victim) < 20) model.error(victim, now_ps(), $sformatf("only %0d marked completions held during the write stream", model.marked_in_flight(victim)));

    // Every held completion leaves within 300 cycles of the host's answer, while the unmarked backlog flows
    limit = cycle + 1500;
    while (claim.host_ps < 0 && cycle < limit) @(posedge core_clk);
    if (claim.host_ps < 0) begin
      model.error(claimer, now_ps(), $sformatf("host answer to the claim on line %h not taken", line));
      return;
    end
    limit = cycle + 300;
    while (cycle < limit) begin
      bit still_held = 0;
      foreach (held[i]) begin
        if (model.cpl_by_tag[victim].exists(int'(header_tag(held[i].header)))) still_held = 1;
      end
      if (!still_held) break;
      @(posedge core_clk);
    end
    foreach (held[i]) begin
      tag = header_tag(held[i].header);
      if (model.cpl_by_tag[victim].exists(int'(tag))) model.error(victim, now_ps(), $sformatf("held completion of tag %h still in the port 300 cycles after its claim was answered", tag));
    end
  endtask

  function automatic bit all_on_fabric(bit [45:0] lines [$], int n);
    snoop_rec found;
    foreach (lines[i]) begin
      found = snoop_on_line(lines[i], n);
      if (found == null || found.fabric_ps < 0) return 0;
    end
    return 1;
  endfunction

  // Snoops streamed into full slots
  // The device offers a snoop in every cycle while all 16 slots wait for the host, so the snoop FIFO is full
  // at every pointer value in turn. Each snoop must reach the fabric exactly once.
  task automatic snoop_flood_phase(int n, int count, int host_delay);
    bit [45:0] line;
    snoop_rec found;
    bit [45:0] lines [$];
    int limit;
    for (int i = 0; i < count; i++) begin
      line = unclaimed_line();
      lines.push_back(line);
      knobs.host_delay_for_line[line].push_back(host_delay);
      knobs.snoop_requests[n].push_back(line);
    end
    limit = cycle + 40 * count + host_delay * 4;
    while (!all_on_fabric(lines, n) && cycle < limit) @(posedge core_clk);
    foreach (lines[i]) begin
      found = snoop_on_line(lines[i], n);
      if (found == null || found.fabric_ps < 0) model.error(n, now_ps(), $sformatf("snoop on line %h did not reach the fabric", lines[i]));
    end
  endtask

  // Stale slots taken again at once
  // Sixteen snoops reach the fabric and the link is reset while the host still holds them. New snoops then
  // wait for slots, and each stale slot is taken again as soon as its claim is freed. The new snoops are
  // not stale, so their responses must reach the device.
  task automatic stale_slot_phase(int n);
    bit [45:0] line;
    snoop_rec found;
    bit [45:0] old_lines [$];
    for (int i = 0; i < 16; i++) begin
      line = unclaimed_line();
      old_lines.push_back(line);
      knobs.host_delay_for_line[line].push_back(300 + 8 * i);
      knobs.snoop_requests[n].push_back(line);
    end
    foreach (old_lines[i]) wait_fabric_snoop(old_lines[i], n, found);
    link_reset(n, 12);
    for (int i = 0; i < 24; i++) knobs.snoop_requests[n].push_back(unclaimed_line());
  endtask

  // First look of a completion whose claim is already gone, while ten of the port's own claims are sent again
  // The repeats fill the cap, and a first look is not a repeat, so the completion must still leave at once.
  task automatic first_look_phase(int n, int claimer);
    bit [45:0] busy [10];
    bit [45:0] line = unclaimed_line();
    snoop_rec claim;
    snoop_rec found;
    write_rec w;
    cpl_rec completion;
    int tag;
    int limit;
    foreach (busy[i]) begin
      busy[i] = unclaimed_line();
      knobs.host_delay_for_line[busy[i]].push_back(900);
      knobs.snoop_requests[claimer].push_back(busy[i]);
    end
    foreach (busy[i]) wait_fabric_snoop(busy[i], claimer, found);
    foreach (busy[i]) knobs.snoop_requests[n].push_back(busy[i]);
    wait_cycles(80);

    knobs.cpl_delay_min[n] = 200;
    knobs.cpl_delay_max[n] = 220;
    knobs.host_delay_for_line[line].push_back(60);
    knobs.snoop_requests[claimer].push_back(line);
    wait_fabric_snoop(line, claimer, claim);
    if (claim == null) return;
    w = push_write(n, 0, line, cycle + 1);
    tag = int'(header_tag(w.header));
    limit = cycle + 500;
    while (completion == null && cycle < limit) begin
      @(posedge core_clk);
      if (model.cpl_by_tag[n].exists(tag)) begin
        if (model.cpl_by_tag[n][tag].accepted) completion = model.cpl_by_tag[n][tag];
      end
    end
    if (completion == null) begin
      model.error(n, now_ps(), $sformatf("completion of tag %h not taken on lnk_cpl within 500 cycles", tag));
      return;
    end
    if (!completion.data[31]) model.error(n, now_ps(), $sformatf("write of tag %h to a claimed line left unmarked", tag));
    if (claim.host_ps < 0 || claim.host_ps > completion.accept_ps) model.error(n, now_ps(), "claim not answered before the completion was taken");
    limit = cycle + 150;
    while (model.cpl_by_tag[n].exists(tag) && cycle < limit) @(posedge core_clk);
    if (model.cpl_by_tag[n].exists(tag)) begin
      model.error(n, now_ps(), $sformatf("completion of tag %h, whose claim was already answered, held 150 cycles while the port's claims were sent again", tag));
    end
  endtask

  // Sixteen first looks at once
  // Sixteen writes of the port meet claims of another port in sixteen banks, the host answers the claims,
  // and the marked completions then arrive nearly back to back on sets that are free. Every look is a first
  // look, so none is held to the repeat share of one request slot in four, and the completions must leave
  // about as fast as they arrived. Looks held to that share would span at least 60 cycles against about 20
  // for the arrivals, so the completions may leave over at most 20 cycles more than they took to arrive.
  task automatic first_look_burst_phase(int n, int claimer);
    bit [45:0] lines [$];
    snoop_rec claims [16];
    write_rec writes [16];
    cpl_rec completions [16];
    bit [15:0] banks = '0;
    bit [45:0] line;
    bit [3:0] bank;
    bit waiting;
    longint freed_ps = 0;
    longint accept_first;
    longint accept_last;
    longint fabric_first;
    longint fabric_last;
    longint arrival;
    longint departure;
    int limit = cycle + 2000;

    // Claimer's snoops answered and the port's hold queue empty
    while ((snoops_open(claimer) || model.cpl_by_tag[n].size() != 0) && cycle < limit) @(posedge core_clk);
    if (snoops_open(claimer) || model.cpl_by_tag[n].size() != 0) begin
      model.error(n, now_ps(), "snoops or completions of earlier phases still open 2000 cycles before the first look burst phase");
      return;
    end

    // One claimed line in each bank
    while (lines.size() < 16) begin
      line = knobs.random_line();
      bank = line_bank(line, model.key_now);
      if (banks[bank] || set_in_use(line)) continue;
      banks[bank] = 1;
      chosen_lines.push_back(line);
      lines.push_back(line);
      knobs.host_delay_for_line[line].push_back(100000);
      knobs.snoop_requests[claimer].push_back(line);
    end
    foreach (lines[i]) wait_fabric_snoop(lines[i], claimer, claims[i]);
    foreach (claims[i]) if (claims[i] == null) return;

    // Writes marked, then the claims answered long before the completions come back
    knobs.cpl_delay_min[n] = 150;
    knobs.cpl_delay_max[n] = 150;
    foreach (writes[i]) writes[i] = push_write(n, 0, lines[i], cycle + 1);
    limit = cycle + 300;
    do begin
      @(posedge core_clk);
      waiting = 0;
      foreach (writes[i]) if (writes[i].out_ps < 0) waiting = 1;
    end while (waiting && cycle < limit);
    foreach (writes[i]) begin
      int tag = int'(header_tag(writes[i].header));
      if (model.cpl_by_tag[n].exists(tag)) completions[i] = model.cpl_by_tag[n][tag];
      if (completions[i] == null || !completions[i].data[31]) begin
        model.error(n, now_ps(), $sformatf("write of tag %h to a claimed line not on lnk_out with its mark within 300 cycles", tag));
        return;
      end
    end
    foreach (lines[i]) release_host_line(claimer, lines[i]);
    limit = cycle + 100;
    while (!all_delivered(lines, claimer) && cycle < limit) @(posedge core_clk);
    if (!all_delivered(lines, claimer)) begin
      model.error(claimer, now_ps(), "responses to sixteen claims not on lnk_srsp within 100 cycles of the host's answers");
      return;
    end
    foreach (claims[i]) if (claims[i].device_ps > freed_ps) freed_ps = claims[i].device_ps;

    // Completions in and out
    limit = cycle + 500;
    do begin
      @(posedge core_clk);
      waiting = 0;
      foreach (completions[i]) if (completions[i].fabric_ps < 0) waiting = 1;
    end while (waiting && cycle < limit);
    accept_first = completions[0].accept_ps;
    accept_last = completions[0].accept_ps;
    fabric_first = completions[0].fabric_ps;
    fabric_last = completions[0].fabric_ps;
    foreach (completions[i]) begin
      if (completions[i].fabric_ps < 0) begin
        model.error(n, now_ps(), $sformatf("completion %h, its claim freed, not on the fabric 500 cycles into the first look burst", completions[i].data));
        return;
      end
      if (completions[i].accept_ps < freed_ps) begin
        model.error(n, now_ps(), $sformatf("completion %h taken on lnk_cpl before every claim of the burst was freed", completions[i].data));
        return;
      end
      if (completions[i].accept_ps < accept_first) accept_first = completions[i].accept_ps;
      if (completions[i].accept_ps > accept_last) accept_last = completions[i].accept_ps;
      if (completions[i].fabric_ps < fabric_first) fabric_first = completions[i].fabric_ps;
      if (completions[i].fabric_ps > fabric_last) fabric_last = completions[i].fabric_ps;
    end
    arrival = (accept_last - accept_first) / model.core_period_ps;
    departure = (fabric_last - fabric_first) / model.core_period_ps;
    $display("NOTE port %0d: sixteen held completions on free sets arrived over %0d cycles and left over %0d", n, arrival, departure);
    if (departure > arrival + 20) begin
      model.error(n, now_ps(), $sformatf("sixteen completions needing only first looks left over %0d cycles after arriving over %0d, as if their looks took the repeat share",
                                         departure, arrival));
    end
  endtask

  // A completion that enters the full hold queue as another leaves
  // Fifteen completions wait on a long claim and take the repeat looks in turn. One more waits on a short
  // claim, and behind them on lnk_cpl a completion whose claim is already gone. When the short claim goes, the
  // last completion enters the entry just left. Its look is a first look and takes no turn, so it must
  // leave within 40 cycles of the one before it. The completion on the short claim arrives after
  // short_place of the fifteen, so that the entry it leaves is the last one taken or one among the others.
  task automatic reuse_phase(int n, int claimer, int short_place);
    bit [45:0] long_line = unclaimed_line();
    bit [45:0] short_line = unclaimed_line();
    bit [45:0] gone_line = unclaimed_line();
    snoop_rec long_claim;
    snoop_rec short_claim;
    snoop_rec gone_claim;
    write_rec short_write;
    write_rec gone_write;
    int short_tag;
    int gone_tag;
    int short_out;
    int limit;
    knobs.cpl_delay_min[n] = 4;
    knobs.cpl_delay_max[n] = 8;
    knobs.host_delay_for_line[long_line].push_back(1000);
    knobs.host_delay_for_line[short_line].push_back(350);
    knobs.host_delay_for_line[gone_line].push_back(40);
    knobs.snoop_requests[claimer].push_back(long_line);
    knobs.snoop_requests[claimer].push_back(short_line);
    wait_fabric_snoop(long_line, claimer, long_claim);
    wait_fabric_snoop(short_line, claimer, short_claim);
    if (long_claim == null || short_claim == null) return;

    // Sixteen held
    for (int i = 0; i < short_place; i++) void'(push_write(n, 0, long_line, cycle + 1));
    wait_cycles(20);
    short_write = push_write(n, 0, short_line, cycle + 1);
    short_tag = int'(header_tag(short_write.header));
    if (short_place < 15) begin
      wait_cycles(20);
      for (int i = short_place; i < 15; i++) void'(push_write(n, 0, long_line, cycle + 1));
    end
    limit = cycle + 300;
    while (model.marked_in_flight(n) < 16 && cycle < limit) @(posedge core_clk);

    // One more behind them, whose claim is answered at once
    knobs.snoop_requests[claimer].push_back(gone_line);
    wait_fabric_snoop(gone_line, claimer, gone_claim);
    if (gone_claim == null) return;
    gone_write = push_write(n, 0, gone_line, cycle + 1);
    gone_tag = int'(header_tag(gone_write.header));

    // Short claim answered, its completion leaves, the last one follows
    limit = cycle + 800;
    while (model.cpl_by_tag[n].exists(short_tag) && cycle < limit) @(posedge core_clk);
    if (model.cpl_by_tag[n].exists(short_tag)) begin
      model.error(n, now_ps(), $sformatf("completion of tag %h still held 800 cycles into the reuse phase", short_tag));
      return;
    end
    short_out = cycle;
    limit = cycle + 200;
    while (model.cpl_by_tag[n].exists(gone_tag) && cycle < limit) @(posedge core_clk);
    $display("NOTE port %0d: completion of tag %h left %0d cycles after the one whose entry it took", n, gone_tag, cycle - short_out);
    if (cycle - short_out > 40) begin
      model.error(n, now_ps(), $sformatf("completion of tag %h, its claim already answered, left %0d cycles after a hold queue entry was freed for it", gone_tag, cycle - short_out));
    end
  endtask

  function automatic bit all_delivered(bit [45:0] lines [$], int n);
    snoop_rec found;
    foreach (lines[i]) begin
      found = snoop_on_line(lines[i], n);
      if (found == null) return 0;
      if (found.device_ps < 0) return 0;
    end
    return 1;
  endfunction

  // First claims while the port's own claims are sent again
  // Seven snoops wait on lines that another port claims, so that their claims are sent again and fill the
  // repeat cap. A snoop on a free line then needs only a first claim, which is not a repeat, so it must reach
  // the fabric within 40 cycles of its transfer on lnk_snp. Beforehand eight snoops each meet a taken set
  // once, so that the slots used here have sent repeats before, and none of that may carry over.
  task automatic first_claim_phase(int n, int claimer);
    bit [45:0] early [$];
    bit [45:0] waiting [$];
    bit [45:0] fresh [$];
    bit [45:0] line;
    snoop_rec found;
    longint delay;
    longint slowest = 0;
    int limit;

    // Eight claims answered hit, then written once the other port's claims go
    for (int i = 0; i < 8; i++) begin
      line = unclaimed_line();
      early.push_back(line);
      knobs.host_delay_for_line[line].push_back(100);
      knobs.snoop_requests[claimer].push_back(line);
    end
    foreach (early[i]) wait_fabric_snoop(early[i], claimer, found);
    foreach (early[i]) knobs.snoop_requests[n].push_back(early[i]);
    limit = cycle + 1000;
    while (!all_delivered(early, n) && cycle < limit) @(posedge core_clk);
    if (!all_delivered(early, n)) begin
      model.error(n, now_ps(), "responses to eight snoops on lines claimed by another port not delivered within 1000 cycles");
      return;
    end

    // Seven claims sent again for the rest of the phase
    for (int i = 0; i < 7; i++) begin
      line = unclaimed_line();
      waiting.push_back(line);
      knobs.host_delay_for_line[line].push_back(600);
      knobs.snoop_requests[claimer].push_back(line);
    end
    foreach (waiting[i]) wait_fabric_snoop(waiting[i], claimer, found);
    foreach (waiting[i]) knobs.snoop_requests[n].push_back(waiting[i]);
    wait_cycles(80);

    // Snoops on free lines, at most eight unanswered, so that each finds a free slot at once
    limit = cycle + 1000;
    while (fresh.size() < 32 && cycle < limit) begin
      int open = 0;
      foreach (fresh[i]) begin
        found = snoop_on_line(fresh[i], n);
        if (found == null) open++;
        else if (found.device_ps < 0) open++;
      end
      if (open < 8) begin
        line = unclaimed_line();
        fresh.push_back(line);
        knobs.host_delay_for_line[line].push_back(20);
        knobs.snoop_requests[n].push_back(line);
      end
      @(posedge core_clk);
    end
    while (!all_delivered(fresh, n) && cycle < limit) @(posedge core_clk);
    foreach (fresh[i]) begin
      found = snoop_on_line(fresh[i], n);
      if (found == null) begin
        model.error(n, now_ps(), $sformatf("snoop on free line %h was not taken on lnk_snp", fresh[i]));
        continue;
      end
      if (found.fabric_ps < 0) begin
        model.error(n, now_ps(), $sformatf("snoop on free line %h did not reach the fabric", fresh[i]));
        continue;
      end
      delay = (found.fabric_ps - found.snoop_ps) / model.core_period_ps;
      if (delay > slowest) slowest = delay;
      if (delay > 40) begin
        model.error(n, now_ps(), $sformatf("snoop on free line %h reached the fabric %0d cycles after lnk_snp while the port's claims were sent again", fresh[i], delay));
      end
    end
    $display("NOTE port %0d: snoops on free lines reached the fabric at most %0d cycles after lnk_snp, with seven claims sent again", n, slowest);
  endtask

  // Claims sent again against the repeat cap
  // Twelve snoops meet sets that another port claims, so their claims are sent again until the host
  // answers, more often than one request slot in four. The cap leaves the port's write stream 750 per
  // mille. With two ports in this phase at once the RTL reaches 710 to 740 and a port without the cap
  // about 545, so the bound is 650.
  task automatic repeat_cap_phase(int n, int claimer);
    bit [45:0] lines [12];
    snoop_rec found;
    int out_start;
    int cycle_start;
    int rate;
    foreach (lines[i]) begin
      lines[i] = unclaimed_line();
      knobs.host_delay_for_line[lines[i]].push_back(1400);
      knobs.snoop_requests[claimer].push_back(lines[i]);
    end
    foreach (lines[i]) wait_fabric_snoop(lines[i], claimer, found);
    foreach (lines[i]) knobs.snoop_requests[n].push_back(lines[i]);
    wait_cycles(100);

    // Write stream
    knobs.line_mode[n] = 0;
    knobs.skew_min[n] = 0;
    knobs.skew_max[n] = 0;
    knobs.traffic_percent[n] = 100;
    wait_cycles(100);
    out_start = model.ports[n].out_count;
    cycle_start = cycle;
    wait_cycles(600);
    rate = (model.ports[n].out_count - out_start) * 1000 / (cycle - cycle_start);
    knobs.traffic_percent[n] = 0;
    $display("NOTE port %0d wrote %0d per mille with twelve claims sent again", n, rate);
    if (rate < 650) model.error(n, now_ps(), $sformatf("write rate %0d per mille while twelve claims are sent again, so they take more than one request slot in four", rate));
  endtask

  // Sixteen snoops held by a slow host all reach the fabric
  task automatic all_slots_phase(int n);
    bit [45:0] lines [$];
    snoop_rec found;
    bit missing;
    bit busy;
    int limit = cycle + 2000;

    // Earlier claims of the port answered
    do begin
      @(posedge core_clk);
      busy = model.ports[n].pending_snoops.size() != 0;
      foreach (model.ports[n].slot_snoop[s]) if (model.ports[n].slot_snoop[s] != null) busy = 1;
    end while (busy && cycle < limit);
    if (busy) model.error(n, now_ps(), "snoops of earlier phases still outstanding after 2000 cycles");

    for (int i = 0; i < 16; i++) begin
      lines.push_back(unclaimed_line());
      knobs.host_delay_for_line[lines[i]].push_back(500);
      knobs.snoop_requests[n].push_back(lines[i]);
    end
    limit = cycle + 300;
    while (!all_on_fabric(lines, n) && cycle < limit) @(posedge core_clk);
    foreach (lines[i]) begin
      found = snoop_on_line(lines[i], n);
      missing = found == null;
      if (!missing) missing = found.fabric_ps < 0;
      if (missing) model.error(n, now_ps(), $sformatf("snoop on line %h, %0d of 16, not on the fabric 300 cycles after the first was sent, with every slot free before", lines[i], i + 1));
    end
  endtask

  // Snoops of a port not yet answered by the host
  function automatic bit snoops_open(int n);
    if (model.ports[n].pending_snoops.size() != 0 || knobs.snoop_requests[n].size() != 0) return 1;
    foreach (model.ports[n].slot_snoop[s]) if (model.ports[n].slot_snoop[s] != null) return 1;
    return 0;
  endfunction

  // First claims on slots that have sent claims again
  // Each of the 16 slots first meets a set that another port claims, so that every slot has sent a claim
  // again. Fillers then bring the turn round to slot 15, seven snoops that wait on claimed sets take slots 0
  // to 6, and bursts of nine snoops on free lines take slots 7 to 15. Their claims are first claims, not
  // repeats, so none of them may wait behind the frees of the burst or the seven repeats, which are chosen
  // lowest slot first. Each must reach the fabric within 40 cycles of its transfer on lnk_snp, as in the
  // first claim phase.
  task automatic turn_claim_phase(int n, int claimer);
    bit [45:0] history [$];
    bit [45:0] fillers [$];
    bit [45:0] waiting [$];
    bit [45:0] fresh [$];
    bit [45:0] line;
    snoop_rec found;
    bit [15:0] slots_seen = '0;
    longint delay;
    longint slowest = 0;
    int last;
    int limit = cycle + 2000;

    // Both ports without snoops
    while ((snoops_open(n) || snoops_open(claimer)) && cycle < limit) @(posedge core_clk);
    if (snoops_open(n) || snoops_open(claimer)) begin
      model.error(n, now_ps(), "snoops of earlier phases still open 2000 cycles before the turn claim phase");
      return;
    end
    wait_cycles(20);

    // Every slot answered hit once
    for (int i = 0; i < 16; i++) begin
      line = unclaimed_line();
      history.push_back(line);
      knobs.host_delay_for_line[line].push_back(120);
      knobs.snoop_requests[claimer].push_back(line);
    end
    foreach (history[i]) wait_fabric_snoop(history[i], claimer, found);
    foreach (history[i]) knobs.snoop_requests[n].push_back(history[i]);
    limit = cycle + 1000;
    while (!all_delivered(history, n) && cycle < limit) @(posedge core_clk);
    if (!all_delivered(history, n)) begin
      model.error(n, now_ps(), "responses to 16 snoops on lines claimed by another port not delivered within 1000 cycles");
      return;
    end
    last = snoop_on_line(history[15], n).slot;

    // Turn round to slot 15
    for (int slot = last + 1; slot < 16; slot++) begin
      line = unclaimed_line();
      fillers.push_back(line);
      knobs.host_delay_for_line[line].push_back(2);
      knobs.snoop_requests[n].push_back(line);
    end
    limit = cycle + 600;
    while (!all_delivered(fillers, n) && cycle < limit) @(posedge core_clk);
    if (!all_delivered(fillers, n)) begin
      model.error(n, now_ps(), $sformatf("responses to %0d snoops on free lines not delivered within 600 cycles", fillers.size()));
      return;
    end

    // Slots 0 to 6 sent again for the rest of the phase
    for (int i = 0; i < 7; i++) begin
      line = unclaimed_line();
      waiting.push_back(line);
      knobs.host_delay_for_line[line].push_back(500);
      knobs.snoop_requests[claimer].push_back(line);
    end
    foreach (waiting[i]) wait_fabric_snoop(waiting[i], claimer, found);
    foreach (waiting[i]) knobs.snoop_requests[n].push_back(waiting[i]);
    wait_cycles(60);

    // Snoops on free lines in bursts, at most nine unanswered
    limit = cycle + 400;
    while (fresh.size() < 18 && cycle < limit) begin
      int open = 0;
      foreach (fresh[i]) begin
        found = snoop_on_line(fresh[i], n);
        if (found == null) open++;
        else if (found.device_ps < 0) open++;
      end
      if (open < 9) begin
        line = unclaimed_line();
        fresh.push_back(line);
        knobs.host_delay_for_line[line].push_back(2);
        knobs.snoop_requests[n].push_back(line);
      end
      @(posedge core_clk);
    end
    while (!all_delivered(fresh, n) && cycle < limit) @(posedge core_clk);
    foreach (fresh[i]) begin
      found = snoop_on_line(fresh[i], n);
      if (found == null) begin
        model.error(n, now_ps(), $sformatf("snoop on free line %h was not taken on lnk_snp", fresh[i]));
        continue;
      end
      if (found.fabric_ps < 0) begin
        model.error(n, now_ps(), $sformatf("snoop on free line %h did not reach the fabric", fresh[i]));
        continue;
      end
      slots_seen[found.slot] = 1;
      delay = (found.fabric_ps - found.snoop_ps) / model.core_period_ps;
      if (delay > slowest) slowest = delay;
      if (delay > 40) begin
        model.error(n, now_ps(), $sformatf("snoop on free line %h in slot %0d reached the fabric %0d cycles after lnk_snp while slots 0 to 6 were sent again",
                                           fresh[i], found.slot, delay));
      end
    end
    $display("NOTE port %0d: snoops on free lines in slots %b reached the fabric at most %0d cycles after lnk_snp, with slots 0 to 6 sent again", n, slots_seen, slowest);
  endtask

  // Due repeats take turns
  // Twelve snoops of the port meet sets that another port claims, and six of its completions wait for the
  // claims that their writes met, so eighteen repeats are due at once and each finds its set still taken.
  // The host then answers the looks' claims first and the snoops' claims from the port's highest slot
  // down, one every 40 cycles, so that a choice by low slot or by kind keeps the answered ones waiting. A
  // repeat is due within about 40 cycles of the host's answer (the free, a repeat still in flight and the
  // 16-cycle wait), its turn comes within 128, and its answer and the fabric take about 30 more, so every
  // snoop and completion must reach the fabric within 200 cycles of the answer that freed its set.
  task automatic repeat_turn_phase(int n, int claimer, int look_claimer);
    bit [45:0] claimed [12];
    bit [45:0] looked [6];
    snoop_rec held [12];
    snoop_rec look_held [6];
    write_rec writes [6];
    cpl_rec completions [6];
    int slot_of [12];
    int order [$];
    bit [45:0] filler [$];
    snoop_rec found;
    int last;
    int limit = cycle + 2500;
    longint delay;
    longint worst_claim = 0;
    longint worst_look = 0;

    // Ports quiet, the port's slots and hold queue empty
    while ((snoops_open(n) || snoops_open(claimer) || snoops_open(look_claimer) || model.cpl_by_tag[n].size() != 0) && cycle < limit) @(posedge core_clk);
    if (snoops_open(n) || snoops_open(claimer) || snoops_open(look_claimer) || model.cpl_by_tag[n].size() != 0) begin
      model.error(n, now_ps(), "snoops or completions of earlier phases still open 2500 cycles before the repeat turn phase");
      return;
    end

    // Slot last handed out
    filler.push_back(unclaimed_line());
    knobs.host_delay_for_line[filler[0]].push_back(2);
    knobs.snoop_requests[n].push_back(filler[0]);
    limit = cycle + 400;
    do @(posedge core_clk); while (!all_delivered(filler, n) && cycle < limit);
    if (!all_delivered(filler, n)) begin
      model.error(n, now_ps(), $sformatf("response to the snoop on free line %h not delivered within 400 cycles", filler[0]));
      return;
    end
    last = snoop_on_line(filler[0], n).slot;

    // Claims held by the host
    foreach (claimed[i]) begin
      claimed[i] = unclaimed_line();
      knobs.host_delay_for_line[claimed[i]].push_back(100000);
      knobs.snoop_requests[claimer].push_back(claimed[i]);
    end
    foreach (looked[i]) begin
      looked[i] = unclaimed_line();
      knobs.host_delay_for_line[looked[i]].push_back(100000);
      knobs.snoop_requests[look_claimer].push_back(looked[i]);
    end
    foreach (claimed[i]) wait_fabric_snoop(claimed[i], claimer, held[i]);
    foreach (looked[i]) wait_fabric_snoop(looked[i], look_claimer, look_held[i]);

    // Twelve claims and six looks of the port sent again
    knobs.cpl_delay_min[n] = 4;
    knobs.cpl_delay_max[n] = 12;
    foreach (claimed[i]) begin
      slot_of[i] = (last + 1 + i) % 16;
      knobs.snoop_requests[n].push_back(claimed[i]);
    end
    foreach (looked[i]) writes[i] = push_write(n, 0, looked[i], cycle + 1);
    limit = cycle + 400;
    while (model.marked_in_flight(n) < 6 && cycle < limit) @(posedge core_clk);
    foreach (writes[i]) begin
      int tag = int'(header_tag(writes[i].header));
      if (model.cpl_by_tag[n].exists(tag)) completions[i] = model.cpl_by_tag[n][tag];
      if (completions[i] == null || !completions[i].accepted || !completions[i].data[31]) begin
        model.error(n, now_ps(), $sformatf("write of tag %h to a claimed line not held as a marked completion within 400 cycles", tag));
        return;
      end
    end
    wait_cycles(300);

    // Answers one every 40 cycles, looks first, then claims from the highest slot down
    for (int s = 15; s >= 0; s--) foreach (slot_of[i]) if (slot_of[i] == s) order.push_back(i);
    foreach (look_held[i]) begin
      release_host_line(look_claimer, looked[i]);
      wait_cycles(40);
    end
    foreach (order[k]) begin
      release_host_line(claimer, claimed[order[k]]);
      wait_cycles(40);
    end
    wait_cycles(200);

    // Outcomes
    foreach (looked[i]) begin
      delay = look_held[i].host_ps < 0 || completions[i].fabric_ps < 0 ? -1 : (completions[i].fabric_ps - look_held[i].host_ps) / model.core_period_ps;
      if (delay > worst_look) worst_look = delay;
      if (delay < 0 || delay > 200) begin
        model.error(n, now_ps(), $sformatf("held completion %h on line %h reached the fabric %0d cycles after the answer that freed its set (-1 for not at all)",
                                           completions[i].data, looked[i], delay));
      end
    end
    foreach (claimed[i]) begin
      found = snoop_on_line(claimed[i], n);
      if (found != null) begin
        if (found.fabric_ps >= 0 && found.slot != slot_of[i]) begin
          model.error(n, now_ps(), $sformatf("snoop on line %h took slot %0d, expected %0d in turn after slot %0d", claimed[i], found.slot, slot_of[i], last));
        end
      end
      delay = held[i].host_ps < 0 || found == null ? -1 : found.fabric_ps < 0 ? -1 : (found.fabric_ps - held[i].host_ps) / model.core_period_ps;
      if (delay > worst_claim) worst_claim = delay;
      if (delay < 0 || delay > 200) begin
        model.error(n, now_ps(), $sformatf("snoop on line %h in slot %0d reached the fabric %0d cycles after the answer that freed its set (-1 for not at all)",
                                           claimed[i], slot_of[i], delay));
      end
    end
    $display("NOTE port %0d: with twelve claims and six looks sent again, snoops reached the fabric at most %0d and completions at most %0d cycles after their sets were freed",
             n, worst_claim, worst_look);
  endtask

  task automatic release_host_line(int n, bit [45:0] line);
    foreach (host_queue[n][i]) begin
      if (host_queue[n][i].snoop != null) begin
        if (host_queue[n][i].snoop.line == line) host_queue[n][i].due = cycle + 1;
      end
    end
  endtask

  task automatic test_repeats();
    for (int n = 0; n < PORTS; n++) begin
      knobs.cpl_delay_min[n] = 10;
      knobs.cpl_delay_max[n] = 40;
      knobs.host_delay_min[n] = 20;
      knobs.host_delay_max[n] = 60;
    end
    repeat_window_done = 0;
    start();
    fork
      begin
        held_completions_phase(2, 5);
        repeat_window_done = 1;
      end
      begin
        wait (repeat_window_done);
        snoop_flood_phase(6, 40, 120);
        stale_slot_phase(6);
      end
      begin
        wait (repeat_window_done);
        first_look_phase(7, 1);
      end
      begin
        wait (repeat_window_done);
        reuse_phase(4, 3, 15);
      end
      begin
        wait (repeat_window_done);
        reuse_phase(0, 5, 4);
        first_claim_phase(0, 5);
      end
    join
    fork
      repeat_cap_phase(5, 2);
      repeat_cap_phase(3, 4);
      all_slots_phase(1);
      first_look_burst_phase(0, 7);
    join

    // First claims on port 7, and stale slots on a second port once its snoops are answered
    fork
      turn_claim_phase(7, 0);
      begin
        int limit = cycle + 1000;
        while (snoops_open(1) && cycle < limit) @(posedge core_clk);
        stale_slot_phase(1);
      end
    join
    repeat_turn_phase(2, 6, 5);
    drain(2500);
    audit();
  endtask

  // Snoop slots handed out in turn
  // A snoop is sent only once every earlier snoop of the run has either had its response taken on lnk_srsp
  // or reached the fabric and is held there by the host, so the slots in use are known exactly when it
  // arrives. Held snoops answer only when released. The first slot of the sequence is taken as it comes.
  bit [45:0] order_lines [$];
  bit order_held [$];
  int order_last;
  int order_checked;
  int order_missed;

  function automatic bit order_settled(int n);
    snoop_rec s;
    foreach (order_lines[i]) begin
      s = snoop_on_line(order_lines[i], n);
      if (s == null) return 0;
      if (s.fabric_ps < 0) return 0;
      if (s.device_ps < 0 && !(order_held[i] && s.host_ps < 0)) return 0;
    end
    return 1;
  endfunction

  function automatic bit [15:0] order_busy(int n);
    bit [15:0] busy = '0;
    snoop_rec s;
    foreach (order_lines[i]) begin
      s = snoop_on_line(order_lines[i], n);
      if (s.device_ps < 0) busy[s.slot] = 1;
    end
    return busy;
  endfunction

  function automatic int next_in_turn(int last, bit [15:0] busy);
    for (int step = 1; step <= 16; step++) begin
      if (!busy[(last + step) % 16]) return (last + step) % 16;
    end
    return -1;
  endfunction

  task automatic order_snoop(int n, bit held);
    bit [45:0] line = unclaimed_line();
    bit [15:0] busy;
    snoop_rec s;
    int expected;
    int limit = cycle + 400;
    while (!order_settled(n) && cycle < limit) @(posedge core_clk);
    if (!order_settled(n)) begin
      model.error(n, now_ps(), "snoops of the slot order run not settled within 400 cycles");
      return;
    end
    busy = order_busy(n);
    expected = next_in_turn(order_last, busy);

    knobs.host_delay_for_line[line].push_back(held ? 100000 : 2);
    knobs.snoop_requests[n].push_back(line);
    order_lines.push_back(line);
    order_held.push_back(held);
    limit = cycle + 200;
    do begin
      @(posedge core_clk);
      s = snoop_on_line(line, n);
    end while ((s == null || s.fabric_ps < 0) && cycle < limit);
    if (s == null || s.fabric_ps < 0) begin
      model.error(n, now_ps(), $sformatf("snoop on line %h did not reach the fabric within 200 cycles", line));
      return;
    end

    if (order_last < 0) begin
      $display("NOTE port %0d: first snoop after the reset took slot %0d", n, s.slot);
    end else begin
      order_checked++;
      if ((order_busy(n) | (16'd1 << s.slot)) != (busy | (16'd1 << s.slot))) begin
        model.error(n, now_ps(), $sformatf("slots in use changed while the snoop on line %h was taken", line));
      end else if (s.slot != expected) begin
        order_missed++;
        model.error(n, now_ps(), $sformatf("snoop on line %h took slot %0d, expected %0d (last handed out %0d, slots in use %b)",
                                           line, s.slot, expected, order_last, busy));
      end
    end
    order_last = s.slot;
  endtask

  task automatic order_release(int n);
    foreach (host_queue[n][i]) host_queue[n][i].due = cycle + 1;
    foreach (order_held[i]) order_held[i] = 0;
  endtask

  task automatic slot_order(int port);
    order_last = -1;
    order_checked = 0;
    order_missed = 0;

    // All slots free, past the wrap
    repeat (18) order_snoop(port, 0);

    // Three neighbours held, then freed behind the turn
    repeat (3) order_snoop(port, 1);
    repeat (14) order_snoop(port, 0);
    order_release(port);
    repeat (3) order_snoop(port, 0);

    // Scattered slots held
    for (int step = 0; step < 6; step++) order_snoop(port, step % 2 == 0);
    repeat (8) order_snoop(port, 0);
    order_release(port);
    repeat (2) order_snoop(port, 0);

    $display("NOTE port %0d: %0d snoops checked for their slot, %0d out of turn", port, order_checked, order_missed);
    if (order_checked != 53) model.error(port, now_ps(), $sformatf("%0d of 53 snoops checked for their slot", order_checked));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "holds": test_holds();
      "skew": test_skew();
      "loss": test_loss();
      "bank": test_bank();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "config": test_config();
      "latency": test_latency();
      "random": test_random();
      "repeats": test_repeats();
      default: model.error(-1, 0, $sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    int limit_ns;
    limit_ns = 16000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    wait (clocks_set);
    #(limit_ns * 1.0);
    $display("ERROR watchdog: %0d ns without finishing test %s", limit_ns, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real period_ns;
    model = new();
    knobs = new();
    for (int n = 0; n < PORTS; n++) begin
      plane_valid_q[n][0] = 0;
      plane_valid_q[n][1] = 0;
      plane_hdr_q[n][0] = '0;
      plane_hdr_q[n][1] = '0;
      srsp_valid_q[n] = 0;
      srsp_data_q[n] = '0;
      rsp_ready_q[n] = 0;
      plane_valid_next[n][0] = 0;
      plane_valid_next[n][1] = 0;
      plane_hdr_next[n][0] = '0;
      plane_hdr_next[n][1] = '0;
      srsp_valid_next[n] = 0;
      srsp_data_next[n] = '0;
      rsp_ready_next[n] = 0;
      prev_rsp_valid[n] = 0;
      prev_rsp_ready[n] = 0;
      prev_rsp_msg[n] = '0;
      stream_left[n] = 0;
      stream_line[n] = '0;
      stream_delay[n] = 0;
      host_busy[n] = 0;
      presenting[n][0] = 0;
      presenting[n][1] = 0;
      link_period[n] = 0.9997;
      link_phase[n] = 0.05 + 0.11 * n;
    end
    clear_fabric_queues();

    test_name = "random";
    seed = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("error_limit=%d", model.error_limit));
    void'($urandom(seed));
    core_period = period_ns;
    model.core_period_ps = longint'(period_ns * 1000.0 + 0.5);
    configure_clocks();
    for (int n = 0; n < PORTS; n++) model.link_period_ps[n] = longint'(link_period[n] * 1000.0 + 0.5);
    clocks_set = 1;

    run_test();

    if (model.error_count == 0) begin
      $display("NOTE test %s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("NOTE test %s: %0d errors", test_name, model.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
