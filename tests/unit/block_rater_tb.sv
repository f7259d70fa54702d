// Unit test of block_rater against a reference of the rating and the row buffers, through idle and wake
`timescale 1ns/1ps

module block_rater_tb;

    logic              clk_core = 1'b0;
    logic              rst_n = 1'b0;
    logic              cg_enable = 1'b1;
    logic              div2_en = 1'b0;
    logic              gclk_core;
    logic              gclk_div2;
    logic              abort = 1'b0;

    logic              row_start = 1'b0;
    logic              row_begin = 1'b0;
    logic              row_overrun = 1'b0;
    logic              row_buffer = 1'b0;
    logic [4:0]        row_slot = '0;
    logic              row_field_start = 1'b0;
    logic              row_ref_valid = 1'b1;
    logic [15:0]       cfg_noise_floor = 16'h0100;
    logic [2:0]        cfg_rate_gain = 3'd3;
    logic [3:0]        cfg_dist_shift = 4'd1;
    logic [3:0]        cfg_nopenalty = 4'd4;
    logic              vec_prev_valid = 1'b0;
    logic [3:0]        vec_prev_block = '0;
    logic signed [5:0] vec_prev_dx = '0;
    logic signed [2:0] vec_prev_dy = '0;
    logic              vec_prev_ok = 1'b0;
    logic              block_done = 1'b0;
    logic [3:0]        block_index = '0;
    logic signed [5:0] best_dx = '0;
    logic signed [2:0] best_dy = '0;
    logic [16:0]       best_sad = '0;
    logic [15:0]       activity = '0;

    logic              busy;
    logic              result_toggle;
    logic [3:0]        result_block;
    logic signed [5:0] result_dx;
    logic signed [2:0] result_dy;
    logic [3:0]        result_rating;
    logic              result_ok;
    logic              lookup_buffer = 1'b0;
    logic [3:0]        lookup_block = '0;
    logic [4:0]        lookup_row_slot = '0;
    logic signed [5:0] lookup_dx;
    logic signed [2:0] lookup_dy;
    logic [3:0]        lookup_rating;

    always #5 clk_core = !clk_core;

    // Division enable and root gates as in the stripe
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

    block_rater dut (
        .clk             (gclk_core),
        .clk_div2        (gclk_div2),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .abort           (abort),
        .row_start       (row_start),
        .row_begin       (row_begin),
        .row_overrun     (row_overrun),
        .row_buffer      (row_buffer),
        .row_slot        (row_slot),
        .row_field_start (row_field_start),
        .row_ref_valid   (row_ref_valid),
        .cfg_noise_floor (cfg_noise_floor),
        .cfg_rate_gain   (cfg_rate_gain),
        .cfg_dist_shift  (cfg_dist_shift),
        .cfg_nopenalty   (cfg_nopenalty),
        .vec_prev_valid  (vec_prev_valid),
        .vec_prev_block  (vec_prev_block),
        .vec_prev_dx     (vec_prev_dx),
        .vec_prev_dy     (vec_prev_dy),
        .vec_prev_ok     (vec_prev_ok),
        .block_done      (block_done),
        .block_index     (block_index),
        .best_dx         (best_dx),
        .best_dy         (best_dy),
        .best_sad        (best_sad),
        .activity        (activity),
        .busy            (busy),
        .result_toggle   (result_toggle),
        .result_block    (result_block),
        .result_dx       (result_dx),
        .result_dy       (result_dy),
        .result_rating   (result_rating),
        .result_ok       (result_ok),
        .lookup_buffer   (lookup_buffer),
        .lookup_block    (lookup_block),
        .lookup_row_slot (lookup_row_slot),
        .lookup_dx       (lookup_dx),
        .lookup_dy       (lookup_dy),
        .lookup_rating   (lookup_rating)
    );

    // Reference state: settings as {noise floor, rate gain, distance shift, no-penalty rating}
    typedef struct {
        int noise_floor;
        int rate_gain;
        int dist_shift;
        int nopenalty;
    } settings_t;

    typedef struct {
        int dx;
        int dy;
        int ok;
    } previous_t;

    typedef struct {
        int dx;
        int dy;
        int rating;
    } vector_t;

    settings_t field_settings = '{256, 3, 1, 4};
    settings_t row_settings = '{256, 3, 1, 4};
    bit        row_buffer_model = 1'b0;
    bit        ref_valid_model = 1'b0;
    previous_t incoming [12];
    previous_t previous [12];
    vector_t   vectors [2][12];
    bit        tag_valid [2] = '{1'b0, 1'b0};
    int        tag_slot [2] = '{0, 0};

    // Block being rated, age counted in core edges since its start
    int        age = 0;
    int        block;
    int        dx;
    int        dy;
    int        quotient;
    int        penalty;
    previous_t block_previous;

    bit        toggle_model = 1'b0;
    int        result_block_model = 0;
    int        result_dx_model = 0;
    int        result_dy_model = 0;
    int        result_rating_model = 0;
    bit        result_ok_model = 1'b0;

    int        checked = 0;
    int        errors = 0;
    int        results = 0;
    int        saturated = 0;
    int        penalized = 0;
    int        aborted = 0;
    int        clears = 0;
    int        own_lookups = 0;
    int        other_lookups = 0;
    int        closed_cycles = 0;

    function automatic int magnitude(int value);
        return (value < 0) ? -value : value;
    endfunction

    function automatic void core_edge();
        settings_t next_row = row_settings;
        int        threshold;
        int        numerator;
        int        distance;

        // A row begin or overrun clears its row, and a write in the same edge still lands
        if (row_begin || row_overrun) begin
            clear_row(row_buffer);
        end

        // Row tags, dropped by an abort, the other buffer's also at a field's first row
        if (abort) begin
            tag_valid = '{1'b0, 1'b0};
        end else if (row_start) begin
            tag_valid[row_buffer] = 1'b1;
            tag_slot[row_buffer] = int'(row_slot);
            if (row_field_start) begin
                tag_valid[!row_buffer] = 1'b0;
            end
        end

        // Rating
        if (abort) begin
            if (age != 0) begin
                aborted++;
            end
            age = 0;
        end else if (age == 0) begin
            if (block_done) begin
                block = block_index;
                dx = best_dx;
                dy = best_dy;
                block_previous = previous[block_index];
                threshold = int'(activity) + row_settings.noise_floor;
                numerator = int'(best_sad) << row_settings.rate_gain;
                if (threshold == 0 || numerator >= 16 * threshold) begin
                    quotient = 15;
                    saturated++;
                end else begin
                    quotient = numerator / threshold;
                end
                age = 1;
            end
        end else if (age == 2) begin
            distance = (magnitude(dx - block_previous.dx) + magnitude(dy - block_previous.dy)) % 64;
            if (!block_previous.ok) begin
                penalty = row_settings.nopenalty;
            end else begin
                penalty = distance >> row_settings.dist_shift;
                penalty = (penalty > 15) ? 15 : penalty;
                penalized++;
            end
            age++;
        end else if (age == 6) begin
            int rating = (15 - quotient > penalty) ? 15 - quotient - penalty : 0;
            toggle_model = !toggle_model;
            result_block_model = block;
            result_dx_model = ref_valid_model ? dx : 0;
            result_dy_model = ref_valid_model ? dy : 0;
            result_rating_model = ref_valid_model ? rating : 0;
            result_ok_model = ref_valid_model;
            results++;
            if (block < 12) begin
                vectors[row_buffer_model][block] = ref_valid_model ? '{dx, dy, rating} : '{0, 0, 0};
            end
            age = 0;
        end else begin
            age++;
        end

        // Settings and previous vectors of the row
        if (row_begin) begin
            next_row = row_field_start ? '{int'(cfg_noise_floor), int'(cfg_rate_gain), int'(cfg_dist_shift), int'(cfg_nopenalty)}
                                       : field_settings;
            row_buffer_model = row_buffer;
            ref_valid_model = row_ref_valid;
            previous = incoming;
        end
        if (row_start && row_field_start) begin
            field_settings = '{int'(cfg_noise_floor), int'(cfg_rate_gain), int'(cfg_dist_shift), int'(cfg_nopenalty)};
        end
        row_settings = next_row;
    endfunction

    function automatic void clear_row(bit buffer);
        clears++;
        for (int b = 0; b < 12; b++) begin
            vectors[buffer][b] = '{0, 0, 0};
        end
    endfunction

    function automatic void div2_edge();
        if (vec_prev_valid && vec_prev_block < 12) begin
            incoming[vec_prev_block] = '{int'(vec_prev_dx), int'(vec_prev_dy), int'(vec_prev_ok)};
        end
    endfunction

    // The reference opens its own clocks where the root gates' latches, transparent while
    // clk_core is low, hold their enables at the rising edge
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

    task automatic report(string what);
        if (errors < 20) begin
            $display("ERROR %s at %0t", what, $time);
        end
        errors++;
    endtask

    // Every core cycle: results, busy and all 24 buffered vectors
    always @(negedge clk_core) begin
        if (rst_n) begin
            checked++;
            if (busy !== (age != 0)) begin
                report($sformatf("busy=%b, expected %b", busy, age != 0));
            end
            if (result_toggle !== toggle_model || int'(result_block) != result_block_model
                    || int'(result_dx) != result_dx_model || int'(result_dy) != result_dy_model
                    || int'(result_rating) != result_rating_model || result_ok !== result_ok_model) begin
                report($sformatf("result toggle=%b block=%0d dx=%0d dy=%0d rating=%0d ok=%b, expected %b %0d %0d %0d %0d %b",
                                 result_toggle, result_block, result_dx, result_dy, result_rating, result_ok,
                                 toggle_model, result_block_model, result_dx_model, result_dy_model,
                                 result_rating_model, result_ok_model));
            end
            // A line of any other row than the tagged one reads zeros
            for (int r = 0; r < 2; r++) begin
                for (int b = 0; b < 12; b++) begin
                    int      slot;
                    bit      own;
                    vector_t want;
                    slot = (b % 2 == 0) ? tag_slot[r] : $urandom_range(0, 17);
                    own = tag_valid[r] && slot == tag_slot[r];
                    want = own ? vectors[r][b] : '{0, 0, 0};
                    lookup_buffer = 1'(r);
                    lookup_block = 4'(b);
                    lookup_row_slot = 5'(slot);
                    #0.1;
                    if (own) begin
                        own_lookups++;
                    end else begin
                        other_lookups++;
                    end
                    if (int'(lookup_dx) != want.dx || int'(lookup_dy) != want.dy || int'(lookup_rating) != want.rating) begin
                        report($sformatf("vector %0d/%0d from slot %0d is %0d,%0d rating %0d, expected %0d,%0d rating %0d",
                                         r, b, slot, lookup_dx, lookup_dy, lookup_rating, want.dx, want.dy, want.rating));
                    end
                end
            end
        end
    end

    // Inputs change after a falling core edge
    task automatic core_cycle();
        @(negedge clk_core);
        #3;
    endtask

    task automatic offer_block(int index);
        longint  scale = longint'(activity) + 256;
        block_done  <= 1'b1;
        block_index <= 4'(index);
        best_dx     <= 6'($urandom);
        best_dy     <= 3'($urandom);
        best_sad    <= 17'($urandom_range(0, 24) * scale / 8 + $urandom_range(0, 31));
    endtask

    task automatic random_cycle(bit allow_idle);
        block_done     <= 1'b0;
        row_start      <= 1'b0;
        row_begin      <= 1'b0;
        row_overrun    <= 1'b0;
        abort          <= $urandom_range(0, 700) == 0;
        vec_prev_valid <= $urandom_range(0, 3) == 0;
        vec_prev_block <= 4'($urandom_range(0, 13));
        vec_prev_dx    <= 6'($urandom);
        vec_prev_dy    <= 3'($urandom);
        vec_prev_ok    <= $urandom_range(0, 3) != 0;
        activity       <= 16'($urandom_range(0, 3000));
        if ($urandom_range(0, 14) == 0) begin
            offer_block($urandom_range(0, 11));
        end
        if ($urandom_range(0, 200) == 0) begin
            row_start <= 1'b1;
        end
        if ($urandom_range(0, 150) == 0) begin
            row_begin <= 1'b1;
        end
        if ($urandom_range(0, 900) == 0) begin
            row_overrun <= 1'b1;
        end
        if ($urandom_range(0, 60) == 0) begin
            row_field_start <= $urandom_range(0, 1);
            row_buffer      <= $urandom_range(0, 1);
            row_slot        <= 5'($urandom_range(0, 17));
            row_ref_valid   <= $urandom_range(0, 5) != 0;
        end
        if ($urandom_range(0, 80) == 0) begin
            cfg_noise_floor <= ($urandom_range(0, 9) == 0) ? 16'd0 : 16'($urandom_range(0, 600));
            cfg_rate_gain   <= 3'($urandom);
            cfg_dist_shift  <= 4'($urandom_range(0, 5));
            cfg_nopenalty   <= 4'($urandom);
        end
        if (allow_idle && $urandom_range(0, 1500) == 0) begin
            cg_enable <= 1'b0;
        end else if (!cg_enable && $urandom_range(0, 30) == 0) begin
            cg_enable <= 1'b1;
        end
    endtask

    initial begin
        int toggle_before;

        repeat (4) core_cycle();
        rst_n <= 1'b1;
        repeat (4) core_cycle();

        // Random blocks, rows and overruns
        for (int n = 0; n < 40000; n++) begin
            random_cycle(1'b1);
            core_cycle();
        end
        cg_enable <= 1'b1;
        random_cycle(1'b0);
        abort <= 1'b0;
        block_done <= 1'b0;
        repeat (10) core_cycle();

        // Row settings hold after their load: noise floor 100 taken, then 0 offered without a row begin
        vec_prev_valid  <= 1'b1;
        vec_prev_block  <= 4'd3;
        vec_prev_ok     <= 1'b0;
        repeat (3) core_cycle();
        vec_prev_valid  <= 1'b0;
        row_field_start <= 1'b1;
        row_ref_valid   <= 1'b1;
        cfg_noise_floor <= 16'd100;
        cfg_rate_gain   <= 3'd0;
        cfg_nopenalty   <= 4'd0;
        row_begin       <= 1'b1;
        core_cycle();
        row_begin       <= 1'b0;
        cfg_noise_floor <= 16'd0;
        cfg_nopenalty   <= 4'd9;
        repeat (3) core_cycle();
        vec_prev_valid <= 1'b0;
        row_overrun    <= 1'b0;
        row_start      <= 1'b0;
        activity       <= 16'd0;
        block_done     <= 1'b1;
        block_index    <= 4'd3;
        best_sad       <= 17'd500;
        best_dx        <= 6'sd2;
        best_dy        <= 3'sd1;
        core_cycle();
        block_done <= 1'b0;
        repeat (8) core_cycle();
        if (result_rating !== 4'd10 || result_block !== 4'd3) begin
            report($sformatf("held row settings: rating %0d for block %0d, expected 10 for block 3 (quotient 5)",
                             result_rating, result_block));
        end

        // Result holds once its load has passed, while the next block is rated
        toggle_before = result_toggle;
        offer_block(5);
        core_cycle();
        block_done <= 1'b0;
        repeat (3) begin
            core_cycle();
            if (result_toggle !== 1'(toggle_before) || result_block !== 4'd3) begin
                report("result changed before its write");
            end
        end
        repeat (6) core_cycle();

        // Idle: blocks, rows and previous vectors offered while the root gates are closed
        toggle_before = result_toggle;
        cg_enable <= 1'b0;
        for (int n = 0; n < 50; n++) begin
            random_cycle(1'b0);
            cg_enable <= 1'b0;
            offer_block(n % 12);
            core_cycle();
            if (result_toggle !== 1'(toggle_before) || busy !== 1'b0) begin
                report("rater moved while the root gate was closed");
            end
        end

        // Wake with a block at the first open edge: it is taken and rated
        abort <= 1'b0;
        row_begin <= 1'b0;
        row_overrun <= 1'b0;
        offer_block(7);
        cg_enable <= 1'b1;
        core_cycle();
        block_done <= 1'b0;
        if (busy !== 1'b1) begin
            report("first block after wake not taken");
        end
        repeat (6) core_cycle();
        if (result_toggle === 1'(toggle_before) || result_block !== 4'd7) begin
            report("no result for the first block after wake");
        end
        repeat (10) core_cycle();

        $display("block_rater_tb: %0d cycles checked (%0d with the root gate closed), %0d results, %0d saturated, %0d penalized by distance, %0d aborted, %0d row clears, %0d own and %0d other lookups, %0d errors",
                 checked, closed_cycles, results, saturated, penalized, aborted, clears, own_lookups, other_lookups,
                 errors);
        if (errors != 0 || results < 1000 || saturated < 50 || penalized < 300 || aborted < 5 || clears < 10
                || closed_cycles < 300 || own_lookups < 10000 || other_lookups < 10000) begin
            $fatal(1, "block_rater_tb FAILED");
        end
        $display("block_rater_tb PASSED");
        $finish;
    end

endmodule
