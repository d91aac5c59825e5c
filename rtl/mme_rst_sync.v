// Synchronizes the release of the asynchronous reset to the free clock.
module mme_rst_sync (
    input  wire clock,
    input  wire reset_n,
    input  wire scan_enable,
    output wire reset_n_sync
);

    // SYNCHRONIZER FLOPS
    reg stage_first;
    reg stage_second;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // OUTPUT, INACTIVE DURING SCAN SHIFT
    assign reset_n_sync = stage_second | scan_enable;

endmodule
