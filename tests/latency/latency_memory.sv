`timescale 1ns/1ps

// DRAM and memory port checker of the latency bench, with a fixed read latency
module latency_memory (
    input  logic        clk_mem,
    output logic        rst_mem_n,
    input  logic        core_rst_n,
    input  int          port_reset_requests,
    input  logic        port_hold,
    input  logic        slow,
    input  logic        quiet,
    input  logic        base_check,
    input  logic [4:0]  base,
    input  int          outstanding_limit,
    input  logic        drop_owed,
    input  int          align_probe,
    input  real         core_edge_ns,
    input  real         core_period_ns,
    input  int          request_arms,
    input  int          request_dues,
    input  real         request_due_ns,
    output real         port_up_ns,
    output int          port_ups,
    output int          first_requests,
    input  logic        mem_req_valid,
    output logic        mem_req_ready,
    input  logic        mem_req_write,
    input  logic [23:0] mem_req_addr,
    input  logic [63:0] mem_req_wdata,
    output logic        mem_rsp_valid,
    input  logic        mem_rsp_ready,
    output logic [63:0] mem_rsp_rdata,
    output int          error_count
);

  // The port leaves reset well before the core, so that the core never starts with the port down,
  // unless port_hold keeps it in reset from power-up
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 8;
  // First clk_mem edge after rst_mem_n rises on which the port's reset synchronizer lets it take a response
  localparam int READY_EDGE = 4;
  localparam int CORE_RESET_GRACE_CYCLES = 4;
  localparam int QUEUE_SIZE = 1024;
  localparam int READ_FIFO_WORDS = 256;
  localparam real MEM_HALF_NS = 7.518 / 2.0;
  localparam int PROBE_FIRST = 1;

  logic [63:0] storage [bit [23:0]];

  logic [63:0] queue_data [QUEUE_SIZE];
  int          queue_due [QUEUE_SIZE];
  int          queue_head = 0;
  int          queue_tail = 0;

  int cycle = 0;

  // Read latency and line ends
  int fixed_latency = 40;
  int line_last [int];
  int max_excess [int];
  initial void'($value$plusargs("read_latency=%d", fixed_latency));

  int reset_left = INITIAL_RESET_CYCLES;
  int resets_done = 0;
  int up_cycles = 0;
  int core_reset_cycles = 0;
  logic draining = 1'b0;

  // What was seen and driven at the previous falling edge
  logic        last_valid = 1'b0;
  logic        last_write = 1'b0;
  logic [23:0] last_addr = '0;
  logic [63:0] last_wdata = '0;
  logic        last_ready = 1'b0;
  logic        last_rsp_ready = 1'b0;

  // Port coming up and the first request after a restart
  logic draining_for_reset = 1'b0;
  int   aligned = 0;
  logic port_up_known = 1'b0;
  int   request_arms_seen = 0;
  int   request_dues_seen = 0;
  logic request_armed = 1'b0;
  real  request_edge_ns = -1.0;

  int request_limit = 0;
  int reads_owed = 0;
  int reads_taken = 0;
  int writes_taken = 0;
  int unwritten_reads = 0;
  int max_owed = 0;

  initial begin
    rst_mem_n = 1'b1;
    #0.1;
    rst_mem_n = 1'b0;
    port_up_ns = -1.0;
    port_ups = 0;
    first_requests = 0;
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_rdata = '0;
    error_count = 0;
  end

  task automatic fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns, clk_mem cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // The core edge numbered from the rise of rst_n that first follows a time
  function automatic int core_edge_after(input real time_ns);
    return int'($floor((time_ns - core_edge_ns) / core_period_ns)) + 2;
  endfunction

  // Everything happens on the falling edge: the rising edge just passed is accounted, the outputs of jyc_top
  // are checked, and the inputs for the next rising edge are driven.
  always @(negedge clk_mem) begin
    logic port_up;
    logic request_taken;
    logic response_taken;
    logic stalled;
    logic new_request;

    cycle++;
    port_up = rst_mem_n;

    // Transfers of the rising edge just passed
    request_taken = last_valid && last_ready && port_up;
    response_taken = mem_rsp_valid && last_rsp_ready && port_up;

    if (response_taken) begin
      queue_head++;
    end

    if (request_taken) begin
      if (last_write) begin
        // Only the last word of a line has a record count in bits 62:60
        if (last_wdata[62:60] != 3'd0) begin
          line_last[int'(last_addr[23:8])] = int'(last_addr[7:0]);
        end
        storage[last_addr] = last_wdata;
        writes_taken++;
      end else begin
        // Largest overread for each MEM_OUTSTANDING setting, which the scheduler reads in clk_core
        if (line_last.exists(int'(last_addr[23:8]))) begin
          int excess;
          int setting;
          excess = int'(last_addr[7:0]) - line_last[int'(last_addr[23:8])];
          setting = int'(latency_tb.dut.mem_outstanding);
          if (excess > 0 && (!max_excess.exists(setting) || excess > max_excess[setting])) begin
            max_excess[setting] = excess;
            $display("OVERREAD %0d words past the last word, address 0x%06h, MEM_OUTSTANDING %0d", excess,
                     last_addr, setting);
          end
        end
        if (storage.exists(last_addr)) begin
          queue_data[queue_tail % QUEUE_SIZE] = storage[last_addr];
        end else begin
          queue_data[queue_tail % QUEUE_SIZE] = random_word();
          unwritten_reads++;
        end
        if (slow) begin
          queue_due[queue_tail % QUEUE_SIZE] = cycle + 60 + int'($urandom_range(60));
        end else begin
          queue_due[queue_tail % QUEUE_SIZE] = cycle + fixed_latency;
        end
        queue_tail++;
        reads_taken++;
      end
    end

    reads_owed = queue_tail - queue_head;
    if (reads_owed > max_owed) begin
      max_owed = reads_owed;
    end
    if (request_taken && !last_write && reads_owed > request_limit) begin
      fail($sformatf("%0d reads owed, the limit is %0d", reads_owed, request_limit));
    end
    if (reads_owed > READ_FIFO_WORDS || reads_owed >= QUEUE_SIZE) begin
      fail($sformatf("%0d reads owed, more than the read FIFO holds", reads_owed));
    end

    // Port rules
    if (port_up) begin
      up_cycles++;
    end else begin
      up_cycles = 0;
    end
    if (!core_rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end

    stalled = last_valid && !last_ready && port_up;
    new_request = mem_req_valid && !stalled;

    if (!port_up) begin
      if (cycle > SETTLE_CYCLES && (mem_req_valid || mem_rsp_ready)) begin
        fail($sformatf("port in reset but mem_req_valid %0b mem_rsp_ready %0b", mem_req_valid, mem_rsp_ready));
      end
    end else begin
      // Reset synchronizer
      // What is seen here is sampled on the next rising edge, edge up_cycles + 1 after rst_mem_n rose.
      if (up_cycles + 1 < READY_EDGE && (mem_req_valid || mem_rsp_ready)) begin
        fail($sformatf("mem_req_valid %0b mem_rsp_ready %0b on clk_mem edge %0d after rst_mem_n rose, still in reset",
                       mem_req_valid, mem_rsp_ready, up_cycles + 1));
      end
      // mem_rsp_ready is high whenever the port is out of reset, owed responses or not
      if (up_cycles + 1 >= READY_EDGE && !mem_rsp_ready) begin
        fail($sformatf("mem_rsp_ready low on clk_mem edge %0d after rst_mem_n rose, with %0d reads owed", up_cycles + 1,
                       reads_owed));
      end

      if (stalled) begin
        if (!mem_req_valid) begin
          fail($sformatf("request to 0x%06h withdrawn before it was taken", last_addr));
        end else if (mem_req_write !== last_write || mem_req_addr !== last_addr
                     || (last_write && mem_req_wdata !== last_wdata)) begin
          fail($sformatf("request changed before it was taken: write %0b addr %06h data %016h, was %0b %06h %016h",
                         mem_req_write, mem_req_addr, mem_req_wdata, last_write, last_addr, last_wdata));
        end
      end

      // The port is up on the first edge from the fifth on that follows the last owed response
      if (!port_up_known && up_cycles + 1 >= READY_EDGE + 1 && reads_owed == 0) begin
        port_up_known = 1'b1;
        port_up_ns = $realtime + MEM_HALF_NS;
        port_ups++;
      end
    end

    if (core_reset_cycles > CORE_RESET_GRACE_CYCLES) begin
      draining = 1'b1;
    end
    // A read is held to the limit in effect when it was presented
    if (new_request) begin
      request_limit = outstanding_limit;
      if (core_reset_cycles > CORE_RESET_GRACE_CYCLES) begin
        fail($sformatf("new request to 0x%06h while rst_n is low", mem_req_addr));
      end else if (draining && reads_owed > 0) begin
        fail($sformatf("new request to 0x%06h after a reset while %0d reads are still owed", mem_req_addr, reads_owed));
      end
      if (base_check && mem_req_addr[23:19] != base) begin
        fail($sformatf("request to 0x%06h outside MEM_BASE 0x%02h", mem_req_addr, base));
      end
    end
    if (reads_owed == 0 && core_reset_cycles == 0) begin
      draining = 1'b0;
    end

    // First request after a restart: none before the fourth clk_mem edge after the core edge on
    // which its word enters the request FIFO, and one on that edge
    if (request_arms != request_arms_seen) begin
      request_arms_seen = request_arms;
      request_armed = 1'b1;
      request_edge_ns = -1.0;
    end
    if (request_dues != request_dues_seen) begin
      real first_edge;
      request_dues_seen = request_dues;
      first_edge = $realtime - MEM_HALF_NS;
      while (first_edge <= request_due_ns) begin
        first_edge += 2.0 * MEM_HALF_NS;
      end
      request_edge_ns = first_edge + 3.0 * 2.0 * MEM_HALF_NS;
    end
    if (request_armed) begin
      if (request_edge_ns > 0.0 && $realtime + MEM_HALF_NS > request_edge_ns - 0.01) begin
        request_armed = 1'b0;
        first_requests++;
        if (!new_request) begin
          fail($sformatf("no request on the clk_mem edge at %0.3f ns, the fourth after the first word of a restart field",
                         request_edge_ns));
        end
      end else if (new_request) begin
        fail($sformatf("request to 0x%06h before the first word of a restart field can reach the port", mem_req_addr));
        request_armed = 1'b0;
      end
    end

    last_valid = mem_req_valid && port_up;
    last_write = mem_req_write;
    last_addr = mem_req_addr;
    last_wdata = mem_req_wdata;
    last_rsp_ready = mem_rsp_ready;

    // Port reset
    // A probe reset first stops taking requests until nothing is owed. It then leaves reset so that
    // the first core edge after the port comes up (on clk_mem edge 5) is numbered, from the rise
    // of rst_n, 0 modulo 4 for a mark on the first edge that takes it and 1 for a mark one edge
    // early. The first makes the restart meet a core edge on which it may drop with no cycle to
    // spare, so a port one clk_mem edge later would drop the mark. The second makes it just miss
    // one, so a port one clk_mem edge sooner would take the mark.
    if (reset_left > 0) begin
      if (reset_left > 1 || !port_hold) begin
        reset_left--;
      end
      if (reset_left == 0 && aligned != 0
          && core_edge_after($realtime + 9.0 * MEM_HALF_NS) % 4 != (aligned == PROBE_FIRST ? 0 : 1)) begin
        reset_left = 1;
      end
      if (reset_left == 0) begin
        rst_mem_n = 1'b1;
        port_up_known = 1'b0;
      end
    end else if (port_reset_requests != resets_done) begin
      if (align_probe != 0 && !draining_for_reset) begin
        draining_for_reset = 1'b1;
      end
      if (!draining_for_reset || (queue_tail == queue_head && !mem_rsp_valid)) begin
        resets_done++;
        rst_mem_n = 1'b0;
        reset_left = RESET_CYCLES;
        draining = 1'b1;
        aligned = draining_for_reset ? align_probe : 0;
        draining_for_reset = 1'b0;
        port_up_known = 1'b0;
        // Reset together with the core side, the controller drops what it owes
        if (drop_owed) begin
          queue_head = queue_tail;
          mem_rsp_valid = 1'b0;
        end
      end
    end

    // Request side
    mem_req_ready = draining_for_reset ? 1'b0 : int'($urandom_range(99)) < (slow ? 50 : 90);
    last_ready = mem_req_ready;

    // Response side; the controller is not reset with the port, and a presented response stays until taken
    if (mem_rsp_valid && !response_taken) begin
      mem_rsp_valid = 1'b1;
    end else if (queue_tail != queue_head && queue_due[queue_head % QUEUE_SIZE] <= cycle) begin
      mem_rsp_valid = 1'b1;
      mem_rsp_rdata = queue_data[queue_head % QUEUE_SIZE];
    end else begin
      mem_rsp_valid = 1'b0;
      mem_rsp_rdata = quiet ? '0 : random_word();
    end
  end

endmodule
