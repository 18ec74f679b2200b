// Plane merge: restores sequence order of the write headers from both planes
//
// A header whose offset from the head is below MERGE_DEPTH is stored in the
// window slot of its sequence number, and one arriving as the head into an
// empty head slot goes straight to the output register. Headers further ahead
// are held at their plane, and headers behind the head are dropped. A missing
// head is declared lost once any stored header has waited MERGE_DEPTH cycles,
// not counting cycles with pause high.

module uwt_plane_merge #(
  parameter int MERGE_DEPTH = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        pause,

  input  logic        plane0_valid,
  output logic        plane0_ready,
  input  logic [83:0] plane0_header,
  input  logic        plane1_valid,
  output logic        plane1_ready,
  input  logic [83:0] plane1_header,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [81:0] out_write,

  output logic        event_merged,
  output logic        event_lost,
  output logic [1:0]  event_late,
  output logic [1:0]  event_dropped
);

  localparam int SLOTS     = 1 << $clog2(MERGE_DEPTH);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int AGE_BITS  = $clog2(MERGE_DEPTH + 1);
  localparam int ENTRY     = 70;

  // Head and window state
  logic [11:0]          head;
  logic [11-SLOT_BITS:0] head_round_next;
  logic [SLOTS-1:0]     head_select;
  logic [31:0]          lost_record;
  logic [SLOTS-1:0]     slot_valid;
  logic [AGE_BITS-1:0]  slot_age [SLOTS];
  logic [ENTRY-1:0]     slot_entry [SLOTS];

  logic                 merged_valid;
  logic [11:0]          merged_seq;
  logic [ENTRY-1:0]     merged_entry;

  // Classification of both planes
  logic [1:0]           plane_valid;
  logic [83:0]          plane_header [2];
  logic [11:0]          offset [2];
  logic [SLOT_BITS-1:0] plane_slot [2];
  logic [1:0]           is_write;
  logic [1:0]           in_window;
  logic [1:0]           behind;
  logic [1:0]           at_head;
  logic [1:0]           slot_busy;
  logic [1:0]           was_lost;
  logic [1:0]           accept;
  logic [1:0]           late;
  logic [1:0]           drop;

  assign plane_valid     = {plane1_valid, plane0_valid};
  assign plane_header[0] = plane0_header;
  assign plane_header[1] = plane1_header;

  // The window test compares the upper sequence bits with those of the head
  // and of the next slot round, so that no subtraction is on the accept path.
  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    logic [11:0]          seq;
    logic                 same_round;
    logic                 next_round;
    logic                 low_ahead;

    assign seq               = plane_header[plane][81:70];
    assign offset[plane]     = seq - head;
    assign plane_slot[plane] = seq[SLOT_BITS-1:0];
    assign low_ahead         = plane_slot[plane] >= head[SLOT_BITS-1:0];
    assign same_round        = seq[11:SLOT_BITS] == head[11:SLOT_BITS];
    assign next_round        = seq[11:SLOT_BITS] == head_round_next;
    assign is_write[plane]   = plane_header[plane][83:82] == 2'd0;
    assign behind[plane]     = offset[plane][11];
    assign at_head[plane]    = seq == head;
    assign slot_busy[plane]  = slot_valid[plane_slot[plane]];
    assign was_lost[plane]   = (offset[plane][11:5] == 7'h7f) & lost_record[~offset[plane][4:0]];

    if (MERGE_DEPTH == SLOTS) begin : g_full
      assign in_window[plane] = (same_round & low_ahead) | (next_round & !low_ahead);
    end else begin : g_part
      logic [SLOT_BITS-1:0] low_offset;

      assign low_offset       = plane_slot[plane] - head[SLOT_BITS-1:0];
      assign in_window[plane] = ((same_round & low_ahead) | (next_round & !low_ahead))
                              & (low_offset < SLOT_BITS'(MERGE_DEPTH));
    end
  end

  // Plane 1 loses a same-cycle duplicate to plane 0
  assign accept[0] = plane_valid[0] & is_write[0] & in_window[0] & !slot_busy[0];
  assign accept[1] = plane_valid[1] & is_write[1] & in_window[1] & !slot_busy[1]
                   & !(accept[0] & (plane_slot[0] == plane_slot[1]));

  for (genvar plane = 0; plane < 2; plane++) begin : g_outcome
    assign late[plane] = plane_valid[plane] & is_write[plane] & behind[plane] & was_lost[plane];
    assign drop[plane] = plane_valid[plane] & (!is_write[plane]
                       | (behind[plane] & !was_lost[plane])
                       | (in_window[plane] & !accept[plane]));
  end

  // Every header is taken except a write ahead of the window
  assign plane0_ready = !(is_write[0] & !in_window[0] & !behind[0]);
  assign plane1_ready = !(is_write[1] & !in_window[1] & !behind[1]);

  // Head delivery, bypass and loss
  logic                 output_free;
  logic                 head_present;
  logic [SLOTS-1:0]     slot_expired;
  logic                 incoming_head;
  logic [1:0]           bypass;
  logic                 deliver_window;
  logic                 declare_lost;
  logic                 advance;

  // A write at the head into an empty head slot is always accepted, so the
  // loss and bypass decisions need neither the window test nor the slot read.
  logic [1:0]           head_arriving;

  assign output_free      = !merged_valid | out_ready;
  assign head_present     = |(slot_valid & head_select);
  assign deliver_window   = head_present & output_free;
  assign head_arriving[0] = plane_valid[0] & is_write[0] & at_head[0] & !head_present;
  assign head_arriving[1] = plane_valid[1] & is_write[1] & at_head[1] & !head_present & !head_arriving[0];
  assign incoming_head    = |head_arriving;
  assign bypass           = head_arriving & {2{output_free}};
  assign declare_lost   = !head_present & !incoming_head & (|slot_expired);
  assign advance        = deliver_window | (|bypass) | declare_lost;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head            <= '0;
      head_round_next <= (12-SLOT_BITS)'(1);
      head_select     <= SLOTS'(1);
      lost_record     <= '0;
    end else if (advance) begin
      head        <= head + 12'd1;
      head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      if (head_select[SLOTS-1]) begin
        head_round_next <= head_round_next + (12-SLOT_BITS)'(1);
      end
      lost_record <= {lost_record[30:0], declare_lost};
    end
  end

  // Window slots
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_clock;

  // A slot captures every header accepted for it, bypassed or not, so the
  // clock gate stays off the stall path. Only the valid bit sees the bypass.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic from_plane0;
    logic from_plane1;
    logic capture;

    assign from_plane0      = accept[0] & (plane_slot[0] == SLOT_BITS'(slot));
    assign from_plane1      = accept[1] & (plane_slot[1] == SLOT_BITS'(slot));
    assign capture          = from_plane0 | from_plane1;
    assign slot_write[slot] = (from_plane0 & !bypass[0]) | (from_plane1 & !bypass[1]);
    assign slot_expired[slot] = slot_valid[slot] & (slot_age[slot] == AGE_BITS'(MERGE_DEPTH));

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (slot_write[slot]) begin
        slot_valid[slot] <= 1'b1;
      end else if (deliver_window & head_select[slot]) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    // The age counts cycles since the header was stored, except paused ones, and stops at
    // MERGE_DEPTH.
    always_ff @(posedge clock) begin
      if (slot_write[slot]) begin
        slot_age[slot] <= pause ? AGE_BITS'(0) : AGE_BITS'(1);
      end else if (slot_valid[slot] & !slot_expired[slot] & !pause) begin
        slot_age[slot] <= slot_age[slot] + AGE_BITS'(1);
      end
    end

    uwt_clock_gate slot_gate (
      .clock       (clock),
      .enable      (capture),
      .scan_en     (scan_en),
      .gated_clock (slot_clock[slot])
    );

    logic [ENTRY-1:0] stored;

    always_ff @(posedge slot_clock[slot]) begin
      if (from_plane0) begin
        stored <= plane0_header[69:0];
      end else begin
        stored <= plane1_header[69:0];
      end
    end

    assign slot_entry[slot] = stored;
  end

  // Head slot read
  logic [ENTRY-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_entry = head_entry | (slot_entry[slot] & {ENTRY{head_select[slot]}});
    end
  end

  // Output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
    end else if (output_free) begin
      merged_valid <= deliver_window | (|bypass);
    end
  end

  always_ff @(posedge clock) begin
    if (output_free) begin
      merged_seq <= head;
      if (head_arriving[0]) begin
        merged_entry <= plane0_header[69:0];
      end else if (head_arriving[1]) begin
        merged_entry <= plane1_header[69:0];
      end else begin
        merged_entry <= head_entry;
      end
    end
  end

  assign out_valid  = merged_valid;
  assign out_write = {merged_seq, merged_entry};

  // Events
  assign event_merged  = deliver_window | (|bypass);
  assign event_lost    = declare_lost;
  assign event_late    = {1'b0, late[0]} + {1'b0, late[1]};
  assign event_dropped = {1'b0, drop[0]} + {1'b0, drop[1]};

endmodule
