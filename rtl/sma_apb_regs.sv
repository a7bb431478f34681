// APB registers and status receiver

module sma_apb_regs (
    input  logic        pclk,
    input  logic        presetn_sync,
    input  logic        core_reset_n,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        enable,
    output logic [3:0]  average,
    output logic [7:0]  first_bin,

    input  logic        record_toggle,
    input  logic [15:0] record_sequence
);

    localparam logic [9:0]  CTRL_INDEX    = 10'd0;
    localparam logic [9:0]  CONFIG_INDEX  = 10'd1;
    localparam logic [9:0]  STATUS_INDEX  = 10'd2;
    localparam logic [9:0]  ID_INDEX      = 10'd3;
    localparam logic [31:0] ID_VALUE      = 32'h5653_4D01;
    localparam logic [7:0]  FIRST_BIN_MAX = 8'd160;

    logic [15:0] records;
    logic [15:0] last_sequence;

    // Address decode
    logic [9:0] word_index;
    logic       ctrl_hit;
    logic       config_hit;
    logic       status_hit;
    logic       id_hit;

    assign word_index = apb_paddr[11:2];
    assign ctrl_hit   = word_index == CTRL_INDEX;
    assign config_hit = word_index == CONFIG_INDEX;
    assign status_hit = word_index == STATUS_INDEX;
    assign id_hit     = word_index == ID_INDEX;

    // Error rules
    logic config_refused;
    logic write_error;
    logic read_error;

    assign config_refused = enable | (apb_pwdata[15:8] > FIRST_BIN_MAX);
    assign write_error    = !(ctrl_hit | (config_hit & !config_refused));
    assign read_error     = !(ctrl_hit | config_hit | status_hit | id_hit);

    // Read mux
    logic [31:0] read_value;

    always_comb begin
        case (word_index)
            CTRL_INDEX:   read_value = {31'd0, enable};
            CONFIG_INDEX: read_value = {16'd0, first_bin, 4'd0, average};
            STATUS_INDEX: read_value = {last_sequence, records};
            ID_INDEX:     read_value = ID_VALUE;
            default:      read_value = 32'd0;
        endcase
    end

    // Response, registered in the setup phase or in a waiting access phase
    // The first cycle after presetn_sync releases gives no response, so a
    // transfer whose setup phase falls there gets one wait state.
    logic apb_active_q;
    logic respond;
    logic complete;

    assign respond  = apb_active_q & apb_psel & !(apb_penable & apb_pready);
    assign complete = apb_psel & apb_penable & apb_pready;

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            apb_active_q <= 1'b0;
            apb_pready   <= 1'b0;
            apb_pslverr  <= 1'b0;
            apb_prdata   <= 32'd0;
        end else begin
            apb_active_q <= 1'b1;
            apb_pready   <= respond;
            apb_pslverr  <= respond & (apb_pwrite ? write_error : read_error);
            apb_prdata   <= (respond & !apb_pwrite) ? read_value : 32'd0;
        end
    end

    // Register writes at the end of an error-free access phase
    logic write_commit;

    assign write_commit = complete & apb_pwrite & !apb_pslverr;

    always_ff @(posedge pclk or negedge presetn_sync) begin
        if (!presetn_sync) begin
            enable    <= 1'b0;
            average   <= 4'd0;
            first_bin <= 8'd0;
        end else if (write_commit) begin
            if (ctrl_hit) begin
                enable <= apb_pwdata[0];
            end
            if (config_hit) begin
                average   <= apb_pwdata[3:0];
                first_bin <= apb_pwdata[15:8];
            end
        end
    end

    // Record toggle synchronizer
    logic toggle_synced;

    sma_sync u_toggle_sync (
        .clk   (pclk),
        .rst_n (core_reset_n),
        .d     (record_toggle),
        .q     (toggle_synced)
    );

    // Record events
    // The previous value is loaded from the synchronizer in the first cycle
    // after either reset instead of being compared, so a toggle left at 1 by
    // the core is neither counted again after an APB reset nor taken as new.
    // An event in the last three pclk cycles before a core reset can be lost,
    // because the reset clears the synchronizer before the compare has seen it.
    logic receiver_rst_n;
    logic receiver_armed_q;
    logic toggle_previous_q;
    logic record_event;

    assign receiver_rst_n = presetn_sync & core_reset_n;
    assign record_event   = receiver_armed_q & (toggle_synced ^ toggle_previous_q);

    always_ff @(posedge pclk or negedge receiver_rst_n) begin
        if (!receiver_rst_n) begin
            receiver_armed_q  <= 1'b0;
            toggle_previous_q <= 1'b0;
        end else begin
            receiver_armed_q  <= 1'b1;
            toggle_previous_q <= toggle_synced;
        end
    end

    // Record count and sequence
    // record_sequence is held by the core around each toggle, so it is
    // stable by the time the synchronized toggle enables its capture.
    always_ff @(posedge pclk or negedge receiver_rst_n) begin
        if (!receiver_rst_n) begin
            records       <= 16'd0;
            last_sequence <= 16'd0;
        end else if (record_event) begin
            records       <= records + 16'd1;
            last_sequence <= record_sequence;
        end
    end

endmodule
