package renderer_pkg;

  localparam logic [1:0] KIND_RAY    = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  localparam int ENGINES = 4;

  // active configuration, element 0 of each vector is the x axis
  typedef struct packed {
    logic [2:0][25:0] origin;
    logic [2:0][19:0] step_u;
    logic [2:0][19:0] step_v;
    logic [2:0][17:0] direction;
    logic [2:0][23:0] reciprocal;
    logic [2:0][23:0] bound_lo;
    logic [2:0][23:0] bound_hi;
    logic [11:0]      threshold;
    logic [9:0]       max_samples;
    logic [2:0]       tile_shift;
    logic [15:0]      ambient;
    logic [7:0]       diffuse_weight;
    logic [7:0]       specular_weight;
    logic [15:0]      background;
    logic [2:0][9:0]  view;
  } settings_t;

  // ray, configuration and marker packets as they wait for an engine
  typedef struct packed {
    logic [1:0]       kind;
    logic [1:0]       frame;
    logic [5:0]       tag;
    logic [9:0]       first_sample;
    logic [9:0]       samples;
    logic [2:0][25:0] start;
  } dispatch_entry_t;

endpackage
