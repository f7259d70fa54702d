// Unit test of stream_in for acceptance, DRAM words, line and field events, the field end event
// across restarts, and release pulses
`timescale 1ns/1ps

module stream_in_tb;

    localparam logic [15:0] READ_VALUE = 16'hA53C;

    typedef struct {
        int          kind;
        int          field;
        int          line;
        int          word;
        logic [63:0] data;
        int          active;
        int          index;
    } event_t;

    typedef struct {
        int          index;
        logic [1:0]  field;
        logic [8:0]  count;
    } renewal_t;

    typedef struct {
        int  sample;
        int  tag;
        bit  line;
        bit  field;
        time at;
    } record_t;

    localparam int WR = 0;
    localparam int LD = 1;
    localparam int FD = 2;
    localparam int FS = 3;

    logic        clk_core = 1'b0;
    logic        rst_n = 1'b0;
    logic        restart_forced = 1'b0;
    logic        restart;
    logic        idle_allowed = 1'b0;
    logic        run_enable;
    logic        restart_idle;
    logic        locked;
    logic        port_down;
    logic [9:0]  cin_sample = '0;
    logic [1:0]  cin_tag = '0;
    logic        cin_valid = 1'b0;
    logic        cin_line = 1'b0;
    logic        cin_field = 1'b0;
    logic        cin_odd = 1'b0;
    logic        rst_core_n;
    logic        div2_en;
    logic        div4_en;
    logic        clk_div4;
    logic        cin_valid_q;
    logic        cin_field_q;
    logic        release_pulse;
    logic        reg_write;
    logic        reg_read;
    logic [1:0]  reg_bank;
    logic [3:0]  reg_index;
    logic [15:0] reg_wdata;
    logic        malformed;
    logic [15:0] cfg_noise_floor;
    logic [2:0]  cfg_rate_gain;
    logic [3:0]  cfg_dist_shift;
    logic [3:0]  cfg_nopenalty;
    logic        wr_toggle;
    logic [1:0]  wr_field;
    logic [8:0]  wr_line;
    logic [7:0]  wr_word;
    logic [63:0] wr_data;
    logic        ld_toggle;
    logic [8:0]  ld_line;
    logic        ld_active;
    logic [8:0]  ld_active_index;
    logic        fd_toggle;
    logic        fd_valid;
    logic [1:0]  fd_field;
    logic [8:0]  fd_count;
    logic        fs_toggle;
    logic        field_parsed;

    event_t      got [$];
    event_t      expected [$];
    record_t     accepted [$];
    time         releases [$];
    renewal_t    renewals [$];
    int          errors = 0;
    int          edges_after_reset = 0;
    bit          waiting = 1'b1;
    int          packet_word = 0;
    int          sent_lines = 0;

    always #5 clk_core = !clk_core;

    clock_gen u_clock (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_core_n (rst_core_n),
        .div2_en    (div2_en),
        .div4_en    (div4_en)
    );

    // The real idle and wake sequence, with forced restarts on top
    activity_mon u_activity (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .cin_valid_q (cin_valid_q),
        .cin_field_q (cin_field_q),
        .idle_enable (idle_allowed),
        .div4_en     (div4_en),
        .port_up     (1'b1),
        .run_enable  (run_enable),
        .restart     (restart_idle),
        .locked      (locked),
        .port_down   (port_down)
    );

    assign restart = restart_forced | restart_idle;

    clock_gate u_cg_div4 (
        .clk       (clk_core),
        .enable    (div4_en & run_enable),
        .test_mode (1'b0),
        .gclk      (clk_div4)
    );

    stream_in dut (
        .clk_core        (clk_core),
        .clk_div4        (clk_div4),
        .rst_n           (rst_core_n),
        .scan_en         (1'b0),
        .restart         (restart),
        .cin_sample      (cin_sample),
        .cin_tag         (cin_tag),
        .cin_valid       (cin_valid),
        .cin_line        (cin_line),
        .cin_field       (cin_field),
        .cin_odd         (cin_odd),
        .cin_valid_q     (cin_valid_q),
        .cin_field_q     (cin_field_q),
        .release_pulse   (release_pulse),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .reg_bank        (reg_bank),
        .reg_index       (reg_index),
        .reg_wdata       (reg_wdata),
        .malformed       (malformed),
        .field_parsed    (field_parsed),
        .reg_rdata       (READ_VALUE),
        .noise_floor     (16'h1234),
        .rate_gain       (3'd5),
        .dist_shift      (4'd2),
        .nopenalty       (4'd7),
        .cfg_noise_floor (cfg_noise_floor),
        .cfg_rate_gain   (cfg_rate_gain),
        .cfg_dist_shift  (cfg_dist_shift),
        .cfg_nopenalty   (cfg_nopenalty),
        .wr_toggle       (wr_toggle),
        .wr_field        (wr_field),
        .wr_line         (wr_line),
        .wr_word         (wr_word),
        .wr_data         (wr_data),
        .ld_toggle       (ld_toggle),
        .ld_line         (ld_line),
        .ld_active       (ld_active),
        .ld_active_index (ld_active_index),
        .fd_toggle       (fd_toggle),
        .fd_valid        (fd_valid),
        .fd_field        (fd_field),
        .fd_count        (fd_count),
        .fs_toggle       (fs_toggle)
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

    always @(posedge clk_div4) unit_edges <= unit_edges + 1;

`define GROUP_CHECK(NAME, WIDTH, COND, VALUE, TARGET) \
    logic [WIDTH-1:0] NAME``_expect; \
    logic NAME``_armed = 1'b0; \
    logic NAME``_was_loading = 1'b0; \
    always @(posedge clk_div4 or negedge rst_core_n) begin \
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

    `GROUP_CHECK(word_event, 85, dut.take && (dut.closing || dut.word_full),
                 {!wr_toggle, dut.field_number, dut.line_number, dut.word_index, dut.word_data},
                 {wr_toggle, wr_field, wr_line, wr_word, wr_data})
    `GROUP_CHECK(line_event, 19, dut.take && dut.closing, {dut.line_number, dut.line_active, dut.active_count},
                 {ld_line, ld_active, ld_active_index})
    `GROUP_CHECK(field_event, 11, dut.take && dut.field_end, {dut.field_number, dut.active_after}, {fd_field, fd_count})
    `GROUP_CHECK(search_settings, 27, dut.take && dut.first_in_field, {dut.noise_floor, dut.rate_gain, dut.dist_shift, dut.nopenalty},
                 {cfg_noise_floor, cfg_rate_gain, cfg_dist_shift, cfg_nopenalty})

    for (genvar e = 0; e < 5; e++) begin : g_slot_check
        `GROUP_CHECK(slot, 12,
                     dut.take && (dut.open || dut.field_mark)
                     && ((dut.record[12] || dut.word_full) ? e == 0 : dut.word_fill == 3'(e)),
                     dut.record[11:0], dut.word_slot[e])
    end

    // A wake is the root gate opening again after idle
    always @(posedge run_enable) begin
        wake_edge = unit_edges;
    end

    // Event capture
    logic wr_last = 1'b0;
    logic ld_last = 1'b0;
    logic fd_last = 1'b0;
    logic fs_last = 1'b0;

    always @(posedge clk_core) begin
        edges_after_reset <= rst_n ? edges_after_reset + 1 : 0;
        // Toggles return to 0 in reset, which is no event
        if (rst_core_n) begin
            if (release_pulse) begin
                releases.push_back($time);
            end
            if (wr_toggle != wr_last) begin
                got.push_back('{WR, int'(wr_field), int'(wr_line), int'(wr_word), wr_data, 0, 0});
            end
            if (ld_toggle != ld_last) begin
                got.push_back('{LD, 0, int'(ld_line), 0, '0, int'(ld_active), int'(ld_active_index)});
            end
            if (fd_toggle != fd_last) begin
                got.push_back('{FD, int'(fd_field), 0, 0, '0, 0, int'(fd_count)});
            end
            if (fs_toggle != fs_last) begin
                got.push_back('{FS, 0, 0, 0, '0, 0, 0});
            end
        end
        wr_last <= wr_toggle;
        ld_last <= ld_toggle;
        fd_last <= fd_toggle;
        fs_last <= fs_toggle;
    end

    // Field end event across restarts
    // A restart withdraws the field end event: fd_valid is low once the restart is over and
    // rises only with the next field end. Each rise is noted with the number of field end
    // events the part has seen, and check() compares it with that field end of the model.
    // withdrawn counts restarts that met a valid event of the field that ended last, and
    // renewed those whose event then came back with other values, so that a bench in
    // which the event never changes across a restart fails too.
    logic        restart_last = 1'b0;
    logic        valid_last = 1'b0;
    bit          end_seen = 1'b0;
    bit          end_withdrawn = 1'b0;
    logic [1:0]  end_field;
    logic [8:0]  end_count;
    int          part_ends = 0;
    int          withdrawn = 0;
    int          renewed = 0;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            end_seen = 1'b0;
            end_withdrawn = 1'b0;
        end else begin
            if (restart && !restart_last) begin
                if (end_seen) begin
                    if (!fd_valid || fd_field != end_field || fd_count != end_count) begin
                        $display("ERROR restart met field end valid %b field %0d count %0d, last field end was field %0d count %0d",
                                 fd_valid, fd_field, fd_count, end_field, end_count);
                        errors++;
                    end else begin
                        withdrawn++;
                        end_withdrawn = 1'b1;
                    end
                end
                end_seen = 1'b0;
            end
            if (!restart && restart_last && fd_valid) begin
                $display("ERROR field end still valid after a restart, field %0d count %0d", fd_field, fd_count);
                errors++;
            end
            if (fd_valid && !valid_last) begin
                renewals.push_back('{part_ends, fd_field, fd_count});
                if (end_withdrawn && (fd_field != end_field || fd_count != end_count)) begin
                    renewed++;
                end
                end_withdrawn = 1'b0;
            end
            if (fd_toggle != fd_last) begin
                end_seen = 1'b1;
                end_field = fd_field;
                end_count = fd_count;
                part_ends++;
            end
        end
        restart_last = restart;
        valid_last = fd_valid;
    end

    // One record, sampled at the next rising edge. The reset synchronizer drops the first two.
    task automatic send(int sample, int tag, bit line, bit field, int gap = 8);
        repeat (gap - 1) @(negedge clk_core);
        cin_sample = 10'(sample);
        cin_tag = 2'(tag);
        cin_line = line;
        cin_field = field;
        cin_odd = field;
        cin_valid = 1'b1;
        @(posedge clk_core);
        if (restart) begin
            waiting = 1'b1;
        end
        if (field && !restart && edges_after_reset >= 2) begin
            waiting = 1'b0;
        end
        if (!waiting && edges_after_reset >= 2) begin
            accepted.push_back('{sample, tag, line | field, field, $time});
        end
        @(negedge clk_core);
        cin_valid = 1'b0;
    endtask

    task automatic send_line(int length, int active_from, int active_to, bit field, int packet_at = -1);
        for (int i = 0; i < length; i++) begin
            int tag = (i >= active_from && i <= active_to) ? 2 : ((i % 4 == 1) ? 1 : 0);
            int sample = $urandom_range(0, 1023);
            if (packet_at >= 0 && i >= packet_at && i < packet_at + 3) begin
                tag = 3;
                sample = (i == packet_at) ? 10'h108 : 10'h0FF;
            end
            send(sample, tag, i == 0, field && i == 0, $urandom_range(8, 11));
        end
        sent_lines++;
    endtask

    // Expected events of the accepted records, line by line
    function automatic void build_expected();
        int starts [$];
        int field_number = -1;
        int active_count = 0;
        bit seen_active = 1'b0;
        bit fd_sent = 1'b1;
        int line_number = 0;
        int packet = 0;
        for (int r = 0; r < accepted.size(); r++) begin
            if (accepted[r].line) begin
                starts.push_back(r);
            end
            // Read packet: the data words carry the register value
            if (accepted[r].tag == 3) begin
                if (packet == 1) begin
                    accepted[r].sample = READ_VALUE[15:8];
                end else if (packet == 2) begin
                    accepted[r].sample = READ_VALUE[7:0];
                end
                packet = (packet + 1) % 3;
            end else begin
                packet = 0;
            end
        end
        starts.push_back(accepted.size());

        for (int k = 0; k + 1 < starts.size(); k++) begin
            int first = starts[k];
            int last = starts[k + 1];
            int length = last - first;
            bit closed = (k + 2 < starts.size());
            bit active = 1'b0;
            bit next_field = closed && accepted[last].field;
            if (accepted[first].field) begin
                field_number++;
                line_number = 0;
                active_count = 0;
                seen_active = 1'b0;
                fd_sent = 1'b0;
                expected.push_back('{FS, 0, 0, 0, '0, 0, 0});
            end else begin
                line_number++;
            end
            for (int i = first; i < last; i++) begin
                active |= (accepted[i].tag == 2);
            end
            for (int j = 0; 5 * j < length; j++) begin
                logic [63:0] word = '0;
                int count = (length - 5 * j < 5) ? length - 5 * j : 5;
                bit final_word = (5 * j + 5 >= length);
                if (final_word && !closed) begin
                    break;
                end
                for (int e = 0; e < count; e++) begin
                    word[12*e +: 12] = {2'(accepted[first + 5*j + e].tag), 10'(accepted[first + 5*j + e].sample)};
                end
                word[62:60] = final_word ? 3'(count) : 3'd0;
                word[63] = (line_number == 0);
                expected.push_back('{WR, field_number % 4, line_number, j, word, 0, 0});
            end
            if (closed) begin
                expected.push_back('{LD, 0, line_number, 0, '0, int'(active), active_count});
                if (active) begin
                    active_count++;
                    seen_active = 1'b1;
                end
                if (!fd_sent && (next_field || (seen_active && !active))) begin
                    expected.push_back('{FD, field_number % 4, 0, 0, '0, 0, active_count});
                    fd_sent = 1'b1;
                end
            end
        end
    endfunction

    function automatic bit same(event_t a, event_t b);
        return a.kind == b.kind && a.field == b.field && a.line == b.line && a.word == b.word
               && a.data == b.data && a.active == b.active && a.index == b.index;
    endfunction

    // Compare events and release pulses, then clear for the next part
    task automatic check(string part);
        int release_from = -1;
        int lines = 0;
        time latency;
        repeat (60) @(posedge clk_core);
        build_expected();
        if (got.size() != expected.size()) begin
            $display("ERROR %s: %0d events, expected %0d", part, got.size(), expected.size());
            errors++;
        end
        for (int i = 0; i < got.size() && i < expected.size(); i++) begin
            if (!same(got[i], expected[i])) begin
                $display("ERROR %s event %0d: got kind %0d field %0d line %0d word %0d data %h active %0d index %0d",
                         part, i, got[i].kind, got[i].field, got[i].line, got[i].word, got[i].data,
                         got[i].active, got[i].index);
                $display("      expected kind %0d field %0d line %0d word %0d data %h active %0d index %0d",
                         expected[i].kind, expected[i].field, expected[i].line, expected[i].word,
                         expected[i].data, expected[i].active, expected[i].index);
                errors++;
                break;
            end
        end

        // Field end event valid again only with a field end, and with that field end's values
        foreach (renewals[r]) begin
            int ends = 0;
            bit found = 1'b0;
            for (int i = 0; i < expected.size() && !found; i++) begin
                if (expected[i].kind == FD) begin
                    if (ends == renewals[r].index) begin
                        found = 1'b1;
                        if (renewals[r].field != 2'(expected[i].field) || renewals[r].count != 9'(expected[i].index)) begin
                            $display("ERROR %s: field end event valid with field %0d count %0d, field end %0d is field %0d count %0d",
                                     part, renewals[r].field, renewals[r].count, ends, expected[i].field, expected[i].index);
                            errors++;
                        end
                    end
                    ends++;
                end
            end
            if (!found) begin
                $display("ERROR %s: field end event valid with field %0d count %0d, with no field end %0d expected",
                         part, renewals[r].field, renewals[r].count, renewals[r].index);
                errors++;
            end
        end

        // Releases start at the first record of stream line 8 and keep a fixed latency
        for (int r = 0; r < accepted.size(); r++) begin
            if (accepted[r].line && r > 0) begin
                lines++;
            end
            if (lines == 8 && release_from < 0) begin
                release_from = r;
            end
        end
        if (release_from < 0) begin
            if (releases.size() != 0) begin
                $display("ERROR %s: %0d release pulses before line 8", part, releases.size());
                errors++;
            end
        end else if (releases.size() != accepted.size() - release_from) begin
            $display("ERROR %s: %0d release pulses, expected %0d", part, releases.size(), accepted.size() - release_from);
            errors++;
        end else begin
            latency = releases[0] - accepted[release_from].at;
            for (int i = 0; i < releases.size(); i++) begin
                if (releases[i] - accepted[release_from + i].at != latency) begin
                    $display("ERROR %s: release %0d latency %0t, first %0t", part, i,
                             releases[i] - accepted[release_from + i].at, latency);
                    errors++;
                    break;
                end
            end
        end
        $display("%s: %0d records accepted, %0d events, %0d release pulses, %0d field end renewals", part,
                 accepted.size(), got.size(), releases.size(), renewals.size());
        got.delete();
        renewals.delete();
        part_ends = 0;
        expected.delete();
        accepted.delete();
        releases.delete();
    endtask

    task automatic reset_block();
        rst_n = 1'b0;
        waiting = 1'b1;
        repeat (4) @(negedge clk_core);
        rst_n = 1'b1;
    endtask

    initial begin
        // A field mark on the first, second or third edge after reset
        for (int k = 1; k <= 3; k++) begin
            reset_block();
            send(5, 0, 1'b1, 1'b1, k);
            for (int i = 1; i < 7; i++) begin
                send(i, 0, 1'b0, 1'b0);
            end
            send(100, 0, 1'b1, 1'b0);
            send(101, 0, 1'b0, 1'b0);
            check($sformatf("mark on edge %0d", k));
        end

        // Three fields, with the records before the first mark dropped
        reset_block();
        send_line(6, -1, -1, 1'b0);
        send_line(12, -1, -1, 1'b1);
        send_line(7, -1, -1, 1'b0);
        send_line(14, -1, -1, 1'b0, 3);
        send_line(16, 4, 13, 1'b0);
        send_line(10, 2, 8, 1'b0);
        send_line(11, 1, 9, 1'b0);
        send_line(5, -1, -1, 1'b0);
        send_line(9, 3, 6, 1'b0);
        send_line(13, -1, -1, 1'b0);
        send_line(1, -1, -1, 1'b0);
        send_line(8, -1, -1, 1'b1);
        send_line(15, 2, 12, 1'b0);
        send_line(20, 3, 17, 1'b0);
        send_line(12, 5, 9, 1'b0);
        send_line(11, 1, 10, 1'b1);
        send_line(4, -1, -1, 1'b0);
        send_line(6, -1, -1, 1'b0);
        if (cfg_noise_floor != 16'h1234 || cfg_rate_gain != 3'd5 || cfg_dist_shift != 4'd2
            || cfg_nopenalty != 4'd7) begin
            $display("ERROR search settings not taken at the first active record");
            errors++;
        end

        // Restart in the middle of a line drops everything up to the next mark after it.
        // Restart also clears records still in the parser, so it comes once they are through.
        repeat (40) @(negedge clk_core);
        restart_forced = 1'b1;
        send_line(5, -1, -1, 1'b0);
        send_line(3, -1, -1, 1'b1);
        restart_forced = 1'b0;
        send_line(4, -1, -1, 1'b0);
        check("three fields");

        // Idle and wake at each phase of clk_div4, where the waking mark is the first record taken
        idle_allowed = 1'b1;
        for (int phase = 0; phase < 4; phase++) begin
            repeat (4200) @(negedge clk_core);
            if (!restart || run_enable) begin
                $display("ERROR block not idle after a quiet time");
                errors++;
            end
            do begin
                @(negedge clk_core);
            end while (!div4_en);
            repeat (phase) @(negedge clk_core);
            send(7, 0, 1'b1, 1'b1, 1);
            waiting = 1'b0;
            accepted.push_back('{7, 0, 1'b1, 1'b1, $time - 5ns});
            for (int i = 1; i < 9; i++) begin
                send(i, 2, 1'b0, 1'b0);
            end
            for (int n = 1; n < 10; n++) begin
                send_line(7 + n, 2, 5, 1'b0);
            end
            send_line(3, -1, -1, 1'b1);
            send_line(2, -1, -1, 1'b0);
            check($sformatf("wake at phase %0d", phase));
        end

        $display("field end event: %0d restarts withdrew a valid one, %0d came back with other values",
                 withdrawn, renewed);
        if (withdrawn == 0 || renewed == 0) begin
            $display("ERROR no restart withdrew a valid field end event, or none came back with a later field's values");
            errors++;
        end

        $display("gated groups: %0d holds after a load, %0d loads right after a wake", held_cases, wake_loads);
        if (held_cases == 0 || wake_loads == 0) begin
            $display("ERROR no hold after a load or no load after a wake");
            errors++;
        end
        $display("stream_in_tb: %0d errors", errors);
        if (errors != 0) begin
            $fatal(1, "stream_in_tb FAILED");
        end
        $display("stream_in_tb PASSED");
        $finish;
    end

endmodule
