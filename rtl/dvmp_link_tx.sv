module dvmp_link_tx #(
  parameter int PORT = 0,
  parameter int NUM_TARGETS = 16
) (
  input  logic                          link_clk,
  input  logic                          link_reset,
  input  logic                          mesh_in_reset_l,

  // transmit FIFO head
  input  logic                          head_valid,
  input  logic [97:0]                   head_dvm,
  input  logic [NUM_TARGETS/2-1:0]      head_mask,
  input  logic [1:0]                    head_kind,
  output logic [NUM_TARGETS/2-1:0]      head_clear,
  output logic                          head_pop,

  // pins
  output logic                          tx_flitv,
  output logic [127:0]                  tx_flit,
  input  logic                          tx_lcrdv,

  // link rx
  input  logic                          link_valid,
  input  logic                          link_retry,
  input  logic [7:0]                    link_lseq,
  input  logic                          epoch,
  input  logic [NUM_TARGETS/2-1:0][5:0] expected,
  output logic                          marker_valid,
  output logic [NUM_TARGETS/2-1:0]      marker_target,
  output logic [5:0]                    marker_position,

  // toward the mesh domain
  output logic [NUM_TARGETS/2-1:0][5:0] sent_gray,
  output logic                          link_error,
  output logic                          credit_overrun
);

  localparam int H = NUM_TARGETS / 2;
  localparam int FIRST_TARGET = PORT * H;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [3:0] CREDIT_MAX = 4'd15;

  logic [3:0] credit;
  logic       replay_active;

  // credit pin register
  logic credit_grant;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      credit_grant <= 1'b0;
    end else begin
      credit_grant <= tx_lcrdv;
    end
  end

  // unacknowledged window
  // The window runs from base up to lseq. Limit is base minus one, so a
  // full window of 255 flits is a plain compare.
  logic [7:0] lseq;
  logic [7:0] base;
  logic [7:0] limit;
  logic       window_full;
  logic       window_wrapped;
  logic       in_window;
  logic       retry_request;
  logic       retry_ok;
  logic       ack_ok;

  assign window_full = lseq == limit;
  assign window_wrapped = lseq < base;
  assign in_window = window_wrapped ? ((link_lseq >= base) | (link_lseq < lseq)) : ((link_lseq >= base) & (link_lseq < lseq));
  assign retry_request = link_valid & link_retry;
  assign retry_ok = retry_request & in_window;
  assign ack_ok = link_valid & ~link_retry & in_window;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      link_error <= 1'b0;
    end else begin
      link_error <= link_valid & ~in_window;
    end
  end

  // expansion of the head entry
  logic [H-1:0] lowest;
  logic         more_targets;
  logic         head_sends;
  logic         new_allowed;
  logic         credit_held;
  logic         launch;
  logic         skip;

  always_comb begin
    logic lower_set;
    lower_set = 1'b0;
    for (int i = 0; i < H; i++) begin
      lowest[i] = head_mask[i] & ~lower_set;
      lower_set = lower_set | head_mask[i];
    end
  end

  assign more_targets = |(head_mask & ~lowest);
  assign head_sends = ~head_kind[1] & (|head_mask);

  // A retry request stops new flits in the cycle it is decoded, because its
  // replay read takes the macro port in the next one.
  assign new_allowed = ~link_reset & ~mesh_in_reset_l & ~replay_active & ~retry_request;
  assign launch = head_valid & head_sends & new_allowed & credit_held & ~window_full;
  assign skip = head_valid & ~head_sends & new_allowed;

  assign head_pop = (launch & ~more_targets) | skip;
  assign head_clear = launch ? lowest : '0;

  always_ff @(posedge link_clk) begin
    if (link_reset || mesh_in_reset_l) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= skip & (head_kind == KIND_MARKER);
    end
  end

  always_ff @(posedge link_clk) begin
    marker_target <= lowest;
    marker_position <= head_dvm[5:0];
  end

  // new flit
  logic [H-1:0][5:0] next_seq;
  logic [4:0]        target_number;
  logic [5:0]        target_seq;
  logic [127:0]      new_flit;

  always_comb begin
    target_number = '0;
    target_seq = '0;
    for (int i = 0; i < H; i++) begin
      target_number = target_number | (lowest[i] ? 5'(FIRST_TARGET + i) : 5'd0);
      target_seq = target_seq | (lowest[i] ? next_seq[i] : 6'd0);
    end
  end

  assign new_flit = {head_dvm, 8'd0, lseq, epoch, target_seq, target_number, head_kind};

  // per-target numbering
  // After a link reset each target is numbered again from its expected
  // number, so unacknowledged operations go out with their first numbers.
  logic [H-1:0][5:0] sent;
  logic [H-1:0][5:0] sent_next;

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < H; i++) begin
      if (mesh_in_reset_l) begin
        next_seq[i] <= 6'd0;
      end else if (link_reset) begin
        next_seq[i] <= expected[i];
      end else if (skip && head_kind == KIND_MARKER && lowest[i]) begin
        next_seq[i] <= head_dvm[5:0];
      end else if (launch && lowest[i]) begin
        next_seq[i] <= next_seq[i] + 6'd1;
      end
    end
  end

  // The sent counts run on through a link reset. Clearing them would change
  // several bits of the Gray code before the mesh side masks the crossing.
  always_comb begin
    for (int i = 0; i < H; i++) begin
      if (mesh_in_reset_l) begin
        sent_next[i] = 6'd0;
      end else begin
        sent_next[i] = sent[i] + 6'(launch & lowest[i]);
      end
    end
  end

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < H; i++) begin
      sent[i] <= sent_next[i];
      sent_gray[i] <= sent_next[i] ^ (sent_next[i] >> 1);
    end
  end

  // replay
  // A retry request reads the macro at once, before the window check has
  // been registered. If the check fails the read is dropped and a replay in
  // progress goes on. Reads stay three deep, each with a credit held for it.
  logic [7:0]   replay_next;
  logic [7:0]   replay_end;
  logic         read_addressed;
  logic         read_returning;
  logic         replay_ready;
  logic [127:0] replay_flit;
  logic [127:0] replay_read_data;
  logic [1:0]   replay_in_flight;
  logic         restart_read;
  logic         replay_read;
  logic         replay_send;

  assign replay_in_flight = 2'(read_addressed) + 2'(read_returning) + 2'(replay_ready);
  // An accepted retry drops the old replay's ready flit, which the far end
  // would discard, so a held credit serves the restart read.
  assign restart_read = retry_request & (credit > 4'(replay_send));
  assign replay_read = replay_active & ~retry_request & (replay_next != replay_end) & (credit > 4'(replay_in_flight));
  assign replay_send = replay_ready & ~retry_ok;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      replay_active <= 1'b0;
      read_addressed <= 1'b0;
      read_returning <= 1'b0;
      replay_ready <= 1'b0;
    end else if (retry_ok) begin
      replay_active <= 1'b1;
      read_addressed <= restart_read;
      read_returning <= 1'b0;
      replay_ready <= 1'b0;
    end else begin
      read_addressed <= replay_read;
      read_returning <= read_addressed;
      replay_ready <= read_returning;
      if (replay_next == replay_end && !read_addressed && !read_returning) begin
        replay_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (retry_ok) begin
      replay_next <= link_lseq + 8'(restart_read);
      replay_end <= lseq;
    end else begin
      replay_next <= replay_next + 8'(replay_read);
    end
  end

  always_ff @(posedge link_clk) begin
    replay_flit <= replay_read_data;
  end

  // bits 29:22 and the upper kind bit are always zero
  dvmp_replay_ram #(
    .USED_BITS ({{98{1'b1}}, 8'd0, {20{1'b1}}, 1'b0, 1'b1})
  ) u_replay_ram (
    .clk                    (link_clk),
    .enable_d               (launch | restart_read | replay_read),
    .write_d                (launch),
    .address_d              (launch ? lseq : (retry_request ? link_lseq : replay_next)),
    .write_data_d           (new_flit),
    .read_data_unregistered (replay_read_data)
  );

  // window state
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      lseq <= 8'd0;
      base <= 8'd0;
      limit <= 8'hff;
    end else begin
      if (launch) begin
        lseq <= lseq + 8'd1;
      end
      if (retry_ok) begin
        base <= link_lseq;
        limit <= link_lseq - 8'd1;
      end else if (ack_ok) begin
        base <= link_lseq + 8'd1;
        limit <= link_lseq;
      end
    end
  end

  // credits
  logic       credit_take;
  logic       credit_added;

  assign credit_held = credit != 4'd0;
  assign credit_take = launch | replay_send;
  assign credit_added = credit_grant & ((credit != CREDIT_MAX) | credit_take);

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      credit <= 4'd0;
    end else begin
      credit <= credit + 4'(credit_added) - 4'(credit_take);
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      credit_overrun <= 1'b0;
    end else begin
      credit_overrun <= credit_grant & ~credit_added;
    end
  end

  // pin register
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      tx_flitv <= 1'b0;
    end else begin
      tx_flitv <= launch | replay_send;
    end
  end

  always_ff @(posedge link_clk) begin
    tx_flit <= replay_send ? replay_flit : new_flit;
  end

  // checks
  window_limit : assert property (@(posedge link_clk) disable iff (link_reset !== 1'b0)
    !launch || (8'(lseq - base) != 8'hff));

  credit_available : assert property (@(posedge link_clk) disable iff (link_reset !== 1'b0)
    !credit_take || credit_held);

  // The first replayed flit reaches the pin five cycles after the request
  // reached the rx pin, inside the limit of six, whenever a credit was held
  // as the retry was accepted.
  replay_start_bound : assert property (@(posedge link_clk) disable iff (link_reset !== 1'b0)
    !($past(retry_ok & credit_held, 4) && !$past(retry_ok | link_reset, 3) && !$past(retry_ok | link_reset, 2) && !$past(retry_ok | link_reset, 1))
    || (tx_flitv && tx_flit[21:14] == $past(link_lseq, 4)));

endmodule
