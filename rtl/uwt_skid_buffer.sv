// Two-entry valid/ready register stage with ready and valid from flops

module uwt_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_flop;

  logic in_fire;
  logic main_load;
  logic main_valid_next;
  logic skid_valid_next;

  assign in_fire   = in_valid & ready_flop;
  assign main_load = !main_valid | out_ready;

  always_comb begin
    if (main_load) begin
      main_valid_next = skid_valid | in_fire;
      skid_valid_next = 1'b0;
    end else begin
      main_valid_next = main_valid;
      skid_valid_next = skid_valid | in_fire;
    end
  end

  // Control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // The ready flop clears as soon as the synchronized reset falls, so that
  // the edge after an asserted reset takes nothing. A gate on the pin would
  // put the reset's buffer tree into the output's budget.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= !skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clock) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    // The skid word follows the input while the skid is empty and is only
    // used once it holds a transfer, so neither valid nor ready reaches its
    // enables.
    if (ready_flop) begin
      skid_data <= in_data;
    end
  end

  assign in_ready  = ready_flop;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
