// Registered valid/ready stage with a one-word skid, ready driven from a flop
//
// The output and skid words load through enables on free-running flops, not
// through clock gates. Both loads depend on out_ready, which comes from a
// partition up to 450 um away or from a fabric port, and a clock gate takes
// its enable several hundred picoseconds before the registers behind it see
// the clock: with gates, the stage missed setup by 348 ps at SS on the gate
// enables (run cts_top_6).

module uwt_fabric_channel #(
  parameter int WIDTH    = 96,
  parameter bit HOLD_OFF = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_hold_off,
  output logic             holding,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] out_data_n;
  logic             take_in;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             holding_next;

  assign take_in   = in_valid & in_ready;
  assign out_free  = ~out_valid | out_ready;
  assign out_load  = out_free & (skid_valid | take_in);
  assign skid_load = ~out_free & take_in;

  assign out_valid_next  = ~out_free | skid_valid | take_in;
  assign skid_valid_next = ~out_free & (skid_valid | take_in);

  // A beat taken with in_hold_off is the last one in the stage until it has left, so the
  // stage holding anything at all means that beat is still waiting. Without HOLD_OFF the
  // flag is constant and synthesis removes it.
  assign holding_next = HOLD_OFF && (holding || (take_in && in_hold_off)) && out_valid_next;

  // Control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      holding    <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      holding    <= holding_next;
    end
  end

  // The ready flop clears as soon as the reset falls, so that the edge after an asserted
  // reset takes nothing.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next & ~holding_next;
    end
  end

  // Data
  // The output word is stored inverted. The kit's flop has only an inverted output, which then
  // drives the pins directly instead of through an inverter on every bit.
  always_ff @(posedge clock) begin
    if (out_load) begin
      out_data_n <= ~(skid_valid ? skid_data : in_data);
    end
  end

  assign out_data = ~out_data_n;

  always_ff @(posedge clock) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
