// ============================================================================
// fsc_core_registers.sv
// Core-domain registers and handshake acknowledge
// ============================================================================

module fsc_core_registers (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_mode,
    input  logic        core_ready,

    input  logic        request,
    input  logic [3:0]  request_index,
    input  logic        request_write,
    input  logic [31:0] request_wdata,
    output logic        acknowledge,
    output logic [31:0] read_data,

    input  logic [31:0] req0_count,
    input  logic [31:0] req1_count,
    input  logic [31:0] hit_count,
    input  logic [31:0] miss_count,
    input  logic [31:0] learn_count,
    input  logic [31:0] evict_count,
    input  logic [31:0] aged_count,

    output logic        age_en,
    output logic [15:0] timeout,
    output logic        clear
);

    localparam logic [15:0] TIMEOUT_RESET = 16'd4096;
    localparam logic [15:0] TIMEOUT_LIMIT = 16'd28671;

    logic        request_sync;
    logic        access;
    logic        write_control;
    logic        write_timeout;
    logic        config_clk;
    logic [15:0] timeout_value;
    logic        unit_rst;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    fsc_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // Acknowledge
    // One access per request: the acknowledge stays up until the request
    // falls, and it is held low in reset and during initialisation.
    assign access = request_sync & ~acknowledge & core_ready;

    always_ff @(posedge clk) begin
        if (unit_rst || !core_ready) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Read data
    // The request fields come from the AHB domain. They are stable here
    // because they were loaded before the request was raised.
    always_ff @(posedge clk) begin
        if (access) begin
            case (request_index)
                4'd2:    read_data <= {31'd0, age_en};
                4'd3:    read_data <= {16'd0, timeout};
                4'd4:    read_data <= req0_count;
                4'd5:    read_data <= req1_count;
                4'd6:    read_data <= hit_count;
                4'd7:    read_data <= miss_count;
                4'd8:    read_data <= learn_count;
                4'd9:    read_data <= evict_count;
                4'd10:   read_data <= aged_count;
                default: read_data <= '0;
            endcase
        end
    end

    // Configuration
    // Writes above the limit store the limit.
    assign write_control = access && request_write && request_index == 4'd2;
    assign write_timeout = access && request_write && request_index == 4'd3;
    assign timeout_value = (request_wdata > 32'(TIMEOUT_LIMIT)) ? TIMEOUT_LIMIT : request_wdata[15:0];

    fsc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (unit_rst | write_control | write_timeout),
        .test_mode (test_mode),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (unit_rst) begin
            age_en  <= 1'b0;
            timeout <= TIMEOUT_RESET;
        end else begin
            if (write_control) begin
                age_en <= request_wdata[0];
            end
            if (write_timeout) begin
                timeout <= timeout_value;
            end
        end
    end

    // Counter clear
    always_ff @(posedge clk) begin
        if (unit_rst) begin
            clear <= 1'b0;
        end else begin
            clear <= access && request_write && request_index == 4'd11 && request_wdata[0];
        end
    end

endmodule
