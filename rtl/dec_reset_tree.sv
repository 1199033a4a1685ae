// dec_rst_n is registered once beside its pin and then once more beside each user, so every copy
// below asserts two dec_clk edges after the pin. The second-stage flops carry keep because each
// one is placed next to its own engine or unit, and merging the equal copies would bring back a
// single reset net across the die. Each engine registers its copy once more, so the top units'
// copies are held one edge longer: a top unit must not run while an engine's outputs still show
// its state from before the reset, which after a one-cycle reset they do until R2.
module dec_reset_tree (
    input  logic       dec_clk,
    input  logic       dec_rst_n,
    output logic       pin_reset,
    output logic [7:0] engine_rst_n,
    output logic       dispatch_reset,
    output logic       collect_reset,
    output logic       status_reset
);

    // first stage, at the pin
    logic pin_reset_held;
    logic top_reset;

    always_ff @(posedge dec_clk) begin
        pin_reset <= ~dec_rst_n;
        pin_reset_held <= pin_reset;
    end

    assign top_reset = pin_reset | pin_reset_held;

    // second stage, one copy per user
    for (genvar engine = 0; engine < 8; engine++) begin : g_engine
        (* keep *)
        always_ff @(posedge dec_clk) begin
            engine_rst_n[engine] <= ~pin_reset;
        end
    end

    (* keep *)
    always_ff @(posedge dec_clk) begin
        dispatch_reset <= top_reset;
    end

    (* keep *)
    always_ff @(posedge dec_clk) begin
        collect_reset <= top_reset;
    end

    (* keep *)
    always_ff @(posedge dec_clk) begin
        status_reset <= top_reset;
    end

endmodule
