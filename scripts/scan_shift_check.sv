// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    import scan_shift_lengths::*;

    localparam real HALF_PERIOD = 25.0;

    logic        clk_core = 1'b0;
    logic        rst_n = 1'b0;
    logic [13:0] adc_a_data = '0;
    logic [13:0] adc_b_data = '0;
    logic [7:0]  host_evt_data;
    logic        host_evt_valid;

    dpp_chip dut (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .sync          (1'b0),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .clk_adc       (1'b0),
        .adc_a_data    (adc_a_data),
        .adc_a_frame   (1'b0),
        .adc_b_data    (adc_b_data),
        .adc_b_frame   (1'b0),
        .clk_host      (1'b0),
        .host_cmd      (5'd0),
        .host_evt_ready(1'b0),
        .host_evt_data (host_evt_data),
        .host_evt_valid(host_evt_valid)
    );

    always #(HALF_PERIOD) clk_core = ~clk_core;

    logic [31:0] state [CHAINS];
    logic        sent [CHAINS][CYCLES];
    int          errors = 0;
    int          checked = 0;

    // Step each chain's xorshift generator by one bit
    function automatic logic next_bit(int chain);
        logic [31:0] value;
        value = state[chain];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        state[chain] = value;
        return value[0];
    endfunction

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
        end

        // Reset every flop, then shift
        repeat (2) @(negedge clk_core);
        rst_n = 1'b1;
        $display("scan shift: %0d chains, %0d cycles at 20 MHz", CHAINS, CYCLES);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = next_bit(chain);
            end
            adc_a_data[3:0] = {sent[3][cycle], sent[2][cycle], sent[1][cycle], sent[0][cycle]};
            adc_b_data[3:0] = {sent[7][cycle], sent[6][cycle], sent[5][cycle], sent[4][cycle]};
            @(posedge clk_core);
            @(negedge clk_core);

            // The bit in front of chain i at edge k leaves it after edge k + LENGTH[i] - 1
            for (int chain = 0; chain < CHAINS; chain++) begin
                int origin;
                origin = cycle - LENGTH[chain] + 1;
                if (origin >= 0) begin
                    checked++;
                    if (host_evt_data[chain] !== sent[chain][origin]) begin
                        errors++;
                        if (errors <= 10) begin
                            $display("scan shift: chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                                     host_evt_data[chain], sent[chain][origin]);
                        end
                    end
                end
            end
            if (cycle % 1000 == 999) begin
                $display("scan shift: %0d cycles, %0d bits checked, %0d errors", cycle + 1, checked, errors);
            end
        end

        if (errors == 0 && checked > 0) begin
            $display("SCAN SHIFT PASS: %0d bits checked", checked);
        end else begin
            $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
        end
        $finish;
    end

endmodule
