// Behavioural model of the fakeram_256x128 macro, with the Liberty pin names.
// A write replaces the word, and a read registers the word on the clock edge.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end
    end

`ifdef COUNT_SRAM_READS
    // Reads of all instances together, for the sign-off testbenches, which define
    // COUNT_SRAM_READS and hold the package. No port shows them.
    import engine_bench_pkg::sram_reads;

    always @(posedge clk) begin
        if (ce_in && !we_in)
            sram_reads = sram_reads + 1;
    end
`endif

endmodule
