module power_window;
  string  file;
  longint start_ns;
  longint length_ns;

  // the dump holds the window alone, so its first and last time steps bound it
  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) file = "window.vcd";
    if (!$value$plusargs("power_start_ns=%d", start_ns)) start_ns = 150000;
    if (!$value$plusargs("power_ns=%d", length_ns)) length_ns = 51400;
    #(start_ns * 1ns);
    $dumpfile(file);
    $dumpvars(0, pam_tb.dut);
    #(length_ns * 1ns);
    $dumpoff;
    $dumpflush;
  end
endmodule
