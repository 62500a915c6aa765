// ============================================================================
// fsc_bank_queue.sv
// Bank request queue, two writes and one issue per cycle
// ============================================================================

module fsc_bank_queue #(
    parameter int DEPTH = 8,
    parameter int WIDTH = 179
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             test_mode,

    input  logic             write0,
    input  logic [WIDTH-1:0] lane0_data,
    input  logic             write1,
    input  logic [WIDTH-1:0] lane1_data,

    output logic [$clog2(DEPTH+1)-1:0] count,
    output logic [WIDTH-1:0] head_data,
    output logic [8:0]       second_tag,
    input  logic             pop,

    input  logic [7:0]       match_set,
    output logic             set_match
);

    localparam int PW = $clog2(DEPTH);
    localparam int CW = $clog2(DEPTH + 1);

    logic [PW-1:0]    read_pointer;
    logic [PW-1:0]    second_pointer;
    logic [PW-1:0]    write_pointer;
    logic [WIDTH-1:0] entry [DEPTH];

    logic [PW-1:0]    write_next;
    logic [PW-1:0]    lane1_index;
    logic [CW-1:0]    write_count;

    // Head and the entry behind it (port and set)
    assign second_pointer = (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    assign head_data      = entry[read_pointer];
    assign second_tag     = {entry[second_pointer][WIDTH-1], entry[second_pointer][127:120]};

    // Any queued request of one set
    always_comb begin
        set_match = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            logic [PW-1:0] offset;
            offset = PW'(i) - read_pointer;
            if (CW'(offset) < count && entry[i][127:120] == match_set) begin
                set_match = 1'b1;
            end
        end
    end

    // Lane writes, lane 0 ahead of lane 1
    assign write_next  = (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    assign lane1_index = write0 ? write_next : write_pointer;
    assign write_count = CW'(write0) + CW'(write1);

    // Entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             load;
        logic             gated_clk;
        logic [WIDTH-1:0] data;

        assign load = (write0 && write_pointer == PW'(i)) || (write1 && lane1_index == PW'(i));

        fsc_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .test_mode (test_mode),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (write0 && write_pointer == PW'(i)) begin
                data <= lane0_data;
            end else begin
                data <= lane1_data;
            end
        end

        assign entry[i] = data;
    end

    // Pointers
    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
        end else begin
            if (pop) begin
                read_pointer <= second_pointer;
            end
            if (write1) begin
                write_pointer <= (lane1_index == PW'(DEPTH - 1)) ? '0 : lane1_index + 1'b1;
            end else if (write0) begin
                write_pointer <= write_next;
            end
            count <= count + write_count - CW'(pop);
        end
    end

`ifndef SYNTHESIS
    // Checks start after eight cycles of reset. Before the first reset every
    // register holds any value, and the reset pipeline of the slice can carry
    // a short pulse of its own initial state ahead of the real reset.
    logic [3:0] reset_cycles = '0;
    logic       checked      = 1'b0;

    always @(posedge clk) begin
        reset_cycles <= rst ? reset_cycles + 4'(reset_cycles != 4'd8) : 4'd0;
        if (reset_cycles == 4'd8) checked <= 1'b1;
    end

    // Credit flow control keeps the queue within its depth.
    assert property (@(posedge clk) disable iff (rst || !checked) count <= CW'(DEPTH));
    assert property (@(posedge clk) disable iff (rst || !checked) !pop || count != '0);
`endif

endmodule
