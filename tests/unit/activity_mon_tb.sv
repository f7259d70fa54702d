// Unit test of the idle monitor with the clock generator
`timescale 1ns/1ps

module activity_mon_tb;

    logic clk_core = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic rst_core_n;
    logic div2_en;
    logic div4_en;

    logic cin_valid_q = 1'b0;
    logic cin_field_q = 1'b0;
    logic idle_enable = 1'b0;
    logic port_up = 1'b0;
    logic run_enable;
    logic restart;
    logic locked;
    logic port_down;

    // Core cycles after rst_n rises in which the port must come up
    localparam int PORT_WAIT = 16;

    int errors = 0;
    int cycle = 0;
    logic [1:0] phase = '0;
    logic last_run_enable;
    logic last_restart;

    always #3.636 clk_core = !clk_core;

    clock_gen u_clock_gen (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_core_n (rst_core_n),
        .div2_en    (div2_en),
        .div4_en    (div4_en)
    );

    activity_mon dut (.*);

    task automatic check(string what, logic got, logic want);
        if (got !== want) begin
            $display("FAIL cycle %0d: %s is %b, want %b", cycle, what, got, want);
            errors++;
        end
    endtask

    task automatic cycles(int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic record(logic field);
        cin_valid_q = 1'b1;
        cin_field_q = field;
        @(negedge clk_core);
        cin_valid_q = 1'b0;
        cin_field_q = 1'b0;
    endtask

    // Divider pattern, and enables that only change in a cycle ending in a div4 edge
    always @(negedge clk_core) begin
        if (rst_core_n) begin
            check("div2_en", div2_en, phase[0]);
            check("div4_en", div4_en, &phase);
            if (!div4_en) begin
                check("run_enable steady", run_enable, last_run_enable);
                check("restart steady", restart, last_restart);
            end
            phase = phase + 2'd1;
            cycle++;
        end else begin
            phase = '0;
        end
        last_run_enable = run_enable;
        last_restart    = restart;
    end

    initial begin
        int wait_count;

        // Reset release takes two edges, and shift mode bypasses it
        cycles(3);
        rst_n = 1'b1;
        @(negedge clk_core);
        check("rst_core_n after one edge", rst_core_n, 1'b0);
        @(negedge clk_core);
        check("rst_core_n after two edges", rst_core_n, 1'b1);
        check("run_enable after reset", run_enable, 1'b1);
        check("restart after reset", restart, 1'b0);
        check("locked after reset", locked, 1'b0);

        // port_up rises in the last cycle allowed after the reset, and is no port loss
        repeat (PORT_WAIT - 2) begin
            @(negedge clk_core);
            check("restart before port up", restart, 1'b0);
            check("port_down before port up", port_down, 1'b0);
        end
        port_up = 1'b1;
        repeat (8) begin
            @(negedge clk_core);
            check("restart with port up", restart, 1'b0);
            check("port_down with port up", port_down, 1'b0);
        end

        // Lock after 4,096 quiet cycles
        record(1'b0);
        check("locked", locked, 1'b1);
        cycles(4095);
        check("locked at 4,095", locked, 1'b1);
        cycles(1);
        check("locked at 4,096", locked, 1'b0);
        cycles(40);
        check("no idle without IDLE_EN", run_enable, 1'b1);
        check("no restart without IDLE_EN", restart, 1'b0);

        // Idle entry: restart for 16 cycles, then the gates close
        idle_enable = 1'b1;
        wait_count = 0;
        while (!restart) begin
            @(negedge clk_core);
            wait_count++;
        end
        check("restart within a div4 cycle", wait_count <= 4, 1'b1);
        wait_count = 0;
        while (run_enable) begin
            @(negedge clk_core);
            wait_count++;
        end
        check("16 cycles of restart before gating", wait_count == 16, 1'b1);
        record(1'b0);
        cycles(20);
        check("no wake without a field mark", run_enable, 1'b0);

        // Wake at a field mark in each divider phase
        for (int offset = 0; offset < 4; offset++) begin
            while (div4_en !== 1'b1) begin
                @(negedge clk_core);
            end
            cycles(offset + 1);
            record(1'b1);
            wait_count = 1;
            while (!run_enable) begin
                check("restart before the gates open", restart, 1'b1);
                @(negedge clk_core);
                wait_count++;
            end
            check("restart drops at wake", restart, 1'b0);
            check("wake delay", wait_count == 1 + (6 - offset) % 4, 1'b1);
            check("locked at wake", locked, 1'b1);
            wait_count = 0;
            while (run_enable) begin
                @(negedge clk_core);
                wait_count++;
            end
            check("idle again", wait_count >= 4096 + 8 && wait_count <= 4096 + 24, 1'b1);
        end

        // A field mark on any cycle of the stop sequence is taken, with restart low and the
        // gates open by the time the port stage decides on it, four edges after the port
        // register, and the block then runs on
        for (int gap = 4090; gap <= 4125; gap++) begin
            record(1'b1);
            cycles(gap - 1);
            record(1'b1);
            cycles(3);
            check($sformatf("restart when a mark %0d cycles after the last record is decided", gap), restart, 1'b0);
            check($sformatf("gates open when a mark %0d cycles after the last record is decided", gap), run_enable, 1'b1);
            wait_count = 0;
            while (run_enable && !restart && wait_count < 4000) begin
                @(negedge clk_core);
                wait_count++;
            end
            check($sformatf("running after a mark %0d cycles after the last record", gap), wait_count == 4000, 1'b1);
            while (run_enable) begin
                @(negedge clk_core);
            end
        end

        // Port down, for one cycle and for longer
        record(1'b1);
        idle_enable = 1'b0;
        cycles(8);
        port_up = 1'b0;
        @(negedge clk_core);
        port_up = 1'b1;
        wait_count = 0;
        while (!restart) begin
            @(negedge clk_core);
            wait_count++;
        end
        check("port_down with restart", port_down, 1'b1);
        wait_count = 0;
        while (restart) begin
            @(negedge clk_core);
            wait_count++;
        end
        check("short port loss held one div4 cycle", wait_count == 4, 1'b1);
        port_up = 1'b0;
        cycles(30);
        check("restart while port down", restart, 1'b1);
        check("gates open while port down", run_enable, 1'b1);
        port_up = 1'b1;
        cycles(9);
        check("restart after port up", restart, 1'b0);
        check("port_down after port up", port_down, 1'b0);

        // A new core reset forgets the port until it is seen up again
        rst_n = 1'b0;
        port_up = 1'b0;
        cycles(3);
        rst_n = 1'b1;
        repeat (PORT_WAIT) begin
            @(negedge clk_core);
            check("restart before port up again", restart, 1'b0);
            check("port_down before port up again", port_down, 1'b0);
        end
        port_up = 1'b1;
        cycles(8);
        port_up = 1'b0;
        cycles(8);
        check("restart on port loss after reset", restart, 1'b1);
        check("port_down on port loss after reset", port_down, 1'b1);
        port_up = 1'b1;
        cycles(9);
        check("restart after port up again", restart, 1'b0);

        // A port not up in time after a core reset restarts the block, without PORT_DOWN
        rst_n = 1'b0;
        port_up = 1'b0;
        cycles(3);
        rst_n = 1'b1;
        repeat (PORT_WAIT) begin
            @(negedge clk_core);
            check("restart while the port may still come up", restart, 1'b0);
            check("port_down while the port may still come up", port_down, 1'b0);
        end
        @(negedge clk_core);
        check("restart once the port is late", restart, 1'b1);
        repeat (40) begin
            @(negedge clk_core);
            check("restart while the port is late", restart, 1'b1);
            check("port_down while the port is late", port_down, 1'b0);
            check("gates open while the port is late", run_enable, 1'b1);
        end
        port_up = 1'b1;
        wait_count = 0;
        while (restart) begin
            @(negedge clk_core);
            check("port_down after a late port", port_down, 1'b0);
            wait_count++;
        end
        check("restart drops within a div4 cycle of a late port", wait_count <= 4, 1'b1);
        cycles(8);
        port_up = 1'b0;
        cycles(8);
        check("restart on port loss after a late port", restart, 1'b1);
        check("port_down on port loss after a late port", port_down, 1'b1);
        port_up = 1'b1;
        cycles(9);
        check("restart after the late port is back", restart, 1'b0);

        test_mode = 1'b1;
        rst_n = 1'b0;
        #1;
        check("shift mode reset", rst_core_n, 1'b0);
        rst_n = 1'b1;
        #1;
        check("shift mode release", rst_core_n, 1'b1);

        if (errors == 0) begin
            $display("PASS activity_mon_tb");
        end else begin
            $display("FAIL activity_mon_tb, %0d errors", errors);
        end
        $finish;
    end

endmodule
