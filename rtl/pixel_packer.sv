module pixel_packer
  import renderer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  settings_t        settings,

  input  logic             shade_valid,
  input  logic [5:0]       shade_tag,
  input  logic [31:0]      shade_pixel,

  input  logic             status_valid,
  output logic             status_ready,
  input  logic [5:0]       status_tag,
  input  logic [3:0]       status_register,
  input  logic             status_clear,
  input  logic [3:0][31:0] status,
  output logic             status_cleared,

  input  logic             setup_miss_valid,
  output logic             setup_miss_ready,
  input  logic [5:0]       setup_miss_tag,

  input  logic             gather_miss_valid,
  output logic             gather_miss_ready,
  input  logic [5:0]       gather_miss_tag,

  output logic             result_write,
  output logic             retire,

  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [31:0]      pix_data
);

  // the checks in this unit start at the first reset that it sees. A reset
  // input that is already low at time zero gives no edge in simulation, so
  // the registers can keep their random start values up to the first clock
  // edge, which no reset in hardware allows.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checks_armed <= 1'b1;
    else        checks_armed <= checks_armed;
  end

  // requests that wait for the write port
  logic       status_pending;
  logic [5:0] status_pending_tag;
  logic [3:0] status_pending_register;
  logic       status_pending_clear;
  logic       setup_pending;
  logic [5:0] setup_pending_tag;

  assign status_ready     = !status_pending;
  assign setup_miss_ready = !setup_pending;

  // one write port, shading first because it cannot wait
  logic        write;
  logic [5:0]  write_tag;
  logic [31:0] write_pixel;
  logic        grant_status;
  logic        grant_setup;
  logic [31:0] miss_pixel;

  assign miss_pixel        = {settings.background, 16'hffff};
  assign grant_status      = !shade_valid && status_pending;
  assign grant_setup       = !shade_valid && !status_pending && setup_pending;
  assign gather_miss_ready = !shade_valid && !status_pending && !setup_pending;

  always_comb begin
    write       = 1'b1;
    write_tag   = gather_miss_tag;
    write_pixel = miss_pixel;
    if (shade_valid) begin
      write_tag   = shade_tag;
      write_pixel = shade_pixel;
    end else if (status_pending) begin
      write_tag   = status_pending_tag;
      write_pixel = status_pending_register < 4'd4 ? status[status_pending_register[1:0]] : '0;
    end else if (setup_pending) begin
      write_tag   = setup_pending_tag;
    end else begin
      write = gather_miss_valid;
    end
  end

  assign result_write   = write;
  assign status_cleared = grant_status && status_pending_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      setup_pending  <= 1'b0;
    end else begin
      if (status_valid && status_ready) status_pending <= 1'b1;
      else if (grant_status)            status_pending <= 1'b0;
      if (setup_miss_valid && setup_miss_ready) setup_pending <= 1'b1;
      else if (grant_setup)                     setup_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid && status_ready) begin
      status_pending_tag      <= status_tag;
      status_pending_register <= status_register;
      status_pending_clear    <= status_clear;
    end
    if (setup_miss_valid && setup_miss_ready) setup_pending_tag <= setup_miss_tag;
  end

  // the write is registered next to the reorder buffer, so the port mux
  // and the spread to the 64 entries fall in different cycles. The tag is
  // registered decoded, so that each entry's clock gate enable comes from a
  // flop of its own and not from a decode of wires spread over the buffer.
  logic [63:0] store_select;
  logic [31:0] store_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) store_select <= '0;
    else        store_select <= write ? 64'd1 << write_tag : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (write) store_pixel <= write_pixel;
  end

  // reorder buffer
  logic [63:0][31:0] entry;
  logic [63:0]       done;
  logic [5:0]        head;
  logic [63:0]       head_select;
  logic              head_done;
  logic              pop;

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_select[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [31:0] q;

    always_ff @(posedge gated_clk) q <= store_pixel;
    assign entry[i] = q;
  end

  // a one-hot copy of head decides the pop and selects the entry that leaves,
  // so the 64-way decode of head stays off the path from done back to done,
  // and each select bit reaches only its own entry's 32 bits
  logic [31:0] head_entry;

  assign head_done = |(done & head_select);

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < 64; i++) begin
      head_entry |= entry[i] & {32{head_select[i]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done        <= '0;
      head        <= '0;
      head_select <= 64'd1;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (store_select[i])            done[i] <= 1'b1;
        else if (pop && head_select[i])  done[i] <= 1'b0;
      end
      if (pop) begin
        head        <= head + 6'd1;
        head_select <= {head_select[62:0], head_select[63]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed)
      assert (head_select == 64'd1 << head)
        else $error("reorder buffer head select %h does not match head %0d", head_select, head);
  end

  // a tag is reused only once its pixel has left the block, so cmd_ready
  // stays low while the host holds 64 pixels back
  assign retire = pix_valid && pix_ready;

  // output register with a skid entry, so only the two of them see pix_ready
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        out_load;

  assign pop = head_done && !skid_valid;
  assign out_load = !pix_valid || pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      pix_valid  <= skid_valid || pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) pix_data <= skid_valid ? skid_data : head_entry;
    else if (pop) skid_data <= head_entry;
  end

  logic unused_settings;
  assign unused_settings = ^settings;

endmodule
