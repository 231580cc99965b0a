module dvmp_link_rx #(
  parameter int PORT = 0,
  parameter int NUM_TARGETS = 16
) (
  input  logic                          link_clk,
  input  logic                          link_reset,
  input  logic                          mesh_in_reset_l,

  // pins
  input  logic                          rx_flitv,
  input  logic [63:0]                   rx_flit,

  // link-level field, straight from the pin register
  output logic                          link_valid,
  output logic                          link_retry,
  output logic [7:0]                    link_lseq,

  // target state shared with link tx
  output logic                          epoch,
  output logic [NUM_TARGETS/2-1:0][5:0] expected,
  input  logic                          marker_valid,
  input  logic [NUM_TARGETS/2-1:0]      marker_target,
  input  logic [5:0]                    marker_position,

  // toward the mesh domain
  output logic [NUM_TARGETS/2-1:0][5:0] count_gray,
  output logic [NUM_TARGETS/2-1:0][1:0] status_crossing,
  output logic                          ack_ahead
);

  localparam int H = NUM_TARGETS / 2;
  localparam int FIRST_TARGET = PORT * H;

  localparam logic [1:0] READY = 2'd0;
  localparam logic [1:0] WARNING = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;

  function automatic logic [H-1:0] local_target(input logic [4:0] target);
    logic [H-1:0] hit;
    for (int i = 0; i < H; i++) begin
      hit[i] = target == 5'(FIRST_TARGET + i);
    end
    return hit;
  endfunction

  // pin register
  // bits 63:44 are ignored and not registered
  logic        flit_valid;
  logic [43:0] flit;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= rx_flitv;
    end
  end

  always_ff @(posedge link_clk) begin
    flit <= rx_flit[43:0];
  end

  // fields
  logic [1:0]      ack_valid;
  logic [1:0][4:0] ack_target;
  logic [1:0][5:0] ack_seq;
  logic [1:0]      ack_epoch;
  logic            status_valid;
  logic [4:0]      status_target;
  logic [1:0]      status_value;

  assign ack_valid[0] = flit_valid & flit[0];
  assign ack_target[0] = flit[5:1];
  assign ack_seq[0] = flit[11:6];
  assign ack_epoch[0] = flit[12];
  assign ack_valid[1] = flit_valid & flit[13];
  assign ack_target[1] = flit[18:14];
  assign ack_seq[1] = flit[24:19];
  assign ack_epoch[1] = flit[25];

  assign link_valid = flit_valid & flit[26];
  assign link_retry = flit[27];
  assign link_lseq = flit[35:28];

  assign status_valid = flit_valid & flit[36];
  assign status_target = flit[41:37];
  assign status_value = (flit[43:42] == 2'd3) ? BUSY : flit[43:42];

  // stage 1: target decode
  logic [1:0][H-1:0] ack_hit;
  logic [1:0]        ack_local;
  logic              same_target;
  logic [1:0]        ack_taken;
  logic              decode_error;
  logic [1:0][H-1:0] check_hit;
  logic [1:0][5:0]   check_seq;
  logic              check_error;

  assign ack_hit[0] = local_target(ack_target[0]);
  assign ack_hit[1] = local_target(ack_target[1]);
  assign ack_local[0] = |ack_hit[0];
  assign ack_local[1] = |ack_hit[1];
  assign same_target = ack_valid[0] & ack_valid[1] & (ack_target[0] == ack_target[1]);
  assign ack_taken[0] = ack_valid[0] & ack_local[0] & (ack_epoch[0] == epoch);
  assign ack_taken[1] = ack_valid[1] & ack_local[1] & ~same_target & (ack_epoch[1] == epoch);
  assign decode_error = (ack_valid[0] & ~ack_local[0]) | (ack_valid[1] & (~ack_local[1] | same_target));

  always_ff @(posedge link_clk) begin
    if (link_reset || mesh_in_reset_l) begin
      check_hit <= '0;
      check_error <= 1'b0;
    end else begin
      check_hit[0] <= ack_taken[0] ? ack_hit[0] : '0;
      check_hit[1] <= ack_taken[1] ? ack_hit[1] : '0;
      check_error <= decode_error;
    end
  end

  always_ff @(posedge link_clk) begin
    check_seq <= ack_seq;
  end

  // stage 2: expected numbers
  // Each target compares against its own expected number, so the two
  // acknowledgments of a flit never pass through a shared multiplexer. A
  // marker applies only when it moves the expected number forward, and then
  // wins over an acknowledgment of the same target. A rewind marker after a
  // link reset usually lands on the expected number itself, and must not
  // drop an acknowledgment counted in the same cycle.
  logic [H-1:0]      counted;
  logic [H-1:0]      marker_applies;
  logic [H-1:0][5:0] marker_distance;

  always_comb begin
    for (int i = 0; i < H; i++) begin
      counted[i] = (check_hit[0][i] & (check_seq[0] == expected[i])) | (check_hit[1][i] & (check_seq[1] == expected[i]));
      marker_distance[i] = marker_position - expected[i];
      marker_applies[i] = marker_valid & marker_target[i] & (marker_distance[i] != 6'd0) & (marker_distance[i] <= 6'd32);
    end
  end

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < H; i++) begin
      if (mesh_in_reset_l) begin
        expected[i] <= 6'd0;
      end else if (marker_applies[i]) begin
        expected[i] <= marker_position;
      end else if (counted[i]) begin
        expected[i] <= expected[i] + 6'd1;
      end
    end
  end

  // stage 3: acknowledgments ahead of the window
  logic [1:0]      ahead_check;
  logic [1:0][5:0] ahead_seq;
  logic [1:0][5:0] ahead_expected;
  logic [1:0][5:0] ahead_distance;
  logic [1:0]      ahead;
  logic [1:0][5:0] selected_expected;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      selected_expected[k] = '0;
      for (int i = 0; i < H; i++) begin
        selected_expected[k] = selected_expected[k] | (check_hit[k][i] ? expected[i] : 6'd0);
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_reset || mesh_in_reset_l) begin
      ahead_check <= '0;
    end else begin
      ahead_check[0] <= |check_hit[0];
      ahead_check[1] <= |check_hit[1];
    end
  end

  always_ff @(posedge link_clk) begin
    ahead_seq <= check_seq;
    ahead_expected <= selected_expected;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ahead_distance[k] = ahead_seq[k] - ahead_expected[k];
      ahead[k] = ahead_check[k] & (ahead_distance[k] != 6'd0) & ~ahead_distance[k][5];
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_reset || mesh_in_reset_l) begin
      ack_ahead <= 1'b0;
    end else begin
      ack_ahead <= check_error | ahead[0] | ahead[1];
    end
  end

  // counts toward the mesh domain
  // A count steps once a cycle, so its Gray code changes one bit at a time.
  logic [H-1:0][5:0] count;
  logic [H-1:0][5:0] count_next;

  always_comb begin
    for (int i = 0; i < H; i++) begin
      if (mesh_in_reset_l) begin
        count_next[i] = 6'd0;
      end else if (count[i] != expected[i]) begin
        count_next[i] = count[i] + 6'd1;
      end else begin
        count_next[i] = count[i];
      end
    end
  end

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < H; i++) begin
      count[i] <= count_next[i];
      count_gray[i] <= count_next[i] ^ (count_next[i] >> 1);
    end
  end

  // epoch
  // Every mesh reset toggles the epoch, whatever the link domain does, so the
  // register has no reset. Its value after power-up is free, because the far
  // end only echoes it.
  logic mesh_reset_seen;

  always_ff @(posedge link_clk) begin
    mesh_reset_seen <= mesh_in_reset_l;
  end

  always_ff @(posedge link_clk) begin
    if (mesh_in_reset_l && !mesh_reset_seen) begin
      epoch <= ~epoch;
    end
  end

  // target status
  logic [H-1:0]      status_hit;
  logic [H-1:0][1:0] status;

  assign status_hit = local_target(status_target);

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < H; i++) begin
      if (link_reset) begin
        status[i] <= READY;
      end else if (status_valid && status_hit[i]) begin
        status[i] <= status_value;
      end
    end
  end

  // The crossing code walks the cycle 00, 01, 11, 10 one bit a cycle, with
  // 00 ready, 01 warning and both 1x codes busy. A change between warning
  // and busy, or from busy to ready, passes a busy code, so the mesh domain
  // never samples ready in between.
  always_ff @(posedge link_clk) begin
    for (int i = 0; i < H; i++) begin
      if (link_reset && mesh_in_reset_l) begin
        status_crossing[i] <= 2'b00;
      end else begin
        case (status[i])
          READY: begin
            status_crossing[i] <= (status_crossing[i] == 2'b11) ? 2'b10 : 2'b00;
          end
          WARNING: begin
            status_crossing[i] <= (status_crossing[i] == 2'b10) ? 2'b11 : 2'b01;
          end
          default: begin
            if (status_crossing[i] == 2'b00) begin
              status_crossing[i] <= 2'b10;
            end else if (status_crossing[i] == 2'b01) begin
              status_crossing[i] <= 2'b11;
            end
          end
        endcase
      end
    end
  end

endmodule
