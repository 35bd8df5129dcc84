// History SRAM wrapper

module dpp_sram_history (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    input  logic        test_enable,
    output logic        active,
    output logic [31:0] read_data
);

    logic [31:0] macro_dout;
    logic        read_pending;
    logic        capture_clk;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (enable),
        .A_WEN      (enable & write),
        .A_REN      (enable & ~write),
        .A_ADDR     (address),
        .A_DIN      (write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  (32'd0)
    );

    // Capture read data in the cycle after a read, at the pin edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable & ~write;
        end
    end

    // Ask for the clock while an access or a capture is due
    assign active = enable | read_pending;

    dpp_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (read_pending),
        .test_enable(test_enable),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_dout;
        end
    end

endmodule
