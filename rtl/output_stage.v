// Output stage: both keys rounded to 10 bits, and the port registers
module output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        round_valid,
    input  wire        port_load,
    input  wire        pixel_valid,
    input  wire        pixel_first,
    input  wire        line_output,
    input  wire        frame_first,
    input  wire        cut,
    input  wire [15:0] key,
    input  wire [15:0] shadow,
    output reg         kout_valid,
    output reg         kout_sol,
    output reg         kout_sof,
    output reg  [9:0]  kout_key,
    output reg  [9:0]  kout_shadow
);

    wire round_clk;
    wire port_clk;

    clock_gate u_round_gate (
        .clk         (clk),
        .enable      (round_valid),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    // Round half up, then saturate, so 0xFFE0 and above give 1023
    function [9:0] round_key;
        input [15:0] value;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [16:0] rounded;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            rounded = {1'b0, value} + 17'd32;
            if (rounded[16])
                round_key = 10'd1023;
            else
                round_key = rounded[15:6];
        end
    endfunction

    reg [9:0] key_rounded;
    reg [9:0] shadow_rounded;

    always @(posedge round_clk) begin
        key_rounded    <= round_key(key);
        shadow_rounded <= round_key(shadow);
    end

    // Port flags, cut by an early start of frame
    wire show = pixel_valid & line_output & ~cut;

    always @(posedge clk) begin
        if (!rst_n) begin
            kout_valid <= 1'b0;
            kout_sol   <= 1'b0;
            kout_sof   <= 1'b0;
        end else begin
            kout_valid <= show;
            kout_sol   <= show & pixel_first;
            kout_sof   <= show & pixel_first & frame_first;
        end
    end

    // The keys are zero whenever kout_valid is low, in reset too
    always @(posedge port_clk) begin
        if (!rst_n || !show) begin
            kout_key    <= 10'd0;
            kout_shadow <= 10'd0;
        end else begin
            kout_key    <= key_rounded;
            kout_shadow <= shadow_rounded;
        end
    end

endmodule
