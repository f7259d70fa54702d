// Memory settings handed from the register clock to clk_mem.
// We hold the settings in a register that only changes together with the request toggle,
// and the clk_mem side copies them whenever it sees the toggle differ from its last
// acknowledge. A reset on either side forces a new transfer, because a toggle that came
// back to its reset value would otherwise leave the two copies apart.
module settings_xfer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [4:0] mem_base,
    input  logic [3:0] mem_outstanding,
    input  logic       clk_mem,
    input  logic       rst_mem_n,
    output logic [4:0] mem_base_mem,
    output logic [3:0] mem_outstanding_mem
);

    logic [8:0] held;
    logic       request;
    logic       resend;
    logic [1:0] settle;
    logic       acknowledge_sync;
    logic       need_sync;
    logic       busy;
    logic       send;

    logic       request_sync;
    logic       acknowledge;
    logic       need;

    // Register side
    sync_bits #(
        .WIDTH (2)
    ) u_from_mem (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({acknowledge, need}),
        .q     ({acknowledge_sync, need_sync})
    );

    assign busy = request ^ acknowledge_sync;
    assign send = settle[1] & !busy & (resend | need_sync | (held != {mem_base, mem_outstanding}));

    // The synchronizer shows its reset value for two cycles, so nothing is sent before
    // it carries the real acknowledge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle  <= 2'b00;
            held    <= {5'd0, 4'd8};
            request <= 1'b0;
            resend  <= 1'b1;
        end else begin
            settle <= {settle[0], 1'b1};
            if (send) begin
                held    <= {mem_base, mem_outstanding};
                request <= !request;
                resend  <= 1'b0;
            end
        end
    end

    // Memory side
    sync_bits u_to_mem (
        .clk   (clk_mem),
        .rst_n (rst_mem_n),
        .d     (request),
        .q     (request_sync)
    );

    // need stays high from reset until the first copy, which asks the register side to send
    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            acknowledge         <= 1'b0;
            need                <= 1'b1;
            mem_base_mem        <= 5'd0;
            mem_outstanding_mem <= 4'd8;
        end else if (request_sync != acknowledge) begin
            acknowledge         <= request_sync;
            need                <= 1'b0;
            mem_base_mem        <= held[8:4];
            mem_outstanding_mem <= held[3:0];
        end
    end

endmodule
