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
