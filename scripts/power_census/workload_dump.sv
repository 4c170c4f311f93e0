// Workload dump for the power census

module power_census_dump;

  string path;

  // Dump the design from the first cycle on
  initial begin
    if (!$value$plusargs("dump=%s", path)) begin
      path = "workload.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, kumquat_bsel_tb.dut);
  end

endmodule

bind kumquat_bsel_tb power_census_dump u_power_census_dump ();
