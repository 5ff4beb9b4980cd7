module ssm_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output wire reset_n
);

    // Both edges of the reset pass through the two flops, so the block enters and leaves reset on a clock
    // edge and every valid and ready output gated by it changes only there. The clock must run during reset.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= async_reset_n;
        second_stage <= first_stage;
    end

    assign reset_n = second_stage;

endmodule
