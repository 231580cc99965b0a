`timescale 1ns/1ps

module occ_stimulus #(
  parameter realtime MESH_PERIOD = 1.000,
  parameter realtime LINK_PERIOD = 0.909,
  parameter realtime FAB_PERIOD  = 4.000,
  parameter realtime SCAN_PERIOD = 10.000,
  parameter int      PATTERNS    = 24
) (
  output logic       mesh_clk,
  output logic       link_clk,
  output logic       fab_clk,
  output logic       scan_clk,
  output logic       test_mode,
  output logic       scan_en,
  output logic [2:0] test_occ_en,
  output logic       armed,
  output logic       done
);

  // Each clock starts at a random phase and keeps its exact average period
  // by placing every edge from the start time rather than from the last edge.
  task automatic run_clock(ref logic clk, input realtime period);
    realtime start;
    longint edge_count;
    start = $realtime + period * ($urandom_range(999) / 1000.0);
    edge_count = 0;
    clk = 1'b0;
    forever begin
      #(start + edge_count * period / 2.0 - $realtime);
      clk = ~clk;
      edge_count++;
    end
  endtask

  initial begin
    fork
      run_clock(mesh_clk, MESH_PERIOD);
      run_clock(link_clk, LINK_PERIOD);
      run_clock(fab_clk, FAB_PERIOD);
    join_none
  end

  // tester cycles
  // Inputs change in the first half of a cycle, while scan_clk is low, and
  // scan_clk pulses in the second half.
  realtime cycle_start;

  task automatic finish_cycle(input bit pulse);
    if ($realtime > cycle_start + SCAN_PERIOD / 2.0) begin
      $error("occ stimulus changed an input after the scan_clk edge");
      $finish;
    end
    #(cycle_start + SCAN_PERIOD / 2.0 - $realtime);
    if (pulse) begin
      scan_clk = 1'b1;
    end
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  task automatic cycles(input int count, input bit pulse);
    repeat (count) begin
      cycle_start = $realtime;
      finish_cycle(pulse);
    end
  endtask

  // An awkward phase is a random point of the low half, or exactly on an edge
  // of one functional clock, or one picosecond either side of it. Offsets keep
  // the change at least 0.4 ns ahead of the scan_clk edge.
  task automatic wait_awkward_phase();
    int choice;
    choice = $urandom_range(9);
    case (choice)
      0: #(0.1 + $urandom_range(2900) / 1000.0) @(posedge mesh_clk);
      1: #(0.1 + $urandom_range(2900) / 1000.0) @(negedge mesh_clk);
      2: #(0.1 + $urandom_range(2900) / 1000.0) @(posedge link_clk);
      3: #(0.1 + $urandom_range(2900) / 1000.0) @(negedge link_clk);
      4: #0.1 @(posedge fab_clk);
      5: #0.1 @(negedge fab_clk);
      default: #(0.1 + $urandom_range(4500) / 1000.0);
    endcase
    if (choice <= 5) begin
      case ($urandom_range(2))
        0: #0.001;
        1: ;
        default: begin
          @(mesh_clk or link_clk or fab_clk);
          #0.001;
        end
      endcase
    end
  endtask

  task automatic change(input logic next_test_mode, input logic next_scan_en, input bit pulse);
    cycle_start = $realtime;
    wait_awkward_phase();
    test_mode = next_test_mode;
    scan_en = next_scan_en;
    finish_cycle(pulse);
  endtask

  task automatic capture_pattern(input logic [2:0] enables);
    test_occ_en = enables;
    cycles(1 + $urandom_range(3), 1'b1);
    change(1'b1, 1'b0, 1'b0);
    cycles(3 + $urandom_range(3), 1'b0);
    change(1'b1, 1'b1, 1'b1);
    cycles(2 + $urandom_range(6), 1'b1);
  endtask

  function automatic logic [2:0] random_enables();
    case ($urandom_range(5))
      0: return 3'b001;
      1: return 3'b010;
      2: return 3'b100;
      3: return 3'b000;
      4: return 3'b111;
      default: return 3'($urandom_range(7));
    endcase
  endfunction

  // sequence
  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_occ_en = 3'b000;
    armed = 1'b0;
    done = 1'b0;

    // func, then shift
    cycles(5, 1'b0);
    armed = 1'b1;
    cycles(20, 1'b0);
    change(1'b0, 1'b1, 1'b0);
    change(1'b1, 1'b1, 1'b1);
    cycles(12, 1'b1);

    // one capture per controller, then none and all
    capture_pattern(3'b001);
    capture_pattern(3'b010);
    capture_pattern(3'b100);
    capture_pattern(3'b000);
    capture_pattern(3'b111);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture_pattern(random_enables());
    end

    // back to func with scan_clk held low, then shift again
    change(1'b0, 1'b1, 1'b0);
    cycles(20, 1'b0);
    change(1'b1, 1'b1, 1'b1);
    cycles(8, 1'b1);
    for (int pattern = 0; pattern < PATTERNS / 2; pattern++) begin
      capture_pattern(random_enables());
    end

    // func with scan_clk running, then straight into capture
    change(1'b0, 1'b0, 1'b1);
    cycles(20, 1'b1);
    test_occ_en = 3'b111;
    change(1'b1, 1'b0, 1'b0);
    cycles(5, 1'b0);
    change(1'b1, 1'b1, 1'b1);
    cycles(8, 1'b1);
    for (int pattern = 0; pattern < PATTERNS / 2; pattern++) begin
      capture_pattern(random_enables());
    end

    // shift to func directly, end in func
    change(1'b0, 1'b1, 1'b0);
    cycles(20, 1'b0);
    done = 1'b1;
    #1;
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("occ stimulus did not finish");
    $finish;
  end

endmodule
