// Scan flip-flop models

// The output updates as a nonblocking assignment, so that every clock pin
// behind the zero-delay tree buffers and clock gates has seen the edge before
// any chain moves.
`define SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(posedge CLK) QN <= !(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`undef SCAN_FLOP
