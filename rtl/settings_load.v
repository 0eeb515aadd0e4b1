// Pixel-domain end of the settings transfer. The update request arrives through
// a two-flop synchronizer, and the first frame start that finds it high while the
// acknowledge is low copies the whole staged bus into the active settings. The
// acknowledge rises with the copy and falls once the request has fallen.
module settings_load #(
    parameter WIDTH = 227
) (
    input  wire             clk_pix,
    input  wire             reset_n,
    input  wire             scan_en,

    input  wire             update_request,
    output reg              update_ack,

    input  wire             sof_taken,
    input  wire [WIDTH-1:0] staged,
    output wire [WIDTH-1:0] active
);

    // Request synchronizer
    wire request_sync;

    synchronizer u_request_sync (
        .clk (clk_pix),
        .d   (update_request),
        .q   (request_sync)
    );

    // Update strobe and acknowledge
    wire update_strobe = sof_taken & request_sync & ~update_ack & reset_n;

    always @(posedge clk_pix) begin
        if (!reset_n) begin
            update_ack <= 1'b0;
        end else begin
            update_ack <= update_strobe | (update_ack & request_sync);
        end
    end

    // Active ENABLE
    wire enable_clk;
    reg  active_enable;

    clock_gate u_enable_gate (
        .clk         (clk_pix),
        .enable      (update_strobe | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (enable_clk)
    );

    always @(posedge enable_clk) begin
        if (!reset_n) begin
            active_enable <= 1'b0;
        end else begin
            active_enable <= staged[0];
        end
    end

    // Other active settings
    // These keep their values through a pixel reset, so their gate has no reset
    // term and the staged bus is never sampled outside an update.
    wire settings_clk;
    reg  [WIDTH-1:1] active_rest;

    clock_gate u_settings_gate (
        .clk         (clk_pix),
        .enable      (update_strobe),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk) begin
        active_rest <= staged[WIDTH-1:1];
    end

    assign active = {active_rest, active_enable};

endmodule
