// sqs as a macro in a small top

module sqs_top (
  input         clk,
  input         rst_n,
  input         pclk,
  input         presetn,
  input         db_valid,
  output        db_ready,
  input  [31:0] db_data,
  input         cpl_valid,
  output        cpl_ready,
  input  [31:0] cpl_data,
  output        gnt_valid,
  input         gnt_ready,
  output [31:0] gnt_data,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         scan_en,
  input         test_mode,
  input  [8:0]  scan_in,
  output [8:0]  scan_out
);

  sqs u_sqs (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .db_valid(db_valid), .db_ready(db_ready), .db_data(db_data),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
    .gnt_valid(gnt_valid), .gnt_ready(gnt_ready), .gnt_data(gnt_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
