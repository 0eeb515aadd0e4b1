// One line memory: 2048 words, two 16-bit samples a word
module line_ram (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [10:0] addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    wire [38:0] read_word;

    // Bits 38:32 are unused and written as zero
    fakeram7_2048x39 u_mem (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   ({7'd0, wdata}),
        .rd_out  (read_word)
    );

    assign rdata = read_word[31:0];

endmodule
