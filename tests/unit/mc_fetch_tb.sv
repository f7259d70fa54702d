// Unit test of mc_fetch against the window map and the record delay, through idle and wake
`timescale 1ns/1ps

module mc_fetch_tb;

    localparam int PICK_EDGES = 27;

    logic              clk_core = 1'b0;
    logic              rst_n = 1'b0;
    logic              cg_enable = 1'b1;
    logic              div2_en = 1'b0;
    logic              gclk_core;
    logic              gclk_div2;
    logic              div2_phase = 1'b0;
    logic              abort = 1'b0;

    logic              record_valid = 1'b0;
    logic [9:0]        record_sample = '0;
    logic [9:0]        record_c2d = '0;
    logic [7:0]        record_pos = '0;
    logic [1:0]        record_line = '0;
    logic              record_buffer = 1'b0;
    logic [4:0]        record_slot = '0;

    logic              lookup_buffer;
    logic [3:0]        lookup_block;
    logic signed [5:0] lookup_dx;
    logic signed [2:0] lookup_dy;
    logic [3:0]        lookup_rating;

    logic              fetch_slot_next = 1'b0;
    logic              fetch_read;
    logic [7:0]        fetch_row;
    logic [7:0]        fetch_row_next;
    logic [1:0]        fetch_bank_first;
    logic [4:0]        fetch_rotate;
    logic [17:0][9:0]  segment = '0;

    logic              pick_valid;
    logic [9:0]        pick_sample;
    logic [9:0]        pick_c2d;
    logic [9:0]        pick_left;
    logic [9:0]        pick_center;
    logic [9:0]        pick_right;
    logic [1:0]        pick_class;
    logic [3:0]        pick_rating;

    always #5 clk_core = !clk_core;

    // Division enable, root gates and clk_div2 phase as in the stripe
    always @(posedge clk_core) begin
        div2_en <= !div2_en;
    end

    clock_gate u_cg_core (
        .clk       (clk_core),
        .enable    (cg_enable),
        .test_mode (1'b0),
        .gclk      (gclk_core)
    );

    clock_gate u_cg_div2 (
        .clk       (clk_core),
        .enable    (div2_en && cg_enable),
        .test_mode (1'b0),
        .gclk      (gclk_div2)
    );

    always @(posedge gclk_core) begin
        div2_phase <= div2_en;
    end

    // Vector buffers of the rater
    logic signed [5:0] table_dx [2][12];
    logic signed [2:0] table_dy [2][12];
    logic [3:0]        table_rating [2][12];

    assign lookup_dx     = table_dx[lookup_buffer][lookup_block];
    assign lookup_dy     = table_dy[lookup_buffer][lookup_block];
    assign lookup_rating = table_rating[lookup_buffer][lookup_block];

    mc_fetch dut (
        .clk              (gclk_core),
        .clk_div2         (gclk_div2),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .abort            (abort),
        .div2_phase       (div2_phase),
        .record_valid     (record_valid),
        .record_sample    (record_sample),
        .record_c2d       (record_c2d),
        .record_pos       (record_pos),
        .record_line      (record_line),
        .record_buffer    (record_buffer),
        .record_slot      (record_slot),
        .lookup_buffer    (lookup_buffer),
        .lookup_block     (lookup_block),
        .lookup_dx        (lookup_dx),
        .lookup_dy        (lookup_dy),
        .lookup_rating    (lookup_rating),
        .fetch_slot_next  (fetch_slot_next),
        .fetch_read       (fetch_read),
        .fetch_row        (fetch_row),
        .fetch_row_next   (fetch_row_next),
        .fetch_bank_first (fetch_bank_first),
        .fetch_rotate     (fetch_rotate),
        .segment          (segment),
        .pick_valid       (pick_valid),
        .pick_sample      (pick_sample),
        .pick_c2d         (pick_c2d),
        .pick_left        (pick_left),
        .pick_center      (pick_center),
        .pick_right       (pick_right),
        .pick_class       (pick_class),
        .pick_rating      (pick_rating)
    );

    // Expected block lines, in the order of their first record
    typedef struct {
        int row;
        int bank_first;
        int rotate;
        bit left_edge;
        int phase_class;
        int rating;
        int samples [18];
        bit landed;
    } line_t;

    typedef struct {
        int sample;
        int c2d;
        int index;
        int line;
        int edge_number;
    } record_t;

    line_t     lines [$];
    int        next_fetch = 0;
    int        capture_line [$];
    int        capture_age [$];
    record_t   in_flight [$];

    int        div2_edges = 0;
    int        wake_pick_number = -1;
    int        wake_pick_sample = -1;
    int        expected_buffer = 0;
    int        expected_block = 0;
    bit        picked = 1'b0;
    bit        expected_pick_valid = 1'b0;
    record_t   expected_pick;

    // Values seen just before each rising edge
    bit               fetch_read_seen;
    bit               div2_phase_seen;
    logic [17:0][9:0] segment_seen;

    int        checked = 0;
    int        errors = 0;
    int        fetches = 0;
    int        picks = 0;
    int        left_edges = 0;
    int        closed_cycles = 0;
    int        sent = 0;
    int        dropped = 0;
    int        landed_aborts = 0;

    task automatic report(string what);
        if (errors < 20) begin
            $display("ERROR %s at %0t", what, $time);
        end
        errors++;
    endtask

    // Expected fetch of a block line from the window bank map and the vector of its block
    function automatic line_t expect_line(int buffer, int block, int line, int slot);
        line_t result;
        int    dx = table_dx[buffer][block];
        int    dy = table_dy[buffer][block];
        int    own_slot = (slot + line) % 18;
        int    y = (own_slot + dy + 18) % 18;
        int    start = 16 * block + dx + 15;
        int    clamped = (start < 0) ? 0 : start;
        int    word = clamped / 6;
        result.left_edge = start == -1;
        result.row = 10 * y + word / 4;
        result.bank_first = word % 4;
        result.rotate = result.left_edge ? 23 : 6 * (word % 4) + clamped - 6 * word;
        result.phase_class = (2 + 2 * dy + dx) & 3;
        result.rating = table_rating[buffer][block];
        result.landed = 1'b0;
        return result;
    endfunction

    always @(negedge clk_core) begin
        #4;
        fetch_read_seen = fetch_read;
        div2_phase_seen = div2_phase;
        segment_seen = segment;
    end

    // The reference opens its own clocks where the root gates' latches hold their enables
    always @(posedge clk_core) begin
        bit core_open;
        bit div2_open;
        core_open = cg_enable;
        div2_open = div2_en && cg_enable;
        if (rst_n && core_open) begin
            core_edge();
        end
        if (rst_n && div2_open) begin
            div2_edge();
        end
        if (rst_n && !core_open) begin
            closed_cycles++;
        end
    end

    function automatic void core_edge();
        // Capture four edges after the read
        for (int k = 0; k < capture_line.size(); k++) begin
            if (capture_age[k] == 3) begin
                for (int j = 0; j < 18; j++) begin
                    lines[capture_line[k]].samples[j] = segment_seen[j];
                end
                if (lines[capture_line[k]].left_edge) begin
                    lines[capture_line[k]].samples[0] = segment_seen[4];
                end
                lines[capture_line[k]].landed = 1'b1;
            end
            capture_age[k]++;
        end
        while (capture_age.size() != 0 && capture_age[0] > 3) begin
            void'(capture_age.pop_front());
            void'(capture_line.pop_front());
        end
        if (fetch_read_seen) begin
            capture_line.push_back(next_fetch);
            capture_age.push_back(0);
            next_fetch++;
        end

        // Lookup address of the line being started
        if (record_valid && div2_phase_seen && record_pos[3:0] == 4'd0 && !abort) begin
            expected_buffer = record_buffer;
            expected_block = record_pos[7:4];
        end
    endfunction

    function automatic void div2_edge();
        div2_edges++;
        expected_pick_valid = 1'b0;
        if (abort) begin
            dropped += in_flight.size();
            in_flight.delete();
        end else begin
            if (in_flight.size() != 0 && in_flight[0].edge_number == div2_edges - PICK_EDGES) begin
                expected_pick = in_flight.pop_front();
                expected_pick_valid = 1'b1;
                picked = 1'b1;
                picks++;
                if (picks == wake_pick_number) begin
                    wake_pick_sample = expected_pick.sample;
                end
            end
            if (record_valid) begin
                record_t incoming;
                if (record_pos[3:0] == 4'd0) begin
                    lines.push_back(expect_line(record_buffer, record_pos[7:4], record_line, record_slot));
                end
                incoming.sample = record_sample;
                incoming.c2d = record_c2d;
                incoming.index = record_pos[3:0];
                incoming.line = lines.size() - 1;
                incoming.edge_number = div2_edges;
                in_flight.push_back(incoming);
                sent++;
            end
        end
    endfunction

    // Every core cycle: lookup address, fetch request and picked samples
    always @(negedge clk_core) begin
        if (rst_n) begin
            checked++;
            if (int'(lookup_buffer) != expected_buffer || int'(lookup_block) != expected_block) begin
                report($sformatf("lookup %0d/%0d, expected %0d/%0d", lookup_buffer, lookup_block,
                                 expected_buffer, expected_block));
            end
            if (pick_valid !== expected_pick_valid) begin
                report($sformatf("pick_valid=%b, expected %b", pick_valid, expected_pick_valid));
            end
            if (picked) begin
                line_t line;
                line = lines[expected_pick.line];
                if (!line.landed) begin
                    report("record picked before its block line was fetched");
                end
                if (int'(pick_sample) != expected_pick.sample || int'(pick_c2d) != expected_pick.c2d
                        || int'(pick_left) != line.samples[expected_pick.index]
                        || int'(pick_center) != line.samples[expected_pick.index + 1]
                        || int'(pick_right) != line.samples[expected_pick.index + 2]
                        || int'(pick_class) != line.phase_class || int'(pick_rating) != line.rating) begin
                    report($sformatf("pick %0d %0d %0d %0d %0d class %0d rating %0d, expected %0d %0d %0d %0d %0d class %0d rating %0d",
                                     pick_sample, pick_c2d, pick_left, pick_center, pick_right, pick_class, pick_rating,
                                     expected_pick.sample, expected_pick.c2d, line.samples[expected_pick.index],
                                     line.samples[expected_pick.index + 1], line.samples[expected_pick.index + 2],
                                     line.phase_class, line.rating));
                end
            end
        end
    end

    always @(negedge clk_core) begin
        #4;
        if (rst_n && fetch_read && cg_enable) begin
            fetches++;
            if (next_fetch >= lines.size()) begin
                report("fetch read without a block line");
            end else if (int'(fetch_row) != lines[next_fetch].row || int'(fetch_bank_first) != lines[next_fetch].bank_first
                    || int'(fetch_rotate) != lines[next_fetch].rotate || fetch_row_next !== fetch_row + 8'd1) begin
                report($sformatf("fetch row %0d bank %0d rotate %0d, expected %0d %0d %0d", fetch_row, fetch_bank_first,
                                 fetch_rotate, lines[next_fetch].row, lines[next_fetch].bank_first,
                                 lines[next_fetch].rotate));
            end
            if (lines[next_fetch].left_edge) begin
                left_edges++;
            end
        end
    end

    // Bank slots and window data change every core cycle
    always @(negedge clk_core) begin
        #3;
        fetch_slot_next <= $urandom_range(0, 2) == 0;
        for (int j = 0; j < 18; j++) begin
            segment[j] <= 10'($urandom);
        end
    end

    // Records are driven after a clk_div2 edge
    task automatic div2_cycle();
        @(posedge gclk_div2);
        @(negedge clk_core);
        #3;
    endtask

    task automatic send_line(int buffer, int block, int line, int slot, int count = 16);
        for (int index = 0; index < count; index++) begin
            record_valid  <= 1'b1;
            record_sample <= 10'($urandom);
            record_c2d    <= 10'($urandom);
            record_pos    <= {4'(block), 4'(index)};
            record_line   <= 2'(line);
            record_buffer <= 1'(buffer);
            record_slot   <= 5'(slot);
            div2_cycle();
            repeat ($urandom_range(3, 5)) begin
                idle_fields();
                div2_cycle();
            end
        end
    endtask

    // Fields of a cycle without a record are left to chance
    task automatic idle_fields();
        record_valid  <= 1'b0;
        record_sample <= 10'($urandom);
        record_c2d    <= 10'($urandom);
        record_pos    <= 8'($urandom);
        record_line   <= 2'($urandom);
        record_buffer <= 1'($urandom);
        record_slot   <= 5'($urandom_range(0, 17));
    endtask

    task automatic new_vector(int buffer, int block);
        table_dx[buffer][block] = (block == 0 && $urandom_range(0, 1) == 0) ? -6'sd16 : 6'($urandom);
        table_dy[buffer][block] = 3'($urandom);
        table_rating[buffer][block] = 4'($urandom);
    endtask

    // Root gates close and open only before an edge that clk_core and clk_div2 share
    task automatic set_idle(bit idle);
        while (div2_en !== 1'b1) begin
            @(negedge clk_core);
            #3;
        end
        cg_enable <= !idle;
    endtask

    bit random_idle = 1'b0;

    initial begin
        #2ms;
        $fatal(1, "mc_fetch_tb FAILED: time-out with %0d block lines, %0d fetches, %0d picks", lines.size(), fetches, picks);
    end

    initial begin
        forever begin
            repeat ($urandom_range(100, 1500)) @(negedge clk_core);
            if (random_idle) begin
                set_idle(1'b1);
                repeat ($urandom_range(2, 40)) @(negedge clk_core);
                set_idle(1'b0);
            end
        end
    end

    initial begin
        int         picks_before;
        int         div2_before;
        logic [3:0] lookup_before;

        for (int r = 0; r < 2; r++) begin
            for (int b = 0; b < 12; b++) begin
                new_vector(r, b);
            end
        end
        repeat (4) @(negedge clk_core);
        rst_n <= 1'b1;
        repeat (4) div2_cycle();

        // Block lines with idle periods at any point, left-edge vectors at block 0
        random_idle = 1'b1;
        for (int n = 0; n < 120; n++) begin
            int buffer;
            int block;
            buffer = $urandom_range(0, 1);
            block = $urandom_range(0, 11);
            send_line(buffer, block, $urandom_range(0, 3), $urandom_range(0, 17));
            new_vector(buffer, block);
            repeat ($urandom_range(0, 12)) div2_cycle();
            if (n % 30 == 29) begin
                repeat (PICK_EDGES + 2) div2_cycle();
                abort <= 1'b1;
                div2_cycle();
                abort <= 1'b0;
            end
        end
        random_idle = 1'b0;
        repeat (PICK_EDGES + 4) div2_cycle();

        // Restart after a block line's samples have landed and before its first record is
        // copied, then whole lines again, whose fetches must all count as in time
        for (int n = 0; n < 12; n++) begin
            int buffer;
            int block;
            int waited;
            buffer = $urandom_range(0, 1);
            block = $urandom_range(0, 11);
            div2_before = div2_edges;
            send_line(buffer, block, $urandom_range(0, 3), $urandom_range(0, 17), $urandom_range(1, 3));
            while (!lines[lines.size() - 1].landed) begin
                div2_cycle();
            end
            repeat ($urandom_range(0, 3)) div2_cycle();
            waited = div2_edges - div2_before;
            abort <= 1'b1;
            repeat ($urandom_range(1, 3)) div2_cycle();
            abort <= 1'b0;
            if (waited < PICK_EDGES - 3) begin
                landed_aborts++;
            end
            repeat (2) begin
                buffer = $urandom_range(0, 1);
                block = $urandom_range(0, 11);
                send_line(buffer, block, $urandom_range(0, 3), $urandom_range(0, 17));
                new_vector(buffer, block);
            end
            repeat (PICK_EDGES + 4) div2_cycle();
        end

        // The picked samples hold once the last pick has passed, while the window moves on
        picks_before = picks;
        repeat (40) begin
            div2_cycle();
            if (pick_valid !== 1'b0 || picks != picks_before) begin
                report("pick without a record");
            end
        end

        // Idle closes after a line start was requested and before its record was written, so the
        // record waits in the port register and the first clk_div2 edge after wake must take it
        div2_cycle();
        record_valid  <= 1'b1;
        record_sample <= 10'd321;
        record_pos    <= {4'd5, 4'd0};
        record_buffer <= 1'b1;
        set_idle(1'b1);
        wake_pick_number = picks_before + 1;
        div2_before = div2_edges;
        @(negedge clk_core);
        lookup_before = lookup_block;
        repeat (30) begin
            @(negedge clk_core);
            if (fetch_read === 1'b1 || pick_valid === 1'b1 || lookup_block !== lookup_before) begin
                report("mc_fetch moved while the root gates were closed");
            end
        end
        if (div2_edges != div2_before || lookup_before !== 4'd5) begin
            report("clk_div2 edge while the root gates were closed, or line start not requested");
        end
        set_idle(1'b0);
        div2_cycle();
        record_valid <= 1'b0;
        for (int index = 1; index < 16; index++) begin
            repeat (3) div2_cycle();
            record_valid  <= 1'b1;
            record_sample <= 10'($urandom);
            record_pos    <= {4'd5, 4'(index)};
            div2_cycle();
            record_valid  <= 1'b0;
        end
        repeat (PICK_EDGES + 80) div2_cycle();
        if (wake_pick_sample != 321) begin
            report($sformatf("first record picked after wake is %0d, expected the one taken at wake (321)", wake_pick_sample));
        end

        $display("mc_fetch_tb: %0d cycles checked (%0d with the root gates closed), %0d block lines, %0d fetches (%0d at the left edge), %0d picks, %0d records dropped, %0d restarts between landing and copy, %0d errors",
                 checked, closed_cycles, lines.size(), fetches, left_edges, picks, dropped, landed_aborts, errors);
        if (errors != 0 || fetches != lines.size() || picks + dropped != sent || lines.size() < 100
                || left_edges == 0 || closed_cycles < 200 || landed_aborts < 10) begin
            $fatal(1, "mc_fetch_tb FAILED");
        end
        $display("mc_fetch_tb PASSED");
        $finish;
    end

endmodule
