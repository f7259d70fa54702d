// Jabiru-YC top level: stream ports, memory port, register file and the four stripes
module jyc_top (
    input  logic        clk_core,
    input  logic        rst_n,

    input  logic [9:0]  cin_sample,
    input  logic [1:0]  cin_tag,
    input  logic        cin_valid,
    input  logic        cin_line,
    input  logic        cin_field,
    input  logic        cin_odd,

    output logic [9:0]  yc_y,
    output logic [9:0]  yc_c,
    output logic [3:0]  yc_tag,
    output logic        yc_valid,

    input  logic        clk_mem,
    input  logic        rst_mem_n,
    output logic        mem_req_valid,
    input  logic        mem_req_ready,
    output logic        mem_req_write,
    output logic [23:0] mem_req_addr,
    output logic [63:0] mem_req_wdata,
    input  logic        mem_rsp_valid,
    output logic        mem_rsp_ready,
    input  logic [63:0] mem_rsp_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Must equal jyc_stripe's default, which the stripes are built with
    localparam int LANES = 16;

    // Clocks and resets
    logic rst_core_n;
    logic div2_en;
    logic div4_en;
    logic run_enable;
    logic div2_run;
    logic div4_run;
    logic restart;
    logic locked;
    logic port_down;
    logic port_up;
    logic port_up_core;

    logic gclk_stream_in_div4;
    logic gclk_comb2d_div4;
    logic gclk_stream_out_core;
    logic gclk_stream_out_div2;
    logic gclk_regfile_div4;
    logic gclk_mem_sched_div2;
    logic gclk_mem_queue_div2;
    logic gclk_mem_port_div2;

    // Input stream
    logic        cin_valid_q;
    logic        cin_field_q;
    logic        release_pulse;
    logic        reg_write;
    logic        reg_read;
    logic [1:0]  reg_bank;
    logic [3:0]  reg_index;
    logic [15:0] reg_wdata;
    logic [15:0] reg_rdata;
    logic        malformed;
    logic        field_parsed;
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

    // Settings
    logic        en_3d;
    logic        idle_enable;
    logic [15:0] noise_floor;
    logic [2:0]  rate_gain;
    logic [3:0]  dist_shift;
    logic [3:0]  nopenalty;
    logic [4:0]  quad_cap;
    logic [10:0] comb_threshold;
    logic [10:0] chroma_limit;
    logic [4:0]  mem_base;
    logic [3:0]  mem_outstanding;
    logic [4:0]  mem_base_mem;
    logic [3:0]  mem_outstanding_mem;
    logic [15:0] cfg_noise_floor;
    logic [2:0]  cfg_rate_gain;
    logic [3:0]  cfg_dist_shift;
    logic [3:0]  cfg_nopenalty;
    logic [4:0]  cfg_quad_cap;
    logic        cfg_en_3d;
    logic [10:0] cfg_comb_threshold;
    logic [10:0] cfg_chroma_limit;

    // Output stream
    logic        or_toggle;
    logic [63:0] or_data;
    logic        or_line_start;
    logic        or_field_start;
    logic        or_ack_toggle;
    logic        cb_valid;
    logic [23:0] cb_record;
    logic [1:0]  cb_read_pointer;
    logic [3:0]  bl_valid;
    logic [9:0]  bl_sample;
    logic [9:0]  bl_c2d;
    logic [7:0]  bl_pos;
    logic [1:0]  bl_line;
    logic        bl_buffer;
    logic [4:0]  bl_slot;
    logic [1:0]      buf_row_valid;
    logic [1:0][1:0] buf_row_field;
    logic [1:0][6:0] buf_row_number;
    logic [3:0]  bl_out_valid;
    logic [3:0][9:0] bl_out_y;
    logic [3:0][9:0] bl_out_c;
    logic        underrun_toggle;
    logic        op_toggle;
    logic        op_field_done;
    logic [1:0]  op_field;
    logic [8:0]  op_active_index;

    // Scheduler and stripes
    logic [3:0]      fill_valid;
    logic            fill_kind;
    logic [4:0]      fill_slot;
    logic [3:0][5:0] fill_word;
    logic [63:0]     fill_data;
    logic            vec_prev_valid;
    logic [3:0]      vec_prev_block;
    logic [3:0][5:0] vec_prev_dx;
    logic [3:0][2:0] vec_prev_dy;
    logic [3:0]      vec_prev_ok;
    logic [3:0]      vec_new_toggle;
    logic [3:0][3:0] vec_new_block;
    logic [3:0][5:0] vec_new_dx;
    logic [3:0][2:0] vec_new_dy;
    logic [3:0][3:0] vec_new_rating;
    logic [3:0]      vec_new_ok;
    logic            blk_row_start;
    logic            blk_row_buffer;
    logic [4:0]      blk_row_slot;
    logic            blk_field_start;
    logic            blk_ref_valid;
    logic            blk_abort;
    logic            ref_valid;
    logic [3:0]      st_busy;
    logic [3:0]      st_block_toggle;
    logic [3:0]      st_overrun_toggle;

    // Stripe side of the band stages
    logic [3:0]       stripe_fill_valid;
    logic [3:0]       stripe_fill_kind;
    logic [3:0][4:0]  stripe_fill_slot;
    logic [3:0][5:0]  stripe_fill_word;
    logic [3:0][63:0] stripe_fill_data;
    logic [3:0]       stripe_vec_prev_valid;
    logic [3:0][3:0]  stripe_vec_prev_block;
    logic [3:0][5:0]  stripe_vec_prev_dx;
    logic [3:0][2:0]  stripe_vec_prev_dy;
    logic [3:0]       stripe_vec_prev_ok;
    logic [3:0]       stripe_blk_row_start;
    logic [3:0]       stripe_blk_row_buffer;
    logic [3:0][4:0]  stripe_blk_row_slot;
    logic [3:0]       stripe_blk_field_start;
    logic [3:0]       stripe_blk_ref_valid;
    logic [3:0]       stripe_blk_abort;
    logic [3:0]       stripe_bl_valid;
    logic [3:0][9:0]  stripe_bl_sample;
    logic [3:0][9:0]  stripe_bl_c2d;
    logic [3:0][7:0]  stripe_bl_pos;
    logic [3:0][1:0]  stripe_bl_line;
    logic [3:0]       stripe_bl_buffer;
    logic [3:0][4:0]  stripe_bl_slot;
    logic [3:0][15:0] stripe_cfg_noise_floor;
    logic [3:0][2:0]  stripe_cfg_rate_gain;
    logic [3:0][3:0]  stripe_cfg_dist_shift;
    logic [3:0][3:0]  stripe_cfg_nopenalty;
    logic [3:0][4:0]  stripe_cfg_quad_cap;
    logic [3:0]       stripe_cfg_en_3d;
    logic [3:0][10:0] stripe_cfg_chroma_limit;
    logic [3:0]       stripe_vec_new_toggle;
    logic [3:0][3:0]  stripe_vec_new_block;
    logic [3:0][5:0]  stripe_vec_new_dx;
    logic [3:0][2:0]  stripe_vec_new_dy;
    logic [3:0][3:0]  stripe_vec_new_rating;
    logic [3:0]       stripe_vec_new_ok;
    logic [3:0]       stripe_bl_out_valid;
    logic [3:0][9:0]  stripe_bl_out_y;
    logic [3:0][9:0]  stripe_bl_out_c;
    logic [3:0]       stripe_st_busy;
    logic [3:0]       stripe_st_block_toggle;
    logic [3:0]       stripe_st_overrun_toggle;
    logic [3:0][3:0]  stripe_scan_in;
    logic [3:0][3:0]  stripe_scan_out;

    // Memory port
    logic        req_valid;
    logic        req_ready;
    logic        req_almost_full;
    logic        req_write;
    logic [23:0] req_addr;
    logic [63:0] req_wdata;
    logic        rsp_valid;
    logic [63:0] rsp_data;
    logic        rsp_ready;
    logic        fifo_up;
    logic        rst_mem_sync_n;

    // Scan
    // The stripes' sixteen chains lead the seven clk_core chains, two or three in a row in
    // order along the die. The stitching puts the top's own flops behind them and drives
    // scan_out, which stays tied low until then.
    assign stripe_scan_in[0][0] = scan_in[0];
    assign stripe_scan_in[0][1] = stripe_scan_out[0][0];
    assign stripe_scan_in[0][2] = scan_in[1];
    assign stripe_scan_in[0][3] = stripe_scan_out[0][2];
    assign stripe_scan_in[1][0] = scan_in[2];
    assign stripe_scan_in[1][1] = stripe_scan_out[1][0];
    assign stripe_scan_in[1][2] = scan_in[3];
    assign stripe_scan_in[1][3] = stripe_scan_out[1][2];
    assign stripe_scan_in[2][0] = stripe_scan_out[1][3];
    assign stripe_scan_in[2][1] = scan_in[4];
    assign stripe_scan_in[2][2] = stripe_scan_out[2][1];
    assign stripe_scan_in[2][3] = scan_in[5];
    assign stripe_scan_in[3][0] = stripe_scan_out[2][3];
    assign stripe_scan_in[3][1] = scan_in[6];
    assign stripe_scan_in[3][2] = stripe_scan_out[3][1];
    assign stripe_scan_in[3][3] = stripe_scan_out[3][2];
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Clocks, reset and idle

    clock_gen u_clock_gen (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_core_n (rst_core_n),
        .div2_en    (div2_en),
        .div4_en    (div4_en)
    );

    sync_bits u_port_up_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (port_up),
        .q     (port_up_core)
    );

    activity_mon u_activity_mon (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .cin_valid_q (cin_valid_q),
        .cin_field_q (cin_field_q),
        .idle_enable (idle_enable),
        .div4_en     (div4_en),
        .port_up     (port_up_core),
        .run_enable  (run_enable),
        .restart     (restart),
        .locked      (locked),
        .port_down   (port_down)
    );

    assign div2_run = div2_en & run_enable;
    assign div4_run = div4_en & run_enable;

    // Root clock gates
    clock_gate u_cg_stream_in_div4 (
        .clk       (clk_core),
        .enable    (div4_run),
        .test_mode (test_mode),
        .gclk      (gclk_stream_in_div4)
    );

    clock_gate u_cg_comb2d_div4 (
        .clk       (clk_core),
        .enable    (div4_run),
        .test_mode (test_mode),
        .gclk      (gclk_comb2d_div4)
    );

    clock_gate u_cg_stream_out_core (
        .clk       (clk_core),
        .enable    (run_enable),
        .test_mode (test_mode),
        .gclk      (gclk_stream_out_core)
    );

    clock_gate u_cg_stream_out_div2 (
        .clk       (clk_core),
        .enable    (div2_run),
        .test_mode (test_mode),
        .gclk      (gclk_stream_out_div2)
    );

    clock_gate u_cg_regfile_div4 (
        .clk       (clk_core),
        .enable    (div4_run),
        .test_mode (test_mode),
        .gclk      (gclk_regfile_div4)
    );

    clock_gate u_cg_mem_sched_div2 (
        .clk       (clk_core),
        .enable    (div2_run),
        .test_mode (test_mode),
        .gclk      (gclk_mem_sched_div2)
    );

    // The memory scheduler's write queue has a root gate of its own, since its 48 entries
    // sit by the memory port, far from the scheduler's other registers.
    clock_gate u_cg_mem_queue_div2 (
        .clk       (clk_core),
        .enable    (div2_run),
        .test_mode (test_mode),
        .gclk      (gclk_mem_queue_div2)
    );

    clock_gate u_cg_mem_port_div2 (
        .clk       (clk_core),
        .enable    (div2_run),
        .test_mode (test_mode),
        .gclk      (gclk_mem_port_div2)
    );

    // ------------------------------------------------------------------
    // Stream in, comb and stream out

    stream_in u_stream_in (
        .clk_core        (clk_core),
        .clk_div4        (gclk_stream_in_div4),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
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
        .reg_rdata       (reg_rdata),
        .noise_floor     (noise_floor),
        .rate_gain       (rate_gain),
        .dist_shift      (dist_shift),
        .nopenalty       (nopenalty),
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

    comb2d u_comb2d (
        .clk             (gclk_comb2d_div4),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .restart         (restart),
        .comb_threshold  (cfg_comb_threshold),
        .or_toggle       (or_toggle),
        .or_data         (or_data),
        .or_line_start   (or_line_start),
        .or_field_start  (or_field_start),
        .or_ack_toggle   (or_ack_toggle),
        .cb_valid        (cb_valid),
        .cb_record       (cb_record),
        .cb_read_pointer (cb_read_pointer)
    );

    stream_out u_stream_out (
        .clk_core           (gclk_stream_out_core),
        .clk_div2           (gclk_stream_out_div2),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
        .restart            (restart),
        .cb_valid           (cb_valid),
        .cb_record          (cb_record),
        .cb_read_pointer    (cb_read_pointer),
        .bl_valid           (bl_valid),
        .bl_sample          (bl_sample),
        .bl_c2d             (bl_c2d),
        .bl_pos             (bl_pos),
        .bl_line            (bl_line),
        .bl_buffer          (bl_buffer),
        .bl_slot            (bl_slot),
        .buf_row_valid      (buf_row_valid),
        .buf_row_field      (buf_row_field),
        .buf_row_number     (buf_row_number),
        .bl_out_valid       (bl_out_valid),
        .bl_out_y           (bl_out_y),
        .bl_out_c           (bl_out_c),
        .release_pulse      (release_pulse),
        .yc_y               (yc_y),
        .yc_c               (yc_c),
        .yc_tag             (yc_tag),
        .yc_valid           (yc_valid),
        .underrun_toggle    (underrun_toggle),
        .quad_cap           (quad_cap),
        .en_3d              (en_3d),
        .comb_threshold     (comb_threshold),
        .chroma_limit       (chroma_limit),
        .cfg_quad_cap       (cfg_quad_cap),
        .cfg_en_3d          (cfg_en_3d),
        .cfg_comb_threshold (cfg_comb_threshold),
        .cfg_chroma_limit   (cfg_chroma_limit),
        .fd_valid           (fd_valid),
        .fd_field           (fd_field),
        .fd_count           (fd_count),
        .op_toggle          (op_toggle),
        .op_field_done      (op_field_done),
        .op_field           (op_field),
        .op_active_index    (op_active_index)
    );

    // ------------------------------------------------------------------
    // Registers

    regfile #(
        .LANES (LANES)
    ) u_regfile (
        .clk_div4            (gclk_regfile_div4),
        .rst_n               (rst_core_n),
        .clk_mem             (clk_mem),
        .rst_mem_n           (rst_mem_sync_n),
        .scan_en             (scan_en),
        .reg_write           (reg_write),
        .reg_read            (reg_read),
        .reg_bank            (reg_bank),
        .reg_index           (reg_index),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .en_3d               (en_3d),
        .idle_enable         (idle_enable),
        .noise_floor         (noise_floor),
        .rate_gain           (rate_gain),
        .dist_shift          (dist_shift),
        .nopenalty           (nopenalty),
        .quad_cap            (quad_cap),
        .comb_threshold      (comb_threshold),
        .chroma_limit        (chroma_limit),
        .mem_base            (mem_base),
        .mem_outstanding     (mem_outstanding),
        .mem_base_mem        (mem_base_mem),
        .mem_outstanding_mem (mem_outstanding_mem),
        .underrun_toggle     (underrun_toggle),
        .overrun_toggle      (st_overrun_toggle),
        .port_down           (port_down),
        .malformed           (malformed),
        .field_parsed        (field_parsed),
        .block_toggle        (st_block_toggle[0]),
        .busy                (st_busy[0]),
        .ref_valid           (ref_valid),
        .port_up             (port_up_core),
        .locked              (locked),
        .search_busy         (|st_busy)
    );

    // ------------------------------------------------------------------
    // Memory scheduler and port

    mem_sched u_mem_sched (
        .clk             (gclk_mem_sched_div2),
        .clk_queue       (gclk_mem_queue_div2),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .restart         (restart),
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
        .fd_count        (fd_count),
        .fs_toggle       (fs_toggle),
        .mem_base        (mem_base),
        .mem_outstanding (mem_outstanding),
        .or_toggle       (or_toggle),
        .or_data         (or_data),
        .or_line_start   (or_line_start),
        .or_field_start  (or_field_start),
        .or_ack_toggle   (or_ack_toggle),
        .op_toggle       (op_toggle),
        .op_active_index (op_active_index),
        .op_field        (op_field),
        .op_field_done   (op_field_done),
        .fill_valid      (fill_valid),
        .fill_kind       (fill_kind),
        .fill_slot       (fill_slot),
        .fill_word       (fill_word),
        .fill_data       (fill_data),
        .vec_prev_valid  (vec_prev_valid),
        .vec_prev_block  (vec_prev_block),
        .vec_prev_dx     (vec_prev_dx),
        .vec_prev_dy     (vec_prev_dy),
        .vec_prev_ok     (vec_prev_ok),
        .vec_new_toggle  (vec_new_toggle),
        .vec_new_block   (vec_new_block),
        .vec_new_dx      (vec_new_dx),
        .vec_new_dy      (vec_new_dy),
        .vec_new_rating  (vec_new_rating),
        .vec_new_ok      (vec_new_ok),
        .blk_row_start   (blk_row_start),
        .blk_row_buffer  (blk_row_buffer),
        .blk_row_slot    (blk_row_slot),
        .blk_field_start (blk_field_start),
        .blk_ref_valid   (blk_ref_valid),
        .blk_abort       (blk_abort),
        .search_overrun_toggle (st_overrun_toggle[0]),
        .buf_row_valid   (buf_row_valid),
        .buf_row_field   (buf_row_field),
        .buf_row_number  (buf_row_number),
        .ref_valid       (ref_valid),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_almost_full (req_almost_full),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data),
        .rsp_ready       (rsp_ready),
        .fifo_up         (fifo_up)
    );

    mem_port u_mem_port (
        .clk_div2        (gclk_mem_port_div2),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_almost_full (req_almost_full),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data),
        .rsp_ready       (rsp_ready),
        .fifo_up         (fifo_up),
        .clk_mem         (clk_mem),
        .rst_mem_n       (rst_mem_n),
        .rst_mem_sync_n  (rst_mem_sync_n),
        .mem_outstanding (mem_outstanding_mem),
        .port_up         (port_up),
        .mem_req_valid   (mem_req_valid),
        .mem_req_ready   (mem_req_ready),
        .mem_req_write   (mem_req_write),
        .mem_req_addr    (mem_req_addr),
        .mem_req_wdata   (mem_req_wdata),
        .mem_rsp_valid   (mem_rsp_valid),
        .mem_rsp_ready   (mem_rsp_ready),
        .mem_rsp_rdata   (mem_rsp_rdata)
    );

    // ------------------------------------------------------------------
    // Stripes, each behind its band register stage

    band_stage u_band0 (
        .clk_core                 (clk_core),
        .div2_en                  (div2_en),
        .run_enable               (run_enable),
        .test_mode                (test_mode),
        .rst_n                    (rst_core_n),
        .fill_valid               (fill_valid[0]),
        .fill_kind                (fill_kind),
        .fill_slot                (fill_slot),
        .fill_word                (fill_word[0]),
        .fill_data                (fill_data),
        .vec_prev_valid           (vec_prev_valid),
        .vec_prev_block           (vec_prev_block),
        .vec_prev_dx              (vec_prev_dx[0]),
        .vec_prev_dy              (vec_prev_dy[0]),
        .vec_prev_ok              (vec_prev_ok[0]),
        .blk_row_start            (blk_row_start),
        .blk_row_buffer           (blk_row_buffer),
        .blk_row_slot             (blk_row_slot),
        .blk_field_start          (blk_field_start),
        .blk_ref_valid            (blk_ref_valid),
        .blk_abort                (blk_abort),
        .bl_valid                 (bl_valid[0]),
        .bl_sample                (bl_sample),
        .bl_c2d                   (bl_c2d),
        .bl_pos                   (bl_pos),
        .bl_line                  (bl_line),
        .bl_buffer                (bl_buffer),
        .bl_slot                  (bl_slot),
        .cfg_noise_floor          (cfg_noise_floor),
        .cfg_rate_gain            (cfg_rate_gain),
        .cfg_dist_shift           (cfg_dist_shift),
        .cfg_nopenalty            (cfg_nopenalty),
        .cfg_quad_cap             (cfg_quad_cap),
        .cfg_en_3d                (cfg_en_3d),
        .cfg_chroma_limit         (cfg_chroma_limit),
        .vec_new_toggle           (vec_new_toggle[0]),
        .vec_new_block            (vec_new_block[0]),
        .vec_new_dx               (vec_new_dx[0]),
        .vec_new_dy               (vec_new_dy[0]),
        .vec_new_rating           (vec_new_rating[0]),
        .vec_new_ok               (vec_new_ok[0]),
        .bl_out_valid             (bl_out_valid[0]),
        .bl_out_y                 (bl_out_y[0]),
        .bl_out_c                 (bl_out_c[0]),
        .st_busy                  (st_busy[0]),
        .st_block_toggle          (st_block_toggle[0]),
        .st_overrun_toggle        (st_overrun_toggle[0]),
        .stripe_fill_valid        (stripe_fill_valid[0]),
        .stripe_fill_kind         (stripe_fill_kind[0]),
        .stripe_fill_slot         (stripe_fill_slot[0]),
        .stripe_fill_word         (stripe_fill_word[0]),
        .stripe_fill_data         (stripe_fill_data[0]),
        .stripe_vec_prev_valid    (stripe_vec_prev_valid[0]),
        .stripe_vec_prev_block    (stripe_vec_prev_block[0]),
        .stripe_vec_prev_dx       (stripe_vec_prev_dx[0]),
        .stripe_vec_prev_dy       (stripe_vec_prev_dy[0]),
        .stripe_vec_prev_ok       (stripe_vec_prev_ok[0]),
        .stripe_blk_row_start     (stripe_blk_row_start[0]),
        .stripe_blk_row_buffer    (stripe_blk_row_buffer[0]),
        .stripe_blk_row_slot      (stripe_blk_row_slot[0]),
        .stripe_blk_field_start   (stripe_blk_field_start[0]),
        .stripe_blk_ref_valid     (stripe_blk_ref_valid[0]),
        .stripe_blk_abort         (stripe_blk_abort[0]),
        .stripe_bl_valid          (stripe_bl_valid[0]),
        .stripe_bl_sample         (stripe_bl_sample[0]),
        .stripe_bl_c2d            (stripe_bl_c2d[0]),
        .stripe_bl_pos            (stripe_bl_pos[0]),
        .stripe_bl_line           (stripe_bl_line[0]),
        .stripe_bl_buffer         (stripe_bl_buffer[0]),
        .stripe_bl_slot           (stripe_bl_slot[0]),
        .stripe_cfg_noise_floor   (stripe_cfg_noise_floor[0]),
        .stripe_cfg_rate_gain     (stripe_cfg_rate_gain[0]),
        .stripe_cfg_dist_shift    (stripe_cfg_dist_shift[0]),
        .stripe_cfg_nopenalty     (stripe_cfg_nopenalty[0]),
        .stripe_cfg_quad_cap      (stripe_cfg_quad_cap[0]),
        .stripe_cfg_en_3d         (stripe_cfg_en_3d[0]),
        .stripe_cfg_chroma_limit  (stripe_cfg_chroma_limit[0]),
        .stripe_vec_new_toggle    (stripe_vec_new_toggle[0]),
        .stripe_vec_new_block     (stripe_vec_new_block[0]),
        .stripe_vec_new_dx        (stripe_vec_new_dx[0]),
        .stripe_vec_new_dy        (stripe_vec_new_dy[0]),
        .stripe_vec_new_rating    (stripe_vec_new_rating[0]),
        .stripe_vec_new_ok        (stripe_vec_new_ok[0]),
        .stripe_bl_out_valid      (stripe_bl_out_valid[0]),
        .stripe_bl_out_y          (stripe_bl_out_y[0]),
        .stripe_bl_out_c          (stripe_bl_out_c[0]),
        .stripe_st_busy           (stripe_st_busy[0]),
        .stripe_st_block_toggle   (stripe_st_block_toggle[0]),
        .stripe_st_overrun_toggle (stripe_st_overrun_toggle[0])
    );

    band_stage u_band1 (
        .clk_core                 (clk_core),
        .div2_en                  (div2_en),
        .run_enable               (run_enable),
        .test_mode                (test_mode),
        .rst_n                    (rst_core_n),
        .fill_valid               (fill_valid[1]),
        .fill_kind                (fill_kind),
        .fill_slot                (fill_slot),
        .fill_word                (fill_word[1]),
        .fill_data                (fill_data),
        .vec_prev_valid           (vec_prev_valid),
        .vec_prev_block           (vec_prev_block),
        .vec_prev_dx              (vec_prev_dx[1]),
        .vec_prev_dy              (vec_prev_dy[1]),
        .vec_prev_ok              (vec_prev_ok[1]),
        .blk_row_start            (blk_row_start),
        .blk_row_buffer           (blk_row_buffer),
        .blk_row_slot             (blk_row_slot),
        .blk_field_start          (blk_field_start),
        .blk_ref_valid            (blk_ref_valid),
        .blk_abort                (blk_abort),
        .bl_valid                 (bl_valid[1]),
        .bl_sample                (bl_sample),
        .bl_c2d                   (bl_c2d),
        .bl_pos                   (bl_pos),
        .bl_line                  (bl_line),
        .bl_buffer                (bl_buffer),
        .bl_slot                  (bl_slot),
        .cfg_noise_floor          (cfg_noise_floor),
        .cfg_rate_gain            (cfg_rate_gain),
        .cfg_dist_shift           (cfg_dist_shift),
        .cfg_nopenalty            (cfg_nopenalty),
        .cfg_quad_cap             (cfg_quad_cap),
        .cfg_en_3d                (cfg_en_3d),
        .cfg_chroma_limit         (cfg_chroma_limit),
        .vec_new_toggle           (vec_new_toggle[1]),
        .vec_new_block            (vec_new_block[1]),
        .vec_new_dx               (vec_new_dx[1]),
        .vec_new_dy               (vec_new_dy[1]),
        .vec_new_rating           (vec_new_rating[1]),
        .vec_new_ok               (vec_new_ok[1]),
        .bl_out_valid             (bl_out_valid[1]),
        .bl_out_y                 (bl_out_y[1]),
        .bl_out_c                 (bl_out_c[1]),
        .st_busy                  (st_busy[1]),
        .st_block_toggle          (st_block_toggle[1]),
        .st_overrun_toggle        (st_overrun_toggle[1]),
        .stripe_fill_valid        (stripe_fill_valid[1]),
        .stripe_fill_kind         (stripe_fill_kind[1]),
        .stripe_fill_slot         (stripe_fill_slot[1]),
        .stripe_fill_word         (stripe_fill_word[1]),
        .stripe_fill_data         (stripe_fill_data[1]),
        .stripe_vec_prev_valid    (stripe_vec_prev_valid[1]),
        .stripe_vec_prev_block    (stripe_vec_prev_block[1]),
        .stripe_vec_prev_dx       (stripe_vec_prev_dx[1]),
        .stripe_vec_prev_dy       (stripe_vec_prev_dy[1]),
        .stripe_vec_prev_ok       (stripe_vec_prev_ok[1]),
        .stripe_blk_row_start     (stripe_blk_row_start[1]),
        .stripe_blk_row_buffer    (stripe_blk_row_buffer[1]),
        .stripe_blk_row_slot      (stripe_blk_row_slot[1]),
        .stripe_blk_field_start   (stripe_blk_field_start[1]),
        .stripe_blk_ref_valid     (stripe_blk_ref_valid[1]),
        .stripe_blk_abort         (stripe_blk_abort[1]),
        .stripe_bl_valid          (stripe_bl_valid[1]),
        .stripe_bl_sample         (stripe_bl_sample[1]),
        .stripe_bl_c2d            (stripe_bl_c2d[1]),
        .stripe_bl_pos            (stripe_bl_pos[1]),
        .stripe_bl_line           (stripe_bl_line[1]),
        .stripe_bl_buffer         (stripe_bl_buffer[1]),
        .stripe_bl_slot           (stripe_bl_slot[1]),
        .stripe_cfg_noise_floor   (stripe_cfg_noise_floor[1]),
        .stripe_cfg_rate_gain     (stripe_cfg_rate_gain[1]),
        .stripe_cfg_dist_shift    (stripe_cfg_dist_shift[1]),
        .stripe_cfg_nopenalty     (stripe_cfg_nopenalty[1]),
        .stripe_cfg_quad_cap      (stripe_cfg_quad_cap[1]),
        .stripe_cfg_en_3d         (stripe_cfg_en_3d[1]),
        .stripe_cfg_chroma_limit  (stripe_cfg_chroma_limit[1]),
        .stripe_vec_new_toggle    (stripe_vec_new_toggle[1]),
        .stripe_vec_new_block     (stripe_vec_new_block[1]),
        .stripe_vec_new_dx        (stripe_vec_new_dx[1]),
        .stripe_vec_new_dy        (stripe_vec_new_dy[1]),
        .stripe_vec_new_rating    (stripe_vec_new_rating[1]),
        .stripe_vec_new_ok        (stripe_vec_new_ok[1]),
        .stripe_bl_out_valid      (stripe_bl_out_valid[1]),
        .stripe_bl_out_y          (stripe_bl_out_y[1]),
        .stripe_bl_out_c          (stripe_bl_out_c[1]),
        .stripe_st_busy           (stripe_st_busy[1]),
        .stripe_st_block_toggle   (stripe_st_block_toggle[1]),
        .stripe_st_overrun_toggle (stripe_st_overrun_toggle[1])
    );

    band_stage u_band2 (
        .clk_core                 (clk_core),
        .div2_en                  (div2_en),
        .run_enable               (run_enable),
        .test_mode                (test_mode),
        .rst_n                    (rst_core_n),
        .fill_valid               (fill_valid[2]),
        .fill_kind                (fill_kind),
        .fill_slot                (fill_slot),
        .fill_word                (fill_word[2]),
        .fill_data                (fill_data),
        .vec_prev_valid           (vec_prev_valid),
        .vec_prev_block           (vec_prev_block),
        .vec_prev_dx              (vec_prev_dx[2]),
        .vec_prev_dy              (vec_prev_dy[2]),
        .vec_prev_ok              (vec_prev_ok[2]),
        .blk_row_start            (blk_row_start),
        .blk_row_buffer           (blk_row_buffer),
        .blk_row_slot             (blk_row_slot),
        .blk_field_start          (blk_field_start),
        .blk_ref_valid            (blk_ref_valid),
        .blk_abort                (blk_abort),
        .bl_valid                 (bl_valid[2]),
        .bl_sample                (bl_sample),
        .bl_c2d                   (bl_c2d),
        .bl_pos                   (bl_pos),
        .bl_line                  (bl_line),
        .bl_buffer                (bl_buffer),
        .bl_slot                  (bl_slot),
        .cfg_noise_floor          (cfg_noise_floor),
        .cfg_rate_gain            (cfg_rate_gain),
        .cfg_dist_shift           (cfg_dist_shift),
        .cfg_nopenalty            (cfg_nopenalty),
        .cfg_quad_cap             (cfg_quad_cap),
        .cfg_en_3d                (cfg_en_3d),
        .cfg_chroma_limit         (cfg_chroma_limit),
        .vec_new_toggle           (vec_new_toggle[2]),
        .vec_new_block            (vec_new_block[2]),
        .vec_new_dx               (vec_new_dx[2]),
        .vec_new_dy               (vec_new_dy[2]),
        .vec_new_rating           (vec_new_rating[2]),
        .vec_new_ok               (vec_new_ok[2]),
        .bl_out_valid             (bl_out_valid[2]),
        .bl_out_y                 (bl_out_y[2]),
        .bl_out_c                 (bl_out_c[2]),
        .st_busy                  (st_busy[2]),
        .st_block_toggle          (st_block_toggle[2]),
        .st_overrun_toggle        (st_overrun_toggle[2]),
        .stripe_fill_valid        (stripe_fill_valid[2]),
        .stripe_fill_kind         (stripe_fill_kind[2]),
        .stripe_fill_slot         (stripe_fill_slot[2]),
        .stripe_fill_word         (stripe_fill_word[2]),
        .stripe_fill_data         (stripe_fill_data[2]),
        .stripe_vec_prev_valid    (stripe_vec_prev_valid[2]),
        .stripe_vec_prev_block    (stripe_vec_prev_block[2]),
        .stripe_vec_prev_dx       (stripe_vec_prev_dx[2]),
        .stripe_vec_prev_dy       (stripe_vec_prev_dy[2]),
        .stripe_vec_prev_ok       (stripe_vec_prev_ok[2]),
        .stripe_blk_row_start     (stripe_blk_row_start[2]),
        .stripe_blk_row_buffer    (stripe_blk_row_buffer[2]),
        .stripe_blk_row_slot      (stripe_blk_row_slot[2]),
        .stripe_blk_field_start   (stripe_blk_field_start[2]),
        .stripe_blk_ref_valid     (stripe_blk_ref_valid[2]),
        .stripe_blk_abort         (stripe_blk_abort[2]),
        .stripe_bl_valid          (stripe_bl_valid[2]),
        .stripe_bl_sample         (stripe_bl_sample[2]),
        .stripe_bl_c2d            (stripe_bl_c2d[2]),
        .stripe_bl_pos            (stripe_bl_pos[2]),
        .stripe_bl_line           (stripe_bl_line[2]),
        .stripe_bl_buffer         (stripe_bl_buffer[2]),
        .stripe_bl_slot           (stripe_bl_slot[2]),
        .stripe_cfg_noise_floor   (stripe_cfg_noise_floor[2]),
        .stripe_cfg_rate_gain     (stripe_cfg_rate_gain[2]),
        .stripe_cfg_dist_shift    (stripe_cfg_dist_shift[2]),
        .stripe_cfg_nopenalty     (stripe_cfg_nopenalty[2]),
        .stripe_cfg_quad_cap      (stripe_cfg_quad_cap[2]),
        .stripe_cfg_en_3d         (stripe_cfg_en_3d[2]),
        .stripe_cfg_chroma_limit  (stripe_cfg_chroma_limit[2]),
        .stripe_vec_new_toggle    (stripe_vec_new_toggle[2]),
        .stripe_vec_new_block     (stripe_vec_new_block[2]),
        .stripe_vec_new_dx        (stripe_vec_new_dx[2]),
        .stripe_vec_new_dy        (stripe_vec_new_dy[2]),
        .stripe_vec_new_rating    (stripe_vec_new_rating[2]),
        .stripe_vec_new_ok        (stripe_vec_new_ok[2]),
        .stripe_bl_out_valid      (stripe_bl_out_valid[2]),
        .stripe_bl_out_y          (stripe_bl_out_y[2]),
        .stripe_bl_out_c          (stripe_bl_out_c[2]),
        .stripe_st_busy           (stripe_st_busy[2]),
        .stripe_st_block_toggle   (stripe_st_block_toggle[2]),
        .stripe_st_overrun_toggle (stripe_st_overrun_toggle[2])
    );

    band_stage u_band3 (
        .clk_core                 (clk_core),
        .div2_en                  (div2_en),
        .run_enable               (run_enable),
        .test_mode                (test_mode),
        .rst_n                    (rst_core_n),
        .fill_valid               (fill_valid[3]),
        .fill_kind                (fill_kind),
        .fill_slot                (fill_slot),
        .fill_word                (fill_word[3]),
        .fill_data                (fill_data),
        .vec_prev_valid           (vec_prev_valid),
        .vec_prev_block           (vec_prev_block),
        .vec_prev_dx              (vec_prev_dx[3]),
        .vec_prev_dy              (vec_prev_dy[3]),
        .vec_prev_ok              (vec_prev_ok[3]),
        .blk_row_start            (blk_row_start),
        .blk_row_buffer           (blk_row_buffer),
        .blk_row_slot             (blk_row_slot),
        .blk_field_start          (blk_field_start),
        .blk_ref_valid            (blk_ref_valid),
        .blk_abort                (blk_abort),
        .bl_valid                 (bl_valid[3]),
        .bl_sample                (bl_sample),
        .bl_c2d                   (bl_c2d),
        .bl_pos                   (bl_pos),
        .bl_line                  (bl_line),
        .bl_buffer                (bl_buffer),
        .bl_slot                  (bl_slot),
        .cfg_noise_floor          (cfg_noise_floor),
        .cfg_rate_gain            (cfg_rate_gain),
        .cfg_dist_shift           (cfg_dist_shift),
        .cfg_nopenalty            (cfg_nopenalty),
        .cfg_quad_cap             (cfg_quad_cap),
        .cfg_en_3d                (cfg_en_3d),
        .cfg_chroma_limit         (cfg_chroma_limit),
        .vec_new_toggle           (vec_new_toggle[3]),
        .vec_new_block            (vec_new_block[3]),
        .vec_new_dx               (vec_new_dx[3]),
        .vec_new_dy               (vec_new_dy[3]),
        .vec_new_rating           (vec_new_rating[3]),
        .vec_new_ok               (vec_new_ok[3]),
        .bl_out_valid             (bl_out_valid[3]),
        .bl_out_y                 (bl_out_y[3]),
        .bl_out_c                 (bl_out_c[3]),
        .st_busy                  (st_busy[3]),
        .st_block_toggle          (st_block_toggle[3]),
        .st_overrun_toggle        (st_overrun_toggle[3]),
        .stripe_fill_valid        (stripe_fill_valid[3]),
        .stripe_fill_kind         (stripe_fill_kind[3]),
        .stripe_fill_slot         (stripe_fill_slot[3]),
        .stripe_fill_word         (stripe_fill_word[3]),
        .stripe_fill_data         (stripe_fill_data[3]),
        .stripe_vec_prev_valid    (stripe_vec_prev_valid[3]),
        .stripe_vec_prev_block    (stripe_vec_prev_block[3]),
        .stripe_vec_prev_dx       (stripe_vec_prev_dx[3]),
        .stripe_vec_prev_dy       (stripe_vec_prev_dy[3]),
        .stripe_vec_prev_ok       (stripe_vec_prev_ok[3]),
        .stripe_blk_row_start     (stripe_blk_row_start[3]),
        .stripe_blk_row_buffer    (stripe_blk_row_buffer[3]),
        .stripe_blk_row_slot      (stripe_blk_row_slot[3]),
        .stripe_blk_field_start   (stripe_blk_field_start[3]),
        .stripe_blk_ref_valid     (stripe_blk_ref_valid[3]),
        .stripe_blk_abort         (stripe_blk_abort[3]),
        .stripe_bl_valid          (stripe_bl_valid[3]),
        .stripe_bl_sample         (stripe_bl_sample[3]),
        .stripe_bl_c2d            (stripe_bl_c2d[3]),
        .stripe_bl_pos            (stripe_bl_pos[3]),
        .stripe_bl_line           (stripe_bl_line[3]),
        .stripe_bl_buffer         (stripe_bl_buffer[3]),
        .stripe_bl_slot           (stripe_bl_slot[3]),
        .stripe_cfg_noise_floor   (stripe_cfg_noise_floor[3]),
        .stripe_cfg_rate_gain     (stripe_cfg_rate_gain[3]),
        .stripe_cfg_dist_shift    (stripe_cfg_dist_shift[3]),
        .stripe_cfg_nopenalty     (stripe_cfg_nopenalty[3]),
        .stripe_cfg_quad_cap      (stripe_cfg_quad_cap[3]),
        .stripe_cfg_en_3d         (stripe_cfg_en_3d[3]),
        .stripe_cfg_chroma_limit  (stripe_cfg_chroma_limit[3]),
        .stripe_vec_new_toggle    (stripe_vec_new_toggle[3]),
        .stripe_vec_new_block     (stripe_vec_new_block[3]),
        .stripe_vec_new_dx        (stripe_vec_new_dx[3]),
        .stripe_vec_new_dy        (stripe_vec_new_dy[3]),
        .stripe_vec_new_rating    (stripe_vec_new_rating[3]),
        .stripe_vec_new_ok        (stripe_vec_new_ok[3]),
        .stripe_bl_out_valid      (stripe_bl_out_valid[3]),
        .stripe_bl_out_y          (stripe_bl_out_y[3]),
        .stripe_bl_out_c          (stripe_bl_out_c[3]),
        .stripe_st_busy           (stripe_st_busy[3]),
        .stripe_st_block_toggle   (stripe_st_block_toggle[3]),
        .stripe_st_overrun_toggle (stripe_st_overrun_toggle[3])
    );

    jyc_stripe u_stripe0 (
        .clk_core          (clk_core),
        .clk_div2_en       (div2_en),
        .rst_n             (rst_core_n),
        .cg_enable         (run_enable),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (stripe_scan_in[0]),
        .scan_out          (stripe_scan_out[0]),
        .fill_valid        (stripe_fill_valid[0]),
        .fill_kind         (stripe_fill_kind[0]),
        .fill_slot         (stripe_fill_slot[0]),
        .fill_word         (stripe_fill_word[0]),
        .fill_data         (stripe_fill_data[0]),
        .vec_prev_valid    (stripe_vec_prev_valid[0]),
        .vec_prev_block    (stripe_vec_prev_block[0]),
        .vec_prev_dx       (stripe_vec_prev_dx[0]),
        .vec_prev_dy       (stripe_vec_prev_dy[0]),
        .vec_prev_ok       (stripe_vec_prev_ok[0]),
        .vec_new_toggle    (stripe_vec_new_toggle[0]),
        .vec_new_block     (stripe_vec_new_block[0]),
        .vec_new_dx        (stripe_vec_new_dx[0]),
        .vec_new_dy        (stripe_vec_new_dy[0]),
        .vec_new_rating    (stripe_vec_new_rating[0]),
        .vec_new_ok        (stripe_vec_new_ok[0]),
        .blk_row_start     (stripe_blk_row_start[0]),
        .blk_row_buffer    (stripe_blk_row_buffer[0]),
        .blk_row_slot      (stripe_blk_row_slot[0]),
        .blk_field_start   (stripe_blk_field_start[0]),
        .blk_ref_valid     (stripe_blk_ref_valid[0]),
        .blk_abort         (stripe_blk_abort[0]),
        .bl_valid          (stripe_bl_valid[0]),
        .bl_sample         (stripe_bl_sample[0]),
        .bl_c2d            (stripe_bl_c2d[0]),
        .bl_pos            (stripe_bl_pos[0]),
        .bl_line           (stripe_bl_line[0]),
        .bl_buffer         (stripe_bl_buffer[0]),
        .bl_slot           (stripe_bl_slot[0]),
        .bl_out_valid      (stripe_bl_out_valid[0]),
        .bl_out_y          (stripe_bl_out_y[0]),
        .bl_out_c          (stripe_bl_out_c[0]),
        .cfg_noise_floor   (stripe_cfg_noise_floor[0]),
        .cfg_rate_gain     (stripe_cfg_rate_gain[0]),
        .cfg_dist_shift    (stripe_cfg_dist_shift[0]),
        .cfg_nopenalty     (stripe_cfg_nopenalty[0]),
        .cfg_quad_cap      (stripe_cfg_quad_cap[0]),
        .cfg_en_3d         (stripe_cfg_en_3d[0]),
        .cfg_chroma_limit  (stripe_cfg_chroma_limit[0]),
        .st_busy           (stripe_st_busy[0]),
        .st_block_toggle   (stripe_st_block_toggle[0]),
        .st_overrun_toggle (stripe_st_overrun_toggle[0])
    );

    jyc_stripe u_stripe1 (
        .clk_core          (clk_core),
        .clk_div2_en       (div2_en),
        .rst_n             (rst_core_n),
        .cg_enable         (run_enable),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (stripe_scan_in[1]),
        .scan_out          (stripe_scan_out[1]),
        .fill_valid        (stripe_fill_valid[1]),
        .fill_kind         (stripe_fill_kind[1]),
        .fill_slot         (stripe_fill_slot[1]),
        .fill_word         (stripe_fill_word[1]),
        .fill_data         (stripe_fill_data[1]),
        .vec_prev_valid    (stripe_vec_prev_valid[1]),
        .vec_prev_block    (stripe_vec_prev_block[1]),
        .vec_prev_dx       (stripe_vec_prev_dx[1]),
        .vec_prev_dy       (stripe_vec_prev_dy[1]),
        .vec_prev_ok       (stripe_vec_prev_ok[1]),
        .vec_new_toggle    (stripe_vec_new_toggle[1]),
        .vec_new_block     (stripe_vec_new_block[1]),
        .vec_new_dx        (stripe_vec_new_dx[1]),
        .vec_new_dy        (stripe_vec_new_dy[1]),
        .vec_new_rating    (stripe_vec_new_rating[1]),
        .vec_new_ok        (stripe_vec_new_ok[1]),
        .blk_row_start     (stripe_blk_row_start[1]),
        .blk_row_buffer    (stripe_blk_row_buffer[1]),
        .blk_row_slot      (stripe_blk_row_slot[1]),
        .blk_field_start   (stripe_blk_field_start[1]),
        .blk_ref_valid     (stripe_blk_ref_valid[1]),
        .blk_abort         (stripe_blk_abort[1]),
        .bl_valid          (stripe_bl_valid[1]),
        .bl_sample         (stripe_bl_sample[1]),
        .bl_c2d            (stripe_bl_c2d[1]),
        .bl_pos            (stripe_bl_pos[1]),
        .bl_line           (stripe_bl_line[1]),
        .bl_buffer         (stripe_bl_buffer[1]),
        .bl_slot           (stripe_bl_slot[1]),
        .bl_out_valid      (stripe_bl_out_valid[1]),
        .bl_out_y          (stripe_bl_out_y[1]),
        .bl_out_c          (stripe_bl_out_c[1]),
        .cfg_noise_floor   (stripe_cfg_noise_floor[1]),
        .cfg_rate_gain     (stripe_cfg_rate_gain[1]),
        .cfg_dist_shift    (stripe_cfg_dist_shift[1]),
        .cfg_nopenalty     (stripe_cfg_nopenalty[1]),
        .cfg_quad_cap      (stripe_cfg_quad_cap[1]),
        .cfg_en_3d         (stripe_cfg_en_3d[1]),
        .cfg_chroma_limit  (stripe_cfg_chroma_limit[1]),
        .st_busy           (stripe_st_busy[1]),
        .st_block_toggle   (stripe_st_block_toggle[1]),
        .st_overrun_toggle (stripe_st_overrun_toggle[1])
    );

    jyc_stripe u_stripe2 (
        .clk_core          (clk_core),
        .clk_div2_en       (div2_en),
        .rst_n             (rst_core_n),
        .cg_enable         (run_enable),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (stripe_scan_in[2]),
        .scan_out          (stripe_scan_out[2]),
        .fill_valid        (stripe_fill_valid[2]),
        .fill_kind         (stripe_fill_kind[2]),
        .fill_slot         (stripe_fill_slot[2]),
        .fill_word         (stripe_fill_word[2]),
        .fill_data         (stripe_fill_data[2]),
        .vec_prev_valid    (stripe_vec_prev_valid[2]),
        .vec_prev_block    (stripe_vec_prev_block[2]),
        .vec_prev_dx       (stripe_vec_prev_dx[2]),
        .vec_prev_dy       (stripe_vec_prev_dy[2]),
        .vec_prev_ok       (stripe_vec_prev_ok[2]),
        .vec_new_toggle    (stripe_vec_new_toggle[2]),
        .vec_new_block     (stripe_vec_new_block[2]),
        .vec_new_dx        (stripe_vec_new_dx[2]),
        .vec_new_dy        (stripe_vec_new_dy[2]),
        .vec_new_rating    (stripe_vec_new_rating[2]),
        .vec_new_ok        (stripe_vec_new_ok[2]),
        .blk_row_start     (stripe_blk_row_start[2]),
        .blk_row_buffer    (stripe_blk_row_buffer[2]),
        .blk_row_slot      (stripe_blk_row_slot[2]),
        .blk_field_start   (stripe_blk_field_start[2]),
        .blk_ref_valid     (stripe_blk_ref_valid[2]),
        .blk_abort         (stripe_blk_abort[2]),
        .bl_valid          (stripe_bl_valid[2]),
        .bl_sample         (stripe_bl_sample[2]),
        .bl_c2d            (stripe_bl_c2d[2]),
        .bl_pos            (stripe_bl_pos[2]),
        .bl_line           (stripe_bl_line[2]),
        .bl_buffer         (stripe_bl_buffer[2]),
        .bl_slot           (stripe_bl_slot[2]),
        .bl_out_valid      (stripe_bl_out_valid[2]),
        .bl_out_y          (stripe_bl_out_y[2]),
        .bl_out_c          (stripe_bl_out_c[2]),
        .cfg_noise_floor   (stripe_cfg_noise_floor[2]),
        .cfg_rate_gain     (stripe_cfg_rate_gain[2]),
        .cfg_dist_shift    (stripe_cfg_dist_shift[2]),
        .cfg_nopenalty     (stripe_cfg_nopenalty[2]),
        .cfg_quad_cap      (stripe_cfg_quad_cap[2]),
        .cfg_en_3d         (stripe_cfg_en_3d[2]),
        .cfg_chroma_limit  (stripe_cfg_chroma_limit[2]),
        .st_busy           (stripe_st_busy[2]),
        .st_block_toggle   (stripe_st_block_toggle[2]),
        .st_overrun_toggle (stripe_st_overrun_toggle[2])
    );

    jyc_stripe u_stripe3 (
        .clk_core          (clk_core),
        .clk_div2_en       (div2_en),
        .rst_n             (rst_core_n),
        .cg_enable         (run_enable),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (stripe_scan_in[3]),
        .scan_out          (stripe_scan_out[3]),
        .fill_valid        (stripe_fill_valid[3]),
        .fill_kind         (stripe_fill_kind[3]),
        .fill_slot         (stripe_fill_slot[3]),
        .fill_word         (stripe_fill_word[3]),
        .fill_data         (stripe_fill_data[3]),
        .vec_prev_valid    (stripe_vec_prev_valid[3]),
        .vec_prev_block    (stripe_vec_prev_block[3]),
        .vec_prev_dx       (stripe_vec_prev_dx[3]),
        .vec_prev_dy       (stripe_vec_prev_dy[3]),
        .vec_prev_ok       (stripe_vec_prev_ok[3]),
        .vec_new_toggle    (stripe_vec_new_toggle[3]),
        .vec_new_block     (stripe_vec_new_block[3]),
        .vec_new_dx        (stripe_vec_new_dx[3]),
        .vec_new_dy        (stripe_vec_new_dy[3]),
        .vec_new_rating    (stripe_vec_new_rating[3]),
        .vec_new_ok        (stripe_vec_new_ok[3]),
        .blk_row_start     (stripe_blk_row_start[3]),
        .blk_row_buffer    (stripe_blk_row_buffer[3]),
        .blk_row_slot      (stripe_blk_row_slot[3]),
        .blk_field_start   (stripe_blk_field_start[3]),
        .blk_ref_valid     (stripe_blk_ref_valid[3]),
        .blk_abort         (stripe_blk_abort[3]),
        .bl_valid          (stripe_bl_valid[3]),
        .bl_sample         (stripe_bl_sample[3]),
        .bl_c2d            (stripe_bl_c2d[3]),
        .bl_pos            (stripe_bl_pos[3]),
        .bl_line           (stripe_bl_line[3]),
        .bl_buffer         (stripe_bl_buffer[3]),
        .bl_slot           (stripe_bl_slot[3]),
        .bl_out_valid      (stripe_bl_out_valid[3]),
        .bl_out_y          (stripe_bl_out_y[3]),
        .bl_out_c          (stripe_bl_out_c[3]),
        .cfg_noise_floor   (stripe_cfg_noise_floor[3]),
        .cfg_rate_gain     (stripe_cfg_rate_gain[3]),
        .cfg_dist_shift    (stripe_cfg_dist_shift[3]),
        .cfg_nopenalty     (stripe_cfg_nopenalty[3]),
        .cfg_quad_cap      (stripe_cfg_quad_cap[3]),
        .cfg_en_3d         (stripe_cfg_en_3d[3]),
        .cfg_chroma_limit  (stripe_cfg_chroma_limit[3]),
        .st_busy           (stripe_st_busy[3]),
        .st_block_toggle   (stripe_st_block_toggle[3]),
        .st_overrun_toggle (stripe_st_overrun_toggle[3])
    );

endmodule
