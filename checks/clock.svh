// Free-running clock

// Run a clock from its first rising edge
task automatic run_clock(ref logic clock, input realtime first_rise, input realtime half_period);
  #(first_rise);
  forever begin
    clock = 1'b1;
    #(half_period);
    clock = 1'b0;
    #(half_period);
  end
endtask
