// Pixel-domain end of the status transfer. Error events are collected into
// sticky bits and frame starts are counted, and whenever the handshake is idle a
// snapshot of both is taken, the sent events are cleared, and a request is raised
// one clock later. The snapshot holds still until the register domain has
// acknowledged it and the acknowledge has fallen again.
module status_send (
    input  wire        clk_pix,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        sof_taken,
    input  wire [6:0]  error_event,

    output reg         status_request,
    input  wire        status_ack,
    output reg  [6:0]  sent_events,
    output reg  [15:0] sent_frames
);

    // Acknowledge synchronizer
    wire ack_sync;

    synchronizer u_ack_sync (
        .clk (clk_pix),
        .d   (status_ack),
        .q   (ack_sync)
    );

    // Handshake
    reg  snapshot_ready;
    wire take = ~status_request & ~snapshot_ready & ~ack_sync & reset_n;

    always @(posedge clk_pix) begin
        if (!reset_n) begin
            snapshot_ready <= 1'b0;
            status_request <= 1'b0;
        end else begin
            snapshot_ready <= take;
            status_request <= snapshot_ready | (status_request & ~ack_sync);
        end
    end

    // Event collection
    // An event in the snapshot cycle stays behind for the next snapshot.
    wire event_clk;
    reg  [6:0] events_q;

    clock_gate u_event_gate (
        .clk         (clk_pix),
        .enable      ((|error_event) | take | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always @(posedge event_clk) begin
        if (!reset_n) begin
            events_q <= 7'd0;
        end else if (take) begin
            events_q <= error_event;
        end else begin
            events_q <= events_q | error_event;
        end
    end

    // Frame counter
    wire frame_clk;
    reg  [15:0] frame_count;

    clock_gate u_frame_gate (
        .clk         (clk_pix),
        .enable      (sof_taken | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk) begin
        if (!reset_n) begin
            frame_count <= 16'd0;
        end else begin
            frame_count <= frame_count + 16'd1;
        end
    end

    // Snapshot
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk_pix),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        sent_events <= events_q;
        sent_frames <= frame_count;
    end

endmodule
