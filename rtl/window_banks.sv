// Window banks of one stripe
//
// The four banks share a fixed frame of 16 core cycles. Cycles 0 to 14 carry the
// search reads, and cycle 15 carries the fetch read in even frames and the pending
// fill words in odd frames. A read clocks all four banks, so the capture flops hold 24
// consecutive samples of one line. In the next cycle we rotate them into the segment
// the reader asked for, which leaves here from registers.
module window_banks #(
    parameter int SEGMENT = 18
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    output logic                    search_slot_next,
    output logic                    fetch_slot_next,
    output logic                    frame_start_next,

    input  logic                    fill_write,
    input  logic                    fill_kind,
    input  logic [4:0]              fill_slot,
    input  logic [5:0]              fill_word,
    input  logic [63:0]             fill_data,

    input  logic                    search_read,
    input  logic [7:0]              search_row,
    input  logic [7:0]              search_row_next,
    input  logic [1:0]              search_bank_first,
    input  logic [4:0]              search_rotate,

    input  logic                    fetch_read,
    input  logic [7:0]              fetch_row,
    input  logic [7:0]              fetch_row_next,
    input  logic [1:0]              fetch_bank_first,
    input  logic [4:0]              fetch_rotate,

    output logic [SEGMENT-1:0][9:0] segment
);

    localparam logic [1:0] OWNER_NONE   = 2'd0;
    localparam logic [1:0] OWNER_SEARCH = 2'd1;
    localparam logic [1:0] OWNER_FETCH  = 2'd2;
    localparam logic [1:0] OWNER_FILL   = 2'd3;

    logic [3:0]  frame_cycle;
    logic        frame_odd;
    logic        fill_slot_next;

    logic [3:0]  pending_valid;
    logic [7:0]  pending_row [4];
    logic [63:0] pending_data [4];

    logic [1:0]  fill_bank;
    logic [7:0]  fill_row;
    logic [5:0]  current_word;

    logic        read_request;
    logic [7:0]  read_row;
    logic [7:0]  read_row_next;
    logic [1:0]  read_bank_first;
    logic [4:0]  read_rotate;

    logic [3:0]  bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address [4];
    logic [63:0] bank_read_data [4];
    logic [1:0]  pin_owner;

    logic [4:0]  rotate_pins;
    logic [4:0]  rotate_access;
    logic [1:0]  rotate_word;
    logic [2:0]  rotate_shift;
    logic [1:0]  word_bank [4];
    logic [5:0]  shift_select;
    logic        capture_load;
    logic        segment_load;
    logic [59:0] capture [4];
    logic [59:0] ordered [4];
    logic [23:0][9:0] line_samples;
    logic [SEGMENT-1:0][9:0] aligned;

    // Gated clocks
    logic        gclk_address;
    logic        gclk_capture;
    logic        gclk_segment;

    // Slot frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycle <= '0;
            frame_odd   <= 1'b0;
        end else begin
            frame_cycle <= frame_cycle + 4'd1;
            if (frame_cycle == 4'd15) begin
                frame_odd <= !frame_odd;
            end
        end
    end

    assign search_slot_next = frame_cycle != 4'd14;
    assign fetch_slot_next  = frame_cycle == 4'd14 && !frame_odd;
    assign fill_slot_next   = frame_cycle == 4'd14 && frame_odd;
    assign frame_start_next = frame_cycle == 4'd15;

    // Fill word placement
    assign current_word = fill_word - 6'd2;

    always_comb begin
        if (fill_kind) begin
            fill_bank = current_word[1:0];
            fill_row  = 8'd180 + {fill_slot, 3'b000} + {3'b000, fill_slot} + {4'b0000, current_word[5:2]};
        end else begin
            fill_bank = fill_word[1:0];
            fill_row  = {fill_slot, 3'b000} + {2'b00, fill_slot, 1'b0} + {4'b0000, fill_word[5:2]};
        end
    end

    // One pending word per bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= '0;
        end else begin
            for (int j = 0; j < 4; j++) begin
                if (fill_write && fill_bank == 2'(j)) begin
                    pending_valid[j] <= 1'b1;
                end else if (fill_slot_next) begin
                    pending_valid[j] <= 1'b0;
                end
            end
            if (fill_write) begin
                assert (!pending_valid[fill_bank])
                    else $error("fill word for bank %0d while one is pending", fill_bank);
            end
        end
    end

    for (genvar j = 0; j < 4; j++) begin : g_pending
        logic        gclk_pending;
        logic [7:0]  row;
        logic [63:0] data;

        fine_gate u_fg_pending (
            .clk     (clk),
            .enable  (fill_write && fill_bank == 2'(j)),
            .scan_en (scan_en),
            .gclk    (gclk_pending)
        );

        always_ff @(posedge gclk_pending) begin
            row  <= fill_row;
            data <= fill_data;
        end

        assign pending_row[j]  = row;
        assign pending_data[j] = data;
    end

    // Read request of the next cycle. Banks before the first bank read the next row,
    // which the requesters compute from their registers, so that no carry chain
    // follows the late fetch decision.
    assign read_request    = search_read || fetch_read;
    assign read_row        = fetch_read ? fetch_row : search_row;
    assign read_row_next   = fetch_read ? fetch_row_next : search_row_next;
    assign read_bank_first = fetch_read ? fetch_bank_first : search_bank_first;
    assign read_rotate     = fetch_read ? fetch_rotate : search_rotate;

    // Bank addresses and the rotation of the read
    // No reset: the enables are cleared by reset, so an address is never used before it is
    // loaded, and the reset tree stays out of the channels between the banks. The gate opens
    // for every access, so an address that a bank will use is always fresh.
    fine_gate u_fg_address (
        .clk     (clk),
        .enable  (fill_slot_next || read_request || !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_address)
    );

    always_ff @(posedge gclk_address) begin
        for (int j = 0; j < 4; j++) begin
            if (fill_slot_next) begin
                bank_address[j] <= pending_row[j];
            end else begin
                bank_address[j] <= (2'(j) < read_bank_first) ? read_row_next : read_row;
            end
        end
    end

    always_ff @(posedge gclk_address or negedge rst_n) begin
        if (!rst_n) begin
            rotate_pins <= '0;
        end else begin
            rotate_pins <= read_rotate;
        end
    end

    // Bank pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write  <= 1'b0;
            pin_owner   <= OWNER_NONE;
        end else begin
            if (fill_slot_next) begin
                bank_enable <= pending_valid;
                bank_write  <= 1'b1;
                pin_owner   <= OWNER_FILL;
            end else begin
                bank_enable <= {4{read_request}};
                bank_write  <= 1'b0;
                pin_owner   <= fetch_read ? OWNER_FETCH : (search_read ? OWNER_SEARCH : OWNER_NONE);
            end

            assert (!search_read || search_slot_next)
                else $error("search read requested outside the search slots");
            assert (!fetch_read || fetch_slot_next)
                else $error("fetch read requested outside the fetch slot");

            // Bank slot ownership, checked at the pins
            if (bank_enable != 4'b0000) begin
                case (pin_owner)
                    OWNER_SEARCH: assert (frame_cycle <= 4'd14 && !bank_write)
                        else $error("search read at frame cycle %0d", frame_cycle);
                    OWNER_FETCH: assert (frame_cycle == 4'd15 && !frame_odd && !bank_write)
                        else $error("fetch read at frame cycle %0d, odd %0d", frame_cycle, frame_odd);
                    OWNER_FILL: assert (frame_cycle == 4'd15 && frame_odd && bank_write)
                        else $error("fill write at frame cycle %0d, odd %0d", frame_cycle, frame_odd);
                    default: assert (1'b0) else $error("bank enabled without an owner");
                endcase
            end
        end
    end

    // Banks
    sram_256x64 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write),
        .address    (bank_address[0]),
        .write_data (pending_data[0]),
        .read_data  (bank_read_data[0])
    );

    sram_256x64 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write),
        .address    (bank_address[1]),
        .write_data (pending_data[1]),
        .read_data  (bank_read_data[1])
    );

    sram_256x64 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write),
        .address    (bank_address[2]),
        .write_data (pending_data[2]),
        .read_data  (bank_read_data[2])
    );

    sram_256x64 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write),
        .address    (bank_address[3]),
        .write_data (pending_data[3]),
        .read_data  (bank_read_data[3])
    );

    // Read in flight after the bank clock
    // Capture and segment load only in the two cycles after a bank read. Both readers take
    // the segment only behind a read of their own, so what the banks show after a write or
    // with no access is never used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_load <= 1'b0;
            segment_load <= 1'b0;
        end else begin
            capture_load <= bank_enable[0] && !bank_write;
            segment_load <= capture_load;
        end
    end

    // Capture at the bank pins
    fine_gate u_fg_capture (
        .clk     (clk),
        .enable  (capture_load | !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk_capture)
    );

    always_ff @(posedge gclk_capture) begin
        for (int j = 0; j < 4; j++) begin
            capture[j] <= bank_read_data[j][59:0];
        end
    end

    // Rotation as bank order and sample shift, decoded while the banks are read
    always_comb begin
        if (rotate_access >= 5'd18) begin
            rotate_word = 2'd3;
        end else if (rotate_access >= 5'd12) begin
            rotate_word = 2'd2;
        end else if (rotate_access >= 5'd6) begin
            rotate_word = 2'd1;
        end else begin
            rotate_word = 2'd0;
        end
        rotate_shift = 3'(rotate_access - {rotate_word, 2'b00} - {1'b0, rotate_word, 1'b0});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_access <= '0;
        end else begin
            rotate_access <= rotate_pins;
        end
    end

    always_ff @(posedge gclk_capture or negedge rst_n) begin
        if (!rst_n) begin
            shift_select <= 6'b000001;
            for (int i = 0; i < 4; i++) begin
                word_bank[i] <= 2'(i);
            end
        end else begin
            shift_select <= 6'b000001 << rotate_shift;
            for (int i = 0; i < 4; i++) begin
                word_bank[i] <= rotate_word + 2'(i);
            end
        end
    end

    // Segment alignment. Each word of the line has its own bank select, which keeps
    // the select fanout to one word.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            ordered[i] = capture[word_bank[i]];
        end

        for (int n = 0; n < 24; n++) begin
            line_samples[n] = ordered[n / 6][10 * (n % 6) +: 10];
        end

        for (int j = 0; j < SEGMENT; j++) begin
            aligned[j] = '0;
            for (int k = 0; k < 6; k++) begin
                if (j + k < 24) begin
                    aligned[j] = aligned[j] | ({10{shift_select[k]}} & line_samples[j + k]);
                end
            end
        end
    end

    fine_gate u_fg_segment (
        .clk     (clk),
        .enable  (segment_load),
        .scan_en (scan_en),
        .gclk    (gclk_segment)
    );

    always_ff @(posedge gclk_segment) begin
        segment <= aligned;
    end

endmodule
