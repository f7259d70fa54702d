// Stripe partition for 192 active columns
//
// Every port goes through one register at the partition edge. The fill port is
// captured on clk_core and the other inputs on the stripe's own clk_div2, and the
// clk_core logic takes each clk_div2 event once, in the core cycle that follows a
// clk_div2 edge (div2_phase). All outputs leave from clk_div2 registers.
module jyc_stripe #(
    parameter int LANES = 16
) (
    input  logic        clk_core,
    input  logic        clk_div2_en,
    input  logic        rst_n,
    input  logic        cg_enable,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        fill_valid,
    input  logic        fill_kind,
    input  logic [4:0]  fill_slot,
    input  logic [5:0]  fill_word,
    input  logic [63:0] fill_data,

    input  logic        vec_prev_valid,
    input  logic [3:0]  vec_prev_block,
    input  logic [5:0]  vec_prev_dx,
    input  logic [2:0]  vec_prev_dy,
    input  logic        vec_prev_ok,

    output logic        vec_new_toggle,
    output logic [3:0]  vec_new_block,
    output logic [5:0]  vec_new_dx,
    output logic [2:0]  vec_new_dy,
    output logic [3:0]  vec_new_rating,
    output logic        vec_new_ok,

    input  logic        blk_row_start,
    input  logic        blk_row_buffer,
    input  logic [4:0]  blk_row_slot,
    input  logic        blk_field_start,
    input  logic        blk_ref_valid,
    input  logic        blk_abort,

    input  logic        bl_valid,
    input  logic [9:0]  bl_sample,
    input  logic [9:0]  bl_c2d,
    input  logic [7:0]  bl_pos,
    input  logic [1:0]  bl_line,
    input  logic        bl_buffer,
    input  logic [4:0]  bl_slot,
    output logic        bl_out_valid,
    output logic [9:0]  bl_out_y,
    output logic [9:0]  bl_out_c,

    input  logic [15:0] cfg_noise_floor,
    input  logic [2:0]  cfg_rate_gain,
    input  logic [3:0]  cfg_dist_shift,
    input  logic [3:0]  cfg_nopenalty,
    input  logic [4:0]  cfg_quad_cap,
    input  logic        cfg_en_3d,
    input  logic [10:0] cfg_chroma_limit,

    output logic        st_busy,
    output logic        st_block_toggle,
    output logic        st_overrun_toggle
);

    localparam int SEGMENT = (LANES == 32) ? 19 : 18;

    // Clocks
    logic gclk_core;
    logic gclk_div2;
    logic div2_enable;
    logic div2_phase;

    assign div2_enable = clk_div2_en && cg_enable;

    clock_gate u_cg_core (
        .clk       (clk_core),
        .enable    (cg_enable),
        .test_mode (test_mode),
        .gclk      (gclk_core)
    );

    clock_gate u_cg_div2 (
        .clk       (clk_core),
        .enable    (div2_enable),
        .test_mode (test_mode),
        .gclk      (gclk_div2)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // Input registers, clk_core
    logic        fill_valid_q;
    logic        fill_kind_q;
    logic [4:0]  fill_slot_q;
    logic [5:0]  fill_word_q;
    logic [63:0] fill_data_q;

    always_ff @(posedge gclk_core or negedge rst_n) begin
        if (!rst_n) begin
            div2_phase   <= 1'b0;
            fill_valid_q <= 1'b0;
            fill_kind_q  <= 1'b0;
            fill_slot_q  <= '0;
            fill_word_q  <= '0;
            fill_data_q  <= '0;
        end else begin
            div2_phase   <= clk_div2_en;
            fill_valid_q <= fill_valid;
            fill_kind_q  <= fill_kind;
            fill_slot_q  <= fill_slot;
            fill_word_q  <= fill_word;
            fill_data_q  <= fill_data;
        end
    end

    // Input registers, clk_div2
    logic              vec_prev_valid_q;
    logic [3:0]        vec_prev_block_q;
    logic signed [5:0] vec_prev_dx_q;
    logic signed [2:0] vec_prev_dy_q;
    logic              vec_prev_ok_q;
    logic              blk_row_start_q;
    logic              blk_row_buffer_q;
    logic [4:0]        blk_row_slot_q;
    logic              blk_field_start_q;
    logic              blk_ref_valid_q;
    logic              blk_abort_q;
    logic              bl_valid_q;
    logic [9:0]        bl_sample_q;
    logic [9:0]        bl_c2d_q;
    logic [7:0]        bl_pos_q;
    logic [1:0]        bl_line_q;
    logic              bl_buffer_q;
    logic [4:0]        bl_slot_q;
    logic [15:0]       cfg_noise_floor_q;
    logic [2:0]        cfg_rate_gain_q;
    logic [3:0]        cfg_dist_shift_q;
    logic [3:0]        cfg_nopenalty_q;
    logic [4:0]        cfg_quad_cap_q;
    logic              cfg_en_3d_q;
    logic [10:0]       cfg_chroma_limit_q;

    always_ff @(posedge gclk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            vec_prev_valid_q   <= 1'b0;
            vec_prev_block_q   <= '0;
            vec_prev_dx_q      <= '0;
            vec_prev_dy_q      <= '0;
            vec_prev_ok_q      <= 1'b0;
            blk_row_start_q    <= 1'b0;
            blk_row_buffer_q   <= 1'b0;
            blk_row_slot_q     <= '0;
            blk_field_start_q  <= 1'b0;
            blk_ref_valid_q    <= 1'b0;
            blk_abort_q        <= 1'b0;
            bl_valid_q         <= 1'b0;
            bl_sample_q        <= '0;
            bl_c2d_q           <= '0;
            bl_pos_q           <= '0;
            bl_line_q          <= '0;
            bl_buffer_q        <= 1'b0;
            bl_slot_q          <= '0;
            cfg_noise_floor_q  <= '0;
            cfg_rate_gain_q    <= '0;
            cfg_dist_shift_q   <= '0;
            cfg_nopenalty_q    <= '0;
            cfg_quad_cap_q     <= '0;
            cfg_en_3d_q        <= 1'b0;
            cfg_chroma_limit_q <= '0;
        end else begin
            vec_prev_valid_q   <= vec_prev_valid;
            vec_prev_block_q   <= vec_prev_block;
            vec_prev_dx_q      <= vec_prev_dx;
            vec_prev_dy_q      <= vec_prev_dy;
            vec_prev_ok_q      <= vec_prev_ok;
            blk_row_start_q    <= blk_row_start;
            blk_row_buffer_q   <= blk_row_buffer;
            blk_row_slot_q     <= blk_row_slot;
            blk_field_start_q  <= blk_field_start;
            blk_ref_valid_q    <= blk_ref_valid;
            blk_abort_q        <= blk_abort;
            bl_valid_q         <= bl_valid;
            bl_sample_q        <= bl_sample;
            bl_c2d_q           <= bl_c2d;
            bl_pos_q           <= bl_pos;
            bl_line_q          <= bl_line;
            bl_buffer_q        <= bl_buffer;
            bl_slot_q          <= bl_slot;
            cfg_noise_floor_q  <= cfg_noise_floor;
            cfg_rate_gain_q    <= cfg_rate_gain;
            cfg_dist_shift_q   <= cfg_dist_shift;
            cfg_nopenalty_q    <= cfg_nopenalty;
            cfg_quad_cap_q     <= cfg_quad_cap;
            cfg_en_3d_q        <= cfg_en_3d;
            cfg_chroma_limit_q <= cfg_chroma_limit;
        end
    end

    // Events into clk_core
    logic fill_write;
    logic row_start;

    assign fill_write = fill_valid_q && div2_phase;
    assign row_start  = blk_row_start_q && div2_phase;

    // Window banks
    logic                     search_slot_next;
    logic                     fetch_slot_next;
    logic                     frame_start_next;
    logic                     search_read;
    logic [7:0]               search_row;
    logic [7:0]               search_row_next;
    logic [1:0]               search_bank_first;
    logic [4:0]               search_rotate;
    logic                     fetch_read;
    logic [7:0]               fetch_row;
    logic [7:0]               fetch_row_next;
    logic [1:0]               fetch_bank_first;
    logic [4:0]               fetch_rotate;
    logic [SEGMENT-1:0][9:0]  segment;

    window_banks #(
        .SEGMENT (SEGMENT)
    ) u_window_banks (
        .clk               (gclk_core),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .search_slot_next  (search_slot_next),
        .fetch_slot_next   (fetch_slot_next),
        .frame_start_next  (frame_start_next),
        .fill_write        (fill_write),
        .fill_kind         (fill_kind_q),
        .fill_slot         (fill_slot_q),
        .fill_word         (fill_word_q),
        .fill_data         (fill_data_q),
        .search_read       (search_read),
        .search_row        (search_row),
        .search_row_next   (search_row_next),
        .search_bank_first (search_bank_first),
        .search_rotate     (search_rotate),
        .fetch_read        (fetch_read),
        .fetch_row         (fetch_row),
        .fetch_row_next    (fetch_row_next),
        .fetch_bank_first  (fetch_bank_first),
        .fetch_rotate      (fetch_rotate),
        .segment           (segment)
    );

    // Search
    logic              row_begin;
    logic              row_overrun;
    logic              searching;
    logic              rater_busy;
    logic              block_done;
    logic [3:0]        block_index;
    logic signed [5:0] best_dx;
    logic signed [2:0] best_dy;
    logic [16:0]       best_sad;
    logic [15:0]       activity;

    search_engine #(
        .LANES   (LANES),
        .SEGMENT (SEGMENT)
    ) u_search_engine (
        .clk               (gclk_core),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .abort             (blk_abort_q),
        .row_start         (row_start),
        .row_buffer        (blk_row_buffer_q),
        .row_slot          (blk_row_slot_q),
        .rater_busy        (rater_busy),
        .row_begin         (row_begin),
        .row_overrun       (row_overrun),
        .searching         (searching),
        .search_slot_next  (search_slot_next),
        .frame_start_next  (frame_start_next),
        .search_read       (search_read),
        .search_row        (search_row),
        .search_row_next   (search_row_next),
        .search_bank_first (search_bank_first),
        .search_rotate     (search_rotate),
        .segment           (segment),
        .block_done        (block_done),
        .block_index       (block_index),
        .best_dx           (best_dx),
        .best_dy           (best_dy),
        .best_sad          (best_sad),
        .activity          (activity)
    );

    // Rating and vector buffers
    logic              result_toggle;
    logic [3:0]        result_block;
    logic signed [5:0] result_dx;
    logic signed [2:0] result_dy;
    logic [3:0]        result_rating;
    logic              result_ok;
    logic              lookup_buffer;
    logic [3:0]        lookup_block;
    logic [4:0]        lookup_row_slot;
    logic signed [5:0] lookup_dx;
    logic signed [2:0] lookup_dy;
    logic [3:0]        lookup_rating;

    block_rater u_block_rater (
        .clk             (gclk_core),
        .clk_div2        (gclk_div2),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .abort           (blk_abort_q),
        .row_start       (row_start),
        .row_begin       (row_begin),
        .row_overrun     (row_overrun),
        .row_buffer      (blk_row_buffer_q),
        .row_slot        (blk_row_slot_q),
        .row_field_start (blk_field_start_q),
        .row_ref_valid   (blk_ref_valid_q),
        .cfg_noise_floor (cfg_noise_floor_q),
        .cfg_rate_gain   (cfg_rate_gain_q),
        .cfg_dist_shift  (cfg_dist_shift_q),
        .cfg_nopenalty   (cfg_nopenalty_q),
        .vec_prev_valid  (vec_prev_valid_q),
        .vec_prev_block  (vec_prev_block_q),
        .vec_prev_dx     (vec_prev_dx_q),
        .vec_prev_dy     (vec_prev_dy_q),
        .vec_prev_ok     (vec_prev_ok_q),
        .block_done      (block_done),
        .block_index     (block_index),
        .best_dx         (best_dx),
        .best_dy         (best_dy),
        .best_sad        (best_sad),
        .activity        (activity),
        .busy            (rater_busy),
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

    // Overrun
    logic overrun_toggle;

    always_ff @(posedge gclk_core or negedge rst_n) begin
        if (!rst_n) begin
            overrun_toggle <= 1'b0;
        end else if (row_overrun) begin
            overrun_toggle <= !overrun_toggle;
        end
    end

    // Output path
    logic        pick_valid;
    logic [9:0]  pick_sample;
    logic [9:0]  pick_c2d;
    logic [9:0]  pick_left;
    logic [9:0]  pick_center;
    logic [9:0]  pick_right;
    logic [1:0]  pick_class;
    logic [3:0]  pick_rating;

    mc_fetch u_mc_fetch (
        .clk              (gclk_core),
        .clk_div2         (gclk_div2),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .abort            (blk_abort_q),
        .div2_phase       (div2_phase),
        .record_valid     (bl_valid_q),
        .record_sample    (bl_sample_q),
        .record_c2d       (bl_c2d_q),
        .record_pos       (bl_pos_q),
        .record_line      (bl_line_q),
        .record_buffer    (bl_buffer_q),
        .record_slot      (bl_slot_q),
        .lookup_buffer    (lookup_buffer),
        .lookup_block     (lookup_block),
        .lookup_row_slot  (lookup_row_slot),
        .lookup_dx        (lookup_dx),
        .lookup_dy        (lookup_dy),
        .lookup_rating    (lookup_rating),
        .fetch_slot_next  (fetch_slot_next),
        .fetch_read       (fetch_read),
        .fetch_row        (fetch_row),
        .fetch_row_next   (fetch_row_next),
        .fetch_bank_first (fetch_bank_first),
        .fetch_rotate     (fetch_rotate),
        .segment          (segment[17:0]),
        .pick_valid       (pick_valid),
        .pick_sample      (pick_sample),
        .pick_c2d         (pick_c2d),
        .pick_left        (pick_left),
        .pick_center      (pick_center),
        .pick_right       (pick_right),
        .pick_class       (pick_class),
        .pick_rating      (pick_rating)
    );

    logic               fix_valid;
    logic [9:0]         fix_sample;
    logic [9:0]         fix_c2d;
    logic signed [11:0] fix_temporal;
    logic [1:0]         fix_class;
    logic [3:0]         fix_rating;

    phase_fix u_phase_fix (
        .clk          (gclk_div2),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .abort        (blk_abort_q),
        .pick_valid   (pick_valid),
        .pick_sample  (pick_sample),
        .pick_c2d     (pick_c2d),
        .pick_left    (pick_left),
        .pick_center  (pick_center),
        .pick_right   (pick_right),
        .pick_class   (pick_class),
        .pick_rating  (pick_rating),
        .fix_valid    (fix_valid),
        .fix_sample   (fix_sample),
        .fix_c2d      (fix_c2d),
        .fix_temporal (fix_temporal),
        .fix_class    (fix_class),
        .fix_rating   (fix_rating)
    );

    logic       blend_valid;
    logic [9:0] blend_y;
    logic [9:0] blend_c;

    blend u_blend (
        .clk              (gclk_div2),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .abort            (blk_abort_q),
        .cfg_quad_cap     (cfg_quad_cap_q),
        .cfg_en_3d        (cfg_en_3d_q),
        .cfg_chroma_limit (cfg_chroma_limit_q),
        .fix_valid        (fix_valid),
        .fix_sample       (fix_sample),
        .fix_c2d          (fix_c2d),
        .fix_temporal     (fix_temporal),
        .fix_class        (fix_class),
        .fix_rating       (fix_rating),
        .blend_valid      (blend_valid),
        .blend_y          (blend_y),
        .blend_c          (blend_c)
    );

    // Output registers, clk_div2
    always_ff @(posedge gclk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            vec_new_toggle    <= 1'b0;
            vec_new_block     <= '0;
            vec_new_dx        <= '0;
            vec_new_dy        <= '0;
            vec_new_rating    <= '0;
            vec_new_ok        <= 1'b0;
            bl_out_valid      <= 1'b0;
            bl_out_y          <= '0;
            bl_out_c          <= '0;
            st_busy           <= 1'b0;
            st_block_toggle   <= 1'b0;
            st_overrun_toggle <= 1'b0;
        end else begin
            vec_new_toggle    <= result_toggle;
            vec_new_block     <= result_block;
            vec_new_dx        <= result_dx;
            vec_new_dy        <= result_dy;
            vec_new_rating    <= result_rating;
            vec_new_ok        <= result_ok;
            bl_out_valid      <= blend_valid;
            bl_out_y          <= blend_valid ? blend_y : 10'd0;
            bl_out_c          <= blend_valid ? blend_c : 10'd0;
            st_busy           <= searching || rater_busy;
            st_block_toggle   <= result_toggle;
            st_overrun_toggle <= overrun_toggle;
        end
    end

endmodule
