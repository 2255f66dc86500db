// stands in for a hardened engine at the top. Each chain is a plain shift
// register of the partition's recorded length, so that a top port wired to the
// wrong engine pin shows up as a pattern or latency mismatch.
module ray_engine (
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic          fill_valid,
  input  logic          fill_header,
  input  logic [63:0]   fill_data,
  input  logic          fill_abort,
  output logic          fill_accept,
  output logic          fill_credit,
  output logic          fill_miss_valid,
  input  logic          fill_miss_ready,
  output logic [22:0]   fill_miss_data,

  input  logic          ray_valid,
  output logic          ray_ready,
  input  logic [161:0]  ray_data,

  output logic          hit_valid,
  input  logic          hit_ready,
  output logic [80:0]   hit_data,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  localparam int LENGTH [4] = '{`ENGINE_CHAIN_0, `ENGINE_CHAIN_1, `ENGINE_CHAIN_2, `ENGINE_CHAIN_3};

  assign fill_accept = 1'b0;
  assign fill_credit = 1'b0;
  assign fill_miss_valid = 1'b0;
  assign fill_miss_data = '0;
  assign ray_ready = 1'b0;
  assign hit_valid = 1'b0;
  assign hit_data = '0;

  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    logic [LENGTH[chain]-1:0] flops;

    always_ff @(posedge clk_core)
      if (scan_en) flops <= {flops[LENGTH[chain]-2:0], scan_in[chain]};

    assign scan_out[chain] = flops[LENGTH[chain]-1];
  end

  logic unused;
  assign unused = ^{rst_core_n, fill_valid, fill_header, fill_data, fill_abort, fill_miss_ready,
                    ray_valid, ray_data, hit_ready, scan_mode};

endmodule
