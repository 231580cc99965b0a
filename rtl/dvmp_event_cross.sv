module dvmp_event_cross (
  // link side
  input  logic link_clk,
  input  logic link_reset,
  input  logic mesh_in_reset_l,
  input  logic event_l,

  // mesh side
  input  logic mesh_clk,
  input  logic mesh_reset,
  output logic event_m
);

  // link side: one toggle per event
  // The toggle then holds for two link cycles, longer than a mesh cycle, so
  // no toggle is missed. Events in that time merge into the next toggle.
  logic       pending;
  logic [1:0] hold;
  logic       fire;
  logic       toggle;

  assign fire = (pending | event_l) & (hold == 2'd0);

  always_ff @(posedge link_clk) begin
    if (link_reset || mesh_in_reset_l) begin
      pending <= 1'b0;
      hold <= 2'd0;
    end else begin
      pending <= (pending | event_l) & ~fire;
      if (fire) begin
        hold <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  // A link reset keeps the toggle, because clearing it would look like an
  // event on the mesh side.
  always_ff @(posedge link_clk) begin
    if (mesh_in_reset_l) begin
      toggle <= 1'b0;
    end else begin
      toggle <= toggle ^ fire;
    end
  end

  // mesh side: one pulse per toggle
  logic toggle_synced;
  logic toggle_seen;

  dvmp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_toggle_sync (
    .clk (mesh_clk),
    .d   (toggle),
    .q   (toggle_synced)
  );

  always_ff @(posedge mesh_clk) begin
    toggle_seen <= toggle_synced;
  end

  always_ff @(posedge mesh_clk) begin
    if (mesh_reset) begin
      event_m <= 1'b0;
    end else begin
      event_m <= toggle_synced ^ toggle_seen;
    end
  end

endmodule
