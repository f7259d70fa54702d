// Unit test of comb2d against the comb formula computed on whole lines
`timescale 1ns/1ps

module comb2d_tb;

    localparam int THRESHOLD = 90;
    localparam int MAX_LINES = 32;
    localparam int MAX_LENGTH = 1024;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        restart = 1'b0;
    logic        or_toggle = 1'b0;
    logic [63:0] or_data = '0;
    logic        or_line_start = 1'b0;
    logic        or_field_start = 1'b0;
    logic        or_ack_toggle;
    logic        cb_valid;
    logic [23:0] cb_record;
    logic [1:0]  cb_read_pointer = 2'd0;

    // Stimulus lines
    int          line_count;
    int          length [MAX_LINES];
    bit          field_start [MAX_LINES];
    int          sample [MAX_LINES][MAX_LENGTH];
    int          tag [MAX_LINES][MAX_LENGTH];

    int          expected_y [$];
    int          expected_c [$];
    int          expected_tag [$];
    int          kinds [5] = '{default: 0};
    int          checked = 0;
    int          errors = 0;
    bit          consuming = 1'b0;

    always #5 clk = !clk;

    comb2d dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .restart         (restart),
        .comb_threshold  (11'(THRESHOLD)),
        .or_toggle       (or_toggle),
        .or_data         (or_data),
        .or_line_start   (or_line_start),
        .or_field_start  (or_field_start),
        .or_ack_toggle   (or_ack_toggle),
        .cb_valid        (cb_valid),
        .cb_record       (cb_record),
        .cb_read_pointer (cb_read_pointer)
    );

    function automatic int comb_formula(int s, int up, int down, bit has_up, bit has_down);
        int cu = s - up;
        int cd = s - down;
        int spread = (up > down) ? up - down : down - up;
        int cu_size = (cu < 0) ? -cu : cu;
        int cd_size = (cd < 0) ? -cd : cd;
        if (has_up && has_down) begin
            if (spread <= THRESHOLD) begin
                kinds[0]++;
                return (2 * s - up - down) >>> 2;
            end
            kinds[1]++;
            return (cu_size <= cd_size) ? (cu >>> 1) : (cd >>> 1);
        end
        if (has_up) begin
            kinds[2]++;
            return cu >>> 1;
        end
        if (has_down) begin
            kinds[3]++;
            return cd >>> 1;
        end
        kinds[4]++;
        return 0;
    endfunction

    // Lines 0 .. line_count - 2 come out once the line after the last one starts
    function automatic void expect_lines();
        for (int n = 0; n < line_count - 1; n++) begin
            for (int i = 0; i < length[n]; i++) begin
                bit has_up;
                bit has_down;
                int c2d = 0;
                has_up = n > 0 && !field_start[n] && i < length[n - 1] && tag[n - 1][i] == 2;
                has_down = !field_start[n + 1] && i < length[n + 1] && tag[n + 1][i] == 2;
                if (tag[n][i] == 2) begin
                    c2d = comb_formula(sample[n][i], has_up ? sample[n - 1][i] : 0,
                                       has_down ? sample[n + 1][i] : 0, has_up, has_down);
                end
                expected_y.push_back(sample[n][i]);
                expected_c.push_back(c2d);
                expected_tag.push_back(tag[n][i] | ((i == 0) << 2) | ((i == 0 && field_start[n]) << 3));
            end
        end
    endfunction

    function automatic void make_line(int n, int size, bit first, int active_from, int active_to, bit smooth);
        length[n] = size;
        field_start[n] = first;
        for (int i = 0; i < size; i++) begin
            tag[n][i] = (i >= active_from && i <= active_to) ? 2 : ((i % 7 == 3) ? 1 : 0);
            if (smooth) begin
                sample[n][i] = 400 + 30 * n + ((i % 2 == 0) ? 40 : -40) + $urandom_range(0, 20);
            end else begin
                sample[n][i] = $urandom_range(0, 1023);
            end
        end
    endfunction

    task automatic send_word(logic [63:0] data, bit line_start);
        int wait_cycles = 0;
        @(posedge clk);
        or_data <= data;
        or_line_start <= line_start;
        or_field_start <= line_start & data[63];
        or_toggle <= !or_toggle;
        @(posedge clk);
        while (or_ack_toggle != or_toggle) begin
            @(posedge clk);
            wait_cycles++;
            if (wait_cycles == 20000) begin
                $fatal(1, "comb2d_tb FAILED: input word not taken after %0d cycles", wait_cycles);
            end
        end
        repeat ($urandom_range(0, 2)) @(posedge clk);
    endtask

    task automatic send_lines();
        for (int n = 0; n < line_count; n++) begin
            for (int start = 0; start < length[n]; start += 5) begin
                logic [63:0] word = '0;
                int count = (length[n] - start < 5) ? length[n] - start : 5;
                for (int e = 0; e < count; e++) begin
                    word[12*e +: 12] = {tag[n][start + e][1:0], sample[n][start + e][9:0]};
                end
                if (start + 5 >= length[n]) begin
                    word[62:60] = 3'(count);
                end
                word[63] = field_start[n];
                send_word(word, start == 0);
            end
        end
    endtask

    // Consumer with random stalls
    always @(posedge clk) begin
        int y;
        int t;
        int c;
        if (restart) begin
            cb_read_pointer <= 2'd0;
        end else if (consuming && cb_valid && $urandom_range(0, 3) != 0) begin
            y = int'(cb_record[19:10]);
            t = int'(cb_record[23:20]);
            c = int'($signed(cb_record[9:0]));
            if (expected_y.size() == 0) begin
                if (errors < 20) begin
                    $display("ERROR unexpected record y=%0d tag=%0h", y, t);
                end
                errors++;
            end else begin
                if (y != expected_y[0] || t != expected_tag[0] || ((t & 3) == 2 && c != expected_c[0])) begin
                    if (errors < 20) begin
                        $display("ERROR record %0d: got y=%0d tag=%0h c2d=%0d, expected y=%0d tag=%0h c2d=%0d",
                                 checked, y, t, c, expected_y[0], expected_tag[0], expected_c[0]);
                    end
                    errors++;
                end
                void'(expected_y.pop_front());
                void'(expected_c.pop_front());
                void'(expected_tag.pop_front());
                checked++;
            end
            cb_read_pointer <= cb_read_pointer + 2'd1;
        end
    end

    task automatic drain();
        int wait_cycles = 0;
        while (expected_y.size() != 0 && wait_cycles < 20000) begin
            @(posedge clk);
            wait_cycles++;
        end
        repeat (20) @(posedge clk);
        if (expected_y.size() != 0) begin
            $display("ERROR %0d records never came out", expected_y.size());
            errors++;
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        consuming = 1'b1;

        // Field of six lines, then a field of four, and one line to close the last
        line_count = 11;
        make_line(0, 12, 1'b1, 2, 9, 1'b1);
        make_line(1, 9, 1'b0, 1, 8, 1'b1);
        make_line(2, 15, 1'b0, 0, 14, 1'b0);
        make_line(3, 15, 1'b0, 3, 12, 1'b1);
        make_line(4, 4, 1'b0, 0, 3, 1'b1);
        make_line(5, 11, 1'b0, 2, 10, 1'b0);
        make_line(6, 10, 1'b1, 1, 9, 1'b1);
        make_line(7, 13, 1'b0, 1, 12, 1'b1);
        make_line(8, 7, 1'b0, 0, 6, 1'b0);
        make_line(9, 8, 1'b0, 2, 7, 1'b1);
        make_line(10, 3, 1'b1, 0, 2, 1'b1);
        expect_lines();
        send_lines();

        // The next field mark closes the last line, which has no neighbour in its field
        for (int i = 0; i < length[10]; i++) begin
            expected_y.push_back(sample[10][i]);
            expected_c.push_back(0);
            expected_tag.push_back(tag[10][i] | ((i == 0) << 2) | ((i == 0) << 3));
        end
        make_line(0, 6, 1'b1, 0, 5, 1'b1);
        line_count = 1;
        send_lines();
        drain();

        // Restart in the middle of a line, after which nothing of the old lines may count
        restart <= 1'b1;
        repeat (8) @(posedge clk);
        restart <= 1'b0;
        line_count = 4;
        make_line(0, 9, 1'b0, 0, 8, 1'b1);
        make_line(1, 14, 1'b0, 0, 13, 1'b0);
        make_line(2, 5, 1'b0, 0, 4, 1'b1);
        make_line(3, 2, 1'b0, 0, 1, 1'b1);
        // Equal one-sided differences, and a spread of exactly the threshold
        for (int i = 0; i < 4; i++) begin
            sample[0][i] = 400;
            sample[1][i] = 500;
            sample[2][i] = 600;
        end
        sample[0][4] = 500 - THRESHOLD / 2;
        sample[1][4] = 500;
        sample[2][4] = 500 + THRESHOLD / 2;
        expect_lines();
        send_lines();
        send_word({1'b0, 3'd1, 48'd0, 2'd0, 10'd5}, 1'b1);
        drain();

        // Lines of 1,023 and 1,024 records, which fill all 512 words of the line delay
        restart <= 1'b1;
        repeat (8) @(posedge clk);
        restart <= 1'b0;
        line_count = 11;
        make_line(0, 1024, 1'b1, 0, 1023, 1'b1);
        make_line(1, 1023, 1'b0, 0, 1022, 1'b1);
        make_line(2, 1024, 1'b0, 0, 1023, 1'b1);
        make_line(3, 17, 1'b0, 0, 16, 1'b1);
        make_line(4, 1024, 1'b0, 250, 1023, 1'b0);
        make_line(5, 6, 1'b0, 0, 5, 1'b1);
        make_line(6, 1024, 1'b0, 0, 1023, 1'b1);
        make_line(7, 1023, 1'b1, 0, 1022, 1'b1);
        make_line(8, 1024, 1'b0, 0, 1023, 1'b1);
        make_line(9, 1024, 1'b0, 0, 1023, 1'b0);
        make_line(10, 3, 1'b1, 0, 2, 1'b1);
        expect_lines();
        send_lines();
        send_word({1'b0, 3'd1, 48'd0, 2'd0, 10'd5}, 1'b1);
        drain();

        $display("comb2d_tb: %0d records checked, %0d errors", checked, errors);
        $display("active records by neighbours: both close %0d, both apart %0d, upper %0d, lower %0d, none %0d",
                 kinds[0], kinds[1], kinds[2], kinds[3], kinds[4]);
        if (errors != 0 || checked == 0 || kinds[0] == 0 || kinds[1] == 0 || kinds[2] == 0 || kinds[3] == 0) begin
            $fatal(1, "comb2d_tb FAILED");
        end
        $display("comb2d_tb PASSED");
        $finish;
    end

endmodule
