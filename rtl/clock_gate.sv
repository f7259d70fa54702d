// Integrated clock gate wrapper
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gclk)
    );

endmodule
