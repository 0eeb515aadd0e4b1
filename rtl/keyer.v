module keyer #(
    parameter HTAPS = 9
) (
    // Clocks and resets
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire        clk_reg,
    input  wire        rst_reg_n,

    // Video in
    input  wire        vin_valid,
    input  wire        vin_sol,
    input  wire        vin_sof,
    input  wire [9:0]  vin_luma,

    // Keys out
    output wire        kout_valid,
    output wire        kout_sol,
    output wire        kout_sof,
    output wire [9:0]  kout_key,
    output wire [9:0]  kout_shadow,

    // Register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [5:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output wire [15:0] reg_rdata,

    // Test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

endmodule
