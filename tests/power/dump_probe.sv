// the dump stays empty unless the bench is built with --trace
module power_dump_probe;
  real from_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("dump_file=%s", file_name))
      file_name = "core.vcd";
    #(from_ns * 1ns);
    $dumpfile(file_name);
    $dumpvars(0, agadez_tb.dut.u_core);
  end
endmodule

bind agadez_tb power_dump_probe u_power_dump ();
