// Fixed delay line of plain registers, cleared during reset.
module npml_pipe #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < DEPTH; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[0] <= in_data;
      for (int index = 1; index < DEPTH; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign out_data = stage[DEPTH-1];

endmodule
