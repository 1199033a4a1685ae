// Sum of the engines' schedule stall cycles, counted on dec_clk and passed to fab_clk as a held word
// with a qualifier. Every 32 dec_clk cycles the qualifier falls, the snapshot is reloaded twelve
// cycles later (more than three fab_clk cycles, so the fab_clk side has stopped copying) and the
// qualifier rises two cycles after that. dec_rst_n clears the count and the qualifier only, and the
// snapshot follows through the same steps.
module stall_counter (
    input  logic        dec_clk,
    input  logic        dec_reset,
    input  logic [7:0]  engine_stall,

    input  logic        fab_clk,
    input  logic        fab_reset,
    output logic [31:0] stall_count
);

    localparam logic [4:0] LOAD_PHASE = 5'd11;
    localparam logic [4:0] RISE_PHASE = 5'd13;
    localparam logic [4:0] FALL_PHASE = 5'd31;

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [3:0] total;
        total = 4'd0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            total = total + {3'd0, bits[bit_index]};
        end
        return total;
    endfunction

    // dec_clk side
    logic [7:0]  stall_q;
    logic [3:0]  stall_sum;
    logic [31:0] total;
    logic [4:0]  phase;
    logic        stable;
    logic [31:0] snapshot;

    always_ff @(posedge dec_clk) begin
        if (dec_reset) begin
            stall_q <= 8'h00;
            stall_sum <= 4'd0;
            total <= 32'd0;
        end else begin
            stall_q <= engine_stall;
            stall_sum <= count_ones(stall_q);
            total <= total + {28'd0, stall_sum};
        end
    end

    always_ff @(posedge dec_clk) begin
        if (dec_reset) begin
            phase <= 5'd0;
            stable <= 1'b0;
        end else begin
            phase <= phase + 5'd1;
            if (phase == RISE_PHASE) begin
                stable <= 1'b1;
            end else if (phase == FALL_PHASE) begin
                stable <= 1'b0;
            end
        end
    end

    always_ff @(posedge dec_clk) begin
        if (~dec_reset & (phase == LOAD_PHASE)) begin
            snapshot <= total;
        end
    end

    // fab_clk side
    logic stable_sync;

    sync_2ff u_stable_sync (
        .clk      (fab_clk),
        .rst      (fab_reset),
        .data_in  (stable),
        .data_out (stable_sync)
    );

    always_ff @(posedge fab_clk) begin
        if (fab_reset) begin
            stall_count <= 32'd0;
        end else if (stable_sync) begin
            stall_count <= snapshot;
        end
    end

endmodule
