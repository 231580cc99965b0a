module dvmp_tx_fifo #(
  parameter int NUM_TARGETS = 16
) (
  // mesh side
  input  logic                     mesh_clk,
  input  logic                     mesh_reset,
  input  logic                     link_in_reset_m,
  input  logic                     push_valid,
  input  logic [111:0]             push_entry,
  output logic                     push_ready,

  // link side
  input  logic                     link_clk,
  input  logic                     link_reset,
  input  logic                     mesh_in_reset_l,
  output logic                     head_valid,
  output logic [97:0]              head_dvm,
  output logic [NUM_TARGETS/2-1:0] head_mask,
  output logic [1:0]               head_kind,
  input  logic [NUM_TARGETS/2-1:0] head_clear,
  input  logic                     head_pop
);

  localparam int H = NUM_TARGETS / 2;
  localparam int ENTRY_BITS = 112;
  localparam int RAM_WIDTH = 46;
  localparam int RAM_COUNT = 3;
  localparam int RAM_BITS = RAM_COUNT * RAM_WIDTH;
  localparam int SLOTS = 3;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  localparam logic [RAM_BITS-1:0] USED_BITS = RAM_BITS'({2'b11, 12'((13'd1 << H) - 13'd1), {98{1'b1}}});

  // The padding width goes negative, and elaboration stops, if an entry
  // outgrows the three macros.
  logic [RAM_BITS-1:0] write_word;
  logic [RAM_BITS-1:0] read_word;

  assign write_word = {{(RAM_BITS - ENTRY_BITS){1'b0}}, push_entry};

  // pointers
  logic [5:0] write_pointer;
  logic [5:0] write_gray;
  logic [5:0] write_gray_synced;
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [5:0] read_gray;
  logic [5:0] read_gray_synced;
  logic [5:0] read_pointer_seen;
  logic [5:0] read_pointer_seen_before;
  logic [5:0] read_pointer_seen_before2;
  logic [5:0] write_gray_now;
  logic [5:0] write_gray_before;
  logic [5:0] write_gray_before2;
  logic [5:0] write_pointer_next;
  logic       push_accept;

  dvmp_sync #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_write_gray_sync (
    .clk (link_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  dvmp_sync #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_read_gray_sync (
    .clk (mesh_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // mesh side
  // Room is read straight from the synchronized read pointer: it matches the
  // Gray code of the write pointer or of one of its two predecessors exactly
  // while at most two entries wait. Comparing whole Gray codes needs no
  // conversion after the synchronizer, so a push is seen two cycles sooner.
  assign push_accept = push_valid & push_ready;
  assign write_pointer_next = write_pointer + 6'd1;

  assign push_ready = ~mesh_reset & ~link_in_reset_m
    & ((read_gray_synced == write_gray_now) | (read_gray_synced == write_gray_before) | (read_gray_synced == write_gray_before2));

  always_ff @(posedge mesh_clk) begin
    read_pointer_seen <= gray_to_binary(read_gray_synced);
  end

  assign read_pointer_seen_before = read_pointer_seen - 6'd1;
  assign read_pointer_seen_before2 = read_pointer_seen - 6'd2;

  // While the link side is in reset its read pointer holds still, and the
  // write side empties by taking it. The link side ignores this jump because
  // it reads nothing until it has left reset and the pointer has settled.
  always_ff @(posedge mesh_clk) begin
    if (link_in_reset_m) begin
      write_pointer <= read_pointer_seen;
      write_gray_now <= read_pointer_seen ^ (read_pointer_seen >> 1);
      write_gray_before <= read_pointer_seen_before ^ (read_pointer_seen_before >> 1);
      write_gray_before2 <= read_pointer_seen_before2 ^ (read_pointer_seen_before2 >> 1);
    end else if (push_accept) begin
      write_pointer <= write_pointer_next;
      write_gray_now <= write_pointer_next ^ (write_pointer_next >> 1);
      write_gray_before <= write_gray_now;
      write_gray_before2 <= write_gray_before;
    end
  end

  // published one cycle after the pointer moves, when the macro holds the row
  always_ff @(posedge mesh_clk) begin
    write_gray <= write_gray_now;
  end

  // macros
  for (genvar ram = 0; ram < RAM_COUNT; ram++) begin : g_ram
    dvmp_fifo_ram #(
      .USED_BITS (USED_BITS[ram*RAM_WIDTH +: RAM_WIDTH])
    ) u_ram (
      .write_clk              (mesh_clk),
      .write_enable_d         (push_accept),
      .write_address_d        (write_pointer[4:0]),
      .write_data_d           (write_word[ram*RAM_WIDTH +: RAM_WIDTH]),
      .read_clk               (link_clk),
      .read_enable_d          (~link_reset),
      .read_address_d         (read_pointer_next[4:0]),
      .read_data_unregistered (read_word[ram*RAM_WIDTH +: RAM_WIDTH])
    );
  end

  // link side: read pointer
  logic [1:0] settle_count;
  logic       read_blocked;
  logic       read_issue;
  logic       read_arriving;
  logic [1:0] held_count;
  logic [1:0] held_count_next;
  logic       head_loading;

  assign read_blocked = link_reset | mesh_in_reset_l | (settle_count != 2'd0);
  assign read_issue = ~read_blocked & (write_gray_synced != read_gray) & (2'(held_count + 2'(read_arriving)) != 2'(SLOTS));

  // Reads wait a few cycles after either reset ends, so that a pointer the
  // other side moved during the reset has passed the synchronizer.
  always_ff @(posedge link_clk) begin
    if (link_reset || mesh_in_reset_l) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // Only the link side clears the pointers, and only while the mesh side is
  // in reset too. Otherwise a mesh reset empties the FIFO by taking the write
  // pointer, and a link reset keeps the read pointer for the mesh side to take.
  always_comb begin
    if (link_reset && mesh_in_reset_l) begin
      read_pointer_next = 6'd0;
    end else if (mesh_in_reset_l) begin
      read_pointer_next = gray_to_binary(write_gray_synced);
    end else begin
      read_pointer_next = read_pointer + 6'(read_issue);
    end
  end

  always_ff @(posedge link_clk) begin
    read_pointer <= read_pointer_next;
    read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
  end

  always_ff @(posedge link_clk) begin
    if (read_blocked) begin
      read_arriving <= 1'b0;
    end else begin
      read_arriving <= read_issue;
    end
  end

  // prefetch slots
  // A ring of three entries covers the read latency, so one entry a cycle
  // can leave. The head mask sits in its own register, where launched
  // targets are cleared.
  logic [SLOTS-1:0][97:0]    slot_dvm;
  logic [SLOTS-1:0][H-1:0]   slot_mask;
  logic [SLOTS-1:0][1:0]     slot_kind;
  logic [1:0]                head_slot;
  logic [1:0]                tail_slot;
  logic [97:0]               arriving_dvm;
  logic [H-1:0]              arriving_mask;
  logic [1:0]                arriving_kind;

  assign arriving_dvm = read_word[97:0];
  assign arriving_mask = read_word[98 +: H];
  assign arriving_kind = read_word[111:110];

  assign held_count_next = held_count - 2'(head_pop) + 2'(read_arriving);
  assign head_loading = head_pop | ~head_valid;

  always_ff @(posedge link_clk) begin
    if (link_reset || mesh_in_reset_l) begin
      held_count <= 2'd0;
      head_valid <= 1'b0;
      head_slot <= 2'd0;
      tail_slot <= 2'd0;
    end else begin
      held_count <= held_count_next;
      head_valid <= held_count_next != 2'd0;
      if (head_pop) begin
        head_slot <= slot_after(head_slot);
      end
      if (read_arriving) begin
        tail_slot <= slot_after(tail_slot);
      end
    end
  end

  always_ff @(posedge link_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_arriving && tail_slot == 2'(slot)) begin
        slot_dvm[slot] <= arriving_dvm;
        slot_mask[slot] <= arriving_mask;
        slot_kind[slot] <= arriving_kind;
      end
    end
  end

  // head entry
  // A popped head is followed by the next slot when it holds an entry, else
  // by the entry arriving from the macro in this cycle.
  logic [1:0] next_head_slot;

  assign next_head_slot = slot_after(head_slot);

  always_ff @(posedge link_clk) begin
    if (head_loading) begin
      if (head_pop && held_count >= 2'd2) begin
        head_mask <= slot_mask[next_head_slot];
        head_kind <= slot_kind[next_head_slot];
      end else begin
        head_mask <= arriving_mask;
        head_kind <= arriving_kind;
      end
    end else begin
      head_mask <= head_mask & ~head_clear;
    end
  end

  assign head_dvm = slot_dvm[head_slot];

endmodule
