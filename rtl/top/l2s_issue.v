// Issue mux and the reservation counters. One operation a cycle goes to the
// tag: an urgent claim, then a fill, then a claim refused for eight cycles,
// then the ingress candidate, then a normal claim. Every issue takes one slot
// in each bank, and ingress requests and urgent claims also take a response
// credit. The set bits of iss_addr feed the tag memories directly, so their mux
// is selected from registers only.
module l2s_issue (
    input         clk,
    input         rst_n,
    input         link_up,

    // requesters
    input         claim,
    input         claim_urgent,
    input         stall,
    input         rewind,
    input         ingress_valid,
    input  [34:0] ingress_addr,
    input         fill_valid,
    input  [34:0] fill_addr,
    output        take_ingress,
    output        take_fill,

    // to the tag
    output        iss_valid,
    output [1:0]  iss_source,
    output [34:0] iss_addr,

    // credits and slots
    input         rsp_credit,
    input         dec_rsp_return,
    input  [3:0]  dec_bank_return,
    input  [3:0]  cmd_slot_free
);

    // Up to 255 credits held; the interface's credit table gives this maximum.
    reg [7:0] rsp_credits;
    reg [3:0] bank_slots [0:3];
    reg [3:0] claim_wait;
    reg [2:0] fill_history;
    reg [2:0] reserved;

    // Room for one more operation
    wire slots_free = (bank_slots[0] != 4'd0) & (bank_slots[1] != 4'd0) & (bank_slots[2] != 4'd0) & (bank_slots[3] != 4'd0);
    wire credit_free = rsp_credits != 8'd0;

    // Priority
    // An ingress request without a credit steps aside, so a normal claim
    // behind it never waits for the consumer. An urgent claim without a credit
    // holds back fills and the ingress but lets normal claims pass (source 3),
    // because a release may hold the last credit until its walk has ended.
    wire fill_ready = fill_valid & (fill_history == 3'd0);
    wire claim_starved = claim & (claim_wait == 4'd8);
    wire ingress_ready = ingress_valid & ~stall & ~rewind & credit_free;
    wire urgent_ready = claim_urgent & credit_free;
    wire pick_urgent = urgent_ready;
    wire pick_fill = ~claim_urgent & fill_ready;
    wire pick_ingress = ~claim_urgent & ~fill_ready & ~claim_starved & ingress_ready;
    wire pick_claim = ~urgent_ready & ~pick_fill & ~pick_ingress & claim;
    wire room = slots_free;
    wire issue = room & (pick_urgent | pick_fill | pick_ingress | pick_claim);
    wire reserve = room & (pick_urgent | pick_ingress);

    assign iss_valid = issue;
    assign iss_source = {pick_urgent | pick_claim, pick_fill | pick_claim};
    assign take_ingress = room & pick_ingress;
    assign take_fill = room & pick_fill;

    // The tag picks its own claim's set from iss_source, so only fill and
    // ingress addresses need to be muxed here.
    assign iss_addr = fill_ready ? fill_addr : ingress_addr;

    // Response credits
    // The tag may return a credit for any operation, so a return counts only
    // if the operation at the decision, issued three cycles earlier, took one.
    wire credit_return = dec_rsp_return & reserved[2];

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 3'd0;
        end else begin
            reserved <= {reserved[1:0], reserve};
        end
    end

    // The returns are added before the issue decision is known, and the
    // issue only picks between the two sums, to keep the counters off the
    // end of the priority logic.
    wire [7:0] credits_kept = rsp_credits + {7'd0, rsp_credit} + {7'd0, credit_return};
    wire [7:0] credits_taken = credits_kept - 8'd1;

    always @(posedge clk) begin
        if (!rst_n || !link_up) begin
            rsp_credits <= 8'd0;
        end else begin
            rsp_credits <= reserve ? credits_taken : credits_kept;
        end
    end

    // Bank queue slots
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_slots
            wire [3:0] slots_kept = bank_slots[bank] + {3'd0, cmd_slot_free[bank]} + {3'd0, dec_bank_return[bank]};
            wire [3:0] slots_taken = slots_kept - 4'd1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_slots[bank] <= 4'd0;
                end else begin
                    bank_slots[bank] <= issue ? slots_taken : slots_kept;
                end
            end
        end
    endgenerate

    // Claim age
    always @(posedge clk) begin
        if (!rst_n) begin
            claim_wait <= 4'd0;
        end else if (!claim || (issue && pick_claim)) begin
            claim_wait <= 4'd0;
        end else if (claim_wait != 4'd8) begin
            claim_wait <= claim_wait + 4'd1;
        end
    end

    // Fills issued in the last three cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_history <= 3'd0;
        end else begin
            fill_history <= {fill_history[1:0], take_fill};
        end
    end

endmodule
