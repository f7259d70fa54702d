// Unit test of mem_sched behind mem_port: rows start and are searched in every field
`timescale 1ps/1ps

module mem_sched_catchup_tb;

    localparam int MAX_FIELDS = 16;
    localparam int RELEASE_LINE = 8;
    localparam int BLOCK_CYCLES = 496;
    localparam int OVERRUN_DELAY = 4;
    localparam int DRAIN_CYCLES = 30000;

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
    logic [4:0]      mem_base = 5'h06;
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

    // Rows held in the stripes' vector buffers, on newer versions of the scheduler only
    logic [1:0]      buf_row_valid;
    logic [1:0][1:0] buf_row_field;
    logic [1:0][6:0] buf_row_number;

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
    logic            mem_req_ready = 1'b1;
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

    mem_sched dut (
        .clk_queue (clk),
        .*
    );

    mem_port u_port (
        .clk_div2   (clk),
        .rst_core_n (rst_n),
        .test_mode  (1'b0),
        .*
    );

    task automatic fail(string message);
        if (errors < 40) begin
            $display("FAIL at cycle %0d: %s", cycle, message);
        end
        errors++;
    endtask

    // ------------------------------------------------------------------
    // Case settings

    string case_name;
    int    line_length;
    int    active_start;
    int    active_length;
    int    blank_top;
    int    active_lines;
    int    blank_bottom;
    int    field_count;
    int    trailer_lines;
    int    read_latency;
    int    outstanding_plan [MAX_FIELDS];
    int    first_checked;
    int    last_checked;

    // ------------------------------------------------------------------
    // Records of the whole case: {tag, sample}

    logic [11:0] records [$];
    bit          record_line_start [$];
    bit          record_field_start [$];

    task automatic build_stream();
        int lines;
        bit active_line;
        bit active;
        logic [1:0] tag;

        records.delete();
        record_line_start.delete();
        record_field_start.delete();
        for (int f = 0; f < field_count; f++) begin
            lines = blank_top + active_lines + blank_bottom + ((f == field_count - 1) ? trailer_lines : 0);
            for (int n = 0; n < lines; n++) begin
                active_line = (n >= blank_top && n < blank_top + active_lines);
                for (int i = 0; i < line_length; i++) begin
                    active = active_line && i >= active_start && i < active_start + active_length;
                    if (active) begin
                        tag = 2'd2;
                    end else begin
                        tag = 2'($urandom_range(2));
                        tag = (tag == 2'd2) ? 2'd3 : tag;
                    end
                    records.push_back({tag, 10'((f * 389 + n * 97 + i * 13) % 1024)});
                    record_line_start.push_back(i == 0);
                    record_field_start.push_back(i == 0 && n == 0);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Input stream as stream_in sends it: records every second clk_div4 cycle, and the
    // line and field events one per free clk_div4 cycle in order

    localparam int EVENT_LD = 0;
    localparam int EVENT_FD = 1;
    localparam int EVENT_FS = 2;

    typedef struct {
        int kind;
        int line;
        bit active;
        int count;
        int field;
    } event_t;

    bit          running = 1'b0;
    bit          phase = 1'b0;
    bit          take_cycle = 1'b0;
    int          record_index = 0;
    int          release_first = 0;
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
    event_t      events [$];
    int          sent_fd_field = -1;
    int          sent_fd_count = 0;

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
    endtask

    task automatic close_line();
        emit_word(1'b1);
        events.push_back('{EVENT_LD, line, line_active, active_count, field});
        if (!line_active && seen_active && !fd_sent) begin
            events.push_back('{EVENT_FD, line, 1'b0, active_count, field});
            fd_sent = 1'b1;
        end
    endtask

    always @(posedge clk) begin
        logic [11:0] record;
        bit active;
        event_t next;

        cycle++;
        phase <= !phase;
        if (running && rst_n && fifo_up && phase) begin
            take_cycle <= !take_cycle;
            if (take_cycle && record_index < records.size()) begin
                record = records[record_index];
                active = (record[11:10] == 2'd2);
                if (record_field_start[record_index]) begin
                    if (open) begin
                        close_line();
                        if (!fd_sent && seen_active) begin
                            events.push_back('{EVENT_FD, line, 1'b0, active_count + int'(line_active), field});
                        end
                    end
                    events.push_back('{EVENT_FS, 0, 1'b0, 0, field + 1});
                    $display("  input opens field %0d at cycle %0d: schedule in field %0d (fill_field %0d), row_next %0d",
                             field + 1, cycle, schedule_field, dut.fill_field, dut.row_next);
                    open = 1'b1;
                    field++;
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
                    word_index = 0;
                    word_fill = 0;
                    line_active = 1'b0;
                end else if (word_fill == 5) begin
                    emit_word(1'b0);
                    word_index++;
                    word_fill = 0;
                end
                word_records[12*word_fill +: 12] = record;
                word_fill++;
                line_active |= active;
                seen_active |= active;
                if (record_index >= release_first) begin
                    release_record(record_index - release_first);
                end
                record_index++;
            end else if (!take_cycle && events.size() > 0) begin
                next = events.pop_front();
                case (next.kind)
                    EVENT_LD: begin
                        ld_toggle       <= !ld_toggle;
                        ld_line         <= 9'(next.line);
                        ld_active       <= next.active;
                        ld_active_index <= 9'(next.count);
                    end
                    EVENT_FD: begin
                        fd_toggle     <= !fd_toggle;
                        fd_count      <= 9'(next.count);
                        sent_fd_field = next.field % 4;
                        sent_fd_count = next.count;
                    end
                    default: begin
                        fs_toggle <= !fs_toggle;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------
    // Output path as stream_out reports it
    // Every record taken from stream line 8 of the first field on releases the record that
    // many places behind it. An active line counts once its 768th active record, or the first
    // record after its active run, has left.

    int out_field = 0;
    int out_sent_field = -1;
    int out_line = 0;
    bit out_started = 1'b0;
    bit out_done_sent = 1'b0;
    bit out_had_active = 1'b0;
    bit out_counted = 1'b0;
    int out_position = 0;

    task automatic release_record(int k);
        bit line_start;
        bit active;
        bit line_end;

        line_start = record_line_start[k];
        active = (records[k][11:10] == 2'd2);
        line_end = (out_had_active && !out_counted && (line_start || !active))
                   || (active && !line_start && !out_counted && out_position == 767);

        if (record_field_start[k]) begin
            if (out_started && !out_done_sent) begin
                op_field      <= 2'(out_field);
                op_field_done <= !op_field_done;
            end
            out_field = out_started ? (out_field + 1) % 4 : 0;
            out_sent_field++;
            out_line = 0;
            out_done_sent = 1'b0;
            out_started = 1'b1;
        end else if (line_end) begin
            op_toggle       <= !op_toggle;
            op_field        <= 2'(out_field);
            op_active_index <= 9'(out_line);
            if (sent_fd_field == out_field && out_line + 1 == sent_fd_count) begin
                op_field_done <= !op_field_done;
                out_done_sent = 1'b1;
            end
            out_line++;
        end

        out_had_active = active || (out_had_active && !line_start);
        out_counted = !line_start && (out_counted || line_end);
        out_position = (line_start ? 0 : out_position) + int'(active);
    endtask

    always @(posedge clk) begin
        if (or_toggle != or_ack_toggle) begin
            or_ack_toggle <= or_toggle;
        end
    end

    // ------------------------------------------------------------------
    // Memory controller on clk_mem: always ready, fixed read latency
    // Fill and output reads run ahead of a line's end, so words past it are read and
    // come back as zero.

    logic [63:0] dram [bit [23:0]];
    logic [63:0] pending_data [$];
    longint      pending_due [$];
    int          reads = 0;
    int          writes = 0;

    always @(posedge clk_mem) begin
        mem_cycle++;
        if (mem_req_valid && mem_req_ready) begin
            if (mem_req_write) begin
                writes++;
                dram[mem_req_addr] = mem_req_wdata;
            end else begin
                reads++;
                pending_data.push_back(dram.exists(mem_req_addr) ? dram[mem_req_addr] : 64'd0);
                pending_due.push_back(mem_cycle + longint'(read_latency));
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
    end

    // ------------------------------------------------------------------
    // Stripes and the schedule's field
    // The scheduler numbers its fields in two bits, so we count its fill and write fields on
    // from every change of fill_field and write_field, which also catches a schedule four
    // fields behind. Rows and fill jobs are checked against the state of the edge that
    // started them, which is the state sampled one edge before they show.

    int     row_starts [MAX_FIELDS];
    int     row_searches [MAX_FIELDS];
    int     row_overruns [MAX_FIELDS];
    int     block_results [MAX_FIELDS];
    int     early_results [MAX_FIELDS];
    int     fill_jobs [MAX_FIELDS];
    int     first_row_input [MAX_FIELDS];
    int     schedule_field = 0;
    int     written_field = 0;
    int     last_row_field = -1;
    int     last_row = -1;
    longint last_row_cycle = -1;
    int     last_row_input_field = -1;
    int     last_row_input_line = -1;
    int     search_field = 0;
    int     search_row = 0;
    int     search_next = 12;
    longint search_due = 0;
    longint overrun_due = -1;
    int     late_rows = 0;
    int     late_jobs = 0;

    logic [1:0] prev_fill_field = '0;
    logic [7:0] prev_row_next = '0;
    logic [1:0] prev_write_field = '0;
    logic       prev_write_open = 1'b0;
    logic       prev_job_idle = 1'b1;
    int         prev_schedule_field = 0;
    int         prev_written_field = 0;

    function automatic bit schedule_late();
        int distance = int'(2'(prev_write_field - prev_fill_field));
        int behind = prev_written_field - prev_schedule_field;
        return prev_write_open && (distance > 1 || behind < 0 || behind > 1);
    endfunction

    task automatic report_late(string what, int count);
        if (count <= 5) begin
            fail($sformatf("%s of field %0d (fill_field %0d) while the input writes field %0d (write_field %0d)",
                           what, prev_schedule_field, prev_fill_field, prev_written_field, prev_write_field));
        end
    endtask

    function automatic int field_slot(int f);
        if (f >= MAX_FIELDS) begin
            return MAX_FIELDS - 1;
        end
        return f;
    endfunction

    always @(posedge clk) begin
        int f;
        bit job_idle;

        if (!rst_n) begin
            schedule_field = 0;
            written_field = 0;
            prev_schedule_field = 0;
            prev_written_field = 0;
            prev_fill_field = '0;
            prev_row_next = '0;
            prev_write_field = '0;
            prev_write_open = 1'b0;
            prev_job_idle = 1'b1;
            search_next = 12;
            overrun_due = -1;
        end else begin
            schedule_field = prev_schedule_field + int'(2'(dut.fill_field - prev_fill_field));
            written_field = prev_written_field + int'(2'(dut.write_field - prev_write_field));

            // Row start
            if (blk_row_start) begin
                f = field_slot(prev_schedule_field);
                if (schedule_late()) begin
                    late_rows++;
                    report_late("row start", late_rows);
                end
                if (row_starts[f] == 0) begin
                    first_row_input[f] = field;
                end
                row_starts[f]++;
                last_row_field = prev_schedule_field;
                last_row = int'(prev_row_next);
                last_row_cycle = cycle;
                last_row_input_field = field;
                last_row_input_line = line;
                if (search_next < 12) begin
                    row_overruns[f]++;
                    overrun_due = cycle + OVERRUN_DELAY;
                end else begin
                    search_field = f;
                    search_row = int'(prev_row_next);
                    search_next = 0;
                    search_due = cycle + BLOCK_CYCLES + 8;
                end
            end
            if (overrun_due == cycle) begin
                search_overrun_toggle <= !search_overrun_toggle;
            end

            // Fill job start, JOB_IDLE being state 0
            job_idle = (int'(dut.job_state) == 0);
            if (prev_job_idle && !job_idle) begin
                if (schedule_late()) begin
                    late_jobs++;
                    report_late("fill job", late_jobs);
                end
                fill_jobs[field_slot(prev_schedule_field)]++;
            end

            // Block results, the same block from all four stripes
            if (search_next < 12 && cycle >= search_due) begin
                vec_new_toggle <= ~vec_new_toggle;
                for (int k = 0; k < 4; k++) begin
                    vec_new_block[k]  <= 4'(search_next);
                    vec_new_dx[k]     <= 6'(search_row + k);
                    vec_new_dy[k]     <= 3'(search_next);
                    vec_new_rating[k] <= 4'(search_field);
                end
                vec_new_ok <= 4'hf;
                block_results[search_field]++;
                if (out_sent_field < search_field || (out_sent_field == search_field && out_line <= 4 * search_row)) begin
                    early_results[search_field]++;
                end
                if (search_next == 11) begin
                    row_searches[search_field]++;
                end
                search_next++;
                search_due = cycle + BLOCK_CYCLES;
            end

            prev_fill_field = dut.fill_field;
            prev_row_next = dut.row_next;
            prev_write_field = dut.write_field;
            prev_write_open = dut.write_open;
            prev_job_idle = job_idle;
            prev_schedule_field = schedule_field;
            prev_written_field = written_field;
        end
    end

    // ------------------------------------------------------------------
    // Cases

    task automatic set_case(string name);
        int plan [8] = '{0, 9, 2, 3, 7, 15, 15, 15};
        int setting;

        case_name = name;
        foreach (outstanding_plan[f]) begin
            outstanding_plan[f] = -1;
        end
        if (name == "a") begin
            line_length   = 300;
            active_start  = 24;
            active_length = 260;
            blank_top     = 30;
            active_lines  = 100;
            blank_bottom  = 10;
            field_count   = 12;
            trailer_lines = 12;
            read_latency  = 20;
            first_checked = 2;
        end else begin
            line_length   = 800;
            active_start  = 16;
            active_length = 768;
            blank_top     = 8;
            active_lines  = 4;
            blank_bottom  = 2;
            field_count   = 14;
            trailer_lines = 12;
            read_latency  = 107;
            foreach (plan[f]) begin
                outstanding_plan[f] = plan[f];
            end

            // Fields that run at 15 from their start, after the first of them
            first_checked = field_count;
            setting = 8;
            for (int f = 0; f < field_count; f++) begin
                if (setting == 15 && outstanding_plan[f] inside {-1, 15}) begin
                    first_checked = f + 1;
                    break;
                end
                if (outstanding_plan[f] >= 0) begin
                    setting = outstanding_plan[f];
                end
            end
        end

        // The schedule may work on a field while the input writes the next one, so the last
        // field only closes the run
        last_checked = field_count - 2;
    endtask

    task automatic reset_case();
        running = 1'b0;
        rst_n <= 1'b0;
        rst_mem_n <= 1'b0;
        repeat (8) @(posedge clk);

        mem_outstanding <= 4'd8;
        dram.delete();
        pending_data.delete();
        pending_due.delete();
        events.delete();
        record_index = 0;
        release_first = RELEASE_LINE * line_length;
        open = 1'b0;
        field = -1;
        line = 0;
        line_active = 1'b0;
        active_count = 0;
        seen_active = 1'b0;
        fd_sent = 1'b0;
        sent_fd_field = -1;
        sent_fd_count = 0;
        out_field = 0;
        out_sent_field = -1;
        out_line = 0;
        out_started = 1'b0;
        out_done_sent = 1'b0;
        out_had_active = 1'b0;
        out_counted = 1'b0;
        out_position = 0;
        reads = 0;
        writes = 0;
        last_row_field = -1;
        last_row = -1;
        last_row_cycle = -1;
        late_rows = 0;
        late_jobs = 0;
        foreach (row_starts[f]) begin
            row_starts[f] = 0;
            row_searches[f] = 0;
            row_overruns[f] = 0;
            block_results[f] = 0;
            early_results[f] = 0;
            fill_jobs[f] = 0;
            first_row_input[f] = -1;
        end
        build_stream();

        repeat (3) @(posedge clk_mem);
        rst_mem_n <= 1'b1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
        running = 1'b1;
    endtask

    task automatic run_case(string name);
        int errors_before = errors;
        bit field_ok;
        int starts;
        int jobs;

        set_case(name);
        reset_case();

        for (int f = 0; f < field_count; f++) begin
            wait (field == f && line == 2);
            if (outstanding_plan[f] >= 0) begin
                mem_outstanding <= 4'(outstanding_plan[f]);
            end
        end
        wait (record_index == records.size() && events.size() == 0);
        repeat (DRAIN_CYCLES) @(posedge clk);

        $display("case %s: lines of %0d records, read latency %0d, %0d fields, %0d reads, %0d writes",
                 case_name, line_length, read_latency, field_count, reads, writes);
        for (int f = 0; f < field_count; f++) begin
            $display("  field %2d: %3d row starts (first in input field %2d), %3d searched, %3d overrun, %4d block results (%4d before their row left), %4d fill jobs%s",
                     f, row_starts[f], first_row_input[f], row_searches[f], row_overruns[f], block_results[f],
                     early_results[f], fill_jobs[f], (f >= first_checked && f <= last_checked) ? "" : " (not checked)");
        end
        $display("  schedule at field %0d (fill_field %0d) row_next %0d, input in field %0d",
                 schedule_field, dut.fill_field, dut.row_next, field);
        $display("  last row start: field %0d row %0d at cycle %0d, input in field %0d line %0d",
                 last_row_field, last_row, last_row_cycle, last_row_input_field, last_row_input_line);

        for (int f = first_checked; f <= last_checked; f++) begin
            field_ok = (row_starts[f] > 0) && (block_results[f] >= 12 || row_overruns[f] == row_starts[f]);
            if (!field_ok) begin
                fail($sformatf("case %s field %0d: %0d row starts, %0d block results, %0d overrun",
                               case_name, f, row_starts[f], block_results[f], row_overruns[f]));
            end
        end
        if (first_checked > last_checked) begin
            fail($sformatf("case %s checks no field", case_name));
        end

        // Every row needs its four current lines, so fewer jobs mean the job starts went unseen
        starts = 0;
        jobs = 0;
        foreach (row_starts[f]) begin
            starts += row_starts[f];
            jobs += fill_jobs[f];
        end
        if (starts == 0 || jobs < 4 * starts) begin
            fail($sformatf("case %s: %0d fill jobs seen for %0d row starts", case_name, jobs, starts));
        end
        if (late_rows + late_jobs > 0) begin
            fail($sformatf("case %s: %0d row starts and %0d fill jobs on a field whose reference the input overwrites",
                           case_name, late_rows, late_jobs));
        end
        $display("case %s: %0d errors", case_name, errors - errors_before);
    endtask

    initial begin
        string selected;

        if (!$value$plusargs("case=%s", selected)) begin
            selected = "ab";
        end
        if (selected != "a" && selected != "b" && selected != "ab") begin
            fail($sformatf("no case %s", selected));
        end
        if (selected != "b") begin
            run_case("a");
        end
        if (selected != "a") begin
            run_case("b");
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #150ms;
        fail("watchdog");
        $finish;
    end

endmodule
