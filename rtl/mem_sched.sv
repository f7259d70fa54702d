// Memory scheduler on clk_div2: DRAM writes, the three read streams and the row starts.
// We write every input word as it comes, read the output field back line by line for the
// comb, and fill the stripes' windows by the events of the field being filled. A fill job
// is one window line, read from DRAM and packed by fill_pack; once a row's current and
// reference lines are in, we send the row's previous vectors and start its search, and we
// store the stripes' new vectors as they come. Read responses return in order and are
// routed by a small tag FIFO; each stream keeps its own credit so none can block the
// response FIFO for long.
module mem_sched (
    input  logic            clk,
    input  logic            clk_queue,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            restart,

    input  logic            wr_toggle,
    input  logic [1:0]      wr_field,
    input  logic [8:0]      wr_line,
    input  logic [7:0]      wr_word,
    input  logic [63:0]     wr_data,
    input  logic            ld_toggle,
    input  logic [8:0]      ld_line,
    input  logic            ld_active,
    input  logic [8:0]      ld_active_index,
    input  logic            fd_toggle,
    input  logic [8:0]      fd_count,
    input  logic            fs_toggle,
    input  logic [4:0]      mem_base,
    input  logic [3:0]      mem_outstanding,

    output logic            or_toggle,
    output logic [63:0]     or_data,
    output logic            or_line_start,
    output logic            or_field_start,
    input  logic            or_ack_toggle,
    input  logic            op_toggle,
    input  logic [8:0]      op_active_index,
    input  logic [1:0]      op_field,
    input  logic            op_field_done,

    output logic [3:0]      fill_valid,
    output logic            fill_kind,
    output logic [4:0]      fill_slot,
    output logic [3:0][5:0] fill_word,
    output logic [63:0]     fill_data,
    output logic            vec_prev_valid,
    output logic [3:0]      vec_prev_block,
    output logic [3:0][5:0] vec_prev_dx,
    output logic [3:0][2:0] vec_prev_dy,
    output logic [3:0]      vec_prev_ok,
    input  logic [3:0]      vec_new_toggle,
    input  logic [3:0][3:0] vec_new_block,
    input  logic [3:0][5:0] vec_new_dx,
    input  logic [3:0][2:0] vec_new_dy,
    input  logic [3:0][3:0] vec_new_rating,
    input  logic [3:0]      vec_new_ok,
    output logic            blk_row_start,
    output logic            blk_row_buffer,
    output logic [4:0]      blk_row_slot,
    output logic            blk_field_start,
    output logic            blk_ref_valid,
    output logic            blk_abort,
    input  logic            search_overrun_toggle,
    output logic [1:0]      buf_row_valid,
    output logic [1:0][1:0] buf_row_field,
    output logic [1:0][6:0] buf_row_number,
    output logic            ref_valid,

    output logic            req_valid,
    input  logic            req_ready,
    input  logic            req_almost_full,
    output logic            req_write,
    output logic [23:0]     req_addr,
    output logic [63:0]     req_wdata,
    input  logic            rsp_valid,
    input  logic [63:0]     rsp_data,
    output logic            rsp_ready,
    input  logic            fifo_up
);

    localparam int OUT_CREDITS = 8;
    localparam int FILL_CREDITS = 16;
    localparam int ROW_DELAY = 40;
    localparam int VERDICT_DELAY = 24;
    localparam logic STREAM_OUT = 1'b0;
    localparam logic STREAM_FILL = 1'b1;
    localparam logic KIND_REFERENCE = 1'b0;
    localparam logic KIND_CURRENT = 1'b1;

    logic flush;

    assign flush = restart | !fifo_up;

    // ------------------------------------------------------------------
    // Input stream events

    logic wr_seen;
    logic ld_seen;
    logic fd_seen;
    logic fs_seen;
    logic wr_event;
    logic ld_event;
    logic fd_event;
    logic fs_event;
    logic wr_pending;
    logic ld_pending;
    logic fd_pending;
    logic fs_pending;
    logic wr_issue;
    logic ld_do;
    logic fd_do;
    logic fs_do;

    assign wr_event = wr_toggle ^ wr_seen;
    assign ld_event = ld_toggle ^ ld_seen;
    assign fd_event = fd_toggle ^ fd_seen;
    assign fs_event = fs_toggle ^ fs_seen;

    // Events of one line or field are taken in the order line done, field done, field
    // start, since a field mark can flip several toggles on one edge. A word takes its
    // address into the write queue on its own event, ahead of them, and reads wait for the
    // queue to empty, so these events need not wait for the writes.
    assign ld_do = ld_pending;
    assign fd_do = fd_pending & !ld_pending;
    assign fs_do = fs_pending & !fd_pending & !ld_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_seen    <= 1'b0;
            ld_seen    <= 1'b0;
            fd_seen    <= 1'b0;
            fs_seen    <= 1'b0;
            ld_pending <= 1'b0;
            fd_pending <= 1'b0;
            fs_pending <= 1'b0;
        end else begin
            wr_seen <= wr_toggle;
            ld_seen <= ld_toggle;
            fd_seen <= fd_toggle;
            fs_seen <= fs_toggle;
            if (restart) begin
                ld_pending <= 1'b0;
                fd_pending <= 1'b0;
                fs_pending <= 1'b0;
            end else begin
                ld_pending <= ld_event | (ld_pending & !ld_do);
                fd_pending <= fd_event | (fd_pending & !fd_do);
                fs_pending <= fs_event | (fs_pending & !fs_do);
            end
        end
    end

    // ------------------------------------------------------------------
    // Field buffers

    logic            write_open;
    logic [1:0]      write_field;
    logic [9:0]      write_lines;
    logic [9:0]      write_active_done;
    logic            write_count_known;
    logic [3:0][8:0] buffer_first;
    logic [3:0][8:0] buffer_count;
    logic [3:0][4:0] buffer_base;
    logic [3:0][9:0] buffer_lines;
    logic [1:0]      write_field_next;

    assign write_field_next = write_open ? write_field + 2'd1 : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_open        <= 1'b0;
            write_field       <= 2'd0;
            write_lines       <= 10'd0;
            write_active_done <= 10'd0;
            write_count_known <= 1'b0;
            buffer_first      <= '0;
            buffer_count      <= '0;
            buffer_base       <= '0;
            buffer_lines      <= '0;
        end else if (restart) begin
            write_open <= 1'b0;
        end else begin
            if (fs_do) begin
                if (write_open) begin
                    buffer_lines[write_field] <= write_lines;
                    if (!write_count_known) begin
                        buffer_count[write_field] <= write_active_done[8:0];
                    end
                end
                write_open                    <= 1'b1;
                write_field                   <= write_field_next;
                write_lines                   <= 10'd0;
                write_active_done             <= 10'd0;
                write_count_known             <= 1'b0;
                buffer_base[write_field_next] <= mem_base;
            end
            if (ld_do && write_open) begin
                write_lines <= 10'(ld_line) + 10'd1;
                if (ld_active) begin
                    write_active_done <= 10'(ld_active_index) + 10'd1;
                    if (ld_active_index == 9'd0) begin
                        buffer_first[write_field] <= ld_line;
                    end
                end
            end
            if (fd_do && write_open) begin
                buffer_count[write_field] <= fd_count;
                write_count_known         <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output progress
    // fields_open counts the fields that the input has opened and the output path has not
    // finished, so field f is finished once fields_open <= write_field - f (mod 4). The
    // vertical blanking keeps the output path within two fields of the input.

    logic       op_seen;
    logic       done_seen;
    logic       done_event;
    logic       op_valid;
    logic [1:0] op_field_last;
    logic [8:0] op_index_last;
    logic [2:0] fields_open;

    assign done_event = op_field_done ^ done_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_seen       <= 1'b0;
            done_seen     <= 1'b0;
            op_valid      <= 1'b0;
            op_field_last <= 2'd0;
            op_index_last <= 9'd0;
            fields_open   <= 3'd0;
        end else begin
            op_seen   <= op_toggle;
            done_seen <= op_field_done;
            if (restart) begin
                op_valid    <= 1'b0;
                fields_open <= 3'd0;
            end else begin
                if (op_toggle ^ op_seen) begin
                    op_valid      <= 1'b1;
                    op_field_last <= op_field;
                    op_index_last <= op_active_index;
                end
                fields_open <= fields_open + 3'(fs_do) - 3'(done_event & (fields_open != 3'd0));
            end
        end
    end

    function automatic logic output_finished(input logic [1:0] field);
        output_finished = (fields_open <= {1'b0, write_field - field});
    endfunction

    // ------------------------------------------------------------------
    // Fill job state

    typedef enum logic [2:0] {
        JOB_IDLE,
        JOB_PAD,
        JOB_LINE,
        JOB_RUN
    } job_state_t;

    job_state_t         job_state;
    logic               job_kind;
    logic [4:0]         job_slot;
    logic               job_blank;
    logic signed [10:0] job_index;
    logic [1:0]         job_source;
    logic [8:0]         job_count;
    logic               job_known;
    logic [8:0]         job_line_index;
    logic [15:0]        fill_line_base;
    logic [7:0]         fill_word_index;
    logic               fill_sequence;
    logic [4:0]         fill_owed;
    logic               fill_can;
    logic               fill_issue;
    logic               pack_start;
    logic               pack_word_valid;
    logic               pack_word_ready;
    logic               pack_wants;
    logic               pack_done;

    // ------------------------------------------------------------------
    // Fill context: the field whose rows are being filled and started

    logic               fill_open;
    logic [1:0]         fill_field;
    logic [1:0]         fill_age;
    logic [9:0]         current_next;
    logic signed [10:0] reference_next;
    logic [4:0]         reference_slot;
    logic [7:0]         row_next;
    logic [4:0]         row_slot;
    logic [9:0]         row_base;
    logic [9:0]         row_current_target;
    logic signed [10:0] row_reference_target;
    logic               row_zero_ok;
    logic               settle;

    logic               fill_writing;
    logic               fill_known;
    logic [8:0]         fill_count;
    logic [9:0]         fill_complete;
    logic               fill_rows_done;
    logic [9:0]         current_avail;
    logic [9:0]         reference_base_line;
    logic signed [10:0] reference_limit;
    logic signed [10:0] op_reach;
    logic               vector_buffer_free;
    logic [1:0]         fill_previous;
    logic [1:0]         fill_reference;
    logic               current_ready;
    logic               reference_ready;
    logic signed [9:0]  current_user;
    logic signed [9:0]  reference_user;
    logic               current_free;
    logic               reference_free;
    logic               verdict_pending;
    logic [4:0]         verdict_wait;
    logic [7:0]         verdict_row;
    logic [1:0]         verdict_field;
    logic [9:0]         verdict_base;
    logic               search_active;
    logic [7:0]         search_row;
    logic [1:0]         search_row_field;
    logic               row_ready;
    logic               switch_ready;
    logic [1:0]         fill_behind;
    logic               fill_stale;
    logic               restart_field;
    logic               fill_advance;
    logic               job_done;
    logic               row_done;

    assign fill_writing = (fill_field == write_field);
    assign fill_known = fill_writing ? write_count_known : 1'b1;
    assign fill_count = buffer_count[fill_field];
    assign fill_complete = fill_writing ? write_active_done : 10'(fill_count);
    assign fill_rows_done = fill_known & ({row_next, 2'b00} >= 10'(fill_count));
    assign current_avail = fill_known ? ((10'(fill_count) + 10'd3) & ~10'd3) : fill_complete;
    assign reference_base_line = (fill_complete == 10'd0) ? 10'd0 : ((fill_complete - 10'd1) & ~10'd3);
    assign reference_limit = signed'({1'b0, reference_base_line}) + 11'sd6;
    assign op_reach = signed'({2'b00, op_index_last}) + 11'sd15;
    assign fill_previous = fill_field - 2'd1;
    assign fill_reference = fill_field - 2'd2;
    assign restart_field = fs_do & !write_open;

    // The fill field's remaining rows are dropped once the input has moved on and the output
    // path has finished the field, since their lines have left, and once the input opens field
    // fill_field + 2, whose words overwrite the fill field's reference buffer. The schedule then
    // moves on to the next field, never past the one being written.
    assign fill_behind = 2'(write_field - fill_field);
    assign fill_stale  = fill_open & write_open
                         & ((fill_behind >= 2'd2) | ((fill_behind == 2'd1) & output_finished(fill_field)));

    // Vector buffer of the row
    // Row r searches into the stripes' vector buffer r mod 2, which the fetch of row r - 2
    // still reads until that row has gone out. Rows 0 and 1 already wait for the previous
    // field's output through row_zero_ok, which their reference lines need.
    assign vector_buffer_free = (row_next < 8'd2) ? row_zero_ok
                                : ((op_valid & (op_field_last == fill_field)
                                    & (10'(op_index_last) + 10'd5 >= {row_next, 2'b00}))
                                   | output_finished(fill_field));

    // Search in flight at or below row k of the fill field, or in an older field
    function automatic logic search_holds(input logic signed [9:0] k);
        search_holds = (search_active & ((search_row_field != fill_field) | (signed'({2'b00, search_row}) <= k)))
                       | (verdict_pending & ((verdict_field != fill_field) | (signed'({2'b00, verdict_row}) <= k)));
    endfunction

    // Window slots
    // Current line c refills the slots of row c/4 - 2, and reference line y the slot of line y - 18,
    // which rows up to (y - 15)/4 search. A fill waits until those rows have started and none of
    // them, nor a row of an older field, is still searching or awaiting its verdict.
    assign current_user   = signed'({2'b00, current_next[9:2]}) - 10'sd2;
    assign reference_user = 10'((reference_next - 11'sd15) >>> 2);
    assign current_free   = ((current_user < 10'sd0) | (signed'({2'b00, row_next}) > current_user))
                            & !search_holds(current_user);
    assign reference_free = ((reference_user < 10'sd0) | (signed'({2'b00, row_next}) > reference_user))
                            & !search_holds(reference_user);

    // Job and row conditions are registered and used one cycle later. settle blocks the
    // cycle right after a counter changed, where they still show the old counters.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_ready   <= 1'b0;
            reference_ready <= 1'b0;
            row_ready       <= 1'b0;
            switch_ready    <= 1'b0;
        end else begin
            current_ready   <= fill_open & (current_next < current_avail) & current_free;
            reference_ready <= fill_open & row_zero_ok & reference_free & !(fill_known & (fill_count == 9'd0))
                               & (reference_next <= reference_limit)
                               & ((reference_next < 11'sd15)
                                  | (op_valid & (op_field_last == fill_field) & (op_reach >= reference_next))
                                  | output_finished(fill_field));
            row_ready       <= fill_open & !fill_rows_done & (current_next >= row_current_target)
                               & (reference_next >= row_reference_target) & vector_buffer_free;
            switch_ready    <= fill_open & fill_rows_done & !fill_writing;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_open            <= 1'b0;
            fill_field           <= 2'd0;
            fill_age             <= 2'd0;
            current_next         <= 10'd0;
            reference_next       <= -11'sd3;
            reference_slot       <= 5'd15;
            row_next             <= 8'd0;
            row_slot             <= 5'd0;
            row_base             <= 10'd0;
            row_current_target   <= 10'd4;
            row_reference_target <= 11'sd7;
            row_zero_ok          <= 1'b0;
            settle               <= 1'b0;
        end else if (restart) begin
            fill_open   <= 1'b0;
            row_zero_ok <= 1'b0;
            settle      <= 1'b1;
        end else begin
            settle <= restart_field | fill_advance | job_done | row_done;
            if (restart_field || fill_advance) begin
                fill_open            <= 1'b1;
                fill_field           <= restart_field ? 2'd0 : fill_field + 2'd1;
                fill_age             <= restart_field ? 2'd0 : ((fill_age == 2'd3) ? 2'd3 : fill_age + 2'd1);
                current_next         <= 10'd0;
                reference_next       <= -11'sd3;
                reference_slot       <= 5'd15;
                row_next             <= 8'd0;
                row_slot             <= 5'd0;
                row_base             <= 10'd0;
                row_current_target   <= 10'd4;
                row_reference_target <= 11'sd7;
                row_zero_ok          <= restart_field;
            end else begin
                // Row 0 of a field refills slots of the previous field's last rows
                if (fill_open && (fill_age == 2'd0 || buffer_count[fill_previous] == 9'd0
                                  || output_finished(fill_previous))) begin
                    row_zero_ok <= 1'b1;
                end
                if (job_done) begin
                    if (job_kind == KIND_CURRENT) begin
                        current_next <= current_next + 10'd1;
                    end else begin
                        reference_next <= reference_next + 11'sd1;
                        reference_slot <= (reference_slot == 5'd17) ? 5'd0 : reference_slot + 5'd1;
                    end
                end
                if (row_done) begin
                    row_next             <= row_next + 8'd1;
                    row_slot             <= (row_slot >= 5'd14) ? row_slot - 5'd14 : row_slot + 5'd4;
                    row_base             <= row_base + 10'd12;
                    row_current_target   <= row_current_target + 10'd4;
                    row_reference_target <= row_reference_target + 11'sd4;
                end
            end
        end
    end

    assign ref_valid = fill_open & fill_age[1];

    // ------------------------------------------------------------------
    // Fill jobs: one window line each

    assign job_done = (job_state == JOB_RUN) & pack_done;
    assign pack_start = (job_state == JOB_LINE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_state       <= JOB_IDLE;
            job_kind        <= KIND_REFERENCE;
            job_slot        <= 5'd0;
            job_blank       <= 1'b0;
            job_index       <= 11'sd0;
            job_source      <= 2'd0;
            job_count       <= 9'd0;
            job_known       <= 1'b0;
            job_line_index  <= 9'd0;
            fill_line_base  <= 16'd0;
            fill_word_index <= 8'd0;
            fill_sequence   <= 1'b0;
        end else if (flush) begin
            job_state <= JOB_IDLE;
        end else begin
            case (job_state)
                JOB_IDLE: begin
                    if (fill_open && !settle && !fill_advance && !fill_stale) begin
                        if (current_ready) begin
                            job_state  <= JOB_PAD;
                            job_kind   <= KIND_CURRENT;
                            job_slot   <= current_next[4:0] & 5'd7;
                            job_blank  <= 1'b0;
                            job_index  <= signed'({1'b0, current_next});
                            job_source <= fill_field;
                            job_count  <= fill_count;
                            job_known  <= fill_known;
                        end else if (reference_ready) begin
                            job_state  <= JOB_PAD;
                            job_kind   <= KIND_REFERENCE;
                            job_slot   <= reference_slot;
                            job_blank  <= !fill_age[1];
                            job_index  <= reference_next;
                            job_source <= fill_reference;
                            job_count  <= buffer_count[fill_reference];
                            job_known  <= 1'b1;
                        end
                    end
                end
                // Vertical padding keeps the line's parity
                JOB_PAD: begin
                    job_state <= JOB_LINE;
                    if (job_index < 11'sd0) begin
                        job_line_index <= {8'd0, job_index[0]};
                    end else if (job_known && job_index >= signed'({2'b00, job_count})) begin
                        job_line_index <= (job_count < 9'd2) ? 9'd0 : job_count - 9'd2 + 9'(job_index[0] ^ job_count[0]);
                    end else begin
                        job_line_index <= job_index[8:0];
                    end
                end
                JOB_LINE: begin
                    job_state       <= JOB_RUN;
                    fill_line_base  <= {buffer_base[job_source], job_source, buffer_first[job_source] + job_line_index};
                    fill_word_index <= 8'd0;
                    if (!job_blank) begin
                        fill_sequence <= !fill_sequence;
                    end
                end
                JOB_RUN: begin
                    if (fill_issue) begin
                        fill_word_index <= fill_word_index + 8'd1;
                    end
                    if (pack_done) begin
                        job_state <= JOB_IDLE;
                    end
                end
                default: begin
                    job_state <= JOB_IDLE;
                end
            endcase
        end
    end

    assign fill_can = (job_state == JOB_RUN) & !job_blank & pack_wants
                      & (fill_owed < 5'(FILL_CREDITS)) & (fill_word_index != 8'd255);

    fill_pack u_fill_pack (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (flush),
        .start       (pack_start),
        .start_kind  (job_kind),
        .start_slot  (job_slot),
        .start_blank (job_blank),
        .word_valid  (pack_word_valid),
        .word_data   (rsp_data),
        .word_ready  (pack_word_ready),
        .wants_words (pack_wants),
        .done        (pack_done),
        .fill_valid  (fill_valid),
        .fill_kind   (fill_kind),
        .fill_slot   (fill_slot),
        .fill_word   (fill_word),
        .fill_data   (fill_data)
    );

    // ------------------------------------------------------------------
    // Output stream reader: every stream line in order

    typedef enum logic [1:0] {
        OUT_IDLE,
        OUT_WAIT,
        OUT_READ
    } out_state_t;

    out_state_t  out_state;
    logic [1:0]  out_field;
    logic [9:0]  out_line;
    logic [7:0]  out_word;
    logic        out_sequence;
    logic [15:0] out_line_base;
    logic [3:0]  out_owed;
    logic [3:0]  out_buffered;
    logic        out_can;
    logic        out_issue;
    logic        out_line_end;
    logic        out_in_current;
    logic [9:0]  out_lines_ready;

    assign out_in_current = (out_field == write_field);
    assign out_lines_ready = out_in_current ? write_lines : buffer_lines[out_field];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_state     <= OUT_IDLE;
            out_field     <= 2'd0;
            out_line      <= 10'd0;
            out_word      <= 8'd0;
            out_sequence  <= 1'b0;
            out_line_base <= 16'd0;
        end else if (restart) begin
            out_state <= OUT_IDLE;
        end else if (restart_field) begin
            out_state <= OUT_WAIT;
            out_field <= 2'd0;
            out_line  <= 10'd0;
        end else begin
            case (out_state)
                OUT_WAIT: begin
                    if (out_line < out_lines_ready) begin
                        out_state     <= OUT_READ;
                        out_word      <= 8'd0;
                        out_line_base <= {buffer_base[out_field], out_field, out_line[8:0]};
                    end else if (!out_in_current) begin
                        out_field <= out_field + 2'd1;
                        out_line  <= 10'd0;
                    end
                end
                OUT_READ: begin
                    if (out_line_end) begin
                        out_state    <= OUT_WAIT;
                        out_line     <= out_line + 10'd1;
                        out_sequence <= !out_sequence;
                    end else if (!fifo_up) begin
                        out_state    <= OUT_WAIT;
                        out_sequence <= !out_sequence;
                    end
                    if (out_issue) begin
                        out_word <= out_word + 8'd1;
                    end
                end
                default: begin
                    out_state <= OUT_IDLE;
                end
            endcase
        end
    end

    assign out_can = (out_state == OUT_READ) & (out_owed + out_buffered < 4'(OUT_CREDITS)) & (out_word != 8'd255);

    // ------------------------------------------------------------------
    // Requests and read tags

    logic       read_room;
    logic [3:0] read_limit;
    logic [4:0] tag_write;
    logic [4:0] tag_read;
    logic [5:0] tag_count;
    logic [1:0] tags [32];
    logic [1:0] tag_head;
    logic [5:0] stale;
    logic       tag_push;
    logic       tag_pop;

    // A read takes a credit of MEM_OUTSTANDING from its issue until its data is taken here,
    // so it never waits in the request FIFO for the port's limit. A read held there would
    // stop the writes behind it, and input has no back-pressure.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_limit <= 4'd8;
        end else begin
            read_limit <= (mem_outstanding == 4'd0) ? 4'd1 : mem_outstanding;
        end
    end

    // Write queue
    // With lines of one record the stream closes a word every 8 core cycles, and it cannot
    // wait. Forty-eight words hold the longest stall pattern of mem_req_ready that the
    // interface allows at that rate, since reads stop while a write waits and leave the FIFO
    // two entries. The base address is added at the queue head, since a field's base stays
    // put for four fields.
    localparam int WRITE_DEPTH = 48;

    logic [WRITE_DEPTH-1:0][82:0] write_words;
    logic [5:0]                   write_head;
    logic [5:0]                   write_tail;
    logic [5:0]                   write_count;
    logic                         write_full;
    logic                         write_push;
    logic [82:0]                  write_next;

    assign wr_pending = (write_count != 6'd0);
    assign write_full = (write_count == 6'(WRITE_DEPTH));
    assign write_push = wr_event & (!write_full | wr_issue) & !flush;
    assign write_next = write_words[write_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_head  <= 6'd0;
            write_tail  <= 6'd0;
            write_count <= 6'd0;
        end else if (flush) begin
            write_head  <= write_tail;
            write_count <= 6'd0;
        end else begin
            if (wr_issue) begin
                write_head <= (write_head == 6'(WRITE_DEPTH - 1)) ? 6'd0 : write_head + 6'd1;
            end
            if (write_push) begin
                write_tail <= (write_tail == 6'(WRITE_DEPTH - 1)) ? 6'd0 : write_tail + 6'd1;
            end
            write_count <= write_count + 6'(write_push) - 6'(wr_issue);
        end
    end

    for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_write_word
        logic entry_clk;

        fine_gate u_fg_write_word (
            .clk     (clk_queue),
            .enable  (write_push & (write_tail == 6'(i))),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            write_words[i] <= {wr_field, wr_line, wr_word, wr_data};
        end
    end

    assign read_room = req_ready & !req_almost_full & (tag_count < 6'(read_limit)) & !flush;
    assign wr_issue = wr_pending & req_ready;
    assign out_issue = !wr_pending & read_room & out_can;
    assign fill_issue = !wr_pending & read_room & !out_can & fill_can;

    assign req_valid = wr_pending | out_issue | fill_issue;
    assign req_write = wr_pending;
    assign req_wdata = write_next[63:0];

    always_comb begin
        if (wr_pending) begin
            req_addr = {buffer_base[write_next[82:81]], write_next[82:64]};
        end else if (out_can) begin
            req_addr = {out_line_base, out_word};
        end else begin
            req_addr = {fill_line_base, fill_word_index};
        end
    end

    assign tag_push = out_issue | fill_issue;
    assign tag_head = tags[tag_read];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_write <= 5'd0;
            tag_read  <= 5'd0;
            tag_count <= 6'd0;
            stale     <= 6'd0;
        end else if (!fifo_up) begin
            tag_write <= 5'd0;
            tag_read  <= 5'd0;
            tag_count <= 6'd0;
            stale     <= 6'd0;
        end else begin
            if (tag_push) begin
                tag_write <= tag_write + 5'd1;
            end
            if (tag_pop) begin
                tag_read <= tag_read + 5'd1;
            end
            tag_count <= tag_count + 6'(tag_push) - 6'(tag_pop);

            // Reads issued before a restart are answered after it and dropped
            if (restart) begin
                stale <= tag_count - 6'(tag_pop);
            end else if (tag_pop && stale != 6'd0) begin
                stale <= stale - 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tag_push) begin
            tags[tag_write] <= {out_issue ? STREAM_OUT : STREAM_FILL, out_issue ? out_sequence : fill_sequence};
        end
    end

    // ------------------------------------------------------------------
    // Response routing

    logic discard;
    logic head_out;
    logic head_fill;
    logic out_match;
    logic fill_match;
    logic line_last;

    assign discard = restart | (stale != 6'd0);
    assign head_out = !discard & (tag_head[1] == STREAM_OUT);
    assign head_fill = !discard & (tag_head[1] == STREAM_FILL);
    assign out_match = head_out & (tag_head[0] == out_sequence) & (out_state == OUT_READ);
    assign fill_match = head_fill & (tag_head[0] == fill_sequence) & (job_state == JOB_RUN) & !job_blank & pack_wants;
    assign line_last = (rsp_data[62:60] != 3'd0);

    assign rsp_ready = !fill_match | pack_word_ready;
    assign tag_pop = rsp_valid & rsp_ready;
    assign pack_word_valid = rsp_valid & fill_match;
    assign out_line_end = tag_pop & out_match & line_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_owed  <= 4'd0;
            fill_owed <= 5'd0;
        end else if (flush) begin
            out_owed  <= 4'd0;
            fill_owed <= 5'd0;
        end else begin
            out_owed  <= out_owed + 4'(out_issue) - 4'(tag_pop & head_out);
            fill_owed <= fill_owed + 5'(fill_issue) - 5'(tag_pop & head_fill);
        end
    end

    // ------------------------------------------------------------------
    // Output words to the comb, one toggle at a time

    logic [OUT_CREDITS-1:0][63:0] out_words;
    logic [2:0]  out_write;
    logic [2:0]  out_read;
    logic        out_push;
    logic        out_send;
    logic        out_next_start;
    logic [63:0] out_head;
    logic        or_word_clk;

    assign out_push = tag_pop & out_match;
    assign out_head = out_words[out_read];
    assign out_send = (out_buffered != 4'd0) & (or_ack_toggle == or_toggle) & !restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_write      <= 3'd0;
            out_read       <= 3'd0;
            out_buffered   <= 4'd0;
            out_next_start <= 1'b1;
        end else if (flush) begin
            out_write      <= 3'd0;
            out_read       <= 3'd0;
            out_buffered   <= 4'd0;
            out_next_start <= 1'b1;
        end else begin
            if (out_push) begin
                out_write <= out_write + 3'd1;
            end
            if (out_send) begin
                out_read       <= out_read + 3'd1;
                out_next_start <= (out_head[62:60] != 3'd0);
            end
            out_buffered <= out_buffered + 4'(out_push) - 4'(out_send);
        end
    end

    // Word to the comb
    fine_gate u_fg_or_word (
        .clk     (clk),
        .enable  (out_send & !flush | !rst_n),
        .scan_en (scan_en),
        .gclk    (or_word_clk)
    );

    always_ff @(posedge or_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            or_toggle      <= 1'b0;
            or_data        <= 64'd0;
            or_line_start  <= 1'b0;
            or_field_start <= 1'b0;
        end else begin
            or_toggle      <= !or_toggle;
            or_data        <= out_head;
            or_line_start  <= out_next_start;
            or_field_start <= out_next_start & out_head[63];
        end
    end

    // Word buffer, one gate an entry
    for (genvar i = 0; i < OUT_CREDITS; i++) begin : g_out_word
        logic entry_clk;

        fine_gate u_fg_out_word (
            .clk     (clk),
            .enable  (out_push & (out_write == 3'(i))),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            out_words[i] <= rsp_data;
        end
    end

    // ------------------------------------------------------------------
    // Row start: previous vectors, then the search

    typedef enum logic [1:0] {
        ROW_IDLE,
        ROW_READ,
        ROW_WAIT,
        ROW_START
    } row_state_t;

    row_state_t  row_state;
    logic [3:0]  read_block;
    logic [9:0]  read_address;
    logic [5:0]  row_wait;
    logic [1:0]  previous_stamp;
    logic        previous_row_ok;
    logic [3:0]  block_delay [2];
    logic        store_read;
    logic        store_write;
    logic [9:0]  store_address;
    logic [63:0] store_write_data;
    logic        store_read_valid;
    logic [63:0] store_read_data;
    logic        write_pending;
    logic [9:0]  write_address;
    logic [1:0]  search_field;
    logic [1:0][127:0] row_written;
    logic [127:0]      previous_written;
    logic [9:0]  search_base;
    logic [3:0]  new_seen;
    logic [3:0]  new_have;

    assign store_write = write_pending;
    assign store_read = (row_state == ROW_READ) & !write_pending & !restart;
    assign store_address = write_pending ? write_address : read_address;
    assign row_done = (row_state == ROW_START);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_state       <= ROW_IDLE;
            read_block      <= 4'd0;
            read_address    <= 10'd0;
            row_wait        <= 6'd0;
            previous_stamp  <= 2'd0;
            previous_row_ok <= 1'b0;
            block_delay[0]  <= 4'd0;
            block_delay[1]  <= 4'd0;
        end else if (restart) begin
            row_state <= ROW_IDLE;
        end else begin
            block_delay[0] <= read_block;
            block_delay[1] <= block_delay[0];
            if (row_wait != 6'(ROW_DELAY)) begin
                row_wait <= row_wait + 6'd1;
            end
            case (row_state)
                ROW_IDLE: begin
                    if (fill_open && row_ready && !settle && !fill_advance && !fill_stale) begin
                        row_state       <= ROW_READ;
                        read_block      <= 4'd0;
                        read_address    <= row_base;
                        row_wait        <= 6'd0;
                        previous_stamp  <= fill_previous;
                        previous_row_ok <= (fill_age != 2'd0) & ({row_next, 2'b00} < 10'(buffer_count[fill_previous]))
                                           & previous_written[row_next[6:0]];
                    end
                end
                ROW_READ: begin
                    if (store_read) begin
                        read_block   <= read_block + 4'd1;
                        read_address <= read_address + 10'd1;
                        if (read_block == 4'd11) begin
                            row_state <= ROW_WAIT;
                        end
                    end
                end
                // The stripes write a fill word at their next fill cycle, so the search
                // waits a little after the row's last fill word.
                ROW_WAIT: begin
                    if (row_wait == 6'(ROW_DELAY)) begin
                        row_state <= ROW_START;
                    end
                end
                ROW_START: begin
                    row_state <= ROW_IDLE;
                end
                default: begin
                    row_state <= ROW_IDLE;
                end
            endcase
        end
    end

    // Row verdict
    // A row start that finds the stripes searching is an overrun there, and the row is never
    // searched. We learn which it was from the stripes' overrun toggle VERDICT_DELAY cycles after
    // the start, when the toggle and the last results of the row before have come back. Until
    // then the row counts as searching, so the fills behind it wait.
    logic overrun_seen;
    logic verdict_due;
    logic search_last;

    assign verdict_due = verdict_pending & (verdict_wait == 5'(VERDICT_DELAY));
    assign search_last = (new_have == 4'hf) & (vec_new_block[0] == 4'd11);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_pending  <= 1'b0;
            verdict_wait     <= 5'd0;
            verdict_row      <= 8'd0;
            verdict_field    <= 2'd0;
            verdict_base     <= 10'd0;
            search_active    <= 1'b0;
            search_row       <= 8'd0;
            search_row_field <= 2'd0;
            search_field     <= 2'd0;
            search_base      <= 10'd0;
            overrun_seen     <= 1'b0;
        end else if (restart) begin
            verdict_pending <= 1'b0;
            search_active   <= 1'b0;
            overrun_seen    <= search_overrun_toggle;
        end else begin
            if (!verdict_pending || verdict_due) begin
                overrun_seen <= search_overrun_toggle;
            end
            if (search_last) begin
                search_active <= 1'b0;
            end
            if (row_done) begin
                verdict_pending <= 1'b1;
                verdict_wait    <= 5'd0;
                verdict_row     <= row_next;
                verdict_field   <= fill_field;
                verdict_base    <= row_base;
            end else if (verdict_due) begin
                verdict_pending <= 1'b0;
                if (search_overrun_toggle == overrun_seen) begin
                    search_active    <= 1'b1;
                    search_row       <= verdict_row;
                    search_row_field <= verdict_field;
                    search_field     <= verdict_field;
                    search_base      <= verdict_base;
                end
            end else if (verdict_pending) begin
                verdict_wait <= verdict_wait + 5'd1;
            end
        end
    end

    // Rows of the stripes' vector buffers
    // The output path sends a line its row's slot only while buffer r mod 2 holds that row of
    // that field, so that a block never takes another row's vector. A buffer names its row once
    // the verdict is in, when every stripe has taken the start and cleared the buffer, and stops
    // at the next start in it, at a restart, and once the output path has finished the field.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_row_valid  <= 2'b00;
            buf_row_field  <= '0;
            buf_row_number <= '0;
        end else if (restart) begin
            buf_row_valid <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (row_done && row_next[0] == 1'(b)) begin
                    buf_row_valid[b] <= 1'b0;
                end else if (verdict_due && verdict_row[0] == 1'(b)) begin
                    buf_row_valid[b]  <= !output_finished(verdict_field);
                    buf_row_field[b]  <= verdict_field;
                    buf_row_number[b] <= verdict_row[6:0];
                end else if (done_event && buf_row_field[b] == op_field) begin
                    buf_row_valid[b] <= 1'b0;
                end
            end
        end
    end

    vector_store u_vector_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (store_read),
        .write      (store_write),
        .address    (store_address),
        .write_data (store_write_data),
        .read_valid (store_read_valid),
        .read_data  (store_read_data)
    );

    // Rows written by each field's search
    // A store lane keeps its field number modulo 4 only, so a row that no search wrote for four
    // fields would pass as the previous field's. Bank p marks the rows that the search of the
    // latest fill field of parity p has written in full. A bank clears when the fill moves on to
    // a field of its parity, and a search sets its flag only while its field is the fill field or
    // the one before, so bank fill_previous[0] holds exactly the rows of the previous field.
    logic [1:0]        written_clear;
    logic [1:0]        written_set;
    logic [1:0]        written_clk;
    logic              fill_moved;
    logic [1:0]        verdict_lag;
    logic [1:0]        search_lag;

    assign fill_moved = restart_field | fill_advance;
    assign previous_written = row_written[fill_previous[0]];

    // Fill fields moved since the row started, up to 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_lag <= 2'd2;
            search_lag  <= 2'd2;
        end else if (restart) begin
            verdict_lag <= 2'd2;
            search_lag  <= 2'd2;
        end else begin
            if (row_done) begin
                verdict_lag <= 2'd0;
            end else if (fill_moved && verdict_lag != 2'd2) begin
                verdict_lag <= verdict_lag + 2'd1;
            end
            if (verdict_due && search_overrun_toggle == overrun_seen) begin
                search_lag <= (fill_moved && verdict_lag != 2'd2) ? verdict_lag + 2'd1 : verdict_lag;
            end else if (fill_moved && search_lag != 2'd2) begin
                search_lag <= search_lag + 2'd1;
            end
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_written
        assign written_clear[b] = !restart & (restart_field | (fill_advance & (fill_field[0] != 1'(b))));
        assign written_set[b]   = !restart & search_active & search_last & (search_lag != 2'd2)
                                  & (search_field[0] == 1'(b));

        fine_gate u_fg_written (
            .clk     (clk),
            .enable  (written_clear[b] | written_set[b] | !rst_n),
            .scan_en (scan_en),
            .gclk    (written_clk[b])
        );

        always_ff @(posedge written_clk[b] or negedge rst_n) begin
            if (!rst_n) begin
                row_written[b] <= '0;
            end else if (written_clear[b]) begin
                row_written[b] <= '0;
            end else begin
                row_written[b][search_row[6:0]] <= 1'b1;
            end
        end
    end

    // Previous vectors and row start to the stripes
    logic [3:0] lane_ok;
    logic       vec_prev_clk;
    logic       row_start_clk;

    for (genvar k = 0; k < 4; k++) begin : g_previous
        assign lane_ok[k] = previous_row_ok & store_read_data[16*k+13] & (store_read_data[16*k+14 +: 2] == previous_stamp);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_prev_valid <= 1'b0;
            blk_row_start  <= 1'b0;
            blk_abort      <= 1'b0;
        end else begin
            vec_prev_valid <= store_read_valid & !restart;
            blk_row_start  <= row_done & !restart;
            blk_abort      <= restart;
        end
    end

    fine_gate u_fg_vec_prev (
        .clk     (clk),
        .enable  (store_read_valid | !rst_n),
        .scan_en (scan_en),
        .gclk    (vec_prev_clk)
    );

    always_ff @(posedge vec_prev_clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_prev_block <= 4'd0;
            vec_prev_dx    <= '0;
            vec_prev_dy    <= '0;
            vec_prev_ok    <= 4'd0;
        end else begin
            vec_prev_block <= block_delay[1];
            vec_prev_ok    <= lane_ok;
            for (int k = 0; k < 4; k++) begin
                vec_prev_dx[k] <= lane_ok[k] ? store_read_data[16*k +: 6] : 6'd0;
                vec_prev_dy[k] <= lane_ok[k] ? store_read_data[16*k+6 +: 3] : 3'd0;
            end
        end
    end

    fine_gate u_fg_row_start (
        .clk     (clk),
        .enable  (row_done | !rst_n),
        .scan_en (scan_en),
        .gclk    (row_start_clk)
    );

    always_ff @(posedge row_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            blk_row_buffer  <= 1'b0;
            blk_row_slot    <= 5'd0;
            blk_field_start <= 1'b0;
            blk_ref_valid   <= 1'b0;
        end else begin
            blk_row_buffer  <= row_next[0];
            blk_row_slot    <= row_slot;
            blk_field_start <= (row_next == 8'd0);
            blk_ref_valid   <= fill_age[1];
        end
    end

    // ------------------------------------------------------------------
    // New vectors: one vector store word once all four stripes have a block

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_seen      <= 4'd0;
            new_have      <= 4'd0;
            write_pending <= 1'b0;
            write_address <= 10'd0;
        end else begin
            new_seen <= vec_new_toggle;
            if (restart) begin
                new_have      <= 4'd0;
                write_pending <= 1'b0;
            end else if (new_have == 4'hf) begin
                new_have      <= vec_new_toggle ^ new_seen;
                write_pending <= 1'b1;
                write_address <= search_base + 10'(vec_new_block[0]);
            end else begin
                new_have      <= new_have | (vec_new_toggle ^ new_seen);
                write_pending <= 1'b0;
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
        assign store_write_data[16*k +: 16] = {search_field, vec_new_ok[k], vec_new_rating[k], vec_new_dy[k], vec_new_dx[k]};
    end

    // ------------------------------------------------------------------
    // Context switch once the field's last row has started, or once the field is stale

    assign fill_advance = (switch_ready | fill_stale) & !settle & !restart & (job_state == JOB_IDLE)
                          & (row_state == ROW_IDLE) & !restart_field;

    // ------------------------------------------------------------------
    // Checks

    assert property (@(posedge clk) disable iff (!rst_n || flush) !(wr_event && !write_push))
        else $error("mem_sched: write word lost");

    assert property (@(posedge clk) disable iff (!rst_n || restart)
                     !((ld_event && ld_pending) || (fd_event && fd_pending) || (fs_event && fs_pending)))
        else $error("mem_sched: line or field event lost");

    assert property (@(posedge clk) disable iff (!rst_n || restart)
                     !(new_have == 4'hf && (vec_new_block[1] != vec_new_block[0] || vec_new_block[2] != vec_new_block[0]
                                            || vec_new_block[3] != vec_new_block[0])))
        else $error("mem_sched: stripes disagree on the block of a new vector");

    assert property (@(posedge clk) disable iff (!rst_n || restart) !(row_done && verdict_pending))
        else $error("mem_sched: row start before the verdict on the row before");

    assert property (@(posedge clk) disable iff (!rst_n || !fifo_up) !(rsp_valid && tag_count == 6'd0))
        else $error("mem_sched: read data without a read");

    assert property (@(posedge clk) disable iff (!rst_n || restart) !(fs_do && fields_open == 3'd7))
        else $error("mem_sched: output path more than six fields behind the input");

endmodule
