// Shift-mode flush of every scan chain of one level
`timescale 1ns / 1ps

module scan_tb #(
    parameter int CHAINS = 4
);

    localparam int MARGIN = 64;

    logic              clk = 1'b0;
    logic              rst_n = 1'b1;
    logic              test_mode = 1'b1;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // 20 MHz on both clock pins
    always #25ns clk = ~clk;

`ifdef TOP_LEVEL
    jyc_top u_dut (
        .clk_core  (clk),
        .rst_n     (rst_n),
        .clk_mem   (clk),
        .rst_mem_n (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    // Closed functional enables, so that only test_mode opens the clock gates
    jyc_stripe u_dut (
        .clk_core    (clk),
        .clk_div2_en (1'b0),
        .rst_n       (rst_n),
        .cg_enable   (1'b0),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`endif

    int expected [CHAINS];
    int longest = 0;
    int seed = 1;
    int flush;
    int pattern;
    int cycles;
    int failures = 0;
    int arrival;
    int length;
    int checked;
    int wrong;
    int first_wrong;
    logic [CHAINS-1:0] applied [];
    logic [CHAINS-1:0] observed [];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]))
                $fatal(1, "scan_tb: no +length%0d", chain);
            if (expected[chain] > longest)
                longest = expected[chain];
        end
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Stimulus
        // Zeros until every chain is flushed, then 0011 and a random pattern as long as
        // the longest chain, then zeros until the pattern is out of every chain.
        flush = longest + MARGIN;
        pattern = 4 + longest;
        cycles = flush + pattern + longest + MARGIN;
        applied = new[cycles];
        observed = new[cycles];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (cycle < flush + 2 || cycle >= flush + pattern)
                applied[cycle] = '0;
            else if (cycle < flush + 4)
                applied[cycle] = '1;
            else
                applied[cycle] = CHAINS'($urandom());
        end

        // Shift
        // Inputs change on the falling edge and outputs are sampled 1 ns before the rising edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            scan_in = applied[cycle];
            #24ns;
            observed[cycle] = scan_out;
        end

        // Length and data of each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            arrival = -1;
            checked = 0;
            wrong = 0;
            first_wrong = -1;
            for (int cycle = flush; cycle < cycles && arrival < 0; cycle++)
                if (observed[cycle][chain])
                    arrival = cycle;
            length = arrival < 0 ? -1 : arrival - (flush + 2);
            for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
                checked++;
                if (observed[cycle][chain] !== applied[cycle - expected[chain]][chain]) begin
                    wrong++;
                    if (first_wrong < 0)
                        first_wrong = cycle - expected[chain];
                end
            end
            if (length == expected[chain] && wrong == 0) begin
                $display("chain %0d: %0d cycles, %0d expected, %0d bits checked", chain, length,
                         expected[chain], checked);
            end else begin
                failures++;
                if (length < 0)
                    $display("FAIL chain %0d: the pattern never reached scan_out[%0d] in %0d cycles, %0d expected",
                             chain, chain, cycles - flush, expected[chain]);
                else
                    $display("FAIL chain %0d: %0d cycles, %0d expected", chain, length, expected[chain]);
                if (wrong > 0)
                    $display("FAIL chain %0d: %0d of %0d bits differ, the first shifted in at cycle %0d",
                             chain, wrong, checked, first_wrong);
            end
        end

        if (failures > 0)
            $fatal(1, "scan shift: %0d of %0d chains fail", failures, CHAINS);
        $display("scan shift: %0d of %0d chains pass, %0d cycles, seed %0d", CHAINS, CHAINS, cycles, seed);
        $finish;
    end

endmodule
