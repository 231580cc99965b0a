module dvmp_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage0;
  logic [STAGES-1:1][WIDTH-1:0] sync_stages;

  // first stage feeds only the second
  always_ff @(posedge clk) begin
    sync_stage0 <= d;
  end

  always_ff @(posedge clk) begin
    sync_stages[1] <= sync_stage0;
    for (int stage = 2; stage < STAGES; stage++) begin
      sync_stages[stage] <= sync_stages[stage-1];
    end
  end

  assign q = sync_stages[STAGES-1];

endmodule
