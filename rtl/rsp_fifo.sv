// Read data FIFO from clk_mem to clk_div2 in two 256x32 two-port macros.
// The macro's read port registers its data, so a word read at one edge is on the macro
// output during the next cycle and stays there until the next read. We treat that
// output as the first stage and copy it into a second stage register that the consumer
// sees, which keeps the consumer's logic off the macro's access time.
module rsp_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_valid,
    input  logic [63:0] write_data,
    output logic [8:0]  write_used,

    input  logic        read_clk,
    input  logic        read_rst_n,
    output logic        read_valid,
    output logic [63:0] read_data,
    input  logic        read_ready
);

    logic [8:0]  write_ptr;
    logic [8:0]  write_ptr_next;
    logic [8:0]  write_gray;
    logic [8:0]  read_gray_sync;

    logic [8:0]  read_ptr;
    logic [8:0]  read_ptr_next;
    logic [8:0]  read_gray;
    logic [8:0]  write_gray_sync;
    logic        empty;
    logic        macro_valid;
    logic        move;
    logic        issue;
    logic [63:0] macro_data;

    function automatic logic [8:0] to_gray(input logic [8:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [8:0] from_gray(input logic [8:0] gray);
        logic [8:0] value;
        value[8] = gray[8];
        for (int i = 7; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // Write side
    sync_bits #(
        .WIDTH (9)
    ) u_read_gray_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    assign write_used = write_ptr - from_gray(read_gray_sync);
    assign write_ptr_next = write_ptr + 9'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_ptr  <= '0;
            write_gray <= '0;
        end else if (write_valid) begin
            write_ptr  <= write_ptr_next;
            write_gray <= to_gray(write_ptr_next);
        end
    end

    // Storage
    for (genvar half = 0; half < 2; half++) begin : g_macro
        sram_2p_256x32 u_sram (
            .write_clk     (write_clk),
            .write_enable  (write_valid),
            .write_address (write_ptr[7:0]),
            .write_data    (write_data[32*half+31:32*half]),
            .read_clk      (read_clk),
            .read_enable   (issue),
            .read_address  (read_ptr[7:0]),
            .read_data     (macro_data[32*half+31:32*half])
        );
    end

    // Read side
    sync_bits #(
        .WIDTH (9)
    ) u_write_gray_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    assign empty = (read_ptr == from_gray(write_gray_sync));
    assign move = macro_valid & (!read_valid | read_ready);
    assign issue = !empty & (!macro_valid | move);
    assign read_ptr_next = read_ptr + 9'd1;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_ptr    <= '0;
            read_gray   <= '0;
            macro_valid <= 1'b0;
            read_valid  <= 1'b0;
        end else begin
            if (issue) begin
                read_ptr  <= read_ptr_next;
                read_gray <= to_gray(read_ptr_next);
            end
            macro_valid <= issue | (macro_valid & !move);
            read_valid  <= move | (read_valid & !read_ready);
        end
    end

    always_ff @(posedge read_clk) begin
        if (move) begin
            read_data <= macro_data;
        end
    end

    // Overflow check
    assert property (@(posedge write_clk) disable iff (!write_rst_n) !(write_valid && write_used == 9'd256))
        else $error("rsp_fifo: written while full");

endmodule
