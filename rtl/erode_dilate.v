// Erode/dilate: 3x3 minimum or maximum of the vertically filtered key
//
// The first stage picks the three rows of the window from the current line
// and the E memories. The second reduces each column, and a three-column
// window of those results is reduced by the third. With the mode off both
// reductions take the centre, so the latency stays the same.
module erode_dilate (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        row_valid,
    input  wire        column_valid,
    input  wire        window_first,
    input  wire        window_valid,
    input  wire        result_valid,
    input  wire [15:0] filtered,
    input  wire [63:0] memory_words,
    input  wire        low_half,
    input  wire [5:0]  row_select,
    input  wire [1:0]  mode,
    output reg  [15:0] shaped,
    output wire [15:0] bottom_row
);

    localparam MODE_ERODE  = 2'd1;
    localparam MODE_DILATE = 2'd2;

    wire row_clk;
    wire column_clk;
    wire window_clk;
    wire result_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_valid),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // Reduction of three samples by the mode, passing the middle one when off
    function [15:0] reduce;
        input [1:0]  how;
        input [15:0] first;
        input [15:0] middle;
        input [15:0] last;
        reg   [15:0] low;
        reg   [15:0] high;
        begin
            low  = (first < middle) ? first : middle;
            high = (first > middle) ? first : middle;
            if (how == MODE_ERODE)
                reduce = (low < last) ? low : last;
            else if (how == MODE_DILATE)
                reduce = (high > last) ? high : last;
            else
                reduce = middle;
        end
    endfunction

    // Row select, where 0 and 1 are memories and 2 the current line
    wire [15:0] sample_e0 = low_half ? memory_words[15:0]  : memory_words[31:16];
    wire [15:0] sample_e1 = low_half ? memory_words[47:32] : memory_words[63:48];

    reg [47:0] rows;

    integer row;
    always @(posedge row_clk) begin
        for (row = 0; row < 3; row = row + 1)
            case (row_select[row*2 +: 2])
                2'd0:    rows[row*16 +: 16] <= sample_e0;
                2'd1:    rows[row*16 +: 16] <= sample_e1;
                default: rows[row*16 +: 16] <= filtered;
            endcase
    end

    assign bottom_row = rows[47:32];

    // Column reduction
    reg [15:0] column;

    always @(posedge column_clk) begin
        column <= reduce(mode, rows[15:0], rows[31:16], rows[47:32]);
    end

    // Column window, filled by the first column of a line to replicate the edge
    reg [15:0] column_center;
    reg [15:0] column_left;

    always @(posedge window_clk) begin
        column_center <= column;
        if (window_first)
            column_left <= column;
        else
            column_left <= column_center;
    end

    // Row reduction
    always @(posedge result_clk) begin
        shaped <= reduce(mode, column_left, column_center, column);
    end

endmodule
