// History SRAM wrapper

module dpp_sram_history #(
    parameter int WORDS = 512
) (
    input  logic        clk,
    // Free-running clock of the checks, which runs on while a reset stops clk
    input  logic        check_clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        write,
    input  logic [$clog2(WORDS)-1:0] address,
    input  logic [31:0] write_data,
    input  logic        test_enable,
    output logic        active,
    output logic        settling,
    output logic [31:0] read_data
);

    logic [31:0] macro_dout;
    logic        read;
    logic        read_pending;
    logic        capture_due;
    logic        capture_clk;

    // The part's SRAM, under the define that sets the depth in dpp_history
`ifdef DPP_HISTORY_256
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
`else
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
`endif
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
        .A_BIST_ADDR('0),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  (32'd0)
    );

    assign read = enable & ~write;

    // Capture read data at the second edge after the read. The output takes most of a cycle
    // to settle at 150 MHz, so the constraints give this path two cycles, and the macro must
    // not be accessed at the edge in between.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            capture_due  <= 1'b0;
        end else begin
            read_pending <= read;
            capture_due  <= read_pending;
        end
    end

    // Ask for the clock while an access or a capture is due
    assign active   = enable | read_pending | capture_due;
    assign settling = read_pending;

    dpp_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (capture_due),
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

    // Check the two-cycle read, on which the multicycle exception from the macro rests. The
    // capture checks sample on the free-running clock: clk stops while a reset lasts, so on it
    // they would compare a read from before the reset with a capture that the reset cleared.
    read_gap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_pending |-> !enable);
    read_capture: assert property (@(posedge check_clk) disable iff (rst_n !== 1'b1) $past(read, 2) |-> capture_due);
    capture_read: assert property (@(posedge check_clk) disable iff (rst_n !== 1'b1) capture_due |-> $past(read, 2));

endmodule
