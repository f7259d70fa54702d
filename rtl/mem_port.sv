// Memory port on clk_mem with the request and read data FIFOs toward clk_div2.
// The presented request sits in a register that only changes once it is taken, and a
// second register behind it holds the request popped while the presented one waits, so
// the FIFO pops on registered state alone and mem_req_ready only steers these registers
// and the owed count. The owed count is reset only when both resets are asserted, because
// the controller still owes its responses across a reset of either side alone. While
// either side is in reset, or after it until the owed responses have come back and no
// request is presented, both FIFOs are held in reset and responses are taken and dropped.
// The core reset reaches the clk_mem side through a synchronizer, so the port stops taking
// requests from the FIFO on a clk_mem edge, and the div2 ends of the FIFOs reset only after
// the clk_mem ends have.
module mem_port (
    input  logic        clk_div2,
    input  logic        rst_core_n,
    input  logic        test_mode,

    input  logic        req_valid,
    output logic        req_ready,
    output logic        req_almost_full,
    input  logic        req_write,
    input  logic [23:0] req_addr,
    input  logic [63:0] req_wdata,
    output logic        rsp_valid,
    output logic [63:0] rsp_data,
    input  logic        rsp_ready,
    output logic        fifo_up,

    input  logic        clk_mem,
    input  logic        rst_mem_n,
    output logic        rst_mem_sync_n,
    input  logic [3:0]  mem_outstanding,
    output logic        port_up,

    output logic        mem_req_valid,
    input  logic        mem_req_ready,
    output logic        mem_req_write,
    output logic [23:0] mem_req_addr,
    output logic [63:0] mem_req_wdata,
    input  logic        mem_rsp_valid,
    output logic        mem_rsp_ready,
    input  logic [63:0] mem_rsp_rdata
);

    logic        owed_rst_n;
    logic        core_up;
    logic        both_up_n;
    logic        fifo_mem_rst_n;

    logic        head_valid;
    logic [88:0] head;
    logic        pop;
    logic        advance;
    logic        present;
    logic        take;
    logic        take_read;
    logic        response;
    logic        next_valid;
    logic [88:0] next_request;
    logic [1:0]  reads_held;
    logic [4:0]  committed;
    logic [3:0]  limit;
    logic [3:0]  owed;
    logic [8:0]  fifo_used;
    logic [8:0]  rsp_words;
    logic [9:0]  claimed;
    logic        read_ok;

    logic        rsp_keep;
    logic [63:0] rsp_word;

    // Resets
    reset_sync u_mem_reset (
        .clk       (clk_mem),
        .rst_n_in  (rst_mem_n),
        .test_mode (test_mode),
        .rst_n_out (rst_mem_sync_n)
    );

    reset_sync u_owed_reset (
        .clk       (clk_mem),
        .rst_n_in  (rst_mem_sync_n | rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (owed_rst_n)
    );

    // The core reset is sampled as data, since an asynchronous clear of port_up would
    // reach mem_req_valid and the presented request between clk_mem edges.
    sync_bits u_core_up_sync (
        .clk   (clk_mem),
        .rst_n (rst_mem_sync_n),
        .d     (rst_core_n),
        .q     (core_up)
    );

    assign both_up_n = test_mode ? (rst_mem_sync_n & rst_core_n) : core_up;

    // Scan shift must not see port_up toggle the FIFO resets, so test mode takes them
    // from the synchronized resets instead.
    assign fifo_mem_rst_n = test_mode ? both_up_n : port_up;

    // The div2 ends reset after the clk_mem ends, so the read side never pops against a
    // write pointer that was cleared under it.
    reset_sync u_fifo_div2_up (
        .clk       (clk_div2),
        .rst_n_in  (fifo_mem_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fifo_up)
    );

    // FIFOs
    req_fifo #(
        .WIDTH      (89),
        .DEPTH_LOG2 (2)
    ) u_req_fifo (
        .write_clk         (clk_div2),
        .write_rst_n       (fifo_up),
        .write_valid       (req_valid),
        .write_data        ({req_write, req_addr, req_wdata}),
        .write_ready       (req_ready),
        .write_almost_full (req_almost_full),
        .read_clk          (clk_mem),
        .read_rst_n        (fifo_mem_rst_n),
        .read_valid        (head_valid),
        .read_data         (head),
        .read_ready        (pop)
    );

    rsp_fifo u_rsp_fifo (
        .write_clk   (clk_mem),
        .write_rst_n (fifo_mem_rst_n),
        .write_valid (rsp_keep),
        .write_data  (rsp_word),
        .write_used  (fifo_used),
        .read_clk    (clk_div2),
        .read_rst_n  (fifo_up),
        .read_valid  (rsp_valid),
        .read_data   (rsp_data),
        .read_ready  (rsp_ready)
    );

    // Read limits
    // A read counts against both limits from the cycle it leaves the FIFO, which keeps
    // mem_req_ready out of the pop. The read FIFO's fill is taken one cycle late, which
    // can only overstate it, to keep its Gray pointer decode off the pop.
    always_ff @(posedge clk_mem or negedge fifo_mem_rst_n) begin
        if (!fifo_mem_rst_n) begin
            rsp_words <= '0;
        end else begin
            rsp_words <= fifo_used + 9'(rsp_keep);
        end
    end

    assign reads_held = 2'(mem_req_valid & !mem_req_write) + 2'(next_valid & !next_request[88]);
    assign committed = 5'(owed) + 5'(reads_held);
    assign claimed = 10'(committed) + 10'(rsp_words) + 10'(rsp_keep);
    assign limit = (mem_outstanding == 4'd0) ? 4'd1 : mem_outstanding;
    assign read_ok = (committed < 5'(limit)) & (claimed < 10'd256);
    assign pop = port_up & head_valid & !next_valid & (head[88] | read_ok);

    // Presented and next request
    assign take = mem_req_valid & mem_req_ready;
    assign take_read = take & !mem_req_write;
    assign response = mem_rsp_valid & mem_rsp_ready;
    assign advance = !mem_req_valid | mem_req_ready;
    assign present = advance & (next_valid | pop);

    always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
        if (!rst_mem_sync_n) begin
            mem_req_valid <= 1'b0;
            mem_rsp_ready <= 1'b0;
        end else begin
            mem_req_valid <= next_valid | pop | !advance;
            mem_rsp_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (present) begin
            {mem_req_write, mem_req_addr, mem_req_wdata} <= next_valid ? next_request : head;
        end
    end

    always_ff @(posedge clk_mem or negedge fifo_mem_rst_n) begin
        if (!fifo_mem_rst_n) begin
            next_valid <= 1'b0;
        end else begin
            next_valid <= !advance & (next_valid | pop);
        end
    end

    always_ff @(posedge clk_mem) begin
        if (pop && mem_req_valid) begin
            next_request <= head;
        end
    end

    // Owed reads
    always_ff @(posedge clk_mem or negedge owed_rst_n) begin
        if (!owed_rst_n) begin
            owed <= 4'd0;
        end else begin
            owed <= owed + 4'(take_read) - 4'(response);
        end
    end

    // Port state
    always_ff @(posedge clk_mem or negedge both_up_n) begin
        if (!both_up_n) begin
            port_up <= 1'b0;
        end else if (!mem_req_valid && owed == 4'd0) begin
            port_up <= 1'b1;
        end
    end

    // Responses, dropped while the port is down
    always_ff @(posedge clk_mem or negedge fifo_mem_rst_n) begin
        if (!fifo_mem_rst_n) begin
            rsp_keep <= 1'b0;
        end else begin
            rsp_keep <= response & port_up;
        end
    end

    always_ff @(posedge clk_mem) begin
        rsp_word <= mem_rsp_rdata;
    end

    // Next request only behind a presented one
    // rst_mem_sync_n low always holds fifo_mem_rst_n low, but a simulation that starts the
    // synchronizer flops at 0 has no reset edge to clear port_up before the first clk_mem
    // edge, so the check also names the port's reset.
    assert property (@(posedge clk_mem) disable iff (!rst_mem_sync_n || !fifo_mem_rst_n)
        !(next_valid && !mem_req_valid))
        else $error("mem_port: next request without a presented one");

    // Owed count range
    assert property (@(posedge clk_mem) disable iff (!owed_rst_n) !(take_read && !response && owed == 4'd15))
        else $error("mem_port: owed count overflow");

    assert property (@(posedge clk_mem) disable iff (!owed_rst_n) !(response && !take_read && owed == 4'd0))
        else $error("mem_port: response with no read owed");

endmodule
