// Four banks of sixteen 16-bit registers on clk_div4. An access is decoded over two
// cycles. The first registers the bank as a one-hot select, and the second decodes the
// register, applies a write or a clear-on-read, and loads the read-back through a
// two-level mux (register within each bank, then bank).
module regfile #(
    parameter int LANES = 16
) (
    input  logic        clk_div4,
    input  logic        rst_n,
    input  logic        clk_mem,
    input  logic        rst_mem_n,
    input  logic        scan_en,

    input  logic        reg_write,
    input  logic        reg_read,
    input  logic [1:0]  reg_bank,
    input  logic [3:0]  reg_index,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,

    output logic        en_3d,
    output logic        idle_enable,
    output logic [15:0] noise_floor,
    output logic [2:0]  rate_gain,
    output logic [3:0]  dist_shift,
    output logic [3:0]  nopenalty,
    output logic [4:0]  quad_cap,
    output logic [10:0] comb_threshold,
    output logic [10:0] chroma_limit,
    output logic [4:0]  mem_base,
    output logic [3:0]  mem_outstanding,
    output logic [4:0]  mem_base_mem,
    output logic [3:0]  mem_outstanding_mem,

    input  logic        underrun_toggle,
    input  logic [3:0]  overrun_toggle,
    input  logic        port_down,
    input  logic        malformed,
    input  logic        field_parsed,
    input  logic        block_toggle,
    input  logic        busy,

    input  logic        ref_valid,
    input  logic        port_up,
    input  logic        locked,
    input  logic        search_busy
);

    localparam logic [3:0] VERSION = 4'd3;

    logic        access_write;
    logic        access_read;
    logic [3:0]  access_bank;

    logic [15:0] scratch;
    logic [5:0]  flags;
    logic [15:0] perf_blocks;
    logic [15:0] perf_busy;
    logic [15:0] perf_fields;

    logic        underrun_seen;
    logic [3:0]  overrun_seen;
    logic        block_seen;
    logic [1:0]  frame;
    logic        ref_valid_seen;

    logic        underrun_event;
    logic        overrun_event;
    logic        field_event;
    logic        block_event;
    logic        busy_event;
    logic        ref_lost_event;

    logic [15:0] index_select;
    logic [15:0] write_bank0;
    logic [15:0] write_bank1;
    logic [15:0] write_bank2;
    logic [15:0] write_bank3;
    logic [15:0] read_bank3;

    logic [15:0] bank0_value;
    logic [15:0] bank1_value;
    logic [15:0] bank2_value;
    logic [15:0] bank3_value;

    logic        bank0_clk;
    logic        bank1_clk;
    logic        bank3_clk;
    logic        read_clk;

    // Decode, first cycle
    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_read  <= 1'b0;
            access_bank  <= 4'd0;
        end else begin
            access_write <= reg_write;
            access_read  <= reg_read;
            access_bank  <= 4'b0001 << reg_bank;
        end
    end

    // Decode, second cycle
    // reg_index and reg_wdata come straight from the packet parser, which holds them
    // through the cycle after a strobe.
    assign index_select = 16'd1 << reg_index;
    assign write_bank0  = {16{access_write & access_bank[0]}} & index_select;
    assign write_bank1  = {16{access_write & access_bank[1]}} & index_select;
    assign write_bank2  = {16{access_write & access_bank[2]}} & index_select;
    assign write_bank3  = {16{access_write & access_bank[3]}} & index_select;
    assign read_bank3   = {16{access_read & access_bank[3]}} & index_select;

    // Hardware events
    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            underrun_seen <= 1'b0;
            overrun_seen  <= 4'd0;
            block_seen    <= 1'b0;
            frame         <= 2'd0;
            ref_valid_seen <= 1'b0;
        end else begin
            underrun_seen <= underrun_toggle;
            overrun_seen  <= overrun_toggle;
            block_seen    <= block_toggle;
            frame         <= frame + 2'd1;
            ref_valid_seen <= ref_valid;
        end
    end

    assign underrun_event = underrun_toggle ^ underrun_seen;
    assign overrun_event  = |(overrun_toggle ^ overrun_seen);
    // A field mark comes from the packet parser one cycle before a write strobed at the same
    // point would apply, so FIELD and PERF_FIELDS take it in stream order with the packets.
    assign field_event    = field_parsed;
    assign block_event    = block_toggle ^ block_seen;

    // ref_valid comes from clk_div2 registers of the scheduler, whose edges include ours.
    // Its copy clears with rst_n, so a reset by itself sets no REF_LOST.
    assign ref_lost_event = ref_valid_seen & ~ref_valid;

    // Four clk_div4 cycles make one frame of 16 core cycles, sampled once in its last cycle
    assign busy_event = busy & (&frame);

    // Bank 0
    fine_gate u_fg_bank0 (
        .clk     (clk_div4),
        .enable  (access_write & access_bank[0] | !rst_n),
        .scan_en (scan_en),
        .gclk    (bank0_clk)
    );

    always_ff @(posedge bank0_clk or negedge rst_n) begin
        if (!rst_n) begin
            en_3d       <= 1'b1;
            idle_enable <= 1'b1;
            scratch     <= 16'h0000;
        end else begin
            if (write_bank0[0]) begin
                en_3d       <= reg_wdata[0];
                idle_enable <= reg_wdata[1];
            end
            if (write_bank0[2]) begin
                scratch <= reg_wdata;
            end
        end
    end

    // Bank 1
    fine_gate u_fg_bank1 (
        .clk     (clk_div4),
        .enable  (access_write & access_bank[1] | !rst_n),
        .scan_en (scan_en),
        .gclk    (bank1_clk)
    );

    always_ff @(posedge bank1_clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_floor    <= 16'h0100;
            rate_gain      <= 3'd3;
            dist_shift     <= 4'd1;
            nopenalty      <= 4'd4;
            quad_cap       <= 5'd8;
            comb_threshold <= 11'h040;
            chroma_limit   <= 11'h020;
        end else begin
            if (write_bank1[0]) begin
                noise_floor <= reg_wdata;
            end
            if (write_bank1[1]) begin
                rate_gain <= reg_wdata[2:0];
            end
            if (write_bank1[2]) begin
                dist_shift <= reg_wdata[3:0];
                nopenalty  <= reg_wdata[7:4];
            end
            if (write_bank1[3]) begin
                quad_cap <= reg_wdata[4:0];
            end
            if (write_bank1[4]) begin
                comb_threshold <= reg_wdata[10:0];
            end
            if (write_bank1[5]) begin
                chroma_limit <= reg_wdata[10:0];
            end
        end
    end

    // Bank 2, write one to clear with a hardware set winning
    // port_down comes from the idle monitor, which holds it for whole clk_div4 cycles.
    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 6'd0;
        end else begin
            flags <= (flags & ~(reg_wdata[5:0] & {6{write_bank2[1]}}))
                   | {ref_lost_event, field_event, malformed, port_down, overrun_event, underrun_event};
        end
    end

    // Bank 3
    fine_gate u_fg_bank3 (
        .clk     (clk_div4),
        .enable  (access_write & access_bank[3] | !rst_n),
        .scan_en (scan_en),
        .gclk    (bank3_clk)
    );

    always_ff @(posedge bank3_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_base        <= 5'd0;
            mem_outstanding <= 4'd8;
        end else begin
            if (write_bank3[0]) begin
                mem_base <= reg_wdata[4:0];
            end
            if (write_bank3[1]) begin
                mem_outstanding <= reg_wdata[3:0];
            end
        end
    end

    always_ff @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            perf_blocks <= 16'd0;
            perf_busy   <= 16'd0;
            perf_fields <= 16'd0;
        end else begin
            perf_blocks <= count_next(perf_blocks, read_bank3[2], block_event);
            perf_busy   <= count_next(perf_busy, read_bank3[3], busy_event);
            perf_fields <= count_next(perf_fields, read_bank3[4], field_event);
        end
    end

    // A read clears the counter in the cycle it samples it, and that cycle's event is kept
    function automatic logic [15:0] count_next(logic [15:0] value, logic clear, logic event_in);
        logic [15:0] base;
        logic [15:0] sum;
        base = clear ? 16'd0 : value;
        sum  = {1'b0, base[14:0]} + {15'd0, event_in};
        return {base[15] | sum[15], sum[14:0]};
    endfunction

    // Read-back, register within each bank
    always_comb begin
        bank0_value = '0;
        bank1_value = '0;
        bank2_value = '0;
        bank3_value = '0;
        case (reg_index)
            4'd0: begin
                bank0_value = {14'd0, idle_enable, en_3d};
                bank1_value = noise_floor;
                bank2_value = {12'd0, search_busy, locked, port_up, ref_valid};
                bank3_value = {11'd0, mem_base};
            end
            4'd1: begin
                bank0_value = {4'd0, VERSION, 2'd0, 6'(LANES)};
                bank1_value = {13'd0, rate_gain};
                bank2_value = {10'd0, flags};
                bank3_value = {12'd0, mem_outstanding};
            end
            4'd2: begin
                bank0_value = scratch;
                bank1_value = {8'd0, nopenalty, dist_shift};
                bank3_value = perf_blocks;
            end
            4'd3: begin
                bank1_value = {11'd0, quad_cap};
                bank3_value = perf_busy;
            end
            4'd4: begin
                bank1_value = {5'd0, comb_threshold};
                bank3_value = perf_fields;
            end
            4'd5: begin
                bank1_value = {5'd0, chroma_limit};
            end
            default: begin
            end
        endcase
    end

    // Read-back, bank
    // reg_rdata holds until the next read, and the packet parser relies on that.
    fine_gate u_fg_read_back (
        .clk     (clk_div4),
        .enable  (access_read | !rst_n),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 16'd0;
        end else begin
            reg_rdata <= ({16{access_bank[0]}} & bank0_value)
                       | ({16{access_bank[1]}} & bank1_value)
                       | ({16{access_bank[2]}} & bank2_value)
                       | ({16{access_bank[3]}} & bank3_value);
        end
    end

    settings_xfer u_settings_xfer (
        .clk                 (clk_div4),
        .rst_n               (rst_n),
        .mem_base            (mem_base),
        .mem_outstanding     (mem_outstanding),
        .clk_mem             (clk_mem),
        .rst_mem_n           (rst_mem_n),
        .mem_base_mem        (mem_base_mem),
        .mem_outstanding_mem (mem_outstanding_mem)
    );

endmodule
