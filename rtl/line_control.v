// Line-memory controller: frame timing, stage valids, line selects and memory access
//
// Each pixel is judged in the second input register, where the settings of a
// new frame are already active. The controller takes lines by the input rules,
// measures W and P, and issues the three lines that follow the last input line.
// Every line starts a W-cycle window in stage_valid[3] that moves down one
// position a cycle, so stage_valid[n] is high while the register n cycles after
// the input port holds a pixel of that line. Line selects, memory masks and
// output flags are worked out when a line starts and copied to each region as
// its window arrives. Only the frame state and the since counter run on the
// keyer clock, since they time the issued lines through blanking. The rest runs
// on the line clock, and registers that hold for most of a line have load gates.
module line_control #(
    parameter HTAPS = 13
) (
    input  wire                       clk,
    input  wire                       line_clk,
    input  wire                       rst_n,
    input  wire                       reset_seen,
    input  wire                       scan_en,
    input  wire                       pixel_valid,
    input  wire                       pixel_sol,
    input  wire                       pixel_sof,
    input  wire                       set_enable,
    input  wire [11:0]                set_lines,
    input  wire [1:0]                 set_shadow_y,
    input  wire [5:0]                 shadow_offset,
    output wire                       front_next,
    output wire                       line_next,
    output reg  [54+(HTAPS-1)/2:3]    stage_valid,
    output reg                        key_window,
    output reg                        erode_window,
    output reg                        shadow_window,
    output reg                        port_load,
    output reg                        busy,
    output reg  [6:0]                 error_event,

    // Vertical filter group
    output reg  [14:0]                vertical_select,
    output wire [3:0]                 vertical_ce,
    output wire                       vertical_we,
    output wire [10:0]                vertical_address,
    output wire [3:0]                 vertical_capture,
    output wire                       vertical_low_half,
    output wire                       vertical_load_low,
    output wire                       vertical_load_high,

    // Erode/dilate group
    output reg  [5:0]                 erode_select,
    output wire [1:0]                 erode_ce,
    output wire                       erode_we,
    output wire [10:0]                erode_address,
    output wire [1:0]                 erode_capture,
    output wire                       erode_low_half,
    output wire                       erode_load_low,
    output wire                       erode_load_high,

    // Shadow group
    output reg                        shadow_from_memory,
    output reg                        shadow_read_select,
    output reg                        shadow_source_valid,
    output wire [1:0]                 shadow_ce,
    output wire                       shadow_we,
    output wire [10:0]                shadow_address,
    output wire [1:0]                 shadow_capture,
    output wire                       shadow_low_half,
    output wire                       shadow_load_low,
    output wire                       shadow_load_high,
    output reg                        shadow_captured,

    // Output stage
    output reg                        output_line,
    output reg                        output_first
);

    // Stage positions, counted in cycles from the input port
    localparam HALF           = (HTAPS - 1) / 2;
    localparam HORIZONTAL_OUT = 11 + HALF;
    localparam VERTICAL_OUT   = 18 + HALF;
    localparam SHAPED_OUT     = 22 + HALF;
    localparam K              = 43 + HALF;
    localparam LAST           = SHAPED_OUT + 32;

    localparam MAX_WIDTH = 12'd3840;

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] FIRST = 3'd1;
    localparam [2:0] TAKE  = 3'd2;
    localparam [2:0] ISSUE = 3'd3;
    localparam [2:0] DRAIN = 3'd4;

    localparam LONG_LINE    = 0;
    localparam BAD_WIDTH    = 1;
    localparam WIDTH_CHANGE = 2;
    localparam SHORT_PERIOD = 3;
    localparam EARLY_SOF    = 4;
    localparam EXTRA_LINE   = 5;
    localparam LINES_LOW    = 6;

    reg [2:0]  state;
    reg [11:0] width;
    reg [15:0] period;
    reg [15:0] since;
    reg [12:0] line_count;
    reg [11:0] window_left;
    reg [11:0] run_length;
    reg        run_active;
    reg        run_checked;
    reg        output_last;
    reg        issue_due;

    // Decisions on the pixel in the second input register
    wire frame_active = (state != IDLE);
    wire line_sol     = pixel_sol & ~pixel_sof;
    wire lines_ok     = (set_lines >= 12'd3);
    wire frame_start  = pixel_sof & set_enable & lines_ok;
    wire long_period  = ({4'd0, since} >= {8'd0, width} + 20'd32);
    wire take_line    = line_sol & (state == TAKE) & long_period;
    wire issue_soon   = (state == ISSUE) & (since + 16'd1 == period);
    wire issue_line   = ~pixel_sof & (state == ISSUE) & issue_due;
    wire first_open   = (state == FIRST) & pixel_valid & ~pixel_sol & (run_length < MAX_WIDTH);
    wire first_end    = (state == FIRST) & ~first_open;
    wire bad_width    = run_length[0] | (run_length < 12'd64);
    wire run_end      = run_active & (~pixel_valid | pixel_sol);
    wire [11:0] run_width = (run_length > MAX_WIDTH) ? MAX_WIDTH : run_length;
    wire window_next  = pixel_sof ? frame_start : (take_line | issue_line | (window_left != 12'd0) | first_open);
    wire frame_done   = stage_valid[K+2] & ~stage_valid[K+1] & output_last;

    assign front_next = take_line | issue_line | (window_left > 12'd1);

    // Frame state, on the keyer clock
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            since <= 16'd0;
        end else if (pixel_sof) begin
            state <= frame_start ? FIRST : IDLE;
            since <= 16'd1;
        end else begin
            if (since != 16'hFFFF)
                since <= since + 16'd1;

            case (state)
                FIRST: begin
                    if (first_end)
                        state <= bad_width ? IDLE : TAKE;
                end
                TAKE: begin
                    if (take_line) begin
                        since <= 16'd1;
                        if (line_count + 13'd1 == {1'b0, set_lines})
                            state <= ISSUE;
                    end
                end
                ISSUE: begin
                    if (issue_line) begin
                        since <= 16'd1;
                        if (line_count == {1'b0, set_lines} + 13'd2)
                            state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (frame_done)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The period comparison for an issued line is made a cycle early, so that
    // issue_line and the line-start gate come from a register
    always @(posedge clk) begin
        if (!rst_n)
            issue_due <= 1'b0;
        else
            issue_due <= issue_soon;
    end

    // Line-start gate
    wire start_clk;

    clock_gate u_start_gate (
        .clk         (line_clk),
        .enable      (pixel_sol | issue_due | (state == FIRST) | reset_seen),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    // Width, period and line count
    always @(posedge start_clk) begin
        if (!rst_n) begin
            width      <= 12'd0;
            period     <= 16'd0;
            line_count <= 13'd0;
        end else if (pixel_sof) begin
            line_count <= frame_start ? 13'd1 : 13'd0;
        end else if (first_end) begin
            width <= run_length;
        end else if (take_line) begin
            period     <= since;
            line_count <= line_count + 13'd1;
        end else if (issue_line) begin
            line_count <= line_count + 13'd1;
        end
    end

    // Valid runs from each start of line, for the width checks
    always @(posedge line_clk) begin
        if (!rst_n) begin
            run_active  <= 1'b0;
            run_checked <= 1'b0;
            run_length  <= 12'd0;
        end else if (pixel_sol) begin
            run_active  <= frame_start | take_line;
            run_checked <= take_line;
            run_length  <= 12'd1;
        end else if (!pixel_valid) begin
            run_active  <= 1'b0;
            run_checked <= 1'b0;
        end else if (run_active && run_length <= MAX_WIDTH) begin
            run_length <= run_length + 12'd1;
        end
    end

    // Line window at the input
    always @(posedge line_clk) begin
        if (!rst_n || pixel_sof)
            window_left <= 12'd0;
        else if (take_line || issue_line)
            window_left <= width - 12'd1;
        else if (window_left != 12'd0)
            window_left <= window_left - 12'd1;
    end

    // Error gate, open at a start of line, at the end of a valid run or of the
    // first line, at the width cap, and while a pulse is out
    wire run_full   = (run_length >= MAX_WIDTH);
    wire run_closes = (run_active | (state == FIRST)) & (~pixel_valid | run_full);
    wire error_clk;

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      ((|error_event) | pixel_sol | run_closes | reset_seen),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    // Error pulses
    always @(posedge error_clk) begin
        if (!rst_n) begin
            error_event <= 7'd0;
        end else begin
            error_event[LONG_LINE]    <= run_active & pixel_valid & ~pixel_sol & (run_length == MAX_WIDTH);
            error_event[BAD_WIDTH]    <= ~pixel_sof & first_end & bad_width;
            error_event[WIDTH_CHANGE] <= run_end & run_checked & (run_width != width);
            error_event[SHORT_PERIOD] <= line_sol & (((state == FIRST) & ~bad_width) | ((state == TAKE) & ~long_period));
            error_event[EARLY_SOF]    <= pixel_sof & frame_active;
            error_event[EXTRA_LINE]   <= line_sol & ((state == ISSUE) | (state == DRAIN));
            error_event[LINES_LOW]    <= pixel_sof & set_enable & ~lines_ok;
        end
    end

    // Stage valids, cleared by a start of frame
    integer position;
    always @(posedge line_clk) begin
        if (!rst_n) begin
            stage_valid <= {(LAST-2){1'b0}};
        end else begin
            stage_valid[3] <= window_next;
            for (position = 4; position <= LAST; position = position + 1)
                stage_valid[position] <= stage_valid[position-1] & ~pixel_sof;
        end
    end

    // Window extensions for the look-ahead, and the port register load
    always @(posedge line_clk) begin
        if (!rst_n || pixel_sof) begin
            key_window    <= 1'b0;
            erode_window  <= 1'b0;
            shadow_window <= 1'b0;
            port_load     <= ~rst_n;
        end else begin
            key_window    <= |stage_valid[5+HALF:5];
            erode_window  <= stage_valid[VERTICAL_OUT+1] | stage_valid[VERTICAL_OUT+2];
            shadow_window <= |stage_valid[SHAPED_OUT+26:SHAPED_OUT-1];
            port_load     <= stage_valid[K-2] | stage_valid[K-1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            busy <= 1'b0;
        else
            busy <= frame_active | (|stage_valid) | port_load | (|error_event);
    end

    // Line selects of the next line. Line n sits in V memory n mod 4 and in
    // E or S memory n mod 2. The comparisons with LINES are registered, which
    // is safe because a line starts at least W + 32 cycles after line_count or
    // LINES last changed.
    reg [4:0] beyond;

    integer step;
    always @(posedge line_clk) begin
        for (step = 0; step < 5; step = step + 1)
            beyond[step] <= ({1'b0, line_count} >= {2'b00, set_lines} + step[13:0]);
    end

    wire [1:0] shadow_dy  = (set_shadow_y == 2'd3) ? 2'd2 : set_shadow_y;
    wire [1:0] last_index = set_lines[1:0] - 2'd1;
    wire       line_zero  = (line_count == 13'd0);
    wire       line_two   = (line_count == 13'd2);
    wire [4:0] top;

    assign top[0] = (line_count < 13'd4);
    assign top[1] = (line_count < 13'd3);
    assign top[2] = (line_count < 13'd2);
    assign top[3] = line_zero;
    assign top[4] = 1'b0;

    reg [14:0] next_vertical_select;
    reg [3:0]  next_vertical_read;
    reg [5:0]  next_erode_select;
    reg [1:0]  next_erode_read;
    reg [1:0]  index;

    integer tap;
    always @(*) begin
        index                = 2'd0;
        next_vertical_select = 15'd0;
        next_vertical_read   = 4'd0;
        next_erode_select    = 6'd0;
        next_erode_read      = 2'd0;

        // Tap j takes line L - 4 + j, clamped to the picture
        for (tap = 0; tap < 5; tap = tap + 1) begin
            if (tap == 4 && !beyond[0]) begin
                next_vertical_select[tap*3 +: 3] = 3'd4;
            end else if (top[tap] && line_zero) begin
                next_vertical_select[tap*3 +: 3] = 3'd4;
            end else begin
                if (top[tap])
                    index = 2'd0;
                else if (beyond[4-tap])
                    index = last_index;
                else
                    index = line_count[1:0] + tap[1:0];
                next_vertical_select[tap*3 +: 3] = {1'b0, index};
                next_vertical_read[index] = 1'b1;
            end
        end

        // Row r takes line L - 4 + r, and the current V output is line L - 2
        for (tap = 0; tap < 3; tap = tap + 1) begin
            if (tap == 2 && !top[2] && !beyond[2]) begin
                next_erode_select[tap*2 +: 2] = 2'd2;
            end else if (tap < 2 && top[tap] && line_two) begin
                next_erode_select[tap*2 +: 2] = 2'd2;
            end else begin
                if (top[tap])
                    index = 2'd0;
                else if (beyond[4-tap])
                    index = {1'b0, last_index[0]};
                else
                    index = {1'b0, line_count[0] ^ tap[0]};
                next_erode_select[tap*2 +: 2] = index;
                if (!top[2])
                    next_erode_read[index[0]] = 1'b1;
            end
        end
    end

    wire source_line = (line_count >= 13'd3 + {11'd0, shadow_dy});
    wire source_odd  = ~line_count[0] ^ shadow_dy[0];

    // Line attributes at the input
    reg [14:0] line_vertical_select;
    reg [3:0]  line_vertical_read;
    reg [3:0]  line_vertical_write;
    reg [5:0]  line_erode_select;
    reg [1:0]  line_erode_read;
    reg [1:0]  line_erode_write;
    reg [1:0]  line_shadow_read;
    reg [1:0]  line_shadow_write;
    reg        line_source;
    reg        line_from_memory;
    reg        line_output;
    reg        line_first;
    reg        line_last;

    always @(posedge start_clk) begin
        if (!rst_n) begin
            line_vertical_select <= 15'd0;
            line_vertical_read   <= 4'd0;
            line_vertical_write  <= 4'd0;
            line_erode_select    <= 6'd0;
            line_erode_read      <= 2'd0;
            line_erode_write     <= 2'd0;
            line_shadow_read     <= 2'd0;
            line_shadow_write    <= 2'd0;
            line_source          <= 1'b0;
            line_from_memory     <= 1'b0;
            line_output          <= 1'b0;
            line_first           <= 1'b0;
            line_last            <= 1'b0;
        end else if (frame_start) begin
            // Line 0 takes every tap from the current line
            line_vertical_select <= {5{3'd4}};
            line_vertical_read   <= 4'd0;
            line_vertical_write  <= 4'd1;
            line_erode_select    <= 6'd0;
            line_erode_read      <= 2'd0;
            line_erode_write     <= 2'd0;
            line_shadow_read     <= 2'd0;
            line_shadow_write    <= 2'd0;
            line_source          <= 1'b0;
            line_from_memory     <= 1'b0;
            line_output          <= 1'b0;
            line_first           <= 1'b0;
            line_last            <= 1'b0;
        end else if (take_line || issue_line) begin
            line_vertical_select <= next_vertical_select;
            line_vertical_read   <= next_vertical_read;
            line_vertical_write  <= beyond[0] ? 4'd0 : (4'd1 << line_count[1:0]);
            line_erode_select    <= next_erode_select;
            line_erode_read      <= next_erode_read;
            line_erode_write     <= (top[2] || beyond[2]) ? 2'd0 : (2'd1 << line_count[0]);
            line_shadow_read     <= (source_line && shadow_dy != 2'd0) ? (2'd1 << source_odd) : 2'd0;
            line_shadow_write    <= (top[1] || beyond[2]) ? 2'd0 : (2'd2 >> line_count[0]);
            line_source          <= source_line;
            line_from_memory     <= (shadow_dy != 2'd0);
            line_output          <= ~top[1];
            line_first           <= (line_count == 13'd3);
            line_last            <= beyond[2] & ~beyond[3];
        end
    end

    // Copies for each region, taken as the line window reaches it
    reg [3:0] vertical_read;
    reg [3:0] vertical_write;
    reg [1:0] erode_read;
    reg [1:0] erode_write_mask;
    reg [1:0] shadow_read;
    reg [1:0] shadow_write_mask;
    reg       shadow_source;

    wire vertical_copy = stage_valid[HORIZONTAL_OUT-3] & ~stage_valid[HORIZONTAL_OUT-2];
    wire erode_copy    = stage_valid[VERTICAL_OUT-4] & ~stage_valid[VERTICAL_OUT-3];
    wire shadow_copy   = stage_valid[SHAPED_OUT-5] & ~stage_valid[SHAPED_OUT-4];
    wire output_copy   = stage_valid[K-2] & ~stage_valid[K-1];
    wire copy_clk;

    clock_gate u_copy_gate (
        .clk         (line_clk),
        .enable      (vertical_copy | erode_copy | shadow_copy | output_copy | reset_seen),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!rst_n) begin
            vertical_select    <= 15'd0;
            vertical_read      <= 4'd0;
            vertical_write     <= 4'd0;
            erode_select       <= 6'd0;
            erode_read         <= 2'd0;
            erode_write_mask   <= 2'd0;
            shadow_read        <= 2'd0;
            shadow_write_mask  <= 2'd0;
            shadow_source      <= 1'b0;
            shadow_from_memory <= 1'b0;
            shadow_read_select <= 1'b0;
            output_line        <= 1'b0;
            output_first       <= 1'b0;
            output_last        <= 1'b0;
        end else begin
            if (vertical_copy) begin
                vertical_select <= line_vertical_select;
                vertical_read   <= line_vertical_read;
                vertical_write  <= line_vertical_write;
            end
            if (erode_copy) begin
                erode_select     <= line_erode_select;
                erode_read       <= line_erode_read;
                erode_write_mask <= line_erode_write;
            end
            if (shadow_copy) begin
                shadow_read        <= line_shadow_read;
                shadow_write_mask  <= line_shadow_write;
                shadow_source      <= line_source;
                shadow_from_memory <= line_from_memory;
                shadow_read_select <= line_shadow_read[1];
            end
            if (output_copy) begin
                output_line  <= line_output;
                output_first <= line_first;
                output_last  <= line_last;
            end
        end
    end

    // Shadow source inside the picture, at sample x - dx of an existing line
    localparam [6:0] SOURCE_BASE = SHAPED_OUT[6:0] - 7'd1;
    localparam [6:0] READ_BASE   = SHAPED_OUT[6:0] - 7'd4;

    wire [6:0] source_position = SOURCE_BASE + {1'b0, shadow_offset};

    always @(posedge line_clk) begin
        if (!rst_n || pixel_sof)
            shadow_source_valid <= 1'b0;
        else
            shadow_source_valid <= stage_valid[source_position] & shadow_source;
    end

    // Either S memory word captured, for the previous-sample register
    always @(posedge line_clk) begin
        if (!rst_n || pixel_sof)
            shadow_captured <= 1'b0;
        else
            shadow_captured <= |shadow_ce & ~shadow_we;
    end

    // Shadow reads start 2 x ceil(D/2) - 3 cycles after the shaped key and run
    // one word past the line, so that the previous-sample register also gets
    // the high sample of the last word
    wire [4:0] shadow_pairs  = shadow_offset[5:1] + {4'd0, shadow_offset[0]};
    wire [6:0] read_position = READ_BASE + {1'b0, shadow_pairs, 1'b0};

    wire shadow_read_window     = stage_valid[read_position] | stage_valid[read_position + 7'd2];
    wire shadow_read_window_now = stage_valid[read_position + 7'd1] | stage_valid[read_position + 7'd3];

    // Memory groups
    wire vertical_active;
    wire erode_active;
    wire shadow_active;

    memory_sequencer #(
        .COUNT (4)
    ) u_vertical (
        .clk              (line_clk),
        .rst_n            (rst_n),
        .reset_seen       (reset_seen),
        .scan_en          (scan_en),
        .cut              (pixel_sof),
        .read_window      (stage_valid[HORIZONTAL_OUT-2]),
        .read_window_now  (stage_valid[HORIZONTAL_OUT-1]),
        .write_window     (stage_valid[HORIZONTAL_OUT+1]),
        .write_window_now (stage_valid[HORIZONTAL_OUT+2]),
        .data_window      (stage_valid[HORIZONTAL_OUT-1]),
        .read_mask        (vertical_read),
        .write_mask       (vertical_write),
        .ce               (vertical_ce),
        .we               (vertical_we),
        .address          (vertical_address),
        .capture          (vertical_capture),
        .low_half         (vertical_low_half),
        .load_low         (vertical_load_low),
        .load_high        (vertical_load_high),
        .active           (vertical_active)
    );

    memory_sequencer #(
        .COUNT (2)
    ) u_erode (
        .clk              (line_clk),
        .rst_n            (rst_n),
        .reset_seen       (reset_seen),
        .scan_en          (scan_en),
        .cut              (pixel_sof),
        .read_window      (stage_valid[VERTICAL_OUT-3]),
        .read_window_now  (stage_valid[VERTICAL_OUT-2]),
        .write_window     (stage_valid[VERTICAL_OUT+2]),
        .write_window_now (stage_valid[VERTICAL_OUT+3]),
        .data_window      (stage_valid[VERTICAL_OUT]),
        .read_mask        (erode_read),
        .write_mask       (erode_write_mask),
        .ce               (erode_ce),
        .we               (erode_we),
        .address          (erode_address),
        .capture          (erode_capture),
        .low_half         (erode_low_half),
        .load_low         (erode_load_low),
        .load_high        (erode_load_high),
        .active           (erode_active)
    );

    memory_sequencer #(
        .COUNT (2)
    ) u_shadow (
        .clk              (line_clk),
        .rst_n            (rst_n),
        .reset_seen       (reset_seen),
        .scan_en          (scan_en),
        .cut              (pixel_sof),
        .read_window      (shadow_read_window),
        .read_window_now  (shadow_read_window_now),
        .write_window     (stage_valid[SHAPED_OUT+29]),
        .write_window_now (stage_valid[SHAPED_OUT+30]),
        .data_window      (stage_valid[SHAPED_OUT+27]),
        .read_mask        (shadow_read),
        .write_mask       (shadow_write_mask),
        .ce               (shadow_ce),
        .we               (shadow_we),
        .address          (shadow_address),
        .capture          (shadow_capture),
        .low_half         (shadow_low_half),
        .load_low         (shadow_load_low),
        .load_high        (shadow_load_high),
        .active           (shadow_active)
    );

    // Line activity of the next cycle, which must cover every load under the
    // line clock, the zeros at the end of a line included. The input register
    // adds the pixels that arrive. A valid run can outlast the line window, and
    // the last shadow reads outlast stage_valid, so both are kept as terms.
    assign line_next = window_next | issue_soon | run_active | (|stage_valid)
                     | vertical_active | erode_active | shadow_active;

endmodule
