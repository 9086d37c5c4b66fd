// Beat register at the depth input port. Every accepted beat is written into
// the register, and the input stage takes it from there one or more cycles
// later. s_axis_tready is itself a register, set one cycle ahead only when
// the input stage's own look-ahead says that it will take a beat at the next
// edge, and the register is empty or its beat leaves at that edge.
module fpf_input_buffer (
    input         clk,
    input         reset,
    input         port_reset,
    input         open_next,
    input         take_hint,

    input  [63:0] s_axis_tdata,
    input         s_axis_tvalid,
    output        s_axis_tready,
    input         s_axis_tuser,
    input         s_axis_tlast,

    output        head_valid,
    output [63:0] head_data,
    output        head_user,
    output        head_last,
    input         take
);

    reg [63:0] entry_data;
    reg entry_user;
    reg entry_last;
    reg entry_valid;
    reg ready;

    // The synchroniser output closes the port at once; ready follows an
    // edge later.
    assign s_axis_tready = ready && !port_reset;

    wire push = s_axis_tvalid && s_axis_tready;
    wire pop = take && entry_valid;

    // Ready for a pushed beat and for none are formed from registers, and the
    // late port inputs choose at the end. A start of frame or an end of line
    // makes the input stage pause, so no beat is let in behind one.
    wire ready_base = !port_reset && take_hint;
    wire held_pauses = entry_valid && !pop && (entry_user || entry_last);
    wire ready_after_push = ready_base && !s_axis_tuser && !s_axis_tlast;
    wire ready_after_none = ready_base && open_next && !held_pauses;

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            entry_valid <= push || (entry_valid && !pop);
            ready <= push ? ready_after_push : ready_after_none;
        end
    end

    // Entry, datapath only
    always @(posedge clk) begin
        if (push) begin
            entry_data <= s_axis_tdata;
            entry_user <= s_axis_tuser;
            entry_last <= s_axis_tlast;
        end
    end

    assign head_valid = entry_valid;
    assign head_data = entry_data;
    assign head_user = entry_user;
    assign head_last = entry_last;

endmodule
