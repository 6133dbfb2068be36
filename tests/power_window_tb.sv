// The testbench in one of its runs, ended at the end of a power window (+window_to_ns)
module power_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

  fct_tb bench ();

  real window_to_ns;

  initial begin
    if ($value$plusargs("window_to_ns=%f", window_to_ns)) begin
      #(window_to_ns);
      $display("WINDOW END %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
