// Block search of one stripe
//
// We search the blocks of a row one after another, each starting on a frame boundary.
// A block first reads its four current lines, whose luma estimates stay in registers
// and whose raw samples give the activity, then the four lines of every candidate in
// scan order. Each read runs down a fixed pipeline: bank clock, capture, alignment,
// luma estimates with their signed differences, two adder tree stages that finish the
// magnitudes and the line accumulate, and the one-cycle compare against the running
// minimum.
module search_engine #(
    parameter int LANES   = 16,
    parameter int SEGMENT = (LANES == 32) ? 19 : 18
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    abort,

    input  logic                    row_start,
    input  logic                    row_buffer,
    input  logic [4:0]              row_slot,
    input  logic                    rater_busy,
    output logic                    row_begin,
    output logic                    row_overrun,
    output logic                    searching,

    input  logic                    search_slot_next,
    input  logic                    frame_start_next,
    output logic                    search_read,
    output logic [7:0]              search_row,
    output logic [7:0]              search_row_next,
    output logic [1:0]              search_bank_first,
    output logic [4:0]              search_rotate,
    input  logic [SEGMENT-1:0][9:0] segment,

    output logic                    block_done,
    output logic [3:0]              block_index,
    output logic signed [5:0]       best_dx,
    output logic signed [2:0]       best_dy,
    output logic [16:0]             best_sad,
    output logic [15:0]             activity
);

    localparam int CANDIDATES = (LANES == 32) ? 2 : 1;
    localparam int PASSES     = (LANES == 8) ? 2 : 1;
    localparam int WIDTH      = LANES / CANDIDATES;
    localparam int ESTIMATES  = SEGMENT - 2;
    localparam int GROUPS     = WIDTH / 4;
    localparam int EDGE_LANE  = WIDTH - 1;
    localparam int SAME_PHASE = (PASSES == 2) ? 8 : 12;

    // Start sample 223 - WIDTH puts window position 223 on the last lane
    localparam logic signed [6:0] RIGHT_WORD   = (LANES == 8) ? 7'sd35 : 7'sd34;
    localparam logic [2:0]        RIGHT_OFFSET = (LANES == 8) ? 3'd5 : 3'd3;

    typedef enum logic [1:0] {
        CURSOR_IDLE,
        CURSOR_CURRENT,
        CURSOR_GAP,
        CURSOR_REFERENCE
    } cursor_t;

    // Sample position as six-sample word and offset in the word
    typedef struct packed {
        logic signed [6:0] word;
        logic [2:0]        offset;
    } position_t;

    typedef struct packed {
        logic              valid;
        logic              current;
        logic              gap;
        logic [1:0]        line;
        logic              half;
        logic signed [5:0] dx;
        logic signed [2:0] dy;
        logic              first;
        logic              last;
        logic              block_first_candidate;
        logic              block_last;
        logic              left_edge;
        logic              right_edge;
    } read_tag_t;

    function automatic position_t advance(input position_t start, input logic [4:0] amount);
        logic [4:0] sum;
        position_t  result;
        sum = {2'b00, start.offset} + amount;
        if (sum >= 5'd18) begin
            result.word   = start.word + 7'sd3;
            result.offset = 3'(sum - 5'd18);
        end else if (sum >= 5'd12) begin
            result.word   = start.word + 7'sd2;
            result.offset = 3'(sum - 5'd12);
        end else if (sum >= 5'd6) begin
            result.word   = start.word + 7'sd1;
            result.offset = 3'(sum - 5'd6);
        end else begin
            result.word   = start.word;
            result.offset = 3'(sum);
        end
        return result;
    endfunction

    function automatic logic [4:0] next_slot(input logic [4:0] slot);
        return (slot == 5'd17) ? 5'd0 : slot + 5'd1;
    endfunction

    function automatic logic [4:0] magnitude(input logic signed [5:0] value);
        return value[5] ? 5'(-value) : 5'(value);
    endfunction

    // The estimate's sum and the difference make one three-input adder
    function automatic logic signed [11:0] pair_difference(input logic [9:0] left, input logic [9:0] right,
                                                           input logic [10:0] current);
        return 12'(left) + 12'(right) - 12'(current);
    endfunction

    // Row control
    logic [3:0]        done_count;
    logic [7:0]        current_base_row;
    logic [4:0]        y_row;

    // Read cursor
    cursor_t           cursor;
    logic [3:0]        cursor_block;
    logic [1:0]        cursor_line;
    logic              cursor_half;
    logic signed [5:0] cursor_dx;
    logic signed [2:0] cursor_dy;
    position_t         dx_start;
    position_t         block_start;
    logic [4:0]        y_line;
    logic [4:0]        y_dy;
    logic [7:0]        current_base;

    // Read at the cursor, and the read waiting for its slot
    position_t         next_start;
    logic [5:0]        next_word;
    logic [7:0]        next_base;
    read_tag_t         next_tag;

    read_tag_t         pending_tag;
    logic              pending_frame_wait;
    logic [7:0]        pending_row;
    logic [1:0]        pending_bank_first;
    logic [4:0]        pending_rotate;
    logic              issue;
    logic              pending_load;
    logic              cursor_step;
    logic              pending_step;

    // Pipeline
    read_tag_t         tag1;
    read_tag_t         tag2;
    read_tag_t         tag3;
    read_tag_t         tag4;
    read_tag_t         tag5;
    read_tag_t         tag6;
    read_tag_t         tag7;
    logic              pipeline_step;

    logic [10:0]       current_estimate [4][16];
    logic [10:0]       current_operand [WIDTH];
    logic signed [11:0] lane_difference [LANES];
    logic [10:0]       line_estimate [16];
    logic [9:0]        gap_sample [8];
    logic              same_phase_mode;
    logic signed [11:0] difference [LANES];
    logic [12:0]       partial [CANDIDATES][GROUPS];
    logic              line_restart;
    logic [16:0]       accumulate [CANDIDATES];
    logic [4:0]        distance [CANDIDATES];

    logic [21:0]       best_key;
    logic [21:0]       key_a;
    logic [21:0]       key_b;
    logic              candidate_b_valid;
    logic              compare_now;
    logic              a_wins;
    logic              b_wins;
    logic [4:0]        best_distance;
    logic              activity_load;

    // Gated clocks
    logic              gclk_cursor;
    logic              gclk_pending;
    logic              gclk_pipeline;
    logic              gclk_operand;
    logic              gclk_difference;
    logic              gclk_partial;
    logic              gclk_accumulate;
    logic              gclk_best;
    logic              gclk_activity;

    assign row_begin   = row_start && !searching && !rater_busy && !abort;
    assign row_overrun = row_start && (searching || rater_busy) && !abort;

    // Description of the read at the cursor
    always_comb begin
        if (cursor == CURSOR_REFERENCE) begin
            next_start = cursor_half ? advance(dx_start, 5'd8) : dx_start;
        end else begin
            next_start = advance(block_start, 5'd4);
        end

        next_word = next_start.word[6] ? 6'd0 : next_start.word[5:0];

        if (cursor == CURSOR_REFERENCE) begin
            next_base = {y_line, 3'b000} + {2'b00, y_line, 1'b0};
        end else begin
            next_base = current_base;
        end

        next_tag.valid                 = 1'b1;
        next_tag.current               = cursor == CURSOR_CURRENT;
        next_tag.gap                   = cursor == CURSOR_GAP;
        next_tag.line                  = cursor_line;
        next_tag.half                  = cursor_half;
        next_tag.dx                    = cursor_dx;
        next_tag.dy                    = cursor_dy;
        next_tag.first                 = cursor == CURSOR_REFERENCE && cursor_line == 2'd0 && !cursor_half;
        next_tag.last                  = cursor == CURSOR_REFERENCE && cursor_line == 2'd3
                                         && (PASSES == 1 || cursor_half);
        next_tag.block_first_candidate = cursor == CURSOR_REFERENCE && cursor_dx == -6'sd16
                                         && cursor_dy == -3'sd3;
        next_tag.block_last            = next_tag.last && cursor_dx == 6'sd16 && cursor_dy == 3'sd3;
        next_tag.left_edge             = cursor == CURSOR_REFERENCE && next_start.word == -7'sd1;
        next_tag.right_edge            = cursor == CURSOR_REFERENCE && next_start.word == RIGHT_WORD
                                         && next_start.offset == RIGHT_OFFSET;
    end

    // Issue in search slots, the first read of a block on a frame boundary
    assign issue        = pending_tag.valid && search_slot_next && (!pending_frame_wait || frame_start_next);
    assign pending_load = (issue || !pending_tag.valid) && cursor != CURSOR_IDLE;

    assign cursor_step  = abort || row_begin || pending_load;
    assign pending_step = cursor_step || issue;

    assign search_read       = issue && !pending_tag.gap;
    assign search_row        = pending_row;
    assign search_row_next   = pending_row + 8'd1;
    assign search_bank_first = pending_bank_first;
    assign search_rotate     = pending_rotate;

    fine_gate u_fg_pending (
        .clk     (clk),
        .enable  (pending_step | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_pending)
    );

    always_ff @(posedge gclk_pending or negedge rst_n) begin
        if (!rst_n) begin
            pending_tag        <= '0;
            pending_frame_wait <= 1'b0;
            pending_row        <= '0;
            pending_bank_first <= '0;
            pending_rotate     <= '0;
        end else if (abort || row_begin) begin
            pending_tag.valid  <= 1'b0;
        end else if (pending_load) begin
            pending_tag        <= next_tag;
            pending_frame_wait <= cursor == CURSOR_CURRENT && cursor_line == 2'd0;
            pending_row        <= next_base + {4'd0, next_word[5:2]};
            pending_bank_first <= next_word[1:0];
            pending_rotate     <= {next_start.word[1:0], 2'b00} + {1'b0, next_start.word[1:0], 1'b0}
                               + {2'b00, next_start.offset};
        end else begin
            pending_tag.valid  <= 1'b0;
        end
    end

    // Cursor
    fine_gate u_fg_cursor (
        .clk     (clk),
        .enable  (cursor_step | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_cursor)
    );

    always_ff @(posedge gclk_cursor or negedge rst_n) begin
        if (!rst_n) begin
            cursor           <= CURSOR_IDLE;
            cursor_block     <= '0;
            cursor_line      <= '0;
            cursor_half      <= 1'b0;
            cursor_dx        <= '0;
            cursor_dy        <= '0;
            dx_start         <= '0;
            block_start      <= '0;
            y_line           <= '0;
            y_dy             <= '0;
            y_row            <= '0;
            current_base     <= '0;
            current_base_row <= '0;
        end else if (abort) begin
            cursor           <= CURSOR_IDLE;
        end else if (row_begin) begin
            cursor             <= CURSOR_CURRENT;
            cursor_block       <= '0;
            cursor_line        <= '0;
            cursor_half        <= 1'b0;
            block_start.word   <= -7'sd1;
            block_start.offset <= 3'd5;
            y_row              <= (row_slot >= 5'd3) ? row_slot - 5'd3 : row_slot + 5'd15;
            current_base       <= row_buffer ? 8'd216 : 8'd180;
            current_base_row   <= row_buffer ? 8'd216 : 8'd180;
        end else begin
            case (cursor)
                CURSOR_CURRENT, CURSOR_GAP: begin
                    if (PASSES == 2 && cursor == CURSOR_CURRENT) begin
                        cursor <= CURSOR_GAP;
                    end else if (cursor_line == 2'd3) begin
                        cursor      <= CURSOR_REFERENCE;
                        cursor_line <= '0;
                        cursor_half <= 1'b0;
                        cursor_dx   <= -6'sd16;
                        cursor_dy   <= -3'sd3;
                        dx_start    <= block_start;
                        y_line      <= y_row;
                        y_dy        <= y_row;
                    end else begin
                        cursor       <= CURSOR_CURRENT;
                        cursor_line  <= cursor_line + 2'd1;
                        current_base <= current_base + 8'd9;
                    end
                end

                CURSOR_REFERENCE: begin
                    if (PASSES == 2 && !cursor_half) begin
                        cursor_half <= 1'b1;
                    end else if (cursor_line != 2'd3) begin
                        cursor_half <= 1'b0;
                        cursor_line <= cursor_line + 2'd1;
                        y_line      <= next_slot(y_line);
                    end else if (cursor_dx != 6'sd16) begin
                        cursor_half <= 1'b0;
                        cursor_line <= '0;
                        cursor_dx   <= cursor_dx + 6'(CANDIDATES);
                        dx_start    <= advance(dx_start, 5'(CANDIDATES));
                        y_line      <= y_dy;
                    end else if (cursor_dy != 3'sd3) begin
                        cursor_half <= 1'b0;
                        cursor_line <= '0;
                        cursor_dx   <= -6'sd16;
                        cursor_dy   <= cursor_dy + 3'sd1;
                        dx_start    <= block_start;
                        y_dy        <= next_slot(y_dy);
                        y_line      <= next_slot(y_dy);
                    end else if (cursor_block != 4'd11) begin
                        cursor       <= CURSOR_CURRENT;
                        cursor_block <= cursor_block + 4'd1;
                        cursor_half  <= 1'b0;
                        cursor_line  <= '0;
                        block_start  <= advance(block_start, 5'd16);
                        current_base <= current_base_row;
                    end else begin
                        cursor <= CURSOR_IDLE;
                    end
                end

                default: begin
                    cursor <= CURSOR_IDLE;
                end
            endcase
        end
    end

    // Row state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching  <= 1'b0;
            done_count <= '0;
        end else if (abort) begin
            searching  <= 1'b0;
            done_count <= '0;
        end else if (row_begin) begin
            searching  <= 1'b1;
            done_count <= '0;
        end else if (block_done) begin
            done_count <= done_count + 4'd1;
            if (done_count == 4'd11) begin
                searching <= 1'b0;
            end
        end
    end

    assign block_index = done_count;

    // Pipeline tags
    // An empty stage holds an all-zero tag, so the tags need an edge only while a read is
    // in flight, and the clear on abort still lands because a valid stage opens the gate.
    assign pipeline_step = issue || tag1.valid || tag2.valid || tag3.valid || tag4.valid
                           || tag5.valid || tag6.valid || tag7.valid;

    fine_gate u_fg_pipeline (
        .clk     (clk),
        .enable  (pipeline_step | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_pipeline)
    );

    always_ff @(posedge gclk_pipeline or negedge rst_n) begin
        if (!rst_n) begin
            tag1 <= '0;
            tag2 <= '0;
            tag3 <= '0;
            tag4 <= '0;
            tag5 <= '0;
            tag6 <= '0;
            tag7 <= '0;
        end else if (abort) begin
            tag1 <= '0;
            tag2 <= '0;
            tag3 <= '0;
            tag4 <= '0;
            tag5 <= '0;
            tag6 <= '0;
            tag7 <= '0;
        end else begin
            tag1 <= issue ? pending_tag : '0;
            tag2 <= tag1;
            tag3 <= tag2;
            tag4 <= tag3;
            tag5 <= tag4;
            tag6 <= tag5;
            tag7 <= tag6;
        end
    end

    // Stage 3: current estimates of the candidate's line, zero for a current read
    fine_gate u_fg_operand (
        .clk     (clk),
        .enable  (tag3.valid),
        .scan_en (scan_en),
        .gclk    (gclk_operand)
    );

    always_ff @(posedge gclk_operand) begin
        for (int i = 0; i < WIDTH; i++) begin
            current_operand[i] <= tag3.current
                ? '0 : current_estimate[tag3.line][4'(i) | ((PASSES == 2 && tag3.half) ? 4'd8 : 4'd0)];
        end
    end

    // Stage 4: signed differences of the estimates, or same-phase differences of a current line
    assign same_phase_mode = tag4.current || tag4.gap;

    // Stages 4 and 5 load only for a read in flight. Nothing reads them otherwise, since
    // the accumulate takes a partial sum only behind a valid tag.
    fine_gate u_fg_difference (
        .clk     (clk),
        .enable  (tag4.valid),
        .scan_en (scan_en),
        .gclk    (gclk_difference)
    );

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        localparam int C = j / WIDTH;
        localparam int I = j % WIDTH;
        localparam int K = I + C;

        logic [9:0]         sample_a;
        logic [9:0]         sample_b;
        logic signed [11:0] a_minus_b;
        logic               same_phase_lane;

        // Estimates one-sided at window positions 0 and 223. The edge lanes compute
        // both pairs and choose late, which keeps the edge flag off the adder inputs.
        if (K == 0) begin : g_left_edge
            always_comb begin
                if (tag4.left_edge) begin
                    lane_difference[j] = pair_difference(segment[1], segment[3], current_operand[I]);
                end else begin
                    lane_difference[j] = pair_difference(segment[0], segment[2], current_operand[I]);
                end
            end
        end else if (K == EDGE_LANE) begin : g_right_edge
            always_comb begin
                if (tag4.right_edge) begin
                    lane_difference[j] = pair_difference(segment[K - 1], segment[K + 1], current_operand[I]);
                end else begin
                    lane_difference[j] = pair_difference(segment[K], segment[K + 2], current_operand[I]);
                end
            end
        end else begin : g_inner
            always_comb begin
                lane_difference[j] = pair_difference(segment[K], segment[K + 2], current_operand[I]);
            end
        end

        always_comb begin
            if (PASSES == 2 && tag4.gap) begin
                sample_a        = gap_sample[j % 8];
                sample_b        = gap_sample[(j + 4) % 8];
                same_phase_lane = j < 4;
            end else begin
                sample_a        = segment[(j + 1) % SEGMENT];
                sample_b        = segment[(j + 5) % SEGMENT];
                same_phase_lane = j < SAME_PHASE;
            end
            a_minus_b = 12'(sample_a) - 12'(sample_b);
        end

        always_ff @(posedge gclk_difference) begin
            if (!same_phase_mode) begin
                difference[j] <= lane_difference[j];
            end else if (same_phase_lane) begin
                difference[j] <= a_minus_b;
            end else begin
                difference[j] <= '0;
            end
        end
    end

    // A current read subtracts zero, so its lanes give the current estimates
    always_comb begin
        for (int k = 0; k < 16; k++) begin
            if (k < WIDTH) begin
                line_estimate[k] = lane_difference[k][10:0];
            end else begin
                line_estimate[k] = {1'b0, segment[k]} + {1'b0, segment[k + 2]};
            end
        end
    end

    for (genvar l = 0; l < 4; l++) begin : g_current_line
        logic        gclk_estimate;
        logic [10:0] estimate [16];

        fine_gate u_fg_estimate (
            .clk     (clk),
            .enable  (tag4.valid && tag4.current && tag4.line == 2'(l)),
            .scan_en (scan_en),
            .gclk    (gclk_estimate)
        );

        always_ff @(posedge gclk_estimate) begin
            for (int k = 0; k < 16; k++) begin
                estimate[k] <= line_estimate[k];
            end
        end

        for (genvar k = 0; k < 16; k++) begin : g_lane
            assign current_estimate[l][k] = estimate[k];
        end
    end

    // With eight lanes the last four same-phase differences wait for the gap pass,
    // so we keep the samples they need.
    always_ff @(posedge clk) begin
        if (tag4.valid && tag4.current) begin
            for (int k = 0; k < 8; k++) begin
                gap_sample[k] <= segment[k + 9];
            end
        end
    end

    // Stage 5: adder tree, groups of four lanes. A negative difference enters as its
    // ones' complement and its sign bit as a carry, which keeps the negation out of the
    // difference stage.
    fine_gate u_fg_partial (
        .clk     (clk),
        .enable  (tag5.valid),
        .scan_en (scan_en),
        .gclk    (gclk_partial)
    );

    always_ff @(posedge gclk_partial) begin
        for (int c = 0; c < CANDIDATES; c++) begin
            for (int g = 0; g < GROUPS; g++) begin
                logic [12:0] group_sum;
                group_sum = '0;
                for (int n = 0; n < 4; n++) begin
                    logic signed [11:0] value;
                    value     = difference[c * WIDTH + 4 * g + n];
                    group_sum = group_sum + 13'(value[10:0] ^ {11{value[11]}}) + 13'(value[11]);
                end
                partial[c][g] <= group_sum;
            end
        end
    end

    // The accumulate restarts on a candidate's first line and a block's first current line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_restart <= 1'b0;
        end else begin
            line_restart <= tag5.first || (tag5.current && tag5.line == 2'd0);
        end
    end

    // Stage 6: adder tree and line accumulate
    fine_gate u_fg_accumulate (
        .clk     (clk),
        .enable  (tag6.valid),
        .scan_en (scan_en),
        .gclk    (gclk_accumulate)
    );

    always_ff @(posedge gclk_accumulate) begin
        for (int c = 0; c < CANDIDATES; c++) begin
            logic [16:0] running_sum;
            if (line_restart) begin
                running_sum = '0;
            end else begin
                running_sum = accumulate[c];
            end
            for (int g = 0; g < GROUPS; g++) begin
                running_sum = running_sum + 17'(partial[c][g]);
            end
            accumulate[c] <= running_sum;
        end
        distance[0] <= magnitude(tag6.dx) + magnitude(6'(tag6.dy));
        if (CANDIDATES == 2) begin
            distance[CANDIDATES - 1] <= magnitude(tag6.dx + 6'sd1) + magnitude(6'(tag6.dy));
        end
    end

    // Stage 7: compare and select, ties to the smaller distance, then to scan order
    assign compare_now       = tag7.valid && tag7.last;
    assign key_a             = {accumulate[0], distance[0]};
    assign key_b             = {accumulate[CANDIDATES - 1], distance[CANDIDATES - 1]};
    assign candidate_b_valid = CANDIDATES == 2 && tag7.dx != 6'sd16;
    assign a_wins            = tag7.block_first_candidate || key_a < best_key;
    assign b_wins            = candidate_b_valid && (a_wins ? key_b < key_a : key_b < best_key);
    assign best_key          = {best_sad, best_distance};

    // The gate opens on every compare and the win terms stay at the registers, which
    // keeps the 22-bit compares off the gate's enable.
    fine_gate u_fg_best (
        .clk     (clk),
        .enable  (compare_now),
        .scan_en (scan_en),
        .gclk    (gclk_best)
    );

    always_ff @(posedge gclk_best) begin
        if (b_wins) begin
            best_sad      <= accumulate[CANDIDATES - 1];
            best_distance <= distance[CANDIDATES - 1];
            best_dx       <= tag7.dx + 6'sd1;
            best_dy       <= tag7.dy;
        end else if (a_wins) begin
            best_sad      <= accumulate[0];
            best_distance <= distance[0];
            best_dx       <= tag7.dx;
            best_dy       <= tag7.dy;
        end
    end

    // Activity of the block's current lines
    assign activity_load = tag7.valid && tag7.line == 2'd3 && (PASSES == 1 ? tag7.current : tag7.gap);

    fine_gate u_fg_activity (
        .clk     (clk),
        .enable  (activity_load),
        .scan_en (scan_en),
        .gclk    (gclk_activity)
    );

    always_ff @(posedge gclk_activity) begin
        activity <= accumulate[0][15:0];
    end

    // Stage 8: best vector of the block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_done <= 1'b0;
        end else begin
            block_done <= tag7.valid && tag7.block_last && !abort;
        end
    end

    // Latency and compare checks
    logic [5:0]  last_read_history;
    logic        compared;
    logic        compared_first;
    logic [21:0] compared_key_a;
    logic [21:0] compared_key_b;
    logic        compared_b_valid;
    logic [21:0] key_before;
    logic        best_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_read_history <= '0;
            compared          <= 1'b0;
            compared_first     <= 1'b0;
            compared_key_a    <= '0;
            compared_key_b    <= '0;
            compared_b_valid  <= 1'b0;
            key_before        <= '0;
            best_seen         <= 1'b0;
        end else begin
            last_read_history <= abort ? '0 : {last_read_history[4:0], tag1.valid && tag1.last};
            compared          <= compare_now;
            compared_first     <= tag7.block_first_candidate;
            compared_key_a    <= key_a;
            compared_key_b    <= key_b;
            compared_b_valid  <= candidate_b_valid;
            key_before        <= best_key;
            best_seen         <= best_seen || compared;

            assert (compare_now == last_read_history[5])
                else $error("candidate compared %s 6 cycles after its last bank read",
                            compare_now ? "other than" : "not");

            if (compared) begin
                assert (best_key <= compared_key_a
                        && (!compared_b_valid || best_key <= compared_key_b)
                        && (compared_first || best_key <= key_before)
                        && (best_key == compared_key_a || best_key == compared_key_b
                            || (!compared_first && best_key == key_before)))
                    else $error("best vector not selected in the compare cycle");
            end else if (best_seen) begin
                assert (best_key == key_before)
                    else $error("best vector changed outside a compare cycle");
            end
        end
    end

endmodule
