// Reset synchroniser, active-low pin in, active-high synchronous reset out
module fpf_reset_sync (
    input  clk,
    input  reset_n_in,
    output reset_out
);

    // Both edges of the pin are sampled, with no asynchronous clear, so a
    // running domain sees assertion as well as release only at its own edge.
    reg reset_stage1;
    reg reset_stage2;

    always @(posedge clk) begin
        reset_stage1 <= ~reset_n_in;
        reset_stage2 <= reset_stage1;
    end

    assign reset_out = reset_stage2;

endmodule
