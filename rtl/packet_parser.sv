// In-band register packets on the input record stream.
// Runs of tag-3 records are cut into packets of three: a header and two data words. We
// decode each record as it arrives, strobe register reads at the header and writes at the
// second data word, and pass every record on four cycles later. The data words of a read
// leave with the register value in place of their sample, but only if the packet is whole,
// so a read's first data word waits at the last stage until the next record shows that.
module packet_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        in_valid,
    input  logic [14:0] in_record,
    output logic        out_valid,
    output logic [14:0] out_record,
    output logic        reg_write,
    output logic        reg_read,
    output logic [1:0]  reg_bank,
    output logic [3:0]  reg_index,
    output logic [15:0] reg_wdata,
    output logic        malformed,
    output logic        field_parsed,
    input  logic [15:0] reg_rdata
);

    localparam logic [1:0] TAG_PACKET = 2'd3;
    localparam logic [1:0] OP_READ    = 2'd1;
    localparam logic [1:0] OP_WRITE   = 2'd2;

    localparam logic [1:0] HEADER = 2'd0;
    localparam logic [1:0] DATA_1 = 2'd1;
    localparam logic [1:0] DATA_2 = 2'd2;

    localparam int FIELD = 13;

    logic [9:0] sample;
    logic [1:0] operation;
    logic       accept;
    logic       packet_word;
    logic       run_break;
    logic [1:0] word;
    logic [1:0] position;
    logic       header_good;
    logic       reserved_clear;
    logic       read_packet;
    logic       write_packet;
    logic       packet_bad;
    logic       fill_high;
    logic       fill_low;
    logic       first_open;
    logic       first_fill;
    logic       first_value;
    logic       hold;

    logic [3:1]  stage_valid;
    logic [14:0] stage_record [1:3];
    logic [3:1]  stage_high;
    logic [3:1]  stage_low;

    // Record position in its packet
    assign sample      = in_record[9:0];
    assign operation   = sample[9:8];
    assign accept      = in_valid & !restart;
    assign packet_word = (in_record[11:10] == TAG_PACKET);
    assign run_break   = !packet_word | in_record[12];
    assign word        = run_break ? HEADER : position;

    assign header_good    = (operation == OP_READ || operation == OP_WRITE) && (sample[1:0] == 2'b00);
    assign reserved_clear = (sample[9:8] == 2'b00);

    assign fill_high = in_valid & packet_word & (word == DATA_1) & read_packet;
    assign fill_low  = in_valid & packet_word & (word == DATA_2) & read_packet;

    // Packet decode
    // reg_bank, reg_index and reg_wdata only change when a later packet word arrives, at
    // least two cycles after a strobe, and the register file relies on that.
    // A field mark is strobed here too, so that FLAGS.FIELD and PERF_FIELDS see it in stream
    // order with the reads and writes around it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position     <= HEADER;
            read_packet  <= 1'b0;
            write_packet <= 1'b0;
            packet_bad   <= 1'b0;
            reg_bank     <= 2'd0;
            reg_index    <= 4'd0;
            reg_wdata    <= 16'd0;
            reg_read     <= 1'b0;
            reg_write    <= 1'b0;
            malformed    <= 1'b0;
            field_parsed <= 1'b0;
        end else begin
            reg_read     <= 1'b0;
            reg_write    <= 1'b0;
            malformed    <= 1'b0;
            field_parsed <= 1'b0;

            if (restart) begin
                position <= HEADER;
            end else if (in_valid) begin
                field_parsed <= in_record[FIELD];

                // One or two records left at the end of a run. A read cut short this way has
                // already sampled its register, and its leftover word leaves unchanged.
                if (run_break && position != HEADER) begin
                    malformed <= 1'b1;
                end

                if (!packet_word) begin
                    position <= HEADER;
                end else begin
                    case (word)
                        HEADER: begin
                            position     <= DATA_1;
                            read_packet  <= header_good & (operation == OP_READ);
                            write_packet <= header_good & (operation == OP_WRITE);
                            packet_bad   <= !header_good;
                            reg_bank     <= sample[7:6];
                            reg_index    <= sample[5:2];
                            reg_read     <= header_good & (operation == OP_READ);
                        end
                        DATA_1: begin
                            position        <= DATA_2;
                            packet_bad      <= packet_bad | (write_packet & !reserved_clear);
                            reg_wdata[15:8] <= sample[7:0];
                        end
                        default: begin
                            position       <= HEADER;
                            reg_wdata[7:0] <= sample[7:0];
                            reg_write      <= write_packet & !packet_bad & reserved_clear;
                            malformed      <= packet_bad | (write_packet & !reserved_clear);
                        end
                    endcase
                end
            end
        end
    end

    // First data word of a read
    // The packet is whole only if the next record continues the run, so first_open marks a
    // first data word still waiting for that record. A record that comes while the word is at
    // the last stage decides directly, and one that comes earlier leaves the answer in first_fill.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_open <= 1'b0;
            first_fill <= 1'b0;
        end else if (restart) begin
            first_open <= 1'b0;
        end else if (accept) begin
            first_open <= fill_high;
            if (first_open) begin
                first_fill <= !run_break;
            end
        end
    end

    assign first_value = first_open ? !run_break : first_fill;
    assign hold        = stage_valid[3] & stage_high[3] & first_open & !accept;

    // Four-cycle delay line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_high  <= '0;
            stage_low   <= '0;
            for (int i = 1; i <= 3; i++) begin
                stage_record[i] <= '0;
            end
            out_valid  <= 1'b0;
            out_record <= '0;
        end else begin
            stage_valid[1]  <= accept;
            stage_high[1]   <= fill_high;
            stage_low[1]    <= fill_low;
            stage_record[1] <= in_record;
            stage_valid[2]  <= stage_valid[1] & !restart;
            stage_high[2]   <= stage_high[1];
            stage_low[2]    <= stage_low[1];
            stage_record[2] <= stage_record[1];
            if (!hold) begin
                stage_valid[3]  <= stage_valid[2] & !restart;
                stage_high[3]   <= stage_high[2];
                stage_low[3]    <= stage_low[2];
                stage_record[3] <= stage_record[2];
            end else if (restart) begin
                stage_valid[3] <= 1'b0;
            end

            // Read value in place of the data word's sample
            // The register file holds reg_rdata from two cycles after a read until the next
            // read, and a data word reaches this stage later, so we take it from there directly.
            out_valid  <= stage_valid[3] & !hold & !restart;
            out_record <= stage_record[3];
            if (stage_high[3] && first_value) begin
                out_record[9:0] <= {2'b00, reg_rdata[15:8]};
            end else if (stage_low[3]) begin
                out_record[9:0] <= {2'b00, reg_rdata[7:0]};
            end
        end
    end

    // Checks
    assert property (@(posedge clk) disable iff (!rst_n) !(hold && (stage_valid[1] || stage_valid[2])))
        else $error("packet_parser: record behind a waiting data word");

endmodule
