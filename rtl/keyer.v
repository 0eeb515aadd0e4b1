// Keyer top level, pixel and register clock domains
module keyer #(
    parameter HTAPS = 13
) (
    // Clocks and resets
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire        clk_reg,
    input  wire        rst_reg_n,

    // Video in
    input  wire        vin_valid,
    input  wire        vin_sol,
    input  wire        vin_sof,
    input  wire [9:0]  vin_luma,

    // Keys out
    output wire        kout_valid,
    output wire        kout_sol,
    output wire        kout_sof,
    output wire [9:0]  kout_key,
    output wire [9:0]  kout_shadow,

    // Register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [5:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output wire [15:0] reg_rdata,

    // Test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Reset synchronizers
    wire pix_reset_n;
    wire reg_reset_n;

    reset_sync u_pix_reset (
        .clk        (clk_pix),
        .rst_n      (rst_pix_n),
        .test_mode  (test_mode),
        .rst_sync_n (pix_reset_n)
    );

    reset_sync u_reg_reset (
        .clk        (clk_reg),
        .rst_n      (rst_reg_n),
        .test_mode  (test_mode),
        .rst_sync_n (reg_reset_n)
    );

    // Register domain
    wire                 staged_enable;
    wire                 staged_filter_en;
    wire [1:0]           staged_morph;
    wire                 staged_shadow_en;
    wire [9:0]           staged_clip;
    wire [15:0]          staged_gain;
    wire [11:0]          staged_lines;
    wire [5:0]           staged_shadow_x;
    wire [1:0]           staged_shadow_y;
    wire [7:0]           staged_shadow_level;
    wire [12*HTAPS-1:0]  staged_hcoef;
    wire [59:0]          staged_vcoef;
    wire                 update_request;
    wire                 update_ack;
    wire                 status_request;
    wire                 status_ack;
    wire [6:0]           sent_events;
    wire [15:0]          sent_frames;

    register_port #(
        .HTAPS (HTAPS)
    ) u_register_port (
        .clk_reg             (clk_reg),
        .reset_n             (reg_reset_n),
        .scan_en             (scan_en),
        .reg_req             (reg_req),
        .reg_we              (reg_we),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .staged_enable       (staged_enable),
        .staged_filter_en    (staged_filter_en),
        .staged_morph        (staged_morph),
        .staged_shadow_en    (staged_shadow_en),
        .staged_clip         (staged_clip),
        .staged_gain         (staged_gain),
        .staged_lines        (staged_lines),
        .staged_shadow_x     (staged_shadow_x),
        .staged_shadow_y     (staged_shadow_y),
        .staged_shadow_level (staged_shadow_level),
        .staged_hcoef        (staged_hcoef),
        .staged_vcoef        (staged_vcoef),
        .update_request      (update_request),
        .update_ack          (update_ack),
        .status_request      (status_request),
        .status_events       (sent_events),
        .status_frames       (sent_frames),
        .status_ack          (status_ack)
    );

    // Settings crossing
    localparam SETTINGS_WIDTH = 1 + 1 + 2 + 1 + 10 + 16 + 12 + 6 + 2 + 8 + 12 * HTAPS + 60;

    wire [SETTINGS_WIDTH-1:0] staged_settings;
    wire [SETTINGS_WIDTH-1:0] active_settings;
    wire                      sof_taken;
    wire                      set_enable;
    wire                      set_filter_en;
    wire [1:0]                set_morph;
    wire                      set_shadow_en;
    wire [9:0]                set_clip;
    wire [15:0]               set_gain;
    wire [11:0]               set_lines;
    wire [5:0]                set_shadow_x;
    wire [1:0]                set_shadow_y;
    wire [7:0]                set_shadow_level;
    wire [12*HTAPS-1:0]       set_hcoef;
    wire [59:0]               set_vcoef;

    // ENABLE must stay in bit 0, where settings_load gives it its reset.
    assign staged_settings = {staged_vcoef, staged_hcoef, staged_shadow_level,
                              staged_shadow_y, staged_shadow_x, staged_lines,
                              staged_gain, staged_clip, staged_shadow_en,
                              staged_morph, staged_filter_en, staged_enable};

    settings_load #(
        .WIDTH (SETTINGS_WIDTH)
    ) u_settings_load (
        .clk_pix        (clk_pix),
        .reset_n        (pix_reset_n),
        .scan_en        (scan_en),
        .update_request (update_request),
        .update_ack     (update_ack),
        .sof_taken      (sof_taken),
        .staged         (staged_settings),
        .active         (active_settings)
    );

    assign {set_vcoef, set_hcoef, set_shadow_level,
            set_shadow_y, set_shadow_x, set_lines,
            set_gain, set_clip, set_shadow_en,
            set_morph, set_filter_en, set_enable} = active_settings;

    // Status crossing
    wire [6:0] error_event;

    status_send u_status_send (
        .clk_pix        (clk_pix),
        .reset_n        (pix_reset_n),
        .scan_en        (scan_en),
        .sof_taken      (sof_taken),
        .error_event    (error_event),
        .status_request (status_request),
        .status_ack     (status_ack),
        .sent_events    (sent_events),
        .sent_frames    (sent_frames)
    );

    // Pixel pipeline
    pixel_pipeline #(
        .HTAPS (HTAPS)
    ) u_pipe (
        .clk_pix          (clk_pix),
        .rst_n            (pix_reset_n),
        .scan_en          (scan_en),
        .vin_valid        (vin_valid),
        .vin_sol          (vin_sol),
        .vin_sof          (vin_sof),
        .vin_luma         (vin_luma),
        .kout_valid       (kout_valid),
        .kout_sol         (kout_sol),
        .kout_sof         (kout_sof),
        .kout_key         (kout_key),
        .kout_shadow      (kout_shadow),
        .sof_taken        (sof_taken),
        .error_event      (error_event),
        .set_enable       (set_enable),
        .set_filter_en    (set_filter_en),
        .set_morph        (set_morph),
        .set_shadow_en    (set_shadow_en),
        .set_clip         (set_clip),
        .set_gain         (set_gain),
        .set_lines        (set_lines),
        .set_shadow_x     (set_shadow_x),
        .set_shadow_y     (set_shadow_y),
        .set_shadow_level (set_shadow_level),
        .set_hcoef        (set_hcoef),
        .set_vcoef        (set_vcoef)
    );

    // scan_in is read only by the chains that the flow stitches, and this
    // unused reduction keeps lint quiet until then.
    wire unused_scan_in = |scan_in;

    assign scan_out = 8'd0;

endmodule
