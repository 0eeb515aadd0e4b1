// Multiply, sum, round and saturate for one filter pass
//
// Each tap is a 16-bit sample times a u0.12 coefficient. The partial products
// are compressed to carry-save form in the first stage and added in the
// second. The third stage compresses all products and the rounding constant,
// the fourth adds them, and the fifth saturates (s + 2048) >> 12 to 16 bits.
// The centre tap takes a 13-bit coefficient, so 4096 passes the sample
// through unchanged when the filter is switched off.
module fir_datapath #(
    parameter TAPS   = 9,
    parameter CENTER = 4
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire [4:0]         stage_valid,
    input  wire [TAPS*16-1:0] samples,
    input  wire [TAPS*12-1:0] coefficients,
    input  wire               center_msb,
    output reg  [15:0]        result
);

    localparam PRODUCT = 28;
    localparam TOTAL   = 32;

    // Stage clocks
    wire multiply_clk;
    wire product_clk;
    wire tree_clk;
    wire total_clk;
    wire result_clk;

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (stage_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (stage_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_tree_gate (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (tree_clk)
    );

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (stage_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // Partial products in carry-save form
    wire [TAPS*PRODUCT-1:0] partial_sum;
    wire [TAPS*PRODUCT-1:0] partial_carry;

    genvar tap;
    genvar bit_index;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : multiply
            localparam BITS = (tap == CENTER) ? 13 : 12;

            wire [15:0]           sample = samples[tap*16 +: 16];
            wire [BITS-1:0]       weight;
            wire [BITS*PRODUCT-1:0] rows;

            if (tap == CENTER) begin : wide
                assign weight = {center_msb, coefficients[tap*12 +: 12]};
            end else begin : narrow
                assign weight = coefficients[tap*12 +: 12];
            end

            for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1) begin : row
                wire [PRODUCT-1:0] shifted = {{(PRODUCT-16){1'b0}}, sample} << bit_index;

                assign rows[bit_index*PRODUCT +: PRODUCT] = weight[bit_index] ? shifted : {PRODUCT{1'b0}};
            end

            carry_save_tree #(
                .ROWS  (BITS),
                .WIDTH (PRODUCT)
            ) u_tree (
                .rows  (rows),
                .sum   (partial_sum[tap*PRODUCT +: PRODUCT]),
                .carry (partial_carry[tap*PRODUCT +: PRODUCT])
            );
        end
    endgenerate

    reg [TAPS*PRODUCT-1:0] product_sum;
    reg [TAPS*PRODUCT-1:0] product_carry;

    always @(posedge multiply_clk) begin
        product_sum   <= partial_sum;
        product_carry <= partial_carry;
    end

    // Product final adds
    reg [TAPS*PRODUCT-1:0] product;

    integer index;
    always @(posedge product_clk) begin
        for (index = 0; index < TAPS; index = index + 1)
            product[index*PRODUCT +: PRODUCT] <= product_sum[index*PRODUCT +: PRODUCT]
                                               + product_carry[index*PRODUCT +: PRODUCT];
    end

    // Adder tree with the rounding constant as one more row
    wire [(TAPS+1)*TOTAL-1:0] addends;
    wire [TOTAL-1:0]          tree_sum_next;
    wire [TOTAL-1:0]          tree_carry_next;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : widen
            assign addends[tap*TOTAL +: TOTAL] = {{(TOTAL-PRODUCT){1'b0}}, product[tap*PRODUCT +: PRODUCT]};
        end
    endgenerate

    assign addends[TAPS*TOTAL +: TOTAL] = 32'd2048;

    carry_save_tree #(
        .ROWS  (TAPS + 1),
        .WIDTH (TOTAL)
    ) u_sum_tree (
        .rows  (addends),
        .sum   (tree_sum_next),
        .carry (tree_carry_next)
    );

    reg [TOTAL-1:0] tree_sum;
    reg [TOTAL-1:0] tree_carry;

    always @(posedge tree_clk) begin
        tree_sum   <= tree_sum_next;
        tree_carry <= tree_carry_next;
    end

    // Final add, keeping the bits above the rounding point
    /* verilator lint_off UNUSEDSIGNAL */
    wire [TOTAL-1:0] total_next = tree_sum + tree_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [19:0]      total;

    always @(posedge total_clk) begin
        total <= total_next[TOTAL-1:12];
    end

    // Saturate
    always @(posedge result_clk) begin
        if (|total[19:16])
            result <= 16'hFFFF;
        else
            result <= total[15:0];
    end

endmodule
