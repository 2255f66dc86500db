module trilinear_interpolator #(
  parameter int WEIGHT_WIDTH = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [11:0]                   threshold,

  // S2 inputs, voxel index is {dz, bank}
  input  logic                          s2_valid,
  input  logic [1:0]                    s2_kind,
  input  logic [3:0]                    s2_id,
  input  logic [2:0][WEIGHT_WIDTH-1:0]  s2_weight,
  input  logic [7:0][7:0]               s2_voxel,
  input  logic                          s2_x_odd,
  input  logic                          s2_y_odd,

  // S4 results
  output logic                          s4_valid,
  output logic [1:0]                    s4_kind,
  output logic [3:0]                    s4_id,
  output logic [12:0]                   s4_margin,
  output logic                          s4_above
);

  localparam int W = WEIGHT_WIDTH;

  logic                  s3_valid;
  logic [1:0]            s3_kind;
  logic [3:0]            s3_id;
  logic [W-1:0]          s3_weight_y;
  logic                  s3_y_odd;
  logic [W-1:0]          s3_weight_z;
  logic [3:0][11:0]      s3_column;

  logic [1:0]            s4_kind_q;
  logic [3:0]            s4_id_q;
  logic                  s4_valid_q;
  logic [W-1:0]          s4_weight_z;
  logic [1:0][11:0]      s4_row;

  // a * (2^W - w) + b * w equals a + sum of (w[i] ? b : a) << i, so each
  // weight bit selects one row and no multiplier is needed. odd swaps the two
  // banks, because an odd base voxel puts the far neighbour in bank 0.
  function automatic logic [W+11:0] blend(input logic [11:0] bank_0, input logic [11:0] bank_1,
                                          input logic [W-1:0] weight, input logic odd);
    logic [W+11:0] sum;
    sum = (W+12)'(odd ? bank_1 : bank_0);
    for (int i = 0; i < W; i++)
      sum = sum + ((W+12)'((weight[i] ^ odd) ? bank_1 : bank_0) << i);
    return sum;
  endfunction

  // S2: four x lerps, column index is {dz, bank row}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid    <= 1'b0;
      s3_kind     <= '0;
      s3_id       <= '0;
      s3_weight_y <= '0;
      s3_y_odd    <= 1'b0;
      s3_weight_z <= '0;
      s3_column   <= '0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_kind     <= s2_kind;
        s3_id       <= s2_id;
        s3_weight_y <= s2_weight[1];
        s3_y_odd    <= s2_y_odd;
        s3_weight_z <= s2_weight[2];
        for (int i = 0; i < 4; i++)
          s3_column[i] <= 12'(blend({4'd0, s2_voxel[2*i]}, {4'd0, s2_voxel[2*i + 1]}, s2_weight[0], s2_x_odd) >> (W - 4));
      end
    end
  end

  // S3: two y lerps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid_q  <= 1'b0;
      s4_kind_q   <= '0;
      s4_id_q     <= '0;
      s4_weight_z <= '0;
      s4_row      <= '0;
    end else begin
      s4_valid_q <= s3_valid;
      if (s3_valid) begin
        s4_kind_q   <= s3_kind;
        s4_id_q     <= s3_id;
        s4_weight_z <= s3_weight_z;
        for (int i = 0; i < 2; i++)
          s4_row[i] <= 12'(blend(s3_column[2*i], s3_column[2*i + 1], s3_weight_y, s3_y_odd) >> W);
      end
    end
  end

  assign s4_valid  = s4_valid_q;
  assign s4_kind   = s4_kind_q;
  assign s4_id     = s4_id_q;

  // S4: z lerp minus threshold * 2^W, whose sign is the compare; the
  // gradient unit takes the difference of two margins, so the threshold
  // never has to be added back
  always_comb begin
    logic [W+13:0] total;
    total     = (W+14)'(blend(s4_row[0], s4_row[1], s4_weight_z, 1'b0)) - {2'b00, threshold, W'(0)};
    s4_above  = !total[W+13];
    s4_margin = 13'(total >> W);
  end

endmodule
