// Local copies of the unit settings, with each unit's enable folded in
//
// The copy loads in the cycle after sof_taken, when the new active settings
// are visible. With the filter off the centre coefficient is 4096 and every
// other one 0, and with the shadow off the level is 0, so the units keep
// their stages and latency. The shadow offset is stored as D = dx + 16,
// clamped to 0..32.
module unit_settings #(
    parameter HTAPS = 13
) (
    input  wire                clk,
    input  wire                scan_en,
    input  wire                load,
    input  wire                set_filter_en,
    input  wire [1:0]          set_morph,
    input  wire                set_shadow_en,
    input  wire [5:0]          set_shadow_x,
    input  wire [7:0]          set_shadow_level,
    input  wire [12*HTAPS-1:0] set_hcoef,
    input  wire [59:0]         set_vcoef,
    output reg  [12*HTAPS-1:0] hcoef,
    output reg                 hcoef_center_msb,
    output reg  [59:0]         vcoef,
    output reg                 vcoef_center_msb,
    output reg  [1:0]          morph,
    output reg  [7:0]          shadow_level,
    output reg  [5:0]          shadow_offset
);

    wire load_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    // Offsets below -16 give 0 and offsets above +16 give 32
    reg [5:0] offset_next;

    always @(*) begin
        if (set_shadow_x[5])
            offset_next = (set_shadow_x < 6'd48) ? 6'd0 : set_shadow_x + 6'd16;
        else
            offset_next = (set_shadow_x > 6'd16) ? 6'd32 : set_shadow_x + 6'd16;
    end

    integer tap;
    always @(posedge load_clk) begin
        for (tap = 0; tap < HTAPS; tap = tap + 1)
            if (set_filter_en)
                hcoef[tap*12 +: 12] <= set_hcoef[tap*12 +: 12];
            else
                hcoef[tap*12 +: 12] <= 12'd0;
        hcoef_center_msb <= ~set_filter_en;

        for (tap = 0; tap < 5; tap = tap + 1)
            if (set_filter_en)
                vcoef[tap*12 +: 12] <= set_vcoef[tap*12 +: 12];
            else
                vcoef[tap*12 +: 12] <= 12'd0;
        vcoef_center_msb <= ~set_filter_en;

        morph         <= set_morph;
        shadow_level  <= set_shadow_en ? set_shadow_level : 8'd0;
        shadow_offset <= offset_next;
    end

endmodule
