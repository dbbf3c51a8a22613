// ----------------------------------------------------------------------------
// power_stop.sv    Ends a netlist bench run at a given time
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// A second top beside the testbench. Toggle counts always start at time 0,
// so two runs ended at a window's start and at its end give the window's
// activity by difference.
module power_stop;

  realtime to_ns;

  initial begin
    if ($value$plusargs("power_to_ns=%f", to_ns)) begin
      #(to_ns);
      $display("POWER STOP AT %0.3f", $realtime);
      $finish(0);
    end
  end

endmodule
