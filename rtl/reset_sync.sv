module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic released
);

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan mode hands the pin straight to the flops so the tester controls reset
  assign rst_sync_n = scan_mode ? rst_n : released;

endmodule
