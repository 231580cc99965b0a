module dvmp_ahb_bridge (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_reset,
  input  logic        mesh_in_reset_f,
  input  logic        mesh_clk,

  // ahb-lite pins
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // register access, mesh domain
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic pin_reset;
  logic address_phase;
  logic data_phase;
  logic start;
  logic size_word;
  logic request;
  logic ack_synced;
  logic irq_synced;

  // address phase
  // The capture and hreadyout are reset from the pin, not from the domain
  // reset, so that an address phase in the first cycles after fab_rst_n
  // rises is held with wait states until the reset handshake completes. The
  // pin may rise at any time, because no address phase is driven while it
  // is low and neither register changes when it rises.
  assign pin_reset = ~fab_rst_n;
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign start = data_phase && !fab_reset && (state == IDLE);

  always_ff @(posedge fab_clk) begin
    if (pin_reset) begin
      data_phase <= 1'b0;
    end else if (address_phase) begin
      data_phase <= 1'b1;
    end else if (start) begin
      data_phase <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (address_phase) begin
      reg_addr <= ahb_haddr;
      reg_write <= ahb_hwrite;
      size_word <= ahb_hsize == 3'b010;
    end
  end

  // write data, held by the manager through the wait states
  always_ff @(posedge fab_clk) begin
    if (data_phase && state == IDLE) begin
      reg_wdata <= ahb_hwdata;
    end
  end

  // access
  // A new request waits until the acknowledgment of the previous one has
  // fallen. While the mesh domain is in reset the acknowledgment is ignored
  // and every access ends with an error.
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (!size_word || mesh_in_reset_f) begin
              state <= ERROR;
            end else begin
              state <= START;
            end
          end
        end
        START: begin
          if (mesh_in_reset_f) begin
            state <= ERROR;
          end else if (!ack_synced) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (mesh_in_reset_f) begin
            state <= ERROR;
            request <= 1'b0;
          end else if (ack_synced) begin
            request <= 1'b0;
            if (reg_error) begin
              state <= ERROR;
            end else begin
              state <= IDLE;
            end
          end
        end
        ERROR: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response
  // The first error cycle has hreadyout low and hresp high, the second
  // both high.
  logic finish_ok;
  logic finish_error;

  assign finish_ok = (state == REQUEST) && !mesh_in_reset_f && ack_synced && !reg_error;
  assign finish_error = ((state == IDLE) && start && (!size_word || mesh_in_reset_f))
    || ((state == START) && mesh_in_reset_f)
    || ((state == REQUEST) && (mesh_in_reset_f || (ack_synced && reg_error)));

  always_ff @(posedge fab_clk) begin
    if (pin_reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (fab_reset) begin
      ahb_hreadyout <= !address_phase && !data_phase;
      ahb_hresp <= 1'b0;
    end else if (finish_error) begin
      ahb_hresp <= 1'b1;
    end else if (finish_ok || (state == ERROR)) begin
      ahb_hreadyout <= 1'b1;
    end else if (state == IDLE && !data_phase) begin
      ahb_hreadyout <= !address_phase;
      ahb_hresp <= 1'b0;
    end
  end

  // read data, stable while the acknowledgment is high
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      ahb_hrdata <= '0;
    end else if (state == REQUEST && ack_synced && !reg_write) begin
      ahb_hrdata <= reg_rdata;
    end
  end

  // crossings
  dvmp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk (mesh_clk),
    .d   (request),
    .q   (reg_req)
  );

  dvmp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk (fab_clk),
    .d   (reg_ack),
    .q   (ack_synced)
  );

  dvmp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_irq_sync (
    .clk (fab_clk),
    .d   (irq),
    .q   (irq_synced)
  );

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_synced;
    end
  end

endmodule
