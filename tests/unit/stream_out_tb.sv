// Unit test of stream_out for output order, the count of active lines sent with lines of other lengths,
// recovery from a deep underrun, and the field done event against a moved or withdrawn field end
`timescale 1ns/1ps

module stream_out_tb;

    localparam int STRIPE_LATENCY = 32;
    localparam int RELEASE_GAP = 16;
    localparam int LEAD = 3;
    localparam int BLANKING = 24;
    localparam int TRAILING = 8;
    localparam int UNDERRUN_RELEASES = 2500;
    localparam int CATCH_UP = 1000;

    // Active records of the field's lines: one short, one long, and 768 around them
    localparam int LINES = 5;
    localparam int ACTIVE [LINES] = '{768, 700, 800, 767, 768};

    // Later fields of LINES short lines, with a field end that first holds a stale count
    localparam int SHORT_ACTIVE = 16;
    localparam int STALE_COUNT = 2;
    localparam int MOVED_FIELD = 2;

    logic        clk_core = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_core_n;
    logic        div2_en;
    logic        div4_en;
    logic        clk_div2;

    logic        cb_valid;
    logic [23:0] cb_record;
    logic [1:0]  cb_read_pointer;
    logic [3:0]  bl_valid;
    logic [9:0]  bl_sample;
    logic [9:0]  bl_c2d;
    logic [7:0]  bl_pos;
    logic [1:0]  bl_line;
    logic        bl_buffer;
    logic [4:0]  bl_slot;
    logic [3:0]  bl_out_valid = '0;
    logic [3:0][9:0] bl_out_y = '0;
    logic [3:0][9:0] bl_out_c = '0;
    logic        release_pulse = 1'b0;
    logic [9:0]  yc_y;
    logic [9:0]  yc_c;
    logic [3:0]  yc_tag;
    logic        yc_valid;
    logic        underrun_toggle;
    logic [4:0]  cfg_quad_cap;
    logic        cfg_en_3d;
    logic [10:0] cfg_comb_threshold;
    logic [10:0] cfg_chroma_limit;
    logic        op_toggle;
    logic        op_field_done;
    logic [1:0]  op_field;
    logic [8:0]  op_active_index;
    logic        fd_valid = 1'b1;
    logic [1:0]  fd_field = 2'd0;
    logic [8:0]  fd_count = 9'(LINES);

    logic [23:0] records [$];
    int          next_record = 0;
    logic [1:0]  last_pointer = '0;
    int          popped = 0;
    int          errors = 0;
    int          lines_sent [$];
    int          done_events = 0;
    int          done_at_pop = -1;
    int          field_two = 0;
    int          positions_seen [$];
    int          cycle = 0;
    int          release_cycles [$];
    int          latencies [$];
    int          done_fields [$];
    int          done_pops [$];
    int          moved_at = -1;

    always #5 clk_core = !clk_core;

    clock_gen u_clock (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_core_n (rst_core_n),
        .div2_en    (div2_en),
        .div4_en    (div4_en)
    );

    // Root gates of the unit, closed once between two releases
    logic        clock_run = 1'b1;
    logic        unit_core;

    clock_gate u_cg_core (
        .clk       (clk_core),
        .enable    (clock_run),
        .test_mode (1'b0),
        .gclk      (unit_core)
    );

    clock_gate u_cg_div2 (
        .clk       (clk_core),
        .enable    (div2_en & clock_run),
        .test_mode (1'b0),
        .gclk      (clk_div2)
    );

    stream_out dut (
        .clk_core           (unit_core),
        .clk_div2           (clk_div2),
        .rst_n              (rst_core_n),
        .scan_en            (1'b0),
        .restart            (1'b0),
        .cb_valid           (cb_valid),
        .cb_record          (cb_record),
        .cb_read_pointer    (cb_read_pointer),
        .bl_valid           (bl_valid),
        .bl_sample          (bl_sample),
        .bl_c2d             (bl_c2d),
        .bl_pos             (bl_pos),
        .bl_line            (bl_line),
        .bl_buffer          (bl_buffer),
        .bl_slot            (bl_slot),
        .buf_row_valid      (2'b01),
        .buf_row_field      ('0),
        .buf_row_number     ('0),
        .bl_out_valid       (bl_out_valid),
        .bl_out_y           (bl_out_y),
        .bl_out_c           (bl_out_c),
        .release_pulse      (release_pulse),
        .yc_y               (yc_y),
        .yc_c               (yc_c),
        .yc_tag             (yc_tag),
        .yc_valid           (yc_valid),
        .underrun_toggle    (underrun_toggle),
        .quad_cap           (5'd8),
        .en_3d              (1'b1),
        .comb_threshold     (11'd64),
        .chroma_limit       (11'd32),
        .cfg_quad_cap       (cfg_quad_cap),
        .cfg_en_3d          (cfg_en_3d),
        .cfg_comb_threshold (cfg_comb_threshold),
        .cfg_chroma_limit   (cfg_chroma_limit),
        .fd_valid           (fd_valid),
        .fd_field           (fd_field),
        .fd_count           (fd_count),
        .op_toggle          (op_toggle),
        .op_field_done      (op_field_done),
        .op_field           (op_field),
        .op_active_index    (op_active_index)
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

    always @(posedge clk_div2) unit_edges <= unit_edges + 1;

`define GROUP_CHECK(NAME, WIDTH, COND, VALUE, TARGET) \
    logic [WIDTH-1:0] NAME``_expect; \
    logic NAME``_armed = 1'b0; \
    logic NAME``_was_loading = 1'b0; \
    always @(posedge clk_div2 or negedge rst_core_n) begin \
        if (!rst_core_n) begin \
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
    always @(negedge clk_core) begin \
        if (rst_core_n && NAME``_armed && (TARGET) != NAME``_expect) begin \
            if (errors < 20) begin \
                $display("ERROR gated group %s is %h, want %h", `"NAME`", (TARGET), NAME``_expect); \
            end \
            errors++; \
        end \
    end
`define GROUP_CHECK_CORE(NAME, WIDTH, COND, VALUE, TARGET) \
    logic [WIDTH-1:0] NAME``_expect; \
    logic NAME``_armed = 1'b0; \
    logic NAME``_was_loading = 1'b0; \
    always @(posedge unit_core or negedge rst_core_n) begin \
        if (!rst_core_n) begin \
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
    always @(negedge clk_core) begin \
        if (rst_core_n && NAME``_armed && (TARGET) != NAME``_expect) begin \
            if (errors < 20) begin \
                $display("ERROR gated group %s is %h, want %h", `"NAME`", (TARGET), NAME``_expect); \
            end \
            errors++; \
        end \
    end

    `GROUP_CHECK(stripe_record, 36, dut.issue,
                 {cb_record[19:0], dut.position_now, dut.line_now[2:0], dut.row_own ? dut.slot_now : 5'd31},
                 {bl_sample, bl_c2d, bl_pos, bl_buffer, bl_line, bl_slot})

    for (genvar i = 0; i < 16; i++) begin : g_ring_check
        logic written;
        logic answered;

        assign written  = dut.take && dut.write_pointer[3:0] == 4'(i);
        assign answered = dut.result_valid && dut.pending[dut.pending_read[3:0]] == 4'(i);

        `GROUP_CHECK(entry, 21, written || answered,
                     answered ? {dut.result_y, dut.result_c, 1'b1} : {cb_record[19:10], 10'd0, !dut.record_active},
                     {dut.ring_y[i], dut.ring_c[i], dut.ring_ready[i]})
        `GROUP_CHECK(entry_tag, 5, written, {cb_record[23:20], dut.line_end}, {dut.ring_tag[i], dut.ring_end[i]})
    end

    `GROUP_CHECK_CORE(output_settings, 28, dut.pop && dut.ring_tag[dut.head][3], {5'd8, 1'b1, 11'd64, 11'd32},
                      {cfg_quad_cap, cfg_en_3d, cfg_comb_threshold, cfg_chroma_limit})
    `GROUP_CHECK_CORE(output_line, 9, dut.pop && (dut.ring_tag[dut.head][3] || dut.ring_end[dut.head]),
                      dut.ring_tag[dut.head][3] ? 9'd0 : dut.out_line + 9'd1, dut.out_line)

    function automatic logic [23:0] record(bit field, bit line, int tag, int sample);
        return {field, line, 2'(tag), 10'(sample), 10'd0};
    endfunction

    // Stream: a field of LINES active lines, each with blanking before and after its active run,
    // then the next field's mark
    task automatic build_stream();
        int sample;
        sample = 1;
        for (int n = 0; n < LINES; n++) begin
            records.push_back(record(n == 0, 1'b1, 0, 16));
            for (int i = 1; i < LEAD; i++) begin
                records.push_back(record(1'b0, 1'b0, 1, 240));
            end
            for (int i = 0; i < ACTIVE[n]; i++) begin
                records.push_back(record(1'b0, 1'b0, 2, sample));
                sample = sample % 1000 + 1;
            end
            for (int i = 0; i < TRAILING; i++) begin
                records.push_back(record(1'b0, 1'b0, 0, 240));
            end
        end
        records.push_back(record(1'b1, 1'b1, 0, 16));
        for (int i = 0; i < BLANKING; i++) begin
            records.push_back(record(1'b0, 1'b0, 0, 240));
        end
    endtask

    // Lines of a later field with short active runs, the first with the field's mark when asked
    task automatic add_short_lines(bit mark);
        int sample;
        sample = 1;
        for (int n = 0; n < LINES; n++) begin
            records.push_back(record(mark && n == 0, 1'b1, 0, 16));
            for (int i = 1; i < LEAD; i++) begin
                records.push_back(record(1'b0, 1'b0, 1, 240));
            end
            for (int i = 0; i < SHORT_ACTIVE; i++) begin
                records.push_back(record(1'b0, 1'b0, 2, sample));
                sample++;
            end
            for (int i = 0; i < TRAILING; i++) begin
                records.push_back(record(1'b0, 1'b0, 0, 240));
            end
        end
    endtask

    // The next field's mark and its blanking; returns the mark's place in the stream
    function automatic int add_mark();
        int mark;
        mark = records.size();
        records.push_back(record(1'b1, 1'b1, 0, 16));
        for (int i = 0; i < BLANKING; i++) begin
            records.push_back(record(1'b0, 1'b0, 0, 240));
        end
        return mark;
    endfunction

    // One release for each record from first on, RELEASE_GAP core cycles apart
    // With move set, the field end moves to the field's own count once the field's line
    // STALE_COUNT has gone out, one line past the stale count.
    task automatic release_from(int first, bit move);
        int lines_before;
        lines_before = lines_sent.size();
        for (int i = first; i < records.size(); i++) begin
            release_pulse = 1'b1;
            @(negedge clk_core);
            release_pulse = 1'b0;
            repeat (RELEASE_GAP - 1) @(negedge clk_core);
            if (move && moved_at < 0 && lines_sent.size() - lines_before > STALE_COUNT) begin
                fd_count = 9'(LINES);
                moved_at = popped;
            end
        end
        repeat (400) @(negedge clk_core);
    endtask

    // Done events of one field from a place in the list on, and the records out at the first
    function automatic int count_dones(int field, int from, output int first_at);
        int count;
        count = 0;
        first_at = -1;
        for (int k = from; k < done_fields.size(); k++) begin
            if (done_fields[k] == field) begin
                if (count == 0) begin
                    first_at = done_pops[k];
                end
                count++;
            end
        end
        return count;
    endfunction

    // Comb side: the next record is offered until the read pointer moves past it
    assign cb_valid = next_record < records.size();
    assign cb_record = cb_valid ? records[next_record] : '0;

    always @(negedge clk_core) begin
        if (cb_read_pointer != last_pointer) begin
            next_record++;
            last_pointer = cb_read_pointer;
        end
    end

    // Stripes: every result comes back STRIPE_LATENCY clk_div2 cycles later with Y = s and C = 0
    logic [3:0] valid_delay [STRIPE_LATENCY];
    logic [9:0] sample_delay [STRIPE_LATENCY];

    always @(posedge clk_div2) begin
        for (int i = STRIPE_LATENCY - 1; i > 0; i--) begin
            valid_delay[i] <= valid_delay[i - 1];
            sample_delay[i] <= sample_delay[i - 1];
        end
        valid_delay[0] <= rst_core_n ? bl_valid : 4'd0;
        sample_delay[0] <= bl_sample;
        bl_out_valid <= valid_delay[STRIPE_LATENCY - 1];
        for (int k = 0; k < 4; k++) begin
            bl_out_y[k] <= valid_delay[STRIPE_LATENCY - 1][k] ? sample_delay[STRIPE_LATENCY - 1] : 10'd0;
        end
        if (rst_core_n && bl_valid != 4'd0) begin
            positions_seen.push_back(int'(bl_pos) + 192 * $clog2(int'(bl_valid)));
        end
    end

    // Output and progress
    logic op_last = 1'b0;
    logic done_last = 1'b0;

    // Release to output latency, each record against the oldest release not yet answered
    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (rst_core_n) begin
            if (release_pulse) begin
                release_cycles.push_back(cycle);
            end
            if (yc_valid && release_cycles.size() > 0) begin
                latencies.push_back(cycle - release_cycles.pop_front());
            end
        end
    end

    always @(posedge clk_core) begin
        if (rst_core_n) begin
            if (yc_valid) begin
                if (popped >= records.size()) begin
                    errors++;
                    $display("FAIL: record %0d out, past the %0d sent", popped, records.size());
                end else if (yc_y != records[popped][19:10] || yc_tag != records[popped][23:20] || yc_c != 10'd0) begin
                    errors++;
                    $display("FAIL: record %0d out as y %0d c %0d tag %h, sent y %0d tag %h", popped, yc_y, yc_c, yc_tag,
                             records[popped][19:10], records[popped][23:20]);
                end
                if (yc_tag[3] && popped > 0) begin
                    field_two = popped;
                end
                popped++;
            end
            if (op_toggle != op_last) begin
                lines_sent.push_back(int'(op_active_index));
            end
            if (op_field_done != done_last) begin
                done_events++;
                done_at_pop = popped;
                done_fields.push_back(int'(op_field));
                done_pops.push_back(popped);
            end
        end
        op_last <= op_toggle;
        done_last <= op_field_done;
    end

    initial begin
        int expected_positions;
        int settled;
        int releases_before;
        int worst;
        int late;
        int first;
        int mark;
        int dones_before;
        int dones;
        int done_at;
        build_stream();
        repeat (8) @(negedge clk_core);
        rst_n = 1'b1;

        // One release for each record, RELEASE_GAP core cycles apart, after a lead of 64 records
        repeat (64 * RELEASE_GAP) @(negedge clk_core);
        for (int i = 0; i < records.size(); i++) begin
            release_pulse = 1'b1;
            @(negedge clk_core);
            release_pulse = 1'b0;
            if (i == 200) begin
                // Wake: the root gates close for ten cycles between two releases
                repeat (3) @(negedge clk_core);
                clock_run = 1'b0;
                repeat (10) @(negedge clk_core);
                wake_edge = unit_edges;
                clock_run = 1'b1;
                repeat (RELEASE_GAP - 14) @(negedge clk_core);
            end else begin
                repeat (RELEASE_GAP - 1) @(negedge clk_core);
            end
        end
        repeat (400) @(negedge clk_core);

        // Every record leaves, in order
        if (popped != records.size()) begin
            errors++;
            $display("FAIL: %0d records out of %0d", popped, records.size());
        end

        // Each active line counts once, short and long ones too
        if (lines_sent.size() != LINES) begin
            errors++;
            $display("FAIL: %0d active lines counted as sent, expected %0d", lines_sent.size(), LINES);
        end
        foreach (lines_sent[n]) begin
            if (lines_sent[n] != n) begin
                errors++;
                $display("FAIL: sent line %0d reported as active line %0d", n, lines_sent[n]);
            end
        end

        // The field is done at its last line, before the next field's mark leaves
        if (done_events != 1 || done_at_pop >= field_two) begin
            errors++;
            $display("FAIL: %0d field done events, the first after %0d records out, next field mark at %0d",
                     done_events, done_at_pop, field_two);
        end

        // Positions restart at every line start; a long line's extra records go on from position 0
        expected_positions = 0;
        for (int n = 0; n < LINES; n++) begin
            for (int i = 0; i < ACTIVE[n]; i++) begin
                if (expected_positions >= positions_seen.size()) begin
                    break;
                end
                if (positions_seen[expected_positions] != i % 768) begin
                    errors++;
                    $display("FAIL: line %0d record %0d went to position %0d", n, i, positions_seen[expected_positions]);
                    break;
                end
                expected_positions++;
            end
        end
        if (positions_seen.size() != expected_positions) begin
            errors++;
            $display("FAIL: %0d active records sent to the stripes, expected %0d", positions_seen.size(),
                     expected_positions);
        end

        // Deep underrun
        // The read data is held back for more releases than the old 10-bit count could hold, then
        // flows again. Every release must get its record, and the latency must settle back.
        settled = latencies[latencies.size() - 1];
        releases_before = latencies.size();
        repeat (UNDERRUN_RELEASES) begin
            release_pulse = 1'b1;
            @(negedge clk_core);
            release_pulse = 1'b0;
            repeat (RELEASE_GAP - 1) @(negedge clk_core);
        end
        for (int i = 0; i < UNDERRUN_RELEASES + CATCH_UP; i++) begin
            records.push_back(record(1'b0, 1'b0, 0, i % 1000 + 1));
        end
        repeat (CATCH_UP) begin
            release_pulse = 1'b1;
            @(negedge clk_core);
            release_pulse = 1'b0;
            repeat (RELEASE_GAP - 1) @(negedge clk_core);
        end
        repeat (100) @(negedge clk_core);

        if (popped != records.size()) begin
            errors++;
            $display("FAIL: %0d records out of %0d after an underrun of %0d releases", popped, records.size(),
                     UNDERRUN_RELEASES);
        end
        if (latencies.size() != releases_before + UNDERRUN_RELEASES + CATCH_UP) begin
            errors++;
            $display("FAIL: %0d releases answered, expected %0d", latencies.size(),
                     releases_before + UNDERRUN_RELEASES + CATCH_UP);
        end
        worst = 0;
        for (int i = releases_before; i < latencies.size(); i++) begin
            worst = (latencies[i] > worst) ? latencies[i] : worst;
        end
        late = 0;
        for (int i = latencies.size() - CATCH_UP / 2; i < latencies.size(); i++) begin
            if (i >= releases_before && latencies[i] != settled) begin
                late++;
            end
        end
        $display("underrun: latency %0d cycles before, worst %0d, %0d of the last %0d releases off",
                 settled, worst, late, CATCH_UP / 2);
        if (late != 0 || latencies.size() < releases_before + CATCH_UP / 2) begin
            errors++;
            $display("FAIL: the latency does not return to %0d cycles after the underrun", settled);
        end

        // Field end moved mid-field
        // The event first names the field with a lower count, as one kept from before a restart
        // would, and moves to the field's own count after the output has passed the lower one.
        // The field is then done once, at the lower count, and not again at its own.
        fd_field = 2'(MOVED_FIELD);
        fd_count = 9'(STALE_COUNT);
        first = records.size();
        dones_before = done_fields.size();
        add_short_lines(1'b1);
        void'(add_mark());
        release_from(first, 1'b1);
        dones = count_dones(MOVED_FIELD, dones_before, done_at);
        $display("moved field end: field %0d done %0d times, the first after %0d records out, count moved after %0d",
                 MOVED_FIELD, dones, done_at, moved_at);
        if (moved_at < 0) begin
            errors++;
            $display("FAIL: the field end never moved, line %0d of field %0d did not go out", STALE_COUNT, MOVED_FIELD);
        end else if (dones != 1 || done_at > moved_at) begin
            errors++;
            $display("FAIL: field %0d done %0d times with its field end moved from count %0d to %0d, want once at %0d",
                     MOVED_FIELD, dones, STALE_COUNT, LINES, STALE_COUNT);
        end

        // Field end withdrawn
        // With fd_valid low the count is ignored even where it matches, so the field is done
        // when the next field's mark leaves.
        fd_valid = 1'b0;
        fd_field = 2'(MOVED_FIELD + 1);
        fd_count = 9'(LINES);
        first = records.size();
        dones_before = done_fields.size();
        add_short_lines(1'b0);
        mark = add_mark();
        release_from(first, 1'b0);
        dones = count_dones(MOVED_FIELD + 1, dones_before, done_at);
        $display("withdrawn field end: field %0d done %0d times, the first after %0d records out, next mark is record %0d",
                 MOVED_FIELD + 1, dones, done_at, mark);
        if (dones != 1 || done_at != mark + 1) begin
            errors++;
            $display("FAIL: field %0d done %0d times, the first after %0d records out, want once as record %0d leaves",
                     MOVED_FIELD + 1, dones, done_at, mark);
        end
        if (popped != records.size()) begin
            errors++;
            $display("FAIL: %0d records out of %0d after the later fields", popped, records.size());
        end

        $display("gated groups: %0d holds after a load, %0d loads right after the wake", held_cases, wake_loads);
        if (held_cases == 0 || wake_loads == 0) begin
            errors++;
            $display("FAIL: no hold after a load or no load after the wake");
        end
        $display("%0d records out, %0d lines counted, %0d errors", popped, lines_sent.size(), errors);
        if (errors == 0) begin
            $display("PASS stream_out_tb");
        end else begin
            $display("FAILED stream_out_tb");
        end
        $finish;
    end

endmodule
