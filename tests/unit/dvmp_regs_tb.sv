`timescale 1ps/1ps

module dvmp_regs_tb;

  localparam int T = 16;
  localparam int MESH_PS = 1000;
  localparam int FAB_PS = 4000;

  logic mesh_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #(MESH_PS / 2) mesh_clk = ~mesh_clk;
  always #(FAB_PS / 2) fab_clk = ~fab_clk;

  // resets and their partner views
  logic mesh_reset = 1'b1;
  logic fab_reset = 1'b1;
  logic fab_rst_n;
  logic mesh_in_reset_f = 1'b1;
  logic fab_in_reset_m = 1'b1;

  // ahb-lite
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  // bridge to registers
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic irq;

  // mesh units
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
  logic [6:0] events;
  logic [T*2-1:0] status_code;
  logic op_accepted;
  logic op_completed;
  logic [8:0] free_count;
  logic fanout_empty;
  logic [T*6-1:0] queue_enqueue;
  logic [T*6-1:0] queue_send;
  logic [T*6-1:0] queue_ack;
  logic [T*6-1:0] queue_count;
  logic [7:0] diag_entry;
  logic diag_request;
  logic diag_valid;
  logic [T-1:0] diag_sent;
  logic [11:0] diag_txn;
  logic [10:0] diag_src;
  logic [T-1:0] diag_ack;
  logic [12:0] diag_state;

  // the pin reset follows the domain reset here
  assign fab_rst_n = ~fab_reset;

  dvmp_ahb_bridge u_bridge (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .fab_reset       (fab_reset),
    .mesh_in_reset_f (mesh_in_reset_f),
    .mesh_clk        (mesh_clk),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .irq             (irq)
  );

  dvmp_regs #(
    .NUM_TARGETS (T)
  ) u_regs (
    .clk            (mesh_clk),
    .reset          (mesh_reset),
    .fab_in_reset   (fab_in_reset_m),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .target_enable  (target_enable),
    .target_compute (target_compute),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
    .gap_normal     (gap_normal),
    .gap_reduced    (gap_reduced),
    .normal_n       (normal_n),
    .reduced_n      (reduced_n),
    .normal_w       (normal_w),
    .reduced_w      (reduced_w),
    .ack_ahead_p0   (events[0]),
    .ack_ahead_p1   (events[1]),
    .link_error_p0  (events[2]),
    .link_error_p1  (events[3]),
    .bad_opcode     (events[4]),
    .req_overrun    (events[5]),
    .credit_overrun (events[6]),
    .irq            (irq),
    .status_code    (status_code),
    .op_accepted    (op_accepted),
    .op_completed   (op_completed),
    .free_count     (free_count),
    .fanout_empty   (fanout_empty),
    .queue_enqueue  (queue_enqueue),
    .queue_send     (queue_send),
    .queue_ack      (queue_ack),
    .queue_count    (queue_count),
    .diag_entry     (diag_entry),
    .diag_request   (diag_request),
    .diag_valid     (diag_valid),
    .diag_sent      (diag_sent),
    .diag_txn       (diag_txn),
    .diag_src       (diag_src),
    .diag_ack       (diag_ack),
    .diag_state     (diag_state)
  );

  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t", what, $time);
      failures++;
    end
  endtask

  // ahb-lite manager
  // Transfers are pipelined: the next address phase is driven in the last
  // cycle of the current data phase. Transfers to another subordinate hold
  // hready low for their wait states while the next one, to this bridge,
  // already shows its address.
  typedef struct {
    bit ours;
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    int waits;
  } transfer_t;

  transfer_t pending [$];
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit address_valid = 1'b0;
  bit launch_at_release = 1'b0;
  bit data_valid = 1'b0;
  int other_waits = 0;
  bit last_hresp_low_wait = 1'b0;
  int responses = 0;
  bit response_error [$];
  logic [31:0] response_data [$];
  int stall_cycles = 0;

  assign ahb_hready = (data_valid && data_transfer.ours) ? ahb_hreadyout : (other_waits == 0);

  always_comb begin
    ahb_hsel = address_valid && address_transfer.ours;
    ahb_htrans = address_valid ? 2'b10 : 2'b00;
    ahb_haddr = address_valid ? address_transfer.addr : 16'hffff;
    ahb_hwrite = address_valid && address_transfer.write;
    ahb_hsize = address_valid ? address_transfer.size : 3'b010;
    ahb_hwdata = (data_valid && data_transfer.write) ? data_transfer.wdata : 32'hdeadbeef;
  end

  always @(posedge fab_clk) begin
    if (fab_reset) begin
      data_valid <= 1'b0;
      other_waits <= 0;
      if (launch_at_release && pending.size() > 0) begin
        address_transfer <= pending.pop_front();
        address_valid <= 1'b1;
      end else begin
        address_valid <= 1'b0;
      end
    end else begin
      if (ahb_hready) begin
        if (data_valid && data_transfer.ours) begin
          if (ahb_hresp) begin
            check(last_hresp_low_wait, "error response without its first cycle");
          end
          response_error.push_back(ahb_hresp);
          response_data.push_back(ahb_hrdata);
          responses <= responses + 1;
        end
        data_valid <= address_valid;
        data_transfer <= address_transfer;
        other_waits <= (address_valid && !address_transfer.ours) ? address_transfer.waits : 0;
        if (pending.size() > 0) begin
          address_transfer <= pending.pop_front();
          address_valid <= 1'b1;
        end else begin
          address_valid <= 1'b0;
        end
      end else if (other_waits > 0) begin
        other_waits <= other_waits - 1;
      end
    end
    last_hresp_low_wait <= ahb_hresp && !ahb_hreadyout;
    stall_cycles <= ahb_hready ? 0 : stall_cycles + 1;
    if (stall_cycles > 2000) begin
      $display("FAIL bus stalled at %0t", $time);
      $fatal(1);
    end
  end

  task automatic queue_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                input logic [2:0] size);
    transfer_t transfer;
    transfer.ours = 1'b1;
    transfer.write = write;
    transfer.addr = addr;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.waits = 0;
    pending.push_back(transfer);
  endtask

  task automatic queue_other(input int waits);
    transfer_t transfer;
    transfer.ours = 1'b0;
    transfer.write = 1'b0;
    transfer.addr = 16'h0;
    transfer.wdata = 32'h0;
    transfer.size = 3'b010;
    transfer.waits = waits;
    pending.push_back(transfer);
  endtask

  task automatic wait_responses(input int count);
    while (responses < count) begin
      @(posedge fab_clk);
    end
    @(posedge fab_clk);
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output bit error, output logic [31:0] rdata);
    int target;
    target = responses + 1;
    queue_transfer(write, addr, wdata, size);
    wait_responses(target);
    error = response_error[target - 1];
    rdata = response_data[target - 1];
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, 3'b010, error, rdata);
    check(!error, $sformatf("write 0x%04h answered with an error", addr));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    bit error;
    logic [31:0] rdata;
    access(1'b0, addr, 32'h0, 3'b010, error, rdata);
    check(!error, $sformatf("read 0x%04h answered with an error", addr));
    check(rdata === expected, $sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size);
    bit error;
    logic [31:0] rdata;
    access(write, addr, 32'h0, size, error, rdata);
    check(error, $sformatf("access 0x%04h size %0d was not answered with an error", addr, size));
  endtask

  // mesh side: diagnosis responder, flush and counters
  int diag_requests = 0;
  int diag_delay = 3;
  logic [T-1:0] flush_seen;

  always @(posedge mesh_clk) begin
    diag_valid <= 1'b0;
    if (diag_request) begin
      diag_requests++;
      fork
        begin
          repeat (diag_delay) @(posedge mesh_clk);
          diag_sent <= T'(diag_entry) * T'(3) + T'(diag_requests);
          diag_ack <= T'(diag_entry) ^ T'(diag_requests);
          diag_txn <= 12'(diag_entry) + 12'h100;
          diag_src <= 11'(diag_requests);
          diag_state <= 13'h1fff;
          diag_valid <= 1'b1;
        end
      join_none
    end
    if (flush_start != '0) begin
      flush_seen <= flush_seen | flush_start;
    end
  end

  task automatic mesh_reset_pulse(input int cycles);
    @(posedge mesh_clk);
    mesh_reset <= 1'b1;
    repeat (2) @(posedge fab_clk);
    mesh_in_reset_f <= 1'b1;
    repeat (cycles) @(posedge mesh_clk);
    mesh_reset <= 1'b0;
    repeat (3) @(posedge fab_clk);
    mesh_in_reset_f <= 1'b0;
  endtask

  task automatic fab_reset_pulse(input int cycles);
    @(posedge fab_clk);
    fab_reset <= 1'b1;
    repeat (3) @(posedge mesh_clk);
    fab_in_reset_m <= 1'b1;
    repeat (cycles) @(posedge fab_clk);
    fab_reset <= 1'b0;
    repeat (3) @(posedge mesh_clk);
    fab_in_reset_m <= 1'b0;
  endtask

  function automatic logic [15:0] target_addr(input int t, input int word);
    return 16'(16'h0100 + 16'h20 * t + 4 * word);
  endfunction

  // settings readback and the limiter fields they drive
  task automatic check_limiter_settings();
    logic [31:0] values [T][7];
    for (int t = 0; t < T; t++) begin
      for (int w = 0; w < 7; w++) begin
        values[t][w] = $urandom();
        write_reg(target_addr(t, w), values[t][w]);
      end
    end
    for (int t = 0; t < T; t++) begin
      read_expect(target_addr(t, 0), values[t][0] & 32'h03ff03ff);
      check(gap_normal[10*t +: 10] == values[t][0][9:0], "gap_normal");
      check(gap_reduced[10*t +: 10] == values[t][0][25:16], "gap_reduced");
      for (int i = 0; i < 3; i++) begin
        read_expect(target_addr(t, 1 + i), values[t][1 + i] & 32'h03ff000f);
        read_expect(target_addr(t, 4 + i), values[t][4 + i] & 32'h03ff000f);
        check(normal_n[12*t + 4*i +: 4] == values[t][1 + i][3:0], "normal_n");
        check(normal_w[30*t + 10*i +: 10] == values[t][1 + i][25:16], "normal_w");
        check(reduced_n[12*t + 4*i +: 4] == values[t][4 + i][3:0], "reduced_n");
        check(reduced_w[30*t + 10*i +: 10] == values[t][4 + i][25:16], "reduced_w");
      end
    end
  endtask

  task automatic check_reset_values();
    read_expect(16'h0010, 32'h0);
    read_expect(16'h0014, 32'h0);
    read_expect(16'h0020, 32'h0);
    read_expect(16'h0024, 32'h0);
    read_expect(16'h0030, 32'h0);
    read_expect(16'h0040, 32'h0);
    read_expect(target_addr(3, 0), 32'h0);
    read_expect(target_addr(T - 1, 6), 32'h0);
    check(gap_normal == '0 && normal_n == '0 && reduced_w == '0, "limiter fields after reset");
    check(target_enable == '0, "target_enable after reset");
  endtask

  initial begin
    bit error;
    logic [31:0] rdata;
    logic [31:0] expected;
    int start;

    flush_busy = '0;
    events = '0;
    status_code = '0;
    op_accepted = 1'b0;
    op_completed = 1'b0;
    free_count = 9'd256;
    fanout_empty = 1'b1;
    queue_enqueue = '0;
    queue_send = '0;
    queue_ack = '0;
    queue_count = '0;
    diag_valid = 1'b0;
    flush_seen = '0;
    for (int t = 0; t < T; t++) begin
      queue_enqueue[6*t +: 6] = 6'(t + 1);
      queue_send[6*t +: 6] = 6'(2 * t);
      queue_ack[6*t +: 6] = 6'(63 - t);
      queue_count[6*t +: 6] = 6'(t ^ 5);
      status_code[2*t +: 2] = 2'(t % 3);
    end

    repeat (3) @(posedge fab_clk);
    mesh_reset <= 1'b0;
    fab_reset <= 1'b0;
    repeat (3) @(posedge fab_clk);
    mesh_in_reset_f <= 1'b0;
    fab_in_reset_m <= 1'b0;
    @(posedge fab_clk);

    // identification and configuration
    read_expect(16'h0000, 32'h44564d50);
    read_expect(16'h0004, {8'd255, 8'd4, 8'd32, 8'(T)});
    check_reset_values();

    // read and write registers
    write_reg(16'h0010, 32'hffff_a5c3);
    read_expect(16'h0010, 32'h0000_a5c3);
    check(target_enable == 16'ha5c3, "target_enable output");
    write_reg(16'h0014, 32'h0000_0ff0);
    read_expect(16'h0014, 32'h0000_0ff0);
    check(target_compute == 16'h0ff0, "target_compute output");
    write_reg(16'h0040, 32'h1234_56a7);
    read_expect(16'h0040, 32'h0000_00a7);
    check(diag_entry == 8'ha7, "diag_entry output");
    check_limiter_settings();

    // reserved addresses read zero and ignore writes
    write_reg(16'h000c, 32'hffffffff);
    read_expect(16'h000c, 32'h0);
    write_reg(target_addr(T, 0), 32'hffffffff);
    read_expect(target_addr(T, 0), 32'h0);
    read_expect(16'h0802, 32'h0);
    read_expect(16'h0012, 32'h0);

    // status registers
    expected = '0;
    for (int t = 0; t < T; t++) begin
      expected[2*t +: 2] = 2'(t % 3);
    end
    read_expect(16'h0028, expected);
    read_expect(16'h002c, 32'h0);
    free_count = 9'd77;
    fanout_empty = 1'b0;
    read_expect(16'h0038, 32'd77);
    fanout_empty = 1'b1;
    read_expect(16'h0038, 32'h0001_004d);
    for (int t = 0; t < T; t += 5) begin
      read_expect(target_addr(t, 7), {2'd0, 6'(t ^ 5), 2'd0, 6'(63 - t), 2'd0, 6'(2 * t), 2'd0, 6'(t + 1)});
    end

    // counters
    repeat (37) begin
      @(posedge mesh_clk);
      op_accepted <= 1'b1;
      op_completed <= ($urandom_range(1) == 0);
      @(posedge mesh_clk);
      op_accepted <= 1'b0;
      op_completed <= 1'b0;
    end
    read_expect(16'h0030, 32'd37);
    expected = u_regs.ops_completed;
    read_expect(16'h0034, expected);

    // interrupt status, enable and the irq pin
    @(posedge mesh_clk);
    events <= 7'b001_0010;
    @(posedge mesh_clk);
    events <= '0;
    read_expect(16'h0020, 32'h12);
    repeat (8) @(posedge fab_clk);
    check(!ahb_irq, "irq with every source masked");
    write_reg(16'h0024, 32'h02);
    repeat (8) @(posedge fab_clk);
    check(ahb_irq, "irq with an enabled source");
    write_reg(16'h0020, 32'h10);
    read_expect(16'h0020, 32'h02);
    write_reg(16'h0020, 32'h02);
    read_expect(16'h0020, 32'h00);
    repeat (8) @(posedge fab_clk);
    check(!ahb_irq, "irq after clearing");
    // an event in the cycle of the clearing write stays set
    queue_transfer(1'b1, 16'h0020, 32'h7f, 3'b010);
    start = responses;
    while (!(u_regs.state == u_regs.EXECUTE)) begin
      @(posedge mesh_clk);
    end
    events <= 7'h40;
    @(posedge mesh_clk);
    events <= '0;
    wait_responses(start + 1);
    read_expect(16'h0020, 32'h40);
    write_reg(16'h0020, 32'h7f);
    write_reg(16'h0024, 32'h00);

    // flush start pulses and readback
    flush_busy = 16'h0100;
    write_reg(16'h0018, 32'h0000_0181);
    check(flush_seen == 16'h0081, $sformatf("flush_start gave %h", flush_seen));
    flush_busy = 16'h0181;
    read_expect(16'h0018, 32'h0000_0181);
    write_reg(16'h0018, 32'h0000_0000);
    check(flush_seen == 16'h0081, "writing zero to FLUSH started a flush");
    flush_busy = '0;
    read_expect(16'h0018, 32'h0);

    // entry diagnosis: one capture serves one read of each register
    write_reg(16'h0040, 32'h05);
    start = diag_requests;
    diag_delay = 9;
    access(1'b0, 16'h0044, 32'h0, 3'b010, error, rdata);
    check(diag_requests == start + 1, "ENTRY_SENT read without a capture");
    check(rdata == 32'(u_regs.diag_sent_held), "ENTRY_SENT data");
    read_expect(16'h0048, {9'd0, 11'(start + 1), 12'h105});
    read_expect(16'h004c, 32'(T'(5) ^ T'(start + 1)));
    read_expect(16'h0050, 32'h0000_11f3);
    check(diag_requests == start + 1, "a fresh capture was requested again");
    access(1'b0, 16'h0044, 32'h0, 3'b010, error, rdata);
    check(diag_requests == start + 2, "a second ENTRY_SENT read reused the capture");
    write_reg(16'h0040, 32'h06);
    read_expect(16'h0048, {9'd0, 11'(start + 3), 12'h106});
    check(diag_requests == start + 3, "ENTRY_SELECT write kept the capture");
    diag_delay = 3;

    // sizes other than word
    expect_error(1'b0, 16'h0000, 3'b000);
    expect_error(1'b1, 16'h0010, 3'b001);
    expect_error(1'b0, 16'h0000, 3'b011);
    read_expect(16'h0010, 32'h0000_a5c3);

    // back-to-back transfers and wait states of another subordinate
    start = responses;
    queue_transfer(1'b1, 16'h0014, 32'h0000_1111, 3'b010);
    queue_transfer(1'b0, 16'h0014, 32'h0, 3'b010);
    queue_other(3);
    queue_transfer(1'b0, 16'h0000, 32'h0, 3'b010);
    queue_other(0);
    queue_transfer(1'b1, 16'h0014, 32'h0000_2222, 3'b000);
    queue_transfer(1'b0, 16'h0014, 32'h0, 3'b010);
    wait_responses(start + 5);
    check(response_data[start + 1] == 32'h1111, "back-to-back read after write");
    check(response_data[start + 2] == 32'h44564d50, "read after another subordinate's wait states");
    check(response_error[start + 3], "byte write behind a read not answered with an error");
    check(response_data[start + 4] == 32'h1111, "byte write changed a register");

    // mesh reset: errors while it lasts, reset values after, then an access at once
    fork
      mesh_reset_pulse(40);
      begin
        repeat (3) @(posedge fab_clk);
        expect_error(1'b0, 16'h0000, 3'b010);
        expect_error(1'b1, 16'h0010, 3'b010);
      end
    join
    read_expect(16'h0000, 32'h44564d50);
    check_reset_values();

    // mesh reset while an access waits for its diagnosis capture
    diag_delay = 60;
    write_reg(16'h0040, 32'h07);
    start = responses;
    queue_transfer(1'b0, 16'h0044, 32'h0, 3'b010);
    while (!(u_regs.state == u_regs.DIAGNOSE)) begin
      @(posedge mesh_clk);
    end
    mesh_reset_pulse(30);
    wait_responses(start + 1);
    check(response_error[start], "access cut by a mesh reset was not answered with an error");
    repeat (80) @(posedge mesh_clk);
    read_expect(16'h0040, 32'h0);
    diag_delay = 3;

    // fabric reset while an access waits: dropped without a response
    diag_delay = 60;
    write_reg(16'h0040, 32'h09);
    write_reg(16'h0010, 32'h0000_0042);
    start = responses;
    queue_transfer(1'b0, 16'h0044, 32'h0, 3'b010);
    while (!(u_regs.state == u_regs.DIAGNOSE)) begin
      @(posedge mesh_clk);
    end
    fab_reset_pulse(6);
    check(responses == start, "access cut by a fabric reset got a response");
    check(u_regs.state == u_regs.IDLE && !reg_ack, "mesh side kept the abandoned access");
    check(ahb_hreadyout && !ahb_hresp, "hreadyout or hresp after fabric reset");
    read_expect(16'h0010, 32'h0000_0042);
    repeat (80) @(posedge mesh_clk);
    diag_delay = 3;

    // an access in the first cycle after the fabric reset ends
    start = responses;
    @(posedge fab_clk);
    fab_reset <= 1'b1;
    repeat (3) @(posedge mesh_clk);
    fab_in_reset_m <= 1'b1;
    repeat (4) @(posedge fab_clk);
    @(negedge fab_clk);
    queue_transfer(1'b0, 16'h0000, 32'h0, 3'b010);
    launch_at_release = 1'b1;
    @(posedge fab_clk);
    fab_reset <= 1'b0;
    @(negedge fab_clk);
    launch_at_release = 1'b0;
    check(ahb_hsel && address_valid, "no address phase in the first cycle after fabric reset");
    repeat (3) @(posedge mesh_clk);
    fab_in_reset_m <= 1'b0;
    wait_responses(start + 1);
    check(response_data[start] == 32'h44564d50 && !response_error[start],
          "access in the first cycle after fabric reset");

    // an access in the first cycle after the mesh reset ends is answered
    start = responses;
    fork
      mesh_reset_pulse(20);
      begin
        @(negedge mesh_reset);
        queue_transfer(1'b0, 16'h0000, 32'h0, 3'b010);
      end
    join
    wait_responses(start + 1);
    check(response_data[start] == 32'h44564d50 || response_error[start],
          "access right after mesh reset neither read nor refused");
    read_expect(16'h0000, 32'h44564d50);

    // a write cut by the fabric reset leaves no handshake behind
    write_reg(16'h0010, 32'h0000_0042);
    fork
      begin
        queue_transfer(1'b1, 16'h0014, 32'h0000_3333, 3'b010);
        repeat (2) @(posedge fab_clk);
        fab_reset_pulse(3);
      end
    join
    read_expect(16'h0010, 32'h0000_0042);

    $display("%0d accesses, %0d diagnosis captures", responses, diag_requests);
    if (failures == 0) begin
      $display("REGS PASS");
    end else begin
      $display("REGS FAIL: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("REGS FAIL: watchdog");
    $fatal(1);
  end

endmodule
