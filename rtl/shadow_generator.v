// Shadow generator: level x shaped key at (x - dx, y - dy), zero outside the picture
//
// A 33-sample window holds the shaped key from x + 16 down to x - 16, so tap
// dx + 16 is the source for dy = 0. For dy = 1 or 2 the source comes from
// the S memories, read so that the same sample arrives in the same cycle.
// The source is masked to zero where it falls outside the picture, then
// multiplied by the level in carry-save form and rounded.
module shadow_generator (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        shift_valid,
    input  wire        select_valid,
    input  wire        multiply_valid,
    input  wire        result_valid,
    input  wire        capture,
    input  wire [15:0] shaped,
    input  wire [5:0]  offset,
    input  wire        from_memory,
    input  wire        source_valid,
    input  wire [63:0] memory_words,
    input  wire        read_select,
    input  wire        low_half,
    input  wire [7:0]  level,
    output reg  [15:0] shadow,
    output reg  [15:0] key,
    output wire [15:0] write_sample
);

    localparam PRODUCT = 24;

    wire shift_clk;
    wire previous_clk;
    wire select_clk;
    wire multiply_clk;
    wire result_clk;

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_valid),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply_valid),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // Window, tap i holds e(x + 16 - i)
    reg  [32*16-1:0] delay;
    wire [33*16-1:0] window = {delay, shaped};

    always @(posedge shift_clk) begin
        delay <= window[32*16-1:0];
    end

    // The S memories are written from tap 28, after every read of that word
    assign write_sample = window[28*16 +: 16];

    // From memory, an even offset pairs the previous high sample with the low
    // one and an odd offset pairs the low sample with the high one
    wire [31:0] word = read_select ? memory_words[63:32] : memory_words[31:0];
    reg  [15:0] previous_high;

    always @(posedge previous_clk) begin
        previous_high <= word[31:16];
    end

    reg [15:0] memory_sample;

    always @(*) begin
        if (offset[0])
            memory_sample = low_half ? word[15:0] : word[31:16];
        else
            memory_sample = low_half ? previous_high : word[15:0];
    end

    // Tap select with range mask
    reg [15:0] source;
    reg [15:0] key_selected;

    always @(posedge select_clk) begin
        if (!source_valid)
            source <= 16'd0;
        else if (from_memory)
            source <= memory_sample;
        else
            source <= window[offset*16 +: 16];
        key_selected <= window[16*16 +: 16];
    end

    // Level multiply in carry-save form, with the rounding constant as a row
    wire [9*PRODUCT-1:0] rows;
    wire [PRODUCT-1:0]   partial_sum;
    wire [PRODUCT-1:0]   partial_carry;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : row
            wire [PRODUCT-1:0] shifted = {{(PRODUCT-16){1'b0}}, source} << bit_index;

            assign rows[bit_index*PRODUCT +: PRODUCT] = level[bit_index] ? shifted : {PRODUCT{1'b0}};
        end
    endgenerate

    assign rows[8*PRODUCT +: PRODUCT] = 24'd128;

    carry_save_tree #(
        .ROWS  (9),
        .WIDTH (PRODUCT)
    ) u_tree (
        .rows  (rows),
        .sum   (partial_sum),
        .carry (partial_carry)
    );

    reg [PRODUCT-1:0] product_sum;
    reg [PRODUCT-1:0] product_carry;
    reg [15:0]        key_multiplied;

    always @(posedge multiply_clk) begin
        product_sum    <= partial_sum;
        product_carry  <= partial_carry;
        key_multiplied <= key_selected;
    end

    // Final add and scale, dropping the fraction bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PRODUCT-1:0] product = product_sum + product_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge result_clk) begin
        shadow <= product[PRODUCT-1:8];
        key    <= key_multiplied;
    end

endmodule
