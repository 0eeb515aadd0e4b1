// Vertical soft filter: five line taps from the current line and the V memories
//
// The current sample is delayed one cycle to meet the memory words in their
// capture registers. Each tap then picks the current line or one memory, as
// the line-memory controller selects for the line, and the low or high sample
// of the word. The taps feed the filter datapath.
module vertical_filter (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         current_valid,
    input  wire         tap_valid,
    input  wire [4:0]   stage_valid,
    input  wire [15:0]  filtered,
    input  wire [127:0] memory_words,
    input  wire         low_half,
    input  wire [14:0]  tap_select,
    input  wire [59:0]  coefficients,
    input  wire         center_msb,
    output wire [15:0]  result
);

    wire current_clk;
    wire tap_clk;

    clock_gate u_current_gate (
        .clk         (clk),
        .enable      (current_valid),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    // Current line, aligned with the memory reads
    reg [15:0] current;

    always @(posedge current_clk) begin
        current <= filtered;
    end

    // Sample of each memory in this cycle
    wire [63:0] memory_samples;

    genvar memory;
    generate
        for (memory = 0; memory < 4; memory = memory + 1) begin : half
            assign memory_samples[memory*16 +: 16] = low_half ? memory_words[memory*32 +: 16]
                                                              : memory_words[memory*32 + 16 +: 16];
        end
    endgenerate

    // Tap select, where 0 to 3 is a memory and 4 the current line
    reg [79:0] taps;

    integer tap;
    always @(posedge tap_clk) begin
        for (tap = 0; tap < 5; tap = tap + 1)
            case (tap_select[tap*3 +: 3])
                3'd0:    taps[tap*16 +: 16] <= memory_samples[15:0];
                3'd1:    taps[tap*16 +: 16] <= memory_samples[31:16];
                3'd2:    taps[tap*16 +: 16] <= memory_samples[47:32];
                3'd3:    taps[tap*16 +: 16] <= memory_samples[63:48];
                default: taps[tap*16 +: 16] <= current;
            endcase
    end

    fir_datapath #(
        .TAPS   (5),
        .CENTER (2)
    ) u_datapath (
        .clk          (clk),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid),
        .samples      (taps),
        .coefficients (coefficients),
        .center_msb   (center_msb),
        .result       (result)
    );

endmodule
