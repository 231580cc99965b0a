module dvmp_regs #(
  parameter int NUM_TARGETS = 16,
  parameter int QUEUE_DEPTH = 32,
  parameter int SYNC_SLOTS = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       crossing_clear,
  input  logic                       fab_in_reset,

  // bridge
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_error,

  // targets
  output logic [NUM_TARGETS-1:0]     target_enable,
  output logic [NUM_TARGETS-1:0]     target_compute,
  output logic [NUM_TARGETS-1:0]     flush_start,
  input  logic [NUM_TARGETS-1:0]     flush_busy,

  // limiter settings
  output logic [NUM_TARGETS*10-1:0]  gap_normal,
  output logic [NUM_TARGETS*10-1:0]  gap_reduced,
  output logic [NUM_TARGETS*12-1:0]  normal_n,
  output logic [NUM_TARGETS*12-1:0]  reduced_n,
  output logic [NUM_TARGETS*30-1:0]  normal_w,
  output logic [NUM_TARGETS*30-1:0]  reduced_w,

  // interrupts
  input  logic                       ack_ahead_p0,
  input  logic                       ack_ahead_p1,
  input  logic                       link_error_p0,
  input  logic                       link_error_p1,
  input  logic                       bad_opcode,
  input  logic                       req_overrun,
  input  logic                       credit_overrun,
  output logic                       irq,

  // status
  input  logic [NUM_TARGETS*2-1:0]   status_code,
  input  logic                       op_accepted,
  input  logic                       op_completed,
  input  logic [8:0]                 free_count,
  input  logic                       fanout_empty,
  input  logic [NUM_TARGETS*6-1:0]   queue_enqueue,
  input  logic [NUM_TARGETS*6-1:0]   queue_send,
  input  logic [NUM_TARGETS*6-1:0]   queue_ack,
  input  logic [NUM_TARGETS*6-1:0]   queue_count,

  // entry diagnosis
  output logic [7:0]                 diag_entry,
  output logic                       diag_request,
  input  logic                       diag_valid,
  input  logic [NUM_TARGETS-1:0]     diag_sent,
  input  logic [11:0]                diag_txn,
  input  logic [10:0]                diag_src,
  input  logic [NUM_TARGETS-1:0]     diag_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]                diag_state
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int T = NUM_TARGETS;
  localparam int IRQ_BITS = 7;

  // global register numbers, address bits 15:2
  localparam logic [13:0] ADDR_ID             = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG         = 14'h0001;
  localparam logic [13:0] ADDR_TARGET_ENABLE  = 14'h0004;
  localparam logic [13:0] ADDR_TARGET_COMPUTE = 14'h0005;
  localparam logic [13:0] ADDR_FLUSH          = 14'h0006;
  localparam logic [13:0] ADDR_IRQ_STATUS     = 14'h0008;
  localparam logic [13:0] ADDR_IRQ_ENABLE     = 14'h0009;
  localparam logic [13:0] ADDR_TARGET_STATUS0 = 14'h000a;
  localparam logic [13:0] ADDR_TARGET_STATUS1 = 14'h000b;
  localparam logic [13:0] ADDR_OPS_ACCEPTED   = 14'h000c;
  localparam logic [13:0] ADDR_OPS_COMPLETED  = 14'h000d;
  localparam logic [13:0] ADDR_TRACKER_STATUS = 14'h000e;
  localparam logic [13:0] ADDR_ENTRY_SELECT   = 14'h0010;
  localparam logic [13:0] ADDR_ENTRY_SENT     = 14'h0011;
  localparam logic [13:0] ADDR_ENTRY_IDS      = 14'h0012;
  localparam logic [13:0] ADDR_ENTRY_ACK      = 14'h0013;
  localparam logic [13:0] ADDR_ENTRY_STATE    = 14'h0014;

  // global selects
  localparam int SEL_ID             = 0;
  localparam int SEL_CONFIG         = 1;
  localparam int SEL_TARGET_ENABLE  = 2;
  localparam int SEL_TARGET_COMPUTE = 3;
  localparam int SEL_FLUSH          = 4;
  localparam int SEL_IRQ_STATUS     = 5;
  localparam int SEL_IRQ_ENABLE     = 6;
  localparam int SEL_TARGET_STATUS0 = 7;
  localparam int SEL_TARGET_STATUS1 = 8;
  localparam int SEL_OPS_ACCEPTED   = 9;
  localparam int SEL_OPS_COMPLETED  = 10;
  localparam int SEL_TRACKER_STATUS = 11;
  localparam int SEL_ENTRY_SELECT   = 12;
  localparam int SEL_ENTRY_SENT     = 13;
  localparam int SEL_ENTRY_IDS      = 14;
  localparam int SEL_ENTRY_ACK      = 15;
  localparam int SEL_ENTRY_STATE    = 16;
  localparam int GLOBALS            = 17;

  // words of a target block, address bits 4:2
  localparam int WORD_GAP          = 0;
  localparam int WORD_NORMAL       = 1;
  localparam int WORD_REDUCED      = 4;
  localparam int WORD_QUEUE_STATUS = 7;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    DIAGNOSE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request;
  logic request_armed;

  logic access_write;
  logic [15:0] access_addr;
  logic [13:0] access_word;
  logic access_aligned;
  logic [25:0] access_wdata;
  logic [GLOBALS-1:0] select_global;
  logic [T-1:0] select_target;
  logic [7:0] select_word;

  logic [GLOBALS-1:0] write_global;
  logic [T-1:0][7:0] write_target;
  logic [31:0] read_global;
  logic [7:0][31:0] read_word;
  logic [31:0] read_data;
  logic diag_read;
  logic diag_stale;

  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_event;
  logic [31:0] ops_accepted;
  logic [31:0] ops_completed;
  logic [7:0] entry_select;
  logic [3:0] diag_fresh;
  logic [3:0] diag_reading;
  logic [T-1:0] diag_sent_held;
  logic [11:0] diag_txn_held;
  logic [10:0] diag_src_held;
  logic [T-1:0] diag_ack_held;
  logic [7:0] diag_state_held;
  logic [47:0] status_all;

  logic [T-1:0][9:0] gap_normal_reg;
  logic [T-1:0][9:0] gap_reduced_reg;
  logic [T-1:0][2:0][3:0] normal_n_reg;
  logic [T-1:0][2:0][9:0] normal_w_reg;
  logic [T-1:0][2:0][3:0] reduced_n_reg;
  logic [T-1:0][2:0][9:0] reduced_w_reg;

  // access handshake
  // A request counts only after reg_req has been seen low, so a level left
  // over from before a reset of either domain never starts an access.
  assign request = reg_req && !fab_in_reset;
  assign reg_error = 1'b0;

  always_ff @(posedge clk) begin
    if (reset || fab_in_reset) begin
      state <= IDLE;
      request_armed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          request_armed <= request_armed || !request;
          if (request && request_armed) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (diag_read && diag_stale) begin
            state <= DIAGNOSE;
          end else begin
            state <= ACKNOWLEDGE;
          end
        end
        DIAGNOSE: begin
          if (diag_valid) begin
            state <= EXECUTE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access capture
  // Address and data from the fabric domain are stable while reg_req is high,
  // so they are taken once, in the cycle that starts the access.
  always_ff @(posedge clk) begin
    if (state == IDLE && request && request_armed) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata[25:0];
    end
  end

  // address decode
  // An address that is not word aligned selects nothing, so it reads zero.
  assign access_word = access_addr[15:2];
  assign access_aligned = access_addr[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      select_global[SEL_ID] <= access_aligned && access_word == ADDR_ID;
      select_global[SEL_CONFIG] <= access_aligned && access_word == ADDR_CONFIG;
      select_global[SEL_TARGET_ENABLE] <= access_aligned && access_word == ADDR_TARGET_ENABLE;
      select_global[SEL_TARGET_COMPUTE] <= access_aligned && access_word == ADDR_TARGET_COMPUTE;
      select_global[SEL_FLUSH] <= access_aligned && access_word == ADDR_FLUSH;
      select_global[SEL_IRQ_STATUS] <= access_aligned && access_word == ADDR_IRQ_STATUS;
      select_global[SEL_IRQ_ENABLE] <= access_aligned && access_word == ADDR_IRQ_ENABLE;
      select_global[SEL_TARGET_STATUS0] <= access_aligned && access_word == ADDR_TARGET_STATUS0;
      select_global[SEL_TARGET_STATUS1] <= access_aligned && access_word == ADDR_TARGET_STATUS1;
      select_global[SEL_OPS_ACCEPTED] <= access_aligned && access_word == ADDR_OPS_ACCEPTED;
      select_global[SEL_OPS_COMPLETED] <= access_aligned && access_word == ADDR_OPS_COMPLETED;
      select_global[SEL_TRACKER_STATUS] <= access_aligned && access_word == ADDR_TRACKER_STATUS;
      select_global[SEL_ENTRY_SELECT] <= access_aligned && access_word == ADDR_ENTRY_SELECT;
      select_global[SEL_ENTRY_SENT] <= access_aligned && access_word == ADDR_ENTRY_SENT;
      select_global[SEL_ENTRY_IDS] <= access_aligned && access_word == ADDR_ENTRY_IDS;
      select_global[SEL_ENTRY_ACK] <= access_aligned && access_word == ADDR_ENTRY_ACK;
      select_global[SEL_ENTRY_STATE] <= access_aligned && access_word == ADDR_ENTRY_STATE;
      for (int t = 0; t < T; t++) begin
        select_target[t] <= access_aligned && access_word[13:3] == 11'(8 + t);
      end
      for (int w = 0; w < 8; w++) begin
        select_word[w] <= access_word[2:0] == 3'(w);
      end
    end
  end

  // write strobes
  always_comb begin
    for (int g = 0; g < GLOBALS; g++) begin
      write_global[g] = (state == EXECUTE) && access_write && select_global[g];
    end
    for (int t = 0; t < T; t++) begin
      for (int w = 0; w < 8; w++) begin
        write_target[t][w] = (state == EXECUTE) && access_write && select_target[t] && select_word[w];
      end
    end
  end

  // target control
  always_ff @(posedge clk) begin
    if (reset) begin
      target_enable <= '0;
      target_compute <= '0;
      flush_start <= '0;
      entry_select <= '0;
    end else begin
      if (write_global[SEL_TARGET_ENABLE]) begin
        target_enable <= access_wdata[T-1:0];
      end
      if (write_global[SEL_TARGET_COMPUTE]) begin
        target_compute <= access_wdata[T-1:0];
      end
      flush_start <= write_global[SEL_FLUSH] ? (access_wdata[T-1:0] & ~flush_busy) : '0;
      if (write_global[SEL_ENTRY_SELECT]) begin
        entry_select <= access_wdata[7:0];
      end
    end
  end

  assign diag_entry = entry_select;

  // limiter settings
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_normal_reg <= '0;
      gap_reduced_reg <= '0;
      normal_n_reg <= '0;
      normal_w_reg <= '0;
      reduced_n_reg <= '0;
      reduced_w_reg <= '0;
    end else begin
      for (int t = 0; t < T; t++) begin
        if (write_target[t][WORD_GAP]) begin
          gap_normal_reg[t] <= access_wdata[9:0];
          gap_reduced_reg[t] <= access_wdata[25:16];
        end
        for (int i = 0; i < 3; i++) begin
          if (write_target[t][WORD_NORMAL + i]) begin
            normal_n_reg[t][i] <= access_wdata[3:0];
            normal_w_reg[t][i] <= access_wdata[25:16];
          end
          if (write_target[t][WORD_REDUCED + i]) begin
            reduced_n_reg[t][i] <= access_wdata[3:0];
            reduced_w_reg[t][i] <= access_wdata[25:16];
          end
        end
      end
    end
  end

  assign gap_normal = gap_normal_reg;
  assign gap_reduced = gap_reduced_reg;
  assign normal_n = normal_n_reg;
  assign normal_w = normal_w_reg;
  assign reduced_n = reduced_n_reg;
  assign reduced_w = reduced_w_reg;

  // interrupts
  // An event in the cycle of a clearing write stays set.
  assign irq_event = {credit_overrun, req_overrun, bad_opcode, link_error_p1, link_error_p0, ack_ahead_p1, ack_ahead_p0};

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_global[SEL_IRQ_STATUS]) begin
        irq_status <= (irq_status & ~access_wdata[IRQ_BITS-1:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      if (write_global[SEL_IRQ_ENABLE]) begin
        irq_enable <= access_wdata[IRQ_BITS-1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // operation counters
  always_ff @(posedge clk) begin
    if (reset) begin
      ops_accepted <= '0;
      ops_completed <= '0;
    end else begin
      ops_accepted <= ops_accepted + 32'(op_accepted);
      ops_completed <= ops_completed + 32'(op_completed);
    end
  end

  // entry diagnosis
  // A capture serves one read of each of the four entry registers, so that
  // reading them in turn gives one consistent view of the entry.
  assign diag_reading = {select_global[SEL_ENTRY_STATE], select_global[SEL_ENTRY_ACK],
                         select_global[SEL_ENTRY_IDS], select_global[SEL_ENTRY_SENT]};
  assign diag_read = !access_write && (diag_reading != 4'd0);
  assign diag_stale = (diag_reading & diag_fresh) == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      diag_fresh <= '0;
      diag_request <= 1'b0;
    end else begin
      diag_request <= (state == EXECUTE) && diag_read && diag_stale;
      if (write_global[SEL_ENTRY_SELECT]) begin
        diag_fresh <= '0;
      end else if (state == DIAGNOSE && diag_valid) begin
        diag_fresh <= '1;
      end else if (state == EXECUTE && diag_read && !diag_stale) begin
        diag_fresh <= diag_fresh & ~diag_reading;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIAGNOSE && diag_valid) begin
      diag_sent_held <= diag_sent;
      diag_txn_held <= diag_txn;
      diag_src_held <= diag_src;
      diag_ack_held <= diag_ack;
      diag_state_held <= {diag_state[12], diag_state[8:4], diag_state[1:0]};
    end
  end

  // read data
  assign status_all = 48'(status_code);

  always_comb begin
    read_global = '0;
    if (select_global[SEL_ID]) begin
      read_global |= 32'h44564d50;
    end
    if (select_global[SEL_CONFIG]) begin
      read_global |= {8'd255, 8'(SYNC_SLOTS), 8'(QUEUE_DEPTH), 8'(NUM_TARGETS)};
    end
    if (select_global[SEL_TARGET_ENABLE]) begin
      read_global |= 32'(target_enable);
    end
    if (select_global[SEL_TARGET_COMPUTE]) begin
      read_global |= 32'(target_compute);
    end
    if (select_global[SEL_FLUSH]) begin
      read_global |= 32'(flush_busy | flush_start);
    end
    if (select_global[SEL_IRQ_STATUS]) begin
      read_global |= 32'(irq_status);
    end
    if (select_global[SEL_IRQ_ENABLE]) begin
      read_global |= 32'(irq_enable);
    end
    if (select_global[SEL_TARGET_STATUS0]) begin
      read_global |= status_all[31:0];
    end
    if (select_global[SEL_TARGET_STATUS1]) begin
      read_global |= {16'd0, status_all[47:32]};
    end
    if (select_global[SEL_OPS_ACCEPTED]) begin
      read_global |= ops_accepted;
    end
    if (select_global[SEL_OPS_COMPLETED]) begin
      read_global |= ops_completed;
    end
    if (select_global[SEL_TRACKER_STATUS]) begin
      read_global |= {15'd0, fanout_empty, 7'd0, free_count};
    end
    if (select_global[SEL_ENTRY_SELECT]) begin
      read_global |= {24'd0, entry_select};
    end
    if (select_global[SEL_ENTRY_SENT]) begin
      read_global |= 32'(diag_sent_held);
    end
    if (select_global[SEL_ENTRY_IDS]) begin
      read_global |= {9'd0, diag_src_held, diag_txn_held};
    end
    if (select_global[SEL_ENTRY_ACK]) begin
      read_global |= 32'(diag_ack_held);
    end
    if (select_global[SEL_ENTRY_STATE]) begin
      read_global |= {19'd0, diag_state_held[7], 3'd0, diag_state_held[6:2], 2'd0, diag_state_held[1:0]};
    end
  end

  // target blocks, one word at a time
  always_comb begin
    read_word = '0;
    for (int t = 0; t < T; t++) begin
      if (select_target[t]) begin
        read_word[WORD_GAP] |= {6'd0, gap_reduced_reg[t], 6'd0, gap_normal_reg[t]};
        for (int i = 0; i < 3; i++) begin
          read_word[WORD_NORMAL + i] |= {6'd0, normal_w_reg[t][i], 12'd0, normal_n_reg[t][i]};
          read_word[WORD_REDUCED + i] |= {6'd0, reduced_w_reg[t][i], 12'd0, reduced_n_reg[t][i]};
        end
        read_word[WORD_QUEUE_STATUS] |= {2'd0, queue_count[6*t +: 6], 2'd0, queue_ack[6*t +: 6],
                                         2'd0, queue_send[6*t +: 6], 2'd0, queue_enqueue[6*t +: 6]};
      end
    end
  end

  always_comb begin
    read_data = read_global;
    for (int w = 0; w < 8; w++) begin
      if (select_word[w]) begin
        read_data |= read_word[w];
      end
    end
  end

  // acknowledgment and read data toward the fabric
  // A mesh reset clears the acknowledgment only once the fabric domain has
  // seen the reset flag, and the read data never, so the bridge cannot take
  // read data that is changing under a high acknowledgment.
  always_ff @(posedge clk) begin
    if (crossing_clear || fab_in_reset) begin
      reg_ack <= 1'b0;
    end else if (!reset && state == EXECUTE && !(diag_read && diag_stale)) begin
      reg_ack <= 1'b1;
    end else if (!reset && state == ACKNOWLEDGE && !request) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && state == EXECUTE && !(diag_read && diag_stale)) begin
      reg_rdata <= access_write ? 32'd0 : read_data;
    end
  end

endmodule
