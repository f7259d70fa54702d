`timescale 1ns/1ps

// Four-state check that the control outputs of jyc_top are known after reset
module xcheck_tb;

  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 2000;
  localparam real CORE_PERIOD_NS = 7.272;
  localparam real MEM_PERIOD_NS = 7.518;

  logic        clk_core = 1'b0;
  logic        clk_mem = 1'b0;
  logic        rst_n;
  logic        rst_mem_n;
  logic [9:0]  yc_y;
  logic [9:0]  yc_c;
  logic [3:0]  yc_tag;
  logic        yc_valid;
  logic        mem_req_valid;
  logic        mem_req_write;
  logic [23:0] mem_req_addr;
  logic [63:0] mem_req_wdata;
  logic        mem_rsp_ready;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // Resets fall from unknown before the first clock edge, as at power-up
  initial begin
    #0.5;
    rst_n = 1'b0;
    rst_mem_n = 1'b0;
  end

  initial begin
    #1.3;
    forever #(MEM_PERIOD_NS / 2.0) clk_mem = ~clk_mem;
  end

  jyc_top dut (
      .clk_core      (clk_core),
      .rst_n         (rst_n),
      .cin_sample    (10'd0),
      .cin_tag       (2'd0),
      .cin_valid     (1'b0),
      .cin_line      (1'b0),
      .cin_field     (1'b0),
      .cin_odd       (1'b0),
      .yc_y          (yc_y),
      .yc_c          (yc_c),
      .yc_tag        (yc_tag),
      .yc_valid      (yc_valid),
      .clk_mem       (clk_mem),
      .rst_mem_n     (rst_mem_n),
      .mem_req_valid (mem_req_valid),
      .mem_req_ready (1'b0),
      .mem_req_write (mem_req_write),
      .mem_req_addr  (mem_req_addr),
      .mem_req_wdata (mem_req_wdata),
      .mem_rsp_valid (1'b0),
      .mem_rsp_ready (mem_rsp_ready),
      .mem_rsp_rdata (64'd0),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (8'd0),
      .scan_out      (scan_out)
  );

  int core_cycle = 0;
  int mem_cycle = 0;
  int core_checked = 0;
  int mem_checked = 0;
  int errors = 0;

  always @(negedge clk_core) begin
    core_cycle++;
    if (core_cycle == RESET_CYCLES) begin
      rst_n = 1'b1;
    end
    if (core_cycle > SETTLE_CYCLES) begin
      core_checked++;
      if ((^{yc_valid, scan_out}) === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR at %0.3f ns: yc_valid %b scan_out %b", $realtime, yc_valid, scan_out);
        end
      end
    end
  end

  always @(negedge clk_mem) begin
    mem_cycle++;
    if (mem_cycle == RESET_CYCLES) begin
      rst_mem_n = 1'b1;
    end
    if (mem_cycle > SETTLE_CYCLES) begin
      mem_checked++;
      if ((^{mem_req_valid, mem_rsp_ready}) === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR at %0.3f ns: mem_req_valid %b mem_rsp_ready %b", $realtime, mem_req_valid, mem_rsp_ready);
        end
      end
    end
  end

  initial begin
    wait (core_cycle == RESET_CYCLES + CHECK_CYCLES);
    $display("%0d core and %0d memory cycles checked, %0d unknown", core_checked, mem_checked, errors);
    if (errors == 0 && core_checked > CHECK_CYCLES) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
