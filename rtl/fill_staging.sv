module fill_staging (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        core_active,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        mem_active,
  input  logic        scan_en,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data
);

  localparam int DEPTH = 512;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] value);
    logic [9:0] result;
    result[9] = value[9];
    for (int i = 8; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // write side pin registers
  logic        pin_valid;
  logic        pin_ready;
  logic [63:0] pin_data;
  logic        arrive;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= fill_valid;
      pin_ready <= fill_ready;
    end
  end

  always_ff @(posedge clk_mem) pin_data <= fill_data;

  assign arrive = pin_valid && pin_ready;

  // packet framing, only a memory reset clears the word counter
  logic [9:0] word_count;
  logic       header;
  logic       dropping;
  logic       write_enable;

  assign header = word_count == '0;
  assign write_enable = arrive && core_active && (header || !dropping);

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      word_count <= '0;
      dropping   <= 1'b1;
    end else begin
      if (arrive) word_count <= word_count == 10'(DEPTH) ? '0 : word_count + 10'd1;
      if (!core_active)          dropping <= 1'b1;
      else if (arrive && header) dropping <= 1'b0;
    end
  end

  // write pointer, cleared while the core is in reset so both sides restart together
  // the binary and Gray pointers are registers of their own: keep stops
  // synthesis from sharing their equal top bit, so that the Gray pointers
  // that cross clocks and the binary ones compare with the RTL by name
  (* keep *) logic [9:0] write_pointer;
  (* keep *) logic [9:0] write_gray;
  (* keep *) logic [9:0] read_gray;
  logic [9:0] read_gray_sync;
  logic [9:0] read_gray_seen;
  logic [9:0] used;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (!core_active) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 10'd1;
      write_gray    <= to_gray(write_pointer + 10'd1);
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_read_sync
    sync_cell u_sync (
      .clk   (clk_mem),
      .rst_n (rst_mem_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // one more stage so a pointer torn by the other reset arrives after the reset itself
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) read_gray_seen <= '0;
    else            read_gray_seen <= read_gray_sync;
  end

  assign used = write_pointer - from_gray(read_gray_seen);

  // room for the word in the pin register and one more transfer
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) fill_ready <= 1'b0;
    else fill_ready <= core_active && 11'(used) + 11'(pin_valid) + 11'(fill_ready) + 11'd1 <= 11'(DEPTH);
  end

  // storage, bits 31:0 in one macro and 63:32 in the other
  logic        read_enable;
  (* keep *) logic [9:0] read_pointer;
  logic [63:0] read_data;

  for (genvar half = 0; half < 2; half++) begin : g_ram
    staging_ram u_ram (
      .write_clk     (clk_mem),
      .write_enable  (write_enable),
      .write_address (write_pointer[8:0]),
      .write_data    (pin_data[32*half +: 32]),
      .read_clk      (clk_core),
      .read_enable   (read_enable),
      .read_address  (read_pointer[8:0]),
      .read_data     (read_data[32*half +: 32])
    );
  end

  // read side
  logic [9:0] write_gray_sync;
  logic [9:0] write_seen;
  logic [9:0] available;
  logic       read_pending;
  logic       capture_valid;
  logic [63:0] capture_data;
  logic [2:0] buffer_count;
  logic       buffer_push;
  logic       buffer_pop;

  for (genvar i = 0; i < 10; i++) begin : g_write_sync
    sync_cell u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // the pointer is converted to binary ahead of this register, which keeps
  // the conversion off the read enable
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) write_seen <= '0;
    else             write_seen <= from_gray(write_gray_sync);
  end

  assign available = write_seen - read_pointer;

  // at most two reads in flight, so the buffer always has room for the capture
  assign read_enable = mem_active && available != '0 && available <= 10'(DEPTH)
                       && 3'(buffer_count) + 3'(read_pending) + 3'(capture_valid) < 3'd4;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
    end else if (!mem_active) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 10'd1;
        read_gray    <= to_gray(read_pointer + 10'd1);
      end
      read_pending  <= read_enable;
      capture_valid <= read_pending;
    end
  end

  // the macro output is late, so nothing but a flop follows it
  always_ff @(posedge clk_core) capture_data <= read_data;

  // word buffer ahead of brick fetch
  logic [3:0][63:0] buffer;
  logic [1:0]       buffer_write;
  logic [1:0]       buffer_read;

  assign buffer_push = capture_valid;
  assign buffer_pop  = word_valid && word_ready;

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (buffer_push && buffer_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [63:0] q;

    always_ff @(posedge gated_clk) q <= capture_data;
    assign buffer[i] = q;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read  <= '0;
    end else if (!mem_active) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read  <= '0;
    end else begin
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
      if (buffer_push) buffer_write <= buffer_write + 2'd1;
      if (buffer_pop)  buffer_read <= buffer_read + 2'd1;
    end
  end

  assign word_valid = buffer_count != '0;
  assign word_data  = buffer[buffer_read];

endmodule
