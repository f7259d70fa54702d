// Unit test of the window banks' gated register groups and the segments they return
`timescale 1ns / 10ps

module window_banks_tb;

    localparam int SEGMENT = 18;
    localparam int ROWS = 20;

    // Ports
    logic                    clk = 1'b0;
    logic                    root_enable = 1'b1;
    logic                    gclk;
    logic                    rst_n = 1'b0;
    logic                    scan_en = 1'b0;
    logic                    search_slot_next;
    logic                    fetch_slot_next;
    logic                    frame_start_next;
    logic                    fill_write = 1'b0;
    logic                    fill_kind = 1'b0;
    logic [4:0]              fill_slot = '0;
    logic [5:0]              fill_word = '0;
    logic [63:0]             fill_data = '0;
    logic                    search_read = 1'b0;
    logic [7:0]              search_row = '0;
    logic [7:0]              search_row_next = '0;
    logic [1:0]              search_bank_first = '0;
    logic [4:0]              search_rotate = '0;
    logic                    fetch_read = 1'b0;
    logic [7:0]              fetch_row = '0;
    logic [7:0]              fetch_row_next = '0;
    logic [1:0]              fetch_bank_first = '0;
    logic [4:0]              fetch_rotate = '0;
    logic [SEGMENT-1:0][9:0] segment;

    always #5 clk = !clk;

    clock_gate u_root (
        .clk       (clk),
        .enable    (root_enable),
        .test_mode (1'b0),
        .gclk      (gclk)
    );

    window_banks #(
        .SEGMENT (SEGMENT)
    ) dut (
        .clk (gclk),
        .*
    );

    // Results
    int errors = 0;
    int checks = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        assert (ok) else begin
            errors++;
            if (errors <= 20) begin
                $display("FAIL %0t ns: %s", $time, what);
            end
        end
    endtask

    // Window contents as written, by bank and row, and the words waiting for the fill slot
    logic [63:0] memory [4][256];
    bit          written [4][256];
    logic [63:0] waiting_data [4];
    logic [7:0]  waiting_row [4];
    bit          waiting [4];

    function automatic logic [1:0] bank_of(input logic kind, input logic [5:0] word);
        return kind ? 2'(word - 6'd2) : word[1:0];
    endfunction

    function automatic logic [7:0] row_of(input logic kind, input logic [4:0] slot, input logic [5:0] word);
        logic [5:0] current_word;
        current_word = word - 6'd2;
        return kind ? 8'd180 + 8'd9 * 8'(slot) + 8'(current_word[5:2]) : 8'd10 * 8'(slot) + 8'(word[5:2]);
    endfunction

    // Segment of a read of the four words from word position (row, first bank) on
    function automatic logic [SEGMENT-1:0][9:0] segment_of(input logic [7:0] row, input logic [1:0] first,
                                                          input logic [4:0] rotate);
        logic [23:0][9:0]        line;
        logic [SEGMENT-1:0][9:0] result;
        int                      word_shift;
        int                      sample_shift;
        word_shift   = int'(rotate) / 6;
        sample_shift = int'(rotate) % 6;
        for (int i = 0; i < 4; i++) begin
            int   bank;
            logic [63:0] word;
            bank = (word_shift + i) % 4;
            word = memory[bank][(bank < int'(first)) ? row + 8'd1 : row];
            for (int n = 0; n < 6; n++) begin
                line[6 * i + n] = word[10 * n +: 10];
            end
        end
        for (int j = 0; j < SEGMENT; j++) begin
            result[j] = line[j + sample_shift];
        end
        return result;
    endfunction

    // Edges of the fine gates
    int edges [string];
    int edges_before [string];

    always @(posedge dut.g_pending[0].gclk_pending) edges["pending0"]++;
    always @(posedge dut.g_pending[1].gclk_pending) edges["pending1"]++;
    always @(posedge dut.g_pending[2].gclk_pending) edges["pending2"]++;
    always @(posedge dut.g_pending[3].gclk_pending) edges["pending3"]++;
    always @(posedge dut.gclk_address) edges["address"]++;
    always @(posedge dut.gclk_capture) edges["capture"]++;
    always @(posedge dut.gclk_segment) edges["segment"]++;

    // State before an edge
    bit          open;
    bit          was_open;
    bit          read_pins;
    bit          read_before;
    bit          capture_before;
    logic [7:0]  pending_row [4];
    logic [63:0] pending_data [4];
    logic [7:0]  bank_address [4];
    logic [4:0]  rotate_pins;
    logic [59:0] capture [4];
    logic [63:0] bank_read_data [4];
    logic [5:0]  shift_select;
    logic [1:0]  word_bank [4];
    logic [SEGMENT-1:0][9:0] segment_before;
    logic [SEGMENT-1:0][9:0] aligned;
    logic        fill_write_now;
    logic [1:0]  fill_bank_now;
    logic [7:0]  fill_row_now;
    logic [63:0] fill_data_now;
    logic        fill_slot_now;
    logic        read_now;
    logic [7:0]  read_row_now;
    logic [7:0]  read_row_next_now;
    logic [1:0]  read_first_now;
    logic [4:0]  read_rotate_now;

    // Segments due, counted in open edges
    typedef struct {
        int                      due;
        logic [SEGMENT-1:0][9:0] value;
    } expected_t;

    expected_t expected [$];
    int        open_edges = 0;
    int        segments_checked = 0;

    bit load_before [string];
    int fell [string];
    int woke [string];

    task automatic sample();
        edges_before      = edges;
        open              = root_enable;
        pending_row       = dut.pending_row;
        pending_data      = dut.pending_data;
        bank_address      = dut.bank_address;
        rotate_pins       = dut.rotate_pins;
        capture           = dut.capture;
        bank_read_data    = dut.bank_read_data;
        shift_select      = dut.shift_select;
        word_bank         = dut.word_bank;
        segment_before    = segment;
        aligned           = dut.aligned;
        fill_write_now    = dut.fill_write;
        fill_bank_now     = bank_of(fill_kind, fill_word);
        fill_row_now      = row_of(fill_kind, fill_slot, fill_word);
        fill_data_now     = fill_data;
        fill_slot_now     = dut.frame_cycle == 4'd14 && dut.frame_odd;
        read_now          = search_read || fetch_read;
        read_row_now      = fetch_read ? fetch_row : search_row;
        read_row_next_now = fetch_read ? fetch_row_next : search_row_next;
        read_first_now    = fetch_read ? fetch_bank_first : search_bank_first;
        read_rotate_now   = fetch_read ? fetch_rotate : search_rotate;
    endtask

    task automatic note_load(input string group, input bit load);
        int pulses;
        pulses = (edges.exists(group) ? edges[group] : 0) - (edges_before.exists(group) ? edges_before[group] : 0);
        check(pulses == int'(load), $sformatf("%s clocked %0d times for a load of %0d", group, pulses, load));
        if (open) begin
            if (load_before.exists(group) && load_before[group] && !load) begin
                fell[group]++;
            end
            if (!was_open && load) begin
                woke[group]++;
            end
            load_before[group] = load;
        end
    endtask

    task automatic check_edge();
        bit load;

        // Words waiting for the fill slot, one group a bank
        for (int j = 0; j < 4; j++) begin
            load = open && fill_write_now && fill_bank_now == 2'(j);
            note_load($sformatf("pending%0d", j), load);
            check(dut.pending_row[j] == (load ? fill_row_now : pending_row[j])
                  && dut.pending_data[j] == (load ? fill_data_now : pending_data[j]),
                  $sformatf("pending word of bank %0d", j));
        end

        // Bank addresses and rotation
        load = open && (fill_slot_now || read_now);
        note_load("address", load);
        for (int j = 0; j < 4; j++) begin
            logic [7:0] want;
            if (!load) begin
                want = bank_address[j];
            end else if (fill_slot_now) begin
                want = pending_row[j];
            end else begin
                want = (2'(j) < read_first_now) ? read_row_next_now : read_row_now;
            end
            check(dut.bank_address[j] == want, $sformatf("address of bank %0d", j));
        end
        check(dut.rotate_pins == (load ? read_rotate_now : rotate_pins), "rotation at the pins");

        // Capture and the alignment selects, one edge after a bank read
        load = open && read_before;
        note_load("capture", load);
        for (int j = 0; j < 4; j++) begin
            check(dut.capture[j] == (load ? bank_read_data[j][59:0] : capture[j]), $sformatf("capture %0d", j));
        end
        if (!load) begin
            check(dut.shift_select == shift_select && dut.word_bank == word_bank, "alignment selects changed");
        end

        // Segment, one edge later
        load = open && capture_before;
        note_load("segment", load);
        check(segment == (load ? aligned : segment_before), "segment");

        if (open) begin
            open_edges++;
            capture_before = read_before;
            read_before    = read_pins;
            read_pins      = dut.bank_enable[0] && !dut.bank_write;

            // Window model
            if (fill_slot_now) begin
                for (int j = 0; j < 4; j++) begin
                    if (waiting[j]) begin
                        memory[j][waiting_row[j]]  = waiting_data[j];
                        written[j][waiting_row[j]] = 1'b1;
                        waiting[j]                 = 1'b0;
                    end
                end
            end
            if (fill_write_now) begin
                waiting[fill_bank_now]      = 1'b1;
                waiting_row[fill_bank_now]  = fill_row_now;
                waiting_data[fill_bank_now] = fill_data_now;
            end
            if (read_now) begin
                expected_t item;
                item.due   = open_edges + 3;
                item.value = segment_of(read_row_now, read_first_now, read_rotate_now);
                expected.push_back(item);
            end
            if (expected.size() > 0 && expected[0].due == open_edges) begin
                check(segment == expected[0].value, "segment differs from the window");
                segments_checked++;
                void'(expected.pop_front());
            end
        end
        was_open = open;
    endtask

    initial begin
        wait (rst_n);
        forever begin
            @(negedge clk);
            #4;
            sample();
            @(posedge clk);
            #1;
            check_edge();
        end
    end

    // Slot frame, counted in open edges from reset
    int frame_edges = 0;

    always @(posedge gclk) begin
        if (rst_n) begin
            frame_edges++;
        end
    end

    always @(negedge clk) begin
        if (rst_n) begin
            int position;
            bit odd;
            position = frame_edges % 16;
            odd = (frame_edges / 16) % 2 == 1;
            check(frame_start_next == (position == 15) && search_slot_next == (position != 14)
                  && fetch_slot_next == (position == 14 && !odd),
                  $sformatf("slots search %b fetch %b frame start %b in frame cycle %0d of an %s frame",
                            search_slot_next, fetch_slot_next, frame_start_next, position, odd ? "odd" : "even"));
        end
    end

    // Bank pins in the same frame
    // The pins hold while the root gate is closed, so we count each access only once, on
    // the first falling clk edge of its cycle.
    int fill_writes = 0;
    int fetch_reads = 0;
    int access_counted = -1;

    always @(negedge clk) begin
        if (rst_n && dut.bank_enable != 4'b0000) begin
            int    position;
            string parity;
            position = frame_edges % 16;
            parity   = (frame_edges / 16) % 2 == 1 ? "odd" : "even";
            if (dut.bank_write) begin
                check(position == 15 && parity == "odd",
                      $sformatf("fill write at the bank pins in frame cycle %0d of an %s frame", position, parity));
            end else if (position == 15) begin
                check(parity == "even", "read at the bank pins in frame cycle 15 of an odd frame");
            end

            if (access_counted != frame_edges) begin
                access_counted = frame_edges;
                if (dut.bank_write) begin
                    fill_writes++;
                end else if (position == 15) begin
                    fetch_reads++;
                end
            end
        end
    end

    // Root gate closed at random, for one to a dozen cycles
    bit closing = 1'b0;

    initial begin
        wait (rst_n);
        forever begin
            repeat ($urandom_range(10, 120)) @(negedge clk);
            if (closing) begin
                root_enable <= 1'b0;
                repeat ($urandom_range(1, 12)) @(negedge clk);
                root_enable <= 1'b1;
            end
        end
    end

    // Requesters, which change their requests only on open edges
    bit filling = 1'b1;
    bit reading = 1'b0;
    int fill_next = 0;
    bit requested [4];

    always @(posedge gclk) begin
        if (rst_n) begin
            fill_write  <= 1'b0;
            search_read <= 1'b0;
            fetch_read  <= 1'b0;

            // A word goes to a bank with nothing waiting, in the clk_div2 phase
            if (dut.fill_slot_next) begin
                requested = '{default: 1'b0};
            end else if (filling && $urandom_range(0, 1) == 1) begin
                logic       kind;
                logic [4:0] slot;
                logic [5:0] word;
                if (fill_next < 2 * 38) begin
                    kind = 1'b0;
                    slot = 5'(fill_next / 38);
                    word = 6'(fill_next % 38);
                end else begin
                    kind = 1'b0;
                    slot = 5'($urandom_range(0, 1));
                    word = 6'($urandom_range(0, 37));
                end
                if (!requested[bank_of(kind, word)] && !dut.pending_valid[bank_of(kind, word)]) begin
                    requested[bank_of(kind, word)] = 1'b1;
                    fill_write <= 1'b1;
                    fill_kind  <= kind;
                    fill_slot  <= slot;
                    fill_word  <= word;
                    fill_data  <= {4'd0, 60'({$urandom, $urandom})};
                    if (fill_next < 2 * 38) begin
                        fill_next++;
                    end
                end
            end

            // Reads of whole word positions of the written rows
            if (reading && $urandom_range(0, 3) != 0) begin
                int         position;
                logic [7:0] row;
                logic [1:0] first;
                logic [4:0] rotate;
                bit         ready;
                position = $urandom_range(0, 4 * (ROWS - 1) - 1);
                row      = 8'(position / 4);
                first    = 2'(position % 4);
                rotate   = 5'(6 * (position % 4) + $urandom_range(0, 5));
                ready    = written[first][row] && written[(first + 1) % 4][(first < 3) ? row : row + 8'd1]
                           && written[(first + 2) % 4][(first < 2) ? row : row + 8'd1]
                           && written[(first + 3) % 4][(first < 1) ? row : row + 8'd1];
                if (!ready) begin
                    search_read <= 1'b0;
                end else if (frame_cycle_next() != 4'd14) begin
                    search_read       <= 1'b1;
                    search_row        <= row;
                    search_row_next   <= row + 8'd1;
                    search_bank_first <= first;
                    search_rotate     <= rotate;
                end else if (!dut.frame_odd) begin
                    fetch_read        <= 1'b1;
                    fetch_row         <= row;
                    fetch_row_next    <= row + 8'd1;
                    fetch_bank_first  <= first;
                    fetch_rotate      <= rotate;
                end
            end
        end
    end

    // Frame cycle in which the request made at this edge is seen
    function automatic logic [3:0] frame_cycle_next();
        return dut.frame_cycle + 4'd1;
    endfunction

    initial begin
        repeat (4) @(negedge clk);
        rst_n <= 1'b1;

        // Fill rows 0 to 19 of every bank with the gate open, then read while refilling
        wait (fill_next == 2 * 38);
        repeat (64) @(negedge clk);
        reading = 1'b1;
        repeat (2000) @(negedge clk);
        closing = 1'b1;
        repeat (20000) @(negedge clk);

        // Long idle, then reads again
        closing = 1'b0;
        @(negedge clk);
        root_enable <= 1'b0;
        repeat (200) @(negedge clk);
        root_enable <= 1'b1;
        repeat (1000) @(negedge clk);
        reading = 1'b0;
        filling = 1'b0;
        repeat (20) @(negedge clk);

        check(expected.size() == 0, "segments still due");
        check(segments_checked > 10000, $sformatf("only %0d segments checked", segments_checked));
        check(fill_writes > 100 && fetch_reads > 100,
              $sformatf("only %0d fill writes and %0d fetch reads at the bank pins", fill_writes, fetch_reads));
        foreach (load_before[group]) begin
            check(fell.exists(group) && fell[group] > 0, $sformatf("no hold after a load of %s", group));
            check(woke.exists(group) && woke[group] > 0, $sformatf("no load on a wake of %s", group));
            $display("%s: %0d holds after a load, %0d loads on a wake", group,
                     fell.exists(group) ? fell[group] : 0, woke.exists(group) ? woke[group] : 0);
        end

        $display("%0d segments checked against the window", segments_checked);
        $display("%0d fill writes and %0d fetch reads at the bank pins", fill_writes, fetch_reads);
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors == 0) begin
            $display("PASS window_banks_tb");
        end else begin
            $display("FAIL window_banks_tb, %0d errors", errors);
        end
        $finish;
    end

endmodule
