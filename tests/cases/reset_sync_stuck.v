// Bad input for the reset check: a reset synchronizer whose output never asserts
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    assign rst_sync_n = 1'b1;

endmodule
