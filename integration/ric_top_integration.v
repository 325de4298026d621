// Test top that places ric_top alone, with every block port on a chip port.
module ric_top_integration (
    input         clk_pix,
    input         clk_apb,
    input         rst_pix_n,
    input         rst_apb_n,

    input  [95:0] pix_data,
    input         pix_valid,
    input         pix_sof,
    input         pix_sol,
    input         pix_eol,
    input         pix_eof,

    output [63:0] out_data,
    output        out_valid,
    output        out_sof,
    output        out_eol,
    input         out_ready,

    input  [11:0] apb_addr,
    input         apb_sel,
    input         apb_enable,
    input         apb_write,
    input  [31:0] apb_wdata,
    output [31:0] apb_rdata,
    output        apb_ready,
    output        apb_slverr,

    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    ric_top u_ric (
        .clk_pix    (clk_pix),
        .clk_apb    (clk_apb),
        .rst_pix_n  (rst_pix_n),
        .rst_apb_n  (rst_apb_n),
        .pix_data   (pix_data),
        .pix_valid  (pix_valid),
        .pix_sof    (pix_sof),
        .pix_sol    (pix_sol),
        .pix_eol    (pix_eol),
        .pix_eof    (pix_eof),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_sof    (out_sof),
        .out_eol    (out_eol),
        .out_ready  (out_ready),
        .apb_addr   (apb_addr),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
