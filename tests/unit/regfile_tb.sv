// Unit test of the register file
`timescale 1ns/1ps

module regfile_tb;

    logic        clk_div4 = 1'b0;
    logic        clk_mem = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_mem_n = 1'b0;
    logic        scan_en = 1'b0;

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
    logic        field_parsed = 1'b0;
    logic        block_toggle = 1'b0;
    logic        busy = 1'b0;
    logic        ref_valid = 1'b0;
    logic        port_up = 1'b0;
    logic        locked = 1'b0;
    logic        search_busy = 1'b0;

    int errors = 0;

    // clk_div4 stops low while clock_run is 0, as behind a closed root gate
    logic        clock_run = 1'b1;
    int          edge_number = 0;

    always #14.544 clk_div4 = clock_run ? !clk_div4 : 1'b0;
    always #3.759 clk_mem = !clk_mem;
    always @(posedge clk_div4) edge_number <= edge_number + 1;

    regfile dut (.*);

    // Runs on in phase with clk_div4 while the gate is closed
    logic        free_clk = 1'b0;

    always #14.544 free_clk = !free_clk;

    // Gated groups against the load conditions of the ungated design
    // Each group's copy loads on the ungated condition at the unit's clock edges and is
    // compared at every falling edge of the free-running bench clock, so a group that loads
    // without its condition, misses a load, or moves while the root gate is closed fails.
    // held_cases counts edges right after a load where the group had a new value to take
    // and had to hold, and wake_loads counts loads within sixteen edges of a wake.
    int unit_edges = 0;
    int wake_edge = -1;
    int held_cases = 0;
    int wake_loads = 0;

    always @(posedge clk_div4) unit_edges <= unit_edges + 1;

`define GROUP_CHECK(NAME, WIDTH, COND, VALUE, TARGET) \
    logic [WIDTH-1:0] NAME``_expect; \
    logic NAME``_armed = 1'b0; \
    logic NAME``_was_loading = 1'b0; \
    always @(posedge clk_div4 or negedge rst_n) begin \
        if (!rst_n) begin \
            NAME``_armed <= 1'b0; \
            NAME``_was_loading <= 1'b0; \
        end else begin \
            NAME``_was_loading <= (COND); \
            if (COND) begin \
                NAME``_expect <= (VALUE); \
                NAME``_armed <= 1'b1; \
                if (wake_edge >= 0 && unit_edges - wake_edge < 16) begin \
                    wake_loads++; \
                end \
            end else if (NAME``_was_loading && NAME``_armed && (VALUE) != NAME``_expect) begin \
                held_cases++; \
            end \
        end \
    end \
    always @(negedge free_clk) begin \
        if (rst_n && NAME``_armed && (TARGET) != NAME``_expect) begin \
            if (errors < 20) begin \
                $display("ERROR gated group %s is %h, want %h", `"NAME`", (TARGET), NAME``_expect); \
            end \
            errors++; \
        end \
    end

    `GROUP_CHECK(en_3d, 2, dut.write_bank0[0], reg_wdata[1:0], {dut.idle_enable, dut.en_3d})
    `GROUP_CHECK(scratch, 16, dut.write_bank0[2], reg_wdata, dut.scratch)
    `GROUP_CHECK(noise_floor, 16, dut.write_bank1[0], reg_wdata, dut.noise_floor)
    `GROUP_CHECK(rate_gain, 3, dut.write_bank1[1], reg_wdata[2:0], dut.rate_gain)
    `GROUP_CHECK(chroma_limit, 11, dut.write_bank1[5], reg_wdata[10:0], dut.chroma_limit)
    `GROUP_CHECK(mem_base, 5, dut.write_bank3[0], reg_wdata[4:0], dut.mem_base)
    `GROUP_CHECK(mem_outstanding, 4, dut.write_bank3[1], reg_wdata[3:0], dut.mem_outstanding)
    `GROUP_CHECK(reg_rdata, 16, dut.access_read,
                 ({16{dut.access_bank[0]}} & dut.bank0_value) | ({16{dut.access_bank[1]}} & dut.bank1_value)
                 | ({16{dut.access_bank[2]}} & dut.bank2_value) | ({16{dut.access_bank[3]}} & dut.bank3_value),
                 dut.reg_rdata)

    // Another lane count
    logic [15:0] narrow_rdata;
    regfile #(
        .LANES (8)
    ) dut_narrow (
        .clk_div4, .rst_n, .clk_mem, .rst_mem_n, .scan_en,
        .reg_write, .reg_read, .reg_bank, .reg_index, .reg_wdata,
        .reg_rdata (narrow_rdata),
        .en_3d (), .idle_enable (), .noise_floor (), .rate_gain (), .dist_shift (), .nopenalty (),
        .quad_cap (), .comb_threshold (), .chroma_limit (), .mem_base (), .mem_outstanding (),
        .mem_base_mem (), .mem_outstanding_mem (),
        .underrun_toggle, .overrun_toggle, .port_down, .malformed, .field_parsed, .block_toggle, .busy,
        .ref_valid, .port_up, .locked, .search_busy
    );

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

    // Field marks from the packet parser, one a cycle
    task automatic field_marks(int count);
        repeat (count) @(negedge clk_div4) field_parsed = 1'b1;
        @(negedge clk_div4) field_parsed = 1'b0;
    endtask

    // A strobe raised after edge k - 2 is taken on edge k - 1, so its read samples, and its write
    // applies, on edge k. The read data is checked after edge k.
    task automatic access_on(int k, logic write, logic [1:0] bank, logic [3:0] index, logic [15:0] data);
        do @(negedge clk_div4); while (edge_number < k - 2);
        if (edge_number != k - 2) begin
            $display("FAIL access for edge %0d comes after edge %0d", k, edge_number);
            errors++;
        end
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

    // The reference drops on edge n. Nothing samples it before edge n + 1, so it falls at the
    // falling edge after n, away from any race with the register file's flops.
    task automatic drop_reference(int n);
        do @(negedge clk_div4); while (edge_number < n);
        ref_valid = 1'b0;
    endtask

    // A valid reference and every flag clear
    task automatic hold_reference();
        @(negedge clk_div4) ref_valid = 1'b1;
        wait_cycles(2);
        write(2, 1, 16'h003F);
        read_check(2, 1, 16'h0000);
    endtask

    // Reset pulse with a read strobe raised as it ends, so that the read samples on the second
    // clk_div4 edge after the reset. With stop set the clock halts during the pulse.
    task automatic reset_then_read(string what, logic core, logic memory, logic stop, logic [1:0] bank,
                                   logic [3:0] index, logic [15:0] want);
        @(negedge clk_div4);
        clock_run = !stop;
        // The event sources and the scheduler are reset with the register file
        if (core) begin
            rst_n = 1'b0;
            ref_valid = 1'b0;
            underrun_toggle = 1'b0;
            overrun_toggle = '0;
            field_parsed = 1'b0;
            block_toggle = 1'b0;
        end
        if (memory) begin
            rst_mem_n = 1'b0;
        end
        #200;
        if (stop) begin
            rst_n = 1'b1;
            rst_mem_n = 1'b1;
            reg_read  = 1'b1;
            reg_bank  = bank;
            reg_index = index;
            #5 clock_run = 1'b1;
        end else begin
            @(negedge clk_div4);
            rst_n = 1'b1;
            rst_mem_n = 1'b1;
            reg_read  = 1'b1;
            reg_bank  = bank;
            reg_index = index;
        end
        @(negedge clk_div4);
        reg_read = 1'b0;
        @(negedge clk_div4);
        check(what, reg_rdata, want);
        reg_bank  = ~bank;
        reg_index = ~index;
    endtask

    initial begin
        logic [15:0] flags_all;
        int          n;

        #100;
        rst_n = 1'b1;
        rst_mem_n = 1'b1;
        wait_cycles(4);

        // Reset values
        read_check(0, 0, 16'h0003);
        read_check(0, 1, 16'h0310);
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
        read_check(0, 1, 16'h0310);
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
        field_marks(1);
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
        // A field mark strobed with the write's own strobe is set before the write applies.
        for (int offset = -1; offset <= 1; offset++) begin
            fork
                write(2, 1, 16'h0019);
                begin
                    wait_cycles(offset + 2);
                    malformed = 1'b1;
                    field_parsed = 1'b1;
                    underrun_toggle = !underrun_toggle;
                    @(negedge clk_div4) {malformed, field_parsed} = 2'b00;
                end
            join
            read_check(2, 1, (offset < 0) ? 16'h0000 : 16'h0019);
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
        read_check(3, 4, 16'd4);
        for (int offset = -1; offset <= 1; offset++) begin
            field_marks(5);
            fork
                access(1'b0, 3, 4, 16'h0000);
                begin
                    wait_cycles(offset + 2);
                    field_parsed = 1'b1;
                    @(negedge clk_div4) field_parsed = 1'b0;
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
        field_marks(32768 + 3);
        wait_cycles(1);
        read_check(3, 4, 16'h8003);
        read_check(3, 4, 16'h0000);
        write(2, 1, 16'h001F);
        read_check(2, 1, 16'h0000);

        // Version 3 and the lane count
        read_check(0, 1, 16'h0310);
        check("CAPABILITY with 8 lanes", narrow_rdata, 16'h0308);

        // STATUS and REF_LOST against the edge n on which the reference drops
        {search_busy, locked, port_up} = 3'b011;
        for (int offset = 0; offset <= 1; offset++) begin
            hold_reference();
            n = edge_number + 4;
            fork
                drop_reference(n);
                access_on(n + offset, 1'b0, 2, 0, 16'h0000);
            join
            check($sformatf("STATUS sampled on edge n + %0d", offset), reg_rdata, (offset == 0) ? 16'h0007 : 16'h0006);
        end
        for (int offset = 0; offset <= 3; offset++) begin
            hold_reference();
            n = edge_number + 4;
            fork
                drop_reference(n);
                access_on(n + offset, 1'b0, 2, 1, 16'h0000);
            join
            check($sformatf("FLAGS sampled on edge n + %0d", offset), reg_rdata, (offset >= 2) ? 16'h0020 : 16'h0000);
        end

        // Write one to clear on edges n to n + 3: the set on n + 1 wins over a write on n or n + 1
        for (int offset = 0; offset <= 3; offset++) begin
            hold_reference();
            n = edge_number + 4;
            fork
                drop_reference(n);
                access_on(n + offset, 1'b1, 2, 1, 16'h0020);
            join
            read_check(2, 1, (offset <= 1) ? 16'h0020 : 16'h0000);
        end

        // Only bit 5 clears the flag, and a low or rising reference sets nothing
        hold_reference();
        drop_reference(edge_number + 2);
        wait_cycles(2);
        read_check(2, 1, 16'h0020);
        write(2, 1, 16'h001F);
        write(2, 1, 16'hFFC0);
        read_check(2, 1, 16'h0020);
        write(2, 1, 16'h0020);
        read_check(2, 1, 16'h0000);
        wait_cycles(8);
        read_check(2, 1, 16'h0000);
        @(negedge clk_div4) ref_valid = 1'b1;
        wait_cycles(8);
        read_check(2, 1, 16'h0000);

        // Other flags and an overrun leave the reference and REF_LOST alone
        @(negedge clk_div4) overrun_toggle[1] = !overrun_toggle[1];
        @(negedge clk_div4) underrun_toggle = !underrun_toggle;
        @(negedge clk_div4) malformed = 1'b1;
        @(negedge clk_div4) malformed = 1'b0;
        port_down = 1'b1;
        field_parsed = 1'b1;
        @(negedge clk_div4) {port_down, field_parsed} = 2'b00;
        wait_cycles(1);
        read_check(2, 1, 16'h001F);
        write(2, 1, 16'h003F);
        read_check(2, 1, 16'h0000);

        // Idle: the gates close after edge n + 3, and the flag reads 1 after the wake
        hold_reference();
        n = edge_number + 3;
        drop_reference(n);
        do @(negedge clk_div4); while (edge_number < n + 3);
        clock_run = 1'b0;
        #2000;
        wake_edge = unit_edges;
        clock_run = 1'b1;
        wait_cycles(2);
        read_check(2, 1, 16'h0020);
        read_check(2, 0, 16'h0006);
        write(2, 1, 16'h0020);
        read_check(2, 1, 16'h0000);

        // rst_n clears the flag and its copy, whether clk_div4 stops during the pulse or runs on.
        // FLAGS and CAPABILITY are read in the first cycle after each reset.
        hold_reference();
        drop_reference(edge_number + 2);
        wait_cycles(3);
        read_check(2, 1, 16'h0020);
        @(negedge clk_div4) ref_valid = 1'b1;
        reset_then_read("FLAGS after rst_n, clock stopped", 1'b1, 1'b0, 1'b1, 2, 1, 16'h0000);
        read_check(2, 1, 16'h0000);
        hold_reference();
        reset_then_read("CAPABILITY after rst_n, clock stopped", 1'b1, 1'b0, 1'b1, 0, 1, 16'h0310);
        read_check(2, 1, 16'h0000);
        hold_reference();
        drop_reference(edge_number + 2);
        wait_cycles(3);
        @(negedge clk_div4) ref_valid = 1'b1;
        reset_then_read("FLAGS after rst_n, clock running", 1'b1, 1'b0, 1'b0, 2, 1, 16'h0000);
        hold_reference();
        reset_then_read("CAPABILITY after rst_n, clock running", 1'b1, 1'b0, 1'b0, 0, 1, 16'h0310);

        // Both resets together set nothing either
        hold_reference();
        drop_reference(edge_number + 2);
        wait_cycles(3);
        @(negedge clk_div4) ref_valid = 1'b1;
        reset_then_read("FLAGS after both resets", 1'b1, 1'b1, 1'b1, 2, 1, 16'h0000);
        read_check(2, 1, 16'h0000);
        hold_reference();
        reset_then_read("CAPABILITY after both resets", 1'b1, 1'b1, 1'b1, 0, 1, 16'h0310);

        // rst_mem_n alone restarts the block, which drops the valid reference while rst_n is high
        hold_reference();
        n = edge_number + 4;
        fork
            reset_then_read("FLAGS after rst_mem_n", 1'b0, 1'b1, 1'b0, 2, 1, 16'h0020);
            drop_reference(n);
        join
        write(2, 1, 16'h0020);
        read_check(2, 1, 16'h0000);
        reset_then_read("CAPABILITY after rst_mem_n", 1'b0, 1'b1, 1'b0, 0, 1, 16'h0310);
        read_check(2, 1, 16'h0000);
        wait_cycles(12);
        check("mem copy after rst_mem_n", {mem_base_mem, mem_outstanding_mem}, {mem_base, mem_outstanding});

        $display("gated groups: %0d holds after a load, %0d loads right after the wake", held_cases, wake_loads);
        if (held_cases == 0 || wake_loads == 0) begin
            $display("FAIL gated groups: no hold after a load or no load after the wake");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS regfile_tb");
        end else begin
            $display("FAIL regfile_tb, %0d errors", errors);
        end
        $finish;
    end

endmodule
