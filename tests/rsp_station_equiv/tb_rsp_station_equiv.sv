// Random co-simulation of S2 against its earlier form: every output must agree in every cycle after reset,
// except the data, status and id of a cycle with no response, which the output register never loads
module tb_rsp_station_equiv;

    localparam CYCLES = 2000000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg [3:0] bank_valid;
    reg [3:0] bank_dest;
    reg [7:0] bank_status;
    reg [55:0] bank_id;
    reg [1023:0] bank_data;
    reg dec_rsp_valid;
    reg [1:0] dec_rsp_status;
    reg [13:0] dec_id;
    reg answer_valid;
    reg [1:0] answer_status;
    reg [13:0] answer_id;
    reg [63:0] answer_data;
    reg rel_ack_valid;
    reg [13:0] rel_ack_id;

    wire [3:0] credit_before, credit_after;
    wire valid_before, valid_after;
    wire [1:0] status_before, status_after;
    wire [13:0] id_before, id_after;
    wire [255:0] data_before, data_after;

    l2s_rsp_station_before u_before (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .bank_valid(bank_valid), .bank_dest(bank_dest), .bank_status(bank_status), .bank_id(bank_id),
        .bank_data(bank_data), .out_credit(credit_before),
        .dec_rsp_valid(dec_rsp_valid), .dec_rsp_status(dec_rsp_status), .dec_id(dec_id),
        .answer_valid(answer_valid), .answer_status(answer_status), .answer_id(answer_id), .answer_data(answer_data),
        .rel_ack_valid(rel_ack_valid), .rel_ack_id(rel_ack_id),
        .select_valid(valid_before), .select_status(status_before), .select_id(id_before), .select_data(data_before)
    );

    l2s_rsp_station u_after (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .bank_valid(bank_valid), .bank_dest(bank_dest), .bank_status(bank_status), .bank_id(bank_id),
        .bank_data(bank_data), .out_credit(credit_after),
        .dec_rsp_valid(dec_rsp_valid), .dec_rsp_status(dec_rsp_status), .dec_id(dec_id),
        .answer_valid(answer_valid), .answer_status(answer_status), .answer_id(answer_id), .answer_data(answer_data),
        .rel_ack_valid(rel_ack_valid), .rel_ack_id(rel_ack_id),
        .select_valid(valid_after), .select_status(status_after), .select_id(id_after), .select_data(data_after)
    );

    always #5 clk = ~clk;

    // Traffic density in percent, changed every 20,000 cycles; credits are not honoured, so skids and queue
    // also overflow
    integer density = 50;
    integer cycle;
    integer responses = 0;
    integer mismatches = 0;

    task automatic drive;
        bank_valid = 4'd0;
        for (int bank = 0; bank < 4; bank++) begin
            bank_valid[bank] = ($urandom % 100) < density;
        end
        bank_dest = $urandom;
        bank_status = $urandom;
        bank_id = {$urandom, $urandom};
        for (int word = 0; word < 32; word++) begin
            bank_data[32*word+:32] = $urandom;
        end
        dec_rsp_valid = ($urandom % 100) < density / 3;
        dec_rsp_status = $urandom;
        dec_id = $urandom;
        answer_valid = ($urandom % 100) < density / 4;
        answer_status = $urandom;
        answer_id = $urandom;
        answer_data = {$urandom, $urandom};
        rel_ack_valid = ($urandom % 100) < density / 5;
        rel_ack_id = $urandom;
    endtask

    initial begin
        drive();
        for (cycle = 0; cycle < CYCLES; cycle++) begin
            if (cycle % 20000 == 0) begin
                density = $urandom % 101;
            end
            rst_n = !(cycle < 3 || ($urandom % 5000) == 0);
            @(negedge clk);
            if (cycle > 3) begin
                if (credit_before !== credit_after || valid_before !== valid_after
                    || (valid_before && (status_before !== status_after || id_before !== id_after
                    || data_before !== data_after))) begin
                    mismatches++;
                    if (mismatches <= 5) begin
                        $display("cycle %0d: credit %h/%h valid %b/%b status %h/%h id %h/%h", cycle, credit_before,
                            credit_after, valid_before, valid_after, status_before, status_after, id_before, id_after);
                    end
                end
                responses += valid_before;
            end
            drive();
        end
        $display("%0d cycles, %0d responses, %0d mismatches", CYCLES, responses, mismatches);
        $display("RSP STATION EQUIV %s", mismatches == 0 && responses > CYCLES / 4 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
