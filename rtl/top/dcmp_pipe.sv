// Free-running pipeline register for distance
module dcmp_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES+1];

  assign stage[0] = d;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[s+1] <= '0;
      end else begin
        stage[s+1] <= stage[s];
      end
    end
  end

  assign q = stage[STAGES];

endmodule
