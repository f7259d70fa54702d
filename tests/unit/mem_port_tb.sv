// Unit test of mem_port and its FIFOs against a memory controller of random latency
`timescale 1ps/1ps

module mem_port_tb;

    localparam int DIV2_HALF = 7272;
    localparam int MEM_HALF = 3759;

    typedef struct {
        logic        write;
        logic [23:0] addr;
        int          epoch;
    } request_t;

    logic        clk_div2 = 1'b0;
    logic        clk_mem = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_mem_n = 1'b0;
    logic        rst_mem_sync_n;

    logic        req_valid = 1'b0;
    logic        req_ready;
    logic        req_almost_full;
    logic        req_write = 1'b0;
    logic [23:0] req_addr = '0;
    logic [63:0] req_wdata = '0;
    logic        rsp_valid;
    logic [63:0] rsp_data;
    logic        rsp_ready = 1'b0;
    logic        fifo_up;
    logic [3:0]  mem_outstanding = 4'd8;
    logic        port_up;

    logic        mem_req_valid;
    logic        mem_req_ready = 1'b0;
    logic        mem_req_write;
    logic [23:0] mem_req_addr;
    logic [63:0] mem_req_wdata;
    logic        mem_rsp_valid = 1'b0;
    logic        mem_rsp_ready;
    logic [63:0] mem_rsp_rdata = '0;

    int errors = 0;

    always #(DIV2_HALF * 1ps) clk_div2 = !clk_div2;
    always #(MEM_HALF * 1ps) clk_mem = !clk_mem;

    mem_port dut (
        .test_mode (1'b0),
        .*
    );

    function automatic logic [63:0] pattern(logic [23:0] addr);
        return {addr, 16'h5ac3, addr};
    endfunction

    task automatic fail(string message);
        $display("FAIL at %0t ps: %s", $time, message);
        errors++;
    endtask

    // ------------------------------------------------------------------
    // Core side: requests and read data

    int        epoch = 0;
    bit        producing = 1'b0;
    int        read_share = 70;
    int        push_share = 60;
    bit        consuming = 1'b1;
    logic [23:0] next_addr = 24'h000100;
    request_t  sent [$];
    logic [23:0] expected [$];
    int        reads_returned = 0;
    bit        fifo_up_seen = 1'b0;
    int        first_pushes = 0;

    always @(posedge clk_div2) begin
        bit push;
        logic [23:0] addr;

        // The FIFOs were reset, so whatever they held is gone
        if (!fifo_up) begin
            expected.delete();
            if (fifo_up_seen) begin
                epoch++;
            end
        end
        fifo_up_seen <= fifo_up;

        if (rsp_valid && rsp_ready) begin
            if (expected.size() == 0) begin
                fail($sformatf("read data %h with no read waiting", rsp_data));
            end else begin
                addr = expected.pop_front();
                if (rsp_data !== pattern(addr)) begin
                    fail($sformatf("read data %h, want %h", rsp_data, pattern(addr)));
                end
                reads_returned++;
            end
        end

        if (req_valid && req_ready) begin
            sent.push_back('{req_write, req_addr, epoch});
            if (!req_write) begin
                expected.push_back(req_addr);
            end
        end

        // Access in the first cycle after reset ends
        push = producing && fifo_up && (!fifo_up_seen || int'($urandom_range(99)) < push_share);
        if (push && !fifo_up_seen) begin
            first_pushes++;
        end
        if (push && !(req_valid && !req_ready)) begin
            req_valid <= 1'b1;
            req_write <= int'($urandom_range(99)) >= read_share;
            req_addr  <= next_addr;
            req_wdata <= pattern(next_addr);
            next_addr <= next_addr + 24'd1;
        end else if (!(req_valid && !req_ready)) begin
            req_valid <= 1'b0;
        end
        rsp_ready <= consuming && (int'($urandom_range(99)) < 80);
    end

    // ------------------------------------------------------------------
    // Memory controller: random latency and back-pressure, not reset with the port

    logic [63:0] queue_data [$];
    longint      queue_due [$];
    longint      mem_cycle = 0;
    int          latency_min = 1;
    int          latency_max = 30;
    int          ready_share = 80;
    bit          stall = 1'b0;
    logic        last_valid = 1'b0;
    logic        last_ready = 1'b0;
    logic        last_write;
    logic [23:0] last_addr;
    logic [63:0] last_wdata;
    int          owed = 0;
    int          max_owed = 0;
    int          limit;
    int          limit_allowed = 8;
    int          limit_age = 0;
    bit          draining = 1'b0;
    int          up_cycles = 0;
    int          reads_taken = 0;
    int          writes_taken = 0;
    int          max_used = 0;
    int          run = 0;
    int          longest_run = 0;
    logic        port_up_seen = 1'b0;

    always @(posedge clk_mem) begin
        bit taken;
        bit new_request;

        mem_cycle++;
        // A lowered limit applies to requests presented after the change
        limit = (mem_outstanding == 4'd0) ? 1 : int'(mem_outstanding);
        if (limit >= limit_allowed) begin
            limit_allowed = limit;
            limit_age = 0;
        end else if (++limit_age > 200) begin
            limit_allowed = limit;
        end
        taken = mem_req_valid && mem_req_ready;
        new_request = mem_req_valid && !(last_valid && !last_ready);

        // Port rules
        if (!rst_mem_n && (mem_req_valid || mem_rsp_ready)) begin
            fail("request or response ready while rst_mem_n is low");
        end
        if (rst_mem_sync_n) begin
            up_cycles++;
        end else begin
            up_cycles = 0;
        end
        if (up_cycles > 2 && !mem_rsp_ready) begin
            fail("mem_rsp_ready low with the port out of reset");
        end
        if (last_valid && !last_ready && rst_mem_sync_n) begin
            if (!mem_req_valid || mem_req_write !== last_write || mem_req_addr !== last_addr
                || (last_write && mem_req_wdata !== last_wdata)) begin
                fail("presented request changed before it was taken");
            end
        end
        if (new_request && draining && owed > 0) begin
            fail($sformatf("new request while %0d reads owed from before a reset", owed));
        end
        if (port_up && !port_up_seen && (owed != 0 || mem_req_valid)) begin
            fail("port up with reads owed or a request presented");
        end
        port_up_seen <= port_up;
        if (dut.fifo_used > max_used) begin
            max_used = dut.fifo_used;
        end

        // Requests
        run = taken ? run + 1 : 0;
        if (run > longest_run) begin
            longest_run = run;
        end
        if (taken) begin
            request_t head;
            do begin
                if (sent.size() == 0) begin
                    fail("request taken that was never sent");
                    break;
                end
                head = sent.pop_front();
                if (head.write == mem_req_write && head.addr == mem_req_addr) begin
                    break;
                end
                if (head.epoch == epoch) begin
                    fail($sformatf("request %h taken out of order", mem_req_addr));
                    break;
                end
            end while (1);
            if (mem_req_write) begin
                writes_taken++;
                if (mem_req_wdata !== pattern(mem_req_addr)) begin
                    fail("write data wrong");
                end
            end else begin
                reads_taken++;
                owed++;
                if (owed > limit_allowed) begin
                    fail($sformatf("%0d reads owed, limit %0d", owed, limit_allowed));
                end
                if (owed > max_owed) begin
                    max_owed = owed;
                end
                queue_data.push_back(pattern(mem_req_addr));
                queue_due.push_back(mem_cycle + longint'($urandom_range(latency_max, latency_min)));
            end
        end

        // Responses in order
        if (mem_rsp_valid && mem_rsp_ready) begin
            void'(queue_data.pop_front());
            void'(queue_due.pop_front());
            owed--;
        end
        if (!rst_core_n && !rst_mem_sync_n) begin
            queue_data.delete();
            queue_due.delete();
            owed = 0;
        end
        if (owed == 0 && rst_core_n && rst_mem_sync_n) begin
            draining = 1'b0;
        end
        if (!rst_core_n || !rst_mem_sync_n) begin
            draining = 1'b1;
        end

        if (!rst_core_n && !rst_mem_sync_n) begin
            mem_rsp_valid <= 1'b0;
        end else if (mem_rsp_valid && !mem_rsp_ready) begin
            mem_rsp_valid <= 1'b1;
        end else if (queue_data.size() > 0 && queue_due[0] <= mem_cycle) begin
            mem_rsp_valid <= 1'b1;
            mem_rsp_rdata <= queue_data[0];
        end else begin
            mem_rsp_valid <= 1'b0;
        end

        last_valid = mem_req_valid;
        last_ready = mem_req_ready;
        last_write = mem_req_write;
        last_addr = mem_req_addr;
        last_wdata = mem_req_wdata;
        mem_req_ready <= !stall && (int'($urandom_range(99)) < ready_share);
    end

    // ------------------------------------------------------------------
    // Scenarios

    task automatic wait_div2(int cycles);
        repeat (cycles) @(posedge clk_div2);
    endtask

    task automatic wait_mem(int cycles);
        repeat (cycles) @(posedge clk_mem);
    endtask

    task automatic wait_up(string what);
        int guard = 0;
        while (!(fifo_up && port_up) && guard < 5000) begin
            @(posedge clk_div2);
            guard++;
        end
        if (guard == 5000) begin
            fail($sformatf("port did not come up after %s", what));
        end
    endtask

    initial begin
        int returned;
        int held_owed;
        int taken_before;
        logic [23:0] held_addr;

        #50ns;
        rst_mem_n = 1'b1;
        @(negedge clk_div2);
        rst_core_n = 1'b1;
        producing = 1'b1;
        wait_up("power-up");

        // Mixed traffic
        wait_div2(3000);
        returned = reads_returned;
        if (returned < 500) begin
            fail($sformatf("only %0d reads returned in normal traffic", returned));
        end

        // A stalled consumer fills the read FIFO to its room limit
        mem_outstanding = 4'd15;
        latency_max = 4;
        read_share = 100;
        push_share = 100;
        consuming = 1'b0;
        wait_div2(2500);
        if (max_used < 240) begin
            fail($sformatf("read FIFO reached only %0d words", max_used));
        end
        consuming = 1'b1;
        wait_div2(1000);
        read_share = 70;
        push_share = 60;
        mem_outstanding = 4'd8;

        // A stalled backlog of writes leaves at one request a cycle
        read_share = 0;
        push_share = 100;
        stall = 1'b1;
        wait_div2(40);
        if (!dut.next_valid) begin
            fail("no request waiting behind the stalled one");
        end
        longest_run = 0;
        ready_share = 100;
        stall = 1'b0;
        wait_mem(20);
        if (longest_run < 6) begin
            fail($sformatf("backlog left in runs of at most %0d requests", longest_run));
        end
        ready_share = 80;
        read_share = 70;
        push_share = 60;

        // rst_mem_n alone with six or more reads owed
        latency_min = 150;
        latency_max = 250;
        while (owed < 6) begin
            @(posedge clk_mem);
        end
        @(negedge clk_mem);
        held_owed = owed;
        rst_mem_n = 1'b0;
        wait_mem(20);
        if (dut.owed != 4'(held_owed)) begin
            fail($sformatf("owed count %0d in rst_mem_n, controller owes %0d", dut.owed, held_owed));
        end
        @(negedge clk_mem);
        rst_mem_n = 1'b1;
        latency_min = 1;
        latency_max = 30;
        wait_up("rst_mem_n");
        returned = reads_returned;
        wait_div2(2000);
        if (reads_returned - returned < 200) begin
            fail("traffic did not resume after rst_mem_n");
        end

        // rst_n alone with a read presented and stalled
        read_share = 100;
        wait_div2(50);
        stall = 1'b1;
        wait_mem(2);
        while (!(mem_req_valid && !mem_req_write)) begin
            @(posedge clk_mem);
        end
        held_addr = mem_req_addr;
        wait_mem(40);
        if (!dut.next_valid) begin
            fail("no read waiting behind the stalled one");
        end
        @(negedge clk_div2);
        rst_core_n = 1'b0;
        producing = 1'b0;
        wait_div2(40);
        @(negedge clk_div2);
        rst_core_n = 1'b1;
        wait_mem(100);
        if (fifo_up || port_up) begin
            fail("FIFOs left reset with a request presented");
        end
        if (!(mem_req_valid && mem_req_addr == held_addr)) begin
            fail("stalled request not held across rst_n");
        end
        latency_min = 200;
        latency_max = 200;
        taken_before = reads_taken + writes_taken;
        stall = 1'b0;
        wait_mem(100);
        if (fifo_up || port_up) begin
            fail("FIFOs left reset with a read owed");
        end
        if (reads_taken + writes_taken != taken_before + 1) begin
            fail("requests other than the held one taken after rst_n");
        end
        latency_min = 1;
        latency_max = 30;
        read_share = 70;
        producing = 1'b1;
        wait_up("rst_n");
        returned = reads_returned;
        wait_div2(2000);
        if (reads_returned - returned < 200) begin
            fail("traffic did not resume after rst_n");
        end

        // Both resets together clear the owed count
        latency_min = 150;
        latency_max = 250;
        while (owed < 4) begin
            @(posedge clk_mem);
        end
        @(negedge clk_div2);
        rst_core_n = 1'b0;
        rst_mem_n = 1'b0;
        wait_mem(20);
        if (dut.owed != 4'd0) begin
            fail("owed count kept with both resets asserted");
        end
        rst_mem_n = 1'b1;
        @(negedge clk_div2);
        rst_core_n = 1'b1;
        latency_min = 1;
        latency_max = 30;
        wait_up("both resets");

        // MEM_OUTSTANDING of 0 acts as 1
        mem_outstanding = 4'd0;
        wait_div2(300);
        max_owed = 0;
        wait_div2(1500);
        if (max_owed != 1) begin
            fail($sformatf("MEM_OUTSTANDING 0 allowed %0d reads owed", max_owed));
        end
        mem_outstanding = 4'd3;
        wait_div2(1500);

        // Drain
        producing = 1'b0;
        wait_div2(400);
        if (expected.size() != 0) begin
            fail($sformatf("%0d reads never returned", expected.size()));
        end
        if (first_pushes < 4) begin
            fail("no access in the first cycle after every reset");
        end

        $display("mem_port_tb: %0d reads, %0d writes taken, %0d reads returned, most owed %0d, FIFO peak %0d",
                 reads_taken, writes_taken, reads_returned, max_owed, max_used);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        fail("watchdog");
        $finish;
    end

endmodule
