// Unit test of mem_sched: DRAM traffic, output stream, fill packing and row order
`timescale 1ps/1ps

module mem_sched_tb;

    localparam int FIELDS = 5;
    localparam int ACTIVE [FIELDS] = '{6, 17, 7, 17, 6};
    localparam int BLANK_TOP = 3;
    localparam int BLANK_BOTTOM = 3;
    localparam int BLANK_LENGTH = 40;
    localparam int TRAILING_LINES = 30;
    localparam int OUTPUT_LAG = 12;

    typedef struct {
        logic [63:0] data;
        logic        line_start;
        logic        field_start;
    } out_word_t;

    typedef struct {
        int dx;
        int dy;
        int rating;
        bit ok;
    } vector_t;

    logic            clk = 1'b0;
    logic            rst_n = 1'b0;
    logic            scan_en = 1'b0;
    logic            restart = 1'b0;

    logic            wr_toggle = 1'b0;
    logic [1:0]      wr_field = '0;
    logic [8:0]      wr_line = '0;
    logic [7:0]      wr_word = '0;
    logic [63:0]     wr_data = '0;
    logic            ld_toggle = 1'b0;
    logic [8:0]      ld_line = '0;
    logic            ld_active = 1'b0;
    logic [8:0]      ld_active_index = '0;
    logic            fd_toggle = 1'b0;
    logic [8:0]      fd_count = '0;
    logic            fs_toggle = 1'b0;
    logic [4:0]      mem_base = 5'h0b;
    logic [3:0]      mem_outstanding = 4'd15;

    logic            or_toggle;
    logic [63:0]     or_data;
    logic            or_line_start;
    logic            or_field_start;
    logic            or_ack_toggle = 1'b0;
    logic            op_toggle = 1'b0;
    logic [8:0]      op_active_index = '0;
    logic [1:0]      op_field = '0;
    logic            op_field_done = 1'b0;

    logic [3:0]      fill_valid;
    logic            fill_kind;
    logic [4:0]      fill_slot;
    logic [3:0][5:0] fill_word;
    logic [63:0]     fill_data;
    logic            vec_prev_valid;
    logic [3:0]      vec_prev_block;
    logic [3:0][5:0] vec_prev_dx;
    logic [3:0][2:0] vec_prev_dy;
    logic [3:0]      vec_prev_ok;
    logic [3:0]      vec_new_toggle = '0;
    logic [3:0][3:0] vec_new_block = '0;
    logic [3:0][5:0] vec_new_dx = '0;
    logic [3:0][2:0] vec_new_dy = '0;
    logic [3:0][3:0] vec_new_rating = '0;
    logic [3:0]      vec_new_ok = '0;
    logic            search_overrun_toggle = 1'b0;
    logic            blk_row_start;
    logic            blk_row_buffer;
    logic [4:0]      blk_row_slot;
    logic            blk_field_start;
    logic            blk_ref_valid;
    logic            blk_abort;
    logic            ref_valid;

    logic            req_valid;
    logic            req_ready = 1'b0;
    logic            req_almost_full = 1'b0;
    logic            req_write;
    logic [23:0]     req_addr;
    logic [63:0]     req_wdata;
    logic            rsp_valid = 1'b0;
    logic [63:0]     rsp_data = '0;
    logic            rsp_ready;
    logic            fifo_up = 1'b0;

    int errors = 0;
    longint cycle = 0;

    // clk stops low while clock_run is 0, as behind a closed root gate, and free_clk runs on
    // in phase with it
    logic clock_run = 1'b1;
    logic free_clk = 1'b0;

    always #7272ps clk = clock_run ? !clk : 1'b0;
    always #7272ps free_clk = !free_clk;

    logic [1:0]      buf_row_valid;
    logic [1:0][1:0] buf_row_field;
    logic [1:0][6:0] buf_row_number;

    mem_sched dut (
        .clk_queue (clk),
        .*
    );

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

    always @(posedge clk) unit_edges <= unit_edges + 1;

`define GROUP_CHECK(NAME, WIDTH, COND, VALUE, TARGET) \
    logic [WIDTH-1:0] NAME``_expect; \
    logic NAME``_armed = 1'b0; \
    logic NAME``_was_loading = 1'b0; \
    always @(posedge clk or negedge rst_n) begin \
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

    for (genvar i = 0; i < 8; i++) begin : g_out_word_check
        `GROUP_CHECK(out_word, 64, dut.out_push && dut.out_write == 3'(i), dut.rsp_data, dut.out_words[i])
    end

    `GROUP_CHECK(or_word, 67, dut.out_send && !dut.flush,
                 {!or_toggle, dut.out_next_start, dut.out_next_start & dut.out_head[63], dut.out_head},
                 {or_toggle, or_line_start, or_field_start, or_data})
    `GROUP_CHECK(read_data, 64, dut.u_vector_store.pending, dut.u_vector_store.macro_data, dut.u_vector_store.read_data)
    `GROUP_CHECK(vec_prev, 8, dut.store_read_valid, {dut.block_delay[1], dut.lane_ok}, {vec_prev_block, vec_prev_ok})
    `GROUP_CHECK(row_start, 5, dut.row_done, dut.row_slot, blk_row_slot)
    `GROUP_CHECK(fill_word, 24, dut.u_fill_pack.word_out, dut.u_fill_pack.stripe_word, fill_word)
    `GROUP_CHECK(gather, 50, dut.u_fill_pack.emit, {dut.u_fill_pack.sample, dut.u_fill_pack.gather[4:1]}, dut.u_fill_pack.gather)
    `GROUP_CHECK(word_samples, 50, dut.u_fill_pack.accept,
                 {dut.rsp_data[57:48], dut.rsp_data[45:36], dut.rsp_data[33:24], dut.rsp_data[21:12], dut.rsp_data[9:0]},
                 dut.u_fill_pack.word_samples)

    // Wake: the unit's clock stops for 50 cycles once 200 output words have been checked
    initial begin
        wait (out_checked == 200);
        @(negedge free_clk);
        clock_run = 1'b0;
        repeat (50) @(negedge free_clk);
        wake_edge = unit_edges;
        clock_run = 1'b1;
    end

    task automatic fail(string message);
        if (errors < 30) begin
            $display("FAIL at cycle %0d: %s", cycle, message);
        end
        errors++;
    endtask

    // ------------------------------------------------------------------
    // Picture and stream

    function automatic int sample_value(int field, int line, int x);
        return (field * 389 + line * 97 + x * 13 + ((x * x) >> 5)) % 1024;
    endfunction

    function automatic int pad_line(int y, int count);
        if (y < 0) begin
            y = (-y) % 2;
        end
        if (y > count - 1) begin
            y = count - 2 + (y - count) % 2;
        end
        return y;
    endfunction

    function automatic int pad_position(int x);
        if (x < 0) begin
            return ((x % 4) + 4) % 4;
        end else if (x > 767) begin
            return 764 + x % 4;
        end
        return x;
    endfunction

    function automatic logic [63:0] window_word(int field, int line, int stripe, int v);
        logic [63:0] word = '0;
        for (int j = 0; j < 6; j++) begin
            word[10*j +: 10] = 10'(sample_value(field, line, pad_position(192 * stripe - 16 + 6 * v + j)));
        end
        return word;
    endfunction

    function automatic int front_blanking(int line);
        return 3 + (line * 7) % 11;
    endfunction

    // Records of every stream line: {tag, sample}
    logic [11:0] records [$];
    bit          record_line_start [$];
    bit          record_field_start [$];
    int          line_first_record [FIELDS][64];
    int          active_stream_line [FIELDS][32];

    initial begin
        int lines;
        int c;
        bit active;
        int length;
        logic [1:0] tag;
        int value;

        for (int f = 0; f < FIELDS; f++) begin
            lines = BLANK_TOP + ACTIVE[f] + ((f == FIELDS - 1) ? TRAILING_LINES : BLANK_BOTTOM);
            for (int n = 0; n < lines; n++) begin
                c = n - BLANK_TOP;
                active = (c >= 0 && c < ACTIVE[f]);
                length = active ? front_blanking(c) + 768 + 9 : BLANK_LENGTH;
                if (active) begin
                    active_stream_line[f][c] = n;
                end
                for (int i = 0; i < length; i++) begin
                    if (active && i >= front_blanking(c) && i < front_blanking(c) + 768) begin
                        tag = 2'd2;
                        value = sample_value(f, c, i - front_blanking(c));
                    end else begin
                        tag = 2'($urandom_range(2));
                        tag = (tag == 2'd2) ? 2'd3 : tag;
                        value = int'($urandom_range(1023));
                    end
                    records.push_back({tag, 10'(value)});
                    record_line_start.push_back(i == 0);
                    record_field_start.push_back(i == 0 && n == 0);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Input stream as stream_in sends it: records every second clk_div4 cycle, and the
    // line and field events one per free clk_div4 cycle in order

    bit          phase = 1'b0;
    bit          take_cycle = 1'b0;
    int          record_index = 0;
    bit          open = 1'b0;
    int          field = -1;
    int          line = 0;
    int          word_index = 0;
    int          word_fill = 0;
    logic [59:0] word_records;
    bit          line_active = 1'b0;
    int          active_count = 0;
    bit          seen_active = 1'b0;
    bit          fd_sent = 1'b0;
    int          stream_line = -1;
    int          event_kind [$];
    int          event_value [$];
    out_word_t   line_words [$];
    out_word_t   expected_out [$];
    logic [87:0] expected_writes [$];
    longint      ld_cycle [FIELDS][32];
    longint      fd_cycle [FIELDS];
    longint      op_cycle [FIELDS][32];
    longint      done_cycle [FIELDS];
    int          field_first [FIELDS];
    logic [4:0]  field_base [FIELDS];
    int          write_field_of_buffer [4];
    bit          line_written [4][512];

    localparam int EVENT_LD = 0;
    localparam int EVENT_FD = 1;
    localparam int EVENT_FS = 2;

    task automatic emit_word(bit last);
        logic [63:0] word;
        word = {line == 0, last ? 3'(word_fill) : 3'd0, word_records};
        for (int e = word_fill; e < 5; e++) begin
            word[12*e +: 12] = '0;
        end
        wr_toggle <= !wr_toggle;
        wr_field  <= 2'(field);
        wr_line   <= 9'(line);
        wr_word   <= 8'(word_index);
        wr_data   <= word;
        expected_writes.push_back({field_base[field], 2'(field), 9'(line), 8'(word_index), word});
        line_words.push_back('{word, word_index == 0, word_index == 0 && line == 0});
    endtask

    task automatic close_line();
        emit_word(1'b1);
        foreach (line_words[i]) begin
            expected_out.push_back(line_words[i]);
        end
        line_words.delete();
        event_kind.push_back(EVENT_LD);
        event_value.push_back(line);
        if (!line_active && seen_active && !fd_sent) begin
            event_kind.push_back(EVENT_FD);
            event_value.push_back(active_count);
            fd_sent = 1'b1;
        end
    endtask

    // Output progress, a fixed number of stream lines behind the input
    task automatic report_output();
        for (int f = 0; f <= field && f < FIELDS; f++) begin
            for (int c = 0; c < ACTIVE[f]; c++) begin
                if (op_cycle[f][c] < 0 && field_first[f] + active_stream_line[f][c] + OUTPUT_LAG <= stream_line) begin
                    op_toggle       <= !op_toggle;
                    op_field        <= 2'(f);
                    op_active_index <= 9'(c);
                    op_cycle[f][c] = cycle;
                    if (c == ACTIVE[f] - 1) begin
                        op_field_done <= !op_field_done;
                        done_cycle[f] = cycle;
                    end
                    return;
                end
            end
        end
    endtask

    initial begin
        foreach (op_cycle[f, c]) begin
            op_cycle[f][c] = -1;
            ld_cycle[f][c] = -1;
        end
        foreach (done_cycle[f]) begin
            done_cycle[f] = -1;
            fd_cycle[f] = -1;
        end
        foreach (write_field_of_buffer[b]) begin
            write_field_of_buffer[b] = -1;
        end
    end

    always @(posedge clk) begin
        logic [11:0] record;
        bit active;
        int kind;
        int value;

        cycle++;
        phase <= !phase;
        if (rst_n && fifo_up && phase) begin
            take_cycle <= !take_cycle;
            if (take_cycle && record_index < records.size()) begin
                record = records[record_index];
                active = (record[11:10] == 2'd2);
                if (record_field_start[record_index]) begin
                    if (open) begin
                        close_line();
                        if (!fd_sent && seen_active) begin
                            event_kind.push_back(EVENT_FD);
                            event_value.push_back(active_count);
                        end
                    end
                    event_kind.push_back(EVENT_FS);
                    event_value.push_back(0);
                    open = 1'b1;
                    field++;
                    field_first[field] = stream_line + 1;
                    field_base[field] = mem_base;
                    line = -1;
                    active_count = 0;
                    seen_active = 1'b0;
                    fd_sent = 1'b0;
                    line_active = 1'b0;
                end
                if (record_line_start[record_index]) begin
                    if (line >= 0) begin
                        close_line();
                    end
                    if (line_active) begin
                        active_count++;
                    end
                    line++;
                    stream_line++;
                    word_index = 0;
                    word_fill = 0;
                    line_active = 1'b0;
                    for (int n = 0; n < 512; n++) begin
                        if (line == 0) begin
                            line_written[field % 4][n] = 1'b0;
                        end
                    end
                    write_field_of_buffer[field % 4] = field;
                end else if (word_fill == 5) begin
                    emit_word(1'b0);
                    word_index++;
                    word_fill = 0;
                end
                word_records[12*word_fill +: 12] = record;
                word_fill++;
                line_active |= active;
                seen_active |= active;
                record_index++;
            end else if (!take_cycle && event_kind.size() > 0) begin
                kind = event_kind.pop_front();
                value = event_value.pop_front();
                case (kind)
                    EVENT_LD: begin
                        ld_toggle       <= !ld_toggle;
                        ld_line         <= 9'(value);
                        ld_active       <= line_active_of(value);
                        ld_active_index <= 9'(value - BLANK_TOP);
                        if (line_active_of(value)) begin
                            ld_cycle[field_of_event()][value - BLANK_TOP] = cycle;
                        end
                    end
                    EVENT_FD: begin
                        fd_toggle <= !fd_toggle;
                        fd_count  <= 9'(value);
                        fd_cycle[field_of_event()] = cycle;
                    end
                    default: begin
                        fs_toggle <= !fs_toggle;
                    end
                endcase
            end
            if (!take_cycle) begin
                report_output();
            end
        end
    end

    // Line and field events refer to the field that was open when they were queued. Since
    // the next field's first line closes only much later, the field still open is the
    // queued one unless a field start is waiting behind the event.
    function automatic int field_of_event();
        foreach (event_kind[i]) begin
            if (event_kind[i] == EVENT_FS) begin
                return field - 1;
            end
        end
        return field;
    endfunction

    function automatic bit line_active_of(int n);
        int f = field_of_event();
        return n >= BLANK_TOP && n < BLANK_TOP + ACTIVE[f];
    endfunction

    // ------------------------------------------------------------------
    // DRAM behind a request FIFO of four that lets a read leave only while fewer than
    // MEM_OUTSTANDING reads are owed, as the port does

    logic [63:0] dram [bit [23:0]];
    logic [88:0] port_queue [$];
    logic [63:0] pending_data [$];
    longint      pending_due [$];
    int          reads = 0;
    bit          slow = 1'b0;

    always @(posedge clk) begin
        logic [88:0] head;
        logic [87:0] want;
        int          limit;

        limit = (mem_outstanding == 4'd0) ? 1 : int'(mem_outstanding);
        if (port_queue.size() > 0) begin
            head = port_queue[0];
            if (head[88]) begin
                void'(port_queue.pop_front());
                if (expected_writes.size() == 0) begin
                    fail("unexpected write");
                end else begin
                    want = expected_writes.pop_front();
                    if (head[87:0] !== want) begin
                        fail($sformatf("write %h %h, want %h %h", head[87:64], head[63:0], want[87:64], want[63:0]));
                    end
                end
                dram[head[87:64]] = head[63:0];
                if (head[62:60] != 3'd0) begin
                    line_written[head[82:81]][head[80:72]] = 1'b1;
                end
            end else if (pending_data.size() < limit) begin
                void'(port_queue.pop_front());
                reads++;
                if (!line_written[head[82:81]][head[80:72]]) begin
                    fail($sformatf("read of %h before its line was written", head[87:64]));
                end
                pending_data.push_back(dram.exists(head[87:64]) ? dram[head[87:64]] : 64'hdead_beef_dead_beef);
                pending_due.push_back(cycle + longint'(slow ? $urandom_range(120, 60) : $urandom_range(40, 6)));
            end
        end
        if (req_valid && req_ready) begin
            port_queue.push_back({req_write, req_addr, req_wdata});
        end
        if (rsp_valid && rsp_ready) begin
            void'(pending_data.pop_front());
            void'(pending_due.pop_front());
        end
        if (pending_data.size() > 0 && pending_due[0] <= cycle) begin
            rsp_valid <= 1'b1;
            rsp_data  <= pending_data[0];
        end else begin
            rsp_valid <= 1'b0;
        end
        req_ready <= (port_queue.size() < 4) && (int'($urandom_range(99)) < 90);
        req_almost_full <= (port_queue.size() >= 2) || (int'($urandom_range(99)) < 10);
    end

    // ------------------------------------------------------------------
    // Output stream consumer

    int out_checked = 0;
    int ack_wait = 0;

    always @(posedge clk) begin
        out_word_t want;

        if (or_toggle != or_ack_toggle && ack_wait == 0) begin
            ack_wait <= 2 + int'($urandom_range(6));
        end else if (ack_wait == 1 && phase) begin
            if (expected_out.size() == 0) begin
                fail("output word with none expected");
            end else begin
                want = expected_out.pop_front();
                if (or_data !== want.data || or_line_start !== want.line_start || or_field_start !== want.field_start) begin
                    fail($sformatf("output word %h %b%b, want %h %b%b", or_data, or_line_start, or_field_start,
                                   want.data, want.line_start, want.field_start));
                end
                out_checked++;
            end
            or_ack_toggle <= or_toggle;
            ack_wait <= 0;
        end else if (ack_wait > 1) begin
            ack_wait <= ack_wait - 1;
        end
    end

    // ------------------------------------------------------------------
    // Stripes: window shadows, fill rules and new vectors

    logic [63:0] reference_slot [4][18][38];
    logic [63:0] current_slot [4][8][35];
    longint      last_fill [4];
    longint      last_bank [4][4];
    int          job_field [2] = '{0, 0};
    int          job_next [2] = '{-3, 0};
    int          jobs [2] = '{0, 0};
    vector_t     history [FIELDS][8][12][4];
    int          row_field = -1;
    int          row = 0;
    int          rows_started [FIELDS];
    int          prev_blocks = 0;
    int          prev_expect_block = 0;
    int          new_next [4];
    longint      new_due [4];
    int          new_field;
    int          new_row;
    bit          new_ok;
    bit          searched [FIELDS][8];
    int          overruns = 0;
    int          block_gap = 40;

    initial begin
        foreach (last_fill[k]) begin
            last_fill[k] = -100;
            new_next[k] = 12;
            foreach (last_bank[k, b]) begin
                last_bank[k][b] = -100;
            end
        end
        foreach (rows_started[f]) begin
            rows_started[f] = 0;
        end
        foreach (searched[f, r]) begin
            searched[f][r] = 1'b0;
        end
    end

    // A window fill must not overwrite lines that a row still searches: rows up to r of field f,
    // and every row of the fields before, must have been searched or overrun
    function automatic bit searched_through(int f, int r);
        for (int g = 0; g <= f; g++) begin
            for (int q = 0; q < rows_of(g) && (g < f || q <= r); q++) begin
                if (!searched[g][q]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    function automatic int rows_of(int f);
        return (ACTIVE[f] + 3) / 4;
    endfunction

    function automatic int reference_jobs(int f);
        return 4 * (rows_of(f) - 1) + 10;
    endfunction

    // A job is one line: the first word of stripe 0 tells which line by the order rules
    task automatic check_job(bit kind, int slot);
        int f;
        int y;
        while (job_field[kind] < FIELDS
               && job_next[kind] == (kind ? 4 * rows_of(job_field[kind]) : reference_jobs(job_field[kind]) - 3)) begin
            job_field[kind]++;
            job_next[kind] = kind ? 0 : -3;
        end
        f = job_field[kind];
        y = job_next[kind];
        job_next[kind]++;
        jobs[kind]++;
        if (f >= FIELDS) begin
            fail("fill job beyond the last field");
            return;
        end
        if (kind) begin
            if (slot != y % 8) begin
                fail($sformatf("current line %0d of field %0d in slot %0d", y, f, slot));
            end
            if (y < ACTIVE[f] ? ld_cycle[f][y] < 0 : fd_cycle[f] < 0) begin
                fail($sformatf("current line %0d of field %0d filled before it was complete", y, f));
            end
            if (!searched_through(f, y / 4 - 2)) begin
                fail($sformatf("current line %0d of field %0d filled before the rows in its slots were searched", y, f));
            end
        end else begin
            if (slot != (y + 18) % 18) begin
                fail($sformatf("reference line %0d of field %0d in slot %0d", y, f, slot));
            end
            if (f > 0 && done_cycle[f - 1] < 0) begin
                fail($sformatf("reference line %0d of field %0d before field %0d was out", y, f, f - 1));
            end
            if (y >= 7 && ld_cycle[f][4 * ((y - 3) / 4)] < 0) begin
                fail($sformatf("reference line %0d of field %0d before current line %0d", y, f, 4 * ((y - 3) / 4)));
            end
            if (y >= 15 && op_cycle[f][y - 15] < 0) begin
                fail($sformatf("reference line %0d of field %0d before output of line %0d", y, f, y - 15));
            end
            if (!searched_through(f, (y >= 15) ? (y - 15) / 4 : -1)) begin
                fail($sformatf("reference line %0d of field %0d filled before the rows in its slot were searched", y,
                               f));
            end
        end
    endtask

    always @(posedge clk) begin
        int v;
        int bank;
        int b;
        vector_t result;

        for (int k = 0; k < 4; k++) begin
            if (fill_valid[k] === 1'b1) begin
                v = int'(fill_word[k]);
                bank = fill_kind ? (v - 2) % 4 : v % 4;
                if (cycle - last_fill[k] < 6) begin
                    fail($sformatf("stripe %0d fill words %0d cycles apart", k, cycle - last_fill[k]));
                end
                if (cycle - last_bank[k][bank] < 24) begin
                    fail($sformatf("stripe %0d bank %0d fill words %0d cycles apart", k, bank, cycle - last_bank[k][bank]));
                end
                last_fill[k] = cycle;
                last_bank[k][bank] = cycle;
                if (fill_kind) begin
                    if (v < 2 || v > 34 || fill_slot > 7) begin
                        fail($sformatf("current word %0d slot %0d", v, fill_slot));
                    end else begin
                        current_slot[k][fill_slot][v] = fill_data;
                    end
                end else begin
                    if (v > 37 || fill_slot > 17) begin
                        fail($sformatf("reference word %0d slot %0d", v, fill_slot));
                    end else begin
                        reference_slot[k][fill_slot][v] = fill_data;
                    end
                end
                if (k == 0 && v == (fill_kind ? 2 : 0)) begin
                    check_job(fill_kind, int'(fill_slot));
                end
            end
        end

        // Previous vectors come in block order before the row start
        if (vec_prev_valid) begin
            if (int'(vec_prev_block) != prev_expect_block) begin
                fail($sformatf("previous vector of block %0d, want %0d", vec_prev_block, prev_expect_block));
            end
            prev_check(int'(vec_prev_block));
            prev_expect_block++;
            prev_blocks++;
        end

        if (blk_row_start) begin
            if (blk_field_start) begin
                row_field++;
                row = 0;
            end else begin
                row++;
            end
            check_row();
            prev_blocks = 0;
            prev_expect_block = 0;

            // A row start during a search is an overrun, and that row is never searched
            if (new_next[3] < 12) begin
                search_overrun_toggle <= !search_overrun_toggle;
                searched[row_field][row] = 1'b1;
                overruns++;
            end else begin
                for (int k = 0; k < 4; k++) begin
                    new_next[k] = 0;
                    new_due[k] = cycle + 60 + 3 * k;
                end
                new_field = row_field;
                new_row = row;
                new_ok = blk_ref_valid;
            end
        end

        // Stripe results, one block at a time
        for (int k = 0; k < 4; k++) begin
            if (new_next[k] < 12 && cycle >= new_due[k]) begin
                b = new_next[k];
                result.dx = (new_field * 13 + new_row * 7 + b * 3 + k) % 33 - 16;
                result.dy = (new_field + new_row + b + k) % 7 - 3;
                result.rating = (new_field + new_row + b * k) % 16;
                result.ok = new_ok;
                history[new_field][new_row][b][k] = result;
                vec_new_toggle[k]    <= !vec_new_toggle[k];
                vec_new_block[k]     <= 4'(b);
                vec_new_dx[k]        <= 6'(result.dx);
                vec_new_dy[k]        <= 3'(result.dy);
                vec_new_rating[k]    <= 4'(result.rating);
                vec_new_ok[k]        <= result.ok;
                new_next[k]++;
                new_due[k] = cycle + block_gap;
                if (k == 3 && b == 11) begin
                    searched[new_field][new_row] = 1'b1;
                end
            end
        end
    end

    // The row that the previous vectors belong to is the next one to start
    function automatic bit blk_field_start_pending();
        return (row_field < 0) || (row + 1 >= rows_of(row_field));
    endfunction

    task automatic prev_check(int b);
        int f = blk_field_start_pending() ? row_field + 1 : row_field;
        int r = blk_field_start_pending() ? 0 : row + 1;
        for (int k = 0; k < 4; k++) begin
            bit ok = 1'b0;
            vector_t old;
            if (f >= 1 && r < rows_of(f - 1)) begin
                old = history[f - 1][r][b][k];
                ok = old.ok;
            end
            if (vec_prev_ok[k] !== ok || vec_prev_dx[k] !== (ok ? 6'(old.dx) : 6'd0)
                || vec_prev_dy[k] !== (ok ? 3'(old.dy) : 3'd0)) begin
                fail($sformatf("field %0d row %0d block %0d stripe %0d previous vector %b %0d %0d, want %b",
                               f, r, b, k, vec_prev_ok[k], $signed(vec_prev_dx[k]), $signed(vec_prev_dy[k]), ok));
            end
        end
    endtask

    // The row's vector buffer must be free, so row r - 2 has gone out, or for rows 0 and 1
    // the previous field's last row in the same buffer
    task automatic check_vector_buffer(int f, int r);
        int used_field = f;
        int used_row = r - 2;
        int last_line;
        if (r < 2) begin
            used_field = f - 1;
            used_row = (f >= 1) ? rows_of(f - 1) - 1 : -1;
            if (used_row >= 0 && used_row % 2 != r % 2) begin
                used_row--;
            end
        end
        if (used_field < 0 || used_row < 0) begin
            return;
        end
        last_line = (4 * used_row + 3 < ACTIVE[used_field]) ? 4 * used_row + 3 : ACTIVE[used_field] - 1;
        if (op_cycle[used_field][last_line] < 0 || op_cycle[used_field][last_line] >= cycle) begin
            fail($sformatf("row %0d of field %0d started before line %0d of field %0d was out", r, f, last_line,
                           used_field));
        end
    endtask

    // Window contents at the row start. The bounds are variables so that the simulator
    // keeps the loops instead of unrolling them.
    int stripe_count = 4;
    int current_first = 2;
    int current_last = 34;
    int reference_last = 37;

    task automatic check_row();
        int f = row_field;
        int mismatches = 0;
        if (f >= FIELDS || row >= rows_of(f)) begin
            fail($sformatf("row %0d of field %0d started", row, f));
            return;
        end
        rows_started[f]++;
        if (blk_ref_valid !== (f >= 2) || blk_row_buffer !== 1'(row) || int'(blk_row_slot) != (4 * row) % 18) begin
            fail($sformatf("row %0d of field %0d: ref_valid %b buffer %b slot %0d", row, f, blk_ref_valid,
                           blk_row_buffer, blk_row_slot));
        end
        if (prev_blocks != 12) begin
            fail($sformatf("row %0d of field %0d started after %0d previous vectors", row, f, prev_blocks));
        end
        check_vector_buffer(f, row);
        for (int k = 0; k < stripe_count; k++) begin
            for (int l = 0; l < stripe_count; l++) begin
                int c = pad_line(4 * row + l, ACTIVE[f]);
                for (int v = current_first; v <= current_last; v++) begin
                    if (current_slot[k][(4 * row + l) % 8][v] !== window_word(f, c, k, v)) begin
                        mismatches++;
                    end
                end
            end
            for (int y = 4 * row - 3; y <= 4 * row + 6; y++) begin
                for (int v = 0; v <= reference_last; v++) begin
                    logic [63:0] want = (f >= 2) ? window_word(f - 2, pad_line(y, ACTIVE[f - 2]), k, v) : 64'd0;
                    if (reference_slot[k][(y + 18) % 18][v] !== want) begin
                        mismatches++;
                    end
                end
            end
        end
        if (mismatches != 0) begin
            fail($sformatf("row %0d of field %0d: %0d window words wrong", row, f, mismatches));
        end
    endtask

    // ------------------------------------------------------------------
    // Run

    initial begin
        // Reset is released on a falling edge, since the gates of the groups with a reset
        // are open while it is low and would take a release at a rising edge as a load.
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        fifo_up <= 1'b1;

        // A new base written in field 1 applies from field 2 on
        wait (field == 1 && stream_line == field_first[1] + 6);
        mem_base <= 5'h15;

        // Slow memory with one read owed at most, for four lines of field 2
        wait (field == 2 && stream_line == field_first[2] + 2);
        mem_outstanding <= 4'd1;
        slow = 1'b1;
        wait (stream_line == field_first[2] + 6);
        mem_outstanding <= 4'd15;
        slow = 1'b0;

        // A slow search in field 3, so that row starts overrun and fills wait for the search
        wait (field == 3);
        block_gap = 700;
        wait (field == 4);
        block_gap = 40;

        wait (record_index == records.size() && event_kind.size() == 0);
        repeat (20000) @(posedge clk);

        for (int f = 0; f < FIELDS; f++) begin
            if (rows_started[f] != rows_of(f)) begin
                fail($sformatf("field %0d started %0d rows, want %0d", f, rows_started[f], rows_of(f)));
            end
        end
        if (expected_out.size() != 0) begin
            fail($sformatf("%0d output words never came", expected_out.size()));
        end
        if (expected_writes.size() != 0) begin
            fail($sformatf("%0d writes never came", expected_writes.size()));
        end
        $display("mem_sched_tb: %0d output words, %0d current and %0d reference fill lines, %0d reads, %0d overruns",
                 out_checked, jobs[1], jobs[0], reads, overruns);
        $display("gated groups: %0d holds after a load, %0d loads right after the wake", held_cases, wake_loads);
        if (held_cases == 0 || wake_loads == 0) begin
            fail("no hold after a load or no load after the wake");
        end
        if (overruns == 0) begin
            fail("no row start overran the search");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100ms;
        fail("watchdog");
        $finish;
    end

endmodule
