// Register stage in the band below one stripe, on that stripe's clk_core branch
module band_stage (
    input  logic        clk_core,
    input  logic        div2_en,
    input  logic        run_enable,
    input  logic        test_mode,
    input  logic        rst_n,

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
    input  logic [15:0] cfg_noise_floor,
    input  logic [2:0]  cfg_rate_gain,
    input  logic [3:0]  cfg_dist_shift,
    input  logic [3:0]  cfg_nopenalty,
    input  logic [4:0]  cfg_quad_cap,
    input  logic        cfg_en_3d,
    input  logic [10:0] cfg_chroma_limit,

    output logic        vec_new_toggle,
    output logic [3:0]  vec_new_block,
    output logic [5:0]  vec_new_dx,
    output logic [2:0]  vec_new_dy,
    output logic [3:0]  vec_new_rating,
    output logic        vec_new_ok,
    output logic        bl_out_valid,
    output logic [9:0]  bl_out_y,
    output logic [9:0]  bl_out_c,
    output logic        st_busy,
    output logic        st_block_toggle,
    output logic        st_overrun_toggle,

    output logic        stripe_fill_valid,
    output logic        stripe_fill_kind,
    output logic [4:0]  stripe_fill_slot,
    output logic [5:0]  stripe_fill_word,
    output logic [63:0] stripe_fill_data,
    output logic        stripe_vec_prev_valid,
    output logic [3:0]  stripe_vec_prev_block,
    output logic [5:0]  stripe_vec_prev_dx,
    output logic [2:0]  stripe_vec_prev_dy,
    output logic        stripe_vec_prev_ok,
    output logic        stripe_blk_row_start,
    output logic        stripe_blk_row_buffer,
    output logic [4:0]  stripe_blk_row_slot,
    output logic        stripe_blk_field_start,
    output logic        stripe_blk_ref_valid,
    output logic        stripe_blk_abort,
    output logic        stripe_bl_valid,
    output logic [9:0]  stripe_bl_sample,
    output logic [9:0]  stripe_bl_c2d,
    output logic [7:0]  stripe_bl_pos,
    output logic [1:0]  stripe_bl_line,
    output logic        stripe_bl_buffer,
    output logic [4:0]  stripe_bl_slot,
    output logic [15:0] stripe_cfg_noise_floor,
    output logic [2:0]  stripe_cfg_rate_gain,
    output logic [3:0]  stripe_cfg_dist_shift,
    output logic [3:0]  stripe_cfg_nopenalty,
    output logic [4:0]  stripe_cfg_quad_cap,
    output logic        stripe_cfg_en_3d,
    output logic [10:0] stripe_cfg_chroma_limit,

    input  logic        stripe_vec_new_toggle,
    input  logic [3:0]  stripe_vec_new_block,
    input  logic [5:0]  stripe_vec_new_dx,
    input  logic [2:0]  stripe_vec_new_dy,
    input  logic [3:0]  stripe_vec_new_rating,
    input  logic        stripe_vec_new_ok,
    input  logic        stripe_bl_out_valid,
    input  logic [9:0]  stripe_bl_out_y,
    input  logic [9:0]  stripe_bl_out_c,
    input  logic        stripe_st_busy,
    input  logic        stripe_st_block_toggle,
    input  logic        stripe_st_overrun_toggle
);

    logic clk_div2;

    clock_gate u_cg_div2 (
        .clk       (clk_core),
        .enable    (div2_en & run_enable),
        .test_mode (test_mode),
        .gclk      (clk_div2)
    );

    // Control toward the stripe
    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            stripe_fill_valid     <= 1'b0;
            stripe_vec_prev_valid <= 1'b0;
            stripe_blk_row_start  <= 1'b0;
            stripe_blk_ref_valid  <= 1'b0;
            stripe_blk_abort      <= 1'b0;
            stripe_bl_valid       <= 1'b0;
        end else begin
            stripe_fill_valid     <= fill_valid;
            stripe_vec_prev_valid <= vec_prev_valid;
            stripe_blk_row_start  <= blk_row_start;
            stripe_blk_ref_valid  <= blk_ref_valid;
            stripe_blk_abort      <= blk_abort;
            stripe_bl_valid       <= bl_valid;
        end
    end

    // Data toward the stripe
    always_ff @(posedge clk_div2) begin
        stripe_fill_kind        <= fill_kind;
        stripe_fill_slot        <= fill_slot;
        stripe_fill_word        <= fill_word;
        stripe_fill_data        <= fill_data;
        stripe_vec_prev_block   <= vec_prev_block;
        stripe_vec_prev_dx      <= vec_prev_dx;
        stripe_vec_prev_dy      <= vec_prev_dy;
        stripe_vec_prev_ok      <= vec_prev_ok;
        stripe_blk_row_buffer   <= blk_row_buffer;
        stripe_blk_row_slot     <= blk_row_slot;
        stripe_blk_field_start  <= blk_field_start;
        stripe_bl_sample        <= bl_sample;
        stripe_bl_c2d           <= bl_c2d;
        stripe_bl_pos           <= bl_pos;
        stripe_bl_line          <= bl_line;
        stripe_bl_buffer        <= bl_buffer;
        stripe_bl_slot          <= bl_slot;
        stripe_cfg_noise_floor  <= cfg_noise_floor;
        stripe_cfg_rate_gain    <= cfg_rate_gain;
        stripe_cfg_dist_shift   <= cfg_dist_shift;
        stripe_cfg_nopenalty    <= cfg_nopenalty;
        stripe_cfg_quad_cap     <= cfg_quad_cap;
        stripe_cfg_en_3d        <= cfg_en_3d;
        stripe_cfg_chroma_limit <= cfg_chroma_limit;
    end

    // Control from the stripe
    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            vec_new_toggle    <= 1'b0;
            bl_out_valid      <= 1'b0;
            st_busy           <= 1'b0;
            st_block_toggle   <= 1'b0;
            st_overrun_toggle <= 1'b0;
        end else begin
            vec_new_toggle    <= stripe_vec_new_toggle;
            bl_out_valid      <= stripe_bl_out_valid;
            st_busy           <= stripe_st_busy;
            st_block_toggle   <= stripe_st_block_toggle;
            st_overrun_toggle <= stripe_st_overrun_toggle;
        end
    end

    // Data from the stripe
    always_ff @(posedge clk_div2) begin
        vec_new_block  <= stripe_vec_new_block;
        vec_new_dx     <= stripe_vec_new_dx;
        vec_new_dy     <= stripe_vec_new_dy;
        vec_new_rating <= stripe_vec_new_rating;
        vec_new_ok     <= stripe_vec_new_ok;
        bl_out_y       <= stripe_bl_out_y;
        bl_out_c       <= stripe_bl_out_c;
    end

endmodule
