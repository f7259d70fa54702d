// Unit test of mem_sched behind mem_port: no write word lost while mem_req_ready stalls
`timescale 1ps/1ps

module mem_write_stall_tb;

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

    logic [1:0]      buf_row_valid;
    logic [1:0][1:0] buf_row_field;
    logic [1:0][6:0] buf_row_number;

    mem_sched dut (
        .clk_queue (clk),
        .*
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
    // Memory controller on clk_mem: read latency 5 to 9 cycles, and mem_req_ready held
    // low for stall_length cycles at a time while stalls are on

    localparam int STALL_GAP = 1000;

    logic [63:0] dram [bit [23:0]];
    logic [63:0] pending_data [$];
    longint      pending_due [$];
    int          reads = 0;
    int          writes = 0;
    bit          stalls_on = 1'b0;
    int          stall_length = 0;
    int          stall_left = 0;
    int          gap_left = 0;
    int          stalls = 0;
    int          longest_backlog = 0;

    always @(posedge clk_mem) begin
        logic [87:0] want;

        mem_cycle++;
        if (mem_req_valid && mem_req_ready) begin
            if (mem_req_write) begin
                writes++;
                if (expected_writes.size() == 0) begin
                    fail($sformatf("unexpected write of %h", mem_req_addr));
                end else begin
                    want = expected_writes.pop_front();
                    if ({mem_req_addr, mem_req_wdata} !== want) begin
                        fail($sformatf("write %h %h, want %h %h", mem_req_addr, mem_req_wdata, want[87:64], want[63:0]));
                    end
                end
                dram[mem_req_addr] = mem_req_wdata;
                if (mem_req_wdata[62:60] != 3'd0) begin
                    line_written[mem_req_addr[18:17]][mem_req_addr[16:8]] = 1'b1;
                end
            end else begin
                reads++;
                if (!line_written[mem_req_addr[18:17]][mem_req_addr[16:8]]) begin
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
        if (expected_writes.size() > longest_backlog) begin
            longest_backlog = expected_writes.size();
        end

        // Stalls start STALL_GAP to STALL_GAP + 300 cycles apart; between them the controller
        // still turns one request in ten away, as behind other masters' short bursts
        if (stall_left > 0) begin
            stall_left--;
            mem_req_ready <= (stall_left == 0);
        end else if (stalls_on && gap_left == 0) begin
            stall_left = stall_length - 1;
            gap_left = STALL_GAP + int'($urandom_range(300)) - stall_length;
            stalls++;
            mem_req_ready <= 1'b0;
        end else begin
            gap_left = (gap_left > 0) ? gap_left - 1 : 0;
            mem_req_ready <= rst_mem_sync_n && (int'($urandom_range(99)) < 90);
        end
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
    // Stripes: a new vector a block, so that the rows move on
    // The windows and vectors are checked in the scheduler's own testbench. Here fills
    // may fall behind under long stalls and one read owed, which the stripes report as
    // an overrun.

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
    // Field 0 runs without stalls. Fields 1 to 4 stall for 200 cycles and for the bound of
    // the interface, each at MEM_OUTSTANDING 8 and 1, over their active lines.

    localparam int STALL_BOUND = 300;

    int field_stall [FIELDS] = '{0, 200, STALL_BOUND, 200, STALL_BOUND};
    logic [3:0] field_outstanding [FIELDS] = '{4'd8, 4'd8, 4'd8, 4'd1, 4'd1};

    initial begin
        repeat (3) @(posedge clk_mem);
        rst_mem_n <= 1'b1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;

        for (int f = 1; f < FIELDS; f++) begin
            wait (field == f && stream_line == field_first[f] + BLANK_TOP);
            mem_outstanding <= field_outstanding[f];
            stall_length = field_stall[f];
            stalls_on = 1'b1;

            // One read owed at most is below the rate the fills need, so it lasts five
            // lines, after which the fills catch up before the next field overwrites
            // their reference
            wait (stream_line == field_first[f] + BLANK_TOP + 5);
            mem_outstanding <= 4'd8;
            wait (stream_line == field_first[f] + BLANK_TOP + ACTIVE[f]);
            stalls_on = 1'b0;
        end

        wait (record_index == records.size() && event_kind.size() == 0);
        repeat (20000) @(posedge clk);

        if (expected_out.size() != 0) begin
            fail($sformatf("%0d output words never came", expected_out.size()));
        end
        if (expected_writes.size() != 0) begin
            fail($sformatf("%0d writes never came", expected_writes.size()));
        end
        $display("mem_write_stall_tb: %0d stalls, %0d writes, %0d reads, %0d output words, %0d rows",
                 stalls, writes, reads, out_checked, rows_started);
        $display("at most %0d words closed and not yet taken", longest_backlog);
        if (stalls < 20) begin
            fail("too few stalls");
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
