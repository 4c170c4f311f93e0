// Cells and macro pins left as black boxes

// Clock gate cell, turned into an enable before the proof
(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

// Beam buffer macro pins, as the macro reads them
(* blackbox *)
module proof_memory_256 (
  input          access,
  input          store,
  input  [7:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);
endmodule

// Correlation macro pins, as the macro reads them
(* blackbox *)
module proof_memory_128 (
  input          access,
  input          store,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
);
endmodule
