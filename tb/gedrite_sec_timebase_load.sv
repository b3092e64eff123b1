// Simulation only. The wrap run needs the timebase a few thousand cycles before 2^32, and the only other
// way there is to clock the design for 36 s, so this module writes the register when the bench asks.
module gedrite_sec_timebase_load;

  always @(gedrite_sec_tb.timebase_load) begin
    gedrite_sec_tb.dut.u_timebase.timebase = gedrite_sec_tb.timebase_load_value;
    gedrite_sec_tb.timebase_loaded = 1'b1;
  end

endmodule

bind gedrite_sec_tb gedrite_sec_timebase_load u_timebase_load ();
