// Unit test of mem_port under core resets that fall just before a clk_mem edge
`timescale 1ps/1ps

module mem_port_reset_tb;

    localparam int DIV2_HALF = 7272;
    localparam int MEM_HALF = 3759;
    localparam int RESETS = 60;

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
    logic        rsp_ready = 1'b1;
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

    task automatic fail(string message);
        if (errors < 20) begin
            $display("FAIL at %0t ps: %s", $time, message);
        end
        errors++;
    endtask

    // Every request carries its number in the address, and its write bit and data follow
    // from it, so a torn or repeated request shows at the port
    function automatic logic request_write(logic [23:0] number);
        return number[0] ^ number[2];
    endfunction

    function automatic logic [63:0] request_data(logic [23:0] number);
        return {~number, 16'h3c5a, number};
    endfunction

    // ------------------------------------------------------------------
    // Core side: a request whenever the FIFO takes one, read data taken at once

    logic [23:0] next_number = 24'd1;

    always @(posedge clk_div2) begin
        if (fifo_up && rst_core_n && !(req_valid && !req_ready)) begin
            req_valid <= 1'b1;
            req_write <= request_write(next_number);
            req_addr  <= next_number;
            req_wdata <= request_data(next_number);
            next_number <= next_number + 24'd1;
        end else if (!(req_valid && !req_ready)) begin
            req_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Memory controller: takes half the requests, answers reads 3 to 8 cycles later

    logic [63:0] reply_data [$];
    longint      reply_due [$];
    longint      mem_cycle = 0;
    bit          hold_ready = 1'b0;
    logic [23:0] last_number = '0;
    int          taken = 0;
    int          writes_taken = 0;

    always @(posedge clk_mem) begin
        mem_cycle++;
        if (mem_req_valid && mem_req_ready) begin
            taken++;
            if (mem_req_addr <= last_number) begin
                fail($sformatf("request %0d taken after request %0d", mem_req_addr, last_number));
            end
            if (mem_req_write !== request_write(mem_req_addr) || mem_req_wdata !== request_data(mem_req_addr)) begin
                fail($sformatf("request %0d torn: write %b data %h", mem_req_addr, mem_req_write, mem_req_wdata));
            end
            last_number = mem_req_addr;
            if (mem_req_write) begin
                writes_taken++;
            end else begin
                reply_data.push_back({40'd0, mem_req_addr});
                reply_due.push_back(mem_cycle + longint'($urandom_range(8, 3)));
            end
        end
        if (mem_rsp_valid && mem_rsp_ready) begin
            void'(reply_data.pop_front());
            void'(reply_due.pop_front());
        end
        if (reply_data.size() > 0 && reply_due[0] <= mem_cycle) begin
            mem_rsp_valid <= 1'b1;
            mem_rsp_rdata <= reply_data[0];
        end else begin
            mem_rsp_valid <= 1'b0;
        end
        if (!hold_ready) begin
            mem_req_ready <= (int'($urandom_range(99)) < 50);
        end
    end

    // ------------------------------------------------------------------
    // Port rules

    // A presented request stays whole until it is taken
    logic        last_valid = 1'b0;
    logic        last_ready = 1'b0;
    logic [88:0] last_request;

    always @(posedge clk_mem) begin
        if (rst_mem_sync_n && last_valid && !last_ready
            && (!mem_req_valid || {mem_req_write, mem_req_addr, mem_req_wdata} !== last_request)) begin
            fail($sformatf("presented request %0d changed before it was taken", last_request[87:64]));
        end
        last_valid   <= mem_req_valid;
        last_ready   <= mem_req_ready;
        last_request <= {mem_req_write, mem_req_addr, mem_req_wdata};
    end

    // The clk_mem side changes state only on clk_mem edges
    time mem_edge = 0;

    always @(posedge clk_mem) mem_edge = $time;

    always @(dut.port_up or dut.next_valid or dut.u_req_fifo.read_ptr or mem_req_valid) begin
        if (rst_mem_sync_n && $time != mem_edge && $time > 0) begin
            fail($sformatf("clk_mem state changed %0d ps after a clk_mem edge: port_up %b next_valid %b read pointer %0d",
                           $time - mem_edge, dut.port_up, dut.next_valid, dut.u_req_fifo.read_ptr));
        end
    end

    // No request leaves the FIFO from the third clk_mem edge after the core reset falls
    int edges_in_reset = 0;

    always @(posedge clk_mem) begin
        if (!rst_core_n) begin
            edges_in_reset++;
            if (edges_in_reset >= 3 && dut.pop) begin
                fail($sformatf("request left the FIFO on clk_mem edge %0d of a core reset", edges_in_reset));
            end
        end else begin
            edges_in_reset = 0;
        end
    end

    // ------------------------------------------------------------------
    // Run: each core reset falls 300 ps before the clk_mem edge that takes a presented
    // write, or a read when no write comes for a while

    int resets_on_write = 0;

    initial begin
        repeat (3) @(posedge clk_mem);
        rst_mem_n = 1'b1;
        repeat (3) @(negedge clk_div2);
        rst_core_n = 1'b1;

        for (int n = 0; n < RESETS; n++) begin
            repeat (40 + $urandom_range(200)) @(posedge clk_mem);
            for (int wait_edges = 0; wait_edges < 40; wait_edges++) begin
                @(posedge clk_mem);
                if (mem_req_valid && mem_req_write && dut.present) begin
                    break;
                end
            end
            resets_on_write += mem_req_write;
            hold_ready = 1'b1;
            mem_req_ready <= 1'b1;
            #((2 * MEM_HALF - 300) * 1ps);
            rst_core_n = 1'b0;
            @(posedge clk_mem);
            hold_ready = 1'b0;
            repeat (20 + $urandom_range(30)) @(negedge clk_div2);
            rst_core_n = 1'b1;
        end

        repeat (400) @(posedge clk_mem);
        $display("mem_port_reset_tb: %0d core resets, %0d on a write, %0d requests taken, %0d writes",
                 RESETS, resets_on_write, taken, writes_taken);
        if (resets_on_write < RESETS / 2 || taken < 1000) begin
            fail("too few resets on a write or too few requests");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        fail("watchdog");
        $finish;
    end

endmodule
