package engine_pkg;

  localparam int CONTEXTS = 8;
  localparam int SLOTS = 4;

  // sample kinds in the pipeline
  localparam logic [1:0] KIND_MARCH    = 2'd0;
  localparam logic [1:0] KIND_MIDPOINT = 2'd1;
  localparam logic [1:0] KIND_GRADIENT = 2'd2;

  // context states
  typedef enum logic [2:0] {
    CONTEXT_IDLE,
    CONTEXT_LOOKUP,
    CONTEXT_PARKED,
    CONTEXT_READY,
    CONTEXT_ISSUED,
    CONTEXT_MISS,
    CONTEXT_WAIT,
    CONTEXT_REFINE
  } context_state_t;

  // home brick and home cell of a voxel coordinate, as {quotient, remainder} of
  // (voxel - 2) / 11. the compares run in parallel and a one-hot select picks
  // the result, which keeps the depth near ten gates instead of a divider.
  function automatic logic [8:0] home_split(input logic [7:0] voxel);
    logic [7:0]  offset;
    logic [23:0] above;
    logic [4:0]  quotient;
    logic [3:0]  remainder;
    offset = voxel - 8'd2;
    for (int i = 0; i <= 22; i++) above[i] = offset >= 8'(11 * i);
    above[23] = 1'b0;
    quotient = '0;
    remainder = '0;
    for (int i = 0; i <= 22; i++) begin
      if (above[i] && !above[i + 1]) begin
        quotient  = quotient | 5'(i);
        remainder = remainder | 4'(offset[3:0] - 4'(11 * i));
      end
    end
    return {quotient, remainder};
  endfunction

  // Local voxel of a sample request, stored with the parts of every bank's
  // word address so that the grant only selects. The low 13 bits are the
  // address parts {z[3], y[3:1] + y[0], y[3:1], x[3:1] + x[0], x[3:1]}, and
  // above them come y[0], x[0], z[2:0] and the straddle bit. A sample
  // straddles the two z halves when its local z is 7.
  localparam int CODE = 19;
  localparam int PARTS = 13;

  function automatic logic [CODE-1:0] voxel_code(input logic [2:0][3:0] voxel);
    logic [2:0] x_up;
    logic [2:0] y_up;
    x_up = voxel[0][3:1] + 3'(voxel[0][0]);
    y_up = voxel[1][3:1] + 3'(voxel[1][0]);
    return {voxel[2] == 4'd7, voxel[2][2:0], voxel[0][0], voxel[1][0],
            voxel[2][3], y_up, voxel[1][3:1], x_up, voxel[0][3:1]};
  endfunction

  // word of bank b, {slot, y column, x column, z half}. Bank b holds x odd
  // for b[0] and y odd for b[1], so an odd coordinate takes the next column
  // in the banks of even x or y.
  function automatic logic [8:0] bank_word(input logic [1:0] slot, input logic [PARTS-1:0] parts,
                                           input logic [1:0] bank);
    logic [2:0] column_x;
    logic [2:0] column_y;
    column_x = bank[0] ? parts[2:0] : parts[5:3];
    column_y = bank[1] ? parts[8:6] : parts[11:9];
    return {slot, column_y, column_x, parts[12]};
  endfunction

  // low four bits of 11 * coordinate
  function automatic logic [3:0] brick_base(input logic [3:0] coordinate);
    return {coordinate[0], 3'b000} + {coordinate[2:0], 1'b0} + coordinate;
  endfunction

  function automatic logic [23:0] clamp_position(input logic signed [27:0] value,
                                                 input logic [23:0] low,
                                                 input logic [23:0] high);
    if (value < $signed({4'd0, low}))       return low;
    else if (value > $signed({4'd0, high})) return high;
    else                                    return value[23:0];
  endfunction

endpackage
