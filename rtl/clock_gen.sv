// Core reset synchronizer and division enables for clk_div2 and clk_div4
module clock_gen (
    input  logic clk_core,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_core_n,
    output logic div2_en,
    output logic div4_en
);

    logic [1:0] count;

    reset_sync u_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_n)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            count <= 2'd0;
        end else begin
            count <= count + 2'd1;
        end
    end

    // Divided edges close the cycles in which the count is odd, or 3.
    // While in reset every gated clock runs at the core rate, so that flops on
    // divided clocks take their reset on a clock edge whatever their start state.
    assign div2_en = count[0] | ~rst_core_n;
    assign div4_en = (count[1] & count[0]) | ~rst_core_n;

endmodule
