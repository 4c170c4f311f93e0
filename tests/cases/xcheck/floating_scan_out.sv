// Scan outputs left unknown

module floating_scan_out;

  // Float scan_out once reset has acted
  initial begin
    #50;
    force kumquat_bsel_tb.scan_out = 16'bx;
  end

endmodule
