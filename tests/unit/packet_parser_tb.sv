// Unit test of the packet parser
`timescale 1ns/1ps

module packet_parser_tb;

    localparam logic [1:0] HIGH = 2'd1;
    localparam logic [1:0] LOW  = 2'd2;

    typedef struct {
        logic [14:0] record;
        logic [1:0]  fill;
        logic [5:0]  source;
        int          gap;
        int          restart_delay;
        bit          waits;
        bit          dropped;
        longint      came;
        longint      due;
    } entry_t;

    typedef struct {
        string       kind;
        logic [1:0]  bank;
        logic [3:0]  index;
        logic [15:0] data;
    } operation_t;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        restart = 1'b0;
    logic        in_valid = 1'b0;
    logic [14:0] in_record = '0;
    logic        out_valid;
    logic [14:0] out_record;
    logic        reg_write;
    logic        reg_read;
    logic [1:0]  reg_bank;
    logic [3:0]  reg_index;
    logic [15:0] reg_wdata;
    logic        malformed;
    logic        field_parsed;
    logic [15:0] reg_rdata = '0;

    entry_t     stimulus [$];
    entry_t     pending [$];
    operation_t operations [$];
    longint     cycle = 0;
    int         errors = 0;
    int         outputs = 0;
    bit         driving_done = 0;

    always #14.544 clk = !clk;

    packet_parser dut (.*);

    function automatic logic [15:0] register_value(logic [1:0] bank, logic [3:0] index);
        return {2'b11, bank, index, 8'h5A ^ {index, bank, 2'b10}};
    endfunction

    // Stimulus and expectations
    function automatic void put(logic [1:0] tag, logic [9:0] sample, bit line = 0, logic [1:0] fill = 0,
                                logic [5:0] source = 0, int gap = 0);
        entry_t e;
        e.record  = {2'b00, line, tag, sample};
        e.fill    = fill;
        e.source  = source;
        e.gap     = gap;
        e.restart_delay = 0;
        e.waits   = (fill == HIGH);
        e.dropped = 0;
        e.came    = 0;
        e.due     = 0;
        stimulus.push_back(e);
    endfunction

    function automatic void header(logic [1:0] op, logic [1:0] bank, logic [3:0] index, logic [1:0] reserved = 0,
                                   bit line = 0);
        put(2'd3, {op, bank, index, reserved}, line);
    endfunction

    function automatic void expect_op(string kind, logic [1:0] bank = 0, logic [3:0] index = 0, logic [15:0] data = 0);
        operation_t o;
        o.kind  = kind;
        o.bank  = bank;
        o.index = index;
        o.data  = data;
        operations.push_back(o);
    endfunction

    function automatic void write_packet(logic [1:0] bank, logic [3:0] index, logic [15:0] value, bit line = 0);
        header(2'd2, bank, index, 0, line);
        put(2'd3, {2'b00, value[15:8]});
        put(2'd3, {2'b00, value[7:0]});
        expect_op("write", bank, index, value);
    endfunction

    function automatic void read_packet(logic [1:0] bank, logic [3:0] index, logic [9:0] data_1 = 10'h000,
                                        logic [9:0] data_2 = 10'h000, bit line = 0);
        header(2'd1, bank, index, 0, line);
        put(2'd3, data_1, 0, HIGH, {bank, index});
        put(2'd3, data_2, 0, LOW, {bank, index});
        expect_op("read", bank, index);
    endfunction

    // A read's first data word cut short by the end of its run
    function automatic void leftover_word(logic [9:0] sample);
        put(2'd3, sample);
        stimulus[stimulus.size() - 1].waits = 1;
    endfunction

    // A field mark, which also starts a line
    function automatic void field_mark(logic [1:0] tag, logic [9:0] sample);
        put(tag, sample, 1);
        stimulus[stimulus.size() - 1].record[13] = 1'b1;
        expect_op("field");
    endfunction

    function automatic void restart_after(int delay);
        stimulus[stimulus.size() - 1].restart_delay = delay;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Register file stand-in: garbage until two cycles after the strobe, then held
    initial begin
        logic [5:0] address;
        forever begin
            @(posedge clk);
            if (reg_read) begin
                address = {reg_bank, reg_index};
                reg_rdata <= 16'hDEAD;
                @(posedge clk);
                reg_rdata <= register_value(address[5:4], address[3:0]);
            end
        end
    end

    // Driver, records two to four cycles apart unless a gap is given. A read's first data
    // word leaves four cycles after it came or one cycle after the next record, whichever is later.
    initial begin
        @(posedge rst_n);
        @(negedge clk);
        while (stimulus.size() > 0) begin
            entry_t e;
            int     spacing;
            e = stimulus.pop_front();
            if (pending.size() > 0 && pending[$].waits && pending[$].due < 0) begin
                pending[$].due = (cycle + 1 > pending[$].came + 4) ? cycle + 1 : pending[$].came + 4;
            end
            in_valid  = 1'b1;
            in_record = e.record;
            e.came    = cycle;
            e.due     = e.waits ? -1 : cycle + 4;
            pending.push_back(e);
            if (e.restart_delay > 0) begin
                fork
                    pulse_restart(e.restart_delay);
                join_none
            end
            spacing = (e.gap > 0) ? e.gap : 2 + $urandom_range(0, 2);
            @(negedge clk);
            in_valid  = 1'b0;
            in_record = 15'h5555;
            repeat (spacing - 1) @(negedge clk);
        end
        driving_done = 1;
    end

    // Restart empties the pipeline of every record not yet in the output register
    task automatic pulse_restart(int delay);
        repeat (delay) @(negedge clk);
        restart = 1'b1;
        foreach (pending[i]) begin
            if ((pending[i].due > cycle && pending[i].due <= cycle + 4) || pending[i].due < 0) begin
                pending[i].dropped = 1;
            end
        end
        @(negedge clk);
        restart = 1'b0;
    endtask

    // Output and strobe checks
    always @(negedge clk) begin
        if (rst_n) begin
            logic [14:0] want;
            while (pending.size() > 0 && pending[0].dropped && (pending[0].due <= cycle || pending[0].due < 0)) begin
                void'(pending.pop_front());
            end
            if (pending.size() > 0 && pending[0].due == cycle) begin
                entry_t e;
                e = pending.pop_front();
                want = e.record;
                if (e.fill == HIGH) begin
                    want[9:0] = {2'b00, register_value(e.source[5:4], e.source[3:0])[15:8]};
                end else if (e.fill == LOW) begin
                    want[9:0] = {2'b00, register_value(e.source[5:4], e.source[3:0])[7:0]};
                end
                if (!out_valid || out_record !== want) begin
                    $display("FAIL cycle %0d: out %b %h, want %h", cycle, out_valid, out_record, want);
                    errors++;
                end
                outputs++;
            end else if (out_valid) begin
                $display("FAIL cycle %0d: unexpected output %h", cycle, out_record);
                errors++;
            end

            if (malformed) check_op("malformed", 0, 0, 0);
            if (reg_read) check_op("read", reg_bank, reg_index, 0);
            if (reg_write) check_op("write", reg_bank, reg_index, reg_wdata);
            if (field_parsed) check_op("field", 0, 0, 0);
        end
    end

    // Address and data must hold through the cycle after a strobe
    logic        strobe_seen = 0;
    logic [21:0] strobe_fields;
    always @(negedge clk) begin
        if (strobe_seen && {reg_bank, reg_index, reg_wdata} !== strobe_fields) begin
            $display("FAIL cycle %0d: access fields changed in the hold cycle", cycle);
            errors++;
        end
        strobe_seen   = reg_read | reg_write;
        strobe_fields = {reg_bank, reg_index, reg_wdata};
    end

    function automatic void check_op(string kind, logic [1:0] bank, logic [3:0] index, logic [15:0] data);
        operation_t o;
        if (operations.size() == 0) begin
            $display("FAIL cycle %0d: unexpected %s", cycle, kind);
            errors++;
            return;
        end
        o = operations.pop_front();
        if (o.kind != kind || o.bank !== bank || o.index !== index || o.data !== data) begin
            $display("FAIL cycle %0d: %s %0d.%0d %h, want %s %0d.%0d %h", cycle, kind, bank, index, data,
                     o.kind, o.bank, o.index, o.data);
            errors++;
        end
    endfunction

    initial begin
        // Plain records
        put(2'd0, 10'h123, 1);
        put(2'd1, 10'h2AA);
        put(2'd2, 10'h3FF);

        // Single packets
        write_packet(1, 3, 16'hA5C3);
        put(2'd0, 10'h001);
        read_packet(3, 2);
        put(2'd2, 10'h0F0);

        // Back-to-back packets in one run
        write_packet(0, 2, 16'h1234);
        read_packet(0, 2, 10'h3FF, 10'h2FF);
        write_packet(2, 1, 16'h00FF);
        read_packet(1, 4);
        put(2'd1, 10'h100);

        // Wide spacing between the words of a read
        header(2'd1, 1, 0);
        put(2'd3, 10'h000, 0, HIGH, {2'd1, 4'd0}, 12);
        put(2'd3, 10'h000, 0, LOW, {2'd1, 4'd0}, 9);
        expect_op("read", 1, 0);

        // Leftover words, ended by another tag or by a line start
        write_packet(1, 1, 16'h0102);
        header(2'd2, 1, 1);
        put(2'd2, 10'h200);
        expect_op("malformed");
        write_packet(1, 1, 16'h0304);
        header(2'd2, 1, 1);
        put(2'd3, 10'h0FF);
        expect_op("malformed");
        read_packet(2, 0, 10'h000, 10'h000, 1);
        header(2'd2, 0, 2);
        put(2'd3, 10'h012);
        put(2'd3, 10'h034, 1);
        expect_op("malformed");
        put(2'd3, 10'h056);
        put(2'd0, 10'h000);
        expect_op("malformed");

        // A read cut short has already sampled its register, and its leftover word leaves unchanged
        header(2'd1, 3, 4);
        expect_op("read", 3, 4);
        leftover_word(10'h0C1);
        put(2'd0, 10'h077);
        expect_op("malformed");
        header(2'd1, 2, 5);
        expect_op("read", 2, 5);
        leftover_word(10'h2C2);
        expect_op("malformed");
        read_packet(1, 2, 10'h000, 10'h000, 1);

        // Bad operations and reserved bits
        header(2'd0, 1, 1);
        put(2'd3, 10'h011);
        put(2'd3, 10'h022);
        expect_op("malformed");
        header(2'd3, 1, 1);
        put(2'd3, 10'h011);
        put(2'd3, 10'h022);
        expect_op("malformed");
        header(2'd2, 1, 1, 2'd2);
        put(2'd3, 10'h011);
        put(2'd3, 10'h022);
        expect_op("malformed");
        header(2'd1, 1, 1, 2'd1);
        put(2'd3, 10'h011);
        put(2'd3, 10'h022);
        expect_op("malformed");
        header(2'd2, 1, 1);
        put(2'd3, 10'h111);
        put(2'd3, 10'h022);
        expect_op("malformed");
        header(2'd2, 1, 1);
        put(2'd3, 10'h011);
        put(2'd3, 10'h222);
        expect_op("malformed");
        write_packet(1, 1, 16'h5566);
        put(2'd2, 10'h3C3);

        // Field marks are strobed in stream order with the packets around them, also one that
        // ends a run or is a header itself
        write_packet(2, 1, 16'h0010);
        field_mark(2'd0, 10'h010);
        write_packet(2, 1, 16'h0010);
        read_packet(2, 1);
        header(2'd2, 1, 1);
        put(2'd3, 10'h011);
        expect_op("malformed");
        field_mark(2'd0, 10'h010);
        header(2'd1, 3, 4, 0, 1);
        stimulus[stimulus.size() - 1].record[13] = 1'b1;
        expect_op("read", 3, 4);
        expect_op("field");
        put(2'd3, 10'h000, 0, HIGH, {2'd3, 4'd4});
        put(2'd3, 10'h000, 0, LOW, {2'd3, 4'd4});

        // Restart between the words of a write, with the second word still in the pipeline
        header(2'd2, 0, 0);
        put(2'd3, 10'h0AA, 0, 0, 0, 6);
        restart_after(2);
        read_packet(0, 1);
        put(2'd0, 10'h000);
    end

    initial begin
        #100;
        rst_n = 1'b1;
        wait (driving_done);
        repeat (8) @(negedge clk);
        if (pending.size() != 0) begin
            $display("FAIL %0d records never left", pending.size());
            errors++;
        end
        if (operations.size() != 0) begin
            $display("FAIL %0d expected operations missing, next %s", operations.size(), operations[0].kind);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS packet_parser_tb, %0d records", outputs);
        end else begin
            $display("FAIL packet_parser_tb, %0d errors", errors);
        end
        $finish;
    end

endmodule
