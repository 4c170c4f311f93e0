// Macro wrappers of the part proofs

// A single-port macro ignores its address while idle and its write data while it reads, so those pins are
// zeroed here and compared only where the macro uses them.
module sram_256x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  proof_memory_256 u_macro (
    .access     (enable),
    .store      (enable && write),
    .address    (enable ? address : 8'd0),
    .write_data (enable && write ? write_data : 256'd0),
    .read_data  (read_data)
  );

endmodule

module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  proof_memory_128 u_macro (
    .access     (enable),
    .store      (enable && write),
    .address    (enable ? address : 8'd0),
    .write_data (enable && write ? write_data : 128'd0),
    .read_data  (read_data)
  );

endmodule
