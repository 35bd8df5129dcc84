// Reset synchronizer

// rst_n asserts the output at once. A domain reset's request, a pulse from dpp_regs, enters the
// first stage as data, so that it asserts and releases the output on this clock's edges.
module dpp_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic request,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= !request;
            stage2 <= stage1;
        end
    end

    // Bypass in test mode through a kit mux, so that synthesis cannot
    // fold rst_n into the flops' reset beside the synchronizer
    sg13g2_mux2_1 u_bypass (
        .A0(stage2),
        .A1(rst_n),
        .S (test_mode),
        .X (rst_n_out)
    );

endmodule
