`timescale 1ns/1ps

module xcheck_waves;
  string file;
  real   stop;

  // The bench, pos_top and each pos_port at depth 1 hold every net of the netlists
  initial begin
    if ($value$plusargs("waves=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, pos_top_xcheck_tb.dut);
      $dumpvars(1, pos_top_xcheck_tb.dut.u_port0);
      $dumpvars(1, pos_top_xcheck_tb.dut.u_port1);
      $dumpvars(1, pos_top_xcheck_tb.dut.u_port2);
      $dumpvars(1, pos_top_xcheck_tb.dut.u_port3);
    end
    if ($value$plusargs("stop_ns=%f", stop)) begin
      #(stop * 1ns);
      $display("XCHECK STOPPED at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
