module dvmp_response #(
  parameter int NUM_TARGETS = 16
) (
  input  logic                     clk,
  input  logic                     reset,

  output logic                     mesh_rsp_flitv,
  output logic [63:0]              mesh_rsp_flit,
  input  logic                     mesh_rsp_lcrdv,

  input  logic [255:0]             entry_done,
  input  logic [255:0]             entry_release,
  output logic [7:0]               read_tag,
  input  logic [1:0]               read_state,
  input  logic [4:0]               read_pending,
  input  logic [1:0]               read_class,
  output logic                     update_valid,
  output logic [7:0]               update_tag,
  output logic                     update_free,

  output logic [1:0]               sent_read_enable,
  output logic [1:0]               ack_read_enable,
  output logic [6:0]               mask_read_row,
  input  logic [1:0][63:0]         sent_read_data,
  input  logic [1:0][63:0]         ack_read_data,

  input  logic                     diag_request,
  input  logic [7:0]               diag_entry,
  output logic                     diag_valid,
  output logic [NUM_TARGETS-1:0]   diag_sent,
  output logic [11:0]              diag_txn,
  output logic [10:0]              diag_src,
  output logic [NUM_TARGETS-1:0]   diag_ack,
  output logic [12:0]              diag_state,

  output logic                     op_completed,
  output logic                     credit_overrun
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_DONE = 2'd2;
  localparam logic [1:0] STATE_WAITING = 2'd3;
  localparam logic [1:0] CLASS_SYNC = 2'd2;
  localparam logic [1:0] CLASS_NONE = 2'd3;

  logic credit_in_q;
  logic [3:0] credits_q;
  logic pick_valid;
  logic [7:0] pick_tag;
  logic complete;
  logic release_entry;
  logic diag_pending_q;
  logic [7:0] diag_tag_q;
  logic diag_issue;

  // completion credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= mesh_rsp_lcrdv;
    end
  end

  assign credit_overrun = credit_in_q && (credits_q == 4'd15) && !complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + 4'(credit_in_q && !credit_overrun) - 4'(complete);
    end
  end

  // pick a done entry to complete, or a waiting one to release
  // Diagnosis pauses the picks so that it finds the read ports free.
  dvmp_entry_pick u_pick (
    .clk           (clk),
    .reset         (reset),
    .candidate     ((entry_done & {256{credits_q != 4'd0}}) | entry_release),
    .exclude_valid (update_valid),
    .exclude_tag   (update_tag),
    .enable        (!diag_pending_q),
    .pick_valid    (pick_valid),
    .pick_tag      (pick_tag)
  );

  // The pick is checked against the entry as it is now, since the credit
  // may have gone since the search began.
  assign read_tag = pick_valid ? pick_tag : diag_tag_q;
  assign complete = pick_valid && (read_state == STATE_DONE) && (credits_q != 4'd0);
  assign release_entry = pick_valid && (read_state == STATE_WAITING) && (read_pending == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_tag <= '0;
      update_free <= 1'b0;
    end else begin
      update_valid <= complete || release_entry;
      update_tag <= pick_tag;
      update_free <= read_pending == 5'd0;
    end
  end

  // mask read ports: completion IDs first, diagnosis when idle
  assign diag_issue = diag_pending_q && !pick_valid;
  assign sent_read_enable[1] = (complete && pick_tag[0]) || (diag_issue && diag_tag_q[0]);
  assign sent_read_enable[0] = (complete && !pick_tag[0]) || (diag_issue && !diag_tag_q[0]);
  assign ack_read_enable[1] = diag_issue && diag_tag_q[0];
  assign ack_read_enable[0] = diag_issue && !diag_tag_q[0];
  assign mask_read_row = pick_valid ? pick_tag[7:1] : diag_tag_q[7:1];

  // completion: two cycles to the macro data, then the pin register
  logic [1:0] complete_valid_q;
  logic [1:0][7:0] complete_tag_q;
  logic [1:0] complete_error_q;
  logic [22:0] ids;

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_valid_q <= '0;
    end else begin
      complete_valid_q <= {complete_valid_q[0], complete};
    end
  end

  always_ff @(posedge clk) begin
    complete_tag_q <= {complete_tag_q[0], pick_tag};
    complete_error_q <= {complete_error_q[0], read_class == CLASS_NONE};
  end

  assign ids = complete_tag_q[1][0] ? sent_read_data[1][62:40] : sent_read_data[0][62:40];

  always_ff @(posedge clk) begin
    if (reset) begin
      mesh_rsp_flitv <= 1'b0;
      mesh_rsp_flit <= '0;
    end else begin
      mesh_rsp_flitv <= complete_valid_q[1];
      if (complete_valid_q[1]) begin
        mesh_rsp_flit <= {32'd0, complete_tag_q[1], complete_error_q[1], ids};
      end
    end
  end

  assign op_completed = mesh_rsp_flitv;

  // diagnosis
  logic [1:0] diag_stage_q;
  logic diag_bank_q;
  logic [12:0] diag_state_q;
  logic in_use;

  assign in_use = read_state != STATE_FREE;

  always_ff @(posedge clk) begin
    if (reset) begin
      diag_pending_q <= 1'b0;
      diag_tag_q <= '0;
      diag_stage_q <= '0;
      diag_valid <= 1'b0;
    end else begin
      if (diag_request) begin
        diag_pending_q <= 1'b1;
        diag_tag_q <= diag_entry;
      end else if (diag_issue) begin
        diag_pending_q <= 1'b0;
      end
      diag_stage_q <= {diag_stage_q[0], diag_issue};
      diag_valid <= diag_stage_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (diag_issue) begin
      diag_bank_q <= diag_tag_q[0];
      diag_state_q <= {in_use && (read_class == CLASS_SYNC), 3'd0, in_use ? read_pending : 5'd0, 2'd0, read_state};
    end
    if (diag_stage_q[1]) begin
      diag_sent <= sent_read_data[diag_bank_q][NUM_TARGETS-1:0];
      diag_txn <= sent_read_data[diag_bank_q][51:40];
      diag_src <= sent_read_data[diag_bank_q][62:52];
      diag_ack <= ack_read_data[diag_bank_q][NUM_TARGETS-1:0];
      diag_state <= diag_state_q;
    end
  end

endmodule
