// Request FIFO from clk_div2 to clk_mem in flip-flops with Gray pointers
module req_fifo #(
    parameter int WIDTH = 89,
    parameter int DEPTH_LOG2 = 3
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_ready,
    output logic             write_almost_full,

    input  logic             read_clk,
    input  logic             read_rst_n,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    input  logic             read_ready
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int PTR = DEPTH_LOG2 + 1;

    logic [WIDTH-1:0] storage [DEPTH];

    logic [PTR-1:0] write_ptr;
    logic [PTR-1:0] write_ptr_next;
    logic [PTR-1:0] write_gray;
    logic [PTR-1:0] read_gray_sync;
    logic [PTR-1:0] read_ptr_seen;
    logic [PTR-1:0] write_used;
    logic           write_up;
    logic           push;

    logic [PTR-1:0] read_ptr;
    logic [PTR-1:0] read_ptr_next;
    logic [PTR-1:0] read_gray;
    logic [PTR-1:0] write_gray_sync;
    logic [PTR-1:0] write_ptr_seen;
    logic           pop;

    function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] gray);
        logic [PTR-1:0] value;
        value[PTR-1] = gray[PTR-1];
        for (int i = PTR - 2; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // Write side
    sync_bits #(
        .WIDTH (PTR)
    ) u_read_gray_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    assign read_ptr_seen = from_gray(read_gray_sync);
    assign write_used = write_ptr - read_ptr_seen;
    assign write_ready = write_up & (write_used != PTR'(DEPTH));
    assign write_almost_full = !write_up | (write_used >= PTR'(DEPTH - 2));
    assign push = write_valid & write_ready;
    assign write_ptr_next = write_ptr + PTR'(1);

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_up   <= 1'b0;
            write_ptr  <= '0;
            write_gray <= '0;
        end else begin
            write_up <= 1'b1;
            if (push) begin
                write_ptr  <= write_ptr_next;
                write_gray <= to_gray(write_ptr_next);
            end
        end
    end

    always_ff @(posedge write_clk) begin
        if (push) begin
            storage[write_ptr[DEPTH_LOG2-1:0]] <= write_data;
        end
    end

    // Read side
    sync_bits #(
        .WIDTH (PTR)
    ) u_write_gray_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    assign write_ptr_seen = from_gray(write_gray_sync);
    assign read_valid = (read_ptr != write_ptr_seen);
    assign read_data = storage[read_ptr[DEPTH_LOG2-1:0]];
    assign pop = read_valid & read_ready;
    assign read_ptr_next = read_ptr + PTR'(1);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_ptr  <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_ptr  <= read_ptr_next;
            read_gray <= to_gray(read_ptr_next);
        end
    end

endmodule
