// Pixel domain of the keyer: input registers, units, line memories and output
//
// Two input registers sit on the ungated pixel clock, with the start-of-frame
// flag that the settings copy needs. Everything else runs on the keyer clock,
// which stops when the keyer is disabled and the pipeline has drained, and
// most of it on the line clock below, which also stops between lines. The
// line-memory controller drives every stage valid, and each stage's data
// registers sit behind a gate on that valid, so from a start of line on the
// port to the same line on kout the delay is exactly 43 + (HTAPS-1)/2 cycles.
module pixel_pipeline #(
    parameter HTAPS = 13
) (
    input  wire                clk_pix,
    input  wire                rst_n,
    input  wire                scan_en,

    // Video in
    input  wire                vin_valid,
    input  wire                vin_sol,
    input  wire                vin_sof,
    input  wire [9:0]          vin_luma,

    // Keys out
    output wire                kout_valid,
    output wire                kout_sol,
    output wire                kout_sof,
    output wire [9:0]          kout_key,
    output wire [9:0]          kout_shadow,

    // Settings and status
    output wire                sof_taken,
    output wire [6:0]          error_event,
    input  wire                set_enable,
    input  wire                set_filter_en,
    input  wire [1:0]          set_morph,
    input  wire                set_shadow_en,
    input  wire [9:0]          set_clip,
    input  wire [15:0]         set_gain,
    input  wire [11:0]         set_lines,
    input  wire [5:0]          set_shadow_x,
    input  wire [1:0]          set_shadow_y,
    input  wire [7:0]          set_shadow_level,
    input  wire [12*HTAPS-1:0] set_hcoef,
    input  wire [59:0]         set_vcoef
);

    // Stage positions, counted in cycles from the input port
    localparam HALF           = (HTAPS - 1) / 2;
    localparam HORIZONTAL_OUT = 11 + HALF;
    localparam VERTICAL_OUT   = 18 + HALF;
    localparam SHAPED_OUT     = 22 + HALF;
    localparam K              = 43 + HALF;
    localparam LAST           = SHAPED_OUT + 32;

    // Input registers, above the keyer gate
    reg       capture_valid;
    reg       capture_sol;
    reg       capture_sof;
    reg [9:0] capture_luma;
    reg       hold_valid;
    reg       hold_sol;
    reg       hold_sof;
    reg [9:0] hold_luma;
    reg       key_load;
    reg       line_active;
    reg       reset_seen;

    wire front_next;
    wire line_next;

    always @(posedge clk_pix) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_sol   <= 1'b0;
            capture_sof   <= 1'b0;
            hold_valid    <= 1'b0;
            hold_sol      <= 1'b0;
            hold_sof      <= 1'b0;
            key_load      <= 1'b0;
            line_active   <= 1'b0;
        end else begin
            capture_valid <= vin_valid;
            capture_sol   <= vin_valid & vin_sol;
            capture_sof   <= vin_valid & vin_sol & vin_sof;
            hold_valid    <= capture_valid;
            hold_sol      <= capture_sol;
            hold_sof      <= capture_sof;
            key_load      <= capture_valid | front_next;
            line_active   <= capture_valid | line_next;
        end
    end

    // The luma registers load every cycle, because a later line is taken as
    // the W samples from its start of line whatever vin_valid does in them
    always @(posedge clk_pix) begin
        capture_luma <= vin_luma;
        hold_luma    <= capture_luma;
    end

    // Opens every gate below while a reset is applied
    always @(posedge clk_pix) begin
        reset_seen <= ~rst_n;
    end

    assign sof_taken = capture_sof;

    // Keyer gate
    wire busy;
    wire clk_keyer;

    clock_gate u_keyer_gate (
        .clk         (clk_pix),
        .enable      (set_enable | busy | reset_seen),
        .test_enable (scan_en),
        .gated_clk   (clk_keyer)
    );

    // Line gate, for the units, the memories and most of the controller. Its
    // enable is registered on the ungated clock, so that it is also right in
    // the first cycle after the keyer gate opens again.
    wire clk_line;

    clock_gate u_line_gate (
        .clk         (clk_keyer),
        .enable      (line_active | reset_seen),
        .test_enable (scan_en),
        .gated_clk   (clk_line)
    );

    // Unit settings, copied with the active settings
    wire [12*HTAPS-1:0] hcoef;
    wire                hcoef_center_msb;
    wire [59:0]         vcoef;
    wire                vcoef_center_msb;
    wire [1:0]          morph;
    wire [7:0]          shadow_level;
    wire [5:0]          shadow_offset;

    unit_settings #(
        .HTAPS (HTAPS)
    ) u_settings (
        .clk              (clk_line),
        .scan_en          (scan_en),
        .load             (hold_sof),
        .set_filter_en    (set_filter_en),
        .set_morph        (set_morph),
        .set_shadow_en    (set_shadow_en),
        .set_shadow_x     (set_shadow_x),
        .set_shadow_level (set_shadow_level),
        .set_hcoef        (set_hcoef),
        .set_vcoef        (set_vcoef),
        .hcoef            (hcoef),
        .hcoef_center_msb (hcoef_center_msb),
        .vcoef            (vcoef),
        .vcoef_center_msb (vcoef_center_msb),
        .morph            (morph),
        .shadow_level     (shadow_level),
        .shadow_offset    (shadow_offset)
    );

    // Line-memory controller
    wire [LAST:3]  stage_valid;
    wire          key_window;
    wire          erode_window;
    wire          shadow_window;
    wire          port_load;
    wire [14:0]   vertical_select;
    wire [3:0]    vertical_ce;
    wire          vertical_we;
    wire [10:0]   vertical_address;
    wire [3:0]    vertical_capture;
    wire          vertical_low_half;
    wire          vertical_load_low;
    wire          vertical_load_high;
    wire [5:0]    erode_select;
    wire [1:0]    erode_ce;
    wire          erode_we;
    wire [10:0]   erode_address;
    wire [1:0]    erode_capture;
    wire          erode_low_half;
    wire          erode_load_low;
    wire          erode_load_high;
    wire          shadow_from_memory;
    wire          shadow_read_select;
    wire          shadow_source_valid;
    wire [1:0]    shadow_ce;
    wire          shadow_we;
    wire [10:0]   shadow_address;
    wire [1:0]    shadow_capture;
    wire          shadow_low_half;
    wire          shadow_load_low;
    wire          shadow_load_high;
    wire          shadow_captured;
    wire          output_line;
    wire          output_first;

    line_control #(
        .HTAPS (HTAPS)
    ) u_control (
        .clk                 (clk_keyer),
        .line_clk            (clk_line),
        .rst_n               (rst_n),
        .reset_seen          (reset_seen),
        .scan_en             (scan_en),
        .pixel_valid         (hold_valid),
        .pixel_sol           (hold_sol),
        .pixel_sof           (hold_sof),
        .set_enable          (set_enable),
        .set_lines           (set_lines),
        .set_shadow_y        (set_shadow_y),
        .shadow_offset       (shadow_offset),
        .front_next          (front_next),
        .line_next           (line_next),
        .stage_valid         (stage_valid),
        .key_window          (key_window),
        .erode_window        (erode_window),
        .shadow_window       (shadow_window),
        .port_load           (port_load),
        .busy                (busy),
        .error_event         (error_event),
        .vertical_select     (vertical_select),
        .vertical_ce         (vertical_ce),
        .vertical_we         (vertical_we),
        .vertical_address    (vertical_address),
        .vertical_capture    (vertical_capture),
        .vertical_low_half   (vertical_low_half),
        .vertical_load_low   (vertical_load_low),
        .vertical_load_high  (vertical_load_high),
        .erode_select        (erode_select),
        .erode_ce            (erode_ce),
        .erode_we            (erode_we),
        .erode_address       (erode_address),
        .erode_capture       (erode_capture),
        .erode_low_half      (erode_low_half),
        .erode_load_low      (erode_load_low),
        .erode_load_high     (erode_load_high),
        .shadow_from_memory  (shadow_from_memory),
        .shadow_read_select  (shadow_read_select),
        .shadow_source_valid (shadow_source_valid),
        .shadow_ce           (shadow_ce),
        .shadow_we           (shadow_we),
        .shadow_address      (shadow_address),
        .shadow_capture      (shadow_capture),
        .shadow_low_half     (shadow_low_half),
        .shadow_load_low     (shadow_load_low),
        .shadow_load_high    (shadow_load_high),
        .shadow_captured     (shadow_captured),
        .output_line         (output_line),
        .output_first        (output_first)
    );

    // Key generator
    wire [15:0] key;

    key_generator u_key (
        .clk         (clk_line),
        .scan_en     (scan_en),
        .stage_valid ({stage_valid[5:3], key_load}),
        .luma        (hold_luma),
        .clip        (set_clip),
        .gain        (set_gain),
        .key         (key)
    );

    // Horizontal filter
    wire [15:0] horizontal;

    horizontal_filter #(
        .HTAPS (HTAPS)
    ) u_horizontal (
        .clk          (clk_line),
        .scan_en      (scan_en),
        .window_first (stage_valid[6] & ~stage_valid[7]),
        .window_valid (key_window),
        .stage_valid  (stage_valid[10+HALF:6+HALF]),
        .key          (key),
        .coefficients (hcoef),
        .center_msb   (hcoef_center_msb),
        .filtered     (horizontal)
    );

    // Vertical filter memories
    wire [31:0] v0_rdata;
    wire [31:0] v1_rdata;
    wire [31:0] v2_rdata;
    wire [31:0] v3_rdata;
    reg  [15:0] vertical_write_low;
    reg  [15:0] vertical_write_high;
    wire        vertical_low_clk;
    wire        vertical_high_clk;

    clock_gate u_vertical_low_gate (
        .clk         (clk_line),
        .enable      (vertical_load_low),
        .test_enable (scan_en),
        .gated_clk   (vertical_low_clk)
    );

    clock_gate u_vertical_high_gate (
        .clk         (clk_line),
        .enable      (vertical_load_high),
        .test_enable (scan_en),
        .gated_clk   (vertical_high_clk)
    );

    always @(posedge vertical_low_clk) begin
        vertical_write_low <= horizontal;
    end

    always @(posedge vertical_high_clk) begin
        vertical_write_high <= horizontal;
    end

    line_ram u_ram_v0 (
        .clk   (clk_line),
        .ce    (vertical_ce[0]),
        .we    (vertical_we),
        .addr  (vertical_address),
        .wdata ({vertical_write_high, vertical_write_low}),
        .rdata (v0_rdata)
    );

    line_ram u_ram_v1 (
        .clk   (clk_line),
        .ce    (vertical_ce[1]),
        .we    (vertical_we),
        .addr  (vertical_address),
        .wdata ({vertical_write_high, vertical_write_low}),
        .rdata (v1_rdata)
    );

    line_ram u_ram_v2 (
        .clk   (clk_line),
        .ce    (vertical_ce[2]),
        .we    (vertical_we),
        .addr  (vertical_address),
        .wdata ({vertical_write_high, vertical_write_low}),
        .rdata (v2_rdata)
    );

    line_ram u_ram_v3 (
        .clk   (clk_line),
        .ce    (vertical_ce[3]),
        .we    (vertical_we),
        .addr  (vertical_address),
        .wdata ({vertical_write_high, vertical_write_low}),
        .rdata (v3_rdata)
    );

    // Vertical read capture
    wire v0_capture_clk;
    wire v1_capture_clk;
    wire v2_capture_clk;
    wire v3_capture_clk;

    clock_gate u_v0_capture_gate (
        .clk         (clk_line),
        .enable      (vertical_capture[0]),
        .test_enable (scan_en),
        .gated_clk   (v0_capture_clk)
    );

    clock_gate u_v1_capture_gate (
        .clk         (clk_line),
        .enable      (vertical_capture[1]),
        .test_enable (scan_en),
        .gated_clk   (v1_capture_clk)
    );

    clock_gate u_v2_capture_gate (
        .clk         (clk_line),
        .enable      (vertical_capture[2]),
        .test_enable (scan_en),
        .gated_clk   (v2_capture_clk)
    );

    clock_gate u_v3_capture_gate (
        .clk         (clk_line),
        .enable      (vertical_capture[3]),
        .test_enable (scan_en),
        .gated_clk   (v3_capture_clk)
    );

    reg [31:0] v0_rd_q;
    reg [31:0] v1_rd_q;
    reg [31:0] v2_rd_q;
    reg [31:0] v3_rd_q;

    always @(posedge v0_capture_clk) begin
        v0_rd_q <= v0_rdata;
    end

    always @(posedge v1_capture_clk) begin
        v1_rd_q <= v1_rdata;
    end

    always @(posedge v2_capture_clk) begin
        v2_rd_q <= v2_rdata;
    end

    always @(posedge v3_capture_clk) begin
        v3_rd_q <= v3_rdata;
    end

    // Vertical filter
    wire [15:0] vertical;

    vertical_filter u_vertical (
        .clk           (clk_line),
        .scan_en       (scan_en),
        .current_valid (stage_valid[HORIZONTAL_OUT]),
        .tap_valid     (stage_valid[HORIZONTAL_OUT+1]),
        .stage_valid   (stage_valid[HORIZONTAL_OUT+6:HORIZONTAL_OUT+2]),
        .filtered      (horizontal),
        .memory_words  ({v3_rd_q, v2_rd_q, v1_rd_q, v0_rd_q}),
        .low_half      (vertical_low_half),
        .tap_select    (vertical_select),
        .coefficients  (vcoef),
        .center_msb    (vcoef_center_msb),
        .result        (vertical)
    );

    // Erode/dilate memories
    wire [31:0] e0_rdata;
    wire [31:0] e1_rdata;
    wire [15:0] erode_bottom;
    reg  [15:0] erode_write_low;
    reg  [15:0] erode_write_high;
    wire        erode_low_clk;
    wire        erode_high_clk;

    clock_gate u_erode_low_gate (
        .clk         (clk_line),
        .enable      (erode_load_low),
        .test_enable (scan_en),
        .gated_clk   (erode_low_clk)
    );

    clock_gate u_erode_high_gate (
        .clk         (clk_line),
        .enable      (erode_load_high),
        .test_enable (scan_en),
        .gated_clk   (erode_high_clk)
    );

    always @(posedge erode_low_clk) begin
        erode_write_low <= erode_bottom;
    end

    always @(posedge erode_high_clk) begin
        erode_write_high <= erode_bottom;
    end

    line_ram u_ram_e0 (
        .clk   (clk_line),
        .ce    (erode_ce[0]),
        .we    (erode_we),
        .addr  (erode_address),
        .wdata ({erode_write_high, erode_write_low}),
        .rdata (e0_rdata)
    );

    line_ram u_ram_e1 (
        .clk   (clk_line),
        .ce    (erode_ce[1]),
        .we    (erode_we),
        .addr  (erode_address),
        .wdata ({erode_write_high, erode_write_low}),
        .rdata (e1_rdata)
    );

    // Erode/dilate read capture
    wire e0_capture_clk;
    wire e1_capture_clk;

    clock_gate u_e0_capture_gate (
        .clk         (clk_line),
        .enable      (erode_capture[0]),
        .test_enable (scan_en),
        .gated_clk   (e0_capture_clk)
    );

    clock_gate u_e1_capture_gate (
        .clk         (clk_line),
        .enable      (erode_capture[1]),
        .test_enable (scan_en),
        .gated_clk   (e1_capture_clk)
    );

    reg [31:0] e0_rd_q;
    reg [31:0] e1_rd_q;

    always @(posedge e0_capture_clk) begin
        e0_rd_q <= e0_rdata;
    end

    always @(posedge e1_capture_clk) begin
        e1_rd_q <= e1_rdata;
    end

    // Erode/dilate
    wire [15:0] shaped;

    erode_dilate u_erode (
        .clk          (clk_line),
        .scan_en      (scan_en),
        .row_valid    (stage_valid[VERTICAL_OUT]),
        .column_valid (stage_valid[VERTICAL_OUT+1]),
        .window_first (stage_valid[VERTICAL_OUT+2] & ~stage_valid[VERTICAL_OUT+3]),
        .window_valid (erode_window),
        .result_valid (stage_valid[VERTICAL_OUT+3]),
        .filtered     (vertical),
        .memory_words ({e1_rd_q, e0_rd_q}),
        .low_half     (erode_low_half),
        .row_select   (erode_select),
        .mode         (morph),
        .shaped       (shaped),
        .bottom_row   (erode_bottom)
    );

    // Shadow memories
    wire [31:0] s0_rdata;
    wire [31:0] s1_rdata;
    wire [15:0] shadow_write_sample;
    reg  [15:0] shadow_write_low;
    reg  [15:0] shadow_write_high;
    wire        shadow_low_clk;
    wire        shadow_high_clk;

    clock_gate u_shadow_low_gate (
        .clk         (clk_line),
        .enable      (shadow_load_low),
        .test_enable (scan_en),
        .gated_clk   (shadow_low_clk)
    );

    clock_gate u_shadow_high_gate (
        .clk         (clk_line),
        .enable      (shadow_load_high),
        .test_enable (scan_en),
        .gated_clk   (shadow_high_clk)
    );

    always @(posedge shadow_low_clk) begin
        shadow_write_low <= shadow_write_sample;
    end

    always @(posedge shadow_high_clk) begin
        shadow_write_high <= shadow_write_sample;
    end

    line_ram u_ram_s0 (
        .clk   (clk_line),
        .ce    (shadow_ce[0]),
        .we    (shadow_we),
        .addr  (shadow_address),
        .wdata ({shadow_write_high, shadow_write_low}),
        .rdata (s0_rdata)
    );

    line_ram u_ram_s1 (
        .clk   (clk_line),
        .ce    (shadow_ce[1]),
        .we    (shadow_we),
        .addr  (shadow_address),
        .wdata ({shadow_write_high, shadow_write_low}),
        .rdata (s1_rdata)
    );

    // Shadow read capture
    wire s0_capture_clk;
    wire s1_capture_clk;

    clock_gate u_s0_capture_gate (
        .clk         (clk_line),
        .enable      (shadow_capture[0]),
        .test_enable (scan_en),
        .gated_clk   (s0_capture_clk)
    );

    clock_gate u_s1_capture_gate (
        .clk         (clk_line),
        .enable      (shadow_capture[1]),
        .test_enable (scan_en),
        .gated_clk   (s1_capture_clk)
    );

    reg [31:0] s0_rd_q;
    reg [31:0] s1_rd_q;

    always @(posedge s0_capture_clk) begin
        s0_rd_q <= s0_rdata;
    end

    always @(posedge s1_capture_clk) begin
        s1_rd_q <= s1_rdata;
    end

    // Shadow generator
    wire [15:0] shadow;
    wire [15:0] shaped_delayed;

    shadow_generator u_shadow (
        .clk            (clk_line),
        .scan_en        (scan_en),
        .shift_valid    (shadow_window),
        .select_valid   (stage_valid[SHAPED_OUT+16]),
        .multiply_valid (stage_valid[SHAPED_OUT+17]),
        .result_valid   (stage_valid[SHAPED_OUT+18]),
        .capture        (shadow_captured),
        .shaped         (shaped),
        .offset         (shadow_offset),
        .from_memory    (shadow_from_memory),
        .source_valid   (shadow_source_valid),
        .memory_words   ({s1_rd_q, s0_rd_q}),
        .read_select    (shadow_read_select),
        .low_half       (shadow_low_half),
        .level          (shadow_level),
        .shadow         (shadow),
        .key            (shaped_delayed),
        .write_sample   (shadow_write_sample)
    );

    // Output stage
    output_stage u_output (
        .clk         (clk_line),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .round_valid (stage_valid[K-2]),
        .port_load   (port_load),
        .pixel_valid (stage_valid[K-1]),
        .pixel_first (stage_valid[K-1] & ~stage_valid[K]),
        .line_output (output_line),
        .frame_first (output_first),
        .cut         (hold_sof),
        .key         (shaped_delayed),
        .shadow      (shadow),
        .kout_valid  (kout_valid),
        .kout_sol    (kout_sol),
        .kout_sof    (kout_sof),
        .kout_key    (kout_key),
        .kout_shadow (kout_shadow)
    );

endmodule
