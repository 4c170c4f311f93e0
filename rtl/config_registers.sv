// Configuration registers

module config_registers (
  input  logic       clk,
  input  logic       reset,
  input  logic       packet_valid,
  input  logic [3:0] packet_shift,
  input  logic [2:0] packet_k,
  input  logic       packet_restart,
  input  logic       open,
  input  logic       discard,
  output logic [3:0] beat_shift,
  output logic [2:0] beat_k,
  output logic       beat_restart
);

  import kumquat_pkg::*;

  logic       pending_valid;
  logic [3:0] pending_shift;
  logic [2:0] pending_k;
  logic       pending_restart;
  logic [3:0] active_shift;
  logic [2:0] active_k;
  logic       active_restart;
  logic       take_pending;
  logic       carry_restart;

  // Settings of the beat in the keep stage
  assign take_pending = open && pending_valid;
  assign beat_shift = take_pending ? pending_shift : active_shift;
  assign beat_k = take_pending ? pending_k : active_k;
  assign beat_restart = open ? pending_restart : active_restart;

  // A discarded occasion hands its restart on to the next occasion that opens
  assign carry_restart = discard && beat_restart;

  // A packet waits as pending until a fill opens. Restart bits of packets that meet there are ORed.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_restart <= 1'b0;
      active_shift <= SHIFT_DEFAULT;
      active_k <= K_DEFAULT;
      active_restart <= 1'b0;
    end else if (packet_valid) begin
      pending_valid <= 1'b1;
      pending_restart <= pending_restart | packet_restart;
    end else if (open) begin
      pending_valid <= 1'b0;
      pending_restart <= carry_restart;
      active_shift <= beat_shift;
      active_k <= beat_k;
      active_restart <= beat_restart;
    end else if (carry_restart) begin
      pending_restart <= 1'b1;
    end
  end

  // Store pending fields
  always_ff @(posedge clk) begin
    if (packet_valid) begin
      pending_shift <= packet_shift;
      pending_k <= packet_k;
    end
  end

endmodule
