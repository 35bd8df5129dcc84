// Clock gate

module dpp_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Latch-based gate with scan override
    sg13g2_slgcp_1 u_cell (
        .CLK (clk),
        .GATE(enable),
        .SCE (test_enable),
        .GCLK(gated_clk)
    );

endmodule
