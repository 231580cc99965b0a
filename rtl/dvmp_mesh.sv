module dvmp_mesh #(
  parameter int NUM_TARGETS = 16,
  parameter int QUEUE_DEPTH = 32,
  parameter int SYNC_SLOTS = 4,
  localparam int H = NUM_TARGETS / 2
) (
  input  logic              mesh_clk,
  input  logic              mesh_reset,
  input  logic              crossing_clear,
  input  logic              link_in_reset_m,
  input  logic              fab_in_reset_m,
  input  logic              scan_en,

  // mesh request and response
  input  logic              mesh_req_flitv,
  input  logic [127:0]      mesh_req_flit,
  output logic              mesh_req_lcrdv,
  output logic              mesh_rsp_flitv,
  output logic [63:0]       mesh_rsp_flit,
  input  logic              mesh_rsp_lcrdv,

  // register bridge
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,
  output logic              irq,

  // link port 0
  output logic              push_valid_p0,
  output logic [111:0]      push_entry_p0,
  input  logic              push_ready_p0,
  input  logic [H*6-1:0]    ack_count_p0,
  input  logic [H*6-1:0]    sent_count_p0,
  input  logic [H-1:0]      status_warning_p0,
  input  logic [H-1:0]      status_busy_p0,
  input  logic [H*2-1:0]    status_code_p0,
  input  logic              ack_ahead_event_p0,
  input  logic              link_error_event_p0,
  input  logic              credit_overrun_event_p0,

  // link port 1
  output logic              push_valid_p1,
  output logic [111:0]      push_entry_p1,
  input  logic              push_ready_p1,
  input  logic [H*6-1:0]    ack_count_p1,
  input  logic [H*6-1:0]    sent_count_p1,
  input  logic [H-1:0]      status_warning_p1,
  input  logic [H-1:0]      status_busy_p1,
  input  logic [H*2-1:0]    status_code_p1,
  input  logic              ack_ahead_event_p1,
  input  logic              link_error_event_p1,
  input  logic              credit_overrun_event_p1
);

  localparam int T = NUM_TARGETS;

  // targets of port 0 first, then port 1
  logic [T*6-1:0] ack_count;
  logic [T*6-1:0] sent_count;
  logic [T-1:0] status_warning;
  logic [T-1:0] status_busy;
  logic [T*2-1:0] status_code;

  assign ack_count = {ack_count_p1, ack_count_p0};
  assign sent_count = {sent_count_p1, sent_count_p0};
  assign status_warning = {status_warning_p1, status_warning_p0};
  assign status_busy = {status_busy_p1, status_busy_p0};
  assign status_code = {status_code_p1, status_code_p0};

  // registers
  logic [T-1:0] target_enable;
  logic [T-1:0] target_compute;
  logic [T-1:0] flush_start;
  logic [T-1:0] flush_busy;
  logic [T*10-1:0] gap_normal;
  logic [T*10-1:0] gap_reduced;
  logic [T*12-1:0] normal_n;
  logic [T*12-1:0] reduced_n;
  logic [T*30-1:0] normal_w;
  logic [T*30-1:0] reduced_w;
  logic [7:0] diag_entry;
  logic diag_request;
  logic diag_valid;
  logic [T-1:0] diag_sent;
  logic [11:0] diag_txn;
  logic [10:0] diag_src;
  logic [T-1:0] diag_ack;
  logic [12:0] diag_state;
  logic bad_opcode;
  logic req_overrun;
  logic credit_overrun;
  logic op_accepted;
  logic op_completed;
  logic [8:0] free_count;
  logic list_empty;
  logic fanout_busy;

  // queues
  logic [T*6-1:0] enqueue_position;
  logic [T*6-1:0] send_position;
  logic [T*6-1:0] ack_position;
  logic [T*8-1:0] send_tag;
  logic [T*8-1:0] head_tag;
  logic [T-1:0] enqueue;
  logic [7:0] enqueue_tag;
  logic [T-1:0] send_advance;
  logic [T-1:0] send_load;
  logic [T*6-1:0] send_load_position;
  logic [T-1:0] pop;

  // tracker
  logic free_valid;
  logic [7:0] free_tag;
  logic [4:0] free_ready;
  logic alloc;
  logic [1:0] alloc_class;
  logic head_valid;
  logic [7:0] head_tag_list;
  logic [1:0] head_class;
  logic head_take;
  logic pending_load;
  logic [4:0] pending_count;
  logic [1:0] decrement_valid;
  logic [1:0][6:0] decrement_row;
  logic [1:0][4:0] decrement_count;
  logic retire_empty;
  logic [SYNC_SLOTS-1:0] retire_sync;
  logic [SYNC_SLOTS-1:0][7:0] retire_sync_tag;
  logic [255:0] entry_done;
  logic [255:0] entry_release;
  logic [255:0] entry_sync;
  logic update_valid;
  logic [7:0] update_tag;
  logic update_free;
  logic [7:0] read_tag;
  logic [1:0] read_state;
  logic [4:0] read_pending;
  logic [1:0] read_class;
  logic sync_load;
  logic sync_slot_free;

  // payload and masks
  logic payload_enable;
  logic payload_write;
  logic [7:0] payload_address;
  logic [97:0] payload_write_data;
  logic [63:0] payload_low;
  logic [63:0] payload_high;
  logic [97:0] payload_data;
  logic [1:0] payload_request;
  logic [1:0][7:0] payload_tag;
  logic [1:0][H-1:0] payload_targets;
  logic [1:0] payload_grant;
  logic [1:0] sent_write_enable;
  logic [6:0] sent_write_row;
  logic [63:0] sent_write_data;
  logic [63:0] sent_write_mask;
  logic [1:0] sent_read_enable;
  logic [1:0] ack_read_enable;
  logic [6:0] mask_read_row;
  logic [1:0][63:0] sent_read_data;
  logic [1:0][63:0] ack_read_data;
  logic [1:0] ack_write_enable;
  logic [1:0][6:0] ack_write_row;
  logic [1:0][63:0] ack_write_data;
  logic [1:0][63:0] ack_write_mask;

  // scheduler and limiter links
  logic [T-1:0] permit;
  logic [T-1:0] limiter_push;
  logic [T-1:0] flushing;

  dvmp_ingress #(
    .NUM_TARGETS (T)
  ) u_ingress (
    .clk                (mesh_clk),
    .reset              (mesh_reset),
    .mesh_req_flitv     (mesh_req_flitv),
    .mesh_req_flit      (mesh_req_flit),
    .mesh_req_lcrdv     (mesh_req_lcrdv),
    .free_valid         (free_valid),
    .free_tag           (free_tag),
    .free_ready         (free_ready),
    .alloc              (alloc),
    .alloc_class        (alloc_class),
    .payload_request    (payload_request),
    .payload_tag        (payload_tag),
    .payload_targets    (payload_targets),
    .payload_grant      (payload_grant),
    .payload_enable     (payload_enable),
    .payload_write      (payload_write),
    .payload_address    (payload_address),
    .payload_write_data (payload_write_data),
    .sent_write_enable  (sent_write_enable),
    .sent_write_row     (sent_write_row),
    .sent_write_data    (sent_write_data),
    .sent_write_mask    (sent_write_mask),
    .bad_opcode         (bad_opcode),
    .req_overrun        (req_overrun),
    .op_accepted        (op_accepted)
  );

  dvmp_tracker #(
    .SYNC_SLOTS (SYNC_SLOTS)
  ) u_tracker (
    .clk              (mesh_clk),
    .reset            (mesh_reset),
    .test_enable      (scan_en),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .free_ready       (free_ready),
    .alloc            (alloc),
    .alloc_class      (alloc_class),
    .head_valid       (head_valid),
    .head_tag         (head_tag_list),
    .head_class       (head_class),
    .head_take        (head_take),
    .pending_load     (pending_load),
    .pending_tag      (enqueue_tag),
    .pending_count    (pending_count),
    .decrement_valid  (decrement_valid),
    .decrement_row    (decrement_row),
    .decrement_count  (decrement_count),
    .retire_empty     (retire_empty),
    .retire_empty_tag (enqueue_tag),
    .retire_sync      (retire_sync),
    .retire_sync_tag  (retire_sync_tag),
    .entry_done       (entry_done),
    .entry_release    (entry_release),
    .update_valid     (update_valid),
    .update_tag       (update_tag),
    .update_free      (update_free),
    .read_tag         (read_tag),
    .read_state       (read_state),
    .read_pending     (read_pending),
    .read_class       (read_class),
    .entry_sync       (entry_sync),
    .free_count       (free_count),
    .list_empty       (list_empty)
  );

  dvmp_fanout #(
    .NUM_TARGETS (T),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_fanout (
    .clk              (mesh_clk),
    .reset            (mesh_reset),
    .head_valid       (head_valid),
    .head_tag         (head_tag_list),
    .head_class       (head_class),
    .head_take        (head_take),
    .target_enable    (target_enable),
    .target_compute   (target_compute),
    .enqueue_position (enqueue_position),
    .ack_position     (ack_position),
    .sync_slot_free   (sync_slot_free),
    .enqueue          (enqueue),
    .enqueue_tag      (enqueue_tag),
    .pending_load     (pending_load),
    .pending_count    (pending_count),
    .sync_load        (sync_load),
    .retire_empty     (retire_empty),
    .busy             (fanout_busy)
  );

  dvmp_queues #(
    .NUM_TARGETS (T),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queues (
    .clk                (mesh_clk),
    .reset              (mesh_reset),
    .test_enable        (scan_en),
    .enqueue            (enqueue),
    .enqueue_tag        (enqueue_tag),
    .send_advance       (send_advance),
    .send_load          (send_load),
    .send_load_position (send_load_position),
    .pop                (pop),
    .enqueue_position   (enqueue_position),
    .send_position      (send_position),
    .ack_position       (ack_position),
    .send_tag           (send_tag),
    .head_tag           (head_tag)
  );

  dvmp_sync_lane #(
    .NUM_TARGETS (T),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .SYNC_SLOTS  (SYNC_SLOTS)
  ) u_sync_lane (
    .clk            (mesh_clk),
    .reset          (mesh_reset),
    .ack_count      (ack_count),
    .load           (sync_load),
    .load_tag       (enqueue_tag),
    .load_targets   (enqueue),
    .load_positions (enqueue_position),
    .load_count     (pending_count),
    .slot_free      (sync_slot_free),
    .retire         (retire_sync),
    .retire_tag     (retire_sync_tag)
  );

  dvmp_collector #(
    .NUM_TARGETS (T)
  ) u_collector (
    .clk              (mesh_clk),
    .reset            (mesh_reset),
    .head_tag         (head_tag),
    .send_position    (send_position),
    .ack_position     (ack_position),
    .ack_count_seen   (ack_count),
    .alloc            (alloc),
    .alloc_tag        (free_tag),
    .pop              (pop),
    .decrement_valid  (decrement_valid),
    .decrement_row    (decrement_row),
    .decrement_count  (decrement_count),
    .ack_write_enable (ack_write_enable),
    .ack_write_row    (ack_write_row),
    .ack_write_data   (ack_write_data),
    .ack_write_mask   (ack_write_mask)
  );

  dvmp_response #(
    .NUM_TARGETS (T)
  ) u_response (
    .clk              (mesh_clk),
    .reset            (mesh_reset),
    .mesh_rsp_flitv   (mesh_rsp_flitv),
    .mesh_rsp_flit    (mesh_rsp_flit),
    .mesh_rsp_lcrdv   (mesh_rsp_lcrdv),
    .entry_done       (entry_done),
    .entry_release    (entry_release),
    .read_tag         (read_tag),
    .read_state       (read_state),
    .read_pending     (read_pending),
    .read_class       (read_class),
    .update_valid     (update_valid),
    .update_tag       (update_tag),
    .update_free      (update_free),
    .sent_read_enable (sent_read_enable),
    .ack_read_enable  (ack_read_enable),
    .mask_read_row    (mask_read_row),
    .sent_read_data   (sent_read_data),
    .ack_read_data    (ack_read_data),
    .diag_request     (diag_request),
    .diag_entry       (diag_entry),
    .diag_valid       (diag_valid),
    .diag_sent        (diag_sent),
    .diag_txn         (diag_txn),
    .diag_src         (diag_src),
    .diag_ack         (diag_ack),
    .diag_state       (diag_state),
    .op_completed     (op_completed),
    .credit_overrun   (credit_overrun)
  );

  // port schedulers
  logic [1:0][111:0] push_entry;
  logic [1:0] push_valid;
  logic [1:0] push_ready;

  assign push_ready = {push_ready_p1, push_ready_p0};
  assign push_valid_p0 = push_valid[0];
  assign push_valid_p1 = push_valid[1];
  assign push_entry_p0 = push_entry[0];
  assign push_entry_p1 = push_entry[1];

  for (genvar p = 0; p < 2; p++) begin : g_port
    dvmp_scheduler #(
      .NUM_TARGETS (T)
    ) u_scheduler (
      .clk                (mesh_clk),
      .reset              (mesh_reset),
      .link_in_reset      (link_in_reset_m),
      .enqueue_position   (enqueue_position[6*H*p +: 6*H]),
      .send_position      (send_position[6*H*p +: 6*H]),
      .ack_count_seen     (ack_count[6*H*p +: 6*H]),
      .send_tag           (send_tag[8*H*p +: 8*H]),
      .entry_sync         (entry_sync),
      .permit             (permit[H*p +: H]),
      .flush_start        (flush_start[H*p +: H]),
      .payload_request    (payload_request[p]),
      .payload_tag        (payload_tag[p]),
      .payload_targets    (payload_targets[p]),
      .payload_grant      (payload_grant[p]),
      .payload_data       (payload_data),
      .send_advance       (send_advance[H*p +: H]),
      .send_load          (send_load[H*p +: H]),
      .send_load_position (send_load_position[6*H*p +: 6*H]),
      .limiter_push       (limiter_push[H*p +: H]),
      .flushing           (flushing[H*p +: H]),
      .push_valid         (push_valid[p]),
      .push_entry         (push_entry[p]),
      .push_ready         (push_ready[p])
    );
  end

  assign flush_busy = flushing;

  // rate limiters
  for (genvar t = 0; t < T; t++) begin : g_limiter
    dvmp_limiter u_limiter (
      .clk           (mesh_clk),
      .reset         (mesh_reset),
      .link_in_reset (link_in_reset_m),
      .gap_normal    (gap_normal[10*t +: 10]),
      .gap_reduced   (gap_reduced[10*t +: 10]),
      .normal_n      (normal_n[12*t +: 12]),
      .reduced_n     (reduced_n[12*t +: 12]),
      .normal_w      (normal_w[30*t +: 30]),
      .reduced_w     (reduced_w[30*t +: 30]),
      .warning       (status_warning[t]),
      .busy          (status_busy[t]),
      .flushing      (flushing[t]),
      .push          (limiter_push[t]),
      .sent_count    (sent_count[6*t +: 6]),
      .permit        (permit[t])
    );
  end

  // payload macros, same address in both
  localparam logic [63:0] PAYLOAD_HIGH_BITS = 64'((65'd1 << 34) - 65'd1);
  localparam logic [63:0] TARGET_BITS = 64'((65'd1 << T) - 65'd1);
  localparam logic [63:0] SENT_BITS = TARGET_BITS | {1'b0, {23{1'b1}}, 40'd0};

  dvmp_payload_ram u_payload_lo (
    .clk                    (mesh_clk),
    .enable_d               (payload_enable),
    .write_d                (payload_write),
    .address_d              (payload_address),
    .write_data_d           (payload_write_data[63:0]),
    .read_data_unregistered (payload_low)
  );

  dvmp_payload_ram #(
    .USED_BITS (PAYLOAD_HIGH_BITS)
  ) u_payload_hi (
    .clk                    (mesh_clk),
    .enable_d               (payload_enable),
    .write_d                (payload_write),
    .address_d              (payload_address),
    .write_data_d           ({30'd0, payload_write_data[97:64]}),
    .read_data_unregistered (payload_high)
  );

  assign payload_data = {payload_high[33:0], payload_low};

  // sent and ack masks, banked by entry bit 0
  dvmp_mask_ram #(
    .USED_BITS (SENT_BITS)
  ) u_sent_mask_even (
    .clk                    (mesh_clk),
    .write_enable_d         (sent_write_enable[0]),
    .write_address_d        (sent_write_row),
    .write_data_d           (sent_write_data),
    .write_mask_d           (sent_write_mask),
    .read_enable_d          (sent_read_enable[0]),
    .read_address_d         (mask_read_row),
    .read_data_unregistered (sent_read_data[0])
  );

  dvmp_mask_ram #(
    .USED_BITS (SENT_BITS)
  ) u_sent_mask_odd (
    .clk                    (mesh_clk),
    .write_enable_d         (sent_write_enable[1]),
    .write_address_d        (sent_write_row),
    .write_data_d           (sent_write_data),
    .write_mask_d           (sent_write_mask),
    .read_enable_d          (sent_read_enable[1]),
    .read_address_d         (mask_read_row),
    .read_data_unregistered (sent_read_data[1])
  );

  dvmp_mask_ram #(
    .USED_BITS (TARGET_BITS)
  ) u_ack_mask_even (
    .clk                    (mesh_clk),
    .write_enable_d         (ack_write_enable[0]),
    .write_address_d        (ack_write_row[0]),
    .write_data_d           (ack_write_data[0]),
    .write_mask_d           (ack_write_mask[0]),
    .read_enable_d          (ack_read_enable[0]),
    .read_address_d         (mask_read_row),
    .read_data_unregistered (ack_read_data[0])
  );

  dvmp_mask_ram #(
    .USED_BITS (TARGET_BITS)
  ) u_ack_mask_odd (
    .clk                    (mesh_clk),
    .write_enable_d         (ack_write_enable[1]),
    .write_address_d        (ack_write_row[1]),
    .write_data_d           (ack_write_data[1]),
    .write_mask_d           (ack_write_mask[1]),
    .read_enable_d          (ack_read_enable[1]),
    .read_address_d         (mask_read_row),
    .read_data_unregistered (ack_read_data[1])
  );

  // registers
  dvmp_regs #(
    .NUM_TARGETS (T),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .SYNC_SLOTS  (SYNC_SLOTS)
  ) u_regs (
    .clk              (mesh_clk),
    .reset            (mesh_reset),
    .crossing_clear   (crossing_clear),
    .fab_in_reset     (fab_in_reset_m),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .irq              (irq),
    .target_enable    (target_enable),
    .target_compute   (target_compute),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .gap_normal       (gap_normal),
    .gap_reduced      (gap_reduced),
    .normal_n         (normal_n),
    .reduced_n        (reduced_n),
    .normal_w         (normal_w),
    .reduced_w        (reduced_w),
    .ack_ahead_p0     (ack_ahead_event_p0),
    .ack_ahead_p1     (ack_ahead_event_p1),
    .link_error_p0    (link_error_event_p0),
    .link_error_p1    (link_error_event_p1),
    .bad_opcode       (bad_opcode),
    .req_overrun      (req_overrun),
    .credit_overrun   (credit_overrun || credit_overrun_event_p0 || credit_overrun_event_p1),
    .status_code      (status_code),
    .op_accepted      (op_accepted),
    .op_completed     (op_completed),
    .free_count       (free_count),
    .fanout_empty     (list_empty && !fanout_busy),
    .queue_enqueue    (enqueue_position),
    .queue_send       (send_position),
    .queue_ack        (ack_position),
    .queue_count      (ack_count),
    .diag_entry       (diag_entry),
    .diag_request     (diag_request),
    .diag_valid       (diag_valid),
    .diag_sent        (diag_sent),
    .diag_txn         (diag_txn),
    .diag_src         (diag_src),
    .diag_ack         (diag_ack),
    .diag_state       (diag_state)
  );

endmodule
