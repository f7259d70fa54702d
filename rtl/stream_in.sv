// Composite input, in-band packets and packing of the stream into DRAM words.
// The port stage runs on ungated clk_core. It decides on every record five cycles after
// the port register, so that a field mark which ends an idle period meets restart already
// low, and hands accepted records to clk_div4 with a toggle. On clk_div4 the records pass
// the packet parser, and we pack five of them into each DRAM word and tell the scheduler
// about every word, every finished line and the start and active end of every field.
module stream_in (
    input  logic        clk_core,
    input  logic        clk_div4,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,

    input  logic [9:0]  cin_sample,
    input  logic [1:0]  cin_tag,
    input  logic        cin_valid,
    input  logic        cin_line,
    input  logic        cin_field,
    input  logic        cin_odd,
    output logic        cin_valid_q,
    output logic        cin_field_q,
    output logic        release_pulse,

    output logic        reg_write,
    output logic        reg_read,
    output logic [1:0]  reg_bank,
    output logic [3:0]  reg_index,
    output logic [15:0] reg_wdata,
    output logic        malformed,
    output logic        field_parsed,
    input  logic [15:0] reg_rdata,

    input  logic [15:0] noise_floor,
    input  logic [2:0]  rate_gain,
    input  logic [3:0]  dist_shift,
    input  logic [3:0]  nopenalty,
    output logic [15:0] cfg_noise_floor,
    output logic [2:0]  cfg_rate_gain,
    output logic [3:0]  cfg_dist_shift,
    output logic [3:0]  cfg_nopenalty,

    output logic        wr_toggle,
    output logic [1:0]  wr_field,
    output logic [8:0]  wr_line,
    output logic [7:0]  wr_word,
    output logic [63:0] wr_data,

    output logic        ld_toggle,
    output logic [8:0]  ld_line,
    output logic        ld_active,
    output logic [8:0]  ld_active_index,

    output logic        fd_toggle,
    output logic        fd_valid,
    output logic [1:0]  fd_field,
    output logic [8:0]  fd_count,

    output logic        fs_toggle
);

    localparam logic [1:0] TAG_ACTIVE   = 2'd2;
    localparam logic [3:0] RELEASE_LINE = 4'd8;

    // Record layout {odd, field, line, tag[1:0], sample[9:0]}
    localparam int FIELD = 13;
    localparam int LINE  = 12;

    logic [14:0] port_record;
    logic [3:0]  valid_delay;
    logic        decide;
    logic        running;
    logic [3:0]  line_count;
    logic [3:0]  line_count_next;
    logic        accept;
    logic [14:0] handoff_record;
    logic        handoff_toggle;
    logic        handoff_seen;
    logic        parse_valid;

    logic        parsed_valid;
    logic [14:0] parsed_record;
    logic        skid_valid;
    logic [14:0] skid_record;
    logic        ld_pending;
    logic        fd_pending;
    logic        fs_pending;
    logic        busy;
    logic        take;
    logic [14:0] record;
    logic        record_active;

    logic        open;
    logic [1:0]  field_number;
    logic [8:0]  line_number;
    logic [2:0]  word_fill;
    logic [7:0]  word_index;
    logic [4:0][11:0] word_slot;
    logic        line_active;
    logic [8:0]  active_count;
    logic [8:0]  active_after;
    logic        seen_active;
    logic        fd_sent;

    logic        closing;
    logic        word_full;
    logic        field_mark;
    logic        field_end;
    logic        first_in_field;
    logic [63:0] word_data;

    logic        pack;
    logic        word_send;
    logic        line_send;
    logic        field_send;
    logic        settings_clk;
    logic        word_clk;
    logic        line_clk;
    logic        field_clk;

    // Port registers
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            cin_valid_q <= 1'b0;
            port_record <= '0;
        end else begin
            cin_valid_q <= cin_valid;
            if (cin_valid) begin
                port_record <= {cin_odd, cin_field, cin_line | cin_field, cin_tag, cin_sample};
            end
        end
    end

    assign cin_field_q = port_record[FIELD];

    // Acceptance
    // activity_mon drops restart at most four cycles after a waking mark reaches the port
    // register, so the decision waits five cycles. Records are eight apart, so the port
    // register still holds the record then.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[2:0], cin_valid_q};
        end
    end

    assign decide = valid_delay[3];
    assign accept = decide & !restart & (running | port_record[FIELD]);

    always_comb begin
        if (!running) begin
            line_count_next = 4'd0;
        end else if (port_record[LINE] && line_count != RELEASE_LINE) begin
            line_count_next = line_count + 4'd1;
        end else begin
            line_count_next = line_count;
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            line_count     <= 4'd0;
            release_pulse  <= 1'b0;
            handoff_toggle <= 1'b0;
            handoff_record <= '0;
        end else begin
            release_pulse <= accept & (line_count_next == RELEASE_LINE);
            if (restart) begin
                running <= 1'b0;
            end else if (accept) begin
                running        <= 1'b1;
                line_count     <= line_count_next;
                handoff_record <= port_record;
                handoff_toggle <= !handoff_toggle;
            end
        end
    end

    // Handoff to clk_div4
    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            handoff_seen <= 1'b0;
        end else begin
            handoff_seen <= handoff_toggle;
        end
    end

    assign parse_valid = (handoff_toggle != handoff_seen) & !restart;

    packet_parser u_parser (
        .clk          (clk_div4),
        .rst_n        (rst_n),
        .restart      (restart),
        .in_valid     (parse_valid),
        .in_record    (handoff_record),
        .out_valid    (parsed_valid),
        .out_record   (parsed_record),
        .reg_write    (reg_write),
        .reg_read     (reg_read),
        .reg_bank     (reg_bank),
        .reg_index    (reg_index),
        .reg_wdata    (reg_wdata),
        .malformed    (malformed),
        .field_parsed (field_parsed),
        .reg_rdata    (reg_rdata)
    );

    // Record queue
    // After its word, a line start can raise two more events and a field mark three, sent
    // one per cycle, so a record that arrives meanwhile waits in the skid register.
    assign busy   = ld_pending | fd_pending | fs_pending;
    assign take   = (skid_valid | parsed_valid) & !busy & !restart;
    assign record = skid_valid ? skid_record : parsed_record;

    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid  <= 1'b0;
            skid_record <= '0;
        end else if (restart) begin
            skid_valid <= 1'b0;
        end else if (parsed_valid && (busy || skid_valid)) begin
            skid_valid  <= 1'b1;
            skid_record <= parsed_record;
        end else if (take) begin
            skid_valid <= 1'b0;
        end
    end

    // Record classes
    assign field_mark     = record[FIELD];
    assign closing        = open & record[LINE];
    assign word_full      = open & !record[LINE] & (word_fill == 3'd5);
    assign record_active  = (record[11:10] == TAG_ACTIVE) & (open | field_mark);
    assign active_after   = active_count + {8'd0, line_active};
    assign field_end      = closing & !fd_sent & (field_mark | (seen_active & !line_active));
    assign first_in_field = record_active & (field_mark | !seen_active);

    // Word being closed
    always_comb begin
        word_data        = '0;
        word_data[63]    = (line_number == 9'd0);
        word_data[62:60] = closing ? word_fill : 3'd0;
        for (int e = 0; e < 5; e++) begin
            if (e < word_fill) begin
                word_data[12*e +: 12] = word_slot[e];
            end
        end
    end

    // Packing
    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            open         <= 1'b0;
            field_number <= 2'd0;
            line_number  <= 9'd0;
            word_fill    <= 3'd0;
            word_index   <= 8'd0;
            line_active  <= 1'b0;
            active_count <= 9'd0;
            seen_active  <= 1'b0;
            fd_sent      <= 1'b0;
        end else if (restart) begin
            open <= 1'b0;
        end else if (take && (open || field_mark)) begin
            if (record[LINE]) begin
                word_fill    <= 3'd1;
                word_index   <= 8'd0;
                line_active  <= record_active;
                line_number  <= field_mark ? 9'd0 : line_number + 9'd1;
                active_count <= active_after;
                fd_sent      <= fd_sent | field_end;
            end else if (word_full) begin
                word_fill   <= 3'd1;
                word_index  <= word_index + 8'd1;
                line_active <= line_active | record_active;
            end else begin
                word_fill   <= word_fill + 3'd1;
                line_active <= line_active | record_active;
            end

            if (field_mark) begin
                open         <= 1'b1;
                field_number <= open ? field_number + 2'd1 : 2'd0;
                active_count <= 9'd0;
                seen_active  <= record_active;
                fd_sent      <= 1'b0;
            end else if (record_active) begin
                seen_active <= 1'b1;
            end
        end
    end

    // Word slots, one gate a slot
    assign pack = take & (open | field_mark);

    for (genvar e = 0; e < 5; e++) begin : g_slot
        logic slot_load;
        logic slot_clk;

        if (e == 0) begin : g_first
            assign slot_load = pack & (record[LINE] | word_full | (word_fill == 3'd0));
        end else begin : g_next
            assign slot_load = pack & !record[LINE] & !word_full & (word_fill == 3'(e));
        end

        fine_gate u_fg_word_slot (
            .clk     (clk_div4),
            .enable  (slot_load),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            word_slot[e] <= record[11:0];
        end
    end

    // Search settings of the field
    fine_gate u_fg_search_settings (
        .clk     (clk_div4),
        .enable  (take & first_in_field | !rst_n),
        .scan_en (scan_en),
        .gclk    (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_noise_floor <= 16'h0100;
            cfg_rate_gain   <= 3'd3;
            cfg_dist_shift  <= 4'd1;
            cfg_nopenalty   <= 4'd4;
        end else begin
            cfg_noise_floor <= noise_floor;
            cfg_rate_gain   <= rate_gain;
            cfg_dist_shift  <= dist_shift;
            cfg_nopenalty   <= nopenalty;
        end
    end

    // Scheduler events
    // The word goes out with the record that closes it. Line done, field done and field
    // start follow in that order on the next cycles, and their fields are loaded with the
    // record, one cycle or more before their toggle.
    // take is low under restart, so the three gated groups hold through it.
    assign word_send  = take & (closing | word_full);
    assign line_send  = take & closing;
    assign field_send = take & field_end;

    fine_gate u_fg_word_event (
        .clk     (clk_div4),
        .enable  (word_send | !rst_n),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_toggle <= 1'b0;
            wr_field  <= 2'd0;
            wr_line   <= 9'd0;
            wr_word   <= 8'd0;
            wr_data   <= '0;
        end else begin
            wr_toggle <= !wr_toggle;
            wr_field  <= field_number;
            wr_line   <= line_number;
            wr_word   <= word_index;
            wr_data   <= word_data;
        end
    end

    fine_gate u_fg_line_event (
        .clk     (clk_div4),
        .enable  (line_send | !rst_n),
        .scan_en (scan_en),
        .gclk    (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            ld_line         <= 9'd0;
            ld_active       <= 1'b0;
            ld_active_index <= 9'd0;
        end else begin
            ld_line         <= line_number;
            ld_active       <= line_active;
            ld_active_index <= active_count;
        end
    end

    // The field end of a field before a restart must not reach the output path, whose field
    // numbers start again at 0, so the event is withdrawn at a restart.
    fine_gate u_fg_field_event (
        .clk     (clk_div4),
        .enable  (field_send | restart | !rst_n),
        .scan_en (scan_en),
        .gclk    (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
            fd_valid <= 1'b0;
            fd_field <= 2'd0;
            fd_count <= 9'd0;
        end else if (restart) begin
            fd_valid <= 1'b0;
        end else begin
            fd_valid <= 1'b1;
            fd_field <= field_number;
            fd_count <= active_after;
        end
    end

    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            ld_toggle  <= 1'b0;
            ld_pending <= 1'b0;
            fd_toggle  <= 1'b0;
            fd_pending <= 1'b0;
            fs_toggle  <= 1'b0;
            fs_pending <= 1'b0;
        end else if (restart) begin
            ld_pending <= 1'b0;
            fd_pending <= 1'b0;
            fs_pending <= 1'b0;
        end else if (take) begin
            if (closing) begin
                ld_pending <= 1'b1;
            end

            if (field_end) begin
                fd_pending <= 1'b1;
            end

            if (field_mark) begin
                fs_pending <= 1'b1;
            end
        end else if (ld_pending) begin
            ld_pending <= 1'b0;
            ld_toggle  <= !ld_toggle;
        end else if (fd_pending) begin
            fd_pending <= 1'b0;
            fd_toggle  <= !fd_toggle;
        end else if (fs_pending) begin
            fs_pending <= 1'b0;
            fs_toggle  <= !fs_toggle;
        end
    end

    // Checks
    assert property (@(posedge clk_div4) disable iff (!rst_n || restart)
                     !(parsed_valid && busy && skid_valid))
        else $error("stream_in: record queue overflow");

endmodule
