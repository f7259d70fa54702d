// Clock gate with test enable, which read_liberty leaves out of the cell models
module sg13g2_slgcp_1 (GCLK, SCE, GATE, CLK);
    output GCLK;
    input SCE;
    input GATE;
    input CLK;

    reg enable;

    always @(*)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
