// Motion-compensated fetch and the record path up to the displaced samples
//
// The first record of a block line asks for the 18 displaced samples of that line,
// which we read in the next fetch cycle and park in a staging register. Records wait
// in a small FIFO for a fixed number of clk_div2 cycles, long enough for the slowest
// fetch. The line's samples move from staging to the active line when its first
// record is two cycles from the head, and each record then picks its three samples.
module mc_fetch (
    input  logic              clk,
    input  logic              clk_div2,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              abort,
    input  logic              div2_phase,

    input  logic              record_valid,
    input  logic [9:0]        record_sample,
    input  logic [9:0]        record_c2d,
    input  logic [7:0]        record_pos,
    input  logic [1:0]        record_line,
    input  logic              record_buffer,
    input  logic [4:0]        record_slot,

    output logic              lookup_buffer,
    output logic [3:0]        lookup_block,
    output logic [4:0]        lookup_row_slot,
    input  logic signed [5:0] lookup_dx,
    input  logic signed [2:0] lookup_dy,
    input  logic [3:0]        lookup_rating,

    input  logic              fetch_slot_next,
    output logic              fetch_read,
    output logic [7:0]        fetch_row,
    output logic [7:0]        fetch_row_next,
    output logic [1:0]        fetch_bank_first,
    output logic [4:0]        fetch_rotate,
    input  logic [17:0][9:0]  segment,

    output logic              pick_valid,
    output logic [9:0]        pick_sample,
    output logic [9:0]        pick_c2d,
    output logic [9:0]        pick_left,
    output logic [9:0]        pick_center,
    output logic [9:0]        pick_right,
    output logic [1:0]        pick_class,
    output logic [3:0]        pick_rating
);

    // Record ages in clk_div2 cycles after the port register
    localparam int COPY_AGE = 24;
    localparam int PICK_AGE = 26;

    typedef struct packed {
        logic [9:0] sample;
        logic [9:0] c2d;
        logic [3:0] index;
    } record_t;

    typedef struct packed {
        logic       valid;
        logic       left_edge;
        logic [1:0] phase_class;
        logic [3:0] rating;
    } fetch_tag_t;

    // Request, clk_core
    logic              line_start;
    logic              request_valid;
    logic              request_buffer;
    logic [3:0]        request_block;
    logic [4:0]        line_slot;
    logic [4:0]        request_slot;
    logic [4:0]        request_row_slot;

    logic              vector_valid;
    logic signed [8:0] vector_start;
    logic [4:0]        vector_y;
    logic [1:0]        vector_class;
    logic [3:0]        vector_rating;
    logic signed [5:0] slot_sum;

    logic              word_valid;
    logic              word_left_edge;
    logic [7:0]        word_start;
    logic [5:0]        word_index;
    logic [7:0]        word_base;
    logic [1:0]        word_class;
    logic [3:0]        word_rating;
    logic [7:0]        start_clamped;
    logic [15:0]       start_product;
    logic [7:0]        word_remainder;

    logic              pending;
    fetch_tag_t        pending_tag;
    fetch_tag_t        tag1;
    fetch_tag_t        tag2;
    fetch_tag_t        tag3;
    fetch_tag_t        tag4;

    logic [9:0]        staging [18];
    logic [1:0]        staging_class;
    logic [3:0]        staging_rating;

    // Records, clk_div2
    record_t           fifo [8];
    logic [3:0]        write_pointer;
    logic [3:0]        read_pointer;
    logic [PICK_AGE:0] age;
    record_t           head;
    logic [9:0]        active [18];
    logic [1:0]        active_class;
    logic [3:0]        active_rating;

    // Line start, sampled once per clk_div2 cycle
    assign line_start = record_valid && div2_phase && record_pos[3:0] == 4'd0 && !abort;

    // Reference slot of the record's own line, so that only dy is added after the vector lookup
    assign line_slot = record_slot + {3'b000, record_line};

    logic gclk_request;
    logic gclk_vector;
    logic gclk_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= line_start;
        end
    end

    fine_gate u_fg_request (
        .clk     (clk),
        .enable  (line_start | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_request)
    );

    always_ff @(posedge gclk_request or negedge rst_n) begin
        if (!rst_n) begin
            request_buffer   <= 1'b0;
            request_block    <= '0;
            request_slot     <= '0;
            request_row_slot <= '0;
        end else begin
            request_buffer   <= record_buffer;
            request_block    <= record_pos[7:4];
            request_slot     <= (line_slot >= 5'd18) ? line_slot - 5'd18 : line_slot;
            request_row_slot <= record_slot;
        end
    end

    assign lookup_buffer   = request_buffer;
    assign lookup_block    = request_block;
    assign lookup_row_slot = request_row_slot;

    // Vector of the block, reference slot and start sample
    assign slot_sum = 6'(request_slot) + 6'(lookup_dy);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_valid <= 1'b0;
        end else begin
            vector_valid <= request_valid && !abort;
        end
    end

    fine_gate u_fg_vector (
        .clk     (clk),
        .enable  (request_valid | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_vector)
    );

    always_ff @(posedge gclk_vector or negedge rst_n) begin
        if (!rst_n) begin
            vector_start  <= '0;
            vector_y      <= '0;
            vector_class  <= '0;
            vector_rating <= '0;
        end else begin
            vector_start <= {1'b0, request_block, 4'b0000} + 9'(lookup_dx) + 9'sd15;
            if (slot_sum < 0) begin
                vector_y <= 5'(slot_sum + 6'sd18);
            end else if (slot_sum >= 6'sd18) begin
                vector_y <= 5'(slot_sum - 6'sd18);
            end else begin
                vector_y <= 5'(slot_sum);
            end
            vector_class  <= 2'd2 + {lookup_dy[0], 1'b0} + lookup_dx[1:0];
            vector_rating <= lookup_rating;
        end
    end

    // Word of the start sample, start / 6 as (start * 171) >> 10
    assign start_clamped = vector_start[8] ? 8'd0 : vector_start[7:0];
    assign start_product = 16'(start_clamped) * 16'd171;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= vector_valid && !abort;
        end
    end

    fine_gate u_fg_word (
        .clk     (clk),
        .enable  (vector_valid | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_word)
    );

    always_ff @(posedge gclk_word or negedge rst_n) begin
        if (!rst_n) begin
            word_left_edge <= 1'b0;
            word_start     <= '0;
            word_index     <= '0;
            word_base      <= '0;
            word_class     <= '0;
            word_rating    <= '0;
        end else begin
            word_left_edge <= vector_start == -9'sd1;
            word_start     <= start_clamped;
            word_index     <= start_product[15:10];
            word_base      <= {vector_y, 3'b000} + {2'b00, vector_y, 1'b0};
            word_class     <= vector_class;
            word_rating    <= vector_rating;
        end
    end

    assign word_remainder = word_start - {word_index, 2'b00} - {1'b0, word_index, 1'b0};

    // Pending read for the next fetch cycle
    logic fetch_load;
    logic gclk_fetch;

    assign fetch_load = word_valid && !abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (abort) begin
            pending <= 1'b0;
        end else if (word_valid) begin
            pending <= 1'b1;
            assert (!pending) else $error("block line fetch requested while one is pending");
        end else if (fetch_read) begin
            pending <= 1'b0;
        end
    end

    fine_gate u_fg_fetch (
        .clk     (clk),
        .enable  (fetch_load | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_fetch)
    );

    always_ff @(posedge gclk_fetch or negedge rst_n) begin
        if (!rst_n) begin
            pending_tag      <= '0;
            fetch_row        <= '0;
            fetch_bank_first <= '0;
            fetch_rotate     <= '0;
        end else begin
            pending_tag.valid       <= 1'b1;
            pending_tag.left_edge   <= word_left_edge;
            pending_tag.phase_class <= word_class;
            pending_tag.rating      <= word_rating;
            fetch_row               <= word_base + {4'd0, word_index[5:2]};
            fetch_bank_first        <= word_index[1:0];
            if (word_left_edge) begin
                fetch_rotate <= 5'd23;
            end else begin
                fetch_rotate <= {word_index[1:0], 2'b00} + {1'b0, word_index[1:0], 1'b0} + word_remainder[4:0];
            end
        end
    end

    assign fetch_read     = pending && fetch_slot_next;
    assign fetch_row_next = fetch_row + 8'd1;

    // Bank read, capture and alignment
    logic tag_load;
    logic gclk_tag;
    logic gclk_staging;

    // A tag without its valid bit is all zeros, so the stages may hold once no valid tag is
    // left in them, and an abort then has nothing to clear.
    assign tag_load = fetch_read || tag1.valid || tag2.valid || tag3.valid || tag4.valid;

    fine_gate u_fg_tag (
        .clk     (clk),
        .enable  (tag_load | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_tag)
    );

    always_ff @(posedge gclk_tag or negedge rst_n) begin
        if (!rst_n) begin
            tag1 <= '0;
            tag2 <= '0;
            tag3 <= '0;
            tag4 <= '0;
        end else if (abort) begin
            tag1 <= '0;
            tag2 <= '0;
            tag3 <= '0;
            tag4 <= '0;
        end else begin
            tag1 <= fetch_read ? pending_tag : '0;
            tag2 <= tag1;
            tag3 <= tag2;
            tag4 <= tag3;
        end
    end

    // Window position -1 reads w(3), which the left-edge rotation puts at segment[4]
    fine_gate u_fg_staging (
        .clk     (clk),
        .enable  (tag4.valid),
        .scan_en (scan_en),
        .gclk    (gclk_staging)
    );

    always_ff @(posedge gclk_staging) begin
        staging[0] <= tag4.left_edge ? segment[4] : segment[0];
        for (int j = 1; j < 18; j++) begin
            staging[j] <= segment[j];
        end
        staging_class  <= tag4.phase_class;
        staging_rating <= tag4.rating;
    end

    // Record FIFO with a fixed delay
    assign head = fifo[read_pointer[2:0]];

    for (genvar e = 0; e < 8; e++) begin : g_entry
        logic    gclk_record;
        record_t entry;

        fine_gate u_fg_record (
            .clk     (clk_div2),
            .enable  (record_valid && write_pointer[2:0] == 3'(e)),
            .scan_en (scan_en),
            .gclk    (gclk_record)
        );

        always_ff @(posedge gclk_record) begin
            entry <= {record_sample, record_c2d, record_pos[3:0]};
        end

        assign fifo[e] = entry;
    end

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            age           <= '0;
        end else if (abort) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            age           <= '0;
        end else begin
            age <= {age[PICK_AGE-1:0], record_valid};
            if (record_valid) begin
                write_pointer <= write_pointer + 4'd1;
                assert (write_pointer - read_pointer < 4'd8) else $error("record FIFO overflow");
            end
            if (age[PICK_AGE]) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    // Active line
    logic gclk_active;
    logic gclk_pick;

    fine_gate u_fg_active (
        .clk     (clk_div2),
        .enable  (age[COPY_AGE] && head.index == 4'd0),
        .scan_en (scan_en),
        .gclk    (gclk_active)
    );

    always_ff @(posedge gclk_active) begin
        for (int j = 0; j < 18; j++) begin
            active[j] <= staging[j];
        end
        active_class  <= staging_class;
        active_rating <= staging_rating;
    end

    // Displaced samples of the record
    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= age[PICK_AGE] && !abort;
        end
    end

    fine_gate u_fg_pick (
        .clk     (clk_div2),
        .enable  (age[PICK_AGE]),
        .scan_en (scan_en),
        .gclk    (gclk_pick)
    );

    always_ff @(posedge gclk_pick) begin
        pick_sample <= head.sample;
        pick_c2d    <= head.c2d;
        pick_left   <= active[5'(head.index)];
        pick_center <= active[head.index + 5'd1];
        pick_right  <= active[head.index + 5'd2];
        pick_class  <= active_class;
        pick_rating <= active_rating;
    end

    // Every line start must find its samples landed
    // The abort clears both toggles, because a line that landed just before it is never copied.
    logic landed_toggle;
    logic copied_toggle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landed_toggle <= 1'b0;
        end else if (abort) begin
            landed_toggle <= 1'b0;
        end else if (tag4.valid) begin
            landed_toggle <= !landed_toggle;
        end
    end

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            copied_toggle <= 1'b0;
        end else if (abort) begin
            copied_toggle <= 1'b0;
        end else if (age[COPY_AGE] && head.index == 4'd0) begin
            copied_toggle <= landed_toggle;
            assert (landed_toggle != copied_toggle) else $error("block line samples not fetched in time");
        end
    end

endmodule
