// Reset synchronizer, bypassed from the port in test mode
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    wire rst_meta_n;

    synchronizer u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_meta_n)
    );

    assign rst_sync_n = test_mode ? rst_n : rst_meta_n;

endmodule
