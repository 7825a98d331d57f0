// Scan clock multiplexer

module rse_clock_mux (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire scan_mode,
    output wire clk_out
);

    wire func_select;

    // Build the mux from kit cells because the library has no MUX2. scan_mode is static in
    // both modes, so the AND-OR form cannot glitch.
    INVx1_ASAP7_75t_R u_select_inv (
        .A(scan_mode),
        .Y(func_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1(clk_func),
        .A2(func_select),
        .B1(clk_scan),
        .B2(scan_mode),
        .Y (clk_out)
    );

endmodule
