module dvmp_link_port #(
  parameter int PORT = 0,
  parameter int NUM_TARGETS = 16
) (
  // mesh side
  input  logic                         mesh_clk,
  input  logic                         mesh_reset,
  input  logic                         link_in_reset_m,
  input  logic                         push_valid,
  input  logic [111:0]                 push_entry,
  output logic                         push_ready,
  output logic [NUM_TARGETS/2*6-1:0]   ack_count,
  output logic [NUM_TARGETS/2*6-1:0]   sent_count,
  output logic [NUM_TARGETS/2-1:0]     status_warning,
  output logic [NUM_TARGETS/2-1:0]     status_busy,
  output logic [NUM_TARGETS/2*2-1:0]   status_code,
  output logic                         ack_ahead_event,
  output logic                         link_error_event,
  output logic                         credit_overrun_event,

  // link side
  input  logic                         link_clk,
  input  logic                         link_reset,
  input  logic                         mesh_in_reset_l,
  output logic                         tx_flitv,
  output logic [127:0]                 tx_flit,
  input  logic                         tx_lcrdv,
  input  logic                         rx_flitv,
  input  logic [63:0]                  rx_flit
);

  localparam int H = NUM_TARGETS / 2;

  logic              head_valid;
  logic [97:0]       head_dvm;
  logic [H-1:0]      head_mask;
  logic [1:0]        head_kind;
  logic [H-1:0]      head_clear;
  logic              head_pop;
  logic              link_valid;
  logic              link_retry;
  logic [7:0]        link_lseq;
  logic              epoch;
  logic [H-1:0][5:0] expected;
  logic              marker_valid;
  logic [H-1:0]      marker_target;
  logic [5:0]        marker_position;
  logic [H-1:0][5:0] count_gray;
  logic [H-1:0][5:0] sent_gray;
  logic [H-1:0][1:0] status_crossing;
  logic              ack_ahead;
  logic              link_error;
  logic              credit_overrun;

  dvmp_tx_fifo #(
    .NUM_TARGETS (NUM_TARGETS)
  ) u_tx_fifo (
    .mesh_clk        (mesh_clk),
    .mesh_reset      (mesh_reset),
    .link_in_reset_m (link_in_reset_m),
    .push_valid      (push_valid),
    .push_entry      (push_entry),
    .push_ready      (push_ready),
    .link_clk        (link_clk),
    .link_reset      (link_reset),
    .mesh_in_reset_l (mesh_in_reset_l),
    .head_valid      (head_valid),
    .head_dvm        (head_dvm),
    .head_mask       (head_mask),
    .head_kind       (head_kind),
    .head_clear      (head_clear),
    .head_pop        (head_pop)
  );

  dvmp_link_tx #(
    .PORT        (PORT),
    .NUM_TARGETS (NUM_TARGETS)
  ) u_link_tx (
    .link_clk        (link_clk),
    .link_reset      (link_reset),
    .mesh_in_reset_l (mesh_in_reset_l),
    .head_valid      (head_valid),
    .head_dvm        (head_dvm),
    .head_mask       (head_mask),
    .head_kind       (head_kind),
    .head_clear      (head_clear),
    .head_pop        (head_pop),
    .tx_flitv        (tx_flitv),
    .tx_flit         (tx_flit),
    .tx_lcrdv        (tx_lcrdv),
    .link_valid      (link_valid),
    .link_retry      (link_retry),
    .link_lseq       (link_lseq),
    .epoch           (epoch),
    .expected        (expected),
    .marker_valid    (marker_valid),
    .marker_target   (marker_target),
    .marker_position (marker_position),
    .sent_gray       (sent_gray),
    .link_error      (link_error),
    .credit_overrun  (credit_overrun)
  );

  dvmp_link_rx #(
    .PORT        (PORT),
    .NUM_TARGETS (NUM_TARGETS)
  ) u_link_rx (
    .link_clk        (link_clk),
    .link_reset      (link_reset),
    .mesh_in_reset_l (mesh_in_reset_l),
    .rx_flitv        (rx_flitv),
    .rx_flit         (rx_flit),
    .link_valid      (link_valid),
    .link_retry      (link_retry),
    .link_lseq       (link_lseq),
    .epoch           (epoch),
    .expected        (expected),
    .marker_valid    (marker_valid),
    .marker_target   (marker_target),
    .marker_position (marker_position),
    .count_gray      (count_gray),
    .status_crossing (status_crossing),
    .ack_ahead       (ack_ahead)
  );

  dvmp_link_cross #(
    .NUM_TARGETS (NUM_TARGETS)
  ) u_link_cross (
    .mesh_clk        (mesh_clk),
    .mesh_reset      (mesh_reset),
    .count_gray      (count_gray),
    .sent_gray       (sent_gray),
    .status_crossing (status_crossing),
    .ack_count       (ack_count),
    .sent_count      (sent_count),
    .status_warning  (status_warning),
    .status_busy     (status_busy),
    .status_code     (status_code)
  );

  dvmp_event_cross u_ack_ahead_cross (
    .link_clk        (link_clk),
    .link_reset      (link_reset),
    .mesh_in_reset_l (mesh_in_reset_l),
    .event_l         (ack_ahead),
    .mesh_clk        (mesh_clk),
    .mesh_reset      (mesh_reset),
    .event_m         (ack_ahead_event)
  );

  dvmp_event_cross u_link_error_cross (
    .link_clk        (link_clk),
    .link_reset      (link_reset),
    .mesh_in_reset_l (mesh_in_reset_l),
    .event_l         (link_error),
    .mesh_clk        (mesh_clk),
    .mesh_reset      (mesh_reset),
    .event_m         (link_error_event)
  );

  dvmp_event_cross u_credit_overrun_cross (
    .link_clk        (link_clk),
    .link_reset      (link_reset),
    .mesh_in_reset_l (mesh_in_reset_l),
    .event_l         (credit_overrun),
    .mesh_clk        (mesh_clk),
    .mesh_reset      (mesh_reset),
    .event_m         (credit_overrun_event)
  );

endmodule
