// Output path: routes active records to the stripes and releases every record to Y/C out
// in input order, one per release pulse.
// Records from the comb enter a ring of sixteen in order. A non-active record is ready at
// once. An active record goes to the stripe that owns its position and becomes ready when
// the stripe's result returns, and results return in issue order because every stripe has
// the same latency. The core side pops the ring head for each release; a release that finds
// the head not ready is an underrun, and the record then leaves as soon as it is ready.
module stream_out (
    input  logic        clk_core,
    input  logic        clk_div2,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,

    input  logic        cb_valid,
    input  logic [23:0] cb_record,
    output logic [1:0]  cb_read_pointer,

    output logic [3:0]  bl_valid,
    output logic [9:0]  bl_sample,
    output logic [9:0]  bl_c2d,
    output logic [7:0]  bl_pos,
    output logic [1:0]  bl_line,
    output logic        bl_buffer,
    output logic [4:0]  bl_slot,
    input  logic [1:0]      buf_row_valid,
    input  logic [1:0][1:0] buf_row_field,
    input  logic [1:0][6:0] buf_row_number,
    input  logic [3:0]  bl_out_valid,
    input  logic [3:0][9:0] bl_out_y,
    input  logic [3:0][9:0] bl_out_c,

    input  logic        release_pulse,
    output logic [9:0]  yc_y,
    output logic [9:0]  yc_c,
    output logic [3:0]  yc_tag,
    output logic        yc_valid,
    output logic        underrun_toggle,

    input  logic [4:0]  quad_cap,
    input  logic        en_3d,
    input  logic [10:0] comb_threshold,
    input  logic [10:0] chroma_limit,
    output logic [4:0]  cfg_quad_cap,
    output logic        cfg_en_3d,
    output logic [10:0] cfg_comb_threshold,
    output logic [10:0] cfg_chroma_limit,

    input  logic        fd_valid,
    input  logic [1:0]  fd_field,
    input  logic [8:0]  fd_count,
    output logic        op_toggle,
    output logic        op_field_done,
    output logic [1:0]  op_field,
    output logic [8:0]  op_active_index
);

    localparam logic [1:0] TAG_ACTIVE = 2'd2;
    localparam logic [4:0] NO_SLOT    = 5'd31;
    localparam int         DEPTH      = 16;
    localparam int         OWED_BITS  = 20;

    // Comb record {field_start, line_start, tag[1:0], sample[9:0], c2d[9:0]}
    logic        record_field_start;
    logic        record_line_start;
    logic [1:0]  record_tag;
    logic        record_active;

    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic        ring_full;
    logic [1:0]  gap;
    logic        take;
    logic        issue;

    logic [DEPTH-1:0][9:0] ring_y;
    logic [DEPTH-1:0][9:0] ring_c;
    logic [DEPTH-1:0][3:0] ring_tag;
    logic [DEPTH-1:0]      ring_end;
    logic [DEPTH-1:0]      ring_ready;

    logic [3:0]  pending [DEPTH];
    logic [4:0]  pending_write;
    logic [4:0]  pending_read;
    logic        result_valid;
    logic [9:0]  result_y;
    logic [9:0]  result_c;

    logic [8:0]  line;
    logic [1:0]  field;
    logic        field_seen;
    logic [1:0]  field_now;
    logic        row_own;
    logic        line_had_active;
    logic        line_counted;
    logic        line_open;
    logic [4:0]  slot;
    logic [7:0]  position;
    logic [1:0]  stripe;
    logic [8:0]  line_now;
    logic [4:0]  slot_now;
    logic [7:0]  position_now;
    logic [1:0]  stripe_now;
    logic        next_line;
    logic        line_end;

    logic [3:0]  head;
    logic        head_ready;
    logic [OWED_BITS-1:0] owed;
    logic        owed_any;
    logic        pop;

    logic        out_started;
    logic        done_sent;
    logic [1:0]  out_field;
    logic [8:0]  out_line;

    logic        record_clk;
    logic        settings_clk;
    logic        progress_clk;
    logic        field_pop;
    logic        line_pop;

    assign record_field_start = cb_record[23];
    assign record_line_start  = cb_record[22];
    assign record_tag         = cb_record[21:20];
    assign record_active      = (record_tag == TAG_ACTIVE);

    // Intake
    // Active records are sent at least four clk_div2 cycles apart, as the stripes expect.
    assign ring_full = (write_pointer - read_pointer) == 5'(DEPTH);
    assign take      = cb_valid & !restart & !ring_full & (!record_active | (gap == 2'd0));
    assign issue     = take & record_active;

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            cb_read_pointer <= 2'd0;
            write_pointer   <= 5'd0;
            gap             <= 2'd0;
        end else if (restart) begin
            cb_read_pointer <= 2'd0;
            write_pointer   <= 5'd0;
            gap             <= 2'd0;
        end else begin
            if (take) begin
                cb_read_pointer <= cb_read_pointer + 2'd1;
                write_pointer   <= write_pointer + 5'd1;
            end
            if (issue) begin
                gap <= 2'd3;
            end else if (gap != 2'd0) begin
                gap <= gap - 2'd1;
            end
        end
    end

    // Position of the record
    assign next_line = record_line_start & line_had_active;

    always_comb begin
        field_now    = field;
        line_now     = line;
        slot_now     = slot;
        position_now = position;
        stripe_now   = stripe;
        if (record_line_start) begin
            position_now = 8'd0;
            stripe_now   = 2'd0;
        end
        if (record_field_start) begin
            field_now = field_seen ? field + 2'd1 : 2'd0;
            line_now  = 9'd0;
            slot_now  = 5'd0;
        end else if (next_line) begin
            line_now = line + 9'd1;
            if (line[1:0] == 2'd3) begin
                slot_now = (slot >= 5'd14) ? slot - 5'd14 : slot + 5'd4;
            end
        end
    end

    // An active line ends at its 768th active record, or, when it is short, at the first record
    // after its active run. Every active line must count once, since the scheduler paces the
    // reference fills and the row starts by the lines that have gone out.
    assign line_open = line_had_active & !line_counted;
    assign line_end  = (line_open & (record_line_start | !record_active))
                     | (record_active & !record_line_start & !line_counted
                        & (stripe_now == 2'd3) & (position_now == 8'd191));

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            field           <= 2'd0;
            field_seen      <= 1'b0;
            line            <= 9'd0;
            line_had_active <= 1'b0;
            line_counted    <= 1'b0;
            slot            <= 5'd0;
            position        <= 8'd0;
            stripe          <= 2'd0;
        end else if (restart) begin
            field           <= 2'd0;
            field_seen      <= 1'b0;
            line            <= 9'd0;
            line_had_active <= 1'b0;
            line_counted    <= 1'b0;
            slot            <= 5'd0;
            position        <= 8'd0;
            stripe          <= 2'd0;
        end else if (take) begin
            field           <= field_now;
            field_seen      <= field_seen | record_field_start;
            line            <= line_now;
            slot            <= slot_now;
            line_had_active <= record_active | (line_had_active & !record_line_start);
            line_counted    <= !record_line_start & (line_counted | line_end);
            if (record_active && position_now == 8'd191) begin
                position <= 8'd0;
                stripe   <= stripe_now + 2'd1;
            end else if (record_active) begin
                position <= position_now + 8'd1;
                stripe   <= stripe_now;
            end else begin
                position <= position_now;
                stripe   <= stripe_now;
            end
        end
    end

    // Records to the stripes
    // A line whose row is not the one held in its vector buffer gets a slot that matches no
    // buffer tag, so its blocks go out with rating 0 and no motion.
    assign row_own = buf_row_valid[line_now[2]] & (buf_row_field[line_now[2]] == field_now)
                     & (buf_row_number[line_now[2]] == line_now[8:2]);

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            bl_valid <= 4'd0;
        end else begin
            bl_valid <= issue ? (4'b0001 << stripe_now) : 4'd0;
        end
    end

    fine_gate u_fg_stripe_record (
        .clk     (clk_div2),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
        bl_sample <= cb_record[19:10];
        bl_c2d    <= cb_record[9:0];
        bl_pos    <= position_now;
        bl_line   <= line_now[1:0];
        bl_buffer <= line_now[2];
        bl_slot   <= row_own ? slot_now : NO_SLOT;
    end

    // Results
    always_comb begin
        result_y = '0;
        result_c = '0;
        for (int k = 0; k < 4; k++) begin
            if (bl_out_valid[k]) begin
                result_y = result_y | bl_out_y[k];
                result_c = result_c | bl_out_c[k];
            end
        end
    end

    assign result_valid = (bl_out_valid != 4'd0) & (pending_read != pending_write) & !restart;

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            pending_write <= 5'd0;
            pending_read  <= 5'd0;
        end else if (restart) begin
            pending_write <= 5'd0;
            pending_read  <= 5'd0;
        end else begin
            if (issue) begin
                pending_write <= pending_write + 5'd1;
            end
            if (result_valid) begin
                pending_read <= pending_read + 5'd1;
            end
        end
    end

    always_ff @(posedge clk_div2) begin
        if (issue) begin
            pending[pending_write[3:0]] <= write_pointer[3:0];
        end
    end

    // Ring, one gate an entry
    // An entry loads when a record is written to it or when its stripe result returns, and
    // the result wins.
    for (genvar i = 0; i < DEPTH; i++) begin : g_ring
        logic entry_take;
        logic entry_result;
        logic entry_clk;

        assign entry_take   = take & (write_pointer[3:0] == 4'(i));
        assign entry_result = result_valid & (pending[pending_read[3:0]] == 4'(i));

        fine_gate u_fg_ring_entry (
            .clk     (clk_div2),
            .enable  (entry_take | entry_result | !rst_n),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                ring_ready[i] <= 1'b0;
            end else begin
                ring_ready[i] <= entry_result | !record_active;
            end
        end

        always_ff @(posedge entry_clk) begin
            ring_y[i] <= entry_result ? result_y : cb_record[19:10];
            ring_c[i] <= entry_result ? result_c : 10'd0;
            if (entry_take) begin
                ring_tag[i] <= cb_record[23:20];
                ring_end[i] <= line_end;
            end
        end
    end

    // Release
    // owed spans about two fields of the longest lines, so it cannot fill before the reference
    // lines in DRAM are overwritten. At the top it holds, and the releases past it are lost.
    assign head       = read_pointer[3:0];
    assign head_ready = (read_pointer != write_pointer) & ring_ready[head];
    assign owed_any   = (owed != '0) | release_pulse;
    assign pop        = owed_any & head_ready & !restart;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer    <= 5'd0;
            owed            <= '0;
            underrun_toggle <= 1'b0;
        end else if (restart) begin
            read_pointer <= 5'd0;
            owed         <= '0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 5'd1;
            end
            if (release_pulse && !pop && owed != '1) begin
                owed <= owed + 1'b1;
            end else if (pop && !release_pulse) begin
                owed <= owed - 1'b1;
            end
            if (release_pulse && !(owed == '0 && head_ready)) begin
                underrun_toggle <= !underrun_toggle;
            end
        end
    end

    // Y/C out port registers
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            yc_valid <= 1'b0;
            yc_y     <= 10'd0;
            yc_c     <= 10'd0;
            yc_tag   <= 4'd0;
        end else begin
            yc_valid <= pop;
            yc_y     <= pop ? ring_y[head] : 10'd0;
            yc_c     <= pop ? ring_c[head] : 10'd0;
            yc_tag   <= pop ? ring_tag[head] : 4'd0;
        end
    end

    // Output settings of the field, taken as its first record leaves
    logic [3:0] head_tag;

    assign head_tag  = ring_tag[head];
    assign field_pop = pop & head_tag[3];
    assign line_pop  = pop & ring_end[head];

    fine_gate u_fg_output_settings (
        .clk     (clk_core),
        .enable  (field_pop | !rst_n),
        .scan_en (scan_en),
        .gclk    (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_quad_cap       <= 5'd8;
            cfg_en_3d          <= 1'b1;
            cfg_comb_threshold <= 11'h040;
            cfg_chroma_limit   <= 11'h020;
        end else begin
            cfg_quad_cap       <= quad_cap;
            cfg_en_3d          <= en_3d;
            cfg_comb_threshold <= comb_threshold;
            cfg_chroma_limit   <= chroma_limit;
        end
    end

    // Output progress
    // A field without active lines never reaches its count, so its done event goes out
    // when the next field's first record leaves.
    // Only out_started clears on restart, so it stays outside the gated group.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            out_started <= 1'b0;
        end else if (restart) begin
            out_started <= 1'b0;
        end else if (field_pop) begin
            out_started <= 1'b1;
        end
    end

    fine_gate u_fg_output_progress (
        .clk     (clk_core),
        .enable  (field_pop | line_pop | !rst_n),
        .scan_en (scan_en),
        .gclk    (progress_clk)
    );

    always_ff @(posedge progress_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_sent       <= 1'b0;
            out_field       <= 2'd0;
            out_line        <= 9'd0;
            op_toggle       <= 1'b0;
            op_field_done   <= 1'b0;
            op_field        <= 2'd0;
            op_active_index <= 9'd0;
        end else if (field_pop) begin
            out_field   <= out_started ? out_field + 2'd1 : 2'd0;
            out_line    <= 9'd0;
            done_sent   <= 1'b0;
            if (out_started && !done_sent) begin
                op_field      <= out_field;
                op_field_done <= !op_field_done;
            end
        end else begin
            op_toggle       <= !op_toggle;
            op_field        <= out_field;
            op_active_index <= out_line;
            out_line        <= out_line + 9'd1;
            if (!done_sent && fd_valid && fd_field == out_field && out_line + 9'd1 == fd_count) begin
                op_field_done <= !op_field_done;
                done_sent     <= 1'b1;
            end
        end
    end

    // Checks
    assert property (@(posedge clk_div2) disable iff (!rst_n || restart)
                     !(bl_out_valid != 4'd0 && pending_read == pending_write))
        else $error("stream_out: stripe result without a record in flight");

    assert property (@(posedge clk_div2) disable iff (!rst_n || restart)
                     !(bl_out_valid != 4'd0 && (bl_out_valid & (bl_out_valid - 4'd1)) != 4'd0))
        else $error("stream_out: two stripe results in one cycle");

endmodule
