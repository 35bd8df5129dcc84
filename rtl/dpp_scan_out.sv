// Scan output mux

module dpp_scan_out (
    input  logic data,
    input  logic scan_data,
    input  logic test_mode,
    output logic pad_data
);

    // Kit cell, so that the scan stitching can find and rewire its A1 pin
    sg13g2_mux2_1 u_cell (
        .A0(data),
        .A1(scan_data),
        .S (test_mode),
        .X (pad_data)
    );

endmodule
