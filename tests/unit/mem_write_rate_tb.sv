// Unit test of mem_sched behind mem_port: no write word lost at the fastest word rate under the worst legal stalls
`timescale 1ps/1ps

module mem_write_rate_tb;

    // Field layout
    // Every field has eight blanking lines (the mark on the first), eight active lines and one
    // blanking line of LONG_LENGTH records, then a run of short lines and a last long line.
    // Lines of one record close a word every 8 core cycles, the fastest rate the input has.
    // The last field runs past the stall limit and must lose words.
    localparam int FIELDS = 7;
    localparam int OVER_FIELD = FIELDS - 1;
    localparam int BLANK_TOP = 8;
    localparam int ACTIVE = 8;
    localparam int LONG_LENGTH = 800;
    localparam int SHORT_FIRST = BLANK_TOP + ACTIVE + 1;
    localparam int SHORT_LENGTH [FIELDS] = '{6, 6, 1, 2, 1, 2, 1};
    localparam int SHORT_LINES [FIELDS] = '{12, 12, 330, 170, 330, 170, 200};
    localparam int TRAILING_FIELD = OVER_FIELD - 1;
    localparam int TRAILING_LENGTH = 2;
    localparam int TRAILING_LINES = 30;
    localparam int OUTPUT_LAG = 12;

    // Stall patterns of mem_req_ready
    localparam int PATTERN_LONG = 0;
    localparam int PATTERN_BUDGET = 1;
    localparam int PATTERN_OVER = 2;
    localparam int FIRST_PATTERN [FIELDS] = '{PATTERN_LONG, PATTERN_BUDGET, PATTERN_LONG, PATTERN_LONG,
                                             PATTERN_BUDGET, PATTERN_BUDGET, PATTERN_OVER};
    localparam int PATTERNS_WANTED [FIELDS] = '{1, 1, 3, 3, 3, 3, 1};
    localparam logic [3:0] OUTSTANDING [FIELDS] = '{4'd8, 4'd8, 4'd8, 4'd1, 4'd15, 4'd8, 4'd8};

    // Stall rule of the interface, in clk_mem cycles
    localparam int STALL_LIMIT = 300;
    localparam int SHORT_STALL = 40;
    localparam int LONG_STALL_GAP = 1000;
    localparam int WINDOW = 1000;
    localparam int WINDOW_LOW = 320;
    localparam int OVER_STALL = 700;

    typedef struct {
        logic [63:0] data;
        logic        line_start;
        logic        field_start;
        bit          legal;
    } out_word_t;

    typedef struct {
        logic [87:0] request;
        bit          legal;
    } write_t;

    typedef struct {
        bit low;
        int cycles;
    } step_t;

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
    logic [3:0]      mem_outstanding = 4'd8;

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
    logic            blk_row_start;
    logic            blk_row_buffer;
    logic [4:0]      blk_row_slot;
    logic            blk_field_start;
    logic            blk_ref_valid;
    logic            blk_abort;
    logic            search_overrun_toggle = 1'b0;
    logic            ref_valid;

    logic            req_valid;
    logic            req_ready;
    logic            req_almost_full;
    logic            req_write;
    logic [23:0]     req_addr;
    logic [63:0]     req_wdata;
    logic            rsp_valid;
    logic [63:0]     rsp_data;
    logic            rsp_ready;
    logic            fifo_up;

    logic            clk_mem = 1'b0;
    logic            rst_mem_n = 1'b0;
    logic            rst_mem_sync_n;
    logic            port_up;
    logic            mem_req_valid;
    logic            mem_req_ready = 1'b0;
    logic            mem_req_write;
    logic [23:0]     mem_req_addr;
    logic [63:0]     mem_req_wdata;
    logic            mem_rsp_valid = 1'b0;
    logic            mem_rsp_ready;
    logic [63:0]     mem_rsp_rdata = '0;

    int errors = 0;
    longint cycle = 0;
    longint mem_cycle = 0;

    always #7272ps clk = !clk;
    always #3759ps clk_mem = !clk_mem;

    // Ports by name, so that outputs added later stay open here
    mem_sched dut (
        .clk_queue             (clk),
        .clk, .rst_n, .scan_en, .restart,
        .wr_toggle, .wr_field, .wr_line, .wr_word, .wr_data,
        .ld_toggle, .ld_line, .ld_active, .ld_active_index,
        .fd_toggle, .fd_count, .fs_toggle, .mem_base, .mem_outstanding,
        .or_toggle, .or_data, .or_line_start, .or_field_start, .or_ack_toggle,
        .op_toggle, .op_active_index, .op_field, .op_field_done,
        .fill_valid, .fill_kind, .fill_slot, .fill_word, .fill_data,
        .vec_prev_valid, .vec_prev_block, .vec_prev_dx, .vec_prev_dy, .vec_prev_ok,
        .vec_new_toggle, .vec_new_block, .vec_new_dx, .vec_new_dy, .vec_new_rating, .vec_new_ok,
        .blk_row_start, .blk_row_buffer, .blk_row_slot, .blk_field_start, .blk_ref_valid, .blk_abort,
        .search_overrun_toggle, .ref_valid,
        .req_valid, .req_ready, .req_almost_full, .req_write, .req_addr, .req_wdata,
        .rsp_valid, .rsp_data, .rsp_ready, .fifo_up
    );

    // No stripes here: every row start finds them searching, so every row overruns and
    // the fills that wait for the search go on
    always_ff @(posedge clk) begin
        if (blk_row_start) begin
            search_overrun_toggle <= !search_overrun_toggle;
        end
    end

    mem_port u_port (
        .clk_div2   (clk),
        .rst_core_n (rst_n),
        .test_mode  (1'b0),
        .*
    );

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

    function automatic int front_blanking(int line);
        return 3 + (line * 7) % 11;
    endfunction

    function automatic int field_lines(int f);
        return SHORT_FIRST + SHORT_LINES[f] + 1 + ((f == TRAILING_FIELD) ? TRAILING_LINES : 0);
    endfunction

    function automatic int line_length(int f, int n);
        if (n >= SHORT_FIRST && n < SHORT_FIRST + SHORT_LINES[f]) begin
            return SHORT_LENGTH[f];
        end else if (n > SHORT_FIRST + SHORT_LINES[f]) begin
            return TRAILING_LENGTH;
        end
        return LONG_LENGTH;
    endfunction

    function automatic bit stretch_first_line(int f, int n);
        return n == SHORT_FIRST || (f == TRAILING_FIELD && n == SHORT_FIRST + SHORT_LINES[f] + 1);
    endfunction

    // Records of every stream line: {tag, sample}
    logic [11:0] records [$];
    bit          record_line_start [$];
    bit          record_field_start [$];
    int          active_stream_line [FIELDS][ACTIVE];

    initial begin
        int c;
        bit active;
        int length;
        logic [1:0] tag;
        int value;

        for (int f = 0; f < FIELDS; f++) begin
            for (int n = 0; n < field_lines(f); n++) begin
                c = n - BLANK_TOP;
                active = (c >= 0 && c < ACTIVE);
                length = line_length(f, n);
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
    write_t      expected_writes [$];
    longint      op_cycle [FIELDS][ACTIVE];
    int          field_first [FIELDS];
    logic [4:0]  field_base [FIELDS];
    bit          line_written [4][512];

    // Phase and stretch state, shared with the clk_mem side
    bit          legal = 1'b1;
    bit          lows_allowed = 1'b0;
    bit          in_stretch = 1'b0;
    int          stretch = -1;
    int          stretch_field [FIELDS + 1];
    int          stretch_length [FIELDS + 1];
    int          stretch_lines [FIELDS + 1];
    int          stretch_pattern [FIELDS + 1];
    int          stretch_words [FIELDS + 1];
    int          stretch_wanted [FIELDS + 1];
    int          words_closed = 0;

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
        expected_writes.push_back('{{field_base[field], 2'(field), 9'(line), 8'(word_index), word}, legal});
        line_words.push_back('{word, word_index == 0, word_index == 0 && line == 0, legal});
        words_closed++;
        if (in_stretch) begin
            stretch_words[stretch]++;
        end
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
            for (int c = 0; c < ACTIVE; c++) begin
                if (op_cycle[f][c] < 0 && field_first[f] + active_stream_line[f][c] + OUTPUT_LAG <= stream_line) begin
                    op_toggle       <= !op_toggle;
                    op_field        <= 2'(f);
                    op_active_index <= 9'(c);
                    op_cycle[f][c] = cycle;
                    if (c == ACTIVE - 1) begin
                        op_field_done <= !op_field_done;
                    end
                    return;
                end
            end
        end
    endtask

    // A run of short lines starts: stalls follow on the clk_mem side
    task automatic start_stretch();
        bit trailing = (line != SHORT_FIRST);

        stretch++;
        stretch_field[stretch]   = field;
        stretch_length[stretch]  = trailing ? TRAILING_LENGTH : SHORT_LENGTH[field];
        stretch_lines[stretch]   = trailing ? TRAILING_LINES : SHORT_LINES[field];
        stretch_pattern[stretch] = trailing ? PATTERN_BUDGET : FIRST_PATTERN[field];
        stretch_words[stretch]   = 0;
        stretch_wanted[stretch]  = trailing ? 1 : PATTERNS_WANTED[field];
        in_stretch = 1'b1;
        mem_outstanding <= OUTSTANDING[field];

        // Every assertion is off from here on, because the stall past the limit must drop
        // words and the design flags each one. Verilator takes $assertoff for all scopes,
        // so mem_port's own checks stop too. This phase counts the lost words itself.
        if (field == OVER_FIELD) begin
            legal = 1'b0;
            $assertoff;
        end
    endtask

    initial begin
        foreach (op_cycle[f, c]) begin
            op_cycle[f][c] = -1;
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
                    in_stretch = 1'b0;
                    mem_outstanding <= 4'd8;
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
                    if (line == 0) begin
                        for (int n = 0; n < 512; n++) begin
                            line_written[field % 4][n] = 1'b0;
                        end
                    end

                    // Single low cycles stop a long line ahead of the short ones, well over
                    // a window before the first stall
                    lows_allowed = (line < SHORT_FIRST - 1);
                    if (line == SHORT_FIRST + SHORT_LINES[field]) begin
                        in_stretch = 1'b0;
                    end
                    if (stretch_first_line(field, line)) begin
                        start_stretch();
                    end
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
                        ld_active       <= (value >= BLANK_TOP && value < BLANK_TOP + ACTIVE);
                        ld_active_index <= 9'(value - BLANK_TOP);
                    end
                    EVENT_FD: begin
                        fd_toggle <= !fd_toggle;
                        fd_count  <= 9'(value);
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

    // ------------------------------------------------------------------
    // Write queue watch: occupancy and words the queue turned away
    // The counts in pairs are indexed by the phase flag: 1 for the legal phases and 0 for
    // the over-limit one.

    int queue_depth;
    int queue_used;
    int queue_peak [2] = '{0, 0};
    int stretch_queue_peak [FIELDS + 1];
    int stretch_refused [FIELDS + 1];
    int refused [2] = '{0, 0};

    initial begin
        queue_depth = dut.WRITE_DEPTH;
        foreach (stretch_queue_peak[s]) begin
            stretch_queue_peak[s] = 0;
            stretch_refused[s] = 0;
        end
    end

    always @(posedge clk) begin
        queue_used = int'(dut.write_count);
        if (queue_used > queue_peak[legal]) begin
            queue_peak[legal] = queue_used;
        end
        if (stretch >= 0 && queue_used > stretch_queue_peak[stretch]) begin
            stretch_queue_peak[stretch] = queue_used;
        end
        if (rst_n && !dut.flush && dut.wr_event && !dut.write_push) begin
            refused[legal]++;
            if (stretch >= 0) begin
                stretch_refused[stretch]++;
            end
            if (legal) begin
                fail($sformatf("write queue full, word of line %0d turned away", dut.wr_line));
            end
        end
    end

    // ------------------------------------------------------------------
    // Memory controller on clk_mem: read latency 5 to 9 cycles, single low cycles on
    // mem_req_ready along the long lines, and the stall patterns along the short ones

    logic [63:0] dram [bit [23:0]];
    logic [63:0] pending_data [$];
    longint      pending_due [$];
    int          reads = 0;
    int          writes = 0;
    int          lost [2] = '{0, 0};
    int          backlog_peak [2] = '{0, 0};
    int          stretch_backlog_peak [FIELDS + 1];

    initial begin
        foreach (stretch_backlog_peak[s]) begin
            stretch_backlog_peak[s] = 0;
        end
    end

    // A write must match a word closed and not yet written; the words it passes were lost
    task automatic take_write();
        int match = -1;

        foreach (expected_writes[i]) begin
            if (expected_writes[i].request === {mem_req_addr, mem_req_wdata}) begin
                match = i;
                break;
            end
        end
        if (match < 0) begin
            fail($sformatf("write of %h %h matches no word still to be written", mem_req_addr, mem_req_wdata));
            return;
        end
        for (int i = 0; i < match; i++) begin
            lost[expected_writes[0].legal]++;
            if (expected_writes[0].legal) begin
                fail($sformatf("word %h lost, the port wrote %h next",
                               expected_writes[0].request[87:64], mem_req_addr));
            end
            void'(expected_writes.pop_front());
        end
        void'(expected_writes.pop_front());
    endtask

    always @(posedge clk_mem) begin
        mem_cycle++;
        if (mem_req_valid && mem_req_ready) begin
            if (mem_req_write) begin
                writes++;
                take_write();
                dram[mem_req_addr] = mem_req_wdata;
                if (mem_req_wdata[62:60] != 3'd0) begin
                    line_written[mem_req_addr[18:17]][mem_req_addr[16:8]] = 1'b1;
                end
            end else begin
                reads++;

                // A lost last word leaves its line unmarked, so reads are checked in the
                // legal phases only
                if (legal && !line_written[mem_req_addr[18:17]][mem_req_addr[16:8]]) begin
                    fail($sformatf("read of %h before its line was written", mem_req_addr));
                end
                pending_data.push_back(dram.exists(mem_req_addr) ? dram[mem_req_addr] : 64'hdead_beef_dead_beef);
                pending_due.push_back(mem_cycle + longint'($urandom_range(9, 5)));
            end
        end
        if (mem_rsp_valid && mem_rsp_ready) begin
            void'(pending_data.pop_front());
            void'(pending_due.pop_front());
        end
        if (pending_data.size() > 0 && pending_due[0] <= mem_cycle) begin
            mem_rsp_valid <= 1'b1;
            mem_rsp_rdata <= pending_data[0];
        end else begin
            mem_rsp_valid <= 1'b0;
        end

        // Words closed but not yet taken
        if (expected_writes.size() > backlog_peak[legal]) begin
            backlog_peak[legal] = expected_writes.size();
        end
        if (stretch >= 0 && expected_writes.size() > stretch_backlog_peak[stretch]) begin
            stretch_backlog_peak[stretch] = expected_writes.size();
        end
    end

    // Stall patterns
    // A stretch starts with its first pattern on the first clk_mem edge after its first
    // record. The budget pattern then comes back every LONG_STALL_GAP cycles while the
    // short lines last, which keeps exactly WINDOW_LOW low cycles in every window.
    step_t  steps [$];
    int     stretch_seen = -1;
    longint pattern_start = -longint'(WINDOW);
    int     stretch_patterns [FIELDS + 1];
    int     patterns [3] = '{0, 0, 0};

    task automatic start_pattern(int kind);
        case (kind)
            PATTERN_LONG: steps = '{'{1'b1, STALL_LIMIT}};
            PATTERN_BUDGET: begin
                int rest = WINDOW_LOW - STALL_LIMIT;

                steps = '{'{1'b1, STALL_LIMIT}};
                while (rest > 0) begin
                    steps.push_back('{1'b0, 1});
                    steps.push_back('{1'b1, (rest < SHORT_STALL) ? rest : SHORT_STALL});
                    rest -= SHORT_STALL;
                end
            end
            default: steps = '{'{1'b1, OVER_STALL}};
        endcase
        pattern_start = mem_cycle;
        stretch_patterns[stretch_seen]++;
        patterns[kind]++;
    endtask

    initial begin
        foreach (stretch_patterns[s]) begin
            stretch_patterns[s] = 0;
        end
    end

    always @(posedge clk_mem) begin
        if (stretch != stretch_seen) begin
            stretch_seen = stretch;
            start_pattern(stretch_pattern[stretch]);
        end else if (in_stretch && steps.size() == 0 && stretch_pattern[stretch] != PATTERN_OVER
                     && mem_cycle == pattern_start + LONG_STALL_GAP) begin
            start_pattern(PATTERN_BUDGET);
        end

        if (steps.size() > 0) begin
            mem_req_ready <= !steps[0].low;
            steps[0].cycles--;
            if (steps[0].cycles == 0) begin
                void'(steps.pop_front());
            end
        end else if (lows_allowed && mem_cycle >= pattern_start + WINDOW) begin
            mem_req_ready <= rst_mem_sync_n && (int'($urandom_range(99)) < 90);
        end else begin
            mem_req_ready <= rst_mem_sync_n;
        end
    end

    // ------------------------------------------------------------------
    // Stall rule: mem_req_ready as the port samples it

    bit     rule_history [WINDOW];
    int     rule_position = 0;
    int     window_low = 0;
    int     window_low_peak = 0;
    int     low_run = 0;
    int     longest_run = 0;
    longint run_start = 0;
    longint long_stall_start = -1;
    int     rule_broken [2] = '{0, 0};

    task automatic rule_break(string message);
        rule_broken[legal]++;
        if (legal) begin
            fail($sformatf("stall rule: %s", message));
        end else begin
            $display("over-limit stall at clk_mem cycle %0d: %s", mem_cycle, message);
        end
    endtask

    always @(posedge clk_mem) begin
        bit low;

        if (rst_mem_sync_n) begin
            low = !mem_req_ready;
            window_low += int'(low) - int'(rule_history[rule_position]);
            rule_history[rule_position] = low;
            rule_position = (rule_position + 1) % WINDOW;
            if (window_low > window_low_peak && legal) begin
                window_low_peak = window_low;
            end
            if (window_low == WINDOW_LOW + 1 && low) begin
                rule_break($sformatf("%0d low cycles in %0d", window_low, WINDOW));
            end

            if (low) begin
                if (low_run == 0) begin
                    run_start = mem_cycle;
                end
                low_run++;
                if (low_run > longest_run && legal) begin
                    longest_run = low_run;
                end
                if (low_run == STALL_LIMIT + 1) begin
                    rule_break($sformatf("low for more than %0d cycles", STALL_LIMIT));
                end
                if (low_run == SHORT_STALL + 1) begin
                    if (long_stall_start >= 0 && run_start - long_stall_start < LONG_STALL_GAP) begin
                        rule_break($sformatf("long stalls start %0d cycles apart", run_start - long_stall_start));
                    end
                    long_stall_start = run_start;
                end
            end else begin
                low_run = 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output stream consumer
    // Output is checked up to the first word closed in the over-limit phase, where the
    // lost words leave the read-back lines short.

    int out_checked = 0;
    int ack_wait = 0;
    bit out_checking = 1'b1;

    always @(posedge clk) begin
        out_word_t want;

        if (or_toggle != or_ack_toggle && ack_wait == 0) begin
            ack_wait <= 2 + int'($urandom_range(6));
        end else if (ack_wait == 1 && phase) begin
            if (out_checking && expected_out.size() > 0 && !expected_out[0].legal) begin
                out_checking = 1'b0;
            end
            if (!out_checking) begin
                if (expected_out.size() > 0) begin
                    void'(expected_out.pop_front());
                end
            end else if (expected_out.size() == 0) begin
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
    // Stripes: a new vector a block, so that the rows move on

    int          row_field = -1;
    int          row = 0;
    int          rows_started = 0;
    int          new_next [4] = '{12, 12, 12, 12};
    longint      new_due [4];
    int          new_field;
    int          new_row;
    bit          new_ok;

    always @(posedge clk) begin
        int b;
        vector_t result;

        if (blk_row_start) begin
            if (blk_field_start) begin
                row_field++;
                row = 0;
            end else begin
                row++;
            end
            rows_started++;
            for (int k = 0; k < 4; k++) begin
                new_next[k] = 0;
                new_due[k] = cycle + 60 + 3 * k;
            end
            new_field = row_field;
            new_row = row;
            new_ok = blk_ref_valid;
        end

        for (int k = 0; k < 4; k++) begin
            if (new_next[k] < 12 && cycle >= new_due[k]) begin
                b = new_next[k];
                result.dx = (new_field * 13 + new_row * 7 + b * 3 + k) % 33 - 16;
                result.dy = (new_field + new_row + b + k) % 7 - 3;
                result.rating = (new_field + new_row + b * k) % 16;
                result.ok = new_ok;
                vec_new_toggle[k]    <= !vec_new_toggle[k];
                vec_new_block[k]     <= 4'(b);
                vec_new_dx[k]        <= 6'(result.dx);
                vec_new_dy[k]        <= 3'(result.dy);
                vec_new_rating[k]    <= 4'(result.rating);
                vec_new_ok[k]        <= result.ok;
                new_next[k]++;
                new_due[k] = cycle + 40;
            end
        end
    end

    // ------------------------------------------------------------------
    // Run

    initial begin
        int legal_left;
        int over_left;
        int out_left;

        repeat (3) @(posedge clk_mem);
        rst_mem_n <= 1'b1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;

        wait (record_index == records.size() && event_kind.size() == 0);
        repeat (20000) @(posedge clk);

        // Words never written count as lost
        legal_left = 0;
        over_left = 0;
        foreach (expected_writes[i]) begin
            if (expected_writes[i].legal) begin
                legal_left++;
            end else begin
                over_left++;
            end
        end
        lost[0] += over_left;
        if (legal_left != 0) begin
            lost[1] += legal_left;
            fail($sformatf("%0d words of the legal phases never written", legal_left));
        end
        out_left = 0;
        foreach (expected_out[i]) begin
            out_left += int'(expected_out[i].legal);
        end
        if (out_left != 0) begin
            fail($sformatf("%0d output words never came", out_left));
        end

        $display("mem_write_rate_tb: write queue of %0d words, %0d words closed, %0d writes, %0d reads, %0d output words checked, %0d rows",
                 queue_depth, words_closed, writes, reads, out_checked, rows_started);
        $display("legal phases: peak queue %0d, peak backlog %0d, %0d lost, %0d turned away, longest stall %0d, peak %0d low in %0d",
                 queue_peak[1], backlog_peak[1], lost[1], refused[1], longest_run, window_low_peak, WINDOW);
        $display("over-limit phase: %0d-cycle stall, peak queue %0d, peak backlog %0d, %0d lost, %0d turned away, rule broken %0d times",
                 OVER_STALL, queue_peak[0], backlog_peak[0], lost[0], refused[0], rule_broken[0]);
        $display("patterns: %0d of %0d low, %0d of %0d low in %0d, %0d over-limit",
                 patterns[PATTERN_LONG], STALL_LIMIT, patterns[PATTERN_BUDGET], WINDOW_LOW,
                 WINDOW_LOW + (WINDOW_LOW - STALL_LIMIT + SHORT_STALL - 1) / SHORT_STALL, patterns[PATTERN_OVER]);
        for (int s = 0; s <= stretch; s++) begin
            $display("  field %0d, %0d lines of %0d records, MEM_OUTSTANDING %0d: %0d words, %0d patterns, peak queue %0d, peak backlog %0d, %0d turned away",
                     stretch_field[s], stretch_lines[s], stretch_length[s], OUTSTANDING[stretch_field[s]],
                     stretch_words[s], stretch_patterns[s], stretch_queue_peak[s], stretch_backlog_peak[s],
                     stretch_refused[s]);
        end

        // Every stretch had its stalls, and the over-limit one lost words, each of which
        // the design turned away and the port never wrote
        if (stretch != FIELDS) begin
            fail($sformatf("%0d stretches of short lines, want %0d", stretch + 1, FIELDS + 1));
        end
        for (int s = 0; s <= stretch; s++) begin
            if (stretch_patterns[s] < stretch_wanted[s]) begin
                fail($sformatf("stretch %0d had %0d stall patterns", s, stretch_patterns[s]));
            end
        end
        if (lost[0] == 0) begin
            fail("the over-limit stall lost no word");
        end
        if (lost[0] != refused[0]) begin
            fail($sformatf("over-limit phase: %0d words lost at the port, %0d turned away by the queue", lost[0], refused[0]));
        end
        if (rule_broken[0] == 0) begin
            fail("the stall rule check passed the over-limit stall");
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #30ms;
        fail("watchdog");
        $finish;
    end

endmodule
