module dvmp_limiter (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_in_reset,
  input  logic [9:0]  gap_normal,
  input  logic [9:0]  gap_reduced,
  input  logic [11:0] normal_n,
  input  logic [11:0] reduced_n,
  input  logic [29:0] normal_w,
  input  logic [29:0] reduced_w,
  input  logic        warning,
  input  logic        busy,
  input  logic        flushing,
  input  logic        push,
  input  logic [5:0]  sent_count,
  output logic        permit
);

  localparam int HISTORY = 8;
  localparam int RULES = 3;
  localparam logic [9:0] AGE_MAX = 10'h3ff;

  // An entry starts at 2 so that it reads as the cycles from the sighting of
  // a send to the cycle in which the scheduler uses the registered permit.
  localparam logic [9:0] AGE_ENTRY = 10'd2;

  logic [5:0] seen_count;
  logic seen_new;
  logic link_reset_held;
  logic link_reset_end;
  logic [5:0] in_flight;
  logic [5:0] in_flight_idle;
  logic [5:0] in_flight_push;
  logic [HISTORY-1:0][9:0] send_age;
  logic [HISTORY-1:0][9:0] send_age_older;

  logic [9:0] gap;
  logic [11:0] rule_n;
  logic [29:0] rule_w;
  logic gap_ok_idle;
  logic gap_ok_push;
  logic [RULES-1:0] rule_ok_idle;
  logic [RULES-1:0] rule_ok_push;
  logic permit_idle;
  logic permit_push;

  // in-flight count
  // The seen count steps by at most one a cycle, and sends that it has not
  // taken yet stay counted in flight. During a link reset the flits in flight
  // are discarded and enter the history one a cycle as if sent, so that a
  // flit sent just before the reset still spaces the next one, and the seen
  // count takes up the sent count as it stands.
  assign seen_new = link_in_reset ? (in_flight != 6'd0) : (sent_count != seen_count);
  assign link_reset_end = link_reset_held && !link_in_reset;

  // The push is decided late in the cycle, across every limiter of the port,
  // so the count is formed for both outcomes and the push only selects one.
  assign in_flight_idle = in_flight - 6'(seen_new);
  assign in_flight_push = in_flight + 6'(!seen_new);

  always_ff @(posedge clk) begin
    if (reset) begin
      link_reset_held <= 1'b0;
      seen_count <= '0;
      in_flight <= '0;
    end else begin
      link_reset_held <= link_in_reset;
      seen_count <= link_in_reset ? sent_count : seen_count + 6'(seen_new);
      if (link_reset_end) begin
        in_flight <= 6'(push);
      end else if (push) begin
        in_flight <= in_flight_push;
      end else begin
        in_flight <= in_flight_idle;
      end
    end
  end

  // send history, newest first
  always_comb begin
    for (int i = 0; i < HISTORY; i++) begin
      send_age_older[i] = (send_age[i] == AGE_MAX) ? AGE_MAX : send_age[i] + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_age <= {HISTORY{AGE_MAX}};
    end else if (seen_new) begin
      send_age[0] <= AGE_ENTRY;
      for (int i = 1; i < HISTORY; i++) begin
        send_age[i] <= send_age_older[i-1];
      end
    end else begin
      send_age <= send_age_older;
    end
  end

  // rule set
  assign gap = warning ? gap_reduced : gap_normal;
  assign rule_n = warning ? reduced_n : normal_n;
  assign rule_w = warning ? reduced_w : normal_w;

  // minimum gap
  // A push in this cycle leaves a flit in flight, so only a zero gap passes.
  assign gap_ok_idle = (gap == 10'd0) || ((in_flight == 6'd0) && (send_age[0] >= gap));
  assign gap_ok_push = gap == 10'd0;

  // window rules
  // allowed[j] is set while j sends in the window plus the flits in flight
  // stay under the limit. A push in this cycle shifts it by one.
  for (genvar r = 0; r < RULES; r++) begin : g_rule
    logic [3:0] limit_raw;
    logic [3:0] limit;
    logic [9:0] window;
    logic [6:0] room;
    logic [HISTORY+1:0] allowed;
    logic [HISTORY-1:0] in_window;
    logic [HISTORY-1:0] fits_idle;
    logic [HISTORY-1:0] fits_push;

    assign limit_raw = rule_n[4*r +: 4];
    assign limit = (limit_raw > 4'd8) ? 4'd8 : limit_raw;
    assign window = rule_w[10*r +: 10];
    assign room = {3'd0, limit} - {1'b0, in_flight};

    for (genvar j = 0; j <= HISTORY + 1; j++) begin : g_allowed
      assign allowed[j] = !room[6] && (room[5:0] > 6'(j));
    end

    for (genvar i = 0; i < HISTORY; i++) begin : g_entry
      assign in_window[i] = send_age[i] < window;
      assign fits_idle[i] = !in_window[i] || allowed[i+1];
      assign fits_push[i] = !in_window[i] || allowed[i+2];
    end

    assign rule_ok_idle[r] = (limit == 4'd0) || (allowed[0] && (&fits_idle));
    assign rule_ok_push[r] = (limit == 4'd0) || (allowed[1] && (&fits_push));
  end

  // registered permit
  // The scheduler acts on permit one cycle after it is computed, so a push in
  // this cycle is counted in flight at once.
  assign permit_idle = gap_ok_idle && (&rule_ok_idle);
  assign permit_push = gap_ok_push && (&rule_ok_push);

  always_ff @(posedge clk) begin
    if (reset || link_in_reset) begin
      permit <= 1'b0;
    end else begin
      permit <= !busy && !flushing && (push ? permit_push : permit_idle);
    end
  end

endmodule
