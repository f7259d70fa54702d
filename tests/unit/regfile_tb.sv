// Unit test of the register file
`timescale 1ns/1ps

module regfile_tb;

    logic        clk_div4 = 1'b0;
    logic        clk_mem = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_mem_n = 1'b0;

    logic        reg_write = 1'b0;
    logic        reg_read = 1'b0;
    logic [1:0]  reg_bank = '0;
    logic [3:0]  reg_index = '0;
    logic [15:0] reg_wdata = '0;
    logic [15:0] reg_rdata;

    logic        en_3d;
    logic        idle_enable;
    logic [15:0] noise_floor;
    logic [2:0]  rate_gain;
    logic [3:0]  dist_shift;
    logic [3:0]  nopenalty;
    logic [4:0]  quad_cap;
    logic [10:0] comb_threshold;
    logic [10:0] chroma_limit;
    logic [4:0]  mem_base;
    logic [3:0]  mem_outstanding;
    logic [4:0]  mem_base_mem;
    logic [3:0]  mem_outstanding_mem;

    logic        underrun_toggle = 1'b0;
    logic [3:0]  overrun_toggle = '0;
    logic        port_down = 1'b0;
    logic        malformed = 1'b0;
    logic        field_toggle = 1'b0;
    logic        block_toggle = 1'b0;
    logic        busy = 1'b0;
    logic        ref_valid = 1'b0;
    logic        port_up = 1'b0;
    logic        locked = 1'b0;
    logic        search_busy = 1'b0;

    int errors = 0;

    always #14.544 clk_div4 = !clk_div4;
    always #3.759 clk_mem = !clk_mem;

    regfile dut (.*);

    task automatic check(string what, logic [15:0] got, logic [15:0] want);
        if (got !== want) begin
            $display("FAIL %s: got %h, want %h", what, got, want);
            errors++;
        end
    endtask

    // The strobe lasts one cycle, and address and data are scrambled after the hold cycle
    task automatic access(logic write, logic [1:0] bank, logic [3:0] index, logic [15:0] data);
        @(negedge clk_div4);
        reg_write = write;
        reg_read  = !write;
        reg_bank  = bank;
        reg_index = index;
        reg_wdata = data;
        @(negedge clk_div4);
        reg_write = 1'b0;
        reg_read  = 1'b0;
        @(negedge clk_div4);
        reg_bank  = ~bank;
        reg_index = ~index;
        reg_wdata = ~data;
    endtask

    task automatic read_check(logic [1:0] bank, logic [3:0] index, logic [15:0] want);
        access(1'b0, bank, index, 16'h0000);
        check($sformatf("read %0d.%0d", bank, index), reg_rdata, want);
    endtask

    task automatic write(logic [1:0] bank, logic [3:0] index, logic [15:0] data);
        access(1'b1, bank, index, data);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk_div4);
    endtask

    initial begin
        logic [15:0] flags_all;

        #100;
        rst_n = 1'b1;
        rst_mem_n = 1'b1;
        wait_cycles(4);

        // Reset values
        read_check(0, 0, 16'h0003);
        read_check(0, 1, 16'h0210);
        read_check(0, 2, 16'h0000);
        read_check(1, 0, 16'h0100);
        read_check(1, 1, 16'h0003);
        read_check(1, 2, 16'h0041);
        read_check(1, 3, 16'h0008);
        read_check(1, 4, 16'h0040);
        read_check(1, 5, 16'h0020);
        read_check(2, 0, 16'h0000);
        read_check(2, 1, 16'h0000);
        read_check(3, 0, 16'h0000);
        read_check(3, 1, 16'h0008);
        read_check(3, 2, 16'h0000);
        read_check(3, 3, 16'h0000);
        read_check(3, 4, 16'h0000);
        check("reset outputs", {en_3d, idle_enable, rate_gain, dist_shift, nopenalty}, {2'b11, 3'd3, 4'd1, 4'd4});
        check("reset chroma_limit", chroma_limit, 11'h020);
        check("reset mem copy", {mem_base_mem, mem_outstanding_mem}, {5'd0, 4'd8});

        // Read-write registers and their outputs
        write(0, 0, 16'hFFFE);
        write(0, 2, 16'hBEEF);
        write(1, 0, 16'h1234);
        write(1, 1, 16'hFFFD);
        write(1, 2, 16'hFF9A);
        write(1, 3, 16'hFF11);
        write(1, 4, 16'hFABC);
        write(1, 5, 16'hFD5A);
        write(3, 0, 16'hFFF5);
        write(3, 1, 16'hFFF3);
        read_check(0, 0, 16'h0002);
        read_check(0, 2, 16'hBEEF);
        read_check(1, 0, 16'h1234);
        read_check(1, 1, 16'h0005);
        read_check(1, 2, 16'h009A);
        read_check(1, 3, 16'h0011);
        read_check(1, 4, 16'h02BC);
        read_check(1, 5, 16'h055A);
        read_check(3, 0, 16'h0015);
        read_check(3, 1, 16'h0003);
        check("en_3d", en_3d, 0);
        check("idle_enable", idle_enable, 1);
        check("noise_floor", noise_floor, 16'h1234);
        check("rate_gain", rate_gain, 5);
        check("dist_shift", dist_shift, 4'hA);
        check("nopenalty", nopenalty, 4'h9);
        check("quad_cap", quad_cap, 5'h11);
        check("comb_threshold", comb_threshold, 11'h2BC);
        check("chroma_limit", chroma_limit, 11'h55A);
        check("mem_base", mem_base, 5'h15);
        check("mem_outstanding", mem_outstanding, 4'h3);
        wait_cycles(12);
        check("mem copy", {mem_base_mem, mem_outstanding_mem}, {5'h15, 4'h3});

        // CHROMA_LIMIT keeps bits 10:0 alone
        write(1, 5, 16'hF800);
        read_check(1, 5, 16'h0000);
        check("chroma_limit bit 11", chroma_limit, 11'h000);
        write(1, 5, 16'h07FF);
        read_check(1, 5, 16'h07FF);
        check("chroma_limit all ones", chroma_limit, 11'h7FF);
        read_check(1, 4, 16'h02BC);

        // Read-only and unlisted registers
        write(0, 1, 16'hFFFF);
        write(0, 3, 16'hFFFF);
        write(2, 0, 16'hFFFF);
        write(2, 5, 16'hFFFF);
        write(3, 15, 16'hFFFF);
        write(1, 13, 16'h0000);
        read_check(0, 1, 16'h0210);
        read_check(0, 3, 16'h0000);
        read_check(2, 5, 16'h0000);
        read_check(3, 15, 16'h0000);
        read_check(1, 13, 16'h0000);
        read_check(1, 5, 16'h07FF);
        read_check(1, 0, 16'h1234);
        read_check(0, 2, 16'hBEEF);

        // Status follows its inputs
        {search_busy, locked, port_up, ref_valid} = 4'b1010;
        read_check(2, 0, 16'h000A);
        {search_busy, locked, port_up, ref_valid} = 4'b0101;
        read_check(2, 0, 16'h0005);

        // Each flag source
        @(negedge clk_div4) underrun_toggle = !underrun_toggle;
        @(negedge clk_div4) overrun_toggle[2] = !overrun_toggle[2];
        @(negedge clk_div4) malformed = 1'b1;
        @(negedge clk_div4) malformed = 1'b0;
        field_toggle = !field_toggle;
        wait_cycles(1);
        read_check(2, 1, 16'h001B);
        write(2, 1, 16'h001F);
        read_check(2, 1, 16'h0000);
        port_down = 1'b1;
        wait_cycles(1);
        write(2, 1, 16'h0004);
        read_check(2, 1, 16'h0004);
        port_down = 1'b0;
        write(2, 1, 16'h0004);
        read_check(2, 1, 16'h0000);
        for (int k = 0; k < 4; k++) begin
            @(negedge clk_div4) overrun_toggle[k] = !overrun_toggle[k];
            read_check(2, 1, 16'h0002);
            write(2, 1, 16'h0002);
            read_check(2, 1, 16'h0000);
        end

        // Write one to clear against a hardware set one cycle before, with, and after it
        for (int offset = -1; offset <= 1; offset++) begin
            fork
                write(2, 1, 16'h0009);
                begin
                    wait_cycles(offset + 2);
                    malformed = 1'b1;
                    underrun_toggle = !underrun_toggle;
                    @(negedge clk_div4) malformed = 1'b0;
                end
            join
            read_check(2, 1, (offset < 0) ? 16'h0000 : 16'h0009);
            write(2, 1, 16'h001F);
            read_check(2, 1, 16'h0000);
        end

        // Writing zeros leaves flags alone
        @(negedge clk_div4) malformed = 1'b1;
        @(negedge clk_div4) malformed = 1'b0;
        write(2, 1, 16'h0000);
        write(2, 1, 16'h0017);
        read_check(2, 1, 16'h0008);
        write(2, 1, 16'h0008);

        // Clear on read against an increment one cycle before, with, and after it
        read_check(3, 4, 16'd1);
        for (int offset = -1; offset <= 1; offset++) begin
            repeat (5) begin
                @(negedge clk_div4) field_toggle = !field_toggle;
            end
            fork
                access(1'b0, 3, 4, 16'h0000);
                begin
                    wait_cycles(offset + 2);
                    field_toggle = !field_toggle;
                end
            join
            check($sformatf("fields read, offset %0d", offset), reg_rdata, (offset < 0) ? 16'd6 : 16'd5);
            read_check(3, 4, (offset < 0) ? 16'd0 : 16'd1);
        end

        // Blocks and busy frames
        repeat (7) begin
            @(negedge clk_div4) block_toggle = !block_toggle;
            wait_cycles(2);
        end
        read_check(3, 2, 16'd7);
        read_check(3, 2, 16'd0);
        @(negedge clk_div4) busy = 1'b1;
        wait_cycles(40);
        busy = 1'b0;
        read_check(3, 3, 16'd10);
        read_check(3, 3, 16'd0);

        // Counter overflow
        read_check(3, 4, 16'd0);
        repeat (32768 + 3) begin
            @(negedge clk_div4) field_toggle = !field_toggle;
        end
        wait_cycles(1);
        read_check(3, 4, 16'h8003);
        read_check(3, 4, 16'h0000);
        write(2, 1, 16'h001F);
        read_check(2, 1, 16'h0000);

        if (errors == 0) begin
            $display("PASS regfile_tb");
        end else begin
            $display("FAIL regfile_tb, %0d errors", errors);
        end
        $finish;
    end

endmodule
