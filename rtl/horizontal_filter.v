// Horizontal soft filter: a HTAPS-sample window over the key, then the filter datapath
//
// The window is the key register followed by HTAPS-1 delay registers. On the
// first key of a line every delay register loads that key, which replicates
// the left edge. The window keeps shifting for (HTAPS-1)/2 cycles after the
// key register has stopped, which replicates the right edge.
module horizontal_filter #(
    parameter HTAPS = 13
) (
    input  wire                clk,
    input  wire                scan_en,
    input  wire                window_first,
    input  wire                window_valid,
    input  wire [4:0]          stage_valid,
    input  wire [15:0]         key,
    input  wire [HTAPS*12-1:0] coefficients,
    input  wire                center_msb,
    output wire [15:0]         filtered
);

    localparam CENTER = (HTAPS - 1) / 2;

    wire window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // Window, newest sample in tap 0
    reg  [(HTAPS-1)*16-1:0] delay;
    wire [HTAPS*16-1:0]     window = {delay, key};

    integer index;
    always @(posedge window_clk) begin
        for (index = 0; index < HTAPS - 1; index = index + 1)
            if (window_first)
                delay[index*16 +: 16] <= key;
            else
                delay[index*16 +: 16] <= window[index*16 +: 16];
    end

    // Coefficient i weighs k(x + i - c), which sits in tap HTAPS-1-i
    wire [HTAPS*16-1:0] samples;

    genvar tap;
    generate
        for (tap = 0; tap < HTAPS; tap = tap + 1) begin : order
            assign samples[tap*16 +: 16] = window[(HTAPS-1-tap)*16 +: 16];
        end
    endgenerate

    fir_datapath #(
        .TAPS   (HTAPS),
        .CENTER (CENTER)
    ) u_datapath (
        .clk          (clk),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid),
        .samples      (samples),
        .coefficients (coefficients),
        .center_msb   (center_msb),
        .result       (filtered)
    );

endmodule
