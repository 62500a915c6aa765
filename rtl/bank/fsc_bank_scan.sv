// ============================================================================
// fsc_bank_scan.sv
// Initialisation walk and aging scanner pointer
// ============================================================================

module fsc_bank_scan (
    input  logic       clk,
    input  logic       rst,

    // Initialisation
    output logic       init_busy,
    output logic [7:0] init_set,
    output logic       ready,

    // Scanner
    input  logic       age_enable,
    input  logic       scan_issue,
    input  logic       scan_issue_forced,
    input  logic       scan_commit_free,
    input  logic       scan_commit_forced,
    input  logic       scan_cancel,
    input  logic       scan_cancel_forced,
    input  logic       scan_kept_out,
    output logic [7:0] scan_set,
    output logic       scan_yield,
    output logic       scan_early,
    output logic       scan_force,
    output logic       scan_force_next
);

    logic [6:0] slot_count;

    // Invalid tag into every set, all four ways at once
    always_ff @(posedge clk) begin
        if (rst) begin
            init_busy <= 1'b1;
            init_set  <= '0;
            ready     <= 1'b0;
        end else begin
            if (init_busy) begin
                init_set <= init_set + 1'b1;
            end
            if (init_busy && init_set == 8'd255) begin
                init_busy <= 1'b0;
                ready     <= 1'b1;
            end
        end
    end

    // Own slot after 64 cycles without a scan
    // The count gives the cycles since the issue of the last scan that took
    // effect, so a scan that a lookup cancels does not put the own slot off.
    // It runs on while the own slot waits. A forced issue keeps up to 47
    // cycles of that delay, which holds the own slots 64 cycles apart on
    // average after short waits. The next own slot then comes at least 16
    // cycles later, when the last scan no longer holds key-buffer room. Scans
    // in free slots stop four cycles short of the own slot for the same reason.
    assign scan_force_next = age_enable && !scan_issue && (scan_force || (ready && slot_count >= 7'd63));
    assign scan_early      = slot_count < 7'd60;

    // An own slot gives way to four lookups of its set, whether a lookup
    // cancels the scan or issues while the scan waits for the set. Each cancel
    // costs the slot a few cycles of the 47 it may keep. After the fourth the
    // bank holds lookups of the set until the scan issues, and the scan holds
    // them like any other op, so a stream of lookups to one set cannot stall
    // the pass. The count starts again when a forced scan takes effect, and
    // while aging is off.
    logic [2:0] yield_count;

    assign scan_yield = !yield_count[2];

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_set    <= '0;
            slot_count  <= '0;
            scan_force  <= 1'b0;
            yield_count <= '0;
        end else begin
            if (scan_issue) begin
                scan_set <= scan_set + 1'b1;
            end else if (scan_cancel) begin
                scan_set <= scan_set - 1'b1;
            end

            if (scan_issue_forced) begin
                slot_count <= slot_count > 7'd110 ? 7'd47 : slot_count - 7'd63;
            end else if (scan_cancel_forced) begin
                slot_count <= slot_count > 7'd62 ? 7'd127 : slot_count + 7'd65;
            end else if (scan_commit_free) begin
                slot_count <= 7'd3;
            end else if (ready && slot_count != 7'd127) begin
                slot_count <= slot_count + 1'b1;
            end
            scan_force <= scan_force_next;

            if (!age_enable || scan_commit_forced) begin
                yield_count <= '0;
            end else if ((scan_cancel_forced || scan_kept_out) && !yield_count[2]) begin
                yield_count <= yield_count + 1'b1;
            end
        end
    end

endmodule
