// We take a host request on clk_reg while reg_ack is low and acknowledge it in
// the next cycle, with the read data registered beside it.
// Settings land in staging registers without reset, each behind a load gate
// opened by its write decode, and CTRL.UPDATE starts the four-phase transfer to
// the pixel domain. Error bits and FRAMES come back by a second four-phase
// handshake and are merged into the sticky STATUS bits here.
module register_port #(
    parameter HTAPS = 13
) (
    input  wire                  clk_reg,
    input  wire                  reset_n,
    input  wire                  scan_en,

    input  wire                  reg_req,
    input  wire                  reg_we,
    input  wire [5:0]            reg_addr,
    input  wire [15:0]           reg_wdata,
    output wire                  reg_ack,
    output wire [15:0]           reg_rdata,

    output wire                  staged_enable,
    output wire                  staged_filter_en,
    output wire [1:0]            staged_morph,
    output wire                  staged_shadow_en,
    output wire [9:0]            staged_clip,
    output wire [15:0]           staged_gain,
    output wire [11:0]           staged_lines,
    output wire [5:0]            staged_shadow_x,
    output wire [1:0]            staged_shadow_y,
    output wire [7:0]            staged_shadow_level,
    output wire [12*HTAPS-1:0]   staged_hcoef,
    output wire [59:0]           staged_vcoef,

    output reg                   update_request,
    input  wire                  update_ack,

    input  wire                  status_request,
    input  wire [6:0]            status_events,
    input  wire [15:0]           status_frames,
    output reg                   status_ack
);

    // Register map
    localparam [5:0] ADDR_CTRL = 6'h00;
    localparam [5:0] ADDR_STATUS = 6'h01;
    localparam [5:0] ADDR_FRAMES = 6'h02;
    localparam [5:0] ADDR_ID = 6'h03;
    localparam [5:0] ADDR_CLIP = 6'h04;
    localparam [5:0] ADDR_GAIN = 6'h05;
    localparam [5:0] ADDR_LINES = 6'h06;
    localparam [5:0] ADDR_SHADOW_X = 6'h07;
    localparam [5:0] ADDR_SHADOW_Y = 6'h08;
    localparam [5:0] ADDR_SHADOW_LEVEL = 6'h09;
    localparam [5:0] ADDR_HCOEF = 6'h10;
    localparam [5:0] ADDR_VCOEF = 6'h20;

    localparam [15:0] ID = {8'h4B, 4'd0, HTAPS[3:0]};

    // Handshake synchronizers
    wire update_ack_sync;
    wire status_request_sync;

    synchronizer u_update_ack_sync (
        .clk (clk_reg),
        .d   (update_ack),
        .q   (update_ack_sync)
    );

    synchronizer u_status_request_sync (
        .clk (clk_reg),
        .d   (status_request),
        .q   (status_request_sync)
    );

    // Request acceptance
    reg  ack_q;
    wire take = reg_req & ~ack_q & reset_n;
    wire write_taken = take & reg_we;

    always @(posedge clk_reg) begin
        if (!reset_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= take;
        end
    end

    assign reg_ack = ack_q;

    // Address decode
    wire hit_ctrl = reg_addr == ADDR_CTRL;
    wire hit_status = reg_addr == ADDR_STATUS;
    wire hit_clip = reg_addr == ADDR_CLIP;
    wire hit_gain = reg_addr == ADDR_GAIN;
    wire hit_lines = reg_addr == ADDR_LINES;
    wire hit_shadow_x = reg_addr == ADDR_SHADOW_X;
    wire hit_shadow_y = reg_addr == ADDR_SHADOW_Y;
    wire hit_shadow_level = reg_addr == ADDR_SHADOW_LEVEL;
    wire [HTAPS-1:0] hit_hcoef;
    wire [4:0] hit_vcoef;

    genvar tap;
    generate
        for (tap = 0; tap < HTAPS; tap = tap + 1) begin : g_hcoef_decode
            localparam [5:0] ADDRESS = ADDR_HCOEF + tap;
            assign hit_hcoef[tap] = reg_addr == ADDRESS;
        end

        for (tap = 0; tap < 5; tap = tap + 1) begin : g_vcoef_decode
            localparam [5:0] ADDRESS = ADDR_VCOEF + tap;
            assign hit_vcoef[tap] = reg_addr == ADDRESS;
        end
    endgenerate

    wire hit_settings = hit_ctrl | hit_clip | hit_gain | hit_lines
                      | hit_shadow_x | hit_shadow_y | hit_shadow_level
                      | (|hit_hcoef) | (|hit_vcoef);

    // Writes while an update is pending
    wire pending = update_request | update_ack_sync;
    wire write_settings = write_taken & hit_settings & ~pending;
    wire write_dropped = write_taken & hit_settings & pending;
    wire write_status = write_taken & hit_status;

    // Staging registers
    wire ctrl_clk;
    wire clip_clk;
    wire gain_clk;
    wire lines_clk;
    wire shadow_x_clk;
    wire shadow_y_clk;
    wire shadow_level_clk;
    reg [4:0] ctrl_q;
    reg [9:0] clip_q;
    reg [15:0] gain_q;
    reg [11:0] lines_q;
    reg [5:0] shadow_x_q;
    reg [1:0] shadow_y_q;
    reg [7:0] shadow_level_q;

    clock_gate u_ctrl_gate (
        .clk         (clk_reg),
        .enable      (write_settings & hit_ctrl),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    clock_gate u_clip_gate (
        .clk         (clk_reg),
        .enable      (write_settings & hit_clip),
        .test_enable (scan_en),
        .gated_clk   (clip_clk)
    );

    clock_gate u_gain_gate (
        .clk         (clk_reg),
        .enable      (write_settings & hit_gain),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    clock_gate u_lines_gate (
        .clk         (clk_reg),
        .enable      (write_settings & hit_lines),
        .test_enable (scan_en),
        .gated_clk   (lines_clk)
    );

    clock_gate u_shadow_x_gate (
        .clk         (clk_reg),
        .enable      (write_settings & hit_shadow_x),
        .test_enable (scan_en),
        .gated_clk   (shadow_x_clk)
    );

    clock_gate u_shadow_y_gate (
        .clk         (clk_reg),
        .enable      (write_settings & hit_shadow_y),
        .test_enable (scan_en),
        .gated_clk   (shadow_y_clk)
    );

    clock_gate u_shadow_level_gate (
        .clk         (clk_reg),
        .enable      (write_settings & hit_shadow_level),
        .test_enable (scan_en),
        .gated_clk   (shadow_level_clk)
    );

    always @(posedge ctrl_clk) begin
        ctrl_q <= reg_wdata[4:0];
    end

    always @(posedge clip_clk) begin
        clip_q <= reg_wdata[9:0];
    end

    always @(posedge gain_clk) begin
        gain_q <= reg_wdata;
    end

    always @(posedge lines_clk) begin
        lines_q <= reg_wdata[11:0];
    end

    always @(posedge shadow_x_clk) begin
        shadow_x_q <= reg_wdata[5:0];
    end

    always @(posedge shadow_y_clk) begin
        shadow_y_q <= reg_wdata[1:0];
    end

    always @(posedge shadow_level_clk) begin
        shadow_level_q <= reg_wdata[7:0];
    end

    // Coefficient staging, one gate per tap
    generate
        for (tap = 0; tap < HTAPS; tap = tap + 1) begin : g_hcoef
            wire coef_clk;
            reg [11:0] coef_q;

            clock_gate u_gate (
                .clk         (clk_reg),
                .enable      (write_settings & hit_hcoef[tap]),
                .test_enable (scan_en),
                .gated_clk   (coef_clk)
            );

            always @(posedge coef_clk) begin
                coef_q <= reg_wdata[11:0];
            end

            assign staged_hcoef[12*tap+11:12*tap] = coef_q;
        end

        for (tap = 0; tap < 5; tap = tap + 1) begin : g_vcoef
            wire coef_clk;
            reg [11:0] coef_q;

            clock_gate u_gate (
                .clk         (clk_reg),
                .enable      (write_settings & hit_vcoef[tap]),
                .test_enable (scan_en),
                .gated_clk   (coef_clk)
            );

            always @(posedge coef_clk) begin
                coef_q <= reg_wdata[11:0];
            end

            assign staged_vcoef[12*tap+11:12*tap] = coef_q;
        end
    endgenerate

    assign staged_enable = ctrl_q[0];
    assign staged_filter_en = ctrl_q[1];
    assign staged_morph = ctrl_q[3:2];
    assign staged_shadow_en = ctrl_q[4];
    assign staged_clip = clip_q;
    assign staged_gain = gain_q;
    assign staged_lines = lines_q;
    assign staged_shadow_x = shadow_x_q;
    assign staged_shadow_y = shadow_y_q;
    assign staged_shadow_level = shadow_level_q;

    // The request rises one clock after the CTRL write that asks for it. This
    // gives the staged bus a full clk_reg period to settle before the pixel
    // domain can see the request.
    reg update_start;

    always @(posedge clk_reg) begin
        if (!reset_n) begin
            update_start <= 1'b0;
            update_request <= 1'b0;
        end else begin
            update_start <= write_settings & hit_ctrl & reg_wdata[15];
            update_request <= update_start | (update_request & ~update_ack_sync);
        end
    end

    // Status transfer
    wire status_deliver = status_request_sync & ~status_ack & reset_n;

    always @(posedge clk_reg) begin
        if (!reset_n) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_request_sync;
        end
    end

    // Sticky status bits
    // A clear and a delivered event in the same cycle leave the bit set.
    wire status_clk;
    wire status_load = write_status | write_dropped | status_deliver | ~reset_n;
    wire [8:1] sticky_clear = reg_wdata[8:1] & {8{write_status}};
    wire [8:1] sticky_set = {status_events & {7{status_deliver}}, write_dropped};
    reg [8:1] sticky_q;

    clock_gate u_status_gate (
        .clk         (clk_reg),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk) begin
        if (!reset_n) begin
            sticky_q <= 8'd0;
        end else begin
            sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
        end
    end

    // FRAMES copy
    wire frames_clk;
    reg [15:0] frames_q;

    clock_gate u_frames_gate (
        .clk         (clk_reg),
        .enable      (status_deliver | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (frames_clk)
    );

    always @(posedge frames_clk) begin
        if (!reset_n) begin
            frames_q <= 16'd0;
        end else begin
            frames_q <= status_frames;
        end
    end

    // Read data
    reg [11:0] coef_read;
    reg [15:0] read_value;
    integer index;

    always @(*) begin
        coef_read = 12'd0;
        for (index = 0; index < HTAPS; index = index + 1) begin
            coef_read = coef_read | (staged_hcoef[12*index +: 12] & {12{hit_hcoef[index]}});
        end
        for (index = 0; index < 5; index = index + 1) begin
            coef_read = coef_read | (staged_vcoef[12*index +: 12] & {12{hit_vcoef[index]}});
        end
    end

    always @(*) begin
        case (reg_addr)
            ADDR_CTRL: read_value = {pending, 10'd0, ctrl_q};
            ADDR_STATUS: read_value = {7'd0, sticky_q, pending};
            ADDR_FRAMES: read_value = frames_q;
            ADDR_ID: read_value = ID;
            ADDR_CLIP: read_value = {6'd0, clip_q};
            ADDR_GAIN: read_value = gain_q;
            ADDR_LINES: read_value = {4'd0, lines_q};
            ADDR_SHADOW_X: read_value = {10'd0, shadow_x_q};
            ADDR_SHADOW_Y: read_value = {14'd0, shadow_y_q};
            ADDR_SHADOW_LEVEL: read_value = {8'd0, shadow_level_q};
            default: read_value = {4'd0, coef_read};
        endcase
    end

    // reg_rdata is masked with reg_ack because the read register has no reset.
    wire read_clk;
    reg [15:0] rdata_q;

    clock_gate u_read_gate (
        .clk         (clk_reg),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        rdata_q <= read_value & {16{~reg_we}};
    end

    assign reg_rdata = rdata_q & {16{ack_q}};

endmodule
