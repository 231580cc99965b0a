`timescale 1ns/1ps

module occ_checker #(
  parameter string   NAME        = "occ",
  parameter realtime FUNC_PERIOD = 1.0,
  parameter realtime SCAN_PERIOD = 10.0
) (
  input logic clk_out,
  input logic clk_func,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic occ_enable,
  input logic armed,
  input logic done
);

  localparam realtime TOLERANCE = 0.002;
  localparam realtime SHORTEST_ALLOWED = ((FUNC_PERIOD < SCAN_PERIOD) ? FUNC_PERIOD : SCAN_PERIOD) / 2.0;
  localparam realtime SHORTEST_CAPTURE_WINDOW = 6.0 * FUNC_PERIOD;

  typedef enum logic [1:0] {
    MODE_FUNC,
    MODE_SHIFT,
    MODE_CAPTURE
  } mode_t;

  int errors;
  int pulses;
  realtime last_edge;
  bit have_edge;
  realtime shortest_high;
  realtime shortest_low;

  mode_t mode;
  realtime window_start;
  bit window_from_shift;
  bit window_enabled;
  int window_out_pulses;
  int window_func_pulses;
  int window_scan_pulses;
  realtime rise_time [2];
  realtime high_width [2];
  bit shifted_since_func;

  int captures;
  int captures_enabled;
  int shift_windows;

  initial begin
    errors = 0;
    pulses = 0;
    have_edge = 0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    captures = 0;
    captures_enabled = 0;
    shift_windows = 0;
    shifted_since_func = 0;
    mode = MODE_FUNC;
    open_window(MODE_FUNC, 0);
  end

  function automatic mode_t mode_now();
    if (test_mode !== 1'b1) begin
      return MODE_FUNC;
    end
    if (scan_en === 1'b1) begin
      return MODE_SHIFT;
    end
    return MODE_CAPTURE;
  endfunction

  function automatic string mode_name(mode_t value);
    case (value)
      MODE_SHIFT: return "shift";
      MODE_CAPTURE: return "capture";
      default: return "func";
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("occ %s: error at %0.3f ns: %s", NAME, $realtime, message);
  endfunction

  function automatic void open_window(mode_t next_mode, bit from_shift);
    mode = next_mode;
    window_start = $realtime;
    window_from_shift = from_shift;
    window_enabled = occ_enable;
    window_out_pulses = 0;
    window_func_pulses = 0;
    window_scan_pulses = 0;
  endfunction

  // window judgement
  function automatic void close_window();
    realtime length;
    int expected;
    length = $realtime - window_start;
    if (!armed) begin
      return;
    end
    case (mode)
      MODE_CAPTURE: begin
        // A capture entered straight from func loads no pattern, so only its
        // pulse widths are judged.
        if (length == 0.0 || !window_from_shift) begin
          return;
        end
        captures++;
        if (window_enabled) begin
          captures_enabled++;
        end
        expected = window_enabled ? 2 : 0;
        if (length < SHORTEST_CAPTURE_WINDOW) begin
          fail($sformatf("capture window of %0.3f ns is shorter than six clock periods", length));
        end
        if (window_out_pulses != expected) begin
          fail($sformatf("capture gave %0d pulses, expected %0d", window_out_pulses, expected));
        end else if (expected == 2) begin
          for (int index = 0; index < 2; index++) begin
            if (high_width[index] < FUNC_PERIOD / 2.0 - TOLERANCE || high_width[index] > FUNC_PERIOD / 2.0 + TOLERANCE) begin
              fail($sformatf("capture pulse %0d high for %0.3f ns", index + 1, high_width[index]));
            end
          end
          if (rise_time[1] - rise_time[0] < FUNC_PERIOD - TOLERANCE || rise_time[1] - rise_time[0] > FUNC_PERIOD + TOLERANCE) begin
            fail($sformatf("capture pulses %0.3f ns apart", rise_time[1] - rise_time[0]));
          end
        end
      end
      MODE_SHIFT: begin
        // The first shift after func may lose a few scan_clk pulses while the
        // handshake settles. Every later shift must pass them all.
        shift_windows++;
        if (shifted_since_func && window_out_pulses != window_scan_pulses) begin
          fail($sformatf("shift passed %0d of %0d scan_clk pulses", window_out_pulses, window_scan_pulses));
        end
        shifted_since_func = 1;
      end
      default: begin
        shifted_since_func = 0;
        if (window_out_pulses + 4 < window_func_pulses) begin
          fail($sformatf("func passed %0d of %0d clock pulses", window_out_pulses, window_func_pulses));
        end
      end
    endcase
  endfunction

  // mode changes
  always @(test_mode or scan_en) begin
    mode_t next_mode;
    next_mode = mode_now();
    if (next_mode != mode) begin
      close_window();
      open_window(next_mode, mode == MODE_SHIFT);
    end
  end

  always @(posedge armed) begin
    open_window(mode_now(), 0);
  end

  always @(occ_enable) begin
    if (armed && mode == MODE_CAPTURE && window_from_shift) begin
      fail("occ_enable changed during capture");
    end
  end

  // pulse widths
  always @(clk_out) begin
    realtime width;
    if (armed) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        fail($sformatf("clk_out is %b", clk_out));
      end else begin
        if (have_edge) begin
          width = $realtime - last_edge;
          if (clk_out) begin
            if (width < shortest_low) begin
              shortest_low = width;
            end
          end else begin
            if (width < shortest_high) begin
              shortest_high = width;
            end
          end
          if (width < SHORTEST_ALLOWED - TOLERANCE) begin
            fail($sformatf("%s for %0.3f ns in %s", clk_out ? "low" : "high", width, mode_name(mode)));
          end
        end
        if (clk_out) begin
          pulses++;
          if (window_out_pulses < 2) begin
            rise_time[window_out_pulses] = $realtime;
          end
          window_out_pulses++;
        end else if (have_edge && window_out_pulses >= 1 && window_out_pulses <= 2) begin
          high_width[window_out_pulses-1] = $realtime - last_edge;
        end
        last_edge = $realtime;
        have_edge = 1;
      end
    end
  end

  always @(posedge clk_func) begin
    window_func_pulses++;
  end

  always @(posedge scan_clk) begin
    window_scan_pulses++;
  end

  // summary
  always @(posedge done) begin
    close_window();
    if (captures_enabled == 0 || captures == captures_enabled) begin
      fail("the run had no enabled or no disabled capture");
    end
    if (errors == 0) begin
      $display("occ %s: PASS  captures %0d (%0d enabled)  shift windows %0d  pulses %0d  shortest high %0.3f ns  shortest low %0.3f ns",
               NAME, captures, captures_enabled, shift_windows, pulses, shortest_high, shortest_low);
    end else begin
      $display("occ %s: FAIL  %0d errors  captures %0d (%0d enabled)  pulses %0d  shortest high %0.3f ns  shortest low %0.3f ns",
               NAME, errors, captures, captures_enabled, pulses, shortest_high, shortest_low);
      $error("occ %s failed", NAME);
    end
  end

endmodule
