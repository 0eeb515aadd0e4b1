// Full-adder tree that reduces ROWS addends to a sum row and a carry row
module carry_save_tree #(
    parameter ROWS  = 12,
    parameter WIDTH = 28
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // Row count after each level of 3:2 compression
    function integer rows_at_level;
        input integer level;
        integer step;
        integer count;
        begin
            count = ROWS;
            for (step = 0; step < 32; step = step + 1)
                if (step < level && count > 2)
                    count = (count / 3) * 2 + (count % 3);
            rows_at_level = count;
        end
    endfunction

    function integer level_total;
        input integer start_rows;
        integer step;
        integer count;
        begin
            level_total = 0;
            count = start_rows;
            for (step = 0; step < 32; step = step + 1)
                if (count > 2) begin
                    count = (count / 3) * 2 + (count % 3);
                    level_total = level_total + 1;
                end
        end
    endfunction

    function integer row_offset;
        input integer level;
        integer step;
        begin
            row_offset = 0;
            for (step = 0; step < 32; step = step + 1)
                if (step < level)
                    row_offset = row_offset + rows_at_level(step);
        end
    endfunction

    localparam LEVELS = level_total(ROWS);
    localparam TOTAL  = row_offset(LEVELS + 1);
    localparam LAST   = row_offset(LEVELS);

    wire [TOTAL*WIDTH-1:0] level_rows;

    assign level_rows[ROWS*WIDTH-1:0] = rows;

    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam COUNT = rows_at_level(level);
            localparam BASE  = row_offset(level);
            localparam NEXT  = row_offset(level + 1);

            for (group = 0; group < COUNT / 3; group = group + 1) begin : adder
                wire [WIDTH-1:0] a = level_rows[(BASE + 3*group) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = level_rows[(BASE + 3*group + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = level_rows[(BASE + 3*group + 2) * WIDTH +: WIDTH];
                // The carry out of the top bit is dropped, since every sum fits WIDTH
                /* verilator lint_off UNUSEDSIGNAL */
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
                /* verilator lint_on UNUSEDSIGNAL */

                assign level_rows[(NEXT + 2*group) * WIDTH +: WIDTH]     = a ^ b ^ c;
                assign level_rows[(NEXT + 2*group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            for (group = 0; group < COUNT % 3; group = group + 1) begin : pass
                assign level_rows[(NEXT + 2*(COUNT/3) + group) * WIDTH +: WIDTH] =
                    level_rows[(BASE + 3*(COUNT/3) + group) * WIDTH +: WIDTH];
            end
        end

        if (rows_at_level(LEVELS) == 1) begin : single
            assign sum   = level_rows[LAST*WIDTH +: WIDTH];
            assign carry = {WIDTH{1'b0}};
        end else begin : pair
            assign sum   = level_rows[LAST*WIDTH +: WIDTH];
            assign carry = level_rows[(LAST + 1)*WIDTH +: WIDTH];
        end
    endgenerate

endmodule
