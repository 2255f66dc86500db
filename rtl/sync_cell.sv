module sync_cell #(
  parameter int RESET_VALUE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE[0];
      q      <= RESET_VALUE[0];
    end else begin
      stage1 <= d;
      q      <= stage1;
    end
  end

endmodule
