`timescale 1ns/1ps
// Wraps the bench and dumps every port of the design under test, so that two checkouts' runs can be compared
// value by value and time by time (make bench_trace).
module port_trace_tb;
  molokai_tb tb ();
  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path))
      path = "ports.vcd";
    $dumpfile(path);
    $dumpvars(1, tb.dut);
  end
endmodule
