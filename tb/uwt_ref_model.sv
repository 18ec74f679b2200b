`timescale 1ns/1ps
// Reference model and scoreboard of the uwt_top testbench

package uwt_ref_model_pkg;

  localparam int PORTS = 8;
  localparam int MERGE_DEPTH = 8;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Write header fields
  function automatic bit [1:0] header_kind(bit [95:0] header);
    return header[95:94];
  endfunction

  function automatic bit [11:0] header_seq(bit [95:0] header);
    return header[93:82];
  endfunction

  function automatic bit [15:0] header_tag(bit [95:0] header);
    return header[81:66];
  endfunction

  function automatic bit [45:0] header_line(bit [95:0] header);
    return header[45:0];
  endfunction

  // Line hash
  function automatic bit [3:0] line_bank(bit [45:0] line, bit [10:0] key);
    return line[3:0] ^ key[3:0];
  endfunction

  function automatic bit [6:0] line_index(bit [45:0] line, bit [10:0] key);
    return line[10:4] ^ line[17:11] ^ key[10:4];
  endfunction

  class write_rec;
    int port;
    int number;
    int epoch;
    bit [95:0] header;
    longint accept_ps;
    int accept_cycle;
    int plane;
    int state;
    longint out_ps;
    bit mark;

    function new();
      accept_ps = -1;
      accept_cycle = -1;
      state = 0;
      out_ps = -1;
    endfunction
  endclass

  class snoop_rec;
    int port;
    int epoch;
    bit [11:0] device_id;
    bit [5:0] opcode;
    bit [45:0] line;
    longint snoop_ps;
    longint fabric_ps;
    int slot;
    longint host_ps;
    bit [19:0] status;
    longint device_ps;
    bit may_drop;
    bit before_link_reset;
    bit host_scheduled;
    bit set_held_at_link_reset;

    function new();
      fabric_ps = -1;
      slot = -1;
      host_ps = -1;
      device_ps = -1;
      may_drop = 0;
      before_link_reset = 0;
      host_scheduled = 0;
      set_held_at_link_reset = 0;
    endfunction
  endclass

  class cpl_rec;
    int port;
    bit [31:0] data;
    write_rec write;
    longint accept_ps;
    longint fabric_ps;
    longint deadline_ps;
    bit accepted;
    bit may_drop;

    function new();
      accept_ps = -1;
      fabric_ps = -1;
      deadline_ps = NEVER;
      accepted = 0;
      may_drop = 0;
    endfunction
  endclass

  class cfg_rec;
    int port;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit [15:0] tag;
    int expect_refused;
    bit check_data;
    bit [31:0] expect_data;
    longint accept_ps;
    bit done;
    bit refused;
    bit [31:0] read_data;
    longint response_ps;

    function new();
      accept_ps = -1;
      done = 0;
      check_data = 0;
      expect_refused = 0;
    endfunction
  endclass

  // One plane transfer waiting in a bench queue
  class plane_item;
    bit [95:0] header;
    write_rec write;
    cfg_rec cfg;
    bit junk;
    int not_before;
    longint taken_ps;

    function new();
      write = null;
      cfg = null;
      junk = 0;
      not_before = 0;
      taken_ps = -1;
    endfunction
  endclass

  class port_model;
    int port;
    write_rec writes[int];
    int sent_count;
    int out_next;
    int out_count;
    int lost_unaccepted;
    int lost_accepted;
    int ambiguous;
    int junk_count;
    int marked_accepted;
    int marked_may_drop;
    int snoops_may_drop;
    snoop_rec pending_snoops[$];
    snoop_rec slot_snoop[16];
    cfg_rec cfg_pending[$];
    longint disable_possible_start[$];
    longint disable_possible_end[$];
    longint disable_sure_start[$];
    longint disable_sure_end[$];
    longint link_reset_assert[$];
    longint link_reset_release[$];

    function new(int index);
      port = index;
      sent_count = 0;
      out_next = 0;
      out_count = 0;
      lost_unaccepted = 0;
      lost_accepted = 0;
      ambiguous = 0;
      junk_count = 0;
      marked_accepted = 0;
      marked_may_drop = 0;
      snoops_may_drop = 0;
      foreach (slot_snoop[s]) slot_snoop[s] = null;
    endfunction
  endclass

  class uwt_ref_model;
    // Settings
    longint core_period_ps;
    int error_count;
    int error_limit;
    int epoch;
    int core_cycle;
    bit in_core_reset;
    longint core_reset_assert_ps;
    longint core_reset_release_ps;
    int latency_limit_cycles;
    longint latency_worst_ps;
    longint link_period_ps[PORTS];
    int srsp_limit_cycles;
    int unmarked_limit_cycles;
    bit check_fairness;
    bit expect_no_loss;

    port_model ports[PORTS];

    // Registers
    bit [7:0] enable_mask;
    bit [10:0] key_now;
    bit [10:0] key_before;
    longint key_change_ps;
    int key_refused_count;

    // Snoops and completions
    snoop_rec snoops_by_line[bit [45:0]][$];
    snoop_rec snoop_by_status[int];
    snoop_rec open_snoops[$];
    int status_next;
    cpl_rec cpl_by_tag[PORTS][int];
    bit [15:0] tag_next[PORTS];

    function new();
      core_period_ps = 1000;
      error_count = 0;
      error_limit = 40;
      epoch = 0;
      core_cycle = 0;
      in_core_reset = 1;
      core_reset_assert_ps = 0;
      core_reset_release_ps = 0;
      latency_limit_cycles = 0;
      latency_worst_ps = 0;
      srsp_limit_cycles = 0;
      unmarked_limit_cycles = 0;
      check_fairness = 0;
      expect_no_loss = 0;
      status_next = 1;
      foreach (link_period_ps[n]) link_period_ps[n] = 1000;
      foreach (tag_next[n]) tag_next[n] = 16'(n * 4096);
      clear_core_state();
    endfunction

    function void error(int port, longint t, string text);
      error_count++;
      if (error_count <= error_limit) begin
        $display("ERROR t=%0d ps port=%0d: %s", t, port, text);
      end
    endfunction

    // Core reset state
    function void clear_core_state();
      foreach (ports[n]) begin
        if (ports[n] != null) begin
          foreach (ports[n].pending_snoops[i]) ports[n].pending_snoops[i].may_drop = 1;
        end
        ports[n] = new(n);
      end
      enable_mask = 8'hff;
      key_now = '0;
      key_before = '0;
      key_change_ps = 0;
      key_refused_count = 0;
      foreach (open_snoops[i]) open_snoops[i].may_drop = 1;
      open_snoops.delete();
    endfunction

    function void core_reset_assert(longint t);
      in_core_reset = 1;
      core_reset_assert_ps = t;
      epoch++;
      for (int n = 0; n < PORTS; n++) begin
        foreach (cpl_by_tag[n][tag]) cpl_by_tag[n][tag].may_drop = 1;
      end
      clear_core_state();
    endfunction

    function void core_reset_release(longint t);
      in_core_reset = 0;
      core_reset_release_ps = t;
    endfunction

    function void link_reset_assert(int n, longint t);
      port_model p = ports[n];
      int forgotten[$];
      p.link_reset_assert.push_back(t);
      p.link_reset_release.push_back(NEVER);
      foreach (p.pending_snoops[i]) begin
        if (!p.pending_snoops[i].may_drop) p.snoops_may_drop++;
        p.pending_snoops[i].may_drop = 1;
      end
      foreach (open_snoops[i]) begin
        if (open_snoops[i].port == n) open_snoops[i].before_link_reset = 1;
      end
      // The restarted device forgets the completions it had not sent
      foreach (cpl_by_tag[n][tag]) begin
        cpl_rec c = cpl_by_tag[n][tag];
        if (!c.accepted) forgotten.push_back(tag);
        else if (!c.may_drop) begin
          c.may_drop = 1;
          if (c.data[31]) p.marked_may_drop++;
        end
      end
      foreach (forgotten[i]) cpl_by_tag[n].delete(forgotten[i]);
    endfunction

    function void link_reset_release(int n, longint t);
      port_model p = ports[n];
      p.link_reset_release[p.link_reset_release.size() - 1] = t;
    endfunction

    // Stimulus records
    function write_rec new_write(int n, bit [45:0] line, bit [7:0] attr);
      port_model p = ports[n];
      write_rec w = new();
      bit [11:0] seq;
      seq = 12'(p.sent_count);
      w.port = n;
      w.number = p.sent_count;
      w.epoch = epoch;
      w.header = {2'd0, seq, tag_next[n], attr, 12'h000, line};
      tag_next[n]++;
      p.writes[w.number] = w;
      p.sent_count++;
      return w;
    endfunction

    // Plane acceptance
    function void header_accepted(int n, int plane, plane_item item, longint t, int cycle);
      port_model p = ports[n];
      if (in_core_reset) begin
        error(n, t, $sformatf("plane %0d header accepted during core reset", plane));
        return;
      end
      if (item.cfg != null && plane == 0) begin
        item.cfg.accept_ps = t;
        p.cfg_pending.push_back(item.cfg);
        return;
      end
      if (item.junk || item.write == null) begin
        p.junk_count++;
        return;
      end
      if (item.write.epoch != epoch) return;
      item.write.accept_ps = t;
      item.write.accept_cycle = cycle;
      item.write.plane = plane;
    endfunction

    function bit disabled_possible(port_model p, longint from_ps, longint to_ps);
      foreach (p.disable_possible_start[i]) begin
        if (p.disable_possible_start[i] <= to_ps && p.disable_possible_end[i] >= from_ps) return 1;
      end
      return 0;
    endfunction

    function bit disabled_sure(port_model p, longint from_ps, longint to_ps);
      foreach (p.disable_sure_start[i]) begin
        if (p.disable_sure_start[i] <= from_ps && p.disable_sure_end[i] >= to_ps) return 1;
      end
      return 0;
    endfunction

    // A write can be dropped by a link reset if it was in the tracker while the core side saw the link in reset.
    function bit link_reset_possible(port_model p, longint accept_ps, longint to_ps);
      foreach (p.link_reset_assert[i]) begin
        longint release_ps = p.link_reset_release[i];
        if (release_ps != NEVER) release_ps += 12 * core_period_ps;
        if (p.link_reset_assert[i] <= to_ps && accept_ps <= release_ps) return 1;
      end
      return 0;
    endfunction

    // Resolve writes from..to-1 that did not appear on lnk_out, with later headers deciding loss
    function void resolve_missing(port_model p, int from, int to, longint t);
      int later_min;
      later_min = 32'h7fffffff;
      for (int y = to; y < p.sent_count && y < to + 2048; y++) begin
        if (p.writes[y].accept_cycle >= 0 && p.writes[y].accept_cycle < later_min) later_min = p.writes[y].accept_cycle;
      end
      for (int j = to - 1; j >= from; j--) begin
        write_rec w = p.writes[j];
        bit legit;
        bit excuse;
        if (w.accept_cycle < 0) begin
          if (later_min == 32'h7fffffff || later_min + MERGE_DEPTH > core_cycle) begin
            error(p.port, t, $sformatf("seq %0d declared lost but no later header had waited %0d cycles", header_seq(w.header), MERGE_DEPTH));
          end
          p.lost_unaccepted++;
          if (expect_no_loss) error(p.port, t, $sformatf("seq %0d declared lost with plane skew at most %0d cycles", header_seq(w.header), MERGE_DEPTH));
        end else begin
          legit = later_min != 32'h7fffffff && later_min + MERGE_DEPTH < w.accept_cycle;
          excuse = disabled_possible(p, w.accept_ps, t) || link_reset_possible(p, w.accept_ps, t);
          if (legit && excuse) p.ambiguous++;
          else if (legit) p.lost_accepted++;
          else if (!excuse) begin
            if (error_count < 3) begin
              for (int k = j - 6; k < j + 20 && k < p.sent_count; k++) begin
                if (k >= 0) $display("NOTE port %0d seq %0d plane %0d accepted in cycle %0d, state %0d, out at %0d ps", p.port, header_seq(p.writes[k].header), p.writes[k].plane, p.writes[k].accept_cycle, p.writes[k].state, p.writes[k].out_ps);
              end
            end
            error(p.port, t, $sformatf("write seq %0d (tag %h) accepted on plane %0d in cycle %0d never left on lnk_out, the earliest later header was accepted in cycle %0d",
                                       header_seq(w.header), header_tag(w.header), w.plane, w.accept_cycle, later_min));
          end
          if (legit && expect_no_loss) error(p.port, t, $sformatf("seq %0d accepted at cycle %0d was lost", header_seq(w.header), w.accept_cycle));
          if (w.accept_cycle < later_min) later_min = w.accept_cycle;
        end
        w.state = 2;
      end
    endfunction

    function bit key_matches(write_rec w, bit [11:0] handle);
      bit [10:0] keys[2];
      keys[0] = key_now;
      keys[1] = key_before;
      for (int k = 0; k < 2; k++) begin
        if (k == 1 && key_change_ps < w.accept_ps) break;
        if (handle[10:7] == line_bank(header_line(w.header), keys[k]) && handle[6:0] == line_index(header_line(w.header), keys[k])) return 1;
      end
      return 0;
    endfunction

    // Writes leaving on lnk_out
    function write_rec lnk_out(int n, bit [93:0] data, longint t);
      port_model p = ports[n];
      write_rec w;
      int number;
      bit must_mark;
      bit may_mark;
      if (in_core_reset) begin
        if (t > core_reset_assert_ps + 4 * link_period_ps[n]) error(n, t, "lnk_out transfer during core reset");
        return null;
      end
      number = p.out_next + int'(12'(data[93:82] - 12'(p.out_next)));
      if (number - p.out_next >= 2048 || number >= p.sent_count) begin
        error(n, t, $sformatf("lnk_out seq %0d is behind or unknown (next expected number %0d)", data[93:82], p.out_next));
        return null;
      end
      w = p.writes[number];
      if (w.accept_ps < 0) begin
        error(n, t, $sformatf("lnk_out seq %0d was never accepted on a plane", data[93:82]));
        return null;
      end
      if (data[93:58] != w.header[93:58] || data[45:0] != w.header[45:0]) begin
        error(n, t, $sformatf("lnk_out write %h differs from header %h", data, w.header));
      end
      if (number > p.out_next) resolve_missing(p, p.out_next, number, t);
      w.state = 1;
      w.out_ps = t;
      w.mark = data[57];
      p.out_next = number + 1;
      p.out_count++;

      if (!key_matches(w, data[57:46])) begin
        error(n, t, $sformatf("lnk_out handle bank %0d index %0d do not match line %h", data[56:53], data[52:46], header_line(w.header)));
      end
      if (disabled_sure(p, w.accept_ps, t)) error(n, t, $sformatf("seq %0d left on lnk_out while the port was disabled", data[93:82]));

      // Mark windows
      must_mark = 0;
      may_mark = 0;
      if (snoops_by_line.exists(header_line(w.header))) begin
        snoop_rec on_line[$] = snoops_by_line[header_line(w.header)];
        foreach (on_line[i]) begin
          snoop_rec s = on_line[i];
          if (s.epoch != epoch) continue;
          if (s.snoop_ps <= t && (s.device_ps < 0 || s.device_ps >= w.accept_ps)) may_mark = 1;
          if (s.fabric_ps >= 0 && s.fabric_ps <= w.accept_ps && (s.host_ps < 0 || s.host_ps >= t)) must_mark = 1;
        end
      end
      if (must_mark && !data[57]) error(n, t, $sformatf("seq %0d line %h left unmarked while a claim on its line was held", data[93:82], header_line(w.header)));
      if (!may_mark && data[57]) error(n, t, $sformatf("seq %0d line %h marked with no snoop on its line outstanding", data[93:82], header_line(w.header)));

      if (latency_limit_cycles > 0) begin
        if (t - w.accept_ps > latency_worst_ps) latency_worst_ps = t - w.accept_ps;
        if (t > w.accept_ps + latency_limit_cycles * core_period_ps + link_period_ps[n] + 2) begin
          error(n, t, $sformatf("seq %0d reached lnk_out %0d ps after acceptance, limit %0d cycles", data[93:82], t - w.accept_ps, latency_limit_cycles));
        end
      end
      return w;
    endfunction

    // Completions
    function cpl_rec new_completion(int n, bit [31:0] data, write_rec w);
      cpl_rec c = new();
      c.port = n;
      c.data = data;
      c.write = w;
      if (cpl_by_tag[n].exists(int'(data[15:0]))) error(n, 0, $sformatf("bench reused completion tag %h", data[15:0]));
      cpl_by_tag[n][int'(data[15:0])] = c;
      return c;
    endfunction

    function int marked_in_flight(int n);
      int count = 0;
      foreach (cpl_by_tag[n][tag]) begin
        if (cpl_by_tag[n][tag].accepted && cpl_by_tag[n][tag].data[31] && !cpl_by_tag[n][tag].may_drop) count++;
      end
      return count;
    endfunction

    function void cpl_accepted(int n, cpl_rec c, longint t);
      c.accepted = 1;
      c.accept_ps = t;
      if (in_core_reset) begin
        c.may_drop = 1;
        return;
      end
      c.may_drop = 0;
      if (c.data[31]) ports[n].marked_accepted++;
      else if (unmarked_limit_cycles > 0 && marked_in_flight(n) <= 10) c.deadline_ps = t + unmarked_limit_cycles * core_period_ps;
    endfunction

    function void fabric_completion(int n, bit [63:0] payload, longint t);
      cpl_rec c;
      int tag = int'(payload[15:0]);
      if (payload[63:32] != 0) error(n, t, $sformatf("completion payload upper half %h", payload[63:32]));
      if (!cpl_by_tag[n].exists(tag)) begin
        error(n, t, $sformatf("fab_rsp completion %h was never sent by the device", payload[31:0]));
        return;
      end
      c = cpl_by_tag[n][tag];
      if (!c.accepted) error(n, t, $sformatf("fab_rsp completion %h before its acceptance on lnk_cpl", payload[31:0]));
      if (c.data != payload[31:0]) error(n, t, $sformatf("completion changed from %h to %h", c.data, payload[31:0]));
      if (t > c.deadline_ps) error(n, t, $sformatf("unmarked completion %h took %0d ps", c.data, t - c.accept_ps));
      if (c.data[31] && c.write != null && c.write.epoch == epoch && !c.may_drop) hold_check(n, c, t);
      c.fabric_ps = t;
      cpl_by_tag[n].delete(tag);
    endfunction

    // A marked completion waits for the response of a claim that its write can have met
    function void hold_check(int n, cpl_rec c, longint t);
      write_rec w = c.write;
      bit [45:0] line = header_line(w.header);
      bit released = 0;
      bit candidate = 0;
      if (snoops_by_line.exists(line)) begin
        snoop_rec on_line[$] = snoops_by_line[line];
        foreach (on_line[i]) begin
          snoop_rec s = on_line[i];
          if (s.epoch != epoch) continue;
          if (s.snoop_ps <= w.out_ps && (s.device_ps < 0 || s.device_ps >= w.accept_ps)) begin
            candidate = 1;
            if (s.host_ps >= 0 && s.host_ps < t) released = 1;
          end
        end
      end
      if (!candidate) error(n, t, $sformatf("marked completion %h has no claim that its write could meet", c.data));
      else if (!released) error(n, t, $sformatf("marked completion %h returned before the snoop response of its claim on line %h", c.data, line));
    endfunction

    // Snoops
    function snoop_rec snoop_accepted(int n, bit [63:0] data, longint t);
      snoop_rec s = new();
      s.port = n;
      s.epoch = epoch;
      s.device_id = data[57:46];
      s.opcode = data[63:58];
      s.line = data[45:0];
      s.snoop_ps = t;
      if (in_core_reset) begin
        s.may_drop = 1;
        return s;
      end
      ports[n].pending_snoops.push_back(s);
      snoops_by_line[s.line].push_back(s);
      open_snoops.push_back(s);
      return s;
    endfunction

    function snoop_rec fabric_snoop(int n, bit [63:0] payload, longint t);
      port_model p = ports[n];
      snoop_rec s = null;
      int slot;
      int found = -1;
      if (payload[57:50] != 0) error(n, t, $sformatf("snoop id to the fabric %h has upper bits set", payload[57:46]));
      slot = int'(payload[49:46]);
      foreach (p.pending_snoops[i]) begin
        if (p.pending_snoops[i].line == payload[45:0] && p.pending_snoops[i].opcode == payload[63:58]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        error(n, t, $sformatf("fab_rsp snoop %h was never sent by the device", payload));
        return null;
      end
      s = p.pending_snoops[found];
      p.pending_snoops.delete(found);
      // A snoop whose claim cannot have been written before its link reset ended is dropped: a claim in
      // flight at the reset completes, and one answered hit is not sent again (Interface specification, Resets)
      if (s.set_held_at_link_reset) begin
        error(n, t, $sformatf("snoop on line %h, pending at a link reset while another claim held its set until after the reset, reached the fabric", s.line));
      end
      if (p.slot_snoop[slot] != null) error(n, t, $sformatf("snoop slot %0d reused while its snoop is outstanding", slot));
      p.slot_snoop[slot] = s;
      s.slot = slot;
      s.fabric_ps = t;
      return s;
    endfunction

    function bit [19:0] take_status();
      bit [19:0] status = 20'(status_next);
      status_next++;
      return status;
    endfunction

    function void host_response_accepted(int n, snoop_rec s, bit [31:0] data, longint t);
      port_model p = ports[n];
      if (s == null) begin
        p.junk_count++;
        return;
      end
      if (s.epoch != epoch) return;
      s.host_ps = t;
      s.status = data[19:0];
      snoop_by_status[int'(data[19:0])] = s;
      if (p.slot_snoop[s.slot] == s) p.slot_snoop[s.slot] = null;
    endfunction

    function void lnk_srsp(int n, bit [31:0] data, longint t);
      snoop_rec s;
      int status = int'(data[19:0]);
      if (in_core_reset) begin
        if (t > core_reset_assert_ps + 4 * link_period_ps[n]) error(n, t, "lnk_srsp transfer during core reset");
        return;
      end
      if (!snoop_by_status.exists(status)) begin
        error(n, t, $sformatf("lnk_srsp %h matches no snoop response from the host", data));
        return;
      end
      s = snoop_by_status[status];
      snoop_by_status.delete(status);
      if (s.port != n) error(n, t, $sformatf("lnk_srsp %h belongs to port %0d", data, s.port));
      if (s.before_link_reset) error(n, t, $sformatf("response %h to a snoop from before the link reset reached the device", data));
      if (s.epoch != epoch) error(n, t, $sformatf("response %h to a snoop from before the core reset reached the device", data));
      if (data[31:20] != s.device_id) error(n, t, $sformatf("lnk_srsp id %h, device sent %h", data[31:20], s.device_id));
      if (srsp_limit_cycles > 0 && t > s.host_ps + srsp_limit_cycles * core_period_ps) begin
        error(n, t, $sformatf("snoop response %h took %0d ps from fab_srsp to lnk_srsp", data, t - s.host_ps));
      end
      s.device_ps = t;
    endfunction

    // Configuration responses
    function void cfg_response(int n, bit [63:0] payload, longint t);
      port_model p = ports[n];
      cfg_rec c;
      if (p.cfg_pending.size() == 0) begin
        error(n, t, $sformatf("configuration response %h with no packet outstanding", payload));
        return;
      end
      c = p.cfg_pending.pop_front();
      c.done = 1;
      c.response_ps = t;
      c.refused = payload[46];
      c.read_data = payload[31:0];
      if (payload[63:48] != c.tag || payload[47] != c.write || payload[45:40] != 0 || payload[39:32] != c.address) begin
        error(n, t, $sformatf("configuration response %h for tag %h write %0d address %h", payload, c.tag, c.write, c.address));
      end
      if (c.expect_refused != 2 && payload[46] != c.expect_refused[0]) begin
        error(n, t, $sformatf("configuration %s of address %h refused=%0d, expected %0d", c.write ? "write" : "read", c.address, payload[46], c.expect_refused));
      end
      if (c.write && payload[31:0] != c.data) error(n, t, $sformatf("write response data %h, packet had %h", payload[31:0], c.data));
      if (!c.write && c.check_data && payload[31:0] != c.expect_data) begin
        error(n, t, $sformatf("read of address %h returned %h, expected %h", c.address, payload[31:0], c.expect_data));
      end
      if (c.write && !payload[46]) begin
        if (c.address == 8'h00) enable_written(c, t);
        if (c.address == 8'h01) begin
          key_before = key_now;
          key_now = c.data[10:0];
          key_change_ps = t;
        end
      end
      if (c.write && payload[46] && c.address == 8'h01) key_refused_count++;
    endfunction

    function void enable_written(cfg_rec c, longint t);
      for (int n = 0; n < PORTS; n++) begin
        port_model p = ports[n];
        if (enable_mask[n] && !c.data[n]) begin
          p.disable_possible_start.push_back(c.accept_ps);
          p.disable_possible_end.push_back(NEVER);
          p.disable_sure_start.push_back(t);
          p.disable_sure_end.push_back(NEVER);
        end
        if (!enable_mask[n] && c.data[n]) begin
          p.disable_possible_end[p.disable_possible_end.size() - 1] = t;
          p.disable_sure_end[p.disable_sure_end.size() - 1] = c.accept_ps;
        end
      end
      enable_mask = c.data[7:0];
    endfunction

    // Drain state
    function int open_items(longint t, ref string first);
      int count = 0;
      first = "";
      for (int n = 0; n < PORTS; n++) begin
        port_model p = ports[n];
        for (int j = p.out_next; j < p.sent_count; j++) begin
          write_rec w = p.writes[j];
          if (w.accept_ps < 0) begin
            count++;
            if (first == "") first = $sformatf("port %0d seq %0d not yet accepted", n, j);
          end else if (!disabled_possible(p, w.accept_ps, t) && !link_reset_possible(p, w.accept_ps, t)) begin
            count++;
            if (first == "") first = $sformatf("port %0d seq %0d not out", n, header_seq(w.header));
          end
        end
        foreach (p.pending_snoops[i]) begin
          if (!p.pending_snoops[i].may_drop) begin
            count++;
            if (first == "") first = $sformatf("port %0d snoop line %h not passed to the fabric", n, p.pending_snoops[i].line);
          end
        end
        foreach (p.slot_snoop[s]) begin
          if (p.slot_snoop[s] != null) begin
            count++;
            if (first == "") first = $sformatf("port %0d slot %0d not answered by the host", n, s);
          end
        end
        foreach (cpl_by_tag[n][tag]) begin
          if (!cpl_by_tag[n][tag].may_drop) begin
            count++;
            if (first == "") begin
              if (cpl_by_tag[n][tag].accepted) first = $sformatf("port %0d completion %h taken on lnk_cpl at %0d ps not returned", n, cpl_by_tag[n][tag].data, cpl_by_tag[n][tag].accept_ps);
              else first = $sformatf("port %0d completion %h not taken on lnk_cpl", n, cpl_by_tag[n][tag].data);
            end
          end
        end
        if (p.cfg_pending.size() != 0) begin
          count++;
          if (first == "") first = $sformatf("port %0d configuration response missing", n);
        end
      end
      foreach (snoop_by_status[status]) begin
        snoop_rec s = snoop_by_status[status];
        if (!s.before_link_reset && s.epoch == epoch) begin
          count++;
          if (first == "") first = $sformatf("port %0d snoop response %h not delivered to the device", s.port, status);
        end
      end
      return count;
    endfunction

    function void finish_writes(longint t);
      for (int n = 0; n < PORTS; n++) begin
        port_model p = ports[n];
        if (p.out_next < p.sent_count) resolve_missing(p, p.out_next, p.sent_count, t);
        p.out_next = p.sent_count;
      end
    endfunction

    // Register audit after drain
    function void audit(bit [31:0] global_regs[5], bit [31:0] counters[PORTS][8], longint t);
      int maximum = 0;
      int minimum = 32'h7fffffff;
      if (global_regs[0] != {24'h0, enable_mask}) error(-1, t, $sformatf("port_enable reads %h, expected %h", global_regs[0], enable_mask));
      if (global_regs[1] != {21'h0, key_now}) error(-1, t, $sformatf("hash_key reads %h, expected %h", global_regs[1], key_now));
      if (global_regs[2] != 0) error(-1, t, $sformatf("claim_count reads %0d after drain", global_regs[2]));
      if (global_regs[3] != 32'(key_refused_count)) error(-1, t, $sformatf("key_refused reads %0d, expected %0d", global_regs[3], key_refused_count));
      if (global_regs[4] != 0) error(-1, t, $sformatf("parity_errors reads %0d", global_regs[4]));
      for (int n = 0; n < PORTS; n++) begin
        port_model p = ports[n];
        int merged = int'(counters[n][0]);
        int lost = int'(counters[n][1]);
        int late = int'(counters[n][2]);
        int dropped = int'(counters[n][3]);
        int disabled = int'(counters[n][4]);
        int link_reset = int'(counters[n][5]);
        int free_errors = int'(counters[n][6]);
        int held = int'(counters[n][7]);
        int lost_min = p.lost_unaccepted + p.lost_accepted;
        bit had_disable = p.disable_possible_start.size() != 0;
        bit had_link_reset = p.link_reset_assert.size() != 0;
        $display("NOTE port %0d counters merged %0d lost %0d late %0d dropped %0d disabled %0d link_reset %0d free_errors %0d held %0d (lnk_out %0d)",
                 n, merged, lost, late, dropped, disabled, link_reset, free_errors, held, p.out_count);
        for (int k = 0; k < 8; k++) begin
          if (counters[n][k][31:16] != 0) error(n, t, $sformatf("counter %0d reads %h, upper bits set", k, counters[n][k]));
        end
        if (merged + lost != p.sent_count % 65536) error(n, t, $sformatf("merged %0d + lost %0d differ from %0d sequence numbers sent", merged, lost, p.sent_count));
        if (lost < lost_min || lost > lost_min + p.ambiguous) error(n, t, $sformatf("lost reads %0d, expected %0d to %0d", lost, lost_min, lost_min + p.ambiguous));
        if (!had_link_reset && late + dropped != lost + p.junk_count) error(n, t, $sformatf("late %0d + dropped %0d differ from lost %0d + %0d dropped headers and responses", late, dropped, lost, p.junk_count));
        if (had_link_reset && (late + dropped < lost + p.junk_count || late + dropped > lost + p.junk_count + p.snoops_may_drop)) begin
          error(n, t, $sformatf("late %0d + dropped %0d, expected lost %0d + %0d up to %0d more", late, dropped, lost, p.junk_count, p.snoops_may_drop));
        end
        if (late > lost) error(n, t, $sformatf("late %0d exceeds lost %0d", late, lost));
        if (!had_disable && disabled != 0) error(n, t, $sformatf("disabled reads %0d, the port was never disabled", disabled));
        if (!had_link_reset && link_reset != 0) error(n, t, $sformatf("link_reset reads %0d with no link reset", link_reset));
        if (!had_link_reset && p.out_count + disabled != merged) error(n, t, $sformatf("lnk_out %0d + disabled %0d differ from merged %0d", p.out_count, disabled, merged));
        if (had_link_reset) begin
          int gone = merged - p.out_count - disabled;
          if (gone < 0 || link_reset > gone + p.marked_may_drop || link_reset + 16 < gone) begin
            error(n, t, $sformatf("link_reset reads %0d with %0d merged writes missing from lnk_out", link_reset, gone));
          end
        end
        if (free_errors != 0) error(n, t, $sformatf("free_errors reads %0d", free_errors));
        if (held > p.marked_accepted || held < p.marked_accepted - p.marked_may_drop) begin
          error(n, t, $sformatf("held reads %0d, %0d marked completions were taken (%0d may be dropped)", held, p.marked_accepted, p.marked_may_drop));
        end
        if (p.out_count > maximum) maximum = p.out_count;
        if (p.out_count < minimum) minimum = p.out_count;
      end
      if (check_fairness && minimum * 10 < maximum * 8) error(-1, t, $sformatf("writes per port on one bank range from %0d to %0d", minimum, maximum));
    endfunction
  endclass

  // Stimulus settings, per port where it matters
  class uwt_knobs;
    int traffic_percent[PORTS];
    int skew_min[PORTS];
    int skew_max[PORTS];
    int plane1_percent[PORTS];
    int stream_min[PORTS];
    int stream_max[PORTS];
    int line_mode[PORTS];
    int fixed_bank[PORTS];
    int junk_permille[PORTS];
    int queue_limit;
    int fab_ready_percent[PORTS];
    int host_delay_min[PORTS];
    int host_delay_max[PORTS];
    int host_delay_for_line[bit [45:0]][$];
    bit [11:0] snoop_id_for_line[bit [45:0]];
    int bogus_srsp_permille[PORTS];
    int out_ready_percent[PORTS];
    int srsp_ready_percent[PORTS];
    int cpl_delay_min[PORTS];
    int cpl_delay_max[PORTS];
    int snoop_gap_min[PORTS];
    int snoop_gap_max[PORTS];
    int snoop_mode[PORTS];
    int snoop_outstanding_max[PORTS];
    bit [45:0] hot_lines[$];
    bit [45:0] snoop_requests[PORTS][$];
    bit [45:0] recent_lines[PORTS][$];

    // Device items held valid across a reset edge
    longint held_at_ps[PORTS];
    cpl_rec held_cpl[PORTS];
    bit [45:0] held_snoop_line[PORTS];
    longint held_taken_ps[PORTS][2];

    function new();
      queue_limit = 48;
      for (int n = 0; n < PORTS; n++) begin
        traffic_percent[n] = 0;
        skew_min[n] = 0;
        skew_max[n] = 0;
        plane1_percent[n] = 50;
        stream_min[n] = 16;
        stream_max[n] = 96;
        line_mode[n] = 0;
        fixed_bank[n] = 0;
        junk_permille[n] = 0;
        fab_ready_percent[n] = 100;
        host_delay_min[n] = 20;
        host_delay_max[n] = 60;
        bogus_srsp_permille[n] = 0;
        out_ready_percent[n] = 100;
        srsp_ready_percent[n] = 100;
        cpl_delay_min[n] = 400;
        cpl_delay_max[n] = 600;
        snoop_gap_min[n] = 0;
        snoop_gap_max[n] = 0;
        snoop_mode[n] = 0;
        snoop_outstanding_max[n] = 8;
        held_at_ps[n] = 0;
        held_cpl[n] = null;
        held_snoop_line[n] = '0;
        held_taken_ps[n][0] = -1;
        held_taken_ps[n][1] = -1;
      end
    endfunction

    function bit [45:0] random_line();
      return {14'($urandom), $urandom};
    endfunction

    function bit [45:0] pick_hot_line();
      if (hot_lines.size() == 0) return random_line();
      return hot_lines[$urandom_range(hot_lines.size() - 1)];
    endfunction
  endclass

  uwt_ref_model model;
  uwt_knobs knobs;

endpackage
