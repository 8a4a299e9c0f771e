// Activity trace of the testbench over the idle or the workload window of its run.
module power_trace;
  string path;
  string window;

  // WINDOW MARKERS
  // The idle window is the run's quiet phase, commas only on every link after the first burst has left.
  // The workload window is its steady phase, every link at full rate after the backlog has drained.
  wire idle_window = dcc_tb_pkg::quiet_required != 0;
  wire workload_window = dcc_tb_pkg::steady_phase;

  // The dump opens with the window, so that the file holds little more than the window itself.
  initial begin
    if ($value$plusargs("power_vcd=%s", path)) begin
      if (!$value$plusargs("power_window=%s", window)) window = "";
      case (window)
        "idle": wait (idle_window);
        "workload": wait (workload_window);
        default: $fatal(1, "power_window must be idle or workload, not '%s'", window);
      endcase
      $dumpfile(path);
      $dumpvars(0);
    end
  end
endmodule

bind dcc_tb power_trace u_power_trace ();
