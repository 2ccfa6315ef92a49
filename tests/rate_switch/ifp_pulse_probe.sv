`timescale 1ns / 1ps

// Shortest high and low phases seen at one clock pin
module ifp_pulse_probe #(
  parameter string PIN     = "",
  parameter string KIND    = "",
  parameter string UNIT    = "",
  parameter string ARRIVAL = ""
) (
  input logic    clk,
  input logic    measuring,
  input logic    report,
  input var real limit_ns
);

  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime min_high_at = 0.0;
  realtime min_low_at = 0.0;
  realtime first_high = 0.0;
  realtime first_low = 0.0;
  int      edges = 0;
  int      unknown_edges = 0;
  int      short_pulses = 0;

  always @(clk) begin
    if (measuring) begin
      if (clk === 1'b1) begin
        if (last_fall >= 0.0) begin
          if ($realtime - last_fall < min_low) begin
            min_low = $realtime - last_fall;
            min_low_at = last_fall;
          end
          if ($realtime - last_fall < limit_ns) short_pulses++;
          if (first_low == 0.0) first_low = $realtime - last_fall;
        end
        last_rise = $realtime;
        edges++;
      end else if (clk === 1'b0) begin
        if (last_rise >= 0.0) begin
          if ($realtime - last_rise < min_high) begin
            min_high = $realtime - last_rise;
            min_high_at = last_rise;
          end
          if ($realtime - last_rise < limit_ns) short_pulses++;
          if (first_high == 0.0) first_high = $realtime - last_rise;
        end
        last_fall = $realtime;
        edges++;
      end else begin
        unknown_edges++;
        if (unknown_edges <= 3) $display("%.3f ns: %s is %b", $realtime, PIN, clk);
      end
    end
  end

  // A pin that hardly toggled saw no clock, so its figures mean nothing
  always @(posedge report) begin
    $display("pulse\t%s\t%s\t%s\t%s\t%.4f\t%.3f\t%.4f\t%.3f\t%0d\t%0d\t%0d\t%.4f\t%.4f",
             PIN, KIND, UNIT, ARRIVAL, min_high, min_high_at, min_low, min_low_at,
             edges, unknown_edges, short_pulses, first_high, first_low);
    if (short_pulses > 0 || unknown_edges > 0 || edges < 100) begin
      $error("%s: %0d pulses under %g ns, %0d unknown edges, %0d edges", PIN, short_pulses, limit_ns,
             unknown_edges, edges);
    end
  end

endmodule
