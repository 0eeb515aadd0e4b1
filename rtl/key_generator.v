// Key generator: k = min(65535, (max(0, Y - CLIP) x GAIN) >> 2)
//
// The first stage subtracts the clip level and clamps at zero. The product
// with the u8.8 gain is compressed to carry-save form in the second stage and
// added in the third, and the fourth drops two bits and saturates to u0.16.
module key_generator (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [3:0]  stage_valid,
    input  wire [9:0]  luma,
    input  wire [9:0]  clip,
    input  wire [15:0] gain,
    output reg  [15:0] key
);

    localparam PRODUCT = 26;

    // Stage clocks
    wire difference_clk;
    wire multiply_clk;
    wire product_clk;
    wire key_clk;

    clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (stage_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (stage_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    // Subtract and clamp
    reg [9:0] difference;

    always @(posedge difference_clk) begin
        if (luma > clip)
            difference <= luma - clip;
        else
            difference <= 10'd0;
    end

    // Partial products in carry-save form
    wire [10*PRODUCT-1:0] rows;
    wire [PRODUCT-1:0]    partial_sum;
    wire [PRODUCT-1:0]    partial_carry;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : row
            wire [PRODUCT-1:0] shifted = {{(PRODUCT-16){1'b0}}, gain} << bit_index;

            assign rows[bit_index*PRODUCT +: PRODUCT] = difference[bit_index] ? shifted : {PRODUCT{1'b0}};
        end
    endgenerate

    carry_save_tree #(
        .ROWS  (10),
        .WIDTH (PRODUCT)
    ) u_tree (
        .rows  (rows),
        .sum   (partial_sum),
        .carry (partial_carry)
    );

    reg [PRODUCT-1:0] product_sum;
    reg [PRODUCT-1:0] product_carry;

    always @(posedge multiply_clk) begin
        product_sum   <= partial_sum;
        product_carry <= partial_carry;
    end

    // Final add, keeping the two bits below the u0.16 point until the next stage
    /* verilator lint_off UNUSEDSIGNAL */
    reg [PRODUCT-1:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge product_clk) begin
        product <= product_sum + product_carry;
    end

    // Scale and saturate
    always @(posedge key_clk) begin
        if (|product[PRODUCT-1:18])
            key <= 16'hFFFF;
        else
            key <= product[17:2];
    end

endmodule
