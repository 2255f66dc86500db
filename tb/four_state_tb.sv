`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.547;
  localparam real MEM_PERIOD = 10.0;
  localparam real RESET_LENGTH = 80.0;

  reg         clk_core = 1'b0;
  reg         clk_mem = 1'b0;
  reg         rst_core_n;
  reg         rst_mem_n;
  reg         cmd_valid;
  reg  [63:0] cmd_data;
  reg         fill_valid;
  reg  [63:0] fill_data;
  reg         fill_miss_ready;
  reg         pix_ready;
  wire        cmd_ready;
  wire        fill_ready;
  wire        fill_miss_valid;
  wire [24:0] fill_miss_data;
  wire        pix_valid;
  wire [31:0] pix_data;
  wire [23:0] scan_out;

  renderer dut (
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .rst_core_n      (rst_core_n),
    .rst_mem_n       (rst_mem_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_miss_valid (fill_miss_valid),
    .fill_miss_ready (fill_miss_ready),
    .fill_miss_data  (fill_miss_data),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out)
  );

  integer     errors = 0;
  integer     pixels = 0;
  integer     reports = 0;
  integer     fill_words = 0;
  integer     cycles;
  reg         checking = 1'b0;
  reg         report_seen = 1'b0;
  reg  [24:0] report;
  reg  [31:0] last_pixel;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(2.3);
    forever #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
  end

  task automatic flag(input [8*48-1:0] name, input [63:0] value);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR %0.3f ns: %0s is %h", $realtime, name, value);
    end
  endtask

  // outputs are read at the rising edge of their own clock, before it updates them
  always @(posedge clk_core) begin
    if (checking) begin
      if (^cmd_ready === 1'bx) flag("cmd_ready", cmd_ready);
      if (^pix_valid === 1'bx) flag("pix_valid", pix_valid);
      if (^scan_out === 1'bx) flag("scan_out", scan_out);
      if (pix_valid === 1'b1 && ^pix_data === 1'bx) flag("pix_data while pix_valid is high", pix_data);
      if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
        pixels = pixels + 1;
        last_pixel = pix_data;
      end
    end
  end

  always @(posedge clk_mem) begin
    if (checking) begin
      if (^fill_ready === 1'bx) flag("fill_ready", fill_ready);
      if (^fill_miss_valid === 1'bx) flag("fill_miss_valid", fill_miss_valid);
      if (fill_miss_valid === 1'b1 && ^fill_miss_data === 1'bx)
        flag("fill_miss_data while fill_miss_valid is high", fill_miss_data);
      if (fill_miss_valid === 1'b1 && fill_miss_ready === 1'b1) begin
        reports = reports + 1;
        report = fill_miss_data;
        report_seen = 1'b1;
      end
    end
  end

  // command port, driven after the falling edge and taken at a rising edge with ready
  task automatic command(input [63:0] word);
    reg taken;
    begin
      @(negedge clk_core);
      cmd_valid = 1'b1;
      cmd_data = word;
      taken = 1'b0;
      while (!taken) begin
        taken = cmd_ready === 1'b1;
        @(negedge clk_core);
      end
      cmd_valid = 1'b0;
      cmd_data = 64'd0;
    end
  endtask

  task automatic configure(input [7:0] address, input [31:0] value);
    command({2'd1, 14'd0, address, 8'd0, value});
  endtask

  task automatic wait_pixels(input integer count);
    integer waited;
    begin
      waited = 0;
      while (pixels < count && waited < 20000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (pixels < count) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: %0d pixels after %0d cycles, %0d expected", $realtime, pixels, waited, count);
      end
    end
  endtask

  // one fill packet for the reported brick, every voxel at 200
  task automatic fill_brick(input [24:0] brick_report);
    integer word;
    begin
      word = 0;
      @(negedge clk_mem);
      while (word < 513) begin
        fill_valid = 1'b1;
        if (word == 0)
          fill_data = {4'b0001 << brick_report[24:23], 2'd0, brick_report[22:15], 35'd0, brick_report[14:0]};
        else
          fill_data = {8{8'd200}};
        if (fill_ready === 1'b1)
          word = word + 1;
        @(negedge clk_mem);
      end
      fill_words = fill_words + word;
      fill_valid = 1'b0;
      fill_data = 64'd0;
    end
  endtask

  initial begin
    rst_core_n = 1'bx;
    rst_mem_n = 1'bx;
    cmd_valid = 1'bx;
    cmd_data = 64'bx;
    fill_valid = 1'bx;
    fill_data = 64'bx;
    fill_miss_ready = 1'bx;
    pix_ready = 1'bx;

    // both resets for exactly their minimum length, the inputs idle from the assertion on
    #(1.0);
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    cmd_valid = 1'b0;
    fill_valid = 1'b0;
    fill_miss_ready = 1'b1;
    pix_ready = 1'b1;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    @(negedge clk_core);
    checking = 1'b1;

    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < 100) begin
      @(posedge clk_core);
      cycles = cycles + 1;
    end
    $display("cmd_ready high %0d cycles after the release", cycles);
    repeat (50) @(posedge clk_core);

    // status reads
    command({2'd3, 53'd0, 1'b0, 4'd0, 4'd3});
    command({2'd3, 53'd0, 1'b0, 4'd0, 4'd9});
    wait_pixels(2);

    // box of brick (1, 1, 2) and rays along z through it, one light
    configure(8'h0f, 32'h000d_0000);
    configure(8'h10, 32'h000d_0000);
    configure(8'h11, 32'h0018_0000);
    configure(8'h12, 32'h0017_0000);
    configure(8'h13, 32'h0017_0000);
    configure(8'h14, 32'h0022_0000);
    configure(8'h00, 32'h0010_0000);
    configure(8'h01, 32'h0010_0000);
    configure(8'h02, 32'h0017_0000);
    configure(8'h0b, 32'h0000_8000);
    configure(8'h0e, 32'h0000_0200);
    configure(8'h15, 32'h0000_07d0);
    configure(8'h16, 32'h0000_0020);
    configure(8'h18, 32'h0000_0100);
    configure(8'h19, 32'h0000_c85a);
    configure(8'h1b, 32'd256 << 20);
    configure(8'h40, 32'h8000_0000 | (32'd256 << 20));
    configure(8'h41, 32'd256 << 20);
    command({2'd2, 62'd0});

    // two rays park on the missing brick, report it and finish once it is filled
    command({2'd0, 36'd0, 10'd0, 6'd0, 10'd0});
    command({2'd0, 36'd0, 10'd1, 6'd0, 10'd0});
    cycles = 0;
    while (!report_seen && cycles < 2000) begin
      @(posedge clk_core);
      cycles = cycles + 1;
    end
    if (!report_seen) begin
      errors = errors + 1;
      $display("ERROR %0.3f ns: no miss report for the rays", $realtime);
    end else begin
      $display("miss report %07h", report);
      fill_brick(report);
    end
    wait_pixels(4);
    $display("last ray pixel %08h", last_pixel);
    command({2'd3, 53'd0, 1'b1, 4'd0, 4'd1});
    wait_pixels(5);
    repeat (100) @(posedge clk_core);

    $display("%0d pixels, %0d miss reports, %0d fill words, %0d errors", pixels, reports, fill_words, errors);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    #(300000.0);
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
