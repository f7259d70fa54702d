`timescale 1ns/1ps

// Top bench of jyc_top with a fixed read latency and prints of the output lag and of reads past a line
module latency_tb;

  localparam int RECORD_CAPACITY = 1 << 20;
  localparam int EXPECT_CAPACITY = 1 << 20;
  localparam int EVENT_CAPACITY = 1 << 12;
  localparam int FIELD_CAPACITY = 1 << 12;
  localparam int ERROR_LIMIT = 20;
  localparam int INITIAL_RESET_CYCLES = 64;
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 8;
  localparam int EVENT_DELAY = 16;
  localparam int BASE_CHECK_DELAY = 2000;
  localparam int IDLE_GAP = 4096;
  localparam int IDLE_WINDOW_START = 4500;
  localparam int DRAIN_CYCLES = 2000;
  localparam int DEFAULT_OUTSTANDING = 8;
  localparam real MEM_PERIOD_NS = 7.518;

  // A lower MEM_OUTSTANDING binds the reads presented 64 clk_mem cycles after it is written. That is
  // 20 for the settings handshake, and the rest for a read taken from the FIFO under the old limit
  // that still waits behind a stalled request.
  localparam int LIMIT_DELAY_CYCLES = 64;

  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_PORT_RESET = 2;
  localparam int EVENT_BOTH_RESETS = 3;
  localparam int EVENT_SLOW_MEMORY = 4;
  localparam int EVENT_NORMAL_MEMORY = 5;
  localparam int EVENT_BASE_CHECK = 6;
  localparam int EVENT_PORT_UP = 7;

  // A port reset probe presents the field mark at the event on the first edge that takes it, or on
  // the edge before
  localparam int PROBE_FIRST = 1;
  localparam int PROBE_EARLY = 2;

  // Requests after a restart. Core edges are numbered from the rise of rst_n, edge 1 first, and restart
  // drops only on edges numbered 1 modulo 4. The first word of a restart field enters the request FIFO
  // on the first edge numbered 2 modulo 4 that is at least 26 after the edge of the record that closes
  // the word.
  localparam int FIRST_WORD_EDGES = 26;

  // Clocks
  real core_period_ns = 7.272;
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;

  initial begin
    real period;
    period = 7.272;
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #(MEM_PERIOD_NS / 2.0) clk_mem = ~clk_mem;
  end

  // Design
  logic        rst_n = 1'b1;
  logic [9:0]  cin_sample = '0;
  logic [1:0]  cin_tag = '0;
  logic        cin_valid = 1'b0;
  logic        cin_line = 1'b0;
  logic        cin_field = 1'b0;
  logic        cin_odd = 1'b0;
  logic [9:0]  yc_y;
  logic [9:0]  yc_c;
  logic [3:0]  yc_tag;
  logic        yc_valid;
  logic        rst_mem_n;
  logic        mem_req_valid;
  logic        mem_req_ready;
  logic        mem_req_write;
  logic [23:0] mem_req_addr;
  logic [63:0] mem_req_wdata;
  logic        mem_rsp_valid;
  logic        mem_rsp_ready;
  logic [63:0] mem_rsp_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  jyc_top dut (
      .clk_core      (clk_core),
      .rst_n         (rst_n),
      .cin_sample    (cin_sample),
      .cin_tag       (cin_tag),
      .cin_valid     (cin_valid),
      .cin_line      (cin_line),
      .cin_field     (cin_field),
      .cin_odd       (cin_odd),
      .yc_y          (yc_y),
      .yc_c          (yc_c),
      .yc_tag        (yc_tag),
      .yc_valid      (yc_valid),
      .clk_mem       (clk_mem),
      .rst_mem_n     (rst_mem_n),
      .mem_req_valid (mem_req_valid),
      .mem_req_ready (mem_req_ready),
      .mem_req_write (mem_req_write),
      .mem_req_addr  (mem_req_addr),
      .mem_req_wdata (mem_req_wdata),
      .mem_rsp_valid (mem_rsp_valid),
      .mem_rsp_ready (mem_rsp_ready),
      .mem_rsp_rdata (mem_rsp_rdata),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  // Memory
  int          port_reset_requests = 0;
  logic        port_hold = 1'b0;
  logic        slow_memory = 1'b0;
  logic        quiet = 1'b0;
  logic        base_check = 1'b0;
  logic [4:0]  base_value = '0;
  int          outstanding_limit = DEFAULT_OUTSTANDING;
  int          memory_errors;

  // MEM_OUTSTANDING as the bench tracks it
  int          outstanding_write [int];
  int          outstanding_register = DEFAULT_OUTSTANDING;
  int          limit_target = -1;
  real         limit_due_ns = 0.0;
  logic        port_relax = 1'b0;

  // Reset edges, probes and first requests
  int          release_cycle = 0;
  real         first_edge_ns = 0.0;
  int          first_edge = 1;
  logic        drop_owed = 1'b0;
  int          align_probe = 0;
  real         port_up_ns;
  int          port_ups;
  int          first_requests;
  int          probe = 0;
  int          probe_record = -1;
  int          probe_ups = 0;
  int          probe_edge = -1;
  int          request_arms = 0;
  int          request_dues = 0;
  real         request_due_ns = 0.0;
  int          closing_record = -1;

  latency_memory u_memory (
      .clk_mem             (clk_mem),
      .rst_mem_n           (rst_mem_n),
      .core_rst_n          (rst_n),
      .port_reset_requests (port_reset_requests),
      .port_hold           (port_hold),
      .slow                (slow_memory),
      .quiet               (quiet),
      .base_check          (base_check),
      .base                (base_value),
      .outstanding_limit   (outstanding_limit),
      .drop_owed           (drop_owed),
      .align_probe         (align_probe),
      .core_edge_ns        (first_edge_ns),
      .core_period_ns      (core_period_ns),
      .request_arms        (request_arms),
      .request_dues        (request_dues),
      .request_due_ns      (request_due_ns),
      .port_up_ns          (port_up_ns),
      .port_ups            (port_ups),
      .first_requests      (first_requests),
      .mem_req_valid       (mem_req_valid),
      .mem_req_ready       (mem_req_ready),
      .mem_req_write       (mem_req_write),
      .mem_req_addr        (mem_req_addr),
      .mem_req_wdata       (mem_req_wdata),
      .mem_rsp_valid       (mem_rsp_valid),
      .mem_rsp_ready       (mem_rsp_ready),
      .mem_rsp_rdata       (mem_rsp_rdata),
      .error_count         (memory_errors)
  );

  // Case data
  string       case_name = "";
  string       case_dir = "build/latency/cases";
  logic [31:0] stim [RECORD_CAPACITY];
  logic [31:0] events [EVENT_CAPACITY];
  logic [31:0] expected [EXPECT_CAPACITY];
  logic [31:0] fields [FIELD_CAPACITY];
  int          present_cycle [RECORD_CAPACITY];
  int          field_mark [FIELD_CAPACITY];
  real         field_time_ns [FIELD_CAPACITY];
  int          record_count = 0;
  int          event_count = 0;
  int          expect_count = 0;
  int          field_count = 0;
  int          idle_gap_record = -1;
  logic        loaded = 1'b0;

  int errors = 0;
  logic finished = 1'b0;

  // Output checking state
  int   core_cycle = 0;
  int   reset_cycles = 0;
  int   current_field = -1;
  int   current_end = 0;
  int   expect_index = 0;
  int   next_field = 0;
  logic field_overrun = 1'b0;
  logic need_field_start = 1'b1;
  logic restart_pending = 1'b0;
  int   segment_release = 0;
  int   segment_count = 0;
  int   segment_lag = -1;
  logic segment_reported = 1'b0;
  int   records_out = 0;
  int   records_compared = 0;
  int   fields_complete = 0;
  logic [9:0] readback [8];
  int   readback_count = 0;

  // Stimulus state
  typedef enum int {INITIAL_RESET, RUN, CORE_RESET, RELEASE, DRAIN, DONE} stimulus_state_t;
  stimulus_state_t state = INITIAL_RESET;
  int   record_index = 0;
  int   event_index = 0;
  int   last_present = 0;
  real  last_present_ns = 0.0;
  int   state_cycles = 0;
  logic base_arm_pending = 1'b0;
  logic [4:0] base_arm_value = '0;
  int   base_arm_cycle = -1;
  real  idle_start_ns = -1.0;
  real  idle_end_ns = -1.0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, clk_core cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  function automatic int record_gap(input int index);
    return int'(stim[index][31:16]);
  endfunction

  function automatic int start_of_line_8(input int mark);
    int lines;
    lines = 0;
    for (int i = mark; i < record_count; i++) begin
      if (stim[i][12]) begin
        if (lines == 8) begin
          return i;
        end
        lines++;
      end
    end
    return record_count;
  endfunction

  // The end of a field's output records is the start of the next field that is expected on the output
  function automatic int field_end(input int field);
    for (int f = field + 1; f < field_count; f++) begin
      if (fields[f][24]) begin
        return int'(fields[f][23:0]);
      end
    end
    return expect_count;
  endfunction

  // MEM_OUTSTANDING writes that the block accepts, by the record of their second data word. Records
  // count from a field mark after a restart, and a run of packet words breaks at another tag or a line
  // start.
  task automatic find_outstanding_writes();
    logic        accepting;
    logic        idle_enable;
    int          run_length;
    int          next_event;
    logic        core_reset;
    logic        port_reset;
    logic        port_waiting;
    logic [31:0] header;
    logic [31:0] high;
    logic [31:0] low;
    accepting = 1'b0;
    idle_enable = 1'b1;
    run_length = 0;
    next_event = 0;
    port_waiting = port_hold;
    for (int i = 0; i < record_count; i++) begin
      core_reset = 1'b0;
      port_reset = 1'b0;
      while (next_event < event_count && int'(events[next_event][22:0]) == i) begin
        case (int'(events[next_event][31:28]))
          EVENT_CORE_RESET: begin
            core_reset = 1'b1;
          end
          EVENT_PORT_RESET: begin
            port_reset = 1'b1;
          end
          EVENT_BOTH_RESETS: begin
            core_reset = 1'b1;
            port_reset = 1'b1;
          end
          EVENT_PORT_UP: begin
            port_waiting = 1'b0;
          end
          default: begin
          end
        endcase
        next_event++;
      end

      // Nothing acts before a port held from power-up is up
      if (port_waiting) begin
        continue;
      end

      // Restarts. The record presented as a core reset ends meets the synchronizer and is dropped.
      if (core_reset) begin
        accepting = 1'b0;
        idle_enable = 1'b1;
        run_length = 0;
        continue;
      end
      if (port_reset || (i > 0 && record_gap(i) >= IDLE_GAP && idle_enable)) begin
        accepting = 1'b0;
      end
      if (stim[i][13]) begin
        accepting = 1'b1;
      end
      if (!accepting) begin
        run_length = 0;
        continue;
      end

      // Packets
      if (stim[i][11:10] != 2'd3 || stim[i][12]) begin
        run_length = 0;
      end
      if (stim[i][11:10] == 2'd3) begin
        run_length++;
      end
      if (run_length == 3) begin
        run_length = 0;
        header = stim[i - 2];
        high = stim[i - 1];
        low = stim[i];
        if (header[9:8] == 2'd2 && header[1:0] == 2'd0 && high[9:8] == 2'd0 && low[9:8] == 2'd0) begin
          if (header[7:6] == 2'd3 && header[5:2] == 4'd1) begin
            outstanding_write[i] = int'(low[3:0]);
          end
          if (header[7:6] == 2'd0 && header[5:2] == 4'd0) begin
            idle_enable = low[1];
          end
        end
      end
    end
  endtask

  // A higher limit applies at once, a lower one after the delay
  task automatic update_limit(input real from_ns);
    int goal;
    goal = outstanding_register == 0 ? 1 : outstanding_register;
    if (port_relax && goal < DEFAULT_OUTSTANDING) begin
      goal = DEFAULT_OUTSTANDING;
    end
    if (goal >= outstanding_limit) begin
      outstanding_limit = goal;
      limit_target = -1;
    end else begin
      limit_target = goal;
      limit_due_ns = from_ns + real'(LIMIT_DELAY_CYCLES) * MEM_PERIOD_NS;
    end
  endtask

  initial begin
    int cycles;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL: no +case=NAME given");
      $finish;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    // The workload holds its inputs at 0 between records so that its power windows see only the design
    quiet = case_name == "workload";

    for (int i = 0; i < RECORD_CAPACITY; i++) begin
      stim[i] = '1;
      present_cycle[i] = -1;
    end
    for (int i = 0; i < EXPECT_CAPACITY; i++) begin
      expected[i] = '1;
    end
    for (int i = 0; i < EVENT_CAPACITY; i++) begin
      events[i] = '1;
    end
    for (int i = 0; i < FIELD_CAPACITY; i++) begin
      fields[i] = '1;
      field_mark[i] = -1;
      field_time_ns[i] = -1.0;
    end

    $readmemh({case_dir, "/", case_name, "/stim.memh"}, stim);
    $readmemh({case_dir, "/", case_name, "/events.memh"}, events);
    $readmemh({case_dir, "/", case_name, "/expect.memh"}, expected);
    $readmemh({case_dir, "/", case_name, "/fields.memh"}, fields);

    while (record_count < RECORD_CAPACITY && stim[record_count][15] == 1'b0) begin
      record_count++;
    end
    while (event_count < EVENT_CAPACITY && events[event_count] != '1) begin
      event_count++;
    end
    while (expect_count < EXPECT_CAPACITY && expected[expect_count][31:27] == '0) begin
      expect_count++;
    end
    while (field_count < FIELD_CAPACITY && fields[field_count] != '1) begin
      field_count++;
    end

    // Case sanity
    if (record_count == 0 || expect_count == 0 || field_count == 0) begin
      fail($sformatf("case %s is missing or empty: %0d records, %0d expected, %0d fields",
                     case_name, record_count, expect_count, field_count));
    end
    if (record_count == RECORD_CAPACITY || expect_count == EXPECT_CAPACITY
        || event_count == EVENT_CAPACITY || field_count == FIELD_CAPACITY) begin
      fail($sformatf("case %s does not fit the bench arrays", case_name));
    end
    begin
      int marks;
      marks = 0;
      for (int i = 0; i < record_count; i++) begin
        if (stim[i][13]) begin
          if (marks < FIELD_CAPACITY) begin
            field_mark[marks] = i;
          end
          marks++;
        end
        if (record_gap(i) >= IDLE_GAP) begin
          idle_gap_record = i;
        end
      end
      if (marks != field_count) begin
        fail($sformatf("case %s has %0d field marks but %0d field entries", case_name, marks, field_count));
      end
    end
    for (int f = 0; f < field_count; f++) begin
      if (fields[f][24] && int'(fields[f][23:0]) > expect_count) begin
        fail($sformatf("field %0d starts at record %0d, past the %0d expected records", f, fields[f][23:0],
                       expect_count));
      end
    end
    for (int e = 0; e < event_count; e++) begin
      if (int'(events[e][22:0]) > record_count || (e > 0 && events[e][22:0] < events[e - 1][22:0])) begin
        fail($sformatf("event %0d at record %0d is out of order", e, events[e][22:0]));
      end
    end
    if (errors > 0) begin
      $display("BENCH FAIL: case %s could not be read", case_name);
      $finish;
    end

    // A case with a port-up event holds the port in reset from power-up until that event
    for (int e = 0; e < event_count; e++) begin
      if (int'(events[e][31:28]) == EVENT_PORT_UP) begin
        port_hold = 1'b1;
      end
    end
    find_outstanding_writes();

    cycles = INITIAL_RESET_CYCLES + DRAIN_CYCLES + event_count * (RESET_CYCLES + EVENT_DELAY);
    for (int i = 0; i < record_count; i++) begin
      cycles += record_gap(i);
    end
    $display("case %s: %0d records, %0d events, %0d expected records, %0d fields, %0d MEM_OUTSTANDING writes",
             case_name, record_count, event_count, expect_count, field_count, outstanding_write.num());
    loaded = 1'b1;

    // Watchdog
    #(core_period_ns * (real'(cycles) * 1.25 + 10000.0));
    fail($sformatf("watchdog: the run did not end within %0d cycles", cycles));
    finish_run();
  end

  task automatic close_field();
    int expected_records;
    if (current_field < 0) begin
      return;
    end
    expected_records = current_end - int'(fields[current_field][23:0]);
    if (expect_index == current_end) begin
      fields_complete++;
    end else if (!fields[current_field][25]) begin
      fail($sformatf("field %0d came out with %0d of its %0d records", current_field,
                     expect_index - int'(fields[current_field][23:0]), expected_records));
    end
    current_field = -1;
  endtask

  task automatic open_field();
    int f;
    f = next_field;
    while (f < field_count && !fields[f][24]) begin
      f++;
    end
    if (f >= field_count) begin
      fail("a field start came out after the last expected field");
      need_field_start = 1'b1;
      return;
    end
    if (restart_pending && !fields[f][26]) begin
      fail($sformatf("first field out after a reset is field %0d, which is not the restart field", f));
    end
    if (fields[f][26] || next_field == 0) begin
      segment_release = start_of_line_8(field_mark[f]);
      segment_count = 0;
      segment_lag = -1;
      segment_reported = 1'b0;
    end
    current_field = f;
    current_end = field_end(f);
    expect_index = int'(fields[f][23:0]);
    next_field = f + 1;
    field_overrun = 1'b0;
    need_field_start = 1'b0;
    restart_pending = 1'b0;
  endtask

  task automatic check_lag();
    int release_index;
    int lag;
    release_index = segment_release + segment_count;
    if (yc_tag[2] && release_index < record_count && present_cycle[release_index] >= 0) begin
      $display("LINELAG field %0d lag %0d", current_field, core_cycle - present_cycle[release_index]);
    end
    segment_count++;
    if (segment_reported) begin
      return;
    end
    if (release_index >= record_count || present_cycle[release_index] < 0) begin
      fail($sformatf("output record %0d of the segment left before the input record %0d that releases it",
                     segment_count - 1, release_index));
      segment_reported = 1'b1;
      return;
    end
    lag = core_cycle - present_cycle[release_index];
    if (segment_lag < 0) begin
      segment_lag = lag;
      $display("LAG field %0d lag %0d", current_field, lag);
    end else if (lag != segment_lag) begin
      fail($sformatf("field %0d record %0d left %0d cycles after input record %0d that released it, earlier ones %0d",
                     current_field, expect_index, lag, release_index, segment_lag));
      segment_reported = 1'b1;
    end
  endtask

  function automatic logic [9:0] clamp_sample(input int value);
    return value < 0 ? 10'd0 : value > 1023 ? 10'd1023 : 10'(value);
  endfunction

  task automatic check_record();
    logic [31:0] word;
    records_out++;
    if (yc_tag[3]) begin
      close_field();
      open_field();
    end else if (need_field_start || current_field < 0) begin
      fail($sformatf("record y 0x%03h c 0x%03h tag 0x%h came out without a field start before it", yc_y, yc_c,
                     yc_tag));
      need_field_start = 1'b1;
      return;
    end
    if (current_field < 0) begin
      return;
    end

    check_lag();

    if (expect_index >= current_end) begin
      if (!field_overrun) begin
        fail($sformatf("field %0d has more than its %0d records", current_field,
                       current_end - int'(fields[current_field][23:0])));
      end
      field_overrun = 1'b1;
      return;
    end

    word = expected[expect_index];
    if (word[26]) begin
      // Only the sum of Y and C is given: Y = clamp(s - C), with s in the expected Y
      if (yc_tag != word[23:20] || yc_y != clamp_sample(int'(word[9:0]) - int'($signed(yc_c)))) begin
        fail($sformatf("field %0d record %0d: y 0x%03h c 0x%03h tag 0x%h, expected y + c = 0x%03h and tag 0x%h",
                       current_field, expect_index, yc_y, yc_c, yc_tag, word[9:0], word[23:20]));
      end
    end else if (word[24]) begin
      // A don't-care record gives in place of C the bits of Y that are still known
      if (yc_tag != word[23:20]) begin
        fail($sformatf("field %0d record %0d: tag 0x%h, expected 0x%h", current_field, expect_index, yc_tag,
                       word[23:20]));
      end else if (yc_tag[1:0] == 2'd3 && (yc_y[9:8] != 2'd0 || yc_c != '0)) begin
        fail($sformatf("field %0d record %0d: read data y 0x%03h c 0x%03h, expected 0 in y[9:8] and c",
                       current_field, expect_index, yc_y, yc_c));
      end else if (((yc_y[7:0] ^ word[7:0]) & word[17:10]) != '0) begin
        fail($sformatf("field %0d record %0d: read data 0x%02h, expected 0x%02h in the bits of 0x%02h",
                       current_field, expect_index, yc_y[7:0], word[7:0] & word[17:10], word[17:10]));
      end else if (word[17:10] != '0) begin
        $display("field %0d record %0d: read data 0x%02h, known bits 0x%02h as expected", current_field,
                 expect_index, yc_y[7:0], word[17:10]);
      end
    end else if (yc_y != word[9:0] || yc_c != word[19:10] || yc_tag != word[23:20]) begin
      fail($sformatf("field %0d record %0d: y 0x%03h c 0x%03h tag 0x%h, expected y 0x%03h c 0x%03h tag 0x%h",
                     current_field, expect_index, yc_y, yc_c, yc_tag, word[9:0], word[19:10], word[23:20]));
    end
    if (word[25] && readback_count < 8) begin
      readback[readback_count] = yc_y;
      readback_count++;
    end
    expect_index++;
    records_compared++;
  endtask

  task automatic check_outputs();
    if (!rst_n) begin
      reset_cycles++;
      if (core_cycle > SETTLE_CYCLES && yc_valid) begin
        fail("yc_valid high while rst_n is low");
      end
      if (reset_cycles > SETTLE_CYCLES && (yc_y != '0 || yc_c != '0 || yc_tag != '0)) begin
        fail($sformatf("Y/C out not 0 while rst_n is low: y 0x%03h c 0x%03h tag 0x%h", yc_y, yc_c, yc_tag));
      end
      return;
    end
    reset_cycles = 0;

    if (!yc_valid) begin
      if (yc_y != '0 || yc_c != '0 || yc_tag != '0) begin
        fail($sformatf("Y/C out not 0 without yc_valid: y 0x%03h c 0x%03h tag 0x%h", yc_y, yc_c, yc_tag));
      end
      return;
    end
    check_record();
  endtask

  task automatic present(input int index);
    logic [31:0] word;
    word = stim[index];
    cin_valid = 1'b1;
    cin_sample = word[9:0];
    cin_tag = word[11:10];
    cin_line = word[12];
    cin_field = word[13];
    cin_odd = word[14];
    present_cycle[index] = core_cycle;
    if (outstanding_write.exists(index)) begin
      outstanding_register = outstanding_write[index];
      update_limit($realtime + core_period_ns / 2.0);
    end
    // After a port reset the clk_mem copy starts from its reset value until the restart resends it
    if (port_relax && word[13] && rst_mem_n) begin
      port_relax = 1'b0;
      update_limit($realtime);
    end
    if (word[13]) begin
      for (int f = 0; f < field_count; f++) begin
        if (field_mark[f] == index) begin
          field_time_ns[f] = $realtime;
          if (fields[f][26]) begin
            closing_record = closing_of(index);
            request_arms++;
          end
        end
      end
    end
    if (index == closing_record) begin
      int edge_now;
      int edge_due;
      edge_now = core_cycle - release_cycle + 1;
      edge_due = edge_now + FIRST_WORD_EDGES;
      while (edge_due % 4 != 2) begin
        edge_due++;
      end
      request_due_ns = $realtime + core_period_ns / 2.0 + real'(edge_due - edge_now) * core_period_ns;
      request_dues++;
      closing_record = -1;
    end
    if (index == idle_gap_record) begin
      idle_start_ns = last_present_ns + IDLE_WINDOW_START * core_period_ns;
      idle_end_ns = $realtime;
    end
    if (base_arm_pending) begin
      base_arm_pending = 1'b0;
      base_arm_cycle = core_cycle + BASE_CHECK_DELAY;
    end
    last_present = core_cycle;
    last_present_ns = $realtime;
    record_index++;
  endtask

  // The record that closes the first DRAM word of a field: its sixth, or the start of line 1
  function automatic int closing_of(input int mark);
    for (int i = mark + 1; i <= mark + 5; i++) begin
      if (i >= record_count || stim[i][13]) begin
        return -1;
      end
      if (stim[i][12]) begin
        return i;
      end
    end
    return mark + 5 < record_count ? mark + 5 : -1;
  endfunction

  task automatic release_core();
    rst_n = 1'b1;
    release_cycle = core_cycle;
    first_edge_ns = $realtime + core_period_ns / 2.0;
  endtask

  // The edge on which a probe mark is presented, once the port is up
  task automatic find_probe_edge();
    int port_edge;
    int change_edge;
    port_edge = int'($floor((port_up_ns - first_edge_ns) / core_period_ns)) + 2;
    change_edge = port_edge + 5;
    while (change_edge % 4 != 1) begin
      change_edge++;
    end
    probe_edge = change_edge - 4;
    if (probe == PROBE_EARLY) begin
      probe_edge--;
      $display("port reset probe: port up before clk_core edge %0d, field mark %0d on edge %0d, one early", port_edge,
               probe_record, probe_edge);
    end else begin
      $display("port reset probe: port up before clk_core edge %0d, field mark %0d on edge %0d, the first", port_edge,
               probe_record, probe_edge);
    end
  endtask

  // Between records the other inputs carry noise, which the design must ignore
  task automatic drive_idle();
    cin_valid = 1'b0;
    if (quiet) begin
      cin_sample = '0;
      cin_tag = '0;
      cin_line = 1'b0;
      cin_field = 1'b0;
      cin_odd = 1'b0;
    end else begin
      {cin_sample, cin_tag, cin_line, cin_field, cin_odd} = 15'($urandom());
    end
  endtask

  function automatic logic events_waiting();
    return event_index < event_count && int'(events[event_index][22:0]) == record_index;
  endfunction

  // Events in the gap before the current record
  task automatic run_events(output logic core_reset);
    core_reset = 1'b0;
    while (events_waiting()) begin
      case (int'(events[event_index][31:28]))
        EVENT_CORE_RESET: begin
          core_reset = 1'b1;
          first_edge = int'(events[event_index][27:23]);
        end
        EVENT_PORT_RESET: begin
          probe = int'(events[event_index][27:23]);
          if (probe != 0) begin
            if (!stim[record_index][13]) begin
              fail($sformatf("port reset probe at record %0d, which is not a field mark", record_index));
            end
            probe_record = record_index;
            probe_ups = port_ups;
            probe_edge = -1;
          end
          align_probe = probe;
          drop_owed = 1'b0;
          port_reset_requests++;
          restart_pending = 1'b1;
          port_relax = 1'b1;
          update_limit($realtime);
        end
        EVENT_BOTH_RESETS: begin
          core_reset = 1'b1;
          first_edge = int'(events[event_index][27:23]);
          align_probe = 0;
          drop_owed = 1'b1;
          port_reset_requests++;
          port_relax = 1'b1;
          update_limit($realtime);
        end
        EVENT_SLOW_MEMORY: begin
          slow_memory = 1'b1;
        end
        EVENT_NORMAL_MEMORY: begin
          slow_memory = 1'b0;
        end
        EVENT_BASE_CHECK: begin
          base_arm_pending = 1'b1;
          base_arm_value = events[event_index][27:23];
        end
        EVENT_PORT_UP: begin
          if (rst_mem_n || field_time_ns[0] < 0.0) begin
            fail("the port-up event does not come after the first field mark with the port in reset");
          end
          $display("rst_mem_n released %0.1f ns after the first field mark", $realtime - field_time_ns[0]);
          port_hold = 1'b0;
          restart_pending = 1'b1;
        end
        default: begin
          fail($sformatf("event %0d has unknown kind %0d", event_index, events[event_index][31:28]));
        end
      endcase
      event_index++;
    end
    if (core_reset) begin
      rst_n = 1'b0;
      restart_pending = 1'b1;
      need_field_start = 1'b1;
      outstanding_register = DEFAULT_OUTSTANDING;
      update_limit($realtime + real'(RESET_CYCLES) * core_period_ns);
    end
  endtask

  // Start high and fall at once, so that flops on gated clocks see an edge of their asynchronous reset
  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  task automatic drive_stimulus();
    logic core_reset;
    state_cycles++;
    case (state)
      INITIAL_RESET: begin
        drive_idle();
        if (state_cycles == INITIAL_RESET_CYCLES) begin
          release_core();
          last_present = core_cycle;
          last_present_ns = $realtime;
          state = RUN;
        end
      end

      RUN: begin
        drive_idle();
        if (record_index >= record_count) begin
          state = DRAIN;
          state_cycles = 0;
        end else begin
          if (events_waiting() && core_cycle >= last_present + EVENT_DELAY) begin
            run_events(core_reset);
            if (core_reset) begin
              state = CORE_RESET;
              state_cycles = 0;
            end
          end
          if (state == RUN && record_index == probe_record) begin
            if (probe_edge < 0 && port_ups != probe_ups) begin
              find_probe_edge();
            end
            if (probe_edge >= 0 && core_cycle - release_cycle + 1 >= probe_edge) begin
              if (core_cycle - release_cycle + 1 > probe_edge || core_cycle < last_present + 8) begin
                fail($sformatf("probe mark %0d cannot be presented on clk_core edge %0d", record_index, probe_edge));
              end
              present(record_index);
              probe_record = -1;
            end
          end else if (state == RUN && !events_waiting()
                       && core_cycle >= last_present + record_gap(record_index)) begin
            present(record_index);
          end
        end
      end

      // The first record after the reset comes on the edge that its event gives, edge 1 by default
      CORE_RESET: begin
        drive_idle();
        if (state_cycles == RESET_CYCLES) begin
          release_core();
          state = RELEASE;
        end
        if (state == RELEASE && first_edge <= 1) begin
          state = RUN;
          present(record_index);
        end
      end

      RELEASE: begin
        drive_idle();
        if (core_cycle - release_cycle + 1 == first_edge) begin
          state = RUN;
          present(record_index);
        end
      end

      DRAIN: begin
        drive_idle();
        if (state_cycles == DRAIN_CYCLES) begin
          state = DONE;
          finish_run();
        end
      end

      default: begin
      end
    endcase

    if (limit_target >= 0 && $realtime >= limit_due_ns) begin
      outstanding_limit = limit_target;
      limit_target = -1;
    end

    if (base_arm_cycle >= 0 && core_cycle >= base_arm_cycle) begin
      base_arm_cycle = -1;
      base_check = 1'b1;
      base_value = base_arm_value;
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;

    close_field();
    for (int f = next_field; f < field_count; f++) begin
      if (fields[f][24] && !fields[f][25]) begin
        fail($sformatf("field %0d never came out", f));
      end
    end
    if (records_compared == 0) begin
      fail("no output record was compared");
    end
    if (first_requests != request_dues || request_dues == 0) begin
      fail($sformatf("%0d restart fields gave a first request to check, %0d were checked", request_dues, first_requests));
    end
    if (probe_record >= 0) begin
      fail($sformatf("probe mark %0d was never presented", probe_record));
    end

    if (readback_count > 0 || case_name == "workload") begin
      report_search_rate();
    end
    if (case_name == "workload") begin
      report_power_windows();
    end

    $display("case %s: %0d records out, %0d compared, %0d fields complete", case_name, records_out,
             records_compared, fields_complete);
    $display("memory: %0d writes, %0d reads (%0d of unwritten words), at most %0d reads owed, %0d first requests on their edge, %0d errors",
             u_memory.writes_taken, u_memory.reads_taken, u_memory.unwritten_reads, u_memory.max_owed, first_requests,
             memory_errors);
    if (errors + memory_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + memory_errors);
    end
    $finish;
  endtask

  task automatic report_search_rate();
    logic [15:0] blocks;
    logic [15:0] busy;
    real msps;
    if (readback_count != 4) begin
      fail($sformatf("%0d read-back words came out, expected 4 (PERF_BLOCKS and PERF_BUSY)", readback_count));
      return;
    end
    blocks = {readback[0][7:0], readback[1][7:0]};
    busy = {readback[2][7:0], readback[3][7:0]};
    if (blocks[15] || busy[15] || busy == '0) begin
      fail($sformatf("PERF_BLOCKS 0x%04h and PERF_BUSY 0x%04h give no search rate", blocks, busy));
      return;
    end
    msps = 256.0 * real'(blocks) / (real'(busy) * 16.0 * core_period_ns * 1.0e-3);
    $display("PERF_BLOCKS %0d PERF_BUSY %0d", blocks, busy);
    $display("FIGURE search_msps %0.3f", msps);
  endtask

  task automatic report_power_windows();
    if (field_count < 5 || field_time_ns[3] < 0.0 || field_time_ns[4] < 0.0) begin
      fail("the workload has no field 3 for the power window");
    end else begin
      $display("FIGURE full_start_ns %0.3f", field_time_ns[3]);
      $display("FIGURE full_end_ns %0.3f", field_time_ns[4]);
    end
    if (idle_start_ns < 0.0 || idle_end_ns <= idle_start_ns) begin
      fail("the workload has no idle gap for the power window");
    end else begin
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    end
  endtask

  // Outputs are checked and inputs driven on the falling edge, half a cycle away from the edges of the design
  always @(negedge clk_core) begin
    core_cycle++;
    if (loaded && !finished) begin
      check_outputs();
      drive_stimulus();
      if (errors + memory_errors >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", errors + memory_errors);
        finish_run();
      end
    end
  end

endmodule
