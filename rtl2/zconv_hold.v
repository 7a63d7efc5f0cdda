// ============================================================================
// zconv_hold.v : registered hold decision and its region copies
// ============================================================================

module zconv_hold (
    input  wire       clk,
    input  wire       rst,
    input  wire       run_next,
    input  wire       sin_valid,
    input  wire       sin_ready,
    input  wire       in_full,
    input  wire       sout_ready,
    output wire [7:0] hold,
    output wire       in_slot,
    output wire       in_miss
);

    reg [7:0] hold_q;
    reg [4:0] phase_q;

    // ------------------------------------------------------------------------
    // Beat phase
    // ------------------------------------------------------------------------
    // One-hot, bit 0 is phase 0. It advances on ticks, with copy 7 as the
    // enable, and is held at phase 0 while the datapath is in reset.
    wire tick = ~hold_q[7];

    always @(posedge clk) begin
        if (rst) begin
            phase_q <= 5'b00001;
        end else if (tick) begin
            phase_q <= {phase_q[3:0], phase_q[4]};
        end
    end

    // ------------------------------------------------------------------------
    // Next cycle from registers
    // ------------------------------------------------------------------------
    wire slot_next   = rst | (tick ? phase_q[4] : phase_q[0]);
    wire stays_full  = in_full & ~(tick & phase_q[0]);
    wire empty_slot  = run_next & slot_next & ~stays_full;
    wire output_stop = run_next & ~sout_ready;

    // ------------------------------------------------------------------------
    // Hold copies
    // ------------------------------------------------------------------------
    // The pins enter only the last two gates of the decision.
    wire hold_next = output_stop | (empty_slot & ~(sin_valid & sin_ready));

    always @(posedge clk) begin
        hold_q <= {8{hold_next}};
    end

    // An input beat misses its slot: the port is ready and has no beat for a
    // slot that the datapath needs. The port is not ready during a reset, the
    // memory clear and the settings, so those cycles are never counted.
    assign in_miss = empty_slot & sin_ready & ~sin_valid;

    assign hold    = hold_q;
    assign in_slot = phase_q[0];

endmodule
