// 256 x 64 single-port SRAM with its own clock gate
module fpf_sram_256x64 (
    input         clk,
    input         test_enable,
    input         access,
    input         write,
    input  [7:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    wire macro_clk;

    // The macro draws its clock energy on every edge, enabled or not, so its
    // clock runs only in cycles with an access.
    fpf_clock_gate u_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (test_enable),
        .gclk        (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (access),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
