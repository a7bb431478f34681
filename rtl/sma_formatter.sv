// Record formatter

module sma_formatter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        gate_en,
    input  logic        header_valid,
    input  logic [63:0] header,
    input  logic        value_valid,
    input  logic [15:0] value,
    output logic        r_valid,
    output logic [63:0] r_data,
    output logic        record_done
);

    localparam logic [6:0] LAST_VALUE_WORD = 7'd89;

    logic        gate_en_q;
    logic        gclk;

    logic [1:0]  slot_q;
    logic [6:0]  word_count_q;
    logic [47:0] pending_q;
    logic        word_ready;

    logic        r_valid_q;
    logic [63:0] r_data_q;
    logic        record_done_q;

    // Gate the clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_en_q <= 1'b0;
        end else begin
            gate_en_q <= gate_en;
        end
    end

    sma_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_en_q),
        .scan_en   (scan_en),
        .gated_clk (gclk)
    );

    // Collect values
    assign word_ready = value_valid && (slot_q == 2'd3);

    always_ff @(posedge gclk) begin
        if (value_valid) begin
            pending_q <= {value, pending_q[47:16]};
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= 2'd0;
            word_count_q <= 7'd0;
        end else if (header_valid) begin
            slot_q <= 2'd0;
            word_count_q <= 7'd0;
        end else if (value_valid) begin
            slot_q <= slot_q + 2'd1;
            if (word_ready) begin
                word_count_q <= word_count_q + 7'd1;
            end
        end
    end

    // Send words
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid_q <= 1'b0;
            r_data_q <= 64'd0;
            record_done_q <= 1'b0;
        end else begin
            r_valid_q <= header_valid | word_ready;
            record_done_q <= word_ready && (word_count_q == LAST_VALUE_WORD);
            if (header_valid) begin
                r_data_q <= header;
            end else if (word_ready) begin
                r_data_q <= {value, pending_q};
            end else if (r_valid_q) begin
                r_data_q <= 64'd0;
            end
        end
    end

    assign r_valid = r_valid_q;
    assign r_data = r_data_q;
    assign record_done = record_done_q;

    // Check that headers and values never meet
    property header_alone;
        @(posedge gclk) disable iff (!rst_n) header_valid |-> !value_valid;
    endproperty

    assert property (header_alone);

endmodule
