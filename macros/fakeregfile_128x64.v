// Behavioural model of the fakeregfile_128x64 macro (one read and one write port), with the Liberty pin names.
// A read of the address being written in the same cycle returns the old word.
module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire [6:0]  waddr_in,
    input  wire        wen_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        wclk
);

    reg [63:0] mem [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

`ifdef COUNT_STORE_CLOCKS
    // Clock edges of all instances together, for the cluster's sign-off testbench, which defines
    // COUNT_STORE_CLOCKS. The stores' clock is gated outside decodes, and no port shows it.
    import engine_bench_pkg::store_clocks;

    always @(posedge rclk)
        store_clocks = store_clocks + 1;
`endif

`ifdef COUNT_STORE_ACCESS
    // Reads and writes of all instances together, for the engine's sign-off testbench, which
    // defines COUNT_STORE_ACCESS. No port shows them.
    import engine_bench_pkg::store_reads;
    import engine_bench_pkg::store_writes;

    always @(posedge rclk) begin
        if (ren_in)
            store_reads = store_reads + 1;
    end

    always @(posedge wclk) begin
        if (wen_in)
            store_writes = store_writes + 1;
    end
`endif

endmodule
