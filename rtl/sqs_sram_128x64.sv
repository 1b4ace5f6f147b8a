// Register file wrapper

module sqs_sram_128x64 (
  input  logic        clk,
  input  logic        init_busy,
  input  logic [6:0]  init_addr,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic        macro_write_en;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  // clear words during initialization
  assign macro_write_en   = init_busy | write_en;
  assign macro_write_addr = init_busy ? init_addr : write_addr;
  assign macro_write_data = init_busy ? '0 : write_data;
  assign macro_write_mask = init_busy ? '1 : write_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (macro_write_en),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
