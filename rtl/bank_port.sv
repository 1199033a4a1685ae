// Shared request bus to the ten banks: one read or one write a cycle. Requests are registered
// here, a write's a cycle before its data leaves the last pipeline stage, so the data goes
// straight to the registers beside each macro. The unload reads the five posterior banks
// side by side, each at an address of its own.
module bank_port
    import ldpc_engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   read_valid,
    input  logic [SYMBOL_BITS-1:0] read_symbol,

    input  logic                   write_valid,
    input  logic [SYMBOL_BITS-1:0] write_symbol,

    input  logic [BANKS-1:0]       unload_request,
    input  logic [BANKS*8-1:0]     unload_address,

    output logic [BANKS-1:0]       posterior_request,
    output logic [BANKS-1:0]       message_request,
    output logic                   write,
    output logic [7:0]             address,
    output logic [BANKS*8-1:0]     posterior_address
);

    logic [SYMBOL_BITS-1:0] symbol;
    logic [BANKS-1:0]       bank;

    assign symbol = write_valid ? write_symbol : read_symbol;
    assign bank = BANKS'(1) << bank_of(symbol[10:5]);

    always_ff @(posedge clk) begin
        if (rst) begin
            posterior_request <= '0;
            message_request <= '0;
            write <= 1'b0;
        end else begin
            posterior_request <= ((read_valid || write_valid) ? bank : '0) | unload_request;
            message_request <= (read_valid || write_valid) ? bank : '0;
            write <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        address <= address_of(symbol);
        for (int index = 0; index < BANKS; index++) begin
            posterior_address[8*index +: 8] <= unload_request[index] ? unload_address[8*index +: 8] : address_of(symbol);
        end
    end

`ifndef SYNTHESIS
    // The checks wait for the first reset, since a gate-level run starts from random flop states.
    bit reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // the schedule gives reads and writes separate cycles
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !(read_valid && write_valid));
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !((read_valid || write_valid) && unload_request != '0));
`endif

endmodule
