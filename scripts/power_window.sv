`timescale 1ns/1ps

module power_window;
  int  released_at_start;
  int  window_cycles;
  int  start_cycle;
  int  start_beats;
  int  start_released;
  bit  stop_at_end;

  initial begin
    if (!$value$plusargs("window_released=%d", released_at_start))
      released_at_start = 300;
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 2400;
    stop_at_end = $test$plusargs("window_stop");

    // OPENING
    // The bench opens its throughput window at the first clk_phy falling edge with 300 bursts released.
    do
      @(negedge lrc_tb.clk_phy);
    while (lrc_tb.released_count < released_at_start);
    start_cycle = lrc_tb.core_cycle;
    start_beats = lrc_tb.beats_total;
    start_released = lrc_tb.released_count;
    $display("POWER WINDOW START %0d ps, clk_core cycle %0d, %0d bursts released", longint'($realtime * 1000.0),
             start_cycle, start_released);

    // CLOSING
    do
      @(negedge lrc_tb.clk_phy);
    while (lrc_tb.core_cycle - start_cycle < window_cycles);
    $display("POWER WINDOW END %0d ps, %0d clk_core cycles, %0d beats, %0d bursts released", longint'($realtime * 1000.0),
             lrc_tb.core_cycle - start_cycle, lrc_tb.beats_total - start_beats,
             lrc_tb.released_count - start_released);

    // The activity run ends here, so that the simulator's activity file covers the window alone.
    if (stop_at_end)
      $finish;
  end
endmodule
