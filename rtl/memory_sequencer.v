// Access sequence of one line-memory group: reads, rotating writes and their registers
//
// Each window input is the controller's line valid at one position, taken one
// cycle early so that every output here is a register. A read window reads
// one word every other cycle from address 0, a write window writes one the
// same way, and the two windows of a group start an odd number of cycles
// apart, so a read and a write never meet in one cycle.
module memory_sequencer #(
    parameter COUNT = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             reset_seen,
    input  wire             scan_en,
    input  wire             cut,
    input  wire             read_window,
    input  wire             read_window_now,
    input  wire             write_window,
    input  wire             write_window_now,
    input  wire             data_window,
    input  wire [COUNT-1:0] read_mask,
    input  wire [COUNT-1:0] write_mask,
    output reg  [COUNT-1:0] ce,
    output reg              we,
    output reg  [10:0]      address,
    output reg  [COUNT-1:0] capture,
    output reg              low_half,
    output reg              load_low,
    output reg              load_high,
    output wire             active
);

    reg        read_slot;
    reg        write_slot;
    reg [10:0] read_count;
    reg [10:0] write_count;

    wire read_next  = read_window & ~read_slot;
    wire write_next = write_window & ~write_slot;

    wire [10:0] read_address  = read_window_now ? read_count : 11'd0;
    wire [10:0] write_address = write_window_now ? write_count : 11'd0;

    // Address and counters, clocked only when a word is read or written
    wire count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (read_next | write_next | cut | reset_seen),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n || cut) begin
            read_count  <= 11'd0;
            write_count <= 11'd0;
            address     <= 11'd0;
        end else if (read_next) begin
            address    <= read_address;
            read_count <= read_address + 11'd1;
        end else if (write_next) begin
            address     <= write_address;
            write_count <= write_address + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || cut) begin
            read_slot   <= 1'b0;
            write_slot  <= 1'b0;
            ce          <= {COUNT{1'b0}};
            we          <= 1'b0;
            capture     <= {COUNT{1'b0}};
            low_half    <= 1'b0;
            load_low    <= 1'b0;
            load_high   <= 1'b0;
        end else begin
            read_slot  <= read_next;
            write_slot <= write_next;

            // Memory pins
            if (read_next) begin
                ce <= read_mask;
                we <= 1'b0;
            end else if (write_next) begin
                ce <= write_mask;
                we <= |write_mask;
            end else begin
                ce <= {COUNT{1'b0}};
                we <= 1'b0;
            end

            // Read capture, then the low sample of the word in the next cycle
            capture  <= we ? {COUNT{1'b0}} : ce;
            low_half <= |capture;

            // Write data halves
            load_low  <= data_window & ~load_low;
            load_high <= data_window & load_low;
        end
    end

    // Any access or data load still under way
    assign active = read_slot | write_slot | (|ce) | (|capture) | low_half | load_low | load_high;

endmodule
