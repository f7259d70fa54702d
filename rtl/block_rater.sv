// Block rating and the vector buffers of the last two rows
//
// When a block's search ends we divide its best SAD, scaled by the rate gain, by the
// block activity plus the noise floor, one quotient bit a cycle, and subtract the
// distance penalty against the previous field's vector. The result goes out as a
// new vector and into the row's buffer, where the fetch and the blend find it. A row
// start clears its buffer and tags it with the row's reference slot, and a lookup from
// a line of any other row, or of a block not yet rated, reads rating 0 and no motion.
module block_rater (
    input  logic              clk,
    input  logic              clk_div2,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              abort,

    input  logic              row_start,
    input  logic              row_begin,
    input  logic              row_overrun,
    input  logic              row_buffer,
    input  logic [4:0]        row_slot,
    input  logic              row_field_start,
    input  logic              row_ref_valid,

    input  logic [15:0]       cfg_noise_floor,
    input  logic [2:0]        cfg_rate_gain,
    input  logic [3:0]        cfg_dist_shift,
    input  logic [3:0]        cfg_nopenalty,

    input  logic              vec_prev_valid,
    input  logic [3:0]        vec_prev_block,
    input  logic signed [5:0] vec_prev_dx,
    input  logic signed [2:0] vec_prev_dy,
    input  logic              vec_prev_ok,

    input  logic              block_done,
    input  logic [3:0]        block_index,
    input  logic signed [5:0] best_dx,
    input  logic signed [2:0] best_dy,
    input  logic [16:0]       best_sad,
    input  logic [15:0]       activity,

    output logic              busy,
    output logic              result_toggle,
    output logic [3:0]        result_block,
    output logic signed [5:0] result_dx,
    output logic signed [2:0] result_dy,
    output logic [3:0]        result_rating,
    output logic              result_ok,

    input  logic              lookup_buffer,
    input  logic [3:0]        lookup_block,
    input  logic [4:0]        lookup_row_slot,
    output logic signed [5:0] lookup_dx,
    output logic signed [2:0] lookup_dy,
    output logic [3:0]        lookup_rating
);

    typedef struct packed {
        logic signed [5:0] dx;
        logic signed [2:0] dy;
        logic              ok;
    } previous_t;

    typedef struct packed {
        logic signed [5:0] dx;
        logic signed [2:0] dy;
        logic [3:0]        rating;
    } vector_t;

    typedef enum logic [1:0] {
        RATE_IDLE,
        RATE_DIVIDE,
        RATE_WRITE
    } rate_state_t;

    // Settings of the field and of the row being searched
    logic [15:0]       field_noise_floor;
    logic [2:0]        field_rate_gain;
    logic [3:0]        field_dist_shift;
    logic [3:0]        field_nopenalty;
    logic [15:0]       noise_floor;
    logic [2:0]        rate_gain;
    logic [3:0]        dist_shift;
    logic [3:0]        nopenalty;
    logic              buffer;
    logic              ref_valid;

    previous_t         previous_incoming [12];
    previous_t         previous [12];
    previous_t         previous_entry;
    vector_t           lookup_entry;
    vector_t           vectors [2][12];
    logic [1:0]        tag_valid;
    logic [1:0][4:0]   tag_slot;
    logic              lookup_own;

    rate_state_t       state;
    logic [2:0]        step;
    logic [3:0]        block;
    logic signed [5:0] dx;
    logic signed [2:0] dy;
    logic signed [5:0] previous_dx;
    logic signed [2:0] previous_dy;
    logic              previous_ok;
    logic [23:0]       remainder;
    logic [20:0]       divisor;
    logic [3:0]        quotient;
    logic              saturated;
    logic [3:0]        quotient_final;
    logic [3:0]        penalty;
    logic [16:0]       threshold;
    logic signed [6:0] dx_error;
    logic signed [3:0] dy_error;
    logic [5:0]        dx_distance;
    logic [2:0]        dy_distance;
    logic [5:0]        distance;
    logic [5:0]        distance_shifted;
    logic [3:0]        rating;

    // Search settings, taken at a row start with the field start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_noise_floor <= 16'h0100;
            field_rate_gain   <= 3'd3;
            field_dist_shift  <= 4'd1;
            field_nopenalty   <= 4'd4;
            noise_floor       <= 16'h0100;
            rate_gain         <= 3'd3;
            dist_shift        <= 4'd1;
            nopenalty         <= 4'd4;
        end else begin
            if (row_start && row_field_start) begin
                field_noise_floor <= cfg_noise_floor;
                field_rate_gain   <= cfg_rate_gain;
                field_dist_shift  <= cfg_dist_shift;
                field_nopenalty   <= cfg_nopenalty;
            end
            if (row_begin) begin
                noise_floor <= row_field_start ? cfg_noise_floor : field_noise_floor;
                rate_gain   <= row_field_start ? cfg_rate_gain : field_rate_gain;
                dist_shift  <= row_field_start ? cfg_dist_shift : field_dist_shift;
                nopenalty   <= row_field_start ? cfg_nopenalty : field_nopenalty;
            end
        end
    end

    // Row buffer and previous vectors, taken at the row's begin
    logic gclk_row;

    fine_gate u_fg_row (
        .clk     (clk),
        .enable  (row_begin | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_row)
    );

    always_ff @(posedge gclk_row or negedge rst_n) begin
        if (!rst_n) begin
            buffer    <= 1'b0;
            ref_valid <= 1'b0;
        end else begin
            buffer    <= row_buffer;
            ref_valid <= row_ref_valid;
        end
    end

    // Previous vectors, arriving on clk_div2 ahead of their row
    for (genvar b = 0; b < 12; b++) begin : g_incoming
        logic      gclk_incoming;
        previous_t incoming;

        fine_gate u_fg_incoming (
            .clk     (clk_div2),
            .enable  (vec_prev_valid && vec_prev_block == 4'(b) || !rst_n),
            .scan_en (scan_en),
            .gclk    (gclk_incoming)
        );

        always_ff @(posedge gclk_incoming or negedge rst_n) begin
            if (!rst_n) begin
                incoming <= '0;
            end else begin
                incoming <= {vec_prev_dx, vec_prev_dy, vec_prev_ok};
            end
        end

        assign previous_incoming[b] = incoming;
    end

    always_ff @(posedge gclk_row or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 12; b++) begin
                previous[b] <= '0;
            end
        end else begin
            for (int b = 0; b < 12; b++) begin
                previous[b] <= previous_incoming[b];
            end
        end
    end

    // Distance penalty
    assign threshold        = {1'b0, activity} + {1'b0, noise_floor};
    assign previous_entry   = previous[block_index];
    assign dx_error         = 7'(dx) - 7'(previous_dx);
    assign dy_error         = 4'(dy) - 4'(previous_dy);
    assign dx_distance      = dx_error[6] ? 6'(-dx_error) : 6'(dx_error);
    assign dy_distance      = dy_error[3] ? 3'(-dy_error) : 3'(dy_error);
    assign distance_shifted = distance >> dist_shift;

    // Rating, one quotient bit a cycle
    logic start;
    logic divide_load;
    logic write;
    logic gclk_start;
    logic gclk_divide;
    logic gclk_result;

    assign start       = state == RATE_IDLE && block_done && !abort;
    assign divide_load = start || (state == RATE_DIVIDE && !abort);
    assign write       = state == RATE_WRITE && !abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= RATE_IDLE;
        end else if (abort) begin
            state <= RATE_IDLE;
        end else begin
            case (state)
                RATE_IDLE: begin
                    if (block_done) begin
                        state <= RATE_DIVIDE;
                    end
                end

                RATE_DIVIDE: begin
                    if (step == 3'd0) begin
                        state <= RATE_WRITE;
                    end
                end

                default: begin
                    state <= RATE_IDLE;
                end
            endcase
        end
    end

    // Block taken at the search's end
    fine_gate u_fg_start (
        .clk     (clk),
        .enable  (start | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_start)
    );

    always_ff @(posedge gclk_start or negedge rst_n) begin
        if (!rst_n) begin
            block       <= '0;
            dx          <= '0;
            dy          <= '0;
            previous_dx <= '0;
            previous_dy <= '0;
            previous_ok <= 1'b0;
        end else begin
            block       <= block_index;
            dx          <= best_dx;
            dy          <= best_dy;
            previous_dx <= previous_entry.dx;
            previous_dy <= previous_entry.dy;
            previous_ok <= previous_entry.ok;
        end
    end

    // Division and penalty
    fine_gate u_fg_divide (
        .clk     (clk),
        .enable  (divide_load | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_divide)
    );

    always_ff @(posedge gclk_divide or negedge rst_n) begin
        if (!rst_n) begin
            step      <= '0;
            distance  <= '0;
            remainder <= '0;
            divisor   <= '0;
            quotient  <= '0;
            saturated <= 1'b0;
            penalty   <= '0;
        end else if (state == RATE_IDLE) begin
            step      <= 3'd4;
            remainder <= 24'(best_sad) << rate_gain;
            divisor   <= {threshold, 4'b0000};
            quotient  <= '0;
        end else begin
            // A quotient of 16 or more saturates, and so does a zero divisor. The steps run
            // on anyway, so that every result leaves a fixed time after its block.
            if (step == 3'd4) begin
                saturated <= remainder >= 24'(divisor);
                distance  <= dx_distance + {3'b000, dy_distance};
            end else if (!saturated && remainder >= 24'(divisor)) begin
                quotient[step[1:0]] <= 1'b1;
                remainder           <= remainder - 24'(divisor);
            end
            if (step == 3'd3) begin
                if (!previous_ok) begin
                    penalty <= nopenalty;
                end else if (distance_shifted > 6'd15) begin
                    penalty <= 4'd15;
                end else begin
                    penalty <= distance_shifted[3:0];
                end
            end
            divisor <= divisor >> 1;
            step    <= step - 3'd1;
        end
    end

    // Result
    fine_gate u_fg_result (
        .clk     (clk),
        .enable  (write | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_result)
    );

    always_ff @(posedge gclk_result or negedge rst_n) begin
        if (!rst_n) begin
            result_toggle <= 1'b0;
            result_block  <= '0;
            result_dx     <= '0;
            result_dy     <= '0;
            result_rating <= '0;
            result_ok     <= 1'b0;
        end else begin
            result_toggle <= !result_toggle;
            result_block  <= block;
            result_dx     <= ref_valid ? dx : 6'sd0;
            result_dy     <= ref_valid ? dy : 3'sd0;
            result_rating <= ref_valid ? rating : 4'd0;
            result_ok     <= ref_valid;
        end
    end

    assign quotient_final = saturated ? 4'd15 : quotient;
    assign rating         = (4'd15 - quotient_final > penalty) ? 4'd15 - quotient_final - penalty : 4'd0;
    assign busy   = state != RATE_IDLE;

    // Vectors and ratings of the two most recent rows, an overrun clearing its row
    for (genvar r = 0; r < 2; r++) begin : g_buffer
        for (genvar b = 0; b < 12; b++) begin : g_block
            logic    entry_write;
            logic    entry_clear;
            logic    gclk_entry;
            vector_t entry;

            assign entry_write = write && buffer == 1'(r) && block == 4'(b);
            assign entry_clear = (row_begin || row_overrun) && row_buffer == 1'(r);

            fine_gate u_fg_entry (
                .clk     (clk),
                .enable  (entry_write || entry_clear || !rst_n),
                .scan_en (scan_en),
                .gclk    (gclk_entry)
            );

            always_ff @(posedge gclk_entry or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= '0;
                end else if (entry_write) begin
                    entry <= ref_valid ? {dx, dy, rating} : 13'd0;
                end else begin
                    entry <= '0;
                end
            end

            assign vectors[r][b] = entry;
        end
    end

    // Row tags of the two buffers
    // The field's first row start drops the other buffer's tag, since its row belongs to the
    // previous field, whose output has ended by then.
    logic gclk_tag;

    fine_gate u_fg_tag (
        .clk     (clk),
        .enable  (row_start | abort | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_tag)
    );

    always_ff @(posedge gclk_tag or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 2'b00;
            tag_slot  <= '0;
        end else if (abort) begin
            tag_valid <= 2'b00;
        end else if (row_start) begin
            tag_valid[row_buffer] <= 1'b1;
            tag_slot[row_buffer]  <= row_slot;
            if (row_field_start) begin
                tag_valid[!row_buffer] <= 1'b0;
            end
        end
    end

    assign lookup_own = tag_valid[lookup_buffer] && lookup_row_slot == tag_slot[lookup_buffer];

    assign lookup_entry  = lookup_own ? vectors[lookup_buffer][lookup_block] : '0;
    assign lookup_dx     = lookup_entry.dx;
    assign lookup_dy     = lookup_entry.dy;
    assign lookup_rating = lookup_entry.rating;

endmodule
