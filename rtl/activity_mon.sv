// Front-end lock, idle gating and restart.
// We call the front end unlocked after 4,096 core cycles without a record. With idle
// allowed, restart is raised for 16 core cycles, then the root gates close until the next
// field mark, where they reopen and restart drops. A mark during those 16 cycles ends the
// stop there. The gate enable and restart change only at the edge that opens a core cycle
// ending in a shared div4 edge.
module activity_mon (
    input  logic clk_core,
    input  logic rst_core_n,
    input  logic cin_valid_q,
    input  logic cin_field_q,
    input  logic idle_enable,
    input  logic div4_en,
    input  logic port_up,
    output logic run_enable,
    output logic restart,
    output logic locked,
    output logic port_down
);

    typedef enum logic [1:0] {
        RUN,
        DRAIN,
        IDLE,
        WAKE
    } state_t;

    state_t      state;
    logic [1:0]  phase;
    logic        change;
    logic        port_seen;
    logic [11:0] quiet_count;
    logic        expired;
    logic [1:0]  drain_count;
    logic        port_lost;
    logic        port_low;
    logic [1:0]  settle_count;
    logic        port_late;
    logic        field_mark;

    // Divider phase
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            phase <= 2'd0;
        end else begin
            phase <= div4_en ? 2'd0 : phase + 2'd1;
        end
    end

    assign change = (phase == 2'd2);

    // Quiet time
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            quiet_count <= 12'd0;
            expired     <= 1'b0;
            locked      <= 1'b0;
        end else if (cin_valid_q) begin
            quiet_count <= 12'd0;
            expired     <= 1'b0;
            locked      <= 1'b1;
        end else if (!expired) begin
            quiet_count <= quiet_count + 12'd1;
            if (&quiet_count) begin
                expired <= 1'b1;
                locked  <= 1'b0;
            end
        end
    end

    // Port loss
    // port_up follows the core reset through the clk_mem side and both synchronizers, so it
    // reads 0 for several cycles after every reset. A low port only counts once we have seen
    // it up since our own reset, so that a reset sets no PORT_DOWN.
    assign port_low = port_seen & !port_up;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            port_seen <= 1'b0;
            port_lost <= 1'b0;
        end else begin
            port_seen <= port_seen | port_up;
            port_lost <= !change & (port_low | port_lost);
        end
    end

    // Port late after reset
    // A port still down at the fourth change after reset, 16 core cycles after rst_n rises,
    // restarts the block without PORT_DOWN, so that no field starts while the request FIFO
    // is held in reset. The port itself is up 7 cycles after rst_n at most.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            settle_count <= 2'd0;
        end else if (change && !(&settle_count)) begin
            settle_count <= settle_count + 2'd1;
        end
    end

    assign port_late = (&settle_count) & !port_up;

    // Idle sequence
    // A field mark in the drain or in idle wakes the block, and restart drops at most four
    // cycles after the mark reaches the port register, so stream_in still takes it. A mark on
    // the edge that would start the drain keeps the block running instead.
    assign field_mark = cin_valid_q & cin_field_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state       <= RUN;
            drain_count <= 2'd0;
            run_enable  <= 1'b1;
            restart     <= 1'b0;
            port_down   <= 1'b0;
        end else begin
            if ((state == DRAIN || state == IDLE) && field_mark) begin
                state <= WAKE;
            end

            if (change) begin
                port_down <= port_lost | port_low;

                case (state)
                    RUN: begin
                        restart <= port_lost | port_low | port_late;
                        if (expired && idle_enable && !field_mark) begin
                            state       <= DRAIN;
                            drain_count <= 2'd0;
                            restart     <= 1'b1;
                        end
                    end
                    DRAIN: begin
                        drain_count <= drain_count + 2'd1;
                        if (field_mark) begin
                            state   <= RUN;
                            restart <= port_lost | port_low | port_late;
                        end else if (&drain_count) begin
                            state      <= IDLE;
                            run_enable <= 1'b0;
                        end
                    end
                    IDLE: begin
                        if (field_mark) begin
                            state      <= RUN;
                            run_enable <= 1'b1;
                            restart    <= port_lost | port_low | port_late;
                        end
                    end
                    default: begin
                        state      <= RUN;
                        run_enable <= 1'b1;
                        restart    <= port_lost | port_low | port_late;
                    end
                endcase
            end
        end
    end

endmodule
